# ============================================================================
# macro_pins.tcl : buffers at SRAM pins and round SRAM ends
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM pin buffers
# ----------------------------------------------------------------------------
# Every SRAM output drives one buffer at its pin, and every SRAM input is
# driven by a buffer at its pin. Placement estimates draw nets straight
# over the macros, but the SRAMs block Metal1 to Metal3 and much of Metal4,
# and Metal5 runs parallel to their pin edge, so a net to the far side is
# routed round one end. In run r10 such pin nets came to two or three times
# their estimates and broke the SRAM limits of 64 fF and 0.595 ns. The pin
# nets are marked dont_touch, so that no repair removes the buffers or adds
# cells on the short nets.
set macro_output_buffer sg13g2_buf_4
set macro_input_buffer  sg13g2_buf_2

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point one halo and one row out from the macro edge nearest to the pin,
# in microns.
proc beside_pin {macro iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$macro getBBox]
  lassign [pin_center $iterm] x y
  set offset [expr {round(($::macro_halo + 2.0) * $dbu)}]
  set edges [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] - x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc tied_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set master [[[$driver getInst] getMaster] getName]
  return [expr {$master eq [lindex $::tie_high 0] || $master eq [lindex $::tie_low 0]}]
}

proc buffer_macro_pins {} {
  set block [ord::get_db_block]
  set outputs 0
  set inputs  0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      set mterm [$iterm getMTerm]
      if {$net eq "NULL" || [$net isSpecial] || [$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$net getITermCount] + [$net getBTermCount] < 2 || [tied_net $net]} {
        continue
      }
      set pin  [get_pins "[$macro getName]/[$mterm getName]"]
      set name [string map {. _ / _ [ _ ] {}} "[$macro getName]/[$mterm getName]"]
      if {[$mterm getIoType] eq "OUTPUT"} {
        insert_buffer -buffer_cell $::macro_output_buffer -net [get_nets -of_objects $pin] \
          -location [beside_pin $macro $iterm] -buffer_name ${name}_buffer -net_name ${name}_pin
        incr outputs
      } elseif {[$mterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell $::macro_input_buffer -load_pins $pin \
          -location [beside_pin $macro $iterm] -buffer_name ${name}_buffer -net_name ${name}_pin
        incr inputs
      } else {
        continue
      }
      # insert_buffer numbers the names that it is given.
      set pin_net [$iterm getNet]
      foreach other [$pin_net getITerms] {
        if {[$other getInst] ne $macro} {
          [$other getInst] rename ${name}_buffer
        }
      }
      $pin_net rename ${name}_pin
      set_dont_touch [get_nets -of_objects $pin]
    }
  }
  puts "macro pins: $outputs outputs and $inputs inputs buffered"
}

# ----------------------------------------------------------------------------
# Nets round SRAM ends
# ----------------------------------------------------------------------------
# A net with its driver on one side of an SRAM and a load on the other,
# both within the macro's width, is routed round the nearer open end, and an
# end less than a halo from the core edge is closed. The detour, at the
# signal wire's capacitance per um, is added to the placement estimate, and
# where that load exceeds the driver's limit a buffer beside the driver
# takes the net. In run r10 every standard-cell net over its capacitance
# limit at sign-off was such a net, at two to seven times its estimate.
set crossing_buffer sg13g2_buf_4

proc macro_ends {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set halo  [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
  set ends {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set west [expr {[$box xMin] - [$core xMin] >= $halo}]
    set east [expr {[$core xMax] - [$box xMax] >= $halo}]
    lappend ends [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $west $east]
  }
  return $ends
}

# The longest detour from the driver to any load, in microns.
proc crossing_detour {net driver ends} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set halo [expr {$::macro_halo * $dbu}]
  lassign [pin_center $driver] driver_x driver_y
  set detour 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_center $iterm] x y
    set low_x  [expr {min($x, $driver_x)}]
    set high_x [expr {max($x, $driver_x)}]
    foreach end $ends {
      lassign $end x0 y0 x1 y1 west east
      if {min($y, $driver_y) >= $y0 || max($y, $driver_y) <= $y1 || $low_x <= $x0 || $high_x >= $x1} {
        continue
      }
      set around 1e12
      if {$west} {
        set around [expr {2.0 * ($low_x - $x0 + $halo)}]
      }
      if {$east} {
        set around [expr {min($around, 2.0 * ($x1 - $high_x + $halo))}]
      }
      set detour [expr {max($detour, $around / $dbu)}]
    }
  }
  return $detour
}

# The capacitance limit of a driver pin in farads, as the timer reports it
# for the net, taken once for each cell and pin.
proc capacitance_limit {driver sta_net} {
  set key [[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]
  if {![info exists ::capacitance_limits($key)]} {
    tee -quiet -variable report {report_check_types -max_capacitance -net $sta_net -verbose -digits 6}
    if {![regexp -line {^max capacitance[ \t]+([0-9.eE+-]+)$} $report -> limit]} {
      fail "no capacitance limit reported for [get_full_name $sta_net]"
    }
    set ::capacitance_limits($key) [sta::capacitance_ui_sta $limit]
  }
  return $::capacitance_limits($key)
}

proc buffer_macro_crossings {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set scene [sta::cmd_scene]
  set ends  [macro_ends]
  set wire_capacitance [expr {[est::wire_signal_capacitance $scene] * 1e-6}]
  estimate_parasitics -placement

  # Crossing nets
  set crossings 0
  set heavy {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [tied_net $net]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set detour [crossing_detour $net $driver $ends]
    if {$detour == 0.0} {
      continue
    }
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {[sta::is_clock $pin]} {
      continue
    }
    incr crossings
    set sta_net [get_nets -of_objects $pin]
    set load [expr {[$sta_net capacitance $scene max] + $detour * $wire_capacitance}]
    set limit [capacitance_limit $driver $sta_net]
    if {$load > $limit} {
      lappend heavy [list $driver $pin]
    }
  }

  # Buffers at the drivers
  set index 0
  foreach entry $heavy {
    lassign $entry driver pin
    set name macro_crossing_$index
    lassign [pin_center $driver] x y
    insert_buffer -buffer_cell $::crossing_buffer -net [get_nets -of_objects $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${name}_buffer -net_name $name
    set driven [$driver getNet]
    foreach other [$driven getITerms] {
      if {$other ne $driver} {
        [$other getInst] rename ${name}_buffer
      }
    }
    $driven rename $name
    set_dont_touch [get_nets -of_objects $pin]
    incr index
  }
  puts "macro crossings: $crossings nets cross an SRAM, [llength $heavy] buffered"
}
