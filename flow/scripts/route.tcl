read_db $::env(INPUT_DB)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* ICG*}
set reports $::env(REPORTS_DIR)

# routing layers
# M8 and M9 carry the chip grid. M1 holds only the cells' pins, so signals start on M2.
# Most pins are reached from M2 and M3, and crowding them slows detailed routing, so
# they keep about half their tracks free for pin access.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M6 0.2
set_global_routing_layer_adjustment M7 0.15

proc report_slack {label} {
  utl::report [format "%s: slow corner WNS %.1f ps, TNS %.1f ps, fast corner hold %.1f ps" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]
}

# scan enable tree
# Placement buffers scan_en as chains of up to a dozen buffers, which miss the enable's
# one-period bound by about 400 ps once routed. The chains are taken out, and the tree
# builder gives the enable a balanced tree as it does a clock. It runs here because the
# tree builder fails on a second run in one session.
set block [ord::get_db_block]
set scan_nets [list [[$block findBTerm scan_en] getNet]]
set scan_buffers {}
for {set index 0} {$index < [llength $scan_nets]} {incr index} {
  foreach iterm [[lindex $scan_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend scan_buffers [$inst getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend scan_nets [$output getNet]
      }
    }
  }
}
if {[llength $scan_buffers] > 0} {
  remove_buffers {*}$scan_buffers
}
clock_tree_synthesis \
  -clk_nets [[[$block findBTerm scan_en] getNet] getName] \
  -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -no_insertion_delay
detailed_placement

estimate_parasitics -placement
report_slack "scan enable tree"

# global route
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "global route"

# repair on global route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
global_connect

estimate_parasitics -global_routing
report_slack "repaired at global route"
report_design_area
check_placement -verbose

# antennas
# The technology LEF decides whether any layer has an antenna rule. ASAP7's has none,
# and its libraries have no diode cell.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
    incr antenna_layers
  }
}
if {$antenna_layers > 0} {
  set diodes {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        lappend diodes [$master getName]
      }
    }
  }
  if {[llength $diodes] == 0} {
    utl::error FLW 70 "$antenna_layers layers have antenna rules and no library has a diode cell"
  }
  repair_antennas [lindex $diodes 0] -iterations 5 -ratio_margin 20
  check_placement -verbose
} else {
  utl::report "no antenna rule in the technology, antenna repair skipped"
}

# detailed route
# In run 7 the router was down to its last 15 violations after four iterations and spent
# another hour of stubborn-tile passes on them, so it stops after 30.
detailed_route \
  -droute_end_iter 30 \
  -output_drc $reports/route_drc.rpt \
  -output_maze $reports/maze.log \
  -verbose 1
utl::report "detailed route: [drt::detailed_route_num_drvs] violations"

check_antennas -report_file $reports/antennas.rpt
report_design_area

write_db $::env(OUTPUT_DB)
