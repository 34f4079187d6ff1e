First full pass of the compact derivative
=========================================

The floorplan of trial 3 (runs/compact_trial.rst) went on through detailed routing, the flow's two ECO stages and
streaming, all by ``make compact-final`` at 8 threads on the build of the trial, with release 1.1's stage scripts
unchanged. The views, the sign-off and the own checks then ran side by side on the final database, as
``make signoff-compact`` runs them. This is not the release run: the stages ran in the trial's build folder. The
release run, ``make signoff-compact`` from an empty folder, is recorded in compact_release.rst; its databases
equal this record's second pass.

Flow
----

============================ ========== ================= ================= ====================================
stage                        time       setup (slow)      hold              notes
============================ ========== ================= ================= ====================================
global route (trial 3)       389 s      -1.31 ns          +0.05 ns          no overflow
detailed route               2,263 s    -1.400 ns         -0.081 ns (fast)  0 violations after 17 iterations,
                                                                            0 antenna violations
ECO (reroute on extraction)  2,726 s    -0.387 ns         -0.041 ns         49,154 nets rerouted, 0 violations
first incremental pass       1,374 s    +0.008 ns         +0.013 ns         351 cells changed, 2 pins over a
                                                                            capacitance limit
last pass                    1,146 s    +0.014 ns         +0.039 ns         passed after one round, no pin over
                                                                            a limit
final and GDS                104 s
============================ ========== ================= ================= ====================================

Setup and hold are the flow's own figures on its last extraction, in ``func`` (``mbist`` reads the same). After
detailed routing the worst path, -1.400 ns from ``u_histogram.parity_q`` to ``word_count_q[6]``, had a strength-1
gate driving 130 fF with a 1.95 ns slew; the ECO stage's repair took it out. Release 1.1 went through the same
stages from -1.368 ns after routing to +0.046 ns. The flow's timing of the final database
(``make compact-timing-final``)::

    timing: func setup slow wns 0.014 ns, tns 0.00 ns
    timing: func hold fast wns 0.039 ns, tns 0.00 ns
    timing: shift setup slow wns 0.272 ns, tns 0.00 ns
    timing: shift hold fast wns 0.008 ns, tns 0.00 ns

The routed layout:

.. image:: compact_overview.png
   :width: 70%

Hand-off views
--------------

``make compact-views`` runs release 1.2's view steps on the derivative's final database into
``build/compact/views``. The abstract LEF with antenna figures and its check, the SPEF at three corners, the
Liberty of every mode at the slow, typical and fast corners and the check of each against the netlist and its
mode's SDC all passed. The comparison of the Liberty arcs with flat timing passed at the fast corner in every mode
(worst 2.0 ps) and failed at the slow corner in every mode, which stopped the target after ``func``; the other
comparisons were run by hand with the same script and settings::

    compare_views: clock_to_output_min, 172 arcs, worst 6.1 ps at scan_out[7] (core_clk rise, data fall)
    compare_views: FAIL gme_func_slow against flat timing, 94 of 664 arcs beyond 5.0 ps or missing on one side
    compare_views: FAIL gme_mbist_slow against flat timing, 94 of 664 arcs beyond 5.0 ps or missing on one side
    compare_views: FAIL gme_shift_slow against flat timing, 94 of 668 arcs beyond 5.0 ps or missing on one side

Every failing arc is an earliest clock-to-output arc behind the core clock mux, and in the flat timing the
earliest and latest arrival at the same output differ by 6 ps (``seed_valid``: 2.4206 and 2.4270 ns), where
release 1.2 read them equal. Timed flat at the slow corner without derates, the mux output's slew is 0.185 ns on
the earliest path and 0.202 ns on the latest. The latest comes from the select input, whose net, the static
``scan_mode`` bit from the TAP, is driven by a strength-1 buffer (``load_slew20884``, at x = 123 um) over about
880 um to the mux and has a slew of 1.36 ns. In release 1.2 a strength-8 buffer drives that net. The model has one
arc per output and gives the latest clock, so its earliest clock-to-output is 6 ps late, optimistic for hold at the
chip by that much at the slow corner. The fix, a buffer at the mux's select pin, was tried on a copy and then made
a stage of the flow (below).

