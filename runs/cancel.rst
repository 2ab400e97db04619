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
