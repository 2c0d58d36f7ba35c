module dfe_input (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       smp_valid,
  input  logic [9:0] smp_i,
  input  logic [9:0] smp_q,
  input  logic       ready,
  input  logic       overflow_clear,
  output logic [2:0] slot_cycle,
  output logic       slot_last,
  output logic       run_decision,
  output logic [9:0] pair_new_re,
  output logic [9:0] pair_new_im,
  output logic [9:0] pair_old_re,
  output logic [9:0] pair_old_im,
  output logic       overflow
);

  logic [2:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [3:0]  count;
  logic        pop;
  logic        accept;
  logic [19:0] sample [8];
  logic        pair_clk;

  // slot counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 3'd0;
    end else begin
      slot_cycle <= slot_cycle + 3'd1;
    end
  end

  assign slot_last = slot_cycle == 3'd7;

  // run decision
  assign run_decision = ready && count >= 4'd2;
  assign pop = slot_last && run_decision;
  assign accept = smp_valid && (count != 4'd8 || pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 2'd0;
      count <= 4'd0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {3'd0, accept} - {2'd0, pop, 1'b0};
    end
  end

  // sample storage, one gate per entry
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic        entry_clk;
    logic [19:0] entry_sample;

    dfe_clock_gate u_write_gate (
      .clk(clk),
      .enable(accept && write_pointer == 3'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_sample <= 20'd0;
      end else begin
        entry_sample <= {smp_i, smp_q};
      end
    end

    assign sample[entry] = entry_sample;
  end

  // pair handed to the lanes
  dfe_clock_gate u_pair_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_old_re <= 10'd0;
      pair_old_im <= 10'd0;
      pair_new_re <= 10'd0;
      pair_new_im <= 10'd0;
    end else begin
      {pair_old_re, pair_old_im} <= sample[{read_pointer, 1'b0}];
      {pair_new_re, pair_new_im} <= sample[{read_pointer, 1'b1}];
    end
  end

  // sticky overflow, a drop wins over a clear on the same edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (smp_valid && !accept) begin
      overflow <= 1'b1;
    end else if (overflow_clear) begin
      overflow <= 1'b0;
    end
  end

endmodule
