Gloxinia-DSRC interface
=======================

The converter ``dsrc`` has two word links on ``clk_core``, a byte-wide register ring on ``clk_ring``, a reset for each clock and the scan ports. Words of eight channels enter on the west link, are converted and leave on the east link. The ring sets the mode and ratio, starts and stops the converter, loads and reads back the filter tables and reports status. How the converter computes its output is given in Gloxinia-DSRC specification.

Bit conventions are those of the specification, section Conventions. A word carries its earliest stream bit at position 31.


Ports
-----

.. list-table:: Ports
   :header-rows: 1
   :widths: 18 7 7 12 8 48

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - Core clock, 137.5 MHz (7.272 ns)
   * - ``clk_ring``
     - in
     - 1
     -
     - south
     - Ring clock, 25 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - south
     - Ring reset, active low
   * - ``in_data``
     - in
     - 32
     - ``clk_core``
     - west
     - Input word
   * - ``in_chan``
     - in
     - 3
     - ``clk_core``
     - west
     - Channel tag of the input word
   * - ``in_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - Input word offered
   * - ``in_ready``
     - out
     - 1
     - ``clk_core``
     - west
     - Converter takes a word, from a flop
   * - ``out_data``
     - out
     - 32
     - ``clk_core``
     - east
     - Output word, from a flop
   * - ``out_chan``
     - out
     - 3
     - ``clk_core``
     - east
     - Channel of the output word, from a flop
   * - ``out_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - Output word offered, from a flop
   * - ``out_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - Receiver takes the word
   * - ``ring_in_data``
     - in
     - 8
     - ``clk_ring``
     - north
     - Ring byte in
   * - ``ring_in_frame``
     - in
     - 1
     - ``clk_ring``
     - north
     - High with the hop byte (the first byte of a frame) only
   * - ``ring_out_data``
     - out
     - 8
     - ``clk_ring``
     - north
     - Ring byte out, from a flop
   * - ``ring_out_frame``
     - out
     - 1
     - ``clk_ring``
     - north
     - Frame flag out, from a flop
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - Test mode, makes the reset synchronisers pass the reset ports through
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - Scan chain outputs

West and east pins are placed below 0.72 of revision A's height. In functional use ``scan_en`` and ``test_mode`` must be held at 0. Link inputs go to flops and link outputs come from flops, so no combinational path joins two ports.


Word links
----------

A word moves on a rising edge of ``clk_core`` at which valid and ready are both high. The converter places no rule on ``in_valid`` and ``in_data``, which the source may change in any cycle. Once ``out_valid`` is high, ``out_valid``, ``out_chan`` and ``out_data`` stay unchanged until the word is taken. Only a core reset ends an offer early. ``out_chan`` and ``out_data`` have no meaning while ``out_valid`` is low.


Input link
----------

The source sends frames of eight words in channel order, tags 0 to 7. The converter checks each tag against the channel it expects (``e``, counting 0 to 7 and round again) and applies these rules:

#. At a start, words are taken and dropped until the first word with tag 0. That word opens frame 0 as its channel-0 word, and channel 1 is expected next.
#. A word whose tag equals ``e`` is written to channel ``e``'s history, and ``e`` advances.
#. A word whose tag is not ``e`` breaks the frame. It is dropped and sets ``STATUS.frame_error``. Each channel from ``e`` to 7 receives one idle word (0x69696969) in its place, so that all channels keep the same word count.
#. After a broken frame, words are taken and dropped until the next word with tag 0, which opens the next frame. When the word that broke the frame has tag 0 it is not dropped but opens the next frame itself.

The dropped words of rules 1 and 4 set no further flag. A long block of words of one channel therefore sets the flag once and does not stall the link, and the converter picks up again at the next good frame.

``in_ready`` is low while the core is in reset, while the converter is stopped and during the start sequence. While the converter runs, it falls when the source is 56 frames ahead of the oldest word that the converter still needs, and for a few cycles when words wait for the history macros.


Output link
-----------

