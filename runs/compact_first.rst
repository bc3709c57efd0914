Compact derivative, first runs
==============================

The compact derivative is revision D1's function in a die of 1.25 to 1 at 65% starting utilization, built from
synthesis by revision A's flow with its own floorplan, placement, spare, capture flop and routing scripts
(Gloxinia-DSRC specification, section Compact derivative). Each idea was judged at placement and global routing,
on the congestion map, the overflow at the memory rows' passages and the setup slack by path class. Detailed
routing started only once global routing was within a few tracks and setup met. Runs compact-1 to compact-6
and compact-13 were built in the checkout, the others in copies of it with the changed scripts, and compact-25
in a copy and then in the checkout, with the same routed DEF (MD5 ac7296d272f883e86373b857dd11cacc) in both.
Each flow run took 1 to 2 minutes on 8 threads.

First placement (run compact-1)
-------------------------------

The first cut stacked the rows flush with the core's west edge, with revision A's FIR gaps of 30, 5, 30 and 5 um
and one 60 um gap between the resampler's memories. Placement met setup but for the FIR's position logic
(-1.137 ns), which had spilled into the strip between the groups, and global routing after the tree ended 1,040
tracks short on 471 gcell edges. The first cut was built again later in a copy of the checkout with its
settings, and the heat map of that placement's global route (``scripts/congestion_map.tcl`` and
``scripts/congestion_picture.py``, as ``make doc/dsrc_compact_congestion_place.png`` runs them) shows Metal2 and
Metal4 full at the resampler rows' west end and in the one gap:

.. image:: ../doc/dsrc_compact_congestion_first.png

In run compact-6, about 170 of the nets over the upper resampler row's west end were the resampler's own, read
from the congestion report and the global routes: its later stages sit in the band, over its upper row, beside
the CIC, and its earlier stages in its channel. In the first cut these crossings ran through the die's 10 um west
margin, 35 and 36 nets over the two resampler rows there, at 104% and 109% of the tracks
(``scripts/row_crossings.py`` on the rebuilt first cut).

Runs
----

.. list-table:: Runs of the derivative, judged at placement and global routing (slow corner, ``func``)
   :header-rows: 1
   :widths: 11 41 12 16 20

   * - Run
     - Change against the run before
     - Placed WNS (ns)
     - Global route overflow (tracks on edges)
     - Setup after global-route repair (ns), result
   * - compact-1
     - First cut: rows flush with the core's west edge, FIR gaps 30, 5, 30, 5 um, one 60 um resampler gap, ring region only
     - -1.137
     - 1,040 on 471
     - -1.417. FIR control spilled into the strip between the groups, and the resampler's nets crossed its upper row through the die's 10 um west margin.
   * - compact-2
     - One region for the burst engine over the band and the east strip
     - stopped
     - -
     - The placer takes a region of two boxes as their bounding box, which holds the resampler channel, and one spare tile came out empty.
   * - compact-3
     - Resampler rows from x 40 (west gap 30 um), middle gap 50 um
     - +0.064
     - 885 on 452
     - -0.767. The demand moved into the west gap.
   * - compact-4
     - Regions for the FIR group and the resampler group, taken after the scan swap
     - -6.835
     - 20,748
     - Stopped at global routing. The regions keep every other cell out, the tree's buffers too: clock skew 2.1 ns and 0.95 ns slew.
   * - compact-5
     - compact-3 with a west gap of 60 um and a middle gap of 40 um
     - +0.023
     - 480 on 284
     - -1.111
   * - compact-6
     - compact-5 with a placement density of 0.70
     - -0.348
     - 1,189 on 596
     - -1.111. Denser placement kept no more of the resampler below its upper row.
   * - compact-7
     - compact-5 with the resampler channel sized at 45%
     - +0.024
     - over the west gap
     - -0.769. The band lost 90 um and the crossings stayed.
   * - compact-8
     - compact-5 with the sample memories west of the coefficient memories
     - -0.341
     - 838 on 506
     - -1.363. The crossings do not follow one memory.
   * - compact-9
     - compact-5 with a placement blockage in the west gap beside both resampler rows
     - +0.033
     - 511 on 377
     - +0.067
   * - compact-10
     - compact-5 with a west gap of 100 um, no blockage
     - -1.248
     - 106 on 91
     - +0.522
   * - compact-11
     - West gap of 100 um with the blockage
     - -0.085
     - 13 on 12
     - +0.303. Routed in detail as compact-13.
   * - compact-12
     - West gap of 80 um with the blockage
     - -0.167
     - 34 on 32
     - +0.464
   * - compact-13
     - compact-11 routed in detail
     - -
     - -
     - 0 DRC after routing, setup +0.042 ns and hold +0.064 ns at the fast corner. Sign-off run signoff-compact-1 failed on slack: -0.022 ns in the shaper loop.
   * - compact-14
     - A soft region for the shaper at the band's east end
     - -2.780
     - congested
     - The placer keeps a soft region's cells inside it as it does a fence's.
   * - compact-15
     - A spare cluster of its own in the ring region, 31 clusters
     - -0.085
     - 23 on 23
     - -0.141. Coefficient reads failed: their capture flops lay in the band.
   * - compact-16
     - A placement blockage over the east strip beside the resampler rows
     - -0.235
     - 510 on 317
     - -2.138
   * - compact-17
     - Ring region and ring pins at the west end of the north edge
     - -0.148
     - 640 on 383
     - +0.017
   * - compact-18
     - compact-15 with the capture flops fixed at their memory pins
     - -0.113
     - 99 on 87
     - +0.440
   * - compact-19
     - compact-18 with FIR gaps of 40, 5, 40 and 5 um
     - -
     - 16 on 13
     - +0.481. Routed in detail: -0.053 ns in the shaper loop, hold +0.051 ns.
   * - compact-20
     - compact-19 without register spreading in placement
     - -
     - 16 on 13
     - The same layout: the option changed nothing.
   * - compact-21
     - compact-19 with 8 by 6 spare tiles (49 clusters)
     - -
     - 649 on 398
     - +0.597, routed +0.544. Rejected: the die grew by a row to 2,204,613 um2, over the slot.
   * - compact-22
     - The die taken from the slot's area, 345 rows
     - +0.195
     - 18 on 16
     - +0.368, routed +0.091 ns: the slack fell by 0.28 ns from global to detailed routing.
   * - compact-23
     - compact-22 with setup and hold repair on the extracted wires in the routing stage
     - +0.195
     - 18 on 16
     - Routed +0.231 ns, hold +0.076 ns, 0 DRC.
   * - compact-24
     - Every cluster in the ring region with its flop on ``clk_ring``
     - +0.195
     - 16 on 15
     - Routed +0.371 ns, hold +0.077 ns, 0 DRC. The clock report found the memories 0.415 ns ahead of the registers' mean, over the 0.4 ns limit.
   * - compact-25
     - The memory clock steps stop at 0.35 ns
     - +0.195
     - 18 on 17
     - Routed +0.441 ns, hold +0.089 ns, 0 DRC, clock report passes. Signed off as signoff-compact-2.


