module dfe_quantizer_axis (
  input  logic [17:0] value,
  output logic        zero,
  output logic        negative,
  output logic [3:0]  exponent
);

  logic [17:0] magnitude;
  logic [4:0]  top;

  assign negative = value[17];
  assign magnitude = negative ? -value : value;
  assign zero = value == 18'd0;

  // position of the leading one
  always_comb begin
    top = 5'd0;
    for (int bit_index = 1; bit_index < 18; bit_index++) begin
      if (magnitude[bit_index]) begin
        top = 5'(bit_index);
      end
    end
  end

  assign exponent = top >= 5'd14 ? 4'd0 : 4'(5'd14 - top);

endmodule
