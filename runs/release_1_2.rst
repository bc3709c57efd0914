Release 1.2
===========

Release 1.2 holds revisions A, B and C as released in 1.1 and adds the 160 MHz speed grade ``dsrc_160``. It is
commit 1c4efa2. Run release-4 took a clean clone of that commit, beside the project's checkout so that sign-off
could compare the lock, with an empty build folder, and ran in this order:

1. ``make signoff SIGNOFF_FLAGS="-j 4"``, which rebuilt the four layouts, the chip feed files and the hand-off
   views, ran the whole sign-off of the four configurations side by side and then the project's own checks;
2. ``make handoff``;
3. ``signoff run signoff/NAME.toml --release`` for ``dsrc``, ``dsrc_revb``, ``dsrc_revc`` and ``dsrc_160``,
   side by side, each with its own output folder.

``make signoff`` took 4,739 s, ``make handoff`` afterwards 13 s (nothing left to build), and the ``--release``
runs 1,858 s (``dsrc_revc``), 2,498 s (``dsrc``), 2,620 s (``dsrc_revb``) and 2,732 s (``dsrc_160``). The whole
run took 7,484 s.

The routed DEFs of revisions A, B and C are byte for byte those of release 1.1, and the speed grade's routed DEF
is that of run 160-1::

   189616e8fb061d82b5d0de3d2159258f  build/flow/route.def
   59421d7fcc2fab2a36346c29c74a74d7  build/flow/revb/route.def
   d36f79dd6c0849a9d803b62695806d06  build/flow/revc/route.def
   b8b2e49d52aea0d139fc2296b3a26d20  build/flow160/route.def

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - dsrc
     - dsrc_revb
     - dsrc_revc
     - dsrc_160
   * - ``make signoff``
     - SIGNOFF PASS, 31 passed, record 18 of 18
     - SIGNOFF PASS, 32 passed, record 19 of 19
     - SIGNOFF PASS, 32 passed, record 20 of 20
     - SIGNOFF PASS, 32 passed, record 18 of 18
   * - Mutants in ``make signoff``
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - ``signoff run --release``
     - SIGNOFF PASS, 31 passed, mutants 27 of 30 and 19 of 20
     - SIGNOFF PASS, 32 passed, mutants 27 of 30 and 19 of 20
     - SIGNOFF PASS, 32 passed, mutants 27 of 30 and 19 of 20
     - SIGNOFF PASS, 32 passed, mutants 27 of 30 and 19 of 20

Key figures of ``make signoff``, equal to those of the runs signoff-3, signoff-revb-2, signoff-revc-2 and
signoff-160-2:

.. list-table::
   :header-rows: 1

   * - Figure
     - dsrc
     - dsrc_revb
     - dsrc_revc
     - dsrc_160
   * - Core period
     - 7.272 ns
     - 7.272 ns
     - 7.272 ns
     - 6.25 ns
   * - Worst setup or recovery slack, slow corner
     - +0.779 ns
     - +0.779 ns
     - +0.762 ns
     - +0.309 ns
   * - Hold slack, fast corner
     - +0.0313 ns
     - +0.0313 ns
     - +0.0316 ns
     - +0.0587 ns
   * - Power on the workload
     - 24.18 mW
     - 24.18 mW
     - 24.29 mW
     - 26.46 mW
   * - Output bits per 1,000 cycles
     - 969
     - 969
     - 969
     - 969

The ``--release`` runs left the kit's extra DRC rules out, as sign-off does for a release of over 10,000 cells
(its note), and count no extra bench, so mutants 14 and 101 count as survivors there: 27 of 30 and 19 of 20 in
control logic on each configuration, above their bars of 85% and 70%. ``make signoff``'s runs of the same commit
ran the extra rules and the extra benches and caught 28 of 30 and 20 of 20.

Each hand-off view set was built and checked, 8 of 8 checks on each, in ``build/handoff/dsrc``,
``build/handoff/dsrc_revb``, ``build/handoff/dsrc_revc`` and ``build/handoff/dsrc_160``. The own checks in
``make signoff`` passed 23 of 23: scan shift through every chain of the four routed netlists, the four-state
check on the RTL and on the patched RTL, the clock report of the four layouts, the floorplan check of revisions A
and B and of the speed grade, ``compare-revb``, ``compare-revc``, ``compare-160``, TopMetal2 in the four GDS
files, ``equiv-revb``, ``equiv-revc`` and ``equiv-160``. Excerpts of the reports are in
``doc/signoff_excerpts/release-4.txt``.

Commits after 1c4efa2 change documents only. Nothing is open. ``signoff/pending`` stays empty.
