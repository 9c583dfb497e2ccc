Integration notes
=================

``interference_scanner`` is a flat ASAP7 block of 257.04 by 217.08 µm with 22
SRAM macros, placed once for each radio of the chip. It runs on ``clk_core`` at
1.0625 GHz and on ``clk_apb`` at 200 MHz, which are asynchronous to each other,
and has one supply (``VDD``, ``VSS``). Its west edge faces the receive front end
and the AGC, and its north edge faces the MAC and the APB bus. The function,
ports and registers are given in the specification and the interface document.
These notes give what the chip needs to place, feed, clock and time the block.

The figures here are from runs 22 and 23, the layouts of release 1.2. A clean
clone of commit da88d58 took the RTL of release 1.2 from an empty build folder
through synthesis, placement, the clock tree, routing, the swap stage, the ECO
round, the final stage and the views (run 22). Run 23 took run 22's build folder
from the swap stage on, through the ECO round with its slew buffer (commit
38ac529), the final stage and the views. Its views were committed at commit
83b374e, and ``make signoff`` on run 23's build folder at that commit, which
rebuilt no stage, ran the sign-off with ``signoff run`` and the project's own
checks on the final database. Every figure that both runs read is equal but the
``clk_core`` insertion delay and skew at the slow corner, 286.4 ps and 66.3 ps in
run 23 (286.2 ps and 66.1 ps in run 22), and the slew at the fast corner.
Its clock tree is the fifth structure of the specification (Clock structure):
merged clock gates copied down to their registers and beside each SRAM, and one
tree from the port. A figure that was not read again on run 22 names its run. The
abstract equals run 12's byte for byte, so the outline, pin and strap figures
stand. Run 23 is signed off (see `Open items`_).

Outline and pins
----------------

The die is 257.04 by 217.08 µm (55,798 µm²) with its origin at the lower left
corner. The core is inset by 2.16 µm on every side. Signals route inside on M1
to M7, and the block's M8 and M9 carry only the supply straps of `Power grid`_.
The abstract obstructs M1 to M7 over the whole outline and leaves M8 and M9 open
between the straps, where the chip may route signals across the block.

Pins are 0.024 by 0.084 µm, at a pitch of 0.192 µm (four M4 or M5 tracks)
within a group. Positions are pin centres along the edge, counted from the
origin. Each bus runs in bit order with bit 0 at the lowest coordinate.

.. list-table::
   :header-rows: 1
   :widths: 32 10 8 22 28

   * - pins, in order
     - edge
     - layer
     - position (µm)
     - faces
   * - ``fe_valid``, ``fe_data[0]`` to ``fe_data[95]``
     - west
     - M4
     - y = 58.716 to 77.148
     - the receive front end
   * - ``agc_valid``, ``agc_ready``, ``agc_data[0]`` to ``agc_data[63]``
     - west
     - M4
     - y = 95.388 to 107.868
     - the AGC and notch filters
   * - ``mac_sb[0]`` to ``mac_sb[15]``
     - north
     - M5
     - x = 23.964 to 26.844
     - the MAC
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``,
       ``apb_pslverr``, ``apb_irq``, then the buses ``apb_paddr``,
       ``apb_pwdata`` and ``apb_prdata``
     - north
     - M5
     - x = 108.828 to 124.380
     - the APB bus
   * - ``clk_apb``, ``rst_apb_n``, ``clk_core``, ``rst_core_n``
     - north
     - M5
     - x = 128.028 to 128.604
     - the chip's clock and reset sources
   * - ``scan_in[0]`` to ``scan_in[7]``
     - south
     - M5
     - x = 0.732 to 2.076
     - the test controller
   * - ``scan_out[5]``, ``[3]``, ``[2]``, ``[1]``, ``[6]``, ``[4]``,
       ``[0]``, ``[7]``, then ``scan_en``
     - south
     - M5
     - x = 127.836 to 129.372
     - the test controller

The west edge holds 163 pins, the north edge 102 and the south edge 17. The
scan outputs are not in bit order, because the pin placer ordered them freely
within their region. The positions are those of run 22's abstract, which is
identical to run 12's.

Power grid
----------

