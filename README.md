# stpb_cluster

`stpb_cluster` is the four-port STP/SATA bridge cluster of a SAS expander. Each
port emulates an STP target for one SATA drive: it affiliates up to three
initiators, queues their NCQ commands, serializes them onto the drive's 32
tags, and sends every answer of the drive back to the initiator that owns it,
in the drive's order. Data FIS payload passes through one 512x32 SRAM per
direction and port. The block is built on sky130hd under a restricted cell
list, at 75 MHz, with eight SRAMs, and is placed and routed flat.

![Routed layout: the SRAM double row across the middle, logic bands north and south, colored by cell density](doc/images/layout.png)

The picture is the routed layout of run [signoff_3](runs/signoff_3.rst),
drawn by `flow/picture.tcl`.

## Status

The outline is frozen with the RTL of commit 5b944a7 (see the
specification's Floorplan section). Six faults found by a second reading of
the plan (DR13 to DR18 in the design review) then changed the RTL: the
drive's clean-up SDB after an NCQ error, answers to log page 10h with the
initiator's own tag and the discard of aborted commands, connections that the
connection manager opens toward an initiator, the withdrawal of a released
context's frames, error flags on the SAS receive and SATA transmit streams
(`sasN_rx_err`, `sataN_tx_err`), and a cfg reset synchronized on both edges.
They add 8 ports and about 43,000 um2 of cells, placed in the frozen outline.

The flow builds the layout from a clean checkout to GDS in about 4 minutes
at 8 threads, and `make signoff` runs the sign-off command and the own checks
on it. The third whole run of the sign-off command, on commit c664ead, gave
**no verdict**: the machine ran out of memory and killed it after 21 checks
had passed, because another heavy job ran beside it. The other checks were
then run on the same layout and commit ([signoff_3](runs/signoff_3.rst)).
All pass except the port-register skew of the clocks check (0.543 ns on 2
of 1672 port registers, against 0.5 ns). DRC finds 0 markers. The goals
check could not run by group, since it needs the bench's figure from the
same run. The design is
**not signed off**: that skew miss and the project's own clock report, whose
latest core_clk register misses the specification's 3.5 ns of insertion,
stand in `signoff/pending`. Figures come from that run and its layout unless
the table names another source. Commit 66d6792 adds bench cases only (five
surviving mutants caught), and the sign-off command's function checks were
run again on it: lock, design, bench (15 of 15), coverage (97.4% of lines,
95.2% of branches), mutants (30 of 30, 20 of 20) and the planted faults
(4 of 4) pass. The last SIGNOFF PASS, run signoff_2 on commit 35c8794, was
on the RTL of the freeze.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | no whole verdict (killed for memory); run by group, every check passes except clocks (port skew), and goals could not run | [signoff_3](runs/signoff_3.rst) |
| Own checks | all pass | clock report fails (insertion, below); floorplan, banned cells, outline, scan flush and four-state reset pass | [signoff_3](runs/signoff_3.rst) |
| Setup, both modes, three corners | slack >= 0 | +0.165 ns at ss (func), the worst | [signoff_3](runs/signoff_3.rst) |
| Hold, both modes, three corners | slack >= 0 | +0.005 ns at ff, the worst | [signoff_3](runs/signoff_3.rst) |
| Slew, capacitance, fanout, port buffers | the constraints' and Liberty's limits | pass (19 of 19 items) | [signoff_3](runs/signoff_3.rst) |
| Port-register skew | within 0.5 ns of the mean arrival | **0.543 ns at ss on 2 of 1672 port registers: missed** | [signoff_3](runs/signoff_3.rst) |
| Clock-pin slew at tt | at most 150 ps | 127 ps | [signoff_3](runs/signoff_3.rst) |
| core_clk insertion at ss | at most 3.5 ns | **3.44 ns mean, 3.90 ns max: the maximum is missed** | [signoff_3](runs/signoff_3.rst) |
| cfg_clk mean against core_clk's | within 0.5 ns | -0.17 ns | [signoff_3](runs/signoff_3.rst) |
| Standard cells | about 39,000 | 75,707 synthesized at three contexts (70,790 at the RTL freeze) | [contexts](runs/contexts.rst), [signoff_3](runs/signoff_3.rst) |
| SRAMs | eight 512x32 | 8 | |
| Outline | 1.6:1, 46% starting utilization, frozen at RTL freeze | 3345.58 x 2091.68 um (1.599), 46.00% at the freeze, 46.63% with the later fixes | doc/spec.rst, Floorplan; `make check-outline` |
| Throughput | 1000 dwords per kcycle on each stream | 1000 on all eight streams, also on the reference model alone and at double length | bench runs `test=workload`, `make bench-model`, `make bench-long` |
| Latency edge to edge | at most 8 cycles | 6 cycles both ways | bench run `test=workload` |
| Global route overflow | none | 323 gcells over the planning capacity, none short of tracks | [signoff_3](runs/signoff_3.rst) |
| Routing | met1 to met4, no violation | 0 router violations, antennas pass, DRC 0 markers, LVS passes | [signoff_3](runs/signoff_3.rst) |
| Static IR drop | at most 2% per rail | 0.05% (0.90 mV) on each rail, SRAMs at 6 mW (estimate) | [signoff_3](runs/signoff_3.rst) |
| Banned cells | none | none in the synthesized and routed netlists and DEFs | `make check-cells`, [signoff_3](runs/signoff_3.rst) |
| Coverage | 90% lines and branches | 97.4% lines, 95.2% branches | sign-off function checks on 66d6792 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off function checks on 66d6792, [bench_interface_rules](runs/bench_interface_rules.rst) |

Closed: the specification and interface, the protocol models, the RTL at
full size and its freeze, the fixes of the plan's second reading (DR13 to
DR18) with their bench cases, model rules and the cfg reset structure check,
the self-checking testbench in both simulators, DR4's runs on the reference
model alone and at double length, DR5's run with 31 tags outstanding at four
contexts, the four-state reset check on the RTL and the routed netlist, the
scan flush of all 16 chains of the routed netlist, the restricted library and
banned-cell check, the constraints for both modes, synthesis, equivalence of
the placed netlist with the RTL, the flow to GDS with its checks, and the
hand-off views.

