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
source [file join [file dirname [info script]] ../../flow/scripts/gate_liberty.tcl]
foreach path $::env($libraries) {
  read_gate_liberty $path $work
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
  # The clock-tree stage estimates clock wires on M5, the middle of the layers that
  # routes them, where the platform's default stands for M2.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement, clock wires on M5"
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

# The design is timed once before the property queries, because a query ahead
# of the first timing update crashes OpenSTA.
sta::worst_slack -max

# branch of a clock net
# The walk goes up through buffers and inverters to the port and counts the clock
# gates in series on the way. The gate nearest the port is the branch's root gate.
# A net that the walk follows up to the port without a gate is ungated.
proc clock_branch {net} {
  global branches
  set name [$net getName]
  if {[info exists branches($name)]} {
    return $branches($name)
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      break
    }
  }
  if {$driver eq ""} {
    if {[llength [$net getBTerms]] == 0} {
      utl::error CHK 36 "clock net $name has no driver"
    }
    set branches($name) {{} 0}
    return $branches($name)
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lassign [clock_branch [[$inst findITerm CLK] getNet]] root depth
    if {$root eq ""} {
      set root [$inst getName]
    }
    set branches($name) [list $root [expr {$depth + 1}]]
    return $branches($name)
  }
  if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
    utl::error CHK 37 "clock net $name is driven by [$inst getName] ($master), neither a buffer nor a clock gate"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set branches($name) [clock_branch [$iterm getNet]]
      return $branches($name)
    }
  }
  utl::error CHK 36 "clock net $name is driven by [$inst getName], whose input is on no net"
}

