Run 27: release 1.2's release runs, its own scripts, and a base that followed the environment
=============================================================================================

Configuration: three builds on one machine at eight threads a stage, all times UTC on 25 December.

#. ``make signoff`` from an empty ``build/`` in a clean clone of commit 6207851 (19:02 to 21:16).
   It stopped at the ECO's first step, because the rebuilt ``15_eco.def`` missed release 1.1.1's
   checksum (below).
#. The release runs and the project's own scripts on run 26's databases: a clean clone of 6207851
   whose ``build/`` is run 26's build folder, which holds the base rebuilt from empty in run 26
   (its ``15_eco.def`` matched the checksum) and the last ECO trial's ``16_release``. The stage
   inputs of 6207851 are those of b75b9ac, from which run 26 built them; 6207851 changes one
   comment of the bench and the specification.
#. ``make signoff`` from an empty ``build/`` in a clean clone of commit 940ae36, which holds the
   mend below (from 21:26 to 00:42), without a stop; ``make`` ended with status 0.

A base that followed the environment
------------------------------------

In the first build, stages 01 to 09 wrote run 26's databases byte for byte, and
``10_clock_balance`` wrote another database from the same ``09_clock_tree.odb``. Its log makes the
same five SRAM clock moves with the same figures, only in another order::

    run 26:  sram_clock_buffer_  6 4 2 0 9 7 5 3 1 8   (stays: 2 0 9 3 1; moved: 6 4 7 5 8)
    run 27:  sram_clock_buffer_  7 5 3 1 8 6 4 2 0 9   (stays: 3 1 2 0 9; moved: 7 5 8 6 4)

The stage sorted the buffers by their Tcl handles. A handle's text holds the object's address with
its low byte first, so the sorted order is a rotation of one cycle that depends on where the heap
lies. A script that reads ``09_clock_tree.odb`` and prints that order gave three rotations under
three environments (the shell's, the shell's with one more variable of 300 characters, and one
of ``PATH`` and ``HOME`` alone). Each move's decision does not depend on the order, since every
buffer is judged on the arrivals taken before the loop, so the order of reconnection is the one
difference between the two runs of the stage; one way in which it reaches the database is that
buffers 4 and 8 both join ``delaynet_4_clk``, in the other order. Global route, detailed route and
the ECO rounds then differ, and ``eco/base_def.sha256`` stopped the recipe::

    build/flow/15_eco.def: FAILED
    eco: the rebuilt 15_eco.def differs from release 1.1.1's

Runs 22, 23 and 26 wrote the same ``15_eco.def``, so their environments gave the order that run
26's log shows. Commit 940ae36
takes the buffers in name order. Run on the same ``09_clock_tree.odb`` under the shell's
environment and under one with a further variable of 700 characters, the stage wrote release
1.1.1's ``10_clock_balance.odb`` byte for byte both times (MD5 52526a20, run 26's), so the mend
keeps release 1.1.1 and takes the environment out of the base. No other loop in ``flow/`` or
``eco/`` sorts handles (every ``lsort`` there sorts names, numbers or coordinates, and no array is
keyed by a handle); the other loops over SRAM clock buffers take them in database order.

Release runs on run 26's databases
----------------------------------

``signoff run signoff/drfm_eco.toml --release`` on ``16_release`` (21:19 to 21:44)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 406 s
    PASS  slack        39 of 39 items passed, 642 s
    PASS  gatesim      24 of 24 items passed, 1195 s
    PASS  lvs          11 of 11 items passed, 1268 s
    PASS  ir           2 of 2 items passed, 1434 s
    PASS  drc          3 of 3 items passed, 1529 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS drfm_eco: 31 passed; not applicable: rebuilt, levels, faults

Its record check compared the run with the ``drfm_eco`` rows that run 26 wrote, and every figure
lies within them (setup +0.16624 ns, hold +0.10060 ns, 131.48 mW, 4,036 excepted endpoints,
52 cells added, 27 removed, 151 nets routed again).

``signoff run signoff/drfm.toml --release`` on the base's ``15_eco`` (21:27 to 21:55)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 634 s
    PASS  lvs          11 of 11 items passed, 1076 s
    PASS  ir           2 of 2 items passed, 1483 s
    PASS  drc          3 of 3 items passed, 1549 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS drfm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.16649 ns, hold +0.10137 ns, 131.45 mW, 4,026 excepted endpoints, as in run 23.

Own scripts on run 26's ``16_release``
--------------------------------------

