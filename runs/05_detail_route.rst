Run 05: detailed route, fill and GDS
=====================================

Configuration: ``make route gds`` on run 04's database, ``detailed_route`` with 8 threads and up to
64 iterations on the global-route guides, Metal2 to Metal5 for signals, then ``sg13g2_fill_2`` and
``sg13g2_fill_1`` only, ``global_connect``, DEF, netlist, and the GDS streamed by KLayout with the
platform's ``def2stream.py`` and a run-time ``.lyt`` written next to the DEF.

The router converged to zero markers in 18 iterations::

    [INFO DRT-0195] Start 0th optimization iteration.    Completing 100% with 13176 violations.
    [INFO DRT-0195] Start 3rd optimization iteration.    Completing 100% with 1173 violations.
    [INFO DRT-0195] Start 14th stubborn tiles iteration. Completing 100% with 61 violations.
    [INFO DRT-0195] Start 18th guides tiles iteration.   Completing 100% with 0 violations.
    [INFO ANT-0002] Found 15 net violations.

It took 25:10 on 8 threads with a peak of 21.9 GB. Signal wire is 4.16 m with 532,000 vias. Fill
took 449,766 cells. The stream found a GDS cell for every LEF cell except 12 of the SRAMs' own
layout cells, which are empty in the kit's GDS files too (``GDS_ALLOW_EMPTY``), and reported no
via warning.

The stage's own figures come from ``extract_parasitics`` with the platform's rules, one process
corner for all three timing corners:

.. list-table::
   :header-rows: 1

   * - 12_final, flow extraction
     - setup WNS
     - hold WNS
   * - slow
     - +0.997
     - -0.338
   * - typical
     - +3.790
     - -0.201
   * - fast
     - +4.178
     - -0.124

Utilization is 53.7%. The worst hold paths are the delay lines' ``A_DIN`` pins, where the extracted
tree gives the SRAM clock only 0.23 ns of lead on channel 3 (insertion delay 1.83 ns, against 3.0 ns
with placement estimates).

Sign-off read the same database quite differently (run 06): setup -1.26 ns at slow on a long net
with a 3.8 ns slew that the flow's extraction did not show. The flow's extraction was therefore not
used to judge this database, and the ECO stage reads sign-off's parasitics.

Unchecked: the 15 antenna nets were left to the ECO stage rather than repaired here, because each
repair round costs another detailed route.
