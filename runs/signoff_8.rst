Eighth whole sign-off run
=========================

``make signoff SIGNOFF_RECORD=1`` on a clean clone of commit 5a0233f, with
an empty build folder, started at 15:33. Nothing else ran until its DRC,
beside which one own check was run by hand (below). Commit
5a0233f holds the repairs of `repairs_after_1_2`_ (RTL of ea225e1) and the
spare groups' new aim. The run built the restricted library, the netlist
and the layout to GDS in 591 s, ran the own checks and then
``signoff run signoff/stpb_cluster.toml --record --out build/signoff/full``,
which printed:

.. code-block:: text

   SIGNOFF FAIL stpb_cluster (not signed off): 28 passed; failed: faults; not applicable: lock, frozen, rebuilt, levels, record, exit 1

The layout is new: the unchanged flow laid out the repaired RTL in release
1.2's outline, pins, SRAM places and power grid, at eight threads. The final
stage's DEF is the same, byte for byte, as that of the build in the working
tree that the pictures and the trial runs below come from.

.. figure:: ../doc/images/layout.png

   The final stage, with cell density (``make picture
   PICTURE_STAGE=10_eco``).

.. figure:: ../doc/images/spares.png

   The 78 spare groups of the same stage, marked over the cell density
   (``make spare-picture PICTURE_STAGE=10_eco``).

Runs before this one
--------------------

The first layout of the repaired RTL (commit ea225e1, the spare groups'
aim of release 1.2) routed with zero overflow and zero violations, setup
+0.521 ns at ss and hold +0.081 ns at ff on the ECO stage, and the latest
core_clk register at 3.446 ns from the pin. Its whole sign-off run (commit
cdaca86) failed the own floorplan check and was stopped during DRC::

    FAIL  the 24966 registers in the bands and side strips lie within 300 um of a spare group (1 do not, farthest 302 um, u_port1.u_d2h_buf.capture_data\[17\]$_DFF_P_)

The groups were placed with that register 283 um from the nearest, inside
the 290 um aim; it moved 19 um outward in the later stages. Added groups
now aim at 270 um, and up to 20 may be added (commit 5a0233f): this layout
has 64 groups by count and 14 added, 78 in all, and the farthest register
lies 267 um from a group.

Own checks
----------

==================  ========  ======================================================
Check               Verdict   Lines
==================  ========  ======================================================
gds                 PASS      69,117 synthesized cells; global route overflow 0,
                              read from the router's log; 0 routing violations;
                              591 s with the library and synthesis
banned-cells        PASS      985,721 cells in 2 files, none banned
outline             PASS      the frozen core
floorplan           PASS      181 checks, 0 failed, spares included; farthest band
                              register 267 um from a group
clock-report        PASS      core_clk at ss 3.086 ns mean, 3.451 ns max from the pin
scan-flush          PASS      16 of 16 chains shift through
reset-x             PASS      no control output unknown during or after reset
equivalence         FAIL      merge_gate_copies: FAIL: u_port1.u_d2h_buf.g_skid[2].
                              u_gate.u_cell_copy1 pin GATE: net33083 leads to
                              ('net35204', 1), the original's _019308_ to
                              ('_019308_', 0)
equivalence-paired  PASS      the final netlist against the synthesized one, register
                              by register, in 12 s
==================  ========  ======================================================

The equivalence check merges the clock stage's gate copies into their
originals before it compares the final netlist with the RTL. The ECO stage's
timing repair had rebuilt the enable of the eight copies of
``u_port1.u_d2h_buf.g_skid[2].u_gate`` as an inverter after a nand3 of
``_019304_``, ``!skid_tail[0]`` and ``skid_tail[1]``, where the original
takes a nor3 of ``skid_tail[0]``, ``!skid_tail[1]`` and ``!_019304_``. The
merge followed inputs only through buffers and inverters, so it stopped.
Commit 967d78f lets it compare such an input as a function of its cone
(``make test-merge-gate-copies`` shows it failing on a copy whose rebuilt
enable differs). On this run's build, with that commit's script::

    merge_gate_copies:      8 copy pins with the same function of the same nets (GATE)
    merge_gate_copies: 3725 copies merged

and the equivalence checker found the merged netlist equivalent to the RTL
(``make equivalence NETLIST=build/pnr/10_eco.v SCAN=1 ROUTED=1``, exit 0).

That check ran after the sign-off command's tests had ended and while its
DRC ran, at two threads, in 212 s.

The ECO stage repaired 10 limit violations and hold to its 0.06 ns margin,
and opened 1,110 nets for routing, with no routing violation after.

Clock report of the final stage, from the clock pin:

.. code-block:: text

   corner        clock     sinks      count     min    mean     max    skew  driver
   ss_100C_1v60  core_clk  registers  24865   2.800   3.087   3.451   0.650   0.151
   ss_100C_1v60  core_clk  ports       1745   2.847   3.170   3.394   0.547   0.151
   ss_100C_1v60  core_clk  srams         16   2.291   2.674   2.856   0.565   0.151

