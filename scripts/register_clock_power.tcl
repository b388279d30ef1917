# ============================================================================
# register_clock_power.tcl : each flip-flop's power and its leaf's share
# ============================================================================

set database $::env(DATABASE)
set table    $::env(POWER_TABLE)
set report   $::env(REGISTER_POWER)

read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
set power [dict create]
set handle [open $table r]
gets $handle header
if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
  error "register_clock_power: $table has an unknown header: $header"
}
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 6} {
    error "register_clock_power: unparsed line in $table: $line"
  }
  dict set power [lindex $fields 0] [lindex $fields 5]
}
close $handle

proc watts {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $::power $name]} {
    error "register_clock_power: no power for $name"
  }
  return [dict get $::power $name]
}

# ----------------------------------------------------------------------------
# Flip-flops and their leaves
# ----------------------------------------------------------------------------
# The leaf is the buffer or gate that drives a flip-flop's clock pin. Its
# power includes the switching of the leaf net, flip-flop clock pins
# included, and is shared equally among the leaf's flip-flops.
set handle [open $report w]
puts $handle [join {register master register_w leaf leaf_master leaf_w leaf_registers} "\t"]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdf* $master]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [$clock getFirstOutput] eq "NULL"} {
    error "register_clock_power: [$inst getName] has no driven clock"
  }
  set leaf [[$clock getFirstOutput] getInst]
  set registers 0
  foreach iterm [$clock getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  puts $handle [join [list [string map {\\ {}} [$inst getName]] $master [watts $inst] \
    [$leaf getName] [[$leaf getMaster] getName] [watts $leaf] $registers] "\t"]
  incr count
}
close $handle
puts "register_clock_power: $count flip-flops written to $report"
