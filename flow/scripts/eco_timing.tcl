# timing of the ECO round's database with extracted parasitics
# Extraction rewrites the wires of the database in memory, so this session writes no
# database.
read_db $::env(INPUT_DB)
set reports $::env(REPORTS_DIR)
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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/eco.spef
read_spef -corner slow $reports/eco.spef
read_spef -corner fast $reports/eco.spef
utl::report [format "extracted after the round: slow corner WNS %.1f ps, TNS %.1f ps, hold %.1f ps slow, %.1f ps fast" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end > $reports/eco_hold_endpoints.rpt
