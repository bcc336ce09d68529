Chemnitz-DRFM specification
===========================

Chemnitz-DRFM is the echo path of a 77 GHz radar target simulator. It takes the radar's own chirp as complex baseband samples from the ADC interface, one per core cycle at 120 MS/s, and makes one echo per target channel: the samples are delayed by a whole number of samples in an SRAM delay line, turned by an oscillator that adds a range offset and a Doppler shift, and scaled. The saturated sum of the echoes goes to the DAC interface, one sample per cycle. Five target channels are built (``CHANNELS`` = 5; 5 or 6 are accepted). Each channel walks its own scenario table, one entry per chirp of a frame of up to 256 chirps, and every channel takes its new entry at the same chirp start, in the same cycle.

The block is configured over a 32-bit valid/ready packet stream on its own clock. Packets write registers, load and read the scenario tables, and start the memory BIST. The ports, registers and packets are tabulated in the interface description (Chemnitz-DRFM interface, all sections), which also states the outcome of every collision. This document gives the behaviour that the reference model (``tb/drfm_model.sv``) computes bit for bit, and the sizes and margins behind the floorplan.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - what runs on it
   * - ``clk``
     - 8.333 ns (120 MHz)
     - sample path, channels, SRAMs, BIST, packet parser, registers
   * - ``cfg_clk``
     - 16.667 ns (60 MHz), asynchronous to ``clk``
     - configuration stream ports, packet framing, the ``cfg_clk`` side of both crossing FIFOs

Each domain has its own active-low reset port (``rst_n`` for the core, ``cfg_rst_n`` for configuration). Each reset port has a synchronizer in both domains: two flip-flops that assert asynchronously and release synchronously, followed by two ordinary flip-flops. The output of the last flip-flop is the domain's reset, so a reset asserts and releases synchronously in every domain and all logic of a domain sees it at the same edge. A reset takes hold at the second rising edge of a domain's clock after the port falls, and is released at the fourth rising edge after the port rises (the synchronized reset changes at that edge, and registers act on it from the next one). A pulse of any width that reaches the synchronizer is stretched to at least two cycles. In scan test (``scan_mode`` high) the synchronizer outputs are replaced by the reset ports themselves, so that the tester controls reset.

Every other flip-flop has a synchronous reset, or none where it is pure datapath whose value is masked by control that does reset. The one exception is the ready register of the configuration port. The second flip-flop of the ``cfg_clk`` copy of ``cfg_rst_n`` clears it asynchronously, so that ``cfg_in_ready`` falls with the port (see resets of one domain alone), and that flip-flop's synchronous release keeps the register's own release at a clock edge.

Two timing modes are signed off. ``func`` is normal operation, and memory BIST runs at speed in it. ``shift`` is scan shift, with both clocks at 40 ns (25 MHz), ``scan_en`` and ``scan_mode`` high.

Sample path
-----------

Samples are numbered by the cycle ``t`` in which they stand at the ``adc_*`` ports. A sample with ``adc_valid`` high and ``adc_chirp`` high is a chirp start. ``adc_chirp`` is ignored while ``adc_valid`` is low. The path from port to port has 16 register stages at the smallest coarse delay, so the result of sample ``t`` stands at ``dac_*`` in cycle ``t + 16 + d``, where ``d`` is the channel's effective coarse delay. The requirements allow 17. No stage is spare for timing beyond that one, and the oscillator sits beside the path, not in it.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - function
   * - 1
     - input stage
     - port registers at the west edge; I and Q of an invalid sample are cleared
   * - 2
     - input stage
     - DC offset subtracted (13 bits)
   * - 3
     - input stage
     - three correction products
   * - 4
     - input stage
     - sum, round and saturate to 14 bits; an invalid sample is written as zero
   * - 5
     - channel
     - write-data register beside each delay line (stage 4 copied once per channel)
   * - 6
     - delay line
     - SRAM write through port A
   * - 7
     - delay line
     - SRAM read through port B of the word written ``d`` cycles before stage 6's
   * - 8
     - channel
     - read-capture register at the SRAM pins
   * - 9 to 11
     - channel
     - complex mixer: pre-adds, products, sums and round
   * - 12, 13
     - channel
     - gain product, round and saturate
   * - 14, 15
     - output sum
     - masked saturating sum of all channels
   * - 16
     - output sum
     - DAC registers at the east edge

``dac_valid`` in cycle ``t + 16`` is ``adc_valid`` of sample ``t``. It does not depend on any channel's delay. The DAC words are computed in every cycle, valid or not.

Arithmetic
----------

All values are two's complement unless called unsigned. ``rnd(v, s)`` is ``(v + 2^(s-1)) >>> s``, an arithmetic shift that rounds half up. ``sat(v, n)`` clamps ``v`` to the range of an ``n``-bit signed number.

Input correction
~~~~~~~~~~~~~~~~

.. code-block:: none

   a_i = adc_valid ? adc_i : 0                    (12 bits)
   x_i = a_i - dc_i,   x_q = a_q - dc_q           (13 bits, exact)
   i14 = sat(rnd(gain_i * x_i, 12), 14)
   q14 = sat(rnd(gain_q * x_q + phase * x_i, 12), 14)
   written word = valid ? {i14, q14} : {0, 0}

``dc_i`` and ``dc_q`` are 12-bit signed. ``gain_i``, ``gain_q`` and ``phase`` are 16-bit signed with 14 fraction bits, so 16384 is 1.0. At the reset values (offsets 0, gains 16384, phase 0) the stage multiplies by four, which widens a 12-bit sample to 14 bits. For example ``adc_i`` = -2048 gives ``i14`` = -8192.

