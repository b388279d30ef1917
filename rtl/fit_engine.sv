// ============================================================================
// fit_engine.sv : RLS fit of every context, one update per frame
// ============================================================================

module fit_engine
  import ipm_pkg::*;
#(
  parameter int CONTEXTS = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [8:0]  pb_slot,
  input  logic [1:0]  pb_turn,

  output logic        pb_read_enable,
  output logic [7:0]  pb_read_address,
  input  logic [31:0] pb_read_data,

  output logic [5:0]  ctx_query_index,
  input  logic [2:0]  ctx_query_state,
  input  logic [8:0]  ctx_query_slot,
  input  logic [1:0]  ctx_query_first_bank,
  input  logic [9:0]  ctx_query_count,
  input  logic        ctx_query_reinjected,
  output logic        ctx_cmd_valid,
  output logic [5:0]  ctx_cmd_index,
  output logic [1:0]  ctx_cmd_op,

  input  logic [9:0]  cfg_window_turns,
  input  logic [7:0]  cfg_fit_config,

  output logic        res_write_valid,
  output logic        res_write_first,
  output logic [31:0] res_write_data,
  input  logic        res_record_space,

  output logic        record_written_pulse,
  output logic        record_dropped_pulse,
  output logic        update_made_pulse,
  output logic        update_due_pulse
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [1:0] OP_START   = 2'd0;
  localparam logic [1:0] OP_ADVANCE = 2'd1;
  localparam logic [1:0] OP_CLOSE   = 2'd2;
  localparam logic [1:0] OP_RELEASE = 2'd3;

  localparam logic signed [23:0] P_ONE  = 24'sd2097152;
  localparam int                 LANES  = 18;
  localparam int                 YDEPTH = 8;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================
  function automatic logic [5:0] length_unsigned(input logic [47:0] value);
    length_unsigned = '0;
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      if (value[bit_index]) begin
        length_unsigned = 6'(bit_index + 1);
      end
    end
  endfunction

  // The covariance renormalisation finds the highest set bit in groups of
  // eight and then among the six groups, because a select chain of 48 set its
  // worst path. The other length counts have slack and keep the short form.
  function automatic logic [5:0] length_grouped(input logic [47:0] value);
    logic [2:0] group_top [6];
    logic [5:0] group_any;
    length_grouped = '0;
    for (int group = 0; group < 6; group++) begin
      group_any[group] = |value[8 * group +: 8];
      group_top[group] = '0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (value[8 * group + bit_index]) begin
          group_top[group] = 3'(bit_index);
        end
      end
    end
    for (int group = 0; group < 6; group++) begin
      if (group_any[group]) begin
        length_grouped = 6'(8 * group) + 6'(group_top[group]) + 6'd1;
      end
    end
  endfunction

  function automatic logic [47:0] magnitude_bits(input logic signed [47:0] value);
    return value ^ {48{value[47]}};
  endfunction

  // Shift right by a signed amount (left when negative) into 73 bits. The
  // amount is clamped to -31..48, which changes no saturated result.
  function automatic logic signed [72:0] shift_wide(input logic signed [41:0] value,
                                                    input logic signed [8:0]  amount);
    logic signed [72:0] extended;
    logic        [6:0]  distance;
    extended = $signed({value, 31'd0});
    if (amount < -9'sd31) begin
      distance = 7'd0;
    end else if (amount > 9'sd48) begin
      distance = 7'd79;
    end else begin
      distance = 7'(amount + 9'sd31);
    end
    return extended >>> distance;
  endfunction

  function automatic logic fits(input logic signed [72:0] value, input int bits);
    logic signed [72:0] high;
    logic signed [72:0] low;
    high = (73'sd1 <<< (bits - 1)) - 73'sd1;
    low  = -(73'sd1 <<< (bits - 1));
    return value <= high && value >= low;
  endfunction

  function automatic logic signed [72:0] clip(input logic signed [72:0] value, input int bits);
    logic signed [72:0] high;
    logic signed [72:0] low;
    high = (73'sd1 <<< (bits - 1)) - 73'sd1;
    low  = -(73'sd1 <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic logic [22:0] normalise17(input logic [47:0] value, input logic [5:0] length);
    logic [47:0] shifted;
    if (length >= 6'd17) begin
      shifted = value >> (length - 6'd17);
    end else begin
      shifted = value << (6'd17 - length);
    end
    return {length, shifted[16:0]};
  endfunction

  // ==========================================================================
  // Frame timing
  // ==========================================================================
  logic [5:0] frame;
  logic [5:0] at;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
      at    <= '0;
    end else begin
      frame <= 6'(pb_slot / 9'd6);
      at    <= 6'b1 << (pb_slot % 9'd6);
    end
  end

  // ==========================================================================
  // Frame cycle clock gates
  // ==========================================================================
  logic cycle0_clk;
  logic cycle1_clk;
  logic cycle2_clk;
  logic cycle3_clk;
  logic cycle4_clk;
  logic cycle5_clk;
  logic step_clk;
  logic step_load;
  logic lane_flags_clk;
  logic lane_flags_load;

  ipm_clock_gate u_cycle0_gate (
    .clk       (clk),
    .enable    (at[0]),
    .scan_en   (scan_en),
    .gated_clk (cycle0_clk)
  );

  ipm_clock_gate u_cycle1_gate (
    .clk       (clk),
    .enable    (at[1]),
    .scan_en   (scan_en),
    .gated_clk (cycle1_clk)
  );

  ipm_clock_gate u_cycle2_gate (
    .clk       (clk),
    .enable    (at[2]),
    .scan_en   (scan_en),
    .gated_clk (cycle2_clk)
  );

  ipm_clock_gate u_cycle3_gate (
    .clk       (clk),
    .enable    (at[3]),
    .scan_en   (scan_en),
    .gated_clk (cycle3_clk)
  );

  ipm_clock_gate u_cycle4_gate (
    .clk       (clk),
    .enable    (at[4]),
    .scan_en   (scan_en),
    .gated_clk (cycle4_clk)
  );

  ipm_clock_gate u_cycle5_gate (
    .clk       (clk),
    .enable    (at[5]),
    .scan_en   (scan_en),
    .gated_clk (cycle5_clk)
  );

  // The covariance steps are one array that loads in cycles 2 and 3, so
  // their gate opens in both cycles.
  assign step_load = at[2] | at[3];

  ipm_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step_load),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  // The lane flags keep their clock in reset, so that a reset held from
  // power-up reaches them even where a simulator sees no reset edge.
  assign lane_flags_load = at[1] | ~rst_n;

  ipm_clock_gate u_lane_flags_gate (
    .clk       (clk),
    .enable    (lane_flags_load),
    .scan_en   (scan_en),
    .gated_clk (lane_flags_clk)
  );

  // ==========================================================================
  // Context query, t0
  // ==========================================================================
  logic       query_valid;
  logic [5:0] query_index;
  logic [2:0] query_state;
  logic [8:0] query_slot;
  logic [1:0] query_first_bank;
  logic [9:0] query_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      query_valid <= 1'b0;
    end else if (at[0]) begin
      query_valid <= frame < 6'(CONTEXTS);
    end
  end

  always_ff @(posedge cycle0_clk) begin
    query_index      <= frame;
    query_state      <= ctx_query_state;
    query_slot       <= ctx_query_slot;
    query_first_bank <= ctx_query_first_bank;
    query_count      <= ctx_query_count;
  end

  // ==========================================================================
  // Bank choice and lane tag, t1
  // ==========================================================================
  // A slot at or before the frame's first slot was written at least two cycles
  // before this read, so its word of this turn is used. Later slots use the
  // previous turn's word, and no read meets the write of its own address.
  typedef struct packed {
    logic [5:0]  index;
    logic [8:0]  slot;
    logic [3:0]  shift;
    logic [9:0]  made;
    logic        saturated;
    logic [15:0] first_phase;
    logic        range_error;
    logic        no_equilibrium;
    logic        no_oscillation;
    logic [22:0] z;
    logic [23:0] c_high;
    logic [24:0] real_part;
    logic [15:0] offset;
    logic [15:0] mu;
    logic [15:0] damping;
    logic [23:0] tune;
  } lane_t;

  lane_t [LANES - 1:0] lane;
  logic       lane_active [LANES];
  logic       lane_start  [LANES];
  logic       lane_last   [LANES];
  logic       lane_due    [LANES];
  logic [8:0] frame_first_slot;
  logic [1:0] bank;
  logic       start_now;
  logic       fitting_now;
  logic [9:0] window;
  logic [10:0] phase_index;

  assign frame_first_slot = 9'(query_index) * 9'd6;
  assign bank             = (query_slot <= frame_first_slot) ? pb_turn : pb_turn - 2'd1;
  assign start_now        = query_valid && query_state == CTX_PRIMED && bank == query_first_bank;
  assign fitting_now      = query_valid && query_state == CTX_FITTING;
  assign phase_index      = start_now ? 11'd1 : 11'(query_count) + 11'd1;

  always_comb begin
    if (cfg_window_turns < WINDOW_TURNS_MIN) begin
      window = WINDOW_TURNS_MIN;
    end else if (cfg_window_turns > 10'd512) begin
      window = 10'd512;
    end else begin
      window = cfg_window_turns;
    end
  end

  assign pb_read_enable  = at[1] && (start_now || fitting_now);
  assign pb_read_address = {bank, query_index};

  always_ff @(posedge lane_flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LANES; stage++) begin
        lane_active[stage] <= 1'b0;
        lane_start[stage]  <= 1'b0;
        lane_last[stage]   <= 1'b0;
        lane_due[stage]    <= 1'b0;
      end
    end else begin
      lane_active[0] <= start_now || fitting_now;
      lane_start[0]  <= start_now;
      lane_last[0]   <= fitting_now && phase_index >= 11'(window);
      lane_due[0]    <= fitting_now && phase_index >= 11'd3;
      for (int stage = 1; stage < LANES; stage++) begin
        lane_active[stage] <= lane_active[stage - 1];
        lane_start[stage]  <= lane_start[stage - 1];
        lane_last[stage]   <= lane_last[stage - 1];
        lane_due[stage]    <= lane_due[stage - 1];
      end
    end
  end

  // ==========================================================================
  // Context state memories
  // ==========================================================================
  logic        state_enable;
  logic        state_write;
  logic [5:0]  state_address;
  logic [63:0] state_write_data [5];
  logic [63:0] state_read_data  [5];

  always_comb begin
    state_enable  = 1'b0;
    state_write   = 1'b0;
    state_address = query_index;
    if (at[1]) begin
      state_enable  = fitting_now;
      state_address = query_index;
    end else if (at[2]) begin
      state_enable  = lane_active[7] && !lane_start[7];
      state_address = lane[7].index;
    end else if (at[0]) begin
      state_enable  = lane_active[7];
      state_write   = 1'b1;
      state_address = lane[7].index;
    end
  end

  ipm_sram_1p64x64 context_state0 (
    .clk (clk), .enable (state_enable), .write_enable (state_write), .address (state_address),
    .write_data (state_write_data[0]), .read_data (state_read_data[0]));

  ipm_sram_1p64x64 context_state1 (
    .clk (clk), .enable (state_enable), .write_enable (state_write), .address (state_address),
    .write_data (state_write_data[1]), .read_data (state_read_data[1]));

  ipm_sram_1p64x64 context_state2 (
    .clk (clk), .enable (state_enable), .write_enable (state_write), .address (state_address),
    .write_data (state_write_data[2]), .read_data (state_read_data[2]));

  ipm_sram_1p64x64 context_state3 (
    .clk (clk), .enable (state_enable), .write_enable (state_write), .address (state_address),
    .write_data (state_write_data[3]), .read_data (state_read_data[3]));

  ipm_sram_1p64x64 context_state4 (
    .clk (clk), .enable (state_enable), .write_enable (state_write), .address (state_address),
    .write_data (state_write_data[4]), .read_data (state_read_data[4]));

  // Unpacked state, fresh at START
  typedef struct packed {
    logic signed [23:0] p00;
    logic signed [23:0] p01;
    logic signed [23:0] p02;
    logic signed [23:0] p11;
    logic signed [23:0] p12;
    logic signed [23:0] p22;
    logic        [6:0]  x;
    logic signed [31:0] a1;
    logic signed [31:0] a2;
    logic signed [31:0] c;
    logic signed [15:0] y0;
    logic signed [15:0] y1;
    logic signed [15:0] y2;
    logic               v0;
    logic               v1;
    logic               v2;
    logic        [9:0]  made;
    logic               saturated;
    logic        [3:0]  shift;
  } context_t;

  function automatic context_t unpack_state(input logic [63:0] word0, input logic [63:0] word1,
                                            input logic [63:0] word2, input logic [63:0] word3,
                                            input logic [63:0] word4, input logic fresh,
                                            input logic [7:0] fit_config);
    context_t state;
    if (fresh) begin
      state     = '0;
      state.p00 = P_ONE;
      state.p11 = P_ONE;
      state.p22 = P_ONE;
      state.x   = 7'd21 + 7'(fit_config[3:0]);
      state.shift = fit_config[7:4];
    end else begin
      state.p00       = word0[23:0];
      state.p01       = word0[47:24];
      state.x         = word0[54:48];
      state.v0        = word0[55];
      state.v1        = word0[56];
      state.v2        = word0[57];
      state.saturated = word0[58];
      state.shift     = word0[62:59];
      state.p02       = word1[23:0];
      state.p11       = word1[47:24];
      state.y0        = word1[63:48];
      state.p12       = word2[23:0];
      state.p22       = word2[47:24];
      state.y1        = word2[63:48];
      state.a1        = word3[31:0];
      state.a2        = word3[63:32];
      state.c         = word4[31:0];
      state.y2        = word4[47:32];
      state.made      = word4[57:48];
    end
    return state;
  endfunction

  // ==========================================================================
  // Decode and centring, t3
  // ==========================================================================
  context_t           early;
  logic               phase_valid;
  logic signed [15:0] phase_value;
  logic               update_now;

  logic signed [16:0] u;
  logic signed [16:0] u1;
  logic signed [16:0] u2;
  logic signed [23:0] p12;
  logic signed [23:0] a1_high;
  logic signed [23:0] a2_high;
  logic signed [38:0] c_term;
  logic        [6:0]  x_early;
  logic        [3:0]  shift_early;
  logic signed [43:0] p02_shifted;
  logic signed [43:0] p12_shifted;
  logic signed [43:0] p22_shifted;

  assign early       = unpack_state(state_read_data[0], state_read_data[1], state_read_data[2],
                                    state_read_data[3], state_read_data[4], lane_start[0],
                                    cfg_fit_config);
  assign phase_valid = pb_read_data[PB_VALID];
  assign phase_value = pb_read_data[15:0];
  assign update_now  = lane_active[0] && !lane_start[0] && phase_valid && early.v1 && early.v2;

  always_ff @(posedge cycle3_clk) begin
    u           <= 17'(phase_value) - 17'(early.y0);
    u1          <= 17'(early.y1) - 17'(early.y0);
    u2          <= 17'(early.y2) - 17'(early.y0);
    p12         <= early.p12;
    a1_high     <= early.a1[31:8];
    a2_high     <= early.a2[31:8];
    c_term      <= 39'((47'(early.c) <<< early.shift) >>> 8);
    x_early     <= early.x;
    shift_early <= early.shift;
    p02_shifted <= 44'(early.p02) <<< early.shift;
    p12_shifted <= 44'(early.p12) <<< early.shift;
    p22_shifted <= 44'(early.p22) <<< early.shift;
  end

  // Counter pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_due_pulse  <= 1'b0;
      update_made_pulse <= 1'b0;
    end else begin
      update_due_pulse  <= at[3] && lane_due[0];
      update_made_pulse <= at[3] && update_now;
    end
  end

  // Phase and update flag, carried to the write-back
  // valid_carry, no_equilibrium and theta_new are packed. A register on
  // another gated clock loads straight from them, and Yosys would fold that
  // register into a read port of an unpacked array and drop its name.
  logic signed [15:0]  phase_carry  [YDEPTH];
  logic [YDEPTH - 1:0] valid_carry;
  logic                update_carry [YDEPTH];

  always_ff @(posedge cycle3_clk) begin
    phase_carry[0]  <= phase_value;
    valid_carry[0]  <= phase_valid;
    update_carry[0] <= update_now;
    for (int depth = 1; depth < YDEPTH; depth++) begin
      phase_carry[depth]  <= phase_carry[depth - 1];
      valid_carry[depth]  <= valid_carry[depth - 1];
      update_carry[depth] <= update_carry[depth - 1];
    end
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================
  logic signed [23:0] mul_a       [5];
  logic signed [17:0] mul_b       [5];
  logic signed [41:0] mul_product [5];

  for (genvar unit = 0; unit < 5; unit++) begin : g_multiplier
    fit_multiplier multiplier (
      .clk     (clk),
      .a       (mul_a[unit]),
      .b       (mul_b[unit]),
      .product (mul_product[unit])
    );
  end

  // ==========================================================================
  // Gain vector G = P phi, t6 and t7
  // ==========================================================================
  logic signed [43:0] g0_sum;
  logic signed [43:0] g1_sum;
  logic signed [43:0] g2_part;
  logic signed [43:0] g0;
  logic signed [43:0] g1;
  logic signed [43:0] g2;

  always_ff @(posedge cycle0_clk) begin
    g0_sum  <= 44'(mul_product[0]) + 44'(mul_product[1]);
    g1_sum  <= 44'(mul_product[2]) + 44'(mul_product[3]);
    g2_part <= 44'(mul_product[4]) + p22_shifted;
  end

  // Prediction error, rounded to a quarter LSB, t4 to t8
  logic signed [43:0] error_base;
  logic signed [43:0] prediction;
  logic signed [43:0] error_wide;
  logic signed [25:0] error_rounded;
  logic signed [17:0] error_early;
  logic               error_saturated;

  always_ff @(posedge cycle4_clk) begin
    error_base <= (44'(u) <<< 20) - 44'(c_term) + 44'sd131072;
  end

  always_ff @(posedge cycle1_clk) begin
    g0         <= g0_sum + p02_shifted;
    g1         <= g1_sum + p12_shifted;
    g2         <= g2_part + 44'(mul_product[0]);
    prediction <= 44'(mul_product[1]) + 44'(mul_product[2]);
  end

  assign error_wide    = error_base - prediction;
  assign error_rounded = 26'(error_wide >>> 18);

  always_ff @(posedge cycle2_clk) begin
    error_early     <= 18'(clip(73'(error_rounded), 18));
    error_saturated <= !fits(73'(error_rounded), 18);
  end

  // ==========================================================================
  // Normalised gain vector, t8
  // ==========================================================================
  logic [5:0]         g_length;
  logic [4:0]         g_shift;
  logic signed [23:0] gn_next [3];
  logic signed [23:0] gn      [3];
  logic signed [23:0] gn_copy [5][3];
  logic [4:0]         h;
  logic [6:0]         q;
  logic [3:0]         shift_middle;

  assign g_length = length_unsigned(magnitude_bits(48'(g0)) | magnitude_bits(48'(g1))
                                    | magnitude_bits(48'(g2)));
  assign g_shift  = (g_length > 6'd23) ? 5'(g_length - 6'd23) : 5'd0;
  assign gn_next[0] = 24'(g0 >>> g_shift);
  assign gn_next[1] = 24'(g1 >>> g_shift);
  assign gn_next[2] = 24'(g2 >>> g_shift);

  always_ff @(posedge cycle2_clk) begin
    h            <= g_shift;
    q            <= (x_early > 7'(g_shift)) ? x_early - 7'(g_shift) : 7'd0;
    shift_middle <= shift_early;
    for (int entry = 0; entry < 3; entry++) begin
      gn[entry]         <= gn_next[entry];
      gn_copy[0][entry] <= gn[entry];
      for (int depth = 1; depth < 5; depth++) begin
        gn_copy[depth][entry] <= gn_copy[depth - 1][entry];
      end
    end
  end

  // Quarter-LSB error, carried to the parameter update
  logic signed [17:0] error_copy     [6];
  logic               saturated_copy [6];

  always_ff @(posedge cycle2_clk) begin
    error_copy[0]     <= error_early;
    saturated_copy[0] <= error_saturated;
    for (int depth = 1; depth < 6; depth++) begin
      error_copy[depth]     <= error_copy[depth - 1];
      saturated_copy[depth] <= saturated_copy[depth - 1];
    end
  end

  // ==========================================================================
  // Denominator 1 + phi' P phi, t9 to t16
  // ==========================================================================
  logic signed [43:0] g2_shifted;
  logic signed [43:0] s_part;
  logic signed [43:0] s_sum;
  logic        [42:0] s;
  logic        [6:0]  q_late;
  logic        [4:0]  h_late      [5];
  logic        [47:0] z_one;
  logic        [47:0] z_low;
  logic        [24:0] z_lower_sum;
  logic        [23:0] z_one_upper;
  logic        [23:0] z_low_upper;
  logic        [47:0] z;
  logic        [6:0]  clip_amount [4];
  logic        [16:0] divisor;
  logic        [5:0]  z_length;

  always_ff @(posedge cycle3_clk) begin
    g2_shifted <= 44'(gn[2]) <<< shift_middle;
  end

  always_ff @(posedge cycle5_clk) begin
    s_part <= 44'(mul_product[0]) + 44'(mul_product[1]);
  end

  assign s_sum = s_part + g2_shifted;

  always_ff @(posedge cycle0_clk) begin
    s      <= s_sum[43] ? 43'd0 : s_sum[42:0];
    q_late <= q;
  end

  always_ff @(posedge cycle1_clk) begin
    if (q_late <= 7'd47) begin
      z_one <= 48'd1 << q_late;
      z_low <= 48'(s);
    end else begin
      z_one <= 48'd1 << 47;
      z_low <= 48'(s >> (q_late - 7'd47));
    end
  end

  // The 48-bit sum is split over two cycles to keep one short add per cycle.
  always_ff @(posedge cycle2_clk) begin
    z_lower_sum <= {1'b0, z_one[23:0]} + {1'b0, z_low[23:0]};
    z_one_upper <= z_one[47:24];
    z_low_upper <= z_low[47:24];
  end

  always_ff @(posedge cycle3_clk) begin
    z <= {z_one_upper + z_low_upper + 24'(z_lower_sum[24]), z_lower_sum[23:0]};
  end

  always_ff @(posedge cycle4_clk) begin
    {z_length, divisor} <= normalise17(z, length_unsigned(z));
  end

  // Clip amount and gain shift delay lines
  // Each entry of these two arrays loads in a different frame cycle, and one
  // array takes one clock, so they stay on the free-running clock.
  always_ff @(posedge clk) begin
    if (at[0]) begin
      h_late[0] <= h;
    end
    if (at[1]) begin
      clip_amount[0] <= (q_late <= 7'd47) ? 7'd0 : q_late - 7'd47;
      h_late[1]      <= h_late[0];
    end
    if (at[2]) begin
      clip_amount[1] <= clip_amount[0];
      h_late[2]      <= h_late[1];
    end
    if (at[3]) begin
      clip_amount[2] <= clip_amount[1];
      h_late[3]      <= h_late[2];
    end
    if (at[4]) begin
      clip_amount[3] <= clip_amount[2];
      h_late[4]      <= h_late[3];
    end
  end

  // ==========================================================================
  // Reciprocal, update at t20 and close at t49
  // ==========================================================================
  logic [16:0] reciprocal_in;
  logic [16:0] reciprocal_out;
  logic [16:0] den_divisor;

  assign reciprocal_in = at[1] ? den_divisor : divisor;

  fit_reciprocal reciprocal (
    .clk      (clk),
    .divisor  (reciprocal_in),
    .quotient (reciprocal_out)
  );

  logic        [16:0] rm;
  logic signed [8:0]  p_shift     [5];
  logic signed [8:0]  theta_shift [5];

  always_ff @(posedge cycle1_clk) begin
    rm <= reciprocal_out;
  end

  // Step exponents, t20
  always_ff @(posedge cycle2_clk) begin
    p_shift[0]     <= 9'(z_length) + 9'(clip_amount[3]) - 9'(h_late[4]) - 9'sd7;
    theta_shift[0] <= 9'(z_length) + 9'(clip_amount[3]) - 9'sd27;
    for (int depth = 1; depth < 5; depth++) begin
      p_shift[depth]     <= p_shift[depth - 1];
      theta_shift[depth] <= theta_shift[depth - 1];
    end
  end

  // ==========================================================================
  // Gain k = G / Z, t41
  // ==========================================================================
  logic signed [23:0] kt [3];
  logic signed [17:0] gs [3];

  always_ff @(posedge cycle5_clk) begin
    kt[0] <= 24'(mul_product[2] >>> 17);
    kt[1] <= 24'(mul_product[3] >>> 17);
    kt[2] <= 24'(mul_product[4] >>> 17);
  end

  assign gs[0] = 18'(gn_copy[4][0] >>> 6);
  assign gs[1] = 18'(gn_copy[4][1] >>> 6);
  assign gs[2] = 18'(gn_copy[4][2] >>> 6);

  // ==========================================================================
  // Covariance and parameter steps, t44 and t45
  // ==========================================================================
  logic signed [29:0] p_step     [6];
  logic signed [33:0] theta_step [3];
  logic               step_saturated;
  logic               step_saturated_early;
  logic signed [72:0] p_wide     [5];
  logic signed [72:0] p22_wide;
  logic signed [72:0] theta_wide [3];

  for (genvar unit = 0; unit < 5; unit++) begin : g_p_wide
    assign p_wide[unit] = shift_wide(mul_product[unit], p_shift[3]);
  end

  assign p22_wide      = shift_wide(mul_product[0], p_shift[4]);
  assign theta_wide[0] = shift_wide(mul_product[1], theta_shift[4]);
  assign theta_wide[1] = shift_wide(mul_product[2], theta_shift[4]);
  assign theta_wide[2] = shift_wide(mul_product[3], theta_shift[4]);

  always_ff @(posedge step_clk) begin
    if (at[2]) begin
      for (int entry = 0; entry < 5; entry++) begin
        p_step[entry] <= 30'(clip(p_wide[entry], 30));
      end
    end
    if (at[3]) begin
      p_step[5] <= 30'(clip(p22_wide, 30));
    end
  end

  always_ff @(posedge cycle2_clk) begin
    step_saturated_early <= !fits(p_wide[0], 30) || !fits(p_wide[1], 30) || !fits(p_wide[2], 30)
                            || !fits(p_wide[3], 30) || !fits(p_wide[4], 30);
  end

  always_ff @(posedge cycle3_clk) begin
    theta_step[0] <= 34'(clip(theta_wide[0], 34));
    theta_step[1] <= 34'(clip(theta_wide[1], 34));
    theta_step[2] <= 34'(clip(theta_wide[2], 34));
    step_saturated <= step_saturated_early || !fits(p22_wide, 30) || !fits(theta_wide[0], 34)
                      || !fits(theta_wide[1], 34) || !fits(theta_wide[2], 34);
  end

  // ==========================================================================
  // New state, t46
  // ==========================================================================
  context_t           late;
  logic signed [30:0] p_sum     [6];
  logic signed [34:0] theta_sum [3];
  logic signed [23:0] p_old     [6];
  logic signed [31:0] theta_old [3];
  logic               late_update;

  assign late = unpack_state(state_read_data[0], state_read_data[1], state_read_data[2],
                             state_read_data[3], state_read_data[4], lane_start[7],
                             cfg_fit_config);
  assign p_old     = '{late.p00, late.p01, late.p02, late.p11, late.p12, late.p22};
  assign theta_old = '{late.a1, late.a2, late.c};
  assign late_update = update_carry[YDEPTH - 1];

  for (genvar entry = 0; entry < 6; entry++) begin : g_p_sum
    assign p_sum[entry] = 31'(p_old[entry]) - 31'(p_step[entry]);
  end

  for (genvar entry = 0; entry < 3; entry++) begin : g_theta_sum
    assign theta_sum[entry] = 35'(theta_old[entry]) + 35'(theta_step[entry]);
  end

  typedef logic signed [31:0] theta_word_t;

  logic signed [27:0] p_new      [6];
  theta_word_t [2:0]  theta_new;
  context_t           carried;
  logic               new_update;
  logic        [8:0]  sum_overflow;
  logic               step_overflow;

  // The range checks of the nine sums are registered apart from the state
  // and joined to its saturation bit at t47. The sums, their checks and the
  // OR into the bit do not fit in one cycle at the slow corner.
  always_ff @(posedge cycle4_clk) begin
    for (int entry = 0; entry < 6; entry++) begin
      p_new[entry]        <= late_update ? 28'(clip(73'(p_sum[entry]), 28)) : 28'(p_old[entry]);
      sum_overflow[entry] <= !fits(73'(p_sum[entry]), 28);
    end
    for (int entry = 0; entry < 3; entry++) begin
      theta_new[entry]        <= late_update ? 32'(clip(73'(theta_sum[entry]), 32)) : theta_old[entry];
      sum_overflow[6 + entry] <= !fits(73'(theta_sum[entry]), 32);
    end
    step_overflow <= saturated_copy[5] | step_saturated;
    carried       <= late;
    new_update    <= late_update;
    carried.made  <= late.made + 10'(late_update);
    carried.y2    <= late.y1;
    carried.v2    <= late.v1;
    carried.y1    <= valid_carry[YDEPTH - 1] ? phase_carry[YDEPTH - 1] : 16'sd0;
    carried.v1    <= valid_carry[YDEPTH - 1];
    if (valid_carry[YDEPTH - 1] && !late.v0) begin
      carried.y0 <= phase_carry[YDEPTH - 1];
      carried.v0 <= 1'b1;
    end
  end

  // ==========================================================================
  // Covariance renormalisation, t47
  // ==========================================================================
  logic [5:0]         p_length;
  logic signed [5:0]  p_scale;
  logic signed [7:0]  x_sum;
  logic               update_saturated;
  context_t           final_state;

  assign p_length = length_grouped(magnitude_bits(48'(p_new[0])) | magnitude_bits(48'(p_new[1]))
                                    | magnitude_bits(48'(p_new[2])) | magnitude_bits(48'(p_new[3]))
                                    | magnitude_bits(48'(p_new[4])) | magnitude_bits(48'(p_new[5])));
  assign p_scale  = new_update ? 6'sd22 - $signed(p_length) : 6'sd0;
  assign x_sum    = $signed({1'b0, carried.x}) + 8'(p_scale);

  assign update_saturated = new_update && (step_overflow || |sum_overflow);

  function automatic logic signed [23:0] rescale(input logic signed [27:0] value,
                                                 input logic signed [5:0]  amount);
    logic signed [49:0] wide;
    wide = 50'(value);
    if (amount >= 0) begin
      wide = wide <<< amount;
    end else begin
      wide = wide >>> (-amount);
    end
    return 24'(wide);
  endfunction

  always_ff @(posedge cycle5_clk) begin
    final_state           <= carried;
    final_state.saturated <= carried.saturated | update_saturated;
    final_state.p00       <= rescale(p_new[0], p_scale);
    final_state.p01       <= rescale(p_new[1], p_scale);
    final_state.p02       <= rescale(p_new[2], p_scale);
    final_state.p11       <= rescale(p_new[3], p_scale);
    final_state.p12       <= rescale(p_new[4], p_scale);
    final_state.p22       <= rescale(p_new[5], p_scale);
    final_state.a1        <= theta_new[0];
    final_state.a2        <= theta_new[1];
    final_state.c         <= theta_new[2];
    if (x_sum < 0) begin
      final_state.x         <= 7'd0;
      final_state.saturated <= 1'b1;
    end else if (x_sum > 8'sd127) begin
      final_state.x         <= 7'd127;
      final_state.saturated <= 1'b1;
    end else begin
      final_state.x <= 7'(x_sum);
    end
  end

  // Write-back, t48
  assign state_write_data[0] = {1'b0, final_state.shift, final_state.saturated, final_state.v2,
                                final_state.v1, final_state.v0, final_state.x, final_state.p01,
                                final_state.p00};
  assign state_write_data[1] = {final_state.y0, final_state.p11, final_state.p02};
  assign state_write_data[2] = {final_state.y1, final_state.p22, final_state.p12};
  assign state_write_data[3] = {final_state.a2, final_state.a1};
  assign state_write_data[4] = {6'd0, final_state.made, final_state.y2, final_state.c};

  // ==========================================================================
  // Close: coefficients, t47
  // ==========================================================================
  logic signed [33:0] den;
  logic signed [32:0] z_close;
  logic        [22:0] z_clamped;
  logic               z_range_error;

  assign den            = 34'sd268435456 - 34'(theta_new[0]) - 34'(theta_new[1]);
  assign z_close        = 33'sd268435456 + 33'(theta_new[1]);

  always_comb begin
    z_range_error = 1'b0;
    z_clamped     = 23'(z_close >>> 2);
    if (z_close < 0) begin
      z_clamped     = '0;
      z_range_error = 1'b1;
    end else if ((z_close >>> 2) > 33'sd8388607) begin
      z_clamped     = 23'd8388607;
      z_range_error = 1'b1;
    end
  end

  logic signed [33:0] den_late;
  logic        [22:0] z_late;
  logic               z_range_late;
  logic        [16:0] t1;
  logic signed [32:0] minus_a2;
  logic [23:0]        c_high_late;
  logic [24:0]        real_part_late;

  always_ff @(posedge cycle5_clk) begin
    den_late       <= den;
    z_late         <= z_clamped;
    z_range_late   <= z_range_error;
    t1             <= 17'd8192 + 17'((26'(z_clamped) * 26'd5) >> 16);
    minus_a2       <= -33'(theta_new[1]);
    c_high_late    <= theta_new[2][31:8];
    real_part_late <= 25'(theta_new[0] >>> 7);
  end

  // Equilibrium divisor, t48
  logic [5:0]  den_length     [4];
  logic [3:0]  no_equilibrium;

  always_ff @(posedge cycle0_clk) begin
    {den_length[0], den_divisor} <= normalise17(48'(den_late), length_unsigned(48'(den_late)));
    no_equilibrium[0]            <= den_late <= 0;
    for (int depth = 1; depth < 4; depth++) begin
      den_length[depth]     <= den_length[depth - 1];
      no_equilibrium[depth] <= no_equilibrium[depth - 1];
    end
  end

  // Discriminant, t49 to t51
  logic signed [63:0] a1_square;
  logic signed [50:0] disc;
  logic signed [50:0] disc_full;
  logic        [47:0] disc_late;
  logic               no_oscillation;

  always_ff @(posedge cycle1_clk) begin
    a1_square <= (64'(mul_product[3]) <<< 28) + (64'(mul_product[4]) <<< 15);
  end

  assign disc = (51'(minus_a2) <<< 16) - 51'(a1_square >>> 14);

  always_ff @(posedge cycle2_clk) begin
    disc_full <= disc;
  end

  assign disc_late = disc_full[47:0];

  always_ff @(posedge cycle3_clk) begin
    no_oscillation <= disc_full <= 0;
  end

  // ==========================================================================
  // Close: damping series and equilibrium, t50 to t71
  // ==========================================================================
  logic [16:0] t2;
  logic [16:0] t3;
  logic [16:0] rm_close;
  logic [15:0] damping;
  logic        damping_range;
  logic signed [72:0] mu_wide;
  logic signed [17:0] mu_rel;
  logic signed [17:0] mu_rel_late;
  logic               no_equilibrium_late;
  logic signed [18:0] mu_sum;
  logic signed [15:0] offset;
  logic signed [15:0] mu;
  logic               close_saturated;
  logic               no_equilibrium_c;

  assign mu_wide = shift_wide(mul_product[1], 9'(den_length[3]) + 9'sd8 - 9'(lane[11].shift));
  assign mu_rel  = no_equilibrium[3] ? 18'sd0 : 18'(clip(mu_wide, 18));
  assign mu_sum  = 19'(mu_rel_late) + 19'($signed(lane[11].first_phase));

  always_ff @(posedge cycle4_clk) begin
    t2                  <= 17'd16384 + 17'(mul_product[0] >>> 26);
    mu_rel_late         <= mu_rel;
    no_equilibrium_late <= no_equilibrium[3];
    if ((mul_product[2] >>> 23) > 42'sd65535) begin
      damping       <= 16'hFFFF;
      damping_range <= 1'b1;
    end else begin
      damping       <= 16'(mul_product[2] >>> 23);
      damping_range <= 1'b0;
    end
  end

  always_ff @(posedge cycle0_clk) begin
    rm_close <= reciprocal_out;
  end

  always_ff @(posedge cycle3_clk) begin
    t3 <= 17'd65536 + 17'(mul_product[4] >>> 26);
  end

  always_ff @(posedge cycle5_clk) begin
    offset           <= 16'(clip(-73'(mu_rel_late), 16));
    mu               <= 16'(clip(73'(mu_sum), 16));
    close_saturated  <= !fits(-73'(mu_rel_late), 16) || !fits(73'(mu_sum), 16);
    no_equilibrium_c <= no_equilibrium_late;
  end

  // ==========================================================================
  // Close: tune, t51 to t99
  // ==========================================================================
  logic [23:0]        imaginary;
  logic signed [26:0] angle;
  logic [23:0]        tune;

  fit_sqrt square_root (
    .clk      (clk),
    .load     (at[3]),
    .radicand (disc_late),
    .root     (imaginary)
  );

  fit_cordic cordic (
    .clk            (clk),
    .load           (at[3]),
    .real_part      (lane[12].real_part),
    .imaginary_part (imaginary),
    .angle          (angle)
  );

  always_ff @(posedge cycle3_clk) begin
    if (lane[16].no_oscillation || angle < 0) begin
      tune <= '0;
    end else if ((angle >>> 2) > 27'sd16777215) begin
      tune <= 24'hFFFFFF;
    end else begin
      tune <= 24'(angle >>> 2);
    end
  end

  // ==========================================================================
  // Multiplier operands, loaded one cycle ahead of the product slot
  // ==========================================================================
  // The operand mux of a slot is evaluated in the cycle before the slot and
  // registered, so the 24x9 partial products start from flip-flops. Sources
  // are therefore the values one cycle earlier than the product's cycle.
  logic signed [16:0] u1_next;
  logic signed [16:0] u2_next;
  logic signed [23:0] kt_next [3];
  logic signed [31:0] a1_next;
  logic signed [17:0] a1_high_next;
  logic        [13:0] a1_low_next;
  logic signed [23:0] next_a [5];
  logic signed [17:0] next_b [5];

  assign u1_next      = 17'(early.y1) - 17'(early.y0);
  assign u2_next      = 17'(early.y2) - 17'(early.y0);
  assign kt_next[0]   = 24'(mul_product[2] >>> 17);
  assign kt_next[1]   = 24'(mul_product[3] >>> 17);
  assign kt_next[2]   = 24'(mul_product[4] >>> 17);
  assign a1_next      = late_update ? 32'(clip(73'(theta_sum[0]), 32)) : theta_old[0];
  assign a1_high_next = 18'(a1_next >>> 14);
  assign a1_low_next  = a1_next[13:0];

  always_comb begin
    for (int unit = 0; unit < 5; unit++) begin
      next_a[unit] = '0;
      next_b[unit] = '0;
    end
    case (1'b1)
      at[3]: begin
        next_a[0] = early.p00; next_b[0] = 18'(u1_next);
        next_a[1] = early.p01; next_b[1] = 18'(u2_next);
        next_a[2] = early.p01; next_b[2] = 18'(u1_next);
        next_a[3] = early.p11; next_b[3] = 18'(u2_next);
        next_a[4] = early.p02; next_b[4] = 18'(u1_next);
      end
      at[4]: begin
        next_a[0] = p12;                       next_b[0] = 18'(u2);
        next_a[1] = a1_high;                   next_b[1] = 18'(u1);
        next_a[2] = a2_high;                   next_b[2] = 18'(u2);
        next_a[3] = 24'(a1_high_next);         next_b[3] = a1_high_next;
        next_a[4] = 24'({1'b0, a1_low_next});  next_b[4] = a1_high_next;
      end
      at[2]: begin
        next_a[0] = gn_next[0];    next_b[0] = 18'(u1);
        next_a[1] = gn_next[1];    next_b[1] = 18'(u2);
        next_a[2] = gn_copy[3][0]; next_b[2] = 18'(rm);
        next_a[3] = gn_copy[3][1]; next_b[3] = 18'(rm);
        next_a[4] = gn_copy[3][2]; next_b[4] = 18'(rm);
      end
      at[5]: begin
        next_a[0] = kt_next[0]; next_b[0] = gs[0];
        next_a[1] = kt_next[1]; next_b[1] = gs[0];
        next_a[2] = kt_next[2]; next_b[2] = gs[0];
        next_a[3] = kt_next[1]; next_b[3] = gs[1];
        next_a[4] = kt_next[2]; next_b[4] = gs[1];
      end
      at[0]: begin
        next_a[0] = kt[2];          next_b[0] = gs[2];
        next_a[1] = kt[0];          next_b[1] = error_copy[4];
        next_a[2] = kt[1];          next_b[2] = error_copy[4];
        next_a[3] = kt[2];          next_b[3] = error_copy[4];
        next_a[4] = 24'(lane[8].z); next_b[4] = 18'(t2);
      end
      at[1]: begin
        next_a[0] = 24'(z_late);    next_b[0] = 18'(t1);
        next_a[1] = lane[10].c_high; next_b[1] = 18'(rm_close);
        next_a[2] = 24'(lane[9].z);  next_b[2] = 18'(t3);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 5; unit++) begin
      mul_a[unit] <= next_a[unit];
      mul_b[unit] <= next_b[unit];
    end
  end

  // ==========================================================================
  // Lane tags, shifted at t1 of every frame
  // ==========================================================================
  always_ff @(posedge cycle1_clk) begin
    lane[0]       <= '0;
    lane[0].index <= query_index;
    lane[0].slot  <= query_slot;
    for (int stage = 1; stage < LANES; stage++) begin
      lane[stage] <= lane[stage - 1];
    end

    // Results join the tag as the lane passes
    lane[8].shift       <= final_state.shift;
    lane[8].made        <= final_state.made;
    lane[8].saturated   <= final_state.saturated;
    lane[8].first_phase <= final_state.y0;
    lane[8].range_error <= z_range_late;
    lane[8].z           <= z_late;
    lane[8].c_high      <= c_high_late;
    lane[8].real_part   <= real_part_late;

    lane[9].no_oscillation <= no_oscillation;

    lane[11].damping     <= damping;
    lane[11].range_error <= lane[10].range_error | damping_range;

    lane[12].offset         <= offset;
    lane[12].mu             <= mu;
    lane[12].saturated      <= lane[11].saturated | close_saturated;
    lane[12].no_equilibrium <= no_equilibrium_c;

    lane[17].tune <= tune;
  end

  // ==========================================================================
  // Record words, t104 to t107, and context commands
  // ==========================================================================
  lane_t       record;
  logic        record_go;
  logic [31:0] record_words [4];

  assign record = lane[LANES - 1];

  // The table is queried for the frame's context at t0 and for the record's
  // at word 0, so that a re-injection up to the edge before word 0 is
  // reported.
  assign ctx_query_index = at[2] ? record.index : frame;

  assign record_words[0] = {RECORD_TAG, record.index, record.slot, record.made, ctx_query_reinjected,
                            record.saturated, 1'b0};
  assign record_words[1] = {record.offset, record.mu};
  assign record_words[2] = {record.no_equilibrium, record.no_oscillation, record.range_error,
                            5'd0, record.tune};
  assign record_words[3] = {record.damping, record.first_phase};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_go <= 1'b0;
    end else if (at[2]) begin
      record_go <= lane_last[LANES - 1] && res_record_space;
    end
  end

  always_comb begin
    res_write_valid = 1'b0;
    res_write_first = 1'b0;
    res_write_data  = record_words[0];
    if (at[2]) begin
      res_write_valid = lane_last[LANES - 1] && res_record_space;
      res_write_first = 1'b1;
    end else if (at[3]) begin
      res_write_valid = record_go;
      res_write_data  = record_words[1];
    end else if (at[4]) begin
      res_write_valid = record_go;
      res_write_data  = record_words[2];
    end else if (at[5]) begin
      res_write_valid = record_go;
      res_write_data  = record_words[3];
    end
  end

  assign record_written_pulse = at[5] && record_go;
  assign record_dropped_pulse = at[2] && lane_last[LANES - 1] && !res_record_space;

  always_comb begin
    ctx_cmd_valid = 1'b0;
    ctx_cmd_index = lane[0].index;
    ctx_cmd_op    = OP_ADVANCE;
    if (at[2]) begin
      ctx_cmd_valid = lane_active[0];
      ctx_cmd_op    = lane_start[0] ? OP_START : OP_ADVANCE;
    end else if (at[3]) begin
      ctx_cmd_valid = lane_last[0];
      ctx_cmd_op    = OP_CLOSE;
    end else if (at[0]) begin
      ctx_cmd_valid = lane_last[LANES - 1];
      ctx_cmd_index = record.index;
      ctx_cmd_op    = OP_RELEASE;
    end
  end

endmodule
