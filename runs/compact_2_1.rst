Release 2.1: the repaired TAP laid out
======================================

Release 2.1 is the compact derivative built again from RTL with the TAP's instruction register, BIST_CONTROL and
TEST_MODE updated on the falling edge of ``tck`` in Update-IR and Update-DR and cleared on the falling edge in
Test-Logic-Reset. This record gives its layout run, the three changes to the flow that the run needed, and the
sign-off of the build that came of it, which was made in stages. The run that signs the release off is in
compact_2_1_release.rst. The die, floorplan and every other stage are release 2.0's (compact_release.rst).

How it ran
----------

The layout ran once from a clean checkout into an empty build folder at the pinned 8 threads. The first attempt,
from commit 47f5127, stopped in placement, and the run that followed, from commit da378fb with the placement
fix, went through to the final database and its pictures in 7,556 s. Two stages were then added after the last
incremental pass, and a clean checkout of each later commit was pointed at the same build folder. ``make
compact-layout`` found every stage up to date from the floorplan to the clock select buffers, since the stages
are redone on a change of their inputs' content. Synthesis ran again because the bench's runs in ``design.json``
had changed, and wrote a netlist with the same sha256 (``b1485326…``), so nothing after it ran again. Only the
new stages, the final stage and the pictures ran. The views, ``signoff run signoff/gme_compact.toml --record``
and the own checks then ran side by side with ``make compact-signoff-checks``.

============================================= ========== ================= ================= ======================
stage                                         time (s)   setup (slow)      hold              notes
============================================= ========== ================= ================= ======================
synthesis                                     44         n/a               n/a               46,078 cells
floorplan, scan replacement, power grid       34
placement                                     228        +0.01 ns          n/a               70% utilization
scan stitching                                116
clock tree and its repair                     296        +0.04 ns          +0.06 ns
global route                                  266        -2.18 ns          -0.14 ns          no overflow
detailed route                                2,104      -1.988 ns         -0.105 ns (fast)  0 violations
ECO (reroute on extraction)                   2,048      -0.876 ns         +0.050 ns         0 violations
first incremental pass                        1,026      -0.250 ns         +0.050 ns         265 cells changed
last pass, three rounds                       724        -0.250 ns         +0.050 ns         nothing changed
clock mux select buffers                      216
long nets (new)                               270        +0.065 ns         +0.052 ns         3 nets buffered
falling-edge TAP clock and reset (new)        303        +0.065 ns         +0.052 ns        
final stage and pictures                      94        
============================================= ========== ================= ================= ======================

Setup and hold are the flow's own figures in ``func`` (``mbist`` reads the same), on placement estimates up to
global route and on the flow's extraction after routing. Release 2.0 went through the same stages from -1.31 ns
at global route and -1.400 ns after routing to +0.014 ns after its last pass.

Placement
---------

The first attempt stopped in global placement::

    [CRITICAL RSZ-2008] buffering pin fanout6931/X: wire step options empty

The resizer that runs inside timing-driven placement had given a net a fanout buffer and could not buffer that
buffer's output. With the rebuffer's debug output on, the buffer was the last of the drivers fed from input ports.
Held untouched during global placement, ``trst_n`` let the placement pass, and ``hresetn`` held instead did not,
so the net was ``trst_n``, which now also resets the seven falling-edge registers. ``flow/place.tcl`` holds
``trst_n`` untouched during global placement only. Every load of the net lies in the TAP region, and
repair_design buffers it after placement.

Long nets round the hypothesis memory
-------------------------------------

After the first incremental pass three paths from field 0 bank 3's read data missed setup by up to 0.250 ns, and
the last pass could not change them, since it repairs by sizing and pin swaps only. On each, a NAND gate between
the hypothesis memory and the bank drives an O21AI below the memory, and the net runs round the macro:

============ =========== ========== ==================
net          pins apart  routed     after buffering
============ =========== ========== ==================
``_37255_``  182 um      1,384 um   955 um
``_37256_``  179 um      1,091 um   1,076 um
``_37254_``  174 um      1,089 um   1,093 um
============ =========== ========== ==================

The worst of the three, with 242 fF on the NAND gate's output, read::

    6.780    8.604 ^ u_memories.u_field0_bank3.g_macro.u_macro/A_DOUT[2]
    0.883    9.487 v _77269_/Y (sg13g2_nand2_2)
    0.434    9.921 ^ _77270_/Y (sg13g2_o21ai_1)
                                    -0.250   slack (VIOLATED)

Routing the three nets again on their own, on a copy, gave routes of 1,375, 1,118 and 1,090 um and setup at
-0.336 ns. ``flow/compact/long_nets.tcl`` instead finds every net on a failing setup path whose wire is more than
twice, and 100 um more than, its pins' half-perimeter, buffers it at its driver with a strength-8 buffer and
routes the changed nets incrementally. Setup went from -0.250 ns to +0.065 ns, with no routing or antenna
violation.

Falling-edge TAP clock
----------------------

The first sign-off of the layout with the long nets buffered failed two checks and was stopped there::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst _53230_/Y 9 (at most 8)
    fail slew/func/typ_1p20V_25C: 228.88 ps (at most 150), bist_port_select$_DFFE_NN0P_/CLK; 9 of 5641 pins over

