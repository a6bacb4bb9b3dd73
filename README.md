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

The head is signed off at every level. Its build (`runs/make_signoff_3.rst`:
flow of commit 454afdd, `make signoff` at commit de8a416, pending list of
44cfb83) gives SIGNOFF PASS for the bank, the ring writer and the top, and
every project check passes, flat insertion delay and skew on extracted
parasitics among them (515.9 ps against 560, 94.3 ps against 100). This build is
release 1.2. Release 1.1 (commit 7b7206c, `runs/release_1_1.rst`) and
release 1.0 (commit c9d725b) came before it; their flat clock figures were read on placement
estimates, and their ring writer lacks the deferred timer MSI repair.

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

All figures below come from the build of `runs/make_signoff_3.rst`: `make
signoff NUM_CORES=6 TOP_THREADS=8 SIGNOFF_CORES=4 SIGNOFF_JOBS=2
SIGNOFF_RECORD=--record` in a fresh clone with an empty build folder on
2026-12-24 and 25. The bank was built at commit 2382513 and the ring writer
at 454afdd (the same flow inputs for the bank); the second invocation, at
de8a416 (6,894 s), reused both by their input hashes and ran the top, every
sign-off run and every check. Its first ring writer run failed only on a
pending row that nothing failed under any more; with that row removed
(f105b94) the run was repeated and passed before the top's run started. The
sign-off runs are recorded in `runs/signoff.csv`.

- `veq_bank`: SIGNOFF PASS, 28 checks passed, `lock` among them.
- `veq_ring`: SIGNOFF PASS, 28 passed.
- `veq_top`: SIGNOFF PASS, 29 passed, `levels` among them.
- Every project check that `make signoff` runs passes, and
  `signoff/pending` is empty.
- Release 1.2: `signoff run --release` passes at every level on this build
  (bank and ring writer 29 checks, top 30), on the pending list of commit
  44cfb83, and `make handoff` wrote every view.