Sign-off command
----------------

The command took about 8,200 s, most of it in DRC (6,249 s) and then
the faults check. Its lines, in the order reported:

===========  ========  ==============================================================
Check        Verdict   Lines from the report
===========  ========  ==============================================================
rebuilt      N/A       no [[rebuilt]] view is listed
frozen       N/A       the configuration freezes nothing
lock         N/A       there is no locked copy beside the clone, so nothing was
                       compared
design       PASS      14 of 14 items passed, 4 s
size         PASS      2 of 2 items passed, 26 s
structure    PASS      7 of 7 items passed, 109 s
crossings    PASS      6 of 6 items passed, 400 s
equiv        PASS      6 of 6 items passed, 610 s
bench        PASS      15 of 15 items passed, 689 s
antenna      PASS      1 of 1 items passed, 830 s
coverage     PASS      3 of 3 items passed, 894 s; 97.5% of lines, 95.3% of branches
placement    PASS      4 of 4 items passed, 1013 s
grid         PASS      7 of 7 items passed, 1115 s
parasitics   PASS      3 of 3 items passed, 1174 s
electrical   PASS      19 of 19 items passed, 1177 s
macros       PASS      7 of 7 items passed, 1194 s
slack        PASS      48 of 48 items passed, 1201 s; setup +0.663 ns at ss, hold
                       +0.076 ns at ff
corners      PASS      12 of 12 items passed, 1288 s
gatesim      PASS      22 of 22 items passed, 1840 s
routing      PASS      6 of 6 items passed, 1950 s
mutants      PASS      2 of 2 items passed, 2065 s; all: 28 of 30 caught, survivors
                       the tagmap mutant of 1.1 and, new, ``reject_due`` inverted
                       (`repairs_after_1_2`_); control: 19 of 20, survivor
                       ``nonqueued_identify`` never reset
power        PASS      4 of 4 items passed, 2078 s; 152.00 mW, clock 35.76 mW
ir           PASS      2 of 2 items passed, 2264 s; 0.050% (0.90 mV)
exceptions   PASS      3 of 3 items passed, 2295 s
clocks       PASS      16 of 16 items passed, 2297 s; port-register skew of core_clk
                       at ss 0.308 ns in func mode, 0.355 ns in shift mode; clock-pin
                       slew at tt 124.4 ps
constrained  PASS      19 of 19 items passed, 2297 s
sdc          PASS      21 of 21 items passed, 2299 s
lvs          PASS      10 of 10 items passed, 3046 s
rtl          PASS      7 of 7 items passed, 3048 s
drc          PASS      3 of 3 items passed, 6249 s
levels       N/A       no macro is a hardened block with a gds and no netlist
goals        PASS      3 of 3 items passed, 0 s
faults       FAIL      7 of 8 items passed, 1914 s; error cfg_phase_stuck: patch exited
                       with 1: 1 out of 1 hunk FAILED
record       N/A       14 figures were written to runs/signoff.csv, not compared
===========  ========  ==============================================================

The planted fault ``cfg_phase_stuck`` still held the crossing's old reset
branch as its context, so it did not apply to the repaired RTL. Commit
dbf4100 rebases it, and ``nonqueued_write_no_phase``, which the
directed nonqueued bench plants, on the repaired RTL; both make the same
change as before. Run alone on commit dbf4100 (``signoff run --only faults``), beside a CI
run, the faults check passed, 8 of 8 items, in 2,375 s.

The run's figures (report.json): synthesis 69,117 cells, 100,350 placed
cells, cell area 1.271 mm2 (utilization 53.51%), wire length 5.97 m,
900,911 vias, 0 router violations. The run wrote its 14 recorded figures
to the clone's ``runs/signoff.csv``. That file is not committed, because the
run did not sign off, so the committed file stays the record of release
1.2's run `signoff_7`_.

.. _signoff_7: signoff_7.rst

Before and after
----------------

====================================  ==============  ====================
Figure                                Release 1.2     This run
====================================  ==============  ====================
Verdict                               SIGNOFF PASS    SIGNOFF FAIL (faults)
Synthesized cells                     69,024          69,117
Spare groups                          73              78
Setup at ss                           +0.521 ns       +0.663 ns
Hold at ff                            +0.078 ns       +0.076 ns
Latest core_clk register at ss        3.447 ns        3.451 ns
Port-register skew at ss, func        0.271 ns        0.308 ns
Clock-pin slew at tt                  90.8 ps         124.4 ps
power_mw                              151.95 mW       152.00 mW
clock_power_mw                        35.59 mW        35.76 mW
IR drop                               0.050%          0.050%
DRC                                   0 markers       0 markers
====================================  ==============  ====================

Not checked
-----------

* The lock check was not applicable in this run, because the clone's
  folder has no locked copy beside it. The same check passed, 3 of 3
  items, in the working tree on commit 967d78f, whose locked files are
  those of 5a0233f.
* No release run was made of this state, and no hand-off views were
  written from it.

.. _repairs_after_1_2: repairs_after_1_2.rst
