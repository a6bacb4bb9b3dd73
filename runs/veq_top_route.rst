Top detailed route on the partitions' abstracts
===============================================

The first detailed route of the top stopped at once::

   [ERROR DRT-0073] No access point for u_ring/clk (veq_ring).

The abstracts come from ``write_abstract_lef -bloat_occupied_layers``, which
blocks M1 to M6 over the whole partition and 0.02 um past its edge, so every
partition pin on M4 and M5 lay inside the partition's own obstruction. The
top's abstract script now ends the M4 and M5 obstructions 0.1 um inside the
partition edge, which leaves the outer 0.1 um of each pin free. The wires of a
partition that run in that margin on M4 or M5 are not seen by the top, which
the sign-off deck will show once the partitions' own views are read.

With that change ``make top-route`` (``build/flow/veq_top``, four threads)
placed the top again, built its tree and routed it on M2 to M7 in 43 min 42 s,
with a peak of 14.6 GB. The router's violations fell by iteration::

   [INFO DRT-0199]   Number of violations = 6222.
   [INFO DRT-0199]   Number of violations = 1476.
   [INFO DRT-0199]   Number of violations = 1063.
   [INFO DRT-0199]   Number of violations = 73.
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - With free pin access
   * - router violations
     - stopped at pin access
     - 0
   * - signal wire length (um)
     -
     - 294,317
   * - vias
     -
     - 155,837
   * - highest signal layer
     -
     - M7 (36 um), nearly all on M2 to M6

Unchecked
---------

- No GDS was written and no sign-off check was run on the route: the
  partitions have no routed views yet, and the abstracts are those of their
  clock-tree databases.
- The routed top was not timed. Its placement and tree are those of the run
  Top clock tree on the partitions' clock trees, which misses the clock targets.
- The M8 and M9 mesh and the M7 drops are from the floorplan's grid, and the
  drop was not analysed.
