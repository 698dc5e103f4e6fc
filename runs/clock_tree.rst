Clock tree (runs 8 to 12)
=========================

The tree is built by ``make cts`` from the placement of run 8. The clock pin
sits on the south edge at x = 248 um, and the tree builder puts its root
buffer at (132, 124) um, next to the inner corner of the L, so the trunk runs
from the pin toward the inner corner and the branches reach both arms at
similar lengths. The 46 clock gates and the 23 macros form the tree builder's
macro tree, and the ungated registers a register tree; the builder then delays
one root against the other (69 delay buffers in run 11). Every figure here is
at the slow corner with placement parasitics unless a line says otherwise.

Run 8 used the default clustering and BUFx4 to BUFx12f. The lanes' clock
spread over 142 ps (489 to 631 ps), because each lane group's gate feeds 1,920
flops through its own subtree::

    lanes            n= 15360 min  482.9 mean  517.6 max  563.4   (run 7 netlist)
    lanes            n= 15360 min  488.6 mean  546.6 max  630.5   (run 8)

The repair found 4,648 hold misses and inserted 5,559 buffers. Most misses
were on scan shift paths between flops of different clock gates, because the
chains were stitched by placement alone. From run 8 on, the chains are
stitched gate by gate (flops of one gated clock net together, the nets in the
order of their centres), which leaves 47 junctions between clock nets.

Run 9 clusters up to 30 sinks within 80 um and uses BUFx8 to BUFx16f. The
flops' arrivals moved to 452 to 578 ps (mean 500) and the hold misses before
repair fell from 5,563 to 2,638 in a probe with the same netlist.

Runs 8 to 10 took the macros' clock pins off the net before the tree was
built, to hang them on the register tree afterwards. Run 8 and 9 matched leaf
nets by a pattern that also took leaves of gated clocks, so some macros were
clocked through a lane group's gate, a functional fault. Run 10 took only
leaves of the ungated register tree, but those lie far from the macros beside
the lanes, and one leaf buffer drove six macro pins through 269 fF::

    39  269.4   68.5   82.7  370.6 ^ clkbuf_leaf_23_clk_regs/Y (BUFx16f_ASAP7_75t_L)
               446.1  199.3  569.9 ^ u_rec.g_ram[2].u_ram.u_macro/clk (fakeram_256x128)

That macro was clocked 290 ps after the lanes at the fast corner, and the hold
repair stopped at -157 ps. From run 11 on, the macros stay on the clock net
and the tree builder balances them with the clock gates. Their arrivals lie
within the registers' (403 to 539 ps against 408 to 538 ps with global-route
parasitics in run 12). ``make cts`` stops where a macro clock passes anything
but buffers.

Run 11 repaired hold with ``scan_en`` released, in which view the clock gates
time differently, and left -20 ps on functional paths. Run 12 repairs the
functional view first and the shift paths second, and repeats both after
global routing.

======  ==================  =========  ==========  ==========  ========  =======
Run     Change              Setup WNS  Hold WNS    Hold found  Cells     Util.
======  ==================  =========  ==========  ==========  ========  =======
8       default tree        -28.0      -38.7       4,648       109,624   50.2%
9       clustering, BUFx8+  -27.3      -46.9       5,374       105,681   49.3%
10      macros on leaves    -1.8       -157.5      5,563       (a)       (a)
11      macros on tree      -24.3      -20.0       5,298       105,336   49.2%
12      two hold passes     -1.8       -20.0       5,298       105,355   49.2%
12 GR   global route        -24.1      +0.1        1,115       106,632   49.5%
======  ==================  =========  ==========  ==========  ========  =======

Setup and hold are the flow's own figures after each stage, in ps. (a) Not
recorded. The clock tree check on run 12 at global route gives:

======  ======================  ================  =====================
Corner  Flops min/mean/max      Macros min/max    Port registers spread
======  ======================  ================  =====================
SS      408 / 461 / 538         403 / 539         87 (46.4 from mean)
TT      323 / 361 / 429         322 / 424         69 (40.0 from mean)
FF      276 / 306 / 369         277 / 360         60 (38.4 from mean)
======  ======================  ================  =====================

What is open: the lane groups still spread over about 125 ps at the slow
corner, since each gate drives 1,920 flops, and the port registers lie 46 ps
from the mean, next to the 47 ps that the specification's port-skew rule
allows. One gate for each pair of lanes would shorten those subtrees.

Run 14
------

