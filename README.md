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

Figures name the run that made them and the commit it ran on.

| Target | Limit | Measured | Run |
|---|---|---|---|
| records per cycle | >= 0.99 | 0.9961 | bench `test=workload`, commit 3db3ad2 |
| latency, acceptance to `axi_awvalid` | <= 16 cycles | 15 | bench `test=workload`, commit 3db3ad2 |

Closed:

- The testbench passes at every level (`signoff run --only lock,design,bench`,
  commit 3db3ad2).

Open:

- Placement, clock tree, routing and sign-off of every level.
- Mutants and coverage.
