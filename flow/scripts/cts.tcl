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

# clock sinks behind a net
# Flops' and macros' clock pins reached from a net through buffers, inverters and
# clock gates, with the clock gates passed on the way.
proc clock_fanout {net} {
  set sinks {}
  set gates {}
  set stack [list $net]
  while {[llength $stack] > 0} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDFH|DFF)} [$master getName]]} {
        lappend sinks $iterm
        continue
      }
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
      if {![regexp {^(ICG|BUF|INV|CKINV)} [$master getName]]} continue
      if {[string match ICG* [$master getName]]} {
        lappend gates $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [$output getNet]
        }
      }
    }
  }
  return [list $sinks $gates]
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc span_of {iterms} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm $iterms {
    lassign [centroid [list $iterm]] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Synthesis maps every clock gate, the RTL's root gates and its own enable gates, to the
# smallest ICG, which takes about 95 ps to drive a gated branch at the slow corner. ICGx5
# has the same clock pin load and takes about 35.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gate_count
  }
}

# enable gates merged with their root gate
# A leaf behind an enable gate had the root gate, the builder's levels between the two
# and the enable gate on its clock path. Each enable gate instead takes the ungated
# clock and the AND of both enables, so that every leaf passes one gate. Both gates
# hold their test enable on scan_en, and (root | scan_en) & (local | scan_en) equals
# (root & local) | scan_en, so the gated clock has the same edges. The tree above a
# merged gate runs while the block is idle.
proc scan_source {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set merged 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  set parent ""
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set parent [$iterm getInst]
    }
  }
  if {$parent eq ""} continue
  foreach gate [list $inst $parent] {
    if {[scan_source [[$gate findITerm SE] getNet]] ne "scan_en"} {
      utl::error FLW 62 "test enable of [$gate getName] is not scan_en"
    }
  }
  set and [odb::dbInst_create $block $and_master "[$inst getName]_and"]
  set enable_net [odb::dbNet_create $block "[$inst getName]_enable"]
  [$and findITerm A] connect [[$parent findITerm ENA] getNet]
  [$and findITerm B] connect [[$inst findITerm ENA] getNet]
  [$and findITerm Y] connect $enable_net
  [$inst findITerm ENA] disconnect
  [$inst findITerm ENA] connect $enable_net
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect [[$parent findITerm CLK] getNet]
  set box [$inst getBBox]
  $and setLocation [$box xMin] [$box yMin]
  $and setPlacementStatus PLACED
  incr merged
}
utl::report "$merged enable gates merged with their root gate"

# root gates at their loads
# Each root gate stands at the centroid of the flops and macros that it gates, so that
# its branch is no longer than its unit.
set clock_core [[$block findBTerm clk_core] getNet]
set root_gates {}
foreach iterm [$clock_core getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend root_gates $inst
  }
}
if {[llength $root_gates] == 0} {
  utl::error FLW 60 "no root clock gate on clk_core"
}

# gates split by quarter
# A gate whose loads spread over more than one quarter of the core is copied once for
# each quarter that holds a tenth of them, and each copy takes the loads of its
# quarter. A nested gate's position is taken as the centroid of what it gates. The
# copies share the enables, so the function is unchanged.
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# The position and weight of a gate's load: a nested gate counts as the sinks that
# it gates, at their centroid.
proc load_point {iterm} {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [clock_fanout [output_of $inst]] sinks
    if {[llength $sinks] > 0} {
      return [concat [centroid $sinks] [llength $sinks]]
    }
  }
  return [concat [centroid [list $iterm]] 1]
}

