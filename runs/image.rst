Whole image
===========

The whole design, with the USB bridge, the register file and trace capture,
was synthesized with ``synth_ecp5 -nowidelut`` and placed and routed with
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static``, the LPF
and the floorplan script, without ``--timing-allow-fail``. Each run below is
``make image`` on four seeds of one commit, or ``syn/pnr.sh`` on the netlist
that ``make image`` synthesized from the same RTL where the record says so.
``syn/summary.py`` fails a seed on any clock below its target, any hold line,
any ``ERROR`` line, and any path between two clocks longer than the faster
clock's period.

Results
-------

Release 1.2, commit acdc864
---------------------------

acdc864 carries the receive lane check of ba7cc13, which had not been
placed before, the store's read capture a cycle earlier, the framer's held
CREDIT request and the kept registers cleared in eng_clk. ``make -k
image-plot`` in a clean clone (02:12 to 02:55 UTC) synthesized 68,716
TRELLIS_COMB cells (82.2%), 29,196 flip-flops and 158 block RAMs, and every
seed met every clock:

.. list-table::
   :header-rows: 1

   * - seed
     - eng_clk (50)
     - mem_clk (100)
     - rx_sclk (150)
     - tx_sclk (150)
     - usb_clk (60)
     - run time
   * - 1 (committed)
     - 52.84
     - 126.66
     - 182.98
     - 242.13
     - 84.06
     - 2,114 s
   * - 2
     - 55.66
     - 108.80
     - 188.54
     - 220.41
     - 83.65
     - 2,203 s
   * - 3
     - 54.99
     - 125.11
     - 183.65
     - 221.88
     - 86.75
     - 2,365 s
   * - 4
     - 53.11
     - 117.16
     - 185.29
     - 224.62
     - 86.80
     - 2,210 s

::

    seed 1 (committed): run time 2114 s, hold violation lines 0
      eng_clk                                     52.84 MHz  target   50.00  met
      crossing usb_clk$TRELLIS_IO_IN -> eng_clk: 12.37 ns, bound 16.67 ns
    timing-allow-fail: off
    committed seed 1: met; other seeds met: [2, 3, 4]
    image: 1 passed, 0 failed

No seed has a hold line, and every crossing is inside its bound (the
largest, usb_clk to eng_clk, 12.37 ns against 16.67 ns on seed 1).
``ecppack --compress`` packed seed 1's configuration into 1,697,391 bytes.
The placement picture of seed 1 is ``image-placement-acdc864-seed1.png``.
The seeds took 35 to 39 minutes, against 55 to 65 at a7f6af8, with unit
regressions running beside them.

The worst paths:

- eng_clk, 18.92 ns on seed 1 from the receive FIFO's block RAM output
  (``link.core.rx_ram``) into the credit limit's carry chain in link control;
  on seeds 2 and 4 the reply merge again, from slice 0's S2 horizon compare
  into slice 2's reply FIFO; on seed 3 slice 0's walker, from ``entry_last``
  into ``s6_walk``. Routing is 66 to 81% of each.
- rx_sclk, 5.3 to 5.5 ns: the lane check's window compare (``word_match``)
  from the input DDR registers on seeds 2 to 4, and the word register into
  ``commit_next`` on seed 1. Each seed's rx_sclk is 15 to 35 MHz lower
  than at a7f6af8 (198 to 224 MHz), with the lane check's compares in the
  receive band.
- mem_clk, 7.9 to 9.2 ns from the request pointer through the start
  decision into the RAS# I/O register; the lowest, 108.80 MHz on seed 2.
- tx_sclk, from ``credit_sent`` into the lane nibbles on seeds 1, 3 and 4.
- usb_clk, from the bridge's write state into the WR# I/O register, 11.5 to
  12.0 ns, of which 10.3 to 10.7 ns is routing to B20.

Release 1.1, commit a7f6af8
---------------------------

At a7f6af8 the arbiter registers the release winner and pops it a cycle
later, on top of the horizon select of 9bfcdc8. ``make -k image-plot`` in a
clean clone synthesized 67,742 TRELLIS_COMB cells (81.0%), 28,537
flip-flops and 158 block RAMs, and every seed met every clock:

.. list-table::
   :header-rows: 1

   * - seed
     - eng_clk (50)
     - mem_clk (100)
     - rx_sclk (150)
     - tx_sclk (150)
     - usb_clk (60)
     - run time
   * - 1 (committed)
     - 53.47
     - 120.90
     - 204.37
     - 231.75
     - 93.53
     - 3,345 s
   * - 2
     - 55.79
     - 123.52
     - 223.66
     - 211.82
     - 93.41
     - 3,898 s
   * - 3
     - 52.87
     - 119.10
     - 198.18
     - 223.36
     - 98.78
     - 3,320 s
   * - 4
     - 54.82
     - 122.74
     - 219.39
     - 215.84
     - 95.47
     - 3,577 s

::

    timing-allow-fail: off
    committed seed 1: met; other seeds met: [2, 3, 4]
    image: 1 passed, 0 failed

No seed has a hold line, and every crossing is inside its bound (the
largest, usb_clk to eng_clk, 11.06 ns against 16.67 ns on seed 4).
``ecppack --compress`` packed seed 1's configuration into 1,684,502 bytes.
The placement picture of seed 1 is ``image-placement-a7f6af8-seed1.png``.

The eng_clk figures are 3.4 to 5.6 MHz above those of 9bfcdc8's two routed
seeds. Seed 1's worst eng_clk path now runs through the reply merge, which
still pops in the cycle of its judgement: from slice 0's ``horizon_live``
through the ``seq_before`` carry chains into slice 1's reply FIFO
(``toe_slice_reply.sv``), 18.70 ns. The release merge no longer appears.

Horizon select on a copy of init_done, commit 9bfcdc8
------------------------------------------------------

At 9bfcdc8 the slices' ``horizon`` and ``release_horizon`` select on
``horizon_live``, a copy of ``init_done`` a cycle late that sits by the
outputs. ``make -k image-plot`` in a clean clone synthesized 67,570
TRELLIS_COMB cells (80.8%), 28,457 flip-flops and 158 block RAMs. Every
seed legalised. Seeds 3 and 4 routed:

.. list-table::
   :header-rows: 1

   * - seed
     - eng_clk (50)
     - mem_clk (100)
     - rx_sclk (150)
     - tx_sclk (150)
     - usb_clk (60)
     - run time
   * - 3
     - 51.50
     - 112.92
     - 201.98
     - 215.89
     - 88.46
     - 4,829 s
   * - 4
     - 49.57, missed
     - 116.24
     - 202.92
     - 201.45
     - 88.75
     - 4,650 s

