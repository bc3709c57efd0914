Release 1.0
===========

Release 1.0 of both revisions is commit cc949ff. Run release-2 took a clean clone of that commit, beside the
project's checkout so that sign-off could compare the lock, with an empty build folder, and ran:

1. ``make gds revb feeds handoff``, which rebuilt both layouts, the chip feed files and the hand-off views;
2. ``make signoff SIGNOFF_FLAGS="-j 4"``, the whole sign-off of both configurations and the project's own
   checks;
3. ``make handoff``;
4. ``signoff run signoff/dsrc.toml --release`` and ``signoff run signoff/dsrc_revb.toml --release``, each
   with its own output folder, at the same time as step 2.

``make signoff`` took 6,484 s, ``make handoff`` afterwards 4 s (nothing left to build), and the whole run
6,653 s.

The routed DEF of both revisions and the synthesized netlist are byte for byte those of the project's
checkout (runs route-1, revb-1, signoff-3 and signoff-revb-2).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - dsrc
     - dsrc_revb
   * - ``signoff run --release``
     - SIGNOFF PASS, 31 passed, record 18 of 18 (2230 s)
     - SIGNOFF PASS, 32 passed, record 19 of 19 (2239 s)
   * - ``make signoff``
     - SIGNOFF PASS, 31 passed, mutants 28 of 30 and 20 of 20
     - SIGNOFF PASS, 32 passed, mutants 28 of 30 and 20 of 20
   * - Own checks in ``make signoff``
     - PASS, 11 checks on both revisions (scan shift, four-state check, clock report, floorplan check,
       comparison, TopMetal2, netlist equivalence)
     -

The ``--release`` runs left the kit's extra DRC rules out, as sign-off does for a release of over 10,000
cells (its note), and counted no extra bench, so mutants 14 and 101 count as survivors there: 27 of 30 and
19 of 20 in control logic, both above their bars. ``make signoff`` runs the extra rules and the extra bench.

Key figures, equal in both revisions and both kinds of run: setup +0.982 ns and recovery +0.779 ns at the
slow corner, hold +0.031 ns at the fast corner, 0 DRC markers, LVS clean, drop 0.089%, 969 output bits per
1,000 cycles. Revision B: 49.6% utilization and 0 cells moved against revision A.

Views
-----

``make handoff`` wrote these files for each revision into ``build/handoff/NAME/`` and the view check passed
8 of 8 on each. Sizes are revision A's; revision B's differ only in the GDS (63.8 MB) and the LEF.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Size
   * - GDS that sign-off read
     - ``NAME.gds``
     - 64.2 MB
   * - LEF abstract
     - ``NAME.lef``
     - 53 kB
   * - Liberty, ``func`` and ``shift`` at slow and fast
     - ``NAME.{func,shift}_{slow,fast}.lib``
     - 0.35 to 0.37 MB each
   * - Netlist without and with physical cells
     - ``NAME.v``, ``NAME.physical.v``
     - 7.5 MB, 15.9 MB
   * - SPEF at slow, typical and fast extraction
     - ``NAME.{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef``
     - 48.9 MB each
   * - Interface SDC of each mode
     - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - 0.9 MB each
   * - Pin order
     - ``NAME.pins.csv`` (committed in ``views/``)
     - 10 kB
