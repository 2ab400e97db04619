USB bridge
==========

The USB bridge (``toe_usb``) connects the bridge chip's synchronous FIFO to the
register bus. It runs on ``usb_clk``, the 60 MHz clock that the chip drives. It
reads command bytes from the chip, answers the usb-domain registers itself,
carries every other access into eng_clk by a four-phase handshake and sends one
reply per complete command. A separate monitor (``toe_usb_monitor``) in ref_clk
tells the reset sequencer when ``usb_clk`` has stopped.

The unit has four parts:

- ``toe_usb`` holds the pin registers and the pads,
- ``toe_usb_logic`` holds the bus sequence, the two byte FIFOs, the command
  parser and the usb-domain registers,
- ``toe_usb_cross`` is the crossing to the register bus,
- ``toe_usb_monitor`` watches ``usb_clk`` from ref_clk.

``toe_usb_logic`` contains everything behind the pin registers, so it is the
part that is timed out of context.

Ports
-----

.. list-table:: ``toe_usb``
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``usb_clk``
     - in
     - 1
     - --
     - the chip's CLKOUT
   * - ``usb_rst_n``
     - in
     - 1
     - usb_clk
     - usb reset from the sequencer, asserted and released on usb_clk edges
   * - ``usb_data``
     - inout
     - 8
     - usb_clk
     - FIFO data D[7:0]
   * - ``usb_rxf_n``, ``usb_txe_n``
     - in
     - 1, 1
     - usb_clk
     - RXF# (a byte can be read) and TXE# (a byte can be written)
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``
     - out
     - 1, 1, 1
     - usb_clk
     - RD#, WR#, OE#
   * - ``domain_in_reset``
     - in
     - 6
     - asynchronous
     - 1 while a domain is in reset (0 ref, 1 eng, 2 mem, 3 tx, 4 rx, 5 usb)
   * - ``lock_ok``
     - in
     - 1
     - asynchronous
     - PLL lock, filtered by the sequencer
   * - ``reset_request``
     - out
     - 6
     - usb_clk
     - domain reset requests, same bit order, held 32 cycles
   * - ``eng_clk``, ``eng_rst_n``, ``kept_rst_n``
     - in
     - 1, 1, 1
     - --
     - register bus clock, the eng reset, and the synchronous clear of the
       eng side (ref reset or loss of lock)
   * - ``bus_valid``, ``bus_write``, ``bus_addr``, ``bus_wdata``
     - out
     - 1, 1, 16, 32
     - eng_clk
     - one access, as the register bus defines it
   * - ``bus_kept_write``
     - in
     - 1
     - eng_clk
     - the access writes a kept register (0x028, 0x02C)
   * - ``bus_done``, ``bus_rdata``, ``bus_status``
     - in
     - 1, 32, 3
     - eng_clk
     - its completion

.. list-table:: ``toe_usb_monitor``
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``ref_clk``, ``ref_rst_n``
     - in
     - --
     - monitor clock and reset
   * - ``usb_clk``
     - in
     - --
     - the clock watched
   * - ``usb_stopped``
     - out
     - ref_clk
     - ``usb_clk`` has stopped, the usb domain is to be reset

Pin registers
-------------

