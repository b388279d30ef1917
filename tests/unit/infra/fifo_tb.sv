// ============================================================================
// fifo_tb.sv : result FIFO and readout unit test
// ============================================================================

`timescale 1ns/1ps

module fifo_tb;

  localparam int BCLK_MIN_RESET = 4;
  localparam int DCLK_MIN_RESET = 2;

  logic        bclk = 1'b0;
  logic        dclk = 1'b0;
  logic        bclk_port_n = 1'b0;
  logic        dclk_port_n = 1'b0;
  logic        bclk_rst_n;
  logic        dclk_rst_n;

  logic        res_write_valid = 1'b0;
  logic        res_write_first = 1'b0;
  logic [31:0] res_write_data = '0;
  logic        res_record_space;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_first;
  logic        out_ready;
  logic        read_unit_rst_n;
  logic        readout_valid;
  logic [31:0] readout_data;
  logic        readout_last;
  logic        readout_ready = 1'b0;

  // bclk is 8.005 ns, split over two unequal halves at 1 ps resolution
  always begin
    #4.002 bclk = 1'b1;
    #4.003 bclk = 1'b0;
  end

  always #5.0 dclk = ~dclk;

  // ==========================================================================
  // Design
  // ==========================================================================

  ipm_reset_sync #(.ASYNC_ASSERT(1'b0)) u_bclk_reset (
    .clk (bclk), .rst_port_n (bclk_port_n), .test_mode (1'b0), .rst_n (bclk_rst_n), .rst_early_n ()
  );

  ipm_reset_sync #(.ASYNC_ASSERT(1'b1)) u_dclk_reset (
    .clk (dclk), .rst_port_n (dclk_port_n), .test_mode (1'b0), .rst_n (dclk_rst_n), .rst_early_n ()
  );

  result_fifo dut (
    .bclk             (bclk),
    .bclk_rst_n       (bclk_rst_n),
    .dclk             (dclk),
    .dclk_rst_n       (dclk_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .res_write_valid  (res_write_valid),
    .res_write_first  (res_write_first),
    .res_write_data   (res_write_data),
    .res_record_space (res_record_space),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_first        (out_first),
    .out_ready        (out_ready)
  );

  assign read_unit_rst_n = dut.read_unit_rst_n;

  readout u_readout (
    .clk           (dclk),
    .rst_n         (dclk_rst_n),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_first     (out_first),
    .out_ready     (out_ready),
    .readout_valid (readout_valid),
    .readout_data  (readout_data),
    .readout_last  (readout_last),
    .readout_ready (readout_ready)
  );

  // ==========================================================================
  // Record contents
  // ==========================================================================

  function automatic logic [31:0] record_word(int sequence_number, int index);
    if (index == 0) begin
      return {4'hA, 28'(sequence_number)};
    end
    return {2'b01, 2'(index), 28'(sequence_number)};
  endfunction

  // ==========================================================================
  // Writer, as the fit engine drives the write side
  // ==========================================================================

  bit writer_on = 1'b0;
  int writer_gap = 30;
  int slow_words = 0;
  int slow_wait = 0;
  bit abandon = 1'b0;
  int abandoned_count = 0;
  int next_sequence = 1;
  int current_sequence = 0;
  int record_state = 0;
  int accepted_count = 0;
  int dropped_count = 0;
  bit accepted [int];

  always @(posedge bclk) begin
    if (res_write_valid && res_write_first) begin
      if (res_record_space) begin
        accepted[current_sequence] = 1'b1;
        accepted_count++;
        record_state = 1;
      end else begin
        dropped_count++;
        record_state = 0;
      end
    end else if (res_write_valid) begin
      record_state = (record_state + 1) % 4;
    end

    // A record given up after two words must never be read.
    if (abandon && record_state == 2) begin
      accepted.delete(current_sequence);
      accepted_count--;
      abandoned_count++;
      record_state = 0;
      abandon      = 1'b0;
    end

    if (res_write_valid && record_state != 0) begin
      slow_wait = slow_words;
    end

    if (slow_wait > 0) begin
      slow_wait--;
      res_write_valid <= 1'b0;
    end else if ((writer_on || record_state != 0) && $urandom_range(99) >= writer_gap) begin
      res_write_valid <= 1'b1;
      if (record_state == 0) begin
        current_sequence = next_sequence;
        next_sequence++;
        res_write_first <= 1'b1;
        res_write_data  <= record_word(current_sequence, 0);
      end else begin
        res_write_first <= 1'b0;
        res_write_data  <= record_word(current_sequence, record_state);
      end
    end else begin
      res_write_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Receiver and stream checks
  // ==========================================================================

  bit  checks_on = 1'b0;
  int  ready_percent = 100;
  int  position = 0;
  int  record_sequence = 0;
  int  last_received = 0;
  int  received_count = 0;
  int  transfer_count = 0;
  bit  received [int];
  bit  was_stalled = 1'b0;
  bit  read_reset_before = 1'b0;
  bit  cut = 1'b0;
  bit  offered_after_cut = 1'b0;
  logic [31:0] stalled_data;
  logic        stalled_last;

  // The readout is reset by dclk alone. A reset of the read side alone (a
  // bclk reset) keeps a stalled word on the stream, offers no new word while
  // it lasts, and cuts the record short, so the next record may start at any
  // position. cut marks such a reset since the last record start was offered.
  always @(posedge dclk) begin
    if (!dclk_rst_n) begin
      position    = 0;
      was_stalled = 1'b0;
      if (readout_valid && checks_on) begin
        $fatal(1, "readout_valid high while the readout is in reset");
      end
    end else begin
      if (was_stalled && !(readout_valid && readout_data == stalled_data && readout_last == stalled_last)) begin
        $fatal(1, "stream changed while stalled");
      end
      if (readout_valid && !was_stalled) begin
        if (read_reset_before && checks_on) begin
          $fatal(1, "new word offered while the read side is in reset");
        end
        offered_after_cut = cut;
        if (readout_data[31:28] == 4'hA) begin
          cut = 1'b0;
        end
      end

      if (readout_valid && readout_ready && position != 0 && readout_data[31:28] == 4'hA) begin
        if (!offered_after_cut) begin
          $fatal(1, "record %0d cut short at word %0d without a reset", record_sequence, position);
        end
        position = 0;
      end

      if (readout_valid && readout_ready) begin
        transfer_count++;
        if (position == 0) begin
          if (readout_data[31:28] != 4'hA) begin
            $fatal(1, "record starts with %h", readout_data);
          end
          record_sequence = int'(readout_data[27:0]);
          if (record_sequence <= last_received) begin
            $fatal(1, "record %0d after %0d", record_sequence, last_received);
          end
        end else if (readout_data != record_word(record_sequence, position)) begin
          $fatal(1, "record %0d word %0d is %h", record_sequence, position, readout_data);
        end
        if (readout_last != (position == 3)) begin
          $fatal(1, "readout_last wrong on word %0d", position);
        end
        if (position == 3) begin
          received[record_sequence] = 1'b1;
          last_received = record_sequence;
          received_count++;
        end
        position = (position + 1) % 4;
      end

      was_stalled  = readout_valid && !readout_ready;
      stalled_data = readout_data;
      stalled_last = readout_last;
    end
    if (!read_unit_rst_n && dclk_rst_n) begin
      cut = 1'b1;
    end
    read_reset_before = !read_unit_rst_n;
    readout_ready <= $urandom_range(99) < ready_percent;
  end

  // ==========================================================================
  // Loss accounting
  // ==========================================================================

  // Records in the FIFO or being written when a reset starts may be lost.
  // Every record that starts after both halves are out of reset must arrive.
  int loss_low [$];
  int loss_high [$];

  task automatic check_all_received(string phase);
    foreach (accepted[sequence_number]) begin
      bit may_be_lost;
      may_be_lost = 1'b0;
      foreach (loss_low[i]) begin
        if (sequence_number > loss_low[i] && sequence_number < loss_high[i]) begin
          may_be_lost = 1'b1;
        end
      end
      if (!may_be_lost && !received.exists(sequence_number)) begin
        $fatal(1, "%s: record %0d accepted and never read", phase, sequence_number);
      end
    end
    $display("%s: accepted %0d, dropped %0d, received %0d", phase, accepted_count, dropped_count, received_count);
  endtask

  task automatic wait_bclk(int cycles);
    repeat (cycles) @(posedge bclk);
  endtask

  task automatic drain;
    writer_on = 1'b0;
    wait_bclk(8);
    ready_percent = 100;
    wait_bclk(400);
  endtask

  task automatic wait_fifo_up;
    wait (dut.write_unit_rst_n === 1'b1 && read_unit_rst_n === 1'b1);
    wait_bclk(2);
  endtask

  task automatic reset_pulse(bit use_bclk, bit use_dclk);
    int low_mark;
    low_mark = last_received;
    fork
      if (use_bclk) begin
        @(negedge bclk);
        bclk_port_n = 1'b0;
        repeat (BCLK_MIN_RESET) @(negedge bclk);
        bclk_port_n = 1'b1;
      end
      if (use_dclk) begin
        #($urandom_range(7000) * 1ps);
        @(negedge dclk);
        dclk_port_n = 1'b0;
        repeat (DCLK_MIN_RESET) @(negedge dclk);
        dclk_port_n = 1'b1;
      end
    join
    wait_bclk(2);
    wait_fifo_up();
    loss_low.push_back(low_mark);
    loss_high.push_back(next_sequence + 1);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int first_transfer;
  int cycles;
  int burst_words;

  initial begin
    // Flip-flops start random, so outputs are judged only once reset has acted
    wait_bclk(6);
    checks_on   = 1'b1;
    bclk_port_n = 1'b1;
    dclk_port_n = 1'b1;
    wait_fifo_up();

    // Random traffic
    writer_on     = 1'b1;
    writer_gap    = 30;
    ready_percent = 70;
    wait (accepted_count >= 150);
    drain();
    check_all_received("random traffic");

    // One word per dclk cycle
    ready_percent = 0;
    wait_bclk(4);
    writer_gap = 0;
    writer_on  = 1'b1;
    wait (accepted_count >= 190);
    writer_on = 1'b0;
    wait_bclk(20);
    first_transfer = transfer_count;
    ready_percent  = 100;
    cycles         = 0;
    burst_words    = 0;
    @(posedge dclk);
    while (!(readout_valid && readout_ready)) begin
      @(posedge dclk);
    end
    while (readout_valid) begin
      cycles++;
      @(posedge dclk);
    end
    burst_words = transfer_count - first_transfer;
    if (burst_words != cycles || burst_words < 160) begin
      $fatal(1, "burst of %0d words took %0d cycles", burst_words, cycles);
    end
    $display("throughput: %0d words in %0d dclk cycles", burst_words, cycles);
    drain();
    check_all_received("throughput");

    // Full FIFO
    // The 256 words of the macro, four in the read buffer and one in the
    // readout register hold 65 records while the stream is stalled.
    begin
      int start_count;
      ready_percent = 0;
      wait_bclk(4);
      start_count = accepted_count;
      writer_gap  = 0;
      writer_on   = 1'b1;
      wait_bclk(600);
      writer_on = 1'b0;
      if (accepted_count - start_count != 65) begin
        $fatal(1, "full FIFO took %0d records", accepted_count - start_count);
      end
      if (res_record_space) begin
        $fatal(1, "record space reported with the FIFO full");
      end
      drain();
      check_all_received("full FIFO");
    end

    // Records given up by the writer
    writer_gap    = 20;
    ready_percent = 80;
    writer_on     = 1'b1;
    for (int trial = 0; trial < 10; trial++) begin
      wait_bclk(20 + $urandom_range(40));
      wait (record_state == 0);
      slow_words = (trial % 2) * 20;
      abandon    = 1'b1;
      wait (!abandon);
    end
    slow_words = 0;
    drain();
    check_all_received("abandoned records");
    if (abandoned_count != 10) begin
      $fatal(1, "%0d records given up", abandoned_count);
    end

    // Write half leaving reset in the middle of a slow record
    for (int trial = 0; trial < 12; trial++) begin
      writer_gap    = 0;
      slow_words    = 6 + trial;
      ready_percent = 100;
      writer_on     = 1'b1;
      wait_bclk(30 + $urandom_range(30));
      wait (record_state == 1);
      reset_pulse(trial % 2 == 1, trial % 2 == 0);
      writer_on = 1'b0;
      wait (record_state == 0);
      wait_bclk(60);
    end
    slow_words = 0;
    drain();
    check_all_received("slow records");

    // bclk reset alone with a word stalled on the stream, at several phases
    for (int trial = 0; trial < 8; trial++) begin
      logic [31:0] held;
      ready_percent = 0;
      writer_gap    = 10;
      writer_on     = 1'b1;
      wait_bclk(60 + 3 * trial);
      writer_on = 1'b0;
      wait (readout_valid === 1'b1);
      @(posedge dclk);
      held = readout_data;
      reset_pulse(1'b1, 1'b0);
      if (readout_valid !== 1'b1 || readout_data !== held) begin
        $fatal(1, "stalled word withdrawn by a bclk reset");
      end
      ready_percent = 100;
      wait_bclk(100);
    end
    drain();
    check_all_received("stalled through a bclk reset");

    // Resets alone and together, in mid-record and mid-stream
    for (int trial = 0; trial < 48; trial++) begin
      writer_gap    = $urandom_range(60);
      ready_percent = 40 + $urandom_range(60);
      writer_on     = 1'b1;
      wait_bclk(40 + $urandom_range(200));
      wait (record_state == 1 + trial % 3);
      case (trial % 4)
        0: reset_pulse(1'b0, 1'b1);
        1: reset_pulse(1'b1, 1'b0);
        2: reset_pulse(1'b1, 1'b1);
        default: reset_pulse(1'b0, 1'b1);
      endcase
      wait_bclk(100 + $urandom_range(200));
    end
    drain();
    check_all_received("resets");

    if (received_count < 400) begin
      $fatal(1, "only %0d records read", received_count);
    end
    $display("UNIT PASS result_fifo");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "watchdog");
  end

endmodule
