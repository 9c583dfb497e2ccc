# Detailed route of the ECO round, on the database that eco_hide.py prepared
# The router sees the changed nets, and the nets near the new cells that were left to
# it, as regular nets, and every other signal net as fixed special wires with its pins
# disconnected and its own wire detached. After the route those nets get back their
# wires, pins and flags, and the stage fails unless each wire is whole and each routed
# net has a wire.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

proc read_names {path} {
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return [lsearch -all -inline -not -exact $lines ""]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 110 "the ECO lists name the net $name, which the database lacks"
  }
  return $net
}

set hidden {}
set entries 0
foreach line [read_names $::env(HIDDEN_NETS)] {
  lassign [split $line " "] name id
  set net [find_net $name]
  set wire [odb::dbWire_getWire $block $id]
  if {$wire eq "NULL" || [$wire getNet] ne "NULL" || [$net getWire] ne "NULL"} {
    utl::error FLW 112 "the hidden net $name lacks its detached wire $id"
  }
  lappend hidden [list $net $wire]
  incr entries [$wire count]
}
set routed {}
foreach name [concat [read_names $::env(TOUCHED_NETS)] [read_names $::env(FREED_NETS)]] {
  lappend routed [find_net $name]
}
utl::report "[llength $routed] nets to route, [llength $hidden] hidden nets with $entries wire entries"

if {[llength $routed] > 0} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set start [clock seconds]
  detailed_route \
    -droute_end_iter 30 \
    -output_drc $reports/eco_route_drc.rpt \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
  utl::report "detailed route: $violations violations in [expr {[clock seconds] - $start}] s"
  if {$violations > 0} {
    # With blocks from an earlier round the router may be unable to clear one; the
    # check then trades such blocks for freed nets (eco_check.py), so the round ends
    # with status 3 and writes nothing.
    if {[file exists $::env(ECO_BLOCKS)] && [file size $::env(ECO_BLOCKS)] > 0} {
      utl::warn FLW 117 "the ECO route left $violations violations with blocks drawn, listed in $reports/eco_route_drc.rpt"
      exit 3
    }
    utl::error FLW 111 "the ECO route left $violations violations, listed in $reports/eco_route_drc.rpt"
  }
}

# The hidden nets get back their wires, flags and pins, and lose the special copies.
set after 0
foreach entry $hidden {
  lassign $entry net wire
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 116 "the ECO route gave the hidden net [$net getName] a wire"
  }
  $wire attach $net
  incr after [[$net getWire] count]
  $net destroySWires
  $net clearSpecial
}
if {$after != $entries} {
  utl::error FLW 113 "the hidden nets held $entries wire entries before the ECO route and $after after it"
}
set count 0
foreach line [read_names $::env(HIDDEN_PINS)] {
  lassign [split $line " "] net_name inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 114 "the ECO pin list names the cell $inst_name, which the database lacks"
  }
  [$inst findITerm $term_name] connect [find_net $net_name]
  incr count
}
foreach line [read_names $::env(DONT_TOUCH)] {
  lassign [split $line " "] kind name
  if {$kind eq "net"} {
    [find_net $name] setDoNotTouch 1
  } else {
    [$block findInst $name] setDoNotTouch 1
  }
}
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 115 "the net [$net getName] has no wire after the ECO route"
  }
}
utl::report "hidden nets restored: $count pins connected again, $after wire entries kept"
report_design_area
write_db $::env(OUTPUT_DB)
