Inverter H-tree for core_clk
============================

The trees of `clock_balance`_ were one family: buffer stages, taps of about
850 by 560 um fed along branches of up to 1.2 mm, and every tap delayed to
the latest one. That family missed the insertion cap at its latest register.
This run replaces it with the inverter H-tree of the specification's Clock
tree section, built by the clock stage from the placed database of the
current netlist (the clock stage of the commit that adds this record;
``make route PNR_DIR=build/pnr_tree PLACE_DIR=build/pnr``, eight threads,
7_cts in about 70 s and the route to 9_route in about 3 minutes). Figures are on the flow's extraction
of the routed layout (``make clock-report CLOCK_STAGE=9_route``), insertion
counted from the core_clk pin as the middle of early and late arrival, with
the outside driver's delay shown apart.

The structure
-------------

Every stage is a clkinv_8 down to the leaves, and the clock gate is the only
stage that does not invert. A spine inverter at the pin drives the centre
gap, channel arms run to the west and east gaps, gap arms run up and down
each gap to the middle of each band, and a band arm at the gap feeds each of
the band's quarters. Four levels halve each quarter's sinks by count down to
128 groups, each with a tip for every four leaves of up to 13 gates or pairs,
and each SRAM clock pin has a leaf of its own.

Several forms were tried within this structure, judged at the clock stage
on placement parasitics by the latest register's late arrival at ss (the
placement estimate reads 0.2 to 0.3 ns slower than the routed extraction):

================================================  ==========  ==========================================
Form                                              Latest      What limited it
================================================  ==========  ==========================================
Columns cut at the gaps, 64 tips of one region    4.14 ns     a tip over 17 leaves, 0.79 ns and 0.93 ns
                                                              of slew; sink counts per column differ 2.7x
Columns at the gaps, groups and leaves by count   3.67 ns     the sparse east columns 0.9 ns early
Quarters by count from the band's west end        3.82 ns     a band arm to a quarter past the centre,
                                                              and leaves cut by count alone spread wide
Halves at the pin, quarters by count, 2 tips      3.75 ns     a tip with six leaves cut by spread, 0.56 ns
Tips split when slower than 0.34 ns               4.05 ns     the node above the split tips, 0.83 ns
Four levels below the gap arm, no band arm        3.80 ns     the gap arm feeding both quarters, 0.57 ns
Two-stage spine, band arm, three levels, 2 tips   3.58 ns     tips of 0.42 ns over groups of 80 sinks;
a group, leaves of 13 by count                                routed, 3.354 ns
The same, SRAM pins on own leaves, late tips      3.54 ns     routed, 3.368 ns, port registers within
split                                                         -0.21 and +0.35 ns of the mean
One spine inverter, band arm, four levels, a      3.48 ns     the kept form; routed, 3.246 ns
tip for four leaves
================================================  ==========  ==========================================

A first layout that hung the SRAM clock pins on band leaves gave the write
clock pins in the gaps 0.30 ns of slew at tt, so each now has a leaf beside
it. Leaves whose registers lie more than 0.15 ns before the mean are made
one size smaller (164 of 463), and tips and leaves whose latest register is
more than 0.3 ns late are split (3 tips).

Stages against the budget
-------------------------

The latest register at ss, ``u_port3.u_tagmap.g_lookup[0].bits_q[9]``,
with the budget of ``scripts/clock_budget.py``:

======================  =========  ==========  ==========  =========
Stage                   Planned    Measured    Slew        Arrival
                        (ns)       (ns)        (ns)        (ns)
======================  =========  ==========  ==========  =========
outside driver          apart      0.128       0.171       0.000
spine                   0.363      0.313       0.315       0.313
channel arm             0.449      0.335       0.243       0.649
gap arm                 0.397      0.326       0.270       0.975
band arm                0.300      0.271       0.184       1.246
quarter                 0.296      0.286       0.249       1.532
eighth                  0.237      0.245       0.168       1.778
sixteenth               0.212      0.233       0.191       2.010
group pair              0.176      0.261       0.220       2.271
tip                     0.241      0.298       0.248       2.569
leaf                    0.250      0.238       0.161       2.807
clock gate              0.487      0.437       0.189       3.244
======================  =========  ==========  ==========  =========

The trunk is faster than planned, because the extracted capacitance of the
long met3 and met4 arms is below the flow's per-micron estimate. The group
pair and the tip overran by 0.14 ns together: this quarter's sinks spread
over a wider region than the budget's, so the lowest levels drive more
wire. The earliest port register, ``u_port0.u_ncq.tx_valid``, has no gate
and sits in the sparse east quarter of the north band:

======================  =========  ==========  ==========  =========
Stage                   Planned    Measured    Slew        Arrival
                        (ns)       (ns)        (ns)        (ns)
