Interface of the interference scanner
=====================================

The block ``interference_scanner`` has two clocks, two resets, five groups of
signal ports and a scan port group. Every input but ``agc_ready`` is captured
in a register at its pin, and every output is driven by a register. This
document gives what is seen at the ports and in the registers, fully enough to
verify the block from outside. Numbers that a testbench needs are stated here
once. The reference model in ``model/`` computes every result named below,
bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - core clock, 1.0625 GHz (941.18 ps)
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``clk_apb``
     - in
     -
     - register clock, 200 MHz, asynchronous to ``clk_core``
   * - ``rst_apb_n``
     - in
     - async
     - register reset, active low
   * - ``fe_valid``
     - in
     - core
     - a sample of all four chains is on ``fe_data``
   * - ``fe_data[95:0]``
     - in
     - core
     - chain c: I in bits 24c+11 to 24c, Q in bits 24c+23 to 24c+12, both
       12-bit two's complement
   * - ``mac_sb[15:0]``
     - in
     - core
     - MAC sideband word, one command a cycle (see below)
   * - ``agc_valid``
     - out
     - core
     - a command is offered
   * - ``agc_data[63:0]``
     - out
     - core
     - the command (see below)
   * - ``agc_ready``
     - in
     - core
     - the AGC takes the command in this cycle
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - apb
     - AMBA APB controls
   * - ``apb_paddr[11:0]``
     - in
     - apb
     - byte address; bits 1 and 0 are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - apb
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - apb
     - read data, valid with ``apb_pready`` in a read
   * - ``apb_pready``
     - out
     - apb
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - apb
     - the access was refused, valid with ``apb_pready``
   * - ``apb_irq``
     - out
     - apb
     - interrupt, level, high while any enabled status bit is set
   * - ``scan_en``
     - in
     -
     - scan shift enable; 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     -
     - scan chain outputs, 0 while ``scan_en`` is 0. In shift, ``scan_out[k]``
       carries the last flop of chain k, inverted when the chain has an odd
       length. Chain 0 is on ``clk_apb`` and chains 1 to 7 on ``clk_core``;
       the layout's chain lengths are in its stitch report. In the RTL, where
       no chain is stitched, the outputs are 0

The AGC port follows the valid/ready rule. A command is taken in a cycle in
which ``agc_valid`` and ``agc_ready`` are both 1. While ``agc_valid`` is 1 and
the command has not been taken, ``agc_data`` holds its value. The block never
drops ``agc_valid`` before the command is taken. ``agc_ready`` may change in any
cycle and does not depend on ``agc_valid``.

The APB port follows AMBA APB (version 2 transfers with ``pready`` and
``pslverr``). Because the inputs are registered at the pins and ``apb_pready``
comes from a register, every access has at least one wait state.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - access
     - APB cycles, setup included
   * - register in the APB domain
     - 3
   * - refused in the APB domain (address not in the table, write to a
       read-only register, ``MEM_COMMAND`` value or macro not valid,
       core-domain access during a core reset)
     - 3
   * - configuration register write while the previous configuration
       transfer is in flight
     - 3 to 7
   * - register in the core domain
     - 6
   * - register in the core domain behind a configuration transfer
     - 6 to 7
   * - ``MEM_COMMAND`` while idle
     - 7, or up to 8 while the planner holds a map macro
   * - ``MEM_COMMAND`` refused by the core
     - 6, or 7 behind a configuration transfer
   * - core-domain access just after a core reset
     - 6 to 9
   * - core-domain access just after an APB reset
     - 7 to 14

A core-domain access waits for a configuration transfer in flight, so a read
after a configuration write sees the new configuration in the core.

MAC sideband
------------

