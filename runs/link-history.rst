LVDS link, earlier revisions
============================

These are the faults found in the link and the changes that followed, with
the figures before and after each. The present design and its checks are in
the specification's link and link layer sections.

Periodic CREDIT inside a message
--------------------------------

The framer raised its periodic CREDIT request (``since_full``) for one word
when the 6-bit word count reached 62, and the count wrapped. ``credit_due``
is taken only between messages, so when that word fell inside a message the
request was lost and the count started another 64 words. With 300 RELEASEs
of one trigger leaving at the store's pace and nothing from the partner, so
that ack and limit stayed still, the longest run on the transmit pins
without a CREDIT or LINKUP was 191 words.

Fix (acdc864): the request is held until a CREDIT is sent, and the count
saturates. The partner and the link bench now measure every such run
(db37ce0):

.. list-table::
   :header-rows: 1

   * - run
     - framer of 7c5f13f
     - framer of acdc864
   * - ``top_credit_spacing`` (300 POSTs on one key, fan-out and chain 1,028,
       then the INC)
     - fails, longest run 191 words, 10 runs over 67
     - passes, longest 65
   * - top-level quick cases
     - 11 more cases fail the spacing check
     - longest run 63 to 66 words in every case
   * - ``make link-test``
     - 29 passed, 2 failed (2,000 back-to-back POSTs: 191 words; whole test
       319 and 127)
     - 31 passed, 0 failed (66, and 66 and 65)

The top-level figures for the framer of acdc864 were taken with a local
copy of the SDRAM model whose read data came a cycle earlier, before the
model of db37ce0 existed. link-ooc of acdc864 met every clock on four seeds:
tx_sclk 232.4 to 236.5 MHz and rx_sclk 202.5 to 216.3 MHz (200), eng_clk
77.5 to 86.1 MHz (67).

Cut word after a tx reset
-------------------------

``top_r8_tx_reset`` showed a RELEASE whose payload word 3 had its upper half
zero (the lower half of that payload word is zero in the case's
descriptors). The tx reset reaches the framer asynchronously, while the
gearing keeps sending for two or three ref_clk cycles until ``tx_stop`` takes
effect. The framer's nibble register then reset to zero, so a reset that fell
between the two halves of a word sent 0000 as the second half of the frame
lane, the frame pattern was whole, and the partner took a word whose bit times
4 to 7 were zero. When that word was the last of a message, the partner
committed the cut message, acknowledged it, and we freed it. Our own receiver
refuses such a word, because it also requires the next frame pattern to start
after a last word, so two of our links back to back never showed the fault.
The partner model checks only what the link layer requires.

Fix: the nibble register resets to a high frame lane and zero data, so a cut
word sends 1111 1111 on the frame lane. ``top_r8_tx_reset_short`` failed
before the change and passes after it.

Latency at the pins
-------------------

Both directions were measured with ``+latency_log`` and
``tb/link/latency.py`` on the RTL of commit 0bc5b1b and after the shorter
paths, with the same testbench.

.. list-table::
   :header-rows: 1

   * - direction
     - before (min, median)
     - after (min, median)
     - cases
   * - receive, any message
     - 151 ns, 172 ns
     - 98 ns, 118 ns
     - ``top_r3_post_burst`` (304 messages)
   * - receive, the INC that follows 64 POSTs in ``top_r3_post_burst``
     - 218 ns
     - 152 ns
     - the engine holds it behind the POSTs
   * - transmit, RELEASE
     - 240 ns, 247 ns
     - 40 ns, 47 ns (60 ns at most)
     - ``top_smoke``, ``top_r3_post_burst``, ``top_s6_worst_burst``

On the receive side we removed the copy of the shift register, the wait for
the whole next word before a commit, the register after the synchronizer and
the read that waited for it. On the transmit side we removed the staging of
the message into the block RAM, the word-by-word copy into the crossing FIFO,
the wait for the whole message on the far side and three registers after the
synchronizer.

RELEASE spacing
---------------

We followed a one-bank burst of ``top_s7_one_bank_burst`` cycle by cycle with
temporary prints on ``rd_valid``/``rd_ready`` at the egress merge,
``tx_msg_valid``/``tx_msg_ready``, the queue's direct and gathered FIFO
writes, and each word the framer chose. In every RELEASE of the burst:

