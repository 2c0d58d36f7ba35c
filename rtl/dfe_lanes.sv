module dfe_lanes #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] lane_rst_n,
  input  logic             scan_en,
  input  logic [LANES-1:0] slot_run,
  input  logic [2:0]       slot_cycle,
  output logic             init_done,
  input  logic [9:0]       pair_new_re,
  input  logic [9:0]       pair_new_im,
  input  logic [9:0]       pair_old_re,
  input  logic [9:0]       pair_old_im,
  input  logic             upd_valid,
  input  logic             upd_dd,
  input  logic             upd_zero_re,
  input  logic             upd_neg_re,
  input  logic [3:0]       upd_exp_re,
  input  logic             upd_zero_im,
  input  logic             upd_neg_im,
  input  logic [3:0]       upd_exp_im,
  input  logic [3:0]       upd_mu,
  input  logic             upd_freeze,
  output logic [36:0]      lane_sum_re,
  output logic [36:0]      lane_sum_im,
  output logic [36:0]      lane_carry_re,
  output logic [36:0]      lane_carry_im
);

  logic [19:0]        read_sample [LANES];
  logic [19:0]        write_sample [LANES];
  logic [19:0]        down_sample [LANES];
  logic [19:0]        head_first [LANES];
  logic [19:0]        head_second [LANES];
  logic signed [33:0] closed_re [LANES];
  logic signed [33:0] closed_im [LANES];
  logic [LANES-1:0]   lane_init_done;
  logic [19:0]        tail_sample;

  assign head_first[0] = {pair_new_im, pair_new_re};
  assign head_second[0] = {pair_old_im, pair_old_re};
  assign down_sample[LANES - 1] = tail_sample;

  // lanes and their links
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    if (lane > 0) begin : g_head
      assign head_first[lane] = write_sample[lane - 1];
      assign head_second[lane] = write_sample[lane - 1];
    end

    if (lane < LANES - 1) begin : g_down
      assign down_sample[lane] = read_sample[lane + 1];
    end

    dfe_lane #(
      .LANES(LANES),
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .rst_n(lane_rst_n[lane]),
      .scan_en(scan_en),
      .slot_run(slot_run[lane]),
      .slot_cycle(slot_cycle),
      .init_done(lane_init_done[lane]),
      .head_first(head_first[lane]),
      .head_second(head_second[lane]),
      .down_sample(down_sample[lane]),
      .read_sample(read_sample[lane]),
      .write_sample(write_sample[lane]),
      .upd_valid(upd_valid),
      .upd_dd(upd_dd),
      .upd_zero_re(upd_zero_re),
      .upd_neg_re(upd_neg_re),
      .upd_exp_re(upd_exp_re),
      .upd_zero_im(upd_zero_im),
      .upd_neg_im(upd_neg_im),
      .upd_exp_im(upd_exp_im),
      .upd_mu(upd_mu),
      .upd_freeze(upd_freeze),
      .closed_re(closed_re[lane]),
      .closed_im(closed_im[lane])
    );
  end

  // own slot counter for the tail and the lane sum
  localparam int TAIL_WORD = (LANES == 4) ? 6 : 4;
  localparam int TAIL_FIRST_CYCLE = (TAIL_WORD + 1) % 8;
  localparam int TAIL_SECOND_CYCLE = (TAIL_WORD + 2) % 8;

  logic [2:0] cycle_copy;
  logic [2:0] cycle_next;
  logic [7:0] phase;
  logic [3:0] tail_pick;
  logic       primed;

  assign cycle_next = cycle_copy + 3'd1;

  // tail_pick selects the tail register that the last lane's hold register
  // of cycle 1 to 4 takes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_copy <= 3'd0;
      phase <= 8'b0000_0001;
      tail_pick <= 4'b0000;
      primed <= 1'b0;
      init_done <= 1'b0;
    end else begin
      cycle_copy <= cycle_next;
      phase <= 8'b0000_0001 << cycle_next;
      tail_pick <= phase[3:0];
      primed <= primed || (slot_run[0] && phase[7]);
      // registered once more, because the lanes' flags lie far from the input
      // stage, and it still rises long before the run decision in cycle 7
      init_done <= &lane_init_done;
    end
  end

  // tail behind the last lane, on that lane's reset copy
  logic        tail_rst_n;
  logic        tail_first_enable;
  logic        tail_second_enable;
  logic        tail_first_clk;
  logic        tail_second_clk;
  logic [19:0] tail_first [2];
  logic [19:0] tail_second [2];

  assign tail_rst_n = lane_rst_n[LANES - 1];
  assign tail_first_enable = slot_run[LANES - 1] && phase[TAIL_FIRST_CYCLE];
  assign tail_second_enable = slot_run[LANES - 1] && phase[TAIL_SECOND_CYCLE];

  dfe_clock_gate u_gate_tail_first (
    .clk(clk),
    .enable(tail_first_enable),
    .test_enable(scan_en),
    .gated_clk(tail_first_clk)
  );

  dfe_clock_gate u_gate_tail_second (
    .clk(clk),
    .enable(tail_second_enable),
    .test_enable(scan_en),
    .gated_clk(tail_second_clk)
  );

  always_ff @(posedge tail_first_clk or negedge tail_rst_n) begin
    if (!tail_rst_n) begin
      tail_first[0] <= '0;
      tail_first[1] <= '0;
    end else begin
      tail_first[0] <= read_sample[LANES - 1];
      tail_first[1] <= tail_first[0];
    end
  end

  always_ff @(posedge tail_second_clk or negedge tail_rst_n) begin
    if (!tail_rst_n) begin
      tail_second[0] <= '0;
      tail_second[1] <= '0;
    end else begin
      tail_second[0] <= read_sample[LANES - 1];
      tail_second[1] <= tail_second[0];
    end
  end

  // tail as seen by the hold loads
  assign tail_sample = ({20{tail_pick[0]}} & tail_first[0])
    | ({20{tail_pick[1]}} & tail_second[0])
    | ({20{tail_pick[2]}} & tail_first[1])
    | ({20{tail_pick[3]}} & tail_second[1]);

  // lane sum
  logic        sum_enable;
  logic        sum_clk;
  logic [36:0] sum_re;
  logic [36:0] sum_im;
  logic [36:0] carry_re;
  logic [36:0] carry_im;

  assign sum_enable = slot_run[0] && phase[3];

  dfe_clock_gate u_gate_sum (
    .clk(clk),
    .enable(sum_enable),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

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

  // the closed sums are only reduced to a sum and a carry word, and the carries
  // resolve in the adder that forms A, because the wires from the lanes leave no
  // time for a carry chain here
  always_comb begin
    sum_re = 37'(closed_re[0]);
    sum_im = 37'(closed_im[0]);
    carry_re = 37'(closed_re[1]);
    carry_im = 37'(closed_im[1]);
    for (int lane = 2; lane < LANES; lane++) begin
      {carry_re, sum_re} = compress(sum_re, carry_re, 37'(closed_re[lane]));
      {carry_im, sum_im} = compress(sum_im, carry_im, 37'(closed_im[lane]));
    end
  end

  // zero the lane sum of the first run slot, which has no previous slot
  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sum_re <= '0;
      lane_sum_im <= '0;
      lane_carry_re <= '0;
      lane_carry_im <= '0;
    end else begin
      lane_sum_re <= primed ? sum_re : '0;
      lane_sum_im <= primed ? sum_im : '0;
      lane_carry_re <= primed ? carry_re : '0;
      lane_carry_im <= primed ? carry_im : '0;
    end
  end

  // assertions
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    if (rst_n) begin
      cycle_check: assert (cycle_copy == slot_cycle)
        else $error("lane array slot counter differs from the hub");
      stall_check: assert (slot_run[0] || !init_done
          || !(tail_first_enable || tail_second_enable || sum_enable))
        else $error("lane array changes state in a stall slot");
      copy_check: assert (slot_run == '0 || slot_run == '1)
        else $error("slot_run copies disagree");
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