Own checks
----------

``make compact-own-checks`` ran release 1.2's own checks on the derivative, with its floorplan check in place of
release 1.1's, and with the chain replay and power and drop by mode added:

========================== ===============================================================================
check                      result
========================== ===============================================================================
scan chains                PASS: 2 x 344 and 14 x 343, one lockup latch, 5,490 registers on chains
scan shift                 PASS: 1,848 cycles, 1,488 bits compared on every chain
four-state reset           PASS: IDCODE 20c4e001, AHB ID 474d4502, ``vec_ready`` 259 core cycles after the
                           core reset, 2,725 output samples, none unknown
insertion delay            PASS: ``core_clk`` 2.161 ns, ``hclk`` 1.137 ns, ``tck`` 0.523 ns, ``test_clk``
                           2.678 ns in ``shift``, limit 3.0 ns
hold buffers               PASS: 802 cells, 1.70% of 768,531 um2 of cells, limit 10%
power runs                 PASS: sustained workload 51.124 mW, parallel BIST run 93.912 mW, the heavier
floorplan                  PASS on the stitched database: utilization 70.0%, die 2,430,320 um2, aspect 1.3965
netlist memory BIST        PASS on both ports, 5,127 core cycles, planted fault found at its address
chain replay               PASS: 16 chains from the hand-off definition, every element and bit as expected
power and drop by mode     PASS: ``mbist`` 93.91 mW, 0.380% on VDD and 0.377% on VSS (0.475% and 0.471% at
                           1.25 times the power), ``func`` 51.12 mW, ``shift`` 23.40 mW, limit 2.0% at 1.25
                           times the power
========================== ===============================================================================

Sign-off
--------

``signoff run signoff/gme_compact.toml -j 8 --record`` on the final database ran 62 minutes beside the own
checks and the views, and recorded its figures in runs/signoff.csv under ``gme_compact``::

    PASS  slack        63 of 63 items passed, 453 s
    PASS  ir           2 of 2 items passed, 1436 s
    PASS  lvs          13 of 13 items passed, 1641 s
    PASS  drc          3 of 3 items passed, 3742 s
    SIGNOFF PASS gme_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================================ ================= =================
figure                                           release 2.0       release 1.2
================================================ ================= =================
setup, slow corner, ``func`` and ``mbist``       +0.011 ns         +0.046 ns
setup, slow corner, ``shift``                    +0.283 ns         +0.246 ns
hold, fast corner, ``func`` and ``mbist``        +0.039 ns         +0.036 ns
hold, fast corner, ``shift``                     +0.008 ns         +0.036 ns
static drop at the parallel BIST run             0.380%            0.39%
power of the parallel BIST run                   93.91 mW          93.87 mW
cell area (placed cells)                         768,531 um2       778,439 um2
die                                              2,430,320 um2     3,037,795 um2
utilization after routing                        72.2%             58.0%
wire length                                      2,957,214 um      not compared
DRC and LVS                                      clean             clean
================================================ ================= =================

The bench, coverage and mutant checks ran release 1.2's locked bench on the patched copy, as for release 1.2:
99.4% of lines and branches, 26 of 30 mutants (86.7%) and 18 of 20 control mutants (90%).

The release bars (``--release``) were not run on this build, since it is not a clean build.

Trial of the fix for the views
------------------------------

On a copy of the database before the final stage, a strength-8 buffer was put at the clock mux's select pin
(``insert_buffer -load_pins u_core_clock_mux.u_cell/S``), legalized, and the two nets routed again (0 violations
after three iterations). The final stage, the SPEF and the ``func`` Liberty at the slow corner were then written as
``make compact-views`` writes them, and the comparison passed::

    compare_views: clock_to_output_min, 172 arcs, worst -1.7 ps at seed_data[8] (core_clk rise, data rise)
    compare_views: PASS gme_func_slow against flat timing, 664 arcs within 5.0 ps, model gme_func_slow.lib

That confirms the cause.

