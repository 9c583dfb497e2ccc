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
set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)

# parasitics of the routed wires
# Extraction rewrites the wires of the database in memory and drops the router's
# patches, so the stage reads a SPEF extracted in a session that wrote no database.
read_spef -corner slow $::env(INPUT_SPEF)
read_spef -corner fast $::env(INPUT_SPEF)

proc report_slack {label} {
  utl::report [format "%s: slow corner WNS %.1f ps, TNS %.1f ps, hold %.1f ps slow, %.1f ps fast" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
}
report_slack "routed database ([file tail $::env(SDC_FILE)])"

proc hold_endpoints {margin} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000] {
    dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $endpoints
}

# hold endpoints of one mode
# A session reads one mode's SDC, because the port delays against the mean clock arrival
# can't be replaced by a second SDC. Without OUTPUT_DB the stage only lists the endpoints
# under the margin, at either corner, with their slack.
if {![info exists ::env(OUTPUT_DB)]} {
  set endpoints [hold_endpoints $margin]
  set channel [open $::env(HOLD_LIST) w]
  dict for {name slack} $endpoints {
    puts $channel [list $name [format %.2f $slack]]
  }
  close $channel
  utl::report "[dict size $endpoints] hold endpoints under $margin ps in [file tail $::env(SDC_FILE)]"
  exit
}

# In the shift SDC, OpenSTA passes no rising edge through a clock gate whose SE is held
# at 1, so the gated flops are left untimed there. The flow SDC leaves scan_en free and
# times their shift paths, so its own endpoints join the modes' lists.
set endpoints [hold_endpoints $margin]
utl::report "[dict size $endpoints] hold endpoints under $margin ps in [file tail $::env(SDC_FILE)]"
foreach list $::env(HOLD_LISTS) {
  set channel [open $list]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
      dict set endpoints [lindex $line 0] 1
    }
  }
  close $channel
}
utl::report "[dict size $endpoints] hold endpoints with the modes' lists"

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M6 0.2
set_global_routing_layer_adjustment M7 0.15
global_route -start_incremental

# input ports that reach a cell other than a buffer
# Placement buffers the inputs that have loads then, and the scan inputs get theirs only
# at stitching, where the first flop of a chain can sit on the port net directly.
set buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [string match clk_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name input_eco -net_name net_input_eco]
      lappend buffers [sta::sta_to_db_inst $buffer]
      break
    }
  }
}
utl::report "[llength $buffers] input ports buffered"

# A port buffer speeds up the paths behind it, and its new nets have no wire yet, so the
# endpoints are timed again.
dict for {name slack} [hold_endpoints $margin] {
  dict set endpoints $name $slack
}
utl::report "[dict size $endpoints] hold endpoints with those behind the port buffers"

# hold buffers
# Each endpoint under the margin gets buffers beside its pin, one at a time, up to four,
# until its slack at either corner in the flow's SDC reaches the margin. An endpoint with
# less than 40 ps of setup slack, about two buffers at the slow corner, gets none.
# insert_buffer appends a number to the names that it is given, so the buffers are named
# hold<N> as the resizer's own. Like the resizer's, a buffer at a pin inside a module
# takes the module's path as a prefix.
set port_buffers [llength $buffers]
set setup_guard 40.0
set short {}
set mended 0
set units [$block getDbUnitsPerMicron]
foreach name [dict keys $endpoints] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    lappend short "$name (port)"
    continue
  }
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  set location [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
  set count 0
  while {[get_property $pin slack_min] < $margin} {
    if {$count == 4 || [get_property $pin slack_max] < $setup_guard} {
      lappend short [format "%s (%.1f ps)" $name [get_property $pin slack_min]]
      break
    }
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
      -buffer_name hold -net_name net_hold]
    lappend buffers [sta::sta_to_db_inst $buffer]
    incr count
  }
  if {$count > 0} {
    incr mended
  }
}
set hold_buffers [lrange $buffers $port_buffers end]
utl::report "[llength $hold_buffers] hold buffers at $mended endpoints"
if {[llength $hold_buffers] > 0} {
  utl::report "hold buffers [[lindex $hold_buffers 0] getName] to [[lindex $hold_buffers end] getName]"
}
foreach entry $short {
  utl::report "hold endpoint left under the margin: $entry"
}

# slew in the routed wires
# A long net can pass repair_design at global route and still build its transition
# in the routed wire (run 22: 335 ps at FF on a sample-bank read select of 50 loads,
# behind a driver with 29 ps at its output). The loads over the limit at either
# corner get a buffer of their own at their centre, and the net is routed again.
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set slew_report [sta::redirect_string_end]
set slew_loads {}
foreach line [split $slew_report \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> name slack]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0 || [get_property $pin direction] ne "input"} {
      utl::error FLW 96 "slew violation at $name, which is not a load pin"
    }
    dict set slew_loads [get_full_name [get_nets -of_objects $pin]] $name 1
  }
}
set slew_buffers {}
dict for {net loads} $slew_loads {
  set pins [get_pins [dict keys $loads]]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set x [expr {$x + double([$box xMin]) / $units}]
    set y [expr {$y + double([$box yMin]) / $units}]
  }
  set count [llength $pins]
  set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins \
    -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name slew -net_name net_slew]
  lappend slew_buffers [sta::sta_to_db_inst $buffer]
  utl::report "slew buffer [[lindex $slew_buffers end] getName] takes $count loads of $net"
}
utl::report "[llength $slew_buffers] slew buffers"
set buffers [concat $buffers $slew_buffers]
report_slack "buffers inserted, new nets unrouted"

# Writes the lists that eco_hide.py reads: the new cells, and the nets that lost their
# wires and are routed again. Names are written as the database holds them.
proc write_names {path objects} {
  set channel [open $path w]
  foreach object $objects {
    puts $channel [$object getName]
  }
  close $channel
}

if {[llength $buffers] == 0} {
  utl::report "nothing to mend, the database is written as it was read"
  write_names $::env(NEW_CELLS) {}
  write_names $::env(TOUCHED_NETS) {}
  write_db $::env(OUTPUT_DB)
  exit
}

# Only the new cells are legalized, so that the routed cells keep their wires.
set new {}
foreach inst $buffers {
  dict set new $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# The nets at the new cells lose their wires, and only they are routed again.
set touched {}
foreach inst $buffers {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set touched [$iterm getNet] 1
    }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "[dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

write_names $::env(NEW_CELLS) $buffers
write_names $::env(TOUCHED_NETS) [dict keys $touched]
write_db $::env(OUTPUT_DB)