Output words leave in frames of eight, channel 0 to 7, with word ``w`` of every channel before word ``w+1`` of any channel. Word ``w`` of a channel holds its output bits ``32w`` to ``32w+31``. With its two-entry skid buffer the converter can offer a new word in every cycle in which the receiver takes one.

At a stop, a word that ``out_valid`` is already offering stays on offer, unchanged, until it is taken. The word behind it in the skid buffer and all words still in the converter are discarded, and no new word is offered. The next start waits until that word has been taken, and no word of one run leaks into the next. A core reset withdraws ``out_valid`` at once.


Register ring
-------------

Byte stream. Each ``clk_ring`` cycle carries one byte on ``ring_in_data`` and the frame flag on ``ring_in_frame``. The node forwards each byte and flag one ``clk_ring`` cycle later on ``ring_out_data`` and ``ring_out_frame``. A frame begins with a hop byte, the only byte with the frame flag high, and goes on with a command byte, an address byte and the data bytes. The command fixes the frame length. Bytes after the last byte of a frame, and bytes outside a frame, are forwarded unchanged and otherwise ignored.

Hop byte. A node that receives a hop byte other than 0 forwards it decremented by one (modulo 256) and ignores the rest of the frame. A node that receives hop byte 0 is the target. It forwards the hop byte as 0xFF, acts on the frame and forwards the rest unchanged, except that a register read replaces the data byte with the register's value. A frame sent with hop byte ``h`` is therefore taken by the node ``h`` places down the ring.

.. list-table:: Command byte
   :header-rows: 1

   * - Bits
     - Meaning
   * - 7
     - 1 write, 0 read
   * - 6:4
     - Space: 0 register, 1 FIR table, 2 coefficient memory
   * - 3:0
     - Memory: FIR table 0 to 7, or coefficient memory 0 (``coef_even``) and 1 (``coef_odd``). 0 for registers.

.. list-table:: Frames
   :header-rows: 1

   * - Frame
     - Bytes
     - Length
   * - Register write
     - hop, command, address, data
     - 4
   * - Register read
     - hop, command, address, placeholder (replaced by the value)
     - 4
   * - FIR table write
     - hop, command, address, 2 data bytes
     - 5
   * - Coefficient write
     - hop, command, address, 8 data bytes
     - 11
   * - Table read (FIR or coefficient)
     - hop, command, address
     - 3

Data bytes come most significant first. A FIR table word takes bits 15:8 and then 7:0, and a coefficient word bits 63:56 first. The address byte is the word address in the macro (the layouts are in the specification, section Memories). For example, the node at hop 0 takes these frames (the first byte of each with ``ring_in_frame`` high)::

   00 80 01 02                     write MODE = 2
   00 93 85 12 34                  write 0x1234 to table3, address 0x85
   00 21 10                        read coef_odd, address 0x10
   00 00 04 00                     read STATUS

A command with a space of 3 or more, or a memory number outside the ranges above, is refused and ends the frame. A new hop byte that arrives before the last byte of a frame starts a new frame. The unfinished frame has no effect and is refused.

A register write takes effect in the ``clk_ring`` cycle in which its data byte arrives. A register read returns the value in that cycle.


Registers
---------

Registers are 8 bits wide. All reset to 0, except ``ID`` and ``REVISION``.

