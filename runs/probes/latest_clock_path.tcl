# latest clk_core sink at the slow corner and its clock path, stage by stage
read_db $::env(PROBE_DB)
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set routed 0
if {[info exists ::env(PROBE_SPEF)]} {
  read_spef $::env(PROBE_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
sta::worst_slack -max
proc arr {pin} { set v [get_property $pin arrival_max_rise]; if {[regexp {INV} [get_full_name $pin]]} {}; if {![string is double -strict $v]} {return -1}; return $v }
set sinks {}
foreach pat {SDFH* DFF*} {
  foreach c [get_cells -hierarchical -filter "ref_name =~ $pat" *] {
    set p [get_pins [get_full_name $c]/CLK]
    set cl [get_property $p clocks]
    if {[llength $cl] == 1 && [get_name $cl] eq "clk_core"} { lappend sinks [list [arr $p] [get_full_name $p]] }
  }
}
set sinks [lsort -real -decreasing -index 0 $sinks]
set values [lmap s $sinks {lindex $s 0}]
puts [format "flops %d: %.1f to %.1f ps" [llength $values] [lindex $values end] [lindex $values 0]]
set macros {}
foreach c [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] { lappend macros [arr [get_pins [get_full_name $c]/clk]] }
if {[llength $macros]} { puts [format "macros %d: %.1f to %.1f ps" [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]] }
set count [expr {[info exists ::env(PROBE_COUNT)] ? $::env(PROBE_COUNT) : 3}]
set shown {}
foreach s $sinks {
  if {$count <= 0} break
  lassign $s value name
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  # path from the port
  set stages {}
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver $it } }
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend stages [list [$inst getName] [[$inst getMaster] getName] [arr [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]]]
    set input ""
    foreach it [$inst getITerms] {
      if {[$it isInputSignal] && [$it getNet] ne "NULL" && [[$it getMTerm] getName] in {A CLK}} { set input $it }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  set key [lindex [lindex $stages 1] 0]
  if {[dict exists $shown $key]} continue
  dict set shown $key 1
  incr count -1
  puts [format "sink %s at %.1f ps" $name $value]
  set previous 0.0
  foreach stage [lreverse $stages] {
    lassign $stage inst master a
    puts [format "  %7.1f  +%5.1f  %-22s %s" $a [expr {$a - $previous}] $master $inst]
    set previous $a
  }
  puts [format "  %7.1f  +%5.1f  sink" $value [expr {$value - $previous}]]
}
