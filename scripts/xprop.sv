// ============================================================================
// xprop.sv : four-state reset bench for the synthesized netlist
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_HALF       = 4.0;
  localparam real APB_HALF        = 10.0;
  localparam real APB_PERIOD      = 20.0;
  localparam real APB_OFFSET      = 3.3;
  localparam real ASSERT_NS       = 2.0;
  localparam int  CORE_RESET_MIN  = 8;
  localparam int  APB_RESET_MIN   = 32;
  localparam int  CYCLES_AFTER    = 64;
  localparam int  OUTPUTS         = 4;

  // ==========================================================================
  // Device
  // ==========================================================================
  // Every input stays X until the resets are asserted.
  logic         core_clk;
  logic         apb_clk;
  logic         core_rst_n;
  logic         apb_rst_n;
  logic         key_valid;
  logic [111:0] key_data;
  logic         res_credit;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire          key_ready;
  wire          res_valid;
  wire  [95:0]  res_data;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [7:0]   scan_out;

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
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #(APB_OFFSET);
    forever #(APB_HALF) apb_clk = ~apb_clk;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  int  core_reset_cycles;
  int  apb_reset_cycles;
  real check_from;
  real check_to;

  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = CORE_RESET_MIN;
    if (!$value$plusargs("apb_reset_cycles=%d", apb_reset_cycles))   apb_reset_cycles  = APB_RESET_MIN;
    check_from = ASSERT_NS + CORE_RESET_MIN * APB_PERIOD;
    check_to   = ASSERT_NS + APB_PERIOD * ((core_reset_cycles > apb_reset_cycles ? core_reset_cycles : apb_reset_cycles)
                                           + CYCLES_AFTER);
    $display("resets asserted at %0.1f ns, core for %0d and APB for %0d apb_clk cycles",
             ASSERT_NS, core_reset_cycles, apb_reset_cycles);
    $display("outputs checked from %0.1f to %0.1f ns", check_from, check_to);

    #(ASSERT_NS);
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

    fork
      #(core_reset_cycles * APB_PERIOD) core_rst_n = 1'b1;
      #(apb_reset_cycles * APB_PERIOD)  apb_rst_n  = 1'b1;
    join
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  // Sampled every half nanosecond between clock edges, and on every change.
  string names   [OUTPUTS] = '{"key_ready", "res_valid", "apb_pready", "apb_pslverr"};
  int    unknown [OUTPUTS] = '{0, 0, 0, 0};
  real   first   [OUTPUTS];
  real   known   [OUTPUTS] = '{-1.0, -1.0, -1.0, -1.0};
  logic  value   [OUTPUTS];
  bit    window;

  assign value[0] = key_ready;
  assign value[1] = res_valid;
  assign value[2] = apb_pready;
  assign value[3] = apb_pslverr;

  task automatic sample();
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(value[index])) begin
        known[index] = -1.0;
        if (window) begin
          if (unknown[index] == 0) first[index] = $realtime;
          unknown[index]++;
        end
      end else if (known[index] < 0.0) begin
        known[index] = $realtime;
      end
    end
  endtask

  always @(key_ready or res_valid or apb_pready or apb_pslverr) sample();

  initial begin
    bit failed;

    window = 1'b0;
    #0.25;
    while ($realtime < check_to) begin
      window = $realtime >= check_from;
      sample();
      #0.5;
    end

    failed = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        $display("FAIL %s is %b at %0.2f ns (%0d unknown samples after reset acted)",
                 names[index], value[index], first[index], unknown[index]);
        failed = 1'b1;
      end else begin
        $display("%-12s known from %0.2f ns, %b at %0.1f ns", names[index], known[index], value[index], $realtime);
      end
    end
    if (failed) $display("XPROP FAIL");
    else        $display("XPROP PASS");
    $finish;
  end

endmodule
