First whole sign-off run
========================

``signoff run signoff/stpb_cluster.toml -D pnr=build/pnr_r4 -D synth=build/synth_r3``
on the routed layout and GDS of `route_names_antenna`_ (commit 934667f),
started at 03:27. The session ended before the run did, so the checks below
are those reported by 04:12; the rest (rtl, drc, lvs, goals, faults, record)
did not report and are not judged.

===========  ========  ==============================================================
Check        Verdict   Lines from the report
===========  ========  ==============================================================
lock         PASS      2 of 2
design       PASS      14 of 14
size         PASS      2 of 2
bench        PASS      15 of 15
coverage     PASS      3 of 3
equiv        PASS      6 of 6, the final netlist against the synthesized one
crossings    PASS      4 of 4
gatesim      PASS      22 of 22, synthesized and final netlists, four starts each
grid         PASS      7 of 7
macros       PASS      7 of 7
parasitics   PASS      3 of 3
placement    PASS      4 of 4
corners      PASS      12 of 12
mutants      PASS      2 of 2
power        PASS      4 of 4; SRAM power is Liberty's and 6 mW each, an estimate
slack        FAIL      45 of 48: setup and hold pass in both modes at all three
                       corners; removal in shift mode fails, ``cfg_rst_n`` to
                       ``u_cfg_reset_sync.stage2/RESET_B``, -0.570 ns at ss, -0.301 at
                       tt, -0.202 at ff, 7 endpoints
electrical   FAIL      14 of 19: slew over the constraints' 0.75 ns on 82 pins at ss
                       (18 at tt), worst ``clock_tap_west_north_outer_11/A`` 1.313 ns;
                       60 ports meet logic with no buffer between
antenna      FAIL      7 nets over the ratio, worst ``net10415`` on met4 at
                       ``rebuffer10416/A``, 3424.71 against 3308.48
structure    FAIL      4 of 6: ``axi_bresp`` and ``axi_rresp`` constant,
                       ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` unread
sdc          PASS      21 of 21
constrained  PASS      19 of 19
exceptions   PASS      3 of 3
ir           PASS      2 of 2; 0.05% worst static drop on each rail, fed over the
                       225 met5 pin shapes, SRAMs at 6 mW each (an estimate)
routing      PASS      6 of 6
clocks       FAIL      13 of 16: port-register skew of core_clk at ss 0.812 ns
                       against 0.5 (376 of 1607 port registers over, worst
                       ``u_port2.u_sata_rx.setup_seen`` at 1.906 ns, mean 2.719 ns);
                       clock-pin slew at tt 250 ps against 150 ps (9,451 of 24,512
                       pins), worst ``u_port3.u_affil.g_ctx[0].address_q[60]/CLK``
===========  ========  ==============================================================

Causes and fixes for the next layout run:

- Structure: both are the interface's own rule (every response OKAY, byte
  offset ignored). They are now listed under ``[[allow]]`` with that reason.
- Antenna: the same seven nets, with the same ratios, failed before the
  diode margin was added, so the flow's check after routing does not see
  them at all. The next step is to take the failing nets from a fresh check
  of the DEF and give each its own diode at the failing pin.
- Slew: the west-north tap nets of the clock tree are too long for the
  constraints' 0.75 ns limit at ss. The tap level needs shorter nets or one
  more drive-8 level there.
- Port buffers: the flow inserts no buffer at the ports. ``buffer_ports``
  belongs before global placement.
- Clock slew and port skew: the leaf nets behind the clock gates are slow
  at the typical corner (the gates are sdlclkp_4 driving up to 16 flops
  spread by placement), and the port registers stand at different depths of
  the tree. The leaf level needs a gate size or span bound for 150 ps, and
  the port registers a matched branch.
- Removal in shift mode: the tester holds both resets inactive for the whole
  shift, so the reset pins never change near a shift edge. The shift
  constraints can take removal and hold from the reset pins off with that
  reason, as the functional ones do.

.. _route_names_antenna: route_names_antenna.rst
