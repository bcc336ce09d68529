Run 08: sign-off of the ECO'd database
=======================================

Configuration: ``signoff run signoff/drfm.toml --only timing,layout,crossings --out
build/signoff/eco -j 8`` with ``files`` on ``13_eco`` (run 07). The decks were left out, since run
06's extra DRC rules alone ran for over 45 minutes.

The run's own lines::

    PASS  crossings    6 of 6 items passed, 46 s
    PASS  antenna      1 of 1 items passed, 65 s
    FAIL  slack        setup/func/slow_1p08V_125C: -1.1974 ns (at least 0),
                       u_config.u_request_fifo.read_data[16]$_DFFE_PP_/Q to u_config.u_parser.table_index[0]$_SDFFE_PP0P_/D;
                       23 of 12502 endpoints miss, by 11.21 ns in all
    FAIL  electrical   capacitance/func/slow_1p08V_125C: 66 pins over; worst fanout14176/X 749.8 fF (at most 300)
    FAIL  clocks       slew/func/typ_1p20V_25C: 195.22 ps (at most 150), g_channel[4].u_channel.u_delay_ram.read_word[0]$_DFF_P_/CLK
    PASS  routing      6 of 6 items passed, 303 s
    SIGNOFF FAIL drfm (not signed off): 11 passed; failed: power, ir, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - 12_final (run 06)
     - 13_eco (run 08)
   * - setup, slow (ns)
     - -1.257, 257 endpoints, TNS -117.6
     - -1.197, 23 endpoints, TNS -11.2
   * - hold, func slow / shift slow (ns)
     - -0.008 / -0.413
     - met / met
   * - slew pins over, slow
     - 93
     - 71
   * - capacitance pins over, slow
     - 97
     - 66
   * - ports without a buffer
     - 99
     - 0
   * - clock slew, typical
     - 196.96 ps on 4 pins
     - 195.22 ps on 4 pins
   * - antenna nets
     - 15
     - 0
   * - crossings
     - 4 unlisted, 1 gated synchronizer
     - pass
   * - router markers, opens, shorts
     - 0
     - 0

Diagnosis. The ECO repaired against sign-off's parasitics, but the buffers it added had none, so
``repair_design`` sized them on placement estimates. Routed, a few of them drive 0.5 to 0.75 pF
(``fanout14176``, ``fanout14177``), and the remaining setup misses run through those nets. The
configuration's request FIFO data into the parser's table index, 23 endpoints, is the worst group.

The clock report (``scripts/clock_report.tcl``) on this database, first with the flow's extraction
and then with sign-off's parasitics, shows how far the flow's extraction was off::

    FIGURE skew slow clk: 0.264 ns over 5250 register clock pins (arrival 1.908 to 2.172 ns, mean 2.072, extracted)
    FIGURE skew slow clk: 0.864 ns over 5250 register clock pins (arrival 2.619 to 3.484 ns, mean 2.922, sign-off)
    FAIL sram_offset slow g_channel[4].u_channel.u_table_ram.u_macro: -0.133 ns (window -0.7 to -0.3)
    FAIL sram_offset slow g_channel[2].u_channel.u_delay_ram.u_macro: -0.842 ns (window -0.7 to -0.3)

All ten SRAMs were inside the window on the flow's extraction. On sign-off's parasitics six are,
and the leads range from 0.13 to 0.84 ns. The script now reads sign-off's parasitics when the flow
kept them for that database. Sign-off's own figure for the tree is 0.82 ns of skew and 2.78 ns of
mean latency.

Fix under way: a second round of the same script on ``13_eco`` with this run's parasitics
(``ECO_INPUT=13_eco ECO_OUTPUT=14_eco``), where those nets carry their routed load.

Unchecked: power and IR could not run (bit-blasted netlist ports, see run 06), and drc and lvs were
not run on this database.
