Run 14: the closing run, with the skew swaps
============================================

Run 14 is run 13's RTL (commit 3662fec) through the flow of commit 83a3ac5. A
fresh clone of that commit, with its ``build`` link to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record`` with 8 threads, from synthesis to the
last own check, without a step by hand. Synthesis, placement, scan stitching,
the clock tree and routing reproduced run 13 line for line, since none of
their inputs changed. The swap stage's skew pass is new. Before the run, the
swap stage onward of that flow ran in run 13's clone on run 13's routed
database (the preview below): swap, final stage, views, the own clock check,
a full ``signoff run`` and the other own checks. Its views were committed
(commit 83a3ac5) ahead of run 14, so that run 14's ``rebuilt`` check compares
the views that the run makes with views of the same flow.

Skew at the swap stage
----------------------

Run 13's own clock check read 86.0 ps of skew at SS, against 80. Its earliest
clock pins were 74 flops of ``u_power_fold`` behind the enable gate
``_13546_`` on the fold's quarter-3 branch (338.3 to 344 ps), and its latest
the spur tracker's ``pair_code`` flops on the quarter-0 branch (424.4 ps). The
tree stage had held the flops within 74 ps with placement parasitics, and
routing moved the branches apart.

The swap stage now starts with a skew pass. It takes the earliest flop or SRAM
clock pin, walks its clock path up to the trunk, and gives the highest cell
whose loads all stay 2 ps clear of the latest pin the next slower flavour
(SLVT to LVT, LVT to RVT). A swap stays if the latest arrival does not rise,
the summed shortfall of the pins below the window falls, and setup stays
positive. The pass stops when the skew is within 76 ps, which keeps 4 ps of
the limit for the difference between the stage's timing and the clock check's.
Flavours share footprint and pins, so no wire changes. On the routed database:

::

    clock clk_core before the skew swaps: arrivals 338.3 to 424.4 ps, skew 86.0 ps
    u_gate_fold/u_icg_q3: ICGx5_ASAP7_75t_SL to ICGx5_ASAP7_75t_L for skew, 534 pins below, arrivals 340.2 to 424.4 ps
    u_gate_registers/u_icg_q3: ICGx5_ASAP7_75t_SL to ICGx5_ASAP7_75t_L for skew, 31 pins below, arrivals 343.8 to 424.4 ps
    g_chain\[2\].u_gate_chain/u_icg: ICGx5_ASAP7_75t_SL to ICGx5_ASAP7_75t_L for skew, 1219 pins below, arrivals 347.0 to 424.4 ps
    u_gate_registers/u_icg_q3: ICGx5_ASAP7_75t_L to ICGx5_ASAP7_75t_R for skew, 31 pins below, arrivals 347.7 to 424.4 ps
    g_chain\[0\].u_gate_chain/u_icg: ICGx5_ASAP7_75t_SL to ICGx5_ASAP7_75t_L for skew, 1237 pins below, arrivals 347.7 to 424.3 ps
    u_gate_fold/u_icg_q3: ICGx5_ASAP7_75t_L to ICGx5_ASAP7_75t_R for skew, 534 pins below, arrivals 348.2 to 424.3 ps
    g_chain\[1\].u_gate_chain/u_icg: ICGx5_ASAP7_75t_SL to ICGx5_ASAP7_75t_L for skew, 1597 pins below, arrivals 348.2 to 424.3 ps
    u_gate_twiddle/u_icg_q3: ICGx5_ASAP7_75t_SL to ICGx5_ASAP7_75t_L for skew, 103 pins below, arrivals 349.3 to 424.3 ps
    clock clk_core after the skew swaps: arrivals 349.3 to 424.3 ps, skew 75.1 ps
    8 clock cells swapped to a slower flavour for skew
    after the skew swaps: slow corner WNS 21.2 ps, TNS 0.0 ps, fast corner hold -5.5 ps

