Interference scanner specification
==================================

Design
------

The interference scanner measures the radio environment of a dual-band Wi-Fi 7
access-point receiver while the medium is idle. The chip holds two, one for each
radio. While the MAC reports the medium idle, the block captures 2,048 complex
samples from each of the four receive chains, applies a Hann window and runs an
in-place radix-2 FFT on each chain. It folds the power spectrum of the four chains
into interferer maps of 64 channels by 64 bins of 312.5 kHz and tracks narrow spurs
against their local floor. When the MAC names the receive channel, the block reads
the map of that channel and sends the AGC a gain backoff and up to four notch
positions within 24 core cycles, well ahead of the next preamble.

The block ``interference_scanner`` is flat in ASAP7. The core runs at 1.0625 GHz
(941.18 ps) and is closed at SS, 0.63 V and 100 C. The registers run on a 200 MHz
APB clock that is asynchronous to the core. The block contains 22 SRAM macros and
about 50,000 standard cells. Ports, formats, registers and the arithmetic of each
result are given in the interface document.

Operation
---------

A scan start on the MAC sideband names a band and a segment of eight 20 MHz
channels, and is accepted or refused as the interface document, Requests that meet,
lists. An accepted scan runs the phases below with the four chains in lock step.

===================  ==============  ==================================================
phase                core cycles     work
===================  ==============  ==================================================
capture              13,600          2,048 samples a chain, windowed, in natural order
transform            at most 11,500  11 decimation-in-frequency stages of 1,024
                                     butterflies on each chain
power pass and fold  about 1,100     bin power summed over chains and four bins, log
                                     code, average into 512 map bins
spur update          about 100       eight channels compared with their local floors
===================  ==============  ==================================================

At 160 Msps a sample arrives every 1,062.5 / 160 = 6.64 core cycles on average, so
capture takes 13,600 cycles. The power pass reads the 1,024 words of each chain
once, and a whole scan takes about 26,300 cycles (24.8 µs). An abort or a new scan
start during capture discards the capture. Once the last sample is in, the scan runs
to completion, so a map does not hold part of a scan. A receive-channel select
starts the planner, which has priority over the fold at the map macros.

Units
-----

=====================  ==========================================================
module                 work
=====================  ==========================================================
``scan_sequencer``     sideband decode, phase control, root clock-gate enables
``capture_window``     sample registers, window multiply, two samples a word
``twiddle_unit``       one octant-table read a cycle, symmetry derivation, broadcast
``transform_control``  stage and butterfly counters, word addresses, bank map
``butterfly_unit``     one butterfly a cycle, 16x16 complex multiply, bin power
``sample_bank``        four working macros of a chain, 64-bit bank multiplexers
``power_fold``         sums over chains and bins, log code, average, map update
``spur_tracker``       local floor compare, merge, ageing and replacement
``notch_planner``      channel read, top four, mean, backoff, command register
``map_store``          four map macros, port arbitration, clear sweep
``apb_registers``      configuration, counters, interrupt, indirect access, crossings
=====================  ==========================================================

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_256x64``,
``sram_256x32``, ``sram_64x28``, ``clock_gate``, ``synchronizer`` and
``reset_synchronizer``. ``BUTTERFLY_UNITS`` is 4, one unit a chain. With 2, each
unit transforms two chains in turn. With 8, two units share a chain, and since no
parity bank map serves two reads and two writes a cycle, that schedule needs a map
of its own, shown free of conflicts by an exhaustive check before its RTL is
written. Other values do not divide the chains evenly and are not built.

Memories
--------

===============  ===================  =====  ====================================
use              macro                count  organisation
===============  ===================  =====  ====================================
working samples  ``fakeram_256x64``   16     four a chain, two samples a word
maps             ``fakeram_256x64``   4      four 16-bit map bins a word
twiddles         ``fakeram7_256x32``  1      first octant of cos and sin in Q1.15
spur table       ``fakeram7_64x28``   1      one entry a channel
===============  ===================  =====  ====================================

