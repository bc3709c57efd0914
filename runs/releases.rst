Releases
========

A release is a commit from which a clean clone, with an empty build folder and beside the project's checkout so
that sign-off can compare the lock, rebuilt every level it holds, passed ``make signoff`` and built and checked
the hand-off views. Each release run has a record of its own in this folder, with its verdicts, times, peaks and
the checksums of the routed DEFs, and a row in the run table (Runs, ``runs.rst``).

Release history
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 9 20 18 45

   * - Release
     - Commit
     - Levels
     - Run (record)
     - Result
   * - 1.0
     - cc949ff
     - revisions A and B
     - release-2 (``release_1_0.rst``)
     - ``make signoff``, ``make handoff`` and ``signoff run --release`` on both configurations, SIGNOFF PASS
       four times, the own checks passing and every hand-off view built and checked
   * - 1.1
     - eb7982d
     - adds revision C
     - release-3 (``release_1_1.rst``)
     - ``make signoff``, ``make handoff`` and then ``signoff run --release`` on the three configurations, SIGNOFF
       PASS six times, the 17 own checks passing, every hand-off view built and checked, and the routed DEFs of
       revisions A and B equal to release 1.0's byte for byte
   * - 1.2
     - 1c4efa2
     - adds the 160 MHz speed grade
     - release-4 (``release_1_2.rst``)
     - ``make signoff``, ``make handoff`` and then ``signoff run --release`` on the four configurations, SIGNOFF
       PASS eight times, the 23 own checks passing, every hand-off view built and checked, and the routed DEFs of
       revisions A, B and C equal to release 1.1's byte for byte
   * - 1.3
     - 72a0e92
     - adds revisions D and D1
     - release-5 (``release_1_3.rst``)
     - ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff``, SIGNOFF PASS with the release bars on the six
       configurations, two side by side, in 5,912 s, the 38 own checks passing, every hand-off view built and
       checked, and the routed DEFs of revisions A, B, C and the speed grade equal to release 1.2's byte for byte
   * - 1.4
     - 5f93d7c
     - adds the compact derivative
     - release-6 (``release_1_4.rst``)
     - ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff``, SIGNOFF PASS with the release bars on the
       seven configurations, two side by side, in 7,243 s, the 44 own checks passing, every hand-off view built
       and checked, the six routed DEFs of release 1.3 equal to its own byte for byte and the compact
       derivative's equal to run compact-25's
   * - 1.5
     - f809a32
     - adds the low-power spin of the compact derivative
     - release-7 (``release_1_5.rst``)
     - ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff``, SIGNOFF PASS with the release bars on the
       eight configurations, two side by side, in 7,708 s, the 53 own checks passing, every hand-off view built
       and checked, the seven routed DEFs of release 1.4 equal to its own byte for byte and the spin's equal to
       run lp-9's

From release 1.3 on, the sign-off runs of ``make signoff`` are the release runs, so no separate ``signoff run
--release`` follows. To check release 1.3 without the release bars, a later clean clone of commit 48f949e ran
``make signoff``, two runs side by side, in 9,141 s. Its six routed DEFs equal release 1.3's, and all six runs
ended in SIGNOFF PASS. They took 2,453 to 2,908 s each and peaked at 12.9 to 15.6 GiB.

``signoff/pending`` holds the project's own row ``revd1_masks``, the open miss of revision D1's mask goal
(Revisions D and D1, first runs, ``revd_first.rst``). The release bars do not read it, and revision D1 passes them
as before.

CI
--

