// ============================================================================
// axi_reset_tb.sv : AXI response valids during an aclk reset
// ============================================================================

`timescale 1ns/1ps

module axi_reset_tb;
  import ipm_pkg::*;

  logic        bclk = 1'b0;
  logic        aclk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        dclk = 1'b0;
  logic        bclk_rst_n = 1'b0;
  logic        aclk_rst_n = 1'b0;
  logic        adc_rst_n = 1'b0;
  logic        dclk_rst_n = 1'b0;
  logic        turn_marker = 1'b0;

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

  logic        injection_veto;
  logic [31:0] readout_data;
  logic        readout_valid;
  logic        readout_last;
  logic [7:0]  scan_out;

  int          errors = 0;

  // A fill access waits for its slot's pass, at most 334 bclk cycles
  localparam int          FILL_SLOT       = 100;
  localparam logic [11:0] FILL_ADDRESS    = REG_FILL_BASE + 12'(4 * FILL_SLOT);
  localparam int          FILL_WAIT_EDGES = 200;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // aclk is bclk divided by two and lags it by the tracker's divider delay
  always begin
    #4.002 bclk = 1'b1;
    #4.003 bclk = 1'b0;
  end

  always @(posedge bclk) begin
    #0.5;
    aclk = ~aclk;
  end

  initial begin
    #2.1;
    forever begin
      adc_clk = 1'b1;
      #4.002 adc_clk = 1'b0;
      #4.003;
    end
  end

  always #5.0 dclk = ~dclk;

  // turn_marker every turn, half a cycle ahead of the edge that samples it,
  // so that the detector's passes serve fill accesses
  initial begin
    forever begin
      repeat (SLOTS - 1) @(negedge bclk);
      turn_marker = 1'b1;
      @(negedge bclk);
      turn_marker = 1'b0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  ipm dut (
    .bclk              (bclk),
    .aclk              (aclk),
    .adc_clk           (adc_clk),
    .dclk              (dclk),
    .scan_clk          (1'b0),
    .bclk_rst_n        (bclk_rst_n),
    .aclk_rst_n        (aclk_rst_n),
    .adc_rst_n         (adc_rst_n),
    .dclk_rst_n        (dclk_rst_n),
    .sample_data       (80'd0),
    .sample_valid      (1'b0),
    .sample_marker     (1'b0),
    .turn_marker       (turn_marker),
    .injection_trigger (1'b0),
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
    .readout_ready     (1'b0),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Edge steps
  // ==========================================================================

  // The testbench acts 1 ns before each aclk edge: outputs read there are
  // what the edge samples, and inputs set there are sampled by it.
  task automatic before_edge();
    @(posedge aclk);
    #15.0;
  endtask

  // ==========================================================================
  // Response held by the master while aclk_rst_n falls
  // ==========================================================================

  // The handshake is at edge A0. A register access raises its response at
  // A2, and a fill access when the detector has served it, at edge AR. The
  // port falls just before A(3 + hold) or A(R + 1 + hold), with the response
  // still waiting, and the response valid must be low from the next edge
  // while the port stays low.
  task automatic response_in_reset(bit read, logic [11:0] address, logic [31:0] data, int hold);
    string name;
    bit    fill;
    int    edge_count;
    logic  response_valid;
    fill = address >= REG_FILL_BASE;
    name = $sformatf("%s of %h", read ? "RVALID" : "BVALID", address);

    before_edge();
    if (read) begin
      s_axi_araddr  = address;
      s_axi_arvalid = 1'b1;
    end
    else begin
      s_axi_awaddr  = address;
      s_axi_wdata   = data;
      s_axi_wstrb   = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
    end

    // Handshake
    edge_count = 0;
    do begin
      before_edge();
      edge_count++;
      if (edge_count > 40) begin
        $display("UNIT FAIL axi_reset: no handshake for the %s case", name);
        errors++;
        s_axi_arvalid = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
    end while (read ? !s_axi_arready : !(s_axi_awready && s_axi_wready));
    before_edge();
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;

    // Response raised, then held
    if (fill) begin
      edge_count = 0;
      while ((read ? s_axi_rvalid : s_axi_bvalid) !== 1'b1) begin
        before_edge();
        edge_count++;
        if (edge_count > FILL_WAIT_EDGES) begin
          $display("UNIT FAIL axi_reset: no %s within %0d aclk edges", name, FILL_WAIT_EDGES);
          errors++;
          return;
        end
      end
      repeat (hold) before_edge();
    end
    else begin
      repeat (2 + hold) before_edge();
    end
    aclk_rst_n = 1'b0;
    response_valid = read ? s_axi_rvalid : s_axi_bvalid;
    if (response_valid !== 1'b1) begin
      $display("UNIT FAIL axi_reset: %s %b at the first edge with aclk_rst_n low, hold %0d, expected 1",
               name, response_valid, hold);
      errors++;
    end

    // Low from the next edge while the port is low and after its release
    for (int step = 1; step <= 6; step++) begin
      before_edge();
      if (step == 2) aclk_rst_n = 1'b1;
      response_valid = read ? s_axi_rvalid : s_axi_bvalid;
      if (response_valid !== 1'b0) begin
        $display("UNIT FAIL axi_reset: %s %b at edge %0d after the first edge with aclk_rst_n low, hold %0d",
                 name, response_valid, step, hold);
        errors++;
      end
    end
  endtask

  // ==========================================================================
  // Register access after the reset
  // ==========================================================================

  task automatic read_back(logic [11:0] address, logic [31:0] expected);
    int edge_count;
    before_edge();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    edge_count = 0;
    do begin
      before_edge();
      edge_count++;
    end while (!s_axi_arready && edge_count < 400);
    before_edge();
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid && edge_count < 440) begin
      before_edge();
      edge_count++;
    end
    if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== 2'b00 || s_axi_rdata !== expected) begin
      $display("UNIT FAIL axi_reset: read of %h gave %h (%b, valid %b), expected %h", address, s_axi_rdata,
               s_axi_rresp, s_axi_rvalid, expected);
      errors++;
    end
    before_edge();
    s_axi_rready = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // Every reset together, then the sweep
    #100.0;
    bclk_rst_n = 1'b1;
    aclk_rst_n = 1'b1;
    adc_rst_n  = 1'b1;
    dclk_rst_n = 1'b1;
    read_back(REG_ID, IPM_ID);

    for (int hold = 0; hold < 4; hold += 3) begin
      response_in_reset(1'b0, REG_THRESHOLD, 32'h0000_0123, hold);
      read_back(REG_THRESHOLD, 32'(THRESHOLD_RESET));
      response_in_reset(1'b1, REG_THRESHOLD, '0, hold);
      read_back(REG_ID, IPM_ID);
    end

    // Fill-pattern accesses, whose responses wait in the same valid
    // registers. The detector has finished the write before its response, so
    // the host fields read back as written.
    for (int hold = 0; hold < 4; hold += 3) begin
      response_in_reset(1'b0, FILL_ADDRESS, {16'hFFFF, 16'h1000 + 16'(hold)}, hold);
      read_back(FILL_ADDRESS, {16'h0000, 16'h1000 + 16'(hold)});
      response_in_reset(1'b1, FILL_ADDRESS, '0, hold);
      read_back(REG_ID, IPM_ID);
    end

    if (errors == 0) $display("UNIT PASS axi_reset");
    else $display("UNIT FAIL axi_reset: %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("UNIT FAIL axi_reset: watchdog");
    $finish;
  end

endmodule
