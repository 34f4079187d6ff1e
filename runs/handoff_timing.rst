Hand-off timing by mode and corner
==================================

``scripts/handoff_timing.tcl`` times a routed build in one mode at one sign-off corner and writes the figures that
chip integration asks for: setup and hold slack, the worst paths, each port group's slack against its budget, and
the clock insertion delay and skew. Each mode and corner runs in its own OpenROAD process with that corner alone
loaded (``CORNERS`` is set before ``flow/kit.tcl`` is sourced, as for the hand-off views), because with several
corners loaded the latencies of generated clocks mix corners. The figures below are those of the release run, the
clean ``make signoff`` of commit 2450c2a. They were read by ``make handoff-timing`` on the build of that run, on the
extraction of its own sign-off run. To
refresh them for a newer build, rerun the loop below on it and take the figures from its result files.

Running it
----------

The script reads ``$BUILD_DIR/gme_final.odb`` and writes ``handoff_timing_<mode>_<corner>.txt`` into
``$REPORT_DIR``, with the tools' reports in ``$REPORT_DIR/<mode>_<corner>/``. Point ``SIGNOFF_DIR`` at a sign-off
run's folder (``build/signoff/gme`` after ``make signoff``) to time on its extraction. ``make handoff-timing`` runs
the loop below on ``build/`` with these settings. To run it by hand, start from the checkout:

.. code-block:: sh

   export BUILD_DIR=build/flow SIGNOFF_DIR=build/signoff/gme REPORT_DIR=build/checks/handoff_timing
   mkdir -p $REPORT_DIR
   for mode in func shift mbist; do
       for corner in slow fast; do
           log=$REPORT_DIR/handoff_timing_${mode}_$corner.log
           env MODE=$mode CORNER=$corner THREADS=2 openroad -threads 2 -exit scripts/handoff_timing.tcl > $log 2>&1 \
               || echo "handoff_timing: $mode $corner FAILED"
           grep "^handoff_timing:" $log | grep -v "reading\|wrote"
       done
   done

The six runs took 3 min 17 s one after another on the release run's build. Each result file lists one record a
line, with tab-separated fields that its header names (``check``, ``port``, ``clock``), and ends with ``end``. The
script
exits with 1 and prints ``handoff_timing: FAIL`` when an input is missing, when the SPEF's capacitance unit is not
the corner's, when the extraction leaves more than 1% of the drivers bare, when the constraints set no derate, and
when a report lacks a section or a number cannot be read. It does not judge the figures against the limits, which
is the sign-off's job.

How it matches sign-off
-----------------------

The sign-off run keeps the script and command line of its timer in each ``timing/<mode>/<corner>`` folder and of
its extraction in ``parasitics``. They show what the timer reads, and the script reads the same:

* the routed database, of which sign-off times a byte-identical copy,
* the corner's SPEF from the sign-off extraction, ``slow_1p08V_125C.spef`` (capacitance unit 1.12 pF) or
  ``fast_1p32V_m40C.spef`` (0.88 pF), or else the flow's ``gme_fix_end_<corner>.spef``,
* one corner's Liberty, the platform's cell views (revision 0.1.3) and the kit's SRAM views, as ``flow/kit.tcl``
  now reads them,
* the mode's SDC, read after the parasitics so that ``at_mean_arrival`` picks its reference registers from the
  extracted tree, with every clock propagated,
* on-chip variation, with recovery, removal and clock-gating checks.

The 5% derates (0.95 early and 1.05 late on cells and nets) are set by ``constraints/gme_boundary.sdc``, which
every mode's SDC sources. The sign-off installation's ``/opt/signoff/sdc.tcl``, also sourced by each SDC,
provides only the mean clock arrivals that the port budgets refer to. On the release run's build the flow's
``gme_fix_end_slow.spef`` and ``gme_fix_end_fast.spef`` equal the sign-off extraction line for line past the
header date, so a run without ``SIGNOFF_DIR`` reads the same parasitics. On the build of commit 43675b9, where
the same was true, such a run read the same figures in ``func`` at the slow corner. Sign-off's timer reads its
SPEF a second time after the SDC. A trial in ``func`` at the slow corner of that build read the same slacks with
and without that second read, so the script reads it once.

Setup and hold
--------------

Slack in ns. Every figure was read on the sign-off extraction. The sign-off columns are the worst slack figures of
the sign-off run's ``report.json`` on the same build (``setup_slack_<mode>_<corner>_ns`` and
``hold_slack_<mode>_<corner>_ns``).

===== ====== ========= ========= ========== ========= ========= ========== ========== ==========
mode  corner setup WNS setup TNS setup      hold WNS  hold TNS  hold       sign-off   sign-off
                                 violators                      violators  setup      hold
