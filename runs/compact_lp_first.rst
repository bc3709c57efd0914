Low-power spin, first runs
==========================

The low-power spin is the compact derivative at 10% less power, in the compact's die, pins and feed points
(Gloxinia-DSRC specification, section Low-power spin of the compact derivative). Each idea was judged at placement,
behind the tree and at global routing by setup by path class, and on routed layouts that met timing by sign-off's
power check alone (``signoff run signoff/dsrc_compact_lp.toml --only power``, about 4 minutes). The flow has no
power estimate of its own at placement: the workload's activity on a gate netlist comes from sign-off's gate-level
run of the workload, which the flow does not have. Runs lp-1 to lp-4 were built in the checkout, lp-5 to lp-9 in a
copy of it with its own build folder, and lp-8 and lp-9 then in the checkout with the same routed DEFs in both (lp-9:
MD5 e0174e8a3db64db0eaf22d308c049f22). Each flow run took about 2 minutes on 8 threads.

Where the compact's power goes
------------------------------

``scripts/power_parts.py`` on the compact's run signoff-compact-2 (``make power-parts-compact POWER_RUN=...``)
gives registers 10.874 mW, memories 6.722 mW, clock trees 4.563 mW, clock gates 0.171 mW and other logic
3.333 mW. 1,105 flops are clocked in an average cycle. 738 are clocked in every cycle and change 8.5 values a cycle
among them, and the 1,520 shaper bank flops and 768 CIC bank flops, whose clocks are stopped, draw 1.44 mW from
data inputs that follow the loop and the integrators. Every memory read is captured: reads per 1,000 cycles are at
most the capture register's clocked cycles on each memory. The specification's section Low-power spin of the
compact derivative has the tables by unit and by memory.

Runs
----

.. list-table:: Runs of the spin (slow corner, ``func``; power by sign-off's power check on the routed layout)
   :header-rows: 1
   :widths: 8 40 18 16 18

   * - Run
     - Change
     - Global routes
     - Routed setup, hold (flow)
     - Power
   * - lp-1
     - Clock gates inferred by synthesis (80 gates, 538 bits), the compact's die and pins, ring region with its
       flops, placement from scratch
     - 1,892 tracks over, shaper loop -1.94 ns
     - not routed
     -
   * - lp-2
     - Placement started from the compact's placed registers (6,434 by name)
     - 391 tracks over
     - +0.205, +0.089
     - not run: one feed point more than the compact
   * - lp-3
     - Memories at the compact's places (channels 123.14 and 278.12 um)
     - 391 tracks over
     - +0.465, +0.082
     - 25.417 mW
   * - lp-4
     - RTL patch: idle banks' write buses held low, loader and link copies loaded only on a transfer (99 gates,
       678 bits)
     - not recorded
     - +0.125, +0.040
     - 23.053 mW
   * - lp-5
     - Seed matches registers by name without the cell kind (6,434 of 6,434 flops that are not fixed, against
       3,979 in lp-4); second load repair in the routing stage
     - 867 tracks over
     - +0.057, +0.089
     - 22.781 mW
   * - lp-6
     - The loader's access copy kept out of the ring region; routing-stage hold margin 0.065 ns
     - not recorded
     - +0.255, +0.105
     - 23.225 mW
   * - lp-7
     - lp-6 with a clock tree of buffers up to ``sg13g2_buf_8``
     - not recorded
     - +0.610, +0.091
     - 23.185 mW
   * - lp-8
     - lp-5 with the routing-stage hold margin of 0.065 ns
     - 867 tracks over
     - +0.058, +0.087
     - 22.789 mW
   * - lp-9
     - lp-8 with the routed layout's repair against sign-off's slow corner (``flow/compact_lp/route_eco.tcl``)
     - 867 tracks over
     - +0.444, +0.091
     - 22.869 mW (signoff-lp-3)

lp-1. Started from scratch, the placer put the noise shaper in the west, over the resampler rows' west passage, and
the resampler's later stages in the east, the reverse of the compact's arrangement. The global routes ran 1,892
tracks over the adjusted capacity, mostly in the west passage, and the shaper loop read -1.94 ns after the global
route's repair. Since the spin's netlist differs from the compact's only by gates and enables, the next runs start
the placer from the compact's placed registers.

