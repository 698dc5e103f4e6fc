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

Run 14
------

Run 14 routed clean in 64 minutes on 12 threads, with a peak of 44.0 GB
(0 markers after the fourth iteration, 908,312 um of wire, 1,261,177 vias).
With the routed wires extracted, setup missed by far more than global routing
had estimated (-18.3 ps)::

    slow  setup worst slack  -101.3 ps, TNS  -1979.4 ps
    fast  hold  worst slack    -7.4 ps, TNS    -14.7 ps
    setup failing endpoints 44

The worst paths run from the controller's record row registers to the record
macros' write data (``u_ctrl.rec_row[5]_reg`` to
``u_rec.g_ram[1].u_ram.u_macro/wd_in[78]``) through four ``HB4xp67`` delay
cells that hold repair placed for the macro's 50 ps hold time. Each drives a
long wire with 110 to 190 ps of slew, so together they take 530 ps, where
the placement estimate had left 50 ps of setup slack.

The routed ECO now extracts in a session of its own, repairs slew, setup (by
sizing and threshold swaps) and hold, legalizes with every unchanged cell
locked, and routes the changed nets again. Its repairs gave +5.1 ps of setup
and +5.0 ps of hold on the extraction's estimate for 200 changed nets. Its
first detailed routing stopped after 43 minutes at 44.7 GB::

    [ERROR DRT-1231] Pin g_lane\[58\].u_lane.post_reg\[0\]_reg/D does not have access point

on a pin whose net the ECO had not touched, beside a resized cell. The ECO
therefore also routes again the nets of every cell within 1 um of a changed
one. Note that the router reads the whole die in every pass, so an ECO of a
few hundred nets needs about the time and memory of a full routing run
(16 minutes and 39 GB for its first pass).

Run 14's second attempt, with those neighbours' nets routed again, stopped
on the same pin. Run 15 routed clean in 69 minutes on 12 threads at a peak
of 43.5 GB. Extracted, it missed setup by 86.0 ps at SS (47 endpoints) and
hold by 18.5 ps at FF (134 endpoints), with 16 slew misses (``scan_en``
released). The routed ECO, which now tries threshold swaps before sizing and
puts its delay cells on the short branch, mended every class on its estimate:

    slow  setup worst slack     5.7 ps, TNS      0.0 ps
    fast  hold  worst slack     5.0 ps, TNS      0.0 ps
    slew violations 0

with 10 threshold swaps, 12 buffers and 254 delay cells. Those 267 changed
cells and their neighbours within 1 um asked for 5,211 nets to be routed
again, and the router stopped in its first pass, after 7 minutes::

    [ERROR DRT-1231] Pin g_lane\[24\].u_lane.q_line\[23\]_reg/SE does not have access point

on a neighbour's scan enable pin. With threshold swaps alone the router
stopped twice more on the same pin: once because the swap had also traded
the delay cell ``hold22880`` for a ``BUFx4`` of another width (89 nets to
route), and once because the resizer, with the global router tracking its
changes, had dropped the wires of 36 nets on the swapped cells. Five attempts
on two layouts have now stopped so. The ECO therefore keeps to threshold swaps, which change no pin
shape, so no net loses its wires and the router is not run
(``flow/ldpc_dec/eco_route.tcl`` checks that every signal net still has its
wires). The swaps are chosen through the resizer with the delay cells held
and written out, then made on the routed database in a session without the
global router (``flow/ldpc_dec/eco_route.tcl``). On run 15, 19 swaps took
setup from -86.0 to +5.7 ps at SS, which sign-off confirmed; the hold and
slew misses, which need new cells, stay open.

The cause of DRT-1231 is not known. In all three attempts the pin lay on a
net that the ECO dropped for being near a changed cell or on one, and its
flop stood untouched. What to try next: route with the neighbours' nets
kept, give the router ``-min_access_points`` or a pin-access pass limited to
the changed cells, or destroy every wire and route again from the guides
(about 70 minutes here).
