Release 1.2
===========

Release 1.2 of ``stpb_cluster`` is commit 6c09f27. Its RTL, constraints,
flow and sign-off configuration are those of commit f88dc64; the commits
after f88dc64 change documents, pictures and run records only. On a clean
clone of 6c09f27, with an empty build folder and nothing else running on the
machine, ``make signoff SIGNOFF_RELEASE=1`` was started at 15:22. It built
the restricted library, the netlist and the layout to the ECO stage, ran the
own checks and then the sign-off command with the release bars,
``signoff run signoff/stpb_cluster.toml --release --out build/signoff/full``.
The whole call took about 3,440 s and ended with exit 0. The sign-off
command's verdict line reads::

    SIGNOFF PASS stpb_cluster: 31 passed; not applicable: frozen, rebuilt, levels

With ``--release`` the command fails on any open item, and it compared the
run's main figures with ``runs/signoff.csv``, the record of run
`signoff_7`_: all 14 figures agree (record 16 of 16 items). signoff/pending
is empty. The command was version 1.6d.

The layout is the one that `signoff_7`_ judged. signoff_7's build was not
kept, so the two were not compared file by file; every figure that both
runs report is the same (synthesis 69,024 cells, 99,205 placed cells, cell
area 1,261,373 um2, power 151.95 mW, clock_power_mw 35.59 mW, setup
+0.521 ns, hold +0.078 ns, the clock report to the picosecond). The files of
this build, for comparison with a later rebuild (SHA-256):

.. code-block:: text

   c9de30b11afe5572c00bfb221d23b0e701bf87f309eb1db149b243dc3dbd2097  build/synth/stpb_cluster.v
   30fbeb7280abcf55d8c667f50ed3835647b5316aa736cbc92bad24e11eceb00d  build/pnr/10_eco.def
   76debab193606d06534e2cd4a9715ee5539a322d27141556023a1a97404ed8a2  build/pnr/10_eco.odb

Release 1.2 replaces release 1.1 (commit 37df5e6) in the chip's floorplan.
Its die, pins, SRAM places, supply straps and port budgets are those of 1.1;
the RTL has seven faults at the pins repaired (`repairs_1_2`_), and the
layout is new, with spare cell groups and a reworked clock tree
(`layout_1_2`_).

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
gds             PASS      69,024 synthesized cells, global route overflow 0 read
                          from the router's log, routed with 0 violations; 165 s
banned-cells    PASS      985,973 cells in 2 files, none banned
outline         PASS      the frozen core; starting utilization 45.95% for this
                          netlist
floorplan       PASS      187 checks, 0 failed (spares included)
clock-report    PASS      core_clk at ss 3.131 ns mean, 3.447 ns max from the pin
scan-flush      PASS      16 of 16 chains shift through
reset-x         PASS      no control output unknown during or after reset
equivalence     PASS      the final netlist, gate copies merged, equal to the RTL
                          (85 s)
equiv. paired   PASS      the final netlist against the synthesized one, register
                          by register (6 s)
signoff         PASS      SIGNOFF PASS with the release bars, 31 checks
==============  ========  ==========================================================

Sign-off command
----------------

The sign-off step took 2,988 s, most of it in DRC (2,033 s). Every check
passed, and every figure that `signoff_7`_ records is the same here: setup
+0.521 ns at ss, hold +0.078 ns at ff, port-register skew 0.271 ns in func
mode, power 151.95 mW and clock_power_mw 35.59 mW at tt on
``test=workload``, IR 0.050% (0.90 mV), mutants 28 caught, 1 hung and 1
survivor of 30 (the tagmap survivor of 1.1) and 19 of 20 control caught
(``nonqueued_identify`` never reset, which no input can tell), 8 of 8
planted faults, 22 of 22 gate-level runs, DRC 0 markers with the SRAMs as
black boxes and density not checked, LVS pass. Coverage was 97.6% of lines
and 95.4% of branches. The rtl check is not a full proof: 72 of 75,760
compare points rest on 20,000 random cycles. The record check took the
place of the record write::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS stpb_cluster: 31 passed; not applicable: frozen, rebuilt, levels

Hand-off views
--------------

``make handoff HANDOFF_COMMIT=6c09f27
HANDOFF_SIGNOFF=build/signoff/full/report.json``, on the same clone and
build right after the run, wrote every view from stage 10_eco in 49 s and
checked it: ``check_handoff: PASS``, 30 of 30 lines, among them::

    PASS  the views come from commit 6c09f27d1b39, the expected 6c09f27d1b39
    PASS  the tree was clean when the views were written (tree clean, 0 files changed)
    PASS  the sign-off run judged this DEF (build/pnr/10_eco.def in build/signoff/full/report.json)
    PASS  the sign-off run judged the stamped GDS (build/pnr/stpb_cluster.gds in build/signoff/full/report.json)
    PASS  the GDS places the DEF's 521703 components, cell by cell (521703 in the GDS; 0 cells differ)
    PASS  ss_100C_1v60: the model agrees with flat timing within 10 ps at 88 figures of 22 ports; worst -6.2 ps at sas3_tx_valid core_clk early rise
    PASS  tt_025C_1v80: the model agrees with flat timing within 10 ps at 88 figures of 22 ports; worst -3.5 ps at axi_rdata[0] cfg_clk early rise
    PASS  ff_n40C_1v95: the model agrees with flat timing within 10 ps at 88 figures of 22 ports; worst -2.9 ps at sas3_tx_valid core_clk early rise

Each timing model was written in a session with its corner alone. The
banned-cell check of the views and the pin table of the integration
notes::

    check_banned: PASS (1142619 cells in 3 files, none banned)
    pin_table: PASS (doc/integration_pins.rst matches build/pnr/10_eco.def)

The pins are those of release 1.1. The hand-off's clock report equals the
integration notes' table of release 1.2.

What stays open
---------------

The release is signed off, and nothing is on the pending list. What the
sign-off limits do not bar, and so stays open, is listed in the README and
in `signoff_7`_: four missed aims of the 1.2 layout (the latest register
3.447 ns against 3.40, clock_power_mw 35.59 against 31.0 mW, power_mw 151.95
against 147.0 mW, hold at ff +0.078 against 1.1's +0.097 ns), the
60,000-cell aim carried from 1.1, a Data FIS after a plain queued-read
completion that still reaches the read's owner because the locked bench
requires it, two differences from the locked reference model that no bench
exercises, two surviving mutants (one that the locked bench cannot see, one
that no input can tell), no trial ECO on the spares, and the weaknesses of the bench and the
models.

.. _signoff_7: signoff_7.rst
.. _repairs_1_2: repairs_1_2.rst
.. _layout_1_2: layout_1_2.rst
