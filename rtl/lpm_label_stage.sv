// ============================================================================
// lpm_label_stage.sv : label table index and action decode
// ============================================================================

module lpm_label_stage (
  // Index, before the table read
  input  logic [19:0] label,
  input  logic [19:0] label_base,
  output logic [8:0]  label_index,
  output logic        label_in_range,

  // Decode, after the table read
  input  logic        pass_labeled,
  input  logic        pass_in_range,
  input  logic [63:0] label_word,
  output logic        recirculate,
  output logic        miss,
  output logic        parity_error,
  output logic [2:0]  status,
  output logic [1:0]  op,
  output logic [8:0]  next_hop,
  output logic [19:0] out_label
);

  logic [20:0] offset;
  logic [1:0]  action;
  logic        word_bad;

  // Index and range check
  assign offset         = {1'b0, label} - {1'b0, label_base};
  assign label_index    = offset[8:0];
  assign label_in_range = offset[20:9] == 12'd0;

  // Word fields
  assign action    = label_word[1:0];
  assign out_label = label_word[21:2];
  assign next_hop  = label_word[30:22];
  assign word_bad  = ^label_word;

  // Decision
  // A word that fails parity is never recirculated, so the pass ends here
  // with its status and still produces a result.
  assign recirculate  = pass_labeled & pass_in_range & ~word_bad & (action == 2'd3);
  assign parity_error = pass_labeled & pass_in_range & word_bad;
  assign miss         = pass_labeled & (~pass_in_range | (~word_bad & (action == 2'd0)));
  assign op           = pass_in_range ? action : 2'd0;

  always_comb begin
    if (!pass_in_range) begin
      status = 3'd1;
    end else if (word_bad) begin
      status = 3'd2;
    end else if (action == 2'd0) begin
      status = 3'd1;
    end else begin
      status = 3'd0;
    end
  end

endmodule
