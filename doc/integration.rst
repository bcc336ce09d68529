Chemnitz-DRFM integration notes
===============================

Chemnitz-DRFM is delivered as one hard block, ``drfm``, with its own supply grid and clock trees. The chip places it, feeds its supplies from TopMetal2, connects its signal pins at the block edge and balances its two clock pins against the block's insertion delay. This page says what the chip has to provide and what it gets. The figures are read from the routed database after the third ECO round of run 23 (``15_eco``), the build of release 1.1.1, and from the views written from it.

Release 1.2 changes the block's function in three places. ``STATUS`` bit 9, ``DAC_CLIP``, flags a clipped DAC sample, and ``ID`` bits 15:8, the revision, read 0x02, so ``ID`` reads 0x4452_0205 (0x4452_0105 in releases 1.0 to 1.1.1). ``cfg_in_ready`` falls with ``cfg_rst_n`` itself, so a host that the configuration reset restarts may present its first header at once (resets, below). A chirp start takes ``CTRL`` as one whole, so a write of ``RUN`` with ``FRAME_RESTART`` acts at one commit (interface, where requests meet). Ports, pins, outline, clocks, constraints and modes are those of release 1.1.1, and the clock tree is release 1.1.1's: in run 26's views the mean ``clk`` register arrival from an ideal edge at the pin is 2.143, 1.365 and 0.926 ns at slow, typical and fast, and that of ``cfg_clk`` 0.986, 0.668 and 0.475 ns, within 1 ps of release 1.1.1's, so the insertion delays below stand. The figures on this page are release 1.1.1's unless a release 1.2 figure is named.

Outline and layers
------------------

The die is 2,660.16 x 1,674.54 um and the core 2,640.00 x 1,651.86 um, with its lower left corner at (10.08, 11.34) um. Signals are routed on Metal1 to Metal5, and TopMetal1 carries the block's supply stripes. The abstract obstructs Metal1 to TopMetal1 over the block, up to y = 1,663.83 um. TopMetal2 is left to the chip. The north edge has no pins.

Supply
------

The block has one supply (``VDD``, 1.2 V nominal) and one ground (``VSS``). Supply enters only at five tap stripes per rail on TopMetal1, each 12 um wide and running over the full core height (y = 11.34 to 1,663.20 um). The stripes lie at x = (2k+1)W/10 from the core's west edge (W = 2,640 um), with each ``VSS`` stripe 16 um east of its ``VDD`` stripe. The positions below are those of the supply pins in ``15_eco``.

.. list-table::
   :header-rows: 1

   * - tap
     - ``VDD`` centre (um)
     - ``VSS`` centre (um)
   * - 0
     - 274.08
     - 290.08
   * - 1
     - 802.08
     - 818.08
   * - 2
     - 1,330.08
     - 1,346.08
   * - 3
     - 1,858.08
     - 1,874.08
   * - 4
     - 2,386.08
     - 2,402.08

The chip's TopMetal2 straps must cover every stripe over its full height and connect to it with vias over the whole crossing. The block's static drop budget (1.6% at virus power, 2% at 1.25 times it) assumes that the chip delivers the supply at these ten stripes with no further drop. In a hierarchy the chip's own drop adds to the block's, so the chip's budget must leave room for it.

Inside the block, the core grid's stripe pairs stand every 132 um, and a pair that would straddle a macro's keep-out edge stands off it: the pair west of the scenario tables lies at x = 1,690 and 1,706 um (specification, power grid). These are not pins. The tap positions follow the formula above, but the chip should take them from the LEF of the views it receives, not from this table.

Pins
----

