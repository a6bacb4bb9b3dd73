Kettledrum-VEQ design review
============================

The plan was reviewed against the statement of work before any design work,
by working concrete cases through it: ordinary operation, limits and errors,
and the budgets. Each finding below was shown with a failing case and then
fixed in the plan. The RTL keeps every fix, and the specification
(Kettledrum-VEQ specification) describes them as built.

The cover column names the testbench run (``+test=NAME``), assertion, model
or flow check that shows each case, with its result. The testbench runs are
those of ``signoff run signoff/veq_top.toml --only bench`` at commit 2260834,
which passed 16 of 16 items. The models and their wrong-rule variants are
those of the model note (Protocol models of the ring writer), and their
results are the ones recorded there.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR1
     - ``ing_ready`` is a register, so a record for key K is accepted in the
       cycle after an insert of K, before the insert has been decoded. It
       reads the set before the insert lands and misses. Ring setup or a
       consumer index update followed by a record fails alike, and syncs
       back to back overfill the sync table.
     - high
     - A two-entry skid behind the ingress register. The update hold, the
       sync and response limits and the tag limit act where packets leave the
       skid, and ``ing_ready`` follows the skid occupancy with look-ahead.
     - table (insert, then a record in the next cycle), config (ring setup
       and consumer index, then a record in the next cycle, and more reads
       than the response FIFO holds with ``rsp_ready`` low), sync (17 syncs
       back to back with ``sync_ready`` low), and the top's assertions on the
       update hold and the skid bound: pass
   * - DR2
     - With ``axi_wready`` low, record A holds tag 0 in the write buffer while
       63 later misses and reads finish. If tags were freed as packets finish,
       a new record would get tag 0 and overwrite A's data.
     - high
     - Tags retire strictly in order through done bits and a retirement
       pointer in the ring writer. A credit returns only as the pointer
       advances.
     - credits (a record whose data is held while 63 later packets finish,
       repeated until it has held every tag), backpressure (every record's
       data checked), and the ring writer's assertion that a write-buffer
       entry is filled only under a retired tag: pass
   * - DR3
     - With ``axi_awready`` low and ``axi_wready`` high, a record's W is
       accepted and the record retires while its address has nowhere to
       wait.
     - high
     - A record retires only when both its AW and its W have been accepted.
       The AW fields wait in a 64-entry flop array, in record order.
     - backpressure (long AW stalls with the data channel open, alternating
       AW and W stalls): pass. The ordering model's ``retire_before_aw``
       variant is caught
   * - DR4
     - A stopped guest's ring is full and its device keeps faulting. If a
       dropped record kept its tag, 64 drops would hold every tag and the
       overflow clear that frees the ring could never enter. Misses on a key
       not yet inserted do the same.
     - high
     - Every packet retires through ``crd_``. A miss travels on from its bank
       as a killed slot, and a dropped record is done at its R3.
     - credits (200 misses then an insert, a full ring under continued
       records then overflow clear), overflow: pass
   * - DR5
     - A record for queue 5 and a sync for queue 5 in the next cycle. The
       sync reads the per-ID count before the record's write is counted, and
       completes before the record's response.
     - high
     - The per-ID count advances at R3, and a sync or MSI takes its deficit
       from that count at its own R3, after the record ahead of it.
     - sync (record then sync in the next cycle with the response held):
       pass. The pipeline model's ``capture_before_r3`` variant is caught
   * - DR6
     - Responses for one ID are held back while AW and W keep flowing. After
       2^w writes a captured count aliases and a sync completes early.
     - medium
     - AW issue is held while 64 writes await their response. The counts are
       9 bits wide and each entry latches its ready bit (second review, case
       4).
     - sync (responses held past the cap of 64 writes, and case 4 below),
       assertions on the write cap and on the 144-write window of every
       count and deficit: pass
   * - DR7
     - After a reset in mid-traffic, a response owed from before the reset
       arrives after the init sweep and completes a new sync early, or an AW
       accepted without its W pairs with the first W after the reset.
     - medium
     - The AXI slave is reset by the same ``rst_n``. The interface note and
       the specification say so, and the testbench resets its slave with the
       block.
     - reset (reset in mid-traffic with AW, W and B outstanding, the ports
       sampled two edges into each reset): pass
   * - DR8
     - A separate timer scan reads the state of queue 9 while a record for
       queue 9 is between R1 and R3, clears the count, and the record's
       increment is lost, so no interrupt follows. At one record a cycle the
       read port is never free for such a scan anyway.
     - high
     - A scan token takes one ingress slot every 256 cycles and goes through
       R1 to R3 with the record forwarding. A timer MSI takes its address
       from the token's own ring table read.
     - msi (timer MSI of one queue while other queues run at full rate): pass.
       The pipeline model checks tokens against in-order execution
   * - DR9
     - A 430 x 215 um die with a 25 um spine gives 95 um rows. The 84 um SRAM
       then leaves an 11 um row strip, below the 14 um that taps need.
     - high
     - Rows of at least 98 um, or an SRAM spanning the whole bank height.
       Both partitions are 98.01 um tall (Kettledrum-VEQ floorplan, section
       Sizes).
     - ``scripts/check_floorplan.tcl`` on the bank's placed database, and the
       tap rule of ``signoff run --early`` on the placed bank and ring
       writer: pass in the CI run on the working tree (run record CI test
       command: first timed runs)
   * - DR10
     - With the return merge in one place, the dispatch bus, two unmerged
       return buses and the response return all pass east of banks 0 and 3,
       about 975 wires against about 910 tracks on M4 and M6 of a 25 um spine.
     - high
     - The valid-gated OR is spread along the spine with one gate for each
       join and bit, and the dispatch bus runs east once from the west strip
       without a station.
     - the top's global route on the placed partitions: no overflow, and 712,
       615 and 527 nets at the cuts east of bank 0, east of bank 1 and over
       the ring writer (run Top placement on the placed partitions). The
       first placement, with a mid-spine station and the partition pins
       where the partition flow had moved them, had 1,265 nets east of
       bank 0 and 159,050 overflows
   * - DR11
     - MSI writes and the timer scan were left out of the throughput budget.
       4,096 records over 256 queues with a threshold of 16 give 256 MSI
       beats, so the rate falls to about 4,096 / 4,352 = 0.94.
     - high
     - The scan token takes one slot in 256, and the workload keeps MSIs to
       one in 256 records, which ride in those bubbles. About 0.996 is
       expected.
     - workload: ``records_per_cycle`` 0.9961
   * - DR12
     - A flop on ``axi_wready`` tells the master of a handshake a cycle late,
       so each beat is held for two cycles and the rate halves.
     - medium
     - ``axi_awready``, ``axi_wready``, ``rsp_ready`` and ``sync_ready``
       drive the enable of a small output skid directly, within 581 to 641
       ps.
     - workload: ``records_per_cycle`` 0.9961. The port budgets are not met
       yet: after the first top clock tree the top reads -61.1 ps of setup
       at SS on the AXI ready inputs (run Top clock tree on the partitions'
       clock trees), and sign-off timing of the top has not run
   * - DR13
     - The drawing put the ring writer from 0.6 W to the east edge, which runs
       into the sensor keep-out and leaves it at 35% utilization.
     - medium
     - The ring writer's west edge sits on the keep-out's east edge, at 54%,
       with a strip of top logic to the east edge for the AXI and sync port
       buffers.
     - the floorplan check of the top (sensor centre, keep-out, partition
       places, pin sides): pass on the placement of run Top placement on the
       placed partitions. In the later CI run on the working tree it fails
       on the keep-out, with 12 M4 route guides of the sensor's ``code``
       nets inside the ring, and passes its other 45 items

