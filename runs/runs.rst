Runs
====

Every run of the flow that decided something, in order. Setup and hold are the worst slack at the slow corner in
``func`` (``mbist`` reads the same) unless a row says otherwise, with placement parasitics up to the clock tree and
extracted ones after routing. DRC counts are the router's own markers; sign-off's deck results are in the records.
``runs/signoff.csv`` is written by ``signoff run signoff/gme.toml --record`` and is not edited by hand.

.. list-table::
   :header-rows: 1
   :widths: 18 12 11 11 13 9 9 12 25

   * - run
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis, H = 4
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 46,835 cells
     - synthesis_size.rst
   * - trial, first repair
     - placement
     - -0.706
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - placement_repair.rst
   * - trial, repair again
     - scan stitching
     - -0.137
     - -0.71
     - before the tree
     - 0
     - n/a
     - 648,120
     - placement_repair.rst, memory_stack_channels.rst
   * - run A, wrappers kept apart
     - routing
     - -0.511
     - -1.11
     - -0.016 (fast)
     - 0
     - 0
     - 759,000
     - clock_tree_and_routing.rst
   * - run B, trial outline
     - routing
     - -1.125
     - -1.90
     - -0.011 (fast)
     - 0
     - 0
     - 759,260
     - clock_tree_and_routing.rst, signoff_trial_outline.rst
   * - frozen outline
     - routing
     - -0.759
     - -24.28
     - -0.033 (fast)
     - 0
     - 0
     - 759,027
     - outline_freeze.rst
   * - frozen outline, ECO
     - ECO and GDS
     - -0.407 (sign-off -1.019)
     - -0.66 (sign-off -4.28)
     - +0.004 (sign-off -0.022)
     - 0
     - 0 router; 9,906 minimum-area at sign-off
     - 761,355
     - eco.rst
   * - sign-off parasitics in the flow, registered confident flag
     - ECO and GDS
     - -0.432 (sign-off -0.228)
     - -0.45 (sign-off)
     - +0.018 (sign-off +0.035, shift, fast)
     - 0
     - 0 router; 1 NWell marker at sign-off
     - 786,633
     - parasitics_by_corner.rst
   * - clean checkout, setup left to the extracted ECO (commit e42c19a)
     - sign-off
     - -0.414 (sign-off -0.129)
     - -0.25 (sign-off)
     - -0.023 (sign-off -0.001, fast)
     - 0
     - 0 router; 2 NWell markers at sign-off
     - 778,867
     - incremental_eco.rst
   * - clean checkout, incremental ECO stage (commit 42e44c0)
     - sign-off
     - -0.237 (sign-off +0.052)
     - 0 (sign-off)
     - +0.029 (sign-off +0.043, shift, fast)
     - 0
     - 0 router; 2 NWell markers at sign-off
     - 779,590
     - incremental_eco.rst
   * - clean checkout, NWell row 3 um past the macro (commit 43675b9)
     - sign-off
     - -0.220 (sign-off +0.066)
     - 0 (sign-off)
     - +0.031 (sign-off +0.039, shift, fast)
     - 0
     - 0 router; 0 at sign-off
     - 778,648
     - incremental_eco.rst
   * - trial, two-pass incremental ECO on the ECO database of commit 43675b9
     - second ECO pass
     - -0.039
     - n/a
     - +0.038
     - 0
     - n/a
     - n/a
     - closure.rst
   * - trial, incremental ECO from the routed database of commit 1850e31
     - first ECO pass
     - -0.211
     - n/a
     - +0.030
     - 0
     - n/a
     - n/a
     - closure.rst
   * - clean checkout, sign-off Liberty, scan-enable repair, Kogge-Stone divider, two-pass ECO (commit 1850e31)
     - sign-off
     - +0.017 (sign-off +0.017)
     - 0 (sign-off)
     - +0.047 (sign-off +0.009, shift, fast)
     - 0
     - 0 router; 0 at sign-off
     - 777,113
     - closure.rst, timing_correlation.rst
   * - release 1.0, clean checkout (commit 1c87843)
     - sign-off
     - +0.017 (sign-off +0.017)
     - 0 (sign-off)
     - +0.047 (sign-off +0.009, shift, fast)
     - 0
     - 0 router; 0 at sign-off
     - 777,113
     - closure.rst, handoff_timing.rst
   * - clean checkout, leaf clock buffers kept on their side of the macros (commit b6e0102)
     - last incremental ECO pass, stopped on 1 pin at 326 fF
     - +0.022
     - n/a
     - +0.050
     - 0
     - n/a
     - n/a
     - closure.rst
   * - trial, last ECO pass without repair_design on the database of commit b6e0102
     - last incremental ECO pass
     - +0.021
     - n/a
     - +0.050
     - 0
     - n/a
     - n/a
     - closure.rst
   * - trial, the same database finished by hand to GDS and sign-off
     - sign-off
     - +0.021 (sign-off)
     - 0 (sign-off)
     - +0.040 (sign-off)
     - 0
     - 0 at sign-off
     - 776,890
     - closure.rst
   * - clean checkout, tree fix and last pass without repair_design (commit 7287ca8)
     - sign-off
     - +0.021 (sign-off +0.021)
     - 0 (sign-off)
     - +0.050 (sign-off +0.040, shift, fast)
     - 0
     - 0 router; 0 at sign-off
     - 776,890
     - closure.rst
   * - clean checkout, every planned repeater in the tree stage (commit f563cae)
     - last incremental ECO pass, stopped on 3 pins over a limit
     - -0.271
     - n/a
     - +0.040
     - 0
     - n/a
     - n/a
     - closure.rst
   * - trial, three rounds of the last pass on the first-pass database of commit f563cae
     - last incremental ECO pass
     - +0.046
     - n/a
     - +0.036
     - 0
     - n/a
     - n/a
     - closure.rst
   * - trial, the same database finished by hand to GDS and sign-off
     - sign-off
     - +0.046 (sign-off)
     - 0 (sign-off)
     - +0.036 (sign-off, func, fast)
     - 0
     - 0 at sign-off
     - 777,146
     - closure.rst
   * - release 1.1, clean checkout, three rounds of the last ECO pass (commit 2450c2a)
     - sign-off
     - +0.046 (sign-off +0.046)
     - 0 (sign-off)
     - +0.036 (sign-off +0.036, func, fast)
     - 0
     - 0 router; 0 at sign-off
     - 777,146
     - closure.rst, handoff_timing.rst
   * - release 1.2 trial, ECO of commit 8e17015 on the rebuilt database of release 1.1
     - sign-off
     - +0.046 (sign-off)
     - 0 (sign-off)
     - +0.036 (sign-off, func, fast)
     - 0
     - 0 router; 0 at sign-off
     - 778,439
     - eco_release_1_2.rst
   * - release 1.2, clean checkout of commit 8e17015 (ECO checks by hand after make signoff was stopped)
     - sign-off
     - +0.046 (sign-off)
     - 0 (sign-off)
     - +0.036 (sign-off, func, fast)
     - 0
     - 0 router; 0 at sign-off
     - 778,439
     - eco_release_1_2.rst
   * - release 1.2, one make signoff from a clean checkout of commit 521fc43, and --release on its build
     - sign-off
     - +0.046 (sign-off)
     - 0 (sign-off)
     - +0.036 (sign-off, func, fast)
     - 0
     - 0 router; 0 at sign-off
     - 778,439
     - eco_release_1_2.rst
   * - release 2.0 floorplan trial 1, the plan's arrangement with 10 um bank channels
     - global route
     - n/a (stopped)
     - n/a
     - +0.05 (cts, slow)
     - 1,495
     - n/a
     - 70% placed
     - compact_trial.rst
   * - release 2.0 floorplan trial 2, blockage behind the hypothesis memory
     - placement (diverged)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - compact_trial.rst
   * - release 2.0 floorplan trial 3, rows removed behind the hypothesis memory, density 0.72
     - global route
     - -1.31 (global route); -0.05 (cts)
     - -44.86 (global route)
     - +0.05
     - 0
     - n/a
     - 70.0% placed, 72% after the tree
     - compact_trial.rst
   * - release 2.0 first full pass, trial 3's floorplan to GDS on the trial's build
     - sign-off
     - +0.011 (sign-off); +0.283 shift
     - 0
     - +0.008 (sign-off, shift, fast); +0.039 func
     - 0
     - 0 router; 0 at sign-off
     - 768,531
     - compact_first_pass.rst
   * - release 2.0 second pass, the first pass's database with the clock select buffers
     - sign-off
     - +0.015 (sign-off); +0.283 shift
     - 0
     - +0.021 (sign-off, shift, fast); +0.041 func
     - 0
     - 0 router; 0 at sign-off
     - 768,578
     - compact_first_pass.rst
   * - release 2.0, one make signoff-compact from a clean checkout of commit 4f3af19, and --release on its build
     - sign-off
     - +0.015 (sign-off); +0.283 shift
     - 0
     - +0.021 (sign-off, shift, fast); +0.041 func
     - 0
     - 0 router; 0 at sign-off
     - 768,578
     - compact_release.rst
   * - release 2.1, the repaired TAP, first attempt from commit 47f5127
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - compact_2_1.rst
   * - release 2.1 from a clean checkout of commit da378fb, trst_n held untouched in global placement
     - final database
     - -0.250 (last pass); -2.18 (global route)
     - n/a
     - +0.050
     - 0
     - 0 router
     - n/a
     - compact_2_1.rst
   * - release 2.1 with the long-net and falling-edge TAP stages, commit cd5b865, on the same build
     - sign-off
     - +0.052 (sign-off)
     - 0
     - +0.052 (sign-off, fast); +0.053 shift
     - 0
     - 0 router; 0 at sign-off
     - 769,654
     - compact_2_1.rst
   * - release 2.1, one make signoff from a clean checkout of commit d022858, and --release on its build
     - sign-off
     - +0.052 (sign-off)
     - 0
     - +0.052 (sign-off, fast); +0.053 shift
     - 0
     - 0 router; 0 at sign-off
     - 769,654
     - compact_2_1_release.rst
