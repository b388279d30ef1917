// ============================================================================
// axi_registers.sv : AXI4-Lite registers, counters and fill-pattern access
// ============================================================================

module axi_registers
  import ipm_pkg::*;
  import fe_pkg::DECISION_OFFSET;
#(
  parameter int CONTEXTS = 48
) (
  input  logic        aclk,
  input  logic        aclk_rst_n,
  input  logic        aclk_rst_port_n,
  input  logic        bclk,
  input  logic        bclk_rst_n,
  input  logic        bclk_rst_early_n,
  input  logic        scan_en,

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

  input  logic        turn_start_pulse,
  input  logic        turn_realign_pulse,
  output logic        cfg_enable,
  output logic        cfg_trigger_gate,
  output logic        cfg_fit_enable,
  output logic [13:0] cfg_threshold,
  output logic [8:0]  cfg_veto_turns,
  output logic [23:0] cfg_template_q,
  output logic [23:0] cfg_template_d,
  output logic [9:0]  cfg_window_turns,
  output logic [7:0]  cfg_fit_config,
  output logic        cfg_veto_force,
  output logic        cfg_veto_mask,

  output logic        fill_req_valid,
  output logic        fill_req_write,
  output logic [8:0]  fill_req_slot,
  output logic [15:0] fill_req_wdata,
  output logic [1:0]  fill_req_wstrb,
  input  logic        fill_rsp_pulse,
  input  logic [31:0] fill_rsp_rdata,
  input  logic        sweep_busy,

  input  logic        injection_pulse,
  input  logic [8:0]  injection_slot,
  input  logic [13:0] injection_charge,
  input  logic        alloc_fail_pulse,
  input  logic        decision_late_pulse,
  input  logic        turn_early_pulse,
  input  logic        turn_missing_pulse,
  input  logic        sample_marker_error_pulse,
  input  logic        sample_gap_pulse,
  input  logic        slot_estimated_pulse,
  input  logic        record_written_pulse,
  input  logic        record_dropped_pulse,
  input  logic        update_made_pulse,
  input  logic        update_due_pulse,

  output logic [5:0]  ctx_view_index,
  input  logic [31:0] ctx_view_data,
  input  logic [6:0]  ctx_active_count
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic [23:0] merge_bytes(logic [23:0] current, logic [23:0] data, logic [2:0] strobe);
    logic [23:0] result;
    for (int i = 0; i < 3; i++) begin
      result[8*i +: 8] = strobe[i] ? data[8*i +: 8] : current[8*i +: 8];
    end
    return result;
  endfunction

  // ==========================================================================
  // Address decode
  // ==========================================================================

  typedef enum logic [1:0] {
    TARGET_REGISTER = 2'd0,
    TARGET_CONTEXT  = 2'd1,
    TARGET_FILL     = 2'd2,
    TARGET_NONE     = 2'd3
  } target_t;

  // Unaligned addresses are unmapped.
  function automatic target_t decode(logic [11:0] address);
    if (address[1:0] != 2'b00) begin
      return TARGET_NONE;
    end
    if (address >= REG_FILL_BASE) begin
      if (address < REG_FILL_BASE + 12'(4 * SLOTS)) begin
        return TARGET_FILL;
      end
      return TARGET_NONE;
    end
    if (address >= REG_CONTEXT_BASE) begin
      if (address < REG_CONTEXT_BASE + 12'(4 * CONTEXTS)) begin
        return TARGET_CONTEXT;
      end
      return TARGET_NONE;
    end
    case (address)
      REG_ID, REG_CTRL, REG_STATUS, REG_THRESHOLD, REG_VETO_TURNS,
      REG_WINDOW_TURNS, REG_TEMPLATE_Q, REG_TEMPLATE_D, REG_FIT_CONFIG,
      REG_CONTEXTS, REG_CNT_INJECTIONS, REG_CNT_ALLOC_FAIL, REG_CNT_RECORDS,
      REG_CNT_DROPPED, REG_CNT_UPDATES, REG_CNT_DUE, REG_SLOTS_LAST,
      REG_SLOTS_MIN, REG_ACTIVE, REG_LAST_INJECTION: return TARGET_REGISTER;
      default: return TARGET_NONE;
    endcase
  endfunction

  // ==========================================================================
  // Port gating
  // ==========================================================================

  // The bclk reset and the sweep flag cross as timed paths. The early bclk
  // reset falls at least one aclk cycle before the bclk reset, so the port is
  // closed in every aclk cycle in which bclk logic is in reset. The gate is
  // registered because a bclk launch would reach the AXI outputs in half an
  // aclk period.
  logic port_open;

  always_ff @(posedge aclk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= bclk_rst_early_n & ~sweep_busy;
    end
  end

  // ==========================================================================
  // Register state
  // ==========================================================================

  // Configuration, aclk
  logic [2:0]  ctrl;
  logic        veto_force;
  logic        veto_mask;
  logic [13:0] threshold;
  logic [8:0]  veto_turns;
  logic [9:0]  window_turns;
  logic [23:0] template_q;
  logic [23:0] template_d;
  logic [7:0]  fit_config;
  logic        counter_clear;
  logic [7:1]  status_clear;

  // Fill-pattern request
  logic        fill_request;
  logic        fill_done;
  logic [31:0] fill_read_data;
  logic        fill_want_write;
  logic        fill_want_read;
  logic        fill_start;
  logic        fill_finish;

  // Counters and status, bclk
  logic [31:0] count_injections;
  logic [31:0] count_alloc_fail;
  logic [31:0] count_records;
  logic [31:0] count_dropped;
  logic [31:0] count_updates;
  logic [31:0] count_due;
  logic [8:0]  slots_this_turn;
  logic [8:0]  slots_last;
  logic [8:0]  slots_min;
  logic        turn_seen;
  logic [7:1]  status_sticky;
  logic        last_valid;
  logic [8:0]  last_slot;
  logic [13:0] last_charge;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  typedef enum logic [1:0] {
    WRITE_IDLE   = 2'd0,
    WRITE_DECODE = 2'd1,
    WRITE_FILL   = 2'd2,
    WRITE_RESP   = 2'd3
  } write_state_t;

  write_state_t write_state;
  logic         write_ready;
  logic         write_handshake;
  logic [11:0]  write_address;
  logic [23:0]  write_data;
  logic [2:0]   write_strobe;
  logic [23:0]  write_current;
  logic [23:0]  write_merged;
  target_t      write_target;

  assign s_axi_awready   = write_ready & port_open;
  assign s_axi_wready    = write_ready & port_open;
  assign write_handshake = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign write_target    = decode(write_address);

  always_comb begin
    case (write_address)
      REG_CTRL:         write_current = {18'd0, veto_mask, veto_force, 1'b0, ctrl};
      REG_THRESHOLD:    write_current = {10'd0, threshold};
      REG_VETO_TURNS:   write_current = {15'd0, veto_turns};
      REG_WINDOW_TURNS: write_current = {14'd0, window_turns};
      REG_TEMPLATE_Q:   write_current = template_q;
      REG_TEMPLATE_D:   write_current = template_d;
      REG_FIT_CONFIG:   write_current = {16'd0, fit_config};
      default:          write_current = 24'd0;
    endcase
  end

  assign write_merged = merge_bytes(write_current, write_data, write_strobe);

  always_ff @(posedge aclk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      write_state   <= WRITE_IDLE;
      write_ready   <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
      ctrl          <= 3'd0;
      veto_force    <= 1'b0;
      veto_mask     <= 1'b0;
      counter_clear <= 1'b0;
      status_clear  <= '0;
    end else begin
      write_ready   <= (write_state == WRITE_IDLE) & s_axi_awvalid & s_axi_wvalid & ~write_handshake;
      counter_clear <= 1'b0;
      status_clear  <= '0;

      case (write_state)
        WRITE_IDLE: begin
          if (write_handshake) begin
            write_state <= WRITE_DECODE;
          end
        end

        WRITE_DECODE: begin
          if (write_target == TARGET_FILL) begin
            write_state <= WRITE_FILL;
          end else begin
            write_state <= WRITE_RESP;
            s_axi_bresp <= (write_target == TARGET_NONE) ? RESP_SLVERR : RESP_OKAY;
          end

          case (write_address)
            REG_CTRL: begin
              ctrl          <= write_merged[2:0];
              veto_force    <= write_merged[CTRL_VETO_FORCE];
              veto_mask     <= write_merged[CTRL_VETO_MASK];
              counter_clear <= write_strobe[0] & write_data[CTRL_CLEAR];
            end
            REG_STATUS: begin
              status_clear <= write_strobe[0] ? write_data[7:1] : 7'd0;
            end
            default: begin
            end
          endcase
        end

        WRITE_FILL: begin
          if (fill_finish & fill_req_write) begin
            write_state <= WRITE_RESP;
            s_axi_bresp <= RESP_OKAY;
          end
        end

        WRITE_RESP: begin
          if (s_axi_bready) begin
            write_state <= WRITE_IDLE;
          end
        end

        default: begin
          write_state <= WRITE_IDLE;
        end
      endcase
    end
  end

  // Write response valid
  // BVALID is cleared by the reset port itself, so that it is low from the
  // edge after the first one that samples aclk_rst_n low, as AXI4 asks. It is
  // released while the synchronized reset still holds the channel idle, and
  // no bclk register samples it.
  always_ff @(posedge aclk or negedge aclk_rst_port_n) begin
    if (!aclk_rst_port_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_state == WRITE_RESP) begin
      s_axi_bvalid <= ~s_axi_bready;
    end else begin
      s_axi_bvalid <= ((write_state == WRITE_DECODE) & (write_target != TARGET_FILL))
                    | (fill_want_write & fill_finish & fill_req_write);
    end
  end

  // Write address and data
  always_ff @(posedge aclk) begin
    if (write_handshake) begin
      write_address <= s_axi_awaddr;
      write_data    <= s_axi_wdata[23:0];
      write_strobe  <= s_axi_wstrb[2:0];
    end
  end

  // ==========================================================================
  // Configuration registers, aclk
  // ==========================================================================

  // The aclk registers are not clock gated. A gate and its buffer put them
  // a stage later than the rest of aclk's two-level tree, and the domain's
  // mean clock arrival, from which the port budgets count, would move by
  // about 0.25 ns.
  logic write_decode;
  logic threshold_enable;
  logic veto_turns_enable;
  logic window_turns_enable;
  logic template_q_enable;
  logic template_d_enable;
  logic fit_config_enable;

  assign write_decode        = write_state == WRITE_DECODE;
  assign threshold_enable    = write_decode & (write_address == REG_THRESHOLD);
  assign veto_turns_enable   = write_decode & (write_address == REG_VETO_TURNS);
  assign window_turns_enable = write_decode & (write_address == REG_WINDOW_TURNS);
  assign template_q_enable   = write_decode & (write_address == REG_TEMPLATE_Q);
  assign template_d_enable   = write_decode & (write_address == REG_TEMPLATE_D);
  assign fit_config_enable   = write_decode & (write_address == REG_FIT_CONFIG);

  always_ff @(posedge aclk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      threshold <= THRESHOLD_RESET;
    end else if (threshold_enable) begin
      threshold <= write_merged[13:0];
    end
  end

  always_ff @(posedge aclk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      veto_turns <= VETO_TURNS_RESET;
    end else if (veto_turns_enable) begin
      veto_turns <= write_merged[8:0];
    end
  end

  always_ff @(posedge aclk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      window_turns <= WINDOW_TURNS_RESET;
    end else if (window_turns_enable) begin
      if (write_merged[9:0] < WINDOW_TURNS_MIN) begin
        window_turns <= WINDOW_TURNS_MIN;
      end else begin
        window_turns <= write_merged[9:0];
      end
    end
  end

  always_ff @(posedge aclk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      template_q <= TEMPLATE_Q_RESET;
    end else if (template_q_enable) begin
      template_q <= write_merged[23:0];
    end
  end

  always_ff @(posedge aclk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      template_d <= TEMPLATE_D_RESET;
    end else if (template_d_enable) begin
      template_d <= write_merged[23:0];
    end
  end

  always_ff @(posedge aclk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      fit_config <= FIT_CONFIG_RESET;
    end else if (fit_config_enable) begin
      fit_config <= write_merged[7:0];
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  typedef enum logic [1:0] {
    READ_IDLE   = 2'd0,
    READ_DECODE = 2'd1,
    READ_FILL   = 2'd2,
    READ_RESP   = 2'd3
  } read_state_t;

  read_state_t read_state;
  logic        read_ready;
  logic        read_handshake;
  logic        read_decode;
  logic        read_fill_done;
  logic [11:0] read_address;
  logic [31:0] read_value;
  target_t     read_target;

  assign s_axi_arready  = read_ready & port_open;
  assign read_handshake = s_axi_arready & s_axi_arvalid;
  assign read_target    = decode(read_address);
  assign read_decode    = read_state == READ_DECODE;
  assign read_fill_done = (read_state == READ_FILL) & fill_finish & ~fill_req_write;
  assign ctx_view_index = read_address[7:2];

  always_comb begin
    case (read_address)
      REG_ID:             read_value = IPM_ID;
      REG_CTRL:           read_value = {26'd0, veto_mask, veto_force, 1'b0, ctrl};
      REG_STATUS:         read_value = {24'd0, status_sticky, sweep_busy};
      REG_THRESHOLD:      read_value = {18'd0, threshold};
      REG_VETO_TURNS:     read_value = {23'd0, veto_turns};
      REG_WINDOW_TURNS:   read_value = {22'd0, window_turns};
      REG_TEMPLATE_Q:     read_value = {8'd0, template_q};
      REG_TEMPLATE_D:     read_value = {8'd0, template_d};
      REG_FIT_CONFIG:     read_value = {24'd0, fit_config};
      REG_CONTEXTS:       read_value = 32'(CONTEXTS);
      REG_CNT_INJECTIONS: read_value = count_injections;
      REG_CNT_ALLOC_FAIL: read_value = count_alloc_fail;
      REG_CNT_RECORDS:    read_value = count_records;
      REG_CNT_DROPPED:    read_value = count_dropped;
      REG_CNT_UPDATES:    read_value = count_updates;
      REG_CNT_DUE:        read_value = count_due;
      REG_SLOTS_LAST:     read_value = {23'd0, slots_last};
      REG_SLOTS_MIN:      read_value = {23'd0, slots_min};
      REG_ACTIVE:         read_value = {25'd0, ctx_active_count};
      REG_LAST_INJECTION: read_value = {last_valid, 6'd0, last_slot, 2'd0, last_charge};
      default:            read_value = ctx_view_data;
    endcase
  end

  always_ff @(posedge aclk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      read_state <= READ_IDLE;
      read_ready <= 1'b0;
    end else begin
      read_ready <= (read_state == READ_IDLE) & s_axi_arvalid & ~read_handshake;

      case (read_state)
        READ_IDLE: begin
          if (read_handshake) begin
            read_state <= READ_DECODE;
          end
        end

        READ_DECODE: begin
          if (read_target == TARGET_FILL) begin
            read_state <= READ_FILL;
          end else begin
            read_state <= READ_RESP;
          end
        end

        READ_FILL: begin
          if (read_fill_done) begin
            read_state <= READ_RESP;
          end
        end

        READ_RESP: begin
          if (s_axi_rready) begin
            read_state <= READ_IDLE;
          end
        end

        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // Read response valid, cleared by the reset port as BVALID is
  always_ff @(posedge aclk or negedge aclk_rst_port_n) begin
    if (!aclk_rst_port_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_state == READ_RESP) begin
      s_axi_rvalid <= ~s_axi_rready;
    end else begin
      s_axi_rvalid <= (read_decode & (read_target != TARGET_FILL)) | read_fill_done;
    end
  end

  // Read data and response
  always_ff @(posedge aclk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end else if (read_decode) begin
      s_axi_rresp <= (read_target == TARGET_NONE) ? RESP_SLVERR : RESP_OKAY;
      s_axi_rdata <= (read_target == TARGET_NONE) ? 32'd0 : read_value;
    end else if (read_fill_done) begin
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= fill_read_data;
    end
  end

  // Read address
  always_ff @(posedge aclk) begin
    if (read_handshake) begin
      read_address <= s_axi_araddr;
    end
  end

  // The veto controls act on the veto register without the shadow.
  assign cfg_veto_force = veto_force;
  assign cfg_veto_mask  = veto_mask;

  // ==========================================================================
  // Fill-pattern request
  // ==========================================================================

  // The request is a level held in aclk until bclk reports the access done,
  // because a one-cycle bclk pulse can fall between two aclk edges. The valid
  // seen by the detector falls with its response pulse, so the same request
  // is never taken twice. A write waiting together with a read is sent first.
  assign fill_want_write = write_state == WRITE_FILL;
  assign fill_want_read  = read_state == READ_FILL;
  assign fill_start      = ~fill_request & ~fill_done & (fill_want_write | fill_want_read);
  assign fill_finish     = fill_request & fill_done;
  assign fill_req_valid  = fill_request & ~fill_done & ~fill_rsp_pulse;

  always_ff @(posedge aclk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      fill_request   <= 1'b0;
      fill_req_write <= 1'b0;
    end else begin
      if (fill_start) begin
        fill_request   <= 1'b1;
        fill_req_write <= fill_want_write;
      end else if (fill_finish) begin
        fill_request   <= 1'b0;
      end
    end
  end

  // Request slot and data
  always_ff @(posedge aclk) begin
    if (fill_start) begin
      if (fill_want_write) begin
        fill_req_slot <= 9'((write_address - REG_FILL_BASE) >> 2);
      end else begin
        fill_req_slot <= 9'((read_address - REG_FILL_BASE) >> 2);
      end
      fill_req_wdata <= write_data[15:0];
      fill_req_wstrb <= write_strobe[1:0];
    end
  end

  // ==========================================================================
  // Fill-pattern response, bclk
  // ==========================================================================

  always_ff @(posedge bclk or negedge bclk_rst_n) begin
    if (!bclk_rst_n) begin
      fill_done <= 1'b0;
    end else begin
      fill_done <= fill_request & (fill_done | fill_rsp_pulse);
    end
  end

  // Response data
  logic fill_response_clk;

  ipm_clock_gate u_fill_response_gate (
    .clk       (bclk),
    .enable    (fill_rsp_pulse),
    .scan_en   (scan_en),
    .gated_clk (fill_response_clk)
  );

  always_ff @(posedge fill_response_clk) begin
    fill_read_data <= fill_rsp_rdata;
  end

  // ==========================================================================
  // Configuration shadow, bclk
  // ==========================================================================

  // The shadow loads once a turn, so its bank runs on a gated clock. The
  // clock also runs in reset, so that a reset held from power-up reaches the
  // bank even where a simulator sees no reset edge.
  logic shadow_clk;
  logic shadow_enable;

  assign shadow_enable = turn_start_pulse | ~bclk_rst_n;

  ipm_clock_gate u_shadow_gate (
    .clk       (bclk),
    .enable    (shadow_enable),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge bclk_rst_n) begin
    if (!bclk_rst_n) begin
      cfg_enable       <= 1'b0;
      cfg_trigger_gate <= 1'b0;
      cfg_fit_enable   <= 1'b0;
      cfg_threshold    <= THRESHOLD_RESET;
      cfg_veto_turns   <= VETO_TURNS_RESET;
      cfg_window_turns <= WINDOW_TURNS_RESET;
      cfg_template_q   <= TEMPLATE_Q_RESET;
      cfg_template_d   <= TEMPLATE_D_RESET;
      cfg_fit_config   <= FIT_CONFIG_RESET;
    end else begin
      cfg_enable       <= ctrl[CTRL_ENABLE];
      cfg_trigger_gate <= ctrl[CTRL_TRIGGER_GATE];
      cfg_fit_enable   <= ctrl[CTRL_FIT_ENABLE];
      cfg_threshold    <= threshold;
      cfg_veto_turns   <= veto_turns;
      cfg_window_turns <= window_turns;
      cfg_template_q   <= template_q;
      cfg_template_d   <= template_d;
      cfg_fit_config   <= fit_config;
    end
  end

  // ==========================================================================
  // Counters and status, bclk
  // ==========================================================================

  // The clear pulses last one aclk cycle, which bclk samples twice. An event
  // in the cycle of a status clear is kept.
  always_ff @(posedge bclk or negedge bclk_rst_n) begin
    if (!bclk_rst_n) begin
      count_injections <= 32'd0;
      count_alloc_fail <= 32'd0;
      count_records    <= 32'd0;
      count_dropped    <= 32'd0;
      count_updates    <= 32'd0;
      count_due        <= 32'd0;
    end else if (counter_clear) begin
      count_injections <= 32'd0;
      count_alloc_fail <= 32'd0;
      count_records    <= 32'd0;
      count_dropped    <= 32'd0;
      count_updates    <= 32'd0;
      count_due        <= 32'd0;
    end else begin
      count_injections <= count_injections + 32'(injection_pulse);
      count_alloc_fail <= count_alloc_fail + 32'(alloc_fail_pulse);
      count_records    <= count_records + 32'(record_written_pulse);
      count_dropped    <= count_dropped + 32'(record_dropped_pulse);
      count_updates    <= count_updates + 32'(update_made_pulse);
      count_due        <= count_due + 32'(update_due_pulse);
    end
  end

  // Last injection
  logic last_injection_enable;
  logic last_injection_clk;

  assign last_injection_enable = injection_pulse | counter_clear | ~bclk_rst_n;

  ipm_clock_gate u_last_injection_gate (
    .clk       (bclk),
    .enable    (last_injection_enable),
    .scan_en   (scan_en),
    .gated_clk (last_injection_clk)
  );

  always_ff @(posedge last_injection_clk or negedge bclk_rst_n) begin
    if (!bclk_rst_n) begin
      last_valid  <= 1'b0;
      last_slot   <= 9'd0;
      last_charge <= 14'd0;
    end else if (counter_clear) begin
      last_valid  <= 1'b0;
      last_slot   <= 9'd0;
      last_charge <= 14'd0;
    end else begin
      last_valid  <= 1'b1;
      last_slot   <= injection_slot;
      last_charge <= injection_charge;
    end
  end

  // Slots per turn
  // The estimate of slot s is counted at E(s+8), so a turn of estimates runs
  // from eight edges after one turn start to eight edges after the next. A
  // re-aligning turn_marker also starts a turn, and the turn that it cuts
  // short is not reported.
  logic [DECISION_OFFSET-1:0] turn_start_delay;
  logic [DECISION_OFFSET-1:0] turn_realign_delay;
  logic                       estimate_turn_start;
  logic                       estimate_turn_realign;
  logic                       estimate_turn_boundary;

  always_ff @(posedge bclk or negedge bclk_rst_n) begin
    if (!bclk_rst_n) begin
      turn_start_delay   <= '0;
      turn_realign_delay <= '0;
    end else begin
      turn_start_delay   <= {turn_start_delay[DECISION_OFFSET-2:0], turn_start_pulse};
      turn_realign_delay <= {turn_realign_delay[DECISION_OFFSET-2:0], turn_realign_pulse};
    end
  end

  assign estimate_turn_start    = turn_start_delay[DECISION_OFFSET-1];
  assign estimate_turn_realign  = turn_realign_delay[DECISION_OFFSET-1];
  assign estimate_turn_boundary = estimate_turn_start | estimate_turn_realign;

  always_ff @(posedge bclk or negedge bclk_rst_n) begin
    if (!bclk_rst_n) begin
      slots_this_turn <= 9'd0;
    end else if (counter_clear) begin
      slots_this_turn <= 9'd0;
    end else if (estimate_turn_boundary) begin
      slots_this_turn <= 9'(slot_estimated_pulse);
    end else begin
      slots_this_turn <= slots_this_turn + 9'(slot_estimated_pulse);
    end
  end

  // Slot statistics
  // The turn before the first turn start is incomplete and is not reported.
  logic slot_statistics_enable;
  logic slot_statistics_clk;

  assign slot_statistics_enable = estimate_turn_boundary | counter_clear | ~bclk_rst_n;

  ipm_clock_gate u_slot_statistics_gate (
    .clk       (bclk),
    .enable    (slot_statistics_enable),
    .scan_en   (scan_en),
    .gated_clk (slot_statistics_clk)
  );

  always_ff @(posedge slot_statistics_clk or negedge bclk_rst_n) begin
    if (!bclk_rst_n) begin
      slots_last <= 9'd0;
      slots_min  <= '1;
      turn_seen  <= 1'b0;
    end else if (counter_clear) begin
      slots_last <= 9'd0;
      slots_min  <= '1;
      turn_seen  <= 1'b0;
    end else begin
      turn_seen <= 1'b1;
      if (turn_seen && !estimate_turn_realign) begin
        slots_last <= slots_this_turn;
        if (slots_this_turn < slots_min) begin
          slots_min <= slots_this_turn;
        end
      end
    end
  end

  always_ff @(posedge bclk or negedge bclk_rst_n) begin
    if (!bclk_rst_n) begin
      status_sticky <= '0;
    end else begin
      status_sticky[ST_DECISION_LATE]  <= decision_late_pulse       | (status_sticky[ST_DECISION_LATE]  & ~status_clear[ST_DECISION_LATE]);
      status_sticky[ST_ALLOC_FAIL]     <= alloc_fail_pulse          | (status_sticky[ST_ALLOC_FAIL]     & ~status_clear[ST_ALLOC_FAIL]);
      status_sticky[ST_RECORD_DROPPED] <= record_dropped_pulse      | (status_sticky[ST_RECORD_DROPPED] & ~status_clear[ST_RECORD_DROPPED]);
      status_sticky[ST_TURN_EARLY]     <= turn_early_pulse          | (status_sticky[ST_TURN_EARLY]     & ~status_clear[ST_TURN_EARLY]);
      status_sticky[ST_TURN_MISSING]   <= turn_missing_pulse        | (status_sticky[ST_TURN_MISSING]   & ~status_clear[ST_TURN_MISSING]);
      status_sticky[ST_SAMPLE_MARKER]  <= sample_marker_error_pulse | (status_sticky[ST_SAMPLE_MARKER]  & ~status_clear[ST_SAMPLE_MARKER]);
      status_sticky[ST_SAMPLE_GAP]     <= sample_gap_pulse          | (status_sticky[ST_SAMPLE_GAP]     & ~status_clear[ST_SAMPLE_GAP]);
    end
  end

endmodule
