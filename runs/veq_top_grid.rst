veq_top supply grid
===================

The top routed on the partitions of commit 2f300a7 read a static drop of
2.73% on VSS (19.1 mV) in its sign-off run of 05:53, against the top's share
of 2%, at ``place7270`` (197.8, 124.7 um) in the spine. VDD read 1.70%. The
grid then had M5 straps every 5.4 um, an M8 and M9 mesh of 1.6 um straps
every 20 um, and a bump plan of 36 sites with a VDD and a VSS pad each.

That bump plan was wrong. At every second site the VDD and VSS pads were
centred on straps 3.2 um apart, so two 16 um pads overlapped. Each net's
pads also stood 40 and 60 um apart in turn along a row, and the worst VSS
node was 30 um from the nearest VSS pad.

Analysis
--------

Each variant rebuilds the grid of the routed top
(``build/signoff/veq_top/layout/final.odb``: ``pdngen -ripup`` and
``flow/veq_top/pdn.tcl`` with the pitch and width changed, signal wires left
as they are) and runs the signoff command's own IR script of that run for
VSS and VDD, with the same instance powers. The sources are three points 6 um
apart on every strap of the pad's net that lies under the pad. The first row
rebuilds the grid unchanged and gives the sign-off figure again.

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - Mesh straps
     - Bump plan
     - VSS
     - VDD
   * - 5.4 um
     - 1.6 um
     - 36 sites (sign-off, 05:53)
     - 2.73%
     - 1.70%
   * - 2.7 um
     - 1.6 um
     - 36 sites
     - 2.24%
     - 1.69%
   * - 2.7 um
     - 2.0 um
     - 36 sites
     - 1.48%
     - 1.49%
   * - 2.7 um
     - 2.0 um
     - 86 pads, ``scripts/bump_plan.py``
     - 1.61%
     - 1.58%

To see which layers carry the drop before choosing, the same run was
repeated on the unchanged grid with the sheet and via resistances of some
layers halved. Halving M8, M9 and V8 gave 2.13% on VSS, halving M5 to M7
with V5 to V7 gave 2.31%, and halving M1 to M4 with V1 to V4 gave 2.29%. So
the mesh, the straps and the rails each carry about a third of the drop. The
rails gain from denser M5 straps, since a cell's current runs at most half a
strap pitch along its rail, and the mesh gains from wider straps. The deck
allows at most 2.0 um on M8 and M9 (M8.W.5, M9.W.5), and the top's signal
routing used under 3% of M5.

The new bump plan puts 16 um pads every 40 um along a row and every 26 um
across rows, VDD and VSS alternating in both directions, each pad on an M9
strap of its own net. Pads within 8 um of the ``VDD_SNS`` pad are left out.
A first version with rows every 28 um put its top row above the mesh, which
ends at the last M8 strap 205 um up, and the IR script stopped on
unconnected sources (PSM-0069). With 2.0 um straps the ``VDD_SNS`` pad covers
one M9 and two M8 ``VDD_SNS`` straps, and its drop read 0.15% from their two
crossings (0.12% before).

The build takes M5 at 2.7 um, 2.0 um mesh straps and the 86-pad plan. These
figures are from a grid rebuilt under an existing route; the top routed on
the new grid is judged by its own sign-off run.

Not checked here: DRC of the new mesh and stacks, which only the routed
top's sign-off run shows.
