Integration notes
=================

Roanoke-GME (``gme``) is a hard block in IHP SG13G2 that estimates one global motion model per video field for the
broadcast standards converter. You place it beside the local search, which drives its west edge, with the
AHB-Lite fabric to the north and the tester channels to the south. What is seen at the ports and registers is
specified in the Roanoke-GME interface, and the function in the Roanoke-GME specification.

The release that you integrate is release 2.1, which has the die and floorplan of release 2.0 and one change in
the TAP (see Release 2.1). The section "Compact derivative (release 2.0)" describes that die, and the sections
Outline, Pins and Power describe the full-size die of releases 1.1 and 1.2.

The figures in these notes were measured on releases 1.1, 1.2 and 2.0. Where a section does not name the release,
they are from the release run of release 1.1, the clean ``make signoff`` of commit 2450c2a, and from the project's
own checks and hand-off scripts run on the build of that run.

Release 1.1 is signed off. Its release run ended ``SIGNOFF PASS`` and every own check of the project passed. Setup
and hold are met in every mode at the slow and fast corners, with a worst setup slack of +0.046 ns at the slow
corner and a worst hold slack of +0.036 ns at the fast corner. DRC and LVS are clean and no pin is over a slew,
capacitance or fanout limit. The clock insertion delay of ``test_clk`` in ``shift``, which release 1.0 missed at
3.455 ns, reaches 2.824 ns against the specification's 3.0 ns.

The setup and hold figures of every release rest on revision 0.1.3 of the standard-cell Liberty (13 June 2025),
which the sign-off command reads and to which the flow was aligned. The kit ships revision 0.1.4 (4 November
2025) at every corner. On the final database of the clean run of commit 43675b9, which built release 1.1's design
with the incremental ECO, the record "Flow and sign-off timing correlation" measured the worst setup path 0.29 ns
slower with 0.1.4 (-0.220 ns against +0.066 ns of slack). No release was timed or signed off with 0.1.4.

Release 1.2
-----------

Release 1.2 is a functional ECO on the routed database of release 1.1. Its outline, pins, placement and clock
tree are those of release 1.1, so every figure below that these fix holds for both. It differs from release 1.1 in
these points:

* The AHB slave answers a transfer to an unmapped word, and a write to a read-only register, with the two-cycle
  ERROR response of AHB-Lite (Roanoke-GME interface, section "AHB-Lite registers"). ``hreadyout`` and ``hresp``
  are driven from registers through strength-4 port buffers, as every other output. In release 1.1 both were
  tied, and the fabric's ``hready`` never saw a wait state.
* The ID register reads 0x474D4502 and IDCODE reads 0x20C4E001.
* Chains 0 and 1 are one flip-flop longer (see Scan).
* The hand-off views of release 1.2 are written by ``make eco-views`` at commit 1f82155 into ``build/eco/views``.
  They add antenna figures to the LEF, power and ground pins and a typical corner to the Liberty views, and a
  typical-corner SPEF, and each Liberty arc is compared with flat timing (see Hand-off views).

The ECO added 179 cells and removed 25, moved none, and rerouted 343 nets, of which 260 were changed by the ECO,
23 were removed and 60 were unchanged neighbours that the router moved (runs/eco_release_1_2.rst). Timing, drop
and the clock insertion delays are those of release 1.1 within the figures that the ECO record gives.

Outline
-------

The die is 2,060.64 x 1,474.20 um (3.038 mm\ :sup:`2`) with its origin at the south-west corner. The core stands
1.92 um in from the east and west edges and 3.78 um in from the north and south edges. Every position below is in
um from the die origin, for the block placed in orientation N.

The abstract is the macro ``gme`` of class BLOCK. Its obstructions cover Metal1 to TopMetal1 over the block, and
TopMetal2 is left free.

Pins
----

Each signal pin is a rectangle of 0.20 x 0.72 um that reaches 0.72 um into the block from its edge. North and
south pins are on Metal2 at a pitch of 0.96 um or more, and west pins on Metal3 at a pitch of 1.26 um or more. The
pin placer interleaved the bits of each bus with other pins, so the tables give the span of a bus from its lowest
to its highest pin centre. The LEF gives the position of every bit.

West edge, x = 0, Metal3:

=================== ===== ============ ====================
pins                dir   clock        y of centres (um)
=================== ===== ============ ====================
``vec_data[31:0]``  in    ``core_clk`` 717.36 to 800.52
``seed_valid``      out   ``core_clk`` 726.18
``seed_data[31:0]`` out   ``core_clk`` 727.44 to 767.76
``core_rst_n``      in    ``core_clk`` 737.52
``seed_ready``      in    ``core_clk`` 769.02
``vec_ready``       out   ``core_clk`` 801.78
``vec_valid``       in    ``core_clk`` 803.04
``core_clk``        in                 804.30
=================== ===== ============ ====================

North edge, y = 1,474.20, Metal2:

=================== ===== ============ ====================
pins                dir   clock        x of centres (um)
=================== ===== ============ ====================
``hresp``           out   ``hclk``     2.88
``hreadyout``       out   ``hclk``     3.84
``hwdata[31:0]``    in    ``hclk``     161.28 to 278.40
``htrans[1:0]``     in    ``hclk``     192.96 to 254.40
``hsize[2:0]``      in    ``hclk``     193.92 to 195.84
``haddr[11:0]``     in    ``hclk``     196.80 to 276.48
``hrdata[31:0]``    out   ``hclk``     199.68 to 279.36
``hsel``            in    ``hclk``     224.64
``hwrite``          in    ``hclk``     232.32
``hready``          in    ``hclk``     259.20
``hclk``            in                 265.92
``hresetn``         in    ``hclk``     268.80
=================== ===== ============ ====================

South edge, y = 0, Metal2:

=================== ===== ============ ====================
pins                dir   clock        x of centres (um)
=================== ===== ============ ====================
``scan_out[15:0]``  out   ``test_clk`` 1.92 to 27.84
``scan_in[15:0]``   in    ``test_clk`` 28.80 to 44.16
``scan_en``         in    ``test_clk`` 38.40
``tck``             in                 273.60
``trst_n``          in    ``tck``      274.56
``tms``             in    ``tck``      275.52
``test_clk``        in                 276.48
``tdo_en``          out   ``tck`` fall 277.44
``tdo``             out   ``tck`` fall 278.40
``tdi``             in    ``tck``      279.36
=================== ===== ============ ====================

The supply taps are listed under Power.

Port timing
-----------

The block is timed with every input driven by an ``sg13g2_buf_4`` and every output loaded with 20 fF. The input and
output delays below are what the block leaves to the chip. They count from the block's mean clock arrival at its
registers, which is given under Clocks. Minimum delays are zero at every port. The Liberty views carry the arcs of
the routed block, clock tree included, so you can time the boundary from them directly.

=============================================== =========================== ============ =============
ports                                           clock                       input delay  output delay
=============================================== =========================== ============ =============
west signals and ``core_rst_n``                 ``core_clk``                3.4 ns       3.4 ns
north signals and ``hresetn``                   ``hclk``                    5.5 ns       5.5 ns
``tms``, ``tdi``, ``trst_n``                    ``tck``                     22.5 ns
``tdo``, ``tdo_en``                             launched on the fall of                  22.5 ns
                                                ``tck``
``scan_en``, ``scan_in``, ``scan_out``          ``test_clk`` in ``shift``   18.0 ns      18.0 ns
west and north ports and resets in ``shift``    ``test_clk``                18.0 ns      18.0 ns
=============================================== =========================== ============ =============

``tdo`` and ``tdo_en`` change on the falling edge of ``tck``. The output delay of 22.5 ns before the next rising
edge leaves them 2.5 ns after the falling edge to reach their pins, of which 1.5 ns is clock uncertainty. In
functional mode ``scan_en`` must be held low, because the functional constraints fix it at 0.

Clocks
------

============ ====== ======= ======== =============================================================
clock        edge   period  rate     source and use
============ ====== ======= ======== =============================================================
``core_clk`` west   8.47 ns 118 MHz  clock of the local search interface, drives the core, the
                                     MBIST controller and the 13 macros
``hclk``     north  10.0 ns 100 MHz  fabric clock, drives the AHB-Lite slave and its side of the
                                     crossings
``tck``      south  50.0 ns 20 MHz   TAP clock from the tester or the chip's TAP controller, runs in
                                     every mode
``test_clk`` south  40.0 ns 25 MHz   scan clock from the tester, replaces ``core_clk`` and ``hclk``
                                     while scan mode is set, held low otherwise
============ ====== ======= ======== =============================================================

``core_clk``, ``hclk`` and ``tck`` are asynchronous to each other, and the block assumes no phase between them.
Their crossings use two-stage synchronizers with the data held stable, except the TEST_MODE bit, which is static.
Each crossing is constrained to one core period without a hold check. ``test_clk`` and ``tck`` are asynchronous as
well, and their crossings are bounded by the ``test_clk`` period. The core's copy of the thresholds follows the AHB
registers only while ``hclk`` runs.

In scan mode two clock multiplexers select ``test_clk``. Both are plain ``sg13g2_mux2_2`` cells, which can glitch
when their select changes, so change TEST_MODE only while ``core_clk`` and ``hclk`` are stopped or the core and
the fabric are in reset.

======================= ============ ============ ===================== ===========================================
multiplexer             input 0      input 1      select                drives
======================= ============ ============ ===================== ===========================================
``u_core_clock_mux``    ``core_clk`` ``test_clk`` TEST_MODE bit 0       the core tree with the 13 macro clock gates
``u_fabric_clock_mux``  ``hclk``     ``test_clk`` TEST_MODE bit 0       the fabric tree
======================= ============ ============ ===================== ===========================================

``tck`` has no multiplexer. In scan mode the macro clock gates (``sg13g2_slgcp_1``) are also forced on through
their test enable.

The mean arrival is the clock latency that the port budgets count from, as the sign-off timing of the release run,
the clean ``make signoff`` of commit 2450c2a, gives it. The insertion delay is the range over every register and
macro clock pin, read by ``make insertion-delay`` on the build of that run. Its lower figure is the earliest rising edge at a pin that captures on it, and its upper
figure is the one that the check holds to the specification's 3.0 ns, the later of the two edges.

============ ======== ======================= ======================= ==============================
clock        mode     mean arrival, slow      mean arrival, fast      insertion delay, slow
============ ======== ======================= ======================= ==============================
``core_clk`` func     1.991 ns                0.886 ns                1.303 to 2.542 ns
``hclk``     func     0.904 ns                0.383 ns                0.846 to 1.017 ns
``tck``      func     0.486 ns                0.216 ns                0.447 to 0.529 ns
``test_clk`` shift    2.290 ns                0.993 ns                1.585 to 2.824 ns
============ ======== ======================= ======================= ==============================

In release 1.1 every clock is within the specification's 3.0 ns target. The latest is ``test_clk`` in ``shift`` at
2.824 ns, which was 3.455 ns in release 1.0. Setup and hold in ``shift`` are met with this tree at both corners, so
the scan timing given under Scan stands. Release 2.1 has its own clock tree. Its insertion delays are given in its
run record, runs/compact_2_1.rst, and its Liberty views carry its clock arcs.

The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C.

Resets
------

All three resets are active low and asserted asynchronously. Each can be applied alone, and the Roanoke-GME
interface, section Resets, gives what a reset of one domain does to the others and to a transfer in flight.

