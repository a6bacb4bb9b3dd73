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

Every level was rebuilt in this session: both partitions from their
clock-tree step (commit 30cd0a7, with the route ECO stage), and the top on
their routed views with its own timing at SS and FF (commit 4fde88f for the
top's scripts; runs of 21:40 for the partitions and 22:25 for the top). The
design is not signed off. Every level now passes gatesim, equiv, rtl, lvs,
routing and grid. What fails stands in `signoff/pending` with its figure and
cause: IR drop at every level, hold in scan shift mode in the partitions and
-14.1 ps at FF in the top, clock-pin slew on leaf nets that routing detoured
around crowded regions, slew (the top's unbuffered `scan_en` and ports), flat
insertion delay and skew, and port budgets at some bank placements. No
level gives SIGNOFF PASS: both partitions read SIGNOFF OPEN (25 checks
passed, runs of 22:38 after the stale rows were removed), and the top read
SIGNOFF FAIL (21 passed) in a run that still met stale rows and lacked rows
for its clocks, DRC and levels misses, which now stand in the pending list.
Release 1.0 is not declared. Bench figures come
from commit 9ebec8e and were confirmed after every bench change since.

![veq_top routed: three banks in the north row; a bank, the sensor and the ring writer in the south row; the spine between them](runs/img/veq_top_routed.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| records per cycle | >= 0.99 | 0.9961 | bench `test=workload` |
| latency, acceptance to `axi_awvalid` | <= 16 cycles | 14 | bench `test=workload` |
| setup slack at SS, extracted | >= 0 | bank +34.4 ps, ring writer +22.6 ps, top met | `signoff run` of each level |
| hold slack, extracted | >= 0 | partitions met in func, -16.2 / -22.0 ps in shift; top -14.1 ps at FF (missed) | `signoff run` of each level |
| flat timing, func | >= 0 | SS setup +17.8 ps, hold +13.7 ps; FF hold -14.1 ps (missed) | `make flat-timing` |
| insertion delay, `clk` port to every flop and SRAM | <= 560 ps | 634.3 ps at a detoured ring writer leaf; banks 566.9 ps (missed) | `make top-clock-latency`, SS |
| clock skew across both levels | <= 100 ps | 186.6 ps (missed) | same |
| static IR drop | VDD, VSS <= 2.5% in all, shares 0.5% partition, 2% top | bank 1.42 / 1.16%, ring writer 1.04 / 1.07%, top 2.69 / 3.36% (missed) | `signoff run`, ir |
| `VDD_SNS` drop | <= 2% at 1 mW | 0.13%, fed from its own bump only | top `signoff run`, ir; `make vdd-sns-stack` |
| sensor pins, setup and hold | 90 ps, 25 ps | every pin met at SS and FF, least hold slack 127.5 ps (trim, FF) | `make sensor-timing` |
| sensor keep-out | no cell, no M1-M4 shape in 5 um | 0 cells, 0 shapes | `make keepout` |
| SLVT share | <= 28% | 0% of 105,369 cells | `make vt-share` |
| utilization | | bank 57.1%, ring writer 56.8%, top 62.4% | `make utilization` |
| partition detailed route | 0 markers | bank 0, ring writer 0 after the ECO round; top 0 | runs/partition_route.rst |
| power at the workload | | bank 37.3 mW, ring writer 51.1 mW | `signoff run`, power |
| die | <= 100,000 um2 | 447.12 x 223.56 um (99,958 um2) | outline goal |
| partition outlines | bank <= 11,400, ring writer <= 15,100 um2 | 11,305 and 15,031 um2 | outline goals |
| mutants / coverage | signoff's bars | pass at every level | `make test`, `signoff run` |

The top's sign-off run, the flat checks and the own checks were run by hand in
the order that `make signoff` runs them, on this session's stage results. A
`make signoff` from a clean checkout has not been run.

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

- Specification, interface note, review table with the clock plan review
  (`doc/design_review.rst`), integration notes (`doc/`), and the Murphi
  models (`make model`: the ordering model with the per-ID MSI fence on two
  IDs and on one shared ID, and the pipeline model; `make -C model bad` shows
  thirteen wrong rules caught).
- RTL of every unit at full size, with all 31 SRAMs behind wrappers.
- Testbench of twelve self-checking runs with the reference model; it passes
  at every level, and on the partitions' final netlists from random and
  all-ones starts (runs/gatesim.rst). `make bench-fails` shows its sync-order,
  AW and W hold, response-accounting, write-cap and MSI-fence checks each
  failing on a planted fault (seven cases in `tests/cases`).
- Constraints by mode and level, the partition budget set
  (`doc/budgets.rst`), and the flow at every level from synthesis to GDS,
  with a route ECO stage that keeps every unchanged net's wires
  (runs/route_eco.rst).
- The partitions' trees trimmed to within 35 ps of their latest leaf, the
  clock routing rule on their upper levels, and the bottom row dropped so
  that every cell reaches VSS (runs/partition_trees.rst).
- `make test` as described above (1,224 s from a clean clone of commit
  f6e2649 with an empty HOME).
- The project's own checks, each with a `-fails` target: `make scan-shift`,
  `make xcheck`, `make check-abstracts` (every partition wire obstructed in
  the top's abstracts, pins open), `make clock-routes` (routed clock length
  against estimate), and the flat timing, budget, sensor, utilization, SLVT,
  keep-out and stack checks that `make signoff` runs.

Open (each miss stands in `signoff/pending`):

- Partitions: IR drop at the register files against the 0.5% share, hold in
  shift mode (the flow repairs hold with the functional constraints only),
  clock-pin slew on leaf nets that routing took around the crowded stash and
  MSI table (up to 4.9 times their estimate, `make clock-routes`), slew on a
  few repaired nets, and `scan_out[3]` of the ring writer without a port
  buffer.
- The top: `scan_en` needs a buffer tree and the ports need port buffers
  (electrical), hold at FF, the reset synchronizer's removal in shift, IR
  drop against its 2% share, and five clock pins over the slew limit.
- Flat insertion delay and skew, which the detoured leaf nets dominate, and
  port budgets that miss at banks 0 and 2 and at the ring writer.
- `make check-abstracts` finds partition wires beside a pin inside its
  opening; the top's DRC decides whether they meet a top wire.
- `make signoff` has not been run end to end from a clean checkout.
- The worst hold endpoints of each level by class, which the closure work asks
  for, are not listed: a first script crashed in sta on the flat design and
  was dropped.
- Release 1.0 is not declared.

Known weaknesses, found by reasoning or by probes and not yet answered:

- Three queues on two AXI IDs do not fit the model's five-minute bound; a
  shared ID beside another ID's out-of-order responses is left to the
  bench's ordering run, and model scenarios 12 and 13 have no directed bench
  case (`doc/models.rst`).
- A timer limit above 1 is never exercised, since token visits of one queue
  are 65,536 cycles apart, and the timer's saturation at 63 is the one
  uncovered branch.
- Mutant survivors that no short test reached are listed in `runs/ci.rst`; one
  (a clock gate's test pin in bank 0) is answered by reasoning, not a proof.
- The bank 2 `dsp_` paths sat 12 ps inside their 650 ps budget in the previous
  build; not yet measured on this one.
- The clock plan review's findings CK2 (the SS balance does not hold at FF
  between wire and cells), CK3 (the top's gated registers untimed in shift in
  OpenSTA) and CK5 (two splits of the 560 ps) are open
  (`doc/design_review.rst`).
- The bank's M5 supply straps end 0.023 um past its north edge, which faces
  the top's die edge in both rows; the merged GDS's DRC decides.
