read_db $::env(INPUT_DB)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set reports $::env(REPORTS_DIR)

# parasitics of the routed database, read by each corner on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/routed.spef
read_spef -corner slow $reports/routed.spef
read_spef -corner fast $reports/routed.spef

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

proc report_slack {label} {
  utl::report [format "%s: slow corner WNS %.1f ps, TNS %.1f ps, fast corner hold %.1f ps" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]
}
report_slack "routed database"

# What the round mends: the endpoints listed in ECO_HOLD_PINS get a delay cell each, and
# any other miss goes to the resizer.
set hold_pins {}
if {[info exists ::env(ECO_HOLD_PINS)]} {
  set hold_pins [get_pins $::env(ECO_HOLD_PINS)]
}
set setup_misses [expr {[sta::worst_slack -max -corner slow] < 0}]
set hold_misses [expr {[sta::worst_slack -min -corner fast] < 0}]

# input ports that reach a cell other than a buffer
# Placement buffers the inputs that have loads then, and the scan inputs get theirs only
# at stitching, where the first flop of a chain can sit on the port net directly.
set bare_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  if {[string match clk_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend bare_ports $bterm
      break
    }
  }
}
utl::report "[llength $bare_ports] input ports without a buffer"

if {[llength $hold_pins] == 0 && !$setup_misses && !$hold_misses && [llength $bare_ports] == 0} {
  utl::report "no violation and no listed endpoint, the database is written unchanged"
  write_db $::env(OUTPUT_DB)
  return
}

# cells before the edits
set before {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# edits
# Nets left alone keep their extracted parasitics, and the resizer estimates the ones
# that it changes.
global_route -start_incremental
foreach bterm $bare_ports {
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name eco_port_buffer -net_name eco_port_net
}
set index 0
foreach pin $hold_pins {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  incr index
}
if {$setup_misses} {
  repair_timing -setup -repair_tns 100 -verbose
}
if {$hold_misses} {
  repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -verbose
}

# legalization moves only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed or moved lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    foreach net [lindex $entry 2] {
      dict set touched $net 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::report "$rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# detailed route of the touched nets, fill
detailed_route \
  -output_drc $reports/eco_route_drc.rpt \
  -verbose 1
utl::report "detailed route: [drt::detailed_route_num_drvs] violations"
global_connect
check_placement -verbose
write_db $::env(OUTPUT_DB)
