Kettledrum-VEQ interface
========================

Kettledrum-VEQ has one clock domain for all of its ports (``clk``) and one
reference clock that only the sensor macro uses (``sns_ref_clk``). Every
transfer on a valid/ready port happens in a cycle in which valid and ready are
both high at the rising edge of ``clk``. Field positions and opcode values are
also given in ``rtl/veq_pkg.sv``, which is the source that the RTL and the
testbench share.

Ports
-----

Delays are the external budgets from the mean clock arrival at the port
registers, in mode ``func``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - west
     - 900 MHz
     - block clock
   * - ``sns_ref_clk``
     - in
     - 1
     - west
     - 100 MHz
     - sensor reference clock, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - west
     - asynchronous
     - active-low reset of the ``clk`` domain
   * - ``ing_valid``
     - in
     - 1
     - west
     - 600 ps
     - ingress packet valid
   * - ``ing_ready``
     - out
     - 1
     - west
     - 600 ps
     - registered ready
   * - ``ing_kind``
     - in
     - 2
     - west
     - 600 ps
     - 0 record, 1 configuration, 2 sync marker, 3 reserved
   * - ``ing_key``
     - in
     - 40
     - west
     - 600 ps
     - host stream ID [39:20] and PASID [19:0] of a record; table key of a configuration packet
   * - ``ing_data``
     - in
     - 256
     - west
     - 600 ps
     - record, configuration or sync body
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_data[63:0]``
     - out, in, out
     - 66
     - west
     - 500 ps
     - configuration responses, one for each configuration packet, in acceptance order
   * - ``axi_aw*``
     - out, ``awready`` in
     - 
     - east
     - 440 ps
     - ``awid[3:0]``, ``awaddr[47:0]``, ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``, ``awcache[3:0]``, ``awprot[2:0]``
   * - ``axi_w*``
     - out, ``wready`` in
     - 
     - east
     - 440 ps
     - ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``
   * - ``axi_b*``
     - in, ``bready`` out
     - 
     - east
     - 440 ps
     - ``bid[3:0]``, ``bresp[1:0]``
   * - ``sync_valid``, ``sync_ready``, ``sync_data[31:0]``
     - out, in, out
     - 34
     - east
     - 500 ps
     - sync completions
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - west
     - 
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - west
     - 
     - scan chains: 0 to 3 top, 4 to 7 ring writer, 8 to 15 banks 0 to 3 (two each)

Every data and valid output comes from a register. ``ing_ready``,
``axi_bready`` and the four output valids then pass one AND gate with the
block's synchronized reset, so that they fall as soon as ``rst_n`` falls.
``axi_awready``, ``axi_wready``, ``rsp_ready`` and ``sync_ready`` drive the
enables of small output skids without a register, so that a stream moves one
beat every cycle.

On ``rsp_``, ``sync_``, AW and W the block holds valid and every payload bit
unchanged from the cycle in which valid rises until the cycle in which ready
is also high. Outside valid it drives the payload to 0, except during the
first three ``clk`` edges of a reset. Receivers must not depend on that and
sample the payload only with its valid.

Reset and initialization
------------------------

``rst_n`` is asserted asynchronously and released synchronously to ``clk``.
``ing_ready``, ``axi_bready``, ``rsp_valid``, ``sync_valid``, ``axi_awvalid``
and ``axi_wvalid`` fall as soon as ``rst_n`` falls, and every other register
is reset at the second ``clk`` edge after it. ``rst_n`` must stay low for at
least 8 ``clk`` cycles with ``clk`` running. While it is low and until the
tables have been cleared, no port accepts a transfer and no valid is high.
After the release the banks and the ring writer clear their SRAMs.
``axi_bready`` rises 260 cycles after the release and ``ing_ready`` 261
cycles after it, counted in ``clk`` edges from the first edge at which
``rst_n`` is high. The sensor's reference domain has no reset.

The AXI slave must be reset with the block. A write that was accepted before a
reset, on any channel, is forgotten by the block.

A reset clears every table entry, ring, queue state, counter and pending sync
or MSI, and sets the sensor's enable and trim to 0.

Ingress packets
---------------

A packet is accepted in a cycle with ``ing_valid`` and ``ing_ready`` high.
Packets of kind 3 are accepted and discarded. Every other packet is processed
in acceptance order.

Record (kind 0)
~~~~~~~~~~~~~~~

