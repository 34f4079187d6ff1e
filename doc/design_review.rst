Design review
=============

The plan was reviewed against the requirements before design work started, and reviewed again later with cases
found by reading the plan. Each row gives a case that failed on the plan, its severity, the change that the
specification now carries, and the test or run that covers it. Bench runs are named by their ``+test`` value.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With registered read data a histogram update spans three cycles, so the read of vector i + 1 comes before
       the write of vector i. A field of 2,040 equal vectors ends with 1,020 in its bin, and 1,000 pan vectors
       followed by 1,040 vectors alternating between bins B and C picks B.
     - serious
     - One-entry forward of the pending word when two successive updates fall in one word, and whole-word
       writes.
     - ``histogram`` run: the all-equal field and the split field, then a field whose few confident vectors make
       the peak the result, so that the peak is seen at the seed port.
   * - 2
     - Field N + 1 sent at full rate right behind field N waited for N's verify and refit and reached the seed
       port 35,390 cycles after its last vector at H = 4.
     - serious
     - A new field is accepted once the previous one has left the verify array and its refit has started. The
       refit reads the banks over its own path with its own divider and overlaps the next field. The previous
       field's model is scored in the last pass.
     - ``workload`` run, fields back to back at full rate, ``FIGURE model_latency_cycles``.
   * - 3
     - A field with no confident vector left the candidate store with stale words and the generator redrew
       forever. One inlier at (10, 5) gives a refit determinant of 0 and a 0/0 model.
     - serious
     - Valid-candidate count per store, at most 16 redraws per slot and then the peak model, and a refit that
       keeps its input model when n < 2 or the determinant is zero, with status bits in the header.
     - ``degenerate`` run: confidence threshold 255, one confident vector at (10, 5), a 2 x 2 confident patch,
       residual threshold 0.
   * - 4
     - No read, write or write-through is allowed in the cycle before and after ``A_BIST_EN`` changes. A
       controller that raises it with its first write breaks the rule, and so do scan flops driving the enables
       at random in shift. The kit's model does not check it.
     - serious
     - Both ports idle for one cycle on each side of every change, ``A_MEN`` and ``A_BIST_MEN`` held low by the
       test-mode bit, and an assertion in the memory wrapper.
     - ``mbist`` run with the assertion live; the scan shift simulation.
   * - 5
     - A two-stage release of ``hresetn`` loses an AHB write in the first cycle after reset, and one of
       ``trst_n`` leaves the TAP two states behind the tester.
     - serious
     - ``hresetn`` and ``trst_n`` act directly and are timed as synchronous inputs. ``core_rst_n`` keeps its
       two-stage release.
     - ``resets`` and ``reset_tap`` runs: an AHB write in the first cycle after ``hresetn`` rises, and an IDCODE
       read that leaves Test-Logic-Reset on the first ``tck`` after ``trst_n`` rises.
   * - 6
     - With ``scan_en`` held high in the shift constraints only shift paths are timed, and a capture path from
       the core tree to the fabric tree misses hold by 1.45 ns.
     - serious
     - ``scan_en`` is left free in the ``shift`` constraints, so shift and capture are both timed at
       ``test_clk``, and the hold cells that capture needs are counted.
     - Sign-off timing in ``shift``; the hold-buffer script.
   * - 7
     - The macros need 0.9 to 1.07 ns of hold on address and data at the slow corner against 0.34 ns of
       clock-to-output, so hold cells on all inputs take 10.6% of the cell area.
     - serious
     - ``A_BM`` and ``A_BIST_BM`` tied high, each macro clocked ahead of its pin-edge registers (aimed at
       0.6 ns; 0.31 to 0.55 ns at the tree in run 3 of runs/incremental_eco.rst, where hold cells took 1.71% of
       the cell area), and falling-edge launch held in reserve.
     - The hold-buffer script on the routed design, with macro-input, shift and capture cells apart.
   * - 8
     - A row of four banks with 30 um channels leaves 181 um west of the banks, where the 597 um histogram
       memories cannot stand.
     - serious
     - The floorplan is drawn with coordinates: the memory stack stands west of the centre, the bank buses
       run along the collar bands to the corridor that holds the verify array.
     - The trial placement and its picture, the congestion map at global route and the floorplan check.
   * - 9
     - A residual threshold written during field N and taken at field N + 1's start splits N's passes between two
       thresholds.
     - minor
     - Both thresholds are sampled at a field's first vector and travel with the field.
     - ``fields`` run: new thresholds written during a field, the field's model checked against the one
       computed with the old values.
   * - 10
     - Reading and clearing each histogram word is 512 accesses on one port, which delays the peak by about 214
       cycles.
     - minor
     - A read-only search of 256 cycles, and a clear while the memory is idle.
     - ``workload`` run latency figure.
   * - 11
     - TDO changes on the falling edge of ``tck`` and has 1.0 ns from that edge to the pin, which two levels of
       clock tree use up.
     - minor
     - ``tdo`` and ``tdo_en`` registers beside their pins, clocked from the root of the ``tck`` tree.
     - Sign-off timing of ``tdo`` and ``tdo_en`` in every mode.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - With ``seed_ready`` held low at field 0's header, field 2 leaves the verify array without a refit, field 3
       is accepted and replaces field 2's best model, and field 4 overwrites field 2's vectors.
     - serious
     - A new field is accepted only once the previous field's refit has started, and a refit starts only once
       the result of the refit before it has been taken by the seed unit.
     - ``stall`` run: ``seed_ready`` held low at the first header while fields keep coming, ``vec_ready`` seen
       to stop, every model checked after the stall.
   * - 13
     - A core reset after 1,500 vectors of a field left bin A with 1,500 counts, so the next field using that
       memory found the wrong peak.
     - serious
     - After every core reset both histogram memories are cleared in parallel, and ``vec_ready`` stays low
       until the clear is done.
     - ``reset_core`` run: core reset after a field has filled each histogram memory, then a field whose peak
       differs.
   * - 14
     - MBIST drives only the BIST pins and shift holds the macros idle, so no test reaches the 631 functional
       input pins. A stuck ``A_DIN`` bit after its launch register ships.
     - serious
     - The BIST controller can run through the functional port: the collar then drives the wrapper's own
       functional pin-edge registers and ``A_BIST_EN`` stays low. The registers' inputs are observed by scan.
     - ``mbist`` run with both ports, and ``mbist_fault`` with a planted fault flagged on both ports.
   * - 15
     - The histogram and candidate macros face each other across 30 um blocked channels with no room for their
       pin-edge registers and about 338 wires a pair.
     - serious
     - The channels between facing pin edges are widened and open to placement; 30 um blocked channels remain
       only between macro backs.
     - The floorplan check and the congestion map at global route.
   * - 16
     - A 64-bit model read over a 32-bit bus in several reads can mix two fields' models when a new model
       arrives between the reads.
     - minor
     - Reading ``MODEL_T`` copies the rest of that model into a snapshot, from which the other model registers
       are read.
     - ``registers`` run: a new model made to arrive between the reads of ``MODEL_T`` and ``MODEL_AB``.

