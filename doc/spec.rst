Kettledrum-VEQ specification
============================

Kettledrum-VEQ is the virtual event-queue injector of a server IOMMU. It takes
fault and page-request records from the translation units, finds the guest
that owns each record's host stream ID and PASID, rewrites the record with the
guest's identifiers and appends it to that guest's event ring in memory over
an AXI4 write master. It also carries the hypervisor's configuration packets
and the guests' sync markers, and it hosts the power team's droop and thermal
sensor. One instance serves one root-complex group. It is built in ASAP7 for
``clk`` at 900 MHz.

The block is a top (``veq_top``) with four copies of one hardened lookup bank
(``veq_bank``), one hardened ring writer (``veq_ring``) and the sensor macro
(``droop_sensor``). What is seen at the ports is specified in the interface
note (Kettledrum-VEQ interface). This note describes the design as built in
``rtl/``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ingress
     - top
     - ingress register at the west pins, two-entry skid, packet kind decode,
       key hash, tag counter and credit limit, update hold, sync and response
       limits, scan token every 256 cycles
   * - dispatch
     - top
     - dispatch register at the east end of the west strip, which drives the
       banks directly, a ``dsp_valid`` for each bank
   * - return merge
     - top
     - valid-gated OR along the spine and one return station near the ring
       writer
   * - response
     - top
     - arrival register and eight-entry response FIFO behind ``rrsp_``,
       ``rsp_`` output register opened by ``rsp_ready``
   * - sensor interface
     - top
     - enable and trim registers, read strobe, synchronizer on the code
       toggle, code capture and capture count, sensor responses
   * - reset and test
     - top
     - reset synchronizer with test-mode bypass, registered reset tree, scan
       port hookup
   * - lookup bank (x4)
     - ``veq_bank``
     - two ways of 256 sets in two 256x128 SRAMs, stash of ``STASH_DEPTH``
       (32) flop entries, payload buffer of four 64x64 register files
       indexed by tag, lookup and rewrite, insert, delete, entry read and
       write, parity check, miss, parity and insert-failure counts, init
       sweep
   * - ring writer
     - ``veq_ring``
     - ring table (256x128), queue state (two 128x64), R1 to R3 pipeline with
       same-queue forwarding, full check and overflow, coalescing by count and
       timer, sync and MSI tables, per-ID write counts and MSI fence, write
       buffer (four 64x64), record order queue and AW field array, in-order
       retirement and credit return, AXI4 write master, configuration
       responses, init sweep

The sensor is a black box from the power team. Its views in ``views/`` were
written from the statement of work.

Data flow
---------

Every accepted packet takes the same path and the same number of cycles,
whatever its kind and whichever bank it visits.

#. The top registers the packet at the west pins. It moves into the dispatch
   register when no hold applies, or waits in the skid. On the way it is
   classified, its key is hashed to a bank and a set, and it takes the next
   tag.
#. The dispatch register drives the dispatch bus east along the spine to the
   four banks. Only the selected bank's ``dsp_valid`` is set.
#. The bank reads both ways of the set and compares the stash, parks the
   256-bit body in its payload register files at the tag, and on a hit
   rewrites the record. Packets that are not records pass through unchanged,
   apart from the response word of a bank operation.
#. All banks have the same latency and at most one packet enters per cycle,
   so at most one bank drives its return bus in a cycle. The merge is a plain
   OR.
#. The ring writer reads the queue's ring table word and state word, checks
   for a full ring, computes the address, writes the state back and hands the
   record to the AXI write master. It also answers configuration reads, tracks
   syncs and raises MSIs.

There is no reorder buffer and nothing inside the pipeline stalls. Flow control
is by tags and counts at the skid, described under `Credits and tags`_.

Pipeline and latency
--------------------

Cycle 0 is the cycle in which ``ing_valid`` and ``ing_ready`` are both high.
The table gives, for each cycle, the registers that the packet is loaded into
at the end of it and the logic that works on it on the way, with the skid
empty and no hold. Every row is read from the RTL. A stage added later is
entered here with the path that required it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Where
     - Work in the cycle
   * - 0
     - ingress register
     - top, west pins
     - none, since the input budget leaves no time for logic
   * - 1
     - dispatch register
     - top, west strip
     - acceptance, skid bypass, kind decode, hold and limit checks, key hash,
       tag, bank valids, sensor operations
   * - 2
     - bank input register
     - bank
     - none, the ``dsp_`` wires along the spine
   * - 3
     - bank stage 1
     - bank
     - operation decode, set address to both way SRAMs, body into the payload
       register files, stash compare
   * - 4
     - bank stage 2
     - bank
     - way SRAM read (240 ps), key compare, parity check, hit select
   * - 5
     - bank stage 3
     - bank
     - record outcome, insert placement, counts, response word, payload read
       address
   * - 6
     - bank output register
     - bank
     - payload read, record rewrite, response word into ``ret_data``, way and
       stash writes of an update
   * - 7
     - return station
     - top, spine
     - valid-gated OR of the four return buses
   * - 8
     - ring writer input register
     - ring writer
     - none
   * - 9
     - R1
     - ring writer
     - decode, ring table and queue state read addresses, forward select,
       record body into the write buffer, ring table write of a ring setup
   * - 10
     - R2
     - ring writer
     - SRAM read, forwarding of the whole state word, full check, ring
       offset, count and timer update, MSI decision, response word
   * - 11
     - R3
     - ring writer
     - address add, state write-back, MSI raise if the table has room, per-ID
       counts, sync and MSI table entries, AW array and order queue writes,
       retirement of packets that write nothing, response register
   * - 12
     - AW output register, W fetch register
     - ring writer
     - AW beat from the AW array, write buffer read for the W beat
   * - 13
     - W output register
     - ring writer
     - ``axi_awvalid`` is high, write buffer data into the W beat
   * - 14
     - 
     - port
     - ``axi_wvalid`` is high