West and east pins are on Metal3 at a pitch of 3.36 um, south pins on Metal2 at a pitch of 2.88 um. The positions are the pin centres along the edge, from ``15_eco``.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - from (um)
     - to (um)
   * - west
     - ``adc_i[11:0]``, ``adc_valid``, ``adc_chirp``, ``clk``, ``rst_n``, ``adc_q[11:0]``
     - Metal3
     - y = 792.12
     - y = 882.84
   * - east
     - ``dac_i[15:0]``, ``dac_valid``, ``dac_q[15:0]``
     - Metal3
     - y = 783.72
     - y = 891.24
   * - south
     - ``cfg_clk``, ``cfg_rst_n``, ``cfg_in_data[31:0]``, ``cfg_in_valid``, ``cfg_in_ready``
     - Metal2
     - x = 1,201.92
     - x = 1,302.72
   * - south
     - ``cfg_out_data[31:0]``, ``cfg_out_valid``, ``cfg_out_ready``
     - Metal2
     - x = 1,305.60
     - x = 1,400.64
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - Metal2
     - x = 1,403.52
     - x = 1,458.24

The LEF carries no antenna areas for the pins (the abstract writer writes none), so the chip's router can't judge the gate area behind a pin, nor the block the wire that the chip joins to it. Every input pin drives a buffer next to it, and every output pin is driven by one. The chip should put an ``sg13g2_antennanp`` diode beside each gate that a block output drives and check its own nets into the block's inputs in the chip's GDS. Inside the block, the kit's antenna deck and a stricter reading of it, which counts only a net's own diodes as protection, both find no marker (``scripts/antenna_strict.sh`` on run 23's GDS).

Clocks
------

Both clock trees are inside the block. The chip drives ``clk`` at 120 MHz and ``cfg_clk`` at 60 MHz, asynchronous to each other, and both at 25 MHz in scan shift. The setup uncertainty that the block allows for jitter and skew outside it is 0.25 ns on ``clk`` and 0.5 ns on ``cfg_clk``, and the hold uncertainty 0.05 ns on both. ``cfg_clk`` may stop outside a reset. The request word taken at the last edge before it stops then waits until the clock runs again, and so does every response.

The port budgets count from the mean clock arrival at the block's registers, so that is the insertion delay that the chip's tree must balance: the chip's own sinks that exchange data with the block should see their clock edge at the time the block's registers do. The table gives the mean register arrival from the clock pin, midway between the early and late arrival, on the extraction of ``15_eco``. It is measured with an ideal edge at the pin; with a ``sg13g2_buf_4`` driving the pin, as sign-off times the block, the mean arrival includes that buffer and rises to the second figure. The Liberty views carry the minimum and maximum clock tree path, where the minimum belongs to the SRAM clock pins, which are clocked about 0.3 to 0.6 ns ahead of the registers.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean register arrival (ns)
     - with ``sg13g2_buf_4`` at the pin (ns)
     - Liberty min / max clock tree path (ns)
     - pin capacitance (pF)
   * - ``clk``
     - slow
     - 2.142
     - 2.487
     - 1.554 / 2.449
     - 0.243
   * - ``clk``
     - typical
     - 1.364
     - 1.541
     - 1.008 / 1.586
     - 0.223
   * - ``clk``
     - fast
     - 0.926
     - 1.016
     - 0.693 / 1.096
     - 0.203
   * - ``cfg_clk``
     - slow
     - 0.986
     - 1.374
     - 0.927 / 1.128
     - 0.318
   * - ``cfg_clk``
     - typical
     - 0.667
     - 0.860
     - 0.631 / 0.756
     - 0.287
   * - ``cfg_clk``
     - fast
     - 0.475
     - 0.574
     - 0.449 / 0.534
     - 0.256

The register arrivals on ``clk`` spread over 0.58 ns at the slow corner and 0.26 ns at fast (the project's clock report, within its budgets of 0.80 and 0.33 ns), which the block's own timing accounts for. The mean register arrival on ``clk`` was 0.65 ns later at slow in release 1.0 (2.793 ns from an ideal edge) and 0.16 ns earlier in release 1.1 (1.982 ns), so a chip balanced to either must move its own sinks by the differences that the README tabulates.

Port budgets
------------

Each budget is counted from the mean register arrival of its clock. An input delay is the time that the chip may take after that edge until the pin settles, and an output delay is the time that the chip needs from the pin to its own capture, setup included. The minimum budgets of 0 ns mean that the chip must hold inputs until the edge at the registers, and that it sees outputs change no earlier than that edge. Inputs are timed with a ``sg13g2_buf_4`` driving them and outputs with a load of 0.015 pF.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - clock
     - max (ns)
     - min (ns)
   * - ``func``
     - ``adc_i``, ``adc_q``, ``adc_valid``, ``adc_chirp`` (in)
     - ``clk``
     - 3.3
     - 0.0
   * - ``func``
     - ``dac_i``, ``dac_q``, ``dac_valid`` (out)
     - ``clk``
     - 3.75
     - 0.0
   * - ``func``
     - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready`` (in)
     - ``cfg_clk``
     - 8.3
     - 0.0
   * - ``func``
     - ``cfg_in_ready``, ``cfg_out_data``, ``cfg_out_valid`` (out)
     - ``cfg_clk``
     - 9.2
     - 0.0
   * - ``shift``
     - ``scan_in[7:0]`` (in), ``scan_out[7:0]`` (out)
     - ``clk``
     - 16.0
     - 0.0
   * - ``shift``
     - ``scan_in[8]`` (in), ``scan_out[8]`` (out)
     - ``cfg_clk``
     - 16.0
     - 0.0

The resets are asynchronous and bounded by one core period from the pin (8.333 ns in ``func``, 40 ns in ``shift``). In functional mode the scan ports, and in shift mode the functional ports, carry nothing and are bounded the same way.

Resets
------

Each domain has its own active-low reset port, ``rst_n`` for the core and ``cfg_rst_n`` for configuration, and each port is synchronized into both clock domains. A reset takes hold at the second rising edge of a domain's clock after the port falls and is released at the fourth edge after it rises (the synchronized reset changes at that edge, and registers act on it from the next one). Any pulse that reaches the synchronizer is stretched to at least two cycles, but both clocks must run for a reset to complete, because the ``clk`` side of the crossing FIFOs leaves reset only after it has seen the ``cfg_clk`` side enter and leave it.

At power-up the chip should:

#. start both clocks with ``rst_n`` and ``cfg_rst_n`` low, and keep them low for at least four ``cfg_clk`` cycles,
#. release both (in any order) and wait until ``cfg_in_ready`` is high,
#. optionally run the memory BIST, which leaves every table at zero,
#. load the scenario tables, ``FRAME_LAST`` and the input correction (with ``CTRL.CORR_APPLY``),
#. set ``CTRL.RUN``, with ``CTRL.FRAME_RESTART`` if the frame must start at entry 0.

.. list-table::
   :header-rows: 1

   * - reset alone
     - clears
     - keeps
   * - core (``rst_n``)
     - every ``clk`` register (registers to their reset values, channels off, entry index 0, ``RUN`` clear, BIST idle, ``dac_*`` at zero until new samples arrive), both FIFOs, the parser and any packet in progress
     - SRAM contents. The framing on ``cfg_clk`` keeps counting, so the rest of an interrupted packet is dropped at the port
   * - configuration (``cfg_rst_n``)
     - the framing, both FIFOs, the parser, any partly assembled table entry and any read-back in progress
     - registers, tables, channels, BIST and the sample path, which runs on undisturbed

While either domain is in reset, ``cfg_in_ready`` and ``cfg_out_valid`` are low. ``cfg_in_ready`` falls with ``cfg_rst_n`` itself, at most 3.58 ns after the reset pin at the slow corner (``scripts/reset_ready.tcl`` on run 26's ``16_release``), so a host that the configuration reset restarts can present its first header once the pulse has ended and that time has passed, and the header is taken once the block is out of reset. After ``rst_n`` falls, both fall at the latest at the third ``cfg_clk`` edge, and words taken before then are counted by the framing. A read-back in flight at a reset is lost, so the host should time out and repeat it.

Configuration stream
--------------------

Requests and responses are 32-bit words on ``cfg_clk`` with the usual valid/ready rule: a word moves at a rising edge at which valid and ready are both high, and the sender holds a word and its valid until it moves. ``cfg_in_ready`` is a register that depends on the block's state alone, never on ``cfg_in_valid`` in the same cycle. Request words cross to ``clk`` through an 8-word FIFO, and ready falls while the FIFO and the words on their way to it would fill it. With responses taken as they come, ``cfg_in_ready`` stays high for register writes and table loads sent at one word per ``cfg_clk`` cycle, except while a table access waits for BIST or for chirp starts in consecutive cycles. Responses wait for ``cfg_out_ready``. The response FIFO holds eight words and its output register one more. The parser stops at the first response word that does not fit, and every packet behind it waits, so the request FIFO fills and ``cfg_in_ready`` falls. No word is lost or reordered. The packets, registers and the outcome of every collision are given in the interface description (Chemnitz-DRFM interface, all sections).

Test
----

Scan uses nine chains, ``scan_in[k]`` to ``scan_out[k]``, each within one clock domain. In shift mode ``scan_en`` and ``scan_mode`` are high and both clocks run at 25 MHz. ``scan_mode`` high also hands the resets from the synchronizers to the reset ports, so the tester controls them. In functional mode ``scan_en`` and ``scan_mode`` must be tied low. The chain lengths are those that the scan flush test traced in release 1.1.1's ``15_eco`` and in release 1.2's ``16_release`` (run 26), where the four new registers lengthen chain 3 by one and chain 5 by three.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops each, release 1.1.1
     - flip-flops each, release 1.2
   * - 0
     - ``clk``
     - 656
     - 656
   * - 1, 2, 4, 6 and 7
     - ``clk``
     - 657
     - 657
   * - 3
     - ``clk``
     - 657
     - 658
   * - 5
     - ``clk``
     - 657
     - 660
   * - 8
     - ``cfg_clk``
     - 361
     - 361

The SRAMs are tested by the block's own BIST over the configuration stream: write ``BIST_CTRL.START``, poll ``BIST_STATUS`` until ``DONE`` is set, then read the fail bits. A run takes 7,700 ``clk`` cycles (64 us), and ``DONE`` first reads 1 in the 7,700th cycle after the cycle in which the parser carries out the start. BIST clears ``CTRL.RUN`` and leaves every table entry at zero, so the tables must be loaded again afterwards.

Sign-off and estimates
----------------------

Release 1.1.1 is signed off: the whole sign-off of ``15_eco`` in run 23 and its release run end SIGNOFF PASS, and the project's own checks pass. Release 1.2 is signed off: one ``make signoff`` from a clean checkout ran to its end with SIGNOFF PASS at both configurations and every one of the project's own checks passing, and its release run ends SIGNOFF PASS with the record compared (run 27). The table gives release 1.1.1's figures. Release 1.2's are the same to the picosecond for setup, hold and register skew, and its power at the virus workload is 131.5 mW, of which clock 20.9 mW, as for release 1.1.1.

.. list-table::
   :header-rows: 1

   * - item
     - status
     - figure
   * - setup, both modes, three corners
     - signed off
     - +0.166 ns worst (``func``, slow)
   * - hold, both modes, three corners
     - signed off
     - +0.101 ns worst (fast)
   * - DRC, LVS, antenna, routing
     - signed off
     - 0 markers. The SRAMs are black boxes, and the kit's extra DRC rules were not run
   * - slew, capacitance and fanout
     - signed off
     - no pin over its limit at any corner
   * - clock slew
     - signed off
     - 85 ps worst at typical against 150
   * - register clock skew and SRAM clock lead
     - met (the project's own clock report)
     - skew 0.575 ns at slow and 0.257 ns at fast against 0.800 and a scaled 0.327 ns. All ten SRAM clocks lie inside their lead window at both corners, the nearest to an edge 36 ps inside at slow and 11 ps inside at fast
   * - power
     - estimate
     - 131.5 mW, of which clock 20.9 mW and SRAMs 49.7 mW, at the typical corner only, from a simulation without cell delays (no glitch power). The SRAMs are timed on the kit's slow, typical and fast views, but their power share rests on the typical view's power tables alone
   * - static drop
     - signed off at typical
     - 0.149% (1.79 mV) at virus power from sign-off. The block's own analysis, on the kit's layer resistances, agrees (1.80 mV on VDD, 1.59 mV on VSS; run 23's record), and at 1.25 times the virus power gives 2.25 mV on VDD and 1.99 mV on VSS against 24 mV, for release 1.2 as for release 1.1.1 (run 27's record, with the maps of both workloads)
   * - current density
     - not checked
     -

Hand-off views
--------------

``make views`` writes the views from the flow's final database into ``build/views``, and checks that they read back alone in a fresh session: the abstract with its supply pins, the timing models, the netlist with its SPEF, and each SDC, which must give the same constraint counts and slack as the constraints it was written from.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``drfm.gds``
     - layout, as streamed by the flow
   * - ``drfm.lef``
     - abstract with signal pins, supply pins on TopMetal1 and obstructions up to TopMetal1
   * - ``drfm.v``
     - final netlist
   * - ``drfm_slow.lib``, ``drfm_typical.lib``, ``drfm_fast.lib``
     - timing models in ``func`` mode without input drivers, each corner written in a session of its own
   * - ``drfm_slow.spef``, ``drfm_typical.spef``, ``drfm_fast.spef``
     - parasitics of the final netlist
   * - ``drfm_func.sdc``, ``drfm_shift.sdc``
     - constraints of each mode, for the netlist with the kit's Liberty

The kit's extraction rules hold one process corner, so the slow and fast SPEF are the typical extraction with its capacitance scaled by 1.12 and 0.88, as sign-off does. A clock-to-output arc of a Liberty view need not be the earliest path at its corner, so the chip's hold check at the block's outputs should use the earliest change below rather than the fast view's arc. Both are measured from an ideal edge at the clock pin, at the fast corner and 0.015 pF of load, on release 1.2's ``16_release`` with its views (``scripts/output_timing.tcl``, run 27). For the data outputs the two agree within 50 ps; the two handshake outputs change up to 0.73 ns before the view's arc says. Release 1.1.1's figures (run 23) are the same for the DAC outputs and up to 11 ps earlier for the others.

.. list-table::
   :header-rows: 1

   * - outputs
     - fast Liberty arc, smallest (ns)
     - earliest change, static timing (ns)
   * - ``dac_i``, ``dac_q``, ``dac_valid``
     - 1.283
     - 1.307
   * - ``cfg_out_data``
     - 0.982
     - 1.030
   * - ``cfg_out_valid``
     - 1.912
     - 1.459
   * - ``cfg_in_ready``
     - 1.771
     - 1.044

The SDC files need nothing outside the views, and they name their units (ns, pF). The port budgets are written against one register clock pin per clock (``-reference_pin``), the one nearest the mean arrival at all three corners at once, while sign-off picks the nearest register at each corner. On the netlist and SPEF of run 23's ``15_eco`` the SDC files gave the slack of the project's constraints read in the same way exactly (the views check). Against sign-off they differ where a port path is the worst:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - hand-off SDC (ns)
     - sign-off (ns)
   * - ``func``, typical, setup
     - 2.3296
     - 2.3349
   * - ``shift``, fast, setup
     - 22.5626
     - 22.5575

Every other worst slack, hold included, agrees to within 1.2 ps, and the two above differ by 5 ps. The likely cause is the single reference pin of the hand-off SDC against sign-off's choice at each corner; it was not traced on this build.
