Partition detailed routes
=========================

Both partitions were routed side by side at six threads each, from the same
RTL freeze and floorplan rules, after the two fixes below.

Ports beside the straps
-----------------------

The bank's previous route stalled at 45 markers, 37 of them on M5 at
y = 0.472 um between south-edge ports and VSS straps::

   violation type: Short
     srcs: net:dsp_data[99] net:VSS
     bbox = (38.0390, 0.4720) - (38.0410, 0.4730) on Layer M5

The ports were spread evenly on the M5 tracks, so some landed on the track
next to a strap, which pdngen cut short 0.072 um above the pin. The router
could then leave such a pin only sideways under the strap's end. The ports are
now spread over the tracks that lie two pitches clear of each strap pair, and
``flow/common/strap_check.tcl`` fails the floorplan when a pin lies within two
pitches of a supply shape of its layer. On the previous bank floorplan it
lists 40 pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - Pass
     - veq_bank markers
     - veq_ring markers
   * - 0
     - 7,653
     - 15,699
   * - 1
     - 1,214
     - 2,575
   * - 2
     - 964
     - 1,784
   * - 3
     - 38
     - 44
   * - 4
     - 6
     - 1
   * - 5
     - 6
     - 1
   * - 6
     - 0
     - 0

Both partitions routed clean, the bank in 1 h 15 min and the ring writer in
1 h 31 min, and no M5 short against a strap was left. The bank's last six
markers sat on M3 and M4 beside the via stacks of the VSS straps at
x = 75.85 and 38.15 um and of a VDD strap at x = 59.85 um. A first run of the
bank was stopped in its sixth pass, a stubborn-tile pass that had run 8 minutes
with the six still open, and the run again from global route was capped at
that pass (``DETAILED_ROUTE_END_ITERATION`` = 6, passes 0 to 6), which then
cleared them.

What did not work
-----------------

We wrote an ECO round on the routed databases that cleared the bottom row
(see below), put BUFx2 chains in front of every endpoint short of the hold
margin on extracted parasitics, and routed the touched nets again. On the ring
writer it found 78 endpoints (worst -74.4 ps at FF, scan inputs of
``u_msi.g_entry[6]``) and added 118 buffers for 284 nets, but the detailed
router, started in a session of its own on the routed database with fresh
incremental guides, assigned tracks to every net again and counted 554,338
markers at 40% of its first pass. We stopped it. The round is not part of the
flow, and the fixes go in ahead of the detailed route in the next pass.

Open faults
-----------

- The bottom row's VSS rail lies on the partition edge, where pdngen removed
  its M1 to M2 vias (``PDN-0195``), so the cells of that row have no VSS: 94 in
  the ring writer, one of them a logic cell (``_33554_``). The flow's own drop
  analysis stopped on it (``PSM-0069``) and is now left to the sign-off's grid
  and ir checks. The top's floorplan already drops its bottom row for the same
  reason; the partitions need the same at their floorplan.
- Hold at FF on extracted parasitics is -74.4 ps in the ring writer, at the
  scan inputs behind the gated clock net of ``u_msi.g_entry[6]``, which global
  routing took around a crowded region (146.9 ps on one BUFx12f stage against
  38.8 ps on the placement estimate). Repair at global route stopped at
  -135.5 ps there (``RSZ-0064``).

Third build: ECO stage and clock routes
---------------------------------------

Both partitions were routed again on the trees of the record Partition trees
balanced (second build), each at seven threads beside the other, and then went
through the new ECO stage (``runs/route_eco.rst``). Timing is the ECO
session's, on parasitics extracted from the routed database, SS and FF
together, with the flow's constraints (scan inputs free):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``veq_bank``
     - ``veq_ring``
   * - router passes
     - 7894 1310 830 15 4 3 3 (1 h 07 min, stopped at pass 6)
     - 14690 1663 1133 33 5 5 0 (1 h 34 min)
   * - setup, hold after the route (ps)
     - +39.3, -6.1
     - -42.6, +0.6
   * - nets routed again by the ECO
     - 57
     - 70
   * - ECO router passes
     - 103 11 6 3 3 0
     - 176 9 6 2 2 0
   * - setup, hold after the ECO (ps)
     - +39.3, +8.2
     - +16.1, +8.1

The ECO's router cleared the bank's last three markers, which lay between
signal wires on M3 and the VSS via stacks under the straps::

   violation type: Metal Spacing
   	srcs: net:VSS net:net3794
   	bbox = (81.3240, 36.1490) - (81.3420, 36.1630) on Layer M3

``scripts/clock_routes.tcl`` compares each clock net's routed length with a
spanning tree over its pins, the estimate of the tree step. In sum the clock
nets are no longer than estimated (bank 20,368 um against 20,549 um, ring
writer 33,434 um against 34,887 um), but leaf nets in the two crowded regions
are not:

.. list-table::
   :header-rows: 1

   * - Net
     - Estimate (um)
     - Routed (um)
   * - ``clknet_3_0_0_u_stash.g_entry[11].entry_clk`` (bank)
     - 48.2
     - 138.4
   * - ``clknet_3_2_0_u_stash.g_entry[12].entry_clk`` (bank)
     - 58.3
     - 160.6
   * - ``clknet_3_5_0_u_msi.g_entry[11].entry_clk`` (ring writer)
     - 55.5
     - 270.5
   * - ``clknet_0_u_msi.g_entry[6].entry_clk`` (ring writer)
     - 91.0
     - 188.5

Seven such nets in the bank and five in the ring writer are routed more than
1.5 times their estimate, and the bank's detoured stash leaves are the clock
pins whose slew fails sign-off (270 ps at TT against 60 ps). The leaf nets
carry no routing rule, since the rule on them made global routing worse
(``runs/partition_trees.rst``). What is left is to give these leaf nets
routing priority, or fewer registers a leaf in the stash and MSI table so that
each leaf spans less of the crowded region. Neither was tried.
