Third whole sign-off run
========================

``make signoff`` on commit c664ead: a clean synthesis and layout in
``build``, the own checks, then ``signoff run signoff/stpb_cluster.toml
--out build/signoff/full``, started at 12:29. Both modes (``func``,
``shift``) at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. This is the first
run on the RTL that carries the fixes of DR13 to DR18.

The run gave no verdict. At 12:51, after 21 of its checks had passed, the
machine ran out of memory and killed the sign-off command (13 GB resident),
because the CI run of the next commit had been started beside it. The
remaining checks were then run on the same layout and commit with
``signoff run signoff/stpb_cluster.toml --only
ir,lvs,routing,rtl,exceptions,clocks,constrained,sdc,goals,faults,drc``,
started at 13:13, whose verdict line reads::

    SIGNOFF FAIL stpb_cluster (not signed off): 9 passed; failed: clocks, goals

No whole run on this layout has given a verdict, so the
sign-off command's SIGNOFF PASS is not claimed for it. A whole run needs the
machine to itself.

First attempt
-------------

An attempt on commit e06333d was stopped after 32 minutes of the sign-off
command, when two checks had failed on the constraint of ``cfg_rst_n``::

    FAIL  constrained  18 of 19 items passed
            fail port_hold: 1 ports are timed against a clock for setup, with hold cut
            (give an asynchronous one a set_max_delay): cfg_rst_n
    FAIL  sdc          20 of 21 items passed
            fail input_delay/func: cfg_rst_n: no [[timing.port]] gives input_ns

The synchronous cfg reset moved ``cfg_rst_n`` from the reset pins of its
synchronizer to the data pin of the first stage. The flow's check then
listed that pin as an unconstrained endpoint, although ``set_max_delay``
bounds it, and the constraints had been changed to give the pin an input
delay with its hold cut. The pin is asynchronous, so commit c664ead bounds it
by ``set_max_delay`` again, as the sign-off command asks, and the flow check
now fails only an endpoint that check_setup lists and that has no required
time. With the bound taken out of the constraints the check fails on
``u_cfg_reset_sync.stage1``; with it the pin's path has 25.79 ns of slack.
The 24 checks that had passed in the stopped attempt were not kept.

Own checks
----------

=============  ========  ==========================================================
Check          Verdict   Lines
=============  ========  ==========================================================
gds            PASS      75,707 synthesized cells; routed with 0 violations
banned-cells   PASS      1,003,757 cells in 2 files, none banned
outline        PASS      die and core frozen; 46.00% at the freeze, 46.63% for this
                         netlist (information)
floorplan      PASS      156 checks, 0 failed
clock-report   FAIL      core_clk max insertion 3.901 ns at ss_100C_1v60 is over
                         3.5 ns; mean 3.436 ns, cfg_clk mean 0.171 ns earlier
scan-flush     PASS      16 of 16 chains shift through
reset-x        PASS      no control output unknown during or after reset
=============  ========  ==========================================================

The clock report of the routed layout:

.. code-block:: text

   corner        clock     sinks      count     min    mean     max    skew
   ss_100C_1v60  core_clk  all        25289   2.881   3.436   3.901   1.020
   ss_100C_1v60  cfg_clk   all           99   3.084   3.265   3.370   0.286
   tt_025C_1v80  core_clk  all        25289   1.645   1.929   2.174   0.528
   ff_n40C_1v95  core_clk  all        25289   1.141   1.313   1.465   0.324

The mean insertion at ss is now within the limit (3.56 ns in signoff_2),
while the latest register still misses it by 0.40 ns. The tree is built the
same way as in `clock_balance`_; the figures moved with the new netlist's
placement.

Sign-off command
----------------

The first group comes from the killed run, the second from the run by
check. Every check named ran on the layout and commit c664ead.

