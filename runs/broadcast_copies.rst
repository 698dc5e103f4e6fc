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

Record finish in the lanes (run 23)
-----------------------------------

On run 22's routed database the second family from the top at SS ran from
the controller's copies of the record finish (``upd_last``, eight copies of
``last_r``) to the lane records, each copy driving the enables of 232 record
flops across eight lanes through a chain of repeaters::

    output     output            5.2  u_out.do_data[13]_reg/D <- u_out.send_part[1]_reg/QN
    controller lanes             6.0  g_lane[60].u_lane.record[15]_reg/D <- u_ctrl.g_copy[7].last_r_reg/QN
    controller lanes             6.1  g_lane[60].u_lane.record[14]_reg/D <- u_ctrl.g_copy[7].last_r_reg/QN
    controller records           6.4  u_rec.g_ram[0].u_ram.u_macro/wd_in[99] <- u_ctrl.rec_row[4]_reg/QN

The finish comes in the cycle after the old record is taken, and every lane
already receives ``old_take``. Each lane now registers the finish from it
on its own clock, so the enable is a net inside the lane (64 registers in
place of eight). The lane clock pauses only from phase 5 to phase 5, which
makes the copy equal to the former register outside a reset, except in the
first lane cycle after it, and neither difference is read. A k-induction
proof on the controller (``make lane-last-proof``) shows the equality and
fails on two planted faults. A reading of the change against the
requirements found no fault; it ran the old and the new RTL side by side on
the bench's cases and on resets at every phase (622 runs, every port, record
write and bank write equal) and corrected the wording of two cases. The
bench, coverage and mutants of the sign-off command passed (the same three
survivors as before).

The change is kept in ``lane_record_finish.patch`` beside this record: the
RTL, the unit bench's stimulus, the proof with its faults (``make formal``,
joined to ``make test``), the text for the specification's section Units
and review item C1. It applies to the commit that adds it, which carries
run 23's flow.

Taken through the flow to global routing on 8 threads (a trial whose RTL
differs from the patch in comments only, on run 22's flow), the family left
the list::

    output     output           -7.2  u_out.do_data[27]_reg/D <- u_out.send_part[1]_reg/QN
    port       output           -6.8  u_out.do_data[29]_reg/D <- do_ready
    store      input            -5.7  u_in.g_value[3].x[4]_reg/D <- u_in.u_store.data_quarter[0]_reg/QN
    controller lanes            -5.3  g_lane[3].u_lane.shadow[0]_reg/D <- u_ctrl.old_strobe[0]_reg/QN
    controller lanes            -4.1  g_lane[46].u_lane.record[6]_reg/D <- u_ctrl.g_copy[5].first_r_reg/QN

============================  ==============  ===============
Global route, SS              Run 22          Trial
============================  ==============  ===============
Setup worst slack             -7.6 ps         -7.2 ps
Setup TNS, endpoints          -81.5 ps, 23    -57.8 ps, 22
Hold worst slack              +6.1 ps         +9.9 ps
Registers (synthesis)         23,625          23,681
Cells (synthesis)             100,071         99,774
============================  ==============  ===============

The record flops' data still come from the controller's ``upd_first``
copies, through the lane's minimum logic, and that path now shows at
-4.1 ps. ``take_r`` drives 240 loads in place of 232, 64 of them straight
into a register.

Run 23 is one whole ``make signoff`` of commit e863663 with the patch
applied (the tree stage changes of ``clock_tree.rst`` included) in a clean
checkout with no build folder. Global routing ended at -9.1 ps (TNS
-119.7 ps, 28 endpoints, hold +10.0 ps), routing at -18.7 ps of setup and
-7.4 ps of hold at FF, and the ECO's 38 threshold swaps (6 port clock, 16
hold, 16 setup) closed both, with no delay cell. The record finish family
is gone from the routed paths, the part select family lies at +11.2 ps, and
the worst path is now the controller's ``phase`` to ``gd_p1`` (+6.1 ps).
No hold path of ``take_r`` is among the worst. The sign-off command failed
on one capacitance pin, which the flow's own extraction had passed::

    capacitance/func/SS  1 pins over; worst _142954_/Y 23.59 fF (at most 23.04)

===========================  ======================  ======================
Sign-off command             Run 22 (frozen RTL)     Run 23 (this change)
===========================  ======================  ======================
Verdict                      OPEN (goals)            FAIL (electrical), goals
Setup SS / TT / FF           +5.2 / +107.7 / +159.2  +6.2 / +117.4 / +170.6
Hold SS / TT / FF            +21.2 / +13.3 / +3.1    +21.4 / +11.9 / +3.0
Capacitance                  19.2 fF                 23.59 fF (limit 23.04)
Clock pin slew TT            42.9 ps                 52.6 ps
Insertion SS, flop skew      398.1 ps, 114.7 ps      430.2 ps, 125.0 ps
Port registers SS            34.5 ps                 37.2 ps
IR drop, power               0.759%, 234.8 mW        0.764%, 235.1 mW
Cells placed, wire           112,661, 912,014 um     113,757, 912,759 um
===========================  ======================  ======================

Run 23's own checks: the scan shift simulation, the four-state
simulation, the latency simulation and its count by timing (R = 5, W = 4)
and the SLVT share (13.00%) passed. The clock tree check passed at SS and
TT and missed at FF, with 13 clock pins over the own 50 ps (worst 52.0 ps at
``u_in.beat_llr[76]``, one of the input registers that the port register
move put on the beat clock's upper nets, ``clock_tree.rst``). The floorplan
check failed on the scan chains only, because its list of scan flops held
the LVT flavour alone and the ECO had slowed a scan flop to RVT for hold;
the scan shift simulation had flushed every chain. With the list corrected
the check passes on the final databases of runs 22 and 23. The views and
the drop-in were not waited for.

The change buys 1 ps of setup, while its placement gave the tree builder a
later, wider tree and left one net over its capacitance limit, which only a
change of cell size or a new buffer can mend; the routed ECO swaps
thresholds only, and every flavour of that cell has the same limit. So the
frozen RTL stays, with run 22 as its whole run. The tree stage changes that
run 23 needed are taken (``clock_tree.rst``).
