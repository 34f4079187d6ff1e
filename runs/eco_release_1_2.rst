Release 1.2: functional ECO on release 1.1
==========================================

Release 1.2 adds the AHB ERROR response and the new revision identifiers to release 1.1 as an ECO on its final
routed database. The RTL, bench and model changes are the patches in ``eco/``. ``make eco-final`` synthesizes the
patched copy with the frozen synthesis script, copies the fan-in cones of the changed registers and outputs into
``build/flow/gme_final.odb``, places and stitches the new cells, routes the changed nets with every other wire
kept, and writes the database, netlist and GDS into ``build/eco``. The figures below are from the trial of the
ECO scripts of commit 8e17015 on the build of release 1.1 that ``make final`` rebuilt at 8 threads, and from the
sign-off run of ``signoff/gme_eco.toml`` on it. The release runs at the end rebuilt both releases from a clean
checkout and gave the same databases.

Patch and cones
---------------

=========================================== ==============================================================
item                                        figure
=========================================== ==============================================================
``eco/rtl.patch``                           2 files, 25 lines added and 5 removed
``eco/bench.patch``, ``eco/model.patch``    296 and 23 lines in the bench at the release commit (342 and 24
                                            with the two tests added after it), 127 lines in the model and
                                            its self-test
patched synthesis                           46,120 cells (release 1.1: 45,905); only the cones are used
changed registers and outputs               7: ``hrdata[0]``, ``hrdata[1]``, ``u_tap.data_shift_q[28]``
                                            and ``[29]``, ``u_ahb.error_first_q``, ``hreadyout``, ``hresp``
cells in their cones                        170, with 49 leaves in the database
cells added                                 179: the cones, the two flops, two port buffers, a fanout
                                            buffer, a leaf clock buffer, reset and scan-enable buffers and a
                                            scan-out buffer
cells removed                               25: 23 gates that the new cones left without loads, and the two
                                            tie cells of ``hreadyout`` and ``hresp``
nets changed                                260, of which 83 had wires in release 1.1
=========================================== ==============================================================

The tool lines of the patch stage::

    eco_patch: 49 cone leaves mapped, new registers: {u_ahb.error_first_q$_DFF_PN0_} {hresp$_DFF_PN0_}
    eco_patch: u_ahb.write_residual_q had 9 loads, 2 moved behind eco12_fanout_0
    eco_patch: CLK of the new flops on a new sg13g2_buf_8 eco12_clk_buffer on clknet_3_3__leaf_fabric_clock, beside clkbuf_leaf_9_fabric_clock whose net clknet_leaf_9_fabric_clock has 8 loads
    eco_patch: SCE of the new flops on a new sg13g2_buf_1 eco12_sce_buffer on net20308, beside fanout20318 whose net net20307 has 8 loads
    eco_patch: new flops between fabric positions 254 and 255 of chain 0, detour 30.0 um
    eco_patch: the path to scan_out[0] is taken over at output21072 by eco12_scan_out_buffer, a copy of wire19950, whose net net21061 also drives functional loads
    eco_patch: moved u_memories.u_field1_bank3.read_data\[27\]$_DFFE_PN0P_ from the end of chain 0 to the head of chain 1, before u_memories.u_field1_bank3.read_data\[26\]$_DFFE_PN0P_
    eco_repair: 179 cells added, 25 removed, 260 nets changed

Every leaf buffer of the fabric clock tree but one already drove the kit's fanout limit of 8, so the new flops
hang on a new ``sg13g2_buf_8`` on the same trunk net as their nearest leaf, at the same depth of the tree. The
reset and scan-enable nets near the new flops were full as well and got copies of their drivers in the same way.
The timing estimate before and after the repair stage was unchanged (``func`` setup +0.046 ns and hold +0.036 ns,
``shift`` setup +0.262 ns and hold +0.041 ns), so the repair changed nothing.

Scan chains
-----------

=========================== ===================== =====================================================
                            release 1.1           release 1.2
=========================== ===================== =====================================================
flops on chains             5,488                 5,490
chain 0                     343, latch after 261  344, the new flops at positions 255 and 256, latch
                                                  after 263
chain 1                     343                   344, starting with chain 0's former last flop
chains 2 to 15              343                   343
=========================== ===================== =====================================================

The own checks on the ECO database (``make eco-own-checks``) traced the chains, shifted every chain through the
netlist, and passed the chain definition of release 1.2 (``build/eco/views/gme_scan_chains.txt``).

Reroute
-------

The route stage destroys no wire of an unchanged net. It runs a full global route for guides and a detailed route
in which the standing wires stay, and then repairs antennas in up to three rounds. The detailed router went from
444 to 234, 231, 5 and 0 violations in five iterations, and ``check_antennas`` found no violation, so no diode was
added. ``make eco-rerouted`` compares every net's routed length with release 1.1::

    nets in the end database     50529
    nets changed by the ECO      260
    nets removed by the ECO      23
    unchanged nets kept as routed 50209
    unchanged nets rerouted      60
    unchanged nets detoured      0 (longer than 1.10 x start + 2 um)