Run 13's routed tree missed the sign-off's clock checks::

    slew/func/TT           109.47 ps (at most 60), g_lane[22].u_lane.q_line[92]_reg/CLK; 77 of 23625 pins over
    port_skew/func/SS/clk  0.050027 ns (at most 0.04705), g_bank[5].u_bank.u_ram_hi.wdata[44]_reg/CLK

and its worst setup path was launched from a controller register behind the
five ``BUFx24`` delay buffers of the register tree's root. Run 14 changes the
tree in these steps, each judged on the placed design with the tree stage's
own parasitic estimate (``make check-clock-tree`` on ``6_cts.odb``, slow
corner unless a line says otherwise):

==  ===============================================  ====================  =======  ==========
    Change                                           Flops min/mean/max    Port     TT slew
                                                     (ps)                  spread   worst
==  ===============================================  ====================  =======  ==========
a   run 13's settings (30 sinks within 80 um)                                       128 ps
b   20 sinks within 50 um                            399 / 435 / 498       58.9     120 ps
c   and two delay buffers taken from the register    374 / 431 / 490       29.6
    tree's root
d   and a ``BUFx4`` beside each flop 60 um or more                                  45 ps
    from its leaf buffer (7 flops)
e   and the chain ends chosen near the mean, with    370 / 434 / 497       62.4     44 ps
    scan_in's first flops counted (202 registers)
f   and the gates placed at their registers'         391 / 433 / 512       72.7     50 ps
    centres
14  b, d and f, chains ordered between their placed  391 / 436 / 515       75.0     50 ps
    ends (run 14)
==  ===============================================  ====================  =======  ==========

Step a left 45 flops over 60 ps at the typical corner. Steps b to d were
tried on run 13's and run 14's placement, e and f in run 14 itself. Step c
found the ungated flops' mean 28 ps after the mean of all flops and stopped
once it lay 5 ps before it. Step d cured the first reset synchronizer stage,
which sits beside ``rst_n`` 100 um from its leaf buffer and had 120 to 138 ps
of slew.

Step e added the 16 chains' first flops, which ``scan_in`` reaches through
SI, to the port registers, as the sign-off command counts them, and chose
each chain's first and last flop among those within 15 ps of the mean, the
one nearest its scan pin. Chains 6 and 7 lie wholly in lane group 4, whose
leaves arrive 50 to 70 ps after the mean, so their ends cannot lie near it.
The new ends also lay far from the scan paths that placement had buffered to
the old ones::

    lanes      port           -201.4  scan_out[12] <- g_lane[23].u_lane.shadow[1]_reg/QN

and global routing's repair left -48 ps there. Run 14 keeps the placed
chain ends. Step f moved the gates by 11 um at most and did not change the
spread. A trial that takes delay buffers out ahead of any late gate's
domain, as step c does for the register tree, removed three buffers ahead of
small input and output gates but none ahead of group 4, whose late leaves
lie inside its own subtree.

Step c did not survive global routing. The bank write registers are ungated
and the bank macros hang on the gate tree, so clocking the ungated registers
36 ps earlier opened 1,193 hold misses at the macros' inputs (-68 ps at
``g_bank[5].u_bank.u_ram_lo.u_macro/wdata_in[13]``). Their 906 delay cells
filled the bank channels, and the incremental global route stopped::

    [INFO RSZ-0032] Inserted 906 hold buffers.
    [ERROR GRT-0116] Global routing finished with congestion.

Run 14 was therefore built with steps b, d and f, and with the chains
ordered by leaf between their placed ends. Taking
the delay out of the register tree needs the macros' clock moved with it.

What is open: lane group 4's late leaves, and with them the ends of chains 6
and 7, the register tree's delay chain, and the delay buffers that the tree
builder still inserts (70 in run 14). A trunk of the project's own, with the gates fed at equal delay and
their subtrees built to one depth, is the next step.

Run 15: taps moved to the mean, chain ends near it, hold on the short branch
-----------------------------------------------------------------------------

Run 14's routed report showed why its record macros' write data missed
setup by 101 ps: the tree builder clocked ``u_rec.g_ram[1]`` through seven
``BUFx24`` delay buffers and a far-pin ``BUFx4``, 104 ps after the record
registers at FF, so each write bit needed about 100 ps of hold delay, and
the hold repair put it as four ``HB4xp67`` cells in series on the net that
the row select path also uses. After routing those bits held hold by 150 ps
at FF and missed setup by 101 ps at SS. Run 15 changes three things after
the tree, all in ``flow/ldpc_dec/clock.tcl``:

