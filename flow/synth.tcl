# ============================================================================
# synth.tcl : Yosys synthesis of ipm at the slow corner
# ============================================================================

yosys -import
source flow/settings.tcl
set out      $::env(FLOW_DIR)
set top      ipm
set contexts $::env(CONTEXTS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
read_liberty -lib -overwrite $cell_lib(slow)
foreach master $sram_masters {
  read_liberty -lib -overwrite [sram_lib $master slow]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_slang {*}$::env(RTL_FILES) --top $top -G CONTEXTS=$contexts
hierarchy -check -top $top

# Assertions are for simulation and formal checks only.
chformal -remove

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# The coarse steps of synth are listed here so that memory runs with
# -nowiden. Widening packs the stages of a register array into wide words,
# and the flip-flops then lose the RTL names that equivalence pairs them by.
synth -top $top -flatten -run :coarse
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
booth
alumacc
arith_tree
share
opt
memory -nomap -nowiden
opt_clean
synth -top $top -flatten -noabc -booth -arith_tree -extra-map +/choices/kogge-stone.v -run fine:
opt -fast -purge

# Name every flip-flop after the register it holds, so that equivalence and
# the constraints find it by its RTL name.
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use
opt
setundef -zero

# ABC runs the area script, which maps for delay, but without its buffering
# step, because repair_design buffers the high-fanout nets after placement.
set abc_script {+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c}
set abc_constraints $out/abc.constr
set file [open $abc_constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file
abc -script $abc_script -liberty $cell_lib(slow) {*}$dont_use \
  -constr $abc_constraints -D [expr {round($::env(PERIOD_NS) * 1000)}]

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat -liberty $cell_lib(slow)
tee -q -o $out/synth_stat.json stat -json -liberty $cell_lib(slow)

write_verilog -noexpr -noattr -nohex -nodec $out/synth.v

# ----------------------------------------------------------------------------
# Cell count
# ----------------------------------------------------------------------------
set file [open $out/synth_stat.json]
set stat [read $file]
close $file
regexp {"num_cells":\s+(\d+)} $stat -> cells
regexp {"area":\s+([0-9.]+)} $stat -> area
set file [open $out/synth_cells.txt w]
puts $file "cells      $cells"
puts $file "area_um2   $area"
puts $file "contexts   $contexts"
close $file
puts "synthesis: $cells cells, $area um2 of standard cells, CONTEXTS $contexts"
