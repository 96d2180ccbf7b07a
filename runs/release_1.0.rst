Release 1.0
===========

Release 1.0 of ``stpb_cluster`` is commit b9b0ea2. On a clean clone of that
commit, with an empty build folder and nothing else running on the machine,
``make signoff SIGNOFF_RELEASE=1`` was started at 20:54. It built the
restricted library, the netlist and the layout to the ECO stage, ran the own
checks and then the sign-off command with the release bars,
``signoff run signoff/stpb_cluster.toml --release --out build/signoff/full``.
The whole call took 7,665 s and ended with exit 0. The sign-off command's
verdict line reads::

    SIGNOFF PASS stpb_cluster: 31 passed; not applicable: frozen, rebuilt, levels

With ``--release`` the command fails on any open item, and it compared the
run's main figures with ``runs/signoff.csv``, the record of run
`signoff_4`_: all 14 of them agree (record 16 of 16 items). signoff/pending
is empty. The command was version 1.6d.

The layout is the one that `signoff_4`_ judged: the rebuild from an empty
folder wrote the same synthesized netlist and the same final DEF, byte for
byte (equal SHA-256). So every layout figure below equals signoff_4's. This
run is the first whole run on the trimmed random bench runs (two seeds of
1000 steps), so its bench, coverage, mutant, fault, gate-level and power
figures are new.

.. figure:: ../doc/images/layout.png

   The final stage, 10_eco, with cell density (``make picture
   PICTURE_STAGE=10_eco``). The picture was drawn from signoff_4's build,
   whose DEF equals this run's.

Own checks
----------

The summary lines of ``make signoff``::

    gds:          pass
    banned-cells: pass
    outline:      pass
    floorplan:    pass
    clock-report: pass
    scan-flush:   pass
    reset-x:      pass
    equivalence:  pass
    signoff:      pass  (SIGNOFF PASS stpb_cluster, exit 0)
    signoff: 9 passed, 0 failed

==============  ========  ==========================================================
Check           Verdict   Lines
==============  ========  ==========================================================
gds             PASS      75,707 synthesized cells, routed with 0 violations; the
                          ECO stage made 0 changes; 395 s at eight threads
banned-cells    PASS      ``check_banned: PASS (1001291 cells in 2 files, none
                          banned)``; the DEF holds fill 45,339, decap 320,506, tap
                          57,433, diode 115, clkbuf 3,089, clkinv 2,663, dlygate
                          326, buf 11,594, inv 13,886, clock gate 4,432, flop
                          25,372, tie 117, logic 44,482 and 8 SRAMs
outline         PASS      core 3302.34 x 2048.16 um, the frozen one; starting
                          utilization at the freeze 46.00%
floorplan       PASS      ``check_floorplan: 156 checks, 0 failed``; core_clk
                          chains 1805 to 1806, cfg_clk chains 49 to 50
clock-report    PASS      core_clk at ss 3.078 ns mean, 3.473 ns at the latest
                          register, from the pin
scan-flush      PASS      ``scan-flush: PASS, 16 of 16 chains shift through``
reset-x         PASS      ``RESET X PASS``: no control output unknown during or
                          after reset
equivalence     PASS      the final netlist, gate copies merged, equal to the RTL
                          (exit 0, 131 s)
==============  ========  ==========================================================

The clock report of the final stage, from the clock pin, on the kit's
extraction, in ns:

.. code-block:: text

   corner        clock     sinks      count     min    mean     max    skew  driver
   ss_100C_1v60  core_clk  registers  25273   2.798   3.079   3.473   0.675   0.127
   ss_100C_1v60  core_clk  ports       1672   2.836   3.131   3.398   0.562   0.127
   ss_100C_1v60  core_clk  srams         16   2.473   2.662   2.860   0.387   0.127
   ss_100C_1v60  cfg_clk   all           99   2.793   2.980   3.052   0.259   0.112
   tt_025C_1v80  core_clk  all        25289   1.364   1.688   1.896   0.532   0.075
   tt_025C_1v80  cfg_clk   all           99   1.511   1.617   1.655   0.144   0.064
   ff_n40C_1v95  core_clk  all        25289   0.918   1.128   1.268   0.349   0.054
   ff_n40C_1v95  cfg_clk   all           99   0.998   1.068   1.096   0.098   0.045

Sign-off command
----------------

The sign-off step took 6,644 s, most of it in DRC (4,793 s). Each check, in
the order the run reported them:

===========  ========  ==============================================================
Check        Verdict   Lines from the report
===========  ========  ==============================================================
rebuilt      N/A       no [[rebuilt]] view is listed
frozen       N/A       the configuration freezes nothing
lock         PASS      2 of 2 items passed, 0 s
design       PASS      14 of 14 items passed, 3 s
size         PASS      2 of 2 items passed, 21 s
structure    PASS      7 of 7 items passed, 76 s
antenna      PASS      1 of 1 items passed, 256 s
crossings    PASS      5 of 5 items passed, 268 s
equiv        PASS      6 of 6 items passed, 448 s
bench        PASS      15 of 15 items passed, 520 s; 11 runs pass, 32.1 s of
                       simulation (limit 40 s)
grid         PASS      7 of 7 items passed, 531 s
coverage     PASS      3 of 3 items passed, 605 s; 97.6% lines (1467 of 1503),
                       95.5% branches (596 of 624)
macros       PASS      7 of 7 items passed, 758 s
parasitics   PASS      3 of 3 items passed, 946 s
electrical   PASS      19 of 19 items passed, 946 s
placement    PASS      4 of 4 items passed, 949 s
slack        PASS      48 of 48 items passed, 954 s; setup +0.401 ns at ss (func),
                       hold +0.058 ns at ff
corners      PASS      12 of 12 items passed, 961 s
gatesim      PASS      22 of 22 items passed, 1505 s; 11 runs on the synthesized and
                       the final netlist, each from four starts
mutants      PASS      2 of 2 items passed, 1532 s; 30 of 30 and 20 of 20, 1 set
                       aside by rule
power        PASS      4 of 4 items passed, 1709 s; 149.5 mW on test=workload at
                       tt, 81.5 mW of it in the SRAMs (estimate)
routing      PASS      6 of 6 items passed, 1914 s; 0 opens of 107,721 signal nets,
                       0 violations, 0 shorts
ir           PASS      2 of 2 items passed, 1940 s; 0.050% (0.899 mV) on VDD,
                       0.050% (0.894 mV) on VSS
exceptions   PASS      3 of 3 items passed, 2050 s
clocks       PASS      16 of 16 items passed, 2052 s; port skew 0.319 ns at ss in
                       func (core_clk), clock-pin slew 133.9 ps at tt
constrained  PASS      19 of 19 items passed, 2053 s
sdc          PASS      21 of 21 items passed, 2055 s
rtl          PASS      7 of 7 items passed, 2299 s; 72 of 77,068 compare points rest
                       on random cycles
lvs          PASS      10 of 10 items passed, 2344 s; 529,362 instances, 107,915
                       nets, 1,271 ports
drc          PASS      3 of 3 items passed, 4793 s; 236 rules, 0 markers; SRAMs
                       black boxes, density not checked
levels       N/A       no macro is a hardened block with a gds and no netlist
goals        PASS      3 of 3 items passed, 0 s; throughput 1000, die area within the
                       frozen bounds
faults       PASS      8 of 8 items passed, 1835 s; 8 of 8 planted faults caught
record       PASS      16 of 16 items passed, 0 s; 14 figures within 2% of the record
===========  ========  ==============================================================

The notes that the run printed, in short: the crossings check takes
core_clk and cfg_clk as related and timed together, and lists
``core_rst_n`` with a reason, not verified; equivalence and the rtl check
compare with ``scan_en`` and ``test_mode`` at 0 and leave the 16 scan
outputs out; the rtl check is not a full proof, since 72 of its 77,068
compare points (in the tag maps) rest on 20,000 random cycles; 4 mutants
are set aside by rule without proof; power and IR drop through the SRAMs
are estimates, and activity comes from a run without cell delays, so glitch
power is left out; paths through the SRAMs are estimates, as their timing
views are typical only; the router's checker skips some LEF58_ENCLOSURE
rules, and nets with a non-default rule were held to the LEF's spacing;
LVS and DRC treat the SRAMs as black boxes, and density was not checked;
the faults check's project copies lack 144 built files of over 1 MB.

The worst paths, from the slack check:

.. code-block:: text

   setup/func/ss_100C_1v60        +0.401 ns  sas3_tx_ready to u_port3.u_sdb_queue.count[2]
   output_setup/func/ss_100C_1v60 +2.026 ns  u_port2.u_sas_tx.sas_tx_data[28] to sas2_tx_data[28]
   hold/func/ff_n40C_1v95         +0.058 ns  axi_awaddr[8] to u_regs.write_addr[6]
   output_hold/func/ff_n40C_1v95  +0.245 ns  u_port1.u_sas_tx.sas_tx_addr[56] to sas1_tx_addr[56]
   removal/func/ff_n40C_1v95      +0.394 ns  u_core_reset_sync.stage2 to u_port2.u_tagmap.entry_valid[15]

The bench's workload run printed a latency of 6 cycles to the drive and 6
to the host on each port, and 6 to the host behind a DMA Setup.

