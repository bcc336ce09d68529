Run 26: release 1.2 with the configuration path mends
=====================================================

Configuration: a build from an empty ``build/`` folder. The base stages 01 to 15 and the base's
hand-off views were built on commit 09c8cef (``make views eco-base``, eight threads a stage, 12:04 to
14:10), whose base stage inputs equal release 1.1.1's, and the rebuilt ``15_eco.def`` matched the
committed checksum. The base's whole ``drfm`` sign-off then ran on that build (commit b0f3807, whose
base files are 09c8cef's). The ECO stages, their views, the ``drfm_eco`` sign-off and the project's
scripts ran on the same base, copied stamps and all into a new build folder for each of the last
three trials, at the commits named below. Every base stage was reused by its stamp, and the last
ECO stages and sign-off are those of commit b75b9ac, whose stage inputs the commit that holds
this record keeps.

What changed since run 25
-------------------------

Two faults of the configuration path were found in release 1.2's RTL, and both mends go into the
ECO as a second patch, ``eco/config_path.patch``, applied after ``eco/clip_flag.patch``.

A configuration reset pulse shorter than two ``cfg_clk`` cycles lost the words that the port took
after it. ``cfg_in_ready`` was gated only by the synchronized side reset, which asserts at the
second ``cfg_clk`` edge after ``cfg_rst_n`` falls and clears the framing and the request FIFO at the
third, so a header taken at the first or second edge was discarded and the value word behind it
was parsed as a header (``STATUS.PACKET_ERROR`` set, the write lost). The ready register is now
cleared asynchronously by the second flip-flop of the ``cfg_clk`` copy of ``cfg_rst_n``, which
asserts with the port and releases two edges before the synchronized reset does. A core reset,
which leaves the framing counting, keeps ready falling at a clock edge.

One ``CTRL`` write of ``RUN`` with ``FRAME_RESTART`` could act half at one commit and half at the
next. The restart acts on the index at the entry read in cycle t + 3, and the lanes' copy of
``RUN``, one cycle behind the register, was taken at the commit at the end of cycle t + 5, so a
write carried out in cycle t + 2 or t + 3 turned the channels on with the old index. ``RUN`` now
passes two more registers before the lanes' copies, so a commit takes it from the same cycle as
the restart.

The patched bench has a case for each (``test=cfg_reset``: a 5 ns pulse between two ``cfg_clk``
edges at four phases and two offsets, with the next packet presented after and before the first
edge; ``test=modes``: ``CTRL`` = 0x3 and 0x2 swept across a commit, eleven steps each) and a check
of ready in scan mode (``test=scan_reset``). On the design before the mends ``test=cfg_reset`` and
``test=modes`` fail (66 and 100 errors); after them all twelve runs pass. The first mutant run on the
mended RTL left one survivor in the new logic (the scan multiplexer of the early reset), which the
scan mode check kills.

Trials
------

Five ECO trials ran on the same base.