A chain holds 2,048 samples of 32 bits (16-bit I and Q), 65,536 bits, which fills
four 256x64 macros. The maps hold 64 x 64 bins of 16 bits, again 65,536 bits. A spur
entry needs 28 bits (valid, channel 6, bin 6, level 8, hits 4, age 3). Word layouts
are given in the interface document, Macros by indirect access and Sample memory.
Each macro has one port that reads or writes once a cycle and writes whole words, so
partial updates are read-modify-write. Read data arrives 218 ps after the clock in
the typical-only view of the kit, setup and hold at the inputs are 50 ps, and all
pins are on the left edge on M4. The kit ships ``fakeram7_64x28`` as a black box
only, so the ``sram_64x28`` wrapper carries the behavioural model used in
simulation.

Transform
---------

Each stage has 1,024 butterflies, and one butterfly a cycle gives
11 x 1,024 = 11,264 cycles a chain, which leaves 236 of the 11,500 for pipeline
fill. Stages run back to back without draining. A word is read again at least
513 cycles after its previous read, so for any read-to-write distance L below that,
a stage does not read a word that the previous stage has still to write.

Word w holds positions 2w and 2w + 1. For a span t of 2 or more, a unit reads words
w and w + t/2 in two cycles, computes two butterflies and writes both words back L
cycles after their reads, so each cycle has one read and one write per chain. At
t = 1 the two operands share a word.

A read and a write in the same cycle must reach different macros, which the bank map
m(w), built from parities of word-address bits, ensures. When L is even, the read
and the write of a cycle are both first words or both second words of pairs L/2
apart, and a parity map on the bits that count pairs keeps them apart. When L is
odd, a second word is written while the first word of a later pair is read, and no
parity map separates these over all eleven spans. For example, with L = 7 and
m(w) = w[1:0], word 512 is written in cycle 8 of stage 0 while word 4 is read from
the same macro. L is therefore a fixed, even RTL parameter, padded with registers
when timing adds a stage, and the map is chosen for it. The map must also place each
aligned group of four words in four different macros, so that the row is floor(w/4)
(see the interface document, Sample memory). m(w) = w[1:0] serves L = 6, and
m(w) = w[1:0] xor w[3:2] serves L = 8. ``tests/bank_map_check`` proves the chosen
map over the whole schedule.

The transform leaves bin k at position bitrev11(k). Instead of a reorder pass, the
power pass drives the word address from a counter c through bit-reversed wiring and
reads word bitrev10(c), as the storage scheme of "Towards Efficient Kyber on FPGAs:
A Processor for Vector of Polynomials" (section III-B) does for its inverse
transform. Bins c and c + 1024 sit at positions 2·bitrev10(c) and 2·bitrev10(c) + 1,
so word bitrev10(c) holds bin c in its low half and bin c + 1024 in its high half.
Unlike that scheme, the two halves are not neighbouring bins, because the last stage
has combined the two samples of each word. The butterfly units compute re² + im² of
both bins in this pass, when their multipliers are otherwise idle, and send only
power to the fold. Each stage scales by one half with rounding, so no stage
overflows.

The twiddle W^k of stage s and butterfly j has k = (j mod t)·2^s, which lies in
[0, 1024) and covers angles from 0 to π. The table holds the first octant (k = 0 to
255) in 256 words. The other octants follow from cos(π/2 − θ) = sin θ and
cos(π − θ) = −cos θ by swapping and negating the stored pair, in the way that "An
Area-Time Efficient Hardware Architecture for ML-KEM Post-Quantum Cryptography
Standard" (section III-C) derives its inverse and multiplication factors from one
stored table. The interface document, Twiddle table, lists the derivation for each
range of k, including the constant for k = 256 and the bypass for k = 0 and 512.
Because +1.0 has no Q1.15 code, the words for k = 0 and 1 hold 0x7FFF in the cos
field. One table read a cycle serves all units, since the chains run in lock step,
and a second unit on a chain uses W^(k+512) = −j·W^k from the same read.

The window w[n] = 0.5 − 0.5·cos(2πn/2048) takes its cosine from the same table
during capture, when no transform runs. It is formed unsigned in 17 bits and clamped
at 65,535, because at n = 1,024 it reaches 1.0. APB writes to the table are refused
during a scan, and a scan start is refused until ``CONTROL.TABLE_LOADED`` is set.

Fold, maps and spurs
--------------------

FFT bins are 160 MHz / 2,048 = 78.125 kHz wide, so four make one 312.5 kHz map bin,
64 map bins make a 20 MHz channel, and a capture covers eight channels. Bins 1,024
to 2,047 are the lower four channels of the segment and bins 0 to 1,023 the upper
four. Each power-pass word carries one bin of each half, so the fold runs two
accumulators. Each sums four bins over four chains and completes one map word (four
map bins) every 16 reads, 128 map-word updates a scan.

