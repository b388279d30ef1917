// ============================================================================
// injection_detector.sv : fill-pattern check, injection veto, allocation
// ============================================================================

module injection_detector
  import ipm_pkg::*;
  import fe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [SLOT_BITS-1:0]         slot_now,
  input  logic [1:0]                   turn_now,
  input  logic                         turn_locked,
  input  logic                         injection_trigger,
  output logic                         injection_veto,

  input  logic                         cfg_enable,
  input  logic                         cfg_trigger_gate,
  input  logic                         cfg_fit_enable,
  input  logic [FP_REF_BITS-1:0]       cfg_threshold,
  input  logic [FP_VETO_BITS-1:0]      cfg_veto_turns,
  input  logic                         cfg_veto_force,
  input  logic                         cfg_veto_mask,

  input  logic                         fill_req_valid,
  input  logic                         fill_req_write,
  input  logic [SLOT_BITS-1:0]         fill_req_slot,
  input  logic [15:0]                  fill_req_wdata,
  input  logic [1:0]                   fill_req_wstrb,
  output logic                         fill_rsp_pulse,
  output logic [31:0]                  fill_rsp_rdata,
  output logic                         sweep_busy,

  output logic [SLOT_BITS-1:0]         lookup_slot,
  input  logic                         estimate_present,
  input  logic                         estimate_sample_valid,
  input  logic signed [SUM_BITS-1:0]   estimate_charge,
  input  logic signed [PHASE_BITS-1:0] phase,

  output logic [CONTEXT_BITS-1:0]      det_query_index,
  input  logic [2:0]                   det_query_state,
  input  logic [SLOT_BITS-1:0]         det_query_slot,
  output logic [CONTEXT_BITS-1:0]      pb_query_index,
  input  logic [2:0]                   pb_query_state,
  input  logic [SLOT_BITS-1:0]         pb_query_slot,
  output logic                         alloc_valid,
  output logic [SLOT_BITS-1:0]         alloc_slot,
  input  logic [CONTEXT_BITS-1:0]      alloc_index,
  input  logic                         alloc_available,
  output logic                         reinject_valid,
  output logic [CONTEXT_BITS-1:0]      reinject_index,
  output logic                         prime_valid,
  output logic [CONTEXT_BITS-1:0]      prime_index,
  output logic [1:0]                   prime_bank,

  output logic                         pb_write_enable,
  output logic [7:0]                   pb_write_address,
  output logic [31:0]                  pb_write_data,

  output logic                         injection_pulse,
  output logic [FP_REF_BITS-1:0]       injection_charge,
  output logic                         alloc_fail_pulse,
  output logic                         decision_late_pulse
);

  localparam int CARRY_STAGES = PB_WRITE_OFFSET - 1 - DECISION_OFFSET;

  // ==========================================================================
  // Fill-pattern memory
  // ==========================================================================

  logic                 port_a_enable;
  logic [SLOT_BITS-1:0] port_a_address;
  logic [31:0]          port_a_data;
  logic [31:0]          port_a_mask;
  logic                 read_valid;
  logic [SLOT_BITS-1:0] read_slot;
  logic [31:0]          fill_word;

  ipm_sram_2p512x32 fill_pattern (
    .clk           (clk),
    .write_enable  (port_a_enable),
    .write_address (port_a_address),
    .write_data    (port_a_data),
    .write_mask    (port_a_mask),
    .read_enable   (read_valid),
    .read_address  (read_slot),
    .read_data     (fill_word)
  );

  // ==========================================================================
  // Sweep after reset
  // ==========================================================================

  // Passes wait for the first turn marker as well, because slot numbers
  // before it are not those of the sample stream and every lookup would miss.
  // They start with the read of slot 0, since the slots that trail the count
  // at the marker can lie before the sample stream's first slot.

  logic [SLOT_BITS-1:0] sweep_slot;
  logic                 pass_enable;
  logic                 sweep_enable;
  logic                 sweep_clk;

  // The sweep's clock runs from reset to the last slot. It also runs in
  // reset, so that a reset held from power-up starts the sweep even where a
  // simulator sees no reset edge.
  assign sweep_enable = sweep_busy | ~rst_n;

  ipm_clock_gate u_sweep_gate (
    .clk       (clk),
    .enable    (sweep_enable),
    .scan_en   (scan_en),
    .gated_clk (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_slot <= '0;
    end else begin
      sweep_slot <= sweep_slot + SLOT_BITS'(1);
      if (sweep_slot == SLOT_BITS'(SLOTS - 1)) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_enable <= 1'b0;
    end else begin
      pass_enable <= !sweep_busy && turn_locked && (pass_enable || slot_now == SLOT_BITS'(READ_OFFSET - 2));
    end
  end

  // ==========================================================================
  // Read stage, slot s at edge s+5
  // ==========================================================================

  logic [SLOT_BITS:0]   read_difference;
  logic [SLOT_BITS-1:0] read_next;
  logic [1:0]           read_turn;
  logic                 read_in_flight;

  assign read_difference = {1'b0, slot_now} - (SLOT_BITS + 1)'(READ_OFFSET - 1);
  assign read_next       = read_difference[SLOT_BITS] ? read_difference[SLOT_BITS-1:0] + SLOT_BITS'(SLOTS)
                                                      : read_difference[SLOT_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_slot  <= '0;
      read_turn  <= '0;
    end else begin
      read_valid <= pass_enable && !read_in_flight;
      read_slot  <= read_next;
      read_turn  <= read_difference[SLOT_BITS] ? turn_now - 2'd1 : turn_now;
    end
  end

  // ==========================================================================
  // Fill access acceptance, edge s+6
  // ==========================================================================

  // A request is taken only when the read of its own slot has just been
  // issued, so its data and write-back belong to one detector pass.
  typedef enum logic [1:0] {
    FILL_IDLE    = 2'd0,
    FILL_PENDING = 2'd1,
    FILL_DONE    = 2'd2
  } fill_state_t;

  fill_state_t          fill_state;
  logic                 fill_accept;
  logic                 macro_valid;
  logic [SLOT_BITS-1:0] macro_slot;
  logic [1:0]           macro_turn;
  logic                 macro_serve;
  logic                 serve_write;
  logic [15:0]          serve_data;
  logic [1:0]           serve_strobe;

  assign fill_accept = read_valid && fill_state == FILL_IDLE && fill_req_valid && fill_req_slot == read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      macro_slot  <= '0;
      macro_turn  <= '0;
      macro_serve <= 1'b0;
    end else begin
      macro_valid <= read_valid;
      macro_slot  <= read_slot;
      macro_turn  <= read_turn;
      macro_serve <= fill_accept;
    end
  end

  // Accepted request
  logic serve_clk;

  ipm_clock_gate u_serve_gate (
    .clk       (clk),
    .enable    (fill_accept),
    .scan_en   (scan_en),
    .gated_clk (serve_clk)
  );

  always_ff @(posedge serve_clk) begin
    serve_write  <= fill_req_write;
    serve_data   <= fill_req_wdata;
    serve_strobe <= fill_req_wstrb;
  end

  // ==========================================================================
  // Word stage, edge s+7
  // ==========================================================================

  logic                 word_valid;
  logic [1:0]           word_turn;
  logic                 word_serve;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      lookup_slot <= '0;
      word_turn   <= '0;
      word_serve  <= 1'b0;
    end else begin
      word_valid  <= macro_valid;
      lookup_slot <= macro_slot;
      word_turn   <= macro_turn;
      word_serve  <= macro_serve;
    end
  end

  // ==========================================================================
  // Decision, edge s+8
  // ==========================================================================

  logic [FP_REF_BITS-1:0]  word_reference;
  logic                    word_fit_enable;
  logic                    word_armed;
  logic                    word_context_valid;
  logic [CONTEXT_BITS-1:0] word_context;
  logic [FP_VETO_BITS-1:0] word_veto_left;
  logic                    trigger_q;
  logic [SLOT_BITS-1:0]    trigger_window;
  logic                    gate_open;
  logic                    measured;
  logic [FP_REF_BITS-1:0]  charge;
  logic [FP_REF_BITS:0]    charge_limit;
  logic                    above_limit;
  logic                    owned;
  logic                    new_bunch;
  logic                    late;
  logic [FP_VETO_BITS-1:0] veto_left_next;

  assign word_reference     = fill_word[FP_REF_LSB +: FP_REF_BITS];
  assign word_fit_enable    = fill_word[FP_FIT_EN];
  assign word_armed         = fill_word[FP_ARMED];
  assign word_context_valid = fill_word[FP_CTX_VALID];
  assign word_context       = fill_word[FP_CTX_LSB +: CONTEXT_BITS];
  assign word_veto_left     = fill_word[FP_VETO_LSB +: FP_VETO_BITS];
  assign det_query_index    = word_context;

  // Trigger window
  // The window's clock also runs in reset, so that a reset held from
  // power-up reaches it even where a simulator sees no reset edge. The
  // countdown keeps its own condition, because in test mode the reset port
  // can be released at a clock edge that the reset term alone has let
  // through.
  logic window_enable;
  logic window_clk;

  assign window_enable = trigger_q | (trigger_window != '0) | ~rst_n;

  ipm_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_enable),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_q <= 1'b0;
    end else begin
      trigger_q <= injection_trigger;
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_window <= '0;
    end else if (trigger_q) begin
      trigger_window <= SLOT_BITS'(SLOTS);
    end else if (trigger_window != '0) begin
      trigger_window <= trigger_window - SLOT_BITS'(1);
    end
  end

  assign gate_open = !cfg_trigger_gate || trigger_window != '0;

  // Charge comparison
  assign measured     = estimate_present && estimate_sample_valid;
  assign charge       = estimate_charge[SUM_BITS-1] ? '0 : estimate_charge[FP_REF_BITS-1:0];
  assign charge_limit = {1'b0, word_reference} + {1'b0, cfg_threshold};
  assign above_limit  = {1'b0, charge} > charge_limit;

  // Slot rules
  assign owned     = word_context_valid && det_query_state != CTX_FREE && det_query_slot == lookup_slot;
  assign new_bunch = word_valid && cfg_enable && word_armed && measured && above_limit && gate_open &&
                     word_veto_left == '0;
  assign late      = word_valid && cfg_enable && !estimate_present;

  always_comb begin
    if (new_bunch) begin
      veto_left_next = (cfg_veto_turns == '0) ? '0 : cfg_veto_turns - FP_VETO_BITS'(1);
    end else if (word_veto_left != '0) begin
      veto_left_next = word_veto_left - FP_VETO_BITS'(1);
    end else begin
      veto_left_next = '0;
    end
  end

  logic                    decide_valid;
  logic [SLOT_BITS-1:0]    decide_slot;
  logic [31:0]             decide_word;
  logic                    decide_veto;
  logic [FP_VETO_BITS-1:0] decide_veto_left;
  logic                    decide_owned;
  logic                    decide_serve;
  logic                    decide_measured;
  logic [FP_REF_BITS-1:0]  decide_charge;
  logic [1:0]              decide_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid        <= 1'b0;
      decide_veto         <= 1'b0;
      decide_owned        <= 1'b0;
      decide_serve        <= 1'b0;
      alloc_valid         <= 1'b0;
      reinject_valid      <= 1'b0;
      injection_pulse     <= 1'b0;
      decision_late_pulse <= 1'b0;
    end else begin
      decide_valid        <= word_valid;
      decide_veto         <= cfg_enable && word_valid &&
                             (late || word_veto_left != '0 || (new_bunch && cfg_veto_turns != '0));
      decide_owned        <= word_valid && owned;
      decide_serve        <= word_serve;
      alloc_valid         <= new_bunch && word_fit_enable && cfg_fit_enable && !owned;
      reinject_valid      <= new_bunch && owned;
      injection_pulse     <= new_bunch;
      decision_late_pulse <= late;
    end
  end

  always_ff @(posedge clk) begin
    decide_slot      <= lookup_slot;
    decide_turn      <= word_turn;
    decide_word      <= fill_word;
    decide_veto_left <= veto_left_next;
    decide_measured  <= measured;
    decide_charge    <= measured ? charge : '0;
  end

  // Repeated reads
  // A turn_marker that moves the count back can bring a slot round again
  // while its pass is still under way. Its write-back lands four cycles
  // after its read, so a second read would meet that write on the other
  // port, or read the word before it. Such a read is dropped, and the slot
  // keeps the one pass that it has already had.
  assign read_in_flight = (read_valid   && read_slot   == read_next) ||
                          (macro_valid  && macro_slot  == read_next) ||
                          (word_valid   && lookup_slot == read_next) ||
                          (decide_valid && decide_slot == read_next);

  assign alloc_slot       = decide_slot;
  assign injection_charge = decide_charge;
  assign reinject_index = decide_word[FP_CTX_LSB +: CONTEXT_BITS];

  // ==========================================================================
  // Write-back and release, edge s+9
  // ==========================================================================

  // The late outcome is released beside the veto, so that the mask can keep
  // the veto of late slots. The force waits for the sweep after a reset.

  logic [15:0] detector_fields;
  logic [15:0] host_mask;
  logic        fields_changed;
  logic        release_veto;
  logic        release_late;

  always_comb begin
    detector_fields = '0;
    detector_fields[FP_VETO_LSB-16 +: FP_VETO_BITS] = decide_veto_left;
    if (alloc_valid) begin
      detector_fields[FP_CTX_VALID-16]              = alloc_available;
      detector_fields[FP_CTX_LSB-16 +: CONTEXT_BITS] = alloc_available ? alloc_index : '0;
    end else if (decide_owned) begin
      detector_fields[FP_CTX_VALID-16]              = 1'b1;
      detector_fields[FP_CTX_LSB-16 +: CONTEXT_BITS] = decide_word[FP_CTX_LSB +: CONTEXT_BITS];
    end
  end

  assign fields_changed = detector_fields != decide_word[31:16];
  assign host_mask      = (decide_serve && serve_write) ? {{8{serve_strobe[1]}}, {8{serve_strobe[0]}}} : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_a_enable    <= 1'b0;
      release_veto     <= 1'b0;
      release_late     <= 1'b0;
      injection_veto   <= 1'b0;
      alloc_fail_pulse <= 1'b0;
      fill_rsp_pulse   <= 1'b0;
      fill_state       <= FILL_IDLE;
    end else begin
      if (sweep_busy) begin
        port_a_enable <= 1'b1;
      end else begin
        port_a_enable <= decide_valid && (fields_changed || host_mask != '0);
      end
      release_veto     <= decide_veto;
      release_late     <= decision_late_pulse;
      injection_veto   <= (cfg_veto_force && !sweep_busy) || (cfg_veto_mask ? release_late : release_veto);
      alloc_fail_pulse <= alloc_valid && !alloc_available;
      fill_rsp_pulse   <= decide_valid && decide_serve;

      case (fill_state)
        FILL_IDLE:    if (fill_accept) fill_state <= FILL_PENDING;
        FILL_PENDING: if (decide_valid && decide_serve) fill_state <= FILL_DONE;
        default:      if (!fill_req_valid) fill_state <= FILL_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_busy) begin
      port_a_address <= sweep_slot;
      port_a_data    <= '0;
      port_a_mask    <= '1;
    end else begin
      port_a_address <= decide_slot;
      port_a_data    <= {detector_fields, serve_data};
      port_a_mask    <= {16'hFFFF, host_mask};
    end
  end

  // Fill access response
  logic response_enable;
  logic response_clk;

  assign response_enable = decide_valid && decide_serve;

  ipm_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_enable),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    fill_rsp_rdata <= decide_word;
  end

  // The two ports hold different slots in every cycle: the write-back trails
  // the read by four slots, a read of a slot whose pass is under way is
  // dropped, and the first read follows the last sweep write.
  always_ff @(posedge clk) begin
    if (port_a_enable && read_valid) begin
      assert (port_a_address != read_slot);
    end
  end

  // ==========================================================================
  // Phase-buffer write, edge s+W
  // ==========================================================================

  localparam int CARRY_BITS = CONTEXT_BITS + SLOT_BITS + 2 + 1 + FP_REF_BITS;

  logic [CARRY_STAGES-1:0] carry_owned;
  logic [CARRY_BITS-1:0]   carry_data [CARRY_STAGES];
  logic [CONTEXT_BITS-1:0] pb_context;
  logic [SLOT_BITS-1:0]    pb_slot_carried;
  logic [1:0]              pb_turn_carried;
  logic                    pb_measured;
  logic [FP_REF_BITS-1:0]  pb_charge;
  logic                    pb_owner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_owned <= '0;
    end else begin
      carry_owned <= {carry_owned[CARRY_STAGES-2:0], decide_owned};
    end
  end

  always_ff @(posedge clk) begin
    carry_data[0] <= {decide_word[FP_CTX_LSB +: CONTEXT_BITS], decide_slot, decide_turn,
                      decide_measured, decide_charge};
    for (int stage = 1; stage < CARRY_STAGES; stage++) begin
      carry_data[stage] <= carry_data[stage-1];
    end
  end

  assign {pb_context, pb_slot_carried, pb_turn_carried, pb_measured, pb_charge} = carry_data[CARRY_STAGES-1];

  // Ownership is checked again at the write, because the context can have been
  // released or given to another slot while the phase was being divided.
  assign pb_query_index = pb_context;
  assign pb_owner       = carry_owned[CARRY_STAGES-1] &&
                          pb_query_slot == pb_slot_carried &&
                          (pb_query_state == CTX_WAIT_FIRST ||
                           pb_query_state == CTX_PRIMED ||
                           pb_query_state == CTX_FITTING);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_write_enable <= 1'b0;
      prime_valid     <= 1'b0;
    end else begin
      pb_write_enable <= pb_owner;
      prime_valid     <= pb_owner && pb_query_state == CTX_WAIT_FIRST;
    end
  end

  always_ff @(posedge clk) begin
    pb_write_address <= {pb_turn_carried, pb_context};
    pb_write_data    <= {1'b0, pb_measured, pb_charge, pb_measured ? phase : PHASE_BITS'(0)};
    prime_index      <= pb_context;
    prime_bank       <= pb_turn_carried;
  end

endmodule
