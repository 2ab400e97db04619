Pin timing budget
-----------------

Both directions run at 600 Mb/s per pair, so a bit lasts 1,667 ps. The
300 MHz forwarded clock is edge-aligned with the data, and each receiver
places its own sampling point. Ours does this per lane with the DELAYF and the
training above. Times are at the pins unless a row says otherwise. A figure
that we could not read in a Lattice document is marked assumed.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - bit time at 600 Mb/s
     - 1,667 ps (half a bit 833 ps)
     - requirements
   * - DELAYF step
     - about 25 ps
     - assumed
   * - DELAYF range
     - taps 0 to 127, 3,175 ps (1.9 bits)
     - the cell's 7-bit tap, assumed step
   * - our ODDRX2F outputs, data and frame transitions against the
       forwarded clock, lanes in the clock's bank
     - 160 ps early or late
     - technical note, x2 transmit aligned example (tDIA, tDIB), assumed to
       hold at 300 MHz
   * - partner's outputs, the same measure at its pins
     - 160 ps early or late
     - assumed equal to ours
   * - edge clock through ECLKBRIDGECS, one bank against the other
     - up to 150 ps
     - assumed
   * - board, any pair against the clock pair of its direction
     - 100 ps early or late
     - assumed
   * - board jitter, crosstalk and intersymbol interference
     - none
     - assumed
   * - data valid that our IDDRX2F needs, tDVA to tDVE after a clock edge
     - -0.344 ns + half a bit to 0.344 ns + half a bit, so 0.489 to 1.177 ns
       (688 ps)
     - technical note, x2 receive aligned example, assumed to apply to a
       capture placed by DELAYF
   * - narrowest eye that the training accepts
     - 8 taps at the lane's phase (``MIN_EYE``), 176 to 225 ps
     - ``toe_link_train``

The transmit and receive figures of the technical note come from its
examples at 400 MHz, the maximum speed that it gives for them. We keep them
in ns at 300 MHz and scale only the half bit, as the note does.

Receive eye
~~~~~~~~~~~

With the clock edge-aligned, the partner's transitions may lie up to
833 - 344 = 489 ps from a clock edge before our capture fails. The training
measures what is left at the IDDRX2F input and centres the lane in it.

.. list-table::
   :header-rows: 1

   * - term
     - value
   * - transitions allowed around each clock edge
     - 489 ps either side
   * - partner's launch (assumed)
     - 160 ps either side
   * - margin each side
     - 489 - 160 = 329 ps
   * - eye seen by the training, 1,667 - 2 x 160 - 688
     - 659 ps, 26 taps
   * - over the narrowest accepted eye
     - 659 - 200 = 459 ps (18 taps)
   * - taps between the sampling point and the last good tap, each side
     - at least 12 (300 ps) in a 26-tap run

The training judges a tap on 64 bit times, so it sees an eye slightly wider
than the long-run one. The 300 ps on each side must cover that and any drift
of the delays after training. The frame lane is checked in every word and
retrains on an error. A data lane is checked only once, after each
training, and the link layer carries no check code. A data lane that drifts
out of its eye after the check therefore corrupts words without a retrain.

The range must hold one whole eye at any phase, which needs 127 steps of at
least (1,667 + 659) / 127 = 18.3 ps. The assumed 25 ps gives 3,175 ps.

Capture within a bit
~~~~~~~~~~~~~~~~~~~~

A bit must be taken by the first clock edge after the one that launched it,
or by that edge itself. When the partner stops its clock it holds the last
bit on the pin, so any bit still in the delay line behind that one is lost
(LVDS link, Training and alignment). For a lane we write ``a0`` for the
arrival of a bit at the IDDRX2F at tap 0, less the arrival of its launching
clock edge at the IDDRX2F. At tap ``t`` the bit arrives at ``a0 + 25 t``
ps, its eye is centred at 833 ps plus a whole number of bits, and the
training takes the eye whose centre is nearest tap 33 among those centred
at or below tap 69.