Power spans more than 80 dB between a floor of about 5 and a strong interferer near
10^9, more than a linear 16-bit code holds. The sum is therefore converted to a log2
code with 6 integer and 10 fraction bits before averaging, and the average,
thresholds and backoff work on that code. The largest sum, 16 x 2 x 32,767², is
below 2^35, so codes stay under 36,864. The conversion is given in the interface
document, Power, log code and fold.

The map is updated as m + round((L − m) / 2^w), which keeps a bin at the floor from
sticking at zero. After each clear the following rules hold:

- The first fold of a channel stores its code directly (m := L), so the average
  does not start from 0 and a strong interferer shows after one scan.
- A channel is marked measured only when the fold of its scan completes. The
  eight channels of a segment are marked together.
- A select of a channel that is not marked returns a command with no data.

A select therefore does not read a channel during its first fold. A select of a
channel that is measured already can read it while a later fold updates it, and may
then see some bins before and some after that update.

The DC offset of each receiver falls into FFT bins 2,047, 0 and 1 after the window,
and these are left out of the fold. The map bin of bins 0 to 3 keeps two of its four
bins and adds 1,024·log2(4/2) = 1,024 to its code. The map bin of bins 2,044 to
2,047 keeps three and adds round(1,024·log2(4/3)) = 425.

After a core reset, and on a scan start in a band other than the map band or while
the map band is not valid, the map store clears all 1,024 map words with the four
macros in parallel (256 cycles, alongside the capture), together with the 64 spur
entries and the 64 measured marks. A select during the clear returns a command with
no data.

After the fold, the spur tracker reads the eight channels (16 words each, one from
each macro a cycle) and merges one candidate a channel into the spur table, as the
interface document, Spur detection and tracking, gives.

Command path
------------

Cycle 0 is the cycle in which ``mac_sb`` carries the select at the port.

========  =======================================================
cycle     step
========  =======================================================
1         sideband register at the north edge
2         decode and claim of the map ports
3 to 6    four reads from each map macro
4 to 7    read data registered, 16 bins a beat
5 to 11   top-four selection in two stages a beat, channel sum
12 to 13  notch threshold compare, backoff from the peak
14        command register at the ``agc_*`` pins
========  =======================================================

This uses 14 of the 24 cycles and leaves 10 for stages that placement may show are
needed. The bound holds when the planner and the command register are free. A select
that is served gives one command, which has no data (see the interface document,
Command) when the core configuration is not valid, when the clear is running, when
the band of the select differs from the map band or the map band is not valid, or
when the channel is not measured. Selects that meet a waiting command or another
select are handled as the interface document, Requests that meet, lists.

``agc_ready`` is the one input that is not registered at its pin, because a
registered ready gives the command logic last cycle's value, which drops a command
or sends it twice. It drives the hold enables of the command register (``agc_valid``
and 64 data bits) directly, within the 491 ps that remain of the period after 420 ps
outside and 30 ps of uncertainty. The command register therefore sits at the west
pins next to the planner.

Clocks, resets and modes
------------------------

``clk_core`` (941.18 ps) clocks everything except the APB registers and their ends
of the crossings, which run on ``clk_apb`` (5 ns). Mode ``func`` (``scan_en`` = 0)
uses these periods, and mode ``shift`` (``scan_en`` = 1) runs both clock ports at
10 ns (100 MHz).

The resets ``rst_core_n`` and ``rst_apb_n`` are active low and asynchronous at the
ports. Each is synchronized in its own domain by two flops and used synchronously,
because no ASAP7 scan flop has an asynchronous reset. The minimum length of each
reset is the largest of the terms below.

================================  ================  ================
term                              ``clk_core``      ``clk_apb``
================================  ================  ================
synchronizer depth                2 cycles          2 cycles
clock-gate latency                1 cycle           none
two gated edges                   2 cycles          2 cycles
sum in the domain                 5 cycles, 4.7 ns  4 cycles, 20 ns
three cycles of the slower clock  15 ns             15 ns
handshake round trip              17.8 ns           17.8 ns
================================  ================  ================

