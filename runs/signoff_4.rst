Fourth whole sign-off run
=========================

``make signoff SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1`` on a clean clone of
commit 24b026a, with an empty build folder, started at 18:10. It built the
restricted library, the netlist and the layout to the ECO stage at eight
threads in 347 s, and ran the own checks, which all passed. Its last step,
the sign-off command, stopped at once with ``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``: the
command cannot record and apply the release bars in one run. ``make
signoff`` now refuses that pair. The command was then run on the same build
and commit, ``signoff run signoff/stpb_cluster.toml --record --out
build/signoff/full``, from 18:28, with the machine to itself apart from the
bench builds of two planted-fault checks of another branch, which were
stopped at 18:41 and 18:53 when the machine's free memory fell under 6 GB. Its verdict line reads::

    SIGNOFF PASS stpb_cluster: 30 passed; not applicable: frozen, rebuilt, levels, record

Both modes (``func``, ``shift``) were timed at ss_100C_1v60, tt_025C_1v80
and ff_n40C_1v95 on the final stage, ``10_eco``, whose ECO made 0 changes.
This is the first whole run on the inverter H-tree, the ECO stage, the
flow's sign-off timing and the congestion fixes.

.. figure:: ../doc/images/layout.png

   The final stage of this run, with cell density (``make picture
   PICTURE_STAGE=10_eco``). The clock nets alone are drawn in the record of
   the H-tree.

Own checks
----------

==============  ========  ==========================================================
Check           Verdict   Lines
==============  ========  ==========================================================
gds             PASS      75,707 synthesized cells; routed with 0 violations, ECO
                          0 changes, in 347 s
banned-cells    PASS      1,001,291 cells in 2 files, none banned; the DEF holds
                          fill 45,339, decap 320,506, tap 57,433, diode 115,
                          clkbuf 3,089, clkinv 2,663, dlygate 326, buf 11,594,
                          inv 13,886, clock gate 4,432, flop 25,372, tie 117,
                          logic 44,482 and 8 SRAMs
outline         PASS      die and core frozen; 46.00% at the freeze, 46.63% for this
                          netlist (information)
floorplan       PASS      156 checks, 0 failed; core_clk chains 1805 to 1806
clock-report    PASS      core_clk at ss 3.078 ns mean, 3.473 ns max from the pin
scan-flush      PASS      16 of 16 chains shift through
reset-x         PASS      no control output unknown during or after reset
equivalence     PASS      the final netlist, gate copies merged, equal to the RTL
                          in 119 s (exit 0; log excerpts of such runs are kept in
                          tools/)
==============  ========  ==========================================================

The clock report of the final stage, on the kit's extraction:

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

The run took 115 minutes, most of it in DRC (4,921 s), and held about
12 GB. Each check, in the order the run reported them:

===========  ========  ==============================================================
Check        Verdict   Lines from the report
===========  ========  ==============================================================
lock         PASS      2 of 2 items passed, 0 s
frozen       N/A       the configuration freezes nothing
rebuilt      N/A       no [[rebuilt]] view is listed
design       PASS      14 of 14 items passed, 3 s
size         PASS      2 of 2 items passed, 22 s
structure    PASS      7 of 7 items passed, 118 s
crossings    PASS      5 of 5 items passed, 405 s
antenna      PASS      1 of 1 items passed, 458 s
placement    PASS      4 of 4 items passed, 691 s
bench        PASS      16 of 16 items passed, 762 s; 12 runs pass
equiv        PASS      6 of 6 items passed, 823 s
coverage     PASS      3 of 3 items passed, 1025 s; 97.6% lines, 95.5% branches
grid         PASS      7 of 7 items passed, 1033 s
macros       PASS      7 of 7 items passed, 1119 s
parasitics   PASS      3 of 3 items passed, 1196 s
electrical   PASS      19 of 19 items passed, 1196 s
slack        PASS      48 of 48 items passed, 1202 s; setup +0.401 ns at ss (func),
                       hold +0.058 ns at ff
corners      PASS      12 of 12 items passed, 1210 s
gatesim      PASS      24 of 24 items passed, 1766 s; 12 runs on both netlists from
                       four starts
mutants      PASS      2 of 2 items passed, 1818 s; 30 of 30 and 20 of 20; 1 set
                       aside by rule
