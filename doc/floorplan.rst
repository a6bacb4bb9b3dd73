Kettledrum-VEQ floorplan
========================

The top is a 2:1 rectangle with data entering on the west edge and leaving on
the east edge. Three banks form the north row, and the fourth bank, the sensor
and the ring writer form the south row. A spine of top-level logic runs between
the rows. The dispatch bus runs east along it from the dispatch register at the
east end of the west strip, and the return merge runs east along it into the
return station over the ring writer. The floorplan script derives every
position from the outline rules below and the sizes and pins of the
partitions' abstracts, so the same script serves each new partition placement.

Sizes
-----

The row height is the taller partition and never less than 98 um, which is
the 84 um way SRAM plus a 14 um row strip for taps. The die width is the
largest of three needs:

- twice the height of two rows and a 25 um spine,
- a 50 um west strip, three banks and two channels,
- the south row east of the sensor centre at 0.6 W: half the keep-out (15 um),
  the ring writer and a 10 um east strip, that is (15 + ring width + 10) / 0.4.

The height is then rounded up to a multiple of 1.08 um and the width set to
twice the height, so that the width lies on both the 0.054 um site grid and
the 0.048 um grid on which macros are placed. The north row is laid from the
east edge, so that bank 2 ends flush with it, and the west strip takes what is
left. Banks are flush with the north and south die edges, so the spine takes
what is left between the rows.

With the placed partitions (bank 115.34 x 98.01 um, ring writer
153.36 x 98.01 um) the south row sets the width:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Value (um)
   * - die
     - 2:1, largest of the three needs above
     - 447.12 x 223.56
   * - row height
     - taller partition, at least 98
     - 98.01
   * - spine
     - die height less two rows, target 25
     - 27.54
   * - west strip
     - die width less three banks and two channels
     - 81.12
   * - channels
     - between the north-row banks, at most 12
     - 9.98
   * - sensor
     - 20 x 20, centre at 0.6 W and 0.25 H
     - centre 268.29, 55.90
   * - keep-out
     - 5 um ring, placement blockage, M1 to M4 obstructions, sensor halo
     - 253.29 to 283.29
   * - ring writer
     - west edge on the keep-out's east edge, flush south
     - 283.30 to 436.66
   * - east strip
     - ring writer to the east edge
     - 10.46

The east strip was 45 um in the first cut, for the AXI and sync port buffers.
Those ports need only a buffer each, and their die pins are placed level with
the ring writer's own AXI and sync pins, so the wires cross the strip straight
on M4. We therefore took 10 um. With 45 um the ring writer of 153 um would
have set a die of 533 x 267 um and a spine of 71 um.

Banks 0 to 2 are placed R0 and bank 3 MX, so that the dispatch and return pins
of all four face the spine. The ring writer is R0 with its return pins facing
the spine and its AXI and sync pins facing east.

Port pins
---------

The ``ing_`` and ``rsp_`` pins are on the west edge on M4, three tracks apart
and centred on the spine. ``sns_ref_clk``, reset, scan and ``test_mode`` sit
just below them. The ``axi_`` and ``sync_`` pins are on the east edge over the
same span as the ring writer's AXI and sync pins. ``clk`` is on the south edge
just west of the sensor keep-out, below the centre of the clock trunk (Clock
distribution, Port position).

Spine
-----

The dispatch bus has no station. The dispatch register sits at the east end of
the west strip, level with the spine, and drives ``dsp_`` of all four banks
directly, so the bus runs east once. The banks take ``dsp_`` at most 650 ps
after the clock (Partition budgets, section Bank). Their views see only their
own setup behind the pins, so the flow holds the top's share itself during
repair, at placement and twice on the global route. It repairs to 600 ps,
because legalizing the repair buffers and routing them again added up to 80 ps
on the longest wires. It also holds every pin to a slew of 200 ps, since the
views give the partition pins no limit and one spine wire reached bank 2 with a
slew of 1.1 ns. The latest arrivals on the global route of the final placement
are:

.. list-table::
   :header-rows: 1

   * - Bank
     - Latest ``dsp_`` arrival (ps)
   * - 0
     - 210
   * - 1
     - 542
   * - 2
     - 638
   * - 3
     - 384

Bank 2 has the least margin, and a run of the same flow before the last one
left it at 665 ps. A station would not help it: placed mid-spine as in the first
cut it adds a cycle and takes the bus across the cut east of bank 0 twice, and
placed at the west end of the spine it is no nearer to bank 2 than the dispatch
register is. The bank's own view leaves about 300 ps of setup slack behind
those pins.

