# interference_scanner

The idle-interval interference scanner of a dual-band Wi-Fi 7 access-point
receiver, one per radio. While the medium is idle it captures 2,048 samples
from each of four receive chains, windows and transforms them, and folds the
power spectrum into interferer maps of 64 channels by 64 bins. When the MAC
names the receive channel, it returns a gain backoff and up to four notch
positions to the AGC within 24 cycles. It is a flat ASAP7 block at 1.0625 GHz
with 22 SRAM macros and about 111,000 standard cells after routing (run 20).

![routed layout of run 22; run 23 adds one buffer](runs/final.png)

The block is **signed off** at release 1.2, which mends four RTL defects against
the specification and the interface document and gives the shift-mode views
arcs at every scan port and at the AGC port. Run 22 laid out the RTL of release
1.2 in one `make -j2 signoff` with 8 threads from a fresh clone of commit
da88d58 with an empty build folder, and missed only the FF slew limit on one
routed net (record of run 22 in `runs/`). Run 23 took run 22's build folder
from the swap stage on, through the ECO round with a slew buffer for that net
(commit 38ac529), the final stage and the views. `make signoff` on run 23's
build folder at commit 83b374e, which holds its views and rebuilt no stage,
ended `SIGNOFF PASS` with 30 checks passed in both modes (frozen, antenna,
levels and record not applicable), and every own check passed: "own checks
open: none; failed: none" (record of run 23). `signoff run --release` on the
same build folder then ended `SIGNOFF PASS` with 31 checks passed, the record
compared. `signoff/pending` is empty. No
clean-checkout `make signoff` has run at the release commit; its stages up to
the swap stage are run 22's, whose inputs are equal.

Release 1.1 (tag `v1.1`, commit 707f406, run 21) stays buildable from its
tag, and so does release 1.0 (tag `v1.0`, commit 1ffc55e, run 14) stays buildable
from its tag.

## Targets

The figures are run 23's, checked by `signoff run` with every check in both
modes and by the own checks on the same final database (records of runs 22 and
23 in `runs/`). Slow is SS, 0.63 V, 100 C; fast is FF.

| target | limit | measured | source | status |
|---|---|---|---|---|
| clock period | 0.941 ns (1.0625 GHz) | setup slack +14.9 ps at SS (func), +372.4 ps (shift) | `signoff` slack | met |
| hold | 0 ps | +14.9 ps at SS, +9.8 ps at TT and +5.1 ps at FF, in both modes | `signoff` slack | met |
| transform time a chain | 11,500 cycles | 11,279 | `+test=workload`, `FIGURE fft_cycles` | met |
| select to command | 24 cycles | 16, also for selects in the cycles in which the idle gates close | `+test=workload`, `+test=idle` | met |
| clock skew, flops and SRAM clock pins | 80 ps | 66.3 ps slow, 46.7 ps fast | `make check-clock` | met |
| clock insertion delay | 350 ps | 286.4 ps slow, 197.5 ps fast | `make check-clock` | met |
| clock-pin slew at typical | 60 ps | 54.1 ps | `signoff` clocks | met |
| static IR drop | 3% per rail | 2.64% VSS, 1.20% VDD, every SRAM at its specification power, each bump taken as its pad | `signoff` ir | met |
| power, workload | none | 102.8 mW at TT | `signoff` power | recorded |
| idle power, standard cells | 15% of the workload's | 14.14% | `make check-idle-power` | met |
| hold buffers | 10% of cell area | 2.60% | `make check-hold-buffers` | met |
| SLVT share | 25% of cells | 8.84% | `make check-slvt` | met |
| starting utilization | 54% | 54.18% | `make check-layout` | met |
| die area | 55,800 µm² | 55,798.2 µm² | `signoff` goals | met |
| aspect ratio | 2:1 | 1.18 | `make check-layout` | met |
| routing layers | M7 at most | M7 | `signoff` routing, `make check-layout` | met |
| DRC, LVS | clean | 0 violations; pins and nets traced (no device LVS deck in the kit) | `signoff` drc, lvs | met |
| scan chains | shift through every chain | 8 chains, none broken | `make check-scan-shift` | met |
| testbench | all runs pass | 12 of 12 on RTL, 24 of 24 gate-level | `signoff` bench, gatesim | met |
| mutants | 85% of 30, 70% of 20 | 96.7%, 95.0% | `signoff` mutants | met |
| coverage | 90% lines and branches | 99.7%, 98.4% | `signoff` coverage | met |
| RTL against netlist | every register proved | all registers and outputs proved on the final netlist | `signoff` rtl | met |
| port buffers and data slew | every switching port; Liberty's limits | every port buffered; no pin over the limits | `signoff` electrical | met |
| idle gates exact | every gated flop | proved for the sequencer (339 flops) and the register block (233) | `make idle-gate-check` | met |
| hand-off views against flat timing | 1% of the period or 2 ps (9.41 ps), every port timed in both modes | +0.83 ps at `agc_ready` (setup, fast), 504 slacks in each func view and 536 in each shift view | `make check-views` | met |

