# ============================================================================
# check_abstract.tcl : LEF abstract read back against the database
# ============================================================================

source flow/settings.tcl

read_db $::env(DATABASE)
read_lef $::env(ABSTRACT)
set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster ipm]
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "abstract: pass: $text"
  } else {
    puts "abstract: FAIL: $text"
    incr ::failures
  }
}

proc area {set} {
  set total 0.0
  foreach rect [odb::getRectangles $set] {
    set total [expr {$total + double([$rect dx]) * [$rect dy]}]
  }
  return [expr {$total / $::dbu / $::dbu}]
}

proc union {rects} {
  set set ""
  foreach rect $rects {
    set piece [odb::newSetFromRect {*}$rect]
    set set [expr {$set eq "" ? $piece : [odb::orSet $set $piece]}]
  }
  return $set
}

if {$master eq "NULL"} {
  puts "abstract: FAIL: no macro ipm in $::env(ABSTRACT)"
  exit 1
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die [$block getDieArea]
verdict [expr {[$master getType] eq "BLOCK" && [$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
  "CLASS [$master getType], SIZE [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um"

set points {}
set polygon_points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$polygon_points size]} {incr i} {
  set point [$polygon_points get $i]
  lappend points [list [$point getX] [$point getY]]
}
if {[lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
set edges {}
foreach start $points end [concat [lrange $points 1 end] [list [lindex $points 0]]] {
  lappend edges [concat $start $end]
}

# The L from the database, as the difference of the box and the notch that
# the polygon leaves out.
set heights [lsort -integer -unique [lmap point $points {lindex $point 1}]]
set slabs {}
for {set i 0} {$i < [llength $heights] - 1} {incr i} {
  set low  [lindex $heights $i]
  set high [lindex $heights $i+1]
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  foreach edge $edges {
    lassign $edge x1 y1 x2 y2
    if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
      lappend crossings $x1
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend slabs [list $left $low $right $high]
  }
}
set outline [union $slabs]
set box [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set notch [odb::subtractSet $box $outline]
puts [format "abstract: L of %.0f um2, notch of %.0f um2" [area $outline] [area $notch]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every port of the database has a pin of the same name, type and shapes,
# each shape on one straight edge of the die polygon.
proc edge_of {rect} {
  lassign $rect x1 y1 x2 y2
  foreach edge $::edges {
    lassign $edge ax ay bx by
    if {$ax == $bx && ($x1 == $ax || $x2 == $ax) && $y1 >= min($ay, $by) && $y2 <= max($ay, $by)} {
      return "x=[expr {$ax / double($::dbu)}]"
    }
    if {$ay == $by && ($y1 == $ay || $y2 == $ay) && $x1 >= min($ax, $bx) && $x2 <= max($ax, $bx)} {
      return "y=[expr {$ay / double($::dbu)}]"
    }
  }
  return ""
}

set pin_layers {}
set supply_layers {}
set mismatched 0
set off_edge 0
set signal_pins 0
foreach term [$block getBTerms] {
  set name [$term getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    puts "abstract: pin $name missing"
    incr mismatched
    continue
  }
  set expected {}
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      lappend expected [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {[lsort $expected] ne [lsort $found] || [$mterm getSigType] ne [$term getSigType] || [$mterm getIoType] ne [$term getIoType]} {
    puts "abstract: pin $name differs from the database"
    incr mismatched
  }
  if {[$term getSigType] ni {POWER GROUND}} {
    incr signal_pins
    foreach shape $expected {
      set layer_name [lindex $shape 0]
      set rect [lrange $shape 1 end]
      set place [edge_of $rect]
      if {$place eq ""} {
        puts "abstract: pin $name on $layer_name lies on no edge of the die polygon"
        incr off_edge
      }
      dict lappend pin_layers $layer_name $rect
    }
  } else {
    foreach shape $expected {
      dict lappend pin_layers [lindex $shape 0] [lrange $shape 1 end]
      dict lappend supply_layers [$term getName] [lindex $shape 0]
    }
  }
}
verdict [expr {$mismatched == 0 && [llength [$master getMTerms]] == [llength [$block getBTerms]]}] \
  "[llength [$master getMTerms]] pins against [llength [$block getBTerms]] ports, $mismatched differing"
verdict [expr {$off_edge == 0}] "$signal_pins signal pins, $off_edge off the die edges"
foreach supply {VDD VSS} {
  set layers [expr {[dict exists $supply_layers $supply] ? [lsort -unique [dict get $supply_layers $supply]] : ""}]
  verdict [expr {$layers eq "TopMetal1"}] "$supply pin shapes on [expr {$layers eq "" ? "no layer" : $layers}]"
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
set obstructed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set obstructions {}
foreach shape [$master getObstructions] {
  set layer [$shape getTechLayer]
  dict lappend obstructions [expr {$layer eq "NULL" ? "none" : [$layer getName]}] \
    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}
foreach name [dict keys $obstructions] {
  if {$name ni $obstructed && $name ne "OVERLAP"} {
    verdict 0 "obstruction on $name"
  }
}
verdict [expr {![dict exists $obstructions $chip_layer]}] "no obstruction on $chip_layer"

if {[dict exists $obstructions OVERLAP]} {
  set overlap [union [dict get $obstructions OVERLAP]]
  verdict [expr {[area [odb::subtractSet $overlap $outline]] == 0.0 && [area [odb::subtractSet $outline $overlap]] == 0.0}] \
    "OVERLAP equals the L"
} else {
  verdict 0 "no OVERLAP outline"
}

# On each obstructed layer the obstruction lies inside the L, touches no pin,
# and leaves uncovered only the pins and their spacing.
foreach name $obstructed {
  if {![dict exists $obstructions $name]} {
    verdict 0 "no obstruction on $name"
    continue
  }
  set space [[$tech findLayer $name] getSpacing]
  set cover [union [dict get $obstructions $name]]
  set in_notch [area [odb::subtractSet $cover $outline]]
  set pins ""
  set access ""
  if {[dict exists $pin_layers $name]} {
    set pins [union [dict get $pin_layers $name]]
    set access [union [lmap rect [dict get $pin_layers $name] {
      lassign $rect x1 y1 x2 y2
      list [expr {$x1 - $space}] [expr {$y1 - $space}] [expr {$x2 + $space}] [expr {$y2 + $space}]
    }]]
  }
  set on_pins [expr {$pins eq "" ? 0.0 : [area [odb::andSet $cover $pins]]}]
  set open [odb::subtractSet $outline $cover]
  if {$access ne ""} {
    set open [odb::subtractSet $open $access]
  }
  set open_area [area $open]
  verdict [expr {$in_notch == 0.0 && $on_pins == 0.0 && $open_area == 0.0}] [format \
    "%-9s %4d rectangles, %.0f um2 obstructed, %.3f um2 in the notch, %.3f um2 over pins, %.3f um2 open away from pins" \
    $name [llength [dict get $obstructions $name]] [area $cover] $in_notch $on_pins $open_area]
}

if {$failures} {
  puts "abstract: $failures failures"
  exit 1
}
puts "abstract: $::env(ABSTRACT) agrees with $::env(DATABASE)"
