Run 11: rebuild of the frozen RTL, and why the flow's slack disagreed with sign-off
=================================================================================

Configuration: ``make FLOW_OUT=build/release eco`` from a clean folder at 6 threads, on the
sources of the RTL freeze (synthesis keeps bus ports), then
``signoff run signoff/drfm.toml -D flow=build/release -D stage=12_final --only parasitics,slack,electrical,clocks``.
Three trial runs from the floorplan on (``build/passA`` and ``build/passB``, 8 and 4 threads)
tested the fixes below up to global route.

What the tools reported::

    10_global_route_before_repair  slow setup wns -3.277 tns -120.785
    10_global_route                slow setup wns -0.575 tns  -18.987  hold wns 0.038
        _119592_/Y (sg13g2_nor4_2)  0.31 pF  slew 4.06 ns  delay 2.95 ns   (register file write decode)
    11_detail_route                slow setup wns  0.986 tns    0.000  hold wns -0.414
    sign-off on 12_final           setup/func/slow_1p08V_125C: -2.2443 ns, 236 of 12511 endpoints miss
    13_eco                         ECO: 6416 nets to route again ... 13 pin not visited ... FAILED

Detailed routing read +0.99 ns where sign-off read -2.24 ns on the same database. The flow's
``extract_parasitics`` fills the database, but the timer goes on with whatever it had before, and
after ``read_db`` that is no wire at all. Every routed stage and both ECO rounds of runs 05 to 09
were therefore timed and repaired without wires, which is where the "flow extraction about 1.2 ns
more optimistic" of those records came from. The procedure now writes the extraction as SPEF and
reads it back once per corner, with the capacitance scaled as sign-off scales it (1.12 at slow,
0.88 at fast). On 12_final it then reads -2.2444 ns, against sign-off's -2.2443 ns.

The ECO failed for a second reason. The flow never buffered the ports, so the ECO inserted 126
port buffers into the routed block and sent 6,416 nets back to the router, which left pins
unconnected. The buffers are now inserted ahead of the first electrical repair.

Global route left a 0.31 pF net of the register file's write decode unbuffered after its repair
round, because the repair judges new and resized nets on placement estimates and the incremental
route then made them long. A second incremental repair round now follows.

.. list-table::
   :header-rows: 1

   * - figure on 12_final
     - flow before the fix
     - flow after the fix
     - sign-off
   * - setup WNS, slow (ns)
     - +0.986
     - -2.244
     - -2.244
   * - cap of ``fanout10807/X`` (pF)
     - 0.145 (placement estimate)
     - 0.386
     - 0.386

Static drop. The project's own script on the old 13_eco, fed over the whole tap stripes (the
block's pins, which the chip's TopMetal2 straps cover) instead of one point per stripe, gave VDD
23.4 mV (1.95%) at 151.5 mW, down from 28.1 mV. The worst pins were at x = 826 to 900 um, just
east of the delay lines, with the drop falling to 10 mV at x = 1,000 um. The VDD stripe of the
second tap pair stood over the delay lines' east edge, so it had no stacks to the rails, and the
densest logic hung on rail ends fed from stacks 110 um away. The west column is now 84 um wide,
which puts that tap pair over the rows, and the Metal5 straps over the mixer cluster are doubled.

Two grid faults from run 06's DRC were traced to the SRAM grids: carried over the macro edge,
their TopVia1 arrays landed on the core grid's stacks (TV1.a, TV1.b), and the full-width Metal5
straps came within 0.19 um of an SRAM grid strap (M5.b). The SRAM grids now stay inside the
macros, the core grid keeps out of a 10 um halo, and the straps stop at the keep-out. A scan of
the power grid's cuts on the new 04_power_grid found no TopVia1 pair closer than 0.42 um
(315 pairs before).

A trial that ran the doubled Metal5 straps on to the scenario tables ended global route with 68
gcells in overflow, all horizontal, at x = 1,713 to 1,742 um between the tables. The doubled
straps now stop at the middle tap pair.

Clock tree. At placement the gated registers' clocks arrived at a mean of 2.84 ns (2.71 to
2.90) and the free ones at 3.19 ns (2.48 to 3.60). The tree builder treats each clock gate as a
sink of its own and doesn't balance the branch behind it. ``-balance_levels`` is obsolete in this
version and changed nothing. Buffers ahead of each gate now bring its leaves to the free mean
(3.189 to 3.195 ns against 3.195 ns in the trial).

Not checked in this run: DRC, LVS, power and IR by sign-off, since the ECO did not complete.
