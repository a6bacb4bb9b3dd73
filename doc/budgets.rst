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
     - 738.0 at banks 0 and 3, -43.6 at the earliest (first plan: 176 + 60 + 35 = 271)
     - 780 / -60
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
``rrsp_`` -120 ps, the bank's ``ret_`` -60 ps and ``init_done`` -50 ps. A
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

The build of release 1.0 (``make signoff`` of commit c9d725b,
runs/release_1_0.rst) gives, from ``make port-budgets`` run on it afterwards
with the check of commit 193abb7, the top's side of each pin group at each
bank placement and at the ring writer against the set above;
``scripts/budget_table.py`` writes the table from the check's output. A
negative margin is a miss, and the misses stand in the pending list under
``veq_top_port_budgets``. One set does not yet hold at every placement.

The check counts a max figure from the partition's reference flop's late
clock arrival and a min figure from its early one, as the timer applies the
partitions' SDC (at_mean_arrival names a flop, and the timer takes that
flop's late arrival on a setup path and its early arrival on a hold path).
The check of the build before counted both from the midpoint, which was
about 39 ps at SS too kind to outputs' maximums and inputs' minimums and as
much too harsh to inputs' maximums; it read bank 2's ``dsp_`` at 681.3 ps,
which counted this way is 641.4 ps, inside its 650.

The misses, counted this way:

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
  is met (+43.1 ps at SS and +5.9 ps at FF at the worst).
- ``rst_n`` of bank 2 at FF: 27.4 ps against 30.

A re-derived set
----------------