``ing_key`` is the host stream ID and PASID. ``ing_data`` is the 32-byte
record. The block looks up the key. On a hit it rewrites three fields and
appends the record to the guest queue that the table entry names. On a miss
the record is dropped and the bank's miss count rises. If either way of the
key's set fails its parity check, the record is dropped and only the bank's
parity count rises.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - On a hit
   * - [35:16]
     - host stream ID
     - replaced by the virtual stream ID
   * - [55:36]
     - host PASID
     - replaced by the virtual PASID
   * - [255:244]
     - VM ID
     - replaced by the entry's VM ID
   * - other
     - record body
     - unchanged

Configuration (kind 1)
~~~~~~~~~~~~~~~~~~~~~~

``ing_data[7:0]`` is the opcode and ``ing_data[15:8]`` the queue, where the
operation has one. Parameters are in ``ing_data[255:128]``. Every
configuration packet gives exactly one response on ``rsp_``, and responses
leave in acceptance order. An unknown opcode gives status 4 and changes
nothing.

.. list-table::
   :header-rows: 1

   * - Op
     - Name
     - Parameters
     - Effect and response payload
   * - 0x01
     - table insert
     - key; [139:128] VM ID, [159:140] virtual stream ID, [179:160] virtual PASID, [187:180] queue
     - If the key is present in its set or the stash, its entry is replaced. Otherwise it goes to way 0 if free, else way 1 if free, else the stash (32 entries in each bank) if it has room. A way is free when its valid bit is 0 or its parity fails. The key compare ignores parity, so an insert replaces and a delete clears a copy in a way whose parity fails. Status 0 with payload [1:0] = 0 way 0, 1 way 1, 2 stash; status 2 (full) when none has room, and the bank's insert-failure count rises.
   * - 0x02
     - table delete
     - key
     - Clears the key's entry. Status 0, or 1 if not present.
   * - 0x03
     - entry read
     - key
     - Status 0 with payload [59:48] VM ID, [47:28] virtual stream ID, [27:8] virtual PASID, [7:0] queue; status 1 if not present; status 3 if either way of the set fails parity.
   * - 0x04
     - entry write
     - key; [16] way; [255:128] raw 128-bit entry, parity bit included
     - Writes the raw entry into that way of the key's set without any check, so that software can test the parity logic. Status 0.
   * - 0x05
     - bank counters
     - key selects the bank (key ``b`` with other bits 0 reaches bank ``b``)
     - Status 0 with payload [53:30] miss count, [29:18] parity-error count, [17:6] insert-failure count, [5:0] stash occupancy. Counts saturate. The parity-error count counts records dropped for parity.
   * - 0x10
     - ring setup
     - queue; [170:128] base[47:5], [174:171] log2 size (1 to 15), [220:175] MSI address[47:2], [252:221] MSI data, [253] MSI enable, [254] ring enable
     - Writes the queue's ring entry and sets its producer and consumer index, overflow flag, count and timer to 0. Threshold and limit are kept. Status 0.
   * - 0x11
     - coalescing setup
     - queue; [135:128] count threshold, [141:136] timer limit
     - Status 0. A threshold of 0 turns count interrupts off, and a limit of 0 turns timer interrupts off.
   * - 0x12
     - consumer index
     - queue; [143:128] consumer index
     - Status 0.
   * - 0x13
     - overflow clear
     - queue
     - Clears the overflow flag. Status 0.
   * - 0x14
     - queue read
     - queue
     - Status 0 with payload [15:0] producer index, [31:16] consumer index, [32] overflow, [40:33] count, [46:41] timer.
   * - 0x15
     - writer status
     - none
     - Status 0 with payload [15:0] records dropped on a full ring, [31:16] records dropped on a disabled ring, [47:32] write responses with an error. Counts saturate.
   * - 0x20
     - sensor control
     - [128] enable, [134:129] trim
     - Status 0.
   * - 0x21
     - sensor read
     - none
     - Status 0 with payload [11:0] the last captured code, [19:12] the number of codes captured since reset (modulo 256). The read also pulses the sensor's read strobe to start a new conversion.

The response word is ``rsp_data[63:60]`` status and ``rsp_data[59:0]``
payload, with unused payload bits 0.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - not found
   * - 2
     - table full, insert failed
   * - 3
     - parity error in the key's set
   * - 4
     - unknown opcode

Operations 0x01 to 0x05 go to the bank that the key's hash selects. The key
hash is ``h = key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30]``; the bank is
``h[1:0]`` and the set ``h[9:2]``.

A configuration read returns a value that includes every earlier packet and
none of the later ones. Updates (0x01, 0x02, 0x04, 0x10 to 0x13 and 0x20) are
complete before the next packet is processed, so a record that follows an
insert of its key in the next cycle hits.

Sync marker (kind 2)
~~~~~~~~~~~~~~~~~~~~

