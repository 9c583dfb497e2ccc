Run 20: the closing run of the fifth clock-tree structure
=========================================================

Run 20 is the flow of commit 6495f4e (trial y of the record of run 19: merged clock
gates, one tree from the port, a gate copy beside each SRAM clock pin, and the tree
above the gates sized down for idle power) on run 14's RTL (commit 3662fec). A fresh
clone of branch ``clock-v5`` at 6495f4e, with its ``build`` link to an empty folder
and the locked limits beside it, ran ``make -j2 signoff SIGNOFF_FLAGS=--record`` with
8 threads from 15:13 to 18:30, 3 hours 17 minutes, with no step by hand. Trial runs
of 4 threads shared the machine during its first hour.

The synthesis, placement and scan-stitching databases equal run 18's byte for byte,
so the clock-tree stage is the first that differs. Stage times were synthesis to
scan stitching 43 minutes, the clock tree 17, routing
65, the swap stage 2, the ECO round 25, the final stage with the GDS 9, the views 8,
and the sign-off with the own checks 28. The clock-tree stage gave trial y's figures
exactly (flops 239.0 to 297.6 ps, SRAM clock pins 254.1 to 274.8 ps at SS with
placement parasitics; WNS -17.6 ps and hold +8.0 ps after repair).

::

    repaired at global route: slow corner WNS 0.0 ps, TNS 0.0 ps, fast corner hold 10.0 ps
    clock clk_core before the skew swaps: arrivals 215.6 to 290.2 ps, skew 74.6 ps
    0 clock cells swapped to a slower flavour for skew
    13 hold buffers at 13 endpoints
    eco check: 19 boxes over 194 cells of 4 um, 0 violations between a routed net and another, 0 new blocks
    SIGNOFF FAIL interference_scanner (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record
    FIGURE clock_insertion_func_slow_clk_core_ps 290.2 350 PASS
    FIGURE clock_skew_func_slow_clk_core_ps 74.6 80 PASS
    FIGURE idle_power_ratio_pct 13.31 15 PASS

Detailed routing ended with 0 violations. The swap stage found the skew within its
76 ps, and its register pass took seven cells to another flavour. The ECO round buffered 13 hold endpoints and
routed them clean in three router passes, one of which freed a hidden net.
``rebuilt`` failed because the committed views were run 18's. Every other check of
the command passed, and every own check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 19
     - run 20
   * - setup slack at SS, func (ps)
     - +21.2
     - +14.1
     - +14.9
   * - hold slack at FF (ps)
     - +5.0
     - +5.1
     - +5.3
   * - insertion delay at SS, clk_core (ps)
     - 424.3
     - 277.9
     - 290.2
   * - insertion delay at FF (ps)
     - 308.1
     - 201.3
     - 188.3
   * - skew at SS and FF (ps)
     - 75.1, 66.5
     - 66.2, 55.3
     - 74.6, 43.6
   * - idle standard-cell power (% of the workload's)
     - 6.31
     - 17.42
     - 13.31
   * - power at TT (mW)
     - 103.35
     - 103.49
     - 102.72
   * - hold buffers (% of cell area)
     - 3.35
     - 2.78
     - 2.25
   * - SLVT share (% of cells)
     - 9.01
     - 8.60
     - 8.85
   * - cell area (µm²)
     - 15,700
     - 15,602
     - 15,506

The latest clock path at SS on the final database, by segment, in ps:

.. list-table::
   :header-rows: 1

   * - segment
     - run 18
     - run 20
   * - port and first stage
     - 41.9
     - 59.6
   * - trunk, or the builder's levels to the gate
     - 137.8
     - 143.8
   * - root gate
     - 33.6
     -
   * - balancing buffers
     - 62.0
     - 0
   * - builder's levels below the root gate
     - 70.5
     -
   * - enable gate, or the merged gate
     - 39.7
     - 45.9
   * - leaf buffer and wire
     - 36.1
     - 40.9
   * - total
     - 421.6
     - 290.2

The run 20 path ends at ``u_capture_window/capture_data[251]_reg`` behind the
capture gate's copy ``u_gate_capture/u_icg_c10_g2``, as at the tree stage (294.1 ps
there), read with ``runs/probes/latest_clock_path.tcl``. The sized tree read only
3.9 ps less after extraction than at the tree stage, where run 19's unsized tree
read 21.5 ps less. The cause was not analysed.
The latest ungated flop is ``fe_data_pin[88]_reg`` at 260.9 ps, and the SRAM clock
pins lie at 231.3 to 263.2 ps. Skew rose from 58.6 ps at the tree stage to 74.6 ps,
since routing made the early branches earlier (215.6 ps against 235.6), inside the
swap stage's 76 ps, so no branch was lifted.

With the views
--------------

Run 20's views were committed at 5dc15c0. ``signoff run --only rebuilt`` on run
20's build folder at that commit passed 13 of 13 items. The clone was then moved to
5dc15c0 and ``make -j2 signoff`` ran from 18:39 to 19:12 on the same build folder.
Every stage's inputs were unchanged, so it ran only the sign-off and the own checks::

    SIGNOFF PASS interference_scanner: 31 passed; not applicable: frozen, antenna, levels
    own checks open: none; failed: none

The ``record`` check compared the figures with ``runs/signoff.csv`` as renewed by
run 20. ``signoff run --release`` on the same build folder and commit then ran from
19:13 to 19:38 and ended ``SIGNOFF PASS`` with 31 checks passed (frozen, antenna and
levels not applicable).

Not run or weak
---------------

* A second ``make signoff`` from an empty folder at the commit that holds these
  views was not run.
* The skew at SS is 5.4 ps inside the specification's 80 ps, the least margin of
  the clock figures.
* The leaf-level buffers of the tree see up to 110 ps of slew at their inputs at SS
  (review row T14). Sign-off's clock-pin slew at TT is 43.6 ps against 60.
* ``signoff run --release`` ran on run 20's build folder, not on a run from an
  empty folder at the commit that holds the views.
