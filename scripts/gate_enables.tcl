# ============================================================================
# gate_enables.tcl : setup of every clock gate's enable
# ============================================================================

source flow/settings.tcl
set stage  $::env(GATE_STAGE)
set report $::env(GATE_REPORT)

# ----------------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------------
# Before the tree the clocks are ideal, so a gate's clock pin sees its clock
# as early as its registers do. The real gate sees it earlier by the tree
# below the gate, and the enable path keeps 1 ns for wires, uncertainty and
# OCV. At synthesis the margin is the ideal gating slack less the delay
# below the gate and that 1 ns, with the SDC's setup uncertainty given back
# because the 1 ns covers it. At placement the slack less the delay below
# the gate is held to the placement target. After the tree the slack is
# read as it is.
set below_gate  [expr {[info exists ::env(GATE_BELOW_NS)] ? $::env(GATE_BELOW_NS) : 0.60}]
set wire_rule   1.00
set place_floor -0.40
set uncertainty {bclk 0.241 adc_clk 0.241 aclk 0.481 dclk 0.300}

switch $stage {
  synthesis {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
      read_lef [sram_lef $master]
    }
    read_timing_views slow
    read_verilog $::env(NETLIST)
    link_design ipm
    set clock_tree_built 0
    read_constraints constraints/ipm_func.sdc [file rootname $report]_sdc.log
  }
  placement {
    read_db $::env(DATABASE)
    read_timing_views slow
    set_parasitic_model slow
    set clock_tree_built 0
    read_constraints constraints/ipm_func.sdc [file rootname $report]_sdc.log
    estimate_parasitics -placement
  }
  tree {
    read_db $::env(DATABASE)
    read_timing_views slow
    set_parasitic_model slow
    set clock_tree_built 1
    read_constraints constraints/ipm_func.sdc [file rootname $report]_sdc.log
    estimate_parasitics -placement
  }
  default {
    fail "GATE_STAGE is synthesis, placement or tree, not $stage"
  }
}

# ----------------------------------------------------------------------------
# Gates and their registers
# ----------------------------------------------------------------------------
# A copy made at placement carries its gate's name and a _copy suffix, and
# is reported under that gate.
set block [ord::get_db_block]
set gates [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  dict lappend gates [regsub {_copy\d+$} $name ""] [list $name $inst]
}
if {![dict size $gates]} {
  fail "no clock gate in the design"
}

proc registers_below {inst} {
  set count 0
  set queue [list [[$inst findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_sdf* [$master getName]] || [string match sg13g2_dfr* [$master getName]]} {
        incr count
      } elseif {[string match sg13g2_buf_* [$master getName]]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Enable paths at synthesis
# ----------------------------------------------------------------------------
# The synthesized netlist leaves high-fanout nets unbuffered (the bclk reset
# reaches 1,364 pins through one inverter), which the placement stage
# buffers. At synthesis a stage that drives more than 8 pins therefore counts
# as the buffer tree that will replace it, 0.25 ns for each level of fanout
# 8 at the slow corner, and the stage after it counts at most 0.50 ns, since
# its input slew is that of a buffer then. The slack is the required time
# less that arrival.
set tree_level 0.25
set after_tree 0.50

proc path_slack {pin} {
  if {$::stage ne "synthesis"} {
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {![llength $paths]} {
      fail "no timed path reaches [get_full_name $pin]"
    }
    return [list [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint_clock]]]
  }
  set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    fail "no timed path reaches [get_full_name $pin]"
  }
  set path [lindex $paths 0]
  set clock [get_full_name [get_property $path endpoint_clock]]
  set slack [get_property $path slack]
  tee -variable report -quiet [list report_checks -to $pin -fields {fanout} -digits 4]
  set arrival 0.0
  set previous_tree 0
  set started 0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\d+)?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+\S+\s+\(} $line -> fanout delay time]} {
      if {[regexp {data arrival} $line]} {
        break
      }
      if {$previous_tree} {
        set delay [expr {min($delay, $::after_tree)}]
      }
      set previous_tree 0
      if {$fanout ne "" && $fanout > 8} {
        set delay [expr {$::tree_level * ceil(log($fanout) / log(8))}]
        set previous_tree 1
      }
      set arrival [expr {$arrival + $delay}]
      set started 1
    } elseif {$started && [regexp {data arrival time} $line]} {
      break
    }
  }
  if {!$started || ![regexp {(-?\d+\.\d+)\s+data arrival time} $report -> reported]} {
    fail "report of the path to [get_full_name $pin] not understood"
  }
  return [list [expr {$slack + $reported - $arrival}] $clock]
}

# ----------------------------------------------------------------------------
# Slack of each enable
# ----------------------------------------------------------------------------
set rows {}
set failures 0
set worst ""
dict for {gate copies} $gates {
  set registers 0
  set slack ""
  set clock ""
  foreach entry $copies {
    lassign $entry copy inst
    incr registers [registers_below $inst]
    lassign [path_slack [get_pins $copy/GATE]] copy_slack copy_clock
    if {$slack eq "" || $copy_slack < $slack} {
      set slack $copy_slack
      set clock $copy_clock
    }
  }
  switch $stage {
    synthesis {
      set figure [expr {$slack - $below_gate - $wire_rule + [dict get $uncertainty $clock]}]
      set floor 0.0
    }
    placement {
      set figure [expr {$slack - $below_gate}]
      set floor $place_floor
    }
    tree {
      set figure $slack
      set floor 0.0
    }
  }
  if {$figure < $floor} {
    incr failures
  }
  if {$worst eq "" || $figure < $worst} {
    set worst $figure
  }
  lappend rows [list $gate $clock [llength $copies] $registers $slack $figure]
}

set file [open $report w]
puts $file [format "%-56s %-8s %6s %9s %9s %9s" gate clock copies registers slack_ns margin_ns]
foreach row [lsort -real -index 5 $rows] {
  puts $file [format "%-56s %-8s %6d %9d %9.3f %9.3f" {*}$row]
}
close $file

set text [format "%d gates, worst margin %.3f ns against %.2f at %s (delay below a gate %.2f ns)" \
  [dict size $gates] $worst $floor $stage $below_gate]
if {$failures} {
  puts "gate_enables: FAIL: $failures of $text"
  exit 1
}
puts "gate_enables: pass: $text"