Findings from the sign-off runs
-------------------------------

These cases were found by reading the logs and reports of clean ``make signoff`` runs, not by a review of the
plan: rows 17 to 21 in the run of commit 43675b9, rows 22 to 25 in the runs of commits 1c87843, b6e0102, 7287ca8
and f563cae. Each row names the run that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - Every repair ran under the functional constraints, which hold ``scan_en`` at 0, so the resizer never
       looked at the scan-enable tree (about 5,500 loads across the die) after scan stitching. One of its buffers
       drove 379.1 fF against 300 in ``shift``.
     - serious
     - Every repair lifts each case analysis of its mode (``scan_mode`` and ``scan_en`` in ``func`` and
       ``mbist``, ``scan_mode`` in ``shift``), so each net is repaired in the mode in which it switches. The
       stitch stage builds the scan-enable tree by placement under the shift constraints.
     - Sign-off ``electrical`` in ``shift`` at every corner, run of commit 1850e31 (runs/closure.rst).
   * - 18
     - The incremental ECO judged slew and capacitance before its own reroute and antenna repair. A
       single-strength buffer with eight loads, three of them antenna diodes, went from within its limit to
       360.5 fF against 300 and was handed to sign-off.
     - serious
     - The incremental ECO runs twice. Each pass buffers, at the driver, every net within 20% of its capacitance
       limit or 10% of its slew limit on the extraction it reads, and the second pass fails on any pin over a
       limit on the extraction of its own final routes, diodes included.
     - ``eco-fix-last`` stage log and sign-off ``electrical``, run of commit 1850e31 (runs/closure.rst). The
       failing branch was seen to stop on a database with ten pins over.
   * - 19
     - The flow's extraction read setup 0.286 ns worse than sign-off on the same database, so repair chased
       paths that sign-off does not see.
     - serious
     - The flow reads the same cell Liberty as sign-off (the platform's revision 0.1.3). The extraction was
       already the same.
     - runs/timing_correlation.rst, and the flow's last slack against sign-off's in the run of commit 1850e31.
   * - 20
     - Runs at 8, 8 and 7 threads could not be repeated exactly, because the placer, resizer and router give
       the same result only at one thread count.
     - minor
     - The Makefile pins ``THREADS`` at 8 for every target, CI and the release run included.
     - ``Makefile``, README.
   * - 21
     - The worst path was the refit divider's step add, a Brent-Kung carry of 30 gates (8.96 ns after synthesis
       against 8.47), met at sign-off by 0.066 ns only.
     - moderate
     - Synthesis maps the dividers' adders to a Kogge-Stone carry ahead of flattening (6.28 ns after synthesis,
       670 cells more). The RTL is unchanged.
     - ``make synth`` and the run of commit 1850e31 (runs/closure.rst), in which the divider is no longer near
       the worst path.
   * - 22
     - The tree builder's second-level clusters ignore the macros, so three cluster buffers drove leaf buffers on
       the far side of a memory. The routed nets went around it (385 fF), and ``test_clk`` reached 3.455 ns in
       ``shift`` against the 3.0 ns target.
     - serious
     - The tree stage moves each leaf buffer whose cluster buffer lies across a macro to the nearest cluster
       buffer of the same tree on its own side, with load to spare.
     - Own insertion check in the run of commit 7287ca8 (2.984 ns) and in the run of commit 2450c2a
       (runs/closure.rst).
   * - 23
     - The last incremental ECO pass ran repair_design, which estimates new nets from placement. It split a
       routed net by a single-strength buffer whose new net spanned 700 um and read 326 fF against 300.
     - moderate
     - The last pass leaves repair_design out and buffers only the nets that its extraction shows near a limit.
     - ``eco-fix-last`` stage log of the run of commit 7287ca8 (runs/closure.rst).
   * - 24
     - ``add_repeaters`` placed only the repeater nearest the load of each planned string, because
       ``insert_buffer`` appends a number to the name that it is given. The port's strength-4 input buffer then
       drove 324 fF of scan clock wire, and the scan clock reached the core mux 0.63 ns after ``core_clk``.
     - serious
     - The proc takes each new repeater as the driver of the load's net, and stops the tree stage if it is
       missing.
     - Tree stage log and own insertion check of the run of commit 2450c2a (runs/closure.rst).
   * - 25
     - The last ECO pass's reroute can carry nets that it did not change over a limit: three nets at histogram 0's
       pins came back three to four times longer (103 fF on a delay cell, 1.01 ns slew against 0.60).
     - serious
     - The last pass runs in up to three rounds, each on the previous round's own extraction, while a pin is over
       a limit or setup or hold is missed, and the stage fails if a pin is still over after the third.
     - ``eco-fix-last`` stage log of the run of commit 2450c2a (runs/closure.rst).

