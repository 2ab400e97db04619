Release 1.3 runs
================

Release 1.3 is release 1.2 with every domain reset asserted on an edge of
its own clock, the registers kept across a reset blocked by the reset net,
and the bridge's eng side kept across the eng reset and cleared only by a
loss of lock (662ac40, c4d9032, 89392ce, 0ef15e6, 06b561a). Its RTL is that
of 06b561a, and 019c8fe adds only a pattern of the reset check. The reset
structure check gates all six domain resets (runs/reset-check.rst). Every
figure below comes from a clean clone of 019c8fe with ``build/`` empty on
the 15-core machine, the four runs side by side:

- ``make -k image-plot``, from 12:48 UTC; seeds 1 and 4 finished, seeds 2
  and 3 were stopped unrouted (runs/image.rst);
- ``make -k -j5`` of every other ``make full`` target, 12:48 to 13:23 UTC,
  which ended with status 0;
- ``bash .ci/run`` with an empty HOME, 12:48 to 13:09 UTC;
- ``make -k model model-selftest``, 13:13 to 13:48 UTC, which ended with
  status 0.

An earlier set of the same runs in clean clones of 019c8fe, on the machine
this one replaced, gave the same figures for everything but run times, and
was cut off with image seeds 2 and 3 still routing.

An earlier candidate, 2f6227e, whose bridge cleared its eng side with the
kept registers, was laid out on all four seeds, every one met (runs/image.rst)
before the design review found that clear running an access twice.

The engine RTL, the reference model and the Murphi models are unchanged
since release 1.2 (``git diff 3252699 019c8fe -- rtl/engine ref model`` is
empty), and they were run again from the clean clone.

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
     - 10 ms runs: maximum 983 ns and 1,036 ns. Worst-burst and walk cases
       at fan-out 5 and chain 16: ``top_s6_worst_burst`` 1,485 ns,
       ``top_s7_one_bank_burst`` 1,485 ns, ``top_s8_count_walk_burst``
       1,872 ns, ``top_s9_replyfull_burst`` 1,458 ns,
       ``top_s10_walks_back_to_back`` 1,832 ns, ``top_s11_dense_walks``
       1,458 ns, ``top_cancel_df`` 1,538 ns. Not met for INC walks back to
       back outside the stated burst: s12 42 of 223 over 2 us, worst
       3,352 ns; s13 43 of 245, worst 3,765 ns
     - ``toptb-full``, ``toptb-full-cancel``, ``toptb-coverage``
   * - model agreement
     - engine regression 402 passed on both macro mappings with injected
       faults; the four one-second runs equal to the model
     - CI ``engine-regression``, ``enginetb-full``
   * - every clock and hold on four seeds
     - met on the committed seed and seed 4: eng_clk 58.31 and 58.27 MHz,
       mem_clk 121.57 and 124.24, rx_sclk 197.82 and 185.32, tx_sclk 236.57
       and 218.72, usb_clk 86.72 and 85.11 MHz, no hold line (``committed
       seed 1: met; other seeds met: [4]``); not reported for seeds 2 and 3,
       stopped while still routing; 69,428 TRELLIS_COMB cells (83.0%),
       29,203 flip-flops, 158 block RAMs
     - ``image`` (runs/image.rst)
   * - every crossing bounded in the routed delays
     - every pair inside its bound on seeds 1 and 4, the largest usb_clk
       to eng_clk 11.40 of 16.67 ns and ref_clk to mem_clk 6.15 of
       10.00 ns (the clocks and resets section, Crossings at the routed
       delays)
     - ``image``
   * - bitstream
     - ``ecppack --compress`` packed seed 1 (1,707,386 bytes); the
       bridge-alone image packs (``usb-pack``)
     - ``image``, ``usb-pack``
   * - reset structure
     - all six domain resets pass on the netlist of 019c8fe; all six fail
       on that of 740df4d
     - CI ``synth-pack`` (``make reset-check``)
   * - line coverage
     - top level 97.9% of 3,733 lines; engine 97.9% of 1,944 line and
       branch points
     - ``toptb-coverage``, ``enginetb-coverage``
   * - netlist smoke case and four-state run
     - ``top_smoke`` passes on the synthesized netlist; ``top_reset_usb``
       in Icarus shows no unknown control output after reset
     - ``toptb-netlist``, ``toptb-icarus``
   * - out-of-context timing
     - every unit meets on every seed: slice 76.58, 75.76, 75.49 and
       78.46 MHz (67); router and arbiter 89.90 MHz (67); store 70.8 and
       149.1 MHz (67 and 133); link rx_sclk 203.7 to 210.7 and tx_sclk
       224.5 to 237.4 MHz (200), eng_clk 81.9 to 86.7 MHz (67); bridge
       145.4 and 302.9 MHz (80 and 67); register file 88.8 MHz (67); trace
       capture 70.4 MHz (67)
     - ``slice-ooc``, ``engine-ooc-router``, ``dstore-ooc``, ``link-ooc``,
       ``usb-ooc``, ``regs-ooc``, ``trace-ooc``
   * - Murphi models
     - 27 configurations, no error found, the largest
       ``message_faults_10`` with 11,533,182 states in 34.1 s and the
       longest ``message_cancel_recovery`` in 76.1 s (15 threads, the
       default); 25 self-test copies, every one rejected
     - ``make model``, ``make model-selftest``
   * - CI
     - 3,670 passed and 2 failed, the two listed misses, so CI passes, in
       about 20 minutes beside the other runs; nine planted faults caught
     - ``bash .ci/run``

Against release 1.2, the store meets its eng_clk target by 3.8 MHz out of
context (74.8 MHz at db37ce0), after the mem-side pointers, the return write
and the power-up flag took the reset term, and the bridge's eng_clk figure
falls from 478.2 to 302.9 MHz with its eng side out of the eng reset. The
image's largest crossing, usb_clk to eng_clk, is 11.40 ns (12.37 at
acdc864).

Not met: seeds 2 and 3 of the image of 019c8fe, whose routing did not
converge (runs/image.rst). No ECO script or patch exists in the tree, and
the layout uses none.
