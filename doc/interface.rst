Interface of stpb_cluster
=========================

The cluster bridges four SAS STP connections to four SATA drives. Each port
emulates an STP target for one drive. This document gives everything that is
seen at the pins and registers, so that you can verify the block from it
alone. Bit and byte numbering is little-endian: byte 0 of a dword is bits 7:0.

Clocks and resets
-----------------

============== =========  ==============================================================
Port           Direction  Description
============== =========  ==============================================================
core_clk       in         Core clock, 75 MHz (13.333 ns). Every register of the block
                          except the AXI4-Lite protocol engine.
cfg_clk        in         Register bus clock, core_clk divided by two outside the block,
                          rising edges aligned with core_clk rising edges.
core_rst_n     in         Core reset, low active. Asserts asynchronously, released
                          through a two-flop synchronizer on core_clk.
cfg_rst_n      in         Register bus reset, low active. Sampled on cfg_clk by a
                          two-flop synchronizer, on assertion as well as release,
                          so it must stay low for at least three cfg_clk edges.
test_mode      in         0 in functional mode. 1 bypasses both reset synchronizers and
                          enables the scan outputs.
scan_en        in         Scan shift enable. 0 in functional mode.
scan_in[15:0]  in         Scan chain inputs. Unused in functional mode.
scan_out[15:0] out        Scan chain outputs. Held low while test_mode is 0.
============== =========  ==============================================================

Streams
-------

Every stream carries one dword per core cycle. A dword is transferred at a
rising core_clk edge when ``valid`` and ``ready`` are both high. ``sof`` marks
the first dword of a frame and ``eof`` its last; a one-dword frame has both.
``sof``, ``eof`` and the data are meaningful only while ``valid`` is high.
``valid`` may fall inside a frame. Once the block raises ``valid`` it holds the
dword and its flags until the transfer, with one exception: a frame on
``sasN_tx`` whose context is released before its first dword is taken is
withdrawn (see Connections and affiliations). Every ``ready`` output of the block is
driven directly by a register.

In the tables, ``N`` is the port number, 0 to 3.

SAS side, toward the expander's connection manager (west edge):

==================== =========  ========================================================
Port                 Direction  Description
==================== =========  ========================================================
sasN_rx_data[31:0]   in         Frames from the initiator of the open connection.
sasN_rx_sof          in         First dword.
sasN_rx_eof          in         Last dword.
sasN_rx_err          in         With ``sasN_rx_eof``: the frame was received with an error
                                (CRC or a link error).
sasN_rx_valid        in         Dword present.
sasN_rx_ready        out        Dword accepted.
sasN_open_req        in         Connection request, for every connection of the port,
                                whichever side opened it. Held high with the address until
                                the cycle after ``sasN_open_ack``.
sasN_open_addr[63:0] in         SAS address of the initiator at the other end of the
                                connection.
sasN_open_ack        out        One cycle: the request is answered.
sasN_open_accept     out        With ``sasN_open_ack``: 1 accepted, 0 rejected.
sasN_close           in         One cycle: the open connection is closed and its
                                initiator's affiliation is cleared.
sasN_tx_data[31:0]   out        Frames toward the initiators.
sasN_tx_addr[63:0]   out        SAS address of the frame's initiator, valid with every
                                dword of the frame.
sasN_tx_sof          out        First dword.
sasN_tx_eof          out        Last dword.
sasN_tx_err          out        With ``sasN_tx_eof``: the drive's link layer flagged this
                                frame as received with an error.
sasN_tx_valid        out        Dword present.
sasN_tx_ready        in         Dword taken. The connection manager holds it low until
                                the connection to ``sasN_tx_addr`` is open.
==================== =========  ========================================================

SATA side, toward the drive's link layer (east edge):

==================== =========  ========================================================
Port                 Direction  Description
==================== =========  ========================================================
sataN_tx_data[31:0]  out        Frames toward the drive.
sataN_tx_sof         out        First dword.
sataN_tx_eof         out        Last dword.
sataN_tx_err         out        With ``sataN_tx_eof``: the link layer must end this frame
                                with an invalid CRC, so that the drive sees a bad frame.
sataN_tx_valid       out        Dword present.
sataN_tx_ready       in         Dword taken.
sataN_rx_data[31:0]  in         Frames from the drive.
sataN_rx_sof         in         First dword.
sataN_rx_eof         in         Last dword.
sataN_rx_err         in         With ``sataN_rx_eof``: the frame was received with an
                                error (CRC, disparity or a link error).
