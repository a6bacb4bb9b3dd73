Partition budgets
=================

Every bus between the top and a partition is registered at both ends, so each
path crosses exactly one boundary and the cycle of 1,111 ps is split between
the two levels. The budget at a partition pin is the part of the cycle that
the top uses, written in the partition's SDC as an input or output delay from
the mean clock arrival at the partition's registers. The partition keeps the
rest, less the setup uncertainty of 30 ps. The top balances its own registers
to the partitions' mean arrival, so no clock skew between the levels is
counted here.

We size the top's share from the first-cut floorplan in the architecture
(die about 442 x 221 um, banks 0 to 2 in the north row, bank 3 and the ring
writer in the south row, a 25 um spine between the rows) and from these
figures, read from the ASAP7 SS and FF libraries and the platform's wire
model:

- SDFHx1 clock to QN at SS is 91 to 112 ps for loads of 3 to 6 fF, 96 to 118
  ps with the 5% late derate, and 33 ps at FF with the early derate.
- SDFHx1 setup at SS is 25 to 35 ps.
- A buffered M4 or M5 route at SS costs about 0.55 ps/um. This is an estimate
  from the platform's RC values and BUFx4 repeaters, to be replaced by the
  top's placed timing.

Partition side
--------------

Each partition registers its inputs and drives its outputs from registers,
so its own share is a port buffer, a wire of up to 60 um and a setup or a
clock-to-output: about 100 ps for an input and 150 ps for an output. Every
budget below leaves the partition at least 300 ps, twice that. The set is
the second one: it was re-derived from the top's timing at all four bank
placements in the build of release 1.0 (section Measured at the four
placements), with about 40 ps to spare on each maximum over the latest
figure measured, and each minimum below the earliest one.

Bank
----

The dispatch register in the west strip drives ``dsp_`` of all four banks
directly. We first planned a station register in the middle of the spine,
at most about 190 um from the farthest bank pin, and sized the budget for it.
The station was taken out to halve the spine's wire count east of bank 0
(floorplan note, section Spine), and the top's flow now repairs the longer
paths to bank 2 to the same budget: the latest arrival was 638 ps in the
top's placement run (run record Top placement on the placed partitions). The
return merge ORs bank 3 into bank 0, then bank 1, then bank 2, so ``ret_`` of
banks 0 and 3 runs the longest, about 320 um through three OR levels to the
return station beside the ring writer.

.. list-table::
   :header-rows: 1

   * - Pins
     - Top's path
     - Top's estimate (ps)
     - Budget max / min (ps)
     - Bank keeps (ps)
   * - ``dsp_*`` in
     - dispatch register clock to QN, up to about 330 um, fan-out to four banks
     - 641.4 at bank 2 (first plan with a station: 96 + 105 + 20 = 221)
     - 680 / 30
     - 401
   * - ``ret_*`` out
     - 320 um, three OR levels, station setup
     - 738.0 at banks 0 and 3, -63.8 at the earliest (bank 2 at SS, build of commit db2331f; first plan: 176 + 60 + 35 = 271)
     - 780 / -75
     - 301
   * - ``rst_n`` in
     - reset tree register near the partition
     - 27.4 at the earliest (bank 2, FF)
     - 400 / 20
     - 681
   * - ``init_done`` out
     - spine to the west strip, about 300 um, setup
     - -30.8 at the earliest (bank 3; first plan 165 + 35 = 200)
     - 650 / -50
     - 431

The bank is one placed and routed block, and mirroring it (MX in the south
row) changes none of its internal paths. The top's estimates above are for
the farthest of the four placements, so one budget set holds at all four.

Ring writer
-----------

