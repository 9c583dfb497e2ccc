lassign $argv model_dir output

set files [glob -nocomplain -directory $model_dir asap7sc7p5t_*_RVT_TT_*.v]
if {[llength $files] != 5} {
  puts stderr "cell_models: expected the five RVT model files in $model_dir, found [llength $files]"
  exit 1
}

set models ""
foreach file [lsort $files] {
  set channel [open $file]
  append models [read $channel] "\n"
  close $channel
}

# flop outputs
# The clock tree has no delay here, so a flop behind more tree buffers would take
# its neighbour's new output on the same edge. A 10 ps output delay keeps shifting
# exact.
set count [regsub -all {buf \((QN?), (int_fwire_IQN?)\);} $models {buf #(0.01) (\1, \2);} models]
if {$count == 0} {
  puts stderr "cell_models: no flop output found to delay"
  exit 1
}

# The kit models only the regular threshold, whose functions the others share. The
# primitives carry include guards, so the copies define them once.
set channel [open $output w]
foreach threshold {R L SL} {
  puts $channel [string map [list _ASAP7_75t_R _ASAP7_75t_$threshold] $models]
}
close $channel
