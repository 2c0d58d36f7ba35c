module dfe_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_sync_n
);

  logic              meta;
  logic [COPIES-1:0] release_copy;

  // one first stage, and one release flop for each region that it feeds, so every
  // region leaves reset at the same edge through a short net of its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      release_copy <= '0;
    end else begin
      meta <= 1'b1;
      release_copy <= {COPIES{meta}};
    end
  end

  // test mode bypass
  assign rst_sync_n = test_mode ? {COPIES{rst_n}} : release_copy;

  // every region leaves reset at the same edge
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    if (!test_mode) begin
      copy_check: assert (release_copy == '0 || release_copy == '1)
        else $error("reset release copies differ");
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
