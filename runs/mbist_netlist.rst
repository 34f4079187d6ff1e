Memory BIST on the final netlist
================================

This record gives the memory BIST results of the routed, scan-inserted netlist of the release run, the clean
``make signoff`` of commit 2450c2a. Every figure was read on the build of that run: ``make mbist-netlist`` ran among
its own checks, and ``make mbist-record`` read those runs and the run's own sign-off folder. The sign-off's gate simulation ran the testbench tests ``mbist`` and ``mbist_fault`` on that netlist, which it
writes from ``gme_final.odb`` and which is the same text as ``build/flow/gme_final.v``. The logs print the pass or
fail of every macro on both ports, but they do not print the first failing address or the run length. An own
Icarus simulation of the same netlist, ``scripts/mbist_netlist.sv``, prints both. The tables below were printed by
``scripts/mbist_record.py`` from both sources, so you can refresh them from a newer build by rerunning it.

What the sign-off logs give
---------------------------

=============================== ================================================================================
figure                          in the sign-off's gate simulation logs
=============================== ================================================================================
pass or fail of each macro      printed as 13 fail flags after each run, macro 12 first
both port passes                printed, one status line during and one after each port's run
planted fault and its macro     printed by the fault model and the bench (``u_field1_bank2``, macro 6, word 421)
first failing address           checked but not printed, so ``BENCH PASS`` implies 421 without showing it
run length in core cycles       not printed
=============================== ================================================================================

The bench waits a fixed 5,330 core cycles after the Update-DR edge (``BIST_CYCLES`` + 200) and then expects done.
Its ``mbist_start_ns`` and ``mbist_end_ns`` figures bound that wait, which is the power window, not the run. The
``reset_tap`` test sweeps ``trst_n`` around the expected done and so brackets it within one TAP cycle (about six
core cycles), on the BIST port only.

Netlist simulation
------------------

The own testbench drives ``gme`` through its ports as a tester would. It releases every reset, waits for the
histogram clear, reads IDCODE and then loads BIST_CONTROL for a run on the BIST port and one on the functional
port, reading BIST_STATUS after each. ``test_clk`` and ``scan_en`` stay low, and the core runs at 8.47 ns. The run
length is counted from the first ``core_clk`` edge that samples ``bist_run`` high at the core's synchronizer to the
edge at which ``bist_done`` rises. At each macro the bench counts the accesses on the ``A_BIST_*`` pins with
``A_BIST_EN`` high and on the functional pins with ``A_BIST_EN`` low. It fails on a run length other than the
specification's 5,127 cycles, on an access count other than ten per word on the selected pins, on any access on
the other pins, and on a fail flag or first failing address other than the expected one.

The clean run has the kit's models of all four macros. The fault run replaces the field bank model with the
testbench's fault model and plants the sign-off's fault (bit 17 of word 421 of ``u_field1_bank2``). Both ran on
the netlist written from the release run's ``gme_final.odb``, which is identical to its ``gme_final.v`` and to the
sign-off's ``layout/final.v``.

The rules of ``make mbist-netlist`` build and run both simulations, and ``make signoff`` runs it as one of the
own checks. For this record it ran as one of the own checks of the release run, with the default
``CHECK_DB``. With ``SRAM`` for ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog`` and
the default folders, they run:

.. code-block:: text

   iverilog -g2012 -DFUNCTIONAL -s mbist_netlist_tb -o build/checks/gme_final/mbist_netlist/clean.vvp
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v build/checks/models/sg13g2_stdcell_delayed.v
       $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v
       $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v
       $SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v build/checks/gme_final/gme.v scripts/mbist_netlist.sv
   vvp -n build/checks/gme_final/mbist_netlist/clean.vvp +netlist=build/checks/gme_final/gme.v

   (fault.vvp is built the same way with tb/gme_sram_fault_model.sv in place of the 512x32 model)
   vvp -n build/checks/gme_final/mbist_netlist/fault.vvp +netlist=build/checks/gme_final/gme.v
       +sram_fault_instance=u_field1_bank2 +sram_fault_address=421 +sram_fault_bit=17
       +expect_fault=u_field1_bank2 +expect_address=421

``make mbist-netlist-fails`` plants the same fault without telling the bench, which must then fail. Both builds and
both runs of ``make mbist-netlist`` took 2 min 20 s, one after another, each on one thread. ``make mbist-record``
prints the tables below from ``build/signoff/gme`` and the logs of the last ``mbist-netlist`` run, as
``python3 scripts/mbist_record.py build/signoff/gme --netlist-run build/checks/gme_final/mbist_netlist``.

Results
-------

The index is the macro's place in BIST_STATUS. A pass of a 512-word macro takes 5,120 accesses and a pass of a
256-word macro 2,560, because those macros take no access at addresses 256 and up.

=====  ==============  =========================================  =================  =========  ===============  =========  ===============  =====================
                                                                                     Clean run                   Planted fault
                                                                                     --------------------------  --------------------------
