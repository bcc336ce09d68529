Run 24: release 1.2 ECO, trial
==============================

Configuration: the ECO stages of commit a23c0f0 (``make eco-clip``, then ``make eco-views``) on a copy of
run 23's build, whose base stages all read "inputs unchanged" and whose ``15_eco.def`` matched the
committed checksum (``build/flow/15_eco.def: OK``). The whole ``drfm_eco`` sign-off ran with
``--record`` on the result, and the project's scripts ran beside it on ``build/eco/16_clip.odb``. This
is a trial: release 1.2 is the later ``make signoff`` from an empty ``build/``.

What the ECO did
----------------

``eco/cones.py`` compared the base synthesis with the patched copy's on 65,536 random patterns and
found four registers with a new next state::

    registers with a new next state: 2; added: 2
      changed u_config.u_parser.read_value[8]
      changed u_config.u_parser.read_value[9]
      added   u_config.u_registers.dac_clip_sticky
      added   u_output_sum.dac_clip
    cone cells copied: 90; new nets: 92; registers rewired: 2

Synthesis remapped the register file, so the read multiplexer of bits 8 and 9 is copied whole, down
to the address decode; the parser's own gates and the FIFO's read-data registers are reused where the
structure matched. ``eco/edit.tcl`` added the 90 gates and the two scan flip-flops, moved the two
read-value registers to their new cones and swept 25 base gates. The new registers joined
``clknet_leaf_280_clk_regs`` (6 sinks before) and ``clock_leaf_net12923`` (1 sink before), scan enable
nets with 4 and 6 loads, and chains 5 and 4, which grow to 658 flip-flops.

Two placement trials came first. With new cells in any free site, 65 of 92 lay under base Metal2
wires, and the router stopped at 87 violations at their pins. New cells now go only where no Metal2
wire or via covers one of their pins. With each cell at the mean of its neighbours, one gate with a
far input pulled the read-value cone 1.2 mm west and back, and the flow read setup -0.377 ns at slow
on ``read_value[8]`` (11 copied gates, 0.07 pF on each stage). Weighted medians keep the cone together
(x = 1,620 to 1,870 um), and every path through a new cell then has at least +0.59 ns at slow in the flow's own reading.

Routing held 84,941 nets as special wiring. The first session stopped at 6 violations, all Metal2
spacing between a changed net and a held neighbour, so ``eco/route.sh`` let those 6 neighbours go
(one of them the clock leaf ``clknet_leaf_269_clk_regs``) and the second session routed 179 nets
clean::

    ECO: 6 held nets let go: net13811, _058078_, net10923, clknet_leaf_269_clk_regs, _054564_, _054550_
    ECO: routed 179 of 179 listed nets, 0 violations

The route stage took 16 minutes, and the whole ECO from the patched copy to its GDS about 21. Global route of the changed nets ended with no overflow.

.. image:: 24_layout.png
   :alt: Layout of 16_clip

Sign-off
--------

``signoff run signoff/drfm_eco.toml --record``::

    PASS  frozen       7 of 7 items passed, 489 s
    PASS  slack        36 of 36 items passed, 324 s
    FAIL  antenna      0 of 1 items passed, 297 s
            fail nets: 2 nets break an antenna rule: _053588_ on Metal4 at eco_cell_13/B (ratio 259.40, at most 200.00),
            eco_net_20 on Metal4 at eco_cell_23/B (ratio 229.36, at most 200.00)
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed, 1538 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL drfm_eco (not signed off): 29 passed; failed: antenna

The antenna miss is listed in ``signoff/pending``. Both gates are new cells; the ECO inserts no diode,
because a diode is a new cell that the edit stage would have to place and the splice to carry.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1 (run 23)
     - run 24
   * - setup, slow
     - +0.166 ns
     - +0.173 ns (aim at least +0.146)
   * - hold, fast
     - +0.101 ns
     - +0.100 ns (aim at least +0.081)
   * - clock group, virus
     - 20.9 mW
     - 20.9 mW
   * - total, virus
     - 131.5 mW
     - 131.5 mW
   * - IR drop
     - 0.149%
     - 0.149%
   * - clock slew
     - 85 ps
     - 85 ps
   * - mean ``clk`` arrival with ``buf_4``, slow / typical / fast
     - 2.487 / 1.541 / 1.016 ns
     - 2.487 / 1.540 / 1.016 ns
   * - placed cells
     - 84,764
     - 84,831
   * - frozen: cells added, removed, resized, moved
     -
     - 92, 25, 0, 0
   * - frozen: nets routed again
     -
     - 202 (92 new, 25 removed with swept gates, 85 base nets)
   * - mutants, all / control
     - 93.3% / 100%
     - 93.3% / 100%

``eco/rerouted.py`` compares the NETS sections of the two DEFs: 85 base nets have other wiring or
pins, and every one is among the 87 base nets that the ECO routed (81 whose pins changed and the 6
neighbours let go)::

    PASS rerouted: every changed base net is one that the ECO routed

Own scripts on ``16_clip``
--------------------------

- Clock report: register skew 0.580 ns at slow and 0.259 ns at fast (budgets 0.800 and 0.327), all
  ten SRAM clocks inside both windows, nearest edges 36 ps at slow and 11 ps at fast, as in run 23.
- Scan flush: 22 of 22, chains 4 and 5 at 658 flip-flops and equal to the ECO's own chain report.
- Four-state reset 6 of 6; BIST with a planted fault 4 of 4 on the patched RTL and 5 of 5 on ``16_clip``.
- Power on the final netlist's own workloads: virus 135.18, chirp workload 127.82, BIST 59.63 mW (clock 21.40 / 20.09 / 12.74 mW), so the virus draws the most; run 23 gave 135.13, 127.80 and 59.61 mW.
- Not finished: IR drop at 1.25 times virus power, the output timing and the strict antenna deck were
  still running on ``16_clip`` when the machine stopped, and their results were lost with the build
  folder. Run 25, the next trial, runs them.
- The floorplan check was run on the ECO database first and failed on its chain trace, which follows
  only the placed design's direct chains (the routed design has hold buffers in them). It checks the
  placed base, as in every release (``08_detail_place``: 11 of 11).

The ``drfm_eco`` mutant draw holds one mutant of the new logic (the clearing term of
``dac_clip_sticky``), and the bench catches it. The bench's ``test=clip`` run was also seen failing on
ten altered copies of the new RTL (clear by writing 0, clear winning over a clip, Q not checked, no
valid qualifier, no reset, a sum of exactly 32767 counted, and others); those copies were made by hand
and are not committed.

Not run in this trial: the base's own ``drfm`` sign-off (its stages equal run 23's).
