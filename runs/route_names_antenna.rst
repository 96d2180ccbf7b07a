Routed layout for the first whole sign-off run
==============================================

The first whole sign-off run, on the routed layout of
`band_branches_route`_, stopped in every check that reads the final netlist::

    ERROR rtl          0 of 1 items passed, 54 s
            error run: yosys exited with 1: .../layout/final.v:276112: ERROR: Cannot add
            cell `\clock_cfg_branch_0' because a signal with the same name was already
            created at .../layout/final.v:47455.7-47455.25!

and found seven nets over the antenna ratio that the flow's own check had
passed::

    FAIL  antenna      0 of 1 items passed, 469 s
            fail nets: 7 nets break an antenna rule: net10415 on met4 at rebuffer10416/A
            (ratio 3424.71, at most 3308.48), ...

The clock tree gave each buffer's output net the buffer's own name, which the
netlist reader cannot hold. Each such net now takes the name with ``_net``
added (commit 8991e1d). After detailed routing every net within 30% of the
antenna ratio gets a diode and is routed again (commit 934667f, 34 diodes).
That run was stopped once the cause was known; its other results up to then:
lock, design, size, grid, macros, bench and coverage passed, gatesim failed
only on the final netlist, for the same naming reason.

The flow was run again from the floorplan in a new build folder, eight
threads, about 6 minutes to GDS:

====================================  ==================  ==================
Figure                                band_branches_route  This run
====================================  ==================  ==================
core_clk setup at ss, extracted       +0.506 ns           +0.506 ns
cfg_clk setup at ss                   +4.682 ns           +4.678 ns
Hold at ff, extracted                 +0.056 ns           +0.056 ns
Routing violations                    0                   0
Antenna faults, flow's check          0                   0
Diodes added after routing            0                   34
====================================  ==================  ==================

.. _band_branches_route: band_branches_route.rst
