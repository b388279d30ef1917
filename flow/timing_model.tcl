# ============================================================================
# timing_model.tcl : Liberty model and SDC of one mode and corner
# ============================================================================

source flow/settings.tcl
set out    $::env(HANDOFF_DIR)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set view   ${mode}_$corner
set database $::env(BACKEND_DIR)/final.odb

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# One corner a session. With several corners loaded, a fast model takes the
# slow corner's clock-to-output and hides hold misses at the chip.
read_db $database
read_timing_views $corner
set_parasitic_model $corner
read_routed_parasitics $out/work/ipm.spef $corner

# Unused inputs and dummy loads of the tree drive nets without loads or
# wires, so only drivers with loads must be annotated.
proc unannotated_drivers {} {
  tee -quiet -variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> count]
      || ![regexp {Found 0 partially unannotated drivers} $report]} {
    fail "parasitic annotation report not understood:\n$report"
  }
  set block [ord::get_db_block]
  set names [regexp -all -inline -line {^ \S+$} $report]
  if {[llength $names] != $count} {
    fail "parasitic annotation report lists [llength $names] of $count drivers"
  }
  set loaded 0
  foreach name $names {
    set parts [split [string map {\\ ""} [string trim $name]] /]
    if {[llength $parts] == 1} {
      set term [$block findBTerm [lindex $parts 0]]
      set own 1
    } else {
      set inst [$block findInst [join [lrange $parts 0 end-1] /]]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [lindex $parts end]]}]
      set own 0
    }
    if {$term eq "NULL"} {
      fail "unannotated driver $name not found in the database"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [expr {[llength [$net getBTerms]] - $own}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      incr loaded
    }
  }
  return [list $count $loaded]
}
lassign [unannotated_drivers] unloaded loaded
if {$loaded > 0} {
  fail "$loaded drivers with loads have no parasitics"
}
puts "timing_model $view: parasitics on every loaded net, $unloaded drivers without loads unannotated"

# ----------------------------------------------------------------------------
# Liberty model
# ----------------------------------------------------------------------------
# The model is written from the mode's SDC without set_driving_cell, since a
# driving cell on a clock port is counted into every arc of the model.
set clock_tree_built 1
read_constraints $out/work/ipm_${mode}_model.sdc $out/work/${view}_model_sdc.log
set model $out/ipm_$view.lib
write_timing_model -library_name ipm_$view -cell_name ipm $model

# write_timing_model lists VDD and VSS as signal inputs and gives the cell
# the area of its instances. The supplies are made pg_pins on a voltage map
# at the corner's voltage, so that a netlist without supplies leaves no
# input open, and the area becomes that of the L, as in the abstract.
set file [open $model]
set liberty [read $file]
close $file
foreach {pin type} {VDD primary_power VSS primary_ground} {
  set group "\n    pin\\(\"$pin\"\\) \\{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \\}"
  if {[regsub -all $group $liberty "\n    pg_pin(\"$pin\") \{\n      voltage_name : $pin;\n      pg_type : $type;\n    \}" liberty] != 1} {
    fail "$model: supply pin $pin not found once"
  }
}
if {![regexp {\n  nom_voltage +: ([0-9.]+);\n} $liberty -> voltage]} {
  fail "$model: no nominal voltage"
}
regsub {\n  nom_voltage +: [0-9.]+;\n} $liberty "&  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" liberty

