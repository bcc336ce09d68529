Run 04: global route, repair and antennas
==========================================

Configuration: ``make global-route`` (``flow/global_route.tcl``), propagated clocks, layer
adjustments 0.65, 0.5, 0.15 and 0.10 on Metal2 to Metal5, up to 100 congestion iterations,
``repair_design`` with a 10% slew margin, ``repair_timing`` for setup and then hold (margin 0.1 ns)
at all three corners, ``repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30``.

Global routing converged after 25 extra iterations in 2:57, with no overflow::

    Total          2225770        565788           25.42%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5423997 um
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 315 hold buffers.
    [INFO GRT-0015] Inserted 219 diodes.
    [INFO GRT-0012] Found 0 antenna violations.

.. list-table::
   :header-rows: 1

   * - global-route parasitics
     - before repair
     - after repair and antennas
   * - slow setup WNS / TNS (ns)
     - -0.786 / -21.7
     - -0.343 / -2.15
   * - slow hold WNS (ns)
     - -0.244
     - +0.107
   * - typical setup / hold WNS (ns)
     - +2.423 / -0.312
     - +2.752 / +0.104
   * - fast setup / hold WNS (ns)
     - +3.400 / -0.348
     - +3.398 / -0.012
   * - utilization
     - 53.5%
     - 53.7%

The worst setup path (-0.34 ns) runs from channel 4's gain register ``echo_q[1]`` into the output
sum's ``upper_sum_q[15]`` and carries two hold buffers of 0.68 ns each::

    0.69 3.87 ^ hold13519/X
    0.68 4.93 v hold12979/X

They were inserted at the tree stage, where the gated gain registers launch about 0.3 ns before the
ungated output-sum registers capture (run 01's skew). The other paths within 0.3 ns are the known
single-stage multiplies in ``drfm_mixer``, ``drfm_gain`` and ``drfm_input_stage``.

Detailed routing was started on this database. With no overflow, setup within 0.35 ns at global
route (which reads about 0.6 ns pessimistic here against extraction) and hold within 12 ps, the
rest is left to the ECO stage on extracted parasitics.

Open after this run: 24 fanout and capacitance lines in ``10_global_route_electrical.txt``. The
fanout ones count antenna diodes as loads. The capacitance ones are scenario-table ``A_DOUT`` pins
at up to 0.09 pF against the macro's 0.064 pF.
