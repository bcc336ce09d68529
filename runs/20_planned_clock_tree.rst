Run 20: the planned clock tree, first full build
================================================

Configuration: ``make signoff`` from an empty ``build/`` in a clean clone at 8 threads. It started
at 23:29 on commit e48d49b and was restarted twice on the same folder as fixes landed, each time
from the first stage whose inputs had changed:

- at 23:46 on fe8a1eb, from the clock tree stage (stages 01 to 08 unchanged): that stage had
  ended at -0.825 ns on one input-stage path through 48 ``buf_1`` rebuffer cells in a row, which
  setup repair had strung; the stage now removes such chains and repairs again;
- at 00:14 on 9e3d8e3, and at 00:25 on c076a61, from the global route stage: removing the chains
  there stopped the session with signal 11 inside the router, inside incremental routing and
  after it, so that stage leaves them.

Every stage's inputs therefore equal commit c076a61. No stamp was renewed by hand. Release 1.0's
build (run 19) was rebuilt beside it from tag v1.0 in another folder, for the before column of
the clock power; its 15_eco reports the same setup and hold as run 19's (+0.067 / +0.085 ns) and
the same power of the three workloads in the project's script (155.42, 147.24, 73.75 mW).

State when the work landed (03:45): stages 01 to 15_eco, the hand-off views and the whole
``signoff run`` on ``15_eco`` are done; the project's own scripts that ``make signoff`` runs after
it were still running and are not part of this record, apart from the clock report and the power
script, run by hand on ``15_eco``. The whole sign-off run ends SIGNOFF FAIL with 29 passed and one
failed, record, and frozen, rebuilt, levels and faults not applicable::

    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    FAIL  record       17 of 21 items passed
            fail cell_area_um2: 1.0863e+06, recorded as 1.1406e+06 (within 2.28e+04)
            fail excepted_endpoints: 4008, recorded as 4028 (within 0.02)
            fail power_mw: 127.96, recorded as 148.71 (within 2.97)
            fail setup_slack_ns: 0.27544, recorded as 0.083253 (within 0.167)

The record check compares with ``runs/signoff.csv``, which still holds release 1.0's figures; it
fails because the design changed as intended, and passes once the record is renewed from this run.
Sign-off's figures: setup +0.275 ns, hold +0.086 ns, power 127.96 mW, clock group 17.59 mW, IR
drop 0.157%.

Trials before the run
---------------------

All on run 19's placement (``08_detail_place``), in sessions of their own; placement estimates
unless stated. Clock power at typical (``scripts/clock_power.tcl``), arrivals from the one-corner
sessions.

.. list-table::
   :header-rows: 1

   * - trial
     - what changed
     - clock group (mW)
     - register spread slow / fast (ns)
     - finding
   * - a
     - release 1.0's tree builder settings
     - 33.2
     - 0.77 at typical (gates not balanced)
     - every buffer a ``buf_16``; 368 dummy loads draw 0.76 mW
   * - b, d
     - ``buf_4``/``buf_8`` list, ``buf_4`` leaves, 100 and 250 um buffer distance
     - 16.5, 17.0
     - 0.80, 0.67 at typical
     - the builder still took ``buf_16`` for 222 H-tree buffers at 250 um
   * - e
     - ``buf_2`` leaves
     - 15.3
     -
     - register clock slew 0.159 ns at typical, over sign-off's 0.150
   * - sizing one buffer at a time
     - every buffer to its smallest size for the slew aim
     - 12.4
     - 1.056 / 0.550
     - the mean arrival rose by 0.8 ns to 3.27 ns at slow; slew was never what bound
   * - sizing by level, ``buf_8`` floor
     - a level changes size only as a whole, never below ``buf_8``
     - about 14
     - 0.785 / 0.508
     - mean 2.61 ns at slow; the lanes between the delay lines 0.2 to 0.3 ns late
   * - A3
     - the builder not bending the H-tree round the SRAMs
     -
     - 0.676 / 0.445
     - the west lanes 0.1 ns less late
   * - t3 at global route
     - the same tree on global-route parasitics, clock on Metal2 to Metal5
     -
     - 0.897 / 0.439
     - offsets -0.33 to +0.57 ns where placement had shown -0.14 to +0.30; the balance stage asked
       for 1,923 delay cells
   * - t4
     - clock nets on Metal4 and Metal5
     - 13.8
     - 0.460 / 0.191 at placement, 0.528 / 0.250 at global route
     - placement and global route agree; 51 delay cells at the balance stage; four delay-line
       clocks late
   * - t6
     - SRAM branches with delay chains and taps up to 1,500 um away
     -
     - 0.257 / 0.090
     - all ten SRAM clocks inside both windows