Second review
-------------

A second reading of the plan against the statement of work raised five more
cases. The specification answers each, and the RTL carries every answer. The
cover names the testbench run that makes the case, and each passed in the
run at commit 2260834.

.. list-table::
   :header-rows: 1
   :widths: 5 37 33 25

   * - Case
     - Failing case
     - Outcome as built
     - Cover
   * - 1
     - The 16 AXI IDs are shared by all queues, so a response cannot be told
       from an MSI's. Record A raises an MSI, A's response arrives, record B
       passes R3 and sync S captures. If the MSI did not count itself, its AW
       could go ahead of B's and its response would complete S before B has
       one.
     - Fixed in the RTL. An MSI raised at R3 takes its deficit and then adds
       one for itself to its ID's pending count in the same R3, so S waits
       for the MSI's response and B's. An assertion checks that a waiting
       MSI's own write stays counted beyond its deficit.
     - sync (an MSI answered while the next record's AW is held, then a
       sync of the queue, which must not complete). The ordering model's
       ``msi_not_counted`` variant is caught
   * - 2
     - Every queue interrupts on each record and responses are withheld, so
       up to about 128 MSIs wait for their records' responses. Without a
       table of stated depth they are lost and a guest is never interrupted.
     - Fixed in the RTL. The MSI table has 16 entries. When it is full at R3
       the queue keeps its count and timer, and the next record written to
       it or its next token visit raises the MSI, so a queue with the timer
       off is still interrupted. An assertion checks that a full table
       leaves the count due. The ordering model lets a token raise a due
       queue as well. The pipeline model, with a timer limit of 1, does not
       tell the deferred count from the timer.
     - msi (48 queues with threshold 1 interrupting on each record while
       responses are held, then released, and the bench fails a queue whose
       deferred MSI its token visit does not raise)
   * - 3
     - With two queues in one state word, records for queues 0, 8 and 1 in
       consecutive cycles make R1 read the word that R3 writes, and queue 1
       takes the SRAM's read data. A two-port SRAM does not promise that read,
       while the behavioural model returns the old word, so simulation passes
       and silicon can write to the wrong address.
     - Fixed in the RTL. One queue per 64-bit word, ``queue[0]`` selecting
       the register file. A packet takes the whole word of the nearest
       earlier write to its queue, from R3 or from the word written at the
       edge before, and never the read data of a word in flight. Assertions
       check both selects.
     - config (records for queues 0, 8 and 1 in consecutive cycles, then in
       turn). The pipeline model's ``forward_producer_only`` and
       ``no_r3_to_r1`` variants are caught
   * - 4
     - The 64-write cap acts at AW issue but the counts advance at R3. With
       responses withheld, 64 writes issue, 63 more records pass R3 and a
       sync takes a capture 127 ahead of the responses. A 7-bit count reads
       that as -1 and completes the sync at once.
     - Fixed in the RTL. Counts and deficits of 9 bits cover the 144 writes
       that can be past R3 without a response, each entry latches its ready
       bit, and assertions check the 144-write window. The ordering model
       runs with 4-bit counts at its own scale, where its ``narrow_counts``
       variant shows the same failure.
     - sync (64 writes of queue 0 unanswered, 63 more records and a sync,
       then the responses released with three idle cycles after each)
   * - 5
     - Both ways of a set are valid and the stash is full. An insert of key K
       fails without a response, and neither the entry nor the counters can
       be read, so every record for K is dropped unseen.
     - Fixed in the RTL. Every configuration packet has one response, counted
       in the limit of eight. An insert with no room returns status 2 and
       raises the insert-failure count, and the bank puts its entry reads and
       counters into the response word.
     - table (both ways and all 32 stash entries of one set in every bank,
       then one more insert: status 2, the insert-failure count by a bank
       counter read, and an entry read of every key)

