Run 23: release 1.1.1
=====================

Configuration: ``make signoff`` from an empty ``build/`` in a clean clone of commit b07292f at 8
threads, started at 10:26 and not stopped; the views were written at 13:37 and the whole
``signoff run`` of the recipe ended at 14:07. ``signoff run --release`` ran beside it on the same build,
from 13:38 to 14:22, into ``build/signoff/release``. The project's own scripts were run beside the
recipe from 13:28, in a second clone of the same commit whose ``build/flow`` and ``build/views``
point at this build, so their figures below are those of this build's ``15_eco``; the recipe ran
the same scripts again after its sign-off run and gave the same results, and ``make`` ended with
status 0 at 15:24. No stamp was renewed by hand and nothing in the
clone changed while it ran.

b07292f differs from release 1.1's commit in the flow's global-route estimate (Metal5 at
0.155 fF/um, Via1 to Via4 at 20 ohm) and in the ECO's rule for SRAM clocks (an SRAM clock is edited
only if it lies outside a window, a move taken back restores the buffer's size, and a tap net takes
at most one branch a round); the causes are in run 22's record. Its stage inputs equal trial run
22's. Run 23 wrote the same ``10_global_route.odb`` and the same ``15_eco.def`` as run 22, and its
sign-off figures equal run 22's, all 102 of them but the RTL simulation's run time. The record
(``runs/signoff.csv``) holds run 22's figures and was committed before the run.

Sign-off
--------

Whole run on ``15_eco``, from the recipe::

    PASS  slack        36 of 36 items passed, 322 s
    PASS  clocks       16 of 16 items passed, 493 s
    PASS  power        4 of 4 items passed, 501 s
    PASS  ir           2 of 2 items passed, 869 s
    PASS  rtl          7 of 7 items passed, 948 s
    PASS  lvs          11 of 11 items passed, 1387 s
    PASS  drc          3 of 3 items passed, 1785 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS drfm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run, ``signoff run --release``::

    PASS  drc          3 of 3 items passed, 2639 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS drfm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures: setup +0.166 ns at slow, hold +0.101 ns at fast (both modes), clock slew 85.0 ps at
typical, no slew, capacitance or fanout item at any corner, power 131.45 mW at virus (clock 20.86,
sequential 35.44, combinational 25.50, SRAMs 49.65), IR 0.149% (1.79 mV), 84,764 placed cells at
53.2% utilization, DRC 0 markers. Goals: clock group 20.86 mW against 25, virus total 131.45 mW
against 140. The RTL check leaves 11 of 19,870 compare points to random simulation, all multiplier
product bits (README).

Own checks on 15_eco
--------------------

::

    floorplan check: 11 passed, 0 failed
    PASS skew slow clk: 0.575 ns (budget 0.800)
    PASS skew fast clk: 0.257 ns (budget 0.327)
    PASS sram_offset ... (ten SRAM clocks at slow and ten at fast)
    clock report: passed
    scan shift: 22 passed, 0 failed
    reset x check: 6 passed, 0 failed
    bist fault: 4 passed, 0 failed      (RTL)
    bist fault: 5 passed, 0 failed      (15_eco)
    PASS power virus    total 135.13 mW: internal 103.62, switching 31.49, leakage 0.017, clock 21.39, macros 50.29 mW
    PASS power workload total 127.80 mW: internal 98.73, switching 29.05, leakage 0.017, clock 20.09, macros 48.90 mW
    PASS power bist     total 59.61 mW: internal 50.33, switching 9.26, leakage 0.017, clock 12.73, macros 26.55 mW
    power compare: 11 passed, 0 failed
    PASS VDD virus      1.80 mV (0.15%) at 135.13 mW, 2.25 mV at 1.25 times, ... limit 24 mV
    PASS VSS virus      1.59 mV (0.13%) at 135.13 mW, 1.99 mV at 1.25 times, ... limit 24 mV
    ir report: 10 passed, 0 failed
    FIGURE output dac_i, dac_q, dac_valid: fast view arc 1.283 ns, earliest change 1.307 ns
    FIGURE output cfg_out_data: fast view arc 0.977 ns, earliest change 1.024 ns
    FIGURE output cfg_out_valid: fast view arc 1.904 ns, earliest change 1.454 ns
    FIGURE output cfg_in_ready: fast view arc 1.761 ns, earliest change 1.033 ns
    PASS antenna (strict reading): 0 markers over 31 rules

SRAM clock offsets from the register mean, slow and fast (windows -0.700 to -0.300 and -0.286 to
-0.123 ns): the nearest to an edge are channel 2's delay line at -0.336 ns at slow and channel 3's
delay line at -0.134 ns at fast, 36 and 11 ps inside; channel 4's
table, release 1.1's miss, lies at -0.626 / -0.231 ns. The virus draws 7.33 mW more than the chirp
workload. The layout picture of ``15_eco`` is ``layout.png``, the drop maps ``ir_virus.png`` and
``ir_workload.png``.

Clock tree
----------

The clock group on ``15_eco`` by ``scripts/clock_power.tcl`` (typical corner, the flow's
extraction, every clock net toggling twice a period): 2,906 cells, 36,907 um2, 18.80 mW; by size
3 ``buf_16``, 387 ``buf_8``, 865 ``buf_4``, 1,646 ``buf_2`` and 5 clock gates. Of these, 1,602
``buf_2`` are the balance stage's leaf delay buffers (4.02 mW). Release 1.1 had 1,808 cells and
27,016 um2, release 1.0 2,888 cells and 78,320 um2. The ECO's one clock edit is a leaf buffer sized
up in its first round for its clock slew; it made no balancing edit and no SRAM clock edit.

Insertion delay from the views' sessions, and with an ``sg13g2_buf_4`` at the pin from sign-off:
``clk`` 2.142 / 1.364 / 0.926 ns at slow / typical / fast (2.487 / 1.541 / 1.016 with the driver),
``cfg_clk`` 0.986 / 0.667 / 0.475 ns (1.374 / 0.860 / 0.574). Release 1.1's ``clk`` figure at slow
was 1.982 ns (2.310), release 1.0's 2.793 ns (3.168).

ECO rounds
----------

Setup at slow on each round's output, each read on its own extraction in a session of one corner
(run 22's databases, which equal this run's): ``12_final`` -0.133, ``13_eco`` +0.2505, ``14_eco``
+0.2504, ``15_eco`` +0.1665 ns. The last round's loss lies on ``_058232_``, which runs 904 um from
an ``sg13g2_a21oi_2`` at x = 1,064 um to ``u_input_stage.sample_word[6]`` at x = 224 um, 842 um
of it on Metal3 along y = 702 um, without a buffer. The round gives the register beside it,
``sample_word[5]``, a driver-side buffer (``eco15_driver_buffer14700``; its edge was 1.27 ns at
0.200 ns of slack), and that register's net, on Metal5 until then, is routed again on Metal3 along
y = 701 um for about 560 um beside ``_058232_``. ``_058232_`` keeps its route to the nanometre but
its capacitance at slow rises from 0.165 to 0.218 pF, its transition at the register from 1.08 to
1.42 ns and its path delay by 0.26 ns, to a slack of +0.166 ns. The +0.185 ns that run 22's record
gave after the second round is the last round's reading of ``14_eco`` with every capacitance 2%
high, not a loss in the second round.

Not run or not judged
---------------------

- The kit's extra DRC rules and layer density (sign-off's notes), current density, the drop at the
  slow corner.
- The 11 compare points of the RTL check that rest on random simulation (README).
- Long single-gate nets such as ``_058232_`` are judged only by the slew limit; none was buffered
  for length.
