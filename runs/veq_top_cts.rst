Top clock tree on the partitions' clock trees
=============================================

The first top clock tree was built on abstracts of the partitions' databases
after their own trees (``4_cts.odb`` of 01:13 and 01:17). It misses both clock
targets of the statement of work by far. The flat measurement of the final
build (``make top-clock-latency`` in ``build/flow/veq_top``, that is
``scripts/clock_latency.tcl`` in sta at SS on the top's netlist and each
partition's, with placement parasitics) reads::

   LEVEL top        2240 pins, mean 817.4 ps, from 728.2 to 875.0 ps
   LEVEL u_bank0    4387 pins, mean 652.5 ps, from 624.4 to 695.3 ps
   LEVEL u_bank1    4387 pins, mean 768.1 ps, from 740.0 to 809.9 ps
   LEVEL u_bank2    4387 pins, mean 632.0 ps, from 603.9 to 674.6 ps
   LEVEL u_bank3    4387 pins, mean 675.2 ps, from 647.1 to 717.6 ps
   LEVEL u_ring     8085 pins, mean 741.0 ps, from 708.9 to 774.3 ps
   LATENCY 875.0 ps at u_reset.ring_reset_q$_DFF_P_/CLK (limit 560)
   SKEW 352.0 ps, earliest 523.0 ps at u_bank2/s1_key[39]$_DFF_P_/CLK (limit 100)

The skew is the latest late arrival less the earliest early one, so the 5% OCV
derates are in it. An earlier build of the same flow (``runs/r5``) read 903.6 ps
and 392.6 ps.

Cause
-----

Two things add up. The partitions' views carry their own insertion delay (the
bank 207 to 311 ps, the ring writer 214 to 294 ps at SS), and the tree builder
balances against it with 62 delay buffers, in chains of up to twelve BUFx12
(about 375 ps), on the register tree and on the branches to the partitions as
well. The partition clock pins are therefore reached late, at 435 ps for bank
0, where the architecture planned 280 ps for the top tree. The spread inside
the bank alone is already 104 ps.

Two other builds on ``runs/r5`` were worse: a BUFx24 root with level balancing
and smaller clusters reached the pins at 488 ps and the latest top register at
1,109 ps, and ``-no_insertion_delay`` reached the partition pins at 517 to
704 ps. We kept the first.

After the tree and repair the top reads -61.5 ps of setup at SS (from
``axi_wready`` into the ring writer, whose budget counts from the mean clock
arrival) and +8.1 ps of hold after 2,023 hold buffers, with estimated
parasitics.

The script itself was tested on its limits: with 1,000 ps and 500 ps it passes
and exits 0 on the same netlists, with the specification's 560 ps and 100 ps it
fails as above, and ``top-clock-latency-fails`` checks that a limit of 100 ps
fails.

Next
----

- A trunk of our own from the ``clk`` pin along the spine on M7 to a tap near
  each partition's clock pin, built before the tree builder runs on the rest.
- The top's registers balanced to the partitions' mean by the leaf level,
  without delay chains at the root.
- The partitions' internal spread (104 ps in the bank) must come down first,
  since no top tree can make up for it.

Unchecked
---------

The partition netlists are those of their clock-tree stage, not routed. The
partition pins in the flat netlists are where the partition flow's I/O
placement put them, while the top routed to the restored pins. Parasitics are
placement estimates, with clock wires on M5.
