Trial spare ECO on release 1.2
==============================

A trial of a metal-only change on the spare cells of release 1.2, drawn on
its routed final stage. It answers the design review's DR45, DR51, DR52 and
DR54, which asked for such a run. The trial is not part of the release: the
release flow, its folder and its sign-off are left as they are.

How it was run
--------------

``make spare-eco`` on the release build of commit 6c09f27
(`release_1.2`_, stage 10_eco), at eight threads, with the scripts of the
commit that adds this record. It writes stage 11_spare_eco into
``build/spare_eco`` (``flow/stpb_cluster/spare_eco.tcl``), checks it, extracts
it at the three corners, times it, compares the changed nets' slack with the
final stage's, flushes the scan chains of the changed netlist and merges its
GDS. ``make spare-eco-signoff`` then ran sign-off's layout checks on the
changed layout (``signoff run ... --only
routing,antenna,parasitics,electrical,slack,clocks,lvs,drc``, with the
changed DEF and GDS under the final stage's names). It printed::

    SIGNOFF PARTIAL stpb_cluster (not signed off): 8 passed; not run: lock, design, bench, ...

The changed layout is therefore not signed off; the checks named below
passed, and the others were not run on it.

What it draws
-------------

The specification's next planned fix (Spare cells, What an ECO draws): in
each port a new register bit with its next-state logic, from one spare
group of that port. For port N::

   eco_pN_load_n = nand2_0(tap_a, tap_b)
   eco_pN_load   = inv_0(eco_pN_load_n)
   eco_pN_d      = mux2_0(A0 = eco_pN_q, A1 = tap_d, S = eco_pN_load)
   eco_pN_q      = sdfrtp_0(D = eco_pN_d, RESET_B = the port's reset net)
   clock         = leaf -> clockin_0 -> clockout_0 -> sdfrtp_0/CLK

The taps are the outputs of the three registers of the port with the
asynchronous reset that lie nearest the group, and the reset is the net on
the nearest one's RESET_B. The pair's input goes on the nearest leaf of
core_clk that drives fewer than 13 sinks. The new flop's scan pins stay
tied, so it is in no chain. The group of each port is the one with the most
of the port's registers within 150 um, the densest place the port offers,
to try routing access where it is hardest.

=====  ==============  ==========  ==========================================  =================  ===========
Port   Group           Registers   Taps                                        Leaf               Leaf from
                       in 150 um                                                                  group
=====  ==============  ==========  ==========================================  =================  ===========
0      spare_port0_03  206         u_d2h_buf.desc_head[2], desc_closed[7],     clock_leaf_170_t6  85 um
                                   desc_head[0]
1      spare_port1_02  110         u_affil.g_ctx[0].buffered[4], [3], [2]      clock_leaf_209_t8  12 um
2      spare_port2_04  255         u_sata_rx.g_log[0].keep_q[24], [25],        clock_leaf_136     33 um
                                   g_log[1].keep_q[24]
3      spare_port3_02  215         u_log_answer.sum[4],                        clock_leaf_55      93 um
                                   u_sata_rx.g_log[3].keep_q[28],
                                   u_log_answer.sum[2]
=====  ==============  ==========  ==========================================  =================  ===========

The change took six cells of each group, 24 in all: 44 spare input pins off
their tie nets and 24 outputs loaded. It opened 52 nets for routing: the 24
new nets, the 12 tapped nets, the four reset nets, the four leaf nets and
the eight tie nets of the four groups.

Results
-------

==========================  ========  ==================================================
Check                       Verdict   Lines
==========================  ========  ==================================================
routing of the change       PASS      52 nets routed again, 0 violations, 0 antenna
                                      faults (the router's own checks)
flow check                  PASS      constraints, macros and supplies; 288 spare flop
                                      clock pins tied low, 292 before
metal only                  PASS      the die, the pins, the supply routing (via4 and
                                      met5 included) and all 521,703 components as in
                                      the final stage; no signal wire on li1, none to
                                      met5 (``scripts/check_metal_only.py``)
scan flush                  PASS      16 of 16 chains of the changed netlist shift
                                      through; the four new flops are in none
timing, three corners       PASS      func setup +0.5208 ns at ss (+0.5209 before),
                                      hold +0.0780 ns at ff (+0.0780), 0 slew,
                                      capacitance or fanout violations
sign-off antenna            PASS      1 of 1
sign-off parasitics         PASS      3 of 3
sign-off electrical         PASS      19 of 19
sign-off slack              PASS      48 of 48
sign-off routing            PASS      6 of 6
sign-off clocks             PASS      16 of 16
sign-off lvs                PASS      10 of 10, the SRAMs as black boxes
sign-off drc                PASS      3 of 3, 0 markers; the SRAMs as black
                                      boxes, density not checked
floorplan check             FAIL      13 of 197 checks fail, every one from the change
                                      and meant to: 44 spare inputs off their tie nets,
                                      24 spare outputs loaded, and 4 scan registers
                                      (the new flops) in no chain
==========================  ========  ==================================================

The metal-only check is seen to fail on bad inputs (``make
test-check-metal-only``, on the trial's DEF)::

    FAIL  every component keeps its master, place, orientation and status (521703 components; 0 added, 0 removed, 1 differ, first spare_port0_00_nand2_0)
    FAIL  no signal wire on li1 (1 found, 0 in the base)
    test-check-metal-only: PASS (the trial passes; a moved cell and a wire on li1 fail)

The floorplan check on the changed layout is ``make spare-eco-floorplan``,
which exits with the check's status (2 here). It holds the spares of the
released layout unused, tied
and out of the chains; after a change it fails on exactly the cells that
the change took. Its other 184 checks pass on the changed layout, the
spare groups' reach to the band registers and to a leaf with room among
them.

Slack of the changed nets
^^^^^^^^^^^^^^^^^^^^^^^^^

Worst slack through each tapped net, and at each new register's data pin,
on the stage's extraction, one corner a session
(``build/spare_eco/reports/nets.txt``):

===================================================  ===================  ===================
Net or pin                                           Setup at ss (ns),    Hold at ff (ns),
                                                     before -> after      before -> after
===================================================  ===================  ===================
u_port0.u_d2h_buf.desc_head[2]                       4.388 -> 4.331       0.355 -> 0.380
u_port0.u_d2h_buf.desc_closed[7]                     8.573 -> 8.454       0.284 -> 0.320
u_port0.u_d2h_buf.desc_head[0]                       3.244 -> 3.125       0.317 -> 0.358
u_port1.u_affil.g_ctx[0].buffered[4]                 8.135 -> 8.024       0.295 -> 0.336
u_port1.u_affil.g_ctx[0].buffered[3]                 8.233 -> 8.139       0.254 -> 0.293
u_port1.u_affil.g_ctx[0].buffered[2]                 8.889 -> 8.720       0.302 -> 0.367
u_port2.u_sata_rx.g_log[0].keep_q[24]                3.864 -> 3.777       0.274 -> 0.299
u_port2.u_sata_rx.g_log[0].keep_q[25]                3.679 -> 3.585       0.235 -> 0.272
u_port2.u_sata_rx.g_log[1].keep_q[24]                3.906 -> 3.775       0.242 -> 0.277
u_port3.u_log_answer.sum[4]                          4.613 -> 4.516       0.340 -> 0.379
u_port3.u_sata_rx.g_log[3].keep_q[28]                5.298 -> 5.127       0.264 -> 0.323
u_port3.u_log_answer.sum[2]                          2.682 -> 2.662       0.325 -> 0.334
spare_port0_03_sdfrtp_0/D                            -- -> 10.090         -- -> 0.277
spare_port1_02_sdfrtp_0/D                            -- -> 10.213         -- -> 0.280
spare_port2_04_sdfrtp_0/D                            -- -> 10.239         -- -> 0.284
spare_port3_02_sdfrtp_0/D                            -- -> 9.789          -- -> 0.314
===================================================  ===================  ===================

Each tap cost its net's paths 20 to 171 ps of setup at ss: the load of one
spare input and its wire on a register output, whose driver no metal-only
change can resize (DR51). None of these nets was short of slack,
so none needed the group's buf_4. The new registers have about 10 ns of
setup slack and at least 0.277 ns of hold at ff, so no delay cell was
needed (DR50). The paths through the taps gain hold as they lose setup.

What it answers, and what it does not
-------------------------------------

* DR45: the planned fix's port part, a register bit with its next-state
  logic, was drawn and routed from one group in each port on the routed
  database, with 0 routing violations. Its other part, a bit that software
  reads and clears through the register block, was not drawn: no wire from
  a port to the register block and no buffers from the groups along its
  way were tried, so that part stays open.
* DR51: the setup before and after on each tapped net is above.
* DR52: the changed netlist's chains flush; the new flops stay out of the
  chains, as the specification says, and the floorplan check lists them.
  A chain stitched again was not tried.
* DR54: the patch routed with no violation at the densest group of each
  port, and sign-off's routing, antenna, LVS and DRC checks pass on it.

Not checked: the function of the change. The new bits drive nothing but
their own hold path, so no output of the block sees them, and no RTL with
the fix exists; the equivalence checks and the benches were not run on the
changed netlist. Each leaf that the trial took drives one sink more, at
most 13; the clock report of the changed stage was not written, and
sign-off's clocks check passed on it.

.. _release_1.2: release_1.2.rst
