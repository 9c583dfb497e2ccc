Run 13: the closing run from a clean checkout
=============================================

Run 13 is run 12's RTL (commit 3662fec) through the flow of commits 98a8a8e
to ad3685f. A fresh clone of commit ef25d3a, with its ``build`` link to an empty
folder, ran ``make signoff SIGNOFF_FLAGS=--record`` with 8 threads. Synthesis
(4 minutes), floorplan and placement (27 minutes), scan stitching (3 minutes),
the clock tree (15 minutes) and routing (71 minutes) ran from that clone
without a step by hand. Synthesis and placement reproduced run 12's figures
line for line. The routed database read -5.5 ps of hold at FF, and the swap
stage of that commit left -1.0 ps, so the run was stopped in the views stage,
the swap stage was mended (commit ad3685f), and the clone was advanced to it.
``make views`` then ran the swap stage, the final stage and the views again
from the routed database, the views were committed (commit 5b5afda), and
``make signoff SIGNOFF_FLAGS=--record`` at that commit ran the full sign-off
and the own checks on the final database, all in the same clone.

Stages
------

::

    cells 13372 um2 (13407 flops, scan swap +977 um2), macros 14484 um2, taps about 291 um2
    taps 256 um2, starting utilization after the scan swap 54.1%
    slow corner: WNS -44.9 ps, TNS -162.3 ps                         (placement)
    fast corner: worst hold slack -15.9 ps
    118 small enable branches built with 336 leaf buffers
    built tree: 34 wide leaf nets split with 65 buffer copies, 59 buffers moved to their flops
    repaired clk_core: 13093 flops 366.7 to 446.0 ps, mean 406.5, 22 macros 369.4 to 393.1 ps, skew 79.3 ps
    worst clock-pin slew at the slow corner: 55.4 ps at u_notch_planner/half_order_row[0]_reg/CLK
    slow corner: WNS -19.7 ps, TNS -1545.7 ps                        (clock-tree stage)
    fast corner: worst hold slack 9.7 ps
    Total          6187661       1260463           20.37%             0 /  0 /  0
    global route: slow corner WNS -68.7 ps, TNS -4816.0 ps, fast corner hold -17.9 ps
    [INFO RSZ-0032] Inserted 754 hold buffers.                       (routing stage)
    repaired at global route: slow corner WNS -8.9 ps, TNS -14.0 ps, fast corner hold 8.8 ps
    detailed route: 0 violations
    routed database: slow corner WNS 20.9 ps, TNS 0.0 ps, fast corner hold -5.5 ps
    12 cells swapped to another flavour
    after the slew swaps: slow corner WNS 20.9 ps, TNS 0.0 ps, fast corner hold 2.2 ps

Detailed routing took 17 passes again (22,857 violations after the first, 0
after the seventeenth).

Hold at the swap stage
----------------------

The routed database read -5.5 ps at FF. The swap stage of commit ef25d3a took
three capture-window registers to RVT and then rejected every swap for the
last two misses, both near -1.0 ps, because it kept a swap only when the
design's worst hold slack rose, and the other miss held it:

::

    u_capture_window/delay_valid\[0\]_reg: SDFHx1_ASAP7_75t_L kept, SDFHx1_ASAP7_75t_R gave setup 20.9 ps and hold -1.0 ps
    after the swaps: slow corner WNS 20.9 ps, TNS 0.0 ps, fast corner hold -1.0 ps

The final database of that commit read -1.0 ps, which sign-off's slack check
would fail. The stage now keeps a swap when the miss it was made for improves,
the design's worst hold slack does not fall and setup stays positive, then
swaps the data-path cells of a miss that remains to the next slower flavour
one by one, and counts an endpoint as a miss below 2 ps. On the same routed
database:

::

    u_capture_window/delay_valid\[0\]_reg: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold -1.0 to 9.1 ps at u_spur_tracker/spur_table_write_data[18]_reg/SI
    u_power_fold/coarse_shift\[4\]_reg: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold -0.3 to 8.1 ps at u_power_fold/fine_code[14]_reg/D
    port_buffer_scan_in_4_: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, hold -1.0 to 2.4 ps at g_chain[0].u_butterfly_unit/partial_low[2][27]_reg/SI
    12 cells swapped to another flavour
    after the swaps: slow corner WNS 20.9 ps, TNS 0.0 ps, fast corner hold 2.2 ps

The miss at ``partial_low[2][27]_reg/SI`` comes from the port ``scan_in[4]``
through its port buffer, so no register swap could reach it.

Timing views
------------

Run 12's views gave the inputs fe_data, fe_valid, mac_sb and agc_ready 10 to
13 ps more setup and hold slack than the flat timing. The models had been
written with the clock ports undriven, while the constraints drive them with
a BUFx2_ASAP7_75t_R. The input budgets count from a reference register inside
the block, and the flat setup check takes the clock driver late at the
reference and early at the capturing register (and the hold check the other
way), with no reconvergence credit for the pair. For ``fe_data[83]`` (shift,
SS) that spread was 10.8 ps of the 13.0, the trunk's wider spread under the
slower pin slew 1.6 ps, and the wrapper's port driver 0.7 ps. The views stage
still writes the model undriven, then takes the derated figures with the
mode's driving cell on the clock ports, chooses the references again, and
counts every figure from the arrival at the clock pin (commit ef25d3a). On
run 12's database all six views then agreed within 0.75 ps.

