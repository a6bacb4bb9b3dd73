Partition grid
==============

The routed bank of commit 30cd0a7 read a static drop of 1.42% on VDD and
1.16% on VSS in its sign-off run (21:40) against the partition's share of
0.5%. The worst nodes were the four payload register files
(``u_payload.g_slice[0..3].u_rf.u_rf``, 0.690 to 0.694 V) and cells in the
rows above the last M6 strap pair, beside the register files (0.6955 V at
y = 95.85 um).

A register file is 8.36 um wide, and its supply is a set of M4 bars across
it. The core's M5 straps, one VDD and VSS pair every 5.4 um, crossed each
register file once or twice, so its whole current came down one or two via
columns. The M6 straps, also every 5.4 um from y = 0.753 um, ended at
y = 92.84 um, 5.2 um below the top edge.

Analysis
--------

Each variant below rebuilds only the grid of the routed bank (``pdngen
-ripup`` and the grid script on ``build/signoff/veq_bank/layout/final.odb``,
signal wires left as they are) and runs the signoff command's own IR script
for VDD on it, with the same instance powers and the new grid's M6 pins as
the sources. The reference row reproduces the earlier figure's method.

.. list-table::
   :header-rows: 1

   * - Core M5 pitch
     - Core M6 pitch
     - Macro M5 straps
     - VDD drop
   * - 5.4 um
     - 5.4 um
     - none (the run of 21:40)
     - 1.42%
   * - 5.4 um
     - 5.4 um
     - every 2.16 um
     - 0.72%
   * - 5.4 um
     - 5.4 um
     - every 1.08 um
     - 0.64%
   * - 5.4 um
     - 2.7 um
     - every 1.08 um
     - 0.61%
   * - 2.7 um
     - 2.7 um
     - every 2.16 um
     - 0.48%
   * - 2.7 um
     - 2.7 um
     - every 1.08 um
     - 0.46%

With the core straps at 2.7 um the worst node moves to the macro clock
buffers beside the register files' edges (``clkbuf_macro_0`` and ``_2``,
0.6968 V). The build takes core straps at 2.7 um and macro straps at
2.16 um, which leaves more M5 over the macros for routing at 0.02% more drop.

Routing cost
------------

On the new grid, global routing of the bank ended with 4 overflows (M3 1,
M5 3) at the platform's layer adjustment of 0.25, with 246,422 um of wire
against 208,166 um before, and the double-spaced upper clock nets took
detours: the ``s2_clk`` branch net 283 um of guides against 148 um without
the rule (a global route of the bank's tree database with each setting).
Global routing now keeps back 0.15 of each layer, and no clock net has a
routing rule; the bank then routes globally with no overflow and
197,814 um of wire, and its worst hold before repair at global route is
-21.6 ps (ring writer -10.9 ps).