Seeds 1 and 2 were still routing after about 100 minutes (21,216 and
18,401 overused wires) when they were stopped, because seed 4 had already
missed and the commit could not close on four seeds. The machine ran the
full-size runs, ``make model``, CI and other work beside the image, and
router1 took up to 235 s per thousand iterations on seed 1.

``init_done`` is off the worst path. On both routed seeds the worst eng_clk
path now starts at one slice's ``horizon_live`` and runs through the
release merge's ``seq_before`` carry chains into the arbiter, then to a
carry chain placed beside another slice's release FIFO head (the compare
of the two heads), and back across the device into the first slice's
release FIFO pointers (``toe_slice_release.sv``, the pop). Seed 4, from
the ``src`` attributes of the routed netlist::

    Source slice 2 horizon_live         X60/Y63   toe_slice.sv:1634
    Sink   seq_before carry chain       X62/Y48   toe_pkg.sv:102
    Sink   merge and output push LUTs   X61/Y45
    Sink   head compare carry chain     X79/Y11   (slice 1's corner)
    Sink   slice 2 release FIFO pop     X34/Y62   toe_slice_release.sv:127
    3.85 ns logic, 16.32 ns routing

The path crosses the device twice, from one slice's flip-flops through the
merge into another slice's FIFO, and the routes from X61/Y45 to X78/Y23
(2.27 ns) and from X79/Y12 to X34/Y62 (4.49 ns) take a third of it. Seed 3
has the same path from slice 0 (19.42 ns, 2.76 and 3.83 ns on the two long
routes). The arbiter now registers the release winner and pops it a cycle
later (commit a7f6af8), so that each cycle's path crosses the device once.

Cancel RTL with the wider core region, commit f2fb85b
-----------------------------------------------------

``make -k image-plot`` in a clean clone of f2fb85b (the RTL of a72a026, the
core region at rows 28 to 64) synthesized 67,791 TRELLIS_COMB cells (81.1%),
28,453 flip-flops and 158 block RAMs. Every seed passed the strict
legalisation and routed:

.. list-table::
   :header-rows: 1

   * - seed
     - eng_clk (50)
     - mem_clk (100)
     - rx_sclk (150)
     - tx_sclk (150)
     - usb_clk (60)
     - run time
   * - 1 (committed)
     - 48.98, missed
     - 121.61
     - 201.57
     - 230.79
     - 92.21
     - 3,235 s
   * - 2
     - 50.22
     - 117.86
     - 210.97
     - 224.82
     - 93.37
     - 2,432 s
   * - 3
     - 54.45
     - 126.86
     - 181.06
     - 219.68
     - 96.57
     - 4,137 s
   * - 4
     - 52.79
     - 128.72
     - 206.19
     - 222.02
     - 95.55
     - 2,722 s

::

    timing-allow-fail: off
    committed seed 1: not met; other seeds met: [2, 3, 4]
    image: 0 passed, 1 failed

No seed has a hold line, and every crossing is inside its bound. ``make
image`` packed seed 1's configuration anyway (1,688,122 bytes), but that
seed misses eng_clk by 0.42 ns, so the bitstream does not count as met.
The placement picture of seed 1 is ``image-placement-f2fb85b-seed1.png``.

On every seed the worst eng_clk path starts at a slice's ``init_done``
register, which has about 680 loads, and runs 3.65 to 5.32 ns across the
chip to a LUT by the arbiter's reply merge, then through the merge, the
egress load and a slice's ``s6_reply`` into the enable of its reply FIFO's
head record (seed 1: 3.20 ns of logic and 17.21 ns of routing). The flag
selects the slice's ``horizon`` and ``release_horizon`` outputs, which pass
the router's next number through until the tables are cleared, and the
merge compares the horizons. The flag is set once after the tables are
cleared and then stays high, but nextpnr times it as any other path.
Loading the held horizons with the router's number during initialisation,
so that the outputs come straight from registers, or a copy of the flag
beside them, would take it off the path. Neither has been made yet (README,
known issues).

Cancel RTL, commit 9edafb5: placement did not finish
----------------------------------------------------

``make -k image image-plot`` in a clean clone of 9edafb5 (the skip rule with
the count-walk debt, chain limit default 16, and the register, arbiter and
trace changes made after 99f51e9) synthesized 72,191 TRELLIS_COMB cells
(86.3%, 715 more than 99f51e9) and 158 block RAMs. The floorplan assigned
the same block RAM counts as at 99f51e9. All four seeds reached the static
placer's strict legalisation of 66,911 cells about 12 minutes after the
start and were still in it 123 minutes later, each on a whole core, when
they were stopped. At 99f51e9 the same step ended and the seeds went on to
refinement and routing. A stack of one process showed no symbols.

To find the change behind it we placed seed 1 of four copies of 9edafb5,
each synthesized anew with some files taken back to 99f51e9:

.. list-table::
   :header-rows: 1

   * - files of 99f51e9
     - strict legalisation
   * - slice (``toe_slice.sv`` of 9fe6c8d)
     - still running after 40 minutes
   * - register file, trace, top level and arbiter
     - ended, then refinement and routing
   * - arbiter only
     - still running after 14 minutes
   * - register file, trace and top level
     - ended, then refinement

So the slice and arbiter changes are not the cause, and the register file,
trace and top-level changes of becc6f4 are (the CANCEL, removed and hold
step counts with their registered hold pulses, the CANCEL opcode in the
numbered count, and the trace store mask's new reset value).

Three more copies of 9edafb5, each with one of those changes taken out and
synthesized anew, were placed on seed 1 beside the unchanged commit:

.. list-table::
   :header-rows: 1

   * - copy
     - LUT4 in synthesis
     - strict legalisation
   * - 9edafb5 unchanged
     - 54,207
     - still running after 46 minutes
   * - trace store mask reset to 0x43FE
     - 54,207
     - still running (the placement before it was the same to the last
       digit of its wirelength)
   * - CANCEL and removed counts tied to zero
     - 53,947
     - still running after 46 minutes
   * - hold step count tied to zero
     - 53,702
     - ended, then routed in 2,232 s with every clock met (eng_clk
       50.09 MHz)

Taking out the hold step count also took 505 LUT4 out of synthesis, far
more than its 32-bit count, so these copies do not single out a cell. The
legaliser in nextpnr 0.11 looks for a free legal site in a growing radius
around each cell's place and rips up other cells only rarely, so it can run
without end when the cells around a region are packed to their limit.
Which region was packed was not measured.

The slice change of 286f9aa (one fill in S6, one ingress bank per lane) took
about 1,100 LUT4 out of each slice, 64,067 LUT4 equivalents at 9edafb5
against 60,014 at 9c72aba, but the images of fa2aa75 and a72a026 stopped in
the same step on all four seeds, and were stopped for the next commit after
about 23 and 40 minutes in it. Seed 1 of the netlist of a72a026 was then
placed with the floorplan script cut down in one way at a time:

.. list-table::
   :header-rows: 1

   * - floorplan
     - strict legalisation
   * - none
     - ended (eng_clk estimated at 37.72 MHz after placement)
   * - without the crossing-source rule
     - still running after 9 minutes
   * - without the store and transmit halves of the core band
     - still running after 9 minutes
   * - without the receive, transmit and SDRAM regions
     - stopped before an outcome
   * - flip-flops only, no block RAM regions
     - stopped before an outcome
   * - without the core region (eng_clk flip-flops outside the slices and
       the two halves unconstrained)
     - ended
   * - core region at rows 28 to 64 instead of 31 to 61
     - ended
   * - core region across the whole width (columns 1 to 125)
     - stopped before an outcome
   * - register file and trace flip-flops unconstrained
     - stopped before an outcome

So the core region's rows decide it. The core region now reaches three rows
into each slice band (f2fb85b). The cell that the legaliser could not place
at rows 31 to 61 was not found. The heap placer on the full floorplan was
still in its analytical placement after 28 minutes and was stopped.

Cancel RTL, commit 99f51e9
--------------------------

Commit 99f51e9 has the slice of 9fe6c8d (dead table of two entries, the
first skip rule) and the router and link with CANCEL, before the register
counts, the trace defaults, the arbiter's reclaim fix and the count-walk
debt. ``make -k image`` in a clean clone synthesized 71,476 TRELLIS_COMB
cells (85.5%), 28,260 flip-flops and 158 block RAMs. All four seeds met
every clock with no hold line, and seed 1 packed to 1,724,803 bytes::

    committed seed 1: met; other seeds met: [2, 3, 4]
    image: 1 passed, 0 failed

.. list-table:: Commit 99f51e9, Fmax in MHz (target)
   :header-rows: 1

   * - run
     - eng_clk (50)
     - mem_clk (100)
     - rx_sclk (150)
     - tx_sclk (150)
     - usb_clk (60)
     - ref_clk (25)
     - run time
   * - seed 1 (committed)
     - 53.07
     - 128.83
     - 223.46
     - 240.15
     - 93.34
     - 91.81
     - 4,601 s
   * - seed 2
     - 53.07
     - 130.16
     - 199.48
     - 235.29
     - 86.85
     - 87.99
     - 8,892 s
   * - seed 3
     - 54.52
     - 126.49
     - 215.01
     - 218.91
     - 91.84
     - 106.38
     - 5,197 s
   * - seed 4
     - 51.91
     - 127.31
     - 194.82
     - 234.85
     - 90.07
     - 104.87
     - 11,522 s

The longest crossing of seed 1 against its bound is usb_clk to eng_clk,
12.84 ns of 16.67 ns. eng_clk is met by 0.7 to 1.7 ns, less than release
1.0's 1.3 to 2.4 ns. The placement of seed 1 is in
image-placement-99f51e9-seed1.png. The runs took 77 to 192 minutes beside
other jobs.

Release 1.0, commit f879968
---------------------------

Commit f879968 is the image of release 1.0. Its RTL adds to 56d5e43 the walk
debt with 32-record reply FIFOs whose room is a registered flag, the link's
accept handshake, 32-bit link counts and the frame lane's eye nearest the
middle of the tap range; the floorplan is that of 56d5e43. ``make -k -j5
image full`` in a clean clone synthesized 66,722 TRELLIS_COMB cells (79.8%),
27,304 flip-flops and 150 block RAMs. All four seeds met every clock with no
hold line.

Seed 3 was still routing when the first record of this release was written, with
about 84,000 arcs left after 3,800 s of routing, and was stopped there. We ran
it again on the same netlist in the same clone (``syn/pnr.sh 3``, the command
of the make rule), and nextpnr repeated the first run's placement and router
trace step for step (wirelength 509,855, the same counts at router iteration
297,000). The router's arcs left fell to 77,000 by iteration 488,000, where the
first run had been stopped, and to zero at iteration 665,448 after 6,950 s of
routing, 7,541 s in all. ``make image`` in the clone then found every seed
configuration up to date, wrote the summary of all four seeds and packed
seed 1 (1,651,145 bytes).

.. list-table:: Commit f879968, Fmax in MHz (target)
   :header-rows: 1

   * - run
     - eng_clk (50)
     - mem_clk (100)
     - rx_sclk (150)
     - tx_sclk (150)
     - usb_clk (60)
     - ref_clk (25)
     - run time
   * - seed 1 (committed)
     - 56.89
     - 127.94
     - 209.34
     - 214.87
     - 96.60
     - 129.87
     - 2,651 s
   * - seed 2
     - 53.57
     - 123.76
     - 200.40
     - 220.65
     - 98.62
     - 125.36
     - 3,893 s
   * - seed 3
     - 56.07
     - 125.00
     - 204.62
     - 227.01
     - 92.50
     - 113.08
     - 7,541 s
   * - seed 4
     - 53.54
     - 134.32
     - 204.88
     - 228.62
     - 90.32
     - 125.19
     - 4,086 s

Excerpt of the summary::

    seed 3: run time 7541 s, hold violation lines 0
      eng_clk                                     56.07 MHz  target   50.00  met
      crossing clk_25m$TRELLIS_IO_IN -> mem_clk: 5.00 ns, bound 10.00 ns
      crossing usb_clk$TRELLIS_IO_IN -> eng_clk: 11.31 ns, bound 16.67 ns
    timing-allow-fail: off
    committed seed 1: met; other seeds met: [2, 3, 4]
    image: 1 passed, 0 failed

Seed 1's eng_clk rose from 53.69 MHz at 134e57c to 56.89 MHz with the reply
FIFO's registered room flag. Seed 3's worst eng_clk path runs from slice 1's
``init_done`` flop into slice 2's release FIFO (17.84 ns, 14.03 ns of it
routing). ``runs/image-placement-seed1.png`` is seed 1 of this commit.

The run times grew with the netlist (80% of the LUT sites against 69% at
56d5e43). To see where seed 3's router spent its time we ran the same seed
with ``--router router2 --router2-heatmap`` (the placement again equal to the
router1 run's) and stopped it after 29 iterations, where the overuse had
stayed between 4,000 and 4,600 wires since iteration 14. In its 26th map 69% of the
overuse lies in the store's part of the core band (columns 16 to 62, rows 31
to 61) and 85% in columns 10 to 62 and rows 24 to 61, which takes in the
receive region beside it; slices 0 and 1 hold 3.3 and 2.5%. By net, the
store's handle CAM (``store.u_core.cam_handle``, 18%) and free list (9%), the
slices' outputs (8%) and the descriptor write handle into the store
(``dw_handle``, 6%) lead. This is the region that seed 6 of 56d5e43 pointed
at. No change has been made from it, because any change to the floorplan or
the store would need a new image of the release.

Commit 134e57c: one seed short
------------------------------

``make image`` on commit 134e57c (the walk debt with 32-record reply FIFOs,
the link's accept handshake and 32-bit counts; floorplan of 56d5e43) met every
clock on seeds 1 to 3 and missed eng_clk on seed 4 by 0.10 ns. The netlist
grew to 66,831 TRELLIS_COMB cells (79.9%, the reply FIFOs in LUT RAM) and
27,298 flip-flops, and seeds took 40 to 67 minutes.

.. list-table:: Commit 134e57c, Fmax in MHz (target)
   :header-rows: 1

   * - run
     - eng_clk (50)
     - mem_clk (100)
     - rx_sclk (150)
     - tx_sclk (150)
     - usb_clk (60)
     - run time
   * - seed 1 (committed)
     - 53.69
     - 112.91
     - 205.38
     - 229.62
     - 94.22
     - 2,377 s
   * - seed 2
     - 53.68
     - 117.34
     - 205.76
     - 227.69
     - 95.05
     - 4,024 s
   * - seed 3
     - 51.00
     - 115.25
     - 192.83
     - 224.06
     - 93.07
     - 3,953 s
   * - seed 4
     - 49.75, missed
     - 112.26
     - 203.79
     - 226.45
     - 91.39
     - 

Seed 4's worst path ran from the reply merge in the core band through the
reply FIFO's count of a slice and into another slice across the die::

    Info:      logic  0.18  11.59 Source engine.arbiter.rpl_buffer.push_data_LUT4_Z_81.F
    Info:      logic  0.35  15.83 Source engine.g_slice[2].slice_unit.s6_reply_..._CCU2C_B1$CCU2_COMB0.FCO
    Info:    routing  2.82  19.80 Net engine.g_slice[1].slice_unit.s6_reply_... (59,62) -> (79,30)
    Info:      setup  0.00  20.10 Source engine.g_slice[1].slice_unit.s6_reply_..._TRELLIS_FF_Q.DI
    Info: 4.51 ns logic, 15.59 ns routing

The carry chain is the 32-record FIFO's ``DEPTH - count`` and
``count + push - pop``, which S6's completion and the arbiter's pop both
reached, and seed 1's worst path (53.69 MHz) also passed the room compare's
carry. Commit d8deb4f keeps the room as a registered flag and selects the
count's next value among values formed from the register, with the same
cycle behaviour (doc/spec/slice_pipeline.rst, Queues).

Commit 56d5e43
--------------


Commit 56d5e43 was the image of record before release 1.0. It changes only the floorplan
(``syn/floorplan.py``) from commit 6ada8a1, in three steps, each run on four
seeds with ``make image``: the core band takes rows 31 to 61 and the slice
bands rows 1 to 30 and 62 to 94, so that every band is filled to 59 to 67%
of its LUT sites instead of 82% for the core band (aa978b1); the store's
eng_clk flip-flops take the core band's left half (d2aeeb4); and the eng_clk
flip-flops of egress, the link's transmit queue and its transmit FIFO take
the band's right half (56d5e43), see doc/pinout.rst, Floorplan. The RTL is
that of 6ada8a1, and ``make image`` synthesized the same 57,420 LUT4 (48,772
LUT4, 2,947 CCU2C, 1,377 TRELLIS_DPR16X4), 27,147 flip-flops and 150 block
RAMs. All four seeds met every reported clock with no hold line, in 27 to
53 minutes a seed; the whole ``make image``, synthesis included, ran from
19:27 to 20:23, beside one seed of aa978b1 until 19:45. ecppack packed seed
1 into a 1,630,128-byte bitstream.

.. list-table:: Commit 56d5e43, Fmax in MHz (target)
   :header-rows: 1

   * - run
     - eng_clk (50)
     - mem_clk (100)
     - rx_sclk (150)
     - tx_sclk (150)
     - usb_clk (60)
     - ref_clk (25)
     - run time
   * - seed 1 (committed)
     - 55.12
     - 131.73
     - 190.95
     - 220.95
     - 95.75
     - 110.90
     - 3,205 s
   * - seed 2
     - 54.34
     - 124.84
     - 198.18
     - 209.78
     - 90.83
     - 115.42
     - 2,333 s
   * - seed 3
     - 53.69
     - 127.68
     - 184.47
     - 231.75
     - 95.97
     - 110.84
     - 1,639 s
   * - seed 4
     - 53.33
     - 130.16
     - 196.04
     - 230.63
     - 94.23
     - 100.58
     - 1,611 s

The image summary (``syn/summary.py``, excerpt of seed 1 and the verdict)::

  seed 1 (committed): run time 3205 s, hold violation lines 0
    eng_clk                                     55.12 MHz  target   50.00  met
    link.rx_sclk                               190.95 MHz  target  150.01  met
    link.tx_sclk                               220.95 MHz  target  150.01  met
    mem_clk                                    131.73 MHz  target  100.00  met
    usb_clk$TRELLIS_IO_IN                       95.75 MHz  target   60.00  met
    crossing usb_clk$TRELLIS_IO_IN -> eng_clk: 11.41 ns, bound 16.67 ns
    TRELLIS_COMB    64618 /  83640   77.3%
  committed seed 1: met; other seeds met: [2, 3, 4]
  image: 1 passed, 0 failed

On every seed the worst eng_clk path is a slice's S6 stage through
``s6_done`` and ``advance`` into its ingress count: slice 0 on seeds 1, 2
and 4 (18.14, 18.40 and 18.75 ns of 20; 3.24 to 3.30 ns of logic, the rest
routing) and slice 3 on seed 3 (18.63 ns). Each runs through a LUT of the
ingress count placed outside the slice's band and back, 2.5 to 2.9 ns each
way: slice 0's at (67,62) on seeds 1 and 4 and (72,62) on seed 2, slice 3's
at (49,30). The ingress count takes the router's write valid and the
slice's pop in the same cycle, and LUTs are not constrained.

Seeds 5 to 8 of commit 56d5e43, run afterwards with ``make image
IMAGE_SEEDS="5 6 7 8" IMAGE_SEED=5`` on the same netlist:

.. list-table:: Commit 56d5e43, seeds 5 to 8, Fmax in MHz (target)
   :header-rows: 1

   * - run
     - eng_clk (50)
     - mem_clk (100)
     - rx_sclk (150)
     - tx_sclk (150)
     - usb_clk (60)
     - run time
   * - seed 5
     - 52.76
     - 131.79
     - 201.33
     - 201.49
     - 93.87
     - 1,978 s
   * - seed 6
     - 53.60
     - 128.92
     - 186.95
     - 223.31
     - 93.15
     - 5,320 s
   * - seed 7
     - 53.63
     - 126.92
     - 200.16
     - 224.27
     - 96.55
     - 1,797 s
   * - seed 8
     - 53.44
     - 125.90
     - 207.47
     - 217.01
     - 91.02
     - 1,695 s

All four met every reported clock with no hold line. Their worst eng_clk
paths are slice 0's ingress count path on seeds 5 and 6 (18.95 and 18.66
ns), slice 3's on seed 8 (18.71 ns) and, on seed 7, the path from slice 2's
S6 stage into slice 1's release FIFO seen on seed 3 of d2aeeb4 (18.65 ns).

Seed 6 took 5,320 s: its router stayed near 97,000 arcs left from 877 s to
2,839 s of routing, then finished at 4,862 s. Its placement, run
again with router2 and its congestion maps (``--router router2
--router2-heatmap``, stopped after 56 iterations, which did not converge),
has 72% of the overuse in columns 10 to 62 and rows 24 to 61, the store's
region and the receive region beside it, and 48% of it on the store's own
nets (``store.u_core``), the handle CAM and lookup nets first; the link
(10%) and the descriptor write handle into the store (``dw_handle``, 6%)
follow. On this seed the overuse points at the store's CAM rather than at
the core band as a whole; no change has been made from it.

Commit d2aeeb4, the step before, changes only the floorplan from commit
6ada8a1: the core band takes rows 31 to 61 and the slice bands rows 1
to 30 and 62 to 94 (commit aa978b1), so that every band is filled to 59 to
67% of its LUT sites instead of 82% for the core band, and the store's
eng_clk flip-flops take the core band's left half, apart from the link's
transmit queue (doc/pinout.rst, Floorplan). The RTL is that of 6ada8a1, and
``make image`` synthesized the same 57,420 LUT4 (48,772 LUT4, 2,947 CCU2C,
1,377 TRELLIS_DPR16X4), 27,147 flip-flops and 150 block RAMs. All four seeds
met every reported clock with no hold line, and each took 21 to 30 minutes
where the seeds of 6ada8a1 took 2.3 hours or more; the whole ``make image``,
synthesis included, ran from 18:05 to 18:37 on a machine with nothing else
heavy running but the four seeds of commit aa978b1 beside it. ecppack packed
seed 1 into a 1,625,470-byte bitstream.

.. list-table:: Commit d2aeeb4, Fmax in MHz (target)
   :header-rows: 1

   * - run
     - eng_clk (50)
     - mem_clk (100)
     - rx_sclk (150)
     - tx_sclk (150)
     - usb_clk (60)
     - ref_clk (25)
     - run time
   * - seed 1
     - 50.60
     - 125.93
     - 204.21
     - 182.35
     - 99.38
     - 118.39
     - 1,301 s
   * - seed 2
     - 53.16
     - 127.68
     - 196.27
     - 233.26
     - 92.11
     - 119.30
     - 1,281 s
   * - seed 3
     - 52.56
     - 131.65
     - 205.38
     - 215.24
     - 98.42
     - 93.45
     - 1,456 s
   * - seed 4
     - 53.54
     - 131.27
     - 203.17
     - 225.53
     - 95.09
     - 127.49
     - 1,776 s

The image summary (``syn/summary.py``, excerpt of seed 1 and the verdict)::

  seed 1 (committed): run time 1301 s, hold violation lines 0
    eng_clk                                     50.60 MHz  target   50.00  met
    link.rx_sclk                               204.21 MHz  target  150.01  met
    link.tx_sclk                               182.35 MHz  target  150.01  met
    mem_clk                                    125.93 MHz  target  100.00  met
    usb_clk$TRELLIS_IO_IN                       99.38 MHz  target   60.00  met
    crossing usb_clk$TRELLIS_IO_IN -> eng_clk: 11.47 ns, bound 16.67 ns
    TRELLIS_COMB    64618 /  83640   77.3%
  committed seed 1: met; other seeds met: [2, 3, 4]
  image: 1 passed, 0 failed

The worst eng_clk paths, from nextpnr's critical path reports:

.. list-table::
   :header-rows: 1

   * - seed
     - path
     - logic, routing (ns)
   * - 1
     - the link's transmit queue stage, the egress load count (carry
       chain), ``regs.message_sent``, into the clock enable of the transmit
       FIFO's write pointer; the load count's carry chain sits at (9,51)
       to (12,51) and a LUT of the transmit queue at (21,39), both by the
       receive pins, and the hop from there to (116,40) takes 4.06 ns
     - 3.20, 16.58 (19.76 of 20)
   * - 2
     - the same path, with the LUT at (21,40)
     - 3.20, 15.64 (18.81)
   * - 3
     - slice 2's S6 stage, ``s6_done``, its release FIFO head load, into a
       release FIFO LUT of slice 1 placed at (38,68) in slice 2's band and
       on to (73,30)
     - 3.74, 15.29 (19.03)
   * - 4
     - slice 1's S6 stage through ``advance`` into its ingress count, one
       LUT of it placed at (48,63) in slice 2's band, 2.75 ns each way
     - 3.48, 15.22 (18.68)

