Gloxinia-DSRC design review
===========================

The plan of the converter was reviewed by reading, against Gloxinia-DSRC implementation requirements, before any design work. Concrete cases were worked through it step by step: ordinary operation, then limits, errors and mode changes, then the budgets. Only faults that could be shown with a failing case were kept. The fixes are part of Gloxinia-DSRC specification and Gloxinia-DSRC interface, and no requirement was eased.

Rows 1 to 12 are the findings of that review. Rows 13 to 15 come from a later read of the plan and the requirements. Rows 16 to 23 come from a review of the specification's section Revision B alone against the requirements, before its script was written, with the routed DEF of revision A at hand to work the cases. Rows 24 to 33 come from a review of the specification's section Revision C, with the interface's section on the new flags and the section Crossings, against the requirements alone. The review began before the ECO script was written and reported during its first trials, and its fixes went into the script, the documents and the sign-off configuration before the layout that was signed off. Rows 34 to 37 come from a review of the specification's section Speed grade 160 MHz, against the requirements and the grade's limits alone, with the kit's Liberty files to recompute the budgets. It worked the shaper loop, an SRAM read, hold at the fast corner, the ports, the crossings, the static drop, scan shift and the floorplan's room through the plan. It reported while the grade's first layout was being signed off. Its findings changed the plan's text and its evidence, and none of them needed a change to that layout. It also found the budget table's rows right, and it could not check the pacing of the sustained run, which the grade's workload run answers (969 output bits per 1,000 cycles at 6.25 ns, the same as at 7.272 ns, because the testbench paces its inputs in cycles). The runs named in the table are the testbench runs of ``tb/runs.txt`` (described in ``tb/README.rst``) and the stages of the flow. As of this revision all eleven testbench runs pass on the RTL and, in the sign-off's gate-level check, on the synthesized and the routed netlist from four start states (run signoff-2, ``runs/signoff_first.rst``). Rows 38 to 47 come from a review of the specification's section Revisions D and D1, the interface's rows on the flags at a start and the gate table ``eco/revd1_gates.csv``, against the requirements alone, without the RTL, the testbench or the run records. It reported after revision D and the first attempts at revision D1 had been built, and before either was signed off. Its findings changed the plan's text, the interface's read rule, the sign-off configurations and the fix script's reports. Rows 48 to 51 are findings 13 to 16 of a review of the plan's section on the compact derivative, against the area, floorplan, timing, clock and power budgets. Rows 52 to 71 come from a review of the specification's section Compact derivative against the requirements and those four findings alone, with the kit's views and the derivative's first floorplan, placement, clock tree and global route at hand. It worked a bus across the memory rows, the shaper loop and the memory reads at this density, the east link's budget, the clock tree's reach, the drop, the chip's TopMetal2 feed and a spare flop's clock through the plan. It reported before the layout that was signed off, and its findings changed the floorplan, the capture flops, the spare plan, the routing stage, the spare report and the plan's text. Rows 72 to 77 are findings 17 to 22 of a review of the plan's section on the low-power spin, for faults in operation, at mode changes and against the budgets. Rows 78 to 82 come from a review of the specification's section Low-power spin of the compact derivative against the requirements and those six findings alone, with the spin's RTL patch, scripts, layout reports and sign-off outputs at hand. It worked an inferred gate's enable at both corners, a gate in mode ``shift`` with the chains, the four-state check after reset, the memories' clock lead and hold, a removed read against stale data, the idle pattern and the delay after each start and reset, and the budget's sum through the section. It was made after the spin's first four layouts and its first sign-off run, not before the scripts as the plan intended. Its findings changed the routing stage, the hold margin, the budget and the plan's text, and its cases of the gates, shift, reset, stale data and starts held. Rows 83 and 84 are faults of release 1.5's RTL and scan constraints, found after its sign-off with the failing cases given. Both changed every level, which was laid out and signed off again.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 24 7 25 17 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - The FIR and prototype delay of about 383 input bits at DSD256 gives 417 output bits at 147/160, 383 at 160/160 and 352 at 160/147, so the delay changes with the ratio.
     - high
     - One delay per mode, set by 147/160. The other ratios start the resampler position earlier, and the same family runs as 160/160.
     - Runs ``mode0``, ``mode1`` and ``mode2``, delay in output bits on every channel for each ratio
     - Pass on the RTL, every channel within 4 output bits of its mode's constant. Pass at gate level too (signoff-2).
   * - 2
     - The first word taken after a start or core reset can be channel 5, so channels 0 to 4 start a frame later, and the skew changes at every start.
     - high
     - Frames of eight words in channel order. At each start, words are dropped until the first channel-0 word.
     - Run ``align``, a start at each position in the frame, by ``CTRL.run`` and by a core reset
     - Pass on the RTL. Pass at gate level too (signoff-2).
   * - 3
     - ``rst_ring_n`` falls after the core's first synchroniser stage has seen a table request. The reset clears address and data, and the core writes 0 to table 0, address 0.
     - high
     - The held command, address and data registers have no reset. Only request and acknowledge are cleared.
     - Run ``handshake``, each reset in every cycle of a table write and read, then a full readback
     - Pass on the RTL (503 trials). Pass at gate level too (signoff-2).
   * - 4
     - Scan flop setup (0.35 ns) and loaded clock to output (0.52 ns) leave 5.7 ns for the shaper loop, not 5.9. Clamp, load and decision selects in series add about 0.8 ns, and one sign flop for 32 loads breaks the fanout limit of 8.
     - medium
     - The sum tree reads the flops directly, load and clamp enter through the two candidates and the decision select is the last gate. Bits at or below the lowest set bit of a feedback constant take no select, so at order 7 the decision drives 76 select bits, not about 200, from 5 sign flop copies of at most 16 selects each, with one buffer level.
     - Placed timing at the slow corner (``make place``), and sign-off's electrical check for fanout
     - Loop slack +0.64 ns at placement with ideal clocks. Routed, the slow-corner setup slack is +0.982 ns overall and the electrical check finds no net over fanout 8 (signoff-2).
   * - 5
     - A read frame right after another arrives before the acknowledge has loaded the data register, so the previous word is returned. A core reset leaves the old word.
     - medium
     - Valid flag on the table data, cleared when a read is accepted. Table reads are refused while running.
     - Run ``ring``, back-to-back read frames and a read across a core reset
     - Pass on the RTL. Pass at gate level too (signoff-2).
   * - 6
     - A source sends 128 words of channel 0. Its buffer fills, ``in_ready`` stays low, and the burst engine waits for channel 1 for ever.
     - medium
     - Frame order is the link rule. Words out of order are dropped and flagged, and the link does not stall on them.
     - Run ``faults``, a long block of one channel, flag set, no hang, recovery at the next good frame
     - Pass on the RTL. Pass at gate level too (signoff-2).
   * - 7
     - A clamp event on channel 2's bit 31 is flagged in the swap cycle and clamps channel 3's bit 0, while channel 2 resumes above its limit.
     - high
     - Clamp flags come from the state used in the next cycle, which at a swap is the incoming channel's.
     - Run ``overload``, clamp event at bit 31 of a burst, quiet neighbours match the model
     - Pass on the RTL. Pass at gate level too (signoff-2).
   * - 8
     - In DSD64 the window moves 4 bits a sample, so after a start a slice can hold 4 old and 4 new bits, and no table entry gives the old bits zero weight.
     - medium
     - Window bits from before the start are forced to the idle pattern 0x69 ahead of the table address.
     - Run ``mode0``, output bit-exact against the model from the first word after each start
     - Pass on the RTL. Pass at gate level too (signoff-2).
   * - 9
     - The single-port SRAM views have ``A_DLY`` only, so a wrapper that names ``B_DLY`` fails to elaborate.
     - low
     - ``A_DLY`` tied to 1, and the BIST inputs, ``A_BIST_EN`` included, held inactive.
     - First synthesis (``runs/synthesis_first.rst``), and sign-off's macro check
     - The wrappers elaborate, all 14 macros are placed, and the macro check passes (signoff-2).
   * - 10
     - With ``scan_en`` held constant in both modes, sign-off rejects the enable as unconstrained, and the scan enable tree of about 5,000 loads goes untimed.
     - high
     - ``scan_en`` is held at 0 in ``func`` only. In ``shift`` only ``test_mode`` is held, and ``scan_en`` is a timed port with its own buffer tree.
     - Early sign-off on the placed layout (``make early``), then sign-off timing in both modes
     - The early constrained check passes, and sign-off times both modes at every corner with the scan enable tree built (signoff-2).
   * - 11
     - A west or east pin at y = 1,000 um is in revision A's southern 80% (1,072 um) but not in revision B's (965 um), and revision B may not move it.
     - high
     - West and east pins stay below 0.72 of revision A's height.
     - The floorplan check in CI (``make check-floorplan``), at 0.72 of the height
     - On the placed layout every west and east pin is below 0.55 of the height, under the limit of 1,042.4 um.
   * - 12
     - 9,000 cells in a resampler channel of 182 um reach about 60% local density between two walls of macro pins, while the strip above sits at 7%.
     - medium
     - Each channel is sized from its unit's synthesized area at 45%. The resampler channel came out 361.28 um high for 13,917 cells.
     - Density map and global-route overflow of the first placement (``make place``)
     - Resampler channel 49.0%, FIR channel 39.5%, no global-route overflow. Detailed routing ends with no violation (route-1).
   * - 13
     - A table write frame arrives while the ring-to-core handshake is still busy, or just after a core reset has removed an acknowledge, and the write is lost without a sign.
     - high
     - Fixed. A table request pends across a core reset and completes after it. A table frame closer than the specified spacing of 6 ``clk_ring`` cycles is refused and sets ``STATUS.refused``.
     - Runs ``ring`` (measured spacing, frames too close, writes and reads across a core reset) and ``handshake``
     - Pass on the RTL. Pass at gate level too (signoff-2).
   * - 14
     - A ring reset ends in the middle of a frame, and the node takes the next data byte as a command.
     - high
     - Fixed. ``ring_in_frame`` is high with the hop byte only, and the command fixes the frame length. After a ring reset, bytes are ignored until the next ``ring_in_frame``.
     - Runs ``ring`` (a ring reset ending in mid-frame, a frame at the first edge after it) and ``resets``
     - Pass on the RTL. Pass at gate level too (signoff-2).
   * - 15
     - A stop withdraws a word that ``out_valid`` is offering, or the word stays in the skid buffer and leaks into the next run.
     - high
     - Fixed. Only a core reset withdraws ``out_valid``. An offered word is held across a stop until it is taken, the rest is discarded, and the next start waits until the output is empty.
     - Run ``faults``, a stop with a word on offer and a start written before it is taken
     - Pass on the RTL. Pass at gate level too (signoff-2).
   * - 16
     - Revision B is 2316.38 x 1302.965 um (1.778 to 1) at about 49.6%, so section 5's outline target of 1.6 to 1 at 42% cannot hold for it, while the plan said it is signed off with the same limits.
     - high
     - Section 7's outline and utilization replace section 5's aspect ratio and starting utilization for revision B only. Every other target and the limits file are the same. The floorplan check reports the two as not applicable on revision B.
     - ``signoff run signoff/dsrc_revb.toml`` (die area goal of 3,018,200 um2), ``make check-floorplan-revb``
     - Revision B's die is 3,018,162 um2, under its goal, and its sign-off passes every check but the record row that was not yet written (signoff-revb-1). The floorplan check on revision B passes its 8 targets that apply and lists aspect, utilization and north band as not applicable.
   * - 17
     - The rows under the new core top are full (814,669 um2 of logic and 1,436,709 um2 of fill in 2,251,400 um2), so a diode or a repair buffer has no free site, and the plan repaired after routing and filling, leaving new cells unrouted.
     - high
     - The script makes no repair and fails on a remaining antenna fault. A repair, if sign-off needs one, is a separate scripted stage that removes the fill under each new or resized cell, then routes, checks antennas and fills again.
     - ``make revb`` (``build/flow/revb/revb.log``), sign-off's slack and antenna checks on revision B
     - No repair was needed. The script's timing equals revision A's (setup +0.837 ns, hold +0.052 ns at fast, revb-1), and sign-off's slack check passes at every corner with hold +0.031 ns at fast (signoff-revb-1). No antenna fault was left.
   * - 18
     - The plan allowed inverter pairs and antenna diodes as added cells, against "only buffers and resized cells are added".
     - medium
     - Antenna faults on the rerouted nets are mended by the router's layer jumps, and the script fails if one is left. Inverter pairs are not allowed.
     - ``make compare-revb`` (added and resized cells), sign-off's ``frozen`` check with ``logic``
     - Two antenna faults on ring nets were mended by layer jumps, with no diode. ``make compare-revb`` finds 0 added and 0 resized cells, and ``frozen`` passes keeping ``logic``, ``ports``, ``clock_tree`` and ``pin_order`` (revb-1, signoff-revb-1).
   * - 19
     - The base of the moved-cell share was given as 33,356, but revision A has 42,581 standard cells without fill, diodes included. With the 121,498 fill cells counted, regenerated fill would move 74% of all cells.
     - medium
     - The base is 42,581, and the share is reported with and without fill. The script keeps every fill cell of revision A below the new core top.
     - ``make compare-revb``, sign-off's ``cells_moved`` and its goal on revision B
     - 0 of 42,577 standard cells moved, and 0 of 164,075 with fill (``make compare-revb``). Sign-off gives ``cells_moved`` = 0 and its goal passes (signoff-revb-1).
   * - 20
     - The supply pins change shape when the TopMetal1 straps are trimmed (31 full-height pin shapes on each net end at 1,302.965 um instead of 1,447.74 um), against the plan's rule that every pin but the ring pins keeps its shape.
     - medium
     - The rule applies to signal pins. Supply pins keep their x and width, and their top ends follow the new north edge. The integration notes say so.
     - ``make compare-revb`` (signal pins), sign-off's ``grid`` check on revision B
     - ``make compare-revb`` finds the 96 west, east and south signal pins unchanged. The grid check passes 7 of 7 items on revision B (signoff-revb-1).
   * - 21
     - The plan built no hand-off views for revision B, which exit criterion 4 requires.
     - medium
     - ``make handoff`` builds the same views for both revisions from their final databases.
     - ``make handoff`` and its view check
     - ``make handoff`` builds both revisions' views and the view check passes 8 of 8 on each. Its three failing cases are rejected (``make test-check-views``).
   * - 22
     - The plan fed revision B's drop analysis at chip TopMetal2 points that the section Power grid did not define, and it said the ceded strip held fill, where it held no cells at all.
     - low
     - The chip's TopMetal2 grid and the feed points are defined in section Power grid and written by ``scripts/chip_feeds.py``. The strip's contents are corrected.
     - Sign-off's ``ir`` check on both revisions
     - The drop is 0.089% on VDD and 0.088% on VSS for revision A (signoff-3, 470 and 441 feed points) and 0.089% on VDD for revision B (signoff-revb-1, 408 and 410 points).
   * - 23
     - The die area of revision B was given as 3,018,158 um2, while 2316.38 x 1302.965 um is 3,018,162 um2.
     - low
     - Corrected.
     - Sign-off's ``die_area_um2`` figure on revision B
     - Sign-off gives 3,018,162 um2 (signoff-revb-1).
   * - 24
     - The change to ``ring_out_data`` shows only in a read of 0x06 or 0x07, so random patterns may never see it, and a rare decode net can match a tie or another rare net. The changed registers would then be judged unchanged, or a cone would stop at a wrong net, and revision C would read 0 at 0x06.
     - high
     - A net that is 1, or 0, in fewer than 32 of the 4,096 patterns is never matched, and its gate is copied. The routed netlist is proved equal to the patched RTL, so that a missed change or a false match fails there, and the script stops on a register of revision B without a partner.
     - ``make equiv-revc``, sign-off's ``equiv`` and ``rtl`` on revision C
     - The simulation found the 8 ``ring_out_data`` flops as changed (run revc-3). The equivalence tool proves the routed netlist equal to the patched RTL (``make equiv-revc``), and sign-off's ``equiv`` and ``rtl`` pass (signoff-revc-2).
   * - 25
     - The rule "the nearest leaf of its clock with fewer than 8 sinks" can put a flag flop on a leaf behind a clock gate, which runs only during table transfers, so clamps during a run would be lost while scan shift, with the gates forced on, still passes.
     - high
     - Only ungated leaves serve: the leaf's driver must reach the clock port through buffers alone, and the leaf must drive flops alone. Reset and scan enable pins take a net of the function that the synthesized netlist gives them.
     - Sign-off's ``equiv`` (clock of each register), ``frozen`` with ``clock_tree``, and ``make clock-report-revc``
     - Run revc-0 showed a second form of the fault: a net that the tree builder had named as a leaf also drove the next buffer level, and 6 synchroniser flops there were clocked 0.92 ns early (clock skew 1.02 ns, against 0.20 ns in revision B). The rule above went into run revc-1. In run revc-3 the skew is 0.199 ns, as in revision B, and the equivalence of every register's clock passes (signoff-revc-2).
   * - 26
     - New sinks on a leaf and new loads on a reset or scan-enable net slow existing paths too, such as the 31 ps hold path on the SRAM, and the plan repaired only the change's paths and only before detailed routing.
     - high
     - The script routes, extracts and times the whole design at every corner and reports hold at the change's pins. The sign-off configuration holds the worst hold slack to at least 31 ps by a goal.
     - Sign-off's ``slack`` and ``goals`` on revision C, ``build/flow/revc/route.eco_hold.rpt``
     - Hold at the fast corner is +31.62 ps on the same SRAM path as revision B's +31.26 ps. The change's 164 pins have at least +100 ps by the layout's own extraction. Run revc-2 had shown the fault: there the SRAM path fell to +31.07 ps, because the new clock load delayed its capture clock by 1.1 ps. Recovery falls from +0.779 to +0.762 ns through the 11 new loads of the core reset tree (signoff-revc-2).
   * - 27
     - The ``clk_ring`` tree may not have 16 free sink slots near the ring node, and no clock buffer may be added.
     - medium
     - No clock buffer is added, because the clock tree is frozen. The ring node's ungated leaves have 7 free slots, which take two pairs, and the other six pairs hang on the two leaves of the ring's reset synchroniser, about 650 um away. A flop whose leaf lies more than 100 um off moves to the leaf, so that the long wire carries data and not the clock.
     - Sign-off's ``clocks`` (slew, port skew) and ``slack`` on revision C
     - With the flops by the ring node (run revc-2) their clock slew reached 142.7 ps against the limit of 150 ps. By their leaves (run revc-3) the worst clock slew of the block is 70.0 ps, against 58.3 ps in revision B, and the ring clock's port skew in shift is 0.078 ns (signoff-revc-2). The data of those six flags travels about 650 um each way.
   * - 28
     - Synthesis could merge or rename registers, read a register through ``Q_N`` or a complement, and a cone could take an existing net that already has 8 loads or a distant tie net.
     - medium
     - Synthesis keeps every register under its own name, as for revision A. The script stops on an unpaired register, takes ``Q_N`` as the complement of ``Q``, copies the gate of any other complement, takes the nearest equal net with fewer than 8 loads, and copies constants as new tie cells.
     - ``make revc`` (``eco_cones.py`` and ``flow/revc.tcl``), sign-off's ``electrical``
     - All 6,823 registers of revision B pair with the patched netlist's, which adds 27. Two nets had no equal with room under the fanout limit, and design repair buffered them with 4 buffers (run revc-3).
   * - 29
     - Locking every cell of revision B leaves no room to legalize a resized cell, fill placed before repair blocks its buffers, and fill regenerated at the end could count as thousands of moved or added cells.
     - medium
     - Fill is removed before the edits and placed once after the last placement change. A cell that repair resizes is unlocked and legalized with the new cells, and the script stops if any other cell of revision B moves. The moved and added cells are counted without fill.
     - ``make compare-revc``, sign-off's ``cells_moved`` and ``cells_added`` and their goals
     - No cell of revision B moved or was resized. 168 cells were added without fill, 0.39% of 42,581, and 86 removed (``make compare-revc``, signoff-revc-2).
   * - 30
     - The interface said each flag appears 2 to 3 ``clk_ring`` cycles after it changes and that only a clamp less than one cycle before its clear can be missed. The path delay of up to one ``clk_core`` period adds to that, a clamp further ahead of its clear can be missed by both registers, and the bits of one read are not taken together.
     - medium
     - The interface now gives 1 to 3 ``clk_ring`` cycles plus up to one ``clk_core`` period, says that the bits of one read are not taken together and that a clamp shortly before its clear can be seen by either register, both or neither, and tells the console to read ``OVERLOAD`` before it clears.
     - The patched testbench's run ``overload_channels``
     - Corrected in Gloxinia-DSRC interface, section Overload flags of each channel.
   * - 31
     - The plan's evidence table named no test of the flag rules: a clamp in the clear's cycle, each reset alone in mid-traffic, a read of 0x06 at the first cycle after each reset, and the crossing claims.
     - medium
     - The testbench patch checks them in the runs ``ring``, ``overload`` and ``overload_channels``, the last with an internal check of the clear's cycle in the loader, and each new check fails on a broken copy of the RTL.
     - ``make bench-revc``, ``make test-bench-revc``
     - 12 of 12 runs pass on the patched RTL, and in ``overload_channels`` 9 of 24 clears meet a clamp with other bits set (``make bench-revc``). Seven broken copies each fail their checks (``make test-bench-revc``). The rule that a clamp shortly before its clear can show in one register and not the other is not tested, because the ports cannot aim at it.
   * - 32
     - ``REVISION`` was not asked for, and revisions A and B, which both read 0x00, cannot be told apart.
     - low
     - None. The customer asked for a way to tell revision C from A and B by a register read, and ``REVISION`` gives it at an address that A and B leave unmapped. A and B hold the same logic, so no read can tell them apart, and the chip knows which outline it holds.
     - The patched ``ring`` run, ``make xcheck-revc``
     - ``REVISION`` reads 0x01 on revision C, and the patched runs fail on the RTL of revisions A and B because it reads 0x00 there.
   * - 33
     - A synchroniser's first stage connects only to new cells, so its start place was undefined, and if ``ev_channel`` took the engine's channel one cycle late, a clamp at bit 31 would be given to the next channel.
     - low
     - Start places settle over new cells too, so a first stage lands between its loader flag and its second stage. ``ev_channel`` is taken from ``burst_chan`` in the same cycle as ``ev_overload``, and ``burst_chan`` changes only at a load, after the burst's last bit.
     - ``make revc``, the patched ``overload`` and ``overload_channels`` runs
     - Every new cell got a start place (run revc-3). The first change of ``OVERLOAD`` in the overload case is exactly 0x04, the model's channel of the first clamp, which is at bit 31 of a burst, and a copy that takes the channel one burst late or one channel on fails it (``make test-bench-revc``).
   * - 34
     - The plan leaves the shaper loop 4.79 ns for logic and wire at 6.25 ns (4.85 to 4.99 ns recomputed with the kit's scan flops), against its own estimate of 4.5 to 5.3 ns for the tree, and answers the gap with a cell count. The kit has xor2 only in size 1 and no full adder, so sizing alone cannot win the 0.3 to 0.5 ns.
     - high
     - The loop's slack at every stage decides whether the RTL changes, and the plan states the fallback that keeps it one cycle: both candidate sums computed in parallel and selected by the decision before the flops.
     - ``make g160-path-classes`` (run 160-1), signoff-160-2
     - The loop has +0.005 ns at placement with ideal clocks, +0.20 ns behind the tree and +0.36 ns on global routes (run 160-1). Sign-off's worst setup path is an SRAM read at +0.309 ns, so the loop has at least that. No RTL change was needed.
   * - 35
     - The lead decision counts the reads and the setup into the memories, but not their input hold: 0.89 to 1.05 ns at slow and 0.35 to 0.41 ns at fast against 0.12 ns of clock to output at fast, so a register that drives a memory pin directly misses hold by up to 0.14 ns at fast, on up to 986 pins.
     - low
     - The plan gives the memories' hold times and says that hold repair adds a delay cell to most memory inputs at both periods. The lead stays at 0.4 ns.
     - The flow's hold repair (run 160-1), signoff-160-2
     - The grade's flow added 1,038 hold buffers (revision A's 939). Hold at fast is +0.059 ns, on ``u_resampler.u_coef_odd.u_sram/A_DIN[0]`` (revision A +0.031 ns on the same memory).
   * - 36
     - The SRAM read row leaves out the 5% derate on the clock branches below the point where the memory's and the capture flop's clocks part, 0.035 to 0.1 ns, so the 256x48 margin of 0.41 ns is 0.31 to 0.37 ns.
     - low
     - The plan names the missing derate under the table. Sign-off's timing applies it to every path.
     - signoff-160-2
     - The worst setup path is the read of ``u_resampler.u_samp_even.u_sram/A_DOUT[30]`` at +0.309 ns, with OCV on both clock branches. Worst clock slew 70.0 ps.
   * - 37
     - The claim that the static drop stays far under its limit at the higher power gives no figure.
     - low
     - The plan gives revision A's drop (0.089% at 24.2 mW) and scales it.
     - signoff-160-2
     - 0.056% on ``VDD`` and 0.059% on ``VSS`` at 26.46 mW, fed at the chip's TopMetal2 crossings.
   * - 38
     - The gate table calls ``u_loader._0249_`` a hold term, so ``overload_keep`` (``_0249_`` or a start) would hold the flag at a start, or set it, instead of clearing it. The table also does not show that ``u_loader._0041_`` is high in the start's own cycle.
     - high
     - The specification gives each tap's polarity: ``_0249_`` is low while the flag holds, and the gate's ``nand2`` gives the event or the held flag, so the start lowers the held flag; ``_0041_`` is the ``begin_start`` term at ``ctl_start``'s D input. The table's reason column says so.
     - ``make equiv-revd1``, sign-off's ``equiv`` and ``rtl`` on revision D1, the run ``start_clears``
     - The equivalence tool proves revision D1's routed netlist equal to the patched RTL (EQUIVALENT, exit 0). ``start_clears`` passes, and ``bad_start_keeps_status`` fails it.
   * - 39
     - The pitch's budget does not hold on its own numbers: one drive-1 spare 280 um from a drive-1 net spends 0.53 ns of wire, 0.57 ns at the check's 300 um, over 0.5 ns, and a cluster's only flop or multiplexer used twice puts the second one about 560 um away. The start term of revision D1 runs 390 um.
     - high
     - The budget is 0.6 ns of wire for each spare in series, with both wires counted and each gate's delay on top. The plan names the second-nearest flop and multiplexer as unbounded and the 390 um start wire as over the pitch, timed by the flow.
     - ``make revd1`` (``route.fix_paths.rpt``), sign-off's slack and electrical checks on revision D1
     - Worst setup slack through the fix's pins +2.72 ns at the slow corner (run revd1-10). Run signoff-revd1-1 passed slack (worst +0.760 ns over the design) and all 19 electrical items, slews included.
   * - 40
     - The mask goal is missed with nothing failing: the fix changes Metal4, Metal5, Via3 and Via4, tapped nets that lay on Metal1 to Metal3 were rerouted onto Metal4, and the router moved untouched nets. The fallback was taken without trying every untouched net held and all of Metal4 and Metal5 blocked.
     - high
     - Both were tried (runs revd1-4 and revd1-8): the router then routes about 1,000 nets again. The record lists the nets on Metal4 and Metal5 and why, ``make mask-diff-revd1`` reports every mask outside the goal, and ``make mask-diff-cases`` shows the script failing on a moved base shape and on a moved or added TopMetal2 shape.
     - Runs revd1-1 to revd1-10, ``make mask-diff-revd1``, ``make mask-diff-cases``
     - Nine masks change: Metal1 to Metal5 and Via1 to Via4. The base layers, TopVia1 and TopMetal1 are unchanged, and the goal of five masks is not met.
   * - 41
     - A read "4 or more ``clk_ring`` cycles" after the ``CTRL`` write can return the old flags: run seen after 3 ``clk_core`` cycles, the flags one cycle later, 7.3 ns of wire and 3 ``clk_ring`` cycles give 156.4 ns, 3.6 ns under 160 ns, and the reference edge was not named.
     - medium
     - The interface names the ``clk_ring`` edge that takes the write's data byte, derives the 156.4 ns once, and promises 5 edges. The testbench still reads at exactly 4 edges and finds the flags clear.
     - The run ``start_clears``
     - Pass. The read whose data byte is taken 4 edges after the write's reads 0x00.
   * - 42
     - "Never in the same cycle" was loose (the clear is not always first), a testbench cannot show it by random runs, and a clamp in the cycle of a start may be unreachable.
     - medium
     - The interface says that a clear taken in a start's cycle takes effect and the start waits, and that a clamp cannot reach a start's cycle from the ports. An internal check asserts it in every cycle of every run and counts the coincidences.
     - The internal check Start clear in every run, ``test-bench-revd1``
     - One start was due in the cycle of a clear and came one cycle later. No clamp met a start in 34 starts (closest 21 cycles), so that rule is unexercised and ``bad_start_wins`` is a listed miss.
   * - 43
     - The frozen tables do not show what the evidence claims: revision D has no goal on added cells, revision D1 keeps no clock tree, a DEF holds no mask shapes, and the 38 spare flops are neither paired in the equivalence proof nor clocked.
     - medium
     - Revision D gets a goal of at most 836 added cells, revision D1 keeps ``clock_tree``, the masks come from the GDS XOR, and the plan says that the spare flops held in reset are constants to the proof.
     - Sign-off's ``frozen``, ``goals``, ``equiv`` and ``constrained`` on both levels
     - ``frozen`` passes on revision D (signoff-revd-2, 0 moved, 0 resized, 722 added by sign-off's count) and revision D1 (signoff-revd1-1, with ``clock_tree``, 0 added). ``equiv`` and ``constrained`` pass on both. Changing D1's held layers to include Metal4 made ``frozen`` fail on 8 nets, so the layer item does compare.
   * - 44
     - Hold at the fast corner can still be lost: the moved pins lighten their old nets, so other sinks get faster, and rerouted nets change their delays, while the goal over the whole design can hide a local drop.
     - medium
     - The fix script reports hold through every fix pin at the fast corner in both modes, and the sign-off goal holds 31 ps over the whole design.
     - ``make revd1`` (``route.fix_paths.rpt``), sign-off's hold on revision D1
     - Worst hold through the fix's pins +0.370 ns at the fast corner. The whole design's hold is +0.0318 ns at the fast corner in run signoff-revd1-1, as in revision D.
   * - 45
     - The antenna rule is incomplete: a cure by metal alone is a jump to a higher layer, which adds a mask, a spare diode can be 300 um away, and new branches change the ratios of the tapped nets' gates.
     - medium
     - The plan says that a jump adds its layer's mask and that a diode joins below the failing wire. Sign-off's antenna check covers every net.
     - Sign-off's ``antenna`` on revision D1
     - The fix script's antenna check finds 0 violations, sign-off's ``antenna`` passes in run signoff-revd1-1, and the stricter deck finds 0 markers in both GDS files (run antenna-4).
   * - 46
     - A spare flop cannot move to its clock leaf, so a far leaf (the ``clk_ring`` leaves with room lie about 650 um from the ring node) puts a long wire on the clock and breaks the 150 ps clock slew limit, and its reset must be the one behind the test-mode bypass.
     - low
     - The plan says so, and that such a fix takes another cluster's flop or another leaf. The spare report does not check the flops' distance to a leaf with room, which is listed as open.
     - None, since revision D1 uses no flop
     - Open for revision D. The compact derivative's spare flops are sinks of ungated leaves, and its spare report checks them (row 64).
   * - 47
     - The check's 300 um does not follow from the plan's 280 um and the cluster spread of 25 um, and the decode of ``REVISION`` does not show that a read forwarded for another node is left alone.
     - low
     - The plan gives the measured spread of 25.4 um and says that the check is not guaranteed by the plan. ``u_ring._0039_`` is low only at the register byte of a read addressed to this node.
     - ``make spare-report-revd``, ``make equiv-revd1``, the run ``ring``
     - 291 um at most against 300 um (run revd-1). Equivalence proved, and the ``ring`` run passes on revision D1.
   * - 48
     - The slot's size was misstated: a die of 1,656 by 1,331 um (2,204,136 um2) is 73% of revision B's 3,018,200 um2, not two thirds of it. (The plan's review, finding 13.)
     - medium
     - The specification calls the slot two thirds of revision A's area and three quarters of revision B's, and the die is set by the slot's locked ceiling and the utilization, not by the phrase.
     - Sign-off's ``goals`` (``die_area_um2``), the floorplan stage's log
     - Die 1656.90 x 1325.52 um, 2,196,254 um2, 65.5% of revision A's and 72.8% of revision B's (run compact-25). Sign-off's ``goals`` passes at 2,196,254 um2 (signoff-compact-2).
   * - 49
     - The stated die and the old ceiling fell below the 65% floor: a core of 1,636 by 1,311 um holds the cells at 64.8%, and a die at 2,210,000 um2 gives 64.6%. (The plan's review, finding 14.)
     - medium
     - The floorplan takes the largest die of 1.25 to 1 within the locked 2,197,000 um2 and stops if it holds the cells at under 65%. ``make check-floorplan-compact`` holds 1.25 to 1 and at least 65% from the measured area.
     - ``make check-floorplan-compact``, ``make test-check-floorplan-compact``, sign-off's ``goals``
     - 65.33% with the spares (64.7% without), ratio 1.2500. The case with 2% of the cells cut reads 64.6% and fails on ``utilization`` alone.
   * - 50
     - No signal can cross a memory from south to north, since Metal5 runs east to west and TopMetal1 holds only the grid. (The plan's review, finding 15.)
     - medium
     - Crossings pass through gaps, the west end and the east strip on Metal2 and Metal4, each sized at global routing from the wires that cross it (findings 52 to 54).
     - Global-route overflow and the congestion map at the passages, ``make row-crossings-compact``
     - First cut 1,040 tracks short (run compact-1, ``doc/dsrc_compact_congestion_first.png``), as built 18 tracks on 17 gcell edges, which detailed routing cleared with 0 violations (compact-25). No net crosses over a memory.
   * - 51
     - The decision's fanout: two sign copies with one buffer level reach 128 selects, not the about 200 of the requirements. (The plan's review, finding 16.)
     - low
     - None in the RTL: the shaper drives 57 selects from 5 sign copies. The loop's slack is measured on the derivative, not carried over from revision A (finding 56).
     - The loop's slack by path class at every stage, sign-off's ``electrical`` for fanout
     - Loop slack +0.248 ns at placement, +0.705 ns behind the tree, +0.526 ns on global routes (compact-25). ``electrical`` passes with no pin over its fanout limit of 8 (signoff-compact-2).
   * - 52
     - The loader's 240 nets cannot pass the 40 um gap between the upper resampler memories. Its tracks hold about 120 wires once the grid's TopMetal1 pair drops its via stacks onto every rail there, and the loader's traffic goes round through the west gap.
     - high
     - Passages are sized from the router's own gcell capacity after the grid. The loader's and the resampler's crossings take the 100 um west gap, which a placement blockage keeps free of cells.
     - ``make row-crossings-compact`` on every layout, global-route overflow in ``runs/compact_first.rst``
     - The upper resampler row is crossed by 515 nets: 305 in the west gap at 97% of its tracks, 66 in the 40 um gap at 86%, 123 in the east strip at 68% (compact-25).
   * - 53
     - The plan's crossing table counted pairs of units (119 nets over the FIR upper row) where the guides show 236, and left out the clock, reset and scan nets and the rows that a bus crosses twice.
     - medium
     - The specification's table gives the crossings per row from the global routes, with the fullest passage of each row.
     - ``make row-crossings-compact``
     - FIR upper row 247 nets, lower resampler row 386, upper resampler row 515, 117 of them clock nets (compact-25).
   * - 54
     - The 113.5 um east strip beside the lower resampler row was the tightest place on the die, at 118% of what detailed routing can fill, with 245 nets crossing there.
     - high
     - Blocking the strip against cells (compact-16) made the overflow worse, so the strip keeps its cells, and the FIR gaps were widened to 40 um to take part of the load.
     - Global-route overflow by passage, ``make row-crossings-compact``
     - 190 nets cross the lower resampler row in the strip, at 90% of its tracks, and global routing ends 18 tracks short over the whole die (compact-25). Open at 90%: no wider strip fits beside the 100 um west gap.
   * - 55
     - The coefficient capture flops were placed in the band, over 400 um from the memories' pins, and the read met by 0.03 ns at placement with 1.19 ns on the wire.
     - high
     - Every flop that a memory's read data drives is fixed beside its pin before global placement (``flow/compact/capture.tcl``).
     - Memory read slack by stage, sign-off's ``slack``
     - 416 flops fixed. Memory reads +1.182 ns at placement, +0.998 ns behind the tree, +1.118 ns on global routes (compact-25).
   * - 56
     - The shaper loop straddles the lower resampler row: 92 of its 189 state flops lie below the row, the decision reaches its selects through up to four buffer levels, and the loop kept +0.31 ns on global routes against revision A's +0.98 ns.
     - high
     - A fence for the shaper was tried and dropped, because the placer keeps the tree's and the repairs' buffers out of it (compact-14). Setup and hold are repaired again on the extracted wires in the routing stage, and the loop is timed by class at every stage.
     - The loop's slack by path class, sign-off's ``slack``
     - Loop +0.526 ns on global routes and +0.444 ns at sign-off, the design's worst setup path (``state[58]`` to ``sign_copy[2]``, signoff-compact-2), against revision D1's +0.760 ns. Run signoff-compact-1 on compact-13, before the routing stage's repair, failed at -0.022 ns in the same loop.
   * - 57
     - The regions of the arrangement table are not enforced or reported: the region report named revision A's regions, and the ring node's and loader's flops lie outside the ring region.
     - medium
     - The derivative's placement reports its own regions (``flow/compact/regions_report.tcl``). Unit fences are not used, because they keep out the cells that the tree and the repairs add (compact-4). The ring region holds the gates of the ring and loader, as in revision A.
     - ``build/compact/place.regions.rpt``
     - FIR channel 66.3%, strip 54.6%, resampler channel 62.0%, band 50.6%, east strips 56.6% and 56.1%, ring region 8.5% (compact-25). The ring region's idle area is listed as open.
   * - 58
     - The clock's reach was understated: from the pin at the south edge to the band's northwest corner is about 2,900 um along the rows, and the timer spread the registers by 0.394 ns against the builder's 0.117 ns.
     - medium
     - The specification gives the reach. The clock report measures every register, memory and port register group on the routed layout in both modes at both corners.
     - ``make clock-report-compact``
     - Passes in both modes at both corners (compact-25). ``clk_core`` registers 1.694 to 1.979 ns at the slow corner (0.284 ns), 1,414 tree cells in 6 to 10 levels; port registers within 0.083 ns of the mean; sign-off's worst clock slew 60.8 ps at the typical corner against 150 ps.
   * - 59
     - The flow and the timer disagree on how early the memory clocks are: 0.37 ns by the flow's steps, about 1.2 ns by the latency report after global routing.
     - medium
     - The lead is judged by the clock report against the registers' mean on extracted wires, with the 0.4 ns limit. The steps stop at 0.35 ns.
     - ``make clock-report-compact``
     - Run compact-24 failed the limit at 0.415 ns with steps of 0.4 ns. compact-25 passes at 0.373 ns at the slow corner. The 1.2 ns figure was not reproduced.
   * - 60
     - Hold repair into the memories takes area: 2,394 buffers behind the tree and 551 after global routing lift the utilization from 65.15% to 70.7%.
     - low
     - None in the floorplan. The figures are kept by stage.
     - The flow's logs, ``scripts/cell_census.py``
     - Behind the tree 23, on global routes 561 and on extracted wires 904 hold buffers; 13,341 buffers and inverters in all, against 11,025 in revision D (compact-25).
   * - 61
     - The spare tiles' 188 um reach was a straight-line distance: a corner of a 272.5 by 260.8 um tile is 267 um from its centre along the rows and columns, which leaves 13 um of the 280 um plan.
     - medium
     - 8 by 6 tiles of 204.5 x 217.4 um, whose corners are 211 um from their centres, and one more cluster in the ring region: 49 clusters.
     - ``make spare-report-compact``
     - Every unit within 224 um of a spare of each kind, against 300 um (compact-25).
   * - 62
     - The spares fall below 1% of the routed layout's cells: 420 gates and flops against 45,124 cells.
     - low
     - 49 clusters.
     - ``make spare-report-compact``
     - 686 gates and flops, 1.5% of the layout's cells without fill; all 1,078 spares 2.4% (compact-25).
   * - 63
     - The spare flop inside the ring region was on ``clk_core``, and the one on ``clk_ring`` lay outside the region.
     - medium
     - Every cluster whose centre lies in the ring region joins its group and has its flop on ``clk_ring``.
     - ``make spare-report-compact`` (flops by domain)
     - Clusters 42 and 48, both in the ring group, on ``clk_ring``, and 47 flops on ``clk_core`` (compact-25).
   * - 64
     - Spare flops load long or dedicated leaves: one hangs 279 um from its leaf buffer across a memory row, and two leaf buffers clock nothing but a spare.
     - medium
     - The spare report traces each spare flop's clock to its port through buffers and inverters alone and holds its leaf driver within 350 um, the farthest that the tree puts any of its own flops. Leaves that clock only spares are not excluded.
     - ``make spare-report-compact``, ``make test-spare-report-compact``
     - 49 of 49 on ungated leaves, the farthest 267.6 um from its leaf driver (compact-25). A spare on a gate's output, on a gated leaf and on a tie net each fail on ``clocks`` alone. Leaves of spares alone: open.
   * - 65
     - The spare flop's other hazards are unchecked: its reset is tied low with a live clock, so a fix must cut the reset free and time recovery and removal for the first time, and a placement-order stitcher could take it into a chain.
     - low
     - The specification and the integration notes say that a fix must cut the reset free. The floorplan check holds the chains to the 6,850 functional flops.
     - ``make check-floorplan-compact``, ``make scan-shift-compact``
     - 6,850 of 6,850 scan flops stitched and 49 spare flops outside the chains, and the shift passes through all 8 chains (compact-25). The reset of a used spare flop: open.
   * - 66
     - Revision D1's lesson was applied to pin access, not to the routes: near some clusters the guides already ask 84 to 101% of Metal2 and Metal3.
     - medium
     - The specification takes the lesson from the measured cause (Metal2 and Metal3 full along the fix, free access at the spares) and places the clusters at the centroid of the logic they serve. A target for Metal2 and Metal3 near the clusters and a trial fix on the derivative were not made.
     - None
     - Open.
   * - 67
     - The 65% counted the spares: without them the die holds the cells at 64.76%.
     - low
     - The specification counts the spares, with the cells with scan flops and the memories, as the derivative's definition of utilization says, and gives the figure without them.
     - ``make check-floorplan-compact``
     - 65.33% with and 64.7% without the spares (compact-25).
   * - 68
     - The outline text and the pin figures did not match the layout: the east inset is what the width leaves, and the output pins lie at y 716 to 1,035 um.
     - low
     - The specification takes its figures from the routed DEF.
     - ``make check-floorplan-compact``, ``views/dsrc_compact.pins.csv``
     - Insets 11.34 um south, 10.08 um north and west, 10.50 um east; west pins y 136.5 to 246.5 um, east pins 716.1 to 1,036.1 um, all below 1,060.4 um (compact-25).
   * - 69
     - The drop estimate scaled by the whole area: the memories keep their own area and grid, so the logic's power density rises 1.53 times, to an expected 0.14%.
     - low
     - The text is corrected. No Metal5 straps over the logic.
     - Sign-off's ``ir`` with the derivative's feed points and the workload's activity
     - 0.064% on VDD and 0.072% on VSS at 25.66 mW, fed at the chip's crossings (signoff-compact-2).
   * - 70
     - The feed points were not stated, and the chip's VDD line at 1,325 um overlaps the die's top only in part.
     - low
     - The specification gives 295 VDD and 294 VSS feed points and counts no line that only touches the edge.
     - ``make feeds``, sign-off's ``rebuilt`` on ``signoff/dsrc_compact_feeds.toml``, ``make check-tm2-compact``
     - 295 VDD and 294 VSS points, ``rebuilt`` passes on the feed list, and the GDS has no TopMetal2 shape (signoff-compact-2, compact-25).
   * - 71
     - The derivative's runs use 8 threads.
     - low
     - None: the flow pins 8 threads in every stage, as revision A's does, so runs repeat exactly.
     - The routed DEF's MD5 from two builds
     - The checkout and a copy of it gave the same routed DEF (MD5 ac7296d272f883e86373b857dd11cacc).
   * - 72
     - Nothing held the spin to the compact's outline and pins: the placer's pin step could move ``in_data[5]`` a few tracks, or a die of 1,660.00 by 1,323.00 um would pass the area goal and the pin sides.
     - high
     - ``[frozen]`` against the compact's routed layout, keeping ports, pins, pin order and outline; pins placed from the compact's pin table; the compact's memory places, grid and feed points.
     - Sign-off's ``frozen`` and ``rebuilt`` on the spin, ``make compare-compact-lp`` and ``make check-floorplan-compact-lp`` with their failing cases
     - ``frozen`` 4 of 4 and ``rebuilt`` pass (signoff-lp-3); the comparison and the floorplan check pass on lp-9 and fail their cases on their own items alone.
   * - 73
     - The memories' clock lead had 27 ps left: gates in front of 2,000 registers could move the registers' mean by 0.029 ns and the lead to 0.402 ns, or cut the memories' input hold the other way.
     - medium
     - The lead is set from the spin's own mean of the registers' arrival and checked at slow and fast; hold into the memories keeps 0.1 ns behind the tree.
     - ``make clock-report-lp``, sign-off hold at fast
     - Lead 0.349 ns at slow and 0.144 ns at fast against 0.4 (lp-9); sign-off's ``clocks`` passes; hold +0.098 ns at fast (signoff-lp-3).
   * - 74
     - The levers had no budget, and lowering a memory's select where no read is asserted saves nothing.
     - medium
     - A budget table from the compact's power by instance and the workload's activity, the memory lever counting reads against captured reads.
     - ``scripts/power_parts.py`` on the compact's and the spin's sign-off runs, the run record
     - Budget 3.15 mW against 2.57; measured 2.79 mW (compact signoff-compact-2 to signoff-lp-3). Every read is captured, so the memory lever is 0.
   * - 75
     - The 65% floor cannot hold in a fixed die once gating removes enable multiplexers.
     - low
     - The spin's floorplan check holds die, core and pins to the compact's exactly and reports the utilization without a floor.
     - ``make check-floorplan-compact-lp``, its moved-pin case
     - 65.02% reported, 12 of 12 targets hold; the moved pin fails ``pin_shapes`` alone (lp-9).
   * - 76
     - 23.1 mW is not 10% under 25.66 mW: a spin at 23.10 mW would pass at 9.98%.
     - low
     - Locked goal ``power_mw`` at most 23.09.
     - Sign-off's ``goals`` on the spin
     - 22.87 mW (signoff-lp-3).
   * - 77
     - Giving the ring region its flops does not bring the shaper into the band, which needs about seven times the idle area.
     - low
     - The region takes its flops, sized from their area at 60%; the plan no longer claims a shorter shaper loop.
     - The region report and the shaper loop's slack by path class in the run record
     - Region of 935 cells at 61% of its rows; the loop's slack by stage is in ``runs/compact_lp_first.rst``.
   * - 78
     - The region moved the loader's held access copy north, 77 nets to the FIR's and resampler's copies grew from 5,989 to 22,290 um, and one buffer drove 302.8 fF against 300 at the slow corner; the flow's report showed it and went on.
     - high
     - The routing stage repairs loads over their limit once more after the last route and stops if any is left. The copy stays in the region: kept out, it re-placed the loader and the clock tree drew 0.54 mW more (run lp-6).
     - Sign-off's ``electrical`` at slow in both modes
     - signoff-lp-1 failed by 2.8 fF; signoff-lp-3 passes ``electrical``, 19 of 19.
   * - 79
     - The routing stage repaired hold to 0.03 ns, under the 0.065 ns that the measured difference between the flow and sign-off asks for, and hold read +0.021 ns at sign-off.
     - medium
     - The routing stage repairs hold to 0.065 ns; the clock stage keeps 0.1 ns for the memories' inputs.
     - Sign-off hold at fast in both modes, ``make hold-margin-compact``
     - Hold +0.098 ns at fast in both modes (signoff-lp-3), against +0.021 ns in signoff-lp-1.
   * - 80
     - The budget did not add up: gates counted at 2 uW each where the section gives 6, the measured column summed to 2.34 mW, and the write buses' switching had no row.
     - medium
     - Rows reworked from the section's own per-flop and per-gate figures, a row for the buses' drivers, and the measured column from the power runs.
     - The run record's power by part for each run
     - Budget 3.15 mW, measured 2.79 mW, the difference explained in the specification's budget.
   * - 81
     - The shaper loop's setup slack fell from 0.444 to 0.077 ns, from one ``o21ai_1`` driving 95 fF to a cell 144 um away.
     - medium
     - The routed layout is repaired against sign-off's slow corner with its added capacitance, and the loop's slack is recorded at each stage.
     - Sign-off setup at slow, ``make path-classes`` on the spin
     - signoff-lp-2 failed by 0.076 ns on the loop; the routed layout's repair found -0.352 ns with the added capacitance and left +0.215; signoff-lp-3 reads +0.431 ns.
   * - 82
     - The section cited the four-state check and the clock report, which had no output, and named no test of the gated flops in shift.
     - low
     - The checks were run on the routed layout and the section names ``make scan-shift-lp``.
     - ``make xcheck-lp``, ``make scan-shift-lp``, ``make clock-report-lp``
     - All pass on lp-9: 8 chains shift, no control output unknown after reset, clock report passes at both corners in both modes.
   * - 83
     - A stop inside the 264-cycle start sequence (``CTRL.run = 0``, a ring reset, or a stop in the start after a core reset) leaves the resampler's sweep of its sample histories running, and its loads wait for the sweep's end. A coefficient write then waits up to about 250 ``clk_core`` cycles, and a second table frame at the documented 6-cycle spacing is refused (``STATUS`` 0x28) and not written.
     - high
     - The resampler's loads no longer wait for the sweep, which writes only the sample memories. No other unit holds a table access on the start sequence.
     - Run ``ring``, step "coefficient writes at the minimum spacing after a stop inside the start sequence"
     - Fails on release 1.5's RTL (``STATUS`` 28 under mask 29, both read-backs), passes on the mended RTL and on the patched RTL of every level.
   * - 84
     - In mode ``shift`` hold was cut between the two clocks, while the tester may drive both from one source, so a capture cycle makes about 170 register-to-register paths across the domains (``rc_address``, ``rc_wdata``, ``rc_memory`` into the loader, ``rc_rdata`` into ``tdata``) same-edge paths that no report timed.
     - high
     - Hold across the clocks is timed in ``shift`` at both corners, and cut only into the first stage of each synchroniser, whose flops the integration notes list as unknown after a capture.
     - Sign-off hold at slow and fast in mode ``shift`` on every level
     - Met at both corners on all eight levels (signoff-4 to signoff-lp-4). The worst path across the clocks is +0.084 ns at fast with the flow's extraction (revision D1), against +0.021 ns on release 1.5's revision A (``runs/stop_and_shift_hold.rst``).