a. Clock taps (``clock_macros.tcl``). Each macro clock pin and each leaf
   buffer that drives flops alone, and before them each buffer that heads a
   subtree below a delay chain, is moved up its chain of buffers to the node
   whose arrival comes nearest the flops' mean, within 20 um of its present
   driver. A move that leaves the tap farther from the mean is undone. The
   first trial took any node up the chain and put 8 bank clock pins on a
   delay buffer 100 um away: ``g_bank[1]``'s read clock went from 524 to
   705 ps. With the 20 um reach, 7 of 16 subtree heads (the register tree's
   ``clkbuf_regs_0_clk`` from 505 to 484 ps) and 39 of 1,421 macro pins and
   leaves moved, among them 13 macro pins by 23 to 36 ps.
b. Chain ends. Each chain's first and last flop moves to the flop of its
   chain within 30 um whose arrival lies nearest the mean (22 ends moved).
c. Hold on the short branch (``hold.tcl``). Each failing hold path gets its
   delay cell on the input pin nearest its endpoint whose setup slack keeps
   100 ps beyond 2.5 times the shortfall. The first trial put the cells at
   the load instance's origin, which for a macro lies up to 84 um from its
   pin: a ``HB4xp67`` then drove 17.5 fF and took 253 ps at SS, and setup
   after the tree fell to -133.7 ps on the record write data. Placed at the
   pin, 6,051 cells went on branches and repair_timing added 28.