sataN_rx_valid       in         Dword present.
sataN_rx_ready       out        Dword accepted.
sataN_reset_req      out        One cycle: the link layer must reset the drive (COMRESET).
                                From then until the drive's signature, it must take and
                                drop every frame on ``sataN_tx``, and pass on no frame
                                that it received from the drive before the COMRESET.
==================== =========  ========================================================

AXI4-Lite slave (south edge, on cfg_clk):

================ =========  ==============================================================
Port             Direction  Description
================ =========  ==============================================================
axi_awaddr[11:0] in         Write address (byte address, bits 1:0 ignored).
axi_awvalid      in
axi_awready      out
axi_wdata[31:0]  in
axi_wstrb[3:0]   in         Byte strobes. A byte whose strobe is 0 is not written,
                            counters aside.
axi_wvalid       in
axi_wready       out
axi_bresp[1:0]   out        Always OKAY (00).
axi_bvalid       out
axi_bready       in
axi_araddr[11:0] in         Read address.
axi_arvalid      in
axi_arready      out
axi_rdata[31:0]  out
axi_rresp[1:0]   out        Always OKAY (00).
axi_rvalid       out
axi_rready       in
axi_irq          out        Interrupt, high level. Changes only at cfg_clk rising edges.
================ =========  ==============================================================

The slave takes one write and one read at a time. It accepts a write only when
address and data are both valid, raising ``axi_awready`` and ``axi_wready``
together for one cfg_clk cycle. The write takes effect at the core_clk edge at
which ``axi_bvalid`` rises, so the write has taken effect once you see
``axi_bvalid`` high. A read returns the register's value as it was at some core
edge between the address handshake and the rising edge of ``axi_rvalid``.
Unmapped addresses read as zero and ignore writes.

Frame formats
-------------

The block recognizes frame information structures (FIS) by the type in byte 0
of their first dword. The fields it reads or writes are listed below; all other
fields pass unchanged.

=====================  ====  =======  ==================================================
FIS                    Type  Dwords   Fields used by the block
=====================  ====  =======  ==================================================
Register H2D           27h   5        dword 0: bit 15 C (1 for a command), bits 23:16
                                      command, bits 31:24 features; dword 3 bits 7:3 the
                                      NCQ tag of READ and WRITE FPDMA QUEUED
Register D2H           34h   5        dword 0: bits 23:16 status (bit 16 ERR)
Set Device Bits (SDB)  A1h   2        dword 0: bits 23:16 status (bit 16 ERR), bits
                                      31:24 error; dword 1: SActive, one bit a drive tag
DMA Setup              41h   7        dword 1 bits 4:0: the drive tag (DMA Buffer
                                      Identifier Low)
DMA Activate           39h   1
PIO Setup              5Fh   5        dword 0 bit 13: D, 1 for data toward the host;
                                      dword 3 bits 31:24 ending status (bit 31 BSY,
                                      bit 27 DRQ)
Data                   46h   1 + n    payload from dword 1 on; any length
=====================  ====  =======  ==================================================

Connections and affiliations
----------------------------

Each port has ``NUM_CONTEXTS`` initiator contexts (3 in this build; 3 to 6 are
supported). A context is FREE, AFFILIATED with one initiator's SAS address, or
RELEASING. The connection manager presents every connection of the port with
``sasN_open_req`` and the address of the initiator at the other end, whether
the initiator opened it or the connection manager opened it toward the
initiator to deliver frames from ``sasN_tx``. It does so before it passes on
any frame received on that connection, and it holds ``sasN_tx_ready`` low
until the connection to ``sasN_tx_addr`` has been presented and accepted.
The receive stream carries no source address, so this is how the block
learns which initiator sends the frames that follow.

The block answers at the edge at which ``sasN_open_ack`` rises, at most 8
cycles after it first sees the request, and decides in this order:

1. If the port is disabled (CTRL.ENABLE is 0), the request is rejected,
   unless it is for the address on ``sasN_tx_addr`` while ``sasN_tx_valid`` is
   high and an AFFILIATED context holds that address. The block always
   accepts the initiator that it is sending to.
2. If an AFFILIATED context holds the requested address, the connection is
   accepted on that context.
3. Otherwise the lowest-numbered FREE context is affiliated with the address and
   the connection is accepted on it.
4. Otherwise the request is rejected.

Every reject sets ERR_STATUS.OPEN_REJECTED. An accepted connection stays open
until ``sasN_close``, a release of its context, or the answer to the port's
next open request, whether accepted or not. A close while that request waits
closes the connection that was open before it. Frames
on ``sasN_rx`` belong to the initiator of the open connection. A frame that
arrives with no open connection is dropped and sets ERR_STATUS.NO_CONNECTION,
and of the other bits only HOST_FRAME_ERROR if it is flagged.
An initiator that sends a frame on a connection that the connection manager
opened toward it is therefore credited like one that opened the connection
itself.

