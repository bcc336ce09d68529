Run 21: release 1.1
===================

Configuration: ``make signoff`` from an empty ``build/`` in a clean clone of commit 332130c at 8
threads, started at 04:04 and not stopped; the whole ``signoff run`` ended at 07:48 and the own
checks at 09:08. ``make`` ended with status 2, because the clock report fails (below). ``signoff run --release`` followed on the same build, beside the
project's own checks. No stamp was renewed by hand and nothing in the clone changed while it ran.

The record (``runs/signoff.csv``) was renewed before the run, with ``signoff run --record`` on run
20's build. Run 20's stage inputs (c076a61) differ from 332130c's only in the first comment line
of ``flow/repair_lib.tcl``. Run 21 wrote the same ``10_global_route.odb`` and the same
``15_eco.def`` as run 20, and its sign-off figures equal run 20's, all 102 of them but the RTL
simulation's run time.

Sign-off
--------

Whole run on ``15_eco``::

    PASS  slack        36 of 36 items passed, 478 s
    PASS  clocks       16 of 16 items passed, 692 s
    PASS  power        4 of 4 items passed, 483 s
    PASS  ir           2 of 2 items passed, 928 s
    PASS  rtl          7 of 7 items passed, 1038 s
    PASS  lvs          11 of 11 items passed, 1571 s
    PASS  drc          3 of 3 items passed, 1950 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS drfm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run, ``signoff run --release`` into ``build/signoff/release``::

    PASS  drc          3 of 3 items passed, 2208 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS drfm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures: setup +0.275 ns at slow, hold +0.086 ns at fast (both modes), clock slew 83.8 ps at
typical, no slew, capacitance or fanout item at any corner, port registers at most 0.210 ns from
the ``clk`` mean at slow, power 127.96 mW at virus (clock 17.59, sequential 35.43, combinational
25.29, SRAMs 49.65), IR 0.157% (1.89 mV), 83,601 placed cells at 52.9% utilization, DRC 0 markers.
Goals: clock group 17.59 mW against 25, virus total 127.96 mW against 140.

Own checks on 15_eco
--------------------

From the recipe of ``make signoff``::

    floorplan check: 11 passed, 0 failed
    PASS skew slow clk: 0.632 ns (budget 0.800)
    FAIL sram_offset slow g_channel[4].u_channel.u_table_ram.u_macro: -0.289 ns (window -0.700 to -0.300)
    PASS skew fast clk: 0.322 ns (budget 0.329)
    FAIL sram_offset fast g_channel[4].u_channel.u_table_ram.u_macro: -0.081 ns (window -0.288 to -0.124)
    clock report: failed
    scan shift: 22 passed, 0 failed
    reset x check: 6 passed, 0 failed
    bist fault: 4 passed, 0 failed      (RTL)
    bist fault: 5 passed, 0 failed      (15_eco)
    PASS power virus    total 131.53 mW: internal 100.93, switching 30.58, leakage 0.017, clock 18.02, macros 50.29 mW
    PASS power workload total 124.54 mW: ... clock 16.99, macros 48.90 mW
    PASS power bist     total 57.79 mW: ... clock 11.07, macros 26.55 mW
    power compare: 11 passed, 0 failed
    PASS VDD virus      1.90 mV (0.16%) at 131.53 mW, 2.38 mV at 1.25 times, ... limit 24 mV
    PASS VSS virus      1.57 mV (0.13%) at 131.53 mW, 1.96 mV at 1.25 times, ... limit 24 mV
    ir report: 10 passed, 0 failed
    FIGURE output dac_i, dac_q, dac_valid: fast view arc 1.258 ns, earliest change 1.281 ns
    FIGURE output cfg_out_data: fast view arc 0.997 ns, earliest change 1.039 ns
    FIGURE output cfg_out_valid: fast view arc 1.842 ns, earliest change 1.366 ns
    FIGURE output cfg_in_ready: fast view arc 1.759 ns, earliest change 1.042 ns
    PASS antenna (strict reading): 0 markers over 31 rules

The other nine SRAM clocks lie inside both windows. The virus draws 6.99 mW more than the chirp
workload. The layout picture of ``15_eco`` is ``layout.png``, the drop maps ``ir_virus.png`` and
``ir_workload.png``.

The clock report's miss is one SRAM clock, the table of channel 4 (``sram_clock_buffer_9``). Its
branch lay inside both windows before the ECO (margin 0.06 of a window's width), near enough to an
edge that the first ECO round moved it one level up, to ``clknet_2_3_0_clk_regs``. The second
round read it outside at fast (margin -0.15) and took the move back; in the same round it moved
SRAM 7's branch onto ``clknet_2_3_1_clk_regs``, the net that SRAM 9 returned to, while SRAM 5's
branch, moved in the first round, still loaded ``clknet_2_3_0_clk_regs`` above it. The arrivals
at slow along SRAM 9's branch, from the extraction that each round read:

.. list-table::
   :header-rows: 1

   * - pin
     - 12 final (ns)
     - 14 ECO (ns)
   * - ``clkbuf_2_3_1_clk_regs/A``
     - 1.316
     - 1.400
   * - ``clkbuf_2_3_1_clk_regs/X``
     - 1.540
     - 1.675
   * - ``sram_clock_delay_48/X``
     - 1.737
     - 1.887
   * - ``sram_clock_buffer_9/X``
     - 1.976
     - 2.136

The tap net's driver put out its edge 0.135 ns later: 0.084 ns at its input, where SRAM 5's
branch still loaded the net above, and 0.051 ns in the buffer itself, which now drove SRAM 7's
branch as well. The register mean moved little, so the SRAM's lead fell from 0.368 to 0.225 ns. The move's estimate takes the tap
net's own arrival as fixed and cannot see this. The last round makes no moves, so the clock ended
11 ps late at slow and 43 ps late at fast. Sign-off's timing of the SRAM's paths passes. It stands
in ``signoff/pending`` under the clock report.

Clock tree
----------

The clock group on ``15_eco`` by ``scripts/clock_power.tcl`` (typical corner, the flow's
extraction, every clock net toggling twice a period): 1,808 cells, 27,016 um2, 15.97 mW; by size
8 ``buf_16``, 379 ``buf_8``, 866 ``buf_4``, 550 ``buf_2`` and 5 clock gates. Release 1.0 had
2,888 cells and 78,320 um2 (1,409 ``buf_16``, 1,142 ``buf_2``, 51 ``buf_8``, 37 ``buf_4``, 244
inverters as dummy loads, 5 gates). The ECO's clock edits are run 20's, listed in its record: 15
leaf nets moved up, 515 leaf delay buffers (1.28 mW), four SRAM branch moves (one taken back) and
three SRAM delay buffers.

Insertion delay from the views' sessions (``build/flow/logs/views_*.log``), and with an
``sg13g2_buf_4`` at the pin from sign-off: ``clk`` 1.982 / 1.268 / 0.863 ns at slow / typical /
fast (2.310 / 1.436 / 0.951 with the driver), ``cfg_clk`` 0.967 / 0.653 / 0.464 ns (1.338 / 0.838 /
0.558). Release 1.0's ``clk`` figure at slow was 2.793 ns (3.168).

Not run or not judged
---------------------

- The kit's extra DRC rules and layer density (sign-off's notes), current density, the drop at the
  slow corner.
- The seven compare points of the RTL check that rest on random simulation (README).
