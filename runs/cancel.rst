Cancel
======

Baseline slice
--------------

The growth bar of the cancel command is measured against the slice of
release 1.0 (commit f879968). We ran ``make -j4 slice-ooc`` in a clean clone
of commit 3df7d9f, whose engine RTL equals the release's (only the make rule
changed, so that it places four seeds), with ``build/`` empty:

.. list-table::
   :header-rows: 1

   * - seed
     - Fmax (target 67 MHz)
     - critical path
   * - 1
     - 74.09 MHz
     - overflow entry RAM output into ``s6_done``
   * - 2
     - 74.19 MHz
     - overflow entry RAM output through the reply room into ``s6_reply``
   * - 3
     - 76.14 MHz
     - ``status_final`` into ``s6_append``
   * - 4
     - 72.35 MHz
     - overflow entry RAM output through the reply room into ``s6_reply``

::

    luts 10636
    ffs 3761
    lutram 220
    brams 30
    synth LUT4 8696 CCU2C 233 TRELLIS_DPR16X4 220 TRELLIS_FF 3761 DP16KD 17 PDPW16KD 13

The bar is therefore under 11,700 placed LUT4 (``TRELLIS_COMB``), under 4,137
flip-flops and at most 32 block RAMs per slice.

In the release image the by-unit table (``syn/units.py`` on the release
clone's ``build/image/toe_top.json``) gives the four slices 38,911 LUT4,
14,693 flip-flops and 120 block RAMs, which is 9,728 LUT4, 3,673 flip-flops
and 30 block RAMs a slice. The attribution by cell name differs from the
out-of-context count, because names in the flat netlist can belong to the
next unit (runs/resources-by-unit.rst), so the image's growth is compared
with this row and the out-of-context growth with the figures above.

Slice with cancel
-----------------

Each row below is ``make -j4 slice-ooc`` in the working checkout at the
commit named, four seeds at 67 MHz. The growth is against the baseline
above.

.. list-table::
   :header-rows: 1

   * - RTL
     - LUT4
     - flip-flops
     - block RAMs
     - Fmax, seeds 1 to 4 (MHz)
   * - release 1.0 (baseline)
     - 10,636
     - 3,761
     - 30
     - 74.09, 74.19, 76.14, 72.35
   * - 2d57df8 (one generation bit, dead table of four)
     - 12,148 (+14.2%)
     - 4,038 (+7.4%)
     - 32
     - 68.62, 68.79, 65.59, 68.71
   * - bc10cff without the skip rule (dead table of two)
     - 11,709 (+10.1%)
     - 3,985 (+6.0%)
     - 32
     - 69.31, 70.41, 66.22, 68.71
   * - 1ed6ccf (skip rule, no per-counter compares at the FIFO head)
     - 11,793 (+10.9%)
     - 3,986 (+6.0%)
     - 32
     - 70.62, 74.47, 70.08, 70.43
   * - c08a98a (WALK record of a step)
     - 11,716 (+10.2%)
     - 3,986 (+6.0%)
     - 32
     - 68.18, 65.22, 70.35, 72.97
   * - 9fe6c8d (refill end without the entry compare)
     - 11,680 (+9.8%)
     - 3,986 (+6.0%)
     - 32
     - 75.91, 70.34, 70.58, 72.59
   * - 9edafb5 (count-walk debt ``D_c`` for the skip rule)
     - 11,753 (+10.5%)
     - 4,001 (+6.4%)
     - 32
     - 68.45, 78.33, 72.38, 72.12
   * - 286f9aa (one fill in S6, one ingress bank per lane), clean clone
     - 10,673 (+0.3%)
     - 4,010 (+6.6%)
     - 32
     - 74.97, 76.51, 77.34, 74.32
   * - 9bfcdc8 (horizon select on a copy of ``init_done``), release 1.1
       slice, clean clone of 6562d3a
     - 10,596 (-0.4%)
     - 4,011 (+6.6%)
     - 32
     - 76.95, 74.46, 76.49, 75.39

The row of 9fe6c8d met the bar in all three counts and 67 MHz on every seed::

    luts 11680
    ffs 3986
    lutram 224
    brams 32
    synth LUT4 9576 CCU2C 285 TRELLIS_DPR16X4 224 TRELLIS_FF 3986 DP16KD 19 PDPW16KD 13
    Info: Max frequency for clock 'clk': 75.91 MHz (PASS at 67.00 MHz)
    Info: Max frequency for clock 'clk': 70.34 MHz (PASS at 67.00 MHz)
    Info: Max frequency for clock 'clk': 70.58 MHz (PASS at 67.00 MHz)
    Info: Max frequency for clock 'clk': 72.59 MHz (PASS at 67.00 MHz)

The LUT4 margin is 20 cells, which is less than the spread that synthesis
shows between RTL changes of a few lines (up to about 150 LUT4 in either
direction in our variant runs), so every later change to the slice must be
measured again before a release.

The skip rule of 9edafb5 adds a 13-bit count-walk debt with two flags (15
flip-flops) and a few gates, and the LUT4 count rose by 73 past the bar::

    luts 11753
    ffs 4001
    lutram 224
    brams 32
    synth LUT4 9647 CCU2C 286 TRELLIS_DPR16X4 224 TRELLIS_FF 4001 DP16KD 19 PDPW16KD 13

Yosys alone shows how much of that is the mapping's spread. The RTL of
9fe6c8d with the new signals declared but unused, which synthesis removes,
gave 9,741 LUT4 against the 9,576 of the committed run of 9fe6c8d, and an
earlier form of the rule (a one-bit flag) gave 9,684. Folding the RECLAIM
record into the lane 0 field multiplexers gave 9,654, so it was not kept.
The growth in LUT4 is therefore within the spread of the bar on either
side, and at the release RTL it is over it (README, known issues).

The slice of 286f9aa meets the bar in all three counts and 67 MHz on every
seed, in a clean clone of fa2aa75 (same slice RTL) with ``build/`` empty::

    luts 10673
    ffs 4010
    lutram 224
    brams 32
    synth LUT4 8533 CCU2C 298 TRELLIS_DPR16X4 224 TRELLIS_FF 4010 DP16KD 19 PDPW16KD 13
    slice-ooc: every seed met its target

Two changes made it, neither of which changes a port of the slice in any
cycle:

- S6 applied S5's way changes in its first cycle and the walker's refill in
  a later one through two copies of the fill logic, chained. The walker's
  pending step is set only in the cycle after a step cycle, in which the
  message cannot finish, so it never falls in the first S6 cycle, and one
  fill with a select in front of it does both. That took 1,025 LUT4 out of
  synthesis. The engine testbench now fails any case in which a pending
  step meets the first S6 cycle, and an injected fault shows the check fire.
- The ingress FIFO kept its slots in two banks by slot parity, so both
  lanes' 140-bit words were steered to the bank of their slot. Each lane now
  writes a bank of its own at its own slot, and a flag a slot says which
  bank holds it (393 LUT4, 9 flip-flops, no more LUT RAM cells).

Before the change the two slices were run side by side in a copy of the
engine over the quick and full engine regressions, every control output and
every valid data field compared in every cycle from the first reset (about
204 million slice cycles, no difference; a planted fill fault was reported).
That copy is not kept in the repository.

In the image's by-unit table of a72a026 (the specification's Resources by
unit) the four slices take 38,254 LUT4, 15,689 flip-flops and 128 block
RAMs, which is 9,564 LUT4 (-1.7%), 3,922 flip-flops (+6.8%) and 32 block
RAMs (+6.7%) a slice against release 1.0's row. The attribution by cell name
moves LUT4 between the slices and the router: the netlist of fa2aa75, whose
RTL differs only in the store, gave 9,794 LUT4 a slice (+0.7%).

