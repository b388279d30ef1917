# ============================================================================
# eco1_route.tcl : ECO 1's route with every unchanged net held
# ============================================================================
# The detailed router reroutes the neighbours of the nets that it routes and
# the clock trunks near them, whatever their wire type or dont_touch flag
# (signoff's closing notes, section ECOs). In run r20 that gave 391 nets with
# the same pins and moved wires beside the 419 nets that the ECO changed, and
# the goal nets_rerouted missed (801 against 698). This route holds every net
# that the ECO did not change, in the way those notes give:
#
#   def      the edited database as DEF and its guides (the edit stage's
#            output, in which the changed nets have no wires)
#   scratch  a session of its own from that DEF and those guides: every
#            routed signal net that is not changed or released is made
#            special with its shapes as special wires, so that the router
#            keeps it as it is and routes the changed nets round it; the
#            antenna turns and fill run there too. An attempt that leaves
#            violations names the held nets in them, and the route stage
#            runs it again with those released (ECO1_RELEASE): regular nets
#            with their wires, which the router may move where it needs
#            to. Up to four attempts run in all (ECO1_ATTEMPTS)
#   read     the spliced DEF (eco/eco1_splice.py: the scratch's cells and the
#            changed and released nets' wires, every held net's entry from
#            the edited DEF word for word) read back as the ECO's routed
#            database
#
# The scratch session starts from the DEF, as those notes advise: the same
# conversion on a database read from the .odb crashed there.

source flow/settings.tcl
set out  $::env(ECO1_BACKEND)
set step $::env(ECO1_ROUTE_STEP)

set start [clock seconds]
proc elapsed {} {
  return "[expr {([clock seconds] - $::start) / 60}] min"
}

proc write_figures {path figures} {
  set file [open $path w]
  dict for {name value} $figures {
    puts $file [format "%-14s %s" $name $value]
  }
  close $file
}

proc read_lefs {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::sram_masters {
    read_lef [sram_lef $master]
  }
}

# The supply rules live in the database, not in the DEF, so the sessions that
# start from a DEF state them again as the grid stage does.
proc supply_rules {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
}

proc count_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $markers
}

proc antenna_count {log} {
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {Found (\d+) net violations} $text -> nets]} {
    fail "$log holds no antenna count"
  }
  return $nets
}

# Held nets that the router's violations name, that is special signal nets
# among the violations' sources. The names keep the DEF's escapes, so each
# line is split, not read as a list.
proc named_held_nets {block path} {
  set named [dict create]
  set file [open $path]
  set report [read $file]
  close $file
  foreach {line sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $report] {
    foreach source [split [string trim $sources] " "] {
      if {![string match net:* $source]} {
        continue
      }
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        fail "violation source $name is not a net"
      }
      if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set named $name 1
      }
    }
  }
  return [dict keys $named]
}

# Every signal net of two or more pins that is not held must have wires
# after each route.
proc unrouted_nets {block} {
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    fail "[llength $unrouted] nets left unrouted, first [lindex $unrouted 0]"
  }
}

# An attempt that leaves violations writes the held nets that they name and
# its figures, and its layout as eco_attempt.def, not the scratch DEF; the
# route stage then runs again with them released.
proc end_attempt {block figures} {
  # The attempt's layout stays for a look at its violations.
  write_def $::out/eco_attempt.def
  set named [named_held_nets $block $::out/eco_drc.rpt]
  set file [open $::out/eco_named.txt w]
  puts $file [join $named \n]
  close $file
  puts "eco1 route: [llength $named] held nets named by the violations, after [elapsed]"
  dict set figures nets_named [llength $named]
  dict set figures minutes [expr {([clock seconds] - $::start) / 60}]
  write_figures $::out/eco_route_scratch.txt $figures
  exit 0
}

# ----------------------------------------------------------------------------
# The edited database as DEF
# ----------------------------------------------------------------------------
if {$step eq "def"} {
  read_db $out/edited.odb
  write_def $out/eco_edited.def
  write_guides $out/eco_edited.guide
  exit 0
}

