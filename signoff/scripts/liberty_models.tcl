yosys -import

set output $::env(MODELS)
set libraries [lsearch -all -inline -not $::env(TYPICAL_LIB_FILES) *fakeram*]
if {[llength $libraries] == 0} {
  error "no cell library in TYPICAL_LIB_FILES"
}
foreach library $libraries {
  read_liberty -ignore_miss_func $library
}
write_verilog -noattr $output

# clock gates
# read_liberty leaves out cells that a statetable describes, so the clock gates
# get a latch model of their own.
set gates {}
foreach library $libraries {
  if {![string match *SEQ* [file tail $library]]} continue
  set channel [open $library]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline {cell \((ICG\w+)\)} $text] {
    lappend gates $name
  }
}
if {[llength $gates] == 0} {
  error "no clock gate cell in the libraries"
}
set channel [open $output a]
foreach gate [lsort -unique $gates] {
  puts $channel "
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule"
}
close $channel
