Closure ECO stage and sign-off timing in the flow
=================================================

The flow now ends with the stage ``10_eco``, which reads the routed database
``9_route.odb`` and its extraction, makes the last repairs and writes
``10_eco.odb``, ``10_eco.def`` and ``10_eco.v``. The GDS is merged from
``10_eco.def``, and sign-off, the outline, floorplan and cell checks and the
clock report read that stage. Both routed stages are then timed the way
sign-off times them. The runs below are on commit 3087187 (the RTL and
layout of `signoff_3`_), built in ``build`` with four threads.

Running the stage
-----------------

``make eco`` builds the stage, and ``make gds`` builds it on the way to the
GDS. It repairs, in this order, the clock-leaf delays that are handed to it,
slew, capacitance and fanout violations, setup under ``ECO_SETUP_MARGIN`` and
hold under ``ECO_HOLD_MARGIN`` (both 0 ns by default). You give the leaf
delays as a file named by ``ECO_LEAF_DELAYS``, one line for each register
clock pin, with the buffer master and how many of them go in front of the
pin::

    u_port0.u_h2d_buf.skid_tail[1]$_DFFE_PP0P_/CLK sky130_fd_sc_hd__clkbuf_1 1

The margins, the file's name and its content count into the stage's
checksum, so a change reruns the stage. A pin that does not exist or a
master that is not approved stops the stage.

When something is left to repair, the fillers are taken out, the repairs run
inside an incremental global route, and every placed cell that was neither
added nor resized is locked while the new cells are legalized. Each net whose
cells changed loses its wires and is routed again, antennas are checked and
repaired up to three times, and the rows are filled anew. The changes are
listed in ``reports/10_eco.eco`` by master. When nothing is left, the stage
writes the routed layout unchanged (the DEF is identical byte for byte),
reports ``0 changes``, and takes over the parasitics of ``9_route`` instead
of extracting again.

Why the flow's timing differed
------------------------------

The last layout's flow report read hold at -0.108 ns at ss_100C_1v60 and
-0.077 ns at ff_n40C_1v95, where sign-off found +0.124 ns and +0.005 ns. The
worst hold path is the same in both: ``scan_in[9]`` into the scan input of
``u_port2.u_tagmap.g_lookup[13].bits_q[12]``, the first register of chain 9.
The input delay counts from the register that the constraints pick as the
one nearest the mean clock arrival, and the two analyses picked different
registers::

    flow      u_port1.u_d2h_buf.capture_data[10]$_DFF_P_/CLK                     3.131 ns (early, ss)
    sign-off  u_port2.u_ncq.g_ctx[2].g_entry[6].g_group[4].bits_q[3]$_DFF_P_/CLK  3.551 ns (mean, ss)

The routing stage read the constraints before any parasitics, so the pick
was made on delays without wires, and over the two corners of that session.
The factors were then changed one at a time on the same routed database,
with the functional mode's worst slack in ns:

=========================================  ======  ======  ======  ======  ======  ======
Timing                                     Setup   Hold    Setup   Hold    Setup   Hold
                                           ss      ss      tt      tt      ff      ff
=========================================  ======  ======  ======  ======  ======  ======
Flow as it was                             +0.157  -0.108  --      --      +3.728  -0.077
Three corners in the session               +0.157  +0.202  +2.647  +0.092  +3.588  +0.049
Parasitics read ahead of the constraints   +0.157  +0.024  +2.758  -0.009  +3.660  -0.016
Test controls held by case analysis        +0.157  +0.024  +2.758  -0.009  +3.660  -0.016
Kit's rules, the layout tool's extraction  -0.070  +0.097  +2.759  +0.016  +3.761  -0.005
Kit's rules, OpenROAD's extraction         +0.164  +0.122  +2.748  +0.035  +3.745  +0.005
One corner a session (the new report)      +0.164  +0.124  +2.746  +0.037  +3.746  +0.005
Sign-off                                   +0.165  +0.124  +2.746  +0.037  +3.747  +0.005
=========================================  ======  ======  ======  ======  ======  ======

Three causes account for the difference:

