module dfe_error (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_run,
  input  logic [2:0]  slot_cycle,
  input  logic [1:0]  qam,
  input  logic [15:0] thresh,
  input  logic        blind,
  input  logic [15:0] z_re,
  input  logic [15:0] z_im,
  input  logic [15:0] z_next_re,
  input  logic        decision_valid,
  input  logic [16:0] error_re,
  input  logic [16:0] error_im,
  output logic [17:0] mma_re,
  output logic [17:0] mma_im,
  output logic        dd,
  output logic [15:0] power
);

  logic [2:0]         cycle_copy;
  logic               operand_clk;
  logic               square_clk;
  logic               modulus_clk;
  logic               mma_re_clk;
  logic               mma_im_clk;
  logic               instant_clk;
  logic               thresh_clk;
  logic               average_clk;
  logic signed [16:0] square_source;
  logic [16:0]        operand_copy [2];
  logic [23:0]        operand_digits_copy [2];
  logic [17:0]        top_row;
  logic               add_gamma;
  logic               add_previous_copy [2];
  logic signed [17:0] gamma;
  logic [1:0][33:0]   extra;
  logic [33:0]        part_sum;
  logic [33:0]        part_carry;
  logic [33:0]        square;
  logic [17:0]        modulus_copy [2];
  logic [23:0]        digits_copy [2];
  logic [31:0]        product;
  logic [19:0]        scaled;
  logic               instant_valid;
  logic [15:0]        instant;
  logic [15:0]        symbol_thresh;
  logic               symbol_blind;
  logic [23:0]        average;
  logic signed [24:0] difference;

  // local copy of the slot counter, counting by itself so that synthesis keeps it apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_copy <= 3'd0;
    end else begin
      cycle_copy <= cycle_copy + 3'd1;
    end
  end

  always @(posedge clk) begin
    copy_check: assert (cycle_copy == slot_cycle)
      else $error("slot counter copy out of step");
  end

  // dispersion constant in Q2.14
  always_comb begin
    case (qam)
      2'd0: gamma = 18'sd8396;
      2'd1: gamma = 18'sd9472;
      2'd2: gamma = 18'sd9740;
      default: gamma = 18'sd9808;
    endcase
  end

  // radix-4 booth digits of a 16-bit factor, each as one, two and negative
  function automatic logic [23:0] booth_digits(input logic [15:0] value);
    logic [23:0] digits;
    logic        lower;
    for (int digit = 0; digit < 8; digit++) begin
      lower = (digit == 0) ? 1'b0 : value[2*digit - 1];
      digits[3*digit] = value[2*digit] ^ lower;
      digits[3*digit + 1] = (value[2*digit + 1] && !value[2*digit] && !lower)
        || (!value[2*digit + 1] && value[2*digit] && lower);
      digits[3*digit + 2] = value[2*digit + 1];
    end
    return digits;
  endfunction

  function automatic logic [1:0][31:0] compress(
    input logic [31:0] first,
    input logic [31:0] second,
    input logic [31:0] third
  );
    logic [1:0][31:0] result;
    result[0] = first ^ second ^ third;
    result[1] = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  function automatic logic [18:0] booth_select(input logic [18:0] wide, input logic [2:0] code);
    logic [18:0] chosen;
    chosen = '0;
    if (code[0]) begin
      chosen = wide;
    end
    if (code[1]) begin
      chosen = {wide[17:0], 1'b0};
    end
    return chosen ^ {19{code[2]}};
  endfunction

  // factor times modulus modulo 2**32, from eight booth rows with inverted sign bits
  // and a ninth row for the carries of negative digits and the sign constant. Each
  // digit copy drives one half of every row, and each modulus copy four rows.
  function automatic logic [31:0] booth_product(
    input logic [1:0][23:0] digits,
    input logic [1:0][17:0] value
  );
    logic [8:0][31:0] rows;
    logic [5:0][31:0] level_one;
    logic [3:0][31:0] level_two;
    logic [2:0][31:0] level_three;
    logic [1:0][31:0] level_four;
    logic [18:0]      wide;
    logic [18:0]      lower;
    logic [18:0]      upper;
    rows[8] = 32'h0 - 32'h5554_0000;
    for (int digit = 0; digit < 8; digit++) begin
      wide = 19'($signed(value[digit / 4]));
      lower = booth_select(wide, digits[0][3*digit +: 3]);
      upper = booth_select(wide, digits[1][3*digit +: 3]);
      rows[digit] = 32'({!upper[18], upper[17:10], lower[9:0]}) << (2 * digit);
      rows[8][2 * digit] = digits[0][3*digit + 2];
    end
    level_one[1:0] = compress(rows[0], rows[1], rows[2]);
    level_one[3:2] = compress(rows[3], rows[4], rows[5]);
    level_one[5:4] = compress(rows[6], rows[7], rows[8]);
    level_two[1:0] = compress(level_one[0], level_one[1], level_one[2]);
    level_two[3:2] = compress(level_one[3], level_one[4], level_one[5]);
    level_three[1:0] = compress(level_two[0], level_two[1], level_two[2]);
    level_three[2] = level_two[3];
    level_four = compress(level_three[0], level_three[1], level_three[2]);
    return level_four[0] + level_four[1];
  endfunction

  function automatic logic [1:0][33:0] compress_wide(
    input logic [33:0] first,
    input logic [33:0] second,
    input logic [33:0] third
  );
    logic [1:0][33:0] result;
    result[0] = first ^ second ^ third;
    result[1] = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  // the ninth booth digit of a 17-bit value is value[15] - value[16], and its row is
  // formed whole, so that the rows have no negative carry left over at the top
  function automatic logic [17:0] top_product(input logic [16:0] value);
    logic [17:0] wide;
    wide = 18'($signed(value));
    return (wide & {18{value[15] && !value[16]}}) | ((18'd0 - wide) & {18{value[16] && !value[15]}});
  endfunction

  // square plus two extra words modulo 2**34, as a sum and a carry word, from eight booth
  // rows and the top row. Each row carries its own sign extension and the carry of the
  // negative digit below it. Each digit copy drives one half of every row, and each
  // operand copy four rows. The extra words join at the third level.
  function automatic logic [1:0][33:0] booth_square(
    input logic [1:0][16:0] value,
    input logic [1:0][23:0] digits,
    input logic [17:0]      top,
    input logic [1:0][33:0] added
  );
    logic [8:0][33:0] rows;
    logic [5:0][33:0] level_one;
    logic [3:0][33:0] level_two;
    logic [3:0][33:0] level_three;
    logic [2:0][33:0] level_four;
    logic [17:0]      wide;
    logic [17:0]      lower;
    logic [17:0]      upper;
    logic [17:0]      chosen;
    for (int digit = 0; digit < 8; digit++) begin
      wide = 18'($signed(value[digit / 4]));
      lower = 18'(booth_select(19'($signed(wide)), digits[0][3*digit +: 3]));
      upper = 18'(booth_select(19'($signed(wide)), digits[1][3*digit +: 3]));
      chosen = {upper[17:9], lower[8:0]};
      if (digit == 0) begin
        rows[0] = 34'({!chosen[17], chosen[17], chosen});
      end else begin
        rows[digit] = (34'({1'b1, !chosen[17], chosen[16:0]}) << (2 * digit))
          | (34'(digits[0][3*digit - 1]) << (2 * digit - 2));
      end
    end
    rows[8] = (34'({1'b1, !top[17], top[16:0]}) << 16) | (34'(digits[0][23]) << 14);
    level_one[1:0] = compress_wide(rows[0], rows[1], rows[2]);
    level_one[3:2] = compress_wide(rows[3], rows[4], rows[5]);
    level_one[5:4] = compress_wide(rows[6], rows[7], rows[8]);
    level_two[1:0] = compress_wide(level_one[0], level_one[1], level_one[2]);
    level_two[3:2] = compress_wide(level_one[3], level_one[4], level_one[5]);
    level_three[1:0] = compress_wide(level_two[0], level_two[1], level_two[2]);
    level_three[3:2] = compress_wide(level_two[3], added[0], added[1]);
    level_four[1:0] = compress_wide(level_three[0], level_three[1], level_three[2]);
    level_four[2] = level_three[3];
    return compress_wide(level_four[0], level_four[1], level_four[2]);
  endfunction

  // squarer operand in cycles 5, 6, 7 and 0, a cycle ahead of the first stage
  always_comb begin
    case (cycle_copy)
      3'd5: square_source = 17'($signed(z_next_re));
      3'd6: square_source = 17'($signed(z_im));
      3'd7: square_source = error_re;
      default: square_source = error_im;
    endcase
  end

  dfe_clock_gate u_operand_gate (
    .clk(clk),
    .enable(slot_run && (cycle_copy == 3'd5 || cycle_copy == 3'd6 || cycle_copy == 3'd7 || cycle_copy == 3'd0)),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  // z_re is loaded by the same edge as its operand, so the operand is taken from the
  // slicer's saturated sum and not from the slicer input register. z has 16 bits, so
  // its top row is zero. The flags mark the first stage's cycles ahead, to keep the slot
  // counter's decoding out of the adders.
  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_copy[0] <= 17'd0;
      operand_copy[1] <= 17'd0;
      operand_digits_copy[0] <= 24'd0;
      operand_digits_copy[1] <= 24'd0;
      top_row <= 18'd0;
      add_gamma <= 1'b0;
      add_previous_copy[0] <= 1'b0;
      add_previous_copy[1] <= 1'b0;
    end else begin
      operand_copy[0] <= square_source;
      operand_copy[1] <= square_source;
      operand_digits_copy[0] <= booth_digits(square_source[15:0]);
      operand_digits_copy[1] <= booth_digits(square_source[15:0]);
      top_row <= cycle_copy == 3'd7 ? top_product(error_re) : cycle_copy == 3'd0 ? top_product(error_im) : 18'd0;
      add_gamma <= cycle_copy == 3'd5 || cycle_copy == 3'd6;
      add_previous_copy[0] <= cycle_copy == 3'd0;
      add_previous_copy[1] <= cycle_copy == 3'd0;
    end
  end

  dfe_clock_gate u_square_gate (
    .clk(clk),
    .enable(slot_run && (cycle_copy == 3'd6 || cycle_copy == 3'd7 || cycle_copy == 3'd0 || cycle_copy == 3'd1)),
    .test_enable(scan_en),
    .gated_clk(square_clk)
  );

  // the constant enters shifted by 14, which keeps (x**2 >>> 14) - gamma exact. In cycle
  // 1 the words of e_re**2 are added to e_im**2, so that the first stage holds the energy.
  assign extra[0] = ((34'd0 - (34'(gamma) << 14)) & {34{add_gamma}}) | (part_sum & {34{add_previous_copy[0]}});
  assign extra[1] = part_carry & {34{add_previous_copy[1]}};

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_sum <= 34'd0;
      part_carry <= 34'd0;
    end else begin
      {part_carry, part_sum} <= booth_square({operand_copy[1], operand_copy[0]},
                                             {operand_digits_copy[1], operand_digits_copy[0]}, top_row, extra);
    end
  end

  // one carry chain resolves q - gamma in cycles 7 and 0 and the energy in cycle 2
  assign square = part_sum + part_carry;

  // the sources hold from the operand's load to the first stage, and the errors until
  // the energy is resolved
  logic signed [16:0] square_in;

  always_comb begin
    case (cycle_copy)
      3'd6: square_in = 17'($signed(z_re));
      3'd7: square_in = 17'($signed(z_im));
      3'd0: square_in = error_re;
      default: square_in = error_im;
    endcase
  end

  always @(posedge clk) begin
    if (rst_n && slot_run && (cycle_copy >= 3'd6 || cycle_copy <= 3'd1)) begin
      for (int index = 0; index < 2; index++) begin
        operand_check: assert (operand_copy[index] == square_in
                               && operand_digits_copy[index] == booth_digits(square_in[15:0])
                               && top_row == (cycle_copy == 3'd6 || cycle_copy == 3'd7 ? 18'd0 : top_product(square_in))
                               && add_gamma == (cycle_copy == 3'd6 || cycle_copy == 3'd7))
          else $error("squarer operand differs from its source");
      end
    end
    if (rst_n && slot_run && cycle_copy == 3'd2) begin
      energy_check: assert (square == 34'($signed(error_re)) * 34'($signed(error_re))
                                      + 34'($signed(error_im)) * 34'($signed(error_im)))
        else $error("energy formed from the errors of another symbol");
    end
  end

  // multimodulus error, z (q - gamma) >>> 14, real part in cycle 0 and imaginary part in cycle 1
  dfe_clock_gate u_modulus_gate (
    .clk(clk),
    .enable(slot_run && (cycle_copy == 3'd7 || cycle_copy == 3'd0)),
    .test_enable(scan_en),
    .gated_clk(modulus_clk)
  );

  // z is stable from cycle 6, so it is recoded before its register and not in the
  // product's cycle
  always_ff @(posedge modulus_clk or negedge rst_n) begin
    if (!rst_n) begin
      modulus_copy[0] <= 18'd0;
      modulus_copy[1] <= 18'd0;
      digits_copy[0] <= 24'd0;
      digits_copy[1] <= 24'd0;
    end else begin
      modulus_copy[0] <= square[31:14];
      modulus_copy[1] <= square[31:14];
      digits_copy[0] <= booth_digits(cycle_copy == 3'd7 ? z_re : z_im);
      digits_copy[1] <= booth_digits(cycle_copy == 3'd7 ? z_re : z_im);
    end
  end

  assign product = booth_product({digits_copy[1], digits_copy[0]}, {modulus_copy[1], modulus_copy[0]});

  dfe_clock_gate u_mma_re_gate (
    .clk(clk),
    .enable(slot_run && cycle_copy == 3'd0),
    .test_enable(scan_en),
    .gated_clk(mma_re_clk)
  );

  always_ff @(posedge mma_re_clk or negedge rst_n) begin
    if (!rst_n) begin
      mma_re <= 18'd0;
    end else begin
      mma_re <= product[31:14];
    end
  end

  dfe_clock_gate u_mma_im_gate (
    .clk(clk),
    .enable(slot_run && cycle_copy == 3'd1),
    .test_enable(scan_en),
    .gated_clk(mma_im_clk)
  );

  always_ff @(posedge mma_im_clk or negedge rst_n) begin
    if (!rst_n) begin
      mma_im <= 18'd0;
    end else begin
      mma_im <= product[31:14];
    end
  end

  // instantaneous power in U2.14 from e_re**2 and e_im**2
  assign scaled = square[33:14];

  dfe_clock_gate u_instant_gate (
    .clk(clk),
    .enable(slot_run && cycle_copy == 3'd2),
    .test_enable(scan_en),
    .gated_clk(instant_clk)
  );

  always_ff @(posedge instant_clk or negedge rst_n) begin
    if (!rst_n) begin
      instant_valid <= 1'b0;
      instant <= 16'd0;
    end else begin
      instant_valid <= decision_valid;
      instant <= scaled > 20'd65535 ? 16'hffff : scaled[15:0];
    end
  end

  // threshold and blind setting of the slot that slices the symbol
  dfe_clock_gate u_thresh_gate (
    .clk(clk),
    .enable(slot_run && cycle_copy == 3'd7),
    .test_enable(scan_en),
    .gated_clk(thresh_clk)
  );

  always_ff @(posedge thresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_thresh <= 16'd0;
      symbol_blind <= 1'b0;
    end else begin
      symbol_thresh <= thresh;
      symbol_blind <= blind;
    end
  end

  // averaged power
  assign difference = $signed({1'b0, instant, 8'd0}) - $signed({1'b0, average});

  dfe_clock_gate u_average_gate (
    .clk(clk),
    .enable(slot_run && cycle_copy == 3'd3 && instant_valid),
    .test_enable(scan_en),
    .gated_clk(average_clk)
  );

  always_ff @(posedge average_clk or negedge rst_n) begin
    if (!rst_n) begin
      average <= 24'hffffff;
    end else begin
      average <= symbol_blind ? 24'hffffff : average + 24'(difference >>> 8);
    end
  end

  // mode of the next symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dd <= 1'b0;
    end else if (slot_run && cycle_copy == 3'd4 && instant_valid) begin
      if (symbol_blind) begin
        dd <= 1'b0;
      end else if (!dd && average < {symbol_thresh, 8'd0}) begin
        dd <= 1'b1;
      end else if (dd && {1'b0, average} >= {symbol_thresh, 9'd0}) begin
        dd <= 1'b0;
      end
    end
  end

  assign power = average[23:8];

  // a stall slot changes no state
  logic [349:0] state;
  logic [349:0] state_before;
  logic         stalled_before;

  assign state = {symbol_blind, operand_copy[0], operand_copy[1], operand_digits_copy[0], operand_digits_copy[1], top_row, add_gamma,
                  add_previous_copy[0], add_previous_copy[1], part_sum, part_carry, modulus_copy[0], modulus_copy[1],
                  digits_copy[0], digits_copy[1], mma_re, mma_im, instant_valid, instant, symbol_thresh, average, dd};

  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    if (rst_n && stalled_before) begin
      stall_hold_check: assert (state == state_before)
        else $error("error unit state changed in a stall slot");
    end
    state_before <= state;
    stalled_before <= rst_n && !slot_run;
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
