Fifth whole sign-off run
========================

``make signoff SIGNOFF_RECORD=1`` on a clean clone of commit 4dc1b4e, with an
empty build folder and the machine to itself, started at 03:42. It built the
restricted library, the netlist and the layout to the ECO stage at eight
threads in 381 s, passed every own check, and ran ``signoff run
signoff/stpb_cluster.toml --record --out build/signoff/full``, which renewed
``runs/signoff.csv``. The whole call took 6,827 s and exited 0. Its verdict
line reads::

    SIGNOFF PASS stpb_cluster: 30 passed; not applicable: frozen, rebuilt, levels, record

This is the first whole run on the release 1.1 RTL (frozen at commit
cb707d2, the SDB split formed one context at a time) and on its layout, the
last trial of `layout_1_1`_. The rebuild gave the same figures at eight
threads as that trial at six. Both modes were timed at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95 on the final stage, ``10_eco``.

.. figure:: ../doc/images/layout.png

   The final stage of this run, with cell density (``make picture
   PICTURE_STAGE=10_eco``).

Own checks
----------

==================  ========  ======================================================
Check               Verdict   Lines
==================  ========  ======================================================
gds                 PASS      68,317 synthesized cells; 0 congested gcells at global
                              route; routed with 0 violations; in 381 s
banned-cells        PASS      987,405 cells in 2 files, none banned; the DEF holds
                              fill 40,624, decap 327,859, tap 57,433, diode 103,
                              clkbuf 2,909, clkinv 2,612, dlygate 298, buf 10,247,
                              inv 12,137, clock gate 4,646, flop 24,852, tie 76,
                              logic 38,615 and 8 SRAMs
outline             PASS      die and core frozen; 45.86% for this netlist
floorplan           PASS      156 checks, 0 failed; core_clk chains 1768 to 1769
clock-report        PASS      core_clk at ss 3.041 ns mean, 3.461 ns max from the pin
scan-flush          PASS      16 of 16 chains shift through
reset-x             PASS      no control output unknown during or after reset
equivalence         PASS      the final netlist, gate copies merged, equal to the RTL
                              in 109 s
equivalence-paired  PASS      the final netlist against the synthesized one, register
                              by register, in 10 s
==================  ========  ======================================================

The ECO stage repaired hold to its 0.06 ns margin: it added 378 buffers
(373 of them clkbuf_1), resized 20 and rerouted 1,919 nets, with no routing
violation after.

The clock report of the final stage, from the clock pin, on the kit's
extraction:

.. code-block:: text

   corner        clock     sinks      count     min    mean     max    skew  driver
   ss_100C_1v60  core_clk  registers  24753   2.816   3.041   3.461   0.645   0.173
   ss_100C_1v60  core_clk  ports       1673   2.852   3.081   3.449   0.597   0.173
   ss_100C_1v60  core_clk  srams         16   2.432   2.628   2.979   0.547   0.173
   ss_100C_1v60  cfg_clk   all           99   2.603   2.837   2.895   0.292   0.112
   tt_025C_1v80  core_clk  all        24769   1.352   1.674   1.914   0.562   0.102
   tt_025C_1v80  cfg_clk   all           99   1.427   1.549   1.578   0.151   0.065
   ff_n40C_1v95  core_clk  registers  24753   1.038   1.120   1.283   0.245   0.072

The stages of the latest register's and the earliest port register's clock
paths at ss, from the clock report:

.. code-block:: text

   latest register: u_port1.u_h2d_buf.sram_write_data[22]$_DFF_P_/CLK
     cell                                 master     delay   slew  arrival
     core_clk                             port       0.173  0.232    0.000
     clock_spine                          clkinv_8   0.317  0.289    0.317
     clock_channel_east                   clkinv_8   0.378  0.302    0.695
     clock_gap_east_north                 clkinv_8   0.364  0.289    1.059
     clock_band_east_north_west           clkinv_8   0.316  0.226    1.374
     clock_h_east_north_west              clkinv_8   0.255  0.177    1.630
     clock_h_east_north_west_0            clkinv_8   0.202  0.148    1.831
     clock_h_east_north_west_0_0          clkinv_8   0.181  0.133    2.012
     clock_h_east_north_west_0_0_0        clkinv_8   0.404  0.469    2.416
     clock_tip_96_96                      clkinv_8   0.419  0.288    2.835
     clock_leaf_339                       clkinv_8   0.214  0.118    3.049
     u_port1.u_h2d_buf.u_write_gate       sdlclkp_4  0.410  0.172    3.459
     sink                                            0.002  0.172    3.461

   earliest port register: u_port1.u_sata_tx.waiting[1]$_DFF_PP0_/CLK
     core_clk                             port       0.173  0.232    0.000
     clock_spine                          clkinv_8   0.317  0.289    0.317
     clock_channel_east                   clkinv_8   0.378  0.302    0.695
     clock_gap_east_north                 clkinv_8   0.364  0.289    1.059
     clock_band_east_north_east           clkinv_8   0.202  0.098    1.261
     clock_h_east_north_east              clkinv_8   0.193  0.181    1.455
     clock_h_east_north_east_0            clkinv_8   0.231  0.185    1.685
     clock_h_east_north_east_0_0          clkinv_8   0.200  0.137    1.885
     clock_h_east_north_east_0_0_0        clkinv_8   0.192  0.160    2.077
     clock_tip_113_115                    clkinv_8   0.254  0.226    2.331
     clock_leaf_408                       clkinv_8   0.218  0.144    2.550
     clock_pair_569_first                 clkinv_1   0.213  0.166    2.763
     clock_pair_569_second                clkinv_4   0.090  0.044    2.852
     sink                                            0.000  0.044    2.852

