// ============================================================================
// lpm_sram_256x32.sv : 256x32 table macro with its read register
// ============================================================================

module lpm_sram_256x32 (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        lookup_read,
  input  logic [7:0]  lookup_addr,
  input  logic        command,
  input  logic        command_write,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  output logic [31:0] read_word
);

  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [7:0]  address;
  logic [31:0] macro_dout;
  logic        read_done;
  logic        read_clk;

  // Macro pins
  // Enables are forced low during scan shift so that shifting never writes a table.
  assign memory_enable = (lookup_read | command) & ~scan_en;
  assign write_enable  = command_write & ~scan_en;
  assign read_enable   = memory_enable & ~command_write;
  assign address       = command ? wr_addr : lookup_addr;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Read register
  always_ff @(posedge clk) begin
    if (srst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_enable;
    end
  end

  lpm_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // The macro's clock-to-output leaves about 0.65 ns, so nothing may be
  // placed between A_DOUT and this register.
  always_ff @(posedge read_clk) begin
    read_word <= macro_dout;
  end

endmodule
