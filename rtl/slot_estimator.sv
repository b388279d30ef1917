// ============================================================================
// slot_estimator.sv : charge and derivative projections per slot
// ============================================================================

module slot_estimator
  import ipm_pkg::*;
  import fe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           fifo_valid,
  input  logic [SAMPLES*SAMPLE_BITS-1:0] fifo_data,
  input  logic                           fifo_sample_valid,
  input  logic [SLOT_BITS-1:0]           fifo_slot,
  input  logic [SAMPLES*COEFF_BITS-1:0]  cfg_template_q,
  input  logic [SAMPLES*COEFF_BITS-1:0]  cfg_template_d,
  input  logic [SLOT_BITS-1:0]           lookup_slot,
  output logic                           estimate_present,
  output logic                           estimate_sample_valid,
  output logic signed [SUM_BITS-1:0]     estimate_charge,
  output logic signed [SUM_BITS-1:0]     estimate_derivative,
  output logic                           slot_estimated_pulse
);

  localparam int TERM_BITS = SAMPLE_BITS + 2;
  localparam int PAIR_BITS = TERM_BITS + 1;
  localparam int PAIRS     = SAMPLES / 2;
  localparam int ENTRIES   = 4;

  // Coefficients -3 and -4 are not in the template set and select no sample.
  function automatic logic signed [TERM_BITS-1:0] weigh(
    input logic [COEFF_BITS-1:0]         code,
    input logic signed [SAMPLE_BITS-1:0] sample
  );
    logic signed [TERM_BITS-1:0] wide;
    wide = TERM_BITS'(sample);
    case (code)
      3'd1:    weigh = wide;
      3'd2:    weigh = wide <<< 1;
      3'd7:    weigh = -wide;
      3'd6:    weigh = -(wide <<< 1);
      default: weigh = '0;
    endcase
  endfunction

  // ==========================================================================
  // Stage 1: weighted pairs
  // ==========================================================================

  logic signed [PAIR_BITS-1:0] pair_charge     [PAIRS];
  logic signed [PAIR_BITS-1:0] pair_derivative [PAIRS];
  logic                        stage1_valid;
  logic                        stage1_sample_valid;
  logic [SLOT_BITS-1:0]        stage1_slot;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_charge[p] <=
        PAIR_BITS'(weigh(cfg_template_q[6*p +: 3], fifo_data[20*p +: 10])) +
        PAIR_BITS'(weigh(cfg_template_q[6*p+3 +: 3], fifo_data[20*p+10 +: 10]));
      pair_derivative[p] <=
        PAIR_BITS'(weigh(cfg_template_d[6*p +: 3], fifo_data[20*p +: 10])) +
        PAIR_BITS'(weigh(cfg_template_d[6*p+3 +: 3], fifo_data[20*p+10 +: 10]));
    end
    stage1_sample_valid <= fifo_sample_valid;
    stage1_slot         <= fifo_slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= fifo_valid;
    end
  end

  // ==========================================================================
  // Stage 2: sums into the slot buffer
  // ==========================================================================

  logic signed [SUM_BITS-1:0] sum_charge;
  logic signed [SUM_BITS-1:0] sum_derivative;
  logic [1:0]                 write_index;
  logic [1:0]                 read_index;

  // The entries are packed, because each is written on its own gated clock,
  // and synthesis cannot map an unpacked array as one memory with four write
  // clocks.
  logic [ENTRIES-1:0]                entry_valid;
  logic [ENTRIES-1:0][SLOT_BITS-1:0] entry_slot;
  logic [ENTRIES-1:0]                entry_sample_valid;
  logic [ENTRIES-1:0][SUM_BITS-1:0]  entry_charge;
  logic [ENTRIES-1:0][SUM_BITS-1:0]  entry_derivative;

  assign sum_charge     = SUM_BITS'(pair_charge[0]) + SUM_BITS'(pair_charge[1]) +
                          SUM_BITS'(pair_charge[2]) + SUM_BITS'(pair_charge[3]);
  assign sum_derivative = SUM_BITS'(pair_derivative[0]) + SUM_BITS'(pair_derivative[1]) +
                          SUM_BITS'(pair_derivative[2]) + SUM_BITS'(pair_derivative[3]);
  assign write_index    = stage1_slot[1:0];
  assign read_index     = lookup_slot[1:0];

  // One clock gate per entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = stage1_valid && write_index == 2'(e);

    ipm_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_slot[e]         <= stage1_slot;
      entry_sample_valid[e] <= stage1_sample_valid;
      entry_charge[e]       <= sum_charge;
      entry_derivative[e]   <= sum_derivative;
    end
  end

  // An entry is consumed by its lookup, so a word that stops arriving is
  // never taken for the same slot one turn later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid          <= '0;
      slot_estimated_pulse <= 1'b0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (stage1_valid && write_index == 2'(e)) begin
          entry_valid[e] <= 1'b1;
        end else if (estimate_present && read_index == 2'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
      slot_estimated_pulse <= estimate_present && estimate_sample_valid;
    end
  end

  // ==========================================================================
  // Lookup on the slot timeline
  // ==========================================================================

  assign estimate_present      = entry_valid[read_index] && entry_slot[read_index] == lookup_slot;
  assign estimate_sample_valid = entry_sample_valid[read_index];
  assign estimate_charge       = entry_charge[read_index];
  assign estimate_derivative   = entry_derivative[read_index];

endmodule
