Out-of-context timing
=====================

Each unit was synthesized with ``synth_ecp5 -nowidelut`` and placed and
routed alone with ``nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --placer static``, a third faster than its clock. The
resource counts are estimates in the requirements and are reported, not
targeted. Figures are seed 1 unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - unit (target)
     - Fmax
     - LUTs (estimate)
     - block RAMs (estimate)
     - make target, tree
   * - slice (67 MHz)
     - 76.1 MHz
     - 10,176 (8,000)
     - 30 (28, 30 after R10)
     - ``slice-ooc``, engine RTL of 6ada8a1
   * - router and arbiter (67 MHz)
     - 92.5 MHz
     - 4,800 (2,500)
     - 0 (4)
     - ``engine-ooc-router``, engine RTL of 6ada8a1
   * - router and arbiter with the reclaim return (67 MHz)
     - 88.51 MHz
     - 4,885 (2,500)
     - 0 (4)
     - ``engine-ooc-router``, commit ba9aa42, seed 1
   * - descriptor store, eng side (67 MHz) and mem side (133 MHz)
     - 71.2 and 150.8 MHz
     - 6,168 (2,500)
     - 6 (6)
     - ``dstore-ooc``, store RTL of cc42d5b
   * - link above the gearing, rx and tx (200 MHz), eng (67 MHz)
     - 213.2, 208.7 and 77.1 MHz, worst of 4 seeds
     - 4,398 placed (4,000 for both directions)
     - 6 (4)
     - ``link-ooc``, commit 3fc5fc7
   * - USB bridge logic, usb side (80 MHz), eng side (67 MHz)
     - 157.3 and 478.2 MHz
     - 652 (1,500 with the register file)
     - 0 (2 with the register file)
     - ``usb-ooc``, bridge logic of b5032c4
   * - register file with the latency monitor (67 MHz)
     - 82.1 MHz
     - 2,983 (see the bridge)
     - 2
     - ``regs-ooc``, commit 227396c
   * - trace capture (67 MHz)
     - 70.4 MHz
     - 6,991 (2,000)
     - 16 (16)
     - ``trace-ooc``, trace RTL of 3d669e5

``make link-ooc`` at commit f1f47c4, with the accept handshake, misses
200 MHz on one seed of four (rx_sclk 199.2 MHz on seed 4), and the run of the
row above could not be repeated with the present tools (runs/link-history.rst,
Out of context).

The slice's critical path now runs from the overflow-entry block RAM output
into ``pending_tail`` in the walker (commit 6ada8a1; 3,728 flip-flops, 184
distributed RAM cells). The trace taps first cost it 1.7 MHz
(67.99 MHz), and a version that took the refill-walk count from registers
failed at 66.55 MHz through ``s6_fill``, the row that S6 writes, the
forwarding multiplexer and the S5 way compare. S5 now compares against each
source of S6's row and picks the source after the compare, and the trace
records are enabled only on events.

.. list-table::
   :header-rows: 1

   * - slice revision
     - Fmax seed 1
     - LUTs
   * - three-bit chain filter (commit 54a1be6)
     - 69.7 MHz
     - 9,357
   * - trace taps added
     - 68.0 MHz
     - 9,700
   * - refill-walk count from registers
     - 66.6 MHz, failed
     - 
   * - S5 compare per source of the S6 row
     - 74.3 MHz (66.1 on seed 2)
     - 9,648
   * - trace records enabled on events only
     - 75.8 MHz (77.2, 80.7, 73.5 seeds 2 to 4)
     - 9,569
   * - with the release horizon (3d669e5)
     - 72.6 MHz
     - 9,885
   * - FIFO head records in flops, chain limit 17 (6ada8a1)
     - 76.1 MHz
     - 10,176