============== ============== ======================================== ============================================
reset          minimum        release                                  clears
============== ============== ======================================== ============================================
``core_rst_n`` 3 ``core_clk`` through two synchronizer stages on the   every core control register, the fields in
               cycles, with   core clock, and in scan mode directly on flight, the BIST results and the BIST lock.
               the clock      the flip-flops                           ``vec_ready`` and ``seed_valid`` go low at
               running                                                 once and ``seed_data`` goes to zero.
``hresetn``    1 ``hclk``     synchronously to ``hclk``, as AMBA       the thresholds (to 128 and 16), STATUS and
               cycle          requires, within the 5.5 ns input budget the model registers
``trst_n``     1 ``tck``      within the 22.5 ns input budget after a  the TAP controller (Test-Logic-Reset, IDCODE
               cycle          rising edge of ``tck``, which also keeps selected), BIST_CONTROL and TEST_MODE, which
                              the release 2.5 ns ahead of the falling  ends a BIST run and scan mode
                              edge, on which the instruction,
                              BIST_CONTROL, TEST_MODE and ``tdo``
                              registers act
============== ============== ======================================== ============================================

After ``core_rst_n`` rises the core clears both histogram memories and raises ``vec_ready`` 259 core cycles later,
unless a BIST run has started since. The AHB registers, the models held for the fabric and the TAP keep their
values through a core reset. A core reset does not stop the fabric, and ``hresetn`` does not stop the core's
fields. The slave takes a transfer in the first ``hclk`` cycle after ``hresetn`` rises. ``trst_n`` leaves the
results of a finished BIST run in the core. Note that Test-Logic-Reset reached through ``tms`` (five ``tck``
cycles with ``tms`` high) also clears BIST_CONTROL and TEST_MODE, on the falling edge of ``tck`` in that state,
where ``trst_n`` clears them at once.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and joins the macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!``
to it inside. The grid has Metal1 rails, horizontal Metal5 straps of 2.2 um at a pitch of 45.36 um (20 um over
the macros) and vertical TopMetal1 straps of 10 um. Each rail has 27 TopMetal1 straps at a pitch of 75.6 um, with
centres at x = 20.82 + 75.6 k for ``VSS`` and x = 58.62 + 75.6 k for ``VDD`` (k = 0 to 26), and every strap runs
the full height of the die. Three straps of each rail end in a tap at the north and at the south edge, which gives
six taps per rail. Every tap is a TopMetal1 pin of 10 x 10 um, at y = 1,464.20 to 1,474.20 um on the north edge
and y = 0 to 10.00 um on the south edge.

The table gives the current through each tap in every mode for the release run, the clean ``make signoff`` of
commit 2450c2a. The currents were read by ``make power-modes`` on the build of that run. The ``mbist`` currents are those of the solution of the sign-off
``ir`` check, at the power of the parallel BIST run (93.8 mW at 1.2 V, 78.2 mA per rail). The ``func`` and
``shift`` currents come from the same target, at the power of the sustained workload (51.4 mW, 42.8 mA per rail)
and of scan shift (23.5 mW, 19.6 mA per rail). At 1.25 times the power of the parallel BIST run, where the
block's limit is set, the ``mbist`` currents are a quarter higher, up to 19.6 mA at the north ``VSS`` tap at
x = 1,679.02 um.

========= ====================== ====== ========== ========== ==========
rail      x of the tap (um)      edge   ``mbist``  ``func``   ``shift``
========= ====================== ====== ========== ========== ==========
``VSS``   318.22 to 328.22       north  13.17 mA   7.04 mA    3.33 mA
``VSS``   318.22 to 328.22       south  12.18 mA   6.36 mA    3.01 mA
``VDD``   356.02 to 366.02       north  13.44 mA   7.20 mA    3.40 mA
``VDD``   356.02 to 366.02       south  12.79 mA   6.75 mA    3.19 mA
``VSS``   998.62 to 1,008.62     north  15.29 mA   8.91 mA    4.11 mA
``VSS``   998.62 to 1,008.62     south  11.75 mA   6.65 mA    3.00 mA
``VDD``   1,036.42 to 1,046.42   north  12.72 mA   7.17 mA    3.29 mA
``VDD``   1,036.42 to 1,046.42   south  12.61 mA   7.24 mA    3.28 mA
``VSS``   1,679.02 to 1,689.02   north  15.70 mA   8.52 mA    3.84 mA
``VSS``   1,679.02 to 1,689.02   south  10.12 mA   5.35 mA    2.31 mA
``VDD``   1,716.82 to 1,726.82   north  14.48 mA   7.73 mA    3.48 mA
``VDD``   1,716.82 to 1,726.82   south  12.15 mA   6.73 mA    2.96 mA
========= ====================== ====== ========== ========== ==========

The power figures are estimates. They are taken at the typical corner (1.2 V, 25 C) with the kit's typical SRAM
model, from the switching activity of a simulation without cell delays, which leaves glitch power out. The macros
take 40.5 mW of the parallel BIST run's 93.8 mW, against 2.7 mW of the sustained workload's. The sustained workload
measured 51.4 mW in ``make power-runs`` on that build as well.

Static drop
~~~~~~~~~~~

The block's limit is 2% of the supply per rail at 1.25 times the power of the heavier of the sustained workload
and the parallel BIST run. Static drop scales with current, so sign-off holds the block to 1.6% at 1.0 times that
power, measured from its taps. Your grid's drop up to the taps adds to the block's own, so keep 1.6% of the supply
(19.2 mV at 1.2 V) per rail for the block when you divide the chip's budget. The block's figures assume all six
taps of a rail at one voltage, so feed them from the same grid.

