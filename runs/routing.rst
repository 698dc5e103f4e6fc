Routing and the routed ECO (run 13)
===================================

Run 13 is the first routed run. It starts from the frozen RTL, is placed on 6
threads and routed on 12 (``make gds``), with signal routing on M2 to M7 and
the clock on M4 to M7. Global routing had no overflow. Detailed routing took
79 minutes and 40 GB at its peak and ended clean::

    [INFO DRT-0199]   Number of violations = 39775.     (first pass)
    [INFO DRT-0199]   Number of violations = 5157.
    [INFO DRT-0199]   Number of violations = 95.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 14:00:33, elapsed time = 01:19:09, memory = 34696.08 (MB), peak = 40366.00 (MB)

The wires total 872,093 um with 1,194,189 vias. Extracted at both corners, the
routed database missed setup by 39.2 ps on 42 endpoints (TNS -770.9 ps) and
hold by 32.6 ps. The setup misses are ``upd_last`` copies to the lane records
and the output unit's word select::

    controller lanes           -39.2  g_lane[39].u_lane.record[14]_reg/D <- u_ctrl.g_copy[4].last_r_reg/QN

The routed ECO (``make eco``) was meant to mend these on the routed database.
It reached the repairs, then failed three times:

========  ===============================================  =====================================
Attempt   Failure                                          Change that followed
========  ===============================================  =====================================
1         RSZ-0074 in setup repair, buffering needs        setup mended by sizing and threshold
          global routes that a routed database lacks       swaps only (WNS -39.2 to +2.0 ps)
2         DPL-0033, upsized cells overlapped locked        neighbours left free to move
          neighbours
3         detailed routing of 209 changed nets reported    none yet
          1,579,993 markers and was killed at 47 GB
========  ===============================================  =====================================

The hold repair itself worked in every attempt (44 endpoints, 50 buffers).
The likely cause of the third failure is that the ECO extracts parasitics in
its own session, and extraction drops the router's patches on every net, so
the router found the whole design broken. The next attempt writes the SPEF in
a session of its own and reads it in the ECO. Until then the GDS is streamed
from the routed database without the ECO, and ``make eco`` stays out of the
chain.

Fill placed 818,055 filler cells of all three threshold flavours (one flavour
alone stopped with DPL-0050). The GDS is streamed by ``scripts/stream_gds.py``
from the DEF and the platform's cell layouts. The SRAM macros have no layout
and stay black boxes.