Every worst path runs through a LUT that the placer put far from its
flip-flops, in another unit's band: LUTs are not constrained (only
flip-flops and block RAMs are), and seed 1 keeps 0.24 ns of its 20 ns.

Seeds 5 to 8 of the same commit, run afterwards with ``make image
IMAGE_SEEDS="5 6 7 8" IMAGE_SEED=5`` on the same netlist, also met every
reported clock with no hold line, in 1,342 to 1,533 s each:

.. list-table:: Commit d2aeeb4, seeds 5 to 8, Fmax in MHz (target)
   :header-rows: 1

   * - run
     - eng_clk (50)
     - mem_clk (100)
     - rx_sclk (150)
     - tx_sclk (150)
     - usb_clk (60)
     - worst eng_clk path (ns of 20)
   * - seed 5
     - 51.97
     - 131.82
     - 208.25
     - 211.24
     - 94.12
     - slice 1, S6 into the ingress count, 19.24
   * - seed 6
     - 53.69
     - 124.83
     - 201.33
     - 183.05
     - 97.68
     - slice 3, S6 into the ingress count, 18.62
   * - seed 7
     - 51.95
     - 135.03
     - 190.04
     - 199.08
     - 93.86
     - transmit queue into the transmit FIFO's write pointer, 19.25
   * - seed 8
     - 53.65
     - 130.07
     - 188.54
     - 234.08
     - 93.86
     - slice 0, refill into ``s6_append``, 18.64

