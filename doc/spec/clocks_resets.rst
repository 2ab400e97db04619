Clocks and resets
=================

Every local clock comes from one PLL fed by the 25 MHz oscillator. The receive
link brings its own clock, and the USB bridge chip drives the USB clock. All
clock domains are asynchronous to each other, and every signal that passes
between them goes through one of the crossings listed at the end of this
section. nextpnr constrains no path between clocks, so the crossings carry no
timing exception.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - net seen by nextpnr
     - logic
   * - ref_clk
     - 25 MHz
     - oscillator on pin A19 (``clk_25m``)
     - ``clk_25m``
     - PLL reference, reset sequencer, link clock monitor and gearing start-up
   * - eng_clk
     - 50 MHz
     - PLL CLKOS, through the engine's divider macro (passed through)
     - ``eng_clk``
     - engine, link and store engine sides, egress merge, register file,
       trace capture, the bridge's bus side, LEDs
   * - mem_clk
     - 100 MHz
     - PLL CLKOS2
     - ``mem_clk``
     - SDRAM controller
   * - mem_clk_shift
     - 100 MHz
     - PLL CLKOS3, delayed by ``MEM_SHIFT_EIGHTHS`` x 208 ps
     - ``mem_clk_shift``
     - none yet; spare for the SDRAM read capture
   * - tx_eclk / tx_sclk
     - 300 / 150 MHz
     - PLL CLKOP into ECLKBRIDGECS, ECLKSYNCB and CLKDIVF (in the link)
     - ``tx_eclk_raw``, ``link.tx_phy.eclk``, ``link.tx_sclk``
     - transmit gearing and framer
   * - rx_eclk / rx_sclk
     - 300 / 150 MHz
     - receive clock pair (pin G3) into ECLKBRIDGECS, ECLKSYNCB and CLKDIVF
     - ``rx_clk``, ``link.rx_phy.eclk``, ``link.rx_sclk``
     - receive gearing and word aligner
   * - usb_clk
     - 60 MHz
     - bridge CLKOUT on pin B11
     - ``usb_clk``
     - USB bridge

Every clock has a FREQUENCY constraint in ``syn/toe_top.lpf`` under the net
name above, and ``scripts/check_pinout.py --json`` fails if a name is missing
from the netlist. The store captures read data with mem_clk and drives the
SDRAM clock inverted, so mem_clk_shift has no load at present and
``MEM_SHIFT_EIGHTHS`` is 0. Its net and FREQUENCY constraint are kept for the
store's fallback of moving the read capture to it.

PLL settings
------------

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - result
   * - CLKI_DIV
     - 1
     - 25 MHz at the phase detector
   * - FEEDBK_PATH, CLKFB_DIV
     - INT_OP, 12
     - internal feedback from the CLKOP divider, 25 x 12 = 300 MHz at CLKOP
   * - CLKOP_DIV
     - 2
     - VCO at 300 x 2 = 600 MHz, CLKOP 300 MHz
   * - CLKOS_DIV
     - 12
     - 50 MHz
   * - CLKOS2_DIV
     - 6
     - 100 MHz
   * - CLKOS3_DIV
     - 6
     - 100 MHz
   * - CLKOPn_CPHASE, FPHASE
     - DIV - 1, 0
     - zero phase on every output except CLKOS3
   * - CLKOS3_CPHASE, FPHASE
     - 5 + MEM_SHIFT_EIGHTHS / 8, MEM_SHIFT_EIGHTHS mod 8
     - CLKOS3 delayed in steps of one eighth of a VCO period (208 ps)

The input (25 MHz), VCO (600 MHz) and outputs (50 to 300 MHz) are inside the
ranges of the ECP5 and ECP5-5G Family Data Sheet's sysCLOCK PLL Timing
section as the Project F article *ECP5 FPGA Clock Generation* quotes them
(input 8 to 400 MHz, output 3.125 to 400 MHz, VCO 400 to 800 MHz). We read the
article, not the data sheet. The divider and phase settings are those that the
Trellis PLL calculator (``ecppll``) writes (a CPHASE of DIV - 1 is zero phase,
FPHASE counts eighths of a VCO period). The ECP5 and ECP5-5G sysCLOCK PLL/DLL
Design and Usage Guide describes them and was not read here.

