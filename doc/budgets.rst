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
