Register file
=============

The register file (``toe_regs``) answers every register bus access above
0x01F in eng_clk. It holds the engine's configuration, the counts, the counter
access and the release latency monitor, and passes the trace addresses to
trace capture. The register map and the status codes are in the interface
document. This section gives the timing, the choices the map leaves open, and
the outcome where an access meets traffic.

Bus timing
----------

An access to one of the file's own registers is carried out at the eng_clk
edge that ends the ``bus_valid`` cycle, and ``bus_done`` follows one cycle
later with the read data and status. A trace access raises ``trc_bus_valid``
in the cycle after ``bus_valid``, with ``trc_bus_write``, ``trc_bus_addr`` and
``trc_bus_wdata`` taken straight from the bus, which the bridge holds until
``bus_done``. ``bus_done`` then follows one cycle after ``trc_bus_done``, with
status 0.

The file has no start-up state. Every register with an eng reset value is an
asynchronously reset flop, so an access in the first eng_clk cycle after the
eng reset ends is carried out like any other.

.. list-table:: Addresses and status
   :header-rows: 1

   * - access
     - status
     - effect
   * - a register of the map, read
     - 0
     - the register's value at the edge of the access
   * - a register of the map, written
     - 0
     - as the map states; a write to a read-only register is ignored
   * - 0x08C written with 1 or 2 while an access is busy
     - 2
     - nothing changes
   * - a trace register (0x200 to 0x228, 0x230 to 0x254)
     - 0
     - carried out by trace capture
   * - any other address, a misaligned address, or an address above 0x3FF
     - 3
     - nothing is written and a read returns zero; trace capture never sees
       the access
   * - any access while the eng domain is in reset
     - 1
     - answered by the bridge; the register file does not see it

Reads of the write-only registers (0x07C) return zero. A write of any value
other than 1 or 2 to 0x08C starts nothing and ends with status 0.

Kept registers
--------------

The limits (0x028) and the sequence start (0x02C) are reset by the ref reset
and by a loss of PLL lock, and not by the eng reset. ``ref_rst_n`` and
``lock_ok`` enter eng_clk through two synchronizer flops (``kept_rst_n``),
and the kept registers are cleared synchronously from the second, because
every slice samples the limits on every eng_clk edge while the engine runs.
The defaults therefore apply from an eng_clk edge, the third or fourth after
``ref_rst_n`` falls, as a bus write's value would. The bridge's eng side
starts no access while ``kept_rst_n`` is low, so an access that meets a ref
reset waits until it ends and is then carried out, and an access already
started runs to its end. A write to a kept register that loses to the clear
ends with status 1.

A kept register loads only while ``eng_rst_n`` is high. The eng reset is
asserted on an eng_clk edge, so the load is blocked from the edge after the
assertion, before anything that the reset clears asynchronously can reach the
register. The bridge's eng side records a write to a kept register on the
same edge and with the same terms (``bus_valid``, ``eng_rst_n`` and
``kept_rst_n``), and answers it from that record, status 0 even if the reset
then cuts the register file's reply. A write to 0x028 or 0x02C therefore ends with status 0 exactly when it
changed the register, and with status 1 when the register kept its old
value.

At power-up the PLL is not locked, so the synchronizer starts from its
configuration value (0), and the kept registers take their reset values on
the first eng_clk edges, well before the eng reset ends. In the four-state
run this is what keeps ``cfg_seq_start`` and the limits known.

The engine loads its first sequence number on the eng_clk edges after its
reset, so ``cfg_seq_start`` is a copy of 0x02C that follows it while the eng
reset is asserted and is frozen at the first edge after the release. A write to
0x02C in or after that cycle is applied at the next eng reset. The latency
monitor starts its own numbering from the same frozen copy.

Counts
------

Every count is a 32-bit eng_clk register that wraps. It is cleared by the eng
reset and by any write to 0x07C. The latency monitor's counts are cleared by
0x0A0 bit 31 and by the eng reset, and not by 0x07C.

