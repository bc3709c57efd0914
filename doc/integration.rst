Gloxinia-DSRC integration notes
===============================

Gloxinia-DSRC is a flat hard block in IHP SG13G2 that converts eight DSD streams between the 44.1 kHz and 48 kHz families. In the chip it is placed between the serial input port on its west side and the DAC-side output port on its east side, with the host audio interface to the north. Its behaviour at the ports and registers is given in Gloxinia-DSRC interface, and how it is built is given in Gloxinia-DSRC specification.

Five revisions, a speed grade, a compact derivative and its low-power spin ship. Revision A is the block as first built. Revision B (``dsrc_revb``) is for the chip's next stepping, in which the north neighbour grows into the northern tenth of the block's height. Revision B is made by a script on revision A's routed layout, so both have the same netlist, the same SRAM placement and the same west, east and south pins. They differ only in height, in the position of the north pins and in the length of the supply straps. Revision C (``dsrc_revc``) has revision B's outline, pins, SRAMs and grid, and adds a sticky overload flag for each channel, read at ring address 0x06 (section Revision C). Revision D (``dsrc_revd``) is revision C with spare cells, for the next stepping's base masks, and revision D1 (``dsrc_revd1``) is its first metal stepping (section Revisions D and D1). The compact derivative (``dsrc_compact``) has revision D1's function in a smaller outline of its own, for the smaller product of the chip family (section Compact derivative), and its low-power spin (``dsrc_compact_lp``) drops into the compact's place at 10% less power (section Low-power spin).

Note that the cell is named ``dsrc`` in every revision, in the DEF, the GDS, the LEF and the Liberty. Only the file names and Liberty library names of revisions B and C carry ``dsrc_revb`` and ``dsrc_revc``. A chip can therefore hold one revision but not two.


Outline
-------

The origin of every revision is the south-west corner of the die. The SRAMs fill the western 62% of the block up to y 1,064 um, the burst engine and output link take the east column, and the ring node sits under the north pins.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Die (um)
     - 2316.38 x 1447.74
     - 2316.38 x 1302.965
   * - Die area (um2)
     - 3,353,516
     - 3,018,162
   * - Core (um)
     - x 10.08 to 2305.92, y 11.34 to 1436.40
     - x 10.08 to 2305.92, y 11.34 to 1300.32
   * - Cell rows
     - 377
     - 341
   * - North band (no cells)
     - y 1302.97 to 1447.74
     - none
   * - Utilization, cells and SRAMs over the core
     - 44.8% (signoff-4)
     - 49.6% (``make clock-report-revb``)

Revision B's north edge is 0.9 of revision A's height, placed on the kit's 5 nm grid just below 1302.966 um.


The north band
--------------

The top-level floorplan keeps the strip above revision A's logic for the north neighbour, so that the neighbour can grow into it in a later stepping. Revision A therefore holds its northern 10% (144.8 um, from y 1302.97 um to the north edge) as a hard placement blockage. The band has no cells. It contains the wires of the 18 ring nets on their way to the north pins (Metal2 to Metal5), the Metal1 rails of the empty rows and the top ends of the TopMetal1 straps. Note that the hand-off LEF blocks the band like the rest of the outline, so the neighbour cannot use it while the chip holds revision A.

The same plan set the side pins. Every west and east pin of revision A lies below 0.72 of its height (1042.4 um), which is 80% of revision B's height, so that revision B could keep them where they are.

Revision B cedes the band. The script removed the band's rows and blockage, cut the TopMetal1 straps and supply pins at the new edge, moved each ring pin down by 144.775 um with its x, layer, shape and order unchanged, and routed the 18 ring nets again. It moved, added and removed no cell. ``make compare-revb`` on the two routed layouts reports 0 of 42,450 standard cells moved, the 14 SRAMs in place and the 96 west, east and south pins unchanged.

Because the band is gone, the cell rows of revision B reach close to the new north edge. The top row ends 2.645 um below it, and the well of its cells (NWell, on VDD) reaches to 2.255 um below it. In revision A the same cells lie 147.42 um below the north edge. Keep this in mind when you place the north neighbour against revision B (section Keep-outs and halos).


Pins
----

Every signal pin is a single rectangle that touches the die edge, 0.72 um deep and 0.20 um wide. The west, east and south pins are the same in both revisions. The north pins keep their x and move with the edge. The exact place of every pin is in the hand-off pin order (``NAME.pins.csv``, section Hand-off views).

.. list-table:: Signal pins by edge (pin centres)
   :header-rows: 1
   :widths: 10 44 8 22 16

   * - Edge
     - Ports, in order from south or west
     - Layer
     - Range (um)
     - Pitch (um)
   * - West
     - ``in_data[0]`` to ``in_data[31]``, ``in_chan[0]`` to ``in_chan[2]``, ``in_valid``, ``in_ready``
     - Metal3
     - y 136.92 to 276.36
     - 3.78 or 4.20
   * - East
     - ``out_data[0]`` to ``out_data[31]``, ``out_chan[0]`` to ``out_chan[2]``, ``out_valid``, ``out_ready``
     - Metal3
     - y 367.92 to 790.44
     - 11.34 or 11.76
   * - South
     - ``scan_in[0]`` to ``scan_in[7]``, ``rst_ring_n``, ``clk_ring``, ``scan_en``, ``test_mode``, ``clk_core``, ``rst_core_n``, ``scan_out[0]`` to ``scan_out[7]``
     - Metal4
     - x 1502.88 to 2248.32
     - 35.04 or 35.52
   * - North
     - ``ring_in_data[0]`` to ``ring_in_data[7]``, ``ring_in_frame``, ``ring_out_data[0]`` to ``ring_out_data[7]``, ``ring_out_frame``
     - Metal4
     - x 701.28 to 920.16, at y 1447.74 (A) or 1302.965 (B)
     - 12.48 or 12.96

The clocks, resets and test controls are the six pins in the middle of the south edge.

.. list-table:: Clock, reset and test pins on the south edge
   :header-rows: 1

   * - Port
     - x (um)
   * - ``rst_ring_n``
     - 1786.56
   * - ``clk_ring``
     - 1822.08
   * - ``scan_en``
     - 1857.60
   * - ``test_mode``
     - 1893.12
   * - ``clk_core``
     - 1928.64
   * - ``rst_core_n``
     - 1964.16

