CI test command: first timed runs
=================================

``make test`` is the command that CI runs on every landing (``.ci/run`` calls
it). It runs these parts side by side and fails when any of them fails:

* ``signoff run --only lock,design,bench,mutants,coverage`` on ``veq_bank``,
  ``veq_ring`` and ``veq_top``
* the bank through global placement with its constraint and supply checks
  (``make ci-flow``)
* the rest of both partition placements and the top's synthesis and
  placement, which the later parts need
* ``signoff run --early`` on the bank's and the ring writer's placed
  databases and on the top's synthesized netlist
* the floorplan and scan check on the bank's placed database and on the top's
  placed database with the flow settings, and its failing case

Each part writes ``build/ci/PART.log`` and prints its verdict and time. With
the defaults (5 parts at once, 2 threads each and 4 for the top's mutants) it
stays within 12 threads. Other jobs ran on the machine during the runs below,
so they used 3 parts at once and 2 threads each (``CI_JOBS=3 CI_TOP_CORES=2``).

Run on commit 82de795
---------------------

We cloned the repository into a new folder with ``build`` as a plain folder
and an empty ``HOME``, added the two files that were not committed yet
(``flow/ci.mk`` and the bench changes in ``tb/veq_tb.sv``) and ran
``.ci/run``. It took 1,551 s and failed.

.. list-table::
   :header-rows: 1

   * - Part
     - Verdict
     - Time (s)
   * - function-veq_top
     - pass
     - 475
   * - function-veq_bank
     - pass
     - 175
   * - function-veq_ring
     - pass
     - 165
   * - flow (bank through global placement)
     - pass
     - 159
   * - bank-place, ring-synth, ring-place
     - pass
     - 21, 53, 165
   * - top-synth, top-place
     - pass
     - 43, 1,089
   * - early-veq_bank
     - pass
     - 35
   * - early-veq_ring (synthesized netlist)
     - fail
     - 40
   * - early-veq_top
     - fail
     - 29
   * - floorplan-veq_bank
     - fail
     - 0
   * - floorplan-veq_top
     - fail
     - 5

The lock check reports N/A in a clone, because the locked files are not beside
it. That is how ``signoff`` treats a checkout on its own, and no part fails on
it.

Run on commit eb92df3
---------------------

After the partition views gained a typical-corner Liberty (the top's early
check errored without it) and the flows' fixes were committed, we cloned the
repository again into an empty folder, with ``build`` a plain folder and an
empty ``HOME``, and ran ``.ci/run`` with its defaults. It passed in 623 s,
while two partition routes of another run shared the machine.

.. list-table::
   :header-rows: 1

   * - Part
     - Verdict
     - Time (s)
   * - function-veq_top, function-veq_bank, function-veq_ring
     - pass
     - 262, 150, 174
   * - flow (bank through global placement)
     - pass
     - 110
   * - bank-place, ring-synth, ring-place
     - pass
     - 21, 37, 160
   * - bank-views, ring-views
     - pass
     - 17, 28
   * - top-synth, top-place
     - pass
     - 43, 382
   * - early-veq_bank, early-veq_ring, early-veq_top
     - pass (top: SIGNOFF PARTIAL, constrained open on its pending row)
     - 34, 58, 21
   * - floorplan-veq_bank, floorplan-veq_top, floorplan-fails-veq_top
     - pass
     - 0, 1, 1

Mutants and coverage
--------------------

The first mutant runs, before the bench changes below, caught 25 of 30 and
18 of 20 in the bank, 27 of 30 and 19 of 20 in the ring writer and 22 of 30
and 17 of 20 at the top, which failed the bar of 26 of 30. After the changes,
in the run above:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
   * - ``veq_bank``
     - 28 of 30
     - 20 of 20
     - 100%
     - 100%
   * - ``veq_ring``
     - 29 of 30
     - 19 of 20
     - 100%
     - 99.3%
   * - ``veq_top``
     - 28 of 30
     - 18 of 20
     - 100%
     - 99.6%

The twelve runs take 1.27 s of simulation together. Coverage passes at every
level, so CI runs it. The one branch left is the saturation of the coalescing
timer at 63, which needs 63 token visits of one queue, about 4.1 million
cycles.

The bench gained these cases, each from a survivor:

* a record for a key that is in neither way of a set that fails parity, which
  counts a parity error and no miss
* both ways and all 32 stash entries of one set in every bank, read back, hit
  by records and deleted, then one insert too many (status 2 and the count),
  once with the keys and fields and once with their complements, so that
  every stored bit is seen at 0 and at 1
* raw entries of a key and of its complement in every bank, which hash to the
  same set, so that every key bit of a lookup is seen at 0 and at 1
* the parity count of every bank driven to saturation at 4,095
* the held-record case of the credits run repeated 80 times, so that the
  record whose data is held takes every tag in turn, and a check that the
  packets after the 64 live tags are not accepted
* two queues of every AXI ID interrupting on each record with that ID's
  responses held, so that a later MSI becomes ready before the earlier one's
  response
* the ports sampled on the falling edge two edges into each reset, the count
  of one queue saturated at 255, and a reset with ``test_mode`` high

These survivors remain. No short test reaches them, and each level passes its
bars without a pending row.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no test sees it
   * - ``veq_bank``
     - ``s2_kill`` set for every packet that is not a rewritten record
     - the ring writer reads ``ret_kill`` only for records
   * - ``veq_bank``
     - reset of the sweep counter lost
     - the counter ends each sweep at 0, and a reset during a sweep only
       shortens the bank's next sweep, which the ring writer's sweep of the
       same length hides at ``ing_ready``
   * - ``veq_ring``
     - reset of ``tag_write`` lost
     - every tag is written at its arrival before retirement reads it
   * - ``veq_ring``
     - W output register not cleared in reset
     - it shows only on ``axi_wdata`` and ``axi_wstrb`` while ``axi_wvalid`` is
       low, which the interface leaves free
   * - ``veq_top``
     - test pin of the bank 0 input clock gate inverted
     - the extra loads carry nothing that a later stage reads without its
       valid (reasoned from the RTL, not proved)
   * - ``veq_top``
     - one bit of the key hash inverted
     - every key moves to another set alike, which no packet can see
   * - ``veq_top``
     - sync output register not cleared after a transfer
     - it shows only on ``sync_data`` while ``sync_valid`` is low
   * - ``veq_top``
     - reset of ``axi_bready`` lost
     - the top holds ``axi_bready`` low while ``rst_n`` is low, so the extra
       cycle never reaches the port

Failures and fixes
------------------

* ``early-veq_ring`` failed on its synthesized netlist: the set_case_analysis
  of the shift SDC on the scan flops' SE pins matched nothing, since the flow
  swaps the scan flops in at the floorplan. CI now runs the ring writer's
  early check on its placed database, which passed (exceptions, constrained
  and sdc, and taps on all 32,831 cells).
* ``early-veq_top`` failed in sdc and constrained on that commit: no
  ``[[timing.port]]`` for the scan ports, the port drivers and the shift mode,
  ``set_input_delay`` on the output ``ing_ready`` in the shift SDC, and no
  input delay on ``sns_ref_clk`` in shift.
* ``floorplan-veq_bank`` failed twice on the global placement of that commit. The chain
  count takes the 41 clock gates and the 6 SRAMs for flops (4,381 of 4,428
  on chains, where all 4,381 scan flops are), and the layer check asks for a
  global route, which the database has not got yet.
* ``floorplan-veq_top`` failed on the pin sides of the partitions (188 of 587
  bank pins off their face, 407 of 407 ring writer ``axi_`` and ``sync_`` pins
  off the east face). The failing case did not run after it, which is now a
  part of its own.
* ``top-place`` took 1,089 s, of which the global route took 16 minutes with
  congestion. It sets the wall time.

Run on the working tree
-----------------------

We ran ``.ci/run`` again the same way on a copy of every tracked and new file
of the working tree, which holds the flow and constraint changes that were
about to land. It took 697 s and failed in two parts.

.. list-table::
   :header-rows: 1

   * - Part
     - Verdict
     - Time (s)
   * - function-veq_top, -veq_bank, -veq_ring
     - pass
     - 428, 145, 165
   * - flow, bank-place, ring-synth, ring-place
     - pass
     - 114, 22, 38, 161
   * - top-synth, top-place
     - pass
     - 44, 285
   * - bank-views, ring-views
     - pass
     - 12, 19
   * - early-veq_bank, early-veq_ring (placed)
     - pass
     - 34, 58
   * - floorplan-veq_bank, floorplan-fails-veq_top
     - pass
     - 0, 2
   * - early-veq_top
     - fail
     - 28
   * - floorplan-veq_top
     - fail
     - 2

* ``early-veq_top`` without the partitions' views: no ``[[timing.clock]]``
  gives the uncertainty of ``sns_ref_clk`` in shift, and nothing fails under
  the pending row for the ring writer's constant AXI outputs, which needs the
  views. With the views (the two views parts, added to CI after this run and
  run by hand on its database) the check cannot start, because the
  configuration asks for a typical Liberty of each partition that the views
  stage does not write.
* ``floorplan-veq_top``: ``keepout_shapes`` finds 12 M4 route guides of the
  sensor's ``code`` nets inside the keep-out ring. The other 45 items pass.

The top's global route took 285 s in all here against 1,089 s before, so the
function of the top (428 s with 2 threads) now sets the wall time. With the
defaults of 5 parts and 4 threads for the top's mutants it should be shorter,
which we have not timed.

Not run here: gate-level simulation and every check after placement.
