Closure: electrical repair in every mode, sign-off's Liberty and the divider carry
==================================================================================

Runs of ``make signoff`` from a clean checkout, each in an empty build folder at 8 threads. The first, of commit
1850e31, carried the fixes of the first sections. It met every check, and failed only because the pending list
still held the capacitance row, under which nothing failed any more. The second, of commit 1c87843, removed that
row and changed nothing else that the flow reads. It was release 1.0, which missed the insertion target in
``shift``. The later sections follow that miss to the run of commit 2450c2a, release 1.1, which passed sign-off and
every own check.

Cause
-----

The run of commit 43675b9 (runs/incremental_eco.rst) ended with two pins over the 300 fF capacitance limit, and
its reports gave these causes:

* Every repair ran under the functional constraints, which hold ``scan_en`` at 0. The resizer leaves a constant
  net alone, so the scan-enable tree was repaired once, at scan stitching, and never after the tree, the
  detailed placement and the routes moved its loads. In ``shift`` one of its buffers drove 379.1 fF.
* The incremental ECO judged slew and capacitance before its own reroute and antenna repair. The buffer on
  ``u_memories.bank_read_data[145]`` was within its limit then and drove 360.5 fF after its rerouted wire and
  three diodes were added. A trial of the new ECO on that run's database shows the same net at 410.5 fF after
  the first pass, and within its limit after the second.
* The flow read setup 0.286 ns worse than sign-off, because it read a newer cell Liberty than sign-off does
  (runs/timing_correlation.rst), and the worst sign-off path, the refit divider's step add, was 30 gates deep.

Fixes
-----

* ``repair_design_all`` (``flow/kit.tcl``) lifts every case analysis of its mode for the repair: ``scan_mode``
  and ``scan_en`` in ``func``, ``scan_mode`` in ``shift``. Placement, scan stitching, global routing, the ECO and
  both incremental passes call it, so each net is repaired in the mode in which it switches. The stitch stage
  builds the scan-enable tree by placement under the shift constraints, as before.
* The incremental ECO runs twice (``eco-fix`` and ``eco-fix-last``). Each pass reads the extraction of the stage
  before it, lifts the case analysis, and buffers with ``sg13g2_buf_8`` at its driver every net within 20% of
  its capacitance limit or 10% of its slew limit, then repairs setup by sizing and hold. The last pass judges the
  extraction of its own final routes, antenna diodes included, and fails on any pin over a slew or capacitance
  limit. Run on the database of the trial above that still had ten pins over, that check stopped the stage, as
  it must.
* The flow reads the platform's cell Liberty, as sign-off does.
* Synthesis maps the dividers' step adders to a Kogge-Stone carry (``flow/synth.tcl``). After synthesis the
  divider's path takes 6.28 ns against 8.96, for 670 more cells (45,905 in all) and 0.76% more cell area.
* ``THREADS`` is pinned at 8 in the Makefile.

Results
-------

Tool lines of the two incremental passes of the run of commit 1850e31 (``eco-fix`` and ``eco-fix-last``)::

    eco_fix: 22 nets near or over slew or capacitance, 22 buffered at their drivers
    eco_fix: 222 cells new, resized or moved, 0 removed, wires of 1122 nets dropped
    worst slack max -0.012
    eco_fix: over slew limit: u_memories.u_histogram1.g_macro.u_macro/A_ADDR[0] 0.7193 against 0.5952
    eco_fix: 1 pins over a slew or capacitance limit

    eco_fix: 5 nets near or over slew or capacitance, 5 buffered at their drivers
    eco_fix: 51 cells new, resized or moved, 0 removed, wires of 233 nets dropped
    worst slack max 0.017
    worst slack min 0.047
    eco_fix: 0 pins over a slew or capacitance limit

