# ============================================================================
# check_timing_views.tcl : netlist, SPEF and standalone SDC timed again
# ============================================================================

source flow/settings.tcl
set dir    $::env(HANDOFF_DIR)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set view   ${mode}_$corner
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "timing_views $::view: pass: $text"
  } else {
    puts "timing_views $::view: FAIL: $text"
    incr ::failures
  }
}

proc read_figures {path} {
  if {![file exists $path]} {
    puts "timing_views $::view: FAIL: no figures in $path"
    exit 1
  }
  set file [open $path]
  set figures [dict create]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $file
  return $figures
}
set expected [read_figures $dir/work/ipm_${view}_figures.txt]

# The output of one command as text. A failing command stops the check.
proc capture {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$code} {
    puts "timing_views $::view: FAIL: $script: $result"
    exit 1
  }
  return $text
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The session starts from the views alone, with no database. The mean clock
# arrival leaves out the SRAM clock pins, which it finds by the LEF masters.
read_views $corner
read_verilog $dir/ipm.v
link_design ipm
read_spef $dir/ipm_$corner.spef

set report [capture {report_parasitic_annotation}]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found 0 partially unannotated drivers} $report]} {
  puts "timing_views $view: FAIL: parasitic annotation report not understood:\n$report"
  exit 1
}
verdict [expr {$unannotated == [dict get $expected unannotated_drivers]}] \
  "$unannotated drivers unannotated, from the database [dict get $expected unannotated_drivers] (drivers without loads)"

# The standalone SDC must stand alone: it sources nothing and has no
# procedures to call.
set file [open $dir/ipm_$view.sdc]
set text [read $file]
close $file
verdict [expr {![regexp -line {^\s*(source|proc)\s} $text] && ![regexp {reference_pin|at_mean_arrival|mean_clock_arrival} $text]}] \
  "ipm_$view.sdc sources no file and names no reference pin"

set messages [capture {read_sdc $dir/ipm_$view.sdc}]
set complaints [regexp -all -inline -line {^.*(Warning|Error|not found).*$} $messages]
verdict [expr {![llength $complaints]}] "ipm_$view.sdc read with [llength $complaints] warnings or errors"
foreach line $complaints {
  puts "timing_views $view: $line"
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------------------
# Slack of every port
# ----------------------------------------------------------------------------
# With a reference pin, OpenSTA takes the pin's late arrival for an input's
# setup and an output's setup, and its early arrival for hold, so the numbers
# of the standalone SDC move each input's slack up and each output's slack
# down by the distance of that arrival from the mean. The distance is taken
# from the reference pin's arrivals in the database, since the early and late
# slews along the tree spread them wider than the derate alone. Those hold
# the early or late source latency and the mean its midpoint, so half the
# range is taken off. An output's capture edge also takes the source latency
# range of its clock. Ports timed against the clock at the pin must not move.
set file [open $dir/work/ipm_${view}_reference_slacks.txt]
set reference [split [string trim [read $file]] \n]
close $file
set compared 0
set worst 0.0
set rows {}
set failing(max) 0
set failing(min) 0
foreach row $reference {
  lassign $row name direction clock setup hold
  set port [get_ports $name]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set path [lindex [find_timing_paths $option $port -path_delay $side -group_path_count 1] 0]
    set slack($side) [expr {$path eq "" ? "none" : [format %.4f [sta::time_sta_ui [$path slack]]]}]
  }
  lappend rows [format "%-24s %10s %10s" $name $slack(max) $slack(min)]
  set shift(max) 0.0
  set shift(min) 0.0
  if {$clock ne "-"} {
    foreach figure [list mean_$clock source_range_$clock reference_early_$clock reference_late_$clock] {
      if {![dict exists $expected $figure]} {
        puts "timing_views $view: FAIL: $name is timed against $clock, which has no $figure in the figures"
        exit 1
      }
    }
    set mean  [dict get $expected mean_$clock]
    set range [dict get $expected source_range_$clock]
    set late_move  [expr {[dict get $expected reference_late_$clock] - $mean - $range / 2.0}]
    set early_move [expr {$mean - [dict get $expected reference_early_$clock] - $range / 2.0}]
    if {$direction eq "input"} {
      set shift(max) $late_move
      set shift(min) $early_move
    } else {
      set shift(max) [expr {-$late_move - $range}]
      set shift(min) [expr {-$early_move - $range}]
    }
  }
  foreach side {max min} before [list $setup $hold] {
    if {$before eq "none" || $slack($side) eq "none"} {
      if {$before ne $slack($side)} {
        verdict 0 "$name $side slack $slack($side), with reference pins $before"
      }
      continue
    }
    if {$before < 0.0 || $slack($side) < 0.0} {
      incr failing($side)
    }
    set error [expr {$slack($side) - $before - $shift($side)}]
    set worst [expr {max($worst, abs($error))}]
    incr compared
    if {abs($error) > 0.005} {
      verdict 0 [format "%s %s slack %.4f ns, with reference pins %.4f ns, expected move %.4f ns" $name $side $slack($side) $before $shift($side)]
    }
  }
}
verdict [expr {$compared > 0}] [format "%d port slacks within %.4f ns of the reference pins' after the expected move" $compared $worst]

