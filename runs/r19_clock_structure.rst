Run 19: the fifth insertion-delay attempt
=========================================

Run 19 changes the structure of the ``clk_core`` tree where the records of runs 13
to 18 place the insertion delay: the port model, the four-inverter trunk, the root
gate and the builder's levels in series with an enable gate, and balancing buffers at
the top of a branch that later held the latest flops. It ran as clock-tree trials on
run 18's scan-stitched database (the clock-tree script with its parameters edited, 4
threads each), and as one ``make -j2 signoff SIGNOFF_FLAGS=--record`` at 8 threads in
a fresh clone of branch ``clock-v5`` (commit 2aa14e7, advanced to af569e0 before its
clock-tree stage started; the two differ only in the clock-tree script). The RTL is
run 18's.

The structure
-------------

* The clock ports are modelled as driven by ``BUFx8_ASAP7_75t_SL`` (constraints and
  the sign-off configuration), the strongest driver that sign-off allows at a port.
  The ``BUFx2`` of the data ports took 41.9 ps to drive the first stage in run 18.
* The clock-tree stage merges each of the 100 enable gates of synthesis with its
  root gate. The gate takes the ungated clock and the AND of both enables.
* Every gate is copied per quarter, per cluster of at most 128 flops within 60 µm,
  and per four leaf buffers.
* The tree builder makes one tree from the port to every gate and free tap, with
  buffers at most 60 µm apart. The trunk is gone.
* Balancing starts at the port, and a node takes a buffer only when its latest flop
  stays 30 ps short of the latest flop of the clock.

Trials at the clock-tree stage
------------------------------

Each trial built the tree on run 18's stitched database and stopped after the free
branches were sized (before repair). Figures are the late arrivals at the clk_core
flops at SS, with placement parasitics and clock wires on M5. The idle clock cells
are the power at TT, with clock activity, of the clock cells that run while every
gate is closed, a gate counted without its output's switching
(``runs/probes/idle_clock_cells.tcl``). Trial a used an ideal edge at the ports and
the later trials the ``BUFx8`` model.

.. list-table::
   :header-rows: 1

   * - trial
     - change against the row above it, or against run 18
     - flops after sizing (ps)
     - idle clock cells (mW)
   * - run 18
     - run 18's flow
     - 366.7 to 446.0
     - 0.52
   * - a
     - BUFx2 replaced by an ideal 30 ps edge at the clock ports, root gates per
       cluster of 200 sinks, balancing 30 ps short of the latest flop
     - 348.7 to 422.4
     -
   * - b
     - a with the enable gates merged and the busy trunk quarters built by the builder
     - 289.1 to 363.8
     - 1.42
   * - c
     - b with each merged gate copied per four leaf buffers
     - 291.2 to 365.3
     -
   * - d
     - c without the trunk: one builder tree from the port
     - 277.0 to 350.5
     - 2.65
   * - e
     - d with clusters of 128 flops within 60 um and root gates as small branches
     - 249.9 to 323.9
     - 3.24
   * - f
     - e with the trunk
     - 273.8 to 343.8
     - 2.30
   * - g
     - e with the builder's sink clusters of 8 within 30 um
     - 254.1 to 337.1
     -
   * - h
     - g with a pin buffer
     - 271.7 to 355.0
     -
   * - i
     - e with buffers at most 40 um apart
     - 248.1 to 318.4
     -
   * - j
     - e with buffers at most 60 um apart (the run 19 flow)
     - 231.5 to 302.8
     - 2.83
   * - p
     - j with clusters of 256 within 80 um and eight leaf buffers a gate
     - 260.9 to 335.1
     - 1.54
   * - q
     - j with eight leaf buffers a gate
     - 243.6 to 317.3
     - 2.68
   * - r
     - j with clusters of 192 and six leaf buffers a gate
     - 248.1 to 321.8
     - 2.78
   * - s
     - j with the tree above the gates sized within 40 ps of slew
     - 235.1 to 311.9
     - 2.05
   * - t
     - j with the tree above the gates sized within 55 ps of slew
     - 241.7 to 311.1
     - 1.95
   * - u
     - p with the tree above the gates sized within 55 ps of slew
     - 272.3 to 346.8
     - 1.37
   * - v
     - j with clusters of 192 within 70 um, six leaf buffers a gate, and the
       tree above the gates sized within 55 ps of slew
     - 246.3 to 312.9
     - 1.61
   * - w
     - j with a gate copy beside each SRAM clock pin, and the buffers above the
       gates sized down only while the latest flop stays at its balanced arrival
     - 253.6 to 312.9
     - 2.05
   * - x
     - w with clusters of 192 within 70 um and six leaf buffers a gate
     - 257.4 to 328.0
     - 1.72
   * - y
     - w with the buffers on the clock path of any flop past that arrival sized
       up again (the committed flow)
     - 239.0 to 297.6
     - 2.09

Run 19 built trial j. Its clock-tree stage equals trial j's, and with repair the
tree-stage database read 299.4 ps of insertion at SS (214.6 ps at FF), skew 71.3 ps
(56.2 ps), a slow-corner WNS of -10.2 ps (run 18: -19.7 ps) and a fast hold slack of
+9.1 ps. On that database ``make check-idle-power`` read 18.12% against the
specification's 15%, and the run went on to route it so that the routed figures
would show how far routing moves the tree.

The closing run
---------------

