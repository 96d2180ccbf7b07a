Placement after the read path split
===================================

The register read path from the AXI engine's read address (cfg_clk) to the
core-side read hold register failed by 0.79 ns on global routes in
`clock_tree_1`_ and had +0.011 ns at placement. Synthesis had shared one
free-tag count across the four ports behind the port select, so the read
address stood at the head of the adder chain. Commit 5b944a7 registers each
port's selected word at the mid-cycle core edge and lets the cfg-side read
data take the addressed word at the cfg edge where rvalid rises; a read takes
as long as before. The netlist (70,798 cells, synthesis estimate +0.05 ns)
went through the flow to detailed placement with four threads.

===========================  ======================  ======================
Figure at ss_100C_1v60       Before (3e8b941)        After (5b944a7)
===========================  ======================  ======================
core_clk worst slack         +0.011 ns               +1.005 ns
cfg_clk worst slack          +3.219 ns               +6.422 ns
Utilization                  51.41%                  51.27%
Scan registers               24,384                  24,512
Die                          3345.58 x 2088.96 um    3345.58 x 2091.68 um
===========================  ======================  ======================

The worst path is now an input port, ``sas2_tx_ready`` with its 7.3 ns
budget, into the reject queue's count::

    Startpoint: sas2_tx_ready (input port clocked by core_clk)
    Endpoint: u_port2.u_sas_tx.reject_count[1]$_DFF_PP0_
                                         1.005   slack (MET)

The stage checks pass in both modes. Not judged: clock trees, hold, routing.

.. _clock_tree_1: clock_tree_1.rst
