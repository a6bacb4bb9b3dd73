veq_bank routing
================

First detailed route: the router cannot reach the macro pins
------------------------------------------------------------

Global routing of the first tree had no overflow (M3 38% used), but detailed
routing stopped in its first pass, at 10 GB, on nets of the way SRAMs and
payload register files::

   #macroValidPlanarAp    = 0
   #macroValidViaAp       = 1366
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_macro_0 in worker of routeBox ( 63840 63840 ) ( 67830 67830 ).
   Error: detail_route.tcl, 54 DRT-0255

Every macro pin is a 24 nm square on M4, and every pin centre lies 12 nm above
a multiple of the 48 nm M4 pitch from the macro's lower edge. The macros were
placed at y = 14.010, 42.010 and 70.010 um, so no pin was centred on an M4
track, and the router offered only via access points, from which it found no
path. The ring writer, whose lower macros stand at y = 0, got planar access
for those (1,103 points) and via access only for its upper write buffer pair
at y = 28.0 um (416 points).

Fix
---

The macros are placed so that their M4 pins are centred on M4 tracks, and
``veq_check_m4_pins`` (``flow/common/macros.tcl``) fails the floorplan
otherwise. With the ways flush with the north edge and the 14 um row strip
below them, no offset of the platform's M4 grid meets both the ways and the
payload files. The ways are therefore turned upside down (R180 and MX, pins
still facing inwards), the M4 tracks are laid out from the ways' pins at an
offset of 30 nm, and the payload pairs stand at y = 70.002 and 41.970 um. Pin
access then gave ``#macroValidPlanarAp = 950`` and ``#macroValidViaAp = 0``.

Second global route: congestion over the payload files
------------------------------------------------------

With the macros on the tracks, global routing ended with 47 overflows, most
on M5, in gcells over the north end of the payload register files (x = 58 to
66 um, y = 95.8 to 96.9 um), all on ``dsp_data`` nets. Keeping back less of
M4 to M6 left 21, and the flow's incremental reroutes stopped on those
(``GRT-0116``, ``GRT-0232``).

The cause was not capacity. ``place_pin -placed_status`` left every port
movable, and ORFS's pin placer (``3_2_place_iop``) runs after the first
global placement whenever the floorplan variables have been cleared, which
its place stage does. It had moved the dispatch bus, ``clk`` and other ports
from the south edge to the north edge, over the payload files::

   place_pins -hor_layers M4 -ver_layers M5
   dsp_data[245] PLACED 60672 97926
   clk PLACED 95328 97926

The ring writer had lost its pin plan the same way (AXI pins on the north
edge). ``flow/common/pins.tcl`` now places the ports fixed (FIRM), and both
partitions ran again from the floorplan. The placed abstracts written before
this fix had the moved pins and were written again.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route overflow
     - Detailed route
   * - first floorplan
     - 0
     - stopped, DRT-0255
   * - pins on tracks, ports movable
     - 47 (M5 43)
     - not started
   * - same, M4 to M6 keep back 5%, congestion allowed
     - 21
     - not started, GRT-0232
   * - pins on tracks, ports fixed
     - 0
     - see below

Third global route and detailed route
-------------------------------------

With fixed ports and the macros on the tracks, global routing had no
overflow (25.7% of the capacity used, 184,824 um). Repair at global route
fixed 104 setup endpoints (WNS +13.0 ps against the 10 ps margin) and added
531 hold buffers (hold +8.0 ps). Detailed routing then ran on four threads::

   [INFO DRT-0199]   Number of violations = 7434.
   [INFO DRT-0199]   Number of violations = 1010.
   [INFO DRT-0267] cpu time = 01:28:43, elapsed time = 00:22:29, memory = 7724.99 (MB), peak = 9148.76 (MB)
   [INFO DRT-0199]   Number of violations = 764.
   [INFO DRT-0199]   Number of violations = 66.
   [INFO DRT-0199]   Number of violations = 45.
   [INFO DRT-0199]   Number of violations = 45.

The first three passes took 15 to 22 minutes each, most of it in the workers
beside the macros. The 45 left after the sixth pass are M5 shorts and
spacing (37) and a few on M3 and M4. The route had not finished when this record was
written, so the routed timing, the GDS, the routed views and the sign-off run
of the bank are still to come from ``make veq_bank-abstract`` and
``signoff run signoff/veq_bank.toml``.
