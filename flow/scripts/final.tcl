read_db $::env(INPUT_DB)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# fill
# Plain fillers fill every gap in the rows, each beside cells of its own threshold
# voltage. Decaps stay out, because their M1 can come too close to the routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# supplies of every cell
# global_connect skips cells marked dont_touch, as the clock-tree stage marks its
# buffers, and the trial database of run 7 had 3,164 supply pins on no net. The mark is
# lifted for the connection and set again.
set untouched {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  utl::error FLW 80 "$unconnected supply pins on no net after global_connect"
}
utl::report "supplies: [llength $untouched] dont_touch cells connected, no supply pin left open"

# final checks
check_placement -verbose
check_antennas -report_file $reports/antennas.rpt
# The router's own count of violations stands in the routing stage's route_drc.rpt.
# drt::check_drc is not run here: on this design it took 41 GB with four threads.
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

# database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(OUTPUT_NETLIST)

# parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves both corners. Each corner
# reads it on its own, since a single read leaves the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
read_spef -corner slow $::env(OUTPUT_SPEF)
read_spef -corner fast $::env(OUTPUT_SPEF)

# timing with extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
utl::report [format "slow corner: WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
utl::report [format "fast corner: worst hold slack %.1f ps" [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format end \
  > $reports/final_endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format end \
  > $reports/final_hold_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -unique_paths_to_endpoint \
  -fields {slew capacitance fanout} > $reports/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt

# static drop
# M8 and M9 have no resistance in the platform, which stops the grid analysis. They get
# the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -corner slow -error_file $reports/ir_vdd.rpt
analyze_power_grid -net VSS -corner slow -error_file $reports/ir_vss.rpt