Sign-off command
----------------

The sign-off step took 5,943 s, most of it in DRC (4,129 s). Each check, in
the order the run reported them:

===========  ========  ==============================================================
Check        Verdict   Lines from the report
===========  ========  ==============================================================
rebuilt      N/A       no [[rebuilt]] view is listed
frozen       N/A       the configuration freezes nothing
lock         PASS      3 of 3 items passed, 0 s
design       PASS      14 of 14 items passed, 3 s
size         PASS      2 of 2 items passed, 18 s
structure    PASS      7 of 7 items passed, 79 s
crossings    PASS      5 of 5 items passed, 238 s
equiv        PASS      6 of 6 items passed, 418 s
bench        PASS      15 of 15 items passed, 500 s; 11 runs pass, 29.3 s of the
                       runs' own wall time (limit 40 s)
antenna      PASS      1 of 1 items passed, 552 s
coverage     PASS      3 of 3 items passed, 584 s; 97.67% lines (1509 of 1545),
                       95.69% branches (621 of 649)
placement    PASS      4 of 4 items passed, 613 s
grid         PASS      7 of 7 items passed, 692 s
macros       PASS      7 of 7 items passed, 754 s
parasitics   PASS      3 of 3 items passed, 788 s
electrical   PASS      19 of 19 items passed, 789 s
slack        PASS      48 of 48 items passed, 798 s; setup +0.518 ns at ss (func),
                       hold +0.097 ns at ff
corners      PASS      12 of 12 items passed, 806 s
gatesim      PASS      22 of 22 items passed, 1412 s; 11 runs on both netlists from
                       four starts
mutants      PASS      2 of 2 items passed, 1413 s; 29 of 30 and 20 of 20; 1 set
                       aside by rule, 1 survivor (below)
power        PASS      4 of 4 items passed, 1624 s; 150.5 mW on test=workload at tt
exceptions   PASS      3 of 3 items passed, 1633 s
constrained  PASS      19 of 19 items passed, 1634 s
clocks       PASS      16 of 16 items passed, 1634 s; port skew 0.407 ns at ss
                       (core_clk), clock-pin slew 133.7 ps at tt
sdc          PASS      21 of 21 items passed, 1636 s
routing      PASS      6 of 6 items passed, 1708 s
ir           PASS      2 of 2 items passed, 1759 s; 0.050% (0.90 mV) on each rail
lvs          PASS      10 of 10 items passed, 2089 s; 522,419 instances, 98,073
                       nets, 1,271 ports
rtl          PASS      7 of 7 items passed, 2102 s; 67 of 75,514 compare points rest
                       on random cycles
drc          PASS      3 of 3 items passed, 4129 s; 0 markers; SRAMs black boxes,
                       density not checked
levels       N/A       no macro is a hardened block with a gds and no netlist
goals        PASS      3 of 3 items passed, 0 s; throughput 1000, die area within the
                       frozen bounds
faults       PASS      8 of 8 items passed, 1797 s; 8 of 8 planted faults caught
record       N/A       14 figures were written to runs/signoff.csv, not compared
===========  ========  ==============================================================

The worst paths, from the slack check:

.. code-block:: text

   setup/func/ss_100C_1v60        +0.518 ns  sas0_tx_ready to u_port0.u_sdb_queue.count[2]
   output_setup/func/ss_100C_1v60 +2.093 ns  u_port0.u_sas_rx.sas_rx_ready to sas0_rx_ready
   hold/func/ff_n40C_1v95         +0.097 ns  scan_in[15] to u_regs.write_strb[3] (SCD)
   output_hold/func/ff_n40C_1v95  +0.259 ns  u_regs.write_response to axi_bvalid

The clocks check names the latest port register,
``u_port1.u_sas_rx.in_data[25]``, at 3.620 ns against a mean of 3.213 ns
(both with the outside driver) at ss. Its clock path, 3.449 ns from the pin,
shares every stage down to ``clock_h_east_north_west_0_0_0`` with the latest
register's.

