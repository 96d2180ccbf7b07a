Choice of NUM_CONTEXTS
======================

The full RTL was synthesized at the slow corner with the restricted library
at three settings of ``NUM_CONTEXTS`` (``make synth NUM_CONTEXTS=N``, RTL of
commit 17cd063, four threads). The counts are standard cells without the
SRAMs, from ``build/synth/cells.txt``:

============  ================  ===========  ============  ================
Contexts      Standard cells    Flip-flops   Clock gates   Cell area (um2)
============  ================  ===========  ============  ================
3             70,559            24,384       1,228         830,154
4             85,063            29,192       1,464         999,351
5             100,013           34,000       1,704         1,171,541
============  ================  ===========  ============  ================

Each context adds about 14,500 cells: 896 flip-flops of command queue a port,
the queue's read multiplexers, and the per-context terms of the SDB split.
Three contexts is the supported setting nearest the planned 39,000 cells, so
it is the build's setting. It is still 1.8 times the plan's estimate, which
the requirements call an estimate; the lock's ceiling of 78,000 cells (and
sign-off's size check at 1.5 times it) holds.

Where the cells go, by flip-flops a port at three contexts, counted by
instance name in the synthesized netlist: the serializer's queues and issue
register 3,015, the tag map with its split registers 690, the drive-to-host
and host-to-drive buffers 479 and 367, the SDB queue 415 and the affiliation
table 320. The
combinational cells are not kept by module in the flat netlist. By
estimate, the largest blocks are the queue read multiplexers and the SDB
split, which forms every context's 32-bit vector from all 32 tag map
entries in parallel. Building the split one context at a time as the pieces
are sent would save an estimated 4,000 to 6,000 cells a port; it is not done.
Release 1.1 builds it one context at a time, and the tag map came down by
1,831 cells a port, not 4,000 to 6,000: the estimate counted more of the split
than the 1,229 cells a context that synthesis shows (the area recovery
record).
