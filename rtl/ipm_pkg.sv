// ============================================================================
// ipm_pkg.sv : shared constants of the injection phase monitor
// ============================================================================

package ipm_pkg;

  // --------------------------------------------------------------------------
  // Ring and turn
  // --------------------------------------------------------------------------
  localparam int SLOTS            = 330;
  localparam int SLOT_BITS        = 9;
  localparam int FRAME_CYCLES     = 6;
  localparam int FRAMES           = 55;
  localparam int MAX_CONTEXTS     = 54;
  localparam int CONTEXT_BITS     = 6;
  localparam int SAMPLES          = 8;
  localparam int SAMPLE_BITS      = 10;
  localparam int VETO_LATENCY     = 10;

  // --------------------------------------------------------------------------
  // Fill-pattern word
  // --------------------------------------------------------------------------
  localparam int FP_REF_LSB       = 0;
  localparam int FP_REF_BITS      = 14;
  localparam int FP_FIT_EN        = 14;
  localparam int FP_ARMED         = 15;
  localparam int FP_CTX_VALID     = 16;
  localparam int FP_CTX_LSB       = 17;
  localparam int FP_VETO_LSB      = 23;
  localparam int FP_VETO_BITS     = 9;
  localparam logic [31:0] FP_HOST_MASK     = 32'h0000_FFFF;
  localparam logic [31:0] FP_DETECTOR_MASK = 32'hFFFF_0000;

  // --------------------------------------------------------------------------
  // Phase-buffer word
  // --------------------------------------------------------------------------
  localparam int PB_PHASE_LSB     = 0;
  localparam int PB_PHASE_BITS    = 16;
  localparam int PB_CHARGE_LSB    = 16;
  localparam int PB_CHARGE_BITS   = 14;
  localparam int PB_VALID         = 30;

  // --------------------------------------------------------------------------
  // Context states
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    CTX_FREE       = 3'd0,
    CTX_WAIT_FIRST = 3'd1,
    CTX_PRIMED     = 3'd2,
    CTX_FITTING    = 3'd3,
    CTX_CLOSING    = 3'd4
  } context_state_t;

  // --------------------------------------------------------------------------
  // Record header (word 0)
  // --------------------------------------------------------------------------
  localparam logic [3:0] RECORD_TAG = 4'hA;
  localparam int REC_TAG_LSB      = 28;
  localparam int REC_CTX_LSB      = 22;
  localparam int REC_SLOT_LSB     = 13;
  localparam int REC_UPDATES_LSB  = 3;
  localparam int REC_UPDATES_BITS = 10;
  localparam int REC_REINJECTED   = 2;
  localparam int REC_SATURATED    = 1;
  localparam int RECORD_WORDS     = 4;

  // --------------------------------------------------------------------------
  // AXI4-Lite register map (byte addresses)
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_THRESHOLD      = 12'h00C;
  localparam logic [11:0] REG_VETO_TURNS     = 12'h010;
  localparam logic [11:0] REG_WINDOW_TURNS   = 12'h014;
  localparam logic [11:0] REG_TEMPLATE_Q     = 12'h018;
  localparam logic [11:0] REG_TEMPLATE_D     = 12'h01C;
  localparam logic [11:0] REG_FIT_CONFIG     = 12'h020;
  localparam logic [11:0] REG_CONTEXTS       = 12'h024;
  localparam logic [11:0] REG_CNT_INJECTIONS = 12'h040;
  localparam logic [11:0] REG_CNT_ALLOC_FAIL = 12'h044;
  localparam logic [11:0] REG_CNT_RECORDS    = 12'h048;
  localparam logic [11:0] REG_CNT_DROPPED    = 12'h04C;
  localparam logic [11:0] REG_CNT_UPDATES    = 12'h050;
  localparam logic [11:0] REG_CNT_DUE        = 12'h054;
  localparam logic [11:0] REG_SLOTS_LAST     = 12'h058;
  localparam logic [11:0] REG_SLOTS_MIN      = 12'h05C;
  localparam logic [11:0] REG_ACTIVE         = 12'h060;
  localparam logic [11:0] REG_LAST_INJECTION = 12'h064;
  localparam logic [11:0] REG_CONTEXT_BASE   = 12'h100;
  localparam logic [11:0] REG_FILL_BASE      = 12'h800;

  localparam logic [31:0] IPM_ID             = 32'h4950_4D01;

  // CTRL bits
  localparam int CTRL_ENABLE       = 0;
  localparam int CTRL_TRIGGER_GATE = 1;
  localparam int CTRL_FIT_ENABLE   = 2;
  localparam int CTRL_CLEAR        = 3;
  localparam int CTRL_VETO_FORCE   = 4;
  localparam int CTRL_VETO_MASK    = 5;

  // STATUS bits, sticky, write one to clear (bit 0 is live)
  localparam int ST_SWEEP_BUSY     = 0;
  localparam int ST_DECISION_LATE  = 1;
  localparam int ST_ALLOC_FAIL     = 2;
  localparam int ST_RECORD_DROPPED = 3;
  localparam int ST_TURN_EARLY     = 4;
  localparam int ST_TURN_MISSING   = 5;
  localparam int ST_SAMPLE_MARKER  = 6;
  localparam int ST_SAMPLE_GAP     = 7;

  // Reset values
  localparam logic [13:0] THRESHOLD_RESET    = 14'd200;
  localparam logic [8:0]  VETO_TURNS_RESET   = 9'd16;
  localparam logic [9:0]  WINDOW_TURNS_RESET = 10'd512;
  localparam logic [9:0]  WINDOW_TURNS_MIN   = 10'd16;
  localparam logic [23:0] TEMPLATE_Q_RESET   = 24'h00_9488;
  localparam logic [23:0] TEMPLATE_D_RESET   = 24'h00_A1B8;
  localparam logic [7:0]  FIT_CONFIG_RESET   = 8'h84;

endpackage