Notes below the threshold
-------------------------

* The 250 ps and 280 ps insertion-delay split leaves about 3.5 ps of the
  560 ps cap once derated. The first top clock tree on the partitions' trees
  misses both limits, with 884.3 ps of insertion delay and 361.3 ps of skew
  in the flat measurement, and reaches bank 0's clock pin at 435 ps where
  280 ps were planned (run Top clock tree on the partitions' clock trees).
  Sign-off's clock latency and flat timing judge the result once a trunk of
  the top's own is built.
* Every SRAM input needs about 25 ps of extra hold delay at FF. The
  partition clock-tree runs added 2,437 hold buffers in the bank and 2,446
  in the ring writer, and their global routes 531 and 1,076 more (rows
  ``veq_bank_cts``, ``veq_ring_cts``, ``veq_bank_grt`` and ``veq_ring_grt``
  of the run table). The outlines were sized from placement, before these.
* The dispatch bus has no station since commit 1341d31. Its latest arrival,
  at bank 2, was 575 ps in the run Top placement on the placed partitions and
  665 ps, 15 ps over the 650 ps budget, in the later placement of the
  floorplan note (section Spine), which leaves the last 15 ps to the top's
  repair.
* The ordering model checks a weaker MSI rule than the RTL provides (every
  earlier record of the ID, and MSIs of one ID in raise order). The wait for
  an earlier MSI's own response comes from the RTL's per-ID fence and is
  checked by the testbench only (Kettledrum-VEQ specification, section Syncs
  and MSIs).
* A sensor read just after a strobe returns the previous conversion. The
  interface note (Sensor) states that a read returns the last captured code
  and that software tells a new code by the capture count. The config run
  covers it.