proc split_gate {gate} {
  global middle_x middle_y
  set block [ord::get_db_block]
  set net [output_of $gate]
  set groups {}
  set weights {}
  set total 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [load_point $iterm] x y weight
    set quarter [expr {2 * ($x > $middle_x) + ($y > $middle_y)}]
    dict lappend groups $quarter [list $iterm $x $y]
    dict incr weights $quarter $weight
    incr total $weight
  }
  set kept {}
  dict for {quarter weight} $weights {
    if {$weight >= max(8, $total / 10)} {
      lappend kept $quarter
    }
  }
  if {[llength $kept] < 2} {
    return [list $gate]
  }
  set kept [lsort -command [list apply {{weights a b} {
    expr {[dict get $weights $b] - [dict get $weights $a]}}} $weights] $kept]
  set targets [dict create [lindex $kept 0] $net]
  set gates [list $gate]
  # each copy of a nested gate takes its clock from the copy of its parent in the
  # same quarter, where the parent has one
  set clock [[$gate findITerm CLK] getNet]
  set parent {}
  if {[info exists ::quarter_nets([$clock getName])]} {
    set parent $::quarter_nets([$clock getName])
  }
  foreach quarter $kept {
    if {$quarter ne [lindex $kept 0]} continue
    if {[dict exists $parent $quarter]} {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect [dict get $parent $quarter]
    }
  }
  foreach quarter [lrange $kept 1 end] {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_q$quarter"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    if {[dict exists $parent $quarter]} {
      [$copy findITerm CLK] disconnect
      [$copy findITerm CLK] connect [dict get $parent $quarter]
    }
    set copy_net [clock_net "[$net getName]_q$quarter"]
    [$copy findITerm GCLK] connect $copy_net
    $copy setPlacementStatus PLACED
    dict set targets $quarter $copy_net
    lappend gates $copy
  }
  dict for {quarter loads} $groups {
    if {[dict exists $targets $quarter]} {
      set target [dict get $targets $quarter]
    } else {
      # a small group joins the kept quarter beside it, by its first load
      lassign [lindex $loads 0] iterm x y
      set best ""
      foreach candidate $kept {
        set cx [expr {($candidate & 2) ? 3 : 1}]
        set cy [expr {($candidate & 1) ? 3 : 1}]
        set distance [expr {abs((($x > $middle_x) ? 3 : 1) - $cx) + abs((($y > $middle_y) ? 3 : 1) - $cy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $candidate]
        }
      }
      set target [dict get $targets [lindex $best 1]]
    }
    if {$target eq $net} continue
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $target
    }
  }
  dict for {quarter target} $targets {
    set ::quarter_nets([$target getName]) $targets
  }
  return $gates
}

set split_count 0
set all_gates {}
foreach gate $root_gates {
  lassign [clock_fanout [output_of $gate]] sinks nested
  lappend all_gates $gate {*}$nested
}
set root_copies {}
foreach gate $all_gates {
  set copies [split_gate $gate]
  incr split_count [expr {[llength $copies] - 1}]
  if {[lsearch -exact $root_gates $gate] >= 0} {
    lappend root_copies {*}$copies
  }
}
set root_gates $root_copies
utl::report "$split_count gate copies for loads in other quarters"

# root gates split by cluster
# The capture gate and each chain gate drive around a thousand flops of their quarter,
# and the builder gave such a branch five levels. A gate whose loads count more than
# cluster_limit sinks or spread over more than cluster_span um is copied once for each
# cluster of its loads, split in halves along the longer side at the weighted median,
# so that every copy drives one small register.
set cluster_limit 128
set cluster_span 60.0

proc weighted_groups {points limit {span 1e12}} {
  set total 0
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach point $points {
    lassign $point iterm x y weight
    incr total $weight
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  if {($total <= $limit && max($x1 - $x0, $y1 - $y0) <= $span) || [llength $points] <= 1} {
    return [list $points]
  }
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set sum 0
  set cut 0
  foreach point $sorted {
    incr sum [lindex $point 3]
    incr cut
    if {2 * $sum >= $total} break
  }
  set cut [expr {min(max($cut, 1), [llength $sorted] - 1)}]
  return [concat [weighted_groups [lrange $sorted 0 $cut-1] $limit $span] \
    [weighted_groups [lrange $sorted $cut end] $limit $span]]
}

proc cluster_split {gate limit span} {
  set block [ord::get_db_block]
  set net [output_of $gate]
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [load_point $iterm] x y weight
    lappend points [list $iterm $x $y $weight]
  }
  set groups [weighted_groups $points $limit $span]
  set gates [list $gate]
  set index 0
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_c$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [clock_net "[$net getName]_c$index"]
    [$copy findITerm GCLK] connect $copy_net
    $copy setPlacementStatus PLACED
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lappend gates $copy
    incr index
  }
  return $gates
}

set cluster_copies {}
foreach gate $root_gates {
  lappend cluster_copies {*}[cluster_split $gate $cluster_limit [expr {$cluster_span * $units}]]
}
utl::report "[expr {[llength $cluster_copies] - [llength $root_gates]}] root gate copies for clusters of at most $cluster_limit sinks"
set root_gates $cluster_copies