# Kept for the read-back of the Liberty model.
set file [open $dir/work/ipm_${view}_port_slacks.txt w]
puts $file [join $rows \n]
close $file

# ----------------------------------------------------------------------------
# Timing against the session that wrote the views
# ----------------------------------------------------------------------------
# Paths between registers and macros must time as in the database, within a
# picosecond, since the SPEF holds capacitance to four decimals. The totals
# over the design also hold the port paths, which the standalone SDC moves
# as above, so they are only reported.
proc register_figures {side} {
  set registers [all_registers]
  set worst ""
  foreach path [find_timing_paths -from $registers -to $registers -path_delay $side -group_path_count 1] {
    set path_slack [sta::time_sta_ui [$path slack]]
    set worst [expr {$worst eq "" ? $path_slack : min($worst, $path_slack)}]
  }
  set total 0.0
  foreach path [find_timing_paths -from $registers -to $registers -path_delay $side \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
  }
  return [list $worst $total]
}

foreach side {max min} {
  set name [expr {$side eq "max" ? "setup" : "hold"}]
  lassign [register_figures $side] register_slack register_tns
  foreach figure [list register_${name}_slack register_${name}_tns] value [list $register_slack $register_tns] {
    set wanted [dict get $expected $figure]
    set tolerance [expr {[string match *tns $figure] ? 0.05 : 0.002}]
    verdict [expr {abs($value - $wanted) <= $tolerance}] [format "%-22s %10.4f ns, from the database %10.4f ns" $figure $value $wanted]
  }
  foreach figure [list ${name}_slack ${name}_tns] value [list [worst_slack -$side] [total_negative_slack -$side]] {
    puts [format "timing_views %s: %-22s %10.4f ns, with reference pins %10.4f ns, %d port paths failing %s" \
      $view $figure $value [dict get $expected $figure] $failing($side) $name]
  }
}

# ----------------------------------------------------------------------------
# Port delays against the mean clock arrival
# ----------------------------------------------------------------------------
# Measured again from the views alone, as sign-off measures it.
source /opt/signoff/sdc.tcl
set clock_tree_built 1
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set mean [mean_clock_arrival $name]
  if {![dict exists $expected mean_$name]} {
    verdict 0 "clock $name not in the figures"
    continue
  }
  verdict [expr {abs($mean - [dict get $expected mean_$name]) <= 0.001}] \
    [format "mean arrival of %-8s %.4f ns, written from %.4f ns" $name $mean [dict get $expected mean_$name]]
}

if {$failures} {
  puts "timing_views $view: $failures failures"
  exit 1
}
puts "timing_views $view: netlist, ipm_$corner.spef and ipm_$view.sdc time as the database"
