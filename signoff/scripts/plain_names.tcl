# Simulation traces cannot carry the flat names' separators and brackets, so
# netlists for simulation and the sessions that read their traces rename every
# instance and every net that is not a port's to a plain identifier. The new
# names are a function of the old ones only.
proc plain_names {block} {
  set taken {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} continue
    set plain [regsub -all {[^A-Za-z0-9_]+} $name _]
    if {[dict exists $taken $plain] || [$block findInst $plain] ne "NULL"} {
      utl::error CHK 61 "instances $name and [dict get $taken $plain] both become $plain"
    }
    dict set taken $plain $name
    $inst rename $plain
  }
  set taken {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[llength [$net getBTerms]] > 0 || [regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} continue
    set plain "net_[regsub -all {[^A-Za-z0-9_]+} $name _]"
    if {[dict exists $taken $plain] || [$block findNet $plain] ne "NULL"} {
      utl::error CHK 62 "nets $name and [dict get $taken $plain] both become $plain"
    }
    dict set taken $plain $name
    $net rename $plain
  }
}
