Run 18: the closing run in one command from an empty folder
============================================================

Run 18 is the first run of the flow with the ECO round (RTL of commit 3662fec,
flow of commit b019564) made by one command from a clean checkout. A fresh
clone of commit 92a77df, with its ``build`` link to an empty folder and the
locked limits beside it, ran ``make -j2 signoff SIGNOFF_FLAGS=--record`` with 8
threads from 20:38 to 02:13. No step was run by hand and make returned 0.

Stage times were synthesis 5 minutes, floorplan 2, placement 28, scan
stitching 3, the clock tree 23, routing 87, the swap stage 6, the ECO round 93
(from its first hold list at 23:12 to its database at 00:45), and the final
stage with the GDS and the views 12 and the views 16; the sign-off and the own checks then ran from 01:13. The router passes took about 1.4
times as long as in run 17 on the same databases (426 s against 275 s in the
round's first pass), with no other job on the machine; the figures below do
not depend on it.

Against run 17
--------------

Each stage's database was compared with run 17's, which ran the same flow in
parts (record of run 17):

.. list-table::
   :header-rows: 1

   * - stage
     - against run 17
   * - synthesis, floorplan
     - equal byte for byte
   * - placement
     - one cell differs: ``u_apb_registers/_5189_`` (``INVx1_ASAP7_75t_R``)
       at the same place is ``R180`` here and ``MX`` in runs 14 and 17.
       The log differs in one line, ``[INFO DPL-0020] Mirrored 41940
       instances`` against 41939; the wire length before and after mirroring
       is the same to 0.1 µm. ``optimize_mirroring`` breaks a tie
       differently between runs at the same thread count.
   * - scan stitching
     - equal byte for byte: the stage's detailed placement after stitching puts
       the cell back in run 17's orientation
   * - clock tree, routing, swap stage, ECO round
     - equal byte for byte; detailed routing read 22,857 violations in its
       first pass and 0 in its last, as in runs 14 and 17
   * - final stage, views
     - the final database, netlist and the twelve Liberty models and the LEF
       equal byte for byte (so they equal the committed views); the SPEF
       differs only in its ``*DATE`` line and the GDS only in the date stamps
       of its library and structure headers (every other record equal)

So the one-command run gives run 17's layout, and its figures are run 17's.
"Runs repeat exactly at a fixed thread count" holds here from scan stitching
on, but not for the placement stage, where one mirror tie broke the other way.

The ECO round
-------------

::

    22 hold endpoints under 5 ps in func.sdc
    54 hold endpoints under 5 ps in shift.sdc
    24 hold endpoints under 5 ps in flow.sdc
    28 hold buffers at 24 endpoints
    buffers inserted, new nets unrouted: slow corner WNS 21.2 ps, TNS 0.0 ps, hold 12.4 ps slow, 5.0 ps fast
    52 nets to route again
    detailed route: 0 violations in 426 s
    eco check: 29 boxes over 270 cells of 4 um, 28 violations between a routed net and another, 28 new blocks
    detailed route: 8 violations in 952 s
    eco check: the router left 8 violations; 3 hidden nets that they name are freed: g_chain\[2\].u_butterfly_unit/_00876_ g_chain\[3\].u_sample_bank/_1022_ u_power_fold/_02410_
    detailed route: 0 violations in 437 s
    eco check: 29 boxes over 271 cells of 4 um, 7 violations between a routed net and another, 7 new blocks
    detailed route: 1 violations in 606 s
    eco check: the router left 1 violations; 1 hidden nets that they name are freed: g_chain\[0\].u_sample_bank/_1302_
    detailed route: 0 violations in 400 s
    eco check: 29 boxes over 271 cells of 4 um, 5 violations between a routed net and another, 5 new blocks
    detailed route: 0 violations in 432 s
    eco check: 29 boxes over 271 cells of 4 um, 2 violations between a routed net and another, 2 new blocks
    detailed route: 0 violations in 409 s
    eco check: 29 boxes over 271 cells of 4 um, 0 violations between a routed net and another, 0 new blocks
    extracted after the round: slow corner WNS 21.2 ps, TNS 0.0 ps, hold 12.3 ps slow, 5.0 ps fast

These are the make log's lines (the ``nets hidden`` line of each pass is left
out). The router's peak was 11.5 GB (11,512 MB in its log). The round's timing
session, which had failed in run 17 and been run there by hand, ran in the
recipe.

Sign-off
--------

