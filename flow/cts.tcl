# ============================================================================
# cts.tcl : clock trunks and trees, early SRAM clocks, setup repair
# ============================================================================

source flow/settings.tcl
set out $::env(BACKEND_DIR)

read_db $out/stitch.odb
read_timing_views slow
set_parasitic_model slow
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers -clock $route_layers
set clock_tree_built 0
read_constraints constraints/ipm_func.sdc $out/cts_sdc.log

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start [clock seconds]

# ----------------------------------------------------------------------------
# Early pins off the tree
# ----------------------------------------------------------------------------
# The SRAM clock pins must land ahead of the flip-flops. They leave the tree
# here and get trunk lines of their own below, timed to land earlier.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins held off the tree"

# ----------------------------------------------------------------------------
# Floorplan geometry
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_west  [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_east  [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# The notch is the one hard blockage, at the north-east corner.
set notch ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    set notch [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
if {$notch eq ""} {
  fail "no notch blockage found"
}
lassign $notch inner_x inner_y

# Wires stay out of the macros and the notch, buffers out of the halos too.
set macros {}
set obstacles [list $notch]
set keepouts  [list $notch]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set bounds [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    lassign $bounds x0 y0 x1 y1
    lappend macros $bounds
    lappend obstacles $bounds
    lappend keepouts [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
      [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc inside_core {x y} {
  return [expr {$x > $::core_west && $x < $::core_east && $y > $::core_south && $y < $::core_north}]
}

proc clear_point {x y} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $::keepouts {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      set best ""
      foreach point [list [list [expr {$x0 - 3.0}] $y] [list [expr {$x1 + 3.0}] $y] \
                          [list $x [expr {$y0 - 3.0}]] [list $x [expr {$y1 + 3.0}]]] {
        lassign $point px py
        if {![inside_core $px $py]} {
          continue
        }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $px $py]
        }
      }
      lassign $best distance x y
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  set x [expr {min(max($x, $::core_west + 10.0), $::core_east - 10.0)}]
  set y [expr {min(max($y, $::core_south + 10.0), $::core_north - 10.0)}]
  return [list $x $y]
}

proc new_buffer {name master x y} {
  lassign [clear_point $x $y] x y
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set cell [$inst getMaster]
  $inst setLocation [expr {round($x * $::dbu - [$cell getWidth] / 2.0)}] \
    [expr {round($y * $::dbu - [$cell getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net never takes its driver's name, because Verilog keeps nets and
# instances in one name space and OpenSTA then reads the net's SPEF nodes as
# pins of the instance.
proc new_clock_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Trunk routes
# ----------------------------------------------------------------------------
# A route is a rectilinear path of corner points that crosses no macro and
# not the notch: an L either way round, or else two L shapes by a corner of
# a macro's halo. The router of run r10 took the phase buffer's B_CLK round
# the macro that its estimated wire crossed, and it arrived late.
proc leg_crosses {x0 y0 x1 y1} {
  set left   [expr {min($x0, $x1)}]
  set right  [expr {max($x0, $x1)}]
  set bottom [expr {min($y0, $y1)}]
  set top    [expr {max($y0, $y1)}]
  foreach box $::obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$left < $bx1 - 1.0 && $right > $bx0 + 1.0 && $bottom < $by1 - 1.0 && $top > $by0 + 1.0} {
      return 1
    }
  }
  return 0
}

proc path_clear {path} {
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    if {[leg_crosses {*}$a {*}$b]} {
      return 0
    }
  }
  return 1
}

proc path_length {path} {
  set length 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

proc route {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  foreach path [list [list $from [list $x1 $y0] $to] [list $from [list $x0 $y1] $to]] {
    if {[path_clear $path]} {
      return $path
    }
  }
  set best ""
  foreach box $::macros {
    lassign $box mx0 my0 mx1 my1
    foreach cx [list [expr {$mx0 - $::macro_halo}] [expr {$mx1 + $::macro_halo}]] {
      foreach cy [list [expr {$my0 - $::macro_halo}] [expr {$my1 + $::macro_halo}]] {
        if {![inside_core $cx $cy]} {
          continue
        }
        set corner [list $cx $cy]
        foreach first [list [list $from [list $cx $y0] $corner] [list $from [list $x0 $cy] $corner]] {
          foreach second [list [list [list $x1 $cy] $to] [list [list $cx $y1] $to]] {
            set path [concat $first $second]
            if {[path_clear $path] && ($best eq "" || [path_length $path] < [path_length $best])} {
              set best $path
            }
          }
        }
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Trunk lines
# ----------------------------------------------------------------------------
# A line follows a route from a driven net with a sg13g2_buf_16 at most
# trunk_step apart, ends in a buffer at its far end, and returns the net
# that its last buffer drives. With a step of 600 um rather than 500 um the
# many lines of 500 to 600 um need one buffer instead of two.
set trunk_step 600.0
set trunk_buffers {}
set sources {}
set early_sources {}

proc trunk_line {net path name} {
  if {[llength $path] < 2} {
    fail "no clear route for $name"
  }
  set length [path_length $path]
  set count  [expr {max(1, int(ceil($length / $::trunk_step)))}]
  set line {}
  for {set step 1} {$step <= $count} {incr step} {
    set travel [expr {$length * $step / $count}]
    lassign [lindex $path 0] x y
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
      set leg [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$travel <= $leg} {
        set fraction [expr {$leg > 0 ? $travel / $leg : 0.0}]
        set x [expr {[lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $fraction}]
        set y [expr {[lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $fraction}]
        break
      }
      set travel [expr {$travel - $leg}]
      lassign $b x y
    }
    set buffer_name [expr {$step == $count ? $name : "${name}_$step"}]
    set buffer [new_buffer $buffer_name sg13g2_buf_16 $x $y]
    [$buffer findITerm A] connect $net
    set net [new_clock_net $buffer_name]
    [$buffer findITerm X] connect $net
    lappend ::trunk_buffers $buffer
    lappend line [list $net [location $buffer]]
  }
  set ::line($name) $line
  return $net
}

# The feed of a line is the trunk net with room for one more load that
# reaches the line's end by the shortest clear route. Returns the net and
# the route.
proc feed_from {sources to} {
  set best ""
  foreach source $sources {
    lassign $source net from
    if {[load_count $net] >= 8} {
      continue
    }
    set path [route $from $to]
    if {$path ne "" && ($best eq "" || [path_length $path] < [path_length [lindex $best 1]])} {
      set best [list $net $path]
    }
  }
  if {$best eq ""} {
    fail "no trunk net reaches ($to) by a clear route"
  }
  return $best
}

# The root mux drives one buffer beside it, never a long wire.
proc root_buffer {mux domain} {
  set inst [$::block findInst $mux]
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      $iterm disconnect
    }
  }
  lassign [location $inst] x y
  set buffer [new_buffer ${domain}_trunk_root sg13g2_buf_16 [expr {$x + 12.0}] $y]
  [$buffer findITerm A] connect $net
  set root [new_clock_net ${domain}_trunk_root]
  [$buffer findITerm X] connect $root
  lappend ::trunk_buffers $buffer
  set ::line(${domain}_trunk_root) [list [list $root [location $buffer]]]
  return [list $root [location $buffer] $loads]
}

# Tap point of a region: the middle of its sinks' bounding box.
proc sink_box {loads} {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach iterm $loads {
    lassign [location [$iterm getInst]] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc tap_point {loads} {
  lassign [sink_box $loads] x0 y0 x1 y1
  return [clear_point [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Tree below a tap
# clock_tree_synthesis puts H-tree buffers only on branches longer than its
# buffer distance. Over a region of 2,020 sinks on run r13's placement that
# left nets of fanout 16, and with regions cut to 250 sinks its root drove
# all 32 clusters. The tree below a tap is therefore built here, from the
# registers up: each level cuts its nodes at the median along the longer
# side of their box into groups of at most 8, and gives each group a buffer
# at the middle of its box, until at most 8 nodes are left for the tap.
# This keeps every net within Liberty's fanout of 8.
proc split_loads {loads count} {
  if {$count <= 1} {
    return [list $loads]
  }
  lassign [sink_box $loads] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set sorted [lsort -real -index 0 [lmap iterm $loads {list [lindex [location [$iterm getInst]] $axis] $iterm}]]
  set first [expr {$count / 2}]
  set cut [expr {int(round([llength $sorted] * $first / double($count)))}]
  set lower [lmap entry [lrange $sorted 0 [expr {$cut - 1}]] {lindex $entry 1}]
  set upper [lmap entry [lrange $sorted $cut end] {lindex $entry 1}]
  return [concat [split_loads $lower $first] [split_loads $upper [expr {$count - $first}]]]
}

# A clock gate with the sg13g2_buf_16 beside it and its leaves puts its
# registers about 0.17 ns later than two levels of buffers do at the slow
# corner, and about as late as three (run r27's trial tree). A gate
# therefore enters a region's tree three levels above the registers where
# the region's ungated registers need three levels or more, and two levels
# above them elsewhere, which gives a small region's ungated registers a
# second level. Three forced levels added a stage to every ungated register
# of regions under 513 registers.
set gate_level_min 2
set gate_level_max 3

# Where copies enter two levels above the registers, each ungated branch
# there gets one delay cell ahead of it, which halves that difference and
# brings the bclk taps' latest registers nearer their SRAM pins.
set entry_pad sg13g2_buf_8

proc entry_delay {iterm name} {
  set inst [$iterm getInst]
  set buffer [new_buffer $name $::entry_pad {*}[location $inst]]
  set net [new_clock_net $name]
  [$buffer findITerm X] connect $net
  $iterm connect $net
  incr ::tree_buffers
  return [$buffer findITerm A]
}

proc tree_levels {count} {
  set levels 0
  while {$count > 8} {
    set count [expr {int(ceil($count / 8.0))}]
    incr levels
  }
  return $levels
}

proc build_tree {net loads name} {
  set nodes {}
  set gates {}
  foreach iterm $loads {
    if {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend nodes $iterm
    }
  }
  set entry [expr {max($::gate_level_min, min($::gate_level_max, [tree_levels [llength $nodes]]))}]
  lappend ::gate_entries [list $name [llength $nodes] [llength $gates] $entry]
  set level 0
  while {1} {
    if {$level == $entry} {
      if {$entry < $::gate_level_max && [llength $gates]} {
        set index 0
        set nodes [lmap iterm $nodes {entry_delay $iterm ${name}_pad[incr index]}]
      }
      set nodes [concat $nodes $gates]
      set gates {}
    }
    if {[llength $nodes] <= 8 && ![llength $gates]} {
      break
    }
    set next {}
    set index 0
    foreach part [split_loads $nodes [expr {int(ceil([llength $nodes] / 8.0))}]] {
      if {![llength $part]} {
        continue
      }
      set master sg13g2_buf_16
      lassign [sink_box $part] x0 y0 x1 y1
      if {$level == 0 && $x1 - $x0 + $y1 - $y0 <= $::leaf_span} {
        set master sg13g2_buf_8
      }
      set branch ${name}_l${level}_$index
      set buffer [new_buffer $branch $master {*}[tap_point $part]]
      set branch_net [new_clock_net $branch]
      [$buffer findITerm X] connect $branch_net
      foreach iterm $part {
        $iterm connect $branch_net
      }
      lappend next [$buffer findITerm A]
      incr ::tree_buffers
      incr index
    }
    set nodes $next
    incr level
  }
  foreach iterm $nodes {
    $iterm connect $net
  }
}
set tree_buffers 0
set gate_entries {}

# A leaf drives its sinks with a sg13g2_buf_8 unless they spread over more
# than leaf_span (width plus height of their box). In a stack channel a leaf
# ran 800 um along a strip and its buf_8 gave 145 ps of clock slew at the
# typical corner, so such a leaf gets a sg13g2_buf_16.
set leaf_span 200.0

# One line from the nearest feed to a hub at each region's tap point, with
# the region's tree below it.
set taps {}
proc add_taps {domain regions sources} {
  dict for {region loads} $regions {
    set to [tap_point $loads]
    lassign [feed_from $sources $to] net path
    set name ${domain}_tap_$region
    set hub [trunk_line $net $path $name]
    build_tree $hub $loads $name
    lappend ::taps [list $domain $name [$hub getName] [llength $loads]]
  }
}

# ----------------------------------------------------------------------------
# Gated trees
# ----------------------------------------------------------------------------
# Each clock gate drives one sg13g2_buf_16 beside it, and that buffer drives
# the leaves of the gate's registers, at most 8 of them for 64 registers.
# A gate with eight registers or fewer still gets one leaf, so that every
# gated register is three stages below its gate. A gate that drove one or
# two leaves itself left them up to 0.19 ns later (run r27's third tree).
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set loads {}
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  set name [string map {. _} [$gate getName]]
  set buffer [new_buffer ${name}_root sg13g2_buf_16 {*}[location $gate]]
  [$buffer findITerm A] connect $gated
  set root [new_clock_net ${name}_root]
  [$buffer findITerm X] connect $root
  incr tree_buffers
  set index 0
  foreach part [split_loads $loads [expr {int(ceil([llength $loads] / 8.0))}]] {
    set master sg13g2_buf_16
    lassign [sink_box $part] x0 y0 x1 y1
    if {$x1 - $x0 + $y1 - $y0 <= $leaf_span} {
      set master sg13g2_buf_8
    }
    set leaf [new_buffer ${name}_leaf$index $master {*}[tap_point $part]]
    [$leaf findITerm A] connect $root
    set leaf_net [new_clock_net ${name}_leaf$index]
    [$leaf findITerm X] connect $leaf_net
    foreach iterm $part {
      $iterm connect $leaf_net
    }
    incr tree_buffers
    incr index
  }
}
puts "cts: [llength $gates] clock gates with gated trees"

# ----------------------------------------------------------------------------
# bclk trunk
# ----------------------------------------------------------------------------
# A single tree over the L put its root in the middle of the bounding box,
# 1 mm from the mux at the end of an unbuffered wire, and jumped its last
# levels over the context_state strips into the north-west arm. Here the L
# is cut into regions with a tap each. A spine runs north from the root
# along the east edge of the west arm to one node, and a rail runs up to the
# middle of the south arm and out to a hub in the middle of each half. Only
# the hubs and the node feed taps and early pins, because every branch on
# the spine would load the path to the west arm, which sets the insertion
# delay.
lassign [root_buffer u_bclk_mux.root_mux bclk] bclk_root bclk_root_point bclk_loads
lassign $bclk_root_point root_x root_y

# South arm: four columns of two rows. West arm: two halves below the
# stack, and above that bands cut at the middle of every context_state
# strip, so that each channel of the stack has a tap of its own and no tree
# below a tap crosses a strip. Run r13's tree did, and its leaf nets in a
# channel ran to 185 ps of slew.
set south_middle [expr {($core_south + $inner_y) / 2.0}]
set column_width [expr {($core_east - $core_west) / 4.0}]
set west_middle  [expr {($core_west + $inner_x) / 2.0}]
set strips {}
set west_east $core_west
foreach box $macros {
  lassign $box x0 y0 x1 y1
  if {$x1 < $inner_x} {
    set west_east [expr {max($west_east, $x1)}]
    if {$y0 >= $inner_y} {
      lappend strips $box
    }
  }
}
set strips [lsort -real -index 1 $strips]
set band_cuts [lmap box $strips {expr {([lindex $box 1] + [lindex $box 3]) / 2.0}}]
set spine_x [expr {($west_east + $macro_halo + $inner_x) / 2.0}]

proc bclk_column {x} {
  return [expr {min(3, int(($x - $::core_west) / $::column_width))}]
}

proc bclk_region {x y} {
  if {$y < $::inner_y} {
    set column [bclk_column $x]
    return south_${column}_[expr {$y < $::row_cut($column) ? 0 : 1}]
  }
  set band 0
  foreach cut $::band_cuts {
    if {$y >= $cut} {
      incr band
    }
  }
  if {$band > 0} {
    return west_$band
  }
  return west_0_[expr {$x < $::west_middle ? 0 : 1}]
}

# A column of the south arm is cut at the middle of a macro that spans most
# of it rather than at the middle of the arm, so that no tree below a tap
# reaches over the macro, if each side keeps cut_minimum sinks, so that no
# region is a thin strip with too few sinks for a balanced tree.
set cut_minimum 250
foreach column {0 1 2 3} {
  set row_cut($column) $south_middle
  set column_y {}
  foreach iterm $bclk_loads {
    lassign [location [$iterm getInst]] x y
    if {$y < $inner_y && [bclk_column $x] == $column} {
      lappend column_y $y
    }
  }
  set x0 [expr {$core_west + $column * $column_width}]
  foreach box $macros {
    lassign $box mx0 my0 mx1 my1
    set middle [expr {($my0 + $my1) / 2.0}]
    if {$middle >= $inner_y || min($x0 + $column_width, $mx1) - max($x0, $mx0) < $column_width / 2.0} {
      continue
    }
    set below 0
    foreach y $column_y {
      if {$y < $middle} {
        incr below
      }
    }
    if {$below >= $cut_minimum && [llength $column_y] - $below >= $cut_minimum} {
      set row_cut($column) $middle
    }
  }
}

set regions [dict create]
foreach iterm $bclk_loads {
  dict lappend regions [bclk_region {*}[location [$iterm getInst]]] $iterm
}

# Rail
set south_point [clear_point $root_x $south_middle]
set south_net [trunk_line $bclk_root [route $bclk_root_point $south_point] bclk_trunk_south]
foreach side {west east} quarter {1 3} {
  set hub [clear_point [expr {$core_west + $column_width * $quarter}] $south_middle]
  trunk_line $south_net [route $south_point $hub] bclk_hub_$side
  lappend sources [lindex $line(bclk_hub_$side) end]
}

# Spine
# The node sits at the height of the tap point below the stack and feeds
# the taps and SRAM lines of the west arm. It has two buffers side by side,
# each with room for 8 loads, so that all of them hang at the same stage.
# A node for each channel put a buffer on the spine every 120 um, and the
# far channel then set the insertion delay.
set node_loads {}
dict for {region loads} $regions {
  if {[string match west_0_* $region]} {
    lappend node_loads {*}$loads
  }
}
set node [clear_point $spine_x [lindex [tap_point $node_loads] 1]]
trunk_line $bclk_root [route $bclk_root_point $node] bclk_trunk_spine
set spine_feed $bclk_root
if {[llength $line(bclk_trunk_spine)] > 1} {
  set spine_feed [lindex $line(bclk_trunk_spine) end-1 0]
}
trunk_line $spine_feed [list $node $node] bclk_hub_spine
foreach name {bclk_trunk_spine bclk_hub_spine} {
  lappend sources [lindex $line($name) end]
  lappend early_sources [lindex $line($name) end]
}
lappend early_sources {*}[lrange $sources 0 1]
add_taps bclk $regions $sources

# ----------------------------------------------------------------------------
# aclk, adc_clk and dclk trunks
# ----------------------------------------------------------------------------
# Each domain is one region, fed from its root buffer.
foreach {domain mux} {aclk u_aclk_mux.root_mux adc_clk u_adc_clk_mux.root_mux dclk u_dclk_mux.root_mux} {
  lassign [root_buffer $mux $domain] root root_point loads
  set domain_sources $line(${domain}_trunk_root)
  add_taps $domain [dict create all $loads] $domain_sources
  lappend early_sources {*}$domain_sources
}

# ----------------------------------------------------------------------------
# Early lines
# ----------------------------------------------------------------------------
# Each SRAM clock pin gets a line from the nearest hub of its domain, ending
# in a buffer beside the pin. The lines are built before the taps are
# balanced, so that their load is on the trunk then, and are landed with
# delay cells afterwards.
set early {}
foreach entry $sram_clocks {
  lassign $entry iterm root
  set macro [$iterm getInst]
  set domain [regsub {_root$} $root ""]
  set pin_box [$iterm getBBox]
  set to [clear_point [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu + ([$macro getOrient] eq "MX" ? 24.0 : -24.0)}]]
  set name ${domain}_sram_[string map {. _} [$macro getName]]_[string tolower [string index [[$iterm getMTerm] getName] 0]]
  set domain_sources {}
  foreach source $early_sources {
    if {[string match ${domain}_* [[lindex $source 0] getName]]} {
      lappend domain_sources $source
    }
  }
  lassign [feed_from $domain_sources $to] net path
  $iterm connect [trunk_line $net $path $name]
  lappend early [list $name $iterm sram $domain]
}
puts "cts: [llength $trunk_buffers] trunk buffers, $tree_buffers tree buffers, [llength $taps] taps"

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: trees built in [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
# An arrival is the midpoint of the early and late rising arrival, as the
# clock tree check reads it, so that the 5% derates do not count.
proc arrival {pin} {
  sta::worst_slack_cmd max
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

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Flip-flop clock pins below a net, through buffers and clock gates.
proc tree_walk {net} {
  set nets {}
  set registers {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $name] || [string match sg13g2_slgcp* $name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[string match sg13g2_sdf* $name]} {
        lappend registers [pin_of $iterm]
      }
    }
  }
  return [list $nets $registers]
}

proc register_mean {pins} {
  set times {}
  foreach pin $pins {
    set time [arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    fail "no timed register below a tap"
  }
  return [mean $times]
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------
# Delay is added ahead of the last buffer of a line, one sg13g2_buf_8 for
# each pad_delay, about what one adds at the slow corner.
set pad_cell  sg13g2_buf_8
set pad_delay 0.094

proc pad {node count} {
  set inst [$::block findInst $node]
  for {set index 0} {$index < $count} {incr index} {
    set name ${node}_delay[incr ::pad_count($node)]
    insert_buffer -buffer_cell $::pad_cell -load_pins [get_pins $node/A] -location [location $inst] \
      -buffer_name $name -net_name ${name}_net
    [[$inst findITerm A] getNet] setSigType CLOCK
  }
}

# Delay cells that close a gap to within half a cell.
proc pad_cells {gap} {
  return [expr {max(0, int(floor($gap / $::pad_delay + 0.5)))}]
}

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------
# The taps lie at different distances along the trunk and their trees have
# different depths, so every tap of a domain but the latest gets delay cells,
# until its mean register arrival is within half a cell of the latest.
foreach entry $taps {
  lassign $entry domain name net count
  set tap_registers($name) [lindex [tree_walk [$block findNet $net]] 1]
  set pad_count($name) 0
}

proc tap_means {} {
  estimate_parasitics -placement
  set means {}
  foreach entry $::taps {
    lassign $entry domain name
    dict set means $name [register_mean $::tap_registers($name)]
  }
  return $means
}

# The target stays the latest tap before any delay is added, so that a tap
# that a first cell takes past it does not raise the others in the second
# round. A domain whose latest tap is earlier than release 1.2's mean
# register arrival at this stage (run r21's tree, estimated wires, slow
# corner) is raised to it, because the port budgets and the hand-off views
# count from that arrival.
set release_mean [dict create bclk 2.184 aclk 1.433 adc_clk 1.199 dclk 0.898]
set means_before [tap_means]
set means $means_before
foreach domain {bclk aclk adc_clk dclk} {
  set domain_taps($domain) [lmap entry [lsearch -all -inline -index 0 $taps $domain] {lindex $entry 1}]
  set latest($domain) [tcl::mathfunc::max [dict get $release_mean $domain] \
    {*}[lmap tap $domain_taps($domain) {dict get $means $tap}]]
}
foreach round {1 2} {
  foreach domain {bclk aclk adc_clk dclk} {
    foreach tap $domain_taps($domain) {
      pad $tap [pad_cells [expr {$latest($domain) - [dict get $means $tap]}]]
    }
  }
  set means [tap_means]
}
foreach domain {bclk aclk adc_clk dclk} {
  set domain_means [lmap tap $domain_taps($domain) {dict get $means $tap}]
  set domain_mean($domain) [mean $domain_means]
  puts [format "cts: %s taps from %.3f to %.3f ns" $domain [tcl::mathfunc::min {*}$domain_means] \
    [tcl::mathfunc::max {*}$domain_means]]
}

# ----------------------------------------------------------------------------
# Early landing
# ----------------------------------------------------------------------------
# An SRAM clock pin lands sram_offset ahead of the mean clock arrival at
# the flip-flops that feed the port.
set sram_offset 0.30

proc sram_target {pins} {
  return [expr {[register_mean $pins] - $::sram_offset}]
}

set landing {}
foreach entry $early {
  lassign $entry name iterm kind domain
  set macro [$iterm getInst]
  set port [string index [[$iterm getMTerm] getName] 0]
  set data_pins {}
  foreach other [$macro getITerms] {
    set pin_name [[$other getMTerm] getName]
    if {[string match ${port}_* $pin_name] && ![string match *BIST* $pin_name] && ![string match *CLK $pin_name]
        && [$other isInputSignal] && [$other getNet] ne "NULL"} {
      lappend data_pins [pin_of $other]
    }
  }
  set feeder_pins {}
  foreach startpoint [get_fanin -to $data_pins -flat -startpoints_only] {
    set cell [$startpoint instance]
    if {[catch {sta::sta_to_db_inst $cell} inst] || $inst eq "NULL"
        || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    lappend feeder_pins [$cell find_pin CLK]
  }
  if {![llength $feeder_pins]} {
    fail "no clocked flip-flop feeds [$macro getName] port $port"
  }
  lappend landing [list $name $domain [list sram_target $feeder_pins] [list arrival [pin_of $iterm]]]
}

# A line that arrives after its target even without delay cells holds back
# every tap of its domain by the difference, rounded up to whole cells.
foreach domain {bclk aclk adc_clk dclk} {
  set shortfall($domain) 0.0
}
foreach entry $landing {
  lassign $entry name domain goal measure
  set late [expr {[eval $measure] - [eval $goal]}]
  set shortfall($domain) [expr {max($shortfall($domain), $late)}]
}
set raised 0
foreach domain {bclk aclk adc_clk dclk} {
  if {$shortfall($domain) > $pad_delay / 2.0} {
    set cells [expr {int(ceil($shortfall($domain) / $pad_delay))}]
    puts [format "cts: %s taps held back by %d cells for a line %.3f ns late" $domain $cells $shortfall($domain)]
    foreach tap $domain_taps($domain) {
      pad $tap $cells
    }
    set raised 1
  }
}
if {$raised} {
  set means [tap_means]
  foreach domain {bclk aclk adc_clk dclk} {
    set domain_mean($domain) [mean [lmap tap $domain_taps($domain) {dict get $means $tap}]]
  }
}

foreach entry $landing {
  lassign $entry name domain goal measure
  set target($name) [eval $goal]
  set pad_count($name) 0
  set reached($name) [eval $measure]
  pad $name [pad_cells [expr {$target($name) - $reached($name)}]]
}
estimate_parasitics -placement
set file [open $out/cts_sram_clocks.txt w]
puts $file [format "%-48s %10s %10s %10s %6s" line target_ns first_ns reached_ns cells]
foreach entry $landing {
  lassign $entry name domain goal measure
  puts $file [format "%-48s %10.3f %10.3f %10.3f %6d" $name $target($name) $reached($name) [eval $measure] $pad_count($name)]
}
close $file

set file [open $out/cts_gate_entries.txt w]
puts $file [format "%-28s %8s %6s %6s" tap ungated gates level]
foreach entry $gate_entries {
  puts $file [format "%-28s %8d %6d %6d" {*}$entry]
}
close $file

set file [open $out/cts_taps.txt w]
puts $file [format "%-28s %6s %10s %10s %6s" tap sinks before_ns after_ns cells]
foreach entry $taps {
  lassign $entry domain name net count
  puts $file [format "%-28s %6d %10.3f %10.3f %6d" $name $count [dict get $means_before $name] \
    [dict get $means $name] $pad_count($name)]
}
close $file
puts "cts: taps balanced and early pins landed at [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Clock net fanout
# ----------------------------------------------------------------------------
# Liberty's fanout limit of 8 holds on clock nets too. The trees are built to
# it, so a net over it stops the stage instead of being split afterwards,
# which in run r10 gave the shadow registers one stage more than the
# registers that feed them.
set over {}
foreach mux {u_bclk_mux.root_mux u_aclk_mux.root_mux u_adc_clk_mux.root_mux u_dclk_mux.root_mux} {
  foreach net [lindex [tree_walk [[[$block findInst $mux] findITerm X] getNet]] 0] {
    if {[load_count $net] > 8} {
      lappend over "[$net getName] ([load_count $net])"
    }
  }
}
if {[llength $over]} {
  fail "clock nets over a fanout of 8: [join $over {, }]"
}
global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, so the SDC is
# read again now that the tree exists.
set ::clock_tree_built 1
read_constraints constraints/ipm_func.sdc $out/cts_sdc_tree.log
estimate_parasitics -placement

tee -file $out/cts_skew.rpt {report_clock_skew -setup -digits 3}
tee -append -file $out/cts_skew.rpt {report_clock_skew -hold -digits 3}
tee -file $out/cts_timing_before.rpt {report_worst_slack -max -digits 3}
tee -append -file $out/cts_timing_before.rpt {report_tns -digits 3}
tee -append -file $out/cts_timing_before.rpt {report_worst_slack -min -digits 3}

# ----------------------------------------------------------------------------
# Setup repair at the slow corner
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# As at placement, the rebuffer move strings chains of sg13g2_buf_1 onto
# short paths (45 in a row into p_step in run r07, 4.4 ns). They are taken
# out and a second pass repairs without buffering.
set chains {}
foreach inst [$block getInsts] {
  if {[string match rebuffer* [$inst getName]]} {
    lappend chains [$inst getName]
  }
}
puts "cts: removing [llength $chains] rebuffer cells"
if {[llength $chains] > 0} {
  remove_buffers {*}$chains
}
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_second -repair_tns 100 -skip_buffering
puts "cts: setup repaired at [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

tee -file $out/cts_timing.rpt {report_worst_slack -max -digits 3}
tee -append -file $out/cts_timing.rpt {report_tns -digits 3}
tee -append -file $out/cts_timing.rpt {report_worst_slack -min -digits 3}
tee -append -file $out/cts_timing.rpt {report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -format end}

write_db $out/cts_tree.odb
