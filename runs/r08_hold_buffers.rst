Run 8: the hold buffers of the clock-tree stage
===============================================

The clock-tree stage of run 8 repairs hold once the tree is built, with both
corners loaded, the flow SDC (functional clocks, with ``scan_en`` left free
so that the scan inputs are timed) and placement parasitics. Its command is
``repair_timing -hold -hold_margin 10 -max_buffer_percent 20``, and its log
reads:

::

    [INFO RSZ-0046] Found 4320 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -60.248 | -26163.488 | u_apb_registers/mem_write_data[57]_reg/SI
        final |       0 |    6801 |            0 |    +1.7% |  10.000 |   0.000 | u_map_store/table_pending_data[10]_reg/SI
    [INFO RSZ-0032] Inserted 6801 hold buffers.

All 6,801 are ``BUFx2_ASAP7_75t_R`` and are in the stage's database, 6,454
named ``hold<N>`` at the top and 347 with the path of the module that holds
their load as a prefix (``g_chain[2].u_sample_bank/hold<N>``, for example).
The routing stage added 569 more.

.. list-table::
   :header-rows: 1

   * - database of run 8
     - hold buffers
     - area (µm²)
     - standard-cell area (µm²)
     - share
     - share by ``check-hold-buffers``
   * - after the clock tree
     - 6,801
     - 495.8
     - 15,304.9
     - 3.24%
     - 3.07%
   * - after routing, and final
     - 7,370
     - 537.3
     - 15,649.6
     - 3.43%
     - 3.23%

``signoff/scripts/hold_buffer_share.tcl`` counts only the names ``hold<N>``
without a prefix, so it leaves out 347 buffers after the tree and 437 in the
final database and reads 0.2 points low. The shares in the fourth column
count every instance named ``hold<N>`` after any prefix, with the check's
own rule for standard-cell area. The specification's limit is 10%.

Where they are
--------------

Each chain of hold buffers in the clock-tree database was followed from its
driver to its loads. The 6,454 buffers without a prefix were then removed in
a scratch session (``remove_buffers``) and the worst hold path through each
of their chains was timed again as the stage timed it: flow SDC, both
corners, placement parasitics, clock wires at M5. The tracing scripts are
not part of the flow. Slack is at the fast corner (FF) without the buffers.
The clock lead is the capture register's clock latency less the launch
register's. The 347 prefixed buffers are counted in the table but were not
timed, because ``remove_buffers`` took out only 167 of them.

.. list-table::
   :header-rows: 1

   * - class
     - launch
     - capture
     - endpoints
     - buffers
     - share
     - slack, median (ps)
     - clock lead, median (ps)
   * - scan shift
     - flop QN, ``clk_core`` (2 on ``clk_apb``)
     - SI of the next flop in the chain
     - 3,643
     - 5,859
     - 86.1%
     - +0.5
     - 36.3
   * - input ports
     - ``fe_data``, ``apb_pwdata``, ``apb_paddr``, ``mac_sb``, ``apb_pwrite``
     - D of the port registers (``*_pin_reg``)
     - 150
     - 467
     - 6.9%
     - -31.8
     - 44.6 (``clk_core``), 13.3 (``clk_apb``)
   * - functional
     - flop, through logic
     - D of a flop
     - 288
     - 415
     - 6.1%
     - -3.0 (87 endpoints without prefixed buffers)
     - 34.7 (the same 87)
   * - SRAM inputs
     - flop, through an inverter
     - ``wd_in`` (40) and ``addr_in`` (10) of seven macros
     - 50
     - 50
     - 0.7%
     - not timed
     -
   * - scan inputs
     - ``scan_in[1]`` to ``scan_in[4]``
     - SI of a chain's first flop
     - 4
     - 10
     - 0.1%
     - -21.8
     -

No hold buffer sits on an SRAM output. One buffer sits at each of 50 SRAM
inputs, 40 of them at two macros of chain 2's sample bank (``g_macro[0]``
29, ``g_macro[2]`` 11), and all 50 are prefixed. One shift path ends at a
synchronizer (``u_apb_registers/u_core_request_sync/data_out_reg`` at SI)
and is counted with the shift paths. Every timed class missed at the fast
corner first, and 656 of the shift paths and 89 of the port paths also
missed at the slow corner.

Cause
-----

