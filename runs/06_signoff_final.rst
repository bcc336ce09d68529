Run 06: first whole sign-off run, on 12_final
==============================================

Configuration: ``signoff run signoff/drfm.toml --out build/signoff/full -j 8`` with ``files.odb``
and ``files.gds`` on ``12_final`` (run 05), before the ECO stage existed in working form.

Placement, grid, routing (no router marker, no open or short), parasitics, corners, macros,
constrained, sdc, exceptions, design, size, structure, equiv, rtl, goals and lvs passed (17 in
all), with the GDS matching the database (drc's ``gds/wires`` and ``gds/cells``). What failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -1.257 ns at slow (257 endpoints), hold -0.008 ns func slow, -0.41 ns shift
     - long nets with 3.8 ns slew, delay-line ``A_DIN`` hold, scan inputs in shift mode
   * - electrical
     - 93 slew and 97 capacitance pins at slow, 99 ports without a buffer
     - nets the flow's extraction showed as short, no port buffers in the flow
   * - clocks
     - 197 ps clock slew at typical on 4 pins (limit 150)
     - clock leaves in channel 4's delay-line collar and a request FIFO synchronizer
   * - antenna
     - 15 nets, ratio up to 440 against 200
     - left over by detailed routing
   * - crossings
     - 4 unlisted crossings, synchronizer gated by ``cfg_side_wait``
     - merged Gray and binary top bits, configuration entry incomplete
   * - gatesim, power, ir
     - could not run
     - the netlists have bit-blasted ports (``splitnets -ports`` in synthesis)
   * - drc
     - 476 markers in the main deck (TV1.b 280, TV1.a 192, M5.b 4); extra rules stopped after 80 min
     - overlapping TopVia1 arrays of the core and SRAM grids beside the SRAMs
   * - record
     - no row in runs/signoff.csv
     - no whole run has been recorded yet
   * - bench, coverage, mutants
     - ``test=bist`` fails at 13,559 ns
     - the BIST run of the testbench, outside layout

The run's own lines::

    FAIL  slack        setup/func/slow_1p08V_125C: -1.2572 ns (at least 0), u_config.u_registers.run$_SDFFE_PP0P_/Q
                       to g_channel[2].u_channel.u_channel_control.mute_count[6]$_SDFFE_PP0P_/D
    FAIL  electrical   slew/func/slow_1p08V_125C: 93 pins over; worst _118269_/A 3.816 ns (at most 2.507)
    ERROR power        the final netlist lacks the RTL's ports adc_i, adc_q, dac_i, dac_q, cfg_in_data and 3 more
    PASS  lvs          11 of 11 items passed, 768 s

Diagnosis. The flow's stage report read +0.997 ns of setup slack on this database, sign-off read
-1.257 ns. Sign-off's parasitics show the configuration registers' enables crossing the die with
0.45 pF on a single driver, which neither the global-route estimate nor the flow's extraction gave.
The flow's extraction was therefore set aside for judging, and sign-off's parasitic files of this
database were kept, with the database's hash, for the ECO stage.

Fixes that followed: the ECO stage (run 07) reads those parasitics, buffers the ports, repairs
design, setup and hold (with the scan inputs' shift-mode hold restored), adds antenna diodes and
routes the changed nets. The crossing entry names the merged top bits and ``cfg_side_wait`` as the
synchronizers' clear. Synthesis keeps the ports as buses (``splitnets`` without ``-ports``), which
was checked through scan stitching on a scratch build but not through routing.
