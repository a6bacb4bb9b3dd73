Kettledrum-VEQ integration notes
================================

Kettledrum-VEQ is delivered as one hard block. The I/O die carries eight
instances, one for each root-complex group, and every instance is the same
layout. The block takes records and configuration packets from the
translation units on its west edge, returns configuration responses there,
and writes to memory through the adjacent fabric stop on its east edge. Its
outline is a 2:1 rectangle. The first cut of the specification was about
442 x 221 um (Kettledrum-VEQ specification, Floorplan), and the placed
partitions set it at 447.12 x 223.56 um (Kettledrum-VEQ floorplan, section
Sizes). The outline is frozen at RTL freeze.

The block uses every metal layer up to M9, with its power mesh on M8 and M9,
so nothing of the chip is routed over it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Notes
   * - ``clk``
     - 900 MHz in ``func``, 100 MHz in ``shift``
     - the chip clock that also clocks the translation units and the fabric
       stop, a quarter of the DDR5-7200 memory clock
     - insertion delay from the pin to every flop and SRAM is at most
       560 ps, with skew within 100 ps
   * - ``sns_ref_clk``
     - 100 MHz
     - the sensor's reference clock from the power team, asynchronous to
       ``clk``
     - reaches the sensor macro only

The port budgets count from the mean clock arrival at the block's port
registers. The chip's tree must therefore balance those registers with the
registers of the translation units and the fabric stop, using the clock
latency that the block's Liberty gives. On the build of
``runs/make_signoff_3.rst`` (commit de8a416) the flat insertion delay from the
``clk`` pin is 515.9 ps and the skew 94.3 ps at SS, on each level's final
netlist and extracted parasitics (``make top-clock-latency``), against the
specification's 560 ps and 100 ps. The top's own registers arrive from 451.7
to 496.9 ps, the banks' from 441.8 to 512.3 ps and the ring writer's from
421.6 to 515.9 ps. These figures will move, so the
chip should take the latency from the Liberty of the release it integrates.

Views
-----

``make handoff`` collects in ``build/flow/handoff`` the top's GDS (with the
partitions merged), LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and
SDC by mode, and the same views of each partition. None is committed. One set
of extraction rules serves every corner, so one SPEF stands for all three. The
SRAM and register-file views exist at the typical corner only, so every
Liberty timing through them is an estimate.

Reset
-----

``rst_n`` is active low and may be asserted asynchronously. The block
releases it synchronously inside, through its own synchronizer. It must stay
low for at least 8 ``clk`` cycles with ``clk`` running (specification, Reset
and initialization).

* ``ing_ready``, ``axi_bready`` and every output valid fall as soon as
  ``rst_n`` falls. The rest of the block is reset at the second ``clk`` edge
  after it.
* The fabric stop's AXI slave side must be reset by the same ``rst_n``. A
  write that the block had in flight at the reset is forgotten, and a
  response owed for it must never arrive after the reset.
* After the release the block clears its tables. ``axi_bready`` rises 260
  cycles after the release and ``ing_ready`` 261 cycles after it. No port
  accepts a transfer before that.
* ``sns_ref_clk`` has no reset. The sensor keeps its state through a reset
  of ``clk``, and its enable is cleared, so it stops converting.

Ports
-----

