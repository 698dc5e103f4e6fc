Runs
====

Each row is one run of the flow on ``ldpc_dec``. Timing is setup at the SS
corner with ideal clocks, the figure after repair at the stage reached, and
hold is open until the clock tree is built. Overflow is global routing's on
the placed design, and no run has been routed for DRC yet. Area is the standard cell area (taps included) and the
utilization of the 59,643 um2 L. The records beside this file give the
diagnosis of each run that changed something.

==========  =========================  ========  ===========  ====  ========  ===  ==================
Run         Stage reached              WNS (ps)  TNS (ps)     Hold  Overflow  DRC  Area
==========  =========================  ========  ===========  ====  ========  ===  ==================
stand-in    global placement           (a)       (a)          open                 14,319 um2 (b)
1           repair, legalizer failed   -314.0    -2,923,476   open                 
2           repair, legalizer failed   -25.6     -524         open                 
3           detailed placement         -2.6      -3.8         open                 16,531 um2, 47.0%
4           detailed placement         -2.3      -3.0         open  0              16,678 um2, 47.3%
4 (GR)      same, global-route RC      -182.1    -116,050     open  0              16,678 um2, 47.3%
5           detailed placement         -4.3      -31.2        open  0              16,668 um2, 47.3%
5 (GR)      same, global-route RC      -162.3    -121,603     open  0              16,668 um2, 47.3%
==========  =========================  ========  ===========  ====  ========  ===  ==================

(a) The stand-in netlist served the floorplan and the flow's run time only,
and its timing means nothing for the design. (b) In the first 250 um box.

Records
-------

- ``first_synthesis.rst``: cell count by unit against the plan, and the
  282 um outline derived from it.
- ``global_placement_time.rst``: why global placement only weights nets.
- ``placement.rst``: runs 1 to 5, the legalizer failures, the scan enable
  repair and the worst paths by unit.

The files ``ldpc_dec_placed_timing.txt``, ``ldpc_dec_placed_grt_timing.txt``
and ``ldpc_dec_placed_congestion.txt`` are excerpts of the reports of run 5,
and ``ldpc_dec_placed.png`` is its picture.
