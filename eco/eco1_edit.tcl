# ============================================================================
# eco1_edit.tcl : ECO 1 cells and connections on release 1.1
# ============================================================================

source flow/settings.tcl
package require json
set out $::env(ECO1_BACKEND)

set start [clock seconds]
proc elapsed {} {
  return "[expr {([clock seconds] - $::start) / 60}] min"
}

# Brackets are escaped in the database's names.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc register_inst {block register} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "[db_name $register]\$_" $name] == 0 && ![regexp {__\d+$} $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "register $register matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {block register pin} {
  set net [[[register_inst $block $register] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "$register/$pin has no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

read_db $::env(ECO1_BASE)
set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers
set_routing_layers -signal $route_layers -clock $route_layers

# Free sites under other nets' wires (eco1_clean.tcl), mapped on the base's
# wires before any edit, when ECO1_CLEAN is 1.
set clean $::env(ECO1_CLEAN)
if {$clean} {
  source eco/eco1_clean.tcl
  set clean_map [clean_map $block]
  puts "eco1: [dict get $::clean_figures free_sites] free sites, [dict get $::clean_figures wired_sites] of them under wires, after [elapsed]"
}
global_route -start_incremental

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set file [open $out/eco1_base_cells.txt w]
puts $file [join [dict keys $existing] \n]
close $file

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------
# Each new flip-flop and its output net are named as synthesis names them
# from the patched RTL, so that equivalence pairs them by name. The CTRL
# bits take the name of the port that they drive. The domain picks the
# clock, reset and chain of its neighbour.
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set new_flops [dict create]
proc add_flop {register domain {kind DFFE_PN0P}} {
  set inst [odb::dbInst_create $::block $::flop_master "[db_name $register]\$_${kind}_"]
  set net [odb::dbNet_create $::block [db_name $register]]
  [$inst findITerm Q] connect $net
  dict set ::new_flops $register [list $inst $domain]
  return $net
}

set register_nets [dict create]
foreach {register domain kind} {
  cfg_veto_force                     aclk DFFE_PN0P
  cfg_veto_mask                      aclk DFFE_PN0P
  u_injection_detector.release_late  bclk DFF_PN0
  u_axi_registers.last_valid         bclk DFFE_PN0P
} {
  dict set register_nets $register [add_flop $register $domain $kind]
}
for {set bit 0} {$bit < 9} {incr bit} {
  dict set register_nets u_axi_registers.last_slot\[$bit\] [add_flop u_axi_registers.last_slot\[$bit\] bclk]
}
for {set bit 0} {$bit < 14} {incr bit} {
  dict set register_nets u_axi_registers.last_charge\[$bit\] [add_flop u_axi_registers.last_charge\[$bit\] bclk]
}

# The late flag needs no select.
[[lindex [dict get $new_flops u_injection_detector.release_late] 0] findITerm D] connect \
  [pin_net $block decision_late_pulse Q]

# ----------------------------------------------------------------------------
# Patch ports
# ----------------------------------------------------------------------------
# Each input of the patch module is an existing register output, a present
# D input of a register that changes, or a new register. Each output is the
# new D input of a register.
set inputs [dict create]
dict set inputs write_decode   [list [pin_net $block u_axi_registers.write_state\[2\] Q]]
dict set inputs read_decode    [list [pin_net $block u_axi_registers.read_state\[2\] Q]]
dict set inputs write_fill     [list [pin_net $block u_axi_registers.fill_want_write Q]]
dict set inputs read_fill      [list [pin_net $block u_axi_registers.fill_want_read Q]]
dict set inputs write_strobe_0 [list [pin_net $block u_axi_registers.write_strobe\[0\] Q]]
dict set inputs write_data_4   [list [pin_net $block u_axi_registers.write_data\[4\] Q]]
dict set inputs write_data_5   [list [pin_net $block u_axi_registers.write_data\[5\] Q]]
# Synthesis named read address bits 7:2 after the context view index that
# they drive, and the decision stage's slot after the allocation port.
foreach side {write read} {
  set nets {}
  for {set bit 0} {$bit < 12} {incr bit} {
    if {$side eq "read" && $bit >= 2 && $bit <= 7} {
      lappend nets [pin_net $block ctx_view_index\[[expr {$bit - 2}]\] Q]
    } else {
      lappend nets [pin_net $block u_axi_registers.${side}_address\[$bit\] Q]
    }
  }
  dict set inputs ${side}_address $nets
}
dict set inputs sweep_idle      [list [pin_net $block sweep_busy Q]]
dict set inputs release_veto    [list [pin_net $block u_injection_detector.release_veto Q]]
dict set inputs counter_clear   [list [pin_net $block u_axi_registers.counter_clear Q]]
dict set inputs injection_pulse [list [pin_net $block injection_pulse Q]]
foreach {port register width} {decide_slot alloc_slot 9 decide_charge u_injection_detector.decide_charge 14} {
  set nets {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend nets [pin_net $block $register\[$bit\] Q]
  }
  dict set inputs $port $nets
}
foreach {port register} {veto_force cfg_veto_force veto_mask cfg_veto_mask
                         release_late u_injection_detector.release_late last_valid u_axi_registers.last_valid} {
  dict set inputs $port [list [dict get $register_nets $register]]
}
foreach {port register width} {last_slot u_axi_registers.last_slot 9 last_charge u_axi_registers.last_charge 14} {
  set nets {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend nets [dict get $register_nets $register\[$bit\]]
  }
  dict set inputs $port $nets
}

# Changed registers: their D pins, in the order of the patch's port bits.
set outputs [dict create]
proc changed_pins {registers} {
  set pins {}
  foreach register $registers {
    lappend pins [[register_inst $::block $register] findITerm D]
  }
  return $pins
}
set charge_bits {}
for {set bit 0} {$bit < 14} {incr bit} {
  lappend charge_bits s_axi_rdata\[$bit\]
}
set slot_bits {}
for {set bit 0} {$bit < 9} {incr bit} {
  lappend slot_bits s_axi_rdata\[[expr {16 + $bit}]\]
}
foreach {input output registers} [list \
    rdata_charge_d rdata_charge_new $charge_bits \
    rdata_slot_d   rdata_slot_new   $slot_bits \
    rdata_valid_d  rdata_valid_new  {s_axi_rdata[31]} \
    rresp_d        rresp_new        {s_axi_rresp[1]} \
    bresp_d        bresp_new        {s_axi_bresp[1]} \
    {}             injection_veto_d {injection_veto}] {
  set pins [changed_pins $registers]
  if {$input ne ""} {
    dict set inputs $input [lmap pin $pins {$pin getNet}]
  }
  foreach pin $pins {
    $pin disconnect
  }
  dict set outputs $output $pins
}

# New registers' D pins
foreach {output register width} {
  veto_force_d  cfg_veto_force              0
  veto_mask_d   cfg_veto_mask               0
  last_valid_d  u_axi_registers.last_valid  0
  last_slot_d   u_axi_registers.last_slot   9
  last_charge_d u_axi_registers.last_charge 14
} {
  set pins {}
  if {$width == 0} {
    lappend pins [[lindex [dict get $new_flops $register] 0] findITerm D]
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend pins [[lindex [dict get $new_flops $register\[$bit\]] 0] findITerm D]
    }
  }
  dict set outputs $output $pins
}

# ----------------------------------------------------------------------------
# Patch cells
# ----------------------------------------------------------------------------
set file [open $::env(ECO1_PATCH)]
set netlist [json::json2dict [read $file]]
close $file
set module [dict get $netlist modules ipm_eco1_patch]

# Port bits
# An existing register output reaches the patch through a buffer of its own
# beside its driver, so that its present loads see one more pin and not the
# long new wires. Loaded directly, injection_pulse made the counters' carry
# 0.54 ns late at the slow corner, and the read address the context view's
# read path 2.0 ns late, in the first trial of the stage on release 1.1.
set isolated_ports {write_decode write_fill read_decode read_fill write_strobe_0 write_data_4 write_data_5
                    write_address read_address sweep_idle release_veto counter_clear injection_pulse
                    decide_slot decide_charge}
set isolate_master [$db findMaster sg13g2_buf_2]
set isolators {}
set bit_nets [dict create]
set bit_pins [dict create]
dict for {port info} [dict get $module ports] {
  set bits [dict get $info bits]
  if {[dict get $info direction] eq "input"} {
    if {![dict exists $inputs $port]} {
      fail "patch input $port has no net"
    }
    set nets [dict get $inputs $port]
    if {[llength $nets] != [llength $bits]} {
      fail "patch input $port has [llength $bits] bits and [llength $nets] nets"
    }
    foreach bit $bits net $nets {
      if {$port in $isolated_ports} {
        set buffer [odb::dbInst_create $block $isolate_master eco1_isolate_[llength $isolators]]
        set buffered [odb::dbNet_create $block eco1_isolated_[llength $isolators]]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          fail "patch input $port net [$net getName] has no driver"
        }
        lappend isolators [list $buffer [$driver getInst]]
        set net $buffered
      }
      dict set bit_nets $bit $net
    }
  } else {
    if {![dict exists $outputs $port]} {
      fail "patch output $port has no pins"
    }
    set pins [dict get $outputs $port]
    if {[llength $pins] != [llength $bits]} {
      fail "patch output $port has [llength $bits] bits and [llength $pins] pins"
    }
    foreach bit $bits pin $pins {
      dict lappend bit_pins $bit $pin
    }
  }
}