We use internal feedback because no clock has to be phase-aligned to the
reference, since every crossing from ref_clk is asynchronous. Internal
feedback keeps the loop off the fabric and off CLKOP's edge-clock net. The
relative phase of CLKOS2 and CLKOS3 is set by their dividers and does not
depend on the feedback path.

A19 is URC_GPLL1T_IN, so nextpnr places the PLL at EHXPLL_UR and CLKI uses the
dedicated input path. The behavioural model in ``tb/models/ecp5/ehxplll.sv``
derives every output period and phase from the parameters and the measured
reference period, asserts LOCK after 32 steady reference periods, and drops
LOCK and stops its outputs when the reference stops for 1.5 periods.

Resets
------

Each domain has one reset net, asserted and released on edges of its own
clock. The sequencer (``toe_resets``) runs on ref_clk and holds one flop per
domain. Each domain takes that flop through two plain flops of its own
clock, and the second drives the domain's asynchronous clears, so the clears
begin just after a clock edge. The sequencer has no reset of its own,
because its flops start from their configuration values, which hold every
domain in reset. A domain is reset by any of these causes:

.. list-table::
   :header-rows: 1

   * - cause
     - domains
     - handshake first
   * - configuration
     - all
     - no
   * - loss of PLL lock
     - eng, mem, tx
     - no (their clocks are not valid)
   * - board button, pressed for 2^16 ref cycles (2.6 ms)
     - all
     - yes
   * - ``reset_request[d]`` from the domain reset register of the bridge
     - domain d (0 ref, 1 eng, 2 mem, 3 tx, 4 rx, 5 usb)
     - yes
   * - ``usb_stopped`` from the USB clock monitor
     - usb
     - yes (acknowledged at once)
   * - receive clock loss (inside the link)
     - rx
     - no

The bridge holds each ``reset_request`` bit for 32 usb_clk cycles (533 ns)
after the host writes it, and the domain stays in reset for as long as the bit
is high, plus the minimum hold below. A usb_clk that stops within those
533 ns freezes the bit, so the sequencer takes a bit for at most 64 ref
cycles (2.56 us) and again only after it has been seen low. ``usb_stopped`` is a ref_clk level that
the monitor raises after 2 us without a usb_clk toggle and drops once the
clock has toggled steadily again. The usb reset's two flops cannot assert it
while usb_clk is stopped, so it takes effect on the second usb_clk edge after
the clock returns and lasts until the monitor has seen the clock steady. The
request stands until the sequencer has seen the usb net low through two
ref_clk flops, so a ref reset that clears ``usb_stopped`` during the stop
does not cancel it.

PLL lock is filtered. Any drop of LOCK clears ``lock_ok`` at once, and
``lock_ok`` returns only after LOCK has been high for 2^8 ref cycles
(10.2 us).

Registers kept across a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register that keeps its value across a domain reset runs on the domain
clock while the reset clears the state around it. The clears are asynchronous,
so no timing report covers what a kept register samples while they settle.
Every kept register that takes anything from the state the reset clears
therefore loads only while the domain's reset net is high. Free-running
dividers, which take nothing from that state, keep running, and the
bridge's eng side answers requests during the eng reset from the reset net
itself. The net falls on a clock edge, so at that edge nothing it clears has
moved yet, and from the next edge on the kept register is held by the net
itself, a timed path. The kept registers of each domain are the survivors in
the table below, and the pin registers of the domain, whose values the chip
on the far side takes.

A reset net is cleared at once only where its clock is known not to run. A
clock monitor is no such cause, because it sees a clock return only some
cycles late and could clear the net between two edges of a clock that has
just come back. Each cause below clears both flops of the path, so the net
is released only on the second edge after the cause ends:

.. list-table::
   :header-rows: 1

   * - reset
     - cleared at once by
     - why the clock does not run
   * - eng, mem
     - ``lock_ok`` low
     - the PLL has lost lock, so its outputs are in question and no
       register of these domains is protected (below)
   * - tx, rx
     - the gearing start-up's clear (``tx_gear_clear``, ``rx_gear_clear``),
       a ref_clk flop that rises only after the divider's RST has been high
       for two ref_clk cycles
     - RST holds the divided clock low whatever the edge clock does
   * - usb
     - nothing
     - usb_clk comes from the bridge chip, and nothing here can stop it