The synchronizer flops hold random values at power-up and must fill with the reset
value. Each root enable is formed from registers, the synchronized reset among them,
so forcing it on costs one core cycle, and the APB domain has no root gate. Two gated edges are counted because
the RTL puts a leaf behind a root gate and an enable gate in series. The merged gates
of the clock tree pass the same edges, so the count is unchanged. Three cycles of the
slower clock let the other domain sample the reset state at least twice at any
phase. The round trip is three cycles of each clock (one of phase and two of
synchronizer), 15 ns + 2.8 ns. Rounded up, each reset must be held low for at least
20 ns, which is four APB cycles.

Configuration crosses from APB to core, and status and indirect-access data cross
back, through toggle handshakes with the data held stable. The synchronized reset of
each domain is also synchronized into the other domain, where it clears that end of
the handshakes, and the reset state is returned through a second synchronizer. Each
end of a handshake stays in reset until the reset state of the other domain has
returned through the synchronizers, so the two ends leave reset with their toggles
equal and nothing in flight. A reset of the minimum length covers this round trip,
so an access in the first cycle after release finds both ends ready. An APB access
to a core-domain target while the core is in reset completes with ``apb_pslverr``.

The APB registers hold the configuration, and the core keeps a copy. After either
reset, the APB domain sends the whole configuration to the core before a scan start
or a select uses it, and ``STATUS`` shows the configuration valid once it has
arrived. Until then, scan starts are refused and counted and selects return a
command with no data. A write to a configuration register sends the whole
configuration again. A scan keeps the averaging weight, spur threshold and age limit
that the core held when its capture ended, so a configuration that arrives later
applies from the next scan. The planner uses the copy held when it takes up the
select: in cycle 2 of the command path, or in the cycle after the take for a select
that waited. The effect of each reset at the ports and in the registers is listed in
the interface document, Resets.

Scan is full. Flops are mapped without ``DFFHQx4`` and swapped for ``SDFH`` cells by
an odb script, because ``scan_replace`` crashes on ASAP7. Chains are stitched by
placement within one clock domain each and are inverted by the ``SDFH`` QN output.
All clock gates are ICGs with their test enable on ``scan_en``. The scan ports stand
in the RTL with their outputs tied low.

Clock structure
---------------

Ten root gates divide ``clk_core``: one for capture, one for each chain tile
covering its butterfly unit and four macros, one for the fold, spur tracker and map
store, one for the planner, one for the twiddle macro, one for the sequencer and one
for the core end of the APB registers. The flops listed under Power are not gated,
and the enables of the sequencer and register gates are given there. Each of the
other eight root enables is held on by the synchronized reset, so gated flops see
their synchronous reset, and by a pending indirect access to a macro behind the
gate, so APB can load the twiddle table and read any macro while the block is idle.
Such an enable also stays on for three cycles after the last cycle in which its
units have work, so that they clear their last valid flags before the clock stops.
An indirect access from idle ends two cycles after its macro access, so the macro
then receives exactly five more clock edges.

Synthesis adds an enable gate for each register with a load enable, 100 in all, each
behind one of the root gates. The clock-tree stage merges every such gate with its
root gate. The enable gate then takes the ungated clock, and its enable becomes the
AND of the root enable and its own, formed by an ``AND2x2`` placed beside it. Both
gates hold their test enable on ``scan_en``. Since (root or ``scan_en``) and (own or
``scan_en``) equals (root and own) or ``scan_en``, the merged gate passes exactly the
rising edges that the two gates in series passed, and every leaf sits behind one
gate. The ungated tree above the merged gates runs while the block is idle, and the
idle power figure includes it.

Each gate, a root gate or a merged one, is copied once for each quarter of the core
that holds at least a tenth of its loads, and then once for each cluster of at most
128 flops within 60 µm. A gate drives at most four leaf buffers and is copied for
each further set of four. Every copy has the enables of its original and stands at
the centroid of the flops that it gates. Below each copy, a register is split in
halves until each part has at most 32 flops within a half-perimeter of 36 µm, and
each part gets one ``BUFx16f`` at its centroid. A part of at most 12 flops within
15 µm is driven by its gate. The ungated flops listed under Power hang on one buffer
for each quarter that holds eight of them or more.

