read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# synthesized area
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
    incr flop_count
  }
}

# core outline
set tap_master [$db findMaster $::env(TAP_CELL)]
set site [$tap_master getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set tap_area [master_area $tap_master]
set tap_distance 25.0
set target_utilization 0.54
# width over height, for the chain group's 168 um plus a north band for the APB
# registers, the sequencer and the clock root
set aspect [expr {215.0 / 181.0}]
set margin 2.16

# End caps and taps come to about one cell per 20 um of row with these row cuts, and the
# outline is solved again for them.
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $target_utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set core_width [expr {sqrt($core_area * $aspect)}]
  set core_height [expr {$core_area / $core_width}]
  set taps [expr {$core_height / $row_height * $core_width / 20.0}]
  set core_area [expr {($cell_area + $scan_growth + $taps * $tap_area + $macro_area) / $target_utilization}]
}
set sized_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set sized_height [expr {ceil($core_area / $sized_width / $row_height) * $row_height}]
utl::report [format "outline sized from this netlist: core %.3f x %.3f um" $sized_width $sized_height]
# The outline is fixed at RTL freeze. It was sized as above from the frozen netlist
# (run 6) and is kept whatever a later netlist would size to; the starting utilization
# reported below shows what a later change did to it.
set core_width 252.72
set core_height 212.76
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

utl::report [format "cells %.0f um2 (%d flops, scan swap +%.0f um2), macros %.0f um2, taps about %.0f um2" \
  $cell_area $flop_count $scan_growth $macro_area [expr {$taps * $tap_area}]]