The block grid has M1 and M2 rails, M5 straps that also cross the M4 supply pins
of the macros, and M6 and M7 straps. Above them the block draws the M8 and M9
straps of the chip grid over its own area at the chip's 10 µm pitch, so that one
analysis covers the path from the bumps down to the cells. Every M8 and M9
strap is a shape of the abstract's supply pins (the M9 straps of each net in one
port). The chip grid must continue these straps at the same pitch and offsets
and join them over the block.

=====  ==========  ==========  ==============================  ==============================
layer  direction   width (µm)  VDD at                          VSS at
=====  ==========  ==========  ==============================  ==============================
M8     horizontal  1.6         y = 9.16 + 10k µm, 21 straps    y = 4.16 + 10k µm, 22 straps
M9     vertical    1.6         x = 9.16 + 10k µm, 25 straps    x = 4.16 + 10k µm, 26 straps
=====  ==========  ==========  ==============================  ==============================

The positions are from the block's origin, with k from 0 up.

The static drop was analysed with the grid fed at an assumed bump array of the
chip. Each rail has 20 bumps 50 µm apart, and the VDD and VSS bumps form a
checkerboard 25 µm apart. Each bump lands on a 16 µm pad over the M9 strap under
its centre, and the pad is taken as nine feed points 2 µm apart along that strap:

- VDD pads centred on x = 29.96, 79.96, 129.96, 179.96 and 229.96 µm and y = 25,
  75, 125 and 175 µm.
- VSS pads centred on x = 4.96, 54.96, 104.96, 154.96 and 204.96 µm and y = 50,
  100, 150 and 200 µm.

Every SRAM is charged at least its full-load power from the specification (3 mW
for each 256x64 macro, 1.5 mW for the 256x32 and 0.5 mW for the 64x28), which
puts 85 mW on the macros against the specification's 62 mW, since the sample
macros carry their Liberty figure on top. The drop therefore includes the chip's
M8 and M9 over the block, and the specification's 3% per rail covers the whole
path from these bumps to the cells. A sparser bump array, smaller pads or pads off
these straps do not keep the figures below, and the analysis must be repeated: with
one feed point a bump, VSS read 4.89% on run 8's database. Because the drops of
the levels add, the chip's own drop above the bumps must fit in what the block
leaves of its budget.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 26 28

   * - rail
     - static drop (estimate)
     - share of 3%
     - worst point
     - source
   * - VDD
     - 8.4 mV, 1.20%
     - leaves 1.80%
     - sample macro 3 of chain 1 at (246.5, 65.9) µm
     - ``signoff`` power and ir, run 22
   * - VSS
     - 18.5 mV, 2.64%
     - leaves 0.36%
     - sample macro 2 of chain 1 at (246.5, 22.9) µm
     - as above

The percentages are of the typical supply of 0.7 V, at which the power was
analysed (103 mW in all). Against 3% of the slow corner's 0.63 V (18.9 mV) the
worst rail keeps 0.4 mV. The figures are estimates, because the macro currents
come from the macros' typical-only Liberty and the specification's figures.

Power
-----

Power is taken at the typical corner (TT, 0.7 V, 25 C) with the activity of the
testbench's workload run, back-to-back scans with tones and noise, and of its
idle run, in which scans are stopped and APB is quiet.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 14 22

   * - case
     - standard cells (mW)
     - macros (mW, estimate)
     - total (mW)
     - source
   * - workload
     - 17.51
     - 85.31
     - 102.82 (estimate)
     - ``signoff`` power, run 22
   * - workload
     - 15.20
     - 31.10
     - 46.30 (estimate)
     - ``make check-idle-power``, run 22
   * - idle
     - 2.15
     - 2.84
     - 4.99 (estimate)
     - ``make check-idle-power``, run 22

The two workload rows are separate measurements with their own activity traces.
The sign-off charges every SRAM at least its full-load power from the
specification, as for the static drop, while the idle-power check takes the
macros from their Liberty alone. In the sign-off row the clock network takes
6.16 mW and leakage 3.12 mW, macros included. In idle the clock network takes
1.69 mW, the flops 0.28 mW and leakage about 0.32 mW. The idle standard-cell
power is 14.14% of the workload's, within the specification's 15%. The tree
above the merged gates runs in idle, which the trunk and root gates of runs 12
to 18 did not (6.31% in run 18).

