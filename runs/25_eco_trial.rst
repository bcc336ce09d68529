Run 25: release 1.2 ECO with antenna diodes, trial
==================================================

Configuration: a build from an empty ``build/`` folder on commit 97193af. The base was built with
``make eco-base eco-synth`` (stages 01 to 15 and the patched copy's synthesis, eight threads a stage,
20:30 to 00:04), and then ``make eco-clip`` ran the ECO stages. The rebuilt ``15_eco.def`` matched the
committed checksum (``build/flow/15_eco.def: OK``). The whole ``drfm_eco`` sign-off then ran with
``--record``, and the project's scripts ran beside it on ``build/eco/16_clip.odb``. The base's own
``drfm`` sign-off and its hand-off views were not run. This is a trial: release 1.2 is a later
``make signoff`` from an empty ``build/`` on the release commit. The stage inputs of this trial are
those of 97193af; the commit that holds this record changes only ``signoff/pending`` and documents.

What changed since run 24
-------------------------

Run 24 failed sign-off's antenna check on two ECO nets. Here the route stage checks antennas on the
nets that it routed, and each flagged pin gets an ``sg13g2_antennanp`` beside it. The diodes are
placed by the edit stage's legalizer (``eco/legalize.tcl``, ``eco/diodes.tcl``) on the edit stage's
database, and the nets are routed again from that placement. The edit stage's report gives the same
counts (92 added, 25 swept), clock leaves (``clknet_leaf_280_clk_regs``, ``clock_leaf_net12923``), scan
enable loads (4 and 6) and chains (5 and 4) as run 24's record.

Routing took three sessions, 27 minutes in all::

    ECO: 6 held nets let go: net13811, _058078_, net10923, clknet_leaf_269_clk_regs, _054564_, _054550_
    eco/route.sh: session 1 let held nets go, routing again
    ECO: routed 179 of 179 listed nets, 0 violations
    ECO: 3 pins over the antenna ratio: eco_cell_13/B, eco_cell_30/A, eco_cell_23/B
    eco/route.sh: session 2 left pins over the antenna ratio, diodes beside them, routing again
    ECO: 3 antenna diodes
    ECO: routed 179 of 179 listed nets, 0 violations

``build/eco/reports/diodes.txt``::

    eco_diode_0: net _053588_, beside eco_cell_13/B, 6.2 um from the pin
    eco_diode_1: net _053588_, beside eco_cell_30/A, 3.8 um from the pin
    eco_diode_2: net eco_net_20, beside eco_cell_23/B, 4.2 um from the pin

The route stage's own check flags one more pin than sign-off did in run 24 (``eco_cell_30/A``, on the
same net as ``eco_cell_13/B``). The placed DEF differs from the edit stage's only by the three diodes
and their two nets' pins. The last global route of the changed nets has no overflow, and the final
database's antenna check (``16_clip_antenna.txt``) finds no violation.

.. image:: 25_layout.png
   :alt: Layout of 16_clip

Sign-off
--------

``signoff run signoff/drfm_eco.toml --record`` ran with run 24's pending row still in the list, so
its antenna check failed only on that row::

    FAIL  antenna      1 of 2 items passed, 254 s
            fail pending/*: nothing fails under the pending row drfm_eco:antenna: remove the row
    PASS  frozen       7 of 7 items passed, 762 s
    PASS  slack        36 of 36 items passed, 517 s
    PASS  lvs          11 of 11 items passed, 2048 s
    PASS  drc          3 of 3 items passed, 2661 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL drfm_eco (not signed off): 29 passed; failed: antenna; not applicable: rebuilt, levels, faults, record

With the row removed, ``signoff run signoff/drfm_eco.toml --only antenna`` on the same build::

    PASS  antenna      1 of 1 items passed, 158 s
    SIGNOFF PARTIAL drfm_eco (not signed off): 1 passed; not run: ...

No whole sign-off run of this trial ends SIGNOFF PASS. The release run judges every check together.
The recorded figures differ from run 24's only in the last digits of cell area (the three diodes),
wire length and power.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1 (run 23)
     - run 24
     - run 25
   * - setup, slow
     - +0.166 ns
     - +0.173 ns
     - +0.173 ns (aim at least +0.146)
   * - hold, fast
     - +0.101 ns
     - +0.100 ns
     - +0.100 ns (aim at least +0.081)
   * - clock group / total, virus
     - 20.9 / 131.5 mW
     - 20.9 / 131.5 mW
     - 20.9 / 131.5 mW (aims 25 / 140)
   * - IR drop
     - 0.149%
     - 0.149%
     - 0.149% (1.79 mV)
   * - clock slew
     - 85 ps
     - 85 ps
     - 85 ps
   * - antenna
     - clean
     - 2 nets over the ratio
     - clean
   * - mean ``clk`` arrival, ideal edge / with ``buf_4``, slow
     - 2.142 / 2.487 ns
     - 2.142 / 2.487 ns
     - 2.142 / 2.487 ns
   * - frozen: cells added, removed, resized, moved
     -
     - 92, 25, 0, 0
     - 92, 25, 0, 0 (the three diodes are not counted)
   * - frozen: nets routed again
     -
     - 202
     - 202 (92 new, 25 removed with swept gates, 85 base nets)

``eco/rerouted.py``::

    added: 92; removed with swept gates: 25; base nets with other wiring or pins: 85, of them routed by the ECO: 85
    PASS rerouted: every changed base net is one that the ECO routed

Own scripts on ``16_clip``
--------------------------

- Clock report: passes; register skew 0.580 ns at slow and 0.259 ns at fast (budgets 0.800 and
  0.327), all ten SRAM clocks inside both windows.
- Scan flush 22 of 22; four-state reset 6 of 6; BIST with a planted fault 4 of 4 on the patched RTL
  and 5 of 5 on ``16_clip``.
- Power: virus 135.18, chirp workload 127.82, BIST 59.63 mW (clock 21.40 / 20.09 / 12.74 mW); the
  virus draws the most.
- IR drop (``scripts/ir_report.py``): VDD 1.80 mV and VSS 1.59 mV at virus power, 2.25 and 1.99 mV
  at 1.25 times (limit 24 mV), as in run 23. Its first run failed its two map items because this
  build's trial script ran it without ``make own-requirements`` (no matplotlib); it was run again
  after installing ``scripts/requirements.txt`` and passed 10 of 10 with the same figures. Its maps of
  ``16_clip`` were not committed; ``runs/ir_virus.png`` and ``runs/ir_workload.png`` stay release 1.1.1's.
- Earliest output changes against the fast view's arcs: ``dac_*`` 1.307 ns (arc 1.283),
  ``cfg_out_data`` 1.025 (0.978), ``cfg_out_valid`` 1.452 (1.905), ``cfg_in_ready`` 1.036 (1.765) ns,
  within 3 ps of run 23's.
- Stricter antenna reading of ``16_clip.gds`` (``scripts/antenna_strict.sh``): 0 markers over 31 rules.
- Hand-off views: ``make eco-views`` wrote and read back every view; the views give a mean ``clk``
  register arrival of 2.142, 1.364 and 0.926 ns (2.487, 1.540 and 1.016 with ``buf_4``) at slow,
  typical and fast, and 0.986, 0.668 and 0.475 ns on ``cfg_clk``, within 1 ps of release 1.1.1's.

The floorplan check was not run in this trial; it checks the placed base, whose stages equal run 23's.
