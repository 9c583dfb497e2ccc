# interference_scanner

The idle-interval interference scanner of a dual-band Wi-Fi 7 access-point
receiver, one per radio. While the medium is idle it captures 2,048 samples
from each of four receive chains, windows and transforms them, and folds the
power spectrum into interferer maps of 64 channels by 64 bins. When the MAC
names the receive channel, it returns a gain backoff and up to four notch
positions to the AGC within 24 cycles. It is a flat ASAP7 block at 1.0625 GHz
with 22 SRAM macros and about 103,000 standard cells.

![placed layout](runs/place.png)

The design is **not signed off**. The RTL, testbench, constraints and the
flow through detailed placement are in place; the clock tree, routing and the
first full sign-off run are the next work.

## Targets

Figures from run 6 in `runs/`: the RTL of commit 2ce25b3, which a clean clone took through `.ci/run` (run 5), placed with the floorplan of commit d633b2a.

| target | limit | measured | source | status |
|---|---|---|---|---|
| transform time a chain | 11,500 cycles | 11,279 | `+test=workload`, `FIGURE fft_cycles` | met |
| select to command | 24 cycles | 16 | `+test=workload`, `FIGURE cmd_latency_cycles` | met |
| setup at SS, 0.63 V, 100 C, after placement | 0 ps (-47 ps at placement) | -14.9 ps, 2 endpoints | `make place`, run 6 | open; within the placement bar |
| SLVT share | 25% of cells | 13.8% | `make cell-count`, run 5 (same RTL) | met at synthesis |
| starting utilization | 54% | 53.9% | `make floorplan`, run 6 | met |
| aspect ratio | 2:1 | 1.19 (core 252.7 x 212.8 um) | `make floorplan`, run 6 | met |
| clock skew | 80 ps | not measured | needs the clock tree | open |
| insertion delay | 350 ps | not measured | needs the clock tree | open |
| hold buffers | 10% of cell area | not measured | needs hold repair | open |
| idle power | 15% of full load | not measured | needs the final netlist | open |
| static IR drop | 3% per rail | not measured | needs `signoff` ir | open |
| testbench | all runs pass | 12 of 12 | `signoff run --only bench` | met |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff run --only mutants` | met |
| coverage | 90% lines and branches | 99.7%, 98.4% | `signoff run --only coverage` | met |

## What is closed and what is open

Closed: the specification, the interface document and the review table
(`doc/`); the bit-exact reference model (`model/`); the RTL of every unit
(`rtl/`); the testbench with twelve runs (`tb/`); the bank-map proof
(`tests/bank_map_check`); constraints for the functional and scan-shift modes
(`constraints/`); synthesis, floorplan, power grid, scan swap and placement
(`flow/`).

Open, in order: timing at placement (see `runs/`), scan stitching, the clock
tree, routing, the final views and the first full `signoff run`. Each miss
will be listed in `signoff/pending` once that run exists. Known weaknesses:

- Three mutants survive with no port-visible effect found: a clock-gate
  linger count in the sequencer, one bit of the fold's upper-word result mux
  and the spur tracker's quarter-3 tag.
- The rounding of the addition half of every butterfly adds a quarter code a
  stage on average, which lifts the lowest bins (review table, L1).
- The cell count is about twice the specification's estimate of 50,000;
  `runs/r01_first_synthesis.rst` gives the count by unit and why
  `BUTTERFLY_UNITS` stays at 4.
- The design is flat, so there is no flat-timing script across levels.

## Building

    make synth          # OpenROAD-flow-scripts synthesis into build/synth
    make cell-count     # cells by unit
    make place          # floorplan, power grid, scan swap, placement
    make floorplan-check
    make ci             # the test command: what CI runs

The test command is `make ci`. It runs the model tests, the bank-map check,
`signoff run --only lock,design,bench,coverage,mutants`, the flow through placement
(which stops on an unmatched constraint, an unconstrained endpoint, an
illegal macro or an unconnected supply), `signoff run --early` on the placed
database and the floorplan check, and ends with a line `N passed, N failed`.

`build/` may be a link to a folder elsewhere; it starts empty in CI.

## Tools

The installed `signoff` command is the project's sign-off and is needed to run
the checks; only `SIGNOFF PASS` counts as signed off. The flow needs
OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`) with its ASAP7 platform, Yosys
with its built-in slang front end, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy.
