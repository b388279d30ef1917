# ============================================================================
# route.tcl : global route, antenna repair and detailed route
# ============================================================================

source flow/settings.tcl
set out $::env(BACKEND_DIR)

# DETAILED_ROUTE_ONLY restarts from the database saved ahead of detailed
# routing, and DETAILED_ROUTE_ITERATIONS caps its passes.
set detailed_only [info exists ::env(DETAILED_ROUTE_ONLY)]
set detailed_passes 64
if {[info exists ::env(DETAILED_ROUTE_ITERATIONS)]} {
  set detailed_passes $::env(DETAILED_ROUTE_ITERATIONS)
}
read_db [expr {$detailed_only ? "$out/route_input.odb" : "$out/cts.odb"}]
read_timing_views slow
set_parasitic_model slow
set_dont_use $dont_use_cells
# Port budgets take the reference register from the clock arrivals as the
# SDC is read, so the wires are estimated first.
estimate_parasitics -placement
set clock_tree_built 1
read_constraints constraints/ipm_func.sdc $out/route_sdc.log

set start [clock seconds]
proc elapsed {} {
  return "[expr {([clock seconds] - $::start) / 60}] min"
}

set_routing_layers -signal $route_layers -clock $route_layers

if {!$detailed_only} {

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals and clocks stay on Metal2 to Metal5. Metal1 carries the rails and
# TopMetal1 and TopMetal2 are left to the grid and the chip. No capacity is
# held back, because on this floorplan 0.30, 0.25 and 0.10 left 3969
# overflows against 1324 with none.
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.0
}

# Detailed routing never starts on an overflowed guide, so the stage stops
# here with the congestion report.
if {[catch {global_route -guide_file $out/route.guide -congestion_iterations 50 \
              -congestion_report_file $out/route_congestion.rpt -verbose} message]} {
  puts "route: global route failed after [elapsed]: $message"
  write_db $out/route_congested.odb
  exit 1
}
puts "route: global route done after [elapsed]"

estimate_parasitics -global_routing
tee -file $out/route_global_timing.rpt {report_worst_slack -max -digits 3}
tee -append -file $out/route_global_timing.rpt {report_tns -digits 3}
tee -append -file $out/route_global_timing.rpt {report_worst_slack -min -digits 3}
tee -append -file $out/route_global_timing.rpt {report_tns -min -digits 3}
tee -append -file $out/route_global_timing.rpt {report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -format end}
write_db $out/global_route.odb

# A trial run stops here, where placement and tree changes are judged.
if {[info exists ::env(GLOBAL_ROUTE_ONLY)]} {
  exit 0
}

# ----------------------------------------------------------------------------
# Setup repair on global-route parasitics
# ----------------------------------------------------------------------------
# Nets that cross a macro on placement estimates take the detour round it
# on global-route parasitics. In run r09 a 215 um net past the result RAM
# came to 0.21 pF and 2.8 ns of slew, which the library's transition limit
# allows, and setup fell from -0.38 to -4.65 ns. The flow's session limits
# transitions to 1 ns so that repair_design buffers such nets. The rebuffer
# chains stay, because remove_buffers crashed in the router's net removal
# once the nets had global routes (run r09).
set_max_transition 1.0 [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_congestion_repair.rpt
puts "route: setup repaired on global-route parasitics after [elapsed]"

estimate_parasitics -global_routing
tee -append -file $out/route_global_timing.rpt {report_worst_slack -max -digits 3}
tee -append -file $out/route_global_timing.rpt {report_tns -digits 3}
tee -append -file $out/route_global_timing.rpt {report_worst_slack -min -digits 3}
tee -append -file $out/route_global_timing.rpt {report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -format end}
write_db $out/global_route_repaired.odb

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose
puts "route: antennas repaired after [elapsed]"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only, because the kit's decap cells break M1.b. Fill placed
# ahead of detailed routing came out clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
write_db $out/route_input.odb
}

# The routing layers are those of set_routing_layers above. Metal2 carried
# 2.38 m of wire and Metal4 0.75 m in run r09, and the first pass ended with
# 102,840 violations, 50,572 of them Metal2 shorts.
set route_options [list -output_drc $out/route_drc.rpt -droute_end_iter $detailed_passes -verbose 1]
detailed_route {*}$route_options
puts "route: detailed route done after [elapsed]"

# ----------------------------------------------------------------------------
# Antennas on the routed nets
# ----------------------------------------------------------------------------
# The router's own wiring breaks the ratio on nets that the global-route
# repair passed (212 nets in run r10). Diodes go in place of fill, and the
# router takes the changed nets again, up to three turns, stopping when a
# turn gains nothing.
set antenna_rounds 0
set antenna_nets [check_antennas]
set antenna_before $antenna_nets
while {$antenna_nets > 0 && $antenna_rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route {*}$route_options
  incr antenna_rounds
  set previous $antenna_nets
  set antenna_nets [check_antennas]
  puts "route: antenna turn $antenna_rounds left $antenna_nets nets after [elapsed]"
  if {$antenna_nets >= $previous} {
    break
  }
}
check_placement -verbose

tee -file $out/route_antennas.log {check_antennas -report_file $out/route_antennas.rpt}

write_db $out/route.odb

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set markers 0
if {[file exists $out/route_drc.rpt]} {
  set file [open $out/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set file [open $out/route_summary.txt w]
puts $file [format "%-20s %10d" drc_markers $markers]
set log [open $out/route_antennas.log]
if {![regexp {Found (\d+) net violations} [read $log] -> antenna_nets]} {
  fail "$out/route_antennas.log holds no antenna count"
}
close $log
puts $file [format "%-20s %10d" antenna_nets_before $antenna_before]
puts $file [format "%-20s %10d" antenna_turns $antenna_rounds]
puts $file [format "%-20s %10d" antenna_nets $antenna_nets]
puts $file [format "%-20s %10s" run_time [elapsed]]
close $file