In idle every root enable of ``clk_core`` is low, those of the sequencer and of
the core end of the APB registers included, so every gate is closed, the merged
ones too. The clock then reaches only the builder's tree above the gates, the
gates' clock pins, the free branches and the ``clk_apb`` domain.
The free flops of ``clk_core`` are the 108 pin registers of the sample and
sideband inputs and the 10 synchronizer flops, 118 in all (run 8 left 663 flops
outside its root gates). The free branches hold 26 buffers in run 22, 16 of
them ``BUFx4f_ASAP7_75t_SL``, and the tree above the gates 124, 105 of them
``BUFx4f_ASAP7_75t_SL``, because they run at the full clock rate in idle and
are sized down as far as slew and the latest flop allow. The enables
of the sequencer's and the registers' gates are ORs of registered terms, given
in the specification (Power), so a gated flop changes at the same edge as it
would on the free clock. A sideband command, a channel select or an APB access
therefore wakes the block without a lost cycle, and the command latency is
unchanged.

Corners and margins
-------------------

=======  =========================  ======================================
corner   library conditions         used for
=======  =========================  ======================================
slow     SS, 0.63 V, 100 C          setup, insertion delay, the latencies
typical  TT, 0.7 V, 25 C            power, static drop, clock-pin slew
fast     FF, 0.77 V, 0 C            hold, the latencies
=======  =========================  ======================================

Both modes (``func`` and ``shift``) are timed at every corner. ASAP7 has one
set of extraction rules, so every corner uses the same parasitics. Timing uses
5% OCV as derates of 0.95 early and 1.05 late on cells and nets. The macros have
typical-only views, so their arcs are derated by 0.90 and 1.10. Setup
uncertainty is 30 ps and hold uncertainty 8 ps on both clocks in both modes.

======================  ==========  ==========  ==========  ============================
figure (ps), run 22     slow        typical     fast        source
======================  ==========  ==========  ==========  ============================
setup slack, ``func``   +14.9       +243.9      +287.4      ``signoff`` slack
setup slack, ``shift``  +372.4      +550.0      +646.1      ``signoff`` slack
hold slack, both modes  +14.9       +9.8        +5.1        ``signoff`` slack
clock-pin slew          not judged  54.1        not judged  ``signoff`` clocks
======================  ==========  ==========  ==========  ============================

The worst setup and hold endpoints are flops, not macro pins, but paths to and
from the macros rest on their typical-only views. In run 22 the worst hold slack
is at the fast corner, +5.1 ps in both modes, from
``g_chain[3].u_sample_bank/output_data[1][28]_reg`` to the scan input of
``g_chain[1].u_butterfly_unit/power_pair[32]_reg``. The ECO round buffers every
endpoint under 5 ps at either corner and no further. At the slow corner it is
+14.9 ps, from ``u_apb_registers/u_config_request_sync/data_out_reg`` to the scan
input of ``u_apb_registers/config_request_seen_reg``. Both paths lie
inside the block, so the chip's extraction of the boundary nets does not change
them. The worst hold slack at an output port is +42.2 ps at the fast corner
(``apb_prdata[30]``).

The clock-pin slew at the typical corner is 54.1 ps against the sign-off's
60 ps, and none of the 13,464 register clock pins is over. The clock-tree stage
keeps every leaf net within 32 flops and a 36 µm half-perimeter, because run 12's
leaf nets of up to 48 flops routed to 95.8 ps with 148 pins over. No signal pin
of run 22 is over the capacitance limits, and none is over the 320 ps slew limit
at the slow and typical corners (worst 317.3 and 319.4 ps). At the fast corner
24 load pins of one net, ``g_chain[2].u_sample_bank/net11515``, were over in run
22 (worst 335.5 ps), because the transition built in its routed wire. The ECO
round gives loads over the limit a buffer at their centre and routes their nets
again, and in run 23 no signal pin is over the limits at any corner.

Port budgets
------------