``ing_data[7:0]`` is the queue and ``ing_data[31:8]`` a sequence number chosen
by the guest. A sync completes on ``sync_`` with ``sync_data[7:0]`` the queue
and ``sync_data[31:8]`` the sequence number, once every record for that queue
accepted before the marker has been written and its write response received,
or dropped. Completions leave in marker order. The block waits for every
earlier write of the marker's AXI ID (``queue[3:0]``), so earlier writes of
other queues on that ID and earlier MSIs of the ID delay a completion too.

Event ring writes
-----------------

A record for queue ``q`` whose ring is enabled and not full is written at
``base + (producer_index mod size) * 32`` as one 32-byte beat: ``awid = q[3:0]``,
``awlen = 0``, ``awsize = 5``, ``awburst = 1``, ``awcache = 2``,
``awprot = 2``, ``wstrb`` all ones and ``wlast = 1``. The producer index then
advances by one. The ring is full when ``producer_index - consumer_index``
(modulo 2^16) is the ring size or more. A record for a full ring is dropped and
sets the queue's overflow flag, which stays set until an overflow clear. A
record for a disabled ring is dropped. Writes of one AXI ID are issued in
acceptance order.

Address and data of a write may be accepted in either order; the block keeps
``axi_awvalid`` and ``axi_wvalid`` independent. At most 64 writes wait for
their response. ``axi_bready`` is high from 260 cycles after the release of
``rst_n`` until the next reset. ``bresp`` other than 0 is counted and
otherwise ignored.

Interrupts
----------

Each record written to queue ``q`` raises its count. When the count reaches
the threshold, an MSI is raised and the count and timer return to 0.
Every 256 cycles the block visits one queue with a scan token, queues in turn
from 0 to 255. A visit to a queue whose count is not 0 raises its timer, and
when the timer reaches the limit an MSI is raised. A written record also raises
the MSI when the limit is not 0 and the timer has reached it. A queue is
therefore visited every 65,536 cycles. A timer MSI comes at most ``limit`` x
65,536 + 32 cycles after the first record that it covers when the MSI table
has room, the slave answers the covered records and no visit is held past the
time of the next one.

The visits start from reset, queue 0 first. The visit to queue 0 enters the
block as ``ing_ready`` rises, 261 cycles after the release of ``rst_n``,
ahead of every packet. The visit to queue n of the first round (n from 1 to
255) enters 260 + 256 n cycles after the release, and every later visit 256
cycles after the one before it. A visit waits up to 11 cycles behind a table,
ring or sensor update and while 64 packets are in flight. A visit held by the
tag limit past the time of the next one takes its place, and every later visit
moves by the length of the stall.

An MSI of queue ``q`` is a write of the MSI data, four bytes at the MSI
address: ``awid = q[3:0]``, ``awlen = 0``, ``awsize = 2``, ``awburst = 1``,
``awcache = 2``, ``awprot = 2``, the data in its byte lanes of ``wdata`` (lane
``address[4:2]``), those four bits of ``wstrb`` set and ``wlast = 1``. It is
issued only after every earlier write of that AXI ID, record or MSI, has its
response, so a guest never sees its interrupt ahead of its records. MSIs
leave in the order in which they are raised. Up to 16 MSIs can wait. When 16
wait, a queue that reaches its threshold or limit keeps its count, which still
rises with each written record, and its timer, and the next record written to
that queue or its next visit raises the MSI.

Records accepted after the packet that raised an MSI may be written ahead of
the MSI. The order of an MSI write against a sync completion is free.

Sensor
------

The sensor control operation sets the sensor's enable and trim. A sensor read
returns the code captured last and starts a new conversion. The sensor
toggles its ``code_toggle`` when a code is ready, and the block captures the
code two or three ``clk`` cycles after the toggle. Software learns that a code
is new by the capture count in the payload.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two inserts of one key
     - the later one wins
   * - insert, then a record for the key in the next cycle
     - the record sees the insert
   * - delete, then a record for the key
     - the record misses
   * - ring setup, consumer index or overflow clear, then a record for the queue
     - the record sees the update
   * - records for one queue in consecutive cycles
     - written at consecutive producer indices, in acceptance order
   * - records of different queues with one AXI ID
     - issued in acceptance order
   * - writes of different AXI IDs
     - issued in acceptance order; responses in any order
   * - sync after records of its queue
     - completes after their write responses
   * - MSI after records of its queue
     - issued after their write responses
   * - two MSIs of one AXI ID
     - issued in raise order, the later one after the earlier one's response
   * - syncs of different queues
     - complete in marker order
   * - sensor read and sensor control in consecutive packets
     - the read sees the new control
