Equivalence of the routed netlist
=================================

The routed netlist of commit 3087187 (``9_route.v``, built in a folder of its
own at 4 threads) is now proved equal to the RTL with scan held off, in about
3 minutes. Before, the check ended without a proof, because it found no
partner in the RTL for the latches of the clock gate copies that the clock
stage adds.

Cause
-----

The clock stage copies every clock gate that drives more than 9 registers and
gives each copy a compact group of the registers. On this layout 1,260 gates
of the RTL became 4,416, of which 3,156 are copies named ``<gate>_copy<N>``.
The equivalence check looks for a relation between the registers of the two
designs, and each clock gate holds a latch. A copy's latch has no partner in the RTL, and the
registers behind it rest on that latch, so no relation between the registers
was found. The run ended after 278 s with no answer and listed 3,164
registers without a partner, every named one a gate copy.

The copies also differ from their originals in their nets, so they cannot be
paired by name alone. The clock tree puts a copy's clock pin on another leaf
than the original's, and repair buffered enables and test enables on each
side of the split:

==================  ==============  =========================================
Pin of the copy     Same net        Same source through buffers or inverters
==================  ==============  =========================================
CLK                 346             2,810
GATE                2,516           640
SCE                 226             2,930
==================  ==============  =========================================

The other suspected causes play no part. The merged netlist below keeps every
buffer and inverter of the clock tree and passes. Scan chain order does not
matter because ``scan_en`` and ``test_mode`` are held at 0, and the flow
keeps the register names. The checker's own option for cloned clock gates was
tried and ended the same way (exit 2 after 277 s), since it applies only to
registers paired one to one, and the x values in the reference need free
registers.

Fix
---

With ``ROUTED=1`` the check works on a netlist copy in which each gate copy is
merged back into its original by ``scripts/merge_gate_copies.py``. The copy is
removed and its registers are clocked by the original again. The job and the
reference are unchanged.

A copy is merged only if each of its inputs (CLK, GATE, SCE) leads to the
same net as the original's input through buffers and inverters alone, with
the same parity, and if both are clock gates of the same kind. Buffers and
inverters are known by their Liberty function, not by name. All 3,156 copies
met this rule, 3,144 clocked from core_clk and 12 from cfg_clk. Any copy
that does not meet it stops the check.

The merge does not change the function. A clock gate passes the clock while
its latch holds 1, and the latch is open while the clock is low. Two gates
whose inputs are equal functions therefore hold the same latch value from the
first low phase of the clock on, and their gated clocks are equal from then
on. Before that phase the clock is high and the latch value is unknown, but
a gated clock can then only stay or fall, and no register samples a falling
edge. So every register sees the
same rising edges with one gate as with the copies. The flow leaves the tap
cells out of the netlist, the checker drops the 365,298 fill and decap cells,
and the 125 antenna diodes count as loads only.

Result
------

=================================  ===========================  ==========================
Figure                             Netlist as routed            Gate copies merged
=================================  ===========================  ==========================
Clock gates                        4,416                        1,260
Registers without a partner        3,164                        0
Verdict                            no answer (exit 2)           equivalent (exit 0)
Wall time of the checker           278 s                        103 to 182 s
Wall time of the make call                                      195 s
=================================  ===========================  ==========================

The verdict is mode replace with the registers free, scan_en and test_mode
held at 0, an x of the RTL taken as any value, the control rule off (no check
of glitches and crossings, as for the placed netlist), clock gates read as
enables, and the 8 SRAMs compared at their pins. The checker's own log lines
are kept with the tools' notes (Tools, section Equivalence). Run with
``make equivalence NETLIST=build/pnr/9_route.v SCAN=1 ROUTED=1``.

Seen to fail
------------

``make test-equivalence-routed`` runs the check on three faulty copies of the
routed netlist:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
     - Wall time
   * - One nand2 made an and2, the first in the routed netlist (``_051693_``
       in ``u_port2.u_sata_rx``)
     - no answer (exit 2), so the check fails without locating the fault
     - 818 s (1,137 s in an earlier run)
   * - One nand2 made an and2, the one that the synthesized netlist's test
       changes (``_051715_``)
     - not equivalent (exit 1), at ``sas2_tx_sof`` after 16 cycles
     - 64 s
   * - The high half's gate copy of ``u_counters.g_counter[0]`` moved to the
       enable of a clock gate in ``u_port0.u_affil``
     - refused by the merge, the checker not run
     - 7 s for the make call