Each port is timed against the mean register latency of its clock (see `Clock
entry`_), which stands for the clock edge at the block's registers. An outside
delay is the share of the period that the chip takes outside the block, counted
from that edge. For an input it is the latest arrival at the pin. For an output
it is the chip's path from the pin to its capturing register, setup included.
The minimum of 0 ps means that a chip input may change right at that edge and
the block holds it, and that for an output the chip's path to its register must
be at least as long as that register's hold time. Every data input was timed as
driven by a ``BUFx2_ASAP7_75t_R``, each clock port as driven by a
``BUFx8_ASAP7_75t_SL``, and every pin with a load of 4 fF. A weaker driver or a
larger load must be timed again.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 12 16

   * - ports
     - direction
     - clock
     - outside, max (ps)
     - inside (ps)
     - mode
   * - ``fe_valid``, ``fe_data``
     - in
     - ``clk_core``
     - 380
     - 531
     - both
   * - ``agc_ready``
     - in
     - ``clk_core``
     - 420
     - 491
     - both
   * - ``agc_valid``, ``agc_data``
     - out
     - ``clk_core``
     - 420
     - 491
     - both
   * - ``mac_sb``
     - in
     - ``clk_core``
     - 510
     - 401
     - both
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - in
     - ``clk_apb``
     - 2,500
     - 2,470
     - both
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - out
     - ``clk_apb``
     - 2,500
     - 2,470
     - both
   * - ``scan_in``, ``scan_out``
     - in, out
     - the chain's
     - 2,500
     - 7,470
     - ``shift``

The inside budget is the period less the outside delay and the setup
uncertainty. Every input but ``agc_ready`` is registered at its pin and every
output comes from a register. ``agc_ready`` is not registered at its pin and
reaches one flop alone, the valid flop of the command register, within the
same 491 ps. The registers on port paths sit within 24.1 ps of the mean latency
of ``clk_core`` at the slow corner and within 26.5 ps at the fast corner
(``signoff`` clocks, run 22).

The resets and ``scan_en`` have no outside budget. Both resets are asynchronous
and bounded inside to 941 ps from the pin to their synchronizers, without a hold
check. ``scan_en`` is a constant in each sign-off mode (0 in ``func``, 1 in
``shift``), so no path from it is signed off. The flow bounds it to 941 ps, and
the test controller must change it only between shift and capture.

Resets
------

``rst_core_n`` resets the ``clk_core`` domain and ``rst_apb_n`` the ``clk_apb``
domain. Both are active low. Each is sampled by a two-flop synchronizer on its
own clock, takes hold and is released two edges later, and needs its clock
running. The chip needs no order between them and may assert either alone or
both together. Each must be held low for at least 20 ns (four APB cycles) with
both clocks running, because the length covers the synchronizers, the root
clock gates and the round trip of the reset state through the crossings.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - The core returns to its reset state. After release the maps and the
       spur table are cleared (256 cycles), and the APB domain sends the
       whole configuration again. APB registers keep their values. Core-domain
       accesses during the reset end with ``apb_pslverr``, and ``agc_valid``
       is 0.
   * - ``rst_apb_n`` alone
     - The APB registers return to their reset values, ``apb_pready``,
       ``apb_pslverr`` and ``apb_irq`` are 0, and the reset configuration is
       sent to the core after release. A running scan completes, but the next
       scan start is refused until software sets ``CONTROL.TABLE_LOADED``
       again.
   * - both
     - Both of the above.

No port accepts a transfer while its domain is in reset: ``fe_valid`` and
``mac_sb`` are ignored, ``agc_valid`` is 0 and ``apb_pready`` stays 0. The times
at which each domain and the crossings are free after release are given in the
interface document, Resets.

Scan chains
-----------

The block has full scan with eight chains, stitched by placement within one
clock domain each. Shifting is timed as the ``shift`` mode, with ``scan_en`` at
1 and every clock gate open through its test enable. Both clock ports then run
at 100 MHz (10 ns) and are driven separately, so the two domains stay
asynchronous. The scan ports have 2,500 ps outside delays against the clock of
their chain. While
``scan_en`` is 0 every ``scan_out`` is 0. Capture with ``scan_en`` at 0 is
timed as the functional mode.

=====  ==============  ===============  ============  =====  ======================
chain  input           output           clock         flops  ``scan_out`` polarity
=====  ==============  ===============  ============  =====  ======================
0      ``scan_in[0]``  ``scan_out[0]``  ``clk_apb``   314    as shifted in
1      ``scan_in[1]``  ``scan_out[1]``  ``clk_core``  1,878  as shifted in
2      ``scan_in[2]``  ``scan_out[2]``  ``clk_core``  1,879  inverted
3      ``scan_in[3]``  ``scan_out[3]``  ``clk_core``  1,878  as shifted in
4      ``scan_in[4]``  ``scan_out[4]``  ``clk_core``  1,879  inverted
5      ``scan_in[5]``  ``scan_out[5]``  ``clk_core``  1,878  as shifted in
6      ``scan_in[6]``  ``scan_out[6]``  ``clk_core``  1,879  inverted
7      ``scan_in[7]``  ``scan_out[7]``  ``clk_core``  1,879  inverted
=====  ==============  ===============  ============  =====  ======================

