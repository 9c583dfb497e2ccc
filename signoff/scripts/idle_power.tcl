source [file join [file dirname [info script]] plain_names.tcl]

set database $::env(CHECK_DB)
set work $::env(CHECK_WORK)
set sdc [file join [file dirname [info script]] ../../constraints/func.sdc]
foreach path [list $database $sdc $::env(IDLE_SAIF) $::env(WORKLOAD_SAIF) {*}$::env(TYPICAL_LIB_FILES)] {
  if {![file readable $path]} {
    utl::error CHK 41 "no file $path"
  }
}
foreach trace [list $::env(IDLE_SAIF) $::env(WORKLOAD_SAIF)] {
  if {[file size $trace] == 0} {
    utl::error CHK 53 "the trace $trace is empty"
  }
}
file mkdir $work

read_db $database
set block [ord::get_db_block]
plain_names $block
foreach path $::env(TYPICAL_LIB_FILES) {
  read_liberty $path
}

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {![file readable $::env(CHECK_SPEF)]} {
    utl::error CHK 42 "the database is routed and its SPEF $::env(CHECK_SPEF) is missing"
  }
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  utl::report "note: parasitics estimated from placement"
}

set ::clock_tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
read_sdc $sdc

# The simulator counts time from zero while it counts toggles from the start
# of the trace only. The copy states the traced interval as the duration and
# gives each signal the rest of it at 0.
proc trace_window {source target from_ns} {
  set input [open $source]
  set output [open $target w]
  set window ""
  # Verilator traces each package as a top scope of its own (the macro models'
  # edge counters), and OpenSTA reads one top scope only, so those are left out.
  set skip 0
  while {[gets $input line] >= 0} {
    if {$skip > 0} {
      incr skip [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
      continue
    }
    if {[regexp {^ \(INSTANCE (\S+)\s*$} $line -> scope] && $scope ne "power_trace"} {
      set skip 1
      continue
    }
    if {[regexp {^\s*\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $line -> count unit]} {
      set per_ns [expr {[dict get {fs 1e6 ps 1e3 ns 1.0 us 1e-3} $unit] / $count}]
    } elseif {[regexp {^(\s*)\(DURATION\s+(\d+)\)} $line -> indent duration]} {
      if {![info exists per_ns]} {
        utl::error CHK 43 "$source has no timescale ahead of its duration"
      }
      set window [expr {$duration - round($from_ns * $per_ns)}]
      if {$window <= 0} {
        utl::error CHK 44 "$source ends before $from_ns ns"
      }
      set line "${indent}(DURATION $window)"
    } elseif {[regexp {^(.*)\(T0 \d+\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)(.*)$} $line -> head high floating unknown tail]} {
      if {$window eq ""} {
        utl::error CHK 45 "$source gives toggles ahead of its duration"
      }
      set low [expr {$window - $high - $floating - $unknown}]
      if {$low < 0} {
        utl::error CHK 46 "$source: a signal is high for longer than the traced interval: $line"
      }
      set line "${head}(T0 $low) (T1 $high) (TZ $floating) (TX $unknown)$tail"
    }
    puts $output $line
  }
  close $input
  close $output
  if {$window eq ""} {
    utl::error CHK 47 "$source has no duration"
  }
}

# Standard-cell power is the total less the macros and pads, at the typical
# corner.
proc cell_power {saif from_ns label} {
  global work
  set window [file join $work ${label}_window.saif]
  trace_window $saif $window $from_ns
  utl::teeStringBegin
  read_saif -scope power_trace/bench/dut $window
  report_activity_annotation
  set annotation [utl::teeStringEnd]
  if {![regexp -line {^saif\s+(\d+)$} $annotation -> annotated]
      || ![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated]} {
    utl::error CHK 48 "no annotation count for the $label trace"
  }
  set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  if {$share < 95.0} {
    utl::error CHK 49 [format "the %s trace gives the activity of %.1f%% of the pins only" $label $share]
  }

  utl::teeStringBegin
  report_power
  set report [utl::teeStringEnd]
  set power {}
  foreach group {Macro Pad Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts]
        || ![string is double -strict $watts]} {
      utl::error CHK 50 "report_power gave no $group row for the $label trace"
    }
    dict set power $group $watts
  }
  set cells [expr {[dict get $power Total] - [dict get $power Macro] - [dict get $power Pad]}]
  utl::report [format "%s: standard cells %.3f mW, macros %.3f mW, %.1f%% of the pins annotated" \
    $label [expr {$cells * 1e3}] [expr {[dict get $power Macro] * 1e3}] $share]
  return $cells
}

set workload [cell_power $::env(WORKLOAD_SAIF) 0 workload]
set idle [cell_power $::env(IDLE_SAIF) $::env(IDLE_FROM_NS) idle]
if {$workload <= 0.0} {
  utl::error CHK 51 "the workload gives no standard-cell power"
}

set ratio [expr {100.0 * $idle / $workload}]
puts [format "FIGURE idle_power_ratio_pct %.2f 15 %s" $ratio [expr {$ratio <= 15.0 ? "PASS" : "FAIL"}]]
if {$ratio > 15.0} {
  utl::error CHK 52 [format "idle standard-cell power is %.2f%% of the workload's, over 15%%" $ratio]
}
