Run 17: the closing run, with the ECO round in the flow
=======================================================

Run 17 is run 14's RTL (commit 3662fec) through the flow with the ECO round's
blocks. It ran in one clone, in parts, with 8 threads:

- A fresh clone of commit d229e9f, with its ``build`` link to an empty folder,
  ran ``make -j2 signoff SIGNOFF_FLAGS=--record`` from 15:18. Synthesis,
  placement, scan stitching, the clock tree, routing, the swap stage, the final
  stage and the views reproduced run 14: the first pass of detailed routing read
  22,857 violations and the last 0, as in run 14, and the twelve Liberty models
  and the LEF equal run 14's committed views byte for byte. This make was
  stopped at 17:51, when the sign-off recipe had started and before any check
  had run, since the ECO round's probe (below) was by then down to 2
  violations; it cleared them in its next pass, at 17:58.
- The clone then took commit b52ef2d, which puts the round back in the default
  flow, and ran ``make -j2 views``. The ECO round ran from run 17's own swap
  stage, cleared its routes in seven passes, and then stopped in its timing
  session on a fault of that script (``can't read "reports": no such
  variable``). Commit b019564 mends the script. The clone took it, the timing
  session ran by hand with the mended script through a one-off make file that
  gives it the make's environment, and the stamp and the copy of the database
  that end the recipe were made by hand, so that make took the stage as built.
  ``make -j2 views`` then rebuilt the final stage and the views.
- ``make signoff SIGNOFF_FLAGS=--record`` then ran in the clone with commit
  985140a's views (the preview below) and commit b019564's flow.

So no single command ran from the empty folder to the last check. The part
from the swap stage on ran twice, first with the swap stage's database as the
final stage's input (commit d229e9f) and then with the ECO round's, and the
round's last steps (its timing session, its stamp and the copy of its
database) were made by hand.

Stage times of the first part were synthesis 4 minutes, floorplan 2,
placement 29, scan stitching 3, the clock tree 19, routing 67, the swap stage
3, and the final stage with the GDS and the views about 26. The ECO round took
65 minutes from its first hold list to its last check.

Why the round's routes broke the corner rule
--------------------------------------------

The round hides every routed net that it leaves alone from the detailed router
as fixed special wires (record of run 15). The router holds its routes to the
spacing rules against them, but not to the kit's corner spacing (LEF58
CORNERSPACING, 0.02 µm on M2 and M3), so run 15's first round left 28
corner-spacing violations between new wires and hidden nets, which sign-off's
routing and drc checks found. The markers of sign-off's routing check on that
database measure 0 to 17 nm along the tracks and 18 nm across them:
the rule's box is square, not a radius, so a route that ends on the next track
within 0.02 µm of a hidden wire's end breaks it.

Two forms were probed on run 15's placed database (the database after the
round's buffers were placed), each a pass of hide, route and check with 8
threads:

.. list-table::
   :header-rows: 1

   * - form
     - result
   * - every hidden wire on M2 and M3 drawn 0.02 µm longer at both ends
     - the router stuck at 52 violations (48 end-of-line keep-out and 4
       shorts), the longer copies reaching the pins of routed nets; with the
       ends near such pins left as they were (4,176 ends), the router cleared
       its routes (0 violations, 333 s) and the check then found 48
       violations. The router takes a route beside the longer copy as a
       parallel run, which is legal at 0.018 µm, while the real end is still
       within the corner box. Dropped.
   * - blocks: each violation that the check finds becomes a square of
       0.02 µm about the violation's box, drawn into the hidden net's special
       wires in the next pass; a pass in which the router cannot clear a
       block frees the hidden nets that its violations name instead
     - 28, 7, 5, 2 and 0 violations in the check's passes, with two passes in
       which the router stuck (8 and 1 violations) and freed 3 and 1 nets;
       taken into the flow (commits c02da87 and b52ef2d)

The router cannot see the corner rule against a special wire, but it keeps
its routes off metal, so a block turns the corner box into an obstacle that
the router holds. A block stays for the rest of the round. Where the router's
only way to a pin passes through a block, it stops with violations on the
block; the round then frees the hidden net instead, so that the router can
move that net's wire.

