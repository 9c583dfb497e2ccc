set database $::env(CHECK_DB)
if {![file readable $database]} {
  utl::error CHK 11 "no database $database"
}
read_db $database

# cells by threshold voltage, taps, end caps, fill and decaps aside
set counts {}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> threshold]} {
    dict incr counts $threshold
  } else {
    lappend unknown $name
  }
}
if {[llength $unknown] > 0} {
  utl::error CHK 12 "[llength $unknown] cells of no ASAP7 threshold, first: [lindex $unknown 0]"
}
set total [tcl::mathop::+ 0 {*}[dict values $counts]]
if {$total == 0} {
  utl::error CHK 13 "$database holds no standard cells"
}

set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / $total}]
utl::report "cells by threshold: [lsort -stride 2 $counts]"
puts [format "FIGURE slvt_share_pct %.2f 25 %s" $share [expr {$share <= 25.0 ? "PASS" : "FAIL"}]]
if {$share > 25.0} {
  utl::error CHK 14 [format "SLVT cells are %.2f%% of %d cells, over 25%%" $share $total]
}
