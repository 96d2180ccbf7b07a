Area recovery
=============

The flat netlist of release 1.0 holds 75,707 standard cells at three
contexts, but its combinational cells carry no unit name. To see where the
cells go, every unit was synthesized alone with the build's restricted
library, settings and four threads, under the unit constraints
(``constraints/stpb_unit.sdc``: core_clk at 13.333 ns, cfg_clk where the unit
has it, and 6 ns outside the unit on every other port). The figures of this table come from
the RTL of release 1.0 (commit b9b0ea2) with the target and script of commit
735b1ef.

Cells by unit
-------------

Counts are for one instance, except in the last two columns, which take
each unit times its instances in the cluster. The drive-to-host buffer is synthesized with
its own ``USER_WIDTH`` of 8, and the cfg_clk reset synchronizer with its
synchronous assertion.

.. list-table:: Units at NUM_CONTEXTS=3
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flip-flops
     - Clock gates
     - Area (um2)
     - Cells in the cluster
     - Share
   * - ``stpb_ncq``
     - 4
     - 6,776
     - 3,022
     - 177
     - 88,906
     - 27,104
     - 34.5%
   * - ``stpb_tagmap``
     - 4
     - 4,993
     - 690
     - 57
     - 42,877
     - 19,972
     - 25.5%
   * - ``stpb_sata_rx``
     - 4
     - 1,131
     - 273
     - 10
     - 11,515
     - 4,524
     - 5.8%
   * - ``stpb_fis_buf``, drive to host
     - 4
     - 1,051
     - 487
     - 17
     - 13,976
     - 4,204
     - 5.4%
   * - ``stpb_sas_tx``
     - 4
     - 1,035
     - 200
     - 7
     - 9,557
     - 4,140
     - 5.3%
   * - ``stpb_affil``
     - 4
     - 945
     - 321
     - 4
     - 12,404
     - 3,780
     - 4.8%
   * - ``stpb_fis_buf``, host to drive
     - 4
     - 880
     - 382
     - 17
     - 11,405
     - 3,520
     - 4.5%
   * - ``stpb_sdb_queue``
     - 4
     - 652
     - 415
     - 4
     - 10,519
     - 2,608
     - 3.3%
   * - ``stpb_counters``
     - 1
     - 2,021
     - 512
     - 32
     - 20,729
     - 2,021
     - 2.6%
   * - ``stpb_regs``
     - 1
     - 1,935
     - 400
     - 28
     - 20,838
     - 1,935
     - 2.5%
   * - ``stpb_log_answer``
     - 4
     - 453
     - 40
     - 3
     - 3,814
     - 1,812
     - 2.3%
   * - ``stpb_sas_rx``
     - 4
     - 310
     - 169
     - 6
     - 4,365
     - 1,240
     - 1.6%
   * - ``stpb_write_phase``
     - 4
     - 241
     - 76
     - 4
     - 2,586
     - 964
     - 1.2%
   * - ``stpb_sata_tx``
     - 4
     - 159
     - 49
     - 1
     - 1,929
     - 636
     - 0.8%
   * - ``stpb_reset_sync``, core_clk and cfg_clk
     - 1 each
     - 4 and 3
     - 2 each
     - 0
     - 65 and 51
     - 7
     - 0.0%
   * - Sum, each unit times its instances
     -
     - 78,467
     - 25,412
     - 1,288
     - 897,098
     - 78,467
     - 100%

The SRAM wrapper (``stpb_sram_512x32``, eight instances) holds the macro and
two tie cells, and ``stpb_clock_gate`` is one sdlclkp_2. Both are counted
inside the units that instantiate them. The serializer and the tag map
together hold 60% of the cells, and the serializer alone holds 48% of the
flip-flops.

From the units to the flat netlist
----------------------------------

