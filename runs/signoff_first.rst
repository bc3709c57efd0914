Routing revision A and the first two sign-off runs
==================================================

Run ``route-1`` took the placed design of run place-1 through clock trees, repair in both modes at
both corners, global and detailed routing, antenna repair, fill and stream-out (``make gds`` on
commit 271d348, 8 threads, about 75 s from synthesis to GDS). Run ``signoff-1`` was the first whole
``signoff run signoff/dsrc.toml`` on that GDS. It ended in SIGNOFF FAIL on four checks. Run
``signoff-2``, after the fixes below, ended in SIGNOFF PASS.

Layout stages of route-1
------------------------

.. list-table:: Flow estimates by stage, setup and hold slack in ns
   :header-rows: 1

   * - Stage
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - clock trees and repair
     - +0.961 / +0.139
     - +2.287 / +0.100
     - +5.316 / +0.139
     - +6.386 / +0.100
   * - global route and repair
     - +0.883 / +0.210
     - +2.680 / +0.097
     - +5.089 / +0.210
     - +6.334 / +0.097
   * - detailed route, extracted
     - +0.837 / +0.112
     - +2.686 / +0.052
     - +5.159 / +0.112
     - +6.365 / +0.052

Global routing left no gcell edge short of tracks (7 edges over the derated capacity with free
tracks). Detailed routing ended with 0 violations, and four antenna diodes cleared the antenna
check, two placed at global routing and one in each incremental global route of the load repair
(``GRT-0015`` in ``build/flow/groute.log`` and ``build/flow/route.log``). The clock trees have 1,245 buffers on ``clk_core`` and 63 on ``clk_ring``. Hold repair inserted
735 buffers after the trees and 204 more at global routing. The worst hold endpoints of place-1
were the SRAM ``A_DIN`` pins, whose library hold is about 1 ns.

Global-route capacity cuts of 0.65 on Metal2 and 0.5 on Metal3 overflowed 1,156 Metal2 edges in
the gaps between the memories of each row, where vertical wires have only Metal2 and Metal4. Cuts
of 0.25 on Metal2 and Metal3 and 0.1 above routed clean.

What signoff-1 failed
---------------------

.. code-block:: text

   FAIL  mutants     all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  drc         rule/NW.b1: 456 of '5.1.NW.b1 : Min. PWell width between NWell regions
                     (different net) is 1.8 um' at (716.10, 1064.67) ...
   FAIL  electrical  capacitance/func/slow_1p08V_125C: 8 pins over; worst
                     u_resampler.coef_odd_word[39]$_DFF_P_/Q 332.7 fF (at most 300)
   ERROR record      runs/signoff.csv has no row for dsrc

The NW.b1 markers lay along the top edges of the two upper resampler SRAMs. A flipped cell row
2 um above a memory put its NWell 1.79 um from the memory's, and the deck reads the memory's wells
as another net. The rows now keep 3 um from a memory's top and bottom edges (``flow/macros.tcl``).

The eight capacitance misses were flops that drive the coefficient interpolation across the
resampler channel. The sign-off extraction adds 12% of capacitance at the slow corner, and the
router's own load repair acts only on limits that the nominal extraction already breaks. The
routing stage now extracts with the same 12% added, runs design repair with a 20% margin and
routes the changed nets again (``flow/route.tcl``).

The mutant miss was the testbench's. The resets run now checks the exact release timing of the
core reset, which catches a reset synchroniser that passes the reset straight through (commit
0cc2bf1). The record error goes away once a run writes ``runs/signoff.csv`` with ``--record``.

signoff-2
---------

.. list-table:: signoff-1 against signoff-2
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - setup slack, func slow (ns)
     - +0.666
     - +0.982
   * - recovery slack, func slow (ns)
     - +1.389
     - +0.779
   * - hold slack, fast (ns)
     - +0.066
     - +0.031
   * - setup slack, shift slow (ns)
     - +4.485
     - +4.994
   * - capacitance misses at slow
     - 8 (worst 332.7 fF)
     - 0 (worst 47.0 fF of 64 on an SRAM output)
   * - DRC markers
     - 456
     - 0
   * - mutants caught
     - 25 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - clock skew, port skew, latency (ns)
     - -
     - 0.199, 0.125, 1.747
   * - utilization
     - 44.7%
     - 44.8%
   * - power, IR drop
     - 23.0 mW, 0.048%
     - 24.2 mW, 0.088%

The verdict of signoff-2 was SIGNOFF PASS: 29 checks passed, and ``frozen``, ``rebuilt``,
``levels`` and ``faults`` had nothing to judge. Excerpts of its report are in
``doc/signoff_excerpts/signoff-2.txt``.

release-1
---------

Run ``release-1`` was ``make signoff`` in a clean clone of commit 271d348, with an empty build
folder. It rebuilt the synthesized netlist and the routed DEF byte for byte equal to those of
route-1, and ended in SIGNOFF PASS with the record check passing against ``runs/signoff.csv``. The
project's own checks (scan shift, four-state check, clock report in both modes at both corners and
the floorplan check) passed on the same build. The excerpt is in
``doc/signoff_excerpts/release-1.txt``.

What the runs do not show
-------------------------

Hold at the fast corner has 31 ps of margin. The IR drop feeds every TopMetal1 pin of the block as
an ideal source, since no bump or pad positions are given, so it is a lower bound for the block's
share. Metal density was not checked and the layout has no metal fill. The stricter antenna deck
of the kit's notes was not run. The RTL comparison rests on random cycles for 431 of 22,543
points (``u_burst.u_cic.history3`` among them), which the sign-off accepts.
