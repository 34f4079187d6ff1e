Roanoke-GME interface
=====================

The block ``gme`` has three port groups, one on each of its west, north and south edges. The west edge carries
the vector input and the seed output, which run on ``core_clk`` and face the local search. The north edge carries
the AHB-Lite slave on ``hclk``, through which you set the field thresholds and read back the newest model. The
south edge carries the IEEE 1149.1 TAP on ``tck`` and the scan ports. The behaviour behind the ports is given in
the Roanoke-GME specification; this description gives what you see at the ports and is meant to be verified from.
It describes release 2.1. Releases 1.2 and 2.0 differ from it only in the edge on which the TAP updates its
registers (Roanoke-GME integration notes, section "Release 2.1"), and the section "Release 1.1" at the end lists
where release 1.1 differs as well.

Ports
-----

Inputs are sampled and outputs change on the rising edge of the clock named, except ``tdo`` and ``tdo_en``,
which change on the falling edge of ``tck``. No output depends combinationally on an input.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 7 35 22

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
     - in reset
   * - ``core_clk``
     - in
     - 1
     - 
     - west
     - core clock, 8.47 ns
     - runs
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - west
     - core reset, active low, asserted asynchronously, released inside through two stages
     - 
   * - ``vec_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - a vector is offered on ``vec_data``
     - ignored
   * - ``vec_ready``
     - out
     - 1
     - ``core_clk``
     - west
     - the block takes the offered vector at this edge
     - low while ``core_rst_n`` is low
   * - ``vec_data``
     - in
     - 32
     - ``core_clk``
     - west
     - vector word ``{end_of_field, confidence[7:0], v[10:0], u[11:0]}``
     - ignored
   * - ``seed_valid``
     - out
     - 1
     - ``core_clk``
     - west
     - a header word or seed is on ``seed_data``
     - low while ``core_rst_n`` is low
   * - ``seed_ready``
     - in
     - 1
     - ``core_clk``
     - west
     - the local search takes the word at this edge
     - ignored
   * - ``seed_data``
     - out
     - 32
     - ``core_clk``
     - west
     - header word or seed vector word
     - zero while ``core_rst_n`` is low
   * - ``hclk``
     - in
     - 1
     - 
     - north
     - fabric clock, 10.0 ns
     - runs
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - AHB reset, active low, asserted asynchronously, released synchronously to ``hclk``
     - 
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - north
     - slave select
     - ignored
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - north
     - byte address, bits 1:0 ignored
     - ignored
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - north
     - transfer type, NONSEQ and SEQ are taken, IDLE and BUSY are not
     - ignored
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - north
     - write when high
     - ignored
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - north
     - ignored, every access is a word access
     - ignored
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - north
     - write data, in the data phase
     - ignored
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - north
     - previous transfer on the bus has completed
     - ignored
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - north
     - low in the first cycle of an ERROR response, high otherwise
     - high
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - north
     - ERROR (high) in both cycles of an ERROR response, OKAY (low) otherwise
     - low
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - north
     - read data, registered, valid in the data phase of a read
     - zero
   * - ``tck``
     - in
     - 1
     - 
     - south
     - TAP clock, 50.0 ns, runs in every mode
     - runs
   * - ``trst_n``
     - in
     - 1
     - ``tck``
     - south
     - TAP reset, active low, acts directly; release it within the input budget after a rising edge of ``tck``
       (Roanoke-GME integration notes, section Resets)
     - 
   * - ``tms``
     - in
     - 1
     - ``tck``
     - south
     - TAP mode select
     - ignored
   * - ``tdi``
     - in
     - 1
     - ``tck``
     - south
     - TAP data in
     - ignored
   * - ``tdo``
     - out
     - 1
     - ``tck`` fall
     - south
     - TAP data out
     - low
   * - ``tdo_en``
     - out
     - 1
     - ``tck`` fall
     - south
     - high while the controller is in Shift-IR or Shift-DR
     - low
   * - ``test_clk``
     - in
     - 1
     - 
     - south
     - scan clock, 40.0 ns, replaces ``core_clk`` and ``hclk`` while scan mode is set; hold it low otherwise
     - 
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     - south
     - shift when high, capture when low; hold it low in functional operation
     - 
   * - ``scan_in``
     - in
     - 16
     - ``test_clk``
     - south
     - scan chain inputs, chain ``n`` on bit ``n``
     - 
   * - ``scan_out``
     - out
     - 16
     - ``test_clk``
     - south
     - scan chain outputs
     - 

