Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was worked through as a
concrete case. The last column names the test or run that covers it, and a
row whose test has not landed says ``open``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The hot counter sweeps all 512 buckets, so with E overflow entries in
       use each probe stalls about E/512 cycles on chain walks. At E = 1,024
       the hot slice manages about 16.7 M/s instead of 31.75 M/s and total
       intake falls to about 27 M/s.
     - serious
     - Per-bucket chain key filter, rebuilt by walks, so a probe walks only
       on a possible match. Free ways are refilled from the chain head.
     - Engine full-length runs with the pool at 256 entries per slice
       and full: 50.0 M INC/s, 25.0 M/s to the hot counter (``enginetb-
       full``, runs/engine-full-length.rst)
   * - R2
     - One trigger could release 68 commands (4 ways and a 64-entry chain).
       At 114 ns per SDRAM read the last leaves about 7.6 us late.
     - serious
     - Fan-out and chain length limits, registers with defaults derived from
       the 2 us bound. Excess posts are rejected with a status.
     - ``eng_r2_fanout``, ``eng_r2_fanout_raised``, ``eng_r2_burst``,
       ``eng_r2_burst_raised``, ``eng_r2_walk``, ``eng_r2_countwalk``;
       at the pins ``top_s6_worst_burst``, ``top_s7_one_bank_burst`` and
       ``top_s8_count_walk_burst`` (all pass, worst 1,912 ns at b87e67c)
   * - R3
     - 64 posts back to back queue 7.3 us of SDRAM writes, and a release
       triggered right after waits about 3.9 us behind them.
     - serious
     - Release reads go ahead of queued writes. A read of a handle whose
       write is queued is served from the write queue.
     - ``top_r3_post_burst`` (738.5 ns at the pins behind 64 POSTs,
       runs/latency-defaults.rst);
       store unit test, read-after-write and release behind 64 posts
       (``dstore-test``)
   * - R4
     - A 16-bit stamp compare reverses post order once two live stamps are
       2^15 apart, and a model using the same compare would agree.
     - serious
     - Ways ordered by fill rank, the chain already in post order. The stamp
       is carried but never compared. The model orders by true post order.
     - ``eng_r4_stamp``; generated ``stampwrap`` runs; model unit test
       of the stamp pair ``c000`` and ``4001``
   * - R5
     - A release at sequence number 0xFFFFFFFF never leaves while an idle
       slice reports horizon 0, and the link stops after about 83 s.
     - serious
     - Serial-number compare with a live window far below 2^31.
     - ``eng_r5_seqwrap``, ``eng_r5_seqwrap_stacked``; message model
       ``message_window``
   * - R6
     - Four equal-threshold way matches need four pushes in one cycle, and a
       walk on one slice holds every other slice's releases, so a release
       FIFO fills with no stall to stop it.
     - serious
     - Queue stall when the records do not fit. Up to four pushes in one
       cycle.
     - ``eng_r6_fourway``, ``eng_r6_walkpause``; pipeline model with
       both stalls (``slice_mixed``, ``slice_deep``)
   * - R7
     - The clock-loss divider inside the rx reset never toggles again, a
       reset write pointer makes a Gray jump, and full credits at link-up
       overrun unread words.
     - serious
     - Divider and committed count outside the rx reset. Monitor masked
       during the gearing restart. Credits at link-up equal free space.
     - ``top_r7_clock_stop`` (three stops, 644 unread words at the
       first); link unit test, clock stop and return
   * - R8
     - An eng reset with reads queued in the mem domain shifts every later
       release, and a tx reset clears RELEASE messages whose handles have
       returned.
     - serious
     - Eng reset held until mem and tx acknowledge a flush. A message stays
       in the transmit queue until the partner acknowledges it.
     - ``top_r8_tx_reset``, ``top_reset_eng``; store unit test, eng
       reset with reads outstanding
   * - R9
     - Rows 35 to 56 hold only 8 A/B pairs against 9 receive lanes and a
       clock pair, so the receive gearing spans banks 6 and 7 and needs a
       bridged edge clock.
     - serious
     - Receive edge clock bridged with ECLKBRIDGECS like the transmit one.
     - Whole image placed and routed with ECLKBRIDGECS on both sides and
       no ``--allow-fabric-eclk`` (runs/image.rst); ``pinout-check``
   * - R10
     - The slice tables need 30 block RAMs (9 + 13 + 7 + 1), not 28.
     - minor
     - Estimates corrected. Nothing padded or cut.
     - ``slice-ooc``: 30 block RAMs per slice; whole image 150 block
       RAMs (runs/image.rst, specification section Resources by unit)
   * - R11
     - Out-of-context runs insert no I/O cells, so a link unit with its
       gearing cannot be timed alone.
     - minor
     - Gearing timed in the full image. Out-of-context boundary above it.
     - ``link-ooc`` above the gearing at 200 MHz; the 150 MHz figures of
       the whole image (runs/image.rst)
   * - R12
     - POST(c, v+2), INC(c), INC(c) on consecutive cycles: the POST writes
       the bucket in the cycle the second INC reads it, the block RAM returns
       the old row, and the POST is never released.
     - serious
     - Every table write, the walker's too, held one more cycle and
       forwarded. The pipeline model returns unknown data on a colliding
       read.
     - ``eng_r12_backtoback``; the ASIC SRAM model returns X on a
       colliding read in four-state runs (``enginetb-icarus``); pipeline
       model with the collision rule
   * - R13
     - With heads 10 and 12 on two slices and every horizon above both,
       picking 12 sends it before 10. A horizon that passes t in the cycle
       t's record is pushed lets a later trigger leave first.
     - serious
     - The arbiter sends the smallest head, and only below every other
       horizon. A horizon passes t only once t's records are readable.
     - ``eng_r13_merge``, ``mur_live_window``; pipeline model's horizon
       invariant

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - Committing a four-word POST moves a word-granular Gray write pointer
       by four, so a skewed sample can read a pointer behind the read pointer
       and replay old words.
     - serious
     - The crossing carries a Gray count of committed messages, which moves
       by one per commit and is kept outside the rx reset.
     - Top-level testbench check on every case: the crossed count moves by
       at most one Gray step per rx_sclk cycle outside a FIFO clear (seen to
       fail on a binary count, 0001 to 0002)
   * - S2
     - With transmit credits exhausted and the receive FIFO full of INCs, a
       CREDIT from the partner waits behind the INCs that wait for release
       space, and the link deadlocks.
     - serious
     - CREDIT is a link-layer word, exempt from flow control, decoded before
       the receive FIFO and sent ahead of queued messages.
     - ``top_s2_credit_deadlock``
   * - S3
     - A tx reset clears the indication that removes a sent RELEASE, which is
       then sent twice. An rx reset from a register while the partner holds
       credits loses whole INCs.
     - serious
     - Messages are kept until acknowledged. At link-up each side reports
       how many it accepted and the peer resumes after them. Sessions mark a
       restarted side.
     - ``top_r8_tx_reset``, ``top_s3_rx_reset``; link unit test, rx
       reset and six tx resets alone
   * - S4
     - An eng reset clears the read pointer but not the committed write
       pointer, so old messages run again on the cleared engine, and the
       credits are never exchanged again.
     - serious
     - An eng reset takes the link down, clears both pointers with the
       receive clock running and starts a new session and handshake.
     - ``top_s4_eng_reset``
   * - S5
     - An asynchronous mem reset during a WRITE can leave CS#, CAS# and WE#
       low while the address changes, so the SDRAM writes another pending
       descriptor.
     - serious
     - The controller stops at the end of its current access with the
       command pins deselected before the reset is asserted.
     - ``top_s5_mem_reset``; store unit test, mem reset alone
       mid-traffic with a request in the first cycle after
   * - S6
     - A 14-release trigger behind an 18-entry walk leaves after 2.36 us,
       and two adjacent 14-release triggers after 3.6 us.
     - serious
     - Both limits derived from a budget of measured figures for a stated
       worst burst, with the walk overlapping the store's service and a
       count-walk term: fan-out limit 5, chain limit 17. The store keeps two
       copies of each descriptor and the link's paths were shortened so that
       the sum fits.
     - ``top_s6_worst_burst`` (1,432 ns), ``top_s7_one_bank_burst``
       (1,432 ns), ``top_s8_count_walk_burst`` (1,912 ns), all at the
       defaults (commit b87e67c)

