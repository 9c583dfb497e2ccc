read_db $::env(INPUT_DB)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# constraints
# Placement stops on a constraint that matches nothing or an endpoint that no constraint
# covers, since either hides a path from every later stage.
set reports $::env(REPORTS_DIR)
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].* not found\.$} $sdc_log]
if {[llength $unmatched] > 0} {
  utl::error FLW 30 "[llength $unmatched] constraints match nothing, first: [lindex $unmatched 0]"
}
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $reports/place_check_setup.rpt
if {[file size $reports/place_check_setup.rpt] > 0} {
  utl::error FLW 31 "unconstrained or unclocked paths, see $reports/place_check_setup.rpt"
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ties and ports
set tie_cells {}
foreach cell [get_cells -filter "ref_name =~ TIE*" *] {
  set lib_cell [get_lib_cells -of_objects $cell]
  dict set tie_cells [get_name $lib_cell] $lib_cell
}
dict for {name lib_cell} $tie_cells {
  set library [get_name [get_property $lib_cell library]]
  set port [expr {[string match TIEHI* $name] ? "H" : "L"}]
  repair_tie_fanout -separation 1.0 $library/$name/$port
}
buffer_ports

# global placement
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1

estimate_parasitics -placement
repair_design

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the new cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# reports
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
utl::report [format "slow corner: WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
utl::report [format "fast corner: worst hold slack %.1f ps" [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format end \
  > $reports/place_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -unique_paths_to_endpoint \
  -fields {slew capacitance fanout} > $reports/place_paths.rpt

write_db $::env(OUTPUT_DB)

# picture without the power grid
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -resolution 0.2 $reports/place.png
" false

# congestion from a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
gui::show "
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Instances/StdCells/*} visible false
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
  gui::set_heatmap Routing rebuild
  gui::fit
  save_image -resolution 0.2 $reports/place_congestion.png
" false
