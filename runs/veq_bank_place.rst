veq_bank placement on the final RTL
===================================

The bank went through synthesis, floorplan and placement again with
``NUM_CORES=4`` (``make veq_bank-place``), and ``make veq_bank-report`` read
``3_place.odb`` with the functional SDC. Clocks are ideal at this stage and
parasitics come from placement.

The first run of the day placed the bank at 55.0% with setup met, but its
ports were not where ``flow/veq_bank/pins.tcl`` had put them. The ports were
left movable, and the flow's pin placer (``3_2_place_iop``) had spread them
over all four edges, the dispatch bus and ``clk`` on the north edge among
them. The route record tells how this came to light. The ports are now fixed,
and the figures below are from the run after that fix, which also has the
macros on the M4 tracks.

::

   wns max 0.0
   tns max 0.0
   wns min -9.9
   cells: 12051 without taps, 4381 scan flops, 0 other flops, 41 clock gates
   threshold _L: 818 cells, 6.8%
   utilization: 55.1% of 115.34 x 98.01 um

The worst setup path at SS has 72.6 ps of slack (``rst_n`` to
``s3_way_write[1]``), well inside the target of -55 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Ports moved by the flow
     - Ports fixed, macros on tracks
   * - setup WNS at SS (ps)
     - 0.0 (worst path +131.6)
     - 0.0 (worst path +72.6)
   * - hold WNS at FF, ideal clock (ps)
     - -6.2
     - -9.9
   * - cells without taps
     - 11,924
     - 12,051
   * - utilization
     - 55.0%
     - 55.1%

The hold figure is taken before the tree and means little. The shift mode
and the early sign-off run were not run on this database.