The router and arbiter grew by about 1,100 LUTs for the router's two-pair
input queue, which removed the ingress stall after a POST pair. The trace
unit's excess is its sixteen-entry queues in LUT RAM (1,504 cells) and the
entry and readout selects. A first version of its trigger index reached
61.8 MHz and was replaced by one that counts the entries ahead of the trigger
a cycle later (70.4 MHz). The store's mem side fell from 152.6 MHz to 150.8
MHz with the two descriptor copies, and a version that decoded the bank and
hold flags in the start logic reached only 134.7 MHz until they were
registered. The link's transmit side fell to 189.8 MHz on seed 2 in an
intermediate version of the shorter transmit path, and registering the
CREDIT compare and driving the framer's start from a flip-flop closed it.
When the link's accept level was first registered in eng_clk (commit
b0e2e74), the unit missed 200 MHz on two seeds with no change to either
path: seed 1's tx_sclk reached 196.4 MHz through the framer's credit timer
(the all-ones decode of its six-bit count, then the credit and start
decisions, 5.09 ns) and seed 2's rx_sclk 200.0 MHz through the training's
tap compare (a seven-bit magnitude compare and four LUT levels, 5.00 ns).
The timer's decode became a flop of its own and the compare is registered
in two halves, each with the same cycle behaviour, and every seed met
(commit 3fc5fc7).

Transmit framer at release 1.1
------------------------------

``make -j4 link-ooc`` at 9bfcdc8 repeated the release 1.1 figures exactly and
missed ``tx_sclk`` on seeds 3 and 4. The cell names in the nextpnr report
come from the framer's ``credit_wanted`` net, but matched against a
synthesis that keeps the flop names they are two other paths:

- Seeds 1 to 3 end at ``differs``, the 32-bit compare of ``ack`` and
  ``limit`` with the values of the last CREDIT. ABC built it as a chain of
  five LUTs and a PFUMX, 5.16 ns on seed 3 (3.67 ns of it routing).
- Seed 4 runs from ``remaining`` through the decode of ``remaining`` and
  ``start`` into the clock enable of ``rest`` and ``remaining``, three LUTs
  and 194 loads, 5.54 ns with 4.60 ns of routing.

Seed 3's report, with the cell names shortened:

::

  clk-to-q  0.40  0.40 Source control_crossing.dst_data_TRELLIS_FF_Q_22.Q
   routing  0.92  1.31 Net control[9] (53,31) -> (52,30)
     logic  0.19  4.81 Source tx_word.credit_wanted_..._PFUMX_Z_BLUT_LUT4_Z.OFX
     setup  0.00  5.16 Source tx_word.credit_wanted_..._LUT4_D_Z_TRELLIS_FF_Q.M
  ERROR: Max frequency for clock 'tx_sclk': 193.84 MHz (FAIL at 200.00 MHz)

The compare is now registered per byte of ``ack`` and ``limit`` and ORed
into ``credit_changed`` as before. ``rest`` and ``remaining`` take their
enable from a flop set in the first cycle of a word (``advance``), and their
select from another (``continuing``). ``credit_due`` also holds
``remaining == 0``, so the CREDIT decision in the second cycle is one LUT.
The framer's outputs are the same cycle for cycle. A throwaway testbench ran
the old and new framer side by side on random inputs with asynchronous
resets for 4,000,000 cycles on each of three seeds with no difference. A
copy that left the training check out of the CREDIT decision differed after
416,325 cycles, so the testbench does see such a fault.
The worst ``tx_sclk`` path is now the word select from ``mode``, four LUTs.

.. list-table::
   :header-rows: 1

   * - clock (target)
     - 9bfcdc8, seeds 1 to 4
     - with the registered framer decisions, seeds 1 to 4
   * - ``rx_sclk`` (200 MHz)
     - 224.77, 228.52, 222.37, 220.36 MHz
     - 214.41, 222.72, 213.17, 234.36 MHz
   * - ``tx_sclk`` (200 MHz)
     - 214.50, 213.86, **193.84**, **180.60** MHz
     - 231.16, 251.57, 246.73, 260.48 MHz
   * - ``eng_clk`` (67 MHz)
     - 84.96, 85.93, 86.30, 80.48 MHz
     - 74.01, 85.76, 84.85, 86.21 MHz
   * - ``ref_clk`` (33 MHz)
     - 304.88, 262.54, 256.74, 286.86 MHz
     - 273.82, 289.44, 285.96, 295.07 MHz
   * - placed LUTs and flip-flops, seed 1
     - 4,439 and 3,680
     - 4,401 and 3,685

``make -k -j4 link-ooc`` in a clean clone of a0be29a, which holds the
change as 9a96c7d, gave the same figures on all four seeds and ended with
``link-ooc: every clock met its target on every seed``. The full image was
not rerun with this change.