The sign-off recipe ran the command, the idle-power check and the other own
checks side by side, from 01:13 to 02:13:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  coverage     3 of 3 items passed, 73 s
    PASS  size         2 of 2 items passed, 74 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 99 s
    PASS  structure    7 of 7 items passed, 124 s
    PASS  crossings    6 of 6 items passed, 248 s
    PASS  lvs          7 of 7 items passed, 951 s
    PASS  placement    4 of 4 items passed, 970 s
    PASS  electrical   13 of 13 items passed, 1120 s
    PASS  parasitics   3 of 3 items passed, 1128 s
    PASS  slack        36 of 36 items passed, 1136 s
    PASS  corners      11 of 11 items passed, 1137 s
    PASS  grid         7 of 7 items passed, 1204 s
    PASS  power        4 of 4 items passed, 1247 s
    PASS  gatesim      24 of 24 items passed, 1475 s
    PASS  mutants      2 of 2 items passed, 1479 s
    PASS  equiv        6 of 6 items passed, 1576 s
    PASS  exceptions   3 of 3 items passed, 1683 s
    PASS  clocks       16 of 16 items passed, 1684 s
    PASS  constrained  19 of 19 items passed, 1684 s
    PASS  sdc          23 of 23 items passed, 1684 s
    PASS  rtl          6 of 6 items passed, 1724 s
    PASS  macros       15 of 15 items passed, 1755 s
    PASS  ir           2 of 2 items passed, 1919 s
    PASS  drc          3 of 3 items passed, 1944 s
    PASS  routing      5 of 5 items passed, 2404 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 3 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS interference_scanner: 30 passed; not applicable: frozen, antenna, levels, record

Its figures equal run 17's: setup slack +21.2 ps at SS (func) and +352.9 ps
(shift), hold slack +12.3 ps at SS, +7.1 ps at TT and +5.0 ps at FF in both
modes, clock-pin slew 42.61 ps at TT, IR drop 2.65% on VSS and 1.20% on VDD,
power 103.35 mW. The renewed ``runs/signoff.csv`` equals the committed one, so
the record has no change. The ``rebuilt`` check found the views that the run
made equal to the committed ones. The final database is run 17's, so the
worst paths are those of run 17's record; run 18's path reports were not read
again. In that record:
setup at SS from ``g_chain[0].u_butterfly_unit/operand_y[3][13]_reg`` to
``g_chain[0].u_butterfly_unit/partial_high[3][15]_reg``, and hold at FF in
both modes from ``u_capture_window/done_delay[1]_reg`` to
``u_apb_registers/mem_macro[4]_reg``, at the ECO round's margin of 5 ps.

The routing check took 2,404 s against 1,636 s in run 17, and the whole
command 40 minutes against 27.

Own checks
----------

::

    FIGURE reset_xcheck_unknown_samples 0 0 PASS
    FIGURE slvt_share_pct 9.01 25 PASS
    FIGURE hold_buffer_share_pct 3.35 10 PASS
    FIGURE starting_utilization_pct 54.10 54 PASS
    FIGURE top_routing_layer M7 M7 PASS
    FIGURE clock_skew_func_slow_clk_core_ps 75.1 80 PASS
    FIGURE clock_insertion_func_slow_clk_core_ps 424.3 350 FAIL
    FIGURE clock_skew_func_fast_clk_core_ps 66.5 80 PASS
    FIGURE clock_insertion_func_fast_clk_core_ps 308.1 350 PASS
    FIGURE scan_chains_broken 0 0 PASS
    workload: standard cells 15.700 mW, macros 31.100 mW, 100.0% of the pins annotated
    idle: standard cells 0.990 mW, macros 2.840 mW, 100.0% of the pins annotated
    FIGURE idle_power_ratio_pct 6.31 15 PASS
    views func slow: 504 slacks compared, worst difference +0.51 ps (fe_data[73] setup)
    views shift fast: 382 slacks compared, worst difference +0.53 ps (fe_data[73] setup)
    own checks open: check-clock; failed: none

The shift mode's clock figures equal the functional mode's. ``check-clock``
misses the insertion delay at SS (424.3 ps against 350) and is reported open,
since its row stands in the pending list with its four attempts; every other
own check passes.

Not run or weak
---------------

- The placement stage did not repeat run 17 exactly (above). The difference
  was undone by the next stage, so nothing downstream moved, but a tie that
  moves a cell might not be undone.
- The ECO round took 93 minutes, and the whole run 5 hours 35 minutes.
- Sign-off's drc deck ran on 115 of the die's 572 windows (its note); its
  routing check covers the whole die.
- ``make picture`` and the clock report were not made again from run 18: its
  final database equals run 17's, whose picture and clock report are committed.

