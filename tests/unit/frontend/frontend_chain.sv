// ============================================================================
// frontend_chain.sv : front-end units wired as in the block
// ============================================================================

module frontend_chain
  import ipm_pkg::*;
  import fe_pkg::*;
#(
  parameter int CONTEXTS = 48
) (
  input  logic                    adc_clk,
  input  logic                    adc_rst_n,
  input  logic                    bclk,
  input  logic                    bclk_rst_n,
  input  logic [79:0]             sample_data,
  input  logic                    sample_valid,
  input  logic                    sample_marker,
  input  logic                    turn_marker,
  input  logic                    injection_trigger,
  output logic                    injection_veto,
  input  logic                    cfg_enable,
  input  logic                    cfg_trigger_gate,
  input  logic                    cfg_fit_enable,
  input  logic [13:0]             cfg_threshold,
  input  logic [8:0]              cfg_veto_turns,
  input  logic [23:0]             cfg_template_q,
  input  logic [23:0]             cfg_template_d,
  input  logic                    fill_req_valid,
  input  logic                    fill_req_write,
  input  logic [8:0]              fill_req_slot,
  input  logic [15:0]             fill_req_wdata,
  input  logic [1:0]              fill_req_wstrb,
  output logic                    fill_rsp_pulse,
  output logic [31:0]             fill_rsp_rdata,
  output logic                    sweep_busy,
  output logic [8:0]              slot_now,
  output logic                    turn_start_pulse,
  output logic [8:0]              pb_slot,
  output logic [1:0]              pb_turn,
  output logic                    pb_write_enable,
  output logic [7:0]              pb_write_address,
  output logic [31:0]             pb_write_data,
  input  logic [5:0]              ctx_query_index,
  output logic [2:0]              ctx_query_state,
  output logic [8:0]              ctx_query_slot,
  output logic [1:0]              ctx_query_first_bank,
  output logic [9:0]              ctx_query_count,
  output logic                    ctx_query_reinjected,
  input  logic                    ctx_cmd_valid,
  input  logic [5:0]              ctx_cmd_index,
  input  logic [1:0]              ctx_cmd_op,
  input  logic [5:0]              ctx_view_index,
  output logic [31:0]             ctx_view_data,
  output logic [6:0]              ctx_active_count,
  output logic                    injection_pulse,
  output logic                    alloc_fail_pulse,
  output logic                    decision_late_pulse,
  output logic                    turn_early_pulse,
  output logic                    turn_missing_pulse,
  output logic                    sample_marker_error_pulse,
  output logic                    sample_gap_pulse,
  output logic                    slot_estimated_pulse
);

  logic [1:0]                   turn_now;
  logic                         turn_locked;
  logic                         fifo_valid;
  logic [79:0]                  fifo_data;
  logic                         fifo_sample_valid;
  logic [SLOT_BITS-1:0]         fifo_slot;
  logic [SLOT_BITS-1:0]         lookup_slot;
  logic                         estimate_present;
  logic                         estimate_sample_valid;
  logic signed [SUM_BITS-1:0]   estimate_charge;
  logic signed [SUM_BITS-1:0]   estimate_derivative;
  logic signed [PHASE_BITS-1:0] phase;
  logic [CONTEXT_BITS-1:0]      det_query_index;
  logic [2:0]                   det_query_state;
  logic [SLOT_BITS-1:0]         det_query_slot;
  logic [CONTEXT_BITS-1:0]      pb_query_index;
  logic [2:0]                   pb_query_state;
  logic [SLOT_BITS-1:0]         pb_query_slot;
  logic                         alloc_valid;
  logic [SLOT_BITS-1:0]         alloc_slot;
  logic [CONTEXT_BITS-1:0]      alloc_index;
  logic                         alloc_available;
  logic                         reinject_valid;
  logic [CONTEXT_BITS-1:0]      reinject_index;
  logic                         prime_valid;
  logic [CONTEXT_BITS-1:0]      prime_index;
  logic [1:0]                   prime_bank;

  timebase u_timebase (
    .clk                (bclk),
    .rst_n              (bclk_rst_n),
    .turn_marker        (turn_marker),
    .slot_now           (slot_now),
    .turn_now           (turn_now),
    .turn_locked        (turn_locked),
    .turn_start_pulse   (turn_start_pulse),
    .turn_early_pulse   (turn_early_pulse),
    .turn_missing_pulse (turn_missing_pulse),
    .pb_slot            (pb_slot),
    .pb_turn            (pb_turn)
  );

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

  slot_estimator u_slot_estimator (
    .clk                   (bclk),
    .rst_n                 (bclk_rst_n),
    .scan_en               (1'b0),
    .fifo_valid            (fifo_valid),
    .fifo_data             (fifo_data),
    .fifo_sample_valid     (fifo_sample_valid),
    .fifo_slot             (fifo_slot),
    .cfg_template_q        (cfg_template_q),
    .cfg_template_d        (cfg_template_d),
    .lookup_slot           (lookup_slot),
    .estimate_present      (estimate_present),
    .estimate_sample_valid (estimate_sample_valid),
    .estimate_charge       (estimate_charge),
    .estimate_derivative   (estimate_derivative),
    .slot_estimated_pulse  (slot_estimated_pulse)
  );

  phase_divider u_phase_divider (
    .clk        (bclk),
    .charge     (estimate_charge),
    .derivative (estimate_derivative),
    .phase      (phase)
  );

  injection_detector u_injection_detector (
    .clk                   (bclk),
    .rst_n                 (bclk_rst_n),
    .scan_en               (1'b0),
    .slot_now              (slot_now),
    .turn_now              (turn_now),
    .turn_locked           (turn_locked),
    .injection_trigger     (injection_trigger),
    .injection_veto        (injection_veto),
    .cfg_enable            (cfg_enable),
    .cfg_trigger_gate      (cfg_trigger_gate),
    .cfg_fit_enable        (cfg_fit_enable),
    .cfg_threshold         (cfg_threshold),
    .cfg_veto_turns        (cfg_veto_turns),
    .fill_req_valid        (fill_req_valid),
    .fill_req_write        (fill_req_write),
    .fill_req_slot         (fill_req_slot),
    .fill_req_wdata        (fill_req_wdata),
    .fill_req_wstrb        (fill_req_wstrb),
    .fill_rsp_pulse        (fill_rsp_pulse),
    .fill_rsp_rdata        (fill_rsp_rdata),
    .sweep_busy            (sweep_busy),
    .lookup_slot           (lookup_slot),
    .estimate_present      (estimate_present),
    .estimate_sample_valid (estimate_sample_valid),
    .estimate_charge       (estimate_charge),
    .phase                 (phase),
    .det_query_index       (det_query_index),
    .det_query_state       (det_query_state),
    .det_query_slot        (det_query_slot),
    .pb_query_index        (pb_query_index),
    .pb_query_state        (pb_query_state),
    .pb_query_slot         (pb_query_slot),
    .alloc_valid           (alloc_valid),
    .alloc_slot            (alloc_slot),
    .alloc_index           (alloc_index),
    .alloc_available       (alloc_available),
    .reinject_valid        (reinject_valid),
    .reinject_index        (reinject_index),
    .prime_valid           (prime_valid),
    .prime_index           (prime_index),
    .prime_bank            (prime_bank),
    .pb_write_enable       (pb_write_enable),
    .pb_write_address      (pb_write_address),
    .pb_write_data         (pb_write_data),
    .injection_pulse       (injection_pulse),
    .alloc_fail_pulse      (alloc_fail_pulse),
    .decision_late_pulse   (decision_late_pulse)
  );

  context_table #(
    .CONTEXTS (CONTEXTS)
  ) u_context_table (
    .clk                  (bclk),
    .rst_n                (bclk_rst_n),
    .scan_en              (1'b0),
    .det_query_index      (det_query_index),
    .det_query_state      (det_query_state),
    .det_query_slot       (det_query_slot),
    .pb_query_index       (pb_query_index),
    .pb_query_state       (pb_query_state),
    .pb_query_slot        (pb_query_slot),
    .alloc_valid          (alloc_valid),
    .alloc_slot           (alloc_slot),
    .alloc_index          (alloc_index),
    .alloc_available      (alloc_available),
    .reinject_valid       (reinject_valid),
    .reinject_index       (reinject_index),
    .prime_valid          (prime_valid),
    .prime_index          (prime_index),
    .prime_bank           (prime_bank),
    .ctx_query_index      (ctx_query_index),
    .ctx_query_state      (ctx_query_state),
    .ctx_query_slot       (ctx_query_slot),
    .ctx_query_first_bank (ctx_query_first_bank),
    .ctx_query_count      (ctx_query_count),
    .ctx_query_reinjected (ctx_query_reinjected),
    .ctx_cmd_valid        (ctx_cmd_valid),
    .ctx_cmd_index        (ctx_cmd_index),
    .ctx_cmd_op           (ctx_cmd_op),
    .ctx_view_index       (ctx_view_index),
    .ctx_view_data        (ctx_view_data),
    .ctx_active_count     (ctx_active_count)
  );

endmodule
