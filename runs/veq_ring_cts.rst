veq_ring clock tree
===================

The ring writer uses the same tree step as the bank (see the bank's clock
tree record): BUFx12f_ASAP7_75t_L only, the 13 macro clock pins taken off
``clk`` before the tree and each of the seven macros clocked by a buffer of
its own two levels above the nearest leaf, then the SDC read again with the
tree and setup and hold repaired at both corners.

The first run stopped in our hook with ``invalid command name "NULL"``. The
tree's dummy loads are buffers with no output net, and the walk down the
register tree took their missing net for a net. The walk now skips them.

::

   wns max -108.35
   tns max -643.52
   worst slack min -45.58
   [INFO RSZ-0032] Inserted 2596 hold buffers.
   wns max 0.00
   tns max 0.00
   worst slack min 3.88

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named, placement parasitics, ports moved by the flow)
     - Value
   * - register insertion, min to max, mean (ps)
     - 278 to 340, 314
   * - macro insertion, min to max, mean (ps)
     - 293 to 327, 313
   * - register insertion at FF, min to max (ps)
     - 154 to 197
   * - setup WNS before and after repair (ps)
     - -108.4 and 0.0
   * - hold WNS before and after repair (ps)
     - -45.6 and +3.9
   * - hold buffers
     - 2,596

As in the bank, the insertion delay is over the 250 ps planned for a
partition, and 68 ps of it is the BUFx2 that the SDC puts on the clk port.
The tree ran again after the floorplan changes of the route record (ports
fixed, upper write buffer pair on the M4 tracks). That run, which was routed,
gave registers 305 to 372 ps (mean 335) and macros 329 to 343 ps at SS,
setup -71.8 ps before repair and 0.0 after, and hold -46.9 ps before and
+7.8 ps after, with 2,446 hold buffers.
