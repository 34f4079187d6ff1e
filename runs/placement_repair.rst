Trial placement and timing repair
=================================

The first placement of the whole design (``make place``) ended with setup WNS of -0.706 ns at the slow corner in
``func``. The repair log showed one path strung with 60 rebuffer cells:

.. code-block:: text

   [INFO RSZ-0040] Inserted 60 buffers.
   [WARNING RSZ-0062] Unable to repair all setup violations.

The buffers came from a rebuffering move on a high-fanout net that made the path longer than before. The place
stage now removes the buffers of that first repair and repairs again, which left the worst path at -0.137 ns,
from ``u_hypothesis.solve_step_q[0]`` to ``u_hypothesis.product_q[21]``, then ``u_verify`` lane compares at
-0.081 ns. This is inside the trial bound of -0.42 ns (5% of the period), so no RTL change was needed.

A second fault showed in ``shift``: with ``scan_en`` held at 0 in ``func``, the net to its 4,770 loads was left
unbuffered, and shift missed setup by 75 ns. The stitch stage now repairs under the shift constraints as well.

===================== ========== ========== ============ ========== ==========
run                   mode       setup WNS  setup TNS    overflow   cell area
===================== ========== ========== ============ ========== ==========
first place           func       -0.706 ns  n/a          n/a        n/a
place, repair again   func       -0.137 ns  -0.71 ns     0          648,120 um2
place, repair again   shift      +0.163 ns  0            0          648,120 um2
===================== ========== ========== ============ ========== ==========

Hold is not judged before the clock tree.
