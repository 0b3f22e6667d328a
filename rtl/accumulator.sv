// ------------------------------------------------------------------
// accumulator.sv
// Column gather and saturating read-modify-write
// ------------------------------------------------------------------

module accumulator #(
  parameter int COVERAGE_UNITS = 4,
  parameter int LATENCY        = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  input  logic [COVERAGE_UNITS-1:0]   unit_out_valid,
  input  logic [3*COVERAGE_UNITS-1:0] unit_out_row,
  input  logic [10:0]                 unit_out_column_tag,
  input  logic [8*COVERAGE_UNITS-1:0] unit_out_code,

  output logic                        update_credit,
  output logic                        seg_done,

  output logic                        acc_even_men,
  output logic                        acc_even_wen,
  output logic [7:0]                  acc_even_addr,
  output logic [63:0]                 acc_even_din,
  output logic [7:0]                  acc_even_mask,
  input  logic [63:0]                 acc_even_q,

  output logic                        acc_odd_men,
  output logic                        acc_odd_wen,
  output logic [7:0]                  acc_odd_addr,
  output logic [63:0]                 acc_odd_din,
  output logic [7:0]                  acc_odd_mask,
  input  logic [63:0]                 acc_odd_q
);

  localparam int UNITS         = COVERAGE_UNITS;
  localparam int UPDATE_DEPTH  = LATENCY + 4;
  localparam int QUEUE_INDEX   = $clog2(UPDATE_DEPTH);
  localparam int QUEUE_COUNT   = $clog2(UPDATE_DEPTH + 1);
  localparam int FORWARD_DEPTH = 6;

  // ------------------------------------------------------------------
  // Gather
  // ------------------------------------------------------------------

  logic        cycle_valid;
  logic        cycle_end;
  logic        cycle_last;
  logic [8:0]  cycle_column;
  logic [7:0]  gather_q [8];
  logic [7:0]  gather_mask_q;
  logic [63:0] gathered;
  logic [7:0]  gathered_mask;
  logic        gather_clk;
  logic        push;

  assign cycle_valid  = unit_out_valid[0];
  assign cycle_end    = unit_out_column_tag[10];
  assign cycle_last   = unit_out_column_tag[9];
  assign cycle_column = unit_out_column_tag[8:0];

  for (genvar row = 0; row < 8; row++) begin : g_gather
    logic [10:0] row_sum;
    logic        row_hit;

    always_comb begin
      row_sum = {3'd0, gather_q[row]};
      row_hit = 1'b0;
      for (int lane = 0; lane < UNITS; lane++) begin
        if (unit_out_valid[lane] & ~cycle_end & (unit_out_row[3*lane +: 3] == 3'(row))) begin
          row_sum = row_sum + {3'd0, unit_out_code[8*lane +: 8]};
          row_hit = 1'b1;
        end
      end
    end

    assign gathered[8*row +: 8] = (row_sum > 11'd255) ? 8'd255 : row_sum[7:0];
    assign gathered_mask[row]   = gather_mask_q[row] | row_hit;
  end

  assign push = cycle_valid & (cycle_end | cycle_last);

  clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (cycle_valid & ~cycle_end),
    .test_enable (test_enable),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_mask_q <= '0;
      for (int row = 0; row < 8; row++) begin
        gather_q[row] <= '0;
      end
    end else begin
      gather_mask_q <= cycle_last ? 8'd0 : gathered_mask;
      for (int row = 0; row < 8; row++) begin
        gather_q[row] <= cycle_last ? 8'd0 : gathered[8*row +: 8];
      end
    end
  end

  // ------------------------------------------------------------------
  // Update queue
  // ------------------------------------------------------------------

  logic [63:0]            queue_bytes  [UPDATE_DEPTH];
  logic [7:0]             queue_mask   [UPDATE_DEPTH];
  logic [8:0]             queue_column [UPDATE_DEPTH];
  logic                   queue_end    [UPDATE_DEPTH];
  logic [QUEUE_INDEX-1:0] queue_write_q;
  logic [QUEUE_INDEX-1:0] queue_read_q;
  logic [QUEUE_COUNT-1:0] queue_count_q;
  logic                   head_valid;
  logic [63:0]            head_bytes;
  logic [7:0]             head_mask;
  logic [8:0]             head_column;
  logic                   head_end;
  logic                   pop;
  logic                   update_credit_q;

  assign head_valid = (queue_count_q != '0);

  always_comb begin
    head_bytes  = '0;
    head_mask   = '0;
    head_column = '0;
    head_end    = 1'b0;
    for (int entry = 0; entry < UPDATE_DEPTH; entry++) begin
      if (queue_read_q == QUEUE_INDEX'(entry)) begin
        head_bytes  = queue_bytes[entry];
        head_mask   = queue_mask[entry];
        head_column = queue_column[entry];
        head_end    = queue_end[entry];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_q   <= '0;
      queue_read_q    <= '0;
      queue_count_q   <= '0;
      update_credit_q <= 1'b0;
    end else begin
      if (push) begin
        queue_write_q <= (queue_write_q == QUEUE_INDEX'(UPDATE_DEPTH - 1)) ? '0 : queue_write_q + 1'b1;
      end
      if (pop) begin
        queue_read_q  <= (queue_read_q == QUEUE_INDEX'(UPDATE_DEPTH - 1)) ? '0 : queue_read_q + 1'b1;
      end
      queue_count_q   <= queue_count_q + QUEUE_COUNT'(push) - QUEUE_COUNT'(pop);
      update_credit_q <= pop;
    end
  end

  assign update_credit = update_credit_q;

  for (genvar entry = 0; entry < UPDATE_DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    logic [63:0] bytes_q;
    logic [7:0]  mask_q;
    logic [8:0]  column_q;
    logic        end_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (queue_write_q == QUEUE_INDEX'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        bytes_q  <= '0;
        mask_q   <= '0;
        column_q <= '0;
        end_q    <= 1'b0;
      end else begin
        bytes_q  <= gathered;
        mask_q   <= gathered_mask;
        column_q <= cycle_column;
        end_q    <= cycle_end;
      end
    end

    assign queue_bytes[entry]  = bytes_q;
    assign queue_mask[entry]   = mask_q;
    assign queue_column[entry] = column_q;
    assign queue_end[entry]    = end_q;
  end

  // ------------------------------------------------------------------
  // Read pipeline
  // ------------------------------------------------------------------

  // Stage names follow the read at the macro pins: the read cycle, the
  // cycle of the macro output, and the cycle of the capture register.
  logic        read_valid_q;
  logic [8:0]  read_column_q;
  logic [63:0] read_bytes_q;
  logic [7:0]  read_mask_q;
  logic        dout_valid_q;
  logic [8:0]  dout_column_q;
  logic [63:0] dout_bytes_q;
  logic [7:0]  dout_mask_q;
  logic        capture_valid_q;
  logic [8:0]  capture_column_q;
  logic [63:0] capture_bytes_q;
  logic [7:0]  capture_mask_q;
  logic        read_pop;
  logic        read_clk;
  logic        dout_clk;
  logic        capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q    <= 1'b0;
      dout_valid_q    <= 1'b0;
      capture_valid_q <= 1'b0;
    end else begin
      read_valid_q    <= read_pop;
      dout_valid_q    <= read_valid_q;
      capture_valid_q <= dout_valid_q;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pop),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (read_valid_q),
    .test_enable (test_enable),
    .gated_clk   (dout_clk)
  );

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (dout_valid_q),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_column_q <= '0;
      read_bytes_q  <= '0;
      read_mask_q   <= '0;
    end else begin
      read_column_q <= head_column;
      read_bytes_q  <= head_bytes;
      read_mask_q   <= head_mask;
    end
  end

  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_column_q <= '0;
      dout_bytes_q  <= '0;
      dout_mask_q   <= '0;
    end else begin
      dout_column_q <= read_column_q;
      dout_bytes_q  <= read_bytes_q;
      dout_mask_q   <= read_mask_q;
    end
  end

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_column_q <= '0;
      capture_bytes_q  <= '0;
      capture_mask_q   <= '0;
    end else begin
      capture_column_q <= dout_column_q;
      capture_bytes_q  <= dout_bytes_q;
      capture_mask_q   <= dout_mask_q;
    end
  end

  // ------------------------------------------------------------------
  // Forwarding store and sum
  // ------------------------------------------------------------------

  logic                     store_valid_q  [FORWARD_DEPTH];
  logic [8:0]               store_column_q [FORWARD_DEPTH];
  logic [63:0]              store_word_q   [FORWARD_DEPTH];
  logic [FORWARD_DEPTH-1:0] forward_select_q;
  logic                     forward_hit_q;
  logic [FORWARD_DEPTH-1:0] forward_match;
  logic [FORWARD_DEPTH-1:0] forward_select;
  logic                     store_busy;
  logic                     store_clk;
  logic [63:0]              macro_word;
  logic [63:0]              forward_word;
  logic [63:0]              old_word;
  logic [63:0]              sum;

  // The match is found one cycle early, for the update whose sum follows.
  // Entry 0 of the next cycle is the sum formed in this one.
  assign forward_match[0] = capture_valid_q & (capture_column_q == dout_column_q);

  for (genvar entry = 1; entry < FORWARD_DEPTH; entry++) begin : g_match
    assign forward_match[entry] = store_valid_q[entry - 1] & (store_column_q[entry - 1] == dout_column_q);
  end

  always_comb begin
    forward_select = '0;
    for (int entry = FORWARD_DEPTH - 1; entry >= 0; entry--) begin
      if (forward_match[entry]) begin
        forward_select = '0;
        forward_select[entry] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_select_q <= '0;
      forward_hit_q    <= 1'b0;
    end else begin
      forward_select_q <= forward_select;
      forward_hit_q    <= |forward_match;
    end
  end

  always_comb begin
    forward_word = '0;
    for (int entry = 0; entry < FORWARD_DEPTH; entry++) begin
      forward_word = forward_word | ({64{forward_select_q[entry]}} & store_word_q[entry]);
    end
  end

  assign macro_word = capture_column_q[0] ? acc_odd_q : acc_even_q;
  assign old_word   = forward_hit_q ? forward_word : macro_word;

  for (genvar row = 0; row < 8; row++) begin : g_sum
    logic [8:0] row_sum;

    assign row_sum         = {1'b0, old_word[8*row +: 8]} + {1'b0, capture_bytes_q[8*row +: 8]};
    assign sum[8*row +: 8] = row_sum[8] ? 8'd255 : row_sum[7:0];
  end

  always_comb begin
    store_busy = capture_valid_q;
    for (int entry = 0; entry < FORWARD_DEPTH; entry++) begin
      store_busy = store_busy | store_valid_q[entry];
    end
  end

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_busy),
    .test_enable (test_enable),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < FORWARD_DEPTH; entry++) begin
        store_valid_q[entry]  <= 1'b0;
        store_column_q[entry] <= '0;
        store_word_q[entry]   <= '0;
      end
    end else begin
      store_valid_q[0]  <= capture_valid_q;
      store_column_q[0] <= capture_column_q;
      store_word_q[0]   <= sum;
      for (int entry = 1; entry < FORWARD_DEPTH; entry++) begin
        store_valid_q[entry]  <= store_valid_q[entry - 1];
        store_column_q[entry] <= store_column_q[entry - 1];
        store_word_q[entry]   <= store_word_q[entry - 1];
      end
    end
  end

  // ------------------------------------------------------------------
  // Macro schedule
  // ------------------------------------------------------------------

  // Decisions in this cycle set the macro pins of the next one. A sum
  // formed now is the write that falls due there.
  logic        buffer_valid   [2];
  logic        port_men       [2];
  logic        port_wen       [2];
  logic [7:0]  port_addr      [2];
  logic [63:0] port_din       [2];
  logic [7:0]  port_mask      [2];
  logic        due            [2];
  logic        read           [2];
  logic        perform_buffer [2];
  logic        perform_due    [2];
  logic        enter          [2];
  logic        candidate;
  logic        hold;
  logic        head_macro;
  logic        marker_pop;

  assign head_macro = head_column[0];
  assign candidate  = head_valid & ~head_end;
  assign hold       = candidate & due[head_macro] & buffer_valid[head_macro];
  assign read_pop   = candidate & ~hold;
  assign marker_pop = head_valid & head_end;
  assign pop        = read_pop | marker_pop;

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    logic        buffer_clk;
    logic        address_clk;
    logic        data_clk;
    logic        buffer_valid_q;
    logic [7:0]  buffer_addr_q;
    logic [63:0] buffer_word_q;
    logic [7:0]  buffer_mask_q;
    logic        port_men_q;
    logic        port_wen_q;
    logic [7:0]  port_addr_q;
    logic [63:0] port_din_q;
    logic [7:0]  port_mask_q;

    assign due[macro]  = capture_valid_q & (capture_column_q[0] == 1'(macro));
    assign read[macro] = read_pop & (head_macro == 1'(macro));

    // Reads go first. A due write waits in the buffer behind a read, and a
    // second due write pushes the buffered one out and holds the read.
    assign perform_buffer[macro] = buffer_valid_q & (due[macro] | ~read[macro]);
    assign perform_due[macro]    = due[macro] & ~buffer_valid_q & ~read[macro];
    assign enter[macro]          = due[macro] & (buffer_valid_q | read[macro]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_valid_q <= 1'b0;
        port_men_q     <= 1'b0;
        port_wen_q     <= 1'b0;
      end else begin
        buffer_valid_q <= enter[macro] | (buffer_valid_q & ~perform_buffer[macro]);
        port_men_q     <= read[macro] | perform_buffer[macro] | perform_due[macro];
        port_wen_q     <= perform_buffer[macro] | perform_due[macro];
      end
    end

    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (enter[macro]),
      .test_enable (test_enable),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_addr_q <= '0;
        buffer_word_q <= '0;
        buffer_mask_q <= '0;
      end else begin
        buffer_addr_q <= capture_column_q[8:1];
        buffer_word_q <= sum;
        buffer_mask_q <= capture_mask_q;
      end
    end

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (read[macro] | perform_buffer[macro] | perform_due[macro]),
      .test_enable (test_enable),
      .gated_clk   (address_clk)
    );

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (perform_buffer[macro] | perform_due[macro]),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
      if (!rst_n) begin
        port_addr_q <= '0;
      end else if (read[macro]) begin
        port_addr_q <= head_column[8:1];
      end else if (perform_buffer[macro]) begin
        port_addr_q <= buffer_addr_q;
      end else begin
        port_addr_q <= capture_column_q[8:1];
      end
    end

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        port_din_q  <= '0;
        port_mask_q <= '0;
      end else if (perform_buffer[macro]) begin
        port_din_q  <= buffer_word_q;
        port_mask_q <= buffer_mask_q;
      end else begin
        port_din_q  <= sum;
        port_mask_q <= capture_mask_q;
      end
    end

    // --------------------------------------------------------------
    // Schedule checks
    // --------------------------------------------------------------

    // A buffered write leaves within four cycles of falling due.
    a_write_delay : assert property (@(posedge clk) disable iff (!rst_n)
      $past(enter[macro], 4) & ~$past(enter[macro], 3) & ~$past(enter[macro], 2) & ~$past(enter[macro], 1) & buffer_valid_q
      |-> perform_buffer[macro]);

    // A read of a column whose sum still waits in the buffer forms its own
    // sum two cycles later, so the buffered sum must then be in the store.
    a_forward_reach : assert property (@(posedge clk) disable iff (!rst_n)
      read[macro] & buffer_valid_q & (buffer_addr_q == head_column[8:1])
      |-> $past(enter[macro], 1) | $past(enter[macro], 2) | $past(enter[macro], 3));

    assign buffer_valid[macro] = buffer_valid_q;
    assign port_men[macro]     = port_men_q;
    assign port_wen[macro]     = port_wen_q;
    assign port_addr[macro]    = port_addr_q;
    assign port_din[macro]     = port_din_q;
    assign port_mask[macro]    = port_mask_q;
  end

  assign acc_even_men  = port_men[0];
  assign acc_even_wen  = port_wen[0];
  assign acc_even_addr = port_addr[0];
  assign acc_even_din  = port_din[0];
  assign acc_even_mask = port_mask[0];
  assign acc_odd_men   = port_men[1];
  assign acc_odd_wen   = port_wen[1];
  assign acc_odd_addr  = port_addr[1];
  assign acc_odd_din   = port_din[1];
  assign acc_odd_mask  = port_mask[1];

  // ------------------------------------------------------------------
  // Segment end
  // ------------------------------------------------------------------

  logic ending_q;
  logic seg_done_q;
  logic finish;

  assign finish = ending_q & ~read_valid_q & ~dout_valid_q & ~capture_valid_q & ~buffer_valid[0] & ~buffer_valid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ending_q   <= 1'b0;
      seg_done_q <= 1'b0;
    end else begin
      ending_q   <= marker_pop | (ending_q & ~finish);
      seg_done_q <= finish;
    end
  end

  assign seg_done = seg_done_q;

  // The queue count means nothing until a reset has cleared it, and a simulation from a random start
  // state can push before the first reset, so the check starts with the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_queue_room : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    push |-> (queue_count_q < QUEUE_COUNT'(UPDATE_DEPTH)));

endmodule