- the queue took the RELEASE from the egress register and wrote its FIFO
  entry in the same cycle (the direct path), then wrote its four words into
  the block RAM over the next four cycles with ``tx_msg_ready`` low,
- the egress register took the next RELEASE in that same cycle and then
  waited the four cycles for the queue,
- the store's data for the RELEASE after that was ready up to three cycles
  before the egress register was free (``rd_valid`` high, ``rd_ready`` low),
- the framer started the message 23 to 43 ns after the FIFO write, with a
  CREDIT and one to three IDLE words between RELEASEs.

The queue therefore took a RELEASE every five cycles (100 ns), and at the
pins the gaps were 6 to 9 words (80 to 120 ns).

Fix: the queue takes the next message in the cycle that writes the last word
of the current one. Gaps between consecutive RELEASEs at the transmit pins,
in runs of ten or more, from the same bench:

.. list-table::
   :header-rows: 1

   * - case
     - before, mean (range)
     - after, mean (range)
   * - ``top_s7_one_bank_burst``
     - 106.1 ns (80.0 to 173.3)
     - 81.7 ns (66.7 to 120.0)
   * - ``top_s6_worst_burst``
     - 108.4 ns (80.0 to 160.0)
     - 83.1 ns (66.7 to 173.3)

Accept handshake
----------------

Before the accept handshake, ``accept`` equalled ``up``, and only the LINKUP
round trip (347 to 620 ns in the unit test) kept the partner's first message
behind it. A one-off testbench that delayed the receiver's accept by 64
rx_sclk cycles lost the first two messages after bring-up. Link control now
waits for the receiver, and ``make link-accept-lag`` checks it. The one-off
rows below used the same binaries as that target.

.. list-table::
   :header-rows: 1

   * - extra lag
     - with the handshake
     - unordered copy
   * - 72 cycles
     -
     - no loss
   * - 80 cycles
     -
     - 5 headers refused, both streams broken
   * - 640 cycles (4.3 us)
     - no loss, 12 waits in ACCEPT_CLEAR
     - 600 headers refused

With a lag of 640 cycles the acknowledgement of the previous link-up was
still high at 12 ends of HANDSHAKE, and link control waited for it to fall in
ACCEPT_CLEAR. A one-off copy that skips ACCEPT_CLEAR lost messages at 640
cycles after the first link loss (B received message 383 in place of 368,
and 165 headers were refused). That is the RTL form of the message model's
second accept counterexample.

Two one-off copies showed that the unit test's accept and count checks fail
on a bad input. A copy that goes from HANDSHAKE straight to UP_WAIT, as the
previous revision did, failed only the first accept check (27 passed, 1
failed), because without extra lag the partner's first message still
arrives after the receiver accepts. A copy with 16-bit count outputs failed
the four checks that read the counts.

32-bit link counts
------------------

The link's loss, retrain and framing counts were 16 bits wide and stopped at
65,535, and the register file's 32-bit counts followed them. They are now 32
bits wide and wrap (commit f1f47c4). A one-off copy of the register file with
16-bit link count inputs failed the ``counts`` group of ``make regs-test`` on
three reads, among them the retrain count just below the wrap (0x0000FFED,
expected 0xFFFFFFED), and the link's one-off copy with 16-bit count outputs
failed the four checks that read the counts (above).

Drained stream
--------------

The unit test first waited for every message of a batch, the unknown ones
included, before it took a stream as drained. A batch that happened to end on
an unknown opcode then timed out although nothing was lost, because such a
message is committed, acknowledged and dropped and never reaches the engine.
The false failure appeared in the Icarus run once accept was registered a
cycle behind ``up`` (commit b0e2e74), which only moved where a batch ended,
and was first taken for a loss. With the receiver forced to refuse a
trailing unknown message, in a separate testbench, the present rule fails as
it should, because the sender's queue never empties.

Try number width
----------------

With the earlier 4-bit try number, 16 advances took about 9 us, against
about 19 us for 32 advances now. A 4-bit try takes the first of the copies
that ``top_stale_aged`` replays for current.

Out of context
--------------

