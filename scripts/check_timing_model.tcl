# ============================================================================
# check_timing_model.tcl : Liberty model timed in OpenSTA at its ports
# ============================================================================

source flow/settings.tcl
set dir    $::env(HANDOFF_DIR)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set view   ${mode}_$corner
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "timing_model_check $::view: pass: $text"
  } else {
    puts "timing_model_check $::view: FAIL: $text"
    incr ::failures
  }
}

proc capture {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$code} {
    puts "timing_model_check $::view: FAIL: $script: $result"
    exit 1
  }
  return $text
}

proc complaints {text} {
  return [regexp -all -inline -line {^.*(Warning|Error|not found|unknown).*$} $text]
}

# ----------------------------------------------------------------------------
# Boundary netlist
# ----------------------------------------------------------------------------
# One instance of the model with every port of the block's netlist.
set file [open $dir/ipm.v]
set netlist [read $file]
close $file
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?\w+;} $netlist]
set ports {}
foreach declaration $declarations {
  regexp {(\w+);} $declaration -> name
  lappend ports $name
}
if {![llength $ports]} {
  puts "timing_model_check $view: FAIL: no port declarations in $dir/ipm.v"
  exit 1
}
set wrapper $dir/work/ipm_boundary.v
set file [open $wrapper w]
puts $file "module ipm_boundary ([join $ports {, }]);"
foreach declaration $declarations {
  puts $file "  [string trim $declaration]"
}
puts $file "  ipm u_ipm ([join [lmap name $ports {format ".%s(%s)" $name $name}] {, }]);"
puts $file "endmodule"
close $file

# ----------------------------------------------------------------------------
# Boundary constraints
# ----------------------------------------------------------------------------
# The standalone SDC without the commands that name cells, pins or nets
# inside the block, and without current_design, which names the block.
set file [open $dir/ipm_$view.sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {get_(cells|pins|nets)|^current_design} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set boundary_sdc $dir/work/ipm_${view}_boundary.sdc
set file [open $boundary_sdc w]
puts $file [join $kept \n]
close $file
puts "timing_model_check $view: $dropped commands on inner objects or the design name left out of $boundary_sdc"

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
# The cells' Liberty of the corner gives the SDC's driving cells.
read_timing_views $corner
set messages [capture {read_liberty $dir/ipm_$view.lib}]
verdict [expr {![llength [complaints $messages]]}] "ipm_$view.lib read with [llength [complaints $messages]] warnings or errors"
set cell [get_lib_cells -quiet ipm_$view/ipm]
if {$cell eq ""} {
  puts "timing_model_check $view: FAIL: no cell ipm in library ipm_$view"
  exit 1
}

set messages [capture {
  read_verilog $wrapper
  link_design ipm_boundary
}]
verdict [expr {![llength [complaints $messages]]}] "boundary netlist linked with [llength [complaints $messages]] warnings or errors"
set netlist_ports [llength [get_ports *]]
set model_ports   [llength [get_pins u_ipm/*]]
verdict [expr {$netlist_ports == $model_ports && $netlist_ports > 0}] \
  "$model_ports model pins connected, $netlist_ports ports in the netlist"

set messages [capture {read_sdc $boundary_sdc}]
foreach line [complaints $messages] {
  puts "timing_model_check $view: $line"
}
verdict [expr {![llength [complaints $messages]]}] "boundary constraints read with [llength [complaints $messages]] warnings or errors"
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# ----------------------------------------------------------------------------
# Port slacks against the flat netlist
# ----------------------------------------------------------------------------
# The model's setup and hold arcs carry no on-chip variation, so its port
# slacks are read beside the flat netlist's and reported, not bounded. Every
# port timed in the flat netlist must be timed through the model. Ports under
# set_max_delay (the resets) are reported apart, because the model times
# them against a check with the clock's insertion.
set bounded {}
foreach line $kept {
  if {[regexp {^set_max_delay } $line]} {
    foreach {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      lappend bounded $name
    }
  }
}

set file [open $dir/work/ipm_${view}_port_slacks.txt]
set flat [split [string trim [read $file]] \n]
close $file

set timed 0
set missing {}
set extra {}
set rows {}
foreach row $flat {
  lassign $row name flat_slack(max) flat_slack(min)
  set port [get_ports $name]
  set direction [get_property $port direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set group [expr {$name in $bounded ? "bounded" : $direction}]
  foreach side {max min} {
    set path [lindex [find_timing_paths $option $port -path_delay $side -group_path_count 1] 0]
    set slack [expr {$path eq "" ? "none" : [format %.4f [sta::time_sta_ui [$path slack]]]}]
    set model_slack($side) $slack
    if {$flat_slack($side) eq "none" && $slack eq "none"} {
      continue
    }
    if {$slack eq "none"} {
      lappend missing "$name $side"
      continue
    }
    if {$flat_slack($side) eq "none"} {
      lappend extra "$name $side"
      continue
    }
    incr timed
    set difference [expr {$slack - $flat_slack($side)}]
    set key $group,$side
    if {![info exists worst($key)] || abs($difference) > abs($worst($key))} {
      set worst($key) $difference
      set worst_port($key) $name
    }
  }
  lappend rows [format "%-24s %10s %10s %10s %10s" $name $flat_slack(max) $model_slack(max) $flat_slack(min) $model_slack(min)]
}
set file [open $dir/work/ipm_${view}_model_slacks.txt w]
puts $file [format "%-24s %10s %10s %10s %10s" port flat_setup model_setup flat_hold model_hold]
puts $file [join $rows \n]
close $file

verdict [expr {$timed > 0 && ![llength $missing]}] "$timed port checks timed through the model, [llength $missing] timed in the flat netlist only"
foreach item $missing {
  puts "timing_model_check $view: timed in the flat netlist only: $item"
}
foreach item $extra {
  puts "timing_model_check $view: timed through the model only: $item"
}
foreach group {input output bounded} {
  foreach side {max min} {
    if {[info exists worst($group,$side)]} {
      puts [format "timing_model_check %s: %-7s %-5s slack through the model minus flat, largest %+.4f ns (%s)" \
        $view $group [expr {$side eq "max" ? "setup" : "hold"}] $worst($group,$side) $worst_port($group,$side)]
    }
  }
}

if {$failures} {
  puts "timing_model_check $view: $failures failures"
  exit 1
}
puts "timing_model_check $view: ipm_$view.lib reads and times every port it models"
