// ------------------------------------------------------------------
// kasolite_ras_tb.sv
// Self-checking top-level testbench of Kasolite-RAS
// ------------------------------------------------------------------

`timescale 1ns/1ps

module kasolite_ras_tb;

  import kasolite_ras_tb_pkg::*;

  // ==================================================================
  // Ports of the design
  // ==================================================================

  logic         clk_core;
  logic         clk_axi;
  logic         rst_core_n;
  logic         rst_axi_n;
  logic         trap_valid;
  logic         trap_ready;
  logic [127:0] trap_data;
  logic         scan_start;
  logic         beam_valid;
  logic [47:0]  beam_data;
  logic [11:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         irq;
  logic         dft_se;
  logic         dft_tm;
  logic [7:0]   dft_si;
  logic [7:0]   dft_so;

  kasolite_ras dut (
    .clk_core    (clk_core),
    .clk_axi     (clk_axi),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .trap_valid  (trap_valid),
    .trap_ready  (trap_ready),
    .trap_data   (trap_data),
    .scan_start  (scan_start),
    .beam_valid  (beam_valid),
    .beam_data   (beam_data),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .irq         (irq),
    .dft_se      (dft_se),
    .dft_tm      (dft_tm),
    .dft_si      (dft_si),
    .dft_so      (dft_so)
  );

  // ==================================================================
  // Run settings
  // ==================================================================

  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         quarter_ns;

  function automatic real read_period();
    real value;
    value = 7.52;
    if (!$value$plusargs("period_ns=%f", value)) value = 7.52;
    return value;
  endfunction

  // ==================================================================
  // Clocks
  // ==================================================================

  // clk_axi rises on every other rising edge of clk_core, as the
  // divider outside the block makes it.
  initial begin : clock_generator
    real half;
    half     = read_period() / 2.0;
    clk_core = 1'b0;
    clk_axi  = 1'b0;
    forever begin
      #(half);
      clk_core = 1'b1;
      clk_axi  = ~clk_axi;
      #(half);
      clk_core = 1'b0;
    end
  end

  // ==================================================================
  // Cycle and reset bookkeeping
  // ==================================================================

  int core_edge;
  int core_edges_released;
  int core_edges_in_reset;
  int axi_edges_released;
  bit judge_core;
  bit judge_axi;

  initial begin
    core_edge           = 0;
    core_edges_released = 0;
    core_edges_in_reset = 0;
    axi_edges_released  = 0;
    judge_core          = 1'b0;
    judge_axi           = 1'b0;
  end

  always @(posedge clk_core) begin
    core_edge = core_edge + 1;
    if (rst_core_n === 1'b1) begin
      core_edges_in_reset = 0;
      if (core_edges_released < 1000000) core_edges_released = core_edges_released + 1;
    end else begin
      core_edges_released = 0;
      if (core_edges_in_reset < 1000000) core_edges_in_reset = core_edges_in_reset + 1;
    end
  end

  always @(posedge clk_axi) begin
    if (rst_axi_n === 1'b1) begin
      if (axi_edges_released < 1000000) axi_edges_released = axi_edges_released + 1;
    end else begin
      axi_edges_released = 0;
    end
  end

  // Every stimulus changes a quarter period after a rising edge of
  // clk_core, and the monitors sample at the falling edge, so neither
  // races the design's registers in any simulator or netlist.
  task automatic core_step();
    @(posedge clk_core);
    #(quarter_ns);
  endtask

  task automatic core_steps(input int count);
    for (int step = 0; step < count; step++) core_step();
  endtask

  task automatic axi_step();
    @(posedge clk_axi);
    #(quarter_ns);
  endtask

  task automatic axi_align();
    if (!(clk_axi === 1'b1 && clk_core === 1'b1)) axi_step();
  endtask

  task automatic core_align();
    if (clk_core !== 1'b1) core_step();
  endtask

  // ==================================================================
  // Random numbers
  // ==================================================================

  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_next() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [127:0] random_word128();
    return {random_next(), random_next(), random_next(), random_next()};
  endfunction

  // ==================================================================
  // Scoreboard
  // ==================================================================

  int checks_passed;
  int checks_failed;
  bit run_over;
  bit finish_requested;
  int render_figure;
  bit print_render_figure;

  initial begin
    checks_passed       = 0;
    checks_failed       = 0;
    run_over            = 1'b0;
    finish_requested    = 1'b0;
    render_figure       = 0;
    print_render_figure = 1'b0;
  end

  function automatic void check(input bit good, input string message);
    if (run_over) return;
    if (good) begin
      checks_passed++;
      return;
    end
    checks_failed++;
    if (checks_failed <= 60) $display("ERROR cycle %0d (%0t): %s", core_edge, $realtime, message);
    if (checks_failed >= 200) finish_requested = 1'b1;
  endfunction

  function automatic void fault(input string message);
    check(1'b0, message);
  endfunction

  function automatic void note(input string message);
    $display("cycle %0d: %s", core_edge, message);
  endfunction

  // ==================================================================
  // Configuration shadow
  // ==================================================================

  logic [7:0]  shadow_order;
  logic [3:0]  shadow_dir;
  logic [7:0]  shadow_cfg [PASSES];
  logic [3:0]  shadow_irq_enable;
  int          irq_enable_edge;
  logic [63:0] gain_shadow [256];
  bit          gain_known [256];
  int          model_segments_started;
  int          segments_known;
  bit          auto_wait_segments;

  initial auto_wait_segments = 1'b1;

  function automatic void shadow_axi_reset();
    shadow_order      = 8'hE4;
    shadow_dir        = 4'd0;
    shadow_irq_enable = 4'd0;
    irq_enable_edge   = core_edge;
    for (int pass = 0; pass < PASSES; pass++) shadow_cfg[pass] = 8'd0;
  endfunction

  function automatic logic [31:0] strobe_merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobes);
    logic [31:0] merged;
    merged = old_value;
    for (int lane = 0; lane < 4; lane++)
      if (strobes[lane]) merged[8*lane +: 8] = data[8*lane +: 8];
    return merged;
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
    logic [11:0] word_address;
    int          gain_index;
    logic [31:0] merged;
    word_address = {address[11:2], 2'b00};
    if (word_address >= REG_GAIN) begin
      gain_index = int'((word_address - REG_GAIN) >> 3);
      if (word_address[2]) begin
        merged = strobe_merge(gain_shadow[gain_index][63:32], data, strobes);
        gain_shadow[gain_index][63:32] = merged;
      end else begin
        merged = strobe_merge(gain_shadow[gain_index][31:0], data, strobes);
        gain_shadow[gain_index][31:0] = merged;
      end
      return;
    end
    case (word_address)
      REG_PASS_ORDER: shadow_order = strobe_merge({24'd0, shadow_order}, data, strobes) & 32'hFF;
      REG_PASS_DIR:   shadow_dir   = strobe_merge({28'd0, shadow_dir}, data, strobes) & 32'hF;
      REG_IRQ_ENABLE: begin
        shadow_irq_enable = strobe_merge({28'd0, shadow_irq_enable}, data, strobes) & 32'hF;
        irq_enable_edge   = core_edge;
      end
      default: begin
        if (word_address >= REG_PASS_CFG0 && word_address < REG_PASS_CFG0 + 16)
          shadow_cfg[(word_address - REG_PASS_CFG0) >> 2] =
            strobe_merge({24'd0, shadow_cfg[(word_address - REG_PASS_CFG0) >> 2]}, data, strobes) & 32'hFF;
      end
    endcase
  endfunction

  // ==================================================================
  // Beam monitor
  // ==================================================================

  logic [47:0] expected_words [$];
  logic [47:0] captured_words [$];
  bit          capture_enable;
  int          strobe_edges [$];
  int          pass_words;
  int          pass_start_edge;
  int          passes_seen;
  int          beam_words_seen;
  int          latency_measured;
  bit          latency_mixed;
  int          link_transfers;

  typedef struct packed {
    int         segment;
    int         position;
    int         pass;
    logic       reverse;
    int         latency;
  } pass_record_t;

  // Each strobe that is expected to play labels its pass, in order.
  pass_record_t pass_labels [$];
  pass_record_t pass_records [$];
  int           segments_labelled;

  initial begin
    capture_enable    = 1'b0;
    pass_words        = 0;
    pass_start_edge   = -100000;
    passes_seen       = 0;
    beam_words_seen   = 0;
    latency_measured  = -1;
    latency_mixed     = 1'b0;
    link_transfers    = 0;
    segments_labelled = 0;
  end

  function automatic void label_pass(input int position, input int pass, input bit reverse);
    pass_record_t label;
    if (position == 0) segments_labelled++;
    label.segment  = segments_labelled - 1;
    label.position = position;
    label.pass     = pass;
    label.reverse  = reverse;
    label.latency  = -1;
    pass_labels.push_back(label);
  endfunction

  function automatic void pass_started(input int first_edge);
    int           latency;
    int           latest;
    pass_record_t record;
    latency = -1;
    latest  = -1;
    foreach (strobe_edges[index]) begin
      if (strobe_edges[index] == first_edge - BEAM_LATENCY) latency = BEAM_LATENCY;
      if (strobe_edges[index] < first_edge && strobe_edges[index] > latest) latest = strobe_edges[index];
    end
    if (latency < 0) latency = (latest >= 0) ? first_edge - latest : -1;
    check(latency == BEAM_LATENCY,
          $sformatf("pass %0d starts at edge %0d with latency %0d, expected %0d",
                    passes_seen, first_edge, latency, BEAM_LATENCY));
    check(first_edge - pass_start_edge >= PASS_CYCLES,
          $sformatf("pass %0d starts %0d cycles after the previous one", passes_seen,
                    first_edge - pass_start_edge));
    if (latency_measured < 0) latency_measured = latency;
    else if (latency != latency_measured) latency_mixed = 1'b1;
    if (pass_labels.size() > 0) begin
      record = pass_labels.pop_front();
    end else begin
      record          = '0;
      record.segment  = -1;
      record.position = -1;
      record.pass     = -1;
    end
    record.latency = latency;
    pass_records.push_back(record);
    pass_start_edge = first_edge;
    passes_seen++;
    while (strobe_edges.size() > 0 && strobe_edges[0] < first_edge - 4 * PASS_CYCLES)
      void'(strobe_edges.pop_front());
  endfunction

  function automatic void beam_word_seen();
    logic [47:0] expected;
    if (pass_words == 0 || pass_words == PASS_CYCLES) begin
      pass_started(core_edge);
      pass_words = 0;
    end
    pass_words++;
    beam_words_seen++;
    if (capture_enable) begin
      captured_words.push_back(beam_data);
      return;
    end
    if (expected_words.size() == 0) begin
      fault($sformatf("beam word %h of pass %0d word %0d was not expected",
                      beam_data, passes_seen - 1, pass_words - 1));
      return;
    end
    expected = expected_words.pop_front();
    if (beam_data !== expected) begin
      fault($sformatf("beam word: pass %0d word %0d expected %h got %h",
                      passes_seen - 1, pass_words - 1, expected, beam_data));
    end else begin
      checks_passed++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (judge_core && !run_over) core_monitor();
  end

  function automatic void core_monitor();
    bit port_reset;
    bit data_exempt;
    port_reset  = (rst_core_n !== 1'b1) || (core_edges_released < 2);
    data_exempt = (rst_core_n !== 1'b1) && (core_edges_in_reset < 3);

    if (rst_core_n === 1'b1 && core_edges_released >= 2) begin
      if ($isunknown(trap_ready)) fault("trap_ready is unknown");
      if ($isunknown(beam_valid)) fault("beam_valid is unknown");
    end
    if (port_reset) begin
      if (trap_ready !== 1'b0) fault("trap_ready is not low in the core reset");
      if (beam_valid !== 1'b0) fault("beam_valid is not low in the core reset");
    end

    if (trap_valid === 1'b1 && trap_ready === 1'b1) begin
      link_transfers++;
      mask_take_word(trap_data);
    end

    if (rst_core_n !== 1'b1) begin
      pass_words      = 0;
      pass_start_edge = -100000;
    end else if (beam_valid === 1'b1) begin
      beam_word_seen();
    end else begin
      if (pass_words != 0 && pass_words != PASS_CYCLES)
        fault($sformatf("pass %0d stopped after %0d words", passes_seen - 1, pass_words));
      pass_words = 0;
    end
    if (beam_valid !== 1'b1 && !data_exempt && beam_data !== 48'd0)
      fault($sformatf("beam_data is %h while beam_valid is low", beam_data));
  endfunction

  // ==================================================================
  // Render byte masks
  // ==================================================================

  // Pass reads run on both macros of a buffer in every cycle, and a
  // render read never runs this long on one macro, because each read
  // is followed by its write on the same macro.
  localparam int PLAY_READ_RUN = 8;

  // Each queue of a macro or a column sits in an object of its own,
  // because a push onto a queue that is an element of an array selected
  // by a variable is lost in Verilator 5.046.
  class item_queue #(type T = int);
    T items [$];
    function void push(T item);
      items.push_back(item);
    endfunction
    function T pop();
      return items.pop_front();
    endfunction
    function T get(int index);
      return items[index];
    endfunction
    function int size();
      return items.size();
    endfunction
    function void clear();
      items.delete();
    endfunction
  endclass

  // Kept trapezoids and segment ends as the link delivered them since
  // the last core reset, oldest first.
  logic [127:0] mask_words [$];
  int           mask_segments_waiting;
  int           mask_segments_checked;
  int           mask_writes_checked;
  int           mask_writes_dropped;
  int           macro_sweep [MACROS];
  int           macro_read_run [MACROS];
  logic [7:0]   macro_read_address [MACROS][2];
  bit           macro_cleared [MACROS];
  item_queue #(render_write_t) macro_pending [MACROS];
  item_queue #(render_write_t) macro_tentative [MACROS];
  item_queue #(column_entry_t) column_entries [COLUMNS];
  item_queue #(render_write_t) column_writes [COLUMNS];

  initial begin
    mask_segments_checked = 0;
    mask_writes_checked   = 0;
    mask_writes_dropped   = 0;
    for (int id = 0; id < MACROS; id++) begin
      macro_pending[id]   = new();
      macro_tentative[id] = new();
    end
    for (int column = 0; column < COLUMNS; column++) begin
      column_entries[column] = new();
      column_writes[column]  = new();
    end
    mask_state_clear();
  end

  function automatic void mask_state_clear();
    mask_words.delete();
    mask_segments_waiting = 0;
    macro_accesses.delete();
    for (int id = 0; id < MACROS; id++) begin
      if (macro_cleared[id]) mask_writes_dropped += macro_pending[id].size();
      macro_sweep[id]           = 0;
      macro_read_run[id]        = 0;
      macro_read_address[id][0] = 8'd0;
      macro_read_address[id][1] = 8'd0;
      macro_cleared[id]         = 1'b0;
      macro_pending[id].clear();
      macro_tentative[id].clear();
    end
  endfunction

  function automatic void mask_take_word(input logic [127:0] word);
    if (word[1:0] == CMD_SEGMENT_END) begin
      mask_words.push_back(word);
      mask_segments_waiting++;
    end else if (word[1:0] == CMD_TRAPEZOID && !word_is_malformed(word) && word[19:2] != word[37:20]) begin
      mask_words.push_back(word);
    end
  endfunction

  // ------------------------------------------------------------------
  // Accesses of one cycle
  // ------------------------------------------------------------------

  always @(posedge clk_core) macro_cycle();

  function automatic void macro_cycle();
    bit            read_now [MACROS];
    bit            write_now [MACROS];
    int            starts [$];
    macro_access_t access;
    int            id;

    if (!judge_core || run_over || rst_core_n !== 1'b1) begin
      mask_state_clear();
      return;
    end

    for (id = 0; id < MACROS; id++) begin
      read_now[id]  = 1'b0;
      write_now[id] = 1'b0;
    end
    while (macro_accesses.size() > 0) begin
      access = macro_accesses.pop_front();
      id     = int'(access.id);
      if (id >= MACROS) begin
        fault($sformatf("macro monitor %0d of more than %0d", id, MACROS));
      end else if (access.unknown) begin
        fault($sformatf("macro %0d: unknown enable, address, data or mask pins", id));
      end else if (access.write) begin
        write_now[id] = 1'b1;
        macro_write(id, access);
      end else begin
        read_now[id] = 1'b1;
        macro_read_address[id][1] = macro_read_address[id][0];
        macro_read_address[id][0] = access.address;
      end
    end

    for (id = 0; id < MACROS; id++) begin
      if (!write_now[id] && macro_sweep[id] > 0) sweep_broken(id);
      macro_read_run[id] = read_now[id] ? macro_read_run[id] + 1 : 0;
      if (macro_read_run[id] == PLAY_READ_RUN) starts.push_back(id);
    end
    if (starts.size() == 2) play_seen(starts[0], starts[1]);
    else if (starts.size() != 0) fault($sformatf("pass reads start on %0d macros", starts.size()));
  endfunction

  // A clear writes zero to words 0 to 255 with every byte enabled, in
  // consecutive cycles. Writes are held aside until the clear is whole,
  // and become render writes if it breaks off.
  function automatic void macro_write(input int id, input macro_access_t access);
    render_write_t item;
    item.address = access.address;
    item.data    = access.data;
    item.uniform = 1'b1;
    for (int index = 0; index < 8; index++) begin
      item.mask[index] = access.bit_mask[8 * index];
      if (access.bit_mask[8*index +: 8] != {8{access.bit_mask[8 * index]}}) item.uniform = 1'b0;
    end

    if (access.data == 64'd0 && access.bit_mask == '1 && int'(access.address) == macro_sweep[id]) begin
      macro_tentative[id].push(item);
      macro_sweep[id]++;
      if (macro_sweep[id] == 256) begin
        if (macro_pending[id].size() > 0)
          fault($sformatf("macro %0d cleared with %0d render writes that no pass read", id, macro_pending[id].size()));
        macro_sweep[id] = 0;
        macro_tentative[id].clear();
        macro_pending[id].clear();
        macro_cleared[id] = 1'b1;
      end
      return;
    end
    if (macro_sweep[id] > 0) sweep_broken(id);
    macro_pending[id].push(item);
  endfunction

  function automatic void sweep_broken(input int id);
    while (macro_tentative[id].size() > 0) macro_pending[id].push(macro_tentative[id].pop());
    macro_sweep[id] = 0;
  endfunction

  // The even macro reads word c >> 1 and the odd macro (c - 1) >> 1, so
  // at an even column the even macro is one word ahead.
  function automatic void play_seen(input int first, input int second);
    bit first_ahead;
    bit second_ahead;
    int even_id;
    int odd_id;
    first_ahead  = 1'b0;
    second_ahead = 1'b0;
    for (int back = 0; back < 2; back++) begin
      if (macro_read_address[first][back] == macro_read_address[second][back] + 8'd1) first_ahead = 1'b1;
      if (macro_read_address[second][back] == macro_read_address[first][back] + 8'd1) second_ahead = 1'b1;
    end
    if (first_ahead == second_ahead) begin
      fault($sformatf("pass reads of macros %0d and %0d: words %0d, %0d and %0d, %0d", first, second,
                      macro_read_address[first][1], macro_read_address[first][0],
                      macro_read_address[second][1], macro_read_address[second][0]));
      return;
    end
    even_id = first_ahead ? first : second;
    odd_id  = first_ahead ? second : first;

    // later passes of a segment find no clear since the first
    if (!macro_cleared[even_id] && !macro_cleared[odd_id]) return;
    if (!macro_cleared[even_id] || !macro_cleared[odd_id]) begin
      fault($sformatf("pass reads macros %0d and %0d, of which only one was cleared", even_id, odd_id));
      return;
    end
    macro_cleared[even_id] = 1'b0;
    macro_cleared[odd_id]  = 1'b0;
    check_segment_masks(even_id, odd_id);
  endfunction

  // ------------------------------------------------------------------
  // Masks of one segment
  // ------------------------------------------------------------------

  // The render writes of the buffer that starts playing, against the
  // oldest segment that the link completed.
  function automatic void check_segment_masks(input int even_id, input int odd_id);
    logic [127:0]  word;
    logic [7:0]    rows [COLUMNS];
    logic [63:0]   codes [COLUMNS];
    column_entry_t entry;
    render_write_t item;
    int            first;
    int            last;
    int            index;

    for (int column = 0; column < COLUMNS; column++) begin
      column_entries[column].clear();
      column_writes[column].clear();
    end
    if (mask_segments_waiting == 0) begin
      fault("a buffer plays, but the link has completed no segment for it");
      macro_pending[even_id].clear();
      macro_pending[odd_id].clear();
      return;
    end

    index = 0;
    while (mask_words[0][1:0] != CMD_SEGMENT_END) begin
      word = mask_words.pop_front();
      trapezoid_pixels(word, first, last, rows, codes);
      for (int column = first; column <= last; column++) begin
        entry.sides = word[37:2];
        entry.index = index;
        entry.rows  = rows[column];
        entry.codes = codes[column];
        column_entries[column].push(entry);
      end
      index++;
    end
    void'(mask_words.pop_front());
    mask_segments_waiting--;

    while (macro_pending[even_id].size() > 0) begin
      item = macro_pending[even_id].pop();
      column_writes[2 * int'(item.address)].push(item);
    end
    while (macro_pending[odd_id].size() > 0) begin
      item = macro_pending[odd_id].pop();
      column_writes[2 * int'(item.address) + 1].push(item);
    end
    for (int column = 0; column < COLUMNS; column++) check_column_masks(column);
    mask_segments_checked++;
  endfunction

  // Entries start to start + size - 1 of a column can form one stack:
  // kept trapezoids in a row on the link, with the same sides.
  function automatic bit one_stack(input int column, input int start, input int size);
    column_entry_t head;
    column_entry_t tail;
    head = column_entries[column].get(start);
    tail = column_entries[column].get(start + size - 1);
    return size <= 4 && tail.sides == head.sides && tail.index == head.index + size - 1;
  endfunction

  // A stack that touches no row of the column makes no write.
  function automatic void skip_untouched(input int column, ref bit reach []);
    int         count;
    logic [7:0] rows;
    count = column_entries[column].size();
    for (int start = 0; start < count; start++) begin
      if (!reach[start]) continue;
      rows = 8'd0;
      for (int size = 1; size <= 4 && start + size <= count; size++) begin
        if (!one_stack(column, start, size)) break;
        rows |= column_entries[column].get(start + size - 1).rows;
        if (rows != 8'd0) break;
        reach[start + size] = 1'b1;
      end
    end
  endfunction

  // The link timing decides where stacks close, so every split of the
  // column's trapezoids into stacks is followed at once. A write must
  // enable exactly the rows that its stack touches and carry the
  // saturated sum of the codes up to the stack's last trapezoid.
  function automatic void check_column_masks(input int column);
    int            count;
    bit            reach [];
    bit            next [];
    logic [63:0]   prefix [];
    logic [7:0]    rows;
    logic [7:0]    expected;
    bit            known;
    bit            found;
    render_write_t item;
    string         side;
    string         place;

    count  = column_entries[column].size();
    reach  = new[count + 1];
    next   = new[count + 1];
    prefix = new[count + 1];
    prefix[0] = 64'd0;
    for (int entry = 0; entry < count; entry++)
      prefix[entry + 1] = add_saturating(prefix[entry], column_entries[column].get(entry).codes);
    for (int entry = 0; entry <= count; entry++) reach[entry] = (entry == 0);
    skip_untouched(column, reach);
    if (column[0]) side = "odd";
    else side = "even";

    for (int write = 0; write < column_writes[column].size(); write++) begin
      item  = column_writes[column].get(write);
      place = $sformatf("render write %0d to column %0d (word %0d of the %s macro) of segment %0d", write, column,
                        int'(item.address), side, mask_segments_checked);
      mask_writes_checked++;
      if (!item.uniform) begin
        fault({place, ": a byte of A_BM is partly enabled"});
        return;
      end
      if (count == 0) begin
        fault({place, ": no trapezoid of the segment covers the column"});
        return;
      end

      found = 1'b0;
      known = 1'b0;
      for (int entry = 0; entry <= count; entry++) next[entry] = 1'b0;
      for (int start = 0; start < count; start++) begin
        if (!reach[start]) continue;
        rows = 8'd0;
        for (int size = 1; size <= 4 && start + size <= count; size++) begin
          if (!one_stack(column, start, size)) break;
          rows |= column_entries[column].get(start + size - 1).rows;
          if (prefix[start + size] !== item.data) continue;
          if (!known) expected = rows;
          known = 1'b1;
          if (rows != 8'd0 && rows == item.mask) begin
            next[start + size] = 1'b1;
            found = 1'b1;
          end
        end
      end
      if (!found) begin
        if (known)
          fault($sformatf("%s: byte mask %b, but its stack touches rows %b (row 7 first)", place, item.mask, expected));
        else
          fault($sformatf("%s: byte mask %b, data %h is no sum of the column's stacks", place, item.mask, item.data));
        return;
      end
      reach = next;
      skip_untouched(column, reach);
    end

    if (!reach[count])
      fault($sformatf("column %0d of segment %0d: %0d render writes leave trapezoids of the column unwritten",
                      column, mask_segments_checked, column_writes[column].size()));
  endfunction

  // ==================================================================
  // AXI protocol monitor
  // ==================================================================

  int          aw_accepted;
  int          w_accepted;
  int          b_accepted;
  int          ar_accepted;
  int          r_accepted;
  int          write_idle_ticks;
  int          read_idle_ticks;
  bit          last_b_stalled;
  bit          last_r_stalled;
  logic [1:0]  last_bresp;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;

  initial begin
    aw_accepted      = 0;
    w_accepted       = 0;
    b_accepted       = 0;
    ar_accepted      = 0;
    r_accepted       = 0;
    write_idle_ticks = 0;
    read_idle_ticks  = 0;
    last_b_stalled   = 1'b0;
    last_r_stalled   = 1'b0;
    last_bresp       = 2'd0;
    last_rresp       = 2'd0;
    last_rdata       = 32'd0;
  end

  function automatic void axi_monitor_clear();
    aw_accepted      = 0;
    w_accepted       = 0;
    b_accepted       = 0;
    ar_accepted      = 0;
    r_accepted       = 0;
    write_idle_ticks = 0;
    read_idle_ticks  = 0;
    last_b_stalled   = 1'b0;
    last_r_stalled   = 1'b0;
  endfunction

  always @(negedge clk_core) begin
    if (clk_axi === 1'b1 && judge_axi && !run_over) axi_monitor();
  end

  function automatic void axi_monitor();
    bit port_reset;
    int writes_open;
    port_reset = (rst_axi_n !== 1'b1) || (axi_edges_released < 2);

    if (port_reset) begin
      if (axi_awready !== 1'b0) fault("axi_awready is not low in the AXI reset");
      if (axi_wready  !== 1'b0) fault("axi_wready is not low in the AXI reset");
      if (axi_arready !== 1'b0) fault("axi_arready is not low in the AXI reset");
      if (axi_bvalid  !== 1'b0) fault("axi_bvalid is not low in the AXI reset");
      if (axi_rvalid  !== 1'b0) fault("axi_rvalid is not low in the AXI reset");
      if (irq         !== 1'b0) fault("irq is not low in the AXI reset");
      axi_monitor_clear();
      return;
    end

    if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, irq}))
      fault("an AXI ready, valid or irq output is unknown");
    if (shadow_irq_enable == 4'd0 && core_edge - irq_enable_edge > 6 && irq === 1'b1)
      fault("irq is high with IRQ_ENABLE clear");
    if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) fault("axi_bresp is unknown");
    if (axi_rvalid === 1'b1 && $isunknown({axi_rresp, axi_rdata})) fault("axi_rdata or axi_rresp is unknown");

    // responses hold until taken
    if (last_b_stalled) begin
      if (axi_bvalid !== 1'b1) fault("axi_bvalid fell before axi_bready");
      else if (axi_bresp !== last_bresp) fault("axi_bresp changed while waiting");
    end
    if (last_r_stalled) begin
      if (axi_rvalid !== 1'b1) fault("axi_rvalid fell before axi_rready");
      else if (axi_rdata !== last_rdata || axi_rresp !== last_rresp)
        fault("axi_rdata or axi_rresp changed while waiting");
    end

    // responses only for accepted requests
    if (axi_bvalid === 1'b1 && (aw_accepted <= b_accepted || w_accepted <= b_accepted))
      fault("axi_bvalid without an accepted write");
    if (axi_rvalid === 1'b1 && ar_accepted <= r_accepted)
      fault("axi_rvalid without an accepted read");
    if (axi_bvalid === 1'b1 && axi_bresp !== RESP_OKAY && axi_bresp !== RESP_SLVERR)
      fault($sformatf("axi_bresp %0d", axi_bresp));
    if (axi_rvalid === 1'b1 && axi_rresp !== RESP_OKAY && axi_rresp !== RESP_SLVERR)
      fault($sformatf("axi_rresp %0d", axi_rresp));

    // one read at a time, arready while none is in progress
    if (ar_accepted > r_accepted && axi_arready === 1'b1)
      fault("axi_arready is high while a read is in progress");
    if (read_idle_ticks >= 2 && axi_edges_released >= 6 && axi_arready !== 1'b1)
      fault("axi_arready is low with no read in progress");

    // a held address or data word blocks its channel
    writes_open = aw_accepted - b_accepted;
    if (writes_open >= 2 && axi_awready === 1'b1) fault("axi_awready is high with two writes held");
    if (w_accepted - b_accepted >= 2 && axi_wready === 1'b1) fault("axi_wready is high with two writes held");
    if (aw_accepted > w_accepted && axi_awready === 1'b1) fault("axi_awready is high while an address waits for data");
    if (w_accepted > aw_accepted && axi_wready === 1'b1) fault("axi_wready is high while data waits for an address");
    if (write_idle_ticks >= 2 && axi_edges_released >= 6 && (axi_awready !== 1'b1 || axi_wready !== 1'b1))
      fault("axi_awready or axi_wready is low with no write held");

    // handshakes at the coming edge
    if (axi_awvalid === 1'b1 && axi_awready === 1'b1) aw_accepted++;
    if (axi_wvalid  === 1'b1 && axi_wready  === 1'b1) w_accepted++;
    if (axi_arvalid === 1'b1 && axi_arready === 1'b1) ar_accepted++;
    last_b_stalled = (axi_bvalid === 1'b1 && axi_bready !== 1'b1);
    last_r_stalled = (axi_rvalid === 1'b1 && axi_rready !== 1'b1);
    last_bresp     = axi_bresp;
    last_rresp     = axi_rresp;
    last_rdata     = axi_rdata;
    if (axi_bvalid === 1'b1 && axi_bready === 1'b1) b_accepted++;
    if (axi_rvalid === 1'b1 && axi_rready === 1'b1) r_accepted++;
    write_idle_ticks = (aw_accepted == b_accepted && w_accepted == b_accepted) ? write_idle_ticks + 1 : 0;
    read_idle_ticks  = (ar_accepted == r_accepted) ? read_idle_ticks + 1 : 0;
  endfunction

  // ==================================================================
  // AXI4-Lite master
  // ==================================================================

  bit write_channel_busy;
  bit read_channel_busy;
  int axi_timeout_ticks;

  initial begin
    write_channel_busy = 1'b0;
    read_channel_busy  = 1'b0;
    axi_timeout_ticks  = 4000;
  end

  task automatic axi_idle_write();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_awaddr  = random_next();
    axi_wdata   = random_next();
    axi_wstrb   = random_next();
  endtask

  task automatic axi_idle_read();
    axi_arvalid = 1'b0;
    axi_araddr  = random_next();
  endtask

  task automatic lock_write_channel();
    axi_align();
    while (write_channel_busy) axi_step();
    write_channel_busy = 1'b1;
  endtask

  task automatic lock_read_channel();
    axi_align();
    while (read_channel_busy) axi_step();
    read_channel_busy = 1'b1;
  endtask

  // One write with chosen channel delays, in cycles of clk_axi. It
  // returns without a response when rst_axi_n falls on the way.
  task automatic axi_write_perform(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                   input int aw_delay, input int w_delay, input int b_delay,
                                   output logic [1:0] response, output bit completed);
    int  tick;
    bit  aw_done;
    bit  w_done;
    bit  aw_fire;
    bit  w_fire;
    bit  first;
    completed = 1'b0;
    response  = 2'bxx;
    axi_align();
    aw_done = 1'b0;
    w_done  = 1'b0;
    tick    = 0;
    while (!(aw_done && w_done)) begin
      if (rst_axi_n !== 1'b1) begin
        axi_idle_write();
        return;
      end
      if (!aw_done && tick >= aw_delay) begin
        axi_awvalid = 1'b1;
        axi_awaddr  = address;
      end
      if (!w_done && tick >= w_delay) begin
        axi_wvalid = 1'b1;
        axi_wdata  = data;
        axi_wstrb  = strobes;
      end
      #0;
      aw_fire = (axi_awvalid === 1'b1) && (axi_awready === 1'b1);
      w_fire  = (axi_wvalid === 1'b1) && (axi_wready === 1'b1);
      axi_step();
      if (aw_fire) begin
        aw_done     = 1'b1;
        axi_awvalid = 1'b0;
        axi_awaddr  = random_next();
      end
      if (w_fire) begin
        w_done     = 1'b1;
        axi_wvalid = 1'b0;
        axi_wdata  = random_next();
        axi_wstrb  = random_next();
      end
      tick++;
      if (tick > axi_timeout_ticks) begin
        fault($sformatf("AXI write to %h not accepted", address));
        axi_idle_write();
        return;
      end
    end

    first = 1'b1;
    tick  = 0;
    forever begin
      if (rst_axi_n !== 1'b1) begin
        axi_bready = 1'b0;
        return;
      end
      axi_bready = (tick >= b_delay);
      if (first && axi_bvalid === 1'b1)
        fault($sformatf("axi_bvalid for %h in the cycle after the write was taken", address));
      first = 1'b0;
      #0;
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
        response = axi_bresp;
        axi_step();
        axi_bready = 1'b0;
        completed  = 1'b1;
        return;
      end
      axi_step();
      tick++;
      if (tick > axi_timeout_ticks) begin
        fault($sformatf("no write response for %h", address));
        axi_bready = 1'b0;
        return;
      end
    end
  endtask

  // One read. latency counts clk_axi cycles from the address handshake
  // to the first cycle with axi_rvalid high.
  task automatic axi_read_perform(input logic [11:0] address, input int r_delay,
                                  output logic [31:0] data, output logic [1:0] response,
                                  output int latency, output bit completed);
    int tick;
    bit fire;
    completed = 1'b0;
    response  = 2'bxx;
    data      = 'x;
    latency   = -1;
    axi_align();
    tick = 0;
    forever begin
      if (rst_axi_n !== 1'b1) begin
        axi_idle_read();
        return;
      end
      axi_arvalid = 1'b1;
      axi_araddr  = address;
      #0;
      fire = (axi_arready === 1'b1);
      axi_step();
      tick++;
      if (fire) break;
      if (tick > axi_timeout_ticks) begin
        fault($sformatf("AXI read of %h not accepted", address));
        axi_idle_read();
        return;
      end
    end
    axi_idle_read();

    tick = 0;
    forever begin
      tick++;
      if (rst_axi_n !== 1'b1) begin
        axi_rready = 1'b0;
        return;
      end
      if (axi_rvalid === 1'b1 && latency < 0) latency = tick;
      axi_rready = (latency >= 0 && tick - latency >= r_delay);
      #0;
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        data     = axi_rdata;
        response = axi_rresp;
        axi_step();
        axi_rready = 1'b0;
        completed  = 1'b1;
        return;
      end
      axi_step();
      if (tick > axi_timeout_ticks) begin
        fault($sformatf("no read data for %h", address));
        axi_rready = 1'b0;
        return;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Channel servers
  // ------------------------------------------------------------------

  // One process drives each channel, and a request reaches it in the
  // same time step, so the access starts at the stimulus point at which
  // it was asked for. A single caller of each access task also keeps the
  // compiled Verilator model small.
  bit          raw_write_request;
  logic [11:0] raw_write_address;
  logic [31:0] raw_write_data;
  logic [3:0]  raw_write_strobes;
  int          raw_write_delays [3];
  logic [1:0]  raw_write_response;
  bit          raw_write_completed;
  bit          raw_read_request;
  logic [11:0] raw_read_address;
  int          raw_read_delay;
  logic [31:0] raw_read_data;
  logic [1:0]  raw_read_response;
  int          raw_read_latency;
  bit          raw_read_completed;

  initial begin
    raw_write_request = 1'b0;
    raw_read_request  = 1'b0;
  end

  initial begin : write_server
    forever begin
      wait (raw_write_request);
      axi_write_perform(raw_write_address, raw_write_data, raw_write_strobes, raw_write_delays[0],
                        raw_write_delays[1], raw_write_delays[2], raw_write_response, raw_write_completed);
      raw_write_request = 1'b0;
    end
  end

  initial begin : read_server
    forever begin
      wait (raw_read_request);
      axi_read_perform(raw_read_address, raw_read_delay, raw_read_data, raw_read_response, raw_read_latency,
                       raw_read_completed);
      raw_read_request = 1'b0;
    end
  end

  // An access starts at once and runs on while the caller goes on, so
  // one process can overlap a write, a read, a strobe and a reset.
  task automatic axi_write_start(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                 input int aw_delay, input int w_delay, input int b_delay);
    wait (!raw_write_request);
    raw_write_address   = address;
    raw_write_data      = data;
    raw_write_strobes   = strobes;
    raw_write_delays[0] = aw_delay;
    raw_write_delays[1] = w_delay;
    raw_write_delays[2] = b_delay;
    raw_write_request   = 1'b1;
  endtask

  task automatic axi_write_finish(output logic [1:0] response, output bit completed);
    wait (!raw_write_request);
    response  = raw_write_response;
    completed = raw_write_completed;
  endtask

  task automatic axi_read_start(input logic [11:0] address, input int r_delay);
    wait (!raw_read_request);
    raw_read_address = address;
    raw_read_delay   = r_delay;
    raw_read_request = 1'b1;
  endtask

  task automatic axi_read_finish(output logic [31:0] data, output logic [1:0] response,
                                 output int latency, output bit completed);
    wait (!raw_read_request);
    data      = raw_read_data;
    response  = raw_read_response;
    latency   = raw_read_latency;
    completed = raw_read_completed;
  endtask

  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                               input int aw_delay, input int w_delay, input int b_delay,
                               output logic [1:0] response, output bit completed);
    axi_write_start(address, data, strobes, aw_delay, w_delay, b_delay);
    axi_write_finish(response, completed);
  endtask

  task automatic axi_read_raw(input logic [11:0] address, input int r_delay,
                              output logic [31:0] data, output logic [1:0] response,
                              output int latency, output bit completed);
    axi_read_start(address, r_delay);
    axi_read_finish(data, response, latency, completed);
  endtask

  // ------------------------------------------------------------------
  // Register accesses
  // ------------------------------------------------------------------

  // Register accesses queue for one server process, which checks the
  // response, the read latency and the expected value.
  localparam int ACCESS_READ    = 0;
  localparam int ACCESS_WRITE   = 1;
  localparam int ACCESS_EXPECT  = 2;
  localparam int ACCESS_AT_MOST = 3;

  int          access_kinds [$];
  logic [11:0] access_addresses [$];
  logic [31:0] access_values [$];
  logic [3:0]  access_strobes [$];
  string       access_names [$];
  logic [31:0] access_results [int];
  int          accesses_queued;
  int          accesses_done;

  initial begin
    accesses_queued = 0;
    accesses_done   = 0;
  end

  task automatic register_access(input int kind, input logic [11:0] address, input logic [31:0] value,
                                 input logic [3:0] strobes, input string name, output logic [31:0] result);
    int ticket;
    ticket = accesses_queued;
    accesses_queued++;
    access_kinds.push_back(kind);
    access_addresses.push_back(address);
    access_values.push_back(value);
    access_strobes.push_back(strobes);
    access_names.push_back(name);
    wait (accesses_done > ticket);
    result = 'x;
    if (kind != ACCESS_WRITE) begin
      result = access_results[ticket];
      access_results.delete(ticket);
    end
  endtask

  // Completes the access at the head of the queue.
  function automatic void access_finished(input logic [31:0] data);
    if (access_kinds[0] != ACCESS_WRITE) access_results[accesses_done] = data;
    void'(access_kinds.pop_front());
    void'(access_addresses.pop_front());
    void'(access_values.pop_front());
    void'(access_strobes.pop_front());
    void'(access_names.pop_front());
    accesses_done++;
  endfunction

  function automatic void write_answered(input logic [1:0] response, input bit completed);
    if (completed && response === RESP_OKAY) begin
      checks_passed++;
      shadow_write(access_addresses[0], access_values[0], access_strobes[0]);
    end else begin
      fault($sformatf("write %h to %h: response %0d, completed %0d", access_values[0], access_addresses[0],
                      response, completed));
    end
    access_finished('x);
  endfunction

  // Queued writes go out back to back: the next address and data are
  // offered while the previous response is still on its way.
  task automatic write_stream();
    int  aw_next;
    int  w_next;
    int  idle;
    bit  aw_fire;
    bit  w_fire;
    bit  b_fire;
    logic [1:0] response;
    lock_write_channel();
    aw_next    = 0;
    w_next     = 0;
    idle       = 0;
    axi_bready = 1'b1;
    while (access_kinds.size() > 0 && access_kinds[0] == ACCESS_WRITE && rst_axi_n === 1'b1) begin
      if (aw_next < 2 && aw_next < access_kinds.size() && access_kinds[aw_next] == ACCESS_WRITE) begin
        axi_awvalid = 1'b1;
        axi_awaddr  = access_addresses[aw_next];
      end else begin
        axi_awvalid = 1'b0;
      end
      if (w_next < 2 && w_next < access_kinds.size() && access_kinds[w_next] == ACCESS_WRITE) begin
        axi_wvalid = 1'b1;
        axi_wdata  = access_values[w_next];
        axi_wstrb  = access_strobes[w_next];
      end else begin
        axi_wvalid = 1'b0;
      end
      #0;
      aw_fire  = (axi_awvalid === 1'b1) && (axi_awready === 1'b1);
      w_fire   = (axi_wvalid === 1'b1) && (axi_wready === 1'b1);
      b_fire   = (axi_bvalid === 1'b1);
      response = axi_bresp;
      axi_step();
      if (aw_fire) aw_next++;
      if (w_fire) w_next++;
      if (b_fire) begin
        if (aw_next == 0 || w_next == 0) fault("write response before the write was taken");
        write_answered(response, 1'b1);
        aw_next--;
        w_next--;
        idle = 0;
      end else begin
        idle++;
      end
      if (idle > axi_timeout_ticks) begin
        fault($sformatf("queued write to %h not answered", access_addresses[0]));
        write_answered(2'bxx, 1'b0);
        aw_next = 0;
        w_next  = 0;
        idle    = 0;
      end
    end
    axi_bready = 1'b0;
    axi_idle_write();
    write_channel_busy = 1'b0;
  endtask

  initial begin : register_server
    int          kind;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    int          latency;
    forever begin
      wait (access_kinds.size() > 0);
      wait (rst_axi_n === 1'b1);
      kind    = access_kinds[0];
      address = access_addresses[0];
      value   = access_values[0];
      data    = 'x;
      if (kind == ACCESS_WRITE && access_kinds.size() > 1 && access_kinds[1] == ACCESS_WRITE) begin
        write_stream();
      end else if (kind == ACCESS_WRITE) begin
        lock_write_channel();
        axi_write_perform(address, value, access_strobes[0], 0, 0, 0, response, completed);
        write_channel_busy = 1'b0;
        write_answered(response, completed);
      end else begin
        lock_read_channel();
        axi_read_perform(address, 0, data, response, latency, completed);
        read_channel_busy = 1'b0;
        if (!completed || response !== RESP_OKAY)
          fault($sformatf("read of %h: response %0d, completed %0d", address, response, completed));
        else if (address < REG_GAIN && latency != 1)
          fault($sformatf("read of %h: axi_rvalid %0d cycles after the address", address, latency));
        else if (kind == ACCESS_EXPECT && data !== value)
          fault($sformatf("%s (%h): expected %h got %h", access_names[0], address, value, data));
        else if (kind == ACCESS_AT_MOST && !(data <= value))
          fault($sformatf("%s (%h): expected at most %0d got %0d", access_names[0], address, value, data));
        else
          checks_passed++;
        access_finished(data);
      end
    end
  end

  // A write that the caller does not wait for.
  task automatic reg_write_posted(input logic [11:0] address, input logic [31:0] data);
    accesses_queued++;
    access_kinds.push_back(ACCESS_WRITE);
    access_addresses.push_back(address);
    access_values.push_back(data);
    access_strobes.push_back(4'hF);
    access_names.push_back("");
  endtask

  task automatic wait_accesses_done();
    wait (accesses_done == accesses_queued);
  endtask

  task automatic reg_write_strobes(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    logic [31:0] result;
    register_access(ACCESS_WRITE, address, data, strobes, "", result);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] result;
    register_access(ACCESS_WRITE, address, data, 4'hF, "", result);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    register_access(ACCESS_READ, address, 32'd0, 4'h0, "", data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] result;
    register_access(ACCESS_EXPECT, address, expected, 4'h0, name, result);
  endtask

  function automatic logic [11:0] gain_address(int word_index, int half);
    return REG_GAIN + 12'(8 * word_index + 4 * half);
  endfunction

  task automatic gain_read(input int word_index, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(gain_address(word_index, 0), low);
    reg_read(gain_address(word_index, 1), high);
    value = {high, low};
  endtask

  task automatic gain_expect(input int word_index, input logic [63:0] expected);
    logic [63:0] value;
    gain_read(word_index, value);
    check(value === expected, $sformatf("gain word %0d: expected %h got %h", word_index, expected, value));
  endtask

  task automatic gains_expect_all();
    for (int word_index = 0; word_index < 256; word_index++)
      if (gain_known[word_index]) gain_expect(word_index, gain_shadow[word_index]);
  endtask

  task automatic gains_write_random();
    logic [63:0] value;
    for (int word_index = 0; word_index < 256; word_index++) begin
      value = {random_next() | 32'h4040_4040, random_next() | 32'h4040_4040};
      reg_write_posted(gain_address(word_index, 0), value[31:0]);
      reg_write_posted(gain_address(word_index, 1), value[63:32]);
      gain_known[word_index] = 1'b1;
    end
    wait_accesses_done();
  endtask

  task automatic gains_write_from(input logic [63:0] values [256]);
    for (int word_index = 0; word_index < 256; word_index++) begin
      if (!gain_known[word_index] || gain_shadow[word_index] !== values[word_index]) begin
        reg_write_posted(gain_address(word_index, 0), values[word_index][31:0]);
        reg_write_posted(gain_address(word_index, 1), values[word_index][63:32]);
        gain_known[word_index] = 1'b1;
      end
    end
    wait_accesses_done();
  endtask

  task automatic wait_segments(input int count);
    logic [31:0] value;
    int          polls;
    polls = 0;
    forever begin
      reg_read(REG_SEGMENTS, value);
      segments_known = int'(value[15:0]);
      if (value[15:0] >= count[15:0]) return;
      polls++;
      if (polls > 3000) begin
        fault($sformatf("SEGMENTS stays at %0d, waiting for %0d", value, count));
        return;
      end
    end
  endtask

  task automatic wait_status(input logic [31:0] expected, input int timeout_cycles, input string what);
    logic [31:0] value;
    int          start;
    start = core_edge;
    forever begin
      reg_read(REG_STATUS, value);
      if (value === expected) begin
        checks_passed++;
        return;
      end
      if (core_edge - start > timeout_cycles) begin
        fault($sformatf("STATUS %s: expected %h, still %h", what, expected, value));
        return;
      end
    end
  endtask

  task automatic wait_all_empty();
    wait_status(STATUS_ALL_EMPTY, 1200, "after clearing");
  endtask

  // ==================================================================
  // Resets
  // ==================================================================

  // Both resets for the given number of clk_core cycles, from an AXI
  // stimulus point so that the AXI reset spans whole clk_axi cycles.
  task automatic reset_both(input int core_cycles);
    axi_align();
    rst_core_n = 1'b0;
    rst_axi_n  = 1'b0;
    core_steps(core_cycles);
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
    shadow_axi_reset();
    model_core_reset();
  endtask

  task automatic reset_core_only(input int core_cycles);
    core_align();
    rst_core_n = 1'b0;
    core_steps(core_cycles);
    rst_core_n = 1'b1;
    model_core_reset();
  endtask

  task automatic reset_axi_only(input int axi_cycles);
    axi_align();
    rst_axi_n = 1'b0;
    core_steps(2 * axi_cycles);
    rst_axi_n = 1'b1;
    shadow_axi_reset();
  endtask

  task automatic start_clean();
    reset_both(10);
    wait_all_empty();
  endtask

  // ==================================================================
  // Link driver
  // ==================================================================

  logic [127:0] link_queue [$];
  bit           link_active;
  bit           link_abort;
  int           link_gap_percent;
  int           link_gap_max;

  initial begin
    link_active      = 1'b0;
    link_abort       = 1'b0;
    link_gap_percent = 0;
    link_gap_max     = 1;
  end

  // trap_data holds still from the cycle trap_valid rises until the
  // transfer, and carries noise between words.
  task automatic link_stream();
    link_active = 1'b1;
    core_align();
    while (link_queue.size() > 0 && !link_abort) begin
      if (link_gap_percent > 0 && random_below(100) < link_gap_percent) begin
        trap_valid = 1'b0;
        trap_data  = random_word128();
        core_steps(1 + random_below(link_gap_max));
        continue;
      end
      trap_valid = 1'b1;
      trap_data  = link_queue[0];
      #0;
      while (trap_ready !== 1'b1 && !link_abort) begin
        core_step();
        #0;
      end
      if (link_abort) break;
      core_step();
      void'(link_queue.pop_front());
    end
    trap_valid  = 1'b0;
    trap_data   = random_word128();
    link_active = 1'b0;
  endtask

  task automatic link_start();
    link_abort = 1'b0;
    fork
      link_stream();
    join_none
    #0;
  endtask

  task automatic link_wait_done(input int timeout_cycles);
    int start;
    start = core_edge;
    while (link_active) begin
      core_step();
      if (core_edge - start > timeout_cycles) begin
        fault($sformatf("link stream stalled with %0d words left", link_queue.size()));
        link_stop();
        return;
      end
    end
  endtask

  task automatic link_stop();
    link_abort = 1'b1;
    while (link_active) core_step();
    link_abort = 1'b0;
    link_queue.delete();
  endtask

  // ==================================================================
  // Strobes
  // ==================================================================

  int strobes_sent;

  initial strobes_sent = 0;

  function automatic void strobe_mark();
    strobe_edges.push_back(core_edge + 1);
    strobes_sent++;
  endfunction

  task automatic strobe_now();
    core_align();
    scan_start = 1'b1;
    strobe_mark();
    core_step();
    scan_start = 1'b0;
  endtask

  task automatic wait_until_edge(input int edge_number);
    core_align();
    while (core_edge < edge_number) core_step();
  endtask

  // ==================================================================
  // Reference of the rendered segments and play-out
  // ==================================================================

  logic [63:0] model_columns [COLUMNS];
  logic [63:0] ready_columns [$];
  logic [63:0] play_columns [COLUMNS];
  logic [63:0] play_edge;
  logic [63:0] kept_column;
  int          play_position;
  logic [7:0]  play_order;
  logic [3:0]  play_dir;
  int          model_drops;

  function automatic void model_clear_columns();
    for (int column = 0; column < COLUMNS; column++) model_columns[column] = 64'd0;
  endfunction

  function automatic void model_core_reset();
    model_clear_columns();
    ready_columns.delete();
    play_edge     = 64'd0;
    kept_column   = 64'd0;
    play_position = PASSES;
    model_drops   = 0;
    model_segments_started = 0;
    segments_known         = 0;
    pass_labels.delete();
  endfunction

  function automatic void model_stripe_start();
    play_edge   = 64'd0;
    kept_column = 64'd0;
  endfunction

  task automatic model_take_word(input logic [127:0] word);
    if (word_is_malformed(word)) begin
      model_drops++;
      return;
    end
    if (word[1:0] == CMD_SEGMENT_END) begin
      for (int column = 0; column < COLUMNS; column++) ready_columns.push_back(model_columns[column]);
      model_clear_columns();
      return;
    end
    render_word(word, model_columns);
  endtask

  function automatic int ready_segment_count();
    return ready_columns.size() / COLUMNS;
  endfunction

  // Beam words of one pass of the segment in play, in play order.
  task automatic pass_words_into(input int pass, input bit reverse, input logic [7:0] cfg,
                                 input logic [63:0] edge_value, ref logic [47:0] words [$]);
    int          column;
    logic [63:0] previous;
    for (int index = 0; index < COLUMNS; index++) begin
      column   = reverse ? COLUMNS - 1 - index : index;
      previous = (column == 0) ? edge_value : play_columns[column - 1];
      words.push_back(beam_word(play_columns[column], previous,
                                gain_shadow[pass * ZONES + column / 8], cfg, column));
    end
  endtask

  // Starts the next segment in the model when the one in play is done.
  task automatic model_begin_segment();
    if (ready_segment_count() == 0) begin
      fault("bench plan: a strobe is meant to play, but no segment is rendered in the model");
      return;
    end
    for (int column = 0; column < COLUMNS; column++) play_columns[column] = ready_columns.pop_front();
    play_edge     = kept_column;
    kept_column   = play_columns[COLUMNS - 1];
    play_order    = shadow_order;
    play_dir      = shadow_dir;
    play_position = 0;
    model_segments_started++;
  endtask

  // Expected words of the strobe that is about to play.
  task automatic expect_play();
    int pass;
    if (play_position >= PASSES) begin
      if (auto_wait_segments && segments_known < model_segments_started + 1)
        wait_segments(model_segments_started + 1);
      model_begin_segment();
    end
    pass = int'(play_order[2 * play_position +: 2]);
    for (int zone = 0; zone < ZONES; zone++)
      if (!gain_known[pass * ZONES + zone]) fault($sformatf("bench plan: gain word %0d unknown", pass * ZONES + zone));
    pass_words_into(pass, play_dir[pass], shadow_cfg[pass], play_edge, expected_words);
    label_pass(play_position, pass, play_dir[pass]);
    play_position++;
  endtask

  task automatic strobe_expecting_play();
    expect_play();
    strobe_now();
  endtask

  task automatic wait_expected_drained(input int timeout_cycles);
    int start;
    core_align();
    start = core_edge;
    while (expected_words.size() > 0 || beam_valid === 1'b1) begin
      core_step();
      if (core_edge - start > timeout_cycles) begin
        fault($sformatf("%0d expected beam words never came", expected_words.size()));
        expected_words.delete();
        return;
      end
    end
  endtask

  // Plays the remaining positions of the segment in play, or a whole
  // new one, with the given strobe spacing.
  task automatic play_positions(input int count, input int spacing);
    int last;
    for (int index = 0; index < count; index++) begin
      expect_play();
      core_align();
      last = core_edge;
      strobe_now();
      wait_until_edge(last + spacing);
    end
  endtask

  // ==================================================================
  // Random segments in the decoder's form
  // ==================================================================

  logic [127:0] build_words [$];

  function automatic int slope_field(int left, int right, int width);
    longint rise;
    longint slope;
    rise = longint'(right - left) * 32768;
    if (rise >= 0) slope = (rise + width / 2) / width;
    else slope = -((-rise + width / 2) / width);
    if (slope > 524287) slope = 524287;
    if (slope < -524288) slope = -524288;
    return int'(slope);
  endfunction

  task automatic pick_heights(input int count, input int low, input int high, output int heights [5]);
    int value;
    int slot;
    for (int index = 0; index < 5; index++) heights[index] = high;
    for (int index = 0; index < count; index++) begin
      value = random_range(low, high);
      slot  = index;
      while (slot > 0 && heights[slot - 1] > value) begin
        heights[slot] = heights[slot - 1];
        slot--;
      end
      heights[slot] = value;
    end
  endtask

  // A slab of abutting trapezoids with common sides, in random order.
  task automatic make_slab(input int xl, input int xr, input int count, input int low, input int high);
    int           left [5];
    int           right [5];
    int           slopes [5];
    logic [127:0] slab [$];
    int           width;
    int           pick;
    width = xr - xl;
    pick_heights(count + 1, low, high, left);
    pick_heights(count + 1, low, high, right);
    for (int index = 0; index <= count; index++) slopes[index] = slope_field(left[index], right[index], width);
    for (int index = 0; index < count; index++)
      slab.push_back(trapezoid_word(xl, xr,
                                    left[index], slopes[index], inverse_slope(slopes[index]),
                                    left[index + 1], slopes[index + 1], inverse_slope(slopes[index + 1])));
    while (slab.size() > 0) begin
      pick = random_below(slab.size());
      build_words.push_back(slab[pick]);
      slab.delete(pick);
    end
  endtask

  // A segment of slabs from left to right, closed by a segment end.
  // Slab widths are in pixels, and some columns are left empty.
  task automatic make_random_segment(input int min_width, input int max_width, input int max_stack,
                                     input bit full_width);
    int x;
    int width;
    int xr;
    x = full_width ? 0 : random_below(2048);
    while (x < SEGMENT_WIDTH) begin
      width = random_range(min_width * 256, max_width * 256);
      xr    = min_int(SEGMENT_WIDTH, x + max_int(1, width));
      if (!full_width && random_below(10) == 0) begin
        x = xr;
        continue;
      end
      make_slab(x, xr, random_range(1, max_stack), 0, 2048);
      x = xr;
    end
    build_words.push_back(segment_end_word({random_next(), random_next(), random_next(), random_next()}));
  endtask

  // Moves the built words to the link queue and into the model.
  task automatic queue_built_words();
    while (build_words.size() > 0) begin
      model_take_word(build_words[0]);
      link_queue.push_back(build_words.pop_front());
    end
  endtask

  // ==================================================================
  // Test vectors of the reference model
  // ==================================================================

  logic [127:0] file_items [$];
  logic [127:0] case_link [$];
  logic [43:0]  case_config [$];
  logic [63:0]  case_gains [256];
  bit           case_has_gains;
  logic [47:0]  case_strobes [$];
  logic [55:0]  case_midcfg [$];
  logic [47:0]  case_expect [$];
  logic [19:0]  case_plays [$];
  logic [47:0]  case_final [$];

  task automatic read_hex(input string path, input int digits, output bit found);
    int    handle;
    string line;
    int    count;
    logic [127:0] value;
    file_items.delete();
    handle = $fopen(path, "r");
    found  = (handle != 0);
    if (!found) return;
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0) break;
      while (line.len() > 0 && (line[line.len() - 1] == 8'h0A || line[line.len() - 1] == 8'h0D ||
                                line[line.len() - 1] == 8'h20))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0) continue;
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      if (line.len() != digits) fault($sformatf("%s: line '%s' has not %0d digits", path, line, digits));
      value = '0;
      count = $sscanf(line, "%h", value);
      if (count != 1) begin
        fault($sformatf("%s: line '%s' is not hexadecimal", path, line));
        continue;
      end
      file_items.push_back(value);
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string name, output bit loaded);
    string base;
    bit    found;
    bit    any;
    base   = {"tests/cases/", name, "/"};
    loaded = 1'b0;
    any    = 1'b0;

    case_link.delete();
    read_hex({base, "link.hex"}, 32, found);
    any |= found;
    foreach (file_items[index]) case_link.push_back(file_items[index]);

    case_config.delete();
    read_hex({base, "config.hex"}, 11, found);
    any |= found;
    foreach (file_items[index]) case_config.push_back(file_items[index][43:0]);

    read_hex({base, "gains.hex"}, 16, found);
    any |= found;
    case_has_gains = found;
    if (found && file_items.size() != 256)
      fault($sformatf("%sgains.hex has %0d lines, not 256", base, file_items.size()));
    for (int index = 0; index < 256; index++)
      case_gains[index] = (index < file_items.size()) ? file_items[index][63:0] : 64'd0;

    case_strobes.delete();
    read_hex({base, "strobes.hex"}, 12, found);
    any |= found;
    foreach (file_items[index]) case_strobes.push_back(file_items[index][47:0]);

    case_midcfg.delete();
    read_hex({base, "midcfg.hex"}, 14, found);
    any |= found;
    foreach (file_items[index]) case_midcfg.push_back(file_items[index][55:0]);

    case_expect.delete();
    read_hex({base, "expect.hex"}, 12, found);
    any |= found;
    foreach (file_items[index]) case_expect.push_back(file_items[index][47:0]);

    case_plays.delete();
    read_hex({base, "plays.hex"}, 5, found);
    any |= found;
    foreach (file_items[index]) case_plays.push_back(file_items[index][19:0]);

    case_final.delete();
    read_hex({base, "final.hex"}, 12, found);
    any |= found;
    foreach (file_items[index]) case_final.push_back(file_items[index][47:0]);

    if (!any) begin
      fault($sformatf("test case %s not found under tests/cases", name));
      return;
    end
    if (case_expect.size() % PASS_CYCLES != 0)
      fault($sformatf("%sexpect.hex has %0d words, not whole passes", base, case_expect.size()));
    if (case_plays.size() * PASS_CYCLES != case_expect.size())
      fault($sformatf("%splays.hex has %0d passes for %0d beam words", base, case_plays.size(), case_expect.size()));
    loaded = 1'b1;
  endtask

  // Writes that follow strobe 'index' start 128 cycles before the next
  // strobe is due, after the last strobe at once, as the model assumes.
  int midcfg_running;

  initial midcfg_running = 0;

  task automatic midcfg_writes(input int index, input int start_edge);
    midcfg_running++;
    wait_until_edge(start_edge);
    foreach (case_midcfg[item])
      if (int'(case_midcfg[item][55:44]) == index)
        reg_write(case_midcfg[item][43:32], case_midcfg[item][31:0]);
    midcfg_running--;
  endtask

  task automatic run_strobe_plan();
    int wait_count;
    int cycles;
    int base;
    int target;
    int previous;
    int start;
    previous = -1;
    for (int index = 0; index < case_strobes.size(); index++) begin
      wait_count = int'(case_strobes[index][47:32]);
      cycles     = int'(case_strobes[index][31:0]);
      core_align();
      if (wait_count != 0) wait_segments(wait_count);
      core_align();
      base   = (previous < 0) ? core_edge + 1 : previous;
      target = base + cycles;
      while (core_edge + 1 < target) core_step();
      if (midcfg_running != 0)
        fault($sformatf("writes after strobe %0d still running at strobe %0d", index - 1, index));
      strobe_now();
      previous = core_edge;
      if (index + 1 < case_strobes.size())
        start = previous + int'(case_strobes[index + 1][31:0]) - 128;
      else
        start = previous;
      fork
        midcfg_writes(index, start);
      join_none
      #0;
    end
    while (midcfg_running != 0) core_step();
  endtask

  task automatic settle_status();
    logic [31:0] first;
    logic [31:0] second;
    for (int attempt = 0; attempt < 12; attempt++) begin
      reg_read(REG_STATUS, first);
      core_steps(300);
      reg_read(REG_STATUS, second);
      if (first === second && !second[12] && second[13] === 1'b0) return;
    end
    fault($sformatf("STATUS does not settle, %h then %h", first, second));
  endtask

  task automatic run_final_reads(input string name);
    logic [31:0] value;
    logic [11:0] address;
    logic [31:0] reference;
    foreach (case_final[index]) begin
      address   = case_final[index][47:36];
      reference = case_final[index][31:0];
      reg_read(address, value);
      if (case_final[index][35:32] == 4'd0)
        check(value === reference, $sformatf("case %s: register %h expected %h got %h", name, address, reference, value));
      else
        check(value <= reference, $sformatf("case %s: register %h expected at most %0d got %0d",
                                            name, address, reference, value));
    end
  endtask

  // A case starts after both resets, or after the core reset alone
  // when the configuration must survive.
  task automatic run_case(input string name, input int gap_percent, input int gap_max, input bit core_reset_only = 1'b0);
    bit          loaded;
    logic [31:0] render_max;
    int          words_before;
    int          stalled;
    note($sformatf("case %s", name));
    load_case(name, loaded);
    if (!loaded) return;

    if (core_reset_only) begin
      reset_core_only(10);
      wait_all_empty();
    end else begin
      start_clean();
    end
    if (case_has_gains) gains_write_from(case_gains);
    foreach (case_config[index]) reg_write(case_config[index][43:32], case_config[index][31:0]);

    words_before = beam_words_seen;
    expected_words.delete();
    foreach (case_expect[index]) expected_words.push_back(case_expect[index]);
    foreach (case_plays[index])
      label_pass(int'(case_plays[index][11:8]), int'(case_plays[index][7:4]), case_plays[index][3:0] != 4'd0);

    link_gap_percent = gap_percent;
    link_gap_max     = gap_max;
    link_queue.delete();
    foreach (case_link[index]) link_queue.push_back(case_link[index]);
    link_start();
    run_strobe_plan();
    wait_expected_drained(4 * PASS_CYCLES);

    // a stream that ends with every buffer full stays stalled
    stalled = 0;
    while (link_active && stalled < 400) begin
      core_step();
      stalled = (trap_ready !== 1'b1) ? stalled + 1 : 0;
    end
    if (link_active) link_stop();

    settle_status();
    check(expected_words.size() == 0, $sformatf("case %s: %0d beam words missing", name, expected_words.size()));
    run_final_reads(name);
    reg_read(REG_RENDER_MAX, render_max);
    note($sformatf("case %s: %0d beam words, RENDER_MAX %0d", name, beam_words_seen - words_before, render_max));
    if (render_max > render_figure) render_figure = render_max;
    link_gap_percent = 0;
  endtask

  // ==================================================================
  // Reading registers as a group
  // ==================================================================

  localparam int REGISTER_COUNT = 17;

  function automatic logic [11:0] register_address(int index);
    return 12'(4 * index);
  endfunction

  task automatic registers_snapshot(output logic [31:0] values [REGISTER_COUNT]);
    for (int index = 0; index < REGISTER_COUNT; index++) reg_read(register_address(index), values[index]);
  endtask

  task automatic expect_config_registers(input string when);
    reg_expect(REG_PASS_ORDER, {24'd0, shadow_order}, {"PASS_ORDER ", when});
    reg_expect(REG_PASS_DIR, {28'd0, shadow_dir}, {"PASS_DIR ", when});
    for (int pass = 0; pass < PASSES; pass++)
      reg_expect(REG_PASS_CFG0 + 12'(4 * pass), {24'd0, shadow_cfg[pass]}, $sformatf("PASS_CFG%0d %s", pass, when));
    reg_expect(REG_IRQ_ENABLE, {28'd0, shadow_irq_enable}, {"IRQ_ENABLE ", when});
  endtask

  task automatic expect_core_registers_clear(input string when);
    reg_expect(REG_EVENTS, 32'd0, {"EVENTS ", when});
    reg_expect(REG_UNDERRUNS, 32'd0, {"UNDERRUNS ", when});
    reg_expect(REG_STROBE_ERRORS, 32'd0, {"STROBE_ERRORS ", when});
    reg_expect(REG_DROP_COUNT, 32'd0, {"DROP_COUNT ", when});
    reg_expect(REG_SEGMENTS, 32'd0, {"SEGMENTS ", when});
    reg_expect(REG_RENDER_LAST, 32'd0, {"RENDER_LAST ", when});
    reg_expect(REG_RENDER_MAX, 32'd0, {"RENDER_MAX ", when});
  endtask

  task automatic expect_reset_values(input string when);
    reg_expect(REG_ID, ID_VALUE, {"ID ", when});
    reg_expect(REG_CTRL, 32'd0, {"CTRL ", when});
    reg_expect(REG_PASS_ORDER, PASS_ORDER_RESET, {"PASS_ORDER ", when});
    reg_expect(REG_PASS_DIR, 32'd0, {"PASS_DIR ", when});
    for (int pass = 0; pass < PASSES; pass++)
      reg_expect(REG_PASS_CFG0 + 12'(4 * pass), 32'd0, $sformatf("PASS_CFG%0d %s", pass, when));
    reg_expect(REG_IRQ_ENABLE, 32'd0, {"IRQ_ENABLE ", when});
  endtask

  // irq follows EVENTS and IRQ_ENABLE within two clk_axi cycles.
  task automatic expect_irq(input string when);
    logic [31:0] events;
    logic [31:0] enable;
    reg_read(REG_EVENTS, events);
    reg_read(REG_IRQ_ENABLE, enable);
    axi_step();
    axi_step();
    check(irq === |(events[3:0] & enable[3:0]),
          $sformatf("irq %s: %b with EVENTS %h and IRQ_ENABLE %h", when, irq, events, enable));
  endtask

  // ==================================================================
  // Shared pieces of the directed tests
  // ==================================================================

  function automatic logic [7:0] random_order();
    int passes [4];
    int pick;
    int swap;
    for (int index = 0; index < 4; index++) passes[index] = index;
    for (int index = 3; index > 0; index--) begin
      pick          = random_below(index + 1);
      swap          = passes[index];
      passes[index] = passes[pick];
      passes[pick]  = swap;
    end
    return {passes[3][1:0], passes[2][1:0], passes[1][1:0], passes[0][1:0]};
  endfunction

  task automatic config_random();
    reg_write(REG_PASS_ORDER, {24'd0, random_order()});
    reg_write(REG_PASS_DIR, random_next() & 32'hF);
    for (int pass = 0; pass < PASSES; pass++)
      reg_write(REG_PASS_CFG0 + 12'(4 * pass), (random_next() & 32'hFF) | 32'h1);
  endtask

  // A trapezoid over a few whole columns, full height, for short renders.
  task automatic make_block_segment(input int first_column, input int columns);
    build_words.push_back(trapezoid_word(256 * first_column, 256 * (first_column + columns),
                                         0, 0, 8191, 2048, 0, 8191));
    build_words.push_back(segment_end_word(random_word128()));
  endtask

  // Words the link input drops or discards, put between the built words.
  task automatic insert_malformed(input int count, input bit with_degenerate);
    logic [127:0] word;
    int           kind;
    int           place;
    int           xl;
    for (int index = 0; index < count; index++) begin
      kind = random_below(with_degenerate ? 5 : 4);
      word = random_word128();
      case (kind)
        0: word[1:0] = 2'd2;
        1: word[1:0] = 2'd3;
        2: begin
          word[1:0]   = CMD_TRAPEZOID;
          xl          = random_range(256, SEGMENT_WIDTH);
          word[19:2]  = xl[17:0];
          word[37:20] = 18'(xl - random_range(1, 255));
        end
        3: begin
          word[1:0]   = CMD_TRAPEZOID;
          word[19:2]  = 18'(random_below(SEGMENT_WIDTH));
          word[37:20] = 18'(SEGMENT_WIDTH + random_range(1, 1000));
        end
        default: begin
          word[1:0]   = CMD_TRAPEZOID;
          xl          = random_below(SEGMENT_WIDTH + 1);
          word[19:2]  = xl[17:0];
          word[37:20] = xl[17:0];
        end
      endcase
      place = random_below(build_words.size());
      build_words.insert(place, word);
    end
  endtask

  task automatic send_built_words();
    queue_built_words();
    if (!link_active) link_start();
  endtask

  // ==================================================================
  // Test: sustained workload
  // ==================================================================

  task automatic test_workload();
    print_render_figure = 1'b1;
    run_case("workload", 0, 1);
    reg_expect(REG_UNDERRUNS, 32'd0, "UNDERRUNS after the workload");
    reg_expect(REG_STROBE_ERRORS, 32'd0, "STROBE_ERRORS after the workload");
    check(render_figure > 0 && render_figure <= 4 * PASS_CYCLES,
          $sformatf("RENDER_MAX %0d of the workload is beyond four passes", render_figure));
  endtask

  // ==================================================================
  // Tests: cases of the reference model
  // ==================================================================

  task automatic run_case_list(input string names [$], input int gap_percent, input int gap_max);
    foreach (names[index]) run_case(names[index], gap_percent, gap_max);
  endtask

  task automatic test_geometry();
    string names [$];
    names = '{"geometry"};
    run_case_list(names, 0, 1);
  endtask

  task automatic test_throughput();
    string names [$];
    names = '{"throughput_r1", "throughput_r1_split", "throughput_r4", "throughput_thin", "throughput_limit",
              "throughput_joints"};
    run_case_list(names, 0, 1);
  endtask

  task automatic test_accumulator();
    string names [$];
    names = '{"accumulator", "accumulator_store"};
    run_case_list(names, 0, 1);
  endtask

  // ==================================================================
  // Test: random streams
  // ==================================================================

  task automatic test_random();
    string names [$];
    int    segments;
    int    spacing;
    names = '{"random_stream"};
    run_case_list(names, 20 + random_below(30), 1 + random_below(6));

    note("random segments of the bench");
    start_clean();
    gains_write_random();
    config_random();
    segments = 4;
    link_gap_percent = random_range(10, 50);
    link_gap_max     = random_range(1, 8);
    for (int segment = 0; segment < segments; segment++) begin
      make_random_segment(random_range(1, 4), random_range(4, 48), 4, random_below(2));
      insert_malformed(random_below(4), 1'b1);
    end
    send_built_words();
    for (int segment = 0; segment < segments; segment++) begin
      wait_segments(segment + 1);
      for (int position = 0; position < PASSES; position++) begin
        spacing = (random_below(3) == 0) ? PASS_CYCLES : random_range(PASS_CYCLES, PASS_CYCLES + 200);
        play_positions(1, spacing);
        if (random_below(2) == 0)
          reg_write(REG_PASS_CFG0 + 12'(4 * random_below(4)), random_next() & 32'hFF);
      end
    end
    wait_expected_drained(3 * PASS_CYCLES);
    link_wait_done(2000);
    reg_expect(REG_SEGMENTS, segments, "SEGMENTS after the random segments");
    reg_expect(REG_DROP_COUNT, model_drops, "DROP_COUNT after the random segments");
    reg_expect(REG_UNDERRUNS, 32'd0, "UNDERRUNS after the random segments");
    link_gap_percent = 0;
  endtask

  // ==================================================================
  // Test: pass order, direction, settings and the edge column
  // ==================================================================

  task automatic test_passes();
    string       names [$];
    logic [7:0]  orders [6];
    logic [3:0]  directions [6];
    logic [7:0]  settings [24];
    int          offsets [16];
    int          phases [16];
    int          pick;
    int          swap;
    int          position;
    int          pass;
    int          last;

    names = '{"passes", "edge_column"};
    run_case_list(names, 0, 1);

    note("pass settings of the bench");
    orders     = '{8'hE4, 8'h1B, 8'h72, 8'h00, 8'hE4, 8'hE4};
    directions = '{4'h0, 4'hF, 4'h5, 4'hA, 4'h0, 4'h0};
    orders[4]     = random_order();
    orders[5]     = random_next();
    directions[4] = random_next();
    directions[5] = random_next();
    for (int index = 0; index < 16; index++) begin
      offsets[index] = index;
      phases[index]  = index;
    end
    for (int index = 15; index > 0; index--) begin
      pick           = random_below(index + 1);
      swap           = offsets[index];
      offsets[index] = offsets[pick];
      offsets[pick]  = swap;
      pick           = random_below(index + 1);
      swap           = phases[index];
      phases[index]  = phases[pick];
      phases[pick]   = swap;
    end
    for (int index = 0; index < 24; index++)
      settings[index] = (index < 16) ? 8'(offsets[index] | (phases[index] << 4)) : 8'(random_next());

    start_clean();
    gains_write_random();
    reg_write(REG_PASS_ORDER, {24'd0, orders[0]});
    reg_write(REG_PASS_DIR, {28'd0, directions[0]});
    reg_write(REG_PASS_CFG0 + 12'(4 * orders[0][1:0]), {24'd0, settings[0]});

    for (int segment = 0; segment < 5; segment++) make_random_segment(2, 40, 4, 1'b1);
    send_built_words();
    wait_segments(2);

    for (int segment = 0; segment < 6; segment++) begin
      for (int slot = 0; slot < PASSES; slot++) begin
        position = 4 * segment + slot;
        expect_play();
        core_align();
        last = core_edge;
        strobe_now();

        // settings of the next position, and the order of the next
        // segment between this segment's strobes
        core_steps(40);
        if (slot == 1 && segment < 5) begin
          reg_write(REG_PASS_ORDER, {24'd0, orders[segment + 1]});
          reg_write(REG_PASS_DIR, {28'd0, directions[segment + 1]});
        end
        if (position + 1 < 24) begin
          pass = (slot == 3) ? int'(orders[segment + 1][1:0]) : int'(orders[segment][2 * (slot + 1) +: 2]);
          reg_write(REG_PASS_CFG0 + 12'(4 * pass), {24'd0, settings[position + 1]});
        end
        if (slot == 3 && segment + 2 <= 5) wait_segments(segment + 2);

        if (slot == 3 && segment == 2) begin
          // new stripe: no pass reads, so the edge column clears
          wait_until_edge(last + PASS_CYCLES + BEAM_LATENCY + 40);
          reg_write(REG_CTRL, 32'h1);
          model_stripe_start();
          wait_until_edge(last + PASS_CYCLES + 300);
        end else if (slot == 3 && segment == 4) begin
          // an underrun between segments leaves the edge column alone
          wait_until_edge(last + PASS_CYCLES + BEAM_LATENCY + 300);
          strobe_now();
          core_steps(20);
          reg_expect(REG_UNDERRUNS, 32'd1, "UNDERRUNS after the strobe between segments");
          make_random_segment(2, 40, 4, 1'b1);
          send_built_words();
          wait_segments(6);
        end else begin
          wait_until_edge(last + PASS_CYCLES);
        end
      end
    end
    wait_expected_drained(3 * PASS_CYCLES);
    link_wait_done(2000);
    reg_expect(REG_SEGMENTS, 32'd6, "SEGMENTS after the pass settings");
    reg_expect(REG_UNDERRUNS, 32'd1, "UNDERRUNS after the pass settings");
    reg_expect(REG_STROBE_ERRORS, 32'd0, "STROBE_ERRORS after the pass settings");
    wait_all_empty();
    gains_rewritten_in_pass();
  endtask

  // The gain row of a reverse pass is written while the pass plays.
  // Each zone reads its word once, so its columns carry the old or the
  // new half of the word throughout. Zone 63 is read before the first
  // write and zone 0 long after its own. Gain window reads then meet the
  // play-out reads of two more passes.
  task automatic gains_rewritten_in_pass();
    logic [63:0] old_row [ZONES];
    logic [63:0] new_row [ZONES];
    logic [47:0] old_words [$];
    logic [47:0] new_words [$];
    logic [7:0]  cfg;
    int          column;
    int          zone;
    bit          low_old [ZONES];
    bit          low_new [ZONES];
    bit          high_old [ZONES];
    bit          high_new [ZONES];
    int          new_halves;
    int          read_index;
    int          last;

    note("gain row written during its pass");
    cfg = random_next();
    reg_write(REG_PASS_ORDER, 32'h00);
    reg_write(REG_PASS_DIR, 32'h1);
    reg_write(REG_PASS_CFG0, {24'd0, cfg});
    make_random_segment(2, 40, 4, 1'b1);
    send_built_words();
    play_positions(1, PASS_CYCLES + 64);
    wait_expected_drained(PASS_CYCLES);

    for (zone = 0; zone < ZONES; zone++) begin
      old_row[zone] = gain_shadow[zone];
      new_row[zone] = {random_next() | 32'h4040_4040, random_next() | 32'h4040_4040};
    end
    old_words.delete();
    new_words.delete();
    pass_words_into(0, 1'b1, cfg, play_edge, old_words);
    for (zone = 0; zone < ZONES; zone++) gain_shadow[zone] = new_row[zone];
    pass_words_into(0, 1'b1, cfg, play_edge, new_words);
    for (zone = 0; zone < ZONES; zone++) gain_shadow[zone] = old_row[zone];
    label_pass(play_position, 0, play_dir[0]);
    play_position++;

    captured_words.delete();
    capture_enable = 1'b1;
    strobe_now();
    core_steps(100);
    for (zone = 0; zone < ZONES; zone++) begin
      reg_write_posted(gain_address(zone, 0), new_row[zone][31:0]);
      reg_write_posted(gain_address(zone, 1), new_row[zone][63:32]);
    end
    wait_accesses_done();
    wait_expected_drained(2 * PASS_CYCLES);
    capture_enable = 1'b0;

    check(captured_words.size() == PASS_CYCLES,
          $sformatf("pass with its gain row rewritten: %0d words", captured_words.size()));
    if (captured_words.size() == PASS_CYCLES) begin
      for (zone = 0; zone < ZONES; zone++) begin
        low_old[zone]  = 1'b1;
        low_new[zone]  = 1'b1;
        high_old[zone] = 1'b1;
        high_new[zone] = 1'b1;
      end
      for (int index = 0; index < PASS_CYCLES; index++) begin
        column = COLUMNS - 1 - index;
        zone   = column / 8;
        if (captured_words[index][23:0] !== old_words[index][23:0]) low_old[zone] = 1'b0;
        if (captured_words[index][23:0] !== new_words[index][23:0]) low_new[zone] = 1'b0;
        if (captured_words[index][47:24] !== old_words[index][47:24]) high_old[zone] = 1'b0;
        if (captured_words[index][47:24] !== new_words[index][47:24]) high_new[zone] = 1'b0;
      end
      new_halves = 0;
      for (zone = 0; zone < ZONES; zone++) begin
        check((low_old[zone] || low_new[zone]) && (high_old[zone] || high_new[zone]),
              $sformatf("zone %0d mixes old and new gains within its columns", zone));
        if (low_new[zone] && !low_old[zone]) new_halves++;
        if (high_new[zone] && !high_old[zone]) new_halves++;
      end
      check(low_new[0] && high_new[0], "zone 0 did not take the gain word written before its read");
      check(low_old[63] && high_old[63], "zone 63 did not keep the gain word read before the writes");
      note($sformatf("gain row written during its pass: %0d of 128 halves new", new_halves));
    end
    captured_words.delete();

    // gain window reads between the play-out reads of the next passes
    read_index = 0;
    for (int slot = 0; slot < 2; slot++) begin
      expect_play();
      core_align();
      last = core_edge;
      strobe_now();
      while (core_edge < last + PASS_CYCLES - 40) begin
        gain_expect(read_index, gain_shadow[read_index]);
        read_index = (read_index + 37) % 256;
      end
      wait_until_edge(last + PASS_CYCLES);
    end
    wait_expected_drained(2 * PASS_CYCLES);
  endtask

  // ==================================================================
  // Test: link back-pressure and malformed commands
  // ==================================================================

  task automatic test_link();
    logic [31:0] value;
    int          start;
    int          stalled;
    run_case("link_errors", 30, 4);

    note("link stalls of the bench");
    start_clean();
    gains_write_random();
    config_random();

    // segments of every kind, with stacks longer than four
    make_random_segment(2, 24, 4, 1'b1);
    insert_malformed(6, 1'b1);
    for (int slab = 0; slab < 16; slab++) begin
      make_slab(slab * 8192, slab * 8192 + 8192, 4, 0, 1024);
      make_slab(slab * 8192, slab * 8192 + 8192, random_range(1, 4), 1024, 2048);
    end
    build_words.push_back(segment_end_word(random_word128()));
    make_random_segment(1, 2, 2, 1'b0);
    for (int column = 0; column < COLUMNS; column += 3)
      make_slab(256 * column + random_below(128), 256 * column + 128 + random_below(128), random_range(1, 3), 0, 2048);
    build_words.push_back(segment_end_word(random_word128()));
    build_words.push_back(segment_end_word(random_word128()));
    make_random_segment(4, 64, 2, 1'b0);
    insert_malformed(4, 1'b0);

    link_gap_percent = 35;
    link_gap_max     = 6;
    send_built_words();

    // every buffer fills, then the link must stall with the word held
    wait_status(32'h0000_0124, 20000, "with three segments waiting");
    core_align();
    stalled = 0;
    start   = core_edge;
    while (core_edge - start < 200) begin
      core_step();
      if (trap_valid === 1'b1 && trap_ready !== 1'b1) stalled++;
    end
    check(stalled >= 150, $sformatf("link stalled for only %0d of 200 cycles with every buffer full", stalled));
    reg_expect(REG_SEGMENTS, 32'd3, "SEGMENTS with every buffer full");

    for (int segment = 0; segment < 6; segment++) begin
      wait_segments(segment + 1);
      for (int position = 0; position < PASSES; position++)
        play_positions(1, (random_below(2) == 0) ? PASS_CYCLES : PASS_CYCLES + random_below(100));
    end
    wait_expected_drained(3 * PASS_CYCLES);
    link_wait_done(2000);
    reg_expect(REG_SEGMENTS, 32'd6, "SEGMENTS after the link test");
    reg_expect(REG_DROP_COUNT, model_drops, "DROP_COUNT after the link test");
    reg_read(REG_EVENTS, value);
    check(value[EVENT_DROP] === 1'b1 && value[EVENT_SEGMENT] === 1'b1 && value[EVENT_UNDERRUN] === 1'b0,
          $sformatf("EVENTS after the link test %h", value));
    link_gap_percent = 0;
  endtask

  // ==================================================================
  // Test: underruns, strobe errors, events and the interrupt
  // ==================================================================

  task automatic test_errors();
    logic [31:0] value;
    logic [31:0] underruns;
    logic [31:0] errors;
    int          first;
    int          outcome [20];
    int          played_edge;
    int          changes;
    int          start;
    bit          write_started;
    bit          strobe_done;
    logic [1:0]  response;
    bit          completed;

    run_case("strobes", 0, 1);

    start_clean();
    gains_write_random();
    config_random();

    // underrun with nothing rendered
    strobe_now();
    core_steps(30);
    reg_expect(REG_UNDERRUNS, 32'd1, "UNDERRUNS after a strobe with no segment");
    reg_expect(REG_STROBE_ERRORS, 32'd0, "STROBE_ERRORS after a strobe with no segment");
    reg_expect(REG_EVENTS, 32'h1, "EVENTS after an underrun");
    expect_irq("with IRQ_ENABLE clear");
    check(irq === 1'b0, "irq high with IRQ_ENABLE clear");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    expect_irq("with UNDERRUN enabled");
    check(irq === 1'b1, "irq low with UNDERRUN set and enabled");
    reg_write(REG_IRQ_ENABLE, 32'hE);
    expect_irq("with the other events enabled");
    reg_write(REG_EVENTS, 32'hE);
    reg_expect(REG_EVENTS, 32'h1, "EVENTS after clearing the other bits");
    reg_write(REG_EVENTS, 32'h1);
    reg_expect(REG_EVENTS, 32'h0, "EVENTS after clearing UNDERRUN");
    reg_write(REG_IRQ_ENABLE, 32'hF);
    expect_irq("with no event");
    check(irq === 1'b0, "irq high with no event");

    // segment event
    reg_write(REG_IRQ_ENABLE, 32'h8);
    make_random_segment(2, 32, 4, 1'b0);
    send_built_words();
    wait_segments(1);
    link_wait_done(2000);
    reg_expect(REG_STATUS, 32'h0000_0094, "STATUS with one segment waiting");
    reg_expect(REG_EVENTS, 32'h8, "EVENTS after a segment");
    expect_irq("with SEGMENT");
    check(irq === 1'b1, "irq low with SEGMENT set and enabled");
    reg_read(REG_RENDER_LAST, value);
    check(value > 0, "RENDER_LAST is 0 after a segment");
    reg_expect(REG_RENDER_MAX, value, "RENDER_MAX after the first segment");
    reg_write(REG_EVENTS, 32'h8);
    expect_irq("after clearing SEGMENT");
    check(irq === 1'b0, "irq high after clearing SEGMENT");

    // strobes during a pass are ignored, 512 cycles apart play back to back
    reg_write(REG_IRQ_ENABLE, 32'h2);
    expect_play();
    core_align();
    first = core_edge + 1;
    strobe_now();
    strobe_now();
    wait_until_edge(first + 6);
    strobe_now();
    reg_expect(REG_STATUS, 32'h0000_1095, "STATUS while a pass reads");
    wait_until_edge(first + 199);
    strobe_now();
    wait_until_edge(first + 510);
    strobe_now();
    strobe_expecting_play();
    wait_until_edge(first + 512 + 600);
    reg_expect(REG_STATUS, 32'h0000_0095, "STATUS between passes of a segment");
    wait_until_edge(first + 512 + 700);
    play_positions(2, PASS_CYCLES + 64);
    wait_expected_drained(2 * PASS_CYCLES);
    reg_expect(REG_STROBE_ERRORS, 32'd4, "STROBE_ERRORS after four strobes in a pass");
    reg_expect(REG_EVENTS, 32'h2, "EVENTS after strobe errors");
    expect_irq("with STROBE");
    check(irq === 1'b1, "irq low with STROBE set and enabled");

    // the segment has no position left, so the next strobe underruns
    strobe_now();
    core_steps(30);
    reg_expect(REG_UNDERRUNS, 32'd2, "UNDERRUNS after the segment's last position");
    reg_expect(REG_EVENTS, 32'h3, "EVENTS after a second underrun");
    wait_all_empty();

    // a strobe in every cycle while a short segment renders: the ones
    // before it is full underrun, the one that plays is 9 cycles ahead
    // of the pass, and the rest fall in the pass
    reset_core_only(10);
    wait_all_empty();
    expect_core_registers_clear("after the core reset");
    make_block_segment(random_below(500), 8);
    send_built_words();
    link_wait_done(200);
    auto_wait_segments = 1'b0;
    expect_play();
    auto_wait_segments = 1'b1;
    core_align();
    first = core_edge + 1;
    for (int index = 0; index < 80; index++) strobe_now();
    wait_expected_drained(2 * PASS_CYCLES);
    played_edge = pass_start_edge - BEAM_LATENCY;
    reg_read(REG_UNDERRUNS, underruns);
    reg_read(REG_STROBE_ERRORS, errors);
    check(underruns == played_edge - first && errors == 79 - (played_edge - first),
          $sformatf("strobes in every cycle: pass at strobe %0d, UNDERRUNS %0d, STROBE_ERRORS %0d",
                    played_edge - first, underruns, errors));
    check(underruns >= 1, "a strobe in the cycle after the segment end did not underrun");
    reg_expect(REG_EVENTS, 32'hB, "EVENTS after strobes in every cycle");
    play_positions(3, PASS_CYCLES);
    wait_expected_drained(2 * PASS_CYCLES);

    // malformed commands are dropped and counted
    reg_write(REG_IRQ_ENABLE, 32'h4);
    reg_write(REG_EVENTS, 32'hF);
    expect_irq("with DROP clear");
    insert_malformed(5, 1'b0);
    build_words.push_back(trapezoid_word(1000, 1000, 0, 0, 8191, 2048, 0, 8191));
    send_built_words();
    link_wait_done(500);
    core_steps(20);
    reg_expect(REG_DROP_COUNT, model_drops, "DROP_COUNT after malformed commands");
    reg_expect(REG_EVENTS, 32'h4, "EVENTS after malformed commands");
    expect_irq("with DROP");
    check(irq === 1'b1, "irq low with DROP set and enabled");
    make_random_segment(2, 30, 4, 1'b1);
    insert_malformed(6, 1'b1);
    send_built_words();
    wait_segments(2);
    play_positions(4, PASS_CYCLES);
    wait_expected_drained(2 * PASS_CYCLES);
    link_wait_done(200);
    reg_expect(REG_DROP_COUNT, model_drops, "DROP_COUNT after a segment with malformed commands");
    wait_all_empty();

    // EVENTS clear meeting the set of UNDERRUN: a clear in the same
    // cycle or before loses, so the bit goes from kept to cleared once
    reg_write(REG_IRQ_ENABLE, 32'h0);
    for (int offset = 0; offset < 20; offset++) begin
      reg_write(REG_EVENTS, 32'hF);
      lock_write_channel();
      start         = core_edge;
      first         = start + 1 + 14;
      write_started = 1'b0;
      strobe_done   = 1'b0;
      while (!write_started || !strobe_done) begin
        scan_start = 1'b0;
        if (!write_started && core_edge >= start + offset && clk_axi === 1'b1) begin
          axi_write_start(REG_EVENTS, 32'h1, 4'hF, 0, 0, 0);
          write_started = 1'b1;
        end
        if (!strobe_done && core_edge == first - 1) begin
          strobe_mark();
          scan_start  = 1'b1;
          strobe_done = 1'b1;
        end
        core_step();
      end
      scan_start = 1'b0;
      axi_write_finish(response, completed);
      write_channel_busy = 1'b0;
      check(completed && response === RESP_OKAY, "EVENTS write in the sweep");
      core_steps(10);
      reg_read(REG_EVENTS, value);
      outcome[offset] = value[EVENT_UNDERRUN];
    end
    changes = 0;
    for (int offset = 1; offset < 20; offset++) if (outcome[offset] != outcome[offset - 1]) changes++;
    check(outcome[0] == 1 && outcome[19] == 0 && changes == 1,
          $sformatf("UNDERRUN against its clear, by start of the clear: %0d%0d%0d%0d%0d%0d%0d%0d%0d%0d %0d%0d%0d%0d%0d%0d%0d%0d%0d%0d",
                    outcome[0], outcome[1], outcome[2], outcome[3], outcome[4], outcome[5], outcome[6],
                    outcome[7], outcome[8], outcome[9], outcome[10], outcome[11], outcome[12], outcome[13],
                    outcome[14], outcome[15], outcome[16], outcome[17], outcome[18], outcome[19]));
  endtask

  // ==================================================================
  // Test: AXI4-Lite slave and register map
  // ==================================================================

  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] values_before [REGISTER_COUNT];
    logic [31:0] values_after [REGISTER_COUNT];
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  read_response;
    bit          completed;
    bit          read_completed;
    int          latency;
    int          outcome [6];
    int          changes;
    int          render_first;
    int          render_second;
    logic [11:0] writable [7];
    logic [31:0] masks [7];
    logic [11:0] unmapped [7];
    logic [63:0] old_word;

    // reset values while the buffers clear
    reg_read(REG_STATUS, value);
    for (int buffer = 0; buffer < 3; buffer++)
      check(value[3 * buffer +: 3] <= STATE_EMPTY, $sformatf("STATUS right after reset %h", value));
    check(value[13:12] == 2'b00 && value[31:14] == 0 && value[11:9] == 0, $sformatf("STATUS right after reset %h", value));
    expect_reset_values("after reset");
    expect_core_registers_clear("after reset");
    wait_all_empty();

    // address bits 1 and 0 are ignored
    for (int low = 1; low < 4; low++) reg_expect(REG_ID + 12'(low), ID_VALUE, "ID at an unaligned address");
    reg_expect(REG_PASS_ORDER + 12'd3, PASS_ORDER_RESET, "PASS_ORDER at an unaligned address");
    reg_write(REG_PASS_CFG0 + 12'd2, 32'h0000_0033);
    reg_expect(REG_PASS_CFG0, 32'h33, "PASS_CFG0 written at an unaligned address");

    // every writable register
    writable = '{REG_PASS_ORDER, REG_PASS_DIR, REG_PASS_CFG0, REG_PASS_CFG0 + 12'd4, REG_PASS_CFG0 + 12'd8,
                 REG_PASS_CFG0 + 12'd12, REG_IRQ_ENABLE};
    masks    = '{32'hFF, 32'hF, 32'hFF, 32'hFF, 32'hFF, 32'hFF, 32'hF};
    for (int index = 0; index < 7; index++) begin
      reg_write(writable[index], 32'hFFFF_FFFF);
      reg_expect(writable[index], masks[index], $sformatf("register %h after writing ones", writable[index]));
      for (int trial = 0; trial < 3; trial++) begin
        data = random_next();
        reg_write(writable[index], data);
        reg_expect(writable[index], data & masks[index], $sformatf("register %h after writing %h", writable[index], data));
      end
      reg_write(writable[index], 32'h0);
      reg_expect(writable[index], 32'h0, $sformatf("register %h after writing zero", writable[index]));
    end

    // byte strobes
    reg_write(REG_PASS_CFG0 + 12'd4, 32'h0);
    reg_write_strobes(REG_PASS_CFG0 + 12'd4, 32'hFFFF_FF5A, 4'h0);
    reg_expect(REG_PASS_CFG0 + 12'd4, 32'h0, "PASS_CFG1 after a write with no strobe");
    reg_write_strobes(REG_PASS_CFG0 + 12'd4, 32'hFFFF_FF5A, 4'hE);
    reg_expect(REG_PASS_CFG0 + 12'd4, 32'h0, "PASS_CFG1 after a write without byte 0");
    reg_write_strobes(REG_PASS_CFG0 + 12'd4, 32'hFFFF_FFA5, 4'h1);
    reg_expect(REG_PASS_CFG0 + 12'd4, 32'hA5, "PASS_CFG1 after a write of byte 0");
    reg_write_strobes(REG_PASS_ORDER, 32'h0000_0012, 4'hE);
    reg_expect(REG_PASS_ORDER, 32'h0, "PASS_ORDER after a write without byte 0");

    // read-only registers, CTRL and unmapped addresses ignore writes
    registers_snapshot(values_before);
    reg_write(REG_ID, random_next());
    reg_write(REG_STATUS, random_next());
    reg_write(REG_UNDERRUNS, random_next());
    reg_write(REG_STROBE_ERRORS, random_next());
    reg_write(REG_DROP_COUNT, random_next());
    reg_write(REG_SEGMENTS, random_next());
    reg_write(REG_RENDER_LAST, random_next());
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    unmapped = '{12'h044, 12'h048, 12'h04C, 12'h080, 12'h100, 12'h400, 12'h7FC};
    foreach (unmapped[index]) begin
      reg_expect(unmapped[index], 32'h0, "an unmapped address");
      reg_write(unmapped[index], random_next());
      reg_expect(unmapped[index], 32'h0, "an unmapped address after a write");
    end
    registers_snapshot(values_after);
    for (int index = 0; index < REGISTER_COUNT; index++)
      check(values_after[index] === values_before[index],
            $sformatf("register %h changed from %h to %h by ignored writes", register_address(index), values_before[index], values_after[index]));

    // address and data in either order
    for (int trial = 0; trial < 10; trial++) begin
      data = random_next() & 32'hFF;
      lock_write_channel();
      axi_write_raw(REG_PASS_CFG0 + 12'd8, data, 4'hF, trial % 4, (trial / 4 == 1) ? 0 : (trial * 3) % 5,
                    trial % 3, response, completed);
      write_channel_busy = 1'b0;
      check(completed && response === RESP_OKAY, "write with delayed channels");
      shadow_write(REG_PASS_CFG0 + 12'd8, data, 4'hF);
      reg_expect(REG_PASS_CFG0 + 12'd8, data, $sformatf("PASS_CFG2 after write %0d with delayed channels", trial));
    end

    // a second write is held while the first response waits
    test_write_behind_response();

    // read data held for a slow master
    lock_read_channel();
    axi_read_raw(REG_PASS_CFG0 + 12'd8, 6, data, read_response, latency, read_completed);
    read_channel_busy = 1'b0;
    check(read_completed && read_response === RESP_OKAY && data === {24'd0, shadow_cfg[2]},
          $sformatf("read with axi_rready late: %h", data));

    // read and write of one register: a read performed with the write
    // returns the old value
    for (int offset = 0; offset < 6; offset++) begin
      reg_write(REG_PASS_CFG0 + 12'd12, 32'h10 + offset);
      lock_write_channel();
      lock_read_channel();
      axi_write_start(REG_PASS_CFG0 + 12'd12, 32'hA0 + offset, 4'hF, 0, 0, 0);
      for (int step = 0; step < offset; step++) axi_step();
      axi_read_raw(REG_PASS_CFG0 + 12'd12, 0, data, read_response, latency, read_completed);
      axi_write_finish(response, completed);
      write_channel_busy = 1'b0;
      read_channel_busy  = 1'b0;
      shadow_write(REG_PASS_CFG0 + 12'd12, 32'hA0 + offset, 4'hF);
      check(completed && read_completed && response === RESP_OKAY && read_response === RESP_OKAY,
            "read and write together");
      outcome[offset] = (data === 32'h10 + offset) ? 0 : (data === 32'hA0 + offset) ? 1 : 2;
    end
    changes = 0;
    for (int offset = 1; offset < 6; offset++) if (outcome[offset] != outcome[offset - 1]) changes++;
    check(outcome[0] == 0 && outcome[5] == 1 && changes == 1 && outcome[1] != 2 && outcome[2] != 2,
          $sformatf("read against a write by read offset: %0d%0d%0d%0d%0d%0d", outcome[0], outcome[1],
                    outcome[2], outcome[3], outcome[4], outcome[5]));

    // gain window, both halves of every word
    gains_write_random();
    gains_expect_all();
    old_word = gain_shadow[77];
    reg_write_strobes(gain_address(77, 0), 32'h1122_3344, 4'h5);
    reg_write_strobes(gain_address(77, 1), 32'h5566_7788, 4'hA);
    gain_expect(77, {8'h55, old_word[55:48], 8'h77, old_word[39:32], old_word[31:24], 8'h22, old_word[15:8], 8'h44});
    gain_expect(76, gain_shadow[76]);
    gain_expect(78, gain_shadow[78]);

    // gain read and write pending together: the read goes first
    old_word = gain_shadow[201];
    lock_write_channel();
    lock_read_channel();
    axi_write_start(gain_address(201, 1), ~old_word[63:32], 4'hF, 0, 0, 0);
    axi_read_raw(gain_address(201, 1), 0, data, read_response, latency, read_completed);
    axi_write_finish(response, completed);
    write_channel_busy = 1'b0;
    read_channel_busy  = 1'b0;
    check(completed && response === RESP_OKAY, "gain write beside a read");
    check(read_completed && read_response === RESP_OKAY && data === old_word[63:32],
          $sformatf("gain read beside a write: expected old %h got %h", old_word[63:32], data));
    shadow_write(gain_address(201, 1), ~old_word[63:32], 4'hF);
    gain_expect(201, gain_shadow[201]);

    // gain accesses while the core is in reset
    core_align();
    rst_core_n = 1'b0;
    core_steps(6);
    reg_expect(REG_STATUS, STATUS_IN_RESET, "STATUS in the core reset");
    old_word = gain_shadow[5];
    lock_read_channel();
    axi_read_raw(gain_address(5, 0), 0, data, read_response, latency, read_completed);
    read_channel_busy = 1'b0;
    check(read_completed && read_response === RESP_SLVERR,
          $sformatf("gain read in the core reset: response %0d", read_response));
    lock_write_channel();
    axi_write_raw(gain_address(5, 1), ~old_word[63:32], 4'hF, 0, 0, 0, response, completed);
    write_channel_busy = 1'b0;
    check(completed && response === RESP_SLVERR, $sformatf("gain write in the core reset: response %0d", response));
    reg_write(REG_PASS_CFG0, 32'h5C);
    reg_expect(REG_PASS_CFG0, 32'h5C, "PASS_CFG0 written in the core reset");
    reg_expect(REG_STATUS, STATUS_IN_RESET, "STATUS late in the core reset");
    rst_core_n = 1'b1;
    model_core_reset();
    wait_all_empty();
    gain_expect(5, old_word);

    // render figures, and the clear by a write of RENDER_MAX
    build_words.push_back(segment_end_word(random_word128()));
    send_built_words();
    wait_segments(1);
    reg_read(REG_RENDER_LAST, value);
    render_first = value;
    check(render_first > 0 && render_first <= 64, $sformatf("RENDER_LAST of an empty segment %0d", render_first));
    reg_expect(REG_RENDER_MAX, render_first, "RENDER_MAX after an empty segment");
    make_random_segment(1, 8, 4, 1'b1);
    send_built_words();
    wait_status(32'h0000_009C, 400, "while the second segment renders");
    wait_segments(2);
    reg_read(REG_RENDER_LAST, value);
    render_second = value;
    check(render_second > render_first, $sformatf("RENDER_LAST of a full segment %0d", render_second));
    reg_expect(REG_RENDER_MAX, render_second, "RENDER_MAX after a full segment");
    reg_write(REG_RENDER_MAX, random_next());
    reg_expect(REG_RENDER_MAX, 32'd0, "RENDER_MAX after a write");
    reg_expect(REG_RENDER_LAST, render_second, "RENDER_LAST after a write of RENDER_MAX");
    build_words.push_back(segment_end_word(random_word128()));
    send_built_words();
    wait_segments(3);
    reg_read(REG_RENDER_LAST, value);
    reg_expect(REG_RENDER_MAX, value, "RENDER_MAX after the clear and one segment");
    reg_expect(REG_STATUS, 32'h0000_0124, "STATUS with three segments waiting");
    reg_expect(REG_EVENTS, 32'h8, "EVENTS after three segments");
    link_wait_done(200);

    sweep_render_max_clear();
  endtask

  // ------------------------------------------------------------------
  // RENDER_MAX clear against a segment entering FULL
  // ------------------------------------------------------------------

  // One short segment after a core reset, with a strobe in every cycle
  // from the link word on. The strobe that plays was sampled at the edge
  // at which the buffer entered FULL, which the pass start gives exactly.
  // A write of RENDER_MAX starts at the first clk_axi stimulus point at
  // least 'delay' cycles after the link word, and none for delay < 0.
  // Edges are returned relative to the link word.
  task automatic render_max_trial(input bit axi_phase, input int delay,
                                  output int full_edge, output int request_edge, output int response_edge,
                                  output logic [31:0] render_last, output logic [31:0] render_max);
    logic [31:0] events;
    logic [1:0]  response;
    bit          completed;
    int          start;
    int          passes_before;

    reset_core_only(10);
    expected_words.delete();
    wait_all_empty();
    make_block_segment(200, 6);
    queue_built_words();
    auto_wait_segments = 1'b0;
    expect_play();
    auto_wait_segments = 1'b1;

    lock_write_channel();
    while ((clk_axi === 1'b1) != axi_phase) core_step();
    start         = core_edge;
    request_edge  = -1;
    response_edge = -1;
    passes_before = passes_seen;
    link_start();
    while ((passes_seen == passes_before || (request_edge >= 0 && response_edge < 0)) && core_edge - start < 400) begin
      scan_start = 1'b0;
      if (passes_seen == passes_before) begin
        strobe_mark();
        scan_start = 1'b1;
      end
      if (delay >= 0 && request_edge < 0 && core_edge >= start + delay && clk_axi === 1'b1) begin
        axi_write_start(REG_RENDER_MAX, random_next(), 4'hF, 0, 0, 0);
        request_edge = core_edge - start;
      end
      core_step();
      if (request_edge >= 0 && response_edge < 0 && axi_bvalid === 1'b1) response_edge = core_edge - start;
    end
    scan_start = 1'b0;
    if (request_edge >= 0) begin
      axi_write_finish(response, completed);
      check(completed && response === RESP_OKAY, "RENDER_MAX write in the sweep");
    end
    write_channel_busy = 1'b0;
    check(passes_seen > passes_before, "RENDER_MAX sweep: the segment never played");
    check(delay < 0 || request_edge >= 0, $sformatf("RENDER_MAX sweep: no write for delay %0d", delay));
    full_edge = pass_start_edge - BEAM_LATENCY - start;

    reg_read(REG_RENDER_LAST, render_last);
    reg_read(REG_RENDER_MAX, render_max);
    reg_read(REG_EVENTS, events);
    check(render_last > 0, "RENDER_LAST is 0 after a segment in the RENDER_MAX sweep");
    check(events[EVENT_SEGMENT] === 1'b1, $sformatf("EVENTS %h without SEGMENT in the RENDER_MAX sweep", events));
    reg_expect(REG_SEGMENTS, 32'd1, "SEGMENTS in the RENDER_MAX sweep");
  endtask

  // A write of RENDER_MAX answered before the segment entered FULL is
  // not after it, so RENDER_MAX keeps the segment's render time. Only a
  // write requested after FULL leaves 0. The sweep moves the write over
  // the whole render, from both phases of clk_axi.
  task automatic sweep_render_max_clear();
    int          full_edge;
    int          request_edge;
    int          response_edge;
    int          full_offset;
    logic [31:0] render_last;
    logic [31:0] render_max;
    int          kept;
    int          kept_next;
    int          cleared;
    int          either;

    render_max_trial(1'b1, -1, full_edge, request_edge, response_edge, render_last, render_max);
    check(render_max === render_last, $sformatf("RENDER_MAX %0d after one segment of %0d cycles and no write",
                                               render_max, render_last));
    full_offset = full_edge;

    kept      = 0;
    kept_next = 0;
    cleared   = 0;
    either    = 0;
    for (int phase = 0; phase < 2; phase++) begin
      for (int delay = max_int(0, full_offset - 10); delay <= full_offset + 1; delay++) begin
        render_max_trial(phase[0], delay, full_edge, request_edge, response_edge, render_last, render_max);
        if (full_edge <= request_edge) begin
          check(render_max === 32'd0,
                $sformatf("RENDER_MAX %0d after a write requested %0d cycles after FULL", render_max,
                          request_edge - full_edge));
          cleared++;
        end else if (full_edge > response_edge) begin
          check(render_max === render_last,
                $sformatf("RENDER_MAX %0d, RENDER_LAST %0d: FULL %0d cycles after the write response",
                          render_max, render_last, full_edge - response_edge));
          kept++;
          if (full_edge == response_edge + 1) kept_next++;
        end else begin
          check(render_max === 32'd0 || render_max === render_last,
                $sformatf("RENDER_MAX %0d, RENDER_LAST %0d: FULL during the write", render_max, render_last));
          either++;
        end
      end
    end
    check(cleared > 0 && kept_next > 0,
          $sformatf("RENDER_MAX sweep: %0d writes after FULL, %0d FULL in the cycle after the response",
                    cleared, kept_next));
    note($sformatf("RENDER_MAX sweep: FULL %0d cycles after the link word, %0d cleared, %0d kept (%0d in the cycle after the response), %0d during the write",
                   full_offset, cleared, kept, kept_next, either));

    reset_core_only(10);
    expected_words.delete();
    wait_all_empty();
    expect_core_registers_clear("after the RENDER_MAX sweep");
  endtask

  // Offers the driven AW and W beats for at most limit cycles, dropping
  // each valid once its beat is taken.
  task automatic offer_write_channels(input int limit, output bit taken);
    bit aw_fire;
    bit w_fire;
    bit aw_done;
    bit w_done;
    int tick;
    aw_done = 1'b0;
    w_done  = 1'b0;
    tick    = 0;
    while (!(aw_done && w_done) && tick < limit) begin
      #0;
      aw_fire = !aw_done && axi_awready === 1'b1;
      w_fire  = !w_done && axi_wready === 1'b1;
      axi_step();
      if (aw_fire) begin aw_done = 1'b1; axi_awvalid = 1'b0; end
      if (w_fire)  begin w_done = 1'b1; axi_wvalid = 1'b0; end
      tick++;
    end
    taken = aw_done && w_done;
  endtask

  // A write taken while the previous response waits is performed only
  // after that response is accepted.
  task automatic test_write_behind_response();
    logic [31:0] data;
    logic [1:0]  read_response;
    bit          read_completed;
    int          latency;
    int          tick;
    bit          taken;
    logic [11:0] address;
    address = REG_PASS_CFG0 + 12'd12;
    reg_write(address, 32'h21);
    lock_write_channel();
    lock_read_channel();

    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = 32'h42;
    axi_wstrb   = 4'hF;
    axi_bready  = 1'b0;
    offer_write_channels(20, taken);
    check(taken, "first write of the pair not taken");
    tick = 0;
    while (axi_bvalid !== 1'b1 && tick < 20) begin
      axi_step();
      tick++;
    end
    check(axi_bvalid === 1'b1, "no response to the first write of the pair");

    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = 32'h63;
    offer_write_channels(3, taken);
    check(taken, "second write not taken while the first response waits");
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_step();
    axi_step();
    axi_read_raw(address, 0, data, read_response, latency, read_completed);
    check(read_completed && data === 32'h42, $sformatf("register behind a waiting response: expected 42 got %h", data));
    check(axi_bvalid === 1'b1, "first response dropped");

    axi_bready = 1'b1;
    axi_step();
    axi_bready = 1'b0;
    tick = 0;
    while (axi_bvalid !== 1'b1 && tick < 20) begin
      axi_step();
      tick++;
    end
    check(axi_bvalid === 1'b1 && axi_bresp === RESP_OKAY, "no response to the second write");
    axi_bready = 1'b1;
    axi_step();
    axi_bready = 1'b0;
    axi_read_raw(address, 0, data, read_response, latency, read_completed);
    check(read_completed && data === 32'h63, $sformatf("register after both responses: expected 63 got %h", data));
    shadow_write(address, 32'h63, 4'hF);
    axi_idle_write();
    write_channel_busy = 1'b0;
    read_channel_busy  = 1'b0;
  endtask

  // ==================================================================
  // Resets across one access
  // ==================================================================

  task automatic gain_access_start(input bit is_write, input int word_index, input int half, input logic [31:0] data);
    if (is_write) axi_write_start(gain_address(word_index, half), data, 4'hF, 0, 0, 0);
    else axi_read_start(gain_address(word_index, half), 0);
  endtask

  task automatic gain_access_finish(input bit is_write, output logic [1:0] response, output logic [31:0] read_data,
                                    output bit completed);
    int latency;
    read_data = 'x;
    if (is_write) axi_write_finish(response, completed);
    else axi_read_finish(read_data, response, latency, completed);
  endtask

  // Core cycles from the start of one gain access to its response.
  task automatic measure_gain_access(input bit is_write, output int cycles);
    logic [1:0]  response;
    logic [31:0] read_data;
    bit          completed;
    int          start;
    lock_write_channel();
    lock_read_channel();
    start = core_edge;
    gain_access_start(is_write, 40, 0, gain_shadow[40][31:0]);
    gain_access_finish(is_write, response, read_data, completed);
    cycles = core_edge - start;
    write_channel_busy = 1'b0;
    read_channel_busy  = 1'b0;
    check(completed && response === RESP_OKAY, "gain access without reset");
  endtask

  // The core reset falls in each cycle of one gain access.
  task automatic sweep_core_reset_gain(input bit is_write);
    int          cycles;
    int          word_index;
    int          half;
    logic [63:0] old_word;
    logic [31:0] new_half;
    logic [31:0] old_half;
    logic [63:0] value;
    logic [1:0]  response;
    logic [31:0] read_data;
    bit          completed;
    int          slverr_count;
    int          okay_count;
    measure_gain_access(is_write, cycles);
    if (is_write) note($sformatf("core reset across a gain write of %0d cycles", cycles));
    else note($sformatf("core reset across a gain read of %0d cycles", cycles));
    slverr_count = 0;
    okay_count   = 0;
    for (int offset = 0; offset <= cycles + 1; offset++) begin
      word_index = 96 + (offset % 24);
      half       = offset % 2;
      old_word   = gain_shadow[word_index];
      old_half   = half ? old_word[63:32] : old_word[31:0];
      new_half   = ~old_half ^ random_next();
      lock_write_channel();
      lock_read_channel();
      gain_access_start(is_write, word_index, half, new_half);
      core_steps(offset);
      rst_core_n = 1'b0;
      core_steps(8);
      rst_core_n = 1'b1;
      gain_access_finish(is_write, response, read_data, completed);
      write_channel_busy = 1'b0;
      read_channel_busy  = 1'b0;
      model_core_reset();
      check(completed, $sformatf("gain access with the core reset at %0d: no response", offset));
      check(response === RESP_OKAY || response === RESP_SLVERR,
            $sformatf("gain access with the core reset at %0d: response %0d", offset, response));
      if (response === RESP_OKAY) okay_count++;
      if (response === RESP_SLVERR) slverr_count++;
      if (!is_write && response === RESP_OKAY)
        check(read_data === old_half, $sformatf("gain read with the core reset at %0d: expected %h got %h",
                                                offset, old_half, read_data));
      wait_all_empty();

      gain_read(word_index, value);
      if (half) begin
        check(value[31:0] === old_word[31:0], $sformatf("gain word %0d low half changed", word_index));
        check(value[63:32] === old_half || (is_write && value[63:32] === new_half),
              $sformatf("gain word %0d after the core reset at %0d: %h", word_index, offset, value));
      end else begin
        check(value[63:32] === old_word[63:32], $sformatf("gain word %0d high half changed", word_index));
        check(value[31:0] === old_half || (is_write && value[31:0] === new_half),
              $sformatf("gain word %0d after the core reset at %0d: %h", word_index, offset, value));
      end
      if (is_write && response === RESP_OKAY)
        check((half ? value[63:32] : value[31:0]) === new_half,
              $sformatf("gain write answered OKAY with the core reset at %0d was lost", offset));
      gain_expect(word_index - 1, gain_shadow[word_index - 1]);
      gain_expect(word_index + 1, gain_shadow[word_index + 1]);
      gain_shadow[word_index] = value;
    end
    check(slverr_count > 0 && okay_count > 0,
          $sformatf("core reset across gain accesses: %0d OKAY, %0d SLVERR", okay_count, slverr_count));
  endtask

  // The AXI reset falls in each cycle of one gain access.
  task automatic sweep_axi_reset_gain(input bit is_write);
    int          cycles;
    int          word_index;
    int          half;
    logic [63:0] old_word;
    logic [31:0] new_half;
    logic [31:0] old_half;
    logic [63:0] value;
    logic [63:0] again;
    logic [1:0]  response;
    logic [31:0] read_data;
    bit          completed;
    measure_gain_access(is_write, cycles);
    if (is_write) note($sformatf("AXI reset across a gain write of %0d cycles", cycles));
    else note($sformatf("AXI reset across a gain read of %0d cycles", cycles));
    for (int offset = 0; offset <= cycles + 1; offset++) begin
      word_index = 150 + (offset % 24);
      half       = (offset / 2) % 2;
      old_word   = gain_shadow[word_index];
      old_half   = half ? old_word[63:32] : old_word[31:0];
      new_half   = ~old_half ^ random_next();
      lock_write_channel();
      lock_read_channel();
      gain_access_start(is_write, word_index, half, new_half);
      core_steps(offset);
      rst_axi_n = 1'b0;
      core_steps(8);
      rst_axi_n = 1'b1;
      gain_access_finish(is_write, response, read_data, completed);
      axi_idle_write();
      axi_idle_read();
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      write_channel_busy = 1'b0;
      read_channel_busy  = 1'b0;
      shadow_axi_reset();
      if (completed) begin
        check(response === RESP_OKAY, $sformatf("gain access before the AXI reset at %0d: response %0d", offset, response));
        if (!is_write) check(read_data === old_half, $sformatf("gain read before the AXI reset at %0d", offset));
      end

      // first access after the reset
      gain_read(word_index, value);
      gain_read(word_index, again);
      check(again === value, $sformatf("gain word %0d changes after the AXI reset: %h then %h", word_index, value, again));
      if (half) begin
        check(value[31:0] === old_word[31:0], $sformatf("gain word %0d low half changed", word_index));
        check(value[63:32] === old_half || (is_write && value[63:32] === new_half),
              $sformatf("gain word %0d after the AXI reset at %0d: %h", word_index, offset, value));
      end else begin
        check(value[63:32] === old_word[63:32], $sformatf("gain word %0d high half changed", word_index));
        check(value[31:0] === old_half || (is_write && value[31:0] === new_half),
              $sformatf("gain word %0d after the AXI reset at %0d: %h", word_index, offset, value));
      end
      if (is_write && completed)
        check((half ? value[63:32] : value[31:0]) === new_half,
              $sformatf("gain write answered before the AXI reset at %0d was lost", offset));
      gain_expect(word_index - 1, gain_shadow[word_index - 1]);
      gain_expect(word_index + 1, gain_shadow[word_index + 1]);
      gain_shadow[word_index] = value;
    end
  endtask

  // The core reset falls in each cycle of a register write whose
  // effect crosses to the core as a pulse.
  task automatic sweep_core_reset_pulses();
    logic [11:0] addresses [3];
    logic [31:0] values [3];
    logic [1:0]  response;
    bit          completed;
    addresses = '{REG_CTRL, REG_EVENTS, REG_RENDER_MAX};
    values    = '{32'h1, 32'hF, 32'h0};
    for (int item = 0; item < 3; item++) begin
      for (int offset = 0; offset < 8; offset++) begin
        lock_write_channel();
        axi_write_start(addresses[item], values[item], 4'hF, 0, 0, 0);
        core_steps(offset);
        rst_core_n = 1'b0;
        core_steps(8);
        rst_core_n = 1'b1;
        axi_write_finish(response, completed);
        write_channel_busy = 1'b0;
        model_core_reset();
        check(completed && response === RESP_OKAY,
              $sformatf("write of %h with the core reset at %0d: response %0d", addresses[item], offset, response));
        core_steps(8);
      end
    end
    wait_all_empty();
    expect_core_registers_clear("after the pulse sweep");
    expect_config_registers("after the pulse sweep");
  endtask

  // ==================================================================
  // Test: core reset alone
  // ==================================================================

  task automatic test_reset_core();
    start_clean();
    gains_write_random();
    reg_write(REG_PASS_ORDER, PASS_ORDER_RESET);
    reg_write(REG_IRQ_ENABLE, 32'hF);

    // core reset in mid-traffic: one segment playing, one rendering
    for (int segment = 0; segment < 3; segment++) make_random_segment(2, 32, 4, 1'b1);
    send_built_words();
    wait_segments(1);
    play_positions(2, PASS_CYCLES);
    core_steps(150);
    core_align();
    rst_core_n = 1'b0;
    core_steps(4);
    reg_expect(REG_STATUS, STATUS_IN_RESET, "STATUS in the core reset");
    link_stop();
    core_steps(12);
    rst_core_n = 1'b1;
    model_core_reset();
    expected_words.delete();
    expect_config_registers("after the core reset");
    expect_core_registers_clear("after the core reset");
    expect_irq("after the core reset");
    wait_all_empty();
    gains_expect_all();

    // a case of the model after the core reset alone
    run_case("reset_traffic", 0, 1, 1'b1);
    reg_expect(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE kept through the case");
    config_random();
    gains_write_random();

    // link word and strobe in the first cycle after the reset
    make_random_segment(2, 32, 4, 1'b1);
    queue_built_words();
    core_align();
    rst_core_n = 1'b0;
    core_steps(8);
    rst_core_n = 1'b1;
    model_core_reset();
    for (int index = 0; index < link_queue.size(); index++) model_take_word(link_queue[index]);
    link_start();
    strobe_now();
    core_steps(20);
    reg_expect(REG_UNDERRUNS, 32'd0, "UNDERRUNS after a strobe in the first cycle after the core reset, which is lost");
    wait_segments(1);
    link_wait_done(2000);
    reg_expect(REG_EVENTS, 32'h8, "EVENTS after the first segment since the core reset");
    expect_irq("after the first segment since the core reset");
    play_positions(4, PASS_CYCLES);
    wait_expected_drained(2 * PASS_CYCLES);
    reg_expect(REG_SEGMENTS, 32'd1, "SEGMENTS after the fresh segment");

    // the reset in each cycle of transfers between the clocks
    sweep_core_reset_gain(1'b1);
    sweep_core_reset_gain(1'b0);
    sweep_core_reset_pulses();

    // the memory and the next segment after the sweeps
    gains_expect_all();
    make_random_segment(2, 32, 4, 1'b1);
    send_built_words();
    wait_segments(1);
    play_positions(4, PASS_CYCLES);
    wait_expected_drained(2 * PASS_CYCLES);
    reg_expect(REG_UNDERRUNS, 32'd0, "UNDERRUNS after the last segment");
  endtask

  // ==================================================================
  // Test: AXI reset alone
  // ==================================================================

  // Both outcomes of a strobe that meets an AXI reset: the written
  // settings, or the reset values, for the whole pass.
  task automatic sweep_axi_reset_settings();
    logic [47:0] written [$];
    logic [47:0] cleared [$];
    logic [7:0]  cfg_written;
    int          pass_written;
    int          pass_cleared;
    int          strobe_edge;
    int          reset_edge;
    int          matched_written;
    int          matched_cleared;
    bit          new_segment;
    matched_written = 0;
    matched_cleared = 0;
    for (int offset = -8; offset <= 4; offset++) begin
      new_segment = (play_position >= PASSES);
      if (new_segment) begin
        wait_segments(model_segments_started + 1);
        reg_write(REG_PASS_ORDER, {24'd0, random_order()});
        reg_write(REG_PASS_DIR, random_next() & 32'hF);
        model_begin_segment();
      end
      pass_written = int'(play_order[2 * play_position +: 2]);
      cfg_written  = random_next() | 8'h01;
      reg_write(REG_PASS_CFG0 + 12'(4 * pass_written), {24'd0, cfg_written});
      written.delete();
      cleared.delete();
      pass_words_into(pass_written, play_dir[pass_written], cfg_written, play_edge, written);
      if (new_segment) begin
        pass_cleared = int'(PASS_ORDER_RESET[2 * play_position +: 2]);
        pass_words_into(pass_cleared, 1'b0, 8'd0, play_edge, cleared);
      end else begin
        pass_cleared = pass_written;
        pass_words_into(pass_cleared, play_dir[pass_cleared], 8'd0, play_edge, cleared);
      end

      label_pass(play_position, pass_written, play_dir[pass_written]);
      captured_words.delete();
      capture_enable = 1'b1;
      core_align();
      strobe_edge = core_edge + 20;
      reset_edge  = strobe_edge - 1 + offset;
      while (core_edge < strobe_edge || core_edge <= reset_edge + 8) begin
        scan_start = 1'b0;
        if (core_edge == strobe_edge - 1) begin
          strobe_mark();
          scan_start = 1'b1;
        end
        if (core_edge == reset_edge) rst_axi_n = 1'b0;
        if (core_edge == reset_edge + 8) rst_axi_n = 1'b1;
        core_step();
      end
      scan_start = 1'b0;
      shadow_axi_reset();
      wait_until_edge(strobe_edge + PASS_CYCLES + BEAM_LATENCY + 4);
      capture_enable = 1'b0;
      check(captured_words.size() == PASS_CYCLES,
            $sformatf("AXI reset at %0d from the strobe: %0d words", offset, captured_words.size()));
      if (captured_words.size() == PASS_CYCLES) begin
        bit same_written;
        bit same_cleared;
        same_written = 1'b1;
        same_cleared = 1'b1;
        for (int index = 0; index < PASS_CYCLES; index++) begin
          if (captured_words[index] !== written[index]) same_written = 1'b0;
          if (captured_words[index] !== cleared[index]) same_cleared = 1'b0;
        end
        check(same_written || same_cleared,
              $sformatf("AXI reset at %0d from the strobe: the pass has neither the written nor the reset settings",
                        offset));
        if (same_written) matched_written++;
        else if (same_cleared) matched_cleared++;
        if (new_segment && !same_written && same_cleared) begin
          play_order = PASS_ORDER_RESET[7:0];
          play_dir   = 4'd0;
          if (pass_records.size() > 0) begin
            pass_records[pass_records.size() - 1].pass    = pass_cleared;
            pass_records[pass_records.size() - 1].reverse = 1'b0;
          end
        end
        if (offset <= -6) check(same_cleared, $sformatf("AXI reset %0d cycles before the strobe did not act", -offset));
        if (offset >= 2) check(same_written, $sformatf("AXI reset %0d cycles after the strobe changed the pass", offset));
      end
      captured_words.delete();
      play_position++;
      core_steps(16);
    end
    note($sformatf("AXI reset across the strobe: %0d passes kept the settings, %0d took reset values",
                   matched_written, matched_cleared));
  endtask

  task automatic test_reset_axi();
    logic [1:0]  response;
    logic [1:0]  read_response;
    logic [31:0] data;
    bit          completed;
    bit          read_completed;
    int          latency;
    logic [31:0] value;
    start_clean();
    gains_write_random();
    config_random();
    reg_write(REG_IRQ_ENABLE, 32'h8);

    // AXI reset in mid-pass: the pass keeps its settings, the segment
    // keeps its order, and the later passes take the reset PASS_CFG
    for (int segment = 0; segment < 2; segment++) make_random_segment(2, 32, 4, 1'b1);
    send_built_words();
    wait_segments(2);
    expect_irq("with SEGMENT");
    check(irq === 1'b1, "irq low with SEGMENT set and enabled");
    strobe_expecting_play();
    core_steps(150);
    reset_axi_only(5);
    expect_reset_values("after the AXI reset");
    reg_expect(REG_EVENTS, 32'h8, "EVENTS kept by the AXI reset");
    reg_expect(REG_SEGMENTS, 32'd2, "SEGMENTS kept by the AXI reset");
    reg_read(REG_RENDER_LAST, value);
    check(value != 0, "RENDER_LAST cleared by the AXI reset");
    check(irq === 1'b0, "irq high after the AXI reset");
    wait_until_edge(strobe_edges[strobe_edges.size() - 1] + PASS_CYCLES - 1);
    play_positions(3, PASS_CYCLES);
    wait_expected_drained(2 * PASS_CYCLES);

    // write and read in the first cycle after the AXI reset
    axi_align();
    rst_axi_n = 1'b0;
    core_steps(8);
    rst_axi_n = 1'b1;
    shadow_axi_reset();
    lock_write_channel();
    lock_read_channel();
    axi_write_start(REG_PASS_CFG0 + 12'd4, 32'h6D, 4'hF, 0, 0, 0);
    axi_read_raw(REG_ID, 0, data, read_response, latency, read_completed);
    axi_write_finish(response, completed);
    write_channel_busy = 1'b0;
    read_channel_busy  = 1'b0;
    check(completed && response === RESP_OKAY, "write in the first cycle after the AXI reset");
    check(read_completed && read_response === RESP_OKAY && data === ID_VALUE,
          $sformatf("read in the first cycle after the AXI reset: %h", data));
    shadow_write(REG_PASS_CFG0 + 12'd4, 32'h6D, 4'hF);
    reg_expect(REG_PASS_CFG0 + 12'd4, 32'h6D, "PASS_CFG1 written in the first cycle after the AXI reset");

    // the reset in each cycle of gain accesses and around a strobe
    sweep_axi_reset_gain(1'b1);
    sweep_axi_reset_gain(1'b0);
    gains_expect_all();
    for (int segment = 0; segment < 3; segment++) make_random_segment(2, 32, 4, 1'b1);
    send_built_words();
    sweep_axi_reset_settings();
    wait_expected_drained(2 * PASS_CYCLES);

    // the rest of the segment after the sweeps
    config_random();
    play_positions(PASSES - play_position, PASS_CYCLES);
    wait_expected_drained(2 * PASS_CYCLES);
    link_wait_done(2000);
    reg_expect(REG_UNDERRUNS, 32'd0, "UNDERRUNS after the AXI reset test");
    reg_expect(REG_STROBE_ERRORS, 32'd0, "STROBE_ERRORS after the AXI reset test");
  endtask

  // ==================================================================
  // Test: both resets at their minimum length
  // ==================================================================

  task automatic random_inputs(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      trap_valid  = random_next();
      trap_data   = random_word128();
      scan_start  = random_next();
      axi_awaddr  = random_next();
      axi_awvalid = random_next();
      axi_wdata   = random_next();
      axi_wstrb   = random_next();
      axi_wvalid  = random_next();
      axi_bready  = random_next();
      axi_araddr  = random_next();
      axi_arvalid = random_next();
      axi_rready  = random_next();
      core_step();
    end
  endtask

  task automatic inputs_idle();
    trap_valid  = 1'b0;
    scan_start  = 1'b0;
    axi_idle_write();
    axi_idle_read();
    axi_bready  = 1'b0;
    axi_rready  = 1'b0;
  endtask

  // Both resets for exactly 8 cycles of clk_core, 4 of clk_axi, with a
  // link word, a strobe, a write and a read in the first cycle after.
  task automatic reset_both_minimum_with_accesses(input string when);
    logic [1:0]  response;
    logic [1:0]  read_response;
    logic [31:0] data;
    bit          completed;
    bit          read_completed;
    int          latency;
    make_random_segment(2, 32, 4, 1'b1);
    axi_align();
    rst_core_n = 1'b0;
    rst_axi_n  = 1'b0;
    judge_core = 1'b1;
    judge_axi  = 1'b1;
    link_abort = 1'b1;
    inputs_idle();
    core_steps(8);
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
    check(!link_active, "link driver still active after both resets");
    link_abort = 1'b0;
    link_queue.delete();
    shadow_axi_reset();
    model_core_reset();
    expected_words.delete();
    queue_built_words();
    link_start();
    lock_write_channel();
    lock_read_channel();
    axi_write_start(REG_PASS_CFG0, 32'h2B, 4'hF, 0, 0, 0);
    axi_read_start(REG_ID, 0);
    strobe_now();
    axi_write_finish(response, completed);
    axi_read_finish(data, read_response, latency, read_completed);
    write_channel_busy = 1'b0;
    read_channel_busy  = 1'b0;
    check(completed && response === RESP_OKAY, {"write in the first cycle after both resets ", when});
    check(read_completed && read_response === RESP_OKAY && data === ID_VALUE,
          $sformatf("read in the first cycle after both resets %s: %h", when, data));
    shadow_write(REG_PASS_CFG0, 32'h2B, 4'hF);

    reg_expect(REG_PASS_ORDER, PASS_ORDER_RESET, {"PASS_ORDER after both resets ", when});
    reg_expect(REG_PASS_DIR, 32'd0, {"PASS_DIR after both resets ", when});
    reg_expect(REG_PASS_CFG0, 32'h2B, {"PASS_CFG0 after both resets ", when});
    for (int pass = 1; pass < PASSES; pass++)
      reg_expect(REG_PASS_CFG0 + 12'(4 * pass), 32'd0, $sformatf("PASS_CFG%0d after both resets %s", pass, when));
    reg_expect(REG_IRQ_ENABLE, 32'd0, {"IRQ_ENABLE after both resets ", when});
    reg_expect(REG_UNDERRUNS, 32'd0, {"UNDERRUNS after a strobe in the first cycle after both resets, which is lost ", when});
    reg_expect(REG_STROBE_ERRORS, 32'd0, {"STROBE_ERRORS after both resets ", when});
    reg_expect(REG_DROP_COUNT, 32'd0, {"DROP_COUNT after both resets ", when});
    wait_segments(1);
    link_wait_done(2000);
    reg_expect(REG_EVENTS, 32'h8, {"EVENTS after both resets and one segment ", when});
    reg_expect(REG_SEGMENTS, 32'd1, {"SEGMENTS after both resets and one segment ", when});
  endtask

  task automatic test_reset_both();
    // random inputs with both resets high; nothing is judged yet
    inputs_idle();
    random_inputs(48);
    reset_both_minimum_with_accesses("from a random start");
    gains_write_random();
    play_positions(4, PASS_CYCLES);
    wait_expected_drained(2 * PASS_CYCLES);
    wait_all_empty();

    // again in mid-traffic, with a pass and a render under way
    config_random();
    for (int segment = 0; segment < 2; segment++) make_random_segment(2, 32, 4, 1'b1);
    send_built_words();
    wait_segments(1);
    play_positions(1, PASS_CYCLES);
    core_steps(100);
    reset_both_minimum_with_accesses("in mid-traffic");
    gains_expect_all();
    play_positions(4, PASS_CYCLES);
    wait_expected_drained(2 * PASS_CYCLES);
    wait_all_empty();
    reg_expect(REG_UNDERRUNS, 32'd0, "UNDERRUNS at the end");
  endtask


  // ==================================================================
  // Watchdog
  // ==================================================================

  initial begin : watchdog
    int limit;
    #1;
    limit = 150000;
    void'($value$plusargs("watchdog=%d", limit));
    repeat (limit) @(posedge clk_core);
    fault($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
    finish_requested = 1'b1;
  end

  // The run ends here only, after the test, the watchdog or too many
  // faults.
  initial begin : run_end
    wait (finish_requested);
    if (checks_failed >= 200) $display("too many faults, run stopped");
    finish_run();
  end

  // ==================================================================
  // Run end
  // ==================================================================

  function automatic void finish_run();
    int unchecked;
    if (run_over) return;
    if (print_render_figure) $display("FIGURE render_cycles %0d", render_figure);
    if (passes_seen > 0) begin
      if (latency_mixed) begin
        checks_failed++;
        $display("ERROR: passes started with different beam latencies");
      end else begin
        $display("FIGURE beam_latency %0d", latency_measured);
      end
    end
    foreach (pass_records[index]) begin
      if (pass_records[index].pass < 0)
        $display("PASS run=%s segment=unknown latency=%0d", test_name, pass_records[index].latency);
      else
        $display("PASS run=%s segment=%0d position=%0d pass=%0d direction=%s latency=%0d", test_name,
                 pass_records[index].segment, pass_records[index].position, pass_records[index].pass,
                 pass_records[index].reverse ? "reverse" : "forward", pass_records[index].latency);
    end

    // render byte masks
    unchecked = mask_writes_dropped;
    for (int id = 0; id < MACROS; id++) if (macro_cleared[id]) unchecked += macro_pending[id].size();
    $display("render byte masks: %0d writes of %0d segments checked, %0d writes of segments that never played",
             mask_writes_checked, mask_segments_checked, unchecked);
    if (macro_monitors != MACROS) begin
      checks_failed++;
      $display("ERROR: %0d macro monitors bound, expected %0d", macro_monitors, MACROS);
    end
    if (passes_seen > 0 && mask_segments_checked == 0) begin
      checks_failed++;
      $display("ERROR: passes were played, but no render write was checked");
    end
    run_over = 1'b1;
    $display("test %s seed %0d: %0d cycles, %0d passes, %0d beam words, %0d link words, %0d strobes",
             test_name, seed, core_edge, passes_seen, beam_words_seen, link_transfers, strobes_sent);
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed == 0 && checks_passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s failed with %0d faults", test_name, checks_failed);
    end
    $finish;
  endfunction

  // ==================================================================
  // Test selection
  // ==================================================================

  // Each test runs in a process of its own, which keeps every process
  // of the compiled model small.
  int test_number;
  bit test_finished;

  initial begin
    test_number   = -1;
    test_finished = 1'b0;
  end

  function automatic int test_index(input string name);
    case (name)
      "workload":    return 0;
      "geometry":    return 1;
      "random":      return 2;
      "passes":      return 3;
      "throughput":  return 4;
      "accumulator": return 5;
      "link":        return 6;
      "errors":      return 7;
      "axi":         return 8;
      "reset_core":  return 9;
      "reset_axi":   return 10;
      "reset_both":  return 11;
      default:       return -1;
    endcase
  endfunction

  initial begin wait (test_number == 0);  test_workload();    test_finished = 1'b1; end
  initial begin wait (test_number == 1);  test_geometry();    test_finished = 1'b1; end
  initial begin wait (test_number == 2);  test_random();      test_finished = 1'b1; end
  initial begin wait (test_number == 3);  test_passes();      test_finished = 1'b1; end
  initial begin wait (test_number == 4);  test_throughput();  test_finished = 1'b1; end
  initial begin wait (test_number == 5);  test_accumulator(); test_finished = 1'b1; end
  initial begin wait (test_number == 6);  test_link();        test_finished = 1'b1; end
  initial begin wait (test_number == 7);  test_errors();      test_finished = 1'b1; end
  initial begin wait (test_number == 8);  test_axi();         test_finished = 1'b1; end
  initial begin wait (test_number == 9);  test_reset_core();  test_finished = 1'b1; end
  initial begin wait (test_number == 10); test_reset_axi();   test_finished = 1'b1; end
  initial begin wait (test_number == 11); test_reset_both();  test_finished = 1'b1; end

  // ==================================================================
  // Main sequence
  // ==================================================================

  initial begin : main
    period_ns  = read_period();
    quarter_ns = period_ns / 4.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;

    // inputs idle, resets released until the first stimulus point
    rst_core_n  = 1'b1;
    rst_axi_n   = 1'b1;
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
    dft_se      = 1'b0;
    dft_tm      = 1'b0;
    dft_si      = '0;
    for (int index = 0; index < 256; index++) begin
      gain_shadow[index] = 64'd0;
      gain_known[index]  = 1'b0;
    end
    shadow_axi_reset();
    model_core_reset();

    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    if (test_name != "reset_both") begin
      core_step();
      rst_core_n = 1'b0;
      rst_axi_n  = 1'b0;
      judge_core = 1'b1;
      judge_axi  = 1'b1;
      axi_align();
      core_steps(10);
      rst_core_n = 1'b1;
      rst_axi_n  = 1'b1;
    end

    test_number = test_index(test_name);
    if (test_number < 0) fault($sformatf("unknown test %s", test_name));
    else wait (test_finished);
    core_steps(20);
    finish_requested = 1'b1;
  end

endmodule
