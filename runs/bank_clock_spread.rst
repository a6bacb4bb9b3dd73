Bank clock spread
=================

The flat insertion delay and skew (596.2 ps and 145.6 ps against 560 ps and
100 ps) come in large part from the bank's own tree: from its ``clk`` pin,
the routed bank of the clean build (commit 4f63d8f, ``make signoff`` of
08:02) clocks its registers and SRAMs from 321.9 to 404.1 ps at SS, a spread
of 82.2 ps, while the tree step's balance brings every leaf net within 35 ps
of the latest on the placement estimate. We measured where the spread arises
on copies of that build's databases, tried a fix through detailed routing,
and did not yet take it into the flow's bank settings.

Where the spread arises
-----------------------

Arrivals are late arrivals at SS with the 5% derate, over every flop and
macro clock pin, with the SDC's BUFx2 on ``clk``. The latest registers are
the stash entries (``u_stash.g_entry[*]``, 100 registers behind each clock
gate). Inside one entry the registers spread 15.5 ps (median, 29.2 ps worst)
at the tree step, 28.0 ps (52.0) at global route and 32.1 ps (61.2) routed.
Almost all of it is between the entry's leaf buffers (up to 53 ps routed,
52.5 ps at ``g_entry[14]``); the leaf wires add at most 14 ps.

Each entry's registers sit in two groups about 50 um apart, on either side
of the register files: a dense group of 40 to 50 in the west and about 50
scattered at x 65 to 95 um. The tree builder drives both groups from one
buffer behind the gate (``clkbuf_0_...entry_clk``). Those 32 nets measure 46
to 108 um between their pins and are routed over 59 to 176 um (median 1.43
times), mostly on M4 and M5:

.. list-table::
   :header-rows: 1

   * - ``clknet_0_...entry_clk``, median (worst)
     - tree step
     - global route
     - extracted
   * - wire capacitance
     - 20.1 fF
     - 25.0 fF
     - 28.4 fF
   * - delay from the near to the far load
     - 9.3 ps (17.6)
     - 18.6 ps (39.3)
     - 22.2 ps (44.2)

``g_entry[16]`` is the latest entry because the tree builder put its first
buffer 25 um from the gate, and the gate (ICGx1) then takes 64.8 ps at the
tree step and 76.3 ps routed, against 28 to 43 ps at the other gates. The
tree builder also treats the 41 gates as a macro tree (``CTS-0011 Clock net
"clk" for macros has 41 sinks``) and puts nine delay buffers (``delaybuf_14``
to ``delaybuf_22``) ahead of the ungated registers, which then average
347.4 ps at the tree step against about 329 ps for the gated ones and set the
balance's target. The balance step sees none of the routed spread, since it
works on the placement estimate and can only add delay.

Fix tried
---------

- Clock gate copies, before the tree (``flow/common/clock_prepare.tcl``):
  each gate's registers are cut in two along the longer side of their box
  wherever the two halves' centres lie more than ``VEQ_GATE_SPAN_UM`` (30 um)
  apart, and each half again. Every further group gets a copy of the gate
  with the same CLK, ENA and SE, and each gate is placed in the middle of its
  group. In the bank, 41 gates become 92.
- Delay buffers out, before the balance (``flow/common/clock.tcl``): each
  ``delaybuf_*`` is taken out in turn and stays out only where the latest
  leaf then arrives more than 5 ps sooner, repeated until none comes out
  (``VEQ_DELAY_BUFFERS_OUT``). In the bank 4 of 22 came out.

Both steps are settings of a design and are off unless set, so the landed
flow builds the bank as before. The runs below set them for the bank only, at
three threads, from the clean build's placed database.

.. list-table::
   :header-rows: 1

   * - Bank, SS
     - clean build
     - run ``bank_gate_copies_c``
   * - tree step, estimate: earliest to latest (spread), mean
     - 312.2 to 369.1 (56.9), 329.6 ps
     - 256.6 to 300.6 (44.0), 278.3 ps
   * - global route
     - 326.7 to 397.3 (70.6), 351.6 ps
     - 267.6 to 314.3 (46.7), 289.4 ps
   * - routed and extracted, before the ECO round
     - 321.9 to 404.1 (82.2), 348.8 ps
     - 249.9 to 300.0 (50.1), 274.6 ps
   * - same at FF
     - 176.1 to 240.9 (64.8) ps
     - 140.5 to 169.3 (28.8) ps
   * - spread inside an entry, routed, worst and median
     - 61.2 and 32.1 ps
     - 10.8 and 4.6 ps
   * - setup and hold, routed before the ECO round
     - +42.3 and -1.7 ps
     - +55.7 and +3.9 ps
   * - hold buffers, tree step and global route
     - 983 and 172
     - 800 and 81
   * - detailed route markers at the end
     - 0
     - 10 (M3 spacing and end of line)

