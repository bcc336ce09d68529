Run 02: global route repaired with ideal clocks (discarded)
============================================================

Configuration: ``flow/global_route.tcl`` on run 01's database, layer adjustments 0.65, 0.5, 0.15
and 0.15 on Metal2 to Metal5, repair on global-route parasitics, ``repair_antennas`` with
``sg13g2_antennanp``.

Global routing itself was clean: no overflow on any layer after 50 extra iterations, 5.47 m of wire,
5:45 of routing. The timing repair that followed was not trustworthy. The hold report showed::

    0.00    0.00   clock network delay (ideal)
   -0.16   slack (VIOLATED)     g_channel[0].u_channel.u_delay_ram.u_macro/A_DIN[7], fast

The stage reads the SDC without ``clock_tree_built`` set, so the clocks stayed ideal and
``repair_timing -hold`` worked against the SRAMs' full 1.04 ns input hold, as if the tree's lead
did not exist (751 endpoints, -0.57 ns at slow). It stopped with RSZ-0064 at -0.40 ns on the
delay lines' A_DIN pins.

.. list-table::
   :header-rows: 1

   * - slow corner, ideal clocks
     - before repair
     - after repair and antennas
   * - setup WNS / TNS (ns)
     - -0.730 / -13.5
     - -0.188 / -1.82
   * - hold WNS (ns)
     - -0.570
     - -0.383
   * - utilization
     - 53.5%
     - 53.9%

Fix: every stage after the tree (global route, detailed route, final, ECO) now sets
``clock_tree_built`` before it loads its database, so the SDC propagates the clocks and counts the
port budgets from the built tree. The database was set aside and the stage run again (run 03).
Antenna repair in this run inserted 208 diodes and 14 jumpers and ended with no violation.
