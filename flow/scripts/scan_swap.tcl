read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]

set flops {}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQNx* $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    dict incr others $master
  }
}
if {[llength $flops] == 0} {
  utl::error FLW 20 "no DFFHQN flop to swap"
}

# swap DFFHQN for SDFH
# dbInst swapMaster refuses masters with other pins, so each flop is rebuilt under its
# own name with the same D, CLK and QN nets. Until the chains are stitched by placement,
# SI and SE sit on a tie cell of the flop's own, which the placer keeps beside it and
# stitching removes. The tie nets are do-not-touch to keep the resizer from splitting them.
set swapped {}
foreach inst $flops {
  set name [$inst getName]
  regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_$suffix] ${name}_scan_tie]
  set tie_net [odb::dbNet_create $block ${name}_scan_tie]
  foreach pin {L SI SE} instance [list $tie $scan $scan] {
    [$instance findITerm $pin] connect $tie_net
  }
  $tie_net setDoNotTouch 1
  dict incr swapped [$scan_master getName]
}

dict for {master count} $swapped {
  utl::report "swapped to $master: $count"
}
dict for {master count} $others {
  utl::report "left without scan: $master $count"
}

write_db $::env(OUTPUT_DB)
