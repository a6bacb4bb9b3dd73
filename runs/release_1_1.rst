Release 1.1: the second budget set, from a clean checkout in one pass
=====================================================================

``make signoff NUM_CORES=6 TOP_THREADS=8 SIGNOFF_CORES=4 SIGNOFF_JOBS=2
SIGNOFF_RECORD=--record`` ran in a fresh clone of commit 7b7206c with an
empty build folder, from 03:02 to 07:54 on 2026-12-24 (17,503 s).
No input in the clone or its build was changed while it ran; the release
runs below (into ``build/signoff_release``) and the routed pictures (into
``runs/img``, at 07:20) wrote into the clone during it. Its last line
is ``signoff: failed: check-port-budgets check-check-abstracts``: every flow
stage and every level's sign-off run passed, and two of the project's own
checks missed, both on the pending list. Commit 7b7206c differs from 27c1e02, whose build is in
runs/budget_set_2.rst, only in docs and records. It carries the second
partition budget set and the route ECO stage of three rounds.

The partitions repeat that build. Both partitions' ECO rounds gave the
same slack and markers round by round. The bank read hold at FF of -4.6,
+8.0 and +8.0 ps, and its third round did not run the router. The ring
writer read setup at SS of -1.1, -1.7 and +0.8 ps. Their ``--record`` runs
rewrote their rows of ``runs/signoff.csv`` byte for byte, and their routed
pictures came out the same.

The top did not repeat exactly, and its recorded figures changed (setup
+9.4 to +10.8 ps, hold +18.7 to +18.9 ps, power 209.702 to 209.699 mW). Its synthesis, floorplan and partition
abstracts were byte for byte those of 27c1e02, but after placement 7 of its
16,741 instances stood in another orientation (MY for R0, MX for R180, on
three inverters, a buffer and three ``u_return_merge`` registers, at the
same places). The tree, the route (markers 8970 2087 1377 52 6 5 5 0
against 8915 2007 1396 51 6 6 0) and the slack then differ by a few
picoseconds. The top's placement is not repeatable to the last flip at
eight threads, and the cause within the placer was not traced.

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
     - +10.8 ps
     - +18.9 ps
     - 1.58% and 1.61%, ``VDD_SNS`` 0.15%
     - 209.70 mW in all

Not applicable at every level: lock, frozen, antenna, rebuilt, faults and
record; ``levels`` at the partitions.

Step times
----------

From ``build/signoff/make_signoff_times.txt``::

   signoff: veq_bank PASS in 3828 s
   signoff: signoff-veq_bank PASS in 738 s
   signoff: veq_ring PASS in 9829 s
   signoff: top-abstracts PASS in 137 s
   signoff: top-synth PASS in 6 s
   signoff: top-floorplan PASS in 19 s
   signoff: top-place PASS in 764 s
   signoff: signoff-veq_ring PASS in 1207 s
   signoff: top-cts PASS in 303 s
   signoff: top-route PASS in 2047 s
   signoff: top-final PASS in 1847 s
   signoff: top-views PASS in 34 s
   signoff: signoff-veq_top PASS in 2157 s
   signoff: check-xcheck PASS in 49 s
   signoff: check-top-clock-latency PASS in 39 s
   signoff: check-scan-shift PASS in 160 s
   signoff: check-port-budgets FAIL in 108 s
   signoff: check-flat-timing PASS in 192 s
   signoff: check-utilization PASS in 5 s
   signoff: check-vt-share PASS in 4 s
   signoff: check-keepout PASS in 5 s
   signoff: check-vdd-sns-stack PASS in 3 s
   signoff: check-sensor-views PASS in 0 s
   signoff: check-check-abstracts FAIL in 48 s
   signoff: check-clock-routes PASS in 2 s
   signoff: check-sensor-timing PASS in 92 s
   signoff: 17503 s in all
   signoff: failed: check-port-budgets check-check-abstracts

The ring writer's flow (9,829 s at six threads, three ECO rounds among it)
and the top's stages and sign-off run set the wall time. A top built on new
partition abstracts (runs/abstract_shapes.rst) ran beside it at three
threads on cores of its own, in another clone, from 03:27. So did its
sign-off run of five checks and a ``.ci/run`` of commit 2fbffc9. The release
runs below also overlapped the build.

The project's checks
--------------------

