Protocol models of the ring writer
==================================

The ring writer orders three kinds of traffic that meet on one AXI ID: event
records, MSI writes and sync completions. We checked that ordering with two
Murphi models before the ordering RTL was written. ``ordering.m`` holds the
messages after R3: tags, the AW and W issue streams, the MSI and sync tables,
the per-ID counts, the per-ID MSI fence and an AXI slave that returns write
responses out of order across IDs. ``ring_pipeline.m`` holds the ring writer
pipeline cycle by cycle from R1 to R3, with the ring table, the queue state,
the bypass, the scan token, the R3 capture and the update hold.

``make model`` (``make -C model all``) generates each verifier with rumur
(Debian package ``rumur``), compiles it with ``cc -O2 -mcx16`` and runs it with
four threads (``THREADS``). The ordering model runs twice: as written, with
its two queues on two AXI IDs, and as ``ordering_shared``, with both queues on
one ID (``IDS`` set to 1 by sed into ``build/model/ordering_shared.m``).
Generated C, binaries and logs go to ``build/model/``. A run fails the make on
an assertion, a violated invariant, a deadlock, or when it does not end within
``TIME_LIMIT`` (600 s).

Ordering model
--------------

Each packet reaches R3 as one atomic step, in acceptance order. A record that
will be written takes a tag, advances ``issued`` of its ID and is pushed on the
AW and W order FIFOs. A dropped record, a configuration packet and a scan token
are done at R3. A sync captures ``issued`` of its ID into the sync table. An
MSI raised by a record or a token captures ``issued`` (including the record)
and then advances it by one for itself. Record AW and W issue independently,
each in tag order. The MSI at the head of its table issues when it is ready and
the two record streams are level and the fence of its ID is 0, and both of its
beats go before the next record beat. Once both beats have gone, the fence of
the MSI's ID is set to the writes of the ID whose AW has issued and that await
a response, the MSI included, and each response of the ID counts it down.
AW issue stops while ``WRITE_CAP`` writes await a response. The slave pairs the n-th AW with the n-th W, since AXI4 W beats carry no ID, and
returns responses in order within an ID and in any order across IDs.

Ghost bits record, for each write past R3, which sync and which MSI it must
precede. The model checks:

- a sync completes only when every record of its queue accepted before it has
  its response,
- an MSI issues only when every write of its ID that reached R3 before it,
  record or MSI, has its response,
- no tag is allocated while its AW array or write buffer entry still waits to
  issue,
- the slave never pairs the AW of one write with the W of another,
- every written record is covered by an MSI raised after it or by a count that
  is not 0,
- no more than ``WRITE_CAP`` writes await a response,
- after packets stop, the block drains (no state without an enabled rule
  before all tags, tables and writes are empty).

.. list-table:: Ordering model sizes
   :header-rows: 1

   * - Item
     - Block
     - Model
   * - queues
     - 256
     - 2
   * - AXI IDs
     - 16
     - 2, or 1 in the shared run
   * - tags
     - 64
     - 3
   * - writes awaiting a response
     - 64
     - 2
   * - MSI table
     - 16
     - 2
   * - sync table
     - 16
     - 2
   * - per-ID counts
     - 9 bits
     - 4 bits
   * - MSI fence
     - 7 bits per ID
     - 0 to 2 per ID

Count width
~~~~~~~~~~~

A sync or MSI is ready when ``responses - capture`` is zero or positive as a
signed number of the count width. The comparison is exact while the writes of
one ID past R3 without a response stay below half the count range. Those writes
are at most the writes awaiting a response, plus the records that hold a tag
and wait for their AW, plus the waiting MSIs.

- Block: 64 + 64 + 16 = 144, below 2^8. Nine bits is the smallest width that
  covers it, since eight bits give a half range of 128.
- Model: 2 + 3 + 2 = 7, below 2^3. Four bits is again the smallest width, and
  the ``narrow_counts`` run with three bits completes a sync early with five
  writes outstanding.

The model keeps every count of an ID relative to ``responses`` of that ID: a
response subtracts one from ``issued`` and from every capture of the ID. That
leaves every modular difference unchanged and keeps the absolute count value
out of the state.

What the ordering model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The stages before R3. Packets reach R3 in acceptance order whatever happens
  before, and the pipeline model covers R1 to R3.
- Addresses, data and the full-ring check. A dropped record is one more packet
  that is done at R3.
- Exact counts and timers. Each queue is at 0, pending, or due (the threshold
  or limit was met while the MSI table was full), and a record or token may
  meet its threshold or limit at any visit. A record or a token raises a queue
  that is due, as the block does.
