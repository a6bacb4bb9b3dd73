veq_ring placement on the final RTL
===================================

The ring writer RTL changed after its first placement (ordering, bypass,
coalescing, AXI master, sync and MSI tables), so it went through synthesis,
floorplan and placement again with ``NUM_CORES=4`` (``make veq_ring-place``),
and ``make veq_ring-report`` read ``3_place.odb`` with the functional SDC.
Clocks are ideal and parasitics come from placement.

As in the bank, the first run of the day had its ports moved by the flow's
pin placer (AXI pins on the north edge, credits on the south edge). The
figures below are from the run with fixed ports and the upper write buffer
pair on the M4 tracks.

::

   wns max 0.0
   tns max 0.0
   wns min -2.3
   cells: 32989 without taps, 8078 scan flops, 0 other flops, 114 clock gates
   threshold _L: 1399 cells, 4.2%
   utilization: 54.3% of 153.36 x 98.01 um

The worst setup path at SS has 9.6 ps of slack. It runs from
``u_msi.head[0]`` through five repeaters that drive 23 to 58 loads each
(761.9 ps at the last one) into ``u_wdata.fetch_msi_data[15]``. The MSI
table's head pointer selects the entry for every bit of the MSI data, so this
select is the path to watch after the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier placement
     - Ports moved by the flow
     - Ports fixed
   * - setup WNS at SS (ps)
     - -7.2
     - 0.0 (worst path +59.1)
     - 0.0 (worst path +9.6)
   * - hold WNS at FF, ideal clock (ps)
     - -4.8
     - -4.8
     - -2.3
   * - cells without taps
     - 28,570
     - 32,831
     - 32,989
   * - outline
     - 142.13 x 98.01 um
     - 153.36 x 98.01 um
     - 153.36 x 98.01 um

The outline follows from 54% utilization of the new netlist, so the ring
writer is 11.2 um wider than in the first trial floorplan of the top. The
shift mode and the early sign-off run were not run on this database.
