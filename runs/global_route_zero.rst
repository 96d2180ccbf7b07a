Global route overflow in the frozen outline
============================================

The flow of commit 3087187 was run through global route at four threads in
the frozen outline, and two changes were judged there: global placement aims
at 0.9 of routing capacity, and met3 keeps no global-route reserve. Congested
gcells after the route's repair fell from 323 to 34, and setup at ss stayed
positive. Zero was **not** reached. The 34 gcells that remain are one or two
tracks over on met1, in the tag map of port 3. Detailed routing of the result
ends with no violation.

Maps
----

The maps show the standard cells as green shading by density in 20 um bins,
the SRAMs in blue and each congested gcell of the congestion report in red,
drawn at three pixels at least. ``scripts/congestion_map.py`` draws them from
the stage's DEF and report, for example::

    python3 scripts/congestion_map.py --def build/pnr/8_groute.def \
      --lef build/lib/sky130_fd_sc_hd.lef build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
      --report build/pnr/reports/8_groute.congestion.rpt --out map.png

.. figure:: images/global_route_zero_before.png

   Before: 323 congested gcells, commit 3087187.

.. figure:: images/global_route_zero_after.png

   After: 34 congested gcells, both changes.

Cause
-----

Every congested gcell was horizontal, and every one sat in one of four
clusters in the logic bands: near x = 850 um in both bands, near 1480 um in
the north band and near 2000 um in the south band. They run as vertical
stripes through the middle of each port's logic, where its tag map lies
(the registers there are ``u_portN.u_tagmap`` ones). The SRAM pin faces,
the gap mouths, the channel and the west pin rows had few or none. The
route's own table gave met1 240 and met3 107 congested edges, with the
vertical layers far from full::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    met1            736131        258922           35.17%             2 /  0 / 240
    met2           1264142        307656           24.34%             0 /  0 /  0
    met3            747248        292722           39.17%             1 /  0 / 107
    met4            607709         76411           12.57%             0 /  0 /  0

Counted on the route guides, 1,077 horizontal wires crossed the column at
x = 869 um in the south band. They used 11 to 17 tracks, mostly 13 to 16, in
each gcell from the south edge up to about 480 um, against 13 to 16 of
capacity, while the columns at 700 and 1100 um carried 740 and 431. Each
outer port's logic spans the band from its drive-to-host buffer in the west
column to its host-to-drive buffer in the east one, and the inner port's west pins cross it on the way to their own
logic, so the horizontal cut through the tag map is close to full across the
whole band. The placer had already thinned the cells there (the paler middle
of each cluster), so spreading cells moves that cut rather than shrinking
it, and the overflow moves with the placement seed: a second seed gave 180
gcells on the same scripts.

The placer's own estimate ended above capacity. In its last look at the
routes the top 1% of gcells stood at 1.135 times capacity and the top 5% at
1.057 horizontally, against a target of 1.0, and the clock tree and the
repairs then add about 11,600 cells and 7,000 clock nets.

Changes
-------

Global placement aims at 0.9 of capacity (``PLACE_ROUTABILITY_TARGET`` in
``flow/stpb_cluster/setup.tcl``), so that it makes room for the wires that
come later. This cut the congested gcells from 323 to 109, and from 180 to
100 with the second seed. Setup at ss after the route's repair improved on
both seeds.

met3 keeps no reserve in global route (``flow/stpb_cluster/route.tcl``).
Once the placement had changed, the overflow still sat on met1 and met3
together across the tag maps, with met2 and met4 at a quarter of their
tracks or less. In the bands met3 holds no cell pins and no rails, and its
only shapes there are the supply vias under the met4 straps, so its 10%
reserve guarded little. met1 keeps its 0.45 cut, because the cells' pins are
reached through it. This change alters the capacity that the count is
measured against rather than the wires, and detailed routing is what shows
that the extra met3 tracks are usable (no violations, below).

===============================  =========  ==============  ==============  ==========  ==============
Run (four threads, commit        Congested  Setup at ss     Hold at ff      Router      Detailed route
3087187 and changes)             gcells     (global route)  (global route)  violations  time
===============================  =========  ==============  ==============  ==========  ==============
Before                           323        -0.166 ns       +0.078 ns       not run     not run
Placement at 0.9 of capacity     109        +0.278 ns       +0.073 ns       not run     not run
Both changes (kept)              34         +0.117 ns       +0.076 ns       0           27 s
===============================  =========  ==============  ==============  ==========  ==============

Setup at ss after the clock tree was +0.368 ns before and +0.365 ns with the
changes. On the kept layout the global route stage took 54 s and the
detailed route stage 67 s, 27 s of it in the router's first pass (eight
rounds) and the rest in the antenna repair, a second pass over 69 diodes and
extraction. Extracted, setup at ss is +0.251 ns and hold at ff +0.073 ns,
and no antenna fault remains. The floorplan is
unchanged, since no blockage was added, and ``make check-floorplan`` passes
(156 checks, 0 failed).

Other trials
------------

Each row changes one thing against the row it names, and each ran through
global route with its repair.

===========================================================  =========  ==============
Trial                                                        Congested  Setup at ss
                                                             gcells     (global route)
===========================================================  =========  ==============
Before, second placement seed                                180        +0.089 ns
Placement at 0.9 of capacity, second seed                    100        +0.127 ns
Before, placement density 0.50                               152        +0.001 ns
Before, placement density 0.45                               145        -0.078 ns
Before, the route's layer cuts also set for placement        296        -0.158 ns
Placement at 0.9, the route's layer cuts set for placement   206        +0.229 ns
Placement at 0.8 of capacity                                 183        +0.137 ns
Placement at 0.9, one site of padding on flops and gates     298        +0.158 ns
Placement at 0.9, first route without timing weights         60         +0.212 ns
Placement at 0.9, the whole route again after the repair     105        +0.163 ns
Both changes, met1 cut at 0.40                               4          +0.177 ns
===========================================================  =========  ==============

Lower density spreads the clusters into one another but leaves the cut
through each tag map. Flops and clock gates carry met1 blockages, so padding
them was tried to free met1 in the tag maps, and was worse. Without timing
weights the router ran 26 rounds instead of 13 and halved the overflow, but
the repair's hold buffers (about 2,300) brought some back, and critical nets
lose their short routes, so it was not kept. With timing weights the router
ended after 13 of the 100 rounds allowed, while each still removed 5 to 10%
of the overflow, once every congested edge (108 there) still had free
tracks below the cut capacity. A smaller met1 cut comes near zero, but no
reading of the map says that the cells need less of met1 for their pins, so
it was not taken.

Open
----

Of the 34 gcells, 24 lie in the tag map of port 3 (most between x = 840
and 880 um, y = 130 to 430 um), four in that of port 0, five in that of
port 1 and one in that of port 2, all on met1. Reaching zero needs fewer
wires across that cut, which the frozen column order and pins fix, or more
horizontal capacity. The overflow varies by a factor of about two
with the placement seed, so a later change anywhere before global route
can move it either way. The new clock tree will add inverters in the bands
and was not part of these runs. Hold after detailed routing was read from
the flow's extracted figure only, and DRC, LVS and the sign-off checks were
not run on this layout.