- Three queues on two IDs, that is, two queues sharing an ID while another
  ID's responses return out of order. With the fence, a trial run with
  ``QUEUES`` at 3 had explored 79.6 million states after 480 s on two threads,
  with 29 million more waiting in its queue, so it was stopped. The model runs
  twice instead, with two queues on two IDs and with two queues on one ID. The
  counts, fences and checks are kept per ID, and the tag order, the streams,
  the write cap and both tables are shared by all IDs, so each run exercises
  one side of that coupling. This split is argued, not checked. The
  testbench's ordering run exercises the combination. It sends records and syncs of queues 1
  and 17 (ID 1) beside queues 2 and 3, with responses of some IDs held, and then
  makes queues 64 + n and 80 + n interrupt on every record of ID n.
- Retirement and sync completion delays. Both happen at the first chance.
  Later retirement only holds back packets, and a sync that completes at its
  first ready cycle meets the strictest check.

Pipeline model
--------------

One rule is one clock edge. A packet (or an empty slot) enters R1, and the
head of the MSI table may leave in the same cycle. The queue state register
file returns the old word when it is read and written on one edge, as its
behavioural model does. We therefore carry the word for packet P like this:

- at the R1 edge, the read word, and the R3 write word if the packet at R3
  writes the same queue (packet P-2),
- at the R2 edge, the R3 write word if the packet at R3 writes the same queue
  (packet P-1), else the captured word, else the read word, and on it the full
  check, index add, count and timer,
- at R3, the MSI decision with the MSI table room, the write-back, the
  ``issued`` count and the sync capture.

Updates (ring setup, consumer index, overflow clear) write through the write
mask without a read. Ring setup also writes the single-port ring table at R3,
which records and tokens read at R1. After an update the next packet enters
``UPDATE_HOLD`` slots later.

At R3 the model checks the outcome of each record, token and queue read
against the same packet applied to the table as every earlier packet left it:
state word, written or dropped, producer index, ring base, MSI and MSI address.
It also checks that the ring table is never read and written in one cycle and
that a sync captures a count that includes every earlier write of its ID.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Block
     - Model
   * - queues
     - 256
     - 2, queue 1 takes records and scan tokens only
   * - producer and consumer index
     - 16 bits
     - 2 bits
   * - ring size
     - 2 to 2^15
     - 2, so a full ring is half the index range as at the largest size
   * - count and threshold
     - 8 bits each
     - 1 bit, threshold 1
   * - timer and limit
     - 6 bits each
     - 1 bit, limit 1
   * - ring table entry
     - base, size, MSI address and data, two enables
     - one enable, one version bit for base, MSI address and data
   * - MSI table
     - 16
     - 1
   * - ``issued``
     - 9 bits per ID
     - 1 bit, queue 0's ID only
   * - update hold
     - 12 slots
     - 3 slots

What the pipeline model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Coalescing setup. It is one more masked update behind the same hold, and
  threshold and limit are constants in the model.
- Killed records, writer status and sensor operations. None of them reads or
  writes queue state, so each is an empty slot to the ring writer.
- The write buffer, the AW array and the AXI side, which the ordering model
  holds.
- Consumer index values other than 0 and 2, and tokens in queue order. Any
  packet, token included, may enter in any slot that the hold allows.
- Queue 1 receives no updates, which kept the run near 100 s.

Results
-------

The figures below come from one run of ``make -C model THREADS=2`` (rumur
2025.02.02) on the 15-core build machine while two placement flows held 14
cores. Every run ended inside five minutes, the longest being
``ordering_shared`` at 260 s.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ordering
     - 12,241,776
     - 46,871,031
     - 84 s
     - no error
   * - ordering_shared
     - 42,646,650
     - 144,844,815
     - 260 s
     - no error
   * - ring_pipeline
     - 6,270,672
     - 71,879,896
     - 193 s
     - no error

``make -C model bad`` runs each model with one rule changed to a wrong one and
is expected to fail. It prints the error that caught each variant and ends with
exit status 1 when every variant was caught, or 2 when one was not.

.. list-table::
   :header-rows: 1

   * - Variant
     - Wrong rule
     - Caught by
   * - ``msi_not_counted``
     - an MSI does not advance ``issued``
     - sync completed before a record of its queue has its response
   * - ``narrow_counts``
     - per-ID counts one bit narrower
     - sync completed before a record of its queue has its response
   * - ``retire_before_aw``
     - a record retires when its W is accepted
     - AW array entry overwritten before its AW issued
   * - ``msi_ignores_streams``
     - an MSI issues without the record streams level
     - AW and W of different writes paired
   * - ``msi_due_dropped``
     - a due MSI with a full table clears the count
     - written record covered by neither MSI nor count
   * - ``records_wait_for_msi``
     - record beats wait behind a waiting MSI
     - deadlock
   * - ``no_msi_fence``
     - no MSI fence
     - MSI issued before an earlier write of its ID has its response
   * - ``fence_by_queue``
     - shared run, the fence kept for each queue instead of each ID
     - MSI issued before an earlier write of its ID has its response
   * - ``sync_counts_queue``
     - shared run, a sync counts the writes of its own queue only
     - sync completed before a record of its queue has its response
   * - ``forward_producer_only``
     - the bypass forwards the producer index only
     - queue state word differs from in-order execution
   * - ``no_r3_to_r1``
     - no capture of the R3 word at R1
     - queue state word differs from in-order execution
   * - ``capture_before_r3``
     - a sync captures ``issued`` at R1
     - sync captured a count that misses an earlier write
   * - ``short_hold``
     - two slots from an update to the next packet
     - ring table read and written in one cycle