===== ====== ========= ========= ========== ========= ========= ========== ========== ==========
func  slow   +0.046390 0.000000  0          +0.109479 0.000000  0          +0.046390  +0.109479
func  fast   +0.667901 0.000000  0          +0.036090 0.000000  0          +0.667901  +0.036090
shift slow   +0.246915 0.000000  0          +0.204204 0.000000  0          +0.246915  +0.204204
shift fast   +0.667901 0.000000  0          +0.036242 0.000000  0          +0.667901  +0.036242
mbist slow   +0.046390 0.000000  0          +0.109479 0.000000  0          +0.046390  +0.109479
mbist fast   +0.667901 0.000000  0          +0.036090 0.000000  0          +0.667901  +0.036090
===== ====== ========= ========= ========== ========= ========= ========== ========== ==========

All twelve worst slacks equal sign-off's to its last digit, so the difference is under 0.001 ps. The worst path's
startpoint and endpoint are also those of the sign-off item with the same slack in every case. Sign-off gives no
total negative slack, but every one of its slack items passes, which agrees with no violating endpoint here. The
``mbist`` figures equal the ``func`` figures, because ``constraints/gme_mbist.sdc`` sources the functional
constraints.

The worst setup path of the design now runs through the verify array, from
``u_verify.g_model[0].g_lane[0].lane_u[0]`` to ``u_verify.g_model[0].difference_u_q[3][13]``. In release 1.0
(commit 1c87843) it ran through the seed unit, from ``u_seed.b_q[1]`` to ``u_seed.prediction_u_q[24]``. At the
fast corner and in ``shift`` the worst setup check is the recovery of ``tdo_en`` from ``trst_n``. In ``shift`` at
the slow corner the worst hold check is the removal of an AHB snapshot register from ``hresetn``.

================= ====== ===== =============================================== =====================================================================
mode              corner check startpoint                                      endpoint
================= ====== ===== =============================================== =====================================================================
func, mbist       slow   setup ``u_verify.g_model[0].g_lane[0].lane_u[0]``     ``u_verify.g_model[0].difference_u_q[3][13]$_DFF_P_/D``
                               ``$_SDFFE_PP0P_/Q``
func, mbist       slow   hold  ``u_memories.u_candidate1.bist_data_q``         ``u_memories.u_candidate1.g_macro.u_macro/A_BIST_DIN[28]``
                               ``$_DFF_PN0_/Q``
func, mbist       fast   setup ``trst_n`` (recovery)                           ``tdo_en$_DFF_NN0_/RESET_B``
func, mbist       fast   hold  ``u_memories.u_histogram1.bist_data_q``         ``u_memories.u_histogram1.g_macro.u_macro/A_BIST_DIN[20]``
                               ``$_DFF_PN0_/Q``
shift             slow   setup ``trst_n`` (recovery)                           ``tdo_en$_DFF_NN0_/RESET_B``
shift             slow   hold  ``hresetn`` (removal)                           ``u_ahb.snapshot_ab_q[21]$_DFFE_PN0P_/RESET_B``
shift             fast   setup ``trst_n`` (recovery)                           ``tdo_en$_DFF_NN0_/RESET_B``
shift             fast   hold  ``scan_in[14]``                                 ``model_data[69]$_DFFE_PP_/SCD``
================= ====== ===== =============================================== =====================================================================

The worst hold path of the design, +0.036 ns in ``func`` and ``mbist`` at the fast corner, runs from the BIST
data register of histogram 1 to the macro's ``A_BIST_DIN[20]`` pin. In ``shift`` at the fast corner the worst
hold path, also +0.036 ns, is a port path from ``scan_in[14]`` to the scan data input of ``model_data[69]``. The
path into the model acknowledge synchronizer, the worst hold path of release 1.0 at +0.009 ns in ``shift`` at the
fast corner, is no longer the worst of any mode.

Port groups
-----------

The groups are those of the specification's targets: west (``vec_*``, ``seed_*``, ``core_rst_n``) at 3.4 ns,
north (``h*``) at 5.5 ns, and south, the TAP (``tms``, ``tdi``, ``tdo*``, ``trst_n``) and scan (``scan_*``) ports,
at 45% of the period of the clock that they are timed against. In ``shift`` the functional ports also take 45% of
the ``test_clk`` period. The hold budget is 0 ns everywhere. Each row gives the worst slack over the group's ports,
in ns, with the port of the worst setup slack at the slow corner. The external delay that the SDC sets equals the
budget in every row.

``func`` and ``mbist``:

========== ========= ============== ====== ====== ======= ======= ======================
group      direction budget (ns)    setup  setup  hold    hold    worst setup port, slow
                                    slow   fast   slow    fast