The block was timed with every input driven by ``sg13g2_buf_4`` and every output loaded with 20 fF. Link inputs go straight to flops and link outputs come from flops, so no path runs from port to port.


Revision C
----------

Revision C is revision B with one functional change, made as an ECO on revision B's routed layout. The register ring gains two read-only registers, and everything else at the ports is as in revision B.

.. list-table:: Registers added in revision C (Gloxinia-DSRC interface, section Registers)
   :header-rows: 1
   :widths: 12 16 12 60

   * - Address
     - Name
     - Reset
     - Bits
   * - 0x06
     - ``OVERLOAD``
     - 0x00
     - Bit ``k`` is set when the shaper clamps in a burst of channel ``k``. Sticky, cleared with ``STATUS.overload`` by a core reset or by writing 1 to ``CLEAR`` bit 1, kept by a ring reset.
   * - 0x07
     - ``REVISION``
     - 0x01
     - Reads 0x01 in revision C and 0x00 in revisions A and B, where the address is unmapped.

A console that finds ``STATUS.overload`` set reads ``OVERLOAD`` to learn which channels clamped, and only then writes ``CLEAR``. The flags cross to the ring clock one by one, so one read can show a clamp in ``STATUS.overload`` and not yet in ``OVERLOAD``, or the reverse, for one ``clk_ring`` cycle. The interface document gives the rules. Software that must run on every revision reads ``REVISION`` first and reads ``OVERLOAD`` only where it is not 0x00. On revisions A and B, ``OVERLOAD`` reads 0x00 whatever the flags.

For the chip, revision C changes nothing at the boundary. The pins, the outline, the SRAMs, the supply pins and the grid are revision B's, and ``make compare-revc`` finds all 116 pins in place. The pin order view equals revision B's apart from its title line, the supply feed points are revision B's, and the flat timing of the 74 link ports, from which the Liberty views are checked, is within 1.1 ps of revision B's in both modes at both corners. The hand-off views of revision C replace those of revision B in the chip. Inside, the ECO added 184 cells (27 scan flops, 138 gates copied from the patched netlist and 19 repair buffers) and removed 73. Most lie by the ring node, and five synchronisers lie by the ring's reset synchroniser, on the clock leaves that had room (Gloxinia-DSRC specification, section Revision C). The scan chains 1, 2 and 7 are longer (section Scan). ``doc/dsrc_revc_eco.png`` shows where the cells went.

.. image:: dsrc_revc_eco.png
   :alt: Revision C's added cells (red, new flops yellow) and removed cells (blue) over its layout

Revisions D and D1
------------------

Revision D (``dsrc_revd``) is revision C with 858 spare cells, and it is the revision for the base masks of the chip's next stepping. Revision D1 (``dsrc_revd1``) is its first metal stepping. Both have revision B's outline and revision C's pins, pin order, SRAMs, supply pins and grid, so their views replace revision C's in the chip with no change at the boundary. ``make compare-revd`` and ``make compare-revd1`` find the outline, all 116 pins and the 14 SRAMs equal to the level each is made from, and their pin order views equal revision C's apart from the title line. Their feed points are revision C's.

Spare inventory. The spares stand in 39 clusters of 22 cells, placed in the fill so that every standard cell lies within 280 um of a cluster's centre and within 300 um of a spare of every kind (``make spare-report-revd``). Each cluster holds two ``sg13g2_inv_2``, one each of ``sg13g2_buf_2``, ``nand2_2``, ``nor2_2``, ``nand3_1``, ``nor3_2``, ``and2_2``, ``or2_2``, ``a21oi_2``, ``o21ai_1``, ``xor2_1``, ``mux2_2`` and ``sdfrbp_1``, five ``tielo``, one ``tiehi`` and two ``antennanp`` diodes. That is 546 gates and flops, 1.28% of revision C's 42,563 standard cells, and 858 cells in all. Fourteen clusters serve the resampler, eight the CIC, seven each the FIR and the noise shaper, and one each the input, the ring node and the loader. The list of every spare with its place is ``build/flow/revd/spare_cells.txt``, and ``doc/dsrc_revd_spares.png`` shows them by kind.

Every spare input is tied low, the flop's clock and reset included, so an unused flop sits in reset. The spares are outside the scan chains and their faults are not tested. The chains, their lengths and the scan ports are revision C's.

What a metal fix can change. A fix in a metal stepping may reconnect the pins of existing cells and spares and route new wires, on metal and via masks only. It cannot add, move or resize a cell, add a diode, or change a well, an implant, the poly or the contacts. Within a cluster's reach it can build a few gates of logic and one register. A fix that needs more gates of one kind than a cluster holds, or a second flop, reaches the next cluster, about twice as far, and its timing must be checked as such. A fix that uses the flop needs a clock leaf with room near its cluster. A change in the ports, the outline, the SRAMs or the grid is not possible in a metal stepping.

Revision D1. A start of the converter clears ``STATUS.overload`` and every ``OVERLOAD`` bit, and ``REVISION`` reads 0x02 (Gloxinia-DSRC interface, section Flags at a start in revision D1). The fix uses 8 spares of two clusters, by the loader and by the ring node, and changes 31 nets, 25 of which it connects and 6 of which the router moved to make way (``doc/dsrc_revd1_fix.png``). It adds, moves and resizes no cell. The chip tells revision D1 from revision D and C by ``REVISION``: 0x02 in revision D1, 0x01 in revisions C and D. Revisions C and D have the same function and cannot be told apart at the ports.

.. list-table:: Masks of revision D1 against revision D (``make mask-diff-revd1``)
   :header-rows: 1
   :widths: 30 70

   * - Masks
     - Revision D1
   * - Changed, the mask order of the stepping
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
   * - Unchanged
     - Activ, GatPoly, Cont, pSD, NWell and every other base layer, TopVia1, TopMetal1

The fix was meant to change Metal1 to Metal3 and Via1 to Via2 only. The router took two of the loader's nets and six of the ring's onto Metal4 or Metal5 and moved three other nets onto Metal4, so nine masks change (Gloxinia-DSRC specification, section Revisions D and D1). The hand-off views of revision D1 replace those of revision D in the chip as a set.

