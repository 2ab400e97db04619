Release 1.4 runs
================

Release 1.4 is release 1.3 with every domain reset net falling only on an
edge of its own clock or while the gearing holds that clock in reset
(5c301da, 935fb40; runs/reset-edges.rst). Its RTL is that of 935fb40. The
later commits up to 89da90e change the testbench, its cases and the
documents, not the RTL. The runs, side by side on the 15-core machine:

- ``make -k image-plot`` in the checkout of 935fb40 with ``build/`` empty,
  from 18:19 UTC; seeds 1, 2 and 3 finished, seed 4 was stopped unrouted
  (runs/image.rst). Its netlist is byte for byte the one that CI
  synthesized in the clean clone of aef40e0.
- ``make -k -j5`` of every other ``make full`` target in a clean clone of
  aef40e0, 18:49 to 19:27 UTC. It ended with status 2: ``toptb-icarus`` did
  not build (below) and ``link-ooc`` missed its target on seed 1.
  ``make toptb-icarus`` then passed in a clean clone of 89da90e.
- ``bash .ci/run`` with an empty HOME in a clean clone of aef40e0, 18:49 to
  19:12 UTC.
- ``make -k model model-selftest`` in a clean clone of 89da90e, 19:32 to
  20:11 UTC, which ended with status 0.
- ``bash .ci/run`` with an empty HOME in a clean clone of 6cf5f0a, the
  commit of this record, 20:14 to 20:31 UTC: 3,676 passed and the 2 listed
  misses, status 0.

The engine RTL, the reference model and the Murphi models are unchanged
since release 1.2 (``git diff 3252699 89da90e -- rtl/engine ref model`` is
empty), and they were run again from the clean clones.

At aef40e0 the Icarus build of the top-level testbench failed, because the
testbench's reconfiguration forced ``request_taken``, which the sequencer
drives bit by bit from a generate loop, and Icarus refuses a force of such a
variable. 89da90e forces the request ages instead.

