# ============================================================================
# hold.tcl : hold repair for one mode and corner
# ============================================================================

source flow/settings.tcl
set out    $::env(BACKEND_DIR)
set mode   $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)

read_db $out/hold_input.odb

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# One corner a session. Slow setup views beside fast hold views in one corner
# would time the capture clock with the slow cells and the launch with the
# fast ones, which showed 1.2 ns of false hold violation.
read_timing_views $corner
set_parasitic_model $corner
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers -clock $route_layers

# Port budgets take the reference register from the clock arrivals as the
# SDC is read, so the wires are estimated first.
estimate_parasitics -placement
set clock_tree_built 1
read_constraints constraints/ipm_$mode.sdc $out/hold_${mode}_${corner}_sdc.log
estimate_parasitics -placement

tee -file $out/hold_${mode}_${corner}.rpt {report_worst_slack -min -digits 3}
tee -append -file $out/hold_${mode}_${corner}.rpt {report_tns -min -digits 3}
tee -append -file $out/hold_${mode}_${corner}.rpt {report_worst_slack -max -digits 3}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# A margin of 0.05 ns on top of the SDC's hold uncertainty covers the change
# from placement parasitics to extracted ones.
set block [ord::get_db_block]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -max_buffer_percent 20

# Every cell added here is renamed after the mode and corner that needed it,
# so that hold-cell area can be counted by mode and corner later.
set prefix hold_${mode}_${corner}_
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    $inst rename $prefix$added
    incr added
  }
}
puts "hold: $added cells added for $mode at the $corner corner"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

tee -append -file $out/hold_${mode}_${corner}.rpt {report_worst_slack -min -digits 3}
tee -append -file $out/hold_${mode}_${corner}.rpt {report_tns -min -digits 3}
tee -append -file $out/hold_${mode}_${corner}.rpt {report_worst_slack -max -digits 3}
tee -append -file $out/hold_${mode}_${corner}.rpt {report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -format end}

write_db $out/hold_output.odb