Release 1.0's ECO, with the clock reading moved to ``flow/clock_lib.tcl`` and SRAM moves taken
from the head of an SRAM's branch, was run once on the rebuilt release 1.0 ``12_final`` as a check:
its log up to the incremental routing (75 lines: the clock figures at both corners, eight SRAM
clocks near or beyond an edge, two delay-buffer and four move decisions, the sizing, 25
driver-side buffers, 19 antenna diodes, 2,036 nets to route again) equals the old script's line
for line. That session was stopped there.

Clock tree and balance stages
-----------------------------

Read at slow and fast, each corner in a session of its own (``reports/*_clock.txt`` of the build).

.. list-table::
   :header-rows: 1

   * - step
     - register spread slow / fast (ns)
     - mean slow / fast (ns)
     - SRAM clocks inside both windows
     - port registers from the mean, slow / fast (ns)
   * - tree built and sized by level
     - 0.460 / 0.191
     - 2.108 / 0.856
     - not hung yet
     - 0.122 / 0.058
   * - 20 late leaf groups moved one level up (none taken back)
     - 0.458 / 0.185
     - 2.108 / 0.855
     -
     - 0.238 / 0.092
   * - 7 delay cells ahead of the gates, SRAM branches hung twice
     - 0.257 / 0.090
     - 2.196 / 0.891
     - 10
     - 0.150 / 0.056
   * - 09 clock tree, after repair (no leaf delay cells needed)
     - 0.253 / 0.093
     - 2.186 / 0.888
     - 10
     - 0.152 / 0.056
   * - 10 balance stage, global route (no delay cells; one SRAM branch moved)
     - 0.524 / 0.251
     - 2.146 / 0.881
     - 10 (two within 0.15 of an edge)
     - 0.150 / 0.089
   * - 12 final, the flow's extraction
     - 0.761 / 0.346
     - 2.346 / 0.960
     - 9 (one 0.08 of the width late at slow)
     -

The SRAM branches on 12 final: eight of ten have a chain ahead of their SRAM clock buffer (1 to 9
cells, 31 in all); six reach back to taps 470 to 910 um away through a ``buf_8`` beside the tap,
and the other four tap nets 60 to 200 um away. Four of them tap the short nets of the delay cells
ahead of the channel clock gates or the builder's own delay nets, which lie on the free tree. No leaf delay cell was needed at either balancing step (release 1.0's
balance stage put in 944).

Setup and hold at slow and fast together, as each stage reports them:

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS / TNS (ns)
     - hold WNS, worst corner (ns)
   * - 09 clock tree, before its 48-cell rebuffer chain was removed (first start)
     - -0.825 / -0.825
     - +0.082
   * - 09 clock tree
     - +0.019 / 0
     - +0.082 (fast)
   * - 10 global route, before repair
     - -1.405 / -89.6
     - +0.032
   * - 10 global route, after two repair rounds
     - -0.301 / -0.876
     - +0.091
   * - 12 final (extracted)
     - -1.269 / -32.7
     - +0.008
   * - 13 ECO
     - +0.176 / 0
     - -0.000 (fast)
   * - 14 ECO
     - +0.212 / 0
     - +0.078 (fast)
   * - 15 ECO
     - +0.275 / 0
     - +0.086 (fast)

Release 1.0 for comparison (run 19): 09 +0.054, 10 -0.503 / -1.5, 12 -0.751 / -16.4, 13 +0.078.
The worst paths of 12_final run through the configuration parser's table write-data fan-out,
with 0.15 to 0.34 pF nets from ``buf_1`` fanout buffers and a 1.03 ns clock-to-output; the ECO's
sizing and driver-side buffers mend them, as in release 1.0. Global route had no overflow
(Metal2 40.8%, Metal3 36.8%, Metal4 16.0%, Metal5 16.1%); detailed routing took 50 minutes to
no markers.

The routed tree spreads wider than global route showed (0.761 against 0.524 ns at slow): the
latest leaf, ``clkbuf_leaf_228_clk_regs``, arrived 0.58 ns after the mean. The cause was not
found in this session; the extraction's clock wires were not compared layer by layer with the
global route's. The ECO's first round made the clock edits below, each with the reason its log
gives:

- round 13, register spread 0.761 / 0.346 ns against aims of 0.720 / 0.295: four late leaf nets
  moved one level up (``clkbuf_leaf_228``, ``_35``, ``_387``, ``_388``, 2.78 to 2.92 ns at slow),
  all kept by round 14; three SRAM branches within a fifth of a window's edge moved (1 at margin
  -0.08, 5 at 0.04, 9 at 0.06), buffer one size up;
- round 14, spread 0.781 / 0.369 ns: eleven more late leaf nets moved up (kept, since round 15
  takes none back); delay buffers for SRAM clocks 0, 4 and 6 (margins 0.16, 0.15, 0.08, early);
  SRAM clock 7 (margin -0.27) moved; SRAM clock 9's move taken back (margin -0.15 after it);
- round 15, spread 0.737 / 0.376 ns: 515 delay buffers ahead of early leaf nets; SRAM clocks 3
  (margin 0.07) and 9 (margin -0.42) left, since the last round moves nothing.

SRAM clock 9 ended further out after its move was taken back (-0.42 against 0.06 before the move):
the branch's buffer kept the larger size of the move, and its net was routed again. This is a
listed miss of the take-back.


Power
-----

The clock group at the typical corner with every clock net toggling twice a period
(``scripts/clock_power.tcl``), release 1.0 on its rebuilt final database and run 20 at each stage:

.. list-table::
   :header-rows: 1

   * - database
     - tree cells
     - cell area (um2)
     - clock group (mW)
   * - release 1.0, 10 global route (estimate)
     - 2,705
     - 76,533
     - 37.9
   * - release 1.0, 15_eco (the flow's extraction)
     - 2,888
     - 78,320
     - 37.06 (sign-off's check: 40.49)
   * - run 20, 09 clock tree (placement estimate)
     - 1,290
     - 22,208
     - 13.8
   * - run 20, 10 global route (estimate)
     - 1,290
     - 22,208
     - 14.98
   * - run 20, 12 final (the flow's extraction)
     - 1,290
     - 22,208
     - 14.80

Cells by size: release 1.0 1,409 ``buf_16``, 1,142 ``buf_2``, 51 ``buf_8``, 37 ``buf_4``, 244
inverters as dummy loads, 5 gates; run 20 at 12 final 3 ``buf_16``, 384 ``buf_8``, 866
``buf_4``, 32 ``buf_2``, 5 gates.

The project's power script on the gate-level simulation of each workload (``scripts/power_compare.py``,
typical corner, the flow's extraction), release 1.0's 15_eco against run 20's 12_final:

.. list-table::
   :header-rows: 1

   * - workload
     - release 1.0 total / clock tree (mW)
     - run 20, 12 final, total / clock tree (mW)
   * - virus
     - 155.42 / 41.38
     - 129.98 / 16.54
   * - chirp workload
     - 147.24 / 39.23
     - 123.15 / 15.65
   * - BIST
     - 73.75 / 26.85
     - 57.41 / 10.70

The virus still draws the most (6.83 mW above the chirp workload). The pre-route estimate is the
clock script on global-route parasitics; on release 1.0 it read 37.9 mW against sign-off's 40.49 mW
on the final database (sign-off 7% higher) and the routed reading 37.06 mW (sign-off 9% higher).
Scaled by that, run 20's 14.98 mW at global route and 14.80 mW routed stand for about 16 mW in
sign-off's check, against the aim of 25 mW; sign-off read 17.6 mW after the ECO's 515 delay buffers.

Sign-off's power check on run 20's ``15_eco``, run alone (``--only power,goals``): power passes
(4 of 4 items), with ``power_mw`` 127.96 and ``clock_power_mw`` 17.59 (sequential 35.43,
combinational 25.29, SRAMs 49.65). Of the five goals, the two of release 1.1 (clock group at most
25 mW, total at most 140 mW) pass; the three of the locked limits (latency, throughput, die area)
had no figure in a run that left their checks out, so that partial run ends SIGNOFF FAIL on
goals, as a partial run with goals must. The own script on the same database reads 15.97 mW for
the clock group (1,808 cells, 27,016 um2: the 515 leaf delay buffers of the ECO's last round add
1.28 mW), so sign-off reads 10% more than the flow's extraction, as it did on release 1.0 (9%).

Excerpt of the project's clock report on ``15_eco``::

    PASS skew slow clk: 0.632 ns (budget 0.800)
    FAIL sram_offset slow g_channel[4].u_channel.u_table_ram.u_macro: -0.289 ns (window -0.700 to -0.300)
    PASS skew fast clk: 0.322 ns (budget 0.329)
    FAIL sram_offset fast g_channel[4].u_channel.u_table_ram.u_macro: -0.081 ns (window -0.288 to -0.124)
    clock report: failed

The other nine SRAM clocks pass at both corners. The layout picture of ``15_eco`` is
``20_layout.png``.

Open after this run
-------------------

- Sign-off's record check: ``runs/signoff.csv`` is to be renewed from this run. The own scripts
  other than the clock report and power, and the integration notes' insertion delays (the mean
  ``clk`` arrival falls from 2.79 to 2.43 ns at slow) are still to be run and renewed.
- One SRAM clock (channel 4's table) outside both windows after the ECO's take-back.
- The routed tree spreads wider than global route showed, and the ECO made clock edits; the
  comparison of the routed clock wires with the global route's, layer by layer and net by net
  (the late leaves hang on ``clknet_6_56``, ``6_33``, ``6_48`` and ``6_62``), is the next step.
- The global route stage keeps the rebuffer chains that its repair strings, since removing them
  crashes the router; its repair ended at -0.301 ns.
- The late-leaf moves at the clock tree stage put the input stage's registers on port paths
  0.24 ns from the mean at slow (limit 0.5 ns), and they are the likely source of the input-stage
  setup path on which setup repair strung its 48-cell chain; not checked further.
