# ============================================================================
# abstract.tcl : hand-off netlists, parasitics and LEF abstract
# ============================================================================

source flow/settings.tcl
set out $::env(HANDOFF_DIR)
file mkdir $out/work

read_db $::env(BACKEND_DIR)/final.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $out/ipm.v
write_verilog -include_pwr_gnd -remove_cells $fill_masters $out/ipm_pg.v

# Instance counts by master, which the netlist read-back must find again
set counts [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $fill_masters} {
    dict incr counts $name
  }
}
set signal_ports 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
set file [open $out/work/netlist_counts.txt w]
puts $file [format "%-40s %8d" signal_ports $signal_ports]
puts $file [format "%-40s %8d" supply_ports [expr {[llength [$block getBTerms]] - $signal_ports}]]
foreach name [lsort [dict keys $counts]] {
  puts $file [format "%-40s %8d" $name [dict get $counts $name]]
}
close $file

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# One extraction, scaled by corner exactly as the flow's timer reads it. The
# unscaled file stays in work/ for the timing model sessions.
set spef $out/work/ipm.spef
extract_routed_parasitics $spef
foreach corner {slow typical fast} {
  set scale $capacitance_scale($corner)
  exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef > $out/ipm_$corner.spef
  if {[catch {exec grep -c "^\\*C_UNIT $scale PF" $out/ipm_$corner.spef} found] || $found != 1} {
    fail "$out/ipm_$corner.spef: capacitance unit not scaled to $scale"
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die polygon is cut into horizontal slabs, each the span between two
# vertex heights, with the inside found by the even-odd rule at mid-height.
set points {}
set polygon_points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$polygon_points size]} {incr i} {
  set point [$polygon_points get $i]
  lappend points [list [$point getX] [$point getY]]
}
if {[lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}

set heights [lsort -integer -unique [lmap point $points {lindex $point 1}]]
set outline {}
for {set i 0} {$i < [llength $heights] - 1} {incr i} {
  set low  [lindex $heights $i]
  set high [lindex $heights $i+1]
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  foreach start $points end [concat [lrange $points 1 end] [list [lindex $points 0]]] {
    lassign $start x1 y1
    lassign $end x2 y2
    if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
      lappend crossings $x1
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    set slab [odb::newSetFromRect $left $low $right $high]
    set outline [expr {$outline eq "" ? $slab : [odb::orSet $outline $slab]}]
  }
}
set die [$block getDieArea]
puts "abstract: die polygon of [llength $points] vertices in a [format %.2f [expr {[$die dx] / double($dbu)}]] x [format %.2f [expr {[$die dy] / double($dbu)}]] um box"

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# Every layer from Metal1 to TopMetal1 is obstructed over the L. Each pin
# shape is cut out with the layer's spacing around it, so that the chip can
# reach it from outside the block and no wire fits between pin and
# obstruction. TopMetal2 and the notch carry nothing.
set obstructed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach name $obstructed {
  set layer [$tech findLayer $name]
  set space [$layer getSpacing]
  set region $outline
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          set region [odb::subtractSet $region [odb::newSetFromRect \
            [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
            [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]]
        }
      }
    }
  }
  set obstruction($name) [odb::getRectangles $region]
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

set text "  OBS\n    LAYER OVERLAP ;\n      POLYGON"
foreach point $points {
  append text " [microns [lindex $point 0]] [microns [lindex $point 1]]"
}
append text " ;\n"
foreach name $obstructed {
  append text "    LAYER $name ;\n"
  foreach rect $obstruction($name) {
    append text "      RECT [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]] ;\n"
  }
}
append text "  END\n"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# OpenROAD writes the pins and the bounding box, with one obstruction over the
# whole box on every layer. That block is replaced by the one above.
set stock $out/work/ipm_stock.lef
write_abstract_lef -bloat_occupied_layers $stock
set file [open $stock]
set lef [read $file]
close $file
set blocks [regexp -all -line {^  OBS$} $lef]
if {$blocks != 1} {
  fail "$stock: expected one OBS block, found $blocks"
}
if {![regsub {\n  OBS\n.*?\n  END\n} $lef "\n$text" lef]} {
  fail "$stock: OBS block not replaced"
}
set file [open $out/ipm.lef w]
puts -nonewline $file $lef
close $file

foreach name $obstructed {
  puts "abstract: $name obstructed by [llength $obstruction($name)] rectangles"
}
puts "abstract: [llength [$block getBTerms]] pins written to $out/ipm.lef"
