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

It runs `signoff run --only lock,design,bench,mutants,coverage` on every level, the bank
flow through global placement with its constraint and supply checks,
`signoff run --early` on every level and the floorplan check with its failing
case. `.ci/run` calls it.

## Status

Every level is routed to GDS at full size, and a full `signoff run` has run on
each (commit f0819fe): all three are SIGNOFF FAIL, and every failing check
stands in `signoff/pending` with its figure. The design is not signed off.
Bench figures come from commit 9ebec8e and were confirmed after the last RTL
change (422c996); routed figures come from the full runs of this commit.

![veq_top placed](runs/img/veq_top_placed.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| records per cycle | >= 0.99 | 0.9961 | bench `test=workload` |
| latency, acceptance to `axi_awvalid` | <= 16 cycles | 14 | bench `test=workload` |
| setup slack at SS, extracted | >= 0 | bank -3.8 ps, ring writer +8.4 ps, top +35.1 ps | full `signoff run` of each level |
| hold slack at FF, extracted | >= 0 | bank -18.1 ps, ring writer -81.8 ps, top -122.6 ps (missed) | full `signoff run` of each level |
| partition detailed route | 0 markers | bank 0, ring writer 0 | runs/partition_route.rst |
| die | <= 100,000 um2 | 447.12 x 223.56 um (99,958 um2) | outline goal, full run |
| partition outlines | bank <= 11,400, ring writer <= 15,100 um2 | 11,305 and 15,031 um2 | outline goals |
| insertion delay, `clk` port to every flop and SRAM | <= 560 ps | 519.7 ps on placement parasitics (not yet on the routed design) | doc/clocking.rst |
| clock skew across both levels | <= 100 ps | 84.1 ps on placement parasitics (not yet on the routed design) | doc/clocking.rst |
| hold buffers at global route | | bank 2,968 to 1,610, ring writer 3,522 to 2,183 | runs/partition_hold_buffers.rst |
| mutants / coverage | signoff's bars | pass at every level | `make test` |

## RTL freeze

RTL is frozen at commit 422c996, which took the ring writer's 16 constant AXI
outputs to the top. The partition outlines are fixed in their flow settings
(`VEQ_CORE_WIDTH`) and derived in the specification (Floorplan, Outline at RTL
freeze). Later RTL changes need a reason from a report, a review or a failing
test. Coverage and mutants run in CI at every level.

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

- Hold on extracted parasitics at every level, worst in the ring writer
  behind a gated clock net that global routing took around a crowded region.
  An ECO round on the routed database was tried and stopped: the router,
  started on its own, routed every net again (runs/partition_route.rst).
- The partitions' bottom-row VSS rail lies on the edge and has no M1 to M2
  vias, which fails grid and ir; the top drops that row at its floorplan, the
  partitions need the same.
- Gate-level simulation, LVS, DRC at the top, electrical and clocks items,
  and the record of figures (`--record`) are failing or not yet diagnosed.
- The flat clock check, flat timing, port budgets, sensor timing and the
  other project scripts (`make signoff` runs them) have run only on
  stand-in inputs so far, not on the routed design; `make signoff` has not
  been run end to end.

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
