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
       the count and timer are not cleared, and the next record written to
       the queue or its next token visit raises the MSI, whether the count or
       the timer was due, so a queue with the timer off is still interrupted. An assertion checks that a full table
       leaves the count due. The ordering model lets a token raise a due
       queue as well. The pipeline model, with a timer limit of 1, does not
       tell the deferred count from the timer.
     - msi (48 queues with threshold 1 interrupting on each record while
       responses are held, then released, and the bench fails a queue whose
       deferred MSI its token visit does not raise); deferred_timer (a timer
       MSI deferred at its visit, raised by the next record)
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

Clock plan review
-----------------

The clock plan (Kettledrum-VEQ specification, section Clocking, and Clock
distribution) was worked through at SS and FF and in both modes. Figures
called model figures come from a stand-alone OpenSTA model of the planned
stages, not from the design's databases: ASAP7 LVT cells at SS and FF, the
platform's M5 resistance and capacitance per micron, branches of 125.3 um to
banks 0, 2 and 3, three BUFx2 trims in front of bank 1's tap, six BUFx12f
levels in each partition, and a top group made of its group path, BUFx2 trims
and two tree levels. They are estimates. The fixes below are proposed and are
not yet in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - CK1
     - The bank's trims raise its mean insertion delay by about 40 ps and its
       latest by 11 ps (Clock distribution, section Partition trees), while
       sections Matched taps and Budget still carry the untrimmed bank (mean
       243.7 ps, latest 290.6 ps). The bank pins already arrive as early as
       the trunk allows (224.4 to 230.3 ps), so the partitions' flat mean
       moves from 472.4 to about 512 ps. With the means read again, the top's
       target moves from 479.0 to 519.0 ps and its latest register from 498.4
       to 538.4 ps, over the 535 ps budget. The ring writer, if its table
       figures stand, is tapped at 241.4 ps against 206 ps and its latest flop
       reaches 556.1 ps. That leaves 3.9 ps of the 560 ps limit where the
       budget keeps 25 ps, and the bank's own line reads 301.6 ps against
       295 ps. With the typed-in means (section Open items) the top's
       registers stay at 469.3 to 498.4 ps and launch 14 to 43 ps before the
       banks' mean, more than the 30 ps minimum of the ``dsp_`` and ``rst_n``
       budgets. The window did not call for the trims, since the untrimmed
       bank's flops lie from 32.5 ps before to 46.8 ps after its mean, inside
       55.5 ps.
     - high
     - Trim the bank's leaf nets towards its mean, and only where a port-path
       register lies outside the window, so that the mean stays where the
       taps were matched. Trims up to the latest leaf also lift the SRAM
       buffers, which adds to the hold delay that every SRAM input already
       needs at FF. If the trims stay, the budget tables are derived again
       from the trimmed means, the trunk reads the means from the partitions'
       databases and the top is balanced again.
     - The trims now stop 35 ps below the latest leaf, which keeps the bank's
       mean near the untrimmed one (Clock distribution, Partition trees).
       ``make top-clock-latency`` on the routed design covers it
   * - CK2
     - Taps and trims are matched at SS only, on the premise that an LVT
       trunk and LVT trees follow each other across corners. That holds
       between cells but not between wire and cells. In the model a BUFx2
       trim falls from 18.3 ps at SS to 9.4 ps at FF and a BUFx12f level from
       23 to 13 ps, while the 125.3 um branch stage keeps 0.72 of its SS
       delay. Bank 1's pin goes from 4.3 ps after bank 0's at SS to 15.3 ps
       before it at FF. A top group with 83 um of group path and seven trims
       goes from 1.1 to 19.2 ps before bank 0's flops, and a group like the
       dispatch register's (195 um, four trims) from 4.3 ps after to 5.1 ps
       before. The port budgets count from the mean and leave nothing for
       this. A ``dsp_`` bit made of the clock-to-output and one BUFx2,
       launched from the dispatch-like group, has +15.2 ps of hold slack at
       bank 0 at SS with 5% OCV and -11.2 ps at FF, against +5.8 ps at FF at
       bank 1, whose flops match bank 0's within 3 ps at SS. The top's hold
       was repaired at SS only, and FF is not measured flat.
     - medium
     - Balance at both corners. Bank 1's branch gets its delay as wire of the
       branches' layer and length instead of BUFx2, and the top's trims are
       chosen against the FF offset as well as the SS one. The flat design is
       measured at FF, the worst top-to-partition offset there comes off the
       30 ps minimum of ``dsp_``, ``rst_n`` and ``ret_``, and hold is
       repaired at FF on the bank 0 and bank 3 branches of the dispatch nets.
       A pad at the shared dispatch driver does not serve, because one BUFx2
       gives 9.4 ps at FF but 18.3 ps at SS, which takes bank 2's 638 ps
       arrival over its 650 ps budget.
     - open. Flat timing at FF on the routed top would cover it
   * - CK3
     - The top's shift constraints hold ``scan_en`` at 1 on the port. OpenSTA
       passes no clock through an ICG whose SE is a constant 1, as the
       partitions' shift constraints note, and they hold SE at 1 on the scan
       flops only. Worked in OpenSTA with ICGx1 and SDFHx1 at FF on a chain
       of a free flop, a gated flop and a free flop: with ``scan_en`` at 1 on
       the port no path reaches the SI pin of the gated flop or of the flop
       after it, and with SE held on the flops both are checked (+22.3 ps of
       hold slack). In the top's ``shift`` mode every register behind its 14
       clock gates is therefore unclocked, and the gates' SE is timed in
       neither mode. The chain hops keep a hold check in ``func``, because the
       SI checks of SDFHx1 do not depend on SE, so what is lost is the shift
       report of those registers and the SE check.
     - medium
     - Constrain the top's ``shift`` mode as the partitions' is constrained,
       with case 1 on the SE pins of the SDFH cells and on ``test_mode`` and
       ``scan_en`` left free, so that the gates' SE is timed as a gating
       check.
     - open. A shift-mode timing run of the top that counts unclocked
       registers would cover it
   * - CK4
     - The plan distributes ``clk`` but has nothing for ``sns_ref_clk``,
       whose port is on the west edge (Kettledrum-VEQ floorplan, section Port
       pins), about 300 um of wire from the sensor's ``ref_clk`` pin. Driven
       as the constraints drive it (BUFx2) and with no buffer, the pin sees
       660 ps of slew at SS and the port 473 ps, against the 320 ps limit of
       the ASAP7 libraries (OpenSTA, the platform's M4 resistance and
       capacitance).
     - low
     - A BUFx24 beside the port and one repeater halfway, found by query like
       the ``clk`` root, entering the keep-out on M5 or above. The crossing is
       bounded without clock latency, so the ``ref_clk`` latency needs no
       balance.
     - The top's tree step buffers the wire (``repair_clock_nets`` at
       130 um, ``flow/veq_top/cts.tcl``); the electrical check of the top's
       sign-off run covers it
   * - CK5
     - The specification splits the 560 ps as 250 ps inside a partition and
       280 ps in the top, 530 ps before the derate and 556.5 ps after it.
       Clock distribution (section Budget) gives 295 ps in the bank and
       320 ps in the ring writer, with 240 ps and 206 ps to their pins, all
       derated, for 535 ps. The measured trees of 290.6 and 314.7 ps exceed
       the specification's derated partition share of 262.5 ps by 28 and
       52 ps, and its 3.5 ps of margin is not the note's 25 ps.
     - low
     - State one derated split per partition type in the specification and
       derive the note's budget table from it.
     - ``make top-clock-latency`` checks the total only. The split is open

Several cases held. The code capture comes two to four ``clk`` periods after
the toggle reaches the first synchronizer stage (four when that stage resolves
late), so the code, bounded to 1,111 ps, has settled with about a period to
spare and is still held within its 10 ns. The sensor's 90 ps setup leaves most
of the period. Its 25 ps hold and 8 ps uncertainty are about the 25 ps
clock-to-output of an SDFHx1 at FF on the same group, which hold repair pads.
An ICGx1 makes an enable due about 92 ps ahead of its gated flops at SS (42 ps
of setup, 25 ps to GCLK and 25 ps in one BUFx12f level), which still leaves
389 ps for ``ing_valid`` after its 600 ps and 339 ps for ``rrsp_`` after the
ring writer's 650 ps. The reset synchronizer's release is bounded to one cycle
and a two-flop synchronizer takes it in either cycle. The R0 and MX banks share
one view and their pins lie within 6 ps at SS. The partition budget note, the
flow scripts and the run records were not read for this review.
