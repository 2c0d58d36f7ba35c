module dfe_feedback_update (
  input  logic [19:0] b_re,
  input  logic [19:0] b_im,
  input  logic [19:0] c_re,
  input  logic [19:0] c_im,
  input  logic [5:0]  odd_re,
  input  logic [5:0]  odd_im,
  input  logic [1:0]  qam,
  input  logic        dd,
  input  logic        zero_re,
  input  logic        neg_re,
  input  logic [3:0]  exp_re,
  input  logic        zero_im,
  input  logic        neg_im,
  input  logic [3:0]  exp_im,
  input  logic [3:0]  mu,
  output logic [19:0] new_b_re,
  output logic [19:0] new_b_im,
  output logic [19:0] new_c_re,
  output logic [19:0] new_c_im
);

  logic signed [9:0]  regressor_re;
  logic signed [9:0]  regressor_im;
  logic [4:0]         shift_re;
  logic [4:0]         shift_im;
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

  // decision value in Q1.9
  assign regressor_re = 10'($signed(odd_re)) <<< (3'd7 - {1'b0, qam});
  assign regressor_im = 10'($signed(odd_im)) <<< (3'd7 - {1'b0, qam});

  assign shift_re = {1'b0, mu} + {1'b0, exp_re};
  assign shift_im = {1'b0, mu} + {1'b0, exp_im};

  assign term_re_of_re = term(regressor_re, zero_re, neg_re, shift_re);
  assign term_re_of_im = term(regressor_im, zero_re, neg_re, shift_re);
  assign term_im_of_re = term(regressor_re, zero_im, neg_im, shift_im);
  assign term_im_of_im = term(regressor_im, zero_im, neg_im, shift_im);

  // b - mu e conj(d) and c - mu e d
  assign sum_b_re = 22'($signed(b_re)) - 22'(term_re_of_re) - 22'(term_im_of_im);
  assign sum_b_im = 22'($signed(b_im)) + 22'(term_re_of_im) - 22'(term_im_of_re);
  assign sum_c_re = 22'($signed(c_re)) + 22'(term_im_of_im) - 22'(term_re_of_re);
  assign sum_c_im = 22'($signed(c_im)) - 22'(term_im_of_re) - 22'(term_re_of_im);

  // blind mode clears the feedback taps
  assign new_b_re = dd ? saturate(sum_b_re) : 20'd0;
  assign new_b_im = dd ? saturate(sum_b_im) : 20'd0;
  assign new_c_re = dd ? saturate(sum_c_re) : 20'd0;
  assign new_c_im = dd ? saturate(sum_c_im) : 20'd0;

endmodule