The latency from acceptance to ``axi_awvalid`` is therefore 13 cycles against
the limit of 16: two cycles in the top before the banks, five in the bank
from ``dsp_valid`` to ``ret_valid``, one in the return station and five in the
ring writer from ``ret_valid`` to ``axi_awvalid``. The record's W beat follows
one cycle after its AW, because the W path reads the write buffer first.

The dispatch bus has no station in the spine. The dispatch register in the
west strip drives ``dsp_`` of all four banks directly, and the top's flow
repairs those paths to a bound of 600 ps, inside the banks' budget (650 ps
in the first set, 680 ps in the second, doc/budgets.rst). The latest arrival,
at bank 2, was 575 ps on the global route of the run Top placement on the
placed partitions, 665 ps in a later placement with one round of repair on
the global route, 638 ps in the placement of the floorplan note, which
repairs in two rounds (Kettledrum-VEQ floorplan, section Spine), and 641.4 ps
on the routed top of release 1.0.
Taking the station out in commit 1341d31 saved one cycle.

The workload test of ``signoff run signoff/veq_top.toml --only bench`` gave
``latency_cycles`` 14 at commit 1341d31 and again at 2260834, against 15 with
the station. That figure is the largest of the test's 2,173 latency samples.
In the run at 2260834, 2,155 records took 13 cycles and 18 took 14. The 18
waited one cycle in the skid while a scan token took the dispatch slot. A run
of the same test with ``+trace`` shows the matching ingress gap every 256
cycles.

Partition ports
---------------

The top, the four banks and the ring writer talk over registered buses. Each
bus is driven from a register and captured into a register at its far end.
The return buses are merged on the way and captured by the return station.
Every partition also has ``clk``, ``rst_n`` (synchronous, already synchronized
and registered by the top), ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out``.

Dispatch bus, top to each bank (``dsp_valid`` per bank, the rest shared):

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``dsp_valid``
     - 1
     - packet for this bank
   * - ``dsp_kind``
     - 2
     - 0 record, 1 configuration, 2 sync, 3 scan token
   * - ``dsp_tag``
     - 6
     - sequence tag, which indexes the payload register files, the write buffer and the ring writer's retirement state
   * - ``dsp_key``
     - 40
     - key
   * - ``dsp_set``
     - 8
     - set, bits [9:2] of the key hash
   * - ``dsp_data``
     - 256
     - packet body; for a sensor operation the top has already put the response word in [127:64]

Between packets the dispatch register keeps the fields of the last packet, and
only ``dsp_valid`` tells a bank to take them.

Return bus, each bank to the ring writer through the return merge:

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``ret_valid``
     - 1
     - a packet leaves the bank
   * - ``ret_kind``
     - 2
     - as ``dsp_kind``
   * - ``ret_tag``
     - 6
     - as ``dsp_tag``
   * - ``ret_kill``
     - 1
     - the record missed or met a parity error and is dropped; it still retires
   * - ``ret_queue``
     - 8
     - guest queue of a record that hit
   * - ``ret_data``
     - 256
     - rewritten record, or the packet body; after a bank operation (0x01 to 0x05) the response word is in [127:64]

Every bank has the same fixed latency of five cycles from ``dsp_valid`` to
``ret_valid``, and at most one packet enters the banks in a cycle, so at most
one bank drives the return bus in a cycle. Outside ``ret_valid`` a bank
drives 0 on every ``ret_`` signal, so that the return merge is a plain OR.

Ring writer to top:

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``crd_valid``
     - 1
     - the oldest live tag retired
   * - ``crd_sync_done``
     - 1
     - a sync completion left on ``sync_``, freeing a sync slot
   * - ``rrsp_valid``
     - 1
     - a configuration response
   * - ``rrsp_data``
     - 64
     - the response word, 0 outside ``rrsp_valid``
   * - ``init_done``
     - 1
     - the ring writer's tables are cleared (the banks have their own)

The ring writer's ``axi_`` and ``sync_`` ports are the top's ports. The top
gates ``axi_awvalid``, ``axi_wvalid``, ``axi_bready`` and ``sync_valid`` with
the output of its reset synchronizer, so that they fall as soon as ``rst_n``
falls. The other signals pass with only buffers between.

Packets
-------

Ingress packets, configuration opcodes and the response word are defined in
the interface note (Kettledrum-VEQ interface, sections Ingress packets and
Event ring writes). Inside the block we add the following.

* Kind 3 on the ingress is accepted and discarded at the ingress register. It
  takes no tag.
* Kind 3 inside the block is the scan token. The top sends it to bank 0 with
  the queue index in ``dsp_data[7:0]``. The bank passes it through unchanged.
* Every packet other than a token goes to the bank that its key hash
  selects.
* Sensor control (0x20) and sensor read (0x21) are carried out by the top at
  the dispatch register. Sensor control loads the enable and trim registers,
  and sensor read pulses ``read_strobe`` for one cycle. The top puts the
  response word of both in ``dsp_data[127:64]``, and the bank passes them
  through.
* A bank operation (0x01 to 0x05) leaves the bank with its response word in
  ``ret_data[127:64]``.
* The ring writer returns ``ret_data[127:64]`` as the response of 0x01 to
  0x05, 0x20 and 0x21, and makes the response of every other opcode itself.
  An unknown opcode is answered by the ring writer with status 4.