The host writes the five coefficients into staging registers, which it can read back, and then writes ``CTRL.CORR_APPLY``. The whole set is applied at the next chirp start: that chirp-start sample and every later one are corrected with the new set, every earlier one with the old set. No sample is ever corrected with a mixture. The chirp start at the ADC port in cycle ``t`` is seen in cycle ``t + 1``, when it stands in stage 1, so a staging write carried out by cycle ``t`` is included, and an apply carried out by cycle ``t - 1`` takes effect. Staging writes may come before or after the apply. ``CTRL.CORR_APPLY`` reads 1 while the apply is pending.

Delay line
~~~~~~~~~~

The delay line is a two-port 512 x 32 SRAM. Port A writes one word every cycle at a write address that steps by one and wraps at 512. Port B reads the word written ``d + 1`` cycles earlier, at the write address minus one minus ``d``. The word holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - I (``i14``)
   * - 27:14
     - Q (``q14``)
   * - 28
     - valid
   * - 29
     - chirp start
   * - 31:30
     - zero

The effective coarse delay ``d`` is the entry's coarse delay in delay mode, clamped to 510, and 0 in offset mode. A delay of 511 would read the word that port A writes in the same cycle, and the SRAM has no collision handling, so the clamp is part of the function, and the wrapper carries an assertion that both ports never address one word in one cycle.

Oscillator
~~~~~~~~~~

Each channel has two 20-bit phase accumulators, in units of 2^-20 of a turn. The range-offset phase ``O`` restarts at every commit and steps by the entry's offset increment. The Doppler phase ``D`` runs free and steps by the entry's Doppler increment, also while the channel is off. Both are on the ungated clock. In terms of the slot ``t`` (see below), for a channel whose commit in force came from the chirp start ``t_c``:

.. code-block:: none

   O(t) = (t - t_c) * offset_increment                     mod 2^20
   D(t) = D(t - 1) + doppler_increment in force at t - 1   mod 2^20,  D = 0 at reset
   phase(t) = O(t) + D(t)                                  mod 2^20
   k = phase(t)[19:10]

Before the first commit after a reset both increments are zero, so ``D`` stays at zero until then.

The sine and cosine come from a 1024-point table at half-step offsets, so that the quarter-wave fold is exact:

.. code-block:: none

   S(k) = round(16383 * sin(2 * pi * (k + 0.5) / 1024))    k = 0 .. 1023
   sin = S(k),  cos = S((k + 256) mod 1024)                 (15 bits, at most 16383)

Only the first quadrant is stored, as a 256-entry table ``T(i) = S(i)`` generated by ``scripts/sine_table.py``. For ``k = {q, i}`` with a 2-bit quadrant ``q``, ``S`` is ``T(i)``, ``T(255 - i)``, ``-T(i)`` and ``-T(255 - i)`` for ``q`` = 0 to 3.

Mixer and gain
~~~~~~~~~~~~~~

.. code-block:: none

   m_i = rnd(x_i * cos - x_q * sin, 13)          (16 bits; no saturation is needed)
   m_q = rnd(x_i * sin + x_q * cos, 13)
   g_i = sat(rnd(m_i * gain, 11), 16)            gain: 12 bits unsigned, 2048 = 1.0
   g_q = sat(rnd(m_q * gain, 11), 16)

``x_i`` and ``x_q`` here are the 14-bit I and Q read from the delay line. The products are exact, so the RTL may use any exact form of the complex multiply, the three-product form among them. With ``|x| <= 8192`` and ``|cos|, |sin| <= 16383`` each sum stays below 2^28, so ``m`` fits in 16 bits.

Output sum
~~~~~~~~~~

.. code-block:: none

   contribution(ch, t) = (on(ch, t) and not muted(ch, t)) ? g(ch, t) : 0
   dac(t + 16) = sat(sum of contribution(ch, t) over all channels, 16)

A channel that is off, muted or under BIST adds exactly zero, whatever its gated datapath registers hold.

From release 1.2 the output sum also reports clipping. In the cycle in which the DAC registers load a word, a ``clip`` register beside them loads 1 if that slot is valid and its I or Q total lies outside -32768 to 32767. The stage-15 totals are 19 bits wide, so this is the case exactly when their top four bits are not all equal. The register file keeps the pulse as the sticky bit ``STATUS.DAC_CLIP``, which the host clears by writing 1. A clip in the cycle of a clearing write wins, and a core reset clears both registers. A sum of exactly 32767 or -32768 is not a clip. The register file runs on the ungated clock, so a clip is flagged whichever channels are on. Release 1.2 also sets ``ID`` bits 15:8, the revision, to 0x02 (0x01 in releases 1.0 to 1.1.1). The interface description gives the register rows and the cycle in which a read sees the bit.

Channels and scenario tables
----------------------------

Slots and commits
~~~~~~~~~~~~~~~~~

Each channel's output is described per slot ``t``: the slot's result stands at ``dac_*`` in cycle ``t + 16``, and it echoes sample ``t - d``. At every chirp start ``t_c`` each channel commits the scenario entry for that chirp, and the entry governs slots ``t_c`` onwards, until the next commit. So with delay ``d`` the echo of the chirp-start sample itself appears in slot ``t_c + d`` (cycle ``t_c + 16 + d``), and the last ``d`` samples of the previous chirp are echoed with the new entry. Every channel commits in the same cycle.