.. list-table::
   :header-rows: 1

   * - Pins
     - Top's path
     - Top's estimate (ps)
     - Budget max / min (ps)
     - Ring writer keeps (ps)
   * - ``ret_*`` in
     - return station clock to QN, up to 60 um
     - 96 + 33 = 129
     - 400 / 30
     - 681
   * - ``crd_*``, ``init_done`` out
     - spine to the west strip, about 300 um, setup
     - 165 + 35 = 200
     - 650 / 0
     - 431
   * - ``rrsp_*`` out
     - spine to the west strip, about 300 um, setup
     - -102.7 at the earliest (first plan 165 + 35 = 200)
     - 650 / -120
     - 431
   * - ``axi_*`` in
     - top port budget, the port buffer, hold buffers and 55 um
     - 601.2 (first plan 440 + 50)
     - 650 / 0
     - 431
   * - ``axi_*`` out
     - top port budget, the port buffer and 55 um
     - 555.3 (first plan 440 + 50)
     - 600 / 0
     - 481
   * - ``sync_*`` in
     - top port budget, the port buffer, hold buffers and 55 um
     - 659.4 (first plan 500 + 50)
     - 700 / 0
     - 381
   * - ``sync_*`` out
     - top port budget, the port buffer and 55 um
     - 616.2 (first plan 500 + 50)
     - 660 / 0
     - 421
   * - ``rst_n`` in
     - reset tree register near the partition
     - about 150
     - 400 / 30
     - 681

The ``axi_`` and ``sync_`` ports of the ring writer pass to the top's east
ports through buffers only, so their budgets are the top's own port budgets
plus the 55 um from the ring writer's east edge to the die edge. The ready
inputs ``axi_awready``, ``axi_wready`` and ``sync_ready`` drive output skid
enables directly, which leaves 431 ps and 381 ps for that enable and its
fan-out inside the ring writer. The top's side is longer than the first
plan: its port buffer, the hold buffers of its own repair on the ready
inputs (103 ps at SS on ``axi_bvalid``) and the difference between its
reference register's late clock arrival and the ring writer's.

Minimum delays
--------------

An input driven by a top register gets a minimum of 30 ps, the fastest
SDFHx1 clock to QN at FF with the early derate, and ``rst_n`` of the bank
20 ps (27.4 ps measured at bank 2). Inputs that come from the top's ports
take the port budget's minimum of 0. An output's minimum is 0 where the
top's side holds it, and negative where the top's capturing register is
clocked later than the partition's reference register: the ring writer's
``rrsp_`` -120 ps, the bank's ``ret_`` -75 ps and ``init_done`` -50 ps. A
negative minimum asks the partition for that much hold past the clock edge
at the pin, which its own repair adds; the top keeps its short paths for
the rest.

Test ports
----------

In mode ``func`` the scan ports get 700 ps on both sides and ``scan_en`` and
``test_mode`` 400 ps. In mode ``shift`` (10 ns) the top gives its scan ports
2 ns and runs them straight to the partitions, so the partitions take 3 ns on
every port.

Clock insertion
---------------

The architecture gives each partition about 250 ps of insertion delay from
its ``clk`` pin, so that the top's 280 ps keeps the total within 560 ps. The
partition trees are built from BUFx12f_ASAP7_75t_L, and their wires are
estimated as M5. Each SRAM and register file is clocked by a buffer of its
own, two levels above the nearest leaf of the register tree, so that it is
clocked with the registers around it and not on a macro tree of its own.

After the tree, with placement parasitics at SS, the partitions measured:

.. list-table::
   :header-rows: 1

   * - Partition
     - Registers, min to max (ps)
     - Macros, min to max (ps)
   * - ``veq_bank``
     - 255 to 313
     - 294 to 303
   * - ``veq_ring``
     - 305 to 372
     - 329 to 343

These figures include 50 to 75 ps in the BUFx2 that the SDC puts on the
``clk`` port. Both partitions are over the planned share, and with the top's
280 ps the total reaches about 650 ps (limit 560 ps). The top's budget and the partition
trees must be settled together before flat timing.

Hold margin
-----------

Timing repair in the partitions uses a hold margin of 8 ps. Flat timing
across the levels reads hold inside a partition 4 to 6 ps worse than the
partition alone, so the margin covers that and the 8 ps hold uncertainty is
counted on top.

Measured at the four placements
-------------------------------

The build of commit 27c1e02 (``make signoff`` in a build folder that held
the partitions' stages, runs/budget_set_2.rst) gives, from ``make
port-budgets``, the top's side of each pin group at each bank placement and
at the ring writer against the set of that build, whose bank ``ret_``
minimum was -60 ps; ``scripts/budget_table.py`` writes
the table from the check's output. Every pin group meets the set at SS and
FF, so one set holds at all four placements. The least margins on a maximum
are 11.7 ps at the ring writer's AXI outputs (``axi_wvalid``, 588.3 ps of
600), 33.3 ps at bank 2's ``dsp_`` (646.7 of 680) and 33.5 ps at bank 0's
``ret_`` (746.5 of 780), all at SS; on a minimum, 1.1 ps at bank 2's
``rst_n`` (21.1 of 20) and 6.3 to 6.8 ps at the ring writer's ``ret_`` input
and its AXI and sync outputs, all at FF.

