Roanoke-GME specification
=========================

Roanoke-GME estimates one global motion model per video field. It takes the 2,040 block vectors of a field
from the local search, finds the dominant pan, scores 128 candidate models against every vector, refines the
best one by least squares and returns the model, followed by one seed vector per block, to the local search.
The block is the level ``gme`` in IHP SG13G2. Its core runs at 118 MHz (8.47 ns), its AHB-Lite slave on the
fabric clock at 100 MHz and its IEEE 1149.1 TAP on ``tck`` at 20 MHz. It has full scan in 16 chains, a memory
BIST controller for its 13 single-port macros and a TAP that controls both.

This document is the reference for the RTL, the reference model (``model/gme_model.py``) and the testbench.
Port and register details, and the outcome where requests meet, are in the interface description.

Data formats
------------

Vector word
~~~~~~~~~~~

Every vector and every seed uses one 32-bit word.

======== ================ ==================================================================
bits     field            meaning
======== ================ ==================================================================
11:0     ``u``            horizontal component, signed, quarter pels
22:12    ``v``            vertical component, signed, quarter pels
30:23    ``confidence``   unsigned, 0 to 255
31       ``end_of_field`` set on the last vector of a field
======== ================ ==================================================================

Blocks lie on a grid of 60 columns (``x`` = 0 to 59) by 34 rows (``y`` = 0 to 33). Vectors arrive in raster
order, so the vector with index ``i`` in its field belongs to block ``x = i mod 60``, ``y = i div 60``.

A vector is *confident* when its confidence is at or above the field's confidence threshold.

Motion model
~~~~~~~~~~~~

A model has four signed 16-bit parameters and predicts the vector of block (x, y) as

.. math::

   \hat u = t_x + a x - b y, \qquad \hat v = t_y + b x + a y

with ``x`` and ``y`` in blocks and the result in quarter pels.

========= ======== ================================== =========================
parameter bits     unit                                range
========= ======== ================================== =========================
``tx``    15:0     1/16 quarter pel (4 fraction bits)  -2,048 to +2,047.94 qpel
``ty``    31:16    1/16 quarter pel                    same
``a``     47:32    1/4096 quarter pel per block        -8 to +7.9998
``b``     63:48    1/4096 quarter pel per block        same
========= ======== ================================== =========================

The bit positions are those of the 64-bit model word in the hypothesis memory. The zero model has all four
parameters zero.

Prediction and residual
~~~~~~~~~~~~~~~~~~~~~~~

Every unit predicts with the same exact integer arithmetic. With parameters taken as signed integers:

.. math::

   p_u = 256\,t_x + a x - b y, \qquad p_v = 256\,t_y + b x + a y

   \hat u = \lfloor (p_u + 2048) / 4096 \rfloor, \qquad \hat v = \lfloor (p_v + 2048) / 4096 \rfloor

The floors are arithmetic right shifts by 12. ``p_u`` and ``p_v`` need 26 signed bits. The residual of a
vector (u, v) against a model is

.. math::

   r = |u - \hat u| + |v - \hat v|

and the vector is an *inlier* of the model when it is confident and ``r`` is at or below the field's residual
threshold.

Saturation and division
~~~~~~~~~~~~~~~~~~~~~~~

``sat16(z)`` clamps an integer to -32,768 .. 32,767. ``div(n, d)`` for ``d > 0`` is the quotient truncated
toward zero, that is ``sign(n) * floor(|n| / d)``. All divisions below are ``div``. Note that the generator's
offsets use an arithmetic shift (a floor), which is not the same as ``div`` for negative values.

Pseudo-random sequences
~~~~~~~~~~~~~~~~~~~~~~~

Two 16-bit Galois LFSRs with the feedback mask 0xB400 step as follows: the low bit is taken, the register is
shifted right by one, and if the taken bit was 1 the register is XORed with 0xB400. Core reset loads the ingest
LFSR with 0xACE1 and the generator LFSR with 0x1D0F. Neither is reloaded between fields.

Field thresholds
~~~~~~~~~~~~~~~~

The confidence threshold (8 bits, reset value 128) and the residual threshold (12 bits, reset value 16) are AHB
registers. The core holds its own copy, which follows the AHB registers within 40 core cycles of a write while
both clocks run. Both values are sampled from the core copy when a field's first vector is accepted and stay with
that field through its verify and refit, so a write during a field changes only later fields.

Field timeline
--------------

Two fields are in flight at most. Each field is given a parity (0 or 1) when its first vector is accepted,
alternating from 0 after reset. The parity selects the field's four banks, its histogram memory and its
candidate memory.