Against signoff_4, the report's figures differ only in the bench's
simulation time, 32.1 s against 32.3 s. Coverage, mutants, power and the
bench's throughput are unchanged by the trim of the random runs.

Hand-off views
--------------

``make handoff HANDOFF_COMMIT=b9b0ea2
HANDOFF_SIGNOFF=build/signoff/full/report.json``, on the same clone and
build right after the run, wrote every view from stage 10_eco in 148 s and
checked it. The check's verdict lines, without the 264 lines of port
figures::

    check_handoff: stamp build/handoff/stpb_cluster.stamp: stage 10_eco, commit b9b0ea2a90afaf9533e7eb9e7163d0a722445a5e, tree clean
    PASS  the views come from stage 10_eco, the expected 10_eco
    PASS  the views come from commit b9b0ea2a90af, the expected b9b0ea2a90af
    PASS  the tree was clean when the views were written (tree clean, 0 files changed)
    PASS  the DEF read, 10_eco.def, is the stage's and the one stamped with the views
    PASS  each of the 9 views read is the stamped one (0 differ)
    PASS  the 14 stamped files beside the stamp are unchanged (0 differ)
    PASS  the sign-off run judged this DEF (build/pnr/10_eco.def in build/signoff/full/report.json)
    PASS  the sign-off run judged the stamped GDS (build/pnr/stpb_cluster.gds in build/signoff/full/report.json)
    PASS  the GDS places the DEF's 529362 components, cell by cell (529362 in the GDS; 0 cells differ)
    PASS  abstract build/handoff/stpb_cluster.lef is of class BLOCK (BLOCK)
    PASS  abstract size 3345.58 x 2091.68 um is the die's 3345.58 x 2091.68 um
    PASS  every port has a pin with a shape in the abstract (0 missing)
    PASS  every pin's direction is the netlist's (0 differ)
    PASS  the abstract's other pins are supplies with shapes (VDD, VSS)
    PASS  the abstract has obstructions (8 shapes)
    PASS  capacitance rises from RC corner to RC corner over the same nets: min 1022.1 (107460 nets), nom 1148.3 (107460 nets), max 1254.5 (107460 nets)
    PASS  ss_100C_1v60: model is at 100 C and 1.60 V
    PASS  ss_100C_1v60: every port is a pin of the model (0 missing)
    PASS  ss_100C_1v60: every port but the clocks (cfg_clk, core_clk) has an arc from a clock; 8 have none, 8 of them listed as constant or unread
    PASS  tt_025C_1v80: model is at 25 C and 1.80 V
    PASS  tt_025C_1v80: every port is a pin of the model (0 missing)
    PASS  tt_025C_1v80: every port but the clocks (cfg_clk, core_clk) has an arc from a clock; 8 have none, 8 of them listed as constant or unread
    PASS  ff_n40C_1v95: model is at -40 C and 1.95 V
    PASS  ff_n40C_1v95: every port is a pin of the model (0 missing)
    PASS  ff_n40C_1v95: every port but the clocks (cfg_clk, core_clk) has an arc from a clock; 8 have none, 8 of them listed as constant or unread
    PASS  ff_n40C_1v95 is faster than ss_100C_1v60 in each of 1276 late delay tables (0 are not)
    PASS  mean clock to output falls from corner to corner: ss_100C_1v60 4.691 ns, tt_025C_1v80 2.536 ns, ff_n40C_1v95 1.672 ns
    PASS  ss_100C_1v60: the model agrees with flat timing within 10 ps at 88 figures of 22 ports; worst -3.4 ps at sata2_tx_valid core_clk early fall
    PASS  tt_025C_1v80: the model agrees with flat timing within 10 ps at 88 figures of 22 ports; worst -2.5 ps at sas1_rx_ready core_clk early rise
    PASS  ff_n40C_1v95: the model agrees with flat timing within 10 ps at 88 figures of 22 ports; worst -2.2 ps at sas1_rx_ready core_clk early rise
    check_handoff: PASS

The banned-cell check of the views::

    check_banned: PASS (1164808 cells in 3 files, none banned)

and the pin table of the integration notes::

    pin_table: PASS (doc/integration_pins.rst matches build/pnr/10_eco.def)

What stays open
---------------

The release is signed off, and nothing is on the pending list. What the
sign-off limits do not bar, and so stays open, is listed in the README:
the global route's 15 gcells over the planning capacity in this build
(``reports/8_groute.route``: ``overflow 15``; 10 before the repair at
global route), which detailed routing resolves with no violation, the thin margins
of hold (58 ps) and of the latest core_clk register (27 ps under its cap),
and the weaknesses of the bench and the models.

.. _signoff_4: signoff_4.rst