========== ========= ============== ====== ====== ======= ======= ======================
west       input     3.400 core_clk +0.216 +3.222 +0.594  +0.164  ``seed_ready``
west       output    3.400 core_clk +3.453 +4.278 +0.541  +0.207  ``seed_data[0]``
north      input     5.500 hclk     +0.408 +2.755 +0.383  +0.114  ``haddr[10]``
north      output    5.500 hclk     +3.334 +3.868 +0.502  +0.169  ``hrdata[21]``
south TAP  input     22.500 tck     +0.247 +0.668 +0.276  +0.070  ``trst_n`` (recovery)
south TAP  output    22.500 tck     +0.802 +0.951 +25.096 +24.982 ``tdo``
south scan input     4.500 hclk     +0.595 +2.594 +0.301  +0.047  ``scan_in[15]``
south scan output    4.500 hclk     +1.724 +3.025 +0.749  +0.301  ``scan_out[14]``
========== ========= ============== ====== ====== ======= ======= ======================

``shift``:

========== ========= =============== ======= ======= ======= ======= ======================
group      direction budget (ns)     setup   setup   hold    hold    worst setup port, slow
                                     slow    fast    slow    fast
========== ========= =============== ======= ======= ======= ======= ======================
west       input     18.000 test_clk +15.296 +18.705 +0.566  +0.153  ``core_rst_n``
west       output    18.000 test_clk +19.440 +20.262 +0.539  +0.207  ``seed_data[0]``
north      input     18.000 test_clk +16.906 +19.292 +0.204  +0.056  ``haddr[10]``
north      output    18.000 test_clk +19.894 +20.470 +0.538  +0.167  ``hrdata[21]``
south TAP  input     22.500 tck      +0.247  +0.668  +0.276  +0.070  ``trst_n`` (recovery)
south TAP  output    22.500 tck      +0.802  +0.951  +25.096 +24.982 ``tdo``
south scan input     18.000 test_clk +14.610 +18.578 +0.273  +0.036  ``scan_en``
south scan output    18.000 test_clk +18.141 +19.590 +0.747  +0.301  ``scan_out[14]``
========== ========= =============== ======= ======= ======= ======= ======================

In ``func`` the scan ports carry two budgets, 3.8115 ns against ``core_clk`` and 4.5 ns against ``hclk``. The
worst setup path of both directions is the one against ``hclk``, and the worst hold path the one against
``core_clk``. The TAP outputs leave on the falling edge of ``tck``, so their hold check lies half a period away and
reads about 25 ns. The worst hold slack of any port is at ``scan_in[14]`` at the fast corner, +0.047 ns in
``func`` and ``mbist`` and +0.036 ns in ``shift``, where it is also the worst hold path of the mode. The removal of
the TAP registers from ``trst_n`` reads +0.070 ns at the fast corner in every mode.

The clock inputs carry no budget and are left out of the groups. The script leaves out every clock source and
every input that reaches a clock mux through buffers, which on this design are ``core_clk``, ``hclk``, ``test_clk``
and ``tck``. In the first run of the loop the north inputs in ``shift`` still included ``hclk``, which that mode
times as data against ``test_clk``, and the search ``report_checks -from`` over them at the fast corner did not
end in 30 minutes and was stopped.

Clocks
------

Latency in ns, read with ``report_clock_latency -include_internal_latency``. The insertion delay is the greatest
late latency at any register or macro clock pin, macro BIST clock pins included, as the project's insertion-delay
check takes it. The least latency is the smallest early latency, and the skew is the largest of the report's skews
over the clock's edge pairs. Both include the 5% derates. The mean is the mean arrival at the registers (macros
left out), which is what sign-off's ``clock_arrival_<clock>_<mode>_<corner>_ns`` figures give, and every mean
agrees with sign-off's to within 0.001 ps.

=========== ======== ====== ========= ======= ===== =====
mode        clock    corner insertion least   skew  mean
=========== ======== ====== ========= ======= ===== =====
func, mbist core_clk slow   2.542     1.303   1.230 1.991
func, mbist core_clk fast   1.217     0.575   0.633 0.886
func, mbist hclk     slow   1.017     0.846   0.125 0.904
func, mbist hclk     fast   0.436     0.352   0.062 0.383
func, mbist tck      slow   0.529     0.199   0.082 0.486
func, mbist tck      fast   0.239     0.071   0.049 0.216
shift       test_clk slow   2.824     1.567   1.257 2.290
shift       test_clk fast   1.314     0.672   0.642 0.993
shift       tck      slow   0.529     0.199   0.082 0.486
shift       tck      fast   0.239     0.071   0.049 0.216
=========== ======== ====== ========= ======= ===== =====