What moved the figures:

- The four-entry dead table cost 349 LUT4 and 54 flip-flops in synthesis
  against two entries (Yosys alone, same RTL otherwise). Each entry is
  compared with the counter and generation of four ways in S5 and of the
  chain step's entry. Two entries halve the stated cancel rate.
- The seed misses of 2d57df8, bc10cff and c08a98a ran from the overflow
  entry RAM through the 67-bit walk compare (seven LUT levels as mapped)
  into the walker's register enables. The refill walk's end was decided
  through that compare although a refill walk never releases, and the
  walk's removal through the release term. Both now take the compare's
  result no further than the pending step's registers.
- Removing the walk bookkeeping, the fast pop rule or the RECLAIM value
  each moved synthesis by less than the spread of 150 LUT4, so they stayed.
- ``synth_ecp5 -abc9`` gave 9,610 LUT4 but 52.5 and 58.1 MHz on seeds 1 and
  3, so the flow keeps the default mapping.

A fault found by reading the RTL was fixed at fa2dcb9: a scrub step that left
the dead table empty cleared the scrubber's active flag even when a CANCEL
had been popped behind it, so that CANCEL's dead entries were reclaimed only
by later hold steps. The Murphi slice model has a selftest fault for it.

Clean-clone runs of the cancel RTL
----------------------------------

