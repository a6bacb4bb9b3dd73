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
budget below leaves the partition at least 380 ps, more than twice that.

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
     - 638 measured at bank 2 (first plan with a station: 96 + 105 + 20 = 221)
     - 650 / 30
     - 431
   * - ``ret_*`` out
     - 320 um, three OR levels, station setup
     - 176 + 60 + 35 = 271
     - 700 / 0
     - 381
   * - ``rst_n`` in
     - reset tree register near the partition
     - about 150
     - 400 / 30
     - 681
   * - ``init_done`` out
     - spine to the west strip, about 300 um, setup
     - 165 + 35 = 200
     - 650 / 0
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
   * - ``crd_*``, ``rrsp_*``, ``init_done`` out
     - spine to the west strip, about 300 um, setup
     - 165 + 35 = 200
     - 650 / 0
     - 431
   * - ``axi_*`` in and out
     - top port budget, 55 um and the port buffer
     - 440 + 50
     - 490 / 0
     - 591
   * - ``sync_*`` in and out
     - top port budget, 55 um and the port buffer
     - 500 + 50
     - 550 / 0
     - 531
   * - ``rst_n`` in
     - reset tree register near the partition
     - about 150
     - 400 / 30
     - 681

The ``axi_`` and ``sync_`` ports of the ring writer pass to the top's east
ports through buffers only, so their budgets are the top's own port budgets
plus the 55 um from the ring writer's east edge to the die edge. The ready
inputs ``axi_awready``, ``axi_wready`` and ``sync_ready`` drive output skid
enables directly, which leaves 591 ps and 531 ps for that enable and its
fan-out inside the ring writer.

Minimum delays
--------------

An input driven by a top register gets a minimum of 30 ps, the fastest
SDFHx1 clock to QN at FF with the early derate. Inputs that come from the
top's ports take the port budget's minimum of 0, and every output gets a
minimum of 0, so the top repairs its own short paths.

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