``mac_sb`` is sampled in every core cycle. Each cycle carries at most one
command.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 15:13
     - operation: 0 none, 1 scan start, 2 abort, 3 receive-channel select,
       4 to 7 reserved and ignored
   * - 12:11
     - band, 0 to 3
   * - 10:6
     - reserved, ignored
   * - 5:0
     - channel, 0 to 63, in 20 MHz steps. A scan start uses bits 5:3 as the
       segment of eight channels that its 160 MHz capture covers (channels
       8s to 8s+7) and ignores bits 2:0.

Command
-------

Each select that is served produces exactly one command.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 5:0
     - channel of the select
   * - 7:6
     - band of the select
   * - 8
     - no data: the map holds no measurement for this channel in this band
       (see `Receive-channel select`_); bits 63:9 are then 0
   * - 11:9
     - 0
   * - 15:12
     - notch valid, bit 12 for notch 0 to bit 15 for notch 3
   * - 23:16
     - gain backoff in steps of 1/16 of a log2 unit (0.188 dB)
   * - 39:24
     - channel mean, as a map code
   * - 45:40, 51:46, 57:52, 63:58
     - bin of notch 0, 1, 2 and 3 (0 to 63); 0 for a notch that is not valid

Registers
---------

The APB domain holds the configuration, ``CONTROL`` to ``SPUR_AGE_LIMIT``. The
core keeps a copy of it, which is sent again in full after either reset (see
`Resets`_). Registers at 0x100 and above are in the core domain and are read
through the crossing.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x15C7_0100
     - block identifier and version
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_0030
     - bit 0 ``TABLE_LOADED``: software has written all 256 twiddle words;
       bits 6:4 ``AVERAGE_WEIGHT`` w, 0 to 7
   * - 0x008
     - ``NOTCH_THRESHOLD``
     - RW
     - 0x0000_0D49
     - bits 15:0, map code units (10 dB)
   * - 0x00C
     - ``SPUR_THRESHOLD``
     - RW
     - 0x0000_0D49
     - bits 15:0, map code units (10 dB)
   * - 0x010
     - ``BACKOFF_REFERENCE``
     - RW
     - 0x0000_6000
     - bits 15:0, the peak code above which backoff starts
   * - 0x014
     - ``SPUR_AGE_LIMIT``
     - RW
     - 0x0000_0004
     - bits 2:0, scans without a hit after which an entry is removed (0
       acts as 1)
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 2:0, one for each ``IRQ_STATUS`` bit
   * - 0x01C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 scan done, bit 1 scan start refused, bit 2 capture discarded
   * - 0x100
     - ``STATUS``
     - RO
     - 0
     - bits 2:0 phase (0 idle, 1 capture, 2 transform, 3 power and fold,
       4 spur update); bit 3 configuration valid; bit 4 map clear running;
       bit 5 map band valid; bits 7:6 map band; bit 8 command waiting
       (``agc_valid`` is 1)
   * - 0x104
     - ``SCAN_COUNT``
     - RO
     - 0
     - scans completed
   * - 0x108
     - ``REFUSED_COUNT``
     - RO
     - 0
     - scan starts refused
   * - 0x10C
     - ``DISCARD_COUNT``
     - RO
     - 0
     - captures discarded by an abort or a new scan start
   * - 0x110
     - ``FFT_CYCLES_LAST``
     - RO
     - 0
     - core cycles of the last transform phase
   * - 0x114
     - ``FFT_CYCLES_MAX``
     - RO
     - 0
     - largest ``FFT_CYCLES_LAST`` since reset
   * - 0x118
     - ``SELECT_COUNT``
     - RO
     - 0
     - commands issued, counted when the command is offered
   * - 0x11C
     - ``SUPERSEDED_COUNT``
     - RO
     - 0
     - selects replaced by a newer one before they were served
   * - 0x120
     - ``SPUR_COUNT``
     - RO
     - 0
     - valid entries in the spur table, indirect writes included
   * - 0x200
     - ``MEM_ADDRESS``
     - RW
     - 0
     - bits 7:0 word address; bits 12:8 macro (see below). APB domain.
   * - 0x204
     - ``MEM_WDATA_LOW``
     - RW
     - 0
     - write data bits 31:0. APB domain.
   * - 0x208
     - ``MEM_WDATA_HIGH``
     - RW
     - 0
     - write data bits 63:32. APB domain.
   * - 0x20C
     - ``MEM_COMMAND``
     - WO
     -
     - the whole written value is the command. Writing 1 reads the word
       and 2 writes it, and the access completes when the core has done it
   * - 0x210
     - ``MEM_RDATA_LOW``
     - RO
     - 0
     - read data bits 31:0 of the last read. APB domain.
   * - 0x214
     - ``MEM_RDATA_HIGH``
     - RO
     - 0
     - read data bits 63:32 of the last read. APB domain.