Release horizon review
----------------------

The change that gives releases their own horizon was reviewed the same way,
on its written proposal. No case broke the order contract, the reply
merge, the window guard or deadlock freedom.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - T1
     - If the S2 finding is set from ``!immediate`` alone, an INC held in S2
       behind a count walk and three READs is passed, and slice 1's later
       trigger leaves before the INC's release.
     - minor
     - The finding is set only for a POST, and an INC in S2 always holds
       the release horizon.
     - ``eng_merge_heldinc`` (an RTL copy with the finding set for INCs
       fails it); testbench release horizon check
   * - T2
     - No case reached an immediate POST entering S2 right after a POST
       found not immediate there, so a finding that survives an advance went
       unseen by every quick case.
     - minor
     - The finding is cleared at every advance. The case is added, and the
       testbench checks in every cycle that no message that can still
       release is behind the release horizon shown.
     - ``eng_merge_settled`` (an RTL copy that keeps the finding fails it);
       ``inject_horizon_ahead`` shows the check fail
   * - T3
     - The out-of-context harness of ``engine-ooc-router`` leaves the
       arbiter's new ``release_horizon`` input undriven, so synthesis drops
       the changed compares and the figure is that of the old arbiter.
     - minor
     - The harness needs 128 more stimulus bits for the input. Until it has
       them the target is not a valid figure for the arbiter.
     - Router and arbiter timed with a harness that drives the input
       (see the router and arbiter section); the committed harness is open
   * - T4
     - Count walks on slice 0 hold the READ replies of slice 2 until its
       reply FIFO fills. An INC behind the waiting READ holds slice 2's
       release horizon, so a release on slice 1 still waits for all eight
       walks (142 cycles).
     - minor
     - None in the RTL at first, because that INC may release. Fixed later
       by the walk debt and reply FIFOs of 32 records (walk admission
       review below).
     - ``eng_merge_replyfull`` (146 cycles before the fix, 19 after);
       ``eng_walk_replyfull`` (22 cycles); ``top_s9_replyfull_burst``
       (1,485 ns at the pins, 4,165 ns on the engine before the fix)
   * - T5
     - The message model asserts that every record is older than the other
       slice's unfinished message, which a release may now pass.
     - minor
     - Releases are checked against the other slice's queued message only
       when it will release. Replies keep the plain check.
     - Message model, all four configurations