* The reference register. Without wires the pick is close to arbitrary, and
  it moved the worst hold by 0.3 ns between two and three corners. The
  parasitics must be read before the constraints, as sign-off does. With
  several corners in one session the pick is one register for all of them,
  which left a cfg_clk port path (``axi_araddr[4]`` into
  ``u_regs.read_addr[2]``) 10 ps off at ff on the trial layout below, since
  cfg_clk has only 99 registers. The final report therefore times one corner
  a session.
* The extraction. With the same kit rules (``rules.openrcx.sky130A.*.calibre``)
  the layout tool's own extraction gave 9% more total capacitance than
  OpenROAD's at the slow corner (16% more on the median net), and 0.235 ns
  less setup slack on the worst path. Its older engine versions still gave
  1.9% more in total and 7% more on the median net, and wider searches for
  coupling changed nothing. OpenROAD's extraction of the routed DEF
  with the technology LEF's cut resistances is byte for byte sign-off's,
  apart from the order of coupling lines. The stage databases carry the
  platform's lower cut resistances (via3 0.38 ohm for 3.41), which is a
  further reason to extract from the DEF in a fresh session.
* The corners. The flow timed the shift mode at ss only and had no typical
  corner.

Holding the test controls changed no worst path here, because the scan
flops' hold check at their scan input does not depend on the scan enable,
so the scan input path is judged in both modes. The derates, the generated
clocks (there are none) and the recovery and gating checks were the same in
both analyses.

Flow against sign-off
---------------------

Sign-off was run as ``signoff run signoff/stpb_cluster.toml --only
slack,electrical --out /var/cache/stpb/eco_so_1 -D pnr=build/pnr -D
synth=build/synth`` on the routed layout, and its figures equal those of
`signoff_3`_. The flow's numbers are from ``reports/9_route.slack`` and
``reports/10_eco.slack``, which are the same here because the stage made no
change. Slack in ns:

=====  =============  ===========  ===========  ==========  ==========
Mode   Corner         Setup, flow  Setup,       Hold, flow  Hold,
                                   sign-off                 sign-off
=====  =============  ===========  ===========  ==========  ==========
func   ss_100C_1v60   +0.1640      +0.1653      +0.1238     +0.1241
func   tt_025C_1v80   +2.7459      +2.7459      +0.0370     +0.0374
func   ff_n40C_1v95   +3.7458      +3.7470      +0.0049     +0.0051
shift  ss_100C_1v60   +23.2907     +23.2912     +0.1238     +0.1241
shift  tt_025C_1v80   +23.7283     +23.7288     +0.0370     +0.0374
shift  ff_n40C_1v95   +23.8726     +23.8728     +0.0049     +0.0051
=====  =============  ===========  ===========  ==========  ==========

