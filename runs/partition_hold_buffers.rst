Partition hold buffers by class
===============================

``scripts/hold_buffers.tcl`` follows every ``hold*`` buffer of a database to
the pins its chain feeds and counts the buffers by endpoint class. On the
global-routed databases of the first full pass (runs veq_bank_grt and
veq_ring_grt) most of them sat on scan inputs::

   veq_bank  HOLD_BUFFERS 2968   scan_input 1904  logic 789   macro_input 204
   veq_ring  HOLD_BUFFERS 3522   scan_input 3135  logic 340   macro_input 8

Cause
-----

The chains were stitched by location after global placement, before the tree
existed. Neighbours in a chain then often hang on different leaves of the
tree, and the clock gates' branches reach their registers up to about 100 ps
apart, so a short QN-to-SI wire behind a late leaf fails hold. A functional
path rarely spans such a pair with so little logic.

Fix
---

``flow/common/scan_order.tcl`` runs in the tree step, before timing repair.
It traces each chain backwards from ``scan_out``, keeps its registers, and
stitches them again leaf by leaf: the leaves in a snake over 10.8 um bands of
rows, the registers of a leaf nearest first. Only the links between leaves
then see the skew of the tree, 365 of 4,381 links in the bank and 944 of
8,078 in the ring writer::

   Scan chain 0: 2190 registers on 181 leaves, 180 links between leaves
   Scan chain 1: 2191 registers on 186 leaves, 185 links between leaves

The buffers that repair had put on old links are removed when they drive
nothing. The chains keep their ports and lengths, and no chain ends on a
synchronizer's first stage.

Result
------

Counts at global route, same RTL, floorplan and tree, each after hold repair to the
8 ps margin at both corners (tree step and global route logs of each partition):

.. list-table::
   :header-rows: 1

   * - Partition
     - Hold buffers before
     - Hold buffers after
     - Scan inputs before / after
     - Setup slack at global route
   * - veq_bank
     - 2,968
     - 1,610
     - 1,904 / 152
     - +11.1 ps
   * - veq_ring
     - 3,522
     - 2,183
     - 3,135 / 381
     - +8.5 ps

What is left is mostly the class ``logic``: buffers ahead of a gate whose
cone ends at a register or an SRAM input (bank 1,143, ring writer 1,450), and
direct SRAM inputs (bank 291, ring writer 189). Those follow the SRAMs'
50 ps hold and the spread of the partition trees, which the clock closure
work takes up. The scan shift check of the final netlists covers the new
order.
