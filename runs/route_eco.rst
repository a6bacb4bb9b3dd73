Route ECO on a routed database
==============================

``flow/common/route_eco.tcl`` runs one timing round on a routed database
(``5_2_route.odb``, or ``6_final.odb`` once its fill is removed). It reads both
corners and the SDC, extracts the database with ``rcx_patterns.rules``, repairs
hold and setup between ``global_route -start_incremental`` and
``-end_incremental``, legalizes only new and resized cells, removes the wires
of the changed nets and routes them again. The first round on the ring writer
was stopped because the detailed router routed every net again (554,338
markers at 40% of its first pass, see the partition route record). We traced
that on ORFS's own asap7 ``gcd`` example (441 nets), which the stock flow
routes in 30 s at two threads, before the script goes onto a partition.

What the router does with existing wires
----------------------------------------

Started in a session of its own on a routed database, the installed
TritonRoute keeps the wires that it finds. Its first pass routes only the nets
that have none, and later passes rip up nets around markers. On the stock
``5_2_route.odb`` with the wires of three nets removed by ``odb::dbWire_destroy``
(run ``gcd_three_nets``) it routed those three and rewrote five others, beside the stock route's own
four markers::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 4.
   ...
   [INFO DRT-0195] Start 3rd guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.

Neither ``-droute_end_iter`` nor a guide file is needed for this. The guides
come from the database, and ``global_route -end_incremental`` writes new ones
for the changed nets. A net without guides is left unrouted, with no marker
and no error. With the guides of every unchanged net cleared (run ``gcd_no_guides``), the
later passes
rewrote 309 of 431 nets and ended with 80 markers after 44 passes, so the
guides of every net must stay. A second ``detailed_route`` in the same session
changed no wire and stopped after two passes with 10 markers, so the
script calls the router once.

Cause of the full reroute
-------------------------

The earlier round extracted parasitics in the same session as the route.
``extract_parasitics`` rewrites every wire in memory in its own order and
drops the router's patch rectangles. In a DEF written before and after it, the
``NETS`` section went from 507 ``RECT`` patches to none, with the same 2,982
vias. The router then found 5,400 to 5,570 markers in its first pass on the
small design (run ``gcd_extract_in_session``), against 24 for the same edits
without the extraction, and stopped::

   Completing 100% with 5570 violations.
   Error: checkConnectivity break, net net125
   [ERROR DRT-0206] checkConnectivity error.

We take this to be the cause on the ring writer too, though that round was not
run again. The script now extracts the input file in a separate ``openroad``
session, and extracts the result in its own session only after writing the
output database.

Two more traps turned up:

- The resizer's buffering and unbuffering moves stop on a routed database:
  ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
  '_496_/CON' and net '_075_' ... found route to 1 pins, expected 2``.
  ``global_route`` there routes 0 nets, since every net has wires. Setup is
  therefore repaired with ``-sequence sizeup,swap`` only.
- ``repair_timing`` removes the wires of nets around the sizing and pin swaps
  that it tries, also where it takes the move back (26 nets for one resized
  cell here, none for hold buffers). Such nets are routed again with the
  changed ones.

Round on the small design
-------------------------

Run ``gcd_eco`` used two threads, ``SETUP_SLACK_MARGIN`` 10 ps,
``HOLD_SLACK_MARGIN`` 20 ps and a clock of 1,070 ps in place of the example's
310 ps, so that the slow corner misses setup by a little. The stock route
already misses hold at FF by 11.6 ps. The script reported::

   ECO: 68 nets to route again (42 pins, 24 wires, 2 cells)
   ECO: the router rewrote 71 nets, 68 of the 68 changed ones and 3 others, in 00:00:18 (router) and 25 s (wall)
   ECO: markers after each pass: 24 5 5 0
   ECO: other nets rewritten: _009_ net122 clknet_0_clk

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock route
     - After the round
   * - Setup at SS, extracted
     - -25.6 ps
     - -27.3 ps
   * - Hold at FF, extracted
     - -11.6 ps
     - +32.5 ps
   * - Cells added or resized
     - none
     - 21 hold buffers, 1 resized
   * - Router markers by pass
     - 63 9 8 0
     - 24 5 5 0
   * - Router run time
     - 30 s
     - 18 s
   * - Markers from ``drt::check_drc``
     - 5
     - 8