.. list-table:: Arrival at tap 0 against the clock edge, at the IDDRX2F
   :header-rows: 1

   * - term
     - frame lane, data lanes 0 to 2 (bank 7, with the clock)
     - data lanes 3 to 7 (bank 6)
   * - partner's launch, within 160 ps of its clock
     - 160 ps either side
     - 160 ps either side
   * - board, against the clock pair
     - 100 ps either side
     - 100 ps either side
   * - edge clock, bank 6 against bank 7
     - 0
     - 150 ps either side
   * - edge clock against the lane's path at tap 0, inside the FPGA
     - 0 (assumed)
     - 0 (assumed)
   * - ``a0``
     - 260 ps either side
     - 410 ps either side

No document that we read gives the insertion of the receive edge clock
(clock pin, ECLKBRIDGECS, ECLKSYNCB) against a data pin's path to its
IDDRX2F. We assume the two are equal, as in our primitive models, and the
figures below give how far that assumption may be off.

A sweep of ``a0`` in steps of 1 ps, at whole taps with the training's rules
and the assumed 25 ps step (``python3 tb/link/skew_limit.py --check``,
LVDS link, Verification), gives three ranges for eyes of every width from
200 to 1,507 ps. The spare is against the table's ``a0`` of 410 ps either
side.

.. list-table::
   :header-rows: 1

   * - figure
     - range of ``a0``
     - spare, early and late
   * - taken by the bit's own edge or the next, every eye
     - -891 to +758 ps
     - 481 and 348 ps
   * - never taken by another edge, every eye (outside the first range a
       narrow eye can leave the lane with no eye, and the link stays down)
     - -2,221 to +767 ps
     - 1,811 and 357 ps
   * - taken with at least 12 taps to each end of the run, the budget's
       659 ps eye
     - -696 to +563 ps
     - 286 and 153 ps

Within the second range a stop of the partner's clock changes no bit, so
the insertion assumption may be off by 1,811 ps early or 357 ps late before
a stop can change a word. Within the first range the link also comes up
with the narrowest eye that the training accepts. Outside the third range
a lane can be taken from a run that tap 0 cuts short: from -697 ps to about
-1,100 ps the margin falls to between about 3 and 10 taps, because the cut run
of the bit's own edge wins against the whole run of the next edge or ties
with it. The ranges hold for the assumed 25 ps step, and another step moves
them.

An eye counts only if it covers 8 taps at the lane's phase. An eye of 176
to 224 ps can cover 7 taps at one phase and 8 at another, and a change of
the partner's word during the data sweep can take a tap off an eye, so a
lane near the narrowest eye may find none. The training then never takes
the eye of the second edge instead, because that eye is centred above tap
69 for every ``a0`` up to +767 ps.

The training centres each lane on its own, and two lanes can be taken one
edge apart, so a data lane can be a bit early or late against the frame
lane. The lane check takes back one bit either way (LVDS link, Lane
check), and two lanes inside the second range are never two bits apart.
Lanes are therefore bound each against its clock by the ranges above, not
against each other.

Transmit and the partner's receiver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All ten ODDRX2F cells share one edge clock and one ``tx_sclk``. The forwarded
clock, the frame lane and data lanes 0 to 2 are in bank 2, and data lanes 3
to 7 in bank 3 behind the bridge.

.. list-table::
   :header-rows: 1

   * - term
     - frame, data lanes 0 to 2
     - data lanes 3 to 7
   * - ODDRX2F transitions against the clock at our pins
     - 160 ps either side
     - 160 ps either side
   * - edge clock, bank 3 against bank 2 (assumed)
     - 0
     - 150 ps
   * - board (assumed)
     - 100 ps
     - 100 ps
   * - transitions at the partner's pins, around each clock edge
     - 260 ps either side
     - 410 ps either side
   * - stable part of each bit
     - 1,147 ps
     - 847 ps

The partner's receiver must therefore:

- sample each bit between 410 and 1,257 ps after the clock edge that starts
  it, at its pins, with its own setup, hold and clock uncertainty inside
  those 847 ps (the partner model samples at 833 ps),
- align words on the frame lane with data lanes up to 260 + 410 = 670 ps
  from it,
- take nothing from a frame lane held high, which our framer sends while the
  tx domain is in reset (Resets, above).

