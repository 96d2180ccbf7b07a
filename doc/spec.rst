Specification of stpb_cluster
=============================

The cluster bridges four SAS STP connections to four SATA drives on
sky130hd, under the restricted cell list, at 75 MHz. Each of its four ports
emulates an STP target for one drive: it takes commands from up to
``NUM_CONTEXTS`` affiliated initiators, serializes them onto the drive's 32 NCQ
tags, and sends each of the drive's answers back to the initiator that owns
the tag. Data FIS payload passes through one 512x32 SRAM per direction and
port, so the block holds eight SRAMs. What is seen at the pins and registers
is in the interface document; this document describes how the block is built.

Structure
---------

The block is one hardened level, ``stpb_cluster``, placed and routed flat.

=====================  =========  =============================================================
Unit                   Instances  Function
=====================  =========  =============================================================
stpb_port              4          one port: the units below, ``u_port0`` to ``u_port3``
stpb_sas_rx            1 a port   input registers, connection handshake, FIS classification,
                                  Data FIS to the host-to-drive buffer, commands to the
                                  serializer
stpb_affil             1 a port   ``NUM_CONTEXTS`` initiator contexts (SAS address, state,
                                  queued and active counts), lookup on open, release
stpb_ncq               1 a port   8-entry command queue per context, round-robin arbiter, drive
                                  tag allocation, tag rewrite, non-queued commands, NCQ error
                                  recovery
stpb_tagmap            1 a port   32 entries of {valid, owner context, initiator tag}, DMA Setup
                                  translation, SDB split, tag release
stpb_sata_tx           1 a port   frame multiplexer toward the drive, output registers
stpb_sata_rx           1 a port   input registers, classification of the drive's frames
stpb_sas_tx            1 a port   frames toward the initiators in drive order, reject answers
stpb_log_answer        1 a port   answers to READ LOG EXT and READ LOG DMA EXT of the NCQ error
                                  log page, built from the five dwords kept from the last
                                  recovery, with a running checksum
stpb_write_phase       1 a port   the write data phase: pending and open phase, its owner and
                                  length, the hold on issue, the flush of host data
stpb_fis_buf           2 a port   SRAM FIFO with frame descriptors and skid registers,
                                  ``u_h2d_buf`` and ``u_d2h_buf``
stpb_sdb_queue         1 a port   per-context SActive vectors of the SDBs staged in the
                                  drive-to-host buffer
stpb_sram_512x32       8          wrapper of ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0
                                  writes and port 1 reads; instance ``u_sram``, macro ``u_macro``
stpb_regs              1          AXI4-Lite protocol engine on cfg_clk, register file on core_clk
stpb_counters          1          event counters of the four ports
stpb_clock_gate        many       wrapper of ``sky130_fd_sc_hd__sdlclkp``
stpb_reset_sync        2          two-flop reset synchronizer, bypassed in test mode
=====================  =========  =============================================================

Pipeline and latency
--------------------

Every stream moves one dword per core cycle. Each side registers its inputs
and its ``ready`` output, and a two-entry skid buffer sits wherever
back-pressure crosses a register. A payload dword crosses the block in six
cycles when nothing stalls:

====  ======================================  ==========
Step  Register                                Cycle
====  ======================================  ==========
1     input register at the stream pins       1
2     write register at the SRAM pins         2
3     SRAM write                              3
4     SRAM read (address registered)          4
5     capture register at the read data pins  5
6     output register at the stream pins      6
====  ======================================  ==========

Two more stages may be added on the wires between the edges, so the limit
is 8 cycles. The SRAM's read data is valid only after the falling edge that
follows the read's rising edge, which leaves half a cycle for the path from
``dout1`` to the capture register. Nothing else may sit on that path. A FIFO
never reads the address written in the same cycle.

Every frame cuts through each buffer: a Data FIS longer than the buffer
streams through it. The frame descriptor queue beside each SRAM holds each
frame's routing (type, owner context) and its end, so the reader knows the
owner before the first dword and marks ``eof`` without a flag in the SRAM.
The port routes a drive frame from its dword 0, or from its dword 1 for a DMA
Setup, and never holds a frame until its last dword: a 7-dword frame held so
would delay the Data FIS behind it by 6 cycles, past the 8-cycle limit, for as
long as frames follow back to back. Effects that depend on the whole frame (tag
completion, command completion, recovery) are taken at the last dword, and
not taken for a frame that the drive's link flags as received with an error.

