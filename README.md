# stpb_cluster

`stpb_cluster` is the four-port STP/SATA bridge cluster of a SAS expander. Each
port emulates an STP target for one SATA drive: it affiliates up to three
initiators, queues their NCQ commands, serializes them onto the drive's 32
tags, and sends every answer of the drive back to the initiator that owns it,
in the drive's order. Data FIS payload passes through one 512x32 SRAM per
direction and port. The block is built on sky130hd under a restricted cell
list, at 75 MHz, with eight SRAMs, and is placed and routed flat.

![Routed layout of release 1.2: the SRAM double row across the middle, logic bands north and south, colored by cell density](doc/images/layout.png)

![The 74 spare cell groups of release 1.2, marked over the cell density](doc/images/spares.png)

The pictures are the final stage of the layout that run
[signoff_6](runs/signoff_6.rst) judged, drawn by `flow/picture.tcl`
(`make picture spare-picture PICTURE_STAGE=10_eco`).

## Releases

| Release | Commit | State | What changed |
|---|---|---|---|
| 1.2 | 2d09327 | candidate, not signed off: the record run of the whole sign-off fails routing and DRC on one spare tie net ([signoff_6](runs/signoff_6.rst)); the release run is not made yet | spare cell groups for metal-only ECOs, clock gates and pairs cut by load, node budgets for the clock tree, overflow read from the router's log; the 1.1 RTL in the same outline, pins, SRAM places and power grid ([layout_1_2](runs/layout_1_2.rst)) |
| 1.1 | 37df5e6 | released, signed off with the release bars ([release_1.1](runs/release_1.1.rst)) | the SDB split formed one context at a time by one engine, 68,317 cells ([area_recovery](runs/area_recovery.rst)); a new layout in the same outline ([layout_1_1](runs/layout_1_1.rst)) |
| 1.0 | b9b0ea2 | released, signed off with the release bars ([release_1.0](runs/release_1.0.rst)) | first release, 75,707 cells at three contexts |

To rebuild release 1.1 or 1.0, clone the repository at commit 37df5e6 or
b9b0ea2, give it an empty build folder and run `make signoff
SIGNOFF_RELEASE=1` with the machine to itself (about two hours), then `make
handoff HANDOFF_COMMIT=37df5e6 HANDOFF_SIGNOFF=build/signoff/full/report.json`
(or b9b0ea2) for its views. Both commits were built and signed off this way,
with the tools installed here, in runs [release_1.1](runs/release_1.1.rst)
and [release_1.0](runs/release_1.0.rst).

## Release 1.2

**Release 1.2 is not signed off yet.** The whole sign-off on a clean clone of
commit 2d09327 ([signoff_6](runs/signoff_6.rst)) passed every own check. Of
the sign-off command's checks that reported, 27 passed, 3 were not
applicable and 2 failed: the routing check and DRC found the same cut
spacing fault, on a spare group's tie net, where the router reached input A of an xor2 0.17 um from the cell's
own mcon under input B, both inputs on the tie net. The run had not printed
its verdict when its record was written (the faults check was still
running), and with those two failures it cannot pass.

The fix is to keep two inputs of one cell off one tie net. A trial with the
inputs tied to LO and HI in turn (trial 19 of
[layout_1_2](runs/layout_1_2.rst)) moved the latest register 65 ps later,
over the 3.5 ns cap, so it is not in this commit: the clock tree's margin to
the cap must first grow. The release run (`make signoff SIGNOFF_RELEASE=1`
on the release commit) and `make handoff` for 1.2 are not made yet.

CI's script (`.ci/run`, which calls `make test`) passed on a clean clone of
commit 2d09327 with an empty HOME: 21 passed, 0 failed, in 13 minutes. The
commits after it change documents and two report scripts that no test calls.

What 1.2 changes, on the 1.1 RTL (frozen at cb707d2, 68,317 cells at
synthesis) in the same outline, pins, SRAM places and power grid:

- Spare cells (the specification's Spare cells section): 74 groups of 24
  cells, 1,776 in all (2.6% of the synthesized cells), created after the scan
  chains are placed, shared among the ports (16, 16, 18 and 16 groups), the
  register block (6) and the counters (2), every band register within
  300 um of a group. Each group holds inverters, a buffer, NAND, NOR, AND-OR,
  OR-AND, a mux2, an XOR, two delay cells, two diodes, a clock pair, two
  flops with the asynchronous reset and two without, and its tie cell. The
  floorplan check holds them in CI and on the routed layout, and fails on
  planted faults.
- The clock tree: gates and pairs cut greedily to 9 registers and an
  estimated 27 fF (4,323 gates where 1.1 had 4,646, 504 pairs where it had
  620), load budgets for every tree node with a full driver split one level
  up at most, and a stop on any node over budget. The node that drove six
  tips in 1.1 is gone.
- Routing: the global-route overflow is read from the router's log, and
  detailed routing starts only from zero; met1 keeps a cut of 0.40 for pin
  access.
- The SDB burst bench: a port takes four back-to-back SDBs that complete
  tags of three contexts before `sataN_rx_ready` falls, and SDBs of one, two
  and three contexts at one every 2, 4 and 6 cycles (the specification's SDB
  split section).

Figures of [signoff_6](runs/signoff_6.rst) (commit 2d09327), against
release 1.1's ([signoff_5](runs/signoff_5.rst)):

| Target | Specification or aim | Measured | Source |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | 27 checks passed and 3 not applicable; faults and record had not reported; **routing and DRC fail** on one cut spacing fault of a spare tie net | [signoff_6](runs/signoff_6.rst) |
| Own checks | all pass | banned cells, outline, floorplan (187 checks, spares included), clock report, scan flush (16 of 16), four-state reset, both equivalence checks pass | [signoff_6](runs/signoff_6.rst) |
| Setup at ss | slack >= 0; no worse than 1.1 (+0.518 ns) | +0.529 ns (func, `sas1_tx_ready` into port 1's SDB queue count) | [signoff_6](runs/signoff_6.rst) |
| Hold at ff | slack >= 0; no worse than 1.1 (+0.097 ns) | +0.092 ns (func and shift, `axi_araddr[7]` into `u_regs.read_addr[5]`): 5 ps under 1.1's, on an AXI input whose register sees the clock later against the mean than 1.1's worst end did | [signoff_6](runs/signoff_6.rst) |
| Port-register skew at ss | within 0.5 ns; aim 0.319 ns (1.0) | 0.402 ns (0.407): **the aim is missed** | [signoff_6](runs/signoff_6.rst) |
| core_clk insertion at ss | at most 3.5 ns; aim 3.40 ns at the latest register | 2.993 ns mean (3.041), 3.445 ns at the latest register (3.461), from the pin: **the aim is missed** | `make clock-report`, [signoff_6](runs/signoff_6.rst) |
| Clock-pin slew at tt | at most 150 ps; no worse than 1.1 (133.7 ps) | 100.6 ps at the registers' clock pins (sign-off's own figure not read) | [signoff_6](runs/signoff_6.rst) |
| clock_power_mw at tt, workload | aim 31.0 mW | **32.37 mW** (34.53): the aim is missed | [signoff_6](runs/signoff_6.rst) |
| power_mw at tt, workload | aim 147.0 mW, SRAMs at 6 mW each | **148.25 mW** (150.5): the aim is missed | [signoff_6](runs/signoff_6.rst) |
| Global route overflow | zero before detailed routing, read from the router's log | 0 (1.1's could not be read) | [layout_1_2](runs/layout_1_2.rst) |
| DRC, LVS | no marker, LVS clean | **1 marker** (ct.2, mcon spacing, the same fault); LVS passes | [signoff_6](runs/signoff_6.rst) |
| Cells | 68,317 at synthesis, unchanged | 68,317; 98,110 in the layout besides fill, decap and taps, 96,334 without the spares (96,495) | `scripts/layout_cells.py` |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | coverage and mutants pass; 28 mutants caught, 1 hung, 1 survivor (1.1's latency mutant), 1 set aside; 20 of 20 control | [signoff_6](runs/signoff_6.rst) |

Closed in 1.2: the spare cells with their specification section, checks and
integration table; the review of the spare cells and clock tree sections
before the layout (DR44 to DR61); the clock tree's node budgets and the
1.1 node that drove six tips; the clock power split by stage; the overflow
read from the router's log; the SDB burst and rate measurement; the layout
trials' record; the whole run on the 1.2 layout, all but routing.

Open:

- Routing: one cut spacing fault on a spare tie net (above). Two inputs of
  one cell must not share a tie net; the trial that did so lost the clock
  tree's margin to the 3.5 ns cap.
- The clock tree's margin to the 3.5 ns cap is about 55 ps and not robust:
  a change of the spares' tie nets moved the latest register 65 ps. Its
  latest registers are one subtree, the SRAM registers of ports 2 and 3 up
  the west gap and at the south row's edge.
- Three aims are missed after three attempts each
  ([layout_1_2](runs/layout_1_2.rst)): the latest register at 3.40 ns
  (3.445), port-register skew at 0.319 ns (0.402 ns), and clock power at
  31.0 mW (32.37) with power at 147.0 mW (148.25 mW). Gates filled to 30 fF
  met both power aims (30.37 and 146.22 mW) but broke the 3.5 ns cap.
- The release run and the hand-off views of 1.2 are not made.
- No trial ECO has been made on the spares: the planned fix's draw, its
  timing at ss and ff, routing access to the spare pins and the scan
  restitch are open for the next job (DR45, DR51, DR52, DR54).
- Verilator, which the sign-off command runs the locked testbench in, loses
  pushes into arrays of queues indexed by a variable, a pattern the locked
  bench uses ([simulator_queues](runs/simulator_queues.rst)); the bench's
  Verilator runs may check less than the four-state simulator's.
- The SDB burst bench keeps `sasN_tx` ready throughout, and measures no
  held sink or SDBs mixed with other frames; `sataN_rx_ready` falls with
  three of the four SDB queue entries claimed, one earlier than the
  specification's wording needs.
- Carried from 1.1: the 60,000-cell aim (68,317), the surviving latency
  mutant, the equivalence argument for gate copies, the rtl check's 67
  random-cycle points, the pipeline model's two-deep queue, the bench and
  model weaknesses of [bench_gaps](runs/bench_gaps.rst) and
  [bench_interface_rules](runs/bench_interface_rules.rst), the message
  model's time, the check-cfg-reset limits and the typical-only SRAM views.

## Release 1.1

Release 1.1 is commit 37df5e6, signed off with the release bars on a clean
clone ([release_1.1](runs/release_1.1.rst)):

    SIGNOFF PASS stpb_cluster: 31 passed; not applicable: frozen, rebuilt, levels

Its figures are in [signoff_5](runs/signoff_5.rst), its layout in
[layout_1_1](runs/layout_1_1.rst), and its cell count in
[area_recovery](runs/area_recovery.rst).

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
| `make synth-units`, `python3 scripts/unit_table.py` | every unit synthesized alone, and the cell count by unit against the flat netlist |
| `make gplace`, `make place` | flow through global or detailed placement |
| `make cts`, `make groute`, `make route`, `make eco`, `make gds` | clock trees, global route, detailed route, the closing ECO stage (with `ECO_SETUP_MARGIN`, `ECO_HOLD_MARGIN`, `ECO_LEAF_DELAYS`), GDS from the ECO stage |
| `make clock-report`, `make scan-flush`, `make reset-x` | insertion from the pin at three corners with the stage tables of the latest and earliest port register, scan chains, four-state reset check |
| `make picture`, `make clock-picture` | the layout with cell density, and the clock nets' wires alone, of `PICTURE_STAGE` |
| `make bench` | the top-level testbench in both simulators |
| `make bench-model`, `make bench-long`, `make bench-contexts4` | the workload on the reference model alone and at double length, and the block at four contexts with the NCQ error at 31 tags |
| `make test-bench-checks`, `make test-bench-faults` | those runs' checks, and the bench on seven planted faults, each seen to fail |
| `make model`, `make model-faults` | the protocol models, and their old rules each failing |
| `make check-cells`, `make check-floorplan` | banned cells, floorplan and scan targets |
| `make equivalence NETLIST=... SCAN=1 [ROUTED=1]` | equivalence of a netlist with the RTL; `ROUTED=1` merges the clock stage's gate copies in a copy of the netlist first |
| `make equivalence-paired NETLIST=...` | a netlist after scan stitching against the synthesized netlist, register by register, scan held off |
| `make test-equivalence`, `make test-equivalence-routed` | the checks on a synthesized and on routed netlists with a changed gate, each seen to fail |
| `make signoff` | builds to GDS, then runs the own checks (banned cells, outline, floorplan, clock report, scan flush, four-state reset, equivalence of the final netlist with the RTL and with the synthesized netlist) and the whole sign-off command on the final stage, with a line per check; `SIGNOFF_RECORD=1` renews `runs/signoff.csv`, `SIGNOFF_RELEASE=1` applies the release bars; logs under `build/signoff` |
| `make handoff` | from the final stage: GDS, abstract LEF, netlist with and without supplies, SPEF at min, nom and max RC, SDC of both modes, a timing model per corner, the clock insertion and the banned-cell check by cell family, stamped with stage and commit and checked (`HANDOFF_COMMIT`, `HANDOFF_SIGNOFF`), under `build/handoff`; see the integration notes |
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
