# The kit's clock gates give their falling-only CLK to GCLK arc the condition
# (ENA) + (!ENA * SE). With scan_en held at 1 the condition is true, the timer
# drops the default arc, and no edge passes a clock gate in shift mode. Each
# sequential library is read from a copy without that condition, which is the
# arc that the gate has in either state.
proc read_gate_liberty {path work} {
  if {[file extension $path] ne ".lib" || ![string match *SEQ* [file tail $path]]} {
    read_liberty $path
    return
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$mended == 0} {
    utl::error FLW 95 "no clock-gate arc condition in $path"
  }
  file mkdir $work
  set copy [file join $work [pid]_[file tail $path]]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
  file delete $copy
}