Tag translation
^^^^^^^^^^^^^^^

The drive tag of a DMA Setup FIS and the SActive field of an SDB are in dword
1, so the port cannot translate until dword 1 arrives. Dword 1 is registered
beside the tag map, and the next cycle holds the table read, the owner check
and the merge of the initiator's tag. Dword 0 enters the buffer at once, but
the buffer does not read the frame out until the lookup has given it an owner,
so the owner's address travels with dword 0. A hold register in front of the
buffer would cost every later frame a cycle, and leave no room for the two
wire stages that the latency budget allows. The tag map is a register table
because that read must fit in one cycle; its read multiplexers are built from
mux2 and AOI trees, because mux4 is not approved. Tag compares and the one-hot
tag decode are duplicated where their fan-out would pass about 16.
Dword 0 of an SDB is copied into each per-initiator piece.

The DMA Setup lookup is made once, in the cycle after dword 1 is accepted,
and its result travels with the frame. It needs no stall and no bypass beyond
``ready`` and the mask of tags that an SDB split still has to free (see
below). The protocol models fixed these cycle relations:

* A DMA Setup that follows an SDB finds every tag that the SDB completes
  unallocated, even while the SDB's split waits or runs, because the lookup
  masks the hit masks of every completion that waits or runs.
* A command takes a drive tag only from the edge after the one at which an
  SDB's split frees it, because the allocator reads the registered free
  vector. The issue's write would still win over a free of the same entry.
* Each active count is updated once a cycle, as count + issued - freed, and
  the end of recovery or a drive reset clears it instead.
* An SDB frees its tags in the table at its split's last context edge, and
  lowers the counts and clears the held initiator tags at ``split_done``, one
  cycle later, exactly once.
* No command is issued at an edge at which all tags are freed (end of
  recovery, drive reset).
* The tag map entry is written at the issue edge, before the command's first
  dword leaves on ``sataN_tx``.

SDB split
^^^^^^^^^

Every SDB that enters the drive-to-host buffer, and every error or abort
answer that the serializer writes there, asks the tag map for a split: one
32-bit vector a context, holding the initiator tags of the drive tags that it
names and that context owns, and the count of tags it frees. One engine forms
the vectors one context at a time, so the tag map holds a single 32 by 32
tag-to-initiator-tag decode. Release 1.0 formed all contexts in one cycle with
a decode for each, which cost about 1,200 cells a context and port.

