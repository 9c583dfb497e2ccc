Runs
====

One row a run that decided something. Times are wall clock with 8 threads.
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
     - ``r01_first_synthesis.rst``
   * - 2
     - 6ba602a
     - synthesis
     - +74.7
     -
     -
     -
     -
     - 12,580
     - ``r01_first_synthesis.rst``
   * - 3
     - 6ba602a
     - placement
     - -187.7
     - -14,209.7
     - -16.4
     - 0
     - not routed
     - 29,042 placed
     - ``r04_placement.rst``
   * - 4
     - 40d77f3 with an earlier edit of butterfly_unit.sv
     - placement
     - -7.3
     - -7.3
     - -15.6
     - 0
     - not routed
     - 29,573 placed
     - ``r04_placement.rst``
   * - 5
     - 2ce25b3
     - placement
     - -28.2
     - -125.4
     - -15.6
     - 0
     - not routed
     - 29,501 placed
     - ``r04_placement.rst``
   * - 6
     - 2ce25b3 with 34 µm chain channels
     - placement
     - -14.9
     - -23.1
     - -16.4
     - 0
     - not routed
     - 29,487 placed
     - ``r04_placement.rst``
   * - 7
     - 2ce25b3, 20 µm channels, back-end stages before 403cd65
     - detailed route (trial)
     - +6.3 extracted
     - 0.0
     - -11.3 extracted
     - 0
     - 15
     - 30,535 routed
     - ``r07_trial_route.rst``
   * - 8
     - 2ce25b3 (RTL freeze), flow of 7ead289
     - GDS, full sign-off
     - +17.8 signed off
     - 0.0
     - +0.08 signed off
     - 0
     - 0
     - 15,651 standard cells, 30,391 with macros
     - ``r08_clock_tree.rst``, ``r09_first_signoff.rst``
   * - 10
     - 2ce25b3, flow of 3419b0a
     - detailed route, stopped after seven passes with 58 violations
     - -0.3 at global route after repair
     - -0.3
     - +9.8 at global route
     - 0
     - 58, not cleared
     - 29,940 after the clock tree
     - ``r10_clock_structure.rst``
