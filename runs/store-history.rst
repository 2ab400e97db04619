Descriptor store, earlier revisions
===================================

These are the measurements behind the present descriptor store and the
figures of its earlier revisions. The design is in the specification's
descriptor store section.

Read capture at CAS latency 3
-----------------------------

With CL 3, beat ``k`` of a READ registered at edge T0 is driven from tAC
after edge T0 + 2 + ``k``, so beat 0 must be taken four mem_clk edges after
the READ leaves its I/O register. The capture took it five edges after
(``CAPTURE = T_RCD + CAS_LATENCY + 3``), so on a real part every release read
from SDRAM would carry beats 1 to 7 in places 0 to 6. Releases served from the
write queue were right. Every test passed because the SDRAM model drove beat
``k`` from the falling edge after edge T0 + 3 + ``k``, a cycle later than the
part, and the access table in the store section said 9 to 16, in agreement
with the RTL but not with the pin budget.

Fix (acdc864): the capture is a cycle earlier, and the write-queue reads that
stand in for a READ move to stages 6 and 10 to stay aligned with it. The
model (db37ce0) now drives each beat from tAC after its launch edge until
tOH after the next, unknown in between, a round trip later at the
controller's pins, and the bench runs at both ends of the pin budget's round
trip. ``python3 tb/dstore/run_tests.py --seeds 1 2 3`` with the new bench:

.. list-table::
   :header-rows: 1

   * - store RTL
     - result
   * - 7c5f13f (capture five edges after the READ)
     - 52 passed, 115 failed: 18 of 23 phases fail on each seed at each round
       trip, two of the four Icarus runs, and the model check of the clean
       store; every read from SDRAM a word late (``8 of 8 words differ ...
       each word read is the next one posted``)
   * - acdc864
     - 167 passed, 0 failed, with the planted copy ``read capture a cycle
       late`` caught at 3.6 and 6.4 ns

The new phase (64 posts, each released after both copies are in SDRAM)
shifted the bench's random stream, and one planted fault, ``one completed
read's handle held at a time``, was then no longer caught, because the check
that had caught it depended on a phase reaching 47 of a limit of 50
lookups. Two checks of the specification's rules were added (``rd_valid``
stays high while fewer than four completed reads' handles wait, no returned
handle enters the free list while a read is open), and the fault is caught
by them. The section names that the model cites for the read timing of the
IS42S32160F data sheet were not checked against that document, which was
not at hand.

Second descriptor copy
----------------------

Reads of one bank were 14 mem_clk cycles apart before every descriptor had a
second copy in the bank two above. The unit testbench (``make dstore-test``,
seeds 1 to 3, release records always offered, ``rd_ready`` always high) gave
these figures before and after. "Before" is the store of the previous
revision in the older testbench, and for the 11 reads and the longest wait
the planted fault with the second copy never read.

.. list-table::
   :header-rows: 1

   * - pattern
     - before
     - after
   * - four banks in turn (32 reads)
     - 79.6 ns
     - 79.6 to 80.3 ns
   * - handles of one bank, 11 reads
     - 140.5 ns
     - 80.3 ns
   * - handles of one bank, 40 reads (24 before)
     - 139.6 ns
     - 79.8 ns
   * - random banks (256 reads as posted)
     - 95.6 to 97.5 ns
     - 81.3 to 82.0 ns
   * - posts and releases mixed, both always offered
     - 93.0 to 96.0 ns per post or release
     - 143.4 to 145.7 ns per post or release
   * - a read served from the write queue between reads of banks 1 to 3
     - 81.2 to 83.7 ns
     - 79.9 to 80.3 ns
   * - 200 reads in turn with refreshes falling inside
     - widest gap between returns 240.9 ns
     - 261.0 ns
   * - idle store, ``rel`` to ``rd_valid``
     - 240.9 ns
     - 240.9 ns
   * - a release behind 64 back-to-back posts
     - 240.9 to 361.3 ns
     - 240.9 to 281.0 ns
   * - longest wait of a read in the controller
     - 14 cycles
     - 7 cycles

The mixed figure is the price of the second write.

Out of context, ``make dstore-ooc`` (seed 1, eng_clk 67 MHz, mem_clk
133 MHz) before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - eng_clk
     - 75.2 MHz
     - 71.2 MHz
   * - mem_clk
     - 152.6 MHz
     - 150.8 MHz
   * - logic cells (LUT4, carry and LUT RAM)
     - 5,664
     - 6,168
   * - flip-flops
     - 3,332
     - 3,359

A version with the bank free flags and bus holds decoded from their counters
in the start decision reached 134.7 MHz on mem_clk, and with the 128-entry
deferred queue added it failed at 128.7 MHz. The flags are now flops, checked
against the counters every cycle in simulation. The same logic before a last
edit of comments and one equivalent expression placed at 76.2 MHz and
145.4 MHz, which shows the spread between placements of one design.

Write and deferred queue sizes
------------------------------

A 256-entry write queue was placed once out of context, before the deferred
queue grew: 8,671 logic cells and eng_clk 69.3 MHz, against 5,684 cells and
73.8 MHz with 128 entries in the same run. The queue kept 128 entries.

With 16 deferred return entries, releases of just-posted handles were held to
the write pace (one every 160 ns) in ``top_smoke``. The deferred queue now
holds 128 handles, as many as the write queue has entries.

Unit test phases
----------------

With reads alternating between banks, the random first phase of the unit test
no longer showed a short tRP, a wrong bank state or the bus checks, so the
second phase was added for them.

Not rerun
---------

Line coverage of the store's RTL was 541 of 541 lines in one Verilator run of
seed 1, two store revisions before the present one, and was not rerun alone
since.
The protocol's Murphi model treats a slot as one copy and was not changed or
rerun for the two copies.
