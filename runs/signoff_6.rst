Sixth whole sign-off run
========================

``make signoff SIGNOFF_RECORD=1`` on a clean clone of commit 2d09327, with an
empty build folder and the machine to itself, started at 16:25. It built the
restricted library, the netlist and the layout to GDS in 560 s, passed every
own check, and ran ``signoff run signoff/stpb_cluster.toml --record --out
build/signoff/full``. When this record was written the call had run
for more than two hours and had not printed its verdict: routing and DRC
had failed on one fault, so it cannot pass, and the faults check and the
record step were still running. runs/signoff.csv is not renewed.

This is the first whole run on the release 1.2 layout: the 1.1 RTL (commit
cb707d2) with 74 spare cell groups and the clock tree of the specification's
Clock tree section, trial 18 of `layout_1_2`_. The rebuild gave the same DEF
at eight threads as that trial at seven, byte for byte. Both modes were timed
at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 on the final stage,
``10_eco``.

.. figure:: ../doc/images/layout.png

   The final stage of this run, with cell density (``make picture
   PICTURE_STAGE=10_eco``).

.. figure:: ../doc/images/spares.png

   The 74 spare groups of the same stage, marked over the cell density
   (``make spare-picture PICTURE_STAGE=10_eco``).

The one failing check
---------------------

The routing check found one marker, on a spare group's tie net::

    FAIL  routing      5 of 6 items passed, 2058 s
            fail rules/Cut_Spacing/mcon: 1 in build/signoff/full/routing/violations.txt:
            spare_regs_00_tie_lo at 223.790 311.440 um

The point lies on ``spare_regs_00_xor2_0`` (an xor2_2 at 222.64, 310.08 um),
whose inputs A and B are both on the tie net. B is a met1 pin with the cell's
own mcon under it, and the router reached A with an mcon 0.34 um from that
one, centre to centre, which leaves 0.17 um between the cuts against the
0.19 um rule. The router's own reports of stages 9_route and 10_eco gave no
violation, so it seems to take two cuts of one net as one shape, while
sign-off's fresh check of the same DEF counts them apart. Clearing the tie
nets' dont_touch during detailed routing, tried on a copy of the layout, gave
the same routing, byte for byte. The fault is the spares', not the
tool's: a design whose two inputs of one cell share a net has the same
geometry.

Tying a cell's inputs to LO and HI in turn, so that no two inputs of one
cell share a net, was tried in a trial layout from the same commit
(`layout_1_2`_, trial 19). It changed the tie nets' routing and, through
them, the repair and the clock tree: the latest register came at 3.510 ns,
over the 3.5 ns cap, and one band register just over 300 um from its
nearest group, so the floorplan check failed. That change is not in this commit, and the fault
stays open.

Own checks
----------

==================  ========  ======================================================
Check               Verdict   Lines
==================  ========  ======================================================
gds                 PASS      68,317 synthesized cells; global route overflow 0,
                              read from the router's log; routed with 0 violations;
                              560 s with synthesis and the GDS
banned-cells        PASS      986,863 cells in 2 files, none banned; the DEF holds
                              fill 40,820, decap 325,777, tap 57,433, diode 262,
                              clkbuf 2,878, clkinv 2,571, dlygate 452, buf 10,209,
                              inv 12,687, clock gate 4,323, flop 25,148, tie 151,
                              logic 39,429 and 8 SRAMs
outline             PASS      die and core frozen; 45.86% for this netlist
floorplan           PASS      187 checks, 0 failed; 74 spare groups, 1,776 cells;
                              farthest band register 298 um from a group, farthest
                              channel register 608 um; the 74 tie nets routed without
                              li1 wires and reaching every pin; a leaf with room
                              within 250 um of every group
clock-report        PASS      core_clk at ss 2.993 ns mean, 3.445 ns max from the pin
scan-flush          PASS      16 of 16 chains shift through
reset-x             PASS      no control output unknown during or after reset
equivalence         PASS      the final netlist, gate copies merged, equal to the RTL
                              in 143 s
equivalence-paired  PASS      the final netlist against the synthesized one, register
                              by register, in 14 s
==================  ========  ======================================================

The ECO stage repaired hold to its 0.06 ns margin (0.044 ns before): it
added 245 buffers (241 of them clkbuf_1), resized 15 and rerouted 1,160
nets, with no routing violation after.

The clock report of the final stage, from the clock pin, on the kit's
extraction:

.. code-block:: text

   corner        clock     sinks      count     min    mean     max    skew  driver
   ss_100C_1v60  core_clk  registers  24753   2.723   2.993   3.445   0.722   0.160
   ss_100C_1v60  core_clk  ports       1673   2.758   3.059   3.395   0.637   0.160
   ss_100C_1v60  core_clk  srams         16   2.222   2.612   2.867   0.645   0.160
   ss_100C_1v60  cfg_clk   all           99   2.726   2.830   2.871   0.146   0.110
   tt_025C_1v80  core_clk  all        24769   1.231   1.640   1.889   0.658   0.095
   tt_025C_1v80  cfg_clk   all           99   1.478   1.539   1.557   0.080   0.064
   ff_n40C_1v95  core_clk  registers  24753   1.000   1.097   1.254   0.254   0.068

