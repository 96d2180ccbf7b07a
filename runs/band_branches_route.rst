Band branches by gap side and the first detailed route
======================================================

The flow from the floorplan to the GDS on the netlist after the read path
split (70,798 cells, three contexts), with eight threads, on the flow of
commit a09950f, which holds the changes below. The core_clk tree now meets 3.5 ns at
ss_100C_1v60 on global routes and after detailed routing, and the detailed
route closed with no violations. Global route still ends with 13 gcells one
track over the adjusted capacity, all with free tracks.

Clock insertion
---------------

On the new netlist the first tree (taps in groups of at most 450 um) reached
3.69 ns at most on global routes, and cfg_clk trailed core_clk's mean by
0.60 ns. Arrivals were compared level by level at ss_100C_1v60. The worst
sinks hung from taps that stood in a column at the west gap and drove a
single branch cell up to 900 um away, behind a band branch that drove 44 taps
for both sides of the gap::

    44    0.557    0.926    0.909    1.474 ^ clock_trunk_west_north/Y (sky130_fd_sc_hd__clkinv_8)
     1    0.219    0.576    1.023    2.497 ^ clock_tap_west_north_outer_12/X (sky130_fd_sc_hd__clkbuf_8)

Each side of each gap now has a band branch of its own. The outer branches
run on along the band as far as the centre of their farthest tap group, and
the north inner branches climb the centre gap and run along the north band,
so the taps stand beside their groups. With that the worst sink sat behind a
clock gate that had kept the place the placer gave it and drove its eight
registers over about 1 mm (1.05 ns of slew). Every gate now stands at the
centre of its registers, copied or not. Two roots at the pin split the south
and the north band branches. The cfg_clk delay chain is made of clkbuf_8,
because one clkbuf_2 at the head of the cfg_clk tree added 0.9 ns in a
single step and overshot the aim.

=============================================  =====  =====  =====  ==============
Tree (ss_100C_1v60, global routes)             Mean   Max    Skew   cfg_clk - core
=============================================  =====  =====  =====  ==============
One branch for both sides of a gap             3.012  3.689  1.441  -0.603 ns
One branch a side, outer ones to its middle    2.919  3.603  1.310  -0.304 ns
Gates at their registers, outer ones further   2.761  3.358  1.441  -0.269 ns
=============================================  =====  =====  =====  ==============

All three trees stand on the same placement, and the last one is kept.

On the placement of the previous run, tap groups of 450 um in place of
900 um made the tree slower (3.19 ns mean, 4.07 ns max), and taps at the
centres of their groups loaded the band branches so much that the taps'
inputs arrived at 2.0 to 2.6 ns at placement. Both were dropped.

Overflow
--------

On this netlist the overflow was horizontal and lay in the south band west
of the west gap (x = 740 to 900 um) and under the middle of the second
column (x = 1,430 to 1,530 um), not at the west pins. The router's early end
stopped its rounds after seven, while they were still gaining. The kept
route sets a limit of 100 rounds, which turns the early end off. In the
table, the second tree is the one with a branch for each side that runs to
the side's middle.

=============================================  ===========  =================
Global route (same placement)                  Tree         Congested gcells
=============================================  ===========  =================
met1 cut 0.45, early end                       second       108
met1 cut 0.40, early end                       second       58
met1 cut 0.40, early end                       kept         26
met1 cut 0.40, 100 rounds                      kept         26
met1 cut 0.35, 100 rounds                      kept         19
met1 cut 0.40, met3 cut 0.05                   kept         61
met1 cut 0.45, 100 rounds (kept)               kept         13
Placement density 0.50, met1 cut 0.45          second       205
=============================================  ===========  =================

The 13 gcells that remain (14 edges) are each one track over, and the
router reports them with free tracks left::

    [INFO GRT-9010] 14 gcell edges exceed the adjusted capacity by 14 tracks; all have free tracks.

The router no longer moves upper layers off their tracks (GRT-9013), and
``make check-floorplan`` passes.

Detailed route and GDS
----------------------

Stage 9 routes on met1 to met4 along the global routes, counts the
violations, extracts parasitics, fills the rows with the approved fill and
decap cells (decap_12 left out) and writes the database, DEF, netlist and
SPEF. The router reached no violations at its sixth iteration (3,472, 1,312,
579, 197 and 58 before) in about 20 s, and cured 1,644 antenna faults with
1,805 jumpers and 46 diodes. The GDS stage merges the DEF with the kit's
cell GDS and the SRAM GDS in KLayout, from a run-time copy of the technology
file whose LEF paths are absolute, and copies the top's pin shapes from
datatype 16 to 20.

==================================  ======================  ====================
Figure                              Before (previous run)   After
==================================  ======================  ====================
core_clk insertion at ss, global    2.21 / 3.10 / 3.98 ns   1.92 / 2.76 / 3.36 ns
core_clk insertion at ss, routed    not run                 1.84 / 2.62 / 3.23 ns
cfg_clk mean minus core_clk at ss   +0.04 ns                -0.27 ns (routed -0.30)
Congested gcells                    18                      13
Setup at ss, global routes          -1.262 ns               +0.305 ns
Setup at ss, extracted              not run                 +0.506 ns
Hold at ff, extracted               not run                 +0.056 ns
Routing violations                  not run                 0
Antenna faults                      4                       0
Utilization before fill             52.4%                   52.1%
==================================  ======================  ====================

The worst path after routing starts at ``sas2_tx_ready``, with its 7.3 ns
budget, and ends at ``u_port2.u_sdb_queue.count[1]``. The banned-cell check
passes on the routed netlist and DEF.

The equivalence check of the routed netlist against the RTL (scan held off)
ended without a verdict after its 1,800 s budget. It found no partner for
1,144 registers, among them the latches of the clock gate copies, and no run
on which the designs part.

Not checked: sign-off, KLayout's DRC and LVS on the GDS, and the equivalence
of the routed netlist. The 13 congested gcells at global route are not zero,
although the detailed router cleared them.
