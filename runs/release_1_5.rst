Release 1.5
===========

Release 1.5 holds the seven levels of release 1.4 and adds the low-power spin of the compact derivative
(``dsrc_compact_lp``). It is commit f809a32. Run release-7 took a clean clone of that commit, beside the project's
checkout so that sign-off could compare the lock, with an empty build folder, and ran in this order:

1. ``make signoff SIGNOFF_FLAGS=--release``, which rebuilt the eight layouts, the chip feed files and the hand-off
   views, ran the eight sign-off runs with the release bars, two side by side at 7 cores each (the default of
   ``SIGNOFF_JOBS`` on this machine, at 17.5 GiB a run), and then the project's own checks;
2. ``make handoff``.

As for releases 1.3 and 1.4, the sign-off runs of ``make signoff`` were the release runs, and no run of ``make
signoff`` without the release bars was made in the clone, because both would not have ended within the session.
The release bars leave the kit's extra DRC rules out for a design of over 10,000 cells and count no extra bench.
The run without the release bars on the spin's layout is signoff-lp-3 in the project's checkout
(``compact_lp_first.rst``), and for the seven levels of release 1.4 the runs listed in ``release_1_4.rst``, whose
routed DEFs equal these.

``make signoff`` took 7,708 s: 17 min 52 s of builds and views, 101 min 24 s for the eight runs two at a time,
and 9 min 12 s of own checks. ``make handoff`` afterwards took 32 s (nothing left to build). The whole run took
7,741 s.

The routed DEFs of the seven levels of release 1.4 are byte for byte release 1.4's, and the spin's is that of run
lp-9::

   189616e8fb061d82b5d0de3d2159258f  build/flow/route.def
   59421d7fcc2fab2a36346c29c74a74d7  build/flow/revb/route.def
   d36f79dd6c0849a9d803b62695806d06  build/flow/revc/route.def
   b8b2e49d52aea0d139fc2296b3a26d20  build/flow160/route.def
   88c65fe098c9ed10b0294f6b3620e354  build/flow/revd/route.def
   22d553d40c8bb75a095cd66bfb06d341  build/flow/revd1/route.def
   ac7296d272f883e86373b857dd11cacc  build/compact/route.def
   e0174e8a3db64db0eaf22d308c049f22  build/compact_lp/route.def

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
     - 12:48:14
     - 1,659 s
     - 6.47
     - 11.0 GiB
   * - ``dsrc_revc``
     - SIGNOFF PASS, 32 passed, record 20 of 20
     - 27 of 30, 19 of 20
     - 12:48:14
     - 1,294 s
     - 5.75
     - 11.7 GiB
   * - ``dsrc_revd``
     - SIGNOFF PASS, 32 passed, record 18 of 18
     - 27 of 30, 19 of 20
     - 13:09:56
     - 1,233 s
     - 5.76
     - 14.5 GiB
   * - ``dsrc_revd1``
     - SIGNOFF PASS, 32 passed, record 18 of 18
     - 27 of 30, 19 of 20
     - 13:15:56
     - 1,313 s
     - 5.76
     - 11.7 GiB
   * - ``dsrc_compact``
     - SIGNOFF PASS, 31 passed, record 18 of 18
     - 27 of 30, 19 of 20
     - 13:30:37
     - 1,378 s
     - 5.41
     - 10.3 GiB
   * - ``dsrc_compact_lp``
     - SIGNOFF PASS, 32 passed, record 18 of 18
     - 27 of 30, 19 of 20
     - 13:37:58
     - 1,352 s
     - 5.62
     - 11.6 GiB
   * - ``dsrc_revb``
     - SIGNOFF PASS, 32 passed, record 19 of 19
     - 27 of 30, 19 of 20
     - 13:53:39
     - 1,690 s
     - 6.54
     - 9.6 GiB
   * - ``dsrc_160``
     - SIGNOFF PASS, 32 passed, record 18 of 18
     - 27 of 30, 19 of 20
     - 14:00:39
     - 1,739 s
     - 6.59
     - 11.1 GiB

The peaks of any two runs that overlapped add up to at most 26.2 GiB, against the 48 GiB of the machine. The
spin's release run gave the same figures as signoff-lp-3: 22.869 mW on the workload against the goal of 23.09 mW,
setup +0.431 ns at the slow corner, hold +0.098 ns at the fast corner and a drop of 0.077%. Its record check
compared them with the row that signoff-lp-3 wrote. The mutants that count as survivors with the release bars are
those whose catching checks sit in the extra benches, as in releases 1.3 and 1.4.

``signoff/pending`` holds one row, ``revd1_masks``, the project's own record of revision D1's nine masks against
the goal of five, under a key without a colon. The release bars did not read it: no run's log names the pending
file, and ``dsrc_revd1`` passed with the release bars as before. The miss stays open (``revd_first.rst``).

Each hand-off view set was built and checked, 8 of 8 checks on each, in ``build/handoff/dsrc``, ``dsrc_revb``,
``dsrc_revc``, ``dsrc_160``, ``dsrc_revd``, ``dsrc_revd1``, ``dsrc_compact`` and ``dsrc_compact_lp``. The own
checks in ``make signoff`` passed 53 of 53, among them the spin's scan shift, clock report, floorplan and scan
targets against the compact, comparison of outline, pins and feed points with the compact, TopMetal2, equivalence
of the routed netlist with its patched RTL, spare report with its clock cases and four-state check. Excerpts of the
reports are in ``doc/signoff_excerpts/release-7.txt``.

Commits after f809a32 add documents, a picture rule, the spin in the stricter antenna target, a clock-slew table
in the clock report, and these records.
