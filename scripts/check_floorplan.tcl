# ============================================================================
# check_floorplan.tcl : floorplan, pin and scan rules on the placed design
# ============================================================================

source flow/settings.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Strict overlap of a box with the notch, so that shapes on its edge pass.
proc in_notch {box} {
  return [expr {[$box xMax] > $::notch_x && [$box yMax] > $::notch_y}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set width  [$die dx]
set height [$die dy]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set corners [[$block getDieAreaPolygon] getPoints]
set points {}
for {set index 0} {$index < [$corners size]} {incr index} {
  set point [$corners get $index]
  lappend points [list [$point getX] [$point getY]]
}
set expected [list {0 0} [list $width 0] [list $width $notch_y] [list $notch_x $notch_y] \
  [list $notch_x $height] [list 0 $height]]
check [expr {[lsort -unique $points] eq [lsort $expected]}] \
  "die corners {$points} form the L of [um $width] um with a notch of [um $notch_x] um at the north-east corner"

# ----------------------------------------------------------------------------
# Utilization over the L
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_l_area [expr {pow([um $width] - 2.0 * $core_margin, 2) - pow([um $width] / 2.0, 2)}]
set placed_utilization [expr {($cell_area + $macro_area) / $core_l_area}]
check [expr {$utilization == 0.53}] "outline setting of 53% utilization over the L"
check [expr {$placed_utilization >= $utilization - 0.01 && $placed_utilization <= 0.68}] \
  "placed utilization over the L [format %.3f $placed_utilization] within [expr {$utilization - 0.01}] to 0.68"

# ----------------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------------
set count 0
foreach inst [$block getInsts] {
  if {[in_notch [$inst getBBox]]} {
    incr count
  }
}
check [expr {$count == 0}] "no instance in the notch ($count found)"

set count 0
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} {
    incr count
  }
}
check [expr {$count == 0}] "no row in the notch ($count found)"

set count 0
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[in_notch $box]} {
        incr count
      }
    }
  }
}
check [expr {$count == 0}] "no pin in the notch ($count found)"

set count 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[in_notch $box]} {
        incr count
      }
    }
  }
}
check [expr {$count == 0}] "no supply shape in the notch ($count found)"

foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y
        && [$box xMax] >= $width && [$box yMax] >= $height} {
      set covered 1
    }
  }
  check $covered "routing obstruction over the whole notch on [$layer getName]"
}

set count 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y
      && [$box xMax] >= $width && [$box yMax] >= $height} {
    incr count
  }
}
check [expr {$count > 0}] "hard placement blockage over the whole notch"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
# Each rule names the ports of one interface and the edges they may use.
proc pin_edge {box} {
  if {[$box yMin] == 0} {
    return south
  } elseif {[$box xMin] == 0} {
    return west
  } elseif {[$box yMax] == $::notch_y && [$box xMin] >= $::notch_x} {
    return notch_south
  } elseif {[$box xMax] == $::notch_x && [$box yMin] >= $::notch_y} {
    return notch_west
  }
  return other
}

set pin_rules {
  {notch_south {adc_clk adc_rst_n sample_valid {sample_data\[[0-9]\]} {sample_data\[[1-3][0-9]\]}}}
  {notch_west  {sample_marker {sample_data\[[4-7][0-9]\]}}}
  {south       {turn_marker injection_trigger injection_veto bclk bclk_rst_n}}
  {south       {s_axi_* aclk aclk_rst_n}}
  {south       {scan_clk test_mode scan_en scan_in* scan_out*}}
  {west        {readout_* dclk dclk_rst_n}}
}

# Notch pins are measured at their centre, along their own edge from the
# inner corner.
set notch_segment {10.0 245.0}
proc notch_distance {box edge} {
  if {$edge eq "notch_south"} {
    return [um [expr {([$box xMin] + [$box xMax]) / 2.0 - $::notch_x}]]
  }
  return [um [expr {([$box yMin] + [$box yMax]) / 2.0 - $::notch_y}]]
}

set signal_terms {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend signal_terms $term
  }
}
set pins_in_place 0
foreach term $signal_terms {
  set name [$term getName]
  set side ""
  foreach rule $pin_rules {
    foreach pattern [lindex $rule 1] {
      if {$side eq "" && [string match $pattern $name]} {
        set side [lindex $rule 0]
      }
    }
  }
  set pin [lindex [$term getBPins] 0]
  if {$side eq "" || $pin eq ""} {
    check 0 "port $name has a rule and a pin"
    continue
  }
  set box [$pin getBBox]
  set edge [pin_edge $box]
  if {$edge ne $side} {
    check 0 "port $name on the $side edge (found $edge)"
    continue
  }
  if {[string match notch_* $edge]} {
    set distance [notch_distance $box $edge]
    lassign $notch_segment nearest farthest
    if {$distance < $nearest || $distance > $farthest} {
      check 0 "port $name [format %.2f $distance] um from the notch's inner corner, within $nearest to $farthest um"
      continue
    }
  }
  incr pins_in_place
}
check [expr {$pins_in_place == [llength $signal_terms]}] \
  "$pins_in_place of [llength $signal_terms] signal ports on their edges, notch ports inside their segment"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check [expr {[llength $macros] == 8}] "eight SRAM macros ([llength $macros] found)"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  check [expr {[$inst getOrient] in {R0 MX}}] "$name orientation [$inst getOrient] is R0 or MX"
  check [expr {[$inst getPlacementStatus] in {LOCKED FIRM}}] "$name is fixed"
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax]
               && [$box yMax] <= [$core yMax] && ![in_notch $box]}] "$name inside the core of the L"
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set other_box [$other getBBox]
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    check [expr {max($gap_x, $gap_y) >= 2 * $halo}] "$name and [$other getName] two halos apart"
  }
}

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo
        && [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      incr count
    }
  }
}
check [expr {$count == 0}] "no standard cell inside a macro halo of $macro_halo um ($count found)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan 0
set plain 0
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      incr stitched
    }
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
check [expr {$scan > 0 && $plain == 0}] "every flip-flop is a scan flip-flop ($scan scan, $plain plain)"
if {$stitched == 0} {
  puts "note: scan chains are not stitched yet, so their order and ends are not checked"
} else {
  check [expr {$stitched == $scan}] "every scan flip-flop is on a chain ($stitched of $scan)"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
check [expr {$top_signal_layer eq "Metal5" && [lindex [split $route_layers -] end] eq "Metal5"}] \
  "flow routes signals up to Metal5"
set top_level [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]
set count 0
foreach term $signal_terms {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr count
      }
    }
  }
}
check [expr {$count == 0}] "no signal pin above $top_signal_layer ($count found)"

set count 0
set supply_pins 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      incr supply_pins
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        incr count
      }
    }
  }
}
check [expr {$supply_pins > 0 && $count == 0}] "$supply_pins supply pins, all on TopMetal1 ($count elsewhere)"

set count 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $chip_layer} {
        incr count
      }
    }
  }
}
check [expr {$count == 0}] "no supply shape on $chip_layer ($count found)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  puts "CHECK FLOORPLAN FAIL: $failures failures"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
