Release 1.5 runs
================

Release 1.5 is release 1.4 with every receive lane taken within a bit of
the clock edge that launched its bits, so a stop of the partner's clock
shorter than a loss changes no bit (0794672, b8b7353; runs/late-launch.rst),
and the limits rule stated per slice in the documents (6ae9b57). Its RTL is
that of b8b7353. The later commits change the testbenches, the documents
and the records. The runs, side by side on the 15-core machine:

- ``make -k image-plot`` in a clean clone of b8b7353 with ``build/`` empty,
  from 01:30 UTC (runs/image.rst). Seeds 1, 2 and 4 finished, and seed 3
  was stopped unrouted at 03:35 UTC.
- ``make -k -j3 enginetb-full enginetb-coverage slice-ooc
  engine-ooc-router dstore-ooc usb-ooc regs-ooc trace-ooc usb-pack`` in a
  clean clone of 0794672, 00:20 to 01:07 UTC, status 0. The engine, store,
  bridge, register file and trace RTL and their testbenches are the same at
  b8b7353.
- ``make -k -j4 toptb-full toptb-full-cancel toptb-coverage toptb-netlist
  toptb-icarus toptb-clock-edges toptb-late link-ooc`` in a clean clone of
  2d0df3f (RTL of b8b7353), 02:16 to 02:59 UTC, status 0.
- ``make -k model model-selftest MODEL_THREADS=4`` in a clean clone of
  0794672, 00:57 to 02:16 UTC, status 0. ``model/`` and ``ref/`` have not
  changed since release 1.2.
- ``bash .ci/run`` with an empty HOME in a clean clone of df04610 (RTL of
  b8b7353), 02:35 to 03:01 UTC: 3,677 passed and the 2 listed misses,
  status 0. Its synthesized netlist has the same sha256 as the image's
  (252c5c1b88bc...).
- ``bash .ci/run`` with an empty HOME in a clean clone of 986234c, the
  commit of this record, 03:37 to 04:00 UTC: 3,677 passed and the 2 listed
  misses, status 0, in 1,388 s, the link's unit tests the longest stage
  (1,159 s) beside a run of the same tests in the checkout.

