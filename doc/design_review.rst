Kettledrum-VEQ design review
============================

The plan was reviewed against the statement of work before any design work,
by working concrete cases through it: ordinary operation, limits and errors,
and the budgets. Each finding below was shown with a failing case and then
fixed in the plan. The specification (Kettledrum-VEQ specification) holds the
plan as fixed.

The cover column names the testbench run (``+test=NAME``), assertion or flow
check that must show each case. None of them has run yet, because the RTL and
the testbench are still being written. The run table in ``runs/`` will record
their results.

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
     - table, config, sync (17 syncs back to back), backpressure (reads with
       ``rsp_ready`` low)
   * - DR2
     - With ``axi_wready`` low, record A holds tag 0 in the write buffer while
       63 later misses and reads finish. If tags were freed as packets finish,
       a new record would get tag 0 and overwrite A's data.
     - high
     - Tags retire strictly in order through a done mask and a retirement
       pointer in the ring writer. A credit returns only as the pointer
       advances.
     - backpressure (every record's data checked), and an assertion that no live
       write-buffer entry is written
   * - DR3
     - With ``axi_awready`` low and ``axi_wready`` high, a record's W is
       accepted and the record retires while its address has nowhere to
       wait.
     - high
     - A record retires only when both its AW and its W have been accepted.
       The AW fields wait in a 64-entry flop array indexed by tag.
     - backpressure (long AW stalls, alternating AW and W stalls)
   * - DR4
     - A stopped guest's ring is full and its device keeps faulting. If a
       dropped record kept its tag, 64 drops would hold every tag and the
       overflow clear that frees the ring could never enter. Misses on a key
       not yet inserted do the same.
     - high
     - Every packet retires through ``crd_``. A miss travels on from its bank
       as a killed slot, and a dropped record is done at its R3.
     - overflow (full ring under continued records, then overflow clear),
       table (200 misses, then an insert)
   * - DR5
     - A record for queue 5 and a sync for queue 5 in the next cycle. The
       sync reads the per-ID count before the record's write is counted, and
       completes before the record's response.
     - high
     - The issued count advances at R3, and a sync or MSI takes its capture
       at its own R3 with forwarding.
     - sync (record then sync with a late response) and the ordering model
       (model note)
   * - DR6
     - Responses for one ID are held back while AW and W keep flowing. After
       2^w writes a captured count aliases and a sync completes early.
     - medium
     - AW issue is held while 64 writes await their response. The counts are
       9 bits wide and each entry latches its ready bit (second review, case
       4).
     - sync (responses withheld past the cap), credits
   * - DR7
     - After a reset in mid-traffic, a response owed from before the reset
       arrives after the init sweep and completes a new sync early, or an AW
       accepted without its W pairs with the first W after the reset.
     - medium
     - The AXI slave is reset by the same ``rst_n``. The interface note and
       the specification say so, and the testbench resets its slave with the
       block.
     - reset
   * - DR8
     - A separate timer scan reads the state of queue 9 while a record for
       queue 9 is between R1 and R3, clears the count, and the record's
       increment is lost, so no interrupt follows. At one record a cycle the
       read port is never free for such a scan anyway.
     - high
     - A scan token takes one ingress slot every 256 cycles and goes through
       R1 to R3 with the record forwarding. A timer MSI takes its address
       from the token's own ring table read.
     - msi (timer MSI under full load) and the ring writer pipeline model (model
       note)
   * - DR9
     - A 430 x 215 um die with a 25 um spine gives 95 um rows. The 84 um SRAM
       then leaves an 11 um row strip, below the 14 um that taps need.
     - high
     - Rows of at least 98 um, or an SRAM spanning the whole bank height. The
       first-cut outline is 442 x 221 um.
     - the flow's floorplan check of row strips and the tap rule of ``signoff
       run --early`` on each placed partition
   * - DR10
     - With the return merge in one place, the dispatch bus, two unmerged
       return buses and the response return all pass east of banks 0 and 3,
       about 975 wires against about 910 tracks on M4 and M6 of a 25 um spine.
     - high
     - The valid-gated OR is spread along the spine, so no cross-section
       carries more than about 675 wires.
     - the top's global-route overflow and congestion map
   * - DR11
     - MSI writes and the timer scan were left out of the throughput budget.
       4,096 records over 256 queues with a threshold of 16 give 256 MSI
       beats, so the rate falls to about 4,096 / 4,352 = 0.94.
     - high
     - The scan token takes one slot in 256, and the workload keeps MSIs to
       one in 256 records, which ride in those bubbles. About 0.996 is
       expected.
     - workload (``records_per_cycle``)
   * - DR12
     - A flop on ``axi_wready`` tells the master of a handshake a cycle late,
       so each beat is held for two cycles and the rate halves.
     - medium
     - ``axi_awready``, ``axi_wready``, ``rsp_ready`` and ``sync_ready``
       drive the enable of a small output skid directly, within 581 to 641
       ps.
     - workload (``records_per_cycle``) and the port budgets at SS in sign-off
       timing
   * - DR13
     - The drawing put the ring writer from 0.6 W to the east edge, which runs
       into the sensor keep-out and leaves it at 35% utilization.
     - medium
     - The ring writer's west edge sits on the keep-out's east edge, at 54%,
       with a strip of top logic to the east edge for the AXI and sync port
       buffers.
     - the flow's floorplan check (sensor centre, keep-out, partition places,
       pin sides)

