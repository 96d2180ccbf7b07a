Repairs of faults at the pins
=============================

Seven faults were found at the pins of the release 1.2 candidate (commit
6b27fb2, whose RTL is that of release 1.1), at three and at six contexts:
the block did not do what the interface, the integration notes or the ATA
and SATA rules require. Each cause was mended in the RTL and each mend has a
case in a directed bench that failed on the RTL before it (commit 40c2698,
the same RTL) and passes now. For every cause, a patch under
``tests/faults`` puts it back into the repaired RTL, and ``make
bench-directed`` (run by CI) checks that the named case catches it.

Benches
-------

.. list-table::
   :header-rows: 1

   * - Bench
     - Drives
     - Make targets
     - Contexts
   * - ``stpb_nonqueued_tb``
     - one port at its pins
     - ``bench-nonqueued``, ``test-bench-nonqueued``
     - 3 and 6
   * - ``stpb_recovery_log_tb``
     - one port at its pins
     - ``bench-recovery-log``, ``test-bench-recovery-log``
     - 3 and 6
   * - ``stpb_core_reset_axi_tb``
     - the whole block, with an 8 ns path to the AXI master
     - ``bench-core-reset-axi``, ``test-bench-core-reset-axi``
     - 3
   * - ``stpb_release_edge_tb``
     - one port at its pins
     - ``bench-release-edge``, ``test-bench-release-edge``
     - 3 and 6

Faults, causes and cases
------------------------

The message is what the case printed on the RTL before the repair.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause mended
     - Case
     - Message before the repair
   * - IDENTIFY DEVICE rewrote the Data FIS of later reads
     - ``stpb_ncq`` left ``nonqueued_identify`` set after the command, and
       ``stpb_sata_rx`` took it at every frame. The flag now clears with the
       command, and the rewrite needs the command active.
     - ``identify_later_read``
     - read Data FIS dword 38 is c0a7b777, expected c0beb777
   * - A PIO data-in command of several blocks ended at its first block, and
       the later blocks went to another initiator
     - The command ended at the Data FIS after any PIO Setup with D = 1. It
       now ends after the block whose PIO Setup has BSY and DRQ clear in its
       ending status (``frame_pio_last``, ``pio_last``).
     - ``pio_read_blocks``
     - command issued between the blocks
   * - Non-queued data-out commands hung the port
     - Host data passed only in a phase opened by a DMA Setup with D = 0. A
       DMA Activate or a PIO Setup with D = 0 for the active non-queued
       command now opens a phase of length zero, which takes one Data FIS
       under the write data phase's rules.
     - ``dma_write_nonqueued``, ``pio_write_nonqueued``
     - write Data FIS did not reach sata_tx; write block did not reach
       sata_tx
   * - A core reset could hang the register bus
     - ``stpb_regs`` cleared the AXI readies asynchronously from the core
       reset. A two-flop synchronizer on cfg_clk (``u_core_reset_cfg_sync``)
       now takes ``core_rst_n`` to the engine, which clears them at cfg_clk
       edges.
     - ``write_at_fall``, ``read_at_fall``, ``fall_after_edge``
     - write handed over got no bvalid in 200 cfg cycles; read handed over
       got no rvalid in 200 cfg cycles; AXI ready changed 4.000 ns after a
       cfg_clk edge, between edges
   * - A close at the edge of an open decision released the connection
       being accepted
     - ``stpb_affil`` applied the registered close to the connection that the
       decision had just opened. The close now records the connection open
       when it was sampled and releases that one, or none.
     - ``close_other``, ``close_same``
     - context 1 reads FREE, expected AFFILIATED: accepted at the close's edge
   * - After a drive reset the log page still named an earlier recovery's
       failed tag
     - The owner record was cleared only by a recovery, a release and a core
       reset. It is now cleared at every drive reset, and a reset during a
       recovery keeps that recovery's error split from setting it.
     - ``reset_owner``, ``reset_split``
     - after the drive reset: context 0 log byte 0 01, expected 80; drive
       reset 3 cycles after the clean-up SDB (error SDB split after the reset
       request): context 0 log byte 0 01, expected 80
   * - A released context stayed RELEASING after its own SDB piece had gone
     - ``stpb_sas_tx`` counted the pieces of a split SDB as leaving only when
       the whole SDB left. Each piece now leaves when it is sent or dropped.
     - ``sdb_piece_sent``, ``sdb_piece_dropped``
     - context 0 reads RELEASING, expected FREE: released with its piece sent
       and no command active
   * - The link layer's clean copy of a flagged log page reached an initiator
     - The flagged page ended the log phase. The phase now waits up to 16
       cycles for the copy, ahead of any other frame, and a Data FIS after a
       recovery or a drive reset reaches no initiator (``dma_owner_valid``
       clears).
     - ``log_copy``, ``log_no_copy``, ``data_after_recovery``
     - copy 16 cycles after the flagged page: a 129-dword Data FIS reached
       context 1; Data FIS 17 cycles after the flagged page: 0 UNEXPECTED_D2H
       events, expected 1; Data FIS with no transfer open: frame 00000046
       sent to context 1
   * - During a recovery a Data FIS before the PIO Setup was taken as the
       log page, and extra frames set no error
     - The recovery took every PIO Setup and every Data FIS. It now takes one
       PIO Setup once READ LOG EXT has left on ``sataN_tx``, then the page,
       and drops every other frame with UNEXPECTED_D2H.
     - ``log_order``
     - Data FIS and PIO Setup before READ LOG EXT: 0 UNEXPECTED_D2H events,
       expected 2; log phase out of order: error SDB 004140a1 00000002 to
       context 0, expected 244140a1 00000001 to context 1

Runs on the repaired RTL
------------------------

On commit 7b4b634, with the tools of ``tools/README.rst``:

* ``make bench-verilator``: 11 passed, 0 failed.
* ``make bench-directed``: every case passes at each context count, and each
  of the 17 planted causes is caught by its case.
* ``signoff run --only lock,design,bench,coverage,mutants``: 5 passed. The
  mutant check's notes name two survivors (below).

Open
----

* A Data FIS that arrives after a queued read has completed, outside a
  recovery, still goes to that read's owner, although no transfer is open.
  The locked top-level bench requires it (``test=release`` expects a Data
  FIS after the read's completion to reach the data owner, and the locked
  reference model keeps the owner), so only the case after a recovery or a
  drive reset is mended.
* A flagged PIO Setup during a recovery is taken as the log phase's PIO
  Setup, so that a drive that does not resend it cannot stall the recovery.
  The locked reference model drops it with UNEXPECTED_D2H instead. No bench
  sends one.
* The block applies ``sasN_close`` one cycle after it samples it, and the
  locked reference model at the edge it is sampled. The two disagree only if
  a close and a decision for the same initiator meet, which the locked
  bench's connection manager never does.
* Surviving mutants: ``rtl/stpb_tagmap.sv:292`` (the one carried from
  release 1.1) and, new, the removed reset of ``nonqueued_identify``. The
  flag is read only together with ``nonqueued_active``, which is reset, and
  it is written whenever that flag rises, so no input can tell the mutant
  from the design.
