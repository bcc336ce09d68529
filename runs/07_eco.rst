Run 07: ECO on the routed database
===================================

Configuration: ``flow/eco.tcl`` on ``12_final``, with sign-off's parasitic files of that database
(run 06, kept in ``build/flow/12_final_spef`` with the database's hash), the scan inputs' hold
restored to the shift mode's budget, then ``buffer_ports``, ``repair_design`` with 10% slew and
capacitance margins, ``repair_timing`` for setup and for hold (margin 0.1 ns), a diode beside each
pin that the antenna check flagged, unchanged cells locked for ``detailed_placement``, the wires
of every changed net destroyed, ``global_route -end_incremental``, ``detailed_route``, and up to
two rounds of ``repair_antennas`` with another route.

Two earlier attempts did not finish. The first read ``sta::max_fanout_violation_count``, which
crashed in ``CheckFanouts::check``; the count now comes from ``report_check_types``. The second
lost its last lines because the script was edited while the session was still reading it, and its
database was set aside.

What the tool reported::

    before ECO: setup -1.257 ns, hold -0.411 ns, 192 electrical, 15 antenna nets, 117 ports without a buffer
    [INFO RSZ-0027] Inserted 66 sg13g2_buf_1 input buffers.
    [INFO RSZ-0028] Inserted 76 sg13g2_buf_1 output buffers.
    [INFO RSZ-0038] Inserted 61 buffers in 175 nets.
    [INFO RSZ-0032] Inserted 109 hold buffers.
    ECO: 4333 nets to route again
    [INFO ANT-0002] Found 56 net violations.       (after the first route)
    [INFO GRT-0015] Inserted 113 diodes.
    [INFO ANT-0002] Found 2 net violations.        (after the second)
    [INFO ANT-0002] Found 0 net violations.        (after the third)

Most of the -1.257 ns was slew. After ``repair_design`` had buffered the long nets, setup needed
only 21 resized cells to reach +0.004 ns on sign-off's parasitics. Rerouting 4,333 nets broke the
antenna rules on 56 nets, so the stage now repeats antenna repair and routing, which took two
rounds. The stage ran 22:25 with a peak of 8.8 GB. The router ended each pass with no marker.

.. list-table::
   :header-rows: 1

   * - figure
     - 12_final (sign-off, run 06)
     - 13_eco (flow extraction)
   * - slow setup WNS (ns)
     - -1.257
     - +0.004
   * - slow / typical / fast hold WNS (ns)
     - -0.008 / n/a / n/a
     - +0.170 / +0.126 / +0.100
   * - antenna nets
     - 15
     - 0
   * - router markers
     - 0
     - 0
   * - utilization
     - 53.7%
     - 53.8%

The after column is the flow's own extraction, which read run 06's database 2.25 ns too
optimistic, so the ECO is judged by sign-off in run 08.

Unchecked: the clock leaf step sized up no buffer (``slew_max`` read below 0.14 ns on every clock
pin with three corners loaded, while sign-off reads 197 ps at typical on four), so the clock slew
failure was not addressed. The flow's report still lists 65 capacitance, 15 slew and 11 fanout
lines on its own extraction.