Walk admission review
---------------------

A proposal to bound count walks was reviewed the same way before it was
built: a walk debt of ``2 (V + 2)`` messages set by each count walk, a new
POST status 5 for a count walk refused while debt is owed, and reply FIFOs of
32 records. The built rule (engine section, Walk debt) takes the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - W1
     - A debt of ``2 (V + 2)`` leaves no margin. With random arrivals of the
       full-load profile at the hot slice and every POST able to walk, an INC
       waited about 1.9 count walks. A host that times a walking POST to the
       cycle the debt is paid, with refill walks at its other releases, loads
       the hot slice past one message per cycle.
     - serious
     - The debt is ``4 (V + 2)`` and every walk adds to it, INC full and
       refill walks included, although INC walks are never refused.
     - ``top_s11_dense_walks`` (1,525 ns at the pins);
       ``top_s10_walks_back_to_back`` (1,845 ns, 3,005 ns before); reference
       model unit tests of the charge
   * - W2
     - The debt falls with messages, not time. On an idle slice, five POSTs
       of one trigger into a bucket with a chain of other keys store two and
       refuse three, and a host that retries needs up to ``4 (V + 2)``
       attempts in all.
     - serious
     - None in the RTL. A rule based on occupancy would make status 5 depend
       on timing, and the model could no longer predict it. The engine
       section states the retry cost and that any message of the slice pays
       debt, and the README lists it.
     - ``eng_walk_refusal`` (the boundary with and without an idle cycle);
       reference model unit tests of the boundary
   * - W3
     - An INC full walk of 17 entries followed by a count-walking POST held
       another slice's replies for 38 cycles, enough to fill a 32-record
       reply FIFO with READ replies.
     - minor
     - INC walks add to the debt, so the POST is refused. Two INC walks back
       to back are two triggers with walks, the burst the budget covers.
     - ``eng_walk_refusal``, ``eng_mur_debt_walk_ahead`` (a POST refused
       right behind an INC full walk and a refill walk)
   * - W4
     - Status 5 was not carried through the reject counts, the trace's
       REJECT detail or the handle return rule, and the reply record is 144
       bits, not 141.
     - minor
     - Count register 0x074, a lane 1 REJECT with detail 5 and no WALK, one
       ``df`` transfer per status 5 completion.
     - ``regs-test`` counts group; ``eng_walk_handles`` (728 handle
       returns); engine regression trace compare
   * - W5
     - Trigger walks have the same cost and no admission. With 63 buckets of
       the hot slice each holding four ways and 16 parked chain entries, and
       every POST of the full-load profile appended at chain position 17,
       each release needs a full walk of 17 entries and the hot slice needs
       1.39 cycles per cycle.
     - serious (in the design before the change)
     - Open. The release rate from chain tails that one slice sustains is
       stated in the latency section, and the README lists it.
     - ``top_s12_chain_tail_triggers`` (3,485 ns at the pins) and, for INCs
       whose filter hits with no match, ``top_s13_false_filter_hits``
       (3,858 ns), both known misses

