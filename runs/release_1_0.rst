Release 1.0: make signoff from a clean checkout in one pass
===========================================================

``make signoff NUM_CORES=6 TOP_THREADS=8 SIGNOFF_CORES=4 SIGNOFF_JOBS=2
SIGNOFF_RECORD=--record`` ran in a fresh clone of commit c9d725b with an
empty build folder, from 15:01 to 18:44 (13,332 s), and nothing was changed
in the clone or its build while it ran. Its last line is
``signoff: failed: check-port-budgets check-check-abstracts
check-clock-routes``: every flow stage and every level's sign-off run
passed, and three of the project's own checks missed, each on the pending
list. Commit c9d725b differs from 110b610, the flow of the build in
runs/make_signoff.rst, only in docs and records.

The build repeats that one exactly. Every partition route and the top's
route gave the same markers pass by pass (top: 8407 2237 1412 56 8 8 6 0),
and the ``--record`` runs rewrote ``runs/signoff.csv`` with the same
figures, byte for byte. What differs is the order: the bank's leaf buffer
copy and the top's ECO round, which came in the middle of that run, were in
the flow from the start, so each level passed on its first sign-off run.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - Setup at SS
     - Hold
     - IR drop, VDD and VSS
     - Power at the workload
   * - ``veq_bank``
     - SIGNOFF PASS, 27 checks
     - +42.8 ps
     - +7.6 ps
     - 0.46% and 0.43% (share 0.5%)
     - 37.27 mW
   * - ``veq_ring``
     - SIGNOFF PASS, 27 checks
     - +26.7 ps
     - +3.5 ps
     - 0.45% and 0.43% (share 0.5%)
     - 51.10 mW
   * - ``veq_top``
     - SIGNOFF PASS, 28 checks with ``levels``
     - +20.8 ps
     - +6.3 ps
     - 1.58% and 1.61%, ``VDD_SNS`` 0.15%
     - 209.48 mW in all

Not applicable at every level: lock, frozen, antenna, rebuilt, faults and
record; ``levels`` at the partitions. The top's mutant run kept the four
survivors that runs/ci.rst lists and explains.

Step times
----------

From ``build/signoff/make_signoff_times.txt``::

   signoff: veq_bank PASS in 2551 s
   signoff: signoff-veq_bank PASS in 704 s
   signoff: veq_ring PASS in 6091 s
   signoff: top-abstracts PASS in 88 s
   signoff: top-synth PASS in 5 s
   signoff: top-floorplan PASS in 17 s
   signoff: top-place PASS in 557 s
   signoff: signoff-veq_ring PASS in 843 s
   signoff: top-cts PASS in 198 s
   signoff: top-route PASS in 1776 s
   signoff: top-final PASS in 1263 s
   signoff: top-views PASS in 47 s
   signoff: signoff-veq_top PASS in 2826 s
   signoff: check-xcheck PASS in 67 s
   signoff: check-top-clock-latency PASS in 45 s
   signoff: check-scan-shift PASS in 196 s
   signoff: check-port-budgets FAIL in 139 s
   signoff: check-flat-timing PASS in 267 s
   signoff: check-utilization PASS in 6 s
   signoff: check-vt-share PASS in 6 s
   signoff: check-keepout PASS in 6 s
   signoff: check-vdd-sns-stack PASS in 5 s
   signoff: check-sensor-views PASS in 0 s
   signoff: check-sensor-timing PASS in 117 s
   signoff: check-clock-routes FAIL in 2 s
   signoff: check-check-abstracts FAIL in 62 s
   signoff: 13332 s in all

The ring writer's flow (6,091 s at six threads) and the top's sign-off run
(2,826 s, of which 2,324 s in mutants) set the wall time. Three partition
experiments of their own ran beside it from 15:31 (runs/abstract_pin_slots.rst,
doc/budgets.rst), which slowed it against the 10,496 s of the build before.

The project's checks
--------------------