Reserved bits read 0 and ignore writes. An access to an address not in the
table completes with ``apb_pslverr``. A write to a read-only register has no
effect and completes with ``apb_pslverr``. A read of ``MEM_COMMAND`` returns 0
without an error. A ``MEM_COMMAND`` value other than 1 or 2 completes with
``apb_pslverr``. A refused read leaves ``MEM_RDATA_LOW`` and ``MEM_RDATA_HIGH``
unchanged. The counters wrap at 2^32. ``apb_irq`` is
``|(IRQ_STATUS & IRQ_ENABLE)``, driven by a register.

An event sets its ``IRQ_STATUS`` bit within 25 ns of the change of its counter
(``SCAN_COUNT``, ``REFUSED_COUNT`` or ``DISCARD_COUNT``), later by up to 8 core
cycles when it is held back behind an earlier event of its kind. Events of one
kind reach ``IRQ_STATUS`` at least 8 core cycles apart: one that comes sooner
after the one before is held back until then, and events held back together
set the bit once.

Macros by indirect access
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 12 48

   * - ``MEM_ADDRESS[12:8]``
     - macro
     - width
     - word address
   * - 4c + m (0 to 15)
     - sample macro m of chain c
     - 64
     - row, as the bank map places it (see `Sample memory`_)
   * - 16 + m (16 to 19)
     - map macro m
     - 64
     - 4ch + b[5:4], holding bins b with b[3:2] = m, bin b in bits
       16·b[1:0] + 15 to 16·b[1:0]
   * - 20
     - twiddle table
     - 32
     - k, 0 to 255
   * - 21
     - spur table
     - 28
     - 0 to 63 (bits 7:6 of the address are ignored)
   * - 22 to 31
     - none
     -
     - the command completes with ``apb_pslverr``

Narrower words are written from the low bits of ``MEM_WDATA_LOW`` and read
back with the unused bits 0. A ``MEM_COMMAND`` access is refused with
``apb_pslverr`` when the core is in reset, when any scan phase is active, or
when the map clear is running. A write to the twiddle table during a scan is
refused by the same rule.

Twiddle table
-------------

Word k (0 to 255) of the table holds cos(2πk/2048) in bits 31:16 and
sin(2πk/2048) in bits 15:0, each in Q1.15 as
min(32767, floor(x·32768 + 0.5)). The words for k = 0 and 1 are therefore
0x7FFF_0000 and 0x7FFF_0065. Software writes all 256 words and then sets
``CONTROL.TABLE_LOADED``. The full list is in the appendix `Twiddle words`_
and is produced by ``model/twiddle_words.py``.

For k in 0 to 1023, the transform uses W^k = cos θ − j sin θ with
θ = 2πk/2048. Writing c(k) and s(k) for the two fields of word k, the factors
are derived as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - k
     - cos
     - sin
   * - 0
     - multiplier bypassed (factor 1)
     -
   * - 1 to 255
     - c(k)
     - s(k)
   * - 256
     - 0x5A82
     - 0x5A82
   * - 257 to 511
     - s(512 − k)
     - c(512 − k)
   * - 512
     - multiplier bypassed (factor −j)
     -
   * - 513 to 767
     - −s(k − 512)
     - c(k − 512)
   * - 768
     - −0x5A82
     - 0x5A82
   * - 769 to 1023
     - −c(1024 − k)
     - s(1024 − k)