# ----------------------------------------------------------------------------
# Scratch route
# ----------------------------------------------------------------------------
if {$step eq "scratch"} {
  read_lefs
  read_def $out/eco_edited.def
  supply_rules
  set block [ord::get_db_block]

  # Guides
  # Every net keeps the guides of the edited database, as in the timing
  # ECO's route step: the changed nets' from the hold rounds' incremental
  # global route, which counted every other net's demand, and the others'
  # from the route stage. A global route in this session would give no
  # guides to a net that has wires.
  read_guides $out/eco_edited.guide
  set_routing_layers -signal $route_layers -clock $route_layers

  # Nets that an earlier attempt released (below) stay regular nets with
  # their wires and guides, so that the router may move them where it
  # needs to and leaves them as they are elsewhere.
  set release [dict create]
  set file [open $::env(ECO1_RELEASE)]
  foreach name [split [string trim [read $file]] \n] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      fail "released net $name is not a routed net"
    }
    dict set release $name 1
  }
  close $file

  # The router's patches (DEF RECT) are not among the path shapes that the
  # database's iterator gives, so they are read from the DEF's nets.
  set patches [dict create]
  set file [open $out/eco_edited.def]
  set in_nets 0
  set net_name ""
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS \d+ ;} $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net_name $name
    }
    if {[regexp {(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \S* ?\) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
           $line -> layer x y dx1 dy1 dx2 dy2]} {
      dict lappend patches $net_name \
        [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    } elseif {[string match "*RECT*" $line]} {
      fail "unparsed patch in net $net_name: $line"
    }
  }
  close $file

  # Held and changed nets
  # A changed net is a signal net of two or more pins that the edit stage
  # left without wires. Every other routed signal net is held: its path
  # shapes, vias and patches become special wires, and the net special.
  set tech [ord::get_db_tech]
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape_of_path [odb::dbWirePathShape]
  set held {}
  set changed 0
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    # The held net keeps its name as the DEF writes it, for the splice.
    set name [$net getName]
    set wire [$net getWire]
    if {[dict exists $release $name]} {
      dict unset patches $name
      dict unset patches [string map {[ \\[ ] \\]} $name]
      continue
    }
    if {$wire eq "NULL"} {
      if {[$net getITermCount] + [$net getBTermCount] > 1} {
        incr changed
      }
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape_of_path]} {
        set shape [odb::dbWirePathShape_shape_get $shape_of_path]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    set escaped [string map {[ \\[ ] \\]} $name]
    foreach key [list $name $escaped] {
      if {[dict exists $patches $key]} {
        foreach patch [dict get $patches $key] {
          lassign $patch layer_name x1 y1 x2 y2
          set layer [$tech findLayer $layer_name]
          if {$layer eq "NULL"} {
            fail "patch of $name on unknown layer $layer_name"
          }
          odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
          incr shapes
        }
        dict unset patches $key
        break
      }
    }
    # A held net's guides go too: the router checks every guide against
    # its net's pins (DRT-0218 on the held clock nets otherwise).
    odb::dbWire_destroy $wire
    $net clearGuides
    $net setSpecial
    lappend held $name
  }
  if {[dict size $patches] > 0} {
    fail "patches of [dict size $patches] nets found no held net, first [lindex [dict keys $patches] 0]"
  }
  puts "eco1 route: $changed changed nets to route, [dict size $release] released, [llength $held] held with $shapes shapes, after [elapsed]"
  set file [open $out/eco_held.txt w]
  puts $file [join $held \n]
  close $file

  # Detailed route of the changed nets
  # ECO1_PASSES caps the router's passes, DETAILED_ROUTE_ITERATIONS too if
  # it is lower, as in the route stage.
  set detailed_passes $::env(ECO1_PASSES)
  if {[info exists ::env(DETAILED_ROUTE_ITERATIONS)]} {
    set detailed_passes [expr {min($detailed_passes, $::env(DETAILED_ROUTE_ITERATIONS))}]
  }
  set route_options [list -output_drc $out/eco_drc.rpt -droute_end_iter $detailed_passes -verbose 1]
  detailed_route {*}$route_options
  set markers [count_markers $out/eco_drc.rpt]
  puts "eco1 route: detailed route left $markers violations after [elapsed]"
  unrouted_nets $block

  # Held nets in the router's way
  # A held wire cannot move out of the way, so where it crosses the access
  # to a changed net's pin, or fills the last free track, the router leaves
  # a violation that further passes do not mend. On r20's edited database
  # the first attempt left 649 violations after twelve passes, with 255
  # held nets among their sources (in a trial with a fresh global route,
  # 617 of 665 lay between a held and a changed net, 539 over a cell of one
  # of their pins). Releasing them in the same session changed nothing
  # (665 violations again), since the router kept the special wires that
  # it had read, so the held nets that the violations name are written
  # out, and the route stage runs the session again from the DEF with them
  # released. The second attempt left 49, all between a held and a released
  # net, which named 44 more.
  set figures [dict create nets_routed $changed nets_released [dict size $release] nets_held [llength $held]]
  if {$markers > 0} {
    dict set figures drc_markers $markers
    end_attempt $block $figures
  }

  # Antennas
  # The held nets are special, so the check and the diodes reach only the
  # changed nets. Up to three turns, as in the timing ECO's route step, and
  # the loop stops when a turn gains nothing.
  set antenna_rounds 0
  set antenna_nets [check_antennas]
  set antenna_before $antenna_nets
  while {$antenna_nets > 0 && $antenna_rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    detailed_route {*}$route_options
    incr antenna_rounds
    set previous $antenna_nets
    set antenna_nets [check_antennas]
    if {$antenna_nets >= $previous} {
      break
    }
  }
  puts "eco1 route: $antenna_before antenna nets before, $antenna_nets after $antenna_rounds turns, after [elapsed]"
  unrouted_nets $block

  set markers [count_markers $out/eco_drc.rpt]
  dict set figures drc_markers $markers
  dict set figures antenna_nets_before $antenna_before
  dict set figures antenna_nets $antenna_nets
  dict set figures antenna_rounds $antenna_rounds
  if {$markers > 0} {
    end_attempt $block $figures
  }

  # The placement check runs in the read step: here it counts every cell
  # under a held net's special wires as blocked (DPL-0010, 120,667 on r20's
  # edited database).
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect

  set file [open $out/eco_named.txt w]
  close $file
  write_def $out/eco_scratch.def
  dict set figures nets_named 0
  dict set figures minutes [expr {([clock seconds] - $start) / 60}]
  write_figures $out/eco_route_scratch.txt $figures
  exit 0
}

