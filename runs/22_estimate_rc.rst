Run 22: global-route estimate corrected to the extraction
=========================================================

Configuration: ``make views`` from an empty ``build/`` at 8 threads on commit 1a5214b, started at
04:13 beside run 21 and not stopped; it ended at 07:16. ``signoff run --record`` on the checks
that give the record's figures followed (commit 88378fb), then the clock report, the clock power
script and a whole ``signoff run`` at 4 cores. This is a trial for the next release, not a release.

Cause
-----

Run 20's routed tree spread 0.761 ns at slow where global route had read 0.524, so the ECO made
clock edits and one SRAM clock ended outside its windows (run 21). Detailed routing followed the
global-route guides: the tree's routed wire is 192.4 mm against 191.9 mm of guide, on the same
layers, with no detours. The difference lies in the estimate itself:

.. list-table::
   :header-rows: 1

   * - per um or per cut, typical
     - platform estimate
     - run 20's extraction
   * - Metal4 capacitance
     - 0.166 fF
     - 0.163 fF
   * - Metal5 capacitance
     - 0.086 fF
     - 0.155 fF
   * - Via1 to Via4 resistance
     - 2 ohm
     - 20 ohm (the LEF's value)

The nets that grew most are long upper-tree nets with two thirds to four fifths of their length on
Metal5, where the extraction found 1.6 to 1.9 times the estimated capacitance, 45 to 68% of it
coupling to signal nets. Along the 40 latest registers' paths the delay grew by 0.158 ns in wires
and 0.278 ns in the buffers they load. Run 20's global route, estimated again on its own guides,
read a spread of 0.511 ns with the platform's values and 0.730 ns with both corrections.

Fix
---

- The estimate takes Metal5 at 0.155 fF/um and Via1 to Via4 at 20 ohm (``flow/settings.tcl``),
  at global route and in the placement estimate of clock wires.
- The ECO edits an SRAM clock only if it lies outside a window, restores a buffer's size when it
  takes a move back, takes moves back before it makes new ones, and hangs at most one branch on a
  tap net in a round.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 20 / 21
     - run 22
   * - global route: spread at slow / fast, SRAM clocks inside
     - 0.524 / 0.251 ns, 10 of 10
     - 0.480 / 0.249 ns, 9 of 10 (channel 3's delay line 45 ps late at fast)
   * - global route, setup at slow after repair
     - -0.301 ns
     - -0.678 ns
   * - 12 final (extracted): setup at slow, spread at slow / fast
     - -1.269 ns, 0.761 / 0.346 ns
     - -0.133 ns, 0.592 / 0.263 ns
   * - 12 final: SRAM clocks inside both windows
     - 9 of 10 (channel 0's table outside, two near an edge)
     - 10 of 10
   * - ECO clock edits
     - 15 leaf moves, 515 leaf delay buffers, 4 SRAM moves, 3 SRAM delay buffers
     - one leaf buffer sized up for its clock slew
   * - ECO rounds, setup at slow after each
     - +0.176, +0.212, +0.275 ns
     - +0.250, +0.185, +0.166 ns
   * - sign-off: setup / hold
     - +0.275 / +0.086 ns
     - +0.166 / +0.101 ns
   * - own clock report: skew at slow / fast, SRAM clocks inside
     - 0.632 / 0.322 ns, 9 of 10
     - 0.575 / 0.257 ns (budgets 0.800 / 0.327), 10 of 10
   * - clock tree cells, area (own script on 15_eco)
     - 1,808, 27,016 um2
     - 2,906, 36,907 um2
   * - clock group: own script / sign-off
     - 15.97 / 17.59 mW
     - 18.80 / 20.86 mW
   * - power at virus, sign-off
     - 127.96 mW
     - 131.45 mW
   * - mean ``clk`` register arrival at slow, with the pin driver (sign-off)
     - 2.310 ns
     - 2.487 ns

The tree the routed block shows is now the tree that global route showed, and the ECO repairs
only data paths and electrical items. The price is 3.3 mW of clock power: the balance stage, now
seeing the routed spread, gives early leaf groups 1,602 delay buffers (4.0 mW by the own script),
where run 20's balance stage gave none and its ECO 515. The leaf, upper and SRAM buffers are the
same in number and size. Both runs meet release 1.1's aims of 25 mW for the clock group and
140 mW in all.

Setup fell in each ECO round (+0.250, +0.185, +0.166 ns), so the aim that no ECO round worsens
setup is missed in both later rounds; every round stayed met, and the cause was not traced here. Run 23's record traces it: the second round's figure is the last round's reading with 2% more capacitance, and the last round's loss lies on one long net.
Global route's setup after repair now reads -0.678 ns against -0.133 ns on the routed block,
where run 20 read -0.301 against -1.269 ns: the estimate now errs on the safe side.

Excerpts::

    before ECO: clock at slow: 5255 register clock pins, arrival 2.350 to 2.941 ns, mean 2.613, spread 0.592 (budget 0.800, aim 0.720)
    before ECO: clock at fast: 5255 register clock pins, arrival 0.989 to 1.252 ns, mean 1.068, spread 0.263 (budget 0.327, aim 0.294)
    before ECO: setup -0.133 ns, hold -0.054 ns, 29 electrical, 1 fanout, 0 SRAM clocks near or beyond a window's edge, 0 corners with the register spread over its aim, 13 antenna nets, 0 ports without a buffer
    ECO: 1 clock leaf buffers sized up
    ECO: 0 SRAM clock delay buffers, 0 SRAM clock buffers moved, 0 moves taken back
    ECO: 0 clock leaves moved up the tree, 0 moves taken back
    ECO: 0 delay buffers ahead of early clock leaves

    PASS skew slow clk: 0.575 ns (budget 0.800)
    PASS skew fast clk: 0.257 ns (budget 0.327)
    clock report: passed

Whole sign-off run on 15_eco::

    PASS  slack        36 of 36 items passed, 635 s
    PASS  clocks       16 of 16 items passed, 945 s
    PASS  lvs          11 of 11 items passed, 1685 s
    PASS  power        4 of 4 items passed, 2006 s
    PASS  rtl          7 of 7 items passed, 2409 s
    PASS  ir           2 of 2 items passed, 2415 s
    PASS  drc          3 of 3 items passed, 2786 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS drfm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Clock slew 85.0 ps at typical, IR 0.149% (1.79 mV), 84,764 placed cells at 53.2% utilization.
The RTL check's random-only compare points are 11 here against release 1.1's 7: mixer outputs of
channels 2 to 4 and the same two input-stage product bits, all multiplier product bits.

Open
----

- The 1,602 balance delay buffers: the corrected estimate shows the spread that the H-tree's
  uneven branches really have, and the stage balances it with delay at the early leaves rather than
  by shortening the late branches. The late registers sit under two branches (``clknet_2_3_0`` to
  ``clknet_6_56_0`` and ``clknet_2_2_0`` to ``clknet_6_33_0``).
- The corrected capacitance was fitted on this block's own extraction; coupling varies from net to
  net, so one value per layer reads the mean arrival about 0.2 ns late at slow.
- The own scripts other than the clock report and the clock power script were not run on this
  build. Its layout picture is ``22_layout.png``.