Commit aa978b1, the resized bands without the store's own region, was run
with ``make image`` at the same time, on the same machine, with the seeds of
d2aeeb4 beside it (eight nextpnr runs at once until those finished). All four
seeds met every reported clock with no hold line, but took 2,227 to 5,978 s:

.. list-table:: Commit aa978b1, Fmax in MHz (target)
   :header-rows: 1

   * - run
     - eng_clk (50)
     - mem_clk (100)
     - rx_sclk (150)
     - tx_sclk (150)
     - usb_clk (60)
     - run time
   * - seed 1
     - 53.34
     - 124.86
     - 218.44
     - 195.27
     - 94.45
     - 3,815 s
   * - seed 2
     - 53.98
     - 131.86
     - 191.24
     - 203.33
     - 95.73
     - 2,637 s
   * - seed 3
     - 54.16
     - 124.19
     - 197.32
     - 195.43
     - 97.84
     - 2,227 s
   * - seed 4
     - 51.17
     - 129.79
     - 184.71
     - 192.64
     - 97.36
     - 5,978 s

Its worst eng_clk paths all lie in the slices (18.46 to 19.54 ns). The
resized bands alone brought the router's run time from 2.3 hours or more to
37 to 100 minutes; the store's own region (d2aeeb4) brought it to 21 to 30
minutes, at a lower eng_clk on three of four seeds; on two of them the
worst path is the one from the transmit queue through egress into the
transmit FIFO, which crosses the band.

