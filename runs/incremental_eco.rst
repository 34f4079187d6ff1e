Setup repair on extraction, incremental ECO and the NWell row
==============================================================

Three runs of ``make signoff`` from a clean checkout, each in an empty build folder, on the frozen RTL of commit
e78de61. They follow the run of parasitics_by_corner.rst.

Cause
-----

The previous run left setup at -0.228 ns, two slew and up to seven capacitance misses, and one NW.b1 marker. Its
logs and the sign-off reports gave three causes:

* Setup was repaired on global-route estimates twice, in the global-route stage and after the ECO's reroute. The
  estimate read -1.14 ns and -1.020 ns where extraction read -0.567 ns and +0.023 ns, so repair_timing inserted
  762 and 332 buffers, many of them chains of single-strength ``rebuffer*`` cells along the divider's side paths,
  and stopped unable to meet the phantom misses. The worst sign-off path ran through 25 of them (2.9 ns).
* The ECO's last electrical repair ran on global-route estimates after its reroute, so nets whose routes came out
  longer stayed over their limits. One is a single-strength ``sg13g2_a221oi_1`` driving 128 fF of wire
  (``_59341_/Y``, 2.58 ns against 2.51). In a trial of the new stage below on that run's database, repair_design
  on the extracted parasitics left it as well.
* The NW.b1 marker lies between candidate 1's north edge and the first row above it. That row is MX, with its
  NWell on the south half: the macro's NWell reaches 0.225 um past its edge (y = 504.565 um), the row's starts at
  506.13 um, 1.565 um apart, against the 1.8 um of PWell that the rule asks. The marker's point is the middle of
  the 44.9 um edge pair.

Fixes
-----

* ``flow/global_route.tcl`` repairs hold only; setup is left to the ECO's repair on extraction. The tree stage
  takes out its ``rebuffer*`` cells after setup repair and repairs again by sizing, as placement does
  (``remove_rebuffers`` in ``flow/kit.tcl``).
* ``flow/eco.tcl`` repairs setup on extraction with a 0.1 ns margin and, after the reroute, repairs only slew,
  capacitance (40% margin) and hold.
* A new stage, ``make eco-fix`` (``flow/eco_fix.tcl``), reads the ECO's extraction at both corners, repairs
  slew and capacitance, buffers each net still over a limit at its driver with ``sg13g2_buf_8``, repairs setup by
  sizing and pin swaps and hold with a 0.03 ns margin, and then drops the wires only of the nets whose cells or
  pin nets changed, for the detailed router to route them again with the rest kept. ``final`` reads its database.
* Placement clears the row whose NWell half faces a macro edge from less than 2.42 um (``clear_nwell_rows``),
  after global placement. Cut in the floorplan, the same row stopped timing-driven global placement in its
  resizer (``[CRITICAL RSZ-2008] buffering pin fanout6926/X: wire step options empty``), so the cut moved.

Run 1: commit e42c19a
---------------------

``make signoff THREADS=8`` from a clean clone. No ``eco-fix`` stage yet; the row was cut over the macro's width.

.. code-block:: text

   synth:        45237 cells
   place:        place: row cleared along u_memories.u_candidate1.g_macro.u_macro for NWell spacing
                 place: removing 125 rebuffer cells
                 worst slack max -0.15
   cts:          cts: removing 203 rebuffer cells
                 worst slack max -0.08 (after the scan clock), macros lead their pin-edge registers by 0.314 to 0.553 ns
   global-route: worst slack max -1.30, tns max -111.01 (global-route estimate, no setup repair)
   route:        [INFO DRT-0199]   Number of violations = 0.
   eco start:    worst slack max -0.992, worst slack min 0.014 (extracted)
   eco repair:   final | 0 | 30 | 0 | 0 | 76 | +0.0% | -0.150 | ...   (setup on the extraction)
   eco end:      worst slack max -0.414, worst slack min -0.023

Sign-off (the ``signoff run`` of ``make signoff``):

.. code-block:: text

   OPEN  slack        setup/func/slow_1p08V_125C: -0.1286 ns (at least 0), u_refit.u_divider.remainder[33]$_DFFE_PP_/Q
                      to u_refit.u_divider.magnitude[0]$_DFFE_PP_/D; 3 of 12405 endpoints miss, by 0.2498 ns in all
                      hold/func/fast_1p32V_m40C: -0.001074 ns (at least 0), u_memories.u_field0_bank3.bist_read_enable_q
                      $_DFF_PN0_/Q to u_memories.u_field0_bank3.g_macro.u_macro/A_BIST_REN; 1 of 12398 endpoints miss
   OPEN  electrical   slew/func/slow_1p08V_125C: 2 pins over; worst _59345_/B2 2.547 ns (at most 2.507)
                      capacitance/func/slow_1p08V_125C: 5 pins over; worst place13389/X 312.9 fF (at most 300),
                      u_memories.u_candidate1.g_macro.u_macro/A_DOUT[1] 72.78 fF (at most 64)
   OPEN  drc          rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
                      at (161.13, 505.35) in gme, (577.77, 505.35) in gme
   SIGNOFF OPEN gme (not signed off): 26 passed; open: drc, slack, electrical