The largest difference is 1.3 ps. Both find no slew, capacitance or fanout
violation (sign-off's electrical check passes 19 of 19 items). The ECO
stage's own session holds the three corners together, so its figures before
repair are those of the three-corner row above: within 2.3 ps of sign-off
on the worst paths, and up to 10 ps off on cfg_clk port paths.

The ECO on the current layout
-----------------------------

With the default margins nothing was left to repair::

    before: worst setup 0.1640 ns, worst hold 0.0054 ns, 0 limit violations
    0 changes

The stage took 41 s. Extracting a routed stage took 101 s and 219 s in two
runs on the shared machine (a load of about 35 in the second), the three
corners side by side, and the timing report 60 s for its three sessions.
``make gds`` rebuilt every stage from the floorplan on with these changes
and ran to the end.

A trial with changes
--------------------

To exercise the edits, the stage was run once by hand on the same database
with ``ECO_SETUP_MARGIN=0.2``, ``ECO_HOLD_MARGIN=0.02`` and one leaf delay
(the line above). It took 54 s and reported::

    added       1  sky130_fd_sc_hd__buf_2
    added     134  sky130_fd_sc_hd__clkbuf_1
    added       3  sky130_fd_sc_hd__clkbuf_2
    resized     8  sky130_fd_sc_hd__clkbuf_1 -> sky130_fd_sc_hd__buf_2
    resized     1  sky130_fd_sc_hd__inv_2 -> sky130_fd_sc_hd__clkinv_2
    removed     0
    rerouted  661 nets
    violations 0
    antenna 0

The added cells are 137 hold buffers and the leaf delay. Note that the hold
repair placed 137 buffers for the one endpoint that was under the margin,
and raised the worst hold at ff to +0.064 ns, well beyond the 0.02 ns asked
for. That layout was then extracted and timed by the flow, and judged by
``signoff run ... --only slack,electrical,routing,antenna --out
/var/cache/stpb/eco_so_2``, which passed all four checks (routing 6 of 6
items, antenna 1 of 1). Slack in ns:

=====  =============  =========  =========  =========  =======  =======  ========
Mode   Corner         Setup      Setup      Setup      Hold     Hold     Hold
                      before     after,     after,     before   after,   after,
                                 flow       sign-off            flow     sign-off
=====  =============  =========  =========  =========  =======  =======  ========
func   ss_100C_1v60   +0.1653    +0.2000    +0.2013    +0.1241  +0.3050  +0.3049
func   tt_025C_1v80   +2.7459    +2.7456    +2.7455    +0.0374  +0.1195  +0.1195
func   ff_n40C_1v95   +3.7470    +3.7456    +3.7468    +0.0051  +0.0643  +0.0643
shift  ss_100C_1v60   +23.2912   +23.2910   +23.2914   +0.1241  +0.3050  +0.3049
shift  tt_025C_1v80   +23.7288   +23.7285   +23.7290   +0.0374  +0.1195  +0.1195
shift  ff_n40C_1v95   +23.8728   +23.8727   +23.8729   +0.0051  +0.0643  +0.0643
=====  =============  =========  =========  =========  =======  =======  ========

The before figures are sign-off's on the routed layout. The trial layout is
not kept, and the flow's own ``10_eco`` is the unchanged layout.

The five worst setup paths at ss
--------------------------------

From the flow's ``reports/9_route.paths.rpt``, which lists the same five as
sign-off within 2.2 ps:

=====  =======================================  ==========  ==========================================
Slack  Path                                     Class       What limits it
=====  =======================================  ==========  ==========================================
0.164  ``u_port0.u_tagmap.entry_valid[31]`` to  tag map     48 cells of free-tag search and state
       ``u_port0.u_affil.state[0][1]``                      update (an or4_1 and an or3_1 take 2.0 ns),
                                                            and the capture register's tap is 0.54 ns
                                                            earlier than the launch's
0.277  ``sas2_tx_ready`` to the clock gate      port        the 7.3 ns input budget, 21 cells with
       ``u_port2.u_sas_tx.u_addr_gate``                     loads of up to 198 fF to the 13 gate
       (copy 6)                                             copies, and the gate's clock pin, which
                                                            sees the clock a gate delay before the
                                                            registers that set the budget
0.282  ``u_port0.u_tagmap.entry_valid[15]`` to  tag map     28 cells into the register file's page
       ``u_regs.g_port[0].page_hold_low[12]``               hold, 0.47 ns of skew against it and a
                                                            0.72 ns setup time of sdfrtp_2
0.317  ``sas2_tx_ready`` to the gate, copy 3    port        as copy 6
0.318  ``sas2_tx_ready`` to the gate, copy 4    port        as copy 6
=====  =======================================  ==========  ==========================================

The other classes have more room. The worst SRAM read in its half cycle,
``dout1[10]`` of ``u_port2.u_d2h_buf`` into ``capture_data[10]``, has
+4.958 ns, and rests on the SRAM's typical view with its 10% derate. The SDB
split's worst path, its second registered step from
``u_port3.u_tagmap.g_lookup[0]`` into ``g_piece[6]``, has +1.450 ns. The
queue of split SDBs is reached sooner from a port: ``sas2_tx_ready`` into
``u_port2.u_sdb_queue.count[1]`` has +0.441 ns.

Not checked
-----------

* The stage was run with changes only by hand, on the trial above. No leaf
  delay list comes from the clock stage yet, so the hook has been run on
  that one line alone.
* The project's clock report now reads each corner's kit extraction of the
  routed stage. On it the core_clk mean insertion at ss is 3.551 ns, over
  the 3.5 ns limit, where the layout tool's extraction gave 3.436 ns, and the
  maximum is 3.927 ns. The report failed before on the maximum alone.
* The remaining 1.3 ps at ss setup between the flow and sign-off was traced
  only stage by stage along the worst path. The two timers differ by up to
  2.5 ps on the clock port's driving cell and by under 1 ps elsewhere, with
  the kit's Liberty files as well as with the restricted copies.

.. _signoff_3: signoff_3.rst
