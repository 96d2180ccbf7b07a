Ninth whole sign-off run
========================

``make signoff SIGNOFF_RECORD=1`` on a clean clone of commit 4fa0f2a, with
an empty build folder and the locked copy beside the clone, on 2026-12-23
from 19:30 to 21:08 (5,893 s), with nothing else running on the machine.
Commit 4fa0f2a holds the RTL, constraints and flow of `signoff_8`_ (commit
5a0233f), the planted faults rebased in commit dbf4100 and the gate-copy
merge of commit 967d78f; later commits change documents and run records
only. The run built the restricted library, the netlist and the layout to
GDS in 329 s at eight threads, ran the own checks and then
``signoff run signoff/stpb_cluster.toml --record --out build/signoff/full``,
which printed:

.. code-block:: text

   SIGNOFF PASS stpb_cluster: 30 passed; not applicable: frozen, rebuilt, levels, record, exit 0

The layout is the one that `signoff_8`_ judged: the same RTL, constraints
and flow at the same thread count gave the same figures in every check
below, the equivalence check merged the same copies under the same net
names, and ``make picture spare-picture PICTURE_STAGE=10_eco`` on this
run's build drew pictures equal, byte for byte, to the committed
``doc/images/layout.png`` and ``doc/images/spares.png``.

Own checks
----------

==================  ========  ======================================================
Check               Verdict   Lines
==================  ========  ======================================================
gds                 PASS      69,117 synthesized cells; 0 routing violations at
                              9_route and 10_eco; 0 slew, capacitance and fanout
                              violations at each corner; 329 s with the library
                              and synthesis
banned-cells        PASS      985,721 cells in 2 files, none banned
outline             PASS      the frozen core, 8 SRAMs, starting utilization 46.00%
floorplan           PASS      187 checks, 0 failed; the 24,966 band and side-strip
                              registers within 300 um of a spare group (farthest
                              270 um, ``u_port0.u_tagmap.g_entry[28].itag_q[4]``)
clock-report        PASS      core_clk at ss 3.086 ns mean, 3.451 ns max from the pin
scan-flush          PASS      16 of 16 chains shift through
reset-x             PASS      no control output unknown during or after reset
equivalence         PASS      3,725 gate copies merged, 8 of them with an enable
                              that the ECO's timing repair rebuilt, equal to the
                              original's over 13 nets; the equivalence checker
                              passed the merged final netlist against the RTL
equivalence-paired  PASS      the final netlist against the synthesized one,
                              register by register, in 11 s
==================  ========  ======================================================

`signoff_8`_'s record gives 181 floorplan checks and a farthest register of
267 um for the same layout; its logs are no longer on this machine, so the
difference from this run's 187 checks and 270 um was not traced. Both
figures are inside the check's 300 um bound.

Clock report of the final stage, from the clock pin:

.. code-block:: text

   corner        clock     sinks      count     min    mean     max    skew  driver
   ss_100C_1v60  core_clk  registers  24865   2.800   3.087   3.451   0.650   0.151
   ss_100C_1v60  core_clk  ports       1745   2.847   3.170   3.394   0.547   0.151
   ss_100C_1v60  core_clk  srams         16   2.291   2.674   2.856   0.565   0.151

Sign-off command
----------------

The command took 5,081 s, most of it in DRC (3,523 s) and the faults check
(1,544 s), which ran beside it. Its lines, in the order reported:

===========  ========  ==============================================================
Check        Verdict   Lines from the report
===========  ========  ==============================================================
frozen       N/A       the configuration freezes nothing
rebuilt      N/A       no [[rebuilt]] view is listed
lock         PASS      3 of 3 items passed, 0 s
design       PASS      14 of 14 items passed, 3 s
size         PASS      2 of 2 items passed, 19 s
structure    PASS      7 of 7 items passed, 71 s
antenna      PASS      1 of 1 items passed, 227 s
crossings    PASS      6 of 6 items passed, 236 s
equiv        PASS      6 of 6 items passed, 417 s
grid         PASS      7 of 7 items passed, 427 s
bench        PASS      15 of 15 items passed, 477 s
coverage     PASS      3 of 3 items passed, 561 s; 97.5% of lines (1,566 of 1,606),
                       95.3% of branches (647 of 679)