# arrivals
# Every sink is read at the rising edge with the late derate of the SDC, so the
# spread is between like arrivals. The early arrival is kept for the latency
# that integration sees.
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
    set early [get_property $sink arrival_min_rise]
    set clocks [get_property $sink clocks]
    if {![string is double -strict $arrival] || [string match *INF* $arrival]
        || ![string is double -strict $early] || [string match *INF* $early] || [llength $clocks] == 0} {
      lappend unclocked [get_full_name $sink]
      continue
    }
    set iterm [sta::sta_to_db_pin $sink]
    lassign [clock_branch [$iterm getNet]] root depth
    set inst [[$iterm getInst] getName]
    set is_root [expr {$kind eq "gate" && $root eq ""}]
    if {$is_root} {
      set root $inst
    }
    foreach clock $clocks {
      lappend sinks [list $kind [get_full_name $clock] [get_full_name $sink] $arrival $early $root $depth $is_root]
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

# tables
proc table {channel header rows {minimums {}}} {
  set widths [lmap field $header minimum $minimums {
    expr {max([string length $field], $minimum eq "" ? 0 : $minimum)}
  }]
  foreach row $rows {
    set widths [lmap width $widths field $row {expr {max($width, [string length $field])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set line_format [join [lmap width $widths {format "%%-%ds" $width}] "  "]
  puts $channel $rule
  puts $channel [string trimright [format $line_format {*}$header]]
  puts $channel $rule
  foreach row $rows {
    puts $channel [string trimright [format $line_format {*}$row]]
  }
  puts $channel $rule
}

proc field {kind clock index} {
  upvar sinks sinks
  return [lmap sink $sinks {
    if {[lindex $sink 0] in $kind && [lindex $sink 1] eq $clock} {lindex $sink $index} else continue
  }]
}

proc range {values} {
  if {[llength $values] == 0} {
    return -
  }
  return [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc spread {values} {
  if {[llength $values] == 0} {
    return -
  }
  return [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

set clocks [lsort -unique [lmap sink $sinks {lindex $sink 1}]]

# limits
set limit_rows {}
foreach clock $clocks {
  set arrivals [field {flop macro} $clock 3]
  if {[llength $arrivals] == 0} continue
  set latest [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]
  lappend limit_rows [list $clock [llength [field flop $clock 3]] [llength [field macro $clock 3]] \
    [range $arrivals] [format %.1f $latest] 350 [format %.1f $skew] 80 \
    [expr {$latest <= 350 && $skew <= 80 ? "met" : "missed"}]]
}

# latency and clock ports
# The SDC's port budgets count from the mean register latency, which the
# sign-off script that it sources computes: the mean, over the register clock
# pins, of the midpoint of each pin's early and late arrival. Macros and clock
# gates are left out of it.
if {[info commands mean_clock_arrival] eq ""} {
  utl::error CHK 38 "$sdc defines no mean_clock_arrival, so the latency of the port budgets is unknown"
}
set scene [sta::find_scene [sta::cmd_scene]]
set latency_rows {}
set port_rows {}
foreach clock $clocks {
  set mean [mean_clock_arrival $clock]
  if {![string is double -strict $mean] || $mean <= 0.0} {
    utl::error CHK 39 "no register latency for $clock"
  }
  set flops [field flop $clock 3]
  set sinks_early [field {flop macro} $clock 4]
  set sinks_late [field {flop macro} $clock 3]
  lappend latency_rows [list $clock [format %.1f [tcl::mathfunc::min {*}$sinks_early]] [format %.1f $mean] \
    [format %.1f [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]] \
    [format %.1f [tcl::mathfunc::max {*}$sinks_late]]]

  foreach port [get_property [get_clocks $clock] sources] {
    set net [get_nets -quiet [get_full_name $port]]
    if {[llength $net] != 1} {
      utl::error CHK 40 "no net on the clock port [get_full_name $port]"
    }
    set pin_capacitance 0.0
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set port_model [$pin liberty_port]
      if {$port_model eq "NULL"} {
        utl::error CHK 40 "the clock load [get_full_name $pin] has no Liberty pin"
      }
      set pin_capacitance [expr {$pin_capacitance + [$port_model capacitance $scene max]}]
      lappend loads [get_full_name $pin]
    }
    if {[llength $loads] == 0} {
      utl::error CHK 40 "the clock port [get_full_name $port] drives no pin"
    }
    set wire_capacitance [$net wire_capacitance $scene max]
    lappend port_rows [list [get_full_name $port] $clock [join $loads ", "] \
      [format %.2f [expr {$pin_capacitance * 1e15}]] [format %.2f [expr {$wire_capacitance * 1e15}]] \
      [format %.2f [expr {($pin_capacitance + $wire_capacitance) * 1e15}]]]
  }
}

# root gates and their branches
# Every sink belongs to the root gate above it, or to no gate.
set branch_rows {}
set enable_rows {}
foreach clock $clocks {
  set roots [lsort -real -index 1 [lmap sink $sinks {
    if {[lindex $sink 7] && [lindex $sink 1] eq $clock} {list [lindex $sink 5] [lindex $sink 3] [lindex $sink 2]} else continue
  }]]
  foreach entry [concat [list [list {} - {}]] $roots] {
    lassign $entry root arrival pin
    set enables {}
    set members {}
    set depth 0
    foreach sink $sinks {
      lassign $sink kind sink_clock name late early sink_root sink_depth is_root
      if {$sink_clock ne $clock || $sink_root ne $root} continue
      if {$kind eq "gate" && !$is_root} {
        lappend enables $late
      } elseif {$kind in {flop macro}} {
        lappend members $late
        set depth [expr {max($depth, $sink_depth)}]
      }
    }
    if {$root eq "" && [llength $members] == 0} continue
    if {$arrival ne "-"} {
      set arrival [format %.1f $arrival]
    }
    lappend branch_rows [list $clock [expr {$root eq "" ? "none (ungated)" : $pin}] $arrival \
      [llength $enables] [range $enables] [spread $enables] [llength $members] [range $members] $depth]
  }
  set enables [lmap sink $sinks {
    if {[lindex $sink 0] eq "gate" && ![lindex $sink 7] && [lindex $sink 1] eq $clock} {lindex $sink 3} else continue
  }]
  if {[llength $enables] > 0} {
    lappend enable_rows [format "The %d enable gates on %s arrive from %s ps, a spread of %s ps." \
      [llength $enables] $clock [range $enables] [spread $enables]]
  }
}

# macro clock pins
set macro_rows {}
foreach clock $clocks {
  set flops [field flop $clock 3]
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  foreach sink [lsort -real -index 3 $sinks] {
    lassign $sink kind sink_clock name late early root
    if {$kind ne "macro" || $sink_clock ne $clock} continue
    set gate none
    foreach other $sinks {
      if {[lindex $other 7] && [lindex $other 5] eq $root} {
        set gate [lindex $other 2]
        break
      }
    }
    lappend macro_rows [list $name $clock $gate [format %.1f $early] [format %.1f $late] \
      [format %.1f [expr {$mean - $late}]]]
  }
}

# report
set title "Mode $mode, $corner corner"
set channel [open $::env(CHECK_REPORT) w]
puts $channel $title
puts $channel [string repeat - [string length $title]]
puts $channel ""
puts $channel "Clock arrivals of the rising edge in ps, counted from the clock port, with\n$parasitics and the derates of the mode."
puts $channel ""

puts $channel "Insertion delay and skew\n~~~~~~~~~~~~~~~~~~~~~~~~\n"
puts $channel "Late arrivals at every flop and SRAM clock pin against the specification's\nlimits of 350 ps insertion delay and 80 ps skew.\n"
table $channel {clock flops macros arrivals insertion limit skew limit verdict} $limit_rows
puts $channel ""

puts $channel "Latency for integration\n~~~~~~~~~~~~~~~~~~~~~~~\n"
puts $channel "The port budgets of the constraints count from the mean register latency, the\nmean over the register clock pins of the midpoint between early and late\narrival. The chip's clock must reach the block's clock port this much ahead of\nthe registers at the far end of each port path. The earliest arrival is an\nearly one and the latest a late one, both over flop and SRAM clock pins. The\nmean flop arrival is a mean of late arrivals.\n"
table $channel {clock earliest {mean register latency} {mean flop arrival} latest} $latency_rows
puts $channel ""
puts $channel "Capacitance of the block at its clock ports in fF, with the Liberty's maximum\npin capacitance. The load that the SDC sets on the port is not counted.\n"
table $channel {port clock {load pins} pin wire total} $port_rows
puts $channel ""

puts $channel "Root gates and enable gates\n~~~~~~~~~~~~~~~~~~~~~~~~~~~\n"
puts $channel "Each root gate with the enable gates, flops and SRAM clock pins behind it.\nThe ungated rows hold the sinks that no root gate clocks. Gates in series\ncounts the clock gates above the deepest sink.\n"
table $channel {clock {root gate pin} arrival {enable gates} {their arrivals} spread sinks {sink arrivals} {gates in series}} $branch_rows
puts $channel ""
foreach line $enable_rows {
  puts $channel $line
  puts $channel ""
}

puts $channel "Macro clock pins\n~~~~~~~~~~~~~~~~\n"
puts $channel "Early and late arrival of every macro clock pin, and its lead over the mean\nlate arrival of the flops of its clock.\n"
table $channel {pin clock {root gate pin} early late lead} $macro_rows
puts $channel ""

puts $channel "Every clock gate and macro clock pin\n~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~\n"
set rows [lsort -real -index 3 [lmap sink $sinks {
  if {[lindex $sink 0] in {gate macro}} {lrange $sink 0 3} else continue
}]]
puts $channel "Late arrival of the rising clock edge at each clock gate and macro clock pin,\nwith $parasitics and the derates of the mode."
puts $channel ""
table $channel {kind clock pin "arrival (ps)"} [lmap row $rows {lreplace $row 3 3 [format %.1f [lindex $row 3]]}] {10 8 8 12}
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
