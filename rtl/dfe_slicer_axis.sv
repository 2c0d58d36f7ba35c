module dfe_slicer_axis (
  input  logic [15:0] z,
  input  logic [1:0]  qam,
  output logic [4:0]  index,
  output logic [16:0] error
);

  logic signed [15:0] coarse;
  logic signed [4:0]  low;
  logic signed [4:0]  high;
  logic signed [16:0] level;

  // b = qam + 2 bits per axis
  assign coarse = $signed(z) >>> (4'd13 - {2'd0, qam});
  assign high = 5'((6'sd1 <<< ({1'b0, qam} + 3'd1)) - 6'sd1);
  assign low = ~high;

  assign index = coarse > 16'(high) ? high : coarse < 16'(low) ? low : coarse[4:0];

  assign level = 17'($signed({index, 1'b1})) <<< (4'd12 - {2'd0, qam});
  assign error = 17'($signed(z)) - level;

endmodule
