module dfe_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_sync_n
);

  logic              meta;
  logic              settled;
  logic [COPIES-1:0] release_copy;

  // two stages release the reset: the first stage (meta) may go metastable and feeds
  // only the second stage (settled)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
    end else begin
      meta <= 1'b1;
    end
  end

  generate
    if (COPIES == 1) begin : g_single
      // one region: the second stage is the release flop itself
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          release_copy <= '0;
        end else begin
          release_copy <= meta;
        end
      end
      assign settled = release_copy[0];
    end else begin : g_replicated
      // several regions: the settled second stage feeds one release flop for each
      // region, so every region leaves reset at the same edge through a short net of
      // its own and no two regions can resolve the first stage differently
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          settled <= 1'b0;
        end else begin
          settled <= meta;
        end
      end
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          release_copy <= '0;
        end else begin
          release_copy <= {COPIES{settled}};
        end
      end
    end
  endgenerate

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
