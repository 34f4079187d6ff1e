Release 2.0: release run
========================

Release 2.0, the compact derivative, is commit 4f3af19. This record gives its release run: one ``make
signoff-compact`` from a clean checkout of that commit into an empty build folder at the pinned 8 threads, and
``signoff run signoff/gme_compact.toml --release`` on the same build. The floorplan trial is recorded in
compact_trial.rst, and the first and second passes, which closed the derivative, in compact_first_pass.rst.

Commit 4f3af19 differs from the second pass's commit only in ``make compact-views``, which now also compares each
mode's typical Liberty with flat timing (compact_first_pass.rst, "Typical corner of the views"). No RTL,
constraint, flow script, setting or sign-off configuration changed.

How it ran
----------

The checkout was cloned from commit 4f3af19, with ``build`` a link to an empty folder, and was not changed during
the run. ``make signoff-compact`` removed ``build/compact``, applied ``eco/rtl.patch`` to a copy of the RTL and
ran every stage of the derivative in order. Once the final database, its pictures and the chain definition were
written, it ran the views, ``signoff run signoff/gme_compact.toml -j 8 --record`` and the own checks side by side.
``signoff run signoff/gme_compact.toml --release -j 4 --out build/signoff/compact_release`` ran from a second clean
checkout of the same commit whose ``build`` links to the same folder, started as soon as the final database was
written. No other run used the machine.

============================================= ==========
stage                                         time (s)
============================================= ==========
synthesis                                     81
floorplan, scan replacement, power grid       112
placement                                     466
scan stitching                                211
clock tree and its repair                     502
global route                                  459
picture, timing, corridor, congestion map     174
detailed route                                2,233
ECO passes                                    3,068
ECO fix, first and last round                 2,725
clock mux select buffers                      294
final stage and pictures                      91
============================================= ==========

The database, pictures and chain definition were complete 3 hours 0 minutes after the start, and the whole target
ended with status 0 after 4 hours 5 minutes (14,707 s).

Results
-------

=================================================== ==================================================================
part                                                result
=================================================== ==================================================================
views (``make compact-views``)                      passed: LEF with antenna figures and its check, SPEF and Liberty
                                                    at three corners and the check of each, and 9 comparisons with
                                                    flat timing (slow, typical and fast in every mode), every arc
                                                    within 1.9 ps
sign-off (``--record``)                             ``SIGNOFF PASS gme_compact: 28 passed; not applicable: lock,
                                                    frozen, rebuilt, levels, faults, record`` in 65 minutes (DRC
                                                    the longest, 3,903 s); the 20 figures that it wrote left
                                                    runs/signoff.csv unchanged
own checks (``make compact-own-checks``)            ``own-checks: PASS``
sign-off (``--release``)                            ``SIGNOFF PASS gme_compact: 29 passed; not applicable: lock,
                                                    frozen, rebuilt, levels, faults``, with ``record`` passing 22 of
                                                    22 figures against runs/signoff.csv, in 49 minutes
=================================================== ==================================================================

``lock`` is not applicable in both runs because the run's checkout had no lock source beside it to compare with.
The second pass, run beside one, passed ``lock`` and so counted 29 in its recording run; ``make compact-lock`` in
CI runs the check again on every change. The release bars ran the bench with coverage and the mutant draw
again: 18 of 18 bench items, 3 of 3 coverage items and 2 of 2 mutant items passed.

The release bars' verdict lines, as ``signoff`` printed them, without the line of ``lock``, which names the folder
where it looked for the lock source::

    signoff 1.6d: gme_compact (block, ihp-sg13g2)
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  placement    3 of 3 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 263 s
    PASS  grid         7 of 7 items passed, 311 s
    PASS  antenna      1 of 1 items passed, 600 s
    PASS  bench        18 of 18 items passed, 977 s
    PASS  routing      6 of 6 items passed, 980 s
    PASS  crossings    19 of 19 items passed, 1318 s
    PASS  coverage     3 of 3 items passed, 1749 s
    PASS  parasitics   3 of 3 items passed, 1840 s
    PASS  electrical   28 of 28 items passed, 1840 s
    PASS  slack        63 of 63 items passed, 1841 s
    PASS  corners      15 of 15 items passed, 1841 s
    PASS  lvs          13 of 13 items passed, 2153 s
    PASS  power        5 of 5 items passed, 2187 s
    PASS  drc          3 of 3 items passed, 2255 s
    PASS  macros       19 of 19 items passed, 2310 s
    PASS  ir           2 of 2 items passed, 2329 s
    PASS  clocks       30 of 30 items passed, 2420 s
    PASS  exceptions   3 of 3 items passed, 2421 s
    PASS  constrained  26 of 26 items passed, 2421 s
    PASS  sdc          32 of 32 items passed, 2421 s
    PASS  rtl          6 of 6 items passed, 2463 s
    PASS  gatesim      24 of 24 items passed, 2498 s
    PASS  mutants      2 of 2 items passed, 2935 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS gme_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The run reproduced the second pass exactly. The synthesized netlist and all 14 databases from the floorplan to the
final one have the sha256 of the second pass's, and so have the final DEF and netlist, the 9 Liberty views, the
LEF, the netlist view and the chain definition::

    19f0e026d980f61ac5962de4180ce09bf2ef8dd2af4173176b3d8df21cb0b817  gme_final.def
    222bb2ce7c7d8e5a9e59eeffc0060563fd7daa3d0ab1d178a70c45bbe1966ded  gme_final.v

The GDS has the same size and differs only in the time stamps of its library and structure records, and the 21
SPEF files of the stages, the 3 SPEF views and the 3 SDC views differ only in their date line.

The figures are therefore those of the second pass: setup +0.015 ns (slow, ``func`` and ``mbist``), hold
+0.021 ns (fast, ``shift``), cell area 768,578 um\ :sup:`2`, 93.91 mW in the parallel BIST run, static drop
0.380% on ``VDD`` and 0.377% on ``VSS`` (0.475% and 0.471% at 1.25 times the power), clock insertion ``core_clk``
2.155 ns, ``hclk`` 1.175 ns, ``tck`` 0.523 ns and ``test_clk`` 2.674 ns, hold buffers 1.70% of the cell area,
scan chains 2 x 344 and 14 x 343 with one lockup latch, and 70.0% utilization on a die of 1,842.24 x 1,319.22 um
(aspect 1.3965).
