Pin slots beside the partition pins (attempt on check-abstracts)
================================================================

``make check-abstracts`` on the clean build of commit 110b610
(runs/make_signoff.rst) found 12 bank M5 and 14 ring writer M4 wire shapes
inside the pin openings of the partition abstracts. The openings are each
pin's shape grown by the wide-metal spacing (0.072 um) on its sides and run
out across the edge, and the top's router sees nothing of the partition
there. Read from the check's lines and the abstracts:

- ``wire dsp_data[29] 19.536 0.258 19.560 0.284`` (bank, M5) lies on the
  track beside the pin of ``dsp_data[30]`` (``RECT 19.584 0 19.608 0.4``),
  0.024 um from it: a wire of another net in that pin's opening.
- ``wire axi_wdata[202] 153.061 54.624 153.107 54.648`` (ring writer, M4)
  lies 0.024 um below the pin of ``axi_wdata[140]``
  (``RECT 152.96 54.672 153.36 54.696``): another net again.
- ``wire sync_data[11] 150.441 7.056 153.021 7.080`` (ring writer, M4) is
  the pin's own net, on the track beside its pin.

Own wires
---------

An abstract writer that adds the part of a pin's own wire inside its
opening to the pin, with an opening of its own, was run on the clean
build's routed ring writer (sign-off corner only, not committed). The check
then passed the two ``sync_data[11]`` shapes and still failed 12 shapes of
other nets, first ``axi_wdata[202]``. It mends only the own-net shapes, so
it was not taken into the flow.

Routing obstructions beside each pin
------------------------------------

The attempt: at the floorplan stage, a routing obstruction on the pin's
layer covering the tracks beside each signal pin, from the die edge to the
pin's inner end, from the minimum spacing (0.024 um) out to the wide
spacing (0.072 um), and clipped short of any other pin. The bank got 1,192
obstructions (two for each of its 596 signal pins). Its flow was run from
synthesis with them, at six threads, in a build of its own:

::

   [INFO DRT-0199]   Number of violations = 9837.
   [INFO DRT-0199]   Number of violations = 3556.
   [INFO DRT-0199]   Number of violations = 3348.
   [INFO DRT-0199]   Number of violations = 2263.
   [INFO DRT-0199]   Number of violations = 2173.
   [INFO DRT-0199]   Number of violations = 2168.
   [INFO DRT-0199]   Number of violations = 2168.

against 7182 ... 0 without them. 2,165 of the 2,168 are Metal Spacing
between a pin's net and an obstruction, for example::

   violation type: Metal Spacing
   	srcs: obstruction:  net:ret_tag[1]
   	bbox = (62.8560, 0.0000) - (62.8800, 0.4000) on Layer M5

The router keeps more than the minimum spacing between a 0.4 um pin and an
obstruction beside it along its whole length, as the kit's LEF asks
(``USEMINSPACING OBS OFF``), so an obstruction near enough to cover the
next track breaks the pin's own spacing. The route ECO round then stopped
with its own error (``the router's first pass left 2361 markers for 173
changed nets``), and the bank was not finished. The obstructions were taken out again;
the committed flow has none.

Where this leaves the check
---------------------------

Three attempts have missed: the openings at the pins alone (they left the
top no access point, DRT-0073), the openings a wide spacing wider, which the
top routes clean but which leave the partition's wires beside the pins
unseen, and these obstructions. The misses stand in ``signoff/pending``
under ``veq_top_abstracts``. The top's DRC and LVS on the merged GDS pass on
every build so far, so no top wire has landed on a hidden partition wire.
What could still mend it: obstruction rectangles of the hidden shapes' own
size in the abstract, where the check's clearance rule would then have to
be shown right for small obstructions, or a pin pitch of three tracks with
the partition router's spacing rule on the neighbouring tracks.
