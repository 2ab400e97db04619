Engine full-length runs
=======================

Release 1.2 (commit db37ce0)
----------------------------

``make -k -j5`` of the full-size targets in a clean clone of db37ce0, whose
engine differs from release 1.1 in the chain filter's counter folds
(1ecbfd7). Every release and reply equals the model in all four variants.

.. list-table::
   :header-rows: 1

   * - figure
     - chains, 256
     - pool full, 1,024
     - hashed, 256
     - hashed with CANCELs
   * - model compare (releases, replies)
     - 1,936,823 and 2,001,280 equal
     - 1,748,643 and 2,005,120 equal
     - 1,998,055 and 2,007,014 equal
     - 1,997,293 and 2,008,076 equal
   * - INC rate, of it to the hot counter
     - 50.0 M/s, 25.0 M/s
     - 50.0 M/s, 25.0 M/s
     - 50.0 M/s, 25.0 M/s
     - 50.0 M/s, 25.0 M/s
   * - POST rate
     - 2.00 M/s
     - 2.00 M/s
     - 2.01 M/s
     - 2.01 M/s
   * - release rate
     - 1.94 M/s (1,936,749 per second)
     - 1.75 M/s (1,748,375 per second)
     - 2.00 M/s (1,997,636 per second)
     - 2.00 M/s (1,996,872 per second)
   * - rejected, chain full (status 2)
     - 62,679
     - 250,700
     - 0
     - 0
   * - rejected, walk limit (status 5)
     - 16
     - 215
     - 1,444
     - 758
   * - commands pending at the end
     - 1,762
     - 5,562
     - 7,515
     - 6,660
   * - trace records, lane 1, lost
     - 77,705, 0
     - 305,558, 0
     - 2,209,098, 0
     - 1,840,117, 0
   * - INC taken to release record, max
     - 42 cycles
     - 51 cycles
     - 42 cycles
     - 40 cycles
   * - wall time
     - 538 s
     - 537 s
     - 560 s
     - 618 s

The CANCEL variant placed 1,104 CANCELs at the stated cancel rate, none of
which held S6 (0 hold steps).

Walk debt (commit 134e57c)
--------------------------

The three variants were run again with ``make -j3 enginetb-full`` on the
engine RTL of commit b87e67c (walk debt, status 5, 32-record reply FIFOs),
on the tree of 134e57c with the fix below, while the image ran four seeds on
the same machine.
The first attempt stopped after the simulations, because ``tb/engine/full.py``
counted completions in a list of five statuses and met status 5; it now
counts six and reports status 5.

.. list-table::
   :header-rows: 1

   * - figure
     - chains, 256
     - pool full, 1,024
     - hashed, 256
   * - model compare (releases, replies)
     - 1,940,818 and 2,001,280 equal
     - 1,760,776 and 2,005,072 equal
     - 1,997,159 and 2,007,015 equal
   * - INC rate, of it to the hot counter
     - 50.0 M/s, 25.0 M/s
     - 50.0 M/s, 25.0 M/s
     - 50.0 M/s, 25.0 M/s
   * - POST rate
     - 2.00 M/s
     - 2.00 M/s
     - 2.01 M/s
   * - release rate
     - 1.94 M/s (1,940,744 per second)
     - 1.76 M/s (1,760,510 per second)
     - 2.00 M/s (1,996,740 per second)
   * - rejected, chain full (status 2)
     - 57,533 (58,700 before)
     - 225,227 (238,788 before)
     - 0
   * - rejected, walk limit (status 5)
     - 1,167
     - 13,561
     - 2,341
   * - commands pending at the end
     - 1,762
     - 5,508
     - 7,515
   * - trace records, lane 1, lost
     - 175,718, 0
     - 658,076, 0
     - 2,515,401, 0
   * - INC taken to release record, max
     - 58 cycles (50 before)
     - 66 cycles (65 before)
     - 42 cycles (42 before)
   * - wall time
     - 338 s
     - 350 s
     - 347 s

Every variant meets the rates and agrees with the model. The walk debt
refuses a small share of the live POSTs in every variant (0.06%, 0.68% and
0.12%), most of them on the hot slice, whose INCs walk chains whose filter
holds the hot counter's key bits and so keep its debt high. Some of the POSTs
refused with status 5 would otherwise have been refused with status 2, which
is why the chain-full rejects fell. In the hashed variant the release rate
falls by 2,339 per second against the previous run, the POSTs refused, and
still rounds to 2.00 M/s. The longest INC-to-release time in the chains
variant grew from 50 to 58 cycles. The budget's engine terms allow 71: the
fixed 12 cycles, one walk of 19 and ten releases at the store's pace of 4
cycles each.

Commit 6ada8a1
--------------