At most one request enters at an edge, in buffer order: a drive SDB's at the
edge after its last dword is accepted (the edge at which that dword leaves the
input register, whatever the frame's length), and an answer's at its
acknowledge, which never meets a drive frame's write. A request enters a
queue of ``SDB_QUEUE_DEPTH`` (four) in the tag map, and its hit mask is fixed
there from the table as it stands before that edge: the named tags that are
allocated and that no completion waiting or running in the queue will free. A
drive SDB that is malformed asks for an empty split. A completion's named bit
outside the hit mask is flagged as an unallocated tag, which sets
ERR_STATUS.UNALLOCATED_TAG and starts a drive reset as before. Answers free
nothing and flag nothing.

The engine takes the oldest request and spends one cycle on each context that
owns a hit-mask tag, in ascending order, and one cycle on a request whose hit
mask is empty. In each of these cycles it reads the owner and initiator tag
of the hit-mask tags from the table itself. These fields cannot change while
the tags stay allocated, because the allocator writes only free entries, and
a completion's tags stay allocated until the engine's last cycle on it, at
whose edge they are freed. The vectors, counts, flags and the answer's mark
reach the serializer and the SDB queue one cycle later, as ``split_done``.

An SDB whose tags belong to one context therefore ends two cycles after its
request, as in release 1.0, so a stream of frames with such SDBs among them
still moves one dword a cycle. One that completes tags of k contexts ends
k + 1 cycles after its request when the engine is idle, k - 1 cycles later
than in release 1.0, and the sender may wait that long at it. The sender needs
two cycles for each piece, so the engine never limits the rate of the
drive-to-host stream, at any value of ``NUM_CONTEXTS``. The sender waits in buffer order at an SDB frame
until its SDB queue entry has been written. Requests that wait or run count
against the SDB queue's room, as the split in flight did before, so
``sataN_rx_ready`` still falls only when the SDB queue has no room, and the
request queue never holds more than ``SDB_QUEUE_DEPTH``.

The sender therefore sets the rate of a stream of SDBs from the drive. An SDB
has two dwords, so the stream carries one in two cycles. For SDBs that reach
an idle port back to back while ``sasN_tx`` is always ready, with k the number
of contexts whose tags each SDB completes, the port takes them at these
rates:

=  =============  ===================
k  Cycles an SDB  SDBs in 1000 cycles
=  =============  ===================
1  2              500
2  4              250
3  6              167
=  =============  ===================

SDBs of one context leave as fast as they arrive, and ``sataN_rx_ready``
stays high. SDBs with tags of three contexts fill the request queue and the
SDB queue, so ``sataN_rx_ready`` falls after the fourth of them (8 dwords in
8 cycles), before the fifth begins. From then on the port takes one such SDB
each time the sender has sent the three pieces of an earlier one, on average
one every 6 cycles. Three contexts hold at most 24 commands, so a drive can
send at most eight such SDBs in a row. The rates are therefore measured on
``sasN_tx`` over 120 SDBs in runs of 8, 12 and 24 (k = 3, 2 and 1), each run
after every initiator has queued 8 commands. The SDB burst unit bench
(``make bench-sdb-burst``) measures these figures and fails if they differ
from this section.

The serializer marks its error answer and its abort answer with a two-bit
mark, and the tag map returns the mark with their ``split_done``. Recovery
and drive resets end, and all tags are freed, at the abort's ``split_done``,
as they did two cycles after the abort in release 1.0. At that edge every
request that waits, runs or enters loses its hit mask, and the vector that
the engine forms in that cycle is dropped, so that no later split can free or
name a tag that a new command takes. Such a request entered after the abort,
whose hit mask held every allocated tag that no completion was to free, so
its tags have already been answered.

Command queues
^^^^^^^^^^^^^^

Each context queue holds 8 commands of 112 bits: features and command from
dword 0, and dwords 1 to 3. Dword 0's fixed bytes are regenerated and dword 4
is sent as zero. The contexts' queues dominate the area: each context adds
896 flip-flops of queue to a port, and in release 1.0 a whole context added
about 14,500 cells to the block, some 4,900 of them in the SDB split that
release 1.1 forms one context at a time. ``NUM_CONTEXTS`` is 3, the supported
value whose synthesized size comes nearest the planned 39,000 cells (see the
run records).

Clocks and resets
-----------------

cfg_clk is core_clk divided by two outside the block. Both enter on the south
edge with rising edges aligned, so the paths between them are timed as
synchronous. cfg_clk clocks only the AXI4-Lite protocol engine in
``stpb_regs``. Every register, counter and status bit, and all per-port state,
is on core_clk.

The core domain derives the cfg phase (``cfg_phase``) by sampling a register
that toggles on every cfg_clk edge. A write from the AXI engine becomes a
single core-cycle strobe in the core cycle that ends on a cfg edge. Read data
and the interrupt are held stable across that edge. So no event is lost or
applied twice, whichever core edge it falls on.

Each domain has its own reset synchronizer. The core one asserts
asynchronously and releases through two flops. The cfg one samples cfg_rst_n
through two flops on assertion as well as release, and resets the AXI engine
synchronously, so that the write strobe, address and data that the core
samples change only at cfg_clk edges. The AXI engine also takes core_rst_n
through two cfg_clk flops of its own, so its ``ready`` outputs fall and rise
only at cfg_clk edges. During a core reset, the stream ``ready`` and ``valid``
outputs are low, the AXI ``ready`` outputs are low from the third cfg_clk edge,
and after it each port requests a drive reset and keeps its SATA side closed
until the drive's signature FIS. During a cfg reset, the AXI ``ready`` outputs
are low and traffic continues with the configuration in force. Signals between
the domains are used only while both are out of reset. In test mode the
synchronizers are bypassed so that the tester controls the resets.

Clock gating
^^^^^^^^^^^^

Every register bank with an enable of 8 bits or more is gated by an
``sdlclkp`` whose SCE input is ``scan_en``, so that every flop shifts in shift
mode. In the layout each gate drives at most 9 flops with no buffer after it.

Clock tree
^^^^^^^^^^

The core_clk insertion limit of 3.5 ns is judged at ss_100C_1v60, at the
latest register or SRAM clock pin. Insertion is measured from the core_clk
pin, as the middle of the early and late arrival. The driving cell that the
constraints place at the pin stands for the chip's own buffer, so its slew is
kept, while its delay (about 0.13 ns) belongs to the chip's tree and is
reported beside the figure, as a clock-tree-path arc of a timing model would
give it.

Only clkbuf_8, clkinv_8 and smaller are approved. At ss a clkinv_8 takes
about 0.12 ns plus 1.2 ns/pF at the slews that a tree has, and a clkbuf_8
about twice as long, so the tree is built from clkinv_8 and the clock gate is
its only stage that does not invert. Every sink sits at an even inversion
depth, and every sink of a kind in the bands sits at the same depth:

* A spine inverter at the pin drives a wire up through the south band and
  the centre gap to the channel between the SRAM rows.
* Two channel arms run west and east along the channel to the west and east
  gaps, and a gap arm runs from there up and down each gap to the middle of
  each band.
* Each band is cut into a west and an east half at the pin. Each half's
  sinks are cut by count into an outer and an inner quarter, and a band arm
  at the gap feeds the middle of each quarter.
* Four levels halve each quarter's sinks by count, across the longer side
  of their spread, down to 128 groups of about 40 sinks. A node stands at
  the centroid of the sinks it serves.
* Each group has a tip inverter for every four leaf inverters of up to 13
  sinks within 250 um of half perimeter, usually one. The sinks of a leaf
  are clock gates and the pairs below, and each SRAM clock pin has a leaf of
  its own beside it.
* Gates and pairs that lie more than 200 um beyond their band, between the
  SRAM rows, are left out of the bands' H-trees. Each channel arm reaches
  those of its side through four inverters that walk from the arm to their
  centroid, and then tips and leaves as in the bands. In a band's H-tree
  such a sink hung a tip 440 um from its node, and its registers were the
  latest of the layout. Reached from the channel arm, they see the clock
  about 1 ns before the mean, which their paths' slack allows.
* A clock gate (sdlclkp_4) drives at most 9 registers and an estimated
  23 fF, with no buffer after it. At tt its output slew reaches the 150 ps
  bar near 47 fF, and at ss gates filled to 40 fF, 30 fF or 27 fF took 0.42
  to 0.50 ns, which put the latest register of trial layouts of the
  repaired RTL over the 3.5 ns cap.
* Registers without a gate are clocked, in groups cut by the same rule,
  through a pair of inverters (clkinv_1 then clkinv_4) whose delay matches a
  gate's, so that a port register without an enable is not a gate delay
  early. The SRAM clock pins have no gate, so they see the clock about
  0.4 ns before the registers, which gives the SRAM read half-cycle that time.

The estimated load of a group is its pins' capacitance plus 0.2 fF/um of
wire over its half perimeter, lengthened by 0.6 + 0.4 sqrt(n/3) for n pins
above three. Groups are formed greedily: each starts from the pin farthest
from the centre of those left and takes the pin nearest its own centre while
both bounds hold. Release 1.1 halved each gate's registers until a group held
9 within 80 um, which left 4.7 registers a gate and copy on average (4,646
gates and 620 pairs). The gates' own power then was a third of the clock
network's, and the leaves that fed their clock pins another third. The
greedy cut fills each gate up to its load instead.

The budget below is derived from the ss Liberty tables, with the slew carried
from stage to stage, and from the flow's layer RC (met3 0.215 fF/um, met4
0.148 fF/um, 0.157 ohm/um). Horizontal runs are priced on met3. It is
printed by ``scripts/clock_budget.py`` for a rising edge at the pin:

