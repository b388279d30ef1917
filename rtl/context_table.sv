// ============================================================================
// context_table.sv : fit context ownership and progress
// ============================================================================

module context_table
  import ipm_pkg::*;
#(
  parameter int CONTEXTS = 48
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [CONTEXT_BITS-1:0] det_query_index,
  output logic [2:0]              det_query_state,
  output logic [SLOT_BITS-1:0]    det_query_slot,

  input  logic [CONTEXT_BITS-1:0] pb_query_index,
  output logic [2:0]              pb_query_state,
  output logic [SLOT_BITS-1:0]    pb_query_slot,

  input  logic                    alloc_valid,
  input  logic [SLOT_BITS-1:0]    alloc_slot,
  output logic [CONTEXT_BITS-1:0] alloc_index,
  output logic                    alloc_available,
  input  logic                    reinject_valid,
  input  logic [CONTEXT_BITS-1:0] reinject_index,
  input  logic                    prime_valid,
  input  logic [CONTEXT_BITS-1:0] prime_index,
  input  logic [1:0]              prime_bank,

  input  logic [CONTEXT_BITS-1:0] ctx_query_index,
  output logic [2:0]              ctx_query_state,
  output logic [SLOT_BITS-1:0]    ctx_query_slot,
  output logic [1:0]              ctx_query_first_bank,
  output logic [9:0]              ctx_query_count,
  output logic                    ctx_query_reinjected,
  input  logic                    ctx_cmd_valid,
  input  logic [CONTEXT_BITS-1:0] ctx_cmd_index,
  input  logic [1:0]              ctx_cmd_op,

  input  logic [CONTEXT_BITS-1:0] ctx_view_index,
  output logic [31:0]             ctx_view_data,
  output logic [6:0]              ctx_active_count
);

  localparam logic [1:0] OP_START   = 2'd0;
  localparam logic [1:0] OP_ADVANCE = 2'd1;
  localparam logic [1:0] OP_CLOSE   = 2'd2;
  localparam logic [1:0] OP_RELEASE = 2'd3;

  logic [2:0]           state      [CONTEXTS];
  logic [SLOT_BITS-1:0] slot       [CONTEXTS];
  logic [1:0]           first_bank [CONTEXTS];
  logic [9:0]           count      [CONTEXTS];
  logic [CONTEXTS-1:0]  reinjected;
  logic [CONTEXTS-1:0]  free;
  logic [9:0]           advanced_count;

  // One incrementer serves every context, because a cycle carries at most
  // one fit engine command.
  assign advanced_count = ((ctx_cmd_index < CONTEXT_BITS'(CONTEXTS)) ? count[ctx_cmd_index] : '0) + 10'd1;

  // ==========================================================================
  // Per-context state
  // ==========================================================================

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic allocate;
    logic prime;
    logic command;
    logic reinject;
    logic context_enable;
    logic context_clk;

    assign allocate = alloc_valid && alloc_available && alloc_index == CONTEXT_BITS'(c);
    assign prime    = prime_valid && prime_index == CONTEXT_BITS'(c);
    assign command  = ctx_cmd_valid && ctx_cmd_index == CONTEXT_BITS'(c);
    assign reinject = reinject_valid && reinject_index == CONTEXT_BITS'(c);
    assign free[c]  = state[c] == CTX_FREE;

    // Context clock gate
    // The clock also runs in reset, so that a reset held from power-up
    // reaches the context even where a simulator sees no reset edge.
    assign context_enable = allocate || prime || command || reinject || !rst_n;

    ipm_clock_gate u_context_gate (
      .clk       (clk),
      .enable    (context_enable),
      .scan_en   (scan_en),
      .gated_clk (context_clk)
    );

    always_ff @(posedge context_clk or negedge rst_n) begin
      if (!rst_n) begin
        state[c]      <= CTX_FREE;
        slot[c]       <= '0;
        first_bank[c] <= '0;
        count[c]      <= '0;
        reinjected[c] <= 1'b0;
      end else if (allocate) begin
        state[c]      <= CTX_WAIT_FIRST;
        slot[c]       <= alloc_slot;
        first_bank[c] <= '0;
        count[c]      <= '0;
        reinjected[c] <= 1'b0;
      end else begin
        if (prime && state[c] == CTX_WAIT_FIRST) begin
          state[c]      <= CTX_PRIMED;
          first_bank[c] <= prime_bank;
        end

        if (command) begin
          case (ctx_cmd_op)
            OP_START: begin
              if (state[c] == CTX_PRIMED) begin
                state[c] <= CTX_FITTING;
                count[c] <= 10'd1;
              end
            end
            OP_ADVANCE: begin
              if (state[c] == CTX_FITTING) begin
                count[c] <= advanced_count;
              end
            end
            OP_CLOSE: begin
              if (state[c] == CTX_FITTING) begin
                state[c] <= CTX_CLOSING;
              end
            end
            OP_RELEASE: begin
              if (state[c] == CTX_CLOSING) begin
                state[c] <= CTX_FREE;
              end
            end
          endcase
        end

        if (reinject && state[c] != CTX_FREE) begin
          reinjected[c] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Lowest free context
  // ==========================================================================

  // The index being allocated is masked here, so back-to-back new bunches in
  // neighbouring slots get different contexts.
  logic [CONTEXTS-1:0]     candidates;
  logic [CONTEXT_BITS-1:0] lowest_index;
  logic                    lowest_found;

  always_comb begin
    candidates = free;
    if (alloc_valid && alloc_available) begin
      candidates[alloc_index] = 1'b0;
    end
    lowest_index = '0;
    lowest_found = 1'b0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (candidates[c]) begin
        lowest_index = CONTEXT_BITS'(c);
        lowest_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_index     <= '0;
      alloc_available <= 1'b0;
    end else begin
      alloc_index     <= lowest_index;
      alloc_available <= lowest_found;
    end
  end

  // ==========================================================================
  // Active count
  // ==========================================================================

  logic [6:0] active_sum;

  always_comb begin
    active_sum = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      active_sum = active_sum + 7'(!free[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_active_count <= '0;
    end else begin
      ctx_active_count <= active_sum;
    end
  end

  // ==========================================================================
  // Query ports
  // ==========================================================================

  logic det_in_range;
  logic pb_in_range;
  logic fit_in_range;
  logic view_in_range;

  assign det_in_range  = det_query_index < CONTEXT_BITS'(CONTEXTS);
  assign pb_in_range   = pb_query_index < CONTEXT_BITS'(CONTEXTS);
  assign fit_in_range  = ctx_query_index < CONTEXT_BITS'(CONTEXTS);
  assign view_in_range = ctx_view_index < CONTEXT_BITS'(CONTEXTS);

  assign det_query_state      = det_in_range ? state[det_query_index] : CTX_FREE;
  assign det_query_slot       = det_in_range ? slot[det_query_index] : '0;
  assign pb_query_state       = pb_in_range ? state[pb_query_index] : CTX_FREE;
  assign pb_query_slot        = pb_in_range ? slot[pb_query_index] : '0;
  assign ctx_query_state      = fit_in_range ? state[ctx_query_index] : CTX_FREE;
  assign ctx_query_slot       = fit_in_range ? slot[ctx_query_index] : '0;
  assign ctx_query_first_bank = fit_in_range ? first_bank[ctx_query_index] : '0;
  assign ctx_query_count      = fit_in_range ? count[ctx_query_index] : '0;
  assign ctx_query_reinjected = fit_in_range && reinjected[ctx_query_index];

  always_comb begin
    ctx_view_data = '0;
    if (view_in_range) begin
      ctx_view_data[31:29] = state[ctx_view_index];
      ctx_view_data[28]    = reinjected[ctx_view_index];
      ctx_view_data[25:16] = count[ctx_view_index];
      ctx_view_data[8:0]   = slot[ctx_view_index];
    end
  end

endmodule