Second review
-------------

A second reading of the plan against the statement of work raised five more
cases. Nothing was run for them. The plan in the specification answers each.
The bank and the ring writer pipeline, as first written, carry cases 3 and 5.
The per-ID counts and the MSI table of cases 1, 2 and 4 are not written yet.

.. list-table::
   :header-rows: 1
   :widths: 5 37 33 25

   * - Case
     - Failing case
     - Outcome for the plan
     - Cover
   * - 1
     - The 16 AXI IDs are shared by all queues, so a response cannot be told
       from an MSI's. Record A raises an MSI, A's response arrives, record B
       passes R3 and sync S captures. If the MSI did not count itself, its AW
       could go ahead of B's and its response would complete S before B has
       one.
     - Handled. Each MSI advances the issued count of its ID at its own R3,
       right after its capture, so S waits for the MSI's response and B's.
     - msi (this sequence, with the slave answering the MSI at once and
       holding B's response) and the ordering model (model note)
   * - 2
     - Every queue interrupts on each record and responses are withheld, so
       up to about 128 MSIs wait for their records' responses. Without a
       table of stated depth they are lost and a guest is never interrupted.
     - Handled in the plan. The MSI table has 16 entries. When it is full at R3 the
       queue keeps its count and timer, and its next record or token visit
       raises the MSI. The specification settles that a token visit also
       raises a deferred count MSI, so a queue with the timer off is still
       interrupted. The ring writer pipeline as first written, and the
       ordering model, raise it only at the next record, and both must follow
       this rule. Until then the case is open.
     - msi (threshold 1 on every queue, records to a new queue each cycle,
       responses withheld and then released, and every MSI must arrive)
   * - 3
     - With two queues in one state word, records for queues 0, 8 and 1 in
       consecutive cycles make R1 read the word that R3 writes, and queue 1
       takes the SRAM's read data. A two-port SRAM does not promise that read,
       while the behavioural model returns the old word, so simulation passes
       and silicon can write to the wrong address.
     - Handled. One queue per 64-bit word, ``queue[0]`` selecting the macro.
       A read of the word being written is always replaced by the forwarded
       whole word.
     - assertion in the ring writer that such a read selects the forwarded
       word, and ordering (queues 0, 8 and 1 in consecutive cycles)
   * - 4
     - The 64-write cap acts at AW issue but the counts advance at R3. With
       responses withheld, 64 writes issue, 63 more records pass R3 and a
       sync takes a capture 127 ahead of the responses. A 7-bit count reads
       that as -1 and completes the sync at once.
     - Handled. Counts of 9 bits cover the 144 writes that can be past R3
       without a response, and each entry latches its ready bit. The ordering
       model runs with 4-bit counts and cannot show this case.
     - sync (this sequence, responses then released one at a time)
   * - 5
     - Both ways of a set are valid and the stash is full. An insert of key K
       fails without a response, and neither the entry nor the counters can
       be read, so every record for K is dropped unseen.
     - Handled. Every configuration packet has one response, counted in the
       limit of eight. An insert returns status 2 when there is no room, and
       the bank puts its entry reads and counters into the response word.
     - table (status 2, the insert-failure count by a bank counter read, an
       entry read of K with status 1)

Notes below the threshold
-------------------------

* The 250 ps and 280 ps insertion-delay split leaves about 3.5 ps of the
  560 ps cap once derated. The partition trees are built to a target and
  measured at trial placement, and sign-off's clock latency and flat timing
  judge the result.
* Every SRAM input needs about 25 ps of extra hold delay at FF, a few thousand
  delay cells that the cell estimates leave out. Hold at FF in sign-off timing
  covers it, and the outline must be sized from a cell count taken after hold
  repair.
* A sensor read just after a strobe returns the previous conversion. The
  interface note (Sensor) states that a read returns the last captured code
  and that software tells a new code by the capture count. The config run
  covers it.