.. list-table:: Registers
   :header-rows: 1
   :widths: 12 14 12 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``CTRL``
     - rw
     - 0x00
     - [0] ``run``
   * - 0x01
     - ``MODE``
     - rw
     - 0x00
     - [1:0] mode: 0 DSD64, 1 DSD128, 2 DSD256, 3 invalid
   * - 0x02
     - ``RATIO_N``
     - rw
     - 0x00
     - ``N``
   * - 0x03
     - ``RATIO_D``
     - rw
     - 0x00
     - ``D``
   * - 0x04
     - ``STATUS``
     - ro
     - see below
     - Status bits, table below
   * - 0x05
     - ``CLEAR``
     - wo, reads 0
     - 0x00
     - Write 1 to [1], [2] or [3] to clear that ``STATUS`` bit
   * - 0x06
     - ``OVERLOAD``
     - ro
     - 0x00
     - Revisions C, D and D1. Bit ``k`` is the sticky overload flag of channel ``k`` (section Overload flags of each channel).
   * - 0x07
     - ``REVISION``
     - ro
     - see text
     - Revisions C, D and D1. Reads 0x01 in revisions C and D, and 0x02 in revision D1.
   * - 0x08 to 0x0F
     - ``TDATA0`` to ``TDATA7``
     - ro
     - 0x00
     - Word of the last table read, ``TDATA0`` bits 63:56 to ``TDATA7`` bits 7:0. A FIR word is in ``TDATA6`` and ``TDATA7``, and ``TDATA0`` to ``TDATA5`` then read 0. Reading ``TDATA7`` clears ``STATUS.tdata_valid``.
   * - 0x10
     - ``ID``
     - ro
     - 0xD5
     - Block identifier

Unused bits read 0 and ignore writes. A read of an unmapped address returns 0. In revisions A and B the addresses 0x06 and 0x07 are unmapped, so ``REVISION`` reads 0x00 there, 0x01 in revisions C and D and 0x02 in revision D1. ``ID`` reads 0xD5 in all of them. A write to 0x06 or 0x07 is refused in every revision, as a write to a read-only or unmapped address.

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``running``
     - The converter runs, as the core reports it.
   * - 1
     - ``overload``
     - Sticky. A clamp event has occurred in the shaper. Kept in the core.
   * - 2
     - ``frame_error``
     - Sticky. An input frame was broken. Kept in the core.
   * - 3
     - ``refused``
     - Sticky. An access was refused (section Refused accesses).
   * - 4
     - ``tdata_valid``
     - ``TDATA`` holds the word of the last table read.
   * - 5
     - ``table_busy``
     - A table transfer or a flag clear is still crossing to the core.
   * - 6
     -
     - Reads 0.
   * - 7
     - ``core_in_reset``
     - The core is in reset.

After both resets ``STATUS`` reads 0x00 once the core is out of reset. A broken frame sets ``frame_error`` in the core at the 2nd rising edge of ``clk_core`` after the transfer of the word that breaks it. ``overload`` and ``frame_error`` are cleared only by a core reset or through ``CLEAR``. A ring reset leaves them set. The clear of these two crosses to the core by the table handshake and takes effect there at most 4 ``clk_core`` cycles after the ``clk_ring`` edge that takes the data byte of the ``CLEAR`` write. An event in the same cycle as a clear leaves the flag set.

``overload``, ``frame_error`` and ``core_in_reset`` each cross to ``clk_ring`` through a synchroniser of its own. A read shows a change in the core 1 to 3 ``clk_ring`` cycles after it, plus up to one ``clk_core`` period of wire delay, so about 40 to 130 ns.

Overload flags of each channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision C keeps a sticky overload flag for each channel next to ``STATUS.overload``. The burst engine runs one channel at a time, and a clamp in the shaper while it runs a burst of channel ``k`` sets ``OVERLOAD`` bit ``k``. The same clamp sets ``STATUS.overload``, so that once the flags have settled ``STATUS.overload`` is 1 exactly when some ``OVERLOAD`` bit is 1. Each bit follows the rules of ``STATUS.overload``:

* It is kept in the core and set in the same ``clk_core`` cycle as ``STATUS.overload``.
* It is cleared by a core reset, or by writing 1 to ``CLEAR`` bit 1. That one clear, carried by the same handshake, clears ``STATUS.overload`` and every ``OVERLOAD`` bit in the same ``clk_core`` cycle. In revision D1 a start of the converter clears them in the same way (section Flags at a start in revision D1).
* A clamp in the cycle in which the clear takes effect leaves ``STATUS.overload`` and the bit of that clamp's channel set. The other bits are cleared.
* A ring reset leaves the bits set. They read 0x00 during the ring reset, and the first register read that the node can take after it returns the core's flags again.

