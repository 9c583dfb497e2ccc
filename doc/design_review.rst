Design review
=============

The plan was reviewed twice before design work. Each finding of those reviews
was shown with a failing case and fixed in the plan without easing a
requirement (R1 to R14 from the first review, S1 to S5 from the second).

The L rows were found later, during design and verification: by testbench runs
that failed on the RTL or on a netlist, by mutants of the sign-off draw that
survived or were caught late, and for L1 by comparing the model with exact
arithmetic. L1, L5 and L6 are left as they are, for the reasons given. The T
rows come from the review of the specification's Clock structure section, in
which each case was worked through a trial of the clock-tree stage. T5 found no
fault. T2, T3, T4 and T6 are met in run 14, and T1 is met in run 20 and again in run 21,
the signed-off run. T7 to T13 come from a
second review of that section for the structure of run 19, and T14 to T17 from a
third, for the gate copies beside the SRAMs and the sized tree of trial y.

Each status names the run or check that gives it. The bench check is the bench
and mutants checks of run 14's sign-off, on the RTL of commit 3662fec (the
frozen RTL with the idle gates) with the testbench of commit 9a1058a. All 12
runs pass in it, and the mutant draws catch 29 of 30 and 19 of 20. The
gate-level runs are the gatesim check of the same sign-off, which ran each of
the 12 runs on the synthesized and on the final netlist from three random
start states and from all ones, and passed 24 of 24. Run 14's sign-off ended
``SIGNOFF PASS`` with 31 checks passed. The model tests are ``make
model-test``, which passes 27 of 27. Run 22 repeated the bench, mutants and
gatesim checks on the RTL of release 1.2 (commit da88d58) with the testbench
of commit 384a4ea: 12 of 12 runs, 29 of 30 and 19 of 20 mutants caught, and 24
of 24 gate-level runs.

