Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and a second time later from the same inputs. Each finding below was shown with a concrete failing case. The table keeps the case, its severity, the fix that the specification now carries (or the reason for none), and the bench run, script or flow run that covers it. Bench runs are named by their plusargs (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With every channel off during reset, each channel's clock gate held its clock low, so a power-up value in a gain register reached the DAC, and a channel turned off could not read its next entry or advance its Doppler phase.
     - high
     - Channel control and both phase accumulators run on the ungated clock. The gate covers only sine and cosine, mixer and gain, and opens on the on bit or the core reset.
     - ``test=modes`` (off at one chirp, on at the next, off and on mid-frame, core reset while off); gate-level runs from random and all-ones starts; four-state reset script with both DAC buses checked
   * - R2
     - A channel turned off mid-echo left its last gain product in the gated registers, and the sum added it to every later DAC word.
     - high
     - Each sum input is masked by the channel's ungated on and not-muted bit, delayed to the sum stage.
     - ``test=modes``: the DAC equals the other channels' sum from the first affected slot
   * - R3
     - A reset of one domain alone cleared only that side's FIFO pointers, so request words were replayed and stale responses sent.
     - high
     - Each reset port is synchronized into both domains, and either reset clears both sides of both FIFOs with their pointer synchronizers.
     - ``test=core_reset``, ``test=cfg_reset`` with both FIFOs partly full
   * - R4
     - ``cfg_in_ready`` fell two ``cfg_clk`` cycles after a core reset had taken hold, so words were accepted and then flushed.
     - medium
     - The ``cfg_clk`` copies of both resets hold ``cfg_in_ready`` and ``cfg_out_valid`` low until both domains are out of reset. After a core reset they fall at the latest at the third ``cfg_clk`` edge after ``rst_n`` falls, and every word accepted before then is counted by the framing, which keeps running. A configuration reset clears the framing, so there ``cfg_in_ready`` falls with ``cfg_rst_n`` itself: the second flip-flop of its ``cfg_clk`` synchronizer clears the ready register asynchronously.
     - ``test=core_reset``, ``test=cfg_reset``: handshakes counted after the reset takes hold must be zero. ``test=cfg_reset`` also pulses ``cfg_rst_n`` for 5 ns between two ``cfg_clk`` edges with the host's next packet presented at the first edge after it and before it, and checks that no word is taken until the block is out of reset and that the packet is carried out
   * - R5
     - A core reset after word 2 of a table load made the parser take word 3 as a header, and the stream stayed misframed.
     - medium
     - Framing runs on ``cfg_clk`` and drops the rest of an interrupted packet at the port. A read-back in flight is lost and the host times out.
     - ``test=core_reset``: only the register write that follows takes effect
   * - R6
     - After a core reset, a channel turned on at delay 300 released its mute on the first stale word carrying a chirp flag.
     - medium
     - A counter loaded with the delay at the commit releases the mute, and the word read then must carry the chirp flag, else ``STATUS.FLAG_ERROR`` is set.
     - ``test=core_reset``: first chirp 40 samples after the reset, channel 1 on at delay 300, silent until its own echo returns
   * - R7
     - Coarse delay 511 reads the word being written. The kit's model returns the old word, so benches pass while silicon has no defined result.
     - medium
     - The commit clamps the delay to 510, and the delay-line wrapper asserts that both ports never address one word in one cycle.
     - ``test=modes`` with an entry of 511 and the assertion live
   * - R8
     - BIST started during traffic mixed march words into the sum, and commits took march words as entries.
     - medium
     - While BIST runs, commits are suppressed, gates closed and outputs zero. At its end every on bit and ``RUN`` are clear.
     - ``test=bist``: BIST started mid-chirp, every channel zero until its first commit after the reload
   * - R9
     - A parallel march of all ten SRAMs with the channels clocked drew more than 1.25 times the virus power.
     - medium
     - Channel gates are closed during BIST, and the tables are marched after the delay lines.
     - gate-level power of the BIST run beside the virus on the final netlist
   * - R10
     - Latency was counted edge to edge, one cycle too kind.
     - medium
     - Latency is counted port to port and equals the number of register stages, 16, with one spare against the limit of 17.
     - ``test=latency`` with an impulse at coarse delay 0
   * - R11
     - The cell estimate ignored that the kit has no adder cells, so area and outline were too small.
     - high
     - Estimates re-derived from word widths. The outline is set from measured area.
     - per-module cell counts at the first synthesis, in the run table
   * - R12
     - The mixer cluster filled its SRAM gap to over 75% while the columns stayed nearly empty.
     - medium
     - Columns of about 120 um and gaps of about 600 um.
     - floorplan check: cell density in each gap; global-route overflow
   * - R13
     - Five lanes filled the core and left no room for the configuration and BIST cells.
     - low
     - A south strip of about 40 um.
     - floorplan check: the strip lies south of lane 0 and clear of its halo
   * - R14
     - Six channels would leave 5 um of rows under each delay line.
     - medium
     - A 6-channel build gets its own floorplan and review. The measured size points to 5 channels.
     - floorplan check: rows under each delay line

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A reset synchronizer that asserts asynchronously lowers ``cfg_in_ready`` in mid-cycle. The host still sees it high and moves on, while the framing does not count the word, so the stream is misframed. On ``clk`` the same assertion can clear some bits of a table write but not its enable.
     - high
     - Each reset synchronizer is followed by two ordinary flip-flops, so a reset asserts and releases synchronously in every domain, and ready falls at an edge that the framing counts.
     - ``test=core_reset``, ``test=cfg_reset`` with reset ports falling a few ns before a ``cfg_clk`` edge
   * - S2
     - A configuration reset alone left the core-side parser in mid-packet, so the next packet's header was stored as half an entry.
     - high
     - The configuration reset, synchronized to ``clk``, also clears the parser, partly assembled entries and the read-back sequencer. Registers, tables and channels keep their state.
     - ``test=cfg_reset``: a load interrupted after its first data word is discarded whole
   * - S3
     - After power-up or BIST, the first chirp start commits undefined or march data and can turn a channel on.
     - medium
     - ``CTRL.RUN`` is cleared by a core reset and at BIST start, and without it no commit turns a channel on.
     - ``test=bist`` and ``test=modes``: chirps before ``RUN`` leave every channel off
   * - S4
     - Five single-channel table loads take longer than a chirp, so channels take their new entries a frame apart.
     - medium
     - A table load names any set of channels and writes all of them in one cycle. The entry read wins over that write, for all channels alike.
     - ``test=tables``: a load naming all channels near a chirp start, all channels agree
   * - S5
     - Input correction registers written in mid-chirp change the samples at once, one coefficient after another.
     - medium
     - The coefficients are staged and applied together, on ``CTRL.CORR_APPLY``, from the next chirp-start sample on.
     - ``test=correction``: every sample uses exactly the old or the new set, switching at the chirp start

Release 1.1 clock plan
----------------------

The plan for release 1.1's clock tree was reviewed against release 1.0's build. Each case below names the run that shows it handled.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With three corners loaded, every arrival that a flow session reads is the slow corner's. A tree balanced that way misses at fast, because the long wires to the tables scale from slow to fast by less than the cells do (run 17: three table clocks late at fast).
     - high
     - The clock tree and balance stages read slow and fast each in a session of its own (``flow/clock_arrivals.tcl``), as the ECO does. The fast skew budget and the fast SRAM windows are scaled by the tree being built.
     - Run 20: arrival reports of each tree step at both corners; at global route 0.524 / 0.251 ns of spread against 0.800 / 0.328 and all ten SRAM clocks inside both windows. Run 21: the clock report at fast passes the skew budget (0.322 against 0.329 ns), with one SRAM clock outside. Run 23 (release 1.1.1): 0.575 / 0.257 ns against 0.800 / 0.327 and all ten SRAM clocks inside both windows
   * - C2
     - A tree rooted at the west edge puts the ADC registers beside the root and the DAC registers at its far end, so the port registers stand at both ends of the spread, and sign-off allows them 500 ps from their clock's mean at every corner.
     - medium
     - The tree stages read the port registers apart (kind ``P`` in the arrival files) and report their distance from the mean against the limit after every step, for ``clk`` and ``cfg_clk``.
     - Run 20 at global route: port registers within 0.15 ns of the mean at slow and 0.09 ns at fast. Run 21: sign-off's ``clocks`` check, at most 0.210 ns on ``clk`` and 0.154 ns on ``cfg_clk`` at slow. Run 23: at most 0.192 ns on ``clk`` and 0.142 ns on ``cfg_clk`` at slow
   * - C3
     - Power is judged only on the final database, four hours into a build, so a tree plan could not be judged at global route.
     - medium
     - ``scripts/clock_power.tcl`` on global-route parasitics with propagated clocks is the pre-route estimate. It was correlated on release 1.0 (37.9 mW at global route against sign-off's 40.5 mW) and again on run 20 (15.0 mW against 17.6 mW after the ECO's delay buffers).
     - Runs 20 and 21: the clock group 17.6 mW in sign-off's power check against the goal of 25 mW; run 23: 20.9 mW
   * - C4
     - The tree's insertion delay moves, so the integration notes' clock table, the Liberty tree paths, the earliest output changes and the hand-off SDC comparison would describe release 1.0, and a chip balanced to them would lose the difference from its port budgets.
     - high
     - Everything is renewed from the release build, and the README gives release 1.1's insertion delays beside release 1.0's.
     - Run 21, and run 23 for release 1.1.1: integration notes (clocks, hand-off views) and the README's insertion delay table
   * - C5
     - The record held run 12's setup and power, and sign-off's record check allows 2%, so a release near 140 mW would fail against it.
     - medium
     - The record is renewed with ``signoff run --record`` on the last trial build before the release commit, and committed before the release run starts.
     - Run 20's build renewed it (commit 332130c); run 21's record check passes. Run 22's build renewed it for release 1.1.1 (commit 88378fb); run 23's record check passes

Release 1.2 review
------------------

The plan for release 1.2, the clip flag made as an ECO on release 1.1.1's routed database, was reviewed against that database, and the ECO's later rows (R25 to R27) come from the mends of the configuration path that joined it and from release 1.2's clean build. Each case names the run that shows it handled.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R20
     - The new ``ID`` and ``STATUS`` bits change the next state of the parser's read-value bits 8 and 9. Their cones are copied from the new synthesis, so the base gates that drove them lose every load and are swept, and the ``frozen`` check's placement item counts each as a removed start cell. Leaf nets named under ``except`` match no instance and fail as unmatched.
     - medium
     - ``except`` names the added flip-flops and the swept cells, as the check prints them, with a reason, and no nets.
     - Run 24 (trial): ``frozen`` passes 7 of 7 items with 2 added registers and 25 swept gates under ``except`` and no unmatched name; cells added 92, removed 25, resized 0, moved 0. Run 25 (trial from an empty build): the same, with the three antenna diodes not counted. Run 26: ``frozen`` passes 7 of 7 with 4 added registers and 27 swept gates under ``except``; cells added 52, removed 27, resized 0, moved 0
   * - R21
     - ``runs/signoff.csv`` held rows for ``drfm`` only, so the first ``drfm_eco`` run's ``record`` check could not run. No routed DEF is committed, so a clean clone has no release 1.1.1 DEF to compare the rebuilt base with.
     - medium
     - The ``drfm_eco`` row is recorded on a trial build whose stage inputs equal the release commit's and committed before the release run. The checksum of run 23's ``15_eco.def`` is committed (``eco/base_def.sha256``), and the ECO stage stops when the rebuilt DEF differs.
     - Run 24 (trial): ``build/flow/15_eco.def: OK`` in the ECO stage's log; its ``--record`` run wrote the 19 ``drfm_eco`` figures to ``runs/signoff.csv``, committed before any release run. Run 25 (trial from an empty build on 97193af, the ECO stages with antenna diodes): ``build/flow/15_eco.def: OK``, and its ``--record`` run renewed the 19 rows. Run 26: its second trial's ``--record`` run renewed the rows for the configuration path mends, its last trial's ``--record`` run renewed them again. The fourth trial's ``record`` check failed on ``excepted_endpoints`` (4036 against 4038), a count that the check compares exactly, so no run of release 1.2 has compared its record
   * - R22
     - Leaves hold up to eight registers, the kit's fanout limit, so a new flip-flop on the nearest leaf can give fanout 9, and the same for its ``scan_en`` net. The register file lies near channel 0's gated cluster, so the nearest leaf can be behind a channel's clock gate, and the sticky bit then gets no clock while that channel is off or BIST runs.
     - high
     - The nearest leaf of the ungated tree with at most seven sinks, and a ``scan_en`` net with at most seven loads.
     - Run 24: the new registers joined leaves of 6 and 1 sinks and scan enable nets of 4 and 6 loads; sign-off's ``electrical`` check passes 19 of 19. ``test=clip`` clips with channels 3 and 4 while channel 0 is off, on the RTL and in gate simulation of the final netlist (``gatesim`` 24 of 24). Run 25: the same leaves and loads, ``electrical`` 19 of 19 and ``gatesim`` 24 of 24. Run 26: the four new registers joined leaves of 2, 6, 4 and 2 sinks and scan enable nets of 4 loads each; ``electrical`` 19 of 19 and ``gatesim`` 24 of 24
   * - R23
     - The detailed router moves neighbours and clock trunks of the nets it routes (release 1.1.1's last ECO round lost 84 ps of setup on one rerouted neighbour), and the SRAM clocks stand 36 ps (slow) and 11 ps (fast) inside their windows. A fixed placement holds none of that against a 20 ps floor.
     - high
     - The base wiring is held as special wiring in a scratch session from the DEF, only the changed nets are routed, and their wiring is spliced back. The aim is that no base net is routed again beyond those the change touches.
     - Run 24: 84,941 nets held; 85 base nets routed again, all among the 87 that the ECO routed (``eco/rerouted.py``); ``frozen`` counts 202 nets with the 92 new and 25 removed ones. Setup +0.173 and hold +0.100 ns against the floors of +0.146 and +0.081; own clock report 0.580 / 0.259 ns, SRAM edges 36 ps (slow) and 11 ps (fast) as in release 1.1.1. Run 25: the same figures with three antenna diodes on two ECO nets; ``eco/rerouted.py`` passes with 85 base nets. Run 26: 72 base nets routed again, all among those that the ECO routed (``eco/rerouted.py``); ``frozen`` counts 151 nets. Setup +0.166 and hold +0.101 ns; own clock report 0.575 / 0.257 ns, SRAM edges 36 ps (slow) and 11 ps (fast)
   * - R24
     - Two chains grow by one flip-flop, and the scan script compares the traced lengths with the chain report beside the database, which would still give the old lengths if the ECO database lay in the base's folder. The integration notes' chain table would then be wrong for the tester.
     - medium
     - The ECO writes its own chain report beside its database in ``build/eco``, and the integration notes give the new lengths.
     - Run 24: ``build/eco/reports/scan_chains.txt`` gives chains 4 and 5 at 658; the scan flush script on ``16_clip`` passes 22 of 22 and compares the lengths with that report. Run 25: the same, 22 of 22. Run 26: chain 3 at 658 and chain 5 at 660, and the scan flush script passes 22 of 22
   * - R25
     - A chirp start at the ADC port in cycle t reads its entry, with any ``FRAME_RESTART``, in cycle t + 3 and commits at the end of cycle t + 5, where the lanes' copy of ``RUN`` was one cycle behind the register. A ``CTRL`` write of ``RUN`` with ``FRAME_RESTART`` carried out in cycle t + 2 or t + 3 therefore turned the channels on with the old index at t + 5 and restarted the frame at the next commit, so one chirp played an entry that the host had not asked for.
     - high
     - ``RUN`` passes two more registers before the lanes' copies, so a commit takes ``RUN`` from the cycle whose ``FRAME_RESTART`` its entry read takes, and a write carried out in cycle t + 1 or earlier acts wholly at chirp t (interface, where requests meet).
     - ``test=modes``: ``CTRL`` = 0x3 and 0x2 swept cycle by cycle across a commit, eleven steps each, every DAC word checked against the two whole outcomes and ``ENTRY_INDEX`` read after each step; each direction must see both outcomes. Run 26: 5 steps act at the first commit and 6 at the next in each direction
   * - R26
     - The new netlist maps a shared signal, such as the core reset, differently from the base, so a cone copied from it rebuilds that signal with one unbuffered gate, and a new input on a buffered base net hangs its wire on the tree's root. In run 26's first trial the lanes' ``RUN`` inputs took wires of up to 1.2 mm that way and setup missed by 2.7 ns.
     - high
     - ``eco/cones.py`` also takes a base net of equal function, where both nets depend on the same boundary values (at most twelve) and agree on every assignment of them. ``eco/edit.tcl`` moves each new input on a buffered base net to the nearest net of its buffer tree with fewer than eight loads.
     - Run 26: the core reset and 33 other nets are matched by function, 47 gates are copied instead of 114, and 13 inputs move to nearer tree nets. Its last trial's sign-off passes ``slack`` (39 of 39) and ``electrical`` (19 of 19)
   * - R27
     - The ECO needs the base rebuilt exactly (its stage first checks release 1.1.1's ``15_eco.def`` checksum), but the clock balance stage took the SRAM clock buffers in the order of their Tcl handles, whose text holds each object's address. That order followed the size of the environment, and the reconnection order reached global route, so a clean ``make signoff`` could rebuild another base and stop at the checksum.
     - high
     - ``flow/clock_balance.tcl`` takes the buffers in name order. No other loop of the flow or the ECO sorts handles.
     - Run 27: the first ``make signoff`` from empty stopped at the checksum with the buffers in another order. With the mend the stage writes release 1.1.1's ``10_clock_balance.odb`` byte for byte under two environments that order the handles differently

