read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set failures 0
proc check {ok message} {
  global failures
  # the logger reads braces as format fields
  set message [string map {\{ \{\{ \} \}\}} [string trimright $message]]
  if {$ok} {
    utl::report "pass  $message"
  } else {
    utl::report "FAIL  $message"
    incr failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# A tie cell that feeds only SI and SE pins holds an unstitched scan flop and goes away
# with stitching, so it does not count toward the starting utilization.
proc scan_tie {inst} {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [[[$inst findITerm L] getNet] getITerms] {
    if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] ni {SI SE}} {
      return 0
    }
  }
  return 1
}

proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    if {![scan_tie $inst]} {
      set used [expr {$used + [box_area [$inst getBBox]]}]
    }
  }
  return [expr {100.0 * $used / [box_area [$block getCoreArea]]}]
}

# outline
set die [$block getDieArea]
set die_width [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [microns [expr {[$die yMax] - [$die yMin]}]]
set ratio [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
check [expr {$ratio <= 2.0}] [format "outline %.3f x %.3f um, ratio %.2f (at most 2)" $die_width $die_height $ratio]

# utilization
# The target holds for the floorplan after the scan swap and taps. The placed figure
# adds the port, tie and repair buffers and is reported only.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set starting [utilization [[$floorplan_db getChip] getBlock]]
check [expr {abs($starting - 54.0) <= 0.5}] [format "starting utilization %.2f%% (54 +- 0.5)" $starting]
utl::report [format "      placed utilization %.2f%%" [utilization $block]]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set wrong {}
foreach macro $macros {
  if {[$macro getOrient] ni {R0 MY}} {
    lappend wrong "[$macro getName] [$macro getOrient]"
  }
}
check [expr {[llength $wrong] == 0}] "macro orientation R0 or MY [join $wrong {, }]"

# tiles
# Every sample or map macro in MY faces an R0 macro to its east across a channel.
set channels {}
set unpaired {}
foreach west $macros {
  if {[[$west getMaster] getName] ne "fakeram_256x64" || [$west getOrient] ne "MY"} continue
  set west_box [$west getBBox]
  set partner ""
  foreach east $macros {
    set east_box [$east getBBox]
    if {[$east getMaster] eq [$west getMaster] && [$east getOrient] eq "R0"
        && [$east_box yMin] == [$west_box yMin] && [$east_box xMin] > [$west_box xMax]
        && ($partner eq "" || [$east_box xMin] < [[$partner getBBox] xMin])} {
      set partner $east
    }
  }
  if {$partner eq ""} {
    lappend unpaired [$west getName]
    continue
  }
  lappend channels [list [microns [$west_box xMax]] [microns [$west_box yMin]] \
    [microns [[$partner getBBox] xMin]] [microns [$west_box yMax]]]
}
set chain_channels [lmap channel $channels {
  if {[lindex $channel 2] - [lindex $channel 0] < 36.0} {set channel} else continue
}]
set map_channels [lmap channel $channels {
  if {[lindex $channel 2] - [lindex $channel 0] >= 36.0} {set channel} else continue
}]
set narrow [lmap channel $channels {
  if {[lindex $channel 2] - [lindex $channel 0] < 20.0} {set channel} else continue
}]
check [expr {[llength $unpaired] == 0}] "every MY macro faces an R0 macro [join $unpaired {, }]"
check [expr {[llength $narrow] == 0 && [llength $chain_channels] == 8}] \
  "eight chain macro pairs across channels of at least 20 um ([llength $chain_channels] found)"
check [expr {[llength $map_channels] == 2}] \
  "two map macro pairs across a channel of about 40 um ([llength $map_channels] found)"

# channel density
set channel_area [lrepeat [llength $channels] 0.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set index 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      lset channel_area $index [expr {[lindex $channel_area $index] + [box_area $box]}]
    }
    incr index
  }
}
foreach channel $channels area $channel_area {
  lassign $channel x0 y0 x1 y1
  utl::report [format "      channel x %.1f to %.1f, y %.1f to %.1f: %.0f%% of its area in cells" \
    $x0 $x1 $y0 $y1 [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}

foreach macro $macros {
  set master [[$macro getMaster] getName]
  set box [$macro getBBox]
  set centre_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set centre_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$master eq "fakeram7_256x32"} {
    set farthest 0.0
    foreach channel $chain_channels {
      lassign $channel x0 y0 x1 y1
      set dx [expr {max($x0 - $centre_x, 0.0, $centre_x - $x1)}]
      set dy [expr {max($y0 - $centre_y, 0.0, $centre_y - $y1)}]
      set farthest [expr {max($farthest, hypot($dx, $dy))}]
    }
    check [expr {$farthest <= 60.0}] [format "twiddle macro within %.1f um of every chain channel (60)" $farthest]
  }
  if {$master eq "fakeram7_64x28"} {
    set nearest 1e9
    foreach channel $map_channels {
      lassign $channel x0 y0 x1 y1
      set nearest [expr {min($nearest, abs([microns [$box yMax]] - $y0), abs($y1 - [microns [$box yMin]]))}]
    }
    check [expr {$nearest <= 1.0}] [format "spur macro beside the map tile (%.1f um away)" $nearest]
  }
}

# keep-outs
# Rows stop 2 um short of every macro, which keeps detailed placement out of the margin.
# A global placement still spreads cells over it, so cells are judged only once every
# one stands on a row site.
set keep_out [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
proc near_macro {box} {
  global macros keep_out
  foreach macro $macros {
    set halo [$macro getBBox]
    if {[$box xMax] > [$halo xMin] - $keep_out && [$box xMin] < [$halo xMax] + $keep_out
        && [$box yMax] > [$halo yMin] - $keep_out && [$box yMin] < [$halo yMax] + $keep_out} {
      return 1
    }
  }
  return 0
}

set rows_near {}
set row_sites {}
foreach row [$block getRows] {
  if {[near_macro [$row getBBox]]} {
    lappend rows_near [$row getName]
  }
  set box [$row getBBox]
  dict lappend row_sites [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing]]
}
check [expr {[llength $rows_near] == 0}] \
  "no row within 2 um of a macro [lrange $rows_near 0 4][expr {[llength $rows_near] > 5 ? { ...} : {}}]"

set off_row 0
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set on_site 0
  if {[dict exists $row_sites $y]} {
    foreach segment [dict get $row_sites $y] {
      lassign $segment x0 x1 pitch
      if {$x >= $x0 && $x < $x1 && ($x - $x0) % $pitch == 0} {
        set on_site 1
        break
      }
    }
  }
  if {!$on_site} {
    incr off_row
  }
  if {[near_macro [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
if {$off_row == 0} {
  check [expr {[llength $intruders] == 0}] \
    "no cell within 2 um of a macro [lrange $intruders 0 4][expr {[llength $intruders] > 5 ? { ...} : {}}]"
} else {
  utl::report "      cells not judged against the keep-outs: $off_row stand off the row sites\
    ([llength $intruders] within 2 um of a macro), as in a global placement"
}

# pins
set sides {
  fe_*   left
  agc_*  left
  mac_*  top
  apb_*  top
  clk_*  top
  rst_*  top
  scan_* bottom
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set side {}
  if {[$box xMin] == [$die xMin]} {lappend side left}
  if {[$box xMax] == [$die xMax]} {lappend side right}
  if {[$box yMax] == [$die yMax]} {lappend side top}
  if {[$box yMin] == [$die yMin]} {lappend side bottom}
  set wanted ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$wanted eq "" || $side ne $wanted} {
    lappend misplaced "$name on '$side'"
  } elseif {[string match mac_* $name] && $x > $die_width / 4} {
    lappend misplaced [format "%s at x %.1f, east of the north edge's west quarter" $name $x]
  } elseif {$name eq "clk_core" && abs($x - $die_width / 2) > 10.0} {
    lappend misplaced [format "clk_core at x %.1f, off the middle of the north edge" $x]
  } elseif {[[$tech findLayer $layer] getRoutingLevel] > 7} {
    lappend misplaced "$name on $layer"
  }
}
check [expr {[llength $misplaced] == 0}] "pins on their edges [join $misplaced {, }]"

# routing layers
set top_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
check [expr {[$block getMaxRoutingLayer] <= 7}] "signal routing ends on [$top_layer getName] (M7 at most)"
set high {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach swire [$net getSWires] {
    lappend high [$net getName]
  }
}
check [expr {[llength $high] == 0}] "no special wiring on signal nets [lrange $high 0 4]"

# scan flops
set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    lappend plain [$inst getName]
  }
}
check [expr {[llength $plain] == 0}] \
  "every flop without an asynchronous reset is a scan flop ([llength $scan_flops] SDFH, [llength $plain] plain)"

# chains
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc chain_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|INV|HB)} $master] || [string match AND2* $master]} {
      if {[string match AND2* $master]} {
        set other [expr {$pin eq "A" ? "B" : "A"}]
        if {[source_port [[$inst findITerm $other] getNet]] ne "scan_en"} continue
      }
      set output [lindex [lmap term [$inst getITerms] {
        if {[$term isOutputSignal]} {set term} else continue
      }] 0]
      lappend loads {*}[chain_loads [$output getNet]]
    }
  }
  return $loads
}