The round in run 17
-------------------

::

    22 hold endpoints under 5 ps in func.sdc
    54 hold endpoints under 5 ps in shift.sdc
    24 hold endpoints under 5 ps in flow.sdc
    28 hold buffers at 24 endpoints
    buffers inserted, new nets unrouted: slow corner WNS 21.2 ps, TNS 0.0 ps, hold 12.4 ps slow, 5.0 ps fast
    52 nets to route again
    pass 1: 547 nets near the new cells,  0 blocks; detailed route: 0 violations in 275 s; eco check: 28 violations, 28 new blocks
    pass 2: 547 nets near the new cells, 28 blocks; detailed route: 8 violations in 678 s; 3 hidden nets freed
    pass 3: 550 nets (3 freed),          25 blocks; detailed route: 0 violations in 322 s; eco check: 7 violations, 7 new blocks
    pass 4: 550 nets (3 freed),          32 blocks; detailed route: 1 violations in 478 s; 1 hidden net freed
    pass 5: 551 nets (4 freed),          31 blocks; detailed route: 0 violations in 345 s; eco check: 5 violations, 5 new blocks
    pass 6: 551 nets (4 freed),          36 blocks; detailed route: 0 violations in 338 s; eco check: 2 violations, 2 new blocks
    pass 7: 551 nets (4 freed),          38 blocks; detailed route: 0 violations in 292 s; eco check: 0 violations
    extracted after the round: slow corner WNS 21.2 ps, TNS 0.0 ps, hold 12.3 ps slow, 5.0 ps fast

The pass lines are condensed from the log's lines (``nets hidden``,
``detailed route`` and ``eco check``), which are in the clone's make log. The
router's peak was 11.2 GB. The passes' figures equal those of the probe on run 15's
placed database. The probe ran commit c02da87's scripts, but for its first two
passes, which ran drafts of them that differ in the printed lines and in the
second pass's freeing step; that step was run again with the committed script
before the third pass. The round's database equals the probe's byte for byte, so the views that commit 985140a adds, which were
made from the probe's database, are those of the run. Every violation of the
passes lay on M2 or M3. The 28 of the first pass were all corner spacing
between a new wire and a hidden net; the fifth pass's five were two corner
spacings and three end-of-line keep-out markers of one pair of nets. The later
passes' violations sat near (129, 9) µm in chain 0's sample bank and near
(134, 167) µm, beside a trunk net of the twiddle tree.

The round's new checks were seen to fail on bad input: ``eco_hide.py`` with a
block that names a net the database lacks stops with "the block 'M2 1 1 20 20
no_such_net' names a layer or net that the database lacks", and
``eco_check.py`` on a router report whose violations name only routed nets
stops with "the router's violations name no hidden net".

Preview sign-off
----------------

Before run 17's sign-off, the probe's database went through the final stage
and the views in run 15's clone (commit b52ef2d), and ``signoff run --only
routing,drc,slack,electrical`` ran on it:

::

    PASS  electrical   13 of 13 items passed, 450 s
    PASS  slack        36 of 36 items passed, 451 s
    PASS  routing      5 of 5 items passed, 1076 s
    PASS  drc          3 of 3 items passed, 1638 s
    figures: wire_length_um=7.2529e+05 period_ns=0.94118 setup_slack_ns=0.021235 hold_slack_ns=0.005004

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the clone, from 19:34 to 20:04,
with the command, the idle-power check and the other own checks side by side:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      13 of 13 items passed, 1 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 60 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 76 s
    PASS  bench        16 of 16 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 107 s
    PASS  placement    4 of 4 items passed, 124 s
    PASS  crossings    6 of 6 items passed, 137 s
    PASS  lvs          7 of 7 items passed, 453 s
    PASS  grid         7 of 7 items passed, 643 s
    PASS  power        4 of 4 items passed, 764 s
    PASS  electrical   13 of 13 items passed, 835 s
    PASS  parasitics   3 of 3 items passed, 837 s
    PASS  slack        36 of 36 items passed, 840 s
    PASS  corners      11 of 11 items passed, 840 s
    PASS  gatesim      24 of 24 items passed, 992 s
    PASS  macros       15 of 15 items passed, 1114 s
    PASS  rtl          6 of 6 items passed, 1202 s
    PASS  mutants      2 of 2 items passed, 1210 s
    PASS  ir           2 of 2 items passed, 1224 s
    PASS  equiv        6 of 6 items passed, 1254 s
    PASS  drc          3 of 3 items passed, 1304 s
    PASS  clocks       16 of 16 items passed, 1307 s
    PASS  exceptions   3 of 3 items passed, 1307 s
    PASS  constrained  19 of 19 items passed, 1307 s
    PASS  sdc          23 of 23 items passed, 1307 s
    PASS  routing      5 of 5 items passed, 1636 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 2 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS interference_scanner: 30 passed; not applicable: frozen, antenna, levels, record

