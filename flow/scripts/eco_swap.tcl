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
# (LVT to RVT), or, where that breaks setup, the capturing register takes the next
# faster one (LVT to SLVT), whose hold time is shorter. Flavours share footprint and
# pins, so the wires stay as routed. A swap stays only if the design's worst setup
# slack at the slow corner stays positive and its worst hold slack at the fast corner
# improves.
proc flavour {master from to} {
  set name [$master getName]
  if {![regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_${to}" other]} {
    return ""
  }
  set result [[ord::get_db] findMaster $other]
  return [expr {$result eq "NULL" ? "" : $result}]
}

proc try_swap {inst new} {
  set old [$inst getMaster]
  set hold_before [sta::worst_slack -min -corner fast]
  $inst swapMaster $new
  set hold_after [sta::worst_slack -min -corner fast]
  set setup_after [sta::worst_slack -max -corner slow]
  if {$setup_after < 0.0 || $hold_after <= $hold_before} {
    $inst swapMaster $old
    utl::report [format "%s: %s kept, %s gave setup %.1f ps and hold %.1f ps" [$inst getName] \
      [$old getName] [$new getName] $setup_after $hold_after]
    return 0
  }
  utl::report [format "%s: %s to %s, hold %.1f to %.1f ps" [$inst getName] [$old getName] \
    [$new getName] $hold_before $hold_after]
  return 1
}

proc register_of {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  if {[llength $cells] == 0} {
    return "NULL"
  }
  return [sta::sta_to_db_inst [lindex $cells 0]]
}

set swapped 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 200 -slack_max 0.0]
  if {[llength $paths] == 0} break
  # The path objects go stale with the first swap, so the registers are taken first.
  set pairs {}
  foreach path $paths {
    dict set pairs [list [register_of [get_property $path startpoint]] \
      [register_of [get_property $path endpoint]]] 1
  }
  foreach pair [dict keys $pairs] {
    lassign $pair launch capture
    set done 0
    if {$launch ne "NULL"} {
      set slower [flavour [$launch getMaster] L R]
      if {$slower ne ""} {
        set done [try_swap $launch $slower]
      }
    }
    if {!$done && $capture ne "NULL"} {
      set faster [flavour [$capture getMaster] L SL]
      if {$faster ne ""} {
        set done [try_swap $capture $faster]
      }
    }
    incr swapped $done
  }
  report_slack "swap pass $pass"
}
utl::report "$swapped registers swapped to another flavour"

report_slack "after the swaps"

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
