# stpb_cluster

`stpb_cluster` is the four-port STP/SATA bridge cluster of a SAS expander. Each
port emulates an STP target for one SATA drive: it affiliates up to three
initiators, queues their NCQ commands, serializes them onto the drive's 32
tags, and sends every answer of the drive back to the initiator that owns it,
in the drive's order. Data FIS payload passes through one 512x32 SRAM per
direction and port. The block is built on sky130hd under a restricted cell
list, at 75 MHz, with eight SRAMs, and is placed and routed flat.

![Routed layout of the repaired RTL: the SRAM double row across the middle, logic bands north and south, colored by cell density](doc/images/layout.png)

![The 78 spare cell groups of the same layout, marked over the cell density](doc/images/spares.png)

The pictures are the final stage of the layout that run
[signoff_9](runs/signoff_9.rst) signed off (commit 4fa0f2a), drawn by
`flow/picture.tcl` (`make picture spare-picture PICTURE_STAGE=10_eco`).

## Releases

| Release | Commit | State | What changed |
|---|---|---|---|
| 1.2 | 6c09f27 | released, signed off with the release bars ([release_1.2](runs/release_1.2.rst)); RTL, constraints and flow of f88dc64 | seven faults at the pins repaired ([repairs_1_2](runs/repairs_1_2.rst)); spare cell groups for metal-only ECOs, a reworked clock tree, overflow read from the router's log; the same outline, pins, SRAM places and power grid ([layout_1_2](runs/layout_1_2.rst)) |
| 1.1 | 37df5e6 | released, signed off with the release bars ([release_1.1](runs/release_1.1.rst)) | the SDB split formed one context at a time by one engine, 68,317 cells ([area_recovery](runs/area_recovery.rst)); a new layout in the same outline ([layout_1_1](runs/layout_1_1.rst)) |
| 1.0 | b9b0ea2 | released, signed off with the release bars ([release_1.0](runs/release_1.0.rst)) | first release, 75,707 cells at three contexts |

To rebuild a release, clone the repository at its commit (6c09f27, 37df5e6
or b9b0ea2), give it an empty build folder and run `make signoff
SIGNOFF_RELEASE=1` with the machine to itself (about one hour for 1.2 on
this machine, about two for 1.1 on an earlier one), then `make handoff
HANDOFF_COMMIT=6c09f27 HANDOFF_SIGNOFF=build/signoff/full/report.json` (or
the commit of 1.1 or 1.0) for its views. All three commits were built and
signed off this way, with the tools installed here, in runs
[release_1.2](runs/release_1.2.rst), [release_1.1](runs/release_1.1.rst)
and [release_1.0](runs/release_1.0.rst).

## After release 1.2

Main holds release 1.2 with three more faults at the pins repaired
([repairs_after_1_2](runs/repairs_after_1_2.rst)), laid out again by the
flow, with a new aim for the spare groups, in the same outline, pins, SRAM
places and power grid. The whole sign-off of commit 4fa0f2a, on a clean
clone with an empty build folder and the machine to itself
([signoff_9](runs/signoff_9.rst)), printed:

    SIGNOFF PASS stpb_cluster: 30 passed; not applicable: frozen, rebuilt, levels, record

and all ten own checks passed. So this state is **signed off**, with the
project's bars. It is not a release: no release run (`SIGNOFF_RELEASE=1`)
or hand-off views were made of it. `runs/signoff.csv` holds the 14 figures
that run signoff_9 recorded.

The run before it, [signoff_8](runs/signoff_8.rst) on commit 5a0233f, had
the same layout and failed only the faults check, on a planted fault
(`cfg_phase_stuck`) whose patch no longer applied to the repaired RTL, and
the own equivalence check, on the merge of eight clock gate copies whose
enable the ECO's timing repair had rebuilt. Commits dbf4100 (the patches
rebased) and 967d78f (the merge compares such an enable as a function of
its cone) mend the two.

What changed after release 1.2:

- The RTL repairs, each with directed bench cases that failed before it
  and a planted copy of its cause that they catch (`make bench-directed`,
  in CI):
  - The register crossing's phase and strobe flops take no core reset, so
    a write or read handshaken at the core logic's first edge out of a
    short core reset is taken (case `short_reset_sweep`).
  - The answer to a non-queued command aborted by a drive reset follows
    every frame that the drive-to-host buffer held or was taking in when it
    was queued (the drive reset bench, `make bench-drive-reset`).
  - A write DMA Setup, DMA Activate or PIO Setup with D = 0 whose last
    dword arrives after a drive reset has started records no write data
    phase (the same bench).
