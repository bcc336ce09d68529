Run 16: closure layout from an empty folder
===========================================

Configuration: ``make signoff`` from an empty ``build/`` at 8 threads, started at 03:31. It ran
through the two ECO rounds of that revision, the views and six minutes of sign-off, and was stopped
there, since ``14_eco`` was still 0.164 ns short at slow. A third round that only sizes
(``15_eco``) was added to the Makefile, and ``make signoff`` was started again on the same folder at
05:20. It found every stage up to ``14_eco`` unchanged (a changed ``design.json`` ran synthesis
again, with the same netlist, so nothing below it ran) and went on with ``15_eco``, the views, the
whole ``signoff run`` and the own checks. No stamp was renewed by hand. A later ``make views`` on
commit b14b8b5 found every stage's inputs unchanged, so the run's databases are those of that
commit's sources.

What changed, and why
---------------------

Every change below was made for a cause that run 12's reports or its analysis showed, and all of
them went into this one layout.

.. list-table::
   :header-rows: 1

   * - cause in run 12
     - change
   * - The VSS stripe of the pair at x = 1,726 and 1,742 um lay inside the scenario tables' 10 um
       keep-out, so pdngen cut it there and the rows beside each table hung on Metal1 rails from the
       pair 132 um west.
     - A stripe pair that would straddle a macro keep-out edge moves off it toward the logic, with
       24 um left free (``stripe pair 13 moved to x = 1690.18 um, clear of the keep-out at 1736.18
       to 2540.66 um``). The doubled Metal5 straps over the mixer cluster now run on to that pair,
       over the virus map's hottest rows east of the middle tap pair.
   * - Ten read-capture registers of the channel 0 table sat north of the macro, reached from the
       south pins round its end (``A_DOUT[50]`` at 120.5 fF against 64).
     - Global placement holds all 480 capture registers just outside the pin-edge halo under their
       pins, and releases them for legalization.
   * - The two worst capacitance nets (the host read-back OR of two channels, 409 um at placement)
       detoured round a table to 2.4 mm. Global route saw 273 fF, below the 300 fF limit, and
       extraction at slow then added 12%.
     - Every estimate takes the corner's capacitance scale that the extraction read back takes
       (1.12 at slow), and the global-route repair keeps a 10% capacitance margin.
   * - 45 register clock pins hung on upper tree nets, up to 0.4 ns early, four of them at 292 ps
       of slew.
     - After the tree is built, each group of register clock pins on a net that also drives tree
       buffers gets a leaf buffer. The loads are taken from the timer by net, so no name is parsed
       (``register clock pins moved from upper tree nets to leaf buffers: 46``).
   * - The tree was balanced on placement estimates. Its nets detour round the tables (up to 2 mm
       for a 0.7 mm box), so the leaves spread over 1.03 ns at slow and six SRAM clocks left their
       window.
     - A stage of its own (``10_clock_balance``) global-routes the block, gives every leaf group
       more than 0.6 ns ahead of the latest leaf delay buffers, and moves each SRAM clock buffer
       that is outside its window to a nearby tree net, taking the move back when the routed result
       is farther off.
   * - The first ECO round of run 12 went from -0.872 to -2.435 ns with the buffers that its setup
       repair added.
     - The first round buffers only for electrical limits and repairs setup by sizing. Later
       rounds only size, on their input's own extraction.

Clock tree and balance
----------------------

::

    register clock pins moved from upper tree nets to leaf buffers: 46
    buffers ahead of the clock gates: 15
    register clock arrival before: 2.734 to 3.620 ns, spread 0.887, mean 3.106
    delay buffers ahead of early leaf groups: 489
    register clock arrival after the delay buffers: 2.969 to 3.597 ns, spread 0.628, mean 3.190
    SRAM clock buffers moved: 4, taken back: 4

These are global-route estimates at slow. The moves of the SRAM clock buffers of the delay lines of
channels 0 and 4 and of the tables of channels 2 and 4 came out of routing 0.16 to 0.77 ns from the
target, farther off than before, and were taken back. The 489 delay buffers are sg13g2_buf_2 cells
beside their leaf drivers.

Global route, detailed route and the routed database
----------------------------------------------------