``sasN_close`` and a write of 1 to bit c of RELEASE both release a context
(the close releases the context of the open connection, and does nothing while
no connection is open). A release closes the connection if it is open on that
context, and discards the context's queued commands, which never reach the
drive and get no answer. It also discards every frame for the context in the
drive-to-host buffer, its SDB pieces included, and its reject and log answers
still waiting. A frame for the context already shown on ``sasN_tx`` whose first
dword has not been taken is withdrawn: ``sasN_tx_valid`` falls without a
transfer at most 2 core cycles after the release edge. A frame whose first
dword was taken before that is finished as usual.

The context becomes FREE at once if none of its commands is active at the
drive and no frame for it is left in the drive-to-host buffer, and RELEASING
otherwise. A RELEASING context is never matched by an open request and never
affiliated again until its last active command completes, is aborted, or the
drive is reset, and its last frame has left the buffer; it then becomes FREE.
Answers for a RELEASING context's commands are consumed and dropped, so no
initiator receives another initiator's data or status. A release counts as the
answer to the commands it discards.

A release is also how software clears a context whose initiator has left the
fabric. The connection to that initiator can no longer open, so its frames
would hold ``sasN_tx`` and every other initiator of the port behind them; the
release withdraws them and the port carries the others' frames again. If the
released context owns the pending or open write data phase (see Host-to-drive data), the
drive waits for data that will never come, so a drive reset starts.

When a release and an open decision fall on the same core edge, the release is
applied first: the open then cannot match the released context and cannot
allocate it in that cycle. The block applies a close one cycle after the edge
at which it samples ``sasN_close``. A close sampled at the edge at which
``sasN_open_ack`` rises belongs to the connection that was open before the
decision: it releases that connection's context, and does nothing if the
decision accepted the request on that same context.

Commands
--------

A Register H2D FIS with C = 1 from the initiator of the open connection is a
command. READ FPDMA QUEUED (60h) and WRITE FPDMA QUEUED (61h) are queued
commands, carrying the initiator's tag in dword 3 bits 7:3. Every other command
is non-queued. A Register H2D FIS with C = 0, a Register H2D FIS that is not
exactly 5 dwords, and any frame type other than 27h and 46h are dropped and set
ERR_STATUS.UNSUPPORTED_H2D.

A frame that ends with ``sasN_rx_err`` high sets ERR_STATUS.HOST_FRAME_ERROR,
together with any other bit that applies to it. A command so flagged is
dropped: it is not queued, not answered and not checked. A Data FIS so
flagged is handled as in Host-to-drive data.

Each context holds at most 8 commands: those queued in the bridge plus those
active at the drive. The bridge advertises this depth to the initiators (see
IDENTIFY DEVICE below). When a command's last dword is received, it is checked
in this order:

1. A command beyond the depth (8 already held) is rejected with
   ERR_STATUS.QUEUE_FULL.
2. A queued command whose initiator tag is already held by the same context
   is rejected with ERR_STATUS.DUPLICATE_TAG.
3. Otherwise it is queued at the tail of its context's queue.

A rejected command is answered at once with a Register D2H FIS to the
initiator of the open connection, and never holds ``sasN_rx_ready`` low:

=====  ======================================================================
Dword  Value
=====  ======================================================================
0      error 04h (ABRT), status 41h (DRDY, ERR), flags 40h (I), type 34h:
       ``32'h0441_4034``
1, 2   0
3      the command's dword 3 bits 7:3 (its tag), other bits 0
4      0
=====  ======================================================================

Reject answers wait in a queue of 4 per port and are sent between frames on
``sasN_tx``. Their order against the drive's frames is free. When that queue
is full, the answer is dropped and ERR_STATUS.REJECT_LOST is set. The same
queue carries the answer to a non-queued command aborted by a drive reset.
That answer ends the command, so it follows every frame of the command. When
it is queued, no answer of the queue is sent until the frames that the
drive-to-host buffer then holds, including one still arriving, have left it.

READ LOG EXT (2Fh) and READ LOG DMA EXT (47h) for the NCQ command error log
(log page 10h, dword 1 bits 7:0) are answered by the port itself, from the
page that its last NCQ error recovery read (see NCQ error recovery). Such a
command is not queued, not checked against the depth and never sent to the
drive. Each context keeps one log answer waiting; a second request before it
is sent gets no answer of its own. Log answers go out on ``sasN_tx`` between
frames, like reject answers, and their order against the drive's frames is
free. A log answer is dropped if its context is released first.

