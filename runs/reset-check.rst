Reset structure
===============

A ref reset is allowed in traffic, and the limits must then change at an
eng_clk edge, as a bus write changes them. The kept registers were eng_clk
flops cleared asynchronously by ``kept_rst_n``, which fell with ``ref_rst_n``
through the asynchronous clear of its synchronizer, and every slice
registers the limits on every edge. An edge inside the change could give a
slice a chain limit of 0 or 48, or a fan-out limit of 4 to 7 or 12 to 15,
for a cycle, and each slice a different one. No zero-delay simulation shows
this, so the test is a check of the structure of the synthesized netlist.

``syn/check_resets.py`` starts from each domain's hold flop in the reset
sequencer, follows the asynchronous clears through the reset synchronizers,
and lists every register outside the reset that samples, on the same clock,
a register that the reset clears asynchronously (through logic, on its data,
enable or synchronous reset). It fails on any such register of the ref
reset's own, and prints the others. A cell type it does not know, a missing
root, clock or netlist is an error. Its self-test synthesizes
``tests/cases/reset_check_async.sv``, which must fail and name
``limit_copy``, and its twin with a synchronous clear, which must pass.

Fix (acdc864): ``ref_rst_n`` passes two plain synchronizer flops in eng_clk,
and the kept registers are cleared synchronously from the second.

.. list-table::
   :header-rows: 1

   * - netlist
     - ref reset
   * - RTL of 7c5f13f
     - fails, 86 bits in 4 registers: the slices' ``chain_input`` and
       ``fanout_input`` (merged into one set by synthesis) from
       ``cfg_chain_limit`` and ``cfg_fanout_limit``, ``bus_rdata`` from the
       three kept registers and ``cfg_seq_start`` from ``sequence_start``
   * - RTL of acdc864
     - passes

``make synth`` took about 4 minutes and the check about 5 s. On the netlist
of acdc864 the other resets give (registers outside the reset that sample
what it clears asynchronously): eng 675 registers (20,556 bits), mem 22, tx
10, rx 39 and usb 24. Most are data registers of the domain that its logic
reloads before use. Those that keep a value across the reset are listed in
the README's known issues, not mended. Within the ref reset, 18 bits of the
sequencer's usb domain sample the USB clock monitor on ref_clk, the clock
that asserts the ref reset, and the rx and tx registers that the ref reset
holds through the link's gearing start-up are counted with the rx and tx
resets' own findings.
