// ============================================================================
// fit_engine_tb.sv : fit engine records against the integer model
// ============================================================================

`timescale 1ns / 1ps

module fit_engine_tb;

  import ipm_pkg::*;

  localparam int CONTEXTS       = 48;
  localparam int LENGTHS        = 16;
  localparam int CASE_WORDS     = 4 + LENGTHS * 6 + 32;
  localparam int WORDS_PER_CASE = 32;
  localparam int MAX_CASES      = 10;
  localparam int TURNS          = 75;

  // ==========================================================================
  // Clock, reset and vectors
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.0025 clk = ~clk;

  logic [31:0] vectors [3 + MAX_CASES * CASE_WORDS];
  int          cases;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/fit/fit_vectors.hex";
    end
    $readmemh(path, vectors);
    cases = int'(vectors[0]);
  end

  function automatic int case_base(input int number);
    return 3 + number * CASE_WORDS;
  endfunction

  function automatic int result_base(input int number, input int length);
    return case_base(number) + 4 + (length - 16) * 6;
  endfunction

  // ==========================================================================
  // Slot timeline
  // ==========================================================================
  logic [8:0] pb_slot = '0;
  logic [1:0] pb_turn = '0;
  int         turn = 0;
  logic [9:0] window_turns;

  // The window grows to 24 turns at turn 55 and shrinks to 16 at turn 62,
  // below the count of the window that started at turn 40.
  always_ff @(posedge clk) begin
    if (turn < 55) begin
      window_turns <= vectors[2][9:0];
    end else if (turn < 62) begin
      window_turns <= 10'd24;
    end else begin
      window_turns <= 10'd16;
    end
  end

  always_ff @(posedge clk) begin
    if (pb_slot == 9'd329) begin
      pb_slot <= '0;
      pb_turn <= pb_turn + 2'd1;
      turn    <= turn + 1;
    end else begin
      pb_slot <= pb_slot + 9'd1;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        pb_read_enable;
  logic [7:0]  pb_read_address;
  logic [31:0] pb_read_data;
  logic [5:0]  ctx_query_index;
  int          closed_count [64];
  logic        ctx_cmd_valid;
  logic [5:0]  ctx_cmd_index;
  logic [1:0]  ctx_cmd_op;
  logic        res_write_valid;
  logic        res_write_first;
  logic [31:0] res_write_data;
  logic        res_record_space;
  logic        record_written_pulse;
  logic        record_dropped_pulse;
  logic        update_made_pulse;
  logic        update_due_pulse;

  logic [2:0]  table_state      [64];
  logic [8:0]  table_slot       [64];
  logic [1:0]  table_first_bank [64];
  logic [9:0]  table_count      [64];

  fit_engine #(.CONTEXTS(CONTEXTS)) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .pb_slot              (pb_slot),
    .pb_turn              (pb_turn),
    .pb_read_enable       (pb_read_enable),
    .pb_read_address      (pb_read_address),
    .pb_read_data         (pb_read_data),
    .ctx_query_index      (ctx_query_index),
    .ctx_query_state      (table_state[ctx_query_index]),
    .ctx_query_slot       (table_slot[ctx_query_index]),
    .ctx_query_first_bank (table_first_bank[ctx_query_index]),
    .ctx_query_count      (table_count[ctx_query_index]),
    .ctx_query_reinjected (1'b0),
    .ctx_cmd_valid        (ctx_cmd_valid),
    .ctx_cmd_index        (ctx_cmd_index),
    .ctx_cmd_op           (ctx_cmd_op),
    .cfg_window_turns     (window_turns),
    .cfg_fit_config       (vectors[1][7:0]),
    .res_write_valid      (res_write_valid),
    .res_write_first      (res_write_first),
    .scan_en              (1'b0),
    .res_write_data       (res_write_data),
    .res_record_space     (res_record_space),
    .record_written_pulse (record_written_pulse),
    .record_dropped_pulse (record_dropped_pulse),
    .update_made_pulse    (update_made_pulse),
    .update_due_pulse     (update_due_pulse)
  );

  // ==========================================================================
  // Phase buffer and its write path
  // ==========================================================================
  logic        pb_write_enable;
  logic [7:0]  pb_write_address;
  logic [31:0] pb_write_data;
  int          case_of_context [64];
  int          written         [64];
  int          errors = 0;

  ipm_sram_2p256x32 phase_buffer (
    .write_clk     (clk),
    .write_enable  (pb_write_enable),
    .write_address (pb_write_address),
    .write_data    (pb_write_data),
    .read_clk      (clk),
    .read_enable   (pb_read_enable),
    .read_address  (pb_read_address),
    .read_data     (pb_read_data)
  );

  always_comb begin
    pb_write_enable  = 1'b0;
    pb_write_address = '0;
    pb_write_data    = '0;
    for (int context_index = 0; context_index < 64; context_index++) begin
      if (rst_n && table_slot[context_index] == pb_slot
          && (table_state[context_index] == CTX_WAIT_FIRST || table_state[context_index] == CTX_PRIMED
              || table_state[context_index] == CTX_FITTING)) begin
        pb_write_enable  = 1'b1;
        pb_write_address = {pb_turn, 6'(context_index)};
        pb_write_data    = vectors[case_base(case_of_context[context_index]) + 4 + LENGTHS * 6
                                   + (written[context_index] % WORDS_PER_CASE)];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pb_read_enable && pb_write_enable && pb_read_address == pb_write_address) begin
      $display("BENCH FAIL phase buffer read and write of address %0d in one cycle", pb_read_address);
      errors <= errors + 1;
    end
  end

  // ==========================================================================
  // Context table
  // ==========================================================================
  int released [64];
  int allocated_context;
  int phases_of_case [MAX_CASES];

  initial begin
    for (int context_index = 0; context_index < 64; context_index++) begin
      table_state[context_index]      = CTX_FREE;
      table_slot[context_index]       = 9'h1FF;
      table_first_bank[context_index] = '0;
      table_count[context_index]      = '0;
      case_of_context[context_index]  = 0;
      written[context_index]          = 0;
      released[context_index]         = 0;
    end
  end

  always_ff @(posedge clk) begin
    // Allocation at slot 0 of the case's turn
    if (pb_slot == 9'd0) begin
      for (int number = 0; number < cases; number++) begin
        allocated_context = int'(vectors[case_base(number)]);
        if (int'(vectors[case_base(number) + 2]) == turn) begin
          if (table_state[allocated_context] != CTX_FREE) begin
            $display("BENCH FAIL context %0d not free at turn %0d", allocated_context, turn);
            errors <= errors + 1;
          end
          table_state[allocated_context]     <= CTX_WAIT_FIRST;
          table_slot[allocated_context]      <= vectors[case_base(number) + 1][8:0];
          case_of_context[allocated_context] <= number;
          written[allocated_context]         <= 0;
        end
      end
    end

    // Phase writes
    for (int context_index = 0; context_index < 64; context_index++) begin
      if (table_slot[context_index] == pb_slot
          && (table_state[context_index] == CTX_WAIT_FIRST || table_state[context_index] == CTX_PRIMED
              || table_state[context_index] == CTX_FITTING)) begin
        written[context_index] <= written[context_index] + 1;
        if (table_state[context_index] == CTX_WAIT_FIRST) begin
          table_state[context_index]      <= CTX_PRIMED;
          table_first_bank[context_index] <= pb_turn;
        end
      end
    end

    // Commands from the fit engine
    if (ctx_cmd_valid) begin
      case (ctx_cmd_op)
        2'd0: begin
          if (table_state[ctx_cmd_index] != CTX_PRIMED) begin
            $display("BENCH FAIL START of context %0d in state %0d", ctx_cmd_index, table_state[ctx_cmd_index]);
            errors <= errors + 1;
          end
          table_state[ctx_cmd_index] <= CTX_FITTING;
          table_count[ctx_cmd_index] <= 10'd1;
        end
        2'd1: begin
          if (table_state[ctx_cmd_index] != CTX_FITTING) begin
            $display("BENCH FAIL ADVANCE of context %0d in state %0d", ctx_cmd_index, table_state[ctx_cmd_index]);
            errors <= errors + 1;
          end
          table_count[ctx_cmd_index] <= table_count[ctx_cmd_index] + 10'd1;
        end
        2'd2: begin
          if (table_state[ctx_cmd_index] != CTX_FITTING) begin
            $display("BENCH FAIL CLOSE of context %0d in state %0d", ctx_cmd_index, table_state[ctx_cmd_index]);
            errors <= errors + 1;
          end
          if (int'(table_count[ctx_cmd_index]) < int'(window_turns)
              || int'(table_count[ctx_cmd_index]) > 31) begin
            $display("BENCH FAIL CLOSE of context %0d at count %0d with window %0d", ctx_cmd_index,
                     table_count[ctx_cmd_index], window_turns);
            errors <= errors + 1;
          end
          table_state[ctx_cmd_index]  <= CTX_CLOSING;
          closed_count[ctx_cmd_index] <= int'(table_count[ctx_cmd_index]);
          phases_of_case[case_of_context[ctx_cmd_index]] <= int'(table_count[ctx_cmd_index]);
        end
        default: begin
          if (table_state[ctx_cmd_index] != CTX_CLOSING) begin
            $display("BENCH FAIL RELEASE of context %0d in state %0d", ctx_cmd_index, table_state[ctx_cmd_index]);
            errors <= errors + 1;
          end
          table_state[ctx_cmd_index] <= CTX_FREE;
          table_slot[ctx_cmd_index]  <= 9'h1FF;
          released[ctx_cmd_index]    <= released[ctx_cmd_index] + 1;
        end
      endcase
    end
  end

  // ==========================================================================
  // Result FIFO and record check
  // ==========================================================================
  logic [3:0][31:0] record;
  int          word_count = 0;
  int          records = 0;
  int          dropped = 0;
  int          made = 0;
  int          due = 0;
  int          closing_context;
  logic [3:0][31:0] words;

  // Space is withheld while a case marked for dropping is closing.
  always_comb begin
    res_record_space = 1'b1;
    for (int number = 0; number < cases; number++) begin
      closing_context = int'(vectors[case_base(number)]);
      if (vectors[case_base(number) + 3][0] && case_of_context[closing_context] == number
          && table_state[closing_context] == CTX_CLOSING) begin
        res_record_space = 1'b0;
      end
    end
  end

  task automatic check_record(input logic [3:0][31:0] words);
    int context_index;
    int number;
    int base;
    context_index = int'(words[0][27:22]);
    number        = case_of_context[context_index];
    base          = result_base(number, closed_count[context_index]);
    for (int index = 0; index < 4; index++) begin
      if (words[index] !== vectors[base + index]) begin
        $display("BENCH FAIL context %0d record word %0d is %08x, model %08x", context_index, index,
                 words[index], vectors[base + index]);
        errors++;
      end
    end
    $display("record context %0d after %0d phases: %08x %08x %08x %08x", context_index,
             closed_count[context_index], words[0], words[1], words[2], words[3]);
  endtask

  always_ff @(posedge clk) begin
    if (update_made_pulse) begin
      made <= made + 1;
    end
    if (update_due_pulse) begin
      due <= due + 1;
    end
    if (record_dropped_pulse) begin
      dropped <= dropped + 1;
    end
    if (res_write_valid) begin
      words = record;
      if (res_write_first != (word_count == 0)) begin
        $display("BENCH FAIL first flag on word %0d", word_count);
        errors <= errors + 1;
      end
      words[word_count] = res_write_data;
      record <= words;
      if (word_count == 3) begin
        check_record(words);
        records    <= records + 1;
        word_count <= 0;
        if (!record_written_pulse) begin
          $display("BENCH FAIL no written pulse on the last word");
          errors <= errors + 1;
        end
      end else begin
        word_count <= word_count + 1;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int expected_dropped;
    int expected_made;
    int expected_due;
    int base;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait (turn == TURNS);
    @(posedge clk);

    expected_dropped = 0;
    expected_made    = 0;
    expected_due     = 0;
    for (int number = 0; number < cases; number++) begin
      expected_dropped += int'(vectors[case_base(number) + 3][0]);
      base              = result_base(number, phases_of_case[number]);
      expected_made    += int'(vectors[base + 4]);
      expected_due     += int'(vectors[base + 5]);
    end
    if (records != cases - expected_dropped || dropped != expected_dropped) begin
      $display("BENCH FAIL %0d records and %0d dropped, expected %0d and %0d", records, dropped,
               cases - expected_dropped, expected_dropped);
      errors++;
    end
    if (made != expected_made || due != expected_due) begin
      $display("BENCH FAIL updates made %0d due %0d, model %0d and %0d", made, due, expected_made,
               expected_due);
      errors++;
    end
    for (int context_index = 0; context_index < 64; context_index++) begin
      if (table_state[context_index] != CTX_FREE) begin
        $display("BENCH FAIL context %0d left in state %0d", context_index, table_state[context_index]);
        errors++;
      end
    end
    $display("fit unit test: %0d records, %0d dropped, %0d of %0d updates made", records, dropped,
             made, due);
    if (errors == 0) begin
      $display("UNIT-FIT PASS");
    end else begin
      $display("UNIT-FIT FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #(8.005 * 330 * (TURNS + 5));
    $display("UNIT-FIT FAIL watchdog");
    $fatal(1);
  end

endmodule
