// ============================================================================
// result_fifo.sv : fit record FIFO from bclk to dclk
// ============================================================================

module result_fifo
  import ipm_pkg::*;
(
  input  logic        bclk,
  input  logic        bclk_rst_n,
  input  logic        dclk,
  input  logic        dclk_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        res_write_valid,
  input  logic        res_write_first,
  input  logic [31:0] res_write_data,
  output logic        res_record_space,

  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_first,
  input  logic        out_ready
);

  localparam int DEPTH     = 256;
  localparam int PTR_BITS  = 9;
  localparam int BUFFER    = 4;

  typedef logic [PTR_BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t value);
    pointer_t result;
    result[PTR_BITS-1] = value[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Pointers crossing between the halves
  pointer_t commit_gray;
  pointer_t read_gray;

  // ==========================================================================
  // Unit reset
  // ==========================================================================

  // Either side's reset clears both halves. The read half is cleared at once
  // by a bclk reset, and the write half waits until the read half has left
  // its reset, so the pointers always restart together.
  logic write_unit_rst_n;
  logic read_unit_rst_n;
  logic read_side_up;
  logic read_reset_done;

  ipm_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_read_reset (
    .clk         (dclk),
    .rst_port_n  (dclk_rst_n & bclk_rst_n),
    .test_mode   (test_mode),
    .rst_n       (read_unit_rst_n),
    .rst_early_n ()
  );

  always_ff @(posedge dclk or negedge read_unit_rst_n) begin
    if (!read_unit_rst_n) begin
      read_side_up <= 1'b0;
    end else begin
      read_side_up <= 1'b1;
    end
  end

  ipm_sync #(
    .WIDTH (1)
  ) u_read_reset_seen (
    .clk   (bclk),
    .rst_n (bclk_rst_n),
    .d     (read_side_up),
    .q     (read_reset_done)
  );

  assign write_unit_rst_n = test_mode ? bclk_rst_n : read_reset_done;

  // ==========================================================================
  // Write side, bclk
  // ==========================================================================

  pointer_t    write_pointer;
  pointer_t    commit_pointer;
  pointer_t    read_gray_seen;
  pointer_t    read_pointer_seen;
  logic        in_record;
  logic [1:0]  word_index;
  logic        accept_first;
  logic        accept_next;
  logic        record_complete;
  pointer_t    write_pointer_next;
  pointer_t    used_next;
  logic        space_next;
  logic        mem_write_enable;
  logic [7:0]  mem_write_address;
  logic [31:0] mem_write_data;

  ipm_sync #(
    .WIDTH (PTR_BITS)
  ) u_read_pointer_sync (
    .clk   (bclk),
    .rst_n (write_unit_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign read_pointer_seen = from_gray(read_gray_seen);

  // Record acceptance
  assign accept_first    = res_write_valid & res_write_first & res_record_space;
  assign accept_next     = res_write_valid & ~res_write_first & in_record;
  assign record_complete = accept_next & (word_index == 2'd3);

  always_comb begin
    write_pointer_next = write_pointer;
    if (accept_first) begin
      write_pointer_next = commit_pointer + 1'b1;
    end else if (accept_next) begin
      write_pointer_next = write_pointer + 1'b1;
    end
  end

  // The read pointer seen here only lags the true one, so the free space is
  // never overstated.
  assign used_next  = write_pointer_next - read_pointer_seen;
  assign space_next = used_next <= pointer_t'(DEPTH - RECORD_WORDS);

  // A record becomes visible to the reader only when its fourth word is
  // taken, and commit_gray trails commit_pointer by one cycle, so it changes
  // at the edge that writes that word into the macro. A first word always
  // restarts at the commit pointer, which discards any unfinished record.
  always_ff @(posedge bclk or negedge write_unit_rst_n) begin
    if (!write_unit_rst_n) begin
      commit_gray      <= '0;
      res_record_space <= 1'b0;
    end else begin
      commit_gray      <= to_gray(commit_pointer);
      res_record_space <= space_next;
    end
  end

  // Record pointers
  // The clock also runs in reset, so that a reset held from power-up
  // reaches the pointers even where a simulator sees no reset edge. The load
  // conditions stay in the block, because in test mode the reset port can be
  // released at a clock edge that the reset term alone has let through.
  logic write_enable;
  logic write_clk;

  assign write_enable = res_write_valid | ~write_unit_rst_n;

  ipm_clock_gate u_write_gate (
    .clk       (bclk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk or negedge write_unit_rst_n) begin
    if (!write_unit_rst_n) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
      in_record      <= 1'b0;
      word_index     <= 2'd0;
    end else begin
      write_pointer <= write_pointer_next;

      if (res_write_valid & res_write_first) begin
        in_record  <= res_record_space;
        word_index <= 2'd1;
      end else if (accept_next) begin
        word_index <= word_index + 1'b1;
      end

      if (record_complete) begin
        in_record      <= 1'b0;
        commit_pointer <= write_pointer_next;
      end
    end
  end

  // Macro write port
  always_ff @(posedge bclk or negedge write_unit_rst_n) begin
    if (!write_unit_rst_n) begin
      mem_write_enable <= 1'b0;
    end else begin
      mem_write_enable <= accept_first | accept_next;
    end
  end

  always_ff @(posedge bclk) begin
    if (accept_first) begin
      mem_write_address <= commit_pointer[7:0];
    end else begin
      mem_write_address <= write_pointer[7:0];
    end
    mem_write_data <= res_write_data;
  end

  // ==========================================================================
  // Memory
  // ==========================================================================

  logic        mem_read_enable;
  logic [7:0]  mem_read_address;
  logic [31:0] mem_read_data;

  ipm_sram_2p256x32 result_ram (
    .write_clk     (bclk),
    .write_enable  (mem_write_enable),
    .write_address (mem_write_address),
    .write_data    (mem_write_data),
    .read_clk      (dclk),
    .read_enable   (mem_read_enable),
    .read_address  (mem_read_address),
    .read_data     (mem_read_data)
  );

  // ==========================================================================
  // Read side, dclk
  // ==========================================================================

  pointer_t    issue_pointer;
  pointer_t    read_pointer;
  pointer_t    pop_pointer;
  pointer_t    commit_gray_seen;
  pointer_t    commit_pointer_seen;
  pointer_t    occupancy;
  logic        word_available;
  logic        issue;
  logic        pop;
  logic        read_pending;
  logic        read_returned;

  ipm_sync #(
    .WIDTH (PTR_BITS)
  ) u_commit_pointer_sync (
    .clk   (dclk),
    .rst_n (read_unit_rst_n),
    .d     (commit_gray),
    .q     (commit_gray_seen)
  );

  assign commit_pointer_seen = from_gray(commit_gray_seen);

  // Prefetch
  // Four words are kept in flight or buffered, which covers the request
  // register, the two-cycle macro read and the buffer write, so one word can
  // leave in every cycle.
  assign occupancy      = issue_pointer - pop_pointer;
  assign word_available = issue_pointer != commit_pointer_seen;
  assign out_valid      = read_pointer != pop_pointer;
  assign pop            = out_valid & out_ready;
  assign issue          = word_available & ((occupancy < pointer_t'(BUFFER)) | pop);

  always_ff @(posedge dclk or negedge read_unit_rst_n) begin
    if (!read_unit_rst_n) begin
      mem_read_enable <= 1'b0;
      read_pending    <= 1'b0;
      read_returned   <= 1'b0;
    end else begin
      mem_read_enable <= issue;
      read_pending    <= mem_read_enable;
      read_returned   <= read_pending;
    end
  end

  always_ff @(posedge dclk) begin
    mem_read_address <= issue_pointer[7:0];
  end

  // Read pointer clock gates
  // The dclk registers are not clock gated. A gate and its buffer put them
  // a stage later than the rest of dclk's two-level tree, and the domain's
  // mean clock arrival, from which the port budgets count, would move by
  // about 0.25 ns.
  always_ff @(posedge dclk or negedge read_unit_rst_n) begin
    if (!read_unit_rst_n) begin
      issue_pointer <= '0;
    end else if (issue) begin
      issue_pointer <= issue_pointer + 1'b1;
    end
  end

  always_ff @(posedge dclk or negedge read_unit_rst_n) begin
    if (!read_unit_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_returned) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= to_gray(read_pointer + 1'b1);
    end
  end

  always_ff @(posedge dclk or negedge read_unit_rst_n) begin
    if (!read_unit_rst_n) begin
      pop_pointer <= '0;
    end else if (pop) begin
      pop_pointer <= pop_pointer + 1'b1;
    end
  end

  // Buffer entries
  logic [BUFFER-1:0][31:0] buffer;

  always_ff @(posedge dclk) begin
    if (read_returned) begin
      buffer[read_pointer[1:0]] <= mem_read_data;
    end
  end

  // Records are committed whole from address 0 after every unit reset, so the
  // word position follows from the pointer.
  assign out_data  = buffer[pop_pointer[1:0]];
  assign out_first = pop_pointer[1:0] == 2'd0;

endmodule
