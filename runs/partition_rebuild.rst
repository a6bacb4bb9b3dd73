Partitions on the 2.7 um grid
=============================

Both partitions rebuilt from their floorplans at seven threads each, side by
side (commit 2f300a7): the
grid at 2.7 um with macro straps (``runs/partition_grid.rst``), leaf clock
buffers moved to their registers, the ring writer's ``scan_out[3]`` on a
buffer of its own, slew repair in the route ECO, the shift floors on the
buses that shift, no routing rule on clock nets and global routing keeping
back 0.15 of each layer.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * -
     - veq_bank
     - veq_ring
   * - leaf buffers moved
     - 158 (3,944.6 um in all)
     - 160 (2,852.4 um)
   * - leaf means after the trims (placement, SS)
     - 309.6 to 359.3 ps
     - 350.8 to 401.7 ps
   * - global route wire, overflow
     - 197,814 um, 0
     - 334,538 um, 0
   * - worst hold before repair at global route (FF)
     - -21.6 ps
     - -10.9 ps

With the double-spaced rule still on the upper clock nets, the bank's first
global route on this grid ended at -233.5 ps of hold before repair and
-195.4 ps after it (``s2_stash_match[6]`` SI, whose capture clock arrived at
448 ps behind a detoured ``s2_clk`` branch net), and that route was stopped.

Detailed route and ECO
----------------------

.. list-table::
   :header-rows: 1

   * -
     - veq_bank
     - veq_ring
   * - markers after each pass
     - 7,790 1,465 1,191 26 11 11 0
     - 15,870 2,562 1,934 71 17 8 0
   * - router's run time
     - 16 min 43 s (1 h 07 min before)
     - 28 min 3 s (1 h 34 min before)
   * - extracted before the ECO (SS setup / FF hold)
     - +16.2 / +0.2 ps
     - -36.3 / -1.0 ps
   * - ECO repair
     - 4 slew buffers, 52 hold buffers
     - 1 slew buffer, 58 hold buffers, sizing
   * - nets routed again, others rewritten
     - 112, 1
     - 160, 33
   * - ECO markers after each pass, router time
     - 244 14 1 0, 4 min 57 s
     - 622 59 34 1 1 0, 8 min 43 s
   * - extracted after the ECO (SS setup / FF hold)
     - +16.3 / +7.7 ps
     - -12.1 / +7.5 ps

Sign-off runs
-------------

``signoff run`` of each partition on this build (bank 01:49, ring writer
02:08; ``build/signoff/LEVEL/report.json``):

.. list-table::
   :header-rows: 1

   * -
     - veq_bank
     - veq_ring
   * - verdict
     - FAIL: stale pending rows (slack, clocks, electrical now pass), record; open ir
     - FAIL: stale pending rows (clocks, electrical, ir now pass), record; open slack
   * - setup at SS, hold
     - +63.7 ps, +7.7 ps
     - -12.1 ps (9 endpoints), +7.5 ps
   * - clock latency, skew, slew at TT
     - 323.0 ps, 95.1 ps, 46.1 ps
     - 347.3 ps, 68.9 ps, 57.8 ps
   * - static drop
     - VDD within 0.5%, VSS 0.70%
     - 0.47%
   * - power
     - 37.3 mW
     - 51.0 mW

The bank's VSS drop sits on one rail (y = 39.96 um, under the register files),
which had no via to the M5 straps over 14 um because the macro grid's halo
cut them short; ``make clock-routes`` finds one bank leaf net at 1.53 times
its estimate and none in the ring writer (7 and 5 nets up to 4.9 times
before).
