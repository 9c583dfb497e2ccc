Own checks: first runs and their failing inputs
===============================================

Each of the project's own checks was run once on a bad input and failed, as
a check must. The real inputs were the run-4 placed database, stitched by
``make scan-stitch``, and the current RTL. The clock, hold-buffer and
idle-power checks have no clock-tree or final database to read yet.

.. list-table::
   :header-rows: 1

   * - check
     - on the design
     - failing input
   * - ``floorplan_check.tcl``
     - passes on run 4
     - one sample macro turned to MX and ``agc_ready`` moved to the north
       edge: four checks fail (orientation, chain pairs, keep-out, pin side)
   * - ``layout_check.tcl``
     - aspect 1.18, starting utilization 53.88%, no misoriented macro, no
       misplaced pin
     - a small stand-in: utilization 16.8%, 16 pins on the wrong side
   * - ``tests/scan_shift``
     - all 8 chains shift 256 bits with the expected inversion (Icarus,
       7 min)
     - a copy with one flop bypassed: 1 of 8 chains broken
   * - ``tests/reset_xcheck``
     - 0 of 3,785 samples unknown after both resets
     - ``lost_reset.patch`` (``agc_valid`` without its reset): 3,785 unknown
   * - ``slvt_share.tcl``
     - 7.88% of cells
     - a copy with a third of the gates swapped to SLVT: 25.34%
   * - ``clock_report.tcl``
     - no tree yet
     - a stand-in routed without SPEF, and a pre-route stand-in at 378.5 ps
       insertion
   * - ``hold_buffer_share.tcl``
     - no tree yet
     - a stand-in at 18.59%, and a database without a clock tree
   * - ``idle_power.tcl``
     - no final netlist yet
     - a small test trace at 125.7%
   * - ``tests/bank_map_check``
     - passes at L = 12
     - fails at L = 9, 11, 13 and 14, and on a late read at L = 514

The stitch gives chain 0 on ``clk_apb`` with 316 flops and chains 1 to 7 on
``clk_core`` with 1,861 or 1,862 flops each; 317 receivers of crossings are
kept off the chain ends.
