# ============================================================================
# macros.tcl : SRAM placement from the data flow
# ============================================================================

# Every SRAM has its pins on the bottom edge, so R0 faces them south and MX
# faces them north. Positions are lower-left corners in microns, snapped to
# the site grid so that the rows are cut cleanly.

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc put_macro {inst x y orientation} {
  set x [expr {$::west + floor(($x - $::west) / 0.48 + 1e-6) * 0.48}]
  set y [expr {$::south + floor(($y - $::south) / 3.78 + 1e-6) * 3.78}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set core_box [[ord::get_db_block] getCoreArea]
set west  [expr {[$core_box xMin] / double($dbu)}]
set south [expr {[$core_box yMin] / double($dbu)}]
set east  [expr {[$core_box xMax] / double($dbu)}]
set north [expr {[$core_box yMax] / double($dbu)}]
set inner [expr {$half - $core_margin}]

# ----------------------------------------------------------------------------
# Context state strips
# ----------------------------------------------------------------------------
# Five strips against the north core edge, in pairs whose pins face a shared
# channel for the fit engine. The last strip faces the fit engine area below
# the stack. Back-to-back strips keep two halos between them. The fit engine
# joins the five state words, so its nets cross the stack from channel to
# channel. Against the west edge they could leave a channel only at its east
# end, and global route put 982 overflows over the strips (run r08), so a
# street is left between the stack and the west edge.
# Each shared channel carries the data, address and control nets of two
# strips out of its east mouth. At 100 um (60 um of rows between the halos)
# the r02 pass overflowed over the strips and in the channels, so the
# channels are 140 um.
set channel 140.0
set street  80.0
set back_to_back [expr {2.0 * $macro_halo}]
set y $north
set orientations {R0 MX R0 MX R0}
set gaps [list $channel $back_to_back $channel $back_to_back 0]
for {set index 0} {$index < 5} {incr index} {
  set inst [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist *context_state${index}*]
  lassign [macro_size $inst] w h
  set y [expr {$y - $h}]
  put_macro $inst [expr {$west + $street}] $y [lindex $orientations $index]

  # The next gap counts from the row-snapped position, which lies lower.
  set y [expr {[[$inst getBBox] yMin] / double($dbu) - [lindex $gaps $index]}]
}

# ----------------------------------------------------------------------------
# Fill pattern
# ----------------------------------------------------------------------------
# South-east quadrant near the east edge, under the strip that holds the
# sample FIFO, estimator and detector, with its pins facing that strip.
# Flush against the edge in run r10, it sent a 363 um net on a 1.4 mm
# detour round its west end, so it keeps a street to the edge.
set cluster 150.0
set inst [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist *fill_pattern*]
lassign [macro_size $inst] w h
put_macro $inst [expr {$east - $street - $w}] [expr {$inner - $cluster - $h}] MX

# ----------------------------------------------------------------------------
# Phase buffer
# ----------------------------------------------------------------------------
# Against the west edge below the notch level, with its pins facing the fit
# engine to the north. Every net between the fit engine in the arm and the
# front end to the south-east passes its east end. In run r10 that end
# stood 80 um from the inner corner and held half of the router's markers,
# so the macro is flush west and leaves about 350 um there.
set inst [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *phase_buffer*]
lassign [macro_size $inst] w h
put_macro $inst $west [expr {$inner - 60.0 - $h}] MX

# ----------------------------------------------------------------------------
# Result RAM
# ----------------------------------------------------------------------------
# Near the west edge, above the band along the south edge that holds the
# result FIFO, the readout and the AXI registers, with its pins facing it,
# and with a street to the edge as the fill pattern has.
set band 180.0
set inst [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *result_ram*]
put_macro $inst [expr {$west + $street}] [expr {$south + $band}] R0
