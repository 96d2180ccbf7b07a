Surviving mutants of the bench
==============================

Sign-off's mutant check on commit c202835 (``signoff run
signoff/stpb_cluster.toml --only bench,coverage,mutants``) caught 27 of 30
mutants over all modules and 19 of 20 in control logic. Four survived:

.. code-block:: text

   survivor 7 (all): rtl/stpb_sas_tx.sv:200: u_port2.u_sas_tx.reject_head[1] stuck at 0 as the condition of 'reject_live[reject_head]'
   survivor 13 (all): rtl/stpb_write_phase.sv:116: u_port1.u_sas_rx.data_last stuck at 1 in 'phase_open & data_last'
   survivor 28 (all): rtl/stpb_sas_rx.sv:144: '~in_valid' stuck at 1, in the logic of u_port0.u_sas_rx.frame_class
   survivor 108 (control): rtl/stpb_sata_rx.sv:357: u_port0.u_sata_rx.buf_wr_route stuck at 0

Three of them change what the ports show, and the bench now catches each
with a check taken from the interface. Each check was seen to fail on a
planted fault that makes the same change on every port (``make
test-bench-faults``, patches under ``tests/faults``).

Reject answers (7). With bit 1 of the head index stuck, the answers in
entries 2 and 3 of the reject queue take the live bit of entries 0 and 1.
In round 1 of the reject-reuse test on port 2, the answer of the context
that stayed affiliated was dropped, and the released context's answer, shown
before its release, went out in its place. The bench passed because the
reference model moved the unsent answer to its optional list when that
context was released at the end of the round. The release tests now require
every answer that the model holds to be sent before those releases. The
planted fault fails with ``1 reject answers not sent in round 0``.

Write phase close (13). With ``data_last`` stuck at 1 the phase closes at
the dword in which its length is reached instead of at the end of that Data
FIS. For a length above zero the Data FIS was classified at its first dword
and still passes whole, so the ports show no change. A DMA Setup with a
transfer count of zero does show it: the phase must stay open until the end
of the owner's next Data FIS, and the mutant closes it at once, drops the
data and issues the waiting command. The write-phase test now includes that
case on every port, with a command of another context waiting. The planted
fault fails with ``command issued during a write data phase``.

DMA Setup route (108). Without the route strobe at dword 1, a DMA Setup is
routed only at its last dword, so the drive-to-host buffer holds it and the
Data FIS behind it. The workload now sends a DMA Setup and a two-dword Data
FIS back to back on each port, and holds the data to the interface's 8
cycles. The correct design takes 6; the planted fault takes 12.

Frame classification (28) changes no output. The branch ``frame_cut &
~in_valid`` writes CLASS_IGNORE into ``frame_class``. With ``~in_valid``
stuck at 1 it also takes the cycles in which a dword arrives, but in those
cycles the correct design writes CLASS_IGNORE as well, because ``class_now``
is forced to CLASS_IGNORE while ``frame_cut`` is high. Every register and
output of ``stpb_sas_rx`` keeps its next-state function. Yosys proves it on
``stpb_sas_rx`` against a copy in which only ``frame_class`` takes the
changed condition (the clock-gate cell as a black box):

.. code-block:: text

   read_slang cell.sv rtl/stpb_pkg.sv rtl/stpb_clock_gate.sv gold.sv gate.sv --top stpb_sas_rx --top stpb_sas_rx_gate
   proc; opt_clean; async2sync
   equiv_make stpb_sas_rx stpb_sas_rx_gate equiv
   hierarchy -top equiv; equiv_simple -seq 2; equiv_status -assert

   Found 395 $equiv cells in equiv:
     Of those cells 395 are proven and 0 are unproven.

The same proof with the condition stuck at 0 leaves ``frame_class``
unproven. Sign-off did not prove the mutant equivalent, so it stays a
survivor that no test can catch.

The same check on commit 51ffa3b drew the same mutants and caught 7 in
``test=release``, 13 in ``test=misc`` and 108 in ``test=workload``:

=======================  ===============  ===============
Mutants caught           Commit c202835   Commit 51ffa3b
=======================  ===============  ===============
All modules (bar 26)     27 of 30         29 of 30
Control logic (bar 14)   19 of 20         20 of 20
=======================  ===============  ===============

Coverage stayed at 97.4% of lines and 94.9% of branches. The default runs
take about 16 s together in Verilator, as before, and pass in the four-state
simulator too. Sign-off's faults check, which takes only the planted fault
named in its configuration, was not run.
