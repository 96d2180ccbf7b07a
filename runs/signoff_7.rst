Seventh whole sign-off run
==========================

``make signoff SIGNOFF_RECORD=1`` on a clean clone of commit 6a9a71f, with an
empty build folder and the machine to itself, started at 09:38. Commit
6a9a71f changes only documents and pictures after f88dc64, so its RTL, flow
and layout are those of f88dc64. The run built the restricted library, the
netlist and the layout to GDS in 530 s, passed every own check, and ran
``signoff run signoff/stpb_cluster.toml --record --out build/signoff/full``,
which printed:

.. code-block:: text

   SIGNOFF PASS stpb_cluster: 30 passed; not applicable: frozen, rebuilt, levels, record, exit 0

This is the first whole run on the repaired RTL of release 1.2
(`repairs_1_2`_): 73 spare cell groups whose met1 pins are tied to HI and
the rest to LO, and the clock tree of trial 32 of `layout_1_2`_. The
rebuild at eight threads gave the same figures as trial 32, the earlier
build of f88dc64 that the pictures come from. Both modes were timed
at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 on the final stage,
``10_eco``.

.. figure:: ../doc/images/layout.png

   The final stage of f88dc64's layout, with cell density (``make picture
   PICTURE_STAGE=10_eco``).

.. figure:: ../doc/images/spares.png

   The 73 spare groups of the same stage, marked over the cell density
   (``make spare-picture PICTURE_STAGE=10_eco``).

Own checks
----------

==================  ========  ======================================================
Check               Verdict   Lines
==================  ========  ======================================================
gds                 PASS      69,024 synthesized cells; global route overflow 0,
                              read from the router's log; routed with 0 violations,
                              and 0 after the ECO stage; 530 s with synthesis and
                              the GDS
banned-cells        PASS      985,973 cells in 2 files, none banned; the DEF holds
                              fill 41,073, decap 323,984, tap 57,433, diode 247,
                              clkbuf 3,017, clkinv 2,876, dlygate 464, buf 10,452,
                              inv 11,946, clock gate 4,831, flop 25,226, tie 150,
                              logic 39,996 and 8 SRAMs
outline             PASS      die and core frozen; 45.95% for this netlist
floorplan           PASS      187 checks, 0 failed; 73 spare groups, 1,752 cells;
                              farthest band register 292 um from a group, farthest
                              register between the SRAM rows 619 um (700 allowed);
                              every spare input on its group's tie net, HI for a
                              met1 pin; a leaf with room within 218 um of every
                              group
clock-report        PASS      core_clk at ss 3.131 ns mean, 3.447 ns max from the pin
scan-flush          PASS      16 of 16 chains shift through
reset-x             PASS      no control output unknown during or after reset
equivalence         PASS      the final netlist, gate copies merged, equal to the RTL
                              in 206 s
equivalence-paired  PASS      the final netlist against the synthesized one, register
                              by register, in 12 s
==================  ========  ======================================================

The ECO stage repaired hold to its 0.06 ns margin: it added 218 hold
buffers and opened 1,178 nets for routing, with no routing violation after.

The clock report of the final stage, from the clock pin, on the kit's
extraction:

.. code-block:: text

   corner        clock     sinks      count     min    mean     max    skew  driver
   ss_100C_1v60  core_clk  registers  24833   1.980   3.131   3.447   1.467   0.139
   ss_100C_1v60  core_clk  ports       1713   2.893   3.173   3.402   0.509   0.139
   ss_100C_1v60  core_clk  srams         16   2.594   2.761   3.019   0.425   0.139
   ss_100C_1v60  cfg_clk   all          101   2.654   2.859   2.923   0.270   0.109
   tt_025C_1v80  core_clk  all        24849   1.077   1.723   1.887   0.810   0.083
   tt_025C_1v80  cfg_clk   all          101   1.438   1.560   1.592   0.154   0.063
   ff_n40C_1v95  core_clk  registers  24833   0.715   1.148   1.255   0.540   0.059

The registers that the channel arms reach through four inverters, beyond
200 um of their band, are the early end of the registers' spread (1.980 ns);
they have setup slack to spare.

The stages of the latest register's and the earliest port register's clock
paths at ss:

.. code-block:: text

   latest register: u_port3.u_tagmap.g_entry[10].itag_q[4]$_DFF_P_/CLK
     cell                                     master     delay   slew  arrival
     core_clk                                 port       0.139  0.186    0.000
     clock_spine                              clkinv_8   0.357  0.375    0.357
     clock_channel_west                       clkinv_8   0.387  0.270    0.744
     clock_gap_west_south                     clkinv_8   0.378  0.328    1.122
     clock_band_west_south_east               clkinv_8   0.329  0.220    1.451
     clock_h_west_south_east                  clkinv_8   0.272  0.203    1.723
     clock_h_west_south_east_0                clkinv_8   0.251  0.200    1.974
     clock_h_west_south_east_0_0              clkinv_8   0.255  0.203    2.229
     clock_h_west_south_east_0_0_0            clkinv_8   0.274  0.229    2.503
     clock_tip_16_19                          clkinv_8   0.298  0.244    2.802
     clock_leaf_72                            clkinv_8   0.245  0.170    3.046
     u_port3.u_tagmap.g_entry[10].u_gate.u_cell_copy1
                                              sdlclkp_4  0.399  0.140    3.446
     sink                                                0.001  0.140    3.447

   earliest port register: u_port3.u_h2d_buf.skid_head[0]$_DFFE_PP0P_/CLK
     core_clk                                 port       0.139  0.186    0.000
     clock_spine                              clkinv_8   0.357  0.375    0.357
     clock_channel_east                       clkinv_8   0.427  0.301    0.784
     clock_gap_east_south                     clkinv_8   0.358  0.287    1.142
     clock_band_east_south_east               clkinv_8   0.199  0.095    1.342
     clock_h_east_south_east                  clkinv_8   0.188  0.175    1.530
     clock_h_east_south_east_0                clkinv_8   0.220  0.175    1.750
     clock_h_east_south_east_0_1              clkinv_8   0.201  0.145    1.952
     clock_h_east_south_east_0_1_1            clkinv_8   0.228  0.205    2.179
     clock_tip_87_98                          clkinv_8   0.243  0.184    2.422
     clock_leaf_348                           clkinv_8   0.167  0.100    2.589
     clock_pair_380_first                     clkinv_1   0.188  0.160    2.777
     clock_pair_380_second                    clkinv_4   0.116  0.063    2.893
     sink                                                0.000  0.063    2.893

The latest path is an ordinary band subtree of the west-south quarter; its
trunk's three stages (spine, channel, gap) take 1.12 ns.

Sign-off command
----------------

Each check, in the order the run reported them, with the seconds since the
call started:

===========  ========  ==============================================================
Check        Verdict   Lines from the report
===========  ========  ==============================================================
frozen       N/A       the configuration freezes nothing
rebuilt      N/A       no [[rebuilt]] view is listed
lock         PASS      3 of 3 items passed, 0 s
design       PASS      14 of 14 items passed, 4 s
size         PASS      2 of 2 items passed, 28 s
structure    PASS      7 of 7 items passed, 124 s
antenna      PASS      1 of 1 items passed, 407 s
equiv        PASS      6 of 6 items passed, 603 s
bench        PASS      15 of 15 items passed, 690 s
grid         PASS      7 of 7 items passed, 702 s
crossings    PASS      6 of 6 items passed, 725 s
coverage     PASS      3 of 3 items passed, 758 s
macros       PASS      7 of 7 items passed, 854 s
placement    PASS      4 of 4 items passed, 1033 s
parasitics   PASS      3 of 3 items passed, 1233 s
electrical   PASS      19 of 19 items passed, 1238 s
slack        PASS      48 of 48 items passed, 1267 s; setup +0.521 ns at ss (func,
                       u_port3.u_sdb_queue.count[2]), hold +0.078 ns at ff (func and
                       shift, u_regs.write_data_high[11]), from its tables
corners      PASS      12 of 12 items passed, 1337 s
gatesim      PASS      22 of 22 items passed, 1973 s
mutants      PASS      2 of 2 items passed, 1998 s; all: 28 caught, 1 hung, 1
                       survivor (the tagmap mutant of 1.1), 1 set aside; control: 19
                       of 20 caught, 1 survivor (``nonqueued_identify`` never
                       reset, which no input can tell, `repairs_1_2`_)
exceptions   PASS      3 of 3 items passed, 2367 s
constrained  PASS      19 of 19 items passed, 2369 s
clocks       PASS      16 of 16 items passed, 2370 s
sdc          PASS      21 of 21 items passed, 2372 s
routing      PASS      6 of 6 items passed, 2373 s
power        PASS      4 of 4 items passed, 2420 s
ir           PASS      2 of 2 items passed, 2661 s
rtl          PASS      7 of 7 items passed, 3348 s; 72 of 75,760 compare points
                       rest on 20,000 random cycles, not a full proof
lvs          PASS      10 of 10 items passed, 3588 s
drc          PASS      3 of 3 items passed, 6303 s; SRAMs black boxes, density
                       not checked
levels       N/A       no macro is a hardened block with a gds and no netlist
goals        PASS      3 of 3 items passed, 0 s
faults       PASS      8 of 8 items passed, 1842 s; the project is over 3 GB, so
                       its copies lack 146 built files of over 1 MB
record       N/A       14 figures were written to runs/signoff.csv, not compared
===========  ========  ==============================================================

