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
# Five strips against the north core edge, every one facing south. Each
# gap between strips is a routing channel for the pins of the strip above
# it, with two rows between the halos for the output buffers and tie
# cells, so that the state registers and the whole write-back arithmetic
# of the fit engine lie together under the stack. The covariance words
# (strips 0 to 2) are nearest to it, and strip 1 faces it directly. A
# street is left between the stack and the west edge, because against the
# edge the channels would open only to the east (run r08).
set street  80.0
set routing_channel 52.92
set y $north
foreach index {3 4 2 0 1} gap [list $routing_channel $routing_channel $routing_channel $routing_channel 0] {
  set inst [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist *context_state${index}*]
  lassign [macro_size $inst] w h
  set y [expr {$y - $h}]
  put_macro $inst [expr {$west + $street}] $y R0

  # The next gap counts from the row-snapped position, which lies lower.
  set y [expr {[[$inst getBBox] yMin] / double($dbu) - $gap}]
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
# Against the south edge of the south-east quarter, with its pins facing the
# front end that writes it. The fit engine, which reads it, fills the arm
# and the south-west quarter. In the middle of that area (runs r10 and r11)
# the macro split the fit engine, and its east end held the fullest gcells
# and half of the router's markers.
set inst [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *phase_buffer*]
lassign [macro_size $inst] w h
put_macro $inst [expr {$inner + 80.0}] $south MX

# ----------------------------------------------------------------------------
# Result RAM
# ----------------------------------------------------------------------------
# Near the west edge, above the band along the south edge that holds the
# result FIFO, the readout and the AXI registers, with its pins facing it,
# and with a street to the edge as the fill pattern has.
set band 180.0
set inst [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *result_ram*]
put_macro $inst [expr {$west + $street}] [expr {$south + $band}] R0
