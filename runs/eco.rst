ECO on the routed frozen outline
================================

The routed design on the frozen outline missed setup by 0.759 ns and fast-corner hold by 0.033 ns on extracted
parasitics, and sign-off of the trial outline had shown a 10 ns slew on the test-mode net. ``make eco``
(``flow/eco.tcl``) repairs these on the routed database. It extracts the wires, lifts the test-mode case analysis
for the slew repair, repairs setup and hold at both corners, routes every signal net again from a fresh global
route and repairs antennas in rounds. An incremental reroute of the changed nets was tried first and stopped on
wires that the router read back as non-orthogonal (``DRT-1010``), so the stage reroutes the whole design. It takes
about 25 minutes at eight threads.

.. code-block:: text

   worst slack max -0.759
   worst slack min -0.033
   [INFO RSZ-0038] Inserted 29 buffers in 46 nets.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   eco: dropped the wires of 49576 nets
   [INFO RSZ-0040] Inserted 117 buffers.
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max -0.407
   worst slack min 0.004

On run B of the trial outline the same stage took setup from -1.125 to -0.244 ns and hold from -0.011 to
+0.053 ns.

Sign-off of the result (the final database and GDS of commit 9a9a50b's flow, copied aside) reads worse setup than
the flow:

.. code-block:: text

   FAIL  slack        58 of 63 items passed
           fail setup/func/slow_1p08V_125C: -1.0193 ns (at least 0), u_ingest.vector_q[26]$_DFFE_PN0P_/Q to
                u_memories.u_field0_bank0.write_data_q[31]$_DFF_PN0_/D; 14 of 12403 endpoints miss
           fail hold/func/slow_1p08V_125C: -0.022251 ns (at least 0), u_verify.g_model[2].prefetch_q[49]$_DFFE_PP_/Q
                to u_verify.g_model[2].prefetch_q[32]$_DFFE_PP_/SCD; 1 of 12396 endpoints miss

The flow extracts with the kit's nominal rules at both corners, while sign-off takes 1.12 times the capacitance
at the slow corner, so the flow's repair stops short. The path itself is the confident flag, which ``u_ingest``
forms from its vector register and the field's threshold and then sends unregistered to the write registers of
all four banks of the field, across the die: a ``sg13g2_nor2b_2`` drives 373 fF with a 2.4 ns slew. The fixes for
the next run are to extract at the slow corner with the maximum RC in the flow and the ECO, and to register the
confident flag in the ingest before it fans out, which is an RTL change that this report justifies after the
freeze.

=============================== ================= ================= =================
figure                          routed            after ECO, flow   after ECO, sign-off
=============================== ================= ================= =================
setup WNS, slow                 -0.759 ns         -0.407 ns         -1.019 ns
setup TNS, slow                 -24.28 ns         -0.66 ns          -4.28 ns
hold WNS                        -0.033 ns         +0.004 ns         -0.022 ns
hold cells, share of area       not measured      1.46%             1.46%
router violations               0                 0                 0
=============================== ================= ================= =================