As ``make signoff`` runs them after its sign-off: the floorplan check, the clock report on
``16_release``, then ``make own-requirements eco-own-checks`` (21:18 to 22:16, status 0)::

    floorplan check: 11 passed, 0 failed
    PASS skew slow clk: 0.575 ns (budget 0.800)
    PASS skew fast clk: 0.257 ns (budget 0.327)
    clock report: passed                 (ten SRAM clocks inside both windows)
    PASS rerouted: every changed base net is one that the ECO routed
    scan shift: 22 passed, 0 failed      (chain 3 at 658, chain 5 at 660)
    reset x check: 6 passed, 0 failed
    bist fault: 4 passed, 0 failed       (patched RTL)
    bist fault: 5 passed, 0 failed       (16_release)
    PASS power virus    total 135.16 mW: ... clock 21.40, macros 50.29 mW
    PASS power workload total 127.83 mW: ... clock 20.10, macros 48.90 mW
    PASS power bist     total 59.64 mW: ... clock 12.74, macros 26.55 mW
    power compare: 11 passed, 0 failed
    PASS VDD virus      1.80 mV (0.15%) at 135.16 mW, 2.25 mV at 1.25 times, ... limit 24 mV
    PASS VSS virus      1.59 mV (0.13%) at 135.16 mW, 1.99 mV at 1.25 times, ... limit 24 mV
    PASS VDD workload   1.77 mV (0.15%) at 127.83 mW, 2.21 mV at 1.25 times
    PASS VSS workload   1.56 mV (0.13%) at 127.83 mW, 1.95 mV at 1.25 times
    PASS map virus      runs/ir_virus.png
    PASS map workload   runs/ir_workload.png
    ir report: 10 passed, 0 failed
    FIGURE output dac_i, dac_q, dac_valid: fast view arc 1.283 ns, earliest change 1.307 ns
    FIGURE output cfg_out_data: fast view arc 0.982 ns, earliest change 1.030 ns
    FIGURE output cfg_out_valid: fast view arc 1.912 ns, earliest change 1.459 ns
    FIGURE output cfg_in_ready: fast view arc 1.771 ns, earliest change 1.044 ns
    FIGURE reset ready: cfg_rst_n to cfg_in_ready 3.580 ns at slow
    PASS antenna (strict reading): 0 markers over 31 rules

The worst drop at 1.25 times the virus power is 2.25 mV on VDD and 1.99 mV on VSS, against 24 mV,
both 49 um south of a delay line and about 60 um from the nearest stripe, as in release 1.1.1. The
maps ``ir_virus.png`` and ``ir_workload.png`` in this folder are ``16_release``'s. Against release
1.1.1's views, ``cfg_out_data``'s arc and earliest change are 5 and 6 ps later, ``cfg_out_valid``'s 8
and 5 ps, ``cfg_in_ready``'s 10 and 11 ps, and the DAC outputs' equal.

The clean build on 940ae36
--------------------------

``make signoff`` in a clean clone of 940ae36 from an empty ``build/``, started at 21:26 and not
stopped; ``make`` ended with status 0 at 00:42. Base stages 01 to 15 ran to 23:14 and wrote run
26's databases: ``10_clock_balance.odb`` byte for byte (MD5 52526a20), ``12_final.def``, and a
``15_eco.def`` that matched release 1.1.1's checksum, so the ECO went on. The base views were
written by 23:22, the ECO stages by 23:33 and its views by 23:40. ``16_release.def`` and
``16_release.v`` equal run 26's byte for byte, and ``16_release.gds`` equals run 26's under
``strmcmp``. The recipe's two sign-off runs::

    PASS  slack        36 of 36 items passed, 359 s
    PASS  lvs          11 of 11 items passed, 983 s
    PASS  drc          3 of 3 items passed, 1134 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS drfm: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  slack        39 of 39 items passed, 288 s
    PASS  frozen       7 of 7 items passed, 361 s
    PASS  lvs          11 of 11 items passed, 1033 s
    PASS  drc          3 of 3 items passed, 1284 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS drfm_eco: 31 passed; not applicable: rebuilt, levels, faults

Both record checks compared, with the figures of the release runs above (setup +0.16649 and
+0.16623 ns, hold +0.10137 and +0.10058 ns, 131.45 and 131.48 mW). The recipe's own scripts on
``16_release`` (23:42 to 00:42) gave the results listed above line for line: floorplan 11 of 11,
clock report passed, rerouted, scan 22 of 22, reset 6 of 6, BIST 4 of 4 and 5 of 5, power 11 of 11,
IR 10 of 10, the same four output figures, reset ready 3.580 ns and 0 antenna markers.

Not run or not judged
---------------------

- The two release runs ran on run 26's databases, not on the recipe's build, which equals them
  (above).
