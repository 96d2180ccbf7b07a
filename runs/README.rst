Runs
====

One row for each run of the flow that decided something. Slack is at
ss_100C_1v60 with ideal clocks until a clock tree is built; hold is judged
from the clock tree on. Overflow and DRC count need a global and a detailed
route. Area is the standard-cell area that the placer reports, taps and
repair buffers included, and utilization counts the SRAMs too.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Contexts
     - Stage reached
     - WNS core_clk (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Utilization
   * - `signoff_9`_
     - 4fa0f2a
     - 3
     - whole sign-off, SIGNOFF PASS (30 passed); own checks 10 of 10; the layout of `signoff_8`_
     - +0.662
     - 0
     - +0.076
     - 0
     - 0
     - 1.343
     - 53.5%
   * - `signoff_8`_
     - 5a0233f
     - 3
     - whole sign-off, SIGNOFF FAIL (28 passed, faults failed on a planted fault's patch); own equivalence check failed on rebuilt gate copies
     - +0.662
     - 0
     - +0.076
     - 0
     - 0
     - 1.343
     - 53.5%
   * - `signoff_8`_ (first layout)
     - cdaca86
     - 3
     - whole sign-off stopped during DRC; own floorplan check failed (a register 302 um from a spare group)
     - +0.521
     - 0
     - +0.081
     - 0
     - --
     - --
     - --
   * - `spare_eco_1_2`_
     - this record's commit, on the build of 6c09f27
     - 3
     - trial spare ECO on the final stage, sign-off layout checks (8 passed, not signed off)
     - +0.521
     - 0
     - +0.078
     - --
     - 0
     - 1.332
     - 53.4%
   * - `release_1.2`_
     - 6c09f27
     - 3
     - sign-off with the release bars, SIGNOFF PASS
     - +0.521
     - 0
     - +0.078
     - 0
     - 0
     - 1.332
     - 53.4%
   * - `signoff_7`_
     - 6a9a71f
     - 3
     - whole sign-off, SIGNOFF PASS (30 passed)
     - +0.521
     - 0
     - +0.078
     - 0
     - 0
     - 1.332
     - 53.4%
   * - `layout_1_2`_
     - f88dc64
     - 3
     - ECO stage, trial 32 of thirty-two (the repaired RTL)
     - +0.521
     - 0
     - +0.078
     - 0
     - --
     - 1.332
     - 53.4%
   * - `signoff_6`_
     - 2d09327
     - 3
     - sign-off (record run), routing and DRC fail on one spare tie net, verdict not printed
     - +0.529
     - 0
     - +0.092
     - 0
     - 1
     - 1.314
     - 53.1%
   * - `layout_1_2`_
     - 2d09327
     - 3
     - ECO stage, trial 18 of nineteen
     - +0.529
     - 0
     - +0.092
     - 0
     - 0
     - 1.314
     - 53.1%
   * - `release_1.1`_
     - 37df5e6
     - 3
     - sign-off with the release bars, SIGNOFF PASS
     - +0.518
     - 0
     - +0.097
     - 0
     - 0
     - 1.298
     - 52.8%
   * - `signoff_5`_
     - 4dc1b4e
     - 3
     - sign-off (record run), SIGNOFF PASS
     - +0.518
     - 0
     - +0.097
     - 0
     - 0
     - 1.298
     - 52.8%
   * - `layout_1_1`_
     - 0ed54c5
     - 3
     - ECO stage, trial 8 of eight
     - +0.518
     - 0
     - +0.097
     - 0
     - 0
     - 1.298
     - 52.8%
   * - `area_recovery`_
     - 735b1ef
     - 3, 1
     - synthesis of each unit alone
     - 
     - 
     - 
     - 
     - 
     - 0.897 (units), 0.878 (flat)
     - 
   * - `release_1.0`_
     - b9b0ea2
     - 3
     - sign-off with the release bars, SIGNOFF PASS
     - +0.401
     - 0
     - +0.058
     - 15 gcells
     - 0
     - 1.372
     - 53.9%
   * - `signoff_4`_
     - 24b026a
     - 3
     - sign-off, SIGNOFF PASS
     - +0.401
     - 0
     - +0.058
     - 15 gcells
     - 0
     - 1.372
     - 53.9%
   * - `clock_tree_h`_
     - f6acf18
     - 3
     - detailed route, clock report
     - +0.605
     - 0
     - +0.057
     - 262 gcells
     - 0
     - 1.375
     - 54.0%
   * - `global_route_zero`_
     - 800fd0f
     - 3
     - detailed route
     - +0.251
     - 0
     - +0.073
     - 34 gcells
     - not run (0 router violations)
     - 1.382
     - 54.1%
   * - `eco_stage`_
     - 3087187
     - 3
     - ECO stage, 0 changes; sign-off slack and electrical
     - +0.164
     - 0
     - +0.005
     - 323 gcells
     - not run
     - 1.381
     - 54.1%
   * - `signoff_3`_
     - c664ead
     - 3
     - sign-off, killed for memory, rest run by check
     - +0.165
     - 0
     - +0.005
     - 323 gcells
     - 0 (port skew fails)
     - 1.381
     - 54.1%
   * - `signoff_2`_
     - 35c8794
     - 3
     - sign-off
     - +0.438
     - 0
     - +0.052
     - 20 gcells
     - 0 (SIGNOFF PASS)
     - 1.325
     - 53.3%
   * - `clock_balance`_
     - f08f389
     - 3
     - GDS
     - +0.306
     - 0
     - +0.057
     - 20 gcells
     - 0
     - 1.325
     - 53.3%
   * - `signoff_1`_
     - 934667f
     - 3
     - sign-off, incomplete
     - passes
     - 0
     - passes (removal in shift -0.570)
     - 13 gcells
     - 0 (antenna: 7 nets)
     - 1.249
     - 52.1%
   * - `route_names_antenna`_
     - 934667f
     - 3
     - GDS
     - +0.506
     - 0
     - +0.056
     - 13 gcells
     - 0
     - 1.249
     - 52.1%
   * - `band_branches_route`_
     - a09950f
     - 3
     - GDS
     - +0.506
     - 0
     - +0.056
     - 13 gcells
     - 0
     - 1.249
     - 52.1%
   * - `global_route_mouths`_
     - after ce7f18a
     - 3
     - global route
     - -1.262
     - -2.912
     - +0.050
     - 18 gcells
     - not run
     - 1.264
     - 52.4%
   * - `trial_placement_4`_
     - RTL before 17cd063
     - 4
     - detailed placement
     - +0.735
     - 0
     - not judged
     - not run
     - not run
     - 1.438
     - 52.1%
   * - `contexts`_
     - 17cd063
     - 3, 4, 5
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 0.830, 0.999, 1.172
     - 
   * - `trial_placement_3`_
     - 3e8b941
     - 3
     - detailed placement
     - +0.011
     - 0
     - not judged
     - not run
     - not run
     - 1.196
     - 51.4%
   * - `clock_tree_1`_
     - ce7f18a
     - 3
     - global route
     - -0.788
     - -2.75
     - +0.077
     - 222
     - not run
     - 
     - 52.5%
   * - `read_path_split`_
     - 5b944a7
     - 3
     - detailed placement
     - +1.005
     - 0
     - not judged
     - not run
     - not run
     - 1.192
     - 51.3%

.. _global_route_zero: global_route_zero.rst
.. _band_branches_route: band_branches_route.rst
.. _global_route_mouths: global_route_mouths.rst
.. _trial_placement_4: trial_placement_4.rst
.. _contexts: contexts.rst
.. _trial_placement_3: trial_placement_3.rst
.. _clock_tree_1: clock_tree_1.rst
.. _read_path_split: read_path_split.rst
.. _route_names_antenna: route_names_antenna.rst
.. _signoff_1: signoff_1.rst
.. _signoff_2: signoff_2.rst
.. _signoff_3: signoff_3.rst
.. _clock_balance: clock_balance.rst
.. _clock_tree_h: clock_tree_h.rst
.. _eco_stage: eco_stage.rst
.. _signoff_4: signoff_4.rst
.. _release_1.0: release_1.0.rst
.. _area_recovery: area_recovery.rst
.. _layout_1_1: layout_1_1.rst
.. _signoff_5: signoff_5.rst
.. _release_1.1: release_1.1.rst
.. _release_1.2: release_1.2.rst
.. _spare_eco_1_2: spare_eco_1_2.rst
.. _layout_1_2: layout_1_2.rst
.. _signoff_6: signoff_6.rst
.. _signoff_7: signoff_7.rst
.. _signoff_8: signoff_8.rst
.. _signoff_9: signoff_9.rst
.. _repairs_after_1_2: repairs_after_1_2.rst
