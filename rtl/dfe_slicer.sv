module dfe_slicer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_run,
  input  logic [2:0]  slot_cycle,
  input  logic [1:0]  qam,
  input  logic        dd,
  input  logic        a_valid,
  input  logic [19:0] a_re,
  input  logic [19:0] a_im,
  input  logic [1:0]  a_tag,
  input  logic [17:0] b_re,
  input  logic [17:0] b_im,
  input  logic [2:0]  b_tag,
  output logic [15:0] z_re,
  output logic [15:0] z_im,
  output logic [15:0] z_next_re,
  output logic        decision_valid,
  output logic [4:0]  decision_re,
  output logic [4:0]  decision_im,
  output logic        decision_dd,
  output logic [5:0]  slice_odd_re,
  output logic [5:0]  slice_odd_im,
  output logic [2:0]  slice_tag,
  output logic [16:0] error_re,
  output logic [16:0] error_im
);

  logic               z_clk;
  logic               decision_clk;
  logic               z_valid;
  logic [1:0]         z_tag;
  logic signed [20:0] sum_re;
  logic signed [20:0] sum_im;
  logic [4:0]         index_re;
  logic [4:0]         index_im;
  logic [16:0]        slice_error_re;
  logic [16:0]        slice_error_im;

  function automatic logic [15:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      saturate = 16'h7fff;
    end else if (value < -21'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // slicer input register, z = sat16(A + B)
  assign sum_re = 21'($signed(a_re)) + 21'($signed(b_re));
  assign sum_im = 21'($signed(a_im)) + 21'($signed(b_im));
  assign z_next_re = saturate(sum_re);

  dfe_clock_gate u_z_gate (
    .clk(clk),
    .enable(slot_run && slot_cycle == 3'd5),
    .test_enable(scan_en),
    .gated_clk(z_clk)
  );

  always_ff @(posedge z_clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
      z_tag <= 2'd0;
      z_re <= 16'd0;
      z_im <= 16'd0;
    end else begin
      z_valid <= a_valid;
      z_tag <= a_tag;
      z_re <= z_next_re;
      z_im <= saturate(sum_im);
    end
  end

  // decision and decision-directed error
  dfe_slicer_axis u_axis_re (
    .z(z_re),
    .qam(qam),
    .index(index_re),
    .error(slice_error_re)
  );

  dfe_slicer_axis u_axis_im (
    .z(z_im),
    .qam(qam),
    .index(index_im),
    .error(slice_error_im)
  );

  // the feedback section registers its own copy of the decision, which keeps the loop clear of
  // the decision register's fanout
  assign slice_odd_re = z_valid ? {index_re, 1'b1} : 6'd0;
  assign slice_odd_im = z_valid ? {index_im, 1'b1} : 6'd0;
  assign slice_tag = {z_valid, z_tag};

  dfe_clock_gate u_decision_gate (
    .clk(clk),
    .enable(slot_run && slot_cycle == 3'd6),
    .test_enable(scan_en),
    .gated_clk(decision_clk)
  );

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_re <= 5'd0;
      decision_im <= 5'd0;
      decision_dd <= 1'b0;
      error_re <= 17'd0;
      error_im <= 17'd0;
    end else begin
      decision_valid <= z_valid;
      decision_re <= index_re;
      decision_im <= index_im;
      decision_dd <= dd;
      error_re <= slice_error_re;
      error_im <= slice_error_im;
    end
  end

  // the decision loop, z(n+1) adds the first tap product of d(n)
  always @(posedge clk) begin
    if (slot_run && slot_cycle == 3'd6 && z_valid && b_tag[2]) begin
      loop_check: assert (z_tag == b_tag[1:0] + 2'd1)
        else $error("slicer input formed from the wrong decision");
    end
  end

  // a stall slot changes no state
  logic [80:0] state;
  logic [80:0] state_before;
  logic        stalled_before;

  assign state = {z_valid, z_tag, z_re, z_im, decision_valid, decision_re, decision_im, decision_dd, error_re,
                  error_im};

  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    if (rst_n && stalled_before) begin
      stall_hold_check: assert (state == state_before)
        else $error("slicer state changed in a stall slot");
    end
    state_before <= state;
    stalled_before <= rst_n && !slot_run;
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