==============  ===========================================================
Command         Answer frames
==============  ===========================================================
2Fh             PIO Setup FIS ``32'h0058_605F``, ``0``, ``0``,
                ``32'h5000_0001``, ``32'h0000_0200`` (status 58h, I and D
                set, ending status 50h, 512 bytes), then the log's Data FIS
47h             the log's Data FIS, then Register D2H FIS ``32'h0050_4034``,
                ``0``, ``0``, ``0``, ``0``
==============  ===========================================================

The log's Data FIS has 129 dwords: ``32'h0000_0046`` and 128 payload dwords.
Each dword carries the kept page and the record of the failed tag's owner as
they stand when it is placed on ``sasN_tx``.

=================  ==========================================================
Payload dword      Value
=================  ==========================================================
0, bits 7:0        for the context that owned the failed tag in the last
                   recovery, 000b and that initiator's tag (NQ = 0); for every
                   other context, 80h (NQ = 1)
0, bits 31:8       as kept from the drive's page
1 to 4             as kept from the drive's page (bytes 4 to 19)
5 to 126           0
127                bits 31:24 the checksum, so that the 512 bytes as sent sum to
                   zero modulo 256; bits 23:0 zero
=================  ==========================================================

The port keeps payload dwords 0 to 4 of the page; they are zero after a core
reset. The record of the failed tag's owner is cleared by the next recovery,
by a release of that context, by a drive reset and by a core reset. A
recovery during which a drive reset starts leaves no record, even if its
error SDB has already been sent. The drive's vendor-specific bytes are not
kept.

Issue to the drive
------------------

The serializer takes one command at a time from the head of a context queue
and sends it to the drive as a Register H2D FIS:

=====  ======================================================================
Dword  Value
=====  ======================================================================
0      features and command as received, byte 1 = 80h (C = 1), type 27h
1, 2   as received
3      as received, except bits 7:3 of a queued command: the drive tag
4      0 (the auxiliary field is not carried)
=====  ======================================================================

A queued command gets the lowest-numbered free drive tag (0 to 31). Its tag
map entry records the owning context and the initiator's tag.

A command is issued when the serializer takes it from its queue. That can be
many cycles before ``sataN_tx`` sends it, for example behind a Data FIS. A
release discards only the commands that are not yet issued.

Contexts are served round-robin: the search starts at the context after the
one served last. A context's head command is eligible when the drive is ready
(its signature has been received since the last drive reset), no NCQ error
recovery is running, and no command is in flight, and:

* a queued command also needs a free drive tag, no active non-queued command,
  and no non-queued command at the head of any context queue;
* a non-queued command also needs no queued command active at the drive.

So from the moment a non-queued command reaches the head of any queue, no
further queued command is issued, and it is issued once the active queued
commands have completed.

A command is in flight from its issue until the drive's first answer to it: a
Register D2H FIS for a queued command; for a non-queued command, its
completion. A queued command is active from its issue until its tag completes
in an SDB, it is aborted, or the drive is reset. A non-queued command is active
from its issue until its completion: a Register D2H FIS, or the end of the Data
FIS that follows a PIO Setup FIS with D = 1 whose ending status has BSY and DRQ
clear (the last block).

Answers from the drive
----------------------

Every frame from the drive passes through the port's drive-to-host buffer, and
``sasN_tx`` sends the forwarded frames strictly in the drive's order. Each goes
to the initiator that owns it, with that initiator's address on
``sasN_tx_addr``. A frame whose owner context is not AFFILIATED when the frame
reaches the head of the buffer is discarded.

=================  ===========================================================
Frame              Handling
=================  ===========================================================
Register D2H       While a signature is awaited, it is the drive's signature:
                   the drive becomes ready and the frame is consumed. With ERR
                   = 1 while queued commands are active (the one in flight
                   included), it is an NCQ error: the frame is consumed and
                   recovery starts. Otherwise, while a command is in flight,
                   it goes to that command's owner and completes the in-flight
                   state (and the non-queued command). Otherwise it is dropped
                   with ERR_STATUS.UNEXPECTED_D2H.
SDB                Each set SActive bit completes its drive tag: the tag is
                   freed and the owner's active count falls. The frame is
                   split into one SDB per owning context, in ascending context
                   order: dword 0 copied, dword 1 holding that initiator's
                   tags. A bit for an unallocated tag is dropped, sets
                   ERR_STATUS.UNALLOCATED_TAG and starts a drive reset after
                   the rest of the frame is handled. With ERR = 1, recovery
                   starts after the completions. An SDB with no SActive bit
                   and ERR = 0 is consumed.
