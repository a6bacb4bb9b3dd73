veq_bank clock tree
===================

The tree step is ORFS's ``cts.tcl`` with two hooks of ours. Before the tree,
``flow/common/clock_prepare.tcl`` estimates clock wires as M5 and takes the
ten SRAM and register file clock pins off ``clk``. After it,
``flow/common/clock.tcl`` gives the macros their clock from the register tree,
reads the SDC again with ``::clock_tree_built`` set, repairs setup and hold at
both corners and legalizes. The tree uses BUFx12f_ASAP7_75t_L only.

First run: macros on the nearest leaf net
-----------------------------------------

We first hung each macro clock pin on the leaf net nearest to it. A macro
clock pin loads 25 fF, so one leaf net took six of them and collapsed::

   16  177.5  205.9   51.2  370.1 ^ clkbuf_3_7__f_clk_regs/Y (BUFx12f_ASAP7_75t_L)
              341.3  145.1  515.1 ^ u_payload.g_slice[1].u_rf.u_rf/rclk (fakeregfile_64x64)
   [INFO RSZ-0032] Inserted 2860 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The register files were clocked 243 ps after the registers, and hold at
their data inputs failed by up to 182 ps.

Fix
---

Each macro now gets a buffer of its own beside its clock pins. Fed from the
leaf buffer's input net, the macros still came 47 ps after the registers'
mean at SS, because the wire to the macro costs about one buffer level, so
the buffer is fed from two levels above the leaf. Hold repair then met the
default cap of a fifth of the instances once more (3,003 endpoints at a
15 ps margin). We lowered the margin to 8 ps, which covers the 4 to 6 ps by
which flat timing reads a block's hold worse, and raised the cap to 60%.

.. list-table::
   :header-rows: 1

   * - Figure (SS, placement parasitics)
     - Leaf net
     - Own buffer, one level up
     - Own buffer, two levels up
   * - register insertion, min to max (ps)
     - not measured
     - 293 to 358
     - 293 to 357
   * - macro insertion, min to max (ps)
     - up to 515
     - 365 to 392
     - 340 to 358
   * - hold WNS before repair (ps)
     - -182.5
     - -68.2
     - -44.9
   * - hold buffers
     - 2,860, stopped
     - not run
     - 2,753 (margin 8 ps)
   * - setup and hold after repair (ps)
     - not reached
     - not reached
     - 0.0 and +6.8

The insertion figures include 68 ps in the BUFx2 that the SDC puts on the clk
port. They are over the 250 ps planned for a partition: 280 ps at the top
plus 357 ps here is 637 ps, against the 560 ps limit from the top's clk port.
The top drives the pin with its own tree buffer, so part of the 68 ps goes,
but the tree itself is about 290 ps deep. TritonCTS builds the clock gates'
branches (41 gates, up to 137 registers each) and then adds up to ten delay
buffers on the ungated registers' branch to match them. This is open.

The tree and its repair ran twice more, after the floorplan changes of the
route record. The last run, with the ports fixed on the south edge, is the
one that was routed:

::

   wns max -32.67
   worst slack min -67.73
   [INFO RSZ-0032] Inserted 2437 hold buffers.
   wns max 0.00
   worst slack min 7.00

.. list-table::
   :header-rows: 1

   * - Figure (SS, placement parasitics)
     - Ports moved by the flow
     - Ports fixed
   * - register insertion, min to max, mean (ps)
     - 277 to 346, 303
     - 255 to 313, 276
   * - macro insertion, min to max (ps)
     - 322 to 345
     - 294 to 303
   * - hold WNS before and after repair (ps)
     - -60.4 and +4.8
     - -67.7 and +7.0
   * - hold buffers
     - 3,080
     - 2,437