Compared with the input, 395 nets kept their wires exactly, 36 changed and
21 are new, and no unchanged cell moved. Estimated slack after the repair was
within 2 ps of the extracted one (hold +33.2 against +32.5 ps). The same run
on ``6_final.odb`` removed the fill and gave the same net and marker counts.
Setup did not close. The one failing path ends at the output port
``resp_msg[15]``, where sizing and pin swaps gained 0.3 ps on the estimate,
and extracted it ended 1.7 ps worse.

The checks that fail the script were seen to fail once. A copy of the script
that removes every wire ahead of the router (run ``gcd_all_wires``) stopped
with::

   Error: route_eco_all_wires.tcl, 198 the router rewrote 384 nets that the round did not change, against 68 changed

Open
----

- The script has not run on a partition. The sign-off command's notes on
  closing expect about 2 minutes of detailed routing per 10,000 cells
  whatever the change, and a possible stop with ``DRT-1231`` on untouched
  nets. The script then lists the ``DRT-1231`` lines and asks for their nets
  in ``VEQ_ECO_NETS``. That path has not been seen to run.
- ``drt::check_drc`` counts markers that the router's own report does not, on
  the stock route too (5 against 0). Sign-off DRC decides.
- Antennas are not checked in the round.

On the bank
-----------

The stage's first round on the bank (seven threads) read its routed database
at setup +39.3 ps and hold -6.1 ps on extracted parasitics, both corners, and
repaired hold to +8.2 ps with buffers on 56 nets. The router then stopped in
its fourth pass on a pin beside a new buffer::

   [ERROR DRT-1231] Pin u_stash.g_entry\[15\].key\[14\]$_DFF_P_/D does not have access point

The bank's ECO settings now name that pin's net (``net3099``), and the second
round routed 57 nets to no marker, in 37 min 15 s in the router::

   ECO: markers after each pass: 103 11 6 3 3 0
   ECO: the router rewrote 269 nets, 57 of the 57 changed ones and 212 others, in 00:37:15 (router) and 2304 s (wall)

The 212 others are mostly clock nets beside the changed ones, whose double
spacing the router rewrote with them. The script's bound on other nets
(twice the changed ones and 20) stopped the round before it wrote its
database, although the router had not started over. The bound is now 5% of
the routed nets (about 16,000 in the bank), which a router that starts over
exceeds many times. The round was run again with that bound.

The router's first pass takes most of the time, since it visits every tile
of the partition however few nets changed: about 15 minutes of the 37 here.

Constraints after parasitics
----------------------------

The ring writer's build of commit 598f9f8 left its round at setup +24.9 ps
and hold +3.5 ps on the round's own timing, and its sign-off run then read
hold -1.0 ps at SS on ``ret_data[110]`` (run in a separate folder). The round
had read the constraints before the parasitics. Their port budgets count
from the register whose clock arrival is nearest the mean, and the helper
chose it on a tree without wire parasitics. The same path timed in two
sessions on that build's final database, both corners loaded:

.. list-table::
   :header-rows: 1

   * - Order
     - Reference register
     - Arrival at ``u_pipe.buffer_data[110]/D``
     - Hold slack at SS
   * - constraints, then parasitics
     - ``u_msi.g_entry[9].stored[16]``
     - 411.5 ps
     - +16.1 ps
   * - parasitics, then constraints
     - ``u_pipe.r2_payload[5]``
     - 395.8 ps
     - +0.4 ps

Sign-off reads the parasitics first and took a register of the same arrival
(313.3 ps against 314.7 ps), so the round now reads its constraints after
the parasitics, as sign-off does. The top's route step reads them again once
its global route's estimates are set. The ring writer's round on the same
routed database then saw hold +0.5 ps before repair (+1.5 ps before),
repaired it to +8.0 ps and ended at setup +21.7 ps and hold +3.5 ps, with no
marker. Its sign-off run passed slack in both modes at every corner (run in
a separate folder, 07:20); the build of ``make signoff`` judges it again.

Three rounds
------------

With the re-derived budget set (``doc/budgets.rst``), one round on each
partition left misses that its own estimates did not show. The bank's round
repaired hold to +8.0 ps on its estimates and read -4.6 ps at FF once its 219
changed nets were routed and extracted; the ring writer's repaired setup to
+11.4 ps and read -1.1 ps at SS and -11.2 ps of hold at FF on six ``u_msi``
scan inputs. Sign-off read the same figures on those databases (builds in a
separate folder). The stage now runs the round three times: the first from
the router's database, and two more, each from the round before's routed
database, extracted in a session of its own, with a setup aim of
``VEQ_ECO_FINAL_SETUP_MARGIN`` (5 ps), since every net it reads is
extracted. A round that finds nothing under its margins writes the database
as it came and does not start the router. Each endpoint that hold repair
leaves under its margin gets a buffer in front of it, where its setup slack
allows; in these rounds repair left none.