The merge names the rewired pin and both sources::

    merge_gate_copies: FAIL: u_counters.g_counter[0].u_high_gate.u_cell_copy1 pin GATE:
    net35840 leads to ('_034786_', 0), the original's net16483 to ('_034850_', 0)

The first fault is not passed, but the checker does not show the difference
either. It ends with no answer, having found no run from power-up on which
the designs part, so ``make test-equivalence-routed`` fails on that case. With
the synthesis hints added, it ended the same way after 1,000 s, naming
``_051693_`` as the first suspect. A run with the resets named
(``core_rst_n`` and ``cfg_rst_n`` low for 4 cycles) had no answer after
840 s and was stopped to free the machine. A fault of this kind on the
routed netlist can therefore fail the check without a trace that locates it.

A second, paired link
---------------------

Added after release 1.0 and run on the release build of commit b9b0ea2, at
4 threads. ``make equivalence-paired NETLIST=FILE`` compares a netlist after
scan stitching with the synthesized netlist it was built from, register by
register: the flow keeps the registers' names, so every register has its
partner by name, and a changed gate shows in the cone of the registers that
it feeds, with no search from power-up. The clock stage's gate copies are
taken as copies of their originals that power up alike, the argument above;
``scan_en`` and ``test_mode`` are held at 0, and ``scan_out`` is taken off
both netlists. With the synthesized netlist proved equal to the RTL (``make
equivalence`` on it, and the sign-off command's equiv check), it forms a
chain from the RTL to the routed netlist.

``make test-equivalence-routed`` now runs both links on each fault, and the
unchanged netlist through the paired link. It passes only if the unchanged
netlist passes, no link passes either nand2 fault and one of them finds it,
and the rewired copy is refused by the merge and found by the paired link.
On the release build it passed in 15.7 minutes:

=====================================  ==========================  ==========================================
Netlist                                Against the RTL, merged     Paired, against the synthesized netlist
=====================================  ==========================  ==========================================
``9_route.v`` unchanged                (run by ``make signoff``)   equivalent (exit 0)
first nand2 made an and2               no answer (exit 2) after    not equivalent (exit 1), at
(``_051693_``)                         13 minutes                  ``u_port2.u_d2h_buf.sram_write_address[0]``
synthesized netlist's first nand2      not equivalent (exit 1)     not equivalent (exit 1), at
made an and2 (``_051715_``)                                        ``u_port2.u_tagmap.g_piece[6].bits_q[0]``
first gate copy on another block's     refused by the merge        not equivalent (exit 1), at
enable                                                             ``u_counters.g_counter[0].high[7]``
=====================================  ==========================  ==========================================

Each paired run took 7 to 20 s. On the final netlist of the release build,
``10_eco.v``, the paired link is equivalent (exit 0, 10 s for the make
call). ``make signoff`` runs it after the merged check from then on; the
release run's own ``make signoff`` did not include it. A trial of ``make
signoff SIGNOFF_ONLY=lock`` on commit 871f6fc and the release build ran it
there: ``equivalence-paired: pass``, beside the other own checks, which all
passed (its sign-off step fails, as a narrowed run must).

The first nand2 fault lies in the SATA receiver's frame-type decode of port
2 (``in_data[3]`` and ``in_data[4]``), and its first visible effect is on
the write address of that port's drive-to-host buffer, as the paired link
names it. The link against the RTL still ends it without an answer; its log
says that it found no run from power-up on which the designs part.

Not checked
-----------

* The final netlist ``10_eco.v`` in this record's first build, which did
  not write it. ``make signoff`` checks it with the same command, and found
  it equivalent in runs signoff_4 and release_1.0.
* Glitches on clocks and resets and clock domain crossings, as for the
  placed netlist. The scan path is held off here; the scan flush test
  shifts a pattern through all 16 chains of the final netlist. Timing of the clock tree is left to the timing checks.
* The equality of a copy and its original before the first low phase of the
  clock is argued above, not proved by the checker. The paired link assumes
  it too (copies taken to power up alike).
* A copy whose input comes from a copy of a logic gate, rather than through
  buffers and inverters, would be refused by the merge. The check then fails
  and does not pass, but a repair that clones drivers would need the merge
  rule widened.