The check counts a max figure from the partition's reference flop's late
clock arrival and a min figure from its early one, as the timer applies the
partitions' SDC (at_mean_arrival names a flop, and the timer takes that
flop's late arrival on a setup path and its early arrival on a hold path).

.. list-table::
   :header-rows: 1

   * - Corner
     - Instance
     - Pins
     - Check
     - Measured (ps)
     - Budget (ps)
     - Margin (ps)
   * - SS
     - ``u_bank0``
     - ``dsp_*`` in
     - max
     - 240.4
     - 680
     - 439.6
   * - SS
     - ``u_bank0``
     - ``dsp_*`` in
     - min
     - 109.7
     - 30
     - 79.7
   * - SS
     - ``u_bank0``
     - ``ret_*`` out
     - max
     - 746.5
     - 780
     - 33.5
   * - SS
     - ``u_bank0``
     - ``ret_*`` out
     - min
     - 169.3
     - -60
     - 229.3
   * - SS
     - ``u_bank0``
     - ``rst_n`` in
     - max
     - 147.8
     - 400
     - 252.2
   * - SS
     - ``u_bank0``
     - ``rst_n`` in
     - min
     - 123.7
     - 20
     - 103.7
   * - SS
     - ``u_bank0``
     - ``init_done`` out
     - max
     - 156.0
     - 650
     - 494.0
   * - SS
     - ``u_bank0``
     - ``init_done`` out
     - min
     - -32.0
     - -50
     - 18.0
   * - SS
     - ``u_bank1``
     - ``dsp_*`` in
     - max
     - 528.9
     - 680
     - 151.1
   * - SS
     - ``u_bank1``
     - ``dsp_*`` in
     - min
     - 260.4
     - 30
     - 230.4
   * - SS
     - ``u_bank1``
     - ``ret_*`` out
     - max
     - 530.8
     - 780
     - 249.2
   * - SS
     - ``u_bank1``
     - ``ret_*`` out
     - min
     - 10.1
     - -60
     - 70.1
   * - SS
     - ``u_bank1``
     - ``rst_n`` in
     - max
     - 124.4
     - 400
     - 275.6
   * - SS
     - ``u_bank1``
     - ``rst_n`` in
     - min
     - 107.4
     - 20
     - 87.4
   * - SS
     - ``u_bank1``
     - ``init_done`` out
     - max
     - 290.3
     - 650
     - 359.7
   * - SS
     - ``u_bank1``
     - ``init_done`` out
     - min
     - 69.2
     - -50
     - 119.2
   * - SS
     - ``u_bank2``
     - ``dsp_*`` in
     - max
     - 646.7
     - 680
     - 33.3
   * - SS
     - ``u_bank2``
     - ``dsp_*`` in
     - min
     - 367.9
     - 30
     - 337.9
   * - SS
     - ``u_bank2``
     - ``ret_*`` out
     - max
     - 384.6
     - 780
     - 395.4
   * - SS
     - ``u_bank2``
     - ``ret_*`` out
     - min
     - -46.8
     - -60
     - 13.2
   * - SS
     - ``u_bank2``
     - ``rst_n`` in
     - max
     - 103.0
     - 400
     - 297.0
   * - SS
     - ``u_bank2``
     - ``rst_n`` in
     - min
     - 83.0
     - 20
     - 63.0
   * - SS
     - ``u_bank2``
     - ``init_done`` out
     - max
     - 471.4
     - 650
     - 178.6
   * - SS
     - ``u_bank2``
     - ``init_done`` out
     - min
     - 231.0
     - -50
     - 281.0
   * - SS
     - ``u_bank3``
     - ``dsp_*`` in
     - max
     - 240.2
     - 680
     - 439.8
   * - SS
     - ``u_bank3``
     - ``dsp_*`` in
     - min
     - 109.0
     - 30
     - 79.0
   * - SS
     - ``u_bank3``
     - ``ret_*`` out
     - max
     - 698.8
     - 780
     - 81.2
   * - SS
     - ``u_bank3``
     - ``ret_*`` out
     - min
     - 166.8
     - -60
     - 226.8
   * - SS
     - ``u_bank3``
     - ``rst_n`` in
     - max
     - 119.9
     - 400
     - 280.1
   * - SS
     - ``u_bank3``
     - ``rst_n`` in
     - min
     - 97.1
     - 20
     - 77.1
   * - SS
     - ``u_bank3``
     - ``init_done`` out
     - max
     - 149.5
     - 650
     - 500.5
   * - SS
     - ``u_bank3``
     - ``init_done`` out
     - min
     - -38.5
     - -50
     - 11.5
   * - SS
     - ``u_ring``
     - ``ret_*`` in
     - max
     - 249.2
     - 400
     - 150.8
   * - SS
     - ``u_ring``
     - ``ret_*`` in
     - min
     - 96.7
     - 30
     - 66.7
   * - SS
     - ``u_ring``
     - ``crd_*`` out
     - max
     - 333.9
     - 650
     - 316.1
   * - SS
     - ``u_ring``
     - ``crd_*`` out
     - min
     - 88.1
     - 0
     - 88.1
   * - SS
     - ``u_ring``
     - ``init_done`` out
     - max
     - 270.2
     - 650
     - 379.8
   * - SS
     - ``u_ring``
     - ``init_done`` out
     - min
     - 67.4
     - 0
     - 67.4
   * - SS
     - ``u_ring``
     - ``rrsp_*`` out
     - max
     - 309.6
     - 650
     - 340.4
   * - SS
     - ``u_ring``
     - ``rrsp_*`` out
     - min
     - -104.3
     - -120
     - 15.7
   * - SS
     - ``u_ring``
     - ``axi_*`` in
     - max
     - 598.4
     - 650
     - 51.6
   * - SS
     - ``u_ring``
     - ``axi_*`` in
     - min
     - 41.0
     - 0
     - 41.0
   * - SS
     - ``u_ring``
     - ``axi_*`` out
     - max
     - 588.3
     - 600
     - 11.7
   * - SS
     - ``u_ring``
     - ``axi_*`` out
     - min
     - 24.3
     - 0
     - 24.3
   * - SS
     - ``u_ring``
     - ``sync_*`` in
     - max
     - 660.0
     - 700
     - 40.0
   * - SS
     - ``u_ring``
     - ``sync_*`` in
     - min
     - 117.5
     - 0
     - 117.5
   * - SS
     - ``u_ring``
     - ``sync_*`` out
     - max
     - 613.4
     - 660
     - 46.6
   * - SS
     - ``u_ring``
     - ``sync_*`` out
     - min
     - 24.3
     - 0
     - 24.3
   * - SS
     - ``u_ring``
     - ``rst_n`` in
     - max
     - 134.7
     - 400
     - 265.3
   * - SS
     - ``u_ring``
     - ``rst_n`` in
     - min
     - 114.8
     - 30
     - 84.8
   * - FF
     - ``u_bank0``
     - ``dsp_*`` in
     - max
     - 108.7
     - 680
     - 571.3
   * - FF
     - ``u_bank0``
     - ``dsp_*`` in
     - min
     - 46.3
     - 30
     - 16.3
   * - FF
     - ``u_bank0``
     - ``ret_*`` out
     - max
     - 417.9
     - 780
     - 362.1
   * - FF
     - ``u_bank0``
     - ``ret_*`` out
     - min
     - 100.3
     - -60
     - 160.3
   * - FF
     - ``u_bank0``
     - ``rst_n`` in
     - max
     - 60.3
     - 400
     - 339.7
   * - FF
     - ``u_bank0``
     - ``rst_n`` in
     - min
     - 50.9
     - 20
     - 30.9
   * - FF
     - ``u_bank0``
     - ``init_done`` out
     - max
     - 112.5
     - 650
     - 537.5
   * - FF
     - ``u_bank0``
     - ``init_done`` out
     - min
     - 3.1
     - -50
     - 53.1
   * - FF
     - ``u_bank1``
     - ``dsp_*`` in
     - max
     - 262.8
     - 680
     - 417.2
   * - FF
     - ``u_bank1``
     - ``dsp_*`` in
     - min
     - 142.5
     - 30
     - 112.5
   * - FF
     - ``u_bank1``
     - ``ret_*`` out
     - max
     - 289.9
     - 780
     - 490.1
   * - FF
     - ``u_bank1``
     - ``ret_*`` out
     - min
     - -2.0
     - -60
     - 58.0
   * - FF
     - ``u_bank1``
     - ``rst_n`` in
     - max
     - 48.9
     - 400
     - 351.1
   * - FF
     - ``u_bank1``
     - ``rst_n`` in
     - min
     - 44.4
     - 20
     - 24.4
   * - FF
     - ``u_bank1``
     - ``init_done`` out
     - max
     - 169.9
     - 650
     - 480.1
   * - FF
     - ``u_bank1``
     - ``init_done`` out
     - min
     - 50.8
     - -50
     - 100.8
   * - FF
     - ``u_bank2``
     - ``dsp_*`` in
     - max
     - 324.5
     - 680
     - 355.5
   * - FF
     - ``u_bank2``
     - ``dsp_*`` in
     - min
     - 190.5
     - 30
     - 160.5
   * - FF
     - ``u_bank2``
     - ``ret_*`` out
     - max
     - 245.1
     - 780
     - 534.9
   * - FF
     - ``u_bank2``
     - ``ret_*`` out
     - min
     - -20.5
     - -60
     - 39.5
   * - FF
     - ``u_bank2``
     - ``rst_n`` in
     - max
     - 24.8
     - 400
     - 375.2
   * - FF
     - ``u_bank2``
     - ``rst_n`` in
     - min
     - 21.1
     - 20
     - 1.1
   * - FF
     - ``u_bank2``
     - ``init_done`` out
     - max
     - 287.1
     - 650
     - 362.9
   * - FF
     - ``u_bank2``
     - ``init_done`` out
     - min
     - 158.2
     - -50
     - 208.2
   * - FF
     - ``u_bank3``
     - ``dsp_*`` in
     - max
     - 107.6
     - 680
     - 572.4
   * - FF
     - ``u_bank3``
     - ``dsp_*`` in
     - min
     - 46.1
     - 30
     - 16.1
   * - FF
     - ``u_bank3``
     - ``ret_*`` out
     - max
     - 399.1
     - 780
     - 380.9
   * - FF
     - ``u_bank3``
     - ``ret_*`` out
     - min
     - 99.4
     - -60
     - 159.4
   * - FF
     - ``u_bank3``
     - ``rst_n`` in
     - max
     - 46.9
     - 400
     - 353.1
   * - FF
     - ``u_bank3``
     - ``rst_n`` in
     - min
     - 39.3
     - 20
     - 19.3
   * - FF
     - ``u_bank3``
     - ``init_done`` out
     - max
     - 108.3
     - 650
     - 541.7
   * - FF
     - ``u_bank3``
     - ``init_done`` out
     - min
     - -1.2
     - -50
     - 48.8
   * - FF
     - ``u_ring``
     - ``ret_*`` in
     - max
     - 105.3
     - 400
     - 294.7
   * - FF
     - ``u_ring``
     - ``ret_*`` in
     - min
     - 36.3
     - 30
     - 6.3
   * - FF
     - ``u_ring``
     - ``crd_*`` out
     - max
     - 180.7
     - 650
     - 469.3
   * - FF
     - ``u_ring``
     - ``crd_*`` out
     - min
     - 46.8
     - 0
     - 46.8
   * - FF
     - ``u_ring``
     - ``init_done`` out
     - max
     - 166.3
     - 650
     - 483.7
   * - FF
     - ``u_ring``
     - ``init_done`` out
     - min
     - 55.2
     - 0
     - 55.2
   * - FF
     - ``u_ring``
     - ``rrsp_*`` out
     - max
     - 171.5
     - 650
     - 478.5
   * - FF
     - ``u_ring``
     - ``rrsp_*`` out
     - min
     - -41.0
     - -120
     - 79.0
   * - FF
     - ``u_ring``
     - ``axi_*`` in
     - max
     - 518.9
     - 650
     - 131.1
   * - FF
     - ``u_ring``
     - ``axi_*`` in
     - min
     - 24.6
     - 0
     - 24.6
   * - FF
     - ``u_ring``
     - ``axi_*`` out
     - max
     - 515.8
     - 600
     - 84.2
   * - FF
     - ``u_ring``
     - ``axi_*`` out
     - min
     - 6.6
     - 0
     - 6.6
   * - FF
     - ``u_ring``
     - ``sync_*`` in
     - max
     - 579.7
     - 700
     - 120.3
   * - FF
     - ``u_ring``
     - ``sync_*`` in
     - min
     - 62.1
     - 0
     - 62.1
   * - FF
     - ``u_ring``
     - ``sync_*`` out
     - max
     - 557.9
     - 660
     - 102.1
   * - FF
     - ``u_ring``
     - ``sync_*`` out
     - min
     - 6.8
     - 0
     - 6.8
   * - FF
     - ``u_ring``
     - ``rst_n`` in
     - max
     - 56.4
     - 400
     - 343.6
   * - FF
     - ``u_ring``
     - ``rst_n`` in
     - min
     - 49.7
     - 30
     - 19.7