Each failing run took at most 15 s on two threads (``fence_by_queue``, 3.1
million states). With one queue on each ID the two shared-run rules are the
same as the right ones, so only the shared run can catch them.

Findings
--------

- The interface says an MSI is issued only after every earlier write of its
  AXI ID has its response. The counting rule alone does not give that. A
  record accepted after the MSI can be written and answered while an earlier
  MSI of the ID still waits for its own response, and that response then stands
  in for the earlier MSI's (``no_msi_fence``). The ring writer's per-ID fence
  closes the gap, and with it the model meets the interface's wording.
- The fence must be kept per ID, not per queue. An MSI of one queue is
  otherwise let past an unanswered MSI of another queue on the same ID
  (``fence_by_queue``).
- A sync must wait for every write of its ID, not only for those of its own
  queue. A response carries only the ID, so the response to another queue's
  record on the ID would otherwise stand in for one of its own
  (``sync_counts_queue``).
- Records must pass an MSI that waits for its responses. If record beats wait
  behind it, the MSI waits for a record that cannot issue. The interface
  already allows later records ahead of the MSI.
- An MSI must enter the AW and W streams at a point where both are level,
  because the slave pairs W beats with AWs in order.
- The ring writer alone needs three slots between an update and the next
  packet. The block's hold of 12 comes from the banks, so the ring writer can
  rely on it with a margin of nine slots.
- Because the register file returns the old word on a same-edge write, the
  packet two slots behind a state write needs the R3 word captured at R1. The
  R3-to-R2 bypass alone misses it.

Decisions made in the models
----------------------------

- The bypass selects, in this order: the R3 write word of the same queue, the
  word captured at R1, the read word. A stage forwards only when it writes
  queue state, so syncs, killed records and empty slots never forward.
- Updates are never forwarded, because the hold keeps every reader three or
  more slots behind them.
- MSI table room at R3 is the occupancy at the start of the cycle. An MSI that
  leaves in the same cycle makes room from the next cycle.
- Between a ready MSI and a record beat the order is free. The RTL may give the
  MSI priority.
- A sync captures the ``issued`` register at its own R3, which already holds
  every earlier R3.
- The fence is set once both beats of the MSI have gone. The RTL sets it in
  the cycle that starts both beats, so a response that comes between the two
  beats in the model counts the same in either place.

Scenarios for the testbench
---------------------------

Each scenario below comes from a counterexample of a wrong rule. Queue 5 has
AXI ID 5, a ring of 2^15 entries, MSI enabled and coalescing threshold 1 unless
a scenario says otherwise. Cycle numbers count from the first acceptance.

#. MSI counted like a record. Records A and B of queue 5 at cycles 0 and 1
   (each raises an MSI), a sync for queue 5 at cycle 2. The slave answers A at
   once, answers the MSI of A at once, and holds B's response for 100 cycles.
   Expected: the MSI of B issues and the sync completes only after B's
   response.
#. Count width. Queue 5, threshold 1. The slave accepts every AW and W of ID 5
   and holds all its responses. Send 127 records for queue 5, then a sync.
   The block stops AW at 64 writes, the next 63 records wait in their tags and
   16 MSIs wait. Release the responses one per cycle. Expected: the sync
   completes only after the response of the 127th record, and no MSI issues
   before the response of its record.
#. Retire after AW and W. ``axi_awready`` low and ``axi_wready`` high for 300
   cycles, then both high, with 70 records for queue 5. Expected: ``ing_ready``
   falls once 64 tags are live, and every record is then written with its own
   address and data.
#. MSI at a level point. ``axi_awready`` high. Record A (raises an MSI) and
   record B of queue 5, with ``axi_wready`` high only in the cycle of A's W.
   The slave answers A as soon as it can. Expected: W beats in the order A, B,
   MSI and AW beats in the order A, B, MSI, and the slave finds every W paired
   with the AW of the same write.
