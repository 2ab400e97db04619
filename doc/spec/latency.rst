Release latency budget
======================

A released command must leave within 2 us (100 engine cycles) of its
triggering increment at full load. Latency is measured from the last bit of
the INC at the receive pins to the first bit of the RELEASE at the transmit
pins. Every figure below was measured in the top-level testbench or the store
unit testbench, and the run and the commit of the RTL that gave it are
named.

Full-load profile
-----------------

The full-load profile is the requirements' stated rates on the receive link:

- 50 M INC per second, of which 25 M per second go to one hot counter and the
  rest are spread over all four slices,
- 2 M POST per second, with thresholds that are reached, so about 2 M
  releases per second leave,
- at most ``fanout_limit`` commands per counter and threshold, and at most
  ``chain_limit`` entries in any chain.

The receive link then carries 58 M of its 75 M words per second (77%) and the
transmit link about 10 M words per second (13%).

Fixed path
----------

One release with nothing queued ahead of it passes five parts. We traced the
first release of ``top_r3_post_burst`` with ``+trace_counter=1`` and
``+trace_store``, which print when the release crosses each boundary and
every step of the store's read path (runs/latency-defaults.rst).

.. list-table::
   :header-rows: 1

   * - part
     - measured
     - hardware minimum
   * - receive, pins to engine ingress
     - 98 to 138 ns
     - the link section, Latency
   * - engine, INC taken to release record out
     - 260 ns
     - owned by the engine
   * - store, release record to descriptor out
     - 240 ns idle (RTL before acdc864), 300 ns in this trace
     - 230 ns, derived below
   * - egress merge
     - 20 ns
     - one engine cycle
   * - transmit, link queue to pins
     - 40 to 60 ns
     - the link section, Latency

The trace (``python3 tb/top/run.py top_r3_post_burst --plusarg
+trace_counter=1 --plusarg +trace_store``, RTL of commit a7f6af8) gave:

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
     - time
   * - receive
     - INC at the pins, 264,268.3 ns
     - INC taken by the engine, 264,380 ns
     - 111.7 ns
   * - engine
     - INC taken by the engine
     - release record out, 264,640 ns
     - 260 ns (13 cycles)
   * - store
     - release record out
     - descriptor out, 264,940 ns
     - 300 ns
   * - egress merge
     - descriptor out
     - RELEASE into the link, 264,960 ns
     - 20 ns
   * - transmit
     - RELEASE into the link
     - RELEASE at the pins, 265,006.8 ns
     - 46.8 ns

The whole path is 738.5 ns at the pins. The store's read waited 60 ns for a
post write (to bank 3) that held the data bus. The engine's 13 cycles
include the cycle in which the arbiter holds a release winner before it pops
it (router and arbiter section, Arbiter), and before that change the same
trace gave 240 ns in the engine and 320 ns in the store, because the read
then waited 80 ns for the same write.

The store's hardware minimum is 230 ns with the clocks in the phase the PLL
gives them (every other mem_clk edge on an eng_clk edge). The measured
figures of this section come from RTL older than commit acdc864, named with
each, and their store part is 10 ns above what the store takes from acdc864
on. The budget keeps those figures:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - what sets it
   * - request pointer through the mem_clk synchronizer
     - 20 to 30 ns
     - two flops
   * - start decision into the command register
     - 10 ns
     - the I/O register
   * - ACTIVE to READ
     - 30 ns
     - tRCD, 3 cycles
   * - READ to the first word in the input register
     - 40 ns
     - CAS latency 3 and the pin round trip of the pin timing budget
   * - the other seven words
     - 70 ns
     - burst of 8 at 100 MHz
   * - last word into the return queue
     - 10 ns
     - one register stage
   * - return pointer through the eng_clk synchronizer and the transfer
     - 40 to 60 ns
     - two flops and the ``rd`` transfer edge

Release service time
--------------------