Index  Macro           Instance                                   Accesses per pass  BIST port  Functional port  BIST port  Functional port  First failing address
=====  ==============  =========================================  =================  =========  ===============  =========  ===============  =====================
0      u_field0_bank0  u_memories.u_field0_bank0.g_macro.u_macro  5120               pass       pass             pass       pass             none
1      u_field0_bank1  u_memories.u_field0_bank1.g_macro.u_macro  5120               pass       pass             pass       pass             none
2      u_field0_bank2  u_memories.u_field0_bank2.g_macro.u_macro  5120               pass       pass             pass       pass             none
3      u_field0_bank3  u_memories.u_field0_bank3.g_macro.u_macro  5120               pass       pass             pass       pass             none
4      u_field1_bank0  u_memories.u_field1_bank0.g_macro.u_macro  5120               pass       pass             pass       pass             none
5      u_field1_bank1  u_memories.u_field1_bank1.g_macro.u_macro  5120               pass       pass             pass       pass             none
6      u_field1_bank2  u_memories.u_field1_bank2.g_macro.u_macro  5120               pass       pass             fail       fail             421
7      u_field1_bank3  u_memories.u_field1_bank3.g_macro.u_macro  5120               pass       pass             pass       pass             none
8      u_histogram0    u_memories.u_histogram0.g_macro.u_macro    2560               pass       pass             pass       pass             none
9      u_histogram1    u_memories.u_histogram1.g_macro.u_macro    2560               pass       pass             pass       pass             none
10     u_candidate0    u_memories.u_candidate0.g_macro.u_macro    2560               pass       pass             pass       pass             none
11     u_candidate1    u_memories.u_candidate1.g_macro.u_macro    2560               pass       pass             pass       pass             none
12     u_hypothesis    u_memories.u_hypothesis.g_macro.u_macro    2560               pass       pass             pass       pass             none
=====  ==============  =========================================  =================  =========  ===============  =========  ===============  =====================

===============================================  =========  ===============
Figure                                           BIST port  Functional port
===============================================  =========  ===============
Run length, run bit to done (core cycles)        5127       5127
Run length at 8.47 ns (us)                       43.43      43.43
Most accesses of one macro on the other pin set  0          0
===============================================  =========  ===============

The planted fault was found in ``u_field1_bank2`` (macro 6) alone on both ports, with 421 as its first failing
address, and every other macro kept the cleared address 0. The pass or fail columns come from the sign-off's runs,
which gave ``BENCH PASS`` in four start states (ones, seed1, seed2, seed3) for each test, and the own runs agree
with them macro by macro. The accesses, the addresses and the run length come from the own runs, and the run
length is the specification's 5,127 cycles on both ports.

Tool lines
----------

From the sign-off's Verilator runs of ``tb/gme_tb.sv`` on ``signoff/gme/layout/final.v`` from the start state
``ones``, first the ``mbist`` test and then the ``mbist_fault`` test:

.. code-block:: text

   BIST after the BIST-port run: done 1, fail flags 0000000000000
   BIST after the functional-port run: done 1, fail flags 0000000000000
   BENCH PASS
   - Verilator: $finish at 422us; walltime 1.363 s; speed 309.693 us/s

   gme_tb.dut.u_u_memories.u_field1_bank2.g_macro.u_macro.unnamedblk1: bit 17 of word 421 inverted on every write
   BIST BIST port, planted fault: done 1, fail flags 0000001000000
   BIST functional port, planted fault: done 1, fail flags 0000001000000
   BENCH PASS
   - Verilator: $finish at 114us; walltime 0.341 s; speed 335.095 us/s

From the own Icarus 13.0 runs:

.. code-block:: text

   mbist_netlist: BIST port run: run bit at core edge 765, done at core edge 5892, 5127 core cycles
   mbist_netlist: functional port run: run bit at core edge 7015, done at core edge 12142, 5127 core cycles
   mbist_netlist: BIST port macro 6 u_field1_bank2: fail 1, first failing address 421, 5120 accesses on the BIST pins, 0 on the functional pins
   mbist_netlist: functional port macro 6 u_field1_bank2: fail 1, first failing address 421, 0 accesses on the BIST pins, 5120 on the functional pins
   mbist_netlist: PASS
   scripts/mbist_netlist.sv:391: $finish called at 11127810 (10ps)

Planted without the bench being told, the same fault fails the own run, as it must. This was shown with
``make mbist-netlist-fails`` on the build of commit 43675b9 and not repeated on the release run's build:

.. code-block:: text

   mbist_netlist: FAIL BIST port macro 6 u_field1_bank2: fail 1, expected 0
   mbist_netlist: FAIL BIST port macro 6 u_field1_bank2: first failing address 421, expected 0
   mbist_netlist: FAIL, 4 failures
   mbist-netlist-fails: the simulation failed the unexpected fault, as it must

What was not run
----------------

* Both simulations are functional, with behavioral macro models and no back-annotated delays. The own run uses
  the kit's Verilog cell models with 0.1 ns clock to output on the registers. The at-speed run at 8.47 ns
  therefore rests on the static timing of the ``mbist`` mode, not on these simulations.
* One fault was planted, in one field bank. The fault model covers only the 512-word macros, so no fault was planted
  in a histogram, candidate or hypothesis macro, and the first failing address was observed for one macro and one
  address.
* The own runs start once, from the unknown initial state of a four-state simulator, and send no traffic during
  the run. The sign-off's ``mbist`` test offers a field during the BIST-port run.
* The own runs do not check that both ports of a macro are idle in the cycle before and after ``A_BIST_EN``
  changes.
* The sign-off's runs on the synthesized netlist print the same lines and are not part of these tables.
* ``make mbist-netlist-fails`` was not run on the release run's build.
