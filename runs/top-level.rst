Top-level regression and full-load run
======================================

The top-level testbench drives the real top level through its pins with the
partner model, the SDRAM model, the bridge chip model and written-in-house
models of the ECP5 primitives, under Verilator. The reference model is run on
the messages the prototype acknowledged, with the register counter accesses
put where the engine's ingress took them, and its output is compared with
what the partner received. Release latency is measured at the pins, and every
register access goes through the USB pins with the host library.

Regression
----------

At commit 6ada8a1, whose slice FIFOs hold their head records in flops, ``make
toptb-quick`` gave 27 passed and 0 failed with all 17 planted testbench faults
caught, ``make toptb-full`` gave the same figures as below (maximum 1,063 ns,
mean 668 ns, none over 2 us, 19,519 releases), ``make toptb-netlist`` passed
(``top_smoke`` on the synthesized netlist, 46 releases, maximum 1,018 ns, 80
s), ``make toptb-icarus`` passed, and ``make toptb-coverage`` gave 98.2% of
3,228 lines (3,170) with all 27 cases passing; its first attempt stopped when
the C++ compiler was killed while four nextpnr runs and the full-length runs
shared the machine, and it passed when run again beside two nextpnr runs. At
commit 3fc5fc7 the same targets gave the same results, coverage 98.2% of 3,212
lines. The record below is of commit 227396c.

``python3 tb/top/run.py`` at commit 227396c gave 26 passed and 0 failed, and
``--faults`` caught all 17 planted testbench faults. The new cases since the
last record:

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - ``top_s6_worst_burst`` (eight bursts of two fan-out-5 triggers)
     - pass, 1,445 ns worst release
   * - ``top_s7_one_bank_burst`` (every burst handle in one SDRAM bank)
     - pass, 1,418 ns worst release
   * - ``top_r8_tx_reset_short``
     - pass; failed on the link before its output register reset changed
   * - ``top_reconfigure``, ``top_stale_aged``
     - pass; both failed on the link before the session rule and the
       five-bit try numbers
   * - ``top_registers``, ``top_bridge``, ``top_counter_write``,
       ``top_latency``, ``top_trace``
     - pass
   * - ``top_reset_<domain>`` for ref, eng, mem, tx, rx and usb, now
       requested through the register bus
     - pass

The release bound at the stated worst burst moved as follows, each step
measured with the same cases:

.. list-table::
   :header-rows: 1

   * - tree
     - ``top_s6_worst_burst``
     - ``top_s7_one_bank_burst``
   * - before (commit 0bc5b1b)
     - 2,018 ns
     - 
   * - store's idle read cut to 240 ns (8ee2bd8)
     - 2,032 ns
     - 2,352 ns
   * - two descriptor copies (cc42d5b)
     - 1,965 ns
     - 2,005 ns
   * - with the release horizon and the shorter link paths (d5d418f)
     - 1,738 ns
     - 1,698 ns
   * - transmit queue taking a RELEASE every 80 ns (227396c)
     - 1,445 ns
     - 1,418 ns

The fixed release path, one release with nothing queued:

.. list-table::
   :header-rows: 1

   * - part
     - before
     - now
   * - receive pins to engine ingress
     - 218 ns
     - 98 to 172 ns
   * - engine
     - 200 ns
     - 200 ns
   * - descriptor store
     - 480 ns
     - 240 ns idle
   * - egress merge
     - 20 ns
     - 20 ns
   * - transmit queue to pins
     - 233 ns
     - 40 to 60 ns

``top_latency`` reads the release latency monitor through the bridge after
its traffic. Its sample count (129), maximum (32 engine cycles) and histogram
equal the figures measured at the engine boundary, and the largest latency
at the pins, 1,045 ns, lies inside the 1,032 to 1,145 ns that the monitor's
maximum and the measured offsets allow (152 to 232 ns from the receive pins
to the engine, 240 to 253 ns from the transmit link to the pins). That run
was on the tree of b5032c4, before the shorter transmit queue, so the
transmit offset is now smaller.

Full-load run
-------------

``make toptb-full`` at commit 227396c simulated 10 ms of the full-load
profile (520,000 messages) in 641 s, and every record matched the model.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 45ba13d
     - commit 227396c
   * - INC rate at the receive pins, to the hot counter
     - 50.00 M/s, 25.00 M/s
     - 50.00 M/s, 25.00 M/s
   * - POST rate
     - 2.00 M/s
     - 2.00 M/s
   * - RELEASE rate at the transmit pins
     - 1.95 M/s
     - 1.95 M/s (19,519 over 9,996 us)
   * - release latency at the pins, maximum and mean
     - 1,367 ns, 939 ns
     - 1,063 ns, 668 ns
   * - over 2 us
     - 0
     - 0

Excerpt of ``build/toptb/full.txt``::

    release latency, INC to RELEASE at the pins: 19519 measured, maximum 1063 ns, mean 668 ns
    over 2 us: 0
    histogram (100 ns bins):
        500 to   599 ns  306
        600 to   699 ns  14355
        700 to   799 ns  4586
        800 to   899 ns  261
        900 to   999 ns  9
       1000 to  1099 ns  2

19,519 of the 20,000 POSTs had been released when the run ended.

Netlist, four-state run and coverage
------------------------------------

``make toptb-netlist`` at commit 227396c synthesized the whole top with
``synth_ecp5 -nowidelut`` and ran ``top_smoke`` on the netlist with the
in-house primitive models, DP16KD in its x36 mode included: pass, 46
releases equal to the model, in 141 s. ``make toptb-icarus`` ran
``top_reset_usb`` four-state in Icarus: pass, no unknown control output
after reset. Before the kept-register synchronizer started at its
configuration value, the engine's first sequence number and the limits were
unknown there.

``make toptb-coverage`` at commit 227396c gave 97.8% of the RTL's lines
(3,132 of 3,202) over the regression, the bridge, register file and trace
capture included. The lowest files are ``toe_resets.sv`` (86.9%),
``toe_link_rx_read.sv`` (93.7%), ``toe_link_ctrl.sv`` (93.9%),
``toe_dstore_core.sv`` (94.9%) and ``toe_trace.sv`` (96.0%).
