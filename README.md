# Kettledrum-VEQ

Kettledrum-VEQ is the virtual event-queue injector of a server IOMMU. It takes
fault and page-request records from the translation units, looks up the guest
that owns each record's host stream ID and PASID, rewrites the record with the
guest's identifiers and appends it to the guest's event ring over a 256-bit
AXI4 write master. It also takes the hypervisor's configuration packets and the
guests' sync markers, raises coalesced MSIs, and hosts the power team's droop
and thermal sensor. The block is built in ASAP7 at 900 MHz as a top
(`veq_top`) with four copies of a hardened lookup bank (`veq_bank`), a hardened
ring writer (`veq_ring`) and the sensor macro (`droop_sensor`), with 31 SRAMs.

The design is not signed off. See "Status" below.

## Documents

- `doc/spec.rst`: the specification, with pipeline, formats, ordering rules,
  clocking, memories, power and floorplan
- `doc/interface.rst`: ports, configuration operations and responses, and
  the outcome wherever requests meet
- `doc/design_review.rst`: the review table and its covers
- `doc/models.rst`: the Murphi models of the ordering protocol and the ring
  writer pipeline
- `doc/budgets.rst`: partition port budgets
- `doc/floorplan.rst`: the floorplan with derived sizes
- `doc/integration.rst`: notes for chip integration
- `runs/`: run table and records

## Layout

Tools needed: OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Debian's rumur (for
`make model` only) and the machine's `signoff` command, which is the
project's sign-off.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `veq_pkg.sv`, `common/` wrappers, `bank/`, `ring/`, `top/` |
| `models/` | simulation models of the SRAMs and the clock gate |
| `tb/` | top-level testbench, reference model, AXI slave, sensor model |
| `model/` | Murphi models (`make model`) |
| `constraints/` | SDC by level and mode |
| `flow/` | make-driven Tcl flow on OpenROAD-flow-scripts |
| `views/` | the sensor's LEF and Liberty |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `designs/` | design descriptions for sign-off |

## Test command

    make test

It runs `signoff run --only lock,design,bench,mutants` on every level, the bank
flow through global placement with its constraint and supply checks,
`signoff run --early` on every level and the floorplan check with its failing
case. `.ci/run` calls it.

## Status

Every level is placed at full size on the designed floorplan, and the
testbench passes at every level. Nothing is routed to GDS yet, and the design
is not signed off. Figures below name the run that made them; runs are
recorded in `runs/` (`runs/runs.csv` and one `.rst` record for each run that
decided something). Bench figures come from commit 9ebec8e and flow figures
from commit 78fc0f9 (partitions) and b6bedd9 (top).

