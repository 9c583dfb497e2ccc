read_db $::env(ODB)

proc count {insts} {
  set figures [dict create cells 0 flops 0 gates 0 buffers 0 macros 0 area 0.0 L 0 R 0 SL 0]
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr figures macros
      continue
    }
    set name [$master getName]
    dict incr figures cells
    dict set figures area [expr {[dict get $figures area] + [$master getWidth] * [$master getHeight] / 1e6}]
    regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt
    dict incr figures $vt
    switch -glob $name {
      DFF* - SDF* { dict incr figures flops }
      ICG* { dict incr figures gates }
      BUF* - INV* - HB* { dict incr figures buffers }
    }
  }
  return $figures
}

proc row {name figures} {
  puts [format "%-28s %8d %7d %6d %8d %7d %10.1f" $name \
    [dict get $figures cells] [dict get $figures flops] [dict get $figures gates] \
    [dict get $figures buffers] [dict get $figures macros] [dict get $figures area]]
}

# Cells carry the instance path of their unit, as synthesis kept the hierarchy.
set insts [[ord::get_db_block] getInsts]
foreach inst $insts {
  set path [split [string map {\\ {}} [$inst getName]] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
  dict lappend units $unit $inst
}

# by unit
puts [format "%-28s %8s %7s %6s %8s %7s %10s" unit cells flops gates buffers macros area_um2]
foreach unit [lsort [dict keys $units]] {
  row $unit [count [dict get $units $unit]]
  regsub {^g_[a-z_]+\[[0-9]+\]\.} $unit {} kind
  dict lappend kinds $kind {*}[dict get $units $unit]
  dict incr copies $kind
}

# by kind of unit
puts ""
foreach kind [lsort [dict keys $kinds]] {
  row "$kind x[dict get $copies $kind]" [count [dict get $kinds $kind]]
}

# whole block
puts ""
set total [count $insts]
row total $total
puts [format "threshold voltage: LVT %d, RVT %d, SLVT %d (%.1f%% of cells)" \
  [dict get $total L] [dict get $total R] [dict get $total SL] \
  [expr {100.0 * [dict get $total SL] / [dict get $total cells]}]]