Own checks: scan chains (2 x 344 and 14 x 343, one lockup latch), scan shift and four-state reset
pass; insertion delay core_clk 2.378 ns, test_clk in shift 2.840 ns, hclk 1.041 ns, tck 0.587 ns; hold cells
1.76% of the cell area; the mbist run is the heavier, 95.154 mW against 52.422 mW.

The divider's worst path is now its own logic: the 34-bit add of each division step maps to a chain of 30
``sg13g2_nand3_1`` stages, 8.19 ns from clock to data pin, which repair by sizing did not shorten much. The NW.b1
marker moved to the two corners of the cleared span: the row's NWell ends, left and right of the macro, stood
1.565 um below the macro's NWell corner. The cut now reaches 3 um past each end of the macro.

Run 2: commit 42e44c0
---------------------

``make signoff THREADS=8`` from a clean clone, with the ``eco-fix`` stage; placement and the row as in run 1.
Every stage up to the ECO gave the same figures as run 1.

.. code-block:: text

   eco_fix: before
   worst slack max -0.414
   worst slack min -0.023
   [INFO RSZ-0038] Inserted 16 buffers in 32 nets.
   eco_fix: 6 nets over slew or capacitance buffered at their drivers
       final |  1 |  7 |  0 |  0 | 27 | +0.0% | -0.228 | ...   (setup by sizing, on the extraction)
   [INFO RSZ-0032] Inserted 15 hold buffers.
   eco_fix: 245 cells new, resized or moved, 1 removed, wires of 989 nets dropped
   [INFO DRT-0199]   Number of violations = 0.
   eco_fix: after
   worst slack max -0.237
   worst slack min 0.029

Sign-off of run 2 (the ``signoff run`` of ``make signoff``):