====================  ===========  ======  =====  ========  =========  =========  ==========  ======
Stage                 Cell         Wire    Layer  Load      Delay      Slew       Arrival     Output
                                   (um)           (fF)      (ns)       (ns)       (ns)        edge
====================  ===========  ======  =====  ========  =========  =========  ==========  ======
spine                 clkinv_8       1026  met4        193      0.363      0.354       0.363  fall  
channel arm           clkinv_8        773  met3        207      0.449      0.365       0.812  rise  
gap arm               clkinv_8        739  met4        150      0.397      0.295       1.209  fall  
band arm              clkinv_8        440  met3        115      0.300      0.219       1.509  rise  
quarter               clkinv_8        400  met3        127      0.296      0.241       1.805  fall  
eighth                clkinv_8        285  met4         83      0.237      0.165       2.042  rise  
sixteenth             clkinv_8        200  met3         84      0.212      0.167       2.254  fall  
group pair            clkinv_8        140  met4         61      0.176      0.124       2.430  rise  
tip                   clkinv_8        200  met2        109      0.241      0.208       2.672  fall  
leaf                  clkinv_8        300  met2         93      0.250      0.175       2.921  rise  
clock gate            sdlclkp_4       150  met1         47      0.487      0.248       3.409  rise  
stand-in, first       clkinv_1         10  met1         12      0.243      0.194       3.164  fall  
stand-in, second      clkinv_4        150  met1         47      0.217      0.160       3.381  rise  
====================  ===========  ======  =====  ========  =========  =========  ==========  ======

