Sign-off build of the deferred timer MSI repair
===============================================

This build takes the ring writer's repair of the deferred timer MSI (commit
150f421: a written record raises the MSI when the limit is not 0 and the
timer has reached it) and the flat insertion check on extracted parasitics
through ``make signoff`` at every level. It ran in a fresh clone with an empty
build folder on 2026-12-24::

   make signoff NUM_CORES=6 TOP_THREADS=8 SIGNOFF_CORES=4 SIGNOFF_JOBS=2 SIGNOFF_RECORD=--record

The first invocation (commit 150f421, from 18:06) built both partitions and
signed off the bank, and then stopped at the top's floorplan::

   [ERROR MPL-0005] Couldn't align pin u_ring/axi_awid[0] from the RightWayOnGridOnly layer M4 with the track-grid.

The abstract writer had added a ring writer wire of the pin's own net, one M4
track below the pin, to the pin as a second port, so the pin spanned two
tracks. Commit db2331f writes such a shape as an obstruction of its own width
and keeps only shapes on the pin's own track in the pin. The second
invocation, at db2331f from 20:36 (7,501 s), reused both partitions' flow
stages by their input hashes (they ran in 0 s, since db2331f changes only the
top's abstract writer, documents and the testbench) and ran every other step:
the top from its abstracts, the three sign-off runs and the project's checks.
The sign-off runs therefore use the testbench of db2331f, with the
``deferred_timer`` test. The ``lock`` check ran at every level.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold
     - IR VDD / VSS
     - Power
   * - ``veq_bank``
     - SIGNOFF PASS, 28 passed
     - +41.3 ps
     - +8.0 ps
     - 0.47% / 0.43%
     - 37.33 mW
   * - ``veq_ring``
     - SIGNOFF FAIL, 27 passed, slack failed
     - -0.8 ps
     - +8.1 ps
     - 0.45% / 0.43%
     - 51.02 mW
   * - ``veq_top``
     - SIGNOFF FAIL, 28 passed, levels failed
     - +31.2 ps
     - +24.3 ps
     - 1.58% / 1.61%, ``VDD_SNS`` 0.15%
     - 209.68 mW

The bank's figures repeat release 1.1 exactly (``runs/signoff.csv`` is
unchanged for it), as its inputs are the same. The top's only failure is
``levels``, which reads the ring writer's FAIL.

The ring writer's miss, from ``timing/func/SS/setup.rpt``::

   Startpoint: axi_wready (input port clocked by clk)
   Endpoint: u_wdata.u_second_gate.u_icg (rising clock gating-check end-point clocked by clk)
   -0.0008   slack (VIOLATED)

The path runs from the input's 650 ps budget, counted from the reference
register's clock arrival (366.8 ps), through six cells to a clock gate's
enable, whose clock arrives at 198.4 ps. It is not in the repaired logic. The ECO rounds read::

   round 1: -1.4 ps, repaired to +3.2 on estimates, 154 nets routed again, -0.9 ps extracted
   round 2: -0.1 ps (round 1's routed database), +2.6 on estimates, 8 nets, -1.4 ps extracted
   round 3: -1.4 ps, +3.8 on estimates, 4 nets, -0.7 ps extracted

Each round's final aim of 5 ps is lost again when the changed nets are
routed. Release 1.1 ended at +0.8 ps with the same rounds.

The project's checks
--------------------

From ``build/signoff/make/check-*.log``::

   FLAT func SS setup WNS 26.4 ps; hold WNS 19.6 ps
   FLAT func FF setup WNS 248.7 ps; hold WNS 8.0 ps
   FLAT shift SS setup WNS 565.3 ps; hold WNS 19.6 ps
   FLAT shift FF setup WNS 816.9 ps; hold WNS 8.0 ps
   LEVEL u_bank2    4391 pins, mean 486.8 ps, from 453.4 to 547.5 ps, clk pin 216.6 ps, mean 270.1 ps inside
   LEVEL u_ring     8091 pins, mean 472.5 ps, from 439.2 to 507.3 ps, clk pin 174.8 ps, mean 297.7 ps inside
   LATENCY 547.5 ps at u_bank2/u_stash.g_entry[10].fields[28]$_DFF_P_/CLK (limit 560)
   SKEW 108.4 ps, earliest 439.2 ps at u_ring/u_issue.w_done[54]$_SDFF_PP0_/CLK (limit 100)
   FAIL skew above 100 ps
   BUDGET SS u_bank2 ret_* out  min  -63.8 ps of  -60, margin   -3.8 at u_bank2/ret_data[250]
   FAIL port budgets at SS
   PASS port budgets at FF
   FAIL delaynet_17_clk routed 53.5 um against 24.7 um estimated (2.17)
   PASS every shape of veq_bank on its routing layers lies under the obstruction or in a pin, and every pin is open
   PASS every shape of veq_ring on its routing layers lies under the obstruction or in a pin, and every pin is open
   KEEPOUT cells 0, M1 to M4 shapes 0, over 15982 routed nets
   VT_SHARE SLVT 0.000 (0 of 109266 cells, limit 0.28)
   UTILIZATION veq_bank 0.574, veq_ring 0.564, veq_top 0.627

Scan shift through every chain, xcheck, the sensor interface at SS and FF,
the ``VDD_SNS`` stack and the sensor views pass too.

- ``make top-clock-latency`` now reads each level's final netlist and
  extracted SS parasitics from its sign-off run. Insertion passes at
  547.5 ps. Skew fails at 108.4 ps: every bank spreads about 94 ps from its
  own ``clk`` pin, and the ring writer's earliest registers arrive 12 ps
  before the banks' earliest. On the placement estimates that the check read
  before, release 1.1 read 530.3 ps and 78.1 ps. ``make
  top-clock-latency-fails`` on the same inputs, with limits of 100 ps and
  10 ps, fails as it should (``FAIL insertion delay above 100 ps``).
- ``make check-abstracts`` passes: the abstracts of commit 7c02560 and
  db2331f cover every partition shape in the pin openings. The top routed
  to 0 markers (8,774, 2,009, 1,388, 82, 4, 4, 0), and its ECO round, with
  the tree's clock routing rule taken off, had no net to change.
- ``make port-budgets``: bank 2's ``rst_n`` minimum at FF, 0.3 ps short on
  release 1.1, holds, and bank 2's ``ret_*`` minimum at SS is 3.8 ps short.
- ``make clock-routes``: one ring writer net of 1,056 is detoured to 2.17
  times its estimate, where release 1.1 passed.

The testbench
-------------

The sign-off runs' ``bench`` passed at every level with the ``deferred_timer``
test in the ``msi`` run (16 of 16 items at the top). On the ring writer before
the repair (commit 2a9d3a1) the same test fails::

   BENCH FAIL cycle 885: timer MSI of queue 1 not raised by the next record (response at cycle 857, no MSI by cycle 885)
   BENCH FAIL cycle 885: timer MSI with a lowered limit of queue 2 not raised by the next record (response at cycle 861, no MSI by cycle 885)

``make bench-fails`` shows it catching the repair's term taken out
(``record_timer_removed``) beside the other seven cases. The ring pipeline
model, with the new term, explores 6,270,672 states with no error, as
before. ``make -C model bad`` was not run again.

Not done
--------

- ``signoff run --release`` was not run, since two levels fail.
- ``make handoff`` was not run on this build.
- The ring writer's setup, the flat skew, the ``ret_*`` budget and the clock
  route stand in ``signoff/pending``. The bank with clock gate copies is in
  ``runs/bank_clock_spread.rst``.