From the build of commit 27c1e02 (six threads, ``5_2_route_eco1.log`` to
``5_2_route_eco3.log``), slack read from each round's own extraction after
its route:

.. list-table::
   :header-rows: 1

   * - Partition, round
     - Nets routed again
     - Markers, first and last pass
     - Setup at SS
     - Hold at FF
   * - ``veq_bank`` 1
     - 219 (21 others rewritten)
     - 336, 95
     - +31.2 ps
     - -4.6 ps
   * - ``veq_bank`` 2
     - 12
     - 22, 0
     - +31.2 ps
     - +8.0 ps
   * - ``veq_bank`` 3
     - none; the router did not run
     -
     - +31.2 ps
     - +8.0 ps
   * - ``veq_ring`` 1
     - 563 (44 others rewritten)
     - 2926, 142
     - -1.1 ps
     - -11.2 ps
   * - ``veq_ring`` 2
     - 52 (2 others)
     - 77, 0
     - -1.7 ps
     - +7.8 ps
   * - ``veq_ring`` 3
     - 6
     - 20, 0
     - +0.8 ps
     - +8.1 ps

The first round's last markers (95 and 142, shorts and end-of-line spacing
among them) were cleared by the second round's router, which works on every
marker it finds. The ring writer's second round read +13.6 ps of setup on its
estimates before routing and -1.7 ps after, on a path whose OA21x2 drives
18 fF of wire to ``u_aw.u_port.out_data[33]``; the third read +13.8 ps and
+0.8 ps. Buffering is not among the round's setup moves (RSZ-0074 on routed
databases), and a buffer after such a driver, tried by hand on the second
round's database, read 33 ps worse, because the long wire's extracted
parasitics stay with the driver's net until it is routed again; it is not
in the flow.

In that build the rounds ran as two stages: rounds 1 and 2 of commit 35e8ac1,
and round 3, added in 27c1e02, by its own command from the Makefile on the
second round's database, after which the final and view stages ran again.
The ECO stage's hash then covered its scripts and settings, not the
Makefile's recipe, so a build folder that held an ECO stage of an earlier
commit did not rerun it for a change of rounds alone. Since commit 07d98e8
the recipe is in ``flow/route_eco.mk``, which the stage's hash covers.

The top's router markers
------------------------

The top's ECO round of the 27c1e02 build changed 5 nets and ended with 88
metal-spacing markers (15 on M1, 73 on M2), each between one of the tree's
40 gated and root clock nets and a neighbour: the supply rails, an ICG's
own shapes or a signal net. The top's tree gives those 40 nets a
non-default rule of double spacing (``CTS_NDR_0`` to ``CTS_NDR_19``), and
the partitions take such rules off before their global route, while the top
keeps them.

To find where the markers came from, the router was started on the top's
routed database (``route.odb``, 0 markers at the end of its route) in a new
session, with the fill taken out as the ECO does, nothing changed, and
``detailed_route -droute_end_iter 1`` at two threads:

- with the rules as the database holds them: 88 markers after the first
  pass (Metal Spacing, 15 on M1 and 73 on M2), the ECO's count;
- with the rules taken off the 40 nets: 0 markers.

So a new router session reads the tree's routed pin-access wires on M1 and
M2 against the double spacing, while the session that routed them did not
count them. The markers were never the ECO's changes. They stand on wires
that sign-off's ``routing`` and ``drc`` checks pass under the kit's own
rules.

The top's ECO now takes the rules off (``flow/veq_top/eco_route.tcl``,
commit 7c02560) before it routes. The clock wires stay as they were routed, with their
double spacing, and only the changed nets are routed under the kit's rules.
The top built on the new abstracts (runs/abstract_shapes.rst), whose ECO
round ran with this change, routed its 4 changed nets with markers 6 and
then 0 after its passes. Its 421 clock nets came out of the round with the
same wire shapes and vias, listed net by net from ``route.odb`` and
``eco.odb``. The round's report counted the 40 nets among the rewritten
ones, because it compared the wires' encoding, which also holds the rule.
``wire_record`` in ``flow/common/route_eco.tcl`` now compares each net's
sorted shapes and vias instead. Its procedure, run by itself on those two
databases, finds 3 nets changed, and none outside the round's 4; it has not
yet run inside an ECO round.

