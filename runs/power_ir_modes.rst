Power and static drop in every mode
===================================

This record gives the power of the block and the static drop on ``VDD`` and on ``VSS`` in each of its three
modes, on the routed database of the release run, the clean ``make signoff`` of commit 2450c2a. The specification
allows 2% of the supply per rail at 1.25 times the power of the heavier of the sustained workload and the parallel
BIST run, with six TopMetal1 taps per rail on the north and south edges. Every figure below comes from two scripts
that take the build folder as their input, so you can refresh them from a newer build with the commands at the
end.

How each mode is measured
-------------------------

``func`` and ``mbist`` are the sign-off ``power`` and ``ir`` checks, run once for each bench run by choosing
``power_run`` and its window on the command line:

============ ================= ======================================== =========================================
mode         bench run         window                                   activity
============ ================= ======================================== =========================================
``func``     ``test=workload`` ``workload_start_ns`` to                 the sustained verify workload, 969.7 us
                               ``workload_end_ns``
``mbist``    ``test=mbist``    ``mbist_start_ns`` to ``mbist_end_ns``   the parallel BIST run of all 13 macros,
                                                                        45.1 us
``shift``    own bench         four patterns after the first load       scan shift and capture at 25 MHz through
                                                                        all 16 chains, 55.0 us
============ ================= ======================================== =========================================

The sign-off power check reads the typical corner (``typ_1p20V_25C``, as its log and report name it) with the
typical SPEF of the sign-off extraction. Its ``ir`` check reports both rails, as the items ``drop/VDD`` and
``drop/VSS``, each fed over its six TopMetal1 pin shapes.

Scan shift is not a run of the bench, so ``scripts/power_modes.py`` measures it with its own simulation.
``scripts/sim/shift_power_tb.sv`` reads the chain lengths from the chain definition, sets TEST_MODE through the
TAP, releases the core and fabric resets, loads one pattern and then records four patterns, each one capture cycle
with ``scan_en`` low followed by a full load of the longest chain. Every chain of the release run is 343 flip-flops
long, so a load is 343 cycles. The bench runs ``test_clk`` at 40 ns with pseudo-random data on every chain and
``tck`` at 50 ns.
Verilator writes a SAIF of every cell pin of the final netlist. ``scripts/power_modes.tcl`` then reads the routed
database in OpenROAD at the corner of the sign-off power check, with its standard-cell Liberty and SPEF, the kit's
typical SRAM Liberty, the shift mode's constraints and propagated clocks, annotates the SAIF (100% of 161,577 pins),
runs ``report_power`` and runs ``analyze_power_grid`` on each rail. The rails' only block pins are the six TopMetal1
taps, so the solver is fed from exactly those, as the sign-off check is.

You should know two things about that script. Verilator's SAIF counts its duration from time zero although its
toggle counts start at ``$dumpvars``, so the script writes the bench's window length into the SAIF's ``DURATION``
before OpenROAD reads it. As a check of the setup, a copy of the script that read the sign-off check's own activity
of the ``mbist`` run in place of the SAIF gave 95.1 mW, 5.13 mV on ``VDD`` and 4.93 mV on ``VSS`` on the build of
commit 43675b9, equal to that build's sign-off figures. This check was not repeated on the release run's build.

The 1.25 columns are 1.25 times the solved drop. The solver takes each instance as a constant current (its power
over 1.2 V) into a resistive grid whose taps are held at the supply, so the drop and the tap currents scale
exactly with power. On the build of commit 43675b9, a trial that raised every instance's power in the solver by a
quarter gave 1.89 mV on ``VDD`` in ``shift``, against 1.51 mV at 1.0 times. The trial was not repeated on the
release run's build.

Results
-------

Drops are the worst over each rail's instance terminals, in mV and in percent of the 1.2 V supply.

======= ========== ================= ================= ================= ================= ===========
mode    power      ``VDD`` at 1.0    ``VDD`` at 1.25   ``VSS`` at 1.0    ``VSS`` at 1.25   limit
======= ========== ================= ================= ================= ================= ===========
func    51.39 mW   3.06 mV, 0.255%   3.83 mV, 0.318%   3.13 mV, 0.261%   3.91 mV, 0.326%   2% at 1.25
mbist   93.82 mW   4.65 mV, 0.388%   5.81 mV, 0.485%   5.02 mV, 0.419%   6.27 mV, 0.523%   2% at 1.25
shift   23.50 mW   1.43 mV, 0.119%   1.79 mV, 0.149%   1.43 mV, 0.119%   1.79 mV, 0.149%   2% at 1.25
======= ========== ================= ================= ================= ================= ===========