The table gives the worst drop over each rail's instance terminals for the release run, from the same runs as the
tap currents. At 1.25 times the power of the parallel BIST run, the worst rail is ``VSS`` at 6.27 mV (0.52%).

================================ ============ ====================== ======================
run                              power        ``VDD`` drop           ``VSS`` drop
================================ ============ ====================== ======================
parallel BIST run (``mbist``)    93.8 mW      4.65 mV (0.39%)        5.02 mV (0.42%)
sustained workload (``func``)    51.4 mW      3.06 mV (0.25%)        3.13 mV (0.26%)
scan shift (``shift``)           23.5 mW      1.43 mV (0.12%)        1.43 mV (0.12%)
limit at the heavier run's power              1.6%                   1.6%
================================ ============ ====================== ======================

TopMetal2 and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~

TopMetal2 belongs to the chip. The block has no shape on it and its abstract no obstruction there, so you can run
the chip's grid over the block and connect each tap from TopMetal2 above it or from outside its edge. Keep the
chip's wiring on Metal1 to TopMetal1 out of the block's outline. All 54 TopMetal1 straps end at the north and south
edges, and only the 12 taps among them are pins, so keep chip TopMetal1 at the rule's spacing from the other
strap ends.

Test
----

The block has three modes, which you enter through the TAP. ``tck`` runs in all of them.

========== =============================================== ===============================================
mode       TAP setting                                     clocks
========== =============================================== ===============================================
``func``   TEST_MODE 0 and BIST_CONTROL 0, as after        ``core_clk``, ``hclk`` and ``tck``
           ``trst_n``
``shift``  TEST_MODE bit 0 set                             ``test_clk`` for the core and the fabric, and
                                                           ``tck``
``mbist``  BIST_CONTROL run bit set, TEST_MODE 0           ``core_clk`` at 8.47 ns, and ``tck``
========== =============================================== ===============================================

TAP
~~~

The TAP has a 4-bit instruction register, which captures 0001. TDI and TMS are sampled on the rising edge of
``tck`` and TDO changes on the falling edge. Every register shifts its least significant bit first. ``tdo_en`` is
high while the controller is in Shift-IR or Shift-DR. The TAP has no boundary-scan register.

============= ====== ====== ===========================================================================
instruction   code   length data register
============= ====== ====== ===========================================================================
IDCODE        0001   32     0x20C4E001 (version 2, part number 0x0C4E, manufacturer field zero; release
                                   1.1: 0x10C4E001)
BIST_CONTROL  0010   2      bit 0 run, bit 1 port select (0 BIST port, 1 functional port)
BIST_STATUS   0011   131    done, fail flags and first failing addresses (see Memory BIST)
TEST_MODE     0100   1      bit 0 scan mode
BYPASS        1111   1      captures 0, and every code not listed selects it
============= ====== ====== ===========================================================================

The instruction register takes the shifted instruction on the falling edge of ``tck`` in Update-IR. BIST_CONTROL
and TEST_MODE capture their current value in Capture-DR and take the shifted value on the falling edge of ``tck``
in Update-DR. If you stop ``tck`` at 0 after that edge, the update has happened. Test-Logic-Reset selects IDCODE
and clears BIST_CONTROL and TEST_MODE on the falling edge of ``tck`` in that state, and ``trst_n`` does so at once.

Scan
~~~~

All 5,490 flip-flops of the core and fabric domains are on 16 chains, from ``scan_in[n]`` to ``scan_out[n]``. The
TAP controller, its instruction register and TEST_MODE are not on the chains, so they keep scan mode through
shift. The ECO of release 1.2 put its two new fabric-clock flip-flops into chain 0's fabric segment and moved chain
0's last core flip-flop to the head of chain 1, so chains 0 and 1 have 344 flip-flops and the others 343. In
release 1.1 all 16 chains had 343. The chains of release 1.2 were traced by its own checks on the ECO's trial
build (``make eco-own-checks``, which runs at commit 1f82155), and these also shifted every chain through its final
netlist (runs/eco_release_1_2.rst). The figures of release 1.1 are from the build of its release run, the clean
``make signoff`` of commit 2450c2a, where ``make scan-shift`` shifted 1,843 cycles through all chains and compared
1,484 bits of each chain with what went in.

=========== ======== ================================ ===================================================
chains      length   clock trees                      lockup latches
=========== ======== ================================ ===================================================
0           344      fabric, then core                ``scan_lockup_0``, after the 263rd flip-flop
1           344      core                             none
2 to 15     343      core                             none
=========== ======== ================================ ===================================================

The lockup latch adds no shift cycle, so 344 cycles of ``test_clk`` load every chain (343 in release 1.1). At
25 MHz a load takes 13.76 us. To run scan patterns:

#. Hold ``core_clk``, ``hclk``, ``test_clk`` and ``scan_en`` low, and hold ``core_rst_n`` and ``hresetn`` low.
#. Reset the TAP with ``trst_n``, then load TEST_MODE with 1 (instruction 0100). From the falling edge of ``tck``
   in Update-DR the clock multiplexers select ``test_clk``, the macros are held idle and the core reset follows
   ``core_rst_n`` directly.
#. Release ``core_rst_n`` and ``hresetn``.
#. Shift with ``scan_en`` high. Drive ``scan_in`` within 18 ns after each rising edge of ``test_clk``, and strobe
   ``scan_out`` from 22 ns after the rising edge up to the next one.
#. For capture, set ``scan_en`` low within 18 ns after the last shift edge, give one ``test_clk`` pulse at the
   40 ns period, and set ``scan_en`` high again within 18 ns after it. Capture is timed at that period only,
   between the core and the fabric trees included.
#. To leave scan mode, hold ``core_rst_n`` and ``hresetn`` low, load TEST_MODE with 0 or pulse ``trst_n``, then
   start ``core_clk`` and ``hclk`` and release the resets.

