Sialkot-LDPC decoder specification
==================================

``ldpc_dec`` decodes one carrier of the backhaul modem. It takes 5-bit soft
values from the demapper, combines retransmitted positions with their stored
earlier copies, decodes a spatially coupled LDPC chain with layered offset
min-sum over a four-position window, and sends the hard decisions of every
position together with a pass or fail report for the ARQ controller. It is a
flat ASAP7 block with 23 SRAM macros, clocked at 1.0625 GHz (941 ps), and the
modem holds four identical instances.

The ports, packets and handshakes seen from outside are in the interface
specification. This document gives the code, the arithmetic, the schedule, the
unit boundaries, the floorplan and the clocking.

Code
----

A frame has ``L`` positions (4 to 255). A position has 12 columns of 192 bits
(2,304 coded bits). Columns 0 to 8 are systematic (1,728 bits) and columns 9 to
11 are parity. A frame has ``L + 2`` check positions, each with three rows of
192 checks.

Check row ``r`` of check position ``j`` connects column ``c`` of variable
position ``j - m(r,c)`` through a 192 x 192 circulant of shift ``s(r,c)``:
check ``i`` of that row is joined to bit ``(i + s(r,c)) mod 192`` of the column.
An edge to a position outside ``0 .. L-1`` is absent.

Every column takes one of three coupling patterns ``(m(0,c), m(1,c), m(2,c))``:

========  ==========  ==============
Pattern   m           Columns
========  ==========  ==============
A         (0, 2, 1)   0, 3, 6, 9
B         (1, 0, 2)   1, 4, 7, 10
C         (2, 1, 0)   2, 5, 8, 11
========  ==========  ==============

Only these three patterns are used, because with them two consecutive layers of
the schedule below never touch the same circulant block.

The shifts are below. The ``m = 0`` edges of the parity columns (row 0 of
column 9, row 1 of column 10, row 2 of column 11) have shift 0, so each parity
column of position ``p`` is the sum of the other edges of its row and is
computed position by position. The table has no 4-cycle: for rows
``r1 != r2`` and columns ``c1 != c2`` with
``m(r1,c1) - m(r2,c1) = m(r1,c2) - m(r2,c2)``, the sum
``s(r1,c1) - s(r2,c1) + s(r2,c2) - s(r1,c2)`` is never 0 modulo 192.

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Row    c0   c1   c2   c3   c4   c5   c6   c7   c8   c9   c10  c11
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
0      34   65   115  97   124  110  178  184  26   0    138  175
1      145  30   120  53   7    155  114  58   81   6    0    55
2      16   126  166  24   99   0    68   151  7    166  97   0
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

Termination
~~~~~~~~~~~