DMA Setup          The tag in dword 1 bits 4:0 is looked up. If allocated,
                   those bits are replaced by the initiator's tag and the
                   frame goes to the owner, who also becomes the data owner.
                   If not, the frame is dropped, ERR_STATUS.UNALLOCATED_TAG is
                   set and a drive reset starts.
Data               Goes to the data owner: the owner of the active non-queued
                   command if there is one, else the owner of the last DMA
                   Setup translated since the last NCQ error recovery or
                   drive reset, which end every transfer. With no data owner
                   no transfer is open, and the frame is dropped with
                   ERR_STATUS.UNEXPECTED_D2H.
DMA Activate       Goes to the data owner, as Data. For the active non-queued
                   command it also asks for one Data FIS (see Host-to-drive
                   data).
PIO Setup          Goes to the owner of the active non-queued command. With
                   D = 1 the next Data FIS is a block of that command's data.
                   With D = 0 the PIO Setup asks for one Data FIS (see
                   Host-to-drive data). With no active non-queued command,
                   dropped with ERR_STATUS.UNEXPECTED_D2H.
Other types        Dropped with ERR_STATUS.UNEXPECTED_D2H.
=================  ===========================================================

Frames pass through the buffer as they arrive, so the port decides where a
frame goes from its dword 0, or for a DMA Setup from its dword 1, and never
waits for its last dword. A frame that ends with ``sataN_rx_err`` high sets
ERR_STATUS.DRIVE_FRAME_ERROR, also while a signature is awaited. If it is
forwarded, its last dword carries ``sasN_tx_err``, and the initiator must
discard it. Its effects that are
taken at the last dword are not taken: an SDB completes no tag and is not
split or forwarded, a Register D2H FIS neither completes a command nor
starts recovery, nor counts as the signature, a DMA Setup leaves the data
owner as it was (and one for an unallocated tag is dropped without starting a
drive reset), and a Data FIS does not end a PIO data phase. The drive's link
layer has the frame sent again.

A frame from the drive whose length differs from its type's (Data FIS
aside) sets ERR_STATUS.UNEXPECTED_D2H, and its effects at the last dword are
not taken. It is forwarded as it would be otherwise, except an SDB, which is
not split and so reaches no initiator.

``sataN_rx_ready`` falls only when the drive-to-host buffer has no room in
its SRAM, its frame descriptor queue (8 frames) or its SDB queue. At least 480
dwords of frames (a DMA Setup and its Data FIS included) can be staged while
the owner's connection is not yet open.

IDENTIFY DEVICE
^^^^^^^^^^^^^^^

While the active non-queued command is IDENTIFY DEVICE (ECh), the Data FIS
from the drive is changed on its way to the initiator, to advertise a queue
depth of 8. Payload dword 37 (frame dword 38) bits 20:16, word 75 bits 4:0,
are set to 7. If payload dword 127 (frame dword 128) bits 23:16 hold the
checksum signature A5h, its bits 31:24, the checksum, are decreased by the
change in byte 150 (new value minus old, modulo 256), so that the data still
sums to zero.

NCQ error recovery
^^^^^^^^^^^^^^^^^^

When the drive reports an NCQ error, the port sets ERR_STATUS.NCQ_ERROR and:

1. stops issuing commands, and sends nothing else on ``sataN_tx`` after the
   frame in progress. A command that starts on ``sataN_tx`` within 8 core
   cycles after the last dword of the frame that reports the error counts as
   the frame in progress; the drive aborts it with the rest of its queue;
2. sends READ LOG EXT for log page 10h: dwords ``32'h002F_8027``,
   ``32'h0000_0010``, ``0``, ``32'h0000_0001``, ``0``;
3. consumes the drive's PIO Setup FIS once the last dword of READ LOG EXT
   has been sent, then the Data FIS that follows it, and keeps payload dwords
   0 to 4 of that page for the log answers (see Commands). The first payload
   dword holds the failed tag in bits 4:0, NQ in bit 7 and the error in bits
   31:24. A PIO Setup flagged with ``sataN_rx_err`` is taken, and its copy is
   consumed until the page starts. A flagged page is not taken, because the
   link layer has it sent again. Its copy must be offered on ``sataN_rx``
   within 16 core cycles after the cycle in which the flagged page's last
   dword was transferred, ahead of any other frame, and a flagged copy is
   handled in the same way. If another frame comes first or no copy comes in
   time, the page counts as NQ = 1 with the bytes of the flagged page,
   because the drive may not send it again;
4. consumes the drive's clean-up SDB. Having sent the log, the drive aborts its
   queue and sends an SDB with ERR = 0 and SActive ``32'hFFFF_FFFF``. During
   recovery every SDB with ERR = 0 is taken as this one: it completes no tag,
   is not split or forwarded, and its SActive bits are not checked against
   the tag map, so it neither sets UNALLOCATED_TAG nor starts a drive reset.
   It may arrive before or after the log's Data FIS;
