set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set database $::env(CHECK_DB)
set sdc [file join [file dirname [info script]] ../../constraints/$mode.sdc]
set libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach path [list $database $sdc {*}$::env($libraries)] {
  if {![file readable $path]} {
    utl::error CHK 31 "no file $path"
  }
}
file mkdir $work

read_db $database
set block [ord::get_db_block]

# libraries of one corner
# The kit's clock gates give their falling-only arc a condition that turns off
# the default arc when ENA or SE is held at 1, so with scan_en at 1 the timer
# passes no edge to the gated flops. A copy of each such library drops the
# condition.
foreach path $::env($libraries) {
  if {[file extension $path] eq ".lib" && [string match *SEQ* [file tail $path]]} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$mended > 0} {
      set path [file join $work [file tail $path]]
      set channel [open $path w]
      puts -nonewline $channel $text
      close $channel
    }
  }
  read_liberty $path
}

# parasitics
# A routed database is timed with its extracted SPEF only. An unrouted one gets
# placement estimates, and its figures are marked as such.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $::env(CHECK_SPEF)
  if {![file readable $spef]} {
    utl::error CHK 32 "the database is routed and its SPEF $spef is missing"
  }
  read_spef $spef
  set parasitics "extracted parasitics"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}

set ::clock_tree_built 1
read_sdc $sdc

set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr tree
  }
}
if {$tree == 0} {
  utl::error CHK 33 "$database has no clock tree (no clkbuf cell)"
}

# arrivals
# Every sink is read at the rising edge with the late derate of the SDC, so the
# spread is between like arrivals.
proc sink_pins {pattern pin} {
  set cells [get_cells -hierarchical -filter "ref_name =~ $pattern" *]
  if {[llength $cells] == 0} {
    return {}
  }
  return [get_pins -of_objects $cells -filter "name == $pin"]
}

set sinks {}
set unclocked {}
foreach {kind pattern pin} {flop SDFH* CLK flop DFF* CLK macro fakeram* clk gate ICG* CLK} {
  foreach sink [sink_pins $pattern $pin] {
    set arrival [get_property $sink arrival_max_rise]
    set clocks [get_property $sink clocks]
    if {![string is double -strict $arrival] || [string match *INF* $arrival] || [llength $clocks] == 0} {
      lappend unclocked [get_full_name $sink]
      continue
    }
    foreach clock $clocks {
      lappend sinks [list $kind [get_full_name $clock] [get_full_name $sink] $arrival]
    }
  }
}
if {[llength $unclocked] > 0} {
  utl::error CHK 34 "[llength $unclocked] clock pins have no clock arrival, first: [lindex $unclocked 0]"
}

# skew and insertion delay
set failures 0
foreach clock [lsort [lsort -unique [lmap sink $sinks {lindex $sink 1}]]] {
  set arrivals [lmap sink $sinks {
    if {[lindex $sink 1] eq $clock && [lindex $sink 0] ne "gate"} {lindex $sink 3} else continue
  }]
  if {[llength $arrivals] == 0} continue
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$latest - $earliest}]
  foreach {name value limit} [list clock_skew $skew 80 clock_insertion $latest 350] {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    puts [format "FIGURE %s_%s_%s_%s_ps %.1f %d %s" $name $mode $corner $clock $value $limit $verdict]
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }
  utl::report [format "%s %s %s: %d flop and macro clock pins, arrivals %.1f to %.1f ps, %s" \
    $mode $corner $clock [llength $arrivals] $earliest $latest $parasitics]
}

# table of clock gates and macros
set rows [lsort -real -index 3 [lmap sink $sinks {
  if {[lindex $sink 0] in {gate macro}} {set sink} else continue
}]]
set widths {10 8 8 8}
foreach row $rows {
  set widths [lmap width $widths field [lrange $row 0 2] {expr {max($width, [string length $field])}}]
}
lset widths 3 12
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set line_format [join [lmap width $widths {format "%%-%ds" $width}] "  "]

set channel [open $::env(CHECK_REPORT) w]
puts $channel "Mode $mode, $corner corner"
puts $channel [string repeat - [string length "Mode $mode, $corner corner"]]
puts $channel ""
puts $channel "Late arrival of the rising clock edge at each clock gate and macro clock pin,\nwith $parasitics and the derates of the mode."
puts $channel ""
puts $channel $rule
puts $channel [string trimright [format $line_format kind clock pin "arrival (ps)"]]
puts $channel $rule
foreach row $rows {
  lassign $row kind clock pin arrival
  puts $channel [string trimright [format $line_format $kind $clock $pin [format %.1f $arrival]]]
}
puts $channel $rule
puts $channel ""
foreach kind {gate macro} {
  foreach clock [lsort -unique [lmap row $rows {lindex $row 1}]] {
    set arrivals [lmap row $rows {
      if {[lindex $row 0] eq $kind && [lindex $row 1] eq $clock} {lindex $row 3} else continue
    }]
    if {[llength $arrivals] == 0} continue
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts $channel [format "The %d %s pins on %s arrive from %.1f to %.1f ps, a spread of %.1f ps." \
      [llength $arrivals] [dict get {gate "clock gate" macro "macro clock"} $kind] $clock $earliest $latest \
      [expr {$latest - $earliest}]]
    puts $channel ""
  }
}
close $channel

if {$failures > 0} {
  utl::error CHK 35 "$failures clock figures miss their limits in mode $mode at the $corner corner"
}
