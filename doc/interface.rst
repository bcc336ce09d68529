Chemnitz-DRFM interface
=======================

This page gives what is seen at the block's ports and registers: the port list, the packet format, the register map, and the outcome wherever two requests meet on one address or resource. The behaviour behind it is in the specification (Chemnitz-DRFM specification).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - timing
     - meaning
   * - ``clk``
     - in
     - 1
     - west
     - 8.333 ns
     - core clock
   * - ``rst_n``
     - in
     - 1
     - west
     - asynchronous
     - core reset, active low
   * - ``adc_i``, ``adc_q``
     - in
     - 12
     - west
     - ``clk``, 3.3 ns input delay
     - baseband sample, two's complement
   * - ``adc_valid``
     - in
     - 1
     - west
     - ``clk``, 3.3 ns
     - sample valid
   * - ``adc_chirp``
     - in
     - 1
     - west
     - ``clk``, 3.3 ns
     - first sample of a chirp (read only with ``adc_valid``)
   * - ``dac_i``, ``dac_q``
     - out
     - 16
     - east
     - ``clk``, 3.75 ns output delay
     - saturated sum of the echoes
   * - ``dac_valid``
     - out
     - 1
     - east
     - ``clk``, 3.75 ns
     - ``adc_valid`` 16 cycles earlier
   * - ``cfg_clk``
     - in
     - 1
     - south
     - 16.667 ns
     - configuration clock, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - south
     - asynchronous
     - configuration reset, active low
   * - ``cfg_in_data``
     - in
     - 32
     - south
     - ``cfg_clk``, 8.3 ns in
     - request word
   * - ``cfg_in_valid``
     - in
     - 1
     - south
     - ``cfg_clk``, 8.3 ns in
     - request word valid
   * - ``cfg_in_ready``
     - out
     - 1
     - south
     - ``cfg_clk``, 9.2 ns out
     - request word taken at this edge if valid
   * - ``cfg_out_data``
     - out
     - 32
     - south
     - ``cfg_clk``, 9.2 ns out
     - response word
   * - ``cfg_out_valid``
     - out
     - 1
     - south
     - ``cfg_clk``, 9.2 ns out
     - response word valid
   * - ``cfg_out_ready``
     - in
     - 1
     - south
     - ``cfg_clk``, 8.3 ns in
     - host takes the response word
   * - ``scan_en``
     - in
     - 1
     - south
     - ``shift`` mode
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - south
     - static
     - scan test mode, low in operation
   * - ``scan_in``
     - in
     - 9
     - south
     - ``shift``, 40% of 40 ns
     - chain inputs (0 to 7 on ``clk``, 8 on ``cfg_clk``)
   * - ``scan_out``
     - out
     - 9
     - south
     - ``shift``, 40% of 40 ns
     - chain outputs

Both streams follow the usual valid/ready rule: a word moves at a rising edge of ``cfg_clk`` at which valid and ready are both high. The sender must hold a word and its valid until it moves. ``cfg_in_ready`` depends on internal state and, through its asynchronous clear, on ``cfg_rst_n``, never on ``cfg_in_valid``.

Packets
-------

Every packet starts with a header word, followed by the number of payload words that its length field gives.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - opcode
   * - 27:24
     - length (payload words, 0 to 15)
   * - 23:16
     - field A
   * - 15:0
     - field B

.. list-table:: Requests
   :header-rows: 1

   * - opcode
     - name
     - length
     - fields
     - payload
     - response
   * - 1
     - register write
     - 1
     - B[7:0] register address
     - the value
     - none
   * - 2
     - register read
     - 0
     - B[7:0] register address
     - none
     - header (opcode 2, length 1, fields as sent), then the value
   * - 3
     - table load
     - 2 per channel in the mask
     - A[7:0] channel mask (bit n for channel n), B[7:0] entry index
     - for each channel in the mask, lowest first: word 0 (entry bits 31:0), then word 1 (bits 63:32)
     - none
   * - 4
     - table read
     - 0
     - A[2:0] channel, B[7:0] entry index
     - none
     - header (opcode 4, length 2, fields as sent), then word 0 and word 1

A packet whose opcode is unknown, whose length does not match its opcode, whose mask is empty or names a channel that is not built, or whose table read names such a channel, is consumed by its length field and dropped, and ``STATUS.PACKET_ERROR`` is set. It gets no response. Unused header bits are ignored.

For example, a register write of 1 to ``CTRL`` is ``0x1100_0001, 0x0000_0001``. A table load of entry 40 for channels 0 and 2 is ``0x3405_0028`` followed by four words.

Registers
---------

