suppress_message STA 1212

set platform $::env(FLOW_HOME)/platforms/asap7

# slow corner, no wire load
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach ram {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$ram.lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)

check_setup -verbose
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# worst endpoints of each group, then the worst paths in full
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -unique_paths_to_endpoint \
  -fields {fanout cap slew} -digits 1
