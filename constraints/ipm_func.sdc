# ============================================================================
# ipm_func.sdc : functional mode constraints of ipm
# ============================================================================

# Ideal clocks until the tree is built, propagated from then on.
if {![info exists clock_tree_built]} {
  set clock_tree_built 0
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: the root muxes pass the functional clocks and every scan
# flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# bclk
# ----------------------------------------------------------------------------
create_clock -name bclk -period 8.005 [get_ports bclk]
set_clock_uncertainty -setup 0.241 [get_clocks bclk]
set_clock_uncertainty -hold  0.050 [get_clocks bclk]

# ----------------------------------------------------------------------------
# aclk
# ----------------------------------------------------------------------------
# aclk is bclk divided by two in the clock tracker, with rising edges aligned
# and the divider's delay of 0.30 to 0.70 ns between the two at the ports.
# Paths between aclk and bclk are timed as ordinary synchronous paths.
create_clock -name aclk -period 16.010 [get_ports aclk]
set_clock_latency -source -min 0.30 [get_clocks aclk]
set_clock_latency -source -max 0.70 [get_clocks aclk]
set_clock_uncertainty -setup 0.481 [get_clocks aclk]
set_clock_uncertainty -hold  0.050 [get_clocks aclk]

# ----------------------------------------------------------------------------
# adc_clk
# ----------------------------------------------------------------------------
create_clock -name adc_clk -period 8.005 [get_ports adc_clk]
set_clock_uncertainty -setup 0.241 [get_clocks adc_clk]
set_clock_uncertainty -hold  0.050 [get_clocks adc_clk]

# ----------------------------------------------------------------------------
# dclk
# ----------------------------------------------------------------------------
create_clock -name dclk -period 10.0 [get_ports dclk]
set_clock_uncertainty -setup 0.300 [get_clocks dclk]
set_clock_uncertainty -hold  0.050 [get_clocks dclk]

if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set timed_inputs [get_ports {sample_* turn_marker injection_trigger readout_ready s_axi_awaddr* s_axi_awvalid
  s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $timed_inputs
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Sample bus, adc_clk
# ----------------------------------------------------------------------------
# The sample bus is timed against adc_clk at its pin, with no credit for the
# tree, because the front-end launches it with the forwarded clock.
set sample_inputs [get_ports {sample_data* sample_valid sample_marker}]
set_input_delay -clock adc_clk -max 3.2 $sample_inputs
set_input_delay -clock adc_clk -min 0.0 $sample_inputs

# ----------------------------------------------------------------------------
# Bunch control, bclk
# ----------------------------------------------------------------------------
set bclk_outside [at_mean_arrival bclk]
set_input_delay  {*}$bclk_outside -max 4.4 [get_ports {turn_marker injection_trigger}]
set_input_delay  {*}$bclk_outside -min 0.0 [get_ports {turn_marker injection_trigger}]
set_output_delay {*}$bclk_outside -max 4.0 [get_ports injection_veto]
set_output_delay {*}$bclk_outside -min 0.0 [get_ports injection_veto]

# ----------------------------------------------------------------------------
# AXI4-Lite, aclk
# ----------------------------------------------------------------------------
set aclk_outside [at_mean_arrival aclk]
set axi_inputs  [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rresp* s_axi_rdata*}]
set_input_delay  {*}$aclk_outside -max 7.2 $axi_inputs
set_input_delay  {*}$aclk_outside -min 0.0 $axi_inputs
set_output_delay {*}$aclk_outside -max 7.2 $axi_outputs
set_output_delay {*}$aclk_outside -min 0.0 $axi_outputs

# ----------------------------------------------------------------------------
# Readout stream, dclk
# ----------------------------------------------------------------------------
set dclk_outside [at_mean_arrival dclk]
set readout_outputs [get_ports {readout_data* readout_valid readout_last}]
set_input_delay  {*}$dclk_outside -max 4.5 [get_ports readout_ready]
set_input_delay  {*}$dclk_outside -min 0.0 [get_ports readout_ready]
set_output_delay {*}$dclk_outside -max 4.5 $readout_outputs
set_output_delay {*}$dclk_outside -min 0.0 $readout_outputs

# ----------------------------------------------------------------------------
# Scan ports, idle
# ----------------------------------------------------------------------------
# The scan ports only shift in shift mode. Here they keep a budget of 2 ns
# against their chain's clock, so that they stay constrained. Chains 0 to 4
# are on bclk and 5, 6 and 7 on aclk, adc_clk and dclk.
set adc_outside [at_mean_arrival adc_clk]
foreach {chains outside} [list {0 1 2 3 4} $bclk_outside {5} $aclk_outside {6} $adc_outside {7} $dclk_outside] {
  foreach chain $chains {
    set_input_delay  {*}$outside -max 2.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 2.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
  }
}

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------
# Each reset port is asynchronous and reaches only the reset synchronizer of
# its own domain, except aclk_rst_n, which also clears the two AXI response
# valids. Each port is bounded to one period of its domain with no hold
# check. The zero input delay only gives the path a launching clock, because
# OpenSTA leaves a path from an unclocked port unconstrained at a data pin.
set_input_delay -clock bclk    0.0 [get_ports bclk_rst_n]
set_input_delay -clock aclk    0.0 [get_ports aclk_rst_n]
set_input_delay -clock adc_clk 0.0 [get_ports adc_rst_n]
set_input_delay -clock dclk    0.0 [get_ports dclk_rst_n]

# bclk_rst_n, asynchronous, bounded to one bclk period
set_max_delay -ignore_clock_latency 8.0 -from [get_ports bclk_rst_n]
# bclk_rst_n, asynchronous, no hold check
set_false_path -hold -from [get_ports bclk_rst_n]
# aclk_rst_n, asynchronous, bounded to one aclk period
set_max_delay -ignore_clock_latency 16.0 -from [get_ports aclk_rst_n]
# aclk_rst_n, asynchronous, no hold check
set_false_path -hold -from [get_ports aclk_rst_n]
# adc_rst_n, asynchronous, bounded to one adc_clk period
set_max_delay -ignore_clock_latency 8.0 -from [get_ports adc_rst_n]
# adc_rst_n, asynchronous, no hold check
set_false_path -hold -from [get_ports adc_rst_n]
# dclk_rst_n, asynchronous, bounded to one dclk period
set_max_delay -ignore_clock_latency 10.0 -from [get_ports dclk_rst_n]
# dclk_rst_n, asynchronous, no hold check
set_false_path -hold -from [get_ports dclk_rst_n]

# ----------------------------------------------------------------------------
# Sample FIFO, adc_clk and bclk
# ----------------------------------------------------------------------------
# The write pointer crosses in Gray code into a two-flop synchronizer, and an
# entry is read only after its pointer has passed the synchronizer.
set write_pointer_sync [get_cells u_sample_input.u_write_pointer_sync.capture*]
set sample_entries [get_cells {u_sample_input.entry_word* u_sample_input.entry_written*}]

# The first stage must take the pointer of the latest slot one bclk edge after
# its write, so the bound is the period less both skew limits and the setup
# uncertainty (Front End, section 2.1).
set_max_delay -ignore_clock_latency 6.56 -from [get_clocks adc_clk] -to $write_pointer_sync
# Write pointer, asynchronous clocks, no hold check
set_false_path -hold -from [get_clocks adc_clk] -to $write_pointer_sync

# An entry is read two bclk cycles after its pointer reaches the first stage,
# so the pointer's bound leaves the read mux one period spare.
set_max_delay -ignore_clock_latency 6.56 -from $sample_entries -to [get_clocks bclk]
# Entries, read only once stable, no hold check
set_false_path -hold -from $sample_entries -to [get_clocks bclk]

# Each side's reset state reaches the other side through a synchronizer,
# bounded to one bclk period, since no fixed latency rests on it.
set writer_reset_sync [get_cells u_sample_input.u_writer_reset_sync.capture*]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks adc_clk] -to $writer_reset_sync
set_false_path -hold -from [get_clocks adc_clk] -to $writer_reset_sync
set reader_reset_sync [get_cells u_sample_input.u_reader_reset_sync.capture*]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks bclk] -to $reader_reset_sync
set_false_path -hold -from [get_clocks bclk] -to $reader_reset_sync

