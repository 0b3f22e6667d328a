// ------------------------------------------------------------------
// coverage_exact_tb.sv
// Rendered segments against the exactly rounded area
// ------------------------------------------------------------------

`timescale 1ns/1ps

module coverage_exact_tb;

  localparam real PERIOD_NS    = 7.52;
  localparam int  CORE_RESET   = 8;
  localparam int  STROBE_EVERY = 600;
  localparam int  MAX_WORDS    = 65536;
  localparam int  MAX_SEGMENTS = 64;
  localparam int  COLUMNS      = 512;
  localparam int  WATCHDOG     = 20000;
  localparam int  SHOWN        = 12;

  // ==================================================================
  // Ports of the design
  // ==================================================================

  `include "checks/kasolite_ras_ports.svh"

  // ==================================================================
  // Clocks and resets
  // ==================================================================

  // clk_axi rises on every other rising edge of clk_core.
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

  initial begin : idle_inputs
    dft_se      = 1'b0;
    dft_tm      = 1'b0;
    dft_si      = '0;
    axi_awaddr  = '0;
    axi_awvalid = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b1;
    axi_araddr  = '0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    rst_core_n  = 1'b0;
    rst_axi_n   = 1'b0;
    #(PERIOD_NS * CORE_RESET);
    rst_core_n  = 1'b1;
    rst_axi_n   = 1'b1;
  end

  // ==================================================================
  // Vectors
  // ==================================================================

  logic [127:0] link_words [MAX_WORDS];
  logic [63:0]  expected   [MAX_SEGMENTS * COLUMNS];
  logic [63:0]  formula    [MAX_SEGMENTS * COLUMNS];
  logic [31:0]  sizes      [2];
  string        cases;
  string        reference;
  int           word_count;
  int           segment_count;

  initial begin : load
    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "COVERAGE FAIL: no +cases=FOLDER");
    end
    if (!$value$plusargs("expect=%s", reference)) begin
      reference = "exact";
    end
    if (reference != "exact" && reference != "formula") begin
      $fatal(1, "COVERAGE FAIL: +expect=%s is neither exact nor formula", reference);
    end
    $readmemh({cases, "/sizes.hex"}, sizes);
    $readmemh({cases, "/link.hex"}, link_words);
    $readmemh({cases, "/", reference, ".hex"}, expected);
    $readmemh({cases, "/formula.hex"}, formula);
    word_count    = sizes[0];
    segment_count = sizes[1];
    if (word_count <= 0 || word_count > MAX_WORDS || segment_count <= 0 || segment_count > MAX_SEGMENTS) begin
      $fatal(1, "COVERAGE FAIL: %0d words and %0d segments in %s/sizes.hex", word_count, segment_count, cases);
    end
  end

  // ==================================================================
  // Link and strobes
  // ==================================================================

  initial begin : link_driver
    trap_valid = 1'b0;
    trap_data  = '0;
    wait (rst_core_n === 1'b1);
    repeat (8) @(posedge clk_core);
    for (int index = 0; index < word_count; index++) begin
      #1;
      trap_valid = 1'b1;
      trap_data  = link_words[index];
      @(posedge clk_core);
      while (trap_ready !== 1'b1) @(posedge clk_core);
    end
    #1;
    trap_valid = 1'b0;
  end

  // Passes drain the buffers, so that every segment finds one to render into.
  initial begin : strobes
    scan_start = 1'b0;
    wait (rst_core_n === 1'b1);
    forever begin
      repeat (STROBE_EVERY) @(posedge clk_core);
      #1;
      scan_start = 1'b1;
      @(posedge clk_core);
      #1;
      scan_start = 1'b0;
    end
  end

  // ==================================================================
  // Segment contents
  // ==================================================================

  function automatic logic [63:0] stored_word(int buffer, int column);
    int word;
    word = column / 2;
    case ({buffer[1:0], column[0]})
      3'b000:  return dut.u_seg0.u_even.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      3'b001:  return dut.u_seg0.u_odd.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      3'b010:  return dut.u_seg1.u_even.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      3'b011:  return dut.u_seg1.u_odd.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      3'b100:  return dut.u_seg2.u_even.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      3'b101:  return dut.u_seg2.u_odd.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      default: return 'x;
    endcase
  endfunction

  int checked;
  int compared;
  int differing;
  int formula_differing;
  int worst;
  int shown;

  task automatic check_segment(int segment, int buffer);
    for (int column = 0; column < COLUMNS; column++) begin
      logic [63:0] stored;
      logic [63:0] wanted;
      logic [63:0] model;
      stored = stored_word(buffer, column);
      wanted = expected[segment * COLUMNS + column];
      model  = formula[segment * COLUMNS + column];
      for (int row = 0; row < 8; row++) begin
        int design_code;
        int wanted_code;
        design_code = stored[8*row +: 8];
        wanted_code = wanted[8*row +: 8];
        if (wanted_code != 0 || design_code != 0) begin
          compared++;
        end
        if ($isunknown(stored[8*row +: 8]) || design_code != wanted_code) begin
          differing++;
          if (!$isunknown(stored[8*row +: 8]) && (design_code - wanted_code > worst || wanted_code - design_code > worst)) begin
            worst = (design_code > wanted_code) ? design_code - wanted_code : wanted_code - design_code;
          end
          if (shown < SHOWN) begin
            shown++;
            $display("COVERAGE FAIL: segment %0d column %0d row %0d: %s code %0d, design %h", segment, column, row,
                     reference, wanted_code, stored[8*row +: 8]);
          end
        end
        if (stored[8*row +: 8] !== model[8*row +: 8]) begin
          formula_differing++;
        end
      end
    end
  endtask

  initial begin : monitor
    int last_progress;
    checked       = 0;
    compared      = 0;
    differing     = 0;
    formula_differing = 0;
    worst         = 0;
    shown         = 0;
    wait (rst_core_n === 1'b1);
    last_progress = cycle;
    while (checked < segment_count) begin
      @(negedge clk_core);
      if (dut.seg_done === 1'b1) begin
        int buffer;
        buffer = dut.render_buf;
        repeat (4) @(negedge clk_core);
        check_segment(checked, buffer);
        checked++;
        last_progress = cycle;
      end
      if (cycle - last_progress > WATCHDOG) begin
        $display("COVERAGE FAIL: no segment finished in %0d cycles, %0d of %0d checked", WATCHDOG, checked, segment_count);
        $finish;
      end
    end

    if (formula_differing != 0) begin
      $display("COVERAGE FAIL: %0d pixels differ from the model's codes", formula_differing);
    end
    if (differing != 0) begin
      $display("COVERAGE FAIL: %0d of %0d pixels differ from the %s codes, by up to %0d", differing, compared,
               reference, worst);
    end else if (formula_differing == 0) begin
      $display("COVERAGE PASS: %0d segments, %0d pixels with a code equal the %s codes", checked, compared, reference);
    end
    $finish;
  end

endmodule
