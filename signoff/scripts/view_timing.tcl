set design interference_scanner
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set work $::env(CHECK_WORK)
set table $work/${side}_${mode}_$corner.tsv

# worst setup and hold slack of every port
# An input counts the paths that start at it, an output the paths that end at it. Clock
# ports are listed with their capacitance instead.
proc port_slacks {clock_ports capacitance_of} {
  set rows {}
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set direction [get_property [get_ports $port] direction]
    if {$port in $clock_ports} {
      lappend rows [list $port clock [{*}$capacitance_of $port] -]
      continue
    }
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list $port $direction]
    foreach delay {max min} {
      set worst -
      foreach end [find_timing_paths $from [get_ports $port] -path_delay $delay \
          -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "-" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend row [expr {$worst eq "-" ? "-" : [format %.3f $worst]}]
    }
    lappend rows $row
  }
  return $rows
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return [lsort -unique $ports]
}

proc write_table {path rows} {
  set channel [open $path w]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
}

proc read_table {path} {
  if {![file readable $path]} {
    error "no table $path"
  }
  set channel [open $path]
  set rows {}
  foreach line [split [string trim [read $channel]] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 4} {
      error "unparsed line in $path: $line"
    }
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  return $rows
}

set libraries [dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner]
set ::clock_tree_built 1

# flat timing of the routed design
source [file join [file dirname [info script]] ../../flow/scripts/gate_liberty.tcl]
if {$side eq "flat"} {
  foreach library $::env($libraries) {
    read_gate_liberty $library $::env(CHECK_WORK)
  }
  read_db $::env(CHECK_DB)
  read_spef $::env(CHECK_SPEF)
  read_sdc $::env(CHECK_SDC_DIR)/$mode.sdc
  write_table $table [port_slacks [clock_ports] {format -}]
  utl::report "flat $mode $corner: [llength [get_ports *]] ports timed"
  exit
}

