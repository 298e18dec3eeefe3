// ============================================================================
// label_range.sv : label table range check at the ports
// ============================================================================

`timescale 1ns/1ps

module label_range_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [11:0] ADDR_DATA_LO    = 12'h004;
  localparam logic [11:0] ADDR_DATA_HI    = 12'h008;
  localparam logic [11:0] ADDR_TABLE_CMD  = 12'h00C;
  localparam logic [11:0] ADDR_LABEL_BASE = 12'h100;

  localparam int LABEL_TABLE   = 0;
  localparam int LEVEL0_TABLE  = 1;
  localparam int NEXTHOP_TABLE = 8;
  localparam int LABEL_WORDS   = 512;

  localparam real CORE_HALF_NS  = 4.0;
  localparam real APB_HALF_NS   = 10.0;
  localparam real APB_PERIOD_NS = 20.0;
  localparam real APB_OFFSET_NS = 3.3;
  localparam real RESET_NS      = 40 * APB_PERIOD_NS + 1.0;
  localparam real WATCHDOG_NS   = 20_000_000.0;
  localparam int  READY_LIMIT   = 1000;
  localparam int  RESULT_LIMIT  = 200;
  localparam int  CREDITS       = 32;

  // Every labeled key carries one destination, whose first-level word ends a
  // pop-and-route second pass at next hop ROUTE_HOP.
  localparam logic [31:0] ROUTE_DEST = 32'hC633_6401;
  localparam logic [8:0]  ROUTE_HOP  = 9'h0A5;

  // The three bases near the top let a 20-bit difference wrap into the table
  localparam int BASES = 4;
  localparam logic [19:0] LABEL_BASES [BASES] = '{20'hFFFFF, 20'hFFF00, 20'hFFE01, 20'h12345};

  // ==========================================================================
  // Device
  // ==========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         key_valid;
  logic         key_ready;
  logic [111:0] key_data;
  logic         res_valid;
  logic [95:0]  res_data;
  logic         res_credit;
  logic         apb_clk;
  logic         apb_rst_n;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  deming_lpm dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .key_valid   (key_valid),
    .key_ready   (key_ready),
    .key_data    (key_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_credit  (res_credit),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  // The offset keeps every apb_clk edge clear of the core_clk edges.
  initial begin
    apb_clk = 1'b0;
    #(APB_OFFSET_NS);
    forever #(APB_HALF_NS) apb_clk = ~apb_clk;
  end

  // ==========================================================================
  // Table words
  // ==========================================================================
  // Every label word holds a live action, so a label that reaches the table
  // by a wrapped difference never gives a label miss by its action.

  function automatic logic [63:0] label_word(int index);
    logic [1:0]  action;
    logic [19:0] out_label;
    logic [8:0]  next_hop;
    action    = 2'(index % 3 + 1);
    out_label = 20'hA0000 + 20'(index);
    next_hop  = 9'(511 - index);
    return {33'd0, next_hop, out_label, action};
  endfunction

  function automatic logic [63:0] hop_word(int index);
    logic [19:0] push1;
    logic [19:0] push0;
    logic [1:0]  push_count;
    logic [7:0]  port;
    push1      = 20'h60000 + 20'(index);
    push0      = 20'h30000 + 20'(index);
    push_count = 2'(index % 4);
    port       = 8'(index) ^ 8'hC3;
    return {14'd0, push1, push0, push_count, port};
  endfunction

  // ==========================================================================
  // Results
  // ==========================================================================

  function automatic logic [95:0] make_result(logic [39:0] tag, logic [7:0] port, logic [1:0] count,
                                              logic [19:0] label1, logic [19:0] label0, logic [1:0] op,
                                              logic [3:0] status);
    return {tag, port, count, label1, label0, op, status};
  endfunction

  function automatic logic [95:0] route_result(logic [39:0] tag, logic [63:0] hop, logic [1:0] op);
    logic [1:0] count;
    count = hop[9:8] == 2'd3 ? 2'd2 : hop[9:8];
    return make_result(tag, hop[7:0], count, count == 2'd2 ? hop[49:30] : 20'd0,
                       count != 2'd0 ? hop[29:10] : 20'd0, op, 4'd0);
  endfunction

  // The difference is taken on whole integers, so it never wraps.
  function automatic logic [95:0] expected_result(logic [39:0] tag, logic [19:0] label, logic [19:0] base);
    int          offset;
    logic [63:0] word;
    logic [63:0] hop;
    bit          pushed;
    offset = int'(label) - int'(base);
    if (offset < 0 || offset >= LABEL_WORDS)
      return make_result(tag, 8'd0, 2'd0, 20'd0, 20'd0, 2'd0, 4'd1);
    word = label_word(offset);
    hop  = hop_word(int'(word[30:22]));
    case (word[1:0])
      2'd1: begin
        pushed = hop[9:8] != 2'd0;
        return make_result(tag, hop[7:0], pushed ? 2'd2 : 2'd1, pushed ? hop[29:10] : 20'd0, word[21:2],
                           2'd1, 4'd0);
      end
      2'd2:    return route_result(tag, hop, 2'd2);
      default: return route_result(tag, hop_word(int'(ROUTE_HOP)), 2'd3);
    endcase
  endfunction

  function automatic string show(logic [95:0] result);
    if (result[3:0] == 4'd1 && result[55:4] == '0)
      return "label miss";
    return $sformatf("status %0d op %0d port 0x%02x count %0d label0 0x%05x label1 0x%05x", result[3:0],
                     result[5:4], result[55:48], result[47:46], result[25:6], result[45:26]);
  endfunction

  function automatic string place(logic [19:0] label, logic [19:0] base);
    int offset;
    offset = int'(label) - int'(base);
    if (offset < 0)
      return $sformatf("below LABEL_BASE 0x%05x", base);
    if (offset >= LABEL_WORDS)
      return $sformatf("%0d above LABEL_BASE 0x%05x", offset, base);
    return $sformatf("at index 0x%03x of LABEL_BASE 0x%05x", offset, base);
  endfunction

  // ==========================================================================
  // Verdicts
  // ==========================================================================

  int labels;
  int failures;

  // A broken run ends at once with its own verdict. The wait after $finish
  // keeps the caller from going on, because Verilator stops a process only
  // where it waits.
  task automatic abort(input string reason);
    $display("FAIL: %s at %0.1f ns", reason, $realtime);
    $finish;
    #(APB_PERIOD_NS);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================
  // The bus is driven and sampled at falling apb_clk edges, as in the memory
  // test, since a setup phase driven at the rising edge reached the slice's
  // registers at the completing edge under Verilator's scheduling.

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    int waits;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < READY_LIMIT) begin
      @(negedge apb_clk);
      waits++;
    end
    if (apb_pready !== 1'b1)
      abort($sformatf("no apb_pready in %0d cycles from address 0x%03x", READY_LIMIT, address));
    if (apb_pslverr !== 1'b0)
      abort($sformatf("apb_pslverr on the write of 0x%08x to address 0x%03x", wdata, address));
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic write_word(input int number, input int address, input logic [63:0] data);
    apb_transfer(1'b1, ADDR_DATA_LO, data[31:0]);
    if (number != LEVEL0_TABLE)
      apb_transfer(1'b1, ADDR_DATA_HI, data[63:32]);
    apb_transfer(1'b1, ADDR_TABLE_CMD, {15'd0, 1'b0, 12'(address), 4'(number)});
  endtask

  // ==========================================================================
  // Key and result ports
  // ==========================================================================
  // Ports are driven and sampled at falling core_clk edges. key_ready and
  // res_valid are register outputs, so a value seen there holds at the next
  // rising edge. Each task first waits for a falling edge, since the APB
  // tasks return on apb_clk edges, and a key raised there could be dropped
  // again before any rising core_clk edge.

  task automatic return_credits(input int count);
    @(negedge core_clk);
    res_credit = 1'b1;
    repeat (count) @(negedge core_clk);
    res_credit = 1'b0;
  endtask

  task automatic lookup(input logic [111:0] key, output logic [95:0] result);
    int waits;
    @(negedge core_clk);
    key_data  = key;
    key_valid = 1'b1;
    waits = 0;
    while (key_ready !== 1'b1 && waits < RESULT_LIMIT) begin
      @(negedge core_clk);
      waits++;
    end
    if (key_ready !== 1'b1)
      abort($sformatf("no key_ready in %0d cycles", RESULT_LIMIT));
    @(negedge core_clk);
    key_valid = 1'b0;

    waits = 0;
    while (res_valid !== 1'b1 && waits < RESULT_LIMIT) begin
      @(negedge core_clk);
      waits++;
    end
    if (res_valid !== 1'b1)
      abort($sformatf("no result in %0d cycles for key 0x%028x", RESULT_LIMIT, key));
    result = res_data;
    return_credits(1);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  int inside_count;
  int inside_failed;
  int below_count;
  int below_failed;
  int above_count;
  int above_failed;

  task automatic check_label(input logic [19:0] label, input logic [19:0] base);
    logic [39:0] tag;
    logic [95:0] result;
    logic [95:0] expected;
    int          offset;
    bit          failed;
    tag = 40'(labels);
    labels++;
    lookup({tag, ROUTE_DEST, label, 18'd0, 1'b0, 1'b1}, result);
    expected = expected_result(tag, label, base);
    failed = result !== expected;
    if (result[95:56] !== tag)
      $display("FAIL label 0x%05x %s: result tag 0x%010x for key tag 0x%010x", label, place(label, base),
               result[95:56], tag);
    else if (failed)
      $display("FAIL label 0x%05x %s: %s, expected %s", label, place(label, base), show(result), show(expected));
    failures += failed;

    offset = int'(label) - int'(base);
    if (offset < 0) begin
      below_count++;
      below_failed += failed;
    end else if (offset >= LABEL_WORDS) begin
      above_count++;
      above_failed += failed;
    end else begin
      inside_count++;
      inside_failed += failed;
    end
  endtask

  // Labels from the base to 512 above it in 20 bits, then two below it
  task automatic check_base(input logic [19:0] base);
    inside_count  = 0;
    inside_failed = 0;
    below_count   = 0;
    below_failed  = 0;
    above_count   = 0;
    above_failed  = 0;
    @(negedge apb_clk);
    apb_transfer(1'b1, ADDR_LABEL_BASE, {12'd0, base});
    for (int step = 0; step <= LABEL_WORDS; step++)
      check_label(base + 20'(step), base);
    check_label(base - 20'd1, base);
    check_label(base - 20'd513, base);
    $display("LABEL_BASE 0x%05x: %0d of %0d inside, %0d of %0d below and %0d of %0d above failed", base,
             inside_failed, inside_count, below_failed, below_count, above_failed, above_count);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    core_rst_n  = 1'b0;
    apb_rst_n   = 1'b0;
    key_valid   = 1'b0;
    key_data    = '0;
    res_credit  = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;

    // Resets
    #(RESET_NS);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    @(negedge apb_clk);

    // Tables
    for (int index = 0; index < LABEL_WORDS; index++)
      write_word(LABEL_TABLE, index, label_word(index));
    for (int index = 0; index < LABEL_WORDS; index++)
      write_word(NEXTHOP_TABLE, index, hop_word(index));
    write_word(LEVEL0_TABLE, int'(ROUTE_DEST[31:24]), {54'd0, 1'b0, ROUTE_HOP});

    // Credits
    return_credits(CREDITS);

    // Labels
    for (int number = 0; number < BASES; number++)
      check_base(LABEL_BASES[number]);

    if (failures == 0)
      $display("PASS: %0d labels at %0d bases", labels, BASES);
    else
      $display("FAIL: %0d of %0d labels", failures, labels);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    abort("watchdog, the test did not finish");
  end

endmodule