The tree builder makes one tree from the ``clk_core`` port to the clock pins of all
gate copies and ungated taps, with buffers at most 60 µm apart and every path
through the same number of levels. Its buffers run while the block is idle, so each
is sized down, from the port downwards, as far as the slew at its output pin stays
within 55 ps at the slow corner (70 ps below the ungated taps) and the latest flop below it stays at
or before the latest flop of the clock as balanced. A buffer on the clock path of a
flop that then lies past that latest arrival is sized up again. The block has no
trunk of its own.
The 60 µm spacing holds along a branch, but a second-level net of the builder still
reaches loads up to 86 µm from its driver, so the leaf-level buffers of the tree see
up to 110 ps of slew at their inputs at the slow corner (design review T14). The
specification's limit on clock slew applies at the flops' clock pins at the typical
corner. The trunk of four ``INVx13`` inverters used up to run 18 took 138 ps to reach the quarters and
left the root gates 45 ps apart.

Branches that arrive early are delayed by buffers. The walk starts at the port. A
node whose whole fan-out lies inside the skew window is left alone. A node with early
flops takes a buffer after its output when its latest flop then stays 30 ps short of
the latest flop of the clock, and otherwise the walk goes on to the nodes that it
drives. Routing moved whole branches by up to 33 ps against each other in runs 13 to
18, so no balancing buffer sits on a path to a flop within that drift of the latest
one, and the insertion delay is set by the tree before balancing. Each SRAM clock pin
has a copy of its gate of its own, 10 µm beside the pin, with the gate's clock and
enables, and a buffer between that copy and the pin. The builder's tree reaches the
copy as it reaches the other gates, so a macro passes as many levels as a flop
behind a gate and its leaf buffer.

The chip's clock tree must drive each clock port from a buffer beside it, at least
as strong as the ``BUFx8`` SLVT clock buffer that the constraints assume there. The
sign-off allows no stronger driver at a port. The ``BUFx2`` of the data ports, which
runs 1 to 18 also assumed at the clock ports, took 41.9 ps to drive the first stage.

Insertion delay must stay within 350 ps and skew across flops and SRAM clock pins
within 80 ps, in both modes at both corners. Both are read from the late arrival of
the rising edge at each clock pin, with the late derate of 5%. Sign-off times every
path with that derate, and integration must budget the latest clock that the block
can present. The early arrival is reported beside it. It is 0.82 of the late one on
run 18's routed database and 0.85 on run 19's tree trial, rather than 0.95/1.05,
because OpenSTA takes the low end of each input pin's capacitance range in early
analysis, so the early slews and delays are smaller at every stage.

The budget at the slow corner is given by segment below, for the latest gated flop
and the latest ungated one. The tree-stage figures come from placement parasitics
with clock wires at the resistance of M5, which read above extraction after routing
(run 18: 446.0 ps at the tree stage and 424.3 ps at sign-off, run 19: 299.4 ps and
277.9 ps, run 20 with the sized tree: 294.1 ps and 290.2 ps). The margin covers the routing drift of up to 33 ps between branches and
the change that repair and legalization bring.

=====================================  ======  ==========  ==========  ==========
segment                                budget  gated       ungated     run 18
=====================================  ======  ==========  ==========  ==========
port to the builder's first buffer         65  66.8        66.8        41.9
tree to the gate or tap                   155  145.4       145.2       208.3
gate or tap and the tree below it          85  81.9        77.1        109.4
balancing on the path                       0  0           0           62.0
margin                                     45
total                                     350  294.1       289.1       421.6
=====================================  ======  ==========  ==========  ==========

The gated and ungated columns are the latest flops of trial y on the repaired
tree-stage database (``u_capture_window/capture_data[251]_reg`` behind a copy of the
capture gate, and ``fe_data_pin[88]_reg`` below the first free tap). The first
segment there runs 1.8 ps over its budget, since the builder's root buffer is sized
down to ``BUFx10`` for idle power, and the tree segment stays 9.6 ps inside its own.
The run 18 column is the path to ``u_spur_tracker/pair_code[0]_reg`` behind the
enable gate ``u_spur_tracker/_6457_``, read from run 18's final database with its
SPEF. There the first segment ends at the pin inverter's input, the tree holds the
trunk and the builder's three levels, and the gate segment holds the root gate, the
enable gate and the leaf. The clock report's latest flop of run 18 (424.3 ps) sits
behind ``u_gate_fold/u_icg_q3``.