Power at tt on ``test=workload``, by the cells that the power check's
instance table lists, with the SRAMs' 6 mW each from the configuration
added to their own table entries (the split that release 1.0's record gave):

====================  ===========  ===========
Part                  Release 1.0  Release 1.1
====================  ===========  ===========
SRAMs (estimate)      81.5 mW      81.5 mW
Clock tree            23.5 mW      24.5 mW
Clock gates           11.4 mW      11.8 mW
Flip-flops            16.2 mW      16.4 mW
Other logic           16.8 mW      16.2 mW
Total                 149.5 mW     150.5 mW
====================  ===========  ===========

The clock tree counts the cells named ``clock_*`` and every clkinv; other
logic holds the rest, hold buffers included.

Before and after
----------------

Release 1.0's figures come from `release_1.0`_ (commit b9b0ea2), which
judged the same layout as `signoff_4`_.

====================================  =====================  =====================
Figure                                Release 1.0            This run (1.1)
====================================  =====================  =====================
Verdict                               SIGNOFF PASS (release  SIGNOFF PASS (record
                                      bars)                  run)
Standard cells at synthesis           75,707                 68,317 (-9.8%)
Flip-flops                            25,372                 24,852
Cell area at synthesis                877,829 um2            825,363 um2 (-6.0%)
Cell area placed (taps, buffers,      1.300 mm2              1.226 mm2
clock tree)
Starting utilization                  46.63%                 45.86%
Wire length                           6.59 m                 5.93 m
Power at tt, test=workload            149.5 mW (68.0 logic,  150.5 mW (69.0 logic,
                                      81.5 SRAMs)            81.5 SRAMs)
Setup at ss                           +0.401 ns              +0.518 ns
Hold at ff                            +0.058 ns              +0.097 ns
Port-register skew at ss              0.319 ns               0.407 ns
core_clk insertion at ss, mean        3.078 ns               3.041 ns
core_clk insertion at ss, latest      3.473 ns               3.461 ns
Global route overflow                 15 gcells              0
Layout, netlist to ECO, 8 threads     395 s                  381 s
DRC                                   0 markers              0 markers
LVS                                   pass, 529,362          pass, 522,419
                                      instances              instances
Coverage, lines and branches          97.6%, 95.5%           97.7%, 95.7%
Mutants                               30 of 30, 20 of 20     29 of 30, 20 of 20
====================================  =====================  =====================

Worse than release 1.0
----------------------

* Power rose by 1.0 mW. The logic of the split fell by 0.6 mW, but the clock
  network rose by 1.4 mW: the clock stage made 3,458 gate copies against
  3,172, because the padded tag map registers spread each gate's registers
  over more groups of 80 um, and the third round of tip splits added tips.
  The cells and area came down; the power did not.
* Port-register skew rose from 0.319 to 0.407 ns, within the 0.5 ns limit.
  The latest port register and the latest register both hang below the
  sixteenth-level node ``clock_h_east_north_west_0_0_0`` of the north band,
  which takes 0.404 ns with 0.469 ns of slew, against about 0.19 ns for its
  peers, because it drives six tips: three of its own and the three twins
  that the first and third rounds of tip splits hung on its net. Port 1's
  receive and host-to-drive registers below it come about 0.2 ns late. A
  split of the node itself, or a limit on the twins a node may take, would
  address it; neither was tried.
* One mutant survives (``rtl/stpb_tagmap.sv:292``, bit 1 of ``owners``
  stuck at 1, in port 1): the engine then spends a cycle on context 1 when
  context 1 owns none of the split's tags. The outputs are the same, only a
  cycle later, and the locked top-level bench checks no SDB's latency, so it
  cannot see it. The tag map's unit bench, which checks the cycle of every
  split_done, fails on the same change with 413 errors (seen on a patched
  copy of the RTL). The locked bench may not be changed, so the sign-off
  figure stays at 29 of 30 (release 1.0: 30 of 30).

Hand-off views from this build
------------------------------

``make handoff HANDOFF_COMMIT=4dc1b4e
HANDOFF_SIGNOFF=build/signoff/full/report.json`` on the same clone and build
wrote every view from stage 10_eco in 169 s. Its check passed 29 of 30
lines and failed one, as it had to::

    FAIL  the tree was clean when the views were written (tree modified, 1 files changed, such as M runs/signoff.csv)

since this run renewed ``runs/signoff.csv`` in that clone. The other lines
include the models' agreement with flat timing at 88 figures of 22 ports
(worst -5.3, -2.7 and -3.4 ps at ss, tt and ff), the abstract at the die's
size with every port's pin, the banned-cell check of the views (1,141,341
cells, none banned), and the sign-off run's judging of this DEF and GDS.
``scripts/pin_table.py --check doc/integration_pins.rst`` on the final DEF
passes: the pins are those of release 1.0. The release's views and their
check will come from the release run.

Unchecked or open
-----------------

The release run with the release bars (``make signoff SIGNOFF_RELEASE=1`` on
a clean checkout of the release commit) has not run, nor its hand-off check
against a release run. The DRC leaves the SRAMs as black boxes and does not
check density, and the power and IR figures through the SRAMs are estimates,
as in every run.

.. _layout_1_1: layout_1_1.rst
.. _release_1.0: release_1.0.rst
.. _signoff_4: signoff_4.rst
