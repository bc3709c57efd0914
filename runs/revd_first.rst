Revisions D and D1, first runs
==============================

Revision D puts 836 spare cells into the fill of revision C's routed layout, and revision D1 makes the chip's
two changes as a metal fix on eight of them (Gloxinia-DSRC specification, section Revisions D and D1). The
runs below are those of this session's layouts, built from revision C's routed database with the DEF that
release 1.2 gave (MD5 d36f79dd6c0849a9d803b62695806d06).

Revision D (run revd-1)
-----------------------

``make revd`` took 35 s. ``scripts/spare_plan.py`` put 25 centres on the 350 um tiles with 40 or more cells and
added 13 more until every standard cell lay within 280 um of a centre (278 um at most). The first build placed
the clusters' centres at the tiles' centroids and legalized the spares up to 128 um from their centre, because
three centres lay in the ring's placement region, which keeps other cells out. Moving each centre to the nearest
30 um bin with 120 um of fill row and letting those three clusters join the region's group brought the spread
down to 25.4 um.

::

    Revision C: 42677 cells without fill
    Spares: 836 cells in 38 clusters, 190 tie nets
    Legalized 836 spares, largest 25.4 um from their cluster's centre
    [INFO DRT-0199]   Number of violations = 0.

The first spare report failed every flop's clock pin as open: the layout script tied only pins of signal type,
and the database gives ``CLK`` the clock type. The script now ties every input, and the report passes:
836 spares unused, 190 tie nets of at most 8 pins, and the largest distance from a unit's cell to a spare of
one kind 291 um (``u_resampler`` to the nearest flop), against the check's 300 um. Routed DEF MD5
88c65fe098c9ed10b0294f6b3620e354.

Revision D1 (runs revd1-1 to revd1-10)
--------------------------------------

The change was mapped by hand from revision D's netlist. The start term is ``u_loader._0041_``, the ``nor4``
output that is ``ctl_start``'s D input. The clear of the eight channel flags is ``eco_net_42``, which revision
C's ECO made and which its channel 2 gate copies as ``eco_net_54``. The held term of ``rc_overload`` is
``u_loader._0249_``, low while the flag holds. A random simulation of revision D's netlist, with the address
flops weighted towards small addresses, found the nets of the REVISION decode: ``u_ring._0043_`` (bits 1 and 0
set), ``u_ring._0030_`` (bits 7 to 4 clear), ``eco_net_106`` (low when bit 2 is set and bit 3 clear), and the
read term ``u_ring._0069_`` as the ``nor2`` of ``u_ring._0039_`` and ``frame_write``, whose ``Q_N`` is
``u_ring._0245_``. Each run took 15 to 30 s unless the table says otherwise.

.. list-table:: Runs of the metal fix
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - What changed
     - Result
   * - revd1-1
     - First table, ring taps on the address flops' ``Q`` nets, ``_0029_``, ``_0069_`` and ``net6200``. Detailed route held to Metal1 to Metal3.
     - The router took every net of revision D with wires above Metal3 for a fault: 33,885 violations at the start, 19 minutes, and a diode cell added by its antenna cure. Stopped, since no cell may be added.
   * - revd1-2
     - Guides of the changed nets held to Metal1 to Metal3, detailed route on every layer.
     - Clean in 28 s, but 6 of the 29 changed nets had wires on Metal4 or Metal5 in revision D (``frame_address[0]`` and ``_0069_`` on Metal5), and rerouting them changes those masks.
   * - revd1-3
     - Ring taps moved to nets that lie on Metal1 to Metal3 alone (``_0043_``, ``_0030_``, ``eco_net_106``, ``_0039_``, ``_0245_``), 25 nets. The router hook routes them first and cures antennas by metal alone.
     - 20 nets on Metal4 or Metal5: the router leaves the guides' layers where it likes, and moves neighbours to make way.
   * - revd1-4
     - Every other net held by a do-not-touch mark, detailed route held to Metal1 to Metal3.
     - The same as revd1-1: 34,226 violations at the start and about 1,000 nets routed again in 11 minutes. The mark does not keep the router off them.
   * - revd1-5
     - Blockages over the free space of Metal4 and Metal5 in one window around all changed nets, 0.3 um from every drawn shape.
     - The changed nets stay below Metal4, but 0.3 um is under the 0.6 um spacing of wide metal, and the comparison listed 131 nets of revision D with changed wires on Metal4 or Metal5.
   * - revd1-6
     - One window for each changed net with 10 um margin, 0.7 um gap.
     - 30 nets changed, 9 of them on Metal4 or Metal5.
   * - revd1-7
     - 40 um margin, and every other net held.
     - The same 30 nets, byte for byte, as revd1-6: the hold changes nothing.
   * - revd1-8
     - Whole windows blocked on Metal4 and Metal5, over the wires of revision D too.
     - 1,830 violations at the start and 1,012 nets routed again.
   * - revd1-9
     - Only Metal5 blocked.
     - Metal5 still used by the loader's nets.
   * - revd1-10
     - revd1-7 without the hold, the fix that is signed off.
     - 30 nets changed, 9 masks (below). Routed DEF MD5 22d553d40c8bb75a095cd66bfb06d341, the same after a second build.

