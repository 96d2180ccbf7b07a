Integration notes
=================

These notes are for you if you place ``stpb_cluster`` in the expander, which
holds five instances of it. All five use the same hand-off views, and the
figures below hold for each of them. The pins and registers are specified in
*Interface of stpb_cluster*, and the structure in *Specification of
stpb_cluster*.

The block is a hard macro of 3345.58 x 2091.68 um with eight SRAMs, routed on
met1 to met4, with its supply straps on met5. Place each instance so that the
west edge faces the connection manager and the east edge the SATA link
layers, because the port budgets assume those distances.

Pins
----

The SAS streams of ports 0 to 3 face west and the SATA streams east, both on
met3, ports 0 and 1 beside the north band and ports 2 and 3 beside the south
band. The AXI4-Lite slave, the interrupt, the test ports, the clocks and the
resets are on the south edge, on met2, with ``core_clk`` at the centre.

The tables below are generated from the final DEF by
``scripts/pin_table.py`` (``--output doc/integration_pins.rst``), and
``make handoff`` fails if they no longer match the DEF.

.. include:: integration_pins.rst

Clocks
------

Drive ``cfg_clk`` from ``core_clk`` divided by two, with rising edges aligned
at the block's pins. The paths between the two clocks are timed as
synchronous.

The chip's clock tree must deliver each register outside the block at the
block's mean insertion, because the port budgets count from that arrival.
The insertion of the final layout at each corner, from the clock pin to the
register and SRAM clock pins, is:

=============  ===  ========  =========  ========  ===========  =================
Corner         RC   Min (ns)  Mean (ns)  Max (ns)  Driver (ns)  cfg_clk mean (ns)
=============  ===  ========  =========  ========  ===========  =================
ss_100C_1v60   max  1.980     3.131      3.447     0.139        2.859 (-0.272)
tt_025C_1v80   nom  1.077     1.723      1.887     0.083        1.560 (-0.163)
ff_n40C_1v95   min  0.715     1.148      1.255     0.059        1.033 (-0.115)
=============  ===  ========  =========  ========  ===========  =================

Min, Mean and Max are core_clk's, over 24,849 sinks, and each is the middle
of the early and late arrival. The minima are the registers of the gates and
pairs between the SRAM rows, which the tree reaches from its channel arms
about 1 ns before the mean, and the 16 SRAM clock pins see the clock about
0.4 ns before the registers on purpose. The last column
is cfg_clk's mean over its 101 registers, with its offset from core_clk's mean
in parentheses. The driver column is the delay of the ``sky130_fd_sc_hd__buf_4``
that the constraints put at the clock pin, up to the first cell of the tree.
It stands for your own last buffer, so it is not part of the block's
insertion; add your own driver's delay in its place. The figures are those
of release 1.2: ``make clock-report`` on the 10_eco stage of the build of
commit f88dc64, the layout that sign-off run signoff_7 judged, on the kit's
extraction that sign-off pairs with each corner. The release build of
commit 6c09f27, which sign-off run release_1.2 judged with the release bars,
gives the same figures, and its hand-off ``stpb_cluster.clocks.rpt`` holds
them. Release 1.1 (commit
37df5e6) had a mean of 3.041 ns, 3.461 ns at the latest register and a
driver of 0.173 ns at ss, and release 1.0 (commit b9b0ea2) 3.078, 3.473 and
0.127 ns.

Port budgets
------------

Each budget is the share of the cycle that is left outside the block. An
input may arrive up to its budget after the clock edge as seen at the block's
mean insertion, and an output must reach the outside register its budget
before the next such edge. The block is timed with a ``sky130_fd_sc_hd__buf_4``
driving every input, clocks included, and 10 fF on every output. Its least
input and output delays are 0 ns, so data you drive must hold until the mean
insertion, and data the block drives is held at least until then.

=========================  =====  =========  =======================  ===========
Ports                      Edge   Clock      Budget outside           Left inside
=========================  =====  =========  =======================  ===========
``sasN_*``                 west   core_clk   7.3 ns of 13.333 ns      5.6 ns
``sataN_*``                east   core_clk   4.7 ns of 13.333 ns      8.2 ns
``axi_*``                  south  cfg_clk    12.0 ns of 26.667 ns     14.3 ns
``scan_*``, ``test_mode``  south  the chain  2.667 ns of 13.333 ns,
                                  clock      10 ns of 50 ns in shift
``core_rst_n``             south  none       13.333 ns to its
                                             synchronizers, 10 ns of
                                             50 ns in shift
``cfg_rst_n``              south  none       26.667 ns to its
                                             synchronizer, 10 ns of
                                             50 ns in shift
