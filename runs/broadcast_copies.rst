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

Output unit part select (trials after freeze, not taken)
--------------------------------------------------------

After run 21's routed ECO the worst setup path at SS ran from the output
unit's binary part select ``send_part`` to ``do_data``, through eight
buffers in series to the select's 1,728 multiplexer inputs::

    output     output            6.0  u_out.do_data[13]_reg/D <- u_out.send_part[1]_reg/QN

Before the repair at global route the same family reached -75.2 ps. The
change tried here holds the select one-hot in nine copies, one for each
column (``g_copy_part``, 54 registers), each reset and rotated as
``send_part`` is counted, so that each copy drives the select inputs of
its own column only. A reading of the change against the requirements and
the interface found no fault. An induction proof (SymbiYosys) showed that
every copy equals ``1 << send_part`` in every cycle after reset and failed
on a copy with a wrong reset value, and at a depth of 12 steps on a wrong
rotation as well. The unit bench, the four-state simulation and the sign-off
command's bench, coverage and mutants (the same three survivors as on the
frozen RTL) passed on the changed RTL.

Taken through the flow from synthesis on run 21's scripts, the change took
the select family off the top of the list at global route, but it ran into
three problems:

- The global router stopped in the setup repair's first iteration, on two
  placements (with and without the second leaf split of run 22)::

      [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (325, 146) usage=65535 limit=3400

  The usage wraps below zero in the incremental routing that the design
  and setup repairs share. Routing the design repair's buffers first and
  giving the setup repair an incremental session of its own avoided it.
- ``do_ready`` now enables 54 more registers, and its paths to the copies
  became the worst: -17.0 ps at global route (10 endpoints, TNS -79 ps),
  against -7.6 ps for the frozen RTL with the same tree stage, with three
  slew violations left and hold at +4.7 ps.
- The copies count as port registers, 256 against 202, and 104 of them lay
  more than 20 ps after the flops' mean. The tree stage moved 17 of them up
  to ``clknet_3_5_0_clk_regs``, a branch net that drives 20 leaf buffers,
  and left 31 clock pins there 25 to 44 um from it with up to 157 ps of
  slew at FF and 164 ps at SS. The move judges arrival only, not the load
  that it adds to a branch.

Each of these needs its own fix and a whole run, so the frozen RTL stays,
and run 22 builds the tree change alone. The change and its proof are not
in the repository.
