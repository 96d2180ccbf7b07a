Protocol models
===============

The NCQ tag protocol of a port is checked with two Murphi models before the
tag map and the serializer are written. The message model follows whole
frames between two initiators, the port and a drive. The pipeline model
follows the tag map registers cycle by cycle. Both run under Rumur, and every
rule that they decided is stated below as a rule for the specification.

You run them from the top of the repository:

.. code-block:: sh

   make -f model/model.mk model                  # rules in force, must pass
   make -f model/model.mk model MODEL_OLD=DR5    # one old rule, must fail
   make -f model/model.mk model-faults           # every old rule, each must fail

The target installs nothing. It stops with an error when ``rumur`` is missing
(Debian package ``rumur``), generates each verifier under ``build/model/``,
compiles it with ``cc -O2 -mcx16``, runs it for at most 300 s, and prints
the states explored and the verdict. A time-out, a missing
state count or any error fails the target. Each old rule is a constant
``OLD_<name>`` in the model, which is 0 for the rule in force; ``MODEL_OLD``
sets one of them to 1 in a copy under ``build/model/``, and the run passes
only if the verifier reports the error listed for that rule in
``model/model.mk``.

The rules in force run with four threads (``MODEL_THREADS``). An old rule
runs on one thread, so that the search is breadth-first and stops at the
same shortest sequence in every run. An old rule whose error is a liveness
property needs the whole space, and keeps four threads. The liveness search
after the state search uses one thread whatever the setting.

Message model
-------------

``model/ncq_messages.m`` holds two initiators, one port with two contexts,
two drive tags, two initiator tags per initiator, a depth of 2 for context 0
and 1 for context 1, a reject queue of 2, a host-to-drive buffer of 1 frame
and a drive-to-host buffer that the drive fills while fewer than 2 frames
wait. The initiators and the initiator tags are scalarsets, so A and B, and
the two tags of an initiator, are interchangeable. The port has one
connection at a time. Context 0 holds two commands so that one can wait in
its queue while the other is active at the drive, which is the smallest size
at which an error flush matters.

========================  ================================================================
Part                      Messages and state
========================  ================================================================
Connection                open request for every connection, whichever side opened it
                          (accept on the context of the address, else the lowest FREE
                          context, else reject), close, register release; the fabric's
                          connection and the port's view of it are held apart
Initiator                 queued READ or WRITE FPDMA with its tag, non-queued command,
                          READ LOG EXT of page 10h, write Data FIS intact or corrupted
                          (``sasN_rx_err``), leaving the fabric; each tag is IDLE, SENT,
                          SETUP or DONE
Port                      context queues, tag map, active counts, in-flight and non-queued
                          state, data owner, NCQ error recovery with the log page and the
                          clean-up SDB received, reject queue, one log answer per context,
                          the context that owned the failed tag, both buffers, the frame
                          shown on ``sasN_tx`` with its address
Drive                     Register D2H acceptance or NCQ error, DMA Setup with its Data
                          (read) or waiting for the host's Data (write), SDB with any set
                          of finished tags, SDB with ERR, PIO Setup and Data or Register
                          D2H for a non-queued command, after READ LOG EXT the log page
                          with NQ 0 or 1 and the clean-up SDB in either order, signature
                          after COMRESET
Resets                    register drive reset, core reset (the drive keeps its queue
                          unless the port resets it)
========================  ================================================================

Every frame carries the initiator, the initiator tag and the affiliation
epoch of the command that caused it. The initiator asserts on every frame
that reaches it:

* ownership: the frame belongs to this initiator and to its current
  affiliation, and DMA Setup and SDB carry the right initiator tag;
* data: every answer finds its command open, and each tag completes once;
* order: a completion without error finds the data of its tag already
  received (read) or sent (write).

