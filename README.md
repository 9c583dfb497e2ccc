# interference_scanner

The idle-interval interference scanner of a dual-band Wi-Fi 7 access-point
receiver, one per radio. While the medium is idle it captures 2,048 samples
from each of four receive chains, windows and transforms them, and folds the
power spectrum into interferer maps of 64 channels by 64 bins. When the MAC
names the receive channel, it returns a gain backoff and up to four notch
positions to the AGC within 24 cycles. It is a flat ASAP7 block at 1.0625 GHz
with 22 SRAM macros and about 111,000 standard cells after routing (run 8).

![routed layout of run 8](runs/final.png)

The design is **not signed off**. The best routed database is still run 8's,
whose full `signoff run` ended `SIGNOFF OPEN` (28 checks passed, rtl and
electrical open) and two of whose own checks miss (clock, idle power). Run 10
carried the fixes of this round through the clock tree and global routing, but
its detailed routing did not clear and it has no routed database. Every miss
has a row in `signoff/pending`, with its best figure and cause.

## Targets

The sign-off figures are run 8's: the frozen RTL (commit 2ce25b3) through the
flow of commit 7ead289, checked by `signoff run` with every check in both
modes (the record of run 8's first sign-off in `runs/`). Run 10 is the frozen
RTL through the flow of commit 3419b0a, up to the clock tree and global
routing (the record of run 10's clock structure in `runs/`). Figures of later
commits name the commit. Slow is SS, 0.63 V, 100 C; fast is FF.

| target | limit | measured | source | status |
|---|---|---|---|---|
| clock period | 0.941 ns (1.0625 GHz) | setup slack +17.8 ps at SS (run 8); -0.3 ps at global route (run 10) | `signoff` slack | met in run 8 |
| hold | 0 ps | +0.08 ps at FF, after two threshold-voltage swaps (run 8) | `signoff` slack | met in run 8 |
| transform time a chain | 11,500 cycles | 11,279 (commit 284e01c) | `+test=workload`, `FIGURE fft_cycles` | met |
| select to command | 24 cycles | 16 (commit 284e01c) | `+test=workload`, `FIGURE cmd_latency_cycles` | met |
| clock skew, flops and SRAM clock pins | 80 ps | 99.9 ps slow, 83.6 ps fast (run 8, extracted); 74.3 ps slow at the tree stage (run 10, placement parasitics) | `make check-clock`; the tree stage's own lines | open |
| clock insertion delay | 350 ps | 393.1 ps slow, 278.7 ps fast (run 8, extracted); 409.0 ps slow at the tree stage (run 10), 436.3 ps with the trunk at default width (commit 4b2bfca) | `make check-clock`; the tree stage's own lines | open |
| clock-pin slew at typical | 60 ps | 40.9 ps (run 8) | `signoff` clocks | met in run 8 |
| static IR drop | 3% per rail | 2.66% VSS, 1.21% VDD on run 8's database, every SRAM at its specification power, each bump taken as its pad (commit e1160d7) | `signoff` power, ir in a scratch folder | met |
| power, workload | none | 50.6 mW at TT with Liberty's SRAM power (run 8); 104.8 mW with the specification's | `signoff` power | recorded |
| idle power, standard cells | 15% of the workload's | 18.2% (3.13 against 17.20 mW at TT, run 8); 17.81% on run 10's clock-tree database, placement parasitics | `make check-idle-power` | open |
| hold buffers | 10% of cell area | 3.43% (run 8, counted by commit aff08cc) | `make check-hold-buffers` | met |
| SLVT share | 25% of cells | 9.77% (run 8) | `make check-slvt` | met |
| starting utilization | 54% | 53.92% (run 8); 54.0% (run 10) | `make check-layout`; the floorplan stage | met |
| die area | 55,800 µm² | 55,798.2 µm² | `signoff` goals | met |
| aspect ratio | 2:1 | 1.18 | `make check-layout` | met |
| routing layers | M7 at most | M7 (run 8) | `signoff` routing, `make check-layout` | met in run 8 |
| DRC, LVS | clean | 0 violations; pins and nets traced (run 8; no device LVS deck in the kit) | `signoff` drc, lvs | met in run 8 |
| scan chains | shift through every chain | 8 chains, none broken (run 8) | `make check-scan-shift` | met in run 8 |
| testbench | all runs pass | 12 of 12 on RTL (commit 284e01c); 24 of 24 gate-level (run 8) | `signoff` bench, gatesim | met |
| mutants | 85% of 30, 70% of 20 | 96.7%, 95.0% (commit 284e01c) | `signoff` mutants | met |
| coverage | 90% lines and branches | 99.7%, 98.4% | `signoff` coverage | met |
| RTL against netlist | every register proved | 11,562 of 13,287 differ on run 8's final netlist; 13,488 of 13,488 proved on run 10's synthesized netlist | `signoff` rtl | open |
| port buffers | every switching port | scan_in[5], scan_in[6] without (run 8); all eight buffered in run 10's stitched database | `signoff` electrical | open |
| hand-off views against flat timing | 1% of the period or 2 ps | worst 8.56 ps, all six views (run 8's database) | `make check-views` | met |

## What is closed and what is open

Closed: the specification, the interface document, the integration notes and
the review table (`doc/`); the bit-exact reference model (`model/`); the RTL
of every unit (`rtl/`, frozen); the testbench with twelve runs (`tb/`); the
bank-map proof (`tests/bank_map_check`); constraints for the functional and
scan-shift modes (`constraints/`); the flow from synthesis to GDS and the
hand-off views (`flow/`); the own checks.

Open, each with its row in `signoff/pending`:

- `signoff` rtl and electrical: both causes are fixed (synthesis keeps the
  RTL's register names and encodings, and the stitching buffers every scan
  input), but no routed database carries the fixes yet.
- Clock insertion delay and skew. Run 10 builds its own trunk, an H-tree of
  inverters from the pin to root gates placed at their loads and copied for
  each quarter that holds a real share of them, gives small registers leaf
  buffers of their own and balances only below the gates. At the tree stage
  the skew came to 74.3 ps, but the latest flop to 409.0 ps, set by the
  capture gate's wide branch, and 436.3 ps once the trunk kept the default
  wire width that routing needs. Three different attempts have missed 350 ps;
  the next ones are named in the record of run 10's clock structure.
- Idle power: 18.2% in run 8. Run 10's trunk has 7 inverters and 3 taps where
  run 8's ungated tree had 76 buffers, and its clock-tree database reads 17.81%
  with placement parasitics (commit 4b2bfca's tree).
  The 547 flops of the sequencer and the APB core end stay ungated, since
  gating them needs an RTL change after freeze, which has not been made, and
  the select-after-idle tests that it calls for have not been written.

Open without a row, since no check stands for them:

- Run 10's detailed routing kept 58 violations (45 rect-only on M5) after
  seven passes and was stopped. The trunk's rule of twice the width is the
  likely cause; it now keeps only twice the spacing, which has not been
  routed yet.
- `make eco` is not in the default flow. The round inserts and places hold
  buffers alone and destroys only the wires of their nets, but OpenROAD's
  detailed route still reroutes the whole design (20 to 22 GB before a tenth
  of its first pass in every trial).
- `make signoff` has not been run as one command from a clean checkout, and
  `signoff run --release` has not been run; release 1.0 is not tagged.

Known weaknesses:

- Two mutants survive, one bit of the fold's upper-word result mux and the
  spur tracker's quarter-3 tag; no input was found that shows either at a port
  or in a stored word (review rows L5, L6).
- The rounding of the addition half of every butterfly adds a quarter code a
  stage on average, which lifts the lowest bins (review table, L1).
- The cell count is about twice the specification's estimate of 50,000;
  the record of the first synthesis in `runs/` gives the count by unit and why
  `BUTTERFLY_UNITS` stays at 4.
- Hold margin at the fast corner after the swaps is 0.08 ps in run 8.
- The IR figure rests on an assumed feed, each bump of a 50 µm checkerboard
  taken as its 16 µm pad. With one feed point a bump, VSS read 4.89%.
- The hold-buffer share of run 8 was undercounted as 3.23% until commit
  aff08cc, which counts buffers that carry a module path.
- The review of the clock structure (rows T1 to T6) found hold misses at
  SRAM inputs and root-enable setup misses before repair, and a skew window
  that the macro aim does not bound.

## Hand-off views

`make views` writes every view from the final database, each in an OpenROAD
session of its own. The LEF abstract and the Liberty models are committed in
`views/` (see its README), and `signoff run` proves at every full run that
they equal the rebuilt ones. The rest stays in `build/views`.

| view | file |
|---|---|
| GDS with fill | `build/final/interference_scanner.gds` |
| abstract: outline, pins, obstructions on M1 to M7, M8 and M9 straps | `views/interference_scanner.lef` |
| timing model per mode (func, shift) and corner (SS, TT, FF), with an early twin | `views/interference_scanner_MODE_CORNER.lib`, `_early.lib` |
| constraints that time the block as each model | `build/views/interference_scanner_MODE_CORNER.sdc` |
| netlist | `build/views/interference_scanner.v` |
| parasitics per corner | `build/views/interference_scanner_CORNER.spef` |
| constraints of each mode as the block uses them | `build/views/func.sdc`, `shift.sdc` |
| clock report for integration | Clock report of interference_scanner in `doc/`, from `make check-clock` on run 8's final database |

`make check-views` times the block as its LEF and Liberty in a wrapper at
every mode and corner, and holds each port's slack to the flat timing of the
routed design within the larger of 1% of the period and 2 ps. The
integration notes give the pin map, the grid and its assumed feed, power,
corners, port budgets, resets, scan and the clock entry.

## RTL freeze

The RTL was frozen at commit 2ce25b3, whose RTL every run since run 5 has
used; the tag `rtl-freeze` marks the commit that declares it. Later RTL
changes need a reason from a report, a review finding or a failing test. One
RTL change was made after freeze, in the commit that adds
`tests/idle_gate/`: the sequencer and the core end of the APB
registers (314 and 233 flops) each got a root clock gate. Its reason is the
idle-power report, where these flops ran at the full rate in idle (run 10's
tree at 17.81% of the workload's standard-cell power, against 15%). The
enables are proved exact by `make idle-gate-check`, and the bench's idle run
tests selects around the cycles in which the gates close. Coverage runs in CI (`make ci`, step `function`). The outline is fixed
in `flow/scripts/floorplan.tcl`, sized from 54% starting utilization on the
area after the scan swap and taps, and is a locked goal (`die_area_um2` at
most 55,800):

| | width (µm) | height (µm) | area (µm²) |
|---|---|---|---|
| die | 257.04 | 217.08 | 55,798.2 |
| core | 252.72 | 212.76 | 53,769.7 |

## Building

    make synth          # OpenROAD-flow-scripts synthesis into build/synth
    make place          # floorplan, power grid, scan swap, placement
    make final          # scan stitching, clock tree, routing, swaps, fill, GDS
    make views          # LEF, Liberty per mode and corner, SPEF, netlist and SDC
    make signoff        # all of the above, signoff run, and the own checks
    make picture        # the final layout; runs/final.png is a copy of its image
    make ci             # the test command: what CI runs

The test command is `make ci`. It runs the model tests, the bank-map check,
`signoff run --only lock,design,bench,coverage,mutants`, the flow through
global placement without timing-driven mode (which stops on an unmatched
constraint, an unconstrained endpoint, an illegal macro or an unconnected
supply), the floorplan check and `signoff run --early` on the globally placed
database, and ends with a line `N passed, N failed`. Detailed placement and
its repair run in `make place`.

`make signoff` rebuilds every result from a clean checkout to the GDS and the
views, runs `signoff run signoff/interference_scanner.toml` with every check,
then the project's own checks. An own check that misses is reported open
while `signoff/pending` has a row under its name, and fails otherwise.
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make eco`
is the scripted ECO round on the routed database; it is not in the default
flow (see the open items).

`build/` may be a link to a folder elsewhere; it starts empty in CI.

## Own checks

Each fails when its input is missing or cannot be read, and each was seen to
fail on a bad input (the own-check record in `runs/`, and the commits that
added the later ones).

| target | script | judges |
|---|---|---|
| `check-clock` | `signoff/scripts/clock_report.tcl` | skew and insertion delay over all flops and SRAM clock pins, each mode and corner in a session of its own, against 80 ps and 350 ps; writes the clock report for integration |
| `check-hold-buffers` | `signoff/scripts/hold_buffer_share.tcl` | hold-buffer share of standard-cell area, against 10% |
| `check-idle-power` | `signoff/scripts/idle_power.tcl` | idle standard-cell power from the idle run's activity against the workload's, against 15% |
| `check-slvt` | `signoff/scripts/slvt_share.tcl` | SLVT share of cells, against 25% |
| `check-layout` | `signoff/scripts/layout_check.tcl` | utilization, aspect ratio, pin sides, macro orientation and routing layers of the final layout |
| `check-scan-shift` | `tests/scan_shift` | shift through all eight chains on the final netlist in Icarus |
| `check-reset-xcheck` | `tests/reset_xcheck` | no control output unknown after reset, four-state, in Icarus |
| `check-views` | `signoff/scripts/view_timing.tcl` | every port's slack in the views against the flat timing, each mode and corner |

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

## Release notes

Release 1.0 is not tagged. Its conditions, a clean-checkout `make signoff`
that gives the README's figures and a `signoff run --release`, have not been
met. The hand-off views in `views/` come from run 8's final database, the best
routed one, and the integration notes and the clock report for integration
(`doc/`) give run 8's figures.
