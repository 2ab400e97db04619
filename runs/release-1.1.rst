Release 1.1 runs
================

Release 1.1 is commit a7f6af8, release 1.0 with CANCEL. Every figure below
comes from a clean clone with ``build/`` empty on the 15-core machine:

- ``make -k image-plot`` in a clone of a7f6af8, 06:00 to 07:09 UTC;
- ``make -k -j5`` of every other ``make full`` target in a clone of
  6562d3a, 06:03 to 06:31 UTC, beside the image;
- ``MODEL_THREADS=4 make model`` and ``make model-selftest`` in a clone of
  9bfcdc8, 04:33 to 05:49 UTC, beside other runs;
- ``bash .ci/run`` with an empty HOME in a clone of 5c9c48a, the commit
  that first recorded these runs, 07:19 to 07:31 UTC.

6562d3a changes only documents after a7f6af8. The Murphi models, the
reference model and the make rules did not change after fa2aa75, and
9bfcdc8 differs from a7f6af8 only in the arbiter's release merge and its
specification. The records of each unit's runs are in the other files of
runs/.

Sign-off items
--------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - rates at engine level, one second of full-load traffic
     - 50.0 M INC/s (25.0 M/s to one counter), 2.00 M POST/s in all four
       variants; releases 2.00 M/s (1,996,740) with the prefill drawn
       through the hash, 1.94 and 1.75 M/s with the whole-chain prefills
       (62,261 and 244,699 chain-full rejects, 434 and 6,216 walk-limit
       rejects), and 2.00 M/s (1,996,149) with 1,104 CANCELs at the stated
       cancel rate, none held; worst release 43 to 65 cycles after its INC
     - ``enginetb-full`` (runs/engine-full-length.rst)
   * - rates at the pins, 10 ms at full load
     - INC 50.00 M/s, 25.00 M/s hot, POST 2.00 M/s, RELEASE 2.00 M/s over
       the steady window (17,022 in 8,511 us), balance holds; with CANCELs
       at the stated rate 14 CANCELs, none held, RELEASE 2.00 M/s (17,012),
       14 commands removed, balance holds
     - ``toptb-full``, ``toptb-full-cancel`` (runs/top-level.rst)
   * - 2 us release bound
     - 10 ms runs: maximum 983 ns and 1,049 ns, none over 2 us. Worst-burst
       and walk cases at fan-out 5 and chain 16: ``top_s6_worst_burst``
       1,485 ns, ``top_s7_one_bank_burst`` 1,498 ns,
       ``top_s8_count_walk_burst`` 1,885 ns, ``top_s9_replyfull_burst``
       1,458 ns, ``top_s10_walks_back_to_back`` 1,832 ns,
       ``top_s11_dense_walks`` 1,552 ns, ``top_cancel_df`` 1,538 ns, against
       a budget of 1,965 ns (1,985 ns with a scrubbing slice). Not met for
       INC walks back to back outside the stated burst (README, known
       issues)
     - ``toptb-full``, ``toptb-full-cancel``, the coverage run of the
       top-level cases (doc/spec/latency.rst)
   * - model agreement
     - engine regression with injected faults on both macro mappings; every
       release, reply, trace record and reclaim equal to the model in the
       four one-second runs
     - CI ``engine-regression``, ``enginetb-full``
   * - slice growth against release 1.0
     - out of context 10,596 LUT4 (-0.4%), 4,011 flip-flops (+6.6%), 32
       block RAMs (+6.7%), 76.95, 74.46, 76.49 and 75.39 MHz on seeds 1 to 4
       against 67 MHz; in the image's by-unit table 9,565 LUT4 (-1.7%),
       3,923 flip-flops (+6.8%) and 32 block RAMs a slice
     - ``slice-ooc`` (runs/cancel.rst), ``syn/units.py``
   * - every clock and hold on four seeds
     - met: every seed meets every clock, eng_clk 53.47, 55.79, 52.87 and
       54.82 MHz on seeds 1 to 4, mem_clk 119.10 to 123.52, rx_sclk 198.18
       to 223.66, tx_sclk 211.82 to 231.75, usb_clk 93.41 to 98.78 MHz; no
       seed has a hold line; ``committed seed 1: met; other seeds met: [2,
       3, 4]``; 67,742 TRELLIS_COMB cells (81.0%), 158 block RAMs
     - ``image`` (runs/image.rst)
   * - bitstream
     - ``ecppack --compress`` packed seed 1's configuration (1,684,502
       bytes); the bridge-alone image packs in CI (``usb-pack``)
     - ``image``, ``usb-pack``
   * - crossings
     - every crossing listed with its method and bound, the routed figures
       of the four seeds inside their bounds (doc/spec/clocks_resets.rst,
       Crossings at the routed delays)
     - ``image`` summary
   * - pins
     - every port has a pin and an I/O standard: pin plan check 1,084
       checks, and the pack with the LPF reports no ignored or missing site
     - CI ``pinout`` and ``synth-pack``
   * - line coverage
     - top level 98.1% of 3,585 lines; engine 97.9% of 1,944 line and
       branch points
     - ``toptb-coverage``, ``enginetb-coverage``
   * - netlist smoke
     - ``top_smoke`` passes on the Yosys netlist of the whole top (46
       releases, latency maximum 1,005 ns)
     - ``toptb-netlist``
   * - four-state run
     - ``top_reset_usb`` in Icarus shows no unknown control output after
       reset; the engine's four-state run is in CI
     - ``toptb-icarus``, CI ``engine-four-state``
   * - Murphi
     - 27 configurations, no error found, the longest ``message_faults_10``
       in 152.0 s beside the image; ``make model-selftest``: 23 copies,
       every one rejected
     - ``MODEL_THREADS=4 make model``, ``make model-selftest``
       (doc/spec/models.rst)
   * - out-of-context timing
     - slice 74.46 MHz at worst (67), router and arbiter 89.90 MHz (67),
       store 73.84 and 145.31 MHz (67 and 133), bridge 157.28 and
       478.24 MHz (80 and 67), register file 91.11 MHz (67), trace
       70.39 MHz (67); the link misses tx_sclk's 200 MHz on seeds 3 and 4
       (193.84 and 180.60 MHz; seeds 1 and 2 214.50 and 213.86 MHz)
     - ``slice-ooc``, ``engine-ooc-router``, ``dstore-ooc``, ``usb-ooc``,
       ``regs-ooc``, ``trace-ooc``, ``link-ooc``
   * - CI
     - 5c9c48a, the commit that first recorded these runs: 3,561 passed,
       2 failed (the two listed misses), CI passes, 701 s, nine planted
       faults caught
     - ``bash .ci/run``, empty HOME

What was not run or not met
---------------------------

- The image of 9bfcdc8, the commit first meant for the release, missed
  eng_clk on seed 4 (49.57 MHz) through the release merge, and its seeds 1
  and 2 were stopped while routing. The arbiter's extra cycle followed
  (a7f6af8), and the full-size runs were made again on it. The image of
  f2fb85b before it missed on the committed seed (runs/image.rst).
- The first ``make model-selftest`` in the clone of 9bfcdc8 was stopped
  by mistake with a CI run that was restarted with an empty HOME, and was
  run again to its end in the same clone.
- ``make link-test-icarus`` (the link's four-state unit test) is not part
  of ``make full``. The link RTL did not change after a72a026, where it
  gave 28 passed, 0 failed in a clean clone.
- ``make full`` ends with make's error status because ``link-ooc`` misses
  on seeds 3 and 4 (README, known issues).
- The 2 us bound for INC walks back to back outside the stated burst and
  the link's out-of-context target are not met (README, known issues).
- Nothing has been run on a board.
