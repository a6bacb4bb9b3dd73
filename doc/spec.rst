Kettledrum-VEQ specification
============================

Partition ports
---------------

The top, the four banks and the ring writer talk over registered buses. Each
bus is driven from a register and captured into a register at its far end, or
into a spine station on the way. Every partition also has ``clk``, ``rst_n``
(synchronous, already synchronized and registered by the top), ``scan_en``,
``test_mode``, ``scan_in`` and ``scan_out``.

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
     - sequence tag, which indexes the payload SRAMs, the write buffer and the AW array
   * - ``dsp_key``
     - 40
     - key
   * - ``dsp_set``
     - 8
     - set, bits [9:2] of the key hash
   * - ``dsp_data``
     - 256
     - packet body; for a sensor operation the top has already put the response word in [127:64]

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

Every bank has the same fixed latency from ``dsp_valid`` to ``ret_valid``, and
at most one packet enters the banks in a cycle, so at most one bank drives the
return bus in a cycle. Outside ``ret_valid`` a bank drives 0 on every ``ret_``
signal, so that the return merge is a plain OR.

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
     - the response word
   * - ``init_done``
     - 1
     - the ring writer's tables are cleared (the banks have their own)

The ring writer's ``axi_`` and ``sync_`` ports are the top's ports, with only
buffers between.
