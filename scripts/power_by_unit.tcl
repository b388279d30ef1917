# ============================================================================
# power_by_unit.tcl : sign-off power split by unit and clock domain
# ============================================================================

set database $::env(DATABASE)
set table    $::env(POWER_TABLE)
set report   $::env(POWER_UNITS)

read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
# Sign-off's table gives each instance's total in watts, under names
# without the database's escapes before brackets.
proc plain {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set power [dict create]
set handle [open $table r]
gets $handle header
if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
  error "power_by_unit: $table has an unknown header: $header"
}
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 6} {
    error "power_by_unit: unparsed line in $table: $line"
  }
  dict set power [lindex $fields 0] [lindex $fields 5]
}
close $handle

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# Traced from each functional clock port through buffers, inverters, the
# root multiplexers' data inputs and the clock gates' clock inputs.
set clock_cell [dict create]
foreach domain {bclk aclk adc_clk dclk} {
  set nets [list [$block findNet $domain]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        set passes [expr {
          ([string match sg13g2_buf_* $master] && $pin eq "A") ||
          ([string match sg13g2_inv_* $master] && $pin eq "A") ||
          ([string match sg13g2_mux2_* $master] && $pin in {A0 A1}) ||
          ([string match sg13g2_slgcp_* $master] && $pin eq "CLK") ||
          ([string match sg13g2_lgcp_* $master] && $pin eq "CLK")}]
        if {!$passes || [dict exists $clock_cell [$inst getName]]} {
          continue
        }
        dict set clock_cell [$inst getName] $domain
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
}

# ----------------------------------------------------------------------------
# Unit of each instance
# ----------------------------------------------------------------------------
# A flip-flop, its tie cell and a macro keep their RTL names, so the name
# before the first dot is the unit and a name without one belongs to the
# top level. Gates that synthesis and the back end named get the unit of the
# nearest named instance over signal nets, breadth first. Nets of more than
# 64 pins (resets, scan enable) are not followed.
proc category {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[regexp {^sg13g2_(fill|decap|antenna|tap)} $master]} {
    return physical
  }
  if {[string match hold_* [$inst getName]]} {
    return hold
  }
  if {[regexp {^sg13g2_(s?dfr|dll|dlh|sdfb|dfb|sdfr|tiehi|tielo)} $master]} {
    return sequential
  }
  return combinational
}

set unit [dict create]
set frontier {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $clock_cell $name]} {
    continue
  }
  set kind [category $inst]
  if {$kind eq "physical"} {
    continue
  }
  if {$kind in {sequential macro}} {
    set dot [string first . $name]
    dict set unit $name [expr {$dot > 0 ? [string range $name 0 [expr {$dot - 1}]] : "ipm"}]
    lappend frontier $inst
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set owner [dict get $unit [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getITermCount] > 64} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {[dict exists $unit $name] || [dict exists $clock_cell $name]} {
          continue
        }
        if {[category $neighbour] eq "physical"} {
          continue
        }
        dict set unit $name $owner
        lappend next $neighbour
      }
    }
  }
  set frontier $next
}

# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------
# Sign-off's table leaves out filler cells, and every other instance must
# have its row.
set sums [dict create]
set total 0.0
set missing 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $power [plain $inst]]} {
    if {[category $inst] ne "physical"} {
      incr missing
    }
    continue
  }
  set watts [dict get $power [plain $inst]]
  set total [expr {$total + $watts}]
  if {[dict exists $clock_cell $name]} {
    set key [list "clock [dict get $clock_cell $name]" tree]
  } elseif {[category $inst] eq "physical"} {
    set key [list physical physical]
  } elseif {[dict exists $unit $name]} {
    set key [list [dict get $unit $name] [category $inst]]
  } else {
    set key [list unattributed [category $inst]]
  }
  dict incr counts $key
  if {[dict exists $sums $key]} {
    dict set sums $key [expr {[dict get $sums $key] + $watts}]
  } else {
    dict set sums $key $watts
  }
}
if {$missing > 0} {
  error "power_by_unit: $missing instances of the database have no row in $table"
}
set rows 0
foreach inst [$block getInsts] {
  incr rows [dict exists $power [plain $inst]]
}
if {$rows != [dict size $power]} {
  error "power_by_unit: $table has [dict size $power] rows, [expr {[dict size $power] - $rows}] of them for no instance"
}

set handle [open $report w]
puts $handle [format "%-24s %-14s %8s %10s" unit group cells mW]
foreach key [lsort [dict keys $sums]] {
  puts $handle [format "%-24s %-14s %8d %10.3f" {*}$key [dict get $counts $key] [expr {1000 * [dict get $sums $key]}]]
}
puts $handle [format "%-24s %-14s %8d %10.3f" total "" [dict size $power] [expr {1000 * $total}]]
close $handle
puts "power_by_unit: [dict size $clock_cell] clock network cells, [format %.3f [expr {1000 * $total}]] mW in all, table in $report"
