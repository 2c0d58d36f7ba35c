module dfe_mma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_run,
  input  logic [2:0]  slot_cycle,
  input  logic [1:0]  qam,
  input  logic [15:0] z_re,
  input  logic [15:0] z_im,
  output logic [17:0] mma_re,
  output logic [17:0] mma_im
);

  logic               square_clk;
  logic               re_clk;
  logic               im_clk;
  logic signed [17:0] gamma;
  logic signed [15:0] square_in;
  logic signed [31:0] square;
  logic signed [17:0] modulus;
  logic signed [15:0] product_in;
  logic signed [33:0] product;

  // dispersion constant in Q2.14
  always_comb begin
    case (qam)
      2'd0: gamma = 18'sd8396;
      2'd1: gamma = 18'sd9472;
      2'd2: gamma = 18'sd9740;
      default: gamma = 18'sd9808;
    endcase
  end

  // one squarer and one multiplier serve both parts, real part first
  assign square_in = slot_cycle == 3'd6 ? $signed(z_re) : $signed(z_im);
  assign square = square_in * square_in;

  dfe_clock_gate u_square_gate (
    .clk(clk),
    .enable(slot_run && (slot_cycle == 3'd6 || slot_cycle == 3'd7)),
    .test_enable(scan_en),
    .gated_clk(square_clk)
  );

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      modulus <= 18'sd0;
    end else begin
      modulus <= 18'(square >>> 14) - gamma;
    end
  end

  assign product_in = slot_cycle == 3'd7 ? $signed(z_re) : $signed(z_im);
  assign product = product_in * modulus;

  dfe_clock_gate u_re_gate (
    .clk(clk),
    .enable(slot_run && slot_cycle == 3'd7),
    .test_enable(scan_en),
    .gated_clk(re_clk)
  );

  always_ff @(posedge re_clk or negedge rst_n) begin
    if (!rst_n) begin
      mma_re <= 18'd0;
    end else begin
      mma_re <= 18'(product >>> 14);
    end
  end

  dfe_clock_gate u_im_gate (
    .clk(clk),
    .enable(slot_run && slot_cycle == 3'd0),
    .test_enable(scan_en),
    .gated_clk(im_clk)
  );

  always_ff @(posedge im_clk or negedge rst_n) begin
    if (!rst_n) begin
      mma_im <= 18'd0;
    end else begin
      mma_im <= 18'(product >>> 14);
    end
  end

endmodule