The two tail check positions ``L`` and ``L + 1`` close the chain. Their 1,152
checks have rank 1,146 over the systematic bits of positions ``L - 2`` and
``L - 1``, and the six remaining combinations are sums that the earlier check
positions already satisfy (every check position's checks add up to the total
of three positions, and the table's residues modulo 3 give four more). The
encoder therefore sets 1,146 termination bits, which it takes in this order:
position ``L - 1`` columns 0 to 8, then position ``L - 2`` columns 0 to 8, bits
0 to 191 within a column. A candidate is a termination bit when its effect on
the tail checks is independent of the candidates before it. With the table
above this gives 1,145 bits in columns 0 to 5 of position ``L - 1`` and one bit
in column 5 of position ``L - 2``. The rest of the systematic bits carry data.
The decoder treats termination bits like any other bit.

Arithmetic
----------

All values are two's complement. A positive LLR favours bit 0.

=====================  =======  ===============================================
Quantity               Bits     Rule
=====================  =======  ===============================================
Channel value ``y``    5        ``dm_llr`` field, -16 is taken as -15
Stored copy ``h``      4        ``h = sat7(trunc(x / 2))``, truncation toward 0
Combined value ``x``   6        first copy ``x = y``, retransmission
                                ``x = y + 2h`` (range -29 to 29)
Posterior ``P``        8        initial ``P = sat127(x * 2^scale)``
Edge message ``Q``     8        ``sat127(P - R_old)``, see below
Record magnitude       6        ``min(|Q|, 63)``
Check message ``R``    7        ``sign * max(mag - offset, 0)``
New posterior          8        ``sat127(Q + R_new)``
=====================  =======  ===============================================

``satN`` clamps to ``-N .. N``. ``scale`` (0 to 3) and ``offset`` (0 to 15)
come from the frame's configuration packet.

Check-node update
~~~~~~~~~~~~~~~~~

A check node visits its 12 edges in column order 0 to 11. For edge ``c``:

- an absent edge gives ``Q = +127``;
- an edge to a retired position gives ``Q = P`` and is never written;
- a live edge gives ``Q = sat127(P - R_old(c))``, with ``R_old = 0`` the first
  time the check position is processed in its frame.

The record of a check node holds ``min1``, ``min2``, ``idx`` (the column of
``min1``) and the 12 edge signs ``sgn(c) = (Q < 0)``, 28 bits in all. It starts
at ``min1 = min2 = 63``, ``idx = 0`` and is updated once an edge: if
``mag < min1`` then ``min2 = min1``, ``min1 = mag``, ``idx = c``; otherwise if
``mag < min2`` then ``min2 = mag``. An absent edge has magnitude 63 and sign 0.

The message of edge ``c`` is formed from a record as ``R(c) = -M`` when
``sp xor sgn(c)`` is 1, else ``+M``, where ``sp`` is the exclusive OR of the
12 signs and ``M = max((c == idx ? min2 : min1) - offset, 0)``. ``R_old`` is
formed from the record that the check node wrote in its previous visit, and
``R_new`` from the record just completed. Every live edge is written back as
``sat127(Q + R_new(c))``.

An edge to a retired position carries ``P`` itself, without the check's own
earlier message subtracted. Its ``P`` is frozen, so the message stays fixed
for the rest of the window. The exact extrinsic message would need the check's
last message on that edge, which the record store cannot keep (see the design
review table).

Hard decisions and verdict
~~~~~~~~~~~~~~~~~~~~~~~~~~

A bit's decision is 1 when its final ``P`` is negative. A check fails when the
exclusive OR of the decisions on its edges is 1 (absent edges count 0). Check
position ``j`` fails when any of its 576 checks fails. Position ``p`` is
reported failed when check position ``p``, ``p + 1`` or ``p + 2`` fails.

Decoding performance
~~~~~~~~~~~~~~~~~~~~

The reference model in ``model/ldpc`` follows this specification bit for bit,
and the bench vectors in ``tests/cases`` come from it. You can repeat the
figures below from the repository root with
``python3 -m unittest -v model/tests/test_convergence.py``, which takes about
25 seconds.

The model sends bit 0 as +1 and bit 1 as -1 through white Gaussian noise of
deviation ``sigma`` and gives the demapper value ``y = clip(round(4 r), -16, 15)``
for a received sample ``r``. Eb/N0 is taken at the nominal rate 3/4, so
``sigma = 1 / sqrt(1.5 * 10^(EbN0 / 10))``. Every frame is a first transmission
with offset 1 and scale 2, and its data bits are random.

======  =====  =======  ==  ======  =====  =======  ===============  ==========
Eb/N0   sigma  Raw BER  L   Frames  FER    BER      Reported failed  Undetected
======  =====  =======  ==  ======  =====  =======  ===============  ==========
5.0 dB  0.459  0.0178   16  200     0.005  2.7e-7   0.1% of          0
                                                    positions
3.0 dB  0.578  0.0452   16  100     1.000  9.4e-3   97.4%            0
======  =====  =======  ==  ======  =====  =======  ===============  ==========

The decoder converges at 5.0 dB and fails at 3.0 dB. A position counts as
undetected when it holds a wrong bit and is reported as passed.

An edge to a retired position carries ``Q = P``, so the check receives its own
last message back on that edge. The same test decodes one set of frames twice
at 4.0 dB (``sigma = 0.515``, L = 12, 200 frames): once by this specification
and once with the exact extrinsic message ``Q = sat127(P - R)``, where ``R`` is
the message last written on that edge.

===========================  =====  ======  ===============  ==========
Retired edge                 FER    BER     Reported failed  Undetected
===========================  =====  ======  ===============  ==========
``Q = P`` (this rule)        0.115  2.9e-4  4.8%             2
``Q = P - R`` (extrinsic)    0.070  1.6e-4  2.2%             1
===========================  =====  ======  ===============  ==========

The own message costs about 0.045 in frame error rate at this point, but it
does not stop the decoder from converging, and the rule stays because the
record store cannot keep the last message of every edge.

Every undetected position in these runs is the last position of its frame,
decoded with all four columns of one coupling pattern inverted. Such a word
(weight 768) meets every check, because each row of a check position has four
edges in each pattern, so the verdict cannot see it.

Schedule
--------

A layer is one row of one check position: 192 checks in three groups. Lane
``n`` (0 to 63) takes check ``3n + g`` in group ``g``. Bit ``v`` of a column is
held in word ``v mod 3`` at lane position ``v div 3``. For a circulant of shift
``s``, group ``g`` therefore needs word ``(g + s) mod 3`` of the block, rotated
so that lane ``n`` sees lane position ``(n + t) mod 64`` with
``t = ((g + s) div 3) mod 64``.

Window step ``k`` decodes variable positions ``k`` to ``k + 3`` over check
positions ``k`` to ``min(k + 3, L + 1)``. It runs three iterations. An
iteration visits the check positions from the highest down to ``k``, and in
each check position rows 2, 1 and 0. Positions ``k - 1`` and ``k - 2`` are
retired. Their edges are read and never written. After the third iteration
position ``k`` retires. The steps run for ``k = 0`` to ``L - 1``, so the last
step has three check positions.

After the last step a tail pass reads check positions ``L + 1`` and ``L``
(rows 2, 1, 0 each, in that order) to form their verdicts. It writes nothing.

A layer takes 36 cycles: each lane reads one edge of its group in each of 12
cycles, three groups in turn. It writes the group's 12 new posteriors back in
the 12 cycles after, while it reads the next group. A step is 36 layers, so
the decoder retires one position every 1,296 cycles when the input keeps up
(2,304 bits every 1,220 ns, 1.89 Gb/s). Every layer of a step and every step of
a frame follows the last without a gap, because a gap costs throughput one for
one. The bench's throughput goal is exactly this figure at 64 lanes.

The next step ``k + 1`` starts when position ``k + 4`` is loaded, or at once
when ``k + 4`` lies beyond the frame. When the window waits for it, position
``k + 4`` is loaded at most 6 cycles after its last beat is transferred, and
the step starts at the next group boundary. Step 0 of a frame starts when
positions 0 to 3 are loaded and the previous frame's tail pass has ended.

Layer hazard
~~~~~~~~~~~~

Layer ``l + 1`` never touches a block that layer ``l`` writes, by the choice of
patterns, so it may read while ``l`` writes. Layer ``l + 2`` starts 72 cycles
after layer ``l`` and may read what ``l`` wrote. The last write of layer ``l``
lands ``47 + R + D + W`` cycles after its first read, where ``R`` is the read
latency, ``D`` the lane's latency from its last input to its first output and
``W`` the write latency. Every write must land one cycle before the dependent
read, so ``R + D + W <= 24``. The schedule has no stall and no bypass.

=========================  ======================================  ==========
Latency                    Counted from, to                        Bound
=========================  ======================================  ==========
Read ``R``                 address register edge, to the farthest  6 (plan 5)
                           lane's input register edge
Write ``W``                lane output register edge, to the       5 (plan 4)
                           macro's write edge
Lane ``D``                 last input, to first output             15 at most
=========================  ======================================  ==========

The read path has these register edges: the macro samples the address from the
controller's register, the forward shifter's input rank is fed straight from
the macro, then the shifter's middle and output ranks and the lane's input
register (``R = 5``). The write path has the reverse shifter's input and output
ranks, the write-data register at the bank and the macro write (``W = 4``).

Memories
--------

Posterior memory
~~~~~~~~~~~~~~~~

Eight banks, each two ``fakeregfile_128x64`` (one read and one write port). Bank
``b`` holds lane positions ``8b`` to ``8b + 7`` at 8 bits each (lane position
``8b + e`` in bits ``8e + 7 .. 8e``). The bank's word address (0 to 255) selects
the macro by its top bit. A word address is ``slot * 36 + column * 3 + word``,
with seven slots (252 of 256 words): four window positions, two retired
coupling positions and the one being loaded. Slots are handed out in turn,
0 to 6, across frames.

The read port reads one word in every cycle of a step. Writes to retired
positions are suppressed, which leaves 108 free write cycles in each iteration.
The input unit writes the loading position in those cycles, in any cycle of an
idle window and during the tail pass. A read and a write of one word in one
cycle cannot occur, because the schedule never reads a block that is still
being written and never loads a slot that is in use. A write and a read of one
address in one cycle would return the old word (the macro's read-before-write
order), and the controller never relies on that.

Check records
~~~~~~~~~~~~~

Three single-port ``fakeram_256x128`` side by side give 384-bit rows. A group's
64 records (1,792 bits) take five rows. A check position takes 45 rows, and four
check-position slots take 180. Each group reads five rows and writes five in
its 12 cycles, which leaves two cycles spare on the single port. A fresh slot
is marked in flops, so its records read as zero messages without a reset of
the macro.

Combining store
~~~~~~~~~~~~~~~

Four single-port ``fakeram_256x64`` hold 64 values of 4 bits as one 256-bit
word. Row ``slot * 36 + word`` (seven slots, 252 rows) holds the 64 values of a
position word, and macro ``q`` holds beat ``q`` of it (16 values). The tag, the
state and the age of each slot are in flops. The replacement rule is in the
interface specification.

Units
-----

===========  ===================  ================================================
Unit         Module               Job
===========  ===================  ================================================
Input        ``in_unit``          handshake, packets, tag sequence, combining,
                                  posterior words of the loading position
Store        ``comb_store``       the four store macros, slot tags and states
Banks        ``post_bank`` (8)    two posterior macros each, pin registers
Shifters     ``fwd_shift``,       64 x 8-bit rotation, read and write paths
             ``rev_shift``
Lanes        ``cn_lane`` (64)     Q FIFO, record update, R and new posterior,
                                  check parity
Records      ``rec_mem``          the three record macros
Controller   ``win_ctrl``         layer sequencer, addresses, slots, frames,
                                  fresh flags, step start and hold
Output       ``out_unit``         decisions of one position, ``do_`` words,
                                  verdicts, ``arq_`` reports
Wrappers     ``ram_2p128x64``,    SRAM macros, ICG cells and the reset
             ``ram_1p256x128``,   synchronizer
             ``ram_1p256x64``,
             ``clock_gate``,
             ``sync_2ff``
===========  ===================  ================================================

Macro instances are named so that the floorplan script finds them by query:
``g_bank[b].u_bank.u_ram_lo`` and ``u_ram_hi`` (banks 0 to 7),
``u_rec.g_ram[i].u_ram`` (0 to 2) and ``u_in.u_store.g_ram[q].u_ram`` (0 to 3),
each wrapper holding the macro as ``u_macro``. The other top-level instances
are ``u_in``, ``u_ctrl``, ``u_fwd``, ``u_rev``, ``g_lane[n].u_lane`` and
``u_out``.

The controls that reach every lane or every bit of the shifters are registered
in eight equal copies (generate blocks named ``g_copy``), one for each group of
eight lanes or 64-bit slice. The controller copies the edge mode, the edge and
update columns, the offset, ``upd_first``, ``upd_last``, ``old_take``,
``par_first`` and the write-back live flag. The shifters copy their select and
rotate amounts. A single register for all 64 lanes missed the period by 130 to
160 ps with global-route parasitics, because its net spans the lane array. The
second reset stage has five copies in the same way: input unit, controller,
banks, output unit, and the lane controls with the clock gate enables.
Synthesis keeps the copies apart, since it would otherwise merge equal
registers.

The reverse shifter's input rank takes the lane word whenever a write-back is
live and the input word in every other cycle. This equals a select on the
controller's ``load_ack``, because the controller writes the input word only in
the cycles in which it takes it, which are never live, and writes nothing in
the rest. The select then stays off the input handshake, which missed the
period by 140 ps at global route.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

The input unit hands complete posterior words to the controller, which owns
the write port and the slots.

====================  =====  ======================================================
Signal                Dir    Meaning
====================  =====  ======================================================
``load_free``         ctrl   slot ``load_slot`` may take the next position; stable
                             until ``pos_done``
``load_slot[2:0]``    ctrl   posterior slot of the next position
``load_req``          in     a word is waiting in ``load_word``, ``load_data``
``load_word[5:0]``    in     word within the position, ``column * 3 + word``
``load_data[511:0]``  in     64 posteriors in lane-position order
``load_ack``          ctrl   the word is taken this cycle
``pos_done``          in     the position's 36 words are all taken (one cycle)
``pos_tag[11:0]``     in     frame number and index of that position
``pos_len[7:0]``      in     its frame's ``L``
``pos_offset[3:0]``   in     its frame's offset
====================  =====  ======================================================

The controller hands decisions and verdicts to the output unit.

====================  =====  ======================================================
Signal                Dir    Meaning
====================  =====  ======================================================
``out_free``          out    the decision buffer is empty; the controller does not
                             start the last iteration of a step while it is 0
``dec_valid``         ctrl   a final write-back word of the retiring position
``dec_word[5:0]``     ctrl   ``column * 3 + word`` (systematic words 0 to 26 only)
``dec_bits[63:0]``    ctrl   decisions in lane-position order
``dec_done``          ctrl   the position's decisions are complete (one cycle)
``dec_tag[11:0]``     ctrl   its tag
``dec_last``          ctrl   it is the last position of its frame
``chk_valid``         ctrl   verdict of one check position, in increasing order
                             from 0 to ``L + 1`` within a frame
``chk_fail``          ctrl   any of its checks failed
``chk_frame[3:0]``    ctrl   frame number of that check position
``chk_index[8:0]``    ctrl   check position, 0 to ``L + 1``
====================  =====  ======================================================

The output unit's reports also go back to the input unit, which updates the
store's slot states from them, and every unit tells the top whether it holds
anything.

====================  =====  ======================================================
Signal                Dir    Meaning
====================  =====  ======================================================
``rpt_valid``         out    a report (the same cycle as ``arq_valid``)
``rpt_tag[11:0]``     out    tag of the reported position
``rpt_fail``          out    the position failed
``in_busy``           in     the input holds a beat, a word or a packet
``win_busy``          ctrl   the window holds a position or a step is running
``out_busy``          out    decisions, words or verdicts are pending
``seq_err``,          in     the three sticky flags, registered in the input unit
``cfg_err``, 
``retx_miss`` 
====================  =====  ======================================================

``st_busy`` is the registered OR of the three busy signals.

When the verdict of check position ``j >= 2`` arrives, the output unit reports
position ``j - 2`` as failed if check position ``j - 2``, ``j - 1`` or ``j``
failed.

Reset and clocking
------------------

There is one clock, ``clk``. ``rst_n`` is synchronized by two flops and
distributed by two more registered stages, so the internal reset asserts at the
fourth rising edge after ``rst_n`` is first sampled low and releases at the
fourth after it is first sampled high. The units take it one edge later. The
port registers of ``dm_ready``, ``do_valid`` and ``arq_valid`` clear from the
first stage, one edge ahead of the units, so no port transfers at an edge at
which the internal reset is asserted (see the interface specification). Every flop has a synchronous reset or
none, since no ASAP7 scan flop has an asynchronous one. SRAM contents are not
reset; the valid flags that guard them are. ``rst_n`` must stay low for at
least 8 cycles, longer than any handshake or pipeline the reset must clear.

Clock gates are instances of ``clock_gate`` around ``ICGx1_ASAP7_75t_L``, with
the test enable on ``scan_en``. They gate each group of eight lanes, the
shifter stages, the output buffer and the input staging. Every gate is open
while the internal reset is asserted, and the lane and shifter gates stay open
for ``R + D + W + 12`` cycles after the last read, so no register misses its
reset or its last write.

Full scan uses 16 chains of ``SDFH`` flops, stitched one gated clock at a
time and in placement order within it. Once the tree is built, each chain is
ordered again so that the flops of one leaf follow each other, which leaves
about 1,500 of the 23,625 shift paths between two leaves. The first and last
flop of a chain keep their places beside the scan pins. ``SDFH`` has ``QN``
only, so a chain inverts. The macros' ``ce``, ``ren`` and ``wen`` are held off
while ``scan_en`` is 1. ``scan_en`` reaches the flops through a tree of its
own for each chain: a ``BUFx12f`` at the chain's centre, ``BUFx8`` branch
buffers for eight leaves each and ``BUFx4`` leaf buffers for 24 flops each,
every buffer at the centre of its loads.

Clock tree
~~~~~~~~~~

The ``clk`` pin lies on the south edge at x = 248 um. The tree has two parts
below a common trunk.

- The gate tree reaches the 46 clock gates and the 39 macro clock pins. The
  gates are the lane groups' eight (1,920 flops each), the forward and
  reverse shifters' (2,135 and 1,072), the output buffer's 27 (64 each) and
  the input staging's eight.
- The register tree reaches the 1,695 ungated flops (controller, output and
  input port registers, synchronizer).

Each gate is placed at the centre of its registers. Below each gate, and
below the register tree's branches, the flops form leaves of at most 20
sinks within 50 um, each driven by a ``BUFx8`` to ``BUFx16f``. A leaf of 20
``SDFH`` clock pins and about 100 um of wire loads its buffer with about
30 fF, which keeps every clock pin near 45 ps of slew at the typical corner
against the limit of 60 ps. A lane group's gate drives about 96 leaf buffers
through two levels. A leaf whose registers lie in two groups, with at
least two of them more than 30 um from its buffer, is split: the registers
nearer the far group's centre than the buffer get a copy of the buffer at
that centre, fed from the same input, so they keep their number of stages
and the wire to them stays short. The wire, not the buffer, sets the slew at
such a far group (56.9 ps at TT on seven bank write registers 33 um from
their leaf buffer in run 18). The tree builder's dummy loads stay with the
buffer and do not count as registers. A leaf whose registers all lie nearer
their own centre than the buffer moves to that centre, with its dummy loads,
so the long wire feeds one buffer input instead of the clock pins (in run 21
a leaf of the input staging stood 38 to 54 um from each of its seven
registers, and one of them had 50.1 ps of clock pin slew at FF). The
leaves are split once more after the final legalization, which can move a
leaf buffer from its cluster's centre (12 um for a leaf of bank write
registers on run 21's placement, which left seven of them 35 to 41 um away).
A flop more than 60 um from its leaf buffer gets a ``BUFx4`` beside it, fed
from the net that feeds the leaf buffer, so that the leaf's wire ends within
its cluster (fed from the leaf in run 25, such a buffer 64.5 um from its leaf
buffer drew the leaf's wire out to it, and a register 43 um from the leaf
buffer had 59.1 ps at TT and 57.5 ps at FF after routing). A flop that the
tree builder hung straight on a branch net gets a ``BUFx4`` beside it on that
branch (on the placement of run 23, ``u_ctrl.lane_offset[23]`` sat 54.5 um
from a ``BUFx24`` that drove 11 leaf buffers, at 67 ps of slew at TT).

The tree builder balances the macros, the register tree and single gates
against the latest gated leaves with chains of ``BUFx24`` delay buffers, so
in run 14 the macros were clocked 45 ps after the flops' mean on average
(up to 92 ps) and the ungated port registers up to 61 ps after it at SS.
After the tree is built, each clock tap is moved up its chain of buffers to
the node whose arrival comes nearest the flops' mean: first the buffers that
head a subtree below a delay chain (the register tree among them), then the
macro clock pins and the leaf buffers. Only nodes within 20 um of the
present driver are taken, so the last wire keeps its length, and a move
that leaves the tap's sinks farther from the mean is undone. The macros then
sit inside the registers' arrival window, and a write port needs less hold
delay at FF behind the long select nets of the same pins.

The first and last flop of each scan chain are port registers. After the
tree, each chain end moves to the flop of its chain within 60 um whose
clock arrival lies nearest the flops' mean, and the chain is ordered by
clock leaf between them; the longer scan wire costs nothing at the shift
clock's 10 ns. A port register still more than 20 ps after the mean then
moves its clock pin alone up its leaf's buffer chain, to the node within
40 um whose arrival comes nearest the mean, and back if that is no nearer.
The moves onto a net also go back if any sink of that net is then over
60 ps of slew at SS (placement estimate): on the placement of run 23, 16 of
them went onto two ``BUFx24`` branch nets, 11 to 55 um from their drivers,
and left clock pins at up to 137 ps at SS at global route.
A port register that is still late after that, having no node within reach
of its leaf buffer, has the leaf buffer's input moved up in the same way,
with all the leaf's registers: the leaf of ``u_in.dm_ready`` and
``u_in.beat_valid`` at the west edge took its input over a 104 um wire
(60 ps at SS, 64 ps at FF after routing in run 20), which no threshold swap
on the routed database could make up at the fast corner, where that wire is
a larger part of the insertion delay. On the routed database, the ECO
measures the port registers again on extracted parasitics at both its
corners: the late arrival at SS and the early arrival at FF divided by the
early derate, so that it compares with the mean of early and late arrival
that the clock tree check takes. Each one more than 37 ps from the flops'
mean at either corner gets its leaf buffer, then the buffer above, swapped
to a faster threshold flavour (late) or a slower one (early) until it lies
within 37 ps at both, 3 ps inside the target below for the difference
between the ECO's parasitics and the check's own extraction. A register
late at one corner and early at the other is left as it is and reported. A
swap keeps every pin shape, so the clock wires stay as routed; the leaf's
other registers move with it, and the ECO's setup and hold swaps time them
after it.

Hold is repaired on the short branch: each failing path gets its delay cell
on the input pin nearest its endpoint whose setup slack keeps a floor
(100 ps after the tree, 60 ps at global route) beyond 2.5 times the
shortfall, the slow delay of the cell. Only what is left goes to the
repair's own endpoint cells, which keep 50 ps of setup after the tree and
25 ps at global route. At global route the cells are planned on its
parasitics and inserted under placement parasitics, with the routes brought
up to date once a pass, since a cell inserted under global-route parasitics
reroutes the dirty nets each time, and a macro's data pins keep 20 ps more
than the 10 ps of margin there, since legalizing and routing took about that
from the cells before the bank macros in runs 15 and 16. The routed ECO
slows the cells of each path that still misses hold by a threshold swap
(SLVT to LVT, LVT to RVT), nearest the endpoint first and only where 40 ps
of setup slack stand at the cell's outputs; a path without such a cell has
its cell nearest the endpoint with 10 ps slowed on trial, and the swap is
undone if the cell's outputs then keep less than 10 ps. Each net over the
slew limit gets a faster driver the same way. A path that the swaps leave under 3 ps
of hold slack gets a delay cell on its short branch, chosen as at global
route; the cells are made on the routed database and their nets routed
again, and a routing attempt that stops on a pin without access point
(DRT-1231) is repeated with that pin's net routed again as well, up to four
attempts. Slew and capacitance are therefore
closed before routing: global routing repairs them with 30% of slew and 10%
of capacitance in hand, and once more on its final routes after the hold
repair, since in run 17 the repairs' rerouting left 24 pins over the limit
that the last estimate had not been asked about. In run 14 four delay cells
on the record macros' write data, which the row select nets also use, cost
101 ps of setup after routing. ``7_grt_hold_cells.txt`` lists every delay
cell on a path with less than 25 ps of setup slack.

The tree is held to these targets on the routed design (``make
check-clock-tree``, every corner, functional mode):

=======  =========  ============  ===========  ==============  ==========
Corner   Mean       Skew across   Port         Port register   Clock pin
         insertion  the flops     registers    limit           slew
=======  =========  ============  ===========  ==============  ==========
SS       520 ps     130 ps        40 ps        47.05 ps        75 ps
TT       420 ps     110 ps        40 ps                        54 ps
FF       360 ps     100 ps        40 ps                        50 ps
=======  =========  ============  ===========  ==============  ==========

The port register column gives how far a port register may lie from the
flops' mean insertion delay, against the sign-off limit of 5% of the period
at SS. The clock pin slew at TT keeps 10% from the sign-off limit of 60 ps.
The insertion delay and skew targets hold the hold repair and the modem's
balancing to the figures of the current tree with about 15% in hand. The
modem balances its own registers against the block's mean insertion delay,
which the timing abstract of each corner gives (see the integration notes).

Floorplan
---------

The bounding box is square. Its northeast quarter belongs to the carrier
equalizer, and nothing of the block is drawn there on any layer. The block is
the L that remains: the southwest square at the inner corner, the northwest
arm and the southeast arm.

=======================================  ===========
Figure                                   Value
=======================================  ===========
16 ``fakeregfile_128x64`` (8.36 x 33.6)  4,494 um2
3 ``fakeram_256x128`` (16.72 x 84.0)     4,213 um2
4 ``fakeram_256x64`` (16.72 x 42.0)      2,809 um2
Macros                                   11,516 um2
Cells after synthesis, with scan flops   15,932 um2
Utilization at start                     46%
L area                                   59,643 um2
Bounding box                             282 x 282 um
=======================================  ===========

The plan estimated 10,000 um2 of cells (about 50,500 cells). The first
synthesis of the full RTL gave 100,639 cells and 15,932 um2 once the flops
were swapped to their scan twins, about twice the estimated count but only
1.6 times the area, because the lanes map to many small gates (about 750 cells
a lane against 240 planned). ``(15,932 + 11,516) / 0.46 = 59,670 um2``, and
three quarters of a 282 um square is 59,643 um2, so the box is 282 x 282 um.
The outline is frozen at RTL freeze.

===================================  ============================================
Region                               Contents
===================================  ============================================
Inner corner                         shifters, controller, bank address drivers
Along both arms                      the 64 lanes in eight groups
Northwest arm, lower edge            banks 0 to 3, the two macros of a bank
                                     mirrored about a shared register channel
Southeast arm, upper edge            banks 4 to 7 in the same form
West edge                            ``dm_`` pins, input unit, store macros
Beside the lanes                     the three record macros
South edge                           ``do_``, ``arq_``, ``st_``, ``scan_``,
                                     ``clk``, ``rst_n`` pins, output unit
===================================  ============================================

The farthest bank lies about 110 um from the inner corner, which one register
stage covers on M5 and M6. The shifters get a lower placement density and the
channels between macros get soft blockages.

Power
-----

Signals use M1 to M7, and the supply uses M1, M2 and M5 to M9. The block's
``VDD`` and ``VSS`` pins are its M9 straps. Static drop is held to 1% of the
0.7 V supply (7 mV) per rail inside the block, which leaves 2% of the 3% to the
modem grid and its bumps. IR analysis uses 1.0 mW per ``fakeregfile_128x64``,
1.6 mW per ``fakeram_256x128`` and 1.1 mW per ``fakeram_256x64``.

The grid is sized for the power of the bench workload at the typical corner,
229 mW in run 13, which is 327 mA per rail and 3.8 W/mm2 over the L. Note that
the sign-off command adds the macro figures above to the macros' own Liberty
power, so each bank macro counts 6.9 mW and the 23 macros 140 mW of the total.
The 16 bank macros therefore draw about half of the current, in two rows.

=====  =========  ========  ==============  ===========================================
Layer  Direction  Width     Pitch of a      Role
                  (um)      pair (um)
=====  =========  ========  ==============  ===========================================
M1     across     0.018     0.54 (rows)     cell rails
M2     across     0.018     0.54 (rows)     rails, joined to M1 along their length
M5     up         0.12      2.7             via stacks from M2 at every crossing
M6     across     0.288     5.4             joins the M5 straps
M7     up         0.544     5.4             joins M6 to M8
M8     across     1.6       10.8            joins M7 to M9
M9     up         1.6       10.8            supply pins
=====  =========  ========  ==============  ===========================================

The sizes follow from where the drop arises. A rail pair has about 95 ohm over
2.7 um, and a single-cut stack from M2 to M5 about 46 ohm, so a 60 uW clock
buffer 3 um from its stack sees several millivolts on its own rail. With M5
pairs every 2.7 um no cell lies more than 1.35 um from a stack. Above M5 the
drop of a strap between two crossings grows with the square of its length, so
M6 and M7 at 5.4 um and M8 and M9 at 10.8 um (half the pitch of run 13) cut the
upper layers' part by four or more. Vias above M6 use the cut pitches that the
rule deck needs (0.078 um from M6 to M8, 0.114 um from M8 to M9).

Each macro has its own grid over its whole outline: M5 pairs every 2.7 um over
the macro's M4 supply pins, with M6 and M7 as in the core, so a bank macro's
current reaches M8 inside its own outline. Run 13's grid left the rows beside
the macros and in the bank channels fed from one side, and those held the
worst drop.

===========================================  =========  =========
Grid                                         VSS        VDD
===========================================  =========  =========
Run 13 grid, sign-off                        2.99%      2.56%
This grid on run 13's placement (trial e8)   0.75%      0.76%
===========================================  =========  =========

The trial re-built the grid on run 13's placed cells and solved it with the
same per-instance power and M9 feed as the sign-off command. The signed-off
figure of the current layout is in the README.