::

   FLAT func SS setup WNS 17.5 ps; hold WNS 25.0 ps
   FLAT func FF setup WNS 257.7 ps; hold WNS 5.9 ps
   FLAT shift SS setup WNS 555.3 ps; hold WNS 22.2 ps
   FLAT shift FF setup WNS 811.1 ps; hold WNS 5.9 ps
   LATENCY 546.4 ps at u_bank2/u_stash.g_entry[16].fields[22]$_DFF_P_/CLK (limit 560)
   SKEW 72.2 ps, earliest 474.2 ps at u_bank1/u_stash.g_entry[3].key[16]$_DFF_P_/CLK (limit 100)
   SENSOR FF enable hold slack 133.0 ps (library 25.0 ps); every pin met at SS and FF
   KEEPOUT cells 0, M1 to M4 shapes 0, over 16386 routed nets
   VT_SHARE SLVT 0.000 (0 of 106417 cells, limit 0.28)
   UTILIZATION veq_bank 0.569, veq_ring 0.564, veq_top 0.627

The worst crossings at SS are ``axi_wready`` into the ring writer's W
buffer (setup +20.3 ps) and the ring writer's ``rrsp_data`` into the top's
response registers (hold +43.1 ps); at FF, hold is +5.9 ps.

The three misses, each after three attempts, stand in ``signoff/pending``:

- ``make port-budgets``: as the clone's script counted them (from each
  partition's mean arrival, midway between early and late), bank 2's
  ``dsp_`` 681.3 ps against 650, the ring writer's AXI and sync ports up to
  698.4 ps against 550, and minimum budgets at FF. Counted as the timer
  applies the partitions' SDC (commit 193abb7, run on this build
  afterwards; doc/budgets.rst, Measured at the four placements), the set
  misses at bank 0 and 3 ``ret_`` (738.0 ps against 700), the ring writer's
  AXI and sync ports (601.2 and 659.4 ps in, 555.3 and 616.2 ps out, against
  490 and 550) and at outputs' minimums (-102.7 ps at ``rrsp_``), and
  bank 2's ``dsp_`` passes with 8.6 ps. A budget set re-derived from these
  figures is the next build's.
- ``make check-abstracts``: 12 bank and 14 ring writer wire shapes in pin
  openings; the top's DRC and LVS on the merged GDS pass. The third attempt
  is runs/abstract_pin_slots.rst.
- ``make clock-routes``: bank leaf nets of ``u_stash.g_entry[12]`` and
  ``[14]`` at 2.03 and 1.65 times their estimate, ring writer leaf nets of
  ``u_msi.g_entry[13]``, ``[14]`` and ``clk_regs`` at 1.59 to 1.67; the top
  none.

Release runs
------------

``signoff run signoff/NAME.toml --release`` at every level, on
this build's databases, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Ran
   * - ``veq_bank``
     - SIGNOFF PASS, 28 passed (``record`` 16 of 16: every figure equals
       ``runs/signoff.csv``); not applicable: lock, frozen, antenna, rebuilt,
       levels, faults
     - 18:49 to 19:16, three cores
   * - ``veq_ring``
     - SIGNOFF PASS, 28 passed (``record`` 16 of 16); not applicable: lock,
       frozen, antenna, rebuilt, levels, faults
     - 18:49 to 19:22, three cores
   * - ``veq_top``
     - SIGNOFF PASS, 29 passed (``record`` 17 of 17, ``levels``); not
       applicable: lock, frozen, antenna, rebuilt, faults
     - 18:49 to 19:38, four cores

A first try with ``--release --record`` together stopped at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``; the record had been written by the ``--record``
runs of ``make signoff``, and the release runs compare with it.

``make handoff`` ran on this build afterwards (77 s) and wrote every view of
the top and of both partitions to ``build/flow/handoff``: GDS (the top's with
the partitions merged), LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC
by mode. The views were not read back by another tool.