![veq_top placed](runs/img/veq_top_placed.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| records per cycle | >= 0.99 | 0.9961 | bench `test=workload` |
| latency, acceptance to `axi_awvalid` | <= 16 cycles | 14 (13 without a scan token in the way) | bench `test=workload` |
| placed setup WNS at SS, `veq_bank` | about -55 ps | 0.0 ps | `veq_bank_place` |
| placed setup WNS at SS, `veq_ring` | about -55 ps | 0.0 ps | `veq_ring_place` |
| placed setup WNS at SS, `veq_top` | about -55 ps | +9.3 ps (+9.0 ps on global-route parasitics) | `veq_top_place_treeviews` |
| top global-route overflow | 0 | 0, spine cut east of bank 0 at 711 nets | `veq_top_place_treeviews` |
| partition utilization at floorplan | 54% | bank 55.1% of 115.34 x 98.01 um, ring writer 54.3% of 153.36 x 98.01 um | `veq_bank_place`, `veq_ring_place` |
| die | 2:1 | 447.12 x 223.56 um | `veq_top_place_treeviews` |
| insertion delay, `clk` port to every flop and SRAM | <= 560 ps | 875.0 ps (missed) | `veq_top_cts`, `scripts/clock_latency.tcl` |
| clock skew across both levels | <= 100 ps | 352.0 ps (missed) | `veq_top_cts` |
| partition setup and hold after the tree and at global route | >= 0 | met at both corners | `veq_bank_grt`, `veq_ring_grt` |
| mutants (all / control) | 26 of 30 / 14 of 20 | bank 28/20, ring 29/19, top 28/18 | `signoff run --only mutants` |
| coverage (lines / branches) | 90% / 90% | 100 / 100, 100 / 99.3, 100 / 99.6 % | `signoff run --only coverage` |

Cell counts against the estimates, from the flow's synthesis and placement:

| Level | Estimate | Synthesized | Placed | Cause of the difference |
|---|---|---|---|---|
| `veq_bank` | 20,000 | 10,956 | 12,051 | the record payload sits in four register files, so a bank holds about 4,400 flops; `STASH_DEPTH` is at 32, the largest legal value |
| `veq_ring` | 22,000 | 33,231 | 32,989 | the 64-entry AW array (3,008 flops), the per-ID counts and the sync and MSI tables |
| `veq_top` | 11,000 | 6,455 | 7,717 (9,838 with repair buffers) | no dispatch station, and the return merge is one gate a bit at each join |

Closed:

- Specification, interface note, review table, integration notes
  (`doc/`), and the Murphi models (`make model`, both pass, and
  `make -C model bad` shows eleven wrong rules caught).
- RTL of every unit at full size, with all 31 SRAMs behind wrappers.
- Testbench of twelve self-checking runs with the reference model, covering
  every review finding and the models' scenarios; it passes at every level.
- Constraints by mode and level, the partition budget set
  (`doc/budgets.rst`), and the flow through placement at every level, with
  scan flops and clock gates in the placed netlists.
- `make test` as described above.
- The project's own checks: `make scan-shift` shifts a pattern through every
  chain of every placed level (bank 2 chains of 2,190 and 2,191 flops, ring
  writer 4 of 2,019 to 2,020, top 4 of 559 to 560) and `make xcheck` runs a
  four-state Icarus simulation in which no control output is X or Z after
  reset acts (682 cycles); each has a `-fails` target that shows it failing on
  a bad input. `scripts/clock_latency.tcl` measures flat insertion delay and
  skew, and `scripts/check_floorplan.tcl` the floorplan and scan targets.

Open (each miss stands in `signoff/pending`):

- Clock insertion delay and skew across both levels (875 ps and 352 ps
  against 560 and 100 on the first top tree).
- Detailed routing of both partitions (45 and 1,978 violations when last
  read), so no GDS, no routed views, no full `signoff run`, no flat timing and
  no IR-drop analysis at any level yet.
- The ring writer drives 16 AXI outputs with constants, which have no arc in
  its timing view, so they stand unconstrained at the top.
- The scan shift check runs on the placed partitions, before the hold
  buffers of the clock-tree stage, and does not follow the top's pass-through
  of the partitions' chains.
- RTL freeze is not declared.

Known weaknesses, found by reasoning or by probes and not yet answered:

- The ordering Murphi model checks a weaker MSI rule than the RTL gives (it
  holds no per-ID MSI fence) and uses two queues on two AXI IDs; it does not
  model queues that share an ID (`doc/models.rst`).
- The testbench's sync-order, valid-and-payload-hold and response-accounting
  checks have not been seen to fail on a bad input. A timer limit above 1 is
  never exercised, since token visits of one queue are 65,536 cycles apart,
  and the timer's saturation at 63 is the one uncovered branch.
- Mutant survivors that no short test reached are listed in `runs/ci.rst`; one
  (a clock gate's test pin in bank 0) is answered by reasoning, not a proof.
- The bank 2 `dsp_` paths sit 12 ps inside their 650 ps budget after two
  rounds of repair in the top's flow, and one earlier run left them 15 ps over.
- The partition clock trees are 255 to 372 ps deep at SS against the 250 ps
  planned, and the flat clock check has not yet run on routed partitions.