Every bridge pin has its register in the I/O cell. A small nextpnr run
(``make usb-pack``: the bridge alone, its 14 pins placed from the board's LPF)
shows what nextpnr-ecp5 packs into the SIOLOGIC cells of the bottom bank
and of B20, and ecppack must turn it into a bitstream. The
bridge's bus ports have no pins there, so this run alone uses
``--lpf-allow-unconstrained``. It is a packing probe, not the image.

- OFS1P3BX and OFS1P3DX are packed as output registers (OREG). An OFS1P3BX
  whose output drives the T input of a BB pad is packed as the tristate
  register (TSREG) of that pad, so a data pin holds its output, tristate and
  input registers in one cell.
- IFS1P3BX and IFS1P3DX are packed as input registers (IREG), and so is an
  inferred flip-flop with the ``syn_useioff`` attribute. An inferred flip-flop
  on the falling edge is packed with the cell's input clock inverted
  (``CLKIMUX`` INV) beside rising-edge output registers.
- A DELAYG in front of an input register is packed into the same cell, but
  nextpnr takes only ``DEL_VALUE`` from it and drops ``DEL_MODE``, so
  ``SCLK_ZEROHOLD`` has no effect in this flow.
- Eight OFS1P3BX cells with one common D input are not merged by synthesis.

The bridge therefore uses OFS1P3BX for RD#, WR#, OE# and the eight tristate
registers, OFS1P3DX for the output data, and falling-edge input registers with
``syn_useioff`` for RXF#, TXE# and the input data. The pin timing budget below
gives the reason for the falling edge. A fabric register retimes each input to
the rising edge, so the logic sees every input one cycle after the rising edge
at which the chip presented it, as it would with a rising-edge input register.
All pin registers use ``usb_clk`` with no clock enable and no reset, because
the three registers of a data pin share one I/O cell. They take the usb reset
as data, which sets RD#, WR#, OE# and the tristate registers at the next
``usb_clk`` edge, so that no strobe moves inside the chip's setup window
(runs/usb-bridge.rst).

The testbench uses in-house models of OFS1P3BX, OFS1P3DX and BB in
``tb/models/ecp5``. Their behaviour (clock enable SP, asynchronous preset PD or
clear CD, pad released while T is high) follows the Yosys ECP5 cell library
that synthesis maps them with. The ECP5 family data sheet was not read for
them.

Bus sequence
------------

The chip presents a byte while OE# is low and transfers it at a rising edge
where RD# and RXF# are both low. It takes a byte at a rising edge where WR#
and TXE# are both low. Because the pins are registered, RXF# and TXE# reach
the logic one cycle late, and a strobe decided in one cycle reaches the pin in
the next. The bus sequence has five states:

.. list-table::
   :header-rows: 1

   * - state
     - OE#
     - RD#
     - data driven
     - next
   * - idle
     - high
     - high
     - no
     - write if a reply byte waits and TXE# is low, else open if a read is
       wanted
   * - open
     - low
     - high
     - no
     - read if a read is still wanted, else turn
   * - read
     - low
     - low
     - no
     - turn when no read is wanted or a reply byte can be written
   * - turn
     - high
     - high
     - no
     - idle
   * - write
     - high
     - high
     - yes
     - idle once no byte is in flight and the reply FIFO is empty, or TXE# is
       high while a read is wanted

A read is wanted while RXF# is low and the receive FIFO has room for every
byte that can still arrive. OE# goes low one cycle before RD#. After a read,
OE# is high for the turn cycle and the idle cycle before the data drivers
turn on, and after a write the drivers are off for the idle cycle before OE#
goes low.

Reads. A byte is pushed into the receive FIFO (8 bytes) one cycle after an
edge at which RD# was low and RXF# was low, so the FIFO holds exactly the
bytes that the chip has given up. When RD# is decided, up to two bytes are not
yet counted (the one being pushed and the one the current RD# can still take),
so RD# stays low only while the count plus these is below 8. The parser
stalls while an access crosses to the eng domain, the FIFO fills, and reading
stops without losing a byte.

Writes. A byte is launched (WR# low, data driven) only when TXE# was seen low.
Its verdict, TXE# at the edge that could take it, reaches the logic two cycles
after the launch. The byte leaves the reply FIFO (8 bytes) only when that
verdict shows it was taken, and until then it is launched again. To keep the
order, a new byte is launched only after the verdict on the previous one, so
the bridge writes at most one byte every two cycles (30 MB/s). This is far
above what the register traffic needs.

Commands
--------

The parser takes one byte per cycle from the receive FIFO and follows the
commands of the interface. Its reply bytes pass through a five-byte sender
into the reply FIFO. A block read issues one access per word and sends each
word as it completes. The command byte and its arguments are collected in a
48-bit register, the address from its first two bytes and the data or word
count from the rest.

The truncation counter runs while the parser waits for an argument byte and
none arrives. When it reaches 4,096 ``usb_clk`` cycles the parser sends 0xFE,
the command byte and status 5 and goes back to wait for a command byte. The
parser never waits for the crossing while it collects arguments, so the
counter counts only the chip's silence and the short pin pipeline.

The usb-domain registers are answered at once:

.. list-table::
   :header-rows: 1

   * - address
     - read
     - write
   * - 0x000
     - 0x544F_4501
     - no effect, status 0
   * - 0x004
     - ``domain_in_reset`` after two ``usb_clk`` flops
     - no effect, status 0
   * - 0x008
     - 0
     - bits [5:0] are ORed into ``reset_request``, which is held for 32
       cycles from the last such write and then cleared
   * - 0x00C
     - unknown [7:0], truncated [15:8], status 1 [23:16], saturating
     - no effect, status 0
   * - 0x010 to 0x01C, or an address with bits [1:0] not zero
     - 0, status 3
     - nothing, status 3

Bits [1:0] of other addresses are passed to the register file unchanged. A
write of bit 5 of 0x008 resets the bridge itself, so its reply can be cut off.

Register bus crossing
---------------------

An access that the bridge does not answer itself crosses by a four-phase
handshake:

1. The usb side loads the address, the write flag and the data into holding
   registers and raises ``request``. The holding registers feed ``bus_addr``,
   ``bus_write`` and ``bus_wdata`` directly.
2. The eng side synchronizes ``request`` (two eng_clk flops), pulses
   ``bus_valid`` and waits for ``bus_done``, which may come in the same cycle.
   It keeps ``bus_rdata`` and ``bus_status`` in its own registers.
3. The usb side sees the eng side's done state (two ``usb_clk`` flops), takes
   the held result and drops ``request``.
4. The eng side sees ``request`` low, and the usb side starts the next access
   only once it sees the eng side idle again.

The eng side's state steps through 00 (idle), 01 (waiting), 11 (done), 10
(releasing) and back to 00, one bit per step, so its synchronized copy in
``usb_clk`` is always a state that the eng side really held. The holding
registers on both sides have no reset, and the usb side loads its own only
while ``usb_rst_n`` is high. The usb reset is asserted on a usb_clk edge, so
a usb reset never changes ``bus_addr``, ``bus_write`` or ``bus_wdata`` under
an access that the eng side is still carrying out. After a usb reset the usb
side waits for four cycles of an idle eng side before its first access, so it
cannot mistake the end of an older access for its own. An access that the
usb side starts on the very edge at which the usb reset is asserted can reach
the eng side as a request shorter than a cycle. It is then carried out once
with its held address and data, or not at all, and its reply is dropped, as
for any access that a usb reset cuts.

The eng side is outside the eng and ref resets. Only a loss of lock clears
it (two eng_clk flops of ``lock_ok``), because the usb side withdraws its
request then. A clear under a request that is still up would let the eng
side issue the same access again. While ``kept_rst_n`` (the ref reset or a
loss of lock, through two eng_clk flops) is low the eng side starts no
access, and an access it has started runs to its end, so every access is
carried out at most once. While ``eng_rst_n`` is low the eng side answers a
request itself with status 1 and read data 0, and raises no ``bus_valid``.
An access issued before the eng reset began is answered by the register
file, or with status 1 if the reset cuts the reply, except a write to a kept
register (0x028, 0x02C). The register file flags such a write on
``bus_kept_write``, and the eng side records it on the edge that loads the
register, with the same terms (``bus_valid``, ``eng_rst_n`` and
``kept_rst_n``), and answers it from that record: status 0 if it loaded,
status 1 if it lost to either reset. A write to a kept register therefore
ends with status 0 exactly when it changed the register.

When the eng domain is in reset (``domain_in_reset[1]``, which the top level
takes from ``eng_rst_n``), the parser ends an access with status 1 before
issuing it. The usb side withdraws a request on its own only when PLL lock is
lost (``lock_ok``, two ``usb_clk`` flops), because eng_clk may then have
stopped. It drops ``request`` and ends the access with status 1 without
waiting. The eng side is then cleared and the kept registers are reloaded
with their defaults, so nothing of the withdrawn request survives.

.. list-table:: Crossings
   :header-rows: 1

   * - signal
     - from
     - to
     - method and bound
   * - ``request``
     - usb_clk
     - eng_clk
     - two flops, level held until the result is taken
   * - ``bus_addr``, ``bus_write``, ``bus_wdata``
     - usb_clk
     - eng_clk
     - held from a cycle before ``request`` rises until after the eng side
       is done; used at least two eng_clk cycles after ``request`` arrives, so
       the routed delay must stay below that of ``request`` plus 40 ns
   * - eng side state
     - eng_clk
     - usb_clk
     - two flops, one bit changes per step
   * - held ``bus_rdata``, ``bus_status``
     - eng_clk
     - usb_clk
     - held from the done state until ``request`` falls; taken two
       ``usb_clk`` cycles after the state changes, so the routed delay must
       stay below that of the state plus 33 ns
   * - ``domain_in_reset``
     - sequencer and domain resets
     - usb_clk
     - two flops per bit, independent levels
   * - ``lock_ok``
     - sequencer (ref_clk)
     - usb_clk
     - two flops, a level that stays low for at least 10.2 us
   * - ``reset_request``
     - usb_clk
     - ref_clk
     - synchronized by the sequencer, level held 32 cycles (13 ref cycles)
   * - ``usb_clk`` / 16
     - usb_clk
     - ref_clk
     - two flops, changes every 133 ns

The routed delays of these crossings in the full image are listed in the
clocks and resets section (Crossings at the routed delays).

The withdrawal bound is a margin of time. The usb side sees ``lock_ok`` low
within three ``usb_clk`` cycles (50 ns) and drops ``request`` in the next.
``lock_ok`` returns only after LOCK has been high for 2^8 ref cycles
(10.2 us), and the eng side stays cleared until then, so ``request`` is low
long before the eng side can see it again.

The earliest access after an eng reset reaches the register file in the fifth
eng_clk cycle after ``eng_rst_n`` rises (two ``usb_clk`` flops for
``domain_in_reset``, one cycle to raise ``request``, two eng_clk flops). The
register file's own acceptance in the first cycle after its reset is tested
in its unit.

Resets and clock stop
---------------------

A usb reset clears the parser, both FIFOs, the bus sequence, the error
counts and ``reset_request``. A partial command, an unsent reply and the
usb side of an access in flight are dropped. An access already issued to the
eng domain completes there, and its result is discarded. From the first
``usb_clk`` edge of the reset, the pin registers hold the strobes high and the
data pins released until the reset ends. A byte that the chip hands over at
that edge is lost with the partial command. Bytes that the chip holds stay there and are read as new
commands after the reset.

The monitor divides ``usb_clk`` by 16 in a four-bit counter that has no reset,
so it keeps running through the usb reset. Its top bit is synchronized into
ref_clk. The rule is:

- ``usb_stopped`` rises when the synchronized bit has not changed for 52 ref
  cycles. The bit changes every 8 ``usb_clk`` cycles (133 ns) and takes two
  or three ref cycles to be seen, so ``usb_stopped`` rises 2.04 to 2.24 us
  after the last ``usb_clk`` edge. A returning clock is seen up to 0.25 us
  late, so a stop shorter than 1.8 us is never taken as one, and one of 1.8
  to 2.24 us can be (``top_reset_clock_edges`` saw stops from 1.97 us
  taken).
- ``usb_stopped`` falls when the bit has changed at least every 8 ref cycles
  (320 ns) for 64 ref cycles (2.56 us) in a row.
- A ref reset clears the counters and ``usb_stopped``, so a ref reset alone
  does not reset the usb domain, but it does not cancel a usb reset that a
  stop has already requested (below). The monitor counts again from the end
  of the ref reset, so a stop that begins during a ref reset is taken only
  once it has lasted 2.04 us past its end.

The sequencer requests the usb reset while ``usb_stopped`` is high. The
reset reaches the usb domain through its two ``usb_clk`` flops like any other
cause, because the monitor cannot tell a stopped clock from one that has just
returned, and a reset cleared at once on that word could fall between two
edges of a running clock. The usb logic therefore keeps the state, pins
included, in which the clock stopped, runs the first edge after the return
with it, and is reset from the second edge on. It is released 16 + 4 ref
cycles after ``usb_stopped`` falls, then two ``usb_clk`` flops. The pins
take the reset on the third edge, so RD# can still be low at the first
three edges. A byte that the chip hands over at them is lost with the
partial command, even one that the host queued after the clock stopped, and
a reply can lose its tail, as in any usb reset. The request stands until
the sequencer has seen the usb reset, so a ref reset during the stop does
not cancel it.

Pin timing budget
-----------------

The chip's figures are those of the FT232H data sheet (FT232H Single Channel
Hi-Speed USB to Multipurpose UART/FIFO IC Datasheet, section FT245 Synchronous
FIFO Interface Mode). We could not read its timing table, so every chip figure
below is assumed, and so is every FPGA figure, because the ECP5 family data
sheet's I/O timing was not read either. Times are from a CLKOUT rising edge at
the chip.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - value
     - source
   * - CLKOUT period, high and low time
     - 16.67 ns, each at least 7.5 ns
     - assumed
   * - chip output valid after CLKOUT (RXF#, TXE#, D)
     - 1.0 to 7.15 ns
     - assumed
   * - chip input setup and hold (OE#, RD#, WR#, D)
     - 8.0 ns, 0 ns
     - assumed
   * - board trace, each signal and the clock
     - 0.3 to 0.7 ns
     - assumed
   * - ``usb_clk`` pin to an I/O register clock (PCLK pin, primary clock)
     - 2.5 to 4.0 ns
     - assumed
   * - ``usb_clk`` pin to output pad through an output register (LVCMOS33)
     - 3.0 to 6.0 ns
     - assumed
   * - data pad to input register, register setup and hold
     - 0.8 to 1.5 ns, 0.5 ns, 0.5 ns
     - assumed

.. list-table:: Outputs (RD#, WR#, OE#, D)
   :header-rows: 1

   * - term
     - value
   * - launch at the FPGA pin
     - 0.3 to 0.7 ns
   * - output at the chip
     - 0.3 + 3.0 + 0.3 = 3.6 ns to 0.7 + 6.0 + 0.7 = 7.4 ns
   * - setup slack at the next edge
     - 16.67 - 7.4 - 8.0 = 1.27 ns
   * - hold slack at the launching edge
     - 3.6 - 0 = 3.6 ns

.. list-table:: Inputs (RXF#, TXE#, D), falling-edge capture
   :header-rows: 1

   * - term
     - value
   * - data at the input register
     - 1.0 + 0.3 + 0.8 = 2.1 ns to 7.15 + 0.7 + 1.5 = 9.35 ns, next change
       from 16.67 + 2.1 = 18.77 ns
   * - capture clock at the register
     - 7.5 + 0.3 + 2.5 = 10.3 ns to 9.17 + 0.7 + 4.0 = 13.87 ns
   * - setup slack
     - 10.3 - 9.35 - 0.5 = 0.45 ns
   * - hold slack
     - 18.77 - 13.87 - 0.5 = 4.4 ns

A rising-edge capture would see its clock at 16.67 + 2.8 ns to
16.67 + 4.7 ns, after the next change of the data at 18.77 ns, which is a
hold slack of 18.77 - 21.37 - 0.5 = -3.1 ns with the same figures. The DELAYG
cannot repair that here, because nextpnr ignores its zero-hold mode, and the
falling edge needs no delay at all. The input setup slack is the tightest term
of the interface. It assumes the worst high time of CLKOUT together with the
slowest chip output, and it is the first figure to recheck against the data
sheet.

The data bus changes direction twice per exchange. The chip drives D while
OE# is low. The FPGA turns its drivers off at least one cycle before OE# goes
low, and turns them on no earlier than two cycles after OE# has gone high,
so each side has a whole cycle to release the bus (chip release time after
OE# assumed below one cycle).

Verification
------------

``make usb-test`` builds ``tb/usb/tb_usb.sv`` in Verilator and in Icarus with the bridge, its
monitor, a chip driver (``tb/usb/usb_chip.sv``), a register file model and a
stand-in for the reset sequencer (16 ref cycles after a cause clears, then two
flops of the domain's clock). The chip driver presents bytes 5 ns after CLKOUT
and checks at every edge that RD# is low only after OE# has been low for a
cycle, that WR# is low only with the data driven, that the FPGA drives only
while OE# is high and not in the cycle after it rises, that the two sides
never drive together and that no strobe is unknown. Every test compares each
reply byte. The tests are:

.. list-table::
   :header-rows: 1

   * - test
     - what it does
   * - ``local``
     - identity, domain status with four domain bits set, 0x008 reads 0,
       status 3 for 0x010 and for an unaligned address, bridge errors
   * - ``noop``
     - seven 0x00 bytes get no reply
   * - ``bus``
     - writes and reads on the bus, status 3 from the register file, status 2
       for a busy counter access
   * - ``block``
     - 0x03 over six registers, 0x04 on the trace data port, 0x03 running into
       a missing register (zeros and status 3), 0x03 over the usb-domain
       registers
   * - ``block_long``
     - 0x04 with a word count of zero, 65,536 words
   * - ``unknown``
     - 0x07, 0xFF and 0x80 each get 0xFF, the byte and status 4, and the count
       rises by 3
   * - ``truncate``
     - two bytes of a read and then silence: the 0xFE reply comes no earlier
       than 4,096 and no later than 4,136 cycles after the last byte, and the
       next byte is a new command
   * - ``domain_reset``
     - two request bits, held exactly 32 cycles
   * - ``backpressure``
     - TXE# held high for up to 300 cycles at random during a 100-word block
       read and 40 register accesses
   * - ``burst``
     - 60 commands sent at once with 20 to 60 eng cycles per access, so the
       receive FIFO fills and reading stops
   * - ``eng_reset``
     - an eng reset of 16 ref cycles cuts a write in flight (status 1 from
       the eng side, not written), a read and a block read while the eng
       domain is in reset (status 1 at once), the status 1 count
   * - ``eng_first_cycle``
     - a write sent at 24 offsets around the end of an eng reset: status 0 with
       exactly one write or status 1 with none, and the earliest access
   * - ``clock_stop``
     - eight stops at random phases (``usb_stopped`` after 2.0 to 2.3 us and
       cleared 2.56 to 3.4 us after the restart), a 1.8 us stop that is not a
       loss, a stop in the middle of a command (no reply, no write, the bridge
       answers afterwards), a stop with a write in flight in the eng domain
       (written exactly once, no reply)
   * - ``usb_reset``
     - a command arriving during a usb reset: pins inactive for the reset,
       answered after it
   * - ``usb_self_reset``
     - a write of bit 5 of 0x008, then the bridge answers again
   * - ``usb_reset_hold``
     - 64 usb resets requested at every usb_clk cycle after the last byte of
       a write, and 8 usb_clk stops: ``bus_addr``, ``bus_write`` and
       ``bus_wdata`` never change before the eng side is done, and a new
       write follows each reset

The register file model loads 0x028 and 0x02C on ``bus_valid`` as the
register file does, and checks that no second ``bus_valid`` comes before
``bus_done`` and that the address, write flag and write data do not change
before ``bus_done``. The testbench checks that no byte is pushed into a full
receive FIFO and that ``request`` is low 16 ref cycles after every eng reset
began. The whole run has a limit of 400 ms of simulated time, so a hang
fails. Icarus runs every test except ``block_long`` with four-state values, so
an unknown strobe after reset fails there too.

``make usb-kept-test`` builds ``tb/usb/tb_usb_kept.sv`` in Verilator and in
Icarus with the bridge, the real register file, the same reset stand-in, a
trace unit stub and an engine stub that answers counter accesses. In every
test it counts the ``bus_valid`` pulses since the usb side last raised
``request`` and fails on the second one, so an access carried out twice is
caught wherever it happens:

.. list-table::
   :header-rows: 1

   * - test
     - what it does
   * - ``kept_sweep``
     - for 0x028 and 0x02C, an eng reset raised 0 to 356 ns after the last
       byte of a write, in 4 ns steps, at 8 usb_clk and eng_clk phase
       settings, with a completed write to the same register just ahead on
       every second setting; each trial reads the register back and requires
       status 1 with the old value or status 0 with the new value in every
       bit, and the run requires both outcomes and the eng side's own answer
       after the load
   * - ``other_sweep``
     - the same sweep for a write of 0x080, a read of 0x028 and trace writes
       and reads of varying latency: status 1 or the register file's answer,
       no hang
   * - ``lock_loss``
     - loss of lock with eng_clk stopped and with it running: the access ends
       with status 1 within 40 usb_clk cycles, and 0x028 and 0x02C then read
       their defaults
   * - ``ref_sweep``
     - a ref reset of 20 ref cycles, reaching ``kept_rst_n`` through two
       eng_clk flops, against a kept write (0x028 and 0x02C in turn), a
       counter access start (0x08C), a trace read (0x254) and a kept read,
       with the command started 0 to 396 ns after a ref_clk edge in 4 ns
       steps and the reset asserted 12 ref cycles after that edge, at 4
       usb_clk and eng_clk phase settings (1,600 trials). A kept write must
       end with status 0 exactly when the register took its value, and read
       back that value only when it was taken after the clear. A kept read
       returns the register's value at its ``bus_valid`` edge, and every
       other access ends with status 0 and exactly one effect. Each trial
       gets exactly one reply, and the run requires every kind to finish
       before the clear, be in flight at it and wait for its end, and every
       kept outcome

``make usb-faults`` shows each check failing once. It plants one fault per run,
either a bad input from the testbench (a corrupted reply byte, wrong register
data, a chip that drives the bus regardless of OE#) or a changed line in a
copy of the RTL, and requires the named test to fail. The RTL faults are: RD#
without the open cycle, no turn cycle, no room check before reading, a write
verdict that ignores TXE#, a 4,000-cycle truncation, a 31-cycle reset
request, no answer from the eng side in an eng reset, status 0 instead of 1
in an eng reset, a 44-cycle stop threshold, held registers cleared by the usb
reset, no withdrawal on a loss of lock, a kept load without ``eng_rst_n``,
two faults in the eng side's record of a kept write, 0x02C missing from
``bus_kept_write``, a kept clear blocked during an eng reset, the eng side
cleared by ``kept_rst_n`` instead of a loss of lock (caught by the count of
``bus_valid`` pulses in ``ref_sweep``), and ``kept_rst_n`` dropped from the
eng side's record of a kept write (status 0 for a write that lost to the
kept clear). Dropping ``eng_rst_n`` from the record itself changes no
answer, because the eng side answers from the record's earlier value on the
first edge of a reset, so that fault is equivalent and not in the list. ``make usb-pack`` fails when any pin register
is missing from its I/O cell. It was seen to fail on a copy of the placed
netlist with the RXF# cell removed.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make usb-lint``
     - 3 passed, 0 failed (Verilator -Wall on the bridge and the monitor,
       read_slang)
   * - ``make usb-test``
     - Verilator 15 passed, 0 failed (9 ms simulated, 4.8 s). Icarus 14
       passed, 0 failed. At 06b561a, with ``usb_reset_hold``, 16 and 15
       passed, 0 failed. Truncation reply 4,103 cycles after the last byte,
       reset request 32 cycles, ``usb_stopped`` 2,116 to 2,162 ns after the
       last edge and cleared 2,716 to 2,762 ns after the restart, earliest
       access in the fifth eng cycle after an eng reset
   * - ``make usb-faults``
     - 21 passed, 0 failed: every planted fault made its test fail (RTL of
       06b561a)
   * - ``make usb-kept-test``
     - Verilator 4 passed, 0 failed; Icarus 4 passed, 0 failed (RTL of
       06b561a); ``ref_sweep`` 1,600 trials with no second ``bus_valid``
   * - ``make usb-pack``
     - 1 passed: 13 SIOLOGIC cells, every data pin with input, output and
       tristate registers, every input on the falling edge
   * - ``make usb-ooc``
     - ``usb_clk`` 157.3 MHz (target 80), eng_clk 478.2 MHz (target 67);
       598 LUT4 equivalents (502 LUT4, 44 CCU2C, 4 DPR16X4), 369 flip-flops,
       no block RAM; largest cross-clock delays 1.43 ns (eng to usb) and
       0.94 ns (usb to eng)

The figures were taken on the bridge RTL before it was committed.
``make usb-test``, ``make usb-pack`` and the top-level bridge cases were
repeated at commit 227396c after the change to the pin registers' reset
(runs/usb-bridge.rst). The out-of-context run synthesizes ``toe_usb_logic``
and places and routes it with ``--out-of-context --placer static`` on seed 1,
``usb_clk`` at 80 MHz and eng_clk at 67 MHz. The bridge uses no block RAM,
because its two FIFOs are eight bytes each.

Not checked
-----------

- Every pin timing figure is assumed. The input setup slack (0.45 ns) is the
  tightest term and depends on the chip's output delay and CLKOUT high time.
- nextpnr reports no path from the falling-edge input registers in the I/O
  cells (no timing arc there), so their half-cycle connections to the
  retiming flops (8.3 ns at 60 MHz) are not timed. Each is one routed net
  from the I/O cell to a fabric flop.
- The falling-edge input paths are not timed in the full image either,
  because nextpnr has no timing arc from an I/O-cell input register.
- The chip driver is written from the description of the FIFO mode above. It
  has no timing checks of its own inside a cycle, since the testbench runs
  without delays in the FPGA.
