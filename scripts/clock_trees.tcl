# ============================================================================
# clock_trees.tcl : skew, insertion and SRAM clock offset per tree
# ============================================================================

source flow/settings.tcl
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

read_db $::env(DATABASE)
read_timing_views $corner
set_parasitic_model $corner
set clock_tree_built 1
read_constraints constraints/ipm_$mode.sdc $::env(BACKEND_DIR)/clock_trees_${mode}_${corner}_sdc.log

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set max_skew      0.60
set max_insertion 2.70
set sram_offset   {0.20 0.40}

# Port budgets and the hand-off Liberty count from each domain's mean
# flip-flop arrival at the slow corner, so it stays within max_mean_shift
# of release 1.2's (run r23, extracted).
set max_mean_shift 0.20
set release_means {
  func  {bclk 1.941 aclk 1.193 adc_clk 1.124 dclk 0.846}
  shift {bclk 1.960 aclk 1.884 adc_clk 2.024 dclk 1.982}
}
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "clock_trees $::mode $::corner: pass: $text"
  } else {
    puts "clock_trees $::mode $::corner: FAIL: $text"
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extracted from the routed wires. PARASITICS=placement reads an unrouted
# database with estimated wires instead, and says so in every line.
set source extracted
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
  set source estimated
  estimate_parasitics -placement
} else {
  # Extraction fills the database only, so the timer reads its parasitics
  # back from a file.
  set spef $::env(BACKEND_DIR)/clock_trees_${mode}_${corner}.spef
  extract_routed_parasitics $spef
  read_routed_parasitics $spef $corner

  # Unused inputs and the tree's dummy loads drive nets without loads and
  # without wires, so only drivers with loads must be annotated.
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  set block [ord::get_db_block]
  set missing ""
  set names [regexp -all -inline -line {^ \S+$} $annotation]
  if {[regexp {Found (\d+) unannotated drivers} $annotation -> count]
      && [regexp {Found 0 partially unannotated drivers} $annotation]
      && $count == [llength $names]} {
    set missing 0
    foreach name $names {
      set name  [string map {\\ ""} [string trim $name]]
      set parts [split $name /]
      if {[llength $parts] == 1} {
        set term [$block findBTerm $name]
        set own  1
      } else {
        set inst [$block findInst [join [lrange $parts 0 end-1] /]]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [lindex $parts end]]}]
        set own  0
      }
      if {$term eq "NULL"} {
        incr missing
        continue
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
        incr missing
      }
    }
  }
  if {$missing eq "" || $missing > 0} {
    puts "clock_trees $mode $corner: FAIL: extraction left drivers unannotated"
    puts $annotation
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# An arrival is the midpoint of the early and late rising arrival, so the
# SDC's 5% derates do not count as skew.
proc arrival {pin} {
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

# Sinks and tree pins below one root mux, through buffers and clock gates.
# A sink below a clock gate is listed as gated too.
proc walk_tree {root_net} {
  set sinks {}
  set gated {}
  set macros {}
  set tree_pins {}
  set queue [list [list $root_net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net below_gate
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend tree_pins $name
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend macros $name
      } elseif {[string match sg13g2_sdf* [$master getName]]} {
        lappend sinks $name
        if {$below_gate} {
          lappend gated $name
        }
      } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_slgcp* [$master getName]]} {
        set next [expr {$below_gate || [string match sg13g2_slgcp* [$master getName]]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $next]
          }
        }
      }
    }
  }
  return [list $sinks $macros [lsort -unique $tree_pins] $gated]
}

sta::worst_slack_cmd max
set block [ord::get_db_block]
set top [sta::top_instance]
set roots {
  bclk    u_bclk_mux.root_mux
  aclk    u_aclk_mux.root_mux
  adc_clk u_adc_clk_mux.root_mux
  dclk    u_dclk_mux.root_mux
}

