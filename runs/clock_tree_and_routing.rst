Clock trees and first routing
=============================

**Register merging.** The first netlists had each collar register once for the whole die: ``bist_address_q`` sat
in candidate 0 and field 0 bank 0 alone and drove every macro, because Yosys merged equal registers across the
13 memory wrappers. Synthesis now keeps ``gme_sram_1p`` as a level through mapping and flattens it afterwards with
no further merge, and a netlist check finds each wrapper's 20 register groups. The flops went from 4,923 to 5,642,
all inside the wrappers.

**Macro clocks.** The 13 macro clock gates are taken off the core tree before clock tree synthesis and get a tree
of their own from the clock mux, so that each macro is clocked ahead of its pin-edge registers. The stage log of
the frozen outline gives the lead of each macro:

.. code-block:: text

   cts: u_field0_bank1  58 pin-edge registers at 2.082 ns, macro clock at 1.481 ns, lead 0.602 ns
   cts: u_field1_bank0  58 pin-edge registers at 2.059 ns, macro clock at 1.591 ns, lead 0.468 ns
   cts: u_hypothesis    88 pin-edge registers at 2.122 ns, macro clock at 1.499 ns, lead 0.622 ns

The leads lie between 0.47 and 0.62 ns against the planned 0.6 ns. Hold cells cover the rest: on run B, 693 of the
779 hold cells sat on macro inputs, 1.49% of the cell area, and all hold cells 1.67% (``make hold-buffers``).

**TAP.** The TAP registers had been spread over the die, so the ``tck`` tree averaged 1.3 ns and the ``trst_n``
recovery check at the falling-edge TDO registers failed by 0.34 ns. The TAP now has a placement region in the
south-west corner, and its mean arrival is 0.50 ns. ``tdo`` and ``tdo_en`` stand at their pins and are clocked
0.06 to 0.19 ns after the ``tck`` port.

**Scan clock.** With repeaters 250 um apart from the ``test_clk`` pin to both clock muxes, the scan clock reached
its registers 3.165 ns after the port on run A, over the 3.0 ns limit. Repeaters 600 um apart gave 2.926 ns on run
B. On the frozen outline the 250 um spacing is back in the script that built it, and its clock tree log gives a
largest latency of 3.071 ns at the core registers with placement parasitics, so this figure is open until the
insertion delay script has read the final database.

**Routing.** Global routing first overflowed Metal5 by two tracks at the hypothesis memory's corner, which the
layer adjustments took away. Detailed routing took 17 to 25 minutes at six threads and ended with no router
violation. Filling the rows before the detailed route left 15 antenna nets, so fill now follows the route, and
antenna repair runs in rounds after it.

============================== ================= ================= =================
figure                         run A             run B             frozen outline
============================== ================= ================= =================
setup WNS, slow, extracted     -0.511 ns         -1.125 ns         -0.759 ns
hold WNS, fast, extracted      -0.016 ns         -0.011 ns         -0.033 ns
``test_clk`` insertion         3.165 ns          2.926 ns          open
hold cells, share of area      1.54%             1.67%             not measured
router violations              0                 0                 0
============================== ================= ================= =================

The setup misses after routing are on the ``seed_ready`` input, whose enable reaches about 150 flops of the seed
unit through long wires with up to 1.8 ns of slew, on the confident-flag path from ``u_ingest`` to the field bank
write registers, and on a compare chain of about 45 logic levels in ``u_verify`` (-0.44 ns at global route). The
last needs pipelining in the RTL.
