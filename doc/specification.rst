###################################################
Triggered-operation engine prototype: specification
###################################################

The engine holds commands that wait for a counter to reach a threshold and
releases them, in an exact order, as increments arrive. It is written once in
ASIC style. The prototype wraps it for the LFE5U-85F (speed grade 8,
CABGA381) with a source-synchronous LVDS link to a companion board, a
descriptor store in SDR SDRAM, and a register and trace bridge over a USB
FIFO. This document settles what the plan left open. Port lists are in the
interface document and pins in the pin and bank plan.

Each external interface has its timing budget in the section named below, or
needs none. No pin figure has been measured on a board, and nextpnr times no
pin path, so every budget rests on the sources given.

.. list-table:: Timing budgets of the external interfaces
   :header-rows: 1

   * - interface
     - budget
     - figures
   * - LVDS link, receive (``rx_clk``, ``rx_frame``, ``rx_data``)
     - LVDS link, Pin timing budget (Receive eye, Capture within a bit)
     - The bit time is from the requirements. The IDDRX2F data valid window
       is from the technical note's 400 MHz example and **assumed** to hold
       at 300 MHz. The DELAYF step, bank bridge skew, board and partner
       launch are **assumed**.
   * - LVDS link, transmit (``tx_clk``, ``tx_frame``, ``tx_data``)
     - LVDS link, Pin timing budget (Transmit and the partner's receiver)
     - The ODDRX2F transitions are from the technical note's example and
       **assumed** to hold at 300 MHz. Bank bridge skew and board are
       **assumed**.
   * - SDR SDRAM (``sdram_*``)
     - Descriptor store, Pin timing budget and Part and timing figures
     - Organisation and refresh are from the IS42S32160F and IS42S32160C data
       sheets. AC timing is from the IS42/45VM32160D data sheet and
       **assumed** for the F part. FPGA clock-to-pad, input register and
       board are **assumed**.
   * - USB FIFO bridge (``usb_*``)
     - USB bridge, Pin timing budget
     - The 60 MHz clock is from the requirements. Every chip, FPGA and board
       figure is **assumed**, because the FT232H timing table could not be
       read.
   * - 25 MHz reference (``clk_25m``)
     - None needed. It is only the PLL reference, asynchronous to every
       other clock (Clocks and resets, PLL settings).
     - PLL input and VCO ranges from the family data sheet as an article
       quotes them
   * - reset button (``reset_button_n``)
     - None needed. It passes two flops and a 2.6 ms debounce in ref_clk
       (Clocks and resets, Resets).
     - none
   * - LEDs (``led_*``)
     - None needed. They are registered outputs with no timing relation to
       the board.
     - none

.. include:: spec/formats.rst
.. include:: spec/engine.rst
.. include:: spec/slice_pipeline.rst
.. include:: spec/cancel.rst
.. include:: spec/router_arbiter.rst
.. include:: spec/link_layer.rst
.. include:: spec/link.rst
.. include:: spec/link_pins.rst
.. include:: spec/descriptor_store.rst
.. include:: spec/clocks_resets.rst
.. include:: spec/registers.rst
.. include:: spec/usb.rst
.. include:: spec/trace.rst
.. include:: spec/resources.rst
.. include:: spec/latency.rst
.. include:: spec/models.rst
.. include:: spec/top_testbench.rst
.. include:: spec/vectors.rst