Commit 6ada8a1 holds the slice FIFOs' head records in flops. ``make image``
synthesized it to 57,420 LUT4 (48,772 LUT4, 2,947 CCU2C, 1,377
TRELLIS_DPR16X4), 27,147 flip-flops and 150 block RAMs. Seeds 1 and 3 met
every reported clock with no hold line; seeds 2 and 4 were stopped while
routing, then run again with ``syn/pnr.sh`` on the same netlist and stopped
again, still routing, when this record was written (seed 2 with 26,112
overused wires and seed 4 with 40,422 after about 13,000 s of routing).
Every reported clock on four seeds is therefore not met at this commit.

.. list-table:: Commit 6ada8a1, Fmax in MHz (target)
   :header-rows: 1

   * - run
     - eng_clk (50)
     - mem_clk (100)
     - rx_sclk (150)
     - tx_sclk (150)
     - usb_clk (60)
     - ref_clk (25)
     - run time
   * - seed 1
     - 51.64
     - 121.57
     - 225.07
     - 221.29
     - 88.87
     - 74.54
     - 12,411 s
   * - seed 3
     - 51.13
     - 128.85
     - 214.22
     - 194.55
     - 89.32
     - 88.43
     - 8,201 s

Both worst eng_clk paths run inside slice 0, from its S6 stage through the
reply compare, ``s6_done`` and ``advance`` into the ingress count, with
3.29 ns of logic and 16.07 (seed 1) and 16.26 ns (seed 3) of routing. On
seed 1 one LUT of the count logic sits at (62,60), outside slice 0's region,
and the path goes there and back (4.98 ns).

