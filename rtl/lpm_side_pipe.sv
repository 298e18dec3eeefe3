// ============================================================================
// lpm_side_pipe.sv : tag and label fields beside the walk
// ============================================================================

module lpm_side_pipe #(
  parameter int WIDTH = 62,
  parameter int DEPTH = 14
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [DEPTH-1:0] advance,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Stages
  // Each stage loads only when the slot arriving from the stage before it
  // holds a pass, as told by the valid bit that travels with the walk.
  for (genvar i = 0; i < DEPTH; i++) begin : g_stage
    logic             stage_clk;
    logic [WIDTH-1:0] previous;
    logic [WIDTH-1:0] data;

    if (i == 0) begin : g_first
      assign previous = data_in;
    end else begin : g_next
      assign previous = g_stage[i-1].data;
    end

    lpm_clock_gate u_gate (
      .clk       (clk),
      .enable    (advance[i]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data <= previous;
    end
  end

  assign data_out = g_stage[DEPTH-1].data;

endmodule
