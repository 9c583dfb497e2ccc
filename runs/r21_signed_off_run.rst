Run 21: the signed-off run, from an empty folder at the commit that holds the views
====================================================================================

Run 21 is the run that the requirements' rule for sign-off asks for: one ``make
signoff`` from a clean checkout whose build folder starts empty, at a commit whose
committed views are the flow's own. A fresh clone of commit c82b13b (flow of commit
6495f4e, RTL of commit 3662fec, views of run 20), with its ``build`` link to an empty
folder and the locked limits beside it, ran ``make -j2 signoff
SIGNOFF_FLAGS=--record`` with 8 threads from 20:04 to 23:02, 2 hours 58 minutes,
with no step by hand and no other run on the machine. make returned 0::

    SIGNOFF PASS interference_scanner: 30 passed; not applicable: frozen, antenna, levels, record
    own checks open: none; failed: none

``record`` is not applicable in a run with ``--record``, which writes the figures to
``runs/signoff.csv`` instead of comparing them; the file came out unchanged, so run
21's 17 recorded figures equal run 20's. ``rebuilt`` passed 13 of 13 items: the
views that the run wrote equal the committed ones.

``signoff run signoff/interference_scanner.toml --release`` in the same clone, on
the same build folder, with its own output folder, then ran from 23:24 to
23:48 (24 minutes)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS interference_scanner: 31 passed; not applicable: frozen, antenna, levels

Stage times
-----------

Synthesis 5 minutes, floorplan 2, placement 27, scan stitching 4, the clock tree 16,
routing 48, the swap stage 3, the ECO round 23, the final stage with the GDS 10, the
views 8, and the sign-off with the own checks 32. Routing took 48 minutes here
against 65 in run 20 on the same database; nothing else ran beside it.

Against run 20
--------------

Each stage's result was compared with run 20's build folder by MD5:

.. list-table::
   :header-rows: 1

   * - stage
     - against run 20
   * - synthesis netlist, floorplan
     - equal byte for byte
   * - placement
     - one cell differs: ``u_apb_registers/_5189_`` (``INVx1_ASAP7_75t_R``) at the
       same place is ``MX`` here and ``R180`` in run 20 (and in run 18; ``MX`` in
       runs 14 and 17), the tie in ``optimize_mirroring`` described in the record
       of run 18
   * - scan stitching, clock tree, routing, swap stage, ECO round, final database
     - equal byte for byte: the stitching stage's detailed placement puts the cell
       back, as in run 18
   * - GDS
     - equal once the date fields of the library and structure headers are blanked
       (231 headers; checked by a short reader of the GDS records, not committed)
   * - views
     - the LEF, the twelve Liberty models, the netlist and the constraints equal
       byte for byte; the three SPEF files differ only in their ``*DATE`` line
   * - clock report
     - equal but for the run name in its title line, which the build folder's copy
       leaves unnamed

The ECO round again buffered 13 hold endpoints and routed them clean in three router
passes, one of which freed a hidden net (``g_chain[0].u_butterfly_unit/_10056_``).

Figures
-------

The figures are therefore run 20's, and every one of them was read again from run
21's logs::

    repaired at global route: slow corner WNS 0.0 ps, TNS 0.0 ps, fast corner hold 10.0 ps
    clock clk_core before the skew swaps: arrivals 215.6 to 290.2 ps, skew 74.6 ps
    0 clock cells swapped to a slower flavour for skew
    13 hold buffers at 13 endpoints
    FIGURE clock_insertion_func_slow_clk_core_ps 290.2 350 PASS
    FIGURE clock_insertion_func_fast_clk_core_ps 188.3 350 PASS
    FIGURE clock_skew_func_slow_clk_core_ps 74.6 80 PASS
    FIGURE clock_skew_func_fast_clk_core_ps 43.6 80 PASS
    FIGURE idle_power_ratio_pct 13.31 15 PASS
    FIGURE hold_buffer_share_pct 2.25 10 PASS
    FIGURE slvt_share_pct 8.85 25 PASS
    FIGURE starting_utilization_pct 54.10 54 PASS
    FIGURE scan_chains_broken 0 0 PASS
    FIGURE view_difference_func_slow_ps 2.86

The shift mode reads the same clock figures as the functional one. Setup, hold, IR,
power and the rest of the sign-off figures are in the record of run 20 and in
``runs/signoff.csv``, which this run wrote again unchanged.

Not run or weak
---------------

* The skew at SS is 74.6 ps, 5.4 ps inside the specification's 80 ps, the least
  margin of the clock figures.
* The leaf-level buffers of the tree see up to 110 ps of slew at their inputs at SS
  (review row T14); sign-off's clock-pin slew at TT is 43.6 ps against 60.
* Hold at FF is +5.3 ps, the ECO round's margin.
* Placement still breaks one mirroring tie differently between runs at the same
  thread count; stitching undid it in runs 18, 20 and 21, and a tie elsewhere might
  not be undone.
* The GDS comparison rests on a reader written for this record and not committed.
