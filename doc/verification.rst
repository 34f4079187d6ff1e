Verification
============

Test plan
---------

The top-level testbench ``tb/gme_tb.sv`` is written from the specification and drives ``gme`` only through its
ports. It sends the vectors of the cases in ``tests/cases`` at full rate, with ``vec_valid`` held until each vector
is taken, and compares every header and seed word that leaves the seed port with the case's ``expected.hex``. It
also checks the port rules on every cycle: ``vec_ready`` low in the cycle after an accepted vector, ``vec_ready``
and ``seed_valid`` low while ``core_rst_n`` is low, a seed word held unchanged until it is taken, and ``vec_ready``
rising between 258 and 300 core cycles after ``core_rst_n`` is released. Random back-pressure on the seed port also
holds the last seed of every field for three cycles, so that the next header is ready behind it. The AHB master
checks ``hreadyout`` and ``hresp`` on every transfer. The TAP master checks ``tdo_en`` and the instruction capture
on every scan, and shifts 16 more bits through IDCODE and BIST_STATUS to check their lengths. Every BIST_STATUS
read also checks that each passing macro reports the cleared first failing address 0.

Each case starts from a core reset, and the bench writes a field's thresholds through AHB after the previous field
has been opened, so that the core has sampled the old ones. It writes them again after every core reset. The core's copy
returns to its reset values at the reset and takes the AHB values again within 40 core cycles, because the AHB
slave keeps sending them, so the write makes the bench independent of that delay. Every run ends with ``BENCH PASS``
or ``BENCH FAIL``. An 8 ms watchdog and a time limit on every wait stop a run that hangs. The design is simulated
with the kit's memory models, except for the field banks, whose model ``tb/gme_sram_fault_model.sv`` behaves as the
kit's until a fault is planted with ``+sram_fault_instance``, ``+sram_fault_address`` and ``+sram_fault_bit``.

.. list-table::
   :header-rows: 1
   :widths: 16 70 14

   * - run
     - what it covers
     - design review rows
   * - ``workload``
     - Four fields of realistic motion back to back at full rate with ``seed_ready`` high. Prints the worst latency
       from a field's last vector to its first header word as ``FIGURE model_latency_cycles``, and the window of
       sustained activity for power as ``workload_start_ns`` and ``workload_end_ns``.
     - 2, 10
   * - ``mbist``
     - TEST_MODE written to 0, a March C- run on the BIST port and then on the functional port, each read through
       BIST_STATUS during the run (done 0) and after it (done 1, no fail flag). ``vec_ready`` must stay low from
       the start of the first run until the core reset, after which one field must come out right. The window of
       the BIST-port run is printed as ``mbist_start_ns`` and ``mbist_end_ns``.
     - 4, 14
   * - ``mbist_fault``
     - Bit 17 of word 421 of field 1 bank 2 inverted on every write. Both runs must flag macro 6 alone, with 421 as
       its first failing address.
     - 4, 14
   * - ``histogram``
     - A field of 2,040 equal vectors, and a field of 1,000 pan vectors followed by 1,040 alternating between two
       bins, then a field whose confident vectors lie in a 4 x 3 patch so that the peak decides the model. The bins
       are not visible at the ports, so the peak is checked through that field's model.
     - 1
   * - ``degenerate``
     - Confidence threshold 255, a single confident vector at (10, 5), a 2 x 2 confident patch and residual
       threshold 0, with random back-pressure on the seed port and gaps in the vectors. Then two fields at residual
       thresholds 3 and 2 against 1.5 qpel of noise, in which the best slot leads the next by two inliers, so that
       a prediction error of 1/64 qpel in one model position of the verify array can change the model.
     - 3
   * - ``fields``
     - Two fields whose thresholds are overwritten during the ingest and again during the verify of each, then two
       full fields and a short field of 1,000 vectors, then a long field of 2,100 vectors and a full field.
     - 9
   * - ``stall``
     - ``seed_ready`` held low from the first header for 53,000 cycles, time for three more fields at the verify
       rate. At most three fields may be accepted and ``vec_ready`` must be low at the end. All four models and
       their seeds must then come out right under random back-pressure.
     - 12
   * - ``registers``
     - Reset value, width and read-only behaviour of every register, unmapped words, a read right after a write to
       the same register, IDLE, BUSY, unselected, byte and halfword transfers. MODEL_T read for one model, then
       MODEL_AB, MODEL_INFO and MODEL_FIELD read after the next model arrives. A core reset alone keeps the
       fabric's model, and ``hresetn`` alone clears it. On the TAP: instruction capture, IDCODE, BYPASS under its
       own and three unused codes, BIST_CONTROL capture, scans through the pause and exit states of both
       controllers, and TEST_MODE set and cleared by ``trst_n`` while both scanned domains are held in reset.
     - 16
   * - ``reset_core``
     - ``core_rst_n`` for its minimum of 3 cycles at each of 16 successive core cycles of a threshold transfer, in
       the middle of a field's ingest and in the middle of its seed stream at random points, and 20 cycles after
       the last vector of an all-equal field, before its histogram is searched and cleared. The all-equal field is
       sent once with parity 0 and once with parity 1, so that each histogram memory holds 2,040 counts in one bin
       at a reset. The vector after each reset waits on the port and must be taken as soon as ``vec_ready`` rises.
       The three fields that follow each of these resets use both histogram memories and must come out right.
     - 13
   * - ``reset_model``
     - ``core_rst_n`` at each of the 16 core cycles from 3 before to 12 after the header of a field, which covers
       the four phases of the transfer of its model to the fabric. The field's timing from a core reset repeats
       exactly, so each pass moves the reset by one cycle. STATUS must count the model once or not at all, and the
       next model must cross normally.
     - 13
   * - ``resets``
     - ``hresetn`` for one cycle at each of 14 successive ``hclk`` cycles of a threshold transfer, and at
       successive cycles after each of three models reaches the fabric, with a field in flight that must not be
       disturbed. Every release is followed by a write in its first cycle that must take effect. ``trst_n`` in the
       middle of a BYPASS shift, then an IDCODE read that leaves Test-Logic-Reset on the first rising edge. Finally
       all three resets together at their minimum lengths at a random point, with the first access on each port
       right after it.
     - 5
   * - ``reset_tap``
     - ``trst_n`` in the middle of an instruction shift, at twelve successive half core cycles after the BIST run
       bit is set, and at six successive ``tck`` cycles around the end of a run. A run that ended before ``trst_n``
       must still read done with no fail flag. ``core_rst_n`` during a run, with the run bit cleared before its
       release, must leave done 0 and no fail flag, and ``vec_ready`` must rise. ``core_rst_n`` during a run with
       the run bit still set must start a new run that passes.
     - 5

