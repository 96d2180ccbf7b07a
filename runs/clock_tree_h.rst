Inverter H-tree for core_clk
============================

The trees of `clock_balance`_ were one family: buffer stages, taps of about
850 by 560 um fed along branches of up to 1.2 mm, and every tap delayed to
the latest one. That family missed the insertion cap at its latest register.
This run replaces it with the inverter H-tree of the specification's Clock
tree section, built by the clock stage from the placed database of the
current netlist (commit 3e83252, then the count of sinks outside the bands;
``make route PNR_DIR=build/pnr_tree``, eight threads, 7_cts in 84 s and the
route to 9_route in about 3 minutes). Figures are on the flow's extraction
of the routed layout (``make clock-report CLOCK_STAGE=9_route``), insertion
counted from the core_clk pin as the middle of early and late arrival, with
the outside driver's delay shown apart.

The structure
-------------

Every stage is a clkinv_8 down to the leaves, and the clock gate is the only
stage that does not invert. The spine climbs the centre gap, channel arms run
to the west and east gaps, gap arms run up and down each gap to the middle
of each band, and a band arm at the gap feeds each of the band's quarters.
Three levels halve each quarter's sinks by count down to 64 groups, each
with two tips and leaves of up to 13 gates, pairs or an SRAM clock pin.

Several forms were tried within this structure, judged at the clock stage
on placement parasitics by the latest register's late arrival at ss:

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
Halves at the pin, quarters by count, band arm,   3.58 ns     this structure
leaves of 13 by count, 2 tips a group
Same, SRAM pins on own leaves, late leaves split  3.67 ns     the kept form (the count change moved the
                                                              tail; routed, the latest is 3.354 ns)
================================================  ==========  ==========================================

The kept form gives each SRAM clock pin a leaf beside it: a first layout
that hung them on band leaves gave the write clock pins in the gaps 0.30 ns
of slew at tt. Leaves whose registers lie more than 0.15 ns before the mean
are made one size smaller (168 of 432), and leaves more than 0.25 ns late
are split (3).

Stages against the budget
-------------------------

The latest register at ss, ``u_port3.u_tagmap.g_lookup[2].bits_q[14]``,
with the budget of ``scripts/clock_budget.py``:

======================  =========  ==========  ==========  =========
Stage                   Planned    Measured    Slew        Arrival
                        (ns)       (ns)        (ns)        (ns)
======================  =========  ==========  ==========  =========
outside driver          apart      0.128       0.171       0.000
spine, first            0.225      0.219       0.178       0.219
spine, second           0.255      0.230       0.185       0.449
channel arm             0.405      0.273       0.237       0.723
gap arm                 0.391      0.309       0.253       1.032
band arm                0.305      0.268       0.183       1.299
quarter                 0.286      0.278       0.246       1.578
eighth                  0.240      0.246       0.169       1.824
group pair              0.293      0.349       0.362       2.173
tip                     0.319      0.415       0.322       2.588
leaf                    0.260      0.311       0.225       2.899
clock gate              0.488      0.454       0.174       3.353
======================  =========  ==========  ==========  =========

The trunk is faster than planned, because the extracted met3 and met4
capacitance of the long arms is below the flow's per-micron estimate. The
three levels below the quarter's halves overran by 0.25 ns together: this
group's sinks spread over a wider region than the budget's, so its pair
node, tip and leaf drive more wire. The earliest port register,
``u_port0.u_ncq.tx_valid``, has no gate and sits in the sparse east
quarter of the north band:

======================  =========  ==========  ==========  =========
Stage                   Planned    Measured    Slew        Arrival
                        (ns)       (ns)        (ns)        (ns)
======================  =========  ==========  ==========  =========
spine and channel arm   0.885      0.721       0.235       0.721
gap arm                 0.391      0.300       0.242       1.021
band arm                0.305      0.195       0.097       1.217
quarter                 0.286      0.177       0.165       1.394
eighth                  0.240      0.207       0.158       1.600
group pair              0.293      0.271       0.256       1.871
tip                     0.319      0.241       0.160       2.112
leaf (made clkinv_4)    0.260      0.273       0.260       2.384
pair, clkinv_1          0.244      0.264       0.171       2.649
pair, clkinv_4          0.217      0.093       0.046       2.742
======================  =========  ==========  ==========  =========

Its band arm feeds a quarter whose centroid lies near the gap, and the
quarter is sparse, so each level drives less wire than planned. The leaf
resize took back 0.09 ns of it.

Figures
-------

====================================  ====================  ====================
Figure (routed, flow's extraction)    Former tree           H-tree
====================================  ====================  ====================
core_clk insertion at ss, mean        3.090 ns              2.944 ns
core_clk insertion at ss, max         3.555 ns              3.354 ns
Outside driver at ss                  0.346 ns              0.128 ns
Port registers against the mean, ss   -0.555 to +0.338 ns   -0.203 to +0.393 ns
SRAM clock pins at ss                 2.684 to 3.273 ns     2.304 to 2.728 ns
cfg_clk mean against core_clk's, ss   +0.089 ns              +0.148 ns
core_clk insertion at tt and ff, max  1.960 and 1.309 ns    1.940 and 1.360 ns
Setup at ss, extracted                +0.157 ns             +0.299 ns
Hold at ff, extracted                 -0.077 ns             +0.054 ns
Global route over capacity            323 gcells            300 gcells
Routing violations                    0                     0
Utilization after routing             54.1%                 53.9%
====================================  ====================  ====================

The former tree's figures come from the same netlist rebuilt on this commit
in ``build/pnr`` with the clock stage of commit 3087187. Its published
3.90 ns counted the outside driver's 0.35 ns. Sign-off's clocks, slack and
electrical checks ran on the first H-tree layout of this family (before the
SRAM leaves and the late split): port-register skew 0.458 ns at ss against
0.5 ns, clock-pin slew 133.2 ps at tt against 150 ps, and slack and
electrical pass.

The SRAM clock pins see the clock about 0.4 ns before the registers, on
purpose: their leaves stand in place of a gate, which gives the read
half-cycle that time, and register-to-SRAM hold gains it too.

Unchecked here
--------------

These are the flow's figures. The closing sign-off run judges port skew and
clock-pin slew on the final layout, and a review of the tree's structure
(design review, DR23 to DR26) found that the budget prices only the
average branch.

.. _clock_balance: clock_balance.rst
