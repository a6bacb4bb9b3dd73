veq_ring routing
================

The ring writer shared the bank's two routing faults (see the bank's routing
record). Its lower macros stood at y = 0, where their M4 pins are centred on
the platform's M4 tracks, but the upper write buffer pair stood at
y = 28.000 um with its pins 16 nm off the track centres, and the router gave
those 416 pins via access only. The pair now stands at y = 28.032 um, and pin
access gives planar points to every macro pin::

   #macroValidPlanarAp    = 1103
   #macroValidViaAp       = 0
   #macroNoAp             = 0

Its ports had also been moved by the flow's pin placer (AXI and sync pins on
the north edge, credits on the south edge), so the first detailed route was
stopped and the ring writer ran again from the floorplan with fixed ports.

Global routing of that run had no overflow (27.5% of the capacity used).
Repair at global route fixed 156 setup endpoints (WNS +10.7 ps against the
10 ps margin) and added 1,076 hold buffers (hold +8.0 ps).

Detailed routing is slow on this block: the first pass took about 17 minutes
on four threads, at up to 14 GB, and left 14,186 violations, and the second
left 1,978.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route overflow
     - Detailed route
   * - ports moved, upper buffers off track
     - 0
     - stopped by hand in the first pass
   * - ports fixed, all macro pins on tracks
     - 0
     - 1,978 violations after the second pass

The route had not finished when this record was written, so the routed
timing, the GDS, the routed views and the sign-off run of the ring writer are
still to come from ``make veq_ring-abstract`` and
``signoff run signoff/veq_ring.toml``.
