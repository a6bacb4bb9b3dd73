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

The design is not signed off. Both partitions were rebuilt from their
floorplans on a denser supply grid, with their leaf clock buffers moved to
their registers and no routing rule on clock nets (build of commit 2f300a7,
`runs/partition_rebuild.rst`), and the top was rebuilt on their routed views
with port buffers, a `scan_en` buffer tree and doubled M5 and M7 straps (top
flow of commit a027bc9 up to its tree; route of commit 417fa66, which repairs
hold 30 ps above zero, and final stage with `TOP_ECO=0`, since the ECO
round's reroute of the first route stayed at 121 markers;
`runs/veq_top_route4.rst`). Sign-off runs, all recorded: bank and ring
writer 04:38, top 05:16 and 05:53.

- `veq_bank`: SIGNOFF OPEN, 27 checks passed; open only `ir` (VSS 0.70%
  against the 0.5% share, on one rail under the register files).
- `veq_ring`: SIGNOFF OPEN, 27 checks passed; open only `slack` (setup
  -12.1 ps at SS on 9 endpoints).
- `veq_top`: SIGNOFF OPEN, 27 checks passed (run of 05:53, recorded); open
  `ir` (VSS 2.73% against 2%) and `levels` (the partitions are OPEN). Its
  run of 05:16 failed only on the pending row for hold, which no longer
  fails and was taken out. The first top of this build, routed with hold
  repaired at 10 ps, read hold -7.5 ps at FF (run of 04:20).

Commit 598f9f8 and later hold the fixes for the two partition misses (the
macro grid's halo, and a route ECO that aims 30 ps above zero for setup). A
build of them in a separate folder passed the bank's `ir` (signoff run with
`--only ir`) and gave the ring writer +24.9 ps of setup after its ECO round;
its full run then missed hold by 1.0 ps at SS (`ret_data[110]`) and by
6.4 ps at FF in shift from `rst_n`, whose shift floor the constraints now
state. Those builds have no top yet. Bench figures come from commit 9ebec8e
and were confirmed after every bench change since.

