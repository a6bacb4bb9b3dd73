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

Release 1.1 is commit 7b7206c, with the second partition budget set and a
route ECO stage of three rounds: one `make signoff` from a clean checkout of
it (17,503 s) gives SIGNOFF PASS at every level with flat timing clean, and
`signoff run --release` passes at every level on that build
(`runs/release_1_1.rst`). Two of the project's own checks miss on it, both
in `signoff/pending`: one port budget by 0.3 ps, and the abstract openings.
Release 1.0 (commit c9d725b, `runs/release_1_0.rst`) came before it. Later
commits (07d98e8 to the head) change the flow: partition abstracts that
cover the partition shapes in the pin openings, and a top ECO that
routes without the tree's clock rule. A top built with them passes
routing, drc, lvs, slack and macros (`runs/abstract_shapes.rst`), but no
whole `make signoff` has run on them yet.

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

All figures below come from the build of release 1.1: `make signoff
NUM_CORES=6 TOP_THREADS=8 SIGNOFF_CORES=4 SIGNOFF_JOBS=2
SIGNOFF_RECORD=--record` in a fresh clone of commit 7b7206c with an empty
build folder, 03:02 to 07:54 on 2026-12-24 (`runs/release_1_1.rst`). The
sign-off runs are recorded in `runs/signoff.csv`, and `signoff run
--release` passed at every level on the same databases.

- `veq_bank`: SIGNOFF PASS, 27 checks passed; `--release` 28 passed.
- `veq_ring`: SIGNOFF PASS, 27 checks passed; `--release` 28 passed.
- `veq_top`: SIGNOFF PASS, 28 checks passed, `levels` among them;
  `--release` 29 passed.
- The project's checks pass except `make port-budgets` (bank 2's `rst_n`
  minimum at FF, 0.3 ps short) and `make check-abstracts` (pending list).