.. code-block:: text

   FAIL  slack        63 of 64 items passed
           fail pending/*: nothing fails under the pending row gme:slack: remove the row
   OPEN  electrical   capacitance/func/slow_1p08V_125C: 1 pins over; worst
                      u_memories.u_histogram0.g_macro.u_macro/A_DOUT[14] 68.77 fF (at most 64)
   OPEN  drc          rule/NW.b1: 2 of '5.1.NW.b1 ...' at (161.13, 505.35) in gme, (577.77, 505.35) in gme
   FAIL  record       setup_slack_ns: 0.052376, recorded as -0.22825 (within 0.169)

Setup met at sign-off with +0.052 ns at the slow corner and hold with +0.043 ns (``shift``, fast corner), where
the flow's own extraction had read -0.237 ns: the flow stays pessimistic by about 0.3 ns (run 1: -0.414 in the
flow, -0.129 at sign-off). ``make signoff`` stopped after the failing ``signoff run`` and did not reach the own
checks; the target now runs them whatever the verdict and fails if either failed.

Run 3: commit 43675b9
---------------------

``make signoff THREADS=7`` from a clean clone, with ``eco-fix`` and the row cut 3 um past the macro's ends.

.. code-block:: text

   synth:        45237 cells
   place:        place: row cleared along u_memories.u_candidate1.g_macro.u_macro for NWell spacing
                 worst slack max -0.15
   cts:          worst slack max -0.08 (after the scan clock)
   global-route: worst slack max -1.30, tns max -108.43 (global-route estimate); overflow 0
   route:        [INFO DRT-0199]   Number of violations = 0.
   eco start:    worst slack max -0.737, worst slack min -0.026 (extracted)
   eco repair:   final | 0 | 29 | 0 | 0 | 86 | +0.0% | -0.217 | ...   (setup on the extraction)
   eco end:      worst slack max -0.378, worst slack min 0.020
   eco_fix:      eco_fix: 3 nets over slew or capacitance buffered at their drivers
                     final | 1 | 17 | 0 | 0 | 45 | +0.0% | -0.131 | ...   (setup by sizing)
                 eco_fix: 212 cells new, resized or moved, 1 removed, wires of 1165 nets dropped
                 [INFO DRT-0199]   Number of violations = 0.
                 worst slack max -0.220, worst slack min 0.031

Sign-off of run 3 (the ``signoff run`` of ``make signoff``):

.. code-block:: text

   FAIL  slack        63 of 64 items passed
           fail pending/*: nothing fails under the pending row gme:slack: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row gme:drc: remove the row
   OPEN  electrical   21 of 28 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout23826/X 360.5 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 2 pins over; worst fanout22121/X 379.1 fF (at most 300),
                fanout23826/X 360.5 fF (at most 300)
   PASS  ir           drop/VDD 0.4275 % (at most 1.6), 5.13 mV
   SIGNOFF FAIL gme (not signed off): 25 passed; failed: drc, slack, record; open: electrical

Worst slack by mode and corner, from sign-off's timing of run 3 (ns):

======= ============== ============== ==============
mode    slow setup     fast hold      typical hold
======= ============== ============== ==============
func    +0.066         +0.052         +0.068
mbist   +0.066         +0.052         +0.068
shift   +0.287         +0.039         +0.115
======= ============== ============== ==============

The slack and DRC rows were removed from ``signoff/pending``; the record failed because ``runs/signoff.csv`` still
held the previous run, and was renewed by ``signoff run signoff/gme.toml --record`` on the same build. The two
capacitance misses stay open. ``fanout23826`` is an ``sg13g2_buf_1`` on ``u_memories.bank_read_data[145]`` with
eight loads, three of them antenna diodes, which sign-off counts as capacitance; it was not over its limit in the
incremental ECO's opening report and was over it (360 fF) in its closing one, after the reroute. ``fanout22121``
lies three buffers below the ``scan_en`` port. The flow repairs with the ``func`` constraints, which hold
``scan_en`` at 0, and the resizer leaves a constant net alone; ``repair_design_all`` lifts that case analysis only
for ``scan_mode``. Both are for the next ECO round: lift ``scan_en``'s case analysis too, and buffer again on the
closing extraction.

Own checks (``make own-checks`` on run 3's build; ``make signoff`` stopped after the failing ``signoff run``):

.. code-block:: text

   scan_chains: lengths 343 to 344, 5491 elements on chains
   scan_chains: PASS
   scan_shift: PASS
   reset_x: PASS
   insertion_delay: PASS func     core_clk 2.435 ns at u_memories.u_field0_bank3.read_data[25]$_DFFE_PN0P_/CLK, limit 3.0
   insertion_delay: PASS func     hclk   1.033 ns at u_ahb.residual_threshold_q[11]$_DFFE_PN0P_/CLK, limit 3.0
   insertion_delay: PASS shift    test_clk 2.941 ns at u_memories.u_field0_bank3.read_data[25]$_DFFE_PN0P_/CLK, limit 3.0
   insertion_delay: PASS shift    tck    0.588 ns at u_tap.data_shift_q[44]$_DFFE_PN0P_/CLK, limit 3.0
   hold_buffers: all but clock   816 cells    13325.0 um2   1.71% of 778647.9 um2 of standard cells
   power_runs: mbist is the heavier run, 95.148 mW against 52.467 mW; 1.25 times it is 118.935 mW
   own-checks: PASS

=================================== ================= ================= ================= =================
figure                              previous record   run 1             run 2             run 3
=================================== ================= ================= ================= =================
setup WNS, slow, sign-off           -0.228 ns         -0.129 ns         +0.052 ns         +0.066 ns
hold WNS, sign-off                  +0.035 ns         -0.001 ns         +0.043 ns         +0.039 ns
setup WNS, flow extraction          -0.432 ns         -0.414 ns         -0.237 ns         -0.220 ns
pins over slew, slow                2                 2                 0                 0
pins over capacitance, worst mode   7                 5                 1                 2
NW.b1 markers                       1                 2                 2                 0
cell area                           786,633 um2       778,867 um2       779,591 um2       778,648 um2
hold cells, share of area           1.68%             1.76%             not run           1.71%
test_clk insertion in shift         2.894 ns          2.840 ns          not run           2.941 ns
=================================== ================= ================= ================= =================

The flow's own extraction reads setup about 0.29 ns worse than sign-off in all three runs; the cause was not
examined. The ECO's setup repair on extraction inserts no buffers (its buffering moves fail, ``RSZ-0075
makeBufferedNet failed``), which is why ``eco-fix`` repairs setup by sizing alone.

Record
------

``signoff run signoff/gme.toml --record --out build/signoff/record -j 8`` on run 3's build, with the pending list
above, wrote ``runs/signoff.csv``:

.. code-block:: text

   N/A   record       19 figures were written to runs/signoff.csv, not compared
   OPEN  electrical   21 of 28 items passed
   SIGNOFF OPEN gme (not signed off): 27 passed; open: electrical

The CI command (``.ci/run``) passed on a fresh clone of commit 6d41510 with an empty HOME in 755 s.
