Run 23: the slew buffer of the ECO round
========================================

Run 22 missed the slew limit at FF on 24 load pins of one routed net,
``g_chain[2].u_sample_bank/net11515`` (worst 335.5 ps against 320; record of run
22). The net's driver, a ``BUFx10_ASAP7_75t_SL``, has 28.8 ps at its output, so
the transition builds in the routed wire, which ``repair_design`` at global route
had seen within the limit.

The ECO round now reads the routed slew violators at both corners after its hold
buffers and gives the loads over the limit on each net a ``BUFx4f_ASAP7_75t_R`` at
their centre (commit 38ac529). The round then routes the old net and the new one
again with its other new nets::

    7 hold buffers at 7 endpoints
    slew buffer g_chain\[2\].u_sample_bank/slew17756 takes 24 loads of g_chain[2].u_sample_bank/net11515
    1 slew buffers
    16 nets to route again

Run 23 took a copy of run 22's build folder, whose stages up to the swap stage
come from the clean clone of da88d58, in a clone of the branch that held the
change. ``make -j2 signoff SIGNOFF_FLAGS=--record`` with 8 threads redid the ECO
round, the final stage and the views from 02:27 to 04:05, since only the ECO
round's inputs had changed. Its sign-off was stopped once the views were written,
and ``make -j2 signoff SIGNOFF_FLAGS=--record`` ran again in the same clone at
commit 83b374e, which holds run 23's views. It rebuilt no stage.

The ECO round took 77 minutes beside other runs. Its seven router passes checked
20, 18, 10, 1, 1, 3 and 0 violations. On the final database the FF libraries read
no slew violation, and the pins of run 22's worst load read 43.0 ps
(``g_chain[2].u_sample_bank/_2031_/A2``).

The sign-off ran from 04:06 to 04:38 and make returned 0::

    PASS  electrical   13 of 13 items passed, 651 s
    SIGNOFF PASS interference_scanner: 30 passed; not applicable: frozen, antenna, levels, record
    own checks open: none; failed: none

``rebuilt`` passed 13 of 13 items, so the committed views are run 23's, and
``lock`` passed with the lock folder beside the clone. ``record`` is not
applicable in a run with ``--record``; against run 22 the renewed
``runs/signoff.csv`` changes only the cell area (15,596.5 to 15,596.6 µm²) and
the wire length (725,380 to 725,388 µm).

``signoff run signoff/interference_scanner.toml --release`` in the same clone, on
the same build folder, with its own output folder, then ran from 04:40 to 05:10::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS interference_scanner: 31 passed; not applicable: frozen, antenna, levels

``make ci`` in a clean clone of commit 8026218 with an empty ``HOME`` printed
"7 passed, 0 failed" (04:40 to 04:53).

Against run 22
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 22
     - run 23
   * - data slew, FF
     - 24 pins over, worst 335.5 ps against 320
     - none over
   * - setup slack, func, SS; hold slack, FF
     - +14.9 ps; +5.1 ps
     - +14.9 ps; +5.1 ps
   * - insertion delay and skew, ``clk_core``, SS
     - 286.2 ps, 66.1 ps
     - 286.4 ps, 66.3 ps
   * - insertion delay and skew, ``clk_core``, FF
     - 197.5 ps, 46.7 ps
     - 197.5 ps, 46.7 ps
   * - idle power, hold buffers, SLVT share
     - 14.14%, 2.60%, 8.84%
     - 14.14%, 2.60%, 8.84%
   * - IR drop VSS / VDD, power
     - 2.64% / 1.20%, 102.82 mW
     - 2.64% / 1.20%, 102.82 mW
   * - views against flat timing
     - +0.83 ps
     - +0.83 ps

Not run or unchecked
--------------------

- Run 23 is not a clean-checkout run: its stages up to the swap stage are run
  22's, whose inputs equal those of commit 83b374e. A clean ``make signoff`` at
  the release commit has not run.
- The slew step reads violators only after detailed routing, in the ECO round;
  the global-route repair that let the net through is unchanged.