Every other cause reaches the net through its two flops: a requested reset,
the receive clock monitor's hold (rx), the transmit start-up's ready (tx,
through one ref_clk flop) and ``usb_stopped`` (usb). A declared loss also
restarts the receive gearing. STOP rises two ref_clk cycles after the hold,
RST one cycle later and the clear two cycles after RST, so a clock that
returned just before the loss was declared has taken the hold on its own
edges (13.3 ns) before STOP, and a lost clock has its net cleared while the
divider holds rx_sclk low. A requested rx
or tx reset reaches its net in two rx_sclk or tx_sclk cycles (13.3 ns). The
ref reset restarts both gearings, so the sequencer requests the rx and tx
resets whenever it holds the ref reset, and its row in the table below
counts them. Those requests fall with the sequencer's ref flop, two ref_clk
edges before ``ref_rst_n`` clears the monitor and the start-up. After a loss of lock no register of the eng, mem or
tx domain is protected, because their clock itself is in question. The kept
registers of the register file are then reloaded with their defaults
(``kept_rst_n``, two plain eng_clk flops of ``ref_rst_n`` and ``lock_ok``),
the bridge's eng side is cleared (two eng_clk flops of ``lock_ok``), and the
link's session and try number are left as the loss found them.

``make reset-check`` proves this structure on the synthesized netlist
(runs/reset-check.rst).

Handshakes
~~~~~~~~~~

Two domains are reset only after the units that hold their traffic have
finished with it:

- eng: the sequencer raises ``flush_request`` to the link and the store and
  asserts the eng reset when both ``flush_done`` are high. The link then takes
  itself down, and comes up with a new session after the reset.
- mem: the sequencer raises ``mem_stop_request`` to the store and asserts the
  mem reset when ``mem_stopped`` is high, which the store sets once the
  controller is idle at the end of its current SDRAM access with the command
  pins deselected. The reset's clear therefore never glitches an SDRAM
  command.

Each handshake has four phases, all seen in ref_clk:

1. The request rises (a ref_clk flop, asynchronous to the receiver).
2. The acknowledge rises (a register of the receiver, synchronized by two
   ref_clk flops). The reset is asserted.
3. When the cause has gone and the reset has lasted at least 16 ref cycles,
   the request drops while the reset is still asserted.
4. When the acknowledge has dropped and at least 4 more ref cycles have
   passed, the reset is released.

The units therefore come out of reset with no flush or stop pending.

The store completes a flush only while its mem side runs. When both resets
are due at once (the button), the mem handshake therefore starts only after
the eng reset has been asserted. An eng reset requested while the mem domain
is held in reset waits for the mem reset to end while the flush needs the
SDRAM (queued descriptors or open reads), and ends by the timeout below if
that takes longer. The
acknowledges are registers in the domain being reset, so step 4 normally
completes at once. If an acknowledge does not arrive within 4,096 ref cycles
(164 us) in step 2, or does not drop within the same time in step 4, the
sequencer goes on and sets the sticky ``handshake_timeout`` flag, because the
flush was then incomplete. The testbench treats the flag as an error. Loss of
PLL lock skips the handshakes.

Domain resets
~~~~~~~~~~~~~

The duration is the time from assertion to release, counted from the moment
the last cause clears. It adds two cycles of the domain's own clock for the
release synchronizer. The tx, rx and ref figures are those of the top-level
cases ``top_reset_tx``, ``top_reset_rx`` and ``top_reset_ref`` with the RTL
of 935fb40 (runs/reset-edges.rst).

