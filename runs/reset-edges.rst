Reset nets cleared by a clock monitor
=====================================

Up to 3fcc3c0 the receive clock monitor's hold cleared the rx reset net at
once, and the USB clock monitor's ``usb_stopped`` cleared the usb reset net
at once, on the grounds that the clock had stopped. A monitor sees a
returning clock only after up to eight cycles of its /16 divider and two
ref_clk flops, so a clock that came back just before the declaration had
its net cleared between two running edges. The receive FIFO's write side and
the bridge's held address, data and pin registers, which are kept across
those resets, then took what the reset cleared on an untimed path. The
transmit net was cleared at once by the start-up's ready, which fell as STOP
rose, so its safety rested on the order of the requests and not on the
structure.

Fix
---

- 5c301da. The hold, the transmit start-up's ready (through one ref_clk
  flop) and ``usb_stopped`` reach their nets through the nets' own two flops.
  The gearing start-up drives STOP and RST from flops and raises a clear two
  cycles after RST, and that clear is the only at-once clear of the rx and
  tx nets, because RST holds the divided clock low whatever the edge clock
  does. A declared loss restarts the receive gearing at once. The usb net
  has no at-once clear.
- 935fb40, after the design review of 5c301da (doc/design_review.rst, Reset
  edge review). RST rises one cycle after STOP, so a clock that returned
  before the loss was declared is stopped cleanly first (E1). The sequencer
  takes a bridge request for at most 64 ref cycles, because a usb_clk that
  stops within the request's 533 ns froze it and held the domain in reset
  for the whole stop (E2). The usb request that a stop raises stands until
  the usb net has been seen low, so a ref reset during the stop no longer
  cancels it (E3, design review D9).
- 7746bcb. ``top_bridge`` stops usb_clk just after the chip runs empty, with
  RD# still low. With the RTL of 935fb40 and its old script it saw three
  replies for four queued reads: the chip handed the first byte of the first
  read over at the second edge after the return, and the reset dropped it.
  The interface now says that a host puts three 0x00 bytes ahead of commands
  sent right after a stop, and the script does so.

Reset structure check
---------------------

``make reset-check`` now fails a net cleared at once by anything but a loss
of lock or a flop that a CLKDIVF's RST gates for two cycles
(runs/reset-check.rst). Its self-test passes the gated case and fails a
monitor's declaration and a clear after one cycle of RST.

.. list-table::
   :header-rows: 1

   * - reset
     - netlist of 3fcc3c0
     - netlist of 935fb40
   * - ref, eng, mem
     - pass
     - pass (ref with the request ages and usb flag, 152 kept elements)
   * - tx
     - fails, 9 bits: cleared at once by ``link.core.tx_gear_ready``, every
       lane's output DDR register
     - passes, cleared at once only by ``link.core.tx_gear_start.clear``
       after two cycles of RST
   * - rx
     - fails, 85 bits in 13 registers: cleared at once by the hold, the
       receive FIFO's write side and both block RAM banks
     - passes, cleared at once only by
       ``link.core.monitor.gear_start.clear`` after two cycles of RST
   * - usb
     - fails, 68 bits in 22 registers: cleared at once by ``usb_stopped``,
       the held address, data and write flag and the pin registers
     - passes, not cleared at once

The check took 56 s on each netlist.

Testbench
---------

Every top-level case now times each fall of the six reset nets against
their clocks, and ``top_reset_clock_edges`` sweeps the stops across both
monitors' thresholds (partner 0.90 to 1.28 us in 20 ns steps, usb_clk 1.95
to 2.35 us in 10 ns steps; the ``_full`` case steps the partner in 10 ns).

.. list-table::
   :header-rows: 1

   * - run
     - rx net falls between edges
     - usb net falls between edges
     - result
   * - CI case, RTL of 3fcc3c0
     - 8 of 20 stops (960 to 1,100 ns)
     - 18 of 41 stops
     - fails, 26 errors, all of them reset net errors
   * - full case, RTL of 3fcc3c0
     - 13 of 39 stops (970 to 1,080 ns, and 1,100 ns)
     - 18 of 41 stops (1,974.7 to 2,214.9 ns between edges)
     - fails, 31 errors
   * - CI case, RTL of 935fb40
     - none; 16 falls, 11 on an edge, 5 with the clock stopped
     - none; 40 falls, all on an edge
     - passes, 1.29 ms in 64 s
   * - full case, RTL of 935fb40
     - none; 32 falls, 23 on an edge, 9 with the clock stopped
     - none; 40 falls, all on an edge
     - passes, 2.38 ms in 122 s

At 3fcc3c0 the lines read, for example::

   usb_rst_n fell at 68740.000 ns, between usb_clk edges at 68738.346 and 68755.014 ns
   link.core.rx_rst_n fell at 96300.000 ns, between rx_sclk edges at 96294.072 and 96300.739 ns

The divider reset check fails a copy of 935fb40 whose hold does not reach
the rx net's flops and whose RST rises with STOP, at the first gearing
restart::

   receive divider reset rose with the clock running (edges at 4408.781 and 4415.448 ns) and the reset released

In the CI case at 935fb40 a partner clock returned between STOP and RST of
a loss restart. ECLKSYNCB takes STOP on an input edge, so one edge-clock
pulse passed, and RST ended the rx_sclk pulse 2.63 ns after its rising
edge. The testbench counts such a single pulse and does not fail it (known
issues).

Requests frozen by a usb_clk stop
---------------------------------

``top_usb_stop_mem`` and ``top_usb_stop_ref`` write a mem or ref reset
request to 0x008 and stop usb_clk 250 ns later for 100 us, inside the
bridge's 533 ns hold of the request.

.. list-table::
   :header-rows: 1

   * - case
     - RTL of 5c301da
     - RTL of 935fb40
   * - ``top_usb_stop_mem``
     - fails: the mem reset lasted 100.04 us, ended 0.37 us after usb_clk
       returned, and the SDRAM model saw no refresh for 7,820 ns
     - passes: the mem reset lasted 2.40 us, ended 2.73 us into the stop,
       and 225 releases left the pins during the stop
   * - ``top_usb_stop_ref``
     - fails: the ref reset lasted 100.68 us and ended 0.77 us after
       usb_clk returned
     - passes: the ref reset lasted 2.72 us and ended 2.81 us into the stop

A copy with a request limit of 128 ref cycles fails the cases' bound of
3.56 us (the mem reset ended 5.29 us into the stop). In
``top_usb_stop_ref`` the ref reset holds the USB clock monitor until 2.8 us
into the stop, so the usb reset comes from a stop declared after the ref
reset, and the request that outlasts a ref reset (design review E3) is not
reached from the pins. A 4 us stop that begins with a ref reset does not
reset the usb domain at all (README, known issues).

Durations
---------

Measured in ``top_reset_tx``, ``top_reset_rx`` and ``top_reset_ref`` with
the RTL of 935fb40, from the bridge's request clearing to the net's release:

.. list-table::
   :header-rows: 1

   * - reset
     - net asserted to released
     - after the request clears
   * - tx
     - 1.96 us
     - 1.59 us
   * - rx
     - 2.04 us
     - 1.66 us
   * - tx of a ref reset
     - 2.04 us
     - 1.65 us
   * - rx of a ref reset
     - 5.44 us
     - 5.05 us, the restarted monitor first waits 2.56 us for a steady clock

Not run: a button press during a usb_clk stop (2.6 ms of debounce), and a
loss of PLL lock with the PLL's outputs still running, which the PLL model
cannot make.
