Run 17: closure run from an empty folder
========================================

Configuration: ``make signoff`` from an empty ``build/`` at 8 threads, started at 07:22 on the
Makefile and settings of commit 84fce37. ``flow/eco.tcl`` was finished while the first stages ran
and committed (3230825) before the first ECO round started at 08:30. The three ECO rounds and five
of the views ran; the views' read-back check then stopped on the netlist
(``[ERROR STA-0171] build/views/drfm.v line 77826, syntax error``), at a net that the first round
had named ``13_eco_sram_clock_delay_net14282``, which is no Verilog identifier. The ECO's names were
changed to begin with a letter (``eco13_...``, commit f7ca41a), and ``make signoff`` was started
again on the same folder at 10:25. It found stages 01 to 12 unchanged and ran the three ECO rounds,
the views, the whole ``signoff run`` and the own checks again. No stamp was renewed by hand. So
this is not the one uninterrupted run from an empty folder that the closure asks for: the stages up
to ``12_final`` ran once from empty, and the rest ran once more after the fix.

What changed, and why
---------------------

.. list-table::
   :header-rows: 1

   * - cause in run 16
     - change
   * - The first ECO round's ``repair_design`` added 51 buffers whose nets it judged with no wire
       (EST-0027), saw setup met, and came out of routing at -1.862 ns from -1.038.
     - One recipe for every round, and no change that the extraction read back can't time: drivers
       of nets over a limit go up a size (the wire stays); a driver at its largest size, or with an
       edge of 1 ns or more within 0.2 ns of failing, gets an ``sg13g2_buf_8`` beside its output pin,
       which then drives the routed wire; timing repair only sizes and swaps pins; hold buffers sit
       beside their load. The next round reads its input's extraction again, so it judges every
       buffer that the last one added on its routed wire.
   * - ``load_slew11635`` drove 12 SRAM pins against the fanout limit of 8, and nothing in the
       ECO split a net.
     - A driver over the limit hands the loads around its farthest load, by pin position, to a new
       buffer at their centre. Antenna diodes are not counted, as sign-off does not count them.
   * - Four SRAM clocks lay outside their window after the balance stage's moves, judged on
       global-route estimates, had been taken back.
     - The ECO reads the SRAM clocks on the extraction. One ahead of its window gets delay buffers
       beside its clock buffer (``clock_gate_step`` each); one behind it has its buffer sized up and
       is moved once to an earlier tree net within reach, and the next round takes the move back if
       the routed result lies farther from the aim. The aim is a lead of 0.55 ns at slow, 0.05 ns
       deeper than the window's centre, since the tables' clocks come out later at fast than the
       corner ratio predicts.
   * - The register clock spread at fast was 0.403 ns against the scaled budget of 0.351.
     - The balance stage delays every leaf group more than 0.45 ns ahead of the latest leaf (0.6
       before).

Clock tree and balance
----------------------

::

    register clock pins moved from upper tree nets to leaf buffers: 46
    register clock arrival before: 2.734 to 3.620 ns, spread 0.887, mean 3.105
    delay buffers ahead of early leaf groups: 944
    register clock arrival after the delay buffers: 3.079 to 3.563 ns, spread 0.484, mean 3.262
    SRAM clock buffers moved: 4, taken back: 4

Global-route estimates at slow; run 16 had 489 delay buffers and a spread of 0.628 ns. Global
route had no overflow on any layer (Metal2 41.9%, Metal3 37.7%, Metal4 16.0%, Metal5 15.8%), and
detailed routing went from 13,855 markers to none in 13 iterations in 36:40.

Stages and ECO rounds
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS / TNS (ns)
     - hold WNS, worst corner (ns)
     - electrical and fanout
   * - 09 clock tree (placement estimate)
     - +0.054 / 0
     - +0.074
     -
   * - 10 global route, after repair
     - -0.503 / -1.5
     - +0.034
     - 16 pins
   * - 12 final (extracted)
     - -0.751 / -16.4
     - +0.009
     - 73 slew and capacitance pins, 1 fanout driver
   * - 13 ECO
     - +0.089 / 0
     - +0.041
     - 3 pins
   * - 14 ECO
     - +0.042 / 0
     - +0.095
     - 0
   * - 15 ECO
     - +0.042 / 0
     - +0.101
     - 0

The first round, from the log of the second pass::

    before ECO: setup -0.751 ns, hold -0.098 ns, 73 electrical, 1 fanout, 7 SRAM clocks outside their window, 19 antenna nets
    ECO: sram_clock_buffer_0 offset -0.862 ns, 3 delay buffers
    ECO: sram_clock_buffer_1 offset -0.331 ns, moved to clknet_3_4_2_clk_regs (estimate -0.494), one size up
    ECO: sram_clock_buffer_9 offset -0.410 ns, no earlier tree net within reach, one size up
    ECO: sizing pass 0, 40 drivers one size up
    ECO: fanout of load_slew11635/X (12 loads) split, 6 loads to a sg13g2_buf_4 at (2498.3, 899.8)
    ECO: 21 driver-side buffers, 4 buffers sized up

