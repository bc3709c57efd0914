Runs
====

One row for each run that decided something. Times are at the slow corner (1.08 V, 125 C) in
mode ``func`` unless a row says otherwise; hold is at the stage's own corner. A dash means the stage
does not give the figure. The record of each run is the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run (record)
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - synth-1 (``synthesis_first.rst``)
     - bff8d36
     - synthesis
     - -0.97 ideal, +0.08 estimated
     - -138.6 ideal
     - -
     - -
     - -
     - 33,356 cells, 613,010 um2 without memories
   * - shaper-a, shaper-b (``shaper_loop.rst``)
     - 9483c91, bff8d36
     - burst engine placed alone
     - +0.72, +0.65 (order 7)
     - 0
     - -
     - -
     - -
     - 13,580 cells (shaper-b, order 7)
   * - place-1 (``placement_first.rst``)
     - 3bb06a5
     - global route
     - +0.410
     - 0
     - -0.622 ideal clocks
     - 0
     - -
     - 1,422,224 um2 placed, memories included
   * - route-1 (``signoff_first.rst``)
     - 271d348
     - GDS
     - +0.837 flow estimate
     - 0
     - +0.052 (fast)
     - 0 edges short of tracks
     - 0 router
     - 44.8% utilization
   * - signoff-1 (``signoff_first.rst``)
     - layout of route-1 before its last two fixes
     - whole sign-off, FAIL
     - +0.666
     - 0
     - +0.066 (fast)
     - -
     - 456 (NW.b1)
     - 811,113 um2 of cells
   * - signoff-2 (``signoff_first.rst``)
     - 271d348
     - whole sign-off, PASS
     - +0.982 setup, +0.779 recovery
     - 0
     - +0.031 (fast)
     - -
     - 0
     - 814,691 um2 of cells, 44.8%
   * - release-1 (``signoff_first.rst``)
     - 271d348, clean clone
     - make signoff, PASS
     - +0.982 setup, +0.779 recovery
     - 0
     - +0.031 (fast)
     - -
     - 0
     - same routed DEF as route-1, byte for byte
   * - overload-1, overload-2 (``doc/coefficients.rst``, section Overload margin)
     - 0f91c91
     - model, every mode and ratio
     - -
     - -
     - -
     - -
     - -
     - +3.4 dB SACD or more without an overload
   * - signoff-3 (``revb_first.rst``)
     - ec1f525, layout of route-1
     - whole sign-off, PASS, fed at the chip's TopMetal2 crossings
     - +0.982 setup, +0.779 recovery
     - 0
     - +0.031 (fast)
     - -
     - 0
     - 814,691 um2 of cells, 44.8%, drop 0.089%
   * - revb-1 (``revb_first.rst``)
     - ec1f525
     - revision B, GDS
     - +0.837 flow estimate
     - 0
     - +0.052 (fast)
     - -
     - 0 router
     - 49.6% utilization, 0 cells moved
   * - signoff-revb-1 (``revb_first.rst``)
     - ec1f525, layout of revb-1
     - whole sign-off, FAIL on the record row only
     - +0.982 setup, +0.779 recovery
     - 0
     - +0.031 (fast)
     - -
     - 0
     - 814,691 um2 of cells, 49.6%, drop 0.089%
   * - antenna-1 (this table)
     - 07261ba, layouts of route-1 and revb-1
     - stricter antenna deck on both GDS files
     - -
     - -
     - -
     - -
     - 0 markers on each
     - -
   * - signoff-revb-2 (``revb_first.rst``)
     - c1211bc, layout of revb-1
     - whole sign-off with ``--record``, PASS
     - +0.982 setup, +0.779 recovery
     - 0
     - +0.031 (fast)
     - -
     - 0
     - 814,691 um2 of cells, 49.6%, drop 0.089%, mutants 28/30 and 20/20
   * - release-2, release 1.0 (``release_1_0.rst``)
     - cc949ff, clean clone
     - make signoff, make handoff and signoff --release on both revisions, PASS
     - +0.982 setup, +0.779 recovery
     - 0
     - +0.031 (fast)
     - -
     - 0
     - same routed DEFs as route-1 and revb-1, byte for byte
   * - revc-0 (``revc_first.rst``)
     - working tree after 8bb3852
     - revision C ECO to GDS, partial sign-off
     - +0.770 recovery
     - 0
     - +0.0312 (fast)
     - -
     - 0
     - 196 cells added, clock skew 1.02 ns from flops on an inner clock net
   * - revc-1 (``revc_first.rst``)
     - working tree after 8bb3852
     - revision C ECO to GDS, partial sign-off
     - +0.772 recovery
     - 0
     - +0.0312 (fast)
     - -
     - 0
     - 168 cells added, skew 0.199 ns, new cells piled at the ring region's edge
   * - revc-2, signoff-revc-1 (``revc_first.rst``)
     - working tree after a97f065
     - whole sign-off with ``--record``, FAIL in ``mutants`` (testbench check), 30 passed
     - +0.771 recovery
     - 0
     - +0.0311 (fast)
     - -
     - 0
     - 169 cells added, clock slew 142.7 ps of 150
   * - revc-3, signoff-revc-2 (``revc_first.rst``)
     - 2e2f946
     - whole sign-off with ``--record``, PASS, 31 passed
     - +0.981 setup, +0.762 recovery
     - 0
     - +0.0316 (fast)
     - -
     - 0
     - 168 cells added, 86 removed, 0 moved, clock slew 70.0 ps, mutants 28/30 and 20/20
   * - antenna-2
     - 2e2f946
     - stricter antenna deck on revision C's GDS (16 min)
     - -
     - -
     - -
     - -
     - 0 markers
     - -
   * - release-3, release 1.1 (``release_1_1.rst``)
     - eb7982d, clean clone
     - make signoff, make handoff and signoff --release on the three revisions, PASS
     - +0.981 setup, +0.762 recovery (C)
     - 0
     - +0.0313 (A, B), +0.0316 (C), fast
     - -
     - 0
     - routed DEFs of A and B as in release 1.0, of C as in revc-3, byte for byte
   * - 160-0 (``grade_160.rst``)
     - a3700c0, without ``flow/settings_160.tcl``
     - global routing, speed grade at 6.25 ns, outline computed from its own area
     - +0.013
     - 0
     - +0.099 fast
     - 50 tracks
     - -
     - die 2328.48 x 1455.30 um, not revision A's, so not routed
   * - 160-1 (``grade_160.rst``)
     - a3700c0
     - routed, speed grade at 6.25 ns in revision A's outline
     - -0.083 placed (3 endpoints), +0.263 global routes, +0.244 routed
     - 0 routed
     - +0.061 fast
     - -
     - 0
     - 34,314 cells synthesized, 44.9% routed
   * - signoff-160-1, signoff-160-2 (``grade_160.rst``)
     - a3700c0 layout
     - whole sign-off of the speed grade; -1 failed only ``record``, -2 with ``--record`` PASS
     - +0.309 setup, +0.920 recovery
     - 0
     - +0.059 fast
     - -
     - 0
     - 26.46 mW, drop 0.059%
   * - antenna-3
     - a3700c0 layout
     - stricter antenna deck on the speed grade's GDS (14 min)
     - -
     - -
     - -
     - -
     - 0 markers
     - -
   * - release-4, release 1.2 (``release_1_2.rst``)
     - 1c4efa2, clean clone
     - make signoff, make handoff and signoff --release on the three revisions and the speed grade, PASS
     - +0.779 (A, B), +0.762 (C), +0.309 at 6.25 ns (grade)
     - 0
     - +0.0313 (A, B), +0.0316 (C), +0.0587 (grade), fast
     - -
     - 0
     - routed DEFs of A, B and C as in release 1.1, of the grade as in 160-1, byte for byte
   * - antenna-4
     - 1bb77aa and a474fcb layouts
     - stricter antenna deck on the GDS of revisions D and D1
     - -
     - -
     - -
     - -
     - 0 markers
     - -
   * - m-dsrc, m-revc (section Sign-off resources)
     - 24aed90 layouts, signoff 1.6d
     - whole sign-off of revisions A and C side by side at 7 cores each, both PASS
     - +0.779 (A), +0.762 (C)
     - 0
     - +0.0313 (A), +0.0316 (C), fast
     - -
     - 0
     - 3,038 s and 13.3 GiB (A), 2,913 s and 14.1 GiB (C)
   * - revd-1 (``revd_first.rst``)
     - 1bb77aa
     - 836 spares in 38 clusters in revision C's fill, tie nets routed
     - +0.837 flow
     - 0
     - +0.053 fast, flow
     - -
     - 0
     - 0 cells of revision C moved, largest spread 25.4 um, 291 um to the farthest spare kind
   * - revd1-1 to revd1-9 (``revd_first.rst``)
     - a474fcb and before
     - attempts at a fix on Metal1 to Metal3 alone
     - -
     - -
     - -
     - -
     - 0 (revd1-2 on)
     - 9 masks in every run that routed without moving hundreds of nets
   * - revd1-10 (``revd_first.rst``)
     - a474fcb
     - 8 spares reconnected, 25 nets routed and 5 moved, no cell added, moved or resized
     - +2.72 through the fix
     - 0
     - +0.370 fast through the fix
     - -
     - 0
     - masks Metal1 to Metal5 and Via1 to Via4 changed
   * - signoff-revd-1, signoff-revd-2 (``revd_first.rst``)
     - 1bb77aa layout
     - whole sign-off of revision D; -1 failed only ``record``, -2 with ``--record`` PASS
     - +0.760
     - 0
     - +0.0318 fast
     - -
     - 0
     - 24.29 mW, drop 0.089%, 306 nets rerouted, peak 15.3 GiB
   * - signoff-revd1-1 (``revd_first.rst``)
     - a474fcb layout, 12e15c8 testbench
     - whole sign-off of revision D1 with ``--record``, PASS (an earlier run stopped on 13 bench runs, over sign-off's 12)
     - +0.760
     - 0
     - +0.0318 fast
     - -
     - 0
     - 24.30 mW, drop 0.089%, 30 nets rerouted, 0 cells added
   * - compact-1 (``compact_first.rst``)
     - 85d151f scripts, first cut's settings
     - the compact derivative's first cut through global routing
     - -1.137 placed, -1.417 after global-route repair
     - -
     - -
     - 1,040 tracks on 471 edges
     - -
     - die 2,192,087 um2, 65.15%
   * - compact-2 to compact-24 (``compact_first.rst``)
     - 85d151f to 82b7034, copies of the checkout
     - three floorplans, regions, capture flops, spare tiles, repair on extracted wires
     - -6.835 to +0.195 placed
     - -
     - -
     - 13 to 20,748 tracks
     - 0 where routed
     - runs judged at placement and global routing
   * - compact-25 (``compact_first.rst``)
     - 82b7034
     - the compact derivative routed and streamed
     - +0.441 flow
     - 0
     - +0.089 fast, flow
     - 18 tracks on 17 edges
     - 0
     - 2,196,254 um2, 65.33% at the floorplan, 70.5% routed
   * - signoff-compact-1 (``compact_first.rst``)
     - compact-13 layout
     - whole sign-off, FAIL on slack and record
     - -0.022
     - -0.07
     - -
     - -
     - 0
     - 29 of 31 checks passed, peak 15.84 GiB
   * - signoff-compact-2 (``compact_first.rst``)
     - 82b7034 layout
     - whole sign-off with ``--record``, PASS
     - +0.444
     - 0
     - +0.085 fast
     - -
     - 0
     - 25.66 mW, drop 0.072%, peak 12.5 GiB
   * - lp-1 to lp-8 (``compact_lp_first.rst``)
     - 4dca3a0 and copies of the checkout
     - the low-power spin: gates, seed, memories, RTL patch, region, hold margin, tree buffers
     - -1.94 after global-route repair (lp-1) to +0.610 routed
     - -
     - +0.040 to +0.105 fast, flow
     - 391 to 1,892 tracks
     - 0 where routed
     - 25.417 to 22.781 mW by sign-off's power check alone
   * - lp-9 (``compact_lp_first.rst``)
     - cea6e8c
     - the spin routed, repaired against sign-off's slow corner and streamed
     - +0.444 flow
     - 0
     - +0.091 fast, flow
     - 867 tracks on 433 edges
     - 0
     - 2,196,254 um2, 65.02% at the floorplan, 71.1% routed
   * - signoff-lp-1 (``compact_lp_first.rst``)
     - lp-4 layout
     - whole sign-off with ``--record``, FAIL on electrical (row not kept)
     - +0.077
     - 0
     - +0.021 fast
     - -
     - 0
     - 23.05 mW, 30 of 31 checks passed, peak 14.1 GiB
   * - signoff-lp-2 (``compact_lp_first.rst``)
     - lp-8 layout
     - whole sign-off, FAIL on slack and clocks, stopped in DRC and mutants
     - -0.076
     - -0.33
     - -
     - -
     - -
     - 22.79 mW
   * - signoff-lp-3 (``compact_lp_first.rst``)
     - cea6e8c layout
     - whole sign-off with ``--record``, PASS
     - +0.431
     - 0
     - +0.098 fast
     - -
     - 0
     - 22.87 mW, drop 0.077%, peak 13.3 GiB
   * - release-5, release 1.3 (``release_1_3.rst``)
     - 72a0e92, clean clone
     - make signoff with the release bars on the five revisions and the speed grade, two side by side, and make handoff, PASS
     - +0.779 (A, B), +0.762 (C), +0.760 (D, D1), +0.309 at 6.25 ns (grade)
     - 0
     - +0.0313 (A, B), +0.0316 (C), +0.0318 (D, D1), +0.0587 (grade), fast
     - -
     - 0
     - routed DEFs of A, B, C and the grade as in release 1.2, of D and D1 as in revd-1 and revd1-10
   * - release-6, release 1.4 (``release_1_4.rst``)
     - 5f93d7c, clean clone
     - make signoff with the release bars on the seven levels, two side by side, and make handoff, PASS, 7,243 s
     - +0.779 (A, B), +0.762 (C), +0.760 (D, D1), +0.444 (compact), +0.309 at 6.25 ns (grade)
     - 0
     - +0.0313 (A, B), +0.0316 (C), +0.0318 (D, D1), +0.085 (compact), +0.0587 (grade), fast
     - -
     - 0
     - six routed DEFs as in release 1.3, the compact derivative's as in compact-25; own checks 44 of 44
   * - release-7, release 1.5 (``release_1_5.rst``)
     - f809a32, clean clone
     - make signoff with the release bars on the eight levels, two side by side, and make handoff, PASS, 7,708 s
     - +0.779 (A, B), +0.762 (C), +0.760 (D, D1), +0.444 (compact), +0.431 (spin), +0.309 at 6.25 ns (grade)
     - 0
     - +0.0313 (A, B), +0.0316 (C), +0.0318 (D, D1), +0.085 (compact), +0.098 (spin), +0.0587 (grade), fast
     - -
     - 0
     - seven routed DEFs as in release 1.4, the spin's as in lp-9; own checks 53 of 53
   * - route-2, revb-2 (``stop_and_shift_hold.rst``)
     - 16ead59
     - revision A from synthesis with the mended RTL and the new shift constraints, revision B on it
     - +0.788 flow
     - 0
     - +0.069 fast, flow
     - 101 tracks on 36 edges (A)
     - 0
     - 42,452 cells, 44.8% routed (A), 49.6% (B)
   * - timing-160-1, timing-160-2 (``stop_and_shift_hold.rst``)
     - grade layouts without and with the routed-layout repair
     - sign-off's timing checks alone
     - -0.059, then +0.120 at 6.25 ns
     - -0.059, then 0
     - +0.052, then +0.098 fast
     - -
     - -
     - one failing endpoint, a coefficient memory read
   * - 160-2 (``stop_and_shift_hold.rst``)
     - 16ead59
     - speed grade from synthesis, routed and repaired against sign-off's slow corner
     - +0.113 flow
     - 0
     - +0.098 fast, flow
     - 1 track on 1 edge
     - 0
     - revision A's outline, pins and memories
   * - signoff-revc-3, signoff-revc-4 (``stop_and_shift_hold.rst``)
     - earlier revision C layouts of this round
     - whole sign-off, stopped: clock slew 241.53 ps at typ (limit 150); then LVS on a GDS older than the DEF
     - -
     - -
     - -
     - -
     - -
     - no verdict
   * - signoff-revd-3, signoff-revd1-2 (``stop_and_shift_hold.rst``)
     - revisions D and D1 on the revision C whose copied gate sat on ``ring_in_frame``
     - whole sign-off, stopped after port_buffers failed on revision D
     - -
     - -
     - -
     - -
     - -
     - no verdict
   * - revc-4, revd-2, revd1-11 (``stop_and_shift_hold.rst``)
     - 16ead59
     - revision C's ECO, revision D's spares and revision D1's fix on the rebuilt revision B
     - +0.787 flow
     - 0
     - +0.069 fast, flow
     - -
     - 0
     - 184 cells added and 73 removed (C), 858 spares in 39 clusters (D), 31 nets changed (D1)
   * - compact-26, lp-10 (``stop_and_shift_hold.rst``)
     - 16ead59
     - the compact derivative from synthesis in its released memory channels, the spin on it
     - +0.526 (compact), +0.377 (spin) flow
     - 0
     - +0.093 (compact), +0.099 (spin) fast, flow
     - 59 tracks on 48 edges (compact), 237 on 148 (spin)
     - 0
     - pins, memories and feed points as in release 1.5
   * - signoff-4, signoff-revb-3, signoff-compact-3, signoff-lp-4 (``stop_and_shift_hold.rst``)
     - 16ead59 layouts
     - whole sign-off with ``--record``, PASS
     - +0.966 (A, B), +0.285 (compact), +0.484 (spin)
     - 0
     - +0.047 (A, B), +0.093 (compact), +0.090 (spin), fast
     - -
     - 0
     - 24.38 mW (A), 26.17 mW (compact), 22.85 mW (spin)
   * - signoff-revc-5, signoff-160-3, signoff-revd-4, signoff-revd1-3 (``stop_and_shift_hold.rst``)
     - 16ead59 layouts
     - whole sign-off with ``--record``, PASS
     - +0.966 (C), +0.120 at 6.25 ns (grade), +0.966 (D), +0.966 (D1)
     - 0
     - +0.048 (C), +0.098 (grade), +0.048 (D), +0.048 (D1), fast
     - -
     - 0
     - 24.50 mW (C), 26.67 mW (grade), 24.50 mW (D), 24.50 mW (D1)

Sign-off resources
------------------

Each sign-off run's wall time, CPU time and peak memory are measured by ``scripts/measure_run.py``, which sums
the resident memory of the run and every process below it every 2 s, so shared pages count more than once and
the peak is an upper bound. ``make signoff`` measures every run into ``build/measure/``.

.. list-table:: Measured sign-off runs on the machine of 15 cores and 48 GiB
   :header-rows: 1
   :widths: 22 22 14 14 14 14

   * - Run
     - Beside it
     - Cores given
     - Wall time
     - Mean cores used
     - Peak memory
   * - m-dsrc (revision A)
     - m-revc
     - 7
     - 3,038 s
     - 5.45
     - 13.3 GiB
   * - m-revc (revision C)
     - m-dsrc
     - 7
     - 2,913 s
     - 4.66
     - 14.1 GiB
   * - signoff-revd-1 (revision D)
     - up to three other sign-off runs
     - 5
     - 3,301 s
     - 3.45
     - 13.7 GiB
   * - signoff-revd-2 (revision D)
     - revision D1's runs, CI and two antenna decks
     - 7
     - 2,674 s
     - 4.77
     - 15.3 GiB
   * - signoff-revd1-1 (revision D1)
     - nothing but document work
     - 14
     - 2,205 s
     - 5.57
     - 14.2 GiB
   * - signoff-compact-1 (compact derivative)
     - flow runs in copies of the checkout
     - 7
     - 2,418 s
     - 5.21
     - 15.84 GiB
   * - signoff-compact-2 (compact derivative)
     - CI in a clean clone
     - 7
     - 2,325 s
     - 5.64
     - 12.5 GiB
   * - signoff-lp-1 (low-power spin)
     - the spin's flow runs and power checks in a copy of the checkout
     - 7
     - 2,132 s
     - 5.46
     - 14.1 GiB
   * - signoff-lp-3 (low-power spin)
     - the spin's own checks and its testbench
     - 7
     - 2,145 s
     - 5.87
     - 13.3 GiB
   * - the six runs of ``make signoff`` in a clean clone of 48f949e (a check of release 1.3, 9,141 s in all)
     - one other of them
     - 7
     - 2,453 to 2,908 s
     - -
     - 12.9 to 15.6 GiB (``dsrc_revd`` 15.6 GiB)
   * - plain runs of ``dsrc_revb`` and ``dsrc_160`` in the clone of release-5
     - each other
     - 7
     - 3,607 s and 3,172 s
     - 4.92 and 5.83
     - 13.8 and 14.5 GiB
   * - the eight runs of ``stop_and_shift_hold.rst`` (signoff-4 to signoff-lp-4), with ``--record``
     - one to two others, with flows, own checks or CI beside them
     - 7
     - 3,009 to 5,506 s
     - 3.61 to 5.33
     - 13.5 to 15.1 GiB
   * - the eight runs of release-7 (release bars)
     - one other of them
     - 7
     - 1,233 to 1,739 s
     - 5.41 to 6.59
     - 9.6 to 14.5 GiB
   * - the seven runs of release-6 (release bars)
     - one other of them
     - 7
     - 1,261 to 1,749 s
     - 5.41 to 6.68
     - 9.9 to 12.0 GiB
