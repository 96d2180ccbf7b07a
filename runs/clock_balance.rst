Balanced clock tree and sign-off repairs
========================================

The first whole sign-off run (`signoff_1`_) failed six checks on the layout.
This run mends them in the flow and builds the layout again from the
floorplan, eight threads, about 5 minutes to GDS, in ``build/pnr_r6``
(commits ec18ef7 to f08f389, netlist of the frozen RTL).

Causes and fixes
----------------

Antenna
   The kit's LEF gives the diode's own pin a gate area. The router's repair
   counted it as lowering a net's ratio, while sign-off counts the diode by
   its diffusion alone. The restricted LEF now drops that area, and the
   flow's check sees the ratios that sign-off sees.

Port buffers
   ``buffer_ports`` runs after the scan chains are stitched. It leaves out
   the scan outputs, held by case analysis, which get a buffer from
   ``insert_buffer``. Every port buffer is kept from later repair, which
   had folded one input buffer into a gate.

Removal in shift mode
   After hold repair in the functional mode, the clock stage reads the shift
   constraints as a second mode, at the slow and fast corners, and repairs
   hold again. This delays ``cfg_rst_n`` into the synchronizer's own flops.

Slew on the clock taps, clock-pin slew and port-register skew
   The tree was rebuilt as below. Clock gates drive at most 9 registers
   within 80 um, and leaves at most 12 within 120 um.

LVS, the SRAM's layout
   The SRAM's LEF has no FOREIGN statement, so the GDS merge drew the SRAM
   from its LEF view; sign-off's LVS of `signoff_1`_'s layout found it
   different from its GDS. The merge now takes each macro's layout by name
   and stops if a placed cell differs from its source.

DRC, npc.2
   Sign-off's DRC of the first layout found 37 npc.2 markers, all beside
   ``and2_0``, which repair brought in. It is barred in the flow; a check of
   npc spacing alone on the new GDS finds none (35 before).

The clock tree
--------------

The far taps of the west-north branch are about 3.5 mm of wire from the
core_clk pin. Each attempt below was judged at the clock stage on placement
parasitics at ss, by the latest mean register arrival of a tap before any
delay is added; the tap balancing then delays every other tap to that
figure, so it sets the mean insertion too.

==============================================  ===========  =================================
Branch structure                                Latest tap   Result
==============================================  ===========  =================================
One inverter per branch (`signoff_1`_)          about 3.3    1.31 ns slew at the far taps
Repeaters in series, 8 taps or 800 um each      about 4.3    0.46 to 0.6 ns a repeater
Repeaters in series, 14 taps or 1200 um each    3.855        one 1200 um segment took 0.73 ns
Parallel inverters at the branch start          3.467        0.82 ns slew on the far segment
Start inverter, express wire, segment buffer    3.654        0.757 ns slew, 2 pins (routed)
Buffer leaves, no branch level, smaller taps    4.340        clkbuf stages of 0.5 ns at ss
Inverter pair on express wires over 1.5 mm      3.749        this run
==============================================  ===========  =================================

At ss a clkbuf_8 stage takes about 0.5 ns even lightly loaded, and a
clkinv_8 stage 0.4 to 0.5 ns, so the path to the far corners has seven to
eight stages of that size: root, start inverter, segment driver, tap,
branch inverter, leaf inverter, clock gate.

Figures
-------

From ``make clock-report CLOCK_STAGE=9_route`` (extracted parasitics) and
the flow's reports:

====================================  =====================  =====================
Figure                                `signoff_1`_ layout     This run
====================================  =====================  =====================
core_clk setup at ss, extracted       +0.506 ns              +0.306 ns
Hold at ff, extracted                 +0.056 ns              +0.057 ns
Routing violations                    0                      0
Global route, congested gcells        13                     20
core_clk insertion at ss, mean        2.62 ns                3.56 ns
core_clk insertion at ss, max         3.23 ns                3.92 ns
core_clk register skew at ss          1.39 ns                0.85 ns
cfg_clk mean against core_clk's       -0.30 ns               -0.10 ns
Clock gates (with copies)             2,308                  4,499
Tap delay buffers                     0                      832
====================================  =====================  =====================

The floorplan check (155 checks), the banned-cell check of the routed
netlist and DEF, the outline check and the scan flush of all 16 chains pass
on this layout. Sign-off's slack, electrical and antenna checks passed on
the layout of the previous attempt in this table, which differs from this
one only by the bar on ``and2_0`` (``signoff run --only
slack,electrical,clocks,antenna``).

Unmet
-----

The core_clk insertion at ss, 3.56 ns mean and 3.92 ns max, misses the
specification's 3.5 ns. The balancing that holds the port registers within
0.5 ns of the mean sets every tap to the latest one, and the latest ones
lie at the far north corners. The global route also leaves 20 gcells over
the planning capacity, which detailed routing clears.

.. _signoff_1: signoff_1.rst