Mutants
-------

The mutant check of the sign-off command draws 30 mutants over all modules and 20 more in control logic. The 12
runs catch 26 of the 30 and 18 of the 20. A proof showed that one more mutant of the first draw and two of the
second change no output, and the check replaced them. The six survivors below change no port in any cycle, so no
test can catch them. Each is listed with its number in the check's list and the reason.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - mutant
     - change
     - why no port sees it
   * - 1
     - ``bist_read_enable_q`` of field 0 bank 1 loses its reset
     - The BIST bus is idle in reset, so the register loads 0 at the first core clock edge of a reset. Before that
       edge it drives only ``A_BIST_REN``, while ``A_BIST_MEN`` is low and the macro clock is gated off.
   * - 5
     - candidate memory 0 is read in every cycle while the generator's parity is 0
     - The generator takes read data only three cycles after its own reads, and an ingest write to the same
       memory wins the address and the write enable. The extra reads only reload the read data register
       between the reads that the generator uses. The assertion in ``gme_memories`` against a read and a write of
       one candidate memory in one cycle fails on this mutant in RTL simulation, but the check simulates its
       mutants without assertions.
   * - 6
     - ``element_q[0]`` of the BIST controller is set when a run is aborted during the march
     - After the abort no access is made, so the element drives only the BIST data onto idle macro pins. The
       reads made before the abort are compared with the data of their own cycle, and the next run loads element
       0 before its first access.
   * - 18
     - the threshold receiver captures in every cycle of the synchronized request, not only the first
     - The fabric loads new threshold data only after the core's acknowledge has dropped, and after ``hresetn``
       only after 8 cycles with the acknowledge low, so every extra capture takes the value already held.
   * - 90
     - the candidate read select follows the parity when no read is pending, instead of when one is
     - The generator's parity is fixed from its start until its last read has returned, so both rules give the
       same select for every read that the generator uses.
   * - 98
     - the generator draws in every cycle of its VECTOR state, not only twice
     - The five extra draws of each solved pair read candidates that arrive after the generator has left VECTOR,
       when it ignores them, and the draw LFSR is reloaded from its committed state before the next slot. In the
       ``workload``, ``fields``, ``histogram`` and ``stall`` runs the generator writes the same models in the
       same cycles, with 2,520 extra candidate reads in the ``workload`` run.

