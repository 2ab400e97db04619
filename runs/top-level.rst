Top-level regression and full-load run
======================================

The top-level testbench drives the real top level through its pins with the
partner model, the SDRAM model, the bridge chip model and written-in-house
models of the ECP5 primitives, under Verilator. The reference model is run on
the messages the prototype acknowledged, with the register counter accesses
put where the engine's ingress took them, and its output is compared with
what the partner received. Release latency is measured at the pins, and every
register access goes through the USB pins with the host library.

Regression
----------

At commit 455e9c3, whose RTL is that of release 1.0 (f879968), ``make
toptb-quick`` gave 30 passed and 2 failed, with all 17 planted testbench
faults caught. The two failures are the new cases of INC walks outside the
stated burst, both listed in ``tests/known_misses.txt``:

.. list-table::
   :header-rows: 1

   * - case
     - INC-triggered releases
     - over 2 us
     - worst release
   * - ``top_s12_chain_tail_triggers`` (four runs of eight hot INCs, each
       releasing from the tail of a full chain)
     - 223
     - 46
     - 3,485 ns
   * - ``top_s13_false_filter_hits`` (four runs of eight hot INCs whose filter
       hits a full chain with no match, each ahead of a full fan-out)
     - 245
     - 36
     - 3,858 ns

Each trigger of a chain-tail run leaves about 350 ns after the one before
it, its walk of 19 cycles less the two cycles between hot INCs, and the
fourth trigger is the first late one in three of the four runs. Both cases
equal the model record for record. A known miss used to cover every problem
of its case; it now covers only the 2 us check, and with the expected output
of ``top_s12_chain_tail_triggers`` corrupted the runner reported the model
mismatch and exited 1.

At commit 6ada8a1, whose slice FIFOs hold their head records in flops, ``make
toptb-quick`` gave 27 passed and 0 failed with all 17 planted testbench faults
caught, ``make toptb-full`` gave the same figures as below (maximum 1,063 ns,
mean 668 ns, none over 2 us, 19,519 releases), ``make toptb-netlist`` passed
(``top_smoke`` on the synthesized netlist, 46 releases, maximum 1,018 ns, 80
s), ``make toptb-icarus`` passed, and ``make toptb-coverage`` gave 98.2% of
3,228 lines (3,170) with all 27 cases passing; its first attempt stopped when
the C++ compiler was killed while four nextpnr runs and the full-length runs
shared the machine, and it passed when run again beside two nextpnr runs. At
commit 3fc5fc7 the same targets gave the same results, coverage 98.2% of 3,212
lines. The record below is of commit 227396c.

``python3 tb/top/run.py`` at commit 227396c gave 26 passed and 0 failed, and
``--faults`` caught all 17 planted testbench faults. The new cases since the
last record:

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - ``top_s6_worst_burst`` (eight bursts of two fan-out-5 triggers)
     - pass, 1,445 ns worst release
   * - ``top_s7_one_bank_burst`` (every burst handle in one SDRAM bank)
     - pass, 1,418 ns worst release
   * - ``top_r8_tx_reset_short``
     - pass; failed on the link before its output register reset changed
   * - ``top_reconfigure``, ``top_stale_aged``
     - pass; both failed on the link before the session rule and the
       five-bit try numbers
   * - ``top_registers``, ``top_bridge``, ``top_counter_write``,
       ``top_latency``, ``top_trace``
     - pass
   * - ``top_reset_<domain>`` for ref, eng, mem, tx, rx and usb, now
       requested through the register bus
     - pass

The release bound at the stated worst burst moved as follows, each step
measured with the same cases:

.. list-table::
   :header-rows: 1

   * - tree
     - ``top_s6_worst_burst``
     - ``top_s7_one_bank_burst``
   * - before (commit 0bc5b1b)
     - 2,018 ns
     - 
   * - store's idle read cut to 240 ns (8ee2bd8)
     - 2,032 ns
     - 2,352 ns
   * - two descriptor copies (cc42d5b)
     - 1,965 ns
     - 2,005 ns
   * - with the release horizon and the shorter link paths (d5d418f)
     - 1,738 ns
     - 1,698 ns
   * - transmit queue taking a RELEASE every 80 ns (227396c)
     - 1,445 ns
     - 1,418 ns

The fixed release path, one release with nothing queued:

.. list-table::
   :header-rows: 1

   * - part
     - before
     - now
   * - receive pins to engine ingress
     - 218 ns
     - 98 to 172 ns
   * - engine
     - 200 ns
     - 200 ns
   * - descriptor store
     - 480 ns
     - 240 ns idle
   * - egress merge
     - 20 ns
     - 20 ns
   * - transmit queue to pins
     - 233 ns
     - 40 to 60 ns

