// ============================================================================
// timebase.sv : bunch slot counter and phase-buffer timeline
// ============================================================================

module timebase
  import ipm_pkg::*;
  import fe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 turn_marker,
  output logic [SLOT_BITS-1:0] slot_now,
  output logic [1:0]           turn_now,
  output logic                 turn_locked,
  output logic                 turn_start_pulse,
  output logic                 turn_realign_pulse,
  output logic                 turn_early_pulse,
  output logic                 turn_missing_pulse,
  output logic [SLOT_BITS-1:0] pb_slot,
  output logic [1:0]           pb_turn
);

  localparam int PB_LAG = PB_WRITE_OFFSET - 1;

  logic                 turn_marker_q;
  logic [SLOT_BITS-1:0] slot_next;
  logic                 turn_step;
  logic [SLOT_BITS:0]   pb_difference;

  // --------------------------------------------------------------------------
  // Slot counter
  // --------------------------------------------------------------------------
  always_comb begin
    if (turn_marker_q) begin
      slot_next = SLOT_BITS'(1);
    end else if (slot_now == SLOT_BITS'(SLOTS - 1)) begin
      slot_next = '0;
    end else begin
      slot_next = slot_now + SLOT_BITS'(1);
    end
  end

  // A marker that re-aligns the counter skips slot 0, so the turn still counts.
  assign turn_realign_pulse = turn_marker_q && slot_now != '0;
  assign turn_step          = (slot_next == '0) || turn_realign_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_marker_q      <= 1'b0;
      turn_locked        <= 1'b0;
      slot_now           <= '0;
      turn_now           <= '0;
      turn_start_pulse   <= 1'b0;
      turn_early_pulse   <= 1'b0;
      turn_missing_pulse <= 1'b0;
    end else begin
      turn_marker_q      <= turn_marker;
      turn_locked        <= turn_locked | turn_marker_q;
      slot_now           <= slot_next;
      turn_now           <= turn_now + 2'(turn_step);
      turn_start_pulse   <= slot_next == '0;
      turn_early_pulse   <= turn_locked && turn_marker_q && slot_now != '0;
      turn_missing_pulse <= turn_locked && !turn_marker_q && slot_now == '0;
    end
  end

  // --------------------------------------------------------------------------
  // Phase-buffer write slot
  // --------------------------------------------------------------------------
  assign pb_difference = {1'b0, slot_now} - (SLOT_BITS + 1)'(PB_LAG);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_slot <= '0;
      pb_turn <= '0;
    end else if (pb_difference[SLOT_BITS]) begin
      pb_slot <= pb_difference[SLOT_BITS-1:0] + SLOT_BITS'(SLOTS);
      pb_turn <= turn_now - 2'd1;
    end else begin
      pb_slot <= pb_difference[SLOT_BITS-1:0];
      pb_turn <= turn_now;
    end
  end

endmodule