Each bit crosses to ``clk_ring`` through a synchroniser of its own, with the lag of ``STATUS.overload`` (section STATUS bits). The order between the synchronisers is free, so a read can see a change in one flag and not yet in another. When a clamp sets both, a read can return ``STATUS.overload`` set and the channel's bit still clear, or the reverse, but only within one ``clk_ring`` cycle of each other. Register reads on the node are at least 4 ``clk_ring`` cycles apart, so the next read returns both set. The bits of one ``OVERLOAD`` read are not taken together either: clamps on two channels within one ``clk_ring`` cycle can show as one bit in one read and both in the next. A clear acts in the same way. A clamp that comes shortly before its clear takes effect in the core, so that the flags fall again before a read, can be seen by any one read of either register, by both or by neither. To learn which channels clamped, read ``OVERLOAD`` after ``STATUS.overload`` is set, and clear only after that read.

After a core reset every ``OVERLOAD`` bit reads 0 from the first ``clk_ring`` cycle after ``rst_core_n`` rises, because the reset lasts at least four ``clk_ring`` periods. After a ring reset the node takes its first byte at the third rising edge of ``clk_ring``, and the data byte of a register read comes three bytes after the hop byte, by which time both synchronisers show the core's flags.

To tell the revisions apart, read ``REVISION``. It reads 0x02 in revision D1, 0x01 in revisions C and D, and 0x00 in revisions A and B, where ``OVERLOAD`` also reads 0x00. Revision D has the function of revision C and the same answer.

Flags at a start in revision D1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision D1 a start of the converter clears ``STATUS.overload`` and every ``OVERLOAD`` bit, so that after a restart the flags show only the clamps of the new stream. ``STATUS.frame_error`` is not cleared by a start. The start is the ``clk_core`` cycle in which the core captures ``MODE``, ``RATIO_N`` and ``RATIO_D`` (section Starting and stopping), and the flags are clear from the next cycle on, exactly as after a clear through ``CLEAR`` bit 1 that takes effect in that cycle. The rules of a clear apply to a start too:

* A clamp in the cycle of the start leaves ``STATUS.overload`` and the bit of that clamp's channel set. The other bits are cleared. This cannot happen in use, because the converter clamps only while it runs and a start comes only after ``run`` has been low in the core, for at least the 4 ``clk_ring`` cycles between two ``CTRL`` writes. The rule is given so that the flags are defined in every cycle.
* A start and a clear never take effect in the same cycle. When a flag clear is taken in a cycle in which the core would start, the clear takes effect in that cycle and the start waits at least one cycle. Both leave the flags clear.
* A start without ``CTRL.run`` cycling, after a core reset with ``CTRL.run`` still 1, clears the flags too. They are already clear after the reset.
* The cleared flags cross to ``clk_ring`` as a clear does, from 1 to 3 ``clk_ring`` cycles after the start plus up to one ``clk_core`` period. The core sees ``run`` 2 to 3 ``clk_core`` cycles after the ``clk_ring`` edge that takes the ``CTRL`` write's data byte, and starts in that cycle when the output link is empty. The flags are then clear in the core at most 4 ``clk_core`` cycles (29.1 ns) after that edge, and at the node at most 3 ``clk_ring`` cycles and 7.3 ns later, 156.4 ns in all. A register read whose data byte is taken 5 or more ``clk_ring`` edges after that edge therefore reads them clear. One taken after 4 edges reads them clear in the testbench too, but with only 3.6 ns of margin. A read that comes earlier, or while the start waits for the output link to empty, can still return the flags of the last stream.

To keep the flags of a stream, read ``OVERLOAD`` and ``STATUS`` after ``CTRL.run = 0`` and before the next ``CTRL.run = 1``. Revisions C and D keep the flags across a start until they are cleared through ``CLEAR``.

Because the reset values of ``RATIO_N`` and ``RATIO_D`` are 0, you must write a valid mode and ratio before ``run`` can be set.


Starting and stopping
---------------------

