Runs 3 to 6: placement of the full-size netlist
===============================================

Run 3 placed the first netlist (96,769 cells) on the scripted floorplan: a
core of 249.3 by 210.1 µm at 53.9% starting utilization, with 8 threads.
Global routing of the placed design showed no overflow, but the slow corner
(SS, 0.63 V, 100 C, 5% derate, 30 ps uncertainty, ideal clocks) missed by
77.8 ps on the first netlist and by 187.7 ps on the next, which had the
spur and planner changes:

::

    slow corner: WNS -187.7 ps, TNS -14209.7 ps          (run 3, 181 endpoints)
    g_chain[1].u_butterfly_unit/partial_low[3][25]_reg/D  -177.61 (VIOLATED)
    u_capture_window/partial_high[0][39]_reg/D            -125.54 (VIOLATED)

Two causes showed in the paths. The window cosine ran from the twiddle
register at the centre of the chain group to the capture multipliers at the
west edge, about 95 µm of wire (145 ps) ahead of the multiply. The butterfly's
first multiplier stage was about 25 gate levels deep (the QN of the scanned
launch flop alone takes 117 ps at fanout 6), with no room for wires. Both
were fixed in the RTL: the capture window registers the cosine before its
multipliers, and the butterfly multiply gained a stage, with the pad
register that kept the read-to-write distance even removed, so the distance
stays 12 and the bank map stands. The transform still takes 11,279 cycles.

Run 4 placed the new netlist (103,368 cells, 13,344 flops, 13,326 µm²) on a
core of 252.9 by 213.0 µm, again at 53.9%:

::

    Design area 29573 um^2 55% utilization.
    slow corner: WNS -7.3 ps, TNS -7.3 ps
    fast corner: worst hold slack -15.6 ps
    u_capture_window/partial_low[0][39]_reg/D   -7.27 (VIOLATED)
    Total          6657568       1103730           16.58%   0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
     - run 5
   * - cells
     - 96,769
     - 103,368
     - 102,805
   * - core (µm)
     - 249.3 x 210.1
     - 252.9 x 213.0
     - 252.7 x 212.8
   * - setup WNS at SS (ps)
     - -187.7
     - -7.3
     - -28.2
   * - setup TNS at SS (ps)
     - -14,209.7
     - -7.3
     - -125.4
   * - failing endpoints
     - 181
     - 1
     - 11
   * - hold WNS at FF, ideal clocks (ps)
     - -16.4
     - -15.6
     - -15.6
   * - global-route overflow
     - 0
     - 0
     - 0
   * - placement time
     - 23 min
     - 24 min
     - 25 min

The one failing endpoint is the fan-out of the registered cosine: one flop
drives the partial products of all eight window multipliers through three
buffers (300 ps). It is within the 5% bar (47 ps) that the placement stage
is judged by, and the repair after the clock tree is expected to take it;
otherwise the register is copied once a chain. Hold at the fast corner is
left to the repair after the clock tree, where it can be judged with real
clock arrivals. One slew violation of 1.4 ps remains on a sample-bank pin.

Run 4's synthesis had started before the last edit of the butterfly unit,
so run 5 repeats synthesis and placement from a clean clone of commit
2ce25b3 through ``.ci/run`` (the CI test command). It is the reference run
for the README:

::

    total                          102805   13344    108    18026      22    13277.3
    threshold voltage: LVT 27322, RVT 61314, SLVT 14169 (13.8% of cells)
    core 252.720 x 212.760 um, die 257.040 x 217.080 um
    Design area 29501 um^2 55% utilization.
    slow corner: WNS -28.2 ps, TNS -125.4 ps
    fast corner: worst hold slack -15.6 ps
    g_chain[1].u_butterfly_unit/product[1][30]_reg/D  -28.20 (VIOLATED)
    Total          6618136       1097838           16.59%   0 /  0 /  0

Eleven endpoints fail, all in the second multiplier stage of chain 1's
butterfly unit (partial products to the 34-bit product). The other three
chains keep at least 25 ps. Chain 1's butterfly cells spread over about
143 µm in x, because the 20 µm channel of its tile (about 1,680 µm²) cannot
hold a unit of about 1,560 µm² with its pins and repair buffers; about
35 µm would. A trial outside the repository that moved the 17 by 4 slice
products into a module of their own gave +60 ps after placement, since ABC
maps a smaller module better. Widening the chain channels and that split are
the next timing steps. The whole CI run took 37 minutes and ended
``6 passed, 0 failed``.

Run 6 widens the chain channels from 20 to 34 µm, sized from the unit's
placed area, and changes nothing else; the core stays 252.7 by 212.8 µm and
the chain group moves 28 µm west, still 18 µm clear of the map tile. The
floorplan check first failed on it, because it told chain channels from the
map channel by a width under 30 µm; the limit is now 36 µm.

::

    Design area 29487 um^2 55% utilization.
    slow corner: WNS -14.9 ps, TNS -23.1 ps
    fast corner: worst hold slack -16.4 ps
    u_capture_window/partial_high[0][39]_reg/D  -14.92 (VIOLATED)
    u_capture_window/partial_high[0][38]_reg/D   -8.18 (VIOLATED)
    Total          6604270       1096522           16.60%   0 /  0 /  0

Chain 1's butterfly now meets timing; two endpoints fail, both behind the
registered window cosine, which drives all eight window multipliers through
three buffers. Copying that register once a chain is the next change.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5 (20 µm)
     - run 6 (34 µm)
   * - setup WNS at SS (ps)
     - -28.2
     - -14.9
   * - setup TNS at SS (ps)
     - -125.4
     - -23.1
   * - failing endpoints
     - 11
     - 2
   * - hold WNS at FF, ideal clocks (ps)
     - -15.6
     - -16.4
   * - overflow
     - 0
     - 0
   * - placement time
     - 25 min
     - 25 min

Not checked in these runs: clock tree, routing, IR drop and the own checks,
which need the later stages.
