source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# coarse synthesis
# Every module is kept, so its cells carry its instance path into the
# floorplan and the cell count.
set synth_args [concat $::env(SYNTH_ARGS) -hieropt \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :coarse
yosys proc
opt_clean

# arrays
# Small unpacked arrays become flops word by word before the memory passes can
# merge their words, so each flop keeps the name of its RTL element.
memory_collect
memory_map

# flops kept apart
# Flops with equal inputs stay apart until they are named. Otherwise
# opt_merge keeps one of them and the other RTL register has no partner in the
# rtl check. State registers keep their RTL encoding for the same reason.
setattr -set keep 1 t:\$dff t:\$adff t:\$dffsr t:\$aldff
setattr -set fsm_encoding {"none"} w:*

# A register without reset that is only loaded with a 1 would be folded to that
# constant, because its power-up value is a don't-care. Flops start from 0
# during synthesis so that it stays a flop. The start value is dropped before
# mapping.
setundef -init -zero t:\$dff t:\$adff t:\$dffsr t:\$aldff

synth -run coarse:fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$synth_args

# fine synthesis
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# clock gates for register enables
# Test enables are tied low here and moved to scan_en once the netlist is flat.
# The RTL's own clock_gate instances are library cells and stay as they are.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# register names
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
setattr -unset keep t:\$_*DFF*
setattr -unset init w:*
opt_clean

# flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# leakage weight
# ABC weighs only area and delay, and of cells alike in both it takes the
# fastest, so SLVT spreads to paths with slack to spare. It reads SLVT cells
# at a larger area instead and keeps them where the speed is needed.
set weighted_args {}
foreach arg $abc_args {
  if {[string match *_SLVT_* [file tail $arg]]} {
    set source [open $arg]
    if {[file extension $arg] eq ".gz"} {
      zlib push gunzip $source
      set arg [file rootname $arg]
    }
    set weighted $::env(OBJECTS_DIR)/[file rootname [file tail $arg]]_weighted.lib
    set target [open $weighted w]
    while {[gets $source line] >= 0} {
      if {[regexp {^(\s*area : )([0-9.]+)(;.*)$} $line -> head area tail]} {
        set line $head[expr {$area * $::env(SLVT_AREA_WEIGHT)}]$tail
      }
      puts $target $line
    }
    close $source
    close $target
    set arg $weighted
  }
  lappend weighted_args $arg
}

# gates
log_cmd abc {*}$weighted_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
