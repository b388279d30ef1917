# ============================================================================
# balance.tcl : equal scan_clk arrival on the four trees
# ============================================================================

source flow/settings.tcl
set out $::env(BACKEND_DIR)

read_db $out/cts_tree.odb
read_timing_views slow
set_parasitic_model slow
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers -clock $route_layers
# The wires are estimated only after the feeds are rebuilt below, because
# estimates made ahead of direct database edits stop the timer with
# EST-0104. This stage times no port budget.
set clock_tree_built 1
read_constraints constraints/ipm_shift.sdc $out/balance_sdc.log

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# scan_clk feed
# ----------------------------------------------------------------------------
# In functional mode scan_clk is a plain net, so repair_design had left one
# buf_8 driving 2 mm of wire to two muxes, which put 1 ns ahead of the bclk
# tree in shift mode. That feed is replaced by one chain of buf_16 per mux,
# a repeater every 400 um from the mux back to the pin. A mux within one
# step of the pin takes the pin's net with no repeater, because the bclk
# mux beside the pin got a stage of 0.28 ns that no other tree needed.
set scan_net [$block findNet scan_clk]
set feed_buffers {}
set mux_inputs {}
set queue [list $scan_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend feed_buffers $inst
      lappend queue [[$inst findITerm X] getNet]
    } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A1"} {
      lappend mux_inputs $iterm
    }
  }
}
foreach iterm $mux_inputs {
  $iterm disconnect
  $iterm connect $scan_net
}
foreach inst $feed_buffers {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$pin_box yMax] / $dbu + 10.0}]
set step 400.0
set chain_heads {}
foreach iterm $mux_inputs {
  set mux [[$iterm getInst] getName]
  lassign [[$iterm getInst] getLocation] x y
  set x [expr {$x / $dbu}]
  set y [expr {$y / $dbu}]
  if {abs($x - $pin_x) + abs($y - $pin_y) <= $step} {
    continue
  }
  set load $iterm
  set index 0

  # Up the mux's column to the pin's row, then along that row to the pin.
  while {1} {
    set name scan_feed_[lindex [split $mux .] 0]_$index
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
    set remaining [expr {abs($y - $pin_y) + abs($x - $pin_x)}]
    if {$remaining <= $step} {
      break
    }
    set travel $step
    set rise [expr {min($travel, abs($y - $pin_y))}]
    set y [expr {$y + ($pin_y > $y ? $rise : -$rise)}]
    set travel [expr {$travel - $rise}]
    set x [expr {$x + ($pin_x > $x ? min($travel, $pin_x - $x) : -min($travel, $x - $pin_x))}]
    incr index
  }
  lappend chain_heads $load
}

# The chains share one buffer at the pin, so that the pin's own net stays
# short for the mux beside it.
if {[llength $chain_heads]} {
  insert_buffer -buffer_cell sg13g2_buf_16 -net scan_clk \
    -load_pins [lmap head $chain_heads {get_pins "[[$head getInst] getName]/[[$head getMTerm] getName]"}] \
    -location [list $pin_x $pin_y] -buffer_name scan_feed_root -net_name scan_feed_root_net
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Mean arrival per tree
# ----------------------------------------------------------------------------
# In shift mode scan_clk enters all four trees at their root muxes, and the
# scan and functional port registers of every domain must share one arrival.
# The earlier trees get delay cells between scan_clk and their mux, which is
# outside every functional clock path.
set muxes {
  bclk    u_bclk_mux.root_mux
  aclk    u_aclk_mux.root_mux
  adc_clk u_adc_clk_mux.root_mux
  dclk    u_dclk_mux.root_mux
}

proc mid_arrival {pin} {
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

# Registers behind each mux, found once through the tree's buffers and gate.
proc tree_registers {root_net} {
  set found {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        lappend found [get_pins "[$inst getName]/CLK"]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_slgcp* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

dict for {domain mux} $muxes {
  set registers($domain) [tree_registers [[[$block findInst $mux] findITerm X] getNet]]
}

proc tree_means {} {
  sta::worst_slack_cmd max
  set means {}
  foreach domain [array names ::registers] {
    set sum 0.0
    foreach pin $::registers($domain) {
      set sum [expr {$sum + [mid_arrival $pin]}]
    }
    dict set means $domain [expr {$sum / [llength $::registers($domain)]}]
  }
  return $means
}

# ----------------------------------------------------------------------------
# Delay cells ahead of the early muxes
# ----------------------------------------------------------------------------
# One cell at a time, the largest that does not pass the latest tree by
# more than the tolerance. A tree taken past the latest adds the excess to
# its insertion delay, which at 0.10 ns left adc_clk 0.12 ns above bclk.
set tolerance 0.05
set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set before [tree_means]
set latest [tcl::mathfunc::max {*}[dict values $before]]
set added {}
dict for {domain mux} $muxes {
  set count 0
  set skipped {}
  while {$count < 40} {
    set means [tree_means]
    set gap [expr {$latest - [dict get $means $domain]}]
    if {$gap <= $tolerance || [llength $skipped] == [llength $cells]} {
      break
    }
    foreach cell $cells {
      if {$cell ni $skipped} {
        break
      }
    }
    set input [[$block findInst $mux] findITerm A1]
    set feed [$input getNet]
    lassign [[$block findInst $mux] getLocation] x y
    set name scan_balance_${domain}_$count
    insert_buffer -buffer_cell $cell -net [$feed getName] -load_pins [get_pins $mux/A1] \
      -buffer_name $name -net_name ${name}_net -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    set buffer [[[$input getNet] getFirstOutput] getInst]
    estimate_parasitics -placement
    set after [dict get [tree_means] $domain]

    # A cell that overshoots is taken out again by hand, because
    # remove_buffers with a name that matches nothing strips every buffer.
    if {$after > $latest + $tolerance} {
      set net [[$buffer findITerm X] getNet]
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      lappend skipped $cell
      continue
    }
    lappend added [list $domain [$buffer getName] $cell]
    incr count
  }
}
puts "balance: cells added, legalizing"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "balance: legalized"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set means [tree_means]
set file [open $out/balance.txt w]
puts $file [format "%-8s %10s %10s %6s" tree before_ns after_ns cells]
dict for {domain mux} $muxes {
  set count [llength [lsearch -all -index 0 $added $domain]]
  puts $file [format "%-8s %10.3f %10.3f %6d" $domain [dict get $before $domain] [dict get $means $domain] $count]
}
close $file

write_db $out/balance.odb
