module dfe_feedback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_run,
  input  logic [2:0]  slot_cycle,
  input  logic [1:0]  qam,
  input  logic [35:0] lane_sum_re,
  input  logic [35:0] lane_sum_im,
  input  logic [5:0]  slice_odd_re,
  input  logic [5:0]  slice_odd_im,
  input  logic [2:0]  slice_tag,
  input  logic        upd_valid,
  input  logic        upd_dd,
  input  logic        upd_zero_re,
  input  logic        upd_neg_re,
  input  logic [3:0]  upd_exp_re,
  input  logic        upd_zero_im,
  input  logic        upd_neg_im,
  input  logic [3:0]  upd_exp_im,
  input  logic [3:0]  mu_fbe,
  input  logic        freeze,
  output logic        a_valid,
  output logic [19:0] a_re,
  output logic [19:0] a_im,
  output logic [1:0]  a_tag,
  output logic [17:0] b_re,
  output logic [17:0] b_im,
  output logic [2:0]  b_tag
);

  typedef struct packed {
    logic [5:0] odd_re;
    logic [5:0] odd_im;
    logic [1:0] qam;
  } decision_t;

  typedef struct packed {
    logic       valid;
    logic       dd;
    logic       zero_re;
    logic       neg_re;
    logic [3:0] exp_re;
    logic       zero_im;
    logic       neg_im;
    logic [3:0] exp_im;
  } error_t;

  logic [2:0]   cycle_copy;
  logic [2:0]   read_tap;
  logic [2:0]   read_depth;
  logic         read_slicer;
  logic [2:0]   update_tap;
  logic [3:0]   update_depth;
  logic         end_clk;
  logic         tap_clk;
  logic         product_clk;
  logic         sum_clk;
  logic         total_clk;
  logic         update_clk;
  logic         started;
  decision_t    history [10];
  error_t       error;
  logic [79:0]  coefficient [8];
  logic [79:0]  new_coefficient;
  logic [7:0]   write;

  // a tap pair is read a cycle before its tap register
  function automatic logic [2:0] read_tap_of(input logic [2:0] step);
    case (step)
      3'd2: read_tap_of = 3'd1;
      3'd3: read_tap_of = 3'd2;
      3'd4: read_tap_of = 3'd3;
      3'd5: read_tap_of = 3'd0;
      3'd6: read_tap_of = 3'd4;
      3'd7: read_tap_of = 3'd5;
      3'd0: read_tap_of = 3'd6;
      default: read_tap_of = 3'd7;
    endcase
  endfunction

  // the history shifts at the slot end, between the reads of taps 5 and 6
  function automatic logic [2:0] read_depth_of(input logic [2:0] step);
    case (step)
      3'd3: read_depth_of = 3'd0;
      3'd4: read_depth_of = 3'd1;
      3'd5: read_depth_of = 3'd2;
      3'd7: read_depth_of = 3'd3;
      3'd0: read_depth_of = 3'd5;
      3'd1: read_depth_of = 3'd6;
      default: read_depth_of = 3'd7;
    endcase
  endfunction

  // regressor of the tap updated in the next cycle, read before the history shifts in cycle 7
  function automatic logic [3:0] update_depth_of(input logic [2:0] step);
    case (step)
      3'd0: update_depth_of = 4'd4;
      3'd1: update_depth_of = 4'd5;
      3'd2: update_depth_of = 4'd2;
      3'd3: update_depth_of = 4'd6;
      3'd4: update_depth_of = 4'd7;
      3'd5: update_depth_of = 4'd8;
      3'd6: update_depth_of = 4'd9;
      default: update_depth_of = 4'd2;
    endcase
  endfunction

  function automatic logic [2:0] update_tap_of(input logic [2:0] step);
    case (step)
      3'd0: update_tap_of = 3'd1;
      3'd1: update_tap_of = 3'd2;
      3'd2: update_tap_of = 3'd3;
      3'd3: update_tap_of = 3'd0;
      default: update_tap_of = step;
    endcase
  endfunction

  // local copy of the slot counter, counting by itself so that synthesis keeps it apart,
  // and the tap selects registered a cycle ahead
  logic [2:0] next_cycle;
  assign next_cycle = cycle_copy + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_copy <= 3'd0;
      read_tap <= read_tap_of(3'd0);
      read_depth <= read_depth_of(3'd0);
      read_slicer <= 1'b0;
      update_tap <= update_tap_of(3'd0);
      update_depth <= update_depth_of(3'd0);
    end else begin
      cycle_copy <= next_cycle;
      read_tap <= read_tap_of(next_cycle);
      read_depth <= read_depth_of(next_cycle);
      read_slicer <= next_cycle == 3'd6;
      update_tap <= update_tap_of(next_cycle);
      update_depth <= update_depth_of(next_cycle);
    end
  end

  // slot end group: history and error copy
  dfe_clock_gate u_end_gate (
    .clk(clk),
    .enable(slot_run && cycle_copy == 3'd7),
    .test_enable(scan_en),
    .gated_clk(end_clk)
  );

  decision_t tap_decision;

  always_ff @(posedge end_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      error <= '0;
      for (int index = 0; index < 10; index++) begin
        history[index] <= '0;
      end
    end else begin
      started <= 1'b1;
      error <= {upd_valid, upd_dd, upd_zero_re, upd_neg_re, upd_exp_re, upd_zero_im, upd_neg_im, upd_exp_im};
      history[0] <= tap_decision;
      for (int index = 1; index < 10; index++) begin
        history[index] <= history[index-1];
      end
    end
  end

  // tap register: one tap pair and its decision per cycle, tap 1 with the new decision in cycle 6
  logic signed [20:0] presum [4];
  logic [2:0]         tap_tag;
  logic [79:0]        read;
  decision_t          read_decision;

  assign read_decision = read_slicer ? {slice_odd_re, slice_odd_im, qam} : history[{1'b0, read_depth}];

  dfe_clock_gate u_tap_gate (
    .clk(clk),
    .enable(slot_run),
    .test_enable(scan_en),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      read <= 80'd0;
      for (int index = 0; index < 4; index++) begin
        presum[index] <= 21'sd0;
      end
      tap_decision <= '0;
      tap_tag <= 3'd0;
    end else begin
      read <= coefficient[read_tap];
      presum[0] <= $signed(read[79:60]) + $signed(read[39:20]);
      presum[1] <= $signed(read[19:0]) - $signed(read[59:40]);
      presum[2] <= $signed(read[59:40]) + $signed(read[19:0]);
      presum[3] <= $signed(read[79:60]) - $signed(read[39:20]);
      tap_decision <= read_decision;
      tap_tag <= slice_tag;
    end
  end

  // one multiplier pair for all taps: b d + c conj(d), with b + c and c - b formed ahead
  logic signed [27:0] tap_re;
  logic signed [27:0] tap_im;
  logic [3:0]         loop_shift;
  logic [2:0]         tap_shift;

  assign tap_re = presum[0] * $signed(tap_decision.odd_re) + presum[1] * $signed(tap_decision.odd_im);
  assign tap_im = presum[2] * $signed(tap_decision.odd_re) + presum[3] * $signed(tap_decision.odd_im);
  assign loop_shift = 4'd6 + {2'd0, tap_decision.qam};
  assign tap_shift = 3'd7 - {1'b0, tap_decision.qam};

  // first tap product B = H >>> 13, the third register of the decision loop
  always_ff @(posedge end_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_re <= 18'd0;
      b_im <= 18'd0;
      b_tag <= 3'd0;
    end else begin
      b_re <= 18'(tap_re >>> loop_shift);
      b_im <= 18'(tap_im >>> loop_shift);
      b_tag <= tap_tag;
    end
  end

  // taps 2 to 8: products in Q3.27, summed over the slot
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;

  dfe_clock_gate u_product_gate (
    .clk(clk),
    .enable(slot_run && cycle_copy != 3'd7),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re <= 32'sd0;
      product_im <= 32'sd0;
    end else begin
      product_re <= 32'(36'(tap_re) <<< tap_shift);
      product_im <= 32'(36'(tap_im) <<< tap_shift);
    end
  end

  // the sum skips cycle 0, which would add tap 4 twice, and tap 8 is added into A directly
  dfe_clock_gate u_sum_gate (
    .clk(clk),
    .enable(slot_run && cycle_copy != 3'd0 && cycle_copy != 3'd4),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= 34'sd0;
      sum_im <= 34'sd0;
    end else if (cycle_copy == 3'd5) begin
      sum_re <= 34'(product_re);
      sum_im <= 34'(product_im);
    end else begin
      sum_re <= sum_re + 34'(product_re);
      sum_im <= sum_im + 34'(product_im);
    end
  end

  // A = (F + G) >>> 13, saturated to 20 bits, which keeps sat16(A + B) exact
  logic signed [36:0] total_re;
  logic signed [36:0] total_im;

  function automatic logic [19:0] saturate(input logic signed [23:0] value);
    if (value > 24'sd524287) begin
      saturate = 20'h7ffff;
    end else if (value < -24'sd524288) begin
      saturate = 20'h80000;
    end else begin
      saturate = value[19:0];
    end
  endfunction

  assign total_re = 37'($signed(lane_sum_re)) + 37'(sum_re) + 37'(product_re);
  assign total_im = 37'($signed(lane_sum_im)) + 37'(sum_im) + 37'(product_im);

  dfe_clock_gate u_total_gate (
    .clk(clk),
    .enable(slot_run && cycle_copy == 3'd4 && started),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_re <= 20'd0;
      a_im <= 20'd0;
      a_tag <= 2'd0;
    end else begin
      a_valid <= 1'b1;
      a_re <= saturate(24'(total_re >>> 13));
      a_im <= saturate(24'(total_im >>> 13));
      a_tag <= a_tag + 2'd1;
    end
  end

  // coefficient updates, one tap pair per cycle in two stages
  dfe_clock_gate u_update_gate (
    .clk(clk),
    .enable(slot_run),
    .test_enable(scan_en),
    .gated_clk(update_clk)
  );

  decision_t   update_decision;
  logic [7:0]  target;

  assign update_decision = history[update_depth];

  // a freeze holds the taps, but blind mode clears them regardless
  assign target = error.valid && (!error.dd || !freeze) ? 8'd1 << update_tap : 8'd0;

  dfe_feedback_update u_update (
    .rst_n(rst_n),
    .update_clk(update_clk),
    .coefficient(coefficient[update_tap]),
    .odd_re(update_decision.odd_re),
    .odd_im(update_decision.odd_im),
    .qam(update_decision.qam),
    .target(target),
    .dd(error.dd),
    .zero_re(error.zero_re),
    .neg_re(error.neg_re),
    .exp_re(error.exp_re),
    .zero_im(error.zero_im),
    .neg_im(error.neg_im),
    .exp_im(error.exp_im),
    .mu(mu_fbe),
    .new_coefficient(new_coefficient),
    .write(write)
  );

  // tap pairs b(k), c(k) as {b_re, b_im, c_re, c_im}, k = index + 1
  logic [639:0] coefficient_state;

  for (genvar tap = 0; tap < 8; tap++) begin : g_tap
    logic        write_clk;
    logic [79:0] pair;

    dfe_clock_gate u_write_gate (
      .clk(clk),
      .enable(slot_run && write[tap]),
      .test_enable(scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair <= 80'd0;
      end else begin
        pair <= new_coefficient;
      end
    end

    assign coefficient[tap] = pair;
    assign coefficient_state[tap*80 +: 80] = pair;
  end

  always @(posedge clk) begin
    copy_check: assert (cycle_copy == slot_cycle)
      else $error("slot counter copy out of step");
  end

  // a stall slot changes no state
  logic [139:0] history_state;

  for (genvar index = 0; index < 10; index++) begin : g_history_state
    assign history_state[index*14 +: 14] = history[index];
  end

  logic [1197:0] state;
  logic [1197:0] state_before;
  logic          stalled_before;

  assign state = {started, error, history_state, read, presum[0], presum[1], presum[2], presum[3], tap_decision, tap_tag,
                  b_re, b_im, b_tag, product_re, product_im, sum_re, sum_im, a_valid, a_re, a_im, a_tag,
                  coefficient_state, write};

  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    if (rst_n && stalled_before) begin
      stall_hold_check: assert (state == state_before)
        else $error("feedback state changed in a stall slot");
    end
    state_before <= state;
    stalled_before <= rst_n && !slot_run;
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
