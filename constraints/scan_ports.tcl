# Every chain stays in one clock domain, so its ports take the clock of the
# flops that they reach. A port that reaches no flop yet counts with clk_core.
proc scan_port_clock {port} {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -flat -endpoints_only]
  } else {
    set pins [get_fanin -to $port -flat -startpoints_only]
  }
  foreach pin $pins {
    set clock_pin [[$pin instance] find_pin CLK]
    if {$clock_pin eq "NULL"} continue
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] == 1} {
      return [get_name $clocks]
    }
  }
  return clk_core
}
