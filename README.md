# stpb_cluster

`stpb_cluster` is the four-port STP/SATA bridge cluster of a SAS expander. Each
port emulates an STP target for one SATA drive: it affiliates up to three
initiators, queues their NCQ commands, serializes them onto the drive's 32
tags, and sends every answer of the drive back to the initiator that owns it,
in the drive's order. Data FIS payload passes through one 512x32 SRAM per
direction and port. The block is built on sky130hd under a restricted cell
list, at 75 MHz, with eight SRAMs, and is placed and routed flat.

![Routed layout: the SRAM double row across the middle, logic bands north and south, colored by cell density](doc/images/layout.png)

The picture is the final stage of the layout that runs
[release_1.0](runs/release_1.0.rst) and [signoff_4](runs/signoff_4.rst)
judged (the same DEF), drawn by `flow/picture.tcl`
(`make picture PICTURE_STAGE=10_eco`).

## Release 1.0

**Release 1.0 is commit b9b0ea2, and it is signed off.** On a clean clone of
that commit, with an empty build folder and the machine to itself,
`make signoff SIGNOFF_RELEASE=1` built the layout, passed every own check
and ran the sign-off command with the release bars
(`signoff run signoff/stpb_cluster.toml --release`). Its verdict:

    SIGNOFF PASS stpb_cluster: 31 passed; not applicable: frozen, rebuilt, levels

The release bars fail on any open item; signoff/pending is empty, and the
run's main figures agree with the record of [signoff_4](runs/signoff_4.rst)
(commit 24b026a), whose rebuild gave the same netlist and DEF, byte for
byte. The hand-off views, written from that build's final stage, pass their
check against the release run's report (30 of 30, with the banned-cell
check of the views and the pin table). Figures come from
[release_1.0](runs/release_1.0.rst) unless the table names another source;
the commits after b9b0ea2 change only documents, the equivalence check's
make rules and job, and the list of own checks that `make signoff` runs.
CI's script (`.ci/run`, which calls `make test`) passed on a clean clone of
commit e2cb4c1 with an empty HOME: 19 passed, 0 failed, in 11 minutes.