The sum of the units is 2,760 cells (3.5%) above the flat netlist. Most of
the gap comes from the unit constraints rather than from the design. A path
that runs straight from an input to an output of a unit gets 13.333 - 6 - 6
= 1.3 ns when the unit stands alone, and seven units miss that estimate
(``stpb_ncq`` by 1.45 ns, ``stpb_sata_rx`` 1.11, ``stpb_tagmap`` 1.04,
``stpb_sas_tx`` 0.79, ``stpb_sas_rx`` 0.26, ``stpb_port`` 0.07 and
``stpb_sata_tx`` 0.03), so synthesis builds these paths for speed. With 4 ns
on the ports every unit meets its clock and the sum falls to 75,577, within
130 cells of the flat count.

.. list-table:: Cells at each step, units under 6 ns and under 4 ns on the ports
   :header-rows: 1

   * - Step
     - 6 ns
     - 4 ns
     - What changes
   * - Sum of units times instances
     - 78,467
     - 75,577
     -
   * - ``stpb_port`` alone times 4, with the cluster's own units
     - 75,559
     - 74,881
     - optimization across the boundaries inside a port, and the port's
       paths timed whole
   * - ``stpb_cluster`` alone
     - 74,107
     - 74,733
     - the same between the ports, the registers and the counters
   * - Flat netlist, cluster constraints (``build/synth/cells.txt``)
     - 75,707
     - 75,707
     - the port budgets, 0.4 ns clock uncertainty, derates, and the drive and
       load at the pins

Under 4 ns the port boundaries are worth 174 cells a port. Of these, 10 are
flip-flops that nothing reads inside the port, which synthesis drops even
under the keep policy: the start-of-frame marks of the drive-to-host buffer
(8) and two bits of the receive side's copy of the log page (2). Each port
also needs two tie cells instead of its units' ten. The flat netlist has 24
fewer clock gates than ``stpb_cluster`` alone, because under the cluster's
constraints synthesis finds every enable late or untimed and adds no gate of
its own, while it adds 6 to each port alone.

Largest combinational blocks
----------------------------

.. list-table:: Blocks at NUM_CONTEXTS=3
   :header-rows: 1

   * - Block
     - Unit
     - Cells a port
     - In the cluster
     - How the figure was found
   * - SDB split, each context's vector and count
     - ``stpb_tagmap``
     - 1,229 a context, about 3,690 for three (estimate)
     - about 14,700 (estimate)
     - Measured by difference: the tag map has 4,993 cells at three
       contexts and 2,536 at one, so each further context costs 1,229
       (36 flip-flops and 2 clock gates of them, about 1,190 combinational). The
       figure for three assumes that the first context costs the same.
   * - Queue read multiplexers
     - ``stpb_ncq``
     - about 1,900 (estimate)
     - about 7,600 (estimate)
     - Estimate: three AND-OR trees of 8 entries by 112 bits at about 5
       cells a bit, and the 3-way select of the granted context. From one
       context to three, the serializer gains 2,030 combinational cells, and
       its a22oi, a221oi and a22o cells grow by 543 a context, 4.8 for each
       of the 112 bits.
   * - DMA Setup lookup
     - ``stpb_tagmap``
     - 418 (381 under 4 ns)
     - 1,672
     - Measured by difference: the tag map with ``lookup_hit``,
       ``lookup_ctx`` and ``lookup_itag`` removed, and the logic that only
       they need, has 4,575 cells (4,531 under 4 ns).
   * - Affiliation lookup
     - ``stpb_affil``
     - about 345 (estimate)
     - about 1,380 (estimate)
     - Estimate: four 64-bit equality compares (three context addresses
       and the address shown on the transmit stream) at about 86 cells each.
       The unit holds 285 xor2 and xnor2 cells at three contexts and 137 at
       one.

The SDB split is the tag map's largest part. Forming the vectors one context
at a time can save at most the difference between three contexts and one,
2,457 cells a port or 9,828 in the cluster, less the cost of the engine and
its queue. This is less than the 4,000 to 6,000 cells a port estimated in
`contexts <contexts.rst>`_. A whole context costs 15,303 cells in
``stpb_cluster`` alone (74,107 at three contexts, 43,501 at one).

How to rerun
------------

