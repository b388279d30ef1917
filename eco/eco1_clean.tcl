# ============================================================================
# eco1_clean.tcl : ECO 1's cells kept off other nets' wires
# ============================================================================
# Sourced by eco1_edit.tcl and eco1_unblock.tcl.
#
# Run r22 showed why ECO 1's route moves nets that the ECO did not change:
# 613 of the 649 violations that the held route's first attempt left lay
# over one of the cells that the ECO added, whose pins the placer had put
# in former fill sites under other nets' Metal2 wires. A pin under a held
# wire has no access, so the router must move that wire. Two steps keep
# the new cells off such sites:
#
#   flip-flops  each is legalized here (clean_legalize), at the free
#               position nearest its target where a Metal2 track over each
#               of its pins is free of other nets' Metal2, Via1 and Via2
#               and no other net's Metal1 or Via1 lies over its sites
#               (clean_fits), and locked
#   others      every free site that a routed signal net's Metal1 or Metal2
#               shape, or a Via1 or Via2, crosses gets a hard placement
#               blockage (clean_block), so that the detailed placer puts
#               the patch cells and the hold rounds' cells only on sites
#               with no wire over them. The placer keeps out of hard
#               blockages (seen in a trial on release 1.1's database, where
#               a buffer placed inside one moved out). The blockages cover
#               free sites only, as the placement check counts a cell
#               inside one as misplaced, and eco1_unblock.tcl removes them
#               once the hold rounds are done.
#
# Metal2 tracks lie on the site boundaries, so a wire on a track counts
# against the sites on both sides of it: a cell whose edge lies on an
# occupied track is kept off too.

set clean_layers {Metal1 Metal2 Via1 Via2}

# A Via1 landing on a Metal2 track keeps the layer's spacing (0.21 um) to
# a wire on the next track, 0.48 um away, but not to one that comes within
# 0.2 um of the track: such tracks count as taken.
set clean_track_reach 200

# Rows by their y: the site grid is the same in every row segment, and
# each row holds the x spans of its segments.
proc clean_rows {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    set ::clean_site_width [$site getWidth]
    set ::clean_row_height [$site getHeight]
  }
  set x0 ""
  dict for {y spans} $rows {
    foreach span $spans {
      set x [lindex $span 0]
      if {$x0 eq "" || $x < $x0} {
        set x0 $x
      }
    }
  }
  set ::clean_x0 $x0
  foreach row [$block getRows] {
    set x [[$row getBBox] xMin]
    if {($x - $x0) % $::clean_site_width != 0} {
      fail "row [$row getName] is off the site grid"
    }
  }
  return $rows
}

# Sites [first, last] of a box's x span in the common grid, strict overlap.
proc clean_sites {x1 x2} {
  set w $::clean_site_width
  set first [expr {($x1 - $::clean_x0) / $w}]
  set last  [expr {($x2 - $::clean_x0 - 1) / $w}]
  return [list $first $last]
}

# Row ys that a box's y span overlaps, strictly.
proc clean_row_ys {rows y1 y2} {
  set h $::clean_row_height
  set ys {}
  set y0 $::clean_y0
  set first [expr {max(0, ($y1 - $y0) / $h)}]
  set last  [expr {($y2 - $y0 - 1) / $h}]
  for {set k $first} {$k <= $last} {incr k} {
    set y [expr {$y0 + $k * $h}]
    if {[dict exists $rows $y]} {
      lappend ys $y
    }
  }
  return $ys
}

# Merge a list of {first last} site intervals.
proc clean_merge {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval a b
    if {[llength $merged] && $a <= [lindex $merged end 1] + 1} {
      lset merged end 1 [expr {max($b, [lindex $merged end 1])}]
    } else {
      lappend merged [list $a $b]
    }
  }
  return $merged
}

# Intervals of the first list minus those of the second (both merged).
proc clean_subtract {intervals cuts} {
  set result {}
  foreach interval $intervals {
    lassign $interval a b
    foreach cut $cuts {
      lassign $cut c d
      if {$d < $a || $c > $b} {
        continue
      }
      if {$c > $a} {
        lappend result [list $a [expr {$c - 1}]]
      }
      set a [expr {$d + 1}]
      if {$a > $b} {
        break
      }
    }
    if {$a <= $b} {
      lappend result [list $a $b]
    }
  }
  return $result
}

# Intersection of two merged lists.
proc clean_intersect {first second} {
  set result {}
  foreach interval $first {
    lassign $interval a b
    foreach other $second {
      lassign $other c d
      set lo [expr {max($a, $c)}]
      set hi [expr {min($b, $d)}]
      if {$lo <= $hi} {
        lappend result [list $lo $hi]
      }
    }
  }
  return $result
}

