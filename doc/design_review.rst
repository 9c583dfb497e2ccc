Design review
=============

The plan was reviewed twice before design work, and each finding below was
shown with a failing case and fixed in the plan without easing a requirement
(R1 to R14 from the first review, S1 to S5 from the second).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 16 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With ``agc_ready`` registered, the command logic acts on the ready of
       the previous cycle. A ready that falls while a command is offered loses
       the command, and a ready that rises for two cycles lets the AGC take it
       twice.
     - high
     - ``agc_ready`` alone is not registered and drives the hold logic of the
       command register at the ``agc_*`` pins (491 ps budget).
     - ``+test=backpressure``, gate-level bench runs of sign-off
     - bench run passes; gate-level runs not yet made
   * - R2
     - Twiddle writes are refused during a scan, but in idle all root gates
       were closed, so a table write reached the macro with no clock edge and
       was lost or left ``apb_pready`` low. Indirect reads of any macro failed
       the same way.
     - high
     - A pending indirect access holds the root enable of its macro on.
     - ``+test=memories``
     - bench run passes
   * - R3
     - A root enable that powered up at 0 gave its flops no edge during the
       synchronous reset, and about one start in four left ``agc_valid`` at 1
       with random data. Four-state simulation hides this, because an X enable
       makes an X edge that loads the reset.
     - high
     - The synchronized reset holds each root enable on, and the minimum reset
       length covers synchronizer depth, gate latency and two gated edges.
     - ``+test=resets``, four-state reset simulation, gate-level runs from
       random states in sign-off
     - bench run and four-state simulation pass; gate-level runs from random starts not yet made
   * - R4
     - A linear 16-bit map cannot hold a floor near 5 and an interferer near
       10^9 in re² + im². Either the floor reads 0 or interferers above about
       −19 dBFS all read 65,535, so ranking and backoff fail.
     - high
     - The fold converts power to a 16-bit log2 code (6.10) before averaging.
     - ``+test=levels``
     - model test and bench run pass
   * - R5
     - A parity bank map is free of conflicts only for an even read-to-write
       distance L. With L = 7 and the map w[1:0], word 512 is written in cycle
       8 while word 4 is read from the same macro.
     - medium
     - L is fixed, even and padded with registers, and the map is chosen for
       it.
     - ``tests/bank_map_check`` (seen to fail on an odd L), the macro models'
       check of one access a cycle, and the map and spur checks of every bench
       run
     - bank-map check passes at L = 12 and fails at 9 and 11. The macro check
       passes in the twelve runs of ``signoff run --only bench`` and failed on
       an extra clock edge within a cycle at each kind of macro. A read and a
       write that meet at one sample macro reach its pins as a single write,
       so only the data checks see them. With the map w[1:0] in a copy of the
       RTL they met in all four chains, and ``+test=levels`` and
       ``+test=workload`` failed on the spur entries.
   * - R6
     - With 8 butterfly units a chain needs two reads and two writes a cycle,
       and no parity map serves that at any depth from 1 to 32. With 3, 5, 6
       or 7 units the chains do not split evenly and transform time does not
       scale.
     - medium
     - Only 2, 4 and 8 are built, and an 8-unit schedule gets its own bank map,
       checked exhaustively before its RTL.
     - sizing record of the first synthesis, ``tests/bank_map_check`` on an
       8-unit schedule
     - only 4 units built; sizing recorded in runs/
   * - R7
     - +1.0 has no Q1.15 code. A rounding loader wrote 0x8000 for cos at k = 0
       and 1, which made W^512 equal +j and turned half of stage 9 the wrong
       way, and the window wrapped to −1.0 for five centre samples.
     - medium
     - The table holds 0x7FFF there, k = 0, 256 and 512 need no table word, and
       the window is formed unsigned in 17 bits and clamped.
     - ``+test=fullscale``, ``model/test_model.py``
     - model test and bench run pass
   * - R8
     - A toggle handshake reset at one end falls out of phase. After an odd
       number of transfers, a core reset alone repeated the last APB access,
       held ``apb_pready`` low during the reset and raised a false
       ``apb_irq``.
     - medium
     - The reset of each domain also clears the far end of each handshake, and
       core-domain accesses during a core reset end with ``apb_pslverr``.
     - ``+test=resets``
     - bench run passes
   * - R9
     - The update map + ((p − map) >> w) truncates downwards. After a clear,
       with w = 4 and a constant p of 5, the map stays at 0, so the local floor
       reads 0 and each bin looks like a spur.
     - medium
     - The update rounds, map + round((p − map) / 2^w).
     - ``model/test_model.py``, ``+test=average``
     - model test and bench run pass
   * - R10
     - The window spreads the DC offset of each receiver into FFT bins 2,047, 0
       and 1. Bin 2,047 fell into bin 63 of the channel below, so a spur was
       reported at each scan and the planner spent a notch and backoff on it.
     - medium
     - FFT bins 2,047, 0 and 1 are left out of the fold, and the two map bins
       that lose them are scaled up.
     - ``+test=dc_offset``
     - model test and bench run pass
   * - R11
     - The bit-reversed wiring puts bins c and c + 1024 in one word. A fold that
       took them for neighbours added 0 Hz and −80 MHz into one map bin.
     - medium
     - The word layout is specified, and the fold runs one accumulator for each
       half of the spectrum.
     - ``+test=halves``
     - model test and bench run pass
   * - R12
     - Squaring 16 products a cycle in the fold plus the top-four selection
       need about 1,500 to 1,900 µm², but a 20 by 84 µm map channel offers
       1,680 µm² before pins, taps and repair.
     - medium
     - The butterfly units send power, and the map channel is sized from the
       placed area (about 40 µm).
     - placement run with the density and congestion of the map tile recorded
     - placement run recorded in runs/
   * - R13
     - An outline sized from the synthesized area misses the scan swap (about
       550 µm²) and the taps (about 250 µm²), so the starting utilization
       comes out near 56% after the outline is frozen.
     - medium
     - The outline is sized from the area after the scan swap and taps on a
       trial floorplan.
     - floorplan check of utilization on the placed design in CI
     - 53.92% on the final layout of run 8, with the outline fixed at RTL
       freeze
   * - R14
     - Feeding the block grid at ideal M7 crossings measures only the block
       share of the drop. At about 1.6 W/mm² the chip M8 and M9 from 50 µm
       bumps drop 1.3 to 2.7% alone, so a block at 2% sees 3.3 to 4.7%.
     - medium
     - The block draws the M8 and M9 straps of the chip over its area and is
       fed at an assumed bump array, so the 3% covers the whole path.
     - IR-drop check of ``make signoff`` with sources at the bump array
     - 2.25% with VDD and VSS each fed at 20 bump points 50 µm apart (run 8)
   * - S1
     - After a clear the log-domain average starts from 0. With the reset
       weight of 3, an interferer at code 30,000 reads 3,750 after one scan,
       under the notch threshold above its mean and far below the backoff
       reference, and backoff stays 0 for 12 scans.
     - high
     - The first fold of a channel after a clear stores the code directly, and
       each channel carries a measured mark.
     - ``+test=average``, ``model/test_model.py``
     - model test and bench run pass
   * - S2
     - The maps hold band 1 and the MAC selects channel 5 of band 2 before any
       band-2 scan. The planner answers with the notches and backoff measured
       for channel 5 of band 1.
     - high
     - The select band is compared with the map band, and a mismatch returns a
       command with no data.
     - ``+test=band_change``
     - model test and bench run pass
   * - S3
     - A core reset held for only three APB cycles ends before its reset state
       has reached the APB end and come back (17.8 ns). The cleared core end
       then sees the request toggle still set at the APB end and runs a stale
       indirect access.
     - medium
     - Each handshake end stays in reset until the reset state of the other
       domain has returned, and the minimum reset length (20 ns) covers that
       round trip.
     - ``+test=resets`` at 20 ns in each cycle of a crossing transfer
     - bench run passes
   * - S4
     - A core reset alone returns the core copy of the thresholds and weight to
       reset values while the APB registers still read what software wrote, so
       scans run with settings that software cannot see.
     - medium
     - The APB registers hold the configuration, and after either reset the
       whole configuration is sent again before a scan start or select uses
       it.
     - ``+test=resets``
     - bench run passes
   * - S5
     - A select that meets the first fold after a clear reads a channel in
       which some words are folded and the rest still hold 0, so the mean,
       notches and backoff come from part of the channel.
     - medium
     - A channel is marked measured only when its fold completes, and an
       unmeasured channel returns a command with no data.
     - ``+test=collisions``
     - bench run passes
   * - L1
     - The addition half floor((a + b + 1) / 2) of every stage adds a quarter
       of a code on average and piles up in the low bins. With noise at
       -60 dBFS, FFT bins 1,024 to 2,047 read 0.67 per bin and bins 0 to 1,023
       read 1.54, against 0.20 for exact arithmetic, and channel 8s + 4, bin 0
       stands about 2,000 codes (6 dB) above its channel mean. This is under
       the default 10 dB thresholds but takes part of their margin.
     - low
     - None yet. Rounding half to even would remove the bias, but the
       interface document fixes the present rounding and the model, cases
       and RTL follow it.
     - Map checks of the bench runs, which read the maps back from the RTL
       and match the model's bit for bit. In ``+test=halves`` channel 36,
       bin 0 reads 7,328 against a channel mean of 5,328. Over the 16 scans
       of the cases with only the noise floor at that bin the excess is
       1,576 to 2,455 codes. The per-bin figures compare the model with a
       floating-point FFT over 40 noise captures, a computation that is not
       a committed test.
     - open, listed in the README
   * - L2
     - After a reset of one domain, the event, wait-state and lost-event
       windows of the crossing were first stated too tightly in the interface
       document, and the testbench failed on four of them.
     - low
     - The windows are stated as measured: up to 14 APB cycles for the first
       core-domain access after an APB reset, and events within 16 core
       cycles of the fall of ``rst_apb_n`` may be lost.
     - ``+test=resets``
     - bench run passes
   * - L3
     - On the scan-swapped netlist every gate-level run of the testbench
       failed, each APB access taking one cycle more. The testbench writes
       the pins from class methods, and Verilator 5.046 does not re-evaluate
       the gates behind a pin after such a write, so the AND of
       ``apb_psel`` with the reset reached its register a clock late. The
       synthesized netlist hid this, because Verilator folded the gate into
       the register there.
     - medium
     - The testbench's input variables are marked public for Verilator,
       which re-evaluates the logic behind them. The RTL is unchanged.
     - gate-level runs of ``signoff run`` on the final netlist
     - 24 of 24 gate-level runs pass on the scan-swapped netlist
   * - L4
     - With bit 1 of its linger count inverted (mutant 7 of the sign-off
       draw), the root gate of the twiddle unit closed one cycle after the
       last work instead of three. No port shows this, because the unit
       clears its valid flags within that cycle, so every bench run passed.
     - low
     - The specification states the linger and the five clock edges that a
       macro receives after an indirect access from idle. The macro models
       count those edges, and the testbench checks them after every such
       access to a sample, map or twiddle macro.
     - every bench run (twiddle table load), ``+test=memories`` (read-back of
       every macro kind); the check failed on the mutant in every run and on
       an expected count of 6
     - caught by ``signoff run --only bench,mutants``, 29 of 30 and 19 of 20
   * - L5
     - Inverting bit 9 of the held upper result while the lower word is
       averaged (mutant 22) survives. The write of the upper word is granted
       no later than the cycle in which the read of the lower word is carried
       out, at least four cycles before the lower result and the inverted bit
       are registered, even when the planner holds the map port. The bit
       reaches only the write-data pins of a map macro during the reads that
       follow.
     - low
     - None. No port, stored word or stated behaviour changes, and a check of
       the data pins during a read would test the RTL, not the
       specification.
     - Traces of every map and spur-table access in four bench runs, with
       and without the mutant, differ only in the write data of reads (732
       of 8,108 accesses in ``+test=collisions``). The macro writes of all
       twelve runs match.
     - survives, within the bar of 26 of 30
   * - L6
     - Raising the candidate flag at every quarter instead of the last
       (mutant 95) could start a spur-table update with the offset of the
       previous channel. The entry of the next channel with that parity needs
       four map reads, which start only after the last read of the channel in
       between is carried out, so the offset has moved on first (by at least
       three cycles in the twelve runs) and no update changes.
     - low
     - None. No port or macro pin changes.
     - Traces of every map and spur-table access in four bench runs, with and
       without the mutant, match, as do the macro writes of all twelve runs.
     - survives, within the bar of 14 of 20
