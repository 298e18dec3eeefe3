// ============================================================================
// lpm_nexthop_stage.sv : next-hop word decode into the result fields
// ============================================================================

module lpm_nexthop_stage (
  input  logic        clk,
  input  logic        srst,

  // Pass at the next-hop address edge
  input  logic        in_valid,
  input  logic [2:0]  in_status,
  output logic        access_valid,

  // Next-hop word and side pipe
  input  logic [63:0] next_hop_word,
  input  logic [39:0] side_tag,
  input  logic [1:0]  side_op,
  input  logic [19:0] side_out_label,

  // Result
  output logic        result_valid,
  output logic [95:0] result_data,

  // Events
  output logic        parity_error
);

  logic        a_valid;
  logic [2:0]  a_status;
  logic        b_valid;
  logic [2:0]  b_status;
  logic        hop_read;
  logic        word_bad;
  logic [2:0]  status;
  logic        good;
  logic [7:0]  port;
  logic [1:0]  push_count;
  logic [19:0] push0;
  logic [19:0] push1;
  logic        swap;
  logic [1:0]  count;
  logic [19:0] label0;
  logic [19:0] label1;

  // Address and capture stages
  // The three status bits are not clock gated, because a gate would cost
  // more than the flops it idles.
  always_ff @(posedge clk) begin
    if (srst) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= in_valid;
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_status <= in_status;
    b_status <= a_status;
  end

  assign access_valid = a_valid;

  // Status
  // A labeled pass that ended without a swap or pop has no next-hop index,
  // so its word is neither checked nor counted. Such a pass has status 1, or
  // status 2 with op 0 or 3.
  assign hop_read = (b_status != 3'd1) & ~((b_status == 3'd2) & (side_op[1] == side_op[0]));
  assign word_bad = ^next_hop_word;
  assign status   = ((b_status == 3'd0) & word_bad) ? 3'd5 : b_status;
  assign good     = status == 3'd0;

  // Next-hop fields
  assign port       = next_hop_word[7:0];
  assign push_count = next_hop_word[9:8];
  assign push0      = next_hop_word[29:10];
  assign push1      = next_hop_word[49:30];
  assign swap       = side_op == 2'd1;

  // Labels by operation
  always_comb begin
    if (swap) begin
      label0 = side_out_label;
      label1 = (push_count != 2'd0) ? push0 : 20'd0;
      count  = (push_count != 2'd0) ? 2'd2 : 2'd1;
    end else begin
      label0 = (push_count != 2'd0) ? push0 : 20'd0;
      label1 = push_count[1] ? push1 : 20'd0;
      count  = push_count[1] ? 2'd2 : push_count;
    end
  end

  // Result
  assign result_valid = b_valid;
  assign result_data  = {side_tag,
                         good ? port : 8'd0,
                         good ? count : 2'd0,
                         good ? label1 : 20'd0,
                         good ? label0 : 20'd0,
                         side_op,
                         1'b0,
                         status};

  // Events
  always_ff @(posedge clk) begin
    if (srst) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= b_valid & hop_read & word_bad;
    end
  end

endmodule