In run revd1-10 the changed nets ``d1_overload_clear``, ``d1_overload_keep``, ``eco_net_42`` and
``u_ring._0245_`` have wires on Metal4 or Metal5, and the router moved ``eco_net_19``, ``net10523``,
``u_loader._0172_`` and ``u_loader.transfer_state[1]`` there to make way. The first three belong to the
loader, whose start term runs 390 um from its ``nor4_1`` at x = 1027 um to the loader's cluster at x = 638 um.
The ring's nets stay on Metal1 to Metal3. The goal of five masks is therefore missed, and the smallest mask
set reached is nine. The miss stands in ``signoff/pending`` under ``revd1_masks``.

::

    Fix paths: func_slow  max 11 pins, worst slack 2.724 ns at u_loader.rc_overload_channel[3]$_DFF_PP0_/D
    Fix paths: func_fast  min 11 pins, worst slack 0.370 ns at u_ring.ring_out_data[0]$_DFF_PP0_/D
    Antenna faults: 0

Why the fix reaches Metal4 and Metal5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loader's three changed nets go up because Metal3, the only horizontal layer that their guides allow above
Metal1, has no free track along their way. They run between the loader's gates at x = 565 to 605 um and
cluster 37 at x = 638 um, and revision D's own wires already fill that area.
In the 78 gcells around the loader's Metal4 and Metal5 wire, revision D's wires use 74% of the Metal3 tracks
and 70% of the Metal2 tracks, which leaves about 4 free tracks in a 7.2 um gcell. Eight gcells have no free
Metal3 track at all. The fix's global route, held to Metal1 to Metal3, still found room in every gcell and put
its guides there (Metal2 165, Metal1 87 and Metal3 114 guide boxes, from the fix's log). The stored usage of the
same gcells reads lower than the wires do (64% of Metal3), and it counts capacity gcell by gcell. A detailed
route needs a track that stays free over the whole run. The loader's changed nets have five Metal5 runs of 9.6 to
33.1 um. For three of them none of the 35 Metal3 tracks within one gcell is free over the run's length, and for
the other two 2 and 4 are. The router therefore took the next horizontal layer, Metal5, with Metal4 to reach it. It shoved
``eco_net_19``, ``u_loader.transfer_state[1]`` and ``u_loader._0172_`` along Metal5 and ``net10523`` onto Metal4
to make room.

Pin access is not the cause. Each input pin of the used spares has 16 to 26 access points from ``pin_access``,
each with a via up, and 4 to 6 of them on a Metal2 track. At cluster 37 all of those are free in revision D. A
Metal2 stub from the pin runs 6.8 um (``or2``, ``nor2``) or 18.6 um (``inv``) before it meets another net, and
each stub crosses a free Metal3 track. At cluster 06 the only blocked pin is the ``nor3``'s C pin, where the tie
net ``spare_c06_lo_4`` covers all five Metal2 points. Its net, ``u_ring._0039_``, still stayed on Metal1 to
Metal3. The fill next to the spares holds only the Metal1 rails, which do not reach Metal2.

The ring's ``u_ring._0245_`` is not explained by congestion. Its 39.9 um of Metal4 runs north and south at
x = 608 um, where revision D uses 42% of the Metal2 tracks and 9 of the 31 nearby Metal2 tracks are free over
that length. The router's own help says that the nets it routes first take their layers by slack while timing
is loaded, and keep to their guides' layers without it. The fix is routed that way with timing loaded, so this
may be the cause for ``u_ring._0245_``. It was not tried, since the fix was not run again.

.. list-table:: Track use in revision D where the fix went up (``python3 scripts/fix_window_usage.py``, 9 s)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - Loader corridor, tracks used by revision D's wires
     - 69.9%
     - 74.0%
     - 64.9%
     - 52.1%
   * - Loader corridor, free tracks per gcell (of 15 or 17)
     - 4.1
     - 4.3
     - 4.7
     - 7.5
   * - Loader corridor, gcells with no free track (of 78)
     - 10
     - 8
     - 8
     - 1
   * - Loader corridor, usage stored by the global route
     - 55.4%
     - 64.2%
     - 55.3%
     - 59.2%
   * - Ring corridor, tracks used by revision D's wires (27 gcells)
     - 41.7%
     - 32.9%
     - 20.7%
     - 9.1%
   * - Whole fix window, tracks used (75 by 35 gcells)
     - 15.2%
     - 21.5%
     - 11.0%
     - 14.4%

The window is the changed nets' wires with two gcells of margin, x = 518 to 1058 um and y = 1051 to 1303 um. Its
average is low because the ring's region east of x = 690 um holds few wires. A corridor is the gcells within one
gcell of a group's Metal4 and Metal5 wire. A track counts as used in a gcell where a wire, via or supply shape of
another net lies on it or within spacing of it. The 25 nets that the fix rips up first are left out. The stored
usage is the gcell grid in revision D's database, as its last global route saved it, with the raw track count as
capacity. The script writes its tables to ``build/revd1_cause/``, by gcell (``window_gcells.csv``), by guide
(``guide_paths.csv``), by Metal4 or Metal5 run (``high_runs.csv``) and by pin (``pin_escape.csv``). The script
stops if a Metal2 or Metal3 wire that the fix drew lies on a track that it reads as taken. Of the 214 such wires,
211 lie on tracks read as free and 3 on tracks that a moved net cleared, so the reading agrees with the router.

The list of moved nets above needs one correction. Of the five nets that the fix moved, only ``net10523`` is new on Metal4
(26.9 um). ``eco_net_19`` gains 7.2 um of Metal5, and ``u_loader.transfer_state[1]``, ``u_loader._0172_`` and
``u_loader._0207_`` already had Metal4 and Metal5 wire in revision D, which is only shifted.

Not checked:

* The access points of the output pins, which are open in revision D, so ``pin_access`` gave them none.
* The router's choice between a jogging Metal2 and Metal3 route and the Metal5 one. The figures show that no
  straight Metal3 track was free, not what a route with many jogs would have cost.
* A fix route without timing, or with the loader's changed nets held to Metal3 by blockages over Metal4 and
  Metal5 (runs revd1-8 and revd1-9 tried the latter and moved other nets).

Masks (``make mask-diff-revd1``, 116 s)
---------------------------------------

.. list-table:: Layers of revision D1 against revision D, from an XOR of the two GDS files
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Mask
     - Shapes in D
     - Shapes in D1
     - XOR shapes
     - XOR area (um2)
     - Changed
   * - Activ, GatPoly, Cont, pSD, NWell
     - as in D1
     - 
     - 0
     - 0
     - no
   * - Metal1
     - 4,343,803
     - 4,343,837
     - 54
     - 48.8
     - yes
   * - Via1
     - 1,389,255
     - 1,389,275
     - 50
     - 1.8
     - yes
   * - Metal2
     - 3,077,416
     - 3,077,482
     - 110
     - 228.0
     - yes
   * - Via2
     - 746,091
     - 746,117
     - 122
     - 4.4
     - yes
   * - Metal3
     - 1,408,681
     - 1,408,747
     - 69
     - 189.5
     - yes
   * - Via3
     - 393,327
     - 393,339
     - 20
     - 0.7
     - yes
   * - Metal4
     - 138,463
     - 138,500
     - 17
     - 24.9
     - yes
   * - Via4
     - 189,544
     - 189,556
     - 16
     - 0.6
     - yes
   * - Metal5
     - 55,237
     - 55,255
     - 8
     - 30.3
     - yes
   * - TopVia1, TopMetal1
     - 18,418, 9,549
     - the same
     - 0
     - 0
     - no

The mask order for the stepping is Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5.

Sign-off
--------

Revision D's first whole run, signoff-revd-1, passed every check but ``record``, because the run table had no
row for ``dsrc_revd`` yet, and signoff-revd-2 recorded the row and passed 31 checks. Revision D1's first whole run
stopped on two faults of its configuration: its design file listed 13 bench runs, over sign-off's 12, and its
extra bench ran ``start_clears``, whose start check needs the loader's hierarchy, which the RTL that the mutants
are drawn in does not keep. Its bench now runs ``start_clears`` in place of revision C's ``overload_channels``,
which ``make bench-revd1`` still runs, and the extra bench runs ``resets``. signoff-revd1-1 recorded the row and
passed 31 checks.

::

    signoff-revd-2   SIGNOFF PASS dsrc_revd: 31 passed; not applicable: levels, faults, record
                     cells_moved 0, cells_resized 0, cells_added 722, nets_rerouted 306
    signoff-revd1-1  PASS  frozen       10 of 10 items passed
                     PASS  equiv        6 of 6 items passed
                     PASS  mutants      2 of 2 items passed (28 of 30, 20 of 20)
                     SIGNOFF PASS dsrc_revd1: 31 passed; not applicable: levels, faults, record
                     cells_added 0, cells_moved 0, cells_resized 0, nets_rerouted 30

What sign-off's added-cell count holds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``frozen`` check gives ``cells_added`` 722 for revision D, where 836 spares were placed. Its help
(``signoff help logic``, section frozen) names the figure but does not say what it leaves out, and the figure
has no note in ``build/signoff/dsrc_revd/report.json``. The only note of the check is ``clock_tree:
frozen.except allows 38 changes``, which covers the spare flops. The count was therefore matched against the
layouts with ``python3 scripts/added_cell_kinds.py`` (6 s), which lists every cell without fill that one DEF has
and the other lacks, by kind.

.. list-table:: Cells of revision D that revision C lacks (``python3 scripts/added_cell_kinds.py``)
   :header-rows: 1
   :widths: 40 15 45

   * - Kind
     - Cells
     - In ``cells_added``
   * - Gates and the buffer, 11 kinds of 38 each, and ``inv_2`` (76)
     - 494
     - yes
   * - ``sdfrbp_1`` spare flops
     - 38
     - yes
   * - ``tielo`` driving the 190 tie nets
     - 190
     - yes
   * - ``antennanp`` diodes
     - 76
     - no
   * - ``tiehi``, with no connected pin
     - 38
     - no
   * - All
     - 836
     - 722

The guess of the record holds in number, 76 diodes and 38 tie-high cells, but not as a rule about ties. The
other layouts that sign-off compared show both halves. Going from the release to the speed grade, 6,141 cells were
added, 318 ``tiehi`` and 908 ``tielo`` among them, and sign-off counts 6,141, so tie cells count. Of the 5,994
cells removed, 2 are ``antennanp`` diodes, and sign-off counts 5,992, so diodes do not. Revision C's 168 added
cells, 7 buffers, 9 inverters and 27 flops among them, match its figure exactly. The 38 spare ``tiehi`` cells are
the only added cells in any of these layouts with no pin on a net, since their outputs were left open for a later
fix. That they are dropped for this reason is inferred from the counts, not from sign-off's help. The goal of at
most 836 added cells holds either way.

.. list-table:: Sign-off's figures against the layouts
   :header-rows: 1
   :widths: 30 20 20 30

   * - Layouts (report)
     - Cells in the DEFs
     - ``cells_added`` or ``cells_removed``
     - Left out
   * - C to D added (signoff-revd-2)
     - 836
     - 722
     - 76 diodes, 38 open ``tiehi``
   * - B to C added (signoff-revc-2)
     - 168
     - 168
     - none
   * - Release to speed grade added (dsrc_160)
     - 6,141
     - 6,141
     - none
   * - Release to speed grade removed (dsrc_160)
     - 5,994
     - 5,992
     - 2 diodes

Not checked: whether a spare ``tiehi`` joined to a net by a later fix would then count as added. Revision D1's
figure is 0, because it adds no cell.

.. list-table:: Revisions C, D and D1
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - C (signoff-revc-2)
     - D (signoff-revd-2)
     - D1 (signoff-revd1-1)
   * - Cells without fill and memories
     - 42,663
     - 43,499
     - 43,499
   * - Logic gates, buffers and inverters, flops, ties, diodes
     - 23,354, 11,025, 6,850, 1,350, 4
     - the same
     - the same
   * - Spares: gates, inverters and buffers, flops, ties, diodes
     - none
     - 380, 114, 38, 228, 76
     - the same, 8 of them used
   * - Fill cells
     - 121,316
     - 120,748
     - 120,748
   * - Setup slack, slow corner (ns)
     - +0.762
     - +0.760
     - +0.760
   * - Hold slack, fast corner (ns)
     - +0.0316
     - +0.0318
     - +0.0318
   * - Power (mW)
     - 24.29
     - 24.29
     - 24.30
   * - Static drop (VDD)
     - 0.089%
     - 0.089%
     - 0.089%
   * - Nets rerouted
     - 
     - the 190 tie nets and 116 others, 306 in all
     - 25 changed and 5 moved, 30 in all
   * - Masks changed
     - 
     - a new base
     - 9 (Metal1 to Metal5, Via1 to Via4)

Not run or not checked
----------------------

* The rule for a clamp in the cycle of a start is not exercised, since no clamp reaches that cycle from the
  ports (``bad_start_wins`` is a listed miss of the testbench).
* The spare report does not check the distance from each spare flop to a clock leaf with room.
* The fix was mapped by hand from the netlist and the table; it rests on the equivalence proof, not on a
  generated mapping.