#. Full MSI table. Queues 0 to 16, each with threshold 1, one record each. The
   slave holds every response for 200 cycles, so 16 MSIs wait. Expected: a
   queue read of queue 16 shows a count of 1 before the release, and a second
   record of queue 16 after the release raises its MSI.
#. Records pass a waiting MSI. Record A of queue 5 raises an MSI. The slave
   holds A's response for 50 cycles while 40 records of queues 5 and 6 follow.
   Expected: those records are written before the MSI, the MSI issues after A's
   response, and nothing stalls.
#. An MSI overtaken by a later record's response. Records A, B and C of queue 5
   at cycles 0 to 2 (each raises an MSI). The slave holds A's response until C
   has been accepted, answers A, then holds the response of A's MSI for 50
   cycles and answers B and C at once. Expected: the MSI of A issues before the
   MSI of B, and the MSI of B issues after the response of A's MSI (the interface's wording,
   which the ring writer's fence gives; the counting rule alone would let it
   go at C's response).
#. Whole-word bypass. Ring of queue 5 with 2 entries. Three records of queue 5
   in consecutive cycles, then a queue read 12 cycles later. Expected: writes at
   indices 0 and 1, the third dropped, an MSI after each written record, and the
   read shows producer index 2, overflow 1 and count 0.
#. R3 word captured at R1. Records of queue 5 at cycles 0 and 2 with nothing at
   cycle 1, then records of queues 5, 6 and 5 in consecutive cycles. Expected:
   the four records of queue 5 are written at consecutive producer indices.
#. R3 capture. A record of queue 5 at cycle 0 and a sync for queue 5 at cycle
   1, with the record's response held for 50 cycles. Expected: the sync
   completes after that response.
#. Update hold. A ring setup of queue 5 with a new base, then a record for
   queue 5 at the first cycle the block accepts it. Expected: the record is
   written at the new base at index 0.
#. Fence across queues of one ID. Queues 5, 21 and 37 share ID 5. Queues 5
   and 21 have threshold 1 and queue 37 threshold 0. Records A (queue 5), B
   (queue 37), C (queue 21) and D (queue 37) in that order. The slave holds
   A's response until D's address has been accepted, then answers A, B, C and
   D and holds the response of A's MSI for 50 cycles. Expected: the MSI of C
   issues only after the response of A's MSI, although D's response already
   meets its count.
#. Sync counted over the ID. Queues 5 and 21 share ID 5, both with threshold
   0. A record of queue 21, a record of queue 5 and a sync for queue 5. The
   slave answers the record of queue 21 at once and holds the response of the
   record of queue 5 for 100 cycles. Expected: the sync completes after that
   response.

Scenarios 1 to 11 are cases of the ``ordering`` run of the top-level
testbench, in the tasks named below. Each case checks the expected outcome on a
log of the port transfers, and the scoreboard checks every write, sync and MSI
as in the other runs. Responses come at once unless the scenario holds them.

Scenario 1 is run twice. With B one cycle behind A, as given above, B's
address goes out ahead of the MSI of A, so the in-order responses of ID 5
hold the MSI's response behind B's. The second case sends B once the MSI of A
has its response, which gives the response order of the counterexample. The
testbench checks MSIs against the interface's wording, so the MSI of B in
scenario 7 must wait for the response of A's MSI.

Scenarios 12 and 13 come from the shared run and have no directed case yet.
The ordering run sends records of queues 1 and 17 (ID 1), both raising MSIs,
with responses held. With the fence taken out of a copy of the ring writer
(``make bench-fails-msi_fence_removed``), that run reports "MSI of queue 1
issued before the response of an earlier MSI of ID 1" at cycle 968, and its
trace (``+trace``) shows an MSI of queue 17 going out two cycles before. The
sync run sends records and syncs of queues 1 and 17 with responses 10 to 80
cycles late, but no case sets up the order of scenario 13 on purpose.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Run
     - Case
   * - 1, MSI counted like a record
     - ordering
     - ``scenario_msi_counted``
   * - 2, count width
     - ordering
     - ``scenario_count_width``
   * - 3, retire after AW and W
     - ordering
     - ``scenario_retire``
   * - 4, MSI at a level point
     - ordering
     - ``scenario_level_point``
   * - 5, full MSI table
     - ordering
     - ``scenario_full_msi_table``
   * - 6, records pass a waiting MSI
     - ordering
     - ``scenario_records_pass``
   * - 7, an MSI overtaken by a later record's response
     - ordering
     - ``scenario_msi_overtaken``
   * - 8, whole-word bypass
     - ordering
     - ``scenario_whole_word``
   * - 9, R3 word captured at R1
     - ordering
     - ``scenario_capture_at_r1``
   * - 10, R3 capture
     - ordering
     - ``scenario_r3_capture``
   * - 11, update hold
     - ordering
     - ``scenario_update_hold``
