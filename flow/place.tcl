# ============================================================================
# place.tcl : timing-driven placement at the slow corner
# ============================================================================

source flow/settings.tcl
set out $::env(FLOW_DIR)

read_db $out/grid.odb
read_timing_views slow
set_parasitic_model slow
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers -clock $route_layers

set clock_tree_built 0
read_constraints constraints/ipm_func.sdc $out/place_sdc.log

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------
# The scan data inputs are open until the chains are stitched, so they are
# the only endpoints that may stay unconstrained here.
tee -file $out/place_check_setup.rpt {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set file [open $out/place_check_setup.rpt]
set problems 0
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
    continue
  }
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [file dirname $line]]]
  if {$inst ne "NULL" && [file tail $line] eq "SCD" && [[$inst findITerm SCD] getNet] eq "NULL"} {
    continue
  }
  puts "check_setup: $line"
  incr problems
}
close $file
if {$problems > 0} {
  fail "check_setup found $problems problems, see $out/place_check_setup.rpt"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Detailed routing of runs r09 and r10 left most of its markers where wires
# squeeze past the macros, such as the street and the column on either side
# of the context_state stack. Global placement keeps those areas, the
# streets between macros and the core edge, and the routing channels
# between the strips at 20%, so that their tracks serve the through routes.
# The blockages are taken out again before legalization, which failed on
# them at 40%.
proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
                   [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
  }
  fail "no macro matches $pattern"
}
set core_box [[ord::get_db_block] getCoreArea]
set core_west  [expr {[$core_box xMin] / 1000.0}]
set core_east  [expr {[$core_box xMax] / 1000.0}]
set core_north [expr {[$core_box yMax] / 1000.0}]
set inner      [expr {[[[ord::get_db_block] getDieArea] dx] / 2000.0 - $core_margin}]
set strips {}
for {set index 0} {$index < 5} {incr index} {
  lappend strips [macro_box *context_state${index}*]
}
set strips [lsort -real -index 1 $strips]
lassign [lindex $strips 0] stack_west stack_south stack_east -
lassign [macro_box *fill_pattern*] fill_west fill_south fill_east fill_north
lassign [macro_box *result_ram*] result_west result_south - result_north
set crowded [list \
  [list $core_west [expr {$stack_south - $macro_halo}] [expr {$stack_west - $macro_halo}] $core_north] \
  [list [expr {$stack_east + $macro_halo}] [expr {$stack_south - $macro_halo}] $inner $core_north] \
  [list [expr {$fill_east + $macro_halo}] [expr {$fill_south - $macro_halo}] $core_east [expr {$fill_north + $macro_halo}]] \
  [list $core_west [expr {$result_south - $macro_halo}] [expr {$result_west - $macro_halo}] [expr {$result_north + $macro_halo}]]]

# Gaps of under 60 um between strips are routing channels, whose rows are
# kept for the buffers and tie cells at the pins.
for {set index 1} {$index < 5} {incr index} {
  set lower_north [lindex $strips [expr {$index - 1}] 3]
  set upper_south [lindex $strips $index 1]
  if {$upper_south - $lower_north < 60.0} {
    lappend crowded [list [expr {$stack_west - $macro_halo}] $lower_north [expr {$stack_east + $macro_halo}] $upper_south]
  }
}
set crowded_density 20
foreach region $crowded {
  create_blockage -region $region -max_density $crowded_density
}

global_placement -timing_driven -density $place_density

foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSystemReserved] && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------
# The RTL has one gate for each enable, and one enable can load a few
# thousand registers spread over the fit engine. The registers of a gate are
# cut by place, and each part gets its own copy of the gate, on the gate's
# clock, enable and scan enable, beside the register nearest the middle of
# its box. The middle itself can fall in a macro. The tree step
# then hangs each copy on the tree of the region it stands in.
#
# A part is cut first at the middle of every context_state strip that it
# reaches across, as the bclk regions are, so that no gated tree crosses a
# strip. It is then halved at the middle of its longer side until its box
# is at most copy_span wide plus high, so that no register lies more than
# 200 um from its copy at the box's middle, and last cut by count into parts
# of at most gate_registers. Cut by count alone, 108 of 153 copies had a
# register more than 200 um away, and those registers set the skew of their
# domain. A span of 200 um, the leaf span of the tree step, gave 543 copies
# for 79 gates.
set gate_registers 64
set copy_span 400.0

proc load_point {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc load_box {loads} {
  set xs [lmap iterm $loads {lindex [load_point $iterm] 0}]
  set ys [lmap iterm $loads {lindex [load_point $iterm] 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc cut_at_strips {loads} {
  lassign [load_box $loads] x0 y0 x1 y1
  foreach strip $::strips {
    lassign $strip west south east north
    set middle [expr {($south + $north) / 2.0}]
    if {$x1 < $west - $::macro_halo || $x0 > $east + $::macro_halo || $y0 >= $middle || $y1 < $middle} {
      continue
    }
    set lower {}
    set upper {}
    foreach iterm $loads {
      if {[lindex [load_point $iterm] 1] < $middle} {
        lappend lower $iterm
      } else {
        lappend upper $iterm
      }
    }
    return [concat [cut_at_strips $lower] [cut_at_strips $upper]]
  }
  return [list $loads]
}

proc cut_by_span {loads} {
  lassign [load_box $loads] x0 y0 x1 y1
  if {$x1 - $x0 + $y1 - $y0 <= $::copy_span} {
    return [list $loads]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set middle [expr {$axis == 0 ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
  set lower {}
  set upper {}
  foreach iterm $loads {
    if {[lindex [load_point $iterm] $axis] <= $middle} {
      lappend lower $iterm
    } else {
      lappend upper $iterm
    }
  }
  return [concat [cut_by_span $lower] [cut_by_span $upper]]
}

proc cut_by_count {loads count} {
  if {$count <= 1} {
    return [list $loads]
  }
  lassign [load_box $loads] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set sorted [lsort -real -index 0 [lmap iterm $loads {list [lindex [load_point $iterm] $axis] $iterm}]]
  set first [expr {$count / 2}]
  set cut [expr {int(round([llength $sorted] * $first / double($count)))}]
  set lower [lmap entry [lrange $sorted 0 [expr {$cut - 1}]] {lindex $entry 1}]
  set upper [lmap entry [lrange $sorted $cut end] {lindex $entry 1}]
  return [concat [cut_by_count $lower $first] [cut_by_count $upper [expr {$count - $first}]]]
}

proc cut_by_place {loads} {
  set parts {}
  foreach region [cut_at_strips $loads] {
    foreach area [cut_by_span $region] {
      lappend parts {*}[cut_by_count $area [expr {int(ceil([llength $area] / double($::gate_registers)))}]]
    }
  }
  return $parts
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set copies 0
set gate_table {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set parts [cut_by_place $loads]
  set index 0
  foreach part $parts {
    set copy $gate
    if {$index > 0} {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$index]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gate getName]_copy${index}_gclk]
      [$copy findITerm GCLK] connect $net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    lassign [load_box $part] x0 y0 x1 y1
    set middle_x [expr {($x0 + $x1) / 2.0}]
    set middle_y [expr {($y0 + $y1) / 2.0}]
    set nearest [lindex [lsort -real -index 0 [lmap iterm $part {
      lassign [load_point $iterm] x y
      list [expr {abs($x - $middle_x) + abs($y - $middle_y)}] $iterm
    }]] 0 1]
    $copy setLocation {*}[[$nearest getInst] getLocation]
    $copy setPlacementStatus PLACED
    lassign [load_box $part] x0 y0 x1 y1
    lappend gate_table [list [$copy getName] [llength $part] [expr {$x1 - $x0 + $y1 - $y0}]]
    incr index
  }
}
set file [open $out/place_gates.txt w]
foreach entry $gate_table {
  puts $file [format "%-64s %4d %8.1f" {*}$entry]
}
close $file
set widest [tcl::mathfunc::max {*}[lmap entry $gate_table {lindex $entry 2}]]
puts "place: [llength $gates] clock gates, $copies copies added, at most $gate_registers registers and $copy_span um each, widest [format %.1f $widest] um"
if {$widest > $copy_span} {
  fail "a gate copy spans [format %.1f $widest] um, over $copy_span um"
}

# ----------------------------------------------------------------------------
# SRAM pins and crossings
# ----------------------------------------------------------------------------
source flow/macro_pins.tcl
buffer_macro_pins
buffer_macro_crossings

# Port buffers
# Every port that switches meets a buffer first, so that the chip sees one
# known cell at each pin. Up to run r14 the flow buffered no port, and 80
# ports met a flip-flop or a gate directly. Clock ports are left to the root
# muxes.
buffer_ports -inputs -outputs

# Root mux selects
# buffer_ports leaves test_mode alone, since both modes hold it by case
# analysis, and in release 1.1 its one long net reached the four root muxes'
# select pins with 0.87 to 1.09 ns of transition at the slow corner, which
# widened each tree's early-to-late spread by about 10 ps. Each select pin
# gets a buffer of its own beside its mux.
foreach mux {u_bclk_mux.root_mux u_aclk_mux.root_mux u_adc_clk_mux.root_mux u_dclk_mux.root_mux} {
  set inst [[ord::get_db_block] findInst $mux]
  set box [$inst getBBox]
  set name [string map {. _} $mux]_select
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $mux/S] \
    -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
    -buffer_name $name -net_name ${name}_net
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# The rebuffer move strings long chains of sg13g2_buf_1 onto paths that are
# short in logic (40 in a row on the discriminant sum), and the chains then
# set the worst slack. They are removed, and a second pass repairs by sizing,
# swapping and cloning only.
set chains {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match rebuffer* [$inst getName]]} {
    lappend chains [$inst getName]
  }
}
puts "place: removing [llength $chains] rebuffer cells"
if {[llength $chains] > 0} {
  remove_buffers {*}$chains
}
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_second -repair_tns 100 -skip_buffering

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
# With the default window of 500 sites and 100 rows one fit-engine
# flip-flop found no site in a trial, after setup repair had filled its
# neighbourhood. Legalizing in a window of 1000 by 200 um from the start
# moved cells by up to 785 um and left a sample_input path 3 ns short, so
# the wide window is only the fallback.
if {[catch {detailed_placement} message]} {
  puts "place: legalization in the default window failed ($message), retried in 1000 by 200 um"
  detailed_placement -max_displacement {1000 200}
}
optimize_mirroring
check_placement -verbose

write_db $out/place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
tee -file $out/place_timing.rpt {report_worst_slack -max -digits 3}
tee -append -file $out/place_timing.rpt {report_tns -digits 3}
tee -append -file $out/place_timing.rpt {report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -format end}
tee -append -file $out/place_timing.rpt {report_checks -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set width [expr {[[[ord::get_db_block] getDieArea] dx] / double($dbu)}]
set core_l_area [expr {pow($width - 2.0 * $core_margin, 2) - pow($width / 2.0, 2)}]
set file [open $out/place_summary.txt w]
puts $file [format "%-18s %10.3f" setup_wns_ns [sta::worst_slack -max]]
puts $file [format "%-18s %10.3f" setup_tns_ns [sta::total_negative_slack -max]]
puts $file [format "%-18s %10d" cells $cells]
puts $file [format "%-18s %10.1f" cell_area_um2 $cell_area]
puts $file [format "%-18s %10.1f" macro_area_um2 $macro_area]
puts $file [format "%-18s %10.3f" utilization [expr {($cell_area + $macro_area) / $core_l_area}]]
close $file