The partner's transmitter must give our receiver an eye of at least
200 + 688 = 888 ps per lane at our pins for the training to accept it, and
the budget above assumes 1,347 ps. At our pins every lane must arrive
within the first range of Capture within a bit of its clock edge, less our
own part of ``a0`` (the bridge for lanes 3 to 7 and the insertion
assumption). While we train it must send TRAIN or CHECK and nothing
else (link-layer section, Link-up), because a data lane is judged by its
nibbles repeating every two cycles and then checked against the pattern that
both words carry. A sweep takes about 25 us, and the data sweep up to 9 us
more for its second watches.

What the tools do not time
~~~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr-ecp5 0.11.1 leaves these out:

- the 300 MHz edge clocks (``rx_clk``, ``tx_eclk_raw`` and both
  ``eclk`` nets), which carry FREQUENCY constraints but get no Fmax line,
- the ECLK side of IDDRX2F and ODDRX2F, that is the capture of the pin, the
  launch to the pin and the transfer between ECLK and SCLK inside the cell,
- ECLKSYNCB STOP and CLKDIVF RST, whose paths from ref_clk the report ends
  at an unclocked endpoint (``<async>``) that the image summary skips,
- every pin path, DELAYF included, since the LPF takes no input or output
  delay.

The gearing cells' SCLK side is timed like any other path. Two small
designs placed and routed outside the project on the link's pins, one with two
IDDRX2F lanes and one with two ODDRX2F lanes, showed the paths from IDDRX2F
outputs and to ODDRX2F inputs in the 150 MHz clock's report, and the cells'
RST from ref_clk as a crossing into that clock.

In place of an analysis the design relies on:

- the fixed structure of the gearing cells, started in the order of Gearing
  start-up above,
- the training, which measures each lane at its own IDDRX2F, so the
  partner's static skew needs no figure for the sampling point, and the
  insertion of the edge clock against our input paths needs one only to
  keep the capture within a bit (Capture within a bit),
- the frame check of every word, which retrains on an error of the frame
  lane,
- the lane check after every training, which finds the bit of each data lane
  from the training pattern,
- the technical note's figures in the tables above, for our outputs and our
  capture,
- the link and top-level testbenches, whose primitive models have no delay
  inside the FPGA except the DELAYF step, so they check the logic of
  training and alignment and not its timing.

Sources
~~~~~~~

- *ECP5 and ECP5-5G High-Speed I/O Interface*, Lattice technical note. Only
  search excerpts were read. Of the 2015 edition these were the
  introduction with External Interface Description, the receive centered
  and Receive Aligned Interface examples, DDR Clock to Out Constraints for
  Transmit Interfaces with Transmit Centered Interfaces, and the transmit
  aligned example with tDIA and tDIB. Of the 2020 edition they were the
  contents, Receive Aligned Interface and Transmit Centered Interfaces. Its
  description of DELAYF and its section High-Speed I/O
  Interface Building Blocks were not read.
- *ECP5 and ECP5-5G Family Data Sheet*, section External Switching
  Characteristics, which the note names as the source of tDVA, tDVE, tDIA
  and tDIB. It was not read, and neither were its DELAYF step and LVDS25
  output figures. The 25 ps step appears only in comments of open-source
  ECP5 designs (LiteEth's RGMII PHY) and in our models, so it is assumed.
- The AXI_AD9361 IP core reference, section Device Interface Description,
  was read whole. It gives the 11110000 frame pattern over eight DDR edges
  and no timing.

Open
~~~~

- The lane check needs TRAIN or CHECK from the partner while we train. A
  partner that sends LINKUP in place of CHECK keeps our receiver from
  aligning, so the link stays down.
- The insertion of the receive edge clock against a lane's path at tap 0
  is assumed to be zero. The capture stays within a bit while it is off by
  no more than 1,811 ps early or 357 ps late, which a timing figure of the
  device or a measurement on a board must confirm. The 12-tap margin needs
  it within 286 ps early and 153 ps late.
- Every device figure is assumed or taken from the note's 400 MHz examples,
  not from the data sheet. The bridge skew between banks has no source at
  all.
- The DELAYF step over voltage and temperature is unknown. The training
  needs at least 18.3 ps.
- Drift after training and board jitter are not budgeted, and nothing has
  been measured on a board.
