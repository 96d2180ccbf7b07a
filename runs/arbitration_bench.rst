Arbitration bench
=================

A one-line fault in the serializer passed every test that CI ran on commit
b49318e. In ``stpb_ncq`` the context served last is recorded only when a
command is issued. With the condition inverted, it is written in every cycle
without an issue, when no context is granted and ``issue_ctx`` is 0, so the
search always starts at context 1. The ports show it: with commands of
several contexts waiting, the drive receives them in the order 1, 2, 0 at
every issue instead of in turn from the context after the one served last
(the interface's Issue to the drive section).

The locked top-level bench does not catch it. Its reference model checks
the round-robin order only for an issue that comes more than 40 core cycles
after the model's last change of state, because it cannot tell in which
cycle the serializer took a command that reaches ``sataN_tx`` later. The
Register D2H that ends a command's time in flight is such a change, and the
next command follows it within a few cycles, so every issue after the first
of a busy period goes unchecked. Built with the fault (``make
build/bench/fault_last_served_without_issue/stpb_tb``), its 11 default runs
all pass in Verilator:

.. code-block:: text

   test=workload            PASS     6.2 s
   test=release             PASS     4.4 s
   test=misc                PASS     2.2 s
   test=random,seed=1       PASS     1.9 s
   test=random,seed=2       PASS     2.7 s
   11 passed, 0 failed

The four-state simulator's runs were not made with the fault.

The bench
---------

``stpb_arbitration_tb`` drives port 0 of the whole block at its pins, at
three and at six contexts (``make bench-arbitration``). Each case starts
from a core reset and the drive's signature, and opens one connection from
each initiator in turn, so that initiator c holds context c. One queued
command of a chosen context is issued and held in flight, since the drive
withholds its Register D2H. Further queued commands are then queued in the
chosen contexts, and no command may be issued meanwhile. The drive then
answers the held command and each later one as soon as it arrives, and the
bench expects the commands in the order that the interface gives, which it
works out from the queued counts: each search starts at the context after
the one served last and passes over a context with nothing queued. Dword 1
of each command carries its context and number, since the block passes it to
the drive as received.

.. list-table::
   :header-rows: 1

   * - Case
     - Held command
     - Commands queued
     - Order expected at 3 contexts
   * - ``rotation``
     - the last context's
     - two in every context
     - 0 1 2 0 1 2
   * - ``wrap_past_empty``
     - context 1's
     - two in contexts 0 and 1
     - 0 1 0 1
   * - ``skip_middle``
     - context 0's
     - two in context 0 and in the last
     - 2 0 2 0

``tests/faults/last_served_without_issue.patch`` plants the fault in a copy
of the RTL, and ``make test-bench-arbitration`` checks that each case catches
it at three contexts. Both targets are in ``make bench-directed``, so CI runs
them. On this machine, from an empty build folder:

.. code-block:: text

   bench-arbitration: PASS at 3 contexts
   bench-arbitration: PASS at 6 contexts
   test-bench-arbitration: rotation caught last_served_without_issue: rotation: issue 1 after the held command: command 1 of context 1 issued, expected command 1 of context 0
   test-bench-arbitration: wrap_past_empty caught last_served_without_issue: wrap_past_empty: issue 1 after the held command: command 1 of context 1 issued, expected command 1 of context 0
   test-bench-arbitration: skip_middle caught last_served_without_issue: skip_middle: issue 2 after the held command: command 2 of context 2 issued, expected command 1 of context 0

The three builds and all runs took 73 s with six build jobs.

What this does not cover
------------------------

The bench holds the drive's sink ready and the initiators' sinks ready, and
checks only the order of commands and the dword 1 that identifies each. It
does not check the frames that go back to the initiators, and it exercises
no non-queued command, no recovery and no release during arbitration. The
bench is not one of sign-off's benches, so sign-off's coverage and mutant
checks do not run it. The RTL is unchanged.
