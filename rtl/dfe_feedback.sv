module dfe_feedback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_run,
  input  logic [2:0]  slot_cycle,
  input  logic [35:0] lane_sum_re,
  input  logic [35:0] lane_sum_im,
  input  logic        decision_valid,
  input  logic [4:0]  decision_re,
  input  logic [4:0]  decision_im,
  input  logic [1:0]  decision_qam,
  input  logic [1:0]  decision_tag,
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

  logic        end_clk;
  logic        presum_clk;
  logic        taps_clk;
  logic        sum_clk;
  logic        started;
  decision_t   history [10];
  error_t      error;
  logic [19:0] coef_b_re [8];
  logic [19:0] coef_b_im [8];
  logic [19:0] coef_c_re [8];
  logic [19:0] coef_c_im [8];
  logic [639:0] coefficient_state;
  logic [139:0] history_state;

  // slot end group: history, error copy, first tap product
  dfe_clock_gate u_end_gate (
    .clk(clk),
    .enable(slot_run && slot_cycle == 3'd7),
    .test_enable(scan_en),
    .gated_clk(end_clk)
  );

  decision_t newest;
  assign newest.odd_re = decision_valid ? {decision_re, 1'b1} : 6'd0;
  assign newest.odd_im = decision_valid ? {decision_im, 1'b1} : 6'd0;
  assign newest.qam = decision_qam;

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
      history[0] <= newest;
      for (int index = 1; index < 10; index++) begin
        history[index] <= history[index-1];
      end
    end
  end

  // first tap pair, in the decision loop
  logic signed [20:0] presum [4];
  logic signed [27:0] loop_re;
  logic signed [27:0] loop_im;
  logic [3:0]         loop_shift;

  dfe_clock_gate u_presum_gate (
    .clk(clk),
    .enable(slot_run && slot_cycle == 3'd6),
    .test_enable(scan_en),
    .gated_clk(presum_clk)
  );

  always_ff @(posedge presum_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        presum[index] <= 21'sd0;
      end
    end else begin
      presum[0] <= $signed(coef_b_re[0]) + $signed(coef_c_re[0]);
      presum[1] <= $signed(coef_c_im[0]) - $signed(coef_b_im[0]);
      presum[2] <= $signed(coef_b_im[0]) + $signed(coef_c_im[0]);
      presum[3] <= $signed(coef_b_re[0]) - $signed(coef_c_re[0]);
    end
  end

  assign loop_re = presum[0] * $signed(newest.odd_re) + presum[1] * $signed(newest.odd_im);
  assign loop_im = presum[2] * $signed(newest.odd_re) + presum[3] * $signed(newest.odd_im);
  assign loop_shift = 4'd6 + {2'd0, decision_qam};

  always_ff @(posedge end_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_re <= 18'd0;
      b_im <= 18'd0;
      b_tag <= 3'd0;
    end else begin
      b_re <= 18'(loop_re >>> loop_shift);
      b_im <= 18'(loop_im >>> loop_shift);
      b_tag <= {decision_valid, decision_tag};
    end
  end

  // coefficient updates, one tap pair per cycle
  logic [2:0]  update_tap;
  logic [3:0]  update_history;
  decision_t   update_decision;
  logic        update_write;
  logic [19:0] new_b_re;
  logic [19:0] new_b_im;
  logic [19:0] new_c_re;
  logic [19:0] new_c_im;

  always_comb begin
    case (slot_cycle)
      3'd0: update_tap = 3'd1;
      3'd1: update_tap = 3'd2;
      3'd2: update_tap = 3'd3;
      3'd3: update_tap = 3'd4;
      3'd4: update_tap = 3'd5;
      3'd5: update_tap = 3'd0;
      3'd6: update_tap = 3'd6;
      default: update_tap = 3'd7;
    endcase
  end

  // tap k uses d(n-2-k), two entries deeper than its index
  assign update_history = {1'b0, update_tap} + 4'd2;
  assign update_decision = history[update_history];

  dfe_feedback_update u_update (
    .b_re(coef_b_re[update_tap]),
    .b_im(coef_b_im[update_tap]),
    .c_re(coef_c_re[update_tap]),
    .c_im(coef_c_im[update_tap]),
    .odd_re(update_decision.odd_re),
    .odd_im(update_decision.odd_im),
    .qam(update_decision.qam),
    .dd(error.dd),
    .zero_re(error.zero_re),
    .neg_re(error.neg_re),
    .exp_re(error.exp_re),
    .zero_im(error.zero_im),
    .neg_im(error.neg_im),
    .exp_im(error.exp_im),
    .mu(mu_fbe),
    .new_b_re(new_b_re),
    .new_b_im(new_b_im),
    .new_c_re(new_c_re),
    .new_c_im(new_c_im)
  );

  // a freeze holds the taps, but blind mode clears them regardless
  assign update_write = slot_run && error.valid && (!error.dd || !freeze);

  for (genvar tap = 0; tap < 8; tap++) begin : g_tap
    logic        tap_clk;
    logic [19:0] tap_b_re;
    logic [19:0] tap_b_im;
    logic [19:0] tap_c_re;
    logic [19:0] tap_c_im;

    dfe_clock_gate u_coefficient_gate (
      .clk(clk),
      .enable(update_write && update_tap == 3'(tap)),
      .test_enable(scan_en),
      .gated_clk(tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        tap_b_re <= 20'd0;
        tap_b_im <= 20'd0;
        tap_c_re <= 20'd0;
        tap_c_im <= 20'd0;
      end else begin
        tap_b_re <= new_b_re;
        tap_b_im <= new_b_im;
        tap_c_re <= new_c_re;
        tap_c_im <= new_c_im;
      end
    end

    assign coef_b_re[tap] = tap_b_re;
    assign coef_b_im[tap] = tap_b_im;
    assign coef_c_re[tap] = tap_c_re;
    assign coef_c_im[tap] = tap_c_im;
    assign coefficient_state[tap*80 +: 80] = {tap_b_re, tap_b_im, tap_c_re, tap_c_im};
  end

  // taps 2 to 8, one pair per cycle in three stages
  logic [2:0]         read_tap;
  logic [3:0]         read_history;
  logic signed [20:0] tap_presum [4];
  decision_t          tap_decision;
  logic signed [27:0] tap_re;
  logic signed [27:0] tap_im;
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;

  // the history shifts at the slot end, between the reads of taps 6 and 7
  always_comb begin
    case (slot_cycle)
      3'd3: begin read_tap = 3'd1; read_history = 4'd0; end
      3'd4: begin read_tap = 3'd2; read_history = 4'd1; end
      3'd5: begin read_tap = 3'd3; read_history = 4'd2; end
      3'd6: begin read_tap = 3'd4; read_history = 4'd3; end
      3'd7: begin read_tap = 3'd5; read_history = 4'd4; end
      3'd0: begin read_tap = 3'd6; read_history = 4'd6; end
      default: begin read_tap = 3'd7; read_history = 4'd7; end
    endcase
  end

  dfe_clock_gate u_taps_gate (
    .clk(clk),
    .enable(slot_run),
    .test_enable(scan_en),
    .gated_clk(taps_clk)
  );

  assign tap_re = tap_presum[0] * $signed(tap_decision.odd_re) + tap_presum[1] * $signed(tap_decision.odd_im);
  assign tap_im = tap_presum[2] * $signed(tap_decision.odd_re) + tap_presum[3] * $signed(tap_decision.odd_im);

  always_ff @(posedge taps_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        tap_presum[index] <= 21'sd0;
      end
      tap_decision <= '0;
      product_re <= 32'sd0;
      product_im <= 32'sd0;
      sum_re <= 34'sd0;
      sum_im <= 34'sd0;
    end else begin
      tap_presum[0] <= $signed(coef_b_re[read_tap]) + $signed(coef_c_re[read_tap]);
      tap_presum[1] <= $signed(coef_c_im[read_tap]) - $signed(coef_b_im[read_tap]);
      tap_presum[2] <= $signed(coef_b_im[read_tap]) + $signed(coef_c_im[read_tap]);
      tap_presum[3] <= $signed(coef_b_re[read_tap]) - $signed(coef_c_re[read_tap]);
      tap_decision <= history[read_history];
      product_re <= 32'(36'(tap_re) <<< (3'd7 - {1'b0, tap_decision.qam}));
      product_im <= 32'(36'(tap_im) <<< (3'd7 - {1'b0, tap_decision.qam}));
      if (slot_cycle == 3'd5) begin
        sum_re <= 34'(product_re);
        sum_im <= 34'(product_im);
      end else begin
        sum_re <= sum_re + 34'(product_re);
        sum_im <= sum_im + 34'(product_im);
      end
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

  assign total_re = 37'($signed(lane_sum_re)) + 37'(sum_re);
  assign total_im = 37'($signed(lane_sum_im)) + 37'(sum_im);

  dfe_clock_gate u_sum_gate (
    .clk(clk),
    .enable(slot_run && slot_cycle == 3'd4 && started),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_re <= 20'd0;
      a_im <= 20'd0;
      a_tag <= 2'd0;
    end else begin
      a_valid <= 1'b1;
      a_tag <= a_tag + 2'd1;
      a_re <= saturate(24'(total_re >>> 13));
      a_im <= saturate(24'(total_im >>> 13));
    end
  end

  // a stall slot changes no state
  for (genvar index = 0; index < 10; index++) begin : g_history_state
    assign history_state[index*14 +: 14] = history[index];
  end

  logic [1190:0] state;
  assign state = {started, error, history_state, presum[0], presum[1], presum[2], presum[3], b_re, b_im, b_tag,
                  coefficient_state, tap_presum[0], tap_presum[1], tap_presum[2], tap_presum[3], tap_decision,
                  product_re, product_im, sum_re, sum_im, a_valid, a_re, a_im, a_tag};

  logic [1190:0] state_before;
  logic          stalled_before;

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
