# ============================================================================
# eco1_unblock.tcl : the clean placement's blockages off, after the hold rounds
# ============================================================================
# The edit stage's blockages over free sites under wires (eco1_clean.tcl)
# steer the new cells and the hold rounds' cells; they go once the rounds
# are done, so that fill covers those sites again. The stage then counts
# the cells that it added which lie on a site that a kept net's wire
# crosses: the changed nets have no wires by now, so the count is of cells
# whose pins the held route could not reach without moving another net.

source flow/settings.tcl
source eco/eco1_clean.tcl
set out $::env(ECO1_BACKEND)

read_db $out/eco_input.odb
set block [ord::get_db_block]

set file [open $out/eco1_blockages.txt]
set counts [dict create {*}[read $file]]
close $file

set height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getInstance] eq "NULL" && [$box yMax] - [$box yMin] == $height} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
set left [llength [$block getBlockages]]
if {$removed != [dict get $counts clean] || $left != [dict get $counts base]} {
  fail "removed $removed blockages of [dict get $counts clean], $left left against the base's [dict get $counts base]"
}

set file [open $out/eco1_base_cells.txt]
set base [dict create]
foreach name [split [read $file] \n] {
  dict set base $name 1
}
close $file
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $base [$inst getName]]} {
    lappend added $inst
  }
}
set under [clean_wired_cells $block $added]
puts "eco1 unblock: $removed blockages removed, [llength $added] cells added, [llength $under] of them on sites under kept wires"
set file [open $out/eco1_under_wires.txt w]
puts $file [join $under \n]
close $file
write_db $out/eco_input.odb
exit 0
