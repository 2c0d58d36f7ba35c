// the kit's functional model of the macro, with a check of its clock edges
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(A_DOUT),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK),
    .B_MEN(B_MEN),
    .B_WEN(B_WEN),
    .B_REN(B_REN),
    .B_ADDR(B_ADDR),
    .B_DLY(B_DLY),
    .B_DIN(B_DIN),
    .B_DOUT(B_DOUT),
    .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK),
    .B_BIST_EN(B_BIST_EN),
    .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(B_BIST_DIN),
    .B_BIST_BM(B_BIST_BM)
  );

  // Every functional input comes from registers on the rising edge of the core clock, and the macro clocks on that
  // edge too, so while a port is enabled its clock falls half a cycle away from any change of its inputs. The core
  // reset clears those registers without an edge, at any phase, and it clears the enables (MEN) with the rest. So a
  // falling clock edge whose time step also changes the port's inputs is judged once that time step has settled,
  // one picosecond later: it fails if the port is then enabled, and passes if it is disabled, since the macro
  // ignores its other inputs while MEN is low. The check needs nothing from the bench. An input register on the
  // falling edge, or a clock pin driven from the wrong edge, fails at the first access that it starts or moves.
  realtime a_fell = -1.0;
  realtime a_changed = -2.0;
  realtime b_fell = -1.0;
  realtime b_changed = -2.0;
  event a_coincide;
  event b_coincide;

  always @(negedge A_CLK) begin
    a_fell = $realtime;
    if (a_fell > 0 && a_fell == a_changed)
      -> a_coincide;
  end

  always @(A_MEN or A_WEN or A_REN or A_ADDR or A_DIN) begin
    a_changed = $realtime;
    if (a_changed > 0 && a_changed == a_fell)
      -> a_coincide;
  end

  always @(a_coincide) begin
    #1ps;
    if (A_MEN !== 1'b0)
      $error("%m: port A inputs changed as A_CLK fell at %0.3f ns, and the port is enabled", a_fell);
  end

  always @(negedge B_CLK) begin
    b_fell = $realtime;
    if (b_fell > 0 && b_fell == b_changed)
      -> b_coincide;
  end

  always @(B_MEN or B_WEN or B_REN or B_ADDR or B_DIN) begin
    b_changed = $realtime;
    if (b_changed > 0 && b_changed == b_fell)
      -> b_coincide;
  end

  always @(b_coincide) begin
    #1ps;
    if (B_MEN !== 1'b0)
      $error("%m: port B inputs changed as B_CLK fell at %0.3f ns, and the port is enabled", b_fell);
  end

  // every access goes to the log that the bench checks against the initialization schedule
  always @(posedge A_CLK)
    if (A_MEN && A_REN)
      dfe_macro_log::note($sformatf("%m"), 1'b0, A_ADDR);

  always @(posedge B_CLK)
    if (B_MEN && B_WEN)
      dfe_macro_log::note($sformatf("%m"), 1'b1, B_ADDR);

endmodule