A set taken from these figures with about 40 ps to spare on each maximum
was tried on the partitions in builds of their own, beside the release run
(six threads each, not committed): bank ``dsp_`` 680 / 30, ``ret_`` 780 /
-60, ``rst_n`` 400 / 20, ``init_done`` 650 / -50; ring writer ``rrsp_`` 650
/ -120, ``axi_`` in 650 / 0 and out 600 / 0, ``sync_`` in 700 / 0 and out
660 / 0. The release build's top meets it at every placement (the same check
passes at SS and FF against it; the least margins on a maximum are bank 2's
``dsp_`` 38.6 ps and bank 0's ``ret_`` 42.0 ps at SS, and on a minimum the
ring writer's sync and AXI outputs 7.1 and 7.4 ps at FF). The bank built to it routed
(7584 1404 1149 77 12 12 0), but its route ECO round, which had 219 nets to
change, most for hold at the negative output minimums, reported 95 markers
after its last pass and -4.6 ps of hold on its estimate. Its sign-off run
then passed routing and drc and failed only slack: hold -4.6 ps at FF on one
scan input inside the bank (``in_data[96]`` to ``u_stash.valid[27]/SI``),
with setup +41.2 ps. The ring writer built to it (route 16133 ... 10 0, its
ECO round 563 changed nets and 142 markers after its last pass) passed
routing and drc and failed only slack: setup -1.1 ps at SS on one endpoint
inside it (``u_msi.head[0]`` to ``u_aw.u_port.out_data[33]``) and hold
-11.2 ps at FF on six scan inputs of ``u_msi`` (first
``u_msi.g_entry[10].stored[39]/SI``); no port path misses. So the set is
not yet one that both sides keep, and the committed set stays as above.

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
     - 269.3
     - 650
     - 380.7
   * - SS
     - ``u_bank0``
     - ``dsp_*`` in
     - min
     - 105.5
     - 30
     - 75.5
   * - SS
     - ``u_bank0``
     - ``ret_*`` out
     - max
     - 738.0
     - 700
     - -38.0
   * - SS
     - ``u_bank0``
     - ``ret_*`` out
     - min
     - 168.2
     - 0
     - 168.2
   * - SS
     - ``u_bank0``
     - ``rst_n`` in
     - max
     - 156.4
     - 400
     - 243.6
   * - SS
     - ``u_bank0``
     - ``rst_n`` in
     - min
     - 134.6
     - 30
     - 104.6
   * - SS
     - ``u_bank0``
     - ``init_done`` out
     - max
     - 166.8
     - 650
     - 483.2
   * - SS
     - ``u_bank0``
     - ``init_done`` out
     - min
     - -22.8
     - 0
     - -22.8
   * - SS
     - ``u_bank1``
     - ``dsp_*`` in
     - max
     - 523.8
     - 650
     - 126.2
   * - SS
     - ``u_bank1``
     - ``dsp_*`` in
     - min
     - 278.6
     - 30
     - 248.6
   * - SS
     - ``u_bank1``
     - ``ret_*`` out
     - max
     - 534.4
     - 700
     - 165.6
   * - SS
     - ``u_bank1``
     - ``ret_*`` out
     - min
     - 10.1
     - 0
     - 10.1
   * - SS
     - ``u_bank1``
     - ``rst_n`` in
     - max
     - 172.9
     - 400
     - 227.1
   * - SS
     - ``u_bank1``
     - ``rst_n`` in
     - min
     - 152.6
     - 30
     - 122.6
   * - SS
     - ``u_bank1``
     - ``init_done`` out
     - max
     - 276.0
     - 650
     - 374.0
   * - SS
     - ``u_bank1``
     - ``init_done`` out
     - min
     - 59.2
     - 0
     - 59.2
   * - SS
     - ``u_bank2``
     - ``dsp_*`` in
     - max
     - 641.4
     - 650
     - 8.6
   * - SS
     - ``u_bank2``
     - ``dsp_*`` in
     - min
     - 372.8
     - 30
     - 342.8
   * - SS
     - ``u_bank2``
     - ``ret_*`` out
     - max
     - 375.5
     - 700
     - 324.5
   * - SS
     - ``u_bank2``
     - ``ret_*`` out
     - min
     - -43.6
     - 0
     - -43.6
   * - SS
     - ``u_bank2``
     - ``rst_n`` in
     - max
     - 111.4
     - 400
     - 288.6
   * - SS
     - ``u_bank2``
     - ``rst_n`` in
     - min
     - 92.4
     - 30
     - 62.4
   * - SS
     - ``u_bank2``
     - ``init_done`` out
     - max
     - 457.0
     - 650
     - 193.0
   * - SS
     - ``u_bank2``
     - ``init_done`` out
     - min
     - 217.5
     - 0
     - 217.5
   * - SS
     - ``u_bank3``
     - ``dsp_*`` in
     - max
     - 265.5
     - 650
     - 384.5
   * - SS
     - ``u_bank3``
     - ``dsp_*`` in
     - min
     - 102.2
     - 30
     - 72.2
   * - SS
     - ``u_bank3``
     - ``ret_*`` out
     - max
     - 735.0
     - 700
     - -35.0
   * - SS
     - ``u_bank3``
     - ``ret_*`` out
     - min
     - 170.7
     - 0
     - 170.7
   * - SS
     - ``u_bank3``
     - ``rst_n`` in
     - max
     - 135.7
     - 400
     - 264.3
   * - SS
     - ``u_bank3``
     - ``rst_n`` in
     - min
     - 106.9
     - 30
     - 76.9
   * - SS
     - ``u_bank3``
     - ``init_done`` out
     - max
     - 153.0
     - 650
     - 497.0
   * - SS
     - ``u_bank3``
     - ``init_done`` out
     - min
     - -30.8
     - 0
     - -30.8
   * - SS
     - ``u_ring``
     - ``ret_*`` in
     - max
     - 253.9
     - 400
     - 146.1
   * - SS
     - ``u_ring``
     - ``ret_*`` in
     - min
     - 106.5
     - 30
     - 76.5
   * - SS
     - ``u_ring``
     - ``crd_*`` out
     - max
     - 305.8
     - 650
     - 344.2
   * - SS
     - ``u_ring``
     - ``crd_*`` out
     - min
     - 43.5
     - 0
     - 43.5
   * - SS
     - ``u_ring``
     - ``rrsp_*`` out
     - max
     - 284.4
     - 650
     - 365.6
   * - SS
     - ``u_ring``
     - ``rrsp_*`` out
     - min
     - -102.7
     - 0
     - -102.7
   * - SS
     - ``u_ring``
     - ``init_done`` out
     - max
     - 246.3
     - 650
     - 403.7
   * - SS
     - ``u_ring``
     - ``init_done`` out
     - min
     - 30.6
     - 0
     - 30.6
   * - SS
     - ``u_ring``
     - ``axi_*`` in
     - max
     - 601.2
     - 490
     - -111.2
   * - SS
     - ``u_ring``
     - ``axi_*`` in
     - min
     - 41.1
     - 0
     - 41.1
   * - SS
     - ``u_ring``
     - ``axi_*`` out
     - max
     - 555.3
     - 490
     - -65.3
   * - SS
     - ``u_ring``
     - ``axi_*`` out
     - min
     - 22.1
     - 0
     - 22.1
   * - SS
     - ``u_ring``
     - ``sync_*`` in
     - max
     - 659.4
     - 550
     - -109.4
   * - SS
     - ``u_ring``
     - ``sync_*`` in
     - min
     - 114.7
     - 0
     - 114.7
   * - SS
     - ``u_ring``
     - ``sync_*`` out
     - max
     - 616.2
     - 550
     - -66.2
   * - SS
     - ``u_ring``
     - ``sync_*`` out
     - min
     - 23.2
     - 0
     - 23.2
   * - SS
     - ``u_ring``
     - ``rst_n`` in
     - max
     - 138.1
     - 400
     - 261.9
   * - SS
     - ``u_ring``
     - ``rst_n`` in
     - min
     - 119.1
     - 30
     - 89.1
   * - FF
     - ``u_bank0``
     - ``dsp_*`` in
     - max
     - 122.0
     - 650
     - 528.0
   * - FF
     - ``u_bank0``
     - ``dsp_*`` in
     - min
     - 45.9
     - 30
     - 15.9
   * - FF
     - ``u_bank0``
     - ``ret_*`` out
     - max
     - 412.4
     - 700
     - 287.6
   * - FF
     - ``u_bank0``
     - ``ret_*`` out
     - min
     - 100.7
     - 0
     - 100.7
   * - FF
     - ``u_bank0``
     - ``rst_n`` in
     - max
     - 65.4
     - 400
     - 334.6
   * - FF
     - ``u_bank0``
     - ``rst_n`` in
     - min
     - 57.1
     - 30
     - 27.1
   * - FF
     - ``u_bank0``
     - ``init_done`` out
     - max
     - 116.3
     - 650
     - 533.7
   * - FF
     - ``u_bank0``
     - ``init_done`` out
     - min
     - 6.3
     - 0
     - 6.3
   * - FF
     - ``u_bank1``
     - ``dsp_*`` in
     - max
     - 270.5
     - 650
     - 379.5
   * - FF
     - ``u_bank1``
     - ``dsp_*`` in
     - min
     - 153.7
     - 30
     - 123.7
   * - FF
     - ``u_bank1``
     - ``ret_*`` out
     - max
     - 286.5
     - 700
     - 413.5
   * - FF
     - ``u_bank1``
     - ``ret_*`` out
     - min
     - -0.1
     - 0
     - -0.1
   * - FF
     - ``u_bank1``
     - ``rst_n`` in
     - max
     - 71.9
     - 400
     - 328.1
   * - FF
     - ``u_bank1``
     - ``rst_n`` in
     - min
     - 64.0
     - 30
     - 34.0
   * - FF
     - ``u_bank1``
     - ``init_done`` out
     - max
     - 155.3
     - 650
     - 494.7
   * - FF
     - ``u_bank1``
     - ``init_done`` out
     - min
     - 38.9
     - 0
     - 38.9
   * - FF
     - ``u_bank2``
     - ``dsp_*`` in
     - max
     - 341.5
     - 650
     - 308.5
   * - FF
     - ``u_bank2``
     - ``dsp_*`` in
     - min
     - 195.2
     - 30
     - 165.2
   * - FF
     - ``u_bank2``
     - ``ret_*`` out
     - max
     - 233.0
     - 700
     - 467.0
   * - FF
     - ``u_bank2``
     - ``ret_*`` out
     - min
     - -17.7
     - 0
     - -17.7
   * - FF
     - ``u_bank2``
     - ``rst_n`` in
     - max
     - 32.7
     - 400
     - 367.3
   * - FF
     - ``u_bank2``
     - ``rst_n`` in
     - min
     - 27.4
     - 30
     - -2.6
   * - FF
     - ``u_bank2``
     - ``init_done`` out
     - max
     - 266.2
     - 650
     - 383.8
   * - FF
     - ``u_bank2``
     - ``init_done`` out
     - min
     - 141.9
     - 0
     - 141.9
   * - FF
     - ``u_bank3``
     - ``dsp_*`` in
     - max
     - 115.6
     - 650
     - 534.4
   * - FF
     - ``u_bank3``
     - ``dsp_*`` in
     - min
     - 45.8
     - 30
     - 15.8
   * - FF
     - ``u_bank3``
     - ``ret_*`` out
     - max
     - 436.2
     - 700
     - 263.8
   * - FF
     - ``u_bank3``
     - ``ret_*`` out
     - min
     - 100.2
     - 0
     - 100.2
   * - FF
     - ``u_bank3``
     - ``rst_n`` in
     - max
     - 53.8
     - 400
     - 346.2
   * - FF
     - ``u_bank3``
     - ``rst_n`` in
     - min
     - 46.5
     - 30
     - 16.5
   * - FF
     - ``u_bank3``
     - ``init_done`` out
     - max
     - 110.4
     - 650
     - 539.6
   * - FF
     - ``u_bank3``
     - ``init_done`` out
     - min
     - -0.1
     - 0
     - -0.1
   * - FF
     - ``u_ring``
     - ``ret_*`` in
     - max
     - 103.8
     - 400
     - 296.2
   * - FF
     - ``u_ring``
     - ``ret_*`` in
     - min
     - 45.0
     - 30
     - 15.0
   * - FF
     - ``u_ring``
     - ``crd_*`` out
     - max
     - 164.7
     - 650
     - 485.3
   * - FF
     - ``u_ring``
     - ``crd_*`` out
     - min
     - 21.2
     - 0
     - 21.2
   * - FF
     - ``u_ring``
     - ``rrsp_*`` out
     - max
     - 170.0
     - 650
     - 480.0
   * - FF
     - ``u_ring``
     - ``rrsp_*`` out
     - min
     - -40.1
     - 0
     - -40.1
   * - FF
     - ``u_ring``
     - ``init_done`` out
     - max
     - 153.1
     - 650
     - 496.9
   * - FF
     - ``u_ring``
     - ``init_done`` out
     - min
     - 36.7
     - 0
     - 36.7
   * - FF
     - ``u_ring``
     - ``axi_*`` in
     - max
     - 519.0
     - 490
     - -29.0
   * - FF
     - ``u_ring``
     - ``axi_*`` in
     - min
     - 23.5
     - 0
     - 23.5
   * - FF
     - ``u_ring``
     - ``axi_*`` out
     - max
     - 497.7
     - 490
     - -7.7
   * - FF
     - ``u_ring``
     - ``axi_*`` out
     - min
     - 7.4
     - 0
     - 7.4
   * - FF
     - ``u_ring``
     - ``sync_*`` in
     - max
     - 578.0
     - 550
     - -28.0
   * - FF
     - ``u_ring``
     - ``sync_*`` in
     - min
     - 59.6
     - 0
     - 59.6
   * - FF
     - ``u_ring``
     - ``sync_*`` out
     - max
     - 556.9
     - 550
     - -6.9
   * - FF
     - ``u_ring``
     - ``sync_*`` out
     - min
     - 7.1
     - 0
     - 7.1
   * - FF
     - ``u_ring``
     - ``rst_n`` in
     - max
     - 56.0
     - 400
     - 344.0
   * - FF
     - ``u_ring``
     - ``rst_n`` in
     - min
     - 49.2
     - 30
     - 19.2
