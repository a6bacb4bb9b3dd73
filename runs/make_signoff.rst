Full sign-off run from a clean checkout
=======================================

``make signoff NUM_CORES=6 TOP_THREADS=8 SIGNOFF_CORES=4 SIGNOFF_JOBS=2
SIGNOFF_RECORD=--record`` ran in a fresh clone of main with an empty build
folder, from 08:02 to 10:57 (10,496 s). It was started at commit 7ec1bf2, and
the clone was moved forward twice before the top's first stage, to 141f25a
(08:12, the scan outputs 60 ps tighter in the top's flow and the hand-off SDC
from the sign-off constraints) and to 603eb0d (08:45, the partitions' hand-off
SDC). Neither changes an input of a partition stage.

Two levels missed on their first sign-off run, and each was fixed by a
scripted ECO in the same build folder and run again:

- The bank's first run failed ``clocks`` on five clock pins of one leaf of
  ``u_stash.g_entry[3]`` (68.8 ps against 60 ps at TT). The route ECO now
  gives such a leaf a copy of its buffer among the slow pins (commit a248b0d).
  The bank's ECO and final stages ran again from the kept router database
  while the ring writer was still routing, before the top's abstracts were
  written, and its second run passed. The ring writer's ECO round, which ran
  after the change, found no pin over the bound and copied no buffer.
- The top's first run failed ``slack`` on one endpoint, hold -2.0 ps at FF on
  the scan input ``u_response.g_slot[1].word_q[49]/SI`` from
  ``u_response.rrsp_valid_q``. No other endpoint of the top was under
  +10 ps. The top's ECO round is now on by default (commit 110b610). It
  inserted one hold buffer and routed two nets again, and the router rewrote
  88 neighbours, with markers 92 91 91 8 2 0 in 14 min. The final stage,
  the views and the top's sign-off ran again.

``pending``: the row ``veq_top:levels`` was taken out (commit 4f63d8f) once both
partitions passed, before the top's sign-off.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold
     - IR drop, VDD and VSS
     - Power at the workload
   * - ``veq_bank``
     - SIGNOFF PASS, 27 checks (second run, 09:36)
     - +42.8 ps
     - +7.6 ps
     - 0.46% and 0.43% (share 0.5%)
     - 37.27 mW
   * - ``veq_ring``
     - SIGNOFF PASS, 27 checks (first run)
     - +26.7 ps
     - +3.5 ps
     - 0.45% and 0.43% (share 0.5%)
     - 51.10 mW
   * - ``veq_top``
     - SIGNOFF PASS, 28 checks (second run, 12:21)
     - +20.8 ps
     - +6.3 ps (FF)
     - 1.58% and 1.61%, ``VDD_SNS`` 0.15%
     - 209.48 mW in all

The sign-off's figures are in ``runs/signoff.csv`` (``--record``).

Step times
----------

From ``build/signoff/make_signoff_times.txt``::

   signoff: veq_bank PASS in 2181 s
   signoff: signoff-veq_bank FAIL in 574 s
   signoff: veq_ring PASS in 5372 s
   signoff: top-abstracts PASS in 88 s
   signoff: top-place PASS in 715 s
   signoff: signoff-veq_ring PASS in 883 s
   signoff: top-cts PASS in 235 s
   signoff: top-route PASS in 1758 s
   signoff: top-final PASS in 52 s
   signoff: top-views PASS in 34 s
   signoff: signoff-veq_top FAIL in 1892 s
   signoff: 10496 s in all

Afterwards: the bank's ECO, final and abstract stages 14 min, its sign-off
578 s; the top's ECO, final and views 1,072 s, its sign-off 1,074 s (eight
threads).

Partition routes, six threads each:

.. list-table::
   :header-rows: 1

   * - Level
     - Detailed route, markers by pass
     - ECO round
     - After the ECO, extracted
   * - ``veq_bank``
     - 7182 1456 1108 65 10 10 0, 16.6 min
     - 170 nets changed (one leaf buffer copy and hold buffers), 203
       rewritten, markers 281 30 39 0, 7 min
     - setup +33.1 ps, hold +7.6 ps
   * - ``veq_ring``
     - 16237 2438 1996 75 9 8 8 1 0, 32.2 min
     - 226 nets changed, 246 rewritten, markers 1204 53 26 1 1 0, 13 min
     - setup +21.7 ps, hold +3.5 ps