Speed grade 160 MHz
-------------------

The speed grade ``dsrc_160`` is revision A closed at a 6.25 ns core period, for the chip's faster part. It has revision A's function, registers, outline, pins, pin order, memories and supply pins, so it takes revision A's place in the chip with no change to the floorplan, the chip's TopMetal2 grid or the routing to the block. ``make compare-160`` finds the outline, all 116 pins and the 14 memories equal to revision A's routed DEF, and its pin order view equals revision A's apart from its title line. Inside, the cells and wires are its own, so its views replace revision A's as a set.

.. list-table:: What differs for the chip
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Revision A
     - Speed grade
   * - ``clk_core``
     - 7.272 ns (137.5 MHz)
     - 6.25 ns (160 MHz)
   * - ``clk_ring``, scan shift
     - 40 ns
     - 40 ns
   * - Port budgets outside the block
     - 2.9 ns west, 3.3 ns east, 20 ns ring
     - the same, so 1.02 ns less is left inside
   * - Constraints of the views
     - ``dsrc.func.sdc``, ``dsrc.shift.sdc``
     - ``dsrc_160.func.sdc`` at 6.25 ns, with the crossing and reset bounds at 6.25 ns; ``dsrc_160.shift.sdc``
   * - Timing views
     - ``dsrc.*.lib``
     - ``dsrc_160.*.lib``; the cell is still named ``dsrc``
   * - Power on the workload, typical corner
     - 24.38 mW, of it 4.63 mW in the clock trees
     - 26.67 mW, of it 5.32 mW in the clock trees
   * - Static drop at the chip's TopMetal2 crossings
     - 0.073%
     - 0.088%

Time the chip at 6.25 ns with the grade's Liberty views, whose setup arcs, clock to output and port timing belong to its own layout. Revision A's views give the wrong figures for the grade even at 7.272 ns. The grade's link ports keep their registers at the pins, and its port registers sit within 0.070 ns of the mean clock arrival at the slow corner. The feed points of the drop analysis are revision A's 470 ``VDD`` and 441 ``VSS`` crossings. ``make handoff`` builds the grade's views into ``build/handoff/dsrc_160`` with the other three sets, and ``make handoff-160`` builds them alone.

Compact derivative
------------------

The compact derivative ``dsrc_compact`` is for the smaller product of the chip family. It has revision D1's function and register map, so ``REVISION`` reads 0x02 and every register, mode, delay and throughput figure of Gloxinia-DSRC interface holds as for revision D1, but it is a new layout in a smaller slot. Nothing of it is taken from revision D1's layout: its outline, pins, SRAM places, grid, feed points and views are its own.

.. list-table:: Outline and pins of the compact derivative (build/compact/route.def)
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Revision D1
     - Compact derivative
   * - Die (um)
     - 2316.38 x 1302.965
     - 1656.90 x 1325.52 (1.25 to 1)
   * - Die area (um2)
     - 3,018,162
     - 2,196,254
   * - Core (um)
     - x 10.08 to 2305.92, y 11.34 to 1300.32
     - x 10.08 to 1646.40, y 11.34 to 1315.44
   * - Utilization at the floorplan, cells, spares and SRAMs over the core
     - 50.0%
     - 65.27%
   * - Input link (west edge)
     - y 136.9 to 276.4 um
     - y 136.5 to 246.5 um
   * - Output link (east edge)
     - y 367.9 to 790.4 um
     - y 716.1 to 1,036.1 um
   * - Ring ports (north edge)
     - x 701.3 to 920.2 um
     - x 501.6 to 658.1 um
   * - Clocks, resets, scan (south edge)
     - x 1,502.9 to 2,248.3 um
     - x 1,553.3 to 1,624.8 um

The pin edges, layers, widths and order along each edge are revision D1's, and every west and east pin lies in the southern 80% of its edge (below 1,060.4 um). The exact place of every pin is in ``dsrc_compact.pins.csv``.

The SRAMs fill four rows across 89 to 92% of the width from the south edge up to y 950 um, and the logic of the burst engine, the ring node and the loader lies above them and in the strip east of them. The block's LEF obstructs Metal1 to TopMetal1 over the whole outline, as for the other levels, so the chip routes no wire across it.

Supply. The supply pins are the block's vertical TopMetal1 straps, 2.2 um wide at a 75.6 um pitch, as in the other levels, and the grid has no Metal5 over the logic. Sign-off feeds the straps at 295 VDD and 294 VSS points, the crossings with the chip's TopMetal2 grid of section Supply and the chip's TopMetal2 grid, with that grid's offsets counted from the derivative's own south edge (``signoff/dsrc_compact_feeds.toml``). The chip's VDD line centred at 1,325 um reaches only the top 5.5 um of the die and is not counted. The block draws revision D1's power on 73% of its area, so the current per feed point is about 1.4 times revision D1's. Sign-off gives 26.17 mW on the workload at the typical corner, against revision D1's 24.50 mW, and a static drop of 0.061% on VDD and 0.069% on VSS (run signoff-compact-3).

What differs from revision D1 for the chip:

* the outline, every pin's place, the SRAM places and the feed points above, so the derivative's views replace no other level's;
* the spares: 1,078 in 49 clusters, one in each of 8 by 6 tiles and one in the ring region, every unit within 224 um of a spare of each kind, against revision D's 858 in 39 clusters. Each spare flop is clocked from an ungated leaf of its domain, ``clk_ring`` in the ring region and ``clk_core`` elsewhere, with its data, scan and reset inputs tied low, so a metal fix that uses it needs no clock wire but must free its reset;
* the scan chains, of 948, 948, 947, 947, 947, 947, 947 and 219 flops, in the derivative's own placement order;
* the clock trees, whose insertion delays and skew are in the clock report (``make clock-report-compact``), and the port timing in the Liberty views.

The hand-off views are the set ``build/handoff/dsrc_compact`` (``make handoff-compact``). The cell is named ``dsrc`` in it too.


Low-power spin
--------------

The low-power spin ``dsrc_compact_lp`` is for the product that takes the compact derivative at 10% less power. It has revision D1's function and register map, so ``REVISION`` reads 0x02 and every register, mode, delay and throughput figure of Gloxinia-DSRC interface holds as for revision D1 and the compact derivative. It drops into the compact derivative's place: nothing differs at the boundary.