Global route converged with no overflow on any layer (Metal2 41.8%, Metal3 37.8%, Metal4 16.0%,
Metal5 15.7% used) and its stage took 7:47, against 1:07:20 in run 12, since the repair had far
less to do. Detailed routing went from 21,630 markers to none in 22 iterations in 32:35.

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS / TNS
     - hold WNS (worst corner)
     - electrical violators
   * - 09 clock tree (placement estimate)
     - +0.054 / 0
     - +0.074
     -
   * - 10 clock balance (global route)
     - -1.225 / -69.2
     - -0.156
     -
   * - 10 global route, after repair
     - -0.574 / -1.2
     - -0.111
     - 13 fanout, 2 capacitance
   * - 12 final (extracted)
     - -1.038 / -35.9
     - -0.143
     - 78 pins
   * - 13 ECO, repair
     - -1.862 / -76.9
     - +0.070
     - 72 pins
   * - 14 ECO, sizing
     - -0.164 / -0.31
     - +0.057
     - 1 pin
   * - 15 ECO, sizing
     - -0.052 / -0.05
     - +0.057
     - see sign-off

The worst path of ``12_final`` runs from the request FIFO's read data to the packet parser's table
mask, as in run 12. The first ECO round made setup worse again: its repair found 25 slew, 13 fanout
and 56 capacitance violations and inserted 51 buffers, judged with no wire (EST-0027), and
``fanout14456`` (``sg13g2_buf_1``) came out of routing driving 0.53 pF at 2.53 ns on that same
path. The sizing rounds then took it from -1.862 to -0.164 and -0.052 ns. So the aim that no ECO
round makes setup worse than its input is missed by round 13, and the closure still rests on
sizing rounds.

The path left after ``15_eco`` is the input stage's carry chain from ``product_i_high[1]`` to
``sample_word[4]``. Its last gate, ``_127702_`` (``sg13g2_a21oi_2``), drives 0.24 pF of wire to the
register at 1.33 ns. That cell has no larger size, so sizing can't reach it, and the net needs a
buffer beside its driver.

A trial on a copy of ``15_eco``, outside the flow, put an ``sg13g2_buf_8`` beside the driver of
every net whose edge was slower than 1 ns at slow with less than 0.2 ns of slack (12 nets, the
a21oi_2 above among them), then sized as the third round does. Since each buffer stands at its
driver, the routed wire stays as it was and its extraction stays true::

    ECO: driver buffer on _058234_ after _127702_/Y (sg13g2_a21oi_2), slew 1.542379, slack -0.052478
    ECO: 12 driver-side buffers
    slow     setup wns    0.175 tns      0.000  hold wns    0.180
    fast     setup wns    3.282 tns      0.000  hold wns    0.100

That step is not in ``flow/eco.tcl``. Any change to that script renews the stamps of all three
rounds, and the rounds, views, sign-off and own checks take about 2.5 hours, more than was left for
this run, so the miss stays open with this figure as the fix to take next. The trial did not split
the fanout item below.

Sign-off on 15_eco
------------------

The first whole run (``make signoff``, into ``build/signoff/full``) failed on the pending rows of
run 12 that nothing fails under any more (slew, capacitance and clock slew), on the setup path
above, on one fanout item and on two record figures that the new layout moved::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst load_slew11635/X 12 (at most 8)
    fail setup/func/slow_1p08V_125C: -0.052478 ns (at least 0), u_input_stage.product_i_high[1]$_DFF_P_/Q
         to u_input_stage.sample_word[4]$_SDFF_PN0_/D; 1 of 12508 endpoints miss, by 0.05248 ns in all
    fail excepted_endpoints: 4038, recorded as 4004 (within 0.02)
    fail wire_length_um: 4.1167e+06, recorded as 4.2102e+06 (within 8.42e+04)
    PASS  clocks: clock slew 69.1 ps at typical (292.5 in run 12), clock skew 0.652 ns, port skew 0.377 ns
    PASS  ir: 0.164% (1.966 mV), against 0.331% (3.972 mV) in run 12
    PASS  drc 0 markers (main deck), lvs, antenna, routing, power 149.38 mW (clock 38.45, SRAMs 49.65)

The fanout item is ``load_slew11635``, a buffer that the global-route repair added, with 12 loads
against the kit's limit of 8. The sizing rounds can't split a net, and the repair round's
electrical repair did not list it.