``top_latency`` reads the release latency monitor through the bridge after
its traffic. Its sample count (129), maximum (32 engine cycles) and histogram
equal the figures measured at the engine boundary, and the largest latency
at the pins, 1,045 ns, lies inside the 1,032 to 1,145 ns that the monitor's
maximum and the measured offsets allow (152 to 232 ns from the receive pins
to the engine, 240 to 253 ns from the transmit link to the pins). That run
was on the tree of b5032c4, before the shorter transmit queue, so the
transmit offset is now smaller.

Full-load run
-------------

``make toptb-full`` at commit 227396c simulated 10 ms of the full-load
profile (520,000 messages) in 641 s, and every record matched the model.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 45ba13d
     - commit 227396c
   * - INC rate at the receive pins, to the hot counter
     - 50.00 M/s, 25.00 M/s
     - 50.00 M/s, 25.00 M/s
   * - POST rate
     - 2.00 M/s
     - 2.00 M/s
   * - RELEASE rate at the transmit pins
     - 1.95 M/s
     - 1.95 M/s (19,519 over 9,996 us)
   * - release latency at the pins, maximum and mean
     - 1,367 ns, 939 ns
     - 1,063 ns, 668 ns
   * - over 2 us
     - 0
     - 0

Excerpt of ``build/toptb/full.txt``::

    release latency, INC to RELEASE at the pins: 19519 measured, maximum 1063 ns, mean 668 ns
    over 2 us: 0
    histogram (100 ns bins):
        500 to   599 ns  306
        600 to   699 ns  14355
        700 to   799 ns  4586
        800 to   899 ns  261
        900 to   999 ns  9
       1000 to  1099 ns  2

19,519 of the 20,000 POSTs had been released when the run ended.

Release accounting
~~~~~~~~~~~~~~~~~~

The 1.95 M/s above fell short of the 2.00 M POSTs per second because the
release count ran from the first release to the last. It took in the ramp at
the start, while the spread traffic's commands still waited for their
counters, and it left out the 481 commands pending when the traffic stopped.
The report did not say where the other 2.5% of the POSTs went, so a lost
release would have looked the same.

The runner now accounts for every accepted POST at the transmit pins,
balances the counts against the model's pending set, and takes the release
rate over a window in which the pending count is steady (Top-level
testbench, section Full-load run). ``make toptb-full`` on the working tree of
878464f with only the runner changed (the RTL and model of 878464f) gave:

.. code-block:: text

    POSTs accepted at the receive pins: 20000
    COMPLETIONs at the transmit pins: 20000
    POSTs stored, status 0: 20000
    POSTs released at post, status 1: 0
    POSTs rejected in all: 0
    RELEASEs at the transmit pins: 19519
    commands pending in the model: 0 before the traffic, 481 after it
    commands pending at the transmit pins after the last record: 481
    balance, accepted = released + pending at the end - pending at the start + rejected: 20000 = 19519 + 481 - 0 + 0, holds
    steady window: 1748.3 to 10259.5 us (8511.1 us of 10000.0 us of traffic), pending 482 at its start and 482 at its end
    RELEASE rate over the steady window at the transmit pins: 2.00 M/s (17022)
    POST rate over the steady window at the receive pins: 2.00 M/s (17022)

Every status from 2 to 5 was counted as zero. The rates over the whole span,
the latency figures and the histogram were the same as at 227396c above. The
same
target on the working tree with the engine's walk-limit status 5, the link
edits and the model changes in progress gave the same figures, with no POST
meeting status 5. Each run took 4.5 to 5 minutes, 244 to 282 s of it
simulation. ``make toptb-full`` on commit 134e57c, with the walk debt and the
link's accept handshake committed, gave these figures again line for line,
status 5 included at zero.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - RELEASE rate at the transmit pins
     - 1.95 M/s, first to last release (19,519 over 9,996 us)
     - 2.00 M/s over the steady window (17,022 over 8,511.1 us), and
       1.95 M/s first to last
   * - POSTs accounted for
     - 19,519 released, the rest not reported
     - 20,000 accepted = 19,519 released + 481 pending, none rejected
   * - pending commands
     - not reported
     - 0 before and 481 after the traffic in the model, 481 at the pins

The window opened 1.49 ms after the first message. At the first release of
each millisecond of simulated time the pending count at the pins was 9, 390,
463, 493, 519, 497, 493, 494, 474 and 482 (traffic from 0.26 to 10.26 ms), so
it settles between about 460 and 520 once 2 ms have passed, near the 490 that
the cold POSTs' wait gives.