.. list-table::
   :header-rows: 1

   * - address
     - count
     - event, seen in eng_clk
     - source domain
   * - 0x040, 0x044, 0x048
     - INC, POST, READ
     - a lane of the engine's ingress taken (``in_valid[l]`` and
       ``in_ready``) with that opcode, up to two per cycle; CTR_READ and
       CTR_WRITE have their own opcodes and are not counted
     - eng_clk
   * - 0x04C
     - releases
     - a RELEASE message taken by the transmit link (``tx_msg_valid`` and
       ``tx_msg_ready``)
     - eng_clk
   * - 0x050, 0x054, 0x058, 0x074
     - rejects
     - a COMPLETION message with status 2, 3, 4 or 5 taken by the transmit
       link
     - eng_clk
   * - 0x05C, 0x060, 0x064
     - link losses, retrains, framing errors
     - a step of the link's 32-bit count, added as the difference from the
       previous cycle
     - eng_clk (registers of the link's control block)
   * - 0x068 to 0x070
     - lane taps (not a count)
     - the link's receive status snapshot
     - eng_clk (destination register of the link's receive status crossing)
   * - 0x078, 0x0B0
     - lane slips, lane check failures
     - a step of the link's 32-bit count, added as the difference from the
       previous cycle
     - eng_clk (registers of the link's control block)
   * - 0x0B4
     - lane check state (not a count)
     - the link's ``lane_state``, from its receive status snapshot, 0 while
       link control does not use the snapshot
     - eng_clk (destination register of the link's receive status crossing)
   * - 0x090
     - CANCEL
     - a lane of the engine's ingress taken with opcode 0xC, up to two per
       cycle
     - eng_clk
   * - 0x094
     - commands removed
     - a CANCELLED message taken by the transmit link adds its removed field
       (header [27:16], 0 to 3,072)
     - eng_clk
   * - 0x098
     - hold steps
     - ``stat_hold_step[s]`` of every slice, up to four per cycle
     - eng_clk (registered once in the file)

The engine pulses ``stat_hold_step[s]`` for one cycle as each hold step of
slice ``s`` enters S2. The slices sit at the far ends of the block RAM rows,
so the file registers the four pulses before it adds them, and a hold step
reaches 0x098 one cycle later than the other counts reach theirs.

The link's own counts are 32 bits wide, wrap like ours and restart with the
eng reset. We add their steps rather than copy their values, so that a count
clear leaves the link's counts alone. A step is the 32-bit difference from
the previous cycle, which stays exact across the wrap of either count.

The sticky flags follow the same events: bit 0 and bit 1 are set by a step of
the loss or framing count or a rising edge of the link's flag, bit 2 by
``trace_lost``, bit 3 by a latency sample out of range. Bit 4 reads the reset
sequencer's ``handshake_timeout`` through a two-flop synchronizer. That flag is
cleared only by configuration, so writing 1 to bit 4 has no lasting effect.
Writing 1 to bit 0 or 1 also pulses ``status_clear`` to the link one cycle
later, which clears both of the link's flags.

Counter access
--------------

A start (0x08C written with 1 or 2 while not busy) copies the counter ID and,
for CTR_WRITE, the 64-bit value into an offer register and sets ``busy``. The
ingress merge then puts the message on lane 0 of the engine's ingress, alone,
ahead of the link's next message:

- If the engine side shows a link message that has not been taken, it stays
  until it is taken, because a valid may not change before its transfer.
- From the next cycle the offer is shown and the link's ``in_ready`` is held
  low, so the link keeps its whole pair and no pair is split or reordered.
- The offer is held until the engine takes it.

The engine's reply comes back through the egress merge, which takes a reply
record with the source bit set at once (the file has at most one access
outstanding) and never sends it to the link. One cycle later the file loads
the returned value into 0x084 and 0x088, clears ``busy`` and sets ``done``.

Release latency monitor
-----------------------

The monitor numbers every message taken on the engine's ingress (INC, POST,
READ, CANCEL, CTR_READ, CTR_WRITE) from the frozen sequence start, as the router does,
and writes the eng_clk cycle count of its cycle into a 1,024-entry table
indexed by the number's low ten bits. Two messages taken in one cycle have
consecutive numbers, so the table is split into an even and an odd bank of 512
entries (one block RAM each) with one write port each.

The monitor needs the trigger of every RELEASE where the transmit link takes
it. The RELEASE message itself carries the descriptor, not the trigger, so the
egress merge keeps the release record's trigger in a register beside its
output message (``tx_msg_trigger``). A message taken by the transmit link is a
RELEASE when its opcode field is 0x8, which the egress merge writes into every
release and into nothing else.

Measurement points:

.. list-table::
   :header-rows: 1

   * - point
     - event
   * - start
     - the cycle in which the triggering INC or POST is taken on the engine's
       ingress (``in_valid[l]`` and ``in_ready``)
   * - end
     - the cycle in which its RELEASE is taken by the transmit link
       (``tx_msg_valid`` and ``tx_msg_ready``)
   * - figure
     - end minus start, in engine cycles (20 ns)

A release is measured when its trigger is at most 1,023 messages older than
the newest message taken, counting the messages taken in the cycle of the
release. Its table entry has then not been overwritten, and is not written in
that cycle, so the read never meets a write to its row. Any other release
steps the out-of-range count and sets sticky bit 3.

The histogram bin is the figure shifted right by the bin shift (0x0A0 [2:0]),
and every figure of 31 bin widths or more falls in bin 31. The maximum,
the counts and the bin are updated at the end of the third cycle after the end
point.
The bins are LUT RAM with one adder, and a clear marks every bin empty in one
cycle.

We size the window from the engine's intake. The engine takes at most two
messages per cycle, so every release with a figure below 512 cycles
(10.24 us) is in range, five times the 2 us bound. At the full-load average of
1.04 messages per cycle the limit is about 980 cycles. The default shift of 2
gives 4-cycle bins, so bin 25 holds the 2 us bound and the histogram ends at
124 cycles (2.48 us).

Fixed offsets
~~~~~~~~~~~~~

The latency at the pins is the monitor's figure plus two fixed paths that the
monitor does not see. The figures are those measured at the pins in the
release latency budget (Fixed path), and ``top_latency`` checks the monitor
against them per release.

.. list-table::
   :header-rows: 1

   * - offset
     - from
     - to
     - value
   * - receive path
     - last bit of the INC at the receive pins
     - the INC taken on the engine's ingress
     - 98 to 172 ns
   * - transmit path
     - the RELEASE taken by the transmit link
     - first bit of the RELEASE at the transmit pins
     - 40 to 60 ns

Where accesses meet traffic
---------------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - a count read in the cycle of an event
     - returns the value before the event
   * - a count clear (0x07C) in the cycle of an event
     - the event is counted after the clear
   * - a count clear in the cycle after a hold step pulse
     - the hold step is counted after the clear, because its pulse is
       registered first
   * - a latency clear in the cycle a sample reaches the counts
     - the sample is counted after the clear, so releases taken up to three
       cycles before the clear can appear after it
   * - a bin shift write while samples are in the monitor
     - releases taken from the cycle before the write on are binned with the
       new shift
   * - a counter access and INCs of the same counter
     - ordered by sequence number: INCs taken before the access act on the
       value before it, and those taken after act on the value it leaves
   * - a counter access and a link message already shown to the engine
     - the link message goes first, then the access, then the rest of the
       link's messages
   * - a write to 0x080, 0x084 or 0x088 while an access is busy
     - the register changes, but the message keeps the values copied at the
       start; the reply then overwrites 0x084 and 0x088
   * - a host write to 0x084 or 0x088 in the cycle the reply is loaded
     - the reply's value is kept
   * - a start while busy
     - status 2, and nothing changes
   * - a sticky flag written with 1 in the cycle of its event
     - the flag stays set
   * - a limits write while the engine is busy
     - applies as a change of the limits at the engine's ports (Interfaces,
       Engine ports)
   * - a sequence start write
     - applies at the end of the next eng reset
   * - an eng reset with a counter access in flight
     - the access is dropped without a reply; ``busy`` and ``done`` read 0
       after the reset

Verification and figures
------------------------

``make regs-test`` runs the unit testbench (``tb/regs/tb_regs.sv``) with stub
link, engine, egress and trace unit. The stub engine takes messages with
random stalls, answers counter accesses after 3 to 12 cycles and checks that
no valid changes before its transfer. The link source mixes CANCELs among
its INCs, POSTs and READs, and the stub egress sends CANCELLED messages with
removed fields of 0, 1, 3,072 and random values. A model in the testbench
numbers the messages taken and computes every release's figure, bin, maximum
and range. The checks fall into fourteen groups:

.. list-table::
   :header-rows: 1

   * - group
     - what is checked
   * - ``reset_values``
     - every register of the map after reset
   * - ``access``
     - field masks, read-only registers, write-only reads, trace forwarding
   * - ``kept``
     - limits and sequence start across an eng reset, and their loss at a ref
       reset
   * - ``first_cycle``
     - a write in the first cycle after the eng reset
   * - ``no_register``
     - status 3 on 18 unmapped, misaligned and out-of-range addresses, none
       reaching trace capture
   * - ``busy``
     - status 2 on a start while busy, with no second message offered
   * - ``counter_access``
     - the CTR_READ and CTR_WRITE messages, their place among link messages,
       the returned value, on 29 accesses under traffic
   * - ``ingress_order``
     - link messages in order, on their own lanes, and stable until taken
   * - ``counts``
     - every count, with a count clear, link counts that jump past 65,535
       and across 2^32, and a retrain count register that wraps
   * - ``sticky``
     - set, write-1-to-clear and ``status_clear``
   * - ``latency``
     - maximum, samples, out-of-range count and all 32 bins against the
       model, at shifts 2 and 0 and after a clear, with CANCELs numbered
   * - ``cancels``
     - the CANCEL count, with CANCELs on both lanes of a pair
   * - ``removed``
     - the sum of removed fields, past 65,535
   * - ``hold_steps``
     - the hold step count, with up to four slices stepping in one cycle

Each group was also run once with a planted bad input (``+plant=group``, for
example a ref reset during the eng reset for ``kept``, or a release trigger off
by one in the model for ``latency``), and the script requires that group to
fail. The three cancel groups plant the mistakes an implementation could
make: CANCELs counted on lane 0 only, CANCELLED messages counted instead of
their removed fields, and a cycle with hold steps counted once. The three
cancel counts are also read after the clear and after the eng reset of the
latency group. A register file that does not number CANCELs fails the
``latency`` group. With the cancel counts ``make regs-test`` reports 28
passed, 0 failed (fourteen groups in the clean run and fourteen plants
caught), and ``make regs-lint`` passes all three tools.

``make regs-engine-test`` runs the register file with the real engine (with
its behavioural macros) and the egress merge, the store replaced by a free
list that always has handles. A CTR_WRITE sets counter 5 to 100, three INCs and
a POST at 104 follow on the link, a CTR_READ must return 103, a fourth INC
releases the POST, and a last CTR_READ must return 104. The counts and the one
latency sample are read back too. Three POSTs on counter 6 are then
cancelled, and a POST after the CANCEL is released by the next INC, so the
CANCEL count must read 1, the removed count 3 and the hold step count 0. A
second CANCEL of counter 6 follows a further POST while the first one's
dead entries are still stored, so it waits for hold steps. The removed count
must then reach 4 and the hold step count be above zero, and a count clear
must return all three to zero. The planted run sends a fourth INC before
the first CTR_READ and must fail. On the engine RTL of fa2dcb9 with the
cancel counts it reported 131 passed, 0 failed, a figure of 11 engine cycles
for the release and 16 hold steps ahead of the second CANCEL, and the
planted run failed 3 checks. The testbench checks only that the hold steps
are above zero, because their number depends on where the scrubber stands,
which the reference model predicts and this testbench does not run.

``make regs-ooc`` places and routes ``toe_regs`` alone, with eng_clk at
67 MHz. On seed 1 it reached 82.1 MHz with 2,983 logic cells, 1,022
flip-flops, 2 block RAMs and 32 LUT RAM write slices at commit 227396c
(runs/out-of-context.rst). The cancel counts were measured the same way
against the file of fa2dcb9:

.. list-table::
   :header-rows: 1

   * - figure
     - fa2dcb9
     - with the cancel counts
   * - eng_clk
     - 90.4 MHz
     - 91.1 MHz
   * - logic cells
     - 3,165
     - 3,571
   * - flip-flops
     - 1,102
     - 1,202
   * - block RAMs, LUT RAM write slices
     - 2, 32
     - 2, 32

The three 32-bit counts and their adders take the added cells. The target of
67 MHz is met with a margin of 36%.
