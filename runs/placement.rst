Placement of the full RTL
=========================

These runs took the full RTL from synthesis to a legal placement in the 282 um
L. You repeat the last one with ``make dpl``, which took 11 minutes from the
floorplan on 8 threads. Timing is at the SS corner with
ideal clocks, the scan flops and clock gates in the netlist, 5% derates (10% on
the macros) and 28 ps of setup uncertainty, all from the functional SDC.

Run 1: the legalizer failed
---------------------------

Repair after global placement stopped at a WNS of -314 ps, and the worst
endpoints were SE pins fed by scan_en, whose 470 ps port budget left too
little for a tree to 23,000 flops::

    final | 34 | 580 | 103 | 131 | 22 | +0.2% | -314.045 | ... | g_lane\[25\].u_lane.record\[0\]_reg/SE

Detailed placement then failed on 888 cells in the pin channels of the banks
and the store and in the shifter region (DPL-0036). The legalizer treats a
blockage with a maximum density as a full blockage, so every cell that global
placement had put inside one of those fences had to leave it.

Fixes: the functional SDC holds scan_en low by case analysis, because the
functional mode never shifts and the shift mode times the enables at 10 ns.
The fences were to be made soft.

Run 2: the fences were still hard
---------------------------------

``create_blockage`` drops ``-soft`` when ``-max_density`` is given, so the
fences stayed hard and the legalizer failed again, on 894 cells. Repair,
without the scan enables in the way, reached -25.6 ps.

Fix: the floorplan keeps the fences hard for global placement, and the
placement step turns every blockage but the notch soft before repair and
legalization.

Runs 3 to 5: legal placement
----------------------------

Run 3 legalized every cell (largest move 21.6 um, 2% more wirelength) and
reached -2.6 ps. Its report also showed the 16 chain enables with 1,461
loads each and no buffer: repair skips nets that case analysis holds
constant. Run 4 releases scan_en for ``repair_design`` only, which buffered
them, and ended at -2.3 ps. Run 5 is the same flow after a fix of the pin
order, which had interleaved the bits of buses that share an edge (do_data
and do_tag, for example). Its figures are the current ones.

======================================  ==========  ==========  ==========  ==========  ==========
Figure                                  Run 1       Run 2       Run 3       Run 4       Run 5
======================================  ==========  ==========  ==========  ==========  ==========
Setup WNS after repair (ps)             -314.0      -25.6       -2.6        -2.3        -4.3
Setup TNS after repair (ps)             -2,923,476  -524        -3.8        -3.0        -31.2
Failing endpoints                       19,435      53          3           3           18
WNS, global-route parasitics (ps)                                           -182.1      -162.3
Cells that could not be legalized       888         894         0           0           0
Cells (without taps)                                            98,750      99,082      99,044
Cell area (um2)                                                 16,531      16,678      16,668
Utilization of the L                                            47.0%       47.3%       47.3%
SLVT share                                                      16.0%       15.9%       15.8%
======================================  ==========  ==========  ==========  ==========  ==========

Worst paths
-----------

Every failing path starts at a broadcast register. With the placement
estimate of the wires, the worst of run 5 is ``u_ctrl.edge_col[3]`` into the
lanes' ``q_abs`` registers, and the buffer tree after it takes 394 ps of the
889 ps path::

     2    3.2   52.3   72.6   72.6 ^ u_ctrl.edge_col[3]_reg/QN (SDFHx1_ASAP7_75t_L)
    16   34.2   30.2   79.6  466.6 v load_slew15033/Y (BUFx24_ASAP7_75t_L)
                16.6    0.1  888.6 ^ g_lane[8].u_lane.q_abs[0]_reg/D (SDFHx1_ASAP7_75t_L)
                              -4.3   slack (VIOLATED)

With global-route parasitics the same placement reads -162 ps and 2,138
failing endpoints. The 200 worst endpoints come from five registers:

===========================  =====  ==========  ====================================
Start, end                   Paths  Worst (ps)  Start registers
===========================  =====  ==========  ====================================
controller, lanes            179    -130.4      ``u_ctrl.upd_last`` (73 paths),
                                                ``old_take`` (63), ``upd_first`` (23),
                                                ``old_strobe[0]`` (20)
shifters, shifters           21     -162.3      ``u_rev.in_rot[1]`` into
                                                ``u_rev.bank_data``
===========================  =====  ==========  ====================================

With the placement estimate, ``u_ctrl.upd_first``, ``u_ctrl.edge_col`` and
``u_fwd.in_sel`` (into the 512 ``u_fwd.mid`` registers) lead instead. The
fix belongs in the RTL: a copy of each of these registers for every group of
eight lanes, and for every bank's slice of the shifters, placed by its loads,
takes the tree off the path. No lane's own logic and no macro path is among
the 200 worst.

Routing congestion
------------------

Global routing of the placed design of run 5 (M2 to M7, 25% of each layer
reserved) used 17.7% of the resource with no overflow. M3 was the busiest
layer at 34%. The table is in ``ldpc_dec_placed_congestion.txt``.

What failed or was not checked
------------------------------

Runs 1 to 5 left the 32 buffers that stitching adds (one scan_out driver and
one scan_en buffer for each chain) without supply connections, because the
supply check ran only after the power grid. The placement step now connects
the supplies after stitching and after legalization and checks every supply
pin each time. A run with that change repeated the figures of run 5 exactly.

Hold was not analyzed, since the clocks are ideal until the tree is built.
The shift mode was not timed in the flow. Its SDC passes the signoff early
run, and the chain enables are buffered, but the chains' hold needs the
clock tree. The placement estimate and the global-route estimate differ by
about 160 ps on the broadcast nets, and which of them routing confirms is open.
The picture ``ldpc_dec_placed.png`` of run 5 is written by ``make dpl`` as
``build/ldpc_dec/reports/5_dpl.png``.