The return merge follows the spine eastwards. The bank 3 and bank 0 join sits
under bank 0's return pins, the bank 1 join under bank 1's, and the bank 2
join with the return station over the ring writer's return pins. Synthesis
keeps the two partial ORs of the RTL (``join_west`` and ``join_middle``) as
nets, so that each join is a gate of its own. Each gate and station register
is put at the x of its own bit's pin in the middle third of the spine and held
there during global placement, and detailed placement then legalizes it. We
did not use placement regions: the global placer counts every tap of the die as
fixed area inside each region (GPL-0301 on a region of 1,000 um2), and regions
across the whole spine had left repair buffers nowhere to legalize.

The global route of the final placement has no overflow. The nets that cross
the spine at three cuts are:

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets
   * - east of bank 0 (x = 196.5 um)
     - 711
   * - east of bank 1 (x = 321.8 um)
     - 612
   * - over the ring writer (x = 360.0 um)
     - 541

East of bank 0 the spine carries the dispatch bus, the merged return, the ring
writer's responses and credits going west, and the scan, reset and status nets
of the partitions further east. The 711 nets there are 5% over the 675 that
the architecture estimated, and the route has no overflow. The first
placement, on the raw abstracts with the station mid-spine, had 1,265 nets
there and 159,050 overflows.

Scan
----

The top's 2,238 registers become SDFHx1 after the floorplan and are stitched by
location after global placement into chains 0 to 3 (559 or 560 registers
each), starting from their ``scan_in`` pins on the west edge. The two flops of
the reset synchronizer keep their asynchronous reset and stay out of the
chains. No chain ends on the first stage of the code toggle synchronizer. The
partitions' chains pass through their own pins to ``scan_in`` and
``scan_out`` 4 to 15.

Power
-----

M1 and M2 rails climb to M5 straps every 2.7 um, and these to an M8 and M9
mesh of 2.0 um straps at a 20 um pitch (VDD straps on M9 at x = 4 + 20k um,
VSS at x = 8 + 20k um). Each M5 to M8 stack has four rows of cuts, so that its
M6 and M7 pads stay under M6's maximum height of 0.64 um (M6.W.2). M7 straps
every 5.12 um over each partition join its M6 supply pins to the M8 mesh.
The routed top of the partitions of commit 2f300a7 read 2.73% of drop on VSS
in its spine with M5 at 5.4 um and 1.6 um mesh straps. With only its grid
rebuilt to the present one and the present bump plan, the same analysis read
1.61% on VSS and 1.58% on VDD (runs, veq_top supply grid).
``VDD_SNS`` is a net of its own that reaches only the sensor, through M6
straps over the macro.

Inside each partition, M1 and M2 rails climb to M5 straps every 2.7 um, which
meet the M6 straps (every 2.7 um, the partition's supply pins) above them.
Each SRAM and register file has M5 straps of its own every 2.16 um over its M4
supply bars. The pitches were halved from 5.4 um after the routed bank read
1.42% of drop against its share of 0.5%, worst at the register files, whose
current came down the one or two M5 straps that crossed each, and in the rows
above the last M6 strap pair. An analysis of the routed bank with only its
grid rebuilt (the signoff command's IR script on the new grid, same placement
and power) gave 0.48% with these pitches, 0.61% with M5 left at 5.4 um (macro
straps every 1.08 um) and 0.72% with only the macro straps added (runs,
partition grid). The denser grid takes M3 and M4 tracks
beside every strap's via stack, so global routing in the partitions keeps back
a sixth of each layer's capacity in place of the platform's quarter
(``flow/common/fastroute.tcl``).

The bump pads are 16 um squares every 40 um along a row and every 26 um across
rows, from (24, 13.5) um, eight rows of VDD and VSS alternating along each row
and from row to row. Each pad sits on an M9 strap of its own net and is fed at
three points 6 um apart on it. ``scripts/bump_plan.py`` places the pads, drops
those within 8 um of the ``VDD_SNS`` pad and writes the sources of
``signoff/veq_top.toml``. ``VDD_SNS`` is fed only from a
16 um pad of its own, centred on the sensor. Under that pad one ``VDD_SNS``
strap on M9 crosses two on M8, which lie in the widest gap of the mesh over
the sensor and 2.4 um clear of it, so the mesh above the sensor stays whole.
Three M7 straps over the sensor's M5 ``VDD_SNS`` pins take the supply down
through five M6 straps to the pins, and three M7 ``VSS`` straps join the
sensor's ``VSS`` pins to the mesh on M8. Nothing of the stack is below M5, so
the keep-out is kept. The analysis feeds ``VDD_SNS`` at the two points where
its M8 and M9 straps cross. ``scripts/vdd_sns_stack.tcl`` lists the
``VDD_SNS`` shapes of a database by layer and fails when a layer or a level of
vias from M5 to M9 is missing, as it does with
``STACK_CASE=tests/cases/vdd_sns_stack_no_m8.tcl``.
``scripts/sensor_views.py`` holds the supply pins, size and pin layers of the
sensor's LEF, Liberty files and model to each other, and fails with
``--case tests/cases/droop_sensor_views_bad_supply.patch``.

We estimated the static drop with ``scripts/ir_estimate.tcl``
(``analyze_power_grid`` at the typical corner, 0.7 V) on the global-routed
database of the trial below, with the present grid put in place of its own.
It takes the specification's powers for the SRAMs and the sensor, each
partition's own cells at the default activity (5.6 mW in a bank and 15.2 mW in
the ring writer, from ``report_power`` on their placed databases), and the
top's cells at the default activity (4.0 mW). The figures are estimates, and
the sign-off figure will come from the routed top.

