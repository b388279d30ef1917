# ============================================================================
# flow_timing.tcl : flow timer on extracted parasitics, one corner
# ============================================================================

source flow/settings.tcl
set mode   $::env(MODE)
set corner $::env(CORNER)
set out    $::env(OUT)
file mkdir $out

read_db $::env(DATABASE)
read_timing_views $corner

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The parasitics are read ahead of the constraints, because the SDC picks
# each port budget's reference register from the clock arrivals as it is
# read. Read the other way round, shift setup moved by 0.46 ns.
set spef $out/ipm.spef
extract_routed_parasitics $spef
read_routed_parasitics $spef $corner

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set clock_tree_built 1
read_constraints constraints/ipm_$mode.sdc $out/sdc.log

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set_cmd_units -time ns -capacitance fF
tee -quiet -file $out/annotation.rpt {report_parasitic_annotation -report_unannotated}

set file [open $out/slack.txt w]
puts $file [format "%-6s %-8s %-6s %10s %12s" mode corner check worst_ns tns_ns]
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set tns   [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
  puts $file [format "%-6s %-8s %-6s %10.4f %12.4f" $mode $corner $check $worst $tns]
}
close $file

# Same form as the sign-off reports, so that paths compare line by line.
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $out/hold.rpt