![veq_top routed: three banks in the north row; a bank, the sensor and its keep-out and the ring writer in the south row; the spine between them, port groups on the west and east edges](runs/img/veq_top_routed.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| records per cycle | >= 0.99 | 0.9961 | bench `test=workload`, every level's sign-off run |
| latency, acceptance to `axi_awvalid` | <= 16 cycles | 14 | same |
| setup slack at SS, extracted | >= 0 | bank +41.3 ps, ring writer +0.8 ps, top +10.8 ps | `signoff run`, build of release 1.1 (`runs/release_1_1.rst`) |
| hold slack, extracted, both modes, SS and FF | >= 0 | bank +8.0 ps, ring writer +8.1 ps, top +18.9 ps | same |
| clock-pin slew at TT | <= 60 ps | within at every level (clocks passes) | same |
| flat timing, both modes, SS and FF | >= 0 | func SS setup +11.4 ps, func FF hold +8.0 ps, shift SS hold +19.6 ps, shift FF hold +8.0 ps | `make flat-timing`, same build |
| insertion delay, `clk` port to every flop and SRAM | <= 560 ps | 530.3 ps at the ring writer | `make top-clock-latency`, same build, SS |
| clock skew across both levels | <= 100 ps | 78.1 ps | same |
| static IR drop | VDD, VSS <= 2.5% in all; shares 0.5% partition, 2% top | bank 0.47% and 0.43%, ring writer 0.45% and 0.43%, top 1.58% and 1.61% | `signoff run`, ir |
| `VDD_SNS` drop | <= 2% at 1 mW | 0.15%, fed from its own bump only | top `signoff run`, ir; `make vdd-sns-stack` passes |
| sensor pins, setup and hold | 90 ps, 25 ps | every pin met at SS and FF, least hold slack 131.5 ps (enable, FF); code and toggle within their bound | `make sensor-timing`, same build |
| sensor keep-out | no cell, no M1-M4 shape in 5 um | 0 cells, 0 shapes over 16,067 routed nets | `make keepout`, same build |
| SLVT share | <= 28% | 0% of 109,756 cells | `make vt-share`, same build |
| one budget set at all four bank placements | every port within its budget | met at SS; at FF every port but one: bank 2's `rst_n` minimum 19.7 ps against 20 (-0.3 ps; +1.1 ps on the build of 27c1e02) | `make port-budgets`, same build; `doc/budgets.rst` |
| clock routes | each clock net within 1.5 times its estimate | bank, ring writer and top pass (routed 0.95 to 0.97 of estimate in all) | `make clock-routes`, same build |
| utilization | | bank 57.4%, ring writer 56.7%, top 62.7% | `make utilization`, same build |
| detailed route | 0 markers | bank and ring writer 0 after their last ECO router run; top's round 89 markers of the router on the tree's rule (cause and fix in `runs/route_eco.rst`, The top's router markers), with sign-off's routing (0 opens, 0 shorts) and drc (0 markers) passing | `runs/release_1_1.rst` |
| power at the workload | | bank 37.33 mW, ring writer 51.09 mW, top 209.70 mW in all (`VDD_SNS` 1.0 mW, the sensor's stated figure) | `signoff run`, power |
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
  AW and W hold, response-accounting, write-cap and MSI-fence checks each
  failing on a planted fault (seven cases in `tests/cases`).
- Constraints by mode and level, the partition budget set
  (`doc/budgets.rst`), and the flow at every level from synthesis to GDS,
  with a route ECO stage that keeps every unchanged net's wires
  (runs/route_eco.rst), runs three rounds, and copies a clock leaf buffer
  where a register clock pin is over 60 ps at SS.
- SIGNOFF PASS at every level, flat timing in both modes at SS and FF, flat
  insertion delay and skew, the sensor's interface, keep-out and `VDD_SNS`
  figures, scan shift through every chain, the four-state check, SLVT share
  and utilization, on the build of release 1.0 (`runs/release_1_0.rst`),
  one `make signoff` from a clean checkout of commit c9d725b, and on the
  build of release 1.1 (`runs/release_1_1.rst`), one `make signoff` from a
  clean checkout of commit 7b7206c with `signoff run --release` passing at
  every level.
- Clock routes within 1.5 times their estimates at every level (`make
  clock-routes`, build of release 1.1). One partition budget set held at
  every port at all four bank placements at SS and FF on the build of
  27c1e02; the release 1.1 build misses one port by 0.3 ps (Open).
- `make test` as described above (`.ci/run` on a clean checkout with an
  empty HOME: 965 s in CI at commit c9d725b; in clones of our own, 1,233 s
  at commit 1713eda with no flow run beside it, 1,392 s at commit 35e8ac1
  beside a partition route, 1,166 s at commit 3228646, 1,373 s at
  commit 2fbffc9 beside the release build, and 1,074 s at commit 13f1219).
- The project's own checks, each with a `-fails` target: `make scan-shift`,
  `make xcheck`, `make check-abstracts`, `make clock-routes`, and the flat
  timing, budget, sensor, utilization, SLVT, keep-out and stack checks that
  `make signoff` runs.
- Hand-off views: `make handoff` (after `make signoff`) writes the GDS (the
  top's with the partitions merged), LEF, Liberty at SS, TT and FF, netlist,
  SPEF and SDC by mode of the top and of each partition to
  `build/flow/handoff`; none is committed.

Open (each miss stands in `signoff/pending` with its best figure and its
three attempts):

- `make port-budgets` on the release 1.1 build: bank 2's `rst_n` minimum at
  FF reads 19.7 ps against 20 ps. The build of 27c1e02 had +1.1 ps there,
  and the two tops differ only by 7 instance orientations after placement.
  The top's ECO holds no partition input's minimum with a margin
  (`runs/release_1_1.rst`).
- `make check-abstracts` on the release build: 31 bank and 9 ring writer
  wire shapes lie in pin openings that are a wide spacing wider than the
  pin. The top's DRC and LVS on the merged GDS pass. The fourth attempt,
  in the flow from commit 7c02560, writes those shapes as obstructions of
  their own width. The check passes on it, and a top built on it routes
  with 0 markers and passes routing, drc, lvs, slack and macros
  (`runs/abstract_shapes.rst`). No whole `make signoff` has run with it
  yet.
- The top's ECO round on the release build ends with 89 router markers on
  the tree's 40 clock nets with a non-default rule, which a new router
  session reads against double spacing. Sign-off's routing and drc pass.
  From commit 7c02560 the round takes the rule off, and its round on the
  top above ended with 0 markers (`runs/route_eco.rst`, The top's router
  markers). That change too awaits a whole `make signoff`.
- The top's placement is not repeatable to the last flip at eight threads:
  on identical inputs, 7 instances came out in another orientation than in
  the 27c1e02 build (`runs/release_1_1.rst`).
- The ring writer's setup slack is +0.8 ps at SS after three ECO rounds;
  its ECO rounds cannot buffer on the routed database, and a buffer added by
  hand after the slow driver read worse until routed (runs/route_eco.rst,
  Three rounds).
- The bank's clock gate copies (runs/bank_clock_spread.rst) take its
  internal spread from 82.2 to 50.1 ps routed, but are not yet routed clean
  and are off in the flow.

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
- The clock plan review's findings CK2 (the SS balance does not hold at FF
  between wire and cells), CK3 (the top's gated registers untimed in shift in
  OpenSTA) and CK5 (two splits of the 560 ps) are open
  (`doc/design_review.rst`).
- The bank's M5 supply straps end 0.023 um past its north edge, which faces
  the top's die edge in both rows; the merged GDS's DRC passes.