We saw each check fail on bad input with ``run.py --recount`` on copies of
the run folder, and the whole target fail on a short run. Each exited with 1.

.. list-table::
   :header-rows: 1

   * - bad input
     - failure reported
   * - one RELEASE line removed
     - balance 20,000 against 19,999, and 482 pending at the pins against
       the model's 481
   * - the last COMPLETION removed
     - 19,999 COMPLETIONs for 20,000 POSTs, and 480 pending against 481
   * - ``timing.txt`` removed
     - every accounting figure missing
   * - one COMPLETION's status set to 6
     - unknown status 6, and its POST's RELEASE reported as the release of
       a rejected POST
   * - every 20th RELEASE held until after the traffic, in order
     - balance holds, but the window is 56 us of 10,000 us (pending reached
       1,457) and its rate 1.976 M/s
   * - ``run.py --full 1000`` (1 ms), pending still climbing
     - window 49 us of 1,000 us, rate 1.974 M/s

Not checked: no POST of this traffic was released at post or rejected, so
statuses 1 to 5 were counted only as zero in a real run. The partner records
no time for a COMPLETION, so the pending count at the window's ends counts
the COMPLETIONs in arrival order between the RELEASEs around them. The
window rests on the one seed.

Netlist, four-state run and coverage
------------------------------------

``make toptb-netlist`` at commit 227396c synthesized the whole top with
``synth_ecp5 -nowidelut`` and ran ``top_smoke`` on the netlist with the
in-house primitive models, DP16KD in its x36 mode included: pass, 46
releases equal to the model, in 141 s. ``make toptb-icarus`` ran
``top_reset_usb`` four-state in Icarus: pass, no unknown control output
after reset. Before the kept-register synchronizer started at its
configuration value, the engine's first sequence number and the limits were
unknown there.

``make toptb-coverage`` at commit 227396c gave 97.8% of the RTL's lines
(3,132 of 3,202) over the regression, the bridge, register file and trace
capture included. The lowest files are ``toe_resets.sv`` (86.9%),
``toe_link_rx_read.sv`` (93.7%), ``toe_link_ctrl.sv`` (93.9%),
``toe_dstore_core.sv`` (94.9%) and ``toe_trace.sv`` (96.0%).

Earlier results of the testbench
--------------------------------

These are the results on the working tree of the integrated units with the
register file fix and the trace arming, before it was committed.
``python3 tb/top/run.py --jobs 4`` gave 24 passed and 1 failed in 100 s, and
the failure was listed in ``tests/known_misses.txt``:

- ``top_s4_eng_reset``. The host reads ``init_done`` 60 us after it requests
  the eng reset. In this case the flush handshake holds the request for
  18.4 us, and the engine clears its tables for 2,048 eng_clk cycles (41 us)
  after the release, so the read comes about 0.3 us too early and returns
  0x7. The committed tree failed the same way. The case passes at 6ada8a1,
  and the list of known misses is empty.

``top_s6_worst_burst`` and ``top_r8_tx_reset`` passed on this tree, and so on
the committed one. The zero payload word that ``top_r8_tx_reset`` had shown
after a tx reset depended on where the reset met the transmit queue, and its
cause was found later in the framer's reset value (runs/link-history.rst).

``run.py --faults`` caught all 17 planted faults (164 s), and the host
library's 12 unit tests passed.

.. list-table:: Host cases
   :header-rows: 1

   * - case
     - result
   * - ``top_registers``
     - pass: 13 writable registers with four patterns each, 65 read-only
       registers, the counts equal to the pins (8,000 INCs, 172 releases)
   * - ``top_bridge``
     - pass: 2,816 bytes from the bridge, TXE# high for a full buffer for
       1,315 cycles, 182 ``usb_clk`` cycles with a command waiting while the
       usb domain was in reset
   * - ``top_counter_write``
     - pass: two CTR_WRITEs after 221 and 232 link messages and a CTR_READ
       after 803, among INCs of the same counter; the second start did not
       meet ``busy``
   * - ``top_latency``
     - pass: 129 samples, maximum 32 cycles, histogram bins 5 to 8 holding
       25, 72, 30 and 2, all equal to the engine boundary
   * - ``top_trace``
     - pass: all five captures armed at their planned messages, 24 to 26 us
       after the engine's last intake, and 105 entries equal to the model
   * - ``top_reset_<domain>``
     - pass for all six; the first register access reached the bus 23
       eng_clk cycles after the eng reset in ``top_reset_eng``, and the
       bridge lowered OE# 2 ``usb_clk`` cycles after the usb reset

