Run 7: trial of the back-end stages on the 20 µm floorplan
==========================================================

Run 7 took the run-5 placement (20 µm chain channels, 2ce25b3) through the
scan stitching, clock-tree, routing and final stages as they stood before
commit 403cd65, with 8 threads. It was a trial of the stages: its floorplan
is not the committed one, and its final stage was stopped after its timing
reports, so it has no final database, GDS or sign-off run of its own.

What it showed, from its logs:

::

    built tree clk_core: 13028 flops 378.1 to 443.8 ps, mean 413.1, 0 macros unconnected, skew 65.6 ps
    macros joined clk_core: 13028 flops 378.1 to 446.5 ps, mean 414.5, 22 macros 371.0 to 442.5 ps, skew 75.5 ps
    [INFO RSZ-0032] Inserted 7758 hold buffers.
    slow corner: WNS -19.6 ps, TNS -3028.6 ps            (after the tree, placement parasitics)
    global route: slow corner WNS -48.5 ps, TNS -2169.4 ps, fast corner hold -10.1 ps
    [INFO RSZ-0032] Inserted 643 hold buffers.
    repaired at global route: slow corner WNS 0.0 ps, TNS 0.0 ps, fast corner hold 10.0 ps
    Total          6238265       1263518           20.25%             0 /  0 /  0
    Design area 30535 um^2 57% utilization.
    detailed route: 15 violations
    [INFO DRT-0267] cpu time = 14:48:27, elapsed time = 02:00:43, memory = 37379.98 (MB), peak = 41819.96 (MB)

Extracted timing of the routed database, from the final stage's reports
(both corners in one session, each reading the SPEF on its own):

::

    g_chain[1].u_butterfly_unit/product_sum[0][68]_reg/D   1242.14 1235.83    6.31 (MET)   slow, setup
    g_chain[1].u_butterfly_unit/partial_low[1][19]_reg/SI   251.67  240.36  -11.31 (VIOLATED) fast, hold
    g_chain[2].u_sample_bank/output_data[3][61]_reg/SI      252.73  244.88   -7.85 (VIOLATED)
    g_chain[2].u_sample_bank/macro_data[30]_reg/SI          264.49  262.58   -1.91 (VIOLATED)
    g_chain[0].u_sample_bank/output_data[2][28]_reg/SI      245.01  244.80   -0.21 (VIOLATED)

Decisions taken from it:

- All 15 routing violations were M4 spacing between the lowest read-data pin
  of a macro and the obstruction of the macro abutted below it, one at each
  of the 15 abutments of stacked macros. The router reached 15 after four
  iterations (53 minutes) and spent another hour on them. Stacked macros now
  stand two rows apart, and the router stops after 30 iterations.
- Setup closes after repair at global route; the RTL change planned from
  run 6's placement (a copy of the window cosine register per chain) was
  not needed.
- Hold after extraction misses by up to 11.3 ps on four scan-in pins, where
  the repair at global route had left 10 ps of margin. That is left to the
  scripted ECO stage on the routed database.
- The clock tree's latest arrival, 446.5 ps, is over the 350 ps that the
  specification allows. Its trials are in the run-8 record.
- The router's own rule check in the final stage (``drt::check_drc``) took
  41 GB with four threads on this database, and is no longer run there; the
  router's count and the sign-off rule deck stand.