# Cells, in the netlist's order, and a net for every bit that has none.
set patch_cells {}
set count 0
set net_count 0
dict for {cell_name cell} [dict get $module cells] {
  set master [$db findMaster [dict get $cell type]]
  if {$master eq "NULL"} {
    fail "patch cell $cell_name is of unknown type [dict get $cell type]"
  }
  set inst [odb::dbInst_create $block $master eco1_patch_$count]
  incr count
  lappend patch_cells $inst
  dict for {pin bits} [dict get $cell connections] {
    set bit [lindex $bits 0]
    if {![string is integer -strict $bit]} {
      fail "patch cell $cell_name pin $pin is tied to $bit"
    }
    if {![dict exists $bit_nets $bit]} {
      dict set bit_nets $bit [odb::dbNet_create $block eco1_net_$net_count]
      incr net_count
    }
    [$inst findITerm $pin] connect [dict get $bit_nets $bit]
  }
}
dict for {bit pins} $bit_pins {
  if {![dict exists $bit_nets $bit]} {
    fail "patch output bit $bit is driven by no cell"
  }
  foreach pin $pins {
    $pin connect [dict get $bit_nets $bit]
  }
}
puts "eco1: [llength $patch_cells] patch cells, [llength $isolators] buffers, [dict size $new_flops] flip-flops and $net_count new nets"

