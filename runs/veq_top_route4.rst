Top on the partitions of the 2.7 um grid
========================================

The top rebuilt on the routed views of the partitions' build of commit
2f300a7 (``runs/partition_rebuild.rst``), with the top flow of commit a027bc9
up to its route, six threads (``make TOP_ON=routed``). New in this build:
``scan_en`` and ``test_mode`` free in the flow (no path starts at them, as in
sign-off, where both are constant), so that repair builds ``scan_en``'s tree;
a BUFx2 at every switching port (``buffer_ports``: 318 inputs, 463 outputs);
leaf buffers moved to their registers (2 at the top); M5 straps every 5.4 um,
partition M7 straps every 5.12 um and four rows of cuts in each M5 to M8
stack.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - setup -13.0 ps on placement parasitics, +3.2 ps after repair on the
       global route; dispatch arrivals 131.8 to 479.8 ps (bank 2), against
       the 650 ps budget
   * - tree
     - partitions' mean arrival 510.8 ps; the top's leaf nets balanced to
       497.7 to 518.5 ps; setup +16.3 ps, hold +7.6 ps (placement parasitics)
   * - route
     - repair on the global route: setup -1.2 to +2.5 ps, hold -1.6 to +10.0
       ps (margin 10), 76 hold buffers; markers 6,208 1,251 858 27 5 5 0 in
       22 min 46 s
   * - ECO round (commit a6d2b4e)
     - extracted before: setup +20.3 ps, hold -7.5 ps at FF (58 endpoints);
       70 + 3 hold buffers (func, then shift); 146 nets to route again; the
       router stopped at its third pass on a pin without an access point
       (``u_ingress.ingress_data[216]`` SE, net2557), the script took that
       net's wires off and started it again, and the markers went 287 242
       231 121 121 121 121 121 121 121 121: M2 and M3 shorts and end-of-line
       spacing beside the new hold buffers west of the spine (x 49 to 115 um,
       y 100 to 121 um)
   * - final (``TOP_ECO=0``, commit dba7a99)
     - the route without the ECO round, 0 markers

A first ECO round of the same route (commit ff8ca2c) held a dispatch bound
of 630 ps from the clock source, which with the tree built read every dispatch
path 219 ps short; it resized 1,847 cells, rerouted 1,993 nets, stopped on the
same pin and stood at 1,843 markers after six passes of its restart, and was
stopped. The bound now counts from each bank's mean register arrival
(commit 3fda50b).

Sign-off run (04:20)
--------------------

SIGNOFF FAIL, 23 checks passed. Electrical, clocks and DRC passed and failed
only on their stale pending rows (since removed); DRC has no M6.W.2 or
V7.M7.EN.1 marker now. Open: ``slack`` (hold -7.5 ps at FF in both modes,
``u_flow.sync_done_q`` to ``u_response.g_slot[5].word_q[48]`` SI, 13
endpoints), ``ir`` (VDD within 2%; VSS 2.73% at place7270, 197.8 and
124.7 um, from 3.36%) and ``levels``; ``record`` failed as the run was not
recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - veq_top
   * - setup at SS, hold at FF
     - +28.7 ps, -7.5 ps
   * - clock latency, skew, slew at TT (top level)
     - 466.8 ps, 42.0 ps, 30.8 ps
   * - power at the workload, all levels
     - 209.2 mW
   * - placed cells, utilization
     - 12,586, 62.7%
   * - detailed route markers, DRC
     - 0, pass

Flat timing (make flat-timing)
------------------------------

::

   FLAT func SS setup WNS -18.2 ps TNS -19.5 ps, 2 failing endpoints
   FLAT func SS hold WNS 11.7 ps TNS 0.0 ps, 0 failing endpoints
   FLAT func FF setup WNS 255.8 ps TNS 0.0 ps, 0 failing endpoints
   FLAT func FF hold WNS -7.5 ps TNS -177.1 ps, 72 failing endpoints
   FLAT shift SS setup WNS 565.3 ps TNS 0.0 ps, 0 failing endpoints
   FLAT shift SS hold WNS 11.7 ps TNS 0.0 ps, 0 failing endpoints
   FLAT shift FF setup WNS 819.7 ps TNS 0.0 ps, 0 failing endpoints
   FLAT shift FF hold WNS -7.5 ps TNS -177.1 ps, 72 failing endpoints
   CROSSING func SS setup -18.2 ps u_ring to top: u_ring/u_count.pending[71]$_SDFF_PN0_/QN -> scan_out[6]
   CROSSING func FF hold 8.7 ps u_ring to top: u_ring/u_pipe.rrsp_data[57]$_SDFF_PP0_/QN -> u_response.rrsp_data_q[57]$_DFF_P_/D

The functional setup miss is a scan chain's tail in functional mode, from the
ring writer to the west edge's ``scan_out[6]`` against the top's 300 ps
outside; the top alone, on the ring writer's view, read +28.7 ps. The
reset synchronizer's removal in shift mode no longer fails.

