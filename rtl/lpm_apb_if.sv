// ============================================================================
// lpm_apb_if.sv : APB registers and command request side
// ============================================================================

module lpm_apb_if (
  // Clock and reset, released by the top's synchronizer
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Command to the core
  output logic        cmd_req,
  output logic        cmd_is_table,
  output logic [3:0]  cmd_table,
  output logic [8:0]  cmd_addr,
  output logic        cmd_read,
  output logic        cmd_flip,
  output logic [63:0] cmd_wdata,
  output logic [4:0]  cmd_reg,

  // Answer from the core
  input  logic        cmd_ack,
  input  logic [63:0] cmd_rdata,
  input  logic        core_in_reset
);

  localparam logic [31:0] ID_VALUE = 32'h4C50_4D01;

  // Reset of the core seen at the start of an access for this many cycles
  // ends it with an error. A shorter wait would fail an access made in the
  // first cycle after the core's release, which the synchronizers still
  // show as in reset.
  localparam logic [2:0] RESET_WAIT_LIMIT = 3'd4;

  // A command refused because of a core reset may still have been taken by
  // a core that had just left reset. The next request waits for as long as
  // the longest command, and then for ack low, so that a late ack can never
  // complete it.
  localparam logic [5:0] QUIET_CYCLES = 6'd32;

  logic        ack_seen;
  logic        core_reset_seen;
  logic [31:0] table_data_lo;
  logic [31:0] table_data_hi;
  logic        table_cmd_read;
  logic [19:0] reg_wdata;
  logic [2:0]  reset_wait;
  logic [5:0]  quiet_wait;
  logic        word_aligned;
  logic        sel_id;
  logic        sel_data_lo;
  logic        sel_data_hi;
  logic        sel_table_cmd;
  logic        sel_core_reg;
  logic        table_cmd_valid;
  logic        core_target;
  logic        local_target;
  logic        waiting;
  logic        hold_for_reset;
  logic        refuse;
  logic        start;
  logic        cmd_done;
  logic        cmd_fail;
  logic        respond;
  logic        local_error;
  logic        fail;
  logic        local_write;
  logic        read_back;
  logic [31:0] local_read;
  logic [31:0] read_value;

  // Synchronizers
  lpm_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (apb_clk),
    .async_in ({cmd_ack, core_in_reset}),
    .sync_out ({ack_seen, core_reset_seen})
  );

  // Address decode
  assign word_aligned  = apb_paddr[1:0] == 2'b00;
  assign sel_id        = word_aligned & (apb_paddr[11:2] == 10'h000);
  assign sel_data_lo   = word_aligned & (apb_paddr[11:2] == 10'h001);
  assign sel_data_hi   = word_aligned & (apb_paddr[11:2] == 10'h002);
  assign sel_table_cmd = word_aligned & (apb_paddr[11:2] == 10'h003);
  assign sel_core_reg  = word_aligned & (apb_paddr[11:8] == 4'h1)
                       & ((apb_paddr[7:2] <= 6'd5) | ((apb_paddr[7:2] >= 6'd8) & (apb_paddr[7:2] <= 6'd16)));

  // Table command check: table 0 to 8, address within 512 words (256 for the first level)
  assign table_cmd_valid = (apb_pwdata[3:0] <= 4'd8)
                         & (apb_pwdata[15:13] == 3'd0)
                         & ~((apb_pwdata[3:0] == 4'd1) & apb_pwdata[12]);

  assign core_target  = sel_core_reg | (sel_table_cmd & apb_pwrite & table_cmd_valid);
  assign local_target = ~core_target;

  // Transfer control
  // An access is taken on psel alone, so one whose setup phase fell in the
  // reset is still answered.
  assign waiting        = apb_psel & ~apb_pready & ~cmd_req;
  assign hold_for_reset = waiting & core_target & ~ack_seen & core_reset_seen;
  assign refuse         = hold_for_reset & (reset_wait == RESET_WAIT_LIMIT);
  assign start          = waiting & core_target & ~ack_seen & ~core_reset_seen & (quiet_wait == 6'd0);
  assign cmd_done       = cmd_req & (ack_seen | core_reset_seen);
  assign cmd_fail       = cmd_req & ~ack_seen & core_reset_seen;
  assign respond        = (waiting & local_target) | refuse | cmd_done;
  assign local_error    = ~(sel_id | sel_data_lo | sel_data_hi | sel_table_cmd)
                        | (sel_table_cmd & apb_pwrite & ~table_cmd_valid);
  assign fail           = (waiting & local_target & local_error) | refuse | cmd_fail;
  assign local_write    = apb_psel & apb_penable & apb_pready & apb_pwrite;
  assign read_back      = cmd_done & ~cmd_fail & cmd_is_table & cmd_read;

  // Handshake and response
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      cmd_req     <= 1'b0;
      reset_wait  <= '0;
      quiet_wait  <= '0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      if (start) begin
        cmd_req <= 1'b1;
      end else if (cmd_done) begin
        cmd_req <= 1'b0;
      end
      if (hold_for_reset & ~refuse) begin
        reset_wait <= reset_wait + 1'b1;
      end else begin
        reset_wait <= '0;
      end
      if (cmd_fail) begin
        quiet_wait <= QUIET_CYCLES;
      end else if (quiet_wait != 6'd0) begin
        quiet_wait <= quiet_wait - 1'b1;
      end
      apb_pready  <= respond;
      apb_pslverr <= fail;
    end
  end

  // Read data
  always_comb begin
    local_read = '0;
    if (sel_id) begin
      local_read = ID_VALUE;
    end
    if (sel_data_lo) begin
      local_read = table_data_lo;
    end
    if (sel_data_hi) begin
      local_read = table_data_hi;
    end
    if (sel_table_cmd) begin
      local_read = {14'd0, cmd_flip, table_cmd_read, 3'd0, cmd_addr, cmd_table};
    end
  end

  always_comb begin
    read_value = '0;
    if (waiting & local_target & ~apb_pwrite) begin
      read_value = local_read;
    end
    if (cmd_done & ~cmd_fail & cmd_read & ~cmd_is_table) begin
      read_value = cmd_rdata[31:0];
    end
  end

  always_ff @(posedge apb_clk) begin
    apb_prdata <= read_value;
  end

  // Table staging registers, written as the access phase completes
  always_ff @(posedge apb_clk) begin
    if (local_write & sel_data_lo) begin
      table_data_lo <= apb_pwdata;
    end else if (read_back) begin
      table_data_lo <= cmd_rdata[31:0];
    end
    if (local_write & sel_data_hi) begin
      table_data_hi <= apb_pwdata;
    end else if (read_back) begin
      table_data_hi <= cmd_rdata[63:32];
    end
  end

  // Command fields
  // These have no reset and change only when a command starts, so a reset
  // of either side never moves what the core samples.
  always_ff @(posedge apb_clk) begin
    if (start & sel_table_cmd) begin
      cmd_table      <= apb_pwdata[3:0];
      cmd_addr       <= apb_pwdata[12:4];
      table_cmd_read <= apb_pwdata[16];
      cmd_flip       <= apb_pwdata[17];
    end
    if (start) begin
      cmd_is_table <= sel_table_cmd;
      cmd_read     <= sel_table_cmd ? apb_pwdata[16] : ~apb_pwrite;
      cmd_reg      <= apb_paddr[6:2];
      reg_wdata    <= apb_pwdata[19:0];
    end
  end

  // Register writes need only bits 19:0 (LABEL_BASE and the STATUS clear bits)
  assign cmd_wdata = {table_data_hi, table_data_lo[31:20], cmd_is_table ? table_data_lo[19:0] : reg_wdata};

endmodule