After the tree, on placement parasitics (``make check-clock-tree`` at SS on
the clock tree stage's database, not routed):

=============================  ==========  ===========  ============  ===========
Variant                        Flop mean   Flop skew    Port          Setup WNS
                               (ps)        (ps)         spread (ps)   (ps)
=============================  ==========  ===========  ============  ===========
a without subtree heads, b, c  437.3       123.1        70.8          -90.9
a, b, c (run 15)               433.8       121.3        69.4          -92.9
=============================  ==========  ===========  ============  ===========

Moving the register tree's head brought ``u_in.dm_ready`` and
``u_in.beat_valid`` from 70.8 to 52.2 ps and the ``do_data`` registers under
25 ps of the mean. The spread left is the chain ends in lanes 16, 38 and 39,
whose flops within 30 um all sit in late leaves (``g_lane[38].u_lane.old_signs[10]``
69.4 ps), and the setup left is on ``scan_out[12]`` and ``scan_out[7]``,
whose new ends lie farther from their ports. Hold at the end of the stage was
-37.2 ps, on paths that the legalization of the new cells moved; global
route repairs it. At global route, scripted cells proved too slow (one pass
of 6,000 cells had not ended after 15 minutes, since each insertion routes
the dirty nets again), so there repair_timing alone mends hold.

At global route, run 15 gave -71.5 ps of setup at SS (TNS -807 ps, 30
endpoints) and -15.4 ps of hold. Global routing's parasitics opened 2,055
hold misses (worst -36.9 ps at ``g_bank[0].u_bank.u_ram_lo.u_macro/wdata_in[6]``),
and repair_timing mended nearly all of them with a single delay cell,
``hold22880``, on the launch net of ``u_ctrl.g_copy[4].last_r``, which the
lane records' critical paths share. ``7_grt_hold_cells.txt`` names it::

    delay cells: 7639, on paths with less than 25 ps of setup slack: 2
      hold22880                                   -71.5
      hold_cts_branch_586519951                     6.7

So the same fault that the review of run 13 found (a hold cell on the
shared launch net of ``last_r``) came back through the one repair left to
repair_timing. The short-branch repair is the cure at global route too; it
needs the cells inserted under placement parasitics with the routes brought
up to date once a pass, which run 15 did not have.

Run 16 (a trial to global route, from run 15's clock tree database) gave
the short-branch repair to global route as well. Each pass plans its cells
on global-route parasitics, inserts them under placement parasitics, and
brings the routes up to date once with ``estimate_parasitics
-global_routing``; repair_timing mends what is left. Two passes put 2,586
cells on branches, after which repair_timing found no hold miss:

=====================================  ==========  ==========  ===========
Global route                           Setup WNS   Setup TNS   Hold
=====================================  ==========  ==========  ===========
run 15 (repair_timing alone)           -71.5 ps    -807 ps     -15.4 ps
run 16 (short branch, then repair)     -7.1 ps     -55 ps      -9.8 ps
=====================================  ==========  ==========  ===========

Its delay cell report has no cell on a path below 6.7 ps of setup slack.
The change is on main after the release commit; run 16 was not routed.

Run 17: chain ends, port registers and the macros' hold margin
--------------------------------------------------------------

Run 15's routed arrivals at SS (``make check-clock-tree`` on its final
database) showed the cause of its port spread: its chain ends had been
chosen within 30 um on placement parasitics, and for every chain but chain
7 a flop within 60 um lay less than 18 ps from the mean (chain 13: 47.2 ps
at its end, 16.3 ps within 60 um; chain 8: 53.7 and 15.7 ps). Chain 7 runs
through the late leaves of lanes 38 and 39 only, and no flop within 400 um
of its ends lies nearer than 38.4 ps. Run 17 (commit 876fa7e) therefore

- takes chain ends within 60 um (29 ends moved, against 22 in run 16);
  a longer ``scan_in`` or ``scan_out`` wire costs nothing at the shift
  clock's 10 ns;
- moves the clock pin of any port register still more than 20 ps after the
  mean up its leaf's buffer chain, to the node within 40 um nearest the
  mean. It moved none of the 39 it found: 32 are ungated output and input
  registers whose leaf buffer adds about 60 ps (``clkbuf_leaf_47_clk_regs``
  at 486.4 ps below ``clkbuf_3_5__f_clk_regs`` at 424.3 ps, against a mean
  of 465.6 ps), so the node above lies farther from the mean on the other
  side, and 7 have no buffer above them within 40 um (``u_in.dm_ready``,
  whose leaf lies 104 um from its parent). No lane register was among
  them after the wider chain-end choice;
- gives a macro's data pins 20 ps more hold margin in the short-branch
  repair at global route, since run 16's cells before the bank macros fell
  20 ps short once legalized and routed.

On the same placement as runs 15 and 16 (the first five stages' keys are
unchanged, and their logs give the same figures):

=====================================  ==========  ==========  ===========
Stage                                  Setup WNS   Setup TNS   Hold
=====================================  ==========  ==========  ===========
run 16, clock tree                     -92.9 ps    -148 ps     -37.2 ps
run 17, clock tree                     -50.4 ps    -52 ps      -37.2 ps
run 16, global route                   -7.1 ps     -55 ps      -9.8 ps
run 17, global route                   -18.5 ps    -315 ps     +8.9 ps
=====================================  ==========  ==========  ===========

Global routing had no overflow. Its repair put 3,306 cells on branches in
four passes and left nothing to repair_timing; 9,392 delay cells in all,
three of them on paths under 25 ps of setup slack (the worst at 12.7 ps).
The setup left at global route is on ``u_ctrl.old_strobe[0]`` to the lane
shadow registers and the forward shifter's rotation, which the routed
ECO's threshold swaps mend.

At sign-off the wider chain-end choice held: the port registers lay within
45.2 ps of the mean at SS in run 17 and 46.2 ps in run 18 (against 57.8 ps
in run 15 and the limit of 47.05 ps), the farthest ``g_lane[37].u_lane.q_line[8]``,
a chain end in a late lane leaf, and ``u_in.dm_ready`` within 37.8 ps at TT
and FF. The margin is under 1 ps, and the project's own target of 40 ps is
missed at SS. The clock pin slew at TT rose to 58.5 ps (run 17) and 56.9 ps
(run 18), against 51.3 ps in run 15, all on the bank write registers
``g_bank[5].u_bank.u_ram_hi.wdata[*]``: under the limit of 60 ps, over the
own target of 54 ps.

Leaf clusters and split leaves (trials at global route, run 20)
---------------------------------------------------------------

Run 18's clock pins over the own target of 54 ps at TT all hang on one
leaf, ``clknet_leaf_38_clk_regs``: its BUFx16f at (162.6, 131.0) um drives
13 bank write registers beside it and 7 more (``g_bank[5].u_bank.u_ram_hi.wdata[*]``)
at (189 to 195, 120 to 123) um, 33 um away, within the builder's cluster
diameter of 50 um. The far group's clock pins had the worst slew of the
block at every corner (56.9 ps at TT, 56.0 ps at FF), since the slew there
comes from the wire, not from the buffer.

Three changes were tried on run 18's placement (its ``5_dpl.odb``): the
clock tree stage, then global routing alone (no repair) and ``make
check-clock-tree`` on that database, whose estimate reads the worst pin
about 16 ps above the routed figure (72.8 ps against 56.9 ps in run 18):

====================================  ==========  =====================  =====================  ============
Trial, global-route estimate          Port SS     Pins over 54 ps at TT  Pins over 50 ps at FF  Skew SS
====================================  ==========  =====================  =====================  ============
run 18's tree (clusters of 50 um)     55.4 ps     31, worst 72.8 ps      36, worst 73.1 ps      125.0 ps
clusters of 40 um                     60.1 ps     15, worst 74.1 ps      21                     119.6 ps
clusters of 35 um                     52.9 ps     3, worst 78.3 ps       18                     162.8 ps
leaves of 50 um, far groups split     55.6 ps     7, worst 57.1 ps       9, worst 56.6 ps       129.0 ps
====================================  ==========  =====================  =====================  ============

Smaller clusters move the far groups to other leaves (``u_fwd.mid[431]``
at 40 um, ``u_ctrl.edge_mode[9]`` at 35 um) and, at 35 um, break the skew
target. The split keeps the builder's clusters and gives each leaf with at
least two registers more than 30 um from its buffer a copy of that buffer
at the far group's centre, fed from the same input, so the registers keep
their number of stages: 18 leaves were split, 83 registers moved. The worst
pin left, ``u_fwd.in_lo[510]``, hangs alone on its leaf's far side. The
port spread is unchanged at this stage. Run 20 takes the split to routing.

Routed in run 20 (``routing.rst``, ``signoff.rst``), the split leaves held:
the clock pins' worst slew was 56.8 / 50.3 / 47.9 ps at SS / TT / FF
(``g_lane[23].u_lane.post_out[2]`` at SS and TT, ``u_in.build_tag[2]`` at
FF) against run 19's 60.6 / 56.9 / 56.0 ps, so the own slew targets (75 /
54 / 50 ps) are met at every corner. The tree grew by 18 buffers (2,041
tree cells against 2,023). The port spread at global route was 2 ps worse
than run 19's, and routed ``u_in.dm_ready`` lay 49.6 ps after the mean at
SS, which the routed ECO's port clock swaps brought to 37.3 ps.