Release 1.2
-----------

The plan of the functional ECO of release 1.2 (the AHB ERROR response and the revision identifiers, on release
1.1's routed database) was reviewed in the same way, and the reading of release 1.1 that led to it gave four more
findings. Rows 26 to 29 are the review's cases, and rows 30 to 33 the findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 26
     - Every fabric-clock flop is in chain 0's fabric segment, so the two new flops of the ERROR response make
       chain 0 345 flops long against 343 in the other fifteen, outside the one-flop balance.
     - serious
     - The new flops go into chain 0's fabric segment where the detour is shortest, and chain 0's last core
       flop, which lies beside chain 1's first, moves to the head of chain 1. The chains are then 344, 344 and
       fourteen of 343, with the one lockup latch as before.
     - Own scan-chain and scan-shift checks on the ECO database, and the chain definition of release 1.2.
   * - 27
     - The four-state reset bench and the netlist BIST bench compare the ID register and IDCODE with release
       1.1's values, so one ``make signoff`` that checks both databases fails on one of them whichever values the
       benches hold.
     - moderate
     - The identifiers are make variables of the own checks, set to each database's values.
     - Own checks on both databases in one ``make signoff``, and each bench seen to fail with the other release's
       identifiers.
   * - 28
     - ``hreadyout`` and ``hresp`` are driven by tie cells at their pins in release 1.1 and have no port buffer.
       Driven from the new logic through about 220 um of wire, they would break sign-off's rule that every
       digital port has a buffer, and the north budget of 5.5 ns would rest on a single-strength gate.
     - serious
     - The ECO removes both tie cells and puts a strength-4 port buffer at each pin, as on every other output,
       and the ECO's sign-off configuration drops the constant-output allowance.
     - Sign-off ``electrical``, ``structure`` and ``slack`` of the ECO configuration.
   * - 29
     - Incremental global routing stopped on this database in the earlier ECO passes (``DRT-1010``,
       ``GRT-0703``), so the plan's reroute had no tried method.
     - moderate
     - Both methods were tried on the release database: an incremental global route left the detailed router at
       18 violations from its 28th to its 50th iteration, and a full global route with the standing wires kept
       reached zero in six. The ECO uses the second, and its record counts the unchanged nets that were rerouted.
     - ``eco-route`` trials and ``make eco-rerouted`` (runs/eco_release_1_2.rst).
   * - 30
     - The abstract LEF of release 1.1 carries no antenna figures. An integrator's router cannot judge the nets
       that cross the block's edge, and the integration notes left their protection to the integrator.
       ``scripts/check_lef.py --antenna`` on the LEF of release 1.1 finds 112 inputs without ANTENNAGATEAREA and
       86 outputs without ANTENNADIFFAREA.
     - serious
     - ``flow/eco/views_lef.tcl`` writes the abstract and ``flow/eco/lef_antenna.py`` adds, from the database by
       query, ANTENNAGATEAREA on each input (the gate area of the cells on its net), ANTENNADIFFAREA on each output
       (the diffusion of its driver and diodes) and ANTENNAPARTIALMETALAREA per layer for the pin's own wiring.
       The LEF check fails on a signal pin without them.
     - ``make eco-views`` on the ECO database (runs/eco_release_1_2.rst).
   * - 31
     - The Liberty views of release 1.1 were never compared with flat timing, and their clock-to-output arcs come
       out 22.4 to 33.6 ps late, because ``write_timing_model`` times the outputs with the SDC's 20 fF load and
       the integrator's load is then counted twice. VDD and VSS are plain input pins.
     - moderate
     - The views are written without the SDC's port load. ``flow/eco/compare_views.tcl`` times the flat routed
       netlist with its SPEF in each mode at the slow and fast corners, under the boundary conditions that the
       model assumes, and fails where a port's setup, hold or clock-to-output arc differs from the model by more
       than 5 ps. VDD and VSS are written as ``pg_pin`` groups with a voltage map.
     - ``make eco-views`` on the ECO database (runs/eco_release_1_2.rst).
   * - 32
     - No view is written at the typical corner, so chip power analysis has no Liberty or SPEF of the block there.
     - minor
     - The ECO's views add Liberty for every mode and SPEF at the kit's typical corner, from the kit's typical
       cell library and the nominal extraction.
     - ``make eco-views`` on the ECO database (runs/eco_release_1_2.rst).
   * - 33
     - The incremental ECO of release 1.1 destroys the wires of every net that it touches and plans them again
       with a full global route. In the run of commit f563cae it detoured three nets at histogram 0's pins, and
       the release run needed all three rounds of its last pass.
     - moderate
     - The ECO stage of release 1.2 destroys the wires of the changed nets only, keeps every other net's wires,
       and compares each unchanged net's routed length with release 1.1. It fails where an unchanged net comes out
       more than 10% and 2 um longer. Release 1.1's own passes stay as they are, since ``make`` must rebuild it
       exactly.
     - ``make eco-rerouted`` (runs/eco_release_1_2.rst), and ``make eco-rerouted-fails``, which shows the
       comparison failing without the list of changed nets.

Release 2.0
-----------

The plan of the compact derivative (release 1.2's function on a 70% outline) was reviewed in the same way. Rows 34
to 36 are the review's cases, and row 37 the pin group that the plan's own table showed would not fit.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 34
     - The verify corridor between the memory stack and the hypothesis memory is 315 um wide on the compact
       outline against 517 um in release 1.1. The verify array, about 200,000 um\ :sup:`2`, needed 44% of the
       corridor's rows before and would need about 125% of the new corridor at a density of 0.6.
     - serious
     - The array extends east under the hypothesis memory, between the field 1 collar band and the hypothesis
       memory's pin edge, where the placer spreads it with the refit and the generator. The specification's
       section "Compact derivative (release 2.0)" states the trial's pass criterion (no overflow, setup at global
       route, corridor density) ahead of the trial. The first trial overflowed where logic placed behind the
       hypothesis memory reached the array under it, so the 30 um behind the memory has no rows.
     - The floorplan trial at global route, with its congestion map, layout picture and corridor densities, judged
       against that criterion: trial 3 passed with no overflow, -1.31 ns and 54.9% (runs/compact_trial.rst), and
       the first full pass gave SIGNOFF PASS (runs/compact_first_pass.rst).
   * - 35
     - Release 1.2's ECO starts from release 1.1's rebuilt database and names its cells. An edit to a script that
       release 1.1 uses changes the stage hashes, so ``make`` would rebuild release 1.1 from the edited script, and
       nothing recorded would show whether the rebuild is still the released one. runs/signoff.csv allows 2%.
     - serious
     - The derivative has its own floorplan script and make file (``flow/compact/``), and runs every other stage
       script of release 1.1 unchanged on its own build folder. No script that releases 1.1 and 1.2 use changes.
       The sha256 of release 1.1's and release 1.2's final DEF and netlist from the release run of release 1.2
       are recorded.
     - ``git diff 521fc43`` on ``flow/``, ``scripts/`` and ``constraints/`` shows only new files, every stage of
       releases 1.1 and 1.2 stays up to date under the new Makefile, and the recorded hashes equal the build's
       (runs/compact_trial.rst).
   * - 36
     - One ``make signoff`` of releases 1.1 and 1.2 took 5 hours 9 minutes, and the derivative adds a flow and a
       sign-off of the same size, so one run of all three would outlast a working day, and two 8-thread flows side
       by side oversubscribe 15 cores.
     - minor
     - ``make signoff`` stays the run of releases 1.1 and 1.2. ``make signoff-compact`` rebuilds the derivative
       from a clean build folder to GDS and its views, runs ``signoff run signoff/gme_compact.toml --record`` and
       the own checks on it, and fails if either fails.
     - The release run of release 2.0: one ``make signoff-compact`` from a clean checkout of commit 4f3af19 into
       an empty build folder, 4 hours 5 minutes at 8 threads, with ``SIGNOFF PASS gme_compact``, the views and
       the own checks passing, and ``--release`` passing on the same build (runs/compact_release.rst). Release
       1.1's and 1.2's ``make signoff`` was not run again; its stages stay up to date (row 35).
   * - 37
     - With 30 um channels between the banks the bank rows leave 82 um of the north edge. The 88 AHB-Lite pins at
       0.96 um on Metal2, 10 um from the bank corner and clear of the TopMetal1 strap columns, need about 130 um.
     - serious
     - The channels between banks are 10 um. They are blocked and carry only Metal5 straps, so their width
       served no cell or wire. The row pieces that ``cut_rows`` leaves in them are removed, since no strap reaches
       them and the grid generator fails on them (PDN-0179). The north edge then has 142 um west of the bank
       rows.
     - The compact floorplan check (``pin_corner``, ``pin_straps``, ``pin_sides``) on the placed database, and its
       failure test with a north pin moved to the bank corner (``make compact-check-floorplan-fails``).