Its report gives setup slack of +21.2 ps at SS (func) and +352.9 ps (shift),
and hold slack of +12.3 ps at SS, +7.1 ps at TT and +5.0 ps at FF in both
modes (run 14: +1.4, +4.3 and +2.2 ps). Against run 14's record, the
renewed ``runs/signoff.csv`` moves five figures: cell area 15,697.6 to
15,699.6 µm², hold slack 1.394 to 5.004 ps, setup slack 21.228 to 21.235 ps,
power 103.345 to 103.346 mW and wire length 725,272 to 725,286 µm. Clock-pin
slew at TT is 42.61 ps, the IR drop 2.65% on VSS (18.6 mV) and 1.20% on VDD
(8.4 mV), as in run 14. The ``rebuilt`` check found the views that the run
made equal to commit 985140a's.

Worst paths, read from the command's timing reports (all groups):

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - slack
     - startpoint
     - endpoint
   * - func, SS, setup
     - +21.2 ps
     - ``g_chain[0].u_butterfly_unit/operand_y[3][13]_reg``
     - ``g_chain[0].u_butterfly_unit/partial_high[3][15]_reg``
   * - func, FF, hold
     - +5.0 ps
     - ``u_capture_window/done_delay[1]_reg``
     - ``u_apb_registers/mem_macro[4]_reg``
   * - shift, SS, setup
     - +352.9 ps
     - ``u_apb_registers/core_index[1]_reg``
     - ``u_apb_registers/response_data[8]_reg``
   * - shift, FF, hold
     - +5.0 ps
     - ``u_capture_window/done_delay[1]_reg``
     - ``u_apb_registers/mem_macro[4]_reg``

The worst hold path at SS is +12.3 ps in both modes, from
``u_transform_control/power_drain[6]_reg`` to ``u_power_fold/sum_bin[6]_reg``.
The worst hold at FF equals the ECO round's margin of 5 ps: the round buffers
every endpoint under that margin and no further.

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

The shift mode's clock figures equal the functional mode's, and ``make``
returned 0. The insertion delay is unchanged at 424.3 ps, since the round's
buffers are on data paths; its row stays in the pending list with its four
attempts. The clock report in ``doc/`` is that of ``make check-clock`` run
again in the clone after the sign-off with the run's name given; its arrivals
differ from run 14's by at most 0.8 ps.

CI on a clean clone of commit b019564 with an empty HOME printed "7 passed, 0
failed" in 638 s, beside run 17's final stage and views.

Not run or weak
---------------

- Run 17 is not one command from an empty folder: its first make was stopped
  after the views, and the ECO round's timing session and last steps were run
  by hand after the fault in ``eco_timing.tcl`` (above).
- The views of commit 985140a were made from the probe's database in run 15's
  clone, not from run 17's; the two databases are equal byte for byte and the
  ``rebuilt`` check compared the views.
- The ECO round takes 65 minutes; no attempt was made to shorten it (for
  example by routing only the nets near the blocks in later passes).
- The round's own check looks only near the routed wires (boxes grown by
  0.5 µm). Sign-off's routing check, which found no violation, covers the
  whole die; its drc deck ran on 115 of the die's 572 windows (its note), so
  the deck did not see every new wire.
- The one-off probe scripts (the passes run by hand on run 15's placed
  database, and the longer-copy form) were not committed.