The RTL and the outline are frozen (the specification's Floorplan section),
and the die of the freeze is a locked goal of the sign-off limits. core_clk
runs through an inverter H-tree built to a stage budget derived from the
Liberty (the specification's Clock tree section). A scripted ECO stage
(`10_eco`) ends the flow, which times the routed layout as sign-off does,
within 1.3 ps on the worst setup and hold of every mode and corner.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | **SIGNOFF PASS** with the release bars, 31 checks passed, in a whole run | [release_1.0](runs/release_1.0.rst) |
| Own checks | all pass | banned cells, outline, floorplan (156 checks), clock report, scan flush (16 of 16 chains), four-state reset and equivalence of the final netlist with the RTL pass | [release_1.0](runs/release_1.0.rst) |
| Setup, both modes, three corners | slack >= 0 | +0.401 ns at ss (func), the worst; +2.916 at tt, +3.902 at ff | [release_1.0](runs/release_1.0.rst) |
| Hold, both modes, three corners | slack >= 0 | +0.058 ns at ff, the worst (`axi_awaddr[8]` into the AXI engine) | [release_1.0](runs/release_1.0.rst) |
| Slew, capacitance, fanout, port buffers | the constraints' and Liberty's limits | pass (19 of 19 items) | [release_1.0](runs/release_1.0.rst) |
| Port-register skew | within 0.5 ns of the mean arrival | 0.319 ns at ss (0 of 1672 port registers over) | [release_1.0](runs/release_1.0.rst) |
| Clock-pin slew at tt | at most 150 ps | 133.9 ps | [release_1.0](runs/release_1.0.rst) |
| core_clk insertion at ss | at most 3.5 ns | 3.078 ns mean, 3.473 ns at the latest register, from the pin (the outside driver's 0.127 ns apart) | `make clock-report`, [release_1.0](runs/release_1.0.rst), [clock_tree_h](runs/clock_tree_h.rst) |
| cfg_clk mean against core_clk's | within 0.5 ns | -0.098 ns at ss | `make clock-report`, [release_1.0](runs/release_1.0.rst) |
| Standard cells | about 71,000 planned (first estimate 39,000) | 75,707 synthesized at three contexts (70,790 at the RTL freeze) | [contexts](runs/contexts.rst), [release_1.0](runs/release_1.0.rst) |
| SRAMs | eight 512x32 | 8 | |
| Outline | 1.6:1, 46% starting utilization, frozen at RTL freeze | 3345.58 x 2091.68 um (1.599), 46.00% at the freeze, 46.63% with the later fixes; the die is a locked goal | doc/spec.rst, Floorplan; `make check-outline`; [release_1.0](runs/release_1.0.rst) |
| Throughput | 1000 dwords per kcycle on each stream | 1000 on all eight streams, also on the reference model alone | bench run `test=workload` in [release_1.0](runs/release_1.0.rst), `make bench-model` |
| Latency edge to edge | at most 8 cycles | 6 cycles both ways on all four ports, also behind a DMA Setup | bench run `test=workload` in [release_1.0](runs/release_1.0.rst) |
| Global route overflow | none before detailed routing (the flow's own rule; no limit of the requirements or the sign-off command) | **15 gcells over the planning capacity (10 before the repair at global route), each one track over with free tracks: missed**; detailed routing ends with no violation | [global_route_zero](runs/global_route_zero.rst), [release_1.0](runs/release_1.0.rst) |
| Routing | met1 to met4, no violation | 0 router violations, antennas pass, DRC 0 markers (density not checked), LVS passes (529,362 instances) | [release_1.0](runs/release_1.0.rst) |
| Static IR drop | at most 2% per rail | 0.050% (0.90 mV) on each rail, SRAMs at 6 mW (estimate) | [release_1.0](runs/release_1.0.rst) |
| Banned cells | none | none among 1,001,291 cells of the final netlist and DEF, fillers, taps, clock and hold buffers included | `make check-cells`, [release_1.0](runs/release_1.0.rst) |
| Coverage | 90% lines and branches | 97.6% lines (1467 of 1503), 95.5% branches (596 of 624) | [release_1.0](runs/release_1.0.rst), [bench_gaps](runs/bench_gaps.rst) |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | [release_1.0](runs/release_1.0.rst) |

The planned size was corrected to about 71,000 standard cells at three
contexts: the first estimate of 39,000 left out most of the command queues
(896 flops a port for each context) and the SDB split with its tag remap,
which the functional list requires ([contexts](runs/contexts.rst)).

Closed: the specification and interface, the protocol models, the RTL at
full size and its freeze, the fixes of the plan's second reading (DR13 to
DR18), the self-checking testbench in both simulators with the bench gaps of
the random runs closed, the four-state reset check, the scan flush of all 16
chains, the restricted library and banned-cell check, the constraints for
both modes, synthesis, the inverter H-tree with its stage budget and review
(DR19 to DR26), the ECO stage, flow timing that agrees with sign-off,
equivalence of the placed and of the final netlist with the RTL, the flow
to GDS with its checks, the hand-off views from the final stage with their
stamp and checks, the integration notes, and release 1.0 with the sign-off
command's release bars.

Open:

- Global route overflow: 10 gcells after the first global route and 15
  after the repair's hold buffers, all on met1 in the tag maps, each one
  track over and with free tracks. The horizontal cut through each port's
  tag map is nearly full across the band, which the frozen column and pin
  order fix; the count moves by about a factor of two with the placement
  seed ([global_route_zero](runs/global_route_zero.rst)).
- core_clk's latest register sits 27 ps inside the 3.5 ns cap on the kit's
  extraction, 0.06 ns over the budget's 3.41 ns: the levels below the band
  arms drive more wire than the budget gives where the tag maps' sinks
  crowd ([clock_tree_h](runs/clock_tree_h.rst)).
- The equivalence of the routed netlist against the RTL (gate copies
  merged) still ends one of the three planted faults of
  `make test-equivalence-routed` undecided (exit 2) rather than found. A
  commit after the release added a second link, the routed netlist against
  the synthesized netlist register by register, which finds all three faults
  in seconds and passes the unchanged netlist; with it the test passes
  ([equivalence_routed](runs/equivalence_routed.rst)); it was run by hand on
  the release build, and `make signoff` runs it from then on. The release
  run's own `make signoff` did not include that link. Both links take the
  clock gate copies to power up like their originals: an argument in that
  record, not a machine proof.
- The cell count is 1.9 times the plan's first estimate; see
  [contexts](runs/contexts.rst).
- Hold at the fast corner passes by 58 ps (`axi_awaddr[8]` into the AXI
  engine), and the latest core_clk register by 27 ps under the insertion
  cap; both margins are thin.
- The sign-off bench took 32.1 s of its 40 s limit in the release run, with
  the machine to itself, and about 35 s on a loaded machine.
- The rtl check of the sign-off command is not a full proof: 72 of its
  77,068 compare points, in the tag maps, rest on 20,000 random cycles.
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