A commit loads the coarse delay, mode, gain, offset and Doppler increments, and the on bit, and restarts the offset phase. The on bit committed is the entry's on bit and ``CTRL.RUN``: with ``RUN`` clear, every commit turns its channel off and loads zero offset and Doppler increments, so that a table that was never loaded leaves no random phase behind. ``RUN`` is cleared by a core reset and when BIST starts, so channels come back only after the host has reloaded the tables and set ``RUN`` again. A commit takes ``RUN`` from the same cycle as the ``FRAME_RESTART`` that its entry read takes, so both halves of one ``CTRL`` write act at the same commit (interface, where requests meet).

Scenario entry
~~~~~~~~~~~~~~

Each channel's table is a single-port 256 x 64 SRAM. Word 0 of an entry is bits 31:0, word 1 is bits 63:32.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 8:0
     - coarse delay
     - in samples, 0 to 511; 511 is used as 510
   * - 9
     - on
     - channel on for this chirp
   * - 10
     - mode
     - 0: delay mode; 1: offset mode, coarse delay taken as 0
   * - 11
     - reserved
     - stored and read back, no effect
   * - 23:12
     - gain
     - unsigned, 2048 = 1.0
   * - 43:24
     - offset increment
     - signed, 2^-20 turn per sample
   * - 63:44
     - Doppler increment
     - signed, 2^-20 turn per sample

Frame walk
~~~~~~~~~~

All channels share one entry index, which starts at 0 after a core reset. The commit at a chirp start uses the entry at the index. The index then goes to 0 if it equals ``FRAME_LAST`` (255 after reset), and otherwise steps by one modulo 256, so an index already above a lowered ``FRAME_LAST`` runs on to 255 before it wraps. Writing ``CTRL.FRAME_RESTART`` makes the next commit use entry 0. The entry is read from each table in a fixed cycle between the chirp start's arrival at the west edge and the commit, so chirp starts may follow each other in any cycles, even back to back.

Mute
~~~~

When a commit turns a channel on, or changes its effective coarse delay or its mode, the channel is muted for slots ``t_c`` to ``t_c + d - 1``, and adds zero to the sum. These slots would echo samples written before the chirp start with the new delay, or samples from before a reset or a BIST run. In slot ``t_c + d`` the delay line returns the chirp-start sample, and its stored chirp flag must be set. If it is not, the channel's sticky ``STATUS.FLAG_ERROR`` bit is set. A commit that changes none of the three leaves a mute in progress to run out, and a commit that leaves its channel off cancels any mute, so an off channel is never muted or checked. With ``d`` = 0 there is no muted slot, and the flag is checked in slot ``t_c``.

BIST
----

Writing ``BIST_CTRL.START`` starts the memory BIST, unless it is already running. Below, c is the cycle in which the parser carries out the start (takes its value word). At the start ``CTRL.RUN`` and every channel's on bit are cleared, every channel's clock gate closes, and every channel adds zero to the DAC words from the sixth cycle after the start is carried out. Chirp starts that stand at the ADC port from cycle c - 1 to cycle c + 7,696 are ignored: there is no entry read, no commit and no index step. One in cycle c - 2 or earlier still steps the index, with its on bit forced off, and its commit loads the entry's offset and Doppler increments if ``RUN``, as that commit takes it (interface, where requests meet, ``CTRL`` near a commit), was set, and zero ones otherwise.