exceptions   PASS      3 of 3 items passed, 2007 s
constrained  PASS      19 of 19 items passed, 2008 s
clocks       PASS      16 of 16 items passed, 2009 s; port skew 0.319 ns at ss
                       (core_clk), clock-pin slew 133.9 ps at tt
sdc          PASS      21 of 21 items passed, 2010 s
power        PASS      4 of 4 items passed, 2057 s; 149.5 mW on test=workload at tt,
                       81.5 mW of it in the SRAMs (estimate)
routing      PASS      6 of 6 items passed, 2186 s
ir           PASS      2 of 2 items passed, 2202 s; 0.050% (0.90 mV) on each rail
rtl          PASS      7 of 7 items passed, 2468 s; 72 of 77,068 compare points rest
                       on random cycles
lvs          PASS      10 of 10 items passed, 2582 s; 529,362 instances, 107,915
                       nets, 1,271 ports
drc          PASS      3 of 3 items passed, 4921 s; 0 markers; SRAMs black boxes,
                       density not checked
levels       N/A       no macro is a hardened block with a gds and no netlist
goals        PASS      3 of 3 items passed, 0 s; throughput 1000, die area within the
                       frozen bounds
faults       PASS      8 of 8 items passed, 1964 s; 8 of 8 planted faults caught
record       N/A       14 figures were written to runs/signoff.csv, not compared
===========  ========  ==============================================================

The worst paths, from the slack check:

.. code-block:: text

   setup/func/ss_100C_1v60        +0.401 ns  sas3_tx_ready to u_port3.u_sdb_queue.count[2]
   output_setup/func/ss_100C_1v60 +2.026 ns  u_port2.u_sas_tx.sas_tx_data[28] to sas2_tx_data[28]
   hold/func/ff_n40C_1v95         +0.058 ns  axi_awaddr[8] to u_regs.write_addr[6]
   output_hold/func/ff_n40C_1v95  +0.245 ns  u_port1.u_sas_tx.sas_tx_addr[56] to sas1_tx_addr[56]

The worst setup path is a SAS port path (7.3 ns of input budget) into the
SDB queue's count, and the worst hold path an AXI input against cfg_clk.
The clocks check names the latest port register,
``u_port0.u_write_phase.pending_valid``, at 3.524 ns against a mean of
3.205 ns (both with the outside driver) at ss. The run's figures are in
``runs/signoff.csv``, written with ``--record``.

Before and after
----------------

The previous layout's figures come from `signoff_3`_ (commit c664ead), whose
whole run was killed and completed by group.

====================================  ======================  ======================
Figure                                signoff_3               This run
====================================  ======================  ======================
Verdict                               none (killed); clocks   SIGNOFF PASS,
                                      failed by group
Setup at ss                           +0.165 ns               +0.401 ns
Hold at ff                            +0.005 ns               +0.058 ns
Port-register skew at ss              0.543 ns                0.319 ns
Clock-pin slew at tt                  127 ps                  133.9 ps
core_clk insertion at ss, max         3.90 ns with the        3.473 ns from the pin
                                      driver (3.555 from      (driver 0.127 ns)
                                      the pin)
core_clk insertion at ss, mean        3.44 ns with the        3.078 ns
                                      driver
Global route over capacity            323 gcells              15 gcells
Own equivalence of the final netlist  undecided (budget)      equal
Pending rows                          2                       0
====================================  ======================  ======================

The former tree's 3.555 ns from the pin was read on the flow's former
extraction of a rebuild of the same netlist (`clock_tree_h`_); this run's
3.473 ns is on the kit's extraction, which reads about 8% slower.

Unchecked or open
-----------------

The sign-off command's release run was not run here. Of the checks that
read the bench, only design, bench, coverage and mutants were run again, by
group, on the later commit that trims the random bench runs; the planted
faults, gate-level simulation and power were first run on the trimmed bench
in the release run, `release_1.0`_ (commit b9b0ea2), which judged the same
DEF. Global route still leaves 15 gcells over the planning capacity.

.. _signoff_3: signoff_3.rst
.. _clock_tree_h: clock_tree_h.rst
.. _release_1.0: release_1.0.rst
