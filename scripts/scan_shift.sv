// ============================================================================
// scan_shift.sv : scan chain flush bench for the layout netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam real SHIFT_HALF  = 20.0;
  localparam int  PRBS_EXTRA  = 512;

  // ==========================================================================
  // Device
  // ==========================================================================
  logic               shift_clk;
  logic               core_rst_n;
  logic               apb_rst_n;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;
  wire                key_ready;
  wire                res_valid;
  wire  [95:0]        res_data;
  wire  [31:0]        apb_prdata;
  wire                apb_pready;
  wire                apb_pslverr;

  // Both clock pins run from the tester's one shift clock.
  deming_lpm dut (
    .core_clk    (shift_clk),
    .core_rst_n  (core_rst_n),
    .key_valid   (1'b0),
    .key_ready   (key_ready),
    .key_data    (112'd0),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_credit  (1'b0),
    .apb_clk     (shift_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Shift clock
  // ==========================================================================
  initial begin
    shift_clk = 1'b0;
    forever #(SHIFT_HALF) shift_clk = ~shift_clk;
  end

  // ==========================================================================
  // Shift sequence
  // ==========================================================================
  // Inputs change and outputs are sampled at the falling edge, so the bit
  // driven at falling edge n is seen at falling edge n plus the chain length.
  int          max_length;
  int          length      [CHAINS];
  int          ones_seen   [CHAINS];
  int          mismatches  [CHAINS];
  logic [31:0] lfsr        [CHAINS];
  bit          history     [CHAINS][$];
  bit          failed;

  function automatic logic [31:0] lfsr_step(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  task automatic shift_cycle(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(negedge shift_clk);
    seen    = scan_out;
    scan_in = bits;
  endtask

  initial begin
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] bits;
    int                cycle;
    int                found;
    int                prbs_cycles;

    if (!$value$plusargs("max_length=%d", max_length)) max_length = 8192;
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    scan_in    = '0;
    failed     = 1'b0;

    // Flush with zeros
    for (cycle = 0; cycle < max_length + 1; cycle++) shift_cycle('0, seen);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (seen[chain] !== 1'b0) begin
        $display("FAIL chain %0d: scan_out[%0d] is %b after %0d zeros", chain, chain, seen[chain], max_length);
        failed = 1'b1;
      end
    end

    // Walking one
    foreach (length[chain]) begin
      length[chain]    = -1;
      ones_seen[chain] = 0;
    end
    found = 0;
    for (cycle = 0; cycle <= max_length + 1 && found < CHAINS; cycle++) begin
      shift_cycle(cycle == 0 ? '1 : '0, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (seen[chain] === 1'b1) begin
          ones_seen[chain]++;
          if (length[chain] < 0) begin
            length[chain] = cycle;
            found++;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("FAIL chain %0d: walking 1 never reached scan_out[%0d] in %0d cycles", chain, chain, max_length + 1);
        failed = 1'b1;
      end
    end

    // Pseudo-random stream
    prbs_cycles = PRBS_EXTRA;
    foreach (length[chain]) begin
      if (length[chain] > 0 && length[chain] + PRBS_EXTRA > prbs_cycles) prbs_cycles = length[chain] + PRBS_EXTRA;
      lfsr[chain]       = 32'hACE1_0001 * (chain + 3);
      mismatches[chain] = 0;
      history[chain].delete();
    end
    for (cycle = 0; cycle < prbs_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain]  = lfsr_step(lfsr[chain]);
        bits[chain]  = lfsr[chain][0];
        history[chain].push_back(bits[chain]);
      end
      shift_cycle(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          if (seen[chain] !== history[chain][cycle - length[chain]]) mismatches[chain]++;
        end
      end
    end

    // Verdict by chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0) begin
        if (ones_seen[chain] != 1) begin
          $display("FAIL chain %0d: walking 1 seen %0d times at scan_out[%0d]", chain, ones_seen[chain], chain);
          failed = 1'b1;
        end
        if (mismatches[chain] != 0) begin
          $display("FAIL chain %0d: %0d of %0d pseudo-random bits wrong at scan_out[%0d]",
                   chain, mismatches[chain], prbs_cycles - length[chain], chain);
          failed = 1'b1;
        end
        $display("SIM chain %0d length %0d ones %0d mismatches %0d bits %0d",
                 chain, length[chain], ones_seen[chain], mismatches[chain], prbs_cycles - length[chain]);
      end
    end
    if (failed) $display("SIM FAIL");
    else        $display("SIM PASS");
    $finish;
  end

endmodule

// ============================================================================
// Clock gate model
// ============================================================================
// The Liberty reader leaves out integrated clock gates, so this one is
// written by hand. The enable is latched while the clock is low.
module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