Synthesis clocks the nine falling-edge TAP registers from one strength-1 inverter on ``tck``, and the tree stage
places it with the ``tdo`` registers at the pin. The instruction, BIST control and test-mode registers lie about
170 um away in the TAP region. ``flow/compact/tap_falling.tcl`` adds a strength-4 inverter beside the first for
those seven registers. Placed next to the registers instead, on a copy, it gave them their clock 0.25 ns earlier,
and the recovery of ``trst_n`` at the falling edge missed by 0.125 ns. Beside the first inverter its sharper
clock still left that recovery at -0.102 ns behind the three levels of the TAP's reset tree, so the stage also
drives the seven reset pins from a strength-8 buffer by the pin. The stage ended at setup +0.065 ns and hold +0.052 ns on its own
extraction, with 97 and 116 ps of slew on the two clock nets at the slow corner and no routing or antenna
violation. In sign-off the worst clock slew at the typical corner is 73 ps, and the recovery of ``trst_n`` at the
falling edge is met by 0.218 ns at the slow corner.

Results
-------

``make compact-signoff-checks`` ran from a clean checkout of commit cd5b865 on the finished build and ended with
status 0 in 2,687 s.

=================================================== ==================================================================
part                                                result
=================================================== ==================================================================
views (``make compact-views``)                      passed: LEF with antenna figures and its check, SPEF and Liberty
                                                    at three corners and the check of each, and 9 comparisons with
                                                    flat timing (slow, typical and fast in every mode), every arc
                                                    within 1.5 ps
sign-off (``--record``)                             ``SIGNOFF PASS gme_compact: 28 passed; not applicable: lock,
                                                    frozen, rebuilt, levels, faults, record`` (DRC the longest,
                                                    1,937 s); it wrote 20 figures to runs/signoff.csv
own checks (``make compact-own-checks``)            ``own-checks: PASS``
sign-off (``--release``)                            ``SIGNOFF PASS gme_compact: 29 passed; not applicable: lock,
                                                    frozen, rebuilt, levels, faults``, with ``record`` passing 22 of
                                                    22 figures against runs/signoff.csv, in 1,099 s, from a clean
                                                    checkout of commit d022858 on the same build
=================================================== ==================================================================

``lock`` is not applicable because the run's checkout had no lock source beside it. ``signoff run signoff/gme_compact.toml --only lock,design`` on a
checkout of commit d022858 beside the lock source passed ``lock`` 3 of 3 and ``design`` 14 of 14.

The figures against release 2.0's release run:

=============================================== ================== ==================
figure                                          release 2.0        release 2.1
=============================================== ================== ==================
setup, slow (``func`` and ``mbist``)            +0.015 ns          +0.052 ns
hold, fast                                      +0.021 ns (shift)  +0.052 ns (func)
recovery of ``trst_n``, slow                    n/a                +0.218 ns
cell area                                       768,578 um2        769,654 um2
synthesized cells                               46,107             46,065
power, parallel BIST run                        93.91 mW           93.98 mW
static drop, VDD and VSS                        0.380%, 0.377%     0.375%, 0.365%
clock insertion ``core_clk``                    2.155 ns           2.233 ns
clock insertion ``hclk``                        1.175 ns           1.190 ns
clock insertion ``tck``                         0.523 ns           0.570 ns
clock insertion ``test_clk`` (``shift``)        2.674 ns           2.765 ns
hold buffers                                    1.70%              1.86%
worst Liberty arc against flat timing           1.9 ps             1.5 ps
=============================================== ================== ==================

The static drop at 1.25 times the parallel BIST run's power is 0.469% on ``VDD`` and 0.456% on ``VSS``. The scan
chains are 2 x 344 and 14 x 343 with one lockup latch, the 150 registers on ``tck`` stay off them, and the memory
BIST on the final netlist passes on both ports in 5,127 core cycles and finds the planted fault at address 421.
The verdict lines of the recording sign-off, as ``signoff`` printed them, without the line of ``lock``::

    signoff 1.6d: gme_compact (block, ihp-sg13g2)
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  antenna      1 of 1 items passed, 65 s
    PASS  placement    3 of 3 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  grid         7 of 7 items passed, 195 s
    PASS  parasitics   3 of 3 items passed, 385 s
    PASS  electrical   28 of 28 items passed, 387 s
    PASS  bench        18 of 18 items passed, 424 s
    PASS  slack        63 of 63 items passed, 467 s
    PASS  corners      15 of 15 items passed, 469 s
    PASS  exceptions   3 of 3 items passed, 631 s
    PASS  constrained  26 of 26 items passed, 631 s
    PASS  clocks       30 of 30 items passed, 632 s
    PASS  sdc          32 of 32 items passed, 642 s
    PASS  crossings    19 of 19 items passed, 650 s
    PASS  coverage     3 of 3 items passed, 653 s
    PASS  routing      6 of 6 items passed, 656 s
    PASS  power        5 of 5 items passed, 682 s
    PASS  macros       19 of 19 items passed, 710 s
    PASS  gatesim      24 of 24 items passed, 738 s
    PASS  rtl          6 of 6 items passed, 838 s
    PASS  ir           2 of 2 items passed, 851 s
    PASS  lvs          13 of 13 items passed, 954 s
    PASS  mutants      2 of 2 items passed, 1150 s
    PASS  drc          3 of 3 items passed, 1937 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gme_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Not run
-------

The build in this record was made in stages and does not sign the release off. ``make signoff`` from a clean
checkout of commit d022858 into an empty build folder later rebuilt it with the same databases and passed
(compact_2_1_release.rst). ``make compact-own-checks-fails`` ran on the build afterwards and printed
``own-checks-fails: PASS, every check failed its bad input``, the floorplan check failed the turned macro, the
macro outside the die and the pin at the bank corner, and the chain replay failed the swapped flops, the short
record and the missing instance. The whole target ended with status 0 in 855 s. The seeded mutant draws were not
run.