A log answer with NQ = 0 must name a command of the reading initiator's
current affiliation. The drive asserts that every command, READ LOG EXT and
Data FIS that reaches it is one that its state expects, that no command
reaches it after its initiator was sent an SDB with ERR while the command
waited in the port, and that a corrupted Data FIS reaches it with
``sataN_tx_err``. An initiator takes an SDB with ERR as the abort of all its
queued commands, as ATA requires. The port asserts that every SActive bit of
an SDB names an allocated tag whose command the drive has finished.
Invariants hold the active counts equal to the tag map, one AFFILIATED
context per address, no allocated tag on a FREE context, and the port's
connection equal to the fabric's. The liveness property "every command is
answered" requires that from every state a state with no open command can be
reached, so every command can still be answered. It names no initiator and
no tag, because symmetry reduction swaps them between a state and its
successor, and a property that named one would be proved for the wrong one.
A release or a reset could rescue any hang, so at most one of them happens in
a run (``RESCUES``) and a hang shows in the states after it. Rumur's deadlock
check runs as well.

The port shows one frame at a time on ``sasN_tx`` with its initiator's
address: the head of the drive-to-host buffer, the head of the reject queue
or a context's log answer, chosen freely when several are ready. The shown
frame stays until its initiator's connection is open and takes it, and a
release of its context withdraws it. A frame whose first dword is taken is
delivered whole. The port shows the next frame as soon as ``sasN_tx`` is
free, so a step that leaves one frame ready shows it at its end, and when
several are ready a show rule chooses one before any other step. This keeps
out the states in which a ready frame waits unshown.

An initiator reads log page 10h as a non-queued command, only when none of
its commands is open. The port keeps one answer per context and records the
context that owned the failed tag at the end of each recovery. The record
holds no tag, only whose command it names, and the model keeps it only while
a release or reset may still come in the run, since only a release can make
it wrong. READ LOG EXT and READ LOG DMA EXT are one command in the model,
and their answer is one frame.

Frames from the initiators are credited to the port's view of the connection,
the last accepted request. A command that ends with ``sasN_rx_err`` is not
open at its initiator, whose link reports the error, and the port drops it.
That changes no state the model holds, so only the old rule's run sends one.
A corrupted write Data FIS carries the truth that it is bad. The drive may
complete or fail the command after it, as it may any command.

An initiator can leave the fabric while a frame for it waits in the
drive-to-host buffer. It never opens a connection again, so its shown frame
blocks ``sasN_tx`` until its context is released. One initiator leaves in a
run, and no other release or reset happens before that release.

Pipeline model
--------------

``model/tagmap_pipeline.m`` follows the tag map of release 1.1, in which one
engine forms the SDB split a context at a time from the live table. It has
one rule, a core cycle, whose parameters are the cycle's inputs: the frame
that the drive starts (Register D2H acceptance, DMA Setup of a tag, SDB of a
set of tags), the buffer's ``ready``, a command issued by the serializer for
a context and initiator tag, the acknowledge of a serializer answer (error
or abort SDB) that names a set of tags, and a clear of all tags (end of NCQ
error recovery or of a drive reset). It holds two contexts, two drive tags
and two initiator tags, so the engine takes two cycles a split.

==============  ==================================================================
Register        Content
==============  ==================================================================
input           dword 0, then dword 1 of the drive's frame
dword 1         DMA Setup tag or SActive vector, beside the table
lookup          the frame after its lookup, toward the drive-to-host buffer
request queue   two split requests, each a release or an answer with its hit mask
                and the owner that each hit tag must reach
engine          the request being split, its context cycle and the counts formed
split_done      the counts of the split that ended at the last edge
tag map         valid, owner context, initiator tag for each drive tag
active counts   one per context
==============  ==================================================================

Frames are two dwords long, which is exact for an SDB and the tightest
spacing for a DMA Setup. The only stall is ``ready``: a register moves when
the next one is empty or moves. An SDB asks for its split at the edge at
which its dword 1 leaves the dword 1 register, and an answer at its
acknowledge, which the model gives only at an edge at which no SDB asks. An
idle engine takes a request at the edge at which it enters, so that its
first context cycle is the next one, as the specification's latency requires.
The model's ``sataN_rx_ready`` lets the drive start a frame, and the
serializer have an answer acknowledged, only while the queue has room for
every SDB in the input and dword 1 registers and one more.

