Run 09: second ECO round on 13_eco
===================================

Configuration: ``flow/eco.tcl`` with ``ECO_INPUT=13_eco ECO_OUTPUT=14_eco``, reading run 08's
parasitic files of ``13_eco`` (kept in ``build/flow/13_eco_spef`` with the database's hash), then
``signoff run signoff/drfm.toml --only timing,layout,crossings --out build/signoff/eco2 -j 8`` on
``14_eco``. This round is not a make target, since it needs a sign-off run of the first round's
result.

What the tool reported::

    before ECO: setup -1.198 ns, hold 0.044 ns, 139 electrical, 0 antenna nets, 59 ports without a buffer
    [INFO RSZ-0028] Inserted 76 sg13g2_buf_1 output buffers.
    [INFO RSZ-0038] Inserted 45 buffers in 150 nets.
    [INFO RSZ-0051] Resized 9 instances: 9 up, 0 up match, 0 down, 0 VT
    ECO: 1491 nets to route again
    [INFO ANT-0002] Found 18 net violations.
    [INFO GRT-0015] Inserted 23 diodes.
    OPEN  slack   setup/func/slow_1p08V_125C: -0.14156 ns, g_channel[2].u_channel.u_oscillator.offset_phase[2]
                  to g_channel[2].u_channel.u_oscillator.sine_index[6]; 3 of 12502 endpoints miss

The 59 "ports without a buffer" were the hold delay cells that the first round put on the scan
inputs, and ``buffer_ports`` stacked a second buffer on each of the 76 outputs. The script now
counts delay cells and diodes as port buffers and calls ``buffer_ports`` only when a port lacks
one. That fix came after this run, so ``14_eco`` carries the extra output buffers.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - 13_eco (run 08)
     - 14_eco (this run)
   * - setup, slow (ns)
     - -1.197, 23 endpoints
     - -0.142, 3 endpoints
   * - hold
     - met
     - met
   * - slew pins over, slow
     - 71 (worst 4.71 ns)
     - 45 (worst 3.19 ns)
   * - capacitance pins over, slow
     - 66 (worst 750 fF)
     - 60 (worst 474 fF)
   * - clock slew, typical
     - 195.22 ps
     - 195.28 ps
   * - antenna nets
     - 0
     - 0

The stage took 14:52. Each round fixes the nets that the last one routed long, and adds new ones
of its own, because ``repair_design`` sizes the new buffers on placement estimates. ``files`` in the
sign-off configuration stay on ``13_eco``, which ``make eco`` reproduces. The second round is the
way to close the remaining setup, and the electrical misses need the new buffers placed next to
their loads or sized on routed estimates (``estimate_parasitics -global_routing`` after the
incremental global route) rather than more rounds.

The routing check passed on ``14_eco`` (no marker, open or short). Unchecked: drc and lvs on it.