Every descriptor has two copies, in banks ``b`` and ``b`` xor 2, and each
read takes the copy whose bank is free (see the store section, Copy
choice). Reads of different banks and reads of handles in one bank are
therefore both 8 mem_clk cycles apart, which is the burst itself, and the
next ACTIVE is issued while the current burst is on the bus.

.. list-table::
   :header-rows: 1

   * - pattern
     - store unit test
     - gap at the transmit pins
   * - spread over the banks
     - 79.6 to 80.3 ns
     - 80.0 ns
   * - all in one bank
     - 79.8 to 80.3 ns
     - 80.0 ns

The unit figures are from ``make dstore-test`` (seeds 1 to 3, 32 reads of
the four banks in turn, and 11 and 40 reads of bank 2 handles). The pin
figures are every gap between releases of one trigger in
``tb/top/run.py --service`` (32 triggers of four releases, 96 gaps per
pattern). The link's queue takes a RELEASE every four ``eng_clk`` cycles, so
the store sets the pace. Earlier revisions are in runs/latency-history.rst.

The store's worst case, from what the RTL does:

- ``T_store`` = 80 ns per read back to back, for any pattern of banks,
  reads served from the write queue included,
- ``W`` = up to 80 ns for the first read of a burst, when a write started in the
  cycle before its request arrived. The read waits for the bus only, never
  for the write's bank, because its other copy is free,
- a refresh forced while the first read waits adds up to 180 ns to ``W``
  (the last access closing and tRFC), and a refresh inside a run of reads
  adds 17 cycles once. Either needs reads waiting without a break for
  3.5 us, which the stated burst does not reach by itself.

Budget
------

The worst burst that the bound covers is two triggers, each releasing
``fanout_limit`` commands (F), in consecutive messages, with one more release
of the background traffic queued ahead of them, a chain walk of
``chain_limit`` entries (C) in the first trigger's probe, and one POST that
count-walks a full chain just ahead of the first trigger. Allocation cannot
make a trigger's handles spread over the banks (four counters posted in turn
give each counter one bank), so the budget takes all 11 reads in one bank,
which the two copies serve at the spread rate.

The budget follows what the RTL does, not a plain sum. The walking slice's
horizon stays at the first trigger until the walk ends, so the second
trigger's releases cannot reach the store before then. The first trigger's
way matches are pushed when its walk starts and leave while the walk runs.
Its own chain entries can sit at the tail, so they are found only at the end
of the walk, which takes ``C + 2`` cycles (see the slice pipeline section,
Walk). The store therefore serves the background release and the four way
matches during the walk, and the last release leaves after::

    L = T_fixed + W + max(2 F x T_s, T_c + max((2 F - 1) x T_s, (C + 2) x 20 ns + (2 F - 5) x T_s)) + 13 ns
    T_s = max(T_store, T_link)

Here ``2 F - 4`` releases wait for the walk's end, and one of them is the
read already counted in ``T_fixed``. ``T_c`` is a count walk just ahead of the
trigger, described below, and is 0 without one. The 13 ns is the word
boundary of the transmit link. Single gaps at the pins are 66.7 to 93.3 ns,
because each RELEASE starts on a word boundary, but the phase error does not
add up over a burst and costs one word at most.

.. list-table::
   :header-rows: 1

   * - term
     - value
     - source
   * - ``T_fixed``: receive, engine, idle store, egress, transmit
     - 172 + 260 + 240 + 20 + 60 = 752 ns
     - trace above for the engine, the link's worst transmit figure, and
       172 ns for receive (below)
   * - ``W``: a write started just before the first read
     - 80 ns
     - 8 mem_clk cycles, the data bus
   * - ``T_store``: store service, any banks
     - 80 ns
     - store unit test
   * - ``T_link``: gap between RELEASEs at the transmit pins
     - 80 ns
     - the link's queue, one RELEASE per four ``eng_clk`` cycles
   * - ``T_c``: a count walk ahead of the trigger in its slice
     - ``(C + 2) x 20 ns``
     - the slice pipeline section, Walk