Own checks on the layout
------------------------

Sign-off runs the testbench on the RTL and on both netlists. The project's own checks cover what it does not, on
the final database, and ``make own-checks-fails`` shows each of them failing on a broken copy.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - target
     - what it checks
   * - ``scan-chains``
     - the 16 chains traced in the database, lengths within one flop, a lockup latch at each change of clock
       tree, no chain ending on a synchronizer's first stage
   * - ``scan-shift``
     - every chain shifted through the netlist in Verilator, each bit compared at ``scan_out``
   * - ``reset-x``
     - no control output unknown after the resets, in a four-state Icarus simulation of the netlist
   * - ``insertion-delay``
     - the clock insertion delay of every clock in every mode against 3.0 ns, on the extracted layout
   * - ``hold-buffers``
     - the area of the hold cells against 10% of the cell area
   * - ``power-runs``
     - that the parallel BIST run is the heavier of the two power runs that the drop is judged at
   * - ``check-floorplan``
     - utilization, keep-outs, pin sides, macro orientation and layers of the placed design
   * - ``mbist-netlist``
     - memory BIST through the TAP on the netlist in Icarus, on both ports, with and without a planted fault,
       with the run length and the accesses of every macro counted

Chain definition replay
~~~~~~~~~~~~~~~~~~~~~~~

``make scan-shift`` takes only the chain lengths. ``make chain-replay`` checks the instance order of the hand-off
definition, ``build/views/gme_scan_chains.txt``, which is described in the integration notes under Scan chain
definition. It replays that file on the netlist that the other simulations read,
``build/checks/gme_final/gme.v``, in a four-state Icarus simulation. Run ``make views`` (or
``make chain-definition``) first, because the target does not write the definition.

A generator reads every line of the definition and writes one comparison for each listed element, with a
reference to the element's output under its flat netlist name. The testbench follows set-up steps 1 to 6 of the
definition with the TAP code, register length, scan mode bit, clock period, input window and held ports that the
file gives. It then shifts 14 passes. Each pass stops with ``test_clk`` low after as many cycles as the longest
chain has flops, and every listed element and every ``scan_out`` is compared with the bit that must be there. Pass
0 shifts a pseudo-random stream that a 16-bit LFSR seeded from the chain number gives. Each later pass inverts that
stream wherever one bit of the element's code (chain number and position) is set, so that no two elements see the
same sequence of bits and an exchange of any two names fails, neighbours included. When the lengths differ by one
flop, the shorter chains shift one cycle more than their length, and their first bit leaves at ``scan_out``.

A lockup latch is compared with the bit of the flop before it, with its own inversion count. The latch is
transparent while ``test_clk`` is low, so at each stop it must pass that flop's bit on. The replay models only
flops on the rising edge and latches transparent while ``test_clk`` is low, and it fails a definition that lists
any other kind. The check also fails on a line that the generator cannot read (before the build), on an instance
that the netlist does not have (the Icarus build stops), and on an unknown state, which counts as a mismatch.

``make chain-replay-fails`` edits three copies of the definition in chain 3 and expects each to fail. The replay
was run on the clean ``make signoff`` of commit 1c87843, each target taking about 3 minutes. ``make chain-replay`` on
the build of the release run, the clean ``make signoff`` of commit 2450c2a, printed the same figures and passed.
On release 1.2's definition and netlist (``CHECK_DB=build/eco/gme_eco_final.odb
CHECK_DEFINITION=build/eco/views/gme_scan_chains.txt``, on the trial's ECO database, which equals the release
run's), ``make chain-replay`` compared 16 chains of 343 to 344 flops and the lockup latch with no wrong bit and
passed in 6 minutes, and ``make chain-replay-fails`` failed all three edited copies, as it must.

.. list-table::
   :header-rows: 1
   :widths: 32 18 18 32

   * - definition
     - elements compared
     - bits compared
     - result
   * - as handed off (5,488 flops, 1 lockup latch)
     - 5,489
     - 77,070
     - no mismatch, ``chain_replay: PASS``
   * - flops 100 and 101 exchanged
     - 5,489
     - 77,070
     - both named, 26 bits wrong, ``chain_replay: FAIL``
   * - cell field of flop 100 removed
     - none
     - none
     - the generator stops at the line, ``chain_replay: FAIL``
   * - flop 100 renamed to a name that the netlist does not have
     - none
     - none
     - the Icarus build stops at the reference, ``chain_replay: FAIL``

