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

The routed build of this session (the top's sign-off run of 22:25, parasitics
extracted at each level) gives, from ``make port-budgets``, the top's side of
each pin group against the set above. A negative margin is a miss, and each
miss stands in the pending list under ``veq_top_port_budgets``. One set does
not yet hold at every placement. Bank 2's ``dsp_`` paths, the longest from the
dispatch register, arrive at 689.3 ps against their 650 ps budget at SS, 39.3 ps
over, where the previous build left them 12 ps inside.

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
     - 299.2
     - 650
     - 350.8
   * - SS
     - ``u_bank0``
     - ``dsp_*`` in
     - min
     - 63.2
     - 30
     - 33.2
   * - SS
     - ``u_bank0``
     - ``ret_*`` out
     - max
     - 701.1
     - 700
     - -1.1
   * - SS
     - ``u_bank0``
     - ``ret_*`` out
     - min
     - 192.4
     - 0
     - 192.4
   * - SS
     - ``u_bank0``
     - ``rst_n`` in
     - max
     - 163.9
     - 400
     - 236.1
   * - SS
     - ``u_bank0``
     - ``rst_n`` in
     - min
     - 70.1
     - 30
     - 40.1
   * - SS
     - ``u_bank0``
     - ``init_done`` out
     - max
     - 130.2
     - 650
     - 519.8
   * - SS
     - ``u_bank0``
     - ``init_done`` out
     - min
     - 19.9
     - 0
     - 19.9
   * - SS
     - ``u_bank1``
     - ``dsp_*`` in
     - max
     - 530.7
     - 650
     - 119.3
   * - SS
     - ``u_bank1``
     - ``dsp_*`` in
     - min
     - 222.1
     - 30
     - 192.1
   * - SS
     - ``u_bank1``
     - ``ret_*`` out
     - max
     - 470.8
     - 700
     - 229.2
   * - SS
     - ``u_bank1``
     - ``ret_*`` out
     - min
     - 42.0
     - 0
     - 42.0
   * - SS
     - ``u_bank1``
     - ``rst_n`` in
     - max
     - 201.7
     - 400
     - 198.3
   * - SS
     - ``u_bank1``
     - ``rst_n`` in
     - min
     - 107.7
     - 30
     - 77.7
   * - SS
     - ``u_bank1``
     - ``init_done`` out
     - max
     - 203.2
     - 650
     - 446.8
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
     - 689.3
     - 650
     - -39.3
   * - SS
     - ``u_bank2``
     - ``dsp_*`` in
     - min
     - 306.6
     - 30
     - 276.6
   * - SS
     - ``u_bank2``
     - ``ret_*`` out
     - max
     - 326.5
     - 700
     - 373.5
   * - SS
     - ``u_bank2``
     - ``ret_*`` out
     - min
     - -20.3
     - 0
     - -20.3
   * - SS
     - ``u_bank2``
     - ``rst_n`` in
     - max
     - 167.7
     - 400
     - 232.3
   * - SS
     - ``u_bank2``
     - ``rst_n`` in
     - min
     - 72.1
     - 30
     - 42.1
   * - SS
     - ``u_bank2``
     - ``init_done`` out
     - max
     - 371.3
     - 650
     - 278.7
   * - SS
     - ``u_bank2``
     - ``init_done`` out
     - min
     - 232.6
     - 0
     - 232.6
   * - SS
     - ``u_bank3``
     - ``dsp_*`` in
     - max
     - 292.8
     - 650
     - 357.2
   * - SS
     - ``u_bank3``
     - ``dsp_*`` in
     - min
     - 47.1
     - 30
     - 17.1
   * - SS
     - ``u_bank3``
     - ``ret_*`` out
     - max
     - 629.1
     - 700
     - 70.9
   * - SS
     - ``u_bank3``
     - ``ret_*`` out
     - min
     - 195.2
     - 0
     - 195.2
   * - SS
     - ``u_bank3``
     - ``rst_n`` in
     - max
     - 145.3
     - 400
     - 254.7
   * - SS
     - ``u_bank3``
     - ``rst_n`` in
     - min
     - 52.1
     - 30
     - 22.1
   * - SS
     - ``u_bank3``
     - ``init_done`` out
     - max
     - 121.1
     - 650
     - 528.9
   * - SS
     - ``u_bank3``
     - ``init_done`` out
     - min
     - 11.2
     - 0
     - 11.2
   * - SS
     - ``u_ring``
     - ``ret_*`` in
     - max
     - 236.2
     - 400
     - 163.8
   * - SS
     - ``u_ring``
     - ``ret_*`` in
     - min
     - 70.7
     - 30
     - 40.7
   * - SS
     - ``u_ring``
     - ``crd_*`` out
     - max
     - 338.2
     - 650
     - 311.8
   * - SS
     - ``u_ring``
     - ``crd_*`` out
     - min
     - -47.5
     - 0
     - -47.5
   * - SS
     - ``u_ring``
     - ``rrsp_*`` out
     - max
     - 340.2
     - 650
     - 309.8
   * - SS
     - ``u_ring``
     - ``rrsp_*`` out
     - min
     - -44.5
     - 0
     - -44.5
   * - SS
     - ``u_ring``
     - ``init_done`` out
     - max
     - 184.5
     - 650
     - 465.5
   * - SS
     - ``u_ring``
     - ``init_done`` out
     - min
     - 66.0
     - 0
     - 66.0
   * - SS
     - ``u_ring``
     - ``axi_*`` in
     - max
     - 522.6
     - 490
     - -32.6
   * - SS
     - ``u_ring``
     - ``axi_*`` in
     - min
     - -21.9
     - 0
     - -21.9
   * - SS
     - ``u_ring``
     - ``axi_*`` out
     - max
     - 507.0
     - 490
     - -17.0
   * - SS
     - ``u_ring``
     - ``axi_*`` out
     - min
     - 27.8
     - 0
     - 27.8
   * - SS
     - ``u_ring``
     - ``sync_*`` in
     - max
     - 556.4
     - 550
     - -6.4
   * - SS
     - ``u_ring``
     - ``sync_*`` in
     - min
     - -19.6
     - 0
     - -19.6
   * - SS
     - ``u_ring``
     - ``sync_*`` out
     - max
     - 568.9
     - 550
     - -18.9
   * - SS
     - ``u_ring``
     - ``sync_*`` out
     - min
     - 27.8
     - 0
     - 27.8
   * - SS
     - ``u_ring``
     - ``rst_n`` in
     - max
     - 173.2
     - 400
     - 226.8
   * - SS
     - ``u_ring``
     - ``rst_n`` in
     - min
     - 78.4
     - 30
     - 48.4
   * - FF
     - ``u_bank0``
     - ``dsp_*`` in
     - max
     - 148.1
     - 650
     - 501.9
   * - FF
     - ``u_bank0``
     - ``dsp_*`` in
     - min
     - 11.6
     - 30
     - -18.4
   * - FF
     - ``u_bank0``
     - ``ret_*`` out
     - max
     - 396.9
     - 700
     - 303.1
   * - FF
     - ``u_bank0``
     - ``ret_*`` out
     - min
     - 107.9
     - 0
     - 107.9
   * - FF
     - ``u_bank0``
     - ``rst_n`` in
     - max
     - 67.8
     - 400
     - 332.2
   * - FF
     - ``u_bank0``
     - ``rst_n`` in
     - min
     - 15.1
     - 30
     - -14.9
   * - FF
     - ``u_bank0``
     - ``init_done`` out
     - max
     - 94.6
     - 650
     - 555.4
   * - FF
     - ``u_bank0``
     - ``init_done`` out
     - min
     - 31.6
     - 0
     - 31.6
   * - FF
     - ``u_bank1``
     - ``dsp_*`` in
     - max
     - 283.9
     - 650
     - 366.1
   * - FF
     - ``u_bank1``
     - ``dsp_*`` in
     - min
     - 105.4
     - 30
     - 75.4
   * - FF
     - ``u_bank1``
     - ``ret_*`` out
     - max
     - 249.3
     - 700
     - 450.7
   * - FF
     - ``u_bank1``
     - ``ret_*`` out
     - min
     - 15.0
     - 0
     - 15.0
   * - FF
     - ``u_bank1``
     - ``rst_n`` in
     - max
     - 88.6
     - 400
     - 311.4
   * - FF
     - ``u_bank1``
     - ``rst_n`` in
     - min
     - 37.4
     - 30
     - 7.4
   * - FF
     - ``u_bank1``
     - ``init_done`` out
     - max
     - 116.3
     - 650
     - 533.7
   * - FF
     - ``u_bank1``
     - ``init_done`` out
     - min
     - 50.9
     - 0
     - 50.9
   * - FF
     - ``u_bank2``
     - ``dsp_*`` in
     - max
     - 355.2
     - 650
     - 294.8
   * - FF
     - ``u_bank2``
     - ``dsp_*`` in
     - min
     - 156.1
     - 30
     - 126.1
   * - FF
     - ``u_bank2``
     - ``ret_*`` out
     - max
     - 194.7
     - 700
     - 505.3
   * - FF
     - ``u_bank2``
     - ``ret_*`` out
     - min
     - -7.8
     - 0
     - -7.8
   * - FF
     - ``u_bank2``
     - ``rst_n`` in
     - max
     - 65.7
     - 400
     - 334.3
   * - FF
     - ``u_bank2``
     - ``rst_n`` in
     - min
     - 13.3
     - 30
     - -16.7
   * - FF
     - ``u_bank2``
     - ``init_done`` out
     - max
     - 212.1
     - 650
     - 437.9
   * - FF
     - ``u_bank2``
     - ``init_done`` out
     - min
     - 141.6
     - 0
     - 141.6
   * - FF
     - ``u_bank3``
     - ``dsp_*`` in
     - max
     - 142.3
     - 650
     - 507.7
   * - FF
     - ``u_bank3``
     - ``dsp_*`` in
     - min
     - 4.5
     - 30
     - -25.5
   * - FF
     - ``u_bank3``
     - ``ret_*`` out
     - max
     - 346.9
     - 700
     - 353.1
   * - FF
     - ``u_bank3``
     - ``ret_*`` out
     - min
     - 109.4
     - 0
     - 109.4
   * - FF
     - ``u_bank3``
     - ``rst_n`` in
     - max
     - 58.2
     - 400
     - 341.8
   * - FF
     - ``u_bank3``
     - ``rst_n`` in
     - min
     - 7.6
     - 30
     - -22.4
   * - FF
     - ``u_bank3``
     - ``init_done`` out
     - max
     - 88.6
     - 650
     - 561.4
   * - FF
     - ``u_bank3``
     - ``init_done`` out
     - min
     - 25.8
     - 0
     - 25.8
   * - FF
     - ``u_ring``
     - ``ret_*`` in
     - max
     - 119.9
     - 400
     - 280.1
   * - FF
     - ``u_ring``
     - ``ret_*`` in
     - min
     - 22.6
     - 30
     - -7.4
   * - FF
     - ``u_ring``
     - ``crd_*`` out
     - max
     - 185.9
     - 650
     - 464.1
   * - FF
     - ``u_ring``
     - ``crd_*`` out
     - min
     - -25.2
     - 0
     - -25.2
   * - FF
     - ``u_ring``
     - ``rrsp_*`` out
     - max
     - 200.3
     - 650
     - 449.7
   * - FF
     - ``u_ring``
     - ``rrsp_*`` out
     - min
     - -19.4
     - 0
     - -19.4
   * - FF
     - ``u_ring``
     - ``init_done`` out
     - max
     - 118.0
     - 650
     - 532.0
   * - FF
     - ``u_ring``
     - ``init_done`` out
     - min
     - 51.4
     - 0
     - 51.4
   * - FF
     - ``u_ring``
     - ``axi_*`` in
     - max
     - 490.5
     - 490
     - -0.5
   * - FF
     - ``u_ring``
     - ``axi_*`` in
     - min
     - -10.9
     - 0
     - -10.9
   * - FF
     - ``u_ring``
     - ``axi_*`` out
     - max
     - 470.3
     - 490
     - 19.7
   * - FF
     - ``u_ring``
     - ``axi_*`` out
     - min
     - 14.4
     - 0
     - 14.4
   * - FF
     - ``u_ring``
     - ``sync_*`` in
     - max
     - 538.3
     - 550
     - 11.7
   * - FF
     - ``u_ring``
     - ``sync_*`` in
     - min
     - -9.7
     - 0
     - -9.7
   * - FF
     - ``u_ring``
     - ``sync_*`` out
     - max
     - 530.2
     - 550
     - 19.8
   * - FF
     - ``u_ring``
     - ``sync_*`` out
     - min
     - 14.5
     - 0
     - 14.5
   * - FF
     - ``u_ring``
     - ``rst_n`` in
     - max
     - 82.4
     - 400
     - 317.6
   * - FF
     - ``u_ring``
     - ``rst_n`` in
     - min
     - 30.8
     - 30
     - 0.8
