// ============================================================================
// lpm_reset_sync.sv : two-flop reset synchronizer with test bypass
// ============================================================================

module lpm_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic held;

  // Synchronizer stages
  if (SYNC_ASSERT) begin : g_sync_assert
    // No asynchronous clear, so the reset reaches every register at a clock
    // edge and never moves a macro pin between edges.
    always_ff @(posedge clk) begin
      meta <= rst_n;
      held <= meta;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        meta <= 1'b0;
        held <= 1'b0;
      end else begin
        meta <= 1'b1;
        held <= meta;
      end
    end
  end

  // Test bypass
  assign rst_sync_n = test_mode ? rst_n : held;

endmodule