======================  =========  ==========  ==========  =========
spine and channel arm   0.812      0.648       0.242       0.648
gap arm                 0.397      0.313       0.253       0.961
band arm                0.300      0.200       0.101       1.161
quarter                 0.296      0.180       0.159       1.341
eighth                  0.237      0.198       0.155       1.539
sixteenth               0.212      0.194       0.148       1.733
group pair              0.176      0.169       0.122       1.902
tip                     0.241      0.153       0.110       2.055
leaf (made clkinv_4)    0.250      0.243       0.252       2.298
pair, clkinv_1          0.243      0.258       0.170       2.556
pair, clkinv_4          0.217      0.093       0.046       2.649
======================  =========  ==========  ==========  =========

Its band arm feeds a quarter whose centroid lies near the gap, and the
quarter is sparse, so each level drives less wire than planned. The leaf
resize took back about 0.1 ns of it.

Figures
-------

====================================  ====================  ====================
Figure (routed, flow's extraction)    Former tree           H-tree
====================================  ====================  ====================
core_clk insertion at ss, mean        3.090 ns              2.886 ns
core_clk insertion at ss, max         3.555 ns              3.246 ns
Outside driver at ss                  0.346 ns              0.128 ns
Port registers against the mean, ss   -0.555 to +0.338 ns   -0.237 to +0.273 ns
SRAM clock pins at ss                 2.684 to 3.273 ns     2.276 to 2.634 ns
cfg_clk mean against core_clk's, ss   +0.089 ns             +0.100 ns
core_clk insertion at tt and ff, max  1.960 and 1.309 ns    1.865 and 1.310 ns
Setup at ss, extracted                +0.157 ns             +0.605 ns
Hold at ff, extracted                 -0.077 ns             +0.057 ns
Global route over capacity            323 gcells            262 gcells
Routing violations                    0                     0
Utilization after routing             54.1%                 54.0%
====================================  ====================  ====================

The former tree's figures come from the same netlist rebuilt on this commit
in ``build/pnr`` with the clock stage of commit 3087187. Its published
3.90 ns counted the outside driver's 0.35 ns. Sign-off's clocks, slack and
electrical checks ran on the first kept-structure layout of this family
(two-stage spine, three levels, before the SRAM leaves and the late split):
port-register skew 0.458 ns at ss against 0.5 ns, with the flow's figure
for the same layout +0.47 ns, clock-pin slew 133.2 ps at tt against 150 ps,
and slack and electrical pass.

The SRAM clock pins see the clock about 0.42 ns before the registers, on
purpose: their leaves stand in place of a gate, which gives the read
half-cycle that time, and register-to-SRAM hold gains it too.

On the final layout
-------------------

The flow then gained the ECO stage, whose extraction uses the kit's rules as
sign-off does, the congestion fixes of `global_route_zero`_ changed the
placement, and the tree's levels and tips got the trunk's double spacing. On
the kit's extraction the levels below the band arms were about 10% slower
than on the flow's former one, and the latest register read 3.527 ns before
the spacing and 3.473 ns after it. The closing build (`signoff_4`_, commit
24b026a) gives, from ``make clock-report`` on the 10_eco stage:

=============  =========  ========  ========  ========  =======================
Corner         RC         Min (ns)  Mean      Max       Port registers against
                                    (ns)      (ns)      the mean (ns)
=============  =========  ========  ========  ========  =======================
ss_100C_1v60   max        2.473     3.078     3.473     -0.242 to +0.320
tt_025C_1v80   nominal    1.364     1.688     1.896     -0.121 to +0.197
ff_n40C_1v95   min        0.918     1.128     1.268     -0.073 to +0.140
=============  =========  ========  ========  ========  =======================

The minima are the SRAM clock pins. cfg_clk's mean lies 0.098 ns before
core_clk's at ss, 0.071 ns at tt and 0.060 ns at ff. The latest register,
``u_port3.u_tagmap.g_piece[4].bits_q[0]``, is 27 ps inside the limit, so the
margin is thin: each level below the band arm drove more wire than the
budget gives, because the tag maps' sinks crowd. Sign-off's clocks check on
the same layout reads port-register skew 0.319 ns at ss against 0.5 ns and
clock-pin slew 133.9 ps at tt against 150 ps.

The clock stage counts three gates and pairs between the SRAM rows' outer
edges, the farthest 439 um from its band: the write-address registers of
``u_port2.u_d2h_buf`` in the centre gap and a write-select register of
``u_port3.u_h2d_buf`` in the channel. Their leaves stand beside them, and
sign-off sees them at 3.19 to 3.35 ns with the driver, against a mean of
3.20 ns.

.. figure:: images/clock_tree_h.png

   The clock nets' wires of the final layout (``make clock-picture``): the
   spine up the centre gap, the channel arms, the gap arms and the levels
   below them in the bands.

Unchecked here
--------------

The structure tables above are on the flow's former extraction. A review of
the tree's structure (design review, DR23 to DR26) found that the budget
prices only the average branch, which the final layout bears out.

.. _clock_balance: clock_balance.rst
.. _global_route_zero: global_route_zero.rst
.. _signoff_4: signoff_4.rst