``make ci`` is the project's test command, and CI runs it through ``.ci/run``. It runs the sign-off command on
the testbench (``lock``, ``design``, ``bench``, ``coverage``, ``mutants``), the flow through global placement
with its stage checks, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout,
the floorplan and scan target check, the scan shift simulation and the four-state check. It then routes
revision A to GDS, builds revision B, compares it with revision A and proves its netlist equal, builds revision
C, runs its patched model, testbench, comparison, equivalence, four-state and scan checks, and checks the GDS
files for TopMetal2. For the speed grade it runs the sign-off command's ``lock`` and ``design`` checks, the flow
through global placement with its stage checks, the early sign-off of the placed layout and equivalence of the
placed netlist with the RTL, and then routes it and compares its outline, pins and memories with revision A's.
It builds revision D on revision C's layout and runs the spare report, revision D1's metal fix with its
comparison, equivalence with its patched RTL, mask list and scan shift, and revision D1's patched model and
testbench. It builds the compact derivative through global placement with its stage checks, runs its early
sign-off, proves its placed netlist equal to revision D1's patched RTL and runs its floorplan check with the
failing case under 65%. It builds the low-power spin through global placement with its stage checks, runs its
early sign-off, proves its placed netlist equal to its patched RTL with synthesis's gating hints, runs its floorplan
check against the compact's die, core and pins with the moved-pin case, the testbench on its patched RTL through the
sign-off command and its four-state check. It ends with the hand-off views of six of the released sets and the mask
list's cases.
Each own check runs with its failing case. Independent steps run side by side in lanes at fixed thread counts
(``scripts/ci.sh``), and the output ends with a line ``N passed, N failed``.

.. list-table:: Time of ``make ci``
   :header-rows: 1
   :widths: 30 10 10 50

   * - Commit
     - Steps
     - Time
     - Conditions and longest lane
   * - ffa0418, before revisions D and D1
     - 46 passed
     - 425 s
     - an otherwise idle machine
   * - fde275e, clean clone
     - 60 passed
     - 1,517 s
     - two whole sign-off runs shared the machine, and the mask list's cases were the longest lane (934 s from
       583 s on, seven comparisons of the whole GDS one after another)
   * - 77e5625, clean clone, with the compact derivative
     - 66 passed
     - 1,098 s
     - an otherwise idle machine, within the aim of 20 minutes, with the mask list's cases the longest lane (722 s
       from 376 s on) and the compact derivative's lane taking 148 s
   * - 7d77ab8, clean clone, with the low-power spin
     - 74 passed
     - 1,064 s
     - an otherwise idle machine, within the aim of 20 minutes, with the mask list's cases the longest lane (693 s
       from 371 s on); the compact lane, with the spin, took 421 s, of it 128 s for the spin's floorplan check,
       which routes the compact derivative for its reference
   * - 55ff352, clean clone, the record of release 1.5
     - 74 passed
     - 734 s
     - an otherwise idle machine, with the mask list's cases the longest lane (475 s from 259 s on) and the
       compact lane, with the spin, taking 275 s; the same steps as at 7d77ab8 ran faster throughout, for reasons
       not looked into
   * - 44a8059, clean clone, the eight levels laid out again
     - 73 passed, 1 failed
     - 2,309 s
     - three whole sign-off runs shared the machine; the mask list's cases failed, because the moved Metal2 wire of
       the case lay under other Metal2 shapes on the new layout (``stop_and_shift_hold.rst``)
   * - d1dc174, clean clone, with the mended mask case
     - 74 passed
     - 2,642 s
     - two or three whole sign-off runs and the own checks shared the machine, and the mask list's cases were the
       longest lane (1,735 s)