.. list-table:: The spin against the compact derivative at the boundary
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Spin
   * - Die, core
     - The compact's, 1656.90 x 1325.52 um with the core at x 10.08 to 1,646.40 um and y 11.34 to 1,315.44 um
   * - Pins
     - Every signal pin at the compact's place, on its layer and with its shape, in the same order (``dsrc_compact_lp.pins.csv`` equals ``dsrc_compact.pins.csv`` but for its title line)
   * - SRAMs, grid and supply pins
     - The compact's SRAM places and grid, so the TopMetal1 supply straps are the compact's
   * - Feed points
     - The compact's 295 VDD and 294 VSS points (``signoff/dsrc_compact_lp_feeds.toml``)
   * - Ports, clocks, resets, scan ports
     - As the compact's, with the same constraints and budgets

What differs for the chip is inside: the clock gates (179 against 80), the scan chains' order, the clock trees' insertion delays and skew (``make clock-report-lp``), the port timing in the Liberty views, and the power.

.. list-table:: Power on the workload by part, typical corner (mW, ``scripts/power_parts.py``)
   :header-rows: 1

   * - Part
     - Compact derivative (signoff-compact-3)
     - Low-power spin (signoff-lp-4)
   * - Registers
     - 10.900
     - 8.253
   * - SRAMs
     - 6.722
     - 6.722
   * - Clock trees
     - 5.046
     - 4.409
   * - Clock gates
     - 0.172
     - 0.328
   * - Other logic
     - 3.325
     - 3.135
   * - Total
     - 26.165
     - 22.847

The hand-off views are the set ``build/handoff/dsrc_compact_lp`` (``make handoff-lp``). The cell is named ``dsrc`` in it too.


Supply and the chip's TopMetal2 grid
------------------------------------

The block has one supply net, ``VDD``, and one ground, ``VSS``. The SRAMs' array and periphery supplies are tied to ``VDD`` inside. The supply pins are the block's vertical TopMetal1 straps, 2.2 um wide, which run from the south edge to the north edge. A ``VSS`` strap and a ``VDD`` strap form a pair 6.2 um apart (centre to centre), and the pairs repeat every 75.6 um.

.. list-table:: Supply pins (TopMetal1)
   :header-rows: 1

   * - Net
     - Full-height straps
     - Strap centres (um)
     - Short pieces over the SRAM rows, centres (um)
   * - ``VDD``
     - 31
     - x 35.18 + n x 75.6, for n = 0 to 30
     - x 437.88 and 808.52
   * - ``VSS``
     - 31
     - x 28.98 + n x 75.6, for n = 0 to 30
     - x 444.44, 815.08 and 949.56

In revision A the straps end at y 1447.74 um, and in revision B they are cut to end at the new edge, y 1302.965 um. Their x and width are the same in both.

The block does not feed itself. You must draw the chip's TopMetal2 grid below over it and place TopVia2 wherever a chip strap crosses a block strap of the same net. Sign-off's static drop analysis of both revisions assumes exactly this grid (the specification, section Power grid, "Chip feed").

.. list-table:: Chip TopMetal2 grid over the block
   :header-rows: 1

   * - Item
     - Value
   * - Direction
     - horizontal, across the block's TopMetal1 straps
   * - Width
     - 10 um
   * - Pitch of each net
     - 100 um
   * - Centre lines, from the block's south edge
     - ``VDD`` at 25 um and ``VSS`` at 75 um, plus multiples of 100 um
   * - Straps over revision A
     - 15 ``VDD`` (25 to 1425 um), 14 ``VSS`` (75 to 1375 um)
   * - Straps over revision B
     - 13 ``VDD`` (25 to 1225 um), 13 ``VSS`` (75 to 1275 um)
   * - Feed points (crossings with TopVia2)
     - 470 ``VDD`` and 441 ``VSS`` on revision A, 408 ``VDD`` and 410 ``VSS`` on revision B

The gap between neighbouring chip straps is 40 um, which keeps the kit's 5 um spacing of wide TopMetal2 lines (TM2.bR). A grid at another offset but the same pitch still feeds every block strap at least once in every 100 um of its length, but the drop figures below were computed for this offset only.

The drop is computed with each feed point as an ideal source. The drop of the chip's TopMetal2 grid, bumps and package comes on top of it, and the specification's 3% per rail covers the sum.

.. list-table:: Static drop at 1.2 V and the sign-off power (section Power)
   :header-rows: 1

   * - Revision (run)
     - ``VDD``
     - ``VSS``
   * - A (signoff-4)
     - 0.073% (0.88 mV)
     - 0.055% (0.66 mV)
   * - B (signoff-revb-3)
     - 0.073% (0.88 mV)
     - 0.055% (0.66 mV)

The worst points are the same cells in both revisions, clock buffers in the FIR group at about x 686 um and y 274 um, so the ceded strip takes nothing from the drop.


TopMetal2
---------

TopMetal2 belongs to the chip. The block draws no shape on it, on any datatype, in either revision. ``make check-tm2`` and ``make check-tm2-revb`` read each GDS through its whole hierarchy, the kit's SRAM and cell layouts included, and count the shapes on every TopMetal2 datatype of the kit's layer map.

.. list-table:: TopMetal2 check
   :header-rows: 1

   * - GDS
     - Shapes on layer 134, all datatypes
     - Result
   * - revision A, ``build/flow/dsrc.gds`` (``make check-tm2``)
     - 0
     - pass
   * - revision B, ``build/flow/revb/dsrc_revb.gds`` (``make check-tm2-revb``)
     - 0
     - pass

The block's signal wires stay on Metal1 to Metal5, and TopMetal1 carries only its supply straps.


Keep-outs and halos
-------------------

The hand-off LEF blocks Metal1 to Metal5 and TopMetal1 over the whole outline of each revision. The chip can therefore route over the block only on TopMetal2, in the gaps of its own grid, and it reaches the block's signals only at the pins on the edges.

Shapes of the block reach the die edge in three places, and a neighbour placed against the block must keep the kit's spacing to them:

