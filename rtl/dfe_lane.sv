module dfe_lane #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               slot_run,
  input  logic [2:0]         slot_cycle,
  output logic               init_done,
  input  logic [19:0]        head_first,
  input  logic [19:0]        head_second,
  input  logic [19:0]        down_sample,
  output logic [19:0]        read_sample,
  output logic [19:0]        write_sample,
  input  logic               upd_valid,
  input  logic               upd_dd,
  input  logic               upd_zero_re,
  input  logic               upd_neg_re,
  input  logic [3:0]         upd_exp_re,
  input  logic               upd_zero_im,
  input  logic               upd_neg_im,
  input  logic [3:0]         upd_exp_im,
  input  logic [3:0]         upd_mu,
  input  logic               upd_freeze,
  output logic signed [33:0] closed_re,
  output logic signed [33:0] closed_im
);

  // tap map
  function automatic int tap_position(input int lane, input int word);
    int position;
    if (lane == 0) begin
      position = word;
    end else if (lane == 1) begin
      position = 8 + word % 4;
    end else if (LANES == 4 && lane == 2) begin
      position = 12 + word % 4;
    end else if (LANES == 4) begin
      position = 16 + word;
    end else if (word < 6) begin
      position = 12 + word;
    end else begin
      position = 6 + word;
    end
    return position;
  endfunction

  function automatic bit tap_conjugate(input int lane, input int word);
    bit conjugate;
    if (LANES == 4) begin
      conjugate = (lane == 1 || lane == 2) && word >= 4;
    end else begin
      conjugate = (lane == 1 && word >= 4) || (lane == 2 && word >= 6);
    end
    return conjugate;
  endfunction

  // sample sources of every word
  function automatic bit has_own_regressors(input int lane);
    bit found;
    found = 1'b0;
    for (int word = 0; word < 4; word++) begin
      found = found || tap_position(lane, word + 4) == tap_position(lane, word) + 4;
    end
    return found;
  endfunction

  localparam int HEAD_POSITION = (LANE == 0) ? 2 : tap_position(LANE, 0);
  localparam int DOWN_POSITION = (LANE == LANES - 1) ? 6 * LANES : tap_position(LANE + 1, 0);
  localparam int CURSOR_POSITION = (LANES == 4) ? 12 : 11;
  localparam bit OWN_REGRESSORS = has_own_regressors(LANE);

  logic [7:0] conjugate_word;
  logic [7:0] cursor_word;
  logic [7:0] regressor_own;
  logic [7:0] regressor_pipe;
  logic [1:0] hold_index [8];
  logic [7:0] sample_zero;
  logic [7:0] sample_pipe;
  logic [7:0] sample_second;

  for (genvar word = 0; word < 8; word++) begin : g_word
    localparam int POSITION = tap_position(LANE, word);
    localparam bit CONJUGATE = tap_conjugate(LANE, word);
    localparam bit BELOW_OWN = word < 4 && tap_position(LANE, word + 4) == POSITION + 4;
    localparam bit BELOW_PIPE = word >= 2 && tap_position(LANE, word - 2) == POSITION + 4;
    localparam bit ABOVE_PIPE = word >= 2 && tap_position(LANE, word - 2) == POSITION - 2;
    localparam bit ABOVE_HEAD = LANE == 0 ? POSITION < 4 : !ABOVE_PIPE;

    assign conjugate_word[word] = CONJUGATE;
    assign cursor_word[word] = !CONJUGATE && POSITION == CURSOR_POSITION;
    assign regressor_own[word] = BELOW_OWN;
    assign regressor_pipe[word] = BELOW_PIPE;
    assign hold_index[word] = 2'((POSITION + 4 - DOWN_POSITION) % 4);
    assign sample_zero[word] = LANE == 0 && POSITION < 2;
    assign sample_pipe[word] = !ABOVE_HEAD;
    assign sample_second[word] = (POSITION - HEAD_POSITION) % 2 == 1;
  end

  // own slot counter and phase decodes
  logic [2:0] cycle_copy;
  logic [2:0] cycle_next;
  logic [7:0] phase;

  // every lane counts on its own from the core reset, so no counter or decode
  // drives loads outside its lane
  assign cycle_next = cycle_copy + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_copy <= 3'd0;
      phase <= 8'b0000_0001;
    end else begin
      cycle_copy <= cycle_next;
      phase <= 8'b0000_0001 << cycle_next;
    end
  end

  // initialization and first run slot
  logic init_wait;
  logic init_busy;
  logic init_busy_next;
  logic init_write;
  logic preread;
  logic primed;
  logic primed_next;
  logic write_window;

  assign init_busy_next = phase[7] ? init_wait : init_busy;
  assign primed_next = primed || (slot_run && phase[7]);

  // registers whose reset value matters run on the free clock, because a
  // gated register sees no clock edge in reset when rst_n starts low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_wait <= 1'b1;
      init_busy <= 1'b0;
      init_write <= 1'b0;
      preread <= 1'b0;
      init_done <= 1'b0;
      primed <= 1'b0;
      write_window <= 1'b0;
    end else begin
      init_wait <= init_wait && !phase[7];
      init_busy <= init_busy_next;
      init_write <= init_busy;
      preread <= init_busy && phase[6];
      init_done <= init_done || (init_write && !init_busy);
      primed <= primed_next;
      write_window <= primed_next || cycle_next[2:1] == 2'b11;
    end
  end

  // clock gates
  logic       pipe_enable;
  logic       bundle_enable;
  logic       step_enable;
  logic [1:0] head_enable;
  logic [3:0] hold_enable;
  logic       pipe_clk;
  logic       bundle_clk;
  logic       step_clk;
  logic [1:0] head_clk;
  logic [3:0] hold_clk;

  assign pipe_enable = slot_run || init_busy;
  assign bundle_enable = slot_run && phase[3];
  assign step_enable = slot_run && phase[2];

  if (LANE == 0) begin : g_head_pair
    assign head_enable[0] = slot_run && phase[0];
    assign head_enable[1] = 1'b0;
  end else begin : g_head_link
    assign head_enable[0] = slot_run && phase[4];
    assign head_enable[1] = slot_run && phase[5];
  end

  for (genvar index = 0; index < 4; index++) begin : g_hold_enable
    assign hold_enable[index] = slot_run && phase[index + 1];
  end

  dfe_clock_gate u_gate_pipe (
    .clk(clk),
    .enable(pipe_enable),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  dfe_clock_gate u_gate_bundle (
    .clk(clk),
    .enable(bundle_enable),
    .test_enable(scan_en),
    .gated_clk(bundle_clk)
  );

  dfe_clock_gate u_gate_step (
    .clk(clk),
    .enable(step_enable),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  for (genvar index = 0; index < 4; index++) begin : g_hold_gate
    dfe_clock_gate u_gate_hold (
      .clk(clk),
      .enable(hold_enable[index]),
      .test_enable(scan_en),
      .gated_clk(hold_clk[index])
    );
  end

  dfe_clock_gate u_gate_head_first (
    .clk(clk),
    .enable(head_enable[0]),
    .test_enable(scan_en),
    .gated_clk(head_clk[0])
  );

  if (LANE == 0) begin : g_head_clk_pair
    assign head_clk[1] = head_clk[0];
  end else begin : g_head_clk_link
    dfe_clock_gate u_gate_head_second (
      .clk(clk),
      .enable(head_enable[1]),
      .test_enable(scan_en),
      .gated_clk(head_clk[1])
    );
  end

  // lane memory
  logic               read_enable;
  logic               write_enable;
  logic [2:0]         read_address;
  logic [2:0]         write_address;
  logic [29:0]        read_re;
  logic [29:0]        read_im;
  logic signed [19:0] write_coefficient_re;
  logic signed [19:0] write_coefficient_im;

  assign read_enable = slot_run || preread;
  assign write_enable = init_write || (slot_run && write_window);

  dfe_lane_mem u_mem (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_re(read_re),
    .read_im(read_im),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_re({write_sample[9:0], write_coefficient_re}),
    .write_im({write_sample[19:10], write_coefficient_im})
  );

  // neighbor links
  logic [19:0] head_first_q;
  logic [19:0] head_second_q;
  logic [19:0] hold [4];

  always_ff @(posedge head_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      head_first_q <= '0;
    end else begin
      head_first_q <= head_first;
    end
  end

  always_ff @(posedge head_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      head_second_q <= '0;
    end else begin
      head_second_q <= head_second;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_hold
    logic [19:0] value;

    always_ff @(posedge hold_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= down_sample;
      end
    end

    assign hold[index] = value;
  end

  // update bundle, registered as it arrives with no logic in front, because
  // it comes from the far end of the block
  logic       bundle_valid;
  logic       bundle_dd;
  logic       bundle_freeze;
  logic       bundle_zero_re;
  logic       bundle_zero_im;
  logic       bundle_negative_re;
  logic       bundle_negative_im;
  logic [3:0] bundle_exponent_re;
  logic [3:0] bundle_exponent_im;

  always_ff @(posedge bundle_clk or negedge rst_n) begin
    if (!rst_n) begin
      bundle_valid <= 1'b0;
      bundle_dd <= 1'b0;
      bundle_freeze <= 1'b0;
      bundle_zero_re <= 1'b1;
      bundle_zero_im <= 1'b1;
      bundle_negative_re <= 1'b0;
      bundle_negative_im <= 1'b0;
      bundle_exponent_re <= 4'd0;
      bundle_exponent_im <= 4'd0;
    end else begin
      bundle_valid <= upd_valid;
      bundle_dd <= upd_dd;
      bundle_freeze <= upd_freeze;
      bundle_zero_re <= upd_zero_re;
      bundle_zero_im <= upd_zero_im;
      bundle_negative_re <= upd_neg_re;
      bundle_negative_im <= upd_neg_im;
      bundle_exponent_re <= upd_exp_re;
      bundle_exponent_im <= upd_exp_im;
    end
  end

  // the step size arrives a cycle ahead of the bundle and is held from cycle 3 to
  // cycle 2 of the next slot, the cycles in which words 0 to 7 load their regressors
  logic [3:0] step_mu;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_mu <= 4'd0;
    end else begin
      step_mu <= upd_mu;
    end
  end

  // update signs and zero flags, named by error part and regressor part
  logic       clear_conjugate;
  logic       zero_re;
  logic       zero_im;
  logic       subtract_rr;
  logic       subtract_ii;
  logic       subtract_ri;
  logic       subtract_ir;
  logic       term_conjugate;

  assign clear_conjugate = bundle_valid && !bundle_dd;
  assign zero_re = bundle_zero_re || !bundle_valid || bundle_freeze;
  assign zero_im = bundle_zero_im || !bundle_valid || bundle_freeze;
  assign subtract_rr = !bundle_negative_re && !zero_re;
  assign subtract_ii = (term_conjugate ? bundle_negative_im : !bundle_negative_im) && !zero_im;
  assign subtract_ri = (term_conjugate ? !bundle_negative_re : bundle_negative_re) && !zero_re;
  assign subtract_ir = !bundle_negative_im && !zero_im;

  // selects for the next cycle
  logic [2:0] update_word;
  logic [2:0] next_update_word;
  logic [2:0] term_word;
  logic [2:0] pick_word;
  logic       next_sample_open;

  assign update_word = cycle_copy + 3'd3;
  assign next_update_word = cycle_copy + 3'd4;
  assign term_word = cycle_copy + 3'd5;
  assign pick_word = cycle_copy + 3'd6;

  // zero the write samples of words 3 to 7 before the first run slot, because
  // those words were never read and the next lane takes them as head samples
  assign next_sample_open = !init_busy_next && (primed_next || cycle_next >= 3'd5);

  // each copy drives one part or one half of a datapath word
  logic [3:0] restart_copy;
  logic       negate_ii;
  logic       negate_ri;
  logic [5:0] pick;
  logic [1:0] force_copy;
  logic       cursor;
  logic       take_first;
  logic       take_second;
  logic       take_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_copy <= '0;
      negate_ii <= 1'b0;
      negate_ri <= 1'b0;
      pick <= '0;
      force_copy <= '0;
      cursor <= 1'b0;
      term_conjugate <= 1'b0;
      take_first <= 1'b0;
      take_second <= 1'b0;
      take_delayed <= 1'b0;
    end else begin
      // multiplier and accumulator
      restart_copy <= {4{phase[2]}};
      negate_ii <= !conjugate_word[cycle_copy];
      negate_ri <= conjugate_word[cycle_copy];

      // regressor source
      pick <= '0;
      if (regressor_own[pick_word]) begin
        pick[5] <= 1'b1;
      end else if (regressor_pipe[pick_word]) begin
        pick[4] <= 1'b1;
      end else begin
        pick[3:0] <= 4'b0001 << hold_index[pick_word];
      end

      // update terms
      term_conjugate <= conjugate_word[term_word];

      // write data
      force_copy <= {2{init_busy_next || (clear_conjugate && conjugate_word[next_update_word])}};
      cursor <= init_busy_next && cursor_word[next_update_word];
      take_first <= next_sample_open && !sample_zero[next_update_word] && !sample_pipe[next_update_word]
        && !sample_second[next_update_word];
      take_second <= next_sample_open && !sample_zero[next_update_word] && !sample_pipe[next_update_word]
        && sample_second[next_update_word];
      take_delayed <= next_sample_open && !sample_zero[next_update_word] && sample_pipe[next_update_word];
    end
  end

  // radix-4 booth digits of a 10-bit sample, each as one, two and negative
  function automatic logic [14:0] booth_digits(input logic [9:0] sample, input logic negate);
    logic [14:0] digits;
    logic        lower;
    for (int digit = 0; digit < 5; digit++) begin
      lower = (digit == 0) ? 1'b0 : sample[2*digit - 1];
      digits[3*digit] = sample[2*digit] ^ lower;
      digits[3*digit + 1] = (sample[2*digit + 1] && !sample[2*digit] && !lower)
        || (!sample[2*digit + 1] && sample[2*digit] && lower);
      digits[3*digit + 2] = sample[2*digit + 1] ^ negate;
    end
    return digits;
  endfunction

  function automatic logic [20:0] booth_select(input logic [20:0] wide, input logic [2:0] code);
    logic [20:0] chosen;
    chosen = '0;
    if (code[0]) begin
      chosen = wide;
    end
    if (code[1]) begin
      chosen = {wide[19:0], 1'b0};
    end
    return chosen ^ {21{code[2]}};
  endfunction

  // rows of one product, sign bits inverted so that no row is sign extended;
  // a negative digit adds its carry bit at the foot of its row, and each half
  // of a row takes its digits from its own register copy
  function automatic logic [5:0][33:0] booth_rows(
    input logic signed [19:0] coefficient,
    input logic [14:0]        low_digits,
    input logic [14:0]        high_digits
  );
    logic [5:0][33:0] rows;
    logic [20:0]      low;
    logic [20:0]      high;
    logic [20:0]      chosen;
    rows[5] = '0;
    for (int digit = 0; digit < 5; digit++) begin
      low = booth_select(21'(coefficient), low_digits[3*digit +: 3]);
      high = booth_select(21'(coefficient), high_digits[3*digit +: 3]);
      chosen = {!high[20], high[19:11], low[10:0]};
      rows[digit] = 34'(chosen) << (2 * digit);
      rows[5][2 * digit] = low_digits[3*digit + 2];
    end
    return rows;
  endfunction

  function automatic logic [1:0][33:0] compress(
    input logic [33:0] first,
    input logic [33:0] second,
    input logic [33:0] third
  );
    logic [1:0][33:0] result;
    result[0] = first ^ second ^ third;
    result[1] = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  // sum of two products in carry-save form, from ten booth rows, two rows of
  // carry bits and the constant that stands for every sign extension
  function automatic logic [1:0][33:0] product_pair(
    input logic signed [19:0] first_coefficient,
    input logic [29:0]        first_digits,
    input logic signed [19:0] second_coefficient,
    input logic [29:0]        second_digits
  );
    logic [5:0][33:0]  first_rows;
    logic [5:0][33:0]  second_rows;
    logic [11:0][33:0] rows;
    logic [7:0][33:0]  level_one;
    logic [5:0][33:0]  level_two;
    logic [3:0][33:0]  level_three;
    logic [2:0][33:0]  level_four;
    first_rows = booth_rows(first_coefficient, first_digits[14:0], first_digits[29:15]);
    second_rows = booth_rows(second_coefficient, second_digits[14:0], second_digits[29:15]);
    rows = {second_rows, first_rows};
    rows[5] = rows[5] | (34'h0 - 34'h0_2aa0_0000);
    level_one[1:0] = compress(rows[0], rows[1], rows[2]);
    level_one[3:2] = compress(rows[3], rows[4], rows[5]);
    level_one[5:4] = compress(rows[6], rows[7], rows[8]);
    level_one[7:6] = compress(rows[9], rows[10], rows[11]);
    level_two[1:0] = compress(level_one[0], level_one[1], level_one[2]);
    level_two[3:2] = compress(level_one[3], level_one[4], level_one[5]);
    level_two[5:4] = level_one[7:6];
    level_three[1:0] = compress(level_two[0], level_two[1], level_two[2]);
    level_three[3:2] = compress(level_two[3], level_two[4], level_two[5]);
    level_four[1:0] = compress(level_three[0], level_three[1], level_three[2]);
    level_four[2] = level_three[3];
    return compress(level_four[0], level_four[1], level_four[2]);
  endfunction

  logic signed [19:0] capture_coefficient_re;
  logic signed [19:0] capture_coefficient_im;
  logic [19:0]        capture_sample;
  logic [19:0]        head_term;
  logic [19:0]        mac_sample;
  logic [29:0]        digits_rr_copy;
  logic [29:0]        digits_ir_copy;
  logic [29:0]        digits_ii_copy;
  logic [29:0]        digits_ri_copy;
  logic [39:0]        operand_copy [2];
  logic [39:0]        coefficient_stage [3:4];
  logic [19:0]        upper_stage;
  logic [1:0][33:0]   pair_re;
  logic [1:0][33:0]   pair_im;
  logic [33:0]        partial_sum_re;
  logic [33:0]        partial_carry_re;
  logic [33:0]        partial_sum_im;
  logic [33:0]        partial_carry_im;
  logic [35:0]        accumulator_re;
  logic [35:0]        accumulator_im;
  logic [35:0]        accumulate_base_re;
  logic [35:0]        accumulate_base_im;
  logic [35:0]        accumulate_next_re;
  logic [35:0]        accumulate_next_im;

  // lane 0 multiplies words 0 and 1 by the pair, and their sample fields are
  // always zero, so the pair is ORed in without a select
  assign mac_sample = capture_sample | head_term;
  assign read_sample = capture_sample;

  // the booth digits are registered a cycle after the capture, beside two
  // copies of the coefficient, one for each part, and the products leave the
  // next stage in carry-save form for the accumulator
  assign pair_re = product_pair(operand_copy[0][19:0], digits_rr_copy,
    operand_copy[0][39:20], digits_ii_copy);
  assign pair_im = product_pair(operand_copy[1][19:0], digits_ri_copy,
    operand_copy[1][39:20], digits_ir_copy);

  // the accumulator of each part is two 17-bit halves and the carry out of
  // the lower half, {carry, upper, lower}; the carry is added into the upper
  // half one cycle later, so no carry runs through all 34 bits in the loop
  function automatic logic [35:0] accumulate_step(
    input logic [35:0] state,
    input logic [33:0] sum,
    input logic [33:0] carry
  );
    logic [18:0] lower;
    logic [16:0] upper;
    lower = 19'(state[16:0]) + 19'(sum[16:0]) + 19'(carry[16:0]);
    upper = state[33:17] + sum[33:17] + carry[33:17] + 17'(state[35:34]);
    return {lower[18:17], upper, lower[16:0]};
  endfunction

  // the last step of a slot resolves the carry into the closed sum, with the
  // upper half formed for each carry value beside the lower half's adder
  function automatic logic [33:0] closing_step(
    input logic [35:0] state,
    input logic [33:0] sum,
    input logic [33:0] carry
  );
    logic [18:0] lower;
    logic [16:0] upper_plain;
    logic [16:0] upper_one;
    logic [16:0] upper_two;
    logic [16:0] upper;
    lower = 19'(state[16:0]) + 19'(sum[16:0]) + 19'(carry[16:0]);
    upper_plain = state[33:17] + sum[33:17] + carry[33:17] + 17'(state[35:34]);
    upper_one = state[33:17] + sum[33:17] + carry[33:17] + 17'(state[35:34]) + 17'd1;
    upper_two = state[33:17] + sum[33:17] + carry[33:17] + 17'(state[35:34]) + 17'd2;
    upper = upper_plain;
    if (lower[18:17] == 2'd1) begin
      upper = upper_one;
    end
    if (lower[18:17] == 2'd2) begin
      upper = upper_two;
    end
    return {upper, lower[16:0]};
  endfunction

  assign accumulate_base_re = accumulator_re & {{19{!restart_copy[1]}}, {17{!restart_copy[0]}}};
  assign accumulate_base_im = accumulator_im & {{19{!restart_copy[3]}}, {17{!restart_copy[2]}}};
  assign accumulate_next_re = accumulate_step(accumulate_base_re, partial_sum_re, partial_carry_re);
  assign accumulate_next_im = accumulate_step(accumulate_base_im, partial_sum_im, partial_carry_im);

  // the closed sum of the slot has its own register, so that the accumulator
  // stays beside its adder and the lane sum reads a register that is free to
  // sit near the lane sum adder
  logic close_enable;
  logic close_clk;

  assign close_enable = slot_run && phase[2];

  dfe_clock_gate u_gate_close (
    .clk(clk),
    .enable(close_enable),
    .test_enable(scan_en),
    .gated_clk(close_clk)
  );

  always_ff @(posedge close_clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_re <= '0;
      closed_im <= '0;
    end else begin
      closed_re <= closing_step(accumulate_base_re, partial_sum_re, partial_carry_re);
      closed_im <= closing_step(accumulate_base_im, partial_sum_im, partial_carry_im);
    end
  end

  // coefficient update
  function automatic logic [10:0] step_term(
    input logic signed [9:0] value,
    input logic [3:0]        shift,
    input logic              zero,
    input logic              subtract
  );
    logic signed [10:0] shifted;
    shifted = 11'(value) >>> shift;
    if (zero) begin
      shifted = '0;
    end
    return shifted ^ {11{subtract}};
  endfunction

  // old + first + second + carries in two steps: the lower ten bits are added
  // first, and the next stage puts old's upper bits plus -2 to +2 above them,
  // saturated to 20 bits
  function automatic logic [13:0] update_lower(
    input logic [9:0]  old_low,
    input logic [10:0] first,
    input logic [10:0] second,
    input logic        first_carry,
    input logic        second_carry
  );
    logic [11:0] lower;
    lower = 12'(old_low) + 12'(first[9:0]) + 12'(second[9:0]) + 12'(first_carry) + 12'(second_carry);
    return {first[10], second[10], lower};
  endfunction

  function automatic logic [19:0] update_upper(
    input logic signed [9:0] old_high,
    input logic [13:0]       low_part
  );
    logic signed [2:0]  delta;
    logic signed [11:0] upper;
    logic [19:0]        result;
    delta = 3'(low_part[11:10]) - 3'(low_part[13]) - 3'(low_part[12]);
    upper = 12'(old_high) + 12'(delta);
    result = {upper[9:0], low_part[9:0]};
    if (upper > 12'sd511) begin
      result = 20'h7ffff;
    end
    if (upper < -12'sd512) begin
      result = 20'h80000;
    end
    return result;
  endfunction

  logic [19:0]       sample_stage [2:7];
  logic [19:0]       own_regressor;
  logic [19:0]       regressor;
  logic signed [9:0] regressor_re;
  logic signed [9:0] regressor_im;
  logic [13:0]       low_part_re;
  logic [13:0]       low_part_im;
  logic [19:0]       new_sample;

  // a word that regresses on the word four positions down in its own lane
  // takes that word's sample from its write in the previous slot, which the
  // write register holds in cycle c+2
  if (OWN_REGRESSORS) begin : g_own
    logic [19:0] written_sample;

    always_ff @(posedge pipe_clk or negedge rst_n) begin
      if (!rst_n) begin
        written_sample <= '0;
      end else begin
        written_sample <= write_sample;
      end
    end

    assign own_regressor = written_sample;
  end else begin : g_no_own
    assign own_regressor = '0;
  end

  // the step 2**-(mu + j) is a shift by mu into the regressor register and a
  // shift by j after it, which needs no adder or clamp
  logic [19:0] picked_sample;

  assign picked_sample = ({20{pick[0]}} & hold[0])
    | ({20{pick[1]}} & hold[1])
    | ({20{pick[2]}} & hold[2])
    | ({20{pick[3]}} & hold[3])
    | ({20{pick[4]}} & sample_stage[5])
    | ({20{pick[5]}} & own_regressor);
  assign regressor_re = regressor[9:0];
  assign regressor_im = regressor[19:10];

  assign new_sample = ({20{take_first}} & head_first_q)
    | ({20{take_second}} & head_second_q)
    | ({20{take_delayed}} & sample_stage[7]);

  // lane pipeline
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= 3'd0;
      write_address <= 3'd0;
      head_term <= '0;
      capture_coefficient_re <= '0;
      capture_coefficient_im <= '0;
      capture_sample <= '0;
      digits_rr_copy <= '0;
      digits_ir_copy <= '0;
      digits_ii_copy <= '0;
      digits_ri_copy <= '0;
      partial_sum_re <= '0;
      partial_carry_re <= '0;
      partial_sum_im <= '0;
      partial_carry_im <= '0;
      accumulator_re <= '0;
      accumulator_im <= '0;
      operand_copy[0] <= '0;
      operand_copy[1] <= '0;
      for (int stage = 3; stage <= 4; stage++) begin
        coefficient_stage[stage] <= '0;
      end
      upper_stage <= '0;
      for (int stage = 2; stage <= 7; stage++) begin
        sample_stage[stage] <= '0;
      end
      regressor <= '0;
      low_part_re <= '0;
      low_part_im <= '0;
      write_coefficient_re <= '0;
      write_coefficient_im <= '0;
      write_sample <= '0;
    end else begin
      read_address <= cycle_copy + 3'd2;
      write_address <= update_word;
      head_term <= '0;
      if (LANE == 0 && phase[0]) begin
        head_term <= head_first;
      end
      if (LANE == 0 && phase[1]) begin
        head_term <= head_second_q;
      end

      // read capture straight from the macro outputs
      capture_coefficient_re <= read_re[19:0];
      capture_coefficient_im <= read_im[19:0];
      capture_sample <= {read_im[29:20], read_re[29:20]};

      // multiply and accumulate
      digits_rr_copy <= {2{booth_digits(mac_sample[9:0], 1'b0)}};
      digits_ir_copy <= {2{booth_digits(mac_sample[9:0], 1'b0)}};
      digits_ii_copy <= {2{booth_digits(mac_sample[19:10], negate_ii)}};
      digits_ri_copy <= {2{booth_digits(mac_sample[19:10], negate_ri)}};
      partial_sum_re <= pair_re[0];
      partial_carry_re <= pair_re[1];
      partial_sum_im <= pair_im[0];
      partial_carry_im <= pair_im[1];
      accumulator_re <= accumulate_next_re;
      accumulator_im <= accumulate_next_im;

      // delays to the update
      operand_copy[0] <= {capture_coefficient_im, capture_coefficient_re};
      operand_copy[1] <= {capture_coefficient_im, capture_coefficient_re};
      sample_stage[2] <= capture_sample;
      coefficient_stage[3] <= operand_copy[0];
      coefficient_stage[4] <= coefficient_stage[3];
      upper_stage <= {coefficient_stage[4][39:30], coefficient_stage[4][19:10]};
      for (int stage = 3; stage <= 7; stage++) begin
        sample_stage[stage] <= sample_stage[stage - 1];
      end

      // update in two steps, subtracted terms as one's complement and carry
      regressor[9:0] <= signed'(picked_sample[9:0]) >>> step_mu;
      regressor[19:10] <= signed'(picked_sample[19:10]) >>> step_mu;
      low_part_re <= update_lower(coefficient_stage[4][9:0],
        step_term(regressor_re, bundle_exponent_re, zero_re, subtract_rr),
        step_term(regressor_im, bundle_exponent_im, zero_im, subtract_ii),
        subtract_rr, subtract_ii);
      low_part_im <= update_lower(coefficient_stage[4][29:20],
        step_term(regressor_im, bundle_exponent_re, zero_re, subtract_ri),
        step_term(regressor_re, bundle_exponent_im, zero_im, subtract_ir),
        subtract_ri, subtract_ir);
      write_coefficient_re <= force_copy[0] ? {1'b0, cursor, 18'h00000}
        : update_upper(upper_stage[9:0], low_part_re);
      write_coefficient_im <= force_copy[1] ? 20'h00000
        : update_upper(upper_stage[19:10], low_part_im);
      write_sample <= new_sample;
    end
  end

  // slot tags for the bundle and step checks
  logic [1:0] slot_tag;
  logic [1:0] tag_stage [1:4];
  logic [1:0] bundle_tag;
  logic [1:0] step_tag;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_tag <= 2'd0;
      for (int stage = 1; stage <= 4; stage++) begin
        tag_stage[stage] <= 2'd0;
      end
    end else begin
      if (slot_run && phase[7]) begin
        slot_tag <= slot_tag + 2'd1;
      end
      tag_stage[1] <= slot_tag;
      for (int stage = 2; stage <= 4; stage++) begin
        tag_stage[stage] <= tag_stage[stage - 1];
      end
    end
  end

  always_ff @(posedge bundle_clk or negedge rst_n) begin
    if (!rst_n) begin
      bundle_tag <= 2'd0;
    end else begin
      bundle_tag <= slot_tag;
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_tag <= 2'd0;
    end else begin
      step_tag <= slot_tag;
    end
  end

  // assertions
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    if (rst_n) begin
      cycle_check: assert (cycle_copy == slot_cycle)
        else $error("lane %0d slot counter differs from the hub", LANE);
      access_check: assert (!(read_enable && write_enable && read_address == write_address))
        else $error("lane %0d reads and writes word %0d at one edge", LANE, read_address);
      stall_check: assert (slot_run || !init_done || !(pipe_enable || bundle_enable || step_enable
          || head_enable != 2'b00 || hold_enable != 4'b0000 || close_enable || read_enable || write_enable))
        else $error("lane %0d changes state in a stall slot", LANE);
      bundle_check: assert (!slot_run || !(primed || cycle_copy >= 3'd4) || tag_stage[4] == bundle_tag)
        else $error("lane %0d updates word %0d with the bundle of another slot", LANE, update_word);
      step_check: assert (!slot_run || !(primed || cycle_copy >= 3'd3) || tag_stage[3] == step_tag)
        else $error("lane %0d shifts a regressor by the step size of another slot", LANE);
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
