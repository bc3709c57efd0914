Release 1.4
===========

Release 1.4 holds revisions A, B, C, D and D1 and the 160 MHz speed grade as released in 1.3, and adds the compact
derivative (``dsrc_compact``). It is commit 5f93d7c. Run release-6 took a clean clone of that commit, beside the
project's checkout so that sign-off could compare the lock, with an empty build folder, and ran in this order:

1. ``make signoff SIGNOFF_FLAGS=--release``, which rebuilt the seven layouts, the chip feed files and the hand-off
   views, ran the seven sign-off runs with the release bars, two side by side at 7 cores each (the default of
   ``SIGNOFF_JOBS`` on this machine, at 17.5 GiB a run), and then the project's own checks;
2. ``make handoff``.

As for release 1.3, the sign-off runs of ``make signoff`` were the release runs, and no run of ``make signoff``
without the release bars was made in the clone, because both would not have ended within the session. The
release bars leave the kit's extra DRC rules out for a design of over 10,000 cells and count no extra bench. The
runs without the release bars on the same layouts are signoff-compact-2 in the project's checkout for the
compact derivative and, for the six levels of release 1.3, the runs listed in ``release_1_3.rst`` and the check of
release 1.3 in a clean clone of 48f949e, whose six routed DEFs equal these.

``make signoff`` took 7,243 s: 14 min 18 s of builds and views, 97 min 34 s for the seven runs two at a time,
and 8 min 51 s of own checks. ``make handoff`` afterwards took 26 s (nothing left to build). The whole run took
7,270 s.

The routed DEFs of the six levels of release 1.3 are byte for byte release 1.3's, and the compact derivative's is
that of run compact-25::

   189616e8fb061d82b5d0de3d2159258f  build/flow/route.def
   59421d7fcc2fab2a36346c29c74a74d7  build/flow/revb/route.def
   d36f79dd6c0849a9d803b62695806d06  build/flow/revc/route.def
   b8b2e49d52aea0d139fc2296b3a26d20  build/flow160/route.def
   88c65fe098c9ed10b0294f6b3620e354  build/flow/revd/route.def
   22d553d40c8bb75a095cd66bfb06d341  build/flow/revd1/route.def
   ac7296d272f883e86373b857dd11cacc  build/compact/route.def

The compact derivative's synthesized netlist equals revision D1's (MD5 4c81682625a8e5fbaa9a095d9fdf47f1), since
both come from the same patched RTL and constraints.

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
     - 06:54:46
     - 1,713 s
     - 6.48
     - 10.1 GiB
   * - ``dsrc_revc``
     - SIGNOFF PASS, 32 passed, record 20 of 20
     - 27 of 30, 19 of 20
     - 06:54:46
     - 1,382 s
     - 5.62
     - 11.9 GiB
   * - ``dsrc_revd``
     - SIGNOFF PASS, 32 passed, record 18 of 18
     - 27 of 30, 19 of 20
     - 07:17:58
     - 1,261 s
     - 5.95
     - 12.0 GiB
   * - ``dsrc_revd1``
     - SIGNOFF PASS, 32 passed, record 18 of 18
     - 27 of 30, 19 of 20
     - 07:23:28
     - 1,424 s
     - 5.41
     - 11.6 GiB
   * - ``dsrc_compact``
     - SIGNOFF PASS, 31 passed, record 18 of 18
     - 27 of 30, 19 of 20
     - 07:39:09
     - 1,439 s
     - 5.62
     - 9.9 GiB
   * - ``dsrc_revb``
     - SIGNOFF PASS, 32 passed, record 19 of 19
     - 27 of 30, 19 of 20
     - 07:47:20
     - 1,742 s
     - 6.44
     - 11.1 GiB
   * - ``dsrc_160``
     - SIGNOFF PASS, 32 passed, record 18 of 18
     - 27 of 30, 19 of 20
     - 08:03:11
     - 1,749 s
     - 6.68
     - 11.5 GiB

The peaks of any two runs that overlapped add up to at most 23.5 GiB, against the 48 GiB of the machine. The
mutants that count as survivors with the release bars are those whose catching checks sit in the extra benches,
as in release 1.3, and the counts stay above the bars.

``signoff/pending`` holds one row, ``revd1_masks``, the project's own record of revision D1's nine masks against
the goal of five, under a key without a colon. The release bars did not read it: no run's log names it or the
pending file, and ``dsrc_revd1`` passed with the release bars as it did in release 1.3. The miss stays open
(``revd_first.rst``).

Each hand-off view set was built and checked, 8 of 8 checks on each, in ``build/handoff/dsrc``, ``dsrc_revb``,
``dsrc_revc``, ``dsrc_160``, ``dsrc_revd``, ``dsrc_revd1`` and ``dsrc_compact``. The own checks in ``make signoff``
passed 44 of 44, among them the compact derivative's scan shift, clock report, floorplan and scan targets,
TopMetal2, equivalence of the routed netlist with revision D1's patched RTL and spare report. Excerpts of the
reports are in ``doc/signoff_excerpts/release-6.txt``.

Commits after 5f93d7c add a failing case of the floorplan check and these records.
