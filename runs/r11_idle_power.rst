Run 11: idle power
==================

Run 10's clock-tree database read 17.81% of the workload's standard-cell power
in idle, against the specification's 15%, although its trunk had taken the
delay buffers off the ungated part of ``clk_core``. Run 11 found where the idle
power goes, sized the free branches of the tree for it and gated the sequencer
and the core end of the register block in the RTL.

Where the idle power goes
-------------------------

``check-idle-power``'s own script was run on run 10's clock-tree database
(commit 4b2bfca, placement parasitics, TT) with its idle trace, and then
``report_power -instances`` over every cell. The cells were grouped by role
from the power check's netlist.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - SRAM macros (not counted in the ratio)
     - 22
     - 0
     - 0
     - 2.836
     - 2.836
   * - buffers below the free taps, taps included
     - 67
     - 1.306
     - 0.426
     - 0.003
     - 1.736
   * - flops (clocked in idle: 314 in the sequencer, 508 in the register
       block on both clocks, and the pin registers and synchronizers)
     - 13,407
     - 0.967
     - 0.001
     - 0.041
     - 1.009
   * - trunk inverters
     - 8
     - 0.132
     - 0.120
     - 0
     - 0.253
   * - clock buffers of the gated branches
     - 786
     - 0.050
     - 0.030
     - 0.079
     - 0.159
   * - root and enable gates
     - 127
     - 0.019
     - 0
     - 0.006
     - 0.025
   * - all other cells
     - 105,783
     - 0.103
     - 0.022
     - 0.187
     - 0.313

The ungated flops' tree was built of ``BUFx16f`` throughout (the builder's
list is ``BUFx12f`` and ``BUFx16f``, and the balancing adds ``BUFx12f``), at
about 11 flops a buffer, and each ``BUFx16f`` draws about 19 µW of internal
power at the full clock rate. Those 67 cells took half of the idle figure,
more than the 665 flops that they clock. Leakage of the whole standard-cell
area is 0.32 mW, so the flavour of the cells is not the lever here.

Fixes
-----

1. Free branches sized for power (commit bf60792). After balancing, every
   buffer below a free tap takes the smallest of ``BUFx4f``, ``BUFx6f``,
   ``BUFx8``, ``BUFx10``, ``BUFx12f`` and ``BUFx16f`` that keeps its own slew
   and its flops' clock slew within 70 ps at SS, so the typical corner stays
   well inside the specification's 60 ps. A probe of the same rule on run 10's
   tree gave 77 ``BUFx4f``, 3 ``BUFx6f`` and 1 ``BUFx8`` out of 81 buffers,
   free flops at 364.2 to 421.3 ps inside the existing window, and
   ``check-idle-power`` then read:

   ::

      workload: standard cells 18.400 mW, macros 31.100 mW, 100.0% of the pins annotated
      idle: standard cells 2.330 mW, macros 2.840 mW, 100.0% of the pins annotated
      FIGURE idle_power_ratio_pct 12.66 15 PASS

2. Idle gates for the sequencer and the register block (commit 3662fec, an RTL
   change after freeze). The 314 sequencer flops and the 233 ``clk_core``
   flops of ``apb_registers`` now sit behind root gates of their own, whose
   enables are ORs of registers. ``make idle-gate-check`` proves both exact
   from any state, and the bench's idle run (commit 9a1058a) sweeps selects
   across the cycles in which the gates close. Only the pin registers and
   the synchronizers (118 flops) stay on the free clock.

Run 11 on the frozen RTL
------------------------

Run 11 rebuilt the clock tree of run 10's placement with fix 1 in the flow:

::

   balanced tree clk_core: 13093 flops 362.6 to 436.3 ps, mean 400.1, 0 macros unconnected, skew 73.7 ps
   free branches: 81 buffers on 665 flops sized to BUFx4f_ASAP7_75t_SL 77 BUFx6f_ASAP7_75t_SL 2 BUFx8_ASAP7_75t_SL 2
   free branches sized clk_core: 13093 flops 362.4 to 434.8 ps, mean 400.1, 0 macros unconnected, skew 72.4 ps

After repair the stage read 362.4 to 434.8 ps with 72.4 ps of skew, WNS
-21.3 ps at SS (scan-enable paths, which the routing stage's scan-enable tree
takes) and hold +9.7 ps at FF. A first routing of run 11 with the unsized tree
was stopped as detailed routing began, once the breakdown above had shown the
cause, and the routing of the sized tree was not run either, since run 12
carries both fixes on the changed RTL from synthesis onwards.

Both fixes together
-------------------

Run 12 (RTL of commit 3662fec, flow of commit bf60792 up to the clock tree) has 118 free flops on
two taps, and its free branches came to 25 ``BUFx4f`` and one ``BUFx16f``.
``make check-idle-power`` on its clock-tree database (placement parasitics,
TT) read:

::

   workload: standard cells 18.000 mW, macros 31.100 mW, 100.0% of the pins annotated
   idle: standard cells 1.090 mW, macros 2.840 mW, 100.0% of the pins annotated
   FIGURE idle_power_ratio_pct 6.06 15 PASS

.. list-table::
   :header-rows: 1

   * - database
     - idle (mW)
     - workload (mW)
     - ratio
   * - run 10, clock tree
     - 3.49
     - 19.60
     - 17.81%
   * - run 10's tree with the free branches sized (probe)
     - 2.33
     - 18.40
     - 12.66%
   * - run 12, clock tree, both fixes
     - 1.09
     - 18.00
     - 6.06%

The gate-level idle run passed on run 12's clock-tree netlist as part of the
check. The routed figure is in the record of run 12.