The design's queue holds four requests, the model's two. With two drive tags
at most two releases hold tags at once, so two places behind the running
split already take a release behind a release and an answer behind both. A
queue of three gives 608,492 states and takes about six minutes, over the
budget.

The drive takes a command at the issue edge and may answer in the next
cycle, which is faster than any real drive. As a fault, it may also send a
DMA Setup for a tag that it has completed while the port still holds that
completion. The serializer issues when no command is in flight, on the
lowest tag that is free before the edge, and never at a clear. A clear may
come in any cycle without an answer; it empties the hit mask of every split
that waits or runs, drops the counts they have not handed over, and consumes
the frames in the input and dword 1 registers, the SDB whose dword 1 leaves at
its edge included. The design clears only at the abort's split_done, so the
model's clear covers more cases than the design has.

The model checks:

* ownership: in each context cycle every hit-mask tag is still allocated,
  and each entry read for that context names the owner and initiator tag
  that the drive held when it sent the completion, or that the table held
  when the answer asked for its split;
* freeing: every SActive bit of a tag that the drive held is in the hit
  mask, and a release frees its tags at its last context cycle only while the
  drive holds no newer command on them, so each tag is freed exactly once;
* the DMA Setup lookup: a DMA Setup for a tag that the drive holds finds the
  drive's owner, and one for a tag whose completion waits or runs finds none;
* counts: each active count equals the context's entries plus the count
  that the split_done cycle carries for it;
* order: splits end in the order of their requests;
* the invariants kept from release 1.0: every tag at the drive is allocated,
  every allocated tag is at the drive or completing, and at most one command
  is in flight;
* deadlock: the liveness property "every split ends" requires that the queue
  and the engine can always become empty, and Rumur's deadlock check reports
  a state from which every step leads back to itself.

Results
-------

Both models pass with the rules in force. The figures are from ``make
model`` with four threads, on the message model file of commit 7a36ddf and
the pipeline model file of the commit that made the clear empty the waiting
hit masks (the pass below; the old rules' runs are from commit b495c07's
file, except CLEAR_WITH_WAITING and NO_LOOKUP_MASK, which were run again on
the new file):

==============================  ==========  ======  ========================
Model                           States      Time    Result
==============================  ==========  ======  ========================
ncq_messages                    3,754,690   229 s   no error, liveness holds
tagmap_pipeline                 183,174     99 s    no error, liveness holds
==============================  ==========  ======  ========================

The state search of the pipeline model takes about 18 s on four threads and
its liveness search about 74 s on one, with the machine's load average near
9. The state search of the message model takes 48 s on four threads and the
liveness search 180 s on one. Two runs took 228 s and 229 s while the
machine's load average stood between 10 and 30, which leaves about 70 s of
the budget. Before the additions below, the model had 3,744,292 states and
took 184 s on two threads on a quiet machine and 228 s under a load of
about 30.

The additions first gave 19.7 million states in the state search alone.
These steps brought the run back within its budget. What they leave out is
listed at the end of this document.

=================================================================  ============
Step                                                               States
=================================================================  ============
all additions, frames shown and taken in separate steps            19,669,698
the next frame shown as soon as ``sasN_tx`` is free, no tag in     9,851,615
the failed tag's record, no forced failure after flagged data
a single ready frame shown at the end of the step                  8,402,279
initiator tags as a scalarset                                      5,091,485
no record of the failed tag's owner after the last rescue          3,754,690
=================================================================  ============

Each old rule fails with the expected error under ``make model-faults``.
The state counts are those of one thread, and RESET_NONQUEUED's of four:

=====================  ==================================================  ==========
Old rule               Error reported                                      States
=====================  ==================================================  ==========
DR1                    A's Data reaches B                                  99,181
DR5                    deadlock: recovery waits for ever                   39,622
DR6                    deadlock                                            38,083
DR7_RELEASE            A's acceptance reaches B, which took A's released   5,884
                       context
