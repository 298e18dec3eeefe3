// ============================================================================
// lpm_cmd_core.sv : core registers and table update engine
// ============================================================================

module lpm_cmd_core (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,

  // Command from the APB side
  input  logic        cmd_req,
  input  logic        cmd_is_table,
  input  logic [3:0]  cmd_table,
  input  logic [8:0]  cmd_addr,
  input  logic        cmd_read,
  input  logic        cmd_flip,
  input  logic [63:0] cmd_wdata,
  input  logic [4:0]  cmd_reg,
  output logic        cmd_ack,
  output logic [63:0] cmd_rdata,

  // Update bubble and write bus
  output logic        bubble_req,
  input  logic        bubble_grant,
  output logic [3:0]  wr_table,
  output logic        wr_read,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data,
  input  logic [63:0] read_word [9],
  output logic        near_load,

  // Configuration, status and events
  output logic [19:0] label_base,
  input  logic [8:0]  parity_error,
  input  logic        label_miss,
  input  logic        key_accepted,
  input  logic        result_sent,
  input  logic        recirculated,
  input  logic        bubble_issued,
  input  logic [5:0]  credits,
  input  logic [4:0]  queue_used,
  input  logic        credit_over
);

  typedef enum logic [1:0] {
    WAIT_REQ_LOW,
    IDLE,
    EXECUTE,
    TABLE_BUSY
  } state_t;

  // Edges counted from the bubble's issue; the count rests here once the
  // bubble has passed the last table.
  localparam logic [4:0] BUBBLE_GONE = 5'd18;

  state_t           state;
  logic             req_seen;
  logic             capture;
  logic             capture_clk;
  logic             is_table;
  logic [4:0]       reg_index;
  logic             data_parity;
  logic             level0_parity;
  logic [4:0]       bubble_edge;
  logic             pipe_clear;
  logic [4:0]       access_edge;
  logic [4:0]       done_edge;
  logic             near_table;
  logic             table_done;
  logic             reg_access;
  logic             reg_write;
  logic             rdata_load;
  logic             rdata_clk;
  logic             read_near;
  logic [6:3]       read_far;
  logic [63:0]      table_value;
  logic [31:0]      reg_value;
  logic [31:0]      status_value;
  // Kept as one net, so that stepping A1 can tap the STATUS write strobe.
  (* keep *) logic  status_write;
  logic [8:0]       parity_clear;
  logic             parity_seen;
  logic             miss_seen;
  logic             credit_over_seen;
  logic [31:0]      key_count;
  logic [31:0]      result_count;
  logic [31:0]      recirc_count;
  logic [31:0]      bubble_count;
  logic [8:0][15:0] parity_count;

  // ==========================================================================
  // Command handshake
  // ==========================================================================

  lpm_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (clk),
    .async_in (cmd_req),
    .sync_out (req_seen)
  );

  // A new command is taken only after the previous bubble has passed every
  // table, so a changed wr_table can never meet an old bubble.
  assign pipe_clear = bubble_edge == BUBBLE_GONE;
  assign capture    = (state == IDLE) & req_seen;

  always_ff @(posedge clk) begin
    if (srst) begin
      state      <= WAIT_REQ_LOW;
      cmd_ack    <= 1'b0;
      bubble_req <= 1'b0;
    end else begin
      case (state)
        WAIT_REQ_LOW: begin
          if (!req_seen && pipe_clear) begin
            state   <= IDLE;
            cmd_ack <= 1'b0;
          end
        end
        IDLE: begin
          if (req_seen) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (is_table) begin
            state      <= TABLE_BUSY;
            bubble_req <= 1'b1;
          end else begin
            state   <= WAIT_REQ_LOW;
            cmd_ack <= 1'b1;
          end
        end
        TABLE_BUSY: begin
          if (bubble_grant) begin
            bubble_req <= 1'b0;
          end
          if (table_done) begin
            state   <= WAIT_REQ_LOW;
            cmd_ack <= 1'b1;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Command capture and write bus
  // ==========================================================================

  assign data_parity   = ^{cmd_flip, cmd_wdata[62:0]};
  assign level0_parity = ^{cmd_flip, cmd_wdata[30:0]};

  lpm_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  // The bus is loaded for register commands too; their data is bits 19:0.
  always_ff @(posedge capture_clk) begin
    is_table  <= cmd_is_table;
    reg_index <= cmd_reg;
    wr_table  <= cmd_table;
    wr_read   <= cmd_read;
    wr_addr   <= cmd_addr;
    if (cmd_table == 4'd1) begin
      wr_data <= {cmd_wdata[63:32], level0_parity, cmd_wdata[30:0]};
    end else begin
      wr_data <= {data_parity, cmd_wdata[62:0]};
    end
  end

  // ==========================================================================
  // Table command timing
  // ==========================================================================

  // Access edge: 1 for the label and first-level tables, 2t-1 for the others
  assign access_edge = (wr_table == 4'd0) ? 5'd1 : {wr_table, 1'b0} - 5'd1;
  // Channel-1 tables pass through the read-back register beside them, one
  // edge later than the tables of channel 2.
  assign near_table  = (wr_table <= 4'd2) | (wr_table >= 4'd7);
  assign done_edge   = wr_read ? access_edge + (near_table ? 5'd3 : 5'd2) : access_edge;
  assign near_load   = (state == TABLE_BUSY) & wr_read & near_table & (bubble_edge == access_edge + 5'd2);
  assign table_done  = (state == TABLE_BUSY) & ~bubble_req & (bubble_edge == done_edge);

  always_ff @(posedge clk) begin
    if (srst) begin
      bubble_edge <= BUBBLE_GONE;
    end else if (bubble_grant) begin
      bubble_edge <= 5'd1;
    end else if (!pipe_clear) begin
      bubble_edge <= bubble_edge + 5'd1;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  assign reg_access = (state == EXECUTE) & ~is_table;
  assign reg_write  = reg_access & ~wr_read;
  assign rdata_load = (reg_access & wr_read) | (table_done & wr_read);

  lpm_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (rdata_load),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  // Read-back select
  // wr_table fans out to the write bus of all nine macros. It is held for the
  // whole command, so a one-hot copy taken one edge later drives the select
  // and keeps that load off the read-back path. Tables 0 to 2, 7 and 8 share
  // the channel-1 read-back word.
  always_ff @(posedge clk) begin
    read_near <= (wr_table <= 4'd2) | (wr_table >= 4'd7);
    for (int table_number = 3; table_number <= 6; table_number++) begin
      read_far[table_number] <= wr_table == 4'(table_number);
    end
  end

  always_comb begin
    table_value = {64{read_near}} & read_word[0];
    for (int table_number = 3; table_number <= 6; table_number++) begin
      table_value = table_value | ({64{read_far[table_number]}} & read_word[table_number]);
    end
  end

  always_ff @(posedge rdata_clk) begin
    if (is_table) begin
      cmd_rdata <= table_value;
    end else begin
      cmd_rdata <= {32'd0, reg_value};
    end
  end

  assign status_value = {15'd0, 1'b0, 1'b0, credit_over_seen, miss_seen, parity_seen, 1'b0, queue_used, credits};

  // LABEL_BASE (offset 0) is the default arm, because offsets 6, 7 and above
  // 16 never arrive here: the APB side answers them itself.
  always_comb begin
    case (reg_index)
      5'd1:  reg_value = status_value;
      5'd2:  reg_value = key_count;
      5'd3:  reg_value = result_count;
      5'd4:  reg_value = recirc_count;
      5'd5:  reg_value = bubble_count;
      5'd8:  reg_value = {16'd0, parity_count[0]};
      5'd9:  reg_value = {16'd0, parity_count[1]};
      5'd10: reg_value = {16'd0, parity_count[2]};
      5'd11: reg_value = {16'd0, parity_count[3]};
      5'd12: reg_value = {16'd0, parity_count[4]};
      5'd13: reg_value = {16'd0, parity_count[5]};
      5'd14: reg_value = {16'd0, parity_count[6]};
      5'd15: reg_value = {16'd0, parity_count[7]};
      5'd16: reg_value = {16'd0, parity_count[8]};
      default: reg_value = {12'd0, label_base};
    endcase
  end

  // ==========================================================================
  // LABEL_BASE and STATUS
  // ==========================================================================

  assign status_write = reg_write & (reg_index == 5'd1);

  // LABEL_BASE has no reset, because it indexes the label table, which a
  // core reset keeps. Software writes it with the tables after power-up.
  always_ff @(posedge clk) begin
    if (reg_write && reg_index == 5'd0) begin
      label_base <= wr_data[19:0];
    end
  end

  // An event in the cycle of a clearing write stays set.
  always_ff @(posedge clk) begin
    if (srst) begin
      parity_seen      <= 1'b0;
      miss_seen        <= 1'b0;
      credit_over_seen <= 1'b0;
    end else begin
      parity_seen      <= (|parity_error) | (parity_seen & ~(status_write & wr_data[12]));
      miss_seen        <= label_miss | (miss_seen & ~(status_write & wr_data[13]));
      credit_over_seen <= credit_over | (credit_over_seen & ~(status_write & wr_data[14]));
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (srst) begin
      key_count    <= '0;
      result_count <= '0;
      recirc_count <= '0;
      bubble_count <= '0;
    end else begin
      if (reg_write && reg_index == 5'd2) begin
        key_count <= '0;
      end else if (key_accepted) begin
        key_count <= key_count + 32'd1;
      end
      if (reg_write && reg_index == 5'd3) begin
        result_count <= '0;
      end else if (result_sent) begin
        result_count <= result_count + 32'd1;
      end
      if (reg_write && reg_index == 5'd4) begin
        recirc_count <= '0;
      end else if (recirculated) begin
        recirc_count <= recirc_count + 32'd1;
      end
      if (reg_write && reg_index == 5'd5) begin
        bubble_count <= '0;
      end else if (bubble_issued) begin
        bubble_count <= bubble_count + 32'd1;
      end
    end
  end

  // Parity error counters, saturating
  always_comb begin
    for (int t = 0; t < 9; t++) begin
      parity_clear[t] = reg_write & (reg_index == 5'(t + 8));
    end
  end

  for (genvar t = 0; t < 9; t++) begin : g_parity_count
    always_ff @(posedge clk) begin
      if (srst) begin
        parity_count[t] <= '0;
      end else if (parity_clear[t]) begin
        parity_count[t] <= '0;
      end else if (parity_error[t] && parity_count[t] != 16'hFFFF) begin
        parity_count[t] <= parity_count[t] + 16'd1;
      end
    end
  end

endmodule