``make -j4 link-ooc`` with Yosys 0.69 and nextpnr 0.11.1, about a minute a
seed. ``tb/link/ooc_report.py`` stops at a seed without a report, so the
failing seed's figures are from its nextpnr log.

.. list-table::
   :header-rows: 1

   * - clock
     - target
     - before the accept handshake, seeds 1 to 4
     - commit f1f47c4, seeds 1 to 4
   * - ``rx_sclk``
     - 200 MHz
     - 237.7, 222.2, 233.3, 228.1 MHz
     - 225.3, 230.8, 225.7, **199.2** MHz
   * - ``tx_sclk``
     - 200 MHz
     - 207.3, 210.9, **190.0**, 205.2 MHz
     - 218.7, 223.8, 219.0, 217.6 MHz
   * - ``eng_clk``
     - 67 MHz
     - 88.1, 81.6, 78.7, 82.5 MHz
     - 80.7, 88.5, 85.7, 83.6 MHz
   * - ``ref_clk``
     - 33 MHz
     - 299.6, 290.2, 281.0, 298.5 MHz
     - 291.2, 296.1, 301.6, 268.2 MHz

The recorded run of the RTL before the handshake had met every clock on all
four seeds, so those figures cannot be repeated with the present tools. The
first version of the handshake missed ``tx_sclk`` on seeds 1 and 4 (195.6
and 182.8 MHz) through the framer's start decision, which took the transmit
FIFO's entry count (a Gray-to-binary conversion and a subtraction on a carry
chain) and then five LUT levels. The FIFO now gives the framer a ``ready``
flag from an equality compare of the same pointers, with the same cycle
behaviour, and ``tx_sclk`` meets on every seed. Seed 4 misses ``rx_sclk``
(5.02 ns) from the rx reset synchronizer through one LUT into the set/reset
input of flops that feed the receive status crossing, 4.16 ns of it in
routing. The change did not touch that net, and the miss is open.

The unit used 4,434 placed LUTs (TRELLIS_COMB) and 6 block RAMs, against
4,420 before with the same tools. Split by instance from the synthesized
netlist, in LUT4 equivalents, the receive side was 1,550 LUTs and 4 block
RAMs, the transmit side 1,537 LUTs and 2 block RAMs, and link control with
the crossings 641 LUTs.

As a one-off check of the gearing, a throwaway top with a PLL, the link and
pins in banks 2, 3, 6 and 7 was placed and routed on one seed with its
clocks at their real frequencies, and packed. It met every clock (rx_sclk
219 MHz, tx_sclk 189 MHz, eng_clk 99 MHz). That top is not part of the
project, and the full image is the reference for the gearing's timing.

Message model
-------------

With the session rule off (``CONFIG_SESSION=false``) the message model found
a second COMPLETION for one POST after a reconfiguration (233,242 states with
one message and one fault). With the rule on, the same configuration found no
error in 536,975 states, and ``make model`` on three cores gave
``message_traffic`` 9,978,304 states in 75.1 s, ``message_faults``
33,957,539 in 281.0 s, ``message_recovery`` 536,975 in 12.5 s and
``message_window`` 2,798,685 in 88.7 s. The message configurations roughly
doubled, because the engine may now also move off a session that the partner
learnt from its own first LINKUP, and ``message_faults`` came close to the
five-minute limit.

The accept step grew the states again, and ``message_faults`` ran 351 s in
one piece on six threads, so its sixteen scripts are now checked in two
halves. ``MODEL_THREADS=8 make model`` at commit f1f47c4:

.. list-table::
   :header-rows: 1

   * - configuration
     - states before
     - states with the accept step
     - run time
   * - ``message_traffic``
     - 9,978,304
     - 10,041,112
     - 21.8 s
   * - ``message_faults`` (scripts 0 to 7)
     - 33,957,539 (all 16 scripts)
     - 32,349,274
     - 76.3 s
   * - ``message_faults_late`` (scripts 8 to 15)
     -
     - 50,735,797
     - 133.2 s
   * - ``message_recovery``
     - 536,975
     - 1,250,212
     - 17.6 s
   * - ``message_window``
     - 2,798,685
     - 2,799,971
     - 51.9 s

The older self-test copy ``no_link_try`` (try numbers off) is still rejected,
but its first error became the message loss (1,154,674 states) rather than
the CREDIT inside a message that it found before.
