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

The head is not signed off. Its build (`runs/make_signoff_2.rst`, commit
db2331f) gives SIGNOFF PASS for the bank, and SIGNOFF FAIL for the ring
writer on 0.8 ps of setup at one clock gate enable and for the top on that
alone (its `levels` check). Flat insertion delay and skew, now read on
extracted parasitics, give 547.5 ps (limit 560) and 108.4 ps (limit 100).
Release 1.1 (commit 7b7206c, `runs/release_1_1.rst`) is the last release;
its flat clock figures were read on placement estimates, and its ring writer
lacks the deferred timer MSI repair. Release 1.0 (commit c9d725b) came
before it.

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

All figures below come from the build of `runs/make_signoff_2.rst`: `make
signoff NUM_CORES=6 TOP_THREADS=8 SIGNOFF_CORES=4 SIGNOFF_JOBS=2
SIGNOFF_RECORD=--record` in a fresh clone with an empty build folder on
2026-12-24. The first invocation, at commit 150f421, built both partitions
and stopped at the top's floorplan on an abstract pin. The second, at
commit db2331f (7,501 s), reused the partitions' flow stages by their input
hashes and ran the top, every sign-off run and every check. The sign-off
runs are recorded in `runs/signoff.csv`.

- `veq_bank`: SIGNOFF PASS, 28 checks passed, `lock` among them.
- `veq_ring`: SIGNOFF FAIL, 27 passed; `slack` fails by 0.8 ps at SS
  (`veq_ring:slack` in `signoff/pending`).
- `veq_top`: SIGNOFF FAIL, 28 passed; only `levels` fails, on the ring
  writer's verdict.
