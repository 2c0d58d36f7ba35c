module dfe_stall #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             slot_last,
  input  logic             run_decision,
  output logic [LANES-1:0] lane_run,
  output logic             hub_run
);

  // one flop per load group, kept apart so that synthesis does not merge them
  (* keep *) logic [LANES-1:0] lane_copy;
  (* keep *) logic             hub_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_copy <= '0;
      hub_copy <= 1'b0;
    end else if (slot_last) begin
      lane_copy <= {LANES{run_decision}};
      hub_copy <= run_decision;
    end
  end

  assign lane_run = lane_copy;
  assign hub_run = hub_copy;

  // every copy changes at slot ends only
  logic             copy_before;
  logic             checked_before;

  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    copy_match_check: assert (lane_copy == {LANES{hub_copy}})
      else $error("slot_run copies differ");
    if (rst_n && checked_before) begin
      slot_hold_check: assert (hub_copy == copy_before)
        else $error("slot_run changed inside a slot");
    end
    copy_before <= hub_copy;
    checked_before <= rst_n && !slot_last;
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
