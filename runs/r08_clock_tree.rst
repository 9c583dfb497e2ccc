Run 8: clock-tree trials and the committed tree
===============================================

The specification allows 350 ps of insertion delay and 80 ps of skew at
every flop and SRAM clock pin. Run 7's tree, of LVT buffers, arrived at
378 to 446 ps. Before run 8's own tree was built, eight variants of the
clock-tree stage were tried on the run-6 placement (34 µm channels), as
stitched by ``make scan-stitch``, with 3 or 4 threads each. Each stopped
once the tree was built; the figures are the stage's own ``built tree``
line for ``clk_core`` at the slow corner, with placement parasitics and the
clock wires at M5's resistance.

.. list-table::
   :header-rows: 1

   * - trial
     - change from the stage of 403cd65's parent
     - flops' arrivals (ps)
     - skew (ps)
   * - run 7
     - none: LVT buffers and clock gates
     - 378.1 to 443.8
     - 65.6
   * - B
     - SLVT buffers, ICGx5 in SLVT
     - 334.8 to 409.0
     - 74.3
   * - A
     - B, and the root gates joined to the port net directly, with the
       tree builder's two buffer levels above them removed
     - 245.8 to 411.7
     - 165.9
   * - C, D
     - A with ``-delay_buffer_derate`` 0 and 0.5
     - as A
     - as A
   * - E
     - A with the tree builder's 40 delay buffers removed
     - 229.5 to 355.4
     - 125.9
   * - F
     - B with its 46 delay buffers removed
     - 258.8 to 384.5
     - 125.7
   * - G
     - E with sink clusters of at most 12 flops and 25 µm
     - 213.6 to 356.4
     - 142.9
   * - H
     - B with the same clusters
     - 328.9 to 424.1
     - 95.2

What the paths show. In B the latest flop is in the power fold, behind the
root gate ``u_gate_fold`` and a synthesized enable gate: the tree builder
placed one delay buffer above the root gate and three more (about 68 ps)
below it, to balance this branch against the others, and the branch still
came last at 414.9 ps. Without the delay buffers (E), the latest flops are
chain 1's, at the south-east corner about 200 µm from the clock pin, at
363 ps, and the branches within the fold, the map store and the spur
tracker spread by over 100 ps, since their nested enable gates sit at
different depths. Smaller sink clusters made both worse.

The committed stage is B with two additions. Branch balancing
(``clock_balance.tcl``) puts a buffer after each tree node whose whole
fan-out arrives over 74 ps ahead of the latest flop; on run 8's placement it
took the flops' spread from 87.9 to 73.6 ps with 14 buffers. Each macro
clock pin hangs on the register tree through a buffer of its own, with up to
three more where it arrives early; one sample macro still arrives about
40 ps ahead of the flops:

::

    built tree clk_core: 13028 flops 325.5 to 413.4 ps, mean 372.1, 0 macros unconnected, skew 87.9 ps
    balanced tree clk_core: 13028 flops 339.8 to 413.4 ps, mean 372.2, 0 macros unconnected, skew 73.6 ps
    macros joined clk_core: 13028 flops 339.8 to 413.5 ps, mean 374.1, 22 macros 308.9 to 359.0 ps, skew 104.6 ps

The insertion delay stays open at 413 ps with placement parasitics (393.1 ps
extracted after routing), and so does the skew over flops and macro clock
pins. Meeting both needs the tree balanced without delay buffers on the
longest branch, for example by moving the root gate of each chain towards
its chain and building each gated branch to a common target, which has not
been tried yet.
