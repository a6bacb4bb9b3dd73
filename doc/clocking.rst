Clock distribution
==================

``clk`` enters on the south edge of the top and is carried by a trunk of our
own to a tap buffer beside the clock pin of each partition. The top's own
registers and clock gates hang off the same trunk in small groups. Each group
gets a tree from the tool's tree builder, and is then delayed until its leaves
arrive with the partitions' mean. The partitions' trees start at their
``clk`` pins and are built in the partitions' own flows, but their insertion
delay and spread are part of the budget below.

Structure
---------

Every position is found by query in the flow: the port, the partition clock
pins, the spine's centre line halfway between the clock pins of the two rows,
and the middle of each group of the top's registers. The trunk centre is the
point on the centre line halfway between the westmost and eastmost partition
clock pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell (LVT)
     - Placement
   * - root
     - BUFx24
     - beside the ``clk`` port
   * - trunk
     - one wire of about 130 um
     - north from the port to the spine's centre line, then east to the
       trunk centre
   * - branch
     - BUFx24, one for each column of partition pins
     - at the trunk centre, driving along the centre line to the column
   * - tap
     - BUFx24, one for each partition
     - inside the spine, 1.5 um from the partition's clock pin
   * - split
     - BUFx8
     - at the trunk centre, driving the paths to the top's groups
   * - group path and tap
     - BUFx24, at most 130 um apart
     - from the trunk centre to the middle of the group
   * - group tree
     - BUFx4f, BUFx8 and BUFx12f from the tree builder
     - over the group's registers or clock gates, and over each gated net
   * - trim
     - BUFx2
     - in front of a branch's taps, or in front of a driver in a group's
       tree

Banks 0 and 3 face each other across the spine, so their pins share a branch
and have a tap each. With stages of 130 um the slew at the taps of banks 0
and 3 is about 120 ps on the wire estimate. Stages of 65 um reached the
partition pins no sooner, since each BUFx24 costs about 30 ps at SS. The
trunk and branches are LVT, like the partitions' own trees, so that the
levels follow each other across corners.

The top's registers and clock gates form separate groups, sorted along the
spine and cut wherever a group would be wider than 90 um. A single tree over
the whole spine put a cluster of return-merge registers 88 ps behind others
of the same tree, because the tree builder fed them from a branch point
164 um away. The groups of the current placement are:

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Tap (x, y in um)
   * - ``registers_0``
     - 104 registers, west strip
     - 71.7, 102.2
   * - ``registers_1``
     - 8 registers and the sensor, middle of the spine
     - 233.6, 93.7
   * - ``registers_2``
     - 156 registers, return merge and station
     - 350.5, 111.6
   * - ``registers_3``
     - 120 registers, east of the spine
     - 403.5, 111.8
   * - ``gates_0``
     - 13 clock gates, west strip
     - 74.3, 104.2
   * - ``gates_1``
     - the arrival register's clock gate
     - 293.4, 99.2

Partition trees
---------------

Each partition's tree is built by the tool's tree builder from BUFx12f
cells, with its register files and SRAMs taken off the net first and hung
on buffers of their own two levels above the nearest register leaf. The
builder balances the branches behind clock gates and the macro buffers
against the free ones only coarsely: in the bank the leaf nets' mean
arrivals spread over 283 to 355 ps on placement parasitics at SS, wider than
the window that sign-off gives the registers on port paths about the mean
(5% of the period, 55.5 ps).

After the tree, every net is trimmed from the root down with BUFx2 cells in
front of its driver until its latest leaf below is no more than 35 ps before
the partition's latest leaf (``flow/common/clock_trim.tcl``, the same
procedures as the top's trims). A delay that a whole subtree needs is
therefore put in once, as high as it can go, and leaves inside the 35 ps are
left alone. A first build that trimmed every leaf to within 5 ps of the
latest raised the bank's mean by about 40 ps, which moves the reference of
every tap at the top (design review, CK1). In the bank the step now takes 63
trims and leaves the leaf means at 302.0 to 355.0 ps, on the same parasitics
(``runs/partition_trees.rst``). The top's trunk takes the new mean from the
partition's view session as before.

Before the trims, each leaf buffer that stands more than 10 um from the
median of its registers' clock pins is moved to that median
(``flow/common/clock_leaves.tcl``), and the net above it takes the distance.
The tree builder places a level's buffers about the branch point of the level
above, so that in the ring writer the leaf buffer of ``u_msi.g_entry[11]``
stood 33 um west of all of its registers, across the write buffer files, and
routing took that net 270 um around them against an estimate of 55 um, with
530 ps of slew on the registers' clock pins. The step moves 158 leaf buffers
in the bank and 160 in the ring writer (about 20 um each, runs of this
closure round); the top's tree takes the same step.

