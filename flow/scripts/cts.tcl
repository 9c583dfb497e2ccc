read_db $::env(INPUT_DB)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SDC_FILE)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(REPORTS_DIR)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The platform estimates clock wires at 51 ohm/um, about what M2 gives. The tree is routed
# on M4 to M7, which M5 represents.
set_wire_rc -clock -layer M5

# root clock gates at the clock pin
# The gates sit in one row under clk_core, so the ungated trunk to each of them is a few
# microns long. They are held there as FIRM, because the tree builder otherwise moves every
# clock gate to the middle of its loads.
set clock_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set root_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]
      && [regexp {(^|\W)u_gate_\w+\W+u_icg$} [$inst getName]]} {
    lappend root_gates $inst
  }
}
if {[llength $root_gates] == 0} {
  utl::error FLW 60 "no root clock gate (u_gate_*/u_icg) found"
}
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set gate_pitch [expr {[[[lindex $root_gates 0] getMaster] getWidth] + 2 * [$site getWidth]}]
set gate_x [expr {$pin_x - [llength $root_gates] * $gate_pitch / 2}]
set gate_y [expr {[[$block getCoreArea] yMax] - 2 * $row_height}]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates] {
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  set gate_x [expr {$gate_x + $gate_pitch}]
}

# Synthesis maps every clock gate, the RTL's root gates and its own enable gates, to the
# smallest ICG, which takes about 95 ps to drive a gated branch at the slow corner. ICGx5
# has the same clock pin load and takes about 35. The tree is built of SLVT cells: with
# LVT ones its arrivals at the slow corner ran 378 to 446 ps, with SLVT 335 to 409
# (the clock-tree trials of run 8 in the runs record).
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gate_count
  }
}
detailed_placement
foreach gate $root_gates {
  $gate setPlacementStatus FIRM
}
utl::report "[llength $root_gates] root clock gates placed under clk_core, $gate_count gates sized to [$gate_master getName]"

# macro clock pins off the tree
# The tree builder gives macros a tree of their own and clocks them far ahead of the
# flops. Their clock pins are taken off before the build and joined to the register
# tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
utl::report "[llength $macro_clocks] macro clock pins taken off the tree"

# tree
repair_clock_inverters
clock_tree_synthesis \
  -library asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120 \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load

# The port's driver would otherwise carry the wire to the root of the tree.
insert_buffer -net clk_core -buffer_cell BUFx16f_ASAP7_75t_SL \
  -location [list [expr {double($pin_x) / $units}] [expr {double($gate_y + $row_height) / $units}]] \
  -buffer_name clk_core_pin_buffer -net_name clk_core_pin
detailed_placement
estimate_parasitics -placement

# clock pin arrivals
# The latest rising arrival at every flop and macro clock pin of one clock, at the slow
# corner, as pairs of kind and pin.
proc clock_sinks {clock} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
      set pin_name clk
    } elseif {[regexp {^(SDFH|DFF)} [$master getName]]} {
      set kind flop
      set pin_name CLK
    } else {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/$pin_name]
    if {[llength $pin] == 0} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} continue
    lappend sinks [list $kind $pin]
  }
  return $sinks
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $value] && $value > -1e9 ? $value : ""}]
}

