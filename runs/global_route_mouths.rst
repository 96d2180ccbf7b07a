Global route at the gap mouths and south clock branches
=========================================================

The flow through global route on the netlist of three contexts, with eight
threads, after two changes: partial placement blockages at the mouths of the
gaps between SRAM columns and in the channel, and south clock branches that
run along the south band. Overflow dropped from 222 congested gcells to 18,
which is still short of zero, and the clock tree still misses the 3.5 ns
maximum at ss_100C_1v60, so detailed routing was not started.

Overflow
--------

On the old floorplan the overflow after timing repair was horizontal only,
at the mouths of the west side strip, the west gap and the centre gap, where
wires from the bands turn into the gaps beside dense cells. Counted on the
guides at the middle of each SRAM row, about 300 wires crossed in the west
side strip, 230 in the west gap, 250 in the centre gap, 90 in the east gap
and 15 in the east side strip. A route kept to the tracks showed a further
hot spot in the channel west of the centre gap. Without that restriction the
router reached its figure only by moving met3 and met4 off their tracks::

    [WARNING GRT-9013] The tracks can't carry the wires: upper layers are routed off them
    [INFO GRT-9010] 256 gcell edges exceed the adjusted capacity by 283 tracks; all have free tracks.

Partial blockages now cap the cell density at 30% for 100 um into the band
at every mouth, 40 um wider than the gap on each side, and at 50% in the
channel. They steer global placement only, and the placement stage removes
them before legalizing, because the legalizer counts the taps under them as
faults. Soft blockages, which empty the mouths, and a west pair of columns
moved 36 um outward to widen the west gap were both worse.

=========================================  ===============  ==============
Floorplan                                  Congested gcells Setup at 6_place
=========================================  ===============  ==============
Gap blockages only (before)                222              +0.011 ns
Soft blockages 40 um deep at the mouths    372              +0.082 ns
Density caps 40 um deep, channel at 50%    35               +0.550 ns
Density caps 100 um deep (kept)            18               +0.472 ns
Kept, with the west gap 96 um wide         130              +0.293 ns
=========================================  ===============  ==============

The 18 gcells that remain are one track over each, 11 to 16 tracks of
capacity against 12 to 19 used, between x = 180 and 270 um and y = 260 and
580 um, where the logic of the west pins of ports 2 and 3 packs against the
west edge below the side strip. The router still falls back on off-track
upper layers (GRT-9013).

Clock insertion
---------------

Arrivals were compared level by level at ss_100C_1v60 on the same database,
once with placement estimates and once on the global routes. The growth
starts at the nets of the four band branches: the late arrival at the taps
rose by 0.33 ns on average and 0.47 ns at most, a further 0.15 ns on the tap
nets, and little below. The band branch clock_trunk_west_south ran 1.9 mm on
global routes against about 1.5 mm of Manhattan length, its load rose from
0.34 to 0.59 pF and its slew from 0.58 to 0.98 ns, which also slowed every
tap behind it::

    19    0.594    0.984    0.982    1.583 ^ clock_trunk_west_south/Y (sky130_fd_sc_hd__clkinv_8)
     2    0.237    0.622    1.073    2.656 ^ clock_tap_west_south_outer_3/X (sky130_fd_sc_hd__clkbuf_8)

The south branches climbed to the channel and came back down the gap, about
1.5 mm further than the way along the south band. They now start beside the
pin and run along the south band. A trunk cut into three segments, with two
more inverters on each branch, was tried first and was slower, because the
extra stages cost 0.6 to 0.7 ns at the taps.

===================================  ==========  ==========  ======  ==============
Tree (ss_100C_1v60, global routes)   Mean (ns)   Max (ns)    Skew    cfg_clk - core
===================================  ==========  ==========  ======  ==============
South branches through the channel   3.34        4.05        1.59    -0.63 ns
Three segments per branch            3.71        4.54        2.40    -0.66 ns
South branches along the band        3.10        3.98        1.77    +0.04 ns
===================================  ==========  ==========  ======  ==============

The maximum is now set by the north taps that stand on the west gap line and
drive branch inverters up to 500 um away, such as the tap of the read
pointer of port 1's drive-to-host buffer (1.29 ns from tap to branch).
Placing such taps near their groups, or bounding the tap groups' span below
900 um, is the next step.

Checks
------

After the tree, check_setup listed axi_araddr[1:0] and axi_awaddr[1:0] as
unconstrained endpoints. Those inputs drive nothing, and once the tree is
built the constraints give the AXI input delays against a reference pin,
which makes a port with no load an endpoint of its own. The flow check now
takes the input delays off inputs that drive nothing before check_setup, and
still fails on a used output without a delay (tried on axi_rdata[0]). The
stage checks pass at every stage.

Not judged: hold after detailed routing, antenna faults (4 left after
repair at global route), detailed routing, DRC and the GDS. The register read
path into u_regs.read_hold_low misses by 1.26 ns on global routes and is
being pipelined in the RTL; the next worst path is -0.123 ns
(u_port1.u_sas_tx.sas_tx_addr[31]). make check-floorplan fails on chain 14,
which ends on a register that feeds another's D pin, as it does on the
placement of the main run.
