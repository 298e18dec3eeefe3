// ============================================================================
// lpm_walk_stage.sv : one trie level of the IPv4 walk
// ============================================================================

module lpm_walk_stage #(
  parameter  int LEVEL   = 1,
  localparam int OUT_MSB = (LEVEL < 6) ? 23 - 4 * LEVEL : 0
) (
  input  logic                  clk,
  input  logic                  srst,
  input  logic                  scan_en,

  // Pass entering the level, at the node's address edge
  input  logic                  in_valid,
  input  logic                  in_bubble,
  input  logic                  in_walking,
  input  logic [8:0]            in_next_hop,
  input  logic [2:0]            in_status,
  input  logic [27-4*LEVEL:0]   in_dest,
  output logic                  access_valid,
  output logic                  access_bubble,

  // Node word
  input  logic [63:0]           node_word,

  // Pass leaving the level
  output logic                  out_valid,
  output logic                  out_bubble,
  output logic                  out_walking,
  output logic [8:0]            out_next_hop,
  output logic [2:0]            out_status,
  output logic [OUT_MSB:0]      out_dest,
  output logic [8:0]            child_addr,

  // Events
  output logic                  parity_error
);

  localparam int DEST_WIDTH = 28 - 4 * LEVEL;

  logic                  a_valid;
  logic                  a_bubble;
  logic                  a_walking;
  logic [8:0]            a_next_hop;
  logic [2:0]            a_status;
  logic [DEST_WIDTH-1:0] a_dest;
  logic                  a_clk;
  logic                  b_valid;
  logic                  b_bubble;
  logic                  b_walking;
  logic [8:0]            b_next_hop;
  logic [2:0]            b_status;
  logic [DEST_WIDTH-1:0] b_dest;
  logic                  b_clk;

  logic [15:0]           leaf_map;
  logic [8:0]            leaf_base;
  logic [3:0]            slot;
  logic [15:0]           below_slot;
  // slot_leaf and slot_child are kept as single nets that feed all their
  // loads, so that a metal-only change can turn them off.
  (* keep *) logic       slot_leaf;
  logic [4:0]            leaf_count;
  logic [4:0]            leaf_step;
  logic [8:0]            leaf_next_hop;
  logic                  node_bad;

  // Ones in a map, as a balanced tree
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [1:0] pair   [8];
    logic [2:0] quad   [4];
    logic [3:0] octet  [2];
    for (int i = 0; i < 8; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octet[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
    end
    return {1'b0, octet[0]} + {1'b0, octet[1]};
  endfunction

  // Address stage
  always_ff @(posedge clk) begin
    if (srst) begin
      a_valid   <= 1'b0;
      a_bubble  <= 1'b0;
      a_walking <= 1'b0;
    end else begin
      a_valid   <= in_valid;
      a_bubble  <= in_bubble;
      a_walking <= in_walking;
    end
  end

  lpm_clock_gate u_a_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_next_hop <= in_next_hop;
    a_status   <= in_status;
    a_dest     <= in_dest;
  end

  assign access_valid  = a_valid;
  assign access_bubble = a_bubble;

  // Capture stage
  always_ff @(posedge clk) begin
    if (srst) begin
      b_valid   <= 1'b0;
      b_bubble  <= 1'b0;
      b_walking <= 1'b0;
    end else begin
      b_valid   <= a_valid;
      b_bubble  <= a_bubble;
      b_walking <= a_walking;
    end
  end

  lpm_clock_gate u_b_gate (
    .clk       (clk),
    .enable    (a_valid),
    .scan_en   (scan_en),
    .gated_clk (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_next_hop <= a_next_hop;
    b_status   <= a_status;
    b_dest     <= a_dest;
  end

  // Node fields
  assign leaf_map  = node_word[31:16];
  assign leaf_base = node_word[49:41];
  assign node_bad  = ^node_word;

  // Slot
  assign slot = b_dest[DEST_WIDTH-1 -: 4];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      below_slot[i] = 4'(i) < slot;
    end
  end

  // Leaf or default
  // An empty slot ends at leaf_base itself, and leaves start at leaf_base + 1,
  // so turning slot_leaf off alone selects the node's default. The count
  // leaves out the slot's own bit, so that no count bit can stand in for
  // slot_leaf and synthesis keeps every one of its masks.
  assign slot_leaf     = leaf_map[slot];
  assign leaf_count    = count_ones(leaf_map & below_slot);
  assign leaf_step     = (leaf_count + 5'd1) & {5{slot_leaf}};
  assign leaf_next_hop = leaf_base + {4'd0, leaf_step};

  // Child
  if (LEVEL < 6) begin : g_child
    logic [15:0]     child_map;
    logic [8:0]      child_base;
    (* keep *) logic slot_child;
    logic [4:0]      child_count;

    assign child_map  = node_word[15:0];
    assign child_base = node_word[40:32];

    assign slot_child  = child_map[slot];
    assign child_count = count_ones(child_map & below_slot);
    assign child_addr  = child_base + {4'd0, child_count};
    assign out_walking = b_walking & slot_child;
    assign out_dest    = b_dest[DEST_WIDTH-5:0];
  end else begin : g_last
    // The child map is ignored at the last level, so every walk ends here.
    assign child_addr  = 9'd0;
    assign out_walking = 1'b0;
    assign out_dest    = 1'b0;
  end

  // Pass state
  assign out_valid    = b_valid;
  assign out_bubble   = b_bubble;
  assign out_next_hop = b_walking ? leaf_next_hop : b_next_hop;
  assign out_status   = (b_walking & node_bad & (b_status == 3'd0)) ? 3'd4 : b_status;

  // Events
  always_ff @(posedge clk) begin
    if (srst) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= b_walking & node_bad;
    end
  end

endmodule
