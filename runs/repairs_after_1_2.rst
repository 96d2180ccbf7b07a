Repairs after release 1.2
=========================

Three faults were found at the pins of release 1.2 (commit 6c09f27, the RTL
of f88dc64): register access at the core logic's first edge out of a short
core reset, and two faults of a drive reset against the active non-queued
command's frames from the drive. Each cause was mended in commit ea225e1,
and each mend has cases in a directed bench that fail on the RTL before it
(commit 2df79f8, the RTL of release 1.2) and pass now. For every cause, a
patch under ``tests/faults`` puts it back into the repaired RTL, and ``make
bench-directed`` (run by CI) checks that the named cases catch it. The
repaired RTL was laid out again by the flow, with a new aim for the spare
groups, and judged by a whole sign-off run, `signoff_8`_, which did not sign
it off: its faults check failed on a planted fault whose patch no longer
applied.

Benches
-------

.. list-table::
   :header-rows: 1

   * - Bench
     - Drives
     - Make targets
     - Contexts
   * - ``stpb_core_reset_axi_tb``, new case ``short_reset_sweep``
     - the whole block, with an 8 ns path to the AXI master
     - ``bench-core-reset-axi``, ``test-bench-core-reset-axi``
     - 3
   * - ``stpb_drive_reset_tb``, new
     - the whole block at port 0's pins and the AXI slave
     - ``bench-drive-reset``, ``test-bench-drive-reset``
     - 3

``short_reset_sweep`` runs 432 rounds: core resets of 1 to 6 core cycles,
falling after a cfg_clk edge or between two, against a SCRATCH write shown
from 10 core edges before the fall to 12 after it and an ID read shown a cfg
cycle before, with or after the write. From the edges it sees at the pins it
requires one response for each handshake, the ID value for a read whose
edges from handshake to rvalid all have the core running and 0 for one whose
edges all fall in the reset, and SCRATCH holding the round's value exactly
when the core runs at the edge at which bvalid rose. It also requires
handshakes at R, R+2 and R+4 (R is the first core edge that samples
core_rst_n high) to occur. The sweep takes about a second.

The drive reset bench writes CTRL.DRIVE_RESET through the AXI slave. It
measures the write's latency and starts the drive's frame so that the reset
takes effect at the chosen dword, then checks from the edges at which
``sata0_rx`` took each dword that it did, and fails the case otherwise. Each
case ends with a later command that must reach the drive and be answered.

Faults, causes and cases
------------------------

The message is what the case printed on the RTL before the repair.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause mended
     - Case
     - Message before the repair
   * - A write or read handshaken at the core logic's first edge out of a
       short core reset was lost, or read 0
     - ``stpb_regs`` reset the crossing's phase flops (``toggle_sample``,
       ``cfg_phase``) and its strobe flops (``write_strobe``,
       ``cfg_drive_reset``, ``cfg_release``) with the core reset. After it
       the phase was wrong whenever ``cfg_toggle`` was 1, so the strobe or
       the load of the held read word missed its cycle. They now take no
       reset. The phase follows ``cfg_toggle`` through the reset, and a
       strobe registered at the last edge in reset lands at the first edge
       out of it, which is the edge at which bvalid rises.
     - ``short_reset_sweep``
     - round 16 (1-cycle core reset after an even edge, write shown at F,
       read at F): ID read handshaken at R+2, rvalid at R+4, core running
       throughout, gave 00000000, expected 53545042. Eleven rounds failed,
       every one with handshakes at R+2.
   * - The answer to a non-queued command aborted by a drive reset
       overtook a frame of that command, held in the drive-to-host buffer
       or still arriving
     - ``stpb_sas_tx`` served the reject answer queue, which carries that
       answer, ahead of the drive-to-host buffer. The buffer now counts its
       frames from the first dword written to the last delivered, and when
       an abort answer is stored no answer of the queue is sent until that
       many frames have left.
     - ``held_frame``, ``arriving_frame``, ``pio_setup_phase``,
       ``dma_activate_phase``
     - abort answer sent to A before the PIO Setup (before the DMA
       Activate in ``dma_activate_phase``)
   * - A write DMA Setup, DMA Activate or PIO Setup with D = 0 whose last
       dword came after a drive reset had started kept a write data phase
     - ``stpb_sata_rx`` recorded the phase at the frame's last dword with no
       regard to the reset, and ``stpb_write_phase`` set it pending after
       the reset had closed everything. A frame whose last dword comes while
       the signature is awaited now records no phase. The signature can only
       follow that frame, so the wait marks exactly the frames that a reset
       interrupted.
     - ``arriving_frame``, ``pio_setup_phase``, ``dma_setup_phase``
     - WRITE SECTORS after the reset not issued in 2000 cycles; A's Data FIS
       after the reset reached sata0_tx as the Data FIS of 129 dwords; WRITE
       FPDMA QUEUED after the reset not issued in 2000 cycles

