Release 1.1 runs
================

These are the release runs of release 1.0 with CANCEL. Release 1.1 is not
declared, because the image's committed seed misses eng_clk (below). Every
figure comes from a clean clone with ``build/`` empty on the 15-core
machine:

- ``make -k -j5`` of every ``make full`` target but the image, in a clone of
  a72a026 (00:54 to 01:11 UTC), beside the image of that commit, which was
  stopped (below);
- ``make -k image-plot`` in a clone of f2fb85b, started at 01:46 UTC;
- ``MODEL_THREADS=4 make model`` and ``make model-selftest`` in a clone of
  fa2aa75, beside the other runs;
- ``bash .ci/run`` with an empty HOME in a clone of 08e5af9, and earlier in
  one of fa2aa75 beside the other runs.

The RTL and the testbenches did not change after a72a026, and the commits
after it change the floorplan (f2fb85b), documents and run records. The
Murphi models, the reference model and the make rules did not change after
fa2aa75. The records of each unit's runs are in the other files of runs/.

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
       cancel rate, none held; worst release 42 to 64 cycles after its INC
     - ``enginetb-full`` (runs/engine-full-length.rst)
   * - rates at the pins, 10 ms at full load
     - INC 50.00 M/s, 25.00 M/s hot, POST 2.00 M/s, RELEASE 2.00 M/s over
       the steady window (17,022 in 8,511 us), balance holds; with CANCELs
       at the stated rate 14 CANCELs, none held, RELEASE 2.00 M/s (17,012),
       14 commands removed, balance holds
     - ``toptb-full``, ``toptb-full-cancel`` (runs/top-level.rst)
   * - 2 us release bound
     - 10 ms runs: maximum 1,063 ns and 969 ns, none over 2 us. Worst-burst
       and walk cases at fan-out 5 and chain 16 (CI of the release
       commit): ``top_s6_worst_burst`` 1,472 ns, ``top_s7_one_bank_burst``
       1,432 ns, ``top_s8_count_walk_burst`` 1,885 ns,
       ``top_s9_replyfull_burst`` 1,458 ns, ``top_s10_walks_back_to_back``
       1,818 ns, ``top_s11_dense_walks`` 1,552 ns, ``top_cancel_df``
       1,512 ns, against a budget of 1,945 ns (1,965 ns with a scrubbing
       slice). Not met for INC walks back to back outside the stated burst
       (README, known issues)
     - CI ``top-regression`` of 08e5af9 (doc/spec/latency.rst)
   * - model agreement
     - engine regression with injected faults on both macro mappings; every
       release, reply, trace record and reclaim equal to the model in the
       four one-second runs
     - CI ``engine-regression``, ``enginetb-full``
   * - slice growth against release 1.0
     - out of context 10,673 LUT4 (+0.3%), 4,010 flip-flops (+6.6%), 32
       block RAMs (+6.7%), 74.97, 76.51, 77.34 and 74.32 MHz on seeds 1 to 4
       against 67 MHz; in the image's by-unit table 9,564 LUT4 (-1.7%),
       3,922 flip-flops (+6.8%) and 32 block RAMs a slice
     - ``slice-ooc`` (runs/cancel.rst), ``syn/units.py``
   * - every clock and hold on four seeds
     - not met: seed 1, the committed seed, misses eng_clk at 48.98 MHz;
       seeds 2, 3 and 4 meet every clock (eng_clk 50.22, 54.45 and
       52.79 MHz, mem_clk 117.86 to 128.72, rx_sclk 181.06 to 210.97,
       tx_sclk 219.68 to 230.79, usb_clk 92.21 to 96.57 MHz); no seed has a
       hold line; ``committed seed 1: not met; other seeds met: [2, 3, 4]``
     - ``image`` at f2fb85b (runs/image.rst)
   * - bitstream
     - ``ecppack --compress`` packed seed 1's configuration (1,688,122
       bytes), which misses eng_clk, so it does not count; the bridge-alone
       image packs in CI (``usb-pack``)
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
     - top level 98.2% of 3,572 lines; engine 97.9% of 1,926 line and
       branch points
     - ``toptb-coverage``, ``enginetb-coverage``
   * - netlist smoke
     - ``top_smoke`` passes on the Yosys netlist of the whole top (46
       releases, latency maximum 1,018 ns)
     - ``toptb-netlist``
   * - four-state run
     - ``top_reset_usb`` in Icarus shows no unknown control output after
       reset; the engine's four-state run is in CI
     - ``toptb-icarus``, CI ``engine-four-state``
   * - Murphi
     - 27 configurations, no error found, the longest
       ``message_cancel_recovery`` in 89.2 s; ``make model-selftest``: 23
       copies, every one rejected
     - ``MODEL_THREADS=4 make model``, ``make model-selftest``
       (doc/spec/models.rst)
   * - out-of-context timing
     - slice 74.32 MHz at worst (67), router and arbiter 88.51 MHz (67),
       store 73.84 and 145.31 MHz (67 and 133), bridge 157.28 and
       478.24 MHz (80 and 67), register file 91.11 MHz (67), trace
       70.39 MHz (67); the link misses tx_sclk's 200 MHz on seeds 3 and 4
       (193.84 and 180.60 MHz; seeds 1 and 2 214.50 and 213.86 MHz)
     - ``slice-ooc``, ``engine-ooc-router``, ``dstore-ooc``, ``usb-ooc``,
       ``regs-ooc``, ``trace-ooc``, ``link-ooc``
   * - CI
     - 08e5af9: 3,561 passed, 2 failed (the two listed misses), CI passes,
       690 s; fa2aa75: 3,559 passed and the same 2, 13 minutes beside the
       image and the full-size runs
     - ``bash .ci/run``, empty HOME

What was not run or not met
---------------------------

- The image of a72a026 with the floorplan of that commit was stopped after
  40 minutes in the static placer's strict legalisation on all four seeds,
  as the images from 9edafb5 on had been. The floorplan's core region was
  widened at f2fb85b, and that image is the one recorded (runs/image.rst).
- The image's committed seed misses eng_clk by 0.42 ns through a slice's
  ``init_done`` fan-out into the reply path (README, known issues), so the
  four-seed closure and the bitstream are not met and release 1.1 is not
  declared.
- The first ``make model`` of fa2aa75 failed at once because rumur was not
  installed on the new machine; it passed after ``apt-get install rumur``.
- ``make link-test-icarus`` (the link's four-state unit test) is not part
  of ``make full``. It was run afterwards in the clone of a72a026: 28
  passed, 0 failed.
- ``make full`` ends with make's error status because ``link-ooc`` misses
  on two seeds (README, known issues).
- The 2 us bound for INC walks back to back outside the stated burst and
  the link's out-of-context target are not met (README, known issues).
- Nothing has been run on a board.