- The project's checks pass except `make top-clock-latency` (skew),
  `make port-budgets` (bank 2's `ret_*` minimum at SS, 3.8 ps short) and
  `make clock-routes` (one ring writer net), each in `signoff/pending`.

![veq_top routed: three banks in the north row; a bank, the sensor and its keep-out and the ring writer in the south row; the spine between them, port groups on the west and east edges](runs/img/veq_top_routed.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| records per cycle | >= 0.99 | 0.9961 | bench `test=workload`, every level's sign-off run |
| latency, acceptance to `axi_awvalid` | <= 16 cycles | 14 | same |
| setup slack at SS, extracted | >= 0 | bank +41.3 ps, ring writer -0.8 ps (miss), top +31.2 ps | `signoff run`, build of db2331f (`runs/make_signoff_2.rst`) |
| hold slack, extracted, both modes, SS and FF | >= 0 | bank +8.0 ps, ring writer +8.1 ps, top +24.3 ps | same |
| clock-pin slew at TT | <= 60 ps | within at every level (clocks passes) | same |
| flat timing, both modes, SS and FF | >= 0 | func SS setup +26.4 ps, func FF hold +8.0 ps, shift SS hold +19.6 ps, shift FF hold +8.0 ps | `make flat-timing`, same build |
| insertion delay, `clk` port to every flop and SRAM | <= 560 ps | 547.5 ps at bank 2 | `make top-clock-latency`, same build, SS, final netlists and extracted parasitics |
| clock skew across both levels | <= 100 ps | 108.4 ps (miss) | same |
| static IR drop | VDD, VSS <= 2.5% in all; shares 0.5% partition, 2% top | bank 0.47% and 0.43%, ring writer 0.45% and 0.43%, top 1.58% and 1.61% | `signoff run`, ir, same build |
| `VDD_SNS` drop | <= 2% at 1 mW | 0.15%, fed from its own bump only | top `signoff run`, ir; `make vdd-sns-stack` passes |
| sensor pins, setup and hold | 90 ps, 25 ps | every pin met at SS and FF; code and toggle within their bound | `make sensor-timing`, same build |
| sensor keep-out | no cell, no M1-M4 shape in 5 um | 0 cells, 0 shapes over 15,982 routed nets | `make keepout`, same build |
| SLVT share | <= 28% | 0% of 109,266 cells | `make vt-share`, same build |
| one budget set at all four bank placements | every port within its budget | met at FF; at SS every port but one: bank 2's `ret_*` minimum -63.8 ps against -60 (-3.8 ps) | `make port-budgets`, same build; `doc/budgets.rst` |
| clock routes | each clock net within 1.5 times its estimate | bank and top pass; one ring writer net of 1,056 at 2.17 times (miss); 0.96 to 0.97 of estimate in all | `make clock-routes`, same build |
| utilization | | bank 57.4%, ring writer 56.4%, top 62.7% | `make utilization`, same build |
| detailed route | 0 markers | 0 at every level: bank and ring writer after their last ECO router run, the top after its route (its ECO round changed no net) | `runs/make_signoff_2.rst` |
| power at the workload | | bank 37.33 mW, ring writer 51.02 mW, top 209.68 mW in all (`VDD_SNS` 1.0 mW, the sensor's stated figure) | `signoff run`, power |
| die | <= 100,000 um2 | 447.12 x 223.56 um (99,958 um2) | outline goal |
| partition outlines | bank <= 11,400, ring writer <= 15,100 um2 | 11,305 and 15,031 um2 | outline goals |
| mutants / coverage | signoff's bars | pass at every level | `make test`, `signoff run` |

The top's power counts each partition with its own run's figure and the
sensor at 1 mW; the top's own cells take 8.3 mW. SRAM and sensor power are
the stated figures, so power and IR drop are estimates.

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
  AW and W hold, response-accounting, write-cap, MSI-fence and deferred timer
  MSI checks each failing on a planted fault (eight cases in `tests/cases`).
- Constraints by mode and level, the partition budget set
  (`doc/budgets.rst`), and the flow at every level from synthesis to GDS,
  with a route ECO stage that keeps every unchanged net's wires
  (runs/route_eco.rst), runs three rounds, and copies a clock leaf buffer
  where a register clock pin is over 60 ps at SS.
- SIGNOFF PASS at every level, flat timing in both modes at SS and FF, the
  sensor's interface, keep-out and `VDD_SNS` figures, scan shift through
  every chain, the four-state check, SLVT share and utilization, on the
  builds of release 1.0 (`runs/release_1_0.rst`, commit c9d725b) and release
  1.1 (`runs/release_1_1.rst`, commit 7b7206c, `signoff run --release`
  passing at every level). Their flat insertion delay and skew were read on
  placement estimates, and their ring writer lacks the deferred timer MSI
  repair.
- The deferred timer MSI repair (a written record raises the MSI once the
  timer has reached a non-zero limit), with the bench's `deferred_timer` test
  that fails on the ring writer before it, a planted-fault case in `make
  bench-fails`, and the pipeline model; bench, coverage and mutants pass at
  every level on the build of db2331f.
- Partition abstracts that cover every partition shape in the pin openings:
  `make check-abstracts` passes on the build of db2331f, and the top routes
  on them to 0 markers.
- `make test` as described above (`.ci/run` on a clean checkout with an
  empty HOME: 965 s in CI at commit c9d725b; in clones of our own, 1,233 s
  at commit 1713eda with no flow run beside it, 1,392 s at commit 35e8ac1
  beside a partition route, 1,166 s at commit 3228646, 1,373 s at
  commit 2fbffc9 beside the release build, 1,074 s at commit 13f1219,
  1,373 s at commit 04ad67c beside a partition route, and 1,198 s at commit
  3357312).
- The project's own checks, each with a `-fails` target: `make scan-shift`,
  `make xcheck`, `make check-abstracts`, `make clock-routes`, and the flat
  timing, budget, sensor, utilization, SLVT, keep-out and stack checks that
  `make signoff` runs.
- Hand-off views: `make handoff` (after `make signoff`) writes the GDS (the
  top's with the partitions merged), LEF, Liberty at SS, TT and FF, netlist,
  SPEF and SDC by mode of the top and of each partition to
  `build/flow/handoff`; none is committed.

Open (each miss stands in `signoff/pending` with its best figure and its
attempts):

- Flat skew: 108.4 ps against 100 ps on extracted parasitics, set by the
  banks' own spread of about 94 ps from their `clk` pins. Clock gate copies
  with delay buffers taken out brought a whole bank flow to 63.8 ps of
  spread and passed its sign-off but for the record check
  (`runs/bank_clock_spread.rst`); a top on that bank has not run. Until the
  skew passes the block is not signed off.
- The ring writer's setup: -0.8 ps at SS from `axi_wready` to a clock gate
  enable. Its three ECO rounds each lose their 5 ps aim when the changed
  nets are routed again (`runs/make_signoff_2.rst`), and a trial with the
  clock gate copies read -1.7 ps at best on the same endpoint, which only
  resizing and pin swaps could reach on the routed database.
- `make port-budgets`: bank 2's `ret_*` minimum at SS, 3.8 ps short. The
  least minimum margins move by a few ps between tops, and the top's ECO
  holds no partition port's minimum with a margin.
- `make clock-routes`: one ring writer leaf net at 2.17 times its estimate.
- `signoff run --release` and `make handoff` have not run on the build of
  db2331f.
- The top's placement is not repeatable to the last flip at eight threads:
  on identical inputs, 7 instances came out in another orientation than in
  the 27c1e02 build (`runs/release_1_1.rst`).

Known weaknesses, found by reasoning or by probes and not yet answered:

- Three queues on two AXI IDs do not fit the model's five-minute bound; a
  shared ID beside another ID's out-of-order responses is left to the
  bench's ordering run, and model scenarios 12 and 13 have no directed bench
  case (`doc/models.rst`).
- The reference model accepts a timer MSI after a record but does not
  demand one; only the `deferred_timer` test demands it, within 16 cycles of
  the record's response (a bound of ours, which the interface note does not
  give), and its 16 waiting MSIs share one queue and one AXI ID.
- A timer limit above 1 is never exercised, since token visits of one queue
  are 65,536 cycles apart, and the timer's saturation at 63 is the one
  uncovered branch.
- Mutant survivors that no short test reached are listed in `runs/ci.rst`; one
  (a clock gate's test pin in bank 0) is answered by reasoning, not a proof.
- The clock plan review's findings CK2 (the SS balance does not hold at FF
  between wire and cells), CK3 (the top's gated registers untimed in shift in
  OpenSTA) and CK5 (two splits of the 560 ps) are open
  (`doc/design_review.rst`).
- The bank's M5 supply straps end 0.023 um past its north edge, which faces
  the top's die edge in both rows; the merged GDS's DRC passes.