.. list-table::
   :header-rows: 1

   * - domain
     - its reset alone clears
     - survives
     - what the other domains see
     - duration
   * - ref
     - the link's ref_clk logic (clock monitor, gearing start-up), the USB
       clock monitor, and the kept registers (limits and sequence start); the
       sequencer itself is never reset
     - eng, mem and usb logic, the sequencer
     - the rx and tx resets are requested with it, and the link's monitor
       and gearing start-up restart (the link section gives the effect); the
       engine sees the default limits from the third or fourth eng_clk edge
       after ``ref_rst_n`` falls (registers section, Kept registers)
     - 16 + 4 ref cycles (0.8 us); the tx reset it requests ends 1.65 us
       and the rx reset 5.05 us after the request clears, because the
       restarted monitor first waits for 2.56 us of steady receive clock
   * - eng
     - the engine (counters, pending tables, sequence numbers), the link's
       and the store's engine sides, the egress merge, the LEDs, the register
       file except its kept registers (counts, sticky flags, counter access,
       latency monitor), trace capture
     - SDRAM contents, the link's session (advanced by one) and try number,
       the kept registers, the bridge's eng side, mem, tx, rx and usb logic
     - the link goes down and comes up with a new session; the store's mem
       side is idle because the flush emptied its queues; a counter access in
       flight is dropped without a reply and ``busy`` reads 0 afterwards; the
       bridge ends every access with status 1 until the reset ends
     - flush time, then 16 + 4 ref cycles, then the engine's own table
       initialisation (``init_done``)
   * - mem
     - the SDRAM controller, which re-runs its initialisation
     - SDRAM contents (the reset is far shorter than the 64 ms refresh
       window), the store's engine-side queues and its mem-side queue
       pointers and return buffer
     - the store holds requests in its engine-side queues and issues them
       after initialisation
     - stop time, then 16 + 4 ref cycles, then the controller's
       initialisation
   * - tx
     - the transmit gearing and framer
     - the engine-side transmit queue, so a cut message is sent again whole
     - the link goes down and comes up again through the handshake. Our
       receiver stays aligned, so the retrain count, which counts its
       trainings, does not step
     - 16 + 4 ref cycles, then the gearing restart (24 ref cycles): 1.59 us
       after the request clears
   * - rx
     - as a receive clock loss: the partial message, the word aligner and
       its lane slips
     - the receive FIFO's committed words and write-side pointers, the clock
       monitor's divider, every pending command
     - the link goes down and retrains; the retrain count steps
     - 16 + 4 ref cycles, then the monitor's return step and the gearing
       restart: 1.66 us after the request clears
   * - usb
     - the bridge's usb_clk logic: a partial command, a reply not yet sent,
       the bridge error counts and the domain reset register
     - the bridge's held address, data and write flag, and everything else,
       the register file included
     - a register access already issued to the eng domain completes there,
       and its reply is dropped; the engine, link and store see nothing
     - 16 + 4 ref cycles; after a usb_clk stop, from the second usb_clk
       edge after the return until 16 + 4 ref cycles after ``usb_stopped``
       falls

No port accepts a transfer while the logic behind it is in reset. The egress
merge holds ``rd_ready``, ``rpl_ready`` and ``tx_msg_valid`` low from the
assertion of the eng reset to the first eng_clk edge after its release. No
engine port transfers before ``init_done``, and the link and store state the
same for their ports in their own sections. The register file's ingress merge
offers nothing of its own while the eng reset is asserted, and the bridge ends
every register access with status 1 while the eng domain is in reset. Every
crossing reports not-ready on both sides while either side is in reset.

Start-up
--------

1. Configuration loads the sequencer in its hold state, so every domain is in
   reset. The USB strobes are high and the SDRAM pins are driven by the store's
   reset values.
2. ref, rx and usb are released 20 ref cycles (0.8 us) after configuration,
   plus their synchronizers. The link's ref_clk logic starts the gearing.
3. The PLL locks, and ``lock_ok`` follows 2^8 ref cycles later.
4. eng, mem and tx are released 5 ref cycles after ``lock_ok``. The engine
   clears its tables, the store initialises the SDRAM, and the link trains
   and comes up.

Clock crossings of the top level
--------------------------------

