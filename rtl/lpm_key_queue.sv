// ============================================================================
// lpm_key_queue.sv : key queue with two write ports
// ============================================================================

module lpm_key_queue #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 112
) (
  input  logic             clk,
  input  logic             srst,
  input  logic             scan_en,

  // Write ports
  input  logic             recirc_push,
  input  logic [WIDTH-1:0] recirc_key,
  input  logic             key_push,
  input  logic [WIDTH-1:0] key,

  // Head
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic [4:0]       used
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] write_ptr_plus_one;
  logic [PTR_BITS-1:0] write_ptr_plus_two;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] read_ptr_plus_one;
  logic [PTR_BITS-1:0] key_slot;
  logic [DEPTH-1:0]    entry_write;
  logic [DEPTH-1:0]    entry_recirc;
  logic [DEPTH-1:0]    entry_clk;
  logic [WIDTH-1:0]    entry [DEPTH];

  // Pointer steps
  assign write_ptr_plus_one = (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
  assign write_ptr_plus_two = (write_ptr_plus_one == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr_plus_one + 1'b1;
  assign read_ptr_plus_one  = (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;

  // Tail slots
  // The recirculated key takes the tail first, so a parser key of the same
  // edge lands one entry behind it.
  assign key_slot = recirc_push ? write_ptr_plus_one : write_ptr;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_recirc[i] = recirc_push & (write_ptr == PTR_BITS'(i));
      entry_write[i]  = entry_recirc[i] | (key_push & (key_slot == PTR_BITS'(i)));
    end
  end

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (srst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      used      <= '0;
    end else begin
      if (recirc_push & key_push) begin
        write_ptr <= write_ptr_plus_two;
      end else if (recirc_push | key_push) begin
        write_ptr <= write_ptr_plus_one;
      end
      if (pop) begin
        read_ptr <= read_ptr_plus_one;
      end
      used <= used + 5'(recirc_push) + 5'(key_push) - 5'(pop);
    end
  end

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] stored;

    lpm_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= entry_recirc[i] ? recirc_key : key;
    end

    assign entry[i] = stored;
  end

  // Head
  assign head_valid = used != 5'd0;
  assign head       = entry[read_ptr];

endmodule