The RTL of 9edafb5 is the cancel work's final RTL so far. From clean clones
with ``build/`` empty we ran ``make -k -j3`` of every ``full`` target but
the image at commit 5f114e3 (same RTL), ``bash .ci/run`` with an empty HOME
at e5c7683 (same RTL, the register testbench's reset value fixed) and
``MODEL_THREADS=4 make model`` at e5c7683, side by side on the 15-core
machine. The image is recorded in runs/image.rst.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``enginetb-full``, four variants
     - every variant PASS: nominal 1.94 M releases/s, pool full 1.75 M/s,
       hashed 2.00 M/s, cancel at the stated rate 2.00 M/s with 1,104
       CANCELs and none held; 50.0 M INC/s in all; worst release 42 to
       64 cycles
   * - ``toptb-full``
     - PASS, 2.00 M RELEASE/s over the steady window, worst 1,063 ns
   * - ``toptb-full-cancel``
     - PASS, 14 CANCELs, none held, worst release 969 ns
   * - ``toptb-coverage``
     - 98.2% of 3,573 lines
   * - ``enginetb-coverage``
     - 97.9% of 1,920 line and branch points
   * - ``toptb-netlist``
     - ``top_smoke`` PASS on the netlist
   * - ``toptb-icarus``
     - ``top_reset_usb`` PASS four-state
   * - ``slice-ooc``
     - 11,753 LUT4, 4,001 flip-flops, 32 block RAMs, 68.45 to 78.33 MHz
   * - ``engine-ooc-router``
     - failed to build: its harness had the reply record of release 1.0
       and no reclaim return ports. Fixed at ba9aa42, where it gives
       88.51 MHz and 4,885 LUTs (working checkout)
   * - ``dstore-ooc``, ``usb-ooc``, ``regs-ooc``, ``trace-ooc``
     - met: 71.23 and 150.76 MHz, 157.28 and 478.24 MHz, 91.11 MHz,
       70.39 MHz
   * - ``link-ooc``
     - tx_sclk missed on seeds 3 and 4 (193.84 and 180.60 MHz), as listed
       before; seeds 1 and 2 met
   * - ``bash .ci/run``, e5c7683
     - 3,546 passed, 2 failed (the two listed misses), CI passes, 23 min
       beside the other runs
   * - ``bash .ci/run``, 5f114e3
     - 3,403 passed, 14 failed: the register testbench still expected the
       limits register's old reset value, and the planted-fault stage
       failed on that baseline; fixed at e5c7683

``MODEL_THREADS=4 make model`` at e5c7683 found no error in any of its 27
configurations, the longest ``message_cancel_recovery`` in 149.8 s beside
the other runs; ``slice_cancel_skip`` (1,272,987 states, 31.5 s) and
``slice_cancel_skip_debt`` (274,250 states, 7.8 s) check the count-walk
debt.
