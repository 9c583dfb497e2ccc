# power at TT of the clock cells that run while every gate is closed
read_db $::env(DB)
foreach l $::env(TT_LIBS) { read_liberty $l }
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set block [ord::get_db_block]
set cells {}
set gates 0
foreach port {clk_core clk_apb} {
  set stack [list [[$block findBTerm $port] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]; set stack [lrange $stack 0 end-1]
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} continue
      set inst [$it getInst]; set m [[$inst getMaster] getName]
      if {[string match ICG* $m]} { lappend cells [$inst getName]; incr gates; continue }
      if {[regexp {^(BUF|INV|CKINV)} $m]} {
        lappend cells [$inst getName]
        foreach o [$inst getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend stack [$o getNet] } }
      }
    }
  }
}
puts "ungated clock cells [llength $cells], gates $gates"
report_power -instances [get_cells $cells] > $::env(OUT)

# a closed gate's output does not switch, so a gate counts its internal and leakage power
set gate_names {}
foreach name $cells {
  if {[string match ICG* [get_property [get_cells $name] ref_name]]} {
    dict set gate_names $name 1
  }
}
set total 0.0
set channel [open $::env(OUT)]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 0]]} continue
  lassign $line internal switching leakage sum name
  if {[dict exists $gate_names $name]} {
    set total [expr {$total + $internal + $leakage}]
  } else {
    set total [expr {$total + $sum}]
  }
}
close $channel
puts [format "idle clock cells: %.2f mW" [expr {$total * 1e3}]]
