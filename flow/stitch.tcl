# ============================================================================
# stitch.tcl : scan chains stitched by placement
# ============================================================================

source flow/settings.tcl
set out $::env(BACKEND_DIR)

read_db $::env(PLACE_DB)
read_timing_views slow
set_parasitic_model slow
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers -clock $route_layers
set clock_tree_built 0
read_constraints constraints/ipm_func.sdc $out/stitch_sdc.log

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------
# Chain k runs from scan_in[k] to scan_out[k].
set chain_domains {bclk bclk bclk bclk bclk aclk adc_clk dclk}
set roots {
  u_bclk_mux.root_mux    bclk
  u_aclk_mux.root_mux    aclk
  u_adc_clk_mux.root_mux adc_clk
  u_dclk_mux.root_mux    dclk
}

# ----------------------------------------------------------------------------
# Flip-flops by clock root
# ----------------------------------------------------------------------------
# Follow the clock pin back through buffers and the clock gate to the root mux.
proc clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[dict exists $::roots [$source getName]]} {
      return [dict get $::roots [$source getName]]
    }
    set iterm ""
    foreach pin {A CLK} {
      if {[$source findITerm $pin] ne "NULL"} {
        set iterm [$source findITerm $pin]
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# The register name without the suffix that synthesis appends to the cell.
proc register_name {inst} {
  return [lindex [split [$inst getName] \$] 0]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set by_register([register_name $inst]) $inst
  }
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------
# A first stage must feed only its own second stage, so every first stage is
# stitched directly ahead of its second stage and never ends a chain. First
# stages are the capture registers of ipm_sync, which holds the FIFO pointer
# synchronizers too, and stage 0 of each ipm_reset_sync.
set followed {}
foreach inst $flops {
  set name [register_name $inst]
  if {![regexp {\.capture(\\\[\d+\\\])?$} $name] && ![regexp {reset\.stage\\\[0\\\]$} $name]} {
    continue
  }
  set second {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend second [$iterm getInst]
    }
  }
  if {[llength $second] != 1} {
    fail "synchronizer $name feeds [llength $second] second stages"
  }
  dict set followed $inst [lindex $second 0]
}
set seconds [dict values $followed]
puts "stitch: [dict size $followed] synchronizer first stages kept ahead of their second stages"

# ----------------------------------------------------------------------------
# Units to order
# ----------------------------------------------------------------------------
# A unit is one flip-flop, or a synchronizer pair placed at its first stage.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

foreach domain [lsort -unique $chain_domains] {
  set units($domain) {}
}
foreach inst $flops {
  if {$inst in $seconds} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    fail "[$inst getName] has no clock root"
  }
  set members [list $inst]
  if {[dict exists $followed $inst]} {
    set second [dict get $followed $inst]
    if {[clock_domain $second] ne $domain} {
      fail "synchronizer [$inst getName] has its stages on two trees"
    }
    lappend members $second
  }
  lappend units($domain) [list {*}[center $inst] $members]
}

# ----------------------------------------------------------------------------
# Partition and order
# ----------------------------------------------------------------------------
# Chains of one domain take strips of equal flip-flop count across x. Inside
# a strip the order snakes through bands of y from the south edge, where the
# scan ports are.
proc unit_size {unit} {
  return [llength [lindex $unit 2]]
}

proc split_strips {unit_list count} {
  set total 0
  foreach unit $unit_list {
    incr total [unit_size $unit]
  }
  set strips {}
  set strip {}
  set taken 0
  set index 1
  foreach unit [lsort -real -index 0 $unit_list] {
    lappend strip $unit
    incr taken [unit_size $unit]
    if {$index < $count && $taken >= round($total * $index / double($count))} {
      lappend strips $strip
      set strip {}
      incr index
    }
  }
  lappend strips $strip
  return $strips
}

proc snake {strip} {
  set xs [lmap unit $strip {lindex $unit 0}]
  set ys [lmap unit $strip {lindex $unit 1}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $x_min) * ([tcl::mathfunc::max {*}$ys] - $y_min))}]
  set band [expr {max(10.0, 2.0 * sqrt($area / [llength $strip]))}]
  set bands {}
  foreach unit $strip {
    dict lappend bands [expr {int(([lindex $unit 1] - $y_min) / $band)}] $unit
  }
  set order {}
  foreach key [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 0 [dict get $bands $key]]
    if {$key % 2} {
      set row [lreverse $row]
    }
    foreach unit $row {
      lappend order {*}[lindex $unit 2]
    }
  }
  return $order
}

