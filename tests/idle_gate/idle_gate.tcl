# The free copy clocks its flops at every edge. In the gated copy each flop on the
# gated clock takes the gate's enable as a clock enable, which is what the ICG does
# to it. With -seq 1, equiv_induct assumes the two copies equal in one cycle, in any
# state and not only a reachable one, and proves them equal in the next, so a low
# enable must leave every such flop as it is.
proc prove_gate {top clock enable files} {
  yosys design -reset
  yosys read_slang {*}$files --top $top
  yosys hierarchy -top $top
  yosys proc
  yosys memory
  yosys flatten
  yosys opt_clean
  yosys rename $top free
  yosys copy free gated

  # flops behind the gate
  set clocked "gated/w:$clock %co:+\[CLK\] gated/w:* %d"
  set flops "$clocked gated/t:\$dff %i"
  yosys select -assert-none {*}$clocked gated/t:\$dff %d
  close [file tempfile path]
  yosys tee -q -o $path select -list {*}$flops
  set handle [open $path]
  set cells [split [string trim [read $handle]] "\n"]
  close $handle
  file delete $path
  if {[llength $cells] == 0} {
    error "$top: no flop on $clock"
  }

  yosys setparam -set EN_POLARITY 1 {*}$flops
  yosys chtype -set \$dffe {*}$flops
  yosys cd gated
  foreach cell $cells {
    yosys connect -port [string range $cell 6 end] EN $enable
  }
  yosys cd ..

  yosys equiv_make -inames free gated equiv
  yosys hierarchy -top equiv
  yosys equiv_induct -seq 1
  yosys equiv_status -assert
  puts "idle_gate: $top, [llength $cells] flop cells on $clock behind $enable, proved"
}

set rtl [expr {[info exists ::env(IDLE_GATE_RTL)] ? $::env(IDLE_GATE_RTL) : "rtl"}]

prove_gate scan_sequencer clk enable_sequencer [list $rtl/scan_sequencer.sv]
prove_gate apb_registers clk_registers enable_registers [list $rtl/synchronizer.sv $rtl/apb_registers.sv]
puts "idle_gate: PASS"