That is about 3.41 ns at the latest register, so each stage must be measured
against it. A spine of two inverters, as first planned, took 0.48 ns where one
takes 0.36 ns, and the stage it saves pays for the fourth level of halving,
which keeps the groups small enough for one tip each. The clock stage writes
the stages of the latest register's and the earliest port register's clock
paths with their delays and slews, and ``make clock-report`` does the same on
the extracted layout.

Sink counts differ by a factor of about three between the gaps' columns,
because the registers crowd around the tag maps and the SRAM ports. The tree
therefore cuts by count rather than by area below the band arms, so that every
branch of one depth drives a similar load. After the tree is built, a leaf
whose registers see the clock more than 0.15 ns before the mean of all
registers is made one size smaller (clkinv_4, then clkinv_2) while its output
slew at ss stays under 0.3 ns, which delays its own registers. A tip or leaf
whose latest register lies more than 0.3 ns after the mean shares its loads
with a twin of its size on the same net. Where a spare group has no leaf with
room for an ECO register (fewer than 13 sinks, counted through the pairs)
within 250 um, the nearest full leaf shares its loads with a twin in the
same way.

Every node has a load budget: a band arm drives its quarter's root and at
most one twin, an H-tree node two halves and at most one twin, a tip at most
four leaves and a leaf at most 13 sinks. A twin that would take its driver
over budget splits the driver first, one level up at most, and no twin is
hung on the trunk above the band arms. The clock stage stops with an error
when any node drives more than its budget. In release 1.1 the twins of two
rounds hung on one sixteenth-level node, which then drove six tips with
0.47 ns of slew at ss, and the port registers below it came 0.2 ns late.
Splitting full drivers in turn up to the band arms loaded whole quarters
instead, and in a trial layout the latest register came 0.09 ns later.

The cfg_clk tree has an inverter at its pin, leaf inverters over its gates
and pairs, and pairs of clkinv_2 at the pin that delay it to about 0.25 ns
before core_clk's mean insertion on the placed layout. The placement estimate
prices core_clk's long arms slower than their extraction, so after routing
the two means lie within about 0.1 ns.

Scan
----

Every flop is a scan flop. Sixteen chains are stitched by location after the
first global placement. Chains never mix clocks, because no lockup latch is
approved, so the cfg_clk flops form their own chains, and chains are balanced
within each clock to 5%. No chain ends on a synchronizer's first stage. In
shift mode the constraints give the test ports their own delays against each
chain's clock. In functional mode ``scan_out`` is held low by ``test_mode``.

Restricted library
------------------

A script derives the approved list from the installed sky130_fd_sc_hd at build
time. It removes every cell whose name ends in _12 or _16 (decap_12 and
clkbuf_16 included), mux4, a2111 and o2111, every latch except dlclkp and
sdlclkp, and every delay cell except dlygate4sd3_1. Synthesis, repair, clock
tree, hold fixing and fill read that list. A check of the final netlist and
DEF shows that no banned cell remains.

The SRAM Liberty sets a 0.04 ns transition limit on its address, mask and
select pins at the slow corner that no approved cell meets. The flow reads a
run-time copy of that Liberty without the limit, and the constraints set their
own limit on those pins. The run-time copy of the SRAM LEF adds antenna gate
area to the inputs, as the kit's LEF has none. The SRAMs have a typical
Liberty view only, so their timing carries a 10% derate, and every figure
that rests on it is an estimate.

Timing budgets
--------------