Cancel plan review
------------------

The plan for the cancel command was reviewed the same way before the
specification was written. The specification's section Cancel takes the
fixes below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - The pending count was taken with the value's forwarding in S2, but a
       POST's store decision is made in S5 or after a walk. POST(X, 3),
       CANCEL(X), INC(X) three times: the CANCEL reads 0 and the third INC
       releases the cancelled command. With an INC in S3 releasing X's only
       command, the CANCEL reads 1 and opens a dead entry that never empties.
     - serious
     - The pending count and the generation change in S6 and are forwarded
       to S2 to S5 as the next stamp is.
     - ``slice_cancel`` (Murphi) and its selftest copy with the count taken in
       S2; ``eng_cancel_c1``, which fails on that fault in the RTL
   * - C2
     - Freeing every dead way in a bucket write gives up to four handles a
       cycle, against one per two cycles that the store's return takes, so
       S6 stalls for about 80 us or a 1,536-handle queue costs two block
       RAMs per slice.
     - serious
     - At most one reclaim per scrub step, through a return queue of 8
       handles whose filling stalls S6 and changes no result.
     - ``eng_cancel_c2``: 2,048 reclaims with the return queue's high-water
       mark at 1, and a reclaim that loses its handle fails it
   * - C3
     - A refill that skips dead chain heads walks the whole chain: 16 dead
       entries behind a way of the hot counter make each of its INCs walk 16
       entries, and the eighth release of eight such buckets leaves about
       2.8 us after its INC.
     - serious
     - A refill moves a dead chain head into the freed way as it moves a
       live one.
     - ``eng_cancel_c3`` with a 32-cycle latency limit, which a refill that
       skips dead heads fails; ``top_cancel_c3`` 885 ns worst at the pins
   * - C4
     - Reclaim in idle cycles made results depend on timing: a POST sent at
       once after a CANCEL is rejected with status 2, and the same POST sent
       after an idle spell is stored and released.
     - serious
     - Scrub steps follow every eighth message of the slice's own stream,
       never idle cycles, and the model runs the scrubber step for step.
     - reference model tests of the scrub schedule; ``eng_cancel_c4_dense``
       and ``eng_cancel_c4_idle``, one stream with and without idle cycles,
       equal to the model
   * - C5
     - A retry status for a CANCEL that finds the dead table full is not
       live on a quiet slice, because scrub steps advance only with that
       slice's messages.
     - serious
     - Such a CANCEL is preceded by hold steps until it has room, and the
       specification states the rate up to which this never happens and the
       longest hold.
     - ``eng_cancel_c5``; ``top_cancel_repeat`` at the pins, 8 of 10 CANCELs
       held, 1,623 hold steps, longest CANCEL to CANCELLED 195,485 ns

Cancel specification review
---------------------------