A chain's output is inverted when its length is odd, because each scan flop
passes its QN output on. The lengths are run 22's stitching, and a new layout
can change them. The scan-shift check (``make check-scan-shift``) shifted 256
bits through each chain of run 22's final netlist, and none was broken.

Clock entry
-----------

Both clocks enter at the middle of the north edge on M5. The chip must drive each
clock port from a buffer beside it, at least as strong as a ``BUFx8_ASAP7_75t_SL``,
which is what the constraints, the sign-off configuration and the timing views
assume. ``clk_core`` drives the root buffer of one tree that the builder makes to
the clock pins of every clock gate and of the two taps of the free flops. There
are ten root gates in the RTL, one of them for the sequencer
(``u_gate_sequencer``) and one for the core end of the APB registers
(``u_gate_registers``), and synthesis adds 100 enable gates behind them. The
clock-tree stage merges each enable gate with its root gate, so that its enable is
the AND of both, and copies every gate per quarter and per cluster of at most 128
flops, and gives each SRAM a copy of its gate beside its clock pin. That makes
331 gates at their registers, whose clock pins see the edge 167.0 to 221.1 ps
after the port at the slow corner in run 22 (late arrivals, Clock report of
interference_scanner, Every clock gate and macro clock pin). ``clk_apb`` drives
the root buffer of its tree over about 53 µm of routed wire from the pin. The
block sets no source latency, and the constraints time both clocks from their
ports.

The chip's clock tree should balance the block against its mean register
latency: the chip's clock must reach the block's port that much ahead of the
registers at the far end of each port path. The figures per corner and mode are
in the clock report (Clock report of interference_scanner), which ``make
check-clock`` writes from the final database, with the arrival of every root
gate and macro clock pin. The shift mode gives the same arrivals as the
functional mode.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - figure, run 22
     - ``clk_core``, slow
     - ``clk_core``, fast
     - ``clk_apb``, slow
     - ``clk_apb``, fast
   * - mean register latency (ps)
     - 236.3
     - 157.1
     - 87.3
     - 59.3
   * - earliest early arrival (ps)
     - 190.2
     - 130.8
     - 75.5
     - 50.5
   * - latest late arrival, the insertion delay (ps)
     - 286.2
     - 197.5
     - 98.7
     - 68.1
   * - skew over flops and SRAM clock pins (ps)
     - 66.1
     - 46.7
     - 10.2
     - 9.4
   * - capacitance at the port (fF)
     - 14.77
     - 15.26
     - 7.31
     - 7.80

At the typical corner the port registers' mean clock arrival is 184.3 ps for
``clk_core`` and 68.7 ps for ``clk_apb`` (``signoff`` clocks, run 22). The
capacitance is that of the block alone, pin and wire, with the Liberty's maximum
pin capacitance, and the wire from the ``clk_core`` pin to the builder's root
buffer gives most of it. The earliest arrivals and the skews are set by flops, and
the SRAM clock pins lie inside the flops' window at the slow corner (220.1 to
276.6 ps against the flops' 220.1 to 286.4 ps).

The skew meets the specification's 80 ps at both corners and in both modes, with
66.3 ps at the slow corner and 46.7 ps at the fast corner. The swap stage has a
skew pass that takes the earliest flop or SRAM clock pin, swaps the highest cell on
its clock path whose loads all stay clear of the latest pin to the next slower
threshold-voltage flavour, and repeats until the skew at the slow corner is within
76 ps. The flavours share footprint and pins, so the routed wires stay as they are.
In run 22 the skew was within 76 ps before the pass, so it made no swap.

The insertion delay is 286.4 ps at the slow corner and 197.5 ps at the fast
corner in both modes, against the specification's 350 ps. At the slow corner the
latest flops sit behind ``u_power_fold/_13502__q2``, a copy of a merged gate of
the power fold, and at the fast corner on the free branches.