Lane check
----------

The first build of the lane check missed ``rx_sclk`` by a wide margin on
every seed of ``make -k -j2 link-ooc`` (154.5 and 151.9 MHz on seeds 1 and 2,
which were the only two run). The attempt's decision ran from the registered
window compares through the flags, the AND over the eight data lanes and the
alignment state machine, which also loaded the flags, counts and shifts of
every lane when the word alignment was found, nine LUTs in all:

::

  clk-to-q  0.40  0.40 Source rx_word.word_match[0]_TRELLIS_FF_Q_4.Q
     logic  0.19  6.20 Source rx_word.retrain_..._PFUMX_Z_BLUT_LUT4_Z.OFX
     setup  0.00  6.47 Source rx_word.retrain_TRELLIS_FF_Q.M
  ERROR: Max frequency for clock 'rx_sclk': 154.54 MHz (FAIL at 200.00 MHz)

We moved the work off that path in steps, each with the same cycle behaviour:

- The three windows of each lane are selected by the offset and compared as
  they are registered from the shift register's next value, and the flags
  are ANDed with them a cycle ahead of the decision, which then reads two
  flops (one per group of four lanes) and a flop that marks the attempt's
  last word.
- The flags, the word count and the attempt count are loaded while the check
  is not running, and the lane shifts follow the hunt offset while the
  receiver hunts, so finding the alignment sets only three registers.
- The training's second-watch decision is registered over two cycles and
  acted on in MAGNITUDE. The pause before a second watch has a counter of its
  own, so the state counter stays five bits wide.
- The run width and centre are prepared for both outcomes of the watch and
  only selected in MEASURE, EVALUATE takes a registered copy of the watch's
  result, and ``keep`` is loaded in every cycle instead of with an enable
  decoded from RANK.

.. list-table::
   :header-rows: 1

   * - clock (target)
     - first build, seeds 1 and 2
     - final, seeds 1 to 4
   * - ``rx_sclk`` (200 MHz)
     - **154.54**, **151.91** MHz
     - 205.8, 211.6, 204.7, 200.1 MHz
   * - ``tx_sclk`` (200 MHz)
     - 258.00, 236.35 MHz
     - 215.3, 250.2, 237.5, 249.2 MHz
   * - ``eng_clk`` (67 MHz)
     - 84.59, 86.03 MHz
     - 79.3, 87.5, 85.5, 82.0 MHz
   * - ``ref_clk`` (33 MHz)
     - 251.89, 277.85 MHz
     - 305.0, 297.7, 273.3, 282.9 MHz

The final run ended with ``link-ooc: every clock met its target on every
seed``. Seed 4's ``rx_sclk`` kept only 0.08 MHz, from the training's
pause counter through its compare into the next state, six LUTs and a PFUMX (5.00 ns,
3.51 ns of it routing). The intermediate versions missed on one to three seeds
(190.8 to 199.8 MHz). The placed design has 5,390 logic cells, and the
receive direction's 2,281 LUTs are now above the 2,000 estimate. The full
image was not rerun with the lane check.

We then took the end of the pause from a flop decoded a cycle early, and
the training keeps a data lane's pass from the first watch through the
second (LVDS link, Training and alignment). That run, on the working tree
of the lane check, met every clock but seed 2's ``rx_sclk`` (189.83 MHz),
whose worst path ran from the word aligner's ``offset`` through the frame
compare it selects into ``retrain``, five LUTs and a PFUMX. The aligner now
registers the frame compare at ``offset`` directly from the shift
register's next value. It lags a change of offset by one cycle, which is
never a word end while the aligner uses the compare, so its behaviour is the
same cycle for cycle. The link testbench checks this at every such word end
on both sides (check ``framing``), and fails on a copy that takes the
compare a cycle late (that copy's run printed the check's message on both
sides, never brought the link up and timed out).