* the signal pins, on Metal3 (west and east) and Metal4 (south and north)
* the TopMetal1 straps and supply pins, which end on the south and the north edge
* in revision B, the top cell row, whose NWell, Metal1 rail and Activ end 2.255, 2.425 and 2.495 um below the north edge

Inside the block, no cell lies within 10.08 um of the west edge, 10.46 um of the east edge or 11.34 um of the south edge. The highest cells end at y 1300.32 um in both revisions, which is 147.42 um below revision A's north edge and 2.645 um below revision B's.

The block's own halos need no action from you, but they explain its layout. Cell rows are cut 2 um beside and 3 um above and below each SRAM, because a flipped row closer to an SRAM puts its NWell nearer than the kit's 1.8 um (NW.b1) to the SRAM's. Some SRAMs in each row stand 30 um apart so that vertical wires can pass on Metal2 and Metal4, and wires that cross an SRAM run on Metal5.


Clocks
------

The block has two clocks, each with its own port and tree. ``clk_core`` runs at 137.5 MHz (7.272 ns) and drives every unit but the ring node, and the 14 SRAMs. ``clk_ring`` runs at 25 MHz (40 ns), is asynchronous to ``clk_core`` and drives the 203 registers of the ring node (219 in revision C). Both clocks run at 40 ns in scan shift. The figures of this section are those of revisions A and B. In revision C (run signoff-revc-5) the mean arrivals lie within 0.015 ns of revision A's, and its port registers lie within 0.142 ns of the mean arrival.

The port budgets of the specification (section Timing budgets) are counted from the mean arrival of each clock at the block's registers, not from the clock pin. The block's insertion delay is therefore inside neither your share nor the block's. Time the chip so that ``clk_core`` reaches the block's registers when it reaches the source and receiver registers of the west and east links. In practice you drive the block's ``clk_core`` pin earlier than the neighbours' registers by the mean insertion delay in the table below, at each corner. The same holds for ``clk_ring`` and the ring neighbours, though a 20 ns budget leaves more room. The chip's share of each budget is 2.9 ns on the west link, 3.3 ns on the east link and 20 ns on the ring ports, and 20 ns on every port in scan shift.

The tables give the insertion delay, from the clock pin to the clock pins of the registers, taken midway between early and late arrival. The port registers are the registers that the link, ring and scan ports reach, and their offset is their worst distance from the mean arrival. The SRAM clock pins are clocked early on purpose, up to 0.4 ns ahead of the register mean, to give their slow read paths room.

.. list-table:: Mean clock arrival at the registers and worst port register offset, revision A (run signoff-4)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival (ns)
     - Offset, ``func`` (ns)
     - Offset, ``shift`` (ns)
   * - ``clk_core``
     - slow, 1.08 V, 125 C
     - 1.581
     - 0.062 (123 registers)
     - 0.125 (6,620 registers)
   * - ``clk_core``
     - typical, 1.2 V, 25 C
     - 1.023
     - 0.033
     - 0.091
   * - ``clk_core``
     - fast, 1.32 V, -40 C
     - 0.704
     - 0.022
     - 0.072
   * - ``clk_ring``
     - slow
     - 1.681
     - 0.037 (72 registers)
     - 0.037 (203 registers)
   * - ``clk_ring``
     - typical
     - 1.067
     - 0.022
     - 0.022
   * - ``clk_ring``
     - fast
     - 0.718
     - 0.015
     - 0.015

Sign-off holds the port registers to 0.5 ns of the mean on ``clk_core`` and 1.2 ns on ``clk_ring`` in ``func``, and to 1.2 ns in ``shift``, where every register is a port register through its chain. Its clock skew figure is 0.196 ns and the worst clock pin transition 78.9 ps at the typical corner (limit 150 ps). The mean arrival is the same in both modes. signoff-revb-3 gives the same figures on revision B, whose trees are those of revision A.

``make clock-report`` and ``make clock-report-revb`` give the spread of the trees at the slow and fast corners. They extract the wires with the layout flow's rules, without sign-off's 12% added capacitance at the slow corner, so their arrivals are about 0.1 ns earlier there than sign-off's. The two revisions give the same figures to the picosecond, and both modes give the same arrivals.

.. list-table:: Insertion delay by group of sinks, both revisions (``make clock-report``, ``make clock-report-revb``)
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow, min / mean / max (ns)
     - Slow offset (ns)
     - Fast, min / mean / max (ns)
     - Fast offset (ns)
   * - ``clk_core``
     - 6,620 registers
     - 1.572 / 1.643 / 1.725
     -
     - 0.684 / 0.721 / 0.778
     -
   * - ``clk_core``
     - 14 SRAM clock pins
     - 1.288 / 1.322 / 1.339
     - -0.355 (limit -0.4)
     - 0.574 / 0.598 / 0.617
     - -0.147
   * - ``clk_core``
     - 37 west link registers
     - 1.645 / 1.651 / 1.658
     - 0.016
     - 0.718 / 0.722 / 0.725
     - 0.004
   * - ``clk_core``
     - 73 east link registers
     - 1.584 / 1.613 / 1.622
     - 0.059
     - 0.691 / 0.701 / 0.708
     - 0.030
   * - ``clk_ring``
     - 203 registers
     - 1.570 / 1.592 / 1.626
     -
     - 0.683 / 0.693 / 0.700
     -
   * - ``clk_ring``
     - 70 ring port registers
     - 1.570 / 1.596 / 1.621
     - 0.029
     - 0.683 / 0.691 / 0.700
     - 0.010

The offset of a group is its worst distance from the register mean, and for the SRAMs it is how far the earliest SRAM clock pin comes ahead of it. The ``clk_core`` tree has 1,346 cells (72 of them clock gates) and the ``clk_ring`` tree 61 (8 clock gates).


Resets
------

Each clock domain has an active-low reset port. Each is asserted asynchronously and released through two flops of its own domain, so you can assert and release them at any time relative to the clocks. Inside the block the path from each reset port to its synchroniser is held to one ``clk_core`` period (7.272 ns).

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 22 64

   * - Port
     - Minimum length
     - After release
   * - ``rst_core_n``
     - 160 ns, with both clocks running
     - With no table transfer pending and ``CTRL.run`` still 1, the converter starts again by itself and ``in_ready`` rises at the 270th rising edge of ``clk_core`` after ``rst_core_n`` rises. A table transfer that was pending during the reset finishes within 7 rising edges of ``clk_ring`` after the release, and a table frame sent before that is refused.
   * - ``rst_ring_n``
     - 160 ns, with both clocks running
     - The ring node takes bytes from the third rising edge of ``clk_ring`` after ``rst_ring_n`` rises, starting at the next byte with ``ring_in_frame`` high. All ring registers are 0, so the converter stays stopped.