The sign-off verdict of that run was::

    FAIL  electrical   28 of 29 items passed, 182 s
            fail pending/*: nothing fails under the pending row gme:electrical: remove the row
    SIGNOFF FAIL gme (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - commit 43675b9
     - commit 1850e31
     - commit 1c87843
   * - cells after synthesis
     - 45,237
     - 45,905
     - 45,905
   * - setup WNS, slow corner, flow's last extraction (ns)
     - -0.220
     - +0.017
     - +0.017
   * - setup WNS, slow corner, sign-off (ns)
     - +0.066
     - +0.017
     - +0.017
   * - hold WNS, sign-off (ns)
     - +0.039 (``shift``, fast)
     - +0.009 (``shift``, fast)
     - +0.009 (``shift``, fast)
   * - pins over capacitance at sign-off
     - 2 (379.1 and 360.5 fF)
     - 0
     - 0
   * - DRC markers at sign-off
     - 0
     - 0
     - 0
   * - cell area (um2), utilization
     - 778,648, 58.0%
     - 777,113, 58.0%
     - 777,113, 58.0%
   * - hold cells, share of cell area
     - 1.71%
     - 1.53%
     - 1.53%
   * - largest insertion delay, ``test_clk`` in ``shift`` (ns)
     - 2.941
     - 3.455
     - 3.455
   * - sign-off verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL (stale pending row)
     - SIGNOFF PASS

The run of commit 1c87843 repeated the run of commit 1850e31 exactly: the final DEF and netlist are identical
and every sign-off figure is equal, apart from the time of the RTL simulation. Its verdict line::

    SIGNOFF PASS gme: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff run signoff/gme.toml --release`` on the same build, with its own output folder, applied the release
bars and passed::

    SIGNOFF PASS gme: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock comparison had nothing to compare in the clean clone, and CI runs it on every landing.

The flow's slack now equals sign-off's to the picosecond at the slow corner. The divider path is no longer among
the worst: the worst setup path of the run of commit 1850e31 runs through the seed unit's prediction adder.

Insertion delay in ``shift``
----------------------------

The project's insertion-delay check failed in both runs::

    insertion_delay: FAIL shift    test_clk 3.455 ns at u_memories.u_hypothesis.read_data[51]$_DFFE_PN0P_/CLK, limit 3.0
    insertion_delay: PASS func     core_clk 2.762 ns at u_memories.u_hypothesis.read_data[51]$_DFFE_PN0P_/CLK, limit 3.0

In ``shift`` the scan clock reaches the core clock mux about 0.69 ns later than ``core_clk`` does in ``func``,
because its repeaters run from the south pin around the memory stack. That left the earlier runs little room
(2.941 ns in the run of commit 43675b9). In these runs 33 register clock pins are over 3.0 ns, under five leaf
buffers. Three of those leaf buffers hang from a second-level cluster buffer on the other side of a macro:

.. list-table::
   :header-rows: 1
   :widths: 28 28 44

   * - leaf buffer
     - driven by
     - macro between them
   * - ``clkbuf_leaf_326`` at (1923, 1050) um
     - ``clkbuf_leaf2_108`` at (1953, 1213) um
     - hypothesis memory, y 1090 to 1209 um
   * - ``clkbuf_leaf_312`` at (1559, 1077) um
     - ``clkbuf_leaf2_104`` at (1586, 1213) um
     - hypothesis memory
   * - ``clkbuf_leaf_125`` at (328, 1111) um
     - ``clkbuf_leaf2_41`` at (319, 960) um
     - histogram 0, y 971 to 1090 um

The tree builder's placement estimate sees a straight wire of about 190 um. The routed net goes around the
macro: ``clkbuf_leaf2_108`` drives 385 fF with a 0.28 ns slew and takes 0.61 ns, against about 0.15 ns for a
leaf buffer elsewhere, and the other two loads of that net, ``clkbuf_leaf_324`` and ``clkbuf_leaf_325``, read
3.19 ns. The second-level clustering ignores the macros even with ``-obstruction_aware``, which only keeps the
buffers off them. The fix that follows from this is in the tree stage: connect each leaf buffer to a
second-level buffer on its own side of every macro (``clkbuf_leaf2_109`` at (1864, 1058) um is one for
``clkbuf_leaf_326``).

Tree fix after the release
--------------------------

Commit b6e0102 adds that step to ``flow/cts.tcl``. On the stitch database of the run of commit 1850e31 it moved
five leaf buffers, among them::

    cts: clkbuf_leaf_125_core_clock moved from clkbuf_leaf2_41_core_clock to clkbuf_leaf2_52_core_clock, 71 um away
    cts: clkbuf_leaf_312_core_clock moved from clkbuf_leaf2_104_core_clock to clkbuf_leaf2_112_core_clock, 106 um away
    cts: clkbuf_leaf_326_core_clock moved from clkbuf_leaf2_108_core_clock to clkbuf_leaf2_109_core_clock, 66 um away

The clean ``make signoff`` of that commit routed and repaired the design (the route stage read -1.358 ns, the ECO
-0.268 ns, the first incremental pass -0.272 ns and the last +0.022 ns), but the last pass stopped on its own
check::

    eco_fix: over capacitance limit: fanout22142/X 0.3262 against 0.3000
    Error: eco_fix.tcl, 242 eco_fix: 1 pins still over a slew or capacitance limit after the last pass

``fanout22142`` did not exist before that pass. Its repair_design, which estimates new nets from placement and
counts antenna diodes as fanout, had split a net by a single-strength buffer driving four inverters 700 um apart.
The last pass now leaves repair_design out and buffers only the nets that its extraction shows near a limit. Run
again that way on the same input, the last pass ended with no pin over a limit::

    eco_fix: 2 nets near or over slew or capacitance, 2 buffered at their drivers
    eco_fix: 22 cells new, resized or moved, 1 removed, wires of 33 nets dropped
    worst slack max 0.021
    worst slack min 0.050
    eco_fix: 0 pins over a slew or capacitance limit

``make insertion-delay`` on the database that the stopped pass wrote reads::

    insertion_delay: PASS shift    test_clk 2.993 ns at u_memories.u_field0_bank3.read_data[0]$_DFFE_PN0P_/CLK, limit 3.0
    insertion_delay: PASS func     core_clk 2.384 ns at u_memories.u_field0_bank3.read_data[0]$_DFFE_PN0P_/CLK, limit 3.0

The stages after it were then finished by hand on that database, outside ``make``: ``flow/final.tcl`` and the
stream-out, ``signoff run signoff/gme.toml`` with ``-D flow`` pointing at it, and ``make insertion-delay
hold-buffers`` with ``CHECK_DB`` set to its final database. The sign-off passed every check::

    SIGNOFF PASS gme: 30 passed; not applicable: frozen, rebuilt, levels, faults
    insertion_delay: PASS shift    test_clk 2.984 ns at u_memories.u_field0_bank3.read_data[0]$_DFFE_PN0P_/CLK, limit 3.0
    hold_buffers: all but clock   699 cells    11414.4 um2   1.47% of 776889.8 um2 of standard cells

Setup was +0.021 ns at the slow corner, hold +0.040 ns, DRC clean, and static drop 0.418% at the parallel BIST
run's power. The tree fix clears the detours, but the scan clock's late arrival at the mux leaves only 16 ps to
the target. This trial is not a clean ``make signoff``: the other own checks and the views were not run on it, so
the miss stays in ``signoff/pending`` until a clean run of both changes passes.

Clean run of the tree fix
-------------------------

The clean ``make signoff`` of commit 7287ca8, which carries the tree fix and the last pass without repair_design,
repeated the trial above exactly: the same figures at every stage, and at the end::

    SIGNOFF PASS gme: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    insertion_delay: PASS shift    test_clk 2.984 ns at u_memories.u_field0_bank3.read_data[0]$_DFFE_PN0P_/CLK, limit 3.0
    own-checks: PASS

Setup was +0.021 ns at the slow corner and hold +0.040 ns (``shift``, fast). That closed the insertion miss, and
its row left ``signoff/pending``. The 16 ps left on ``test_clk`` came from a fault in the flow, found by reading
the scan clock's path stage by stage on that database.

Scan clock repeaters
--------------------

The path from the ``test_clk`` pin to the core clock mux on the database of that run, at the slow corner::

    0.143 ^ scan_clock_port21803/X (sg13g2_buf_16)
    0.571 ^ input21005/X (sg13g2_buf_4)          324 fF, 0.523 ns slew
    0.971 ^ scan_clock_core_321804/X (sg13g2_buf_16)
    0.982 ^ u_core_clock_mux.u_cell/A1 (sg13g2_mux2_2)

``core_clk`` reaches the other input of the mux at 0.348 ns. The strength-4 buffer that placement put on the port
drove the whole way to the last repeater, because the other two repeaters of the path were never placed. The tree
stage's log said so only in warnings::

    [WARNING STA-0363] pin 'scan_clock_core_3/A' not found.
    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified

``insert_buffer`` appends a number to the name that it is given, and ``add_repeaters`` (``flow/kit.tcl``) looked
for the next load pin under the bare name. Every string of repeaters in the tree stage lost all but the repeater
nearest its load: the scan clock to both muxes, ``core_clk`` to its mux, and the macro clock gates. Commit
f563cae takes the new repeater as the driver of the load's net and stops the stage if none is there. On the stitch
database of commit b6e0102, the tree stage's own estimates moved as follows.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure (placement estimate, slow corner)
     - before
     - after
   * - ``test_clk`` to the latest register in ``shift`` (ns)
     - 2.953
     - 2.690
   * - mean latency of the core tree on ``test_clk`` (ns)
     - 2.793
     - 2.530
   * - pin-edge registers of the memories on ``core_clk`` (ns)
     - 1.960 to 2.041
     - 2.040 to 2.121
   * - lead of the macro clocks on their pin-edge registers (ns)
     - 0.388 to 0.590
     - 0.320 to 0.613

Rounds of the last ECO pass
---------------------------

The clean ``make signoff`` of commit f563cae routed and repaired the design (route -1.368 ns, ECO -0.273 ns, first
incremental pass -0.182 ns with no pin over a limit), and then stopped in the last pass::

    eco_fix: over slew limit: u_memories.u_histogram0.g_macro.u_macro/A_DIN[4] 1.0071 against 0.5952
    eco_fix: over slew limit: u_memories.u_histogram0.g_macro.u_macro/A_DIN[5] 0.8234 against 0.5952
    eco_fix: over capacitance limit: u_memories.u_histogram0.g_macro.u_macro/A_DOUT[7] 0.0840 against 0.0640
    Error: eco_fix.tcl, 247 eco_fix: 3 pins still over a slew or capacitance limit after the last pass

The pass had dropped the wires of 238 nets on 7 changed cells. Three nets between the cells west of histogram 0 and
the memory's pins came back three to four times longer: the net from the delay cell ``hold21747`` to ``A_DIN[4]``
went from 146 to 519 um of wire and from 26 to 103 fF, and setup went from -0.182 to -0.271 ns. Commit 2450c2a
runs the last pass in rounds (``flow/eco_fix_rounds.sh``), each on the previous round's own extraction, while a pin
is over a limit or setup or hold is missed, and fails the stage if a pin is still over after the third round. On
that run's first-pass database the rounds read:

.. list-table::
   :header-rows: 1
   :widths: 16 28 20 18 18

   * - round
     - nets buffered, cells changed
     - pins over a limit
     - setup (ns)
     - hold (ns)
   * - 1
     - 1, 7
     - 3
     - -0.271
     - +0.040
   * - 2
     - 5, 22
     - 1 (``A_DIN[7]``, 0.97 ns)
     - +0.046
     - +0.036
   * - 3
     - 1, 3
     - 0
     - +0.046
     - +0.036

The reroute itself was not changed: it still plans new guides for the dropped nets with a full global route,
and the corner west of histogram 0 is where it detoured in both rounds that missed.

That database, finished by hand to GDS (``flow/final.tcl`` at 4 threads and the stream-out) and judged by
``signoff run signoff/gme.toml`` with ``-D flow`` pointing at it, passed every check, and the own insertion check
on its final database passed with 176 ps to spare::

    SIGNOFF PASS gme: 30 passed; not applicable: frozen, rebuilt, levels, faults
    insertion_delay: PASS shift    test_clk 2.824 ns at u_memories.u_field0_bank3.read_data[21]$_DFFE_PN0P_/CLK, limit 3.0
    insertion_delay: PASS func     core_clk 2.542 ns at u_memories.u_field0_bank3.read_data[21]$_DFFE_PN0P_/CLK, limit 3.0

Setup was +0.046 ns at the slow corner and hold +0.036 ns (``func``, fast). ``core_clk`` reaches its registers
0.17 ns later than in the run of commit 7287ca8, through the repeater that its path now has.

Release 1.1
-----------

The clean ``make signoff`` of commit 2450c2a, in an empty build folder at 8 threads, is the release run of
release 1.1. It repeated the run of commit f563cae up to the last ECO pass, and that pass repeated the rounds
above: three rounds, the third with no pin over a limit. The final DEF, netlist and database are byte-identical
to those of the rounds trial finished by hand. Its verdict and own checks::

    eco_fix_rounds: PASS after round 3
    SIGNOFF PASS gme: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    insertion_delay: PASS shift    test_clk 2.824 ns at u_memories.u_field0_bank3.read_data[21]$_DFFE_PN0P_/CLK, limit 3.0
    hold_buffers: PASS 1.53% of the cell area, limit 10%
    own-checks: PASS

``runs/signoff.csv`` is that run's ``--record``. ``signoff run signoff/gme.toml --release`` on the same build, with its
own output folder, applied the release bars and passed::

    SIGNOFF PASS gme: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - commit 1c87843 (release 1.0)
     - commit 7287ca8
     - commit 2450c2a (release 1.1)
   * - setup WNS, slow corner, sign-off (ns)
     - +0.017
     - +0.021
     - +0.046
   * - hold WNS, sign-off (ns)
     - +0.009 (``shift``, fast)
     - +0.040 (``shift``, fast)
     - +0.036 (``func``, fast)
   * - largest insertion delay, ``test_clk`` in ``shift`` (ns)
     - 3.455
     - 2.984
     - 2.824
   * - largest insertion delay, ``core_clk`` in ``func`` (ns)
     - 2.762
     - 2.375
     - 2.542
   * - cell area (um2), utilization
     - 777,113, 58.0%
     - 776,890, 58.0%
     - 777,146, 58.0%
   * - hold cells, share of cell area
     - 1.53%
     - 1.47%
     - 1.53%
   * - static drop, worst rail at the parallel BIST run's power
     - 0.419% (``VSS``)
     - 0.418%
     - 0.419%
   * - DRC markers at sign-off
     - 0
     - 0
     - 0
   * - sign-off verdict, own checks
     - SIGNOFF PASS, insertion check failed
     - SIGNOFF PASS, all pass
     - SIGNOFF PASS, all pass

Not run
-------

The trial of the new ECO on the database of commit 43675b9 ran both passes but did not continue to GDS or
sign-off. The typical corner is judged by sign-off only.
