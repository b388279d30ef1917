// ============================================================================
// axi_tb.sv : AXI4-Lite register unit test
// ============================================================================

`timescale 1ns/1ps

module axi_tb;
  import ipm_pkg::*;

  localparam int CONTEXTS = 48;

  logic        bclk = 1'b0;
  logic        aclk = 1'b0;
  logic        bclk_port_n = 1'b0;
  logic        aclk_port_n = 1'b0;
  logic        bclk_rst_n;
  logic        aclk_rst_n;

  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  logic        turn_start_pulse = 1'b0;
  logic        cfg_enable;
  logic        cfg_trigger_gate;
  logic        cfg_fit_enable;
  logic [13:0] cfg_threshold;
  logic [8:0]  cfg_veto_turns;
  logic [23:0] cfg_template_q;
  logic [23:0] cfg_template_d;
  logic [9:0]  cfg_window_turns;
  logic [7:0]  cfg_fit_config;

  logic        fill_req_valid;
  logic        fill_req_write;
  logic [8:0]  fill_req_slot;
  logic [15:0] fill_req_wdata;
  logic [1:0]  fill_req_wstrb;
  logic        fill_rsp_pulse = 1'b0;
  logic [31:0] fill_rsp_rdata = '0;
  logic        sweep_busy = 1'b1;

  logic [11:0] pulses = '0;
  logic [5:0]  ctx_view_index;
  logic [31:0] ctx_view_data;

  // aclk is bclk divided by two and lags it by the tracker's divider delay
  always begin
    #4.002 bclk = 1'b1;
    #4.003 bclk = 1'b0;
  end

  always @(posedge bclk) begin
    #0.5;
    aclk = ~aclk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic bclk_rst_early_n;

  ipm_reset_sync #(.ASYNC_ASSERT(1'b0), .STAGES(5)) u_bclk_reset (
    .clk (bclk), .rst_port_n (bclk_port_n), .test_mode (1'b0), .rst_n (bclk_rst_n), .rst_early_n (bclk_rst_early_n)
  );

  ipm_reset_sync #(.ASYNC_ASSERT(1'b0)) u_aclk_reset (
    .clk (aclk), .rst_port_n (aclk_port_n), .test_mode (1'b0), .rst_n (aclk_rst_n), .rst_early_n ()
  );

  assign ctx_view_data = {8'hC0, 2'b00, ctx_view_index, 16'h5A5A};

  axi_registers #(
    .CONTEXTS (CONTEXTS)
  ) dut (
    .aclk                      (aclk),
    .aclk_rst_n                (aclk_rst_n),
    .aclk_rst_port_n           (aclk_port_n),
    .bclk                      (bclk),
    .bclk_rst_n                (bclk_rst_n),
    .bclk_rst_early_n          (bclk_rst_early_n),
    .scan_en                   (1'b0),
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
    .turn_realign_pulse        (1'b0),
    .cfg_enable                (cfg_enable),
    .cfg_trigger_gate          (cfg_trigger_gate),
    .cfg_fit_enable            (cfg_fit_enable),
    .cfg_threshold             (cfg_threshold),
    .cfg_veto_turns            (cfg_veto_turns),
    .cfg_template_q            (cfg_template_q),
    .cfg_template_d            (cfg_template_d),
    .cfg_window_turns          (cfg_window_turns),
    .cfg_fit_config            (cfg_fit_config),
    .fill_req_valid            (fill_req_valid),
    .fill_req_write            (fill_req_write),
    .fill_req_slot             (fill_req_slot),
    .fill_req_wdata            (fill_req_wdata),
    .fill_req_wstrb            (fill_req_wstrb),
    .fill_rsp_pulse            (fill_rsp_pulse),
    .fill_rsp_rdata            (fill_rsp_rdata),
    .sweep_busy                (sweep_busy),
    .injection_pulse           (pulses[0]),
    .alloc_fail_pulse          (pulses[1]),
    .decision_late_pulse       (pulses[2]),
    .turn_early_pulse          (pulses[3]),
    .turn_missing_pulse        (pulses[4]),
    .sample_marker_error_pulse (pulses[5]),
    .sample_gap_pulse          (pulses[6]),
    .slot_estimated_pulse      (pulses[7]),
    .record_written_pulse      (pulses[8]),
    .record_dropped_pulse      (pulses[9]),
    .update_made_pulse         (pulses[10]),
    .update_due_pulse          (pulses[11]),
    .ctx_view_index            (ctx_view_index),
    .ctx_view_data             (ctx_view_data),
    .ctx_active_count          (7'd17)
  );

  // ==========================================================================
  // Detector model: sweep after reset, fill access at the slot's pass
  // ==========================================================================

  logic [31:0] fill_word [SLOTS];
  int          sweep_count = 0;
  bit          serving = 1'b0;
  int          serve_wait;
  bit          serve_write;
  int          serve_slot;
  logic [15:0] serve_data;
  logic [1:0]  serve_strobe;
  int          fill_served = 0;

  always @(posedge bclk or negedge bclk_rst_n) begin
    if (!bclk_rst_n) begin
      sweep_busy     <= 1'b1;
      sweep_count     = 0;
      serving         = 1'b0;
      fill_rsp_pulse <= 1'b0;
    end else begin
      fill_rsp_pulse <= 1'b0;
      if (sweep_busy) begin
        fill_word[sweep_count] = 32'h0100_0000 + 32'(sweep_count);
        sweep_count++;
        if (sweep_count == SLOTS) begin
          sweep_busy <= 1'b0;
        end
      end else if (!serving && fill_req_valid) begin
        serving      = 1'b1;
        serve_wait   = 1 + $urandom_range(40);
        serve_write  = fill_req_write;
        serve_slot   = int'(fill_req_slot);
        serve_data   = fill_req_wdata;
        serve_strobe = fill_req_wstrb;
      end else if (serving) begin
        if (fill_req_valid && (fill_req_write != serve_write || int'(fill_req_slot) != serve_slot)) begin
          $fatal(1, "fill request changed while held");
        end
        serve_wait--;
        if (serve_wait == 0) begin
          if (serve_write) begin
            if (serve_strobe[0]) fill_word[serve_slot][7:0]  = serve_data[7:0];
            if (serve_strobe[1]) fill_word[serve_slot][15:8] = serve_data[15:8];
          end
          fill_rsp_rdata <= fill_word[serve_slot];
          fill_rsp_pulse <= 1'b1;
          serving         = 1'b0;
          fill_served++;
        end
      end
    end
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================

  always @(posedge aclk) begin
    if (!aclk_rst_n || !bclk_rst_n || sweep_busy) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready) begin
        $fatal(1, "AXI ready high while in reset or sweep");
      end
    end
  end

  // BVALID and RVALID are low from the edge after the first one that
  // samples the reset port low
  logic aclk_port_sampled = 1'b1;

  always @(posedge aclk) begin
    if (!aclk_port_sampled && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
      $fatal(1, "response valid high at the edge after the aclk reset was sampled");
    end
    aclk_port_sampled = aclk_port_n;
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  // Inputs change at the falling edge and outputs are sampled at the rising
  // edge, so the testbench never races the design's own edge.

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected);
    @(negedge aclk);
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    do @(posedge aclk); while (!(s_axi_awready && s_axi_wready));
    @(negedge aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    do @(posedge aclk); while (!s_axi_bvalid);
    @(negedge aclk);
    s_axi_bready = 1'b0;
    if (s_axi_bresp != expected) begin
      $fatal(1, "write %h response %0d, expected %0d", address, s_axi_bresp, expected);
    end
  endtask

  task automatic axi_read(logic [11:0] address, logic [1:0] expected, output logic [31:0] data);
    @(negedge aclk);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    do @(posedge aclk); while (!s_axi_arready);
    @(negedge aclk);
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    do @(posedge aclk); while (!s_axi_rvalid);
    data = s_axi_rdata;
    @(negedge aclk);
    s_axi_rready = 1'b0;
    if (s_axi_rresp != expected) begin
      $fatal(1, "read %h response %0d, expected %0d", address, s_axi_rresp, expected);
    end
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, 2'b00, data);
    if (data != expected) begin
      $fatal(1, "read %h gave %h, expected %h", address, data, expected);
    end
  endtask

  task automatic expect_slverr(logic [11:0] address);
    logic [31:0] data;
    axi_read(address, 2'b10, data);
    axi_write(address, 32'hFFFF_FFFF, 4'hF, 2'b10);
  endtask

  task automatic pulse(int index, int count);
    repeat (count) begin
      @(negedge bclk);
      pulses[index] = 1'b1;
      @(negedge bclk);
      pulses[index] = 1'b0;
    end
  endtask

  // The first estimate of a turn, that of slot 0, comes eight edges after
  // its turn start.
  task automatic turn_start;
    @(negedge bclk);
    turn_start_pulse = 1'b1;
    @(negedge bclk);
    turn_start_pulse = 1'b0;
    repeat (8) @(negedge bclk);
  endtask

  task automatic wait_sweep;
    wait (bclk_rst_n === 1'b1 && aclk_rst_n === 1'b1);
    wait (sweep_busy === 1'b0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] data;
  realtime     sweep_end;
  realtime     handshake_time;

  initial begin
    repeat (4) @(posedge aclk);

    // Access waiting through reset and sweep
    fork
      begin
        s_axi_araddr  = REG_ID;
        s_axi_arvalid = 1'b1;
        repeat (3) @(posedge aclk);
        bclk_port_n = 1'b1;
        aclk_port_n = 1'b1;
        @(negedge sweep_busy);
        sweep_end = $realtime;
      end
      begin
        do @(posedge aclk); while (!s_axi_arready);
        handshake_time = $realtime;
        @(negedge aclk);
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b1;
        do @(posedge aclk); while (!s_axi_rvalid);
        @(negedge aclk);
        s_axi_rready = 1'b0;
        if (s_axi_rdata != IPM_ID || handshake_time < sweep_end) begin
          $fatal(1, "read across reset and sweep failed");
        end
      end
    join

    // Reset values
    expect_read(REG_ID,           IPM_ID);
    expect_read(REG_CTRL,         32'd0);
    expect_read(REG_STATUS,       32'd0);
    expect_read(REG_THRESHOLD,    32'(THRESHOLD_RESET));
    expect_read(REG_VETO_TURNS,   32'(VETO_TURNS_RESET));
    expect_read(REG_WINDOW_TURNS, 32'(WINDOW_TURNS_RESET));
    expect_read(REG_TEMPLATE_Q,   32'(TEMPLATE_Q_RESET));
    expect_read(REG_TEMPLATE_D,   32'(TEMPLATE_D_RESET));
    expect_read(REG_FIT_CONFIG,   32'(FIT_CONFIG_RESET));
    expect_read(REG_CONTEXTS,     32'(CONTEXTS));
    expect_read(REG_ACTIVE,       32'd17);
    expect_read(REG_SLOTS_MIN,    32'h1FF);

    // Register writes and byte strobes
    axi_write(REG_THRESHOLD, 32'h0000_1234, 4'hF, 2'b00);
    expect_read(REG_THRESHOLD, 32'h0000_1234);
    axi_write(REG_TEMPLATE_Q, 32'hFFFF_FFFF, 4'b0001, 2'b00);
    expect_read(REG_TEMPLATE_Q, {8'd0, TEMPLATE_Q_RESET[23:8], 8'hFF});
    axi_write(REG_TEMPLATE_D, 32'h0012_3456, 4'hF, 2'b00);
    expect_read(REG_TEMPLATE_D, 32'h0012_3456);
    axi_write(REG_VETO_TURNS, 32'h0000_0123, 4'b0010, 2'b00);
    expect_read(REG_VETO_TURNS, 32'h0000_0110);
    axi_write(REG_WINDOW_TURNS, 32'd5, 4'hF, 2'b00);
    expect_read(REG_WINDOW_TURNS, 32'(WINDOW_TURNS_MIN));
    axi_write(REG_WINDOW_TURNS, 32'd100, 4'hF, 2'b00);
    expect_read(REG_WINDOW_TURNS, 32'd100);
    axi_write(REG_FIT_CONFIG, 32'h0000_00A5, 4'hF, 2'b00);
    expect_read(REG_FIT_CONFIG, 32'h0000_00A5);
    axi_write(REG_CTRL, 32'h0000_000F, 4'hF, 2'b00);
    expect_read(REG_CTRL, 32'h0000_0007);
    axi_write(REG_ID, 32'h0, 4'hF, 2'b00);
    expect_read(REG_ID, IPM_ID);

    // Shadow loads at the turn start only
    if (cfg_threshold != THRESHOLD_RESET || cfg_enable) begin
      $fatal(1, "shadow changed before the turn start");
    end
    turn_start();
    @(posedge bclk);
    if (cfg_threshold != 14'h1234 || cfg_template_d != 24'h12_3456 || cfg_window_turns != 10'd100 ||
        cfg_veto_turns != 9'h110 || cfg_fit_config != 8'hA5 || !cfg_enable || !cfg_trigger_gate || !cfg_fit_enable) begin
      $fatal(1, "shadow not loaded at the turn start");
    end

    // Unmapped addresses
    expect_slverr(12'h028);
    expect_slverr(12'h0FC);
    expect_slverr(12'h005);
    expect_slverr(REG_CONTEXT_BASE + 12'(4 * CONTEXTS));
    expect_slverr(REG_FILL_BASE + 12'(4 * SLOTS));
    expect_slverr(12'hFFC);
    expect_read(REG_THRESHOLD, 32'h0000_1234);

    // Context view
    for (int c = 0; c < CONTEXTS; c += 7) begin
      expect_read(REG_CONTEXT_BASE + 12'(4 * c), {8'hC0, 2'b00, 6'(c), 16'h5A5A});
    end

    // Fill pattern
    axi_write(REG_FILL_BASE + 12'(4 * 17), 32'hFFFF_ABCD, 4'hF, 2'b00);
    expect_read(REG_FILL_BASE + 12'(4 * 17), 32'h0100_ABCD);
    axi_write(REG_FILL_BASE + 12'(4 * 329), 32'h0000_3355, 4'b0010, 2'b00);
    expect_read(REG_FILL_BASE + 12'(4 * 329), 32'h0100_3349);
    expect_read(REG_FILL_BASE, 32'h0100_0000);

    // One read and one write outstanding
    fork
      axi_write(REG_FILL_BASE + 12'(4 * 40), 32'h0000_0777, 4'hF, 2'b00);
      expect_read(REG_FILL_BASE + 12'(4 * 41), 32'h0100_0029);
    join
    fork
      axi_write(REG_FIT_CONFIG, 32'h0000_0011, 4'hF, 2'b00);
      expect_read(REG_FILL_BASE + 12'(4 * 40), 32'h0100_0777);
    join
    expect_read(REG_FIT_CONFIG, 32'h0000_0011);

    // Counters and clear
    pulse(0, 5);
    pulse(1, 2);
    pulse(8, 3);
    pulse(9, 1);
    pulse(10, 7);
    pulse(11, 9);
    repeat (2) @(posedge aclk);
    expect_read(REG_CNT_INJECTIONS, 32'd5);
    expect_read(REG_CNT_ALLOC_FAIL, 32'd2);
    expect_read(REG_CNT_RECORDS,    32'd3);
    expect_read(REG_CNT_DROPPED,    32'd1);
    expect_read(REG_CNT_UPDATES,    32'd7);
    expect_read(REG_CNT_DUE,        32'd9);
    axi_write(REG_CTRL, 32'h0000_000F, 4'h1, 2'b00);
    expect_read(REG_CNT_INJECTIONS, 32'd0);
    expect_read(REG_CNT_DUE,        32'd0);
    expect_read(REG_CTRL,           32'h0000_0007);

    // Slots per turn
    turn_start();
    pulse(7, 30);
    turn_start();
    pulse(7, 12);
    turn_start();
    expect_read(REG_SLOTS_LAST, 32'd12);
    expect_read(REG_SLOTS_MIN,  32'd12);

    // Sticky status, write one to clear
    pulse(2, 1);
    pulse(1, 1);
    pulse(3, 1);
    pulse(4, 1);
    pulse(5, 1);
    pulse(6, 1);
    pulse(9, 1);
    repeat (2) @(posedge aclk);
    expect_read(REG_STATUS, 32'h0000_00FE);
    axi_write(REG_STATUS, 32'h0000_0002, 4'hF, 2'b00);
    expect_read(REG_STATUS, 32'h0000_00FC);
    axi_write(REG_STATUS, 32'h0000_00FF, 4'hF, 2'b00);
    expect_read(REG_STATUS, 32'h0000_0000);

    // bclk reset alone with a fill read outstanding
    fork
      expect_read(REG_FILL_BASE + 12'(4 * 100), 32'h0100_0064);
      begin
        wait (fill_req_valid);
        @(negedge bclk);
        bclk_port_n = 1'b0;
        repeat (4) @(negedge bclk);
        bclk_port_n = 1'b1;
      end
    join
    expect_read(REG_THRESHOLD, 32'h0000_1234);
    expect_read(REG_CNT_RECORDS, 32'd0);

    // bclk reset alone under back-to-back accesses, at each bclk phase
    for (int trial = 0; trial < 8; trial++) begin
      fork
        for (int i = 0; i < 12; i++) begin
          expect_read(REG_THRESHOLD, 32'h0000_1234);
          axi_write(REG_FIT_CONFIG, 32'(i), 4'hF, 2'b00);
        end
        begin
          repeat (10 + trial) @(negedge bclk);
          bclk_port_n = 1'b0;
          repeat (4) @(negedge bclk);
          bclk_port_n = 1'b1;
        end
      join
    end

    // Slot statistics after a bclk reset start with the first whole turn,
    // also when a clear follows the reset
    for (int trial = 0; trial < 2; trial++) begin
      @(negedge bclk);
      bclk_port_n = 1'b0;
      repeat (4) @(negedge bclk);
      bclk_port_n = 1'b1;
      wait (bclk_rst_n === 1'b0);
      wait_sweep();
      if (trial == 1) begin
        axi_write(REG_CTRL, 32'h0000_000F, 4'h1, 2'b00);
      end
      turn_start();
      pulse(7, 25);
      turn_start();
      pulse(7, 40);
      turn_start();
      expect_read(REG_SLOTS_LAST, 32'd40);
      expect_read(REG_SLOTS_MIN,  32'd25);
    end

    // aclk reset shortly before an edge, with a write response held by
    // BREADY and a read response held by RREADY
    fork
      begin
        @(negedge aclk);
        s_axi_awaddr  = REG_THRESHOLD;
        s_axi_wdata   = 32'h0000_0321;
        s_axi_wstrb   = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;
        do @(posedge aclk); while (!(s_axi_awready && s_axi_wready));
        @(negedge aclk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
      end
      begin
        @(negedge aclk);
        s_axi_araddr  = REG_ID;
        s_axi_arvalid = 1'b1;
        do @(posedge aclk); while (!s_axi_arready);
        @(negedge aclk);
        s_axi_arvalid = 1'b0;
      end
    join
    wait (s_axi_bvalid === 1'b1 && s_axi_rvalid === 1'b1);
    @(posedge aclk);
    #15.0;
    if (!(s_axi_bvalid && s_axi_rvalid)) begin
      $fatal(1, "responses not pending at the aclk reset");
    end
    aclk_port_n = 1'b0;
    repeat (2) @(negedge aclk);
    aclk_port_n = 1'b1;
    wait (aclk_rst_n === 1'b1);
    expect_read(REG_THRESHOLD, 32'(THRESHOLD_RESET));

    // aclk reset alone, then an access in its first cycle
    @(negedge aclk);
    aclk_port_n = 1'b0;
    repeat (2) @(negedge aclk);
    aclk_port_n = 1'b1;
    s_axi_araddr  = REG_THRESHOLD;
    s_axi_arvalid = 1'b1;
    wait (aclk_rst_n === 1'b1);
    do @(posedge aclk); while (!s_axi_arready);
    @(negedge aclk);
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    do @(posedge aclk); while (!s_axi_rvalid);
    @(negedge aclk);
    s_axi_rready = 1'b0;
    if (s_axi_rdata != 32'(THRESHOLD_RESET)) begin
      $fatal(1, "threshold %h after aclk reset", s_axi_rdata);
    end

    $display("fill accesses served: %0d", fill_served);
    $display("UNIT PASS axi_registers");
    $finish;
  end

  initial begin
    #500us;
    $fatal(1, "watchdog");
  end

endmodule
