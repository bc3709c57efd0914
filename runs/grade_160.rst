Speed grade 160 MHz, trial and sign-off
=======================================

Runs 160-0 and 160-1 (revision A's flow at a 6.25 ns core period, ``make g160-gds``), the path class reports
of run 160-1 (``make g160-path-classes``), and the whole sign-off runs signoff-160-1 and signoff-160-2. Run
160-1 is the layout that was signed off, built at commit a3700c0. Its routed DEF has the MD5 sum
b8b2e49d52aea0d139fc2296b3a26d20, and ``make g160-gds`` gives the same file on every run.

Trial
-----

Run 160-0 changed nothing but the constraints: the grade's SDC files at 6.25 ns, read by revision A's
synthesis and layout scripts. Synthesis met 6.25 ns by its own estimate with 0.04 ns to spare, for 34,314
cells against revision A's 33,356. The larger netlist made the floorplan compute a larger die::

   Die 2328.48 x 1455.30 um, core 2308.32 x 1432.62 um, utilization 41.9%

That die is not revision A's (2316.38 x 1447.74 um), so the grade could not drop into revision A's place,
and the west pins, which follow the memory channels, would move with it. The run reached global routing
with setup +0.013 ns after repair, and it was not routed.

Run 160-1 adds ``flow/settings_160.tcl``, which gives the floorplan revision A's die and the two memory
channel widths that revision A's floorplan computes (153.38 and 361.28 um). The outline, memories, rows,
grid and pins are then revision A's::

   Die 2316.38 x 1447.74 um, core 2295.84 x 1425.06 um, utilization 42.4%
   FIR group: width 1434.82 um, channel 153.38 um, top 402.28 um
   Resampler group: width 1411.46 um, channel 361.28 um, top 1063.78 um

Synthesis at 6.25 ns gives the shaper 637 more cells (8,589) and the burst engine 209 more (643), which is
the faster tree of the loop. The other units are within 20 cells of revision A's.

Path classes
------------

``make g160-path-classes`` times every endpoint of ``func`` at the slow corner, with the scan flops, clock
gates, OCV and uncertainty in, on the databases of three stages: placement (ideal clocks, wires from the
placement, no timing repair yet), behind the tree (after the tree's setup and hold repair) and on global
routes (after the repair on them). It routes globally again for the last one, so its figures can differ a
little from the flow's own report of that stage. Worst setup slack in ns, with the failing endpoints in
brackets where there are any:

.. list-table:: Worst setup slack by path class (run 160-1, and revision A's global routes)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Class
     - Placement
     - Tree
     - Global routes
     - Revision A, global routes
   * - Shaper loop
     - +0.005
     - +0.202
     - +0.356
     - +0.943
   * - Resampler token stages
     - +0.421
     - +0.300
     - +0.362
     - +0.604
   * - CIC history
     - -0.083 (3)
     - +0.185
     - +0.356
     - +0.902
   * - Memory read (clock to output)
     - +0.070
     - +0.135
     - +0.263
     - +1.057
   * - Paths into the memories
     - +3.084
     - +2.731
     - +3.092
     - +3.479
   * - Link ports
     - +0.547
     - +0.311
     - +0.471
     - +1.087
   * - Scan chain ends
     - +0.772
     - +0.541
     - +1.191
     - +1.794
   * - Ring and core crossings (bounded)
     - +3.973
     - +4.095
     - +3.832
     - +5.146
   * - Reset release (recovery)
     - +1.848
     - +0.591
     - +0.484
     - +0.418
   * - Whole block
     - -0.083 (3)
     - +0.135
     - +0.263
     - +0.418

.. list-table:: Worst setup or recovery slack by unit (run 160-1, and revision A's global routes)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Unit
     - Placement
     - Tree
     - Global routes
     - Revision A, global routes
   * - ``u_burst`` (CIC, shaper, burst engine)
     - -0.083 (3)
     - +0.185
     - +0.356
     - +0.622
   * - ``u_resampler``
     - +0.070
     - +0.135
     - +0.263
     - +0.604
   * - ``u_fir``
     - +0.303
     - +0.264
     - +0.263
     - +0.600
   * - ``u_input``
     - +0.180
     - +0.342
     - +0.347
     - +0.418
   * - ``u_output``
     - +0.547
     - +0.311
     - +0.471
     - +0.621
   * - ``u_loader``
     - +1.854
     - +1.653
     - +1.393
     - +0.809
   * - ``u_ring``
     - +4.683
     - +4.098
     - +4.265
     - +5.927
   * - Output ports
     - +0.772
     - +0.541
     - +1.368
     - +2.098

Before any repair, three endpoints fail, all in the CIC's ``history3`` (-0.083 ns from ``capture_chan``
through the history multiplexer), and the shaper loop has only 5 ps. The tree stage's setup repair closes
both. On global routes nothing fails, and the wall is the memory reads: 226 of the 416 read endpoints lie
within 0.1 ns of the worst (``u_resampler.u_samp_even.u_sram/A_DOUT[31]`` at +0.263 ns). That is the
plan's SRAM read row, 0.41 ns with the 0.4 ns lead, less the wire and the derate on the clock branches.
Memory clocks are 0.366 ns early on average at the slow corner (``make clock-report-160``, limit 0.4 ns).

No class needed an RTL change, a different memory lead or a macro move, so no second attempt was made.

Routing and sign-off
--------------------

Detailed routing ended with no violation and no antenna violation. The flow's extracted timing::

   scene         setup_ns    tns_ns   hold_ns hold_tns_ns
   func_slow        0.244     0.000     0.168     0.000
   func_fast        1.780     0.000     0.061     0.000
   shift_slow       4.225     0.000     0.168     0.000
   shift_fast       5.384     0.000     0.061     0.000

Run signoff-160-1 passed every check but ``record``, because ``runs/signoff.csv`` had no row for
``dsrc_160`` yet. Run signoff-160-2, with ``--record``, gave SIGNOFF PASS. Its excerpt is in
``doc/signoff_excerpts/signoff-160-2.txt``::

   pass setup/func/slow_1p08V_125C: 0.30911 ns (at least 0), u_resampler.u_samp_even.u_sram/A_DOUT[30] to u_resampler.samp_even_word[30]$_DFF_P_/D
   pass recovery/func/slow_1p08V_125C: 0.92004 ns (at least 0), u_reset_sync_core.stage2$_DFF_PN0_/Q to u_fir.position[2]$_DFFE_PP0P_/RESET_B
   pass hold/func/fast_1p32V_m40C: 0.058655 ns (at least 0), u_resampler.load_data[0]$_DFF_P_/Q to u_resampler.u_coef_odd.u_sram/A_DIN[0]
   pass frozen ports, pins, pin_order, outline: 0 changes against revision A's routed DEF

The hold margin of the grade is 0.059 ns at the fast corner, on the write data of a coefficient memory, the
same kind of path that limits revision A (0.031 ns).

Before and after
----------------

Revision A's figures are those of its sign-off at release 1.1 (run release-3, the same layout as signoff-3).
Power is that of the workload run at each grade's own period, at the typical corner.

.. list-table:: Revision A and the 160 MHz grade
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision A, 7.272 ns
     - Grade, 6.25 ns
   * - Setup slack, slow, ``func``
     - +0.982 ns (resampler ``token4_scaled``)
     - +0.309 ns (SRAM read)
   * - Recovery slack, slow
     - +0.779 ns
     - +0.920 ns
   * - Hold slack, fast
     - +0.031 ns (SRAM ``A_DIN``)
     - +0.059 ns (SRAM ``A_DIN``)
   * - Failing endpoints at placement, before repair
     - 0
     - 3
   * - Failing endpoints on global routes, after repair
     - 0
     - 0
   * - Synthesized cells
     - 33,356 (33,342 counted by sign-off)
     - 34,314 (34,300 counted by sign-off)
   * - Logic cells without buffers and ties
     - 32,400
     - 33,451
   * - Placed standard cells, without fill
     - 42,581
     - 42,728
   * - Hold buffers added by the flow
     - 939
     - 1,038
   * - Cells resized against the synthesized netlist
     - not recorded
     - 23,995
   * - Cell area, utilization of the core
     - 814,691 um2, 44.8%
     - 818,215 um2, 44.9%
   * - Wire length
     - 2,662,412 um
     - 2,748,350 um
   * - Power on the workload, of it clock
     - 24.18 mW, 4.47 mW
     - 26.46 mW, 5.14 mW
   * - Static drop, ``VDD`` and ``VSS``
     - 0.089%, 0.088%
     - 0.056%, 0.059%
   * - ``clk_core`` tree: cells, levels to the registers (min, mean, max)
     - 1,303 cells, 8, 9.97, 11
     - 1,371 cells, 9, 10.42, 12
   * - ``clk_core`` insertion delay and skew at the registers, slow
     - 1.747 ns, 0.199 ns
     - 1.846 ns, 0.161 ns
   * - Worst clock slew, typical
     - 58.3 ps
     - 70.0 ps
   * - Output bits per 1,000 cycles, workload
     - 969
     - 969

The tree's cell counts and levels come from ``scripts/clock_report.tcl`` on the routed databases. The
grade's drop is lower than revision A's although its power is higher, for the reason given below.

Static drop
~~~~~~~~~~~

The files read are those of run signoff-3 for revision A (``build/signoff/dsrc``, whose ``report.json`` is the
one kept for signoff-3, with 24.18 mW and 0.0888%) and of run signoff-160-2 for the grade
(``build/signoff/dsrc_160``, 26.46 mW and 0.0591%). Both analyses are set up alike. Each loads both supplies
with exactly the reported power, instance by instance and the 14 memories included, at 1.2 V and with the same
layer resistances. The two feed files differ only in their title line, and ``scripts/chip_feeds.py`` writes
them again unchanged from the two routed DEFs. The grid is the same as well, with its 4,728 ``VDD`` and 4,697
``VSS`` via stacks from Metal1 up at the same places in both runs. The standard cells' current summed over
these stacks is 14.54 mA and 16.12 mA, which with the memories' current gives the reported power divided by
1.2 V.

The grade draws more current and drops more almost everywhere. Its mean ``VDD`` drop is 0.081 mV against
0.072 mV, and its 99th percentile 0.398 mV against 0.357 mV. Only the worst point is lower, and in each run
that point is set by a single cell.

The drop at a cell is mostly that of the via stack which feeds its Metal1 rail. In both runs it comes to about
18.5 mV per mA through the stack (1.066 mV for 57.5 uA, 0.662 mV for 35.9 uA, 0.591 mV for 31.9 uA), and the
TopMetal1 straps add at most a few tens of microvolts. Open rows have a stack every 75.6 um, so a cell shares
its current between two of them. The resampler's coefficient memories end 30.08 um short of its sample
memories, which leaves two gaps of rows, between ``u_coef_even`` and ``u_samp_even`` and between
``u_coef_odd`` and ``u_samp_odd`` (x 794.98 to 825.06 um). In these gaps every rail is a short piece fed by
one stack only, on the strap at x 808.52 um for ``VDD`` and 815.08 um for ``VSS``. Revision A's tree placed
two ``sg13g2_buf_16`` leaf buffers there. ``clkbuf_leaf_5_clk_core`` alone draws 57.3 uA, all of it through
the stack at (808.52, 476.28), and that gives the 1.066 mV. The grade's tree put no strong cell in the gaps,
so its largest current through one stack is 32.6 uA. Its worst point lies in an open row just below
``u_samp_even``, where a branch buffer of the tree and the resampler's sample registers share the stacks
at x 1169.18 and 1244.78 um.

The lower figure therefore follows from where the tree's strongest buffers were placed, and the grade gains no
margin from it. No fault was found in either analysis. A ``sg13g2_buf_16`` of the grade (64.2 uA at most)
placed in a gap would give about 1.19 mV (0.099%), far below the 3% limit.

.. list-table:: Static drop of revision A (signoff-3) and the grade (signoff-160-2)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision A
     - Grade
   * - Worst ``VDD`` drop, cell (location in um)
     - 1.066 mV, ``clkbuf_leaf_5_clk_core`` (808.6, 475.8)
     - 0.674 mV, ``clkbuf_9_6__f_clk_core`` (1212.0, 460.7)
   * - Worst ``VSS`` drop, cell (location in um)
     - 1.055 mV, ``clkbuf_0_u_resampler__00240_`` (800.6, 472.2)
     - 0.709 mV, ``clkbuf_leaf_106_clk_core`` (1184.3, 457.7)
   * - Largest current through one ``VDD`` stack
     - 57.5 uA at (808.52, 476.28), in a gap
     - 32.6 uA at (261.98, 219.24)
   * - Mean and 99th percentile ``VDD`` drop
     - 0.072 mV, 0.357 mV
     - 0.081 mV, 0.398 mV
   * - Current on each supply
     - 20.15 mA
     - 22.05 mA
   * - Memories, standard cells
     - 5.61 mA, 14.54 mA
     - 5.92 mA, 16.12 mA
   * - Clock tree buffers
     - 3.59 mA
     - 4.12 mA
   * - Share in the FIR group (y below 402 um)
     - 27.8%
     - 24.6%
   * - Share in the resampler group (y 402 to 1064 um)
     - 69.0%
     - 72.5%
   * - Share above the resampler group
     - 3.2%
     - 2.9%
   * - Share in the two gaps between resampler memories
     - 0.75% (95 cells)
     - 0.06% (16 cells)
   * - Feed points on TopMetal1
     - 470 ``VDD``, 441 ``VSS``
     - the same 470 and 441

The drop was not run again, and the figures come from the files that the two runs left. The power, and so
the drop, is the average over the whole bench run from reset. About three quarters of it comes before the
workload starts (1.228 of 1.690 ms, and 1.217 of 1.614 ms), and that part hardly shortens at the faster core
clock, so the drop during the workload alone was not computed for either level. Dynamic drop was not
analysed. Run release-3 left no files in this checkout. Its drop files were therefore not compared with
signoff-3's, beyond the two percentages in the table above, which agree.

Not checked here
----------------

The figures of the path class table come from global routes that the report builds again, not from the
flow's own routes. Revision A's cells resized against its synthesized netlist were not recorded at release
1.1, so the row has only the grade's figure.
