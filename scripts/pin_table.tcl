# ============================================================================
# pin_table.tcl : pin, strap and SRAM tie tables for the datasheet
# ============================================================================

set database $::env(DATABASE)
set out      $::env(HANDOFF_DIR)
set run      $::env(HANDOFF_RUN)
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# ----------------------------------------------------------------------------
# Edges of the die polygon
# ----------------------------------------------------------------------------
# Outer edges take the compass name of their side of the box. The two edges
# of the notch are named after the side of the notch that they form.
set die [$block getDieArea]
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
  lassign $start x1 y1
  lassign $end x2 y2
  if {$y1 == $y2} {
    set name [expr {$y1 == [$die yMin] ? "south" : $y1 == [$die yMax] ? "north" : "notch south"}]
    lappend edges [list $name h $y1 [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
  } else {
    set name [expr {$x1 == [$die xMin] ? "west" : $x1 == [$die xMax] ? "east" : "notch west"}]
    lappend edges [list $name v $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
  }
}

proc edge_of {box} {
  foreach edge $::edges {
    lassign $edge name direction at low high
    if {$direction eq "h" && ([$box yMin] == $at || [$box yMax] == $at) && [$box xMin] >= $low && [$box xMax] <= $high} {
      return [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    if {$direction eq "v" && ([$box xMin] == $at || [$box xMax] == $at) && [$box yMin] >= $low && [$box yMax] <= $high} {
      return [list $name [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------
set pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach pin [$term getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] != 1} {
    puts "pin_table: FAIL: [$term getName] has [llength $boxes] pin shapes"
    exit 1
  }
  set box [lindex $boxes 0]
  set place [edge_of $box]
  if {$place eq ""} {
    puts "pin_table: FAIL: [$term getName] lies on no edge of the die polygon"
    exit 1
  }
  lassign $place edge position
  set name [$term getName]
  set base $name
  set bit ""
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  lappend pins [list $edge $position $base $bit [string tolower [$term getIoType]] [[$box getTechLayer] getName]]
}

# Runs of one bus, or single ports, in order along each edge.
set edge_order {south "notch south" "notch west" west north east}
set rows {}
foreach edge $edge_order {
  set along [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]]
  set sequence {}
  foreach pin [concat $along [list {}]] {
    set last [lindex $sequence end]
    if {[llength $sequence] && ($pin eq "" || [lindex $pin 2] ne [lindex $last 2] || [lindex $pin 3] eq ""
        || [lindex $pin 4] ne [lindex $last 4] || [lindex $pin 5] ne [lindex $last 5])} {
      set first [lindex $sequence 0]
      set label [lindex $first 2]
      if {[lindex $first 3] ne ""} {
        set label "$label\[[lindex $first 3]:[lindex $last 3]\]"
        if {[llength $sequence] == 1} {
          set label "[lindex $first 2]\[[lindex $first 3]\]"
        }
      }
      lappend rows [list "``$label``" [lindex $first 4] $edge [lindex $first 5] \
        [microns [lindex $first 1]] [microns [lindex $last 1]] [llength $sequence]]
      set sequence {}
    }
    if {$pin ne ""} {
      lappend sequence $pin
    }
  }
}
set placed [tcl::mathop::+ {*}[lmap row $rows {lindex $row end}]]
if {$placed != [llength $pins]} {
  puts "pin_table: FAIL: $placed of [llength $pins] pins in the table"
  exit 1
}

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------
# Straps are grouped by net, layer, width and whether they reach above the
# notch's height. The pitch is given where the group is evenly spaced.
set notch_height [lindex [lsort -integer -unique [lmap point $points {lindex $point 1}]] 1]
set straps {}
foreach net {VDD VSS} {
  set term [$block findBTerm $net]
  if {$term eq "NULL"} {
    puts "pin_table: FAIL: no supply port $net"
    exit 1
  }
  set groups [dict create]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set key [list [[$box getTechLayer] getName] [$box getDX] [expr {[$box yMax] > $notch_height}]]
      dict lappend groups $key [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  dict for {key boxes} $groups {
    lassign $key layer width
    set centres [lsort -integer [lmap box $boxes {lindex $box 0}]]
    set low  [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set steps [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {expr {$b - $a}}]]
    set pitch [expr {[llength $steps] == 1 ? [microns $steps] : [llength $steps] == 0 ? "--" : "uneven"}]
    lappend straps [list $net $layer [microns $width] [llength $centres] \
      [microns [lindex $centres 0]] [microns [lindex $centres end]] $pitch "[microns $low] to [microns $high]"]
  }
}

# ----------------------------------------------------------------------------
# SRAM test and delay pins
# ----------------------------------------------------------------------------
# Every BIST input is held low and every DLY input high by a tie cell of its
# own net, so nothing at the block's ports reaches them.
set held {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set low 0
  set high 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set wanted [expr {[string match *_BIST_* $pin] ? "sg13g2_tielo" : [string match *_DLY $pin] ? "sg13g2_tiehi" : ""}]
    if {$wanted eq ""} {
      continue
    }
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $wanted} {
      puts "pin_table: FAIL: [$inst getName]/$pin is not driven by $wanted"
      exit 1
    }
    if {$wanted eq "sg13g2_tielo"} {
      incr low
    } else {
      incr high
    }
  }
  lappend held [list "``[$inst getName]``" [[$inst getMaster] getName] $low $high]
}
set held [lsort -index 0 $held]

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
proc rst_table {columns rows} {
  set widths {}
  set index 0
  foreach column $columns {
    set width [string length $column]
    foreach row $rows {
      set width [expr {max($width, [string length [lindex $row $index]])}]
    }
    lappend widths $width
    incr index
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list $rule [string trimright [join [lmap column $columns width $widths {format %-*s $width $column}] " "]] $rule]
  foreach row $rows {
    lappend lines [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] " "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

set file [open $out/pins.rst w]
puts $file ".. Generated by scripts/pin_table.tcl from [file tail $database] of run $run. Do not edit."
puts $file ""
puts $file [rst_table {Ports Direction Edge Layer "First (um)" "Last (um)" Pins} $rows]
puts $file ""
puts $file [rst_table {Net Layer "Width (um)" Straps "First x (um)" "Last x (um)" "Pitch (um)" "y (um)"} $straps]
puts $file ""
puts $file [rst_table {Instance Macro "BIST pins low" "DLY pins high"} $held]
close $file
puts "pin_table: [llength $pins] signal pins in [llength $rows] rows, [llength $straps] strap groups, [llength $held] SRAMs, $out/pins.rst"