![veq_top routed: three banks in the north row; a bank, the sensor and its keep-out and the ring writer in the south row; the spine between them, port groups on the west and east edges](runs/img/veq_top_routed.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| records per cycle | >= 0.99 | 0.9961 | bench `test=workload`, every level's sign-off run |
| latency, acceptance to `axi_awvalid` | <= 16 cycles | 14 | same |
| setup slack at SS, extracted | >= 0 | bank +21.0 ps, ring writer +26.0 ps, top +10.9 ps | `signoff run`, build of de8a416 (`runs/make_signoff_3.rst`) |
| hold slack, extracted, both modes, SS and FF | >= 0 | bank +8.0 ps, ring writer +8.0 ps, top +6.2 ps (shift, FF; +17.1 ps in func) | same |
| clock-pin slew at TT | <= 60 ps | within at every level (clocks passes) | same |
| flat timing, both modes, SS and FF | >= 0 | func SS setup +14.1 ps, func FF hold +8.0 ps, shift SS hold +21.2 ps; every mode and corner met | `make flat-timing`, same build |
| insertion delay, `clk` port to every flop and SRAM | <= 560 ps | 515.9 ps at the ring writer | `make top-clock-latency`, same build, SS, final netlists and extracted parasitics |
| clock skew across both levels | <= 100 ps | 94.3 ps, the ring writer's own spread (421.6 to 515.9 ps) | same |
| static IR drop | VDD, VSS <= 2.5% in all; shares 0.5% partition, 2% top | bank 0.46% and 0.43%, ring writer 0.45% and 0.43%, top 1.58% and 1.61% | `signoff run`, ir, same build |
| `VDD_SNS` drop | <= 2% at 1 mW | 0.15%, fed from its own bump only | top `signoff run`, ir; `make vdd-sns-stack` passes |
| sensor pins, setup and hold | 90 ps, 25 ps | every pin met at SS and FF; code and toggle within their bound | `make sensor-timing`, same build |
| sensor keep-out | no cell, no M1-M4 shape in 5 um | 0 cells, 0 shapes over 15,982 routed nets | `make keepout`, same build |
| SLVT share | <= 28% | 0% of 109,360 cells | `make vt-share`, same build |
| one budget set at all four bank placements | every port within its budget | met at SS and FF; least margins 7.1 ps (ring writer `ret_*` minimum, FF) and 25.4 ps (ring writer `sync_*` maximum, SS) | `make port-budgets`, same build; `doc/budgets.rst` |
| clock routes | each clock net within 1.5 times its estimate | every net at every level within; 0.94 to 0.96 of the estimate in all | `make clock-routes`, same build |
| utilization | | bank 57.5%, ring writer 56.5%, top 62.7% | `make utilization`, same build |
| detailed route | 0 markers | 0 at every level: bank and ring writer after their last ECO router run, the top after its route and after its ECO round (2 nets) | `runs/make_signoff_3.rst` |
| power at the workload | | bank 37.54 mW, ring writer 51.02 mW, top 210.60 mW in all (`VDD_SNS` 1.0 mW, the sensor's stated figure) | `signoff run`, power |
| die | <= 100,000 um2 | 447.12 x 223.56 um (99,958 um2) | outline goal |
| partition outlines | bank <= 11,400, ring writer <= 15,100 um2 | 11,305 and 15,031 um2 | outline goals |
| mutants / coverage | signoff's bars | pass at every level | `make test`, `signoff run` |

The top's power counts each partition with its own run's figure and the
sensor at 1 mW; the top's own cells take 8.4 mW. SRAM and sensor power are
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
- SIGNOFF PASS at every level on the build of `runs/make_signoff_3.rst`,
  with flat timing in both modes at SS and FF, flat insertion delay and
  skew on extracted parasitics, the budget set at all four bank placements,
  every clock net's route, the sensor's interface, keep-out and `VDD_SNS`
  figures, scan shift through every chain, the four-state check, SLVT share
  and utilization.
  `signoff run --release` passes at every level (release 1.2).
- The clock tree steps that close the skew and the ring writer's setup:
  clock gate copies and delay buffer removal in the bank, and late clock
  gates for the ring writer's two write-data skid gates (`doc/clocking.rst`,
  Partition trees). The bank's `ret_*` minimum is -75 ps
  (`doc/budgets.rst`).
- Releases 1.0 (`runs/release_1_0.rst`, commit c9d725b) and 1.1
  (`runs/release_1_1.rst`, commit 7b7206c) passed their sign-off at every
  level; their flat insertion delay and skew were read on placement
  estimates, and their ring writer lacks the deferred timer MSI repair.
- The deferred timer MSI repair (a written record raises the MSI once the
  timer has reached a non-zero limit), with the bench's `deferred_timer` test
  that fails on the ring writer before it, a planted-fault case in `make
  bench-fails`, and the pipeline model; bench, coverage and mutants pass at
  every level on the builds of db2331f and de8a416.
- Partition abstracts that cover every partition shape in the pin openings:
  `make check-abstracts` passes on the builds of db2331f and de8a416, and
  the top routes on them to 0 markers.
- `make test` as described above (`.ci/run` on a clean checkout with an
  empty HOME: 965 s in CI at commit c9d725b; in clones of our own, 1,233 s
  at commit 1713eda with no flow run beside it, 1,392 s at commit 35e8ac1
  beside a partition route, 1,166 s at commit 3228646, 1,373 s at
  commit 2fbffc9 beside the release build, 1,074 s at commit 13f1219,
  1,373 s at commit 04ad67c beside a partition route, 1,198 s at commit
  3357312, 1,390 s at commit de8a416 beside the partitions' flows, and
  1,605 s at commit 44cfb83 beside the release runs).
- The project's own checks, each with a `-fails` target: `make scan-shift`,
  `make xcheck`, `make check-abstracts`, `make clock-routes`, and the flat
  timing, budget, sensor, utilization, SLVT, keep-out and stack checks that
  `make signoff` runs.
- Hand-off views: `make handoff` (after `make signoff`) writes the GDS (the
  top's with the partitions merged), LEF, Liberty at SS, TT and FF, netlist,
  SPEF and SDC by mode of the top and of each partition to
  `build/flow/handoff`; none is committed.

Open:

- The top's placement is not repeatable to the last flip at eight threads:
  on identical inputs, 7 instances came out in another orientation than in
  the 27c1e02 build (`runs/release_1_1.rst`).

Known weaknesses, found by reasoning or by probes and not yet answered:

- Flat skew passes by 5.7 ps, and only at SS: the ring writer's own spread
  (94.3 ps) sets it. The late clock gates' 563 registers are its latest; on
  extracted parasitics their gates came about 61 ps later than on the build
  of db2331f, where the tree step's estimate gave 44 ps
  (`runs/make_signoff_3.rst`). Flat skew at FF is not measured.
- The bank's setup at SS fell from +41.3 ps to +21.0 ps with the gate
  copies, and the top's hold is +6.2 ps (mode `shift`, FF, from `rst_n`).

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