The specification's section Cancel, as first written, was reviewed by a
reviewer who had no part in it, with the RTL of release 1.0 beside it. The
section was then changed as below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - K1
     - CANCEL(X) then INC(X) back to back: the CANCEL writes the new
       generation in S6 in the cycle in which the INC compares in S5 with the
       old one, so the INC releases the cancelled command and the pending
       count wraps to 4,095.
     - serious
     - The S5 compare takes the generation of a CANCEL of its counter in S6
       in the same cycle.
     - ``eng_cancel_neighbours`` and ``eng_cancel_c1``, which fail without the
       S6 generation term; Murphi selftest copy without it
   * - K2
     - A chain step inserted behind an INC whose refill walk unlinks the
       step's cursor unlinks that entry a second time: the pool holds it
       twice and a later entry of the chain leaks.
     - serious
     - A step's phase is set only by steps, and its cursor is taken as it
       stands after the cycle in which it moves into S6.
     - ``slice_cancel_chain`` and ``slice_cancel_walk`` (Murphi);
       ``eng_cancel_chain``
   * - K3
     - The rule that sent the scrubber back to the row phase on any walk of
       its bucket stops all progress when INCs keep walking that bucket, so
       dead entries behind it never free and every later CANCEL holds.
     - serious
     - Walks of the bucket correct the cursor, the last kept entry and the
       number left instead, and an unvisited entry moved into a way makes the
       bucket's row phase come again.
     - Murphi selftest copy without the walk bookkeeping; ``eng_cancel_chain``
       and ``top_cancel_chain``, a walk during the bucket's scrub
   * - K4
     - Cancel terms were missing from the latency sum: a scrub step between a
       count walk and a trigger, a CANCEL that waits for an empty pipeline
       just ahead of a trigger, and a reclaimed handle in the store's return
       stage in the cycle before a release.
     - serious
     - A CANCEL waits only when its room is not certain, which never happens
       within the stated cancel rate. The other terms go into the latency
       budget.
     - latency section, Scrub steps (one step slot, 20 ns).
       ``top_cancel_df`` against ``top_cancel_df_reads`` (the same stream with
       READs for the CANCELs): 53 reclaimed handles on ``df`` in eight burst
       windows, worst release 1,512 ns against 1,472 ns, a difference that
       reclaims dropped before ``df`` leave as it is, so it is step slots.
       A returned handle in the store took the lookup from a release and
       could hold a read's own handle, which added up to 53 ns on six
       backgrounds generated outside the repository, and 26 to 27 ns on three
       of the seven ``run.py --group df`` cases against a copy that drops
       reclaimed handles. The store now gives releases the lookup and takes
       returned handles into the free list only while no read is open, so
       the term is gone: each ``run.py --group df`` case's worst release
       equals that of the dropping copy, and the store's unit test checks
       ``rel_ready``, the lookup and the ``rd`` times with ``df`` streaming
   * - K5
     - Steps of more than one S6 cycle break the walk debt's cover: with row
       steps that refill, the hot slice runs at 0.914 of a message a cycle
       and a second count walk is admitted with messages still queued.
     - serious
     - Each S6 cycle of a step beyond the first charges 4 messages of debt.
     - ``eng_cancel_c4_dense``, which fails when a chain step charges no debt
   * - K6
     - The router dropped every opcode but INC, POST, READ and the counter
       accesses, so a CANCEL would be dropped unanswered.
     - minor
     - CANCEL is accepted, numbered and sent to its slice.
     - every ``top_cancel_`` case, each of which fails with CANCEL removed
       from the receiver's engine opcodes
   * - K7
     - A POST may not take a dead way, which the plan allowed, and no reason
       was written. With ``chain_limit`` 0 a POST into four dead ways is
       rejected until the scrubber reaches them.
     - minor
     - The reason is written (a second reclaim source in the POST's own S6
       cycle and a table compare in the way choice).
     - none needed
   * - K8
     - The pass bound left out the bucket in progress when the CANCEL came.
     - minor
     - The window counts the bucket in progress (``chain_limit + 1``
       steps). Its pass bound was later found wrong (K13).
     - specification only; the window as a whole is run in K13's cases
   * - K9
     - A CANCEL reaching S6 with the reply FIFO full would overflow it.
     - minor
     - It waits for reply room as any message without a walk does.
     - ``eng_cancel_replyfull``, which fails when a CANCEL completes with
       the reply FIFO full
   * - K10
     - The flip-flop growth was not derived, and a return queue in
       flip-flops would pass the bar.
     - minor
     - The return queue is in LUT RAM. The growth is measured out of
       context.
     - runs/cancel.rst, 3,986 flip-flops (+6.0%) out of context at 9fe6c8d

Scrub step rule review
----------------------

The one-second runs with cancel traffic showed the scrubber starved by the
first skip rule. Its replacement and the cancel rate window were reviewed by
a reviewer who had no part in them, with concrete streams worked through the
reference model and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - K11
     - A periodic step skipped under any walk debt: at the full-load hashed
       profile INC walks keep the debt up, 37% to 55% of the steps were
       skipped, and CANCELs within the stated rate waited for hold steps.
     - serious
     - A step is skipped only while a count walk's own debt ``D_c`` is
       unpaid.
     - runs/engine-full-length.rst, the one-second cancel runs before and
       after
   * - K12
     - With a count-walk flag that any INC walk clears, a POST that count-walks
       16 entries, then an INC whose refill walk clears the flag, then a row
       step with a refill, put the step's two extra cycles between the count
       walk and the trigger: 40 ns beyond ``T_b``, 2,005 ns at fan-out 5 and
       chain 16.
     - serious
     - ``D_c`` is a count of its own, set by the count walk and paid by
       every message, walks included, so no INC walk ends it.
     - ``eng_cancel_skip_mixed``, which fails when an INC walk clears or
       does not pay ``D_c``; ``eng_cancel_skip_count`` and
       ``eng_cancel_skip_inc`` for the skip itself
   * - K13
     - The window counted each stored entry once per pass. A stream that
       releases each full chain just behind the scrubber and fills another
       ahead of it makes every bucket cost ``chain_limit + 1`` steps, and a
       CANCEL 28,824 messages after the first of two waited for 1,309 hold
       steps in the model and the RTL.
     - serious
     - A pass is bounded by ``512 x (chain_limit + 1) + 3,072`` steps, so the
       window is 94,351 messages at the default limits and the stated rate
       about 670 CANCELs per second on the hot slice.
     - ``eng_cancel_window_old`` (the stream at the old window, 1,309 hold
       steps) and ``eng_cancel_window_turnover`` (the third CANCEL at the
       new window, no hold step); the one-second and 10 ms runs with
       CANCELs at the stated rate, no hold step