#. **Ingest.** The block takes one vector every two cycles at most: ``vec_ready`` is low in the cycle after
   each accepted vector.
#. **Peak search.** After the field's last histogram write, a read-only search of 256 cycles finds the peak.
#. **Hypothesis generation.** Solved pairs are written to the hypothesis memory ahead of the verify array.
#. **Verify.** ``P = ceil(128 / H)`` passes of 510 cycles score the 128 hypotheses, ``H`` at a time.
#. **Refit.** Three passes of 2,040 cycles, each followed by a solve.
#. **Seed output.** A three-word header, then 2,040 seeds.

Field acceptance
~~~~~~~~~~~~~~~~

``vec_ready`` stays low at the start of a new field until all of these hold:

* the core is out of reset and has finished clearing both histogram memories (see Resets),
* no BIST run is active or has run since the last core reset,
* the previous field has left the verify array, and
* the previous field's refit has started, which means it has copied its best model.

A refit starts only once the result of the refit before it has been taken by the seed unit. Together these
rules keep a field's banks, histogram memory and candidate memory from being reused while any stage of the
older field of the same parity still needs them. A long stall on ``seed_ready`` therefore stops ``vec_ready``
after at most two more fields, and never corrupts a field.

Latency
~~~~~~~

The latency is counted from the acceptance of a field's last vector to the cycle in which the first header word
is valid on ``seed_data``, with ``seed_ready`` high from the field's last vector to its header word 0 and no
earlier field ahead of it.

============================================== ========= ========= =========
step (core cycles)                              H = 3     H = 4     H = 5
============================================== ========= ========= =========
histogram drain and peak search                  270       270       270
first ``H - 1`` pairs solved                     300       400       500
verify, 510 P + 20                               21,950    16,340    13,280
refit, 3 x (2,040 + 400)                         7,320     7,320     7,320
header                                           10        10        10
total                                            29,850    24,340    21,380
============================================== ========= ========= =========

The bound is 32,000 cycles. The verify array never waits for the generator in steady state, because a pair
takes at most 100 cycles to solve and a pass needs ``H`` new models every 510 cycles. The bench prints the
worst measured value as ``FIGURE model_latency_cycles N``.

Units
-----

Ingest (``gme_ingest``)
~~~~~~~~~~~~~~~~~~~~~~~

The first accepted vector of a field samples both thresholds. For the vector of index ``i``:

* If ``i < 2040`` it is written to bank ``x mod 4`` of the field at address ``15 y + x div 4``. The stored word
  keeps bits 30:0 of the vector and replaces bit 31 with the confident flag.
* If ``i < 2040`` and the vector is confident, its histogram bin is updated and it may become a candidate.
* If ``i >= 2040`` the vector is accepted and discarded, and the field's *long* status bit is set.

A field ends with the vector that has ``end_of_field`` set. A field that ends with fewer than 2,040 vectors gets
the *short* status bit, and the ingest then writes the missing blocks as zero words (not confident) at one block
per cycle, with ``vec_ready`` low, before the field is closed. A missing block is never an inlier, and its seed is
still sent.

