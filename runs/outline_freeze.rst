Frozen outline and edge faults
==============================

The layout checks of sign-off found two faults on the routed trial outline, whose core equalled the die. Three
macros stood outside the die, and 20 port pins were shorted to the supply grid.

``place_macro`` moves a macro by up to one track pitch so that most of its Metal2 pins lie on tracks. The east
bank row and the hypothesis memory were placed flush with the east edge and moved east:

.. code-block:: text

   [INFO MPL-0035] Macro u_memories.u_field0_bank3.g_macro.u_macro placed. Bounding box (1627.620um,
   1271.520um), (2044.260um, 1462.860um). Orientation R0
   [INFO MPL-0035] Macro u_memories.u_hypothesis.g_macro.u_macro placed. Bounding box (1259.460um,
   1082.740um), (2043.940um, 1201.520um). Orientation R0

With the core on the die edge, the outermost Metal1 rails lay on the edge, and their via stacks under each
TopMetal1 strap overlapped the Metal2 pins below the VSS strap at x = 13.9 to 23.9 um on the south edge and below
a VDD strap at x = 203 to 213 um on the north edge. The TopMetal1 via landing reached 0.63 um below the die.

The floorplan stage now places each macro with ``place_macro`` and then moves a macro that crossed its planned
edge back by whole track pitches, so its pins stay on the same tracks. Every macro takes the offset 0.42 um on
the 0.48 um Metal2 grid. The east bank row stands 0.06 um inside the core edge and the hypothesis memory 0.38 um,
and the bank channels are 30.24 um. The floorplan check tests that every macro lies inside the core and the die.
On the trial database it fails the three macros, and ``make check-floorplan-fails`` shows it failing on a macro
moved 0.42 um past the die.

The core now stands 3.78 um in from the north and south die edges and 1.92 um from the east and west edges,
derived in the specification under Main sizes and margins. The north and south pins keep 1 um clear of every
TopMetal1 strap column.

At the same time the outline was fixed from the stitched cell area of the trial run (717,844 um2) and the macros
(971,617 um2) for 56% at 1.4:1. The stitched design on the new outline measured 55.9%, within a point, so no
second iteration was needed.

On the new outline global routing overflowed by one track in 15 gcells (10 on Metal3) at the corner where the
bank buses meet the hypothesis memory, and stopped with ``GRT-0116``. The Metal3 adjustment went from 0.45 to
0.35, which routed without overflow. The detailed routes of 21 nets then broke the antenna rule, which the
diodes of the global routing stage had covered on the trial run. The route stage now repairs antennas on the
detailed routes in rounds, which took the count from 21 nets to 5 and then 0 (46 diodes), with no router
violation left.

====================================== ========================= =========================
figure                                 trial outline             frozen outline
====================================== ========================= =========================
core (um)                              2,043.84 x 1,462.86       2,056.80 x 1,466.64
die (um)                               same as the core          2,060.64 x 1,474.20
utilization after stitching            56.5%                     55.9%
macros outside the die                 3                         0
global route overflow                  0                         15, then 0 at Metal3 0.35
setup WNS / TNS at global route        -0.48 / -5.40 ns          -0.54 / -10.36 ns
detailed route violations              0                         0
antenna violations after routing       0                         21, 0 after repair
sign-off placement, grid, routing,     macros and routing failed all pass
macros                                 (20 pin shorts)
====================================== ========================= =========================

Timing of the frozen outline by stage, in ns (setup at the slow corner, hold at both corners; ``mbist`` reads the
same as ``func``). The stage after stitching uses placement parasitics, the routed stage extracted ones.

============ ================= ================= ================= =================
stage        func setup WNS    func setup TNS    func hold WNS     shift hold WNS
                                                 slow / fast       slow / fast
============ ================= ================= ================= =================
stitch       -0.077            -0.45             before the tree   0.184 / 0.042
clock tree   -0.087            -0.95             0.072 / 0.051     0.201 / 0.052
route        -0.759            -24.28            0.060 / -0.033    0.069 / -0.033
============ ================= ================= ================= =================

The routed setup misses are the confident-flag path from ``u_ingest.vector_q[28]`` to the ``write_data_q[31]``
registers of the field banks, where a ``sg13g2_nor2b_2`` drives 0.35 pF with a 2.26 ns slew (-0.76 ns), and the
``seed_ready`` input into ``u_seed`` (-0.46 ns). The fast-corner hold misses are collar registers of field 0
bank 3. Neither is a fault of the outline, and both are left for timing repair.

