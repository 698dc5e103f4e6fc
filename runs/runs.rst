Runs
====

Each row is one run of the flow on ``ldpc_dec``. Timing is setup at the SS
corner, the flow's own figure after repair at the stage reached, with ideal
clocks before the tree and propagated clocks after it. Hold is the worst at
either corner, open until the tree is built. Overflow is global routing's.
Area is the standard cell area (taps included) and the utilization of the
59,643 um2 L. The records beside this file give the diagnosis of each run
that changed something. Runs 1 to 9 and 12 ran on 8 threads, run 13 on 6 up
to global routing and 12 for detailed routing, runs 14 to 19 on 8 and 12, runs 20 to 26 on 8 throughout. Run 15 is the clean-checkout run of
``make signoff`` on commit 003ffa0. Run 17 is ``make route`` and then ``make
signoff`` in a clean checkout of commit 876fa7e with an empty build folder.
Run 18 is the same for commit 2285716, which changes only the global-route
stage: its checkout's build folder was given run 17's first six stage
databases, whose keys (the hash of each stage's inputs) that commit leaves
unchanged, so it rebuilt from global routing on. Run 19 is one whole
``make signoff`` of commit 15ce9df in a clean checkout with no build folder;
its databases equal run 18's byte for byte (``signoff.rst``). Run 20 takes
the split clock leaves, 8 routing threads and the ECO's port clock swaps
(commits 508f896 to 922e13c) from run 19's first five stages, whose keys
those commits leave unchanged (``routing.rst``). Run 21 is one whole ``make signoff`` of
commit 87e4f36 (a driver of its own for the far leaf of ``u_in.dm_ready``
and port clock swaps judged at both corners) in a clean checkout with no
build folder (``signoff.rst``). Run 22 is the same for commit 464c8d5, which
moves leaf buffers that stand far from all their registers and splits the
leaves again after legalization (``clock_tree.rst``); its first five stage
databases equal run 21's byte for byte. Run 23 is one whole ``make
signoff`` of the lanes' own record finish (an RTL change after the freeze,
kept as ``lane_record_finish.patch``) with the tree stage changes of commit
e863663, in a clean checkout with no build folder; its sign-off failed on
one capacitance pin and the change was not taken (``broadcast_copies.rst``).
Two earlier starts of it were stopped, in global routing and in the power
grid stage, for the clock causes in ``clock_tree.rst``. Run 24 is one whole
``make signoff`` of commit f57d0cd (the reset entry change, the shift mode
with ``scan_en`` timed and the outline goals under the sign-off command's
figure names) in a clean checkout with no build folder; its routed ECO made
four hold delay cells and routed their nets again, which did not finish
(``reset_entry.rst``). Run 25 is one ``make signoff`` of commit d849341
(the ECO's trial hold swaps) in a clean checkout whose build folder held
run 24's stage databases, whose keys that commit leaves unchanged, so it
rebuilt from the routed ECO on (``signoff.rst``). Run 26 is one ``make
signoff`` of commit ea32ec0 (far-pin clock buffers fed from above their
leaf) in a clean checkout whose build folder held run 24's stage
databases; that commit leaves the keys up to detailed placement unchanged,
so it rebuilt from the clock tree on (``clock_tree.rst``, ``signoff.rst``).

==========  =========================  ========  ===========  =====  ========  ===  ==================
Run         Stage reached              WNS (ps)  TNS (ps)     Hold   Overflow  DRC  Area
==========  =========================  ========  ===========  =====  ========  ===  ==================
stand-in    global placement           (a)       (a)          open                  14,319 um2 (b)
1           repair, legalizer failed   -314.0    -2,923,476   open
2           repair, legalizer failed   -25.6     -524         open
3           detailed placement         -2.6      -3.8         open                  16,531 um2, 47.0%
4           detailed placement         -2.3      -3.0         open   0              16,678 um2, 47.3%
4 (GR)      same, global-route RC      -182.1    -116,050     open   0              16,678 um2, 47.3%
5           detailed placement         -4.3      -31.2        open   0              16,668 um2, 47.3%
5 (GR)      same, global-route RC      -162.3    -121,603     open   0              16,668 um2, 47.3%
6 (GR)      detailed placement         -138.5    -14,716      open   0
7 (GR)      detailed placement         -108.0    -8,299       open   0
8 (GR)      detailed placement         -15.4     -69          open   0              16,748 um2, 47.4%
8           clock tree                 -28.0     -94          -38.7                 18,404 um2, 50.2%
9           clock tree                 -27.3     -246         -46.9                 17,859 um2, 49.3%
11          clock tree                 -24.3     -388         -20.0                 17,827 um2, 49.2%
12          global routing             -24.1     -437         +0.1   0              17,993 um2, 49.5%
13          global routing             -23.8     -111         -40.3  0              17,953 um2, 49.4%
13          routed, sign-off           -39.2     -771         -32.6  0         0    17,953 um2, 49.4%
14          clock tree                 -51.3     -146         -31.6                 18,146 um2, 49.7%
14          global routing             -18.3     -191         -5.1   0              18,283 um2, 50.0%
14          routed, flow's extraction  -101.3    -1,979       -7.4   0         0    18,283 um2, 50.0%
15          clock tree                 -92.9     -148         -37.2                 17,944 um2, 49.4%
15          global routing             -71.5     -807         -15.4  0              18,233 um2, 49.9%
15          routed, flow's extraction  -86.0     -1,246       -18.5  0         0    18,233 um2, 49.9%
15          after ECO, sign-off        +5.7      0            -18.5  0         0    18,004 um2, 49.5%
16 (trial)  global routing             -7.1      -55          -9.8   0              18,237 um2, 49.9%
17          clock tree                 -50.4     -52          -37.2                 17,945 um2, 49.4%
17          global routing             -18.5     -315         +8.9   0              18,319 um2, 50.0%
17          routed, flow's extraction  -24.6     -242         +3.5   0         0    18,319 um2, 50.0%
17          after ECO, sign-off        +5.5      0            +3.5   0         0    18,319 um2, 50.0%
18          global routing             -18.5     -303         +10.0  0              18,337 um2, 50.1%
18          routed, flow's extraction  -27.2     -263         +3.6   0         0    18,337 um2, 50.1%
18          after ECO, sign-off        +6.7      0            +3.6   0         0    18,337 um2, 50.1%
19          whole ``make signoff``     +6.7      0            +3.6   0         0    18,337 um2, 50.1%
20          clock tree                 -48.9     -54          -37.2                 17,956 um2, 49.4%
20          global routing             -11.4     -43          +10.0  0              18,348 um2, 50.1%
20          routed, flow's extraction  -13.5     -101         -2.5   0         0    18,348 um2, 50.1%
20          after ECO, ECO's estimate  +5.4      0            +3.2   0         0    18,348 um2, 50.1%
20          after ECO, sign-off        +4.9      0            +3.2   0         0    18,348 um2, 50.1%
21          clock tree                 -48.9     -49          -37.2                 17,948 um2, 49.4%
21          global routing             -26.2     -544         +10.0  0              18,338 um2, 50.1%
21          routed, flow's extraction  -29.4     -466         -5.5   0         0    18,338 um2, 50.1%
21          after ECO, ECO's estimate  +6.0      0            +3.0   0         0    18,338 um2, 50.1%
21          after ECO, sign-off        +6.0      0            +3.0   0         0    18,338 um2, 50.1%
22          clock tree                 -50.3     -59          -37.2                 17,961 um2, 49.4%
22          global routing             -7.6      -82          +6.1   0              18,349 um2, 50.1%
22          routed, flow's extraction  -28.7     -284         -11.3  0         0    18,349 um2, 50.1%
22          after ECO, ECO's estimate  +5.2      0            +3.1   0         0    18,349 um2, 50.1%
22          after ECO, sign-off        +5.2      0            +3.1   0         0    18,349 um2, 50.1%
23          clock tree                 -6.6      -7           -3.4                  18,087 um2, 49.6%
23          global routing             -9.1      -120         +10.0  0              18,425 um2, 50.2%
23          routed, flow's extraction  -18.7     -140         -7.4   0         0    18,425 um2, 50.2%
23          after ECO, ECO's estimate  +6.1      0            +3.0   0         0    18,425 um2, 50.2%
23          after ECO, sign-off        +6.2      0            +3.0   0         0    18,425 um2, 50.2%
24          clock tree                 -9.4      -11          -20.9                 17,975 um2, 49.4%
24          global routing             -16.8     -243         +10.0  0              18,340 um2, 50.1%
24          routed, flow's extraction  -21.8     -353         -8.5   0         0    18,340 um2, 50.1%
24          after ECO, ECO's estimate  +5.9      0            +2.8   0         0    18,340 um2, 50.1%
25          after ECO, ECO's estimate  +5.6      0            +3.0   0         0    18,340 um2, 50.1%
25          after ECO, sign-off        +5.6      0            +3.0   0         0    18,340 um2, 50.1%
26          clock tree                 -9.4      -11          -20.9                 17,975 um2, 49.4%
26          global routing             -10.5     -103         +10.0  0              18,345 um2, 50.1%
26          routed, flow's extraction  -17.9     -169         +0.7   0         0    18,345 um2, 50.1%
26          after ECO, ECO's estimate  +5.5      0            +3.0   0         0    18,345 um2, 50.1%
26          after ECO, sign-off        +5.5      0            +3.0   0         0    18,345 um2, 50.1%
==========  =========================  ========  ===========  =====  ========  ===  ==================

(a) The stand-in netlist served the floorplan and the flow's run time only,
and its timing means nothing for the design. (b) In the first 250 um box.

Records
-------

- ``first_synthesis.rst``: cell count by unit against the plan, and the
  282 um outline derived from it.
- ``global_placement_time.rst``: why global placement only weights nets.
- ``placement.rst``: runs 1 to 5, the legalizer failures, the scan enable
  repair and the worst paths by unit.
- ``broadcast_copies.rst``: runs 6 to 8, the RTL copies of the broadcast
  registers that took global-route timing from -162 to -15 ps.
- ``clock_tree.rst``: runs 8 to 12, the tree settings, the macros' clocks and
  the hold repair, run 14's leaves, gates and chain order, and run 20's
  split leaves with the leaf-cluster trials before it, and run 26's
  far-pin buffers fed from above their leaf.
- ``routing.rst``: run 13, detailed routing, the routed ECO's failures, fill
  and GDS.
- ``signoff.rst``: run 13, the first whole sign-off run, run 14, runs 17
  and 18, run 19 (the whole ``make signoff`` from an empty build folder,
  with its time and memory), runs 20 to 22, run 25, the first SIGNOFF
  PASS, and run 26, the first in which every own check passes as well.
- ``power_grid.rst``: run 13's drop by layer and place, the grid trials and
  run 14's grid.
- ``reset_entry.rst``: the ports at the reset edge, ``scan_en`` in the shift
  mode, run 24, which stopped in the routed ECO, and the hold swaps that
  closed it in run 25.

The last rows of runs 17 to 22, 25 and 26 give the sign-off command's
figures after the routed ECO (SIGNOFF OPEN on runs 18 to 22, SIGNOFF PASS
on runs 25 and 26, ``signoff.rst``), and ``signoff.csv`` holds the figures
that ``signoff run --record`` wrote in run 26.
Run 15's last row gives the sign-off command's figures after the routed ECO's
19 threshold swaps. Run 16 is a trial of the short-branch hold
repair at global route on run 15's clock tree database, not routed.

The routed row of run 13 gives the sign-off command's figures (setup at SS,
hold at FF, router markers). The routed row of run 14 gives the flow's own
figures before the routed ECO, whose routing stopped, so run 14 has no
sign-off run. ``ldpc_dec_routed.png`` is run 26's picture, and
``ldpc_dec_routed_setup.txt``, ``ldpc_dec_routed_hold.txt``,
``ldpc_dec_clock_tree.txt`` and ``ldpc_dec_latency_timing.txt`` are excerpts
of run 26's reports. The files ``ldpc_dec_placed_timing.txt``, ``ldpc_dec_placed_grt_timing.txt``
and ``ldpc_dec_placed_congestion.txt`` are excerpts of the reports of run 5,
and ``ldpc_dec_placed.png`` is its picture.
