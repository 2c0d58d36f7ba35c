module dfe_quantizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_run,
  input  logic [2:0]  slot_cycle,
  input  logic [3:0]  mu_ffe,
  input  logic        freeze,
  input  logic        decision_valid,
  input  logic        decision_dd,
  input  logic [16:0] error_re,
  input  logic [16:0] error_im,
  input  logic [17:0] mma_re,
  input  logic [17:0] mma_im,
  output logic        upd_valid,
  output logic        upd_dd,
  output logic        upd_zero_re,
  output logic        upd_neg_re,
  output logic [3:0]  upd_exp_re,
  output logic        upd_zero_im,
  output logic        upd_neg_im,
  output logic [3:0]  upd_exp_im,
  output logic [3:0]  upd_mu,
  output logic        upd_freeze
);

  logic        bundle_clk;
  logic        step_clk;
  logic [17:0] selected_re;
  logic [17:0] selected_im;
  logic        zero_re;
  logic        neg_re;
  logic [3:0]  exp_re;
  logic        zero_im;
  logic        neg_im;
  logic [3:0]  exp_im;

  assign selected_re = decision_dd ? 18'($signed(error_re)) : mma_re;
  assign selected_im = decision_dd ? 18'($signed(error_im)) : mma_im;

  dfe_quantizer_axis u_axis_re (
    .value(selected_re),
    .zero(zero_re),
    .negative(neg_re),
    .exponent(exp_re)
  );

  dfe_quantizer_axis u_axis_im (
    .value(selected_im),
    .zero(zero_im),
    .negative(neg_im),
    .exponent(exp_im)
  );

  // update bundle, held from cycle 3 to cycle 2 of the next slot
  dfe_clock_gate u_bundle_gate (
    .clk(clk),
    .enable(slot_run && slot_cycle == 3'd2),
    .test_enable(scan_en),
    .gated_clk(bundle_clk)
  );

  always_ff @(posedge bundle_clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      upd_dd <= 1'b0;
      upd_zero_re <= 1'b1;
      upd_neg_re <= 1'b0;
      upd_exp_re <= 4'd0;
      upd_zero_im <= 1'b1;
      upd_neg_im <= 1'b0;
      upd_exp_im <= 4'd0;
      upd_freeze <= 1'b0;
    end else begin
      upd_valid <= decision_valid;
      upd_dd <= decision_dd;
      upd_zero_re <= zero_re;
      upd_neg_re <= neg_re;
      upd_exp_re <= exp_re;
      upd_zero_im <= zero_im;
      upd_neg_im <= neg_im;
      upd_exp_im <= exp_im;
      upd_freeze <= freeze;
    end
  end

  // the step size is taken in cycle 1, a cycle ahead of the bundle, so that every lane
  // registers it before the shift of word 0 in cycle 3. The register file changes
  // mu_ffe only at slot boundaries, so this is the value of cycle 2.
  dfe_clock_gate u_step_gate (
    .clk(clk),
    .enable(slot_run && slot_cycle == 3'd1),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_mu <= 4'd0;
    end else begin
      upd_mu <= mu_ffe;
    end
  end

  // a stall slot changes no state
  logic [18:0] state;
  logic [18:0] state_before;
  logic        stalled_before;

  assign state = {upd_valid, upd_dd, upd_zero_re, upd_neg_re, upd_exp_re, upd_zero_im, upd_neg_im, upd_exp_im, upd_mu,
                  upd_freeze};

  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    if (rst_n && stalled_before) begin
      stall_hold_check: assert (state == state_before)
        else $error("update bundle changed in a stall slot");
    end
    state_before <= state;
    stalled_before <= rst_n && !slot_run;
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
