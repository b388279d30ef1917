# ============================================================================
# finish.tcl : final database, netlist, DEF and abstract
# ============================================================================

source flow/settings.tcl
set out $::env(BACKEND_DIR)

read_db $out/eco.odb
read_timing_views slow
set_parasitic_model slow
set clock_tree_built 1
read_constraints constraints/ipm_func.sdc $out/finish_sdc.log

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
# Fill went in ahead of detailed routing. Rows left open by any later edit
# are filled here, with plain fill only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# Verilog keeps nets and instances in one name space, and the tree stage
# gives a buffer's output net the buffer's own name (aclk_tap_all), which
# stopped Yosys on the netlist. Such a net takes a suffix here, which
# changes no wire.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_net
  if {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    fail "net $name can't take the name $new_name"
  }
  $net rename $new_name
  incr renamed
}
puts "finish: $renamed nets renamed away from instance names"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_db $out/final.odb
write_def $out/final.def

set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $out/final.v
write_abstract_lef -bloat_occupied_layers $out/ipm.lef