# nested gates at their loads
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $root_gates $inst] >= 0} continue
  lassign [clock_fanout [output_of $inst]] sinks
  if {[llength $sinks] == 0} continue
  lassign [centroid $sinks] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach gate $root_gates {
  lassign [clock_fanout [output_of $gate]] sinks
  lassign [centroid $sinks] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# free flops on taps of their own
# The flops that clk_core reaches without a gate hang on one buffer in each quarter,
# so that the port's tree drives only gates and these taps.
set free_groups {}
set free_count 0
foreach iterm [$clock_core getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    lassign [centroid [list $iterm]] x y
    dict lappend free_groups [expr {2 * ($x > $middle_x) + ($y > $middle_y)}] $iterm
    incr free_count
  }
}
# a quarter with only a few free flops gives them to the largest group
set largest [lindex [lsort -stride 2 -index 1 -command [list apply {{a b} {
  expr {[llength $b] - [llength $a]}}}] $free_groups] 0]
dict for {quarter pins} $free_groups {
  if {$quarter ne $largest && [llength $pins] < 8} {
    dict lappend free_groups $largest {*}$pins
    dict unset free_groups $quarter
  }
}
set free_nets {}
dict for {quarter pins} $free_groups {
  lassign [centroid $pins] x y
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clk_core_free_tap$quarter]
  set free_net [clock_net clk_core_free$quarter]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $free_net
  }
  [$tap findITerm A] connect $clock_core
  [$tap findITerm Y] connect $free_net
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  lappend free_nets $free_net
}
utl::report "[llength $root_gates] root clock gates placed at their loads, $free_count free flops on [llength $free_nets] taps, $gate_count gates sized to [$gate_master getName]"

# macro clock pins off the tree
# The tree builder gives macros a tree of their own and clocks them far ahead of the
# flops. Their clock pins are taken off before the build and joined to the register
# tree after it. In run 19's tree trial a macro joined to the branch of its gate's
# copy, which drives its flops' leaf buffers, arrived 22 to 60 ps after its aim and up
# to 16 ps after the latest flop. So each macro gets a copy of its gate of its own,
# beside its clock pin, with the gate's clock and enables; the builder's tree reaches
# that copy as it reaches the other gates, and the macro joins its output.
set macro_clocks {}
set macro_gates 0
set macro_sources {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    $iterm disconnect
    if {$gate ne ""} {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_m$macro_gates"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [clock_net "[$net getName]_m$macro_gates"]
      [$copy findITerm GCLK] connect $net
      lassign [centre [$iterm getBBox]] x y
      lassign [centre [$inst getBBox]] macro_x macro_y
      set x [expr {$x < $macro_x ? $x - 10 * $units : $x + 10 * $units}]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr macro_gates
      if {[lsearch -exact $macro_sources $gate] < 0} {
        lappend macro_sources $gate
      }
    }
    lappend macro_clocks [list $iterm $net]
  }
}
# a gate left with no loads goes, since its copies do its work
set emptied 0
foreach gate $macro_sources {
  set net [output_of $gate]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} continue
  set root_gates [lsearch -all -inline -not -exact $root_gates $gate]
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $net
  incr emptied
}
utl::report "[llength $macro_clocks] macro clock pins taken off the tree, $macro_gates gate copies beside them, $emptied gates left without loads removed"

detailed_placement
foreach gate $root_gates {
  $gate setPlacementStatus FIRM
}

# small enable branches
# The tree builder gives even a compact register of 64 flops three levels of buffers.
# A register of at most 192 flops within 80 um is split in halves along its longer
# side until each part has at most 32 flops within a half-perimeter of 36 um, and each
# part gets one buffer at its centroid, driven by the gate. A register of 12 flops or
# fewer within 15 um is driven by its gate alone. Run 12 allowed 48 flops within 80 um,
# and its routed leaf nets of 44 flops over 95 um reached 96 ps of clock slew at the
# typical corner, where the specification allows 60, against 62 ps with placement
# parasitics.

proc leaf_groups {iterms {count 32} {perimeter 36.0}} {
  global units
  lassign [span_of $iterms] width height
  if {[llength $iterms] <= 1 || ([llength $iterms] <= $count && $width + $height <= $perimeter * $units)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $iterms {list [lindex [centroid [list $iterm]] $axis] $iterm}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 $half-1] $count $perimeter] \
    [leaf_groups [lrange $sorted $half end] $count $perimeter]]
}