The planted copies catch as follows (``make test-bench-core-reset-axi
test-bench-drive-reset``)::

    test-bench-core-reset-axi: short_reset_sweep caught crossing_core_reset: short_reset_sweep round 16 (1-cycle core reset after an even edge, write shown at F, read at F): ID read handshaken at R+2, rvalid at R+4, core running throughout, gave 00000000, expected 53545042
    test-bench-drive-reset: held_frame caught abort_before_frames: held_frame: abort answer sent to A before the PIO Setup
    test-bench-drive-reset: arriving_frame caught abort_before_frames: arriving_frame: abort answer sent to A before the PIO Setup
    test-bench-drive-reset: pio_setup_phase caught abort_before_frames: pio_setup_phase: abort answer sent to A before the PIO Setup
    test-bench-drive-reset: dma_activate_phase caught abort_before_frames: dma_activate_phase: abort answer sent to A before the DMA Activate
    test-bench-drive-reset: arriving_frame caught phase_after_drive_reset: arriving_frame: WRITE SECTORS after the reset not issued in 2000 cycles
    test-bench-drive-reset: pio_setup_phase caught phase_after_drive_reset: pio_setup_phase: A's Data FIS after the reset reached sata0_tx as the Data FIS of 129 dwords
    test-bench-drive-reset: dma_setup_phase caught phase_after_drive_reset: dma_setup_phase: WRITE FPDMA QUEUED after the reset not issued in 2000 cycles
    test-bench-drive-reset: held_frame caught reject_due_inverted: [220000] %Error: stpb_sas_tx.sv:590: Assertion failed in stpb_drive_reset_tb.dut.u_port0.u_sas_tx.abort_ahead_present: 'assert' failed.

A new surviving mutant
----------------------

Sign-off's mutant check on the repaired RTL (``signoff run --only
lock,design,bench,coverage,mutants``) passed, 2 of 2 items, and named three
survivors: the tagmap survivor and the ``nonqueued_identify`` reset of
release 1.2, and a new one, ``reject_due`` inverted in ``stpb_sas_tx``. With
it the hold count wraps when the first frame leaves the buffer, and from
then on an abort answer is sent at once, so the locked top-level bench
passes a mutant that brings the overtaking back. ``tests/faults/reject_due_inverted.patch``
plants it, and the drive reset bench stops on the sender's
``abort_ahead_present`` assertion in every case. Built with that assertion
removed, the bench's own checks caught the mutant in four of its five cases
(``abort answer sent to A before the PIO Setup``); ``dma_setup_phase``
passed, because that case has no abort answer.

Other runs on the repaired RTL
------------------------------

* The locked top-level bench, 11 runs in the sign-off simulator (``make
  bench-verilator``): 11 passed, 0 failed.
* Synthesis: 69,117 cells and 24,966 flip-flops, against release 1.2's
  69,024 and 24,934. The 32 new flip-flops are the frame count of each
  port's drive-to-host buffer and the hold count of each port's sender
  (4 bits each). The host-to-drive buffer's count has no load, and
  synthesis removes it.

Not checked
-----------

* The DMA Activate has one dword, so no drive reset can start inside it,
  and ``dma_activate_phase`` checks only the order of the abort answer.
* Each form of the drive reset cases is tried at one timing and one cfg
  phase; the timing is not swept. The bench holds and releases
  ``sas0_tx_ready`` without modelling the connection manager.
* No register shows the write data phase, so the drive reset bench infers
  it from the pins (host data on ``sata0_tx``, a command not issued).
* ``short_reset_sweep`` checks the AXI readies only while ``core_rst_n`` is
  low, as the older cases do, not their rise after the reset. With the
  ready rule, handshakes at R+2 occur in 18 rounds and at R+4 only after a
  one-cycle reset that the cfg synchronizer never sees.

.. _signoff_8: signoff_8.rst