DR7_RESET              command on a live drive tag                         5,979
FREE_WITH_FRAMES       A's Register D2H reaches B                          6,801
RESET_NONQUEUED        liveness: a non-queued command is never answered    3,762,784
REJECT_RELEASE         reject answer reaches a new affiliation             1,856
H2D_DATA               write data that the drive does not expect           97,614
ISSUE_IN_WRITE         command during a write data phase                   6,305
RELEASE_WRITE          deadlock: the drive waits for ever                  52,406
CLEANUP_SDB            SDB bit for an unallocated tag (the clean-up SDB    5,817
                       after the end of recovery starts a drive reset)
RELEASE_KEEPS_FRAMES   A's Register D2H reaches B on A's old context       6,750
ERROR_KEEPS_QUEUE      aborted command reaches the drive                   5,612
RELEASE_KEEPS_SHOWN    A's shown log answer reaches A's new affiliation    541
LOG_RELEASE            A's log answer reaches B on A's old context         532
LOG_OWNER_RELEASE      B's log answer names A's failed command             89,889
UNPRESENTED_OPEN       A's log answer reaches B                            7,789
FLAGGED_COMMAND        log answer for no open command                      119
FLAGGED_DATA           corrupted write data reaches the drive as good      28,750
COUNT_PRIORITY         active count differs from the table                 47,110
FREE_WHILE_STALLED     SDB bit for an unallocated tag                      15,322
ISSUE_AT_CLEAR         tag at the drive not allocated                      3
NO_LOOKUP_MASK         DMA Setup for a completed tag finds an owner        29,859
CLEAR_WITH_WAITING     split reads a freed tag map entry                   222
FREE_AT_REQUEST        split reads a freed tag map entry                   15,309
HIT_ALLOCATED          split reads a freed tag map entry                   55,400
=====================  ==================================================  ==========

A safety error stops the search at once. On one thread the search is
breadth-first, so it stops at a shortest sequence and gives the same count
in every run. A liveness error is reported only after the whole space has
been searched, which takes about four minutes. DR5 and RELEASE_WRITE stop
as a deadlock: in the hang that the search finds first, the other initiator
has left the fabric, so no rule is enabled at all.

The sequences below are written as bench tests in ``tests/cases/``, one file
for each, named in the last column of the rules tables.

Rules for the specification
---------------------------

The design review's fixes hold in the message model, and each old rule fails
as the review found:

=============  ================================================================  ==========================
Old rule       Sequence that fails                                               Bench test
=============  ================================================================  ==========================
DR1            A's IDENTIFY DEVICE answer (PIO Setup, Data) waits in the         model_dr1_data_owner
               buffer, B's IDENTIFY DEVICE is answered, and A's Data is sent
               to B because its owner was taken at delivery. The same holds
               for DMA Setup of A then DMA Setup of B.
DR5            An NCQ error with a queued command active: READ LOG EXT waits     model_dr5_recovery
               for no queued command to be active, which never happens.
DR6            Depth 1. A's write waits at the drive for A's data while B's      model_dr6_queue_full
               second command holds ``sasN_rx_ready`` low inside its frame, so
               A cannot connect.
DR7, release   B's context is released with a command active and A is            model_dr7_release
               affiliated with it, so B's acceptance reaches A.
DR7, reset     After a core reset without COMRESET the next command reaches      model_dr7_core_reset
               the drive on a tag that the drive still holds.
=============  ================================================================  ==========================

The model also found these faults in the first text of the interface
document. Each rule below is now in the interface document. The old form
stays in the model as a switch.

==================  ================================================================  ==========================
Switch              Rule                                                              Bench test
==================  ================================================================  ==========================
FREE_WITH_FRAMES    A RELEASING context becomes FREE only when it has no active       model_release_frames
                    command and no frame of its own in the drive-to-host buffer
                    (a count of buffered frames per context). Otherwise a new
                    owner of the context receives the old owner's frames.
RESET_NONQUEUED     At a drive reset, the owner of an active non-queued command       model_reset_nonqueued
                    receives a Register D2H ``32'h0441_4034``, as a rejected
                    command does, behind the abort SDBs. Otherwise it never gets
                    an answer.
