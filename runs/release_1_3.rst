Release 1.3
===========

Release 1.3 holds revisions A, B and C and the 160 MHz speed grade as released in 1.2, and adds revision D
(``dsrc_revd``, spare cells) and revision D1 (``dsrc_revd1``, the first metal stepping). It is commit 72a0e92.
Run release-5 took a clean clone of that commit, beside the project's checkout so that sign-off could compare the
lock, with an empty build folder, and ran in this order:

1. ``make signoff SIGNOFF_FLAGS=--release``, which rebuilt the six layouts, the chip feed files and the hand-off
   views, ran the six sign-off runs with the release bars, two side by side at 7 cores each (the default of
   ``SIGNOFF_JOBS`` on this machine), and then the project's own checks;
2. ``make handoff``.

The six sign-off runs of ``make signoff`` were therefore the release runs. No separate ``signoff run --release``
followed, and no run of ``make signoff`` without the release bars was made in the clone, because both together
would not have ended within the session. The release bars leave the kit's extra DRC rules out for a design of
over 10,000 cells and count no extra bench. The runs without the release bars on the same layouts, which ran the
extra rules and the extra benches, are m-dsrc and m-revc (revisions A and C), signoff-revd-2 and signoff-revd1-1
in the project's checkout. For revision B and the speed grade they were run in the clone after release-5, two
side by side at 7 cores, and passed: ``dsrc_revb`` SIGNOFF PASS with 32 checks in 3,607 s (peak 13.8 GiB),
``dsrc_160`` SIGNOFF PASS with 32 checks in 3,172 s (peak 14.5 GiB), both with the extra DRC rules and mutants
28 of 30 and 20 of 20. So every configuration has passed sign-off without the release bars on the released
layouts with signoff 1.6d too.

``make signoff`` took 5,912 s: 9 min 33 s of builds and views, 79 min 40 s for the six runs two at a time, and
9 min 19 s of own checks. ``make handoff`` afterwards took 34 s (nothing left to build). The whole run took
5,947 s.

The routed DEFs of revisions A, B and C and of the speed grade are byte for byte those of release 1.2, and those
of revisions D and D1 are those of runs revd-1 and revd1-10::

   189616e8fb061d82b5d0de3d2159258f  build/flow/route.def
   59421d7fcc2fab2a36346c29c74a74d7  build/flow/revb/route.def
   d36f79dd6c0849a9d803b62695806d06  build/flow/revc/route.def
   b8b2e49d52aea0d139fc2296b3a26d20  build/flow160/route.def
   88c65fe098c9ed10b0294f6b3620e354  build/flow/revd/route.def
   22d553d40c8bb75a095cd66bfb06d341  build/flow/revd1/route.def

Verdicts and resources
----------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict with the release bars
     - Mutants (all, control)
     - Started
     - Wall time
     - Mean cores used
     - Peak memory
   * - ``dsrc``
     - SIGNOFF PASS, 31 passed, record 18 of 18
     - 27 of 30, 19 of 20
     - 22:49:47
     - 1,645 s
     - 6.45
     - 10.1 GiB
   * - ``dsrc_revc``
     - SIGNOFF PASS, 32 passed, record 20 of 20
     - 27 of 30, 19 of 20
     - 22:49:47
     - 1,254 s
     - 5.81
     - 11.7 GiB
   * - ``dsrc_revd``
     - SIGNOFF PASS, 32 passed, record 18 of 18
     - 27 of 30, 19 of 20
     - 23:10:49
     - 1,215 s
     - 5.70
     - 11.3 GiB
   * - ``dsrc_revd1``
     - SIGNOFF PASS, 32 passed, record 18 of 18
     - 27 of 30, 19 of 20
     - 23:17:19
     - 1,314 s
     - 5.67
     - 12.1 GiB
   * - ``dsrc_revb``
     - SIGNOFF PASS, 32 passed, record 19 of 19
     - 27 of 30, 19 of 20
     - 23:31:10
     - 1,688 s
     - 6.63
     - 13.1 GiB
   * - ``dsrc_160``
     - SIGNOFF PASS, 32 passed, record 18 of 18
     - 27 of 30, 19 of 20
     - 23:39:21
     - 1,806 s
     - 6.67
     - 10.2 GiB

The peaks of any two runs that overlapped add up to at most 25.2 GiB, against the 48 GiB of the machine.

.. list-table:: Key figures, equal to those of the recorded runs
   :header-rows: 1

   * - Figure
     - dsrc
     - dsrc_revb
     - dsrc_revc
     - dsrc_160
     - dsrc_revd
     - dsrc_revd1
   * - Core period
     - 7.272 ns
     - 7.272 ns
     - 7.272 ns
     - 6.25 ns
     - 7.272 ns
     - 7.272 ns
   * - Worst setup or recovery slack, slow corner
     - +0.779 ns
     - +0.779 ns
     - +0.762 ns
     - +0.309 ns
     - +0.760 ns
     - +0.760 ns
   * - Hold slack, fast corner
     - +0.0313 ns
     - +0.0313 ns
     - +0.0316 ns
     - +0.0587 ns
     - +0.0318 ns
     - +0.0318 ns
   * - Power on the workload
     - 24.18 mW
     - 24.18 mW
     - 24.29 mW
     - 26.46 mW
     - 24.29 mW
     - 24.30 mW
   * - Static drop
     - 0.089%
     - 0.089%
     - 0.089%
     - 0.059%
     - 0.089%
     - 0.089%

Mutants 14 and 101 count as survivors with the release bars, since their catching checks sit in the extra
benches: 27 of 30 and 19 of 20 in control logic on each configuration, above the bars.

Each hand-off view set was built and checked, 8 of 8 checks on each, in ``build/handoff/dsrc``, ``dsrc_revb``,
``dsrc_revc``, ``dsrc_160``, ``dsrc_revd`` and ``dsrc_revd1``. The own checks in ``make signoff`` passed 38 of 38,
among them revision D's and D1's scan shift, clock report, floorplan and scan targets, TopMetal2, comparison and
equivalence, the spare report, the mask list (which lists nine masks of revision D1 against the goal of five)
and the four-state check of revision D1's RTL. Excerpts of the reports are in
``doc/signoff_excerpts/release-5.txt``.

Commits after 72a0e92 change documents only. ``signoff/pending`` stays empty. Revision D1's mask goal of Metal1 to
Metal3 is not met (``runs/revd_first.rst``).
