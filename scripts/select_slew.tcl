# ============================================================================
# select_slew.tcl : reference-register arrival spread with and without an
#                   ideal transition on the root muxes' select pins
# ============================================================================
#
# A measurement, not a check: it prints figures and fails only when it
# can't take them.
#
# test_mode is held by case analysis in both modes, but its net reaches the
# select pins of the four root muxes with a slow transition, and the late
# slew at each mux output follows that transition. The early and late clock
# arrivals at the registers then lie further apart than the derate alone
# gives. This script times the final database at one corner in one mode on
# the extraction of the hand-off views, reads at each reference register
# (the register that the mode's port delays are measured from) its early
# and late clock arrival, then annotates a transition of 0 on the four
# select pins and reads them again. The difference is what the select
# transition costs at that register.
#
# The reference registers are those written into the hand-off's SDC of each
# mode at that corner: one for each func clock (bclk, aclk, adc_clk, dclk)
# and one for scan_clk. In shift mode every register is on scan_clk, so the
# four func reference registers are read there as well, one for each tree.
#
# Environment:
#   DATABASE      final database, e.g. build/backend/final.odb
#   HANDOFF_DIR   folder of 'make handoff', for work/ipm.spef and the
#                 written SDC of each view
#   SELECT_MODE   func or shift
#   SELECT_CORNER a corner with views of both modes in the hand-off (slow
#                 or fast); default slow
#   SELECT_OUT    file for the table (optional)
#
# Usage:
#   DATABASE=build/backend/final.odb HANDOFF_DIR=build/handoff SELECT_MODE=func \
#     openroad -no_init -no_splash -exit scripts/select_slew.tcl

source flow/settings.tcl
foreach name {DATABASE HANDOFF_DIR SELECT_MODE} {
  if {![info exists ::env($name)]} {
    fail "select_slew: $name not set"
  }
}
set database $::env(DATABASE)
set handoff  $::env(HANDOFF_DIR)
set mode     $::env(SELECT_MODE)
set corner   [expr {[info exists ::env(SELECT_CORNER)] ? $::env(SELECT_CORNER) : "slow"}]
if {$mode ni {func shift}} {
  fail "select_slew: mode $mode is neither func nor shift"
}

# ----------------------------------------------------------------------------
# Reference registers, from the hand-off's SDC as OpenSTA wrote it
# ----------------------------------------------------------------------------
proc reference_pins {path} {
  if {![file exists $path]} {
    fail "select_slew: $path missing, run make handoff first"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set pins [dict create]
  foreach line [split $text \n] {
    if {![regexp { -reference_pin } $line]} {
      continue
    }
    if {![regexp { -reference_pin \[get_pins \{([^\}]*)\}\]} $line -> pin]
        || ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
      fail "select_slew: $path: line not understood: $line"
    }
    if {[dict exists $pins $clock] && [dict get $pins $clock] ne $pin} {
      fail "select_slew: $path: $clock has the reference pins [dict get $pins $clock] and $pin"
    }
    dict set pins $clock $pin
  }
  return $pins
}
set func_pins  [reference_pins $handoff/work/ipm_func_${corner}_written.sdc]
set shift_pins [reference_pins $handoff/work/ipm_shift_${corner}_written.sdc]
foreach clock {bclk aclk adc_clk dclk} {
  if {![dict exists $func_pins $clock]} {
    fail "select_slew: no reference pin for $clock in the func SDC"
  }
}
if {![dict exists $shift_pins scan_clk]} {
  fail "select_slew: no reference pin for scan_clk in the shift SDC"
}

# Rows: a label and a pin. The label names the func clock whose tree the
# register sits on, and the mode's clock.
set rows {}
if {$mode eq "func"} {
  foreach clock {bclk aclk adc_clk dclk} {
    lappend rows [list $clock $clock [dict get $func_pins $clock]]
  }
} else {
  foreach clock {bclk aclk adc_clk dclk} {
    lappend rows [list "$clock tree" scan_clk [dict get $func_pins $clock]]
  }
  lappend rows [list "scan_clk ref" scan_clk [dict get $shift_pins scan_clk]]
}

