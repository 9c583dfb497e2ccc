Run 10: the clock structure
===========================

Run 8's tree missed both clock targets: 393.1 ps of insertion delay at SS
against 350, and 99.9 ps of skew over flops and SRAM clock pins against 80.
Its root gates stood in one row at the north pin, so each gated branch spanned
the die below its gate, and the tree builder balanced the branches with delay
buffers ahead of the early gates. Those buffers also ran in idle (the record
of run 8's first sign-off). Run 10 replaces the structure rather than the
builder's settings.

Trials
------

Each trial ran the clock-tree stage on run 8's stitched placement with 4
threads and stopped after the tree was built. The figures are the stage's own
``built tree`` line for ``clk_core`` at SS, with placement parasitics and
clock wires at the resistance of M5.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - flops' arrivals (ps)
     - spread (ps)
   * - 1
     - own trunk, an H-tree of ``BUFx24`` from the pin; root gates at the
       centroid of their loads; the builder only below the gates
     - 314.5 to 434.8
     - 120.3
   * - 2, 3
     - 1 with sink clusters of 30 flops in 80 µm, and 40 in 120 µm
     - 310.2 to 434.8, 314.5 to 434.8
     - 124.6, 120.3
   * - 5
     - gates copied for each quarter that holds a tenth of their loads;
       free flops on a buffer a quarter
     - 211.0 to 441.9
     - 230.9
   * - 6
     - 5, with loads weighed by the sinks that a nested gate drives
     - 213.2 to 407.6
     - 194.4
   * - 7
     - 6 with the quarter buffers at their loads and a ``BUFx12f`` at the pin
     - 216.5 to 407.3
     - 190.8
   * - 8
     - 6 with root gates driving their enable gates on bare nets
     - 213.2 to 464.2
     - 251.0
   * - 9
     - 6 with macro clustering of 20 sinks in 120 µm
     - the tree builder stopped on an assertion in ``HTreeBuilder``
     -
   * - 10
     - 6 with a trunk of ``INVx13`` inverters
     - 205.6 to 401.4
     - 195.8
   * - 12
     - 10, registers of at most 64 flops within 40 µm on one buffer
     - 257.5 to 391.4
     - 133.9
   * - 13
     - 10, registers of at most 192 flops within 80 µm on leaf buffers of
       48 flops
     - 257.4 to 375.5
     - 118.1

What the paths showed. In trial 1 the trunk reached every root gate within
174 to 187 ps, but the fold's root gate drove enable gates up to 80 µm away
through three buffers. Copies per quarter took that out once nested gates
counted by what they gate (6). The builder gives every gated net an H-tree,
even a register of 64 flops within 27 µm, three levels deep; one buffer per
48 flops (13) took 16 ps off the latest flop and 76 ps off the spread. A bare
net from a root gate to its enable gates (8) took 144 ps. The inverter trunk
saved 8 ps at the gates. Trial 13, run to the end of the stage with balancing
and the macros (trial 14), gave flops 304.5 to 380.7 ps and macros 303.3 to
328.0 ps, skew 77.4 ps.

Run 10's tree
-------------

The committed stage is trial 13 (commit 3419b0a), on run 10's own placement.
Its lines:

::

    19 gate copies for loads in other quarters
    13 root clock gates placed at their loads, 665 free flops on 3 taps, 108 gates sized to ICGx5_ASAP7_75t_SL
    111 small enable branches built with 182 leaf buffers
    built tree clk_core: 13093 flops 260.1 to 408.9 ps, mean 339.9, 0 macros unconnected, skew 148.8 ps
    clock balance on clk_core: 67 buffers, flops 336.2 to 408.9 ps
    macros joined clk_core: 13093 flops 336.4 to 409.0 ps, mean 374.2, 22 macros 334.7 to 357.8 ps, skew 74.3 ps
    repaired clk_core: 13093 flops 336.4 to 409.0 ps, mean 374.2, 22 macros 334.7 to 357.8 ps, skew 74.3 ps
    slow corner: WNS -21.3 ps, TNS -733.6 ps
    fast corner: worst hold slack 9.8 ps

On this placement the capture gate got no copy. Of the 1,329 flops that it
gates, 1,122 lie in the south-west quarter and 130 in the south-east one, just
under the tenth (133) that a copy needs. Its tree reaches the 31 flops in the
north-west quarter through five levels, the last a leaf buffer 23 µm from its
flops, and its latest flop (409.0 ps) sets the insertion delay. Every other branch is balanced up to
it, so chain 0's root gate carries three balancing buffers. Without the
capture branch the latest flop of the built tree was the fold's at 383.5 ps
(trial 15, the same stage stopped after the build).

.. list-table::
   :header-rows: 1

   * - figure at SS, placement parasitics
     - run 8
     - run 10
   * - latest flop
     - 413.5 ps
     - 409.0 ps
   * - flops' spread after balancing
     - 73.6 ps
     - 72.7 ps
   * - skew with the macros
     - 104.6 ps
     - 74.3 ps
   * - macros ahead of the mean flop
     - 15 to 65 ps
     - 16 to 40 ps
   * - buffers on the ungated trunk
     - 76 buffers
     - 7 inverters and 3 free taps

Routing
-------

``make route`` from this tree repaired setup at global route from -56.4 ps
to -0.3 ps with no overflow, and hold to +9.8 ps at FF:

::

    global route: slow corner WNS -56.4 ps, TNS -4439.6 ps, fast corner hold -9.6 ps
    repaired at global route: slow corner WNS -0.3 ps, TNS -0.3 ps, fast corner hold 9.8 ps

Detailed routing then took 25 and 31 minutes for its first two passes, at
up to 43 GB, and settled at 58 violations:

::

    [INFO DRT-0199]   Number of violations = 21478.
    [INFO DRT-0199]   Number of violations = 2140.
    [INFO DRT-0199]   Number of violations = 1099.
    [INFO DRT-0199]   Number of violations = 104.
    [INFO DRT-0199]   Number of violations = 67.
    [INFO DRT-0199]   Number of violations = 58.
    [INFO DRT-0199]   Number of violations = 58.
    Viol/Layer          M2     V2     M3     M4     M5
    Metal Spacing        1      0      1      5      0
    Rect Only            0      0      0      3     45
    Short                1      1      1      0      0

Run 8 routed clean from its tree, whose rule doubled the spacing of the root
nets only. Run 10's trunk rule doubled the width too, and M4 and M5 allow
only rectangles, so the wide trunk wires where they meet vias are the likely
source of the rect-only faults. The router gives no place for them before it
ends, and it was stopped after seven passes, since each further pass took
six minutes without a gain and the run could not have reached sign-off
within the session. No routed database of run 10 exists.

Changes for the next run
------------------------

The trunk rule in ``cts.tcl`` keeps the double spacing and drops the double
width (commit 4b2bfca); this has not been routed yet. The stage, run again
with it on run 10's placement, shows that the estimate had counted the wide
trunk wires at their lower resistance: every arrival came about 27 ps later.

::

    built tree clk_core: 13093 flops 292.0 to 436.3 ps, mean 366.4, 0 macros unconnected, skew 144.3 ps
    clock balance on clk_core: 64 buffers, flops 362.6 to 436.3 ps
    macros joined clk_core: 13093 flops 363.3 to 436.3 ps, mean 401.9, 22 macros 360.6 to 387.6 ps, skew 75.7 ps
    slow corner: WNS -21.3 ps, TNS -749.8 ps
    fast corner: worst hold slack 9.7 ps

``make check-idle-power`` on this database, with placement parasitics, reads
17.81% (3.49 mW idle against 19.60 mW of standard-cell power in the workload),
against run 8's 18.2%. The check first failed to read the traces, since the
macro models' edge counters add a top scope that OpenSTA does not take; it now
leaves such scopes out.

So run 10's 409.0 ps rests on trunk wires that did not route legally. Wide
wires only on M6 and M7, which allow other shapes, would keep part of that
gain; this has not been tried.

A lower threshold for copies was tried on run 10's placement (trial 16, the
stage stopped after the build): a copy for each quarter that holds a
twentieth of a gate's loads gave the capture gate its south-east copy, but
the 23 copies loaded the quarter inverters so that the root gates' clock pins
came at 203 to 229 ps instead of 170 to 183, and the latest flop at 435.2 ps,
through the new capture copy. The threshold stays at a tenth. Meeting 350 ps
needs a trunk that keeps its arrival under more loads (a fifth level or
stronger quarter drivers) together with copies for wide gates, and fewer
levels below the gates. These are the next attempts; the three made so far
(run 8's builder settings, run 10's own trunk with gates at their loads, and
run 10's leaf buffers for small registers) all missed.