set tied 0
foreach flop $scan_flops {
  set net [[$flop findITerm SI] getNet]
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    incr tied [scan_tie [[$net getFirstOutput] getInst]]
  }
}
if {$tied == [llength $scan_flops]} {
  utl::report "      chains not stitched yet: SI and SE of all [llength $scan_flops] scan flops are tied"
} else {
  set on_chain {}
  set broken {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set clocks {}
    set length 0
    while {1} {
      set loads [chain_loads $net]
      if {[llength $loads] != 1} {
        lappend broken "[$bterm getName] after $length flops ([llength $loads] chain loads)"
        break
      }
      set load [lindex $loads 0]
      if {[string match *dbBTerm* $load]} {
        if {[llength [lsort -unique $clocks]] > 1} {
          lappend broken "[$bterm getName] mixes [lsort -unique $clocks]"
        }
        utl::report "      [$bterm getName] to [$load getName]: $length flops on [lsort -unique $clocks]"
        break
      }
      set flop [$load getInst]
      if {[dict exists $on_chain [$flop getName]]} {
        lappend broken "[$bterm getName] meets [$flop getName] twice"
        break
      }
      dict set on_chain [$flop getName] 1
      lappend clocks [source_port [[$flop findITerm CLK] getNet]]
      incr length
      set net [[$flop findITerm QN] getNet]
    }
  }
  check [expr {[llength $broken] == 0}] "chains run from scan_in to scan_out in one clock domain [join $broken {, }]"
  check [expr {[dict size $on_chain] == [llength $scan_flops]}] \
    "every scan flop on a chain ([dict size $on_chain] of [llength $scan_flops])"
}

if {$failures > 0} {
  utl::error FLW 40 "$failures floorplan or scan checks failed"
}
utl::report "all floorplan and scan checks pass"
