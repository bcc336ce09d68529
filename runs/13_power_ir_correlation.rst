Run 13: power by group, drop maps, and the gap between the two drop analyses
============================================================================

Configuration: the own scripts on ``15_eco`` of run 12, at the typical corner, in a work folder
outside ``build/``::

    python3 scripts/power_compare.py 15_eco.odb --out WORK/power --reuse-activity
    python3 scripts/ir_report.py 15_eco.odb --activity WORK/power --reuse-activity \
        --out WORK/ir --maps WORK/maps --figures WORK/ir_after.json --before WORK/ir_before.json
    python3 scripts/ir_report.py 15_eco.odb ... --tech-lef database --figures WORK/ir_before.json
    python3 scripts/ir_report.py 15_eco.odb ... --limit-mv 1

Activity comes from the testbench on the exported netlist, parasitics from our own OpenRCX
extraction of the routed database. The testbench was being extended while we ran, so one build
of the bench on the netlist made the three VCDs and both scripts then reused them
(``--reuse-activity``). The virus VCD is byte-identical to run 12's. Sign-off was not run again.
Its scripts, logs and tables of run 12 were read for the comparison.

Why the own drop was six times sign-off's
-----------------------------------------

Run 12 left the own analysis at 25.98 mV worst VSS bounce and 8.93 mV worst VDD drop, and
sign-off's ``ir`` check at 3.97 mV and 1.96 mV, on the same layout. We compared what each
analysis is given.

.. list-table::
   :header-rows: 1

   * - input
     - own script, run 12
     - sign-off ``ir``
   * - feeds
     - five TopMetal1 pin stripes per rail, 12 um wide, full height
     - the same ten pin boxes, made the sources
   * - supply
     - VDD 1.2 V, VSS 0 V
     - VDD 1.2 V, VSS 0 V
   * - current
     - 152.37 mW from the virus VCD, SRAMs 50.29 mW
     - 148.71 mW per instance from its own virus activity, SRAMs 49.75 mW
   * - corner
     - typical Liberty, typical extraction
     - typical Liberty, typical extraction
   * - Metal1, Metal2 to Metal5
     - 1.367, 0.507, 0.309, 0.126, 0.137 ohm/sq
     - 0.135, 0.103 ohm/sq
   * - Via1 to Via4, TopVia1, TopVia2
     - 2, 0.4, 0.22 ohm per cut
     - 20, 4, 2.2 ohm per cut

TopMetal1 (0.021 ohm/sq) and TopMetal2 (0.0145 ohm/sq) agree. Sign-off sets every layer to the
values of the kit's technology LEF before it solves. The own script took the resistances stored in
the database, and those are not the LEF's. The flow sources the platform's ``setRC.tcl`` in every
stage, and ``set_layer_rc -layer`` writes its wire estimate into the technology layer, converted to
ohm/sq at minimum width (Metal1 8.546 ohm/um times 0.16 um gives 1.367 ohm/sq). The via values are
the ``set_layer_rc -via`` figures (2, 0.4 and 0.22 ohm). So the database carries ten times the LEF's Metal1 sheet
resistance and a tenth of its via resistance, from ``02_scan`` on. The rows beside the scenario
tables draw their VSS current sideways along Metal1 rails, so the Metal1 value weighs most there.
The gap was largest on that rail, 6.4 times on VSS against 4.4 times on VDD.

The own analysis was wrong and sign-off right. ``scripts/own/power_ir.tcl`` now reads the sheet and
cut resistances of the kit's technology LEF and sets them on the layers before
``analyze_power_grid`` (``--tech-lef`` in ``scripts/ir_report.py``, ``--tech-lef database`` for the
old behaviour). With the LEF values the own figures come within 1% of sign-off's once scaled to
sign-off's power (2.02 and 4.04 mV at 152.37 mW against 1.96 and 3.97 mV at 148.71 mW), and the
worst pins lie in the same rows, y = 922 um for VDD and y = 691.7 um for VSS.

.. list-table::
   :header-rows: 1

   * - run and rail
     - database resistances (before)
     - LEF resistances (after)
     - sign-off ``ir``
   * - virus VDD
     - 8.93 mV at (834, 1202)
     - 2.02 mV at (1690, 922)
     - 1.96 mV at (1695, 923)
   * - virus VSS
     - 25.98 mV at (1717, 692)
     - 4.04 mV at (1717, 692)
     - 3.97 mV at (1733, 691)
   * - workload VDD
     - 8.25 mV
     - 1.83 mV
     - not run
   * - workload VSS
     - 25.30 mV
     - 3.86 mV
     - not run

With the kit's typical ITF values instead (Metal1 0.110, Metal2 to Metal5 0.088 ohm/sq, 9 ohm per
via) a single trial read 1.53 and 3.12 mV on the virus, so the LEF values keep some 30% of margin.
The drop figures of runs 10 to 12 from the own script all rest on the database's values.

Power by group
--------------

