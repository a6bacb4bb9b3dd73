Kettledrum-VEQ floorplan
========================

The top is a 2:1 rectangle with data entering on the west edge and leaving on
the east edge. Three banks form the north row and the fourth bank, the sensor
and the ring writer the south row. A spine of top-level logic runs between the
rows and carries the dispatch bus east to the banks and the merged return bus
east to the ring writer. The floorplan script derives every position from the
outline and the sizes of the partitions' abstracts, so the same script serves
once the partitions are placed.

Sizes
-----

We take the row height as the taller partition and never less than 98 um,
which is the 84 um way SRAM plus a 14 um row strip for taps. The die width is
the largest of three needs:

- twice the height of two rows and a 25 um spine,
- a 50 um west strip, three banks and two channels,
- the ring writer, a 45 um east strip and half the keep-out, east of the
  sensor centre at 0.6 W, that is (15 + ring width + 45) / 0.4.

The height is then rounded up to whole pairs of rows (0.54 um) and the width
set to twice the height. Banks are placed flush with the north and south die
edges, so the spine takes what is left between the rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Trial value (um)
   * - die
     - 2:1, largest of the three needs above
     - 442.80 x 221.40
   * - row height
     - taller partition, at least 98
     - 98.01
   * - spine
     - die height less two rows, target 25
     - 25.38
   * - west strip
     - die width less three banks and two channels
     - 56.03
   * - channels
     - between the north-row banks, at most 12
     - 9.98
   * - sensor
     - 20 x 20, centre at 0.6 W and 0.25 H
     - centre 265.70, 55.36
   * - keep-out
     - 5 um ring, placement blockage, M1 to M4 obstructions, sensor halo
     - 250.70 to 280.70
   * - ring writer
     - west edge on the keep-out's east edge, flush south
     - 280.70 to 387.84
   * - east strip
     - ring writer to the east edge
     - 54.96

Banks 0 to 2 are placed R0 and bank 3 MX, so that the dispatch and return
pins of all four face the spine. The ring writer is R0 with its return pins
facing the spine and its AXI and sync pins facing east.

Port pins
---------

The ``ing_`` and ``rsp_`` pins are on the west edge on M4, three tracks apart
and centred on the spine. Clocks, reset, scan and ``test_mode`` sit just below
them. The ``axi_`` and ``sync_`` pins are on the east edge centred on the
ring writer's height, so that they meet the ring writer's east pins across the
east strip.

Spine
-----

The dispatch station is held in a region of the spine half a bank wide,
centred on the mean of the four bank centres. The return station is held in a
region of the same width over the ring writer. The gates of the return merge
get no region, because a spine taken whole by regions left the repair buffers
nowhere to legalize. The placer puts them between the bank pins and the
return station.

Power
-----

M1 and M2 rails climb to M5 straps every 10.8 um, and these to an M8 and M9
mesh at a 20 um pitch that the bumps will feed. M7 straps over each partition
join its M6 supply pins to the M8 mesh. ``VDD_SNS`` is a net of its own that
reaches only the sensor, through M6 straps over the macro. The bump sites and
``power.sources`` are not placed yet.

Trial results
-------------

The figures below come from the trial run in ``build/flowt`` (``make -f
flow/veq_top.mk top-place top-image check-floorplan TOP_BUILD=build/flowt``,
1 min 42 s on four threads).
The partition abstracts of that run were written from the architecture's
first-cut sizes (bank 122.26 x 98.01 um, ring writer 107.14 x 98.01 um) with
estimated port timing, because no placed partition existed yet. All timing
figures are therefore estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - top cells after synthesis
     - 6,455 (2,552 flops)
   * - cells after placement and repair
     - 8,053 placed, with 2,551 tap cells
   * - setup WNS at placement, SS
     - -24.8 ps (TNS -32.3 ps), at ``scan_out[13]``
   * - global-route overflow
     - 0 on every layer (M2 15.1%, M4 16.6%, M6 10.8% used)
   * - nets across the spine, east of bank 0
     - 1,232
   * - nets across the spine, east of bank 1
     - 1,094
   * - nets across the spine, over the ring writer
     - 728

The three failing endpoints are ``scan_out`` ports of bank 2 and the ring
writer, which cross the die to the west pins against the 555 ps that the
functional SDC gives scan ports. Their launch rests on the estimated abstract.
Once the chains are stitched inside the partitions this path is real, so
either the scan ports move nearer to their partitions or the functional budget
of the scan ports is set from the shift mode's needs. Every functional path
met timing in this run.

The route has no overflow, but the spine carries about twice the 675 wires
that the architecture planned east of bank 0. The dispatch bus crosses that
cut twice (to the station and back to banks 0 and 3), and both the bank 0 and
bank 3 return buses cross it before they are merged. This must be settled
with the placed partitions' real pin positions, and the merge may need
placement guidance of its own.

Open items
----------

- The floorplan check fails on scan: the top's flops are not yet replaced by
  scan flops or stitched into its four chains.
- The floorplan check fails on the keep-out: global-route guides of the
  sensor's enable and trim nets and of three repair-buffer nets use M1 to M4
  inside the ring. The obstructions are present, so detailed routing may
  still keep out, but that is not shown.
- The bottom-edge rails lose their vias (PDN-0195) because the core equals
  the die.
- Utilization of the partitions, their row strips and their chains are checked
  by the same script on each partition's database, which did not exist yet.
