# ============================================================================
# hold_table.tcl : hold-cell area tables for the datasheet
# ============================================================================

set database $::env(DATABASE)
set out      $::env(HANDOFF_DIR)
set run      $::env(HANDOFF_RUN)
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set budget_pct 8.0
set modes   {func shift}
set corners {fast typical slow}
set rounds  [lmap round $::env(HOLD_ROUNDS) {string map {: " "} $round}]

# ----------------------------------------------------------------------------
# Hold cells by round
# ----------------------------------------------------------------------------
# Hold repair renames every cell that it adds hold_MODE_CORNER_N, so a cell
# belongs to the round that inserted it. Standard-cell area leaves out
# macros, fill and decap, as the hold-cell check does.
foreach mode $modes {
  foreach corner $corners {
    set count($mode,$corner) 0
    set area($mode,$corner)  0.0
  }
}
set cell_area 0.0
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
    continue
  }
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $size}]
  if {![string match hold_* [$inst getName]]} {
    continue
  }
  if {![regexp {^hold_([a-z]+)_([a-z]+)_\d+$} [$inst getName] -> mode corner] || ![info exists count($mode,$corner)]} {
    puts "hold_table: FAIL: [$inst getName] names no known mode and corner"
    exit 1
  }
  incr count($mode,$corner)
  set area($mode,$corner) [expr {$area($mode,$corner) + $size}]
  dict incr masters $name
  dict set master_area $name $size
}
if {$cell_area <= 0.0} {
  puts "hold_table: FAIL: no standard cells in $database"
  exit 1
}

# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------
proc total {pairs} {
  set cells 0
  set sum 0.0
  foreach pair $pairs {
    incr cells $::count($pair)
    set sum [expr {$sum + $::area($pair)}]
  }
  return [list $cells $sum]
}

set rows {}
foreach mode $modes {
  foreach corner $corners {
    lappend rows [list $mode $corner {*}[total [list $mode,$corner]]]
  }
  lappend rows [list $mode "all corners" {*}[total [lmap corner $corners {list $mode,$corner}]]]
}
foreach corner $corners {
  lappend rows [list "both" $corner {*}[total [lmap mode $modes {list $mode,$corner}]]]
}
set all [total [concat {*}[lmap mode $modes {lmap corner $corners {list $mode,$corner}}]]]
lappend rows [list "both" "all corners" {*}$all]
set share [expr {100.0 * [lindex $all 1] / $cell_area}]
set verdict [expr {$share < $budget_pct ? "met" : "missed"}]

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
proc thousands {value} {
  regsub -all {\d(?=(\d{3})+$)} $value {&,} value
  return $value
}

proc rst_table {columns rows} {
  set widths {}
  set index 0
  foreach column $columns {
    set width [string length $column]
    foreach row $rows {
      set width [expr {max($width, [string length [lindex $row $index]])}]
    }
    lappend widths $width
    incr index
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list $rule]
  lappend lines [join [lmap column $columns width $widths {format %-*s $width $column}] " "]
  lappend lines $rule
  foreach row $rows {
    lappend lines [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] " "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

proc markdown_table {columns rows} {
  set lines [list "| [join $columns { | }] |" "|[join [lmap column $columns {string cat ---}] |]|"]
  foreach row $rows {
    lappend lines "| [join $row { | }] |"
  }
  return [join $lines \n]
}

set columns {Mode Corner Cells "Area (um2)" "Share (%)"}
set body [lmap row $rows {
  lassign $row mode corner cells sum
  list $mode $corner [thousands $cells] [thousands [format %.0f $sum]] [format %.2f [expr {100.0 * $sum / $cell_area}]]
}]
set master_columns {Cell Count "Area (um2)"}
set master_body [lmap name [lsort [dict keys $masters]] {
  list $name [thousands [dict get $masters $name]] [thousands [format %.0f [expr {[dict get $masters $name] * [dict get $master_area $name]}]]]
}]

set source "[file tail $database] of run $run"
set order [join [lmap round $rounds {join $round " "}] ", "]
set rule "Each cell is counted once, under the hold repair round that inserted\
it. The rounds ran one after another in the order $order, so a later round\
added cells only where the earlier ones had left hold missed at its own mode\
and corner. Every cell is counted at the area of its cell in the final database."
set summary [format "The cells inserted for hold take %s um2 of %s um2 of standard-cell area (%.2f%%), against a budget of %.0f%%, which is %s." \
  [thousands [format %.0f [lindex $all 1]]] [thousands [format %.0f $cell_area]] $share $budget_pct $verdict]

set file [open $out/hold_cells.rst w]
puts $file ".. Generated by scripts/hold_table.tcl from $source. Do not edit."
puts $file ""
puts $file $rule
puts $file $summary
puts $file ""
puts $file [rst_table $columns $body]
puts $file ""
puts $file [rst_table $master_columns $master_body]
close $file

set file [open $out/hold_cells.md w]
puts $file "<!-- Generated by scripts/hold_table.tcl from $source. Do not edit. -->"
puts $file ""
puts $file [markdown_table $columns $body]
close $file

puts [format "hold_table: %d hold cells, %.1f um2, %.2f%% of %.1f um2 standard-cell area, budget %.0f%% %s" \
  [lindex $all 0] [lindex $all 1] $share $cell_area $budget_pct $verdict]
puts "hold_table: $out/hold_cells.rst and $out/hold_cells.md"