Open:

- Port-register skew at ss: 2 of 1672 port registers see core_clk more
  than 0.5 ns before the mean arrival (0.543 ns at
  `u_port0.u_h2d_buf.skid_tail[1]`), on the layout of the fixes. The
  balancing delays whole taps, and that register's leaf is early within its
  tap ([signoff_3](runs/signoff_3.rst)).
- A whole run of the sign-off command on this layout, which memory ended
  early; its checks were completed one group at a time. The goals check
  could not run that way, since it reads the bench's throughput figure
  from the same run (1000 in the bench runs of both).
- core_clk insertion at ss: 3.44 ns mean, within the limit, and 3.90 ns at
  the latest register, over it. Every tap is delayed to the latest one, at
  the far north corners, so that the port registers stay within 0.5 ns of
  the mean arrival. Seven branch structures were tried
  ([clock_balance](runs/clock_balance.rst)).
- Global route leaves 323 gcells over the planning capacity, up from 20
  before the fixes added 7% of cells; none is short of tracks, and detailed
  routing ends with no violation.
- Equivalence of the routed netlist in the project's own run: the check ran
  out of its 1,800 s budget undecided (1,144 registers unpaired, the clock
  gate copies among them), and was not run again. Sign-off's equivalence
  check of the final netlist against the synthesized one passes.
- The cell count is 1.9 times the plan's estimate; see
  [contexts](runs/contexts.rst) for where the cells go.
- Hold at the fast corner passes by 5 ps, on a scan input path
  (`scan_in[9]` to the first register of its chain).
- Bench weaknesses, listed in [bench_gaps](runs/bench_gaps.rst) and
  [bench_interface_rules](runs/bench_interface_rules.rst): the random runs
  release no context, so a release during the drive's transfer is covered by
  directed cases only; they hold a command that would arrive between the
  frame that ends an NCQ error log and the SDBs of its discard, and send no
  page 10h read near a recovery, since the interface fixes neither edge at
  the pins; a drive reset during a drive frame is not modelled; a cfg_rst_n
  pulse shorter than three cfg_clk edges is not tested (the interface rules
  it out); the check that a cfg reset never leaves a mixed register value
  was seen to fail only on a patch kept as text in that record, since
  zero-delay simulation cannot show the hazard itself, which
  `make check-cfg-reset` covers by structure.
- The message model's run takes about 230 s of its 300 s budget on a busy
  machine, most of it in the liveness search, which uses one thread. It
  leaves out the dwords of a frame on `sasN_tx`, the tag that a log answer
  names, port enable and `sataN_rx_err` ([models](doc/models.rst)).
- `make check-cfg-reset` follows cfg_clk directly and through the clock gate
  wrapper only; a flop behind other clock logic would not be seen, though
  its printed count and names would show the gap.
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
| `make test-bench-checks`, `make test-bench-faults` | those runs' checks, and the bench on seven planted faults, each seen to fail |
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
