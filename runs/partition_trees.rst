Partition trees balanced
========================

Both partitions were built again from synthesis (commit cc9bfcd, seven
threads each, side by side) with three changes to the clock and grid steps:
the bottom row is dropped before taps and grid, every net of each tree is
trimmed to the partition's latest leaf, and the upper levels of each tree get
a double-spacing rule before global routing.

Bottom row
----------

The floorplan now removes the row whose VSS rail lies on the partition edge.
The grid logs of both partitions show no PDN-0195 line, where the earlier
runs had the rail without M1 to M2 vias and 94 unconnected cells in the ring
writer.

Balance
-------

The tree builder takes the clock gates as sinks of a tree of their own and
balances the free registers against it with delay buffers, only coarsely.
The balance step then brings every leaf net to within 5 ps of the latest,
from the root down, with BUFx2 cells in front of the drivers. Mean arrival of
each leaf net, SS, placement parasitics with clock wires on M5 and the port
driven by BUFx2::

   BALANCE 352 leaf nets from 283.2 to 355.0 ps before, 336.0 to 366.5 ps after 60 trims
   BALANCE 696 leaf nets from 328.1 to 424.3 ps before, 398.8 to 434.5 ps after 119 trims

.. list-table::
   :header-rows: 1

   * - Figure
     - ``veq_bank``
     - ``veq_ring``
   * - leaf spread before (ps)
     - 71.8
     - 96.2
   * - leaf spread after (ps)
     - 30.5
     - 35.7
   * - latest leaf, before and after (ps)
     - 355.0, 366.5
     - 424.3, 434.5
   * - hold buffers at the tree step
     - 703 (2,437 in the earlier run)
     - 778 (2,446 in the earlier run)
   * - tree step run time, balance included
     - 9 min 45 s
     - 41 min 21 s

The ring writer's balance is slow because every trim extracts the whole
partition again. Its latest leaf, a register behind ``u_pipe.u_r3_ring_gate``,
is about 100 ps later than the bank's, and about 84 ps of each figure is the
BUFx2 port driver of the partition's constraints, which the top replaces by
its tap buffer.

Clock routing rule
------------------

With double spacing on every clock net, global routing of the bank ran 14
extra passes against overflow, took leaf nets of the stash around the crowded
stash logic and gave up the rule on some (GRT-0273)::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_0_0_u_stash.g_entry\[12\].entry_clk

One stash leaf net then carried 58.5 fF with a slew of 1067 ps at its
registers. We timed the bank's tree database on global-route parasitics three
ways (``build/diag``, SS and FF, after global route, before any repair):

.. list-table::
   :header-rows: 1

   * - Rule
     - Register clock arrivals (ps)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Wire (um)
   * - none (tree step estimate)
     - 336.7 to 373.1
     - +75.8
     - +1.6
     -
   * - every clock net
     - 378.6 to 760.0
     - -420.8
     - -362.0
     - 230,622
   * - no clock net
     - 352.3 to 430.8
     - +25.2
     - -36.1
     -
   * - nets that drive buffers or gates
     - 356.8 to 429.3
     - +26.1
     - -29.9
     -

The flow keeps the rule on the upper levels only (233 nets in the bank, 443
in the ring writer). The leaf nets need no rule to hold their estimate, since
their detours came from the rule itself.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``veq_bank``
     - ``veq_ring``
   * - overflow
     - 0
     - 0
   * - wire length (um)
     - 205,010
     - 350,548
   * - setup WNS after repair (ps)
     - +7.6
     - +13.8
   * - hold buffers at global route
     - 86 (531 in the earlier run)
     - 108 (1,076 in the earlier run)

Second build: trims to 35 ps, scan tail fixed
---------------------------------------------

The first build was stopped in detailed routing. equiv on its tree databases
found registers and outputs that differ from the synthesized netlists (the
scan restitch took logic loads from the chains' last registers, see the
gate-level record), and the full trims had lifted the bank's mean by about
40 ps, which moves every tap at the top (design review, CK1). Both partitions
were built again from the tree step with the restitch fixed and the trims
stopping 35 ps below the latest leaf::

   BALANCE 352 leaf nets from 283.2 to 355.0 ps before, 302.0 to 355.0 ps after 63 trims
   BALANCE 696 leaf nets from 328.1 to 424.3 ps before, 371.9 to 414.9 ps after 104 trims

.. list-table::
   :header-rows: 1

   * - Figure
     - ``veq_bank``
     - ``veq_ring``
   * - leaf spread after (ps)
     - 53.0
     - 43.0
   * - hold buffers at the tree step
     - 1,206
     - 782
   * - tree step run time
     - 10 min 34 s
     - 28 min 39 s
   * - equiv and rtl on the tree database
     - pass (7 and 8 items)
     - pass (6 and 6 items)
   * - global route wire (um)
     - 208,166
     -
   * - setup WNS after repair at global route (ps)
     - +14.3
     -
   * - hold buffers at global route
     - 399
     -

The ring writer's latest leaf is 414.9 ps against 355.0 ps in the bank, both
with the BUFx2 port driver of the partition constraints.

Unchecked
---------

- The spread is measured at SS on placement parasitics. Its value on the
  routed partitions, and at FF, comes from the sign-off runs.
- The global router has no option to route the clock nets first and fix them,
  so the clock nets are routed with the signal nets; the routed length of
  each clock net is compared with its estimate by ``scripts/clock_routes.tcl``
  once the partitions are routed.
