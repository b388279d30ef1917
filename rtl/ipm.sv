// ============================================================================
// ipm.sv : injection phase monitor, top level
// ============================================================================

module ipm
  import ipm_pkg::*;
  import fe_pkg::*;
#(
  parameter int CONTEXTS = 32
) (
  input  logic        bclk,
  input  logic        aclk,
  input  logic        adc_clk,
  input  logic        dclk,
  input  logic        scan_clk,

  input  logic        bclk_rst_n,
  input  logic        aclk_rst_n,
  input  logic        adc_rst_n,
  input  logic        dclk_rst_n,

  input  logic [79:0] sample_data,
  input  logic        sample_valid,
  input  logic        sample_marker,

  input  logic        turn_marker,
  input  logic        injection_trigger,
  output logic        injection_veto,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic [31:0] readout_data,
  output logic        readout_valid,
  output logic        readout_last,
  input  logic        readout_ready,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Clock roots
  // ==========================================================================

  logic bclk_root;
  logic aclk_root;
  logic adc_clk_root;
  logic dclk_root;

  ipm_clock_mux u_bclk_mux (
    .clk_func  (bclk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (bclk_root)
  );

  ipm_clock_mux u_aclk_mux (
    .clk_func  (aclk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (aclk_root)
  );

  ipm_clock_mux u_adc_clk_mux (
    .clk_func  (adc_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (adc_clk_root)
  );

  ipm_clock_mux u_dclk_mux (
    .clk_func  (dclk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (dclk_root)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic bclk_rst_sync_n;
  logic bclk_rst_early_n;
  logic aclk_rst_sync_n;
  logic adc_rst_sync_n;
  logic dclk_rst_sync_n;

  // Three more stages on bclk warn the AXI port in aclk at least one aclk
  // cycle, and one bclk edge more, before the bclk reset takes effect.
  ipm_reset_sync #(
    .ASYNC_ASSERT (1'b0),
    .STAGES       (5)
  ) u_bclk_reset (
    .clk         (bclk_root),
    .rst_port_n  (bclk_rst_n),
    .test_mode   (test_mode),
    .rst_n       (bclk_rst_sync_n),
    .rst_early_n (bclk_rst_early_n)
  );

  ipm_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_aclk_reset (
    .clk         (aclk_root),
    .rst_port_n  (aclk_rst_n),
    .test_mode   (test_mode),
    .rst_n       (aclk_rst_sync_n),
    .rst_early_n ()
  );

  ipm_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_adc_reset (
    .clk         (adc_clk_root),
    .rst_port_n  (adc_rst_n),
    .test_mode   (test_mode),
    .rst_n       (adc_rst_sync_n),
    .rst_early_n ()
  );

  ipm_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_dclk_reset (
    .clk         (dclk_root),
    .rst_port_n  (dclk_rst_n),
    .test_mode   (test_mode),
    .rst_n       (dclk_rst_sync_n),
    .rst_early_n ()
  );

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  // Timebase
  logic [SLOT_BITS-1:0]           slot_now;
  logic [1:0]                     turn_now;
  logic                           turn_start_pulse;
  logic                           turn_realign_pulse;
  logic                           turn_locked;
  logic                           turn_early_pulse;
  logic                           turn_missing_pulse;
  logic [SLOT_BITS-1:0]           pb_slot;
  logic [1:0]                     pb_turn;

  // Sample FIFO output
  logic                           fifo_valid;
  logic [SAMPLES*SAMPLE_BITS-1:0] fifo_data;
  logic                           fifo_sample_valid;
  logic [SLOT_BITS-1:0]           fifo_slot;
  logic                           sample_marker_error_pulse;
  logic                           sample_gap_pulse;

  // Estimates
  logic [SLOT_BITS-1:0]           lookup_slot;
  logic                           estimate_present;
  logic                           estimate_sample_valid;
  logic signed [SUM_BITS-1:0]     estimate_charge;
  logic signed [SUM_BITS-1:0]     estimate_derivative;
  logic                           slot_estimated_pulse;
  logic signed [PHASE_BITS-1:0]   divider_phase;

  // Configuration
  logic                           cfg_enable;
  logic                           cfg_trigger_gate;
  logic                           cfg_fit_enable;
  logic [13:0]                    cfg_threshold;
  logic [8:0]                     cfg_veto_turns;
  logic [23:0]                    cfg_template_q;
  logic [23:0]                    cfg_template_d;
  logic [9:0]                     cfg_window_turns;
  logic [7:0]                     cfg_fit_config;
  logic                           cfg_veto_force;
  logic                           cfg_veto_mask;

  // Fill-pattern access
  logic                           fill_req_valid;
  logic                           fill_req_write;
  logic [8:0]                     fill_req_slot;
  logic [15:0]                    fill_req_wdata;
  logic [1:0]                     fill_req_wstrb;
  logic                           fill_rsp_pulse;
  logic [31:0]                    fill_rsp_rdata;
  logic                           sweep_busy;

  // Detector status
  logic                           injection_pulse;
  logic [13:0]                    injection_charge;
  logic                           alloc_fail_pulse;
  logic                           decision_late_pulse;

  // Context table
  logic [CONTEXT_BITS-1:0]        det_query_index;
  logic [2:0]                     det_query_state;
  logic [SLOT_BITS-1:0]           det_query_slot;
  logic [CONTEXT_BITS-1:0]        pb_query_index;
  logic [2:0]                     pb_query_state;
  logic [SLOT_BITS-1:0]           pb_query_slot;
  logic                           alloc_valid;
  logic [SLOT_BITS-1:0]           alloc_slot;
  logic [CONTEXT_BITS-1:0]        alloc_index;
  logic                           alloc_available;
  logic                           reinject_valid;
  logic [CONTEXT_BITS-1:0]        reinject_index;
  logic                           prime_valid;
  logic [CONTEXT_BITS-1:0]        prime_index;
  logic [1:0]                     prime_bank;
  logic [CONTEXT_BITS-1:0]        ctx_query_index;
  logic [2:0]                     ctx_query_state;
  logic [SLOT_BITS-1:0]           ctx_query_slot;
  logic [1:0]                     ctx_query_first_bank;
  logic [9:0]                     ctx_query_count;
  logic                           ctx_query_reinjected;
  logic                           ctx_cmd_valid;
  logic [CONTEXT_BITS-1:0]        ctx_cmd_index;
  logic [1:0]                     ctx_cmd_op;
  logic [CONTEXT_BITS-1:0]        ctx_view_index;
  logic [31:0]                    ctx_view_data;
  logic [6:0]                     ctx_active_count;

  // Phase buffer
  logic                           pb_write_enable;
  logic [7:0]                     pb_write_address;
  logic [31:0]                    pb_write_data;
  logic                           pb_read_enable;
  logic [7:0]                     pb_read_address;
  logic [31:0]                    pb_read_data;

  // Result FIFO
  logic                           res_write_valid;
  logic                           res_write_first;
  logic [31:0]                    res_write_data;
  logic                           res_record_space;
  logic                           record_written_pulse;
  logic                           record_dropped_pulse;
  logic                           update_made_pulse;
  logic                           update_due_pulse;
  logic                           out_valid;
  logic [31:0]                    out_data;
  logic                           out_first;
  logic                           out_ready;

  // ==========================================================================
  // Front end
  // ==========================================================================

  timebase u_timebase (
    .clk                (bclk_root),
    .rst_n              (bclk_rst_sync_n),
    .turn_marker        (turn_marker),
    .slot_now           (slot_now),
    .turn_now           (turn_now),
    .turn_start_pulse   (turn_start_pulse),
    .turn_realign_pulse (turn_realign_pulse),
    .turn_locked        (turn_locked),
    .turn_early_pulse   (turn_early_pulse),
    .turn_missing_pulse (turn_missing_pulse),
    .pb_slot            (pb_slot),
    .pb_turn            (pb_turn)
  );

  sample_input u_sample_input (
    .adc_clk                   (adc_clk_root),
    .adc_rst_n                 (adc_rst_sync_n),
    .bclk                      (bclk_root),
    .bclk_rst_n                (bclk_rst_sync_n),
    .scan_en                   (scan_en),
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
    .clk                   (bclk_root),
    .rst_n                 (bclk_rst_sync_n),
    .scan_en               (scan_en),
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
    .clk        (bclk_root),
    .charge     (estimate_charge),
    .derivative (estimate_derivative),
    .phase      (divider_phase)
  );

  injection_detector u_injection_detector (
    .clk                   (bclk_root),
    .rst_n                 (bclk_rst_sync_n),
    .scan_en               (scan_en),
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
    .cfg_veto_force        (cfg_veto_force),
    .cfg_veto_mask         (cfg_veto_mask),
    .lookup_slot           (lookup_slot),
    .estimate_present      (estimate_present),
    .estimate_sample_valid (estimate_sample_valid),
    .estimate_charge       (estimate_charge),
    .phase                 (divider_phase),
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
    .fill_req_valid        (fill_req_valid),
    .fill_req_write        (fill_req_write),
    .fill_req_slot         (fill_req_slot),
    .fill_req_wdata        (fill_req_wdata),
    .fill_req_wstrb        (fill_req_wstrb),
    .fill_rsp_pulse        (fill_rsp_pulse),
    .fill_rsp_rdata        (fill_rsp_rdata),
    .sweep_busy            (sweep_busy),
    .injection_pulse       (injection_pulse),
    .injection_charge      (injection_charge),
    .alloc_fail_pulse      (alloc_fail_pulse),
    .decision_late_pulse   (decision_late_pulse)
  );

  context_table #(
    .CONTEXTS (CONTEXTS)
  ) u_context_table (
    .clk                  (bclk_root),
    .rst_n                (bclk_rst_sync_n),
    .scan_en              (scan_en),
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

  // ==========================================================================
  // Phase buffer
  // ==========================================================================

  // A phase reaches the write port 26 cycles after its slot's decision,
  // with the turn of that decision. After a turn_marker re-alignment the
  // frame of the re-aligned count can read the same entry in that cycle,
  // which the bank choice excludes only for a regular count. The macro has
  // no conflict handling, so the write is dropped and the frame reads the
  // entry's old phase (Interface, section 5.5).
  logic pb_write_kept;

  assign pb_write_kept = pb_write_enable && !(pb_read_enable && pb_read_address == pb_write_address);

  ipm_sram_2p256x32 phase_buffer (
    .write_clk     (bclk_root),
    .write_enable  (pb_write_kept),
    .write_address (pb_write_address),
    .write_data    (pb_write_data),
    .read_clk      (bclk_root),
    .read_enable   (pb_read_enable),
    .read_address  (pb_read_address),
    .read_data     (pb_read_data)
  );

  // The macro has no conflict handling between its two ports.
  always_ff @(posedge bclk_root) begin
    if (pb_write_kept && pb_read_enable) begin
      assert (pb_write_address != pb_read_address);
    end
  end

  // ==========================================================================
  // Fit engine
  // ==========================================================================

  fit_engine #(
    .CONTEXTS (CONTEXTS)
  ) u_fit_engine (
    .clk                  (bclk_root),
    .rst_n                (bclk_rst_sync_n),
    .scan_en              (scan_en),
    .pb_slot              (pb_slot),
    .pb_turn              (pb_turn),
    .pb_read_enable       (pb_read_enable),
    .pb_read_address      (pb_read_address),
    .pb_read_data         (pb_read_data),
    .ctx_query_index      (ctx_query_index),
    .ctx_query_state      (ctx_query_state),
    .ctx_query_slot       (ctx_query_slot),
    .ctx_query_first_bank (ctx_query_first_bank),
    .ctx_query_count      (ctx_query_count),
    .ctx_query_reinjected (ctx_query_reinjected),
    .ctx_cmd_valid        (ctx_cmd_valid),
    .ctx_cmd_index        (ctx_cmd_index),
    .ctx_cmd_op           (ctx_cmd_op),
    .cfg_window_turns     (cfg_window_turns),
    .cfg_fit_config       (cfg_fit_config),
    .res_write_valid      (res_write_valid),
    .res_write_first      (res_write_first),
    .res_write_data       (res_write_data),
    .res_record_space     (res_record_space),
    .record_written_pulse (record_written_pulse),
    .record_dropped_pulse (record_dropped_pulse),
    .update_made_pulse    (update_made_pulse),
    .update_due_pulse     (update_due_pulse)
  );

  // ==========================================================================
  // Result FIFO and readout
  // ==========================================================================

  result_fifo u_result_fifo (
    .bclk             (bclk_root),
    .bclk_rst_n       (bclk_rst_sync_n),
    .dclk             (dclk_root),
    .dclk_rst_n       (dclk_rst_sync_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .res_write_valid  (res_write_valid),
    .res_write_first  (res_write_first),
    .res_write_data   (res_write_data),
    .res_record_space (res_record_space),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_first        (out_first),
    .out_ready        (out_ready)
  );

  // The readout is reset by dclk alone, so that a word on the stream stays
  // there through a bclk reset until it is taken.
  readout u_readout (
    .clk           (dclk_root),
    .rst_n         (dclk_rst_sync_n),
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
  // Registers
  // ==========================================================================

  axi_registers #(
    .CONTEXTS (CONTEXTS)
  ) u_axi_registers (
    .aclk                      (aclk_root),
    .aclk_rst_n                (aclk_rst_sync_n),
    .aclk_rst_port_n           (aclk_rst_n),
    .bclk                      (bclk_root),
    .bclk_rst_n                (bclk_rst_sync_n),
    .bclk_rst_early_n          (bclk_rst_early_n),
    .scan_en                   (scan_en),
    .s_axi_awaddr              (s_axi_awaddr),
    .s_axi_awvalid             (s_axi_awvalid),
    .s_axi_awready             (s_axi_awready),
    .s_axi_wdata               (s_axi_wdata),
    .s_axi_wstrb               (s_axi_wstrb),
    .s_axi_wvalid              (s_axi_wvalid),
    .s_axi_wready              (s_axi_wready),
    .s_axi_bresp               (s_axi_bresp),
    .s_axi_bvalid              (s_axi_bvalid),
    .s_axi_bready              (s_axi_bready),
    .s_axi_araddr              (s_axi_araddr),
    .s_axi_arvalid             (s_axi_arvalid),
    .s_axi_arready             (s_axi_arready),
    .s_axi_rdata               (s_axi_rdata),
    .s_axi_rresp               (s_axi_rresp),
    .s_axi_rvalid              (s_axi_rvalid),
    .s_axi_rready              (s_axi_rready),
    .turn_start_pulse          (turn_start_pulse),
    .turn_realign_pulse        (turn_realign_pulse),
    .cfg_enable                (cfg_enable),
    .cfg_trigger_gate          (cfg_trigger_gate),
    .cfg_fit_enable            (cfg_fit_enable),
    .cfg_threshold             (cfg_threshold),
    .cfg_veto_turns            (cfg_veto_turns),
    .cfg_template_q            (cfg_template_q),
    .cfg_template_d            (cfg_template_d),
    .cfg_window_turns          (cfg_window_turns),
    .cfg_fit_config            (cfg_fit_config),
    .cfg_veto_force            (cfg_veto_force),
    .cfg_veto_mask             (cfg_veto_mask),
    .fill_req_valid            (fill_req_valid),
    .fill_req_write            (fill_req_write),
    .fill_req_slot             (fill_req_slot),
    .fill_req_wdata            (fill_req_wdata),
    .fill_req_wstrb            (fill_req_wstrb),
    .fill_rsp_pulse            (fill_rsp_pulse),
    .fill_rsp_rdata            (fill_rsp_rdata),
    .sweep_busy                (sweep_busy),
    .injection_pulse           (injection_pulse),
    .injection_slot            (alloc_slot),
    .injection_charge          (injection_charge),
    .alloc_fail_pulse          (alloc_fail_pulse),
    .decision_late_pulse       (decision_late_pulse),
    .turn_early_pulse          (turn_early_pulse),
    .turn_missing_pulse        (turn_missing_pulse),
    .sample_marker_error_pulse (sample_marker_error_pulse),
    .sample_gap_pulse          (sample_gap_pulse),
    .slot_estimated_pulse      (slot_estimated_pulse),
    .record_written_pulse      (record_written_pulse),
    .record_dropped_pulse      (record_dropped_pulse),
    .update_made_pulse         (update_made_pulse),
    .update_due_pulse          (update_due_pulse),
    .ctx_view_index            (ctx_view_index),
    .ctx_view_data             (ctx_view_data),
    .ctx_active_count          (ctx_active_count)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after synthesis, which rewires these ports.
  assign scan_out = 8'd0;

endmodule