.. list-table::
   :header-rows: 1

   * - clock (target)
     - pause flop only, seeds 1 to 4
     - with the frame compare, seeds 1 to 4
   * - ``rx_sclk`` (200 MHz)
     - 214.92, **189.83**, 206.53, 211.28 MHz
     - 203.1, 203.2, 224.5, 210.3 MHz
   * - ``tx_sclk`` (200 MHz)
     - 269.69, 233.05, 228.99, 241.20 MHz
     - 267.7, 249.4, 231.4, 236.7 MHz
   * - ``eng_clk`` (67 MHz)
     - 80.42, 80.80, 84.85, 86.52 MHz
     - 82.4, 81.4, 84.2, 71.7 MHz
   * - ``ref_clk`` (33 MHz)
     - 276.40, 280.90, 276.47, 268.10 MHz
     - 295.9, 288.4, 263.7, 293.9 MHz

The second run, on the RTL of commit ba7cc13, ended with ``link-ooc: every
clock met its target on every seed`` (5,384 logic cells placed), and a
second ``make link-ooc`` of the same RTL gave the same figures. Seed 4 now keeps 10 MHz on ``rx_sclk``,
but seeds 1 and 2 keep only about 3 MHz, on lane check paths: seed 1 from
``offset`` into a lane's window compare (``word_match``) and seed 2 from the
training's ``centre_distance`` into ``keep``, both 4.92 ns. Neither was
registered further, and the full image was not rerun.

Capture within a bit
--------------------

At release 1.4 ``make link-ooc`` in a clean clone of aef40e0 (RTL of
935fb40) missed ``rx_sclk`` on seed 1 at 192.09 MHz. Its worst path, 5.21 ns
with 4.09 ns of routing, ran from a ``delay_loadn`` flop through the
training's ``next_to_last_tap``, ``best_centre``, ``cut`` and ``closing``
logic. The training's RTL had not changed since the run that met 200 MHz,
only the reset paths and the gearing start-up around it.

The training now gives every lane the eye nearest tap 33 (LVDS link,
Training and alignment). The distance is taken from a constant, so the
frame-relative offset, the cut flags and the whole-run preference are gone
from ``keep``. ``make -j4 link-ooc`` on the RTL of 0794672 ended with
``link-ooc: every clock met its target on every seed``:

::

  seed           rx_sclk           tx_sclk           eng_clk           ref_clk
     1    214.5/  200 MHz    250.1/  200 MHz     91.0/   67 MHz    234.6/   33 MHz
     2    213.7/  200 MHz    217.8/  200 MHz     84.0/   67 MHz    232.0/   33 MHz
     3    204.0/  200 MHz    226.6/  200 MHz     82.3/   67 MHz    257.1/   33 MHz
     4    206.3/  200 MHz    203.7/  200 MHz     81.7/   67 MHz    261.0/   33 MHz
  placed: 5422 TRELLIS_COMB, 6 DP16KD

.. list-table::
   :header-rows: 1

   * - clock (target)
     - aef40e0, seeds 1 to 4
     - 0794672, seeds 1 to 4
   * - ``rx_sclk`` (200 MHz)
     - **192.09**, 215.42, 205.55, 216.08 MHz
     - 214.5, 213.7, 204.0, 206.3 MHz

Seed 3 keeps the least, 4.90 ns from the tap compare ``next_to_last_tap``
through ``closing`` into a flop enable. The other units' RTL did not change.

b8b7353 adds the limit on the centre (no run centred above tap 69 is
taken), registered in COMPARE beside the offset, and drops ``found`` from
``keep``. ``make -j4 link-ooc`` on that RTL again met every clock on every
seed (5,515 logic cells placed):

::

  seed           rx_sclk           tx_sclk           eng_clk           ref_clk
     1    222.0/  200 MHz    236.3/  200 MHz     89.0/   67 MHz    247.8/   33 MHz
     2    222.3/  200 MHz    211.0/  200 MHz     87.9/   67 MHz    252.1/   33 MHz
     3    219.8/  200 MHz    201.4/  200 MHz     75.7/   67 MHz    272.6/   33 MHz
     4    220.1/  200 MHz    235.3/  200 MHz     84.9/   67 MHz    241.9/   33 MHz

Seed 3's tx_sclk keeps only 1.4 MHz, from the framer's ``credit_sent``
through the transmit FIFO's clear response into its read pointer (1.29 ns
of logic, 3.67 ns of routing). The transmit RTL is that of release 1.4,
whose run gave 226.45 to 233.92 MHz, so the placement moved.
