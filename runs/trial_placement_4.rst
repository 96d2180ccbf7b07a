Trial placement at four contexts
================================

The first run of the flow on the full netlist, at ``NUM_CONTEXTS`` 4 (85,147
synthesized cells), through detailed placement, with six threads. It showed
that the floorplan, grid, scan and placement scripts work at full size and
that the RTL meets the clock at placement.

==================  ===========================================
Die                 3432.98 x 2146.08 um, ratio 1.600
Utilization         46.00% at the floorplan, 52.06% placed
Scan                29,188 flops, 14 core_clk chains of 2,077 to
                    2,078, two cfg_clk chains of 49 and 50
core_clk            +0.735 ns worst slack at ss_100C_1v60
cfg_clk             +5.717 ns
Run time            about 3 minutes through detailed placement
==================  ===========================================

Soft placement blockages beside the SRAM columns were added during this run:
on an earlier netlist they took global-route overflow from 9,752 to 0. The
stage checks passed in functional mode; the shift-mode check was not yet in
the flow. Not judged: hold, clock trees, routing.