REJECT_RELEASE      A reject answer records its context, and a release drops the      model_reject_release
                    reject answers of that context that are still waiting.
ISSUE_IN_WRITE      No command is sent to the drive from the arrival of a DMA         model_issue_in_write
                    Setup with D = 0 (write) until the Data FIS has been sent to
                    the drive, because the drive waits for that data and accepts
                    no Register H2D FIS in between.
H2D_DATA            A Data FIS from the open connection enters the host-to-drive      model_h2d_data
                    buffer only while the drive waits for write data and the
                    write DMA Setup of that data phase has been sent to the same
                    context; one Data FIS closes the phase. Any other Data FIS is
                    dropped with UNSUPPORTED_H2D. A drive reset and NCQ error
                    recovery close the phase and empty the buffer of frames that
                    have not started on ``sataN_tx``.
RELEASE_WRITE       A drive reset starts when the context that owns the open write    model_release_write
                    phase is released, and when a write DMA Setup arrives for a
                    context that is not AFFILIATED (the frame is dropped). The
                    released initiator never sends the data, and the drive would
                    wait for ever.
==================  ================================================================  ==========================

Three rules of the first interface text were replaced later, for NCQ error
recovery and for the release of a context. Each is now in the interface
document, and the old form is a switch:

=====================  =============================================================  ==========================
Switch                 Rule                                                           Bench test
=====================  =============================================================  ==========================
CLEANUP_SDB            After READ LOG EXT the drive aborts its queue and sends an     model_cleanup_sdb
                       SDB with ERR = 0 and every SActive bit set, before or after
                       the log page. During recovery the port consumes that SDB
                       without completing a tag or checking its bits, and ends
                       recovery only when both the log page and the clean-up SDB
                       are in. Otherwise recovery ends at the log page, and the
                       clean-up SDB that comes after it hits free tags (a drive
                       reset) or a command issued in between (a false completion).
RELEASE_KEEPS_FRAMES   A release discards every frame of its context in the           model_lost_initiator
                       drive-to-host buffer at once, the one at the head included,
                       and the context becomes FREE only when its last command and
                       its last frame are gone. Otherwise an initiator that left the
                       fabric blocks the buffer with frames it never takes, and once
                       its count is zero its context is given to another initiator,
                       which receives those frames.
ERROR_KEEPS_QUEUE      At the end of recovery and at a drive reset, every context     model_error_flush
                       that gets an SDB with ERR also loses the commands waiting in
                       its queue, and their tags join its abort SDB. Otherwise a
                       command that its initiator takes as aborted is issued to the
                       drive after the error report.
=====================  =============================================================  ==========================

Under CLEANUP_SDB the search stops at the shortest sequence, in which the
clean-up SDB finds both drive tags free and starts a drive reset. With both
tags issued between the log page and the clean-up SDB it would complete both
commands falsely instead.

For H2D_DATA, the data phase that is open belongs to the last write DMA Setup
that arrived, because the drive has one data phase at a time. A write DMA
Setup that left the buffer while a later one still waits in it, or after a
drive reset, opens nothing. The model carries one Data FIS a phase. The
interface document keeps the phase open for the DMA Setup's transfer count,
so that a long write streams as several Data FIS without a gap; that form is
not in the model. The model found three sequences against weaker
forms of this rule: data held in the buffer across a drive reset, a DMA
Setup staged before a drive reset and sent after the signature, and a
per-context gate opened at the arrival of a new DMA Setup while the
initiator still sent data for the aborted one.

The plan's second reading (DR14 to DR17 in the design review) added these
rules to the interface document. The old form of each is a switch:

=====================  =============================================================  ==========================
Switch                 Rule                                                           Bench test
=====================  =============================================================  ==========================
RELEASE_KEEPS_SHOWN    A release withdraws the context's frame shown on ``sasN_tx``   model_release_shown
                       whose first dword has not been taken, with the rest of its
                       frames, reject answers and log answer. Otherwise the shown
                       frame reaches the initiator's next affiliation, and the
                       shown frame of an initiator that left the fabric blocks
                       ``sasN_tx`` for every initiator.