===========  ========  ==============================================================
Check        Verdict   Lines from the report
===========  ========  ==============================================================
lock         PASS      2 of 2
design       PASS      14 of 14
size         PASS      2 of 2
structure    PASS      7 of 7
grid         PASS      7 of 7
bench        PASS      15 of 15
equiv        PASS      6 of 6, the final netlist against the synthesized one
antenna      PASS      1 of 1
crossings    PASS      5 of 5, the cfg reset now under its own reset entry
coverage     PASS      3 of 3
macros       PASS      7 of 7
placement    PASS      4 of 4
parasitics   PASS      3 of 3
electrical   PASS      19 of 19
slack        PASS      48 of 48; setup +0.165 ns at ss (func), hold +0.005 ns at ff
                       (``scan_in[9]`` to the first register of chain 9)
corners      PASS      12 of 12
gatesim      PASS      22 of 22
mutants      PASS      2 of 2; 27 of 30 and 18 of 20, with five survivors in the new
                       logic, all caught by the bench of commit 66d6792
power        PASS      4 of 4; the figures were lost with the killed process
routing      PASS      6 of 6
exceptions   PASS      3 of 3
clocks       FAIL      15 of 16; port_skew/func/ss_100C_1v60/core_clk 0.543 ns (at
                       most 0.5), u_port0.u_h2d_buf.skid_tail[1] at 3.008 ns, mean
                       3.551 ns; 2 of 1672 port registers over
constrained  PASS      19 of 19
sdc          PASS      21 of 21
ir           PASS      2 of 2; 0.05% (0.90 mV) worst static drop on each rail
rtl          PASS      7 of 7; 68 of 77,074 compare points rest on random cycles
lvs          PASS      10 of 10; the SRAMs are the kit's black boxes
goals        ERROR     this run measured no figure bench_dwords_per_kcycle: the bench
                       ran in the killed run, which printed 1000
faults       PASS      4 of 4
drc          PASS      3 of 3, 0 markers; the SRAMs are the kit's black boxes, and
                       density was not checked (4,735 s)
===========  ========  ==============================================================

The port-skew miss is new on this layout (0.479 ns in signoff_2). It
stands in ``signoff/pending`` with its figure. The clock path of the
earliest port register, from the routed layout at ss with the extracted
parasitics:

.. code-block:: text

   core_clk (in)                                         0.36
   clock_trunk_root_north_3/Y            clkinv_8        0.91
   clock_trunk_east_north_outer_start_2  clkinv_8        1.33
   clock_trunk_east_north_outer_express_2 clkinv_8       1.69
   clock_trunk_east_north_outer_2/Y      clkinv_8        1.90
   clock_tap_east_north_outer_13_delay_0_0, _1_0  2 x clkbuf_1  2.26
   clock_tap_east_north_outer_13/X       clkbuf_8        2.53
   clock_tap_east_north_outer_13_branch_0/Y  clkinv_8    2.69
   clock_tap_east_north_outer_13_pad_3/X clkbuf_2        2.95
   clock_tap_east_north_outer_13_leaf_3/Y clkinv_4       3.02
   u_port0.u_h2d_buf.skid_tail[1]/CLK                    3.02

The register is a port register of port 0 that sits beside the port's
host-to-drive SRAM in the east half, on a leaf that stands in for a clock
gate. Its tap is delayed as a whole, until the mean of its registers lies
within 0.1 ns of the latest tap's, so a leaf that is early within its tap
stays early. A fix would delay the leaves of port registers on their own.

Layout
------

======================  ==================  ==================
Figure                  signoff_2           signoff_3
======================  ==================  ==================
Synthesized cells       70,790              75,707
Cell area (placer)      1.325 mm2           1.381 mm2
Utilization             53.3%               54.1%
Setup at ss (flow)      +0.306 ns           +0.157 ns
Global route overflow   20 gcells           323 gcells
Router violations       0                   0
======================  ==================  ==================

The flow's own extracted timing, with both corners in one session, reads
hold -0.108 ns at ss and -0.077 ns at ff on this layout. The sign-off
command times one corner at a time and finds hold met (table above), which
is the verdict that counts. The path behind the flow's figure was not
traced.

Not checked here
----------------

The run judges the layout of commit c664ead. Commit 66d6792 adds bench cases
only; the function checks (lock, design, bench, coverage, mutants, faults)
were run again on it and pass. The project's own equivalence run of the
routed netlist was not repeated.

.. _clock_balance: clock_balance.rst