# ----------------------------------------------------------------------------
# Skew and insertion per tree
# ----------------------------------------------------------------------------
# Insertion counts from the clock port of the mode, so in shift mode it holds
# the scan_clk distribution and the balancing cells as well.
set tree_means {}
dict for {tree mux} $roots {
  lassign [walk_tree [[[$block findInst $mux] findITerm X] getNet]] sinks macros tree_pins($tree) gated
  set port [expr {$mode eq "shift" ? "scan_clk" : $tree}]
  set port_time [arrival [$top find_pin $port]]
  if {$port_time eq "" || ![llength $sinks]} {
    verdict 0 "$tree tree has no timed clock from $port"
    continue
  }
  set times {}
  foreach name [concat $sinks $macros] {
    set time [arrival [get_pins $name]]
    if {$time eq ""} {
      verdict 0 "$name has no clock arrival"
      continue
    }
    lappend times [expr {$time - $port_time}]
    set sink_time($name) $time
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  dict set tree_means $tree [mean $times]

  # Gated and ungated flip-flops apart
  set gated_times {}
  set free_times {}
  foreach name $sinks {
    if {![info exists sink_time($name)]} {
      continue
    }
    if {$name in $gated} {
      lappend gated_times [expr {$sink_time($name) - $port_time}]
    } else {
      lappend free_times [expr {$sink_time($name) - $port_time}]
    }
  }
  set register_mean [mean [concat $gated_times $free_times]]
  foreach {kind values} [list gated $gated_times ungated $free_times] {
    if {[llength $values]} {
      puts [format "clock_trees %s %s: note: %-8s %-8s %5d flip-flops from %.3f to %.3f ns, mean %.3f, %s" \
        $mode $corner $tree $kind [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [mean $values] $source]
    } else {
      puts [format "clock_trees %s %s: note: %-8s %-8s     0 flip-flops" $mode $corner $tree $kind]
    }
  }
  if {$corner eq "slow"} {
    set reference [dict get $release_means $mode $tree]
    verdict [expr {abs($register_mean - $reference) <= $max_mean_shift}] [format \
      "%-8s mean flip-flop arrival %.3f ns, release 1.2 %.3f, within %.2f, %s" \
      $tree $register_mean $reference $max_mean_shift $source]
  }
  verdict [expr {$high - $low <= $max_skew}] [format "%-8s skew %.3f ns over %d sinks (%d SRAM), limit %.2f, %s" \
    $tree [expr {$high - $low}] [llength $times] [llength $macros] $max_skew $source]
  verdict [expr {$high <= $max_insertion}] [format "%-8s insertion %.3f ns (earliest %.3f), limit %.2f, %s" \
    $tree $high $low $max_insertion $source]
  set tree_macros($tree) $macros
}
set hung {}
foreach tree [array names tree_macros] {
  lappend hung {*}$tree_macros($tree)
}
set loose 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin {A_CLK B_CLK} {
      if {[$inst findITerm $pin] ne "NULL" && "[$inst getName]/$pin" ni $hung} {
        puts "clock_trees $mode $corner: [$inst getName]/$pin is on no clock tree"
        incr loose
      }
    }
  }
}
verdict [expr {$loose == 0}] "[llength $hung] SRAM clock pins on the trees, $loose on none"

if {$mode eq "shift"} {
  set means [dict values $tree_means]
  puts [format "clock_trees %s %s: note: tree mean arrivals %s, spread %.3f ns" $mode $corner \
    [join [lmap {tree time} $tree_means {format "%s %.3f" $tree $time}] ", "] \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
}

# ----------------------------------------------------------------------------
# SRAM clock offset
# ----------------------------------------------------------------------------
# The offset is the mean clock arrival at the flip-flops that feed an SRAM
# port minus the arrival at its clock pin. It must be positive at every
# corner and near 0.3 ns at the slow corner.
foreach tree [array names tree_macros] {
  foreach name $tree_macros($tree) {
    lassign [split $name /] macro clock_pin
    set port [string index $clock_pin 0]
    set data_pins {}
    foreach pin [get_pins $macro/${port}_*] {
      set pin_name [get_property $pin lib_pin_name]
      if {[string match *BIST* $pin_name] || [string match *CLK $pin_name] || [get_property $pin direction] ne "input"} {
        continue
      }
      lappend data_pins $pin
    }
    set feeders {}
    foreach startpoint [get_fanin -to $data_pins -flat -startpoints_only] {
      set cell [$startpoint instance]
      if {[catch {sta::sta_to_db_inst $cell} inst] || $inst eq "NULL"
          || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
      }
      set time [arrival [$cell find_pin CLK]]
      if {$time ne ""} {
        lappend feeders $time
      }
    }
    if {![llength $feeders]} {
      verdict 0 "$name has no timed flip-flop feeding it"
      continue
    }
    set offset [expr {[mean $feeders] - $sink_time($name)}]
    if {$corner eq "slow"} {
      set ok [expr {$offset >= [lindex $sram_offset 0] && $offset <= [lindex $sram_offset 1]}]
      set rule "[lindex $sram_offset 0] to [lindex $sram_offset 1]"
    } else {
      set ok [expr {$offset > 0.0}]
      set rule "above 0"
    }
    verdict $ok [format "%-46s offset %.3f ns ahead of %d feeding flip-flops, %s, %s" $name $offset [llength $feeders] $rule $source]
  }
}

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------
# Read only where the mode's SDC sets a clock-path transition limit.
set file [open constraints/ipm_$mode.sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s.*-clock_path} $text -> slew_limit]
    || [regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $text -> slew_limit]} {
  set over 0
  set count 0
  set worst 0.0
  foreach tree [array names tree_pins] {
    foreach name $tree_pins($tree) {
      set pin [get_pins $name]
      set slew [expr {[get_property $pin slew_max] / 1.0}]
      set worst [expr {max($worst, $slew)}]
      incr count
      if {$slew > $slew_limit} {
        puts [format "clock_trees %s %s: slew %.3f ns at %s" $mode $corner $slew $name]
        incr over
      }
    }
  }
  verdict [expr {$over == 0}] [format "clock-path slew worst %.3f ns over %d pins, limit %.3f, %s" $worst $count $slew_limit $source]
} else {
  puts "clock_trees $mode $corner: note: the SDC sets no clock-path slew limit, so slew is not read"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "clock_trees $mode $corner: $failures failures"
  exit 1
}
puts "clock_trees $mode $corner: all targets met"