proc report_arrivals {label clock} {
  set arrivals {flop {} macro {}}
  foreach sink [clock_sinks $clock] {
    lassign $sink kind pin
    set value [arrival $pin]
    if {$value ne ""} {
      dict lappend arrivals $kind $value
    }
  }
  set flops [dict get $arrivals flop]
  set macros [dict get $arrivals macro]
  set all [concat $flops $macros]
  set macro_text unconnected
  if {[llength $macros] > 0} {
    set macro_text [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  }
  utl::report [format "%s %s: %d flops %.1f to %.1f ps, mean %.1f, %d macros %s, skew %.1f ps" \
    $label $clock [llength $flops] [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] \
    [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] [llength $macros] $macro_text \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

set ::clock_tree_built 1
source $::env(SDC_FILE)
foreach clock {clk_core clk_apb} {
  report_arrivals "built tree" $clock
}

# gated branches within the skew window
source [file join [file dirname [info script]] clock_balance.tcl]
clock_balance::run clk_core
report_arrivals "balanced tree" clk_core

# macro clock pins on the register tree
# A macro clock pin loads 25 fF, as much as a leaf net of flops, so each macro gets a
# buffer of its own beside the pin. The buffer's input joins the inner net of the macro's
# own gated branch, within 60 um where one is, that brings the macro closest to
# macro_lead ahead of the mean flop arrival. The lead eases hold at the macro inputs and
# setup on its read data. Leaf nets are left alone, since the extra load would delay
# their flops.
set macro_lead 25.0
set macro_buffer_master BUFx12f_ASAP7_75t_SL
set macro_buffer_offset [expr {5.0 * $units}]

proc branch_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
          || [string match *clkbuf_macro_* [$inst getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [arrival [sta_pin $iterm]]
    }
  }
  return ""
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flop_arrivals {}
foreach sink [clock_sinks clk_core] {
  set value [arrival [lindex $sink 1]]
  if {$value ne ""} {
    lappend flop_arrivals $value
  }
}
set target [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals] - $macro_lead}]

foreach entry $macro_clocks {
  lassign $entry iterm net
  $iterm connect $net
}
estimate_parasitics -placement
set macro_buffers {}
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm net
  lassign [centre [$iterm getBBox]] x y
  lassign [centre [[$iterm getInst] getBBox]] macro_x macro_y
  set x [expr {$x < $macro_x ? $x - $macro_buffer_offset : $x + $macro_buffer_offset}]
  insert_buffer -load_pins [sta_pin $iterm] -buffer_cell $macro_buffer_master \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      lappend macro_buffers [list [$driver getInst] $iterm $net]
    }
  }
  incr index
}

# Wire from the source net to the macro buffer is counted at about 0.3 ps/um. A buffer
# moves only for a gain of over 2 ps, and once it would go back to a net that it has
# already tried, it takes the tried net that measured best and stays.
proc source_distance {net buffer} {
  lassign [centre [$buffer getBBox]] buffer_x buffer_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [centre [$iterm getBBox]] x y
      return [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    }
  }
  return 0.0
}

proc drives_flops {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc move_input {input net} {
  $input disconnect
  $input connect $net
}

set wire_delay 0.3
set tried {}
set settled {}
for {set pass 1} {$pass <= 6} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  foreach entry $macro_buffers {
    lassign $entry buffer iterm branch
    if {[dict exists $settled $buffer]} continue
    set input [$buffer findITerm A]
    set current [$input getNet]
    set macro_arrival [arrival [sta_pin $iterm]]
    dict set tried $buffer $current [expr {abs($macro_arrival - $target)}]
    set offset [expr {$macro_arrival - [driver_arrival $current]
      - $wire_delay * [source_distance $current $buffer]}]
    set best ""
    set current_cost 1e9
    foreach reach {60.0 1e9} {
      foreach candidate [branch_nets $branch] {
        set candidate_arrival [driver_arrival $candidate]
        set distance [source_distance $candidate $buffer]
        if {$candidate_arrival eq "" || $distance > $reach || [drives_flops $candidate]} continue
        set error [expr {abs($candidate_arrival + $offset + $wire_delay * $distance - $target)}]
        set cost [expr {$error + $distance / 10.0}]
        if {$candidate eq $current} {
          set current_cost $cost
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $candidate]
        }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} {
      utl::error FLW 61 "no inner clock net for [[$iterm getInst] getName]"
    }
    lassign $best cost source
    if {$source eq $current || $cost >= $current_cost - 2.0} continue
    if {[dict exists $tried $buffer $source]} {
      set measured [dict get $tried $buffer]
      set source [lindex [lsort -real -stride 2 -index 1 $measured] 0]
      dict set settled $buffer 1
      if {$source eq $current} continue
    }
    move_input $input $source
    incr moved
  }
  utl::report "macro clock pass $pass: $moved buffers moved to another net"
  if {$moved == 0} break
}