Run 21: a driver of its own for the far leaf of ``u_in.dm_ready``
------------------------------------------------------------------

Run 20's own clock tree check missed its port target at TT (40.6 ps) and FF
(43.3 ps), both on ``u_in.dm_ready`` and ``u_in.beat_valid``. The ECO's
port clock swaps, judged at both of its corners (late arrival at SS, early
arrival at FF divided by the early derate), were tried on run 20's routed
database: the leaf and its parent to SLVT left ``dm_ready`` 32.5 ps late at
SS and 41.9 ps at FF on the ECO's parasitics, and the grandparent as well
40.6 ps at FF. The routed clock path at FF showed why: the leaf
``clkbuf_leaf_3_clk_regs`` at (5.8, 40.8) um, beside the input port
registers at the west edge, took its input from
``clkbuf_3_0__f_clk_regs`` at (61.7, 88.6) um over 104 um of wire, 60 ps
of wire delay at SS and 64 ps at FF, with 182 to 193 ps of slew at the
leaf's input. A threshold swap speeds the buffers, not that wire, whose
delay is a larger part of the insertion delay at FF. At the tree stage
(placement parasitics) the same registers lay 52.4 ps (SS) and 50.9 ps (FF)
after the mean, and moving them alone up their chain found no node within
40 um of the leaf buffer (run 20's log: moved 0 of 31).

Two changes to the tree stage were tried on run 20's placement, each with
the tree stage and global routing:

==========================================  ==================  =====================
Trial                                       Leaf of dm_ready    Global route, setup
                                            at the tree stage   at SS
==========================================  ==================  =====================
run 20 (no change)                          +57.5 ps            -11.4 ps, TNS -42.5
leaf input moved up to the node above       -37.2 ps            -15.0 ps, TNS -127.5
leaf given a copy of its driver there       -11.2 ps            -26.2 ps, TNS -543.6
==========================================  ==================  =====================

(The leaf column is the mean clock arrival of the leaf's registers less the
flops' mean, late arrival at SS, from the stage's log.) Moving the leaf's
input onto ``clknet_2_0_1_clk_regs``, 25 um from the old driver and 78 um
from the leaf, overshot and hung the 78 um wire on a node of the register
tree: the other quarter of that tree came 16 ps later, and so did the
launch clock of ``u_ctrl.old_strobe[0]``, whose fan-out to the lanes'
shadow registers is the worst setup path at global route. A copy of the
old driver beside that node, fed from it, leaves the node one more buffer
input and the leaf its number of stages on a shorter wire; at the tree
stage it put ``dm_ready`` 20.4 ps before the mean at SS and 6.6 ps before it
at FF (the ECO's measure), and two other late leaves got a driver of their
own as well (``clkbuf_leaf_51_clk_regs``, ``clock_far_buffer_114074`` of
``u_sync.stage1``). That is commit 87e4f36, which run 21 builds from an
empty folder.

Its global-route setup is worse, with the launch clock of
``u_ctrl.old_strobe[0]`` as in run 20 (506.0 against 507.0 ps): the path's
two ``BUFx3`` fan-out buffers stayed LVT this time, where run 20's repair
had made one SLVT, so the difference lies in the repair's choices on a
changed netlist, not in the clock. The routed ECO's threshold swaps have
that path's LVT cells to work with.

Routed in run 21 (``routing.rst``, ``signoff.rst``), the port registers lay
within 36.6 / 23.4 / 16.3 ps of the flops' mean at SS / TT / FF (own check
and sign-off command alike; run 20: 38.3 / 40.6 / 43.3 ps), all led by
``g_lane[32].u_lane.q_line[26]``; the ECO's port clock swaps moved three
lane leaves and not ``dm_ready``'s. Insertion (398.4 / 312.2 / 264.7 ps)
and skew (120.8 / 88.6 / 80.3 ps) stayed inside their targets. The clock
pin slew rose at FF: two pins at 50.1 ps against the own 50 (47.9 ps in
run 20), ``u_in.build_tag[2]`` the worst, on the leaf
``clkbuf_4_4_0_u_in.g_quarter[3].quarter_clk``, whose buffer stands 38 to
54 um from each of its seven registers. The leaf split leaves such a leaf
alone, since all its registers are far; the buffer belongs at their centre,
which the tree stage does not yet do for a leaf of the builder's.

Run 22: leaf buffers far from all their registers
-------------------------------------------------

Run 21's own clock tree check missed only the clock pin slew at FF, 50.1 ps
against 50 on ``u_in.build_tag[2]``. Its leaf buffer
``clkbuf_4_4_0_u_in.g_quarter[3].quarter_clk`` stood at (96.3, 50.5) um
beside the tree builder's dummy load ``clkload244``, and its seven
registers lay 38 to 54 um south of it. The leaf split skipped the leaf for
two reasons: a leaf with a dummy load was not judged at all, and a leaf
whose registers are all far has no near group to keep. On run 21's global
route database the check's estimate gave 51.4 ps at FF on five pins of
that leaf.

The tree stage now leaves the dummy loads with the buffer, and a leaf whose
registers all lie nearer their own centre than the buffer moves to that
centre with its dummy loads. A first trial on run 21's placement (tree
stage and global routing) moved nine leaf buffers and split 26 leaves,
which put ``build_tag`` under 45 ps. The worst pin then moved to
``g_bank[5].u_bank.u_ram_hi.wdata[16]``, 57.1 ps at FF, seven bank write
registers 35 to 41 um from ``clkbuf_leaf_38_clk_regs``. That leaf was the
same in run 21. The tree builder had placed its buffer at (174.3, 131.0) um,
27 um from the far group, and the stage's final legalization moved it to
(162.6, 131.0) um, after the split had run. The leaves are now split a
second time after that legalization, and the copies are legalized in one
more pass. The second trial split 12 more leaves there (82 registers).

