read_db $::env(INPUT_DB)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN*}
set_routing_layers -signal M2-M7 -clock M4-M7

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The port that a net comes from, through buffers, inverters and clock gates.
proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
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

# The net that a port's logic reads, behind the port buffer. A scan input that
# nothing read until now gets a buffer of the same kind as buffer_ports gave the
# functional inputs, at its pin.
proc port_side_net {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {set iterm} else continue
  }]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [output_net [[lindex $loads 0] getInst]]
  }
  if {[llength $loads] > 0} {
    return $net
  }
  set name [regsub -all {\W} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] port_buffer_$name]
  set inner [odb::dbNet_create $block port_net_$name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $inner
}

# scan flops by clock
set flops {}
set domain {}
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [source_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk_core clk_apb}} {
    lappend unclocked [$inst getName]
    continue
  }
  lappend flops $inst
  dict set domain $inst $port
}
if {[llength $unclocked] > 0} {
  utl::error FLW 50 "[llength $unclocked] scan flops reach neither clock port, first: [lindex $unclocked 0]"
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 51 "only [llength $flops] scan flops"
}

# crossing receivers
# A flop whose data cone starts in the other domain or at a reset port is a
# synchronizer's first stage or a capture of held data. No chain may end on one,
# because its output would then reach a port. The cones are walked forward from
# each domain through combinational cells, so this marks a superset.
proc mark_receivers {start_nets source_domain} {
  global domain receivers
  set seen {}
  set queue $start_nets
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set net [lindex $queue $head]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $domain $inst]} {
        if {[[$iterm getMTerm] getName] eq "D" && [dict get $domain $inst] ne $source_domain} {
          dict set receivers $inst 1
        }
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
set receivers {}
foreach source {clk_core clk_apb} {
  set nets {}
  dict for {inst port} $domain {
    if {$port eq $source} {
      lappend nets [[$inst findITerm QN] getNet]
    }
  }
  mark_receivers $nets $source
}
set reset_nets {}
foreach bterm [$block getBTerms] {
  if {[string match rst_* [$bterm getName]]} {
    lappend reset_nets [$bterm getNet]
  }
}
mark_receivers $reset_nets none
utl::report "crossing receivers among the scan flops: [dict size $receivers]"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order
# The west half of a group climbs in bands and the east half comes back down,
# so a chain starts and ends near the south edge, where its ports are.
proc serpentine {insts band_height} {
  set points [lmap inst $insts {
    lassign [centre $inst] x y
    list $inst $x $y
  }]
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {1 -1} {
    if {[llength $part] == 0} continue
    set bottom [tcl::mathfunc::min {*}[lmap point $part {lindex $point 2}]]
    set keyed [lmap point $part {
      set band [expr {([lindex $point 2] - $bottom) / $band_height}]
      set along [expr {$band % 2 ? -[lindex $point 1] : [lindex $point 1]}]
      list [expr {$direction * $band}] [expr {$direction * $along}] [lindex $point 0]
    }]
    foreach point [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $point 2]
    }
  }
  return $order
}

# Moves the last flop that receives no crossing to the end of the chain.
proc safe_end {order} {
  global receivers
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $receivers [lindex $order $index]]} {
      set last [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $last]]
    }
  }
  utl::error FLW 52 "every flop of a chain receives a crossing"
}

# chains
# Chain 0 holds the register clock's flops. The core clock's flops are cut into
# stripes of equal count from west to east, one a chain, and the stripes go to
# chains 1 to 7 in the order of their scan_in pins along the south edge.
set band_height [expr {5 * [$block getDbUnitsPerMicron]}]
set apb_flops {}
set core_flops {}
foreach inst $flops {
  if {[dict get $domain $inst] eq "clk_apb"} {
    lappend apb_flops $inst
  } else {
    lappend core_flops $inst
  }
}
if {[llength $apb_flops] == 0} {
  utl::error FLW 53 "no scan flop on clk_apb"
}
dict set chains 0 [safe_end [serpentine $apb_flops $band_height]]

set stripes [expr {$chain_count - 1}]
set by_x [lsort -integer -index 1 [lmap inst $core_flops {list $inst [lindex [centre $inst] 0]}]]
set pins {}
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    utl::error FLW 54 "no port scan_in\[$chain\]"
  }
  set x 0
  foreach bpin [$bterm getBPins] {
    set x [[$bpin getBBox] xMin]
  }
  lappend pins [list $chain $x]
}
set stripe 0
foreach pin [lsort -integer -index 1 [lsort -integer -index 0 $pins]] {
  set first [expr {$stripe * [llength $by_x] / $stripes}]
  set last [expr {($stripe + 1) * [llength $by_x] / $stripes - 1}]
  set members [lmap item [lrange $by_x $first $last] {lindex $item 0}]
  dict set chains [lindex $pin 0] [safe_end [serpentine $members $band_height]]
  incr stripe
}

# scan enable
set scan_en_net [port_side_net [$block findBTerm scan_en]]

# Each unstitched flop holds SI and SE on a tie cell of its own, which goes.
proc release_ties {inst} {
  foreach pin {SI SE} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    $net setDoNotTouch 0
    $iterm disconnect
    set driver [driver_of $net]
    if {[llength [$net getITerms]] == 1 && [string match *dbITerm* $driver]
        && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      set tie [$driver getInst]
      odb::dbNet_destroy $net
      odb::dbInst_destroy $tie
    }
  }
}

# The RTL ties the scan outputs low, which leaves tie cells that drive nothing now.
proc remove_dead_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [output_net $inst]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
    }
  }
}

# stitching
# Each chain ends in an AND gate with scan_en, so the scan outputs stay low in
# functional mode as the RTL has them.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain clock flops first last"
dict for {chain order} $chains {
  set net [port_side_net [$block findBTerm "scan_in\[$chain\]"]]
  foreach inst $order {
    release_ties $inst
    [$inst findITerm SE] connect $scan_en_net
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $net
    }
  }

  set last [lindex $order end]
  regexp {_(ASAP7_75t_\w+)$} [[$last getMaster] getName] -> suffix
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_$suffix] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_en_net
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$bterm getNet]
  set driver [driver_of $out_net]
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set port_buffer [$driver getInst]
    [$port_buffer findITerm A] disconnect
    set gate_net [odb::dbNet_create $block "scan_chain_end_$chain"]
    [$port_buffer findITerm A] connect $gate_net
  } else {
    $bterm disconnect
    set gate_net [odb::dbNet_create $block "scan_chain_end_$chain"]
    $bterm connect $gate_net
  }
  [$gate findITerm Y] connect $gate_net
  lassign [centre $last] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  puts $report [format "%d %s %d %s %s" $chain [dict get $domain $last] [llength $order] \
    [[lindex $order 0] getName] [$last getName]]
  utl::report [format "chain %d on %s: %d flops" $chain [dict get $domain $last] [llength $order]]
}
close $report
remove_dead_ties
global_connect

# scan enable tree and long scan wires
# The enable now reaches every flop, so repair buffers it before legalization.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $::env(OUTPUT_DB)
