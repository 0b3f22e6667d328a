// ------------------------------------------------------------------
// scan_shift_tb.sv
// Shift-mode pass through every scan chain
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 8;
  localparam int  MAX_SHIFTS = 4096;
  localparam real PERIOD_NS  = 40.0;

  // ==================================================================
  // Ports of the design
  // ==================================================================

  `include "checks/kasolite_ras_ports.svh"

  // ==================================================================
  // Clocks
  // ==================================================================

  // Chain 7 shifts on clk_axi and the others on clk_core.
  localparam bit [CHAINS-1:0] ON_AXI = 8'b1000_0000;

  // With +axi_every=1 both clocks rise together every 40 ns, as the
  // shift-mode constraints define them. With +axi_every=2 clk_axi rises
  // on every other rising edge of clk_core, as in function, so a flop
  // on the wrong clock changes the length or the data of its chain.
  int axi_every;

  initial begin : clock_generator
    clk_core = 1'b0;
    clk_axi  = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk_core = 1'b1;
      clk_axi  = axi_every == 1 ? 1'b1 : ~clk_axi;
      #(PERIOD_NS / 2.0);
      clk_core = 1'b0;
      if (axi_every == 1) clk_axi = 1'b0;
    end
  end

  // ==================================================================
  // Settings and chain lengths
  // ==================================================================

  int expected_length [CHAINS];
  int margin;
  int core_edges;

  // Runs at time 0, before the clock generator first reads axi_every.
  function automatic void read_settings();
    int needed;
    core_edges = 0;
    if (!$value$plusargs("axi_every=%d", axi_every)) axi_every = 1;
    if (axi_every != 1 && axi_every != 2) begin
      $fatal(1, "SCAN SHIFT FAIL: axi_every is %0d, not 1 or 2", axi_every);
    end
    if (!$value$plusargs("margin=%d", margin)) margin = 256;
    if (margin < 16) $fatal(1, "SCAN SHIFT FAIL: a margin of %0d shifts is too short", margin);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), expected_length[chain])) begin
        $fatal(1, "SCAN SHIFT FAIL: no length given for chain %0d", chain);
      end
      if (expected_length[chain] < 1) begin
        $fatal(1, "SCAN SHIFT FAIL: chain %0d has length %0d", chain, expected_length[chain]);
      end
      needed = (expected_length[chain] + margin) * (ON_AXI[chain] ? axi_every : 1);
      if (needed > core_edges) core_edges = needed;
    end
    if (core_edges >= MAX_SHIFTS) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d shifts exceed the testbench's %0d", core_edges, MAX_SHIFTS);
    end
  endfunction

  // ==================================================================
  // Shift
  // ==================================================================

  // sent[c][k] is applied before shift k + 1 of chain c, and
  // observed[c][m] is dft_so[c] after shift m, so a chain of L flops
  // gives observed[c][m] == sent[c][m - L].
  bit   sent     [CHAINS][MAX_SHIFTS];
  logic observed [CHAINS][MAX_SHIFTS];
  int   shifts   [CHAINS];

  task automatic drive_idle();
    // The resets are held low because test mode alone must keep them released.
    rst_core_n  = 1'b0;
    rst_axi_n   = 1'b0;
    dft_se      = 1'b1;
    dft_tm      = 1'b1;
    trap_valid  = 1'b0;
    trap_data   = '0;
    scan_start  = 1'b0;
    axi_awaddr  = '0;
    axi_awvalid = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    axi_araddr  = '0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
  endtask

  task automatic apply_bit(input int chain);
    sent[chain][shifts[chain]] = $urandom_range(1, 0);
    dft_si[chain]              = sent[chain][shifts[chain]];
  endtask

  // Inputs change and outputs are sampled a quarter period after each
  // rising edge of clk_core. clk_axi is high then only if it has just
  // risen.
  task automatic shift_all();
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifts[chain] = 0;
      apply_bit(chain);
    end
    for (int edge_count = 1; edge_count <= core_edges; edge_count++) begin
      @(posedge clk_core);
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!ON_AXI[chain] || clk_axi === 1'b1) begin
          shifts[chain]++;
          observed[chain][shifts[chain]] = dft_so[chain];
          apply_bit(chain);
        end
      end
    end
  endtask

  // ==================================================================
  // Judgement
  // ==================================================================

  function automatic bit follows(int chain, int delay, bit inverted);
    for (int shift = delay; shift <= shifts[chain]; shift++) begin
      if (observed[chain][shift] !== (sent[chain][shift - delay] ^ inverted)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // The last shifts of dft_so, to tell a stuck output from a wrong one.
  function automatic string tail_state(int chain);
    int known_zero;
    int known_one;
    int unknown;
    known_zero = 0;
    known_one  = 0;
    unknown    = 0;
    for (int shift = shifts[chain] - margin + 1; shift <= shifts[chain]; shift++) begin
      case (observed[chain][shift])
        1'b0:    known_zero++;
        1'b1:    known_one++;
        default: unknown++;
      endcase
    end
    if (unknown == margin)    return "stays unknown";
    if (known_zero == margin) return "stays 0";
    if (known_one == margin)  return "stays 1";
    return "";
  endfunction

  function automatic string diagnose(int chain);
    string stuck;
    int    expected;
    expected = expected_length[chain];
    stuck    = tail_state(chain);
    if (stuck != "") return $sformatf("does not shift, dft_so[%0d] %s", chain, stuck);
    if (follows(chain, expected, 1'b1)) return $sformatf("inverts, %0d flops", expected);

    // A chain that keeps the data but has the wrong length.
    for (int delay = 1; delay <= shifts[chain] - margin / 2; delay++) begin
      if (follows(chain, delay, 1'b0)) return $sformatf("has %0d flops, not %0d", delay, expected);
      if (follows(chain, delay, 1'b1)) return $sformatf("inverts and has %0d flops, not %0d", delay, expected);
    end

    for (int shift = expected; shift <= shifts[chain]; shift++) begin
      if (observed[chain][shift] !== sent[chain][shift - expected]) begin
        return $sformatf("loses the sequence, first wrong bit at shift %0d (dft_so[%0d] = %b)",
                         shift, chain, observed[chain][shift]);
      end
    end
    return "fails for no known reason";
  endfunction

  // ==================================================================
  // Run
  // ==================================================================

  initial begin : run
    int failures;
    read_settings();
    drive_idle();
    shift_all();

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (follows(chain, expected_length[chain], 1'b0)) begin
        $display("chain %0d  %s  %5d flops  %0d bits through unchanged", chain,
                 ON_AXI[chain] ? "clk_axi " : "clk_core", expected_length[chain],
                 shifts[chain] - expected_length[chain] + 1);
      end else begin
        failures++;
        $error("SCAN SHIFT FAIL: chain %0d %s", chain, diagnose(chain));
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains at their stitched lengths, %s", CHAINS,
               axi_every == 1 ? "clocks together" : "clk_axi at half rate");
    end else begin
      $display("SCAN SHIFT END: %0d of %0d chains fail", failures, CHAINS);
    end
    $finish;
  end

endmodule