The 60 unchanged nets that the router moved are neighbours of the new wires, each within 10% and 2 um of its old
length. ``make eco-rerouted-fails`` runs the comparison without the list of changed nets, and it fails, as it
must.

The method was chosen on the same database before. The incremental global route (``global_route
-start_incremental`` and ``-end_incremental`` around the changed nets, which is how release 1.1's own passes work)
left the detailed router at 18 violations from its 28th to its 50th iteration, where that trial was stopped. The
full global route with the standing wires kept reached zero violations in six iterations. The logs of that trial
were not kept, and its figures are those that the route script's comment records.

Sign-off
--------

``signoff run signoff/gme_eco.toml --record`` on the trial's build (5 threads, 84 minutes)::

    PASS  equiv        6 of 6 items passed, 256 s
    PASS  frozen       6 of 6 items passed, 263 s
    PASS  slack        63 of 63 items passed, 923 s
    PASS  lvs          13 of 13 items passed, 1835 s
    PASS  gatesim      24 of 24 items passed, 2358 s
    PASS  drc          3 of 3 items passed, 5058 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS gme-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The run's figures went into runs/signoff.csv under ``gme-eco``. Cell area rose by 1,293 um2 to 778,439 um2
(58.0% utilization as before), power in the parallel BIST run is 93.9 mW, and the static drop is 0.42%.

Frozen figures and goals
------------------------

The sign-off configuration ``signoff/gme_eco.toml`` holds release 1.1's pins, pin order, outline, placement and
clock tree, with the new and removed cells listed as exceptions. Its goals were set from this trial before the
release run and are not changed after it.

=============== ======= ===== =====================================================================
figure          trial   goal  derivation
=============== ======= ===== =====================================================================
cells added     179     189   ten antenna diodes more, since an earlier trial's route added one
cells moved     0       0     no start cell may move
nets rerouted   343     370   260 changed, 60 neighbours, 23 removed; 27 more neighbours allowed,
                              about a tenth of the changed nets
=============== ======= ===== =====================================================================

Timing
------

Worst slack in ns on the sign-off extraction. Release 1.1's figures are those of its release run
(runs/handoff_timing.rst), and release 1.2's were read by ``scripts/handoff_timing.tcl`` on the trial's
sign-off extraction.

===== ====== ============= ============= ============ ============
mode  corner setup 1.1     setup 1.2     hold 1.1     hold 1.2
===== ====== ============= ============= ============ ============
func  slow   +0.0464       +0.0464       +0.1095      +0.1095
func  fast   +0.6679       +0.6673       +0.0361      +0.0361
shift slow   +0.2469       +0.2464       +0.2042      +0.2071
shift fast   +0.6679       +0.6673       +0.0362      +0.0363
mbist slow   +0.0464       +0.0464       +0.1095      +0.1095
mbist fast   +0.6679       +0.6673       +0.0361      +0.0361
===== ====== ============= ============= ============ ============

The worst setup and hold paths at the slow corner in ``func`` and ``mbist`` are those of release 1.1. At the fast
corner the worst setup check is still the recovery of ``tdo_en`` from ``trst_n``, which lost 0.6 ps, and
``shift`` lost 0.5 ps of setup at the slow corner. The cause of these small changes was not examined.

``make eco-ports`` reads the new outputs against the north budget of 5.5 ns on the same extraction:

====================== ============= ============= ============= =============
port                   setup, slow   hold, slow    setup, fast   hold, fast
====================== ============= ============= ============= =============
``hreadyout``          +3.336        +0.661        +3.865        +0.226
``hresp``              +3.372        +0.627        +3.884        +0.211
====================== ============= ============= ============= =============

``func`` and ``mbist`` read the same. The north input group lost 74 ps at the slow corner (``haddr[10]``,
+0.408 to +0.334 ns), because the address now also feeds the refusal logic.

Faults found on the way
-----------------------

* The first trial moved chain 0's end by connecting ``scan_out[0]``'s buffer string to the flop before it. A
  buffer of that string also drove functional loads, so sign-off's ``equiv`` and ``rtl`` failed on ten
  ``bist_fail`` registers of field 1 bank 3. The move now stops at the first buffer with other loads and adds a
  copy of it for the scan path (``eco12_scan_out_buffer``).
* With ``hresp`` the OR of a first-cycle and a second-cycle register, the comparison of the Liberty views with
  flat timing failed in ``func`` at the slow corner. The earliest change of ``hresp`` came 341 ps (rise) and
  374 ps (fall) before the one Liberty arc, which gave the latest. The patch now drives ``hresp`` from a
  register of its own, set in both ERROR cycles, and the comparison passes.
* In an empty build folder the route stage stopped at ``ODB-0269`` because its report folder did not exist.
* After the change above the new flops were placed elsewhere, and the scan-enable net of their nearest neighbour
  was full, as was its driver's input net. The patch now takes the nearest neighbour whose net or driver input has
  room.

Release run
-----------

``make signoff`` ran from a clean checkout of commit 521fc43 into an empty build folder at 8 threads, from start to
end without a change to the checkout (5 hours 9 minutes). It rebuilt release 1.1 and its views,
then ran release 1.1's sign-off and own checks beside the ECO's build, and started the ECO's sign-off and own
checks as soon as the ECO and its views were built. ``signoff run signoff/gme_eco.toml --release -j 4`` ran on the
same build folder from a second checkout of the same commit, started as soon as the ECO was built. In the first
two hours the machine also ran bench, mutant and CI runs of later commits, so the times are not those of an idle
machine.

=================================================== ==================================================================
part                                                result
=================================================== ==================================================================
release 1.1 sign-off (``--record``)                 ``SIGNOFF PASS gme: 28 passed; not applicable: lock, frozen,
                                                    rebuilt, levels, faults, record``; its figures equal
                                                    runs/signoff.csv
release 1.1 own checks                              ``own-checks: PASS``
release 1.2 build and views                         passed; every Liberty arc within 1.6 ps of flat timing
release 1.2 sign-off (``--record``)                 ``SIGNOFF PASS gme-eco: 29 passed; not applicable: lock,
                                                    rebuilt, levels, faults, record``; its figures equal
                                                    runs/signoff.csv
release 1.2 own checks                              ``own-checks: PASS``
release 1.2 sign-off (``--release``)                ``SIGNOFF PASS gme-eco: 30 passed; not applicable: lock,
                                                    rebuilt, levels, faults``, with ``record`` passing 21 of 21
                                                    figures against runs/signoff.csv
=================================================== ==================================================================

The ECO of this run equals the trial's: netlist and change list identical, and the DEF identical apart from its
header. ``make eco-rerouted`` read 260 nets changed, 50,209 kept, 60 unchanged nets rerouted and none detoured.
The release sign-off read setup +0.0464 ns and hold +0.0361 ns, cell area 778,439 um2, power 93.87 mW in the
parallel BIST run, 179 cells added, none moved, 343 nets rerouted, and no DRC violation. Release 1.1's sign-off
read the same setup and hold, cell area 777,146 um2 and 93.82 mW.

Commits after 521fc43 change no RTL, constraint, flow script or sign-off configuration. They add two tests to the
bench of release 1.2 (back-to-back register reads, and a BIST run stopped by its run bit), make the fault script of
``make hold-buffers-fails`` end on a filled database, and add records and documents. The bench at those commits
passed ``make eco-bench`` and CI, but it is not the recorded bench of the release.

Earlier release run
-------------------

``make signoff`` was started from a clean checkout into an empty build folder at 8 threads. The checkout was
cloned at commit 14bb45e and fast-forwarded twice while release 1.1 was being rebuilt: to 4b02734 during its
detailed route and to 8e17015 during its last incremental pass. Those commits change only the ECO's route and
patch scripts, its RTL patch, target list and sign-off configuration, and the specification. No release 1.1 stage
reads these files, so every file that the run read had the content of commit 8e17015.

The run built release 1.1, its views and the ECO of release 1.2 with its views (``build_1_2`` passed, every
Liberty arc within 5 ps of flat timing). Release 1.1's sign-off and own checks ran beside the ECO's build. The
target would then have waited for release 1.1's sign-off before it started the ECO's, and the two would not have
ended in the time left, so ``make signoff`` was stopped once the ECO was built. Its release 1.1 sign-off went on
to the end, and the checks of release 1.2 were started by hand on the same build: ``make eco-own-checks`` in the
same checkout, and ``signoff run signoff/gme_eco.toml --release`` from a checkout of commit 8fa2045, which adds
only records and documents and the ``eco-ports`` target. Its ``record`` check compared the run with the trial's
figures in runs/signoff.csv and passed.

=================================================== ==================================================================
part                                                result
=================================================== ==================================================================
release 1.1 sign-off (``--record``)                 ``SIGNOFF PASS gme: 28 passed; not applicable: lock, frozen,
                                                    rebuilt, levels, faults, record``; its figures equal
                                                    runs/signoff.csv
release 1.1 own checks                              ``own-checks: PASS``
release 1.2 build and views                         passed
release 1.2 sign-off (``--release``)                ``SIGNOFF PASS gme-eco: 30 passed; not applicable: lock,
                                                    rebuilt, levels, faults``
release 1.2 own checks                              ``own-checks: PASS``
=================================================== ==================================================================

The ECO of the release run equals the trial's: the change list, the route comparison and the netlist are
identical, and so is the DEF apart from its header. The release sign-off read 179 cells added, 25 removed, none
moved and 343 nets rerouted, setup +0.046 ns and hold +0.036 ns, and no DRC violation. What this run did not give
is one ``make signoff`` that ran to its end at a single commit. After it, ``make signoff`` was changed to start the
ECO's sign-off and own checks as soon as the ECO is built, beside release 1.1's, and the release run above is that
version.

The layout picture is not redrawn. The 179 new cells lie within a few tens of um of the AHB slave's registers,
which is below one pixel of the picture in runs/overview.png.
