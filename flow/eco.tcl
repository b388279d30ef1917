# ============================================================================
# eco.tcl : post-route timing and electrical repair
# ============================================================================

source flow/settings.tcl
set out  $::env(BACKEND_DIR)
set step $::env(ECO_STEP)

set start [clock seconds]
proc elapsed {} {
  return "[expr {([clock seconds] - $::start) / 60}] min"
}

# The parasitics go ahead of the constraints, because the SDC picks each
# port budget's reference register from the clock arrivals as it is read.
# Read the other way round, shift setup moved by 0.46 ns on run r10. Nets
# without wires keep their placement estimate, because the extracted file
# only replaces the nets that it holds.
proc load_timing {mode corner spef} {
  read_timing_views $corner
  set_parasitic_model $corner
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::route_layers -clock $::route_layers
  estimate_parasitics -placement
  read_routed_parasitics $spef $corner
  set ::clock_tree_built 1
  read_constraints constraints/ipm_$mode.sdc $::out/eco_${mode}_${corner}_sdc.log
}

# The fanout count is read from the report, because the timer's own counter
# crashed here (signal 11). Antenna diodes count as fanout in it.
proc timing_figures {} {
  tee -quiet -variable report {report_check_types -max_fanout -violators}
  set fanout [regexp -all -line {\(VIOLATED\)$} $report]
  return [dict create \
    setup_wns   [format %.3f [worst_slack -max]] \
    setup_tns   [format %.3f [total_negative_slack -max]] \
    hold_wns    [format %.3f [worst_slack -min]] \
    hold_tns    [format %.3f [total_negative_slack -min]] \
    slew        [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout      $fanout]
}

# Setup room
# A hold round sees setup at its own corner only, and the fast corner has
# 2.7 ns to spare where slow has none. On run r13's database one delay cell
# from the fast round (0.70 ns at slow) put 18 write-back registers of the
# context_state SRAMs 0.2 ns under setup. The setup round therefore lists
# every net whose driver has less slow setup slack than a delay cell takes
# there, and the hold rounds leave those nets alone.
set setup_room 0.8

proc write_setup_room {path} {
  set file [open $path w]
  set count 0
  foreach pin [get_pins -filter "direction == output" */*] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $::setup_room} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      puts $file [[sta::sta_to_db_net $net] getName]
      incr count
    }
  }
  close $file
  puts "eco: $count nets under $::setup_room ns of setup slack at the slow corner"
}

proc protect_setup_room {block path} {
  if {![file exists $path]} {
    fail "$path is missing, so the setup round must run ahead of the hold rounds"
  }
  set file [open $path]
  set protected {}
  foreach name [split [string trim [read $file]] \n] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "$path: net $name not found"
    }
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend protected $net
    }
  }
  close $file
  puts "eco: [llength $protected] nets kept from hold buffering"
  return $protected
}

proc read_figures {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  set file [open $path]
  set figures [dict create]
  foreach line [split [string trim [read $file]] \n] {
    if {![regexp {^(\w+)\s+(\S+)$} $line -> name value]} {
      fail "$path: unparsed line: $line"
    }
    dict set figures $name $value
  }
  close $file
  return $figures
}

proc write_figures {path figures} {
  set file [open $path w]
  dict for {name value} $figures {
    puts $file [format "%-14s %s" $name $value]
  }
  close $file
}

# ----------------------------------------------------------------------------
# SRAM clock lines on extracted wires
# ----------------------------------------------------------------------------
# The tree stage lands each SRAM clock pin 0.30 ns ahead of the mean clock of
# the flip-flops that feed its port, on placement estimates. Extracted, run
# r14's offsets came out 0.04 ns later on average and spread from 0.231 to
# 0.424 ns against the specification's 0.2 to 0.4, and the bclk SRAM pins were
# the tree's ten earliest sinks, so the earliest of them set the 0.606 ns
# skew. The clock round measures each offset on the extracted route, as the
# clock tree check does, and adds delay cells ahead of the line's last buffer
# where a pin lands more than clock_band early. Then, while the latest bclk
# flip-flop is more than clock_skew after the earliest SRAM pin, that pin's
# line takes one cell more, as long as its offset stays above clock_floor.
# Cells are only added: removing a buffer from a routed net crashed the
# router's net removal (run r09).
set clock_target 0.30
set clock_band   0.05
set clock_floor  0.22
set clock_skew   0.57
set clock_pad_cell  sg13g2_buf_8
set clock_pad_delay 0.094

proc clock_arrival {pin} {
  set times {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        lappend times [[$paths next] arrival]
      }
      $paths finish
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e9}]
}

proc clock_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Flip-flop clock pins and SRAM clock pins below a root mux.
proc clock_sinks {block mux} {
  set registers {}
  set macros {}
  set queue [list [[[$block findInst $mux] findITerm X] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock]} {
        lappend macros $iterm
      } elseif {[string match sg13g2_sdf* [$master getName]]} {
        lappend registers $name
      } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_slgcp* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list $registers $macros]
}

# Mean clock arrival at the flip-flops that feed an SRAM clock pin's port.
proc feeder_mean {iterm} {
  set macro [[$iterm getInst] getName]
  set port [string index [[$iterm getMTerm] getName] 0]
  set data_pins {}
  foreach pin [get_pins $macro/${port}_*] {
    set pin_name [get_property $pin lib_pin_name]
    if {[string match *BIST* $pin_name] || [string match *CLK $pin_name] || [get_property $pin direction] ne "input"} {
      continue
    }
    lappend data_pins $pin
  }
  set times {}
  foreach startpoint [get_fanin -to $data_pins -flat -startpoints_only] {
    set cell [$startpoint instance]
    if {[catch {sta::sta_to_db_inst $cell} inst] || $inst eq "NULL"
        || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set time [clock_arrival [$cell find_pin CLK]]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    fail "no timed flip-flop feeds $macro port $port"
  }
  return [clock_mean $times]
}

proc trim_sram_clocks {block path {bclk_latest ""}} {
  sta::worst_slack_cmd max
  set lines {}
  set file [open $path w]
  puts $file [format "%-44s %10s %10s %10s %6s" pin feeders_ns pin_ns offset_ns cells]
  foreach mux {u_bclk_mux.root_mux u_dclk_mux.root_mux} {
    lassign [clock_sinks $block $mux] registers macros
    set latest [tcl::mathfunc::max {*}[lmap name $registers {
      set time [clock_arrival [get_pins $name]]
      expr {$time eq "" ? 0.0 : $time}
    }]]
    # After the tap removals the latest bclk flip-flop is the predicted one.
    if {$mux eq "u_bclk_mux.root_mux" && $bclk_latest ne ""} {
      set latest $bclk_latest
    }
    set entries {}
    foreach iterm $macros {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set time [clock_arrival [get_pins $name]]
      if {$time eq ""} {
        fail "$name has no clock arrival"
      }
      set feeders [feeder_mean $iterm]
      set offset [expr {$feeders - $time}]
      set cells 0
      if {$offset > $::clock_target + $::clock_band} {
        set cells [expr {max(1, int(floor(($offset - $::clock_target) / $::clock_pad_delay + 0.5)))}]
      }
      lappend entries [list $iterm $name $feeders $time $offset $cells]
    }
    # Skew against the latest flip-flop, on the predicted arrivals.
    if {$mux eq "u_bclk_mux.root_mux"} {
      while {1} {
        set earliest ""
        foreach entry $entries {
          lassign $entry iterm name feeders time offset cells
          set now [expr {$time + $cells * $::clock_pad_delay}]
          if {$earliest eq "" || $now < [lindex $earliest 1]} {
            set earliest [list [lsearch -exact $entries $entry] $now]
          }
        }
        lassign $earliest index now
        lassign [lindex $entries $index] iterm name feeders time offset cells
        if {$latest - $now <= $::clock_skew || $feeders - $now - $::clock_pad_delay < $::clock_floor} {
          break
        }
        lset entries $index 5 [expr {$cells + 1}]
      }
    }
    foreach entry $entries {
      lassign $entry iterm name feeders time offset cells
      puts $file [format "%-44s %10.3f %10.3f %10.3f %6d" $name $feeders $time $offset $cells]
      if {$cells > 0} {
        lappend lines [list $iterm $cells]
      }
    }
    puts $file [format "%-44s %10.3f" "latest flip-flop below $mux" $latest]
  }
  close $file

  set added 0
  foreach entry $lines {
    lassign $entry iterm cells
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      fail "[[$iterm getInst] getName] clock pin has no driver"
    }
    set inst [$driver getInst]
    set node [$inst getName]
    set dbu [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set number 0
    for {set index 0} {$index < $cells} {incr index} {
      while {[$block findInst ${node}_eco_delay[incr number]] ne "NULL"} {}
      set buffer_name ${node}_eco_delay$number
      insert_buffer -buffer_cell $::clock_pad_cell -load_pins [get_pins $node/A] -location $location \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      set feed [[$inst findITerm A] getNet]
      $feed setSigType CLOCK
      [[$feed getFirstOutput] getInst] rename $buffer_name
      incr added
    }
  }
  puts "eco: $added delay cells added on [llength $lines] SRAM clock lines"
  return $added
}

# ----------------------------------------------------------------------------
# Tap delay cells on extracted wires
# ----------------------------------------------------------------------------
# The tree stage balances the bclk taps on placement estimates, with a chain
# of delay cells between a hub and each early tap. Extracted, run r29's taps
# south_0_0 and south_3_1 held the tree's latest flip-flops (2.339 and 2.319
# ns at the slow corner, through leaves whose sinks lay 200 um apart), while
# the earliest sink, an SRAM clock pin, came at 1.683 ns: a skew of 0.656 ns
# against the specification's 0.6, which the SRAM lines alone could not
# close, since three of them stood near their 0.2 ns floor. So, ahead of the
# SRAM lines, while the tree's latest sink is more than clock_skew after its
# earliest, the tap that holds the latest one loses the last cell of its
# chain, as long as it has one and the tap's earliest sink stays at or after
# the tree's earliest. A tap that launches a setup path under zero slack
# then loses cells too, within the setup slack of its own registers. The
# repairer removes the cells (a deletion made
# directly in the database stopped the timer with EST-0104), ahead of the
# incremental global route, since a removal while it was open crashed the
# router on run r09.
proc clock_tree_below {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_slgcp* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc remove_clock_buffer {inst} {
  remove_buffers [get_cells [$inst getName]]
}

proc trim_tap_delays {block path} {
  sta::worst_slack_cmd max
  # Chains: the last delay cell ahead of each tap, back to the hub.
  set chains [dict create]
  foreach inst [$block getInsts] {
    if {![string match bclk_tap_*_delay* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [string match *_delay* [[[lindex $loads 0] getInst] getName]]} {
      continue
    }
    set tap [[lindex $loads 0] getInst]
    set chain {}
    set cell $inst
    while {[string match bclk_tap_*_delay* [$cell getName]]} {
      lappend chain $cell
      set driver [[[$cell findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
    }
    dict set chains [$tap getName] $chain
  }

  # Arrivals of every bclk sink, and the tap that holds each.
  lassign [clock_sinks $block u_bclk_mux.root_mux] registers macros
  set names [concat $registers [lmap iterm $macros {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  foreach name $names {
    set time [clock_arrival [get_pins $name]]
    if {$time eq ""} {
      fail "$name has no clock arrival"
    }
    set times($name) $time
  }
  set owner [dict create]
  dict for {tap chain} $chains {
    set below($tap) [clock_tree_below [[[$block findInst $tap] findITerm X] getNet]]
    foreach name $below($tap) {
      dict set owner $name $tap
    }
  }

  set file [open $path w]
  puts $file [format "%-28s %8s %10s %10s %10s" tap cells latest_ns earliest_ns gain_ns]
  set removed {}
  while {1} {
    set high_name ""
    set low ""
    foreach name $names {
      if {$high_name eq "" || $times($name) > $times($high_name)} {
        set high_name $name
      }
      if {$low eq "" || $times($name) < $low} {
        set low $times($name)
      }
    }
    set high $times($high_name)
    if {$high - $low <= $::clock_skew || ![dict exists $owner $high_name]} {
      break
    }
    set tap [dict get $owner $high_name]
    set chain [dict get $chains $tap]
    if {![llength $chain]} {
      break
    }
    set cell [lindex $chain 0]
    set gain [expr {[clock_arrival [get_pins [$cell getName]/X]] - [clock_arrival [get_pins [$cell getName]/A]]}]
    set tap_low [tcl::mathfunc::min {*}[lmap name $below($tap) {set times($name)}]]
    if {$tap_low - $gain < $low} {
      break
    }
    foreach name $below($tap) {
      set times($name) [expr {$times($name) - $gain}]
    }
    dict set chains $tap [lrange $chain 1 end]
    lappend removed $cell
    puts $file [format "%-28s %8d %10.3f %10.3f %10.3f" $tap 1 [expr {$high - $gain}] [expr {$tap_low - $gain}] $gain]
  }

  # Launch side: a tap that launches a setup path under zero slack loses
  # cells of its chain up to the miss plus skew_margin, as long as every
  # register below it keeps skew_margin of setup slack at its data input and
  # its earliest sink stays at or after the tree's earliest.
  set needs [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $::isolate_paths -endpoint_path_count 1 -slack_max 0.0] {
    set start [get_property $path_end startpoint]
    if {[catch {sta::sta_to_db_inst [$start instance]} inst] || $inst eq "NULL"} {
      continue
    }
    set name "[$inst getName]/CLK"
    if {![dict exists $owner $name]} {
      continue
    }
    set tap [dict get $owner $name]
    set need [expr {-[get_property $path_end slack] + $::skew_margin}]
    if {![dict exists $needs $tap] || $need > [dict get $needs $tap]} {
      dict set needs $tap $need
    }
  }
  dict for {tap need} $needs {
    set room 1e9
    foreach name $below($tap) {
      set inst [lindex [split $name /] 0]
      set pin [get_pins -quiet $inst/D]
      if {$pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} {
        set room [expr {min($room, $slack - $::skew_margin)}]
      }
    }
    set low [tcl::mathfunc::min {*}[lmap name $names {set times($name)}]]
    set taken 0.0
    while {$need > 0 && [llength [dict get $chains $tap]]} {
      set cell [lindex [dict get $chains $tap] 0]
      set gain [expr {[clock_arrival [get_pins [$cell getName]/X]] - [clock_arrival [get_pins [$cell getName]/A]]}]
      set tap_low [tcl::mathfunc::min {*}[lmap name $below($tap) {set times($name)}]]
      if {$tap_low - $gain < $low || $taken + $gain > $room} {
        break
      }
      foreach name $below($tap) {
        set times($name) [expr {$times($name) - $gain}]
      }
      dict set chains $tap [lrange [dict get $chains $tap] 1 end]
      lappend removed $cell
      set taken [expr {$taken + $gain}]
      set need [expr {$need - $gain}]
      puts $file [format "%-28s %8d %10.3f %10.3f %10.3f  launch" $tap 1 \
        [tcl::mathfunc::max {*}[lmap name $below($tap) {set times($name)}]] [expr {$tap_low - $gain}] $gain]
    }
    puts [format "eco: tap %s launches a path %.3f ns short of the margin, has %.3f ns of room, gives %.3f" $tap [expr {$need + $taken}] $room $taken]
  }

  set latest [tcl::mathfunc::max {*}[lmap name $names {set times($name)}]]
  puts $file [format "%-28s %8d %10.3f" "bclk after the removals" [llength $removed] $latest]
  close $file
  foreach cell $removed {
    puts "eco: [$cell getName] removed ahead of its tap"
    remove_clock_buffer $cell
  }
  return [list [llength $removed] $latest]
}

# ----------------------------------------------------------------------------
# Leaf slew on extracted wires
# ----------------------------------------------------------------------------
# The tree stage cuts a tap's registers at the median, so a leaf can take two
# groups far apart. On run r29's database bclk_tap_south_0_0_l0_16 drove
# three registers beside it and five 190 um away, and those five saw 162 ps
# of clock slew at the typical corner, where sign-off allows 150. So a leaf
# whose sink slew passes leaf_slew at the typical corner has its sinks cut at
# the widest gap along the longer side of their box, and the far group gets
# a buffer of the leaf's size at its centre, fed from the leaf's own input
# net where that has room under the fanout limit of 8, or else from the leaf.
# A split moves clock arrivals: at 0.135 ns, run r30 also split
# dclk_tap_all_l0_23 (0.141 ns, under sign-off's limit), and dclk's skew at
# the slow corner rose from 0.539 to 0.624 ns. The split buffer's load on
# dclk_tap_all_l1_3 made the registers below that net later, and five of
# their scan inputs missed hold by up to 0.040 ns at the fast corner after
# routing. The hold round had timed the new net on estimates. The ECO's extraction read
# the same slew as sign-off on run r29 (162.3 ps), so the bound stands 5 ps
# under sign-off's 150 ps.
set leaf_slew 0.145

proc split_slow_leaves {block path} {
  set file [open $path w]
  puts $file [format "%-52s %8s %6s %6s %s" leaf slew_ns sinks moved fed_from]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach mux {u_bclk_mux.root_mux u_aclk_mux.root_mux u_adc_clk_mux.root_mux u_dclk_mux.root_mux} {
    set queue [list [[[$block findInst $mux] findITerm X] getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set sinks {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
          lappend sinks $iterm
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_slgcp* $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
      set driver [$net getFirstOutput]
      if {[llength $sinks] >= 2 && $driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        lappend leaves [list $net $driver $sinks]
      }
    }
  }
  set split 0
  foreach leaf $leaves {
    lassign $leaf net driver sinks
    set worst 0.0
    foreach iterm $sinks {
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $::leaf_slew} {
      continue
    }
    # Widest gap along the longer side of the sinks' box
    set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index 0] - [lindex $sorted [expr {$index - 1}] 0]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    set lower [lmap entry [lrange $sorted 0 [expr {$cut - 1}]] {lindex $entry 1}]
    set upper [lmap entry [lrange $sorted $cut end] {lindex $entry 1}]
    set leaf_inst [$driver getInst]
    set here [lindex [$leaf_inst getLocation] $axis]
    proc centre {group} {
      set x 0.0
      set y 0.0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    }
    set lower_distance [expr {abs([lindex [centre $lower] $axis] - $here)}]
    set upper_distance [expr {abs([lindex [centre $upper] $axis] - $here)}]
    set far [expr {$upper_distance >= $lower_distance ? $upper : $lower}]
    # Feed
    set feed [[$leaf_inst findITerm A] getNet]
    set fed_from [$feed getName]
    set feed_loads 0
    foreach iterm [$feed getITerms] {
      if {[$iterm isInputSignal]} {
        incr feed_loads
      }
    }
    if {$feed_loads >= 8} {
      set feed $net
      set fed_from "the leaf"
    }
    set name [$leaf_inst getName]_eco_split
    set master [$leaf_inst getMaster]
    set buffer [odb::dbInst_create $block $master $name]
    lassign [centre $far] x y
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set far_net [odb::dbNet_create $block ${name}_net]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $far_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    puts $file [format "%-52s %8.3f %6d %6d %s" [$leaf_inst getName] $worst [llength $sinks] [llength $far] $fed_from]
    puts "eco: [$leaf_inst getName] hands [llength $far] of [llength $sinks] sinks to $name ([format %.3f $worst] ns of clock slew)"
    incr split
  }
  close $file
  return $split
}

# ----------------------------------------------------------------------------
# Scan balance on extracted wires
# ----------------------------------------------------------------------------
# The balance stage puts delay cells between scan_clk and the earlier trees'
# muxes on placement estimates. Extracted, run r29's dclk tree came out with
# a mean flip-flop arrival of 2.209 ns in shift mode at the slow corner,
# against release 1.2's 1.982 and the specification's band of 0.2 ns, which
# the clock-tree check enforces. So in shift mode each tree whose mean stands
# more than balance_band above release 1.2's has its last balance cell taken
# a size down the balance stage's list, one size at a time, and a step that
# would leave the mean more than balance_band below is taken back.
set balance_band 0.15
set balance_sizes {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set release_shift_means {bclk 1.960 aclk 1.884 adc_clk 2.024 dclk 1.982}

proc shift_tree_mean {block mux} {
  sta::worst_slack_cmd max
  lassign [clock_sinks $block $mux] registers macros
  set port [clock_arrival [[sta::top_instance] find_pin scan_clk]]
  return [expr {[clock_mean [lmap name $registers {clock_arrival [get_pins $name]}]] - $port}]
}

proc trim_scan_balance {block path} {
  set file [open $path w]
  puts $file [format "%-8s %-28s %-22s %-22s %10s %10s %10s" tree cell before after mean_before mean_after release]
  set changed 0
  dict for {tree reference} $::release_shift_means {
    set mux u_${tree}_mux.root_mux
    set driver [[[[$block findInst $mux] findITerm A1] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match scan_balance_* [[$driver getInst] getName]]} {
      continue
    }
    set cell [$driver getInst]
    set mean [shift_tree_mean $block $mux]
    set first [[$cell getMaster] getName]
    set mean_first $mean
    while {$mean - $reference > $::balance_band} {
      set master [[$cell getMaster] getName]
      set index [lsearch -exact $::balance_sizes $master]
      if {$index < 0 || $index + 1 >= [llength $::balance_sizes]} {
        break
      }
      set smaller [lindex $::balance_sizes [expr {$index + 1}]]
      replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$smaller] 0]
      set after [shift_tree_mean $block $mux]
      if {$after < $reference - $::balance_band} {
        replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$master] 0]
        break
      }
      set mean $after
      incr changed
    }
    puts $file [format "%-8s %-28s %-22s %-22s %10.3f %10.3f %10.3f" $tree [$cell getName] $first [[$cell getMaster] getName] $mean_first $mean $reference]
  }
  close $file
  puts "eco: $changed scan balance cells taken a size down"
  return $changed
}

# ----------------------------------------------------------------------------
# Load isolation
# ----------------------------------------------------------------------------
# Setup repair on the routed database only sizes cells (see the setup round),
# and sizing cannot lighten a net. On run r14 the worst path, the injection
# detector's veto decision, crossed a sg13g2_buf_4 that drove 271 fF to loads
# off the path. So ahead of the sizing, on each path under the round's
# margin, a driver whose net has at least isolate_fanout loads hands those
# with isolate_slack of setup slack or more to a new buffer at their centre,
# and the path keeps a short net. The margin stands a little above zero,
# because the new cells' wires are timed on estimates until the route step.
set eco_setup_margin 0.05
set isolate_fanout 4
set isolate_slack  0.30
set isolate_paths  50
set isolate_count  0

proc isolate_loads {block} {
  set dbu [$block getDbUnitsPerMicron]
  # The paths are read in full first, because an inserted buffer leaves
  # them stale (signal 11 in Path::vertex).
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $::isolate_paths -endpoint_path_count 1 -slack_max $::eco_setup_margin] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set candidates [[sta::sta_to_db_net $net] getName] 1
      }
    }
  }
  set isolated 0
  foreach name [dict keys $candidates] {
    set db_net [$block findNet $name]
    if {$db_net eq "NULL" || [$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK"} {
      continue
    }
    set loads {}
    set spare {}
    foreach iterm [$db_net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      set load [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend loads $load
      set slack [get_property $load slack_max]
      if {[string is double -strict $slack] && $slack >= $::isolate_slack} {
        lappend spare $iterm $load
      }
    }
    if {[llength $loads] < $::isolate_fanout || [llength $spare] < 4 || [llength $spare] == 2 * [llength $loads]} {
      continue
    }
    set x 0.0
    set y 0.0
    set pins {}
    foreach {iterm load} $spare {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      lappend pins $load
    }
    set count [llength $pins]
    set location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
    # Without a name, insert_buffer crashed here (signal 11).
    while {[$block findInst eco_isolate[incr ::isolate_count]] ne "NULL"} {}
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $location \
      -buffer_name eco_isolate$::isolate_count -net_name eco_isolate${::isolate_count}_net
    puts "eco: [$db_net getName] hands $count of [llength $loads] loads to a buffer"
    incr isolated
  }
  return $isolated
}

# ----------------------------------------------------------------------------
# Weak drivers
# ----------------------------------------------------------------------------
# The kit has one size of several gates (sg13g2_nand3_1, sg13g2_o21ai_1), so
# the sizer cannot help one that drives a long wire. On run r15's routed
# database the worst path after the first ECO crossed a sg13g2_nand3_1 that
# drove 50 fF over 175 um, with 0.695 ns of slew and 0.655 ns of delay. So a
# gate on a path under the round's margin whose output slew passes
# weak_slew gets a sg13g2_buf_4 beside it that drives its whole net. At 0.40
# ns, run r29's worst path kept three sg13g2_o21ai_1 at 0.36 to 0.37 ns of
# slew and 0.36 to 0.40 ns of delay each.
set weak_slew 0.35

proc buffer_weak_drivers {block} {
  set drivers [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $::isolate_paths -endpoint_path_count 1 -slack_max $::eco_setup_margin] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= $::weak_slew} {
        continue
      }
      dict set drivers [get_full_name $pin] 1
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  foreach name [dict keys $drivers] {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
        || [string match sg13g2_sdf* $master] || [[$inst getMaster] isBlock]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK"} {
      continue
    }
    lassign [$inst getLocation] x y
    while {[$block findInst eco_drive[incr ::drive_count]] ne "NULL"} {}
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_drive$::drive_count -net_name eco_drive${::drive_count}_net
    puts "eco: [$inst getName] ($master) gets a buffer on [$db_net getName]"
    incr buffered
  }
  return $buffered
}
set drive_count 0

# ----------------------------------------------------------------------------
# Launching registers
# ----------------------------------------------------------------------------
# The setup repairer does not size flip-flops. On run r15's routed database
# the worst path after the first setup round started at a sg13g2_sdfrbpq_1
# (context_state3 read_data[18]) whose Q drove 185 fF over 245 um, 1.142 ns
# of its 9.4 ns. So a single-drive register that launches a path under the
# round's margin takes the kit's double drive, ahead of the sizing. The hold
# rounds that follow see its faster output.
set register_sizes {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

proc size_launching_registers {} {
  set registers [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $::isolate_paths -endpoint_path_count 1 -slack_max $::eco_setup_margin] {
    # A path lists its pins from the endpoint back to the clock port, so the
    # launching register is the first flip-flop or macro from the far end,
    # met at its clock pin.
    foreach pin [lreverse [[$path_end path] pins]] {
      if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL"} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock]} {
        break
      }
      if {[string match sg13g2_sdf* [$master getName]]} {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
          dict set registers [$inst getName] [$master getName]
        }
        break
      }
    }
  }
  set sized 0
  dict for {name master} $registers {
    if {![dict exists $::register_sizes $master]} {
      continue
    }
    set bigger [dict get $::register_sizes $master]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$bigger] 0]
    puts "eco: $name sized from $master to $bigger, since it launches a path under the margin"
    incr sized
  }
  return $sized
}

# ----------------------------------------------------------------------------
# Capture clock delay
# ----------------------------------------------------------------------------
# Run r29's two worst setup paths ran 550 to 620 um from the south arm to the
# west arm and were captured 0.21 to 0.29 ns earlier than they were launched
# (step_saturated_early at 1.860 ns on a leaf of its own, against its launch
# at 2.150). Sizing gained little on them. So after the sizing, the leaf of
# each endpoint still under zero slack takes sg13g2_buf_8 cells ahead of it,
# as many as close the miss plus skew_margin, as long as every register on
# the leaf keeps skew_margin of setup slack at its output after the delay and
# the leaf's latest register stays within clock_skew of the earliest bclk
# sink. The hold rounds that follow see the later capture.
set skew_margin 0.05

proc delay_capture_leaves {block} {
  sta::worst_slack_cmd max
  lassign [clock_sinks $block u_bclk_mux.root_mux] registers macros
  set earliest 1e9
  set earliest_name ""
  foreach name [concat $registers [lmap iterm $macros {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]] {
    set time [clock_arrival [get_pins $name]]
    if {$time ne "" && $time < $earliest} {
      set earliest $time
      set earliest_name $name
    }
  }
  set window [expr {$earliest + $::clock_skew}]
  puts [format "eco: earliest bclk sink %s at %.3f ns, so capture clocks up to %.3f" $earliest_name $earliest $window]
  set leaves [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $::isolate_paths -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path_end slack]
    set pin [get_property $path_end endpoint]
    set cell [$pin instance]
    if {[catch {sta::sta_to_db_inst $cell} inst] || $inst eq "NULL"
        || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set leaf [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
      continue
    }
    set need [expr {-$slack + $::skew_margin}]
    if {![dict exists $leaves [$leaf getName]] || $need > [dict get $leaves [$leaf getName]]} {
      dict set leaves [$leaf getName] $need
    }
  }
  set added 0
  dict for {name need} $leaves {
    set leaf [$block findInst $name]
    set net [[$leaf findITerm X] getNet]
    set latest 0.0
    set room 1e9
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {![string match sg13g2_sdf* [[$sink getMaster] getName]]} {
        set room -1
        continue
      }
      incr sinks
      set time [clock_arrival [get_pins [$sink getName]/CLK]]
      set latest [expr {max($latest, $time)}]
      foreach output {Q} {
        set slack [get_property [get_pins [$sink getName]/$output] slack_max]
        if {[string is double -strict $slack]} {
          set room [expr {min($room, $slack - $::skew_margin)}]
        }
      }
    }
    set room [expr {min($room, $window - $latest)}]
    set cells [expr {min(int(ceil($need / $::clock_pad_delay)), int(floor($room / $::clock_pad_delay)))}]
    puts [format "eco: leaf %s (%d registers) needs %.3f ns, has room for %.3f, gets %d cells" $name $sinks $need $room [expr {max(0, $cells)}]]
    lassign [$leaf getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set number 0
    for {set index 0} {$index < $cells} {incr index} {
      while {[$block findInst ${name}_eco_skew[incr number]] ne "NULL"} {}
      set buffer_name ${name}_eco_skew$number
      insert_buffer -buffer_cell $::clock_pad_cell -load_pins [get_pins $name/A] -location $location \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      set feed [[$leaf findITerm A] getNet]
      $feed setSigType CLOCK
      [[$feed getFirstOutput] getInst] rename $buffer_name
      incr added
    }
  }
  return $added
}

# ----------------------------------------------------------------------------
# Slew and capacitance on extracted wires
# ----------------------------------------------------------------------------
# repair_design times each net on its own estimate of the wire. On run r14's
# routed database a sg13g2_buf_1 of a fanout tree drove 0.381 pF of routed
# wire to six buffers and four diodes 400 um apart, 2.555 ns of slew against
# 2.507, and repair_design, run on that database with the diodes on, found
# no slew to repair. So after it, every buffer or inverter that drives a pin
# over the slew or capacitance limit on the extracted wires is sized up, a
# step at a time, up to three times.
proc size_extracted_drivers {} {
  set resized 0
  foreach pass {1 2 3} {
    tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators -verbose}
    set drivers [dict create]
    foreach {line name} [regexp -all -inline -line {^Pin (\S+) [\^v]} $report] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        fail "slew report names $name, which is neither pin nor port"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set db_net [sta::sta_to_db_net $net]
      set driver [$db_net getFirstOutput]
      if {$driver ne "NULL"} {
        dict set drivers [[$driver getInst] getName] 1
      }
    }
    if {![dict size $drivers]} {
      break
    }
    set block [ord::get_db_block]
    set step 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size]} {
        puts "eco: note: $name ($master) drives a pin over its limit and is no buffer or inverter"
        continue
      }
      set bigger ""
      foreach next {2 4 8 16} {
        if {$next > $size && [get_lib_cells -quiet */sg13g2_${kind}_$next] ne ""
            && "sg13g2_${kind}_$next" ni $::dont_use_cells} {
          set bigger sg13g2_${kind}_$next
          break
        }
      }
      if {$bigger eq ""} {
        puts "eco: note: $name ($master) drives a pin over its limit and has no larger size"
        continue
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$bigger] 0]
      puts "eco: $name sized from $master to $bigger for slew or capacitance on its extracted wire"
      incr step
    }
    incr resized $step
    if {!$step} {
      break
    }
  }
  return $resized
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database, so it runs in a
# session of its own that writes only the parasitics.
if {$step eq "extract"} {
  read_db $::env(ECO_DATABASE)

  extract_routed_parasitics $::env(ECO_SPEF)
  puts "eco: parasitics of $::env(ECO_DATABASE) extracted after [elapsed]"
  exit 0
}

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------
# One mode and corner a session, as in hold repair before routing. Setup is
# repaired at the slow corner in functional mode, hold at every corner in
# both modes, and slew, capacitance and fanout in every round.
if {$step eq "repair"} {
  set round  $::env(ECO_ROUND)
  set mode   $::env(ECO_MODE)
  set corner $::env(ECO_CORNER)
  set name   ${round}_${mode}_${corner}

  # Fill goes ahead of the parasitics. Removed later, its supply pins would
  # leave the estimator with stale nets, and repair stops on EST-0104.
  read_db $out/eco_input.odb
  remove_fillers

  # Snapshot
  set block [ord::get_db_block]
  set placed [dict create]
  set connected [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set connected [$inst getName] $nets
  }

  # Antenna diodes
  # The diodes are taken off their nets for the round. The timer counts each
  # one against Liberty's fanout limit of 8, which sign-off does not. On run
  # r13's database repair_design split the nets that carry them into strings
  # of sg13g2_buf_1, up to 300 um apart on the multipliers' products. They
  # come off ahead of the parasitics, so that the extracted networks are
  # read whole.
  set diodes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set diodes [$inst getName] [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }

  load_timing $mode $corner $out/eco_input.spef
  set figures [dict create before [timing_figures]]

  # Tap delay cells come out ahead of the incremental global route.
  set tap_trim {0 ""}
  if {$round eq "clock" && $mode eq "func" && $corner eq "slow"} {
    set tap_trim [trim_tap_delays $block $out/eco_clock_taps.txt]
  }

  global_route -start_incremental

  # Electrical limits
  # The clock round edits the SRAM clock lines alone.
  set resized_design 0
  if {$round ne "clock"} {
    repair_design
    set resized_design [size_extracted_drivers]
  }
  set added_design 0
  foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]]} {
      $inst rename eco_design_${mode}_${corner}_$added_design
      incr added_design
    }
  }

  # Timing
  # Setup repair only sizes, swaps pins and clones. On a routed database the
  # repairer times its new nets on incremental global routes, and with
  # buffering it strung 35 sg13g2_buf_1 along one path, which came out of
  # routing at -2.60 ns against -1.85 ns before. Buffer removal is left out
  # too, because it crashed the router's net removal on routed nets (run r09).
  # The clock round works on the SRAM lines and the tap chains at the slow
  # corner, on leaf slew at the typical corner (where sign-off limits clock
  # slew) and on the scan balance in shift mode.
  if {$round eq "clock"} {
    if {$mode eq "shift"} {
      set clock_added [trim_scan_balance $block $out/eco_clock_balance.txt]
    } elseif {$corner eq "typical"} {
      set clock_added [split_slow_leaves $block $out/eco_clock_leaves.txt]
    } else {
      set clock_added [expr {[lindex $tap_trim 0] + [trim_sram_clocks $block $out/eco_clock_lines.txt [lindex $tap_trim 1]]}]
    }
    set prefix eco_clock_
  } elseif {$round eq "setup"} {
    # Three passes: sizing moves the worst path, and on run r29's database
    # the paths left after one pass crossed sg13g2_o21ai_1 cells with 0.58
    # to 0.78 ns of slew that the first pass had not seen.
    foreach pass {1 2 3} {
      isolate_loads $block
      buffer_weak_drivers $block
      size_launching_registers
      repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal
    }
    delay_capture_leaves $block
    set prefix eco_setup_${corner}_
  } elseif {$round eq "hold"} {
    set protected [protect_setup_room $block $out/eco_setup_room.txt]
    # A margin of 0.03 ns left context_state4 A_DIN[55] at +0.030 in its
    # round and -0.012 once extracted (run r13), so the rounds aim higher.
    repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -max_buffer_percent 20
    foreach net $protected {
      $net setDoNotTouch 0
    }
    set prefix hold_${mode}_${corner}_
  } else {
    fail "unknown ECO_ROUND $round"
  }

  # Cells added for hold are named like those of hold repair before routing,
  # numbered on from the last, so that hold-cell area counts them too.
  set next 0
  foreach inst [$block getInsts] {
    if {[regexp "^${prefix}(\\d+)\$" [$inst getName] -> number] && $number >= $next} {
      set next [expr {$number + 1}]
    }
  }
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]] && ![string match eco_design_* [$inst getName]]
        && $round ne "clock"} {
      $inst rename $prefix[expr {$next + $added}]
      incr added
    }
  }
  if {$round eq "clock"} {
    set added $clock_added
  }
  puts "eco: $added_design cells added and $resized_design sized for limits and $added added for $round in $mode at the $corner corner"

  # Legalization
  # Every cell that kept its master and place is locked, so that only new
  # and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name_now [$inst getName]
    if {[dict exists $placed $name_now] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $placed $name_now] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  dict set figures after [timing_figures]
  tee -file $out/eco_round_$name.rpt {report_checks -path_delay min_max -group_path_count 5 -endpoint_path_count 1 -format end}
  if {$round eq "setup"} {
    write_setup_room $out/eco_setup_room.txt
  }

  # Changed nets
  # A net is rerouted when one of its pins was added, removed, resized or
  # moved.
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name_now [$inst getName]
    if {[dict exists $diodes $name_now]} {
      dict unset connected $name_now
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    set same [expr {[dict exists $placed $name_now]
                    && [dict get $placed $name_now] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
    if {$same} {
      foreach net $nets net_before [dict get $connected $name_now] {
        if {$net ne $net_before} {
          dict set changed $net 1
          dict set changed $net_before 1
        }
      }
    } else {
      foreach net $nets {
        dict set changed $net 1
      }
      if {[dict exists $connected $name_now]} {
        foreach net [dict get $connected $name_now] {
          dict set changed $net 1
        }
      }
    }
    dict unset connected $name_now
  }
  dict for {name_gone nets} $connected {
    foreach net $nets {
      dict set changed $net 1
    }
  }
  set rerouted 0
  foreach net_name [dict keys $changed] {
    set net [$block findNet $net_name]
    if {$net_name eq "" || $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }

  # Diodes back
  # A diode on a changed net goes back ahead of the incremental route, so
  # that the new route reaches it, and joins the driver's side where its net
  # was buffered. The route step's antenna turns repair what that leaves.
  # The others go back after it, because the incremental route drops the
  # detailed wires of every net that is connected while it is open, which
  # rerouted all 375 diode nets of run r13's database.
  # A diode on the output net of a removed tap delay cell goes with it.
  proc reconnect_diode {block iterm net_name} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {[string match bclk_tap_*_delay* $net_name]} {
        puts "eco: diode [[$iterm getInst] getName] removed with net $net_name"
        odb::dbInst_destroy [$iterm getInst]
        return
      }
      fail "net $net_name of a diode is gone"
    }
    $iterm connect $net
  }
  set unchanged {}
  dict for {diode pin} $diodes {
    lassign $pin iterm net_name
    if {[dict exists $changed $net_name]} {
      reconnect_diode $block $iterm $net_name
    } else {
      lappend unchanged $iterm $net_name
    }
  }

  global_route -end_incremental
  puts "eco: $rerouted nets left for rerouting after [elapsed]"

  foreach {iterm net_name} $unchanged {
    reconnect_diode $block $iterm $net_name
  }

  write_figures $out/eco_round_$name.txt [dict create \
    cells_design $added_design cells_sized $resized_design cells_timing $added nets_changed $rerouted \
    setup_wns_before [dict get $figures before setup_wns] setup_wns_after [dict get $figures after setup_wns] \
    hold_wns_before  [dict get $figures before hold_wns]  hold_wns_after  [dict get $figures after hold_wns] \
    minutes [expr {([clock seconds] - $start) / 60}]]

  write_db $out/eco_output.odb
  exit 0
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
if {$step eq "route"} {
  read_db $out/eco_input.odb
  set_routing_layers -signal $route_layers -clock $route_layers

  set block [ord::get_db_block]
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      if {[llength [$net getGuides]] == 0} {
        fail "net [$net getName] has neither wires nor guides"
      }
      incr unrouted
    }
  }
  puts "eco: $unrouted nets to route"

  # DETAILED_ROUTE_ITERATIONS caps the router's passes, as in the route stage.
  set detailed_passes 64
  if {[info exists ::env(DETAILED_ROUTE_ITERATIONS)]} {
    set detailed_passes $::env(DETAILED_ROUTE_ITERATIONS)
  }
  set route_options [list -output_drc $out/eco_drc.rpt -droute_end_iter $detailed_passes -verbose 1]
  detailed_route {*}$route_options
  puts "eco: detailed route done after [elapsed]"

  # Antennas
  # Rerouted long nets can break antenna rules again, so diodes and the
  # router take up to three turns, fewer with ECO_ANTENNA_ROUNDS. Every turn
  # costs a detailed route, so the loop also stops when a turn gains nothing.
  set antenna_limit 3
  if {[info exists ::env(ECO_ANTENNA_ROUNDS)]} {
    set antenna_limit $::env(ECO_ANTENNA_ROUNDS)
  }
  set antenna_rounds 0
  set antenna_nets [check_antennas]
  set antenna_before $antenna_nets
  while {$antenna_nets > 0 && $antenna_rounds < $antenna_limit} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    detailed_route {*}$route_options
    incr antenna_rounds
    set previous $antenna_nets
    set antenna_nets [check_antennas]
    if {$antenna_nets >= $previous} {
      break
    }
  }
  tee -file $out/eco_antennas.log {check_antennas -report_file $out/eco_antennas.rpt}
  puts "eco: antennas repaired in $antenna_rounds rounds after [elapsed]"

  # Fill and supplies
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  if {![design_is_routed]} {
    fail "nets are left unrouted"
  }

  write_db $out/eco.odb

  set markers 0
  if {[file exists $out/eco_drc.rpt]} {
    set file [open $out/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  set file [open $out/eco_antennas.log]
  if {![regexp {Found (\d+) net violations} [read $file] -> antenna_nets]} {
    fail "$out/eco_antennas.log holds no antenna count"
  }
  close $file
  write_figures $out/eco_route.txt [dict create \
    nets_routed $unrouted drc_markers $markers antenna_nets_before $antenna_before \
    antenna_nets $antenna_nets antenna_rounds $antenna_rounds minutes [expr {([clock seconds] - $start) / 60}]]
  exit 0
}

# ----------------------------------------------------------------------------
# Last antenna turns
# ----------------------------------------------------------------------------
# The route step stops its turns when one gains nothing. On r15c's database
# one net stayed (context_state0 macro_read_data[45], Metal3 ratio 336.72
# against 200) after a turn that put one diode on it. Up to two more turns
# run here with a wider margin, so that the repair places more diodes, and
# the router reroutes round them.
if {$step eq "antenna"} {
  read_db $out/eco.odb
  set_routing_layers -signal $route_layers -clock $route_layers
  set antenna_nets [check_antennas]
  set antenna_before $antenna_nets
  set turns 0
  if {$antenna_nets > 0} {
    remove_fillers
    set detailed_passes 64
    if {[info exists ::env(DETAILED_ROUTE_ITERATIONS)]} {
      set detailed_passes $::env(DETAILED_ROUTE_ITERATIONS)
    }
    while {$antenna_nets > 0 && $turns < 2} {
      repair_antennas sg13g2_antennanp -iterations 10 -ratio_margin 60
      detailed_route -output_drc $out/eco_antenna_drc.rpt -droute_end_iter $detailed_passes -verbose 1
      incr turns
      set antenna_nets [check_antennas]
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    if {![design_is_routed]} {
      fail "nets are left unrouted"
    }
    write_db $out/eco_antenna.odb
    file rename -force $out/eco_antenna.odb $out/eco.odb
  }
  tee -file $out/eco_antennas_last.log {check_antennas -report_file $out/eco_antennas_last.rpt}
  set markers 0
  if {[file exists $out/eco_antenna_drc.rpt]} {
    set file [open $out/eco_antenna_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  write_figures $out/eco_antenna.txt [dict create \
    antenna_nets_before $antenna_before antenna_nets $antenna_nets turns $turns drc_markers $markers \
    minutes [expr {([clock seconds] - $start) / 60}]]
  puts "eco: $antenna_before antenna nets before the last turns, $antenna_nets after $turns, after [elapsed]"
  exit 0
}

# ----------------------------------------------------------------------------
# Timing report
# ----------------------------------------------------------------------------
if {$step eq "report"} {
  set mode   $::env(ECO_MODE)
  set corner $::env(ECO_CORNER)
  set label  $::env(ECO_LABEL)

  read_db $::env(ECO_DATABASE)
  load_timing $mode $corner $::env(ECO_SPEF)
  write_figures $out/eco_timing_${label}_${mode}_${corner}.txt [timing_figures]
  tee -file $out/eco_timing_${label}_${mode}_${corner}.rpt {report_checks -path_delay min_max -group_path_count 5 -endpoint_path_count 1 -format end}
  exit 0
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
if {$step eq "summary"} {
  set file [open $out/eco_summary.txt w]
  puts $file [format "%-6s %-8s %-7s %10s %10s %10s %10s %6s %6s %6s" \
    mode corner state setup_wns setup_tns hold_wns hold_tns slew cap fanout]
  foreach mode {func shift} {
    foreach corner {slow typical fast} {
      foreach label {before after} {
        set figures [read_figures $out/eco_timing_${label}_${mode}_${corner}.txt]
        puts $file [format "%-6s %-8s %-7s %10s %10s %10s %10s %6s %6s %6s" $mode $corner $label \
          {*}[lmap key {setup_wns setup_tns hold_wns hold_tns slew capacitance fanout} {dict get $figures $key}]]
      }
    }
  }
  puts $file ""
  puts $file [format "%-22s %7s %7s %7s %7s %8s" round limits sized timing nets minutes]
  foreach round $::env(ECO_ROUNDS) {
    set name [string map {: _} $round]
    set figures [read_figures $out/eco_round_$name.txt]
    puts $file [format "%-22s %7d %7d %7d %7d %8d" $name [dict get $figures cells_design] \
      [dict get $figures cells_sized] [dict get $figures cells_timing] [dict get $figures nets_changed] [dict get $figures minutes]]
  }
  puts $file ""
  dict for {name value} [read_figures $out/eco_route.txt] {
    puts $file [format "%-22s %7s" route_$name $value]
  }
  dict for {name value} [read_figures $out/eco_antenna.txt] {
    puts $file [format "%-22s %7s" antenna_$name $value]
  }
  close $file
  exit 0
}

fail "unknown ECO_STEP $step"
