Release 1.2 runs
================

Release 1.2 is release 1.1 with the chain filter's independent counter
folds (1ecbfd7), the receive lane check (ba7cc13), and the store's read
capture at CAS latency 3, the held periodic CREDIT and the kept registers
cleared in eng_clk (acdc864). Its RTL is that of acdc864, and db37ce0 adds
the SDRAM model timed as the data sheet gives it, the CREDIT spacing check
and the reset structure check. Every figure below comes from a clean clone
with ``build/`` empty on the 15-core machine:

- ``make -k image-plot`` in a clone of acdc864, 02:12 to 02:55 UTC;
- ``make -k -j5`` of every other ``make full`` target in a clone of
  db37ce0, 03:06 to 03:37 UTC, which ended with status 0;
- ``bash .ci/run`` with an empty HOME in a clone of db37ce0, 03:07 to
  03:26 UTC, beside the full-size runs, and again in a clone of 3252699
  (records only after db37ce0), 03:40 to 03:56 UTC;
- ``MODEL_THREADS=4 make model`` and ``make model-selftest`` in a clone of
  3252699, 03:40 to 04:24 UTC.

db37ce0 changes no RTL after acdc864, and 3252699 only records after
db37ce0.

Sign-off items
--------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - rates at engine level, one second of full-load traffic
     - 50.0 M INC/s (25.0 M/s to one counter), 2.00 M POST/s in all four
       variants; releases 2.00 M/s (1,997,636) with the prefill drawn
       through the hash (1,444 walk-limit rejects), 1.94 and 1.75 M/s with
       the whole-chain prefills (62,679 and 250,700 chain-full rejects, 16
       and 215 walk-limit rejects), and 2.00 M/s (1,996,872) with 1,104
       CANCELs at the stated cancel rate, none held; worst release 40 to 51
       cycles after its INC
     - ``enginetb-full`` (runs/engine-full-length.rst)
   * - rates at the pins, 10 ms at full load
     - INC 50.00 M/s, 25.00 M/s hot, POST 2.00 M/s, RELEASE 2.00 M/s over
       the steady window (17,022 in 8,511 us), balance holds; with CANCELs
       at the stated rate 14 CANCELs, none held, RELEASE 2.00 M/s (17,012),
       14 commands removed, balance holds
     - ``toptb-full``, ``toptb-full-cancel``
   * - 2 us release bound
     - 10 ms runs: maximum 983 ns and 1,036 ns, none over 2 us. Worst-burst
       and walk cases at fan-out 5 and chain 16, background 1:
       ``top_s6_worst_burst`` 1,485 ns, ``top_s7_one_bank_burst`` 1,485 ns,
       ``top_s8_count_walk_burst`` 1,872 ns, ``top_s9_replyfull_burst``
       1,458 ns, ``top_s10_walks_back_to_back`` 1,832 ns,
       ``top_s11_dense_walks`` 1,458 ns, ``top_cancel_df`` 1,538 ns, against
       a budget of 1,965 ns (1,985 ns with a scrubbing slice). Not met for
       INC walks back to back outside the stated burst: s12 42 of 223 over
       2 us, worst 3,352 ns; s13 43 of 245, worst 3,765 ns (CI)
     - ``toptb-full``, ``toptb-full-cancel``, the coverage run of the
       top-level cases, CI ``top-regression``
   * - model agreement
     - engine regression with injected faults on both macro mappings, 402
       passed; every release and reply equal to the model in the four
       one-second runs
     - CI ``engine-regression``, ``enginetb-full``
   * - slice growth against release 1.0
     - out of context 10,820 LUT4, 4,011 flip-flops, 32 block RAMs, 76.58,
       75.76, 75.49 and 78.46 MHz on seeds 1 to 4 against 67 MHz; in the
       image's by-unit table 9,512 LUT4, 3,923 flip-flops and 32 block RAMs
       a slice (9,728 LUT4 and 30 block RAMs at release 1.0)
     - ``slice-ooc``, ``syn/units.py``
   * - every clock and hold on four seeds
     - met: eng_clk 52.84, 55.66, 54.99 and 53.11 MHz on seeds 1 to 4,
       mem_clk 108.80 to 126.66, rx_sclk 182.98 to 188.54, tx_sclk 220.41 to
       242.13, usb_clk 83.65 to 86.80 MHz; no seed has a hold line;
       ``committed seed 1: met; other seeds met: [2, 3, 4]``; 68,716
       TRELLIS_COMB cells (82.2%), 158 block RAMs
     - ``image`` (runs/image.rst)
   * - bitstream
     - ``ecppack --compress`` packed seed 1's configuration (1,697,391
       bytes); the bridge-alone image packs (``usb-pack``)
     - ``image``, ``usb-pack``
   * - crossings
     - every crossing listed with its method and bound, the routed figures
       of the four seeds inside their bounds, the largest usb_clk to eng_clk
       at 12.37 of 16.67 ns (doc/spec/clocks_resets.rst, Crossings at the
       routed delays)
     - ``image`` summary
   * - reset structure
     - no register outside the ref reset samples what it clears
       asynchronously; the other domain resets' findings are listed in the
       README's known issues
     - CI ``synth-pack`` (``reset-check``), runs/reset-check.rst
   * - pins
     - every port has a pin and an I/O standard: pin plan check 1,084
       checks, and the pack with the LPF reports no ignored or missing site
     - CI ``pinout`` and ``synth-pack``
   * - external interfaces
     - the store's read capture counted from the edge that loads the READ:
       setup 2.1 ns, hold 0.6 ns, with the assumed figures marked; the store
       bench passes at both ends of the assumed round trip (3.6 and 6.4 ns)
     - doc/spec/descriptor_store.rst, CI ``dstore-unit``
   * - line coverage
     - top level 98.0% of 3,717 lines; engine 97.9% of 1,944 line and
       branch points
     - ``toptb-coverage``, ``enginetb-coverage``
   * - netlist smoke
     - ``top_smoke`` passes on the Yosys netlist of the whole top (46
       releases, latency maximum 1,085 ns)
     - ``toptb-netlist``
   * - four-state run
     - ``top_reset_usb`` in Icarus shows no unknown control output after
       reset; the engine's and the store's four-state runs are in CI
     - ``toptb-icarus``, CI ``engine-four-state``, ``dstore-unit``
   * - out-of-context timing
     - every unit meets its target on every seed: slice 75.49 MHz at worst
       (67), router and arbiter 89.90 MHz (67), store 74.8 and 154.1 MHz
       (67 and 133), bridge 157.3 and 478.2 MHz (80 and 67), register file
       90.2 MHz (67), trace 70.4 MHz (67), link rx_sclk 202.5 to 216.3 MHz
       and tx_sclk 232.4 to 236.5 MHz (200), eng_clk 77.5 to 86.1 MHz (67)
     - ``slice-ooc``, ``engine-ooc-router``, ``dstore-ooc``, ``usb-ooc``,
       ``regs-ooc``, ``trace-ooc``, ``link-ooc``
   * - Murphi
     - 27 configurations, no error found, the longest
       ``message_cancel_recovery`` in 100.5 s; ``make model-selftest``: 25
       copies, every one rejected
     - ``MODEL_THREADS=4 make model``, ``make model-selftest``
       (runs/model-history.rst)
   * - CI
     - db37ce0: 3,652 passed, 2 failed (the two listed misses), CI passes,
       1,134 s beside the full-size runs, nine planted faults caught;
       3252699: the same tally in 933 s
     - ``bash .ci/run``, empty HOME

What was not run or not met
---------------------------

- ``make link-test-icarus`` (the link's four-state unit test) is not part
  of ``make full`` and was not run on acdc864.
- The worst-burst figures are those of one traffic background per case; the
  four-background figures of the README's budget margin are of 1ecbfd7.
  The latency budget's measured store figures predate the capture mend and
  are 10 ns above what the store now takes.
- The reset structure check gates the ref reset only. Its findings for the
  eng, mem, tx, rx and usb resets are listed in the README, not mended.
- The 2 us bound for INC walks back to back outside the stated burst is not
  met (README, known issues).
- Nothing has been run on a board.