set polygon_points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set twice 0.0
for {set i 0} {$i < [$polygon_points size]} {incr i} {
  set a [$polygon_points get $i]
  set b [$polygon_points get [expr {($i + 1) % [$polygon_points size]}]]
  set twice [expr {$twice + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
}
set outline_area [format %.3f [expr {abs($twice) / 2.0 / $dbu / $dbu}]]
if {[regsub {\n    area : [0-9.]+ *;?\n} $liberty "\n    area : $outline_area;\n" liberty] != 1} {
  fail "$model: no cell area"
}
set file [open $model w]
puts -nonewline $file $liberty
close $file
puts "timing_model $view: $model, supplies as pg_pins at $voltage V, area $outline_area um2"

# ----------------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------------
# The standalone SDC keeps the committed drivers, so they are set now, and
# the parasitics are read again because the timer keeps reduced nets from
# before the change.
set file [open constraints/ipm_$mode.sdc]
set drivers [regexp -all -inline -line {^\s*set_driving_cell\s.*$} [read $file]]
close $file
if {![llength $drivers]} {
  fail "constraints/ipm_$mode.sdc sets no driving cell"
}
foreach line $drivers {
  uplevel #0 $line
}
read_routed_parasitics $out/work/ipm.spef $corner

# ----------------------------------------------------------------------------
# Mean clock arrivals
# ----------------------------------------------------------------------------
set means [dict create]
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  dict set means $name [mean_clock_arrival $name]
}

# ----------------------------------------------------------------------------
# Standalone SDC
# ----------------------------------------------------------------------------
# OpenSTA writes every port delay that the mode's SDC set from the mean
# arrival with the reference pin that it chose. Each is rewritten as a
# number against the clock at its port: the mean arrival less the clock's
# source latency (the midpoint of its range), added to an input budget and
# taken from an output budget. The file then sources nothing and names no
# register.
set written $out/work/ipm_${view}_written.sdc
write_sdc -no_timestamp -digits 4 $written
set file [open $written]
set lines [split [read $file] \n]
close $file

set sources [dict create]
foreach line $lines {
  if {[regexp {^set_clock_latency -source (?:-(min|max) )?([-0-9.e]+) \[get_clocks \{([^\}]+)\}\]$} $line -> side value clock]} {
    foreach bound [expr {$side eq "" ? {min max} : $side}] {
      dict set sources $clock $bound $value
    }
  } elseif {[regexp {^set_clock_latency } $line]} {
    fail "$written: clock latency not understood: $line"
  }
}
set offsets [dict create]
dict for {clock time} $means {
  set source 0.0
  if {[dict exists $sources $clock]} {
    set source [expr {([dict get $sources $clock min] + [dict get $sources $clock max]) / 2.0}]
  }
  dict set offsets $clock [expr {$time - $source}]
}

set rewritten 0
set text {}
set reference_pins [dict create]
foreach line $lines {
  if {[regexp {^set_(input|output)_delay } $line] && [regexp { -reference_pin } $line]} {
    if {![regexp {^set_(input|output)_delay ([-0-9.e]+) (.*)$} $line -> direction value rest]
        || ![regexp {^(.*?) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} $rest -> before pin after]
        || ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $rest -> clock]
        || ![dict exists $offsets $clock]} {
      fail "$written: port delay not understood: $line"
    }
    if {[dict exists $reference_pins $clock] && [dict get $reference_pins $clock] ne $pin} {
      fail "$written: $clock has the reference pins [dict get $reference_pins $clock] and $pin"
    }
    dict set reference_pins $clock $pin
    set sign [expr {$direction eq "input" ? 1.0 : -1.0}]
    set line [format "set_%s_delay %.4f %s%s" $direction [expr {$value + $sign * [dict get $offsets $clock]}] $before $after]
    incr rewritten
  }
  if {[regexp {reference_pin|^source } $line]} {
    fail "$written: line left as written: $line"
  }
  lappend text $line
}

set file [open $out/ipm_$view.sdc w]
puts $file "# [string repeat = 76]"
puts $file "# ipm_$view.sdc : $mode mode constraints of ipm, $corner corner"
puts $file "# [string repeat = 76]"
puts $file ""
puts $file "# Generated by flow/timing_model.tcl from $database"
puts $file "# (run $::env(HANDOFF_RUN), sha256 [lindex [exec sha256sum $database] 0])."
puts $file "# Port delays are numbers for this routed tree at the $corner corner."
puts $file "# Each budget counts from the mean clock arrival at the registers, which"
puts $file "# lies this far after the clock at its port (source latency left out), in ns:"
dict for {clock time} $offsets {
  puts $file [format "#   %-10s %.4f" $clock $time]
}
puts $file ""
puts $file [join $text \n]
close $file
puts "timing_model $view: $rewritten port delays rewritten in $out/ipm_$view.sdc"