Key hash
--------

The key hash folds the 40-bit key into ten bits with an XOR of its four
10-bit slices (``veq_pkg::key_hash``)::

   h = key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30]

Bits ``h[1:0]`` select the bank and ``h[9:2]`` the set. A record and the
configuration packets that manage its key therefore always meet in the same
bank. The hash costs two levels of XOR gates in the dispatch cycle.

Stored words
------------

Field positions are held in ``rtl/veq_pkg.sv``.

Table entry, one 128-bit word of a way SRAM:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - valid
   * - [40:1]
     - host key (stream ID and PASID)
   * - [52:41]
     - VM ID
   * - [72:53]
     - virtual stream ID
   * - [92:73]
     - virtual PASID
   * - [100:93]
     - guest queue
   * - [126:101]
     - 0 when written by an insert, ignored except by the parity check
   * - [127]
     - even parity over [126:0]

An all-zero word is a free way with good parity, which is what the init sweep
and a delete write. A stash entry holds the same fields without parity:
``{valid, key, VM, vsid, vpasid, queue}``.

Ring table word, one for each queue in the 256x128 SRAM:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [42:0]
     - ring base, address bits [47:5]
   * - [46:43]
     - log2 of the ring size in records (1 to 15)
   * - [92:47]
     - MSI address, bits [47:2]
   * - [124:93]
     - MSI data
   * - [125]
     - MSI enable
   * - [126]
     - ring enable
   * - [127]
     - 0

Queue state word, one queue a 64-bit word. Bit ``queue[0]`` selects one of
the two 128x64 register files and ``queue[7:1]`` the word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - producer index
   * - [31:16]
     - consumer index
   * - [32]
     - overflow
   * - [40:33]
     - count, records written since the last MSI (saturates at 255)
   * - [48:41]
     - count threshold, 0 turns count interrupts off
   * - [54:49]
     - timer, token visits with records pending (saturates at 63)
   * - [60:55]
     - timer limit, 0 turns timer interrupts off
   * - [63:61]
     - 0

Every write of a state word writes the whole word, so the bit write mask of
the register files is not used.

Credits and tags
----------------

Tags come from a 6-bit counter in the top, in order. A packet leaves the skid
only while fewer than 64 tags are live. The ring writer retires tags strictly
in tag order and pulses ``crd_valid`` once for each, at most one a cycle, and
the top then frees one tag. A tag is therefore never reissued while its last
packet still holds the entry at that tag in a payload buffer or the write
buffer, or its slot in the ring writer's order queue and AW array. Written
records take those slots in order at R3, so the AW stream reads its fields
with one select.

A packet is done at its R3, except a record that is written, which is done
once both its AW and its W have been accepted. A dropped record, a sync and a
token are all done at R3. The retirement pointer moves over done tags, one a
cycle.

The top also keeps two counts of its own.

.. list-table::
   :header-rows: 1

   * - Count
     - Up
     - Down
     - Holds in the skid
   * - syncs pending
     - a sync leaves the skid
     - ``crd_sync_done``
     - a sync while 16 are pending
   * - responses outstanding
     - a configuration packet leaves the skid
     - a response is accepted on ``rsp_``
     - a configuration packet while 8 are outstanding

The response FIFO has eight entries and ``rrsp_`` has no ready, so the FIFO
can never overflow and ``rsp_ready`` low never stalls the pipeline.

``ing_ready`` is registered. It is computed from the skid occupancy as if a
packet arrived in every cycle, so the skid always has room for the packets
accepted before a fall of ``ing_ready`` reaches the pin. It is low in reset
and until all five ``init_done`` inputs are high, which the top registers on
arrival. Every hold acts where packets leave the skid, never at the pin.

The top registers ``crd_valid``, ``crd_sync_done`` and its own response
handshake before it counts them, so a credit frees its tag one cycle late.
With a slave that takes every beat at once, a record that leaves the skid
in cycle 1 has its AW accepted in cycle 13 and its W in cycle 14, retires in
cycle 15, pulses ``crd_valid`` in cycle 16 and is counted by the top in cycle
17, so its tag can leave the skid again in cycle 18. The 64 tags therefore
keep full rate with a slave that holds each beat for up to about 47 cycles.

Update hold
-----------

An update is a packet that writes state that later packets read: ops 0x01,
0x02, 0x04, 0x10, 0x11, 0x12, 0x13 and 0x20. After an update leaves the skid
in cycle t, no packet and no scan token leaves it before cycle t + 12
(``UPDATE_HOLD``).

The pipeline runs in lockstep, so a packet that leaves the skid 12 cycles
after an update reaches each stage 12 cycles after it. Every unit therefore
keeps a local rule. An update's last state write must land no later than 11
cycles after the cycle in which that unit read the state for it.
The bank addresses its ways for an update in cycle 3 and writes them at the
end of cycle 6. The ring writer reads its state at R1 (cycle 9) and writes it
at R3 (cycle 11), and a ring setup writes the ring table at R1 in place of
the read. The hold therefore leaves at least eight cycles of margin for
stages added later.

Because of the hold the bank can read, modify and write its single-port way
SRAMs for an update without arbitration, and the ring writer can write its
ring table the same way. Assertions check the rule where it matters: the top
that nothing leaves the skid within 12 cycles of an update, the bank that no
way read meets an update's write and that no packet enters while an update is
in its stages, and the ring writer the same for its ring table.

Read operations (0x03, 0x05, 0x14, 0x15, 0x21) take no hold. They see every
earlier packet because each unit reads its counts and state at or after the
stage in which records change them. An update costs 11 empty slots, and the
throughput figure is only promised while no update is in flight.