Clock-pin slew
--------------

Run 12's 148 clock pins over 60 ps at the typical corner all hung on leaf nets
that the tree stage had estimated well inside the limit. Timing run 12's clock-tree
database and its final database with the typical libraries gives, for the
worst nets:

.. list-table::
   :header-rows: 1

   * - leaf net
     - flops
     - half-perimeter (µm)
     - placement parasitics (ps)
     - routed (ps)
   * - ``u_notch_planner/_09735__leaf0``
     - 44
     - 95.0
     - 61.6
     - 95.8
   * - ``u_notch_planner/_09736__leaf0``
     - 44
     - 97.1
     - 76.7
     - 89.3
   * - ``u_notch_planner/_09737__leaf0``
     - 44
     - 92.8
     - 57.0
     - 81.3
   * - ``u_notch_planner/_09739__leaf0``
     - 47
     - 72.4
     - 47.4
     - 66.4
   * - ``clknet_3_6_0_clk_fold_q0_regs``
     - 23
     - 43.8
     - not read
     - 67.7

Routing made these nets 1.2 to 1.7 times slower than the estimate, and over
all of run 12's leaf nets no net within a 30 µm half-perimeter routed above
38.5 ps. The tree stage now splits the small branches' leaf groups to at most
32 flops within a 36 µm half-perimeter, and after the tree build and again
after balancing it gives every buffer-driven leaf net past those limits copies
of its buffer on the same input net. A leaf buffer more than 8 µm from the
centroid of its flops is moved to it, which was the case of the fold's 23
flops: the builder had left their buffer outside their group.

On run 12's stitched database (probe, commit 98a8a8e's tree stage):

::

    118 small enable branches built with 336 leaf buffers
    built tree: 34 wide leaf nets split with 65 buffer copies, 59 buffers moved to their flops
    free branches sized clk_core: 13093 flops 366.7 to 446.0 ps, mean 405.2, 0 macros unconnected, skew 79.3 ps
    worst clock-pin slew at the slow corner: 55.4 ps at u_notch_planner/half_order_row[0]_reg/CLK
    slow corner: WNS -19.7 ps, TNS -1545.7 ps
    fast corner: worst hold slack 9.7 ps

With placement parasitics at the typical corner, 1 flop clock pin reads over
40 ps (47.4 ps), against 439 on run 12's tree. Two variants were tried on
the way and dropped: a second trunk inverter in each quarter of more than
four loads (the tree's latest flop came later, 455.4 ps, since the inverters
at their loads' centroids lengthened the half-trunk), and taking out the
builder's root buffers without more balancing passes (skew 95.8 ps).

Insertion delay, a fourth attempt
---------------------------------

Two tree-stage probes on run 12's stitched database, both on top of the
slew fix, looked for the insertion delay below the root gates. They were not
routed. Figures are the tree stage's own (placement parasitics, slow corner,
late arrivals):

