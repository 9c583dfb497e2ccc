# interference_scanner

The idle-interval interference scanner of a dual-band Wi-Fi 7 access-point
receiver, one per radio. While the medium is idle it captures 2,048 samples
from each of four receive chains, windows and transforms them, and folds the
power spectrum into interferer maps of 64 channels by 64 bins. When the MAC
names the receive channel, it returns a gain backoff and up to four notch
positions to the AGC within 24 cycles. It is a flat ASAP7 block at 1.0625 GHz
with 22 SRAM macros and about 111,000 standard cells after routing.

![routed layout of run 8](runs/final.png)

The design is **not signed off**: the first full `signoff run` ends
`SIGNOFF OPEN` with 28 checks passed and two open (rtl, electrical), and two
of the project's own checks miss (clock, idle power). Every miss has a row in
`signoff/pending`. The RTL
is frozen (tag `rtl-freeze`).

## Targets

Figures from run 8 in `runs/`: the frozen RTL (commit 2ce25b3) through the
flow of commit 7ead289, signed off by `signoff run` with every check
(the record of run 8's sign-off in `runs/`). Slow is SS, 0.63 V, 100 C; fast is FF.

| target | limit | measured | source | status |
|---|---|---|---|---|
| clock period | 0.941 ns (1.0625 GHz) | setup slack +17.8 ps at SS | `signoff` slack | met |
| hold | 0 ps | +0.08 ps at FF, after two threshold-voltage swaps | `signoff` slack | met |
| transform time a chain | 11,500 cycles | 11,279 | `+test=workload`, `FIGURE fft_cycles` | met |
| select to command | 24 cycles | 16 | `+test=workload`, `FIGURE cmd_latency_cycles` | met |
| clock skew, flops and SRAM clock pins | 80 ps | 99.9 ps slow, 83.6 ps fast (73.6 ps over flops alone after the tree) | `make check-clock` | open |
| clock insertion delay | 350 ps | 393.1 ps slow, 278.7 ps fast | `make check-clock` | open |
| clock-pin slew at typical | 60 ps | 40.9 ps | `signoff` clocks | met |
| static IR drop | 3% per rail | 2.25%, fed at a 50 µm bump array | `signoff` ir | met |
| power, workload | none | 50.6 mW at TT | `signoff` power | recorded |
| idle power, standard cells | 15% of the workload's | 18.2% (3.13 against 17.20 mW at TT) | `make check-idle-power` | open |
| hold buffers | 10% of cell area | 3.23% | `make check-hold-buffers` | met |
| SLVT share | 25% of cells | 9.77% | `make check-slvt` | met |
| starting utilization | 54% | 53.92% | `make check-layout` | met |
| aspect ratio | 2:1 | 1.18 | `make check-layout` | met |
| routing layers | M7 at most | M7 | `signoff` routing, `make check-layout` | met |
| DRC, LVS | clean | 0 violations; pins and nets traced (no device LVS deck in the kit) | `signoff` drc, lvs | met |
| scan chains | shift through every chain | 8 chains, 256 bits each, none broken | `make check-scan-shift` | met |
| testbench | all runs pass | 12 of 12 on RTL; 24 of 24 gate-level | `signoff` bench, gatesim | met |
| mutants | 85% of 30, 70% of 20 | 93.3%, 95.0% | `signoff` mutants | met |
| coverage | 90% lines and branches | 99.7%, 98.4% | `signoff` coverage | met |
| RTL against netlist | every register proved | 11,562 of 13,287 unpaired or differing | `signoff` rtl | open |
| port buffers | every switching port | scan_in[5], scan_in[6] without | `signoff` electrical | open |

## What is closed and what is open

Closed: the specification, the interface document and the review table
(`doc/`); the bit-exact reference model (`model/`); the RTL of every unit
(`rtl/`, frozen); the testbench with twelve runs (`tb/`); the bank-map proof
(`tests/bank_map_check`); constraints for the functional and scan-shift
modes (`constraints/`); the whole flow from synthesis to GDS and hand-off
views (`flow/`), with scan stitching, the clock tree, routing without
violations, the threshold-voltage swap ECO and fill; the own checks.

Open, each with its row in `signoff/pending`:

- `signoff` rtl: 11,562 of the 13,287 registers of the RTL are unpaired with
  the netlist's or differ in the random runs. The final netlist is proved
  equal to the synthesized one (equiv) and passes every gate-level run, so
  the pairing of synthesized register names is the suspected cause.
- `signoff` electrical: `scan_in[5]` and `scan_in[6]` reach their chains'
  first flops without a buffer. The stitching should buffer them before
  routing; the ECO stage that does so rerouted the whole design and crashed.
- Clock insertion delay (393.1 ps against 350) and skew over flops and
  macro clock pins (99.9 ps against 80). Run 8's clock-tree trials
  (in `runs/`) show the limits: the root gates stand at the
  north clock pin about 200 µm from the south chains, the tree builder
  balances with delay buffers on the longest branch, and one sample macro is
  clocked about 40 ps ahead of the flops.
- Idle standard-cell power is 18.2% of the workload's against 15%. Of the
  idle 3.13 mW the clock network takes 1.94 mW and the flops 1.00 mW, nearly
  all internal power, and leakage only about 0.38 mW. The ungated part of
  the `clk_core` tree keeps running in idle: 76 SLVT buffers, many of them
  delay buffers that the tree builder put ahead of the root gates, and 663
  flops outside the root gates. The tree needs its balancing delay below the
  root gates.

Known weaknesses:

- Three mutants survive with no port-visible effect found: a clock-gate
  linger count in the sequencer, one bit of the fold's upper-word result mux
  and the spur tracker's quarter-3 tag.
- The rounding of the addition half of every butterfly adds a quarter code a
  stage on average, which lifts the lowest bins (review table, L1).
- The cell count is about twice the specification's estimate of 50,000;
  the record of the first synthesis in `runs/` gives the count by unit and why
  `BUTTERFLY_UNITS` stays at 4.
- The ECO stage with hold buffers (`make eco`) is not in the default flow:
  its detailed route of the whole design took 46 GB and crashed in run 8.
- Hold margin at the fast corner after the swaps is 0.08 ps, so a small
  change of the layout can bring hold misses back.

## RTL freeze

The RTL was frozen at commit 2ce25b3, whose RTL every run since run 5 has
used; the tag `rtl-freeze` marks the commit that declares it. Later RTL
changes need a reason from a report, a review finding or a failing test.
Coverage runs in CI (`make ci`, step `function`). The outline is fixed in
`flow/scripts/floorplan.tcl`, sized from 54% starting utilization on the area
after the scan swap and taps:

| | width (µm) | height (µm) | area (µm²) |
|---|---|---|---|
| die | 257.04 | 217.08 | 55,798.2 |
| core | 252.72 | 212.76 | 53,769.7 |

## Building

    make synth          # OpenROAD-flow-scripts synthesis into build/synth
    make place          # floorplan, power grid, scan swap, placement
    make final          # scan stitching, clock tree, routing, ECO, fill, GDS
    make views          # LEF, Liberty per corner, SPEF, netlist and SDC
    make signoff        # all of the above, signoff run, and the own checks
    make picture        # the final layout; runs/final.png is a copy of its image
    make ci             # the test command: what CI runs

The test command is `make ci`. It runs the model tests, the bank-map check,
`signoff run --only lock,design,bench,coverage,mutants`, the flow through
placement (which stops on an unmatched constraint, an unconstrained endpoint,
an illegal macro or an unconnected supply), `signoff run --early` on the
placed database and the floorplan check, and ends with a line
`N passed, N failed`.

`make signoff` rebuilds every result from a clean checkout to the GDS and the
views, runs `signoff run signoff/interference_scanner.toml` with every check,
then the project's own checks. An own check that misses is reported open
while `signoff/pending` has a row under its name, and fails otherwise.
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

`build/` may be a link to a folder elsewhere; it starts empty in CI.

## Own checks

Each fails when its input is missing or cannot be read, and each was seen to
fail on a bad input (the own-check record in `runs/`).

| target | script | judges |
|---|---|---|
| `check-clock` | `signoff/scripts/clock_report.tcl` | skew and insertion delay over all flops and SRAM clock pins, each mode and corner in a session of its own, against 80 ps and 350 ps; spread of the clock gates' and macros' arrivals |
| `check-hold-buffers` | `signoff/scripts/hold_buffer_share.tcl` | hold-buffer share of standard-cell area, against 10% |
| `check-idle-power` | `signoff/scripts/idle_power.tcl` | idle standard-cell power from the idle run's activity against the workload's, against 15% |
| `check-slvt` | `signoff/scripts/slvt_share.tcl` | SLVT share of cells, against 25% |
| `check-layout` | `signoff/scripts/layout_check.tcl` | utilization, aspect ratio, pin sides, macro orientation and routing layers of the final layout |
| `check-scan-shift` | `tests/scan_shift` | shift through all eight chains on the final netlist in Icarus |
| `check-reset-xcheck` | `tests/reset_xcheck` | no control output unknown after reset, four-state, in Icarus |

The SDC sets no transition limit on the clock paths, so there is no own
clock-pin slew check; `signoff`'s clocks check holds clock pins to 60 ps at
the typical corner. The design is flat, so there is no script for flat
timing across levels.

## Tools

The installed `signoff` command is the project's sign-off and is needed to run
the checks; only `SIGNOFF PASS` counts as signed off. The flow needs
OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`) with its ASAP7 platform, Yosys
with its built-in slang front end, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy.
