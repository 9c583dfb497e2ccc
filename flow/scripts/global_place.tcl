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
# The same gate as the placement stage: a constraint that matches nothing or an endpoint
# that no constraint covers stops the run.
set reports $::env(REPORTS_DIR)
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].* not found\.$} $sdc_log]
if {[llength $unmatched] > 0} {
  utl::error FLW 50 "[llength $unmatched] constraints match nothing, first: [lindex $unmatched 0]"
}
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $reports/check_setup.rpt
if {[file size $reports/check_setup.rpt] > 0} {
  utl::error FLW 51 "unconstrained or unclocked paths, see $reports/check_setup.rpt"
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# macros
# check_placement wants every cell placed, so before detailed placement the macros are
# held here to the core, to each other and to the rows.
set block [ord::get_db_block]
set core [$block getCoreArea]
set illegal {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend illegal "$name [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  foreach other [concat $macros [$block getRows]] {
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $illegal] > 0} {
  utl::error FLW 52 "illegal macro placement, [llength $illegal] faults, first: [lindex $illegal 0]"
}
utl::report "[llength $macros] macros fixed in the core, clear of each other and of the rows"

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
# Unlike the placement stage, this one is not timing driven. The design repair in each
# timing pass takes most of that stage's 25 minutes, and nothing judged here needs it.
global_placement -routability_driven -density 0.6 -pad_left 1 -pad_right 1

# supplies
# Cells stand off the rows until detailed placement, so the grid is checked without them
# and their supply pins by net.
global_connect
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  utl::error FLW 53 "[llength $unconnected] supply pins unconnected, first: [lindex $unconnected 0]"
}
utl::report "every supply pin on its net"

report_design_area
write_db $::env(OUTPUT_DB)
