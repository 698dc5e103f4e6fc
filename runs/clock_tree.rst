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