Keep the TAP out of Test-Logic-Reset while scan mode is set, because Test-Logic-Reset clears TEST_MODE. Hold
``trst_n`` high, and either keep ``tms`` low in Run-Test/Idle or stop ``tck``. BIST_CONTROL must stay 0.

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - ports
     - during shift
     - during capture
   * - ``core_clk``, ``hclk``
     - low
     - low
   * - ``core_rst_n``, ``hresetn``
     - high
     - the pattern's value, which resets the flip-flops directly
   * - ``trst_n``
     - high
     - high
   * - ``tms``
     - low, or ``tck`` stopped
     - low, or ``tck`` stopped
   * - ``vec_valid``, ``vec_data``, ``seed_ready``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``
     - steady
     - the pattern's value
   * - ``vec_ready``, ``seed_valid``, ``seed_data``, ``hreadyout``, ``hresp``, ``hrdata``
     - not compared
     - compared by the pattern

Both ports of every macro are idle in scan mode, so the patterns must treat the macros' read data as unknown.

Scan chain definition
~~~~~~~~~~~~~~~~~~~~~

``make compact-chain-definition`` (run by ``make compact-views``) traces the 16 chains in release 2.1's final
database and writes them, with the scan set-up, to ``build/compact/views/gme_scan_chains.txt``. Each line of the
file begins with a keyword and holds fields separated by spaces, and ``#`` starts a comment. Instance names are the
netlist's flat names without Verilog escapes, so ``threshold_data[15]$_DFFE_PP_`` stands for
``\threshold_data[15]$_DFFE_PP_`` in the netlist. No file is written when a chain is broken.

The set-up records come first. They are followed by one ``chain`` record for each chain, and then one line for
each of its elements in shift order.

============= ==========================================================================================
record        fields
============= ==========================================================================================
``tap``       instruction, code with the most significant bit first, instruction register length,
              data register length, scan mode bit
``clock``     scan clock port, period in ns
``enable``    scan enable port, level for shift
``inputs``    earliest and latest change of ``scan_en`` and ``scan_in``, in ns after a rising edge of
              ``test_clk`` at the registers
``strobe``    earliest and latest strobe of ``scan_out``, in ns after a rising edge of ``test_clk`` at
              the registers
``hold``      port, level to hold through shift and capture
``domain``    clock tree root, functional clock that it replaces, scan clock, number of flops
``reset``     clock tree root, reset pin, reset port in scan mode (``none`` where the pin is tied off),
              active level, number of flops
``unscanned`` clock tree root, number of registers left off the chains
``chain``     index, scan input, scan output, length in flops, lockup latches, inversions between
              ``scan_in`` and ``scan_out`` modulo 2
``flop``      position, instance, cell, clock tree root, active edge of ``test_clk``, inversions from
              ``scan_in`` modulo 2
``lockup``    position of the flop before it, instance, cell, clock tree root, level of ``test_clk`` at
              which it is transparent, inversions from ``scan_in`` modulo 2
============= ==========================================================================================

Position 0 is the flop nearest ``scan_in``. A chain of n flops takes n shift cycles, and the bit that you shift in
first ends at position n - 1. A lockup latch holds no bit of its own. It is transparent while ``test_clk`` is low,
so it passes the last bit of one clock tree to the next tree in the falling phase.

Memory BIST
~~~~~~~~~~~

The BIST controller runs March C- on all 13 macros at once and each macro's collar keeps a pass or fail flag and
the address of its first failing read. A run through the BIST port tests the macro arrays. A run through the
functional port also tests the path from the wrapper's pin-edge registers to the macro's functional pins. Both take
the same time. To run it:

#. Run ``core_clk`` at 8.47 ns with ``core_rst_n`` released and TEST_MODE 0.
#. Load BIST_CONTROL (instruction 0010) with 01 for the BIST port or 11 for the functional port. The run starts
   within 4 core cycles of the falling edge of ``tck`` in Update-DR, and ``vec_ready`` goes low within 5. Fields
   in flight are lost. You may stop ``tck`` at 0 after that edge.
#. Wait 5,127 core cycles (43.4 us, about 870 ``tck`` cycles), or poll BIST_STATUS (instruction 0011) until
   bit 0 is 1. Done reaches BIST_STATUS 3 ``tck`` cycles after the core sets it.
#. Read the flags and addresses from BIST_STATUS. They read zero until done is set.
#. Load BIST_CONTROL with 00, then reset the core before functional use. The core accepts no field between a run
   and the next core reset, and a core reset with the run bit still set starts a new run.

A run that is stopped before it ends, by clearing the run bit, by ``trst_n`` or by Test-Logic-Reset, never sets
done, so BIST_STATUS then reads zero.

=================== =======================================================================================
bits                BIST_STATUS contents
=================== =======================================================================================
0                   done
1 + m               fail flag of macro m (m = 0 to 12), 1 for a failing read
14 + 9m to 22 + 9m  first failing address of macro m, 9 bits, zero-extended for the 256-word macros and zero
                    while the macro passes
=================== =======================================================================================

== =================================== =============== ========= ================
m  instance                            macro           fail bit  address bits
== =================================== =============== ========= ================
0  ``u_memories.u_field0_bank0``       512 x 32        1         14 to 22
1  ``u_memories.u_field0_bank1``       512 x 32        2         23 to 31
2  ``u_memories.u_field0_bank2``       512 x 32        3         32 to 40
3  ``u_memories.u_field0_bank3``       512 x 32        4         41 to 49
4  ``u_memories.u_field1_bank0``       512 x 32        5         50 to 58
5  ``u_memories.u_field1_bank1``       512 x 32        6         59 to 67
6  ``u_memories.u_field1_bank2``       512 x 32        7         68 to 76
7  ``u_memories.u_field1_bank3``       512 x 32        8         77 to 85
8  ``u_memories.u_histogram0``         256 x 48        9         86 to 94
9  ``u_memories.u_histogram1``         256 x 48        10        95 to 103
10 ``u_memories.u_candidate0``         256 x 32        11        104 to 112
11 ``u_memories.u_candidate1``         256 x 32        12        113 to 121
12 ``u_memories.u_hypothesis``         256 x 64        13        122 to 130
== =================================== =============== ========= ================