Vector input
------------

A vector is transferred at a rising edge of ``core_clk`` at which ``vec_valid`` and ``vec_ready`` are both
high. Once you raise ``vec_valid``, keep it high and keep ``vec_data`` stable until the vector is transferred.
You may leave gaps between vectors. ``vec_ready`` is a register output and does not wait for ``vec_valid``.

Within a field, ``vec_ready`` is low in the cycle after each transferred vector and high in every other cycle.
It stays low after the vector with ``end_of_field`` until the field is closed. A field that ends before its
2,040th vector is padded with zero words at one block per cycle, with ``vec_ready`` low, and gets the short
status bit. Vectors after the 2,040th of a field are taken and discarded until ``end_of_field`` arrives, and the
field gets the long status bit.

At the start of every field, ``vec_ready`` stays low until all of the following hold (the specification,
section Field acceptance):

* the core is out of reset and has cleared both histogram memories (``vec_ready`` rises at the 259th rising
  edge of ``core_clk`` after ``core_rst_n`` is released),
* no BIST run is active or has run since the last core reset,
* the previous field has left the verify array, and
* the previous field's refit has started.

``vec_ready`` rises within two cycles once all of these hold. The first vector taken after that is the new
field's first vector, and both thresholds are sampled from the core copy at that edge.

Seed output
-----------

A word is transferred at a rising edge of ``core_clk`` at which ``seed_valid`` and ``seed_ready`` are both high.
While ``seed_valid`` is high and ``seed_ready`` is low, ``seed_valid`` stays high and ``seed_data`` holds. For
each field the block sends three header words and then 2,040 seeds in raster order, with ``end_of_field`` set on
the last seed only, and ``seed_valid`` stays high from the first header word to the last seed. You may hold
``seed_ready`` low for as long as you need.

