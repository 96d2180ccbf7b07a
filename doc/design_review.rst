Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it and worked concrete cases through it. Each
row gives the failing case they showed, its severity, the fix that the plan
and the specification now carry, and the test or run that covers it. A cover
marked open has not run yet. Rows DR13 to DR18 are faults found by a second
reading of the plan after the RTL freeze, and their fixes changed the RTL.
Rows DR19 to DR22 come from a review of the rewritten clock tree plan, and
rows DR23 to DR26 from a review of the clock tree as the specification now
gives it, by a reviewer who had only the requirements and the
specification's clocking and floorplan sections. Rows DR27 to DR43 come
from a review of the release 1.1 SDB split, given only the requirements and
the changed sections of the specification (tag translation and the SDB split)
before the split's RTL was written. Rows DR44 to DR61 come from a review of
release 1.2's spare cells and clock tree changes, given only the requirements
and the specification's clock gating, clock tree and spare cells sections
before the layout, which worked a sticky error bit per port and clock paths
to a far corner, the channel and the SRAMs through them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR1
     - The drive sends a DMA Setup for an initiator whose connection opens
       late; the non-data path held about 6 dwords, so the drive was held off
       before its Data FIS entered the empty SRAM. With two DMA Setups staged,
       the data took the owner of the latest one.
     - high
     - Every drive FIS passes in order through the drive-to-host buffer with a
       descriptor (type, owner); the owner is taken at arrival; frames go out
       strictly in drive order.
     - Bench run ``test=staging`` (owner's connection opens after 600 cycles,
       ``sataN_rx_ready`` held high to 512 staged dwords, two owners' data in
       drive order). Message model, old rule DR1, fails as expected.
   * - DR2
     - An event on a cfg-aligned core edge was lost by a status register on
       cfg_clk, and a two-cycle write strobe could undo an affiliation.
     - high
     - Every register, counter and status bit is on core_clk; writes become
       one core-cycle strobe by ``cfg_phase``; read data and ``axi_irq`` are
       held across the cfg edge.
     - Bench run ``test=events`` (every error event on both phases, W1C and
       counter clears against same-cycle events, release by register against
       an open on the same edge). Planted fault
       ``tests/faults/cfg_phase_stuck.patch`` under ``[[fault]]``; the unit
       bench of the register file fails with it. The top-level bench's catch
       is judged by the sign-off faults check, which has not run yet: open.
   * - DR3
     - A DMA Setup for drive tag 7 was looked up with dword 0 bits 4:0.
     - medium
     - The lookup uses dword 1, the cycle after it is registered; dword 0
       enters the buffer and is read out only once the lookup gives its owner.
     - Bench run ``test=translation`` (drive tag 7, context 2, initiator tag
       19; an SDB with bits of two contexts). Unit bench of the tag map.
   * - DR4
     - A 10,000-cycle window counted from the first dword offered gave 999.
     - medium
     - Each stream is counted from its first delivered dword to its last over
       at least 20,000 cycles, with no idle cycle between frames.
     - Bench run ``test=workload`` prints ``FIGURE dwords_per_kcycle 1000``
       (21,074 dwords in 21,074 cycles on each stream). ``make bench-model``
       runs the same workload with the reference model in the block's place,
       so no RTL is in the data path, and prints 1000 (21,074 dwords in
       21,074 cycles on each stream). ``make bench-long`` runs 164 frames on
       the RTL and prints 1000 (42,148 dwords in 42,148 cycles on each
       stream). Both fail unless the figure is 1000, and the long run unless
       every stream spans at least 40,000 cycles.
   * - DR5
     - After an NCQ error the drive takes only READ LOG EXT, which the plan held
       behind the outstanding queued commands; the port hung. A non-queued
       command starved behind queued ones.
     - high
     - NCQ error recovery reads log page 10h itself, answers the owners and
       frees all tags; a non-queued command at any head stops queued issue.
     - Bench run ``test=recovery``: with three contexts a port at most 24
       tags can be outstanding, so the run has 23 outstanding.
       ``make bench-contexts4`` builds the block with four contexts and runs
       it with 31 tags outstanding when the drive reports the error, a count
       that the run requires of the reference model's tag table; the run and
       every default run pass at four contexts. Message model, old rule DR5,
       fails (a command is never answered). Unit bench of the serializer
       with 31 tags.
   * - DR6
     - A full context queue held ``sasN_rx_ready`` low mid-frame while the
       drive waited for another initiator's write data.
     - high
     - 8 commands a context, advertised in IDENTIFY DEVICE word 75; a command
       beyond it or with a duplicate tag is answered at once and never holds
       the stream.
     - Bench run ``test=full`` (every context full, rejects answered at once).
       Message model, old rule DR6, deadlocks.
   * - DR7
     - A released context's drive tags reached the next initiator; after a core
       reset the first command reused a live tag.
     - high
     - Release only at zero active commands and no buffered frames; a drive
       reset after core reset, nothing sent until the signature; unallocated
       tags dropped with a drive reset.
     - Bench run ``test=release`` (release with commands active; core reset
       with tags active against a drive that keeps its queue until COMRESET).
       Message model, old rules DR7 release and reset, fail as expected.
   * - DR8
     - A cfg reset changed configuration read by core flops, and during a core
       reset the AXI slave answered for logic held in reset.
     - medium
     - Configuration lives on core_clk; AXI ready outputs are low during either
       reset; signals between the domains are used only while both are out of
       reset.
     - Bench run ``test=resets`` (cfg reset in mid-traffic with port 2
       disabled; accesses during each reset and in the first cycle after it).
   * - DR9
     - The stock clock tree estimates 5.3 to 5.6 ns against the 3.5 ns
       insertion limit.
     - high
     - A tree designed level by level, judged at ss_100C_1v60.
     - The project's insertion report (``make clock-report``) at ss, tt and
       ff on the full netlist. It failed on the first tree's global routes
       (4.05 ns at most, run clock_tree_1) and passed on the routed layout of
       run band_branches_route (3.23 ns at most, 2.62 ns mean), whose tree
       then failed sign-off's clock-slew and port-skew items. The balanced
       tree of run clock_balance passes those items but misses the limit:
       3.56 ns mean and 3.92 ns at most on the routed layout, cfg_clk 0.10 ns
       early. Listed as a miss in signoff/pending.
   * - DR10
     - The SRAM Liberty's 0.04 ns limit on address, mask and select pins fails
       176 pins; the pin faces were misstated.
     - medium
     - The flow reads a run-time Liberty copy without that limit, the
       constraints set 0.75 ns, each pin is listed under
       ``[[timing.macro_pin]]``, the run-time LEF adds antenna gate area, and
       the floorplan uses the LEF's pin faces.
     - Sign-off's electrical check on the routed layout holds the 456 listed
       SRAM pins to the constraints' limit and finds none of them over; the
       whole check passes in run signoff_2 (19 of 19 items). From that run
       on, the GDS holds the SRAM's own layout; before, the merge drew the
       SRAM's LEF view, because the LEF has no FOREIGN statement.
   * - DR11
     - Without delays in shift mode, ``scan_out`` was unconstrained and scan
       inputs had no hold check.
     - low
     - The shift constraints give every test port a delay against its chain's
       clock, and the resets are timed as tester inputs there; ``scan_out``
       is held low by ``test_mode`` in functional mode.
     - The flow check at global placement (no unconstrained endpoint in either
       mode, in CI) and sign-off's early run (``constrained`` passes in both
       modes). Bench checks ``scan_out`` low in functional mode.
   * - DR12
     - The lock's ``cells = 78000`` was read as loosening the size check.
     - none
     - Not changed: the 39,000 cells are an estimate and the lock's figure a
       ceiling.
     - The project's cell count at each setting of ``NUM_CONTEXTS`` in the
       run records: 70,559 at three contexts, the setting chosen.
   * - DR13
     - After an NCQ error the drive aborts its queue and sends an SDB with
       ERR clear and SActive FFFFFFFFh. Taken after recovery, it completed
       tags that a new command held and started a drive reset for the rest;
       taken during recovery, it was dropped as unexpected.
     - high
     - During recovery every SDB with ERR clear is the clean-up SDB: it is
       consumed with no tag action, and recovery ends only once it and the
       log's Data FIS are both in, in either order.
     - Bench run ``test=recovery`` with the clean-up SDB before the log,
       between the PIO Setup and the log, and after it; the random runs
       recover twice a port. On the RTL of the freeze it fails ("recovery
       ended with the clean-up SDB still to come", then a drive reset with
       UNALLOCATED_TAG). Message model, old rule CLEANUP_SDB, fails with an
       SDB bit for an unallocated tag.
   * - DR14
     - The receive stream has no source address, and contexts were looked up
       only on an incoming open. A command sent on a connection that the
       connection manager opened to deliver frames went to the context of
       the previous open.
     - high
     - The connection manager presents every connection with
       ``sasN_open_req`` before it passes on a frame received on it, and the
       block accepts the initiator that it is sending to even while the port
       is disabled.
     - Bench run ``test=misc``: a command on a delivery connection is
       credited to its initiator, also with CTRL.ENABLE 0. On the RTL of the
       freeze the first case passes once the request is raised, and the
       disabled port rejects the initiator it is sending to. Message model,
       old rule UNPRESENTED_OPEN, fails on ownership.
   * - DR15
     - An initiator that left the fabric kept its frame shown on
       ``sasN_tx``, so the port stalled, and a release could not remove it.
       Reused at a count of zero, the context would have taken its frames to
       the next initiator.
     - high
     - A release discards its context's frames and withdraws a shown frame
       whose first dword has not been taken; the context becomes FREE only
       after its last frame has gone.
     - Bench run ``test=release`` (a lost initiator's frames withdrawn, the
       port's other initiators served again; a frame partly sent is
       finished). It fails on the RTL of the freeze, which already kept the
       context RELEASING and dropped its later frames at the head. Message
       model, old rules RELEASE_KEEPS_FRAMES and RELEASE_KEEPS_SHOWN, fail
       on ownership.
   * - DR16
     - After an NCQ error an initiator regards its queued commands as
       aborted, but they stayed queued and were issued ahead of its READ LOG
       EXT, whose answer came from the drive with the drive's tag.
     - high
     - Contexts that receive an SDB with ERR lose their waiting commands,
       whose tags join the abort SDB. The port answers READ LOG EXT and READ
       LOG DMA EXT of page 10h itself, from the kept page, with the
       initiator's own tag or NQ.
     - Bench run ``test=recovery`` (the case with drive tags 4 to 7 and
       tag 5 failing, the log read by the owner and by another context, the
       discard at a drive reset). On the RTL of the freeze the abort SDB
       lacks the queued tags, the queued commands reach the drive and the
       log read reaches the drive. Message model, old rule
       ERROR_KEEPS_QUEUE, fails with an aborted command at the drive, and
       old rules LOG_RELEASE and LOG_OWNER_RELEASE fail on ownership of the
       log answer.
   * - DR17
     - A write Data FIS corrupted on the SAS link is known bad only at its
       end, after most of it has gone to the drive, which then stored it
       under a good CRC.
     - high
     - ``sasN_rx_err`` and ``sataN_tx_err`` carry the error to the drive's
       link layer, which ends the frame with a bad CRC; a flagged command is
       dropped, and ERR_STATUS.HOST_FRAME_ERROR is set.
     - Bench runs ``test=misc`` and ``test=events`` (a flagged write longer
       than the buffer, flagged commands and other frames). They fail on the
       RTL of the freeze. Message model, old rules FLAGGED_COMMAND and
       FLAGGED_DATA, fail as expected.
   * - DR18
     - An asynchronous assertion of cfg_rst_n could clear the AXI engine's
       write strobe while the core sampled it, so a core edge could store
       part of a write or go metastable. Zero-delay simulation and timing
       analysis cannot show it.
     - medium
     - cfg_rst_n is sampled by two flops on both edges and resets the engine
       synchronously, so every signal into the core changes at a timed
       cfg_clk edge.
     - ``make check-cfg-reset``, in CI: on the RTL of the freeze 13 of the
       18 flops on cfg_clk take the cfg reset asynchronously, and the check
       fails; it passes now and fails on a planted asynchronous reset. Bench
       run ``test=resets`` sweeps the reset across a write (old or new value,
       never a mix) and times the engine's entry into reset.
   * - DR19
     - The rewritten budget read stage delays at 10 ps of input slew, where
       a tree's slews are 0.18 to 0.4 ns, and priced horizontal runs at
       met4; recomputed, the latest register lands at 3.7 to 4.1 ns.
     - high
     - Every stage is budgeted with the slew carried from the stage before,
       horizontal wire on met3, and insertion counted from the pin with the
       outside driver's delay shown apart.
     - ``scripts/clock_budget.py`` (3.47 ns at the latest register) and the
       stage tables of the run record, planned against measured;
       ``make clock-report`` on the routed layout.
   * - DR20
     - Eight tap regions of 850 by 560 um need 1,260 um of wire at the
       first of three fanout-8 levels (0.64 ns) and leave the channel's
       sinks outside every region.
     - high
     - The tree halves each band quarter's sinks four times down to 128
       groups of about 40 sinks, with a tip for every four leaves. Sinks
       outside the bands go to the nearer band half, and each SRAM clock pin
       has a leaf of its own.
     - The clock stage's counts of groups, tips and leaves, and the stage
       tables of the run record.
   * - DR21
     - At tt an sdlclkp_4 reaches 150 ps of output slew near 47 fF, and 12
       registers over 240 um of met3 load it with 73 fF.
     - medium
     - A gate drives at most 9 registers within 80 um.
     - Sign-off's clock-pin slew item at tt.
   * - DR22
     - A port register without an enable, clocked straight from a leaf,
       arrives about 0.45 ns before the gated port registers.
     - medium
     - Registers without a gate are clocked through a pair of inverters
       (clkinv_1, clkinv_4) that matches a gate's delay.
     - Sign-off's port-register skew item at ss, and the clock report's
       line for the port registers.
   * - DR23
     - A quarter in a column of a third of its neighbour's density spreads
       its sinks 1.4 times as far, and its latest register lands at
       3.60 ns in the budget, over the cap; the budget prices only the
       average branch.
     - high
     - Bands are cut at the pin into halves and each half by count into
       quarters, the levels below cut by count, early leaves are made
       smaller and leaves whose registers are more than 0.25 ns late are
       split.
     - ``make clock-report`` on the final layout, on the kit's extraction:
       the latest register at 3.473 ns at ss, 27 ps inside the cap.
   * - DR24
     - A gate with 9 registers spread over 80 um routes about 200 um
       (55.5 fF) and reaches 174 ps of slew at tt.
     - medium
     - None in the structure: gate groups are compact in the layout, and
       the limit is judged on it.
     - Sign-off's clock-pin slew item at tt: 133.2 ps at the worst register
       of the first H-tree layout.
   * - DR25
     - Making a loaded leaf smaller (clkinv_2 at 93 fF) takes the slew at
       the pins below it from 0.12 to 0.33 ns at tt, and speeds the tip's
       other leaves by 23 to 35 ps.
     - medium
     - A leaf is made smaller only while its output slew at ss stays under
       0.3 ns, SRAM leaves never, and the step is followed by the split of
       late leaves, which sees the faster siblings.
     - Sign-off's clock-pin slew item at tt and its electrical check.
   * - DR26
     - The write registers of the channel lie in no band; a band leaf that
       reaches them needs 466 um more wire and lands at 3.65 ns, with
       238 ps of slew at tt.
     - high
     - The clock stage counts the sinks between the SRAM rows' outer edges
       and their distance from the band, and hangs each on the nearer band
       half, and each leaf stands at its sinks' centroid; the SRAM write
       clock pins in the gaps get leaves beside them. In the final layout
       three gates and pairs lie outside the bands, the farthest 439 um
       (write registers in the centre gap and the channel), so no channel
       branch is built.
     - The clock stage's count of sinks outside the bands; sign-off sees
       those registers at 3.19 to 3.35 ns against a mean of 3.20 ns (run
       record of the H-tree).
   * - DR27
     - An abort's ``split_done`` ends recovery, but all tags are freed only
       once no split waits; a command issued in between takes a freed tag,
       and the late free clears its entry.
     - high
     - All tags are freed at the abort's ``split_done``, as in release 1.0,
       and issue resumes only then. Every request that waits, runs or enters
       at that edge loses its hit mask.
     - Tag map unit bench (abort then three completions, free_all at the
       abort's ``split_done``; random free_all at abort splits); bench run
       ``test=recovery``; pipeline model.
   * - DR28
     - With the free tied to an idle engine, a drive that keeps sending SDB
       frames holds recovery open.
     - medium
     - As DR27: the end of recovery waits for the abort's split only.
     - Serializer unit bench (recovery and reset cases); bench run
       ``test=recovery``.
   * - DR29
     - An SDB held in front of the table by ``ready`` across an all-free gets
       a hit mask afterwards and completes a new command.
     - high
     - No such hold exists: the input register takes a dword only with
       ``ready`` and passes it on in the next cycle, and a request entering at
       the all-free edge loses its hit mask. The specification now names the
       request edge as the one after the last dword is accepted.
     - Tag map unit bench (a request entering at free_all).
   * - DR30
     - A one-dword SDB frame has no dword 1 and so makes no request; the sender
       then pairs later vectors with the wrong frames.
     - high
     - Every SDB frame requests at its last dword, whatever its length; a
       malformed one asks for an empty split (as in release 1.0).
     - Drive-to-host unit bench (three one-dword SDB frames back to back,
       then an SDB whose piece and freed tag must be its own).
   * - DR31
     - The text named a free bypass to the allocator and also said the
       allocator sees a freed tag one edge later.
     - medium
     - The bypass is gone from the text: the allocator reads the registered
       free vector. An issue would still win over a free of its entry.
     - Tag map unit bench, assertion ``issue_on_free_tag``.
   * - DR32
     - The DMA Setup mask was unclear: waiting only, or running too, and
       SActive bits or hit masks.
     - medium
     - The lookup masks the hit masks of every completion that waits or runs,
       through the engine's last cycle on it.
     - Tag map unit bench (lookup masked while a split runs, random lookups
       against the model).
   * - DR33
     - A drive SDB and an answer could enter at one edge, each missing the
       other's mask, and free tags twice.
     - high
     - An answer is taken only between drive frames, so at most one request
       enters at an edge, in buffer order (assertion ``one_split_a_cycle``).
     - Receive side assertion in every bench run.
   * - DR34
     - Answers and clean-up SDBs would raise unallocated-tag flags.
     - medium
     - Only completions flag; answers free nothing and flag nothing, and the
       clean-up SDB makes no split.
     - Tag map unit bench (abort splits flag nothing); bench run
       ``test=recovery``.
   * - DR35
     - Whether the hit mask sees the table before or after the request edge
       was not stated.
     - medium
     - Before the edge; a split in its last cycle still counts as pending.
     - Tag map unit bench (random issues at request edges against the model).
   * - DR36
     - The sender could reach an SDB frame before its split is done.
     - medium
     - The sender waits in buffer order at an SDB frame until its SDB queue
       entry is written (unchanged from release 1.0), now stated.
     - Drive-to-host unit bench; bench runs ``test=translation`` and
       ``test=staging``.
   * - DR37
     - The room rule at ``sataN_rx_ready`` did not count the frames between
       the port and the request queue.
     - medium
     - The receive side counts requests not yet done against the SDB queue
       with two entries of slack for the registered ``ready``, so at most
       ``SDB_QUEUE_DEPTH`` requests are ever open (assertion
       ``request_room``).
     - Tag map assertion in every bench run; bench run ``test=staging``.
   * - DR38
     - "At its split" named two edges, and the all-free's priority over the
       count formula was not stated.
     - medium
     - Tags are freed at the last engine edge; counts and held tags change at
       ``split_done``; the end of recovery clears the counts instead.
     - Serializer unit bench (counts after completions and recovery).
   * - DR39
     - One engine cycle a context made SDB-dense traffic depend on
       ``NUM_CONTEXTS``.
     - medium
     - The engine skips contexts that own no hit tag, so it takes one cycle
       for each piece, which the sender's two cycles a piece always cover. A
       two-cycle engine, with half the decode, was tried and dropped: its
       third cycle for a one-owner SDB stalled the drive-to-host stream.
     - Tag map unit bench (one owner ends two cycles after its request);
       drive-to-host unit bench (mixed frames with an SDB stream one dword
       a cycle). A sustained SDB-only workload is not run.
   * - DR40
     - A DMA Setup held in the dword 1 register might be looked up more than
       once.
     - medium
     - The lookup is made once, in the cycle after dword 1 is accepted, and
       its result travels with the frame (unchanged), now stated.
     - Bench run ``test=translation``.
   * - DR41
     - The drive reset's abort and the width of the answer mark were not
       stated.
     - low
     - Every drive reset and every recovery writes one abort; the mark has
       two bits (error, abort).
     - Serializer unit bench (drive reset cases).
   * - DR42
     - The completion's port-visible timing moved.
     - low
     - None needed: the interface allows the command to take the tag at the
       SDB's edge or later, and gives no cycle count for completions.
     - None.
   * - DR43
     - The cycle figures held only at three contexts.
     - low
     - The specification gives them in terms of k owning contexts.
     - None.
   * - DR44
     - An ECO flop clocked from the nearest clock gate copy would stop
       whenever that gate's unrelated enable is low, and a gate filled to its
       load has no room for another clock pin.
     - high
     - Each group holds its own clock pair (clkinv_1, clkinv_4); a new flop
       is clocked through it from the nearest leaf that drives fewer than 13
       sinks, never from a gate.
     - Floorplan check on the routed layout: every group has such a leaf
       within 300 um. The trial ECO on release 1.2 (run spare_eco_1_2)
       clocked a new flop in each port this way, and sign-off's clocks check
       passed on it.
   * - DR45
     - A bit that software clears and reads also needs logic in the register
       block, which had two groups, and a wire from a north port to the
       register block is some 1.3 mm, more than one spare buffer drives.
     - high
     - The register block takes at least six groups; each group's buffer is
       a buf_4, and a long wire takes buffers from the groups along its way.
     - Floorplan check (groups by region). Trial ECO on release 1.2 (run
       spare_eco_1_2): the port part of the planned fix, a register bit with
       its next-state logic in each port, routed with no violation. The
       register block part and the wire to it are not drawn and stay open.
   * - DR46
     - The leaf resizing rule keeps ss slew under 0.3 ns, which is about
       0.18 ns at tt, and the section did not say which pins the 150 ps bar
       covers.
     - high
     - The bar is sign-off's clock-pin slew at tt, on register, gate and SRAM
       clock pins; a resized leaf drives gates, whose own output slew is
       bounded by the 40 fF load.
     - Sign-off's clocks check in the whole run.
   * - DR47
     - The 3.5 ns insertion cap has about 90 ps of margin on the budget path,
       and the twin rule acts only on registers 0.3 ns after the mean.
     - high
     - The insertion convention (middle of early and late, from the pin) is
       the specification's and the locked limit's. Release 1.2 aims at
       3.40 ns at ss on the extracted layout.
     - ``make clock-report`` on the extracted layout (the whole run's record).
   * - DR48
     - The channel's write registers and the SRAM clock pins have no place
       of their own in the tree, and a node at a centroid over an SRAM cannot
       stand there.
     - high
     - They join the nearer band's quarter, each SRAM clock pin with a leaf
       of its own; legalization moves a node off a macro to the nearest row.
     - Clock report (SRAM pins and every register, latest listed).
   * - DR49
     - Leaves and tips cut by load can give a group more tips than its node's
       budget, and the split rule had no end at the band arm.
     - high
     - A full driver is split first, one level up at most, and no twin is
       hung on the trunk; a split that cannot be made within budget is not
       made, and the clock stage stops with an error when any node drives
       more than its budget.
     - Clock stage budget check, seen to fail with the tip and leaf budgets
       lowered to 2 and 8 (337 faults listed).
   * - DR50
     - Hold at ff on a new short path cannot be fixed from spares that hold no
       delay cell.
     - high
     - Two dlygate4sd3_1 in each group.
     - Floorplan check (mix of every group).
   * - DR51
     - A tap on an existing net adds up to 60 fF that a metal-only change
       cannot resize the driver for.
     - medium
     - A tap on a net with little setup slack goes through the group's
       buf_4 placed at the tap.
     - Trial ECO on release 1.2 (run spare_eco_1_2): the taps cost their
       nets 20 to 171 ps of setup at ss, none short of slack.
   * - DR52
     - An ECO flop left out of the chains is not scanned, and captures in
       shift mode.
     - medium
     - The specification says that it stays out unless the chain is
       stitched again, which changes the chain's length.
     - Trial ECO on release 1.2 (run spare_eco_1_2): the changed netlist's
       16 chains flush, and the new flops, in none, are listed by the
       floorplan check. A chain stitched again is not tried.
   * - DR53
     - Cutting one branch of a tie net whose router tree runs through pins
       could leave other pins open.
     - medium
     - The ECO takes the pin off the net and routes the tie net again, so
       its old tree does not matter.
     - Floorplan check: every tie net reaches each of its pins.
   * - DR54
     - Nothing keeps routing room over the spare pins in dense clusters.
     - medium
     - None in this release.
     - Trial ECO on release 1.2 (run spare_eco_1_2): the patch at the
       densest group of each port routed with no violation, and sign-off's
       routing, antenna, LVS and DRC checks ran on it (results in that
       run's record).
   * - DR55
     - A long new wire into a small spare gate can break the antenna rule,
       and a metal-only change cannot add a diode.
     - medium
     - Two diode_2 in each group, tied like the other inputs.
     - Floorplan check (mix of every group).
   * - DR56
     - The 700 um bound for the channel registers understates the route,
       which must pass a gap.
     - medium
     - The specification says so; no group may stand between the rows.
     - None.
   * - DR57
     - Accepting unclocked spare flops could hide a real unclocked register.
     - medium
     - Only a cell named as a spare flop whose clock pin is on its own
       group's tie net is accepted.
     - Flow check, seen to fail on a layout with one real register's clock
       moved off the tree; floorplan check's planted faults.
   * - DR58
     - The wire estimate of the load-based grouping may undercount.
     - medium
     - The gate cut is 23 fF, 24 fF under the 47 fF bar.
     - Sign-off's clock-pin slew at tt in the whole run.
   * - DR59
     - The greedy grouping leaves stragglers, each with a gate copy of its
       own.
     - medium
     - The clock stage prints how many gates and pairs drive each number of
       registers.
     - Clock stage log (the layout record).
   * - DR60
     - Counts disagreed between paragraphs (groups, sinks a group).
     - low
     - Each figure is given once, from the layout.
     - None.
   * - DR61
     - Some pins are on met1, the falling edge at the SRAMs is not budgeted,
       and cfg_clk is aligned on the placed estimate only.
     - low
     - The metal-only rule names the met1 pins. The falling edge and the
       cfg_clk alignment are as in release 1.1.
     - Clock report (cfg_clk against core_clk on the extracted layout).