lp-2 and lp-3. With the seed the units came back to the compact's places (the shaper's centre at x 1,348 um and
y 546 um, the compact's at 1,347 and 518). The memory channels were still computed from the spin's unit areas, one
row lower each, so nine memories moved by 3.78 um. A TopMetal1 VSS strap at x 910.2 um then crossed the chip's VSS
line at y 425 um, which the compact's memory cuts, and the spin had one feed point more. The channels are now the
compact's. lp-3 drew 25.417 mW: the gates alone saved 0.25 mW of the 2.57 mW needed.

.. list-table:: Power by part, mW (sign-off's power check, ``scripts/power_parts.py``)
   :header-rows: 1

   * - Part
     - Compact (signoff-compact-2)
     - lp-3
     - lp-4
     - lp-5
     - lp-6
     - lp-7
     - lp-8
     - lp-9
   * - Registers
     - 10.874
     - 10.230
     - 8.176
     - 8.309
     - 8.268
     - 8.319
     - 8.309
     - 8.253
   * - Memories
     - 6.722
     - 6.723
     - 6.722
     - 6.722
     - 6.722
     - 6.722
     - 6.722
     - 6.722
   * - Clock trees
     - 4.563
     - 4.628
     - 4.835
     - 4.279
     - 4.822
     - 4.718
     - 4.279
     - 4.283
   * - Clock gates
     - 0.171
     - 0.285
     - 0.329
     - 0.326
     - 0.328
     - 0.327
     - 0.326
     - 0.326
   * - Other logic
     - 3.333
     - 3.551
     - 2.991
     - 3.146
     - 3.086
     - 3.099
     - 3.153
     - 3.286
   * - Total
     - 25.663
     - 25.417
     - 23.053
     - 22.781
     - 23.225
     - 23.185
     - 22.789
     - 22.869
   * - Registers clocked in an average cycle
     - 1,105
     - 933
     - 800
     - 800
     - 800
     - 800
     - 800
     - 800

lp-3 against the compact: the registers drew 0.64 mW less, but the 80 new gates drew 0.11 mW, the tree 0.07 mW
more with the gates and their buffers as new sinks, and other logic 0.22 mW more, the enables that now drive the
gates among it. The first budget had counted each gate's own clock pin only. lp-4 against lp-3: the patch took
2.05 mW from the registers and 0.56 mW from other logic, since the banks' write buses no longer switch with the loop
and the integrators (their 474 drivers drew 0.18 mW in the compact), while the tree drew 0.21 mW more.

lp-4 went to sign-off (signoff-lp-1) and failed one check: ``max_cap13606/X`` drove 302.8 fF against 300 fF at the
slow corner, in both modes. It lies on the loader's access copy (``u_loader.ld_wdata[59]`` to
``u_resampler.load_data[59]``): the ring region now takes the loader's flops, and the copy's 77 nets to the FIR's
and resampler's copies grew from 5,989 to 22,290 um of first-segment wire. The routing stage had seen the load
over its limit after the last detailed route (0.34 pF with 12% added) and gone on. It now repairs such loads once
more, routes their nets again and stops if any is left (``flow/compact/route.tcl``, which the compact's layout
passes through unchanged). Its setup was +0.077 ns in the shaper loop and hold +0.021 ns at the fast corner, on
the write data of ``u_samp_even``.

lp-5. lp-4's seed had matched only 3,979 flops, because the patch turned the bank flops into flops with a
synchronous clear and so changed the cell kind in their names. Matching by name alone seeds every flop that is not
fixed. The tree came out 0.56 mW cheaper, with 21 ``sg13g2_buf_16`` in its free-running part against 28, and the
power fell to 22.781 mW. No load was left over its limit after the routing stage.

lp-6 and lp-7. Two fixes of the review went in together: the loader's access copy stayed out of the ring region,
and the routing stage repaired hold to the 0.065 ns that the measured difference between the flow and sign-off asks
for (section Hold margin below). The placement around the loader moved, the tree's builder took 36 ``buf_16`` and
the tree drew 0.54 mW more, 23.225 mW in all. A tree held to ``buf_8`` (lp-7) took 280 free-running buffers
against 191 and drew about as much (4.72 mW). The tree's power follows the sinks' placement, which the seed
fixes, and not the buffer sizes.

