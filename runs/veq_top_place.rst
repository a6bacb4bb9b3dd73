Top placement on the placed partitions
======================================

The first top placement on abstracts of the real placed partitions
(``build/flow/veq_top/runs/r1``) took 22 minutes in global route and ended
with 159,050 overflows, against none on the stand-in abstracts before it. Its
spine carried 1,265 nets east of bank 0 and 1,384 east of bank 1::

   M2   1464782   333355   22.76%   11 /  3 / 53164
   M3   1826275   271942   14.89%    4 /  8 / 61894
   Total 8191989 1180051   14.40%   32 / 26 / 159050
   SPINE cut at x 193.2 um: 1265 nets
   SPINE cut at x 318.6 um: 1384 nets

Cause
-----

The partition flow's I/O placement step (``3_2_place_iop``) runs
``place_pins`` again after the footprint script, so every partition pin was
moved: 188 of the bank's 587 ``dsp_`` and ``ret_`` pins ended on its north
edge, which faces the die edge in the north row, and all 407 AXI and sync pins
of the ring writer left its east edge. The top then routed the buses around
the banks. Two other faults came up on the way. The ring writer had
grown from 142 to 153 um since the first run, so the first cut's 45 um east
strip would have set a die of 533 x 267 um with a 71 um spine. And the merge
had no structure to place: synthesis had mapped each return bit to one
AO222 of three banks and an AO21, so the bank 0 and bank 3 returns both had to
cross the cut before they met.

Fix
---

- The top's abstracts put the partition pins back with the partitions' own
  pin scripts before writing the views (``TOP_RESTORE_PINS``). The floorplan
  check now tests the pin sides of a partition too, and it failed on the
  databases used here (``pins south``, ``pins north``, ``pins east``). The
  partition flow has since fixed its pins, and its placements of 01:41 and
  01:42 pass, so on those the restore changes nothing.
- The east strip is 10 um, with the east pins level with the ring writer's.
- Synthesis keeps ``join_west`` and ``join_middle`` as nets, so the merge has
  one gate for each join and bit. Each gate and each return station register
  is placed at the x of its own bit's pin in the middle of the spine before
  global placement. Placement regions failed with GPL-0301 (the placer counts
  all taps of the die as fixed area in each region).
- The dispatch station was removed from the RTL. The flow holds the banks'
  ``dsp_`` budget during repair, and the dispatch register in the west strip
  then reaches bank 2 by 575 ps on the placed partitions' views and by 638 ps
  on their clock-tree views, within the 650 ps budget. One round of repair on
  the global route had left 665 ps, because legalizing its buffers moved them,
  so the flow repairs to 600 ps in two rounds. A station would bring bank 2 no
  nearer. The bench passed without it (16 of 16 items, ``latency_cycles`` 14,
  15 before).
- The partitions' views set no slew limit on their pins, and a spine wire
  reached bank 2 with 1.1 ns of slew. The flow now holds every pin to 200 ps.
- The top's four scan chains are swapped and stitched, and the sensor's
  keep-out gets no global-route capacity on M2 to M4.

Results
-------

All runs are at SS with ideal clocks. The second column is the run on the
partitions' placed databases (``runs/r6_placed_partitions``), the third the
final one on their clock-tree databases (``build/flow/veq_top``), which also
holds every pin to a 200 ps slew, repairs the ``dsp_`` paths to 600 ps in two
rounds on the global route and uses abstracts whose M4 and M5 obstructions
leave the pins free.

.. list-table::
   :header-rows: 1

   * - Figure
     - Raw abstracts, station
     - Restored pins, no station
     - Clock-tree views, final
   * - die (um)
     - 443.88 x 221.94
     - 447.12 x 223.56
     - 447.12 x 223.56
   * - top cells placed, taps aside
     - 9,216
     - 7,717
     - 9,838
   * - their area (um2)
     - 1,375
     - 1,382
     - 1,616
   * - setup WNS, placement parasitics (ps)
     - -2.0 (``sync_valid``)
     - +10.6
     - +9.3
   * - setup WNS, global-route parasitics (ps)
     - not read
     - +8.8
     - +9.0
   * - global-route overflow
     - 159,050
     - 0
     - 0
   * - nets east of bank 0 / bank 1 / over the ring writer
     - 1,265 / 1,384 / 820
     - 712 / 615 / 527
     - 711 / 612 / 541
   * - latest ``dsp_`` arrival, bank 2 (ps)
     - not read
     - 575
     - 638
   * - floorplan check
     - not run
     - passes
     - passes

The congestion picture (``runs/img/veq_top_congestion.png``, drawn by
``flow/veq_top/congestion_image.py`` from ``flow/veq_top/congestion.tcl``)
shows the horizontal guides of M2, M4 and M6 against their tracks. It counts no
strap, so it reads high. The busiest tile is at the spine's north edge under
bank 1, at x = 250 um (1.09 of its tracks), and the route itself has no
overflow there. The placement picture is ``runs/img/veq_top_placed.png``
(``flow/veq_top/image.py``). Both are of the final run.

Unchecked
---------

- The clocks are ideal and the partitions are timed by Liberty models written
  from their placed databases, with wires to the restored pins that the
  partitions' own placement did not see. Every timing figure is an estimate.
- Hold was not judged at placement. A clock tree on the placed partitions'
  views failed hold repair (RSZ-0060 after 3,166 buffers, 3.3 ns short),
  because a placed partition without its clock tree shows its whole clock net
  at its pin (377 fF for the bank and 1.2 pF for the ring writer). The final
  run therefore uses the partitions' clock-tree views.
- Detailed routing of the top stopped at once (DRT-0073, no access point for
  ``u_ring/clk``): the abstracts from ``write_abstract_lef
  -bloat_occupied_layers`` block M1 to M6 over the whole partition, 0.02 um
  past its edge, so the partition pins lie inside their own obstruction. GDS
  and sign-off of the top were not run.