Addresses are word addresses (field B[7:0]). Unused bits read as 0 and are ignored on write, and values narrower than 32 bits read back without sign extension. Writes to an unmapped address are ignored, and reads of one return 0. The per-channel fields below are for the five channels built; with ``CHANNELS`` = 6 each is one bit wider.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - 31:0
     - read
     - 0x4452_0205
     - identification. Bits 31:16 read 0x4452, bits 15:8 are the revision (0x01 in releases 1.0 to 1.1.1, 0x02 from release 1.2), and the low byte is ``CHANNELS``
   * - 0x01
     - ``CTRL``
     - 0 ``RUN``
     - read/write
     - 0
     - commits may turn channels on
   * -
     -
     - 1 ``FRAME_RESTART``
     - write 1
     - 0
     - the next commit uses entry 0; reads 1 while pending
   * -
     -
     - 2 ``CORR_APPLY``
     - write 1
     - 0
     - apply the staged input correction at the next chirp start; reads 1 while pending
   * - 0x02
     - ``STATUS``
     - 4:0 ``FLAG_ERROR``
     - read, write 1 to clear
     - 0
     - bit n for channel n: a mute ended on a word without its chirp flag
   * -
     -
     - 8 ``PACKET_ERROR``
     - read, write 1 to clear
     - 0
     - a malformed packet was dropped
   * -
     -
     - 9 ``DAC_CLIP``
     - read, write 1 to clear
     - 0
     - from release 1.2: a valid output sample was clipped, because its I or Q sum of the contributing channels lay outside -32768 to 32767 and the DAC word was saturated. The bit is set in the cycle after that sample appears at ``dac_i`` and ``dac_q`` with ``dac_valid`` high. Samples with ``dac_valid`` low never set it. A core reset clears it
   * - 0x03
     - ``FRAME_LAST``
     - 7:0
     - read/write
     - 255
     - last entry index of the frame
   * - 0x04
     - ``ENTRY_INDEX``
     - 7:0
     - read
     - 0
     - entry that the next entry read uses; 0 while ``FRAME_RESTART`` is pending
   * - 0x05
     - ``CHANNEL_STATE``
     - 4:0 on, 12:8 muted
     - read
     - 0
     - bit n for channel n, all 0 while BIST runs. On is the on bit as committed, and muted is 1 while the channel's mute runs (slots t_c to t_c + d - 1, seen by reads taken in cycles t_c + 6 to t_c + d + 5)
   * - 0x08
     - ``DC_I``
     - 11:0
     - read/write
     - 0
     - staged I offset, signed
   * - 0x09
     - ``DC_Q``
     - 11:0
     - read/write
     - 0
     - staged Q offset, signed
   * - 0x0A
     - ``GAIN_I``
     - 15:0
     - read/write
     - 0x4000
     - staged I gain, signed, 16384 = 1.0
   * - 0x0B
     - ``GAIN_Q``
     - 15:0
     - read/write
     - 0x4000
     - staged Q gain, signed, 16384 = 1.0
   * - 0x0C
     - ``PHASE``
     - 15:0
     - read/write
     - 0
     - staged phase correction, signed, 16384 = 1.0
   * - 0x10
     - ``BIST_CTRL``
     - 0 ``START``
     - write 1, reads 0
     - 0
     - start BIST and clear ``CTRL.RUN``; ignored while BIST runs
   * - 0x11
     - ``BIST_STATUS``
     - 0 ``BUSY``, 1 ``DONE``, 2 ``FAIL``, 12:8 delay-line fail, 20:16 table fail (bit 8 + n and 16 + n for channel n)
     - read
     - 0
     - ``BUSY`` reads 1 from the start on. ``DONE`` and the fail bits stay until the next start, which clears them. Read the fail bits only with ``DONE`` set, because a read in the second cycle after a start still returns those of the previous run

Register reads return the value after every earlier packet has been carried out. The value is taken in the cycle in which the parser takes the read's header, and the command bits count as pending from the write on, so a read right behind a write of ``CTRL.FRAME_RESTART`` returns 1 in bit 1, and one right behind ``BIST_CTRL.START`` returns ``BUSY`` set and ``DONE`` clear.

Where requests meet
-------------------