Figures with global-route parasitics, from the own check on each stage
database and the stage's log (setup at SS):

==============================  ==========  ==========  ===========  ==================
Tree stage                      Slew FF     Slew TT     Port SS      Setup, TNS
==============================  ==========  ==========  ===========  ==================
run 21                          51.4 ps     51.6 ps     52.7 ps      -26.2 ps, -544
far leaves moved                57.1 ps     57.9 ps     49.5 ps      -13.4 ps, -196
far leaves moved, split again   49.2 ps     49.6 ps     51.5 ps      -7.6 ps, -82
==============================  ==========  ==========  ===========  ==================

The port spread at SS, 52.7 ps on run 21's global route database, was
36.6 ps after run 21's routed ECO, whose port clock swaps bring the late
port registers in. The flop skew at SS with global-route parasitics was
128.9 ps in run 21 and 131.8 ps in the last trial, against the own 130;
it was 120.8 ps after routing in run 21. Commit 464c8d5 carries the last
trial's tree stage, and run 22 builds it from an empty folder.

Routed in run 22 (``signoff.rst``), every own clock tree target was met at
every corner:

==================  ========================  ========================
Own check           Run 22 (SS / TT / FF)     Run 21 (SS / TT / FF)
==================  ========================  ========================
Clock pin slew      49.1 / 42.9 / 41.1 ps     56.5 / 50.6 / 50.1 ps
Insertion           398.1 / 312.0 / 264.4 ps  398.4 / 312.2 / 264.7 ps
Flop skew           114.7 / 91.1 / 82.8 ps    120.8 / 88.6 / 80.3 ps
Port spread         34.5 / 23.4 / 17.6 ps     36.6 / 23.4 / 16.3 ps
==================  ========================  ========================

