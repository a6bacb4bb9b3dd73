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