In the bank, two more steps narrow the spread (``runs/bank_clock_spread.rst``).
Before the tree, a clock gate whose registers lie in groups more than 30 um
apart gets a copy for each group, placed in its middle
(``flow/common/clock_prepare.tcl``, ``VEQ_GATE_SPAN_UM``). After the tree,
each of the builder's delay buffers is taken out where the latest leaf then
comes sooner (``flow/common/clock.tcl``, ``VEQ_DELAY_BUFFERS_OUT``). A whole
bank flow with both steps spread its register clock pins over 63.8 ps from
its ``clk`` pin on extracted SS parasitics, against 92.9 ps without them,
and its mean came 42.8 ps sooner. The ring writer takes neither: there they
cost setup at a clock gate enable.

A clock gate is clocked ahead of the tree below it, while an enable from an
input port counts from the registers' mean arrival, as the port budgets do.
The ring writer's two write-data skid gates take their enables from
``axi_wready``; the second read -0.8 ps at SS on the build of commit
db2331f, clocked about 170 ps before the mean. After the balance, each gate
named in ``VEQ_LATE_GATES`` gets BUFx2 cells ahead of its clock pin until it
comes ``VEQ_LATE_GATE_PS`` (30 ps) later on the estimate, so that its
registers come later too; those had 31 ps or more of setup and 39 ps of hold
to spare on that build's sign-off run.

No clock net takes a non-default rule (``flow/common/clock_route.tcl``).
Double spacing on every clock net took the bank's stash leaves around the
crowded stash and stretched the register arrivals to 379 to 760 ps on the
global route's parasitics. Kept on the upper nets alone, it did the same to
those once the partitions' M5 and M6 straps were every 2.7 um: the bank's
``s2_clk`` branch net took 283 um of global-route guides with the rule
against 148 um without it, and an ``s2`` register's arrival of 448 ps left
-195 ps of hold that repair could not mend. Without the rule the bank's worst
hold before repair at global route is -21.6 ps and the ring writer's
-10.9 ps. The clock nets therefore have no extra spacing against coupling; no
check here measures crosstalk. The top's trunk is routed as an ordinary clock
net (Routing, below).

Port position
-------------

The ``clk`` port is on the south edge, 3 um west of the sensor keep-out
(x = 250.28 um). The partition clock pins sit at the middle of their
spine-side edges, at x = 141.8 um (banks 0 and 3), 267.1 um (bank 1),
321.0 um (ring writer) and 392.4 um (bank 2), so the trunk centre is at
x = 267.1 um. The port goes as close below it as the keep-out allows. A trunk
straight up from below the centre would pass over the sensor, so we keep it
west of the ring.

On the west edge, where the port sat first, the farthest partition pin is
about 440 um of wire away, against about 270 um from the south edge. An early
form of the trunk, built alike from both ports, reached the partition pins at
242 to 301 ps from the west edge and at 157 to 215 ps from the south edge,
before the taps were matched.

Definitions
-----------

Both figures are taken over every flop clock pin and every SRAM and register
file clock pin (read and write clock alike) of the flat design: the top's
netlist and each partition's, every bank copy by its instance path. Clock
gates and the sensor's ``clk`` pin are not counted. The port is driven by
BUFx2_ASAP7_75t_R, as the block's constraints drive every input port.
Arrivals are at SS with the 5% late derate on cells and nets.

- The insertion delay is the latest arrival at any of those pins.
- The skew is the latest arrival less the earliest, both late. The
  specification's 100 ps is held to this figure.

The latest late arrival less the earliest early one is printed beside them
for reference. It is not held to the limit, since the 5% on each side is part
of every timing check already, with the common path credited.

``make top-clock-latency`` measures both on the final netlist and extracted
SS parasitics of each level, from the sign-off runs that ``make signoff``
leaves in ``build/signoff``, and fails above 560 ps or 100 ps.

Matched taps
------------

Each partition's tap is timed so that its pin arrival plus the partition's
mean insertion delay is the same for all five. The partitions' views give only
the range of their insertion delay, and the middles of those ranges had the
ring writer 18 ps out against the banks. So the trunk takes each partition's
mean from the flat measurement of its clock-tree database, from the output of
its tap to its flops and SRAMs:

.. list-table::
   :header-rows: 1

   * - Partition
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Spread (ps)
   * - ``veq_bank``
     - 211.2
     - 243.7
     - 290.5
     - 79.3
   * - ``veq_ring``
     - 248.4
     - 277.9
     - 314.7
     - 66.3

The ring writer is therefore tapped 34 ps ahead of the banks. Its branch is
shorter than those of banks 0, 2 and 3, which is about that much. The figures
must be measured again whenever a partition's tree changes, since a shift of
the mean moves the tap of every copy.