Run 17, the later closing run, adds the ECO round to the flow on the same RTL
and testbench. Its sign-off repeated the bench, mutants and gatesim checks with
the same outcome (all 12 runs pass, 29 of 30 and 19 of 20 mutants caught with
the same two survivors, 24 of 24 gate-level runs) and ended ``SIGNOFF PASS``
with 30 checks passed; its own checks read the figures of run 14 that the rows
below name, but for the hold-buffer share (3.35% against 3.34%). The rows'
references to run 14 therefore stand. Run 18 repeated run 17 as one ``make
signoff`` from a clean checkout, with the same databases from scan stitching
on and the same sign-off and own-check figures.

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
     - passes in the bench check and in run 14's gate-level runs
   * - R2
     - Twiddle writes are refused during a scan, but in idle all root gates
       were closed, so a table write reached the macro with no clock edge and
       was lost or left ``apb_pready`` low. Indirect reads of any macro failed
       the same way.
     - high
     - A pending indirect access holds the root enable of its macro on.
     - ``+test=memories``
     - passes in the bench check and in run 14's gate-level runs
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
     - ``+test=resets`` passes in the bench check and in run 14's gate-level
       runs, which start from random states. The four-state simulation
       (``make check-reset-xcheck``) passes in run 14's own checks and fails on
       the lost-reset patch in the faults check of run 14's sign-off.
   * - R4
     - A linear 16-bit map cannot hold a floor near 5 and an interferer near
       10^9 in re² + im². Either the floor reads 0 or interferers above about
       −19 dBFS all read 65,535, so ranking and backoff fail.
     - high
     - The fold converts power to a 16-bit log2 code (6.10) before averaging.
     - ``+test=levels``
     - model tests, bench check and run 14's gate-level runs pass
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
     - The bank-map check (``make bank-map-check``) passes at L = 12 and fails
       at 9 and 11. The macro check passes in the twelve runs of the bench
       check and failed on an extra clock edge within a cycle at each kind of
       macro, and it held in run 14's gate-level runs. A read and a write that
       meet at one sample macro reach its pins as a single write, so only the
       data checks see them. With the map w[1:0] in a copy of the RTL they met
       in all four chains, and ``+test=levels`` and ``+test=workload`` failed
       on the spur entries.
   * - R6
     - With 8 butterfly units a chain needs two reads and two writes a cycle,
       and no parity map serves that at any depth from 1 to 32. With 3, 5, 6
       or 7 units the chains do not split evenly and transform time does not
       scale.
     - medium
     - Only 2, 4 and 8 are built, and an 8-unit schedule gets its own bank map,
       checked exhaustively before its RTL.
     - sizing record of the first synthesis. ``tests/bank_map_check`` has no
       8-unit schedule, since it checks only the 4-unit schedule of the RTL.
     - only 4 units built, as the record of runs 1 and 2 gives. No 8-unit map
       has been checked.
   * - R7
     - +1.0 has no Q1.15 code. A rounding loader wrote 0x8000 for cos at k = 0
       and 1, which made W^512 equal +j and turned half of stage 9 the wrong
       way, and the window wrapped to −1.0 for five centre samples.
     - medium
     - The table holds 0x7FFF there, k = 0, 256 and 512 need no table word, and
       the window is formed unsigned in 17 bits and clamped.
     - ``+test=fullscale``, ``model/test_model.py``
     - model tests, bench check and run 14's gate-level runs pass
   * - R8
     - A toggle handshake reset at one end falls out of phase. After an odd
       number of transfers, a core reset alone repeated the last APB access,
       held ``apb_pready`` low during the reset and raised a false
       ``apb_irq``.
     - medium
     - The reset of each domain also clears the far end of each handshake, and
       core-domain accesses during a core reset end with ``apb_pslverr``.
     - ``+test=resets``
     - passes in the bench check and in run 14's gate-level runs
   * - R9
     - The update map + ((p − map) >> w) truncates downwards. After a clear,
       with w = 4 and a constant p of 5, the map stays at 0, so the local floor
       reads 0 and each bin looks like a spur.
     - medium
     - The update rounds, map + round((p − map) / 2^w).
     - ``model/test_model.py``, ``+test=average``
     - model tests, bench check and run 14's gate-level runs pass
   * - R10
     - The window spreads the DC offset of each receiver into FFT bins 2,047, 0
       and 1. Bin 2,047 fell into bin 63 of the channel below, so a spur was
       reported at each scan and the planner spent a notch and backoff on it.
     - medium
     - FFT bins 2,047, 0 and 1 are left out of the fold, and the two map bins
       that lose them are scaled up.
     - ``+test=memories``, which runs the ``dc_offset`` case and checks that no
       spur or notch lands at DC, and ``test_r10_dc_offset`` of
       ``model/test_model.py``. There is no ``+test=dc_offset`` run.
     - model tests, bench check and run 14's gate-level runs pass
   * - R11
     - The bit-reversed wiring puts bins c and c + 1024 in one word. A fold that
       took them for neighbours added 0 Hz and −80 MHz into one map bin.
     - medium
     - The word layout is specified, and the fold runs one accumulator for each
       half of the spectrum.
     - ``+test=halves``
     - model tests, bench check and run 14's gate-level runs pass
   * - R12
     - Squaring 16 products a cycle in the fold plus the top-four selection
       need about 1,500 to 1,900 µm², but a 20 by 84 µm map channel offers
       1,680 µm² before pins, taps and repair.
     - medium
     - The butterfly units send power, and the map channel is sized from the
       placed area (about 40 µm).
     - placement run with the density and congestion of the map tile recorded
     - not checked. No record in runs/ gives the density or congestion of the
       map tile. The floorplan check prints each channel's share of cells but
       is not recorded, and runs 3 to 8 give only the overflow of the whole
       design (0).
   * - R13
     - An outline sized from the synthesized area misses the scan swap (about
       550 µm²) and the taps (about 250 µm²), so the starting utilization
       comes out near 56% after the outline is frozen.
     - medium
     - The outline is sized from the area after the scan swap and taps on a
       trial floorplan.
     - floorplan check of utilization on the placed design in CI
     - 54.10% on the final layout of run 14 (``make check-layout``), with the
       outline fixed at RTL freeze (53.92% in run 8). The floorplan check
       passed in the CI run recorded with run 8 (commit 6b103e3).
   * - R14
     - Feeding the block grid at ideal M7 crossings measures only the block
       share of the drop. At about 1.6 W/mm² the chip M8 and M9 from 50 µm
       bumps drop 1.3 to 2.7% alone, so a block at 2% sees 3.3 to 4.7%.
     - medium
     - The block draws the M8 and M9 straps of the chip over its area and is
       fed at an assumed bump array, so the 3% covers the whole path.
     - IR-drop check of ``make signoff`` with sources at the bump array
     - 2.25% on VSS and 1.66% on VDD in the ir check of run 8's sign-off, each
       rail fed at 20 bump points 50 µm apart. With every SRAM charged its
       specification power and each bump taken as its pad,
       the ir check of run 14's full sign-off reads 2.65% on VSS and 1.20% on
       VDD.
   * - S1
     - After a clear the log-domain average starts from 0. With the reset
       weight of 3, an interferer at code 30,000 reads 3,750 after one scan,
       under the notch threshold above its mean and far below the backoff
       reference, and backoff stays 0 for 12 scans.
     - high
     - The first fold of a channel after a clear stores the code directly, and
       each channel carries a measured mark.
     - ``+test=average``, ``model/test_model.py``
     - model tests, bench check and run 14's gate-level runs pass
   * - S2
     - The maps hold band 1 and the MAC selects channel 5 of band 2 before any
       band-2 scan. The planner answers with the notches and backoff measured
       for channel 5 of band 1.
     - high
     - The select band is compared with the map band, and a mismatch returns a
       command with no data.
     - ``+test=band_change``
     - model tests, bench check and run 14's gate-level runs pass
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
     - passes in the bench check and in run 14's gate-level runs
   * - S4
     - A core reset alone returns the core copy of the thresholds and weight to
       reset values while the APB registers still read what software wrote, so
       scans run with settings that software cannot see.
     - medium
     - The APB registers hold the configuration. After either reset the core
       copy is not valid from the cycle in which the core sees the reset
       until the whole configuration has been sent again, and meanwhile scan
       starts are refused and selects get a command with no data.
     - ``+test=resets``
     - passes for either reset alone in run 22's bench and gatesim checks
       (the APB reset alone with probes 30 to 41 core cycles after its fall)
   * - S5
     - A select that meets the first fold after a clear reads a channel in
       which some words are folded and the rest still hold 0, so the mean,
       notches and backoff come from part of the channel.
     - medium
     - A channel is marked measured only when its fold completes, and an
       unmeasured channel returns a command with no data.
     - ``+test=collisions``
     - passes in the bench check and in run 14's gate-level runs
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
     - open, listed in the README. The map checks pass bit for bit in the bench
       check.
   * - L2
     - After a reset of one domain, the event, wait-state and lost-event
       windows of the crossing were first stated too tightly in the interface
       document, and the testbench failed on four of them.
     - low
     - The windows are stated as measured: up to 14 APB cycles for the first
       core-domain access after an APB reset, and events within 16 core
       cycles of the fall of ``rst_apb_n`` may be lost.
     - ``+test=resets``
     - passes in the bench check and in run 14's gate-level runs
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
     - 24 of 24 gate-level runs pass in run 14's sign-off, the twelve on the
       final scan-swapped netlist among them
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
     - caught in the bench check (29 of 30 and 19 of 20). The edge count
       holds in run 14's gate-level runs.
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
     - survives in the bench check, within the bar of 26 of 30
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
     - survives in the bench check, within the bar of 14 of 20. Run 14's
       draw numbers it 96.
   * - T1
     - Insertion at the slow corner does not fit 350 ps, and the port and trunk
       overrun their segments of the budget by themselves. In the tree-only
       trial of the present clock-tree stage on an earlier placement (placement
       parasitics, before repair) the latest flop, in the power fold, arrives
       at 375.5 ps, and at 380.7 ps once the macros are joined. Its path spends
       42.5 ps from the port to the pin inverter (budget 25), 135.8 ps from
       there to the root gate (budget 115), 39.2 ps in the root gate (35), 83.6
       ps in three tree buffers above the enable gate (50), 37.5 ps in the
       enable gate (30) and 36.9 ps in the leaf buffer and its wire (60). The
       42.5 ps is the ``BUFx2`` that the constraints drive the port with,
       loaded by the ``INVx13`` (93 ps of slew), and it is the same in run 10.
       The trunk reaches the 16 root gates at 171.2 to 185.1 ps, so port and
       trunk take 31 to 45 ps more than their 140 ps, most or all of the 35 ps
       margin, even when every segment below the gates keeps to its budget. The
       balancing only adds delay. With the drop that run 8 saw from placement
       to routed extraction (413.4 to 393.1 ps) the trial would still read
       about 362 ps. The fast corner passes: 260.0 ps in the trial, about 270
       ps if it scales as in run 8.
     - high
     - The pin stage is sized to the port's drive, or the budget takes the port
       segment as measured. The trunk segment is budgeted from the trial (about
       129 to 143 ps) and the margin taken from the branches. A branch with an
       enable gate gets at most two tree buffers above it, or its enable gates
       hang on the root gate's net directly. The latest path must lose at least
       31 ps at the slow corner, plus what routing moves.
     - clock report of ``make signoff``, insertion at each mode and corner
     - met in run 20. ``make check-clock`` on run 14's final database read 424.3 ps
       at the slow corner and 308.1 ps at the fast corner. The trunk reaches
       the root gates at 176.3 to 221.8 ps (clock report of run 14), so the
       port and trunk still overrun their 140 ps, and the two root gates
       added for idle power load the trunk further. The skew pass of the
       swap stage (T2) lifts early branches only and leaves the latest flop
       where it was, and it brings the latest flops of the fold's quarter-3
       branch up to the same 424.3 ps as those of quarter 0. Run 13 read
       424.4 ps, run 12 411.4 ps and run 8 393.1 ps. Run 20 has the fifth structure (merged gates, no trunk, one
       tree from the port): ``make check-clock`` reads 290.2 ps at SS and
       188.3 ps at FF in both modes, with 59.6 ps at the port and first
       buffer, 143.8 ps in the builder's levels, 45.9 ps in the merged gate
       and 40.9 ps at the leaf (records of runs 19 and 20).
   * - T2
     - The skew window can overflow. The macros are aimed 25 ps ahead of the
       mean flop arrival, and the macro loop leaves a macro up to 15 ps ahead
       of its target, so flops and macros stay within 80 ps only while the mean
       lies at most 40 ps below the latest flop. Nothing holds it there, since
       the balancing lifts early branches only to the floor of the window. In
       the trial the mean lies 38.3 ps below the latest flop, at the midpoint
       of the spread (6,450 of 13,028 flops below it) and in the lower half at
       the fast corner (7,684). After the macros were joined the flops alone
       spread 76.2 ps, over the 74 ps window, and flops with macros 77.4 ps. A
       macro at the loop's limit would make 79.7 ps. The stage balances at the
       slow corner only, and run 8 read 83.6 ps at the fast corner after
       routing.
     - high
     - Aim the macros from the window instead of the mean: no earlier than the
       latest flop less 60 ps, accepted within 10 ps either way. The stage
       fails when flops and macros together spread over 74 ps after the join.
       The section drops the claim that the mean lies in the upper half and
       states the rule.
     - clock report of ``make signoff``, skew over flops and SRAM clock pins
     - met in run 14, by the skew pass of the swap stage rather than by the
       fix above. ``make check-clock`` on run 14's final database reads
       75.1 ps at the slow corner and 66.5 ps at the fast corner over flops
       and SRAM clock pins, in both modes. After routing, the pass takes the
       earliest pin, swaps the highest cell on its clock path whose loads all
       stay clear of the latest pin to the next slower threshold-voltage
       flavour, and repeats until the slow corner is within 76 ps. In run 14
       it made eight swaps on six root gates (``ICGx5`` from SLVT to LVT, two
       of them on to RVT). The flops
       set the spread, from 349.3 to 424.3 ps, with the macros at 350.2 to
       376.3 ps. The rule of aiming from the window was not made, and the
       clock-tree stage did not fail at 79.3 ps after the join. The lifted
       branches take hold margin from paths that end in them (T3). Run 13
       read 86.0 and 73.2 ps, run 12 75.5 and 59.5 ps, run 8 99.9 and
       83.6 ps.
   * - T3
     - The macro lead is taken against the mean of all flops, but each macro's
       own input registers (enable, write, address and data in its bank) sit in
       small bank branches near the floor of the window. In the trial 9 of the
       22 macros arrive after their earliest input register at the slow corner
       (chain 2, macro 0 at 328.0 ps against 312.6 ps). Timed on the trial's
       database before repair, hold at the macro inputs fails at 12 macros at
       the fast corner, worst -42.1 ps at chain 2, macro 0, and 392 of the
       1,558 timed input pins are under the stage's 10 ps margin. At the slow
       corner the same macro misses by 9.4 ps. With 50 ps of macro hold, 8 ps
       of uncertainty and about 31 ps of clock-to-QN at FF, a register that
       reaches a macro pin through wire alone needs a lead of about 27 ps over
       that register. The read side is sound. The read data is registered
       beside the macro, so the read paths keep at least 589.9 ps of setup
       slack at the slow corner, and the read registers arrive at most 56.5 ps
       after their macro (map 3), against at least 196 ps of read delay, so
       hold there is not at risk.
     - medium
     - Aim each macro at its own input registers (the earliest of them less 25
       ps, inside the window), or state that the macro inputs are hold-buffered
       and count them in the hold-buffer share. The section gives hold at the
       macro inputs as the reason for the lead, not setup on the read data. The
       Timing budgets section places the 64-bit bank multiplexer behind the
       read register, where the RTL has it.
     - hold at the macro inputs in sign-off, hold-buffer share
     - met by repair in run 14. Its sign-off passes hold at every endpoint in
       both modes, with paths at the macros as estimates, since their timing
       views are typical only. The worst slack is +1.39 ps at the slow
       corner, from a capture-window flop to a scan input in chain 0's
       butterfly unit, whose root gate the skew pass slowed, and +2.16 ps at
       the fast corner, between two flops of the capture window. The
       hold-buffer share is 3.34% (``make check-hold-buffers``). The macros
       are not aimed at their own input registers, so the macro inputs are
       hold-buffered, and the margin is thin.
   * - T4
     - The root gates are clocked at the end of the trunk (171.2 to 185.1 ps at
       the slow corner), while their enables start at ungated flops at the
       leaves of the free tree (up to 353.1 ps), so each root-enable path loses
       170 to 200 ps of the period, and the ``ICGx5`` needs 90.2 ps of setup
       there. The section on clocks, resets and modes calls the root enables
       registers, but ``gate_on`` is the OR of the reset, the demand and a
       nonzero linger count, decoded in the sequencer. Before repair, 15 of the
       16 root gates and copies miss enable setup in the trial, by 51.6 to
       313.4 ps. The worst path runs from the synchronized core reset through
       ten cells, three of them placement buffers, to ``u_gate_fold/u_icg_q3``,
       98.8 µm from the enable's driver, and that copy misses by 33 ps more
       than its original. Hold at every clock-gate enable keeps over 100 ps at
       the slow corner and 47.5 ps at the fast corner. The function holds: each
       copy takes the enable and test enable of its original, all copies latch
       within 14 ps of one another and so open in the same cycle, and every
       macro stays behind a copy of its own gate, so the linger and the five
       edges after an indirect access are unchanged.
     - medium
     - The Timing budgets section gives the root-enable paths their budget
       (about 540 ps of logic and wire from the register output at the slow
       corner, to copies up to 121 µm from the driver), and the section on
       clocks, resets and modes describes the enable as the RTL builds it. A
       registered enable would need the reset length and the five-edge rule
       restated.
     - setup at the gate enables after repair, gate-level bench runs (five
       edges after an indirect access)
     - met by repair in run 14. Its sign-off passes setup in both modes (+21.2
       ps at the slow corner) with every root enable timed, including those of
       the two idle gates, and its gate-level runs (24 of 24, with the macro
       models' edge count) pass on the final netlist. The section on clocks,
       resets and modes still calls the root enables registers.
   * - T5
     - Shift mode was checked on the trial's database with the shift
       constraints at the fast corner. Both clocks keep their own trees
       (``clk_apb`` 142.5 to 155.4 ps) and chains, and the gates are held open,
       so the tree and its insertion are those of the functional mode and T1
       applies to both. Before repair 16 scan inputs miss hold, worst -21.2 ps,
       and all 16 end at ungated flops of the sequencer and of the core end of
       the APB registers. No other scan input fails, including those between
       copies of one gate in different quarters.
     - low
     - None needed beyond hold repair. The section can name the free tree as
       the one place where shift hold needs buffers.
     - scan shift simulation, hold in shift mode in sign-off
     - no fault found in the trial. On run 14 ``make check-scan-shift``
       shifted 256 bits through each of the eight chains with none broken,
       and sign-off passed hold in shift mode (+1.39 ps at the slow corner
       and +2.16 ps at the fast corner). Run 8 gave the same result at
       +0.08 ps.
   * - T6
     - The ungated part of ``clk_core`` is as large as in run 8. In the trial
       it holds the 8 trunk inverters, 61 ``BUFx16f`` (the two taps and the
       free flops' trees), 4 ``BUFx12f`` that the balancing placed after the
       free taps, and the clock pins of the 16 root gates and copies, for 663
       flops. Run 8 had 76 ungated buffers for the same 663 flops and read
       18.2% of full load. With the root gates taken off the trunk and all data
       still, the trial draws 2.51 mW of standard-cell power at the typical
       corner (clock 1.47 mW, flops 0.91 mW), against 2.58 mW, which is 15% of
       run 8's full load. That leaves 0.07 mW for leakage of the repair cells
       (0.38 mW of leakage in run 8 against 0.17 mW here) and for the 97 sample
       pin registers, which load the front end's samples in every cycle, idle
       or not. The section also says that early branches are delayed only below
       the gates, and the balancing buffers on the free branches contradict it.
       The flop table lists 8 synchronizer flops and command inputs, but the
       trial holds 10 synchronizer flops and ``agc_ready`` is not registered.
     - high
     - Build the free nets with small buffers instead of ``BUFx16f``, keep
       balancing buffers off them, and clock the sample pin registers from the
       capture gate, opened a cycle ahead of the capture. The section names
       every cell that runs in idle, with the root gates, and the table is
       corrected.
     - idle power ratio of ``make signoff`` from the workload run
     - met in run 14. The free branches take ``BUFx4f`` where slew allows
       (commit bf60792), and the sequencer and the core end of the register
       block have idle gates (commit 3662fec), so 118 flops stay on the free
       clock. ``make check-idle-power`` reads 6.31% on run 14's final
       database (6.37% on run 13, 6.25% on run 12, 18.2% on run 8). The
       sample pin registers stay free-running and the balancing still adds
       buffers on free branches.
   * - T7
     - Second review of the Clock structure section, for the structure of run
       19 (merged enable gates, gates per cluster, one builder tree from the
       port, balancing short of the latest flop, BUFx8 at the clock ports).
       On the repaired tree-stage database of run 19's trial (placement
       parasitics, clock wires on M5), insertion is 299.4 ps at SS and
       214.6 ps at FF, skew 71.3 ps and 56.2 ps, with the same figures in
       shift mode. The segments add up to the budget's columns, but the
       ungated column's gate-or-tap segment is 85.9 ps against 85.
     - low
     - None beyond the margin; the segment is read again after routing.
     - ``make check-clock`` on the tree-stage database and on run 19's final
       database
     - met. Run 19's final database reads 277.9 ps at SS and 201.3 ps at FF,
       skew 66.2 ps and 55.3 ps, in both modes. Trial y, the structure that
       followed, reads 294.1 ps and 204.2 ps at the tree stage, skew 58.6 ps
       and 44.6 ps.
   * - T8
     - The text says that the first segment of run 18 and of the new tree
       are alike. Run 18's 41.9 ps ends at the pin inverter's input, while the
       new 63.7 ps holds the port driver (31.3 ps) and the builder's root
       buffer, so the port model gains about 10.6 ps, not 22. The early-to-late
       ratio reads 0.85 on the trial, not the 0.82 of run 18's routed database.
     - low
     - The section says where each first segment ends and gives both ratios.
     - reading of the section
     - fixed in the specification
   * - T9
     - The SRAM clock pins miss their aim of 25 ps ahead of the mean flop
       arrival by 21.8 to 60.0 ps, and 20 of 22 arrive after the mean flop. Each
       macro buffer hangs on its gate's output, the earliest net of its branch,
       so the aim cannot be reached. The macros stay inside the flops' window.
       Had they reached the aim less the accepted 15 ps, the skew would read
       82.7 ps, since the mean flop lies 42.7 ps below the latest. A macro
       joined below a balancing buffer (``g_map[2]``) lies 22.9 ps short of the
       latest sink, inside the 30 ps that the balancing keeps for flops.
     - medium
     - The section states that the macros land after the aim, inside the
       window, and that hold at the macro inputs rests on hold buffers. Hold at
       the macro outputs holds (+168.6 ps at FF); at the macro inputs +9.1 ps
       after repair, with hold buffers at 2.64% of the cell area.
     - sign-off slack at FF; ``make check-clock``; ``make check-hold-buffers``
     - fixed by a gate copy for each macro. On run 19's final database the
       latest clock pin of all was a macro's (277.9 ps, against 277.3 ps for
       the latest flop). Trial y gives each macro a copy of its gate beside
       its pin, and the macros land at 254.1 to 274.8 ps inside flops of
       239.0 to 297.6 ps (clock-tree log).
   * - T10
     - The idle tree grows. With every root enable low, 86 ``BUFx16f`` of the
       builder, 4 balancing ``BUFx12f`` and 320 gate clock pins still toggle,
       against 18 root-gate pins on run 18's trunk, and the section named
       neither the balancing buffers above the gates nor a count.
     - medium
     - The Power section names the cells and their count. The idle ratio is
       measured on the tree-stage database and on run 19's final database.
     - ``make check-idle-power``
     - met in trial y, missed in run 19. ``make check-idle-power`` read
       18.12% on run 19's tree-stage database and 17.42% on its final
       database. With the tree above the gates sized down, trial y reads
       13.64% on its tree-stage database.
   * - T11
     - Enable timing of the merged gates misses at the tree stage. Four ENA
       pins miss setup at SS by up to 3.6 ps, all on paths from the
       synchronized reset through the root-enable logic and the merge
       ``AND2x2`` (63.7 ps at RVT), to gates whose clock arrives at about
       165 ps. Root gates without the AND keep +50.4 ps. The netlist is as
       specified: every gate's test enable comes from ``scan_en`` through
       buffers only, and every AND takes its root gate's enable and the gate's
       own.
     - medium
     - Timing repair at routing and the ECO round; sign-off's slack covers
       the gating checks. ``signoff``'s equiv, rtl and structure checks pass
       on the trial's netlist.
     - sign-off slack (gating) in both modes
     - met in run 19. Timing repair at routing and the ECO round closed the
       gating checks, and sign-off reads +14.1 ps of setup slack at SS, the worse of
       the two modes, on the final database.
   * - T12
     - The text says that the root enables are registers in the sequencer.
       Each is an OR of terms formed from registers, the synchronized reset
       among them (``enable_chain[3]`` is driven by an ``OR3x4`` six cells
       from ``u_core_reset/rst_reg``). The reset-length table also counts two
       gated edges for ``clk_apb``, which has no gate, and the sentence that
       called the count an upper bound did not follow. The 20 ns minimum
       stands either way.
     - low
     - The sentences are corrected; the count is unchanged by the merge.
     - reading of the section
     - fixed in the specification
   * - T13
     - The clock ports are now modelled as driven by ``BUFx8`` SLVT, the
       strongest driver that sign-off accepts at a port, while the integration
       notes still gave the ``BUFx2`` of the data ports and the trunk.
     - low
     - The integration notes state the driver as a hand-off requirement and
       describe the new tree.
     - reading of the notes
     - fixed in the integration notes
   * - T14
     - Third review of the Clock structure section, for trial y (a gate copy
       for each SRAM, the tree above the gates sized down), on its repaired
       tree-stage database. The sizing reads the slew only at each buffer's
       output, where every sized buffer meets 55 ps but one at 55.5 ps. At the
       pins that they drive, 64 of the 76 leaf-level buffers of the tree see
       more than 55 ps at SS, up to 110.4 ps at ``clkbuf_leaf_72_clk_core/A``,
       86 µm from its ``BUFx16f`` driver, and one pin below the taps reads
       79.7 ps against 70. The wire sets these slews, so sizing cannot lower
       them, and the text implied that no net spans more than 60 µm.
     - medium
     - State the limit as one at the buffer's output and give the input slews.
       Splitting the long second-level nets is left for a later tree, since
       the insertion delay keeps 56 ps to the limit and the specification's
       slew limit applies at the flops' clock pins.
     - ``signoff`` clocks (clock-pin slew at TT) on the committed flow's final
       database
     - text fixed; the long nets stand (README, known weaknesses). Sign-off's
       clock-pin slew at TT reads 43.6 ps against 60 on run 20's final
       database.
   * - T15
     - The Power section still counted run 19's idle cells (86 ``BUFx16f``,
       4 balancing buffers, 320 gate clock pins). Trial y runs 92 buffers
       above the gates (72 of them ``BUFx4f``) and 341 gate clock pins in idle,
       22 of them the macro copies, one emptied gate having been removed.
     - low
     - Give trial y's counts and its measured idle ratio.
     - ``make check-idle-power`` on trial y's tree-stage database
     - fixed in the specification; 13.64% at the tree stage and 13.31% on
       run 20's final database
   * - T16
     - The budget table and the macro figures were read before repair. On the
       repaired database the latest flop is at 294.1 ps (66.8, 145.4 and 81.9
       ps by segment), the first segment 1.8 ps over its 65 ps because the
       root buffer is sized down to ``BUFx10``, and the macros lie at 250.7 to
       271.4 ps against flops of 235.6 to 294.1 ps.
     - low
     - Read the table and the macro range again from the repaired database
       and state the overrun of the first segment.
     - ``make check-clock`` on trial y's tree-stage database
     - fixed in the specification
   * - T17
     - With the shift constraints and the kit's libraries, OpenSTA passes no
       rising edge through a gate whose test enable is held at 1, so 12,975 of
       the 13,093 ``clk_core`` flops have no clock in shift mode. With the
       clock report's copy of the library, whose gate arc has no condition,
       shift reads the functional figures (294.1 ps and 58.6 ps at SS, hold
       +7.6 ps at FF). Not new in this revision.
     - low
     - The section says that shift-mode timing needs the condition removed.
       Sign-off times the gated flops in shift mode.
     - ``make check-clock`` in shift mode; ``signoff`` slack in shift mode
     - fixed in the specification
