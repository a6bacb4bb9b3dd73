The second budget set: partitions, top and sign-off
===================================================

This build took the partitions and the top to sign-off against the second
budget set of ``doc/budgets.rst``, with the route ECO stage in three rounds
(runs/route_eco.rst, Three rounds). It ran at six threads a partition and
eight at the top, in one build folder that began empty on 2026-12-23 at
20:55, in stages:

- Both partitions from synthesis to the route ECO stage, at commit f9fc043
  and then 35e8ac1 (SDCs of the second set; ECO rounds 1 and 2). The routes
  gave the same markers pass by pass as the earlier builds to the same set
  in a separate folder (doc/budgets.rst, The second set; bank 7584 1404 1149 77 12 12 0, ring writer 16133 2493
  2086 52 10 10 0).
- ECO round 3, which commit 27c1e02 added to the Makefile, by the
  Makefile's own command on round 2's database, then the final and view
  stages of both partitions again.
- ``make signoff NUM_CORES=6 TOP_THREADS=8 SIGNOFF_CORES=4 SIGNOFF_JOBS=2
  SIGNOFF_RECORD=--record`` of commit 27c1e02 from 23:43, in which the
  partition steps found their stages up to date, and the top's stages, every
  level's sign-off run and the project's checks ran.

Every stage input of that build is that of commit 27c1e02, so a clean
checkout of it builds the same databases (the routes and rounds repeat
exactly at a fixed thread count). It is not one ``make signoff`` from a
clean checkout; that run is still to do.

Route ECO rounds
----------------

See runs/route_eco.rst, Three rounds: bank hold -4.6, +8.0, +8.0 ps and
ring writer setup -1.1, -1.7, +0.8 ps after rounds 1, 2 and 3, each read
from the round's own extraction after its route, with 0 markers after the
last router run of each partition.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run --record``
     - Setup at SS
     - Hold
     - IR drop, VDD and VSS
     - Power at the workload
   * - ``veq_bank``
     - SIGNOFF PASS, 27 checks
     - +41.3 ps
     - +8.0 ps
     - 0.47% and 0.43% (share 0.5%)
     - 37.33 mW
   * - ``veq_ring``
     - SIGNOFF PASS, 27 checks
     - +0.8 ps
     - +8.1 ps
     - 0.45% and 0.43% (share 0.5%)
     - 51.09 mW
   * - ``veq_top``
     - SIGNOFF PASS, 28 checks with ``levels``
     - +9.4 ps
     - +18.7 ps
     - 1.58% and 1.61%, ``VDD_SNS`` 0.15%
     - 209.70 mW in all

Before its ``--record`` run in this build, the bank's run without it read
the same figures and failed only ``record`` (cell area 2,742.8 um2 against
the 2,684.3 recorded from release 1.0).

The top's route ECO round changed 5 nets (4 resized cells and one net that
the router stopped on, DRT-1231, which was routed again), and its router
rewrote 113 other nets, most of them clock nets, and ended with 88 metal
spacing markers between clock nets and the M1 and M2 rails; release 1.0's
round ended with none. Sign-off's routing and drc checks judge the final
database and GDS: routing passed (0 of 16,073 signal nets open, 0 shorts, 0 rule
violations) and drc passed (258 rules of the deck, 0 markers), so none of
the router's markers is a violation that sign-off reads in the database or
the GDS. Their cause was not traced. This is listed as a weakness in the
README, and a second ECO round at the top is not in the flow.

Step times
----------