# ----------------------------------------------------------------------------
# The spliced DEF as the routed database
# ----------------------------------------------------------------------------
if {$step eq "read"} {
  read_lefs
  read_def $out/eco_spliced.def
  supply_rules
  global_connect
  set_routing_layers -signal $route_layers -clock $route_layers

  # Mending the last attempt
  # Where the last attempt still left violations, its layout is spliced as
  # it is and mended here with every net a regular net. The router starts
  # from the nets' wires and rips up only round its violations, so that it
  # moves a few nets there, where a route of the changed nets from the
  # edited database would reroute their neighbours all over (run r20). The
  # antenna turns and fill that the scratch session runs after a clean
  # attempt run here too.
  set mended [expr {[info exists ::env(ECO1_MEND)] && $::env(ECO1_MEND)}]
  if {$mended} {
    set block [ord::get_db_block]
    read_guides $out/eco_edited.guide
    set detailed_passes $::env(ECO1_PASSES)
    if {[info exists ::env(DETAILED_ROUTE_ITERATIONS)]} {
      set detailed_passes [expr {min($detailed_passes, $::env(DETAILED_ROUTE_ITERATIONS))}]
    }
    set route_options [list -output_drc $out/eco_drc.rpt -droute_end_iter $detailed_passes -verbose 1]
    detailed_route {*}$route_options
    set markers [count_markers $out/eco_drc.rpt]
    puts "eco1 route: the mending route left $markers violations after [elapsed]"
    set antenna_rounds 0
    set antenna_nets [check_antennas]
    set antenna_before $antenna_nets
    while {$antenna_nets > 0 && $antenna_rounds < 3} {
      repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
      detailed_route {*}$route_options
      incr antenna_rounds
      set previous $antenna_nets
      set antenna_nets [check_antennas]
      if {$antenna_nets >= $previous} {
        break
      }
    }
    set markers [count_markers $out/eco_drc.rpt]
    puts "eco1 route: $antenna_before antenna nets before, $antenna_nets after $antenna_rounds turns, $markers violations, after [elapsed]"
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
  }

  check_placement -verbose
  if {![design_is_routed]} {
    fail "nets are left unrouted"
  }
  tee -file $out/eco_antennas.log {check_antennas -report_file $out/eco_antennas.rpt}
  set antenna_nets [antenna_count $out/eco_antennas.log]
  write_db $out/eco.odb

  # The route figures in the timing ECO's form, for its summary.
  set file [open $out/eco_route_scratch.txt]
  set figures [dict create]
  foreach line [split [string trim [read $file]] \n] {
    if {![regexp {^(\w+)\s+(\S+)$} $line -> name value]} {
      fail "eco_route_scratch.txt: unparsed line: $line"
    }
    dict set figures $name $value
  }
  close $file
  dict set figures antenna_nets $antenna_nets
  if {$mended} {
    dict set figures mended 1
    dict set figures drc_markers $markers
    dict set figures antenna_nets_before $antenna_before
    dict set figures antenna_rounds $antenna_rounds
  }
  dict set figures minutes [expr {[dict get $figures minutes] + ([clock seconds] - $start) / 60}]
  write_figures $out/eco_route.txt $figures
  exit 0
}

fail "unknown ECO1_ROUTE_STEP $step"
