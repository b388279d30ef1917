// ============================================================================
// tb_arithmetic.sv : estimator and divider against the model
// ============================================================================

`timescale 1ns / 1ps

module tb_arithmetic;
  import ipm_pkg::*;
  import fe_pkg::*;

  localparam int COUNT        = 2000;
  localparam int LOOKUP_DELAY = 2;
  localparam int PHASE_DELAY  = LOOKUP_DELAY + DIVIDER_LATENCY;

  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         fifo_valid = 1'b0;
  logic [79:0]                  fifo_data = '0;
  logic [SLOT_BITS-1:0]         fifo_slot = '0;
  logic [23:0]                  template_q = '0;
  logic [23:0]                  template_d = '0;
  logic [SLOT_BITS-1:0]         lookup_slot = '0;
  logic                         estimate_present;
  logic                         estimate_sample_valid;
  logic signed [SUM_BITS-1:0]   estimate_charge;
  logic signed [SUM_BITS-1:0]   estimate_derivative;
  logic                         slot_estimated_pulse;
  logic signed [PHASE_BITS-1:0] phase;

  logic [175:0] vectors [COUNT];
  string        folder;
  int           errors = 0;
  int           checked_sums = 0;
  int           checked_phases = 0;

  slot_estimator u_slot_estimator (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .fifo_valid            (fifo_valid),
    .fifo_data             (fifo_data),
    .fifo_sample_valid     (1'b1),
    .fifo_slot             (fifo_slot),
    .cfg_template_q        (template_q),
    .cfg_template_d        (template_d),
    .lookup_slot           (lookup_slot),
    .estimate_present      (estimate_present),
    .estimate_sample_valid (estimate_sample_valid),
    .estimate_charge       (estimate_charge),
    .estimate_derivative   (estimate_derivative),
    .slot_estimated_pulse  (slot_estimated_pulse)
  );

  phase_divider u_phase_divider (
    .clk        (clk),
    .charge     (estimate_charge),
    .derivative (estimate_derivative),
    .phase      (phase)
  );

  always #4.0025 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/front/unit";
    $readmemh({folder, "/arithmetic.hex"}, vectors);

    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < COUNT + PHASE_DELAY + 2; cycle++) begin
      @(negedge clk);

      // Checks
      if (cycle >= LOOKUP_DELAY && cycle - LOOKUP_DELAY < COUNT) begin
        int index;
        index = cycle - LOOKUP_DELAY;
        lookup_slot = SLOT_BITS'(index % SLOTS);
        #0.5;
        if (!estimate_present ||
            estimate_charge != vectors[index][46:32] ||
            estimate_derivative != vectors[index][30:16]) begin
          $display("FAIL sums %0d: present %0d Q %0d D %0d", index, estimate_present,
                   estimate_charge, estimate_derivative);
          errors++;
        end
        checked_sums++;
      end
      if (cycle >= PHASE_DELAY && cycle - PHASE_DELAY < COUNT) begin
        int index;
        index = cycle - PHASE_DELAY;
        if (phase != vectors[index][15:0]) begin
          $display("FAIL phase %0d: %0d expected %0d", index, phase, $signed(vectors[index][15:0]));
          errors++;
        end
        checked_phases++;
      end

      // Stimulus
      if (cycle < COUNT) begin
        fifo_valid = 1'b1;
        template_q = vectors[cycle][175:152];
        template_d = vectors[cycle][151:128];
        fifo_data  = vectors[cycle][127:48];
        fifo_slot  = SLOT_BITS'(cycle % SLOTS);
      end else begin
        fifo_valid = 1'b0;
      end
    end

    $display("arithmetic: %0d sums, %0d phases, %0d errors", checked_sums, checked_phases, errors);
    if (errors == 0) $display("UNIT PASS arithmetic");
    else $fatal(1, "UNIT FAIL arithmetic");
    $finish;
  end

endmodule