5. once both the log's Data FIS and the clean-up SDB have arrived, sends to
   the owner of the failed tag (if NQ = 0 and the tag is allocated) an SDB
   ``{error, 41h, 40h, A1h}`` with that initiator tag's bit. Every context
   that owns an allocated tag (the failed one included) then loses the
   commands waiting in its queue: they never reach the drive. A command
   that completes its arrival at the edge of that discard, or later, is kept. In ascending
   order, each such context that has other allocated tags or lost queued
   commands gets an SDB ``32'h0441_40A1`` holding those initiator tags.
   Answers for RELEASING contexts are not sent;
6. frees all 32 tags, sets every active count to zero, and resumes issuing.

Under the ATA rules an initiator that sees ERR regards every command it has
outstanding as aborted, the ones still waiting in the bridge included, and
reads log page 10h to find the failed one. Step 5 therefore discards those
waiting commands instead of issuing them, and the port answers the log read
itself with the initiator's own tag. A non-queued command discarded in step 5
gets no answer, since an initiator must not send one while its queued
commands are outstanding. Contexts that receive no SDB with ERR keep their
queues.

A drive reset that starts before the error SDB of step 5 has entered the
drive-to-host buffer replaces the recovery's answers with its own abort SDBs.
A reset that starts later lets them go out and sends no abort SDBs of its own.
A failed tag whose context is RELEASING at the end of the recovery leaves no
record of its owner. An SDB with ERR = 1 and a bit for an unallocated tag
starts a recovery, and the drive reset that the bit starts then ends it,
possibly after the recovery's READ LOG EXT has gone out.

Frames from the drive during recovery other than those of steps 3 and 4 are
dropped with ERR_STATUS.UNEXPECTED_D2H. These include a PIO Setup before the
last dword of READ LOG EXT has been sent, a second PIO Setup, a Data FIS
before the PIO Setup, and a Data FIS after the page that is not the copy of a
flagged page.

Drive reset
^^^^^^^^^^^

A drive reset starts at the end of a core reset, on a write of 1 to
CTRL.DRIVE_RESET, and on an unallocated tag. The port then raises
``sataN_reset_req`` for one cycle, sends abort SDBs as in step 5 of recovery
(with no failed tag, and with the same discard of waiting commands), answers an active non-queued
command through the reject answer queue with a Register D2H FIS of
``32'h0441_4034`` and four zero dwords,
frees all tags, clears the active counts, the in-flight state, the write data
phase and any recovery, drops the Data FIS in the host-to-drive buffer that
have not started on ``sataN_tx``, and waits for the drive's signature. A
write DMA Setup that arrived before the reset opens no data phase when it is
sent later. A frame already started on ``sataN_tx`` is finished; after it,
nothing is sent to the drive until the signature arrives. Frames from the
drive other than a Register D2H FIS are consumed while the
signature is awaited. After a core reset, ``sataN_reset_req`` pulses within 8
core cycles of the release of core_rst_n.

Host-to-drive data
------------------

The drive takes host data only in a write data phase, and it takes no
command until that data has arrived. A DMA Setup with D = 0 (dword 0 bit 13)
opens one for a queued write. For the active non-queued command, a DMA
Activate (DMA data-out) or a PIO Setup with D = 0 (PIO data-out) opens one for
a single Data FIS, and the command completes at the drive's Register D2H. The
port therefore keeps one write data phase:

* A write DMA Setup from the drive records a pending phase for its owner,
  with a length of dword 5 (the DMA transfer count, in bytes) rounded up to
  whole dwords. A DMA Activate or a PIO Setup with D = 0 for the active
  non-queued command records a pending phase of length zero for that
  command's owner. The latest one that arrived is the one pending, because
  the drive has one data phase at a time.
* The phase opens when that frame is sent on ``sasN_tx`` to its owner.
* While the phase is open, a Data FIS from the owner's open connection passes
  through the host-to-drive buffer to ``sataN_tx``, in arrival order, and its
  payload dwords count against the length. The phase closes at the end of the
  Data FIS in which the length is reached, so a phase of length zero takes
  exactly one Data FIS.
* A Data FIS that ends with ``sasN_rx_err`` high is handled the same way, and
  its last dword on ``sataN_tx`` carries ``sataN_tx_err``. Most of a long frame
  has gone to the drive before its end arrives, so the drive's link layer
  must end it with an invalid CRC, and the drive fails the command. Every
  other frame on ``sataN_tx`` ends with ``sataN_tx_err`` low.