The first candidate, 0794672, took the eye nearest tap 33 with no limit on
its centre. A review of it (design review, capture window review) found two
cases with eyes under 225 ps in which a lane is still taken two edges late,
and b8b7353 adds the limit. The image of 0794672 was stopped when b8b7353
was committed, after seed 2 had finished (eng_clk 56.86 MHz, every clock
met); the other three seeds were still in router1.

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
       whole-chain prefills, and 1,997,293 with 1,104 CANCELs at the stated
       cancel rate, none held; every release stream equal to the model's
     - ``enginetb-full``
   * - rates at the pins, 10 ms at full load
     - INC 50.00 M/s, 25.00 M/s hot, POST 2.00 M/s, RELEASE 2.00 M/s over
       the steady window (17,022), 20,000 = 19,519 + 481 pending, none
       rejected; with CANCELs 14 removed, RELEASE 2.00 M/s (17,012)
     - ``toptb-full``, ``toptb-full-cancel``
   * - 2 us release bound
     - 10 ms runs: maximum 1,023 ns and 996 ns. ``top_late_launch_stops``
       at most 1,447 ns and the four late cases at most 1,527 ns. Not met
       for INC walks back to back outside the stated burst (the two listed
       misses, failing in CI as at release 1.4)
     - ``toptb-full``, ``toptb-full-cancel``, ``toptb-late``, CI
   * - model agreement
     - engine regression 402 passed on both macro mappings with injected
       faults; the four one-second runs equal to the model
     - CI ``engine-regression``, ``enginetb-full``
   * - stops of the partner's clock shorter than a loss
     - ``top_late_launch_stops`` (26 stops) and the four late cases (122
       each) pass with no loss, no retrain and every RELEASE equal to its
       POST, and fail with the RTL of 0310794; the link's far run passes 16
       stops after each bit time of a word with lanes an edge apart, and a
       copy with the earlier rule fails them
     - CI ``top-regression`` and ``link-unit``, ``toptb-late``
   * - capture within a bit
     - arrivals at tap 0 from -891 to +758 ps taken by the bit's own edge
       or the next for every eye from 200 to 1,507 ps, never by another
       edge from -2,221 to +767 ps, 12 taps of margin at the budget's eye
       from -696 to +563 ps, against the budget's 410 ps with the edge
       clock's insertion assumed zero; the training bench's nine cases
       pass, and the copy without the tap-69 limit fails T1 and T2
     - CI ``link-unit`` (``skew_limit.py --check``, ``link-train-test``)
   * - every clock and hold on four seeds
     - met on the committed seed and seeds 2 and 4: eng_clk 54.44, 54.22
       and 54.81 MHz, mem_clk 130.31, 129.92 and 123.53, rx_sclk 188.89,
       204.04 and 189.11, tx_sclk 228.73, 213.58 and 231.54, usb_clk 88.00,
       84.77 and 86.18 MHz, no hold line (``committed seed 1: met; other
       seeds met: [2, 4]``); not reported for seed 3, stopped with router1
       at 191,374 overused wires; 69,477 TRELLIS_COMB cells (83.1%),
       29,260 flip-flops, 158 block RAMs
     - ``image`` (runs/image.rst)
   * - every crossing bounded in the routed delays
     - every pair inside its bound on seeds 1, 2 and 4, the closest ref_clk
       to rx_sclk 5.69 of 6.67 ns and usb_clk to eng_clk 11.70 of
       16.67 ns (the clocks and resets section, Crossings at the routed
       delays)
     - ``image``
   * - bitstream
     - ``ecppack --compress`` packed seed 1 (1,705,685 bytes); the
       bridge-alone image packs (``usb-pack``)
     - ``image``, ``usb-pack``
   * - reset structure
     - all six domain resets pass on the netlist of b8b7353
     - CI ``synth-pack`` (``make reset-check``)
   * - reset nets at the pins
     - no fall between two edges of a running clock in any top-level case;
       ``top_reset_clock_edges`` and its full sweep pass
     - CI ``top-regression``, ``toptb-clock-edges``
   * - line coverage
     - top level 97.8% of 3,758 lines (``toe_link_train`` 98.3% of 181);
       engine 97.9% of 1,944 line and branch points
     - ``toptb-coverage``, ``enginetb-coverage``
   * - netlist smoke case and four-state run
     - ``top_smoke`` passes on the synthesized netlist; ``top_reset_usb``
       in Icarus shows no unknown control output after reset
     - ``toptb-netlist``, ``toptb-icarus``
   * - out-of-context timing
     - met by every unit on every seed: link rx_sclk 222.0, 222.3, 219.8
       and 220.1 MHz and tx_sclk 236.3, 211.0, 201.4 and 235.3 MHz (200),
       eng_clk 89.0, 87.9, 75.7 and 84.9 MHz (67); slice 76.58, 75.76,
       75.49 and 78.46 MHz (67); router and arbiter 89.90 MHz (67); store
       70.8 and 149.1 MHz (67 and 133); bridge 145.4 and 302.9 MHz (80 and
       67); register file 88.8 MHz (67); trace capture 70.4 MHz (67)
     - ``link-ooc`` (2d0df3f); ``slice-ooc``, ``engine-ooc-router``,
       ``dstore-ooc``, ``usb-ooc``, ``regs-ooc``, ``trace-ooc`` (0794672)
   * - Murphi models
     - 27 configurations, no error found, the longest
       ``message_window`` in 151.2 s with 4 threads beside the image; 25
       self-test copies, every one rejected
     - ``make model``, ``make model-selftest``
   * - CI
     - 3,677 passed and 2 failed, the two listed misses, so CI passes, in
       26.0 minutes beside the other runs; nine planted faults caught; the
       link's unit tests the longest stage (1,320 s)
     - ``bash .ci/run``

Against release 1.4 the link out of context meets rx_sclk on every seed
(192.09 MHz on seed 1 before), with the training's distance taken from a
constant, but tx_sclk keeps only 1.4 MHz on seed 3 on a transmit path that
did not change (known issues). CI grew from 22.6 to 26.0 minutes beside the
other runs, and took 23.1 minutes for the record commit, the link's unit
tests gaining the lane-skew copy with the earlier rule, the stops of the
far run, the script's two sweeps and the training bench. The link's unit
tests now run their five parts side by side in CI (``make -j3 -Otarget
link-test``), so the stage no longer waits for each in turn.

No ECO script or patch exists in the tree, and the layout uses none.