## What is closed and what is open

Closed: the specification, the interface document, the integration notes and
the review table (`doc/`); the bit-exact reference model (`model/`); the RTL
of every unit (`rtl/`, frozen but for the idle gates and the mends of release 1.2); the testbench with
twelve runs (`tb/`); the bank-map proof (`tests/bank_map_check`) and the
idle-gate proof (`tests/idle_gate`); constraints for the functional and
scan-shift modes (`constraints/`); the flow from synthesis to GDS and the
hand-off views (`flow/`); the own checks.

Open: no target. `signoff/pending` is empty, and run 23 signed the block off.
The weaknesses below stay listed.

The clock tree was restructured after run 18, whose insertion delay of 424.3 ps
at SS split 41.9 ps at the port, 137.8 ps in the four-inverter trunk (late
arrivals at the root gates' clock pins 176.3 to 221.8 ps), 33.6 ps in the root
gate, 62 ps of balancing, 70.5 ps in three builder levels, 39.7 ps in the enable
gate and 36.1 ps at the leaf. The fifth attempt models the clock ports as driven
by `BUFx8`, removes the trunk, merges each enable gate with its root gate,
copies the gates down to their registers and beside each SRAM, builds one tree
from the port and sizes it down for idle power (records of runs 19 and 20). Run
20's latest path is 59.6 ps at the port and first buffer, 143.8 ps in the
builder's levels, 45.9 ps in the merged gate and 40.9 ps at the leaf.

Skew meets the specification at both corners (66.3 ps at SS, 46.7 ps at FF in
run 23). The swap stage lifts the clock branches that routing left early by
taking cells on their clock paths to slower flavours, which keeps every wire as
routed (record of run 14). In runs 20 and 22 the skew was already within its 76 ps,
so no branch was lifted.

`make eco` is now in the default flow (records of runs 15, 17 and 18). The
round buffers the hold endpoints under 5 ps at either corner (28 buffers at 24
endpoints in runs 17 and 18, 13 in run 20), hides every other routed net from the detailed router as
fixed special wires, and routes only the nets at the new cells and the short
nets beside them, with a peak of 11.2 GB at 8 threads (the whole-design route
of the old round held 32 GB at a fifth of its first pass). The router does not
hold its routes to the kit's corner spacing against the hidden wires, so the
round checks them with the router's checker and draws each violation into the
hidden net as a block for the next pass; in runs 17 and 18 the passes read 28,
7, 5, 2 and 0 violations, with two more passes in which the router could not clear a
block and freed 3 and 1 hidden nets instead. The final stage reads the round's
database.

Known weaknesses:

- Hold margin is 5.1 ps at FF in run 22, the ECO round's margin; before the
  round the swap stage left 3.0 ps at FF.
- Skew at SS is 66.3 ps in run 23, 13.7 ps inside the specification's 80 ps.
- The clock-pin slew at TT is 54.1 ps in run 22 against 60 (43.6 ps in run
  20), and idle standard-cell power is 14.14% against 15% (13.31% in run 20).
- The ECO round took 65 minutes in run 17, 93 in run 18 on the same
  databases (whose router passes ran about 1.4 times slower), 25 in run 20 and
  60 in run 22 and 77 in run 23 beside other runs (seven passes each), since
  every pass routes all of its nets again and checks them. Its blocks stand in for a rule
  that the router does not hold against special wires; the round's own check
  near the new wires and sign-off's routing check over the die are what show
  the routes clean, and sign-off's drc deck runs on a sample of windows.
- Placement does not repeat exactly at a fixed thread count: in run 18 one
  inverter took a different orientation in `optimize_mirroring` than in runs
  14 and 17, with the same wire length. Scan stitching's detailed placement
  put it back, so the later stages were equal byte for byte; a tie elsewhere
  might not be undone. Run 20's synthesis, placement and scan-stitching
  databases equal run 18's byte for byte; run 21's placement has the cell
  in the orientation of runs 14 and 17 again, and its scan-stitching
  database and every later one equal run 20's. Run 22, on new RTL, was run
  once, so its repeatability was not checked.
- Run 23 is not a clean-checkout run: it continued run 22's build folder from
  the swap stage. The routed slew of a long net is checked only in the ECO
  round, after detailed routing.
- The clock tree's second-level nets reach loads up to 86 µm from their
  drivers, and the leaf-level buffers see up to 110 ps of slew at their inputs
  at SS in trial y (review row T14). Sizing cannot lower these, and the nets
  were not split.
- Two mutants survive, one bit of the fold's upper-word result mux and the
  spur tracker's quarter-3 tag; no input was found that shows either at a port
  or in a stored word (review rows L5, L6).
- The rounding of the addition half of every butterfly adds a quarter code a
  stage on average, which lifts the lowest bins (review table, L1).
- The cell count is about twice the specification's estimate of 50,000;
  the record of the first synthesis in `runs/` gives the count by unit and why
  `BUTTERFLY_UNITS` stays at 4.
- The IR figure rests on an assumed feed, each bump of a 50 µm checkerboard
  taken as its 16 µm pad. With one feed point a bump, VSS read 4.89% on run 8.
- The idle-gate proof covers the two modules alone; the gates' wiring at the
  top is exercised by the bench, and their enable timing by sign-off's slack.
- The review of the clock structure (rows T1 to T6) found hold misses at
  SRAM inputs and root-enable setup misses before repair; both are repaired
  in runs 12 to 14, whose sign-offs pass setup and hold.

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
| clock report for integration | Clock report of interference_scanner in `doc/`, from `make check-clock` on run 23's final database |

`make check-views` times the block as its LEF and Liberty in a wrapper at
every mode and corner, and holds each port's slack to the flat timing of the
routed design within the larger of 1% of the period and 2 ps. The timing
models and the flat side of that check read the kit's sequential libraries
without the clock gates' `(ENA) + (!ENA * SE)` arc condition, which would drop
the gates' arc while `scan_en` holds the test enable at 1, and the check fails
a port that the shift timing leaves untimed. The
integration notes give the pin map, the grid and its assumed feed, power,
corners, port budgets, resets, scan and the clock entry.

## RTL freeze

The RTL was frozen at commit 2ce25b3, whose RTL every run since run 5 has
used; the tag `rtl-freeze` marks the commit that declares it. Later RTL
changes need a reason from a report, a review finding or a failing test. One
RTL change was made after freeze, in commit 3662fec: the sequencer and the
core end of the APB registers (314 and 233 flops) each got a root clock gate.
Its reason is the idle-power report, where these flops ran at the full rate in
idle (run 10's tree at 17.81% of the workload's standard-cell power, against
15%). Release 1.2 (commit da88d58) changes the RTL of four units, each for a
testbench run that fails on release 1.1: the sequencer holds the averaging
weight, spur threshold and age limit from the end of each capture and owes the
clear and band change of a start dropped before its capture begins
(`+test=spur_ageing`, `+test=band_change`), the planner takes the notch
threshold and backoff reference when it takes up a select (`+test=idle`), and
the core configuration is not valid while an APB reset alone is seen in the
core (`+test=resets`). Since run 19 the clock-tree stage merges each enable gate that
synthesis adds with its root gate, the merged gate taking the AND of both
enables, and copies gates per cluster and per SRAM. The RTL is unchanged. The
reason is the insertion delay in the clock report, where the two gates and
the levels between them took 144 ps of run 18's latest path. The netlist
change is held to the RTL by `signoff`'s equiv and rtl checks and by the
gate-level bench runs (gatesim, 24 of 24 in run 19), and the idle run's selects
around the cycles in which the gates close pass on the final netlist. The enables are proved exact by `make idle-gate-check`, and the bench's
idle run tests selects around the cycles in which the gates close. Coverage
runs in CI (`make ci`, step `function`). The outline is fixed in
`flow/scripts/floorplan.tcl`, sized from 54% starting utilization on the area
after the scan swap and taps, and is a locked goal (`die_area_um2` at most
55,800):

| | width (µm) | height (µm) | area (µm²) |
|---|---|---|---|
| die | 257.04 | 217.08 | 55,798.2 |
| core | 252.72 | 212.76 | 53,769.7 |

## Building

    make synth          # OpenROAD-flow-scripts synthesis into build/synth
    make place          # floorplan, power grid, scan swap, placement
    make final          # scan stitching, clock tree, routing, swaps, ECO round, fill, GDS
    make views          # LEF, Liberty per mode and corner, SPEF, netlist and SDC
    make signoff        # all of the above, signoff run, and the own checks
    make picture        # the final layout; runs/final.png is a copy of its image
    make ci             # the test command: what CI runs

The test command is `make ci`. It runs the model tests, the bank-map check,
the idle-gate proof, `signoff run --only lock,design,bench,coverage,mutants`, the flow through
global placement without timing-driven mode (which stops on an unmatched
constraint, an unconstrained endpoint, an illegal macro or an unconnected
supply), the floorplan check and `signoff run --early` on the globally placed
database, and ends with a line `N passed, N failed`. Detailed placement and
its repair run in `make place`.

`make signoff` rebuilds every result from a clean checkout to the GDS and the
views, runs `signoff run signoff/interference_scanner.toml` with every check,
then the project's own checks. An own check that misses is reported open
while `signoff/pending` has a row under its name, and fails otherwise.
The command, the idle-power check and the other own checks run side by side
in three streams, each into its log under `build/signoff_logs`; the logs are
printed in order when all are done. `make signoff SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`. `make eco` is the scripted ECO round on the routed
database, and the final stage reads its result;
`make final FINAL_INPUT=build/swap/interference_scanner.odb` leaves it out.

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
| `check-views` | `signoff/scripts/view_timing.tcl` | every port's slack in the views against the flat timing, each mode and corner, and every scan and functional data port timed in shift mode |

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

Release 1.2 (tag `v1.2`) hands the block to chip integration from run 23, with
the design **signed off**.

- RTL: the four mends named in "RTL freeze", each with a testbench run that
  fails on release 1.1 and passes on release 1.2 (testbench of commit
  384a4ea). The bench, coverage, mutants and gatesim checks pass.
- Views: the shift-mode models have arcs at `scan_in[7:1]`, `scan_out[7:1]`
  and the AGC port (536 slacks compared in each shift view against 382
  before), and `make check-views` fails a port that the shift timing leaves
  untimed (seen to fail on run 22's database with the kit's libraries read
  unchanged: 77 ports untimed in shift at SS). The committed views are run
  23's.
- Layout: run 22 from an empty build folder at commit da88d58 missed the FF
  slew limit on one net (335.5 ps against 320). The ECO round now buffers
  the loads over the limit (commit 38ac529), and run 23, from run 22's swap
  stage, ends `SIGNOFF PASS` with 30 checks passed, with every own check
  passing. `signoff run --release` on its build folder ends `SIGNOFF PASS`
  with 31 checks passed.
- Figures: setup +14.9 ps at SS, hold +5.1 ps at FF, skew 66.3 ps,
  insertion delay 286.4 ps, idle power 14.14%, IR 2.64% VSS, views within
  0.83 ps of flat timing.
- Pending: none.

Release 1.1 (tag `v1.1`) hands the block to chip integration from run 21, with
the design **signed off**.

- One `make signoff` from an empty build folder at commit c82b13b (run 21)
  ends `SIGNOFF PASS` with 30 checks passed in both modes, and every own
  check passes. `signoff run --release` on its build folder then ends
  `SIGNOFF PASS` with 31 checks passed.
- The clock tree is the fifth structure of the specification (Clock
  structure): the clock ports modelled as driven by `BUFx8`, no trunk, each
  enable gate merged with its root gate and copied down to its registers and
  beside each SRAM clock pin, one builder tree from the port, sized down for
  idle power while the latest flop holds. The insertion delay at SS falls
  from 424.3 ps (release 1.0's flow, run 18) to 290.2 ps against 350; skew is
  74.6 ps at SS and 43.6 ps at FF against 80; idle standard-cell power rises
  from 6.31% to 13.31% of the workload's against 15%.
- Other figures: setup +14.9 ps at SS, hold +5.3 ps at FF, IR 2.64% VSS and
  1.20% VDD, power 102.7 mW at TT, hold buffers 2.25%, SLVT 8.85%, views
  within 2.86 ps of flat timing.
- The ECO round (`make eco`) is in the default flow since release 1.0.
- Pending: none.
- Views: the LEF abstract and the twelve Liberty models in `views/`, the
  constraints, netlist, SPEF and GDS from `make views`, the clock report and
  the integration notes in `doc/`. They are run 20's, and run 21 rebuilt them
  equal.
- Build inputs: those of commit c82b13b (flow of 6495f4e, RTL of 3662fec).
  The tag's commit adds the record of run 21 and changes only the README,
  the documents and the records in `runs/`.
- Known weaknesses: the list in "What is closed and what is open".

Release 1.0 (tag `v1.0`) hands the block to chip integration from run 14, with
the design **not signed off**. The insertion delay target has missed in four
well-founded attempts, so the release goes ahead from the best routed
database, and the miss stays in the pending list.

- `signoff run` with every check in both modes ends `SIGNOFF PASS`, with 30
  checks passed and the record renewed. `signoff run --release` on
  the same database then ends `SIGNOFF PASS` with 31 checks passed (the
  record compared) and the release bars met. Neither sees the project's own
  checks.
- Own checks: all pass but `check-clock`, which misses the `clk_core`
  insertion delay at SS (424.3 ps against 350). Skew, hold-buffer share,
  idle ratio, SLVT share, layout, scan shift, reset X-check and the views
  check pass.
- Pending: the insertion delay (its row in `signoff/pending`), and
  `make eco`, which is not in the default flow.
- Views: the LEF abstract and the twelve Liberty models in `views/`, the
  constraints, netlist, SPEF and GDS from `make views`, the clock report and
  the integration notes in `doc/`. Every figure in them is run 14's.
- The tag is on the commit that records run 14. Its build inputs are those of
  commit 83a3ac5, whose clean-checkout `make signoff` was run 14; the commits
  between change only the README, the documents, the records in `runs/`, the
  pending row's text and the clock report.

After release 1.0, the commits from 161a957 on rework `make eco` (hidden nets,
its own rule check, blocks) and put it back in the default flow (commit
b52ef2d), make the sign-off command and the own checks run side by side, and
add the records of runs 15, 17 and 18. Release 1.1 follows from commit
2aa14e7 on.
