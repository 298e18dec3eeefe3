// ============================================================================
// lpm_issue.sv : issue register, result credits and key port ready
// ============================================================================

module lpm_issue #(
  parameter int DEPTH = 16
) (
  input  logic         clk,
  input  logic         srst,
  input  logic         scan_en,

  // Key port
  input  logic         key_valid,
  output logic         key_ready,
  output logic         key_push,

  // Queue head
  input  logic         head_valid,
  input  logic [111:0] head,
  input  logic [4:0]   used,
  output logic         pop,

  // Label decision at edge 3
  input  logic         labeled_decided,
  input  logic         recirc_push,

  // Result credits
  input  logic         res_credit,

  // Update bubble
  input  logic         bubble_req,
  output logic         bubble_grant,

  // Issue register
  output logic         issue_valid,
  output logic         issue_bubble,
  output logic [111:0] issue_key,

  // Status and events
  output logic [5:0]   credits,
  output logic         credit_over,
  output logic         key_accepted
);

  logic       credit_in;
  logic [1:0] reserved;
  logic [5:0] bubble_wait;
  logic       key_can_issue;
  logic       bubble_forced;
  logic       issue_labeled;
  logic       issue_unlabeled;
  logic       release_only;
  logic [6:0] credit_sum;
  logic [5:0] fill_without_key;
  logic       room_for_one;
  logic       room_for_two;
  logic       issue_clk;

  // Issue choice
  // The wait count never passes 32, so its bit 5 alone forces the bubble.
  assign key_can_issue   = head_valid & (credits != 6'd0);
  assign bubble_forced   = bubble_wait[5];
  assign bubble_grant    = bubble_req & (~key_can_issue | bubble_forced);
  assign pop             = key_can_issue & ~bubble_grant;
  assign issue_labeled   = pop & head[0];
  assign issue_unlabeled = pop & ~head[0];

  // Bubble wait
  always_ff @(posedge clk) begin
    if (srst) begin
      bubble_wait <= '0;
    end else if (bubble_grant | ~bubble_req) begin
      bubble_wait <= '0;
    end else begin
      bubble_wait <= bubble_wait + 1'b1;
    end
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (srst) begin
      issue_valid  <= 1'b0;
      issue_bubble <= 1'b0;
    end else begin
      issue_valid  <= pop;
      issue_bubble <= bubble_grant;
    end
  end

  lpm_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_key <= head;
  end

  // Result credits
  assign credit_sum  = 7'(credits) + 7'(credit_in) + 7'(recirc_push) - 7'(pop);
  assign credit_over = credit_sum > 7'd32;

  always_ff @(posedge clk) begin
    if (srst) begin
      credit_in <= 1'b0;
      credits   <= '0;
    end else begin
      credit_in <= res_credit;
      credits   <= credit_over ? 6'd32 : credit_sum[5:0];
    end
  end

  // Queue reservation
  // A labeled pass holds one entry from its issue until its decision at
  // edge 3, so that a pop-and-route key always finds room at the tail.
  assign release_only = labeled_decided & ~recirc_push;

  always_ff @(posedge clk) begin
    if (srst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 2'(issue_labeled) - 2'(labeled_decided);
    end
  end

  // Key port ready
  // Entries in use plus reserved after this edge, less the parser key: a
  // labeled issue and a recirculation each move one entry between the two
  // counts. key_valid arrives late, so it only selects between two compares.
  assign fill_without_key = 6'(used) + 6'(reserved) - 6'(issue_unlabeled) - 6'(release_only);
  assign room_for_one     = fill_without_key < 6'(DEPTH);
  assign room_for_two     = fill_without_key < 6'(DEPTH - 1);
  assign key_push         = key_valid & key_ready;

  always_ff @(posedge clk) begin
    if (srst) begin
      key_ready <= 1'b0;
    end else begin
      key_ready <= key_push ? room_for_two : room_for_one;
    end
  end

  // Key count event, registered for the wire to the counters
  always_ff @(posedge clk) begin
    key_accepted <= key_push;
  end

endmodule