# ----------------------------------------------------------------------------
# Session: one mode at one corner
# ----------------------------------------------------------------------------
read_db $database
read_timing_views $corner
set_parasitic_model $corner
if {![file exists $handoff/work/ipm.spef]} {
  fail "select_slew: $handoff/work/ipm.spef missing, run make handoff first"
}
read_routed_parasitics $handoff/work/ipm.spef $corner
set clock_tree_built 1
set log [file join [pwd] build select_slew_${mode}_${corner}_sdc.log]
file mkdir [file dirname $log]
read_constraints constraints/ipm_$mode.sdc $log

# The four root muxes, found by their instance name in the RTL wrapper.
set block [ord::get_db_block]
set select_pins {}
set output_pins {}
foreach inst [$block getInsts] {
  if {[string match *root_mux [$inst getName]]} {
    set name [$inst getName]
    lappend select_pins [get_pins "$name/S"]
    lappend output_pins [get_pins "$name/X"]
  }
}
if {[llength $select_pins] != 4} {
  fail "select_slew: [llength $select_pins] root muxes found, expected 4"
}

proc figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    fail "select_slew: $property of [get_full_name $pin] is '$value'"
  }
  return $value
}

proc read_state {} {
  set state [dict create]
  foreach row $::rows {
    lassign $row label clock name
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      fail "select_slew: reference pin $name not found"
    }
    dict set state $label early [figure $pin arrival_min_rise]
    dict set state $label late  [figure $pin arrival_max_rise]
  }
  foreach pin [concat $::select_pins $::output_pins] {
    set name [get_full_name $pin]
    dict set state $name early [figure $pin slew_min_rise]
    dict set state $name late  [figure $pin slew_max_rise]
  }
  return $state
}

set before [read_state]
set_assigned_transition 0.0 $select_pins
set after [read_state]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set lines {}
lappend lines "select_slew: database $database, [lindex [exec sha256sum $database] 0]"
lappend lines "select_slew: $mode mode, $corner corner, extraction $handoff/work/ipm.spef"
lappend lines ""
lappend lines "Clock arrival (rise) at the reference registers, ns; spread = late - early"
lappend lines [format "%-14s %-9s %8s %8s %8s   %8s %8s %8s   %8s %8s %8s" \
  register clock early late spread early0 late0 spread0 d_early d_late d_spread]
foreach row $rows {
  lassign $row label clock name
  set e [dict get $before $label early]
  set l [dict get $before $label late]
  set e0 [dict get $after $label early]
  set l0 [dict get $after $label late]
  lappend lines [format "%-14s %-9s %8.4f %8.4f %8.4f   %8.4f %8.4f %8.4f   %8.4f %8.4f %8.4f" \
    $label $clock $e $l [expr {$l - $e}] $e0 $l0 [expr {$l0 - $e0}] \
    [expr {$e - $e0}] [expr {$l - $l0}] [expr {($l - $e) - ($l0 - $e0)}]]
}
lappend lines "(early0, late0, spread0: with a transition of 0 annotated on the four select pins;"
lappend lines " d_: as read less with the ideal transition, so a positive d_spread is what the"
lappend lines " select transition adds; aclk's arrivals hold its 0.30 to 0.70 ns source latency)"
lappend lines ""
lappend lines "Transition (rise) at the root muxes, ns"
lappend lines [format "%-44s %8s %8s   %8s %8s" pin early late early0 late0]
foreach pin [concat $select_pins $output_pins] {
  set name [get_full_name $pin]
  lappend lines [format "%-44s %8.4f %8.4f   %8.4f %8.4f" $name \
    [dict get $before $name early] [dict get $before $name late] \
    [dict get $after $name early] [dict get $after $name late]]
}
lappend lines ""
foreach row $rows {
  lassign $row label clock name
  lappend lines "reference register of $label: $name"
}
set text [join $lines \n]
puts $text
if {[info exists ::env(SELECT_OUT)]} {
  set file [open $::env(SELECT_OUT) w]
  puts $file $text
  close $file
}