The minimum is four ``clk_ring`` periods. A shorter reset can leave a handshake between the clocks half done, and the specification (section Clocks and resets) derives the figure. Both clocks must run during every reset.

The two resets need no order. You can apply either alone, or both together, and the testbench covers all three. At power-up do this:

#. Start both clocks, and hold ``test_mode`` and ``scan_en`` at 0.
#. Assert both resets for at least 160 ns.
#. Release them. Any order is allowed.
#. Over the ring, load the FIR tables and the resampler coefficients, whose values are given in Filter and shaper coefficients. Tables can be written only while ``CTRL.run`` is 0.
#. Write ``MODE``, ``RATIO_N`` and ``RATIO_D``, then write ``CTRL.run = 1``.

The SRAM contents have no defined value at power-up, and no reset changes them. You therefore load the tables once after power-up, and they stay valid through later resets. ``RATIO_N`` and ``RATIO_D`` reset to 0, so a start is refused until you have written a valid ratio. After the start the converter needs 264 ``clk_core`` cycles before ``in_ready`` can rise (Gloxinia-DSRC interface, section Starting and stopping).


Scan
----

Every flop of the block is a scan flop (``sg13g2_sdfrbp_1``), 6,823 in all in revisions A and B and 6,850 in revision C, on eight chains. Each chain holds the flops of one clock only, so no chain crosses between the clocks. The chains of revisions A and B are the same, because revision B changes no cell. Revision C puts its 11 new ``clk_core`` flops into chains 1 and 2 and its 16 new synchroniser flops into chain 7, so those chains hold 952, 951 and 219 flops there.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Flops
   * - 0 to 4
     - ``scan_in[0]`` to ``scan_in[4]``
     - ``scan_out[0]`` to ``scan_out[4]``
     - ``clk_core``
     - 946 each
   * - 5 and 6
     - ``scan_in[5]``, ``scan_in[6]``
     - ``scan_out[5]``, ``scan_out[6]``
     - ``clk_core``
     - 945 each
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``clk_ring``
     - 203

For the whole scan test you hold ``test_mode`` at 1. It makes each reset synchroniser pass its reset port straight through, so the reset ports act on the flops directly, and you must hold both reset ports high while you shift. Assert ``scan_en`` to shift and release it to capture. ``scan_en`` also drives the test enable of every clock gate, which keeps the gated clocks running during shift. Shift both clocks at 25 MHz (40 ns). The tester may drive both clocks from one source.

The block is timed for this in mode ``shift``: both clocks at 40 ns, ``test_mode`` held at 1, and every port, ``scan_en`` included, with a 20 ns budget. ``scan_en`` reaches registers of both clocks and is timed against each. Capture is timed only at 40 ns. Hold between the two clocks is timed at both corners, so a capture cycle in which both clocks are pulsed together from one source is safe on every path from one clock to the other, except into the first flop of a synchroniser. In functional use ``scan_en`` and ``test_mode`` must be held at 0.

The first flop of each synchroniser captures a signal from the other clock, so its value after a capture cycle is unknown. Treat these flops as unknown in your patterns. Their instance names in the hand-off netlist begin with the names below. No chain ends on one, so an unknown never drives a ``scan_out`` pin in the first shift cycle.

.. list-table:: Flops unknown after a capture cycle
   :header-rows: 1

   * - Flop
     - Clock
     - Levels
   * - ``u_loader.u_request_sync.stage1``, ``u_loader.u_run_sync.stage1``, ``u_loader.u_ring_alive_sync.stage1``
     - ``clk_core``
     - all
   * - ``u_ring.u_acknowledge_sync.stage1``, ``u_ring.u_running_sync.stage1``, ``u_ring.u_overload_sync.stage1``,
       ``u_ring.u_frame_error_sync.stage1``, ``u_ring.u_core_alive_sync.stage1``
     - ``clk_ring``
     - all
   * - ``u_ring.u_overload0_sync.stage1`` to ``u_ring.u_overload7_sync.stage1``
     - ``clk_ring``
     - revision C and the levels built from its function (revisions D and D1, the compact derivative and the
       low-power spin)

No scan description file is handed off. The chain order is in the hand-off netlist, from ``scan_in[k]`` through the scan inputs of the flops to ``scan_out[k]``. ``make scan-shift`` shifts a pattern through every chain of a netlist in simulation. It passed on revision A in run release-1 and on the routed netlists of revisions B and C (``make scan-shift-revb``, ``make scan-shift-revc``), each chain in exactly its length.


What the chip must add
----------------------

Sign-off judged the block on its own. The following belong to the chip, and none of them has a result on the block.

Metal fill and density. The layout has no metal fill, and the kit's density rules have not been run on it. They are global and windowed rules over the chip, so you must fill the chip with the block in it and check them there. The kit's filler scripts and its density deck serve for both.

.. list-table:: The kit's density rules (not run on the block)
   :header-rows: 1

   * - Layers
     - Global density
     - In every 800 x 800 um window
   * - Metal1 to Metal5 (M1.j, M1.k, Mn.j, Mn.k, MFil.h, MFil.k)
     - 35% to 60%
     - 25% to 75%
   * - TopMetal1, TopMetal2 (TM1.c, TM1.d, TM2.c, TM2.d)
     - 25% to 70%
     -
   * - Activ (AFil.g to AFil.g3)
     - 35% to 55%
     - 25% to 65%
   * - GatPoly (GFil.g)
     - at least 15%
     -

Antennas. Sign-off checks antennas by the rules of the kit's technology LEF, and the three revisions pass with 2 antenna diodes, which revision C keeps. The kit's antenna deck, made stricter as the kit's notes describe so that a diode reached only through a higher metal does not count, finds no marker in any of the three GDS files (``make antenna-strict``, runs antenna-1 and antenna-2). A chip wire that reaches an input pin adds to the antenna of the gates behind it, so the chip's router needs the antenna figures that the hand-off LEF gives for each pin.