Protocol model findings
-----------------------

The Murphi models were run on the plan as specified. Their counterexamples
are kept here with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - M1
     - LINKUP copies from an earlier link-up attempt are still in flight and
       look current, so a side goes down in the middle of a POST or rewinds
       to an old ack and accepts one INC twice.
     - serious
     - LINKUP carries try numbers, and only a LINKUP echoing the current try
       brings a side up, starts sending or takes it down.
     - message model ``message_faults``; ``top_stale_linkup`` (six stale
       LINKUP replays at the pins); link unit test, stale LINKUP in
       handshake and while up
   * - M2
     - INCs that release nothing keep being numbered while a record waits at
       a held output, so the live window passes 2^31 and the merge
       deadlocks.
     - serious
     - The router stops numbering while any head or horizon is 2^30 or more
       behind.
     - message model ``message_window``; ``mur_live_window``

Lane check review
-----------------

The lane check after training, and the link-up change that it needs, were
reviewed by a reviewer who had no part in them, with concrete cases worked
through the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - L1
     - The partner's word changes during our data-lane sweep, from TRAIN to
       CHECK as its receiver aligns or to TRAIN and back around its eng
       reset. The watch that holds the change fails on lane 4 and splits its
       eye, and the lane takes the centre of one part, with 3.2 taps of
       margin in place of 12 in the worst case.
     - serious
     - A data-lane tap that fails after a good one, or at tap 0, is watched
       again 64 cycles later, and a lane is good there when either watch
       finds it good. Letting the second watch decide alone would let a
       change inside it fail a lane that passed the first, at a tap watched
       twice for another lane's eye edge.
     - split run of ``make link-lane-skew``: a change fails a first watch
       inside lane 4's eye in each part, lane 4 is good at every tap inside
       its eye, and every tap lies within 3 taps of its skew
   * - L2
     - The link-up change (CHECK in place of LINKUP while the peer trains,
       alignment only on TRAIN or CHECK) was missing from the message model,
       which let a receiver align at any time.
     - serious
     - The model has the CHECK word, each side's ``peer_training`` and the
       guard on alignment. It found no deadlock, livelock or lost message,
       and copies without CHECK or without the answer to TRAIN livelock.
     - message model, every message configuration, self-test copies
       ``no_send_check`` and ``train_unanswered``; the partner model's
       CHECK at the pins (not yet built)
   * - L3
     - A data lane whose eye is narrower than 8 taps takes the frame lane's
       tap and passes the check when that tap falls in its eye.
     - minor
     - A lane with no run fails every attempt and is recorded in
       ``lane_state``.
     - faults run of ``make link-lane-skew``, lane 3 with a 150 ps eye
       (not yet built)
   * - L4
     - After an eng reset 0x078 steps by the slips in use, although no check
       ran, because link control sees the receiver aligned again.
     - minor
     - 0x078 is specified to add the slipped lanes whenever the retrain
       count steps, which includes once after every eng reset.
     - far run of ``make link-lane-skew``, eng reset of A (not yet built)
   * - L5
     - During a clock loss 0x0B4 keeps the slips and failed lanes of the last
       payload while the receiver is in reset.
     - minor
     - 0x0B4 reads 0 while link control does not use the receive status.
     - far run of ``make link-lane-skew``, clock stop toward B, and the
       faults run's rx reset (not yet built)

Domain reset review
-------------------

