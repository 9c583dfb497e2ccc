# Sequencer and register gate proof

`idle_gate.tcl` proves that the enables of `u_gate_sequencer` and
`u_gate_registers` are exact. For `scan_sequencer` and `apb_registers` in turn, it
compares the module with a copy in which every flop on the gated clock (`clk` and
`clk_registers`) takes the module's own enable as a clock enable, which is what the
ICG does to it. `equiv_induct -seq 1` assumes the two copies equal in one cycle, in
any state, and proves them equal in the next. A low enable must therefore leave
every flop behind the gate as it is, and every flop on the gated clock is covered
without a list of names.

Run it from the project root:

    yosys -q -c tests/idle_gate/idle_gate.tcl

It takes a few seconds, prints `idle_gate: PASS` and exits with 0. A flop that
can change while its enable is low ends it with `Found N unproven $equiv cells`,
the unproven signals in the log and exit status 1. `IDLE_GATE_RTL` names another
RTL folder.

`dropped_term.patch` leaves the planner events out of `enable_sequencer`. On a
patched copy the check must fail, on `select_count` and `superseded_count`:

    mkdir -p build/idle_gate && cp -r rtl build/idle_gate/
    patch -d build/idle_gate -p1 < tests/idle_gate/dropped_term.patch
    IDLE_GATE_RTL=build/idle_gate/rtl yosys -q -c tests/idle_gate/idle_gate.tcl

The proof covers the two modules alone. It does not cover the wiring of the gates
in `interference_scanner`, which the testbench exercises, nor the timing of the
enable paths. Both clock domains of `apb_registers` step together in the model,
which does not weaken a check that holds from any state in a single step.
