Release 1.1
===========

Release 1.1 of ``stpb_cluster`` is commit 37df5e6. On a clean clone of that
commit, with an empty build folder and nothing else running on the machine,
``make signoff SIGNOFF_RELEASE=1`` was started at 05:51. It built the
restricted library, the netlist and the layout to the ECO stage, ran the own
checks and then the sign-off command with the release bars,
``signoff run signoff/stpb_cluster.toml --release --out build/signoff/full``.
The whole call took 7,065 s and ended with exit 0. The sign-off
command's verdict line reads::

    SIGNOFF PASS stpb_cluster: 31 passed; not applicable: frozen, rebuilt, levels

With ``--release`` the command fails on any open item, and it compared the
run's main figures with ``runs/signoff.csv``, the record of run
`signoff_5`_: all 14 figures agree (record 16 of 16 items). signoff/pending is empty. The command was version
1.6d.

The layout is the one that `signoff_5`_ judged: the rebuild from an empty
folder wrote the same synthesized netlist and the same final DEF, byte for
byte (equal SHA-256), so every layout figure equals signoff_5's.

Release 1.1 replaces release 1.0 (commit b9b0ea2) in the chip's floorplan.
Its die, pins, SRAM places and supply straps are those of 1.0; the RTL forms
the SDB split one context at a time (`area_recovery`_), and the layout is new
(`layout_1_1`_).

Own checks
----------

The summary lines of ``make signoff``::

    gds:                 pass
    banned-cells:        pass
    outline:             pass
    floorplan:           pass
    clock-report:        pass
    scan-flush:          pass
    reset-x:             pass
    equivalence:         pass
    equivalence-paired:  pass
    signoff:             pass  (SIGNOFF PASS stpb_cluster, exit 0)
    signoff: 10 passed, 0 failed

==============  ========  ==========================================================
Check           Verdict   Lines
==============  ========  ==========================================================
gds             PASS      68,317 synthesized cells, 0 congested gcells at global
                          route, routed with 0 violations; 404 s at eight threads
banned-cells    PASS      987,405 cells in 2 files, none banned
outline         PASS      core 3302.34 x 2048.16 um, the frozen one; starting
                          utilization 45.86% for this netlist
floorplan       PASS      156 checks, 0 failed
clock-report    PASS      core_clk at ss 3.041 ns mean, 3.461 ns max from the pin
scan-flush      PASS      16 of 16 chains shift through
reset-x         PASS      no control output unknown during or after reset
equivalence     PASS      the final netlist, gate copies merged, equal to the RTL
equiv. paired   PASS      the final netlist against the synthesized one, register
                          by register
signoff         PASS      SIGNOFF PASS with the release bars, 31 checks
==============  ========  ==========================================================

Sign-off command
----------------

The sign-off step took 6,098 s, most of it in DRC (4,340 s). Every check
passed with the same items and figures as in `signoff_5`_ (setup +0.518 ns
at ss, hold +0.097 ns at ff, port-register skew 0.407 ns, clock-pin slew
133.7 ps, power 150.5 mW, IR 0.050%, coverage 97.7% and 95.7%, mutants 29 of
30 and 20 of 20 with the same survivor, 8 of 8 planted faults, 22 of 22
gate-level runs, DRC 0 markers, LVS pass), and the record check took the
place of the record write::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS stpb_cluster: 31 passed; not applicable: frozen, rebuilt, levels

Hand-off views
--------------

``make handoff HANDOFF_COMMIT=37df5e6
HANDOFF_SIGNOFF=build/signoff/full/report.json``, on the same clone and
build right after the run, wrote every view from stage 10_eco in 115 s and
checked it: ``check_handoff: PASS``, 30 of 30 lines, among them::

    PASS  the views come from commit 37df5e6fa054, the expected 37df5e6fa054
    PASS  the tree was clean when the views were written (tree clean, 0 files changed)
    PASS  the sign-off run judged this DEF (build/pnr/10_eco.def in build/signoff/full/report.json)
    PASS  the sign-off run judged the stamped GDS (build/pnr/stpb_cluster.gds in build/signoff/full/report.json)
    PASS  the GDS places the DEF's 522419 components, cell by cell (522419 in the GDS; 0 cells differ)
    PASS  ss_100C_1v60: the model agrees with flat timing within 10 ps at 88 figures of 22 ports; worst -5.3 ps at sas3_tx_valid core_clk early rise
    PASS  tt_025C_1v80: the model agrees with flat timing within 10 ps at 88 figures of 22 ports; worst -2.7 ps at axi_irq cfg_clk early rise
    PASS  ff_n40C_1v95: the model agrees with flat timing within 10 ps at 88 figures of 22 ports; worst -3.4 ps at sas3_tx_valid core_clk early fall

The banned-cell check of the views and the pin table of the integration
notes::

    check_banned: PASS (1141341 cells in 3 files, none banned)
    pin_table: PASS (doc/integration_pins.rst matches build/pnr/10_eco.def)

The pins are those of release 1.0.

What stays open
---------------

The release is signed off, and nothing is on the pending list. What the
sign-off limits do not bar, and so stays open, is listed in the README and
in `signoff_5`_: the 60,000-cell aim missed at 68,317 cells, power 1.0 mW
above release 1.0, port-register skew 0.407 ns against 0.319 ns, one
surviving mutant that the locked bench cannot see, and the weaknesses of the
bench and the models.

.. _signoff_5: signoff_5.rst
.. _area_recovery: area_recovery.rst
.. _layout_1_1: layout_1_1.rst