=========================  =====  =========  =======================  ===========

The budgets hold for inputs and outputs alike. What is left inside is after
the 0.4 ns of setup uncertainty. ``scan_en`` and ``test_mode`` are timed
against core_clk, each scan port against its chain's clock.

In functional mode the reset pins are bounded by a path delay that ignores
clock latency, with their hold cut, because each is synchronized inside the
block. Repeat those bounds in the chip's constraints, since a Liberty model
cannot carry them.

Connection manager and link layers
----------------------------------

Present every connection of a port on ``sasN_open_req`` with the address of
the initiator at the other end, also a connection that you open toward an
initiator to deliver the frames shown on ``sasN_tx``, and do it before you
pass on any frame received on that connection. Hold ``sasN_tx_ready`` low
until that open is accepted. Note that the block may withdraw a frame on
``sasN_tx`` whose first dword you have not taken, when software releases its
context, so check that a frame is still shown once the connection is open.

Drive ``sasN_rx_err`` with the last dword of a frame received with a CRC or
link error. The SATA link layer must end a frame whose last dword carries
``sataN_tx_err`` with an invalid CRC, because most of a long write has
already gone to the drive when the error becomes known.

From each ``sataN_reset_req`` pulse until the drive's signature, the link
layer must take every frame on ``sataN_tx`` and drop it, and pass on no frame
from the drive that it received before the COMRESET. The block still
finishes a frame that it had started or shown at the pulse. Without these
rules an aborted command could reach the drive after the reset, and a stale
Register D2H FIS would be taken as the signature.

Resets
------

Both resets are low active, may assert at any time and may be released in
any order, because each domain has its own synchronizer. The rules are those
of *Interface of stpb_cluster*, sections Clocks and resets, Resets of one
domain and Drive reset.

==============  ================================  ======================================
Reset           Low for at least                  First access
==============  ================================  ======================================
``core_rst_n``  one core_clk period, which is     the fourth core_clk edge after release
                advice only: it asserts
                asynchronously, and its width is
                not timed
``cfg_rst_n``   three cfg_clk edges               the fifth cfg_clk edge after release
==============  ================================  ======================================

During a core reset, and until the third core_clk edge after it, the stream
``ready`` and ``valid`` outputs and ``sasN_open_ack`` are low. The AXI engine
takes the core reset through its own cfg_clk synchronizer, so the AXI ready
outputs fall and rise only at cfg_clk edges. They are low from the third
cfg_clk edge after ``core_rst_n`` falls until the third after it rises, and a
handshake before they fall is answered. Each port then pulses
``sataN_reset_req`` within 8 core cycles and keeps its SATA side closed until
the drive's signature FIS, so the link layer must act on that pulse. A register write whose effect falls inside a core
reset, or before the synchronizer releases the core, is lost. While the core
is in reset, and until the synchronizer releases it, every register reads 0.

The cfg synchronizer samples the pin on assertion as well as release. The AXI
engine enters reset at the third cfg_clk edge after ``cfg_rst_n`` falls, and
drops a transaction still in progress. From the third cfg_clk edge after
release it answers as an idle slave, so a request shown earlier is taken at
the fifth. Traffic goes on meanwhile with the
configuration in force. Signals between the domains are used only while both
are out of reset.

Power
-----

The block's supply pins are its met5 straps, listed in the strap table under
Pins. They run horizontally across the whole die, 1.6 um wide, VSS from
35.36 um and VDD from 48.96 um above the lower edge, each net at a pitch of
27.2 um, 75 straps each. Continue every one of them with the chip's met5
straps. The positions hold in R0 and MY. MX and R180 mirror them about the
die's middle, which moves them off this 27.2 um grid, so the chip's grid
must follow there.

The static IR drop limit is 2% on each rail, counted from the chip's supply
to the block's cells. The block's own share was 0.050% (0.90 mV on VDD,
0.89 mV on VSS) in sign-off run release_1.0, 0.050% (0.90 mV and 0.90 mV)
in run signoff_5 on release 1.1, and 0.050% (0.90 mV) in run release_1.2,
with the supply applied at every
met5 strap, as
sign-off does by default, and 6 mW for each SRAM (an estimate, as the SRAM
views are typical only). That leaves 1.95% (35.1 mV at 1.8 V) for the chip's
grid up to the block's straps.

Test
----

Every flop is a scan flop on one of 16 chains from ``scan_in[i]`` to
``scan_out[i]``. No chain mixes clocks.

======  ========  ============
Chains  Clock     Length
======  ========  ============
0-13    core_clk  1768 or 1769
14      cfg_clk   49
15      cfg_clk   50
======  ========  ============