set small_nets {}
set leaf_count 0
set gate_leaves 4
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [output_of $inst]
  set flops {}
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend flops $iterm
    } else {
      incr other
    }
  }
  if {$other > 0 || [llength $flops] == 0 || [llength $flops] > 192} continue
  lassign [span_of $flops] width height
  set span [expr {max($width, $height) / double($units)}]
  if {$span > 80.0} continue
  dict set small_nets [$net getName] 1
  if {[llength $flops] <= 12 && $span <= 15.0} continue
  set groups [leaf_groups $flops]

  # A gate on the ungated clock drives at most gate_leaves leaf buffers. It is copied for
  # each set of leaf groups, and each copy stands at the centroid of its set, since in a
  # trial of run 19's tree one gate took 116 ps to drive fourteen leaf buffers across 80 um.
  set gate_sets [list $groups]
  set ungated [expr {[[$inst findITerm CLK] getNet] eq $clock_core}]
  if {$ungated && [llength $groups] > $gate_leaves} {
    set points [lmap group $groups {concat [list $group] [centroid $group] 1}]
    set gate_sets [lmap part [weighted_groups $points $gate_leaves] {lmap point $part {lindex $point 0}}]
  }
  set index 0
  set set_index 0
  foreach gate_set $gate_sets {
    set gate $inst
    set gate_net $net
    if {$set_index > 0} {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_g$set_index"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set gate_net [clock_net "[$net getName]_g$set_index"]
      [$gate findITerm GCLK] connect $gate_net
      dict set small_nets [$gate_net getName] 1
      incr gate_copies
    }
    if {$ungated} {
      lassign [centroid [concat {*}$gate_set]] x y
      $gate setPlacementStatus PLACED
      $gate setLocation $x $y
    }
    foreach group $gate_set {
      lassign [centroid $group] x y
      set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] "[$inst getName]_leaf$index"]
      set leaf_net [clock_net "[$net getName]_leaf$index"]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      [$leaf findITerm A] connect $gate_net
      [$leaf findITerm Y] connect $leaf_net
      $leaf setLocation $x $y
      $leaf setPlacementStatus PLACED
      incr index
      incr leaf_count
    }
    incr set_index
  }
}
detailed_placement
utl::report "$gate_copies gate copies for at most $gate_leaves leaf buffers each"
utl::report "[dict size $small_nets] small enable branches built with $leaf_count leaf buffers"

# trees
# The builder makes one tree from the clk_core port to the clock pins of every gate and
# free tap, so that each gate sees the clock through the same number of levels, and a
# tree below each gate or tap whose register is not small. A trunk of four INVx13
# inverters, which runs 1 to 18 used, took 138 ps to reach the quarters and left the root
# gates 45 ps apart in run 18. With buffers at most 60 um apart, the latest flop of a
# trial came 19 ps earlier than with the builder's own spacing.
set branch_nets {}
foreach root [concat $free_nets [lmap gate $root_gates {output_of $gate}]] {
  if {![dict exists $small_nets [$root getName]]} {
    lappend branch_nets [$root getName]
  }
  lassign [clock_fanout $root] sinks gates
  foreach gate $gates {
    set name [[output_of $gate] getName]
    if {![dict exists $small_nets $name]} {
      lappend branch_nets $name
    }
  }
}
lappend branch_nets [$clock_core getName]
set clock_apb [[$block findBTerm clk_apb] getNet]
lappend branch_nets [$clock_apb getName]
lassign [clock_fanout $clock_apb] sinks gates
foreach gate $gates {
  set name [[output_of $gate] getName]
  if {![dict exists $small_nets $name]} {
    lappend branch_nets $name
  }
}
utl::report "[llength $branch_nets] clock nets get a tree"

repair_clock_inverters
clock_tree_synthesis \
  -clk_nets [join $branch_nets " "] \
  -library asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120 \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -distance_between_buffers 60 \
  -repair_clock_nets \
  -dont_use_dummy_load
foreach inst [$block getInsts] {
  if {[string match clk_core_free_tap* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
detailed_placement
estimate_parasitics -placement

# wide leaf nets split
# In run 12 a builder's buffer drove 23 flops over a 44 um half-perimeter from outside
# their group, which routed to 68 ps of clock slew at the typical corner. A leaf net past
# the limits of the small branches gets copies of its buffer, each on the same input net
# and at the centroid of its part, so the flops keep their number of levels. A leaf
# buffer more than 8 um from the centroid of its flops is moved there.
proc leaf_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set stack [lmap port {clk_core clk_apb} {[$block findBTerm $port] getNet}]
  set seen {}
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master]} {
        incr flops
      } else {
        incr others
        if {[regexp {^(BUF|INV|ICG)} $master]} {
          set output [output_of $inst]
          if {$output ne "NULL"} {
            lappend stack $output
          }
        }
      }
    }
    if {$flops > 0 && $others == 0} {
      lappend nets $net
    }
  }
  return $nets
}