Three floorplans were tried in the end: the first cut, compact-5 with a west gap of 60 um, and compact-11 on with
a west gap of 100 um kept free of cells. Fences for the units (compact-2, compact-4, compact-14) did worse in
every case, because the placer's regions keep out the cells that the tree and the repairs add later, and the
placer draws a region of two boxes as one. Denser placement, a larger resampler channel and moving the ring
region (compact-6, compact-7, compact-17) each moved the load but did not cut it.

Three changes closed the derivative. The 100 um west gap under a placement blockage gave the resampler's own
crossings their tracks (compact-11). Fixing the 416 capture flops beside their memory pins before global
placement brought the coefficient reads, which had failed on the wire from the band in compact-15, to the +1.0 to +1.2 ns that every memory read keeps in compact-25. Repair
of setup and hold on the extracted wires in the routing stage took back the 0.28 ns that detailed routing lost
against global routing (compact-23). The memory clock steps stop at 0.35 ns, because the tree's registers sit
later on average than in revision A, and 0.4 ns of steps put the memories 0.415 ns ahead of them (compact-24).

Path classes of run compact-25 (``make cmp-path-classes``, slow corner, ``func``):

.. list-table:: Setup slack by path class (ns)
   :header-rows: 1

   * - Class
     - Placement
     - Behind the tree
     - Global routes
   * - Shaper loop
     - +0.248
     - +0.705
     - +0.526
   * - Resampler token stages
     - +0.270
     - +0.777
     - +0.249
   * - CIC history
     - +0.195
     - +0.767
     - +0.889
   * - Memory reads
     - +1.182
     - +0.998
     - +1.118
   * - Link ports
     - +1.138
     - +0.620
     - +0.977
   * - Memory address, data and enable inputs
     - +3.787
     - +3.050
     - +3.106

``scripts/path_classes.tcl`` routes globally again for its last column, so that column differs from the flow's
own report of the global routing stage (+0.368 ns).

Sign-off
--------