Second pass: buffers at the clock muxes' select pins
----------------------------------------------------

The fix became a stage of the derivative's flow, ``flow/compact/clock_select.tcl`` (``make compact-clock-select``),
between the last ECO pass and the final stage, which the derivative now runs from its own copy,
``flow/compact/final.tcl``, reading the new stage's database. The stage puts a strength-8 buffer at the select pin
of both clock muxes, legalizes them and routes the changed nets again; on the first pass's database it took 390 s,
and the router went from 21 violations to none in three iterations, with no antenna violation. The final stage,
the views, the sign-off and the own checks then ran again on the build as ``make signoff-compact`` runs them, side
by side.

Every Liberty view now lies within 1.9 ps of flat timing, in every mode at the slow and fast corners (worst
earliest clock-to-output 1.7 ps, worst latest 1.9 ps), and ``make compact-views`` passes whole.

The sign-off on the second pass, ``signoff run signoff/gme_compact.toml -j 8 --record``, ran 61 minutes and
recorded its figures in runs/signoff.csv, replacing the first pass's::

    PASS  slack        63 of 63 items passed, 722 s
    PASS  ir           2 of 2 items passed, 1307 s
    PASS  lvs          13 of 13 items passed, 1608 s
    PASS  drc          3 of 3 items passed, 3683 s
    SIGNOFF PASS gme_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================================ ================= =================
figure                                           second pass       first pass
================================================ ================= =================
setup, slow corner, ``func`` and ``mbist``       +0.015 ns         +0.011 ns
setup, slow corner, ``shift``                    +0.283 ns         +0.283 ns
hold, fast corner, ``func`` and ``mbist``        +0.041 ns         +0.039 ns
hold, fast corner, ``shift``                     +0.021 ns         +0.008 ns
static drop at the parallel BIST run             0.380%            0.380%
cell area (placed cells)                         768,578 um2       768,531 um2
worst Liberty arc against flat timing            1.9 ps            6.2 ps
================================================ ================= =================

Every own check passed again (``make compact-own-checks``): insertion delay ``core_clk`` 2.155 ns, ``hclk``
1.175 ns, ``tck`` 0.523 ns and ``test_clk`` 2.674 ns, hold buffers 1.70% of the cell area, power 51.13 mW for
the sustained workload and 93.91 mW for the parallel BIST run, drop 0.380% on VDD and 0.377% on VSS, and the scan,
four-state, netlist BIST, chain replay and floorplan checks as on the first pass. The release bars (``--release``)
were not run, since the build is not a clean one.

``make compact-own-checks-fails`` then broke copies of the second pass's database and inputs, and every check
failed its bad input as it must: the compact floorplan check (turned macro, macro outside the die, pin at the bank
corner), scan chains, chain definition, scan shift, four-state reset (a register without reset, and the other
release's identifiers), insertion delay, hold buffers, power runs, power and drop by mode, netlist memory BIST
(an unexpected fault, and the other release's IDCODE) and the chain replay (swapped flops, a short record, a
missing instance)::

    own-checks-fails: PASS, every check failed its bad input
    chain-replay-fails: the replay failed the swapped flops, the short record and the missing instance, as it must

Typical corner of the views
---------------------------

Release 1.2's view steps compare the Liberty arcs with flat timing at the slow and fast corners only. The
derivative's ``make compact-views`` now also compares each mode's typical Liberty with flat timing at the typical
corner, with the typical SPEF, the same script and the same 5 ps bound (``compact-views-compare-typical``). Run on
the second pass's views, every typical arc lies within 1.9 ps::

    compare_views: PASS gme_func_typ against flat timing, 664 arcs within 5.0 ps, model gme_func_typ.lib
    compare_views: PASS gme_mbist_typ against flat timing, 664 arcs within 5.0 ps, model gme_mbist_typ.lib
    compare_views: PASS gme_shift_typ against flat timing, 668 arcs within 5.0 ps, model gme_shift_typ.lib

The worst arcs are the latest and earliest clock-to-output of ``seed_data[8]`` (1.9 and 1.5 ps); setup and hold
arcs of the inputs read 0.0 ps.

