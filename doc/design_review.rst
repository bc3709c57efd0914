Gloxinia-DSRC design review
===========================

The plan of the converter was reviewed by reading, against Gloxinia-DSRC implementation requirements, before any design work. Concrete cases were worked through it step by step: ordinary operation, then limits, errors and mode changes, then the budgets. Only faults that could be shown with a failing case were kept. The fixes are part of Gloxinia-DSRC specification and Gloxinia-DSRC interface, and no requirement was eased.

Rows 1 to 12 are the findings of that review. Rows 13 to 15 come from a later read of the plan and the requirements. The last column names the testbench run or the record in ``runs/`` that covers each fix. None of these runs and records has been made yet.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The FIR and prototype delay of about 383 input bits at DSD256 gives 417 output bits at 147/160, 383 at 160/160 and 352 at 160/147, so the delay changes with the ratio.
     - high
     - One delay per mode, set by 147/160. The other ratios start the resampler position earlier, and the same family runs as 160/160.
     - Mode runs, delay in output bits for each ratio and mode
   * - 2
     - The first word taken after a start or core reset can be channel 5, so channels 0 to 4 start a frame later, and the skew changes at every start.
     - high
     - Frames of eight words in channel order. At each start, words are dropped until the first channel-0 word.
     - Align run, a start at each position in the frame
   * - 3
     - ``rst_ring_n`` falls after the core's first synchroniser stage has seen a table request. The reset clears address and data, and the core writes 0 to table 0, address 0.
     - high
     - The held command, address and data registers have no reset. Only request and acknowledge are cleared.
     - Handshake run, each reset in every cycle of a table write and read, then a full readback
   * - 4
     - Scan flop setup (0.35 ns) and loaded clock to output (0.52 ns) leave 5.7 ns for the shaper loop, not 5.9. Clamp, load and decision selects in series add about 0.8 ns, and one sign flop for 32 loads breaks the fanout limit of 8.
     - medium
     - The sum tree reads the flops directly, load and clamp enter through the two candidates, the decision select is the last gate, and the sign flop is duplicated with one buffer level.
     - Record of the first placement in ``runs/``, loop timing at the slow corner, and sign-off's electrical check for fanout
   * - 5
     - A read frame right after another arrives before the acknowledge has loaded the data register, so the previous word is returned. A core reset leaves the old word.
     - medium
     - Valid flag on the table data, cleared when a read is accepted. Table reads are refused while running.
     - Ring run, back-to-back read frames and a read across a core reset
   * - 6
     - A source sends 128 words of channel 0. Its buffer fills, ``in_ready`` stays low, and the burst engine waits for channel 1 for ever.
     - medium
     - Frame order is the link rule. Words out of order are dropped and flagged, and the link does not stall on them.
     - Faults run, a long block of one channel, flag set, no hang, recovery at the next good frame
   * - 7
     - A clamp event on channel 2's bit 31 is flagged in the swap cycle and clamps channel 3's bit 0, while channel 2 resumes above its limit.
     - high
     - Clamp flags come from the state used in the next cycle, which at a swap is the incoming channel's.
     - Overload run, clamp events at bit 31 of a burst, quiet neighbours match the model
   * - 8
     - In DSD64 the window moves 4 bits a sample, so after a start a slice can hold 4 old and 4 new bits, and no table entry gives the old bits zero weight.
     - medium
     - Window bits from before the start are forced to the idle pattern 0x69 ahead of the table address.
     - Mode runs (DSD64), the first 64 samples after each start against the model
   * - 9
     - The single-port SRAM views have ``A_DLY`` only, so a wrapper that names ``B_DLY`` fails to elaborate.
     - low
     - ``A_DLY`` tied to 1, and the BIST inputs, ``A_BIST_EN`` included, held inactive.
     - First synthesis record in ``runs/``, and sign-off's macro check
   * - 10
     - With ``scan_en`` held constant in both modes, sign-off rejects the enable as unconstrained, and the scan enable tree of about 5,000 loads goes untimed.
     - high
     - ``scan_en`` is held at 0 in ``func`` only. In ``shift`` only ``test_mode`` is held, and ``scan_en`` is a timed port.
     - Sign-off timing in both modes, with the scan enable tree in the clock and electrical reports
   * - 11
     - A west or east pin at y = 1,000 um is in revision A's southern 80% (1,072 um) but not in revision B's (965 um), and revision B may not move it.
     - high
     - West and east pins stay below 0.72 of revision A's height.
     - The floorplan check in CI, at 0.72 of the height
   * - 12
     - 9,000 cells in a resampler channel of 182 um reach about 60% local density between two walls of macro pins, while the strip above sits at 7%.
     - medium
     - Each channel is sized from its unit's area at about 45%. The resampler's upper row is raised, for a channel of about 280 um.
     - Density map and global-route overflow of the first placement, in ``runs/``
   * - 13
     - A table write frame arrives while the ring-to-core handshake is still busy, or just after a core reset has removed an acknowledge, and the write is lost without a sign.
     - high
     - A table request pends until the core acknowledges, also across a core reset. A minimum spacing between table frames is specified, and a frame that comes sooner is refused and sets ``STATUS.refused``.
     - Ring run, frames closer than the minimum spacing and a long core reset, and handshake run
   * - 14
     - A ring reset ends in the middle of a frame, and the node takes the next data byte as a command.
     - high
     - ``ring_in_frame`` marks only the hop byte, and the command fixes the frame length. After a ring reset, bytes are ignored until the next ``ring_in_frame``.
     - Ring run, a ring reset ending in mid-frame and a frame in the first cycle after the reset
   * - 15
     - A stop withdraws a word that ``out_valid`` is offering, or the word stays in the skid buffer and leaks into the next run.
     - high
     - Only a core reset withdraws ``out_valid``. An offered word is held until it is taken, the rest is discarded, and the next start waits for an empty output link.
     - Faults run, a stop with a word on offer