The flow trims each branch that arrives early with BUFx2 cells in front of
its taps, about 19 ps each, as long as a trim brings it closer to the latest
branch. The four bank pins end within 6 ps of each other.

Top registers
-------------

The target of the top's registers is the partitions' mean arrival, because
every bus between the levels runs register to register and the port budgets
count from the mean (Partition budgets). After the tree builder, the flow
walks each group's tree from its tap down. At each net it puts trims in front
of the net's driver until the latest leaf net below meets the target, and
then does the same for each net that it drives. A delay
that a whole subtree needs is therefore put in once, as high as it can go.
The top's own trees reach their registers 130 to 190 ps before that target,
so most of the trims sit at the group taps.

Budget
------

.. list-table:: Insertion delay
   :header-rows: 1

   * - Part
     - Budget (ps)
     - Measured (ps)
   * - port to the bank clock pins
     - 240
     - 224.4 to 230.3
   * - bank, clock pin to its latest flop or SRAM
     - 295
     - 289.4 to 290.6
   * - port to the ring writer clock pin
     - 206 (the banks' 240 less the 34 ps lead)
     - 201.4
   * - ring writer, clock pin to its latest flop or SRAM
     - 320
     - 314.7
   * - latest top register
     - 535
     - 498.4
   * - latest arrival
     - 535
     - 519.7
   * - margin to the specification's 560
     - 25
     - 40.3

.. list-table:: Skew
   :header-rows: 1

   * - Part
     - Budget (ps)
     - Measured (ps)
   * - spread inside a bank
     - 80
     - 79.3
   * - spread of the four bank clock pins
     - 10
     - 5.9
   * - ring writer and top registers outside the banks' window
     - 0
     - 0 (banks 435.6 to 519.7, ring writer 449.8 to 516.1, top 469.3 to
       498.4)
   * - skew
     - 90
     - 84.1
   * - margin to the specification's 100
     - 10
     - 15.9

The spread inside a bank is nearly all of the skew. The ring writer's window
lies inside a bank's as long as its mean is between 3 ps before and 10 ps
after the bank's mean, and the top's registers lie inside it while their
spread about the partitions' mean stays within about 30 ps. The balance aims
at 479.0 ps in the top's own timing, and flat timing puts the partitions'
mean at 472.4 ps and the top's at 485.9 ps.

Measured results
----------------

The figures above come from the run record Top clock trunk: the top's tree on
the placement of the run Top placement on the placed partitions, the
partitions' clock-tree databases of their current runs, placement parasitics
with clock wires on M5, and timing views of the SRAMs at the typical corner
only. They are estimates. The top's setup and hold are timed against the
partitions' views of their previous clock-tree databases, at SS only.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Trunk
   * - insertion delay (ps)
     - 914.2
     - 519.7
   * - skew (ps)
     - 271.1
     - 84.1
   * - latest late less earliest early (ps)
     - 356.7
     - 152.5
   * - setup WNS after repair, SS (ps)
     - -61.5
     - +23.0
   * - hold WNS after repair, SS (ps)
     - +8.1
     - +10.9
   * - hold buffers
     - 2,023
     - 1,230

The first tree is that of the run Top clock tree on the partitions' clock
trees, measured again with the port driver and the definitions above. That
record read 875.0 ps and 352.0 ps without the driver, the second figure late
less early. On the partitions' previous clock-tree databases, with their own
mean insertion delays, the trunk read 531.4 ps and 74.0 ps.

Routing
-------

M7 is vertical in ASAP7, so the spine's horizontal legs cannot use it. The
global router put the trunk on M4 and M5. We tried double width and spacing
on the trunk's nets. On global-route parasitics the long branches of banks 0,
2 and 3 then arrived 33 to 41 ps sooner than on the placement estimate, while
the trimmed branch of bank 1, whose delay is mostly in cells, gained 20 ps.
That left 25 ps between the bank pins. Without the rule they stay within
11 ps of each other on global-route parasitics, so the trunk is routed as an
ordinary clock net.

Open items
----------

- With the top on global-route parasitics (and the partitions still on
  placement parasitics), the same build reads 526.6 ps and 91.3 ps. The top's
  trees come out about 20 ps later there than on the placement estimate, so
  the balance must be done again on the routed top's parasitics.
- The bank's internal spread of 79 ps is most of the skew. A bank tree with a
  spread near 40 ps would leave about 40 ps more margin.
- The partitions' mean insertion delays are typed into the trunk script and
  are not read from the partitions' databases.
- The FF corner is not measured flat here.
- The trims are chains of BUFx2 of up to 10 cells, so the top's registers
  follow the partitions' trees across corners only as far as cell delay
  follows a mix of cells and wire.
