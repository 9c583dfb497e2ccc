Run 15: the ECO round on the routed database
============================================

Run 15 tried to put ``make eco`` into the default flow. It is the flow of
commit 161a957 and its successors (RTL of commit 3662fec) on run 14's database:
a fresh clone, with its ``build`` folder seeded with copies of run 14's stages
from synthesis to the swap stage, ran ``make signoff SIGNOFF_FLAGS=--record``
with 8 threads. Since the inputs of those stages are unchanged, make took them
as built and began at the ECO round. Run 15 did not start from an empty build
folder.

The outcome: the round's memory is solved (9.5 GB at the router's peak), but
its routes are not clean. The first form of the round (commit 161a957) passed
its own checks and the router's count, and sign-off then failed ``routing`` and
``drc`` on 28 corner-spacing violations between the new wires and the hidden
nets. The second form (commits 67401cc and d951146) checks its routes with the
router's checker and frees the nets that they break the rule against, round by
round; that did not converge in the rounds that were run. Commit 16d06f0 takes
the round out of the default flow again, so the default flow and its results
are run 14's.

Why the old round took the memory of a full route
-------------------------------------------------

The old round inserted the hold buffers, destroyed the wires of the nets at
them and ran ``detailed_route`` on the whole design. Every other net kept its
wire and its guides from the routing stage, so track assignment took all of
them again (502,407 vertical and 356,561 horizontal wires in run 14's probe),
and the first pass rerouted the die: 21 GB at a tenth of it and 32 GB at a
fifth, with 4 threads, when it was stopped (record of run 14).

The new round
-------------

The round now has three sessions after the hold lists:

- ``eco.tcl`` inserts and legalizes the buffers as before, gives the nets at
  them new guides with an incremental global route, and writes the placed
  database with the lists of new cells and changed nets.
- ``eco_hide.py`` hides every other routed signal net from the router. Its
  wire is copied into special wires, which the router treats as fixed shapes;
  its guides are cleared; its pins are disconnected; and the wire itself is
  detached from the net and kept in the database. A net with a wire on M1 or
  M2 within 1 µm of a new cell and a span of at most 10 µm either way is left
  to the router instead, with its guides and without its wire.
- ``eco_route.tcl`` routes, gives the hidden nets back their wires, pins and
  flags, and stops with an error unless every detached wire is there and whole
  (the count of wire entries before and after) and every routed net has a
  wire. It then extracts and times the result.

Probes on run 14's swap database
--------------------------------

Each probe took the same 28 hold buffers at 24 endpoints and 52 changed nets,
with 4 threads. They decided the form of the round:

.. list-table::
   :header-rows: 1

   * - probe
     - result
   * - other nets special, pins connected, none left to the router
     - first pass in 80 s at 5.2 GB; 13 violations, then 2 shorts on M2
       between new pins and fixed wires (``net17222`` with
       ``net_hold19218``, ``u_transform_control/_0164_`` with
       ``net_hold19219``) for the remaining passes; the router then crashed
       writing access points (signal 11 in
       ``drt::io::Writer::updateDbAccessPoints``); peak 6.3 GB
   * - the same with ``-no_pin_access``
     - assertion on an index of the router's pin-access table, abort
   * - the same with the pins of the hidden nets marked special
     - the same crash as the first probe
   * - pins disconnected, nets on M1 and M2 within 1 µm of a new cell left to
       the router whatever their span (794 nets)
     - 237 violations and 20.5 GB at half of the first pass; stopped
   * - pins disconnected, none left to the router
     - no crash; the same 2 shorts; 11 min 46 s, 7.0 GB. The router removed
       the wires of every hidden net when it wrote its result, so that the
       round now detaches them first
   * - pins disconnected, nets within 1 µm and of at most 10 µm span left to
       the router (547 nets)
     - 197, 44, 23 and then 0 violations; route 641 s, peak 9.4 GB

A session of its own checked that a detached wire survives a database write and
read and takes its place again when attached.

The round in run 15
-------------------

::

    22 hold endpoints under 5 ps in func.sdc
    54 hold endpoints under 5 ps in shift.sdc
    24 hold endpoints under 5 ps in flow.sdc
    28 hold buffers at 24 endpoints
    hold buffers hold19213 to hold19240
    buffers inserted, new nets unrouted: slow corner WNS 21.2 ps, TNS 0.0 ps, hold 12.4 ps slow, 5.0 ps fast
    52 nets to route again
    114230 nets hidden as special wires (1912533 shapes, 393688 pins), 547 nets within 1 um of the 28 new cells routed again, 52 changed nets, 21 s
    599 nets to route, 114230 hidden nets with 4796179 wire entries
    detailed route: 0 violations in 300 s
    hidden nets restored: 393688 pins connected again, 4796179 wire entries kept
    extracted after the round: slow corner WNS 21.2 ps, TNS 0.0 ps, hold 12.3 ps slow, 5.0 ps fast

The router's passes read 197, 44, 23 and 0 violations, and its peak was 9.5 GB
at 8 threads. The round took 12 minutes, from the first hold list to the
extracted timing. The 54 endpoints of the shift list are the pin registers of
``fe_data``; in the round's two-corner session their port delays are taken
against the slow corner's mean clock arrival, so they read up to -2.6 ps at FF,
while sign-off, which times each corner alone, reads them at +19.5 ps in run
14. In the flow's SDC they stand above the margin and get no buffer.

The new wires total 2,201 µm (769 on M2, 1,048 on M3, 234 on M4, 68 on M5, 81
on M6). A one-off probe script, not committed, measured their distance from
the 190 clock nets that have a non-default rule (the trunk's and the tree
builder's wide spacing): the least margin over the rule's spacing is 18 nm,
0.054 µm from ``clk_fold_q3`` on M3 against 0.036 µm.

The checks of the round were seen to fail on bad input: ``eco_hide.py`` with
a changed-net list that names a net the database lacks stops with "the
touched net no_such_net is not in the database", and ``eco_route.tcl`` on a
database whose hidden nets have no detached wire stops with
``FLW-0112 the hidden net _000_ lacks its detached wire 1``.

The final stage of this first round read:

::

    Design area 30440 um^2 57% utilization.
    slow corner: WNS 21.2 ps, TNS 0.0 ps
    fast corner: worst hold slack 5.0 ps

Sign-off of the first form
--------------------------

The views of this database were committed (commit ed8dfa1, taken back in commit
16d06f0), and ``make signoff SIGNOFF_FLAGS=--record`` ran with the recipe of
commit c2f8073, which runs the command, the idle-power check and the other own
checks side by side. The part after the views took 32 minutes (11:41 to 12:13),
where run 14's serial recipe took about 102. The command ended:

::

    FAIL  routing      4 of 6 items passed, 1869 s
            fail rules/Corner_Spacing/M2: 15 in .../signoff/routing/violations.txt: g_chain[0].u_butterfly_unit/_06846_ and g_chain[0].u_butterfly_unit/_06852_ at 69.618 32.535 um, ...
            fail rules/Corner_Spacing/M3: 13 in .../signoff/routing/violations.txt: capture_data[232] and clknet_leaf_807_scan_en at 218.871 75.149 um, ...
    FAIL  drc          3 of 5 items passed, 1255 s
            fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...; stock blocks have none
            fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...; stock blocks have none
    SIGNOFF FAIL interference_scanner (not signed off): 28 passed; failed: routing, drc; not applicable: frozen, antenna, levels, record

Every other check passed, among them ``rebuilt``, ``slack`` (setup +21.2 ps,
hold +5.0 ps), ``lvs``, ``electrical`` and ``clocks``. The own checks read as in
run 14 but for the hold-buffer share (3.35%): check-clock open on the insertion
delay (424.3 ps), the others passed. Each violation lies between a wire of the
round and a wire of a hidden net. A session that read the ECO database with
every net regular again ran ``drt::check_drc`` on a box around two of the
markers and reported both as ``Corner Spacing``; the same box on the swap
database reported none of that kind. The router checks LEF58 CORNERSPACING
between regular nets, but not, it appears, between its routes and the special
wires that stand for the hidden nets.

The round's own check, and why it did not converge
--------------------------------------------------

``eco_check.py`` runs ``drt::check_drc`` on the restored database over boxes
that cover the routed wires (29 boxes on run 15's round, in four sessions side
by side, 2 min 25 s; one session took 11 min), counts each violation that names
a routed net and another, and frees the other in the next round. On the first
form's database it listed exactly the 28 violations of sign-off's routing
check. The rounds then read:

.. list-table::
   :header-rows: 1

   * - rounds
     - violations after each round
     - nets freed by the check
   * - freeing the nets that a violation names (commit 67401cc; repeated with
       commit 16d06f0's ``make eco ECO_NEAR=0``, which gave the same first three)
     - 28, 8, 4, 4, 5; stopped in the sixth round
     - 27, 8, 3, 4, 5
   * - freeing those and every non-clock net with a wire on the layer within
       0.5 µm (commit d951146)
     - 28, 33; stopped
     - 251, 332

Each freed net is routed again from its old guides, and can break the same
rule against its own hidden neighbours, so freeing more nets brings more
violations. The violations of the later rounds sit in the same few places (near
(128, 193) µm in chain 2's butterfly unit and near (130, 9) µm in chain 0's
sample bank). A round that converges needs the router to hold its routes to
the corner rule against the hidden wires, for example by handing them to it in
a form that its checker treats as a neighbour's wire; two such forms were
probed and dropped: the hidden nets as regular nets with their wires and no
pins (19.7 GB before the first pass, then killed by the kernel with other runs
beside it), and their wires as obstructions (16.6 GB and 195 violations at
nine tenths of the first pass).
A fault in the flow
-------------------

The clean run started after the first form (run 16), with ``make -j2``, began
the round at once and stopped on the missing swap database. The ECO rule named
``$(SWAP_ODB)`` as its prerequisite before the swap section defined it, so the
prerequisite expanded to nothing; run 15 had the database already. Commit
c01dbcd puts the swap section first, and ``make -p`` lists the swap database
as the round's prerequisite.

A third form was probed by hand on the database of the second form's second
round (33 violations): keep every wire of that round, take the wires off the 63
nets that its violations name, give them new guides with an incremental global
route, hide everything else and route. It stopped on the stage's own check
``FLW-0115`` twice: first on the clock-balancing net ``clkbal_net_9411723``,
then, with the seven clock nets left out, on ``g_chain[0].u_butterfly_unit/_00412_``.
Both had been hidden in that round, which clears a hidden net's guides, and the
incremental global route gave them none, since their connections had not
changed. That form needs the hidden nets' guides kept for a later round.

Run 16 was started again from an empty build folder at commit c01dbcd and
stopped during placement when the sign-off above failed, since its ECO round
would have been the first form's.

Not run or weak:

- No clean-checkout run of any flow after run 14's was completed.
- The one-off probe scripts (the distance to non-default-rule wires, the
  variants of the hidden nets) were not committed.
- The side-by-side sign-off recipe ran once, on the first form's database; its
  verdict line and the log of every stream were read. It has not run on the
  default flow's database.
