Run 19: closure run from an empty folder
========================================

Configuration: ``make signoff`` from an empty ``build/`` in a clean clone at 8 threads, started at
15:08 on commit 1e8b71d and not stopped; it ended at 18:23 with every step passed. The two ECO changes that run 18's trials led to (6631e09,
806bc6a) were pulled into the clone at 15:20 and 15:42, before the first ECO round started at
16:16, so every stage's inputs equal commit 806bc6a; the Makefile that ``make`` had read differs
from that commit's in nothing. No stamp was renewed by hand. Stages 01 to 12 wrote the same
``12_final.def`` as runs 17 and 18.

What the run adds to run 18 (the causes are in run 18's record):

- a leaf move is kept only if the leaves came out earlier at every corner whose spread it was for;
- the last ECO round gives leaf nets more than 95% of the skew budget ahead of the latest leaf a
  delay buffer beside their leaf buffer, where the delay passes no corner's latest leaf and takes
  no setup slack that a path launched there needs;
- the last round reads capacitance 2% high, so that its sizing leaves a margin for sign-off's
  extraction.

Stages and ECO rounds
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS / TNS (ns)
     - hold WNS, worst corner (ns)
     - register clock spread at slow / fast (ns), read at the next round's start
   * - 09 clock tree (placement estimate)
     - +0.054 / 0
     - +0.074
     -
   * - 10 global route, after repair
     - -0.503 / -1.5
     - +0.034
     -
   * - 12 final (extracted)
     - -0.751 / -16.4
     - +0.009
     - 0.641 / 0.385
   * - 13 ECO
     - +0.078 / 0
     - +0.050
     - 0.698 / 0.352
   * - 14 ECO
     - +0.067 / 0
     - +0.063
     - 0.623 / 0.356
   * - 15 ECO
     - +0.067 / 0
     - +0.085
     - 0.668 / 0.335 (own clock report)

Rounds 13 and 14 are run 18's, line for line. The third round, from its log::

    before ECO: clock at fast: 5255 register clock pins, arrival 1.332 to 1.688 ns, mean 1.436, spread 0.356 (budget 0.349, aim 0.314)
    before ECO: setup 0.022 ns, hold 0.059 ns, 1 electrical, 0 fanout, 3 SRAM clocks near or beyond a window's edge, ...
    ECO: leaf clkbuf_leaf_389_clk_regs at 3.539 / 1.665 ns after its move (3.597 / 1.642), back to clknet_7_67_0_clk_regs
    ECO: leaf clkbuf_leaf_391_clk_regs at 3.558 / 1.684 ns after its move (3.638 / 1.678), back to clknet_7_65_0_clk_regs
    ECO: 177 delay buffers ahead of early clock leaves
    ECO: electrical limit on _000096_ after _064238_/Y (sg13g2_nor2_2), a buffer beside it
    ECO: 667 nets to route again
    after ECO: 0 electrical, 0 fanout

Its setup of 0.022 ns is read with the capacitance 2% high; on the plain extraction the round
came out at +0.067 ns, as it went in. ``_064238_`` is the driver that sign-off had read at
300.2 fF in run 18. The second round made setup 0.011 ns worse than its input (+0.078 to +0.067
ns, still met), so the aim that no ECO round worsens setup is missed by that round.

Sign-off on 15_eco
------------------

The whole ``signoff run`` of ``make signoff`` (``build/signoff/full``)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS drfm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures: setup +0.067 ns at slow (``u_input_stage.product_i_high[1]`` to ``sample_word[2]``), hold
+0.085 ns at fast in both modes, no slew, capacitance or fanout item at any corner, clock slew
67.9 ps, IR 0.159% (1.90 mV), power 151.37 mW (clock 40.49, SRAMs 49.65), DRC 0 markers, LVS,
antenna and routing pass, 84,814 placed cells at 54.1% utilization. The pending list held only the
project's ``clock_report`` row, which sign-off does not judge; it was emptied once the clock
report below passed.

The release run, ``signoff run --release`` into ``build/signoff/release``, started by hand once the
whole run had ended, beside the own checks::

    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       21 of 21 items passed
    SIGNOFF PASS drfm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks on 15_eco
--------------------

From the recipe of ``make signoff``::

    floorplan check: 11 passed, 0 failed
    PASS skew slow clk: 0.668 ns (budget 0.800)
    PASS skew fast clk: 0.335 ns (budget 0.349)
    PASS sram_offset fast g_channel[4].u_channel.u_table_ram.u_macro: -0.151 ns (window -0.305 to -0.131)
    clock report: passed
    scan shift: 22 passed, 0 failed
    reset x check: 6 passed, 0 failed
    bist fault: 4 passed, 0 failed      (RTL)
    bist fault: 5 passed, 0 failed      (15_eco)
    PASS power virus    total 155.42 mW: internal 120.28, switching 35.13, leakage 0.018, clock 41.38, macros 50.29 mW
    PASS power workload total 147.24 mW
    PASS power bist     total 73.75 mW
    power compare: 11 passed, 0 failed
    PASS VDD virus      1.95 mV (0.16%) at 155.42 mW, 2.44 mV at 1.25 times, ... limit 24 mV
    PASS VSS virus      1.89 mV (0.16%) at 155.42 mW, 2.36 mV at 1.25 times, ... limit 24 mV
    ir report: 10 passed, 0 failed
    FIGURE output dac_i, dac_q, dac_valid: fast view arc 1.752 ns, earliest change 1.758 ns
    FIGURE output cfg_out_data: fast view arc 1.013 ns, earliest change 1.053 ns
    FIGURE output cfg_out_valid: fast view arc 1.902 ns, earliest change 1.487 ns
    FIGURE output cfg_in_ready: fast view arc 1.766 ns, earliest change 1.049 ns
    PASS antenna (strict reading): 0 markers over 31 rules

All twenty SRAM offsets lie inside their windows (the line above is the closest, 20 ps inside at
fast), and the register spread meets its budget at both corners for the first time: 0.335 ns at
fast, from 0.403 in run 16, 0.368 in run 17 and 0.356 in run 18. Clock power at virus rose from
40.78 mW in run 17 to 41.38 mW, for the 177 leaf delay buffers and the moved clocks. The virus draws 5.6% more
than the chirp workload and 2.1 times the BIST run.

The layout picture of ``15_eco`` is ``runs/layout.png``, and the IR maps of both workloads are
``runs/ir_virus.png`` and ``runs/ir_workload.png``.
