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

Run 17: hold and slew by threshold swaps
----------------------------------------

The routed ECO still adds no cell. From run 17 on it also mends hold and slew
by threshold swaps, which keep every pin shape (``flow/ldpc_dec/eco_swaps.tcl``):

- each path that misses hold at FF (aiming at 3 ps of slack) gets the cell
  nearest its endpoint slowed by one flavour (SLVT to LVT, LVT to RVT),
  where 40 ps of setup slack stand at the cell's outputs; passes repeat
  until no failing path has such a cell. The clock tree is never touched.
  RVT is read by every stage for this and kept in every repair's dont_use
  list;
- each net over the slew or capacitance limit (``scan_en`` released) gets a
  faster driver, RVT to LVT or LVT to SLVT.

Tried on run 15's routed database first (the ECO session's estimate, which
read run 15's hold within 1 ps of sign-off): 357 cells slowed (HB delay
cells, buffers, scan flops and gates, all to RVT), hold at FF from -18.5 ps
on 134 endpoints to -1.5 ps on one (``scan_in[3]`` to the first flop of its
chain, whose input buffer had no slower flavour left), the 16 slew misses
to none with one driver (``fanout20556``, BUFx2 to SLVT), setup at SS from
+5.7 to +1.6 ps, in 3 min 50 s and 4.8 GB.

Run 17 (commit 876fa7e, ``make route`` from a clean checkout, then ``make
signoff`` in the same checkout) routed clean in 64 minutes on 12 threads at a
peak of 43.8 GB (178 markers after the third iteration, none after the
fourth); ``make route`` took 1 h 39 min and 44.9 GB in all. Extracted:

=====================  =================  ==================
Figure                 routed             after the ECO
=====================  =================  ==================
Setup SS               -24.6 ps, 26 ends  +5.5 ps
Hold FF                +3.5 ps            +3.5 ps
Slew (SS)              13 pins            9 pins
=====================  =================  ==================

Hold met after routing without a swap: the 20 ps of extra margin on the
macros' data pins at global route held. 13 threshold swaps to SLVT mended
setup, and 3 faster drivers took 4 slew pins off. The 9 left have drivers
already in SLVT, on long routed wires: ``_068078_``, from an ``AND2x4`` at
(261, 120) um to eight ``AOI22`` gates of the forward shifter at (139, 117)
um, 36.9 fF of wire with 117.7 ps at the driver and 437 ps at the far pins;
and ``net14077``, a ``BUFx6f`` at (61, 199) um driving a ``BUFx12f`` at
(154, 103) um through 38.6 fF of wire. Their mending needs a repeater or a
larger driver, that is new cells or a new footprint, which the routed ECO
cannot place until its routing survives DRT-1231.

The sign-off command's notes on closing (section "asap7, at 20,000 cells and
more", as corrected after version 1.2) describe the same stop: an ECO's
detailed routing on a routed block stopped ten minutes in with DRT-1231 on
nets that had not been touched, and ran clean in 15 minutes once those nets'
wires were destroyed too. That is the next thing to try here, with the
failing pin's net added to the nets to route again on each stop.

Run 18: slew closed before routing
----------------------------------

Run 17's nine slew misses were there before routing. Its global-route
database, routed again globally and estimated (a probe, not a stage), had 24
pins over the limit, the worst the same eight ``AOI22`` inputs at 385 ps:
the design repair at global route runs before the setup and hold repairs,
whose new cells and incremental routes then lengthened those nets, and the
stage never measured slew on its final routes. Commit 2285716 repairs the
design once more on the final routes (30% of slew and 10% of capacitance in
hand), repairs hold again behind the new buffers, legalizes and routes them,
and prints the slew count. On run 17's clock tree database that pass found 62
pins over the margin, put 109 buffers on 58 nets and 8 delay cells after
them; global routing ended with no slew or capacitance miss, -18.5 ps of
setup (TNS -303 ps) and +10.0 ps of hold, in 22 min 14 s.

Detailed routing took 66 minutes on 12 threads at a peak of 43.6 GB (12
markers after the fourth iteration, none after the seventh). Extracted, the
routed design missed setup by 27.2 ps at SS on 22 endpoints and met hold
(+3.6 ps at FF) with no slew or capacitance miss; the ECO's 13 threshold
swaps took setup to +6.7 ps, and no hold or slew swap was needed.

Run 20: split leaves, routing on 8 threads, and the ECO's port clock swaps
--------------------------------------------------------------------------

