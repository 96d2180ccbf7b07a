Trial placement at three contexts
=================================

The flow on the netlist of the chosen setting (``NUM_CONTEXTS`` 3, 70,559
synthesized cells, RTL of commit 3e8b941), through detailed placement, with
six threads.

Before the fix the stage checks failed in shift mode::

    Warning: There is 1 unconstrained endpoint.
      u_regs.core_ready$_DFF_PP0_/D
    == 6_place     22.2 s  FAIL: mode shift: check_setup warns, see the log

In shift mode ``test_mode`` bypasses the reset synchronizers, so the reset
pins reach register data pins directly, and the bound that the functional
constraints put on them does not make such an endpoint constrained. The
tester drives the resets in step with the shift clocks, so the shift
constraints now give them input delays against their clocks (commit 55afd83),
and the check passes in both modes.

==================  ===========================  ==========================
Figure              Global placement (stage 4)   Detailed placement (6)
==================  ===========================  ==========================
core_clk WNS        -11.500 ns                   +0.011 ns
core_clk TNS        -2449.6 ns over 838 ends     0
cfg_clk WNS         +6.293 ns                    +3.219 ns
Utilization         51.30%                       51.41%
Instances           148,630                      149,268
==================  ===========================  ==========================

The slack at global placement is before repair, with unbuffered high-fanout
nets. The worst path after repair is the register read path, from the AXI
engine's read address on cfg_clk to the core-side read hold register, which
has one core period to cross the read multiplexer of every port's
registers::

    Startpoint: u_regs.read_addr[8]$_DFF_P_ (cfg_clk)
    Endpoint: u_regs.read_hold_low[12]$_DFF_PP0_ (core_clk)
                                         0.011   slack (MET)

It has no margin for the clock tree. Die 3345.58 x 2088.96 um (ratio 1.602),
core 3302.34 x 2045.44 um, 46.00% at the floorplan. Not judged: hold, clock
trees, routing.
