Run 8: the first layout to GDS and the first full sign-off
===========================================================

Run 8 is the RTL of 2ce25b3 (frozen) on the floorplan with stacked macros two
rows apart, taken through every stage of the flow with 8 threads: placement
(25 minutes), scan stitching, the clock tree of run 8's trials (SLVT cells
and branch balancing), routing (global route, repair, 48 minutes of detailed
routing), the threshold-voltage swaps, the final stage and the GDS.

Stages
------

::

    balanced tree clk_core: 13028 flops 339.8 to 413.4 ps, mean 372.2, 0 macros unconnected, skew 73.6 ps
    repaired clk_core: 13028 flops 340.0 to 413.6 ps, mean 374.3, 22 macros 308.9 to 359.2 ps, skew 104.6 ps
    [INFO RSZ-0032] Inserted 6801 hold buffers.                    (clock-tree stage)
    Total          6187753       1257720           20.33%             0 /  0 /  0
    global route: slow corner WNS -55.3 ps, TNS -1497.1 ps, fast corner hold 0.1 ps
    [INFO RSZ-0032] Inserted 569 hold buffers.                     (routing stage)
    repaired at global route: slow corner WNS 0.1 ps, TNS 0.0 ps, fast corner hold 9.7 ps
    detailed route: 0 violations
    routed database: slow corner WNS 17.8 ps, TNS 0.0 ps, fast corner hold -2.1 ps
    u_capture_window/partial_low\[1\]\[11\]_reg: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold -2.1 to -0.4 ps
    g_chain\[1\].u_butterfly_unit/product\[0\]\[20\]_reg: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold -0.4 to 0.1 ps

The scan chains are eight: chain 0 on ``clk_apb`` with 316 flops, chains 1
to 7 on ``clk_core`` with 1,861 or 1,862 flops each.

What failed on the way
----------------------

- The first clock-tree stage stopped at its end because its script was
  edited while it ran; OpenROAD reads a script as it goes.
- The ECO round that inserts hold buffers and reroutes the touched nets
  rerouted the whole design instead, took 46 GB and stopped with a
  segmentation fault after 12,671 ``checkConnectivity`` errors. The
  threshold-voltage swap stage replaced it, since flavours of one cell share
  footprint and pins.
- The first swap database was written after the extraction, which drops
  the router's patches: the sign-off LVS check found 566 wires, vias and
  pins of the database missing from the GDS. The swaps are now applied to
  the routed database in a session of their own.
- On the scan-swapped netlist every gate-level run of the testbench failed
  (review row L3). The testbench's inputs are now marked public for
  Verilator.

Sign-off
--------

``signoff run signoff/interference_scanner.toml`` with every check, on the
final database of commit 7ead289's flow (run 8c, with ``--record``, which
wrote ``runs/signoff.csv``):

::

    PASS  equiv        6 of 6 items passed, 141 s
    PASS  gatesim      24 of 24 items passed, 564 s
    PASS  lvs          7 of 7 items passed, 310 s
    PASS  drc          3 of 3 items passed, 881 s
    PASS  power        4 of 4 items passed, 975 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[5], scan_in[6]
            fail registers: 11562 of 13287 registers' next states differ from the RTL
    SIGNOFF FAIL interference_scanner (not signed off): 26 passed; failed: slack; open: rtl, electrical

The slack check failed there only on the two pending rows for the hold misses
of the run before the swaps, which nothing failed under any more; the rows
were removed. Main figures of run 8c:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS
     - +17.8 ps
   * - hold slack, FF
     - +0.08 ps
   * - clock-pin slew, TT
     - 40.9 ps
   * - power, workload at TT
     - 50.6 mW (31.1 mW of it the macros' own Liberty figures)
   * - IR drop, fed at the bump array
     - 2.25% (15.7 mV)
   * - cell area (standard cells)
     - 15,651 µm²
   * - wire length
     - 720,350 µm
   * - die
     - 257.04 by 217.08 µm, 55,798 µm²

With the two hold rows removed from ``signoff/pending``, the run was
repeated on the same database (run 8d, 28 minutes with ``-j 8``):

::

    PASS  slack        36 of 36 items passed, 1057 s
    PASS  clocks       16 of 16 items passed, 1368 s
    PASS  ir           2 of 2 items passed, 1492 s
    PASS  routing      5 of 5 items passed, 1656 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN interference_scanner (not signed off): 28 passed; open: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels

Own checks
----------

Each run with ``make`` on the same final database:

::

    FIGURE slvt_share_pct 9.77 25 PASS
    FIGURE hold_buffer_share_pct 3.23 10 PASS
    FIGURE aspect_ratio 1.18 2 PASS
    FIGURE starting_utilization_pct 53.92 54 PASS
    FIGURE top_routing_layer M7 M7 PASS
    FIGURE final_utilization_pct 56.0 - INFO
    FIGURE reset_xcheck_unknown_samples 0 0 PASS
    FIGURE scan_chains_broken 0 0 PASS
    FIGURE clock_skew_func_slow_clk_core_ps 99.9 80 FAIL
    FIGURE clock_insertion_func_slow_clk_core_ps 393.1 350 FAIL
    FIGURE clock_skew_func_fast_clk_core_ps 83.6 80 FAIL
    FIGURE clock_insertion_func_fast_clk_core_ps 278.7 350 PASS
    FIGURE clock_skew_func_slow_clk_apb_ps 14.7 80 PASS
    FIGURE clock_insertion_func_slow_clk_apb_ps 139.0 350 PASS
    workload: standard cells 17.200 mW, macros 31.100 mW, 100.0% of the pins annotated
    idle: standard cells 3.130 mW, macros 2.840 mW, 100.0% of the pins annotated
    FIGURE idle_power_ratio_pct 18.20 15 FAIL

Shift mode gives the same clock figures as the functional mode. The start of
the integration clock report (``build/checks/clock_report.rst``) shows where
the insertion delay goes: the root gates' clock pins arrive at 88 to 191 ps
at the slow corner, since the tree builder put delay buffers ahead of some of
them, and the synthesized enable gates behind them at 230 to 265 ps.

::

    gate        clk_core  u_gate_capture/u_icg/CLK                                88.1
    gate        clk_core  g_chain[1].u_gate_chain/u_icg/CLK                       88.4
    gate        clk_core  u_gate_fold/u_icg/CLK                                   106.0
    gate        clk_core  u_gate_planner/u_icg/CLK                                123.9
    gate        clk_core  g_chain[3].u_gate_chain/u_icg/CLK                       159.0
    gate        clk_core  u_gate_twiddle/u_icg/CLK                                190.8
    gate        clk_core  u_capture_window/_27772_/CLK                            230.0

Of the idle 3.13 mW of the standard cells, the clock network takes 1.94 mW
and the flops 1.00 mW, nearly all internal power; leakage is about 0.38 mW
(the check's power report). The ungated part of the ``clk_core`` tree
toggles at the full clock rate in idle: 76 SLVT buffers, many of them delay
buffers ahead of the root gates, and 663 flops outside the root gates. A trial that swapped 41,457 cells with setup
margin to slower flavours would have cut only that leakage, cost 12 ps of
setup slack and broke hold by 5.8 ps, and was dropped. The own checks that
miss (clock, idle power) have rows in ``signoff/pending``.
Not run in this pass: the ECO stage with hold buffers (``make eco``), which
crashed, and a second clean-checkout ``make signoff`` from an empty build
folder; CI (``make ci``) passed on a clean clone of commit 6b103e3 (6
passed, 0 failed, 31 minutes).
