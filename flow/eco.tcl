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
  repair_design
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
  if {$round eq "setup"} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal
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
    if {![dict exists $placed [$inst getName]] && ![string match eco_design_* [$inst getName]]} {
      $inst rename $prefix[expr {$next + $added}]
      incr added
    }
  }
  puts "eco: $added_design cells added for limits and $added for $round in $mode at the $corner corner"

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
    cells_design $added_design cells_timing $added nets_changed $rerouted \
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
  puts $file [format "%-22s %7s %7s %7s %8s" round limits timing nets minutes]
  foreach round $::env(ECO_ROUNDS) {
    set name [string map {: _} $round]
    set figures [read_figures $out/eco_round_$name.txt]
    puts $file [format "%-22s %7d %7d %7d %8d" $name [dict get $figures cells_design] \
      [dict get $figures cells_timing] [dict get $figures nets_changed] [dict get $figures minutes]]
  }
  puts $file ""
  dict for {name value} [read_figures $out/eco_route.txt] {
    puts $file [format "%-22s %7s" route_$name $value]
  }
  close $file
  exit 0
}

fail "unknown ECO_STEP $step"
