Gate-level checks of the partitions
===================================

The full sign-off run of every level failed every gate-level run at all three
levels. It also failed one item each of equiv and rtl on the bank. The routed
netlists were being rebuilt, so we repeated the checks on the synthesized
netlists of the bank and the ring writer, and on the bank's databases of each
flow stage. The top was not run, since its synthesized netlist needs the
partitions' placement.

Simulation from random starts
-----------------------------

Every gate-level run stopped at the first ``clk`` edge, from each of its four
starts. The bank and the ring writer gave the same lines::

   fail synth/test=reset: fails from seed1, seed2, seed3, ones: %Error: veq_top.sv:193:
        Assertion failed in veq_tb.dut.one_bank_per_packet: 'assert' failed.
   [1000] %Error: veq_top.sv:193: Assertion failed in veq_tb.dut.one_bank_per_packet: 'assert' failed.

The netlists play no part in this. The RTL bench fails in the same way when
it starts from random values (``+verilator+rand+reset+2``) or from all ones,
and passes from zeros, which is the start that the bench check uses. Every
assertion in the RTL is disabled by its own module's ``rst_n``, which comes
from one of the reset registers in ``veq_top_reset``. Those registers have no
reset. From a random start they read as released at the first edges, while
``dsp_valid`` and the counters still hold their start values. With
``one_bank_per_packet`` taken out in a copy, the next run stopped on the same
edge in ``veq_top_flow`` (``responses_within_limit`` from seed 1 and
``live_tags_within_limit`` from all ones).

The design behaves as the specification describes: every register is reset
at the second edge after ``rst_n`` falls, and the six gated port signals are
low from the start. The fault was in the bench, which let the assertions
judge state before any reset had reached it.

Fix
~~~

* The bench turns the assertions off at time 0 and on again at its first
  release of ``rst_n`` (``$assertoff``, ``$asserton``). During later resets
  each assertion is disabled by its own reset, as before.
* ``alternate_phase`` in the AXI slave was the only bench variable without a
  start value. It is now cleared in the slave's initial block. No run was
  seen to fail because of it.
* The reset section of the specification now gives the power-up behaviour of
  the reset registers.

The RTL is unchanged.

Bad inputs
~~~~~~~~~~

We planted two faults in copies of the RTL outside the repository and ran
the workload test on the RTL bench with the fix.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Zero start
     - Seeds 1 and 2
     - All ones
   * - ``live_count`` without reset (``tests/cases/gatesim_live_count_unreset.patch``)
     - pass
     - pass
     - fails at 17 ns, after the release: ``live_tags_within_limit``
   * - dispatch raises bank 3's valid with bank 0's
     - fails at 304 ns: ``one_bank_per_packet``
     - the same
     - the same

The first case shows what the random starts are for: the zero start of the
bench check passes a register that has lost its reset. The second shows that
the assertions are live again after the release.

Results
~~~~~~~

Runs of ``signoff run --only design,bench,gatesim,equiv,rtl,structure`` on
the synthesized netlists. Each gatesim item runs one test from seeds 1 to 3
and from all ones.

.. list-table::
   :header-rows: 1

   * - Level
     - gatesim on the synthesized netlist, before
     - After
     - bench, after
   * - veq_bank
     - 0 of 12
     - 12 of 12
     - 15 of 15
   * - veq_ring
     - 0 of 12
     - 12 of 12
     - 15 of 15

The gatesim item on the final netlist stays open in both, because the routed
databases did not exist yet. equiv, rtl and structure could not run for the
same reason.

Bank registers after the tree step
----------------------------------

The full run gave equiv and rtl 5 of 6 items on the bank, and all items on
the ring writer. With no routed database, we ran the same two checks on
copies of the bank's databases. The configuration lay in the build folder and
differed from the bank's only in ``files.odb``. On the tree step's
database::

   fail registers: 25 of 4381 registers' next states differ from the synthesised netlist:
        s3_response[38], u_miss_count.count[0], u_miss_count.count[10], ... and 20 more
   fail registers: 24 of 4383 registers' next states differ from the RTL: s3_response[38], ...

.. list-table::
   :header-rows: 1

   * - Database
     - Step that it adds
     - Registers whose next state differs
   * - 2_1_floorplan
     - scan swap
     - 0 of 4381
   * - 2_floorplan
     - taps and grid
     - 0 of 4381
   * - 3_3_place_gp
     - scan stitch by location
     - 0 of 4381
   * - 3_4_place_resized
     - repair
     - 0 of 4381
   * - 3_place
     - detailed placement
     - 0 of 4381
   * - 4_cts
     - tree, macro clock buffers, stitch in leaf order
     - 25 of 4381

The fault comes from ``flow/common/scan_order.tcl``. It traces each chain
back from ``scan_out``, and until it meets a register it moves the chain's
tail to the input of each buffer on the way. In ``3_place``, repair had put
``wire3858`` on the output of ``u_miss_count.count[8]``, the last register
of chain 1. Its net feeds ``scan_out[1]`` through ``wire3857``. It also feeds
four gates, among them the OR4 of the counter's saturation test and the OAI22
that puts the count into ``s3_response[38]``. The tail became the A pin of
``wire3858``, and the new stitch connected that pin to ``count[15]``, the
chain's new last register::

   3_place  wire3858 A=count[8].QN   Y=net3856: wire3857 (scan_out[1]), _13360_ OR4 B, _13127_ OAI22 A1,
                                                _13400_ OR3 B, _13403_ OAI21 B
   4_cts    wire3858 A=count[15].QN  Y=net3856: the same loads

Chain 0's tail buffer moved too, but it feeds only ``scan_out[0]``. The ring
writer passed only because repair had put no shared buffer at the end of its
chains. The step has the same fault there, and another placement can expose
it. The tree step of this database
came from a flow run with uncommitted clock balancing in
``flow/common/clock.tcl``. That change adds buffers on clock nets only, and
all 4381 clocks were proved equal. ``scan_order.tcl`` is as committed.

Proposed fix
~~~~~~~~~~~~

In the chain trace of ``scan_order.tcl``, the tail should move back to a
buffer's input only when that buffer's output net has no sink but the current
tail. It should stop at the first buffer whose output also feeds logic. The
bank then needs to be rebuilt from the tree step, and equiv and rtl run again.
The flow was not changed or run here, so the figures after the fix are still
to come.

Final netlists
~~~~~~~~~~~~~~

With the bench fix and the restitch fixed, the sign-off runs of both
partitions on their routed databases (commit 30cd0a7, runs of 21:40) pass
every gate-level run on the synthesized and the final netlist from the three
random starts and all ones, and pass equiv and rtl (the bank 7 and 8 items,
the ring writer 6 and 6). Their gatesim item fails only on the pending row
that no longer applied, which is removed. The top has not yet been run on
this build.
