set database $::env(CHECK_DB)
if {![file readable $database]} {
  utl::error CHK 1 "no database $database"
}
read_db $database
set block [ord::get_db_block]

proc master_area {master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
}

# Standard cells are the core cells less taps, end caps, fill and decaps.
proc standard_cell {master} {
  return [expr {[$master getType] eq "CORE" && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# The resizer names its hold buffers hold1, hold2 and so on, with the path of the
# module that holds their load ahead of the name where it has one, and uses buffers or
# delay cells for them.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set tree_count 0
set misnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![standard_cell $master]} continue
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match clkbuf* [$inst getName]]} {
    incr tree_count
  }
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    } else {
      lappend misnamed "[$inst getName] ([$master getName])"
    }
  }
}

if {$cell_area == 0.0} {
  utl::error CHK 2 "$database holds no standard cells"
}
if {$tree_count == 0} {
  utl::error CHK 3 "$database has no clock tree (no clkbuf cell), so hold repair has not run"
}
if {[llength $misnamed] > 0} {
  utl::error CHK 4 "cells named as hold buffers that are not buffers: [lrange $misnamed 0 4]"
}

set share [expr {100.0 * $hold_area / $cell_area}]
utl::report [format "hold buffers: %d cells, %.1f um2 of %.1f um2 of standard cells" $hold_count $hold_area $cell_area]
puts [format "FIGURE hold_buffer_share_pct %.2f 10 %s" $share [expr {$share <= 10.0 ? "PASS" : "FAIL"}]]
if {$share > 10.0} {
  utl::error CHK 5 [format "hold buffers take %.2f%% of the standard-cell area, over 10%%" $share]
}
