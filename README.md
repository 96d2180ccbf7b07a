# stpb_cluster

`stpb_cluster` is the four-port STP/SATA bridge cluster of a SAS expander. Each
port emulates an STP target for one SATA drive: it affiliates up to three
initiators, queues their NCQ commands, serializes them onto the drive's 32
tags, and sends every answer of the drive back to the initiator that owns it,
in the drive's order. Data FIS payload passes through one 512x32 SRAM per
direction and port. The block is built on sky130hd under a restricted cell
list, at 75 MHz, with eight SRAMs, and is placed and routed flat.

![Routed layout: the SRAM double row across the middle, logic bands north and south, colored by cell density](doc/images/layout.png)

The picture is the routed layout of run
[band_branches_route](runs/band_branches_route.rst), drawn by `flow/picture.tcl`.

## Status

The RTL, the testbench and the flow to GDS are in place, and the flow
through global placement is checked in CI. A first whole sign-off run on the
routed layout passed setup and hold in both modes at all three corners,
equivalence, gate-level simulation, crossings, power, IR drop (0.05%),
routing, constraints and the placement and grid checks, and failed removal
in shift mode, slew, port buffers, antennas, clock slew and port skew, and
structure; it did not finish, so DRC, LVS and the RTL check are not judged. The design is **not signed off**; every miss stands in
`signoff/pending`. Figures come from the runs named, on the commits named
there; the bench, coverage and mutant figures are from commit 94ebcc4.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, both modes, three corners | slack >= 0 | passes at sign-off; +0.506 ns at ss in the flow | [signoff_1](runs/signoff_1.rst), [route_names_antenna](runs/route_names_antenna.rst) |
| Hold, both modes, three corners | slack >= 0 | passes at sign-off; removal in shift mode fails, -0.570 ns at ss | [signoff_1](runs/signoff_1.rst) |
| Slew, capacitance, port buffers | the constraints' and Liberty's limits | 82 pins over 0.75 ns at ss (clock tap nets), 60 ports without a buffer | [signoff_1](runs/signoff_1.rst) |
| core_clk insertion at ss | at most 3.5 ns | 2.62 ns mean, 3.23 ns max, routed | [band_branches_route](runs/band_branches_route.rst) |
| cfg_clk mean against core_clk's | within 0.5 ns | -0.30 ns, routed | [band_branches_route](runs/band_branches_route.rst) |
| Standard cells | about 39,000 | 70,798 synthesized at three contexts | [contexts](runs/contexts.rst), [read_path_split](runs/read_path_split.rst) |
| SRAMs | eight 512x32 | 8 | |
| Outline | 1.6:1, 46% starting utilization | 3345.58 x 2091.68 um (1.599), 46.00% | [read_path_split](runs/read_path_split.rst) |
| Throughput | 1000 dwords per kcycle on each stream | 1000 on all eight streams | bench run `test=workload` |
| Latency edge to edge | at most 8 cycles | 6 cycles both ways | bench run `test=workload` |
| Global route overflow | none | 13 gcells over the planning capacity, none short of tracks | [band_branches_route](runs/band_branches_route.rst) |
| Routing | met1 to met4, no violation | 0 violations in the flow; sign-off's antenna check fails 7 nets | [signoff_1](runs/signoff_1.rst) |
| Static IR drop | at most 2% per rail | 0.05% on each rail, SRAMs at 6 mW (estimate) | [signoff_1](runs/signoff_1.rst) |
| Banned cells | none | none in the synthesized, placed and routed netlists and DEFs | `make check-cells` |
| Coverage | 90% lines and branches | passes | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `signoff run --only mutants` |
| Sign-off | SIGNOFF PASS | first whole run incomplete: 20 checks pass, 5 fail, 6 not reported | [signoff_1](runs/signoff_1.rst) |

Closed: the specification and interface, the protocol models, the RTL at
full size, the self-checking testbench in both simulators, the four-state
reset check, the scan flush of all 16 chains, the restricted library and
banned-cell check, the constraints for both modes, synthesis, equivalence of
the placed netlist with the RTL, and the flow through detailed placement with
its checks.

Open:

- Sign-off misses of the first whole run (`signoff/pending`): removal of the
  reset pins in shift mode, slew on the west-north clock tap nets, buffers
  at the ports, seven antenna nets, clock-pin slew at the typical corner and
  port-register skew, and the checks that did not report (DRC, LVS, RTL).
- Equivalence of the routed netlist: the check ran out of its 1,800 s budget
  undecided (1,144 registers unpaired, the clock gate copies among them).
- Global route still leaves 13 gcells over the planning capacity.
- RTL freeze and the frozen outline.
- The cell count is 1.8 times the plan's estimate; see
  [contexts](runs/contexts.rst) for where the cells go.
- Four mutants survive the bench: the reject queue's per-entry live check on
  port 2, the write phase's close on a Data FIS's last dword on port 1 (its
  trace matches the correct design's, so it may change no output), frame
  classification while `sas0_rx_valid` is low (reachable perhaps by a close in
  the middle of a frame, which the interface does not specify), and the
  drive-to-host routing strobe on port 0.
- DR4's run on the reference model alone and its double-length run; DR5's run
  has 23 tags outstanding, as three contexts hold at most 24.
- The bench pins the cfg reset release to the edge the RTL shows; the
  interface states the release edge but not the idle slave's answer time.
- The clock tree's trunk and branch levels use clkinv_8 and clkinv_4 where
  the plan names clkbuf_8, for about 0.2 ns a level.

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
| `make cts`, `make groute`, `make route`, `make gds` | clock trees, global route, detailed route, GDS |
| `make clock-report`, `make scan-flush`, `make reset-x` | insertion and skew, scan chains, four-state reset check |
| `make bench` | the top-level testbench in both simulators |
| `make model`, `make model-faults` | the protocol models, and their old rules each failing |
| `make check-cells`, `make check-floorplan` | banned cells, floorplan and scan targets |
| `make equivalence NETLIST=... SCAN=1` | equivalence of a netlist with the RTL |
| `make signoff` | builds to GDS, then runs the whole sign-off command and the own checks (banned cells, outline, floorplan, clock report, scan flush, four-state reset) on the routed layout, with a line per check; logs under `build/signoff` |
| `make handoff` | GDS, abstract LEF, routed netlist with and without supplies, SPEF at min, nom and max RC, SDC of both modes and a timing model per corner, under `build/handoff` |
| `make check-outline`, `make test-check-outline`, `make test-handoff` | outline and starting utilization, and the outline and view checks each seen to fail on bad inputs |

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
