Second whole sign-off run
=========================

``signoff run signoff/stpb_cluster.toml --out build/signoff/full --record``
on commit 35c8794, with the layout that ``make gds`` builds from a clean
build folder (the layout of `clock_balance`_, built again in ``build/pnr``
and identical in its figures), started at 06:36 and ended at 08:30.
Both modes (``func``, ``shift``) at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95.

The verdict line of the report::

    SIGNOFF PASS stpb_cluster: 30 passed; not applicable: frozen, rebuilt, levels, record

The sign-off command passes. The design is still not signed off, because
the project's own clock report fails on the core_clk insertion delay (see
below), and that miss stands in ``signoff/pending``.

===========  ========  ==============================================================
Check        Verdict   Lines from the report
===========  ========  ==============================================================
lock         PASS      2 of 2
design       PASS      14 of 14
size         PASS      2 of 2
structure    PASS      7 of 7
bench        PASS      15 of 15
coverage     PASS      3 of 3; lines 97.4%, branches 94.9%
mutants      PASS      2 of 2; 29 of 30 over all modules (one survivor, shown
                       equivalent in `bench_mutants`_), 20 of 20 in control logic
equiv        PASS      6 of 6, the final netlist against the synthesized one, with
                       scan_en and test_mode at 0
rtl          PASS      7 of 7; 68 of 74,562 compare points rest on 20,000 random
                       cycles, the rest are proven
gatesim      PASS      22 of 22
crossings    PASS      4 of 4
antenna      PASS      1 of 1
grid         PASS      7 of 7
macros       PASS      7 of 7
parasitics   PASS      3 of 3
electrical   PASS      19 of 19
slack        PASS      48 of 48; setup +0.438 ns at ss (func), hold
                       +0.052 ns at ff, shift setup +23.26 ns at ss
corners      PASS      12 of 12
placement    PASS      4 of 4
power        PASS      4 of 4; 150.4 mW at tt over the workload, of it
                       81.5 mW in the SRAMs (Liberty and 6 mW each, an
                       estimate) and 36.1 mW in the clock network
exceptions   PASS      3 of 3
constrained  PASS      19 of 19
clocks       PASS      16 of 16; port-register skew 0.479 ns against 0.5,
                       clock-pin slew 128 ps at tt against 150, mean
                       core_clk arrival 3.67 ns at ss
sdc          PASS      21 of 21
ir           PASS      2 of 2; 0.05% (0.90 mV) worst static drop, fed over
                       the 225 met5 pin shapes of each rail
routing      PASS      6 of 6
lvs          PASS      10 of 10; the SRAMs are the kit's black boxes
drc          PASS      3 of 3, 0 markers; the SRAMs are the kit's black boxes,
                       and density was not checked (6,466 s)
goals        PASS      1 of 1; bench_dwords_per_kcycle 1000
faults       PASS      1 of 1; cfg_phase_stuck fails the bench
record       N/A       14 figures written to runs/signoff.csv
levels       N/A       no hardened block below this level
===========  ========  ==============================================================

The worst core_clk setup path at ss is an input port path, from the
report (``timing/func/ss_100C_1v60/setup.rpt``)::

    Startpoint: sas2_tx_ready (input port clocked by core_clk)
    Endpoint: u_port2.u_sas_tx.reject_count[1]$_DFF_PP0_
    Path Group: core_clk
                                            0.4381   slack (MET)

and the worst hold path at ff is an AXI input into the register file
(``timing/func/ff_n40C_1v95/hold.rpt``)::

    Startpoint: axi_wdata[13] (input port clocked by cfg_clk)
    Endpoint: u_regs.write_data_low[13]$_DFF_P_
    Path Group: cfg_clk
                                            0.0517   slack (MET)

.. image:: ../doc/images/layout.png
   :alt: Routed layout of this run, colored by cell density

Compared with `signoff_1`_, every check that failed there passes: removal in
shift mode, slew, port buffers, antennas, clock-pin slew at the typical
corner, port-register skew and structure (`clock_balance`_ gives the causes
and fixes). LVS passes with the SRAM's own layout in the GDS.

The project's own checks on the same layout, from ``make clock-report``,
``make check-floorplan CHECK_STAGE=9_route``, ``make check-cells``,
``make check-outline``, ``make scan-flush`` and ``make reset-x`` on the
routed netlist:

======================  ========  ================================================
Check                   Verdict   Figures
======================  ========  ================================================
clock-report            FAIL      core_clk at ss 3.070 / 3.559 / 3.923 ns (min,
                                  mean, max) against 3.5 ns; cfg_clk mean 3.460 ns
floorplan               PASS      155 checks
banned-cells            PASS      995,785 cells in the routed netlist and DEF,
                                  none banned
outline                 PASS      die 3345.58 x 2091.68 um, 45.99% starting
                                  utilization
scan-flush              PASS      16 of 16 chains of the routed netlist
reset-x                 PASS      no control output unknown during or after reset,
                                  on the routed netlist; seen to fail with one
                                  input driven unknown (2,921 failures)
======================  ========  ================================================

Not run: the project's own equivalence run on the routed netlist, whose
last try ran out of its budget undecided. Sign-off's equiv check compares
the final netlist with the synthesized one, and its rtl check compares it
with the RTL, 68 compare points by random cycles only. The three faults
added for the bench checks were listed under ``[[fault]]`` after this run;
``signoff run --only faults`` then passed 4 of 4 items in 421 s.

.. _clock_balance: clock_balance.rst
.. _signoff_1: signoff_1.rst
.. _bench_mutants: bench_mutants.rst