proc split_leaf_nets {label} {
  set block [ord::get_db_block]
  set split_nets 0
  set split_buffers 0
  set moved 0
  foreach net [leaf_nets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set groups [leaf_groups $loads 32 36.0]
    lassign [centroid [lindex $groups 0]] x y
    set box [$driver getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($::units)}]
    if {[llength $groups] < 2} {
      if {$distance > 8.0} {
        $driver setLocation $x $y
        incr moved
      }
      continue
    }
    set input [[$driver findITerm A] getNet]
    $driver setLocation $x $y
    set index 0
    foreach group [lrange $groups 1 end] {
      lassign [centroid $group] x y
      set name [$driver getName]_part$index
      while {[$block findInst $name] ne "NULL"} {
        incr index
        set name [$driver getName]_part$index
      }
      set copy [odb::dbInst_create $block [$driver getMaster] $name]
      set copy_net [clock_net "[$net getName]_part$index"]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $copy_net
      }
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $copy_net
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      $copy setDoNotTouch [$driver isDoNotTouch]
      incr index
      incr split_buffers
    }
    incr split_nets
  }
  detailed_placement
  estimate_parasitics -placement
  utl::report "$label: $split_nets wide leaf nets split with $split_buffers buffer copies, $moved buffers moved to their flops"
}

split_leaf_nets "built tree"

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
split_leaf_nets "balanced tree"
report_arrivals "balanced tree" clk_core

# free branches sized for idle power
# The builder and the balancing use BUFx12f and BUFx16f throughout. Below the free taps
# those cells run at the full rate in idle, and on run 11's tree their internal power was
# half of the idle standard-cell power. Each buffer there, the taps included, takes the
# smallest size that keeps its own slew and its flops' clock slew within free_slew at the
# slow corner, which leaves the specification's 60 ps at the typical corner with margin.
set free_slew 70.0
set free_sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set free_buffers {}
set free_flops {}
set stack $free_nets
foreach net $free_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend free_buffers [$iterm getInst]
    }
  }
}
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      lappend free_flops $inst
    } elseif {[string match BUF* $master]} {
      lappend free_buffers $inst
      lappend stack [output_of $inst]
    }
  }
}

# The builder's tree above the gates runs in idle as well. In run 19's tree trial its 86
# BUFx16f and their wires drew 2.9 mW in idle, 18% of the workload's standard-cell
# power with everything else, so its buffers are sized in the same way within tree_slew,
# which is tighter to keep the insertion delay.
set tree_slew 55.0
set tree_buffers {}
set stack [list $clock_core]
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [lsearch -exact $free_buffers $inst] < 0} {
      lappend tree_buffers $inst
      lappend stack [output_of $inst]
    }
  }
}

proc set_buffer_size {inst size} {
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
  $inst setDoNotTouch $touch
}

proc free_slew_exceeded {inst limit} {
  if {[get_property [get_pins [$inst getName]/Y] slew_max] > $limit} {
    return 1
  }
  foreach iterm [[output_of $inst] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF)} [[$load getMaster] getName]]
        && [get_property [get_pins [$load getName]/CLK] slew_max] > $limit} {
      return 1
    }
  }
  return 0
}

# A smaller buffer is slower, and sized all the way down within tree_slew the tree of
# trial t brought the latest flop from 302.8 to 311.1 ps. So every buffer, taken from
# the port downwards, steps down one size at a time only while its slew stays within
# its limit and the latest flop below it stays at or before the latest flop of the
# clock as balanced. The change is measured at the outputs of the stage that the
# buffer drives, and what a buffer gives up is charged to every buffer below it.
set sized [concat [lmap inst $tree_buffers {list $inst $tree_slew}] \
  [lmap inst $free_buffers {list $inst $free_slew}]]

# latest flop clock pin arrival below each net, as a dict of net names
proc latest_below {net latest_name} {
  upvar 1 $latest_name latest
  set value -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      set arrival [arrival [sta_pin $iterm]]
      if {$arrival ne ""} {
        set value [expr {max($value, $arrival)}]
      }
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]
              || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      set output [output_of $inst]
      if {$output ne "NULL"} {
        set value [expr {max($value, [latest_below $output latest])}]
      }
    }
  }
  dict set latest [$net getName] $value
  return $value
}