From ``build/signoff/make_signoff_times.txt``::

   signoff: veq_ring PASS in 0 s
   signoff: veq_bank PASS in 0 s
   signoff: top-abstracts PASS in 102 s
   signoff: signoff-veq_bank PASS in 711 s
   signoff: top-synth PASS in 6 s
   signoff: top-floorplan PASS in 20 s
   signoff: signoff-veq_ring PASS in 987 s
   signoff: top-place PASS in 884 s
   signoff: top-cts PASS in 295 s
   signoff: top-route PASS in 2284 s
   signoff: top-final PASS in 1830 s
   signoff: top-views PASS in 44 s
   signoff: signoff-veq_top PASS in 2364 s
   signoff: check-xcheck PASS in 49 s
   signoff: check-top-clock-latency PASS in 39 s
   signoff: check-scan-shift PASS in 156 s
   signoff: check-port-budgets PASS in 109 s
   signoff: check-flat-timing PASS in 202 s
   signoff: check-utilization PASS in 5 s
   signoff: check-vt-share PASS in 4 s
   signoff: check-keepout PASS in 5 s
   signoff: check-vdd-sns-stack PASS in 3 s
   signoff: check-sensor-views PASS in 0 s
   signoff: check-check-abstracts FAIL in 57 s
   signoff: check-sensor-timing PASS in 101 s
   signoff: check-clock-routes PASS in 3 s
   signoff: 8907 s in all
   signoff: failed: check-check-abstracts

The project's checks
--------------------

::

   FLAT func SS setup WNS 6.0 ps; hold WNS 19.6 ps
   FLAT func FF setup WNS 251.1 ps; hold WNS 8.0 ps
   FLAT shift SS setup WNS 542.5 ps; hold WNS 19.6 ps
   FLAT shift FF setup WNS 805.0 ps; hold WNS 8.0 ps
   LATENCY 530.3 ps at u_ring/u_pipe.r1_valid$_SDFF_PN0_/CLK (limit 560)
   SKEW 78.1 ps, earliest 452.2 ps at u_bank0/u_stash.g_entry[24].fields[29]$_DFF_P_/CLK (limit 100)
   PASS port budgets at SS
   PASS port budgets at FF
   SENSOR FF enable hold slack 119.7 ps (library 25.0 ps); every pin met at SS and FF
   KEEPOUT cells 0, M1 to M4 shapes 0, over 16073 routed nets
   VT_SHARE SLVT 0.000 (0 of 109762 cells, limit 0.28)
   UTILIZATION veq_bank 0.574, veq_ring 0.567, veq_top 0.627
   CLOCK NETS 538, estimate 21761.9 um, routed 21126.8 um, ratio 0.971 (bank)
   CLOCK NETS 1062, estimate 37844.3 um, routed 35941.6 um, ratio 0.950 (ring writer)
   CLOCK NETS 421, estimate 6760.0 um, routed 6443.8 um, ratio 0.953 (top)
   PASS no clock net routed beyond 1.5 times its estimate (each level)
   FAIL veq_bank M5: 31 shapes outside the obstruction and the pins, first wire dsp_set[7] 6.960 0.162 6.984 0.282
   FAIL veq_ring M4: 9 shapes outside the obstruction and the pins, first wire net4816 152.976 44.448 153.021 44.472

Scan shift (every chain of the three final netlists, the top's chains
through the partitions), xcheck, the ``VDD_SNS`` stack and the sensor views
pass too. The last line of ``make signoff`` is ``signoff: failed:
check-check-abstracts``: every flow stage and every level's sign-off run
passed, and of the project's checks only the abstract check missed.

- ``make port-budgets`` passes at SS and FF: one budget set holds at all four
  bank placements (doc/budgets.rst, Measured at the four placements; least
  margin 1.1 ps at bank 2's ``rst_n`` minimum at FF, 11.7 ps on a maximum at
  the ring writer's AXI outputs).
- ``make clock-routes`` passes at every level: the leaf nets that release
  1.0 routed 1.59 to 2.03 times their estimate are within 1.5 times in these
  routes. Nothing in the flow was changed for it; the partitions were placed
  and their trees built again on the second budget set, and the check's
  margin against such detours is not shown by this build.
- ``make check-abstracts`` misses: 31 bank M5 shapes and 9 ring writer M4
  shapes lie in pin openings (release 1.0: 12 and 14). The top's DRC and LVS
  on the merged GDS pass.
