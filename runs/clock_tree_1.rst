First clock tree and global route
=================================

Stages 7 (clock trees and repair) and 8 (global route with antenna and timing
repair) on the placed design of `trial_placement_3`_, eight threads, flow of
commit ce7f18a, in a separate build folder. The clock tree stage took 37 s,
global route 49 s.

The core_clk tree follows the plan level by level, with one change: the trunk
and branch levels are clkinv_8 and clkinv_4 in place of clkbuf_8, because
clkbuf_8 trees measured 4.3 to 5.7 ns at ss and an inverter level is about
0.2 ns faster. Every sink sees an even number of inversions. Clock gates that
drove more than 16 flops, or flops spread over more than 150 um, were copied
and placed at their flops (1,225 copies). cfg_clk was aimed 0.3 ns ahead of
core_clk's mean, for the register read path from cfg_clk to core_clk.

========================================  =====================  ===================
Figure                                    After the tree         After global route
========================================  =====================  ===================
core_clk insertion at ss, min/mean/max    2.16 / 2.84 / 3.33 ns  2.45 / 3.34 / 4.05 ns
core_clk skew at ss / tt / ff             1.17 / 0.66 / 0.46 ns  1.59 / 0.93 / 0.65 ns
cfg_clk mean minus core_clk mean at ss    -0.32 ns               -0.63 ns
Setup at ss, worst / total                +0.077 / 0 ns          -0.788 / -2.75 ns
Hold at ff, worst                         +0.047 ns              +0.077 ns
Overflow                                                         222 gcell edges
Antenna faults after repair                                      8
Utilization                               52.16%                 52.45%
========================================  =====================  ===================

The insertion report (``make clock-report``) passes on the tree and fails on
global routes, on the 3.5 ns limit and on the cfg_clk match. The growth of
about 0.5 ns from the placement estimate to global routes is not explained
yet; the router dropped the double-width rule on two trunk nets (GRT-0273).

The first global route overflowed on 6,785 gcell edges, almost all in the
60 um west gap between SRAM columns, where each gcell offered about 17
vertical tracks against a demand of about 21. Without the capacity cuts on
met2 and met4 it fell to 222 edges (283 tracks), horizontal, at the
south-west SRAM's edge and around the centre gap. The gaps are too narrow
for the wiring between the bands and the channel: that is a floorplan fix.

Setup fails on the register read path into ``u_regs.read_hold_*``, which
had no margin at placement: on global routes it picks up a detoured net (an
inv_4 driving 0.6 pF) and about 0.3 ns of skew. It needs a pipeline stage.
After the tree, the flow check also reports the unused address bits
``axi_araddr[1:0]`` and ``axi_awaddr[1:0]`` as unconstrained endpoints.

Not run: detailed route, fill, GDS. Not checked: sign-off's port-register
skew rule and the clock-pin slew at typical.

.. _trial_placement_3: trial_placement_3.rst
