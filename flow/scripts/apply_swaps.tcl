read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# swaps from eco_swap.tcl, one instance and master a line
set channel [open $::env(SWAP_LIST)]
set count 0
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 90 "swap list names $name or $master_name, which the database lacks"
  }
  $inst swapMaster $master
  incr count
}
close $channel
utl::report "$count swaps applied to the routed database"

write_db $::env(OUTPUT_DB)
