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

proc trim_sram_clocks {block path} {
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
# weak_slew gets a sg13g2_buf_4 beside it that drives its whole net.
set weak_slew 0.40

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
  if {$round eq "clock"} {
    set clock_added [trim_sram_clocks $block $out/eco_clock_lines.txt]
    set prefix eco_clock_
  } elseif {$round eq "setup"} {
    isolate_loads $block
    buffer_weak_drivers $block
    size_launching_registers
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal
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
  proc reconnect_diode {block iterm net_name} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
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
