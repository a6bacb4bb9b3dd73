Sign-off build with the bank's gate copies and the ring writer's late clock gates
=================================================================================

This build takes three changes to the build of commit db2331f
(``runs/make_signoff_2.rst``) through ``make signoff`` at every level:

- the bank's clock gate copies and delay buffer removal
  (``VEQ_GATE_SPAN_UM`` 30, ``VEQ_DELAY_BUFFERS_OUT`` 1, commit a043f83), for
  the flat skew;
- two trim cells ahead of the clock pins of the ring writer's two write-data
  skid gates, whose enables come from ``axi_wready`` (``VEQ_LATE_GATES``,
  commits 3593fb8 and 454afdd), for the ring writer's setup;
- the bank's ``ret_*`` output minimum at -75 ps in place of -60 ps (commit
  2382513), for the port budget.

It ran in a fresh clone with an empty build folder on 2026-12-24 and 25::

   make signoff NUM_CORES=6 TOP_THREADS=8 SIGNOFF_CORES=4 SIGNOFF_JOBS=2 SIGNOFF_RECORD=--record

How it ran
----------

- The first invocation, at commit 2382513 from 23:32, built the bank
  (2,762 s) and signed it off (PASS). Its ring writer had only the second
  skid gate delayed; after the tree step's repair the first gate's enable
  read -40.9 ps, through the buffered take signal from ``axi_wready``, so the
  ring writer's flow was stopped in global routing and no top was built.
- Commit 454afdd names both gates. ``make veq_ring-abstract NUM_CORES=6`` in
  the same clone rebuilt the ring writer from its tree step (00:04 to 01:54);
  its earlier stages were reused by their input hashes.
- The second invocation, at commit de8a416 from 01:54, reused both
  partitions by hash and ran the top, the three sign-off runs and the checks.
- Its ring writer sign-off run read setup +26.0 ps and failed only on
  ``pending``: the row ``veq_ring:slack`` had nothing left under it. Commit
  f105b94 takes that row and ``veq_top:levels`` out of ``signoff/pending``,
  and the ring writer's run was repeated with ``--record`` (02:25 to 02:42,
  SIGNOFF PASS) before the top's run started. The top's sign-off run and the
  checks read the pending list of f105b94.

No flow input changed while the build ran; the commits after 454afdd touch
only documents and the pending list.

Verdicts
--------

``make signoff`` in all: the second invocation took 6,894 s, and its only
failed step is the first ring writer run above.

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
     - +21.0 ps
     - +8.0 ps
     - 0.46% / 0.43%
     - 37.54 mW
   * - ``veq_ring``
     - SIGNOFF PASS, 28 passed (the repeated run)
     - +26.0 ps
     - +8.0 ps
     - 0.45% / 0.43%
     - 51.02 mW
   * - ``veq_top``
     - SIGNOFF PASS, 29 passed, ``levels`` among them
     - +10.9 ps
     - +6.2 ps
     - 1.58% / 1.61%, ``VDD_SNS`` 0.15%
     - 210.60 mW

Hold is the least over both modes and three corners: the top's +6.2 ps is
in mode ``shift`` at FF, from ``rst_n`` to a bank reset register; in mode
``func`` it reads +17.1 ps at FF. The top's setup is at ``ing_key[24]``.

The bank's figures repeat between the two invocations (its stages were
reused). Release runs, ``signoff run signoff/NAME.toml --release -j 3 --out
build/signoff_release/NAME``, each after its level's ``--record`` run:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Ran
   * - ``veq_bank``
     - SIGNOFF PASS, 29 passed (``lock`` and ``record`` among them); not
       applicable: frozen, antenna, rebuilt, levels, faults
     - 00:43 to 00:59 on the pending list of 2382513, and again 03:56 to
       04:13 on that of 44cfb83 (empty), with the same verdict
   * - ``veq_ring``
     - SIGNOFF PASS, 29 passed; not applicable as for the bank
     - 02:43 to 03:05 on the pending list of f105b94, and again 03:56 to
       04:20 on that of 44cfb83, with the same verdict
   * - ``veq_top``
     - SIGNOFF PASS, 30 passed (``levels``, ``record`` and ``drc`` among
       them); not applicable: frozen, antenna, rebuilt, faults
     - 03:55 to 04:45 on the pending list of 44cfb83, four cores

This build is release 1.2.

The ring writer
---------------

The tree step put two BUFx2 cells ahead of each skid gate's clock pin::

   LATE GATE u_wdata.u_first_gate.u_icg: clock from 230.7 to 274.5 ps with 2 trim cells
   LATE GATE u_wdata.u_second_gate.u_icg: clock from 229.3 to 272.4 ps with 2 trim cells

The ring writer's worst setup slack along the flow (the flow's own timing at
the slow corner; the ECO rounds on extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Step
     - This build
     - Build of db2331f
   * - tree step, after repair
     - -5.4 ps, at the first gate's enable
     - -29.7 ps
   * - global route, end of the step
     - +9.3 ps
     - -27.8 ps, at the second gate's enable
   * - routed, before the ECO rounds
     - -7.0 ps
     - -1.4 ps
   * - after the ECO rounds, extracted
     - +23.9, +24.9, +24.9 ps
     - -0.9, -1.4, -0.7 ps
   * - sign-off, SS
     - +26.0 ps, ``axi_wready`` to ``u_wdata.u_first_gate.u_icg/ENA``
     - -0.8 ps