Only the parser writes registers and requests table accesses, one packet at a time, so two host requests never meet. They meet the core's own accesses and BIST as below.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - table write (from a table load) and the entry read for a chirp start, on one single-port table in one cycle
     - the entry read goes first, and the write is granted in the next cycle without an entry read. A chirp start that stood at the ADC port in cycle t reads its entry in cycle t + 3, so it gets the new entry if the write was granted before that cycle and the old one otherwise. The commit follows at the end of cycle t + 5, and reads taken from cycle t + 6 show it in ``CHANNEL_STATE``. With nothing waiting ahead of it, the last word of a load passes the input register, the request FIFO with its pointer synchronizer, the parser and the grant, and is written into the table 6 to 7 ``clk`` cycles after the ``cfg_clk`` edge that takes it at the port, depending on the phase of the two clocks, and one cycle later when the pointer synchronizer resolves late. Seen from the host the order is therefore free near a chirp start. Every channel named in the packet sees the same, because the packet writes all of them in one cycle
   * - table loads for one chirp's entries sent as several packets
     - each packet is atomic, but a chirp may fall between two packets and see some channels new and others old. Send all channels of a scene in one packet
   * - table read and the entry read
     - as for the write: the entry read goes first and the host read waits one cycle. A host read and an entry read in consecutive cycles do not disturb each other, because each has its own cycle in the read-capture register
   * - table read during a table load
     - packets are carried out in order, so a read sent after a load returns the loaded entry, and one sent before returns the old entry
   * - register write to ``CTRL`` (``RUN``, ``FRAME_RESTART``) near a commit
     - a chirp start that stands at the ADC port in cycle t takes ``CTRL`` as the parser leaves it at the end of cycle t + 1. A write carried out in cycle t + 1 or earlier acts wholly at that chirp's commit, with its ``RUN``, its ``FRAME_RESTART`` and the ``RUN`` that a BIST start clears, and one carried out in cycle t + 2 or later acts wholly at the next commit. The entry read in cycle t + 3 takes the index with any restart, and the lanes' copy of ``RUN``, three cycles behind the register, gives the commit at the end of cycle t + 5 the ``RUN`` of cycle t + 2. Seen from the host the order is free, and the effect is never partial
   * - write of a staging coefficient or ``CORR_APPLY`` close to a chirp start
     - the set applied is the whole staged set as it stood when the chirp start was seen, never a part of one write's effect on a sample. An apply that arrives in the cycle of the chirp start or later waits for the next one
   * - write 1 to a ``STATUS`` bit in the cycle in which its error is raised again
     - the error wins and the bit stays set
   * - write 1 to ``STATUS.DAC_CLIP`` in the cycle in which a clipped sample sets it (release 1.2)
     - the clip wins and the bit stays set. A clipped sample that reaches the DAC port after the clearing write's cycle sets the bit again, so a scene that keeps clipping reads 1 after every clear
   * - register read of ``STATUS`` while a clipped sample is still in the output pipeline (release 1.2)
     - the read returns ``DAC_CLIP`` as it stands in the cycle in which the parser takes the header. A sample that appears at the DAC port in cycle t is seen by reads taken in cycle t + 1 and later, and not by earlier ones. Seen from the host the order is free, so read ``STATUS`` after the samples of interest have left the block, for example a chirp later
   * - BIST start while traffic runs
     - ``RUN`` clears with the start, channel outputs fall to zero, commits stop and ``CHANNEL_STATE`` reads 0. After ``DONE`` every entry reads as off, and channels return only after a table reload, ``FRAME_RESTART`` as needed and ``RUN``
   * - BIST start while BIST runs
     - ignored
   * - table read or load while BIST runs
     - waits until BIST ends, then is carried out. Later packets wait behind it
   * - register read or write while BIST runs
     - carried out at once, unless a table access waits ahead of it. ``RUN`` can be set, but no commit takes place before BIST ends, and the first commits after it read zeros (channel off) until the tables are reloaded. ``CORR_APPLY`` still takes effect at the next chirp start, because the input stage keeps running
   * - packets during a reset of either domain
     - ``cfg_in_ready`` is low until both domains are out of reset. It falls with ``cfg_rst_n`` itself, so no word is taken at any edge after that port falls. After ``rst_n`` falls it falls at a ``cfg_clk`` edge, at the latest the third, and every word taken before that edge is counted by the framing
   * - packet in progress at a core reset alone
     - aborted. The framing drops its remaining words at the port, and the first word after them is taken as a header. Earlier packets still queued are lost whole, and a read-back response not yet fully sent is lost
   * - packet in progress at a configuration reset alone
     - aborted on both sides, and a partly assembled table entry is discarded. The next word accepted is a header, even when the host presents it while the block is still in reset, because no word is taken from the fall of ``cfg_rst_n`` until the block is out of reset. Registers, tables and channels are unchanged
   * - first word after a reset ends
     - taken as a header, or as the next word of an interrupted packet that the framing is dropping
   * - ``cfg_out_ready`` low (response back-pressure)
     - responses wait in order. The response FIFO holds eight words and its output register one more. The parser stops at the first response word that does not fit, and every packet behind it waits, so the request FIFO fills and ``cfg_in_ready`` falls. No word is lost or reordered
