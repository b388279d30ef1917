// ============================================================================
// ipm_eco1_patch.sv : select logic of ECO 1 at register inputs
// ============================================================================

// Inputs are nets of the routed release 1.1 netlist: register outputs and
// the present D inputs of the registers that change. Outputs are the new D
// inputs. The AXI state machines are one-hot there, and in a state with the
// fill bit set as well as the decode bit the fill branch decides the read
// data and the responses. The selects give it the same priority, so that
// they match the resynthesized RTL in every state, reachable or not. The
// sweep flag is stored inverted, so the idle level is the flip-flop output.
module ipm_eco1_patch (
  input  logic        write_decode,
  input  logic        write_fill,
  input  logic [11:0] write_address,
  input  logic        write_strobe_0,
  input  logic        write_data_4,
  input  logic        write_data_5,
  input  logic        read_decode,
  input  logic        read_fill,
  input  logic [11:0] read_address,

  input  logic        veto_force,
  input  logic        veto_mask,
  input  logic        sweep_idle,
  input  logic        release_veto,
  input  logic        release_late,

  input  logic        counter_clear,
  input  logic        injection_pulse,
  input  logic [8:0]  decide_slot,
  input  logic [13:0] decide_charge,
  input  logic        last_valid,
  input  logic [8:0]  last_slot,
  input  logic [13:0] last_charge,

  input  logic [13:0] rdata_charge_d,
  input  logic [8:0]  rdata_slot_d,
  input  logic        rdata_valid_d,
  input  logic        rresp_d,
  input  logic        bresp_d,

  output logic        veto_force_d,
  output logic        veto_mask_d,
  output logic        injection_veto_d,
  output logic        last_valid_d,
  output logic [8:0]  last_slot_d,
  output logic [13:0] last_charge_d,
  output wire  [13:0] rdata_charge_new,
  output wire  [8:0]  rdata_slot_new,
  output wire         rdata_valid_new,
  output logic        rresp_new,
  output logic        bresp_new
);

  // Address decode
  logic write_ctrl;
  logic write_last;
  logic read_ctrl;
  logic read_last;

  assign write_ctrl = write_decode && write_address == 12'h004;
  assign write_last = write_decode && !write_fill && write_address == 12'h064;
  assign read_ctrl  = read_decode && !read_fill && read_address == 12'h004;
  assign read_last  = read_decode && !read_fill && read_address == 12'h064;

  // CTRL bits 5:4
  assign veto_force_d = (write_ctrl && write_strobe_0) ? write_data_4 : veto_force;
  assign veto_mask_d  = (write_ctrl && write_strobe_0) ? write_data_5 : veto_mask;

  // Veto register
  assign injection_veto_d = (veto_force && sweep_idle) || (veto_mask ? release_late : release_veto);

  // LAST_INJECTION
  assign last_valid_d  = !counter_clear && (injection_pulse || last_valid);
  assign last_slot_d   = counter_clear ? 9'd0 : injection_pulse ? decide_slot : last_slot;
  assign last_charge_d = counter_clear ? 14'd0 : injection_pulse ? decide_charge : last_charge;

  // Read data and responses
  // The present read data passes one mux, instantiated so that mapping
  // keeps it at one cell on the context view's read path.
  logic [13:0] charge_take;
  logic [13:0] charge_other;
  logic [8:0]  slot_other;
  logic        valid_other;

  always_comb begin
    charge_take  = {14{read_last}};
    charge_other = last_charge;
    charge_take[4]  = read_last || read_ctrl;
    charge_take[5]  = read_last || read_ctrl;
    charge_other[4] = read_ctrl ? veto_force : last_charge[4];
    charge_other[5] = read_ctrl ? veto_mask : last_charge[5];
  end

  assign slot_other  = last_slot;
  assign valid_other = last_valid;

  for (genvar bit_index = 0; bit_index < 14; bit_index++) begin : g_charge
    sg13g2_mux2_1 u_select (
      .A0 (rdata_charge_d[bit_index]),
      .A1 (charge_other[bit_index]),
      .S  (charge_take[bit_index]),
      .X  (rdata_charge_new[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_slot
    sg13g2_mux2_1 u_select (
      .A0 (rdata_slot_d[bit_index]),
      .A1 (slot_other[bit_index]),
      .S  (read_last),
      .X  (rdata_slot_new[bit_index])
    );
  end

  sg13g2_mux2_1 u_valid_select (
    .A0 (rdata_valid_d),
    .A1 (valid_other),
    .S  (read_last),
    .X  (rdata_valid_new)
  );

  assign rresp_new = rresp_d && !read_last;
  assign bresp_new = bresp_d && !write_last;

endmodule