The stages of the latest register's and the earliest port register's clock
paths at ss:

.. code-block:: text

   latest register: u_port2.u_d2h_buf.read_ptr[0]$_DFF_PP0_/CLK
     cell                                 master     delay   slew  arrival
     core_clk                             port       0.160  0.215    0.000
     clock_spine                          clkinv_8   0.313  0.293    0.313
     clock_channel_west                   clkinv_8   0.339  0.253    0.653
     clock_gap_west_south                 clkinv_8   0.366  0.322    1.019
     clock_band_west_south_east           clkinv_8   0.327  0.217    1.345
     clock_h_west_south_east              clkinv_8   0.260  0.191    1.605
     clock_h_west_south_east_1            clkinv_8   0.243  0.197    1.848
     clock_h_west_south_east_1_0          clkinv_8   0.336  0.316    2.184
     clock_h_west_south_east_1_0_1_t1     clkinv_8   0.382  0.295    2.566
     clock_tip_27_28_t16                  clkinv_8   0.163  0.081    2.729
     clock_leaf_85_t14                    clkinv_8   0.246  0.291    2.975
     u_port2.u_d2h_buf.u_read_ptr_gate    sdlclkp_4  0.468  0.149    3.443
     sink                                            0.001  0.149    3.445

   earliest port register: u_port3.u_h2d_buf.skid_tail[1]$_DFFE_PP0P_/CLK
     core_clk                             port       0.160  0.215    0.000
     clock_spine                          clkinv_8   0.313  0.293    0.313
     clock_channel_east                   clkinv_8   0.338  0.252    0.652
     clock_gap_east_south                 clkinv_8   0.352  0.300    1.004
     clock_band_east_south_east           clkinv_8   0.194  0.091    1.197
     clock_h_east_south_east              clkinv_8   0.180  0.167    1.378
     clock_h_east_south_east_0            clkinv_8   0.217  0.176    1.595
     clock_h_east_south_east_0_1          clkinv_8   0.201  0.143    1.795
     clock_h_east_south_east_0_1_1        clkinv_8   0.180  0.140    1.975
     clock_tip_87_90                      clkinv_8   0.190  0.150    2.165
     clock_leaf_294                       clkinv_4   0.227  0.201    2.392
     clock_pair_327_first                 clkinv_1   0.237  0.167    2.629
     clock_pair_327_second                clkinv_4   0.128  0.072    2.758
     sink                                            0.000  0.072    2.758

No node of the latest path drives more than its budget; the sixteenth-level
node's twin (``_t1``) and the tip's and leaf's twins come from the late
splits, the twin of the node one level up from a full driver.

Sign-off command
----------------

The sign-off step had run 6,994 s when DRC reported; the faults check and the
record step were still running when this record was written, and the run
had printed no verdict. Each check, in the order the run reported them:

===========  ========  ==============================================================
Check        Verdict   Lines from the report
===========  ========  ==============================================================
rebuilt      N/A       no [[rebuilt]] view is listed
frozen       N/A       the configuration freezes nothing
lock         PASS      3 of 3 items passed, 0 s
design       PASS      14 of 14 items passed, 5 s
size         PASS      2 of 2 items passed, 25 s
structure    PASS      7 of 7 items passed, 101 s
antenna      PASS      1 of 1 items passed, 337 s
crossings    PASS      5 of 5 items passed, 392 s
equiv        PASS      6 of 6 items passed, 567 s
bench        PASS      15 of 15 items passed, 622 s
coverage     PASS      3 of 3 items passed, 684 s
grid         PASS      7 of 7 items passed, 890 s
placement    PASS      4 of 4 items passed, 996 s
macros       PASS      7 of 7 items passed, 1032 s
parasitics   PASS      3 of 3 items passed, 1228 s
electrical   PASS      19 of 19 items passed, 1232 s
slack        PASS      48 of 48 items passed, 1264 s; setup +0.529 ns at ss (func),
                       hold +0.092 ns at ff (func and shift), from its tables
corners      PASS      12 of 12 items passed, 1348 s
gatesim      PASS      22 of 22 items passed, 1866 s
mutants      PASS      2 of 2 items passed, 1924 s; 28 caught, 1 hung, 1 survivor
                       (the latency mutant of 1.1), 1 set aside; 20 of 20 control
routing      FAIL      5 of 6 items passed, 2058 s; rules/Cut_Spacing/mcon: 1, on
                       spare_regs_00_tie_lo at 223.790 311.440 um
power        PASS      4 of 4 items passed, 2181 s
ir           PASS      2 of 2 items passed, 2324 s
exceptions   PASS      3 of 3 items passed, 2338 s
constrained  PASS      19 of 19 items passed, 2340 s
clocks       PASS      16 of 16 items passed, 2340 s
sdc          PASS      21 of 21 items passed, 2342 s
rtl          PASS      7 of 7 items passed, 2822 s
lvs          PASS      10 of 10 items passed, 2864 s
drc          FAIL      3 of 4 items passed, 6994 s; rule ct.2 (min. mcon spacing
                       0.19 um): 1, at (223.79, 311.44), the routing check's point;
                       SRAMs black boxes, density not checked
