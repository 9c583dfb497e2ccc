Run 12: the closing run of the closure round
=============================================

Run 12 is the RTL of commit 3662fec, in which the sequencer and the core end of
the register block have root clock gates of their own, with the bench of
commit 9a1058a, taken through the flow of commit bf60792 from synthesis to the
routed database and through that of commit 5c20b6d (the swap stage mends data
slew) to the GDS and the views, with 8 threads: synthesis (6 minutes), floorplan and
placement (39 minutes), scan stitching, the clock tree and routing (75
minutes together), the threshold-voltage swaps and the final stage (10
minutes), and the views (17 minutes). It carries every fix of the round that
could be checked before routing: the synthesis that keeps the RTL's registers,
the port buffers on the scan inputs, run 10's trunk with the spacing-only rule,
the sized free branches and the idle gates.

Stages
------

::

    cells 13372 um2 (13407 flops, scan swap +977 um2), macros 14484 um2, taps about 291 um2
    taps 256 um2, starting utilization after the scan swap 54.1%
    slow corner: WNS -44.9 ps, TNS -162.3 ps                         (placement)
    fast corner: worst hold slack -15.9 ps
    18 root clock gates placed at their loads, 118 free flops on 2 taps, 110 gates sized to ICGx5_ASAP7_75t_SL
    balanced tree clk_core: 13093 flops 365.1 to 448.9 ps, mean 407.5, 0 macros unconnected, skew 83.8 ps
    free branches: 26 buffers on 118 flops sized to BUFx4f_ASAP7_75t_SL 25 BUFx16f_ASAP7_75t_SL 1
    repaired clk_core: 13093 flops 366.4 to 447.5 ps, mean 408.9, 22 macros 371.5 to 393.1 ps, skew 81.1 ps
    [INFO RSZ-0032] Inserted 6315 hold buffers.                      (clock-tree stage)
    scan enable tree: slow corner WNS -15.3 ps, TNS -225.9 ps, fast corner hold 5.5 ps
    Total          6187668       1258946           20.35%             0 /  0 /  0
    global route: slow corner WNS -69.2 ps, TNS -4419.8 ps, fast corner hold -6.1 ps
    repaired at global route: slow corner WNS -15.7 ps, TNS -20.9 ps, fast corner hold 9.5 ps
    [INFO RSZ-0032] Inserted 769 hold buffers.                       (routing stage)
    detailed route: 0 violations
    routed database: slow corner WNS 18.4 ps, TNS 0.0 ps, fast corner hold 0.6 ps
    0 registers swapped to another flavour

Detailed routing took 17 passes, from 22,390 violations after the first to 30
after the fourth and 0 after the seventeenth. Run 10's 58 rect-only
violations on M5 did not come back, so the trunk's rule of double width was
their cause, and double spacing routes clean. The repair at global route
stopped at -15.7 ps on ``u_capture_window/partial_low`` registers, and the
extracted database then read +18.4 ps, 34 ps better (run 8 gained 17.7 ps in
the same step).

The two new root gates and their copies raised the trunk's load: the tree
stage's latest flop came to 447.5 ps against 434.8 ps in run 11 on the frozen
RTL, and the balancing left the flops 83.8 ps apart before the final
legalization.

Own checks
----------

From ``make check-...`` on the final database
(``build/own_checks_run12.log``):

::

    FIGURE aspect_ratio 1.18 2 PASS
    FIGURE starting_utilization_pct 54.10 54 PASS
    FIGURE top_routing_layer M7 M7 PASS
    FIGURE final_utilization_pct 56.0 - INFO
    FIGURE slvt_share_pct 8.62 25 PASS
    FIGURE hold_buffer_share_pct 3.31 10 PASS
    FIGURE reset_xcheck_unknown_samples 0 0 PASS
    FIGURE clock_skew_func_slow_clk_core_ps 75.5 80 PASS
    FIGURE clock_insertion_func_slow_clk_core_ps 411.4 350 FAIL
    FIGURE clock_skew_func_fast_clk_core_ps 59.5 80 PASS
    FIGURE clock_insertion_func_fast_clk_core_ps 295.4 350 PASS
    FIGURE scan_chains_broken 0 0 PASS
    FIGURE idle_power_ratio_pct 6.25 15 PASS
    workload: standard cells 15.200 mW, macros 31.100 mW, 100.0% of the pins annotated
    idle: standard cells 0.950 mW, macros 2.840 mW, 100.0% of the pins annotated

