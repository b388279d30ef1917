# ============================================================================
# register_activity.tcl : register groups and their enables, as Yosys sees them
# ============================================================================

yosys -import
source flow/settings.tcl
set out $::env(ACTIVITY_DIR)
set top ipm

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
read_slang {*}$::env(RTL_FILES) --top $top -G CONTEXTS=$::env(CONTEXTS)
hierarchy -check -top $top
chformal -remove
yosys proc

# Register arrays to flip-flop words
memory -nomap -nowiden
memory_map

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------
# opt_dff splits a register by enable into cells with new names, so the RTL
# name is first copied into an attribute, which the new cells keep.
set flip_flops [tee -q -s result.string select -list {t:$*ff*}]
set named 0
foreach line [split $flip_flops "\n"] {
  set cell [string range $line [string length $top/] end]
  if {[regexp {^\$driver\$(.+)$} $cell -> register] ||
      [regexp {^\$memory\\(.+)\$[0-9]+$} $cell -> register]} {
    rtlil::set_attr -string $top $cell register $register
    incr named
  } elseif {$cell ne ""} {
    error "flip-flop $cell has no register name"
  }
}
puts "register_activity: $named flip-flop cells named"

# ----------------------------------------------------------------------------
# Enables
# ----------------------------------------------------------------------------
flatten

# memory_map decodes constant write addresses into enables, which opt_expr
# folds, so that an array written every cycle shows no enable.
opt_expr
opt_clean
opt_dff
opt_clean
tee -o $out/flip_flops.txt stat

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Internal names are kept, because the monitor refers to the enable nets by
# the names in the JSON view. Verilog has no form of its own for $bwmux.
bwmuxmap
write_json $out/registers.json
write_verilog -norename -noattr $out/netlist.v