The lengths are those of the final layout's chain list
(``build/pnr/scan_chains.txt``). To shift, hold ``test_mode`` and ``scan_en``
high and both resets high, and run ``core_clk`` and ``cfg_clk`` as one
20 MHz clock with the same rising edges. Drive ``scan_in`` away from the
rising edge, such as after the falling edge, and sample ``scan_out`` after
it. A pattern needs 1769 shift cycles (1806 in release 1.0). With ``scan_en`` low the next rising
edge captures. In test mode the reset synchronizers are bypassed, so the
tester drives both resets directly. ``scan_out`` is low while ``test_mode``
is low. In functional mode, tie ``test_mode`` and ``scan_en`` low.

Spare cells
-----------

The layout holds 73 groups of 24 spare cells (1,752 cells) for a later
metal-only fix, as the specification's Spare cells section describes. Every
input of a spare is tied by its group's own conb_1 (high for a pin on met1,
low for the rest) and every output is open, so they draw only leakage, and
none is on a scan chain or the clock tree. A fix reconnects them on mcon and
met1 to met4 only. The synthesized netlist of release 1.2 has 69,024 cells.
Its final layout holds 99,205 standard cells besides fill, decap and taps,
97,453 of them without the spares (release 1.1: 96,495), as
``scripts/layout_cells.py`` counts them in the final DEF that signoff_7
judged.

==========================  ======  ===============================================
Region                      Groups  Where
==========================  ======  ===============================================
Port 0                      16      north band, west to east
Port 1                      17      north band, west to east
Port 2                      16      south band, west to east
Port 3                      16      south band, west to east
Register block              6       both bands and the west strip, beside its
                                    registers
Counters                    2       west end of each band
==========================  ======  ===============================================

Each group holds 2 inv_2, 1 buf_4, 2 nand2_2, 2 nor2_2, 1 nand3_2, 1 a21oi_2,
1 o21ai_2, 1 a22oi_2, 1 mux2_2, 1 xor2_2, 2 dlygate4sd3_1, 2 diode_2,
1 clkinv_1, 1 clkinv_4, 2 sdfrtp_1, 2 sdfxtp_1 and 1 conb_1, so the layout
holds 146 of each kind counted twice and 73 of the others. Instance names are
``spare_<region>_<group>_<kind>_<copy>``. Every register in the bands lies
within 300 um of a group, and every SRAM write register between the SRAM
rows within 700 um.

Restricted cells
----------------

The block uses only the approved part of sky130_fd_sc_hd. The banned cells
are those with drive strength 12 or 16 (decap_12 and clkbuf_16 included),
mux4, the a2111 and o2111 families, every latch except the clock gates
dlclkp and sdlclkp, every delay cell except dlygate4sd3_1, and the cells of
sky130_ef_sc_hd.

``scripts/approved_cells.tcl`` derives the restricted views from an
installed kit. Run it as::

   PDK_ROOT=/path/to/pdk tclsh scripts/approved_cells.tcl OUTPUT_FOLDER

It reads the three corners' Liberty and the cell LEFs of
``$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd``, and writes ``approved.txt``,
``banned.txt`` with each cell's rules, ``dont_use.txt`` with glob patterns,
Liberty and LEF copies without the banned cells and ``summary.txt``. It
prints the count of each rule and the cells that each rule removed, and it
fails if the corners list different cells or a copy still holds a banned
cell. If the chip is held to the same list, give its flow these copies, not
the kit's views.

The hand-off's banned-cell check reads both delivered netlists and the final
DEF, fillers, taps, clock and hold buffers included, and keeps its result
with the views (``stpb_cluster.cells.log``). On the views of release 1.2,
written from the release build of commit 6c09f27 that sign-off run
release_1.2 judged, it found no banned cell among 1,142,619 cells in the
three files (release 1.1: 1,141,341; release 1.0: 1,164,808). The DEF holds
521,703 cells, the 1,752 spares among them in their families:

=========  =======  ===========  =======
Family     Cells    Family       Cells
=========  =======  ===========  =======
decap      323,984  clock gate   4,831
tap        57,433   clkbuf       3,017
fill       41,073   clkinv       2,876
logic      39,996   dlygate      464
flop       25,226   tie          150
inv        11,946   diode        247
buf        10,452   SRAM         8
=========  =======  ===========  =======

The clock tree itself holds no buffer: the clkbuf cells are data and hold
buffers of timing repair.

Timing models
-------------