The slow corner (ss_100C_1v60) sets the setup margin and the fast corner
(ff_n40C_1v95) the hold margin. Every path carries 0.4 ns of setup
uncertainty and 0.05 ns of hold uncertainty, and a derate of 5% early and
late on cells and nets. The SRAMs have only a typical view, so their own
delays carry 10% instead, and every figure that rests on that view is an
estimate.

=============  ==========================  =======================================
Interface      Budget outside the block    Left inside the block at 13.333 ns
=============  ==========================  =======================================
SAS streams    7.3 ns in and out           5.6 ns after uncertainty
SATA streams   4.7 ns in and out           8.2 ns after uncertainty
AXI4-Lite      12 ns of 26.667 ns          14.3 ns after uncertainty
=============  ==========================  =======================================

The budgets count from the mean clock arrival at the block's registers, so
the port registers stand near their edge and the clock tree keeps their
arrivals close to the mean. The SAS inputs leave the least, so each SAS input
goes straight into a register and each SAS output comes straight from one.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as tall. Its starting
utilization is 46%, counted as the standard-cell area of the synthesized
netlist plus the eight SRAMs, over the core area. The core keeps a margin m
of eight rows on every side, so that the pins' wires can turn into the core.
With the aspect ratio a and the target core area A, the die height H follows
from (aH - 2m)(H - 2m) = A:

.. code-block:: text

   H = (m (a + 1) + sqrt(m^2 (a - 1)^2 + a A)) / a

The core height is then rounded to whole rows (2.72 um) and the core width
to whole sites (0.46 um).

The RTL is frozen, and the outline with it, at the RTL of commit 5b944a7
(three contexts a port). For its synthesized netlist:

===============================  ==================================
Quantity                         Value
===============================  ==================================
Standard cells                   835,162 um2
SRAMs, 8 x 683.1 x 416.54 um     2,276,308 um2
Target core area at 46%          6,764,065 um2
Margin, core to die              21.62 um (x) and 21.76 um (y)
Core                             3302.34 x 2048.16 um, 6,763,721 um2
Die                              3345.58 x 2091.68 um, 6,997,883 um2
Aspect ratio of the die          1.599
Starting utilization             46.00%
===============================  ==================================

The floorplan stage still derives the outline from the netlist it reads and
reports it, but places every later netlist in this frozen core. The
floorplan and outline checks hold the die and the core to these figures and
judge the 46% target with the standard cells of the freeze. A later RTL
change needs a reason from a report, a review or a failing test.

The fixes of the plan's second review (see the design review) changed the
RTL after the freeze. They add log answers, the clean-up SDB, the release
discard, the stream error flags and the synchronous cfg reset, and about
43,000 um2 of standard cells (75,707 cells in all). In the frozen outline the
starting utilization of that netlist is 46.63%.

Release 1.1 freezes the RTL again, at commit cb707d2, with the SDB split of
the section above: 68,317 standard cells at synthesis (825,363 um2), 7,390
fewer than release 1.0. It is placed in the same frozen outline, pins, SRAM
places and power grid, at a starting utilization of 45.86% (``make
check-outline``). As before, a later RTL change needs a reason from a report,
a review or a failing test.

