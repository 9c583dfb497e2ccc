# Branches of the tree brought within the skew window
#
# Sourced by cts.tcl once the tree is built. The tree builder balances the branches
# behind the clock gates coarsely, and leaves some flops over 80 ps ahead of the
# latest one. The walk starts at the clock port. A node whose whole
# fan-out arrives inside the window is left alone. A node with early flops gets a buffer
# after its output when its latest flop then stays drift short of the latest one of the
# clock, and otherwise the walk goes on to the gates and buffers that it drives. The
# passes repeat until no node takes another. Balancing so never delays a branch that
# holds the latest flops, which would make the insertion delay follow the balancing.
#
# Needs the proc arrival of cts.tcl, and the tree's clocks propagated.

namespace eval clock_balance {
  variable buffer_master BUFx12f_ASAP7_75t_SL
  # The window is set 6 ps inside the specification's 80 ps, for the change that
  # legalization and repair bring.
  variable window 74.0
  # Routing moved whole branches by up to 33 ps against each other in runs 13 to 17,
  # so no balancing buffer goes on a path to a flop within drift of the latest one.
  variable drift 30.0
  # delay of one balancing buffer, about
  variable step 22.0
}

# Loads of a clock net: flops' clock pins, gates and buffers. Returns a list of
# {kind iterm}, kind one of flop, gate, buffer, other.
proc clock_balance::loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      lappend result [list flop $iterm]
    } elseif {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend result [list gate $iterm]
      }
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
      lappend result [list buffer $iterm]
    } else {
      lappend result [list other $iterm]
    }
  }
  return $result
}

proc clock_balance::sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc clock_balance::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Flops' clock pins in the whole fan-out of a net, through buffers and gates; the
# gates and buffers found on the way are appended to the list named by gates_var with
# their depth.
proc clock_balance::walk {net depth gates_var flops_var} {
  upvar 1 $gates_var gates
  upvar 1 $flops_var flops
  set stack [list [list $net $depth]]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] current level
    set stack [lrange $stack 0 end-1]
    foreach load [loads $current] {
      lassign $load kind iterm
      set inst [$iterm getInst]
      switch $kind {
        flop {
          lappend flops $iterm
        }
        gate {
          set next [output_net $inst]
          if {$next ne "NULL"} {
            lappend gates [list $inst [expr {$level + 1}]]
            lappend stack [list $next [expr {$level + 1}]]
          }
        }
        buffer {
          set next [output_net $inst]
          if {$next ne "NULL"} {
            lappend gates [list $inst [expr {$level + 1}]]
            lappend stack [list $next [expr {$level + 1}]]
          }
        }
      }
    }
  }
}

proc clock_balance::fanout_flops {net} {
  set gates {}
  set flops {}
  walk $net 0 gates flops
  return $flops
}

proc clock_balance::span {flops} {
  set low 1e9
  set high -1e9
  foreach iterm $flops {
    set value [arrival [sta_pin $iterm]]
    if {$value eq ""} continue
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
  }
  return [list $low $high]
}

proc clock_balance::run {port} {
  variable buffer_master
  variable window
  variable drift
  variable step
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set added 0
  for {set pass 1} {$pass <= 8} {incr pass} {
    estimate_parasitics -placement
    set gates {}
    set flops {}
    walk $root 0 gates flops
    lassign [span $flops] low high
    set floor [expr {$high - $window}]
    set ceiling [expr {$high - $drift}]
    set moved 0

    set stack {}
    foreach load [loads $root] {
      lassign $load kind iterm
      if {$kind in {gate buffer}} {
        lappend stack [$iterm getInst]
      }
    }

    while {[llength $stack] > 0} {
      set gate [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set net [output_net $gate]
      lassign [span [fanout_flops $net]] branch_low branch_high
      if {$branch_low >= $floor || $branch_low > 1e8} continue
      if {$branch_high + $step <= $ceiling} {
        set box [$gate getBBox]
        set units [$block getDbUnitsPerMicron]
        set x [expr {double([$box xMax]) / $units}]
        set y [expr {double([$box yMin]) / $units}]
        set load_pins {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend load_pins [sta_pin $iterm]
          }
        }
        insert_buffer -load_pins $load_pins -buffer_cell $buffer_master -location [list $x $y] \
          -buffer_name clkbal_$added -net_name clkbal_net_$added
        incr added
        incr moved
        continue
      }
      foreach load [loads $net] {
        lassign $load kind iterm
        if {$kind in {gate buffer}} {
          lappend stack [$iterm getInst]
        }
      }
    }
    utl::report [format "clock balance pass %d on %s: flops %.1f to %.1f ps, %d branches delayed" \
      $pass $port $low $high $moved]
    if {$moved == 0} break
  }
  estimate_parasitics -placement
  set gates {}
  set flops {}
  walk $root 0 gates flops
  lassign [span $flops] low high
  utl::report [format "clock balance on %s: %d buffers, flops %.1f to %.1f ps" $port $added $low $high]
}