.. list-table:: Release latency at the pins
   :header-rows: 1

   * - run
     - releases
     - maximum
     - mean
   * - ref, mem, tx, rx and usb reset cases
     - 1 to 6 per case
     - 719 to 828 ns
     -
   * - ``top_r3_post_burst``
     - 144
     - 765 ns
     - 621 ns
   * - ``top_latency``
     - 129
     - 792 ns
     - 666 ns
   * - ``top_s6_worst_burst``
     - 265
     - 1,738 ns
     - 850 ns
   * - ``top_s7_one_bank_burst``
     - 265
     - 1,698 ns
     - 832 ns

On an earlier tree, before the merged link and store changes, the first
release of ``top_r3_post_burst`` (behind 64 POSTs, 1,152 ns) split into
218 ns from the receive pins to the engine ingress, 200 ns in the engine,
480 ns in the store, 20 ns in the egress merge and 233 ns from the link's
transmit queue to the pins (``+trace_counter=1``). The present split is in
the specification's release latency budget.

Other runs:

- ``make toptb-icarus`` passed on this tree (``top_reset_usb``, 403 us
  simulated in 164 s, no unknown control output). Before the fix it failed.
  At power-up the ref reset is asserted at time zero and released at
  0.94 us, while eng_clk starts only when the PLL locks at 1.34 us. Icarus
  does not see the time-zero assertion as an edge, so the register file's
  ref reset synchronizer stayed unknown and then went from X to 1 without a
  negative edge. The kept registers (limits and sequence start) were never
  reset, ``cfg_seq_start`` copied the unknown sequence start while the eng
  reset held and froze it at 11.92 us, and the limits were unknown until the
  preamble wrote them at 41 us. With the engine's ``in_ready`` unknown, the
  prototype sent nothing back in that run and the model comparison failed.
  The synchronizer now starts from its configuration value, as the reset
  sequencer's flops do, so the kept registers are reset on the first
  eng_clk edge. Two-state Verilator runs
  start every flop at zero and never showed it.
- Line coverage (``make toptb-coverage``) and the netlist run
  (``make toptb-netlist``) were not run on this tree. On an earlier tree
  coverage was 97.6% (3,006 of 3,081 lines): engine 98.2%, macros 100%,
  link 97.5%, store 98.3%, bridge 96.4%, trace 96.6%, register file 100% and
  the top-level files 91.6%, the lowest being ``toe_resets.sv`` at 86.9% and
  ``toe_usb_cross.sv`` at 90.0%.
- ``top_smoke`` passed on the netlist that ``synth_ecp5`` made of an earlier
  state of the same working tree, before the last trace edits (148 s, the
  same releases and latencies as the RTL run), with the x36 DP16KD model
  that is not yet in this tree. With this
  tree's DP16KD model the run stops at time zero on the link's receive RAM.
  Synthesis took 8 minutes, Verilator 7 minutes and the -O0 compile
  2 minutes on three cores.

Full-load run with cancels
--------------------------

``python3 tb/top/run.py --full 10000 --cancel-rate`` (the rule of
``make toptb-full-cancel``) on the RTL of commit 9edafb5 simulated 10 ms of
the full-load profile with CANCELs placed at the stated cancel rate, in
629 s in a build folder of its own. Every record matched the model::

    result: PASS
    INC rate: 50.00 M/s (499986)
    hot counter INC rate: 25.00 M/s (249993)
    POST rate: 2.00 M/s (20000)
    balance, accepted = released + pending at the end - pending at the start + rejected + removed: 20000 = 19503 + 483 - 0 + 0 + 14, holds
    RELEASE rate over the steady window at the transmit pins: 2.00 M/s (17012)
    CANCELs accepted at the receive pins: 14, placed by the generator: 14
    CANCEL to CANCELLED at the pins: maximum 470 ns
    hold steps: 0, CANCELs after hold steps: 0
    release latency, INC to RELEASE at the pins: 19503 measured, maximum 969 ns, mean 668 ns
    over 2 us: 0

The window of 94,351 slice messages lets 10 ms hold only 14 CANCELs, the
first pair on each slice and about one more window on the hot slice, each
removing one command. The rate checks count RELEASEs alone, and the
commands removed are reported beside them.

The case ``top_cancel_df`` and its twin ``top_cancel_df_reads`` (the same
stream with READs for the CANCELs) send 993 commands on four counters,
cancel them just ahead of the eight worst bursts of ``top_s6_worst_burst``
and let the scrubber reclaim through the bursts: 53 reclaimed handles
reached ``df`` inside the burst windows and the worst release was 1,512 ns
against 1,472 ns without them. Reclaimed handles dropped before ``df`` in a
copy of the RTL gave the same figure, so that difference is step slots. On
six other backgrounds, generated outside the repository, a reclaimed handle
added up to 53 ns to a burst's last release (review K4).