CI does not run the whole sign-off of any layout (routing, parasitics, timing at every corner, DRC, LVS, drop,
gate-level simulation and the record), the speed grade's testbench at 6.25 ns, the own checks on the grade's
routed layout (scan shift, clock report, floorplan check, TopMetal2 and equivalence), revision D's equivalence,
scan, clock and floorplan checks, revision D1's clock, floorplan and TopMetal2 checks, the compact derivative's
routing and its checks of the routed layout (scan shift, clock report, floorplan check, TopMetal2, equivalence
and spare report, with the spare report's failing cases), the spin's routing and its checks of the routed layout
(the same and the comparison with the compact), or revision D1's testbench on broken RTL copies
(``make test-bench-revd1``, about 40 minutes). ``make signoff`` runs them, but for the last and the spare
report's cases (``make test-spare-report-compact``), which neither command runs.

Sign-off time and memory
------------------------

``make signoff`` sizes its default ``SIGNOFF_JOBS`` (``scripts/signoff_jobs.sh``) by giving each run the largest
measured peak, 15.84 GiB (the compact derivative's run signoff-compact-1), with 10% added, 17.5 GiB, and by
keeping 4 GiB for the rest, so that no run is ended by the kernel for want of memory. That is two runs on the
project's machine of 15 cores and 48 GiB. The layouts are built before the first sign-off run starts, and the own
checks run after the last one ends, so no flow run overlaps them. Each run's time and peak go to
``build/measure/``, and the measured runs are listed in Runs (``runs.rst``), section Sign-off resources.

.. list-table:: Whole sign-off on the machine of 15 cores and 48 GiB
   :header-rows: 1
   :widths: 40 14 22 24

   * - Runs
     - ``make signoff``
     - Each sign-off run
     - Peak of each run
   * - The measured runs in the project's checkout (m-dsrc, m-revc, signoff-revd-1, signoff-revd-2,
       signoff-revd1-1, signoff-compact-1, signoff-compact-2)
     -
     - 37 to 55 minutes
     - 12.5 to 15.84 GiB
   * - Six levels of release 1.3, clean clone of 48f949e, without the release bars, two side by side
     - 9,141 s
     - 2,453 to 2,908 s
     - 12.9 to 15.6 GiB
   * - Six levels of release 1.3, run release-5, with the release bars, two side by side
     - 5,912 s
     - 20 to 30 minutes
     - 10.1 to 13.1 GiB
   * - Seven levels of release 1.4, run release-6, with the release bars, two side by side
     - 7,243 s
     - 21 to 29 minutes
     - 9.9 to 12.0 GiB
   * - Eight levels of release 1.5, run release-7, with the release bars, two side by side
     - 7,708 s
     - 21 to 29 minutes
     - 9.6 to 14.5 GiB

The kit's antenna deck, made stricter as its notes describe (``make antenna-strict``), took 1,322 s on the
compact derivative's GDS (run antenna-5) and 1,036 s on the low-power spin's (run antenna-6), with no marker in
either.

Measured results in full
------------------------

These tables give every target of the requirements row by row. The README (``README.rst``) sums them up by level
in its section Status. The figures of revisions A and B come from the layouts built at commit c1211bc, revision C's
from commit 2e2f946, the speed grade's from commit a3700c0, revisions D's and D1's from commit 72a0e92 and the
compact derivative's from commit 82b7034.

.. list-table:: Targets of revisions A, B and C and the speed grade against measured results
   :header-rows: 1
   :widths: 18 20 14 20 18 10

   * - Target (specification)
     - Revision A
     - Revision B
     - Revision C
     - 160 MHz grade
     - Runs
   * - Core clock 137.5 MHz (7.272 ns) at slow, 1.08 V, 125 C, 5% OCV, 0.22 ns setup uncertainty
     - setup +0.982 ns, recovery +0.779 ns (func), setup +4.994 ns (shift)
     - the same
     - setup +0.981 ns, recovery +0.762 ns (func), setup +4.740 ns (shift)
     - 6.25 ns (160 MHz): setup +0.309 ns (SRAM read), recovery +0.920 ns (func), setup +4.009 ns (shift)
     - signoff-3, signoff-revb-2, signoff-revc-2, signoff-160-2
   * - Hold, 0.05 ns uncertainty, also at the fast corner
     - +0.031 ns at fast (an SRAM ``A_DIN`` pin), +0.210 ns at slow
     - the same
     - +0.0316 ns at fast on the same pin (A and B +0.0313 ns), the change's own pins +0.100 ns
     - +0.059 ns at fast (an SRAM ``A_DIN`` pin), +0.226 ns at slow
     - signoff-3, signoff-revb-2, signoff-revc-2, revc-3, signoff-160-2
   * - Ring clock 25 MHz, asynchronous, bounded crossings
     - 663 crossings, each listed and bounded to one ``clk_core`` period
     - the same
     - 722 crossings, the 8 new flags through a ``sync_2ff`` each
     - 663 crossings, bounded to 6.25 ns
     - signoff-3, signoff-revb-2, signoff-revc-2, signoff-160-2
   * - Port budgets (west 2.9 ns, east 3.3 ns, ring 20 ns, 20 ns in shift)
     - met in both modes at every corner, port registers within 0.066 ns of the mean clock arrival
     - the same
     - met, port timing within 1.1 ps of revision B's
     - met in both modes at every corner, port registers within 0.052 ns of the mean clock arrival
     - signoff-3, signoff-revb-2, signoff-revc-2, signoff-160-2
   * - Full scan in 8 chains, clock gating throughout
     - chains of 946 x 5, 945 x 2 and 203, 80 clock gates, the shift simulation passes
     - the same chains, the shift simulation passes on the routed netlist
     - chains 1, 2 and 7 at 955, 948 and 219, the shift simulation passes
     - revision A's chains, the shift simulation passes on the routed netlist
     - ``make scan-shift``, ``scan-shift-revb``, ``scan-shift-revc``, ``scan-shift-160``
   * - Outline 1.6 to 1 at 42% starting utilization (A), the northern tenth ceded at about 50% (B)
     - 2316.38 x 1447.74 um, 42.1% at the floorplan, 44.8% routed
     - 2316.38 x 1302.965 um, 49.6%
     - revision B's outline, 49.6%
     - revision A's outline, 42.4% at the floorplan, 44.9% routed
     - place-1, signoff-3, signoff-revb-2, signoff-revc-2, 160-1, signoff-160-2
   * - West and east pins in the southern 80%, ring north, clocks, reset and scan south
     - every side pin below 0.72 of the height (1,042.37 um)
     - side and south pins unchanged, ring pins moved straight down in order, all below 0.8 of the height
     - all 116 pins as in revision B
     - all 116 pins, the memories and the outline as in revision A
     - ``make check-floorplan``, ``compare-revb``, ``compare-revc``, ``compare-160``
   * - Revision B moves no pin but the north ones and at most 25% of the standard cells
     -
     - 0 of 42,577 standard cells moved, none added or resized, memories unmoved
     -
     -
     - ``make compare-revb``, signoff-revb-2
   * - Revision C: no port, pin or memory moves, at most 1% of the standard cells moved and 1% added
     -
     -
     - 0 moved, 168 added (0.39%: 27 flops, 134 copied gates, 7 repair buffers), 86 removed, 0 resized, memories unmoved
     -
     - ``make compare-revc``, signoff-revc-2
   * - Revisions B and C equivalent to their sources
     -
     - proved equal to revision A register by register with scan, and ``frozen`` keeps logic, ports, clock tree and pin order
     - proved equal to the patched RTL register by register with scan held off, and ``frozen`` keeps ports, pins, pin order, outline and the clock tree but for the 27 new flops
     - placed netlist proved equal to the RTL, and ``frozen`` keeps ports, pins, pin order and outline as in revision A
     - ``make equiv-revb``, ``equiv-revc``, signoff-revb-2, signoff-revc-2, ``equiv-160``, signoff-160-2
   * - Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2
     - no signal above Metal5, supply pins on TopMetal1, no TopMetal2 shape in the GDS
     - the same
     - the same
     - the same
     - signoff-3, signoff-revb-2, signoff-revc-2, ``make check-tm2``, signoff-160-2
   * - Static IR drop at most 3% per rail
     - 0.089% VDD, 0.088% VSS, fed at the chip's TopMetal2 crossings, at 24.2 mW
     - 0.089% VDD
     - 0.089% VDD at 24.3 mW
     - 0.056% VDD, 0.059% VSS at 26.5 mW
     - signoff-3, signoff-revb-2, signoff-revc-2, signoff-160-2
   * - Sustained eight-channel DSD256, at least 715 output bits per 1,000 cycles
     - 969
     - the same netlist
     - 969
     - 969 at 6.25 ns
     - signoff-3 (workload run), signoff-revc-2, signoff-160-2
   * - Delay constant across channels, resets and ratio changes
     - equal on every channel, within 4 output bits of each mode's constant for every ratio
     - the same netlist
     - the same datapath, the testbench's mode runs pass
     - the same RTL, the mode runs pass at 6.25 ns
     - testbench mode runs
   * - About 32,000 cells, shaper order 5 to 8
     - 33,342 synthesized, 32,400 without buffers and ties, at order 7
     - the same
     - 33,430 synthesized from the patched RTL
     - 34,314 synthesized at 6.25 ns, 33,451 without buffers and ties
     - signoff-3, signoff-revc-2, signoff-160-2
   * - DRC and LVS clean, antennas, slew, capacitance and fanout
     - 0 DRC markers, LVS clean, no antenna violation, no electrical miss
     - the same
     - the same, worst clock slew 70.0 ps (A and B 58.3 ps)
     - the same, worst clock slew 70.0 ps
     - signoff-3, signoff-revb-2, signoff-revc-2, signoff-160-2
   * - Testbench, coverage and mutants
     - 11 runs pass on the RTL and both netlists from four start states, lines 99.7%, branches 98.6%,
       mutants 28 of 30 and 20 of 20 in control logic (26 and 19 in signoff-3, before the better tests)
     - the same RTL and testbench
     - 12 runs of the patched testbench pass on the patched RTL and both netlists from four start states,
       lines 99.7%, branches 98.9%, mutants 28 of 30 and 20 of 20 in control logic
     - 11 runs pass at 6.25 ns on the RTL and both netlists from four start states, lines 99.7%, branches 98.6%, mutants 28 of 30 and 20 of 20
     - signoff-revb-2, signoff-3, signoff-revc-2, signoff-160-2

.. list-table:: Targets of revisions D and D1 against measured results
   :header-rows: 1
   :widths: 28 26 26 20

   * - Target
     - Revision D
     - Revision D1
     - Runs
   * - Every target of the requirements, 137.5 MHz
     - setup or recovery +0.760 ns at slow, hold +0.0318 ns at fast, drop 0.089%, 24.29 mW, DRC and LVS clean
     - setup or recovery +0.760 ns at slow, hold +0.0318 ns at fast, drop 0.089%, 24.30 mW, DRC and LVS clean
     - signoff-revd-2, signoff-revd1-1
   * - Spares of every kind, 1 to 2% of the cells, within the pitch of every unit
     - 836 spares (532 gates and flops, 1.25%; 1.96% with ties and diodes) in 38 clusters, at most 291 um from a unit's cell to a spare of each kind, against 300 um
     - 8 used, 828 unused
     - revd-1, ``make spare-report-revd``
   * - No cell of the base moves or changes, pins, outline and clock tree kept
     - 0 of revision C's cells moved or resized, ``frozen`` placement and clock tree pass
     - 0 cells added, moved or resized, ``frozen`` base layers and clock tree pass
     - signoff-revd-2, signoff-revd1-1, ``make compare-revd``, ``compare-revd1``
   * - Equivalent to their sources
     - proved equal to revision C's patched RTL
     - proved equal to the resynthesized patched RTL, testbench run ``start_clears`` passes
     - ``make equiv-revd``, ``equiv-revd1``, ``bench-revd1``, signoff-revd-2, signoff-revd1-1
   * - Metal-only fix on Metal1 to Metal3 and Via1 to Via2
     -
     - not met: Metal1 to Metal5 and Via1 to Via4 change; base layers, TopVia1 and TopMetal1 unchanged
     - revd1-1 to revd1-10, ``make mask-diff-revd1``
   * - Hold at the fast corner not below revision C's 31 ps
     - +0.0318 ns
     - +0.0318 ns, +0.370 ns through the fix's pins
     - signoff-revd-2, signoff-revd1-1, revd1-10

.. list-table:: Targets of the compact derivative against measured results
   :header-rows: 1
   :widths: 30 50 20

   * - Target
     - Compact derivative
     - Runs
   * - Outline 1.25 to 1 at 65% starting utilization, die at most 2,197,000 um2
     - 1656.90 x 1325.52 um (2,196,254 um2, ratio 1.2500), 65.33% at the floorplan with the spares (64.7% without),
       70.5% routed
     - compact-25, ``make check-floorplan-compact``, signoff-compact-2
   * - Core clock 137.5 MHz at slow with 5% OCV and 0.22 ns uncertainty
     - setup +0.444 ns (the shaper loop), recovery +3.139 ns (func), setup +4.656 ns (shift)
     - signoff-compact-2
   * - Hold, also at the fast corner
     - +0.085 ns at fast (an SRAM ``A_DIN`` pin), +0.225 ns at slow
     - signoff-compact-2
   * - Port budgets, ring clock, bounded crossings
     - met in both modes at every corner, port registers within 0.087 ns of the mean clock arrival
     - signoff-compact-2, ``make clock-report-compact``
   * - West and east pins in the southern 80%, ring north, clocks, reset and scan south
     - west y 136.5 to 246.5 um, east y 716.1 to 1,036.1 um, all below 1,060.4 um
     - ``make check-floorplan-compact``
   * - Full scan in 8 chains
     - chains of 948 x 2, 947 x 5 and 219, the shift simulation passes on the routed netlist
     - ``make scan-shift-compact``
   * - Revision D1's function, equivalent to its patched RTL
     - placed and routed netlists proved equal to revision D1's patched RTL, ``REVISION`` 0x02
     - ``make equiv-compact-place``, ``equiv-compact``, signoff-compact-2
   * - Spares as in revision D, 1 to 2% of the cells, spare flops on ungated leaves
     - 1,078 spares in 49 clusters (686 gates and flops, 1.5%), every unit within 224 um of each kind against 300 um,
       49 flops on ungated leaves within 268 um of their leaf driver
     - ``make spare-report-compact``
   * - Signals on Metal1 to Metal5, no TopMetal2, static drop at most 3%
     - no signal above Metal5, supply pins on TopMetal1, no TopMetal2 in the GDS; 0.064% VDD, 0.072% VSS at 25.66 mW
     - signoff-compact-2, ``make check-tm2-compact``
   * - Sustained eight-channel DSD256, testbench, mutants
     - 969 output bits per 1,000 cycles; revision D1's 12 bench runs pass on the RTL and both netlists, lines 99.7%, branches 98.9%, mutants 28 of 30 and 20 of 20
     - signoff-compact-2
   * - DRC, LVS, antennas, slew, capacitance, fanout
     - 0 DRC markers, LVS clean, no antenna violation, no electrical miss, worst clock slew 60.8 ps
     - signoff-compact-2

Layout pictures
---------------

``make doc-pictures`` draws these pictures from the routed layouts, all but the compact derivative's first
placement, which was drawn by the same script from a copy of the flow with the first cut's settings (Compact
derivative, first runs, ``compact_first.rst``). The layouts of one row's picture are drawn at one scale.