Run signoff-compact-1 on the layout of run compact-13, without the routing stage's repair, failed on two
checks: ``slack`` at -0.022 ns in the shaper loop (the flow's extraction had read +0.042 ns) and ``record``,
which had no row for the level yet. Its other 29 checks passed, DRC and LVS among them. Run signoff-compact-2
on the layout of run compact-25, with ``--record``, wrote the level's row into ``runs/signoff.csv`` and passed
30 checks in 2,325 s, peaking at 12.5 GiB::

    PASS  slack        42 of 42 items passed
          setup/func/slow_1p08V_125C  0.44402 ns, u_burst.u_shaper.state[58]$_DFF_P_/Q_N to ...sign_copy[2]$_DFF_P_/D
          hold/func/fast_1p32V_m40C   0.084612 ns, u_input.queue_head[31]$_DFFE_PP_/Q_N to ...u_hist_odd.u_sram/A_DIN[31]
    PASS  ir           drop/VDD 0.063833 %, drop/VSS 0.072083 % (at most 3), 295 and 294 feed points
    PASS  goals        969 (at least 715), die_area_um2 2.1963e+06 (at most 2.197e+06), logic_cells 32202
    PASS  mutants      28 of 30 caught, control 20 of 20
    SIGNOFF PASS dsrc_compact: 30 passed; not applicable: frozen, levels, faults, record

The own checks pass on the same layout: the scan shift through all 8 chains, the clock report in both modes at
both corners (memories 0.373 ns ahead of the registers' mean at the slow corner, against 0.4 ns), the floorplan
check with 10 of 10 targets and its case under 65%, TopMetal2, the equivalence of the routed netlist with revision
D1's patched RTL, and the spare report with its clock cases. The kit's antenna deck, made stricter as its notes
describe, finds no marker in the GDS (run antenna-5, 1,322 s).

Against revision D
------------------

Figures of revision D from run signoff-revd-2 and ``runs/revd_first.rst``, of the derivative from run
signoff-compact-2 and run compact-25. Cells are counted by ``scripts/cell_census.py`` on the routed DEFs.

.. list-table:: Revision D and the compact derivative
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision D
     - Compact derivative
   * - Die (um), area (um2)
     - 2316.38 x 1302.965, 3,018,162
     - 1656.90 x 1325.52, 2,196,254
   * - Core area (um2)
     - 2,959,292
     - 2,133,925
   * - Utilization at the floorplan, routed
     - 42.1% (revision A's floorplan), 50.0%
     - 65.33%, 70.5%
   * - Cells without fill
     - 43,499
     - 46,069
   * - Logic gates, buffers and inverters, flops, clock gates, ties, diodes
     - 23,354, 11,025, 6,850, 80, 1,350, 4
     - 23,368, 13,341, 6,850, 80, 1,350, 2
   * - Spares
     - 836 in 38 clusters, flops tied
     - 1,078 in 49 clusters, flops on ungated leaves
   * - Fill cells
     - 120,748
     - 60,513
   * - Wire length
     - 2.70 m
     - 3.02 m
   * - Global-route overflow before detailed routing
     - 0 (revision A)
     - 18 tracks on 17 gcell edges
   * - Setup slack, slow corner, and its path
     - +0.760 ns (recovery), setup +0.981 ns
     - +0.444 ns, the shaper loop; recovery +3.139 ns
   * - Hold slack, fast corner
     - +0.0318 ns
     - +0.085 ns
   * - ``clk_core`` tree cells, levels
     - 1,303, 8 to 11 (revision D1)
     - 1,414, 6 to 10
   * - ``clk_core`` registers' insertion delay, slow corner, and spread
     - 1.572 to 1.725 ns, 0.152 ns (revision D1)
     - 1.694 to 1.979 ns, 0.284 ns
   * - Memories ahead of the registers' mean
     - 0.350 ns (revision D1)
     - 0.373 ns
   * - Power on the workload, typical corner
     - 24.29 mW
     - 25.66 mW
   * - Static drop, VDD and VSS
     - 0.089%
     - 0.064%, 0.072%
   * - DRC, LVS
     - clean
     - clean

The derivative's power is 6% over revision D's, from the 2,300 more buffers and inverters of its repairs, the
longer wires and the 49 spare flops on the clock. Its static drop is lower than revision D's, although the logic's
power density is about 1.5 times higher and the feed points stand about as densely (295 and 294 against 408 and
410 on a die 37% larger). Why was not analysed.

Not run or not checked
----------------------

* The memory rows' passages were sized by trial at global routing, not by a model of the crossings. The fullest
  are the 100 um west gap beside the upper resampler row (97%), the 40 um gap beside the lower one (96%) and the
  5 um gap between ``table6`` and ``table7`` (100%), and global routing ends 18 tracks short on 17 gcell edges,
  which detailed routing cleared.
* The noise shaper does not fit into the band, and part of it sits in the east ends of the channels, on both
  sides of the lower resampler row. Its loop closes (+0.526 ns on global routes), but it has less margin than in
  revision A (+0.98 ns).
* The ring region holds only the gates of the ring node and the loader, at 8.5% of its rows, because the scan
  swap rebuilds the flops after the region took its members, and no other cell may stand in it. About 60,000 um2
  of the band is therefore idle.
* The routing stage's hold repair added 904 buffers against 7 endpoints under 0 ns on its extraction, because it
  pads every end under its 0.03 ns margin.
* Whether Metal2 and Metal3 near the spare clusters leave a metal fix enough tracks was not measured, and no
  trial fix was routed on the derivative.
* Hold was not tabulated by path class. Its worst ends are memory write data at the fast corner (+0.085 ns at
  sign-off), as in revision D.
* Placement at this density is sensitive to small changes: the spare count or one flop's clock net moved the
  routed setup slack by up to 0.6 ns between runs (compact-19 to compact-24). With the repair on extracted wires
  the three runs that had it ended at +0.23 to +0.44 ns (compact-23 to compact-25).