Syncs and MSIs
--------------

AXI ``awid`` is ``queue[3:0]``, so writes of one ID complete in order but the
ID cannot tell which queue a response belongs to. The ring writer therefore
orders syncs and MSIs by counts kept for each of the 16 IDs. Write responses
are counted from a register on the B channel, one cycle after the handshake,
whatever ``bresp`` says.

.. list-table::
   :header-rows: 1

   * - Count
     - Bits
     - Up
     - Down
   * - ``pending[id]``
     - 9 (``WRITE_COUNT_BITS``)
     - at the R3 of a record that is written, and once more for an MSI
       raised at that R3
     - each write response of the ID
   * - ``awaiting[id]``
     - 7
     - each AW beat of the ID, record or MSI, counted one cycle late
     - each write response of the ID
   * - ``fence[id]``
     - 7
     - set to ``awaiting[id] + 1`` when an MSI of the ID issues
     - each write response of the ID, down to 0
   * - ``outstanding``
     - 7
     - each AW beat
     - each write response

``pending[id]`` counts the writes of the ID that have passed R3 and have no
response yet. A sync copies it at its own R3 into its table entry as a
deficit, and each later response of the ID takes one off. The R3 of the
record just ahead of the sync has already been counted, so the deficit covers
every earlier record of the ID. An MSI raised at R3, by a record or by a
token, takes ``pending[id]`` plus the record that raises it, and in the same
R3 ``pending[id]`` advances by the record and by one more for the MSI itself.
MSI responses are thus counted like records, and a later sync waits for the
MSI's response too. Without that, an MSI that overtakes a record's AW could
supply the response that the sync was waiting for. A response counted in the
cycle of the copy is taken off at once.

An entry latches its ready bit in the cycle after its deficit reaches 0. The
deficit is the architecture's ``capture - responses[id]`` taken modulo 512.
Responses advance by at most one a cycle, so the deficit reaches 0 exactly
when ``responses[id] - capture`` as a signed 9-bit number first becomes 0 or
positive, and the latch keeps the entry ready however far the responses run
on while it waits behind the head of its table. Nine bits are needed because
up to 144 writes of one ID can be past R3 without a response:

* 64 that have been issued and await their response (AW issue stops at 64),
* 64 records that hold tags and wait for AW issue,
* 16 MSIs waiting in the MSI table.

An 8-bit signed difference cannot hold -144. Assertions in the ring writer
check that no count or waiting deficit exceeds 144.

Records of an ID must be able to pass a waiting MSI (Protocol models of the
ring writer, section Findings), so their responses can bring a later MSI's
deficit to 0 while an earlier MSI of the ID still waits for its own response.
The fence closes that gap. When an MSI issues, the fence of its ID is set to
the writes of the ID still awaiting a response plus the MSI itself, and each
response of the ID counts it down. The head of the MSI table waits while the
fence of its ID is not 0. Responses of one ID return in AW order, so a fence
of 0 means that the earlier MSI has its response. The deficit and the fence
together give the interface's rule that an MSI is issued only after every
earlier write of its AXI ID, record or MSI, has its response.

.. list-table::
   :header-rows: 1

   * - Table
     - Entries
     - Entry
     - Leaves
   * - sync
     - 16, FIFO
     - queue, sequence, deficit, ready
     - in marker order, through the ``sync_`` output register and its skid
       entry, whose enables take ``sync_ready`` directly. ``crd_sync_done``
       pulses one cycle after each completion is accepted
   * - MSI
     - 16, FIFO
     - MSI address[47:2], MSI data, ID, deficit, ready
     - in raise order, when the head is ready and the fence of its ID is 0

The MSI at the head starts its AW and W beats in the same cycle. It goes only
when it is ready, the fence of its ID is 0, the record AW and W streams stand
at the same record (as many record AW beats issued as record W beats), both
output registers have room and fewer than 64 writes await their response. A
ready MSI goes ahead of the next record beat. Record AW issue is also held
while 64 writes await their response, and record W beats are not. Records
accepted after the packet that raised an MSI can be issued ahead of it, and
the order of MSIs against sync completions is free.

The ordering model (Protocol models of the ring writer) holds the fence and
checks the full rule: every earlier write of the ID, record or MSI, has its
response when an MSI issues. It runs once with two queues on two AXI IDs and
once with two queues on one ID. The testbench checks the same rule on every
MSI that it sees, and its ordering run makes the case with two queues of
every ID interrupting on each record while that ID's responses are held.

The MSI table has room for 16. If it is full at R3, no MSI is raised and the
count and timer are not cleared. The next record written to that
queue, or its next token visit, raises it. No MSI is lost and R3 never
stalls.

Coalescing
----------

At the R3 of a record that will be written, the queue's count becomes
``min(count + 1, 255)``. If MSI is enabled, the threshold is not 0, the count
has reached the threshold and the MSI table has room, an MSI is raised and
the count and timer return to 0. The record also raises the MSI when MSI is
enabled, the limit is not 0 and the timer has already reached the limit, which
happens after a timer MSI was deferred or after a coalescing setup lowered the
limit.

The top sends a scan token every 256 cycles (``TOKEN_INTERVAL``) in place of a
packet from the skid. Tokens carry queue indices 0 to 255 in turn, and the
visits start from reset with queue 0. The interval counter starts when the
top's own reset is released, and the first token waits for the five
``init_done``. It is loaded into the dispatch register at the edge at which
``ing_ready`` rises, 261 cycles after the release of ``rst_n``, so it goes
ahead of every packet. The token for queue n of the first round (n from 1 to
255) is loaded 260 + 256 n cycles after the release, unless the update hold
or the tag limit delays it.