# ----------------------------------------------------------------------------
# Result FIFO, bclk and dclk
# ----------------------------------------------------------------------------
# Pointers and reset states into two-flop synchronizers, bounded to the
# shorter of the two periods. The words cross inside the SRAM. The commit
# pointer steps by a record of four words, so two of its Gray bits change at
# once and a capture that takes one an edge late reads the old or the new value
# plus 3. The read side issues at most one word a cycle on an inequality
# compare, so a value torn for one cycle releases no uncommitted word.
set commit_pointer_sync [get_cells u_result_fifo.u_commit_pointer_sync.capture*]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks bclk] -to $commit_pointer_sync
set_false_path -hold -from [get_clocks bclk] -to $commit_pointer_sync
set read_pointer_sync [get_cells u_result_fifo.u_read_pointer_sync.capture*]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks dclk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks dclk] -to $read_pointer_sync
set read_reset_seen [get_cells u_result_fifo.u_read_reset_seen.capture*]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks dclk] -to $read_reset_seen
set_false_path -hold -from [get_clocks dclk] -to $read_reset_seen

# A bclk reset clears the read half at once through the asynchronous reset of
# its dclk reset synchronizer, which is bounded like the pointers.
set read_reset [get_cells u_result_fifo.u_read_reset.*]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks bclk] -to $read_reset
set_false_path -hold -from [get_clocks bclk] -to $read_reset