LOG_RELEASE            A log answer that still waits is dropped when its context is   model_log_release
                       released. Otherwise it reaches the context's next owner.
LOG_OWNER_RELEASE      The release of the context that owned the failed tag clears    model_log_owner
                       that record. Otherwise a later log read on the context gets
                       NQ = 0 and a tag of the released affiliation.
UNPRESENTED_OPEN       The connection manager presents every connection with          model_unpresented_open
                       ``sasN_open_req``, also one that it opens toward an initiator
                       to deliver frames, and frames on ``sasN_rx`` belong to the
                       initiator of the last accepted request. Otherwise a command
                       sent on a delivery connection is credited to the context of
                       the previous request, and its answer goes to that context's
                       initiator.
FLAGGED_COMMAND        A command that ends with ``sasN_rx_err`` is dropped: not       model_flagged_command
                       queued, not checked and not answered. Otherwise the
                       initiator, which its link told that the frame failed,
                       receives an answer to a command it does not hold.
FLAGGED_DATA           A Data FIS of the open write phase that ends with              model_flagged_data
                       ``sasN_rx_err`` passes to the drive with ``sataN_tx_err`` on
                       its last dword. Otherwise the drive takes the corrupted data
                       as good.
=====================  =============================================================  ==========================

Under RELEASE_KEEPS_SHOWN the search stops at the shortest sequence: A's log
answer is shown when A's context is released, and A takes it on its next
affiliation. The lost initiator's hang that the design review found takes a
longer sequence, so the search stops before it, and the bench test holds it
as a second case. Under
UNPRESENTED_OPEN the connection manager opens toward A to deliver A's log
answer while the port still holds B's connection, A reads the log again on
that connection, and B receives the answer.

The tag map pipeline of release 1.1 needs no stall and no bypass beyond
``ready``, the engine's take of a request at the edge at which it enters, and
the lookup's mask of waiting releases. A command takes a freed tag only from
the edge after the free. The model also passes when the allocator takes a tag
at the edge at which a split frees it, with the issue's write winning
(184,774 states), so that rule is a choice and has no switch. The rules below
hold, and the old form of each is a switch:

==================  ================================================================  ==========================
Switch              Rule                                                              Bench test
==================  ================================================================  ==========================
COUNT_PRIORITY      Each active count is updated once a cycle with count + issued -   model_pipeline_same_edge
                    freed, where freed is the count that split_done carries for the
                    context (0 to 2 here, up to 32).
FREE_WHILE_STALLED  An SDB asks for its split once, at the edge at which its dword 1  model_pipeline_same_edge
                    leaves the dword 1 register, never while ``ready`` holds it.
                    Otherwise the second request finds the SDB's tags named by the
                    first and flags them as unallocated.
ISSUE_AT_CLEAR      No command is issued at an edge at which all tags are freed (end  model_pipeline_same_edge
                    of recovery, drive reset).
NO_LOOKUP_MASK      The DMA Setup lookup takes the hit-mask tags of every waiting or  tag map unit bench
                    running release as unallocated. Otherwise a DMA Setup that the
                    drive sends for a tag after completing it reaches the owner of
                    the completed command.
CLEAR_WITH_WAITING  When all tags are freed, every split that waits, runs or enters    tag map unit bench
                    at that edge loses its hit mask, and the counts not yet handed
                    over are dropped. Otherwise a split that still waits or runs
                    reads entries that the clear has freed. Release 1.0 freed them
                    a fixed time after the abort's acknowledge.
FREE_AT_REQUEST     A release frees its hit mask at the edge of the engine's last     tag map unit bench
                    context cycle. Freed at the request edge, as in release 1.0, the
                    entries are read by the engine after the free, when a new
                    command may already hold them.
HIT_ALLOCATED       A request's hit mask leaves out the tags in the hit mask of an    tag map unit bench
                    earlier release that waits or runs. Otherwise an answer that
                    asks behind the completion of a tag reads its entry after the
                    completion has freed it.
==================  ================================================================  ==========================