# A macro that still arrives over 15 ps ahead of its target gets buffers ahead of its
# own, up to three, each adding about 20 to 30 ps. In run 8 one macro stayed 67 ps
# early after a single one. A buffer that takes its macro further from the target is
# removed again, and the macro takes no more.
set padded 0
set index 0
foreach entry $macro_buffers {
  lassign $entry buffer iterm branch
  for {set step 0} {$step < 3} {incr step} {
    estimate_parasitics -placement
    set before [arrival [sta_pin $iterm]]
    if {$before >= $target - 15.0} break
    set first $buffer
    # the pad goes ahead of the first buffer of the macro's own path
    while {1} {
      set input_net [[$first findITerm A] getNet]
      set driver_inst ""
      foreach it [$input_net getITerms] {
        if {[$it isOutputSignal]} {
          set driver_inst [$it getInst]
        }
      }
      if {$driver_inst ne "" && [string match clkbuf_macro_delay_* [$driver_inst getName]]} {
        set first $driver_inst
      } else {
        break
      }
    }
    lassign [centre [$first getBBox]] x y
    set name clkbuf_macro_delay_$index
    insert_buffer -load_pins [sta_pin [$first findITerm A]] -buffer_cell $macro_buffer_master \
      -location [list [expr {double($x) / $units}] [expr {double($y + $row_height) / $units}]] \
      -buffer_name $name -net_name clknet_macro_delay_$index
    incr index
    estimate_parasitics -placement
    set after [arrival [sta_pin $iterm]]
    set pad_driver ""
    foreach it [[[$first findITerm A] getNet] getITerms] {
      if {[$it isOutputSignal]} {
        set pad_driver [[$it getInst] getName]
      }
    }
    if {abs($after - $target) >= abs($before - $target) && $pad_driver ne ""} {
      remove_buffers $pad_driver
      utl::report [format "%s: delay buffer removed, %.1f ps with it against %.1f without" \
        [[$iterm getInst] getName] $after $before]
      break
    }
    incr padded
  }
}
utl::report "$padded buffers lengthen macro clock paths"

estimate_parasitics -placement
foreach entry $macro_buffers {
  lassign $entry buffer iterm branch
  utl::report [format "%s on %s at %.1f ps against %.1f" [[$iterm getInst] getName] \
    [[[$buffer findITerm A] getNet] getName] [arrival [sta_pin $iterm]] $target]
}
detailed_placement
estimate_parasitics -placement
foreach clock {clk_core clk_apb} {
  report_arrivals "macros joined" $clock
}
report_cts -out_file $reports/cts.rpt

# timing repair
# Both corners are loaded, so repair sees setup at the slow corner and hold at the fast one
# in one pass. The fakeram inputs bring 50 ps of hold of their own. The resizer would swap
# the threshold voltage of clock cells on the enable paths of the gates and take out the
# buffers added above, so the clock buffers are marked dont_touch and the clock gates
# dont_use. A dont_touch gate would stop the buffering of its enable.
set clock_nets {}
foreach port {clk_core clk_apb} {
  lappend clock_nets [[$block findBTerm $port] getNet]
}
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
  foreach iterm [[lindex $clock_nets $index] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} $master]} continue
    if {![string match ICG* $master]} {
      $inst setDoNotTouch 1
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend clock_nets [$output getNet]
      }
    }
  }
}
utl::report "[llength $clock_nets] clock nets, their buffers marked dont_touch"

repair_design
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -verbose
detailed_placement
check_placement -verbose

# supplies of the new cells
global_connect

# reports
estimate_parasitics -placement
foreach clock {clk_core clk_apb} {
  report_arrivals "repaired" $clock
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
utl::report [format "slow corner: WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
utl::report [format "fast corner: worst hold slack %.1f ps" [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format end \
  > $reports/cts_endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format end \
  > $reports/cts_hold_endpoints.rpt

write_db $::env(OUTPUT_DB)