Release 1.2 repairs faults that tests at the pins found in the 1.1 RTL
(non-queued commands, the AXI readies at a core reset, a close at an open
decision, the NCQ error recovery's log phase and the owner record). Its RTL
has 69,024 standard cells at synthesis (831,369 um2) and stays in the same
outline, pins, SRAM places and power grid.

The SRAMs form a double row across the middle of the die, four to a row:

.. code-block:: text

   north band: ports 0 and 1 (SAS side west, tag maps mid, SATA side east)
   row N:  [p0 d2h] [p1 d2h] | gap | [p1 h2d] [p0 h2d]   read data pins face north
   central channel: write registers, din0 and wmask0 pins of both rows
   row S:  [p3 d2h] [p2 d2h] | gap | [p2 h2d] [p3 h2d]   read data pins face south
   south band: ports 2 and 3, registers and counters at the centre, test and clocks

Each SRAM sits near the side that reads it: the drive-to-host buffers, read
by the SAS side, in the west half, and the host-to-drive buffers in the east
half. Read data has half a cycle and write data a whole one, so ``dout1``
faces the logic bands and ``din0`` and ``wmask0`` face the channel. The
orientations are R0, MX, MY and R180 only, so that the SRAMs' met4 supply
stripes stay vertical under the met5 straps. The sizes follow from the SRAMs
and the wiring that must pass them:

=================================  ==============================================
Quantity                           Value and reason
=================================  ==============================================
Row width                          4 x 683.1 + 60 + 120 + 60 = 2972.4 um, leaving
                                   a strip of about 165 um at each side of the core
Gaps between columns               60 um, and 120 um at the centre for the clock
                                   trunk and the north-south register and test wires
Channel                            80.26 um, with each row's top edge 0.8 um above a
                                   multiple of 6.9 um
Bands                              about 563 um south and 569 um north of the rows
Halo                               10 um around each SRAM
Density at the gap mouths          at most 30% for 100 um into the band, and 50% in
                                   the channel, because some 300 wires turn into a
                                   gap at about 3 horizontal tracks per um
=================================  ==============================================

The west pins (about 824) of ports 0 and 1 lie beside the north band and
those of ports 2 and 3 beside the south band, in port order from north to
south, on met3. The east pins (about 304) follow the same order. The south
pins (145) are on met2 around the centre gap, with core_clk in the middle.

Spare cells
-----------

The layout holds groups of spare cells, so that a functional fix after
tape-out can be made by a metal-only change. Each group holds what a fix of a
few gates and a register field needs, and its own tie cell:

===========  =============  =====  ===============================================
Kind         Cell           Count  Use in an ECO
===========  =============  =====  ===============================================
inv          inv_2          2      inversions, a new enable
buf          buf_4          1      a long new wire, or a tap on a loaded net
nand2        nand2_2        2      decode of a condition
nor2         nor2_2         2      decode of a condition
nand3        nand3_2        1      three-input decode
a21oi        a21oi_2        1      AND-OR, such as a set term of a next state
o21ai        o21ai_2        1      OR-AND, such as a clear term of a next state
a22oi        a22oi_2        1      two-way select, or a term of a read mux
mux2         mux2_2         1      hold or load of a register bit
xor2         xor2_2         1      compare or toggle
delay        dlygate4sd3_1  2      hold fix on a new short path
diode        diode_2        2      antenna fix on a new long wire
clockin      clkinv_1       1      first inverter of a clock pair for the new flops
clockout     clkinv_4       1      second inverter of that pair
sdfrtp       sdfrtp_1       2      register bit with the asynchronous reset, as in
                                   the ports and the register block
sdfxtp       sdfxtp_1       2      register bit without a reset, as in the data
                                   paths
tie          conb_1         1      the group's tie cell
===========  =============  =====  ===============================================

The flops are the scan masters that every register of the layout uses, so a
spare flop can join a chain later by the same kind of change. A group holds
24 cells.

Count and places
^^^^^^^^^^^^^^^^

The groups are counted from the logic of release 1.1: 2% of its 68,317
cells at synthesis, in groups of 24, gives 57 groups. The repaired RTL of
release 1.2 (69,024 cells) keeps that count. They are shared among the regions of the
data flow by their register count. The register block takes at least six,
because every change that software can see adds a field there, and the
counters at least two:

==============================  ==================  =========
Region                          Groups by count     Registers
==============================  ==================  =========
Port 0 to port 3, each          14                  5,984
Register block and cfg reset    6                   402
Counters                        2                   512
==============================  ==================  =========

Each region's groups are split between the south and north bands by the
region's registers in each band, and each band's registers are cut by count
into compact sets, with a group at the centre of each set. A port's groups
therefore stand among its own logic, between its pins and its SRAMs, where
its registers and their fan-in lie. Groups cut by count stand in the dense
clusters, so more groups are then added, one at a time, at the band register
that lies farthest from every group, until every register in the bands lies
within 300 um of a group (at most 20 are added). Added groups aim at 270 um,
so that the moves of later stages keep the bound: a capture register of a
drive-to-host buffer moved 19 um outward after the groups were placed. The
layout after release 1.2's repairs has 64 groups by count and 14 added, 78
in all, with 1,872 cells (2.7% of its 69,117 synthesized cells).
No group stands between the SRAM rows, nor within 15 um of an SRAM. A
group whose centre would fall there moves to the nearer band or to the strip
beside the rows.

The largest distances from a register's centre to the centre of the nearest
group's cells, measured as x plus y, are these, and the floorplan check holds
every placed and routed layout to them:

=====================================  ==========
Register                               Bound
=====================================  ==========
In a band or a side strip              300 um
Between the SRAM rows                  700 um
=====================================  ==========

The registers between the SRAM rows are the SRAM write registers in the
channel. Their nearest group is in a band, beyond an SRAM, about 470 um away
at the least, and a wire to them runs through a gap, so it is longer than
that bound.

Construction
^^^^^^^^^^^^

The flow creates the groups after the scan chains are stitched and placed
again, so that the placed database that the floorplan check reads holds them.
Every input of a spare, the clock, reset, scan enable and scan data pins of
the flops and the diodes' pins included, is tied to the group's own tie cell.
An input whose pin lies on met1 (B of xor2_2 and RESET_B of sdfrtp_1) is tied
to HI and every other input to LO, so that no two pins of one cell on one tie
net stand close enough for the router's access via to break the 0.19 um mcon
spacing. Every output is left open. The cells and their tie
nets are marked dont_touch, so that repair, resizing and hold fixing leave
them alone, and no spare is in a scan chain. A spare flop's clock pin is not
on the clock tree: unused clock pins would cost clock power and leaf load for
nothing. The flow's checks accept an unclocked register only where it is a
spare flop, known by its name and by a clock pin on its own group's tie net.

Names give the region, the group and the kind:
``spare_<region>_<group>_<kind>_<copy>``, such as ``spare_port2_07_mux2_0``,
with the tie cell ``spare_port2_07_tie`` and its nets
``spare_port2_07_tie_lo`` and ``spare_port2_07_tie_hi``. ``get_cells spare_port2_*`` finds one port's
spares and ``get_cells spare_*_sdfrtp_*`` one kind.

Metal-only changes
^^^^^^^^^^^^^^^^^^

In sky130, the base layers (nwell, diff, tap, poly, the implants, licon1 and
li1) and every shape that a cell draws stay as they are. A metal-only change
may add or remove routing on mcon, met1, via, met2, via2, met3, via3 and met4.
Via4 and met5 carry only the power grid and stay too.

Most of the cells' pins are on li1. A few are on met1, such as RESET_B of
sdfrtp_1 and CLK of sdlclkp_4. Signal routing starts on met1 and reaches an
li1 pin by an mcon via whose li1 landing lies on the pin, so a tie is made of
mcon and metal alone. To use a spare input, the ECO takes its pin off the tie
net, removes the tie net's wiring and routes it again, and routes the new
signal to the pin. That changes mcon and metal only, whatever the shape of the
tie net's tree. The floorplan check on the routed layout holds every tie net
to routing without li1 wires and to a via or wire on each of its pins.

What an ECO draws
^^^^^^^^^^^^^^^^^

The next planned fix adds a register bit in each port with its next-state
logic. For one port that is a flop (sdfrtp_1 where the port's registers have
the reset), a mux2 for hold and load, up to two NAND or NOR gates for the
load condition and an inverter, from the nearest group in the port's region.

A new flop takes its clock from the group's own pair, clockin then clockout,
whose input goes on the nearest leaf inverter that drives fewer than 13
sinks. That gives it the depth and delay of a register behind a pair. The
floorplan check on the routed layout holds such a leaf within 300 um of
every group. It
never takes a clock gate's output, which another bank's enable stops. Its
reset pin goes to the port's reset net and its scan pins stay tied unless
the chain is stitched again, which changes the chain's length and the shift
patterns. A new path from a neighbouring register can be short, so each group
holds two delay cells for hold at ff, and two diodes for a long new wire into
a small gate, since a metal-only change cannot add diffusion. A wire across a
band, or from a port to the register block, takes buffers from the groups
along its way. A tap on an existing net adds load to its driver, which a
metal-only change cannot resize, so a tap on a net with little setup slack
goes through the group's buf_4 placed at the tap.

Power
-----

The rails are on met1 (0.48 um). Straps run on met4 (1.6 um wide, 27.14 um
pitch, vertical) and met5 (1.6 um wide, 27.2 um pitch, horizontal), and the
met5 straps run out to the die edge as the block's supply pins, where the
chip's straps continue them. The SRAMs' own met4 supply stripes join the met5
straps above them through a macro grid. Signals use met1 to met4 only. Static
IR drop must stay within 2% on each rail at the typical corner with 6 mW per
SRAM; the drop of the chip's grid adds to it.