Release 1.2
-----------

Release 1.2 changes the AHB slave and the two identifiers by patches in ``eco/``, so its bench and model are the
patched copies that ``make eco-source`` writes into ``build/eco/src``. The bench keeps its 12 runs and adds the
new cases to the runs that already drive the AHB port and the resets, because the sign-off command wants all runs
together under 40 seconds.

The AHB master of the patched bench presents each transfer as the protocol allows. It holds an address phase while
``hready`` is low and can change a waiting transfer to IDLE in the second ERROR cycle. A monitor predicts the
response of every cycle from the transfer taken at the rising edge before it and compares ``hreadyout`` and
``hresp`` on every ``hclk`` cycle, and each run's responses are also compared as a trace of ERROR and OKAY cycles
with the one that the case expects. The register map of the prediction comes from the interface description:
every word above MODEL_FIELD is unmapped, and only CONF_THRESHOLD and RESIDUAL_THRESHOLD take a write.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - release 1.2 cases added
   * - ``registers``
     - The ID register reads 0x474D4502 and IDCODE 0x20C4E001. A read and a write of 14 unmapped words, among
       them words whose low address bits alias a register, each get ERROR, read zero and change nothing. Writes
       to each of the six read-only registers back to back get ERROR and change nothing, a refused write to
       MODEL_T and reads of two unmapped aliases of it take no snapshot, and IDLE, BUSY and unselected transfers
       to mapped and unmapped words get OKAY. Mapped transfers presented in the first ERROR cycle are taken in
       the second, a mapped and a refused write changed to IDLE in the second cycle are never taken, and two
       refused transfers back to back give two ERROR responses. After a snapshot of the second model, and again
       after ``hresetn``, every readable register is read twice in back-to-back transfers, so each is read in
       two consecutive ``hclk`` cycles.
   * - ``reset_core``
     - A refused write and a mapped read in the first ``hclk`` cycle after ``core_rst_n``, which does not reset
       the AHB slave.
   * - ``resets``
     - ``hresetn`` asserted 2 ns into the first and into the second ERROR cycle of each of a refused read, a
       refused write to STATUS and an unmapped write. ``hreadyout`` must rise and ``hresp`` fall at
       once, and a refused or mapped transfer in the first cycle after the release must get its own response.
   * - ``reset_tap``
     - A refused and a mapped read in the first ``hclk`` cycle after ``trst_n``.
   * - ``mbist``
     - IDCODE 0x20C4E001 after Test-Logic-Reset. A BIST-port run whose run bit is cleared 1,000 core cycles in
       must end with done 0 and no fail flag.

The patched bench was run through ``signoff run signoff/gme_eco.toml --only lock,design,bench,coverage,mutants``
(``make eco-bench``). On the patched RTL all 12 runs pass, and coverage and mutants pass with the same six
survivors as release 1.1, numbered 1, 5, 6, 18, 90 and 98 as in the table above. On release 1.1's RTL, in a copy
whose design names the frozen RTL with the patched bench, five runs fail: ``mbist`` on IDCODE, ``registers`` on
the ID register (159 errors), and ``reset_core``, ``resets`` and ``reset_tap`` on the missing ERROR responses.

The sign-off command's mutant draw holds three mutants of the AHB slave, which the ``registers`` run catches. To
reach the new logic, the draw was repeated with ``--seed`` 2 to 6 (``signoff run signoff/gme_eco.toml --only
design,mutants --seed N``). The first time, these draws ran on the first version of the patch, in which ``hresp``
was the OR of a first-cycle and a second-cycle register. They held 13 more mutants of the AHB slave, among them
``hwrite & read_only`` stuck at 0 in the refusal of a transfer and ``hready`` inverted in the transfer decode, and
the ``registers`` and ``mbist`` runs caught or hung on 12 of them. The survivor was number 11 of seed 5, bit 10 of
``snapshot_field_q`` inverted at the register's output. Yosys reads that register's output both into the read
multiplexer and into its own hold path, so with the mutant the bit toggles in every cycle without a snapshot and
reads right in every other cycle. Every MODEL_FIELD read of the ``registers`` run fell in a cycle in which it
read right, since each single read takes the same number of cycles. The run now also reads every readable
register twice back to back, after a snapshot and after ``hresetn`` (table above). That test was added after the
commit of the release run of release 1.2 and is not part of its recorded bench.

