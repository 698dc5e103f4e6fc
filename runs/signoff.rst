First whole sign-off run (run 13)
=================================

``signoff run signoff/ldpc_dec.toml`` ran on the GDS and database of run 13
(frozen RTL, routed, filled, no ECO) in 40 minutes with 8 jobs. The own
checks of ``make signoff`` ran beside it on the same database. Every miss
stands in ``signoff/pending``.

========================  =======  ================================================
Class                     Result   Figures
========================  =======  ================================================
Function                  pass     bench, gate-level simulation (24 runs on both
                                   netlists), equivalence (23,625 registers),
                                   coverage 99.5% lines and 99.3% branches,
                                   mutants 86.7% and 70.0%
Structure and crossings   pass
Timing, setup             fail     -39.2 ps at SS on 42 endpoints, TNS -771 ps;
                                   TT met by 128.6 ps
Timing, hold              fail     -32.6 ps at FF and -14.0 ps at TT, 6 shift
                                   paths in the reverse shifter, func and shift
Clocks                    fail     clock pin slew 109 ps at TT against 60 ps (77
                                   pins); port registers 50.0 ps from the mean
                                   against 47.05 ps at SS (2 of 202)
Electrical                fail     153 pins over 0.32 ns of slew at SS (worst
                                   0.456 ns), 2 at TT, 32 at FF; one pin at
                                   23.1 fF against 23.04 fF at FF
Constraints               pass     sdc, constrained, exceptions
Layout                    pass     placement, macros, grid, routing
IR drop                   fail     2.99% on VSS, 2.56% on VDD, against 1%
Power                     pass     229.2 mW at TT on the workload (estimate for
                                   the SRAMs)
Decks                     pass     DRC on 169 of 841 windows, LVS
========================  =======  ================================================

The setup paths run from the controller's ``upd_last`` copies to the lane
records (``ldpc_dec_routed_setup.txt``). The copy of group 4 reaches its lanes
through six BUFx24 repeaters, and a hold buffer of 112 ps sits on the launch
net, because the same net also feeds short paths. The hold paths are shift
paths between leaves of the reverse shifter's gated clock, whose leaf buffers
drive 30 sinks over up to 80 um (``ldpc_dec_routed_hold.txt``). The clock
slew misses have the same cause. Both belong to the routed ECO and to smaller
clusters in the tree.

Own checks on the same database: ``make scan-sim`` (16 chains flushed
exactly), ``make xcheck``, ``make latency`` (R = 5, W = 4, D = 4),
``make check-latency-timing`` (R = 5, W = 4 routed), ``make check-slvt``
(13.9%), ``make check-clock-tree`` and ``make check-floorplan`` (49.4% of the
L) all passed. The floorplan check first failed on this database, because it
counted fill as cells and could not read routed wires; both were mended before
the pass.

The command's last line was::

    SIGNOFF FAIL ldpc_dec (not signed off): 25 passed; failed: ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels

The record check failed because ``runs/signoff.csv`` holds no figures yet. The
pending list was written from this run's misses after it ended, so no run has
yet judged the list itself.

Run 14
------

Run 14 has not been through the sign-off command. Its routed ECO stopped in
detailed routing with DRT-1231 (``runs/routing.rst``), so it has no final
database or GDS. Its routed database was checked with the project's own
scripts instead:

==========================  ==============================================  ==================
Check                       Run 14, routed, extracted                       Run 13
==========================  ==============================================  ==================
SLVT share                  13.6% of 109,915 cells                          13.9%
Clock pin slew at TT        64.6 ps worst, 7 pins over the 54 ps target     109 ps
Port register spread, SS    68.6 ps from the flops' mean                    50.0 ps
Flop skew SS / TT / FF      116 / 97 / 90 ps                                123 / 108 / 100 ps
Scan shift simulation       16 chains flushed exactly (422 s)               pass
==========================  ==============================================  ==================