One second of the full-load profile (50 M engine cycles, about 52 M messages)
was streamed from the traffic generator through named pipes into the engine
testbench under Verilator and into the reference model, with the FPGA macro
mapping. The engine RTL is that of commit 6ada8a1, which has the release
horizon, the router's input queue, the counter-access opcodes, the trace
lanes, the default chain limit of 17 and the slice FIFOs' head records in
flops. The three variants were run side by side with ``make enginetb-full``,
while other runs shared the machine.
Every trace record of both lanes was compared with the model's prediction as
well as the release and reply streams.

The prefill differs between the variants:

- chains: the stated occupancy of 256 overflow entries per slice, put into
  16 buckets per slice as whole chains at the chain limit,
- pool full: 1,024 entries per slice in the same way,
- hashed: 256 entries per slice drawn through the bucket hash as live posts
  are, so chains stay short.

.. list-table::
   :header-rows: 1

   * - figure
     - chains, 256
     - pool full, 1,024
     - hashed, 256
   * - model compare (releases, replies)
     - 1,940,818 and 2,001,280 equal
     - 1,760,776 and 2,005,072 equal
     - 1,999,499 and 2,007,015 equal
   * - INC rate, of it to the hot counter
     - 50.0 M/s, 25.0 M/s
     - 50.0 M/s, 25.0 M/s
     - 50.0 M/s, 25.0 M/s
   * - POST rate
     - 2.00 M/s
     - 2.00 M/s
     - 2.01 M/s
   * - release rate
     - 1.94 M/s (1,940,730 per second)
     - 1.76 M/s (1,760,457 per second)
     - 2.00 M/s (1,999,079 per second)
   * - posts stored (status 0)
     - 1,942,580
     - 1,766,284
     - 2,007,015
   * - rejected, chain full (status 2)
     - 58,700
     - 238,788
     - 0
   * - rejected, status 1, 3 or 4
     - 0
     - 0
     - 0
   * - commands pending at the end
     - 1,762
     - 5,508
     - 7,516
   * - trace records, lane 0 and lane 1, lost
     - 52.0 M, 129,256, 0
     - 52.0 M, 481,361, 0
     - 52.0 M, 2,517,972, 0
   * - INC taken to release record, max and mean
     - 50 and 11.2 cycles
     - 65 and 12.2 cycles
     - 42 and 12.9 cycles
   * - wall time
     - 436 s
     - 426 s
     - 432 s

Excerpt of ``build/enginetb/full_hashed.txt``::

    rates MET (the full-load part took 50000000 cycles for 50000000 offered)
    posts_rejected_chain_full 0 (status 2)
    releases 1999499
    commands_pending_at_end 7516
    release_rate_per_s 1999079
    latency_max_cycles 42

The chains and pool-full variants keep their rejects, because their prefill
leaves 16 buckets per slice at the chain limit and every live post that hashes
there is refused with status 2. The hashed prefill reaches the same occupancy
with no reject, and the release rate is then the post rate less the commands
still pending when the run stops.

The testbench paces its input by catch-up, in which cycles lost to an ingress
stall come out of later idle cycles, as they would behind the receive FIFO.
The ingress stall after a POST pair is gone (router input queue): a 5 M-cycle
run without catch-up pacing and without prefill saw 0 stall cycles and took
50.0 M INC/s, against 207,645 stall cycles and 48.0 M INC/s before. The stall
cycles left in the table above come from chain walks.

Earlier record
--------------

At commit 3d669e5, with the chain limit at 16, the chains variant gave
1,936,823 releases (62,695 posts rejected with status 2) and the pool-full
variant 1,748,643 (250,915 rejected); the hashed variant gave the same
figures as above. Of the changes between the two commits, the chain limit
(16 then, 17 now) is the one that bears on chain rejects; the FIFO head
records keep the cycle behaviour, as the equal hashed figures show.

The runs of commit 54a1be6 gave 1.94 M releases/s with the chains prefill and
1.75 M/s with the pool full, with the same rejects. Before that, the slice of
08:00 took only 37.3 M INC/s with the pool full, because its chain key filter
gave about 40% false hits for the hot counter (design-review finding R1); three
filter bits per key fixed it.

Cancel traffic
--------------

``make build/enginetb/full_cancel.pass`` at commit ba1a3cc in the working
checkout (FPGA mapping, hashed prefill of 256 entries a slice, one second of
full-load traffic) mixes a CANCEL into the stream after about every 20,000
messages. The generator picks a counter that holds commands among the ones
posted recently. The run took 1,127 s beside the image and CI runs.