``report_power`` totals, with each instance's power grouped by its hierarchical name. Cells that
synthesis or the flow named without hierarchy take the group of the registers they feed. The clock
tree is every cell driving a clock net, clock gates included. A channel row is the whole
``g_channel[N].u_channel`` less its SRAMs and clock cells. Channel control is the chirp tree. The
SRAM rows rest on the power tables of the macros' typical Liberty views and are estimates.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - virus (mW)
     - workload (mW)
     - BIST (mW)
   * - clock tree
     - 1,774
     - 38.28
     - 36.32
     - 24.31
   * - SRAM delay lines (estimate)
     - 5
     - 48.30
     - 48.20
     - 16.60
   * - SRAM scenario tables (estimate)
     - 5
     - 1.99
     - 0.69
     - 9.95
   * - channel 0 datapath
     - 13,152
     - 10.02
     - 10.45
     - 2.40
   * - channel 1 datapath
     - 12,891
     - 10.14
     - 10.47
     - 2.05
   * - channel 2 datapath
     - 13,046
     - 9.83
     - 10.83
     - 2.11
   * - channel 3 datapath
     - 12,927
     - 9.69
     - 7.87
     - 2.05
   * - channel 4 datapath
     - 12,904
     - 9.20
     - 6.55
     - 2.00
   * - channel control
     - 25
     - 0.04
     - 0.04
     - 0.04
   * - input stage
     - 5,652
     - 5.36
     - 4.71
     - 3.16
   * - output sum
     - 1,585
     - 2.55
     - 2.16
     - 0.80
   * - configuration
     - 10,229
     - 6.83
     - 5.65
     - 5.66
   * - BIST
     - 252
     - 0.15
     - 0.14
     - 0.16
   * - total
     - 84,450
     - 152.37
     - 144.10
     - 71.28

The virus draws 8.27 mW (5.7%) more than the chirp workload and 81.09 mW more than BIST. The bench's
``run_virus`` does what the requirements ask of a virus. The input is a two-tone at 0.461 and
-0.447 of the sample rate, 1,970 LSB peak with uniform noise of up to 110 LSB, clamped to 12 bits. All five
channels are on in all eight entries, with offset and Doppler increments of +/-0x7FFFF of opposite
sign, alternating from channel to channel and entry to entry. A chirp starts every 64 samples, and
table loads, table read-backs and register reads are queued back to back for the whole window.
The gain over the workload comes from the clock tree (+1.96 mW, every channel's gate open in every
slot), channels 3 and 4 (+4.46 mW, which the workload turns off in one and two of its four
entries), configuration and the tables (+2.48 mW, packets at full rate) and the input stage and
output sum (+1.04 mW). Channels 0 to 2 draw 0.3 to 1.0 mW less than in the workload, whose entries
run larger gains on those channels over a swept chirp.

Drop maps
---------

Worst pins with the LEF resistances, fed over the five pin stripes per rail:

.. list-table::
   :header-rows: 1

   * - run
     - rail
     - worst
     - at 1.25 times virus power
     - where
   * - virus, 152.37 mW
     - VDD
     - 2.02 mV
     - 2.53 mV
     - (1690, 922) um, 57 um west of scenario table 2, 36 um from the VDD stripe at x = 1,726 um
   * - virus
     - VSS
     - 4.04 mV
     - 5.04 mV
     - (1717, 692) um, 30 um west of scenario table 1, in the rows beside the untied VSS stripe
   * - workload, 144.10 mW
     - VDD
     - 1.83 mV
     -
     - same pin as the virus
   * - workload
     - VSS
     - 3.86 mV
     -
     - same pin as the virus

Both rails meet the 24 mV limit at 1.25 times virus power with a wide margin::

    PASS VDD virus      2.02 mV (0.17%) at 152.37 mW, 2.53 mV at 1.25 times, at (1689.6, 922.3) um: ...
    PASS VSS virus      4.04 mV (0.34%) at 152.37 mW, 5.04 mV at 1.25 times, at (1716.5, 691.7) um: ...

The script now lists the stretches of each TopMetal1 stripe beside the rows that have no via stack
down to Metal1, and the maps draw them in red. The VSS stripe at x = 1,742 um has none over
y = 238 to 389, 563 to 707, 888 to 1,032, 1,206 to 1,357 and 1,531 to 1,641 um, which is each
scenario table's height with its halo. The rows west of the tables there are fed over Metal1 from
the stripe at x = 1,610 um, and the worst VSS pin of both workloads lies in them. The VSS stripe at
x = 2,534 um, just east of the tables, is untied over the same stretches. The maps of this run are
in the work folder. ``runs/ir_virus.png`` and ``runs/ir_workload.png`` are to be made again by the
script on the reworked grid.

The check was seen to fail on a bad input. With ``--limit-mv 1`` it printed::

    FAIL VDD virus      2.02 mV (0.17%) at 152.37 mW, 2.53 mV at 1.25 times, ... limit 1 mV
    FAIL VSS virus      4.04 mV (0.34%) at 152.37 mW, 5.04 mV at 1.25 times, ... limit 1 mV
    ir report: 8 passed, 2 failed

Its exit status was not captured, and the tally exits with 1 on any failed item. Not checked in this run: current density, the drop at the slow corner, the SRAM
current beyond the typical Liberty, and the power of the bench as it now stands.