* Any other Data FIS on ``sasN_rx`` is dropped and sets
  ERR_STATUS.UNSUPPORTED_H2D.
* From the arrival of a write DMA Setup until its phase closes, no command is
  sent to the drive.
* NCQ error recovery and a drive reset close the phase, drop the pending
  one, and drop the Data FIS in the host-to-drive buffer that have not started
  on ``sataN_tx``. A frame that would record a pending phase for a context that is not
  AFFILIATED is dropped and starts a drive reset.

Frames are not interleaved on ``sataN_tx``: between frames the next one is
chosen in this order: the recovery command, a Data FIS whose first dword is
buffered, a command from the serializer.

Throughput and latency
----------------------

Each port moves one dword per core cycle in each direction, with back-to-back
frames, while the sinks are ready. When nothing stalls, a Data FIS dword
leaves the block at most 8 core cycles after it was accepted.

A Set Device Bits FIS has two dwords, so a drive that sends SDBs back to back
sends one every two cycles. Each SDB leaves on ``sasN_tx`` as one frame for
every context that owns one of its tags, so the port takes SDBs more slowly
when their tags belong to several contexts. With ``sasN_tx`` always ready:

* SDBs whose tags all belong to one context are taken every 2 cycles (500 in
  1000 cycles), and ``sataN_rx_ready`` stays high.
* SDBs with tags of two contexts are taken on average every 4 cycles (250 in
  1000 cycles).
* SDBs with tags of three contexts are taken on average every 6 cycles (167
  in 1000 cycles). If they reach an idle port, ``sataN_rx_ready`` falls after
  the fourth, before the first dword of the fifth.

``make bench-sdb-burst`` measures these figures in the port unit bench for
SDB bursts.

Resets of one domain
--------------------

=========================  =================================================================
Reset                      Effect
=========================  =================================================================
core_rst_n alone           All port state, the configuration, status and counters return to
                           their reset values. While it is active and until the third core_clk
                           edge after its release, every stream ``ready`` and ``valid``
                           output and ``sasN_open_ack`` are low. The stream readies rise at
                           that edge, so the first transfer is at the fourth. A register
                           write whose effect falls in the reset or before the synchronizer
                           releases the core is lost. While the core is in reset, and until
                           the synchronizer releases it, every register reads 0. The AXI
                           engine takes core_rst_n through two cfg_clk flops, so
                           ``awready``, ``wready`` and ``arready`` change only at cfg_clk
                           edges. They are low from the third cfg_clk edge after core_rst_n
                           falls until the third cfg_clk edge after it rises. A handshake
                           before they fall completes with its response.
cfg_rst_n alone            The AXI protocol engine is reset synchronously. It enters reset at
                           the third cfg_clk edge after cfg_rst_n falls: from that edge the
                           AXI ready and valid outputs and ``axi_irq`` are low, and a
                           transaction still in progress is dropped. A write handshaken
                           before that edge takes effect, and its response is dropped if it
                           would come at or after that edge. The synchronizer releases the
                           engine at the second cfg_clk edge after cfg_rst_n rises, and the
                           engine samples the core's reset once more at the third. From that
                           edge it answers as an idle slave does, so a request shown earlier
                           is taken at the fifth. At power-up the
                           engine's outputs are unknown until it enters reset. Traffic
                           continues with the configuration in force, which lives on
                           core_clk.
=========================  =================================================================

Signals between the two domains are used only while both are out of reset. An
access in the first cycle after a reset ends is accepted once the synchronizers
have released the logic behind it.

The cfg reset has no asynchronous path into the engine. An AXI write crossing
to the register file is held in cfg_clk flops (strobe, address and data) that
the core samples; if the reset cleared them between cfg_clk edges, a core edge
could capture some of them cleared and the others not, and store a value that
nobody wrote. Every signal from the engine into the core domain therefore
changes only at a timed cfg_clk edge.

Registers
---------

Byte addresses on the AXI4-Lite bus. RO is read only, RW read and write, W1C
write 1 to clear, WO write only (reads zero). Reset values are those after
core_rst_n.

Global registers:

=======  ==========  ====  ===========  ================================================
Address  Name        Type  Reset        Fields
=======  ==========  ====  ===========  ================================================
000h     ID          RO    5354_5042h   "STPB"
004h     CONFIG      RO                 3:0 NUM_CONTEXTS, 7:4 ports (4), 15:8 queue
                                        depth per context (8)
008h     IRQ_STATUS  RO    0            bit N: port N has a set ERR_STATUS bit whose
                                        ERR_ENABLE bit is set. ``axi_irq`` is the OR of
                                        these bits, at the latest two core cycles after
                                        the status changes.