The balancing holds the flops within 74 ps of the latest one at the slow corner. The
SRAM clock pins are joined after the balancing and must lie inside the same window.
Each macro buffer is aimed 25 ps ahead of the mean flop arrival and takes up to
three more buffers when it lands more than 15 ps early. In run 19, where a macro's
buffer hung on the output of the gate copy that also drove its flops' leaf buffers,
the macros landed 22 to 60 ps after that aim (design review T9), and in trial v,
with the tree above the gates sized, up to 15.6 ps after the latest flop. With a gate copy of their
own they land 7 to 28 ps after the aim and inside the flops' window (trial y after
repair: 250.7 to 271.4 ps against flops of 235.6 to 294.1 ps), so none takes a delay
buffer. Hold
at the macro inputs, which need 50 ps, is met by hold buffers instead of a lead.
Routing moves the branches apart again, so after routing
the early branches are lifted by taking cells on their clock paths to slower
threshold-voltage flavours until the spread at the slow corner is within 76 ps. The flavours share footprint and pins, so no
wire changes. Shift mode uses the same tree, since the
test enables only hold the gates open. OpenSTA passes no rising edge through an ICG
whose test enable is held at 1, so shift-mode timing with the kit's libraries leaves
the gated flops unclocked. The clock report reads shift mode with a copy of the
sequential library in which the gate's arc has no condition (design review T17). Hold buffers must stay under 10% of the
standard-cell area.

Power
-----

With scans stopped and APB quiet, the standard-cell power must stay at or below 15%
of full load. All root enables are then low, so every gate is closed, and the clock
reaches only the port's tree up to the clock pins of the gates, the buffers of the
ungated flops and the APB domain. These flops of ``clk_core`` stay clocked:

=============================  =====  ==========================================
flops                          count  reason
=============================  =====  ==========================================
pin registers                  108    sample and sideband inputs, registered at
                                      the pins in every cycle (synthesis removes
                                      the five reserved sideband bits)
synchronizers                  10     two stages for each of the four crossings
                                      into the core and two for the core reset
=============================  =====  ==========================================