From the repository root, with the restricted library and the flat netlist
built::

    make lib synth SYNTH_THREADS=4
    make synth-units SYNTH_THREADS=4
    python3 scripts/unit_table.py

``make synth-units`` takes about two minutes and writes
``build/synth_units/units.csv``. The script reads it with
``build/synth/cells.txt`` and prints the table by unit, the sum and the steps
to the flat count. The other figures come from the same target:

* One context: ``make synth-units NUM_CONTEXTS=1 SYNTH_UNITS_DIR=build/synth_units_1``.
* The DMA Setup lookup: ``make synth-units SYNTH_UNITS=stpb_tagmap
  SYNTH_REMOVE_PORTS="lookup_hit lookup_ctx lookup_itag"
  SYNTH_UNITS_DIR=build/synth_blocks/tagmap_no_lookup``.
* 4 ns on the ports: a copy of ``constraints/stpb_unit.sdc`` with
  ``unit_io_delay`` set to 4.0, given as ``SYNTH_UNIT_SDC`` with another
  ``SYNTH_UNITS_DIR``, and ``scripts/unit_table.py --units`` on its
  ``units.csv``.

The script was run on a copy of ``units.csv`` without the ``stpb_ncq`` row
and stopped with ``unit_table: FAIL: ... lacks the units stpb_ncq`` and exit
code 1. It also fails on a missing file, on a unit that it has no instance
count for, and on units built for another ``NUM_CONTEXTS`` than the flat
netlist. The target failed as it must on a unit name that is not in the RTL
list, on a parameter that the unit does not have, and on unit constraints
that found no clock port.

Release 1.1
-----------

The 1.1 RTL (commit e34ee27) forms the SDB split one context at a time with a
single engine, as the specification's SDB split section describes. The same
target and script, run on it at four threads, give:

.. code-block:: text

   unit                                  n     cells     flops     gates  area um2
   stpb_ncq (port)                       4    26,968    12,072       708   353,534
   stpb_tagmap (port)                    4    12,648     2,252       156   114,130
   stpb_sata_rx (port)                   4     4,484     1,096        40    46,059
   sum of units                               70,967    24,892     1,216   837,626
   flat synthesis                             68,317    24,852     1,188   825,363

================  ===========  ===========  ===============
Quantity          Release 1.0  Release 1.1  Change
================  ===========  ===========  ===============
Tag map, a port   4,993        3,162        -1,831
Flat cells        75,707       68,317       -7,390 (-9.8%)
Flip-flops        25,372       24,852       -520
Cell area (um2)   877,829      825,363      -52,466 (-6.0%)
================  ===========  ===========  ===============

The tag map loses its 288 lookup registers and two of its three 32 by 32
decodes, and gains a request queue of four (144 flip-flops) and the engine's
control. The other units are unchanged, apart from the marks of the
serializer's answers.

The target of 60,000 cells is not reached. Three changes were tried:

1. The one-context engine above: 75,707 to 68,317 cells. Taken.
2. An engine of two cycles a context, one for each half of the table, so that
   the decode is 16 by 32: 66,524 cells at synthesis, 1,793 fewer. Dropped,
   because an SDB of one owner then ends three cycles after its request, and
   the drive-to-host unit bench's stream of mixed frames (an SDB among DMA
   Setup, Data, Activate and Register frames) lost its one dword a cycle.
3. The serializer's queue read: the context select folded into the entry
   select as one 24-way AND-OR gave 6,735 cells for ``stpb_ncq`` against
   6,742, so synthesis already builds the two levels as cheaply. Not taken.
   Sending the command straight from its queue entry instead of the 128-bit
   frame register would save an estimated 290 cells a port, but a context
   release while the drive holds the frame lets a new command overwrite the
   entry being sent. Not tried.

What is left is mostly function. The command queues hold 10,752 flip-flops
(8 commands of 112 bits for each of three contexts, in four ports) and their
read multiplexers an estimated 1,900 cells a port; flip-flops are 24,852 of
the 68,317 cells. The 8,317 cells over the target would need fewer contexts
or a shallower queue, and release 1.1 keeps three contexts of eight commands.
