# ============================================================================
# cts.tcl : four clock trees, early SRAM clocks, setup repair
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

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would balance the SRAM clock pins with the flip-flops.
# They leave the tree here and are hung back on it below, earlier than the
# flip-flops that feed them.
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
set start [clock seconds]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Liberty allows a fanout of 8, clock nets included, so leaf clusters hold at
# most 8 sinks. Buffers every 300 um on the trunk and clusters up to 150 um
# across gave the bclk tree 2.3 ns of insertion at the slow corner, against
# 3.0 ns with 100 um and 60 um. Non-default rules are left off because
# repair_timing stopped on them with ODB-0445.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 150 \
  -distance_between_buffers 300 \
  -apply_ndr none \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: trees built in [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
proc arrival {pin} {
  sta::worst_slack_cmd max
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {$latest eq "" || [$path arrival] > $latest} {
        set latest [$path arrival]
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    return ""
  }
  return [expr {$latest * 1e9}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every net of the tree below one root, with the tree's buffers.
proc tree_nets {root} {
  set found {}
  set queue [list [$::block findNet $root]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_slgcp* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Early SRAM clocks
# ----------------------------------------------------------------------------
# Each SRAM clock pin gets its own buffer beside the macro, driven from the
# tree net whose arrival lands it the offset ahead of the mean clock arrival
# at the flip-flops that feed the port. The wire is estimated at 0.4 ps/um
# and the buffer delay is corrected after each trial.
set sram_offset  0.30
set wire_delay   0.0004
set buffer_delay 0.15
set file [open $out/cts_sram_clocks.txt w]
puts $file [format "%-46s %-8s %9s %9s %9s" pin root feeders_ns target_ns reached_ns]
foreach entry $sram_clocks {
  lassign $entry iterm root
  set macro [$iterm getInst]
  set port [string index [[$iterm getMTerm] getName] 0]

  set data_pins {}
  foreach other [$macro getITerms] {
    set name [[$other getMTerm] getName]
    if {[string match ${port}_* $name] && ![string match *BIST* $name] && ![string match *CLK $name]
        && [$other isInputSignal] && [$other getNet] ne "NULL"} {
      lappend data_pins [get_pins "[$macro getName]/$name"]
    }
  }
  set feeder_times {}
  foreach startpoint [get_fanin -to $data_pins -flat -startpoints_only] {
    set cell [$startpoint instance]
    if {[catch {sta::sta_to_db_inst $cell} inst] || $inst eq "NULL"
        || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set time [arrival [$cell find_pin CLK]]
    if {$time ne ""} {
      lappend feeder_times $time
    }
  }
  if {![llength $feeder_times]} {
    fail "no clocked flip-flop feeds [$macro getName] port $port"
  }
  set feeders [expr {[tcl::mathop::+ {*}$feeder_times] / [llength $feeder_times]}]
  set target  [expr {$feeders - $sram_offset}]

  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set candidates {}
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_time [arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    if {$driver_time eq ""} {
      continue
    }
    set distance 1e9
    foreach load [$net getITerms] {
      lassign [location [$load getInst]] x y
      set distance [expr {min($distance, (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu))}]
    }
    lappend candidates [list $net $driver_time $distance]
  }

  set name [string map {. _ / _} [$macro getName]]_[string tolower $port]_clock
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${name}_buffer]
  set side [expr {[$macro getOrient] eq "MX" ? 1 : -1}]
  $buffer setLocation $pin_x [expr {$pin_y + $side * round(24.0 * $dbu)}]
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block ${name}]
  $clock_net setSigType CLOCK
  [$buffer findITerm X] connect $clock_net
  $iterm connect $clock_net

  set tried {}
  set best ""
  for {set trial 0} {$trial < 4} {incr trial} {
    set choice ""
    foreach candidate $candidates {
      lassign $candidate net driver_time distance
      if {$net in $tried} {
        continue
      }
      set error [expr {abs($driver_time + $wire_delay * $distance + $buffer_delay - $target)}]
      set cost [expr {$error + 0.0005 * $distance}]
      if {$choice eq "" || $cost < [lindex $choice 0]} {
        set choice [list $cost {*}$candidate]
      }
    }
    if {$choice eq ""} {
      break
    }
    lassign $choice cost net driver_time distance
    lappend tried $net
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set reached [arrival [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]]
    if {$best eq "" || abs($reached - $target) < abs([lindex $best 1] - $target)} {
      set best [list $net $reached]
    }
    if {abs($reached - $target) <= 0.05} {
      break
    }
    set buffer_delay [expr {$reached - $driver_time - $wire_delay * $distance}]
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne [lindex $best 0]} {
    $input disconnect
    $input connect [lindex $best 0]
  }
  puts $file [format "%-46s %-8s %9.3f %9.3f %9.3f" "[$macro getName]/[[$iterm getMTerm] getName]" $root \
    $feeders $target [lindex $best 1]]
}
close $file
puts "cts: SRAM clocks hung at [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Clock net fanout
# ----------------------------------------------------------------------------
# The tree builder gave the gated shadow clock one root buffer for all of its
# 16 branches (run r09), over the library's fanout limit of 8. Such a net is
# split from west to east under one buffer for each group of up to 8 loads,
# so that every branch gains the same stage.
set split_master [[ord::get_db] findMaster sg13g2_buf_16]
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [location [$iterm getInst]] 0] $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads  [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size   [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "[$net getName]_split$group"
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [location [[lindex $member 1] getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $split_master ${name}_buffer]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    [$buffer findITerm X] connect $branch
    [$buffer findITerm A] connect $net
    foreach member $members {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $branch
    }
  }
  puts "cts: [$net getName] split from [llength $loads] loads into $groups branches"
  incr split_nets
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