The parallel BIST run is the heaviest mode, 1.8 times the workload and 4.0 times scan shift, because all 13
macros are accessed in every core cycle (40.5 mW of its power is in the macros, against 2.7 mW in the workload).
At 1.25 times its power, the worst rail is ``VSS`` at 0.523%, about a quarter of the limit. ``VSS`` has the larger
drop in ``func`` and ``mbist``. In ``shift`` the two rails agree to three digits (the solver's voltage files give
1.429 mV on ``VDD`` and 1.425 mV on ``VSS``). On the build of commit 43675b9 ``VDD`` had the larger drop in every
mode.

The current through each tap comes from the solver's segment currents: a segment with one end on a tap's shape and
the other off it carries that tap's current. Each rail's six taps carry the whole current of ``func`` and
``mbist`` to within 0.03%. In ``shift`` they carry 19.59 mA against the 19.58 mA of 23.50 mW, 0.05% more, which is
within the rounding of the three-digit total (2.35e-02 W) that ``report_power`` prints.

========= ==================== ===== ========= ========== ========== ==================
rail      tap x (um)           edge  func (mA) mbist (mA) shift (mA) mbist at 1.25 (mA)
========= ==================== ===== ========= ========== ========== ==================
``VDD``   356.02 to 366.02     north 7.20      13.44      3.40       16.80
``VDD``   356.02 to 366.02     south 6.75      12.79      3.19       15.99
``VDD``   1,036.42 to 1,046.42 north 7.17      12.72      3.29       15.90
``VDD``   1,036.42 to 1,046.42 south 7.24      12.61      3.28       15.76
``VDD``   1,716.82 to 1,726.82 north 7.73      14.48      3.48       18.10
``VDD``   1,716.82 to 1,726.82 south 6.73      12.15      2.96       15.19
``VDD``   all six taps               42.82     78.19      19.59      97.74
``VSS``   318.22 to 328.22     north 7.04      13.17      3.33       16.46
``VSS``   318.22 to 328.22     south 6.36      12.18      3.01       15.22
``VSS``   998.62 to 1,008.62   north 8.91      15.29      4.11       19.11
``VSS``   998.62 to 1,008.62   south 6.65      11.75      3.00       14.68
``VSS``   1,679.02 to 1,689.02 north 8.52      15.70      3.84       19.62
``VSS``   1,679.02 to 1,689.02 south 5.35      10.12      2.31       12.65
``VSS``   all six taps               42.82     78.20      19.59      97.75
========= ==================== ===== ========= ========== ========== ==================

Tools' own lines
----------------

The sign-off run of ``mbist`` printed these lines, and its ``report.json`` and that of ``func`` hold the drop items
below them:

.. code-block:: text

   PASS  power        5 of 5 items passed, 135 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 9053.1 to 54198.2 ns of the run's 421999
   PASS  ir           2 of 2 items passed, 256 s
           note: static, with ideal supplies: VSS over its 6 pin shapes on TopMetal1; VDD over its 6 pin shapes on TopMetal1
   figures: power_mw=93.821

   drop/VSS  0.41867 % (at most 1.6), 5.02 mV at u_memories.u_histogram0.write_data_q[5]$_DFF_PN0_ (149.223, 1085.16)
   drop/VDD  0.38783 % (at most 1.6), 4.65 mV at hold21734 (22.276, 794.115)
   drop/VSS  0.26117 % (at most 1.6), 3.13 mV at clkbuf_leaf_130_core_clock (148.757, 1077.6)   (func)
   drop/VDD  0.25458 % (at most 1.6), 3.06 mV at hold21734 (22.276, 794.115)   (func)

The ``ir`` check of the full sign-off run on the same build reports the same two ``mbist`` items, and its solution
gives the same tap currents.

The sign-off limit of 1.6% at 1.0 times the power is the specification's 2% at 1.25 times. The shift run, from
the simulation, OpenSTA and PDNSim:

.. code-block:: text

   shift_power: window 15135.0 to 70175.0 ns, 4 capture and 1372 shift cycles at 40.0 ns
   shift_power: scan_out changed 1376 times in the window
   shift_power: PASS
   Annotated 161577 pin activities.
   Macro                  1.52e-03   0.00e+00   2.28e-06   1.53e-03   6.5%
   Total                  1.62e-02   7.29e-03   1.26e-05   2.35e-02 100.0%
   Net              : VDD
   Worstcase IR drop: 1.43e-03 V
   Percentage drop  : 0.12 %
   Net              : VSS
   Worstcase IR drop: 1.43e-03 V
   Percentage drop  : 0.12 %

What was not run, and what is estimated
---------------------------------------

* The macro power is an estimate. The kit's SRAM Liberty gives one scalar energy per access condition and corner
  (36.0 pJ per read of the 512 x 32 macro at the typical corner), with no dependence on slew or load. It is 40.5
  of the 93.8 mW of ``mbist``, 2.7 mW of ``func`` and 1.5 mW of ``shift``.
* Power is taken at the typical corner only, as the sign-off check takes it. No other corner was run.
* Every activity comes from a simulation without cell delays, so glitch power is left out.
* The shift patterns are pseudo-random, not ATPG patterns, which the project does not generate. Capture is 4 of
  the 1,376 recorded cycles, so its own cycle is averaged into the static figure. No dynamic drop was run.
* The drop is static with ideal supplies at the taps. The chip's grid up to the taps adds to it (see the
  integration notes, "Static drop"). Current density was not judged.
* The shift figures come from the project's own script, not from a sign-off check. The sign-off ``power`` and
  ``ir`` checks read bench runs only.

Commands and run times
----------------------

Set ``BUILD`` to the build folder, which must hold ``flow/gme_final.odb`` and the own checks'
``checks/gme_final/gme.v``, ``gme_scan_chains.txt`` and ``checks/models/sg13g2_stdcell.v``, and ``OUT`` to an
empty folder of your own. From the repository root:

.. code-block:: sh

   SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   verilator --binary --timing --trace-saif --trace-depth 3 --trace-underscore --timescale 1ns/1ps \
       -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL --top-module shift_power_tb \
       --build-jobs 2 -Mdir $OUT/shift_power $BUILD/checks/models/sg13g2_stdcell.v scripts/sim/sg13g2_slgcp_1.v \
       $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
       $SRAM/RM_IHPSG13_1P_{512x32,256x48,256x32,256x64}_c2_bm_bist.v \
       $BUILD/checks/gme_final/gme.v scripts/sim/shift_power_tb.sv
   python3 scripts/power_modes.py --flow $BUILD/flow --simulation $OUT/shift_power/Vshift_power_tb \
       --chains $BUILD/checks/gme_final/gme_scan_chains.txt --out $OUT -j 2

The script runs ``signoff run signoff/gme.toml --only power,ir -j 2`` for each bench run with ``-D flow``,
``-D stage``, ``-D power_run``, ``-D power_from`` and ``-D power_to``, takes the typical SPEF from the ``mbist``
run's folder, and fails on a failed sign-off check, a failed simulation, an annotation below 95%, a missing rail,
tap currents that do not add up to the run's current, or a drop over 2% at 1.25 times the power. It writes the
table to ``$OUT/power_modes.txt``. ``make power-modes`` runs the same two steps on ``build/`` and writes into
``build/checks/gme_final/power_modes``. The figures above were read by ``make power-modes`` with two threads on the
build of the release run. Each tool ran with at most two threads:

============================================== ==========
step                                           time
============================================== ==========
Verilator build of the shift simulation        about 300 s
sign-off ``power`` and ``ir``, ``func``        275 s
sign-off ``power`` and ``ir``, ``mbist``       254 s
shift simulation                               10 s
OpenROAD power and both rails, ``shift``       100 s
``scripts/power_modes.py`` in all              about 640 s
============================================== ==========

The script fails on a missing activity file, as it must. This was shown on the build of commit 43675b9 and
not repeated on the release run's build:

.. code-block:: text

   $ env DATABASE=$BUILD/flow/gme_final.odb SPEF=$OUT/signoff_mbist/parasitics/typ_1p20V_25C.spef \
         ACTIVITY=missing.saif SCOPE=shift_power_tb/dut MODE=shift OUT=$OUT/fails THREADS=1 \
         openroad -no_splash -exit scripts/power_modes.tcl; echo "exit $?"
   power_modes: FAIL missing.saif is missing
   exit 1
