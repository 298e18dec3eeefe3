// ============================================================================
// lpm_level0_stage.sv : first-level and label reads, walk 0
// ============================================================================

module lpm_level0_stage (
  input  logic         clk,
  input  logic         srst,
  input  logic         scan_en,

  // Issue register
  input  logic         issue_valid,
  input  logic         issue_bubble,
  input  logic [39:0]  issue_tag,
  input  logic [31:0]  issue_dest,
  input  logic [19:0]  issue_label,
  input  logic         issue_popped,
  input  logic         issue_labeled,
  input  logic [19:0]  label_base,

  // Table reads at edge 1
  output logic         level0_read,
  output logic [7:0]   level0_addr,
  output logic         label_read,
  output logic [8:0]   label_addr,
  output logic         access_bubble,

  // Table words at edge 2
  input  logic [31:0]  level0_word,
  input  logic [63:0]  label_word,
  output logic         capture_valid,

  // Walk state to level 1
  output logic         out_valid,
  output logic         out_bubble,
  output logic         out_walking,
  output logic [8:0]   out_next_hop,
  output logic [2:0]   out_status,
  output logic [23:0]  out_dest,
  output logic [8:0]   child_addr,

  // Side pipe entry
  output logic [39:0]  side_tag,
  output logic [1:0]   side_op,
  output logic [19:0]  side_out_label,

  // Queue and issue
  output logic         labeled_decided,
  output logic         recirc_push,
  output logic [111:0] recirc_key,

  // Events
  output logic [1:0]   parity_error,
  output logic         label_miss,
  output logic         recirculated
);

  logic        label_in_range;
  logic        a_valid;
  logic        a_bubble;
  logic        a_labeled;
  logic        a_popped;
  logic        a_in_range;
  logic [31:0] a_dest;
  logic [39:0] a_tag;
  logic        a_clk;
  logic        b_valid;
  logic        b_bubble;
  logic        b_labeled;
  logic        b_popped;
  logic        b_in_range;
  logic [31:0] b_dest;
  logic [39:0] b_tag;
  logic        b_clk;
  logic        ipv4;
  logic        level0_bad;
  logic        label_recirculate;
  logic        label_miss_now;
  logic        label_parity_error;
  logic [2:0]  label_status;
  logic [1:0]  label_op;
  logic [8:0]  label_next_hop;

  // Table reads
  assign level0_read   = issue_valid & ~issue_labeled;
  assign level0_addr   = issue_dest[31:24];
  assign label_read    = issue_valid & issue_labeled;
  assign access_bubble = a_bubble;
  assign capture_valid = b_valid;

  // Label index and decode
  lpm_label_stage u_label_stage (
    .label          (issue_label),
    .label_base     (label_base),
    .label_index    (label_addr),
    .label_in_range (label_in_range),
    .pass_labeled   (labeled_decided),
    .pass_in_range  (b_in_range),
    .label_word     (label_word),
    .recirculate    (label_recirculate),
    .miss           (label_miss_now),
    .parity_error   (label_parity_error),
    .status         (label_status),
    .op             (label_op),
    .next_hop       (label_next_hop),
    .out_label      (side_out_label)
  );

  // Read stage, edge 1
  always_ff @(posedge clk) begin
    if (srst) begin
      a_valid  <= 1'b0;
      a_bubble <= 1'b0;
    end else begin
      a_valid  <= issue_valid;
      a_bubble <= issue_bubble;
    end
  end

  lpm_clock_gate u_a_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_labeled  <= issue_labeled;
    a_popped   <= issue_popped;
    a_in_range <= label_in_range;
    a_dest     <= issue_dest;
    a_tag      <= issue_tag;
  end

  // Capture stage, edge 2
  always_ff @(posedge clk) begin
    if (srst) begin
      b_valid  <= 1'b0;
      b_bubble <= 1'b0;
    end else begin
      b_valid  <= a_valid;
      b_bubble <= a_bubble;
    end
  end

  lpm_clock_gate u_b_gate (
    .clk       (clk),
    .enable    (a_valid),
    .scan_en   (scan_en),
    .gated_clk (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_labeled  <= a_labeled;
    b_popped   <= a_popped;
    b_in_range <= a_in_range;
    b_dest     <= a_dest;
    b_tag      <= a_tag;
  end

  // Walk 0
  assign ipv4            = b_valid & ~b_labeled;
  assign level0_bad      = ^level0_word;
  assign labeled_decided = b_valid & b_labeled;

  assign out_valid    = b_valid & ~label_recirculate;
  assign out_bubble   = b_bubble;
  assign out_walking  = ipv4 & level0_word[9];
  assign child_addr   = level0_word[8:0];
  assign out_next_hop = b_labeled ? label_next_hop : level0_word[8:0];
  assign out_status   = b_labeled ? label_status : {1'b0, level0_bad, level0_bad};
  assign out_dest     = b_dest[23:0];

  assign side_tag = b_tag;
  assign side_op  = b_labeled ? label_op : {b_popped, b_popped};

  // Recirculation
  // The second pass needs only the tag and the address, so the label field
  // goes back as zero.
  assign recirc_push = label_recirculate;
  assign recirc_key  = {b_tag, b_dest, 38'd0, 1'b1, 1'b0};

  // Events
  always_ff @(posedge clk) begin
    if (srst) begin
      parity_error <= 2'b00;
      label_miss   <= 1'b0;
      recirculated <= 1'b0;
    end else begin
      parity_error <= {ipv4 & level0_bad, label_parity_error};
      label_miss   <= label_miss_now;
      recirculated <= label_recirculate;
    end
  end

endmodule