Write ``CTRL.run = 1`` to start. The core sees ``run`` rise 2 to 3 ``clk_core`` cycles after the write. It starts once the output link is empty and no table transfer is pending, captures the mode and ratio, and clears its state. The start sequence then takes exactly 264 ``clk_core`` cycles, and ``in_ready`` can rise in the cycle after it. ``STATUS.running`` shows the core's state, 2 to 3 ``clk_ring`` cycles late. Write ``CTRL.run = 0`` to stop. ``in_ready`` falls at the 4th or 5th rising edge of ``clk_core`` after the ``clk_ring`` edge that takes the data byte of ``CTRL.run = 0``, and data the converter has taken by then is discarded.


Table loads and readback
------------------------

The tables and coefficients can be written and read only while ``CTRL.run`` is 0. A table write frame writes one word. A table read frame is posted. Accepting it clears ``STATUS.tdata_valid``, and when the word has come back from the core it is placed in ``TDATA0`` to ``TDATA7`` and ``STATUS.tdata_valid`` is set. Read ``STATUS`` until ``tdata_valid`` is 1, then read ``TDATA``. When the word arrives in the same ``clk_ring`` cycle as a read of ``TDATA7``, the flag is set.

Each table frame, and each ``CLEAR`` write of bit 1 or 2, crosses to the core by a four-phase request and acknowledge, and ``STATUS.table_busy`` is 1 until the handshake has finished. ``table_busy`` reads 0 from the 7th rising edge of ``clk_ring`` after the last byte of a table frame, and from the 6th after the data byte of a ``CLEAR`` write of bit 1 or 2. This holds at any phase between the two clocks, with ``clk_core`` at 137.5 or 160 MHz. A table frame is accepted or refused at its command byte, and a register write at its data byte. A table request that arrives before the converter has stopped waits for the stop. The next table frame is accepted when its hop byte comes at least 6 ``clk_ring`` cycles after the last byte of the previous table frame, which leaves 5 idle bytes between them. The testbench's ring run measures this spacing after a FIR write, a coefficient write and a table read. Frames 5 cycles apart are always refused and frames 6 or more cycles apart never are. The figure rests on the five ``clk_core`` cycles in which the FIR and the resampler answer a table access (Gloxinia-DSRC specification, section Crossings).

A table frame that comes sooner finds ``table_busy`` set and is refused, and the table is not changed.

After a core reset, a transfer that was pending during the reset finishes within 7 rising edges of ``clk_ring`` after ``rst_core_n`` rises. A table frame sent before that is refused, because ``table_busy`` is still 1.


Refused accesses
----------------

A refused access has no effect, and it sets ``STATUS.refused``. The node still forwards the frame.

.. list-table:: Refusals
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Condition
   * - ``CTRL.run = 1``
     - ``MODE`` is 3, or ``RATIO_N/RATIO_D`` is not 147/160, 160/147 or 160/160, or ``STATUS.table_busy`` is 1. ``run`` stays 0.
   * - Write of ``MODE``, ``RATIO_N`` or ``RATIO_D``
     - ``CTRL.run`` is 1. The value is kept.
   * - Table write or read
     - ``CTRL.run`` is 1, or ``STATUS.table_busy`` is 1.
   * - ``CLEAR`` with bit 1 or 2 set
     - ``STATUS.table_busy`` is 1. Nothing is cleared.
   * - Register write
     - The address is read-only or unmapped.
   * - Any frame for this node (hop byte 0)
     - The command names an unknown space or memory, or a new hop byte arrives before the frame's last byte.

A write of ``CTRL.run = 1`` while ``run`` is already 1 is taken and changes nothing.


Resets at the ports
-------------------

No port accepts a transfer while the logic behind it is in reset. Each reset must last at least 160 ns (four ``clk_ring`` periods) with both clocks running. The specification, section Clocks and resets, derives that figure.