![veq_top routed: three banks in the north row; a bank, the sensor and the ring writer in the south row; the spine between them](runs/img/veq_top_routed.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| records per cycle | >= 0.99 | 0.9961 | bench `test=workload` |
| latency, acceptance to `axi_awvalid` | <= 16 cycles | 14 | bench `test=workload` |
| setup slack at SS, extracted | >= 0 | bank +63.7 ps, ring writer -12.1 ps (missed, 9 endpoints), top +12.9 ps | `signoff run`, bank and ring writer 04:38, top 05:16 |
| hold slack, extracted, both modes | >= 0 | bank +7.7 ps, ring writer +7.5 ps, top +1.6 ps | same |
| clock-pin slew at TT | <= 60 ps | bank 46.1, ring writer 57.8, top 31.6 ps | same, clocks |
| flat timing, both modes, SS and FF | >= 0 | func SS setup -21.4 ps (a chain tail to `scan_out[6]`, missed); hold met in both modes at SS and FF (least +1.6 ps at FF); shift met | `make flat-timing`, this build |
| insertion delay, `clk` port to every flop and SRAM | <= 560 ps | 596.2 ps at bank 2 (missed; 539.0 on the tree step's parasitics) | `make top-clock-latency` on the routed levels' SPEF, SS |
| clock skew across both levels | <= 100 ps | 145.6 ps (missed; 68.1 on the tree step's parasitics) | same |
| static IR drop | VDD, VSS <= 2.5% in all, shares 0.5% partition, 2% top | bank VDD within, VSS 0.70% (missed); ring writer 0.47%; top VDD within, VSS 2.73% (missed) | `signoff run`, ir |
| `VDD_SNS` drop | <= 2% at 1 mW | 0.13%, fed from its own bump only (run of 22:25; stack unchanged, `make vdd-sns-stack` passes on this build) | top `signoff run`, ir |
| sensor pins, setup and hold | 90 ps, 25 ps | every pin met at SS and FF, least hold slack 92.9 ps (trim, FF); code and toggle within their bound | `make sensor-timing`, this build |
| sensor keep-out | no cell, no M1-M4 shape in 5 um | 0 cells, 0 shapes | `make keepout` |
| SLVT share | <= 28% | 0% of 106,616 cells | `make vt-share` |
| utilization | | bank 56.9%, ring writer 56.3%, top 62.7% | `make utilization` |
| detailed route | 0 markers | bank 0, ring writer 0 after the ECO round; top 0 (route with hold at 30 ps, no ECO round) | runs/partition_rebuild.rst, runs/veq_top_route4.rst |
| power at the workload | | bank 37.3 mW, ring writer 51.0 mW, top 209.4 mW in all | `signoff run`, power |
| die | <= 100,000 um2 | 447.12 x 223.56 um (99,958 um2) | outline goal |
| partition outlines | bank <= 11,400, ring writer <= 15,100 um2 | 11,305 and 15,031 um2 | outline goals |
| mutants / coverage | signoff's bars | pass at every level | `make test`, `signoff run` |

The sign-off runs and the project's checks were run by hand, in the order
that `make signoff` runs them, on this session's stage results. A `make
signoff` from a clean checkout has not been run.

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
- The partitions' trees trimmed to within 35 ps of their latest leaf, leaf
  buffers moved to their registers, no routing rule on clock nets, the
  bottom row dropped so that every cell reaches VSS, and a supply grid at
  2.7 um with macro straps (runs/partition_trees.rst,
  runs/partition_grid.rst, runs/partition_rebuild.rst). Partition
  electrical, clocks and shift-mode hold now pass, and so do the top's
  electrical (port buffers, `scan_en` tree), clocks and DRC (four rows of
  cuts in the M5 to M8 stacks).
- `make test` as described above (1,338 s from a clean clone of commit
  b7a14b4 with an empty HOME, `.ci/run`).
- The project's own checks, each with a `-fails` target: `make scan-shift`,
  `make xcheck`, `make check-abstracts` (every partition wire obstructed in
  the top's abstracts, pins open), `make clock-routes` (routed clock length
  against estimate), and the flat timing, budget, sensor, utilization, SLVT,
  keep-out and stack checks that `make signoff` runs.

Open (each miss stands in `signoff/pending`):

- `veq_bank` IR: VSS 0.70% on one rail under the register files, which the
  macro grid's halo left without vias; fixed in commit 598f9f8 and passed in
  a build of it, not yet in the landed build.
- `veq_ring` setup: -12.1 ps at SS; the ECO round now aims at +30 ps and
  gave +24.9 ps in the later build, whose sign-off run then missed hold by
  1.0 ps at SS.
- `veq_top` IR: VSS 2.73% against 2% in the spine, 30 um from the nearest
  VSS bumps; bump plan and mesh not revisited.
- `veq_top` levels: the partitions are not PASS.
- The top's ECO round (`TOP_ECO=1`, the default) rerouted 146 nets with 121
  markers left after ten passes, after a restart on a pin without an access
  point; the landed top was taken without it.
- `make check-abstracts` finds partition wires beside a pin inside its
  opening; the top's DRC and LVS pass on the merged GDS.
- `make clock-routes` finds one bank leaf net at 1.53 times its estimate.
- Flat timing (functional setup -21.4 ps on a chain tail to `scan_out[6]`),
  flat insertion delay and skew (596.2 and 145.6 ps: bank 2's trunk arrival
  and each bank's own spread), and port budgets (bank 2 `dsp_` 40.0 ps over
  at SS, the ring writer's AXI and sync ports, min budgets).
- The hold listing by level and class (`make hold-classes`,
  runs/hold_classes.txt) lists the landed top's worst endpoint at +1.6 ps,
  as flat timing does. On the first top of this build it listed -6.4 ps where
  flat timing read -7.5 ps; why its path selection missed that endpoint is
  not yet known.
- `make signoff` has not been run end to end from a clean checkout.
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
- The clock plan review's findings CK2 (the SS balance does not hold at FF
  between wire and cells), CK3 (the top's gated registers untimed in shift in
  OpenSTA) and CK5 (two splits of the 560 ps) are open
  (`doc/design_review.rst`).
- The bank's M5 supply straps end 0.023 um past its north edge, which faces
  the top's die edge in both rows; the merged GDS's DRC decides.