Processing
----------

Capture and window
~~~~~~~~~~~~~~~~~~

Counting the cycle in which ``mac_sb`` carries an accepted scan start as
cycle 0, sample 0 is the first ``fe_valid`` at the port in cycle 4 or later
(cycle 5 or later for a scan start that restarts a capture, and later still
behind an indirect access in the core), and the next 2,048 cycles with
``fe_valid`` high give samples n = 0 to 2047 of each chain. ``fe_valid`` may be high in every
cycle. The window code is w(n) = min(65535, 32768 − C(n)), where C(n) is the
cosine of 2πn/2048 in Q1.15: with n' = n for n ≤ 1024 and n' = 2048 − n
otherwise, C is −32768 for n' = 1024, 0 for n' = 512, and otherwise the
cosine that the table above gives for k = n' (32767 for k = 0). Each windowed component is
x_w = floor((x·w(n) + 2048) / 4096), a 16-bit signed value.

Transform
~~~~~~~~~

Each chain runs an in-place radix-2 decimation-in-frequency FFT of 11 stages.
Stage s (0 to 10) has span t = 1024 / 2^s. Butterfly j (0 to 1023) takes
a = x[i] and b = x[i + t] with i = 2t·floor(j / t) + (j mod t), and
k = (j mod t)·2^s. With d = a − b:

- x[i] := sat(floor((a + b + 1) / 2))
- x[i + t] := sat(floor((d·W^k + 2^15) / 2^16)) for each of the real and
  imaginary parts, with the products taken as
  (d_re·cos + d_im·sin) + j(d_im·cos − d_re·sin);
- for k = 0, x[i + t] := sat(floor((d + 1) / 2)), part by part;
- for k = 512, x[i + t] := sat(floor((d_im + 1) / 2)) + j·sat(floor((−d_re + 1) / 2)).

sat() limits to −32768 to 32767. After stage 10, bin k of the spectrum is at
position bitrev11(k).

Power, log code and fold
~~~~~~~~~~~~~~~~~~~~~~~~

The power of bin k in chain c is p_c(k) = re² + im² (unsigned). A map bin sums
the power of four FFT bins over four chains, S = Σ_c Σ_(k in the bin) p_c(k),
and converts it to a 16-bit code L(S): 0 for S = 0, else
e·1024 + floor((S − 2^e) · 1024 / 2^e) with e = floor(log2 S).

FFT bins 0 to 1023 are the upper four channels of the segment and bins 1024
to 2047 the lower four. FFT bin k gives relative map bin q = (k mod 1024) / 4
(integer division), channel 8s + 4 + floor(q/64) for k < 1024 and
8s + floor(q/64) for k ≥ 1024, and bin q mod 64. FFT bins 2047, 0 and 1
carry the receivers' DC offset and are left out. The map bin of bins 0 to 3
(channel 8s + 4, bin 0) therefore sums bins 2 and 3 and adds 1024 to its code;
the map bin of bins 2044 to 2047 (channel 8s + 3, bin 63) sums bins 2044 to
2046 and adds 425. The offset is added to the code of a zero sum too. Codes
saturate at 65535.

Each map bin is then averaged. If its channel has been measured since the
last clear, m := m + floor((L − m + h) / 2^w), with w = ``AVERAGE_WEIGHT`` and
h = 2^(w−1) for w ≥ 1, h = 0 for w = 0. Otherwise m := L. When the fold of a
scan completes, its eight channels are marked measured.