.. list-table::
   :header-rows: 1
   :widths: 34 48 18

   * - Picture
     - What it shows
     - Runs
   * - ``doc/dsrc_levels.png``
     - revision A, revision B and the compact derivative side by side, the README's picture
     - route-1, revb-1, compact-25
   * - ``doc/dsrc_revisions.png``
     - revisions A and B side by side, with the FIR group's two macro rows in the south-west, the resampler's rows
       above them, the burst engine in the east column and the ring node under the north pins (revision C looks
       like revision B at this scale)
     - route-1, revb-1
   * - ``doc/dsrc_revc_eco.png``
     - revision C's 168 added and 86 removed cells
     - revc-3
   * - ``doc/dsrc_160_grade.png``
     - revision A beside the speed grade, whose memories, grid and pins are revision A's
     - route-1, 160-1
   * - ``doc/dsrc_revd_spares.png``
     - revision D's spares by kind
     - revd-1
   * - ``doc/dsrc_revd1_fix.png``, ``doc/dsrc_revd1_fix_zoom.png``
     - revision D1's changed nets by layer and the spares it uses
     - revd1-10
   * - ``doc/dsrc_compact_revb.png``
     - revision B beside the compact derivative, whose four memory rows are stacked from the south edge with the
       resampler's rows 100 um from the west edge, and whose burst engine, ring node and loader stand in the band
       over them and the strip east of them
     - revb-1, compact-25
   * - ``doc/dsrc_compact_congestion_first.png``, ``doc/dsrc_compact_congestion_groute.png``
     - the global routes' use of Metal2 and Metal4 in the compact derivative's first placement and in its
       signed-off layout
     - compact-1, compact-25