00Ch     SCRATCH     RW    0            31:0 free for software
=======  ==========  ====  ===========  ================================================

Port registers, at 100h + 100h * N:

===========  =========== ====  =====  ==================================================
Offset       Name        Type  Reset  Fields
===========  =========== ====  =====  ==================================================
00h          CTRL        RW    1      0 ENABLE: open requests are accepted; 1
                                      DRIVE_RESET (write 1 to start a drive reset,
                                      reads 0)
04h          STATUS      RO           0 DRIVE_READY, 1 RECOVERY, 2 NONQUEUED_ACTIVE, 3
                                      CONNECTION_OPEN, 6:4 connection's context (while
                                      CONNECTION_OPEN is 0, the last connection's, and
                                      of no meaning after a reject), 13:8 free drive
                                      tags (0 to 32)
08h          ERR_STATUS  W1C   0      see below
0Ch          ERR_ENABLE  RW    0      one bit for each ERR_STATUS bit
10h          RELEASE     WO           bit c: release context c
20h          H2D_FRAMES  RW    0      frames received on ``sasN_rx`` (eof accepted)
24h          D2H_FRAMES  RW    0      frames sent on ``sasN_tx``
28h          COMMANDS    RW    0      Register H2D FIS sent on ``sataN_tx``
2Ch          ERRORS      RW    0      core cycles with at least one error event
40h + 10h*c  CTX_ADDR_LO RO    0      context c's SAS address, bits 31:0
44h + 10h*c  CTX_ADDR_HI RO    0      bits 63:32
48h + 10h*c  CTX_STATE   RO    0      1:0 state (0 FREE, 1 AFFILIATED, 2 RELEASING),
                                      7:4 queued commands, 11:8 active commands
===========  =========== ====  =====  ==================================================

The counters are 32 bits and wrap. Any write to a counter clears it, whatever
its byte strobes. An event
in the same cycle as the write is counted, so the counter then reads 1.

ERR_STATUS bits. Each is set by a one-cycle event in the core domain:

===  ==================  ===========================================================
Bit  Name                Event
===  ==================  ===========================================================
0    NO_CONNECTION       frame on ``sasN_rx`` with no open connection
1    UNSUPPORTED_H2D     unsupported frame on ``sasN_rx``
2    QUEUE_FULL          command rejected, context depth reached
3    DUPLICATE_TAG       command rejected, initiator tag already held
4    REJECT_LOST         reject answer dropped, answer queue full
5    UNALLOCATED_TAG     DMA Setup or SDB bit for an unallocated drive tag
6    NCQ_ERROR           NCQ error reported by the drive
7    DRIVE_FRAME_ERROR   frame from the drive flagged with ``sataN_rx_err``
8    UNEXPECTED_D2H      frame from the drive that the port's state does not expect
9    OPEN_REJECTED       open request rejected
10   HOST_FRAME_ERROR    frame on ``sasN_rx`` ended with ``sasN_rx_err``
===  ==================  ===========================================================

When an event and a write of 1 meet on one bit in the same core cycle, the
event wins and the bit stays set. No event is lost or counted twice, whatever
its phase against cfg_clk.

Where requests meet
-------------------

================================================  ===========================================
Requests                                          Outcome
================================================  ===========================================
AXI write and core event on one status bit        the event wins, the bit stays set
AXI write and event on one counter                the counter reads 1
Release (close or register) and open, one edge    the release first; see Connections
``sasN_close`` at the edge of ``sasN_open_ack``   applies to the connection open before the
                                                  decision, or to none if the decision
                                                  accepts on that connection's context
Two releases of one context                       the second does nothing
SDB completion and a new command on its tag       the tag is freed at the SDB; the command
                                                  may take it at the same edge or later
Close and a frame on ``sasN_rx`` in one cycle     the dword belongs to the closing connection
Release and its context's frame on ``sasN_tx``    withdrawn unless its first dword is taken
                                                  first; a started frame is finished
Open for ``sasN_tx_addr``, port disabled          accepted on the AFFILIATED context that
                                                  holds the address
Context turning FREE at an open decision          not allocated by that decision
Write clearing CTRL.ENABLE at an open decision    not yet seen by that decision
Owner release as its write data phase closes      free: the drive may be reset
Clean-up SDB and the log's Data FIS               either order; recovery ends after both
Drive-to-host buffer full                         ``sataN_rx_ready`` low until room
Host-to-drive buffer full                         ``sasN_rx_ready`` low until room
Buffer empty                                      ``valid`` low at the output
Reject answer queue full                          answer dropped, REJECT_LOST
================================================  ===========================================