Run 19 ran from 07:31 to 12:32, 5 hours 1 minute, with no step by hand: synthesis to
scan stitching 51 minutes, the clock tree 25, routing 69, the swap stage 3, the ECO
round 72, the final stage with the GDS 15, the views 13, and the sign-off with the
own checks 53. Global routing read WNS -1.5 ps after repair (run 18: -8.9 ps), and
detailed routing ended with 0 violations. The swap stage made three flavour swaps
and one for slew. The ECO round placed 14 hold buffers and routed them clean in
seven router passes.

::

    SIGNOFF FAIL interference_scanner (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record
    FIGURE clock_skew_func_slow_clk_core_ps 66.2 80 PASS
    FIGURE clock_insertion_func_slow_clk_core_ps 277.9 350 PASS
    FIGURE clock_skew_func_fast_clk_core_ps 55.3 80 PASS
    FIGURE clock_insertion_func_fast_clk_core_ps 201.3 350 PASS
    FIGURE idle_power_ratio_pct 17.42 15 FAIL
    own checks open: none; failed:signoff check-idle-power

``rebuilt`` fails because the committed views are run 18's and the tree changed, as
expected. Every other check of the command passed: setup +14.1 ps at SS, hold +5.1
ps at FF, power 103.49 mW, cell area 15,602 µm². The own checks all passed but the
idle power. The insertion delay is met with 72 ps to spare, and the routed figure
lies 21.5 ps under the tree stage's, as in run 18 (21.7 ps).

.. list-table:: Latest clock path at SS on the final database, by segment (ps)
   :header-rows: 1

   * - segment
     - run 18
     - run 19
   * - port and first stage
     - 41.9
     - 56.9
   * - trunk, or the builder's levels to the gate or tap
     - 137.8
     - 140.0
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
     - 35.2
   * - leaf buffer and wire
     - 36.1
     - 37.7
   * - total
     - 421.6
     - 269.8

The run 18 path ends at ``u_spur_tracker/pair_code[0]_reg`` behind the enable gate
``u_spur_tracker/_6457_`` (its first segment ends at the pin inverter's input), and
the run 19 path at ``u_capture_window/delay_data[2][67]_reg``, the latest gated flop,
read with ``runs/probes/latest_clock_path.tcl``. Run 19's latest flop is the ungated
``fe_data_pin[29]_reg`` at 277.3 ps (56.9 ps to the root buffer's output, 136.9 ps in
the builder's levels, 83.5 ps in the free tap and its tree), and its latest clock pin
of all is an SRAM's at 277.9 ps. Run 18's clock report gives 424.3 ps for flops
behind ``u_gate_fold/u_icg_q3``. The early arrivals read 0.82 of the late ones in
run 18, since OpenSTA takes the low end of each pin's capacitance range in early
analysis.

Idle power
----------

::

    idle: standard cells 2.770 mW, macros 2.840 mW, 100.0% of the pins annotated
    Clock                  1.48e-03   7.34e-04   1.08e-04   2.32e-03  41.4%
    FIGURE idle_power_ratio_pct 17.42 15 FAIL

With the trunk gone, the builder's tree above the merged gates runs while the block
is idle. Its 86 ``BUFx16f`` and 4 balancing buffers and the 320 gate clock pins drew
2.32 of the 2.77 mW. Trials s to v sized that tree down within a slew limit, which
saved up to 1.2 mW but made the latest flop later (trial t, 311.1 ps against 302.8).
In trial v the SRAMs, whose buffers hung on their gate's output, came up to 15.6 ps
after the latest flop as well. Trials w to y take both causes on. Each SRAM gets a
copy of its gate beside its clock pin, which the builder reaches like any other
gate, and each buffer above the gates is sized down from the port downwards only
while the latest flop below it stays at its balanced arrival. The stage measure
missed the slower edges further down (trial w ended 7.7 ps late), so the buffers on
the path of any flop past that arrival are sized up again.

Trial y, the committed flow, with repair, read on its tree-stage database:

.. list-table::
   :header-rows: 1

   * - figure
     - trial j (run 19)
     - trial y
   * - insertion at SS, func and shift (ps)
     - 299.4
     - 294.1
   * - skew at SS (ps)
     - 71.3
     - 58.6
   * - insertion at FF (ps)
     - 214.6
     - 204.2
   * - skew at FF (ps)
     - 56.2
     - 44.6
   * - SRAM clock pins at SS (ps)
     - 256.9 to 295.1
     - 254.1 to 274.8
   * - slow-corner WNS after repair (ps)
     - -10.2
     - -17.6
   * - fast-corner hold slack after repair (ps)
     - +9.1
     - +8.0
   * - idle ratio, ``make check-idle-power`` (%)
     - 18.12
     - 13.64

The tree-stage insertion of 294.1 ps leaves 56 ps to the specification's 350, more
than the 45 ps margin of the budget. The port segment reads 66.8 ps against its 65
because the root buffer is sized down to ``BUFx10``.

Not run or weak
---------------

* The trials ran on run 18's placement, which the clock-tree change does not touch.
  They were judged on the tree-stage database and not routed, except trial j.
* The idle ratio of trial y is read with placement parasitics. Run 19's fell from
  18.12% on the tree-stage database to 17.42% after routing.
* Run 19's ECO round, swap stage and views were not compared with run 18's, since
  the tree differs throughout.
