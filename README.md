# stpb_cluster

`stpb_cluster` is the four-port STP/SATA bridge cluster of a SAS expander. Each
port emulates an STP target for one SATA drive: it affiliates up to three
initiators, queues their NCQ commands, serializes them onto the drive's 32
tags, and sends every answer of the drive back to the initiator that owns it,
in the drive's order. Data FIS payload passes through one 512x32 SRAM per
direction and port. The block is built on sky130hd under a restricted cell
list, at 75 MHz, with eight SRAMs, and is placed and routed flat.

![Routed layout of release 1.1: the SRAM double row across the middle, logic bands north and south, colored by cell density](doc/images/layout.png)

The picture is the final stage of the layout that runs
[release_1.1](runs/release_1.1.rst) and [signoff_5](runs/signoff_5.rst)
judged (the same DEF), drawn by `flow/picture.tcl`
(`make picture PICTURE_STAGE=10_eco`).

## Releases

| Release | Commit | State | What changed |
|---|---|---|---|
| 1.1 | 37df5e6 | released, signed off with the release bars ([release_1.1](runs/release_1.1.rst)) | the SDB split formed one context at a time by one engine, 68,317 cells ([area_recovery](runs/area_recovery.rst)); a new layout in the same outline, pins, SRAM places and power grid ([layout_1_1](runs/layout_1_1.rst)) |
| 1.0 | b9b0ea2 | released, signed off with the release bars ([release_1.0](runs/release_1.0.rst)) | first release, 75,707 cells at three contexts |

Release 1.1 is a drop-in replacement for 1.0 in the chip's
floorplan: its die, pins and supply straps are those of 1.0, while its
timing models, clock insertion and power are new (see the integration
notes).

To rebuild release 1.0, clone the repository at commit b9b0ea2, give it an
empty build folder and run `make signoff SIGNOFF_RELEASE=1` with the machine
to itself (about two hours), then `make handoff HANDOFF_COMMIT=b9b0ea2
HANDOFF_SIGNOFF=build/signoff/full/report.json` for its views. That commit
was built and signed off this way, with the tools installed here, in run
[release_1.0](runs/release_1.0.rst).

## Release 1.1

**Release 1.1 is commit 37df5e6, and it is signed off.** On a clean clone of
that commit, with an empty build folder and the machine to itself,
`make signoff SIGNOFF_RELEASE=1` built the layout, passed every own check
and ran the sign-off command with the release bars
(`signoff run signoff/stpb_cluster.toml --release`), in 7,065 s. Its verdict:

    SIGNOFF PASS stpb_cluster: 31 passed; not applicable: frozen, rebuilt, levels

The release bars fail on any open item; signoff/pending is empty, and the
run's main figures agree with the record of the whole run
[signoff_5](runs/signoff_5.rst) (commit 4dc1b4e, record 16 of 16 items), whose rebuild
gave the same netlist and DEF, byte for byte. The hand-off views, written
from the release build's final stage, pass their check against the release
run's report. Figures come from [signoff_5](runs/signoff_5.rst) and
[release_1.1](runs/release_1.1.rst) unless the table names another source;
release 1.0's figures are in parentheses where they differ. The commits
after 37df5e6 change only documents. CI's script (`.ci/run`, which calls
`make test`) passed on a clean clone of commit 5d882b0 with an empty HOME:
19 passed, 0 failed, in 10 minutes; the commits after it change only
documents and the record file.