# ----------------------------------------------------------------------------
# Placement targets
# ----------------------------------------------------------------------------
# A new cell starts at the mean of the pins that it connects, counted over
# existing cells first and then over the new cells as they settle.
# The buffers stay beside their drivers.
set new_cells [concat $patch_cells [lmap {register entry} $new_flops {lindex $entry 0}]]
set position [dict create]
foreach isolator $isolators {
  lassign $isolator buffer driver
  dict set position [$buffer getName] [centre $driver]
}
foreach pass {1 2 3 4 5 6 7 8} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $existing [$other_inst getName]]} {
          lassign [centre $other_inst] x y
        } elseif {[dict exists $position [$other_inst getName]]} {
          lassign [dict get $position [$other_inst getName]] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set position [$inst getName] [list \
        [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}

set new_cells [concat $new_cells [lmap isolator $isolators {lindex $isolator 0}]]

# ----------------------------------------------------------------------------
# Clock, reset and scan neighbours of the new flip-flops
# ----------------------------------------------------------------------------
# Each new flip-flop joins the flip-flop of its domain nearest to its target
# that sits on an ungated tap of the domain's tree, has the domain's reset
# and has a plain scan link: it takes that one's clock, reset and scan
# enable, and follows it on its chain. Most flip-flops have their reset tied
# off, and synchronizer stages are left out, so that no chain link starts
# inside a synchronizer. The reset is traced through its buffers to the root
# that the domain's reference register uses.
proc reset_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set driver_inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
      return [$driver_inst getName]
    }
    set net [[$driver_inst findITerm A] getNet]
  }
}
set reset_roots [dict create \
  aclk [reset_root [pin_net $block u_axi_registers.counter_clear RESET_B]] \
  bclk [reset_root [pin_net $block injection_veto RESET_B]]]
puts "eco1: reset roots [dict get $reset_roots aclk] (aclk) and [dict get $reset_roots bclk] (bclk)"

set candidates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] || ![dict exists $existing [$inst getName]]} {
    continue
  }
  if {[regexp {sync|stage|capture} [$inst getName]]} {
    continue
  }
  if {![regexp {^(aclk|bclk)_tap} [[[$inst findITerm CLK] getNet] getName] -> domain]} {
    continue
  }
  if {[reset_root [[$inst findITerm RESET_B] getNet]] ne [dict get $reset_roots $domain]} {
    continue
  }
  set next {}
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "SCD"} {
      lappend next $load
    }
  }
  if {[llength $next] != 1} {
    continue
  }
  lappend candidates [list $inst $domain [lindex $next 0] {*}[centre $inst]]
}
puts "eco1: [llength $candidates] flip-flops can take a new one after them"

