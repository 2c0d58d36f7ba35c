module dfe_stall #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             slot_last,
  input  logic             run_decision,
  output logic [LANES-1:0] lane_run,
  output logic             hub_run
);

  logic [LANES:0] copy;

  // one flop per load group, each behind its own gate so that synthesis cannot merge the copies
  for (genvar index = 0; index <= LANES; index++) begin : g_copy
    logic copy_clk;
    logic flag;

    dfe_clock_gate u_copy_gate (
      .clk(clk),
      .enable(slot_last),
      .test_enable(scan_en),
      .gated_clk(copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        flag <= 1'b0;
      end else begin
        flag <= run_decision;
      end
    end

    assign copy[index] = flag;
  end

  assign lane_run = copy[LANES-1:0];
  assign hub_run = copy[LANES];

  // every copy changes at slot ends only
  logic [LANES:0] copy_before;
  logic           checked_before;

  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    copy_match_check: assert (copy == {(LANES + 1){hub_run}})
      else $error("slot_run copies differ");
    if (rst_n && checked_before) begin
      slot_hold_check: assert (copy == copy_before)
        else $error("slot_run changed inside a slot");
    end
    copy_before <= copy;
    checked_before <= rst_n && !slot_last;
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
