module dfe_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_run,
  input  logic [2:0]  slot_cycle,
  input  logic [15:0] thresh,
  input  logic        decision_valid,
  input  logic [16:0] error_re,
  input  logic [16:0] error_im,
  output logic        dd,
  output logic [15:0] power
);

  logic               instant_clk;
  logic               average_clk;
  logic signed [33:0] square_re;
  logic signed [33:0] square_im;
  logic [33:0]        energy;
  logic [19:0]        scaled;
  logic               instant_valid;
  logic [15:0]        instant;
  logic [15:0]        instant_thresh;
  logic [23:0]        average;
  logic signed [24:0] difference;

  // instantaneous power in U2.14, with the threshold of its slot
  assign square_re = $signed(error_re) * $signed(error_re);
  assign square_im = $signed(error_im) * $signed(error_im);
  assign energy = 34'(square_re) + 34'(square_im);
  assign scaled = 20'(energy >> 14);

  dfe_clock_gate u_instant_gate (
    .clk(clk),
    .enable(slot_run && slot_cycle == 3'd7),
    .test_enable(scan_en),
    .gated_clk(instant_clk)
  );

  always_ff @(posedge instant_clk or negedge rst_n) begin
    if (!rst_n) begin
      instant_valid <= 1'b0;
      instant <= 16'd0;
      instant_thresh <= 16'd0;
    end else begin
      instant_valid <= decision_valid;
      instant <= scaled > 20'd65535 ? 16'hffff : scaled[15:0];
      instant_thresh <= thresh;
    end
  end

  // averaged power
  assign difference = $signed({1'b0, instant, 8'd0}) - $signed({1'b0, average});

  dfe_clock_gate u_average_gate (
    .clk(clk),
    .enable(slot_run && slot_cycle == 3'd0 && instant_valid),
    .test_enable(scan_en),
    .gated_clk(average_clk)
  );

  always_ff @(posedge average_clk or negedge rst_n) begin
    if (!rst_n) begin
      average <= 24'hffffff;
    end else begin
      average <= average + 24'(difference >>> 8);
    end
  end

  // mode, one cycle after the average
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dd <= 1'b0;
    end else if (slot_run && slot_cycle == 3'd1 && instant_valid) begin
      if (!dd && average < {instant_thresh, 8'd0}) begin
        dd <= 1'b1;
      end else if (dd && {1'b0, average} >= {instant_thresh, 9'd0}) begin
        dd <= 1'b0;
      end
    end
  end

  assign power = average[23:8];

endmodule