From ``build/signoff/make/check-*.log``::

   FLAT func SS setup WNS 11.4 ps; hold WNS 19.6 ps
   FLAT func FF setup WNS 256.6 ps; hold WNS 8.0 ps
   FLAT shift SS setup WNS 550.2 ps; hold WNS 19.6 ps
   FLAT shift FF setup WNS 810.8 ps; hold WNS 8.0 ps
   LATENCY 530.3 ps at u_ring/u_pipe.r1_valid$_SDFF_PN0_/CLK (limit 560)
   SKEW 78.1 ps, earliest 452.2 ps at u_bank0/u_stash.g_entry[24].fields[29]$_DFF_P_/CLK (limit 100)
   PASS port budgets at SS
   BUDGET FF u_bank2 rst_n in   min   19.7 ps of   20, margin   -0.3 at u_bank2/rst_n
   FAIL port budgets at FF
   SENSOR FF enable hold slack 131.5 ps (library 25.0 ps); every pin met at SS and FF
   KEEPOUT cells 0, M1 to M4 shapes 0, over 16067 routed nets
   VT_SHARE SLVT 0.000 (0 of 109756 cells, limit 0.28)
   UTILIZATION veq_bank 0.574, veq_ring 0.567, veq_top 0.627
   CLOCK NETS 538, routed 0.971 of the estimate (bank); 1062, 0.950 (ring writer); 421, 0.952 (top)
   FAIL veq_bank M5: 31 shapes outside the obstruction and the pins, first wire dsp_set[7] 6.960 0.162 6.984 0.282
   FAIL veq_ring M4: 9 shapes outside the obstruction and the pins, first wire net4816 152.976 44.448 153.021 44.472

Scan shift through every chain of the three final netlists (bank 4,381
flops in 2 chains, ring writer 8,078 in 4, the top's chains through the
partitions), xcheck, the ``VDD_SNS`` stack and the sensor views pass too.
The worst crossing at SS is the ring writer's ``u_count`` into
``scan_out[6]`` (setup +41.9 ps); the least flat hold is +8.0 ps at FF.

The two misses:

- ``make port-budgets`` misses at one port by 0.3 ps: bank 2's ``rst_n``
  minimum at FF reads 19.7 ps against its 20 ps budget. Every other budget
  holds at all four bank placements at SS and FF. On the 27c1e02 build the
  same port had 1.1 ps of margin. The top differs from that build only
  through the placement flips above, so this margin moves with them. Flat
  hold at FF, which the budget stands for, is met (+8.0 ps). The row
  ``veq_top_port_budgets`` in ``signoff/pending`` holds it. The top's ECO
  bounds only the dispatch ports' maximum and does not hold a partition
  input's minimum with a margin; that is the next fix.
- ``make check-abstracts``: the 31 and 9 shapes of the 27c1e02 build. The
  fourth attempt (runs/abstract_shapes.rst, commit 7c02560) came after
  this commit.

The top's ECO round changed 7 nets and again ended with 89 router markers
around the tree's clock nets (runs/route_eco.rst, The top's router markers,
for the cause and the fix in 7c02560). Sign-off's ``routing`` (0 opens,
0 shorts, 0 rule violations) and ``drc`` (0 markers) pass.

Release runs
------------

``signoff run signoff/NAME.toml --release -j N --out
build/signoff_release/NAME`` at every level, on this build's databases.
Each started once its level's ``--record`` run (partitions) or its views
(top) were done, while the rest of ``make signoff`` went on:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Ran
   * - ``veq_bank``
     - SIGNOFF PASS, 28 passed (``record`` among them: every figure within
       its bound of ``runs/signoff.csv``); not applicable: lock, frozen,
       antenna, rebuilt, levels, faults
     - 04:19 to 04:37 (1,061 s), three cores
   * - ``veq_ring``
     - SIGNOFF PASS, 28 passed (``record`` among them); not applicable: lock,
       frozen, antenna, rebuilt, levels, faults
     - 06:06 to 06:29 (1,380 s), three cores
   * - ``veq_top``
     - SIGNOFF PASS, 29 passed (``record`` 17 of 17, ``levels``, ``drc`` in
       2,177 s); not applicable: lock, frozen, antenna, rebuilt, faults
     - 07:12 to 07:48 (2,180 s), four cores, beside the top's own
       ``--record`` run

``make handoff`` ran on this build afterwards and wrote every view of the
top and of both partitions to ``build/flow/handoff`` (338 MB): GDS (the
top's with the partitions merged), LEF, Liberty at SS, TT and FF, netlist,
SPEF and SDC by mode. The views were not read back by another tool.