The eight swaps fell on six root gates, two of them twice, since for every
early pin the root gate of its branch was the highest cell that passed the
test. After them the latest flops behind ``u_gate_fold/u_icg_q3`` reach the
same 424.3 ps as those of quarter 0. The first version of the pass, tried on
run 13's routed database, judged a swap by the skew alone and stalled where two
branches shared the earliest arrival, and it then stopped with an error on the
balancing buffers, which the tree stage marks dont-touch (ODB-0368). The pass
now judges the summed shortfall and lifts the mark for the swap alone.

The hold and slew passes followed as in run 13 (10 cells for hold, 1 driver
for slew), and the stage ended at +21.2 ps of setup and +2.0 ps of hold at FF
in its own timing. The stage judges hold at the fast corner only. The skew
swaps delayed the capture clock of the chain-0 branch, and sign-off's worst
hold slack is now at SS, +1.4 ps on the scan path from
``u_capture_window/window_cosine_held[10]_reg`` to
``g_chain[0].u_butterfly_unit/operand_y[0][5]_reg/SI``, whose capture clock
passes ``g_chain[0].u_gate_chain/u_icg`` (now ``ICGx5_ASAP7_75t_L``).

Stages
------

Stage times were synthesis 7 minutes, floorplan 3, placement 43, scan
stitching 3, the clock tree 31, routing 85, the swap stage 4, the final stage
and GDS 11, and the views 24. Placement and the clock tree ran beside a
preview sign-off of the same swap stage (below) and took longer than run 13's
27 and 15 minutes; their results are the same line for line.

::

    cells 13372 um2 (13407 flops, scan swap +977 um2), macros 14484 um2, taps about 291 um2
    taps 256 um2, starting utilization after the scan swap 54.1%
    slow corner: WNS -44.9 ps, TNS -162.3 ps                         (placement)
    fast corner: worst hold slack -15.9 ps
    118 small enable branches built with 336 leaf buffers
    built tree: 34 wide leaf nets split with 65 buffer copies, 59 buffers moved to their flops
    repaired clk_core: 13093 flops 366.7 to 446.0 ps, mean 406.5, 22 macros 369.4 to 393.1 ps, skew 79.3 ps
    slow corner: WNS -19.7 ps, TNS -1545.7 ps                        (clock-tree stage)
    fast corner: worst hold slack 9.7 ps
    Total          6187661       1260463           20.37%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 754 hold buffers.                       (routing stage)
    repaired at global route: slow corner WNS -8.9 ps, TNS -14.0 ps, fast corner hold 8.8 ps
    detailed route: 0 violations
    routed database: slow corner WNS 20.9 ps, TNS 0.0 ps, fast corner hold -5.5 ps
    8 clock cells swapped to a slower flavour for skew
    10 cells swapped to another flavour
    after the slew swaps: slow corner WNS 21.2 ps, TNS 0.0 ps, fast corner hold 2.0 ps
    slow corner: WNS 21.2 ps, TNS 0.0 ps                             (final stage)
    fast corner: worst hold slack 2.2 ps

Detailed routing took the same passes as run 13 (22,857 violations after the
first, 0 after the last), and the swap stage's log and swap list equal those
of the preview line for line. The twelve Liberty models and the LEF that the
run's views stage wrote equal the committed ones byte for byte.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the clean clone:

::

    PASS  rebuilt      13 of 13 items passed, 1 s
    PASS  lvs          7 of 7 items passed, 507 s
    PASS  gatesim      24 of 24 items passed, 1000 s
    PASS  electrical   13 of 13 items passed, 1016 s
    PASS  slack        36 of 36 items passed, 1025 s
    PASS  equiv        6 of 6 items passed, 1076 s
    PASS  rtl          6 of 6 items passed, 1078 s
    PASS  drc          3 of 3 items passed, 1437 s
    PASS  clocks       16 of 16 items passed, 1775 s
    PASS  ir           2 of 2 items passed, 1891 s
    PASS  routing      5 of 5 items passed, 2005 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS interference_scanner: 30 passed; not applicable: frozen, antenna, levels, record

