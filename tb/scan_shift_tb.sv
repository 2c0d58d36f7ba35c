`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime HALF_PERIOD = 20.0;
  localparam realtime SAMPLE_LEAD = 1.0;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  dfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .smp_valid(1'b0),
    .smp_i(10'd0),
    .smp_q(10'd0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(4'd0),
    .reg_wdata(16'd0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string pattern_file;
  string response_file;
  int patterns;
  int responses;
  int cycles = 0;
  logic [7:0] vector;

  // both clock ports carry one 25 MHz shift clock, as in the shift constraints
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("responses=%s", response_file)) begin
      $display("scan shift: +patterns= and +responses= are required");
      $fatal(1);
    end
    patterns = $fopen(pattern_file, "r");
    responses = $fopen(response_file, "w");
    if (patterns == 0 || responses == 0) begin
      $display("scan shift: cannot open %s or %s", pattern_file, response_file);
      $fatal(1);
    end

    while ($fscanf(patterns, "%b\n", vector) == 1) begin
      scan_in = vector;
      #(HALF_PERIOD - SAMPLE_LEAD);
      $fdisplay(responses, "%b", scan_out);
      #(SAMPLE_LEAD);
      clk = 1'b1;
      cfg_clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      cfg_clk = 1'b0;
      cycles++;
    end

    $fclose(patterns);
    $fclose(responses);
    $display("scan shift: %0d cycles", cycles);
    $finish;
  end

endmodule
