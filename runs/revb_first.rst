Revision B, first build and sign-off
====================================

Runs revb-1 (``make revb`` at commit ec1f525), signoff-revb-1 (the whole sign-off of that layout, without
``--record``) and signoff-revb-2 (the same with ``--record``, commit c1211bc and the testbench's internal
checks). Revision A's layout is that of run route-1, rebuilt byte for byte from the committed scripts.

Script
------

``flow/revb.tcl`` ran on revision A's routed database in 8 s. The ceded strip held no cell and no fill,
because revision A's north band was a placement blockage, so the script removed only rows, supply shapes and
the wires of the 18 ring nets, the only nets with wires above the new core top::

   Revision B die 2316.380 x 1302.965 um, core top 1300.320 um, north pins down by 144.775 um
   Ceded strip: no cells but 0 fill cells
   Removed 36 rows and the north band blockage
   Moved 18 north pins
   Supply grid: 62 shapes trimmed at the edge, 6732 removed above it
   Nets to route again: 18
   [INFO GRT-0302] Inserted 2 jumpers for 2 nets.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO PSM-0040] All shapes on net VDD are connected.

Global routing found two antenna faults on the rerouted ring nets and mended them with layer jumps, so no
diode was added. The router's first pass left five Metal2 shorts, which its second pass removed. The
script's own timing on extracted wires is the same as revision A's at route-1, because the changed nets carry
20 ns budgets on ``clk_ring`` and no worst path touches them::

   scene         setup_ns    tns_ns   hold_ns hold_tns_ns
   func_slow        0.837     0.000     0.112     0.000
   func_fast        2.686     0.000     0.052     0.000
   shift_slow       5.159     0.000     0.112     0.000
   shift_fast       6.365     0.000     0.052     0.000

No repair stage was needed.

Sign-off
--------

signoff-revb-1 passed every check but ``record``, which failed only because ``runs/signoff.csv`` had no row
for ``dsrc_revb`` yet::

   PASS  frozen       4 of 4 items passed, 186 s
   PASS  slack        42 of 42 items passed, 377 s
   PASS  lvs          13 of 13 items passed, 866 s
   PASS  drc          3 of 3 items passed, 3141 s
   PASS  ir           2 of 2 items passed, 3313 s
           note: static, with ideal supplies: VDD at the 408 points of power.sources; VSS at the 410 points of power.sources
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dsrc_revb: run once with --record, and commit it
   SIGNOFF FAIL dsrc_revb (not signed off): 31 passed; failed: record; not applicable: levels, faults

signoff-revb-2 ran the same layout again with ``--record``, after the testbench had gained its directed
quantizer case and its internal checks, and gave SIGNOFF PASS with the same figures. Its mutant run caught
28 of 30 and 20 of 20 in control logic::

   PASS  frozen       4 of 4 items passed
   PASS  ir           2 of 2 items passed, 2521 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dsrc_revb: 31 passed; not applicable: levels, faults, record

The ``frozen`` check kept ``logic``, ``ports``, ``clock_tree`` and ``pin_order`` against revision A's routed
DEF, with 0 cells added, removed, resized or moved and 20 nets rerouted. The project's own checks on the same
layout passed: ``make compare-revb`` (8 of 8 items), ``make equiv-revb`` (equivalent, register by register with
scan), ``make scan-shift-revb``, ``make clock-report-revb``, ``make check-floorplan-revb`` (8 of 8 targets that
apply) and ``make check-tm2-revb``.

.. list-table:: Revision B against revision A
   :header-rows: 1

   * - Figure
     - Revision A (signoff-2, signoff-3)
     - Revision B (signoff-revb-1, signoff-revb-2)
   * - Die
     - 2316.38 x 1447.74 um, 3,353,516 um2
     - 2316.38 x 1302.965 um, 3,018,162 um2
   * - Core
     - 3,271,710 um2
     - 2,959,292 um2
   * - Utilization
     - 44.8%
     - 49.6%
   * - Standard cells (fill aside)
     - 42,581
     - 42,581, none moved, added, removed or resized
   * - Wire length
     - 2,662,412 um
     - 2,659,808 um
   * - Setup slack, slow (``func``)
     - +0.779 ns
     - +0.779 ns
   * - Hold slack, fast
     - +0.031 ns
     - +0.031 ns
   * - Static drop
     - 0.089% VDD, 0.088% VSS (signoff-3), fed at 470 and 441 chip points
     - 0.089% VDD, 0.088% VSS, fed at 408 and 410 chip points
   * - Power on the workload
     - 24.18 mW
     - 24.18 mW

Hold keeps its margin of 31 ps at the fast corner (an SRAM ``A_DIN`` pin), the same path as in revision A,
which the script does not touch.
