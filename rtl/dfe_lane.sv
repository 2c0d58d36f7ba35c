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
  output logic signed [33:0] accumulator_re,
  output logic signed [33:0] accumulator_im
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
  localparam int HEAD_POSITION = (LANE == 0) ? 2 : tap_position(LANE, 0);
  localparam int DOWN_POSITION = (LANE == LANES - 1) ? 6 * LANES : tap_position(LANE + 1, 0);
  localparam int CURSOR_POSITION = (LANES == 4) ? 12 : 11;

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
  logic [1:0] head_enable;
  logic [3:0] hold_enable;
  logic       pipe_clk;
  logic       bundle_clk;
  logic [1:0] head_clk;
  logic [3:0] hold_clk;

  assign pipe_enable = slot_run || init_busy;
  assign bundle_enable = slot_run && phase[3];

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

  // update bundle of the slot
  logic       adapt;
  logic       clear_conjugate;
  logic       zero_re;
  logic       zero_im;
  logic       negative_re;
  logic       negative_im;
  logic [3:0] shift_re;
  logic [3:0] shift_im;
  logic [4:0] shift_sum_re;
  logic [4:0] shift_sum_im;

  assign shift_sum_re = {1'b0, upd_mu} + {1'b0, upd_exp_re};
  assign shift_sum_im = {1'b0, upd_mu} + {1'b0, upd_exp_im};

  // shifts past 9 are clamped, since a 10-bit regressor shifted by 9 is all
  // sign bits
  always_ff @(posedge bundle_clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt <= 1'b0;
      clear_conjugate <= 1'b0;
      zero_re <= 1'b0;
      zero_im <= 1'b0;
      negative_re <= 1'b0;
      negative_im <= 1'b0;
      shift_re <= 4'd0;
      shift_im <= 4'd0;
    end else begin
      adapt <= upd_valid && !upd_freeze;
      clear_conjugate <= upd_valid && !upd_dd;
      zero_re <= upd_zero_re;
      zero_im <= upd_zero_im;
      negative_re <= upd_neg_re;
      negative_im <= upd_neg_im;
      shift_re <= (shift_sum_re > 5'd9) ? 4'd9 : shift_sum_re[3:0];
      shift_im <= (shift_sum_im > 5'd9) ? 4'd9 : shift_sum_im[3:0];
    end
  end

  // selects for the next cycle
  logic [2:0] update_word;
  logic [2:0] next_update_word;
  logic [2:0] pick_word;
  logic       next_conjugate;
  logic       next_zero_re;
  logic       next_zero_im;
  logic       next_sample_open;

  assign update_word = cycle_copy + 3'd3;
  assign next_update_word = cycle_copy + 3'd4;
  assign pick_word = cycle_copy + 3'd5;
  assign next_conjugate = conjugate_word[next_update_word];
  assign next_zero_re = zero_re || !adapt;
  assign next_zero_im = zero_im || !adapt;

  // zero the write samples of words 3 to 7 before the first run slot, because
  // those words were never read and the next lane takes them as head samples
  assign next_sample_open = !init_busy_next && (primed_next || cycle_next >= 3'd5);

  // each copy drives one part or one half of a datapath word
  logic [3:0] restart_copy;
  logic [1:0] negate_ii_copy;
  logic [1:0] negate_ri_copy;
  logic [1:0] own_copy;
  logic [4:0] other_pick;
  logic [1:0] force_copy;
  logic       cursor;
  logic [3:0] term_shift_re_copy [2];
  logic [3:0] term_shift_im_copy [2];
  logic       term_zero_re;
  logic       term_zero_im;
  logic [3:0] term_subtract;
  logic       take_first;
  logic       take_second;
  logic       take_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_copy <= '0;
      negate_ii_copy <= '0;
      negate_ri_copy <= '0;
      own_copy <= '0;
      other_pick <= '0;
      force_copy <= '0;
      cursor <= 1'b0;
      for (int index = 0; index < 2; index++) begin
        term_shift_re_copy[index] <= 4'd0;
        term_shift_im_copy[index] <= 4'd0;
      end
      term_zero_re <= 1'b1;
      term_zero_im <= 1'b1;
      term_subtract <= 4'b0000;
      take_first <= 1'b0;
      take_second <= 1'b0;
      take_delayed <= 1'b0;
    end else begin
      // product and accumulator stages
      restart_copy <= {4{phase[2]}};
      negate_ii_copy <= {2{!conjugate_word[cycle_copy - 3'd1]}};
      negate_ri_copy <= {2{conjugate_word[cycle_copy - 3'd1]}};

      // regressor sources
      own_copy <= {2{regressor_own[next_update_word]}};
      other_pick[3:0] <= regressor_pipe[pick_word] ? 4'b0000 : 4'b0001 << hold_index[pick_word];
      other_pick[4] <= regressor_pipe[pick_word];

      // coefficient terms, with the direct and conjugate signs of the update
      force_copy <= {2{init_busy_next || (clear_conjugate && next_conjugate)}};
      cursor <= init_busy_next && cursor_word[next_update_word];
      for (int index = 0; index < 2; index++) begin
        term_shift_re_copy[index] <= shift_re;
        term_shift_im_copy[index] <= shift_im;
      end
      term_zero_re <= next_zero_re;
      term_zero_im <= next_zero_im;
      term_subtract[0] <= !negative_re && !next_zero_re;
      term_subtract[1] <= (next_conjugate ? negative_im : !negative_im) && !next_zero_im;
      term_subtract[2] <= (next_conjugate ? !negative_re : negative_re) && !next_zero_re;
      term_subtract[3] <= !negative_im && !next_zero_im;

      // sample field
      take_first <= next_sample_open && !sample_zero[next_update_word] && !sample_pipe[next_update_word]
        && !sample_second[next_update_word];
      take_second <= next_sample_open && !sample_zero[next_update_word] && !sample_pipe[next_update_word]
        && sample_second[next_update_word];
      take_delayed <= next_sample_open && !sample_zero[next_update_word] && sample_pipe[next_update_word];
    end
  end

  // multiply
  logic signed [19:0] capture_coefficient_re;
  logic signed [19:0] capture_coefficient_im;
  logic [19:0]        capture_sample;
  logic [19:0]        head_term;
  logic [19:0]        mac_sample;
  logic signed [9:0]  mac_sample_re;
  logic signed [9:0]  mac_sample_im;
  logic signed [9:0]  coefficient_high_re;
  logic signed [9:0]  coefficient_high_im;
  logic signed [10:0] coefficient_low_re;
  logic signed [10:0] coefficient_low_im;
  logic signed [19:0] high_rr;
  logic signed [19:0] high_ii;
  logic signed [19:0] high_ri;
  logic signed [19:0] high_ir;
  logic signed [19:0] low_rr;
  logic signed [19:0] low_ii;
  logic signed [19:0] low_ri;
  logic signed [19:0] low_ir;

  // lane 0 multiplies words 0 and 1 by the pair, and their sample fields are
  // always zero, so the pair is ORed in without a select
  assign mac_sample = capture_sample | head_term;
  assign mac_sample_re = mac_sample[9:0];
  assign mac_sample_im = mac_sample[19:10];
  assign read_sample = capture_sample;

  // each 20x10 product is formed as two 10x10 halves that are registered and
  // joined in the next stage, because a whole product leaves too little slack
  // in one cycle at the slow corner
  assign coefficient_high_re = capture_coefficient_re[19:10];
  assign coefficient_high_im = capture_coefficient_im[19:10];
  assign coefficient_low_re = {1'b0, capture_coefficient_re[9:0]};
  assign coefficient_low_im = {1'b0, capture_coefficient_im[9:0]};

  // complex product and accumulation
  function automatic logic signed [30:0] join_halves(
    input logic signed [19:0] high,
    input logic signed [19:0] low,
    input logic               negate_high,
    input logic               negate_low
  );
    logic signed [19:0] high_term;
    logic signed [19:0] low_term;
    logic signed [30:0] correction;
    high_term = high ^ {20{negate_high}};
    low_term = low ^ {20{negate_low}};
    correction = (negate_high ? 31'sd1024 : 31'sd0) + (negate_low ? 31'sd1 : 31'sd0);
    return (31'(high_term) <<< 10) + 31'(low_term) + correction;
  endfunction

  logic signed [30:0] mac_re;
  logic signed [30:0] mac_im;
  logic signed [30:0] product_re;
  logic signed [30:0] product_im;
  logic signed [33:0] accumulate_base_re;
  logic signed [33:0] accumulate_base_im;

  // a pair of halves is negated as ~high << 10 plus ~low plus 1025
  assign mac_re = join_halves(high_rr, low_rr, 1'b0, 1'b0)
    + join_halves(high_ii, low_ii, negate_ii_copy[1], negate_ii_copy[0]);
  assign mac_im = join_halves(high_ir, low_ir, 1'b0, 1'b0)
    + join_halves(high_ri, low_ri, negate_ri_copy[1], negate_ri_copy[0]);

  for (genvar part = 0; part < 2; part++) begin : g_restart
    assign accumulate_base_re[part*17 +: 17] = accumulator_re[part*17 +: 17] & {17{!restart_copy[part]}};
    assign accumulate_base_im[part*17 +: 17] = accumulator_im[part*17 +: 17] & {17{!restart_copy[part + 2]}};
  end

  // coefficient update
  function automatic logic [21:0] step_term(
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
    return 22'(shifted) ^ {22{subtract}};
  endfunction

  function automatic logic [19:0] saturate(input logic signed [21:0] value);
    logic [19:0] result;
    result = value[19:0];
    if (value[21:19] != {3{value[21]}}) begin
      result = value[21] ? 20'h80000 : 20'h7ffff;
    end
    return result;
  endfunction

  logic [39:0]        coefficient_stage [2:5];
  logic [19:0]        sample_stage [2:7];
  logic [19:0]        regressor_other;
  logic [19:0]        regressor;
  logic signed [9:0]  regressor_re;
  logic signed [9:0]  regressor_im;
  logic signed [19:0] old_re;
  logic signed [19:0] old_im;
  logic signed [21:0] sum_re;
  logic signed [21:0] sum_im;
  logic [19:0]        new_sample;

  assign old_re = coefficient_stage[5][19:0];
  assign old_im = coefficient_stage[5][39:20];

  assign regressor[9:0] = own_copy[0] ? capture_sample[9:0] : regressor_other[9:0];
  assign regressor[19:10] = own_copy[1] ? capture_sample[19:10] : regressor_other[19:10];
  assign regressor_re = regressor[9:0];
  assign regressor_im = regressor[19:10];

  // subtracted terms as one's complement plus carry
  assign sum_re = 22'(old_re)
    + step_term(regressor_re, term_shift_re_copy[0], term_zero_re, term_subtract[0])
    + step_term(regressor_im, term_shift_im_copy[0], term_zero_im, term_subtract[1])
    + 22'(term_subtract[0])
    + 22'(term_subtract[1]);
  assign sum_im = 22'(old_im)
    + step_term(regressor_im, term_shift_re_copy[1], term_zero_re, term_subtract[2])
    + step_term(regressor_re, term_shift_im_copy[1], term_zero_im, term_subtract[3])
    + 22'(term_subtract[2])
    + 22'(term_subtract[3]);

  assign new_sample = ({20{take_first}} & head_first_q)
    | ({20{take_second}} & head_second_q)
    | ({20{take_delayed}} & sample_stage[7]);

  // lane pipeline
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= 3'd0;
      write_address <= 3'd0;
      head_term <= '0;
      regressor_other <= '0;
      capture_coefficient_re <= '0;
      capture_coefficient_im <= '0;
      capture_sample <= '0;
      high_rr <= '0;
      high_ii <= '0;
      high_ri <= '0;
      high_ir <= '0;
      low_rr <= '0;
      low_ii <= '0;
      low_ri <= '0;
      low_ir <= '0;
      product_re <= '0;
      product_im <= '0;
      accumulator_re <= '0;
      accumulator_im <= '0;
      for (int stage = 2; stage <= 5; stage++) begin
        coefficient_stage[stage] <= '0;
      end
      for (int stage = 2; stage <= 7; stage++) begin
        sample_stage[stage] <= '0;
      end
      write_coefficient_re <= '0;
      write_coefficient_im <= '0;
      write_sample <= '0;
    end else begin
      read_address <= cycle_copy + 3'd2;
      write_address <= update_word;
      if (LANE == 0) begin
        head_term <= phase[0] ? head_first : (phase[1] ? head_second_q : 20'h00000);
      end
      regressor_other <= ({20{other_pick[0]}} & hold[0])
        | ({20{other_pick[1]}} & hold[1])
        | ({20{other_pick[2]}} & hold[2])
        | ({20{other_pick[3]}} & hold[3])
        | ({20{other_pick[4]}} & sample_stage[6]);

      // read capture straight from the macro outputs
      capture_coefficient_re <= read_re[19:0];
      capture_coefficient_im <= read_im[19:0];
      capture_sample <= {read_im[29:20], read_re[29:20]};

      high_rr <= coefficient_high_re * mac_sample_re;
      high_ii <= coefficient_high_im * mac_sample_im;
      high_ri <= coefficient_high_re * mac_sample_im;
      high_ir <= coefficient_high_im * mac_sample_re;
      low_rr <= coefficient_low_re * mac_sample_re;
      low_ii <= coefficient_low_im * mac_sample_im;
      low_ri <= coefficient_low_re * mac_sample_im;
      low_ir <= coefficient_low_im * mac_sample_re;

      product_re <= mac_re;
      product_im <= mac_im;

      accumulator_re <= accumulate_base_re + 34'(product_re);
      accumulator_im <= accumulate_base_im + 34'(product_im);

      coefficient_stage[2] <= {capture_coefficient_im, capture_coefficient_re};
      sample_stage[2] <= capture_sample;
      for (int stage = 3; stage <= 5; stage++) begin
        coefficient_stage[stage] <= coefficient_stage[stage - 1];
      end
      for (int stage = 3; stage <= 7; stage++) begin
        sample_stage[stage] <= sample_stage[stage - 1];
      end

      write_coefficient_re <= force_copy[0] ? {1'b0, cursor, 18'h00000} : saturate(sum_re);
      write_coefficient_im <= force_copy[1] ? 20'h00000 : saturate(sum_im);
      write_sample <= new_sample;
    end
  end

  // slot tags for the bundle check
  logic [1:0] slot_tag;
  logic [1:0] tag_stage [1:5];
  logic [1:0] bundle_tag;
  logic [1:0] term_tag;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_tag <= 2'd0;
      for (int stage = 1; stage <= 5; stage++) begin
        tag_stage[stage] <= 2'd0;
      end
    end else begin
      if (slot_run && phase[7]) begin
        slot_tag <= slot_tag + 2'd1;
      end
      tag_stage[1] <= slot_tag;
      for (int stage = 2; stage <= 5; stage++) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_tag <= 2'd0;
    end else begin
      term_tag <= bundle_tag;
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
      stall_check: assert (slot_run || !init_done || !(pipe_enable || bundle_enable || head_enable != 2'b00
          || hold_enable != 4'b0000 || read_enable || write_enable))
        else $error("lane %0d changes state in a stall slot", LANE);
      bundle_check: assert (!slot_run || !(primed || cycle_copy >= 3'd5) || tag_stage[5] == term_tag)
        else $error("lane %0d updates word %0d with the bundle of another slot", LANE, update_word);
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