These are the crossings in ``toe_top``, ``toe_resets``, ``toe_egress`` and
``toe_regs``. The link, the store and the USB bridge list the crossings inside
them in their own sections. A two-flop synchronizer is bounded by its
destination clock: the value is seen within two destination cycles of the
first edge that samples the new level, plus the routed delay to the first
flop, which nextpnr reports but does not constrain.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - method
     - bound
   * - ``reset_request[5:0]``
     - bridge (usb_clk level)
     - ref_clk
     - two flops per bit
     - the bridge holds a request for 32 usb_clk cycles (533 ns), longer than
       the 3 ref cycles (120 ns) that two flops need
   * - ``usb_stopped``
     - USB clock monitor
     - sequencer
     - none, both on ref_clk
     - 
   * - ``reset_button_n``
     - pin
     - ref_clk
     - two flops and a 2^16-cycle debounce
     - 
   * - ``pll_lock``
     - PLL
     - ref_clk
     - asynchronous clear, two flops, 2^8-cycle filter
     - 
   * - ``flush_request``
     - ref_clk
     - link and store (eng_clk)
     - request of a request/acknowledge handshake; synchronized by the
       receivers
     - held until the acknowledge is seen
   * - ``flush_done`` (link, store)
     - eng_clk
     - ref_clk
     - acknowledge of the handshake, two flops each
     - held until the request drops
   * - ``mem_stop_request``
     - ref_clk
     - store (mem_clk)
     - request of a request/acknowledge handshake; synchronized by the store
     - held until the acknowledge is seen
   * - ``mem_stopped``
     - mem_clk
     - ref_clk
     - acknowledge of the handshake, two flops
     - held until the request drops
   * - ``ref_rst_n``, ``eng_rst_n``, ``mem_rst_n``, ``usb_rst_n``
     - ref_clk
     - own clock
     - two flops of the own clock for assertion and release; eng and mem are
       also cleared at once by ``lock_ok``
     - assertion and release two own-clock cycles after the sequencer's flop
   * - ``usb_rst_n`` into the sequencer
     - usb_clk
     - ref_clk
     - two flops; the usb request that a stop raised stands until they show
       the net low
     - a level that stays low for at least 16 ref cycles
   * - ``ref_rst_n`` and ``lock_ok`` into ``kept_rst_n``
     - ref_clk
     - eng_clk (kept registers, the bridge's eng side)
     - two flops; the kept registers are cleared synchronously from the
       second, and the bridge's eng side starts no access while it is low
     - two to three eng_clk cycles (60 ns) after either edge of
       ``ref_rst_n``; the ref reset lasts 20 ref cycles, far longer
   * - ``lock_ok`` into the bridge's eng side
     - ref_clk
     - eng_clk
     - two flops; the eng side is cleared synchronously from the second
     - two to three eng_clk cycles after either edge; ``lock_ok`` stays low
       for at least 10.2 us
   * - ``lock_ok``, ``handshake_timeout``
     - ref_clk
     - eng_clk (status and sticky flag registers)
     - two flops per bit; independent status bits, so no coherence is needed
     - 40 ns after the first sampling edge
   * - ``domain_in_reset[5:0]``
     - sequencer and reset synchronizers (ref_clk, eng_clk, mem_clk,
       usb_clk)
     - bridge (usb_clk)
     - asynchronous levels, synchronized inside the bridge
     - the shortest reset (16 ref cycles, 640 ns) is far longer than the
       bridge's synchronizer
   * - ``tx_rst_n``, ``rx_rst_request``
     - ref_clk
     - link (tx_sclk, rx_sclk)
     - asynchronous level; the link takes it through two flops of each
       gearing clock
     - 
   * - ingress (``in_valid``, ``in_data``)
     - link and register file
     - engine
     - none at the top: all on eng_clk; the rx_sclk to eng_clk crossing
       is the link's receive FIFO
     - 
   * - egress (``tx_msg_*``, ``rd_*``, ``rpl_*``)
     - engine, store, egress
     - link and register file
     - none at the top: all on eng_clk; the eng_clk to tx_sclk crossing is the
       link's transmit FIFO
     - 
   * - link status (``link_up``, ``rx_aligned``, ``rx_clock_lost``,
       ``rx_framing_error``, the five counts, ``lane_taps``, ``lane_state``)
     - link
     - register file
     - none: every one is an eng_clk register of the link (its control block,
       or the eng_clk side of its receive status handshake for the taps and
       the lane state)
     - 
   * - register bus (``bus_*``)
     - bridge
     - register file
     - none at the top: the usb_clk to eng_clk handshake is inside the bridge
     - 
   * - trace bus, engine trace and release taps
     - register file, engine
     - trace capture
     - none: all on eng_clk
     - 

The LEDs are registered in the domain of their source (``led_pll_lock`` in
ref_clk, the others in eng_clk), so they add no crossing.

Crossings at the routed delays
------------------------------

This table lists every clock crossing of the RTL of commit b8b7353, whose
crossings are those of 935fb40, which added ``usb_rst_n`` into the
sequencer to release 1.3's. It holds the
top-level crossings above and those that the link, the descriptor store and
the USB bridge list in their own sections. The register file's synchronizers are among the top-level rows,
and trace capture runs on eng_clk alone.

The routed figure is the largest of seeds 1, 2 and 4 in the image summary of
``make image`` at commit b8b7353, the three seeds that finished routing
(runs/image.rst).
``syn/summary.py`` reads nextpnr's report of each seed. The report names one
path for each ordered pair of clocks, the longest, and the summary prints it
as ``crossing A -> B: x ns, bound y ns``, where the bound is the period of the
faster clock. A row therefore shows the figure of its pair of clocks, which
bounds every crossing of that pair, and the summary does not say which
crossing the path belongs to. The summary calls ref_clk
``clk_25m$TRELLIS_IO_IN``, usb_clk ``usb_clk$TRELLIS_IO_IN`` and the link
clocks ``link.rx_sclk`` and ``link.tx_sclk``.

.. list-table:: Clock crossings, routed figures of commit b8b7353
   :header-rows: 1

   * - clocks
     - crossing
     - section
     - method
     - bound (ns)
     - routed (ns)
   * - ref_clk to eng_clk
     - ``flush_request``
     - top, link, store
     - request of a four-phase handshake, two flops in each receiver
     - 20.00
     - 3.04 (seed 4)
   * - ref_clk to eng_clk
     - receive clock running, receive clock lost
     - link
     - two flops each
     - 20.00
     - 3.04 (seed 4)
   * - ref_clk to eng_clk
     - ``lock_ok``, ``handshake_timeout``
     - top, registers
     - two flops per bit, independent bits
     - 20.00
     - 3.04 (seed 4)
   * - ref_clk to eng_clk
     - ``eng_rst_n``
     - top
     - two flops for assertion and release, cleared at once only by
       ``lock_ok``
     - 20.00
     - 3.04 (seed 4)
   * - ref_clk to eng_clk
     - ``ref_rst_n`` and ``lock_ok`` into ``kept_rst_n``
     - top, registers, bridge
     - two flops, the kept registers cleared synchronously from the second
     - 20.00
     - 3.04 (seed 4)
   * - ref_clk to eng_clk
     - ``lock_ok`` into the bridge's eng side
     - bridge
     - two flops, the eng side cleared synchronously from the second
     - 20.00
     - 3.04 (seed 4)
   * - eng_clk to ref_clk
     - ``flush_done`` of the link and the store
     - top
     - acknowledge of the handshake, two flops each
     - 20.00
     - 0.97 (seed 2)
   * - ref_clk to mem_clk
     - ``mem_stop_request``
     - top, store
     - request of a four-phase handshake, two flops
     - 10.00
     - 4.34 (seed 4)
   * - ref_clk to mem_clk
     - ``mem_rst_n``
     - top
     - two flops, cleared at once only by ``lock_ok``
     - 10.00
     - 4.34 (seed 4)
   * - mem_clk to ref_clk
     - ``mem_stopped``
     - top, store
     - acknowledge of the handshake, two flops
     - 10.00
     - 0.92 (seed 1)
   * - ref_clk to rx_sclk
     - rx domain reset (``rx_rst_request``, the clock monitor's hold)
     - link
     - two flops for the request and the hold, cleared at once only by the
       start-up while it holds the divider in reset
     - 6.67
     - 5.69 (seed 1)
   * - ref_clk to rx_sclk
     - RST of the receive IDDRX2F cells
     - link
     - gearing start-up, released while the edge clock is stopped
     - 6.67
     - 5.69 (seed 1)
   * - ref_clk to tx_sclk
     - tx domain reset (``tx_rst_n`` and the gearing's ready)
     - link
     - two flops for the request and the ready, cleared at once only by the
       start-up while it holds the divider in reset
     - 6.67
     - 2.68 (seed 1)
   * - ref_clk to tx_sclk
     - RST of the ODDRX2F cells
     - link
     - gearing start-up, released while the edge clock is stopped
     - 6.67
     - 2.68 (seed 1)
   * - ref_clk to usb_clk
     - ``usb_rst_n``
     - top
     - two flops for assertion and release
     - 16.67
     - 2.84 (seed 4)
   * - ref_clk to usb_clk
     - ``domain_in_reset`` bits 0, 3 and 4
     - top, bridge
     - two flops per bit, independent levels
     - 16.67
     - 2.84 (seed 4)
   * - ref_clk to usb_clk
     - ``lock_ok``
     - bridge
     - two flops, a level low for at least 10.2 us
     - 16.67
     - 2.84 (seed 4)
   * - eng_clk to rx_sclk
     - ``accept``
     - link
     - level from an eng_clk flip-flop, two flops
     - 6.67
     - 1.04 (seed 1)
   * - eng_clk to rx_sclk
     - receive FIFO clear request
     - link
     - request level, two flops
     - 6.67
     - 1.04 (seed 1)
   * - eng_clk to rx_sclk
     - receive status acknowledge
     - link
     - toggle, two flops
     - 6.67
     - 1.04 (seed 1)
   * - rx_sclk to eng_clk
     - receive FIFO committed message count
     - link
     - 16-bit Gray count, two flops
     - 6.67
     - 2.84 (seed 2)
   * - rx_sclk to eng_clk
     - receive FIFO clear state
     - link
     - two-bit code stepping one bit at a time, two flops
     - 6.67
     - 2.84 (seed 2)
   * - rx_sclk to eng_clk
     - receive status (aligned, taps, lane slips and failed lanes,
       ``peer_training``, TRAIN, LINKUP and CREDIT seen with their fields,
       lane check failed, committed words)
     - link
     - toggle request and acknowledge, payload held
     - 6.67
     - 2.84 (seed 2)
   * - rx_sclk to eng_clk
     - accept acknowledgement, the receiver's accept flop
     - link
     - two flops, level
     - 6.67
     - 2.84 (seed 2)
   * - rx_sclk to ref_clk
     - ``rx_sclk`` / 16 toggle
     - link
     - two flops
     - 6.67
     - 0.97 (seed 1)
   * - eng_clk to tx_sclk
     - transmit FIFO write pointer
     - link
     - 3-bit Gray pointer, two flops
     - 6.67
     - 1.43 (seed 2)
   * - eng_clk to tx_sclk
     - transmit FIFO clear request
     - link
     - request level, two flops
     - 6.67
     - 1.43 (seed 2)
   * - eng_clk to tx_sclk
     - link control state (62 bits) and its request
     - link
     - toggle request and acknowledge, payload held
     - 6.67
     - 1.43 (seed 2)
   * - tx_sclk to eng_clk
     - transmit FIFO read pointer
     - link
     - 3-bit Gray pointer, two flops
     - 6.67
     - 1.16 (seed 1)
   * - tx_sclk to eng_clk
     - transmit FIFO clear state, link control acknowledge
     - link
     - two-bit code and toggle, two flops each
     - 6.67
     - 1.16 (seed 1)
   * - eng_clk to mem_clk
     - write queue write pointer, read request pointer
     - store
     - 8-bit and 5-bit Gray pointers, two flops
     - 10.00
     - 2.14 (seed 2)
   * - mem_clk to eng_clk
     - write queue retire pointer, read return pointer
     - store
     - 8-bit and 5-bit Gray pointers, two flops
     - 10.00
     - 2.15 (seed 1)
   * - usb_clk to eng_clk
     - ``request``
     - bridge
     - two flops, level held until the result is taken
     - 16.67
     - 11.70 (seed 1)
   * - usb_clk to eng_clk
     - ``bus_addr``, ``bus_write``, ``bus_wdata``
     - bridge
     - held, used two eng_clk cycles after ``request`` arrives (its own
       bound is the delay of ``request`` plus 40 ns)
     - 16.67
     - 11.70 (seed 1)
   * - eng_clk to usb_clk
     - eng side state
     - bridge
     - two-bit code stepping one bit at a time, two flops
     - 16.67
     - 4.83 (seed 4)
   * - eng_clk to usb_clk
     - held ``bus_rdata``, ``bus_status``
     - bridge
     - held, taken two usb_clk cycles after the state changes (its own
       bound is the delay of the state plus 33 ns)
     - 16.67
     - 4.83 (seed 4)
   * - eng_clk to usb_clk
     - ``domain_in_reset`` bit 1
     - top, bridge
     - two flops
     - 16.67
     - 4.83 (seed 4)
   * - mem_clk to usb_clk
     - ``domain_in_reset`` bit 2
     - top, bridge
     - two flops
     - 10.00
     - 3.67 (seed 2)
   * - usb_clk to ref_clk
     - ``reset_request[5:0]``
     - top, bridge
     - two flops per bit, each request held 32 usb_clk cycles
     - 16.67
     - 8.11 (seed 4)
   * - usb_clk to ref_clk
     - ``usb_clk`` / 16 toggle
     - bridge
     - two flops
     - 16.67
     - 8.11 (seed 4)
   * - usb_clk to ref_clk
     - ``usb_rst_n`` into the sequencer
     - top
     - two flops, a level low for at least 16 ref cycles
     - 16.67
     - 8.11 (seed 4)
   * - rx_sclk to eng_clk
     - receive FIFO words
     - link
     - block RAM, guarded by the committed count
     - pointer
     - none
   * - eng_clk to tx_sclk
     - transmit FIFO entries
     - link
     - LUT RAM, guarded by the write pointer
     - pointer
     - none
   * - eng_clk to mem_clk
     - write queue rows and handles, read requests
     - store
     - block RAM and LUT RAM, guarded by their pointers
     - pointer
     - none
   * - mem_clk to eng_clk
     - read returns
     - store
     - LUT RAM, guarded by the return pointer
     - pointer
     - none
   * - ref_clk to the edge clocks
     - STOP of both ECLKSYNCB, RST of both CLKDIVF
     - link
     - gearing start-up, 8 ref_clk cycles (320 ns) a step
     - sequence
     - none
   * - pin to ref_clk
     - ``reset_button_n``
     - top
     - two flops and a 2^16-cycle debounce
     - none
     - none
   * - PLL to ref_clk
     - ``pll_lock``
     - top
     - asynchronous clear, two flops, 2^8-cycle filter
     - none
     - none

Every figure is inside its bound. The closest are ref_clk to rx_sclk, 5.69
of 6.67 ns, the sequencer's rx hold through the monitor's request across
the die to the rx net's first flop on seed 1, usb_clk to eng_clk, 11.70 of
16.67 ns on seed 1, and usb_clk to ref_clk, 8.11 of 16.67 ns, ``usb_rst_n``
into the sequencer on seed 4. The bridge's payload rows
have a looser bound of their own, which the period bound covers.

The summary gives no figure for the last seven rows:

- Memory contents. nextpnr has no path from the write clock through a
  DP16KD or a LUT RAM to the reading clock. The write is timed in the
  writing clock and the read from its address in the reading clock. The
  bound is the pointer instead. An entry is written no later than the edge
  that moves the pointer, and the reader sees the pointer only through two
  flops of its own clock. The transmit FIFO's entries are 65
  TRELLIS_DPR16X4 in the synthesized netlist.
- ECLKSYNCB STOP and CLKDIVF RST. The report ends these paths at an
  unclocked endpoint (``<async>``), which ``syn/summary.py`` skips, and the
  edge clocks have no timing at all. The start-up sequence holds each step
  for 8 ref_clk cycles. The IDDRX2F and ODDRX2F resets, by contrast, are
  timed as paths into rx_sclk and tx_sclk and appear in the rows above.
- The button pin and the PLL's LOCK have no clock. A path from a pin is
  reported from ``<async>`` and skipped, and a path from LOCK is not
  reported at all.

These cases were checked on small designs placed and routed with the
project's nextpnr-ecp5 0.11.1 outside the project, not on the image. A few
crossings of the other sections are on one clock at the top and are not
crossings in the image. ``rx_rst_request`` and ``tx_rst_n`` come from the
sequencer on ref_clk into the link's ref_clk synchronizers, and
``usb_stopped`` and ``domain_in_reset`` bit 5 stay in their own clocks.
Their paths are timed with ref_clk and usb_clk.

The figures change with every image. For a new image of record, the largest
figure of each pair over the seeds comes from the summary with::

   awk '$1 == "crossing" { sub(":", "", $4); pair = $2 " -> " $4;
        if ($5 > worst[pair]) worst[pair] = $5 }
        END { for (pair in worst) print pair ": " worst[pair] " ns" }' \
     build/image/summary.txt

Only the last column and the commit in the caption and above change, and
every row of one pair takes the same figure. A new crossing in the RTL needs
a row of its own.