lp-8 keeps lp-5's placement and tree and repairs hold at the routing stage to 0.065 ns. The routing stage added
820 hold buffers more than lp-5's (3,946 in all), for 0.008 mW. The access copy stays in the ring region, and the
routing stage's second repair answers its loads.

lp-8 went to sign-off (signoff-lp-2) and failed two checks: setup in the shaper loop by 0.076 ns
(``state[81]`` to ``sign_copy[3]``, 5 endpoints), where the flow's last report had read +0.058 ns, and the clock
slew of ``u_burst.u_shaper.bank[0].saved[134]`` at 202 ps against 150 at the typical corner. That register stands
above the lower resampler row, and its leaf buffer below it, so the leaf net runs round the row. The run was
stopped in its DRC and mutant checks, once these had failed. lp-9 adds the repair of the routed layout against
sign-off's slow corner: with 12% more capacitance the flow read -0.352 ns and one clock pin at 0.231 ns, and after
one buffer at that register and a second setup and hold repair it read +0.215 ns and none::

   Routed layout: 1 register clock pins over 0.160 ns, worst setup -0.352 ns with the added capacitance
   Clock edge buffers inserted: 1
   Repaired layout: 0 register clock pins over 0.160 ns, worst setup 0.215 ns

signoff-lp-3 gave SIGNOFF PASS on lp-9 (``doc/signoff_excerpts/signoff-lp-3.txt``): 22.869 mW, setup +0.431 ns,
hold +0.098 ns, clock slew at most 69 ps, drop 0.077%, 31 checks passed. The own checks pass on the same layout:
the scan shift through all 8 chains, the clock report at both corners in both modes, the floorplan check (12 of 12,
and its moved-pin case), the comparison with the compact (and its four cases), TopMetal2, the spare report and its
clock cases, the equivalence of the placed and routed netlists with the patched RTL, and the four-state check. The
kit's antenna deck, made stricter as its notes describe, finds no marker in the spin's GDS (run antenna-6,
1,036 s).

.. image:: ../doc/dsrc_compact_lp.png

The compact derivative (left, run compact-25) and the spin (right, run lp-9) at one scale. The ring region under
the north pins holds the ring node's and the loader's flops in the spin.

Hold margin
-----------

``make hold-margin-compact`` times every endpoint of the compact's routed layout at the fast corner as the routing
stage does (``scripts/hold_ends.tcl``) and compares it with sign-off's timing of run signoff-compact-2
(``scripts/hold_margin.py``)::

   hold_margin: 14818 flow and 14267 sign-off endpoints, 6908 in common under 0.200 ns at sign-off
   flow minus sign-off: mean -6.7 ps, largest +63.7 ps, smallest -60.5 ps
     99.0% of endpoints are within +34.2 ps
     99.9% of endpoints are within +51.5 ps

The flow reads up to 63.7 ps better than sign-off, so the spin's routing stage repairs every end under 0.065 ns,
and the clock stage keeps 0.1 ns for all ends, the memories' inputs among them.

Setup by path class
-------------------

.. list-table:: Setup slack by path class, slow corner, ``func`` (ns, ``make path-classes``)
   :header-rows: 1

   * - Class
     - Compact placed
     - Spin placed
     - Compact behind the tree
     - Spin behind the tree
     - Compact global routes
     - Spin global routes
   * - Shaper loop
     - +0.248
     - -0.161
     - +0.705
     - +0.625
     - +0.526
     - -0.040
   * - Resampler token stages
     - +0.270
     - +0.171
     - +0.777
     - +0.586
     - +0.249
     - +0.481
   * - CIC history
     - +0.195
     - +0.370
     - +0.767
     - +0.588
     - +0.889
     - +0.754
   * - Memory read
     - +1.182
     - +1.182
     - +0.998
     - +1.054
     - +1.118
     - +1.019

The spin's figures are those of runs lp-8 and lp-9, which differ only in the routing stage.
``scripts/path_classes.tcl`` routes globally again for its figures on global routes, so they differ from the
flow's own global-route stage. The routing stage repairs setup on extracted wires with 0.1 ns of margin, as in the
compact.

Against the compact derivative
------------------------------

Figures of the compact from run signoff-compact-2 and run compact-25, of the spin from run signoff-lp-3 and run
lp-9. Cells are counted by ``scripts/cell_census.py`` on the routed DEFs, buffers by the name that the flow gives
them, and the trees by ``make clock-report-compact`` and ``make clock-report-lp``.