The second round kept the three SRAM clock moves (each ended nearer its aim), sized three drivers,
added two driver-side buffers and 32 hold buffers to reach the 0.1 ns hold margin. Its setup came
out 0.047 ns worse than its input, though still met: the aim that no round makes setup worse is
missed by that round, within the change that rerouting 1,592 nets brings. The third round added
three hold buffers and left setup as it was. Both passes of the rounds (before and after the
naming fix) gave the same figures at every step.

A trial of the same recipe on a copy of run 16's ``12_final`` had reached +0.057 ns and hold
+0.098 ns after two rounds, against -1.862 ns after run 16's first round.

Sign-off on 15_eco
------------------

The whole run of ``make signoff`` (``build/signoff/full``)::

    FAIL  slack        36 of 37 items passed
    FAIL  electrical   19 of 20 items passed
    FAIL  record       20 of 21 items passed
    SIGNOFF FAIL drfm (not signed off): 27 passed; failed: slack, electrical, record

The slack and electrical items that failed are the pending rows of run 16, under which nothing
fails any more (``nothing fails under the pending row ...: remove the row``), and the record's
``excepted_endpoints`` moved from 4038 to 4028. Every figure is met: setup +0.042 ns at slow, hold
+0.101 ns at fast (the same in ``shift``), no slew, capacitance or fanout item at any corner,
clock slew 83.2 ps, IR 0.159% (1.91 mV), power 150.78 mW, DRC 0 markers, LVS, antenna and routing
pass, 84,637 placed cells at 54.1% utilization. The two rows were removed and the record renewed
with ``signoff run --only routing,exceptions --record``.

The whole run again (``build/signoff/final``) and the release run (``signoff run --release``,
``build/signoff/release``), side by side on the same build::

    PASS  record       21 of 21 items passed
    SIGNOFF PASS drfm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS drfm: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

Own checks on 15_eco
--------------------

::

    floorplan check: 11 passed, 0 failed
    PASS skew slow clk: 0.634 ns (budget 0.800)
    FAIL skew fast clk: 0.368 ns (budget 0.349)
    FAIL sram_offset fast g_channel[0].u_channel.u_table_ram.u_macro: -0.090 ns (window -0.305 to -0.131)
    FAIL sram_offset fast g_channel[1].u_channel.u_table_ram.u_macro: -0.104 ns (window -0.305 to -0.131)
    FAIL sram_offset fast g_channel[4].u_channel.u_table_ram.u_macro: -0.116 ns (window -0.305 to -0.131)
    scan shift: 22 passed, 0 failed
    reset x check: 6 passed, 0 failed
    bist fault: 4 passed, 0 failed      (RTL)
    bist fault: 5 passed, 0 failed      (15_eco)
    PASS power virus    total 154.80 mW: internal 119.85, switching 34.93, leakage 0.018, clock 40.78, macros 50.29 mW
    PASS power workload total 146.75 mW
    PASS power bist     total 73.69 mW
    PASS VDD virus      1.94 mV (0.16%) at 154.80 mW, 2.43 mV at 1.25 times; limit 24 mV
    PASS VSS virus      1.89 mV (0.16%) at 154.80 mW, 2.36 mV at 1.25 times; limit 24 mV
    FIGURE output dac_i, dac_q, dac_valid: fast view arc 1.767 ns, earliest change 1.772 ns
    FIGURE output cfg_out_data: fast view arc 1.004 ns, earliest change 1.043 ns
    FIGURE output cfg_out_valid: fast view arc 1.865 ns, earliest change 1.472 ns
    FIGURE output cfg_in_ready: fast view arc 1.735 ns, earliest change 1.048 ns

All ten SRAM clocks are inside their window at slow (six in run 16) and seven of ten at fast (four).
The three misses at fast are scenario tables, fed over the long trunk stages toward the east
column, whose wire delay shrinks less from slow to fast than the cell delays that the window
scales with. The register spread fell from 0.403 to 0.368 ns at fast, against 0.349. Three
attempts have now missed these two items (the tree stage's hook-up in run 12, the balance on
global-route parasitics in run 16, the ECO judged on the extraction in this run); the next
change has to go to the trunk's long stages themselves. The row ``clock_report`` keeps the figures.

The antenna check under the stricter reading (``scripts/antenna_strict.sh``) first stopped when
KLayout wrote its report relative to the GDS's folder; the script now passes absolute paths.
Run again by hand on ``15_eco.gds`` (25 minutes)::

    PASS antenna (strict reading): 0 markers over 31 rules

The layout picture of ``15_eco`` is ``runs/layout.png``, and the IR maps of both workloads are
``runs/ir_virus.png`` and ``runs/ir_workload.png``.