TopMetal2 grid. Draw the grid of section Supply and the chip's TopMetal2 grid, with its TopVia2.

Bumps or pads. The chip has not fixed its bump or pad positions, so no drop analysis from them has been made. Feed the TopMetal2 grid from them and show that the whole drop, the block's share above included, stays within 3% on each rail.


Power
-----

Sign-off computes the power at the typical corner (1.2 V, 25 C) in mode ``func``, with the activity of the testbench's workload run (``test=workload``, seed 1). That run holds the input valid and the output ready, so the burst engine runs at its full capacity (969 output bits per 1,000 cycles against the 715 that eight channels of DSD256 need). The figure is therefore expected to be above what eight channels of DSD256 at their own rate draw.

.. list-table:: Power on the workload run, typical corner (mW)
   :header-rows: 1

   * - Part
     - Revision A, signoff-4
     - Revision B, signoff-revb-3
     - Speed grade, signoff-160-3, at 6.25 ns
     - Revision D, signoff-revd-4
     - Compact derivative, signoff-compact-3
     - Low-power spin, signoff-lp-4
   * - Total
     - 24.38
     - 24.38
     - 26.67
     - 24.50
     - 26.17
     - 22.85
   * - Internal
     - 19.69
     - 19.69
     - 21.43
     - 19.77
     - 20.48
     - 17.56
   * - Switching
     - 4.68
     - 4.68
     - 5.23
     - 4.72
     - 5.67
     - 5.27
   * - Leakage
     - 0.012
     - 0.012
     - 0.012
     - 0.012
     - 0.013
     - 0.013
   * - Registers
     - 10.35
     - 10.35
     - 11.35
     - 10.44
     - 10.90
     - 8.25
   * - SRAMs
     - 6.73
     - 6.73
     - 7.11
     - 6.73
     - 6.72
     - 6.72
   * - Clock trees and gates
     - 4.63
     - 4.63
     - 5.32
     - 4.66
     - 5.22
     - 4.74
   * - Other logic
     - 2.67
     - 2.67
     - 2.89
     - 2.67
     - 3.33
     - 3.14

.. list-table:: Power by unit on the workload run, typical corner (mW, ``scripts/power_parts.py``)
   :header-rows: 1

   * - Unit
     - Revision D, signoff-revd-4
     - Compact derivative, signoff-compact-3
     - Low-power spin, signoff-lp-4
   * - Resampler
     - 11.42
     - 11.98
     - 11.12
   * - FIR and tables
     - 4.45
     - 4.48
     - 3.95
   * - Noise shaper
     - 3.69
     - 4.23
     - 3.13
   * - CIC interpolator
     - 1.53
     - 1.59
     - 1.32
   * - Input and history
     - 1.65
     - 1.58
     - 1.43
   * - Loader, output, burst engine, ring node, resets
     - 1.75
     - 1.86
     - 1.36
   * - Spares
     - 0
     - 0.46
     - 0.54

The parts of each set add up to the total, and ``scripts/power_parts.py`` splits sign-off's power by instance into them, with the clock gates counted with the trees here. Cells that the flow adds count with the unit that they drive. The activity comes from a simulation without cell delays, so glitch power is left out. Revision D's spares draw nothing, since their clocks are tied, while each of the compact derivative's 49 spare flops is clocked from a leaf of the tree. Revision B has the same netlist and activity, and only the wires of its 18 ring nets differ, so its parts match revision A's. The speed grade's workload runs at 6.25 ns. It takes 1.614 ms against revision A's 1.690 ms, only 4.5% shorter, because part of it runs on the 40 ns ring clock, and its energy is 4.5% higher (43.0 uJ against 41.2 uJ), so its power is 9% above revision A's and not the 16% of the clock ratio. A chip that runs the block at full rate for longer should scale revision A's core power by the clock ratio instead. Power at the slow and fast corners has not been computed.


Hand-off views
--------------

``make handoff`` builds the views of the five revisions, the speed grade and the compact derivative into ``build/handoff/NAME``, where ``NAME`` is ``dsrc``, ``dsrc_revb``, ``dsrc_revc``, ``dsrc_160``, ``dsrc_revd``, ``dsrc_revd1`` or ``dsrc_compact``. ``make handoff-views``, ``make handoff-revb``, ``handoff-revc``, ``handoff-160``, ``handoff-revd``, ``handoff-revd1`` and ``handoff-compact`` build one set each. Each view is made from the revision's final routed layout, the one that sign-off checked. Each build ends with a check of the views (``make check-views``). The LEF and the pin order must have every pin of the DEF in the same place, the GDS must be the signed-off file, and the Liberty's timing of the 74 link ports must be within 5 ps of a flat timing of the layout with the same SPEF.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 38 32

   * - File
     - Contents
     - Use it for
   * - ``NAME.gds``
     - the GDS that sign-off checked, top cell ``dsrc``
     - chip assembly, chip DRC and LVS
   * - ``NAME.lef``
     - the abstract: outline, pins with their antenna figures, and obstructions on Metal1 to TopMetal1 over the whole outline
     - chip floorplan, placement and routing
   * - ``NAME.pins.csv``
     - every pin with its edge, order along the edge, layer, centre and box, and the supply pins by the box around their shapes
     - checking the chip's connections and the neighbours' pin plans
   * - ``NAME.v``
     - the netlist without fill cells and antenna diodes
     - gate-level simulation of the chip, equivalence checks and flat chip timing with the SPEF
   * - ``NAME.physical.v``
     - the netlist with every cell and its supply connections
     - chip LVS and power analysis
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - the block's constraints of each mode as the timer holds them at the slow corner
     - timing the block alone from its netlist and SPEF, and as the record of the port budgets
   * - ``NAME.func_slow.lib``, ``NAME.func_fast.lib``, ``NAME.shift_slow.lib``, ``NAME.shift_fast.lib``
     - a timing model of one cell, ``dsrc``, for each mode and corner
     - chip timing with the block as a black box
   * - ``NAME.slow_1p08V_125C.spef``, ``NAME.typ_1p20V_25C.spef``, ``NAME.fast_1p32V_m40C.spef``
     - the block's wires at each extraction corner, the kit's nominal capacitance times 1.12, 1 and 0.88
     - flat chip timing and power with ``NAME.v``

