Run 22: the layout of release 1.2
=================================

Run 22 lays out the RTL of release 1.2, which mends four defects of release 1.1
against the specification and the interface document, and writes the views with
shift-mode arcs through the clock gates. A fresh clone of commit da88d58, with its
``build`` link to an empty folder, ran ``make -j2 signoff SIGNOFF_FLAGS=--record``
with 8 threads from 22:04 to 01:22 through synthesis, the layout and the views.
That sign-off was stopped once the testbench for the four mends had landed, and
``make -j2 signoff SIGNOFF_FLAGS=--record`` ran again in the same clone at commit
e8ed850, which holds run 22's views and the new testbench. It rebuilt no stage,
since no stage's inputs had changed, and ended::

    FAIL  electrical   11 of 13 items passed, 697 s
            fail slew/func/FF: 24 pins over; worst g_chain[2].u_sample_bank/_2031_/A2 0.3355 ns (at most 0.32), g_chain[2].u_sample_bank/_2030_/A 0.3355 ns (at most 0.32)
            fail slew/shift/FF: 24 pins over; worst g_chain[2].u_sample_bank/_2031_/A2 0.3355 ns (at most 0.32), g_chain[2].u_sample_bank/_2030_/A 0.3355 ns (at most 0.32)
    SIGNOFF FAIL interference_scanner (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, levels, record
    own checks open: none; failed:signoff

``lock`` was not applicable there because the clone had no lock folder beside it.
With the lock folder in place and the miss in ``signoff/pending`` (commit
b5b63e3), ``signoff run signoff/interference_scanner.toml`` with every check on
the same build folder, with its own output folder, ran from 02:23 to 02:54 and
ended::

    OPEN  electrical   11 of 13 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN interference_scanner (not signed off): 30 passed; open: electrical; not applicable: frozen, antenna, levels

The slew miss
-------------

All 24 pins are loads of one net, ``g_chain[2].u_sample_bank/net11515``, a read
select of 50 loads driven by ``place11516`` (``BUFx10_ASAP7_75t_SL``) from
``read_select[2][1]_reg``. The driver's output slew is 28.8 ps at FF and its input
50.2 ps, so the transition builds in the routed wire. ``repair_design`` at global
route saw the net within the limit, and the swap stage's database, before the ECO
round, reads the same 335.5 ps, so the miss comes from detailed routing. The ECO
round hid the net and left its wire as routed.

The fix in preparation is a step of the ECO round that reads the routed slew
violators and gives the loads over the limit on each net a buffer at their centre,
so that the round routes both nets again. On run 22's swap database it inserts one
``BUFx4f_ASAP7_75t_R`` for the 24 loads. Run 23 ran it (record of run 23).

Stage times
-----------

Synthesis 5 minutes, floorplan 2, placement 24, scan stitching 2, the clock tree
17, routing 62, the swap stage 3, the ECO round 60, the final stage with the GDS 4,
the views 8, and the sign-off with the own checks 33. The ECO round took seven
router passes, whose checks read 13, 7, 9, 1, 1, 3 and 0 violations, against three
in run 20.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 20 (release 1.1)
     - run 22
   * - setup slack, func, SS
     - +14.9 ps
     - +14.9 ps
   * - hold slack, FF
     - +5.3 ps
     - +5.1 ps
   * - insertion delay, ``clk_core``, SS / FF
     - 290.2 / 188.3 ps
     - 286.2 / 197.5 ps
   * - skew, ``clk_core``, SS / FF
     - 74.6 / 43.6 ps
     - 66.1 / 46.7 ps
   * - clock-pin slew, TT
     - 43.6 ps
     - 54.1 ps
   * - idle standard-cell power
     - 13.31%
     - 14.14%
   * - IR drop, VSS / VDD
     - 2.64% / 1.20%
     - 2.64% / 1.20%
   * - power, workload, TT
     - 102.72 mW
     - 102.82 mW
   * - hold buffers, SLVT share
     - 2.25%, 8.85%
     - 2.60%, 8.84%
   * - starting utilization
     - 54.10%
     - 54.18%
   * - cell area (signoff)
     - 15,506.4 µm²
     - 15,596.5 µm²
   * - synthesized cells
     - 103,670
     - 103,993
   * - views against flat timing
     - +2.86 ps, 504 and 382 slacks
     - +0.83 ps, 504 and 536 slacks
   * - data slew, FF
     - within the limit
     - 24 pins over, worst 335.5 ps against 320

The check of the views
----------------------

The shift views of run 22 compare 536 slacks in each corner, against 382 in
release 1.1's, since the timing models and the flat side of ``make check-views``
now read the sequential libraries without the clock gates' arc condition. The
check's new rule, that the shift timing must reach every scan port and every data
port that the functional timing reaches, was run on run 22's database with a copy
of the check whose flat side reads the kit's libraries unchanged (a short
uncommitted copy of ``view_timing.tcl``). At SS it failed::

    views shift slow: FAIL agc_data[0]: untimed in the flat shift timing

with 77 such ports, among them ``scan_in[7:1]``, ``scan_out[7:1]`` and the AGC
port, while the committed check passed with 536 slacks and a worst difference of
+0.80 ps.

Not run or unchecked
--------------------

- The run was made once, so its repeatability on the new RTL was not checked.
- No clean-checkout ``make signoff`` ran at the landing commit; the stages are
  those of the clean clone of da88d58, whose stage inputs equal the landing
  commit's.
