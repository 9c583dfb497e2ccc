# deliberate test bug: the tenth flop of chain 3 takes its scan input from the
# ninth flop's input, so the chain loses a flop
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return [scan_load [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  utl::error CHK 71 "the chain ends at net [$net getName]"
}

set net [[$block findBTerm {scan_in[3]}] getNet]
for {set position 1} {$position <= 10} {incr position} {
  set flop [scan_load $net]
  if {$position == 9} {
    set bypass [[$flop findITerm SI] getNet]
  }
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $bypass
utl::report "[$flop getName] now takes its scan input from [$bypass getName]"
write_db $::env(OUTPUT_DB)
