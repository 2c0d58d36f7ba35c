module dfe_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_run,
  input  logic [2:0]  slot_cycle,
  input  logic        decision_valid,
  input  logic [15:0] z_re,
  input  logic [15:0] z_im,
  input  logic [4:0]  decision_re,
  input  logic [4:0]  decision_im,
  input  logic [16:0] error_re,
  input  logic [16:0] error_im,
  output logic        sym_valid,
  output logic [15:0] sym_soft_i,
  output logic [15:0] sym_soft_q,
  output logic [4:0]  sym_dec_i,
  output logic [4:0]  sym_dec_q,
  output logic        err_valid,
  output logic [11:0] err_i,
  output logic [11:0] err_q
);

  logic        load;
  logic        output_clk;
  logic [11:0] scaled_re;
  logic [11:0] scaled_im;

  function automatic logic [11:0] scale(input logic [16:0] value);
    logic signed [13:0] shifted;
    shifted = 14'($signed(value) >>> 3);
    if (shifted > 14'sd2047) begin
      scale = 12'h7ff;
    end else if (shifted < -14'sd2048) begin
      scale = 12'h800;
    end else begin
      scale = shifted[11:0];
    end
  endfunction

  assign scaled_re = scale(error_re);
  assign scaled_im = scale(error_im);

  // the edge that closes a run slot carries the symbol sliced in it
  assign load = slot_run && slot_cycle == 3'd7 && decision_valid;

  dfe_clock_gate u_output_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_soft_i <= 16'd0;
      sym_soft_q <= 16'd0;
      sym_dec_i <= 5'd0;
      sym_dec_q <= 5'd0;
      err_i <= 12'd0;
      err_q <= 12'd0;
    end else begin
      sym_soft_i <= z_re;
      sym_soft_q <= z_im;
      sym_dec_i <= decision_re;
      sym_dec_q <= decision_im;
      err_i <= scaled_re;
      err_q <= scaled_im;
    end
  end

  // valids are ungated so that a stall never repeats a symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      sym_valid <= load;
      err_valid <= load;
    end
  end

  // single-cycle pulses in cycle 0, so at most one per slot
  always @(posedge clk) begin
    valid_slot_check: assert (!sym_valid || slot_cycle == 3'd0)
      else $error("sym_valid outside cycle 0");
    valid_pair_check: assert (sym_valid == err_valid)
      else $error("sym_valid and err_valid differ");
  end

  // a stall slot changes no output register
  logic [65:0] state;
  logic [65:0] state_before;
  logic        stalled_before;

  assign state = {sym_soft_i, sym_soft_q, sym_dec_i, sym_dec_q, err_i, err_q};

  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    if (rst_n && stalled_before) begin
      stall_hold_check: assert (state == state_before)
        else $error("output register changed in a stall slot");
    end
    state_before <= state;
    stalled_before <= rst_n && !slot_run;
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