.. list-table:: The compact derivative and the spin
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Compact derivative
     - Spin
   * - Power on the workload, typical corner
     - 25.66 mW
     - 22.87 mW
   * - Registers, memories, clock trees, gates, other logic
     - 10.87, 6.72, 4.56, 0.17, 3.33 mW
     - 8.25, 6.72, 4.28, 0.33, 3.29 mW
   * - Resampler, FIR, shaper, CIC, input, the rest, spares
     - 11.81, 4.34, 4.15, 1.55, 1.49, 1.74, 0.57 mW
     - 11.16, 4.10, 3.25, 1.26, 1.25, 1.35, 0.49 mW
   * - Clock gates, flops behind any gate
     - 80, 6,108 (1,105 clocked in an average cycle)
     - 179 (99 inferred), 6,460, 681 of them behind inferred gates (800 clocked in an average cycle)
   * - Memory reads per 1,000 cycles (FIR table, history, coefficients, samples)
     - 81.5, 101.9, 155, 174.2
     - the same
   * - ``clk_core`` tree cells, levels
     - 1,414, 6 to 10
     - 1,432, 9 to 12
   * - Registers' insertion delay at slow, spread; memories' lead
     - 1.694 to 1.979 ns, 0.284 ns; 0.373 ns
     - 1.771 to 2.117 ns, 0.346 ns; 0.349 ns
   * - Logic gates, buffers and inverters, flops, clock gates, ties, diodes
     - 23,368, 13,341, 6,850, 80, 1,350, 2
     - 22,594, 15,089, 6,850, 179, 1,350, 3
   * - Hold buffers, timing-repair buffers, tree buffers
     - 3,126, 5,958, 1,411
     - 5,178, 5,680, 1,312
   * - Utilization at the floorplan, routed
     - 65.33%, 70.5%
     - 65.02%, 71.1%
   * - Wire length
     - 3.02 m
     - 3.14 m
   * - Global-route overflow before detailed routing
     - 18 tracks on 17 gcell edges
     - 867 tracks on 433 gcell edges
   * - Setup, slow corner
     - +0.444 ns, the shaper loop
     - +0.431 ns, the shaper loop
   * - Hold, fast corner
     - +0.085 ns
     - +0.098 ns
   * - Static drop, VDD and VSS
     - 0.064%, 0.072%
     - 0.077%, 0.076%
   * - DRC, LVS
     - clean
     - clean

The flops behind a gate count those of the RTL's gates and of the inferred ones (``runs/power_banks_compact.csv``,
``runs/power_banks_lp.csv``, generated by ``scripts/power_parts.py``). The spin's global routes end 867 tracks over
the derated capacity where the compact's ended 18 over, and detailed routing clears both.

Not run or not checked
----------------------

* The flow has no power estimate of its own with the workload's activity: every idea was judged on its routed
  layout by sign-off's power check alone, which takes about 4 minutes.
* The review of the specification's section was made after the spin's first four layouts and its first sign-off,
  not before the scripts.
* Setup by path class was measured on the final placement, tree and global routes only, not for every run, and hold
  was not split by path class; the runs were judged by the flow's stage reports and sign-off's figures.
* The clock tree's power moves by up to 0.54 mW between layouts whose registers are placed alike, with the tree
  builder's choice of buffers (runs lp-5 and lp-6). The spin's 0.22 mW below the goal rests on lp-9's tree.
* The plan's aim of tree levels and insertion delay no higher than the compact's is not met: two levels more, and
  the registers' mean insertion 0.065 ns later.
* The routing stage's hold margin of 0.065 ns added about 2,000 hold buffers over the compact's (5,178 against
  3,126), which hold repair without padding was meant to save.
* The ring region holds the loader's held access copy, whose 77 nets run to the FIR and the resampler far south; the
  routing stage repairs their loads. Keeping it out re-placed the loader and cost 0.54 mW of tree (run lp-6).
* The spin's global routes end 867 tracks over capacity, more than the compact's 18, mostly at the resampler rows'
  west passage; detailed routing clears them, but the passages were not sized again for the spin.
* Mutants 9 (``u_output.skid_valid`` stuck at 0 in the logic of ``u_loader.out_empty``) and 22
  (``u_fir.fifo_push`` stuck at 1) survive, as in the compact derivative.
