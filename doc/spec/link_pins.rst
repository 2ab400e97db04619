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
     - 8 taps (``MIN_EYE``), 200 ps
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

Lane skew
~~~~~~~~~

Word alignment takes the word from the frame lane alone. Four bit offsets and
two word phases cover all eight bit times of a word, and the DELAYF covers any
fraction of a bit, so the frame lane may arrive with any delay against the
clock. Each data lane is placed in one of its own eyes by its DELAYF and then
checked against the training pattern, which shows which bit that eye holds. A
lane found one bit early or late is taken one bit later or earlier from the
word aligner's shift register (LVDS link, Lane check). The skew between a data
lane and the frame lane is therefore not bound by half a bit, but by the reach
of that slip.

The eye is chosen so that the sampling point keeps the receive eye's margin.
A run of good taps that starts at tap 0 or is still good at tap 127 is cut by
the range, and its centre is not its eye's centre. A data lane takes the
centre of the whole run nearest the frame lane's tap, and a cut run only if
it has no whole run. At any skew every lane is then centred in a whole eye,
with the 12 taps each side that the budget's 659 ps eye leaves.

The eye taken may hold a neighbouring bit. The check takes back one bit
either way, so the limit is the skew at which the whole eye nearest the frame
tap can lie two bits from the lane's own eye. That skew is two bits (133.3
taps) less the largest distance between the frame tap and the eye taken:

- With an eye of almost a bit (1,507 ps, 60.3 taps) only one whole eye fits
  in the range, centred between taps 30 and 97. The frame tap lies between
  30 and 97 as well, so the two can be 67.2 taps apart at whole taps, and the
  limit is 133.3 - 67.2 = 66.1 taps (1,653 ps).
- With the budget's 659 ps eye (26.4 taps) whole eyes are centred between
  taps 13 and 114, the nearest one lies at most 50.2 taps from any frame tap,
  and the limit is 133.3 - 50.2 = 83.1 taps (2,078 ps).

A sweep of every phase of the frame eye in steps of 0.05 taps, with the
training's rules at whole taps, gives both figures, and a limit that falls as
the eye widens (1,903 ps at a 1,000 ps eye, 1,730 ps at 1,347 ps). A smaller
DELAYF step does not lower it. At steps of 18.3, 19, 21, 23 and 25 ps, and
eyes from 200 to 1,507 ps in steps of 50 ps wherever the range holds a whole
eye beside a bit, the sweep gives 1,653 ps or more.

We therefore take 66 taps, 1,650 ps at the IDDRX2F, as the lane skew limit
for every eye up to 1,507 ps. Its margins are the 12 taps of the
receive eye on each side of every data lane, which no skew below the limit
takes away, and the spare against the budget in the table below. Beyond the
limit a lane can be taken two bits off. The check then finds no match on it,
as on a lane with no eye, and the link stays down (LVDS link, Lane check). A
slip of seven bits or more can pass the check as one bit and a whole word,
but it needs about 10 ns of skew (7 x 1,667 - 67.2 x 25 ps).

.. list-table:: Frame lane against a data lane, at the IDDRX2F
   :header-rows: 1

   * - term
     - data lanes 0 to 2 (bank 7, with the frame lane and the clock)
     - data lanes 3 to 7 (bank 6)
   * - partner's launch, each within 160 ps of its clock
     - 320 ps
     - 320 ps
   * - board, each within 100 ps
     - 200 ps
     - 200 ps
   * - edge clock, bank 6 against bank 7
     - 0
     - 150 ps
   * - total
     - 520 ps
     - 670 ps
   * - against the lane skew limit (1,650 ps, eyes up to 1,507 ps)
     - 1,130 ps to spare
     - 980 ps to spare
   * - against half a bit (833 ps)
     - 313 ps to spare
     - 163 ps to spare

Without the check, a data lane would have to take its own bit from the eye
nearest the frame tap. An eye cut by an end of the range has its centre
pulled toward the frame tap, so the neighbouring bit's eye could win from
702 ps of skew with the budget's eye and from 538 ps with an eye of almost a
bit (``python3 tb/link/skew_limit.py``), which leaves lanes 3 to 7 132 ps
short. In a one-off run of the testbench below with the frame tap at 33, a
data lane 725 ps earlier than the frame lane took tap 4, the link came up,
and words were corrupted. A lane taken in a cut eye would also keep less
than the 12 taps of margin, 8 taps (200 ps) at 670 ps of skew.

The link and top-level testbenches keep their data lanes within 400 ps of
the frame lane. ``make link-lane-skew`` (LVDS link, Verification) places
lanes 450 to 900 ps toward and away from the nearer end of the range, and one
lane 1,550 ps from the frame lane, with an eye of 659 ps.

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
the budget above assumes 1,347 ps. At our pins its data lanes must stay
within the lane skew limit above, 1,650 ps, less our own part of the skew.
That is 1,650 ps for lanes 0 to 2 and 1,500 ps for lanes 3 to 7, whose
bridge skew is ours. While we train it must send TRAIN or CHECK and nothing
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
- the training, which measures each lane at its own IDDRX2F, so the clock's
  insertion delay, our input paths and the partner's static skew need no
  figure,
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
- The lane skew limit above 1,550 ps rests on the sweep alone, because no
  testbench lane is skewed further.
- Every device figure is assumed or taken from the note's 400 MHz examples,
  not from the data sheet. The bridge skew between banks has no source at
  all.
- The DELAYF step over voltage and temperature is unknown. The training
  needs at least 18.3 ps.
- Drift after training and board jitter are not budgeted, and nothing has
  been measured on a board.