- The interface and the integration notes state that every register reads
  0 while the core is in reset and until the synchronizer releases it.
- Synthesis: 69,117 cells and 24,966 flip-flops (release 1.2: 69,024 and
  24,934).
- Spare groups added at the bands' far registers aim at 270 um instead of
  290, and up to 20 may be added: 78 groups, 64 by count and 14 added. With
  the old aim a register moved from 283 um to 302 um after the groups were
  placed, and the floorplan check failed.
- The equivalence check's merge of clock gate copies accepts a copy's
  enable that the timing repair rebuilt if it computes the original's
  function of the same nets (`make test-merge-gate-copies`, in CI).

Figures of run [signoff_9](runs/signoff_9.rst) (commit 4fa0f2a) beside
release 1.2's ([release_1.2](runs/release_1.2.rst)):

| Figure | Limit; aim of release 1.2 | After release 1.2 (signoff_9) | Release 1.2 |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 30 passed (record run) | SIGNOFF PASS with the release bars |
| Own checks | all pass | all 10 pass | all pass |
| Cells at synthesis | at most 78,000; aim 60,000 | 69,117: **aim missed** | 69,024 |
| Spare groups | every band register within 300 um | 78 groups, 1,872 cells; farthest register 270 um; 187 floorplan checks pass | 73 groups, 1,752 cells |
| Setup slack at ss | at least 0; no worse than 1.1 (+0.518 ns) | +0.663 ns | +0.521 ns |
| Hold slack at ff | at least 0; no worse than 1.1 (+0.097 ns) | +0.076 ns: **aim missed** | +0.078 ns |
| Port-register skew of core_clk at ss, func | at most 0.5 ns; aim 0.319 ns | 0.308 ns | 0.271 ns |
| Latest core_clk register at ss, from the pin | at most 3.5 ns; aim 3.40 ns | 3.451 ns: **aim missed** | 3.447 ns |
| Clock-pin slew at tt | at most 150 ps; no worse than 1.1 (133.7 ps) | 124.4 ps | 90.8 ps |
| power_mw at tt, test=workload, SRAMs at 6 mW | aim 147.0 mW | 152.00 mW: **aim missed** | 151.95 mW |
| clock_power_mw at tt, test=workload | aim 31.0 mW | 35.76 mW: **aim missed** | 35.59 mW |
| IR drop at tt | at most 2% on each rail | 0.050% | 0.050% |
| Global route overflow | zero before detailed routing | 0, read from the router's log | 0 |
| DRC, LVS | no marker, LVS clean | 0 markers, pass | 0 markers, pass |
| Coverage, lines and branches | sign-off's bars | 97.5%, 95.3% | 97.6%, 95.4% |
| Mutants caught | sign-off's bars | 28 of 30 (2 survivors), control 19 of 20 | 28 of 30 (1 hung, 1 survivor), control 19 of 20 |

Open:

- No release run or hand-off views of this state.
- A new surviving mutant of sign-off's mutant check: `reject_due` inverted
  in `stpb_sas_tx`, which the locked top-level bench passes. The drive
  reset bench catches it through the sender's own assertion, and, with
  that assertion removed, by its checks in four of five cases
  ([repairs_after_1_2](runs/repairs_after_1_2.rst)).
- The drive reset bench tries each form at one timing, drives
  `sas0_tx_ready` without a model of the connection manager, and can only
  check the order of the abort answer for a DMA Activate, which has one
  dword. The `short_reset_sweep` case checks the AXI readies only while
  `core_rst_n` is low.
- The trial ECO on the spares (`make spare-eco`, [spare_eco_1_2](runs/spare_eco_1_2.rst))
  was drawn on release 1.2's layout and runs at commit 6c09f27; it was not
  run on the new layout, and its open parts stay as listed under Release
  1.2.
