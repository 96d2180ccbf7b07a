Bench checks of the connection, release, frame error and cfg reset rules
========================================================================

The interface document (Interface of stpb_cluster) gained rules for four
faults found at the pins: a connection that the connection manager opens
toward an initiator, frames of a released context left in the drive-to-host
buffer, frames received with an error on the SAS link (``sasN_rx_err`` and
``sataN_tx_err``), and the assertion of the cfg reset. The testbench now
checks each of them. Every case was run first on the RTL of commit b91ddaa,
which predates the rules, and then on that RTL with the changes for all the
new rules merged (commits 1c7dd12, 43dfeb4 and af51c2a).

Connection manager
------------------

The bench's connection manager opens a connection with ``sasN_open_req``
toward the initiator of the frame shown on ``sasN_tx`` whenever no initiator
request waits, and holds ``sasN_tx_ready`` low until the block holds that
connection open. It takes the rest of a frame whose first dword it took
whatever the connection. The workload runs with it on every port and still
measures 1000 dwords per kcycle on all eight streams, because each port's
workload has one initiator whose connection stays open, so the connection
manager never has to open another one. The random runs keep the old
connection manager, which takes every frame at once.

A lost initiator is one that the connection manager cannot reach. Its frames
stay shown on ``sasN_tx`` until the release of its context withdraws them.

Cases
-----

=================================================  ============  =============================  ====================
Case                                               Run           On b91ddaa                     With the new rules
=================================================  ============  =============================  ====================
Command on a connection opened for delivery        misc          pass                           pass
The same with CTRL.ENABLE 0                        misc          fail                           pass
Shown frame of a lost initiator withdrawn          release       fail                           pass
Frame partly sent at the release finished          release       pass                           pass
Frames behind another initiator's, RELEASING       release       pass                           pass
Flagged write data passed on with sataN_tx_err     misc          fail                           pass
Flagged command dropped, HOST_FRAME_ERROR          misc, events  fail                           pass
Other flagged frames dropped, HOST_FRAME_ERROR     misc          fail                           pass
AXI outputs held until the third cfg_clk edge      resets        fail                           pass
Write handshaken before the engine's reset         resets        fail (2 of 16 lost)            pass (16 of 16 kept)
Shown reject answer withdrawn at a release         release       fail                           pass
=================================================  ============  =============================  ====================

Lines from the runs on b91ddaa:

.. code-block:: text

   BENCH FAIL: port 2: open of 5000c5001002005b answered 0, expected 1
   BENCH FAIL: port 2: connection manager could not open B with CTRL.ENABLE 0
   BENCH FAIL: port 0: frame shown for the lost initiator not withdrawn after the release at edge 1544
   BENCH FAIL: port 0: frame of a released context sent 10 cycles after the release: addr 5000c50010000064 len 7 ...
   BENCH FAIL: port 0: reject answer of a released context sent 12 cycles after the release: addr 5000c50010000028 len 5 ...
   BENCH FAIL: port 3: Data FIS on sata_tx differs: got addr 0000000000000000 len 5 err 0: ..., expected ... err 1: ...
   BENCH FAIL: port 3: a command flagged with sas_rx_err reached the drive
   BENCH FAIL: register 408 ERR_STATUS after flagged commands reads 00000000, expected 00000500
   BENCH FAIL: bvalid 0, rvalid 0, irq 0 at cfg_clk edge 1 after cfg_rst_n fell, all held expected
   BENCH FAIL: write taken before cfg_rst_n fell was lost

Three cases pass on b91ddaa. Apart from a disabled port, the block already
accepted an open request for an affiliated address, so the command on the
delivery connection was credited to its initiator once the connection
manager raised ``sasN_open_req``. The block also discarded a released
context's frames when they reached the head of the buffer, and kept the
context RELEASING until then, so a frame partly sent at the release was
finished and the frames behind it were dropped. What it lacked was the
withdrawal of a frame already shown.

The cfg reset sweep offers a write of SCRATCH and lets cfg_rst_n fall 0.3 to
7.8 core cycles after the offer, in half-cycle steps. SCRATCH must then read
the old or the new value, never a mix, and the new one whenever the
handshake came before the engine entered reset. On b91ddaa the asynchronous
reset cleared the pending write in the two trials that fell between the
handshake and ``axi_bvalid``. The mix check was seen to fail in the
four-state simulator on a planted fault that clears the high half of the
captured write data with the engine's reset, on the RTL with the new rules:

.. code-block:: diff

   -  always_ff @(posedge write_data_high_clk) begin
   -    write_data_high <= axi_wdata[31:16];
   +  always_ff @(posedge write_data_high_clk or negedge cfg_rst_n) begin
   +    if (!cfg_rst_n)
   +      write_data_high <= '0;
   +    else
   +      write_data_high <= axi_wdata[31:16];
      end

.. code-block:: text

   BENCH FAIL: SCRATCH reads 0000ccbb after a write of eeddccbb over 11223344 met the cfg reset
   cfg reset against a write in flight: 12 writes kept whole, 0 dropped whole

Results
-------

On b91ddaa with the RTL for the new rules and the recovery checks merged:

===============================================  =====================================
Command                                          Result
===============================================  =====================================
``make bench-verilator``                         11 passed, 0 failed, figure 1000
``make bench-four-state``                        11 passed, 0 failed
``make bench-long``                              1 passed, figure 1000
``signoff run ... --only design,bench``          design 14 of 14, bench 15 of 15,
                                                 27.7 s of simulation (limit 40 s)
``make bench-model``                             figure 1000 (reference model alone)
``make test-bench-faults``                       3 of 3 planted faults caught
===============================================  =====================================

