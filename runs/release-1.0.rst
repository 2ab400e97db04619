Release 1.0
===========

Release 1.0 is commit f879968. Every figure below comes from a clean clone
of that commit with ``build/`` empty: ``make -k -j5 image full`` and then
``MODEL_THREADS=4 make model`` in one clone, started at 02:28 UTC, and
``bash .ci/run`` with an empty HOME in a second clone, started at 02:27 UTC
and run beside it on the same 15-core machine. Seed 3 of the image and
``make link-test-icarus`` were run to their end afterwards in the first
clone. The records of each unit's runs are in the other files of runs/.

Sign-off items
--------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - rates at engine level, one second of full-load traffic
     - 50.0 M INC/s (25.0 M/s to one counter), 2.00 M POST/s in all three
       variants; releases 2.00 M/s (1,996,740) with the prefill drawn
       through the hash, 1.94 and 1.76 M/s with the whole-chain prefills,
       whose 57,533 and 225,227 chain-full rejects and 1,167 and 13,561
       walk-limit rejects are counted
     - ``enginetb-full`` (runs/engine-full-length.rst)
   * - rates at the pins, 10 ms at full load
     - INC 50.00 M/s, 25.00 M/s hot, POST 2.00 M/s, RELEASE 2.00 M/s over
       the steady window (17,022 in 8,511 us); 20,000 POSTs = 19,519
       released + 481 pending, none rejected, balance holds
     - ``toptb-full`` (runs/top-level.rst)
   * - 2 us release bound
     - 10 ms run: maximum 1,063 ns, mean 668 ns, none over 2 us. Worst-burst
       and walk cases at the defaults: ``top_s6_worst_burst`` 1,432 ns,
       ``top_s7_one_bank_burst`` 1,432 ns, ``top_s8_count_walk_burst``
       1,912 ns, ``top_s9_replyfull_burst`` 1,485 ns,
       ``top_s10_walks_back_to_back`` 1,845 ns, ``top_s11_dense_walks``
       1,525 ns, against a budget of 1,985 ns. Not met for INC walks back to
       back outside the stated burst (README, known issues)
     - CI ``top-regression`` and ``toptb-coverage`` (doc/spec/latency.rst)
   * - model agreement
     - engine regression 312 passed on both macro mappings with the
       injected faults; every release, reply and trace record equal to the
       model in the three one-second runs (1.94 to 2.01 M records each)
     - CI ``engine-regression``, ``enginetb-full``
   * - every clock and hold on four seeds
     - all four seeds met every clock with no hold line: eng_clk 56.89,
       53.57, 56.07 and 53.54 MHz (seeds 1 to 4, seed 1 committed), mem_clk
       123.76 to 134.32, rx_sclk 200.40 to 209.34, tx_sclk 214.87 to 228.62,
       usb_clk 90.32 to 98.62 MHz; ``committed seed 1: met; other seeds met:
       [2, 3, 4]``. Seed 3 was stopped once and run again to its end in the
       same clone (7,541 s)
     - ``image`` (runs/image.rst)
   * - bitstream
     - ``make image`` packed seed 1 once every seed had ended:
       ``ecppack --compress`` wrote 1,651,145 bytes. The bridge-alone image
       packs in CI (``usb-pack``)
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
   * - external interfaces
     - each has a timing budget with its assumed figures marked (table at
       the head of the specification)
     - documents
   * - line coverage
     - top level 98.0% of 3,269 lines; engine 99.1% of 1,395 line and
       branch points
     - ``toptb-coverage``, ``enginetb-coverage``
   * - netlist smoke
     - ``top_smoke`` passes on the Yosys netlist of the whole top (46
       releases, latency maximum 1,018 ns)
     - ``toptb-netlist``
   * - four-state run
     - ``top_reset_usb`` in Icarus shows no unknown control output after
       reset; the engine's four-state run passes 29 cases
     - ``toptb-icarus``, CI ``engine-four-state``
   * - Murphi
     - eight configurations, no error found (10.0 M, 32.3 M, 50.7 M,
       1.25 M, 2.80 M, 4.16 M, 1.50 M and 1.50 M states; the longest run
       264.7 s); ``make model-selftest``: every copy rejected
     - ``MODEL_THREADS=4 make model`` and ``make model-selftest`` in a clean
       clone (doc/spec/models.rst)
   * - planted faults
     - nine rows, each caught (F4 shown equivalent, F8 absent as the README
       explains)
     - CI ``planted-faults``
   * - out-of-context timing
     - slice 74.09 MHz (67), router and arbiter 85.00 MHz (67), store 71.2
       and 150.8 MHz (67 and 133), bridge 157.3 and 478.2 MHz (80 and 67),
       register file 90.4 MHz (67), trace 70.4 MHz (67); the link misses
       tx_sclk's 200 MHz on seeds 2 to 4 (198.3, 195.1, 192.9 MHz; README,
       known issues)
     - ``slice-ooc``, ``engine-ooc-router``, ``dstore-ooc``, ``usb-ooc``,
       ``regs-ooc``, ``trace-ooc``, ``link-ooc``
   * - CI
     - 3,278 passed, 0 failed in 513 s
     - ``bash .ci/run``, empty HOME

What was not run or not met
---------------------------

- Seed 3 of the image was still routing when the first version of this
  record was written, and was stopped. It was run again afterwards with the make rule's command on the same netlist
  in the same clone and finished; ``make image`` then summarized the four
  seeds and packed the bitstream without running nextpnr again.
- ``make link-test-icarus`` (the link's four-state unit test) is not part of
  ``make full``. It was run afterwards in the same clean clone: 28 passed,
  0 failed in 342 s.
- ``make model`` ran in a third clean clone of the same commit, because
  the first clone's chain runs it only after the image ends.
- The 2 us bound for INC walks back to back outside the stated burst, the
  link's out-of-context target on three seeds and the receive lane skew limit
  are not met (README, known issues). The two cases that measure the INC
  walks at the pins (``top_s12_chain_tail_triggers``, 3,485 ns, and
  ``top_s13_false_filter_hits``, 3,858 ns) were added after this commit, on
  its RTL, and are listed misses.
- Nothing has been run on a board.