At the token's R3, if the queue's count is not 0, the timer becomes
``min(timer + 1, 63)``. If MSI is enabled, the limit is not 0, the timer has
reached the limit and the MSI table has room, an MSI is raised with the
address and data of the token's own ring table read, and the count and timer
return to 0. The token goes through R1 to R3 with the same forwarding as a
record, so it never loses a record's count.

A count MSI that was deferred because the MSI table was full must not wait
for another record, which may never come. A token visit therefore also raises
the MSI when MSI is enabled, the threshold is not 0, the count has reached it
and the table has room. Either condition raises one MSI, and both the count
and the timer return to 0. A deferred MSI is thus raised by the next record
written to the queue or by its next token visit, whichever reaches R3 first.
A dropped record raises nothing.

Under full load each queue is visited every 256 x 256 = 65,536 cycles
(72.8 us). The first visit after a record's R3 comes at most 65,536 cycles
later, so with a limit of L the MSI is raised at most L x 65,536 cycles after
that R3 and at least (L - 1) x 65,536 cycles after it.

The token interval counter runs freely. A due token goes ahead of the skid
head and waits only for the update hold and the tag limit, so an update delays
a visit by at most 11 cycles without moving the later ones. Adding 11 cycles
from acceptance to R3, 11 for an update hold and three from R3 to the AXI port
(the MSI table entry, its ready bit and the AW output register), a timer MSI
reaches ``axi_awvalid`` at most L x 65,536 + 25 cycles after the first record
that it covers was accepted. At L = 63 that is 4,128,793 cycles
(4.59 ms). The interface note allows L x 65,536 + 32. The bound assumes that
the MSI table has room, that the slave answers the covered records and
accepts the MSI, and that the tag limit holds no token past the next one. A
token held that long merges with the next, and the visits of every queue move
later by the length of the stall.

Tokens take one slot in 256, so the rate is at most 255/256 = 0.996 records a
cycle. The MSI beats use the same bubbles, so a workload with at most one MSI
for 256 records loses no more.

Drops and errors
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Where
     - Outcome
   * - key misses in both ways and the stash
     - bank
     - ``ret_kill``, miss count (24 bits) rises
   * - parity error in either way of the set
     - bank
     - ``ret_kill``, parity count (12 bits) rises, even if the other way or
       the stash hits, and the miss count does not
   * - insert with no free way and a full stash
     - bank
     - status 2, insert-failure count (12 bits) rises, table unchanged
   * - ring disabled
     - ring writer
     - dropped, disabled-ring count (16 bits) rises, no overflow
   * - ring full, (prod - cons) mod 2^16 at least 2^log2size
     - ring writer
     - dropped, overflow set until 0x13, full-ring count (16 bits) rises
   * - ``bresp`` not 0
     - ring writer
     - error count (16 bits) rises, the response counts as any other

Every count saturates. A dropped record retires at its R3 and does not advance
``issued``. A way whose valid bit is 0 or whose parity fails is free for an
insert.

An entry write can leave one key in more than one place. A lookup then takes
way 0 first, then way 1, then the stash, an insert replaces the first copy in
that order, and a delete clears every copy.

Reset and initialization
------------------------

There are two clock domains and only ``clk`` has a reset. ``rst_n`` is
asserted asynchronously and released through a two-flop synchronizer in the
top. The synchronized reset reaches the top's logic and each partition as a
synchronous ``rst_n`` through one register for each destination, placed next
to it. Every register is therefore reset at the second ``clk`` edge after
``rst_n`` falls. ``rst_n`` must stay low for at least 8 ``clk`` cycles with
``clk`` running. No other flop has an asynchronous reset, because no ASAP7
scan flop has one.

The reset registers have no reset of their own. At power-up they can read as
released until the first ``clk`` edge with ``rst_n`` low, and every other
register holds an unknown value until the second. The internal state is
defined only from then on, and the assertions in the RTL are valid only after
the first release of ``rst_n``.

