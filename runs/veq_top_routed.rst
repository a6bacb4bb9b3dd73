Top on the routed partitions
============================

The top was built again (commit 4fde88f) on the routed views of both
partitions of the third build, from synthesis to its hand-off views, at ten
threads, in 32 minutes. Its sessions now load SS and FF together, so that the
tree step and the new repair after global route see hold at FF.

Trunk
-----

The partitions' view sessions gave mean insertion delays of 259.3 ps (bank)
and 290.9 ps (ring writer) from their clock pins, at SS on extracted
parasitics. The trunk then tapped them as follows, with the partitions' mean
arrival at 493.2 ps::

   TRUNK u_ring/clk arrival 203.6 ps, with the partition's insertion 494.5 ps
   TRUNK u_bank2/clk arrival 233.9 ps, with the partition's insertion 493.2 ps
   TRUNK u_bank0/clk arrival 227.9 ps, with the partition's insertion 487.2 ps

The tree step repaired hold at both corners with 2,118 buffers (setup +11.7 ps,
hold +8.9 ps on placement parasitics). After global route, the top read setup
-12.3 ps and hold -11.4 ps on its parasitics, and the new repair there (134
hold buffers, fill placed after it) brought them to +32.0 and +8.8 ps. The
detailed route ended at no marker in eight passes (6198 1362 1005 22 2 2 6 0).

Sign-off and flat checks
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous build
     - This build
   * - setup, top's own run (ps)
     - +35.1
     - +69.7
   * - hold at FF, top's own run (ps)
     - -122.6
     - -14.1 (76 endpoints inside ``u_response``)
   * - flat timing, func SS setup and hold (ps)
     - not run on routed levels
     - +17.8, +13.7
   * - flat timing, func FF hold (ps)
     - not run on routed levels
     - -14.1; the worst path across a partition boundary +9.8
   * - flat insertion delay and skew (ps)
     - 519.7 and 84.1 on placement parasitics
     - 634.3 and 186.6
   * - gatesim, equiv, rtl, lvs, routing, grid
     - gatesim and lvs failed
     - pass
   * - power at the workload
     -
     - 209.1 mW, each partition with its own run's power

The flat insertion delay is set by one ring writer register behind the MSI
leaf net that routing took 270.5 um against a 55.5 um estimate, which arrives
at 634.3 ps. The banks' latest register arrives at 566.9 ps, in bank 2, whose
clock pin the trunk reaches last. The skew follows from the same leaf and from
the top's own ``u_response`` registers at 447.7 ps.

What failed
-----------

- electrical: ``scan_en`` reaches 2,253 SE pins with no buffer tree, 66 ns of
  slew at SS, and 391 ports meet logic without a port buffer. The top's flow
  builds neither.
- drc: M6.W.2 (138) and V7.M7.EN.1 (30) in the top's own layout at x 66 to 89
  um, y 104 to 107 um, where its M7 straps land on the partitions' M6 supply
  pins. Not diagnosed further.
- ir: VDD 2.69% and VSS 3.36% against the top's 2% share.
- slack: hold -14.1 ps at FF, removal of the reset synchronizer -69.8 ps in
  shift.
- clocks: five clock pins at 110.3 ps of slew at TT.

Each stands in the pending list. The own checks that passed on this build:
sensor interface at SS and FF (least setup slack 491.9 ps, least hold slack
127.5 ps), keep-out (no cell, no M1 to M4 shape), the ``VDD_SNS`` stack and its
drop (0.13%), SLVT share (0%), utilization, scan shift through all 16 chains
of the linked top, and the four-state check.
