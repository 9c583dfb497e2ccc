foreach database [list $::env(CHECK_DB) $::env(FLOORPLAN_DB)] {
  if {![file readable $database]} {
    utl::error CHK 21 "no database $database"
  }
}

# The placed-design check measures the outline, the starting utilization, the
# macros and the pins. It runs here on the final layout, and its other items are
# shown as notes, because rules such as the macro keep-out hold before fill only.
set ::env(PLACED_DB) $::env(CHECK_DB)
set floorplan_check [file normalize [file join [file dirname [info script]] ../../flow/scripts/floorplan_check.tcl]]
utl::teeStringBegin
set crashed [catch {source $floorplan_check} message]
set log [utl::teeStringEnd]
if {$crashed && ![string match "*FLW-0040*" $message]} {
  utl::warn CHK 22 "floorplan_check.tcl stopped: $message"
}

proc find_line {log pattern what} {
  set lines [regexp -all -inline -line -- $pattern $log]
  if {[llength $lines] == 0} {
    utl::error CHK 23 "floorplan_check.tcl gave no line for $what"
  }
  return [lrange $lines 1 end]
}

set failures 0
proc figure {name value limit verdict} {
  global failures
  set word [expr {$verdict eq "pass" ? "PASS" : "FAIL"}]
  puts "FIGURE $name $value $limit $word"
  if {$word eq "FAIL"} {
    incr failures
  }
}

lassign [find_line $log {^(pass|FAIL)  outline ([\d.]+) x ([\d.]+) um, ratio ([\d.]+) \(at most 2\)$} outline] \
  verdict width height ratio
figure aspect_ratio $ratio 2 $verdict

lassign [find_line $log {^(pass|FAIL)  starting utilization ([\d.]+)% \(54 \+- 0\.5\)$} "starting utilization"] \
  verdict starting
figure starting_utilization_pct $starting 54 $verdict

lassign [find_line $log {^(pass|FAIL)  macro orientation R0 or MY ?(.*)$} "macro orientation"] verdict wrong
figure misoriented_macros [llength [regexp -all -inline {\m(?:R90|R180|R270|MX|MXR90|MYR90)\M} $wrong]] 0 $verdict

# Each misplaced pin is named once in the list, with its edge or position.
lassign [find_line $log {^(pass|FAIL)  pins on their edges ?(.*)$} "pin sides"] verdict misplaced
set ports [lsort -unique [regexp -all -inline {\m(?:fe|agc|mac|apb|clk|rst|scan)_\w+(?:\[\d+\])?} $misplaced]]
figure misplaced_pins [llength $ports] 0 $verdict

lassign [find_line $log {^(pass|FAIL)  signal routing ends on (\w+) \(M7 at most\)$} "routing layers"] \
  verdict top_layer
figure top_routing_layer $top_layer M7 $verdict

# utilization of the final layout, fill and taps left out
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  set used [expr {$used + [$master getWidth] / $units * [$master getHeight] / $units}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
if {$core_area <= 0} {
  utl::error CHK 25 "the final database has no core area"
}
puts [format "FIGURE final_utilization_pct %.1f - INFO" [expr {100.0 * $used / $core_area}]]

foreach line [regexp -all -inline -line {^FAIL  .*$} $log] {
  if {![regexp {^FAIL  (outline|starting utilization|macro orientation|pins on their edges|signal routing)} $line]} {
    utl::report "note: [string range $line 0 200]"
  }
}

if {$failures > 0} {
  utl::error CHK 24 "$failures layout figures miss their limits"
}
