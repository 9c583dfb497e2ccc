set block [ord::get_db_block]

proc tie_value {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  switch -glob [[[$driver getInst] getMaster] getName] {
    TIELO* { return 0 }
    TIEHI* { return 1 }
  }
  return ""
}

# clock gates with a constant enable
# Yosys can derive a register enable that ABC later reduces to 1. Such a gate
# only adds insertion delay, and OpenSTA passes no edge through it, so its
# flops go back onto the gate's own clock. The RTL's gates (u_icg) stay.
set removed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match */u_icg [$inst getName]]} continue
  set enable [[$inst findITerm ENA] getNet]
  set value [tie_value $enable]
  if {$value eq ""} continue
  if {$value == 0} {
    error "[$inst getName] has its enable tied low"
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach sink [$gated getITerms] {
    if {[$sink getInst] eq $inst} continue
    $sink disconnect
    $sink connect $clock
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
  incr removed
}
puts "clock gates with a constant enable removed: $removed"

# test enables of the synthesized clock gates
# Yosys ties them low inside each module. On the flat netlist they move to
# scan_en, so that every gated flop shifts. The RTL's gates are on it already.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  if {[tie_value $net] ne "0"} {
    error "[$inst getName]/SE is driven neither by scan_en nor by a tie cell"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr moved
}
puts "clock gates moved to scan_en: $moved"

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isOutputSignal] || $net eq "NULL"} continue
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# flat netlist
write_verilog $::env(RESULTS_DIR)/1_synth.v