Note these points when you use them:

* The fast Liberty takes the cells at 1.32 V and -40 C and the SRAMs at 1.32 V and -55 C, the kit's nearest SRAM view. There is no typical Liberty.
* The Liberty's clock to output arcs are without the block's 5% derate, and its setup and hold arcs include it. Time the chip with the same derates, so that the output arcs get theirs.
* The Liberty was written without the ports' driving cell, so its input arcs follow the transition that your driver gives.
* In the SDC files each port delay names, as its reference pin, the clock pin of the register nearest the mean clock arrival at the slow corner. They need nothing beyond standard SDC.
* No scan description is handed off (section Scan).

The eight sets of views are built, and the view check passes on each with 8 of 8 checks. The largest difference between the Liberty and the flat timing is 1.87 ps in revisions A to C, 1.86 ps in revisions D and D1, 2.03 ps in the speed grade, 4.87 ps in the compact derivative and 2.82 ps in its low-power spin. Each timing view is written in a session of its own, with one corner loaded, so that the fast view keeps the fast corner's delays.


What was run
------------

Each level's present layout went through the whole sign-off on its GDS with the same limits, in both modes at every corner, and passed: revision A in run signoff-4, revision B in signoff-revb-3, revision C in signoff-revc-5, the speed grade in signoff-160-3, revision D in signoff-revd-4, revision D1 in signoff-revd1-3, the compact derivative in signoff-compact-3 and the low-power spin in signoff-lp-4. The run records give the earlier runs.

.. list-table:: Sign-off of the five revisions, the speed grade, the compact derivative and its low-power spin
   :header-rows: 1

   * - Figure
     - Revision A (signoff-4)
     - Revision B (signoff-revb-3)
     - Revision C (signoff-revc-5)
     - Speed grade (signoff-160-3)
     - Revision D (signoff-revd-4)
     - Revision D1 (signoff-revd1-3)
     - Compact derivative (signoff-compact-3)
     - Low-power spin (signoff-lp-4)
   * - Verdict
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
   * - Worst setup or recovery slack, slow corner
     - +0.966 ns (setup, recovery +2.022 ns)
     - +0.966 ns (setup, recovery +2.022 ns)
     - +0.966 ns (setup, recovery +1.993 ns)
     - +0.120 ns at 6.25 ns (setup, recovery +0.566 ns)
     - +0.966 ns (setup, recovery +1.993 ns)
     - +0.966 ns (setup, recovery +1.993 ns)
     - +0.285 ns (setup, recovery +1.691 ns)
     - +0.484 ns (setup, recovery +2.965 ns)
   * - Hold slack, fast corner
     - +0.047 ns
     - +0.047 ns
     - +0.048 ns
     - +0.098 ns
     - +0.048 ns
     - +0.048 ns
     - +0.093 ns
     - +0.090 ns
   * - DRC, LVS, antennas
     - 0 markers, clean, 0 faults
     - 0 markers, clean, 0 faults
     - 0 markers, clean, 0 faults
     - 0 markers, clean, 0 faults
     - 0 markers, clean, 0 faults
     - 0 markers, clean, 0 faults
     - 0 markers, clean, 0 faults
     - 0 markers, clean, 0 faults
   * - Static drop
     - 0.073% on ``VDD``
     - 0.073% on ``VDD``
     - 0.073% on ``VDD``
     - 0.088% on ``VDD``
     - 0.073% on ``VDD``
     - 0.073% on ``VDD``
     - 0.069% on ``VSS``
     - 0.066% on ``VDD``
   * - Power on the workload
     - 24.38 mW
     - 24.38 mW
     - 24.50 mW
     - 26.67 mW at 6.25 ns
     - 24.50 mW
     - 24.50 mW
     - 26.17 mW
     - 22.85 mW
   * - Standard cells moved against the revision before
     -
     - 0
     - 0, with 184 added and 73 removed
     - its own placement, in revision A's outline and pins
     - 0, with 858 spares added (741 by sign-off's count)
     - 0, none added, 31 nets rerouted
     - its own placement and outline
     - its own placement, in the compact's outline and pins

The project's own checks were run on the same layouts: ``make compare-revb`` and ``make compare-revc`` (pins, outline, SRAMs and cells of each revision against the one before), ``make equiv-revb`` (revision B's netlist proved equal to revision A's) and ``make equiv-revc`` (revision C's netlist proved equal to the patched RTL), ``make check-tm2`` with its ``-revb``, ``-revc`` and ``-160`` forms, ``make scan-shift`` and ``make clock-report`` with the same forms, ``make xcheck-revc`` on the patched RTL, for the speed grade ``make compare-160`` (outline, pins and memories against revision A), ``make check-floorplan-160`` and ``make equiv-160`` (its placed netlist proved equal to the RTL), and for revisions D and D1 ``make compare-revd`` and ``compare-revd1``, ``make equiv-revd`` (revision D's netlist proved equal to revision C's patched RTL) and ``make equiv-revd1`` (revision D1's proved equal to its patched RTL), ``make spare-report-revd``, ``make mask-diff-revd1``, ``make xcheck-revd1``, and the scan shift, clock report, floorplan and TopMetal2 checks in their ``-revd`` and ``-revd1`` forms, for the compact derivative ``make equiv-compact`` (its routed netlist proved equal to revision D1's patched RTL), ``make spare-report-compact`` and the scan shift, clock report, floorplan and TopMetal2 checks in their ``-compact`` forms, and for the low-power spin ``make equiv-lp`` (its routed netlist proved equal to its patched RTL with synthesis's gating hints), ``make compare-compact-lp`` (outline, signal pins and feed points against the compact), ``make check-floorplan-compact-lp``, ``make spare-report-lp``, ``make xcheck-lp`` and the scan shift, clock report and TopMetal2 checks in their ``-lp`` forms.

The following were not run on any revision, on the speed grade, on the compact derivative or on its spin:

* metal fill and the kit's density rules
* a drop analysis fed from bump or pad positions, and the drop of the chip's TopMetal2 grid
* timing of the block inside the chip, with its neighbours' real clock arrival and wires