The router's run time was looked at with nextpnr's router2 congestion maps
(``--router router2 --router2-heatmap``) of seeds 3 and 4, whose placement is
that of the router1 runs, stopped after 21 iterations. 76% and 80% of the
overuse lies in columns 80 to 119 and rows 24 to 59, the right half of the
core region and the bottom of slice 1; by net, the descriptor store (its
handle CAM and lookup slot nets first), trace capture's banks and the
link's transmit queue carry most of it. No change has been made from this
yet.

The runs of this record are ``make image`` at commit ad32524, which moves
the USB WR# strobe to B20, at commit 81e6bde, whose floorplan moves only
crossing sources without a clock enable, and at the earlier commits cd23270
and 3ea412b, four seeds each, with seed 1 committed. At 81e6bde every
reported clock is met on all four seeds, but its configuration does not pack
into a bitstream (below). At ad32524 the committed seed meets every clock
and its configuration packs, seed 3 misses eng_clk at 49.87 MHz, and seeds
2 and 4 were still routing when the runs had to be stopped (seed 2 with
77,907 arcs left after 3,360 s of routing, seed 4 with 145,428 after 3,874
s). Every reported clock on four seeds is therefore not met at the landed
pinout. Both finished seeds of ad32524 have their worst eng_clk path from a
slice's release FIFO head, with 16.0 ns of routing.