The run's figures (report.json): power 151.95 mW at tt on ``test=workload``,
clock_power_mw 35.59 mW, IR drop 0.050%, cell area 1.261 mm2 placed
(utilization 53.37%), wire length 5.96 m, clock-pin slew at tt 90.8 ps.
The clocks check's port-register skew of core_clk at ss is 0.271 ns in
func mode (at most 0.5; the latest port register 3.541 ns with the
driver, against the mean of 3.270) and 1.133 ns in shift mode (at most
1.5), where the scan-out registers count as port registers and the
earliest of them, ``u_port1.u_h2d_buf.read_ptr[3]`` between the SRAM rows,
is reached through the channel arm at 2.137 ns; the report's
``port_skew_ns`` figure, 1.133 ns, is the shift mode's.

Clock power
-----------

The power check's instance table at tt on ``test=workload``, split by stage
(``python3 scripts/clock_power.py build/signoff/full/power/instances.tsv
build/signoff/full/report.json``), against the rebuilt release 1.1 layout's
power check (`layout_1_2`_ trial 1):

=======================  ===================  ===================
Stage                    Release 1.1          This run (1.2)
=======================  ===================  ===================
Trunk                    15 cells, 0.46 mW    15 cells, 0.47 mW
H-tree levels            120, 2.79 mW         123, 2.87 mW
Tips                     142, 3.84 mW         151, 4.25 mW
Leaves                   476, 10.18 mW        540, 10.41 mW
Inverter pairs           1,240, 5.33 mW       1,194, 5.30 mW
cfg_clk tree             39, 0.11 mW          35, 0.10 mW
Clock gates and copies   4,646, 11.82 mW      4,831, 12.13 mW
Other clock cells        --                   4, 0.07 mW
clock_power_mw           34.53 mW             35.59 mW
=======================  ===================  ===================

The gates at 23 fF (more copies: 4,831 gates against 4,323 in
`signoff_6`_) and the split leaves cost 3.2 mW against the first 1.2
layout; release 1.2's aim of 31.0 mW is missed.

Before and after
----------------

Release 1.1's figures come from `signoff_5`_, the clock power split of 1.1
from `layout_1_2`_ trial 1, and the first 1.2 layout's (the 1.1 RTL with
spares) from `signoff_6`_.

====================================  ==============  ==============  ====================
Figure                                Release 1.1     1.1 RTL with    This run (1.2)
                                                      spares
                                                      (signoff_6)
====================================  ==============  ==============  ====================
Verdict                               SIGNOFF PASS    routing and     SIGNOFF PASS
                                                      DRC fail
Standard cells at synthesis           68,317          68,317          69,024
Standard cells in the layout,         96,495          98,110          99,205, of them
besides fill, decap and taps                                          1,752 spares
Flip-flops (spares aside)             24,852          24,852          24,934
Cell area at synthesis                825,363 um2     825,363 um2     831,369 um2
Power at tt, test=workload            150.5 mW        148.25 mW       151.95 mW
clock_power_mw                        34.53 mW        32.37 mW        35.59 mW
Setup at ss                           +0.518 ns       +0.529 ns       +0.521 ns
Hold at ff                            +0.097 ns       +0.092 ns       +0.078 ns
Port-register skew at ss, func        0.407 ns        0.402 ns        0.271 ns
core_clk insertion at ss, mean        3.041 ns        2.993 ns        3.131 ns
core_clk insertion at ss, latest      3.461 ns        3.445 ns        3.447 ns
Clock-pin slew at tt                  133.7 ps        100.6 ps        90.8 ps
                                                      (registers)
Global route overflow                 not readable    0               0, read from the log
DRC                                   0 markers       1 marker        0 markers
LVS                                   pass            pass            pass
====================================  ==============  ==============  ====================

Against release 1.2's aims (`layout_1_2`_): port-register skew at 0.319 ns
is met (0.271 ns); the latest register at 3.40 ns is missed (3.447 ns,
under the 3.5 ns cap); clock_power_mw at 31.0 mW is missed (35.59 mW).

Worse than release 1.1
----------------------

* Hold at ff is 19 ps under 1.1's: the worst end is the AXI input path into
  ``u_regs.write_data_high[11]``. The ECO stage repairs hold to 0.06 ns.
* Power is 1.45 mW higher and clock power 1.06 mW higher: the repaired
  RTL's 82 more flip-flops, the spares, and the gates cut to 23 fF.
* The mean insertion at ss is 90 ps later; the latest register 14 ps
  earlier.
* In shift mode the registers between the SRAM rows, reached through the
  channel arms, are 1.1 ns early against the mean (the limit there is 1.5).

Not checked in this run
-----------------------

The release bars were not applied, and ``make handoff`` was not run on this
layout, so its timing models and the hand-off checks are of release 1.1.
No trial ECO was made on the spares.


.. _layout_1_2: layout_1_2.rst
.. _repairs_1_2: repairs_1_2.rst
.. _signoff_5: signoff_5.rst
.. _signoff_6: signoff_6.rst
