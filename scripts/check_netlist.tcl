# ============================================================================
# check_netlist.tcl : hand-off netlist linked and counted in OpenROAD
# ============================================================================

source flow/settings.tcl
set netlist $::env(NETLIST)
set with_supplies [expr {[info exists ::env(SUPPLIES)] && $::env(SUPPLIES) eq "1"}]
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "netlist: pass: $text"
  } else {
    puts "netlist: FAIL: $text"
    incr ::failures
  }
}

read_views slow
read_verilog $netlist
link_design ipm
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Expected contents
# ----------------------------------------------------------------------------
set file [open $::env(COUNTS)]
set expected [dict create]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set expected {*}$line
  }
}
close $file
if {![dict exists $expected signal_ports]} {
  puts "netlist: FAIL: $::env(COUNTS) holds no port count"
  exit 1
}

# ----------------------------------------------------------------------------
# Ports and instances
# ----------------------------------------------------------------------------
set signal_ports 0
set supply_ports 0
foreach term [$block getBTerms] {
  if {[$term getName] in {VDD VSS}} {
    incr supply_ports
  } else {
    incr signal_ports
  }
}
set supply_expected [expr {$with_supplies ? [dict get $expected supply_ports] : 0}]
verdict [expr {$signal_ports == [dict get $expected signal_ports] && $supply_ports == $supply_expected}] \
  "$signal_ports signal and $supply_ports supply ports, expected [dict get $expected signal_ports] and $supply_expected"

set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set differing 0
foreach name [lsort -unique [concat [dict keys $counts] [dict keys $expected]]] {
  if {$name in {signal_ports supply_ports}} {
    continue
  }
  set found [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  set wanted [expr {[dict exists $expected $name] ? [dict get $expected $name] : 0}]
  if {$found != $wanted} {
    puts "netlist: $name: $found instances, database $wanted"
    incr differing
  }
}
verdict [expr {$differing == 0}] "[llength [$block getInsts]] instances of [dict size $counts] masters, $differing masters differing from the database"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# OpenSTA's cells have no supply ports, so link_design leaves the supply pins
# open and warns once for each (STA-0201). The connections are read from the
# netlist text instead: every supply pin of every instance on VDD or VSS.
if {$with_supplies} {
  set supplies [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} {
          dict set supplies [$master getName] [$mterm getName] [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        }
      }
    }
  }

  set file [open $netlist]
  set text [read $file]
  close $file
  set supplied [dict create]
  set wrong 0
  foreach statement [split [string map [list ";\n" \x00] $text] \x00] {
    if {![regexp {^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> cell body]
        || ![dict exists $supplies $cell]} {
      continue
    }
    set pins [dict get $supplies $cell]
    set seen 0
    foreach {match pin net} [regexp -all -inline {\.(\\\S+|\w+)\s*\(\s*([^()\s]*)\s*\)} $body] {
      set pin [string trimleft $pin \\]
      if {[dict exists $pins $pin]} {
        if {$net eq [dict get $pins $pin]} {
          incr seen
        } else {
          incr wrong
        }
      }
    }
    if {$seen == [dict size $pins]} {
      dict incr supplied $cell
    }
  }
  set short 0
  set total 0
  dict for {name count} $counts {
    if {![dict exists $supplies $name]} {
      continue
    }
    incr total $count
    set found [expr {[dict exists $supplied $name] ? [dict get $supplied $name] : 0}]
    if {$found != $count} {
      puts "netlist: $name: [expr {$count - $found}] of $count instances without every supply pin"
      incr short
    }
  }
  verdict [expr {$short == 0 && $wrong == 0 && $total > 0}] \
    "$total instances with supply pins, every one on VDD and VSS in the text: [expr {$short == 0 ? "yes" : "no"}], $wrong pins on another net"
}

if {$failures} {
  puts "netlist: $failures failures"
  exit 1
}
puts "netlist: $netlist links and matches the database"