The test is March C- with solid backgrounds (all-zero and all-one words): write 0 upwards; read 0 and write 1 upwards; read 1 and write 0 upwards; read 0 and write 1 downwards; read 1 and write 0 downwards; read 0. It runs on all five delay lines in parallel first, writing through port A and reading through port B, and then on all five tables. The delay lines are marched first so that BIST draws less power than the power virus (the tables' reads are the larger share). Each SRAM has a collar that compares its read data in its own read-capture register and keeps a sticky fail bit. A run takes 7,700 ``clk`` cycles (64 us). ``BIST_STATUS.DONE`` first reads 1, with a fail bit per memory, in the 7,700th cycle after the cycle in which the start is carried out, and every memory then holds zeros, so every table entry reads as channel off.

Table and delay-line accesses from the host wait while BIST runs, and are carried out after it ends.

Configuration
-------------

Packets and registers are given in the interface description. Request words cross from ``cfg_clk`` to ``clk`` in an asynchronous FIFO of 8 words with Gray-coded pointers and two-stage synchronizers, and response words cross back in a second one. Packet framing (the word count from each header's length field) runs on ``cfg_clk`` at the port. The packet parser, register file and table accesses run on ``clk``. A packet is carried out when its last word reaches the parser, and packets are carried out strictly in order.

A table load writes the entries of every channel named in its mask in one cycle, at one index. The host therefore moves a whole scene at once by naming all channels in one packet, and no chirp can then see a mixture of old and new entries across channels. Host table accesses take a table cycle in which no entry is read, because the entry read wins. The table write then falls either before or after a nearby chirp's entry read, for all channels alike.

Resets of one domain alone
--------------------------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it keeps
   * - core (``rst_n``)
     - every ``clk`` register (registers to their reset values, channels off, entry index 0, ``RUN`` clear, BIST idle, the output sum and DAC registers, so ``dac_*`` read zero until new samples arrive), both FIFOs on both sides, the parser and any packet in progress
     - SRAM contents; the framing on ``cfg_clk`` keeps counting, so the rest of an interrupted packet is dropped at the port
   * - configuration (``cfg_rst_n``)
     - the framing, both FIFOs on both sides, the parser on ``clk``, any partly assembled table entry and any read-back in progress
     - registers, tables, channels, BIST and the sample path, which runs on undisturbed

While either domain is in reset, ``cfg_in_ready`` and ``cfg_out_valid`` are low, and they stay low until both domains are out of reset. ``cfg_in_ready`` falls with ``cfg_rst_n`` itself, between clock edges, so no word is taken at any ``cfg_clk`` edge from the fall of ``cfg_rst_n`` on. A configuration reset clears the framing and the request FIFO, and a word taken after its port fell would be lost. A core reset leaves the framing counting, so there ``cfg_in_ready`` falls at a ``cfg_clk`` edge, at the latest the third rising edge after ``rst_n`` falls, and every word accepted before then (``cfg_in_valid`` and ``cfg_in_ready`` high at a rising edge) is counted by the framing. ``cfg_out_valid`` falls at the same edge after either reset port falls. After a core reset alone, the framing drops the remaining words of a packet that was interrupted, so the next word taken as a header is a header. Packets accepted before the reset took hold are carried out whole or not at all, and a read-back in flight is lost, so the host times out and repeats it. After a configuration reset the next word accepted is a header, so a host that the same reset restarts can present its first header at once. Both clocks must run for a reset to complete, because the ``clk`` side of the FIFOs leaves reset only after it has seen the ``cfg_clk`` side enter and leave it.

Scan and clock gates
--------------------

Full scan with synchronous reset: every flip-flop becomes a ``sg13g2_sdfrbpq_1`` scan flip-flop, in nine chains that each stay within one clock domain (chains 0 to 7 on ``clk``, chain 8 on ``cfg_clk``), stitched by location and never ending on a synchronizer's first stage. The scan ports are declared in the RTL with ``scan_out`` tied low, and the flow stitches them.

Each channel's datapath (sine and cosine, mixer, gain) sits behind one ``sg13g2_slgcp_1`` clock gate, enabled by the channel's on bit or the core reset, with ``scan_en`` on its test enable. The gate opens before the first slot of a channel turned on reaches the mixer. The channel's control (chirp-tree leaf, entry read, commit, on and mute, both phase accumulators), the SRAMs and the BIST collars stay on the ungated clock.

Clock tree
----------

The tree is planned level by level, because the clock group was the largest block of power in release 1.0 after the SRAMs: 40.5 mW of the virus workload's 151.4 mW at the typical corner (sign-off's power check, run 19). Release 1.0's tree, counted on run 19's final database and on its global-route stage (``scripts/clock_power.tcl``, typical corner, every clock net toggling twice a period), was:

.. list-table::
   :header-rows: 1

   * - part of the tree (release 1.0, run 19's final database rebuilt)
     - cells
     - internal (mW)
     - switching (mW)
     - total (mW)
   * - leaf buffers (nets that drive registers only)
     - 529
     - 7.55
     - 3.13
     - 10.68
   * - mixed nets (registers and further buffers)
     - 286
     - 4.45
     - 1.59
     - 6.04
   * - upper buffers, repeaters among them
     - 477
     - 7.54
     - 5.27
     - 12.80
   * - root buffers
     - 2
     - 0.04
     - 0.01
     - 0.05
   * - delay buffers of the balance stage
     - 944
     - 2.20
     - 1.63
     - 3.83
   * - delay buffers of the ECO (leaves, SRAM clocks)
     - 183
     - 0.29
     - 0.40
     - 0.70
   * - dummy loads of the tree builder
     - 368
     - 1.73
     - 0
     - 1.73
   * - channel clock gates and the delay buffers ahead of them
     - 20
     - 0.06
     - 0.02
     - 0.09
   * - SRAM clock buffers
     - 10
     - 0.13
     - 0.04
     - 0.17
   * - ``cfg_clk`` tree
     - 69
     - 0.59
     - 0.39
     - 0.98
   * - total, the project's extraction
     - 2,888 (78,320 um2)
     - 24.58
     - 12.48
     - 37.06

By size: 1,409 ``buf_16`` (63,912 um2, 31.6 mW), 1,142 ``buf_2``, 51 ``buf_8``, 37 ``buf_4``, 244 inverters (dummy loads) and 5 clock gates. Switching power here is that of the net a cell drives, its wire and load pins, the 5,616 register clock pins among them. Sign-off's power check reads 40.5 mW for the group on its own extraction, 9% more; on the global-route stage of the same build the script reads 37.9 mW. By depth from the ``clk`` pin, counting delay buffers as levels, the tree runs 23 cells deep; levels 0 to 16 hold 2 to 76 cells each and draw 5.8 mW together, and levels 17 to 23, where the leaves, their delay buffers and the last repeaters sit (2,570 cells), draw 30.3 mW (the script's report lists every level).

Every buffer that the tree builder placed was a ``sg13g2_buf_16``: it had been given ``buf_4``, ``buf_8`` and ``buf_16`` and took the largest everywhere, for 8-register leaves as for the trunk. About 570 buffers stood above the leaves, most of them repeaters at the 100 um buffer distance, such as the 19-buffer trunk to the east tables. The builder's dummy loads, which balance a net's load and drive nothing, drew 1.7 mW. The balance stage then put 944 ``sg13g2_buf_2`` delay buffers ahead of early leaf groups (4.0 mW), and the ECO 177 more. The mean register arrival was 2.79 ns at slow.

Plan
~~~~

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - size
     - what it drives, and why
   * - root
     - 1 each for ``clk`` and ``cfg_clk``
     - ``buf_16``
     - the trunk from the pin (``clk`` on the west edge, ``cfg_clk`` on the south edge) to the centre of its H-tree; the one place where the largest size pays, since the trunk is the longest single wire
   * - H-tree levels
     - about 370
     - ``buf_8``; ``buf_16`` only where a whole level misses its slew aim with ``buf_8``
     - the H-tree over the registers' box, two to four branches a buffer, with a repeater where a branch runs longer than 250 um
   * - leaves
     - about 870
     - ``buf_4``; ``buf_8`` where one cluster alone misses the leaf aim
     - clusters of at most 8 registers within 60 um (Liberty's fanout limit of 8 binds clock nets too)
   * - channel clock gates
     - 5
     - ``sg13g2_slgcp_1``
     - one subtree each, built by the same rules, with ``buf_2`` delay cells ahead of the gate that bring its registers to the free registers' mean
   * - SRAM branches
     - 10
     - ``buf_8`` below the pin edge, ``buf_2`` delay cells ahead of it, and a ``buf_8`` beside the tap when the tap lies more than 300 um away
     - the SRAM's clock pins, BIST clocks among them
   * - delay cells for early leaves
     - as few as the balance needs
     - ``buf_2``
     - a leaf group more than 70% of the skew budget ahead of the latest leaf, at either corner

Each level is sized as a whole: from the deepest level up, every buffer of a level takes the next smaller size as long as all of the level's loads keep the level's slew aim at slow, 0.15 ns above the leaves and 0.18 ns at the register pins (about 0.12 ns at typical, against sign-off's clock slew limit of 0.15 ns there). A level is sized as a whole because the builder balances its H-tree for the buffers it chose, and branches of one level stay alike only if their buffers do. Sized one buffer at a time, the tree's spread at slow rose from 0.72 to 1.03 ns on placement estimates, and with every level down to ``buf_4`` its mean arrival rose by 0.8 ns, so ``buf_8`` is the smallest size above the leaves.

Clock nets route on Metal4 (vertical) and Metal5 (horizontal). Metal2 has four times their resistance per micron, and both layers had more than 80% of their tracks free in release 1.0. On the lower layers the tree's long branches, driven by ``buf_8``, spread by -0.33 to +0.57 ns around the mean at slow on global-route parasitics, where placement estimates had shown -0.14 to +0.30 ns; on Metal4 and Metal5 the two agree. The builder does not bend the H-tree round the SRAMs: bent, it left the registers in the lanes between the delay lines up to 0.3 ns later than the rest, and more so at fast than the cells' scaling explains, since those branches ran long wires. The tree's buffers are legalized out of the SRAMs before anything is read.

Over the SRAM columns only Metal5 is left for signals, so no clock reaches an SRAM across it. Each SRAM's clock pins lie on its south edge, which faces the lane's logic. Its clock pins are Metal2 pins within 30 um of the middle of that edge, so its clock buffer stands 5 um below the 40 um pin-edge halo, in the middle of the edge, and reaches the pins over about 50 um of wire across the halo. The lead comes from the tap: the buffer's branch reaches back to the free-tree net within 1,500 um whose arrival, plus the branch's delay and its chain of delay cells, puts the SRAM deepest into its lead window at both corners. The free tree is the part reached from the pin through plain buffers: no SRAM hangs behind a channel's clock gate, which closes during BIST. The delay lines at the west column's two ends found no free-tree net early enough within 800 um, so their branches reach back to an upper level of the H-tree; a tap more than 300 um away gets a buffer of its own beside it, so that the tree net sees one more input rather than the long wire.

The ``cfg_clk`` tree follows the same rules from its pin on the south edge; its registers sit in the south strip and need no balance.

Balance, judged at slow and at fast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree stage, the balance stage and the ECO read the tree at slow and at fast, each corner in a session of its own (``flow/clock_arrivals.tcl``): with three corners loaded the timer gives every pin the slow corner's arrival (run 17: 0.484 ns of spread at slow on global route, then 0.385 ns at fast on the extraction, with three table clocks late at fast). The budgets are the ones above: the skew budget of 0.8 ns and the SRAM window of 0.3 to 0.7 ns at slow, scaled at fast by the ratio of the two corners' mean register arrivals on the tree being built, as the project's clock report scales them, since stages with long wires scale from slow to fast by more than cell stages do. The stages also report sign-off's limit that registers on port paths stand within 0.5 ns of their clock's mean at every corner; with the root at the west edge the ADC registers stand beside the root and the DAC registers at the far end.

The clock tree stage, on placement estimates, in this order: builds the tree and sizes its levels; moves each leaf group whose mean lies more than 20% of the budget after the mean, at either corner, one level up, past the plain buffer that drives it, and takes the move back if the group did not end nearer the mean; puts delay cells ahead of each channel's clock gate, as many as leave the smaller offset from the free registers' mean at the worse corner, and corrects each gate by one on a second reading; hangs each SRAM on its branch, and hangs it again with the delay its branch showed; and gives early leaf groups delay cells. The balance stage does the last step again on global-route parasitics, and moves an SRAM branch whose place in either window lies within a fifth of the window's width from an edge to the tree net within reach that puts it deepest into both windows, taking the move back if the routed result lies nearer an edge. The ECO repairs data paths and electrical items; its clock edits use the same budgets and act only where the routed tree lies beyond 90% of the skew budget or an SRAM clock outside its window, and each one that it still makes is listed with its reason in the run's record. A clock inside its window is left alone even near an edge: in run 20 the ECO moved such a branch, and it ended outside (run 21's record).

The balance is only as good as the parasitics it reads. Global route's estimate takes the platform's per-layer values, which give Metal5 0.086 fF/um and each via 2 ohm. The extraction of run 20's routed tree found 0.155 fF/um on Metal5, about as on Metal4, once the wires have neighbours, and the LEF gives Via1 to Via4 20 ohm. With the platform's values global route read the spread at slow as 0.524 ns and the routed tree had 0.761 ns, so the ECO still balanced the tree. The flow's estimate therefore takes those two values, at global route and for clock wires on placement; run 22 then routed to 0.592 ns against 0.480 ns at global route, and its ECO made no balancing edit. Coupling varies from net to net, so the estimate reads the mean arrival about 0.2 ns late at slow.

Expected figures
~~~~~~~~~~~~~~~~

The plan's figures as run 20 built it, read at slow and at fast each in a session of its own, against release 1.0's (run 19, and its rebuild's global-route stage):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - clock tree stage (placement estimates)
     - balance stage (global route)
     - budget or limit
   * - tree cells, clock group at typical
     - 2,705 cells, 76,533 um2, 37.9 mW (global route)
     - 1,290 cells, 22,208 um2, 13.8 mW
     - 1,290 cells, 15.0 mW
     - 25 mW at sign-off (release 1.1 aim)
   * - mean ``clk`` register arrival, slow / fast
     - 3.26 ns at slow (global route); 2.79 / 1.44 ns routed
     - 2.19 / 0.89 ns
     - 2.15 / 0.88 ns
     -
   * - register spread, slow / fast
     - 0.484 ns at slow (global route); 0.641 / 0.385 ns routed, before the ECO
     - 0.253 / 0.093 ns
     - 0.524 / 0.251 ns
     - 0.800 / 0.325 to 0.329 ns (scaled on the tree being built)
   * - SRAM clocks inside both lead windows
     - 4 of 10 routed, before the ECO
     - 10 of 10
     - 10 of 10
     - all
   * - port registers from their clock's mean, ``clk`` slow / fast
     -
     - 0.152 / 0.056 ns
     - 0.150 / 0.089 ns
     - 0.5 ns
   * - delay cells for balance
     - 944 (balance stage) and 177 (ECO)
     - 0 for leaves, 7 ahead of gates, 31 in SRAM branches
     - 0 more
     - as few as possible

The mean register arrival, the chip-level insertion delay, falls by 0.81 ns at slow against release 1.0 in release 1.1 (1.98 against 2.79 ns from an ideal edge at the pin, run 21's views) and by 0.65 ns in release 1.1.1 (2.14 ns, run 23's views), whose balance stage delays the early leaf groups to meet the spread that the corrected estimate shows. A chip balanced to an earlier release's figure would lose the difference from its port budgets: the integration notes give the figures of the release build.

Power is judged on the final database only. Before routing it is estimated by the same script on global-route parasitics (``CLOCK_POWER_WIRES=global_routing``); for release 1.0 that estimate read 37.9 mW at global route, and sign-off's power check 40.5 mW on the final database, 7% more, which the ECO's 177 delay buffers and the routed wire account for.

Floorplan and margins
---------------------

The SRAM read binds the core clock. The two-port macro's clock-to-output at the slow corner is 6.62 ns. With 5% derate (6.95 ns), 0.25 ns setup uncertainty and about 0.1 ns of capture setup, the read-capture register beside the pins leaves about 1.0 ns of the 8.333 ns period, so read data goes straight into that register. The macros' input hold at the slow corner reaches 1.04 ns, so the SRAM clock pins are clocked about 0.5 ns ahead of the register leaves, which pays most of that hold and adds read margin.

The SRAM clock lead is measured against the mean arrival of the ``clk`` register leaves, and it must lie between 0.3 and 0.7 ns at slow. Below 0.3 ns the input hold is no longer mostly paid, and beyond 0.7 ns the paths into the SRAM inputs, launched by registers at about the mean, lose as much setup margin as the hold gains. The register tree gets a skew budget from the same read path. At the mean arrival the read-capture register has 1.03 ns of margin (8.333 ns less 6.95, 0.25 and 0.1), plus the lead of at least 0.3 ns. A capture register that arrives early by half the spread takes that from the margin, and we keep at least 0.9 ns of it for the pin-to-register wire and the corner's variation, so the spread of all ``clk`` register arrivals may be at most 0.8 ns at slow (twice 1.33 less 0.9, rounded down). Register-to-register paths see at most the same figure as pairwise skew, which is under 10% of the period and is absorbed by the setup repair of the routed stages. At fast the budget and the window scale with the tree's insertion delay, by the ratio of the mean register arrivals at the two corners. How the tree is built and balanced to these budgets is in the clock tree section above. The ECO rounds read the register and SRAM clock arrivals again on the extraction, at slow and at fast, each corner in a session of its own, since with three corners loaded the timer gives every pin the slow corner's arrival. An SRAM clock is judged by its place in both windows, measured from the nearer edge as a fraction of the window's width, and one outside either window is acted on. One ahead of a window gets delay buffers beside its clock buffer. One behind is moved to the ``clk`` tree net within 300 um that puts it deepest into both windows, reckoning the new wire at the present wire's cost per micron; the next round takes the move back, with the buffer's old size, if the routed result lies nearer an edge, and may move it once more if it still lies outside. Take-backs come before new moves, and a tap net takes at most one branch in a round. Register leaf nets whose latest arrival lies more than 90% of the budget after the earliest leaf, at either corner, have their leaf buffer moved one level up the tree, past the plain buffer that drives it, as long as that buffer keeps a load of its own; the next round takes the move back unless the leaves came out earlier at every corner whose spread the move was for. The last round makes no move, since no round after it would judge one. Instead it gives leaf nets that lie more than 95% of the budget ahead of the latest leaf, at a corner whose spread exceeds that, a delay buffer beside their leaf buffer, unless the delay would pass a corner's latest leaf or take the setup slack of a path that their registers launch; a delay buffer is a cell and scales with the corners as the budget does. In run 17 the ECO judged at slow alone: the fast spread (0.368 ns against 0.349) was held by about ten leaf nets at the end of the trunk to the scenario tables, 19 buffers deep, and the three tables' clocks that were late at fast had their only suitable tree nets 176 to 285 um away.

The outline is a rectangle 1.6 wide to 1 tall at 54% utilization, where utilization is standard-cell area (without fill and decap) plus macro area over the core area. The ten SRAMs take 1,219,000 um2 (5 x 685.49 x 219.77 plus 5 x 784.48 x 118.78). The core is derived from the measured cell area at RTL freeze. The RTL is frozen with this revision of the specification. The measured area (935,000 um2 of cells after scan replacement, 53,000 um2 of ties, and 15% for the clock tree and repair) and the macros give 2,356,000 um2, which at 54% needs 4.36 mm2. The core is 2,640.00 x 1,651.86 um, and the die with its margins 2,660.16 x 1,674.54 um (4.455 mm2). The first plan, with about 1,000,000 um2 of cells after scan, tree and repair, gives about 4.1 mm2, 2,560 um wide and 1,600 um tall.

Five channel lanes are stacked south to north above a south strip of about 40 um for the configuration front end and the BIST sequencer. In each lane the delay line sits at the west and the table at the east, both at the lane's top with their pins facing south into the lane's logic band. The mixer and gain cluster fills the gap of about 600 um between the two SRAMs. The west column (input stage, chirp tree root) is 84 um wide and the east column (output sum, DAC registers) 120 um. The west column is kept narrow so that the delay lines end west of the second tap stripe pair (x = 802 um), which then stands over the mixer cluster's rows rather than over an SRAM. Macros keep a halo of at least 40 um on the pin edge. Over the SRAMs only Metal5 is free for signals, so every north-south route runs in the columns or the gaps.

Supply enters only at five taps per rail, where the chip's TopMetal2 straps cross the block north to south. The block's supply pins are five TopMetal1 stripes per rail, centred at x = (2k+1)W/10. The static drop limit of 2% (24 mV) at 1.25 times the power-virus power is 1.6% (19.2 mV) at virus power, because the drop is linear in current. With a first estimate of 80 to 110 mW, each tap stripe carries about 20 mA. The measured virus power is about 150 mW, so each stripe carries about 25 mA.

The drop is taken from the supply pins, since the chip's TopMetal2 strap covers each pin stripe over its full height. Inside the block the current reaches the cells through Metal1 rails, via stacks at every crossing of a rail and a TopMetal1 stripe (one stripe pair every 132 um), and Metal5 straps along the rails (one pair every 60.48 um, and every 30.24 um over the mixer cluster between the delay lines and the stripe pair west of the scenario tables). A stripe pair that would straddle a macro's keep-out edge is moved off it toward the logic, with 24 um left free beside the keep-out, since pdngen cuts a stripe at the keep-out and the rows beside the macro would then hang on the next pair. This applies to the pair west of the tables, which stands at x = 1,690 and 1,706 um rather than 1,726 and 1,742 um. The first layout had the delay lines' east edge under the second tap pair, so the densest logic, just east of the delay lines, hung on the ends of Metal1 rails fed from stacks 110 um away, and the drop there was 23 mV at virus power. Two of the five tap pairs (x = 802 and 1,330 um) now stand over the logic gap, against one before, and the Metal5 straps over the cluster are twice as dense.

Release 1.2 by ECO
------------------

Release 1.2 is one ECO on release 1.1.1's routed database, because that database is signed off and a rebuild would reopen closure for a few flip-flops and gates. It adds the clip flag, clears the configuration port's ready register with the configuration reset port, and takes the lanes' ``RUN`` two cycles later. The base's RTL, testbench, constraints and flow stay exactly as in release 1.1.1, so ``make`` rebuilds its ``15_eco`` database, and the ECO stage first compares the rebuilt DEF with the checksum of release 1.1.1's (``eco/base_def.sha256``). The RTL and bench changes are two patches, ``eco/clip_flag.patch`` and ``eco/config_path.patch``, which ``eco/source.sh`` applies in that order to a copy in ``build/eco/source``. Everything the ECO writes lies in ``build/eco``, and its database ``16_release`` is the released design.

The steps are:

#. The patched copy is synthesized with the base's own script (``flow/synth.tcl``).
#. ``eco/cones.py`` finds the registers whose next state changed by simulating both netlists on the same random register, port and SRAM values (65,536 patterns): the four new registers (the clip flag, its sticky bit and the two ``RUN`` delay stages), the parser's read-value bits 8 and 9, the five lanes' copies of ``RUN`` and the port's ready register. It copies their fan-in cones from the new netlist, and a cone stops at any net that the base netlist already drives with the same gate on the same inputs, or with a gate of the same function, so that the copy reuses the base's logic wherever it exists. A net counts as of the same function only when both depend on the same boundary values, at most twelve, and agree on every assignment of them. This is how the core reset, which synthesis maps differently in the new netlist, stays the base's buffered net.
#. ``eco/edit.tcl`` adds the copied gates and the new scan flip-flops to the base database, moves the changed registers' data and reset pins to their new cones and sweeps the base gates left without a load. A gate that drives base registers alone is placed beside them, and the other new cells go to the weighted median of their neighbours. Each cell then takes the free site nearest its point where no Metal2 wire or via of the base covers one of its pins, since the base wiring stays and every new pin must be reachable from above. No base cell moves. A new input on a base net that repair has buffered moves to the nearest net of that buffer tree with fewer than eight loads.
#. Each new flip-flop's clock pin joins the nearest leaf net of the ungated ``clk`` tree that drives at most seven sinks (the walk from the port stops at the channels' clock gates), its scan enable joins the nearest ``scan_en`` net with at most seven loads, and it goes into the nearest ``clk`` chain behind the nearest chained flip-flop. The stage writes its own chain report beside its database.
#. ``eco/route.tcl`` routes only the nets whose pins changed, in a scratch session from the DEF in which every other net is special wiring, so that the detailed router can't move it, and ``eco/splice.py`` copies their wiring into the edited DEF. A held neighbour that the router can't keep its spacing to is let go and routed with them in a new session (``eco/route.sh``). The session then checks the antenna rule on the routed nets; each pin that breaks it gets an ``sg13g2_antennanp`` diode on its net, placed beside it by the same legalizer as the new gates (``eco/legalize.tcl``, ``eco/diodes.tcl``), and the nets are routed again from that placement. The splice takes the placement with the diodes as its base.
#. ``eco/finish.tcl`` reads the spliced DEF, fills and connects the supplies, and writes the database, DEF and netlist. The GDS, layout picture and every hand-off view are made from it as for the base.

The clip pulse crosses from the output sum to the register file. The plan allowed for up to about 2.5 mm there, and the stage buffers any new register output that runs further than 600 um. In the base's placement the clip register lands about 500 um from the gate that reads it in the register file's cone, so no buffer is needed. A new register output whose loads, with the register, span more than 600 um gets one buffer beside the register. The second ``RUN`` delay register is such a case: it sits beside the register file and feeds one gate in each lane, beside that lane's copy of ``RUN``, over the height of the die (1,027 um of span), with a full clock cycle for the net.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
   * - input stage
     - ``drfm_input_stage``
     - ``clk``
     - stages 1 to 4, staged and active correction sets
   * - chirp tree
     - ``drfm_chirp_tree``
     - ``clk``
     - registered fan-out of the chirp start from the west edge to every channel, kept from merging
   * - channel
     - ``drfm_channel``
     - ``clk``, gated datapath
     - write-data register, delay line, table, entry read and commit, mute, oscillator, mixer, gain
   * - output sum
     - ``drfm_output_sum``
     - ``clk``
     - stages 14 to 16
   * - BIST
     - ``drfm_bist``
     - ``clk``
     - March C- sequencer; the collars are in the SRAM wrappers
   * - configuration front end
     - ``drfm_config``
     - both
     - reset synchronizers, framing, both FIFOs, packet parser, register file, table access requests

The configuration front end meets the rest of the core at these signals, all on ``clk`` unless marked:

.. list-table::
   :header-rows: 1

   * - signal
     - dir (from ``drfm_config``)
     - width
     - meaning
   * - ``core_reset``
     - out
     - 1
     - synchronous core reset, active high, from the reset synchronizers
   * - ``run``, ``frame_last``
     - out
     - 1, 8
     - register values
   * - ``frame_restart``, ``corr_apply``, ``bist_start``
     - out
     - 1 each
     - one-cycle pulses on the register write
   * - ``dc_i``, ``dc_q``, ``gain_i``, ``gain_q``, ``phase``
     - out
     - 12, 12, 16, 16, 16
     - staged input correction
   * - ``frame_restart_pending``, ``corr_apply_pending``
     - in
     - 1 each
     - for reads of ``CTRL``
   * - ``flag_error``
     - in
     - ``CHANNELS``
     - one-cycle pulses that set ``STATUS.FLAG_ERROR``
   * - ``channel_on``, ``channel_muted``, ``entry_index``
     - in
     - ``CHANNELS``, ``CHANNELS``, 8
     - for reads of ``CHANNEL_STATE`` and ``ENTRY_INDEX``
   * - ``bist_busy``, ``bist_done``, ``bist_fail_delay``, ``bist_fail_table``
     - in
     - 1, 1, ``CHANNELS``, ``CHANNELS``
     - for reads of ``BIST_STATUS``
   * - ``table_request``, ``table_write``
     - out
     - 1, 1
     - a host table access is waiting; write or read
   * - ``table_mask``, ``table_index``
     - out
     - ``CHANNELS``, 8
     - channels written (one-hot for a read) and entry index
   * - ``table_write_data``
     - out
     - 64 x ``CHANNELS``
     - staged entries, channel n in bits 64n+63:64n
   * - ``table_grant``
     - in
     - 1
     - the access takes place at this edge; the request drops in the next cycle
   * - ``table_read_data``, ``table_read_valid``
     - in
     - 64, 1
     - read data, valid for one cycle two cycles after the grant

The core grants a host table access in a cycle without an entry read and without BIST, to every channel in the mask at once.