``signoff/pending`` now holds the setup and fanout rows with their figures, and the own clock
report's row under a key without a colon. The two record figures were renewed with ``signoff run
--only routing,exceptions --record``. The second whole run (``build/signoff/final``) reads::

    SIGNOFF OPEN drfm (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults
    PASS  record       21 of 21 items passed

Own checks on 15_eco
--------------------

The clock report (one corner a session, on our own extraction)::

    PASS skew slow clk: 0.684 ns (budget 0.800)
    FAIL skew fast clk: 0.403 ns (budget 0.351)
    FAIL sram_offset slow g_channel[0].u_channel.u_delay_ram.u_macro: -0.834 ns (window -0.700 to -0.300)
    FAIL sram_offset slow g_channel[0].u_channel.u_table_ram.u_macro: -0.260 ns (window -0.700 to -0.300)
    FAIL sram_offset slow g_channel[2].u_channel.u_table_ram.u_macro: -0.229 ns (window -0.700 to -0.300)
    FAIL sram_offset slow g_channel[4].u_channel.u_delay_ram.u_macro: -0.733 ns (window -0.700 to -0.300)

The register skew fell from 1.027 to 0.684 ns at slow and from 0.584 to 0.403 ns at fast. Six SRAM
clocks are inside their window at slow, against four in run 12, and four at fast. The delay lines of
channels 0 and 4 stay early and the tables of channels 0 and 2 late, because the balance stage's
moves of their buffers came out of routing farther off and were taken back. Two attempts have missed the window, the tree stage's hook-up on placement estimates (run 12) and the balance on global-route parasitics with a routed check (this run). A third, a move judged on the extraction in an ECO round, as the trial above judges its buffers, was not made, so the row stays open with these figures.

Power at the typical corner from gate-level activity of the final netlist with our own extraction
(``scripts/power_compare.py``), in mW; the SRAM rows rest on the kit's typical Liberty alone and are
estimates:

.. list-table::
   :header-rows: 1

   * - group
     - virus
     - chirp workload
     - BIST
   * - clock tree
     - 39.31
     - 37.29
     - 25.37
   * - SRAM delay lines (estimate)
     - 48.30
     - 48.20
     - 16.60
   * - SRAM scenario tables (estimate)
     - 1.99
     - 0.69
     - 9.95
   * - channel 0 datapath
     - 10.11
     - 10.52
     - 2.37
   * - channel 1 datapath
     - 10.10
     - 10.43
     - 2.09
   * - channel 2 datapath
     - 9.82
     - 10.94
     - 2.11
   * - channel 3 datapath
     - 9.71
     - 7.90
     - 2.01
   * - channel 4 datapath
     - 9.28
     - 6.62
     - 2.01
   * - chirp tree
     - 0.04
     - 0.04
     - 0.04
   * - input stage
     - 5.43
     - 4.81
     - 3.19
   * - output sum
     - 2.51
     - 2.13
     - 0.80
   * - configuration
     - 6.66
     - 5.61
     - 5.60
   * - BIST
     - 0.15
     - 0.15
     - 0.15
   * - total
     - 153.40
     - 145.32
     - 72.31

The virus draws 8.08 mW (5.6%) more than the chirp workload and 81.10 mW more than BIST. The bench's
virus run has the four parts that make it the worst case: a two-tone full-scale input with noise,
all five channels on at the largest offset and Doppler increments of alternating sign, a chirp start
every 64 samples, and configuration packets back to back for the whole window.

Static drop at the typical corner (``scripts/ir_report.py``, on the kit's layer resistances), the
worst point of each rail, against run 12's layout with the same script (run 13):

.. list-table::
   :header-rows: 1

   * - run and rail
     - run 12 (run 13's script)
     - run 16
     - run 16 at 1.25 times
     - where (run 16)
   * - virus VDD
     - 2.02 mV at 152.37 mW
     - 1.97 mV at 153.40 mW
     - 2.47 mV
     - (576.0, 1035.7) um, 18 um north of delay line 2
   * - virus VSS
     - 4.04 mV
     - 1.92 mV
     - 2.40 mV
     - (1734.7, 971.2) um, 11.5 um west of scenario table 2
   * - workload VDD
     - 1.83 mV at 144.10 mW
     - 1.98 mV at 145.32 mW
     - 2.47 mV
     - (576.0, 1035.7) um
   * - workload VSS
     - 3.86 mV
     - 1.75 mV
     - 2.19 mV
     - (576.0, 1031.9) um

The limit is 24 mV at 1.25 times the virus power, on both rails. The worst VDD drop moved from the
mixer cluster west of the tables to the rows above delay line 2, and stayed at 2 mV. The
rows east of the tables are fed from the east column's pair: the pair at x = 2,518 and 2,534 um
lies inside the tables' keep-out over their height, on both rails, as it did in run 12.

The VSS hot spot at the scenario tables' west edges is gone: with the stripe pair moved clear of the
keep-out, the rows beside the tables are fed from 30 um away on both rails. The maps are
``runs/ir_virus.png`` and ``runs/ir_workload.png``.

Scan flush with chain lengths and order (22 passed), the four-state reset check (6 passed) and the
BIST fault run on the RTL (4 passed) and on ``15_eco`` (5 passed) all pass.

What was not checked
--------------------

The kit's extra DRC rules, current density and the drop at the slow corner were not run. The
earliest output changes and the hand-off SDC's slack against sign-off in ``doc/integration.rst``
were measured on run 12's database and not again. The delay buffers of the balance stage add clock
power (the clock tree draws 39.3 mW in the virus run against 38.3 in run 12), which was not traded
against the skew they buy.