.. list-table::
   :header-rows: 1

   * - Net
     - Worst static drop
     - Limit at the top
   * - ``VDD``
     - 8.7 mV (1.24%)
     - 2.0%
   * - ``VSS``
     - 12.7 mV (1.82%)
     - 2.0%
   * - ``VDD_SNS``
     - 0.86 mV (0.12%)
     - 2.0%

``VSS`` cannot be analysed on the database itself, since the bottom-edge rails
have no vias (see Open items). Its figure comes from a copy without those rails
and the 12 tap cells of the bottom row. Without the partitions' own cells,
``VDD`` reads 1.22% and ``VSS`` 1.68%. Before the partitions' halo was removed on
their spine sides, the first rail above the south row had no via to the M5
straps, and ``VDD`` read 22.6 mV (3.2%) there.

Clock
-----

The top's tree is built by the tool's tree builder on abstracts that carry the
partitions' own insertion delay (bank 207 to 311 ps, ring writer 214 to
294 ps at SS). ``scripts/clock_latency.tcl`` measures insertion delay and skew
at every flop and SRAM clock pin of the flat design in sta, from the top's
netlist and each partition's, each bank copy by its instance path, and fails
above the limits (``make top-clock-latency``). The first tree misses both: the
tree builder delays the partition pins to 435 ps and the top's registers to
914 ps, and the flat design reads 875 ps of insertion delay and 352 ps of skew
against 560 ps and 100 ps (runs, Top clock tree on the partitions' clock
trees). A trunk of our own along the spine is the next step.

Trial results
-------------

The figures below come from ``make top-route`` in ``build/flow/veq_top``
(placement 7 min 40 s and clock tree 17 s on four threads), on abstracts of
the partitions' databases after their own clock trees (``4_cts.odb`` of 01:13
for the bank and 01:17 for the ring writer, with ``PARTITION_TREE=1``). The
partition flow's I/O placement step had spread the partition pins over both
long edges, so the abstracts were written with the pins put back by the
partitions' own pin scripts (``TOP_RESTORE_PINS``), and their obstructions on
M4 and M5 stop 0.1 um inside the partition edge so that the router reaches the
pins. The SRAM views are
typical-only and the partitions are timed by their Liberty models, so every
timing figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - top cells after synthesis
     - 6,086 (2,240 flops)
   * - cells after placement and repair, taps aside
     - 9,838 (1,616 um2), with 7,011 tap cells
   * - setup WNS at placement, ideal clocks, placement parasitics
     - +9.3 ps (TNS 0)
   * - setup WNS at placement, ideal clocks, global-route parasitics
     - +9.0 ps (TNS 0)
   * - global-route overflow
     - 0 on every layer
   * - global-route use of the horizontal layers
     - M2 14%, M4 13%, M6 2%
   * - setup and hold after the tree, placement parasitics
     - -61.5 ps (TNS -61.5 ps, ``axi_wready``) and +8.1 ps, with 2,023 hold
       buffers

The run records (runs, Top placement on the placed partitions, and Top clock
tree on the partitions' clock trees) give the steps from the first placement on
the raw abstracts, and the project's floorplan check passes on this database.

Open items
----------

- The partition databases of this trial predate the partition flow's fix of
  its pins, so the top's abstracts restored them. The partitions' placements
  of 01:41 and 01:42 pass the floorplan check's pin sides, and the top has
  not been placed on them yet.
- The clock targets are missed (see Clock), and bank 2's ``dsp_`` arrival has
  12 ps of margin.
- The top routes with no router violation (runs, Top detailed route on the
  partitions' abstracts), on abstracts whose M4 and M5 obstructions stop
  0.1 um inside the partition edge so that the pins are reached. GDS and
  sign-off of the top wait for the partitions' routed views.
- The bottom-edge rails lose their vias (PDN-0195) because the core equals
  the die.