The first set
-------------

The first set was sized from the floorplan before any layout: bank
``dsp_`` 650 / 30, ``ret_`` 700 / 0, ``rst_n`` 400 / 30, ``init_done`` 650 /
0; ring writer ``crd_``, ``rrsp_`` and ``init_done`` 650 / 0, ``axi_`` 490 /
0 and ``sync_`` 550 / 0 on both sides, ``ret_`` and ``rst_n`` 400 / 30. The
build of release 1.0 (``make signoff`` of commit c9d725b,
runs/release_1_0.rst), with ``make port-budgets`` of commit 193abb7 run on
it afterwards, missed it at these pins (its table is in this note as of
commit bc4c51d):

- The return bus of banks 0 and 3, the farthest from the return station:
  738.0 and 735.0 ps against 700 at SS.
- The ring writer's AXI and sync ports, which pass to the top's east ports:
  601.2 ps (``axi_bvalid``) and 659.4 ps (``sync_ready``) in, against 490
  and 550, and 555.3 and 616.2 ps out. The budgets took the top's port
  budget plus 50 ps; the top adds its port buffer, on ``axi_bvalid`` and
  ``sync_ready`` a hold buffer of 103 ps at SS from its own repair, its
  output gating, and 14 ps between its reference flop's late arrival and
  the ring writer's.
