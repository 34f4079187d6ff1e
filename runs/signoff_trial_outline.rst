Sign-off of the trial outline
=============================

The first whole ``signoff run signoff/gme.toml`` read run B, the routed design on the trial outline (the
database and GDS of commit 7194141, copied aside so that the flow could go on). It ended
``SIGNOFF FAIL`` with 23 checks passed. The lines below are the command's own.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    19 of 19 items passed
   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  electrical   10 of 28 items passed
           fail slew/func/slow_1p08V_125C: 116 pins over; worst _74986_/A 10.44 ns (at most 2.507)
   FAIL  slack        57 of 63 items passed
           fail setup/func/slow_1p08V_125C: -0.82523 ns (at least 0), seed_ready to seed_data[5]$_DFFE_PN0P_/D
           fail hold/func/fast_1p32V_m40C: -0.017088 ns (at least 0), u_memories.u_hypothesis.write_data_q[63]$_DFF_PN0_/Q
                to u_memories.u_hypothesis.g_macro.u_macro/A_DIN[63]
   FAIL  routing      5 of 6 items passed
           fail shorts: 20 shorts: VSS to scan_out[2] on Metal2 at 15.390 0.048 um, ...
   FAIL  macros       18 of 19 items passed
           fail inside: 3 macros are not placed inside the die
   FAIL  lvs          12 of 13 items passed
           fail shorts: 2 shorts: VDD ... with hwdata[13] ..., VSS ... with scan_en ... with scan_in[0]
   FAIL  drc          3 of 7 items passed
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (23.81, 0.07) in gme
           fail rule/M5.b: 1 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.' at (281.87, 1425.39) in gme
           fail rule/TV1.a: 21 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 µm' at (281.81, 1387.10) ...
           fail rule/TV1.b: 44 of '5.21. TV1.b : Min. TopVia1 space: 0.42 µm' at (279.72, 94.54) ...

Figures of the run: static drop 0.37% (4.4 mV) at the power of the parallel BIST run, 88.6 mW; clock latency
2.73 ns; clock skew 0.60 ns; 49,569 placed cells with 759,259 um2 of cell area; 57.9% utilization.

**Causes and fixes.**

* The macros outside the die, the 20 port shorts in routing and the two in LVS, and the Metal2 spacing marker at
  (23.81, 0.07) all come from a core that equalled the die. They are fixed by the frozen outline with its inset
  core (outline_freeze.rst).
* The slew faults are on the test-mode net. Its case analysis was moved to the register's output so that it
  reaches every load, and the resizer then treated the whole net as a constant and never buffered it, so one
  register drives the clock-gate test pins and macro enables across the die. The ECO stage lifts the case
  analysis for its slew repair (eco.rst). The place stage should do the same, which is left for the next run.
* The setup miss is the ``seed_ready`` input, whose enable reaches about 150 flops of the seed unit. The ECO
  repairs it on the routed database; a shallower enable in the seed unit would remove it at the cause.
* The TopVia1 and Metal5 markers lie at x = 280 um under the TopMetal1 straps on both edges, where the grid's via
  arrays meet. They were not analysed in this run and stand in the pending list.
* ``record`` needs ``runs/signoff.csv``, which only a run with ``--record`` writes.