Each corner's Liberty model was written in a session with that corner alone,
on the RC that sign-off pairs with it, and from constraints without
``set_driving_cell``, so that no arc counts the clock pin's driver. It holds
setup and hold arcs at every input and clock-to-output arcs at every output,
against the clock pins, and the insertion of each clock.

The hand-off compares each model with the block's own flat timing on the
same parasitics, at 22 ports (SAS west, SATA east and AXI south, inputs and
outputs): setup and hold at the inputs, and the latest and earliest
clock-to-output at the outputs. On the views of release 1.0 they agreed
within 3.4 ps at ss, 2.5 ps at tt and 2.2 ps at ff, on the release 1.1
views of run signoff_5's build within 5.3, 2.7 and 3.4 ps, and on the
release 1.2 views within 6.2, 3.5 and 2.9 ps, against a tolerance of 10 ps. Apply the same derates to
the model as to every other cell, 5% early and late, because the model's
clock-to-output arcs are written without them, while its setup and hold arcs
already hold them. The comparison does so.

The model leaves out the following:

* The SRAMs have a typical view only, derated by 10%, so every arc through an
  SRAM is an estimate at the slow and fast corners.
* Paths inside the block, which sign-off times flat.
* Shift mode. The model is of the functional mode with the test controls
  free, so the scan ports have arcs, but shift at the chip level is timed
  with the shift budgets above.
* The reset pins' path-delay bounds, which the chip's constraints must
  repeat.
* The port budgets' reference to the mean insertion. The arcs count from the
  clock pins, so the chip's tree must balance to the insertion given above.

Hand-off views
--------------

``make handoff`` builds the layout to its final stage and writes the views
under ``build/handoff``, each from the database that sign-off judges
(``HANDOFF_STAGE``, 10_eco by default). Each Liberty model and clock report
is written in a session of its own, with only its corner loaded.

============================================  ============================================
File                                          Content
============================================  ============================================
``stpb_cluster.gds``                          layout, merged from the final DEF
``stpb_cluster.lef``                          abstract, every layer in use blocked
``stpb_cluster.v``, ``stpb_cluster.pwr.v``    netlist without physical cells, and with
                                              them and the supplies
``stpb_cluster.{min,nom,max}.spef``           parasitics at each RC corner
``stpb_cluster.{func,shift}.sdc``             constraints of both modes as timed
``stpb_cluster_{corner}.lib``                 timing model of each corner
``stpb_cluster.clocks.rpt``                   clock insertion at each corner
``stpb_cluster.cells.log``                    banned-cell check with counts by family
``stpb_cluster.stamp``                        stage, commit, state of the tree and the
                                              checksum of every file above
============================================  ============================================

Release 1.2 (commit 6c09f27) has the same pins, outline, supply straps and
port budgets as releases 1.1 and 1.0, so it takes 1.1's place in the
floorplan unchanged; its timing models, clock insertion and power are new,
and ``core_rst_n`` now also reaches a two-flop synchronizer on cfg_clk,
under the same bound of one core_clk period. Its views were written from
stage 10_eco of the release build of commit 6c09f27, the build that sign-off
run release_1.2 judged with the release bars, from a clean tree, and the
view check passed on them (30 of 30) against that run's report. Every figure
of that run equals run signoff_7's on commit 6a9a71f, from whose build the
clock and spare figures above were first quoted.

The views of release 1.1 (commit 37df5e6) were written from stage 10_eco of
the release build of that commit, which sign-off run release_1.1 judged with
the release bars, from a clean tree, and the view check passed on them (30
of 30) against that run's report. That build's netlist and DEF equal, byte
for byte, those of run signoff_5's build (commit 4dc1b4e).

The views of release 1.0, quoted where these notes name it, were written
from stage 10_eco of the release build of commit b9b0ea2, the build that
sign-off run release_1.0 judged with the release bars, from a clean tree,
and the view check passed on them (30 of 30) against that run's report.
That build's netlist and DEF equal, byte for byte, those of the closing
build of commit 24b026a that sign-off run signoff_4 judged. Their parasitics
are the stage's own extraction with the kit's rules, which equals
sign-off's.

The view check reads the stamp and fails unless the views come from the
stage and commit that you expect, from a clean tree, with every file
unchanged since it was stamped. Give it the sign-off run's report, and it
also fails unless that run judged the same DEF and GDS::

   make handoff HANDOFF_COMMIT=COMMIT HANDOFF_SIGNOFF=OUT/report.json

Note that a GDS merged again from the same DEF has another checksum, as it
carries the time of writing. Write the views in the build that sign-off
judged, without building the GDS again. ``make test-handoff`` shows the
check failing on bad views, on views of another stage or commit, and on a
model with one arc changed.