The landed build (partitions of commit 2f300a7, the top routed with hold at
30 ps, its sign-off run of 05:16, parasitics extracted at each level) gives,
from ``make port-budgets``, the top's side of each pin group against the set
above; ``scripts/budget_table.py`` writes the table from the check's output.
A negative margin is a miss, and each miss stands in the pending list under
``veq_top_port_budgets``. One set does not yet hold at every placement. Bank
2's ``dsp_`` paths, the longest from the dispatch register, arrive at
690.0 ps against their 650 ps budget at SS, 40.0 ps over (689.3 ps in the
build before, and 12 ps inside in the one before that), and the top's hold
buffers took the ring writer's AXI and sync inputs 44 to 65 ps past theirs.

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
     - 308.5
     - 650
     - 341.5
   * - SS
     - ``u_bank0``
     - ``dsp_*`` in
     - min
     - 89.5
     - 30
     - 59.5
   * - SS
     - ``u_bank0``
     - ``ret_*`` out
     - max
     - 697.3
     - 700
     - 2.7
   * - SS
     - ``u_bank0``
     - ``ret_*`` out
     - min
     - 183.2
     - 0
     - 183.2
   * - SS
     - ``u_bank0``
     - ``rst_n`` in
     - max
     - 176.9
     - 400
     - 223.1
   * - SS
     - ``u_bank0``
     - ``rst_n`` in
     - min
     - 80.6
     - 30
     - 50.6
   * - SS
     - ``u_bank0``
     - ``init_done`` out
     - max
     - 104.6
     - 650
     - 545.4
   * - SS
     - ``u_bank0``
     - ``init_done`` out
     - min
     - -9.9
     - 0
     - -9.9
   * - SS
     - ``u_bank1``
     - ``dsp_*`` in
     - max
     - 591.0
     - 650
     - 59.0
   * - SS
     - ``u_bank1``
     - ``dsp_*`` in
     - min
     - 204.4
     - 30
     - 174.4
   * - SS
     - ``u_bank1``
     - ``ret_*`` out
     - max
     - 479.4
     - 700
     - 220.6
   * - SS
     - ``u_bank1``
     - ``ret_*`` out
     - min
     - 41.9
     - 0
     - 41.9
   * - SS
     - ``u_bank1``
     - ``rst_n`` in
     - max
     - 224.9
     - 400
     - 175.1
   * - SS
     - ``u_bank1``
     - ``rst_n`` in
     - min
     - 130.8
     - 30
     - 100.8
   * - SS
     - ``u_bank1``
     - ``init_done`` out
     - max
     - 227.3
     - 650
     - 422.7
   * - SS
     - ``u_bank1``
     - ``init_done`` out
     - min
     - 85.7
     - 0
     - 85.7
   * - SS
     - ``u_bank2``
     - ``dsp_*`` in
     - max
     - 690.0
     - 650
     - -40.0
   * - SS
     - ``u_bank2``
     - ``dsp_*`` in
     - min
     - 324.5
     - 30
     - 294.5
   * - SS
     - ``u_bank2``
     - ``ret_*`` out
     - max
     - 333.9
     - 700
     - 366.1
   * - SS
     - ``u_bank2``
     - ``ret_*`` out
     - min
     - 2.0
     - 0
     - 2.0
   * - SS
     - ``u_bank2``
     - ``rst_n`` in
     - max
     - 145.0
     - 400
     - 255.0
   * - SS
     - ``u_bank2``
     - ``rst_n`` in
     - min
     - 48.0
     - 30
     - 18.0
   * - SS
     - ``u_bank2``
     - ``init_done`` out
     - max
     - 393.2
     - 650
     - 256.8
   * - SS
     - ``u_bank2``
     - ``init_done`` out
     - min
     - 234.0
     - 0
     - 234.0
   * - SS
     - ``u_bank3``
     - ``dsp_*`` in
     - max
     - 301.9
     - 650
     - 348.1
   * - SS
     - ``u_bank3``
     - ``dsp_*`` in
     - min
     - 68.7
     - 30
     - 38.7
   * - SS
     - ``u_bank3``
     - ``ret_*`` out
     - max
     - 643.6
     - 700
     - 56.4
   * - SS
     - ``u_bank3``
     - ``ret_*`` out
     - min
     - 184.0
     - 0
     - 184.0
   * - SS
     - ``u_bank3``
     - ``rst_n`` in
     - max
     - 164.1
     - 400
     - 235.9
   * - SS
     - ``u_bank3``
     - ``rst_n`` in
     - min
     - 66.2
     - 30
     - 36.2
   * - SS
     - ``u_bank3``
     - ``init_done`` out
     - max
     - 101.7
     - 650
     - 548.3
   * - SS
     - ``u_bank3``
     - ``init_done`` out
     - min
     - -12.6
     - 0
     - -12.6
   * - SS
     - ``u_ring``
     - ``ret_*`` in
     - max
     - 295.1
     - 400
     - 104.9
   * - SS
     - ``u_ring``
     - ``ret_*`` in
     - min
     - 72.9
     - 30
     - 42.9
   * - SS
     - ``u_ring``
     - ``crd_*`` out
     - max
     - 256.0
     - 650
     - 394.0
   * - SS
     - ``u_ring``
     - ``crd_*`` out
     - min
     - 102.7
     - 0
     - 102.7
   * - SS
     - ``u_ring``
     - ``rrsp_*`` out
     - max
     - 204.1
     - 650
     - 445.9
   * - SS
     - ``u_ring``
     - ``rrsp_*`` out
     - min
     - -77.3
     - 0
     - -77.3
   * - SS
     - ``u_ring``
     - ``init_done`` out
     - max
     - 189.4
     - 650
     - 460.6
   * - SS
     - ``u_ring``
     - ``init_done`` out
     - min
     - 52.8
     - 0
     - 52.8
   * - SS
     - ``u_ring``
     - ``axi_*`` in
     - max
     - 554.9
     - 490
     - -64.9
   * - SS
     - ``u_ring``
     - ``axi_*`` in
     - min
     - 6.1
     - 0
     - 6.1
   * - SS
     - ``u_ring``
     - ``axi_*`` out
     - max
     - 528.0
     - 490
     - -38.0
   * - SS
     - ``u_ring``
     - ``axi_*`` out
     - min
     - 57.3
     - 0
     - 57.3
   * - SS
     - ``u_ring``
     - ``sync_*`` in
     - max
     - 594.3
     - 550
     - -44.3
   * - SS
     - ``u_ring``
     - ``sync_*`` in
     - min
     - 9.2
     - 0
     - 9.2
   * - SS
     - ``u_ring``
     - ``sync_*`` out
     - max
     - 560.7
     - 550
     - -10.7
   * - SS
     - ``u_ring``
     - ``sync_*`` out
     - min
     - 57.2
     - 0
     - 57.2
   * - SS
     - ``u_ring``
     - ``rst_n`` in
     - max
     - 182.4
     - 400
     - 217.6
   * - SS
     - ``u_ring``
     - ``rst_n`` in
     - min
     - 84.4
     - 30
     - 54.4
   * - FF
     - ``u_bank0``
     - ``dsp_*`` in
     - max
     - 158.7
     - 650
     - 491.3
   * - FF
     - ``u_bank0``
     - ``dsp_*`` in
     - min
     - 33.0
     - 30
     - 3.0
   * - FF
     - ``u_bank0``
     - ``ret_*`` out
     - max
     - 377.2
     - 700
     - 322.8
   * - FF
     - ``u_bank0``
     - ``ret_*`` out
     - min
     - 111.5
     - 0
     - 111.5
   * - FF
     - ``u_bank0``
     - ``rst_n`` in
     - max
     - 78.5
     - 400
     - 321.5
   * - FF
     - ``u_bank0``
     - ``rst_n`` in
     - min
     - 24.2
     - 30
     - -5.8
   * - FF
     - ``u_bank0``
     - ``init_done`` out
     - max
     - 79.5
     - 650
     - 570.5
   * - FF
     - ``u_bank0``
     - ``init_done`` out
     - min
     - 16.7
     - 0
     - 16.7
   * - FF
     - ``u_bank1``
     - ``dsp_*`` in
     - max
     - 313.3
     - 650
     - 336.7
   * - FF
     - ``u_bank1``
     - ``dsp_*`` in
     - min
     - 108.8
     - 30
     - 78.8
   * - FF
     - ``u_bank1``
     - ``ret_*`` out
     - max
     - 265.7
     - 700
     - 434.3
   * - FF
     - ``u_bank1``
     - ``ret_*`` out
     - min
     - 22.5
     - 0
     - 22.5
   * - FF
     - ``u_bank1``
     - ``rst_n`` in
     - max
     - 99.3
     - 400
     - 300.7
   * - FF
     - ``u_bank1``
     - ``rst_n`` in
     - min
     - 45.1
     - 30
     - 15.1
   * - FF
     - ``u_bank1``
     - ``init_done`` out
     - max
     - 129.3
     - 650
     - 520.7
   * - FF
     - ``u_bank1``
     - ``init_done`` out
     - min
     - 57.0
     - 0
     - 57.0
   * - FF
     - ``u_bank2``
     - ``dsp_*`` in
     - max
     - 365.5
     - 650
     - 284.5
   * - FF
     - ``u_bank2``
     - ``dsp_*`` in
     - min
     - 163.4
     - 30
     - 133.4
   * - FF
     - ``u_bank2``
     - ``ret_*`` out
     - max
     - 211.4
     - 700
     - 488.6
   * - FF
     - ``u_bank2``
     - ``ret_*`` out
     - min
     - 10.9
     - 0
     - 10.9
   * - FF
     - ``u_bank2``
     - ``rst_n`` in
     - max
     - 50.0
     - 400
     - 350.0
   * - FF
     - ``u_bank2``
     - ``rst_n`` in
     - min
     - -1.8
     - 30
     - -31.8
   * - FF
     - ``u_bank2``
     - ``init_done`` out
     - max
     - 227.3
     - 650
     - 422.7
   * - FF
     - ``u_bank2``
     - ``init_done`` out
     - min
     - 151.1
     - 0
     - 151.1
   * - FF
     - ``u_bank3``
     - ``dsp_*`` in
     - max
     - 150.8
     - 650
     - 499.2
   * - FF
     - ``u_bank3``
     - ``dsp_*`` in
     - min
     - 20.4
     - 30
     - -9.6
   * - FF
     - ``u_bank3``
     - ``ret_*`` out
     - max
     - 355.7
     - 700
     - 344.3
   * - FF
     - ``u_bank3``
     - ``ret_*`` out
     - min
     - 111.7
     - 0
     - 111.7
   * - FF
     - ``u_bank3``
     - ``rst_n`` in
     - max
     - 73.8
     - 400
     - 326.2
   * - FF
     - ``u_bank3``
     - ``rst_n`` in
     - min
     - 19.3
     - 30
     - -10.7
   * - FF
     - ``u_bank3``
     - ``init_done`` out
     - max
     - 77.8
     - 650
     - 572.2
   * - FF
     - ``u_bank3``
     - ``init_done`` out
     - min
     - 15.1
     - 0
     - 15.1
   * - FF
     - ``u_ring``
     - ``ret_*`` in
     - max
     - 129.2
     - 400
     - 270.8
   * - FF
     - ``u_ring``
     - ``ret_*`` in
     - min
     - 25.4
     - 30
     - -4.6
   * - FF
     - ``u_ring``
     - ``crd_*`` out
     - max
     - 139.5
     - 650
     - 510.5
   * - FF
     - ``u_ring``
     - ``crd_*`` out
     - min
     - 58.1
     - 0
     - 58.1
   * - FF
     - ``u_ring``
     - ``rrsp_*`` out
     - max
     - 121.4
     - 650
     - 528.6
   * - FF
     - ``u_ring``
     - ``rrsp_*`` out
     - min
     - -26.8
     - 0
     - -26.8
   * - FF
     - ``u_ring``
     - ``init_done`` out
     - max
     - 123.4
     - 650
     - 526.6
   * - FF
     - ``u_ring``
     - ``init_done`` out
     - min
     - 53.1
     - 0
     - 53.1
   * - FF
     - ``u_ring``
     - ``axi_*`` in
     - max
     - 507.1
     - 490
     - -17.1
   * - FF
     - ``u_ring``
     - ``axi_*`` in
     - min
     - 3.5
     - 0
     - 3.5
   * - FF
     - ``u_ring``
     - ``axi_*`` out
     - max
     - 478.9
     - 490
     - 11.1
   * - FF
     - ``u_ring``
     - ``axi_*`` out
     - min
     - 27.0
     - 0
     - 27.0
   * - FF
     - ``u_ring``
     - ``sync_*`` in
     - max
     - 555.7
     - 550
     - -5.7
   * - FF
     - ``u_ring``
     - ``sync_*`` in
     - min
     - 4.9
     - 0
     - 4.9
   * - FF
     - ``u_ring``
     - ``sync_*`` out
     - max
     - 532.8
     - 550
     - 17.2
   * - FF
     - ``u_ring``
     - ``sync_*`` out
     - min
     - 26.8
     - 0
     - 26.8
   * - FF
     - ``u_ring``
     - ``rst_n`` in
     - max
     - 81.5
     - 400
     - 318.5
   * - FF
     - ``u_ring``
     - ``rst_n`` in
     - min
     - 29.3
     - 30
     - -0.7