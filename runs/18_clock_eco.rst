Run 18: the ECO judges the clocks at slow and at fast
=====================================================

Configuration: ``make signoff`` from an empty ``build/`` at 8 threads, started at 13:29 on commit
ecf56b0. The ECO's clock handling was rewritten while stages 01 to 12 ran and committed (1e8b71d)
before the first ECO round started at 14:21, so every stage's inputs equal that commit. Stages 01
to 12 wrote the same ``12_final.def`` as run 17, byte for byte.

Cause, from run 17's own clock report
-------------------------------------

Run 17 missed the register skew at fast (0.368 ns against the scaled 0.349) and had three
scenario tables' SRAM clocks late at fast. Its ECO read every clock arrival in a session with
three corners loaded, where a pin's arrival is the slow corner's, so it never saw the fast tree.
The arrivals of run 17's ``15_eco``, read at each corner on its own, show:

- the latest leaves at both corners are the same ten leaf nets at the end of the trunk to the
  east column, 19 buffers deep (``clkbuf_regs_0_clk`` to ``clkbuf_leaf_306_clk_regs``); their
  stages with long wires shrink from slow to fast by a factor of 0.51 to 0.58, the cell stages by
  0.45;
- the earliest leaves are spread over many nets (5% of the registers lie within 13 ps of the
  earliest at fast), so the spread is best cut at the late end;
- each late table's SRAM clock buffer had a tree net within 176 to 285 um that would put it inside
  both windows, beyond the balance stage's reach of 250 um, and the ECO moved a clock only once.

What changed
------------

- The ECO reads the clock arrivals at slow and at fast in two sessions of its own (the script
  runs itself with ``ARRIVAL_OUT`` set), on the extraction that the round reads.
- An SRAM clock is judged by its place in both windows (the fast one scaled by the mean arrivals,
  as the clock report does), and acted on within a fifth of the width from an edge: delay buffers
  if it is early, a move to the tree net within 300 um that puts it deepest into both windows if
  it is late. A kept move may be followed by another; a move that left the clock nearer an edge is
  taken back.
- Register leaf nets whose latest arrival lies more than 90% of the budget after the earliest
  leaf have their leaf buffer moved one level up the tree, past the plain buffer that drives it.
- The last round makes no move.

Stages and ECO rounds
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS (ns)
     - hold WNS, worst corner (ns)
     - clocks read at the round's start (next round's log)
   * - 12 final
     - -0.751
     - +0.009
     - spread 0.641 / 0.385 ns at slow / fast; 8 SRAM clocks near or beyond an edge
   * - 13 ECO
     - +0.078
     - +0.050
     - spread 0.698 / 0.352; every SRAM clock inside both windows
   * - 14 ECO
     - +0.067
     - +0.063
     - spread 0.623 / 0.356
   * - 15 ECO
     - +0.067
     - +0.101
     -

The first round, from its log::

    before ECO: clock at fast: 5255 register clock pins, arrival 1.320 to 1.705 ns, mean 1.432, spread 0.385 (budget 0.349, aim 0.314)
    ECO: sram_clock_buffer_1 offsets -0.331 / -0.052 ns, margin -0.45, moved to clknet_3_4_1_clk_regs (estimate -0.609 / -0.175, 0.23), one size up
    ECO: sram_clock_buffer_9 offsets -0.410 / -0.122 ns, margin -0.05, moved to clknet_4_15_0_clk_regs (estimate -0.564 / -0.188, 0.33), one size up
    ECO: 6 SRAM clock delay buffers, 5 SRAM clock buffers moved, 0 moves taken back
    ECO: leaf clkbuf_leaf_386_clk_regs (3.625 / 1.705 ns at slow / fast) moved up to clknet_6_32_0_clk_regs (estimate 3.360 / 1.550)
    ECO: 7 clock leaves moved up the tree, 0 moves taken back

The second round kept all seven leaf moves (each came out earlier at both corners) and moved three
more. Two of those gained at slow and lost at fast, where the spread was over, and the third round
kept them, since the rule kept a move that gained at either corner::

    ECO: leaf clkbuf_leaf_389_clk_regs at 3.539 / 1.665 ns after its move (3.597 / 1.642), kept
    ECO: leaf clkbuf_leaf_391_clk_regs at 3.558 / 1.684 ns after its move (3.638 / 1.678), kept

Own clock report on 15_eco::

    PASS skew slow clk: 0.623 ns (budget 0.800)
    FAIL skew fast clk: 0.356 ns (budget 0.349)

All twenty SRAM offsets pass (ten SRAMs at slow and at fast; run 17: ten and seven).

Sign-off and the end of the run
-------------------------------

While the whole ``signoff run`` ran, a trial's clock report was stopped with ``pkill -f
clock_report.tcl``; the pattern also matched the shell of the ``signoff`` recipe, whose command
line names that script, and the ``make`` process ended with it. The ``signoff run`` itself went on
to its end; the floorplan check, the clock report and the own checks of the recipe did not run.
The clock report above was run by hand. The sign-off::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _064238_/Y 300.2 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst _064238_/Y 300.2 fF (at most 300)
    SIGNOFF FAIL drfm (not signed off): 29 passed; failed: electrical

The flow's own extraction had that pin within its limit in the third round. Every other figure
passed: setup, hold, clocks, power, IR, DRC, LVS, antenna.

Trials and the changes they led to
----------------------------------

The ECO was tried first on a copy of run 17's ``12_final`` (folder of its own, same thread count).
Its first round gave the same report as run 18's, so the trial ran 25 minutes ahead of the run
and showed each round's result early. Two changes followed, committed after run 18's first round
had started, so they are not in run 18:

- 6631e09: a leaf move is kept only if the leaves came out earlier at every corner whose spread
  it was for, and the last round gives leaf nets more than 95% of the budget ahead of the latest
  leaf a delay buffer beside their leaf buffer, unless that would pass a corner's latest leaf or
  take the setup slack of a path that their registers launch. Tried as the third round on the
  trial's ``14_eco`` (equal to run 18's): the two moves above were taken back, 177 leaf nets got a
  delay buffer, and the own clock report passed::

      PASS skew slow clk: 0.669 ns (budget 0.800)
      PASS skew fast clk: 0.330 ns (budget 0.349)

  with all twenty SRAM offsets inside their windows (the closest, channel 4's table at fast,
  -0.151 ns against -0.131), setup +0.067 ns and hold +0.085 ns.
  The trial's copy of the script used the round's output name as a loop variable, so it saved
  its database under another name, which was renamed by hand for the clock report; the committed
  script names that variable otherwise.
- 806bc6a: the last round reads capacitance 2% high, so that its sizing leaves a margin for
  sign-off's extraction (the 300.2 fF above).

Run 19 is the run from an empty folder with both.