Spur detection and tracking
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the fold, each of the scan's eight channels is examined in the averaged
map. Only these eight entries of the spur table change. Its 64 bins
form four quarters of 16 (bins 16q to 16q+15). The floor of a quarter is the
sum of its 16 codes divided by 16 (floor), the candidate's own code
included. A bin that has code − floor ≥ ``SPUR_THRESHOLD`` is a candidate. The
channel's candidate is the one with the highest code, the lowest bin on a
tie. Spur table entry ch (0 to 63) belongs to channel ch and holds:
bit 27 valid, bits 26:21 channel, bits 20:15 bin, bits 14:7 level (code bits
15:8), bits 6:3 hits, bits 2:0 age. The entry is updated once a scan:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - new entry
   * - no entry, candidate
     - valid, bin and level of the candidate, hits 1, age 0
   * - entry, candidate at its bin
     - level of the candidate, hits + 1 (limited to 15), age 0
   * - entry, candidate at another bin with a higher level (the 8-bit
       field, strictly greater)
     - bin and level of the candidate, hits 1, age 0
   * - entry, other candidate, or no candidate
     - age + 1; the entry is removed (all 28 bits 0) when age + 1 reaches
       ``SPUR_AGE_LIMIT``, so a lowered limit acts at the first update that
       uses it
   * - no entry, no candidate
     - unchanged

An update that takes the candidate writes ch into the channel field, and
ageing leaves the other fields as they are. The eight entries are updated one
at a time in channel order, and ``SPUR_COUNT`` follows each update.

Receive-channel select
~~~~~~~~~~~~~~~~~~~~~~

A select names a band and a channel. The command has no data (bit 8 set)
when the core configuration is not valid, when the map clear is running,
when the select's band differs from the map band or the map band is not
valid, or when the channel has not been measured since the last clear.
Otherwise the planner reads the channel's 64 codes and sets:

- mean = floor(Σ codes / 64);
- the four highest codes in descending order, the lower bin first on a tie;
- notch i valid when its code − mean ≥ ``NOTCH_THRESHOLD``;
- backoff = min(255, floor(max(0, peak − ``BACKOFF_REFERENCE``) / 64)), with
  peak the highest code.

The command is registered within 24 core cycles of the select at the port,
counting the cycle in which ``mac_sb`` carries the select as cycle 0, when
the planner and the command register are free.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - planner and fold at the map macros
     - the planner has priority; the fold waits, and its results are the same.
       A select of a channel that the running fold updates reads each map
       word either before or after its update
   * - planner and indirect access at a map macro
     - the planner has priority; the indirect access waits at most 4 cycles
   * - indirect access and any scan phase or the clear
     - the access is refused with ``apb_pslverr`` and changes nothing
   * - twiddle table write during a scan
     - refused with ``apb_pslverr``
   * - scan start while an indirect access is in the core
     - the scan starts when the access has completed, at most 5 cycles
       later, or 9 while the planner holds a map macro. It counts as capture
       in the meantime, so an abort then discards it
   * - select while a command waits for ``agc_ready``
     - the select waits. It is served when the command has been taken, and
       its command is registered within 24 cycles of the take
   * - select while the planner is busy or another select waits
     - the newest select waits, and a waiting older one is dropped and
       counted in ``SUPERSEDED_COUNT``
   * - select during the map clear, for another band, or for an unmeasured
       channel
     - a command with no data. A select whose cycle 2 comes before the
       capture of the scan start begins (cycle 4 of a start from idle, 5 of a
       restart, later behind an indirect access) is served from the map as it
       was before the clear, and a later one gets no data
   * - scan start while idle
     - accepted if the configuration is valid and ``TABLE_LOADED`` is set,
       else refused (``REFUSED_COUNT``, ``IRQ_STATUS`` bit 1)
   * - scan start during capture
     - the capture is discarded (``DISCARD_COUNT``, bit 2) and a new one
       starts with the new band and segment
   * - scan start in transform, power, fold or spur update
     - refused and counted
   * - scan start naming a band other than the map band, or while the map
       band is not valid
     - the maps, the measured marks and the spur table are cleared (256
       cycles, alongside the capture) and the map band becomes the new band.
       This also holds for an accepted start that an abort or a later start
       discards before its capture begins. Its clear waits for an indirect
       access in the core, and a capture that would begin while the clear
       waits begins one cycle after the clear
   * - abort during capture
     - the capture is discarded and the block returns to idle. An abort or
       scan start at the port 9 or more core cycles after the last sample's
       ``fe_valid`` comes too late, and one up to 8 cycles after it discards
       the capture. After a late one the scan completes, and a late scan
       start is refused and counted
   * - scan start during capture while the configuration is not valid or
       ``TABLE_LOADED`` is clear
     - the capture is discarded and the start is refused; both are counted
   * - abort in any other phase, or while idle
     - ignored; a scan past capture always completes
   * - two commands on the sideband
     - not possible: one command a cycle