utl::report [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# macros by query
# The RTL's instance paths, with the chain and macro indices captured. Synthesis writes
# them with escaped brackets and either separator, hence the runs of non-word characters.
set sample_macro_pattern {g_chain\W+(\d+)\W+u_sample_bank\W+g_macro\W+(\d+)\W+u_sram\W+u_macro$}
set map_macro_pattern {u_map_store\W+g_map\W+(\d+)\W+u_map\W+u_macro$}

set sample_macros {}
set map_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64"} {
    if {[regexp $sample_macro_pattern $name -> chain macro]} {
      dict set sample_macros $chain $macro $name
    } elseif {[regexp $map_macro_pattern $name -> macro]} {
      dict set map_macros $macro $name
    } else {
      utl::error FLW 1 "fakeram_256x64 $name matches neither the sample nor the map pattern"
    }
  } elseif {$master eq "fakeram7_256x32"} {
    set twiddle_macro $name
  } elseif {$master eq "fakeram7_64x28"} {
    set spur_macro $name
  }
}
if {[dict size $sample_macros] != 4 || [dict size $map_macros] != 4
    || ![info exists twiddle_macro] || ![info exists spur_macro]} {
  utl::error FLW 2 "expected 4 chains of sample macros, 4 map macros, one twiddle and one spur macro"
}
dict for {chain macros} $sample_macros {
  if {[dict size $macros] != 4} {
    utl::error FLW 3 "chain $chain has [dict size $macros] sample macros"
  }
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set sram_master [$db findMaster fakeram_256x64]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set twiddle_master [$db findMaster fakeram7_256x32]
set twiddle_width [microns [$twiddle_master getWidth]]
set twiddle_height [microns [$twiddle_master getHeight]]
set spur_master [$db findMaster fakeram7_64x28]
set spur_height [microns [$spur_master getHeight]]

# chain tiles
# The tiles abut in y, so the four chains form one group of 168 um that stands on the
# south edge of the core and against its east edge. Between the two tile columns runs a
# street that holds the twiddle macro and its pins' side clearance.
# A chain's butterfly unit and bank multiplexers place to about 1,800 um2, so its
# channel is 34 um wide (2,860 um2 beside the 84 um column pair). At the plan's 20 um
# the unit spread over 143 um and its multiplier stages missed timing (run 5).
set halo 2.16
# Macros stacked in a column stand one row apart. Abutted, each macro's lowest read-data
# pin on M4 lay within the M4 spacing of the obstruction of the macro below it, and the
# router left one spacing violation at each of the 15 abutments (run 7, a trial route of
# the 20 um floorplan, route_drc.rpt).
set stack_gap [expr {2 * $row_height}]
set chain_channel [expr {ceil(34.0 / $site_width) * $site_width}]
set tile_width [expr {2 * $sram_width + $chain_channel}]
set twiddle_clearance 5.4
set street [snap [expr {$twiddle_width + $twiddle_clearance + 2 * $halo}] $site_width]
set group_width [expr {2 * $tile_width + $street}]
set group_height [expr {4 * $sram_height + 3 * $stack_gap}]
set group_left [expr {floor(($core_right - $group_width) / $site_width) * $site_width}]

if {$group_height > $core_height - 10.0} {
  utl::error FLW 4 "the chain group ($group_height um) leaves under 10 um of the core height ($core_height um)"
}

dict for {chain macros} $sample_macros {
  set tile_left [expr {$group_left + ($chain % 2) * ($tile_width + $street)}]
  set tile_bottom [expr {$core_bottom + ($chain / 2) * 2 * ($sram_height + $stack_gap)}]
  dict for {macro name} $macros {
    if {$macro < 2} {
      set x $tile_left
      set orientation MY
    } else {
      set x [expr {$tile_left + $sram_width + $chain_channel}]
      set orientation R0
    }
    set y [expr {$tile_bottom + ($macro % 2) * ($sram_height + $stack_gap)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
}

# twiddle macro at the centre of the group, pins facing west
set twiddle_x [expr {$group_left + $tile_width + $halo + $twiddle_clearance}]
set twiddle_y [expr {$core_bottom + ($group_height - $twiddle_height) / 2}]
place_macro -macro_name $twiddle_macro -location [list $twiddle_x $twiddle_y] -orientation R0

# map tile in the north-west
# Its channel holds the fold and the planner (about 40 um from their placed area), and a
# west band keeps the command register and the agc pins beside the planner.
set map_channel [expr {ceil(40.0 / $site_width) * $site_width}]
set west_band [expr {150 * $site_width}]
set map_left [expr {$core_left + $west_band}]
set map_right [expr {$map_left + 2 * $sram_width + $map_channel}]
set map_bottom [expr {$core_bottom + $group_height - 2 * $sram_height - $stack_gap}]

if {$group_left - $map_right < 8.0} {
  utl::error FLW 5 "the map tile ends [format %.1f [expr {$group_left - $map_right}]] um from the chain group"
}

dict for {macro name} $map_macros {
  if {$macro < 2} {
    set x $map_left
    set orientation MY
  } else {
    set x [expr {$map_left + $sram_width + $map_channel}]
    set orientation R0
  }
  set y [expr {$map_bottom + ($macro % 2) * ($sram_height + $stack_gap)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# spur table under the map tile's east column, pins facing west
set spur_x [expr {$map_left + $sram_width + $map_channel}]
set spur_y [expr {$map_bottom - $spur_height - $stack_gap}]
place_macro -macro_name $spur_macro -location [list $spur_x $spur_y] -orientation R0

# rows, keep-outs and taps
# Rows are cut by the halo around every macro, which keeps standard cells clear of the
# macro edges and leaves the pins' side free for access.
tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo \
  -halo_width_y $halo

set tap_total 0.0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set tap_total [expr {$tap_total + $tap_area}]
  }
}
set utilization [expr {($cell_area + $scan_growth + $tap_total + $macro_area) / ($core_width * $core_height)}]
utl::report [format "taps %.0f um2, starting utilization after the scan swap %.1f%%" $tap_total [expr {100 * $utilization}]]

# pins
proc bus {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}

set map_top [expr {$map_bottom + 2 * $sram_height + $stack_gap}]
set middle [expr {$die_width / 2}]

set_io_pin_constraint -region left:[span $core_bottom [expr {$map_bottom - 10.0}]] \
  -pin_names [concat fe_valid [bus fe_data 96]] -group -order
set_io_pin_constraint -region left:[span $map_bottom $map_top] \
  -pin_names [concat agc_valid agc_ready [bus agc_data 64]] -group -order
set_io_pin_constraint -region top:[span $core_left [expr {$map_left + $sram_width}]] \
  -pin_names [bus mac_sb 16] -group -order
set_io_pin_constraint -region top:[span $map_right [expr {$middle - 4.0}]] \
  -pin_names [concat apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_irq \
    [bus apb_paddr 12] [bus apb_pwdata 32] [bus apb_prdata 32]] -group -order
set_io_pin_constraint -region top:[span [expr {$middle - 4.0}] [expr {$middle + 4.0}]] \
  -pin_names {clk_apb rst_apb_n clk_core rst_core_n} -group -order
set_io_pin_constraint -region bottom:* -pin_names [concat scan_en [bus scan_in 8] [bus scan_out 8]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

write_db $::env(OUTPUT_DB)
