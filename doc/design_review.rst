Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it. A second reading of the plan added four more
cases (S1 to S4). Each row gives the failing case, its severity, the fix that
the specification now carries, and the test or run that covers it. The last
column says whether that test or run has been made.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - R1
     - A column of pattern (0,1,2) lets the last step of a frame, whose
       iterations wrap from (L-1, row 0) to (L+1, row 2), read a block while
       it is still being written, and the same entering the tail pass.
     - high
     - Only patterns (0,2,1), (1,0,2) and (2,1,0), four columns each.
     - Model tests ``test_no_shared_block_for_any_length`` (every L from 4 to
       255 with the tail pass) and ``test_walk_detects_pattern_012``; bench runs ``short`` (L = 4) and
       ``workload`` bit-exact.
     - yes
   * - R2
     - The lane formed ``Q = P - R_old`` on retired edges and replaced their
       ``R``, so a bit already sent entered its check with the wrong sign.
     - high
     - An edge to a retired position carries ``Q = P`` and is never written.
     - Model tests ``test_converges_at_5_db`` and ``test_fails_at_3_db`` and the bench's bit-exact comparison.
     - yes
   * - R3
     - A gated staging register kept its state through reset; ``do_valid``
       could stay 1; a lane gate closed on a held controller; the ports were
       promised quiet while the synchronizer still lagged.
     - high
     - Gates open during reset and for ``R + D + W + 12`` cycles after the last
       read; the reset lag (4 cycles), the minimum ``rst_n`` low time (8
       cycles) and the loss of beats in the lag are specified.
     - Bench runs ``reset_word``, ``reset_stall``, ``reset_decode`` and
       ``reset_random`` (minimum length from a random start), each with an access
       in the first cycle after the release.
     - yes
   * - R4
     - Two wrong bits of position p cancel in one check of check position p
       and show in p + 1, so p was reported good.
     - medium
     - Position p fails when check position p, p + 1 or p + 2 fails.
     - Bench run ``cancel``, whose case the model test ``test_cancel_case``
       checks to pass check
       position p and fail p.
     - yes
   * - R5
     - Tags repeat in every frame, so a copy of another frame matched.
     - medium
     - 12-bit tags with a 4-bit frame number; a copy is used only on a full
       tag match; a miss sets ``st_retx_miss``.
     - Bench run ``retx`` (copy held, copy evicted, same index in another
       frame).
     - yes
   * - R6
     - A store read and the write of a combined copy met on a single-port
       macro at a distance of four beats, and at any distance with gaps.
     - low
     - Read-to-write distance of two cycles, with beats entering the store
       in order, so a read never meets a pending write on its macro (no hold
       is needed).
     - Bench runs ``retx`` with ``dm_valid`` gaps of 1 to 4 cycles.
     - yes
   * - R7
     - A packet for the next frame changed L while the current frame decoded.
     - medium
     - The configuration travels with its frame; a packet inside a frame is
       discarded and sets ``st_cfg_err``.
     - Bench run ``frames`` (different L, offset and scale back to back, a
       packet in mid-frame).
     - yes
   * - R8
     - Step 0 waited for write cycles that only a running step frees, and the
       last steps waited for the next frame.
     - medium
     - The input writes in every free write cycle, idle included; a step waits
       for position k + 4 only when it lies in the frame.
     - Bench run ``short`` (one frame of L = 4, then idle).
     - yes
   * - R9
     - Balancing the modem's tree to the block's clock pin puts the registers
       one insertion delay late.
     - high
     - Port budgets count from the mean register arrival; the modem takes the
       block's insertion delay from the timing abstract.
     - ``make views`` writes a timing abstract for each mode and corner
       from the routed database, ``make dropin`` holds its port timing to
       the flat block's within 5 ps with four instances placed, and the
       integration notes give the mean insertion delay at each corner.
     - yes, on run 26's database (SIGNOFF PASS)
   * - R10
     - 2% of drop for the block left the modem grid short.
     - medium
     - 1% inside the block, 2% for the modem grid and bumps.
     - Sign-off ``ir``. Run 13 measured 2.99% on VSS and 2.56% on VDD, over
       the block's 1%. The grid derived from the workload's power
       (specification, section Power) gives 0.746% on VSS and 0.759% on VDD
       in the sign-off of runs 18 to 22, 25 and 26.
     - yes, passed (run 26)
   * - R11
     - The size limit allows three times the estimate.
     - medium
     - None: synthesis settings alone move the count by half. The first
       synthesis is compared with the estimate by unit.
     - Trial-netlist cell report by unit.
     - yes
   * - R12
     - The goals did not bind the lane count or the two latencies.
     - medium
     - A goal holds the lane count between 48 and 96; R and W are shown by a
       unit simulation and by timing on the routed design.
     - ``make latency`` (seen to fail on a deeper pipeline) and
       ``make check-latency-timing`` on the routed design (R = 5 and W = 4
       register stages, every stage with at least 228 ps of setup slack at
       the slow corner, run 13; R = 5 and W = 4 again in run 26, every stage
       with at least 48.1 ps).
     - yes
   * - R13
     - With a two-rank shifter the read latency had no cycle spare.
     - low
     - The shifter's input rank is fed straight from the macro, which gives
       R = 5 and W = 4.
     - ``make latency``.
     - yes
   * - S1
     - In arrival-order replacement, every arrival after a long frame evicted
       the copy that the retransmission needed next, so none combined.
     - high
     - Slots are FREE, PENDING, HELD or PASSED; a copy stays until its report
       passes it or it ages out; an arrival with no free slot is not stored;
       a combined copy is written back in place.
     - Bench run ``retx`` and the model tests ``test_allocation``,
       ``test_match_by_full_tag`` and ``test_held_slot_ages_out``.
     - yes
   * - S2
     - A retired edge carries ``Q = P``, which holds the check's own last
       message, so a check can flip a bit without new evidence.
     - medium
     - Open. The exact message needs the check's last message on each retired
       edge, 16 more bits a check, and the record macros' single ports have
       two cycles spare in twelve where the extra rows need three. The model
       measures both rules.
     - Model test ``test_own_vote_against_extrinsic`` (both error rates).
     - yes
   * - S3
     - Resending only the failed position would be taken as the first
       position of a frame and shift every later frame.
     - medium
     - A retransmission resends the whole frame in order after its packet; a
       position out of sequence is dropped beat by beat with ``st_seq_err``.
     - Bench run ``badtag``.
     - yes
   * - S4
     - After a reset in mid-position the input could not find the position
       boundary.
     - medium
     - After reset the input drops data until a packet, and every frame starts
       with a packet.
     - Bench run ``reset_word``.
     - yes
   * - S5
     - All four columns of one coupling pattern inverted at one position form
       a word of weight 768 that meets every check, because each row has four
       edges of each pattern and a circulant maps the all-ones block to
       itself. The model decoded the last position of a frame into such a
       word and reported it passed (2 of 200 frames at 4.0 dB).
     - medium
     - Open. Twelve columns cannot be split into three odd counts, so every
       protograph of this family has such words; the verdict cannot see
       them. The rate of undetected positions is measured and stated in the
       specification.
     - Model test ``test_converges_at_5_db`` (undetected count).
     - yes
