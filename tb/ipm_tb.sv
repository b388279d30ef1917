// ============================================================================
// ipm_tb.sv : self-checking top-level testbench of ipm
// ============================================================================

module ipm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ipm_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string   test;
  string   cases;
  string   case_path;
  real     period_ns;
  longint  period_ps;
  longint  aclk_lag_ps;
  longint  dclk_offset_ps;
  bit      capture;
  int      errors;

  // In the capture run scan_clk drives all four roots at the shift period
  localparam longint SCAN_PERIOD_PS = 40000;

  // Release 1.2 register and CTRL bits
  localparam logic [11:0] LAST_INJECTION_ADDRESS = 12'h064;
  localparam int          VETO_FORCE_BIT         = 4;
  localparam int          VETO_MASK_BIT          = 5;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.005;
    if (!$value$plusargs("aclk_lag_ps=%d", aclk_lag_ps)) aclk_lag_ps = 500;
    if (!$value$plusargs("dclk_offset_ps=%d", dclk_offset_ps)) dclk_offset_ps = 3217;
    period_ps = longint'(period_ns * 1000.0);
    capture   = test == "capture";
    if (capture) period_ps = SCAN_PERIOD_PS;
    case_path = {cases, "/", test, ".case"};
    errors    = 0;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic   bclk = 1'b0;
  logic   aclk = 1'b0;
  logic   adc_clk = 1'b0;
  logic   dclk = 1'b0;
  longint bclk_count = 0;

  function automatic real ns(longint picoseconds);
    return real'(picoseconds) / 1000.0;
  endfunction

  // bclk edge n rises at n * period_ps
  initial begin
    longint high_ps;
    #1;
    high_ps = (period_ps + 1) / 2;
    #(ns(period_ps) - 1.0);
    forever begin
      bclk_count++;
      bclk = 1'b1;
      #(ns(high_ps));
      bclk = 1'b0;
      #(ns(period_ps - high_ps));
    end
  end

  // aclk is bclk divided by two, late by the divider delay
  initial begin
    forever begin
      @(posedge bclk);
      #(ns(aclk_lag_ps));
      aclk = ~aclk;
    end
  end

  initial begin
    #1;
    #(ns(dclk_offset_ps));
    forever begin
      dclk = 1'b1;
      #5.0;
      dclk = 1'b0;
      #5.0;
    end
  end

  // adc_clk edge k lies adc_phase_ps after bclk edge k and loads the word of
  // crossing k. The phase moves by adc_drift_ps per cycle between its bounds.
  longint adc_phase_ps;
  longint adc_drift_ps;
  longint adc_phase_min_ps;
  longint adc_phase_max_ps;
  longint adc_count = 0;
  longint adc_now_ps = 0;
  longint load_ps[4096];
  longint load_index[4096];

  initial begin
    longint target_ps;
    adc_phase_ps     = 2100;
    adc_drift_ps     = 0;
    adc_phase_min_ps = 20;
    adc_phase_max_ps = 7980;
    #1;
    adc_now_ps = 1000;

    // One clock for every domain, so each word is loaded by the edge that
    // closes its interval
    if (capture) adc_phase_ps = period_ps;
    forever begin
      adc_count++;
      target_ps = adc_count * period_ps + adc_phase_ps;
      #(ns(target_ps - adc_now_ps));
      adc_now_ps = target_ps;
      adc_clk = 1'b1;
      load_ps[adc_count % 4096]    = target_ps;
      load_index[adc_count % 4096] = adc_count;
      #(ns(period_ps / 2));
      adc_now_ps += period_ps / 2;
      adc_clk = 1'b0;
      present_sample(adc_count + 1);
      adc_phase_ps += adc_drift_ps;
      if (adc_phase_ps >= adc_phase_max_ps || adc_phase_ps <= adc_phase_min_ps) adc_drift_ps = -adc_drift_ps;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        bclk_rst_n = 1'b1;
  logic        aclk_rst_n = 1'b1;
  logic        adc_rst_n = 1'b1;
  logic        dclk_rst_n = 1'b1;
  logic [79:0] sample_data = '0;
  logic        sample_valid = 1'b0;
  logic        sample_marker = 1'b0;
  logic        turn_marker = 1'b0;
  logic        injection_trigger = 1'b0;
  logic        injection_veto;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] readout_data;
  logic        readout_valid;
  logic        readout_last;
  logic        readout_ready;
  logic [7:0]  scan_out;

  // Clocks at the ports, and the clocks that the AXI master and the readout
  // sink follow
  logic        port_bclk;
  logic        port_aclk;
  logic        port_adc_clk;
  logic        port_dclk;
  logic        port_scan_clk;
  logic        axi_clock;
  logic        stream_clock;

  assign port_bclk     = capture ? 1'b0 : bclk;
  assign port_aclk     = capture ? 1'b0 : aclk;
  assign port_adc_clk  = capture ? 1'b0 : adc_clk;
  assign port_dclk     = capture ? 1'b0 : dclk;
  assign port_scan_clk = capture ? bclk : 1'b0;
  assign axi_clock     = capture ? bclk : aclk;
  assign stream_clock  = capture ? bclk : dclk;

  ipm dut (
    .bclk              (port_bclk),
    .aclk              (port_aclk),
    .adc_clk           (port_adc_clk),
    .dclk              (port_dclk),
    .scan_clk          (port_scan_clk),
    .bclk_rst_n        (bclk_rst_n),
    .aclk_rst_n        (aclk_rst_n),
    .adc_rst_n         (adc_rst_n),
    .dclk_rst_n        (dclk_rst_n),
    .sample_data       (sample_data),
    .sample_valid      (sample_valid),
    .sample_marker     (sample_marker),
    .turn_marker       (turn_marker),
    .injection_trigger (injection_trigger),
    .injection_veto    (injection_veto),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .readout_data      (readout_data),
    .readout_valid     (readout_valid),
    .readout_last      (readout_last),
    .readout_ready     (readout_ready),
    .test_mode         (capture),
    .scan_en           (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  ipm_tb_axi u_axi (
    .bclk          (bclk),
    .aclk          (axi_clock),
    .aclk_rst_n    (aclk_rst_n),
    .bclk_rst_n    (bclk_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  ipm_tb_readout u_readout (
    .dclk          (stream_clock),
    .dclk_rst_n    (dclk_rst_n),
    .readout_data  (readout_data),
    .readout_valid (readout_valid),
    .readout_last  (readout_last),
    .readout_ready (readout_ready)
  );

  // ==========================================================================
  // Case file
  // ==========================================================================
  typedef struct {
    int          turn;
    int          slot;
    string       action;
    longint      value[6];
  } event_t;

  typedef struct {
    int           close_turn;
    int           kind;
    int           due;
    logic [127:0] words;
  } record_t;

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
  } expect_t;

  int           beam_turns;
  int           context_count;
  int           window_turns;
  logic [31:0]  beam_seed;
  int           equilibrium[SLOTS];
  int           coefficient_first[SLOTS];
  int           coefficient_second[SLOTS];
  int           inject_turn[$];
  int           inject_slot[$];
  int           inject_amplitude[$];
  int           inject_offset[$];
  int           trigger_turn[$];
  logic [11:0]  setup_address[$];
  logic [31:0]  setup_data[$];
  int           fill_slot[$];
  logic [31:0]  fill_word[$];
  int           refill_slot[$];
  logic [31:0]  refill_word[$];
  int           record_total = -1;
  int           dropped_low;
  int           dropped_high;
  logic [SLOTS-1:0] veto_expected[];
  logic [SLOTS-1:0] veto_late[];
  logic [SLOTS-1:0] slot_skip[];
  bit           veto_skip[];
  event_t       events[$];
  record_t      expected_records[$];
  expect_t      expected_registers[$];

  task automatic read_case();
    int     fd;
    int     code;
    string  line;
    string  keyword;
    longint a;
    longint b;
    longint c;
    longint d;
    longint e;
    longint f;
    longint g;
    longint h;
    string  word;
    event_t item;
    record_t record;
    expect_t check;
    logic [SLOTS-1:0] row;

    fd = $fopen(case_path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s", case_path);
      $finish;
    end
    beam_turns    = 0;
    context_count = 48;
    window_turns  = 512;
    beam_seed     = 0;
    foreach (equilibrium[s]) begin
      equilibrium[s]        = 0;
      coefficient_first[s]  = 0;
      coefficient_second[s] = 0;
    end
    while (!$feof(fd)) begin
      line = "";
      code = $fgets(line, fd);
      if (code == 0 || line.len() < 2 || line[0] == "#") continue;
      code = $sscanf(line, "%s", keyword);
      case (keyword)
        "turns": begin
          code = $sscanf(line, "%s %d", keyword, a);
          beam_turns = int'(a);
          veto_expected = new[beam_turns + 8];
          veto_late     = new[beam_turns + 8];
          slot_skip     = new[beam_turns + 8];
          veto_skip     = new[beam_turns + 8];
          foreach (veto_expected[t]) begin
            veto_expected[t] = '0;
            veto_late[t]     = '0;
            slot_skip[t]     = '0;
            veto_skip[t]     = 1'b0;
          end
        end
        "contexts": begin
          code = $sscanf(line, "%s %d", keyword, a);
          context_count = int'(a);
        end
        "window": begin
          code = $sscanf(line, "%s %d", keyword, a);
          window_turns = int'(a);
        end
        "seed": begin
          code = $sscanf(line, "%s %d", keyword, a);
          beam_seed = a[31:0];
        end
        "bunch": begin
          code = $sscanf(line, "%s %d %d %d %d", keyword, a, b, c, d);
          equilibrium[a]        = int'(b);
          coefficient_first[a]  = int'(c);
          coefficient_second[a] = int'(d);
        end
        "inject": begin
          code = $sscanf(line, "%s %d %d %d %d", keyword, a, b, c, d);
          inject_turn.push_back(int'(a));
          inject_slot.push_back(int'(b));
          inject_amplitude.push_back(int'(c));
          inject_offset.push_back(int'(d));
        end
        "trigger": begin
          code = $sscanf(line, "%s %d", keyword, a);
          trigger_turn.push_back(int'(a));
        end
        "setup": begin
          code = $sscanf(line, "%s %h %h", keyword, a, b);
          setup_address.push_back(a[11:0]);
          setup_data.push_back(b[31:0]);
        end
        "fill": begin
          code = $sscanf(line, "%s %d %h", keyword, a, b);
          fill_slot.push_back(int'(a));
          fill_word.push_back(b[31:0]);
        end
        "refill": begin
          code = $sscanf(line, "%s %d %h", keyword, a, b);
          refill_slot.push_back(int'(a));
          refill_word.push_back(b[31:0]);
        end
        "dropped": begin
          code = $sscanf(line, "%s %d %d %d", keyword, a, b, c);
          record_total = int'(a);
          dropped_low  = int'(b);
          dropped_high = int'(c);
        end
        "veto": begin
          code = $sscanf(line, "%s %d %d %d", keyword, a, b, c);
          for (longint t = b; t <= c; t++) begin
            if (t < beam_turns + 8) begin
              row = veto_expected[t];
              row[a] = 1'b1;
              veto_expected[t] = row;
            end
          end
        end
        "late": begin
          code = $sscanf(line, "%s %d %d %d", keyword, a, b, c);
          for (longint t = b; t <= c; t++) begin
            if (t < beam_turns + 8) begin
              row = veto_late[t];
              row[a] = 1'b1;
              veto_late[t] = row;
            end
          end
        end
        "skip": begin
          code = $sscanf(line, "%s %d %d", keyword, a, b);
          for (longint t = a; t <= b; t++) begin
            if (t >= 0 && t < beam_turns + 8) veto_skip[t] = 1'b1;
          end
        end
        "skipslots": begin
          code = $sscanf(line, "%s %d %d %d", keyword, a, b, c);
          if (a >= 0 && a < beam_turns + 8) begin
            row = slot_skip[a];
            for (longint s = b; s <= c; s++) begin
              if (s >= 0 && s < SLOTS) row[s] = 1'b1;
            end
            slot_skip[a] = row;
          end
        end
        "record": begin
          code = $sscanf(line, "%s %d %d %d %h %h %h %h", keyword, a, b, c, d, e, f, g);
          record.close_turn = int'(a);
          record.kind       = int'(b);
          record.due        = int'(c);
          record.words      = {d[31:0], e[31:0], f[31:0], g[31:0]};
          expected_records.push_back(record);
        end
        "expect": begin
          code = $sscanf(line, "%s %h %h %h", keyword, a, b, c);
          check.address = a[11:0];
          check.data    = b[31:0];
          check.mask    = c[31:0];
          expected_registers.push_back(check);
        end
        "at": begin
          code = $sscanf(line, "%s %d %d %s %d %d %d %d %d %d", keyword, a, b, word, c, d, e, f, g, h);
          item.turn     = int'(a);
          item.slot     = int'(b);
          item.action   = word;
          item.value[0] = c;
          item.value[1] = d;
          item.value[2] = e;
          item.value[3] = f;
          item.value[4] = g;
          item.value[5] = h;
          events.push_back(item);
        end
        default: begin
          $display("BENCH FAIL unknown line in %s: %s", case_path, line);
          errors++;
        end
      endcase
    end
    $fclose(fd);
  endtask

  // ==========================================================================
  // Timeline
  // ==========================================================================
  // Crossing n of the bench is bclk edge n. Turn markers fall on crossings
  // congruent to marker_base, and beam turn 0 starts at crossing beam_start.
  localparam longint NO_BEAM = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int     MARKER_BASE = 40;

  longint beam_start = NO_BEAM;

  function automatic int slot_of(longint crossing);
    return int'((crossing - MARKER_BASE) % SLOTS);
  endfunction

  function automatic int turn_of(longint crossing);
    if (crossing < beam_start) return -1;
    return int'((crossing - beam_start) / SLOTS);
  endfunction

  function automatic bit veto_due(longint crossing);
    int turn;
    turn = turn_of(crossing);
    if (turn < 0 || turn >= veto_expected.size()) return 1'b0;
    return veto_expected[turn][slot_of(crossing)];
  endfunction

  function automatic bit late_due(longint crossing);
    int turn;
    turn = turn_of(crossing);
    if (turn < 0 || turn >= veto_late.size()) return 1'b0;
    return veto_late[turn][slot_of(crossing)];
  endfunction

  // The model covers three turns after the beam
  function automatic bit veto_unchecked(longint crossing);
    int turn;
    turn = turn_of(crossing);
    if (turn >= beam_turns + 3) return 1'b1;
    if (turn < 0) return 1'b0;
    return veto_skip[turn] || slot_skip[turn][slot_of(crossing)];
  endfunction

  // ==========================================================================
  // Beam
  // ==========================================================================
  localparam int PULSE[8] = '{6, 38, 100, 128, 96, 52, 20, 4};
  localparam int SLOPE[8] = '{10, 50, 54, 0, -44, -40, -20, -6};

  int          amplitude[SLOTS];
  int          phase_last[SLOTS];
  int          phase_before[SLOTS];
  int          next_injection;

  // Sample faults set by events
  int          valid_low_left = 0;
  int          sample_marker_shift = 0;
  bit          sample_marker_drop = 1'b0;

  initial begin
    foreach (amplitude[s]) begin
      amplitude[s]    = 0;
      phase_last[s]   = 0;
      phase_before[s] = 0;
    end
    next_injection = 0;
  end

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic logic [31:0] slot_hash(logic [31:0] seed, int slot, int turn);
    logic [31:0] value;
    value = seed ^ (32'(slot) * 32'h9E37_79B1) ^ (32'(turn) * 32'h85EB_CA77);
    return xorshift(xorshift(value));
  endfunction

  function automatic logic [79:0] beam_word(int slot, int turn);
    logic [31:0] noise;
    int          drift;
    int          value;
    int          phase;
    int          shift;
    int          sample;
    int          jitter;
    logic [79:0] word;

    while (next_injection < inject_turn.size()
           && (inject_turn[next_injection] < turn
               || (inject_turn[next_injection] == turn && inject_slot[next_injection] <= slot))) begin
      if (inject_turn[next_injection] == turn && inject_slot[next_injection] == slot) begin
        amplitude[slot]    += inject_amplitude[next_injection];
        phase_last[slot]   = inject_offset[next_injection];
        phase_before[slot] = inject_offset[next_injection];
      end
      next_injection++;
    end

    noise = slot_hash(beam_seed, slot, turn);
    drift = (coefficient_first[slot] * phase_last[slot] + coefficient_second[slot] * phase_before[slot]
             + 8192) >>> 14;
    value = drift + int'(noise & 32'd15) - 8;
    phase_before[slot] = phase_last[slot];
    phase_last[slot]   = value;

    phase = equilibrium[slot] + value;
    if (phase > 1023) phase = 1023;
    if (phase < -1023) phase = -1023;
    shift = (amplitude[slot] * phase) >>> 10;
    for (int k = 0; k < 8; k++) begin
      jitter = int'((noise >> (8 + 2 * k)) & 32'd1) - int'((noise >> (9 + 2 * k)) & 32'd1);
      sample = ((amplitude[slot] * PULSE[k] + shift * SLOPE[k]) >>> 7) + jitter;
      if (sample > 511) sample = 511;
      if (sample < -512) sample = -512;
      word[10 * k +: 10] = sample[9:0];
    end
    return word;
  endfunction

  // Word to be loaded by adc_clk edge k
  task automatic present_sample(longint crossing);
    int slot;
    int turn;
    slot = slot_of(crossing);
    turn = turn_of(crossing);
    if (turn < 0 || turn >= beam_turns + 8) begin
      sample_data = '0;
    end
    else begin
      sample_data = beam_word(slot, turn);
    end
    sample_marker = 1'b0;
    if (slot == (SLOTS + sample_marker_shift) % SLOTS) begin
      sample_marker       = !sample_marker_drop;
      sample_marker_drop  = 1'b0;
      sample_marker_shift = 0;
    end
    sample_valid = valid_low_left == 0;
    if (valid_low_left > 0) valid_low_left--;
  endtask

  // ==========================================================================
  // Bunch control
  // ==========================================================================
  bit turn_marker_drop = 1'b0;
  int turn_marker_shift = 0;
  int next_trigger = 0;

  // Inputs for edge n are driven half a cycle ahead
  initial begin
    longint crossing;
    forever begin
      @(negedge bclk);
      crossing = bclk_count + 1;
      turn_marker = 1'b0;
      if (slot_of(crossing) == (SLOTS + turn_marker_shift) % SLOTS) begin
        turn_marker       = !turn_marker_drop;
        turn_marker_drop  = 1'b0;
        turn_marker_shift = 0;
      end
      injection_trigger = 1'b0;
      while (next_trigger < trigger_turn.size() && trigger_turn[next_trigger] < turn_of(crossing)) next_trigger++;
      if (next_trigger < trigger_turn.size() && trigger_turn[next_trigger] == turn_of(crossing)
          && slot_of(crossing) == 0) begin
        injection_trigger = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Veto controls
  // ==========================================================================
  // CTRL.VETO_FORCE (bit 0 here) and CTRL.VETO_MASK (bit 1) reach the veto
  // register at W+3 for a write whose handshake is sampled at bclk edge W,
  // and an aclk reset clears both one bclk edge after its internal reset
  // asserts. Each change is queued with the first edge that drives it.
  longint     control_edge[$];
  logic [1:0] control_value[$];
  logic [1:0] control_written = 2'b00;
  logic [1:0] control_now = 2'b00;
  logic [1:0] control_before = 2'b00;
  longint     read_edge = 0;

  function automatic string crossing_name(longint crossing);
    return $sformatf("crossing %0d (turn %0d slot %0d)", crossing, turn_of(crossing), slot_of(crossing));
  endfunction

  // A handshake is seen 15 ns after an aclk edge, as the AXI master sees it,
  // and is taken at the next aclk edge, which is the next bclk edge
  initial begin
    longint handshake;
    forever begin
      @(posedge axi_clock);
      #15.0;
      handshake = bclk_count + 1;
      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) read_edge = handshake;
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1
          && s_axi_awaddr == REG_CTRL && s_axi_wstrb[0] === 1'b1) begin
        control_edge.push_back(handshake + 3);
        control_value.push_back({s_axi_wdata[VETO_MASK_BIT], s_axi_wdata[VETO_FORCE_BIT]});
        if (s_axi_wdata[VETO_MASK_BIT:VETO_FORCE_BIT] != 2'b00 || control_written != 2'b00) begin
          $display("CTRL %h taken at %s, first slot with it %s", s_axi_wdata, crossing_name(handshake),
                   crossing_name(handshake + 3 - VETO_LATENCY));
        end
        control_written = {s_axi_wdata[VETO_MASK_BIT], s_axi_wdata[VETO_FORCE_BIT]};
      end

      // The aclk reset port first sampled low at this edge asserts the
      // internal reset at the next aclk edge
      if (!capture && u_axi.aclk_stages == 2'b10) begin
        control_edge.push_back(bclk_count + 2);
        control_value.push_back(2'b00);
        control_written = 2'b00;
      end
    end
  end

  // ==========================================================================
  // Veto check and latency
  // ==========================================================================
  bit     veto_checking = 1'b0;
  bit     veto_previous = 1'b0;
  int     veto_errors = 0;
  real    veto_latency_worst = 0.0;
  int     veto_rises = 0;

  initial begin
    longint driven;
    longint crossing;
    longint found;
    real    latency;
    logic   expected;
    forever begin
      @(negedge bclk);
      driven   = bclk_count;
      crossing = driven - VETO_LATENCY;
      while (control_edge.size() > 0 && control_edge[0] <= driven) begin
        control_now = control_value.pop_front();
        void'(control_edge.pop_front());
      end

      // Veto low in bclk reset and the sweep
      if ((u_axi.bclk_outputs_reset || driven <= veto_low_until) && injection_veto !== 1'b0 && veto_checking) begin
        $display("BENCH FAIL %0t injection_veto %b during bclk reset or sweep (crossing %0d, sweep to %0d)", $time,
                 injection_veto, driven, veto_low_until);
        errors++;
      end

      // The force holds the veto high in every edge out of reset and sweep,
      // up to the fourth edge with bclk_rst_n sampled low. The fifth edge,
      // at which the reset takes the veto register, is not compared.
      if (veto_checking && control_now[0] && driven > veto_low_until && u_axi.bclk_stages[4] === 1'b1) begin
        if (injection_veto !== 1'b1) begin
          veto_errors++;
          if (veto_errors <= 10) begin
            $display("BENCH FAIL %0t injection_veto %b for %s, expected 1 (force %b mask %b)", $time,
                     injection_veto, crossing_name(crossing), control_now[0], control_now[1]);
          end
        end
      end
      else if (veto_checking && !control_now[0] && !u_axi.bclk_in_reset && driven > veto_low_until
               && !veto_unchecked(crossing)) begin
        expected = control_now[1] ? late_due(crossing) : veto_due(crossing);
        if (injection_veto !== expected) begin
          veto_errors++;
          if (veto_errors <= 10) begin
            $display("BENCH FAIL %0t injection_veto %b for %s, expected %b (force %b mask %b)", $time,
                     injection_veto, crossing_name(crossing), expected, control_now[0], control_now[1]);
          end
        end
      end

      // Latency from the load of the run's first slot, with both controls
      // clear in this edge and the one before
      if (injection_veto === 1'b1 && !veto_previous && veto_checking && control_now == 2'b00
          && control_before == 2'b00) begin
        // A rise in a compared cycle belongs to the expected run that starts
        // ten crossings back, or a little earlier if the veto is late
        found = -1;
        for (int d = 0; d < 4 && found < 0 && !veto_unchecked(crossing); d++) begin
          if (veto_due(crossing - d) && !veto_due(crossing - d - 1)) found = crossing - d;
        end
        if (found >= 0 && load_index[found % 4096] == found) begin
          latency = real'(driven * period_ps - load_ps[found % 4096]) / real'(period_ps);
          veto_rises++;
          if (latency > veto_latency_worst) veto_latency_worst = latency;
        end
      end
      veto_previous  = injection_veto === 1'b1;
      control_before = control_now;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Minimum lengths of the specification, by domain
  localparam longint BCLK_RESET_PS = 64040;
  localparam longint ACLK_RESET_PS = 32020;
  localparam longint ADC_RESET_PS  = 64040;
  localparam longint DCLK_RESET_PS = 30000;

  longint veto_low_until = 0;

  task automatic apply_reset(logic [3:0] domains);
    longint left[4];
    longint shortest;
    left[0] = domains[0] ? BCLK_RESET_PS : 0;
    left[1] = domains[1] ? ACLK_RESET_PS : 0;
    left[2] = domains[2] ? ADC_RESET_PS : 0;
    left[3] = domains[3] ? DCLK_RESET_PS : 0;

    // The test bypass passes each port straight through, so in the capture
    // run every reset lasts eight scan_clk cycles, as the sample FIFO asks
    if (capture) foreach (left[i]) left[i] = domains[i] ? 8 * period_ps : 0;
    if (domains[0]) bclk_rst_n = 1'b0;
    if (domains[1]) aclk_rst_n = 1'b0;
    if (domains[2]) adc_rst_n = 1'b0;
    if (domains[3]) dclk_rst_n = 1'b0;

    // Release each port after its own length
    while (left[0] > 0 || left[1] > 0 || left[2] > 0 || left[3] > 0) begin
      shortest = 64'h7FFF_FFFF_FFFF_FFFF;
      foreach (left[i]) if (left[i] > 0 && left[i] < shortest) shortest = left[i];
      #(ns(shortest));
      foreach (left[i]) if (left[i] > 0) left[i] -= shortest;
      if (domains[0] && left[0] == 0) bclk_rst_n = 1'b1;
      if (domains[1] && left[1] == 0) aclk_rst_n = 1'b1;
      if (domains[2] && left[2] == 0) adc_rst_n = 1'b1;
      if (domains[3] && left[3] == 0) dclk_rst_n = 1'b1;
    end

    // The veto stays low through the release and the sweep
    if (domains[0]) veto_low_until = bclk_count + 5 + SLOTS;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    u_axi.write(address, data, 4'hF, response);
    if (response !== 2'b00 && !u_axi.aborted) begin
      $display("BENCH FAIL %0t write of %h to %h answered %b", $time, data, address, response);
      errors++;
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (response !== 2'b00 && !u_axi.aborted) begin
      $display("BENCH FAIL %0t read of %h answered %b", $time, address, response);
      errors++;
    end
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    read_register(address, data);
    if (!u_axi.aborted && (data & mask) !== (expected & mask)) begin
      $display("BENCH FAIL %0t register %h reads %h, expected %h under mask %h", $time, address, data,
               expected, mask);
      errors++;
    end
  endtask

  function automatic logic [11:0] fill_address(int slot);
    return REG_FILL_BASE + 12'(slot * 4);
  endfunction

  // Fill-pattern writes wait for the detector's pass of their slot, so each
  // one is aimed at the slot a little ahead of the detector.
  task automatic write_fill_words(int slots[$], logic [31:0] words[$]);
    longint start;
    int     count;
    int best;
    int distance;
    int best_distance;
    int now;
    start = bclk_count;
    count = slots.size();
    while (slots.size() > 0) begin
      now = slot_of(bclk_count);
      best = 0;
      best_distance = 1000;
      foreach (slots[j]) begin
        distance = (slots[j] - now - 14 + 2 * SLOTS) % SLOTS;
        if (distance < best_distance) begin
          best_distance = distance;
          best = j;
        end
      end
      write_register(fill_address(slots[best]), words[best]);
      slots.delete(best);
      words.delete(best);
    end
    if (count > 20) $display("%0d fill words written in %0d cycles", count, bclk_count - start);
  endtask

  task automatic load_fill_pattern(bit again);
    if (again && refill_slot.size() > 0) write_fill_words(refill_slot, refill_word);
    else write_fill_words(fill_slot, fill_word);
  endtask

  // ==========================================================================
  // Fill-pattern probes
  // ==========================================================================
  // One fill write or read aimed at the detector's pass of a slot. A read
  // expects the host fields of the last word written there.
  localparam longint FILL_WAIT_LIMIT = SLOTS + 70;

  task automatic probe_fill(int slot, bit read, logic [31:0] word);
    realtime     start;
    logic [31:0] data;
    logic [1:0]  response;
    if (!read) begin
      u_axi.write(fill_address(slot), word, 4'h3, response);
      if (response !== 2'b00 && !u_axi.aborted) begin
        $display("BENCH FAIL %0t fill write of slot %0d answered %b", $time, slot, response);
        errors++;
      end
    end
    else begin
      u_axi.read(fill_address(slot), data, response);
      if (!u_axi.aborted && (response !== 2'b00 || data[15:0] !== word[15:0])) begin
        $display("BENCH FAIL %0t fill slot %0d reads %h (%b), host fields %h", $time, slot, data, response,
                 word[15:0]);
        errors++;
      end
    end

    // One turn of wait, the pipeline and the handshakes at most
    start = u_axi.started;
    if (!u_axi.aborted && ($realtime - start) > ns(period_ps) * FILL_WAIT_LIMIT) begin
      $display("BENCH FAIL %0t fill access of slot %0d took %.0f bclk cycles", $time, slot,
               ($realtime - start) / ns(period_ps));
      errors++;
    end
  endtask

  // ==========================================================================
  // LAST_INJECTION probes
  // ==========================================================================
  // A read whose handshake is sampled at bclk edge W loads its data at the
  // aclk edge that shares bclk edge W+2. In the timed netlist that edge still
  // sees the register as it stood after W+1. Here aclk rises aclk_lag_ps
  // after bclk and the RTL has no delay, so it sees the update of W+2 as
  // well, as CNT_INJECTIONS does. The probes expect that, and count the
  // reads on the last edge with the old value and the first with the new.
  localparam int READ_CAPTURE_EDGE = 2;

  int last_probes = 0;
  int last_probes_before = 0;
  int last_probes_landing = 0;

  task automatic probe_last_injection(int turn, int slot, logic [31:0] old_value, logic [31:0] new_value);
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0]  response;
    longint      landing;
    u_axi.read(LAST_INJECTION_ADDRESS, data, response);
    if (u_axi.aborted) return;
    landing  = beam_start + longint'(turn) * SLOTS + slot + 9;
    expected = read_edge + READ_CAPTURE_EDGE >= landing ? new_value : old_value;
    last_probes++;
    if (read_edge + READ_CAPTURE_EDGE == landing - 1) last_probes_before++;
    if (read_edge + READ_CAPTURE_EDGE == landing) last_probes_landing++;
    $display("LAST_INJECTION read with its handshake at E(s+%0d) of turn %0d slot %0d: %h",
             read_edge - landing + 9, turn, slot, data);
    if (response !== 2'b00 || data !== expected) begin
      $display("BENCH FAIL %0t LAST_INJECTION read at %s reads %h (%b), expected %h", $time,
               crossing_name(read_edge), data, response, expected);
      errors++;
    end
  endtask

  // ==========================================================================
  // Events
  // ==========================================================================
  // An address outside the map is answered with SLVERR, and a read with zero
  task automatic refused_access(logic [11:0] address, bit write);
    logic [31:0] data;
    logic [1:0]  response;
    data = '0;
    if (write) u_axi.write(address, 32'hFFFF_FFFF, 4'hF, response);
    else u_axi.read(address, data, response);
    if (!u_axi.aborted && (response !== 2'b10 || data !== 32'h0)) begin
      $display("BENCH FAIL %0t %s of %h answered %b with %h, expected SLVERR and zero", $time,
               write ? "write" : "read", address, response, data);
      errors++;
    end
  endtask

  task automatic first_access();
    logic [31:0] data;
    logic [1:0]  response;
    @(posedge axi_clock);
    u_axi.read(REG_ID, data, response);
    if (response !== 2'b00 || data !== IPM_ID) begin
      $display("BENCH FAIL %0t first access after a reset reads %h (%b)", $time, data, response);
      errors++;
    end
  endtask

  task automatic run_event(event_t item);
    case (item.action)
      "write": begin
        // The expected results take the write into the next shadow load
        write_register(item.value[0][11:0], item.value[1][31:0]);
        if (turn_of(bclk_count) != item.turn || slot_of(bclk_count) > SLOTS - 10) begin
          $display("BENCH FAIL %0t write of %h to %h planned in turn %0d ended in turn %0d slot %0d", $time,
                   item.value[1][31:0], item.value[0][11:0], item.turn, turn_of(bclk_count), slot_of(bclk_count));
          errors++;
        end
      end
      "read": check_register(item.value[0][11:0], item.value[1][31:0], item.value[2][31:0]);
      "setup": foreach (setup_address[i]) write_register(setup_address[i], setup_data[i]);
      "reload": load_fill_pattern(1'b1);
      "slverr": refused_access(item.value[0][11:0], item.value[1] != 0);
      "lastread": probe_last_injection(int'(item.value[0]), int'(item.value[1]), item.value[2][31:0],
                                       item.value[3][31:0]);
      "probe": probe_fill(int'(item.value[0]), item.value[1] != 0, item.value[2][31:0]);
      "ready": begin
        u_readout.mode          = int'(item.value[0]);
        u_readout.ready_percent = int'(item.value[1]);
      end
      "phase": begin
        adc_phase_ps     = item.value[0];
        adc_drift_ps     = item.value[1];
        adc_phase_min_ps = item.value[2];
        adc_phase_max_ps = item.value[3];
      end
      "turnmarker": begin
        if (item.value[0] == 0) turn_marker_drop = 1'b1;
        else turn_marker_shift = int'(item.value[0]);
      end
      "samplemarker": begin
        if (item.value[0] == 0) sample_marker_drop = 1'b1;
        else sample_marker_shift = int'(item.value[0]);
      end
      "valid": valid_low_left = int'(item.value[0]);
      "reset": begin
        #(ns(item.value[1]));
        apply_reset(item.value[0][3:0]);
        if (item.value[2] != 0) first_access();
      end
      "resetword": begin
        // On the given word of a record offered on the stream
        do begin
          @(posedge stream_clock);
          #1.0;
        end while (!(readout_valid === 1'b1 && u_readout.word_index == int'(item.value[1])));
        apply_reset(item.value[0][3:0]);
      end
      default: begin
        $display("BENCH FAIL unknown event %s", item.action);
        errors++;
      end
    endcase
  endtask

  // Fill writes of one crossing go out as one aimed batch
  initial begin
    longint      crossing;
    int          slots[$];
    logic [31:0] words[$];
    wait (beam_start != NO_BEAM);
    foreach (events[i]) begin
      crossing = beam_start + longint'(events[i].turn) * SLOTS + events[i].slot;
      while (bclk_count < crossing) @(posedge bclk);
      if (events[i].action == "fill") begin
        slots.push_back(int'(events[i].value[0]));
        words.push_back(events[i].value[1][31:0]);
        if (i + 1 < events.size() && events[i + 1].action == "fill" && events[i + 1].turn == events[i].turn
            && events[i + 1].slot == events[i].slot) continue;
        fork
          automatic int          batch_slots[$] = slots;
          automatic logic [31:0] batch_words[$] = words;
          write_fill_words(batch_slots, batch_words);
        join_none
        slots.delete();
        words.delete();
      end
      else begin
        fork
          automatic event_t item = events[i];
          run_event(item);
        join_none
      end
    end
  end

  // ==========================================================================
  // Records
  // ==========================================================================
  // Records of contexts that close in one turn may leave in any order, so
  // each record is matched to an expected one that no other record took.
  bit     record_taken[$];
  int     record_checked = 0;
  longint updates_made = 0;
  longint updates_due = 0;
  real    result_latency_worst = 0.0;
  int     result_latencies = 0;

  function automatic int match_record(logic [127:0] words);
    for (int i = 0; i < expected_records.size(); i++) begin
      if (!record_taken[i] && expected_records[i].kind != 2 && expected_records[i].words == words) return i;
    end
    for (int i = 0; i < expected_records.size(); i++) begin
      if (!record_taken[i] && expected_records[i].kind == 2
          && expected_records[i].words[127:109] == words[127:109]) return i;
    end
    return -1;
  endfunction

  // Window close is the load of the slot's sample in the window's last turn
  task automatic take_record(int r);
    logic [127:0] words;
    longint       crossing;
    real          latency;
    int           i;
    words = u_readout.record_words[r];
    i = match_record(words);
    if (i < 0) begin
      $display("BENCH FAIL %0t record %0d (%h) matches no expected record", $time, r, words);
      errors++;
      return;
    end
    record_taken[i] = 1'b1;
    record_checked++;
    if (expected_records[i].kind != 0) return;
    updates_made += longint'(words[108:99]);
    updates_due  += longint'(expected_records[i].due);
    crossing = beam_start + longint'(expected_records[i].close_turn) * SLOTS + longint'(words[117:109]);
    if (load_index[crossing % 4096] == crossing && u_readout.mode == 0 && u_readout.always_ready) begin
      latency = (u_readout.record_time[r] - real'(load_ps[crossing % 4096]) / 1000.0) / (ns(period_ps) * SLOTS);
      result_latencies++;
      if (latency > result_latency_worst) result_latency_worst = latency;
    end
  endtask

  initial begin
    int seen;
    seen = 0;
    wait (expected_records.size() > 0 || beam_start != NO_BEAM);
    foreach (expected_records[i]) record_taken.push_back(1'b0);
    forever begin
      @(posedge dclk);
      while (u_readout.record_words.size() > seen) begin
        take_record(seen);
        seen++;
      end
    end
  end

  task automatic check_records();
    logic [31:0] kept;
    logic [31:0] dropped;
    foreach (expected_records[i]) begin
      if (!record_taken[i] && expected_records[i].kind == 0) begin
        $display("BENCH FAIL expected record %h (close turn %0d) never came out", expected_records[i].words,
                 expected_records[i].close_turn);
        errors++;
      end
    end
    // Every record is kept whole or dropped and counted
    if (record_total >= 0) begin
      read_register(REG_CNT_RECORDS, kept);
      read_register(REG_CNT_DROPPED, dropped);
      if (u_readout.record_words.size() != kept || kept + dropped != record_total
          || dropped < dropped_low || dropped > dropped_high) begin
        $display("BENCH FAIL %0d records out, %0d counted and %0d dropped, of %0d with %0d to %0d dropped",
                 u_readout.record_words.size(), kept, dropped, record_total, dropped_low, dropped_high);
        errors++;
      end
    end
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  localparam int SETUP_TURNS = 120;

  initial begin
    wait (beam_turns > 0);
    while (beam_start == NO_BEAM && bclk_count < SETUP_TURNS * SLOTS) @(posedge bclk);
    if (beam_start != NO_BEAM) begin
      while (bclk_count < beam_start + longint'(beam_turns + 20) * SLOTS) @(posedge bclk);
    end
    $display("BENCH FAIL watchdog expired at %0t, crossing %0d, AXI %s %h since %.0f ns", $time, bclk_count,
             u_axi.busy ? "busy with" : "idle after", u_axi.current_address, u_axi.started);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] data;
    longint      start;

    read_case();

    // Every reset together at its minimum length, from the power-up state
    #(ns(period_ps) * 3);
    apply_reset(4'hF);
    u_axi.enabled     = 1'b1;
    u_readout.enabled = 1'b1;

    // Responses wait for ready in the capture run
    if (capture) u_axi.response_wait = 2;
    u_readout.mode    = 0;

    // Identity, then the sweep ends before any access is taken
    read_register(REG_ID, data);
    if (data !== IPM_ID) begin
      $display("BENCH FAIL id reads %h", data);
      errors++;
    end
    check_register(REG_STATUS, 32'h0, 32'h1 << ST_SWEEP_BUSY);
    check_register(REG_CONTEXTS, 32'(context_count), 32'hFF);
    veto_checking = 1'b1;

    // Configuration and fill pattern
    foreach (setup_address[i]) write_register(setup_address[i], setup_data[i]);
    foreach (setup_address[i]) begin
      check_register(setup_address[i], setup_data[i], setup_address[i] == REG_CTRL ? 32'h7 : 32'hFFFF_FFFF);
    end
    check_register(REG_WINDOW_TURNS, 32'(window_turns), 32'h3FF);
    load_fill_pattern(1'b0);

    // Beam turn 0 starts at a slot-0 crossing at least a turn from now
    start = bclk_count + SLOTS;
    start = start + (SLOTS - slot_of(start)) % SLOTS;
    beam_start = start;
    $display("beam starts at crossing %0d, %0d turns, case %s", beam_start, beam_turns, case_path);

    // Beam, then the last records
    while (bclk_count < beam_start + longint'(beam_turns) * SLOTS) @(posedge bclk);
    if (u_axi.busy) begin
      $display("BENCH FAIL %0t register traffic of the run still busy at its last turn", $time);
      errors++;
    end
    u_readout.mode = 0;
    repeat (3 * SLOTS) @(posedge bclk);

    // Counters and status
    foreach (expected_registers[i]) begin
      check_register(expected_registers[i].address, expected_registers[i].data, expected_registers[i].mask);
    end

    check_records();
    if (last_probes > 0 && (last_probes_before == 0 || last_probes_landing == 0)) begin
      $display("BENCH FAIL LAST_INJECTION reads: %0d on the edge before the landing, %0d on it, of %0d",
               last_probes_before, last_probes_landing, last_probes);
      errors++;
    end

    // Figures
    if (veto_rises > 0) $display("FIGURE veto_latency_cycles %.2f", veto_latency_worst);
    if (result_latencies > 0) $display("FIGURE result_latency_turns %.2f", result_latency_worst);
    if (test == "workload") begin
      read_register(REG_SLOTS_MIN, data);
      $display("FIGURE slots_per_turn %0d", data[8:0]);
      if (updates_due > 0) $display("FIGURE context_updates_pct %.1f", 100.0 * updates_made / updates_due);
    end

    errors += veto_errors + u_axi.errors + u_readout.errors;
    $display("records %0d checked of %0d expected, %0d words out, veto errors %0d", record_checked,
             expected_records.size(), u_readout.words, veto_errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