The sign-off gate simulation of the release run, the clean ``make signoff`` of commit 2450c2a, passed the ``mbist``
run and a run with a fault planted in ``u_field1_bank2`` at address 421, on both netlists and from four start
states each. ``make mbist-netlist``, among the own checks of that run, counted 5,127 core cycles from the run bit to done on both ports, and the planted fault failed
``u_field1_bank2`` alone, with 421 as its first failing address.

Hand-off views
--------------

``make compact-views`` writes the hand-off views of release 2.1 into ``build/compact/views`` from the
derivative's final database. It runs the steps and checks of release 1.2's views, which the table describes, and
also compares the typical Liberty views with flat timing, as for release 2.0. For release 2.1 the GDS and the
netlist are ``gme_final.gds`` and ``gme_final.v`` of ``build/compact``, which the sign-off of
``signoff/gme_compact.toml`` reads, and ``make compact-own-checks`` replays the chain definition.

At commit 1f82155, ``make eco-views`` writes release 1.2's views into ``build/eco/views`` from the ECO's final
database, and ``make views`` writes release 1.1's views into ``build/views``. The figures in this section are
release 1.2's, from the ECO's trial on the build of release 1.1 (runs/eco_release_1_2.rst), where the steps took
26 minutes at three threads. The release runs, from clean checkouts of commits 8e17015 and 521fc43 (the release
commit), wrote the same views from the same database, and every check and comparison passed again.

.. list-table::
   :header-rows: 1
   :widths: 9 16 25 28 22

   * - view
     - file
     - made by
     - checked
     - not checked
   * - GDS
     - ``gme.gds``
     - ``make eco-views`` copies ``gme_eco_final.gds`` of the ``eco-final`` stage.
     - It is the file that the sign-off DRC and LVS of ``signoff/gme_eco.toml`` read.
     - The SRAM macros are black boxes to both decks.
   * - abstract LEF
     - ``gme.lef``
     - ``flow/eco/views_lef.tcl`` writes it from ``gme_eco_final.odb`` by query, and ``flow/eco/lef_antenna.py``
       adds the antenna figures: ANTENNAGATEAREA on each input (the gate area that its net reaches inside the
       block), ANTENNADIFFAREA on each output (its driver's and diodes' diffusion), and ANTENNAPARTIALMETALAREA
       and ANTENNAPARTIALCUTAREA per layer for the wiring on the pin's net inside the block.
     - ``scripts/check_lef.py --antenna`` passes it, with the checks of release 1.1 below, and fails on a signal
       pin without antenna figures, as it does on release 1.1's LEF (112 inputs and 86 outputs).
     - 26 inputs that no cell reads (``haddr[1:0]``, ``hsize``, ``htrans[0]``, ``hwdata[31:12]``) carry a gate
       area of 0, so their nets at the top must be protected like any net that ends at a wire.
   * - netlist
     - ``gme.v``
     - ``make eco-views`` copies ``gme_eco_final.v``.
     - Sign-off of ``signoff/gme_eco.toml`` simulates it (``gatesim``) and proves it equivalent to the patched
       RTL's synthesis (``equiv``) and to the patched RTL (``rtl``).
     - ``make eco-views`` itself does not simulate this file.
   * - scan chains
     - ``gme_scan_chains.txt``
     - ``scripts/chain_definition.tcl`` (``make eco-chain-definition``).
     - The script traces the 16 chains in the database and fails on a broken chain.
     - It was not replayed (at commit 1f82155 ``make chain-replay`` reads release 1.1's definition unless
       ``CHECK_DEFINITION`` names another).
   * - SPEF
     - ``gme_slow.spef``, ``gme_typ.spef``, ``gme_fast.spef``
     - ``flow/eco/views_spef.tcl`` extracts once with the kit's rules and scales the capacitance to each corner
       (1.12, 1.0 and 0.88).
     - The typical file is the nominal extraction.
     - The files were not compared with the sign-off extraction in this release.
   * - Liberty
     - ``gme_MODE_CORNER.lib`` for ``func``, ``shift`` and ``mbist`` at ``slow``, ``typ`` and ``fast``
     - ``flow/eco/views.tcl`` runs one OpenROAD session per mode and corner with that corner's cells alone and
       runs ``write_timing_model`` without the SDC's driving cells and port loads, so that neither is counted
       again at the top. VDD and VSS are ``pg_pin`` groups with a ``voltage_map``.
     - ``flow/eco/views_check.tcl`` checks each view as for release 1.1. ``flow/eco/compare_views.tcl`` times the
       flat routed netlist with its SPEF in every mode at the slow and fast corners, under the boundary
       conditions that the model assumes, and compares every setup, hold and clock-to-output arc with the view.
       All 664 arcs in ``func`` and ``mbist`` and 668 in ``shift`` lie within the tolerance of 5 ps, the worst
       at 1.6 ps (``scan_out[12]``). The tolerance allows for the wire resistance between a port's driver and
       its pin, which the model leaves out (at most 2.2 ps at 20 fF), twice over.
     - The typical views are not compared with flat timing. The arcs carry no OCV derate, so your own derate
       applies to them, and on release 1.1's build flat timing with the 5% derate read input setup up to 289 ps
       and hold up to 200 ps worse than the view.
   * - SDC
     - ``gme_func.sdc``, ``gme_shift.sdc``, ``gme_mbist.sdc``
     - ``flow/eco/views.tcl`` writes each with ``write_sdc`` in its mode's slow session.
     - OpenSTA reads each on ``gme.v`` without a warning.
     - As for release 1.1, each port budget refers to a register chosen at the slow corner.