# The kit's fanout limit of 8 holds on clock nets too, and the tree builder
# fills its leaves to it, so a neighbour is taken only where its clock,
# reset and scan-enable nets each have room for one more pin. Antenna diodes
# are not counted, as sign-off does not count them.
set fanout_limit 8
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr loads
    }
  }
  return $loads
}
set added_loads [dict create]
proc has_room {inst} {
  foreach pin {CLK RESET_B SCE} {
    set net [[$inst findITerm $pin] getNet]
    set extra 0
    if {[dict exists $::added_loads [$net getName]]} {
      set extra [dict get $::added_loads [$net getName]]
    }
    if {[net_loads $net] + $extra + 1 > $::fanout_limit} {
      return 0
    }
  }
  return 1
}

set used [dict create]
set anchors [dict create]
foreach register [lsort [dict keys $new_flops]] {
  lassign [dict get $new_flops $register] inst domain
  lassign [dict get $position [$inst getName]] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate other other_domain next cx cy
    if {$other_domain ne $domain || [dict exists $used [$other getName]]} {
      continue
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {![has_room $other]} {
      continue
    }
    set best $candidate
    set best_distance $distance
  }
  if {$best eq ""} {
    fail "no $domain flip-flop to follow for $register"
  }
  dict set used [[lindex $best 0] getName] 1
  dict set anchors $register $best
  foreach pin {CLK RESET_B SCE} {
    dict incr added_loads [[[[lindex $best 0] findITerm $pin] getNet] getName]
  }
}