levels       N/A       no macro is a hardened block with a gds and no netlist
goals        PASS      3 of 3 items passed, 0 s
faults       --        still running
record       --        not reached
===========  ========  ==============================================================

The figures that report.json would give were not read, since the run wrote
none before this record. Power is the power check's instance table summed
(100.25 mW) with its 6 mW for each of the eight SRAMs, 148.25 mW; the same
sum gave the report's figure exactly for trial 9 of `layout_1_2`_. The
port-register skew is the clock report's latest port register against the
mean of all registers, 3.395 - 2.993 = 0.402 ns, the measure that matched
sign-off's figure within 1 ps in release 1.1. The clock-pin slew at tt is
the largest of the registers' clock pins in the check's own timing table,
100.6 ps; the SRAM and clock gate pins that sign-off's figure may also count
were not read.

Clock power
-----------

The power check's instance table at tt on ``test=workload``, split by stage
(``python3 scripts/clock_power.py build/signoff/full/power/instances.tsv
build/signoff/full/report.json``), against the rebuilt release 1.1 layout's
power check:

=======================  ===================  ===================
Stage                    Release 1.1          This run (1.2)
=======================  ===================  ===================
Trunk                    15 cells, 0.46 mW    15 cells, 0.45 mW
H-tree levels            120, 2.79 mW         123, 2.86 mW
Tips                     142, 3.84 mW         146, 3.69 mW
Leaves                   476, 10.18 mW        471, 9.47 mW
Inverter pairs           1,240, 5.33 mW       1,008, 4.85 mW
cfg_clk tree             39, 0.11 mW          34, 0.08 mW
Clock gates and copies   4,646, 11.82 mW      4,323, 10.97 mW
clock_power_mw           34.53 mW             32.37 mW
=======================  ===================  ===================

Each stage's figure holds its cells' internal power and the switching power
of the nets they drive. The gates' internal power is most of their share
(9.85 of 10.97 mW), paid at every clock edge whatever the gate drives.

Before and after
----------------

Release 1.0's figures come from `release_1.0`_ and 1.1's from `signoff_5`_
(the clock power split of 1.1 from the power check of its rebuilt layout,
`layout_1_2`_ trial 1).

====================================  ==============  ==============  ====================
Figure                                Release 1.0     Release 1.1     This run (1.2)
====================================  ==============  ==============  ====================
Verdict                               SIGNOFF PASS    SIGNOFF PASS    routing and DRC fail
Standard cells at synthesis           75,707          68,317          68,317
Standard cells in the layout,         --              96,495          98,110, of them
besides fill, decap and taps                                          1,776 spares
Flip-flops (spares aside)             25,372          24,852          24,852 (+296 spare)
Cell area at synthesis                877,829 um2     825,363 um2     825,363 um2
Cell area placed, at global route     1.300 mm2       1.296 mm2       1.314 mm2
Power at tt, test=workload            149.5 mW        150.5 mW        148.25 mW
clock_power_mw                        --              34.53 mW        32.37 mW
  gates and copies                    --              11.82 mW        10.97 mW
  leaves                              --              10.18 mW        9.47 mW
  inverter pairs                      --              5.33 mW         4.85 mW
  tips                                --              3.84 mW         3.69 mW
  H-tree levels and trunk             --              3.25 mW         3.31 mW
Setup at ss                           +0.401 ns       +0.518 ns       +0.529 ns
Hold at ff                            +0.058 ns       +0.097 ns       +0.092 ns
Port-register skew at ss              0.319 ns        0.407 ns        0.402 ns
core_clk insertion at ss, mean        3.078 ns        3.041 ns        2.993 ns
core_clk insertion at ss, latest      3.473 ns        3.461 ns        3.445 ns
Clock-pin slew at tt                  133.9 ps        133.7 ps        100.6 ps (registers)
Global route overflow                 15 gcells       not readable    0, read from the log
Layout, netlist to ECO, 8 threads     395 s           381 s           225 s, and 195 s of extraction
DRC                                   0 markers       0 markers       1 marker (ct.2)
LVS                                   pass            pass            pass
====================================  ==============  ==============  ====================

Worse than release 1.1
----------------------

* Hold at ff is 5 ps under 1.1's: the worst end is now the AXI input
  ``axi_araddr[7]`` into ``u_regs.read_addr[5]``, whose register sees the
  clock later against the mean than 1.1's worst end did. The ECO stage
  repairs hold to 0.06 ns, so the end is left as it is.
* The cell area at global route rose by 18,300 um2: the spares take
  19,536 um2, and the fewer gate copies and pairs gave some of it back.
* Routing and DRC fail on the spare tie net's cut spacing fault above.

Not checked in this run
-----------------------

The release bars were not applied, and ``make handoff`` was not run on this
layout, so its timing models and the hand-off checks are of release 1.1.
The trial with the spare inputs on LO and HI in turn was not judged by
sign-off.


.. _layout_1_2: layout_1_2.rst
.. _signoff_5: signoff_5.rst
.. _release_1.0: release_1.0.rst
