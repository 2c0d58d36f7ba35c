module dfe_feedback_update (
  input  logic        rst_n,
  input  logic        update_clk,
  input  logic [79:0] coefficient,
  input  logic [5:0]  odd_re,
  input  logic [5:0]  odd_im,
  input  logic [1:0]  qam,
  input  logic [7:0]  target,
  input  logic        dd,
  input  logic        zero_re,
  input  logic        neg_re,
  input  logic [3:0]  exp_re,
  input  logic        zero_im,
  input  logic        neg_im,
  input  logic [3:0]  exp_im,
  input  logic [3:0]  mu,
  output logic [79:0] new_coefficient,
  output logic [7:0]  write
);

  logic signed [9:0]  regressor_re;
  logic signed [9:0]  regressor_im;
  logic [4:0]         shift_re;
  logic [4:0]         shift_im;
  logic [79:0]        held;
  logic               clear;
  logic signed [10:0] term_re_of_re;
  logic signed [10:0] term_re_of_im;
  logic signed [10:0] term_im_of_re;
  logic signed [10:0] term_im_of_im;
  logic signed [21:0] sum_b_re;
  logic signed [21:0] sum_b_im;
  logic signed [21:0] sum_c_re;
  logic signed [21:0] sum_c_im;

  function automatic logic signed [10:0] term(input logic signed [9:0] value, input logic zero,
                                              input logic negative, input logic [4:0] shift);
    logic signed [9:0] shifted;
    // a 10-bit value is all sign bits beyond a shift of 9
    shifted = value >>> (shift > 5'd9 ? 5'd9 : shift);
    if (zero) begin
      term = 11'sd0;
    end else if (negative) begin
      term = -11'(shifted);
    end else begin
      term = 11'(shifted);
    end
  endfunction

  function automatic logic [19:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd524287) begin
      saturate = 20'h7ffff;
    end else if (value < -22'sd524288) begin
      saturate = 20'h80000;
    end else begin
      saturate = value[19:0];
    end
  endfunction

  // regressor d in Q1.9, a cycle ahead of the tap pair
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      regressor_re <= 10'sd0;
      regressor_im <= 10'sd0;
    end else begin
      regressor_re <= 10'($signed(odd_re)) <<< (3'd7 - {1'b0, qam});
      regressor_im <= 10'($signed(odd_im)) <<< (3'd7 - {1'b0, qam});
    end
  end

  // the tap pair, its step terms and the write decision
  assign shift_re = {1'b0, mu} + {1'b0, exp_re};
  assign shift_im = {1'b0, mu} + {1'b0, exp_im};

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 80'd0;
      term_re_of_re <= 11'sd0;
      term_re_of_im <= 11'sd0;
      term_im_of_re <= 11'sd0;
      term_im_of_im <= 11'sd0;
      clear <= 1'b0;
      write <= 8'd0;
    end else begin
      held <= coefficient;
      term_re_of_re <= term(regressor_re, zero_re, neg_re, shift_re);
      term_re_of_im <= term(regressor_im, zero_re, neg_re, shift_re);
      term_im_of_re <= term(regressor_re, zero_im, neg_im, shift_im);
      term_im_of_im <= term(regressor_im, zero_im, neg_im, shift_im);
      clear <= !dd;
      write <= target;
    end
  end

  // written a cycle later: b - mu e conj(d) and c - mu e d, or zero in blind mode
  assign sum_b_re = 22'($signed(held[79:60])) - 22'(term_re_of_re) - 22'(term_im_of_im);
  assign sum_b_im = 22'($signed(held[59:40])) + 22'(term_re_of_im) - 22'(term_im_of_re);
  assign sum_c_re = 22'($signed(held[39:20])) + 22'(term_im_of_im) - 22'(term_re_of_re);
  assign sum_c_im = 22'($signed(held[19:0])) - 22'(term_im_of_re) - 22'(term_re_of_im);

  assign new_coefficient = clear ? 80'd0
                                 : {saturate(sum_b_re), saturate(sum_b_im), saturate(sum_c_re), saturate(sum_c_im)};

endmodule