The idle and workload runs of the bench passed on the final netlist as part of
the idle-power check, the idle run with its selects around the cycles in which
the gates close.

Sign-off
--------

The first full ``signoff run`` (with ``--record``) on run 12's final database
of commit bf60792's flow ended ``SIGNOFF FAIL``: 27 checks passed, and rtl,
electrical and clocks failed. Two failures were the pending rows of run 8's
register and port-buffer misses, under which nothing failed any more (every
register, output and scan-input buffer of the final netlist passes), and the
rows were removed. The third was data slew:

::

    electrical slew/func/SS fail 4 pins over; worst g_chain[1].u_sample_bank/place10373/A 0.3226 ns (at most 0.32)

An ``INVx1`` RVT drives ``mem_done[1]`` 90 µm from the bank of chain 1 to the
register block. The swap stage now takes the driver of every load over 300 ps
to a faster flavour (commit 5c20b6d), which swapped that inverter to SLVT and
left setup and hold as they were:

::

    g_chain\[1\].u_sample_bank/_2368_: INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_SL for slew
    1 drivers of slew misses, 1 swapped to a faster flavour
    after the slew swaps: slow corner WNS 18.4 ps, TNS 0.0 ps, fast corner hold 0.6 ps

The second full run, on the final database of commit 5c20b6d's flow with the
views written again from it, passed 29 checks and failed clocks alone:

::

    PASS  electrical   13 of 13 items passed, 1319 s
    PASS  slack        36 of 36 items passed, 1322 s
    PASS  ir           2 of 2 items passed, 1450 s
    PASS  rtl          6 of 6 items passed, 1457 s
    PASS  drc          3 of 3 items passed, 1524 s
    FAIL  clocks       14 of 17 items passed, 1854 s
    slew/func/TT fail 95.774 ps (at most 60), u_notch_planner/first_pair_entry[12]_reg/CLK; 148 of 13407 pins over

The clock-pin slew is a miss of this layout. The 148 pins hang on the leaf
buffers that the clock-tree stage gives small registers, one ``BUFx16f`` for
up to 48 flops within 80 µm; the worst net drives 44 planner flops over about
32 by 63 µm. With placement parasitics the stage read these nets inside the
limit, and the routed wires came out longer. The pending row written for it
named the check's group (``clocks:slew``), which covers no item, so the check
failed instead of standing open; the rows now name the two items, and
``signoff run --only clocks`` with them reads:

::

    OPEN  clocks       14 of 16 items passed, 845 s
    SIGNOFF PARTIAL interference_scanner (not signed off): 0 passed; open: clocks; ...

``make check-views`` on the views of the second run fails in three of the six
views: 585 input-port slacks differ from the flat timing by more than 9.41 ps,
the worst +13.03 ps at ``fe_data[83]`` (setup, shift, SS), all at the sample, sideband and
``agc_ready`` inputs, with more slack in the views. Run 8's views passed at
8.56 ps. The pin registers of these inputs are on the free branches that run
12 sized down; the cause is not yet shown.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 12
   * - setup slack at SS
     - +17.8 ps
     - +18.4 ps
   * - hold slack at FF
     - +0.08 ps
     - +0.57 ps
   * - registers differing from the RTL
     - 11,562 of 13,287
     - 0
   * - scan inputs without a port buffer
     - 2
     - 0
   * - clk_core insertion at SS, FF
     - 393.1, 278.7 ps
     - 411.4, 295.4 ps
   * - clk_core skew at SS, FF
     - 99.9, 83.6 ps
     - 75.5, 59.5 ps
   * - clock-pin slew at TT
     - 40.9 ps
     - 95.8 ps
   * - idle power
     - 18.2%
     - 6.25%
   * - hold-buffer share
     - 3.43%
     - 3.31%
   * - static IR drop
     - 2.66% (pad feed, scratch run)
     - 2.65%

Not run: ``make signoff`` as one command from a clean checkout, and
``signoff run --release``.
