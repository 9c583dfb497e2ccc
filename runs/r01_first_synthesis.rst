Run 1 and 2: first synthesis of the full-size RTL
=================================================

Both runs are ``make synth`` on the full RTL with ``BUTTERFLY_UNITS`` = 4,
through OpenROAD-flow-scripts at the slow corner (``CORNER = WC``), with the
slang front end, ``-noabc``, an empty adder map and ``DFFHQx4`` barred. The
counts come from ``make cell-count`` on the hierarchical netlist.

Run 1 offered LVT, RVT and SLVT to ABC at their own areas. It gave 98,209
cells and 26.8% SLVT, over the specification's 25%. SLVT was spread even into
the APB block, where nothing is critical. Run 2 prices SLVT cells at 1.5
times their area in ABC's library, so that ABC takes them only where they
buy slack. That gave 12.4% SLVT, and the worst slack before placement moved
from +70.8 to +74.7 ps on the same RTL. With SLVT barred altogether the
slack fell by 83 ps, so SLVT stays in the mix.

.. list-table:: Cells by unit, run 2
   :header-rows: 1

   * - unit
     - instances
     - cells each
     - flops each
     - area each (µm²)
   * - butterfly unit
     - 4
     - about 10,900
     - 911
     - about 1,383
   * - capture and window
     - 1
     - 14,152
     - 1,215
     - 1,768
   * - notch planner
     - 1
     - 10,185
     - 1,338
     - 1,360
   * - power fold
     - 1
     - 8,280
     - 1,642
     - 1,164
   * - sample bank
     - 4
     - about 1,946
     - 446
     - about 257
   * - spur tracker
     - 1
     - 3,374
     - 537
     - 473
   * - APB registers
     - 1
     - 2,971
     - 509
     - 386
   * - map store
     - 1
     - 2,706
     - 633
     - 359
   * - sequencer
     - 1
     - 1,728
     - 312
     - 215
   * - transform control
     - 1
     - 1,014
     - 346
     - 152
   * - twiddle unit
     - 1
     - 663
     - 126
     - 86

The total is 96,769 cells (16,795 of them buffers), 12,243 flops and 111
clock gates (8 root gates from the RTL and 103 from Yosys), with 12,580 µm²
of standard cells beside the 14,484 µm² of macros. Threshold voltages: LVT
27,888, RVT 56,916, SLVT 11,965.

The count is about twice the specification's estimate of 50,000. The four
butterfly units take 45% of it, each with four 16 by 17 multipliers that
also form the squares of the power pass, and the capture window's eight
12 by 16 window multipliers take another 15%. ``BUTTERFLY_UNITS`` = 2 would
come nearer 50,000 cells, but each unit would then serve two chains in
turn and a chain's transform would take about 22,500 cycles, against the
specification's 11,500. ``BUTTERFLY_UNITS`` = 8 needs its own bank map and
doubles the largest unit. Only 4 meets the transform time, so it stays; the
settings 2 and 8 are not built. The locked limits plan 100,000 cells.

The outline follows from this area: 12,580 µm² of cells, about 890 µm² of
scan-swap growth and 241 µm² of taps with the macros at 54% give a core of
about 51,500 µm² instead of the plan's 38,900 µm².