Budgets are external delays in mode ``func``, counted from the mean clock
arrival at the block's port registers. Every port is modelled with a
BUFx2_ASAP7_75t_R driver and a 4 fF load. Every data output comes straight
from a register. ``ing_ready``, ``axi_bready`` and the output valids come
from a register through one AND gate with the block's synchronized reset.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Input delay
     - Output delay
     - Notes
   * - ``ing_``
     - west
     - 600 ps
     - 600 ps
     - ``ing_ready`` is registered
   * - ``rsp_``
     - west
     - 500 ps
     - 500 ps
     - ``rsp_ready`` drives an output skid without a register
   * - ``axi_``
     - east
     - 440 ps
     - 440 ps
     - ``axi_awready`` and ``axi_wready`` drive output skids without a
       register, and ``axi_bready`` is high from 260 cycles after the
       release of ``rst_n``
   * - ``sync_``
     - east
     - 500 ps
     - 500 ps
     - ``sync_ready`` drives an output skid without a register
   * - ``scan_``, ``test_mode``
     - west
     - 
     - 
     - timed in ``shift`` only
   * - ``sns_ref_clk``, ``rst_n``
     - west
     - 
     - 
     - ``rst_n`` asynchronous
   * - ``clk``
     - south
     - 
     - 
     - 3 um west of the sensor keep-out, below the clock trunk's centre
       (Clock distribution)

Signals, widths and the transfer rules are in the interface note
(Kettledrum-VEQ interface, Ports). The AXI port is a write-only AXI4 master
with 16 IDs, single-beat bursts of 32 bytes for records and 4 bytes for
MSIs, and at most 64 writes awaiting their response. Every write has
``awburst`` 1 (INCR), ``awcache`` 2 and ``awprot`` 2. On every valid/ready
output the block holds valid and payload until the handshake.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
   * - ``func``
     - 0
     - 0
     - 900 MHz
   * - ``shift``
     - 1
     - 1
     - 100 MHz

There are 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``: chains 0
to 3 in the top logic, 4 to 7 in the ring writer and two in each bank (8 to
15 for banks 0 to 3). ``test_mode`` takes ``rst_n`` past the reset
synchronizer so that the tester controls reset. Every clock gate is
transparent while ``scan_en`` is 1. The chain lengths and the cell at each
end come with the netlist.

Sensor
------

The ``droop_sensor`` macro (20 x 20 um) sits inside the block with its centre
at 40% of the outline's width from the east edge and 25% of its height from
the south edge, as the power team fixed it. A ring of 5 um around it is free
of cells and of M1 to M4 routing.

* ``VDD_SNS`` must come from a dedicated bump and must not be tied to VDD.
  The sensor shares VSS with the block.
* The block holds the static drop on ``VDD_SNS`` to 2.0%, taking 1 mW for the
  sensor. The drop on VDD and VSS inside the block is held to 2.5% at the
  cells, with the chip's bumps as the source.
* Sensor codes leave only in configuration responses (interface note,
  Sensor). No sensor signal reaches a block port.

Power
-----

The chip feeds the block from bump pads on M9, which the block's mesh of
2.0 um M8 and M9 straps every 20 um takes down to its cells and partitions.
The pads are 16 um squares every 40 um along a row and every 26 um across
rows, eight rows from (24, 13.5) um in the block's frame, with VDD and VSS
alternating along each row and from row to row, so that each pad sits over
an M9 strap of its own net. ``scripts/bump_plan.py --pads`` lists the 86 pads
with their nets. One more 16 um pad, centred on the sensor at
(268.288, 55.9) um, carries ``VDD_SNS`` alone. The pads within 8 um of it
are left out of the plan. The static drop limits of the specification (2.5%
on VDD and VSS at the cells, 2.0% on ``VDD_SNS``) hold only with every pad
of the plan connected.

Hand-off views
--------------

``make handoff`` builds these views from the final databases of a clean
checkout, under ``build/flow/handoff``, once the flow has routed every level.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block, with the sensor as an empty cell that the power
       team's layout fills
   * - LEF
     - the block abstract with its pins, ``VDD``, ``VSS`` and ``VDD_SNS``,
       and its obstructions
   * - Liberty
     - one file for each corner, SS and FF, each written in a session with
       that corner alone and without a driving cell on the clock port
   * - netlist
     - the final Verilog netlist with scan
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - the block's constraints for ``func`` and ``shift``

The SRAMs have only typical views, so every timing figure that rests on them
is an estimate, and sign-off derates them by 10%.
