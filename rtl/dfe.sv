module dfe #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        smp_valid,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  output logic        sym_valid,
  output logic [15:0] sym_soft_i,
  output logic [15:0] sym_soft_q,
  output logic [4:0]  sym_dec_i,
  output logic [4:0]  sym_dec_q,
  output logic        err_valid,
  output logic [11:0] err_i,
  output logic [11:0] err_q,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [3:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic [LANES+1:0] core_rst_n;
  logic [LANES-1:0] lane_rst_n;
  logic             hub_rst_n;
  logic             regfile_rst_n;
  logic [2:0]       slot_cycle;
  logic             slot_last;
  logic             run_decision;
  logic [LANES-1:0] lane_run;
  logic             hub_run;
  logic             init_done;
  logic             ready;
  logic             overflow;
  logic [9:0]       pair_new_re;
  logic [9:0]       pair_new_im;
  logic [9:0]       pair_old_re;
  logic [9:0]       pair_old_im;
  logic [36:0]      lane_sum_re;
  logic [36:0]      lane_sum_im;
  logic [36:0]      lane_carry_re;
  logic [36:0]      lane_carry_im;
  logic [1:0]       core_qam;
  logic             core_freeze;
  logic             core_blind;
  logic [3:0]       core_mu_ffe;
  logic [3:0]       core_mu_fbe;
  logic [15:0]      core_thresh;
  logic             core_settings_loaded;
  logic             core_overflow_clear;
  logic             dd;
  logic [15:0]      power;
  logic             upd_valid;
  logic             upd_dd;
  logic             upd_zero_re;
  logic             upd_neg_re;
  logic [3:0]       upd_exp_re;
  logic             upd_zero_im;
  logic             upd_neg_im;
  logic [3:0]       upd_exp_im;
  logic [3:0]       upd_mu;
  logic             upd_freeze;
  logic             a_valid;
  logic [19:0]      a_re;
  logic [19:0]      a_im;
  logic [17:0]      b_re;
  logic [17:0]      b_im;
  logic [1:0]       a_tag;
  logic [2:0]       b_tag;
  logic [15:0]      z_re;
  logic [15:0]      z_im;
  logic [15:0]      z_next_re;
  logic             decision_valid;
  logic [4:0]       decision_re;
  logic [4:0]       decision_im;
  logic             decision_dd;
  logic [5:0]       slice_odd_re;
  logic [5:0]       slice_odd_im;
  logic [2:0]       slice_tag;
  logic [16:0]      error_re;
  logic [16:0]      error_im;
  logic [17:0]      mma_re;
  logic [17:0]      mma_im;

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // core reset release, one copy for each lane, the hub and the register file
  dfe_reset_sync #(
    .COPIES(LANES + 2)
  ) u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  assign lane_rst_n = core_rst_n[LANES-1:0];
  assign hub_rst_n = core_rst_n[LANES];
  assign regfile_rst_n = core_rst_n[LANES+1];

  // input stage and stall control
  assign ready = init_done && core_settings_loaded;

  dfe_input u_input (
    .clk(clk),
    .rst_n(hub_rst_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .ready(ready),
    .overflow_clear(core_overflow_clear),
    .slot_cycle(slot_cycle),
    .slot_last(slot_last),
    .run_decision(run_decision),
    .pair_new_re(pair_new_re),
    .pair_new_im(pair_new_im),
    .pair_old_re(pair_old_re),
    .pair_old_im(pair_old_im),
    .overflow(overflow)
  );

  dfe_stall #(
    .LANES(LANES)
  ) u_stall (
    .clk(clk),
    .rst_n(hub_rst_n),
    .scan_en(scan_en),
    .slot_last(slot_last),
    .run_decision(run_decision),
    .lane_run(lane_run),
    .hub_run(hub_run)
  );

  // tap lanes
  dfe_lanes #(
    .LANES(LANES)
  ) u_lanes (
    .clk(clk),
    .rst_n(hub_rst_n),
    .lane_rst_n(lane_rst_n),
    .scan_en(scan_en),
    .slot_run(lane_run),
    .slot_cycle(slot_cycle),
    .init_done(init_done),
    .pair_new_re(pair_new_re),
    .pair_new_im(pair_new_im),
    .pair_old_re(pair_old_re),
    .pair_old_im(pair_old_im),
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
    .lane_sum_re(lane_sum_re),
    .lane_sum_im(lane_sum_im),
    .lane_carry_re(lane_carry_re),
    .lane_carry_im(lane_carry_im)
  );

  // feedback section
  dfe_feedback u_feedback (
    .clk(clk),
    .rst_n(hub_rst_n),
    .scan_en(scan_en),
    .slot_run(hub_run),
    .slot_cycle(slot_cycle),
    .qam(core_qam),
    .lane_sum_re(lane_sum_re),
    .lane_sum_im(lane_sum_im),
    .lane_carry_re(lane_carry_re),
    .lane_carry_im(lane_carry_im),
    .slice_odd_re(slice_odd_re),
    .slice_odd_im(slice_odd_im),
    .slice_tag(slice_tag),
    .upd_valid(upd_valid),
    .upd_dd(upd_dd),
    .upd_zero_re(upd_zero_re),
    .upd_neg_re(upd_neg_re),
    .upd_exp_re(upd_exp_re),
    .upd_zero_im(upd_zero_im),
    .upd_neg_im(upd_neg_im),
    .upd_exp_im(upd_exp_im),
    .mu_fbe(core_mu_fbe),
    .freeze(core_freeze),
    .a_valid(a_valid),
    .a_re(a_re),
    .a_im(a_im),
    .a_tag(a_tag),
    .b_re(b_re),
    .b_im(b_im),
    .b_tag(b_tag)
  );

  // slicer and error unit
  dfe_slicer u_slicer (
    .clk(clk),
    .rst_n(hub_rst_n),
    .scan_en(scan_en),
    .slot_run(hub_run),
    .slot_cycle(slot_cycle),
    .qam(core_qam),
    .dd(dd),
    .a_valid(a_valid),
    .a_re(a_re),
    .a_im(a_im),
    .a_tag(a_tag),
    .b_re(b_re),
    .b_im(b_im),
    .b_tag(b_tag),
    .z_re(z_re),
    .z_im(z_im),
    .z_next_re(z_next_re),
    .decision_valid(decision_valid),
    .decision_re(decision_re),
    .decision_im(decision_im),
    .decision_dd(decision_dd),
    .slice_odd_re(slice_odd_re),
    .slice_odd_im(slice_odd_im),
    .slice_tag(slice_tag),
    .error_re(error_re),
    .error_im(error_im)
  );

  dfe_error u_error (
    .clk(clk),
    .rst_n(hub_rst_n),
    .scan_en(scan_en),
    .slot_run(hub_run),
    .slot_cycle(slot_cycle),
    .qam(core_qam),
    .thresh(core_thresh),
    .blind(core_blind),
    .z_re(z_re),
    .z_im(z_im),
    .z_next_re(z_next_re),
    .decision_valid(decision_valid),
    .error_re(error_re),
    .error_im(error_im),
    .mma_re(mma_re),
    .mma_im(mma_im),
    .dd(dd),
    .power(power)
  );

  dfe_quantizer u_quantizer (
    .clk(clk),
    .rst_n(hub_rst_n),
    .scan_en(scan_en),
    .slot_run(hub_run),
    .slot_cycle(slot_cycle),
    .mu_ffe(core_mu_ffe),
    .freeze(core_freeze),
    .decision_valid(decision_valid),
    .decision_dd(decision_dd),
    .error_re(error_re),
    .error_im(error_im),
    .mma_re(mma_re),
    .mma_im(mma_im),
    .upd_valid(upd_valid),
    .upd_dd(upd_dd),
    .upd_zero_re(upd_zero_re),
    .upd_neg_re(upd_neg_re),
    .upd_exp_re(upd_exp_re),
    .upd_zero_im(upd_zero_im),
    .upd_neg_im(upd_neg_im),
    .upd_exp_im(upd_exp_im),
    .upd_mu(upd_mu),
    .upd_freeze(upd_freeze)
  );

  // output registers
  dfe_output u_output (
    .clk(clk),
    .rst_n(hub_rst_n),
    .scan_en(scan_en),
    .slot_run(hub_run),
    .slot_cycle(slot_cycle),
    .decision_valid(decision_valid),
    .z_re(z_re),
    .z_im(z_im),
    .decision_re(decision_re),
    .decision_im(decision_im),
    .error_re(error_re),
    .error_im(error_im),
    .sym_valid(sym_valid),
    .sym_soft_i(sym_soft_i),
    .sym_soft_q(sym_soft_q),
    .sym_dec_i(sym_dec_i),
    .sym_dec_q(sym_dec_q),
    .err_valid(err_valid),
    .err_i(err_i),
    .err_q(err_q)
  );

  // register file
  dfe_regfile u_regfile (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .core_rst_n(regfile_rst_n),
    .slot_last(slot_last),
    .core_qam(core_qam),
    .core_freeze(core_freeze),
    .core_blind(core_blind),
    .core_mu_ffe(core_mu_ffe),
    .core_mu_fbe(core_mu_fbe),
    .core_thresh(core_thresh),
    .core_settings_loaded(core_settings_loaded),
    .status_dd(dd),
    .status_overflow(overflow),
    .status_init_done(init_done),
    .status_power(power),
    .core_overflow_clear(core_overflow_clear)
  );

endmodule