::

    result FAIL
    correctness PASS
    rates MISSED (the full-load part took 50000100 cycles for 50000000 offered)
    tb_engine: 2579 CANCEL (187 held), 4973 handles reclaimed, 4973 RECLAIM records, return queue high-water 1
    compare: release stream: 1995392 records equal
    compare: reply stream: 2009496 records equal
    toe_model: slice 2: 505561 scrub steps (187789 skipped for walk debt), 2147 hold steps, 1713 reclaims, longest hold 688 steps, 794 cancels
    inc_rate_per_s 49986903
    post_rate_per_s 2006491
    release_rate_per_s 1994970
    latency_max_cycles 3808
    latency_from_schedule_over_100_cycles 26925

Every release, reply, trace record and reclaim equals the model's. The
rates are 49.99 M INC/s, 25.0 M/s to the hot counter, 2.01 M POST/s and
1.99 M releases/s, and the runner's rate verdict misses by 100 cycles in
50 M. The 2 us bound is not met: 187 CANCELs waited for hold steps, and
every release behind a hold waited with it (3,808 cycles at worst).

The traffic is outside the cancel rate that the bound is claimed for. The
generator cancels the recently posted counters, the hot counter among
them, again and again, while the rate allows one CANCEL per counter in a
window of 28,823 messages of its slice. The window also counts no skipped
step, and here 37% to 42% of each slice's periodic steps were skipped for
walk debt, because the hashed prefill makes the hot counter's INCs walk
often. A run at the stated rate needs a generator that keeps to it; that
run has not been made.

The same run with a CANCEL after about every 100,000 messages
(``python3 tb/engine/full.py --variant cancel_sparse --prefill hashed
--pool-occupancy 256 --cycles 50000000 --cancel-interval 100000`` at commit
d63ce77, 1,039 s) passes the runner's verdicts, and the bound is still
missed behind three held CANCELs::

    result PASS
    correctness PASS
    rates MET (the full-load part took 50000020 cycles for 50000000 offered)
    tb_engine: 495 CANCEL (3 held), 1013 handles reclaimed, 1013 RECLAIM records, return queue high-water 1
    toe_model: slice 3: 114853 scrub steps (63646 skipped for walk debt), 314 hold steps, 212 reclaims, longest hold 311 steps, 115 cancels
    inc_rate_per_s 49988986
    post_rate_per_s 2006574
    release_rate_per_s 1996583
    latency_max_cycles 1978
    latency_from_schedule_over_100_cycles 323

Here 47% to 55% of the periodic steps were skipped for walk debt. The runner
does not judge latency, so its PASS covers correctness and rates only.

Both runs showed the cause and the fix. Most skipped steps followed INC
walks, which the budget does not need to keep steps away from, so from
commit 9edafb5 a periodic step is skipped only while a count walk's own debt
is unpaid (design review K11 and K12). The generator gained
``--cancel-rate``, which places each slice's next CANCEL at the first
message where the cancel section's rule allows it (two per window of
94,351 slice messages at the default limits, lengthened for revisits and
count walks, one per counter, eight messages apart), aimed at a recently
posted counter that holds commands. A CANCEL that waits for hold steps
fails the run, because the rule claims none does.

``python3 tb/engine/full.py --variant cancel --prefill hashed
--pool-occupancy 256 --cycles 50000000 --cancel-rate`` on the RTL of
9edafb5 (FPGA mapping, own build folder, 1,043 s)::

    result PASS
    correctness PASS
    rates MET (the full-load part took 50000042 cycles, the stream offered it in 50000042, at most 50000000 and one cycle for each of 1104 CANCELs)
    cancels 1104 at the testbench, 1104 in the model
    cancels_after_hold_steps 0 (RTL trace records)
    tb_engine: 1104 CANCEL (0 held), 2310 handles reclaimed, 2310 RECLAIM records, return queue high-water 1
    toe_model: slice 2: 195972 scrub steps (71 skipped for count-walk debt), 0 hold steps, 1535 reclaims, longest hold 0 steps, 690 cancels, 1 revisits, 486 count walks
    compare: release stream: 1996570 records equal
    compare: reply stream: 2008077 records equal
    inc_rate_per_s 49988379
    post_rate_per_s 2006549
    release_rate_per_s 1996149
    latency_max_cycles 42
    latency_from_schedule_over_100_cycles 0

Every result equals the model's. The rates are 50.0 M INC/s, 25.0 M/s to the
hot counter, 2.01 M POST/s and 2.00 M releases/s, no CANCEL waited, and the
worst release left 42 cycles (840 ns) after its trigger at the engine
ports. Fewer than 0.2% of the periodic steps were skipped. The rate verdict
of a cancel run allows one cycle of the offered schedule for each CANCEL,
because each CANCEL takes a slot of its own in the stream; the earlier
20,000-interval run missed by 100 cycles with 2,579 CANCELs for that
reason. 1,436 POSTs were refused with status 5 (walk limit).

The window is wide, so the run holds about 690 CANCELs on the hot slice and
138 on each other slice, and only four scrubber revisits in all, so the
revisit term of the window is barely exercised here.
