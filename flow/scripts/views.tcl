# Each session loads one corner only. With both loaded, the fast model takes the slow
# corner's clock-to-output and hides hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set design interference_scanner

read_db $::env(INPUT_DB)
set libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}

# parasitics of this corner
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# constraints without driving cells
# The timing model would count the driving cell of the clock port into every arc, so
# the functional constraints are read without set_driving_cell.
set channel [open $::env(SDC_FILE)]
set constraints [read $channel]
close $channel
set undriven [file join $views ${design}_${corner}_model.sdc]
set channel [open $undriven w]
puts -nonewline $channel [regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {}]
close $channel
set ::clock_tree_built 1
read_sdc $undriven

# timing model
# The clock latency inside the block stays in the arcs, and the source latency is the
# integrator's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
utl::report [format "%s corner: WNS %.1f ps, worst hold slack %.1f ps" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# abstract and netlist, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/$design.v
}