**Candidates.** The candidate store of the field's parity holds up to 128 candidates of two words each: word
``2s`` is the vector word as received, word ``2s + 1`` is ``{20'b0, y[5:0], x[5:0]}``. For each confident vector
with ``i < 2040``, let ``k`` be the number of confident vectors before it in the field. The ingest LFSR steps
once, and then:

* if ``k < 128`` the vector goes to slot ``k``,
* otherwise, if bits 3:0 of the stepped LFSR are zero, it replaces slot ``LFSR[10:4]``,
* otherwise it is not stored.

The candidate count ``C = min(confident vectors, 128)`` goes with the field.

Histogram (``gme_histogram``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bin is ``{v[10:6], u[11:7]}`` (10 bits). The bin's count sits in word ``bin[9:2]`` of the field's histogram
memory, in bits ``12 l + 11 : 12 l`` with ``l = bin[1:0]``. Counts are unsigned and saturate at 4,095. Only
confident vectors of index below 2,040 are counted.

Each update reads the whole word, adds one to the lane and writes the whole word back three cycles later. Reads
fall on even cycles and writes on odd cycles, so the read of vector ``i + 1`` comes before the write of vector
``i``. When both fall in the same word, the pending word replaces the read data.

After the field's last write the unit reads words 0 to 255 in order and keeps the first largest count (a later
bin replaces the kept one only with a strictly larger count). The peak model has ``a = b = 0`` and

.. math::

   t_x = 2048\,s_u + 1024, \qquad t_y = 1024\,s_v + 512

where ``s_u`` and ``s_v`` are ``u[11:7]`` and ``v[10:6]`` of the peak bin taken as signed 5-bit numbers, which
places the model at the centre of the bin. If the largest count is zero, the peak model is the zero model. The
memory is then cleared by 256 more writes of zero, right after its search, while it is idle.

Hypothesis generator (``gme_hypothesis``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The generator starts when the field's peak is known. It writes models to words 0 to 126 of the hypothesis
memory in order. Slot 127 holds the previous field's refined model, which the verify array takes from the
sequencer when it reaches the last pass.

* Slot 0 is the peak model.
* Each of slots 1 to 126 draws pairs of candidates. If ``C < 2`` the slot takes a copy of the peak model
  without drawing and the field's *few candidates* status bit is set.
* A draw steps the generator LFSR and takes ``index = (LFSR[6:0] * C) >> 7``. A pair is two draws, first ``i``
  then ``j``.
* With ``dx = x_j - x_i`` and ``dy = y_j - y_i``, a pair with ``dx^2 + dy^2 < 16`` (which includes ``i = j``)
  is rejected. After 16 rejected pairs the slot takes a copy of the peak model and the field's *redraw limit*
  status bit is set.

A pair is solved as follows, with ``du = u_j - u_i``, ``dv = v_j - v_i`` and ``D = dx^2 + dy^2``:

.. math::

   a = \mathrm{sat16}(\mathrm{div}(4096\,(du\,dx + dv\,dy), D)), \qquad
   b = \mathrm{sat16}(\mathrm{div}(4096\,(dv\,dx - du\,dy), D))

   t_x = \mathrm{sat16}(\lfloor (4096\,u_i - a\,x_i + b\,y_i) / 256 \rfloor), \qquad
   t_y = \mathrm{sat16}(\lfloor (4096\,v_i - b\,x_i - a\,y_i) / 256 \rfloor)

using the saturated ``a`` and ``b``. A pair takes at most 100 cycles, rejected draws included.

Verify array (``gme_verify``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pass ``p`` scores slots ``pH`` to ``pH + H - 1``; slots above 127 are empty and never scored. A pass reads
addresses 0 to 509 of the field's four banks, one address per cycle, so lane ``k`` of address ``A`` holds block
``x = 4 (A mod 15) + k``, ``y = A div 15``. Each model's prediction is stepped along the raster by adding its
per-column and per-row steps, with no multiplier, and must equal the prediction formula exactly. Each cycle adds
the four inlier bits of each model to its count.

At the end of a pass the counts go to holding registers and the next pass starts in the following cycle. Each
count is written zero-extended to word ``128 + slot`` of the hypothesis memory. The best model is the one with
the largest count; among equal counts the lowest slot wins. The verify array keeps the best model and its count
for the refit.

The models of the next pass are read from the hypothesis memory during the current pass. A pass waits only if
its models are not yet written, or, for the last pass, if the previous field's refit has not finished.

Refit (``gme_refit``)
~~~~~~~~~~~~~~~~~~~~~

The refit starts from the best model. Each of three passes reads the field's 2,040 blocks in raster order, one a
cycle, and accumulates over the inliers of the current model:

.. math::

   n,\ S_x = \sum x,\ S_y = \sum y,\ S_u = \sum u,\ S_v = \sum v,\
   S_q = \sum (x^2 + y^2),\ S_p = \sum (x u + y v),\ S_r = \sum (x v - y u)

and then solves. With ``det = n S_q - S_x^2 - S_y^2``:

* If ``n < 2`` or ``det = 0``, the pass keeps its input model and the field's *refit kept model* status bit is
  set.
* Otherwise

.. math::

   a = \mathrm{sat16}(\mathrm{div}(4096\,(n S_p - S_x S_u - S_y S_v), det)), \qquad
   b = \mathrm{sat16}(\mathrm{div}(4096\,(n S_r - S_x S_v + S_y S_u), det))

   t_x = \mathrm{sat16}(\mathrm{div}(4096\,S_u - a S_x + b S_y, 256\,n)), \qquad
   t_y = \mathrm{sat16}(\mathrm{div}(4096\,S_v - b S_x - a S_y, 256\,n))

The offsets use the saturated ``a`` and ``b``, as in the generator. The sums need up to 48 bits and the
products in the solve up to 64 bits. A solve takes at most 400 cycles. The
field's count is the ``n`` of the third pass. The refit holds its result until the seed unit takes it, and the
sequencer keeps it as the previous field's model for slot 127 of the next field.

Seed output (``gme_seed``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The seed unit copies the model, count and status, and sends three header words and then 2,040 seeds in raster
order, one per cycle while ``seed_ready`` is high.

====== ==============================================
word   contents
====== ==============================================
0      ``{ty, tx}``
1      ``{b, a}``
2      ``{status[15:0], count[15:0]}``
seed   ``{end_of_field, 8'hFF, v[10:0], u[11:0]}``
====== ==============================================

A seed is the model's prediction ``(û, v̂)`` for its block, clamped to -2,048 .. 2,047 and -1,024 .. 1,023.
``end_of_field`` is set on the seed of block 2,039 only.

======= ==================== =============================================================
bit     status               set when
======= ==================== =============================================================
0       short field          the field ended before 2,040 vectors
1       long field           the field had more than 2,040 vectors
2       few candidates       ``C < 2``
3       redraw limit         some slot took the peak model after 16 rejected pairs
4       refit kept model     some refit pass had ``n < 2`` or ``det = 0``
15:5    zero
======= ==================== =============================================================

Sequencer (``gme_sequencer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer owns the field parity, each field's thresholds, candidate count and status, and starts each stage
under the rules of Field acceptance. The search starts in the cycle after a field closes, the generator in the
cycle after the peak is known and the verify array one cycle after the generator. A refit starts once the verify
array is done and the previous refit's result has been taken.

A refit's result is taken when the seed unit is idle, which it is once the last seed of its stream is in its
output register. In that cycle the result is loaded into the seed unit and published to the fabric, and the field
number, which counts these hand-offs from 0 after a core reset, goes with it. The sequencer also holds the
previous field's refined model for slot 127, which is the zero model after a core reset.

Memories
--------

All macros are single-port kit macros with BIST ports, each behind the wrapper ``gme_sram_1p``. The wrapper
registers the functional request at the macro's pin edge, holds the read-data register there and contains the
macro's BIST collar. A request presented in cycle ``t`` reaches the macro at the end of cycle ``t + 1``, and its
read data is valid at the wrapper output in cycle ``t + 3``. ``A_DLY`` is tied to 1, and ``A_BM`` and
``A_BIST_BM`` are tied to all ones.

==================== ============ ===== ========================================================
role                 macro        count contents
==================== ============ ===== ========================================================
field banks          512 x 32     8     field ``f`` bank ``k``, word ``15 y + x div 4``
histogram            256 x 48     2     four 12-bit counts a word
candidate store      256 x 32     2     128 candidates of two words
hypotheses, scores   256 x 64     1     models in words 0 to 126, scores in words 128 to 255
==================== ============ ===== ========================================================

BIST order
~~~~~~~~~~

The BIST results and the TAP's status register use this order of macros: field 0 banks 0 to 3 (0 to 3), field 1
banks 0 to 3 (4 to 7), histogram 0 and 1 (8, 9), candidate 0 and 1 (10, 11), hypothesis memory (12).

Memory BIST
-----------

The controller ``gme_mbist`` runs March C- on all 13 macros at once, one operation per cycle over addresses 0 to
511. The 256-word macros take no access at addresses 256 and up, which keeps the march order valid for them.

======= =========== ==================
element order       operations
======= =========== ==================
M0      up          write 0
M1      up          read 0, write 1
M2      up          read 1, write 0
M3      down        read 0, write 1
M4      down        read 1, write 0
M5      up          read 0
======= =========== ==================

"0" and "1" are all-zero and all-one words. Each collar compares its read data with the expected word and keeps
a sticky fail flag and the address of its first failing read. Both ports of every macro are idle in the cycle
before and the cycle after ``A_BIST_EN`` changes, as the macro datasheet requires. The run takes 5,127 cycles from the rise of the run bit: 5,120 operations, five idle
cycles around the changes of ``A_BIST_EN`` and two for the run bit's synchronizer.

The BIST control register selects the port. With the BIST port, ``A_BIST_EN`` is high and the collar drives the
``A_BIST_*`` pins. With the functional port, ``A_BIST_EN`` stays low and the collar drives the wrapper's own
functional pin-edge registers, so the path from those registers to the macro's functional pins is tested too.

A run starts on a rising edge of the synchronized run bit and ends with *done*. The results stay until the next
start or core reset. While a run is active or after it, ``vec_ready`` is low, also in the middle of a field, and whatever a refit or seed
stream in flight sends is meaningless. Clear the run bit first and then reset the core before functional use,
because a core reset with the run bit still set starts a new run.

Clocks and resets
-----------------

================ ========= ===================================================================
clock            period    domain
================ ========= ===================================================================
``core_clk``     8.47 ns   everything but the AHB slave and the TAP
``hclk``         10.0 ns   AHB slave and its side of the crossings
``tck``          50.0 ns   TAP
``test_clk``     40.0 ns   replaces ``core_clk`` and ``hclk`` in scan shift and capture
================ ========= ===================================================================

The three functional clocks are asynchronous to each other.

Crossings
~~~~~~~~~

======================================= ==============================================================
crossing                                 scheme
======================================= ==============================================================
thresholds, fabric to core               four-phase request and acknowledge, each synchronized in two
                                         stages; the fabric starts a new transfer as soon as the last
                                         one has completed, and holds the data stable while the request
                                         is high
model, count, status, field number,      four-phase request and acknowledge; the core holds the data
core to fabric                           stable while the request is high and always sends the newest
BIST run bit and port select, TAP to     run bit synchronized in two stages; the port select is held
core                                     stable while the run bit is high
BIST done, core to TAP                   synchronized in two stages; results held stable after done
test-mode bit, TAP to every domain       static, changed only while the scanned domains are in reset or
                                         stopped
core reset                               asserted asynchronously, released through two stages
======================================= ==============================================================

Resets
~~~~~~

=============== ========== ================================================================================
reset           minimum    effect
=============== ========== ================================================================================
``core_rst_n``  3 cycles   Asynchronous assertion clears every core control register. ``vec_ready`` and
                of core    ``seed_valid`` go low at once. Fields in flight are lost, and a seed stream
                clock      stops where it was. After release the core clears both histogram memories in
                           parallel and raises ``vec_ready`` 259 cycles after the release. The fabric keeps its
                           registers and its last model. A threshold transfer in flight completes after the
                           release. A model transfer in flight is received only if the fabric had already
                           seen its request; the model sender's data registers have no reset, so the fabric
                           never receives a torn model.
``hresetn``     1 cycle    Acts directly on the AHB slave, as AMBA releases it synchronously to ``hclk``.
                of hclk    The thresholds return to their reset values, which the core copy takes within 40
                           core cycles of the release, and the model registers are cleared. The core keeps running its
                           fields. A transfer in the first cycle after release is taken.
``trst_n``      1 cycle    Acts directly on the TAP controller, which enters Test-Logic-Reset. The
                of tck     instruction becomes IDCODE and the test-mode and BIST control registers clear at
                           once, which ends a BIST run. The core keeps its BIST results.
=============== ========== ================================================================================

While ``core_rst_n`` is low, ``vec_ready`` and ``seed_valid`` are low. While ``hresetn`` is low, ``hreadyout`` is
high, ``hresp`` is OKAY and ``hrdata`` is zero. ``trst_n`` must be released within its input budget after a
rising edge of ``tck`` (Roanoke-GME integration notes, section Resets).

Test
----

Modes
~~~~~

========== ====================================================================================
mode       condition
========== ====================================================================================
``func``   all three functional clocks run; test mode off
``shift``  the TAP's test-mode bit selects ``test_clk`` on the core and fabric clock muxes;
           clock gates are forced on; every macro is held idle (``A_MEN`` and ``A_BIST_MEN``
           low); ``scan_en`` is free, so shift and capture are both timed at ``test_clk``
``mbist``  the core runs at 8.47 ns with the BIST controller driving all 13 macros
========== ====================================================================================

``tck`` runs in every mode. In scan mode the core reset follows ``core_rst_n`` directly, so the reset
synchronizer's stages can be scanned like any other flip-flop.

Scan
~~~~

All flip-flops of the core and fabric domains are on 16 chains from ``scan_in[n]`` to ``scan_out[n]``, with
lengths that differ by one at most, ordered from placement. A lockup latch (``sg13g2_dllrq_1``) sits wherever a
chain passes from one clock tree to another. No chain ends on the first stage of a synchronizer. The TAP
controller, its instruction register and the test-mode register are not scanned, because they must keep the
test mode through shift.

TAP
~~~

The TAP controller follows the IEEE 1149.1 state machine with a 4-bit instruction register and has no
boundary-scan register. TDO changes on the falling edge of ``tck``.

============ ====== ====== ===================================================================
instruction  code   length data register
============ ====== ====== ===================================================================
IDCODE       0001   32     0x20C4E001 (version 2; release 1.1 read 0x10C4E001)
BIST_CONTROL 0010   2      bit 0 run, bit 1 port select (0 BIST port, 1 functional port)
BIST_STATUS  0011   131    bit 0 done, bits 13:1 fail flags, then 13 first failing addresses of
                           9 bits (macro 0 in bits 22:14, macro 12 in bits 130:122)
TEST_MODE    0100   1      bit 0 scan mode
BYPASS       1111   1
============ ====== ====== ===================================================================

Every other code selects BYPASS. The instruction register captures 0001 and takes the shifted instruction on the
falling edge of ``tck`` in Update-IR. BIST_CONTROL and TEST_MODE capture their current value in Capture-DR and
take the shifted value on the falling edge of ``tck`` in Update-DR, so the update has happened when ``tck`` is
stopped at 0 after that edge. Test-Logic-Reset sets the instruction to IDCODE and clears BIST_CONTROL and
TEST_MODE on the falling edge of ``tck`` in that state, and ``trst_n`` does so at once.

Floorplan
---------

The field 0 banks stand along the north edge (R0) and the field 1 banks along the south edge (MX), bank ``k`` of
field 0 above bank ``k`` of field 1, with every pin edge facing the central channel. The histogram and candidate
macros form one stack west of the centre, and the hypothesis memory stands under the field 0 collar band. The
verify array and the field muxes sit in the corridor between the stack and the hypothesis memory. Channels between
macro backs are 30 um and carry a hard placement blockage. The two channels between facing pin edges in the stack
are 100 um wide and open to placement, so that the collars and read registers of both macros fit there. A row
whose NWell half faces a macro edge from less than 2.42 um away carries no cells over the macro's width and 3 um
beyond each end, so that the PWell between the macro's own NWell and the row's keeps the 1.8 um that rule NW.b1
asks; on this floorplan that is the first row above candidate 1.

The west edge carries the vector and seed ports, the north edge the AHB-Lite ports and the south edge the TAP
and scan ports, each group on the edge west of the bank rows. Signals use Metal1 to Metal5. The grid uses Metal1
rails, Metal5 straps across the macros' Metal4 supply pins and TopMetal1 straps, with six TopMetal1 taps per rail,
three on the north edge and three on the south edge. TopMetal2 is left to the chip.

RTL freeze
----------

The RTL was frozen at commit 00f7a25 with ``HYPOTHESES_PER_PASS`` = 3, and the outline below was fixed from the
placed cell area of that RTL. Since then an RTL change needs a reason from a report, a review or a failing test,
and changes the figures of the runs that follow it. ``rtl/`` has changed after the freeze for three reasons.

The first is a slack report. At commit e78de61 the ingest was changed to register its confident flag beside the
vector, comparing the incoming confidence against the threshold that the field will hold, instead of comparing the
registered vector afterwards. In the sign-off slack report of the routed ECO database (runs/eco.rst), the worst
setup path, -1.019 ns at the slow corner, ran from ``u_ingest.vector_q`` through that comparison and a gate
driving 373 fF across the die to the field banks' write registers. The flag's value in every cycle is unchanged;
the bench runs, coverage and mutant figures are the same after it.

The second is release 1.2's ERROR response of the AHB slave with its revision-2 identifiers (see Release 1.2).
For release 2.1 it is folded into ``rtl/``, and at commit 1f82155 it is the patch ``eco/rtl.patch``. The third is
release 2.1's TAP, which updates its instruction register, BIST_CONTROL and TEST_MODE on the falling edge of
``tck`` (see TAP).

Release 1.2
-----------

Release 1.2 is a functional ECO on the routed database of release 1.1. Its changes are patches in ``eco/``. At
commit 1f82155, ``make eco-source`` applies them to a copy under ``build/eco/src``, and ``make`` still rebuilds
release 1.1 from the frozen RTL, bench, model and flow scripts, which the ECO leaves as they are. The patches
change two things:

* The AHB slave answers a transfer to an unmapped word, and a write to a read-only register, with the two-cycle
  ERROR response (see "Roanoke-GME interface", section "AHB-Lite registers"). Release 1.1 tied ``hreadyout`` high and
  ``hresp`` to OKAY, and ignored such transfers without a response.
* The ID register reads 0x474D4502 (release 1.1: 0x474D4501), and the version field of IDCODE is 2, so IDCODE
  reads 0x20C4E001 (release 1.1: 0x10C4E001).

The patch changes the next state of four registers (``hrdata`` bits 1:0 and bits 29:28 of the TAP's data
register) and adds two fabric-clock registers. ``error_first_q`` marks the first ERROR cycle and drives
``hreadyout`` through an inverter, and the register ``hresp`` is set in both ERROR cycles and drives its port
directly. Each output then launches from one register, so its clock-to-output arc in the timing views holds for
the earliest and the latest change alike. An OR of a first-cycle and a second-cycle register, tried first, gave
``hresp`` two starts 341 to 374 ps apart at the slow corner, which one Liberty arc cannot hold. The ECO copies the fan-in cones of exactly these from the resynthesized
patched RTL into the database (``flow/eco/changes.txt``), and sign-off's equivalence check against that netlist
shows that no other register changed.

Compact derivative (release 2.0)
--------------------------------

Release 2.0 carries release 1.2's function into a smaller outline for a chip that needs a lower die cost. Its RTL
is release 1.2's patched copy, which ``make eco-source`` writes at commit 1f82155, synthesized with the frozen
synthesis script, and its bench, model and test cases are release 1.2's. Release 2.1 is the same derivative built
from ``rtl/`` and ``model/`` as they stand. ``make source`` copies them, the bench and the test cases into
``build/source`` and applies ``eco/bench.patch`` to the bench there, and synthesis, the bench, the sign-off and the
own checks read that copy. Every target of this specification stands as for release 1.1 except the outline. The
derivative has its own floorplan script (``flow/compact/floorplan.tcl``) and runs release 1.1's other stage
scripts on its own build folder, ``build/compact``. Its sign-off configuration is ``signoff/gme_compact.toml``.

**Outline.** Release 1.1's stitched placement held 717,844 um\ :sup:`2` of cells and 971,617 um\ :sup:`2` of
macros. At 70% the core needs 2,413,516 um\ :sup:`2`, which at 1.4:1 gives 347 rows of 3.78 um and 3,830 sites of
0.48 um, a core of 1,838.40 x 1,311.66 um. With release 1.1's die margins (1.92 um east and west, 3.78 um north and
south) the die is 1,842.24 x 1,319.22 um, 2,430,319 um\ :sup:`2` with an aspect of 1.3965, inside the limits of
2,440,000 um\ :sup:`2` and 1.38 to 1.42. Release 1.2's netlist is 215 cells larger than release 1.1's (46,120
against 45,905 after synthesis), which the remaining 9,681 um\ :sup:`2` of die covers.

**Arrangement.** The arrangement of release 1.1 is kept and shrunk. Both bank rows stay flush with the east edge,
the memory stack keeps its 100 um pin channels and its 30 um back channel, and the hypothesis memory stays under
the field 0 collar band, flush east, with its pins facing south.

========================================================== ==================== ===================
Figure                                                     Release 1.1          Release 2.0
========================================================== ==================== ===================
Core                                                       2,056.80 x 1,466.64  1,838.40 x 1,311.66
Channels between banks                                     30 um                10 um
Free height between the collar bands for the 705 um stack  1,004 um             849 um
North edge west of the bank rows                           300 um               142 um
Verify corridor (stack east edge to hypothesis memory)     757 to 1,274 um      741 to 1,056 um
========================================================== ==================== ===================

**Bank channels.** At 30 um channels the bank rows would leave 82 um of the north edge. The 88 AHB-Lite pins need
a 0.96 um pitch on Metal2, 10 um at the bank corner and 1 um clear of each TopMetal1 strap column, and the strap
columns (12 um of every 37.8 um) take a third of the edge, so 82 um holds about 55 pins. The channels between banks
are therefore 10 um. They carry a hard blockage and no rows, and no signal crosses them below Metal5, so their width
serves no cell or wire. At 10 um the bank rows start 142 um from the west core edge, and the north edge west of the
strap column at the corner holds 97 pin slots for the 88 pins. Two vertical pin layers would also have fitted, but
Metal4 pins at the edge would cross the Metal5 straps' via rows and give the router a second crowded layer at the
pin group.

**Verify corridor.** The verify array (about 12,800 cells, about 200,000 um\ :sup:`2`) needed 44% of the
corridor's rows in release 1.1 (227,257 um\ :sup:`2` of cells in 517,353 um\ :sup:`2`, stitched placement). The
compact corridor is 315 um wide and 849 um tall, so the array at a density of 0.6 would need about 125% of it. It
extends east under the hypothesis memory, between the field 1 collar band and the hypothesis memory's pin edge
(about 784 x 700 um), where the refit and the hypothesis generator share the rows. No placement region is set: the
placer spreads the array over both, since its read buses come from the bank rows along their whole length.

**Behind the hypothesis memory.** The 30 um between the hypothesis memory's back and the field 0 collar band
has no rows. With rows there, the placer filled it with logic tied to the verify array under the memory, and the
nets between the two overflowed where they crossed the memory. The space carries the buses of field 0 banks 2 and
3 west to the corridor.

**Placement density.** With a site of padding on each side of every cell, the movable cells take 0.68 of the free
rows on this outline, so release 1.1's target density of 0.60 cannot be met. The derivative places at 0.72.

**Clock mux select.** The select of both clock multiplexers is the static scan-mode bit from the TAP in the
south-west corner, and on this outline it runs about 880 um to the core multiplexer. Left to the repair, it had a
strength-1 driver and a 1.36 ns slew, which set the multiplexer output's latest slew, so the earliest and latest
core clock arrivals differed by 6 ps and the Liberty views' single clock-to-output arcs could not match flat timing.
A stage of the derivative's flow puts a strength-8 buffer at each multiplexer's select pin.

**Floorplan trial criterion.** The floorplan is judged at global route, on the stitched placement and the global
routes of the trial, before any detailed routing. It passes when all of these hold:

* Global route ends with no overflow on any layer, at the global-route stage's layer adjustments.
* Setup at global route (slow corner, ``func``, global-route parasitics) is no worse than -2.38 ns, which is
  release 1.1's -2.08 ns at the same stage less 0.3 ns, and after the clock-tree stage's repair no worse than
  -0.10 ns (release 1.1: +0.03 ns).
* Cell density at the stitched placement is at most 60% of the rows in the verify corridor and at most 60% under
  the hypothesis memory (release 1.1: 43.9% and 34.7%).

Main sizes and margins
----------------------

**Outline.** The outline was fixed at RTL freeze from the placed cell area. The stitched placement on the trial
outline held 717,844 um\ :sup:`2` of cells after scan replacement, repair buffers and ties, and the macros take
971,617 um\ :sup:`2`. At 56% the core needs 3,016,893 um\ :sup:`2`, which at 1.4:1 gives 388 rows of 3.78 um and
4,285 sites of 0.48 um, a core of 2,056.80 x 1,466.64 um. The placed design on this outline measured 55.9%
utilization (715,612 um\ :sup:`2` of cells).

**Die margin.** The Metal2 edge pins reach 0.72 um into the die, Metal2 needs 0.21 um of spacing, and the via
stacks of the outermost rail reach 0.63 um beyond it, so the core must stand at least 1.56 um in from the die. The
rows start on a multiple of the row height, so the margin is one row (3.78 um) on the north and south edges, and
1.92 um, the next multiple of the site, on the east and west edges. The die is 2,060.64 x 1,474.20 um
(3.038 mm\ :sup:`2`). The north and south pins are also kept 1 um clear of every TopMetal1 strap column, because
the strap's via stacks to each rail block Metal2 to Metal5 over its 10 um width. The macros are placed on the
offset that ``place_macro`` chooses for their Metal2 pins, rounded away from the core edges, so a bank row stands
0.06 um from the east core edge and its channels are 30.24 um.

**Memory stack.** Two 256 x 48 and two 256 x 32 macros of 118.78 um, two 100 um pin channels and one 30 um back
channel make a stack of 705 um. Between the collar bands of the two bank rows, 1,466.64 - 2 x 191.34 - 2 x 40 =
1,004 um are free, which leaves about 149 um above and below the stack. A pin channel of 100 um holds 238 tracks on
Metal3 and 214 on Metal5 for the 338 switching wires of a histogram pair, and 59,600 um\ :sup:`2` for the
collars. A 30 um channel would hold about 135 tracks.

**Latency.** At H = 3 the budget above gives 29,850 cycles, 6.7% under the 32,000-cycle bound, so a bubble
between passes is not affordable. The bench measured 29,204.

**Ports.** The west ports have 8.47 - 3.4 - 0.254 = 4.82 ns inside the block at the slow corner, the north ports
10.0 - 5.5 - 0.3 = 4.2 ns. ``vec_ready``, ``seed_valid``, ``seed_data`` and ``hrdata`` leave registers
directly. TDO changes on the falling edge of ``tck``, so it has 25 - 22.5 - 1.5 = 1.0 ns from that edge to its
pin, which is why ``tdo`` and ``tdo_en`` stand beside their pins and take the root of the ``tck`` tree.

**Memory timing.** A 512-word macro's clock-to-output is 6.45 ns at the slow corner, which leaves 8.47 - 6.45 -
0.254 = 1.77 ns for the wire to the read register and its setup, so read data is registered at the macro's pin edge
and nothing else is placed in that path. The inputs need 0.9 to 1.07 ns of hold against 0.34 ns of clock-to-output
from the pin-edge registers, so each macro's clock is taken about 0.6 ns ahead of its registers.

**Hold buffers.** They are limited to 10% of the cell area. Hold cells on every macro input without the early
macro clock would take about 6% alone, before shift and capture repair.