Views of release 1.1
~~~~~~~~~~~~~~~~~~~~

At commit 1f82155, ``make views`` writes release 1.1's views into ``build/views`` from its final database and
checks them. The Liberty views are written without the block's own driving cell on its inputs, because
``write_timing_model`` counts that cell into every arc and your driver would then be counted twice. On the build
of the clean ``make signoff`` of commit 43675b9 the cell moved the clock-to-output arcs by 54 to 56 ps on
``core_clk`` and ``hclk`` and by 196 ps on ``tck``.

.. list-table::
   :header-rows: 1
   :widths: 9 16 25 28 22

   * - view
     - file
     - made by
     - checked
     - not checked
   * - GDS
     - ``gme.gds``
     - ``make views`` copies ``gme_final.gds`` of the ``final`` stage.
     - It is the file that the sign-off DRC and LVS read.
     - The SRAM macros are black boxes to both decks.
   * - abstract LEF
     - ``gme.lef``
     - ``flow/views_lef.tcl`` writes it from ``gme_final.odb`` by query.
     - ``scripts/check_lef.py`` passes it. The 198 signal pins stand on their planned edges (70 west on Metal3,
       88 north and 40 south on Metal2) and match the ports and directions of ``gme.v``. VDD (USE POWER) and VSS
       (USE GROUND) each have six TopMetal1 taps, three on the north edge and three on the south edge. Metal1 to
       Metal5 are obstructed over the whole outline, TopMetal1 everywhere except the taps, and nothing is on
       TopMetal2.
     - The pins carry no antenna figures, so you must protect the nets that cross the edge yourself.
   * - netlist
     - ``gme.v``
     - ``make views`` copies ``gme_final.v``, which ``flow/final.tcl`` writes without fill.
     - OpenSTA links it with each corner's cells and reads each mode's SDC on it without a warning. Its ports
       match the LEF and every Liberty view. Sign-off simulates the same netlist (``gatesim``) and proves it
       equivalent to the RTL (``equiv``).
     - ``make views`` itself does not simulate this file.
   * - scan chains
     - ``gme_scan_chains.txt``
     - ``scripts/chain_definition.tcl`` (``make chain-definition``, run by ``make views``).
     - The script traces the 16 chains in the database and fails on a broken chain.
     - The file was not replayed in a simulation; ``make scan-shift`` shifts the chains of the own check's
       definition, which lists the same order.
   * - SPEF
     - ``gme_slow.spef``, ``gme_fast.spef``
     - ``flow/views_spef.tcl`` extracts once with the kit's rules and sets the capacitance unit to 1.12 pF
       (slow) and 0.88 pF (fast).
     - On the build of release 1.0 (commit 1c87843) both files matched the sign-off extraction line for line apart
       from the date (compared with ``diff``). The comparison was not repeated for release 1.1.
     - ``make views`` does not repeat that comparison. No typical-corner SPEF is written.
   * - Liberty
     - ``gme_MODE_CORNER.lib`` for ``func``, ``shift`` and ``mbist`` at ``slow`` and ``fast``
     - ``flow/views.tcl`` runs one OpenROAD session per mode and corner with that corner's cells alone. It reads
       the corner's SPEF, then the mode's SDC without its driving cells, and runs ``write_timing_model``.
     - ``flow/views_check.tcl`` in standalone OpenSTA finds that each view loads without a warning, its pins
       match the netlist and each clock has clock tree arcs. Every port with a constrained path in the flat
       netlist under the mode's SDC has its setup, hold or clock-to-output arc from each clock of those paths.
     - Arc values are not compared with flat timing. Setup and hold are single values at an ideal edge on the
       port. The arcs carry no OCV derate, so your own derate applies to them. VDD and VSS appear as plain input
       pins without arcs. No typical corner is written.
   * - SDC
     - ``gme_func.sdc``, ``gme_shift.sdc``, ``gme_mbist.sdc``
     - ``flow/views.tcl`` writes each with ``write_sdc`` in its mode's slow session, driving cells included.
     - OpenSTA reads each on ``gme.v`` without a warning.
     - Each port budget refers to a register chosen at the slow corner. Sign-off chooses again at each corner,
       so its reference registers can differ at the fast corner.

Compact derivative (release 2.0)
--------------------------------

Release 2.0 carries release 1.2's function on a smaller die for a chip that needs a lower die cost. Its netlist is
release 1.2's RTL synthesized again, so every port, register, reset, mode and timing budget in these notes holds
for it unchanged apart from the TAP's update edge (see Release 2.1), and it reads the same identifiers as release
1.2 (ID register 0x474D4502, IDCODE 0x20C4E001). Only the outline, the pin positions and the grid taps differ.
At commit 1f82155, ``make compact-views`` writes its views into ``build/compact/views`` with the same steps and
checks as release 1.2's. Release 2.0 is commit 4f3af19, signed off in its release run
(runs/compact_release.rst), whose views these notes describe.

The die is 1,842.24 x 1,319.22 um (2.430 mm\ :sup:`2`), with the core 1.92 um in from the east and west edges and
3.78 um in from the north and south edges. The pins keep their sides, layers, shapes and minimum pitches:

========================================================= ======= ===============================================
pins                                                      edge    centres (um)
========================================================= ======= ===============================================
``vec_*``, ``seed_*``, ``core_rst_n``, ``core_clk``       west    y = 616.56 to 703.50, ``core_clk`` at 703.50
AHB-Lite (``h*``)                                         north   x = 8.64 to 127.68, ``hclk`` at 125.76
``scan_out``, ``scan_in``, ``scan_en``                    south   x = 1.92 to 44.16
``tck``, ``trst_n``, ``tms``, ``test_clk``, ``tdo_en``,   south   x = 121.92 to 127.68
``tdo``, ``tdi``
========================================================= ======= ===============================================

The LEF gives the position of every bit. The grid keeps release 1.2's straps and pitches from the core's west edge,
which leaves 24 TopMetal1 straps of ``VDD`` and 25 of ``VSS`` on this width. The six taps of each rail are 10 x 10
um TopMetal1 pins at y = 0 to 10.00 um on the south edge and y = 1,309.22 to 1,319.22 um on the north edge:

========= ==================================================================
rail      x of the taps (um), each on both edges
========= ==================================================================
``VDD``   280.42 to 290.42, 885.22 to 895.22, 1,565.62 to 1,575.62
``VSS``   318.22 to 328.22, 923.02 to 933.02, 1,527.82 to 1,537.82
========= ==================================================================

The tap currents and the drop of release 2.0 come from ``make power-modes``, among its own checks, on the final
database of its second pass (runs/compact_first_pass.rst), with the same estimates as release 1.2's:

========= ============================ ====== ========== ========== ==========
rail      x of the tap (um)            edge   ``mbist``  ``func``   ``shift``
========= ============================ ====== ========== ========== ==========
``VDD``   280.42 to 290.42             north  12.13 mA   6.37 mA    2.98 mA
``VDD``   280.42 to 290.42             south  12.37 mA   6.42 mA    3.02 mA
``VDD``   885.22 to 895.22             north  12.66 mA   6.84 mA    3.18 mA
``VDD``   885.22 to 895.22             south  13.41 mA   7.52 mA    3.44 mA
``VDD``   1,565.62 to 1,575.62         north  14.33 mA   7.74 mA    3.49 mA
``VDD``   1,565.62 to 1,575.62         south  13.37 mA   7.72 mA    3.43 mA
``VSS``   318.22 to 328.22             north  12.58 mA   6.59 mA    3.09 mA
``VSS``   318.22 to 328.22             south  12.92 mA   6.73 mA    3.17 mA
``VSS``   923.02 to 933.02             north  12.15 mA   6.53 mA    3.03 mA
``VSS``   923.02 to 933.02             south  12.88 mA   7.18 mA    3.28 mA
``VSS``   1,527.82 to 1,537.82         north  14.33 mA   7.82 mA    3.53 mA
``VSS``   1,527.82 to 1,537.82         south  13.41 mA   7.75 mA    3.44 mA
========= ============================ ====== ========== ========== ==========

=================================== ============ ======================= =======================
run                                 power        ``VDD`` drop            ``VSS`` drop
=================================== ============ ======================= =======================
parallel BIST run (``mbist``)       93.91 mW     4.56 mV (0.380%)        4.53 mV (0.377%)
sustained workload (``func``)       51.13 mW     3.08 mV (0.257%)        3.07 mV (0.256%)
scan shift (``shift``)              23.40 mW     1.43 mV (0.119%)        1.27 mV (0.106%)
limit at the heavier run's power                 1.6%                    1.6%
=================================== ============ ======================= =======================

Keep 1.6% of the supply per rail for the block when you divide the chip's budget, as for release 1.2.

Every Liberty view of release 2.0 lies within 1.9 ps of flat timing, in every mode at the slow, typical and fast
corners. Unlike release 1.2's, its typical views are compared with flat timing too (``make compact-views``).

Release 2.1
-----------

Release 2.1 is the compact derivative built again from RTL with release 2.0's flow, die and floorplan, and with
one change in the TAP. Its instruction register, BIST_CONTROL and TEST_MODE take their value on the falling edge
of ``tck`` in Update-IR and Update-DR and clear on the falling edge of ``tck`` in Test-Logic-Reset, as IEEE
1149.1 places them and as these notes describe, and ``trst_n`` still clears them at once. Its ports, registers
and budgets are otherwise those of release 2.0, and its LEF gives the position of every pin.

Release 2.1 is commit d022858, and it is signed off. Its release run, ``make signoff`` from a clean checkout of
that commit, ended with status 0 and ``SIGNOFF PASS``, with setup met by 0.052 ns at the slow corner and hold by
0.052 ns at the fast corner, DRC and LVS clean, and every view and own check passed. Its clock insertion
delays are 2.233 ns for ``core_clk``, 1.190 ns for ``hclk``, 0.570 ns for ``tck`` and 2.765 ns for ``test_clk`` in
``shift``. The parallel BIST run draws 93.98 mW, with a static drop of 0.375% on ``VDD`` and 0.365% on ``VSS``, and
every Liberty arc of its views lies within 1.5 ps of flat timing. The seven falling-edge registers away from the
pin are clocked by their own strength-4 inverter on ``tck`` and reset by their own buffer from ``trst_n``, and the
recovery of ``trst_n`` at the falling edge is met by 0.218 ns at the slow corner. runs/compact_2_1_release.rst
gives the release run and its figures, and runs/compact_2_1.rst the stages that built the layout.

``make compact-layout`` builds release 2.1 in ``build/compact``. ``make signoff`` rebuilds it from a clean build
folder and then writes its hand-off views and runs its sign-off and the project's own checks.

Releases 1.1, 1.2 and 2.0 update these registers on the rising edge of ``tck`` that leaves Update-DR, Update-IR or
Test-Logic-Reset, half a ``tck`` cycle late. In those releases a BIST run does not start while ``tck`` is stopped
in Update-DR, and Test-Logic-Reset reached through ``tms`` with ``tck`` then stopped does not end a run.
