Layout runs
===========

The block is built by ``make`` from the synthesized netlist to the ECO'd GDS, one stage a
database under ``build/flow``. Each row is a run that decided something; its record is in the file
named in the first column. Setup and hold are at the slow corner unless noted, in ns. The build
configuration names the make target and what differed from the row above.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 8 8 8 8 8 8

   * - run
     - build configuration
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC markers
     - utilization
   * - `01 <01_clock_tree.rst>`_
     - ``make cts``, cluster 8, SRAM clocks hung 0.5 ns early, hold margin 0.1
     - 09 clock tree
     - -0.028
     - -0.03
     - +0.078
     - n/a
     - n/a
     - 53.5%
   * - `02 <02_global_route_ideal.rst>`_
     - ``flow/global_route.tcl``, Metal5 adjustment 0.15, clocks left ideal
     - 10 global route (discarded)
     - -0.188
     - -1.82
     - -0.383
     - 0
     - n/a
     - 53.9%
   * - `03 <03_global_route_overflow.rst>`_
     - as 02, propagated clocks
     - 10 global route (failed, GRT-0116)
     - n/a
     - n/a
     - n/a
     - 1
     - n/a
     - 53.5%
   * - `04 <04_global_route.rst>`_
     - ``make global-route``, Metal5 adjustment 0.10, 100 congestion iterations
     - 10 global route
     - -0.343
     - -2.15
     - +0.107 (fast -0.012)
     - 0
     - n/a
     - 53.7%
   * - `05 <05_detail_route.rst>`_
     - ``make route gds``, 8 threads, fill cells without decap
     - 12 final and GDS
     - +0.997 (flow extraction)
     - 0
     - -0.338
     - 0
     - 0
     - 53.7%
   * - `06 <06_signoff_final.rst>`_
     - ``signoff run`` on 12_final
     - sign-off
     - -1.257
     - -117.6
     - -0.008 (shift -0.413)
     - n/a
     - 0 router markers
     - 53.7%
   * - `07 <07_eco.rst>`_
     - ``flow/eco.tcl`` on 12_final with sign-off's parasitics
     - 13 ECO and GDS
     - +0.004 (flow extraction)
     - 0
     - +0.170
     - 0
     - 0
     - 53.8%
   * - `08 <08_signoff_eco.rst>`_
     - ``signoff run --only timing,layout,crossings`` on 13_eco
     - sign-off
     - -1.197
     - -11.2
     - met (shift met)
     - n/a
     - 0 router markers
     - 53.8%
   * - `09 <09_eco_second_round.rst>`_
     - ``flow/eco.tcl`` on 13_eco with run 08's parasitics, then ``signoff --only timing,layout,crossings``
     - 14 ECO and sign-off
     - -0.142
     - -0.27
     - met
     - 0
     - 0 router markers
     - 53.9%
   * - `10 <10_power_ir.rst>`_
     - ``make ir-report`` on run 07's 13_eco, fed at five points per rail
     - own power and IR
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 53.8%
   * - `11 <11_rebuild_and_correlation.rst>`_
     - ``make FLOW_OUT=build/release eco`` from empty, then sign-off timing on 12_final
     - 13 ECO, failed
     - -2.244
     - n/a
     - n/a
     - 0
     - not run
     - 53.8%
   * - `12 <12_rebuild_eco_signoff.rst>`_
     - ``make eco`` from empty with run 11's fixes, Metal3 reserve 0.4, three ECO rounds, whole
       ``signoff run`` on 14_eco and on 15_eco
     - sign-off
     - +0.083
     - 0
     - +0.088 (shift, fast)
     - 0
     - 0 (main deck)
     - 54.1%
   * - `13 <13_power_ir_correlation.rst>`_
     - own power by group and IR maps on run 12's 15_eco, with the kit's layer resistances
     - own power and IR
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 54.1%
   * - `14 <14_bist_fault.rst>`_
     - BIST fault run on RTL and on run 12's 15_eco netlist
     - bench and gate level
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 54.1%
   * - `15 <15_scan_reset_final.rst>`_
     - scan flush, chain order and four-state reset on run 12's 15_eco
     - gate level
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 54.1%
   * - `16 <16_closure_layout.rst>`_
     - ``make signoff`` from empty: stripe pair clear of the table keep-out, capture registers under
       their pins, per-corner estimate RC, upper-net leaf buffers, clock balance on global route, a
       repair and two sizing ECO rounds, whole ``signoff run`` on 15_eco
     - sign-off
     - -0.052
     - -0.052
     - +0.057 (fast)
     - 0
     - 0 (main deck)
     - 54.0%
   * - `17 <17_closure_run.rst>`_
     - ``make signoff`` from empty through ``12_final``, the ECO rounds and the rest again after a
       naming fix: clock balance at 0.45 ns, one ECO recipe (sizing, buffers beside slow drivers,
       fanout split, SRAM clocks on the extraction), whole ``signoff run`` on 15_eco
     - sign-off
     - +0.042
     - 0
     - +0.101 (fast)
     - 0
     - 0 (main deck)
     - 54.1%
   * - `18 <18_clock_eco.rst>`_
     - ``make signoff`` from empty with the ECO judging clocks at slow and fast (SRAM clocks by
       both windows, late leaves moved up the tree); ended during the whole ``signoff run``, which
       went on: electrical failed on one pin at 300.2 fF; own clock report fails skew at fast
       (0.356 ns), every SRAM clock inside both windows
     - sign-off
     - +0.067
     - 0
     - +0.101 (fast)
     - 0
     - 0 (main deck)
     - 54.1%
   * - `19 <19_closure_run.rst>`_
     - ``make signoff`` from empty in a clean clone, without a stop: the ECO of run 18 with leaf
       moves judged at the corner they were for, leaf delays and a 2% capacitance margin in the
       last round; whole ``signoff run`` on 15_eco passes, own checks pass
     - sign-off
     - +0.067
     - 0
     - +0.085 (fast)
     - 0
     - 0 (main deck)
     - 54.1%
   * - `20 <20_planned_clock_tree.rst>`_
     - ``make signoff`` from empty in a clean clone with the planned clock tree (release 1.1):
       sized by level, clock on Metal4 and Metal5, SRAM branches with delay chains, every step
       judged at slow and fast; whole ``signoff run``: 29 passed, record fails (the record holds
       release 1.0's figures); clock 17.6 mW, total 128.0 mW; own clock report fails one SRAM clock
     - sign-off
     - +0.275
     - 0
     - +0.086 (fast)
     - 0
     - 0 (main deck)
     - 52.9%
   * - `21 <21_release_1_1.rst>`_
     - release 1.1: ``make signoff`` from empty in a clean clone of 332130c, the record renewed
       from run 20 beforehand; the same databases as run 20; whole ``signoff run`` and
       ``--release`` pass; own clock report misses one SRAM clock window
     - sign-off
     - +0.275
     - 0
     - +0.086 (fast)
     - 0
     - 0 (main deck)
     - 52.9%
   * - `22 <22_estimate_rc.rst>`_
     - trial on main: global-route estimate with Metal5 at 0.155 fF/um and vias at 20 ohm, ECO
       leaves SRAM clocks inside their windows; routed spread 0.592 / 0.263 ns, no balancing edit
       in the ECO, own clock report passes, whole ``signoff run`` passes; clock 20.9 mW, total
       131.5 mW
     - sign-off
     - +0.166
     - 0
     - +0.101 (fast)
     - 0
     - 0 (main deck)
     - 53.2%
   * - `23 <23_release_1_1_1.rst>`_
     - release 1.1.1: ``make signoff`` from empty in a clean clone of b07292f (main's flow, the
       stage inputs of run 22); the same databases as run 22; whole ``signoff run`` and
       ``--release`` pass; every own script passes, the clock report with ten of ten SRAM clocks
       inside; clock 20.9 mW, total 131.5 mW
     - sign-off
     - +0.166
     - 0
     - +0.101 (fast)
     - 0
     - 0 (main deck)
     - 53.2%
   * - `24 <24_eco_trial.rst>`_
     - release 1.2 trial: ECO stages of a23c0f0 on run 23's base (``make eco-clip``, checksum
       matched), 90 cone gates and 2 flops in, 25 swept, 179 nets routed with every other net held;
       ``drfm_eco`` sign-off 29 passed, antenna failed (2 nets); record written
     - sign-off (16_clip)
     - +0.173
     - 0
     - +0.100 (fast)
     - 0
     - 0
     - 53.2%
   * - `25 <25_eco_trial.rst>`_
     - release 1.2 trial from an empty build on 97193af: base rebuilt (checksum matched), ECO with
       antenna diodes (3, placed beside the pins that the route's own check flagged); ``drfm_eco``
       sign-off 29 passed, antenna failed only on run 24's stale pending row and passes with it
       removed; record written
     - sign-off (16_clip)
     - +0.173
     - 0
     - +0.100 (fast)
     - 0
     - 0
     - 53.2%
   * - `26 <26_release_1_2.rst>`_
     - release 1.2 with the configuration path mends: base from an empty build on 09c8cef
       (checksum matched, base ``drfm`` sign-off passes), then five ECO trials on it; cones matched
       by function, new inputs moved onto buffer trees, gates beside the registers that they drive,
       a buffer beside a register with spread loads; 52 cells in, 27 swept
     - sign-off (16_release)
     - +0.166
     - 0
     - +0.101 (fast)
     - 0
     - 0
     - 53.2%
   * - `27 <27_release_1_2_signoff.rst>`_
     - ``--release`` runs and own scripts on run 26's databases; ``make signoff`` from an empty
       build on 6207851 missed the base checksum (SRAM clock buffers taken in handle order), mended
       in 940ae36, and ``make signoff`` from empty on 940ae36 ends with status 0, both sign-offs
       passing, its databases equal to run 26's
     - sign-off (16_release), release runs
     - +0.166
     - 0
     - +0.101 (fast)
     - 0
     - 0
     - 53.2%

Runs 01 to 10 used the netlist and RTL as synthesized at 14:39. The RTL changed
afterwards, and synthesis now keeps bus ports, so those databases are older than the flow that is
committed with them. Runs 11, 12 and 16 to 23 start from the frozen RTL, and runs 13 to 15 run the own scripts on run 12's database. Runs 24 to 27 are release 1.2's ECO on run 23's database (rebuilt from empty in runs 25 to 27), with the patched RTL in its own copy.
