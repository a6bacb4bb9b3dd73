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

Release 1.0 is commit c9d725b: one `make signoff` from a clean checkout of it
gives SIGNOFF PASS at every level with flat timing clean, and `signoff run
--release` passes at every level on that build (`runs/release_1_0.rst`).
Three of the project's own checks still miss: port budgets, abstract
openings and clock routes. Each has had three attempts; the third for the
budgets, a re-derived set, has not yet been through a whole build. They
stand in the pending list and under "Status" below.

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

All figures below come from one build: `make signoff` in a clean clone of
commit c9d725b, from 15:01 to 18:44 on 2026-12-23 (13,332 s), with nothing
changed while it ran, and the sign-off runs recorded in `runs/signoff.csv`
(`runs/release_1_0.rst`). It repeats the build of `runs/make_signoff.rst`
exactly (the same route markers pass by pass and the same recorded figures),
now in one pass. Later commits on main change the port budget check's
counting (193abb7), records and docs, and no flow stage.

- `veq_bank`: SIGNOFF PASS, 27 checks passed; `--release` SIGNOFF PASS, 28 passed.
- `veq_ring`: SIGNOFF PASS, 27 checks passed; `--release` SIGNOFF PASS, 28 passed.
- `veq_top`: SIGNOFF PASS, 28 checks passed, `levels` among them;
  `--release` SIGNOFF PASS, 29 passed.
- The project's checks pass except `make port-budgets`, `make
  check-abstracts` and `make clock-routes` (pending list).

![veq_top routed: three banks in the north row; a bank, the sensor and its keep-out and the ring writer in the south row; the spine between them, port groups on the west and east edges](runs/img/veq_top_routed.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| records per cycle | >= 0.99 | 0.9961 | bench `test=workload`, every level's sign-off run |
| latency, acceptance to `axi_awvalid` | <= 16 cycles | 14 | same |
| setup slack at SS, extracted | >= 0 | bank +42.8 ps, ring writer +26.7 ps, top +20.8 ps | `signoff run`, `make signoff` of c9d725b (15:01) |
| hold slack, extracted, both modes, SS and FF | >= 0 | bank +7.6 ps, ring writer +3.5 ps, top +6.3 ps | same |
| clock-pin slew at TT | <= 60 ps | top 26.2 ps; partitions within (clocks passes) | same |
| flat timing, both modes, SS and FF | >= 0 | func SS setup +17.5 ps, func FF hold +5.9 ps, shift SS hold +22.2 ps, shift FF hold +5.9 ps | `make flat-timing`, same build |
| insertion delay, `clk` port to every flop and SRAM | <= 560 ps | 546.4 ps at bank 2 | `make top-clock-latency`, same build, SS |
| clock skew across both levels | <= 100 ps | 72.2 ps | same |
| static IR drop | VDD, VSS <= 2.5% in all; shares 0.5% partition, 2% top | bank 0.46% and 0.43%, ring writer 0.45% and 0.43%, top 1.58% and 1.61% | `signoff run`, ir |
| `VDD_SNS` drop | <= 2% at 1 mW | 0.15%, fed from its own bump only | top `signoff run`, ir; `make vdd-sns-stack` passes |
| sensor pins, setup and hold | 90 ps, 25 ps | every pin met at SS and FF, least hold slack 133.0 ps (enable, FF); code and toggle within their bound | `make sensor-timing`, same build |
| sensor keep-out | no cell, no M1-M4 shape in 5 um | 0 cells, 0 shapes over 16,386 routed nets | `make keepout`, same build |
| SLVT share | <= 28% | 0% of 106,417 cells | `make vt-share`, same build |
| one budget set at all four bank placements | every port within its budget | missed: banks 0 and 3 `ret_` 738.0 ps against 700, the ring writer's AXI and sync ports up to 659.4 ps against 550, outputs' minimums down to -102.7 ps (`rrsp_`); bank 2 `dsp_` 641.4 ps of 650 | `make port-budgets` (check of 193abb7), same build |
| utilization | | bank 56.9%, ring writer 56.4%, top 62.7% | `make utilization`, same build |
| detailed route | 0 markers | bank, ring writer and top 0 after their ECO rounds | runs/release_1_0.rst |
| power at the workload | | bank 37.27 mW, ring writer 51.10 mW, top 209.48 mW in all (VDD 208.48 mW, `VDD_SNS` 1.0 mW, the sensor's stated figure) | `signoff run`, power |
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
  (runs/route_eco.rst) and copies a clock leaf buffer where a register clock
  pin is over 60 ps at SS.
- SIGNOFF PASS at every level, flat timing in both modes at SS and FF, flat
  insertion delay and skew, the sensor's interface, keep-out and `VDD_SNS`
  figures, scan shift through every chain, the four-state check, SLVT share
  and utilization, all on the build of release 1.0 (`runs/release_1_0.rst`),
  one `make signoff` from a clean checkout of commit c9d725b.
- `make test` as described above (`.ci/run` on a clean checkout with an
  empty HOME: 965 s in CI at commit c9d725b, and 1,233 s at commit 1713eda
  in a clone of our own, with no flow run beside it).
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

- Port budgets: one budget set does not yet hold at every placement. Counted
  as the timer applies the partitions' SDC, banks 0 and 3 `ret_` reach 738.0
  and 735.0 ps against 700, the ring writer's AXI and sync ports 555.3 to
  659.4 ps against 490 and 550 (the top's port buffers, a 103 ps hold buffer
  on `axi_bvalid` and `sync_ready`, its output gating), and outputs'
  minimums miss by up to 102.7 ps (`rrsp_`), since the capturing register's
  late arrival meets the partition reference's early one. A set re-derived
  from these figures holds at the top; the partitions built to it fail
  their sign-off only on paths inside them, the bank on one scan input's
  hold (-4.6 ps at FF), the ring writer on one setup endpoint (-1.1 ps at
  SS) and six scan inputs' hold (-11.2 ps at FF) (`doc/budgets.rst`, A
  re-derived set).
- `make check-abstracts`: 12 bank and 14 ring writer wire shapes lie in pin
  openings that are a wide spacing wider than the pin; the top's DRC and LVS
  on the merged GDS pass. Routing obstructions beside the partition pins
  broke the pins' own spacing (runs/abstract_pin_slots.rst).
- `make clock-routes`: two bank and four ring writer leaf nets are routed
  1.59 to 2.03 times their estimate.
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