set chains {}
foreach domain [lsort -unique $chain_domains] {
  set count [llength [lsearch -all $chain_domains $domain]]
  set strips($domain) [split_strips $units($domain) $count]
}
set taken_strip [dict create]
foreach domain $chain_domains {
  set index [expr {[dict exists $taken_strip $domain] ? [dict get $taken_strip $domain] : 0}]
  lappend chains [snake [lindex $strips($domain) $index]]
  dict set taken_strip $domain [expr {$index + 1}]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
proc port_location {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {max([$box yMin] + round(10.0 * $::dbu), [$box yMax])}]]
}

proc place_buffer {name location} {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block "[register_name $inst]_scan_q"]
  }
  return [$iterm getNet]
}

# The nets at SRAM pins and round SRAM ends are dont_touch from placement,
# and the database refuses a new load on them (ODB-0373). A scan input
# taps such a net through a buffer of its own beside the flip-flop, so
# that hold repair in shift mode can still work on the scan net.
set scan_taps 0
proc connect_load {iterm net} {
  if {![$net isDoNotTouch]} {
    $iterm connect $net
    return
  }
  set name scan_tap_[incr ::scan_taps]
  set tap [place_buffer $name [[$iterm getInst] getLocation]]
  $net setDoNotTouch 0
  [$tap findITerm A] connect $net
  $net setDoNotTouch 1
  set tap_net [odb::dbNet_create $::block ${name}_net]
  [$tap findITerm X] connect $tap_net
  $iterm connect $tap_net
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# The RTL ties scan_out low through the shared tie cell, so each scan_out
# port leaves that net for the net of its own output buffer.
set scan_enable [$block findNet scan_en]
for {set k 0} {$k < [llength $chains]} {incr k} {
  set chain [lindex $chains $k]

  set in_term [$block findBTerm "scan_in\[$k\]"]
  set head [place_buffer scan_in_buffer_$k [port_location "scan_in\[$k\]"]]
  [$head findITerm A] connect [$in_term getNet]
  set head_net [odb::dbNet_create $block scan_chain${k}_head]
  [$head findITerm X] connect $head_net

  set previous $head_net
  foreach flop $chain {
    set data [$flop findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      fail "[$flop getName] is stitched twice"
    }
    connect_load $data $previous
    if {[[$flop findITerm SCE] getNet] ne $scan_enable} {
      fail "[$flop getName] is not enabled by scan_en"
    }
    set previous [output_net $flop Q]
  }

  set out_term [$block findBTerm "scan_out\[$k\]"]
  set tail [place_buffer scan_out_buffer_$k [port_location "scan_out\[$k\]"]]
  connect_load [$tail findITerm A] $previous
  set tail_net [odb::dbNet_create $block scan_chain${k}_tail]
  $out_term disconnect
  $out_term connect $tail_net
  [$tail findITerm X] connect $tail_net
}
global_connect

# ----------------------------------------------------------------------------
# Chain checks
# ----------------------------------------------------------------------------
set file [open $out/stitch_chains.txt w]
puts $file [format "%-6s %-8s %7s  %-50s %s" chain domain length first last]
set stitched 0
for {set k 0} {$k < [llength $chains]} {incr k} {
  set chain [lindex $chains $k]
  set first [lindex $chain 0]
  set last  [lindex $chain end]
  if {$last in [dict keys $followed]} {
    fail "chain $k ends on synchronizer first stage [$last getName]"
  }
  set domain [lindex $chain_domains $k]
  foreach flop $chain {
    if {[clock_domain $flop] ne $domain} {
      fail "chain $k leaves the $domain tree at [$flop getName]"
    }
  }
  incr stitched [llength $chain]
  puts $file [format "%-6d %-8s %7d  %-50s %s" $k $domain [llength $chain] [register_name $first] [register_name $last]]
}
close $file
if {$stitched != [llength $flops]} {
  fail "$stitched of [llength $flops] flip-flops stitched"
}
puts "stitch: [llength $flops] flip-flops on [llength $chains] chains"

# ----------------------------------------------------------------------------
# Root muxes at their clock pins
# ----------------------------------------------------------------------------
# Global placement pulls each root mux to the middle of its registers, which
# left up to 2 mm of unbuffered clock wire from the port and from scan_clk.
# Each mux is put at its pin and legalized there, so that the tree builder
# buffers the trunk and scan_clk reaches the muxes along the edges.
dict for {mux domain} $roots {
  lassign [port_location $domain] x y
  set inst [$block findInst $mux]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# The netlist has one tie cell for each constant, and both modes hold
# test_mode and scan_en by case analysis, so repair_design would leave all
# three nets at their full fanout. Ties get a cell per load, and the case
# analysis is lifted while the enables are buffered.
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI
unset_case_analysis [get_ports {test_mode scan_en}]

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# The tree stage moved the bclk mux back to the inner corner (run r08), so
# the muxes are fixed where they were legalized.
dict for {mux domain} $roots {
  [$block findInst $mux] setPlacementStatus FIRM
}

write_db $out/stitch.odb