- Aims of release 1.2 still missed on the new layout: the latest core_clk
  register at ss (3.451 ns against 3.40), clock_power_mw (35.76 mW against
  31.0), power_mw (152.00 mW against 147.0) and hold at ff (+0.076 ns
  against 1.1's +0.097). No work was done on them after release 1.2.
- The rtl check's proof is not full: 67 of 75,844 compare points, in the
  tag map's SDB split counters, rest on 20,000 random cycles (the sign-off
  command's note in run signoff_9).
- Carried from release 1.2: the Data FIS after a plain queued read's
  completion, the two unexercised model differences, the surviving mutants
  `rtl/stpb_tagmap.sv:292` and the `nonqueued_identify` reset, the locked
  bench's round-robin gap, the Verilator queue weakness, the SDB burst
  bench's limits, the 60,000-cell aim (69,117 now), and the items carried
  from 1.1, as listed under Release 1.2.

CI's script (`.ci/run`, which calls `make test`) passed on a clean clone of
commit 16c158a with an empty HOME: 23 passed, 0 failed, in 14 minutes 17
seconds, the directed benches (three at a time) the longest step at 845 s.
Later commits change documents only.

## Release 1.2

Release 1.2 is the 1.1 RTL with seven faults at the pins repaired
([repairs_1_2](runs/repairs_1_2.rst)), laid out again in the same outline,
pins, SRAM places and power grid, with spare cell groups for metal-only ECOs
and a reworked clock tree ([layout_1_2](runs/layout_1_2.rst)). It is
commit 6c09f27, whose RTL, constraints and flow are those of f88dc64. The
whole sign-off with the release bars, on a clean clone of 6c09f27 with an
empty build folder and the machine to itself
([release_1.2](runs/release_1.2.rst)), printed:

    SIGNOFF PASS stpb_cluster: 31 passed; not applicable: frozen, rebuilt, levels

Every own check passed, the record check found all 14 figures of
`runs/signoff.csv` at that commit (the record of run
[signoff_7](runs/signoff_7.rst) on 6a9a71f) unchanged, and signoff/pending is empty. `make handoff` on the same
build wrote the views and passed its check, 30 of 30 lines.

CI's script (`.ci/run`, which calls `make test`) passed on a clean clone of
commit 6c09f27 with an empty HOME: 22 passed, 0 failed, in 6 minutes 7
seconds on the machine of the release run, and on commit 5cd21c7, which
adds the trial ECO's make targets and scripts outside CI's steps: 22 passed,
0 failed, in 6 minutes 33 seconds. On commit e26851f, which adds the
arbitration bench to the directed benches, it passed with 22 passed, 0
failed, in 22 minutes 55 seconds on a slower machine, where the directed
benches, the longest step, took 1,354 s.

What 1.2 changes:

- The RTL repairs, each with a directed bench case that failed before it
  and a planted copy of its cause that the case catches (`make
  bench-directed`, in CI):
  - IDENTIFY DEVICE's rewrite applies only while that command is active, so
    later reads pass unchanged.
  - A PIO data-in command ends after the block whose PIO Setup has BSY and
    DRQ clear, so every block of a multi-block read goes to its owner.
  - A DMA Activate or a PIO Setup with D = 0 for the active non-queued
    command opens a host data phase for one Data FIS, so non-queued writes
    complete.
  - The AXI engine takes `core_rst_n` through a two-flop synchronizer on
    cfg_clk, so its readies change only at cfg_clk edges and every
    handshake that the master sees is answered.
  - A close sampled at an open decision applies to the connection open
    before it, or to none.
  - Every drive reset clears the failed tag's owner record, so a log read
    after it names no failed command.
  - A split SDB's piece leaves its context's count when it is sent or
    dropped, so a released context becomes FREE at once.
  - The recovery's log phase takes one PIO Setup once READ LOG EXT has left,
    then the page, waits up to 16 cycles for the clean copy of a flagged
    page, and drops every other frame with UNEXPECTED_D2H; a Data FIS after
    a recovery or a drive reset reaches no initiator.
- Synthesis: 69,024 cells (831,369 um2), 24,934 flip-flops, against 1.1's
  68,317 (825,363 um2) and 24,852.
- Spare cells (the specification's Spare cells section): 73 groups of 24
  cells, 1,752 in all (2.5% of the synthesized cells), created after the
  scan chains are placed, shared among the ports (16, 17, 16 and 16 groups),
  the register block (6) and the counters (2), every band register within
  300 um of a group and every group within 300 um of a clock leaf with room.
  An input whose pin lies on met1 is tied to the group's HI and the rest to
  LO. The floorplan check holds them in CI and on the routed layout, and
  fails on planted faults.
- The clock tree: gates and pairs cut greedily to 9 registers and an
  estimated 23 fF, load budgets for every tree node, the gates and pairs far
  between the SRAM rows reached through four inverters from the channel
  arms, and leaves bounded to 250 um.
- Routing: the global-route overflow is read from the router's log, and
  detailed routing starts only from zero; met1 keeps a cut of 0.40 for pin
  access.
- The SDB burst bench: a port takes four back-to-back SDBs that complete
  tags of three contexts before `sataN_rx_ready` falls, and SDBs of one, two
  and three contexts at one every 2, 4 and 6 cycles (the specification's SDB
  split section).

Figures from the release run [release_1.2](runs/release_1.2.rst) (commit
6c09f27), which equal those of run [signoff_7](runs/signoff_7.rst), each
beside its target: the specification's limit and, where it sets one,
release 1.2's aim ([layout_1_2](runs/layout_1_2.rst)). Release 1.1's
figures come from [signoff_5](runs/signoff_5.rst).

| Figure | Limit; aim of release 1.2 | Release 1.2 | Release 1.1 |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS with the release bars | SIGNOFF PASS: 31 passed, 3 not applicable | SIGNOFF PASS: 31 passed, 3 not applicable |
| Own checks | all pass | all pass | all pass |
| Cells at synthesis | at most 78,000; aim 60,000 (from 1.1) | 69,024: **aim missed** | 68,317 |
| Cells in the layout besides fill, decap and taps | no limit; spare groups as the specification's Spare cells section places them | 99,205, of them 1,752 spares; 187 floorplan checks pass | 96,495 |
| Setup slack at ss | at least 0; no worse than 1.1 | +0.521 ns | +0.518 ns |
| Hold slack at ff | at least 0; no worse than 1.1 | +0.078 ns: **aim missed** | +0.097 ns |
| Port-register skew of core_clk at ss, func | at most 0.5 ns; aim 0.319 ns | 0.271 ns | 0.407 ns |
| Latest core_clk register at ss, from the pin | at most 3.5 ns; aim 3.40 ns | 3.447 ns: **aim missed** | 3.461 ns |
| Clock-pin slew at tt | at most 150 ps; no worse than 1.1 | 90.8 ps | 133.7 ps |
| power_mw at tt, test=workload, SRAMs at 6 mW | aim 147.0 mW | 151.95 mW: **aim missed** | 150.5 mW |
| clock_power_mw at tt, test=workload | aim 31.0 mW | 35.59 mW: **aim missed** | 34.53 mW |
| IR drop at tt | at most 2% on each rail | 0.050% | 0.050% |
| Global route overflow | zero before detailed routing | 0, read from the router's log | not readable |
| DRC, LVS | no marker, LVS clean | 0 markers, pass | 0 markers, pass |

The report's `port_skew_ns` figure, 1.133 ns, is shift mode's (limit 1.5
ns), where scan-out registers between the SRAM rows, reached through the
channel arms, count as port registers.

Open at release 1.2 (the section above says what is open now):

- A Data FIS that arrives after a queued read has completed, outside a
  recovery, still reaches that read's owner, although no transfer is open.
  The locked top-level bench requires it (its release test expects such a
  frame at the data owner), so only the case after a recovery or a drive
  reset is repaired.
- Two differences from the locked reference model that no bench exercises:
  a flagged PIO Setup during a recovery is taken as the log phase's PIO
  Setup (the model drops it), and `sasN_close` takes effect one cycle after
  it is sampled (the model applies it at that edge).
- Four of the aims that release 1.2's layout set are missed
  ([release_1.2](runs/release_1.2.rst), [layout_1_2](runs/layout_1_2.rst)):
  - Latest core_clk register at ss: 3.447 ns against 3.40 (the 3.5 ns cap
    is met). It ends an ordinary band subtree of the west-south quarter,
    whose trunk of spine, channel and gap takes 1.12 ns; splitting the late
    tips and leaves to aim at 3.40 ns loaded their drivers, and the tree's
    estimate came later (3.619 ns, trial 26).
  - clock_power_mw: 35.59 mW against 31.0. The clock gates cut to 23 fF for
    the insertion cap (4,831 gates and copies) and the split leaves.
  - power_mw: 151.95 mW against 147.0. The repaired RTL's 82 more
    flip-flops, the spares and the clock gates cut to 23 fF.
  - Hold at ff: +0.078 ns against 1.1's +0.097. The AXI input path into the
    register block's write data (`u_regs.write_data_high[11]`), which the
    ECO stage repairs only to its 0.06 ns margin.
- A new surviving mutant, the removed reset of `nonqueued_identify`, which
  no input can tell from the design ([repairs_1_2](runs/repairs_1_2.rst)).
- The trial ECO on the spares ([spare_eco_1_2](runs/spare_eco_1_2.rst))
  drew the port part of the planned fix, a register bit with its next-state
  logic in each port, on the routed layout: metal only, 0 routing
  violations, the chains flush, and sign-off's routing, antenna, clocks,
  slack, LVS and DRC checks pass on it; it is not signed off as a whole.
  Open: the fix's register-block part and the wire to it (DR45), a chain
  stitched again (DR52), and the function of a change, since no RTL with
  the fix exists and no bench or equivalence check ran on it.
- The locked top-level bench checks the order in which contexts are served
  only for an issue more than 40 cycles after its model's last change of
  state, so it misses every issue that follows a Register D2H, and its 11
  runs pass with a planted arbitration fault. The arbitration bench (`make
  bench-directed`, in CI) checks the order at the pins of the cluster; it is
  not one of sign-off's benches ([arbitration_bench](runs/arbitration_bench.rst)).
- Verilator, which the sign-off command runs the locked testbench in, loses
  pushes into arrays of queues indexed by a variable, a pattern the locked
  bench uses ([simulator_queues](runs/simulator_queues.rst)); the bench's
  Verilator runs may check less than the four-state simulator's.
- The SDB burst bench keeps `sasN_tx` ready throughout, and measures no
  held sink or SDBs mixed with other frames; `sataN_rx_ready` falls with
  three of the four SDB queue entries claimed, one earlier than the
  specification's wording needs.
- Carried from 1.1: the 60,000-cell aim (69,024), the surviving latency
  mutant, the equivalence argument for gate copies, the rtl check's random-cycle
  points (72 of 75,760), the pipeline model's two-deep queue, the bench and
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
| `make bench-directed` | the directed benches of the repairs at the pins, at three and six contexts, and each repaired cause put back and caught ([repairs_1_2](runs/repairs_1_2.rst)); the arbitration bench at the pins of the cluster, at three and six contexts, and a planted arbitration fault caught ([arbitration_bench](runs/arbitration_bench.rst)); the drive reset bench at the pins of the cluster and the core reset case `short_reset_sweep`, with the causes repaired after release 1.2 and a surviving mutant each caught ([repairs_after_1_2](runs/repairs_after_1_2.rst)); three benches at a time |
| `make bench-sdb-burst` | the SDB burst and rate bench of one port |
| `make bench-model`, `make bench-long`, `make bench-contexts4` | the workload on the reference model alone and at double length, and the block at four contexts with the NCQ error at 31 tags |
| `make test-bench-checks`, `make test-bench-faults` | those runs' checks, and the bench on seven planted faults, each seen to fail |
| `make model`, `make model-faults` | the protocol models, and their old rules each failing |
| `make check-cells`, `make check-floorplan` | banned cells, floorplan and scan targets |
| `make equivalence NETLIST=... SCAN=1 [ROUTED=1]` | equivalence of a netlist with the RTL; `ROUTED=1` merges the clock stage's gate copies in a copy of the netlist first |
| `make equivalence-paired NETLIST=...` | a netlist after scan stitching against the synthesized netlist, register by register, scan held off |
| `make test-equivalence`, `make test-equivalence-routed` | the checks on a synthesized and on routed netlists with a changed gate, each seen to fail |
| `make test-merge-gate-copies` | the merge of clock gate copies on a copy whose rebuilt enable equals the original's and on one whose enable differs, which fails |
| `make signoff` | builds to GDS, then runs the own checks (banned cells, outline, floorplan, clock report, scan flush, four-state reset, equivalence of the final netlist with the RTL and with the synthesized netlist) and the whole sign-off command on the final stage, with a line per check; `SIGNOFF_RECORD=1` renews `runs/signoff.csv`, `SIGNOFF_RELEASE=1` applies the release bars; logs under `build/signoff` |
| `make handoff` | from the final stage: GDS, abstract LEF, netlist with and without supplies, SPEF at min, nom and max RC, SDC of both modes, a timing model per corner, the clock insertion and the banned-cell check by cell family, stamped with stage and commit and checked (`HANDOFF_COMMIT`, `HANDOFF_SIGNOFF`), under `build/handoff`; see the integration notes |
| `make spare-eco`, `make spare-eco-signoff`, `make spare-eco-floorplan`, `make test-check-metal-only` | the trial ECO on the spares from the final stage, in `build/spare_eco`, with its metal-only check, timing before and after, scan flush and GDS; sign-off's layout checks on it; the floorplan check on it, which fails on the spares that it took; the metal-only check seen to fail on a moved cell and a wire on li1 |
| `make check-outline`, `make test-check-outline`, `make test-handoff` | outline and starting utilization, and the outline and view checks each seen to fail on bad inputs |
| `make check-cfg-reset`, `make test-check-cfg-reset` | no flop on cfg_clk takes the cfg reset asynchronously, and the check seen to fail on a bad input |

`make test` runs sign-off's lock, design, bench and mutant checks, the
four-state bench and the directed benches beside the chain of restricted library, synthesis, global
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
