Chemnitz-DRFM integration notes
===============================

Chemnitz-DRFM is delivered as one hard block, ``drfm``, with its own supply grid and clock trees. The chip places it, feeds its supplies from TopMetal2 and connects its signal pins at the block edge. This page says what the chip has to provide and what it gets.

Outline and pins
----------------

The block is a rectangle 1.6 wide to 1 tall. The sample inputs are on the west edge, the DAC outputs on the east edge, and the configuration stream, resets of the configuration side and scan on the south edge. Signal pins are on Metal2 to Metal5, and the block uses no layer above Metal5 for signals. TopMetal1 carries the block's supply stripes. TopMetal2 is left to the chip.

Supply
------

The block has one supply (``VDD``, 1.2 V nominal) and one ground (``VSS``). Its supply pins are five TopMetal1 stripes per net over the full core height, centred at x = (2k+1)W/10 for k = 0 to 4, with each ``VSS`` stripe beside its ``VDD`` stripe. The chip's TopMetal2 straps must cross every stripe north to south and connect to it with vias over the whole crossing. The block's static drop budget (1.6% at virus power, 2% at 1.25 times it) assumes that the chip delivers the supply at those ten crossings with no further drop. In a hierarchy the chip's own drop adds to the block's, so the chip's budget must leave room for it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - what the chip provides
   * - ``clk``
     - 120 MHz, 0.25 ns setup uncertainty allowed for jitter and skew outside the block
   * - ``cfg_clk``
     - 60 MHz, asynchronous to ``clk``; 25 MHz in scan shift like ``clk``
   * - ``rst_n``, ``cfg_rst_n``
     - asynchronous, active low; both clocks must run for a reset to complete

The port budgets are counted from the mean clock arrival at the block's registers. The block's Liberty views give the clock latency, so the chip's clock tree can balance the block against its other sinks.

Interfaces
----------

The ADC interface delivers a sample in every ``clk`` cycle with 3.3 ns of input delay, and the DAC interface takes one with 3.75 ns of output delay. The configuration stream runs on ``cfg_clk`` with 8.3 ns of input and 9.2 ns of output delay. The ports, packets and registers are in the interface description (Chemnitz-DRFM interface, all sections).

After power-up the host must load the scenario tables before it sets ``CTRL.RUN``. The same holds after a BIST run, which leaves every table entry at zero.

Test
----

Scan uses nine chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 7 are on ``clk`` and chain 8 is on ``cfg_clk``. In shift mode ``scan_en`` and ``scan_mode`` are high, both clocks run at 25 MHz, and the scan ports have 40% of the period as input and output delay. In functional mode ``scan_en`` and ``scan_mode`` must be tied low. The SRAMs are tested by the block's own BIST, started and read over the configuration stream.

Hand-off views
--------------

``make views`` writes the views under ``build/views``: the GDS, a LEF abstract, Liberty timing models at the slow, typical and fast corners (each written in a session of its own), the final netlist, SPEF for each corner and the SDC of each mode.
