Runs
====

One row a run that decided something; the last column names its record in this folder. Times are wall clock with 8 threads.
Slack is at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast
corner (FF) for hold, with 5% derate and the specification's uncertainty;
before the clock tree the clocks are ideal.

.. list-table::
   :header-rows: 1

   * - run
     - commit of the inputs
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (µm²)
     - record
   * - 1
     - first RTL
     - synthesis
     - +70.8
     -
     -
     -
     -
     - 12,509
     - Run 1 and 2: first synthesis of the full-size RTL
   * - 2
     - 6ba602a
     - synthesis
     - +74.7
     -
     -
     -
     -
     - 12,580
     - Run 1 and 2: first synthesis of the full-size RTL
   * - 3
     - 6ba602a
     - placement
     - -187.7
     - -14,209.7
     - -16.4
     - 0
     - not routed
     - 29,042 placed
     - Runs 3 to 6: placement of the full-size netlist
   * - 4
     - 40d77f3 with an earlier edit of butterfly_unit.sv
     - placement
     - -7.3
     - -7.3
     - -15.6
     - 0
     - not routed
     - 29,573 placed
     - Runs 3 to 6: placement of the full-size netlist
   * - 5
     - 2ce25b3
     - placement
     - -28.2
     - -125.4
     - -15.6
     - 0
     - not routed
     - 29,501 placed
     - Runs 3 to 6: placement of the full-size netlist
   * - 6
     - 2ce25b3 with 34 µm chain channels
     - placement
     - -14.9
     - -23.1
     - -16.4
     - 0
     - not routed
     - 29,487 placed
     - Runs 3 to 6: placement of the full-size netlist
   * - 7
     - 2ce25b3, 20 µm channels, back-end stages before 403cd65
     - detailed route (trial)
     - +6.3 extracted
     - 0.0
     - -11.3 extracted
     - 0
     - 15
     - 30,535 routed
     - Run 7: trial of the back-end stages on the 20 µm floorplan
   * - 8
     - 2ce25b3 (RTL freeze), flow of 7ead289
     - GDS, full sign-off
     - +17.8 signed off
     - 0.0
     - +0.08 signed off
     - 0
     - 0
     - 15,651 standard cells, 30,391 with macros
     - Run 8: clock-tree trials and the committed tree; Run 8: the first layout to GDS and the first full sign-off
   * - 10
     - 2ce25b3, flow of 3419b0a
     - detailed route, stopped after seven passes with 58 violations
     - -0.3 at global route after repair
     - -0.3
     - +9.8 at global route
     - 0
     - 58, not cleared
     - 29,940 after the clock tree
     - Run 10: the clock structure
   * - 11
     - 2ce25b3, flow of bf60792
     - clock tree (routing stopped, superseded by run 12)
     - -21.3 after the tree
     - -741.6
     - +9.7 after the tree
     -
     - not routed
     - 29,948 after the clock tree
     - Run 11: idle power
   * - 12
     - 3662fec (idle gates), flow of 5c20b6d
     - GDS, full sign-off
     - +18.4 signed off
     - 0.0
     - +0.57 signed off
     - 0
     - 0
     - 15,617 standard cells, 30,357 with macros
     - Run 12: the closing run of the closure round; Run 11: idle power
   * - 13
     - 3662fec, flow of ef25d3a (clean clone) to routing, ad3685f from the swap stage
     - GDS, full sign-off
     - +20.9 signed off
     - 0.0
     - +2.2 signed off
     - 0
     - 0
     - 15,698 standard cells
     - Run 13: the closing run from a clean checkout
   * - 14
     - 3662fec, flow of 83a3ac5 (clean clone, one ``make signoff``)
     - GDS, full sign-off
     - +21.2 signed off
     - 0.0
     - +2.2 signed off (+1.4 at SS)
     - 0
     - 0
     - 15,698 standard cells
     - Run 14: the closing run, with the skew swaps
   * - 15
     - 3662fec, flow of 161a957 to d951146 from the ECO round, on run 14's database through the swap stage
     - GDS, full sign-off with the first form of the ECO round
     - +21.2
     - 0.0
     - +5.0
     - 0
     - 28 corner-spacing violations (sign-off routing and drc fail)
     - 15,700 standard cells
     - Run 15: the ECO round on the routed database
   * - 17
     - 3662fec, flow of d229e9f through the swap stage and of b019564 from the ECO round (clean clone, in parts)
     - GDS, full sign-off with the ECO round
     - +21.2 signed off
     - 0.0
     - +5.0 signed off (+12.3 at SS)
     - 0
     - 0
     - 15,700 standard cells
     - Run 17: the closing run, with the ECO round in the flow
   * - 18
     - 3662fec, flow of b019564 (clean clone of 92a77df, one ``make signoff``)
     - GDS, full sign-off with the ECO round
     - +21.2 signed off
     - 0.0
     - +5.0 signed off (+12.3 at SS)
     - 0
     - 0
     - 15,700 standard cells
     - Run 18: the closing run in one command from an empty folder
   * - 19
     - 3662fec, flow of af569e0 (clean clone of 2aa14e7, one ``make signoff``, advanced before its clock-tree stage)
     - GDS, full sign-off with the fifth clock-tree structure
     - +14.1
     - 0.0
     - +5.1
     - 0
     - 0
     - 15,602 standard cells
     - Run 19: the fifth insertion-delay attempt
   * - 20
     - 3662fec, flow of 6495f4e (clean clone, one ``make signoff``)
     - GDS, full sign-off with the fifth clock-tree structure
     - +14.9
     - 0.0
     - +5.3
     - 0
     - 0
     - 15,506 standard cells
     - Run 20: the closing run of the fifth clock-tree structure
   * - 21
     - 3662fec, flow of 6495f4e (clean clone of c82b13b, which holds run 20's views, one ``make signoff``)
     - GDS, full sign-off with the fifth clock-tree structure, ``SIGNOFF PASS``
     - +14.9 signed off
     - 0.0
     - +5.3 signed off
     - 0
     - 0
     - 15,506 standard cells
     - Run 21: the signed-off run of release 1.1
   * - 22
     - da88d58, RTL of release 1.2 (clean clone, one ``make signoff``; sign-off again at e8ed850 and b5b63e3)
     - GDS, full sign-off, ``SIGNOFF OPEN`` on the FF slew of one net
     - +14.9
     - 0.0
     - +5.1
     - 0
     - 0
     - 15,597 standard cells
     - Run 22: the layout of release 1.2
   * - 23
     - 38ac529, RTL of release 1.2 (run 22's build folder from the swap stage; sign-off at 83b374e)
     - GDS, full sign-off with the ECO round's slew buffer, ``SIGNOFF PASS``
     - +14.9 signed off
     - 0.0
     - +5.1 signed off
     - 0
     - 0
     - 15,597 standard cells
     - Run 23: the slew buffer of the ECO round