#. Commit b0f3807: the finishing stage stopped at the SPEF reader (``run_delay\\[1\\]_1``: the edit
   stage named the buffers on a new register's output after its net, whose name already carried
   escaped brackets). a90e1e7 numbers them instead. The run that followed added 122 cells and swept
   38, and the finishing stage's report read::

       slow     setup wns   -2.732 tns    -11.212  hold wns    0.202

   The new netlist maps the core reset differently from the base, so the copied cones rebuilt it
   with one unbuffered ``nor2_1`` whose wire reached all five lanes (0.24 to 0.31 pF, slews of 3 to
   4 ns), and the read-value path of release 1.1.1 lost 0.3 ns to a new load on the root of a
   buffered net (channel 3's ``host_read_valid`` output at 0.174 pF, against 0.017 pF in the base).
#. Commit 372bcf7 (with e02eaf2): ``eco/cones.py`` matches nets by function as well, over every
   assignment of at most twelve boundary values, and ``eco/edit.tcl`` moves new inputs on buffered
   base nets to the nearest net of the tree. The cones shrank from 114 copied gates to 47, with the
   core reset and 33 other nets matched by function, and setup at slow came back to +0.166 ns in the
   stage report. Its ``drfm_eco`` sign-off with ``--record`` passed 27 checks and failed routing, LVS
   and parasitics on the same six nets: the edit recorded a tree net's pins after moving an input
   onto it, saw the net unchanged and left it unrouted. Its record renewed ``runs/signoff.csv``.
#. Commit c7b7653 records the pins first, and 122 nets were routed. The stage report read -0.133 ns
   at slow on the bound from ``rst_n`` to lane 4's ``lane_run``: the lanes' RUN gates had stayed
   beside the RUN delay registers, and lane 4's gate drove 620 um of wire to its register.
#. Commit 1cccf4c places a gate that drives base registers alone beside them, before the weighted
   medians place the rest. Setup at slow came back to +0.166 ns, and ``eco/rerouted.py`` passed (72
   changed base nets, all of them routed by the ECO). Its whole ``drfm_eco`` sign-off passed 29
   checks and failed two::

       fail capacitance/func/slow_1p08V_125C: 1 pins over; worst run_delay[1]$_SDFF_PP0_/Q 362.9 fF (at most 300)
       fail excepted_endpoints: 4036, recorded as 4038 (within 0.02)

   The lane gates now sat in their lanes, so the second RUN delay register drove them over the
   height of the die, and the buffer rule, which looked only at the distance to the centre of the
   loads (166 um), added none. The record check compares counts exactly, and the endpoints under
   the reset bounds had moved by two with the wiring of trial 2. The project's scripts passed on it
   as far as they ran (clock report 0.577 and 0.258 ns, scan flush 22 of 22, four-state reset 6 of 6,
   BIST 4 of 4 and 5 of 5, virus power 135.16 mW); the rest were stopped for the last trial.
#. Commit b75b9ac gives a new register whose loads, with the register, span more than 600 um one
   ``sg13g2_buf_4`` beside it. This trial is the release database, and its sign-off ran with
   ``--record``.

The last trial's edit stage (``build/eco/reports/edit.txt``)::

    cells added: 51, of them 4 registers
    cells swept: 27
    gates beside the base registers that they alone drive: 8
    run_delay\[1\]: 5 loads, 166 um away, spread over 1027 um, 1 buffers
    inputs moved to a nearer net of their buffer tree: 13
    nets to route: 124, of them 72 base nets

Routing took two sessions, 11 minutes. The first let two held nets go (``_054635_`` and the clock
leaf ``clknet_leaf_269_clk_regs``), the second routed 124 of 124 nets with 0 violations, and the
route's antenna check flagged no pin, so this trial has no diode. The finishing stage's report::

    slow     setup wns    0.166 tns      0.000  hold wns    0.200
    typical  setup wns    2.236 tns      0.000  hold wns    0.149
    fast     setup wns    3.249 tns      0.000  hold wns    0.101

The worst path at slow is release 1.1.1's (``u_input_stage.sample_word[6]``).

.. image:: 26_layout.png
   :alt: Layout of 16_release

Sign-off
--------

``signoff run signoff/drfm_eco.toml --record`` on the last trial::

    PASS  slack        39 of 39 items passed, 513 s
    PASS  electrical   19 of 19 items passed, 509 s
    PASS  frozen       7 of 7 items passed, 600 s
    PASS  lvs          11 of 11 items passed, 1531 s
    PASS  drc          3 of 3 items passed, 1876 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS drfm_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its record renewed the ``drfm_eco`` rows of ``runs/signoff.csv``, which this record's commit holds.
No ``--release`` run was made. The base's whole sign-off on the same base (``signoff run
signoff/drfm.toml``, commit b0f3807) ended ``SIGNOFF PASS drfm: 29 passed; not applicable: lock,
frozen, rebuilt, levels, faults``; the lock was not compared because that checkout lay where the
lock can't be found.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1 (run 23)
     - run 25 (clip flag alone)
     - run 26
   * - setup, slow
     - +0.166 ns
     - +0.173 ns
     - +0.166 ns (aim at least +0.146)
   * - hold, fast
     - +0.101 ns
     - +0.100 ns
     - +0.101 ns (aim at least +0.081)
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
     - clean, 3 diodes
     - clean, no diode
   * - frozen: cells added, removed, resized, moved
     -
     - 92, 25, 0, 0
     - 52, 27, 0, 0
   * - frozen: nets routed again
     -
     - 202
     - 151 (52 new, 27 removed with swept gates, 72 base nets)

``eco/rerouted.py``::

    added: 52; removed with swept gates: 27; base nets with other wiring or pins: 72, of them routed by the ECO: 72
    PASS rerouted: every changed base net is one that the ECO routed

Own scripts on ``16_release``
-----------------------------

- Clock report: passes; register skew 0.575 ns at slow and 0.257 ns at fast (budgets 0.800 and
  0.327), all ten SRAM clocks inside both windows, the nearest 36 ps (slow) and 11 ps (fast) from an
  edge.
- Scan flush 22 of 22, with chain 3 at 658 and chain 5 at 660; four-state reset 6 of 6; BIST with a
  planted fault 5 of 5 on ``16_release``, and 4 of 4 on the patched RTL (fourth trial's build, the
  same RTL).
- ``scripts/reset_ready.tcl``: 3.580 ns at slow from ``cfg_rst_n`` to ``cfg_in_ready``, through the
  synchronizer's second flip-flop and the ready register; on release 1.1.1's ``15_eco`` it fails, as
  that database has no such path.
- The floorplan check passed 11 of 11 on the fourth trial's build, whose base is this one.
- Power of three workloads 11 of 11: virus 135.16, chirp workload 127.83, BIST 59.64 mW (clock
  21.40, 20.10 and 12.74 mW); the virus draws the most.
- Stricter antenna reading of ``16_release.gds``: 0 markers over 31 rules.
- IR drop (``scripts/ir_report.py``): at virus power VDD 1.80 mV and VSS 1.59 mV, as in run 23. Its
  items at 1.25 times the virus power, at the chirp workload and its maps had not finished when
  this record was written, and the earliest output changes (``scripts/output_timing.tcl``) had not
  started; both are unchecked on this build.