The top's route repaired hold 30 ps above zero on the global route's
parasitics (2,312 hold buffers) and routed with markers
8407 2237 1412 56 8 8 6 0.

The project's checks
--------------------

On the first top (before its ECO round), from ``make signoff``:

::

   FLAT func SS setup WNS 17.3 ps TNS 0.0 ps, 0 failing endpoints
   FLAT func FF hold WNS -2.0 ps TNS -2.0 ps, 1 failing endpoints
   LATENCY 546.4 ps at u_bank2/u_stash.g_entry[16].fields[22]$_DFF_P_/CLK (limit 560)
   SKEW 72.2 ps, earliest 474.2 ps at u_bank1/u_stash.g_entry[3].key[16]$_DFF_P_/CLK (limit 100)
   PASS insertion delay and skew within limits

The scan outputs' flow margin took the functional setup at ``scan_out[6]``
from -21.4 ps to +17.3 ps flat. The one hold miss was the top's own, which
the ECO round mended. The flat insertion delay and skew pass for the first
time (596.2 ps and 145.6 ps on the build before); the trunk reaches bank 2
13 ps after the other banks, and the ring writer's registers now meet the
banks' (means 497.0 and 493.5 to 507.0 ps).

After the top's ECO round
-------------------------

Every check of ``make signoff`` ran again, with the same variables, on the
final databases and the top's second sign-off run (12:41 to 12:57)::

   check flat-timing PASS in 230 s
   check top-clock-latency PASS in 25 s
   check port-budgets FAIL in 113 s
   check sensor-timing PASS in 96 s
   check scan-shift PASS in 164 s
   check xcheck PASS in 52 s
   check utilization PASS in 5 s
   check vt-share PASS in 4 s
   check keepout PASS in 5 s
   check vdd-sns-stack PASS in 3 s
   check sensor-views PASS in 0 s
   check check-abstracts FAIL in 49 s
   check clock-routes FAIL in 2 s

::

   FLAT func SS setup WNS 17.5 ps; hold WNS 25.0 ps
   FLAT func FF setup WNS 257.7 ps; hold WNS 5.9 ps
   FLAT shift SS setup WNS 555.3 ps; hold WNS 22.2 ps
   FLAT shift FF setup WNS 811.1 ps; hold WNS 5.9 ps
   LATENCY 546.4 ps (limit 560), SKEW 72.2 ps (limit 100)
   SENSOR FF trim hold slack 143.5 ps (library 25.0 ps); every pin met at SS and FF
   KEEPOUT cells 0, M1 to M4 shapes 0, over 16385 routed nets
   VT_SHARE SLVT 0.000 (0 of 106416 cells, limit 0.28)
   UTILIZATION veq_bank 0.569, veq_ring 0.564, veq_top 0.627

The three misses stand in the pending list. Port budgets: bank 2's ``dsp_``
arrive at 681.3 ps against 650 at SS, the ring writer's AXI and sync inputs
at up to 698.4 ps against 550 (``sync_ready``), and minimum budgets miss at
FF by up to 26.5 ps (bank 2 ``rst_n``) and at the ring writer's ``rrsp_``
outputs by 63.7 ps at SS. Abstracts: 12 bank and 14 ring writer wire shapes
lie in the pin openings. Clock routes: two bank and four ring writer leaf
nets are routed 1.59 to 2.03 times their estimate; the top has none.

What this run does not show
---------------------------

- It is not one pass: the bank's ECO and the top's ECO ran after their
  first sign-off runs, with the flow changes above, in the same build. A
  ``make signoff`` of commit 110b610 or later from a clean checkout would run
  them in order, but has not been run.
- ``make handoff`` ran on this build afterwards (61 s) and wrote every view
  of the top and of both partitions; the views were not read back by another
  tool.