.. list-table::
   :header-rows: 1

   * - tree
     - latest flop (ps)
     - skew with the macros (ps)
   * - slew fix alone (the closing run's tree)
     - 446.0
     - 79.3
   * - A: an enable gate that drives more than four leaf buffers gets copies of
       itself, four leaf buffers each (28 copies); the builder's root buffer
       taken out where the gate drives it alone and it drives at most four
       buffers (11 nets); ten balancing passes instead of six
     - 430.8
     - 76.4
   * - B: as A, and the root buffers of the gate and register subtrees taken
       out until the gate drives at most six buffers (48 buffers)
     - 432.7
     - 83.3

On the slew-fixed tree the latest flop was ``u_capture_window/delay_data[5][36]_reg``,
behind an enable gate that drove eleven leaf buffers (42 fF, 70.5 ps). A gives
that branch copies of its gate and takes 15 ps off the latest flop. B takes 9
ps off the mean and nothing off the latest flop, which moves to the planner's
branch, where the root gate now drives six buffers (57.9 ps) and two levels of
the builder follow both the root gate and an enable gate. In B the trunk alone
reaches the root gates' clock pins 151.5 ps after the clock edge (early delays),
31.8 ps of them in the port's driving cell, so about 180 ps at the late derate
remain for every branch below a gate against the specification's 350 ps. Neither
variant comes near the 385 ps or so at this stage that 350 ps after routing
would need (run 12 lost 36 ps between its tree stage and its final database),
so neither was taken into the closing run. A is the better base for a next
attempt, which has to shorten the trunk as well.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit 5b5afda
(``make_signoff2.log`` of the clone):

::

    PASS  rebuilt      13 of 13 items passed, 1 s
    PASS  electrical   13 of 13 items passed, 649 s
    PASS  slack        36 of 36 items passed, 653 s
    PASS  gatesim      24 of 24 items passed, 775 s
    PASS  rtl          6 of 6 items passed, 847 s
    PASS  clocks       16 of 16 items passed, 1060 s
    PASS  ir           2 of 2 items passed, 1354 s
    PASS  routing      5 of 5 items passed, 1485 s
    SIGNOFF PASS interference_scanner: 30 passed; not applicable: frozen, antenna, levels, record
    slew/func/TT pass 42.61 ps (at most 60), u_notch_planner/first_pair_entry[54]_reg/CLK; 0 of 13407 pins over

The first start of this sign-off found no locked limits beside the clone to
compare (lock N/A); it was stopped after that check and started again with
them in place, and the lock check then passed.

Own checks
----------

::

    FIGURE reset_xcheck_unknown_samples 0 0 PASS
    FIGURE slvt_share_pct 9.02 25 PASS
    FIGURE hold_buffer_share_pct 3.34 10 PASS
    FIGURE starting_utilization_pct 54.10 54 PASS
    FIGURE top_routing_layer M7 M7 PASS
    FIGURE clock_skew_func_slow_clk_core_ps 86.0 80 FAIL
    FIGURE clock_insertion_func_slow_clk_core_ps 424.4 350 FAIL
    FIGURE clock_skew_func_fast_clk_core_ps 73.2 80 PASS
    FIGURE clock_insertion_func_fast_clk_core_ps 308.1 350 PASS
    FIGURE scan_chains_broken 0 0 PASS
    workload: standard cells 15.700 mW, macros 31.100 mW, 100.0% of the pins annotated
    idle: standard cells 1.000 mW, macros 2.840 mW, 100.0% of the pins annotated
    FIGURE idle_power_ratio_pct 6.37 15 PASS
    FIGURE view_difference_func_slow_ps 0.51
    FIGURE view_difference_func_typical_ps 0.51
    FIGURE view_difference_func_fast_ps 0.53
    FIGURE view_difference_shift_slow_ps 0.50
    FIGURE view_difference_shift_typical_ps 0.51
    FIGURE view_difference_shift_fast_ps 0.53
    own checks open: check-clock; failed: none

The clock check misses skew at SS as well as insertion delay. Its arrivals at
SS run from 338.3 ps (``u_power_fold/coarse_value[64]_reg``, on the fold's
quarter-3 branch) to 424.4 ps (``u_spur_tracker/pair_code[27]_reg``). The
latest flop's clock path, read from the final database with its SPEF as the
capture side of a setup check (early delays, in ps):

::

    clk_core_trunk_quarter00/Y (INVx13_ASAP7_75t_SL)      27.2 1081.2
    u_gate_fold/u_icg_q0/GCLK (ICGx5_ASAP7_75t_SL)        28.5 1109.7
    clkbal_7511705/Y (BUFx12f_ASAP7_75t_SL)               14.0 1123.8
    clkbal_5411684/Y (BUFx12f_ASAP7_75t_SL)               12.8 1136.6
    clkbal_3111661/Y (BUFx12f_ASAP7_75t_SL)               12.5 1149.1
    clkbal_711637/Y (BUFx12f_ASAP7_75t_SL)                14.7 1163.8
    clkbuf_0_clk_fold_q0/Y (BUFx16f_ASAP7_75t_SL)         17.7 1181.5
    clkbuf_1_0__f_clk_fold_q0/Y (BUFx16f_ASAP7_75t_SL)    20.2 1201.8
    clkbuf_leaf_0_clk_fold_q0/Y (BUFx16f_ASAP7_75t_SL)    23.0 1224.7
    u_spur_tracker/_6457_/GCLK (ICGx5_ASAP7_75t_SL)       32.2 1256.9
    u_spur_tracker/_6457__leaf0/Y (BUFx16f_ASAP7_75t_SL)  27.5 1284.4

The balancing put four delay buffers (54 ps) at the gate of the fold's
quarter-0 branch to lift its early flops, and kept the branch's latest flop
inside its window with placement parasitics. The window leaves 6 ps for the
change to routed parasitics, and this branch's late flops moved further. Run
12's latest flop read 411.4 ps. A wider margin, or delay put lower in the
branch where only the early flops hang, would have held the skew; neither
was tried, since a new tree needs a new route.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - setup slack at SS
     - +18.4 ps
     - +20.9 ps
   * - hold slack at FF
     - +0.57 ps
     - +2.2 ps
   * - clock-pin slew at TT
     - 95.8 ps, 148 pins over
     - 42.6 ps, none over
   * - clk_core insertion at SS, FF
     - 411.4, 295.4 ps
     - 424.4, 308.1 ps
   * - clk_core skew at SS, FF
     - 75.5, 59.5 ps
     - 86.0, 73.2 ps
   * - views against flat timing
     - +13.03 ps
     - +0.53 ps
   * - idle power
     - 6.25%
     - 6.37%
   * - hold-buffer share
     - 3.31%
     - 3.34%
   * - static IR drop
     - 2.65%
     - 2.65%
   * - power at TT
     - 102.7 mW
     - 103.3 mW
   * - standard-cell area
     - 15,617 µm²
     - 15,698 µm²

Not run: ``signoff run --release``, which the open row would fail.