With gate copies alone (run ``bank_gate_copies_a``) the spread was 51.1 ps at
the tree step and 52.3 ps at global route, with 1,214 and 161 hold buffers;
with one pass of the delay buffer removal (``bank_gate_copies_b``) it was
45.2 and 44.5 ps, with 712 and 89. Detailed routing of run C took 29 min at
three threads (the clean build's 16.6 min at six).

The gate copies cost setup on their enables in the flow's mode, whose SE pins
``scan_en`` now reaches over longer wires: -102.4 ps before repair at the
tree step (-34.3 ps in the clean build), +10.1 ps after it (+52.9 ps) and
+18.4 ps at global route (+21.7 ps).

Not done
--------

- Run C's ECO round repaired on estimates (17 hold buffers, setup +33.8 ps,
  hold +8.2 ps) but its detailed route still had 10 markers when it was
  stopped, so there is no final database, and no ``signoff`` check has run
  on it (equivalence with the copied gates, scan, DRC, LVS among them).
- The ring writer was not built with either step; a trial of the grouping on
  its placed database adds 53 gate copies.
- The top's taps count on each partition's mean insertion delay, which falls
  by about 74 ps in the bank, so the trunk must be matched again, and flat
  latency and skew with the new bank are not known.
- What remains of the 50 ps is mostly the balance's own window of 35 ps; it
  was not narrowed.

Bank built and signed off with both steps
-----------------------------------------

The whole bank flow then ran with both steps set (``VEQ_GATE_SPAN_UM`` 30,
``VEQ_DELAY_BUFFERS_OUT`` 1, added to a copy of ``flow/veq_bank/config.mk``)
in a clone of commit 150f421 at four threads, from synthesis to the
abstract, beside the build of that commit (``runs/make_signoff_2.rst``). Its
ECO rounds ended at 18, 0 and 0 router markers. ``signoff run
signoff/veq_bank.toml -j 3`` passed 27 checks and failed one, ``record``,
whose recorded wire length belongs to the bank without the steps
(164,807 um against 168,396 um, outside the 2% window). Equivalence, gate
simulation, scan structure, LVS, DRC and clocks all passed.

Arrivals below are late arrivals at SS with the 5% derate at every flop and
SRAM clock pin of the final netlist on the extracted SS parasitics, from the
``clk`` port with its BUFx2 driver (an sta script outside the repository,
on each bank's sign-off run folder).

.. list-table::
   :header-rows: 1

   * - Bank at SS, extracted
     - without the steps (build of 150f421)
     - with both steps
   * - earliest to latest (spread)
     - 301.1 to 394.0 (92.9) ps
     - 263.1 to 326.9 (63.8) ps
   * - median, 99th percentile
     - 328.6, 382.7 ps
     - 290.8, 321.2 ps
   * - mean
     - 333.2 ps
     - 290.4 ps
   * - setup and hold (sign-off)
     - +41.3 and +8.0 ps
     - +25.0 and +8.2 ps
   * - placed cells
     - 14,868
     - 14,402
   * - power at TT
     - 37.33 mW
     - 37.48 mW

The ring writer with the same two steps and its ECO rounds' final aim raised
from 5 to 10 ps, also at four threads from a clone of 150f421, routed
through its three ECO rounds (its sign-off run was not started). Its setup
at SS read -11.9 ps before the first round, against -1.4 ps without the
steps, and the rounds ended at -2.8, -3.4 and, on estimates after the third
round's repair, -1.7 ps. Every round's worst endpoint was the enable of
``u_wdata.u_second_gate`` from ``axi_wready``, which resizing and pin swaps
alone could not mend. So the steps cost the ring writer setup on a path that
already binds without them, and the ring writer takes them only once that
path has margin before routing.

The steps take 29 ps off the bank's own spread, which the flat skew limit of
100 ps holds together with the top's trunk and the ring writer's spread.

Commit a043f83 sets both steps in ``flow/veq_bank/config.mk``, and the build
of ``runs/make_signoff_3.rst`` takes them through a top: the bank's clock
pins span 58.3 ps there, and flat skew on extracted parasitics reads 94.3 ps,
set by the ring writer. The ring writer keeps its tree and takes late clock
gates for its skid enables instead.