The RTL is frozen again for 1.1 (the specification's Floorplan section), in
the outline frozen for 1.0, whose die is a locked goal of the sign-off
limits. core_clk runs through the inverter H-tree built to a stage budget
derived from the Liberty (the specification's Clock tree section). A
scripted ECO stage (`10_eco`) ends the flow, times the routed layout as
sign-off does and repairs hold to 0.06 ns.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | **SIGNOFF PASS** with the release bars, 31 checks passed, in a whole run | [release_1.1](runs/release_1.1.rst), [signoff_5](runs/signoff_5.rst) |
| Own checks | all pass | banned cells, outline, floorplan (156 checks), clock report, scan flush (16 of 16 chains), four-state reset, equivalence of the final netlist with the RTL and with the synthesized netlist pass | [signoff_5](runs/signoff_5.rst) |
| Setup, both modes, three corners | slack >= 0 | +0.518 ns at ss (func), the worst (+0.401) | [signoff_5](runs/signoff_5.rst) |
| Hold, both modes, three corners | slack >= 0 | +0.097 ns at ff, the worst (+0.058), `scan_in[15]` into a scan flop | [signoff_5](runs/signoff_5.rst) |
| Slew, capacitance, fanout, port buffers | the constraints' and Liberty's limits | pass (19 of 19 items) | [signoff_5](runs/signoff_5.rst) |
| Port-register skew | within 0.5 ns of the mean arrival | 0.407 ns at ss (0.319), 0 of 1673 port registers over | [signoff_5](runs/signoff_5.rst) |
| Clock-pin slew at tt | at most 150 ps | 133.7 ps (133.9) | [signoff_5](runs/signoff_5.rst) |
| core_clk insertion at ss | at most 3.5 ns | 3.041 ns mean (3.078), 3.461 ns at the latest register (3.473), from the pin (the outside driver's 0.173 ns apart) | `make clock-report`, [signoff_5](runs/signoff_5.rst) |
| cfg_clk mean against core_clk's | within 0.5 ns | -0.204 ns at ss (-0.098) | `make clock-report`, [signoff_5](runs/signoff_5.rst) |
| Standard cells | about 71,000 planned (first estimate 39,000); 60,000 set for 1.1 | **68,317** synthesized at three contexts (75,707): the 60,000 aim is missed | [area_recovery](runs/area_recovery.rst) |
| SRAMs | eight 512x32 | 8 | |
| Outline | 1.6:1, 46% starting utilization, frozen at RTL freeze | 3345.58 x 2091.68 um (1.599), 46.00% at the first freeze, 45.86% with the 1.1 netlist; the die is a locked goal | doc/spec.rst, Floorplan; `make check-outline` |
| Throughput | 1000 dwords per kcycle on each stream | 1000 on all eight streams | bench run `test=workload` in [signoff_5](runs/signoff_5.rst) |
| Latency edge to edge | at most 8 cycles | 6 cycles both ways on all four ports, also behind a DMA Setup | bench run `test=workload` |
| Power at tt, workload | no limit | 150.5 mW (149.5), 81.5 mW of it in the SRAMs (estimate) | [signoff_5](runs/signoff_5.rst) |
| Global route overflow | none before detailed routing (the flow's own rule) | **0 gcells** (15) | [layout_1_1](runs/layout_1_1.rst), [signoff_5](runs/signoff_5.rst) |
| Routing | met1 to met4, no violation | 0 router violations, antennas pass, DRC 0 markers (density not checked), LVS passes (522,419 instances) | [signoff_5](runs/signoff_5.rst) |
| Static IR drop | at most 2% per rail | 0.050% (0.90 mV) on each rail, SRAMs at 6 mW (estimate) | [signoff_5](runs/signoff_5.rst) |
| Banned cells | none | none among 987,405 cells of the final netlist and DEF, fillers, taps, clock and hold buffers included | `make check-cells`, [signoff_5](runs/signoff_5.rst) |
| Coverage | 90% lines and branches | 97.7% lines (1509 of 1545), 95.7% branches (621 of 649) | [signoff_5](runs/signoff_5.rst) |
| Mutants | 26 of 30, 14 of 20 | **29 of 30** (30 of 30), 20 of 20 | [signoff_5](runs/signoff_5.rst) |

Closed: the specification and interface, the protocol models (the pipeline
model reworked for the 1.1 split), the RTL at full size and its 1.1 freeze
with the split's review (DR27 to DR43), the self-checking testbench in both
simulators, unit benches for every changed unit, the four-state reset
check, the scan flush of all 16 chains, the restricted library and
banned-cell check, the constraints for both modes, synthesis and the count
by unit, the inverter H-tree with its stage budget, the ECO stage, flow
timing that agrees with sign-off, equivalence of the placed and final
netlists with the RTL and with the synthesized netlist, the flow to GDS with
zero global route overflow, the hand-off views with their checks, the
integration notes, and releases 1.0 and 1.1 with the sign-off command's
release bars.

Open:

- The cell count is 68,317, over the 60,000 set for 1.1. Three changes were
  tried; what is left is mostly the command queues' 10,752 flip-flops and
  their read multiplexers, which three contexts of eight commands need
  ([area_recovery](runs/area_recovery.rst)).
- Power rose by 1.0 mW to 150.5 mW: the split's logic fell by 0.6 mW, but
  the clock network rose by 1.4 mW with 286 more clock gate copies around
  the padded tag map registers ([signoff_5](runs/signoff_5.rst)).
- Port-register skew rose from 0.319 to 0.407 ns (limit 0.5 ns): one
  sixteenth-level node of the north band drives six tips, three of them twins
  from the tip splits, and takes 0.404 ns with 0.469 ns of slew; the latest
  register and the latest port register lie below it.
- One mutant survives the sign-off bench (29 of 30, against 30 of 30 in
  1.0): it only delays a split by a cycle, which the locked top-level bench
  does not measure; the tag map's unit bench fails on it.
- An SDB that completes tags of k contexts now ends k + 1 cycles after its
  request (2 in release 1.0); a one-owner SDB still ends after two. No
  bench measures a sustained SDB-only stream.
- The equivalence links rest on a written argument that a clock gate copy
  powers up like its original, not a machine proof
  ([equivalence_routed](runs/equivalence_routed.rst)).
- The rtl check of the sign-off command is not a full proof: 67 of its
  75,514 compare points, in the tag maps' split registers, rest on 20,000
  random cycles.
- The pipeline model's request queue is two deep, not four, to stay inside
  its time budget, and it visits every context where the design skips those
  without a tag ([models](doc/models.rst)).
- Bench weaknesses, listed in [bench_gaps](runs/bench_gaps.rst) and
  [bench_interface_rules](runs/bench_interface_rules.rst): the random runs
  release no context, so a release during the drive's transfer is tested by
  directed cases only; they hold a command that would arrive between the
  frame that ends an NCQ error log and the SDBs of its discard, and send no
  page 10h read near a recovery, since the interface fixes neither edge at
  the pins; a drive reset during a drive frame is not modelled; a cfg_rst_n
  pulse shorter than three cfg_clk edges is not tested (the interface rules
  it out); the check that a cfg reset never leaves a mixed register value
  was seen to fail only on a patch kept as text in that record, since
  zero-delay simulation cannot show the hazard itself, which
  `make check-cfg-reset` checks by structure.
- The message model's run takes about 230 s of its 300 s budget on a busy
  machine, most of it in the liveness search, which uses one thread. It
  leaves out the dwords of a frame on `sasN_tx`, the tag that a log answer
  names, port enable and `sataN_rx_err` ([models](doc/models.rst)).
- `make check-cfg-reset` follows cfg_clk directly and through the clock gate
  wrapper only; a flop behind other clock logic would not be seen, though
  its printed count and names would show the gap.
- The SRAM timing and power views are typical only, so paths and power
  through them are estimates, and the timing models' arcs through them too.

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