Flat clock and budgets
----------------------

``make top-clock-latency`` with ``LATENCY_DIR`` on the sign-off runs' final
netlists and SS parasitics::

   LEVEL top        2240 pins, mean 505.8 ps, from 472.1 to 517.8 ps
   LEVEL u_bank0    4391 pins, mean 496.5 ps, from 470.2 to 570.9 ps, clk pin 211.6 ps, mean 284.9 ps inside
   LEVEL u_bank2    4391 pins, mean 522.5 ps, from 496.2 to 597.0 ps, clk pin 237.8 ps, mean 284.7 ps inside
   LEVEL u_ring     8091 pins, mean 475.3 ps, from 450.8 to 525.0 ps, clk pin 174.5 ps, mean 300.8 ps inside
   LATENCY 597.0 ps at u_bank2/u_stash.g_entry[7].fields[8]$_DFF_P_/CLK (limit 560)
   SKEW 146.2 ps, earliest 450.8 ps at u_ring/u_pipe.buffer_data[160]$_DFF_P_/CLK (limit 100)

On the tree step's placement parasitics the same check reads 539.0 ps and
68.1 ps and passes: the routed trunk reaches bank 2 26 ps after banks 0, 1
and 3 and the ring writer 37 ps before them, against 13 ps and -27 ps on the
estimate.

``make port-budgets`` (SS and FF, flat)::

   BUDGET SS u_bank2 dsp_* in   max  685.1 ps of  650, margin  -35.1 at u_bank2/dsp_data[104]
   BUDGET SS u_bank0 ret_* out  max  707.9 ps of  700, margin   -7.9 at u_bank0/ret_valid
   BUDGET SS u_ring rrsp_* out  min  -65.5 ps of    0, margin  -65.5 at u_ring/rrsp_data[4]
   BUDGET FF u_bank2 rst_n in   min   -9.7 ps of   30, margin  -39.7 at u_bank2/rst_n
   BUDGET FF u_bank3 dsp_* in   min    9.7 ps of   30, margin  -20.3 at u_bank3/dsp_valid
   BUDGET FF u_ring axi_* in   max  507.0 ps of  490, margin  -17.0 at u_ring/axi_awready

Route with hold at 30 ps (the landed top)
-----------------------------------------

The same tree database, routed again with the route step of commit 417fa66,
which repairs hold 30 ps above zero on the global route's parasitics
(``make TOP_ON=routed TOP_ECO=0``, eight threads, in a separate folder and
then put in place of the first): 2,241 hold buffers, setup +1.5 ps and hold
+29.0 ps on the global route; markers 6,402 1,336 1,039 35 1 1 0 in
23 min 15 s.

Its sign-off run (05:16, recorded) passed 26 checks, electrical, clocks,
DRC, LVS and routing among them, with setup +12.9 ps at SS and hold +1.6 ps;
its one failure was the pending row for hold, which no longer fails and was
taken out. Open: ``ir`` (VSS 2.73% at the same place7270) and ``levels``.
A second run with the row removed (05:53, recorded) reads SIGNOFF OPEN, 27
checks passed, open ``ir`` and ``levels``.

The project's checks on this top (partitions' runs of 04:38, the top's of
05:16, copied aside for the flat ones)::

   FLAT func SS setup WNS -21.4 ps TNS -22.6 ps, 2 failing endpoints
   FLAT func SS hold WNS 27.9 ps TNS 0.0 ps, 0 failing endpoints
   FLAT func FF hold WNS 1.6 ps TNS 0.0 ps, 0 failing endpoints
   FLAT shift SS setup WNS 554.2 ps; hold WNS 27.9 ps
   FLAT shift FF setup WNS 814.7 ps; hold WNS 1.6 ps
   LATENCY 596.2 ps at u_bank2/u_stash.g_entry[7].fields[8]$_DFF_P_/CLK (limit 560)
   SKEW 145.6 ps, earliest 450.6 ps at u_ring/u_pipe.buffer_data[160]$_DFF_P_/CLK (limit 100)
   BUDGET SS u_bank2 dsp_* in   max  690.0 ps of  650, margin  -40.0 at u_bank2/dsp_data[120]
   BUDGET SS u_ring axi_* in   max  554.9 ps of  490, margin  -64.9 at u_ring/axi_awready
   SENSOR FF trim hold slack 92.9 ps (library 25.0 ps); PASS sensor interface at SS and at FF
   PASS veq_top: 27840 scan flops in 16 chains; XCHECK PASS no X or Z on the control outputs
   PASS keep-out, VDD_SNS stack, SLVT 0 of 106,616 cells, utilization (top 62.7%)
   FAIL clock-routes: one bank leaf net at 1.53; FAIL check-abstracts (pin openings)
