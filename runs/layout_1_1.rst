Layout of release 1.1
=====================

The 1.1 netlist (RTL of commit cb707d2, 68,317 cells at synthesis, 7,390
fewer than release 1.0) was laid out in the frozen outline with release 1.0's
floorplan, pins, SRAM places, power grid and clock tree structure. Each trial
below ran the whole flow from the netlist at four to eight threads, in its
own build folder, and was judged at global route (congested gcells after the
route's repair) and on the extracted layout of the ECO stage (``make eco``,
then ``make clock-report``). Every trial ended detailed routing with no
violation.

The goals were release 1.0's figures or better: the latest core_clk
register at ss no later than 3.473 ns, hold at ff no less than 0.058 ns, the
port registers' clock spread no wider, and zero overflow at global route.

Trials
------

============================  ==========  ========  ========  ========  ========
Trial                         Congested   Latest    Port      Setup ss  Hold ff
                              gcells      register  spread    (ns)      (ns)
                                          ss (ns)   ss (ns)
============================  ==========  ========  ========  ========  ========
1. Release 1.0's settings     5           3.427     0.587     +0.574    +0.042
2. Density ceiling 0.65       9           --        --        --        --
3. Routability aim 0.85       3           3.488     0.606     +0.607    +0.047
4. 3 and tag map padding      0           3.555     0.677     +0.545    +0.048
5. 4, tips timed again        1           3.462     0.594     +0.570    +0.099
6. 5, 40% beside the pins     13          3.371     0.498     +0.482    +0.083
7. 5, routability aim 0.80    1           3.533     0.687     +0.424    +0.079
8. 5, limits repaired after   0           3.461     0.597     +0.518    +0.097
   the gate copies
============================  ==========  ========  ========  ========  ========

The port spread is the clock report's spread of the port registers' clock
arrivals (release 1.0: 0.562 ns), not sign-off's port-register skew, which
is measured against the mean arrival. Trial 2 was judged at global route
only. Hold in trials 1, 3 and 4 is before the ECO stage's hold margin; the
others repair hold to 0.06 ns in the ECO stage.

Causes and fixes
----------------

**Density.** The placer's density is a ceiling for each bin, not a spread:
it packs each port's logic up to the ceiling between the port's pins and its
SRAMs and leaves the rest of the band empty, as the picture of trial 1 shows
(the east parts of both bands are nearly bare). The smaller netlist
therefore takes less of each band at the same local density, and the wires
and clock groups stay as short as before. A ceiling of 0.65 (trial 2) made
the clusters denser and raised the overflow from 5 to 9 gcells, so the
ceiling stays at 0.60.

**Overflow.** The congested gcells of trial 1 were one met1 track over, in
the tag maps and receive registers of ports 2 and 3. The tag map's table,
request queue and split registers are the densest pin clusters of a port.
Aiming the placer's routability at 0.85 (trial 3) and padding those 2,536
registers by a site on each side (trial 4) took the overflow to zero. A
40% ceiling within 60 um of the west and east pins (trial 6) only moved the
cells inward and gave 13 gcells; it was dropped.

**Clock.** In trial 4 the latest register came at 3.555 ns, over the 3.5 ns
limit. Its tip inverter had a delay of 0.520 ns and a slew of 0.475 ns,
because the late-leaf split, which comes after the late-tip split, had hung
a leaf's twin on it. The clock stage now times the tips once more after the
leaves (trial 5: 3.462 ns). The stage above that tip (a sixteenth-level
node, 0.404 ns with 0.469 ns of slew in trial 8) is now the slowest; it is
within the budget and is left as it is.

**Slew on scan_en.** The sign-off command's electrical check of trial 5
failed: 74 SCE pins of clock gate copies in port 3's receive side saw
1.169 ns of slew at ss, against 0.75 ns. Each copy of a clock gate joins the
original's scan_en net, which placement had already repaired, so a buf_8
drove 33 SCE pins. The flow's own count missed it because it times with
scan_en held by case analysis. The clock stage now repairs the limits once
the copies exist, with the test controls free (trial 8).

**Hold.** In trial 1 the worst hold at ff was +0.042 ns, an AXI input
(``axi_araddr[4]``) into the AXI engine, under release 1.0's +0.058 ns. The
route stage repairs to 0.05 ns on its estimate; the ECO stage now repairs to
0.06 ns on the extracted layout, which adds about 240 small buffers.

Result
------

Trial 8 is the flow of the release 1.1 candidate: zero overflow, the latest
register 12 ps earlier than in release 1.0, hold at ff +0.097 ns, and setup
at ss +0.518 ns. The port spread is 35 ps wider than release 1.0's; the
sign-off command's port-register skew is given in the sign-off record.
