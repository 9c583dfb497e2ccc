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
