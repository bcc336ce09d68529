Run 01: clock tree and SRAM clock lead
=======================================

Configuration: ``make cts`` (``flow/clock_tree.tcl``), cluster size 8, cluster diameter 60 um,
buffer distance 100 um, ``sg13g2_buf_16`` root, no non-default rule, hold margin 0.1 ns.

The 30 SRAM clock pins are taken off ``clk`` before the tree is built and hung on the register
tree afterwards, one ``sg13g2_buf_8`` below each macro, on the tree net whose arrival plus the
buffer's delay lands closest to 0.5 ns ahead of the mean register arrival. The builder itself
treats every macro clock pin as a balanced sink, which would leave the macros' 1.04 ns input hold
(slow corner) to hold buffers alone.

What the tool reported::

    [INFO CTS-0018]     Created 752 clock buffers.
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 17.
    [INFO CTS-0013]     Maximum number of buffers in the clock path: 18.
    mean register arrival 3.042 ns, SRAM clock target 2.542 ns
    [INFO RSZ-0046] Found 655 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 895 hold buffers.

The clock report (``scripts/clock_report.tcl`` on ``09_clock_tree.odb``, placement parasitics)::

    FIGURE skew slow clk: 0.944 ns over 5250 register clock pins (arrival 2.655 to 3.599 ns, mean 3.031, placement)
    FAIL sram_offset slow g_channel[3].u_channel.u_delay_ram.u_macro: -0.292 ns (window -0.7 to -0.3)
    FIGURE skew slow cfg_clk: 0.294 ns over 361 register clock pins (arrival 1.508 to 1.802 ns, mean 1.699, placement)

Nine of the ten SRAMs lead by 0.30 to 0.65 ns at the slow corner, and channel 3's delay line by
0.29 ns. The selection weighs each micron between the tree net and the SRAM as a picosecond, which
pulls the delay lines toward the nearer, later nets.

The skew of 0.94 ns at the slow corner comes from the gated branches. The datapath registers behind
the five clock gates (mixer, gain, oscillator) arrive at about 2.8 ns, the ungated registers at 3.0
to 3.6 ns, with the delay-line collars at the lane tops the latest. The builder balances the gated
trees against the ungated one only coarsely (6 to 7 buffers below each gate against 17 to 18 on the
ungated path).

.. list-table::
   :header-rows: 1

   * - slow corner
     - 08 (ideal clocks)
     - 09 before repair
     - 09 after repair
   * - setup WNS / TNS (ns)
     - -0.083 / -0.10
     - -0.213 / -1.13
     - -0.028 / -0.03
   * - hold WNS (ns)
     - -0.605
     - -0.284
     - +0.078
   * - utilization
     - 51.6%
     - 53.2%
     - 53.5%

Unchecked: the skew was not reduced. Delaying each clock gate's input by about 0.3 ns (buffers ahead
of the gate's CLK pin after the tree) would bring the gated branches to the ungated mean, and a
smaller distance weight would bring channel 3's delay line into the window. Both wait for the next
tree run, since the routed stages were already under way.
