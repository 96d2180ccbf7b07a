Integration notes
=================

These notes are for you if you place ``stpb_cluster`` in the expander. The
pins and registers are specified in the interface document, and the structure
in the specification.

Placement and pins
------------------

The block is a rectangle 1.6 times as wide (west to east) as tall. The SAS
streams of ports 0 to 3 face west, in port order from north to south, on met3.
The SATA streams face east in the same order, on met3. The AXI4-Lite slave,
the interrupt, the test ports, the clocks and the resets are on the south
edge, on met2, with ``core_clk`` at the centre. Place the block so that the
west edge faces the connection manager and the east edge the SATA link layers,
because the port budgets assume that.

============  ==========================  =======================================
Interface     Budget at the block's pins  Clock
============  ==========================  =======================================
SAS streams   7.3 ns in and out           core_clk
SATA streams  4.7 ns in and out           core_clk
AXI4-Lite     12 ns in and out            cfg_clk
============  ==========================  =======================================

The budgets count from the mean clock arrival at the block's registers, so
the chip's clock tree must deliver core_clk and cfg_clk to the block's clock
pins with the latency that the block's timing views give.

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

Clocks and resets
-----------------

Drive ``cfg_clk`` from ``core_clk`` divided by two, with rising edges aligned
at the block's pins: the paths between the two clocks are timed as
synchronous. Both resets are low active and may assert at any time; release
them in any order, since each has its own synchronizer inside the block.
Hold ``cfg_rst_n`` low for at least three cfg_clk edges, because its
synchronizer samples the pin on assertion as well as release. After
a core reset the block asks each drive for a COMRESET on ``sataN_reset_req``,
so the link layer must act on that pulse.

Power
-----

The block's supply pins are its met5 straps, which the chip's met5 straps
continue. Signals use met1 to met4 only. The static drop limit of 2% per rail
is the block's share; the chip's grid adds its own drop on top.

Test
----

The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 14 and 15
are on cfg_clk and the others on core_clk, so shift both clocks at 20 MHz
with ``test_mode`` and ``scan_en`` high. ``scan_out`` is low while
``test_mode`` is low. In test mode the reset synchronizers are bypassed, and
the tester drives both resets directly.

Hand-off views
--------------

``make handoff`` builds the GDS, an abstract LEF, the routed netlist with and
without supplies, SPEF at min, nom and max RC, the SDC of both modes and one
Liberty timing model per corner under ``build/handoff``. Each timing model is
written in a session of its own, with only its corner loaded.