The shift paths are QN to SI with no logic between, so their only delay is
the flop's clock-to-QN, about 31 ps at FF. Against 8 ps of hold uncertainty,
about 4.5 ps of hold time and the 10 ps margin, a path needs a buffer once
its capture clock arrives about 15 ps after its launch clock. The chains are
stitched after global placement in a serpentine order by location, before
the tree exists, so the next flop of a chain is close (2.1 µm median, 31 µm
at most) but often under another clock gate. Of the 3,643 shift paths, 3,376
(with 5,540 buffers) join flops behind two different gates, counting the
root gates, the synthesized enable gates and the ungated part of the tree.
The gated branches of this tree arrive up to about 80 ps apart at FF (83.6
ps of skew after routing), and the median capture lead of the repaired paths
was 36 ps. The direction changes along a chain, so most gate pairs appear
both ways (chain 2's gate and the twiddle gate, 45 and 44 paths).

The margin alone accounts for a third of the shift buffers, because 1,882 of
them sit on endpoints that met hold at both corners without it.

The port registers are on the ungated part of the tree and are clocked about
45 ps after the mean flop arrival at FF (about 250 against 208.5 ps), while
the SDC starts each input at that mean with a minimum delay of 0. For a port
input, the clock lead in the table is the port register's latency less that
mean. The functional paths are short paths between flops of different
branches, with the same clock lead as the shift paths.

The shift mode needs 86% of the buffers, since SI is taken only with
``scan_en`` high. The port and functional paths hold in both modes. The
shift clock's period does not change hold, so the flow SDC's functional
clocks give the shift paths their true hold slack.

Not tried yet, and each would need a clock-tree and routing run: stitching
each chain within one gate's branch (or ordering it so that the capture flop
is clocked first), a smaller hold margin in the clock-tree stage, where the
routing stage repairs again on global-route parasitics, and placing the port
registers on an earlier branch.

Not checked
-----------

The slacks without buffers rest on placement parasitics of the clock-tree
stage, not on extraction. The chains of the 347 prefixed buffers (at the
SRAM inputs and at part of the functional endpoints) were traced but not
timed. The 4,320 endpoints of the resizer's count were not matched one by
one against the 4,135 endpoints found here, since a buffer at the head of a
chain can serve several endpoints. The shift-mode SDC was not timed on the
clock-tree database, because OpenSTA stops the clock at a clock gate whose
SE is held high and would leave the gated flops untimed.

The ECO round on run 8's database
---------------------------------

``flow/scripts/eco.tcl`` was tried on run 8's swap database (routed, with
its two swaps) and the SPEF that the swap stage extracted from the same
wires, with a margin of 10 ps instead of the stage's 5 and 4 threads, on a
machine shared with other runs. The round never wrote a database, because
each detailed route was stopped by hand before it could pass 22 GB.

::

    routed database (func.sdc): slow corner WNS 17.8 ps, TNS 0.0 ps, hold 14.4 ps slow, 0.1 ps fast
    366 hold endpoints under 10 ps in func.sdc
    routed database (shift.sdc): slow corner WNS 400.4 ps, TNS 0.0 ps, hold 34.7 ps slow, 9.7 ps fast
    1 hold endpoints under 10 ps in shift.sdc
    366 hold endpoints under 10 ps in flow.sdc
    2 input ports buffered
    368 hold endpoints with those behind the port buffers
    370 hold buffers at 368 endpoints
    hold buffers hold18077 to hold18446
    buffers inserted, new nets unrouted: slow corner WNS 17.8 ps, TNS 0.0 ps, hold 14.4 ps slow, 9.0 ps fast
    739 nets to route again
        Completing 10% with 0 violations.                   (guides on the changed nets only)
        elapsed time = 00:06:44, memory = 20280.56 (MB).

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - hold list, one mode
     - 1.5 to 3 min
     - 2.8 GB
   * - reading, insertion, legalization (4.6 µm at most), incremental global route
     - under 5 min
     - 4.5 GB
   * - pin access of the router
     - 10 to 16 min
     - 4.5 GB
   * - detailed route, plain
     - stopped before 10% of the first pass
     - 19.2 GB
   * - detailed route, stepped, first pass in ripup mode 3
     - stopped before 10% of the first pass
     - 19.8 GB
   * - detailed route, guides on the 735 nets only
     - 6 min 44 s to 10% of the first pass, stopped
     - 20.3 GB at 10%, 22 GB when stopped

With guides on the changed nets only, track assignment took 3,726 wires
instead of 850,768, but the first pass still grew by 1 to 2 GB a minute. The
router's memory grows with its progress through the gcells, not with the
nets that it has to route, as in the routing stage, whose first pass ended
at 36.9 GB with 8 threads.

The shift SDC finds one endpoint because OpenSTA passes no rising edge
through a clock gate whose SE is held at 1, so every gated flop is untimed
there (its clock pin's rising arrival reads -INF). The flow SDC finds the
same 366 endpoints as the functional one. At the stage's own margin of 5 ps,
the functional SDC lists 21 endpoints.

The earlier trials did not time the endpoints again after the port buffers.
Their worst hold after insertion was -8.4 ps, on the path from
``scan_in[6]`` through its new buffer to the first flop of scan chain 6
(``scan_in[5]`` gave -3.7 ps), timed with no wire on the new nets. The last
two trials, with the script as it stands in the flow apart from the naming
of its buffers in the first, took those two endpoints in and left 9.0 ps at
an endpoint off the lists. The first ran through the incremental global
route to the start of the detailed route and was stopped there, since that
step is the plain trial's. The second stopped after the insertion, to check
the names: of its 372 buffers, 27 took a module prefix (all inside SRAM
wrappers), which the hold-buffer check would not count.

``make eco`` therefore stays out of the default flow, and the final stage
still reads the swap stage's database. Routing only the changed nets needs
the other nets hidden from the router, for example as special nets in a
scratch design read from the DEF, with the new wiring spliced back, which
has not been tried. The extracted slack after the round, the per-mode check
of its result and its routing violations are therefore not measured.