The change that asserts every requested domain reset on an edge of its own
clock, blocks the registers kept across a reset with the reset net and keeps
the bridge's eng side across the eng reset was reviewed from its written
specification by a reviewer who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - A ref reset written to 0x008, followed at once by a trace block read:
       the first read is issued, then ``kept_rst_n`` clears the bridge's eng
       side while the usb side still holds ``request``, and the eng side
       issues the same read again when ``kept_rst_n`` rises. The host gets
       the next word, and a counter access or a write-1-to-clear would be
       taken twice.
     - serious
     - The eng side is cleared only by a loss of lock, when the usb side
       withdraws. It starts no access while ``kept_rst_n`` is low, runs a
       started one to its end, and answers a kept-register write that
       loses to the kept clear with status 1 (0ef15e6).
     - ``ref_sweep`` of ``make usb-kept-test`` with its issue monitor in
       every test; planted fault in ``make usb-faults``
   * - D2
     - A tx reset falls on the edge at which the nibble register takes the
       second half of a word; the output cells sample the register on the
       next edge while its asynchronous clear settles, untimed, and a
       corrupted word could pass its frame check.
     - serious
     - Already so in the RTL, not in the text: the output cells take the
       reset pattern straight from the reset net (``toe_link_tx_word``),
       and the link section now says so.
     - ``make reset-check``, tx reset: the output DDR registers are kept
       registers and pass on 019c8fe, fail on 740df4d
   * - D3
     - The rule "every kept register loads only while the net is high"
       would stop the clock monitor's free-running divider in an rx reset,
       so the clock's return is never seen (R7 again).
     - minor
     - The rule covers kept registers that take anything from the state the
       reset clears; free-running dividers and the bridge's eng side are
       named as outside it.
     - ``make reset-check`` judges the kept set by what each register
       samples; ``top_r7_clock_stop``
   * - D4
     - A partner clock that stops for under 1 us while an rx reset is
       requested, or returns just before the monitor declares a loss, lets
       the monitor's hold clear the rx reset net while rx_sclk runs.
     - minor
     - Mended at 5c301da: the hold reaches the net through its two flops,
       and only the gearing start-up clears it at once, after holding the
       divider in reset for two ref_clk cycles. A declared loss restarts
       the gearing at once for this.
     - ``make reset-check``, rx reset (fails on 3fcc3c0);
       ``top_reset_clock_edges``
   * - D5
     - A cause that clears only the net's flop would release the net
       asynchronously when it ends.
     - minor
     - Every at-once clear holds both flops of the path (so in the RTL);
       the specification now says so.
     - ``make reset-check`` (the net must be a flop of the domain clock)
   * - D6
     - A loss of lock during the eng flush could leave ``flush_request``
       pending after the release.
     - minor
     - None needed: the sequencer drops every handshake request in its
       close step while the domain is still in reset, a loss of lock
       included.
     - none (read from the sequencer's RTL); no case at the pins loses
       lock during a flush
   * - D7
     - After a loss of lock while mem_clk still toggles, the store's return
       write and pointer can be split, and a stale return could reach the
       restarted engine.
     - minor
     - None in this change: no register of the PLL domains is protected
       after a loss of lock. Listed in the known issues.
     - none
   * - D8
     - The duration column understates the tx and rx resets (about 1.9 us
       with the gearing start-up), and ``domain_in_reset`` bits 3 and 4
       come from the sequencer, so 0x004 can show them out of reset early.
     - minor
     - Documented: the domain reset table gives the gearing restart and the
       measured durations, and the 0x004 row says that bits 3 and 4 end
       before it.
     - ``top_reset_tx``, ``top_reset_rx`` and ``top_reset_ref`` with the
       RTL of 935fb40 (runs/reset-edges.rst)
   * - D9
     - A usb_clk stop that spans a ref reset: the ref reset clears
       ``usb_stopped``, and a clock that returns before the monitor raises it
       again releases the usb domain at once.
     - minor
     - Mended at 935fb40: ``usb_stopped`` no longer clears the usb net, and
       the usb request that a stop raises stands until the sequencer has
       seen the usb net low, which a ref reset does not cancel.
     - none; E3 below is the same case with the button
   * - D10
     - A write to 0x028 sent right after a ref reset request can finish
       before or after ``kept_rst_n`` falls, so the register reads the new
       value or the default.
     - minor
     - The order is free: the interface says the host reads 0x004 before
       relying on a reset having taken place.
     - none
   * - D11
     - Statements that disagreed: the ref row's survivors, the closest
       routed crossings, the edge at which the defaults apply, ``lock_ok``
       against LOCK.
     - minor
     - Corrected in the clocks and resets, registers and USB bridge
       sections.
     - none (``scripts/check_docs.py`` checks the form only)

Reset edge review
-----------------

The change that lets only the gearing start-up clear the rx and tx reset
nets at once, and nothing clear the usb net at once (5c301da), was reviewed
from its written specification by a reviewer who had no part in it. E1 to E3
were mended in the RTL at 935fb40, the rest in the text.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - The partner clock returns 170 ns before the monitor declares a loss.
       If the loss restart raised STOP and RST as the hold rose, RST could
       cut an rx_sclk pulse short while the rx reset net was still high,
       and the committed pointer could take a split update.
     - serious
     - STOP rises two ref_clk cycles after the hold and RST one cycle after
       STOP, so a running clock has taken the hold through its two flops
       (13.3 ns) first. The specification now states both delays.
     - ``top_reset_clock_edges``: the divider reset assertion in
       ``tb_top.sv`` fails a planted copy whose hold does not reach the
       net's flops (runs/reset-edges.rst)
   * - E2
     - A write of bit 2 of 0x008 followed 100 ns later by a usb_clk stop:
       the bridge's request bit freezes, and with no at-once usb clear the
       mem reset lasts the whole stop, so the SDRAM is not refreshed.
     - serious
     - The sequencer takes a request for at most 64 ref cycles and again
       only after it has been seen low.
     - ``top_usb_stop_mem`` (runs/reset-edges.rst)
   * - E3
     - A button press during a usb_clk stop clears ``usb_stopped`` through
       the ref reset, and a clock that returns before the monitor raises it
       again finds the usb domain out of reset, with a stale partial
       command that the host's resynchronization bytes can complete.
     - minor
     - The usb request that a stop raises stands until two ref_clk flops
       have seen the usb net low.
     - none at the pins: the button's 2.6 ms debounce is not run, and a
       ref reset written to 0x008 comes before a stop is declared
       (``top_usb_stop_ref`` shows the usb reset after such a stop)
   * - E4
     - The clocks and resets section said that a requested rx reset
       restarts the gearing at once, the link section that it does not.
     - minor
     - Only a loss restarts it at once; the texts agree.
     - none
   * - E5
     - Crossing rows and the usb duration still named ``usb_stopped`` as an
       at-once clear, and two texts gave the clear's delay differently.
     - minor
     - Rows corrected; the clear rises after two cycles of RST in every
       text. ``make reset-check`` holds the one rule.
     - ``make reset-check`` fails tx, rx and usb on the netlist of 3fcc3c0
   * - E6
     - The tx and rx durations, the loss reaction and the loss table did
       not match the design.
     - minor
     - Durations measured and stated; the loss restart is a row of the
       clock loss table.
     - ``top_reset_tx``, ``top_reset_rx``, ``top_reset_ref`` with the RTL
       of 935fb40
   * - E7
     - The stated reason for the eng and mem at-once clear was that the
       clock does not run, but a PLL can drop LOCK with its outputs
       running.
     - minor
     - Reworded: after a loss of lock the clocks are in question and no
       register of those domains is protected.
     - none; the PLL model drops LOCK only with its outputs stopped

Capture window review
---------------------

The training rule of 0794672, under which every lane takes the eye nearest
tap 33 so that each bit is taken within a bit of its launching edge, was
reviewed from its written specification and RTL by a reviewer who had no
part in it. T1 and T2 were mended in the RTL at b8b7353, T3 and T4 in the
text.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - T1
     - Eight good taps span seven steps, so an eye of 176 to 199 ps covers
       eight taps at some phases and seven at others. Every lane at
       +6 ps with a 190 ps eye: the next edge's run (taps 30 to 36) is
       dropped, every lane takes tap 100 (2,506 ps after its edge), the
       link comes up, and a 500 ns stop after a word changes byte 6 on
       every data lane with no frame error.
     - serious
     - No run centred above tap 69 is taken, so the lane has no eye and
       the link stays down. The specification states the acceptance as 8
       taps at the lane's phase.
     - ``make link-train-test``, which also requires a copy without the
       limit to fail the case
   * - T2
     - +5 ps and a 205 ps eye, so the next edge's run is taps 30 to 37. The
       partner's word changes from TRAIN to CHECK in the first watch of
       data tap 30, which gets no second watch, so the run shrinks to seven
       taps and lane 4 takes tap 100. The lane check slips it by a bit and
       passes.
     - serious
     - As T1.
     - ``make link-train-test``, as T1
   * - T3
     - With the budget's 659 ps eye at -697 ps the run cut by tap 0 (taps
       0 to 7) ties with the whole next-edge run (taps 49 to 74), and the
       first one met wins, with 3.7 taps to the eye's edge. From about -697
       to -1,100 ps cut runs win with 3.7 to 10 taps.
     - minor
     - The pin timing budget gives the range with 12 taps and the worst
       margin outside it. Lanes in the budget, with the insertion
       assumption, lie inside the range.
     - the window script (``--check``)
   * - T4
     - Figures in the link section and the pin timing budget disagreed
       with the script, the script's name was wrong, and the window
       depends on the DELAYF step, which the text did not say.
     - minor
     - Figures typed from the script's run with its commit, and the step's
       effect stated.
     - the window script (``--check``)
