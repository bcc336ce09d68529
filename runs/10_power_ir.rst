Run 10: power of three workloads and static drop, own scripts
=============================================================

Configuration: ``make ir-report`` (``scripts/power_compare.py`` then ``scripts/ir_report.py``) on
``13_eco`` of run 07, at the typical corner, with activity from the testbench run on the netlist
over each run's steady window and parasitics from an OpenRCX extraction of the routed database.
The drop is computed by ``analyze_power_grid`` with each rail fed only at the five tap points of
``signoff/drfm.toml``. The SRAMs have a typical Liberty view only, so their share is an estimate.

.. list-table::
   :header-rows: 1

   * - workload
     - total (mW)
     - internal
     - switching
     - clock
     - SRAMs
   * - power virus (``test=virus``)
     - 151.5
     - 117.7
     - 33.8
     - 37.8
     - 50.3
   * - chirp workload (``test=workload``)
     - 143.3
     - 112.1
     - 31.3
     - 35.8
     - 48.9
   * - BIST (``test=bist``)
     - 70.2
     - 59.3
     - 10.9
     - 23.6
     - 26.6

The virus draws the most, so the BIST run stays below it (review R9), but only 6% above the chirp
workload. The virus is 40% above the plan's first estimate of 80 to 110 mW, mostly in the clock
tree (38 mW). The BIST figure comes from a bench run that still carried the CHANNEL_STATE fault
fixed later in the register file.

.. list-table::
   :header-rows: 1

   * - rail
     - drop at virus power
     - at 1.25 times
     - limit at 1.25 times
   * - VDD
     - 28.1 mV (2.34%)
     - 35.1 mV (2.93%)
     - 24 mV (2%), fails
   * - VSS
     - 13.5 mV (1.12%)
     - 16.8 mV (1.40%)
     - 24 mV, passes

The maps (``ir_virus.png``, ``ir_workload.png`` beside this record) show the VDD drop concentrated
in the mixer and gain cluster between x = 800 and 1,500 um, worst just east of each delay line's
east edge, between the tap stripes at x = 802 and 1,330 um. The placer packs the channel datapath
against the delay lines and leaves the east half of the 911 um gap nearly empty. Outside that strip
the drop is still 23 mV (28.9 mV at 1.25 times), so the grid itself is too weak for 151 mW from five
taps, not only the crowding. The fix to try next is a denser VDD grid over the gap (Metal5 straps at
half the pitch and further TopMetal1 straps between the tap stripes there), together with a spread
of the cluster across the gap. Not checked: current density, and the drop at the slow corner.
