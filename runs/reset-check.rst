Reset structure
===============

A register that keeps its value across a domain reset runs on the domain
clock while the reset clears the state around it asynchronously. If the
clear can begin at any instant, a kept register can take a bit of the old
and a bit of the new state on the edge inside it, and no timing report or
zero-delay simulation shows that. The test is therefore a check of the
synthesized netlist, ``make reset-check`` (``syn/check_resets.py``), run in
CI with the pack check.

For each domain it finds the reset net as the flop that drives the clear of
a known member of the domain, and requires that flop to be clocked by the
domain clock and cleared at once only by a loss of lock (``lock_held`` for
eng and mem) or, where the clock comes from a CLKDIVF, by a flop that can
rise only after the divider's RST flop and a one-cycle copy of it were both
high. The check proves the latter from the flop's next-state function with
RST, and then its copy, held low. A net cleared at once by anything else
fails. Before 5c301da the stopped-clock causes were declared by name
(``tx_gear_ready``, ``rx_hold``, ``usb_stopped``), and a clock monitor could
clear a net while its clock ran again (runs/reset-edges.rst). It then steps the domain clock with the net asserted.
Everything the reset clears is taken as moving, everything else as stable,
and each register's next value is decided from a truth table of its clear,
enable and data over the registers that feed them. A kept register fails
if it can take a moving value on any edge until the state stops changing.
The kept registers are the survivors of the specification's reset table
(the pattern list at the top of the script), and every register of the
domain clock that drives an output port, a pad or the enable of a tristate
buffer (the far side sees tristated data only while the enable drives it).
If the
net is asserted asynchronously, nothing blocks, and every kept register that
samples what the reset clears fails. A missing member, clock or kept pattern,
an unknown cell type, a combinational loop or a state that does not settle
in 64 steps is an error.

The self-test synthesizes seven cases of ``tests/cases``: a kept limit behind
an asynchronously asserted reset, one behind a synchronous reset with no
reset term in its load, one fed over two cycles through an unreset data
register, which must all fail and name ``limit``, and a twin with the
reset term, which must pass. Three more put the net on a CLKDIVF's clock:
cleared at once after two cycles of RST, which must pass, and by a monitor's
declaration or after one cycle of RST, which must fail. Five more runs (missing member, missing clock,
unmatched kept pattern, unknown cell type, missing netlist) must end with the
check's error status.

Every domain reset
------------------

Cause. Every domain reset was asserted the instant the sequencer's hold flop
fell, through the asynchronous clear of its synchronizer, so the clears began
between two edges of the domain clock. The registers kept across the reset
sampled the cleared state directly, or one edge later through an unreset
register. Under an eng reset the kept limits and sequence start took their
write enable from the bridge's ``bus_valid``, so a write that met the
assertion could leave a value nobody wrote. The bridge also lost its done
state to the reset, so a kept-register write could end with status 1 after
it had taken effect.

Fix (662ac40, c4d9032, 89392ce, 0ef15e6, 06b561a; the third takes the reset term out of the
SDRAM write data register again, because it gave that register a synchronous
clear and the I/O cell it shares with the read capture has one LSR net, so
nextpnr refused to pack the image). A requested reset now passes two plain flops of the
domain clock, and the second drives the clears, so they begin just after an
edge. Only a stopped clock clears the net at once. Every kept register loads
only while the net is high. The bridge's eng side left the eng reset, is
cleared only by a loss of lock, starts no access while ``kept_rst_n`` (ref
reset or loss of lock) clears the kept registers, answers requests itself
during an eng reset and records a kept-register write on the edge that loads
the register. A design review of the change found that clearing the eng side
with ``kept_rst_n``, as 662ac40 first did, ran an access twice when a ref
reset met it, because the usb side still held its request (0ef15e6 mends
it). The ref reset also
requests the rx and tx resets, so their own two-flop paths assert before the
gearing start-up stops their clocks, and the sequencer samples
``usb_stopped`` only while ``ref_rst_n`` is high.

.. list-table::
   :header-rows: 1

   * - reset
     - netlist of 740df4d
     - netlist of 019c8fe
   * - ref
     - fails, 19 bits: the sequencer's usb domain (state, hold, handshake,
       timer) from ``usb_stopped``, and its rx hold, which the reset clears
     - passes
   * - eng
     - fails, 103 bits: ``cfg_fanout_limit``, ``cfg_chain_limit``,
       ``sequence_start``, the link's ``session`` and ``try_number``, the
       bridge's eng state, read data and status
     - passes
   * - mem
     - fails, 90 bits: the store's return buffer write, ``power_up_done``,
       the request and write queue pointers and their Gray copies
     - passes
   * - tx
     - fails, 9 bits: every lane's output DDR register from the framer's
       nibbles
     - passes
   * - rx
     - fails, 85 bits: the receive FIFO's write address, held address and
       length, commit pointer, count, Gray count, word count, commit and
       write strobes, and both block RAM banks
     - passes
   * - usb
     - fails, 68 bits: the held address, data and write flag, RD#, WR#, OE#
       and the data pins' output and release registers
     - passes

On the netlist of 019c8fe the check took about 30 s. It judged 109 kept
elements on ref_clk, 107 on eng_clk, 91 on mem_clk, 10 on tx_sclk (all pin
registers), 85 on rx_sclk and 68 on usb_clk (19 pin registers), and the
reset state settled within 12 edges. The registers outside a reset that
sample what it clears but keep nothing across it (eng 20,504 elements, most
of them engine data registers that the engine reloads before use) are
listed in ``build/image/reset_check.txt`` and not judged.

Not covered by the check. Pin registers that a reset clears are not judged,
because their clear is the reset's own output. The SDRAM command pins are
among them, and the stop handshake leaves them at NOP before the mem reset,
so the clear changes only CS# (NOP to deselect) and the idle DQM. After a
loss of PLL lock nothing in the eng, mem and tx domains is protected,
because their clock itself is in question. The kept registers and the
bridge's eng side are then reloaded with their defaults, and the link's
session and try number are left as the loss found them.

Kept registers under the ref reset
----------------------------------

A ref reset is allowed in traffic, and the limits must then change at an
eng_clk edge, as a bus write changes them. The kept registers were eng_clk
flops cleared asynchronously by ``kept_rst_n``, which fell with ``ref_rst_n``
through the asynchronous clear of its synchronizer, and every slice
registers the limits on every edge. An edge inside the change could give a
slice a chain limit of 0 or 48, or a fan-out limit of 4 to 7 or 12 to 15,
for a cycle, and each slice a different one.

Fix (acdc864): ``ref_rst_n`` passes two plain synchronizer flops in eng_clk,
and the kept registers are cleared synchronously from the second.

.. list-table::
   :header-rows: 1

   * - netlist
     - ref reset, with the check of acdc864 (same-clock samplers outside the
       reset)
   * - RTL of 7c5f13f
     - fails, 86 bits in 4 registers: the slices' ``chain_input`` and
       ``fanout_input`` (merged into one set by synthesis) from
       ``cfg_chain_limit`` and ``cfg_fanout_limit``, ``bus_rdata`` from the
       three kept registers and ``cfg_seq_start`` from ``sequence_start``
   * - RTL of acdc864
     - passes