====== ==============================================
word   contents
====== ==============================================
0      ``{ty, tx}``
1      ``{b, a}``
2      ``{status[15:0], count[15:0]}``
seed   ``{end_of_field, 8'hFF, v[10:0], u[11:0]}``
====== ==============================================

Header word 0 of a field is valid within 32,000 core cycles of the transfer of the field's last vector, with
``seed_ready`` high from the field's last vector to its header word 0. The bench reports the worst case as
``FIGURE model_latency_cycles``.

AHB-Lite registers
------------------

The slave is an AHB-Lite slave without wait states. It takes the address phase of a transfer (NONSEQ or SEQ) at
a rising edge of ``hclk`` at which ``hsel``, ``htrans[1]`` and ``hready`` are high. A write takes effect at the
end of its data phase. Read data is registered at the end of the address phase and is valid on ``hrdata`` for the
whole data phase. Every access is treated as a 32-bit access to the word at ``haddr[11:2]``. IDLE and BUSY
transfers get OKAY and change nothing.

A transfer to a mapped register is answered OKAY with ``hreadyout`` high. A transfer that the slave takes to a
word that the table below does not list, and a write to a read-only register, are refused with the two-cycle
AHB-Lite ERROR response:

===================== ============= ========
data-phase cycle      ``hreadyout`` ``hresp``
===================== ============= ========
first                 low           ERROR
second                high          ERROR
===================== ============= ========

A refused write changes nothing, so a write to MODEL_T takes no snapshot. A refused read returns zero on
``hrdata``. ``hresetn`` ends an ERROR response in either cycle at once, with ``hreadyout`` high and ``hresp``
OKAY, and the slave takes a transfer in the first ``hclk`` cycle after ``hresetn`` is released.

======== ====================== ====== ============ ==================================================================
address  register               access reset        contents
======== ====================== ====== ============ ==================================================================
0x000    ID                     RO     0x474D4502   constant; bits 7:0 are the revision
0x004    CONF_THRESHOLD         RW     0x00000080   bits 7:0 confidence threshold, other bits read zero
0x008    RESIDUAL_THRESHOLD     RW     0x00000010   bits 11:0 residual threshold, other bits read zero
0x00C    STATUS                 RO     0            bits 15:0 models received since ``hresetn``, wrapping;
                                                    bit 16 set once a model has been received, other bits
                                                    read zero
0x010    MODEL_T                RO     0            ``{ty, tx}`` of the newest model; a read also copies MODEL_AB,
                                                    MODEL_INFO and MODEL_FIELD of that model into the snapshot
0x014    MODEL_AB               RO     0            ``{b, a}`` of the snapshot
0x018    MODEL_INFO             RO     0            ``{status[15:0], count[15:0]}`` of the snapshot
0x01C    MODEL_FIELD            RO     0            bits 15:0 field number of the snapshot, other bits read zero
======== ====================== ====== ============ ==================================================================

Fields are numbered from 0 after each core reset, in the order in which their models leave the refit. A model is
sent to the fabric when its header is handed to the seed output, so MODEL_INFO holds the same status and count
as header word 2.

To read one consistent model, read MODEL_T first and then MODEL_AB, MODEL_INFO and MODEL_FIELD in any order. The
snapshot stays until the next read of MODEL_T.

TAP
---

The TAP controller follows the IEEE 1149.1 state machine with a 4-bit instruction register, which captures 0001.
The block has no boundary-scan register, so SAMPLE/PRELOAD and EXTEST are not implemented, and the manufacturer
field of IDCODE is zero. After ``trst_n`` or five ``tck`` cycles with ``tms`` high, the controller is in
Test-Logic-Reset. The instruction becomes IDCODE at once with ``trst_n``, and otherwise on the falling edge of
``tck`` in Test-Logic-Reset. TDI and TMS are sampled on the rising edge of ``tck``, and TDO changes on the falling
edge. A shifted instruction takes effect on the falling edge of ``tck`` in Update-IR. Every code not listed
selects BYPASS.

============= ====== ====== ==========================================================================
instruction   code   length data register
============= ====== ====== ==========================================================================
IDCODE        0001   32     0x20C4E001, version field (bits 31:28) 2
BIST_CONTROL  0010   2      bit 0 run, bit 1 port select (0 BIST port, 1 functional port)
BIST_STATUS   0011   131    bit 0 done, bits 13:1 fail flags of macros 0 to 12, bits 130:14 first
                            failing addresses of 9 bits (macro 0 in bits 22:14, macro 12 in bits
                            130:122)
TEST_MODE     0100   1      bit 0 scan mode
BYPASS        1111   1      captures 0
============= ====== ====== ==========================================================================

BIST_CONTROL and TEST_MODE capture their current value in Capture-DR and take the shifted value on the falling
edge of ``tck`` in Update-DR. You may stop ``tck`` at 0 after that edge, because the update has then happened.
Both clear on the falling edge of ``tck`` in Test-Logic-Reset, or at once with ``trst_n``, so a return to
Test-Logic-Reset ends scan mode and any BIST run. The macro order of BIST_STATUS is field 0 banks 0 to 3, field 1
banks 0 to 3, histogram 0 and 1, candidate store 0 and 1, and the hypothesis memory.

To run memory BIST, load BIST_CONTROL with the run bit set and the port bit chosen (0 for the BIST port, 1 for the
functional port). The run starts on the rising edge of the run bit after two ``core_clk`` synchronizer stages and
takes 5,127 core cycles. Done reaches BIST_STATUS through two ``tck`` stages, and the results hold until the next
run or core reset. Clear the run bit, then reset the core before functional use.

Scan mode is set through TEST_MODE while ``core_rst_n`` and ``hresetn`` are low or their clocks are stopped. The
chains then shift on ``test_clk`` with ``scan_en`` high. The TAP is not on the chains.

Timing across clock domains
---------------------------

The thresholds and the models cross between ``hclk`` and ``core_clk`` through four-phase request and acknowledge
handshakes with two-stage synchronizers. The figures below are what you can observe at the ports.

Each clock may run slower than its rated period, and the bounds below, taken as times, then grow by the largest
ratio of a clock's period to its rated one. ``core_clk`` and ``hclk`` may each be stopped low and restarted, and
the bounds then count from the restart.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - path
     - rule at the ports
     - measured
   * - AHB threshold write to a field
     - A field whose first vector is transferred 40 or more core cycles after the end of the write's data phase
       uses the new value. A field that starts earlier uses the old or the new value.
     - at most 15 core cycles
   * - ``hresetn`` to the core copy
     - The core copy takes the reset values within 40 core cycles of the release of ``hresetn``.
     - at most 18 core cycles
   * - ``core_rst_n`` to the core copy
     - The core copy takes the values of the AHB registers within 40 core cycles of the release of
       ``core_rst_n``, well before ``vec_ready`` rises, so the first field after a core reset always uses the
       AHB values.
     - at most 6 core cycles
   * - model to STATUS and MODEL_T
     - A model is readable in STATUS and MODEL_T at most 60 ns after the core edge at which it leaves the
       refit. Header word 0 becomes valid on ``seed_data`` after that edge, so the bound also holds from it. A
       model that leaves the refit while ``hclk`` is stopped or ``hresetn`` is low is readable, and counted in
       STATUS, within 300 ns after ``hclk`` restarts or ``hresetn`` rises.
     - at most 39 ns
   * - BIST_CONTROL run bit to the run
     - The run starts within 4 core cycles of the falling edge of ``tck`` in Update-DR.
     -
   * - BIST done to BIST_STATUS
     - Done is captured in BIST_STATUS from 3 ``tck`` cycles after the core sets it.
     -

The two thresholds travel together, but writes to both of them in successive transfers may reach the core in one
transfer or in two. A field that starts between the two can take the new confidence threshold with the old
residual threshold. Write both, then wait 40 core cycles, if a field must see both new values.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - AHB write to a threshold during a field
     - The field keeps the values that it sampled at its first vector through its verify and refit. The new
       value applies from the first field that starts at least 40 core cycles after the write (see Timing across
       clock domains).
   * - Address phase presented in the first cycle of an ERROR response
     - ``hready`` is low in that cycle, so the slave does not take it. A master that keeps the address phase into
       the second cycle, where ``hready`` is high, has it taken there, and a refused one starts its own ERROR
       response in the next cycle.
   * - Transfer changed to IDLE in the second cycle of an ERROR response
     - Nothing is taken. The second cycle ends the response, and the next cycle is OKAY with ``hreadyout`` high.
   * - Refused transfers back to back
     - The second is taken in the second cycle of the first one's response, and its first ERROR cycle follows at
       once, so ``hresp`` stays ERROR for four cycles and ``hreadyout`` is low in the first and third.
   * - Mapped transfer in the second cycle of an ERROR response
     - It is taken there and answered OKAY without wait states in the next cycle.
   * - ``hresetn`` during an ERROR response
     - The response ends at once in either cycle, ``hreadyout`` high and ``hresp`` OKAY. A refused write was
       already ignored, and a refused read has returned zero.
   * - Access in the first ``hclk`` cycle after ``hresetn`` is released
     - It is taken and answered as at any other time, OKAY to a mapped register with its reset value and ERROR
       when refused.
   * - AHB read in the transfer right after a write to the same register
     - The read returns the new value, forwarded from ``hwdata``. Any later read also returns it.
   * - Read of MODEL_T while a model arrives
     - A model that arrives at the same ``hclk`` edge as the end of the read's address phase is not yet seen. The
       read returns the earlier model, and the snapshot holds the rest of that same model.
   * - New model between the reads of MODEL_T and MODEL_AB
     - MODEL_AB, MODEL_INFO and MODEL_FIELD return the snapshot, which belongs to the model returned by
       MODEL_T. The new model appears at the next read of MODEL_T.
   * - Read of STATUS while a model arrives
     - The read returns the count before or after the model. The order is free.
   * - Several models while a transfer is in flight
     - The fabric always receives the newest model. Models in between are skipped, so STATUS counts models
       received, not models produced, and MODEL_FIELD can step by more than one.
   * - BIST start during traffic
     - Fields in flight are lost. ``vec_ready`` goes low within 5 core cycles of the falling edge of ``tck`` in
       Update-DR and stays low until the next core reset. A header, seed stream or AHB model that leaves the
       core after the start has no meaning. The AHB registers and the core copy of the thresholds are not
       affected. Reset the core after the run.
   * - Core reset while the BIST run bit is set
     - After the release the synchronized run bit rises again and a new run starts. Clear the run bit first.
   * - Run bit cleared during a BIST run
     - The run stops within a few core cycles, with the idle cycles around the change of ``A_BIST_EN``, and ends
       without done. BIST_STATUS reads zero. The core stays locked until the next core reset.
   * - ``trst_n`` or Test-Logic-Reset during a BIST run
     - The run bit clears, at once with ``trst_n`` or on the falling edge of ``tck`` in Test-Logic-Reset, and the
       run ends without done. BIST_STATUS reads zero until the next complete run. The core stays locked until
       the next core reset.
   * - ``seed_ready`` held low while the next fields arrive
     - The stalled field's seed unit keeps its place. The next field is accepted, and so is the one after it,
       because its predecessor's refit can start. The refit after that waits for the seed unit, so ``vec_ready``
       stays low at the start of the third field after the stalled one. No field is overwritten, and the
       stream resumes where it stopped when ``seed_ready`` rises.
   * - AHB transfer while ``hresetn`` is low
     - The transfer is not taken. ``hreadyout`` is high, ``hresp`` is OKAY and ``hrdata`` is zero.
   * - ``hresetn`` during the data phase of a transfer
     - A write is lost and the register keeps its reset value. A read returns zero.
   * - AHB transfer in the first cycle after ``hresetn`` rises
     - The transfer is taken.

Resets
------

Each domain can be reset alone. No port accepts a transfer while the logic behind it is in reset, and every
handshake between the domains recovers from a reset of either side in any phase.

=============== ============= ==========================================================================
reset           minimum       effect at the ports
=============== ============= ==========================================================================
``core_rst_n``  3 core cycles ``vec_ready`` and ``seed_valid`` go low at once and ``seed_data`` goes to zero.
                              Fields in flight are lost, and a seed stream stops where it was. ``vec_ready``
                              rises at the 259th rising edge of ``core_clk`` after ``core_rst_n`` is
                              released. The AHB registers and the model registers keep their values.
``hresetn``     1 hclk cycle  The AHB registers return to their reset values and the model registers and
                              STATUS clear. The core keeps running its fields. A transfer in the first cycle
                              after the release is taken.
``trst_n``      1 tck cycle   The controller enters Test-Logic-Reset with IDCODE selected, and BIST_CONTROL
                              and TEST_MODE clear at once. The core keeps the results of a finished run.
=============== ============= ==========================================================================

The tables below give the outcome of a reset in each phase of the two handshakes. A phase is named by the levels
of its request and acknowledge. The sending side holds its data register through its own reset, so the receiving
side never captures a mix of two values.

Threshold handshake, sent by the fabric and received by the core:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - phase
     - ``core_rst_n``
     - ``hresetn``
   * - request low, acknowledge low
     - Nothing is in flight. The next transfer is received after the release.
     - The request stays low. After the release the fabric sends the reset values.
   * - request high, acknowledge low
     - The fabric holds the request and data. The core takes them after the release and the transfer
       completes.
     - The request falls. The core takes the held data only if it has already synchronized the request. After
       the release the fabric waits until the acknowledge has been low for 8 ``hclk`` cycles, then sends the
       reset values.
   * - request high, acknowledge high
     - The core copy returns to 128 and 16, and the acknowledge falls. The fabric completes the transfer or, if
       it had not yet seen the acknowledge, the core takes the same data again after the release.
     - The request falls. The core drops its acknowledge, and the fabric waits as above before it sends the
       reset values.
   * - request low, acknowledge high
     - The acknowledge falls, the transfer completes and the next one is received after the release.
     - As above.

Model handshake, sent by the core and received by the fabric:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - phase
     - ``core_rst_n``
     - ``hresetn``
   * - request low, acknowledge low
     - Nothing is in flight. The next model comes from the first field that completes after the release.
     - The model registers clear. The next model is received normally.
   * - request high, acknowledge low
     - The request falls. The fabric takes the model if it has already synchronized the request, and
       otherwise keeps its last model. A model waiting behind it is lost.
     - The model registers clear. After the release the fabric takes the model in flight and counts it, so
       STATUS reads 0x00010001.
   * - request high, acknowledge high
     - The fabric already holds the model and drops its acknowledge when it sees the request low.
     - The model registers clear. The fabric takes the model again if the request is still high after the
       release. Otherwise the model is not seen again.
   * - request low, acknowledge high
     - The transfer completes.
     - The model registers clear and the model is not seen again.

The minimum lengths matter for these outcomes. After ``core_rst_n`` falls, the core samples the threshold request
again only after the 3 cycles of reset and its two-stage release, about 42 ns, while the fabric closes a
transfer within 30 ns of a short acknowledge. After ``hresetn``, the fabric sends nothing until its acknowledge
input has been low for 8 ``hclk`` cycles, and the core sends a model only after its acknowledge input has been low
for 8 ``core_clk`` cycles. Both waits cover a request that the other side had synchronized before the reset. A
model that leaves the refit while ``hresetn`` is low is received after the release, within the bound given under
Timing across clock domains.

Release 1.1
-----------

Release 1.1 has the same ports and timing as release 1.2. It differs from release 1.2 in three points:

* ``hreadyout`` is tied high and ``hresp`` tied to OKAY, so no transfer gets an ERROR response. A write to a
  read-only or unmapped word is ignored and a read of an unmapped word returns zero, both with OKAY.
* The ID register reads 0x474D4501.
* IDCODE reads 0x10C4E001 (version 1).