Reject answers at a release
---------------------------

The release rule now covers every frame on ``sasN_tx``, so a reject answer
already shown when its context is released is withdrawn too. The bench had
required such an answer to be sent, and failed on the RTL with the new rules
in the reject tests of every port until it followed the rule:

.. code-block:: text

   BENCH FAIL: sas0_tx changed before its transfer: dword 04414034, sof 1, for 5000c50010000028 (edge 3198)

Not checked
-----------

* The reference model routed a drive frame at its last dword, so the bench
  released a context with a frame partly sent only after the drive had sent
  all of that frame. The model now routes from the first dword, and the
  release run covers a release during the drive's transfer (see "Bench gaps
  closed in the random runs and the reference model").
* The random runs did not use the opening connection manager. They do now.
* A cfg_rst_n pulse shorter than three cfg_clk edges, which the interface
  rules out. The release timing runs hold cfg_rst_n low for three to five
  edges.
* The four-state run on b91ddaa reports ``sataN_tx_err`` unknown at every
  edge, because that RTL has no such output. Those lines are left out above.

Survivors of the mutant check on the new rules
----------------------------------------------

The sign-off mutant check on the RTL with the new rules left five mutants
alive. A mutant is placed in one instance, and the bench exercised the log
answers, the early clean-up SDB and the shown-frame release on one or two
ports only, so the copies in the other ports went untested. The new cases
run on every port.

===  ================================================================  ========  ==============================================
#    Mutant                                                            Run       New check
===  ================================================================  ========  ==============================================
1    ``u_port1.u_ncq.cleanup_now``, ``phase == PHASE_LOG_SEND``        recovery  The next command is held on ``sataN_tx`` after
     inverted                                                                    its first dword, so READ LOG EXT cannot leave,
                                                                                 and the drive sends the error SDB and the
                                                                                 clean-up SDB. Recovery must end once the held
                                                                                 command and the log have passed.
2    ``u_port3.u_log_answer.owner_released`` inverted                  recovery  After an NCQ error every context reads page 10h
                                                                                 with 2Fh and 47h. The owner of the failed tag
                                                                                 must see its tag, the others 80h.
3    ``u_port2.u_sas_tx.out_ctx[1]`` stuck at 0                        release   A frame of context 1 or 2 is held on
                                                                                 ``sasN_tx``. The release of each other context
                                                                                 must leave it, its own release must withdraw
                                                                                 it within two cycles.
4    ``u_port0.u_log_answer.live`` inverted                            recovery  As for 2. Each answer must have both frames.
5    ``u_port3.u_log_answer.g_pending[2].busy``,                       recovery  All three contexts of a port read page 10h
     ``active_ctx == 3'(ctx)`` stuck at 1                                        while the first answer is held on ``sasN_tx``.
                                                                                 Each must get its own answer.
===  ================================================================  ========  ==============================================

The recovery run also covers three cases that had no check. A release drops
an answer that waits behind another context's answer, and only the owner's
release clears the owner record. A log Data FIS flagged with
``sataN_rx_err`` gives NQ = 1 in every answer (port 2). A core reset clears
the kept page and the owner record, which was still set on port 1. Every
answer frame is also matched dword for dword against the reference model.

Each mutant was written as an RTL change of the same effect in a scratch
copy of rtl/, switched on for the one instance by a plusarg, and the run
named above was run in Verilator. The changes, with ``mutant_on`` true only
in the instance named:

.. code-block:: text

   1  cleanup_now = rx_cleanup & (((phase == PHASE_LOG_SEND) ^ mutant_on) | (phase == PHASE_LOG_WAIT))
   2  else if (owner_released ^ mutant_on) owner_valid <= 1'b0
   3  if ((mutant_on ? {out_ctx[2], 1'b0, out_ctx[0]} : out_ctx) == 3'(ctx)) out_released = release_now[ctx]
   4  answer_last = answer_eof & (second | ~(live ^ mutant_on) | dropped)
   5  busy = pending[ctx] | (active & ((active_ctx == 3'(ctx)) | (mutant_on && ctx == 2)))

The first failing line of each:

.. code-block:: text

   1  BENCH FAIL: port 1: recovery still running with the clean-up SDB taken before READ LOG EXT left (edge 9315)
   2  BENCH FAIL: port 3: unexpected frame on sas_tx: got addr 5000c5001003003e len 129 err 0: 00000046 40510080 ...,
      nothing expected (edge 22715)
   3  BENCH FAIL: sas2_tx changed before its transfer: dword 00006041, sof 1, for 5000c50010020048 (edge 5480)
   4  BENCH FAIL: port 0 context 0 READ LOG EXT: 1 frames answer the page 10h read, expected 2 (edge 11419)
   5  BENCH FAIL: port 3 context 2 asking behind another answer: 0 frames answer the page 10h read, expected 2
      (edge 23429)

The same scratch build with no mutant switched on passes both runs. The
sign-off mutant check itself was not run again.

On the unchanged RTL:

===============================================  =====================================
Command                                          Result
===============================================  =====================================
``make bench-verilator``                         11 passed, 0 failed, figure 1000
``make bench-four-state``                        11 passed, 0 failed
``signoff run ... --only design,bench``          design 14 of 14, bench 15 of 15,
                                                 33.8 s of simulation (limit 40 s)
===============================================  =====================================

The recovery run grew from 1.7 s to 4.2 s and the release run stayed near
1.6 s in Verilator. The sign-off figure of 33.8 s was taken on a loaded
machine, against 27.7 s before these cases.

The random runs then sent no page 10h read, so overlapping reads with
random stalls were not checked. They send them now.
