Broadcast registers (runs 6 to 8)
=================================

Run 5 met the period with placement estimates but missed it by 162 ps once
the nets were timed with global-route parasitics. Every failing path started at
a register that drives all 64 lanes or all 512 bits of a shifter level, and
the repair could only buffer those nets across the lane array::

    shifters   shifters       -162.3  u_rev.bank_data[432]_reg/D <- u_rev.in_rot[1]_reg/QN
    controller lanes          -130.4  g_lane[21].u_lane.old_min1[0]_reg/D <- u_ctrl.old_take_reg/QN

Each run below made one RTL change and was timed again at detailed placement,
then with global-route parasitics (``make dpl``, 8 threads, ideal clock, slow
corner).

Run 6 registers the lane controls (edge mode, edge and update columns,
``upd_first``, ``upd_last``, ``old_take``) and the shifters' select and rotate
amounts in eight copies, one for each group of eight lanes or 64-bit slice.
The synthesis script keeps registers in ``g_copy`` blocks apart, because Yosys
merges equal registers. The worst path then ran from the load slot pointer,
through ``load_ack``, to the select of the reverse shifter's input rank::

    controller shifters       -138.5  u_rev.in_rank[492]_reg/D <- u_ctrl.load_slot[0]_reg/QN

Run 7 selects that rank with the write-back live flag, which is a register, in
place of ``load_ack``. The two agree on every word that is written (see the
specification, section Units). The second reset stage was also split into
four copies. The worst path was then the controller's reset copy, whose net
also reached the lane controls and the lane clock gates across the array::

    top        controller     -108.0  u_ctrl.gd[8]_reg/D <- g_copy[1].rst_r_reg/QN

Run 8 gives the lane controls and the clock gate enables a fifth reset copy,
and copies the frame offset and ``par_first`` as well. The scan chains are
stitched by clock gate from this run on (see ``clock_tree.rst``).

=====  =====================  ============  ===========  =========  ======  ======
Run    Change                 GR WNS (ps)   GR TNS (ps)  Endpoints  Cells   SLVT
=====  =====================  ============  ===========  =========  ======  ======
5      none                   -162.3        -121,603     2,138      99,044  15.8%
6      control copies         -138.5        -14,716      236        98,545  14.2%
7      live select, resets    -108.0        -8,299       181        97,731  14.7%
8      lane reset, offset     -15.4         -69          12         97,988  14.8%
=====  =====================  ============  ===========  =========  ======  ======

With placement estimates every run met the period (worst slack 4 to 6 ps).
Global routing had no overflow (18.9% of the resource in run 8). The paths
left in run 8 start at ``do_ready``, whose input budget leaves the output unit
471 ps, and the repair at global route is left to mend them.

The bench, the unit benches and the four-state simulation pass on the changed
RTL. The copies add 117 registers.
