# stpb_cluster

`stpb_cluster` is the four-port STP/SATA bridge cluster of a SAS expander. Each
port emulates an STP target for one SATA drive: it affiliates up to three
initiators, queues their NCQ commands, serializes them onto the drive's 32
tags, and sends every answer of the drive back to the initiator that owns it,
in the drive's order. Data FIS payload passes through one 512x32 SRAM per
direction and port. The block is built on sky130hd under a restricted cell
list, at 75 MHz, with eight SRAMs, and is placed and routed flat.

![Placed layout: the SRAM double row across the middle, logic bands north and south, colored by placement density](doc/images/layout.png)

The picture is the detailed placement of run
[trial_placement_3](runs/trial_placement_3.rst), made by `make picture`.

## Status

The RTL, the testbench and the flow through detailed placement are in place.
No clock tree, routing or GDS has been built yet, and the design is **not
signed off**. Figures below come from the runs named, on the commits named
there; the bench figures are from commit 4f0d905.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk setup at ss_100C_1v60 | 13.333 ns, slack >= 0 | +0.011 ns, placed, ideal clock | [trial_placement_3](runs/trial_placement_3.rst) |
| cfg_clk setup at ss_100C_1v60 | 26.667 ns, slack >= 0 | +3.219 ns, placed, ideal clock | [trial_placement_3](runs/trial_placement_3.rst) |
| Hold at ff_n40C_1v95 | slack >= 0 | not judged (no clock tree) | |
| core_clk insertion at ss | at most 3.5 ns | not built | |
| Standard cells | about 39,000 | 70,559 synthesized at three contexts | [contexts](runs/contexts.rst) |
| SRAMs | eight 512x32 | 8 | |
| Outline | 1.6:1, 46% starting utilization | 3345.58 x 2088.96 um (1.602), 46.00% | [trial_placement_3](runs/trial_placement_3.rst) |
| Throughput | 1000 dwords per kcycle on each stream | 1000 on all eight streams | bench run `test=workload` |
| Latency edge to edge | at most 8 cycles | 6 cycles both ways | bench run `test=workload` |
| Signal layers | met1 to met4 | not routed | |
| Static IR drop | at most 2% per rail | not run | |
| Banned cells | none | none in the synthesized and placed netlists | `make check-cells` |
| Sign-off | SIGNOFF PASS | lock, design and bench pass; the whole run has not been made | `signoff run` |

Closed: the specification and interface, the protocol models, the RTL at
full size, the self-checking testbench in both simulators, the restricted
library and banned-cell check, the constraints for both modes, synthesis, and
the flow through detailed placement with scan chains and its checks.

Open:

- Clock trees (DR9), hold repair, routing, antenna repair, fill and GDS.
- The whole sign-off run, the shift-mode scan flush simulation, the four-state
  reset check, coverage, and the sign-off faults check of the planted
  `cfg_phase` fault.
- The cell count is 1.8 times the plan's estimate; see
  [contexts](runs/contexts.rst) for where the cells go.
- The register read path (cfg_clk to core_clk, one core period) has no setup
  margin at placement.
- DR4's run on the reference model alone and its double-length run; DR5's run
  has 23 tags outstanding, as three contexts hold at most 24.

## Using it

You need the sign-off command `signoff`, the four tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, Yosys and the
sky130A kit (`$PDK_ROOT`, sky130_fd_sc_hd and sky130_sram_macros). The
protocol models also need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | everything CI runs (`.ci/run` calls it) |
| `make lib` | restricted library views under `build/lib` |
| `make synth` | synthesized netlist and cell count |
| `make gplace`, `make place` | flow through global or detailed placement |
| `make bench` | the top-level testbench in both simulators |
| `make model`, `make model-faults` | the protocol models, and their old rules each failing |
| `make check-cells`, `make check-floorplan` | banned cells, floorplan and scan targets |
| `make equivalence NETLIST=... SCAN=1` | equivalence of a netlist with the RTL |

`make test` runs sign-off's lock, design, bench and mutant checks and the
four-state bench beside the chain of restricted library, synthesis, global
placement with the flow's checks, the floorplan and banned-cell checks,
equivalence of the placed netlist and sign-off's early checks, and closes
with a count of passed and failed steps.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, reference model, drive model, unit benches |
| `model/` | Murphi models of the NCQ tag protocol |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout flow: Tcl library, block scripts by stage, make rules |
| `scripts/` | restricted library, banned-cell and floorplan checks, test run |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `tools/` | everything that names the four tools |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | run table and records |
| `tests/` | test inputs the project writes, and planted faults |