Run 20 is commit 508f896 (split clock leaves) to global routing, 402d93e
(routing on 8 threads) for detailed routing and 922e13c for the ECO on; its
first five stages are run 19's, whose stage keys those commits leave
unchanged. Its clock tree split 18 leaves and moved 83 registers to the
copies. Global routing ended with no slew or capacitance miss, -11.4 ps of
setup at SS (TNS -42.5 ps, 12 endpoints, against -18.5 ps and -303 ps in
run 19) and +10.0 ps of hold; ``make check-clock-tree`` on that database
(an estimate) found no clock pin over 54 ps at TT (51.6 ps worst, against
13 pins and 72.2 ps on run 18's global-route database) and 5 over 50 ps at
FF (51.4 ps, against 18 and 72.4 ps), but port registers up to 52.6 ps from
the mean at SS (50.3 ps in run 18).

Detailed routing took 95 minutes on 8 threads at a peak of 42.0 GB (router
log), against 69 minutes and 44.3 GB on 12 threads in run 19: the router's
memory hardly follows its threads here. Extracted, the routed design missed
setup by 13.5 ps at SS (TNS -101 ps) and hold by 2.5 ps at FF (TNS -6.1
ps), and ``u_in.dm_ready`` lay 49.6 ps after the flops' mean at SS, over
the clocks check's 47.05 ps.

The ECO mended all three by threshold swaps. Its port clock swaps took
the leaf buffers of ``u_in.dm_ready`` (49.6 to 37.3 ps),
``g_lane[37].u_lane.q_line[8]`` (44.2 to 38.2 ps) and
``g_lane[32].u_lane.q_line[26]`` (42.1 to 36.4 ps) to SLVT and that of
``g_lane[16].u_lane.shadow[5]`` (46.6 to 27.6 ps before the mean) to RVT,
one buffer each, which put every port register within 38.2 ps of the mean
on the ECO's estimate. Its first setup
round reached +5.4 ps with one resize among its swaps; undone, since a
resize needs routing, that resize left the record macro's write data
(``u_ctrl.rec_row[8]`` to ``u_rec.g_ram[1].u_ram.u_macro/wd_in[97]``,
through a 110 ps hold cell driven over a long wire) 1.2 ps short. The ECO
now holds an undone cell and repairs again: the second round reached +5.4
ps with swaps alone. Twenty hold swaps took hold at FF to +3.2 ps; no path
was left for a delay cell, so the ECO's routing of new cells was not
exercised in this run.

The delay-cell path was tried on run 15's routed database, whose swaps
leave two scan-shift paths under the margin: the ECO chose two ``HB1xp67``
cells (hold at FF -1.5 to +3.0 ps on its estimate), and the routing
session made them, legalized them and removed the wires of their two nets.
Its detailed routing was stopped in its first iteration, to keep memory
for run 19's sign-off steps, so whether the router now passes the
DRT-1231 stops has not been shown.

The same test was run again in full on commit 42d047f (``scripts/eco_route.sh``
on 8 threads, the two cells of run 15's database):

- Attempt 1 stopped in the router's first iteration on ``[ERROR DRT-1231]
  Pin g_lane[24].u_lane.q_line[23]_reg/SE does not have access point``, and
  noted the pin's net (``scan_en_9_leaf_net_19``).
- Attempt 2, with that net routed again, passed that pin: its first
  iteration ended with 417 violations, its second with 413 (about 20
  minutes each, peak 43.1 GB in the router log), and the third stopped on
  ``Pin u_in.load_data[56]_reg/SI does not have access point``, a pin the
  first attempt had not reached.
- Attempt 3 was stopped in its pin access step, to free the memory for
  run 21.

So the retry mends the pin that stopped it, but the ECO's detailed routing
of two new cells works over the whole die: it takes as much memory as the
full detailed route (43 GB of the machine's 47) and more than 20 minutes an
iteration, and its violations hardly fell in two iterations. The delay-cell
path therefore stays a fallback that no run has needed since run 19 and that
has not been shown to finish; a routing step confined to the changed nets'
region is what it lacks.

Run 21: the whole ``make signoff`` of commit 87e4f36
----------------------------------------------------

Run 21 builds commit 87e4f36 from an empty build folder (``signoff.rst``).
Its first five stage databases are run 20's byte for byte; its clock tree
gave three far leaves a driver of their own (``clock_tree.rst``), and its
tree and global-route databases equal those of the trial on run 20's
placement. Global routing ended with no overflow, no slew or capacitance
miss and +10.0 ps of hold, but -26.2 ps of setup at SS (TNS -544 ps, 45
endpoints), against -11.4 ps in run 20: the worst paths are the controller's
fan-out from ``u_ctrl.old_strobe[0]`` to the shadow registers of lane 3 and
from ``u_ctrl.g_copy[1].first_r`` to lane 8's record registers, whose
fan-out buffers the repair left LVT this time.

Detailed routing took 104 minutes on 8 threads (6,262 s in the stage, 1 h
39 min in the router) at a peak of 41.8 GB in the router log, with 44,396,
6,947, 4,986, 117, 7, 2 and 0 violations after its iterations. Extracted,
the routed design missed setup by 29.4 ps at SS (TNS -466 ps, 31 endpoints)
and hold by 5.5 ps at FF (TNS -26 ps, 10 endpoints).

The ECO closed both by threshold swaps alone, 54 in all: its port clock
swaps moved three buffers (``g_lane[16].u_lane.shadow[5]`` from 43.3 ps
before the mean at SS to 24.1, ``g_lane[37].u_lane.q_line[8]`` from 40.5 to
34.7 ps after it, ``g_lane[32].u_lane.q_line[26]`` from 42.4 to 36.8 ps),
while ``u_in.dm_ready`` was no longer among the late ones; one setup round
reached +6.0 ps with no resize to undo; three hold-swap passes slowed 30
cells and left hold at +3.0 ps at FF. No path needed a delay cell, so the
routing session only made the swaps (11 s). The ECO took 7 minutes in all
(extraction 50 s, choice 206 s, swaps 11 s, timing 162 s).