The port's tree, the gates' clock pins, the tree of these flops and the flops
themselves run at the full clock rate in idle. In trial y that is 92 buffers of the
builder and the balancing above 341 gate clock pins, and 20 buffers below the two
taps of the 118 ungated flops, against 18 root-gate clock pins on the trunk of run
18. Each of these buffers is sized down as the Clock structure section describes
(72 of the 92 end as ``BUFx4f``), since the builder's ``BUFx12f`` and ``BUFx16f``
drew most of the idle standard-cell power in run 19 (17.42% of the workload's).
Most of the remaining power is
leakage, so SLVT cells (at most 25% of cells) are used only on paths that need
them. The ratio is taken from the scan and idle intervals of the workload run.

The sequencer (339 flops) and the core end of the APB registers (233 flops: the
configuration copy, the indirect-access engine and the core ends of the handshakes
and event toggles) have a root gate each. Each enable is the OR of the terms listed
below. Each term is a condition under which some flop behind the gate can take a
new value at the next edge, so with the enable low every flop there keeps its
value, in any state and for any inputs. The terms are read from registers in the
cycle before that edge, as the flops' own next states are, so a gated flop changes
at the same edge as on the free clock and no function moves by a cycle. A select
therefore reaches the sequencer in the cycle after the pin register takes it, and
the command latency is unchanged.

The terms of ``enable_sequencer`` are:

==================  ==============================================================
term                condition, and the flops that it serves
==================  ==============================================================
reset               ``rst``, for the reset of every flop
sideband command    operation 1, 2 or 3 in the sideband pin register, for the
                    decode flops and the command fields
decoded command     ``start_command``, ``abort_command`` or ``select_valid``,
                    which fall back to 0
phase               ``phase`` other than idle, for the phase control, ``fft_cycles``
                    and the transform cycle counters
clear after reset   ``clear_after_reset``, for the clear sweep after reset
owed clear          ``clear_owed``, for the clear and band change that a dropped
                    scan start owes
pulses              any of the ten one-cycle pulses of the sequencer, which fall
                    back to 0 and are counted
linger              any linger count other than 0, which counts down
unit busy           ``access_busy``, ``clear_busy`` or ``planner_busy``, whose
                    demand reloads a linger count
planner events      ``command_issued`` or ``select_superseded``, for
                    ``select_count`` and ``superseded_count``
==================  ==============================================================

The terms of ``enable_registers`` are:

==================  ==============================================================
term                condition, and the flops that it serves
==================  ==============================================================
link reset          ``link_rst_core`` (the core reset, the core reset hold and
                    echo, and the APB reset in the core), for every reset, for
                    the core reset hold and for the configuration valid flag,
                    which the APB reset clears
handshake           a synchronized request toggle, of configuration or of access,
                    that differs from its seen flop, for the seen flops, the
                    configuration copy and acknowledge, and a new access
engine              ``engine_state`` other than idle, or a bit of ``mem_request``
                    set, for the engine and its response and acknowledge
events              an event pulse from the sequencer, a waiting event or an event
                    spacing count other than 0, for the event flags, toggles and
                    spacing counts
==================  ==============================================================

The toggle comparisons are taken before the link reset masks them, because the seen
flops follow their synchronizers during a reset too. The APB domain and the
synchronizers stay on their free clocks, so a handshake toggle that arrives while
the core end is stopped is registered and opens the gate for the next edge. Both
enables feed a root gate whose clock pin sits early in the tree, so they are kept to
ORs of registers, with only the sideband decode and the two toggle comparisons in
front, and never use the sequencer's next-state logic.

The exactness is proved for each module by an equivalence check against a copy in
which the flops behind the gate take its enable as a clock enable. The check assumes
the two copies equal in one cycle, from any state, and proves them equal in the
next, so it covers every flop without a list to keep. Leaving out any single term
makes it fail.

The static IR drop must stay within 3% on each rail, 19 mV at 0.63 V. The macros
alone draw 20 x 3 + 1.5 + 0.5 = 62 mW at full load, about 1.6 W/mm² over the core,
and at that density the M8 and M9 straps of the chip drop 1.3 to 2.7% on their own
from 50 µm bumps. The block therefore draws the M8 and M9 straps of the chip grid
over its area at the chip pitch and is fed at an assumed bump array for each rail,
stated in the integration notes, so the 3% covers the whole path from the bumps to
the cells. Each macro is charged with at least its full-load power. The block grid
has M1 and M2 rails, M5 straps that also cross the M4 supply pins of the macros, and
M6 and M7 straps. Signals route on M1 to M7.

Floorplan
---------

The macros take 20 x 16.72 x 42 + 8.36 x 42 + 14.63 x 6 = 14,484 µm². At about
0.13 µm² a cell, 50,000 cells take about 6,500 µm². At 54% starting utilization
these 20,984 µm² need a core of about 38,900 µm² (for example 215 by 181 µm, an
aspect ratio of 1.19). The scan swap (0.073 µm² a flop, about 550 µm²) and the taps
(about 250 µm²) would raise the utilization on that core to 56%. The outline frozen
at RTL freeze is therefore sized from the area after the scan swap and taps on a
trial floorplan, about 40,300 µm² with these figures (for example 219 by 184 µm).

The synthesized design is about twice the estimate: 102,805 cells and 13,277 µm²
(the runs record gives the count by unit). With 973 µm² of scan-swap growth and
255 µm² of taps, 54% starting utilization needs a core of 252.7 by 212.8 µm
(53,770 µm², aspect ratio 1.19), which the floorplan script computes from the
synthesized area.

Macros keep R0 or MY orientation, so that their pins face a channel. The 16 sample
macros form four chain tiles in a 2 by 2 group east of centre. In each tile, two
columns of two macros face each other across a channel that holds the butterfly
unit of the chain. A butterfly unit with its bank multiplexers places to about
1,800 µm², so the channel is 34 µm wide (2,860 µm² beside the 84 µm column pair),
which makes a tile 67.4 by 84 µm. At the plan's first 20 µm the unit spread over
143 µm and missed timing. The four tiles abut in y and stand against the south and
east core edges, with a street for the twiddle macro between the tile columns. The twiddle macro
sits at the centre of the group, within about 60 µm of each unit. The four map
macros form a tile of the same kind in the north-west, with the fold and the planner
in a channel of about 40 µm sized from their placed area, and the spur table beside
it. Capture sits along the south part of the west edge at the ``fe_*`` pins, and the
APB block below the ``apb_*`` pins.

=====  ====  ===================================================================
edge   pins  contents
=====  ====  ===================================================================
west   163   ``agc_*`` (66) next to the planner, ``fe_*`` (97) at capture, M4
north  103   ``mac_sb`` (16) at the west end, ``apb_*`` (83), clocks and resets
             (4) at the middle, M5
south  17    ``scan_*``, M5
=====  ====  ===================================================================

At four M4 tracks apart, the 163 west pins take about 31 µm of the edge.

Timing budgets
--------------

Setup uncertainty is 30 ps and hold uncertainty 8 ps, and sign-off adds 5% OCV at
the slow and fast corners. Inputs but ``agc_ready`` and all outputs are registered
at their pins.

============================  =======  =======  ==========================================
interface                     outside  inside   path inside
============================  =======  =======  ==========================================
``fe_*``                      380 ps   531 ps   pin to input register
``agc_valid``, ``agc_data``   420 ps   491 ps   command register to pin
``agc_ready``                 420 ps   491 ps   pin to the 65 hold enables
``mac_sb``                    510 ps   401 ps   pin to sideband register
``apb_*``                     2.5 ns   2.47 ns  pin to register, register to pin
============================  =======  =======  ==========================================

The inside budget is the period less the outside delay and the setup uncertainty,
counted from the clock at the port. An output register loses the insertion delay of
its clock from this budget, so the output registers are placed at their pins. The
minimum outside delay is 0 ps, so each of the 161 input bits that reach a register
(``agc_ready`` included) must be delayed inside by at least the insertion delay of
that register plus 8 ps. This is the main use of the hold-buffer budget.

The macro views are characterized at the typical corner only. Their arcs are derated
by 10%, later at the slow corner and earlier at the fast corner, which makes the
read 240 ps at the slow corner. A macro-to-register path then keeps about 670 ps for
the 64-bit bank multiplexer, the wire across the tile channel and the register
setup, plus the early arrival of the SRAM clock. Figures that rest on these views
are marked as estimates. Crossings between ``clk_core`` and ``clk_apb`` are limited
to 941 ps of data path by a max-delay constraint, because the handshake holds the
data stable for longer than the toggle takes through the synchronizer.

Verification
------------

The reference model in ``model/`` computes each result of the interface document bit
for bit, and ``model/test_model.py`` checks it. The self-checking top-level
testbench (``+test=NAME``) compares commands, maps, spur entries and counters with
the model. In each run it asserts that the valid/ready rule holds and that no output
offers a transfer during a reset or in the first cycle after it, and the macro models
fail the run if a macro sees two accesses within one core period at its pins. Two
requests that the RTL merges ahead of a macro never reach its pins as two accesses,
so such a collision is found by the data checks of each run and by the bank-map
check. No port shows when a root gate closes, so the macro
models count the clock edges that follow each access, and the testbench checks the
five edges after every indirect access from idle to a sample, map or twiddle macro.

================  ==============================================================
run               checks
================  ==============================================================
``workload``      back-to-back scans with tones and noise, ``FIGURE fft_cycles``,
                  ``FIGURE cmd_latency_cycles``, activity for power
``resets``        each reset alone and both, 20 ns long, from random states, in
                  each cycle of a crossing transfer, then an access at once
``collisions``    the cases of the interface document, Requests that meet
``memories``      twiddle table loaded from idle, each kind of macro read back
``backpressure``  random ``agc_ready``, no lost or repeated command
``levels``        interferers from −60 to −3 dBFS over a noise floor
``dc_offset``     a DC offset on each chain gives no spur or notch near DC
``halves``        a tone in each half lands in the right channel and bin
``fullscale``     a full-scale tone through the window centre and stage 9
``band_change``   clear on a band change, select in the old band
``average``       first fold after a clear, settling of a constant floor
================  ==============================================================

``tests/bank_map_check`` is seen to fail on an odd L. Further scripts run a scan
shift simulation through each chain and a four-state reset simulation in Icarus, and
measure utilization, aspect ratio, pin sides, macro orientation, SLVT share, skew,
insertion, hold-buffer share and idle power ratio. Sign-off is the ``signoff``
command, configured in ``signoff/interference_scanner.toml`` with the targets of
this specification, which also runs the testbench on the netlists. CI runs its lock,
design and bench stages and the flow through global placement, and ``make signoff``
runs the whole flow from a clean checkout.
