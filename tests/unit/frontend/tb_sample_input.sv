// ============================================================================
// tb_sample_input.sv : sample FIFO over adc_clk phases and resets
// ============================================================================

`timescale 1ns / 1ps

module tb_sample_input;
  import ipm_pkg::*;

  localparam real PERIOD = 8.005;

  logic                 bclk = 1'b0;
  logic                 adc_clk = 1'b0;
  logic                 bclk_rst_n = 1'b0;
  logic                 adc_rst_n = 1'b0;
  logic [79:0]          sample_data = '0;
  logic                 sample_valid = 1'b0;
  logic                 sample_marker = 1'b0;
  logic                 fifo_valid;
  logic [79:0]          fifo_data;
  logic                 fifo_sample_valid;
  logic [SLOT_BITS-1:0] fifo_slot;
  logic                 sample_marker_error_pulse;
  logic                 sample_gap_pulse;

  sample_input u_sample_input (
    .adc_clk                   (adc_clk),
    .adc_rst_n                 (adc_rst_n),
    .bclk                      (bclk),
    .bclk_rst_n                (bclk_rst_n),
    .scan_en                   (1'b0),
    .sample_data               (sample_data),
    .sample_valid              (sample_valid),
    .sample_marker             (sample_marker),
    .fifo_valid                (fifo_valid),
    .fifo_data                 (fifo_data),
    .fifo_sample_valid         (fifo_sample_valid),
    .fifo_slot                 (fifo_slot),
    .sample_marker_error_pulse (sample_marker_error_pulse),
    .sample_gap_pulse          (sample_gap_pulse)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real adc_offset = 1.0;
  real adc_stretch = 0.0;
  real adc_shift = 0.0;

  always #(PERIOD / 2) bclk = ~bclk;

  initial begin
    real shift;
    #(adc_offset);
    forever begin
      adc_clk = 1'b1;
      #(PERIOD / 2);
      adc_clk = 1'b0;
      shift = adc_shift;
      adc_shift = 0.0;
      #(PERIOD / 2 + adc_stretch + shift);
    end
  end

  realtime bclk_edge_time = 0.0;
  realtime measured_phase = 0.0;

  always @(posedge bclk) bclk_edge_time = $realtime;
  always @(posedge adc_clk) measured_phase = $realtime - bclk_edge_time;

  // --------------------------------------------------------------------------
  // Source: the word of edge E_n carries n and its slot
  // --------------------------------------------------------------------------
  int  edge_count = 0;
  int  marker_base = 3;
  int  skip_marker_edge = -1;
  int  early_marker_edge = -1;

  function automatic int slot_of(int edge_index);
    return ((edge_index - marker_base) % SLOTS + SLOTS) % SLOTS;
  endfunction

  function automatic int next_marker_edge(int edge_index);
    return edge_index + SLOTS - slot_of(edge_index);
  endfunction

  always @(posedge bclk) begin
    edge_count <= edge_count + 1;
    #0.01;
    sample_data   = {16'(slot_of(edge_count)), 32'(edge_count * 7 + 1), 32'(edge_count)};
    sample_valid  = edge_count[2] ^ edge_count[4];
    sample_marker = (slot_of(edge_count) == 0 && edge_count != skip_marker_edge) ||
                    edge_count == early_marker_edge;
  end

  // --------------------------------------------------------------------------
  // Checks at every bclk edge
  // --------------------------------------------------------------------------
  int  errors = 0;
  int  words = 0;
  int  last_edge = -1;
  int  marker_errors = 0;
  int  gaps = 0;
  int  lag_low = 99;
  int  lag_high = 0;
  bit  expect_realign = 1'b0;
  bit  checking = 1'b0;

  always @(negedge bclk) begin
    if (sample_marker_error_pulse) marker_errors++;
    if (sample_gap_pulse) gaps++;
    if (checking && fifo_valid) begin
      int source;
      int lag;
      source = int'(fifo_data[31:0]);
      lag    = edge_count - source;
      if (fifo_data[63:32] != 32'(source * 7 + 1)) begin
        $display("FAIL %0t: corrupted word from edge %0d", $time, source);
        errors++;
      end
      if (lag < 4 || lag > 5) begin
        $display("FAIL %0t: word of edge %0d read with lag %0d", $time, source, lag);
        errors++;
      end
      if (last_edge >= 0 && source != last_edge + 1) begin
        $display("FAIL %0t: word of edge %0d follows %0d", $time, source, last_edge);
        errors++;
      end
      if (!expect_realign && fifo_slot != SLOT_BITS'(slot_of(source))) begin
        $display("FAIL %0t: slot %0d for edge %0d, expected %0d", $time, fifo_slot, source,
                 slot_of(source));
        errors++;
      end
      if (fifo_sample_valid != (source[2] ^ source[4])) begin
        $display("FAIL %0t: sample_valid of edge %0d", $time, source);
        errors++;
      end
      if (lag < lag_low) lag_low = lag;
      if (lag > lag_high) lag_high = lag;
      last_edge = source;
      words++;
    end
  end

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  // The adc_clk edge follows the bclk edge by phase ns.
  task automatic restart(input real phase);
    real offset;
    offset = phase + PERIOD / 2;
    bclk_rst_n = 1'b0;
    adc_rst_n  = 1'b0;
    checking   = 1'b0;
    repeat (4) @(posedge bclk);
    adc_shift  = offset - adc_offset;
    while (adc_shift < 0.0) adc_shift += PERIOD;
    adc_offset = offset;
    repeat (4) @(posedge bclk);
    bclk_rst_n = 1'b1;
    adc_rst_n  = 1'b1;
    last_edge  = -1;
    checking   = 1'b1;
  endtask

  task automatic report(input string name, input int minimum_words);
    $display("%-22s (%5.3f)  words %5d  lag %0d..%0d  marker errors %0d  gaps %0d", name, measured_phase, words, lag_low,
             lag_high, marker_errors, gaps);
    if (words < minimum_words) begin
      $display("FAIL %s: only %0d words", name, words);
      errors++;
    end
    words = 0;
    lag_low = 99;
    lag_high = 0;
    marker_errors = 0;
    gaps = 0;
  endtask

  real phases [8] = '{0.3, 1.5, 3.0, 4.5, 6.0, 7.2, 7.9, 8.0};

  initial begin
    // Fixed phases
    foreach (phases[p]) begin
      restart(phases[p]);
      repeat (1000) @(posedge bclk);
      if (marker_errors != 0) errors++;
      report($sformatf("phase %.3f ns", phases[p]), 600);
    end

    // Slow drift across most of the cycle and back
    restart(0.6);
    adc_stretch = 0.01;
    repeat (650) @(posedge bclk);
    adc_stretch = -0.01;
    repeat (650) @(posedge bclk);
    adc_stretch = 0.0;
    repeat (50) @(posedge bclk);
    report("drift 0.6..7.1 ns", 1000);

    // bclk reset alone, words resume at the next marker
    restart(3.3);
    repeat (400) @(posedge bclk);
    bclk_rst_n = 1'b0;
    last_edge  = -1;
    repeat (8) @(posedge bclk);
    bclk_rst_n = 1'b1;
    repeat (700) @(posedge bclk);
    report("bclk reset alone", 600);

    // adc_clk reset alone
    restart(5.1);
    repeat (400) @(posedge bclk);
    @(posedge adc_clk);
    adc_rst_n = 1'b0;
    repeat (6) @(posedge bclk);
    last_edge = -1;
    repeat (2) @(posedge adc_clk);
    adc_rst_n = 1'b1;
    repeat (700) @(posedge bclk);
    report("adc_clk reset alone", 600);

    // Missing and early markers
    restart(2.2);
    skip_marker_edge = next_marker_edge(edge_count) + SLOTS;
    repeat (1000) @(posedge bclk);
    if (marker_errors != 1) begin
      $display("FAIL missing marker: %0d marker errors, expected 1", marker_errors);
      errors++;
    end
    report("missing marker", 600);
    restart(2.2);
    early_marker_edge = next_marker_edge(edge_count) + SLOTS + 100;
    repeat (SLOTS + 120) @(posedge bclk);
    expect_realign = 1'b1;
    repeat (600) @(posedge bclk);
    expect_realign = 1'b0;
    if (marker_errors != 2) begin
      $display("FAIL early marker: %0d marker errors, expected 2", marker_errors);
      errors++;
    end
    report("early marker", 700);

    if (errors == 0) $display("UNIT PASS sample_input");
    else $fatal(1, "UNIT FAIL sample_input: %0d errors", errors);
    $finish;
  end

endmodule