Resets
------

Both resets are asynchronous at the port and synchronized in their own
domain by two flip-flops, then used synchronously. Each must be held low for
at least 20 ns (four APB cycles). The outcome of a shorter pulse is not
specified.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - every core register returns to its reset value, the maps and the spur
       table are cleared after release (256 cycles), and the core
       configuration becomes not valid. The APB registers keep their values,
       and the APB domain sends the whole configuration to the core again
       once the core has left reset. Core-domain accesses during the reset
       complete with ``apb_pslverr``. ``agc_valid`` is 0.
   * - ``rst_apb_n`` alone
     - every APB register returns to its reset value, ``apb_pready``,
       ``apb_pslverr`` and ``apb_irq`` are 0, the core configuration
       becomes not valid in the cycle in which the core sees the reset, and
       the reset values are sent to the core once the APB domain has left
       reset, so a core that was running keeps its scan but refuses the next
       scan start until ``TABLE_LOADED`` is set again.
   * - both
     - as both of the above
   * - either, during an APB transfer to the core
     - the transfer completes with ``apb_pslverr`` or is lost with the APB
       reset; no request reaches the core after its release

The ends of every crossing are held in reset until the other domain's reset
state has returned through the synchronizers, so no request or event toggle
survives a reset on either side. The table gives the times measured from the
release of a 20 ns pulse.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - event
     - ``rst_core_n``
     - ``rst_apb_n``
   * - the domain's own reset ends
     - 1.7 ns
     - 7.5 ns
   * - the other domain sees the release
     - 12.5 ns
     - 14 ns
   * - both ends of every crossing are free
     - 13.9 ns
     - 22.5 ns

No port accepts a transfer while its domain is in reset: ``fe_valid`` and
``mac_sb`` are ignored, ``agc_valid`` is 0, and ``apb_pready`` stays 0. An APB
access whose setup phase falls while the APB domain is still in reset is held
and completes once the domain has left reset. A core-domain access that the
APB domain samples within two ``clk_apb`` edges of the release of
``rst_core_n`` may complete with ``apb_pslverr``. An event in the core (a scan
done, a refused start, a discarded capture) while the crossing is still held
in reset is kept and reaches ``IRQ_STATUS`` once the crossing is free. An
APB reset clears ``IRQ_STATUS``, and with it every event that reached the APB
domain before the reset took hold. An event raised within 16 core cycles
before or after the fall of ``rst_apb_n`` may be lost or kept. One raised
later during the APB reset is kept and sets its bit after the reset. After
a core reset the map clear runs for 256 cycles, and ``MEM_COMMAND`` is
refused meanwhile.

Sample memory
-------------

Word w (0 to 1023) of a chain holds positions 2w (bits 31:0) and 2w + 1
(bits 63:32), each with I in the low 16 bits and Q in the high 16 bits. The
bank map places word w in macro m(w) = 2·w[1] + (w[0] XOR w[2]) at row
floor(w / 4). Indirect access to sample macros uses the same rows. The map
suits the transform's read-to-write distance of 12 cycles, and
``tests/bank_map_check`` checks it over the whole schedule.

Appendix
--------

Twiddle words
~~~~~~~~~~~~~

See ``doc/twiddle_words.rst``, which ``model/twiddle_words.py`` writes.
