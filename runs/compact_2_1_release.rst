Release 2.1: the clean make signoff
===================================

Release 2.1's layout was first built in stages on one build folder (compact_2_1.rst). The run in this record is
the one that signs it off: ``make signoff`` from a clean checkout of commit d022858 into an empty build folder at
the pinned 8 threads, with nothing changed in the RTL, constraints or flow.

How it ran
----------

``make signoff`` removed the derivative's build and sign-off folders, built the layout from synthesis to GDS with
``make compact-layout`` and then ran the views, ``signoff run signoff/gme_compact.toml --record`` and the own
checks side by side with ``make compact-signoff-checks``. The target ended with status 0 in 11,851 s.

=================================================== ==================================================================
part                                                result
=================================================== ==================================================================
layout (``make compact-layout``)                    every stage from synthesis to the final database, its GDS and
                                                    pictures, and the scan chain definition in 8,700 s; the stages'
                                                    own times add up to 8,427 s, detailed routing and the ECO's
                                                    reroute the longest (2,052 and 2,170 s)
views (``make compact-views``)                      passed in 1,439 s: LEF with antenna figures and its check, SPEF
                                                    and Liberty at three corners and the check of each, and 9
                                                    comparisons with flat timing, every arc within 1.5 ps
sign-off (``--record``)                             ``SIGNOFF PASS gme_compact: 28 passed; not applicable: lock,
                                                    frozen, rebuilt, levels, faults, record`` in 2,300 s (DRC the
                                                    longest, 2,291 s); it wrote 20 figures to runs/signoff.csv
own checks (``make compact-own-checks``)            ``own-checks: PASS`` in 3,148 s
=================================================== ==================================================================

The last lines that ``make signoff`` printed::

    compact-signoff-checks: compact_views passed, last lines of build/signoff/compact_views.log:
    eco-views: compare-shift-typ PASS in 101 s
    compact-signoff-checks: compact_signoff passed, last lines of build/signoff/compact_signoff.log:
    SIGNOFF PASS gme_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    compact-signoff-checks: compact_own_checks passed, last lines of build/signoff/compact_own_checks.log:
    power_modes: PASS every rail within 2.0% at 1.25 times the power, table in build/compact/checks/gme_final/power_modes/power_modes.txt
    own-checks: PASS

Against the staged build
------------------------

Every database that the run wrote has the same sha256 as the file of the same name on the staged build, from the
synthesized netlist (``b1485326…``) through the final database (``48861078…``), its DEF and its netlist. The
final GDS differs only in the dates that GDSII keeps in its library and structure headers, and KLayout's layout
comparison found the two layouts identical. Of the views, the LEF, the Liberty files, the netlist and the scan
chain definition are the same files, and the SPEF and SDC files differ only in their date line. runs/signoff.csv,
which the recording sign-off writes, came out unchanged. The figures that this run read:

=============================================== =========================== ===========================
figure                                          staged build (cd5b865)      clean run (d022858)
=============================================== =========================== ===========================
setup, slow (``func`` and ``mbist``)            +0.052 ns                   +0.052 ns
hold, fast                                      +0.052 ns                   +0.052 ns
recovery of ``trst_n``, slow                    +0.218 ns                   +0.218 ns
synthesized cells                               46,065                      46,065
cell area                                       769,654 um2                 769,654 um2
power, parallel BIST run                        93.98 mW                    93.98 mW
static drop, VDD and VSS                        0.375%, 0.365%              0.375%, 0.365%
static drop at 1.25 times the power             0.469%, 0.456%              0.469%, 0.456%
clock insertion ``core_clk``                    2.233 ns                    2.233 ns
clock insertion ``hclk``                        1.190 ns                    1.190 ns
clock insertion ``tck``                         0.570 ns                    0.570 ns
clock insertion ``test_clk`` (``shift``)        2.765 ns                    2.765 ns
hold buffers                                    1.86%                       1.86%
worst Liberty arc against flat timing           1.5 ps                      1.5 ps
=============================================== =========================== ===========================

The release check
-----------------

``signoff run signoff/gme_compact.toml --release`` then ran from the same checkout on the run's build, with its own
output folder, and gave ``SIGNOFF PASS gme_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels,
faults``, with ``record`` passing 22 of 22 figures against runs/signoff.csv. DRC was again the longest check, at
1,046 s.

Not run
-------

``lock`` is not applicable in the run, because its checkout had no lock source beside it. ``signoff run
signoff/gme_compact.toml --only lock,design`` on a checkout beside the lock source, whose locked and configuration
files are those of commit d022858, passed ``lock`` 3 of 3 and ``design`` 14 of 14. ``make
compact-own-checks-fails`` and the seeded mutant draws were not run on this build. The first ran on the staged
build, whose databases are the same (compact_2_1.rst).