Its report gives setup slack of +21.2 ps at SS (func) and +352.9 ps (shift),
hold slack of +1.39 ps at SS, +4.30 ps at TT and +2.16 ps at FF in both
modes, clock-pin slew of 42.61 ps at TT, IR drop of 2.65% on VSS and 1.20% on
VDD, and 103.3 mW at TT. Its 100 figures equal those of the preview sign-off
(commit 83a3ac5 on the preview's database, 31 checks passed with the record
compared) but for the RTL simulation time.

Own checks
----------

::

    FIGURE reset_xcheck_unknown_samples 0 0 PASS
    FIGURE slvt_share_pct 9.01 25 PASS
    FIGURE hold_buffer_share_pct 3.34 10 PASS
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
    views func slow: 504 slacks compared, worst difference +0.50 ps (fe_data[73] setup)
    views shift fast: 382 slacks compared, worst difference +0.53 ps (fe_data[73] setup)
    own checks open: check-clock; failed: none

The shift mode's clock figures equal the functional mode's. The run took 5
hours 14 minutes from the clone to the last line, and ``make`` returned 0.

``signoff run --release`` ran on the same database beside the own checks
(its own ``--out``), compared the record and ended
``SIGNOFF PASS interference_scanner: 31 passed; not applicable: frozen,
antenna, levels`` with the release bars met. The own checks are outside it.

The insertion delay is unchanged at 424.3 ps, since no swap may lift the
latest pin; its row stays in the pending list with its four attempts.

The ECO round
-------------

``make eco`` stays out of the default flow. A probe on run 13's routed
database took the round's hold buffers at every endpoint under 3 ps (7 buffers
at 6 endpoints, 13 nets to route again) and routed them with the router's
single-step interface (``detailed_route -single_step_dr``, then one
``drt::step_dr`` search-and-repair step with ripup mode 3) in place of the
full ``detailed_route``. The set-up (pin access, track assignment) took 417 s
at 4 threads, and the step still walked every region of the die:

::

    single-step init done in 417 s
    [INFO DRT-0195] Start 0th optimization iteration.
        elapsed time = 00:03:04, memory = 21095.51 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:06:47, memory = 32296.75 (MB).

It was stopped there to keep the memory for the hand-off views that ran beside
it. The probe script was not committed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - setup slack at SS
     - +20.9 ps
     - +21.2 ps
   * - hold slack at FF, at SS
     - +2.16, +7.6 ps
     - +2.16, +1.39 ps
   * - clk_core skew at SS, FF
     - 86.0, 73.2 ps
     - 75.1, 66.5 ps
   * - clk_core insertion at SS, FF
     - 424.4, 308.1 ps
     - 424.3, 308.1 ps
   * - clock-pin slew at TT
     - 42.6 ps
     - 42.6 ps
   * - views against flat timing
     - +0.53 ps
     - +0.53 ps
   * - idle power
     - 6.37%
     - 6.31%
   * - hold-buffer share
     - 3.34%
     - 3.34%
   * - SLVT share
     - 9.02%
     - 9.01%
   * - static IR drop
     - 2.65%
     - 2.65%
   * - power at TT
     - 103.3 mW
     - 103.3 mW

Not run or weak:

- Hold is thin, +1.39 ps at SS, and the swap stage judges hold at the fast
  corner only. A skew swap that delays a capture clock can therefore eat slow
  corner hold margin unseen until sign-off.
- The final stage's own IR estimate (``final.log``) reads 3.33% on VDD at the
  slow corner with its own power basis; sign-off's ir check, with every SRAM
  at its specification power at TT, reads 1.20% and 2.65% and is the figure
  that the specification's limit is held to.
- The preview of the swap stage onward ran in run 13's clone, and its own
  views check was stopped after the three func views to keep memory for run
  14's detailed route; run 14's own checks ran in full.
- CI: a clean clone of commit 83a3ac5 ran ``.ci/run`` with an empty HOME and
  printed ``7 passed, 0 failed`` in 878 s. The lock step reads N/A there, as
  the clone has no locked limits beside it.
