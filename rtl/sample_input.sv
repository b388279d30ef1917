// ============================================================================
// sample_input.sv : sample-bus port registers and crossing into bclk
// ============================================================================

module sample_input
  import ipm_pkg::*;
(
  input  logic                          adc_clk,
  input  logic                          adc_rst_n,
  input  logic                          bclk,
  input  logic                          bclk_rst_n,
  input  logic                          scan_en,
  input  logic [SAMPLES*SAMPLE_BITS-1:0] sample_data,
  input  logic                          sample_valid,
  input  logic                          sample_marker,
  output logic                          fifo_valid,
  output logic [SAMPLES*SAMPLE_BITS-1:0] fifo_data,
  output logic                          fifo_sample_valid,
  output logic [SLOT_BITS-1:0]          fifo_slot,
  output logic                          sample_marker_error_pulse,
  output logic                          sample_gap_pulse
);

  localparam int DATA_BITS = SAMPLES * SAMPLE_BITS;
  localparam int WORD_BITS = DATA_BITS + 2;
  localparam int DEPTH     = 8;

  // ==========================================================================
  // Write side, adc_clk
  // ==========================================================================

  logic [DATA_BITS-1:0]            port_data;
  logic                            port_valid;
  logic                            port_marker;
  logic                            port_loaded;
  logic                            reader_running;
  logic [2:0]                      write_binary;
  logic [2:0]                      write_gray;
  logic                            write_enable;

  // The entries form one packed array, because each entry loads on its own
  // gated clock, and synthesis infers an unpacked array as one memory whose
  // eight write clocks it cannot map.
  logic [DEPTH-1:0][WORD_BITS-1:0] entry_word;
  logic [DEPTH-1:0]                entry_written;
  logic [DEPTH-1:0]                write_select;

  // Port registers
  always_ff @(posedge adc_clk) begin
    port_data <= sample_data;
  end

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      port_valid  <= 1'b0;
      port_marker <= 1'b0;
      port_loaded <= 1'b0;
    end else begin
      port_valid  <= sample_valid;
      port_marker <= sample_marker;
      port_loaded <= 1'b1;
    end
  end

  // Reset crossings
  ipm_sync #(.WIDTH(1)) u_reader_reset_sync (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .d     (bclk_rst_n),
    .q     (reader_running)
  );

  // Pointer and storage
  // The writer has no full check. Both clocks run at one rate and every word
  // is read within four bclk cycles of its write. Eight entries, not four,
  // keep the entry being read clear of the next write at every adc_clk phase.
  assign write_enable = reader_running && port_loaded;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      write_binary  <= '0;
      write_gray    <= '0;
      write_select  <= DEPTH'(1);
      entry_written <= '0;
    end else if (!reader_running) begin
      write_binary  <= '0;
      write_gray    <= '0;
      write_select  <= DEPTH'(1);
      entry_written <= '0;
    end else if (write_enable) begin
      write_binary                <= write_binary + 3'd1;
      write_gray                  <= (write_binary + 3'd1) ^ ((write_binary + 3'd1) >> 1);
      write_select                <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      entry_written[write_binary] <= 1'b1;
    end
  end

  // Entry clock gates
  // Each entry loads once in eight cycles, so each has its own gate. The
  // enables come straight from the one-hot select register.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = write_enable && write_select[e];

    ipm_clock_gate u_entry_gate (
      .clk       (adc_clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word[e] <= {port_marker, port_valid, port_data};
    end
  end

  // ==========================================================================
  // Read side, bclk
  // ==========================================================================

  logic                 writer_running;
  logic [2:0]           write_gray_synced;
  logic [2:0]           write_binary_synced;
  logic [2:0]           read_binary;
  logic [2:0]           read_binary_next;
  logic                 fifo_nonempty;
  logic                 started;
  logic                 aligned;
  logic [WORD_BITS-1:0] read_word;
  logic                 read_marker;
  logic                 read_written;
  logic [SLOT_BITS-1:0] expected_slot;

  ipm_sync #(.WIDTH(1)) u_writer_reset_sync (
    .clk   (bclk),
    .rst_n (bclk_rst_n),
    .d     (adc_rst_n),
    .q     (writer_running)
  );

  ipm_sync #(.WIDTH(3)) u_write_pointer_sync (
    .clk   (bclk),
    .rst_n (bclk_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign write_binary_synced = {write_gray_synced[2],
                                write_gray_synced[2] ^ write_gray_synced[1],
                                write_gray_synced[2] ^ write_gray_synced[1] ^ write_gray_synced[0]};
  assign fifo_nonempty       = write_binary_synced != read_binary;
  assign read_binary_next    = read_binary + 3'd1;

  // Entries are read only after their pointer has passed the synchronizer,
  // so the entry mux is a qualified crossing and not a timed path.
  assign read_word    = entry_word[read_binary];
  assign read_written = entry_written[read_binary];
  assign read_marker  = read_word[WORD_BITS-1];

  assign expected_slot = (fifo_slot == SLOT_BITS'(SLOTS - 1)) ? '0 : fifo_slot + SLOT_BITS'(1);

  always_ff @(posedge bclk or negedge bclk_rst_n) begin
    if (!bclk_rst_n) begin
      read_binary               <= '0;
      started                   <= 1'b0;
      aligned                   <= 1'b0;
      fifo_valid                <= 1'b0;
      fifo_slot                 <= '0;
      sample_marker_error_pulse <= 1'b0;
      sample_gap_pulse          <= 1'b0;
    end else if (!writer_running) begin
      read_binary               <= '0;
      started                   <= 1'b0;
      aligned                   <= 1'b0;
      fifo_valid                <= 1'b0;
      fifo_slot                 <= '0;
      sample_marker_error_pulse <= 1'b0;
      sample_gap_pulse          <= 1'b0;
    end else if (fifo_nonempty) begin
      read_binary               <= read_binary_next;
      started                   <= 1'b1;
      sample_gap_pulse          <= 1'b0;
      if (!read_written) begin
        fifo_valid                <= 1'b0;
        sample_marker_error_pulse <= 1'b0;
      end else if (read_marker) begin
        aligned                   <= 1'b1;
        fifo_valid                <= 1'b1;
        fifo_slot                 <= '0;
        sample_marker_error_pulse <= aligned && expected_slot != '0;
      end else begin
        fifo_valid                <= aligned;
        fifo_slot                 <= expected_slot;
        sample_marker_error_pulse <= aligned && expected_slot == '0;
      end
    end else begin
      fifo_valid                <= 1'b0;
      sample_marker_error_pulse <= 1'b0;
      sample_gap_pulse          <= started;
    end
  end

  always_ff @(posedge bclk) begin
    if (fifo_nonempty) begin
      fifo_data         <= read_word[DATA_BITS-1:0];
      fifo_sample_valid <= read_word[DATA_BITS];
    end
  end

endmodule