The synchronous reset is too late for the ports, since AXI wants every valid
low throughout reset. The top therefore ANDs ``ing_ready``, ``rsp_valid``,
``sync_valid``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` with the
synchronizer output, whose flops are cleared asynchronously, so these six
fall as soon as ``rst_n`` falls. The data outputs keep their last values
until the synchronous reset reaches their registers.

A reset of ``clk`` alone has these effects.

* All control state of the top, the banks and the ring writer returns to its
  reset value: tags, credits, counts, skid, response FIFO, sync and MSI
  tables, per-ID counts and fences, done bits, order queue pointers and every
  valid. Packets in flight are lost.
* The sensor's enable and trim return to 0, so no new conversion starts.
* The banks sweep 256 sets of both ways to 0, and the ring writer sweeps 256
  ring table words and 2 x 128 queue state words to 0. ``init_done`` rises in
  each when its sweep ends, 256 cycles after the partition's reset is
  released.
* ``ing_ready`` stays low until all five ``init_done`` are high, and
  ``rsp_valid``, ``sync_valid``, ``axi_awvalid`` and ``axi_wvalid`` stay low
  until packets arrive. ``axi_bready`` is registered from the ring writer's
  ``init_done`` and rises one cycle before ``ing_ready``.
* The AXI slave must be reset by the same ``rst_n``. A write accepted on any
  channel before the reset is forgotten, and a response owed for it must
  never arrive.

After the release of ``rst_n`` the block comes up on these ``clk`` edges,
read from the RTL:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 2
     - synchronizer output high
   * - 3
     - reset registers of the top and the partitions high, sweeps start
   * - 259
     - ``init_done`` of the four banks and the ring writer high
   * - 260
     - ``init_done`` registered in the top, ``axi_bready`` high
   * - 261
     - ``ing_ready`` high, first scan token (queue 0) in the dispatch
       register

The sensor's reference domain has no reset and the sensor keeps running. The
code toggle synchronizer has no reset either. In the first cycle after reset
the top learns the synchronized toggle level without counting it, so a
conversion that ends during reset is neither counted nor captured, and the
capture count starts again from 0.

``test_mode`` bypasses the synchronizer and takes ``rst_n`` straight through,
so that reset is controllable in scan.

Scan and clock gating
---------------------

Every flop except the two of the reset synchronizer becomes a scan flop
(SDFHx1) in the flow. The reset synchronizer's flops keep their asynchronous
reset and stay out of the chains. The RTL has the scan ports, and the flow
stitches the chains by placement. No chain ends on the first stage of a
synchronizer.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
   * - 0 to 3
     - top
   * - 4 to 7
     - ring writer
   * - 8 and 9, 10 and 11, 12 and 13, 14 and 15
     - banks 0, 1, 2 and 3

In RTL each partition ties ``scan_out`` to 0, and the top wires the partition
ports to its own and ties its own four outputs to 0.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
   * - ``func``
     - 0
     - 0
     - 1.111 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns

Register groups of 16 bits or more that load on an enable are clocked through
``veq_clock_gate`` (ICGx1), whose SE is ``scan_en``. These are the stash
entries, the AW array, the sync and MSI table entries, the response FIFO
entries and every other group of that width with a load enable. The flow
infers no further gates.

Memories
--------

There are 31 SRAM macros. All are the platform's abstract views, whose
Liberty is typical only, so every figure that rests on them is an estimate
and sign-off derates them by 10%.

.. list-table::
   :header-rows: 1

   * - Place
     - Count
     - Macro
     - Wrapper
     - Contents
   * - each bank
     - 2
     - ``fakeram_256x128``
     - ``veq_sram_256x128``
     - way 0 and way 1 table entries
   * - each bank
     - 4
     - ``fakeregfile_64x64``
     - ``veq_rf_64x64``
     - payload, 64 bits of the body each, indexed by tag
   * - ring writer
     - 1
     - ``fakeram_256x128``
     - ``veq_sram_256x128``
     - ring table
   * - ring writer
     - 2
     - ``fakeregfile_128x64``
     - ``veq_rf_128x64``
     - queue state, even and odd queues
   * - ring writer
     - 4
     - ``fakeregfile_64x64``
     - ``veq_rf_64x64``
     - write buffer, indexed by tag

The count is 4 x 6 + 7 = 31. The 256x128 is single port without a write mask.
The register files have one read and one write port, both on ``clk``, and
their behavioural models return the old word when a word is read and written
in the same cycle. We do not rely on that. Same-queue forwarding replaces the
whole state word whenever one of the two packets ahead writes the same queue,
which covers the write that lands at the same clock edge as the read. A tag is
never read in the write buffer or a payload buffer in the cycle in which it is
written. Assertions in the ring
writer check that a state read takes the forwarded word exactly when an
earlier write to its queue is still in flight.

SRAM contents are not reset, hence the init sweeps.

Every SRAM input needs about 25 ps of extra hold delay at FF against the 50 ps
hold of the views. The cell estimates leave these delay cells out.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Reaches
   * - ``clk``
     - port
     - 1.111 ns in ``func``, 10 ns in ``shift``
     - every flop and SRAM at both levels, the sensor's ``clk`` pin
   * - ``sns_ref_clk``
     - port
     - 10 ns, asynchronous to ``clk``
     - the sensor's ``ref_clk`` pin only

Setup uncertainty is 30 ps and hold uncertainty 8 ps. Setup is signed off at
SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets.
At most 28% of the cells may be SLVT.

Insertion delay from the ``clk`` port to every flop and SRAM clock pin must
be at most 560 ps through both levels, with skew within 100 ps. We split it as
250 ps inside a partition and 280 ps for the top tree to the partition clock
pins, 530 ps in all. With the 5% late derate that is 556.5 ps, so only about
3.5 ps remain. The partition trees are therefore built to a target, and the
top's own flops are balanced to the mean arrival at the partitions' flops,
because the partition buses run register to register across the levels. The
budgets for each partition's ports are given in the partition budget note.

The sensor crossing is handled as follows.

* ``enable``, ``trim`` and ``read_strobe`` are launched on ``clk`` and timed
  to the sensor's pins with 90 ps setup and 25 ps hold.
* ``code_toggle`` passes through ``veq_sync2``. A change of the synchronized
  level loads ``code`` into the capture register and raises the 8-bit capture
  count.
* ``code`` changes at the same ``ref_clk`` edge as the toggle and then holds
  for at least 10 ns. The capture comes two to three ``clk`` cycles after the
  toggle reaches the first synchronizer stage, well inside that window. We
  bound the ``code`` paths and the toggle's path to the first stage to one
  ``clk`` period with ``set_max_delay -ignore_clock_latency`` and a
  ``set_false_path -hold``, which leaves at least one period of margin.

Power grid and IR drop
----------------------

Partitions use M1 to M6 for signals and power, with rails on M1 and straps on
M5 and M6, and bring VDD and VSS out as M6 pins. The top routes signals up to
M7, has its power mesh on M8 and M9, fed from bumps on M9, and reaches the
partitions' M6 pins through M7. ``VDD_SNS`` is a separate net from its own
bump to the sensor's M5 pins.

The static IR-drop limit is shared between the levels, because their drops
add.

.. list-table::
   :header-rows: 1

   * - Net
     - Partition
     - Top
     - Total at a cell
   * - VDD, VSS
     - 0.5%
     - 2.0%
     - 2.5%
   * - ``VDD_SNS``
     - 
     - 2.0%
     - 2.0%

For analysis each 256x128 counts 3 mW, each register file 1 mW and the
sensor 1 mW, so a bank's macros count 10 mW, the ring writer's 9 mW and the
block's 50 mW. The cells' power comes from the workload run's activity.

Floorplan
---------

The outline is a 2:1 rectangle with ``ing_`` and ``rsp_`` on the west edge
and ``axi_`` and ``sync_`` on the east edge. The figures below are the first
cut, derived here from the estimated cell counts. The floorplan note holds the
measured sizes, which replace them, and the outline is frozen at RTL freeze.

::

   y=H +-----+----------+--+----------+--+---------------+
       |     |  bank 0  |  |  bank 1  |  |    bank 2     |
       | W   |  R0      |  |  R0      |  |    R0         |
       |     +----------+--+----------+--+---------------+
       |strip|  spine: dispatch east, merge, return station  |
       |     +----------+------------+----+------+-------+
       |     |  bank 3  | top logic  |[S] | ring | east  |
       |     |  MX      |            |    |writer| strip |
   y=0 +-----+----------+------------+----+------+-------+
       x=0                         0.6 W             x=W

Partition sizes come from 54% utilization of standard cells and macros over
the partition area. We take 0.14 um2 for an average ASAP7 cell of a
synthesized netlist with its flops.

.. list-table::
   :header-rows: 1

   * - Partition
     - Cells
     - Cell area
     - Macro area
     - Area at 54%
     - Size
   * - bank
     - 20,000
     - 2,800 um2
     - 3,745 um2
     - 12,120 um2
     - 124 x 98 um
   * - ring writer
     - 22,000
     - 3,080 um2
     - 2,903 um2
     - 11,080 um2
     - 113 x 98 um

The macro areas come from the LEFs: 256x128 is 16.72 x 84.0 um, 64x64 is
8.36 x 28.0 um and 128x64 is 8.36 x 33.6 um.

The partitions as built differ from these estimates in both directions.

* The bank placed at 12,051 cells without taps in 115.34 x 98.01 um (run
  veq_bank placement on the final RTL). It stays well under the estimate
  because the 256-bit body of every tag sits in the four payload register
  files and not in flops. Its stash has 32 entries (``STASH_DEPTH`` = 32),
  the largest legal depth and so the one nearest the estimate.
* The ring writer placed at 32,989 cells without taps in 153.36 x 98.01 um
  (run veq_ring placement on the final RTL), half as much again as its
  estimate. Its 64-entry AW array, the order queue, the sync and MSI tables
  and the per-ID counts are all flops.

* A partition row is 98 um tall. The 84 um SRAM sits flush with one edge, and
  the row strip beside it must be at least 14 um to get taps, so
  84 + 14 = 98. This margin is zero, so the floorplan check and the tap rule
  of the early sign-off run watch it.
* The spine is 25 um tall, which gives about 520 tracks on M4 and 390 on M6.
  The widest cross-section carries the dispatch bus (316 wires), one merged
  return bus (274), ``rrsp_`` (65), ``crd_`` (2) and the five ``init_done``
  and reset lines, about 675 wires, which is 74% of those 910 tracks. The
  top's global route on the placed partitions had no overflow, with 712 nets
  at the cut east of bank 0 (run Top placement on the placed partitions).
* The die is 98 + 25 + 98 = 221 um tall and therefore 442 um wide.
* North row: the west strip, then banks 0 to 2 (R0, pins south) with two
  plain channels of 6 um, bank 2 reaching the east edge. That leaves the west
  strip 442 - 3 x 124 - 12 = 58 um for the ingress, dispatch register, credit
  logic and response FIFO.
* Pins: the west edge carries about 403 (``ing_`` 300, ``rsp_`` 66, scan 34,
  clocks and reset 3) over 221 um. The east edge carries 407 (``axi_`` 373,
  ``sync_`` 34) below the north row, over 123 um, which is about 0.3 um a pin
  on M4 and M6.
* South row: bank 3 (MX, pins north) under bank 0, then the top logic, the
  sensor, the ring writer and the east strip.
* The sensor centre is at 0.6 W = 265.2 um from the west edge and 0.25 H =
  55.3 um from the south edge. Its 20 um body and 5 um ring give a keep-out
  from x = 250.2 to 280.2 um and y = 40.3 to 70.3 um, with a placement
  blockage and routing blockages on M1 to M4. The spine passes north of it.
* The ring writer's west edge is on the keep-out's east edge at 280.2 um. At
  113 um wide it ends at 393.2 um, which leaves an east strip of about 49 um
  for the ``axi_`` and ``sync_`` port buffers and any station that they need.
  Its SRAMs and write buffer, the hot spot, lie on its west side next to the
  sensor. Its ``ret_`` pins face the spine and its ``axi_`` and ``sync_``
  pins face east.
* Between bank 3 (ending at 182 um) and the keep-out there are about 68 um of
  top logic for the configuration decode and the sensor interface.
* Inside a partition, SRAMs sit flush with an edge with their pins towards
  the logic that uses them, and no row strip under 14 um is left beside a
  macro.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline was fixed at RTL freeze (README, section RTL freeze) from the
synthesized partitions, and ``VEQ_CORE_WIDTH`` in each partition's flow
settings now holds it.

A partition is one row tall, 98.01 um, which is the 84 um way SRAM and the
14 um row strip that taps need, on the 0.27 um row grid. Its width is the area
of its cells and macros over 54% and over that height, rounded up to a
multiple of 0.432 um, the common multiple of the 0.054 um site and the 0.048 um
grid on which macros are placed. Every register counts at the area of the scan
flop that replaces it after the floorplan (``flow/common/outline.tcl``).

.. list-table::
   :header-rows: 1

   * - Partition
     - Cells and macros
     - Over 54% and 98.01 um
     - Width
     - Outline
     - Utilization
   * - bank
     - 6,088.8 um2
     - 115.05 um
     - 267 x 0.432 = 115.344 um
     - 11,304.9 um2
     - 53.9%
   * - ring writer
     - 8,101.2 um2
     - 153.07 um
     - 355 x 0.432 = 153.360 um
     - 15,030.8 um2
     - 53.9%

The die follows from the floorplan note's three width needs, with these
partitions:

- two rows and a 25 um spine, 2 x (2 x 98.01 + 25) = 442.04 um,
- the west strip of 50 um, three banks and two channels of at most 12 um,
  50 + 3 x 115.344 + 24 = 420.03 um,
- the south row east of the sensor centre, which is 0.4 W from the east edge:
  half the keep-out (15 um), the ring writer and the 10 um east strip,
  (15 + 153.36 + 10) / 0.4 = 445.90 um.

The last is the largest. The height, 445.90 / 2 = 222.95 um, is rounded up to
a multiple of 1.08 um (207 x 1.08 = 223.56 um), and the width is twice that,
447.12 um. The die is 99,958 um2. The rows take 2 x 98.01 um of the height,
so the spine is 27.54 um.

Test plan
---------

A reference model and a self-checking testbench of ``veq_top``, written from
this note and the interface note, check every output. The bench has the runs
below (``+test=NAME``, or several names separated by commas, with a reset
between them).

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - workload
     - 4,096 measured records over every bank distribution (uniform, one
       bank, two banks alternating), slave ready for every beat, one MSI for
       256 records. It prints ``FIGURE records_per_cycle`` (at least 0.99)
       and ``FIGURE latency_cycles`` (at most 16) and gives the activity for
       power
   * - reset
     - reset in mid-traffic with AW, W and B outstanding and the slave reset
       with the block, a packet waiting on the pins from the reset on, a
       reset during a sensor conversion, a reset with ``test_mode`` high
   * - backpressure
     - random stalls on every ready, long ``axi_awready`` stalls with the
       data channel open, long ``axi_wready`` stalls, alternating AW and W
       stalls, every record's data checked
   * - overflow
     - a full ring under continued records, consumer index and overflow
       clear, a disabled ring, ``bresp`` errors, the count saturating at 255
   * - table
     - insert then a record for the key in the next cycle, delete then record,
       two inserts of one key, both ways and all 32 stash entries of one set
       in every bank and then one more insert (status 2 and the count)
   * - errors
     - entry write with bad parity in either way, then records, entry read and
       insert into that set, the parity count saturating
   * - sync
     - responses late and out of order across IDs, record then sync in the
       next cycle with the response held, 17 syncs back to back with
       ``sync_ready`` low, responses held past the cap of 64 writes, an MSI
       answered while the next record's AW is held and then a sync of its
       queue, 64 writes unanswered with 63 more records and a sync
   * - msi
     - timer MSI while other queues run at full rate, 48 queues interrupting
       on each record with responses held (MSI table full), then the
       deferred MSIs raised by the token visits of their queues
   * - deferred_timer (in the msi run)
     - a timer MSI deferred at its visit by a full MSI table, and a limit
       lowered by a coalescing setup to the timer, each raised by the queue's
       next record and issued within 16 cycles of its response
   * - config
     - every read and an unknown opcode, sensor control then sensor read and
       the capture count, more reads than the response FIFO holds with
       ``rsp_ready`` low, consumer index and ring setup then a record in the
       next cycle, records for queues 0, 8 and 1 in consecutive cycles
   * - ordering
     - records and syncs of queues that share IDs with responses held by ID
       and released in several orders, two queues of every ID interrupting on
       each record with that ID's responses held
   * - credits
     - a record whose data is held while 63 later packets finish, repeated
       until it has held every tag, 200 misses then an insert, a full ring
       then overflow clear
   * - random
     - random mix of all kinds with random stalls and delays

``signoff run signoff/veq_top.toml --only bench`` passed 16 of 16 items at
commit 2260834, with ``records_per_cycle`` 0.9961 and ``latency_cycles`` 14.
The mutant and coverage figures of each level are in the run record CI test
command: first timed runs.

Assertions in the RTL cover the one-hot dispatch and return merge, the
update hold at the skid, the skid and response FIFO bounds, no way read
against an update's write and no packet into a bank during an update, the
ring table's single access, the forwarded state word taken exactly when a
write to the same queue is in flight, a full MSI table leaving the count due,
no write into a live write-buffer entry, tags arriving at R3 in order, the
write cap, and the 144-write window of every count and deficit.

The ordering of syncs, MSIs and write responses and the ring writer pipeline
were model-checked with Murphi before the ordering RTL was written. The model
note (Protocol models of the ring writer) gives the models, what they leave
out, what they found and scenarios for the testbench drawn from their
counterexamples. It describes the models as they were run, without the MSI
fence of section `Syncs and MSIs`_.