The greatest insertion delay is ``test_clk`` in ``shift`` at the slow corner, 2.824 ns at
``u_memories.u_field0_bank3.read_data[21]$_DFFE_PN0P_/CLK``, within the specification's 3.0 ns. In release 1.0 it
was 3.455 ns, a miss that release listed. The run record "Closure: electrical repair in every mode, sign-off's
Liberty and the divider carry" gives its cause in the section "Insertion delay in ``shift``" and the fixes in the
sections after it. ``core_clk`` and ``test_clk`` reach their greatest latency at that register at the slow corner
and at ``u_memories.u_field0_bank3.write_data_q[20]$_DFF_PN0_/CLK`` at the fast corner, and their least at the
macro clock pin ``u_memories.u_field0_bank1.g_macro.u_macro/A_CLK`` at both corners. The tree clocks the macros
ahead of their registers by plan. The project's insertion-delay check reads at most 1.937 ns at a macro clock pin
of ``core_clk`` at the slow corner, against a mean of 1.991 ns at the registers, so the 1.230 ns skew of
``core_clk`` spans that lead and the late registers beside field 0 bank 3. The least ``tck`` latency is at the
falling-edge TAP output registers. The insertion-delay check reads the same cell Liberty (the platform's 0.1.3) and
extracts the routing itself. On this build it read 2.542 ns for ``core_clk``, 1.017 ns for ``hclk``, 0.529 ns for
``tck`` and 2.824 ns for ``test_clk``, the figures above.

Tool lines
----------

From the reports of the loop on the release run's build:

.. code-block:: text

   func_slow/parasitics_before.rpt:  Found 50439 unannotated drivers.
   func_slow/parasitics_after.rpt:   Found 90 unannotated drivers.
   func_slow/setup_slack.rpt:        worst slack max 0.046390
                                     tns max 0.000000
   func_slow/setup_violators.rpt:    No paths found.
   func_fast/hold_slack.rpt:         worst slack min 0.036090
   func_slow/effective.sdc:          set_timing_derate -early 0.950000
                                     set_timing_derate -late 1.050000
   func_slow/ports_west_input_setup.rpt:
      2.090946    2.090946   clock network delay (propagated)
      3.400000    5.490946 ^ input external delay
   shift_slow/clocks.rpt:            1.566628 2.823827 latency
                                             1.257199 skew

and from the summary that the script prints:

.. code-block:: text

   handoff_timing: func  slow setup WNS +0.0464 ns, TNS 0.0000 ns, 0 violating, worst u_verify.g_model[0].g_lane[0].lane_u[0]$_SDFFE_PP0P_/Q to u_verify.g_model[0].difference_u_q[3][13]$_DFF_P_/D
   handoff_timing: func  fast hold  WNS +0.0361 ns, TNS 0.0000 ns, 0 violating, worst u_memories.u_histogram1.bist_data_q$_DFF_PN0_/Q to u_memories.u_histogram1.g_macro.u_macro/A_BIST_DIN[20]
   handoff_timing: shift slow clock test_clk insertion 2.8238 ns at u_memories.u_field0_bank3.read_data[21]$_DFFE_PN0P_/CLK, least 1.5666 ns, skew 1.2572 ns, mean 2.2900 ns

Failure on a bad input
----------------------

These failures were shown on the build of commit 43675b9 and not repeated on the release run's build. With
``BUILD_DIR`` at a folder that holds the routed database but no SPEF, and no ``SIGNOFF_DIR``, the script stops
before it reads anything and exits with 1:

.. code-block:: text

   handoff_timing: FAIL func slow: <folder>/gme_fix_end_slow.spef does not exist

With ``SIGNOFF_DIR`` at a folder whose fast SPEF is the slow corner's file, it stops on the capacitance unit:

.. code-block:: text

   handoff_timing: FAIL func fast: <folder>/parasitics/fast_1p32V_m40C.spef has a capacitance unit of '1.12' pF, the fast corner takes 0.88

Because that build met timing, as the release run's does, its reports list no violating endpoint. To read the
list of violators once on a design that misses, the script was also run in ``func`` at the slow corner on that
build's routed database before the ECO (``gme_route.odb``), with the ECO's starting extraction in place of the
final one. It read WNS -0.6306 ns, TNS -4.4290 ns and 23 violating endpoints, the same count as the timer's own,
and the worst path from ``seed_ready`` to ``seed_data[7]$_DFFE_PN0P_/D``. These figures are not those of any
sign-off.

What was not run
----------------

* The typical corner, which sign-off also times, is not covered. The script knows only the slow and fast corners
  of ``flow/kit.tcl``.
* Every figure rests on the sign-off extraction. The flow's own SPEF of the release run's build was compared
  with it line by line and not read by the script.
* Slew, capacitance, fanout, pulse width and the clock-pin slew limit are not reported. Sign-off and the flow's
  own checks cover them.
* ``make handoff-timing`` is not one of the own checks, so ``make signoff`` does not run it.