With that test, the five draws were repeated on the current patch, in which ``hresp`` has its own register. They
hold 13 mutants in the AHB slave's own source, and ``registers`` catches or hangs on every one of them, mutant 11 of seed 5
included. The default draw of ``make eco-bench`` still catches 26 of 30 and 18 of 20, with the same six
survivors.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - draw
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
     - mutants in ``gme_ahb_slave.sv``
   * - default
     - 26
     - 18
     - 3, all caught
   * - seed 2
     - 24
     - 18
     - 2, all caught or hung
   * - seed 3
     - 23
     - 18
     - 1, hung
   * - seed 4
     - 25 (24 before the stopped BIST run)
     - 17 (16 before the stopped BIST run)
     - 4, all caught or hung
   * - seed 5
     - 26
     - 16
     - 1, caught (survived before the back-to-back reads)
   * - seed 6
     - 25
     - 16
     - 5, all caught or hung

Seed 4's draw held two mutants of ``u_mbist.aborted_q`` stuck at 0, with which a run stopped by clearing its run
bit still ended with done. The ``mbist`` run now stops a run in its march and expects done 0, and then runs a
complete run without a core reset between, which must pass. Both mutants are caught by ``mbist`` (seed-4 draw
repeated with that test). Seed 6's mutant 103, the RAISE arm of ``u_mbist.address_q``'s multiplexer always
selected, still survives. Read from the RTL, it returns the address to 0 whenever the run bit is high outside the
march, which would change only the macros' address pins while they are idle; no proof of that was run. These tests were added after the commit of the release
run of release 1.2.

The draws of seeds 2, 3, 4 and 6 stay under the bar of 26 over all modules. Their survivors lie in logic that
release 1.2 does not change: among them bits of the dividers' overflow compare, the verify array's step adder,
the capture of the threshold receiver, resets of synchronizer first stages (one of them the model request
synchronizer inside ``u_ahb``, which release 1.2 does not change) and of ``u_ingest.long_q``, and the test-mode
pins of the memory clock gates. They have no better test yet.

The patched model's self-test (``make eco-model-test``) checks the response and read data of every word address,
read and written, and the register reset values. It fails on a copy whose RESIDUAL_THRESHOLD is read-only and on
a copy that keeps release 1.1's ID.

