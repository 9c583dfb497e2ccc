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
set db [ord::get_db]

set ::original {}
foreach inst [$block getInsts] {
  dict set ::original [$inst getName] [[$inst getMaster] getName]
}

# parasitics of the routed database, read by each corner on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/routed.spef
read_spef -corner slow $reports/routed.spef
read_spef -corner fast $reports/routed.spef

proc report_slack {label} {
  utl::report [format "%s: slow corner WNS %.1f ps, TNS %.1f ps, fast corner hold %.1f ps" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]
}
report_slack "routed database"

# hold by threshold voltage
# The register that launches a hold miss takes the next slower flavour of its cell
# (LVT to RVT), or, where that does not help, the capturing register takes the next
# faster one (LVT to SLVT), whose hold time is shorter. Then the cells of the data path
# still missing take the next slower flavour one by one from the launch. Flavours share
# footprint and pins, so the wires stay as routed. A swap stays only if the design's
# worst setup slack at the slow corner stays positive, its worst hold slack at the fast
# corner does not fall, and the miss it was made for improves. Run 13 left two misses
# at -1.0 ps because each swap was judged by the design's worst slack alone, which the
# other miss held. An endpoint counts as a miss below hold_target, which leaves a little
# room for the difference between this extraction and sign-off's.
set hold_target 2.0

proc flavour {master from to} {
  set name [$master getName]
  if {![regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_${to}" other]} {
    return ""
  }
  set result [[ord::get_db] findMaster $other]
  return [expr {$result eq "NULL" ? "" : $result}]
}

proc slower {master} {
  set result [flavour $master SL L]
  if {$result eq ""} {
    set result [flavour $master L R]
  }
  return $result
}

proc endpoint_hold {pin_name} {
  set paths [find_timing_paths -to [get_pins $pin_name] -path_delay min -corner fast]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc try_swap {inst new endpoint} {
  set old [$inst getMaster]
  set hold_before [sta::worst_slack -min -corner fast]
  set end_before [endpoint_hold $endpoint]
  $inst swapMaster $new
  set hold_after [sta::worst_slack -min -corner fast]
  set end_after [endpoint_hold $endpoint]
  set setup_after [sta::worst_slack -max -corner slow]
  if {$setup_after < 0.0 || $hold_after < $hold_before || $end_after <= $end_before} {
    $inst swapMaster $old
    utl::report [format "%s: %s kept, %s gave setup %.1f ps and hold %.1f ps (%.1f ps at %s)" \
      [$inst getName] [$old getName] [$new getName] $setup_after $hold_after $end_after $endpoint]
    return 0
  }
  utl::report [format "%s: %s to %s, hold %.1f to %.1f ps at %s" [$inst getName] [$old getName] \
    [$new getName] $end_before $end_after $endpoint]
  return 1
}

proc db_inst {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  if {[llength $cells] == 0} {
    return "NULL"
  }
  return [sta::sta_to_db_inst [lindex $cells 0]]
}

# The path objects go stale with the first swap, so each pass takes the endpoints and
# the instances along their paths first.
proc hold_misses {} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
      -slack_max $::hold_target] {
    set cells {}
    foreach point [get_property $path points] {
      set inst [db_inst [get_property $point pin]]
      if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
    lappend misses [list [get_full_name [get_property $path endpoint]] \
      [db_inst [get_property $path startpoint]] [db_inst [get_property $path endpoint]] $cells]
  }
  return $misses
}

# clock skew by threshold voltage
# The clock check takes the late arrival at every flop and SRAM clock pin of a clock,
# and the skew is the latest less the earliest. Routing moves each branch of the
# tree a little from where the tree stage balanced it, so a branch can end early.
# The earliest pin's clock path takes the next slower flavour in one of its cells
# below the trunk: the highest cell whose loads all stay clear of the latest pin,
# so that one swap lifts as many early pins as it can without touching the latest.
# Flavours share footprint and pins, so the wires stay as routed, and the tree's
# dont-touch mark, which keeps repair off its nets, is lifted for the swap alone. A swap
# stays only if the clock's latest arrival does not rise, the pins' summed shortfall
# below the window falls and the design's worst setup
# slack at the slow corner stays positive. Hold misses that it causes are left to the
# hold passes below. The arrivals are the worst over both corners, which are those of
# the slow corner, where the skew and the insertion delay are largest. The fast corner
# is not judged here; the clock check measures both corners from the final database.
# The window keeps 4 ps of the 80 ps limit for the difference between this session's
# timing of the merged flow constraints and the clock check's timing of each mode.
# Run 13's routed database read 86.0 ps at the slow corner in the clock check.
set skew_window 76.0

proc sink_arrivals {} {
  set result {}
  foreach {pattern pin} {SDFH* CLK DFF* CLK fakeram* clk} {
    set cells [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern" *]
    if {[llength $cells] == 0} continue
    foreach sink [get_pins -of_objects $cells -filter "name == $pin"] {
      set arrival [get_property $sink arrival_max_rise]
      if {![string is double -strict $arrival]} continue
      set inst [[sta::sta_to_db_pin $sink] getInst]
      foreach clock [get_property $sink clocks] {
        dict set result [get_full_name $clock] [$inst getName] $arrival
      }
    }
  }
  return $result
}

proc is_sink {inst} {
  return [regexp {^(SDFH|DFF|fakeram)} [[$inst getMaster] getName]]
}

# the flop and macro instances below the output of a clock cell
proc loads_below {inst} {
  if {[info exists ::loads_below($inst)]} {
    return $::loads_below($inst)
  }
  set result {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set other [$load getInst]
      if {[is_sink $other]} {
        lappend result [$other getName]
      } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[$other getMaster] getName]]} {
        lappend result {*}[loads_below $other]
      }
    }
  }
  set ::loads_below($inst) $result
  return $result
}

