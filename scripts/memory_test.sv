// ============================================================================
// memory_test.sv : march test of the nine tables over APB
// ============================================================================

`timescale 1ns/1ps

module memory_test_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [11:0] ADDR_DATA_LO   = 12'h004;
  localparam logic [11:0] ADDR_DATA_HI   = 12'h008;
  localparam logic [11:0] ADDR_TABLE_CMD = 12'h00C;

  localparam real CORE_HALF_NS   = 4.0;
  localparam real APB_HALF_NS    = 10.0;
  localparam real APB_PERIOD_NS  = 20.0;
  localparam real CORE_PERIOD_NS = 8.0;
  localparam real APB_OFFSET_NS  = 3.3;
  localparam real RESET_NS       = 40 * APB_PERIOD_NS + 1.0;
  localparam real WATCHDOG_NS    = 250_000_000.0;
  localparam int  READY_LIMIT    = 1000;
  localparam int  TABLES         = 9;
  localparam int  LEVEL0         = 1;
  localparam bit  UP             = 1'b0;
  localparam bit  DOWN           = 1'b1;

  localparam logic [63:0] BACKGROUNDS [6] = '{
    64'h5555_5555_5555_5555,
    64'h3333_3333_3333_3333,
    64'h0F0F_0F0F_0F0F_0F0F,
    64'h00FF_00FF_00FF_00FF,
    64'h0000_FFFF_0000_FFFF,
    64'h0000_0000_FFFF_FFFF
  };

  string table_names [TABLES] = '{"label", "first level", "node level 1", "node level 2", "node level 3",
                                  "node level 4", "node level 5", "node level 6", "next hop"};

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
  // Tables and words
  // ==========================================================================

  function automatic int table_words(int number);
    return number == LEVEL0 ? 256 : 512;
  endfunction

  function automatic int backgrounds(int number);
    return number == LEVEL0 ? 5 : 6;
  endfunction

  function automatic logic [63:0] data_mask(int number);
    return number == LEVEL0 ? 64'h0000_0000_7FFF_FFFF : 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  // Data bits with the even parity bit that the slice computes
  function automatic logic [63:0] stored_word(int number, logic [63:0] data);
    logic [63:0] word;
    word = data & data_mask(number);
    if (number == LEVEL0)
      word[31] = ^word;
    else
      word[63] = ^word;
    return word;
  endfunction

  function automatic logic [31:0] command_word(int number, int address, bit read);
    return {15'd0, read, 12'(address), 4'(number)};
  endfunction

  function automatic string hex_word(int number, logic [63:0] word);
    return number == LEVEL0 ? $sformatf("0x%08x", word[31:0]) : $sformatf("0x%016x", word);
  endfunction

  // ==========================================================================
  // Verdicts and figures
  // ==========================================================================

  int          reads;
  int          writes;
  int          miscompares;
  int          detail_limit = 10;
  logic [63:0] failing_bits [int];
  real         release_ns;
  int          write_cycles_min = 1 << 30;
  int          write_cycles_max;
  int          read_cycles_min  = 1 << 30;
  int          read_cycles_max;
  int          table_cycles [TABLES];
  int          table_operations [TABLES];

  // A broken run ends at once with its own verdict, since nothing after an
  // APB error or a hang can be trusted. The wait after $finish keeps the
  // caller from going on, because Verilator stops a process only where it
  // waits.
  task automatic abort(input string reason);
    $display("MEMTEST FAIL: %s at %0.1f ns", reason, $realtime);
    $finish;
    #(APB_PERIOD_NS);
  endtask

  function automatic string bit_list(logic [63:0] bits);
    string text;
    int    first;
    text  = "";
    first = -1;
    for (int index = 0; index <= 64; index++) begin
      if (index < 64 && bits[index % 64]) begin
        if (first < 0)
          first = index;
      end else if (first >= 0) begin
        if (text != "")
          text = {text, ","};
        if (first == index - 1)
          text = {text, $sformatf("%0d", first)};
        else
          text = {text, $sformatf("%0d-%0d", first, index - 1)};
        first = -1;
      end
    end
    return text;
  endfunction

  function automatic void miscompare(int number, int address, string element, logic [63:0] expected,
                                     logic [63:0] word);
    int key;
    miscompares++;
    if (miscompares <= detail_limit)
      $display("MEMTEST MISCOMPARE table %0d (%s) address 0x%03x element %s expected %s read %s",
               number, table_names[number], address, element, hex_word(number, expected), hex_word(number, word));
    key = number * 4096 + address;
    if (!failing_bits.exists(key))
      failing_bits[key] = '0;
    failing_bits[key] |= expected ^ word;
  endfunction

  // Cycles of one word operation, from the start of its first transfer
  function automatic void count_word(int number, real start_ns, bit write);
    int cycles;
    cycles = int'(($realtime - start_ns) / APB_PERIOD_NS);
    if (write) begin
      write_cycles_min = cycles < write_cycles_min ? cycles : write_cycles_min;
      write_cycles_max = cycles > write_cycles_max ? cycles : write_cycles_max;
      writes++;
    end else begin
      read_cycles_min = cycles < read_cycles_min ? cycles : read_cycles_min;
      read_cycles_max = cycles > read_cycles_max ? cycles : read_cycles_max;
      reads++;
    end
    table_cycles[number] += cycles;
    table_operations[number]++;
  endfunction

  task automatic report();
    real   elapsed_ns;
    string noun;
    elapsed_ns = $realtime - release_ns;
    noun = "words";
    if (failing_bits.num() == 1)
      noun = "word";
    $display("FIGURE memtest_core_cycles %0d", int'($floor(elapsed_ns / CORE_PERIOD_NS)));
    $display("FIGURE memtest_apb_cycles %0d", int'($floor(elapsed_ns / APB_PERIOD_NS)));
    $display("FIGURE memtest_time_us %0.3f", elapsed_ns / 1000.0);
    $display("FIGURE memtest_table_reads %0d", reads);
    $display("FIGURE memtest_table_writes %0d", writes);
    $display("FIGURE memtest_write_apb_cycles_min %0d", write_cycles_min);
    $display("FIGURE memtest_write_apb_cycles_max %0d", write_cycles_max);
    $display("FIGURE memtest_read_apb_cycles_min %0d", read_cycles_min);
    $display("FIGURE memtest_read_apb_cycles_max %0d", read_cycles_max);
    for (int number = 0; number < TABLES; number++)
      $display("FIGURE memtest_table%0d_apb_cycles_per_word %0.2f", number,
               real'(table_cycles[number]) / real'(table_operations[number]));

    foreach (failing_bits[key])
      $display("MEMTEST FAULT table %0d (%s) address 0x%03x bits %s", key / 4096, table_names[key / 4096],
               key % 4096, bit_list(failing_bits[key]));
    if (miscompares == 0)
      $display("MEMTEST PASS: %0d reads and %0d writes of %0d tables, no miscompare", reads, writes, TABLES);
    else
      $display("MEMTEST FAIL: %0d miscompares in %0d %s", miscompares, failing_bits.num(), noun);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================
  // The bus is driven and sampled at falling apb_clk edges. Driven at the
  // rising edge, the next setup phase reached the slice's registers at the
  // completing edge under Verilator's scheduling, and the staging writes were
  // lost. An apb_pready seen at a falling edge completes the transfer at the
  // next rising edge, and the next setup phase starts at the falling edge
  // after it.

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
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
    if (apb_pslverr !== 1'b0 && write)
      abort($sformatf("apb_pslverr on the write of 0x%08x to address 0x%03x", wdata, address));
    if (apb_pslverr !== 1'b0)
      abort($sformatf("apb_pslverr on the read of address 0x%03x", address));
    rdata = apb_prdata;
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  // ==========================================================================
  // Table commands
  // ==========================================================================
  // The parity bit is written inverted, so that every read also checks that
  // the slice stores the parity it computes and not the written bit.

  task automatic write_word(input int number, input int address, input logic [63:0] data);
    logic [31:0] unused;
    logic [63:0] written;
    real         start_ns;
    start_ns = $realtime;
    written = stored_word(number, data) ^ ~data_mask(number);
    apb_transfer(1'b1, ADDR_DATA_LO, written[31:0], unused);
    if (number != LEVEL0)
      apb_transfer(1'b1, ADDR_DATA_HI, written[63:32], unused);
    apb_transfer(1'b1, ADDR_TABLE_CMD, command_word(number, address, 1'b0), unused);
    count_word(number, start_ns, 1'b1);
  endtask

  task automatic read_word(input int number, input int address, input string element, input logic [63:0] data);
    logic [31:0] unused;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;
    real         start_ns;
    start_ns = $realtime;
    apb_transfer(1'b1, ADDR_TABLE_CMD, command_word(number, address, 1'b1), unused);
    apb_transfer(1'b0, ADDR_DATA_LO, 32'd0, low);
    high = 32'd0;
    if (number != LEVEL0)
      apb_transfer(1'b0, ADDR_DATA_HI, 32'd0, high);
    count_word(number, start_ns, 1'b0);
    expected = stored_word(number, data);
    if ({high, low} !== expected)
      miscompare(number, address, element, expected, {high, low});
  endtask

  // ==========================================================================
  // March elements
  // ==========================================================================

  function automatic int address_at(int number, int step, bit direction);
    return direction == DOWN ? table_words(number) - 1 - step : step;
  endfunction

  task automatic write_element(input int number, input logic [63:0] data);
    for (int step = 0; step < table_words(number); step++)
      write_word(number, step, data);
  endtask

  task automatic read_element(input int number, input string element, input logic [63:0] data);
    for (int step = 0; step < table_words(number); step++)
      read_word(number, step, element, data);
  endtask

  task automatic read_write_element(input int number, input string element, input bit direction,
                                    input logic [63:0] expected, input logic [63:0] data);
    int address;
    for (int step = 0; step < table_words(number); step++) begin
      address = address_at(number, step, direction);
      read_word(number, address, element, expected);
      write_word(number, address, data);
    end
  endtask

  task automatic background_element(input int number, input int index);
    string name;
    logic [63:0] pattern;
    name    = $sformatf("B%0d", index + 1);
    pattern = BACKGROUNDS[index];
    for (int address = 0; address < table_words(number); address++) begin
      write_word(number, address, pattern);
      read_word(number, address, {name, " rD"}, pattern);
      write_word(number, address, ~pattern);
      read_word(number, address, {name, " r~D"}, ~pattern);
    end
  endtask

  // ==========================================================================
  // Fault injection
  // ==========================================================================
  // A fault is written into the kit's behavioral model at every falling
  // core_clk edge, which lies after the model's write edge and before its
  // next read edge. The macro pins change only at rising edges, so a write
  // is seen on them at the falling edge before it and copied at the one
  // after it.

  typedef enum int {FAULT_NONE, FAULT_STUCK, FAULT_ADDRESS} fault_t;

  fault_t fault_kind    = FAULT_NONE;
  int     fault_table   = -1;
  int     fault_address = 0;
  int     fault_alias   = 0;
  int     fault_bit     = 0;
  int     fault_value   = 0;
  int     alias_written = -1;

`define MEMTEST_MODEL(INSTANCE) dut.INSTANCE.u_macro.i_SRAM_1P_behavioral_bm_bist
`define MEMTEST_FAULT_SITE(NUMBER, INSTANCE) \
  always @(negedge core_clk) begin \
    if (fault_table == NUMBER && fault_kind == FAULT_STUCK) \
      `MEMTEST_MODEL(INSTANCE).memory[fault_address][fault_bit] = fault_value[0]; \
    if (fault_table == NUMBER && fault_kind == FAULT_ADDRESS) begin \
      if (alias_written >= 0) \
        `MEMTEST_MODEL(INSTANCE).memory[alias_written == fault_address ? fault_alias : fault_address] = \
          `MEMTEST_MODEL(INSTANCE).memory[alias_written]; \
      alias_written = -1; \
      if (dut.INSTANCE.u_macro.A_MEN && dut.INSTANCE.u_macro.A_WEN \
          && (int'(dut.INSTANCE.u_macro.A_ADDR) == fault_address \
              || int'(dut.INSTANCE.u_macro.A_ADDR) == fault_alias)) \
        alias_written = int'(dut.INSTANCE.u_macro.A_ADDR); \
    end \
  end

  `MEMTEST_FAULT_SITE(0, u_label)
  `MEMTEST_FAULT_SITE(1, u_level0)
  `MEMTEST_FAULT_SITE(2, u_node1)
  `MEMTEST_FAULT_SITE(3, u_node2)
  `MEMTEST_FAULT_SITE(4, u_node3)
  `MEMTEST_FAULT_SITE(5, u_node4)
  `MEMTEST_FAULT_SITE(6, u_node5)
  `MEMTEST_FAULT_SITE(7, u_node6)
  `MEMTEST_FAULT_SITE(8, u_nexthop)

  task automatic read_fault();
    string kind;
    bit    valid;
    if (!$value$plusargs("fault=%s", kind)) begin
      $display("fault: none");
      return;
    end
    void'($value$plusargs("fault_table=%d", fault_table));
    void'($value$plusargs("fault_address=%h", fault_address));
    valid = fault_table >= 0 && fault_table < TABLES && fault_address >= 0
            && fault_address < table_words(fault_table);
    if (kind == "stuck") begin
      valid = valid && $value$plusargs("fault_bit=%d", fault_bit) && $value$plusargs("fault_value=%d", fault_value)
              && fault_bit >= 0 && fault_bit < (fault_table == LEVEL0 ? 32 : 64) && fault_value inside {0, 1};
      if (valid)
        $display("fault: table %0d (%s) address 0x%03x bit %0d stuck at %0d", fault_table, table_names[fault_table],
                 fault_address, fault_bit, fault_value);
      fault_kind = FAULT_STUCK;
    end else if (kind == "address") begin
      valid = valid && $value$plusargs("fault_alias=%h", fault_alias) && fault_alias >= 0
              && fault_alias < table_words(fault_table) && fault_alias != fault_address;
      if (valid)
        $display("fault: table %0d (%s) addresses 0x%03x and 0x%03x reach one word", fault_table,
                 table_names[fault_table], fault_address, fault_alias);
      fault_kind = FAULT_ADDRESS;
    end else begin
      valid = 1'b0;
    end
    if (!valid) begin
      fault_kind = FAULT_NONE;
      abort($sformatf("fault plusargs not understood (+fault=%s)", kind));
    end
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
    void'($value$plusargs("details=%d", detail_limit));
    read_fault();

    // Resets
    #(RESET_NS);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    release_ns = $realtime;
    @(negedge apb_clk);

    // M0
    for (int number = 0; number < TABLES; number++)
      write_element(number, '0);

    // March C-
    for (int number = 0; number < TABLES; number++) begin
      read_write_element(number, "M1 r0", UP, '0, '1);
      read_write_element(number, "M2 r1", UP, '1, '0);
      read_write_element(number, "M3 r0", DOWN, '0, '1);
      read_write_element(number, "M4 r1", DOWN, '1, '0);
      read_element(number, "M5 r0", '0);
    end

    // Backgrounds
    for (int number = 0; number < TABLES; number++)
      for (int index = 0; index < backgrounds(number); index++)
        background_element(number, index);

    // Final read
    for (int number = 0; number < TABLES; number++)
      read_element(number, "F r~D", ~BACKGROUNDS[backgrounds(number) - 1]);

    report();
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    abort("watchdog, the test did not finish");
  end

endmodule