.. list-table:: Fmax in MHz (target)
   :header-rows: 1

   * - run
     - eng_clk (50)
     - mem_clk (100)
     - rx_sclk (150)
     - tx_sclk (150)
     - usb_clk (60)
     - ref_clk (25)
     - run time
     - summary
   * - ad32524 seed 1
     - 50.39
     - 127.08
     - 205.89
     - 196.66
     - 96.02
     - 104.72
     - 4,258 s
     - every clock met
   * - ad32524 seed 3
     - 49.87
     - 121.88
     - 187.55
     - 203.29
     - 98.96
     - 86.42
     - 4,488 s
     - eng_clk missed at 49.87 MHz, target 50.00
   * - 81e6bde seed 1
     - 51.16
     - 127.11
     - 197.82
     - 208.55
     - 117.86
     - 89.04
     - 13,080 s
     - every clock met
   * - 81e6bde seed 2
     - 52.86
     - 124.60
     - 200.92
     - 183.55
     - 122.96
     - 88.49
     - 2,978 s
     - every clock met
   * - 81e6bde seed 3
     - 50.97
     - 118.84
     - 201.69
     - 204.88
     - 122.09
     - 92.50
     - 4,099 s
     - every clock met
   * - 81e6bde seed 4
     - 51.48
     - 123.46
     - 184.23
     - 198.45
     - 118.89
     - 84.71
     - 3,418 s
     - every clock met
   * - cd23270 seed 1
     - 51.24
     - 117.37
     - 216.12
     - 204.58
     - 126.98
     - 93.87
     - 6,206 s
     - every clock met
   * - cd23270 seed 2
     - 48.27
     - 126.37
     - 189.65
     - 197.71
     - 126.82
     - 88.51
     - 3,624 s
     - eng_clk missed at 48.27 MHz, target 50.00
   * - cd23270 seed 3
     - 48.80
     - 124.18
     - 209.60
     - 204.88
     - 127.31
     - 91.73
     - 3,982 s
     - eng_clk missed at 48.80 MHz, target 50.00
   * - cd23270 seed 4
     - 51.16
     - 117.40
     - 214.00
     - 190.29
     - 114.98
     - 90.83
     - 6,390 s
     - every clock met
   * - 3ea412b seed 1
     - 49.96
     - 121.20
     - 194.78
     - 212.90
     - 109.65
     - 90.01
     - 8,114 s
     - eng_clk missed at 49.96 MHz, target 50.00
   * - 3ea412b seed 2
     - 51.22
     - 122.74
     - 205.63
     - 226.19
     - 116.25
     - 87.80
     - 5,023 s
     - every clock met
   * - 3ea412b seed 3
     - 51.07
     - 130.79
     - 201.05
     - 208.20
     - 113.08
     - 87.71
     - 4,977 s
     - every clock met
   * - 3ea412b seed 4
     - 49.86
     - 126.97
     - 188.39
     - 207.13
     - 121.67
     - 93.57
     - 3,923 s
     - eng_clk missed at 49.86 MHz, target 50.00

The summary's lines for the committed seed at 81e6bde:

.. code-block:: text

   seed 1 (committed): run time 13080 s, hold violation lines 0
     eng_clk                                     51.16 MHz  target   50.00  met
     link.rx_sclk                               197.82 MHz  target  150.01  met
     link.tx_sclk                               208.55 MHz  target  150.01  met
     mem_clk                                    127.11 MHz  target  100.00  met
     usb_clk$TRELLIS_IO_IN                      117.86 MHz  target   60.00  met
     crossing eng_clk -> link.rx_sclk: 1.12 ns, bound 6.67 ns
   committed seed 1: met; other seeds met: [2, 3, 4]
   image: 1 passed, 0 failed

The ``make image`` process of this run was stopped by mistake while its four
nextpnr runs went on, so the run times were taken from the start and end of
each nextpnr process, and the summary and ecppack were run by hand with the
commands of the target.

Every seed of these runs had no hold-violation line (runs/hold.rst says what
that covers). nextpnr reports every clock that carries logic, usb_clk
included. The edge clocks are not reported, because they drive only I/O-cell
gearing.

The bitstream
-------------

ecppack stopped on the committed seed's configuration at 81e6bde, and it had
stopped in the same way at cd23270 and 3ea412b, where the ``make image``
logs end with::

   terminate called after throwing an instance of 'std::runtime_error'
     what():  no word named 'IOLOGICA.DELAY.DEL_VALUE'

The image summary had passed before it, and the failure of the target went
unread. The word belongs to the I/O cell of T3 (tile ``MIB_R95C18:SPICB0``),
where nextpnr placed WR#'s output register. The Trellis database has no
I/O register bits at all for that tile type, so dropping the all-zero word
only moves the stop to the next setting (``no enum named
'IOLOGICA.SRMODE'``). WR# moved to B20, the only free 3.3 V pin, at commit
ad32524. The pin check now fails any top or bottom pin whose I/O cell has no
register bits in the database, and ``make usb-pack``, which CI runs, packs
the bridge-alone run with ecppack. With WR# on T3 both fail, and with WR# on
B20 the bridge-alone run packs (a 293,635-byte bitstream), and so does the
whole image: ecppack made a 1,614,613-byte bitstream of seed 1 at ad32524.

The accept crossing
-------------------

On seed 2 of commit 227396c the path from the link's ``accept`` level into
the first flop of its rx_sclk synchronizer took 6.68 ns against the 6.67 ns
bound, 6.11 ns of it routing from a LUT in the middle of the die to the
receive logic at the left edge. ``accept`` is now a flip-flop that takes the
link control's next state, so it equals ``up`` in every cycle, and the
floorplan places an eng_clk flip-flop whose loads are all flip-flops of one
faster clock beside those loads. On every seed since, this crossing took
1.0 to 1.3 ns.

Seeds stopped in the refinement
-------------------------------

Seeds 1, 3 and 4 of commit 227396c, seeds 1, 3 and 4 of 015d52a, seed 1 of
b0e2e74 and seed 4 of 3fc5fc7 stayed at one iteration of the annealing
refinement for an hour or more with the CPU busy, while the other seeds left
it within minutes. The refinement picks a new site for a constrained cell
near its place, clamped to the bounding box of its region, and retries until
the site is in the region. The regions of slices 0 and 1 were their logic
rectangles plus six block RAM sites each at the ends of row 46, so their
bounding boxes held points with no site of the region near them. Since
commit 3ea412b every region is a rectangle and the slices' block RAMs have
regions of their own that begin and end on block RAM rows. None of the
seeds run since has stopped in the refinement. Their whole runs took 2,978
to 13,080 s, the longest ones in router iterations of several minutes each.

eng_clk
-------

eng_clk has at most 6% of margin on these runs, and the worst path
differs by seed:

.. list-table::
   :header-rows: 1

   * - run
     - eng_clk
     - worst path
     - routing of the path
   * - 3ea412b seed 1
     - 49.96 MHz
     - slice 1's release FIFO head to slice 2's reply stage
     - 16.17 of 20.02 ns
   * - 3ea412b seed 2
     - 51.22 MHz
     - slice 0's release FIFO head to slice 1's release FIFO head
     - 15.55 of 19.52 ns
   * - 3ea412b seed 3
     - 51.07 MHz
     - slice 1's reply FIFO head to slice 2's reply FIFO head
     - 16.20 of 19.58 ns
   * - 3ea412b seed 4
     - 49.86 MHz
     - slice 0's chain-full flag to its append decision, through its
       block RAMs in rows 22 and 46
     - 15.41 of 20.06 ns
   * - cd23270 seed 1
     - 51.24 MHz
     - slice 1's S6 stage to the write enable of its release FIFO
     - 16.32 of 19.51 ns
   * - cd23270 seed 2
     - 48.27 MHz
     - the link's transmit queue through the egress merge to the transmit
       FIFO's write pointer, then beside the transmit pins
     - 17.36 of 20.72 ns
   * - cd23270 seed 3
     - 48.80 MHz
     - slice 0's walk flags to its append decision
     - 15.67 of 20.49 ns
   * - cd23270 seed 4
     - 51.16 MHz
     - slice 1's S6 stage to the write enable of its release FIFO
     - 16.40 of 19.55 ns
   * - 81e6bde seed 1
     - 51.16 MHz
     - slice 1's release FIFO head to slice 0's release FIFO head
     - 15.48 of 19.55 ns
   * - 81e6bde seed 2
     - 52.86 MHz
     - slice 0's release FIFO head to slice 1's release FIFO head
     - 15.28 of 18.92 ns
   * - 81e6bde seed 3
     - 50.97 MHz
     - slice 0's walker to its S6 append flag
     - 14.96 of 19.62 ns
   * - 81e6bde seed 4
     - 51.48 MHz
     - the router's accept register to the register file's latency monitor
     - 13.64 of 19.43 ns
   * - ad32524 seed 1
     - 50.39 MHz
     - slice 1's release FIFO head to its own walk start
     - 16.00 of 19.85 ns
   * - ad32524 seed 3
     - 49.87 MHz
     - slice 0's release FIFO head to its own release FIFO head
     - 16.00 of 20.05 ns

Most of these paths run from one slice to another through the arbiter's
release horizon or reply merge, which decide in one cycle from every slice's
FIFO heads, or across one slice. The slices sit in the four quadrants of the
die, so about 16 ns of the 20 ns period is routing. Three floorplan changes
were made for eng_clk, each from a report:

- Every region a rectangle (3ea412b), for the seeds that stopped in the
  refinement. Two of four seeds met.
- Every block RAM outside the slices in row 46 (cd23270). On seed 4 of
  3ea412b the store's and the trace's block RAMs, then free, had taken six
  of slice 0's sites in row 22, and its worst path ran between rows 22 and
  46. Two of four seeds met again, and the two misses were deeper (48.27
  and 48.80 MHz).
- Crossing sources moved only when they have no clock enable (81e6bde), so
  that the ``accept`` flop moves and the transmit FIFO's write pointer and
  control payload stay by their logic. On seed 2 of cd23270 the worst path
  had ended at a write pointer bit moved beside the transmit pins. All four
  seeds met every clock (eng_clk 51.16, 52.86, 50.97 and 51.48 MHz, eng_clk
  to rx_sclk crossing 1.00 to 1.16 ns), with no hold line.

Two further attempts were run on other netlists and are not committed:

- nextpnr's router2 (``--router router2``) on four seeds of a netlist with
  the FIFO head registers below. Its overuse fell from 103,205 to about
  10,000 wires in eight iterations and then stayed there for six to twelve
  more (about 75 s each), so the runs were stopped after 40 minutes.
- Slice FIFOs that hold their head record in flops, loaded on pop or when
  empty, so that the merge compares start at a flop and not at a distributed
  RAM read and a bank multiplexer, with the same cycle behaviour. The engine
  regression, the one-second engine runs (the hashed variant equal in every
  figure) and the 10 ms top-level run gave the same results. Seeds 1, 2 and
  3 met every clock (eng_clk 55.65, 53.19 and 55.01 MHz), with the worst
  paths now inside slice 2 and its walker or in the store, and 11.0 to 14.7
  ns of routing. Seed 4 was still routing after 11,600 s. The whole runs
  took 8,461 to 10,658 s while other runs shared the machine.

A register between the slices and the merge would take the cross-slice
paths out of one cycle, at one engine cycle more on the release path. That
is an engine change and is not made here.

Utilization
-----------

.. list-table:: Utilization, commit 56d5e43 (the netlist of 6ada8a1)
   :header-rows: 1

   * - resource
     - synthesis
     - placed, seed 1
   * - LUT4 (with carry and distributed RAM)
     - 57,420 (48,772 LUT4, 2,947 CCU2C, 1,377 TRELLIS_DPR16X4), 68.7%
     - 64,618 TRELLIS_COMB, 77.3%
   * - flip-flops
     - 27,147, 32.5%
     - 27,038
   * - block RAM
     - 150 (78 DP16KD, 72 PDPW16KD), 72.1%
     - 150
   * - I/O
     - 97 port bits
     - 97

Against the requirements' estimates (45,300 LUTs and 144 block RAMs, 152 after
review finding R10) the image uses 57,420 LUT4 and 150 block RAMs. Nothing
was cut or padded to meet them.

The placement of seed 1 at commit 56d5e43 (``make image-plot``): the store
(pink) in the core band's left half, trace capture (purple) and the
transmit side in its right half.

.. image:: image-placement-seed1.png

Earlier runs
------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - commit ddca41e, before the release horizon, the two descriptor
       copies, the shorter link paths and the new units
     - every reported clock met on all four seeds (eng 58.06, mem 123.89,
       rx 202.92, tx 185.22 MHz on seed 1), 45,304 TRELLIS_COMB, 132 block
       RAMs; usb_clk carried no logic and was not reported
   * - working tree with the new units but not the link and store changes,
       seed 1 only
     - every clock met, eng_clk 50.68 MHz, usb_clk 115.14 MHz, routing
       about 6,700 s
   * - commit 015d52a
     - seed 2: every clock met (eng 52.59, mem 127.86, rx 183.39, tx
       231.75, usb 108.26 MHz) with the accept crossing at its bound, 6,765
       s; seeds 1, 3 and 4 stopped in the refinement
   * - commit 227396c
     - seed 2: every clock met (eng 53.35, mem 133.78, rx 216.78, tx 199.24,
       usb 113.31 MHz), accept crossing 6.68 ns against 6.67 ns, 4,773 s;
       seeds 1, 3 and 4 stopped in the refinement or were still routing
       after 100 minutes
   * - commit b0e2e74 (accept registered a cycle behind ``up``, crossing
       sources moved)
     - stopped after an hour: seed 1 in the refinement, seeds 2 to 4
       routing
   * - commit 3fc5fc7 (accept from the next state)
     - stopped after an hour: seed 4 in the refinement, seeds 1 to 3
       routing