On the sign-off run's extracted SS parasitics (late arrivals with the 5%
derate, from the ``clk`` port with its BUFx2 driver; an sta script outside
the repository) each gate is now clocked at 293.4 ps, 61 ps later than on
the build of db2331f (232.3 ps), and its 281 and 282 registers at 422.1 to
432.5 ps. Those registers keep 44.4 ps (first) and 398.8 ps (second) of
setup and 35.9 ps of hold at SS. They are now the ring writer's latest: its
register clock pins span 339.4 to 432.5 ps (93.1 ps, mean 382.4 ps), against
333.8 to 401.1 ps (67.3 ps) before. The trim cells delay the gates more once
extracted than the tree step's estimate of 44 ps.

The bank
--------

On the same script, the bank's clock pins span 265.2 to 323.5 ps (58.3 ps,
mean 291.9 ps), against 301.1 to 394.0 ps (92.9 ps) on the build of db2331f.
Setup at SS is +21.0 ps (+41.3 ps before), hold +8.0 ps, power 37.54 mW
(37.33 mW). Its ``ret_*`` outputs meet the new minimum: output hold at FF
+8.2 ps (``ret_data[80]``).

The top
-------

The top's trunk took the partitions' new mean insertion delays from their
views (bank 243.6 ps, ring writer 300.2 ps, SS, without a port driver) and
tapped them at 226.0 to 245.2 ps (banks) and 182.0 ps (ring writer) on the
tree step's estimate. Detailed routing ended at 0 markers (8,678, 2,014,
1,434, 73, 3, 3, 0); the ECO round added no buffer and routed 2 nets again,
with 0 markers. Sign-off's ``drc`` (258 rules), ``routing`` and ``lvs``
pass.

The project's checks
--------------------

From ``build/signoff/make/check-*.log``, all passing::

   FLAT func SS setup WNS 14.1 ps; hold WNS 31.9 ps
   FLAT func FF setup WNS 230.6 ps; hold WNS 8.0 ps
   FLAT shift SS setup WNS 551.3 ps; hold WNS 21.2 ps
   LEVEL top        2240 pins, mean 475.9 ps, from 451.7 to 496.9 ps
   LEVEL u_bank0    4391 pins, mean 468.5 ps, from 441.8 to 500.2 ps, clk pin 219.6 ps, mean 248.9 ps inside
   LEVEL u_bank1    4391 pins, mean 477.5 ps, from 450.8 to 509.1 ps, clk pin 229.1 ps, mean 248.4 ps inside
   LEVEL u_bank2    4391 pins, mean 480.6 ps, from 453.9 to 512.3 ps, clk pin 231.9 ps, mean 248.7 ps inside
   LEVEL u_bank3    4391 pins, mean 468.7 ps, from 442.0 to 500.4 ps, clk pin 219.7 ps, mean 249.0 ps inside
   LEVEL u_ring     8091 pins, mean 465.5 ps, from 421.6 to 515.9 ps, clk pin 158.2 ps, mean 307.3 ps inside
   LATENCY 515.9 ps at u_ring/u_wdata.first[250]$_DFF_P_/CLK (limit 560)
   SKEW 94.3 ps, earliest 421.6 ps at u_ring/u_issue.w_done[54]$_SDFF_PP0_/CLK (limit 100)
   BUDGET SS u_bank2 ret_* out  min  -53.3 ps of  -75, margin   21.7 at u_bank2/ret_data[252]
   BUDGET FF u_ring ret_* in   min   37.1 ps of   30, margin    7.1 at u_ring/ret_valid
   BUDGET SS u_ring sync_* out  max  634.6 ps of  660, margin   25.4 at u_ring/sync_valid
   CLOCK NETS 659, estimate 17584.9 um, routed 16440.5 um, ratio 0.935  (bank)
   CLOCK NETS 1060, estimate 37654.2 um, routed 35928.7 um, ratio 0.954 (ring writer)
   CLOCK NETS 411, estimate 6649.7 um, routed 6374.7 um, ratio 0.959   (top)
   KEEPOUT cells 0, M1 to M4 shapes 0, over 16410 routed nets
   VT_SHARE SLVT 0.000 (0 of 109360 cells, limit 0.28)
   UTILIZATION veq_bank 0.575, veq_ring 0.565, veq_top 0.627

Scan shift through every chain (2 in the bank, 4 in the ring writer, 4 of
the top's own), xcheck, the sensor interface at SS and FF, the ``VDD_SNS``
stack, the sensor views and ``check-abstracts`` pass too.

- Flat insertion delay and skew, on every level's final netlist and
  extracted SS parasitics, pass: 515.9 ps and 94.3 ps. The skew is now the
  ring writer's own spread: its earliest register (``w_done[54]``) and its
  latest (the first skid gate's registers, behind the trim cells) set both
  ends, and the banks lie inside, from 441.8 to 512.3 ps. On the build of
  db2331f the banks' spread of 94 ps set it at 108.4 ps. ``make
  top-clock-latency-fails`` on the same inputs fails as it should (``FAIL
  insertion delay above 100 ps``, ``FAIL skew above 10 ps``).
- ``make port-budgets`` passes at SS and FF. Bank 2's ``ret_*`` minimum
  reads -53.3 ps, which also holds the earlier -60 ps; the least margin is
  7.1 ps, at the ring writer's ``ret_*`` input minimum at FF.
- ``make clock-routes`` passes at every level; no clock net is routed
  beyond 1.5 times its estimate.

Not done
--------

- ``make handoff`` ran on this build afterwards and wrote the views of the
  top and both partitions to ``build/flow/handoff`` (337 MB); they were not
  read back by another tool.
- Flat insertion delay and skew are measured at SS only.
- The RTL is that of db2331f; ``make bench-fails`` and ``make -C model bad``
  were not run again on this build. The sign-off runs' bench, coverage,
  mutants and gate simulation passed at every level.
- Whether the top's placement repeats to the last flip was not looked at.