Views
-----

``make views`` writes the hand-off views from the final database, each in an
OpenROAD session of its own. The LEF abstract and the Liberty models are committed
in ``views/``, and ``signoff run`` compares them with the rebuilt ones at every
full run. The committed views were written by run 23, and the sign-off found them
equal to run 23's rebuilt views. The
abstract is identical to run 12's.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - contents
   * - LEF abstract
     - outline, signal pins with their layers, every M8 and M9 supply strap as
       a pin shape (see `Power grid`_), and obstructions on M1 to M7 over the
       block
   * - Liberty
     - a timing model for each mode (``func``, ``shift``) and corner (slow,
       typical, fast), read with ``-max``, and an early twin of each, read with
       ``-min``. Every arc counts from the clock at the block's pin with the
       block's insertion delay inside, holds the block's derates, and the clock
       pins carry their own capacitance without the 4 fF port load of the
       constraints
   * - SDC
     - for each model, the constraints that time the block as that model, and
       the constraints of each mode as the block itself uses them
   * - netlist
     - the final Verilog netlist without taps and fill
   * - SPEF
     - the extracted parasitics, one file for each corner
   * - GDS
     - the routed layout with fill

``make check-views`` times the block as its LEF and Liberty in a wrapper at every
mode and corner and holds each port's slack to the flat timing of the routed design
within the larger of 1% of the period and 2 ps (9.41 ps). It passes on run 23's
views. The worst difference in each view is:

=====  ==========  ===================  ==================  =======================
mode   corner      slacks compared      worst difference    port
=====  ==========  ===================  ==================  =======================
func   slow        504                  +0.80 ps            ``agc_ready``, setup
func   typical     504                  +0.81 ps            ``agc_ready``, setup
func   fast        504                  +0.83 ps            ``agc_ready``, setup
shift  slow        536                  +0.80 ps            ``agc_ready``, setup
shift  typical     536                  +0.81 ps            ``agc_ready``, setup
shift  fast        536                  +0.83 ps            ``agc_ready``, setup
=====  ==========  ===================  ==================  =======================

Run 12's views failed the check in three views, worst +13.03 ps at
``fe_data[83]`` (setup, shift, slow), with more slack in the views at the sample,
sideband and ``agc_ready`` inputs. Their models had been written with the clock
ports undriven, so the input budgets lost the clock driver's late and early
spread between the reference register and the capturing register. The views
stage now takes every derated figure with the clock ports driven as the
constraints drive them.

The arcs of the models hold for that clock drive, a ``BUFx8_ASAP7_75t_SL`` at each
clock port with a load of 4 fF. With a faster drive the setup arcs read optimistic
(up to about 8.5 ps at the slow corner between ``BUFx2`` and a faster drive, measured
on run 12's database), and with a slower one the hold arcs read optimistic. A chip that drives the clock
ports differently must time the block flat or take that margin off.

What the views do not cover:

- The macros have no layout in the kit, so the GDS holds empty cells for the 22
  SRAM macros and the chip must merge their layout. Their timing comes from
  typical-only views, derated by 10%, so figures through a macro are estimates.
- The clock-to-output tables are exact at the constraints' 4 fF load only.
- The kit has no device LVS deck. Sign-off traced pins and nets of the layout
  against the netlist.
- The SPEF of every corner holds the same parasitics, since ASAP7 has one set
  of extraction rules.
- The Liberty models hold no power data. Power stands in `Power`_.
- The netlist has no supply connections, and the design has no power-intent
  file, since the block has one supply.
- The static drop is the only power-grid analysis. No dynamic drop or
  electromigration analysis was run.

Open items
----------

No item of run 23 that concerns the chip stands open. ``make signoff`` on run 23's
build folder at commit 83b374e ended ``SIGNOFF PASS`` with 30 checks passed in
both modes, ``rebuilt`` among them, so the committed views are run 23's.
Every own check passed. The comparison
of the RTL with the final netlist proves every register, output, clock, reset and
macro input equal, every port has a buffer at its pin, and no register clock pin
is over the slew limit. The ``clk_core`` insertion delay, which runs 12 to 18
missed (424.3 ps at the slow corner in run 18), is 286.4 ps at the slow corner
and 197.5 ps at the fast corner, and the skew is 66.3 ps and 46.7 ps.