The tag map's unit bench (``tb/unit/stpb_tagmap_tb.sv``) holds a case for
each of the four new rules: a DMA Setup lookup of a tag whose split is
running, an abort followed by three completions with all tags freed at the
abort's split_done, the tags of a split still allocated until its last
cycle, and a second SDB that names a tag a waiting split frees. Its random
part checks every split, lookup and free against a model of the rules.

The tag map entry is written at the issue edge, before the command's first
dword leaves on ``sataN_tx``. The model lets the drive answer in the cycle
after the issue, so a DMA Setup lookup always finds the entry.

Decisions
---------

These points were open in the interface document and were settled in the
models:

* A release or reset counts as the answer to the commands it discards: the
  initiator gives them up, and no later frame of them may reach it.
* At the end of NCQ error recovery, every allocated tag other than the failed
  one gets an abort, the failed tag's owner included. The first interface text
  said "every other context", which would leave the owner's other tags without
  an answer; the interface document now says so. Context 0 holds two commands,
  so the model covers this.
* A write DMA Setup is taken with auto-activate, so DMA Activate is not
  modelled. It is routed as Data and opens a data phase as the DMA Setup does.
* The serializer's choice among eligible contexts is free in the model, which
  covers round-robin.
* The port's frames for the initiators (abort SDBs, reject answers) wait for
  room in the drive-to-host buffer, like the drive's frames.

What the models leave out
-------------------------

* Dword timing, frame lengths, the hold register's dword 0 and the address
  merge. Frames are whole in the message model and two dwords long in the
  pipeline model.
* More than two drive tags, initiators and contexts, a context depth of 8 (or
  2 on context 1), and a full reject queue (REJECT_LOST cannot occur with two
  initiator tags). Tag exhaustion is reached only at two tags.
* Starvation. The liveness property asks that an answer stays reachable, not
  that a fair schedule reaches it, so a non-queued command starving behind
  queued ones (the second part of DR5) is not checked.
* More than one release or reset in a run, and more than one initiator leaving
  the fabric. An initiator leaves only while a frame for it waits.
* The dwords of a frame on ``sasN_tx``. A frame is delivered whole when its
  first dword is taken, so a release while the rest of it is sent, which
  lets it finish, and the 2-cycle limit of a withdrawal are not checked.
* A ready frame that waits unshown. The port shows the next frame at once,
  so an answer that becomes ready later never goes ahead of a drive frame
  that was ready first.
* A discarded non-queued command. An initiator sends one only when none of its
  queued commands is open, so its context gets no SDB with ERR while it waits.
* An SDB with ERR = 1 during recovery, and a log page flagged with
  ``sataN_rx_err``. The drive sends only the log page and the clean-up SDB
  then.
* The tag that a log answer names and the page bytes. The answer is checked
  only for whose command it names. A second log read while an answer waits,
  since an initiator reads the log only with no command open. The record of
  the failed tag's owner after the last release or reset of the run.
* Frames in the link between the port and the drive at COMRESET. The model
  takes the first Register D2H after a reset as the signature, and no older
  frame can arrive then.
* A command flagged with ``sasN_rx_err`` under the rule in force, since
  dropping it changes no state of the model, and a drive that must fail the
  command whose data was flagged.
* A connection that the fabric closes without ``sasN_close``. The model's
  connection stays open until the next request, a close, a release or its
  initiator leaving the fabric.
* ``sataN_rx_err``, DMA Activate, several Data FIS per command, the IDENTIFY
  DEVICE rewrite, port enable (and with it the rule that a disabled port
  accepts the initiator it is sending to), register writes and cfg_clk.
* The pipeline model does not hold the serializer's queues, the NCQ
  recovery frames, the SDB queue or the sender after ``split_done``. It
  issues for any context in any cycle when no command is in flight, and its
  answers and clears come in any cycle, not paired as an abort and the clear
  after it. Its request queue has two places, not four.
* A drive SDB bit for a tag that the drive does not hold. The port may give
  such a tag to a new command before the SDB is looked up, and the model
  cannot tell that case from a fault of the port, so only the DMA Setup is
  sent as a fault.