# Each new flip-flop goes beside its neighbour, and the patch cells settle
# again round it. Its data nets are long either way.
foreach register [dict keys $anchors] {
  set inst [lindex [dict get $new_flops $register] 0]
  dict set position [$inst getName] [lrange [dict get $anchors $register] 3 4]
}
foreach pass {1 2 3 4} {
  foreach inst $patch_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $existing [$other_inst getName]]} {
          lassign [centre $other_inst] x y
        } elseif {[dict exists $position [$other_inst getName]]} {
          lassign [dict get $position [$other_inst getName]] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set position [$inst getName] [list \
        [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Every existing cell is locked, so that only the new cells move into free
# sites beside their targets.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set base_blockages [llength [$block getBlockages]]
set clean_blockages 0
if {$clean} {
  # A flip-flop is 35 sites wide, and free runs that long with no wire over
  # them are too rare near its neighbour (the detailed placer left 21 of
  # the 27 unplaced in a trial), so the flip-flops are legalized first,
  # each where a Metal2 track over each of its pins is free, and locked.
  set clean_flops {}
  foreach register [lsort [dict keys $new_flops]] {
    lappend clean_flops [lindex [dict get $new_flops $register] 0]
  }
  # The reach stays under the link limit below (250 um).
  set largest [clean_legalize $block clean_map $clean_flops 64 240]
  foreach inst $clean_flops {
    $inst setPlacementStatus LOCKED
  }
  puts "eco1: [expr {[llength $clean_flops] - [llength $::clean_fallbacks]}] of [llength $clean_flops] flip-flops placed with free tracks over their pins, largest move from a target [expr {$largest / 1000.0}] um"
  foreach name $::clean_fallbacks {
    puts "eco1: no position with free tracks in reach for $name"
  }
  set clean_blockages [clean_block $block $clean_map]
  puts "eco1: $clean_blockages blockages over the free sites under wires"
}
set file [open $out/eco1_blockages.txt w]
puts $file "base $base_blockages"
puts $file "clean $clean_blockages"
close $file
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$clean} {
  foreach inst $clean_flops {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

set moved 0
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  lassign [$inst getLocation] px py
  set moved [expr {max($moved, abs($px - $x) + abs($py - $y))}]
}
puts "eco1: new cells placed, largest move from a target [expr {$moved / 1000.0}] um"

# Connections
# The rows round the counters are nearly full, so legalization can move a
# new flip-flop well away from its neighbour. The limit keeps the added
# clock wire under about 45 fF, a few picoseconds on a leaf against the
# 115 ps left of the skew limit at the slow corner. The clock tree check
# measures the result.
set link_limit 250.0
set links {}
foreach register [lsort [dict keys $new_flops]] {
  set inst [lindex [dict get $new_flops $register] 0]
  lassign [dict get $anchors $register] anchor domain next
  lassign [centre $inst] x y
  lassign [centre $anchor] cx cy
  set distance [expr {(abs($cx - $x) + abs($cy - $y)) / 1000.0}]
  if {$distance > $link_limit} {
    fail "$register was placed $distance um from the $domain flip-flop that it follows"
  }
  foreach pin {CLK RESET_B SCE} {
    [$inst findITerm $pin] connect [[$anchor findITerm $pin] getNet]
  }
  [$inst findITerm SCD] connect [[$anchor findITerm Q] getNet]
  $next disconnect
  $next connect [[$inst findITerm Q] getNet]
  lappend links [list $register [$anchor getName] [[$next getInst] getName] [format %.1f $distance]]
}

set file [open $out/eco1_links.txt w]
puts $file [format "%-40s %-60s %-60s %s" register after before um]
foreach link $links {
  puts $file [format "%-40s %-60s %-60s %s" {*}$link]
}
close $file

# ----------------------------------------------------------------------------
# Nets to reroute
# ----------------------------------------------------------------------------
set changed [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach {port pins} $outputs {
  foreach pin $pins {
    dict set changed [[$pin getNet] getName] [$pin getNet]
  }
}
foreach link $links {
  set next [[$block findInst [lindex $link 2]] findITerm SCD]
  dict set changed [[$next getNet] getName] [$next getNet]
}
set rerouted 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
puts "eco1: $rerouted nets left for rerouting after [elapsed]"

write_db $out/eco_input.odb

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# A chain grows by the flip-flops that follow one of its members. The chain
# of a member is found by walking back along the scan links to the chain's
# first flip-flop.
proc scan_previous {inst} {
  set net [[$inst findITerm SCD] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set driver_inst [$driver getInst]
    if {[string match sg13g2_sdf* [[$driver_inst getMaster] getName]]} {
      return $driver_inst
    }
    set input ""
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
}

set file [open $::env(BASE_CHAINS)]
set chain_lines [split [string trim [read $file]] \n]
close $file
set firsts [dict create]
foreach line [lrange $chain_lines 1 end] {
  lassign [regexp -all -inline {\S+} $line] chain chain_domain length first
  dict set firsts $first $chain
}
set added [dict create]
foreach link $links {
  set inst [$block findInst [lindex $link 1]]
  set steps 0
  while {1} {
    set previous [scan_previous $inst]
    if {$previous eq ""} {
      break
    }
    set inst $previous
    incr steps
    if {$steps > 5000} {
      fail "scan chain of [lindex $link 1] has no start"
    }
  }
  set first_name [$inst getName]
  regsub {\$_.*$} $first_name {} first_register
  if {![dict exists $firsts $first_register]} {
    fail "chain head $first_name of [lindex $link 1] is no chain's first flip-flop"
  }
  dict incr added [dict get $firsts $first_register]
}
set file [open $out/stitch_chains.txt w]
puts $file [lindex $chain_lines 0]
foreach line [lrange $chain_lines 1 end] {
  lassign [regexp -all -inline {\S+} $line] chain chain_domain length first last
  set grown $length
  if {[dict exists $added $chain]} {
    incr grown [dict get $added $chain]
  }
  puts $file [format "%-6s %-9s %6d  %-50s %s" $chain $chain_domain $grown $first $last]
}
close $file

set file [open $out/eco1_edit.txt w]
puts $file [format "%-14s %s" patch_cells [llength $patch_cells]]
puts $file [format "%-14s %s" buffers [llength $isolators]]
puts $file [format "%-14s %s" flip_flops [dict size $new_flops]]
puts $file [format "%-14s %s" nets_new $net_count]
puts $file [format "%-14s %s" nets_changed $rerouted]
if {$clean} {
  puts $file [format "%-14s %s" free_sites [dict get $::clean_figures free_sites]]
  puts $file [format "%-14s %s" wired_sites [dict get $::clean_figures wired_sites]]
  puts $file [format "%-14s %s" blockages $clean_blockages]
}
puts $file [format "%-14s %s" minutes [expr {([clock seconds] - $start) / 60}]]
close $file
puts "eco1: edit done after [elapsed]"
exit 0
