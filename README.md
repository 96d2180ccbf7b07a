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
[clock_balance](runs/clock_balance.rst), drawn by `flow/picture.tcl`.

## Status

The RTL is frozen, and the outline with it (see the specification's
Floorplan section). The flow builds the layout from a clean checkout to GDS
in about 4 minutes at 8 threads, and `make signoff` runs the sign-off
command and the own checks on it. The second whole run of the sign-off command,
on commit 35c8794, gives **SIGNOFF PASS** ([signoff_2](runs/signoff_2.rst)).
The design is still **not signed off**, because the project's own clock
report fails: the core_clk insertion delay misses the specification's
3.5 ns. That miss stands in `signoff/pending`. Figures come from that run
and its layout (the layout of [clock_balance](runs/clock_balance.rst), as
`make gds` builds it) unless the table names another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | [signoff_2](runs/signoff_2.rst) |
| Own checks | all pass | clock report fails (insertion, below); floorplan, banned cells, outline, scan flush and four-state reset pass | [signoff_2](runs/signoff_2.rst) |
| Setup, both modes, three corners | slack >= 0 | +0.438 ns at ss (func), the worst | [signoff_2](runs/signoff_2.rst) |
| Hold, both modes, three corners | slack >= 0 | +0.052 ns at ff, the worst | [signoff_2](runs/signoff_2.rst) |
| Slew, capacitance, fanout, port buffers | the constraints' and Liberty's limits | pass (19 of 19 items) | [signoff_2](runs/signoff_2.rst) |
| Port-register skew | within 0.5 ns of the mean arrival | 0.479 ns | [signoff_2](runs/signoff_2.rst) |
| Clock-pin slew at tt | at most 150 ps | 128 ps | [signoff_2](runs/signoff_2.rst) |
| core_clk insertion at ss | at most 3.5 ns | **3.56 ns mean, 3.92 ns max: missed** | [clock_balance](runs/clock_balance.rst) |
| cfg_clk mean against core_clk's | within 0.5 ns | -0.10 ns | [clock_balance](runs/clock_balance.rst) |
| Standard cells | about 39,000 | 70,790 synthesized at three contexts | [contexts](runs/contexts.rst), [signoff_2](runs/signoff_2.rst) |
| SRAMs | eight 512x32 | 8 | |
| Outline | 1.6:1, 46% starting utilization, frozen at RTL freeze | 3345.58 x 2091.68 um (1.599), 46.00% | doc/spec.rst, Floorplan |
| Throughput | 1000 dwords per kcycle on each stream | 1000 on all eight streams, also on the reference model alone and at double length | bench runs `test=workload`, `make bench-model`, `make bench-long` |
| Latency edge to edge | at most 8 cycles | 6 cycles both ways | bench run `test=workload` |
| Global route overflow | none | 20 gcells over the planning capacity, none short of tracks | [clock_balance](runs/clock_balance.rst) |
| Routing | met1 to met4, no violation | 0 router violations, antennas pass, DRC 0 markers, LVS passes | [signoff_2](runs/signoff_2.rst) |
| Static IR drop | at most 2% per rail | 0.05% on each rail, SRAMs at 6 mW (estimate) | [signoff_2](runs/signoff_2.rst) |
| Banned cells | none | none in the synthesized and routed netlists and DEFs | `make check-cells`, [signoff_2](runs/signoff_2.rst) |
| Coverage | 90% lines and branches | 97.4% lines, 94.9% branches | [signoff_2](runs/signoff_2.rst) |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | [signoff_2](runs/signoff_2.rst), [bench_mutants](runs/bench_mutants.rst) |

Closed: the specification and interface, the protocol models, the RTL at
full size and its freeze, the self-checking testbench in both simulators,
DR4's runs on the reference model alone and at double length, DR5's run
with 31 tags outstanding at four contexts, the four-state reset check on the
RTL and the routed netlist, the scan flush of all 16 chains of the routed
netlist, the restricted library and banned-cell check, the constraints for
both modes, synthesis, equivalence of the placed netlist with the RTL, the
flow to GDS with its checks, and the hand-off views.

Open:

- core_clk insertion at ss, 3.56 ns mean and 3.92 ns max against 3.5 ns.
  Every tap is delayed to the latest one, at the far north corners, so that
  the port registers stay within 0.5 ns of the mean arrival. Seven branch
  structures were tried ([clock_balance](runs/clock_balance.rst)).
- Equivalence of the routed netlist in the project's own run: the check ran
  out of its 1,800 s budget undecided (1,144 registers unpaired, the clock
  gate copies among them). Sign-off's equivalence check of the final
  netlist against the synthesized one passes.
- Global route leaves 20 gcells over the planning capacity, none short of
  tracks; detailed routing ends with no violation.
- The cell count is 1.8 times the plan's estimate; see
  [contexts](runs/contexts.rst) for where the cells go.
- One mutant survives the bench, frame classification while
  `sas0_rx_valid` is low. It changes no output: while `frame_cut` is high
  the class is already forced to ignore, so the `~in_valid` term is
  redundant, and a proof of `stpb_sas_rx` shows every register and output
  equal ([bench_mutants](runs/bench_mutants.rst)).
- The three faults planted for the new bench checks (`tests/faults`) were
  listed under `[[fault]]` after the whole run; `signoff run --only faults`
  on commit 35c8794 with them passed 4 of 4, and a whole run has not yet
  judged them.
- The bench pins the cfg reset release to the edge the RTL shows; the
  interface states the release edge but not the idle slave's answer time.
- The SRAM timing and power views are typical only, so paths and power
  through them are estimates.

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
| `make bench-model`, `make bench-long`, `make bench-contexts4` | the workload on the reference model alone and at double length, and the block at four contexts with the NCQ error at 31 tags |
| `make test-bench-checks`, `make test-bench-faults` | those runs' checks, and the bench on three planted faults, each seen to fail |
| `make model`, `make model-faults` | the protocol models, and their old rules each failing |
| `make check-cells`, `make check-floorplan` | banned cells, floorplan and scan targets |
| `make equivalence NETLIST=... SCAN=1` | equivalence of a netlist with the RTL |
| `make signoff` | builds to GDS, then runs the whole sign-off command and the own checks (banned cells, outline, floorplan, clock report, scan flush, four-state reset) on the routed layout, with a line per check; logs under `build/signoff` |
| `make handoff` | GDS, abstract LEF, routed netlist with and without supplies, SPEF at min, nom and max RC, SDC of both modes and a timing model per corner, under `build/handoff` |
| `make check-outline`, `make test-check-outline`, `make test-handoff` | outline and starting utilization, and the outline and view checks each seen to fail on bad inputs |
| `make check-cfg-reset`, `make test-check-cfg-reset` | no flop on cfg_clk takes the cfg reset asynchronously, and the check seen to fail on a bad input |

`make test` runs sign-off's lock, design, bench and mutant checks and the
four-state bench beside the chain of restricted library, synthesis, global
placement with the flow's checks, the floorplan and banned-cell checks,
the cfg reset structure check, equivalence of the placed netlist and sign-off's early checks, and closes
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