The receive term includes the trigger's wait at the engine's ingress. At
commit f879968 the worst receive of a triggering INC is 138 ns in
``top_r3_post_burst`` and 132 ns in ``top_s6_worst_burst`` at full load
(``python3 tb/link/latency.py --triggers`` on each case's directory).
INCs queued behind a walk in their slice wait longer, up to 192 ns in
``top_s6_worst_burst`` (none of them a trigger) and 558 ns for a trigger
behind count walks in ``top_s8_count_walk_burst``, and the walk terms of the
sum count that wait.
The budget keeps the 172 ns of its earlier revisions, 34 ns above that
worst figure, because the ingress wait at full load depends on the arrival
pattern, and the receive figures above come from one traffic background
per case. With 138 ns in its
place the sums below would be 34 ns lower, and chain 17 would come to
1,971 ns.

Walks ahead of a trigger
~~~~~~~~~~~~~~~~~~~~~~~~

A POST whose key is in the bucket's chain filter, with ``n + L`` at or
above ``fanout_limit``, count-walks all ``L`` chain entries before it is
decided, and holds S6 of its slice for ``L + 2`` cycles. An INC right behind
it in the same slice waits that long, so the budget adds ``T_c`` for one
count walk of a full chain.

The walk debt (engine section) keeps a second count walk from starting while
the first one's backlog is still queued. A walk of ``V + 2`` cycles on a
slice that receives ``lambda`` messages per cycle leaves a backlog that the
slice, at one message per cycle, has worked off once
``lambda (V + 2) / (1 - lambda)`` messages have arrived, counted from the
walk's start. The hottest slice of the full-load profile receives 0.5 hot
INCs, 0.125 other INCs and 0.04 POSTs per cycle, 0.665 in all, which gives
``1.99 (V + 2)``. The debt of ``4 (V + 2)`` messages covers slice loads up to
0.8 messages per cycle and leaves room for the bunching of random arrivals.
Every walk adds to the debt, INC walks included, so a count walk cannot
follow an INC's walk either. Whatever POSTs the host sends, an INC at the
stated rates therefore waits behind at most one count walk in its slice, and
``T_c`` covers it.

A count walk also holds the reply merge of every other slice for up to
``C + 2`` cycles, because its completion is older than their replies. A
slice pushes at most one reply a cycle, and its reply FIFO of 32 records
takes a whole hold at the default limits, so the walk cannot make another
slice wait in S6 for reply room (T4 of the release horizon review).

INC walks are never refused, because an INC must be processed. The budget
carries the trigger's own walk and the walk of the second trigger of the
burst, and an INC that walks adds debt but is not held back by it. Walks of
INCs ahead of the trigger in its slice are therefore covered only as part of
the stated burst. Two kinds fall outside it:

- triggers that each release from the tail of a full chain, more than two in
  a row. The hot slice has ``1 - 0.665`` of its cycles to spare, and each such
  trigger costs ``C + 1`` extra cycles, so it sustains about
  ``0.335 x 50 M / 18``, 0.93 M of them per second at the defaults, below
  the stated 2 M releases per second if every release came from a chain tail
  on one slice (walk admission review, W5),
- INCs whose filter hits although their chain holds no match (a false hit),
  which walk the whole chain and release nothing. The hot counter's INCs
  share one filter bit within each block of 512 values, so a host that puts
  one entry of the hot counter with that bit into the chain of each of
  several consecutive buckets makes as many consecutive hot INCs walk.

Neither is refused by the engine, and the bound is not met for such a stream.
``top_s12_chain_tail_triggers`` and ``top_s13_false_filter_hits`` measure
both at the pins (Check against the testbench), and the README lists them.

Scrub steps
~~~~~~~~~~~

While a slice's dead table is not empty, a scrub step takes a pipeline slot
after every eighth message (cancel section). A step that acts holds S6 for
one cycle, or two with a chain step and three with a row step that refills,
so a trigger right behind it waits at most 60 ns, less than ``T_c``.

A periodic step is skipped while the slice owes a count walk's debt, and an
acting step's extra cycles charge debt as a walk's do, so a count walk
cannot start behind an acting step before its backlog is worked off. An
acting step and a count walk therefore never both stand in the backlog ahead
of a trigger. A skipped step still takes its slot. A trigger that arrives
just as a count walk starts can therefore find one step slot between the
walk and itself, and the budget adds ``T_b`` = 20 ns for it while the dead
table of the trigger's slice is not empty.

Steps do act behind INC walks. Between the two triggers of the stated burst
a step delays the second trigger's S6 by at most three cycles after the
first trigger's walk ends. The store is then still serving the first
trigger's chain release (``T_s`` = 80 ns), so the second trigger's releases
are queued before the store is free and the sum does not change. Behind
other INC walks a step adds its cycles to a backlog that the budget covers
only within the stated burst, as for the walks themselves.

Reclaimed handles reach the store on ``df`` and need no term of their own.
A release record takes the store's handle lookup ahead of a returned handle,
and returned handles enter the free list only while no release read is open,
so they hold neither ``rel_ready`` nor ``rd_valid`` (descriptor store,
Read priority). What remains is the order of the free list, which changes
the banks that later POSTs take, and ``T_store`` holds for any pattern of
banks. ``top_cancel_df`` and the same bursts on six more backgrounds
(``run.py --group df``) give each case's worst release equal to that of a
copy of the RTL that drops reclaimed handles before the store. Before the
change, three of the seven cases were 26 to 27 ns later than that copy.

Hold steps come only ahead of a CANCEL that has no room, and every message
behind the CANCEL in its slice waits for them. The bound is claimed only up
to the cancel rate of the cancel section (two CANCELs per 94,351 messages of
a slice at the default limits, one per counter), where no CANCEL waits.
Beyond it a hold lasts up to about 1.9 ms, and every release of the engine
waits with it.

Defaults
~~~~~~~~

With ``T_s`` = 80 ns and one count walk, the sum for ``F`` = 5 is:

.. list-table::
   :header-rows: 1

   * - F, C
     - arithmetic
     - L
   * - 5, 16
     - 752 + 80 + 360 + max(720, 360 + 400) + 13
     - 1,965 ns
   * - 5, 17
     - 752 + 80 + 380 + max(720, 380 + 400) + 13
     - 2,005 ns
   * - 5, 18
     - 752 + 80 + 400 + max(720, 400 + 400) + 13
     - 2,045 ns
   * - 6, 16
     - 752 + 80 + 360 + max(880, 360 + 560) + 13
     - 2,125 ns

The defaults are therefore ``fanout_limit`` = 5 and ``chain_limit`` = 16, with
35 ns to spare, for traffic without CANCEL.

With CANCEL, ``T_b`` adds 20 ns to every sum: 1,985 ns at 5 and 16, with
15 ns to spare, and 2,025 ns at 5 and 17. The defaults ``fanout_limit`` = 5
and ``chain_limit`` = 16 are the largest that the budget allows, with and
without cancel traffic within the stated cancel rate. A chain limit of 17,
which the budget allowed before the arbiter's extra cycle, now sums to
2,005 ns without CANCEL. Without the count walk the same sum gives 1,645 ns
at 5 and 17, and would allow a fan-out of 7 (1,965 ns at chain 16). The worst-burst cases
at chain limits 16 to 20, and the earlier form of the sum that allowed 20,
are in runs/latency-defaults.rst.

Check against the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each case below runs full-load traffic at the default limits and is built
from the limits in the reference model. Every burst is two triggers of ``F``
releases whose first probe walks a full chain of ``C`` entries.

- ``top_s6_worst_burst``: eight such bursts, each burst's handles mixed over
  the banks.
- ``top_s7_one_bank_burst``: the same triggers with every handle of every
  burst in bank 0. Its burst POSTs come at the start of the case, while every
  handle is free, so allocation hands out handles in order, and each burst
  POST is followed by three filler POSTs that never release. The chain's
  other entries take some of the filler slots, which stay on multiples of
  four. The case checks the handle of every release record
  (``+bank_trace``) and fails unless each burst's ten handles share one bank.
- ``top_s8_count_walk_burst``: POSTs that count-walk a full chain in the
  messages just before the two INCs, one on the first trigger's slice in even
  bursts and one on each of the four slices in odd bursts (20 walks, every
  one rejected with status 3). Its chains are set up before the traffic, each
  in a bucket of its own, with a filter bit per key, and READs of each walking
  slice before the bursts pay off any debt.
- ``top_s9_replyfull_burst``: eight walking POSTs back to back on one slice,
  READs on a second and the triggers on a third (the T4 pattern).
- ``top_s10_walks_back_to_back``: four walking POSTs back to back just ahead
  of the two triggers on their own slice.
- ``top_s11_dense_walks``: count walks on the triggers' slice as densely as
  the debt admits, each in the first message after the debt is paid.

Each case checks its counts of status 3 and status 5 at the pins, so a case
whose walks did not happen fails.

Two more cases send the INC walks that fall outside the stated burst (Walks
ahead of a trigger), with the same full-load traffic and limits. Their chains
are set up before the traffic on counters that are never incremented, and
the hot counter walks a chain only where the case has put a hot entry in it.

- ``top_s12_chain_tail_triggers``: four runs of eight consecutive hot INCs,
  each releasing one command from the tail of a full chain, so every INC of a
  run walks 16 entries. The same eight buckets serve every run. Each keeps 15
  parked entries, and the hot entries of a run are appended at the tails
  after the run before it has walked.
- ``top_s13_false_filter_hits``: four runs of eight consecutive hot INCs whose
  filter hits a full chain with no entry of their key, each run followed at
  once by an INC on the hot slice that releases ``fanout_limit`` commands.
  The tail of each chain is a hot entry far above any value that the counter
  reaches, with the filter bits of the run's block of values.

After each run, where the model has the slice owing one message of walk
debt, two POSTs that need a count walk are sent. The first is refused
(status 5) and the second walks (status 3), so a walk that differs at the
pins changes their completions, and each case checks four of each.

Every case is run on the full-load background of its committed file and on
backgrounds 75, 76 and 83, with the same construction on each. The other
backgrounds are written into the build folder, never over the committed
files, and one command writes and runs all 32 cases::

    python3 tb/top/run.py --group bursts

A case on another background keeps every check of the committed case. The
generator also follows each case in the model and stops unless every trigger
of a burst releases ``fanout_limit`` commands, the first of a pair after a
walk of ``chain_limit`` entries. The s12 and s13 cases stop there unless
their own walks, false hits and witness POSTs happen as planned.

The three seeds are the lowest above 61 on which all eight cases build and
keep their status counts. We tried every seed from 62 to 130. Of those 69,
``top_s6_worst_burst`` failed on 23, mostly because a background POST in the
first trigger's bucket pushed one of its entries out of the full chain.
``top_s12_chain_tail_triggers`` failed on 37, mostly because its last run fell
too near the end of the traffic for the witness POSTs, and
``top_s13_false_filter_hits`` failed on 25 (no clean run of buckets in a block,
or a walk that the case did not plan). The other five cases failed on at most
four each.

.. list-table:: Worst release latency at the pins on four backgrounds, defaults 5 and 16 (``python3 tb/top/run.py --group bursts``, RTL of commit 1ecbfd7)
   :header-rows: 1

   * - case
     - status 3 and 5 completions, every background
     - committed background
     - worst release, committed background
     - background 75
     - background 76
     - background 83
     - releases over 2 us
   * - ``top_s6_worst_burst``
     - 0 and 0
     - 61
     - 1,485 ns
     - 1,498 ns
     - 1,485 ns
     - 1,472 ns
     - none
   * - ``top_s7_one_bank_burst``
     - 0 and 0
     - 61
     - 1,498 ns
     - 1,485 ns
     - 1,538 ns
     - 1,578 ns
     - none
   * - ``top_s8_count_walk_burst``
     - 20 and 0
     - 63
     - 1,885 ns
     - 1,845 ns
     - 1,885 ns
     - 1,952 ns
     - none
   * - ``top_s9_replyfull_burst``
     - 8 and 56
     - 91
     - 1,458 ns
     - 1,458 ns
     - 1,538 ns
     - 1,658 ns
     - none
   * - ``top_s10_walks_back_to_back``
     - 8 and 24
     - 101
     - 1,832 ns
     - 1,845 ns
     - 1,832 ns
     - 1,912 ns
     - none
   * - ``top_s11_dense_walks``
     - 48 and 47
     - 111
     - 1,458 ns
     - 1,512 ns
     - 1,498 ns
     - 1,538 ns
     - none
   * - ``top_s12_chain_tail_triggers``
     - 4 and 4
     - 181
     - 3,352 ns
     - 3,352 ns
     - 3,325 ns
     - 3,365 ns
     - 43 of 223, 33 of 234, 40 of 224 and 41 of 225
   * - ``top_s13_false_filter_hits``
     - 4 and 4
     - 221
     - 3,765 ns
     - 3,752 ns
     - 3,712 ns
     - 3,805 ns
     - 43 of 245, 35 of 243, 35 of 235 and 38 of 231

Every case of the stated burst stays under the budget's 1,965 ns on all four
backgrounds, and under 1,985 ns with a scrubbing slice's step slot. The
margin is thinner than the committed backgrounds showed. The closest case is
``top_s8_count_walk_burst`` on background 83 at 1,952 ns, 13 ns under the
sum and 33 ns under it with the step slot, against 1,885 ns on its committed
background. The worst release of one case moves by up to 200 ns between
backgrounds (``top_s9_replyfull_burst``, 1,458 to 1,658 ns).

On their committed backgrounds, before the arbiter held a release winner for
a cycle (RTL of commit 9edafb5), ``top_s6_worst_burst``,
``top_s7_one_bank_burst`` and ``top_s10_walks_back_to_back`` gave 1,472,
1,432 and 1,818 ns. ``top_s11_dense_walks`` gave 1,552 ns before the chain
key filter took independent counter bits, which changed the background
walks of its traffic. The figures at the chain limit of 17, before
the cases were regenerated at 16, are in runs/release-1.0.rst. The cases do not reach the
formula's figure, because the link's receive and transmit parts are shorter
than their worst case, and a write does not always start just ahead of the
first read. Earlier revisions and the cases without the walk debt are in
runs/latency-history.rst.

``top_s12_chain_tail_triggers`` and ``top_s13_false_filter_hits`` miss the
bound on every background. Both are known misses of the top-level testbench,
and a listed miss covers the case on every background of the group for its
2 us check only. At commit 9edafb5, before the arbiter's extra cycle, they
gave 41 and 41 releases over 2 us and 3,338 and 3,712 ns on their committed
backgrounds. At a7f6af8, with the earlier filter bits, s13 had 42 releases
over 2 us. Its runs are built for the new bits, so every run INC still
false-hits a full chain.

At release 1.0, with chains of 17 entries, the two cases behaved as follows,
and at 16 the walks are one cycle shorter. In ``top_s12_chain_tail_triggers`` each trigger of a run leaves about 350 ns
after the one before it, which is its walk of 19 cycles less the two cycles
between hot INCs. The first three triggers of every run stay under 2 us
(1,752 ns at most), and the fourth is over in three of the four runs. In
``top_s13_false_filter_hits`` the fan-out leaves 3,325 to 3,858 ns after its
INC. Background releases queued behind the walks are late too (27 and 16 of
them).

Raised limits
~~~~~~~~~~~~~

A user may raise either limit. The formula above then gives the bound for
the same burst, and a burst of ``k`` triggers in consecutive messages costs
``k x F`` service times instead of two.