# ----------------------------------------------------------------------------
# Figures for the read-back
# ----------------------------------------------------------------------------
# The netlist, the corner's SPEF and the standalone SDC must give the same
# timing again, and every port the slack found here with the reference pins
# moved by the known difference between the two forms.
#
# The reference pin's own early and late arrivals are kept. The early and
# late slews differ along the tree, so the two arrivals lie further apart
# than the derate alone gives.
set references [dict create]
dict for {clock pin} $reference_pins {
  set reference [get_pins $pin]
  if {[llength $reference] != 1} {
    fail "reference pin $pin of $clock not found"
  }
  dict set references $clock early [get_property $reference arrival_min_rise]
  dict set references $clock late  [get_property $reference arrival_max_rise]
}

set port_clocks [dict create]
foreach line $lines {
  if {[regexp {^set_(?:input|output)_delay .* -reference_pin .*-clock \[get_clocks \{([^\}]+)\}\]|^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin } $line -> first second]} {
    if {![regexp {\[get_ports \{([^\}\s]+)\}\]$} $line -> port]} {
      fail "$written: port delay on more than one port: $line"
    }
    dict set port_clocks $port [expr {$first ne "" ? $first : $second}]
  }
}

# Worst slack and total negative slack of the paths between registers and
# macros alone, which the port delays cannot move.
proc register_figures {side} {
  set registers [all_registers]
  set worst ""
  foreach path [find_timing_paths -from $registers -to $registers -path_delay $side -group_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  set total 0.0
  foreach path [find_timing_paths -from $registers -to $registers -path_delay $side \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
  }
  return [list $worst $total]
}

set file [open $out/work/ipm_${view}_figures.txt w]
dict for {clock time} $means {
  set range 0.0
  if {[dict exists $sources $clock]} {
    set range [expr {[dict get $sources $clock max] - [dict get $sources $clock min]}]
  }
  puts $file [format "%-24s %.4f" mean_$clock $time]
  puts $file [format "%-24s %.4f" offset_$clock [dict get $offsets $clock]]
  puts $file [format "%-24s %.4f" source_range_$clock $range]
  if {[dict exists $references $clock]} {
    puts $file [format "%-24s %.4f" reference_early_$clock [dict get $references $clock early]]
    puts $file [format "%-24s %.4f" reference_late_$clock  [dict get $references $clock late]]
  }
}
puts $file [format "%-24s %.4f" setup_slack [worst_slack -max]]
puts $file [format "%-24s %.4f" setup_tns   [total_negative_slack -max]]
puts $file [format "%-24s %.4f" hold_slack  [worst_slack -min]]
puts $file [format "%-24s %.4f" hold_tns    [total_negative_slack -min]]
foreach side {max min} {
  lassign [register_figures $side] register_slack register_tns
  set name [expr {$side eq "max" ? "setup" : "hold"}]
  puts $file [format "%-24s %.4f" register_${name}_slack $register_slack]
  puts $file [format "%-24s %.4f" register_${name}_tns $register_tns]
}
puts $file [format "%-24s %d" unannotated_drivers $unloaded]
close $file

set rows {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set path [lindex [find_timing_paths $option $port -path_delay $side -group_path_count 1] 0]
    set slack($side) [expr {$path eq "" ? "none" : [format %.4f [sta::time_sta_ui [$path slack]]]}]
  }
  set clock [expr {[dict exists $port_clocks $name] ? [dict get $port_clocks $name] : "-"}]
  lappend rows [format "%-24s %-7s %-10s %10s %10s" $name [get_property $port direction] $clock $slack(max) $slack(min)]
}
set file [open $out/work/ipm_${view}_reference_slacks.txt w]
puts $file [join [lsort -dictionary $rows] \n]
close $file
puts "timing_model $view: [llength $rows] port slacks and the figures written for the read-back"