The tree has 2,062 buffers and inverters against run 21's 2,044. The
worst clock pin is now ``g_lane[17].u_lane.shadow[14]`` at SS and TT and
``u_in.build_data[442]`` at FF. No leaf buffer of the final database
stands more than 30 um from all of its registers (run 21 had three, 34 to
54 um away).

Run 23: port register moves held to a slew limit, and flops on a branch
------------------------------------------------------------------------

With the lanes' own record finish (``broadcast_copies.rst``) the placement
changed and the tree builder's tree with it: the flops' mean arrival at the
tree stage rose from 467.5 ps (run 22) to 503.9 ps at SS, and 166 of the
202 port registers lay more than 20 ps after it, against 19 in run 22. The
port register move then put 110 of them onto higher nets, among them 16
``do_data`` registers onto the two ``BUFx24`` branch nets
``clknet_3_5__leaf_clk_regs`` and ``clknet_3_6__leaf_clk_regs``, 11 to 55 um
from their drivers. The trial's global route database read, in the own
check::

    OVER u_ctrl.lane_offset[23]_reg/CLK 137.2 net clknet_3_6__leaf_clk_regs driver clkbuf_3_6__f_clk_regs BUFx24_ASAP7_75t_L (156.7,75.6) loads 16 dist 54.5
    OVER u_out.do_data[2]_reg/CLK 136.3 net clknet_3_6__leaf_clk_regs driver clkbuf_3_6__f_clk_regs BUFx24_ASAP7_75t_L (156.7,75.6) loads 16 dist 44.4
    OVER u_out.do_data[23]_reg/CLK 98.8 net clknet_3_5__leaf_clk_regs driver clkbuf_3_5__f_clk_regs BUFx24_ASAP7_75t_L (154.0,14.6) loads 25 dist 35.9

A first whole run on that tree stage was stopped during global routing.
Two causes were mended:

- The move judged arrival only. A move now goes back when any sink of the
  net it moves onto is over 60 ps of slew at SS on placement parasitics,
  which sent back the 16 moves onto the branch nets (118 and 153 ps on
  them) and kept 94 onto the two nets of the input beat clock (56 and
  59 ps).
- ``u_ctrl.lane_offset[23]`` did not come from the move: the tree builder
  had hung it alone on ``clknet_3_6__leaf_clk_regs``, 54.5 um from its
  ``BUFx24``, and ``g_bank[1].u_bank.u_ram_hi.wdata[60]`` on
  ``clknet_3_2__leaf_clk_regs``. A flop on a net that also drives a leaf
  buffer now gets a ``BUFx4`` beside it, as a flop far from its leaf buffer
  did already. The builder's dummy loads do not count as leaf buffers.

The own check on the tree stage's database (placement parasitics), after
the first change and after both:

=========================  ======================  ======================
Tree stage                 Slew SS / TT / FF        Port SS / TT / FF
=========================  ======================  ======================
moves held to 60 ps        74.8 / 67.2 / 65.3 ps   45.2 / 32.1 / 28.0 ps
and branch flops buffered  58.6 / 50.3 / 47.5 ps   45.1 / 32.2 / 28.1 ps
=========================  ======================  ======================

With the moves unchecked the same check read 137.2 and 133.7 ps of slew at
SS and TT and a port spread of 61.4 ps at SS on the trial's global route
database (``u_sync.stage1`` the farthest); the first row's worst pin was
``u_ctrl.lane_offset[23]`` in each corner.

Under both changes the worst clock pin is ``u_in.beat_llr[76]``, one of the
registers moved onto the input beat clock. The port spread at SS is left to
the routed ECO's port clock swaps, as in run 22 (49.5 ps at global route,
34.5 ps routed).

On run 22's placement (its detailed placement database, frozen RTL) the
changed tree stage moves no port register (19 late, none moved, as
before), buffers one clock pin far from its leaf as before, and writes a
tree stage database equal to run 22's byte for byte. The later stages of
run 22 start from that database and were not run again, so run 22's
records stand for the changed flow.