The scan simulation ran on a copy of the routed database whose 1,128 nets
named like an instance were renamed, because Icarus refuses such a netlist
(see the README's open items).

Runs 17 and 18
--------------

Run 17 (commit 876fa7e, clean checkout, empty build folder) ended with
SIGNOFF FAIL (24 passed; failed: slack, clocks; open: electrical, goals).
Slack and clocks failed only on their pending rows, under which nothing
failed any more: hold at FF was +3.5 ps and the port registers lay within
45.2 ps of the mean at SS. Electrical had nine slew pins over 0.32 ns at
every corner (worst ``_143383_/B2``, 0.437 ns at SS), which run 18 mended
before routing (``routing.rst``). Its own checks were stopped after the
sign-off command, to give run 18's detailed routing the memory.

Run 18 (commit 2285716 to routing, ba4b1d5 for the sign-off step, which
changes only the pending list) gave::

    SIGNOFF OPEN ldpc_dec (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, record

==============  ============================================================
Class           Run 18
==============  ============================================================
Setup           +6.7 ps at SS, +103.5 ps at TT, +151.8 ps at FF
Hold            +16.6 ps at SS, +8.6 ps at TT, +3.6 ps at FF
Electrical      met: worst slew 0.297 ns at SS, capacitance 21.3 fF
Clocks          met: clock pin slew 56.9 ps at TT (60), port registers
                46.2 ps from the mean at SS (47.05)
IR drop         0.746% on VSS, 0.759% on VDD
Power           234.5 mW at TT on the workload (macros estimated)
Routing         0 violations, 914,903 um, 1,277,489 vias; DRC and LVS pass
Goals           open: ``width_um`` and ``height_um`` are not figures the
                command measures (``signoff/pending``)
==============  ============================================================

Own checks on the same database: ``make scan-sim`` (16 chains flushed
exactly), ``make xcheck``, ``make latency`` (R = 5, W = 4),
``make check-latency-timing`` (R = 5, W = 4 routed), ``make check-slvt``
(13.33%) and ``make check-floorplan`` passed; ``make check-clock-tree``
failed on the project's own targets (port spread 46.2 ps at SS against 40,
clock pin slew 56.9 ps at TT on 7 pins against 54 and 56.0 ps at FF on 8
pins against 50, ``ldpc_dec_clock_tree.txt``). ``make views`` built the 24 views, ``make dropin`` passed (four
instances, six abstracts within 5 ps of the flat block) and
``make dropin-bad-notch`` refused the obstructed notch. ``make signoff``
then exits 1, for SIGNOFF OPEN and the clock tree check; it took 1 h 19 min
from the ECO on.

Run 19: the whole ``make signoff`` from an empty build folder
-------------------------------------------------------------

Run 19 is commit 15ce9df (run 18's flow, pending list and documents),
checked out clean into a new folder whose ``build/`` did not exist, and one
``make signoff`` with ``SIGNOFF_ARGS=--record``, timed by ``/usr/bin/time
-v`` and with the machine's used memory sampled every 15 s:

====================  ============  ===================================
Step                  Time          Note
====================  ============  ===================================
synthesis to          13 min        synthesis 39 s, floorplan 11 s, grid
clock tree                          96 s, placement 200 + 145 s, tree 313 s
global route          19 min        1,136 s
detailed route        69 min        4,147 s on 12 threads, peak 44.3 GB
                                    (router log)
ECO, fill, GDS        13 min        extraction 53 s, choice 229 s, swaps
                                    12 s, timing 166 s, fill 292 s,
                                    stream 16 s
sign-off command      42 min
own checks            32 min        scan shift 5.5 min, clock tree 6.7
                                    min, views 14.7 min
whole                 3 h 7.5 min   exit 2 (SIGNOFF OPEN and the clock
                                    tree check)
====================  ============  ===================================

The largest process took 45.4 GB (maximum resident set of the detailed
router, ``/usr/bin/time``), and the machine's used memory peaked at 44.8 GB
of 47, 68 minutes into routing. Nothing else of size ran beside the router.

Its databases are byte for byte those of run 18 (``8_route.odb``,
``8_eco.odb``, ``9_final.odb``, the DEF and the netlist have the same
SHA-1; only the GDS differs, in the date that streaming writes), so every
figure equals run 18's and ``signoff run --record`` wrote the same
``signoff.csv``: SIGNOFF OPEN, 27 passed, open: goals. The own checks gave
the same verdicts as in run 18: all pass but ``make check-clock-tree``,
which misses the own targets for the port spread at SS (46.2 ps against 40)
and the clock pin slew at TT and FF (56.9 and 56.0 ps against 54 and 50).
The flow thus repeats exactly at fixed thread counts from the committed
files alone.

Run 20: split clock leaves and the ECO's port clock swaps
----------------------------------------------------------

Run 20 (``routing.rst``; its ECO and everything after it from commit
922e13c) gave::

    SIGNOFF OPEN ldpc_dec (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, record

==============  ========================================  =========================
Class           Run 20                                    Run 19
==============  ========================================  =========================
Setup           +4.9 / +104.9 / +151.4 ps (SS / TT / FF)  +6.7 / +103.5 / +151.8 ps
Hold            +15.7 / +7.9 / +3.2 ps                    +16.6 / +8.6 / +3.6 ps
Electrical      slew 0.299 ns at SS, 19.0 fF              0.297 ns, 21.3 fF
Clock pin slew  50.3 ps at TT (limit 60)                  56.9 ps
Port registers  38.3 / 40.6 / 43.3 ps (limit 47.05)       46.2 / 37.5 / 37.8 ps
IR drop         0.746% on VSS, 0.759% on VDD              the same
Power           234.6 mW at TT on the workload            234.5 mW
Routing         0 violations, 912,227 um, 1,276,843 vias  914,903 um
DRC, LVS        pass                                      pass
Goals           open (``width_um``, ``height_um``)        the same
==============  ========================================  =========================

The worst setup path is now an output, ``g_lane[9].u_lane.record[5]`` to
``scan_out[14]`` in the functional mode (+4.9 ps), and the worst register
path ``u_ctrl.g_copy[4].last_r`` to ``g_lane[38].u_lane.record[12]`` (+5.4
ps). The clocks check's closest item moved from the slow corner (0.85 ps
inside the limit in run 19) to the fast one, ``u_in.dm_ready`` at 43.3 ps
(3.7 ps inside): the ECO swapped its leaf buffer to SLVT for its 49.6 ps
at SS, judged at the slow corner only.

Own checks on the same database: ``make scan-sim``, ``make xcheck``,
``make latency`` (R = 5, W = 4), ``make check-latency-timing`` (R = 5,
W = 4 routed, worst stage slack 66.3 ps), ``make check-slvt`` (13.29%) and
``make check-floorplan`` passed. ``make check-clock-tree`` met every
target at SS and the clock pin slew at every corner (56.8 / 50.3 / 47.9 ps
against 75 / 54 / 50; ``ldpc_dec_clock_tree.txt``), and failed on the port
spread at TT and FF (40.6 and 43.3 ps against 40, ``u_in.dm_ready``).
The sign-off command took 35 min.

Run 21: the whole ``make signoff`` of commit 87e4f36
----------------------------------------------------

Run 21 is commit 87e4f36 (a driver of its own for a late port register's
far leaf, the ECO's port clock swaps judged at both corners), checked out
clean into a new folder whose ``build/`` did not exist, and one ``make
signoff`` with ``SIGNOFF_ARGS=--record``, timed by ``/usr/bin/time -v`` and
with the machine's used memory sampled every 15 s:

====================  ============  ===================================
Step                  Time          Note
====================  ============  ===================================
synthesis to          14 min        placement databases equal run 20's
clock tree                          byte for byte; tree 354 s
global route          25 min        1,494 s
detailed route        104 min       6,262 s on 8 threads, peak 41.8 GB
                                    (router log)
ECO, fill, GDS        12 min        extraction 50 s, choice 206 s, swaps
                                    11 s, timing 162 s, fill 296 s,
                                    stream 16 s
sign-off command      38 min
own checks            34.5 min      scan shift 5.9 min, clock tree 7.5
                                    min, views 16.0 min
whole                 3 h 48.4 min  exit 2 (SIGNOFF OPEN and the clock
                                    tree check)
====================  ============  ===================================

The largest process took 42.8 GB (maximum resident set, ``/usr/bin/time``),
and the machine's used memory peaked at 42.5 GB of 47.

::

    SIGNOFF OPEN ldpc_dec (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, record

==============  ========================================  =========================
Class           Run 21                                    Run 20
==============  ========================================  =========================
Setup           +6.0 / +102.9 / +153.6 ps (SS / TT / FF)  +4.9 / +104.9 / +151.4 ps
Hold            +21.8 / +13.1 / +3.0 ps                   +15.7 / +7.9 / +3.2 ps
Electrical      slew 0.308 ns at SS, 21.2 fF              0.299 ns, 19.0 fF
Clock pin slew  50.6 ps at TT (limit 60)                  50.3 ps
Port registers  36.6 / 23.4 / 16.3 ps (limit 47.05)       38.3 / 40.6 / 43.3 ps
IR drop         0.746% on VSS, 0.759% on VDD              the same
Power           234.6 mW at TT on the workload            234.6 mW
Routing         0 violations, 912,402 um, 1,277,124 vias  912,227 um
DRC, LVS        pass                                      pass
Goals           open (``width_um``, ``height_um``)        the same
==============  ========================================  =========================

The worst setup path is ``u_out.send_part[1]`` to ``u_out.do_data[13]``
(+6.0 ps), the worst output path ``g_lane[9].u_lane.record[5]`` to
``scan_out[14]`` (+10.8 ps), the worst hold path
``u_in.beat_tag[8]`` to ``u_in.u_store.g_slot[1].tag[8]`` at FF (+3.0
ps). The port registers now lie within 36.6 ps of the mean at SS, all
corners led by ``g_lane[32].u_lane.q_line[26]``; ``u_in.dm_ready`` is no
longer among the farthest.

Own checks on the same database: ``make scan-sim``, ``make xcheck``,
``make latency`` (R = 5, W = 4), ``make check-latency-timing`` (R = 5,
W = 4 routed, worst stage slack 63.1 ps), ``make check-slvt`` (13.32%) and
``make check-floorplan`` passed. ``make check-clock-tree`` met every
target at SS and TT and the insertion, skew and port targets at FF (port
spread 36.6 / 23.4 / 16.3 ps against 40; ``ldpc_dec_clock_tree.txt``), and
failed at FF on the clock pin slew: two pins at 50.1 ps against 50
(``u_in.build_tag[2]``, 47.9 ps in run 20), on a leaf whose buffer stands
38 to 54 um from each of its seven registers. The views (24) and the drop-in, with its
refusal of an obstructed notch, passed.

Run 22: the whole ``make signoff`` of commit 464c8d5
----------------------------------------------------

Run 22 is commit 464c8d5 (leaf buffers far from all their registers moved
to their centre, the leaves split again after legalization), made as run 21
was: a clean checkout with no ``build/``, one ``make signoff`` with
``SIGNOFF_ARGS=--record`` under ``/usr/bin/time -v``, the machine's used
memory sampled every 15 s. Its synthesis, floorplan, grid and placement
databases equal run 21's byte for byte, and its tree and global-route
databases equal those of the trial on run 21's placement
(``clock_tree.rst``).

====================  ============  ===================================
Step                  Time          Note
====================  ============  ===================================
synthesis to          16 min        tree 398 s
clock tree
global route          20 min        1,214 s
detailed route        102 min       6,130 s on 8 threads, peak 42.0 GB
                                    (router log), 0 violations after
                                    its stubborn-tiles iteration
ECO, fill, GDS        13 min        extraction 62 s, choice 220 s, swaps
                                    12 s, timing 168 s, fill 325 s,
                                    stream 19 s
sign-off command      39 min
own checks            33.5 min      scan shift 6.2 min, clock tree 7.2
                                    min, views 15.5 min
whole                 3 h 44.3 min  exit 2 (SIGNOFF OPEN)
====================  ============  ===================================

The largest process took 43.0 GB (maximum resident set, ``/usr/bin/time``),
and the machine's used memory peaked at 42.7 GB of 47. The routed database
missed setup by 28.7 ps at SS (31 endpoints) and hold by 11.3 ps at FF
(13 endpoints) on the flow's extraction. The ECO closed both with threshold
swaps alone, 53 written (the port clock round swapped 5 clock buffers, the
setup round 16 cells and the hold rounds 33), and no delay cell.

::

    SIGNOFF OPEN ldpc_dec (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, record

==============  ========================================  ========================================
Class           Run 22                                    Run 21
==============  ========================================  ========================================
Setup           +5.2 / +107.7 / +159.2 ps (SS / TT / FF)  +6.0 / +102.9 / +153.6 ps
Hold            +21.2 / +13.3 / +3.1 ps                   +21.8 / +13.1 / +3.0 ps
Electrical      slew 0.290 ns at SS, 19.2 fF              0.308 ns, 21.2 fF
Clock pin slew  42.9 ps at TT (limit 60)                  50.6 ps
Port registers  34.5 / 23.4 / 17.6 ps (limit 47.05)       36.6 / 23.4 / 16.3 ps
IR drop         0.746% on VSS, 0.759% on VDD              the same
Power           234.8 mW at TT on the workload            234.6 mW
Routing         0 violations, 912,014 um, 1,273,915 vias  912,402 um, 1,277,124 vias
DRC, LVS        pass                                      pass
Goals           open (``width_um``, ``height_um``)        the same
==============  ========================================  ========================================

The worst setup path is still ``u_out.send_part[1]`` to
``u_out.do_data[13]`` (+5.2 ps), the worst output path
``g_lane[9].u_lane.record[5]`` to ``scan_out[14]`` (+8.3 ps), and the
worst hold path ``g_bank[5].u_bank.wr_en_q`` to the write enable of its
macro at FF (+3.1 ps). ``g_lane[37].u_lane.q_line[8]`` leads the port
registers at every corner.

Own checks on the same database all passed: ``make scan-sim``,
``make xcheck``, ``make latency`` (R = 5, W = 4),
``make check-latency-timing`` (R = 5, W = 4 routed, worst stage slack
62.0 ps), ``make check-slvt`` (13.31%), ``make check-clock-tree`` at every
corner, ``make check-floorplan``, the views (24) and the drop-in with its
refusal of an obstructed notch. The clock tree met every own target: clock
pin slew 49.1 / 42.9 / 41.1 ps at SS / TT / FF against 75 / 54 / 50 (run
21: 56.5 / 50.6 / 50.1), insertion 398.1 / 312.0 / 264.4 ps, flop skew
114.7 / 91.1 / 82.8 ps and port spread 34.5 / 23.4 / 17.6 ps
(``ldpc_dec_clock_tree.txt``). ``make signoff`` still exits 2, because the
sign-off command's verdict is OPEN.

Run 25: the routed ECO of commit d849341 on run 24's detailed routing
---------------------------------------------------------------------

Run 25 is one ``make signoff`` of commit d849341 with
``SIGNOFF_ARGS=--record``, in a clean checkout whose ``build/`` held run
24's stage databases. Commit d849341 changes only the routed ECO's hold
swaps (``reset_entry.rst``), so the stage keys from synthesis to detailed
routing equal run 24's and the run started at the routed ECO. Run 24 is
one whole ``make signoff`` of commit f57d0cd from an empty build folder,
which stopped in that ECO.

====================  ============  ===================================
Step                  Time          Note
====================  ============  ===================================
synthesis to          run 24        clock tree 11 min, global route 49
detailed route                      min, detailed route 160 min on 8
                                    threads, 0 violations
ECO, fill, GDS        18 min        extraction 63 s, choice 287 s, swaps
                                    18 s, timing 225 s, fill 466 s,
                                    stream 25 s
sign-off command      56 min        routing check 55 min of it
own checks            59 min        scan shift 10.2 min, clock tree 12.2
                                    min, views 28.1 min
whole                 2 h 12.9 min  exit 2 (the clock tree check)
====================  ============  ===================================

The largest process took 14.0 GB (maximum resident set, ``/usr/bin/time``).

The routed database missed setup by 21.8 ps at SS (36 endpoints) and hold
by 8.5 ps at FF (29 endpoints) on the flow's extraction. The ECO closed
both with threshold swaps alone and no delay cell, so no net was routed
again: 130 cells changed flavour (9 clock buffers in the port clock round,
16 cells in the setup round, 107 swaps in the hold rounds, two of them on
trial and kept, a third undone).

::

    SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

==============  ========================================  ========================================
Class           Run 25                                    Run 22
==============  ========================================  ========================================
Setup           +5.6 / +125.5 / +181.4 ps (SS / TT / FF)  +5.2 / +107.7 / +159.2 ps
Hold            +15.5 / +8.6 / +3.0 ps                    +21.2 / +13.3 / +3.1 ps
Shift mode      setup +6,508.5 / +6,704.0 / +6,813.2 ps   ``scan_en`` held at 1, no path from it
                from ``scan_en``; hold as above
Electrical      slew 0.283 ns at SS, 21.45 fF at FF       0.290 ns, 19.2 fF
Clock pin slew  59.1 ps at TT (limit 60)                  42.9 ps
Port registers  39.0 / 34.8 / 33.5 ps (limit 47.05)       34.5 / 23.4 / 17.6 ps
IR drop         0.746% on VSS, 0.759% on VDD              the same
Power           235.1 mW at TT on the workload            234.8 mW
Routing         0 violations, 913,538 um, 1,273,459 vias  912,014 um, 1,273,915 vias
DRC, LVS        pass                                      pass
Goals           pass, 282 x 282 um (``die_width_um``,     open (``width_um``, ``height_um``)
                ``die_height_um``)
==============  ========================================  ========================================

The worst setup path is ``u_out.send_part[0]`` to ``u_out.do_data[19]``
(+5.6 ps), the worst output path ``u_rev.in_rank[450]`` to
``scan_out[11]`` (+24.5 ps), and the worst hold path
``u_rev.bank_data[46]`` to ``g_bank[0].u_bank.u_ram_hi.wdata[46]`` at FF
(+3.0 ps). ``u_out.do_data[31]`` leads the port registers at every corner.
The worst clock pin, ``g_lane[42].u_lane.record[27]``, hangs on a leaf net
of group 5's gated clock with eight lane 40 registers (about 45 ps there)
and takes 59.1 ps at TT. Its leaf buffer stands at (127.0, 87.5) um beside
the lane 40 registers, the register 43 um west of it at (86.1, 89.6), and
the leaf's wire runs on to (62.5, 90.5), where the tree stage put a buffer
of its own for a pin more than 60 um away.

Own checks on the same database: ``make scan-sim`` (16 chains flushed
exactly), ``make xcheck``, ``make latency`` (R = 5, W = 4),
``make check-latency-timing`` (R = 5, W = 4 routed, worst stage slack
40.9 ps on the read path's ``u_fwd.mid`` registers, 324.3 ps on the write
path), ``make check-slvt`` (13.30%), ``make check-floorplan`` (50.1% of
the L), the views (24) and the drop-in, with its refusal of an obstructed
notch, passed. ``make check-clock-tree`` met the insertion, skew and port
targets at every corner (insertion 418.6 / 326.6 / 275.6 ps, flop skew
124.0 / 103.5 / 94.2 ps, port spread 39.0 / 34.8 / 33.5 ps against 40)
and the clock pin slew at SS (63.5 ps against 75), and failed at TT and FF
on the one pin above: 59.1 ps against 54 and 57.5 ps against 50
(``ldpc_dec_clock_tree.txt``). ``make signoff`` exits 2 on that check.
Its summary also printed the sign-off step as ``signoff FAIL (SIGNOFF PASS
ldpc_dec: ...)``, because it compared the command's whole last line with
``SIGNOFF PASS``; it now takes a line that starts with ``SIGNOFF PASS
ldpc_dec:`` as the pass.

Run 26: the tree stage of commit ea32ec0
----------------------------------------

Run 26 is one ``make signoff`` of commit ea32ec0 with
``SIGNOFF_ARGS=--record``, in a clean checkout whose ``build/`` held run
24's stage databases. Commit ea32ec0 changes only the clock tree stage (a
far pin's buffer fed from the net that feeds its leaf buffer,
``clock_tree.rst``), so the stage keys of synthesis, floorplan, power grid
and placement equal run 24's and the run started at the clock tree.

====================  ============  ===================================
Step                  Time          Note
====================  ============  ===================================
synthesis to          run 24        from an empty build folder
detailed placement
clock tree            7.9 min       2 far pins buffered, both fed from
                                    above their leaf
global route          35.7 min      0 overflow
detailed route        127.4 min     8 threads, 0 violations, largest
                                    process 41.8 GB
ECO, fill, GDS        12.4 min      extraction 52 s, choice 208 s, swaps
                                    12 s, timing 165 s, fill 291 s,
                                    stream 16 s
sign-off command      38.5 min
own checks            39.3 min      scan shift 7.4 min, clock tree 8.5
                                    min, views 17.9 min
whole                 4 h 21.2 min  exit 0
====================  ============  ===================================

The routed database missed setup by 17.9 ps at SS (25 endpoints) and met
hold by 0.7 ps at FF on the flow's extraction. The ECO closed setup with 3
clock buffer swaps in the port clock round and 11 cells in the setup
round, and brought the one path under the 3 ps hold aim to it with one
swap; no trial swap, no delay cell, so no net was routed again (15 swaps
in all).

::

    SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

==============  ========================================  ========================================
Class           Run 26                                    Run 25
==============  ========================================  ========================================
Setup           +5.5 / +130.3 / +169.1 ps (SS / TT / FF)  +5.6 / +125.5 / +181.4 ps
Hold            +15.8 / +9.9 / +3.0 ps                    +15.5 / +8.6 / +3.0 ps
Shift mode      setup +6,524.9 / +6,721.4 / +6,831.5 ps   +6,508.5 / +6,704.0 / +6,813.2 ps
                from ``scan_en``; hold as above
Electrical      slew 0.298 ns at SS, 20.9 fF at FF        0.283 ns, 21.45 fF
Clock pin slew  49.4 ps at TT (limit 60)                  59.1 ps
Port registers  36.5 / 34.0 / 34.5 ps (limit 47.05)       39.0 / 34.8 / 33.5 ps
IR drop         0.746% on VSS, 0.759% on VDD              the same
Power           235.1 mW at TT on the workload            235.1 mW
Routing         0 violations, 913,337 um, 1,276,061 vias  913,538 um, 1,273,459 vias
DRC, LVS        pass                                      pass
Goals           pass, 282 x 282 um                        pass, 282 x 282 um
==============  ========================================  ========================================

The worst setup path is ``u_ctrl.rec_row[4]`` to the record macro
``u_rec.g_ram[0]``'s ``wd_in[84]`` (+5.5 ps at SS), the worst output path
``g_lane[0].u_lane.q_line[51]`` to ``scan_out[14]`` (+20.9 ps), and the
worst hold path ``u_in.write_len[3]`` to ``u_in.load_len[3]`` at FF
(+3.0 ps). ``u_out.do_data[4]`` leads the port registers at every corner.
The worst clock pin is ``u_rev.bank_data[411]`` at every corner.

Own checks on the same database: ``make scan-sim`` (16 chains flushed
exactly), ``make xcheck``, ``make latency`` (R = 5, W = 4),
``make check-latency-timing`` (R = 5, W = 4 routed, worst stage slack
48.1 ps on the read path's ``u_fwd.mid`` registers, 302.8 ps on the write
path), ``make check-slvt`` (13.30%), ``make check-clock-tree`` (every target at
every corner: clock pin slew 54.0 / 49.4 / 48.0 ps against 75 / 54 / 50,
``ldpc_dec_clock_tree.txt``), ``make check-floorplan`` (50.1% of the L),
the views (24) and the drop-in, with its refusal of an obstructed notch,
passed. ``make signoff`` printed every step as PASS and exited 0. The
largest process took 42.8 GB (detailed routing; maximum resident set,
``/usr/bin/time``).
