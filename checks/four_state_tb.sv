// ------------------------------------------------------------------
// four_state_tb.sv
// Known control outputs after reset from an unknown start
// ------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS   = 7.52;
  localparam int  CORE_RESET  = 8;
  localparam int  AXI_RESET   = 4;
  localparam int  SETTLE      = 6;
  localparam int  CYCLES      = 400;
  localparam int  CORE_REPEAT = 150;
  localparam int  AXI_REPEAT  = 260;

  // ==================================================================
  // Ports of the design
  // ==================================================================

  `include "checks/kasolite_ras_ports.svh"

  // ==================================================================
  // Clocks
  // ==================================================================

  // The first rising edge of clk_core comes at three quarters of a
  // period, so a reset released after a whole number of periods moves
  // a quarter period after an edge. clk_axi rises on every other
  // rising edge of clk_core.
  initial begin : clock_generator
    clk_core = 1'b0;
    clk_axi  = 1'b0;
    #(PERIOD_NS * 0.75);
    forever begin
      clk_core = 1'b1;
      clk_axi  = ~clk_axi;
      #(PERIOD_NS / 2.0);
      clk_core = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  int cycle;

  initial cycle = 0;
  always @(posedge clk_core) cycle = cycle + 1;

  // ==================================================================
  // Idle inputs and resets
  // ==================================================================

  initial begin : idle_inputs
    dft_se      = 1'b0;
    dft_tm      = 1'b0;
    dft_si      = '0;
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
  end

  // Both resets start low for their minimum time of 60.16 ns, then each
  // is pulsed once more on its own while the other domain runs.
  int core_released;
  int axi_released;

  initial begin : core_reset
    rst_core_n = 1'b0;
    #(PERIOD_NS * CORE_RESET);
    rst_core_n    = 1'b1;
    core_released = cycle;
    wait (cycle == CORE_REPEAT);
    #(PERIOD_NS / 4.0);
    rst_core_n = 1'b0;
    #(PERIOD_NS * CORE_RESET);
    rst_core_n = 1'b1;
  end

  initial begin : axi_reset
    rst_axi_n = 1'b0;
    #(PERIOD_NS * 2 * AXI_RESET);
    rst_axi_n    = 1'b1;
    axi_released = cycle;
    wait (cycle == AXI_REPEAT);
    @(posedge clk_axi);
    #(PERIOD_NS / 4.0);
    rst_axi_n = 1'b0;
    #(PERIOD_NS * 2 * AXI_RESET);
    rst_axi_n = 1'b1;
  end

  // ==================================================================
  // Monitors
  // ==================================================================

  localparam int OUTPUTS = 11;

  string names [OUTPUTS] = '{
    "trap_ready", "beam_valid", "beam_data", "axi_awready", "axi_wready", "axi_bvalid",
    "axi_bresp", "axi_arready", "axi_rvalid", "axi_rresp", "irq"
  };

  int first_bad [OUTPUTS];
  int bad_count [OUTPUTS];
  string first_value [OUTPUTS];

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      first_bad[index] = -1;
      bad_count[index] = 0;
    end
  end

  task automatic judge(input int index, input bit good, input string value);
    if (good) return;
    if (first_bad[index] < 0) begin
      first_bad[index]   = cycle;
      first_value[index] = value;
    end
    bad_count[index]++;
  endtask

  // Samples at the falling edge of clk_core, half a period away from
  // every register update.
  always @(negedge clk_core) begin
    bit core_on;
    bit axi_on;
    core_on = core_released > 0 && cycle >= core_released + SETTLE;
    axi_on  = axi_released > 0 && cycle >= axi_released + 2 * SETTLE;
    if (core_on) begin
      judge(0, !$isunknown(trap_ready), $sformatf("%b", trap_ready));
      judge(1, !$isunknown(beam_valid), $sformatf("%b", beam_valid));
      judge(2, beam_valid !== 1'b0 || beam_data === '0, $sformatf("%h", beam_data));
    end
    if (axi_on) begin
      judge(3, !$isunknown(axi_awready), $sformatf("%b", axi_awready));
      judge(4, !$isunknown(axi_wready), $sformatf("%b", axi_wready));
      judge(5, !$isunknown(axi_bvalid), $sformatf("%b", axi_bvalid));
      judge(6, !$isunknown(axi_bresp), $sformatf("%b", axi_bresp));
      judge(7, !$isunknown(axi_arready), $sformatf("%b", axi_arready));
      judge(8, !$isunknown(axi_rvalid), $sformatf("%b", axi_rvalid));
      judge(9, !$isunknown(axi_rresp), $sformatf("%b", axi_rresp));
    end
    if (core_on && axi_on) judge(10, !$isunknown(irq), $sformatf("%b", irq));
  end

  // ==================================================================
  // Run
  // ==================================================================

  initial begin : run
    int failures;
    wait (cycle == CYCLES);
    @(negedge clk_core);
    #1;

    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (first_bad[index] >= 0) begin
        failures++;
        if (index == 2) begin
          $error("FOUR STATE FAIL: beam_data is %s while beam_valid is low, from cycle %0d (%0d cycles)",
                 first_value[index], first_bad[index], bad_count[index]);
        end else begin
          $error("FOUR STATE FAIL: %s is %s at cycle %0d (%0d cycles)",
                 names[index], first_value[index], first_bad[index], bad_count[index]);
        end
      end
    end

    if (failures == 0) begin
      $display("FOUR STATE PASS: %0d outputs known over %0d cycles, resets released at cycles %0d and %0d",
               OUTPUTS, CYCLES, core_released, axi_released);
    end else begin
      $display("FOUR STATE END: %0d of %0d outputs fail", failures, OUTPUTS);
    end
    $finish;
  end

endmodule
