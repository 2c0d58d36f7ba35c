module dfe_feedback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_run,
  input  logic [2:0]  slot_cycle,
  input  logic [1:0]  qam,
  input  logic [36:0] lane_sum_re,
  input  logic [36:0] lane_sum_im,
  input  logic [36:0] lane_carry_re,
  input  logic [36:0] lane_carry_im,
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

  // radix-4 booth digits of a decision part, each as one, two and negative
  function automatic logic [8:0] booth_digits(input logic [5:0] value);
    logic [8:0] digits;
    logic       lower;
    for (int digit = 0; digit < 3; digit++) begin
      lower = (digit == 0) ? 1'b0 : value[2*digit - 1];
      digits[3*digit] = value[2*digit] ^ lower;
      digits[3*digit + 1] = (value[2*digit + 1] && !value[2*digit] && !lower)
        || (!value[2*digit + 1] && value[2*digit] && lower);
      digits[3*digit + 2] = value[2*digit + 1];
    end
    return digits;
  endfunction

  function automatic logic [1:0][36:0] compress(
    input logic [36:0] first,
    input logic [36:0] second,
    input logic [36:0] third
  );
    logic [1:0][36:0] result;
    result[0] = first ^ second ^ third;
    result[1] = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  // first times the real decision part plus second times the imaginary part, as a
  // sum and a carry word modulo 2**33, from six booth rows with inverted sign bits
  // and two rows for the carries of negative digits and the sign constant
  function automatic logic [1:0][32:0] tap_product(
    input logic [23:0] first,
    input logic [8:0]  first_digits,
    input logic [23:0] second,
    input logic [8:0]  second_digits
  );
    logic [7:0][36:0] rows;
    logic [5:0][36:0] level_one;
    logic [3:0][36:0] level_two;
    logic [2:0][36:0] level_three;
    logic [1:0][36:0] level_four;
    logic [49:0]      wide;
    logic [17:0]      digits;
    logic [24:0]      chosen;
    logic [36:0]      negate [2];
    // flat words with part selects, since Icarus cannot index two packed dimensions
    // by loop variables
    wide = {25'($signed(second)), 25'($signed(first))};
    digits = {second_digits, first_digits};
    negate[0] = '0;
    negate[1] = '0;
    for (int part = 0; part < 2; part++) begin
      for (int digit = 0; digit < 3; digit++) begin
        chosen = '0;
        if (digits[9*part + 3*digit]) begin
          chosen = wide[25*part +: 25];
        end
        if (digits[9*part + 3*digit + 1]) begin
          chosen = {wide[25*part +: 24], 1'b0};
        end
        chosen = chosen ^ {25{digits[9*part + 3*digit + 2]}};
        rows[3*part + digit] = 37'({!chosen[24], chosen[23:0]}) << (2 * digit);
        negate[part][2 * digit] = digits[9*part + 3*digit + 2];
      end
    end
    rows[6] = negate[0];
    rows[7] = negate[1];
    rows[6] = rows[6] | 37'h1_d600_0000;
    level_one[1:0] = compress(rows[0], rows[1], rows[2]);
    level_one[3:2] = compress(rows[3], rows[4], rows[5]);
    level_one[5:4] = rows[7:6];
    level_two[1:0] = compress(level_one[0], level_one[1], level_one[2]);
    level_two[3:2] = compress(level_one[3], level_one[4], level_one[5]);
    level_three[1:0] = compress(level_two[0], level_two[1], level_two[2]);
    level_three[2] = level_two[3];
    level_four = compress(level_three[0], level_three[1], level_three[2]);
    return {level_four[1][32:0], level_four[0][32:0]};
  endfunction

  // tap register: one tap pair and its decision per cycle, tap 1 with the new decision in cycle 6
  logic signed [23:0] presum [4];
  logic [2:0]         tap_tag;
  logic [79:0]        read;
  decision_t          read_decision;
  logic [1:0]         shift_copy [4];
  logic [2:0]         next_depth;
  logic [1:0]         next_qam;
  decision_t          next_entry;
  logic [17:0]        digits_copy [2];

  assign read_decision = read_slicer ? {slice_odd_re, slice_odd_im, qam} : history[{1'b0, read_depth}];

  // the products of taps 2 to 8 are shifted left by 7 - qam and B right by 6 + qam,
  // so the presums take a shift of 3 - qam and both become fixed bit ranges of one
  // product. The shift is registered a cycle ahead, and for cycle 0 it reads the
  // history one place nearer the front, before the shift at the slot end.
  assign next_depth = next_cycle == 3'd0 ? 3'd4 : read_depth_of(next_cycle);
  assign next_entry = history[{1'b0, next_depth}];
  assign next_qam = next_cycle == 3'd6 ? qam : next_entry.qam;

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
        presum[index] <= 24'sd0;
        shift_copy[index] <= 2'd3;
      end
      tap_decision <= '0;
      digits_copy[0] <= '0;
      digits_copy[1] <= '0;
      tap_tag <= 3'd0;
    end else begin
      read <= coefficient[read_tap];
      presum[0] <= (24'($signed(read[79:60])) + 24'($signed(read[39:20]))) <<< shift_copy[0];
      presum[1] <= (24'($signed(read[19:0])) - 24'($signed(read[59:40]))) <<< shift_copy[1];
      presum[2] <= (24'($signed(read[59:40])) + 24'($signed(read[19:0]))) <<< shift_copy[2];
      presum[3] <= (24'($signed(read[79:60])) - 24'($signed(read[39:20]))) <<< shift_copy[3];
      for (int index = 0; index < 4; index++) begin
        shift_copy[index] <= 2'd3 - next_qam;
      end
      tap_decision <= read_decision;
      digits_copy[0] <= {booth_digits(read_decision.odd_im), booth_digits(read_decision.odd_re)};
      digits_copy[1] <= {booth_digits(read_decision.odd_im), booth_digits(read_decision.odd_re)};
      tap_tag <= slice_tag;
    end
  end

  // one multiplier pair for all taps: b d + c conj(d), with b + c and c - b formed ahead, and
  // the decision recoded into booth digits ahead, one copy for each part
  logic [1:0][32:0] words_re;
  logic [1:0][32:0] words_im;
  logic [32:0]      tap_re;
  logic [32:0]      tap_im;

  assign words_re = tap_product(presum[0], digits_copy[0][8:0], presum[1], digits_copy[0][17:9]);
  assign words_im = tap_product(presum[2], digits_copy[1][8:0], presum[3], digits_copy[1][17:9]);
  assign tap_re = words_re[0] + words_re[1];
  assign tap_im = words_im[0] + words_im[1];

  // first tap product B = H >>> 13, the third register of the decision loop
  always_ff @(posedge end_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_re <= 18'd0;
      b_im <= 18'd0;
      b_tag <= 3'd0;
    end else begin
      b_re <= tap_re[26:9];
      b_im <= tap_im[26:9];
      b_tag <= tap_tag;
    end
  end

  // taps 2 to 8: products in Q3.27 as sum and carry words, summed over the slot
  logic [32:0]        product_re;
  logic [32:0]        product_im;
  logic [32:0]        product_carry_re;
  logic [32:0]        product_carry_im;
  logic [36:0]        addend_re;
  logic [36:0]        addend_im;
  logic [36:0]        addend_carry_re;
  logic [36:0]        addend_carry_im;
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic [1:0][36:0]   accumulated_re;
  logic [1:0][36:0]   accumulated_im;

  dfe_clock_gate u_product_gate (
    .clk(clk),
    .enable(slot_run && cycle_copy != 3'd7),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re <= '0;
      product_im <= '0;
      product_carry_re <= '0;
      product_carry_im <= '0;
    end else begin
      product_re <= words_re[0];
      product_im <= words_im[0];
      product_carry_re <= words_re[1];
      product_carry_im <= words_im[1];
    end
  end

  assign addend_re = {product_re, 4'd0};
  assign addend_im = {product_im, 4'd0};
  assign addend_carry_re = {product_carry_re, 4'd0};
  assign addend_carry_im = {product_carry_im, 4'd0};
  assign accumulated_re = compress(37'(sum_re), addend_re, addend_carry_re);
  assign accumulated_im = compress(37'(sum_im), addend_im, addend_carry_im);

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
      sum_re <= 34'(addend_re + addend_carry_re);
      sum_im <= 34'(addend_im + addend_carry_im);
    end else begin
      sum_re <= 34'(accumulated_re[0] + accumulated_re[1]);
      sum_im <= 34'(accumulated_im[0] + accumulated_im[1]);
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

  // the lane sum and the product of tap 8 arrive as sum and carry words, so five
  // words are reduced to two, modulo 2**37, before the one carry chain
  logic [1:0][36:0] partial_re;
  logic [1:0][36:0] partial_im;
  logic [1:0][36:0] merged_re;
  logic [1:0][36:0] merged_im;
  logic [1:0][36:0] reduced_re;
  logic [1:0][36:0] reduced_im;

  assign partial_re = compress(lane_sum_re, lane_carry_re, 37'(sum_re));
  assign partial_im = compress(lane_sum_im, lane_carry_im, 37'(sum_im));
  assign merged_re = compress(partial_re[0], partial_re[1], addend_re);
  assign merged_im = compress(partial_im[0], partial_im[1], addend_im);
  assign reduced_re = compress(merged_re[0], merged_re[1], addend_carry_re);
  assign reduced_im = compress(merged_im[0], merged_im[1], addend_carry_im);
  assign total_re = reduced_re[0] + reduced_re[1];
  assign total_im = reduced_im[0] + reduced_im[1];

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
    if (rst_n && slot_run) begin
      for (int index = 0; index < 4; index++) begin
        shift_check: assert (shift_copy[index] == 2'd3 - read_decision.qam)
          else $error("presums shifted for the QAM order of another decision");
      end
    end
  end

  // a stall slot changes no state
  logic [139:0] history_state;

  for (genvar index = 0; index < 10; index++) begin : g_history_state
    assign history_state[index*14 +: 14] = history[index];
  end

  logic [1321:0] state;
  logic [1321:0] state_before;
  logic          stalled_before;

  assign state = {started, error, history_state, read, presum[0], presum[1], presum[2], presum[3], shift_copy[0],
                  shift_copy[1], shift_copy[2], shift_copy[3], tap_decision, digits_copy[0], digits_copy[1], tap_tag,
                  b_re, b_im, b_tag, product_re, product_im, product_carry_re, product_carry_im, sum_re, sum_im,
                  a_valid, a_re, a_im, a_tag, coefficient_state, write};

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
