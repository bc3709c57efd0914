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
Why the router prefers Metal4 and Metal5 for these nets was not analysed further than their names and lengths.
The ring's nets stay on Metal1 to Metal3. The goal of five masks is therefore missed, and the smallest mask
set reached is nine.

::

    Fix paths: func_slow  max 11 pins, worst slack 2.724 ns at u_loader.rc_overload_channel[3]$_DFF_PP0_/D
    Fix paths: func_fast  min 11 pins, worst slack 0.370 ns at u_ring.ring_out_data[0]$_DFF_PP0_/D
    Antenna faults: 0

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

Sign-off counts 722 added cells in revision D, where the layout script placed 836 spares. The difference, 114, is
the number of diodes and tie-high cells together (76 and 38), but which cells sign-off leaves out of that figure
was not checked. The goal of at most 836 holds either way.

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