.. list-table:: Ports during and after a reset
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - During the reset
     - After the reset
   * - ``rst_core_n``
     - ``in_ready`` and ``out_valid`` are 0, and an offered word is withdrawn. The ring keeps working. ``STATUS.core_in_reset`` is 1 and ``STATUS.running`` 0. Ring registers keep their values.
     - With ``CTRL.run`` still 1 the converter starts again by itself, as at a written start. A pending table request or flag clear is completed (section Table loads and readback). When no table transfer is pending, ``in_ready`` rises at the 270th rising edge of ``clk_core`` after ``rst_core_n`` rises, when the release meets the setup time of the first edge.
   * - ``rst_ring_n``
     - ``ring_out_data`` and ``ring_out_frame`` are 0 and no byte is taken or forwarded. The ring registers are 0. ``run`` falls, and the converter stops as at a written stop, keeping a word on offer until it is taken.
     - Bytes are forwarded but ignored until the next byte with ``ring_in_frame`` high. The end of a frame cut by the reset is therefore not taken as a command. The node takes bytes from the third rising edge of ``clk_ring`` after ``rst_ring_n`` rises, when the release meets the setup time of the first edge. Until that edge ``ring_out_data`` and ``ring_out_frame`` stay 0.

In ``test_mode`` the reset ports act on the flops directly, without the two cycles of the reset synchronisers.


Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource.

.. list-table:: Requests on one resource
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Input write and FIR read on a history macro in one cycle
     - The FIR read goes first and the word waits in the input's write queue. It is not lost, and ``in_ready`` accounts for the queue. The two do not meet on one address.
   * - Table load and FIR or resampler read on a table or coefficient macro
     - They do not meet. The loader touches the macros only while the converter is stopped.
   * - Table write or read frame while ``CTRL.run`` is 1
     - Refused. Tables and ``TDATA`` are unchanged.
   * - Table frame during a stop that has not yet reached the core
     - Accepted. The core waits for the stop before it touches the macro.
   * - Write of ``MODE``, ``RATIO_N`` or ``RATIO_D`` while ``CTRL.run`` is 1
     - Refused. The running converter keeps the values captured at its start.
   * - ``CTRL.run = 1`` while a table transfer is busy
     - Refused, so that a start cannot overtake a table write.
   * - Register frames during a core reset
     - Taken as usual. A start written then takes effect after the reset.
   * - Table frames and flag clears during a core reset
     - Accepted when ``table_busy`` is 0. The request pends and completes after the reset.
   * - Core reset during a table handshake
     - The request completes after the reset. A write or read that the core had already carried out may be carried out a second time with the same address and data, which gives the same result.
   * - Ring reset during a table handshake
     - A request that the core had not yet seen is dropped. One that it had seen is completed with the held command, address and data, and the word of such a read is not placed in ``TDATA``.
   * - Ring reset ending in mid-frame
     - The rest of the frame is forwarded and ignored. The node acts again from the next byte with ``ring_in_frame`` high.
   * - Stop while a word is on offer
     - The word stays on offer until it is taken. Words behind it are discarded, and the next start waits for the empty link.
   * - Core reset while a word is on offer
     - The word is withdrawn.
   * - Clamp event or frame error in the cycle of its ``CLEAR``
     - The flag stays set. In revisions C, D and D1 the ``OVERLOAD`` bit of that clamp's channel stays set too, and the other bits are cleared.
   * - Clamp event in the cycle of a start (revision D1)
     - ``STATUS.overload`` and the ``OVERLOAD`` bit of that clamp's channel stay set, and the other bits are cleared. It cannot be reached from the ports.
   * - Flag clear taken in the cycle of a start (revision D1)
     - The clear takes effect in that cycle and the start waits at least one cycle. Both clear the overload flags.
   * - Table read word arrives with a read of ``TDATA7``
     - ``tdata_valid`` is set.


Test ports
----------

In the RTL ``scan_in`` is unread and ``scan_out`` is 0. The eight chains are stitched in the layout, ``scan_in[k]`` to ``scan_out[k]`` for chain ``k``, with chain 7 on ``clk_ring``. To shift, hold ``test_mode`` at 1, assert ``scan_en`` and run both clocks at 40 ns.