# the block as its abstract and timing model, in a wrapper with the same ports
set views $::env(VIEWS_DIR)
set model ${design}_${mode}_$corner
foreach library $::env($libraries) {
  read_liberty $library
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $views/$design.lef
read_liberty -max $views/$model.lib
read_liberty -min $views/${model}_early.lib

set channel [open $views/$design.lef]
set text [read $channel]
close $channel
set abstract {}
foreach {match port direction use} [regexp -all -inline {PIN (\S+)\s+DIRECTION (\w+) ;\s+USE (\w+) ;} $text] {
  dict set abstract $port [string tolower [expr {$use eq "SIGNAL" ? $direction : $use}]]
}

proc liberty_pins {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set pins {}
  foreach {match port direction clock capacitance} [regexp -all -inline \
      {pin\("([^"]+)"\) \{\s*direction : (\w+);\s*(clock : true;)?\s*capacitance : ([-0-9.]+);} $text] {
    dict set pins $port [list [expr {$clock eq "" ? $direction : "clock"}] $capacitance]
  }
  return $pins
}
set liberty [liberty_pins $views/$model.lib]
set early_pins [dict keys [liberty_pins $views/${model}_early.lib]]

# wrapper
set buses {}
dict for {port direction} $abstract {
  if {$direction ni {input output}} continue
  if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
    dict set buses $bus direction $direction
    if {![dict exists $buses $bus width] || $bit + 1 > [dict get $buses $bus width]} {
      dict set buses $bus width [expr {$bit + 1}]
    }
  } else {
    dict set buses $port direction $direction
  }
}
set declarations {}
set connections {}
dict for {bus fields} $buses {
  set range [expr {[dict exists $fields width] ? "\[[expr {[dict get $fields width] - 1}]:0\] " : ""}]
  lappend declarations "  [dict get $fields direction] $range$bus;"
  lappend connections "    .$bus\($bus\)"
}
set wrapper $work/wrapper_${mode}_$corner.v
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_block (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${design}_wrapper
read_sdc $views/$model.sdc

proc liberty_capacitance {port} {
  lindex [dict get $::liberty $port] 1
}
set rows [port_slacks [clock_ports] liberty_capacitance]
write_table $table $rows
foreach row $rows {
  dict set wrapped [lindex $row 0] [lrange $row 1 end]
}

# comparison with the flat timing
set channel [open $::env(CHECK_SDC_DIR)/func.sdc]
if {![regexp -line {^set core_period ([0-9.]+)} [read $channel] -> period]} {
  error "no core_period in the functional constraints"
}
close $channel
set limit [expr {max(0.01 * $period, 2.0)}]
set flat [read_table $work/flat_${mode}_$corner.tsv]
set failures {}
set compared 0
set worst 0.0
set worst_at "none"
set ports [lsort -unique -dictionary [concat [dict keys $flat] [dict keys $abstract] [dict keys $liberty]]]
set channel [open $work/compare_${mode}_$corner.tsv w]
puts $channel "port\tcheck\tflat_ps\tviews_ps\tdifference_ps"
foreach port $ports {
  if {![dict exists $flat $port]} {
    lappend failures "$port: in the views only"
    continue
  }
  lassign [dict get $flat $port] direction setup hold
  if {$direction in {power ground}} {
    if {![dict exists $abstract $port] || [dict get $abstract $port] ne $direction} {
      lappend failures "$port: no $direction pin in the abstract"
    }
    continue
  }
  if {![dict exists $abstract $port]} {
    lappend failures "$port: no pin in the abstract"
    continue
  }
  if {![dict exists $liberty $port] || $port ni $early_pins} {
    lappend failures "$port: no pin in the timing model or its early twin"
    continue
  }
  set kind [lindex [dict get $liberty $port] 0]
  if {$kind ne $direction} {
    lappend failures "$port: $direction in the layout, $kind in the timing model"
    continue
  }
  if {$direction eq "clock"} {
    if {[liberty_capacitance $port] <= 0} {
      lappend failures "$port: clock pin without capacitance"
    }
    continue
  }
  foreach check {setup hold} flat_slack [list $setup $hold] views_slack [lrange [dict get $wrapped $port] 1 2] {
    if {$flat_slack eq "-" && $views_slack eq "-"} continue
    if {$views_slack eq "-"} {
      lappend failures "$port: $check arc missing in the model (flat slack $flat_slack ps)"
      continue
    }
    if {$flat_slack eq "-"} {
      lappend failures "$port: $check arc in the model only (slack $views_slack ps)"
      continue
    }
    set difference [expr {$views_slack - $flat_slack}]
    puts $channel [format "%s\t%s\t%.2f\t%.2f\t%.2f" $port $check $flat_slack $views_slack $difference]
    incr compared
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_at "$port $check"
    }
    if {abs($difference) > $limit} {
      lappend failures [format "%s: %s slack %.2f ps flat, %.2f ps in the views" $port $check $flat_slack $views_slack]
    }
  }
}
close $channel

# ports left untimed in shift mode
# The comparison cannot see a port that neither side times, so the shift timing must
# reach every scan port and every data port that the functional timing reaches.
if {$mode eq "shift"} {
  set functional [read_table $work/flat_func_$corner.tsv]
  foreach port [dict keys $flat] {
    lassign [dict get $flat $port] direction setup hold
    if {$direction ni {input output} || $port eq "scan_en"} continue
    set timed_in_func 0
    if {[dict exists $functional $port]} {
      lassign [dict get $functional $port] - func_setup func_hold
      set timed_in_func [expr {$func_setup ne "-" || $func_hold ne "-"}]
    }
    if {($timed_in_func || [string match scan_* $port]) && $setup eq "-" && $hold eq "-"} {
      lappend failures "$port: untimed in the flat shift timing"
    }
  }
}

puts [format "views %s %s: rule |views - flat| <= max(1%% of %.2f ps, 2 ps) = %.2f ps at every port" \
  $mode $corner $period $limit]
puts [format "views %s %s: %d slacks compared, worst difference %+.2f ps (%s)" \
  $mode $corner $compared $worst $worst_at]
puts [format "FIGURE view_difference_%s_%s_ps %.2f" $mode $corner [expr {abs($worst)}]]
foreach failure $failures {
  puts "views $mode $corner: FAIL $failure"
}
if {[llength $failures] > 0 || $compared == 0} {
  puts "views $mode $corner: FAIL"
  exit 1
}
puts "views $mode $corner: PASS"
