`timescale 1ns/1ps

// A bench of the SRAM model wrapper's clock-edge check alone: one macro under the wrapper, driven by small
// registers whose clock edge, clock polarity and reset values each case chooses. scripts/macro_edge.sh runs every
// case and compares the outcome with the one it expects.
//
//   +case=rising           inputs from rising-edge registers, core reset between edges: passes
//   +case=reset_at_fall    as rising, with the reset falling in the time step of a falling clock edge while both
//                          ports are enabled: passes, since the reset clears the enables
//   +case=reset_keeps_a    as reset_at_fall, but port A's enable resets high: fails on port A
//   +case=reset_keeps_b    the same for port B: fails on port B
//   +case=falling_a        port A's inputs from falling-edge registers: fails on port A
//   +case=falling_b        port B's inputs from falling-edge registers: fails on port B
//   +case=inverted_a       port A's clock pin on the inverted clock: fails on port A
//   +case=inverted_b       port B's clock pin on the inverted clock: fails on port B
module macro_edge_tb;

  localparam realtime PERIOD = 7.272;
  localparam int CYCLES = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  string which;

  // case settings, fixed before the first clock edge
  bit falling_a, falling_b, inverted_a, inverted_b, keeps_a, keeps_b, reset_at_fall;

  // the access pattern: port A reads in three cycles of four and port B writes in three, both in two of them,
  // each at a new address
  logic [7:0]  count_rise, count_fall;
  logic        a_men_rise, b_men_rise, a_men_fall, b_men_fall;
  logic [7:0]  a_addr_rise, b_addr_rise, a_addr_fall, b_addr_fall;
  logic [31:0] b_din_rise, b_din_fall;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count_rise <= 8'd0;
      a_men_rise <= keeps_a;
      b_men_rise <= keeps_b;
      a_addr_rise <= 8'd0;
      b_addr_rise <= 8'd0;
      b_din_rise <= 32'd0;
    end else begin
      count_rise <= count_rise + 8'd1;
      a_men_rise <= count_rise[1:0] != 2'd0;
      b_men_rise <= count_rise[1:0] != 2'd1;
      a_addr_rise <= count_rise;
      b_addr_rise <= count_rise + 8'd7;
      b_din_rise <= {4{count_rise}};
    end

  always @(negedge clk or negedge rst_n)
    if (!rst_n) begin
      count_fall <= 8'd0;
      a_men_fall <= 1'b0;
      b_men_fall <= 1'b0;
      a_addr_fall <= 8'd0;
      b_addr_fall <= 8'd0;
      b_din_fall <= 32'd0;
    end else begin
      count_fall <= count_fall + 8'd1;
      a_men_fall <= count_fall[1:0] != 2'd0;
      b_men_fall <= count_fall[1:0] != 2'd1;
      a_addr_fall <= count_fall;
      b_addr_fall <= count_fall + 8'd7;
      b_din_fall <= {4{count_fall}};
    end

  wire        a_clk = inverted_a ? !clk : clk;
  wire        b_clk = inverted_b ? !clk : clk;
  wire        a_men = falling_a ? a_men_fall : a_men_rise;
  wire [7:0]  a_addr = falling_a ? a_addr_fall : a_addr_rise;
  wire        b_men = falling_b ? b_men_fall : b_men_rise;
  wire [7:0]  b_addr = falling_b ? b_addr_fall : b_addr_rise;
  wire [31:0] b_din = falling_b ? b_din_fall : b_din_rise;
  wire [31:0] a_dout, b_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(a_clk), .A_MEN(a_men), .A_WEN(1'b0), .A_REN(a_men), .A_ADDR(a_addr), .A_DIN(32'd0), .A_DLY(1'b1),
    .A_DOUT(a_dout), .A_BM(32'hffff_ffff),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0), .A_BIST_DIN(32'd0), .A_BIST_BM(32'd0),
    .B_CLK(b_clk), .B_MEN(b_men), .B_WEN(b_men), .B_REN(1'b0), .B_ADDR(b_addr), .B_DIN(b_din), .B_DLY(1'b1),
    .B_DOUT(b_dout), .B_BM(32'hffff_ffff),
    .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0), .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0), .B_BIST_DIN(32'd0), .B_BIST_BM(32'd0)
  );

  initial begin
    if (!$value$plusargs("case=%s", which)) begin
      $display("MACRO EDGE FAIL: no +case");
      $finish;
    end
    case (which)
      "rising": ;
      "reset_at_fall": reset_at_fall = 1'b1;
      "reset_keeps_a": begin reset_at_fall = 1'b1; keeps_a = 1'b1; end
      "reset_keeps_b": begin reset_at_fall = 1'b1; keeps_b = 1'b1; end
      "falling_a": falling_a = 1'b1;
      "falling_b": falling_b = 1'b1;
      "inverted_a": inverted_a = 1'b1;
      "inverted_b": inverted_b = 1'b1;
      default: begin
        $display("MACRO EDGE FAIL: unknown case %s", which);
        $finish;
      end
    endcase
    #(PERIOD * 0.3);
    rst_n = 1'b1;
    // a core reset in the middle of the run: at a falling edge, in the same time step, or a quarter cycle after it
    repeat (CYCLES / 2) @(negedge clk);
    if (reset_at_fall) begin
      // at an edge where both ports are enabled
      while (!(a_men_rise && b_men_rise))
        @(negedge clk);
    end else
      #(PERIOD * 0.25);
    rst_n = 1'b0;
    #(PERIOD * 2);
    rst_n = 1'b1;
    repeat (CYCLES / 2) @(posedge clk);
    $display("MACRO EDGE PASS: case %s", which);
    $finish;
  end

  always #(PERIOD / 2) clk = !clk;

endmodule