Sign-off items
--------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - rates at engine level, one second of full-load traffic
     - 50.0 M INC/s (25.0 M/s to one counter) and 2.00 M POST/s in all four
       variants; 1,998,055 releases with the prefill drawn through the hash
       (1,444 walk-limit rejects), 1,936,823 and 1,748,643 with the
       whole-chain prefills (62,679 and 250,700 chain-full rejects), and
       1,997,293 with 1,104 CANCELs at the stated cancel rate, none held;
       every release stream equal to the model's
     - ``enginetb-full``
   * - rates at the pins, 10 ms at full load
     - INC 50.00 M/s, 25.00 M/s hot, POST 2.00 M/s, RELEASE 2.00 M/s over
       the steady window (17,022), 20,000 = 19,519 + 481 pending, balance
       holds; with CANCELs 14 removed, RELEASE 2.00 M/s (17,012), balance
       holds
     - ``toptb-full``, ``toptb-full-cancel``
   * - 2 us release bound
     - 10 ms runs: maximum 1,023 ns and 996 ns. Worst-burst and walk cases
       at fan-out 5 and chain 16: ``top_s6_worst_burst`` 1,485 ns,
       ``top_s7_one_bank_burst`` 1,485 ns, ``top_s8_count_walk_burst``
       1,872 ns, ``top_s9_replyfull_burst`` 1,458 ns,
       ``top_s10_walks_back_to_back`` 1,805 ns, ``top_s11_dense_walks``
       1,458 ns, ``top_cancel_df`` 1,538 ns. Not met for INC walks back to
       back outside the stated burst: s12 42 of 223 over 2 us, worst
       3,352 ns; s13 43 of 245, worst 3,752 ns
     - ``toptb-full``, ``toptb-full-cancel``, ``toptb-coverage``
   * - model agreement
     - engine regression 402 passed on both macro mappings with injected
       faults; the four one-second runs equal to the model
     - CI ``engine-regression``, ``enginetb-full``
   * - every clock and hold on four seeds
     - met on the committed seed and seeds 2 and 3: eng_clk 55.99, 54.09
       and 56.22 MHz, mem_clk 126.50, 130.19 and 128.24, rx_sclk 172.18,
       184.50 and 182.65, tx_sclk 201.29, 225.07 and 239.92, usb_clk 84.03,
       87.73 and 83.37 MHz, no hold line (``committed seed 1: met; other
       seeds met: [2, 3]``); not reported for seed 4, stopped with router1
       stalled; 69,288 TRELLIS_COMB cells (82.8%), 29,258 flip-flops, 158
       block RAMs
     - ``image`` (runs/image.rst)
   * - every crossing bounded in the routed delays
     - every pair inside its bound on seeds 1 to 3, the closest ref_clk to
       rx_sclk 5.51 of 6.67 ns and usb_clk to eng_clk 11.94 of 16.67 ns
       (the clocks and resets section, Crossings at the routed delays)
     - ``image``
   * - bitstream
     - ``ecppack --compress`` packed seed 1 (1,706,299 bytes); the
       bridge-alone image packs (``usb-pack``)
     - ``image``, ``usb-pack``
   * - reset structure
     - all six domain resets pass on the netlist of 935fb40, none cleared
       at once while its clock can run; tx, rx and usb fail on that of
       3fcc3c0
     - CI ``synth-pack`` (``make reset-check``)
   * - reset nets at the pins
     - no fall between two edges of a running clock in any top-level case;
       ``top_reset_clock_edges`` passes (fails at 3fcc3c0 on 8 partner and
       18 usb_clk stops), and so does its full sweep; ``top_usb_stop_mem``
       and ``top_usb_stop_ref`` pass
     - CI ``top-regression``, ``toptb-clock-edges``
   * - line coverage
     - top level 97.8% of 3,761 lines; engine 97.9% of 1,944 line and
       branch points
     - ``toptb-coverage``, ``enginetb-coverage``
   * - netlist smoke case and four-state run
     - ``top_smoke`` passes on the synthesized netlist; ``top_reset_usb``
       in Icarus shows no unknown control output after reset
     - ``toptb-netlist``; ``toptb-icarus`` at 89da90e
   * - out-of-context timing
     - met by every unit on every seed but the link's rx_sclk on seed 1,
       192.09 MHz against 200: slice 76.58, 75.76, 75.49 and 78.46 MHz
       (67); router and arbiter 89.90 MHz (67); store 70.8 and 149.1 MHz
       (67 and 133); link rx_sclk 192.09, 215.42, 205.55 and 216.08 and
       tx_sclk 227.53, 233.92, 226.45 and 232.94 MHz (200), eng_clk 79.62,
       77.50, 82.33 and 79.32 MHz (67); bridge 145.4 and 302.9 MHz (80 and
       67); register file 88.8 MHz (67); trace capture 70.4 MHz (67)
     - ``slice-ooc``, ``engine-ooc-router``, ``dstore-ooc``, ``link-ooc``,
       ``usb-ooc``, ``regs-ooc``, ``trace-ooc``
   * - Murphi models
     - 27 configurations, no error found, the largest
       ``message_faults_10`` with 11,533,182 states in 35.5 s and the
       longest ``message_cancel_recovery`` in 92.1 s (15 threads, the
       default, beside the image); 25 self-test copies, every one rejected
     - ``make model``, ``make model-selftest``
   * - CI
     - 3,676 passed and 2 failed, the two listed misses, so CI passes, in
       22.6 minutes beside the other runs; nine planted faults caught
     - ``bash .ci/run``

The link's seed 1 misses by 7.9 MHz on a path inside the training logic
(``train.closing``, 1.12 ns of logic and 4.09 ns of routing), whose RTL did
not change. At 019c8fe the four seeds gave 203.7 to 210.7 MHz. The link's
netlist changed only in its reset paths and the gearing start-up, so the
placement moved. No attempt was made to recover it in this change.

Against release 1.3, the committed seed's eng_clk falls from 58.31 to
55.99 MHz with the same engine RTL, and three seeds route instead of two.
The largest crossing against its bound is now ref_clk to rx_sclk (5.51 of
6.67 ns, 3.67 at 019c8fe), and usb_clk to ref_clk grows from 1.12 to
8.93 ns with the new ``usb_rst_n`` path into the sequencer.

Not met: seed 4 of the image of 935fb40, whose routing did not converge,
and the link's out-of-context rx_sclk target on seed 1. No ECO script or
patch exists in the tree, and the layout uses none.
