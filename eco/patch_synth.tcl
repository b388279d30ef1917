# ============================================================================
# patch_synth.tcl : maps the ECO 1 select logic onto the kit's cells
# ============================================================================

yosys -import
source flow/settings.tcl
set out $::env(ECO1_DIR)

read_liberty -lib -overwrite $cell_lib(slow)
read_slang eco/ipm_eco1_patch.sv --top ipm_eco1_patch
hierarchy -check -top ipm_eco1_patch
synth -top ipm_eco1_patch -flatten

# Mapping
# The flow's cell list, with ABC mapping for area. The patch sits on paths
# with room to spare, and the delay script gave 190 cells against 135.
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
set abc_script {+strash;dch;map,-a;topo}
set abc_constraints $out/patch_abc.constr
set file [open $abc_constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file
abc -script $abc_script -liberty $cell_lib(slow) {*}$dont_use -constr $abc_constraints -D 8005
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

tee -o $out/patch_check.txt check -assert -mapped
tee -o $out/patch_stat.txt stat -liberty $cell_lib(slow)
write_json $out/patch.json
write_verilog -noexpr -noattr $out/patch.v
