// ============================================================================
// lpm_readback_mux.sv : table read-back select beside the channel-1 tables
// ============================================================================

module lpm_readback_mux (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic [3:0]  table_select,
  input  logic [63:0] label_word,
  input  logic [31:0] level0_word,
  input  logic [63:0] node1_word,
  input  logic [63:0] node6_word,
  input  logic [63:0] next_hop_word,
  output logic [63:0] near_word
);

  logic [3:0]  select;
  logic [63:0] selected;
  logic        gated_clk;

  // The table number comes from the command engine across the east lane.
  // It is held for the whole command, so a local copy taken one edge later
  // serves the select and keeps the lane hop off the read-back path.
  always_ff @(posedge clk) begin
    select <= table_select;
  end

  // Channel-1 tables
  // The word is chosen and registered here, beside its read registers, so
  // that only 64 wires cross the east lane to the command engine.
  always_comb begin
    case (select)
      4'd0:    selected = label_word;
      4'd1:    selected = {32'd0, level0_word};
      4'd2:    selected = node1_word;
      4'd7:    selected = node6_word;
      default: selected = next_hop_word;
    endcase
  end

  lpm_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    near_word <= selected;
  end

endmodule
