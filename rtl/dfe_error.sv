module dfe_error (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_run,
  input  logic [2:0]  slot_cycle,
  input  logic [1:0]  qam,
  input  logic [15:0] thresh,
  input  logic [15:0] z_re,
  input  logic [15:0] z_im,
  input  logic        decision_valid,
  input  logic [16:0] error_re,
  input  logic [16:0] error_im,
  output logic [17:0] mma_re,
  output logic [17:0] mma_im,
  output logic        dd,
  output logic [15:0] power
);

  logic [2:0]         cycle_copy;
  logic               square_clk;
  logic               modulus_clk;
  logic               mma_re_clk;
  logic               mma_im_clk;
  logic               first_clk;
  logic               instant_clk;
  logic               thresh_clk;
  logic               average_clk;
  logic signed [16:0] square_in;
  logic signed [8:0]  high;
  logic [7:0]         low;
  logic signed [17:0] gamma;
  logic signed [17:0] part_high;
  logic signed [16:0] part_cross;
  logic [15:0]        part_low;
  logic signed [17:0] part_gamma;
  logic signed [33:0] square;
  logic [17:0]        modulus_copy [2];
  logic [23:0]        digits_copy [2];
  logic [31:0]        product;
  logic [32:0]        square_first;
  logic [33:0]        energy;
  logic [19:0]        scaled;
  logic               instant_valid;
  logic [15:0]        instant;
  logic [15:0]        symbol_thresh;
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

  // one squarer in two stages serves z_re, z_im, e_re and e_im in cycles 6, 7, 0 and 1
  always_comb begin
    case (cycle_copy)
      3'd6: square_in = 17'($signed(z_re));
      3'd7: square_in = 17'($signed(z_im));
      3'd0: square_in = error_re;
      default: square_in = error_im;
    endcase
  end

  // x = high 2**8 + low, so x**2 = high**2 2**16 + high low 2**9 + low**2
  assign high = square_in[16:8];
  assign low = square_in[7:0];

  dfe_clock_gate u_square_gate (
    .clk(clk),
    .enable(slot_run && (cycle_copy == 3'd6 || cycle_copy == 3'd7 || cycle_copy == 3'd0 || cycle_copy == 3'd1)),
    .test_enable(scan_en),
    .gated_clk(square_clk)
  );

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_high <= 18'sd0;
      part_cross <= 17'sd0;
      part_low <= 16'd0;
      part_gamma <= 18'sd0;
    end else begin
      part_high <= high * high;
      part_cross <= high * $signed({1'b0, low});
      part_low <= low * low;
      part_gamma <= cycle_copy == 3'd6 || cycle_copy == 3'd7 ? gamma : 18'sd0;
    end
  end

  // the constant enters shifted by 14, which keeps (x**2 >>> 14) - gamma exact
  assign square = (34'(part_high) <<< 16) + (34'(part_cross) <<< 9) + 34'(part_low) - (34'(part_gamma) <<< 14);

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
      modulus_copy[0] <= 18'(square >>> 14);
      modulus_copy[1] <= 18'(square >>> 14);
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
  dfe_clock_gate u_first_gate (
    .clk(clk),
    .enable(slot_run && cycle_copy == 3'd1),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_first <= 33'd0;
    end else begin
      square_first <= 33'(square);
    end
  end

  assign energy = 34'(square_first) + 34'(square);
  assign scaled = 20'(energy >> 14);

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

  // threshold of the slot that slices the symbol
  dfe_clock_gate u_thresh_gate (
    .clk(clk),
    .enable(slot_run && cycle_copy == 3'd7),
    .test_enable(scan_en),
    .gated_clk(thresh_clk)
  );

  always_ff @(posedge thresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_thresh <= 16'd0;
    end else begin
      symbol_thresh <= thresh;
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
      average <= average + 24'(difference >>> 8);
    end
  end

  // mode of the next symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dd <= 1'b0;
    end else if (slot_run && cycle_copy == 3'd4 && instant_valid) begin
      if (!dd && average < {symbol_thresh, 8'd0}) begin
        dd <= 1'b1;
      end else if (dd && {1'b0, average} >= {symbol_thresh, 9'd0}) begin
        dd <= 1'b0;
      end
    end
  end

  assign power = average[23:8];

  // a stall slot changes no state
  logic [279:0] state;
  logic [279:0] state_before;
  logic         stalled_before;

  assign state = {part_high, part_cross, part_low, part_gamma, modulus_copy[0], modulus_copy[1], digits_copy[0],
                  digits_copy[1], mma_re, mma_im, square_first, instant_valid, instant, symbol_thresh, average, dd};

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
