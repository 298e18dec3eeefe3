// ============================================================================
// deming_lpm.sv : IPv4 and MPLS label lookup slice, top level
// ============================================================================

module deming_lpm #(
  parameter int KEY_QUEUE_DEPTH = 16
) (
  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Key port
  input  logic         key_valid,
  output logic         key_ready,
  input  logic [111:0] key_data,

  // Result port
  output logic         res_valid,
  output logic [95:0]  res_data,
  input  logic         res_credit,

  // APB
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Resets
  logic         core_rst_sync_n;
  logic         core_srst;
  logic         apb_rst_sync_n;

  // Queue and issue
  logic         key_push;
  logic         queue_pop;
  logic         queue_head_valid;
  logic [111:0] queue_head;
  logic [4:0]   queue_used;
  logic         issue_valid;
  logic         issue_bubble;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [111:0] issue_key;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]   credits;
  logic         credit_over;
  logic         key_accepted;
  logic         labeled_decided;
  logic         recirc_push;
  logic [111:0] recirc_key;

  // Command crossing
  logic         cmd_req;
  logic         cmd_is_table;
  logic [3:0]   cmd_table;
  logic [8:0]   cmd_addr;
  logic         cmd_read;
  logic         cmd_flip;
  logic [63:0]  cmd_wdata;
  logic [4:0]   cmd_reg;
  logic         cmd_ack;
  logic [63:0]  cmd_rdata;

  // Update engine and write bus
  logic         bubble_req;
  logic         bubble_grant;
  logic [3:0]   wr_table;
  logic         wr_read;
  logic [8:0]   wr_addr;
  logic [63:0]  wr_data;
  logic [19:0]  label_base;
  logic [8:0]   bubble_next;
  logic [8:0]   table_command;
  logic [8:0]   table_write;
  logic [63:0]  table_word [9];
  logic [63:0]  near_word;
  logic         near_load;

  // Events
  logic [8:0]   parity_error;
  logic         label_miss;
  logic         recirculated;

  // Table reads
  logic         level0_read;
  logic [7:0]   level0_addr;
  logic [31:0]  level0_word;
  logic         label_read;
  logic [8:0]   label_addr;
  logic [63:0]  label_word;
  logic [63:0]  node1_word;
  logic [63:0]  node2_word;
  logic [63:0]  node3_word;
  logic [63:0]  node4_word;
  logic [63:0]  node5_word;
  logic [63:0]  node6_word;
  logic [63:0]  next_hop_word;

  // Walk 0
  logic         walk0_access_bubble;
  logic         walk0_capture_valid;
  logic         walk0_valid;
  logic         walk0_bubble;
  logic         walk0_walking;
  logic [8:0]   walk0_next_hop;
  logic [2:0]   walk0_status;
  logic [23:0]  walk0_dest;
  logic [8:0]   walk0_child_addr;

  // Walk 1
  logic         walk1_access_valid;
  logic         walk1_access_bubble;
  logic         walk1_valid;
  logic         walk1_bubble;
  logic         walk1_walking;
  logic [8:0]   walk1_next_hop;
  logic [2:0]   walk1_status;
  logic [19:0]  walk1_dest;
  logic [8:0]   walk1_child_addr;

  // Walk 2
  logic         walk2_access_valid;
  logic         walk2_access_bubble;
  logic         walk2_valid;
  logic         walk2_bubble;
  logic         walk2_walking;
  logic [8:0]   walk2_next_hop;
  logic [2:0]   walk2_status;
  logic [15:0]  walk2_dest;
  logic [8:0]   walk2_child_addr;

  // Walk 3
  logic         walk3_access_valid;
  logic         walk3_access_bubble;
  logic         walk3_valid;
  logic         walk3_bubble;
  logic         walk3_walking;
  logic [8:0]   walk3_next_hop;
  logic [2:0]   walk3_status;
  logic [11:0]  walk3_dest;
  logic [8:0]   walk3_child_addr;

  // Walk 4
  logic         walk4_access_valid;
  logic         walk4_access_bubble;
  logic         walk4_valid;
  logic         walk4_bubble;
  logic         walk4_walking;
  logic [8:0]   walk4_next_hop;
  logic [2:0]   walk4_status;
  logic [7:0]   walk4_dest;
  logic [8:0]   walk4_child_addr;

  // Walk 5
  logic         walk5_access_valid;
  logic         walk5_access_bubble;
  logic         walk5_valid;
  logic         walk5_bubble;
  logic         walk5_walking;
  logic [8:0]   walk5_next_hop;
  logic [2:0]   walk5_status;
  logic [3:0]   walk5_dest;
  logic [8:0]   walk5_child_addr;

  // Walk 6
  logic         walk6_access_valid;
  logic         walk6_access_bubble;
  logic         walk6_valid;
  logic [8:0]   walk6_next_hop;
  logic [2:0]   walk6_status;

  // Next hop, side pipe and result
  logic         next_hop_access_valid;
  logic [39:0]  side_tag;
  logic [1:0]   side_op;
  logic [19:0]  side_out_label;
  logic [61:0]  side_out;
  logic         result_valid;
  logic [95:0]  result_data;

  // ==========================================================================
  // Resets and test
  // ==========================================================================

  lpm_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  assign core_srst = ~core_rst_sync_n;

  lpm_reset_sync #(
    .SYNC_ASSERT (1'b0)
  ) u_apb_reset_sync (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_sync_n)
  );

  // Chains are stitched by the flow.
  assign scan_out = 8'd0;

  // ==========================================================================
  // Key queue and issue
  // ==========================================================================

  lpm_key_queue #(
    .DEPTH (KEY_QUEUE_DEPTH),
    .WIDTH (112)
  ) u_key_queue (
    .clk         (core_clk),
    .srst        (core_srst),
    .scan_en     (scan_en),
    .recirc_push (recirc_push),
    .recirc_key  (recirc_key),
    .key_push    (key_push),
    .key         (key_data),
    .pop         (queue_pop),
    .head_valid  (queue_head_valid),
    .head        (queue_head),
    .used        (queue_used)
  );

  lpm_issue #(
    .DEPTH (KEY_QUEUE_DEPTH)
  ) u_issue (
    .clk             (core_clk),
    .srst            (core_srst),
    .scan_en         (scan_en),
    .key_valid       (key_valid),
    .key_ready       (key_ready),
    .key_push        (key_push),
    .head_valid      (queue_head_valid),
    .head            (queue_head),
    .used            (queue_used),
    .pop             (queue_pop),
    .labeled_decided (labeled_decided),
    .recirc_push     (recirc_push),
    .res_credit      (res_credit),
    .bubble_req      (bubble_req),
    .bubble_grant    (bubble_grant),
    .issue_valid     (issue_valid),
    .issue_bubble    (issue_bubble),
    .issue_key       (issue_key),
    .credits         (credits),
    .credit_over     (credit_over),
    .key_accepted    (key_accepted)
  );

  // ==========================================================================
  // APB and update engine
  // ==========================================================================

  lpm_apb_if u_apb_if (
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_sync_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .cmd_req        (cmd_req),
    .cmd_is_table   (cmd_is_table),
    .cmd_table      (cmd_table),
    .cmd_addr       (cmd_addr),
    .cmd_read       (cmd_read),
    .cmd_flip       (cmd_flip),
    .cmd_wdata      (cmd_wdata),
    .cmd_reg        (cmd_reg),
    .cmd_ack        (cmd_ack),
    .cmd_rdata      (cmd_rdata),
    .core_in_reset  (core_srst)
  );

  lpm_readback_mux u_readback (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .load          (near_load),
    .table_select  (wr_table),
    .label_word    (label_word),
    .level0_word   (level0_word),
    .node1_word    (node1_word),
    .node6_word    (node6_word),
    .next_hop_word (next_hop_word),
    .near_word     (near_word)
  );

  assign table_word[0] = near_word;
  assign table_word[1] = near_word;
  assign table_word[2] = near_word;
  assign table_word[3] = node2_word;
  assign table_word[4] = node3_word;
  assign table_word[5] = node4_word;
  assign table_word[6] = node5_word;
  assign table_word[7] = near_word;
  assign table_word[8] = near_word;

  lpm_cmd_core u_cmd_core (
    .clk           (core_clk),
    .srst          (core_srst),
    .scan_en       (scan_en),
    .cmd_req       (cmd_req),
    .cmd_is_table  (cmd_is_table),
    .cmd_table     (cmd_table),
    .cmd_addr      (cmd_addr),
    .cmd_read      (cmd_read),
    .cmd_flip      (cmd_flip),
    .cmd_wdata     (cmd_wdata),
    .cmd_reg       (cmd_reg),
    .cmd_ack       (cmd_ack),
    .cmd_rdata     (cmd_rdata),
    .bubble_req    (bubble_req),
    .bubble_grant  (bubble_grant),
    .wr_table      (wr_table),
    .wr_read       (wr_read),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .read_word     (table_word),
    .near_load     (near_load),
    .label_base    (label_base),
    .parity_error  (parity_error),
    .label_miss    (label_miss),
    .key_accepted  (key_accepted),
    .result_sent   (res_valid),
    .recirculated  (recirculated),
    .bubble_issued (issue_bubble),
    .credits       (credits),
    .queue_used    (queue_used),
    .credit_over   (credit_over)
  );

  // ==========================================================================
  // Table commands
  // ==========================================================================

  // Bubble one edge ahead of each table's access edge
  assign bubble_next[0] = bubble_grant;
  assign bubble_next[1] = bubble_grant;
  assign bubble_next[2] = walk0_access_bubble;
  assign bubble_next[3] = walk1_access_bubble;
  assign bubble_next[4] = walk2_access_bubble;
  assign bubble_next[5] = walk3_access_bubble;
  assign bubble_next[6] = walk4_access_bubble;
  assign bubble_next[7] = walk5_access_bubble;
  assign bubble_next[8] = walk6_access_bubble;

  // Enables and address selects are registers, so each fires only in its
  // own table's access cycle.
  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      table_command <= 9'd0;
      table_write   <= 9'd0;
    end else begin
      for (int t = 0; t < 9; t++) begin
        table_command[t] <= bubble_next[t] & (wr_table == 4'(t));
        table_write[t]   <= bubble_next[t] & (wr_table == 4'(t)) & ~wr_read;
      end
    end
  end

  // Write bus held one cycle before and after every write enable
  // The raw reset also disables it, since the synchronized reset holds any
  // value at power-up until the port's reset has passed through it.
  a_write_bus_stable : assert property (@(posedge core_clk) disable iff (core_srst || !core_rst_n)
    !((|table_write) | $past(|table_write)) || ({wr_addr, wr_data} == $past({wr_addr, wr_data})));

  // Queue reservation bounds
  a_reserve_bound : assert property (@(posedge core_clk) disable iff (core_srst || !core_rst_n)
    !(u_issue.reserved == 2'd3 && u_issue.issue_labeled && !labeled_decided));
  a_release_held : assert property (@(posedge core_clk) disable iff (core_srst || !core_rst_n)
    !labeled_decided || (u_issue.reserved != 2'd0));
  a_fill_bound : assert property (@(posedge core_clk) disable iff (core_srst || !core_rst_n)
    6'(queue_used) + 6'(u_issue.reserved) <= 6'(KEY_QUEUE_DEPTH));

  // ==========================================================================
  // Tables
  // ==========================================================================

  lpm_sram_512x64 u_label (
    .clk           (core_clk),
    .srst          (core_srst),
    .scan_en       (scan_en),
    .lookup_read   (label_read),
    .lookup_addr   (label_addr),
    .command       (table_command[0]),
    .command_write (table_write[0]),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .read_word     (label_word)
  );

  lpm_sram_256x32 u_level0 (
    .clk           (core_clk),
    .srst          (core_srst),
    .scan_en       (scan_en),
    .lookup_read   (level0_read),
    .lookup_addr   (level0_addr),
    .command       (table_command[1]),
    .command_write (table_write[1]),
    .wr_addr       (wr_addr[7:0]),
    .wr_data       (wr_data[31:0]),
    .read_word     (level0_word)
  );

  lpm_sram_512x64 u_node1 (
    .clk           (core_clk),
    .srst          (core_srst),
    .scan_en       (scan_en),
    .lookup_read   (walk0_walking),
    .lookup_addr   (walk0_child_addr),
    .command       (table_command[2]),
    .command_write (table_write[2]),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .read_word     (node1_word)
  );

  lpm_sram_512x64 u_node2 (
    .clk           (core_clk),
    .srst          (core_srst),
    .scan_en       (scan_en),
    .lookup_read   (walk1_walking),
    .lookup_addr   (walk1_child_addr),
    .command       (table_command[3]),
    .command_write (table_write[3]),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .read_word     (node2_word)
  );

  lpm_sram_512x64 u_node3 (
    .clk           (core_clk),
    .srst          (core_srst),
    .scan_en       (scan_en),
    .lookup_read   (walk2_walking),
    .lookup_addr   (walk2_child_addr),
    .command       (table_command[4]),
    .command_write (table_write[4]),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .read_word     (node3_word)
  );

  lpm_sram_512x64 u_node4 (
    .clk           (core_clk),
    .srst          (core_srst),
    .scan_en       (scan_en),
    .lookup_read   (walk3_walking),
    .lookup_addr   (walk3_child_addr),
    .command       (table_command[5]),
    .command_write (table_write[5]),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .read_word     (node4_word)
  );

  lpm_sram_512x64 u_node5 (
    .clk           (core_clk),
    .srst          (core_srst),
    .scan_en       (scan_en),
    .lookup_read   (walk4_walking),
    .lookup_addr   (walk4_child_addr),
    .command       (table_command[6]),
    .command_write (table_write[6]),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .read_word     (node5_word)
  );

  lpm_sram_512x64 u_node6 (
    .clk           (core_clk),
    .srst          (core_srst),
    .scan_en       (scan_en),
    .lookup_read   (walk5_walking),
    .lookup_addr   (walk5_child_addr),
    .command       (table_command[7]),
    .command_write (table_write[7]),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .read_word     (node6_word)
  );

  lpm_sram_512x64 u_nexthop (
    .clk           (core_clk),
    .srst          (core_srst),
    .scan_en       (scan_en),
    .lookup_read   (walk6_valid),
    .lookup_addr   (walk6_next_hop),
    .command       (table_command[8]),
    .command_write (table_write[8]),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .read_word     (next_hop_word)
  );

  // ==========================================================================
  // Walk 0: first-level and label tables
  // ==========================================================================

  lpm_level0_stage u_walk0 (
    .clk             (core_clk),
    .srst            (core_srst),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue_bubble    (issue_bubble),
    .issue_tag       (issue_key[111:72]),
    .issue_dest      (issue_key[71:40]),
    .issue_label     (issue_key[39:20]),
    .issue_popped    (issue_key[1]),
    .issue_labeled   (issue_key[0]),
    .label_base      (label_base),
    .level0_read     (level0_read),
    .level0_addr     (level0_addr),
    .label_read      (label_read),
    .label_addr      (label_addr),
    .access_bubble   (walk0_access_bubble),
    .level0_word     (level0_word),
    .label_word      (label_word),
    .capture_valid   (walk0_capture_valid),
    .out_valid       (walk0_valid),
    .out_bubble      (walk0_bubble),
    .out_walking     (walk0_walking),
    .out_next_hop    (walk0_next_hop),
    .out_status      (walk0_status),
    .out_dest        (walk0_dest),
    .child_addr      (walk0_child_addr),
    .side_tag        (side_tag),
    .side_op         (side_op),
    .side_out_label  (side_out_label),
    .labeled_decided (labeled_decided),
    .recirc_push     (recirc_push),
    .recirc_key      (recirc_key),
    .parity_error    (parity_error[1:0]),
    .label_miss      (label_miss),
    .recirculated    (recirculated)
  );

  // ==========================================================================
  // Walks 1 to 6
  // ==========================================================================

  lpm_walk_stage #(
    .LEVEL (1)
  ) u_walk1 (
    .clk           (core_clk),
    .srst          (core_srst),
    .scan_en       (scan_en),
    .in_valid      (walk0_valid),
    .in_bubble     (walk0_bubble),
    .in_walking    (walk0_walking),
    .in_next_hop   (walk0_next_hop),
    .in_status     (walk0_status),
    .in_dest       (walk0_dest),
    .access_valid  (walk1_access_valid),
    .access_bubble (walk1_access_bubble),
    .node_word     (node1_word),
    .out_valid     (walk1_valid),
    .out_bubble    (walk1_bubble),
    .out_walking   (walk1_walking),
    .out_next_hop  (walk1_next_hop),
    .out_status    (walk1_status),
    .out_dest      (walk1_dest),
    .child_addr    (walk1_child_addr),
    .parity_error  (parity_error[2])
  );

  lpm_walk_stage #(
    .LEVEL (2)
  ) u_walk2 (
    .clk           (core_clk),
    .srst          (core_srst),
    .scan_en       (scan_en),
    .in_valid      (walk1_valid),
    .in_bubble     (walk1_bubble),
    .in_walking    (walk1_walking),
    .in_next_hop   (walk1_next_hop),
    .in_status     (walk1_status),
    .in_dest       (walk1_dest),
    .access_valid  (walk2_access_valid),
    .access_bubble (walk2_access_bubble),
    .node_word     (node2_word),
    .out_valid     (walk2_valid),
    .out_bubble    (walk2_bubble),
    .out_walking   (walk2_walking),
    .out_next_hop  (walk2_next_hop),
    .out_status    (walk2_status),
    .out_dest      (walk2_dest),
    .child_addr    (walk2_child_addr),
    .parity_error  (parity_error[3])
  );

  lpm_walk_stage #(
    .LEVEL (3)
  ) u_walk3 (
    .clk           (core_clk),
    .srst          (core_srst),
    .scan_en       (scan_en),
    .in_valid      (walk2_valid),
    .in_bubble     (walk2_bubble),
    .in_walking    (walk2_walking),
    .in_next_hop   (walk2_next_hop),
    .in_status     (walk2_status),
    .in_dest       (walk2_dest),
    .access_valid  (walk3_access_valid),
    .access_bubble (walk3_access_bubble),
    .node_word     (node3_word),
    .out_valid     (walk3_valid),
    .out_bubble    (walk3_bubble),
    .out_walking   (walk3_walking),
    .out_next_hop  (walk3_next_hop),
    .out_status    (walk3_status),
    .out_dest      (walk3_dest),
    .child_addr    (walk3_child_addr),
    .parity_error  (parity_error[4])
  );

  lpm_walk_stage #(
    .LEVEL (4)
  ) u_walk4 (
    .clk           (core_clk),
    .srst          (core_srst),
    .scan_en       (scan_en),
    .in_valid      (walk3_valid),
    .in_bubble     (walk3_bubble),
    .in_walking    (walk3_walking),
    .in_next_hop   (walk3_next_hop),
    .in_status     (walk3_status),
    .in_dest       (walk3_dest),
    .access_valid  (walk4_access_valid),
    .access_bubble (walk4_access_bubble),
    .node_word     (node4_word),
    .out_valid     (walk4_valid),
    .out_bubble    (walk4_bubble),
    .out_walking   (walk4_walking),
    .out_next_hop  (walk4_next_hop),
    .out_status    (walk4_status),
    .out_dest      (walk4_dest),
    .child_addr    (walk4_child_addr),
    .parity_error  (parity_error[5])
  );

  lpm_walk_stage #(
    .LEVEL (5)
  ) u_walk5 (
    .clk           (core_clk),
    .srst          (core_srst),
    .scan_en       (scan_en),
    .in_valid      (walk4_valid),
    .in_bubble     (walk4_bubble),
    .in_walking    (walk4_walking),
    .in_next_hop   (walk4_next_hop),
    .in_status     (walk4_status),
    .in_dest       (walk4_dest),
    .access_valid  (walk5_access_valid),
    .access_bubble (walk5_access_bubble),
    .node_word     (node5_word),
    .out_valid     (walk5_valid),
    .out_bubble    (walk5_bubble),
    .out_walking   (walk5_walking),
    .out_next_hop  (walk5_next_hop),
    .out_status    (walk5_status),
    .out_dest      (walk5_dest),
    .child_addr    (walk5_child_addr),
    .parity_error  (parity_error[6])
  );

  // The last level ends every walk, so its child outputs are left open.
  /* verilator lint_off PINCONNECTEMPTY */
  lpm_walk_stage #(
    .LEVEL (6)
  ) u_walk6 (
    .clk           (core_clk),
    .srst          (core_srst),
    .scan_en       (scan_en),
    .in_valid      (walk5_valid),
    .in_bubble     (walk5_bubble),
    .in_walking    (walk5_walking),
    .in_next_hop   (walk5_next_hop),
    .in_status     (walk5_status),
    .in_dest       (walk5_dest),
    .access_valid  (walk6_access_valid),
    .access_bubble (walk6_access_bubble),
    .node_word     (node6_word),
    .out_valid     (walk6_valid),
    .out_bubble    (),
    .out_walking   (),
    .out_next_hop  (walk6_next_hop),
    .out_status    (walk6_status),
    .out_dest      (),
    .child_addr    (),
    .parity_error  (parity_error[7])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Side pipe, next hop and result
  // ==========================================================================

  lpm_side_pipe #(
    .WIDTH (62),
    .DEPTH (14)
  ) u_side_pipe (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .advance  ({next_hop_access_valid,
                walk6_valid, walk6_access_valid,
                walk5_valid, walk5_access_valid,
                walk4_valid, walk4_access_valid,
                walk3_valid, walk3_access_valid,
                walk2_valid, walk2_access_valid,
                walk1_valid, walk1_access_valid,
                walk0_capture_valid}),
    .data_in  ({side_tag, side_op, side_out_label}),
    .data_out (side_out)
  );

  lpm_nexthop_stage u_nexthop_stage (
    .clk            (core_clk),
    .srst           (core_srst),
    .in_valid       (walk6_valid),
    .in_status      (walk6_status),
    .access_valid   (next_hop_access_valid),
    .next_hop_word  (next_hop_word),
    .side_tag       (side_out[61:22]),
    .side_op        (side_out[21:20]),
    .side_out_label (side_out[19:0]),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .parity_error   (parity_error[8])
  );

  lpm_result_stage u_result (
    .clk          (core_clk),
    .srst         (core_srst),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_data  (result_data),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

  // Key queue bounds
  // The queue has no raw reset port, so its bounds are checked here. They
  // stand last, so that no source line that synthesis records has moved.
  a_no_overflow : assert property (@(posedge core_clk) disable iff (core_srst || !core_rst_n)
    5'(queue_used + 5'(recirc_push) + 5'(key_push)) <= 5'(KEY_QUEUE_DEPTH) + 5'(queue_pop));
  a_no_underflow : assert property (@(posedge core_clk) disable iff (core_srst || !core_rst_n)
    !queue_pop || queue_head_valid);

endmodule
