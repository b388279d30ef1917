# ============================================================================
# settings.tcl : kit paths and flow settings shared by every stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# The cells' Liberty is the platform's copy, which sign-off reads. The kit's
# own release of it has different tables, and repairs made against it did
# not hold at sign-off.
set kit          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef     $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef     $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib(slow)    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typical) $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast)    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

set sram_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
set sram_corner(slow)    slow_1p08V_125C
set sram_corner(typical) typ_1p20V_25C
set sram_corner(fast)    fast_1p32V_m55C

proc sram_lef {master} {
  return $::kit/sg13g2_sram/lef/$master.lef
}
proc sram_lib {master corner} {
  return $::kit/sg13g2_sram/lib/${master}_$::sram_corner($corner).lib
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The clock gates are instantiated by the RTL, never inferred.
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
}
set tie_high     {sg13g2_tiehi L_HI}
set tie_low      {sg13g2_tielo L_LO}
set abc_driver   sg13g2_buf_4
set abc_load_ff  6.0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site             CoreSite
set utilization      0.53
set core_margin      7.56
set macro_halo       20.0
set pin_layer_h      Metal3
set pin_layer_v      Metal2

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set route_layers     Metal2-Metal5
set top_signal_layer Metal5
set chip_layer       TopMetal2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density    0.60
set setup_margin        0.0
set setup_margin_second 0.1

# ----------------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------------
proc read_views {corner} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::sram_masters {
    read_lef [sram_lef $master]
  }
  read_liberty $::cell_lib($corner)
  foreach master $::sram_masters {
    read_liberty [sram_lib $master $corner]
  }
}

proc read_timing_views {corner} {
  read_liberty $::cell_lib($corner)
  foreach master $::sram_masters {
    read_liberty [sram_lib $master $corner]
  }
}

# A constraint that matches nothing only warns in OpenSTA, so every SDC is
# read through this check and the stage stops on such a warning. The
# analysis then takes the settings that sign-off times with.
proc read_constraints {sdc log} {
  tee -file $log [list read_sdc $sdc]
  set file [open $log]
  set text [read $file]
  close $file
  if {[regexp -line {^.*(not found|matched no|no .* match).*$} $text line]} {
    puts "error: $sdc: $line"
    exit 1
  }
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Estimates take the platform's layer values and the cut resistances of the
# technology LEF, which extraction also uses (the platform's script sets a
# tenth of them). Capacitance is scaled by corner as sign-off scales its
# extracted files, by the spread of the kit's other rule sets.
set rcx_rules $kit/../libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
array set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
array set capacitance_scale {slow 1.12 typical 1.0 fast 0.88}

# Calibration against extraction
# The factors scale the platform's values to match the extracted totals of
# run r10's routed database. Extraction gives 0.44 ohm/um on Metal2 to
# Metal5 and 0.18 to 0.21 fF/um, against 0.63 to 2.5 ohm/um and 0.09 to
# 0.18 fF/um from the platform. Global routing lays 25% more wire than the
# router, so its layer values are taken at 0.80 of the extracted ones for
# resistance and 0.87 for capacitance. Placement estimates count one via a
# pin, against 2.5 in the routed nets, so their resistance per um keeps the
# vias folded in.
#                       resistance  capacitance
array set layer_rc_scale {
  Metal1                {1.0        1.0}
  Metal2                {0.138      0.911}
  Metal3                {0.227      0.979}
  Metal4                {0.554      0.991}
  Metal5                {0.512      2.029}
}
array set wire_rc_scale {
  signal                {1.062      1.295}
  clock                 {0.845      1.209}
}

proc set_parasitic_model {corner} {
  set scale $::capacitance_scale($corner)
  set layers 0
  set file [open $::platform/setRC.tcl]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
      lassign $::layer_rc_scale($layer) ohms_scale farads_scale
      set_layer_rc -layer $layer -resistance [expr {$ohms * $ohms_scale}] \
        -capacitance [expr {$farads * $farads_scale * $scale}]
      incr layers
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
      lassign $::wire_rc_scale($kind) ohms_scale farads_scale
      set_wire_rc -$kind -resistance [expr {$ohms * $ohms_scale}] \
        -capacitance [expr {$farads * $farads_scale * $scale}]
    }
  }
  close $file
  if {$layers != 5} {
    fail "parasitic model: $layers layer values read from $::platform/setRC.tcl, expected 5"
  }
  foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    set_layer_rc -via $via -resistance [expr {$::cut_ohms($via) / 1000.0}]
  }
}

# Extraction fills the database only, so the timer reads its parasitics
# back from a file, scaled for the corner.
proc extract_routed_parasitics {spef} {
  foreach layer [array names ::cut_ohms] {
    [[ord::get_db_tech] findLayer $layer] setResistance $::cut_ohms($layer)
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
}

proc read_routed_parasitics {spef corner} {
  set scaled [file rootname $spef]_${corner}_[pid].spef
  exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $::capacitance_scale($corner) PF/" $spef > $scaled
  read_spef $scaled
  file delete $scaled
}

proc fail {message} {
  puts "error: $message"
  exit 1
}