# latest arrival at the outputs of the stage that a buffer drives
proc stage_arrival {inst} {
  set value -1e9
  foreach iterm [[output_of $inst] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      set pin [sta_pin $iterm]
    } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      set pin ""
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set pin [sta_pin $output]
        }
      }
      if {$pin eq ""} continue
    } else {
      continue
    }
    set arrival [arrival $pin]
    if {$arrival ne ""} {
      set value [expr {max($value, $arrival)}]
    }
  }
  return $value
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

estimate_parasitics -placement
set size_aim -1e9
foreach sink [clock_sinks clk_core] {
  set value [arrival [lindex $sink 1]]
  if {$value ne ""} {
    set size_aim [expr {max($size_aim, $value)}]
  }
}
set size_steps 0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set latest {}
  latest_below $clock_core latest
  set shift {}
  set stepped 0
  foreach entry $sized {
    lassign $entry inst limit
    set output [output_of $inst]
    set input [[$inst findITerm A] getNet]
    set inherited [expr {[dict exists $shift [$input getName]] ? [dict get $shift [$input getName]] : 0.0}]
    set below [dict get $latest [$output getName]]
    set given 0.0
    while {1} {
      regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] {} size
      set index [lsearch -exact $free_sizes $size]
      if {$index <= 0} break
      set before [stage_arrival $inst]
      set_buffer_size $inst [lindex $free_sizes [expr {$index - 1}]]
      set change [expr {[stage_arrival $inst] - $before}]
      if {[free_slew_exceeded $inst $limit]
          || $below + $inherited + $given + $change > $size_aim} {
        set_buffer_size $inst $size
        break
      }
      set given [expr {$given + max($change, 0.0)}]
      incr stepped
    }
    dict set shift [$output getName] [expr {$inherited + $given}]
  }
  incr size_steps $stepped
  if {$stepped == 0} break
}
utl::report [format "clock buffers sized down by %d steps against the latest flop at %.1f ps" \
  $size_steps $size_aim]

# The stage measure misses what a smaller buffer's slower edge does further down, and
# in trial w the latest flop came 7.7 ps after the aim once legalized. Every sized
# buffer on the clock path of a flop past the aim then steps up one size, until no
# flop is past it.
set sized_set {}
foreach entry $sized {
  dict set sized_set [[lindex $entry 0] getName] 1
}
proc clock_path_buffers {iterm sized_set} {
  set buffers {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver [$it getInst]
      }
    }
    if {$driver eq ""} break
    if {[dict exists $sized_set [$driver getName]]} {
      lappend buffers $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $buffers
}
detailed_placement
set restored 0
for {set pass 0} {$pass < 8} {incr pass} {
  estimate_parasitics -placement
  set late {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    set value [arrival [sta_pin $iterm]]
    if {$value eq "" || $value <= $size_aim} continue
    set clocks [get_property [sta_pin $iterm] clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "clk_core"} continue
    foreach buffer [clock_path_buffers $iterm $sized_set] {
      dict set late [$buffer getName] $buffer
    }
  }
  set stepped 0
  dict for {name inst} $late {
    regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] {} size
    set index [lsearch -exact $free_sizes $size]
    if {$index >= 0 && $index < [llength $free_sizes] - 1} {
      set_buffer_size $inst [lindex $free_sizes [expr {$index + 1}]]
      incr stepped
    }
  }
  incr restored $stepped
  if {$stepped == 0} break
}
utl::report "clock buffers sized up again by $restored steps for flops past the aim"
set free_count {}
foreach inst $free_buffers {
  dict incr free_count [[$inst getMaster] getName]
}
utl::report "free branches: [llength $free_buffers] buffers on [llength $free_flops] flops sized to $free_count"
set tree_count {}
foreach inst $tree_buffers {
  dict incr tree_count [[$inst getMaster] getName]
}
utl::report "tree above the gates: [llength $tree_buffers] buffers sized to $tree_count"
detailed_placement
estimate_parasitics -placement
report_arrivals "free branches sized" clk_core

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
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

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

proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [arrival [sta_pin $iterm]]
    }
  }
  return ""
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
set worst_slew 0.0
set worst_pin ""
foreach clock {clk_core clk_apb} {
  foreach sink [clock_sinks $clock] {
    set pin [lindex $sink 1]
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
utl::report [format "worst clock-pin slew at the slow corner: %.1f ps at %s" $worst_slew $worst_pin]
report_cts -out_file $reports/cts.rpt

# Trials of the tree stop here, before repair.
if {[info exists ::env(CTS_TREE_ONLY)]} {
  write_db $::env(OUTPUT_DB)
  exit
}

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
