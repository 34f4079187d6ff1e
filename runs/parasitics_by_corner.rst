Sign-off parasitics in the flow, registered confident flag
==========================================================

The run after the ECO on the frozen outline (eco.rst), from synthesis to GDS with the flow of commit 217035c (the ECO stage of 3b4adf4) and
the RTL of commit e78de61, and the whole ``signoff run`` on its result.

Cause
-----

Sign-off read the ECO database 0.6 ns worse in setup than the flow did. Two differences were found by reading the
sign-off's own extraction script and SPEF headers against the flow:

* The platform's RC settings (``setRC.tcl``) give each via 2 ohms and write that into the database's technology,
  which extraction then reads. The technology LEF gives 20 ohms (22 on Cont, 4 and 2.2 on the top vias), and the
  sign-off extraction sets those figures before it extracts.
* The sign-off writes the slow corner's SPEF with a capacitance unit of 1.12 pF and the fast corner's with
  0.88 pF (``*C_UNIT`` in each header); the flow read one nominal SPEF at both corners.

Fix
---

``flow/kit.tcl`` now restores the LEF's via resistances after the platform's settings, scales every layer and wire
capacitance by corner for the estimates, and reads each extraction at each corner with the sign-off's scale
(``set_kit_rc``, ``extract_by_corner``). ``repair_design`` runs with 20% slew and capacitance margin on every net,
the test-mode net included (``repair_design_all``). The own insertion-delay check extracts with the same rules and
scale. On the routed ECO database of the previous run the flow's timing moved as below, which validated the
change before the rerun:

.. code-block:: text

   before:  timing: func setup slow wns -0.407 ns, tns -0.66 ns
   after:   timing: func setup slow wns -1.093 ns, tns -7.33 ns
   sign-off on the same database: setup/func/slow_1p08V_125C -1.0193 ns

The RTL change after the freeze registers the confident flag in ``u_ingest`` (spec, "RTL freeze"). The clock
trees were shortened for the insertion-delay target: repeaters from ``core_clk`` and ``test_clk`` to their
muxes stand 500 um apart instead of 250 (two each instead of four and six), trunk buffers 500 um instead of 300,
macro clock-gate repeaters 600 um instead of 400, and leaf buffers are ``sg13g2_buf_8`` instead of
``sg13g2_buf_4``.

Flow figures
------------

.. code-block:: text

   synth:        45237 cells
   place:        worst slack max -0.15   (placement estimate, slow, scaled)
   cts:          worst slack max -0.06   after repair; macros lead their pin-edge registers by 0.33 to 0.55 ns
   scan clock:   2 repeaters to the core mux, 2 to the fabric mux; core mean 2.727 ns (2.906 before)
   global-route: worst slack max -1.14, tns -33.69 (global-route estimate); overflow 0
   route:        [INFO DRT-0199]   Number of violations = 0.
   eco start:    worst slack max -0.567, worst slack min 0.010 (extracted, scaled)
   eco repair:   final |  0 | 10 | 0 | 0 | 55 | +0.0% | 0.023 | ...   (setup on the extraction)
   eco reroute:  final | 78 | 112 | 332 | 0 | 314 | +0.1% | -1.020 | ...   (setup on the global routes)
   eco end:      [INFO DRT-0199]   Number of violations = 0.
                 worst slack max -0.432, worst slack min 0.018

Sign-off
--------

``signoff run signoff/gme.toml -D flow=build/snap3 --record`` on a copy of the synthesised netlist, final database
and GDS of this run (the sign-off figures are in ``runs/signoff.csv``):

.. code-block:: text

   FAIL  slack        setup/func/slow_1p08V_125C: -0.22825 ns (at least 0), u_refit.u_divider.divisor_q[1]$_SDFFCE_PP0P_/Q
                      to u_refit.u_divider.partial[21]$_DFFE_PP_/D; 5 of 12405 endpoints miss, by 0.4519 ns in all
   FAIL  electrical   slew/func/slow_1p08V_125C: 2 pins over; worst _59345_/B1 2.576 ns (at most 2.507)
                      capacitance/shift/slow_1p08V_125C: 7 pins over; worst fanout22121/X 390.9 fF (at most 300)
   FAIL  drc          rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
                      at (369.54, 505.35) in gme
   PASS  ir           drop/VDD: 0.42775 % (at most 1.6), 5.13 mV
   PASS  power        95.0 mW on the run test=mbist
   SIGNOFF FAIL gme (not signed off): 24 passed; failed: routing, clocks, record; open: drc, slack, electrical

The checks that failed beyond the open rows did so only because the pending rows for clock slew, routing and the
record found nothing left to fail; those rows were removed. Lock, design, size, structure, equivalence, RTL
equivalence, crossings, bench, gate simulation, coverage, mutants, placement, macros, grid, antenna, parasitics,
corners, sdc, constrained, exceptions, power, ir, lvs and goals pass.

Setup misses on five endpoints at the slow corner, by 0.228 ns at most, all but one in ``u_refit.u_divider``. The
worst path passes a chain of 25 ``rebuffer*`` cells of strength 1 to 8 in series, 2.9 ns in all, which the ECO's
setup repair on the global-route estimate strung along a side path, as placement's repair had done before
``flow/place.tcl`` took such chains out. The ECO's repair on the extraction had reached +0.023 ns before that
step. The next ECO should take the chains out again and repair on the extraction after the reroute, not on the
global routes. A trial of the first half of that, ``remove_buffers`` on the 892 ``rebuffer*`` cells after the
ECO's global route, crashed OpenROAD (a segmentation fault in that session) and was not kept; the chains need
taking out on the extracted database instead, before the wires are dropped. The NWell marker sits at the same
point as in the previous run and its cause was not examined.

Own checks on the same database (``make own-checks CHECK_DB=build/snap3/gme_final.odb``):

.. code-block:: text

   scan_chains: PASS
   scan_shift: PASS
   reset_x: PASS
   insertion_delay: PASS func     core_clk 2.421 ns at u_memories.u_field0_bank3.read_data[25]$_DFFE_PN0P_/CLK, limit 3.0
   insertion_delay: PASS shift    test_clk 2.894 ns at u_memories.u_field0_bank3.read_data[25]$_DFFE_PN0P_/CLK, limit 3.0
   hold_buffers: all but clock   811 cells    13243.3 um2   1.68% of 786633.1 um2 of standard cells
   power_runs: mbist is the heavier run, 95.016 mW against 52.634 mW; 1.25 times it is 118.770 mW
   own-checks: PASS

=================================== ================= =================
figure                              previous run      this run
=================================== ================= =================
setup WNS, slow, sign-off           -1.019 ns         -0.228 ns
setup endpoints missing             14                5
hold WNS, sign-off                  -0.022 ns         +0.035 ns (shift, fast)
clock-pin slew at typical           150.48 ps         under 150 ps
test_clk insertion in shift         3.368 ns          2.894 ns
core_clk insertion                  2.722 ns          2.421 ns
hold cells, share of area           1.46%             1.68%
router violations                   0                 0
=================================== ================= =================

With the updated pending list, ``signoff run signoff/gme.toml -D flow=build/snap3 --only
record,clocks,slack,electrical,drc`` on the same copy reads:

.. code-block:: text

   OPEN  electrical   18 of 28 items passed, 140 s
   OPEN  slack        61 of 63 items passed, 141 s
   PASS  clocks       30 of 30 items passed, 272 s
   OPEN  drc          3 of 4 items passed, 2064 s
   PASS  record       4 of 4 items passed, 0 s

The CI command (``.ci/run``) passed on a fresh clone of this commit's parent with an empty HOME.
