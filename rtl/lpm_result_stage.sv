// ============================================================================
// lpm_result_stage.sv : result port register
// ============================================================================

module lpm_result_stage (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        result_valid,
  input  logic [95:0] result_data,
  output logic        res_valid,
  output logic [95:0] res_data
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (srst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_valid;
    end
  end

  lpm_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (result_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    res_data <= result_data;
  end

endmodule