Returned handles in the store
-----------------------------

A returned handle waited in the store's one-entry stage with the handle
lookup to itself, so ``rel_ready`` was low for a cycle or more, and its
free-list write could hold the handle of a completed read, which held
``rd_valid`` for the next descriptor. Commit 73d2e1f gave a release record
the lookup ahead of the stage, queued the handles of completed reads (four
places) in front of the free list, and let returned and deferred handles
into the free list only while no read's data waited. The store's unit test
then showed, with handles taken throughout a run of releases, that a
returned handle taken between two reads kept every later read of the run a
cycle behind (85 of 96 reads on seed 1). Commit fa2aa75 lets returned and
deferred handles in only while no release read is open, which passes the
unit test on every seed. Its key select ran through ``running`` from the
mode register, and ``dstore-ooc`` missed 67 MHz on eng_clk (66.08 MHz), so
a72a026 selects the key by an offered release with room for its read
(73.84 MHz). Every case and copy below gave the same figures at a72a026 as
at fa2aa75.

The same bursts on six more backgrounds are written into the build folder by
``make_cases.py --group df`` and run by ``run.py --group df``. Each case was
also run on a copy of the RTL in which the store drops reclaimed handles at
``df`` (``df_fire`` tied low), so that only the returns differ. Worst release
at the pins, in ns, each store against its own dropping copy:

.. list-table::
   :header-rows: 1

   * - background
     - b667b62
     - dropped
     - 73d2e1f
     - dropped
     - fa2aa75
     - dropped
     - READ twin
   * - 61 (``top_cancel_df``)
     - 1,512
     - 1,512
     - 1,512
     - 1,512
     - 1,512
     - 1,512
     - 1,472
   * - 63
     - 1,525
     - 1,498
     - 1,498
     - 1,498
     - 1,498
     - 1,498
     - 1,498
   * - 64
     - 1,525
     - 1,498
     - 1,512
     - 1,498
     - 1,498
     - 1,498
     - 1,498
   * - 65
     - 1,512
     - 1,512
     - 1,512
     - 1,512
     - 1,512
     - 1,512
     - 1,485
   * - 67
     - 1,538
     - 1,512
     - 1,512
     - 1,512
     - 1,512
     - 1,512
     - 1,552
   * - 68
     - 1,472
     - 1,485
     - 1,485
     - 1,485
     - 1,485
     - 1,485
     - 1,472
   * - 69
     - 1,498
     - 1,498
     - 1,485
     - 1,498
     - 1,498
     - 1,498
     - 1,472

Per release the two runs of one RTL differ by up to about 100 ns either way,
because handles that come back change which handles, and so which banks,
later POSTs take. The worst releases of fa2aa75 and a72a026 equal those of
their copies on all seven backgrounds. Those of b667b62 were 26 to 27 ns later on
backgrounds 63, 64 and 67, and those of 73d2e1f within 14 ns either way.
The READ twins differ from the CANCEL cases by the scrub steps as well.
Every case passed, with every record equal to the model.

Worst-burst cases on four backgrounds
-------------------------------------

``python3 tb/top/run.py --group bursts --jobs 5`` at 1ecbfd7 (the RTL of
release 1.1 with the link framer and filter changes) writes s6 to s13 on
backgrounds 75, 76 and 83 beside the committed files and runs all 32. It
ended with ``24 passed, 8 failed``, the 8 being the s12 and s13 variants as
listed misses of the 2 us check, and gave the same table on four runs. The
table is in doc/spec/latency.rst (Check against the testbench). The
runner's lines for the case closest to the budget:

::

    case                           background   worst (ns)   releases  over 2 us status 3 status 5
    top_s8_count_walk_burst         committed         1885        272          0       20        0
    top_s8_count_walk_burst                75         1845        280          0       20        0
    top_s8_count_walk_burst                76         1885        270          0       20        0
    top_s8_count_walk_burst                83         1952        273          0       20        0

The committed backgrounds gave the figures of the earlier one-seed tables
exactly. Three planted faults were each seen to fail: s7 on background 75
with one filler POST removed failed its one-bank check, s12 with one witness
POST removed failed its fan-out count while its 2 us check still counted as
listed, and s6 on background 66 stopped in the generator because a trigger
released four commands. The seeds were chosen before any simulation, as the
three lowest above 61 on which all eight cases build. Icarus, coverage and
the netlist run were not made with these cases.