The tree stage of run 23 did not equal the trial's byte for byte, although
synthesis, floorplan, grid and global placement did: the detailed placement
stage of the two builds differed (HPWL 782,066.0 against 782,065.7 um after
legalization). The first build ran beside a CI rehearsal; the cause was not
found, so the flow's repeatability is shown up to global placement here,
and for whole runs 21 and 22, not for every pair of builds.

Routed in run 23 (``broadcast_copies.rst``), the own clock tree check gave
clock pin slew of 58.8, 52.6 and 52.0 ps at SS, TT and FF, over the own
50 ps at FF on 13 pins, all of them input registers that the move had put
on the beat clock's upper nets at 59 ps (placement estimate, SS). The
insertion was 430.2, 338.2 and 287.0 ps, the flop skew 125.0, 102.7 and
91.8 ps and the port spread 37.2, 28.2 and 24.2 ps. So the 60 ps limit of
the move is too loose for the fast corner's target. A lower limit, or one
judged at the fast corner, was not tried.

Run 26: far-pin buffers fed from above their leaf
--------------------------------------------------

In run 25 the own clock tree check failed at TT and FF on one clock pin,
``g_lane[42].u_lane.record[27]``: 63.5 / 59.1 / 57.5 ps at SS / TT / FF
against 75 / 54 / 50, where the next pin took about 46 ps. The register
hangs on ``clknet_leaf_13`` of group 5's gated clock, whose ``BUFx16f``
stands at (127.0, 87.5) um among the registers of lane 40. The register
lies 43 um west of it, under the 60 um at which the tree stage gives a
clock pin a ``BUFx4`` of its own. But one register of the same leaf lay
64.5 um west, and the tree stage had hung that register's ``BUFx4``, at
(62.5, 90.5) um, on the leaf net itself, so the leaf's wire ran on past
the register to the far buffer. The tree stage's database of run 24 (the
same placement and tree) holds two such buffers, both on a leaf net: this
one and one 63 um from ``clkbuf_leaf_96`` of group 2's gated clock.

The tree stage now feeds a far pin's ``BUFx4`` from the net that feeds the
leaf buffer, when a buffer drives the leaf; the buffer still stands beside
its register, and a flop hung straight on a branch keeps its buffer on
that branch. Both far buffers of run 26 are fed so. The far register now
has one buffer stage between the branch and its pin, as its leaf's other
registers do.

Clock pin slew at TT on the tree stage's database, placement parasitics
(probe: ``estimate_parasitics -placement``, the slew at every register
clock pin, macros left out):

==========================  ==================================  ============
Tree stage database         ``g_lane[42].u_lane.record[27]``    Worst flop
==========================  ==================================  ============
run 24 (run 25's tree)      53.7 ps                             53.7 ps, that pin; next 38.6 ps
run 26                      34.0 ps                             35.2 ps (``u_rev.bank_data[411]``)
==========================  ==================================  ============

The tree stage of run 26 otherwise ends as run 24's did: setup -9.4 ps and
hold -20.9 ps at the stage's estimate, 13.8% SLVT. Global routing ended at
-10.5 ps of setup and +10.0 ps of hold (run 24: -16.8 ps and +10.0 ps).

Routed, the own clock tree check of run 26 passes at every corner
(``ldpc_dec_clock_tree.txt``):

==========================  ======================  ======================
Clock pin slew SS/TT/FF     Run 25                  Run 26
==========================  ======================  ======================
worst pin                   63.5 / 59.1 / 57.5 ps   54.0 / 49.4 / 48.0 ps
target                      75 / 54 / 50 ps         75 / 54 / 50 ps
pins over                   0 / 1 / 1               0 / 0 / 0
``record[27]`` of lane 42   63.5 / 59.1 / 57.5 ps   35.6 ps at TT, 34.1 ps at FF
==========================  ======================  ======================

The run 26 figures of ``g_lane[42].u_lane.record[27]`` come from a probe
that read the final database with the flow's extraction (``9_final.spef``)
one corner a session; it gives the check's own worst pin,
``u_rev.bank_data[411]``, at 49.4 and 48.0 ps, as the check does. The
worst pin of run 26 is also the worst flop pin of the tree stage's
estimate above; it keeps 2.0 ps to the own 50 ps at FF. Insertion (427.3 /
334.5 / 283.1 ps), flop skew (122.5 / 102.1 / 93.4 ps) and port spread
(36.5 / 34.0 / 34.5 ps) meet their targets at every corner.
