First synthesis and the hypotheses per pass
===========================================

The first synthesis of the whole design, at ``HYPOTHESES_PER_PASS`` = 4, gave 46,835 cells with ``flow/synth.tcl``
(the RTL of commit 00f7a25 with H = 4). The plan expected about 31,000. Unit synthesis showed where the cells go:

=========================== ========= =========
unit                         H = 4     H = 3
=========================== ========= =========
verify array                 16,310    12,814
refit with its divider       8,828     8,828
hypothesis generator         5,218     5,218
memories, wrappers, collars  about     about
                             3,500     3,500
=========================== ========= =========

These are unit runs with yosys and ABC at 8.47 ns on the slow library, buffers included, so they are estimates.
The verify array grows by about 3,500 cells for each model scored per pass, because every model has its own four
lanes of prediction, residual and count.

H = 3 is the accepted value nearest 31,000. It gives 42,973 cells in the whole synthesis (``make synth``, about
9,000 of them ABC buffers that the floorplan stage removes), still 39% above the plan's estimate and well inside
the locked ceiling of 62,000. The cost is latency: the bench measures 29,204 cycles from a field's last vector to
its header at H = 3 (``workload`` run, bound 32,000), against 23,648 at H = 4.

The design was not padded or cut to reach the estimate. The remaining gap comes from the refit's 949 flip-flops
and sequential solve, and from the resettable flip-flops of this library (about 49 um2 each), which dominate the
verify array's area.
