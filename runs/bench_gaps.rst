Bench gaps closed in the random runs and the reference model
============================================================

The record "Bench checks of the connection, release, frame error and cfg
reset rules" listed what the random runs and the reference model left out.
This run closes those gaps in the testbench, the reference model and the
drive model. The RTL is unchanged: no case failed on it.

Reference model
---------------

The reference model now takes a drive frame's owner from its dword 0, or from
dword 1 of a DMA Setup, as the port does (Interface of stpb_cluster, Answers
from the drive). The effects of the last dword still wait for the last dword.
A release of that owner while the drive still sends the frame follows the
rules of Connections and affiliations in the same document:

* the context stays RELEASING at least until the frame's last dword has
  arrived, even with no command active, and CTX_STATE is then judged exactly
  instead of being masked;
* the frame is expected as optional, so that one whose first dword left on
  ``sasN_tx`` before the release must be finished whole, and one that had
  not started must never be sent (the withdrawal check judges a shown one).

A release at the very edge at which the frame's first dword arrives is
taken as coming after the route, so that the context stays RELEASING until
the frame has arrived.

The SDBs that a discard of waiting commands sends (the error SDB and the
abort SDBs of NCQ error recovery and of a drive reset) are marked in the
model. The discard's own edge is not seen at the pins, so a command that
completes its arrival after the frame that ends the log and before those
SDBs have been sent may have come before or after it (Interface of
stpb_cluster, NCQ error recovery, step 5). The model prints a line for such
an arrival.

Random runs
-----------

The two random runs (seeds 1 and 2, 1000 steps on every port) now:

* keep the initiators sending commands during NCQ error recovery. The bench
  holds a new command only while the frame that completes the log may end
  within 48 cycles (the clean-up SDB once the log has arrived, or the last
  48 dwords of the log's Data FIS), and until the discard's SDBs have been
  sent;
* send READ LOG EXT and READ LOG DMA EXT of page 10h at random, under the
  same random stalls. An initiator waits for its answer before it sends
  another non-queued command, and a read is sent only while no NCQ error is
  pending or running and 40 cycles after the last recovery;
* use the connection manager that opens toward the initiator of each frame
  shown on ``sasN_tx``, with ``sasN_tx_ready`` also stalled at random in 25%
  of cycles. Every command goes out with an open of its initiator queued
  just before it, since a delivery open may have moved the connection;
* make the drive fail the next tag that it starts, three times a run on
  every port.

Each run fails unless every port has an NCQ error recovery, a page 10h read
and a delivery open, and unless at least 4 commands arrived during recovery
over the four ports. The counts of the two runs:

=======  ==========  ===================  ==============  =============  ===============
Seed     Recoveries  Commands during      Queued          Page 10h       Delivery opens
         (4 ports)   recovery             commands        reads
                                          flushed
=======  ==========  ===================  ==============  =============  ===============
1        11          18                   89              57             220
2        12          12                   94              54             270
=======  ==========  ===================  ==============  =============  ===============

No command arrived between a discard's last log frame and its SDBs in any
run.

Release during the drive's transfer
-----------------------------------

The release run ends with a new case on every port, one port after the
other:

1. A read's Data FIS of 112 payload dwords arrives with the drive's valid low in 60%
   of cycles and cuts through to ``sasN_tx``. Once more than 24 of its dwords
   have been taken, context c is released by register. The frame must be
   finished whole, the read's SDB behind it must not be sent, and the
   context must become FREE.
2. After a read has completed, a second Data FIS goes to the data owner
   (the owner of the last translated DMA Setup). It is shown on a blocked
   ``sasN_tx``, and the context is released while the drive is still sending
   it. The frame must be withdrawn within 2 cycles, CTX_STATE must read
   RELEASING while the frame still arrives (the context has no active
   command), nothing may be sent to the initiator and the context must
   become FREE.

Each case fails unless the model saw the release fall inside the drive's
transfer.

Planted faults
--------------

Each new check was seen to fail on a fault kept under ``tests/faults`` and
listed in the sign-off configuration with ``fails = "bench"``. ``make
test-bench-faults`` runs them with the older three.

==========================  =============================================  ============
Fault                       Change                                         Caught by
==========================  =============================================  ============
release_rest_unwritten      dwords of a drive frame that arrive after its  release
                            owner's release are not written to the
                            drive-to-host buffer, except the last
frame_counted_at_end        a drive frame counts against its owner only    release
                            at its last dword
issue_during_log_wait       the serializer issues again once READ LOG EXT  random
                            has left
log_answer_stall_step       the log answer steps on a stalled cycle        random
                            inside its frame
==========================  =============================================  ============

Each is caught by the run named and by no other run. The first
failing line of each, from the sign-off faults check on the first version
(below):

.. code-block:: text

   release_rest_unwritten  test=release
   BENCH FAIL: port 0: unexpected frame on sas_tx: got addr 5000c5001000006e len 30 err 0: 00000046 ecbd275f
   7800cd33 ..., expected addr 5000c5001000006e len 161 err 0: 00000046 ecbd275f 7800cd33 ... (edge 11723)

   frame_counted_at_end    test=release
   BENCH FAIL: port 0: CTX_STATE0 reads 00000000 while a frame for it still arrives, expected RELEASING
   (edge 12089)

   issue_during_log_wait   test=random,seed=1 (seeds 2 and 3 fail the same way on ports 0 and 1)
   BENCH FAIL: port 3: command issued while another was in flight (edge 1331)

   log_answer_stall_step   test=random,seed=1 (seeds 2 and 3 fail with "sas_tx2: sof inside a frame")
   BENCH FAIL: port 2: unexpected frame on sas_tx: got addr 5000c50010020020 len 4 err 0: 0058605f 00000000
   00000000 00000200, expected addr 5000c50010020022 len 2 err 0: 004040a1 00000010 (edge 175)

On the final version each fault was run again in the four-state simulator
alone, since the sign-off faults check could not finish. All four are
caught, by the same checks (release_rest_unwritten now shows 113 dwords
expected). log_answer_stall_step fails first with "sas_tx2: dword outside a
frame" in seed 1 there, and with "sas_tx2: sof inside a frame" in seed 2 in
both simulators, so ``make test-bench-faults`` judges it on seed 2.

Results
-------

On commit ad8cbca, RTL unchanged:

===============================================  ==================================================
Command                                          Result
===============================================  ==================================================
``make bench-verilator``                         11 passed, 0 failed, figure 1000, 22.6 s in all
``make bench-four-state``                        11 passed, 0 failed, 22.3 s in all
``make bench-model``                             figure 1000 (reference model alone), on the
                                                 first version below; the trim does not touch
                                                 the workload
``signoff run ... --only design,bench,``         design 14 of 14, bench 15 of 15 items, 35.5 s of
``coverage,mutants``                             simulation (limit 40 s) on a machine with a load
                                                 of about 8; coverage 97.6% of lines (1467 of 1503)
                                                 and 95.5% of branches (596 of 624); mutants 30 of
                                                 30 and 20 of 20
``signoff run ... --only faults``                8 of 8 on the first version below (commit
                                                 133f57d). On ad8cbca two runs were terminated
                                                 (exit 143) while a whole sign-off run of the
                                                 integration held the machine, so no verdict
===============================================  ==================================================

A first version of this change ran three random seeds of 1200 steps and
160-dword frames in the release case. Its twelve runs took 42 s together in
the sign-off bench check, over the 40 s limit, so the third seed was dropped
and the rest shortened. Against the runs before this change, in Verilator,
the release run grew from 2.5 s to 2.7 s and each random run from about
1.5 s to 1.7 s. Coverage rose from 97.4% of lines and 95.2% of branches.

Still left out
--------------

* The random runs release no context by register, so a release during the
  drive's transfer is covered by the directed cases only. A random release
  of a context with an active write would start a drive reset when the drive
  starts that write, at an edge that a command in flight cannot avoid.
* A command that completes its arrival between the frame that ends the log
  and the SDBs of the discard is never sent, since the interface does not
  fix the discard's edge at the pins. The bench holds such commands.
* A page 10h read while an NCQ error is pending or running, or within 40
  cycles after one, is never sent: the interface does not say at which edge
  an answer takes the kept page, so an answer built while a recovery takes a
  new page may hold either page.
* A second page 10h read from one context before its answer has been sent
  is covered by the directed recovery run only.
* A drive reset that falls while the drive is sending a frame is not
  modelled.