- Outputs' minimums: -102.7 ps at the ring writer's ``rrsp_`` (SS), -43.6
  ps at bank 2's ``ret_``, -30.8 ps at bank 3's ``init_done``, and -0.1 to
  -40.1 ps at FF. The register that captures an output is timed at its late
  clock arrival on a hold path, and the partition's minimum counts from its
  reference's early arrival; between them lie the early-late spread of the
  whole tree (about 80 ps at SS for 480 ps of insertion) and the top's skew.
  A minimum of 0 cannot hold there; the flat hold across those boundaries
  was met (+43.1 ps at SS and +5.9 ps at FF at the worst).
- ``rst_n`` of bank 2 at FF: 27.4 ps against 30.

Bank 2's ``dsp_``, 641.4 ps, met its 650. The check of the build before
counted both figures from the midpoint of the early and late arrival, which
was about 39 ps at SS too kind to outputs' maximums and inputs' minimums and
as much too harsh to inputs' maximums; it read bank 2's ``dsp_`` at 681.3 ps.

The second set
--------------

The set above was taken from those figures with about 40 ps to spare on
each maximum, and each minimum below the earliest figure. The top of the
release build met it at every placement (least margins 38.6 ps at bank 2's
``dsp_`` and 42.0 ps at bank 0's ``ret_`` at SS, 7.1 ps at the ring writer's
sync outputs at FF). Partitions built to it in a separate folder routed
clean, but one route ECO round left them short inside, on paths that its
estimates had read as met: the bank -4.6 ps of hold at FF on one scan input,
the ring writer -1.1 ps of setup at SS and -11.2 ps of hold at FF on six
scan inputs. The ECO stage now runs three rounds, each after the first on
the round before's extracted routing (runs/route_eco.rst, Three rounds), and
the partitions built so pass sign-off (runs/budget_set_2.rst).

On the build of 27c1e02 (runs/budget_set_2.rst) the whole set held at all
four placements at SS and FF, with 1.1 ps to spare at bank 2's ``rst_n``
minimum at FF (20 ps). On the build of release 1.1 (runs/release_1_1.rst),
whose top differs from that one only by 7 instance orientations after
placement, that minimum read 19.7 ps, 0.3 ps short, and every other port
held. The budget of 20 ps is kept. The top's ECO round, which bounds only
the dispatch ports' maximum, is where a margin on the partitions' input
minimums belongs.