# Sites per row that signal nets' shapes on the clean layers cross: a dict
# of row y to merged site intervals.
proc clean_wired {block rows} {
  set layers [dict create]
  foreach name $::clean_layers {
    dict set layers $name 1
  }
  set wired [dict create]
  array unset ::clean_tracks
  set ::clean_metal1 [dict create]
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape_of_path [odb::dbWirePathShape]
  set shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape_of_path]} {
        set shape [odb::dbWirePathShape_shape_get $shape_of_path]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set hit 0
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [dict exists $layers [$layer getName]]} {
              set hit 1
            }
          }
          if {!$hit} {
            continue
          }
        } elseif {![dict exists $layers [[$shape getTechLayer] getName]]} {
          continue
        }
        set sites [clean_sites [$shape xMin] [$shape xMax]]
        set ys [clean_row_ys $rows [$shape yMin] [$shape yMax]]
        foreach y $ys {
          dict lappend wired $y $sites
        }
        # Metal2 tracks whose via landing would break spacing to the shape,
        # and the sites of Metal1 shapes and Via1 cuts, for the flip-flops'
        # legalizer below.
        if {[$shape isVia]} {
          set bottom [[$via getBottomLayer] getName]
          set on_metal1 [expr {$bottom eq "Metal1"}]
          set on_metal2 1
        } else {
          set layer_name [[$shape getTechLayer] getName]
          set on_metal1 [expr {$layer_name eq "Metal1"}]
          set on_metal2 [expr {$layer_name eq "Metal2"}]
        }
        if {$on_metal2} {
          set w $::clean_site_width
          set k1 [expr {-(($::clean_x0 + $::clean_track_reach - [$shape xMin]) / $w)}]
          set k2 [expr {([$shape xMax] + $::clean_track_reach - $::clean_x0) / $w}]
          foreach y $ys {
            for {set k $k1} {$k <= $k2} {incr k} {
              set ::clean_tracks($y,$k) 1
            }
          }
        }
        if {$on_metal1} {
          foreach y $ys {
            dict lappend ::clean_metal1 $y $sites
          }
        }
        incr shapes
      }
    }
  }
  if {$shapes == 0} {
    fail "no signal wire shape found on $::clean_layers"
  }
  dict for {y intervals} $wired {
    dict set wired $y [clean_merge $intervals]
  }
  set ::clean_shapes $shapes
  return $wired
}

# Free and wired sites per row. Returns a dict of row y to
# {free_intervals wired_free_intervals}. Every placed or fixed instance
# occupies its sites; signal nets' shapes on the clean layers mark theirs.
proc clean_map {block} {
  set rows [clean_rows $block]
  set ::clean_y0 [lindex [lsort -integer [dict keys $rows]] 0]
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set sites [clean_sites [$box xMin] [$box xMax]]
    foreach y [clean_row_ys $rows [$box yMin] [$box yMax]] {
      dict lappend occupied $y $sites
    }
  }
  set wired [clean_wired $block $rows]
  set map [dict create]
  set free_sites 0
  set wired_sites 0
  dict for {y spans} $rows {
    set row_sites {}
    foreach span $spans {
      lassign $span x1 x2
      lappend row_sites [clean_sites $x1 $x2]
    }
    set row_sites [clean_merge $row_sites]
    set taken {}
    if {[dict exists $occupied $y]} {
      set taken [clean_merge [dict get $occupied $y]]
    }
    set free [clean_subtract $row_sites $taken]
    set dirty {}
    if {[dict exists $wired $y]} {
      set dirty [clean_intersect $free [dict get $wired $y]]
    }
    foreach interval $free {
      incr free_sites [expr {[lindex $interval 1] - [lindex $interval 0] + 1}]
    }
    foreach interval $dirty {
      incr wired_sites [expr {[lindex $interval 1] - [lindex $interval 0] + 1}]
    }
    dict set map $y [list $free $dirty]
  }
  set ::clean_figures [list shapes $::clean_shapes free_sites $free_sites wired_sites $wired_sites]
  return $map
}

# Metal2 tracks over each signal pin of a master, as site offsets from its
# origin: those that run inside one of the pin's Metal1 shapes with 0.1 um
# to spare on each side, or else the one nearest its first shape's centre.
proc clean_pin_tracks {master} {
  set name [$master getName]
  if {[info exists ::clean_pins($name)]} {
    return $::clean_pins($name)
  }
  set w $::clean_site_width
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set tracks {}
    set first ""
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "Metal1"} {
          continue
        }
        if {$first eq ""} {
          set first [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $w)}]
        }
        for {set k [expr {-((100 - [$box xMin]) / $w)}]} {$k * $w <= [$box xMax] - 100} {incr k} {
          lappend tracks $k
        }
      }
    }
    if {$first eq ""} {
      continue
    }
    if {![llength $tracks]} {
      set tracks [list $first]
    }
    lappend pins [lsort -integer -unique $tracks]
  }
  set ::clean_pins($name) $pins
  return $pins
}

# Whether a master at site p of row y has a free Metal2 track over each
# signal pin and no other net's Metal1 or Via1 over its sites.
proc clean_fits {master y p} {
  set ws [expr {[$master getWidth] / $::clean_site_width}]
  for {set s $p} {$s < $p + $ws} {incr s} {
    if {[info exists ::clean_metal1_site($y,$s)]} {
      return 0
    }
  }
  foreach tracks [clean_pin_tracks $master] {
    set free 0
    foreach k $tracks {
      if {![info exists ::clean_tracks($y,[expr {$p + $k}])]} {
        set free 1
        break
      }
    }
    if {!$free} {
      return 0
    }
  }
  return 1
}

