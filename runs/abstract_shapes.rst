Partition shapes in the pin openings as obstructions of their own width
=======================================================================

This is the fourth attempt on ``make check-abstracts``, after the three in
runs/abstract_pin_slots.rst. On the build of commit 27c1e02
(runs/budget_set_2.rst) the check found 31 bank M5 shapes and 9 ring writer
M4 shapes inside the pin openings of the partition abstracts. Each opening
is a pin's shape grown by the wide-metal spacing (0.072 um on M4 to M6) on
its sides and run out across the edge, because the kit's technology LEF sets
``USEMINSPACING OBS OFF`` and the top's router keeps that spacing from the
large obstruction. The partition's router uses the tracks beside a pin,
0.024 um from it, so its wires there were in the openings and the top's
router did not see them.

The change
----------

``flow/veq_top/abstract.tcl`` now looks, after it has cut the openings, for
every partition shape on an opening's layer that reaches into the opening
and is not inside a pin of the partition: signal wires and their vias,
supply wires and their vias, and the shapes of cells and macros near the
openings.

- A shape of the opening pin's own net is added to that pin as a port
  rectangle.
- Any other shape is written as an obstruction of the part that lies in the
  opening, under a ``LAYER ... DESIGNRULEWIDTH`` statement that gives its
  real width. The router then keeps from it the spacing of a wire of that
  width (0.024 um for a minimum-width wire on M4 and M5), the spacing that
  the partition's own router kept, and not the wide-metal spacing.

``scripts/check_abstract.tcl`` takes the same rule for its clearance test.
An obstruction with a ``DESIGNRULEWIDTH`` has to keep only the spacing that
the layer asks between that width and the pin's. Every other obstruction
still counts as wide metal. Only the pin shapes of the partition's database
need a path to the edge; shapes that the writer adds to a pin need none.
``make check-abstracts-fails`` has a second case for the new rule. It lays a
minimum-width obstruction with ``DESIGNRULEWIDTH 0.024`` 0.012 um beside the
first pin on the bank's south edge, half the spacing that such an
obstruction must keep. The check fails it (run on the new bank abstract):

::

   FAIL pin clk on M5 at 61.584 0.000 61.608 0.400 has no opening to the south edge, obstruction 61.548 0.000 61.572 0.400

On the partitions of the build of 27c1e02
------------------------------------------

The writer ran on the final databases of that build, at the SS corner,
where it writes the LEF. It found exactly the shapes that the check had
listed, all of them on other nets:

::

   ABSTRACT veq_bank: M5 31 partition shapes of other nets in the pin openings written as obstructions of their own width
   ABSTRACT veq_bank: 0 pins given their own net's shapes in their openings
   ABSTRACT veq_ring: M4 9 partition shapes of other nets in the pin openings written as obstructions of their own width
   ABSTRACT veq_ring: 0 pins given their own net's shapes in their openings

``scripts/check_abstract.tcl`` on those abstracts:

::

   SHAPES veq_bank: cell 573135, wire 521490, supply 82806, pin 1023 checked, 15427 nets with detailed routing
   PINS veq_bank: 596 signal pins open to the edge, free supply pin shapes VDD 108 on M6, VSS 111 on M6
   PASS every shape of veq_bank on its routing layers lies under the obstruction or in a pin, and every pin is open
   SHAPES veq_ring: cell 1119729, wire 1140386, supply 126628, pin 1817 checked, 36171 nets with detailed routing
   PINS veq_ring: 742 signal pins open to the edge, free supply pin shapes VDD 108 on M6, VSS 111 on M6
   PASS every shape of veq_ring on its routing layers lies under the obstruction or in a pin, and every pin is open

The partitions' Liberty views do not change. The SS views are byte for
byte those of the 27c1e02 build.

The top on the new abstracts
----------------------------

The top was built again on those abstracts, in a build folder of its own
(``TOP_BUILD=build/flow/veq_top_a4``) beside the 27c1e02 build, at three
threads rather than the usual eight. The build also had the ECO's clock
rule change (runs/route_eco.rst, The top's router markers). Placement gave
the same slack as before (-0.3 ps at SS on placement parasitics). The top's
detailed route found access at every partition pin and ended with no
marker. It took 73 min at three threads; the 27c1e02 top took 30 min at
eight.

::

   a4 top:    8846 2134 1311 38 5 4 4 0
   27c1e02:   8915 2007 1396 51 6 6 0

The ECO round routed 4 changed nets again, with markers 6 and then 0 after
its passes, in 1,443 s of wall time.

A sign-off run of the top built on the new abstracts, limited to the
layout and timing checks that the abstracts bear on (``signoff run
signoff/veq_top.toml --only routing,drc,lvs,slack,macros`` with the build
folder's paths given by ``-D``, three cores, 2,570 s), gave SIGNOFF PARTIAL
with all five passed:

::

   PASS  slack        36 of 36 items passed, 306 s
   PASS  lvs          7 of 7 items passed, 420 s
   PASS  routing      6 of 6 items passed, 717 s
   PASS  macros       15 of 15 items passed, 763 s
   PASS  drc          3 of 3 items passed, 2567 s
   figures: wire_length_um=3.0057e+05 period_ns=1.111 setup_slack_ns=0.0096 hold_slack_ns=0.018824

Routing found 0 opens of 16,075 signal nets, 0 shorts and 0 rule
violations, and the deck's 258 rules found nothing in the merged GDS. Setup
(+9.6 ps) and hold (+18.8 ps) are within 0.2 ps of the 27c1e02 top's.

What is still open
------------------

The change is in the flow from commit 7c02560 on. The release build
(runs/release_1_1.rst, commit 7b7206c) was made before it, so its
``make check-abstracts`` still fails with the 31 and 9 shapes. The top above
was built outside ``make signoff``, in a folder beside the 27c1e02 build,
and its sign-off run left out the other checks. The row ``veq_top_abstracts``
stays in ``signoff/pending`` until one whole ``make signoff`` passes the check
together with the top's sign-off run.