The own checks run on the ECO database with ``make eco-own-checks``, which gives them release 1.2's identifiers,
patched sources, sign-off configuration and chain definition. The floorplan check reads release 1.1's placed
database, which the ECO keeps, together with the ECO's scripts. In the ECO's trial on the rebuilt database of
release 1.1 every check passed (runs/eco_release_1_2.rst). The four-state reset bench and the netlist BIST bench
read the expected IDCODE and AHB ID as plusargs, and ``make own-checks-fails`` and ``make eco-own-checks-fails``
also run each of them with the other release's identifiers, which must fail. On the ECO's trial database both
failed with release 1.1's identifiers, as they must (``reset_x: FAIL IDCODE reads 20c4e001, expected 10c4e001``
and ``mbist_netlist: FAIL`` on the IDCODE), and the scan-chain, chain-definition, scan-shift, four-state reset,
insertion-delay and netlist BIST checks each failed their broken copies. The hold-buffer check's broken copy at
first never came: the fault script counted fill, decap and tap cells in the cell area, so on a filled database
12% needed more delay cells than there are sinks (scan inputs, data inputs and macro inputs), and the loop never
ended. The script now counts the cell area as the check does and stops with a failure once every sink has a
delay cell. On the ECO database it inserts 6,501 delay cells and the check fails at 13.34% (limit 10%), and on
release 1.1's final database 13.35%, each in about 15 seconds (``make hold-buffers-fails``). The power checks'
failure tests read a test case and a missing activity file, not the database, and fail as they must. With that
fix, ``make eco-own-checks-fails`` ran to its end on the ECO database of the main build (the trial's, identical to
the release run's) and printed ``own-checks-fails: PASS, every check failed its bad input``. ``make
own-checks-fails`` on release 1.1's final database was run only for the hold-buffer check after the fix.

Release 2.0
-----------

The compact derivative changes no function, so its bench is release 1.2's, locked for that job: ``tb/``,
``eco/bench.patch`` and ``tests/cases/`` stand as release 1.2 left them, and ``signoff/gme_compact.toml`` runs the
patched copy that ``make eco-source`` writes. On the second pass of the derivative (runs/compact_first_pass.rst)
sign-off's ``bench``, ``coverage``, ``mutants`` and ``gatesim`` passed with release 1.2's figures: 99.4% of lines
and branches, 26 of 30 mutants and 18 of 20 control mutants, and the gate-level runs of ``gatesim`` passed on
the derivative's own netlist. The own checks run on the derivative's final database with release 1.2's identifiers,
and their failure tests were run on it as well (``make compact-own-checks-fails``). The seeded mutant draws were
not run again, since the bench and the RTL are those of release 1.2. In the release run of release 2.0 (runs/compact_release.rst)
the recording sign-off and the release bars ran the bench, coverage, mutants and gate-level runs again, and each
passed; both mutant draws left four of 30 and two of 20 control mutants alive (survivors 1, 5, 6, 18, 90 and 98),
and the own checks passed on the release build. The failure tests of the own checks were
not run again on the release build, whose databases equal the second pass's.

Release 2.1
-----------

Release 2.1 updates the TAP's instruction register, BIST_CONTROL and TEST_MODE on the falling edge of ``tck`` in
Update-IR and Update-DR, and clears them on the falling edge in Test-Logic-Reset. The bench patch adds the test
``tap_update`` for this, which runs in the same simulation as ``reset_tap`` (``+test=reset_tap +then=tap_update``)
because the sign-off command takes at most 12 runs. After ``reset_tap`` the bench asserts all three resets again
and starts the second test from them. A bit of the bench, 0 in every other test, stops ``tck`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - what must hold
   * - ``tck`` stopped in Update-DR
     - BIST_CONTROL is loaded with the run bit set and ``tck`` is held at 0 after the falling edge in Update-DR.
       ``vec_ready`` must fall within 5 rising edges of ``core_clk`` after that edge, and not before it. With
       ``tck`` still stopped for a whole run, BIST_STATUS must then read done 1 and nothing else.
   * - ``tck`` running
     - The same bound, counted from the falling edge of ``tck`` in Update-DR.
   * - ``trst_n`` after the update
     - ``trst_n`` is asserted 9.5, 12.4, 15.3, 18.2, 21.1 and 24.0 ns after the falling edge in Update-DR. The run
       must have started, ``vec_ready`` must stay low until the next core reset, and BIST_STATUS must read zero
       after the time of a whole run.
   * - Test-Logic-Reset with ``tck`` stopped
     - A run is started, BIST_STATUS is shifted 300 core cycles later, and five ``tck`` cycles with ``tms`` high
       reach Test-Logic-Reset. ``tck`` is held at 0 for 6,000 core cycles after the falling edge in that state and
       then restarted with ``tms`` low. IDCODE must be selected and BIST_STATUS must read zero, so the run ended
       without done.

The bench was built with Verilator and run directly on the release's RTL and on a copy in which the TAP of commit
1f82155 replaced it. On the release's RTL the combined run passes, with ``vec_ready`` falling 4 core cycles after
the falling edge in every case. With the earlier TAP it fails with 11 errors: ``vec_ready`` stays high for 2,000
core cycles with ``tck`` stopped and at each of the six ``trst_n`` offsets, falls 7 core cycles after the edge with
``tck`` running, and BIST_STATUS reads done 1 after Test-Logic-Reset. ``reset_tap`` alone passes on both.

Through ``make bench`` (``signoff run signoff/gme_compact.toml --only lock,design,bench,coverage,mutants``) all
12 runs pass, with 99.59% of lines and 99.58% of branches covered, and the mutant draw leaves the same six
survivors as before (1, 5, 6, 18, 90 and 98).

These points are not covered:

* The instruction register's update edge cannot be seen at the ports, since the instruction matters only at the
  next capture or shift, which is the same for either edge, and the bench does not look inside the block.
* The bound of 4 core cycles to the start of a run is seen only through the ``vec_ready`` bound of 5.
* The clear in Test-Logic-Reset is judged by done 0, not by the time at which it happens.
* The running-``tck`` case uses one phase of ``tck`` against ``core_clk``.
* The bench's own TAP reset, used by ``reset_tap``, ``resets`` and ``registers``, releases ``trst_n`` at a falling
  edge of ``tck``, outside the window that the integration notes give. Those runs pass, but the release and the
  edge fall in the same time step, so the simulator's event order decides which a falling-edge register sees
  first. The bench was left as it is.