macros       PASS      7 of 7 items passed, 589 s
placement    PASS      4 of 4 items passed, 642 s
parasitics   PASS      3 of 3 items passed, 743 s
electrical   PASS      19 of 19 items passed, 745 s
slack        PASS      48 of 48 items passed, 788 s; setup +0.663 ns at ss, hold
                       +0.076 ns at ff
corners      PASS      12 of 12 items passed, 808 s
routing      PASS      6 of 6 items passed, 1203 s
gatesim      PASS      22 of 22 items passed, 1291 s
exceptions   PASS      3 of 3 items passed, 1387 s
constrained  PASS      19 of 19 items passed, 1389 s
clocks       PASS      16 of 16 items passed, 1389 s; port-register skew of core_clk
                       at ss 0.308 ns in func mode, 0.355 ns in shift mode; clock-pin
                       slew at tt 124.4 ps
power        PASS      4 of 4 items passed, 1392 s; 152.00 mW, clock 35.76 mW
sdc          PASS      21 of 21 items passed, 1393 s
mutants      PASS      2 of 2 items passed, 1406 s; all: 28 of 30 caught, survivors
                       ``rtl/stpb_tagmap.sv:292`` and ``reject_due`` inverted in
                       ``rtl/stpb_sas_tx.sv:203``; control: 19 of 20, survivor
                       ``nonqueued_identify`` never reset
ir           PASS      2 of 2 items passed, 1520 s; 0.050% (0.90 mV)
lvs          PASS      10 of 10 items passed, 1823 s
rtl          PASS      7 of 7 items passed, 1850 s
drc          PASS      3 of 3 items passed, 3523 s
levels       N/A       no macro is a hardened block with a gds and no netlist
goals        PASS      3 of 3 items passed, 0 s
faults       PASS      8 of 8 items passed, 1544 s
record       N/A       14 figures were written to runs/signoff.csv, not compared
===========  ========  ==============================================================

The command's notes, as printed: the rtl check is not a full proof (67 of
75,844 compare points rest on 20,000 random cycles, all in the tag map's
SDB split counters); equiv and rtl compare only with scan_en = 0 and
test_mode = 0; crossings lists core_rst_n with a reason and does not verify
it; DRC did not check density and, like LVS, does not look inside the
kit's SRAMs; timing, power and IR drop through the SRAMs are estimates from
their typical views; the faults check's copies lack 149 built files of over
1 MB.

The run's figures (report.json): synthesis 69,117 cells and 24,966
registers, 100,350 placed cells, cell area 1.271 mm2 (utilization 53.51%),
wire length 5.97 m, 900,911 vias, 0 router violations, 0 DRC markers. The
run wrote its 14 recorded figures to ``runs/signoff.csv``, which is
committed as this run's record.

Before and after
----------------

====================================  ==============  ==============  ==============
Figure                                Release 1.2     signoff_8       This run
====================================  ==============  ==============  ==============
Verdict                               SIGNOFF PASS    SIGNOFF FAIL    SIGNOFF PASS
                                                      (faults)
Synthesized cells                     69,024          69,117          69,117
Spare groups                          73              78              78
Setup at ss                           +0.521 ns       +0.663 ns       +0.663 ns
Hold at ff                            +0.078 ns       +0.076 ns       +0.076 ns
Latest core_clk register at ss        3.447 ns        3.451 ns        3.451 ns
Port-register skew at ss, func        0.271 ns        0.308 ns        0.308 ns
Clock-pin slew at tt                  90.8 ps         124.4 ps        124.4 ps
power_mw                              151.95 mW       152.00 mW       152.00 mW
clock_power_mw                        35.59 mW        35.76 mW        35.76 mW
IR drop                               0.050%          0.050%          0.050%
DRC                                   0 markers       0 markers       0 markers
====================================  ==============  ==============  ==============

Not checked
-----------

* This is a record run, not a release run: it was not held to the release
  bars (``SIGNOFF_RELEASE=1``, where an open item fails), and no hand-off
  views were written from it.

.. _signoff_8: signoff_8.rst