proc clean_merge_metal1 {} {
  array unset ::clean_metal1_site
  dict for {y intervals} $::clean_metal1 {
    foreach interval [clean_merge $intervals] {
      lassign $interval a b
      for {set s $a} {$s <= $b} {incr s} {
        set ::clean_metal1_site($y,$s) 1
      }
    }
  }
}

# Cells among the given that clean_fits refuses where they stand.
proc clean_wired_cells {block cells} {
  set rows [clean_rows $block]
  set ::clean_y0 [lindex [lsort -integer [dict keys $rows]] 0]
  clean_wired $block $rows
  clean_merge_metal1
  set found {}
  foreach inst $cells {
    set box [$inst getBBox]
    set p [lindex [clean_sites [$box xMin] [$box xMax]] 0]
    if {![clean_fits [$inst getMaster] [$box yMin] $p]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# Legalizes the given cells, one at a time, each at the free position
# nearest its location (taken as the target of its centre) where clean_fits
# holds, within reach_rows rows and reach_um of the target (the sum of the
# distances in x and y), in the row's orientation.
# Where no such position lies in reach, the cell takes the nearest free
# position and is listed in clean_fallbacks. The map's free and wired
# intervals lose the sites taken. Returns the largest move.
proc clean_legalize {block map_name cells reach_rows reach_um} {
  upvar $map_name map
  clean_merge_metal1
  set w $::clean_site_width
  set h $::clean_row_height
  set orients [dict create]
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
  set largest 0
  set ::clean_fallbacks {}
  foreach inst $cells {
    set master [$inst getMaster]
    set ws [expr {[$master getWidth] / $w}]
    lassign [$inst getLocation] lx ly
    set tx [expr {$lx - [$master getWidth] / 2}]
    set ty [expr {$ly - $h / 2}]
    set p0 [expr {round(double($tx - $::clean_x0) / $w)}]
    set reach [expr {round($reach_um * 1000)}]
    set best ""
    set best_d [expr {$reach + 1}]
    set strict 1
    for {set pass 0} {$pass < 2 && $best eq ""} {incr pass} {
      if {$pass == 1} {
        # No position with free tracks in reach: the nearest free one, whose
        # pins the held route reaches by releasing the nets over them.
        set strict 0
        lappend ::clean_fallbacks [$inst getName]
      }
      set near {}
      dict for {y entry} $map {
        set dy [expr {abs($y - $ty)}]
        if {$dy <= $reach_rows * $h} {
          lappend near [list $dy $y]
        }
      }
      foreach row [lsort -integer -index 0 $near] {
        lassign $row dy y
        if {$dy >= $best_d} {
          break
        }
        foreach interval [lindex [dict get $map $y] 0] {
          lassign $interval a b
          set lo [expr {max($a, $p0 - $reach / $w)}]
          set hi [expr {min($b - $ws + 1, $p0 + $reach / $w)}]
          if {$lo > $hi} {
            continue
          }
          # Positions nearest the target first, leftwards then rightwards.
          for {set p [expr {min($hi, $p0)}]} {$p >= $lo} {incr p -1} {
            set d [expr {abs($p - $p0) * $w + $dy}]
            if {$d >= $best_d} {
              break
            }
            if {!$strict || [clean_fits $master $y $p]} {
              set best [list $y $p]
              set best_d $d
              break
            }
          }
          for {set p [expr {max($lo, $p0 + 1)}]} {$p <= $hi} {incr p} {
            set d [expr {abs($p - $p0) * $w + $dy}]
            if {$d >= $best_d} {
              break
            }
            if {!$strict || [clean_fits $master $y $p]} {
              set best [list $y $p]
              set best_d $d
              break
            }
          }
        }
      }
    }
    if {$best eq ""} {
      fail "no free site for [$inst getName] within $reach_um um"
    }
    lassign $best y p
    $inst setOrient [dict get $orients $y]
    $inst setLocation [expr {$::clean_x0 + $p * $w}] $y
    $inst setPlacementStatus PLACED
    set taken [list [list $p [expr {$p + $ws - 1}]]]
    lassign [dict get $map $y] free dirty
    dict set map $y [list [clean_subtract $free $taken] [clean_subtract $dirty $taken]]
    set largest [expr {max($largest, $best_d)}]
  }
  return $largest
}

# Hard blockages over the free sites under wires. Returns their count.
proc clean_block {block map} {
  set count 0
  set w $::clean_site_width
  set h $::clean_row_height
  dict for {y entry} $map {
    foreach interval [lindex $entry 1] {
      lassign $interval a b
      set x1 [expr {$::clean_x0 + $a * $w}]
      set x2 [expr {$::clean_x0 + ($b + 1) * $w}]
      set blockage [odb::dbBlockage_create $block $x1 $y $x2 [expr {$y + $h}]]
      incr count
    }
  }
  return $count
}