# the clock cells above a sink, nearest first, up to the trunk
proc clock_path {sink} {
  set cells {}
  set inst [[ord::get_db_block] findInst $sink]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
      set net [$iterm getNet]
    }
  }
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [regexp {^(INV|CKINV)} [[$driver getMaster] getName]]} break
    lappend cells $driver
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  return $cells
}

proc clock_skew {arrivals} {
  set values [dict values $arrivals]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# how far the pins of a clock fall short of the window below its latest pin, summed,
# so that a swap counts even where another pin shares the earliest arrival
proc shortfall {arrivals} {
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set sum 0.0
  foreach arrival [dict values $arrivals] {
    set sum [expr {$sum + max(0.0, $latest - $::skew_window - $arrival)}]
  }
  return $sum
}

set skew_swaps 0
set all_arrivals [sink_arrivals]
foreach clock [lsort [dict keys $all_arrivals]] {
  lassign [clock_skew [dict get $all_arrivals $clock]] earliest latest
  utl::report [format "clock %s before the skew swaps: arrivals %.1f to %.1f ps, skew %.1f ps" \
    $clock $earliest $latest [expr {$latest - $earliest}]]
  set tried {}
  for {set round 1} {$round <= 60} {incr round} {
    set arrivals [dict get [sink_arrivals] $clock]
    lassign [clock_skew $arrivals] earliest latest
    if {$latest - $earliest <= $skew_window} break
    set sink ""
    dict for {name arrival} $arrivals {
      if {$arrival == $earliest} {
        set sink $name
        break
      }
    }
    set done 0
    foreach inst [lreverse [clock_path $sink]] {
      set new [slower [$inst getMaster]]
      if {$new eq "" || [lsearch -exact $tried "[$inst getName] [$new getName]"] >= 0} continue
      set highest [tcl::mathfunc::max {*}[lmap load [loads_below $inst] {
        expr {[dict exists $arrivals $load] ? [dict get $arrivals $load] : 0.0}
      }]]
      if {$highest > $latest - 2.0} continue
      lappend tried "[$inst getName] [$new getName]"
      set old [$inst getMaster]
      set untouchable [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $new
      set new_arrivals [dict get [sink_arrivals] $clock]
      lassign [clock_skew $new_arrivals] new_earliest new_latest
      set setup_after [sta::worst_slack -max -corner slow]
      if {$new_latest > $latest + 0.05 || [shortfall $new_arrivals] >= [shortfall $arrivals] - 0.05
          || $setup_after < 0.0} {
        $inst swapMaster $old
        $inst setDoNotTouch $untouchable
        utl::report [format "%s: %s kept, %s gave arrivals %.1f to %.1f ps and setup %.1f ps" \
          [$inst getName] [$old getName] [$new getName] $new_earliest $new_latest $setup_after]
        continue
      }
      $inst setDoNotTouch $untouchable
      utl::report [format "%s: %s to %s for skew, %d pins below, arrivals %.1f to %.1f ps" \
        [$inst getName] [$old getName] [$new getName] [llength [loads_below $inst]] \
        $new_earliest $new_latest]
      incr skew_swaps
      set done 1
      break
    }
    if {!$done} {
      utl::report "no cell above $sink lifts it without passing the latest pin"
      break
    }
  }
  lassign [clock_skew [dict get [sink_arrivals] $clock]] earliest latest
  utl::report [format "clock %s after the skew swaps: arrivals %.1f to %.1f ps, skew %.1f ps" \
    $clock $earliest $latest [expr {$latest - $earliest}]]
}
utl::report "$skew_swaps clock cells swapped to a slower flavour for skew"
report_slack "after the skew swaps"

set swapped 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set misses [hold_misses]
  if {[llength $misses] == 0} break
  foreach miss $misses {
    lassign $miss endpoint launch capture
    if {[endpoint_hold $endpoint] >= $hold_target} continue
    set done 0
    if {$launch ne "NULL" && [regexp {^(SDFH|DFF)} [[$launch getMaster] getName]]} {
      set new [flavour [$launch getMaster] L R]
      if {$new ne ""} {
        set done [try_swap $launch $new $endpoint]
      }
    }
    if {!$done && $capture ne "NULL"} {
      set new [flavour [$capture getMaster] L SL]
      if {$new ne ""} {
        set done [try_swap $capture $new $endpoint]
      }
    }
    incr swapped $done
  }
  report_slack "register pass $pass"
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set misses [hold_misses]
  if {[llength $misses] == 0} break
  foreach miss $misses {
    lassign $miss endpoint launch capture cells
    foreach inst $cells {
      if {[endpoint_hold $endpoint] >= $hold_target} break
      if {$inst eq $launch || $inst eq $capture || [[$inst getMaster] isBlock]
          || [regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]} continue
      set new [slower [$inst getMaster]]
      if {$new ne ""} {
        incr swapped [try_swap $inst $new $endpoint]
      }
    }
  }
  report_slack "data path pass $pass"
}
utl::report "$swapped cells swapped to another flavour"

report_slack "after the swaps"

# slew by threshold voltage
# A routed net can come out longer than global routing estimated it, so that its
# loads see a transition over Liberty's limit at the slow corner. Its driver takes the
# next faster flavour if setup stays positive and the worst hold slack does not fall.
proc try_slew_swap {inst new} {
  set old [$inst getMaster]
  set hold_before [sta::worst_slack -min -corner fast]
  $inst swapMaster $new
  set hold_after [sta::worst_slack -min -corner fast]
  set setup_after [sta::worst_slack -max -corner slow]
  if {$setup_after < 0.0 || $hold_after < $hold_before} {
    $inst swapMaster $old
    utl::report [format "%s: %s kept, %s gave setup %.1f ps and hold %.1f ps" [$inst getName] \
      [$old getName] [$new getName] $setup_after $hold_after]
    return 0
  }
  utl::report [format "%s: %s to %s for slew" [$inst getName] [$old getName] [$new getName]]
  return 1
}

# The limit is taken 20 ps inside Liberty's 320 ps, for the difference between this
# extraction and sign-off's.
set_max_transition 300 [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set slew_drivers {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      dict set slew_drivers [[$other getInst] getName] [$other getInst]
    }
  }
}
set slew_swaps 0
dict for {name inst} $slew_drivers {
  set master [$inst getMaster]
  set faster [flavour $master L SL]
  if {$faster eq ""} {
    set faster [flavour $master R SL]
  }
  if {$faster eq ""} {
    utl::report "$name ([$master getName]) drives a slew miss and has no faster flavour"
    continue
  }
  incr slew_swaps [try_slew_swap $inst $faster]
}
utl::report "[dict size $slew_drivers] drivers of slew misses, $slew_swaps swapped to a faster flavour"
report_check_types -max_slew -violators > $reports/swap_slew.rpt
report_slack "after the slew swaps"

# The extraction dropped the router's patches from this database, so the swaps are
# written as a list and applied to the routed database in a session of their own.
set channel [open $::env(SWAP_LIST) w]
foreach inst [$block getInsts] {
  if {[dict exists $::original [$inst getName]]
      && [dict get $::original [$inst getName]] ne [[$inst getMaster] getName]} {
    puts $channel [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $channel
