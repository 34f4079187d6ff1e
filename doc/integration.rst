Integration notes
=================

Roanoke-GME is delivered as a hard block for the broadcast standards converter. You place it beside the local
search, which drives its west edge, with the AHB-Lite fabric to the north and the tester channels to the south.
This note lists what the block expects from the chip around it. Ports and registers are described in the
interface description, and the behaviour in the specification.

Clocks
------

============ ========= ==================================================================================
clock        period    source and use
============ ========= ==================================================================================
``core_clk`` 8.47 ns   the local search's clock; the block's input and output delays on the west edge are
                       3.4 ns against it
``hclk``     10.0 ns   the fabric clock; 5.5 ns of input and output delay on the north edge
``tck``      50.0 ns   the tester's TAP clock; 45% of the period on ``tms``, ``tdi``, ``tdo`` and ``tdo_en``
``test_clk`` 40.0 ns   the scan clock, used only while the TAP's scan mode bit is set
============ ========= ==================================================================================

The three functional clocks are asynchronous to each other, and the block makes no assumption about their
phase. ``test_clk`` must be stopped, or held low, while scan mode is off.

Resets
------

``core_rst_n`` may be asserted at any time, and must stay low for at least three ``core_clk`` cycles. The block
releases it internally through two stages. After the release the block clears its histogram memories, so
``vec_ready`` rises about 260 cycles later.

``hresetn`` must be released synchronously to ``hclk``, as AMBA requires, because the slave uses it directly and
takes a transfer in the first cycle after release. ``trst_n`` acts directly on the TAP controller. Release it
away from the rising edge of ``tck``; the block times it as a synchronous input with the same 45% budget as
``tms``.

Test
----

To run scan, set the TEST_MODE register's scan mode bit through the TAP while ``core_rst_n`` and ``hresetn`` are
low or their clocks are stopped, then shift on ``test_clk`` with ``scan_en`` high and capture with ``scan_en``
low. The 16 chains run from ``scan_in[n]`` to ``scan_out[n]``; the chain definition is a hand-off file of the
flow. The TAP itself is not on the chains, so it keeps scan mode through shift. Clear scan mode and reset the core
and the fabric before functional use.

To run memory BIST, load BIST_CONTROL with the run bit set and the port bit chosen, and poll BIST_STATUS until its
done bit is set. The BIST port run tests the macro arrays; the functional port run also tests the path from the
wrapper's pin-edge registers to the macros' functional pins. Fields in flight are lost when a run starts. Clear
the run bit and reset the core before functional use.

Power
-----

Each supply rail of the block is fed by six TopMetal1 taps, three on the north edge and three on the south edge.
The block's straps reach TopMetal1, and TopMetal2 is left free for the chip's grid. The static drop inside the
block is limited to 1.6% of the supply at the power of the heavier of the sustained verify workload and the
parallel BIST run, which is 2% at 1.25 times that power; the chip's grid must keep its own share of the drop
apart from this.

Hand-off views
--------------

``make views`` writes the GDS, LEF, Liberty (slow, typical and fast), the scan-inserted netlist, SPEF and the
SDC of each mode under ``build/views``. The Liberty view is written from one corner per session.
