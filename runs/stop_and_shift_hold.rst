A stop inside the start sequence, and hold across the clocks in mode shift
==========================================================================

Two faults of release 1.5 changed the RTL and the scan constraints of every level. Each level was laid out once
more from commit 16ead59 and signed off again. This record gives the faults, the six further faults that the new
layouts showed on the way, and the results.

The faults
----------

A stop inside the 264-cycle start sequence (``CTRL.run = 0``, a ring reset, or ``CTRL.run = 0`` inside the start
that follows a core reset) returned the loader to idle at once, but the resampler started a coefficient access only
when its sweep of the sample histories had ended, and the sweep ran through its 256 addresses whatever ``run`` did.
A coefficient write then waited up to about 250 ``clk_core`` cycles, and the next table frame at the interface's
6-cycle spacing was refused. The testbench's ring run, step "coefficient writes at the minimum spacing after a stop
inside the start sequence", fails on the RTL of release 1.5::

   BENCH FAIL  417413.8 ns [coefficient writes at the minimum spacing after a stop inside the start sequence]
     ... STATUS is 28, expected 00 under mask 29
   BENCH FAIL  419173.8 ns ... memory 8 address 77 reads 0000000000000000 (valid 0) ...
   BENCH FAIL  421333.8 ns ... memory 9 address 77 reads 0000000000000000 (valid 1) ...

The sweep writes only the sample memories and a load only the coefficient memories, so the resampler's loads no
longer wait for the sweep (commit 0d97c24). The FIR's loads wait only for ``ctl_running``, and the CIC and the shaper
clear their banks in the single cycle of ``ctl_start``, so no other unit holds a table access on the start
sequence. The eleven runs of ``tb/runs.txt`` pass on the mended RTL (969 output bits per 1,000 cycles), and the
patches of revisions C and D1 and of the spin apply to it unchanged.

In mode ``shift`` both SDCs cut hold from every register of one clock to the other. The tester may drive both
clocks from one source, and a capture cycle then makes about 170 register-to-register paths across the domains
same-edge paths. Hold across the clocks is now timed on the propagated trees at both corners, and cut only into
the first stage of each synchroniser (commit db39389). The flow's four scenes repair these paths with the rest.
On revision A's layouts, timed with the flow's extraction in mode ``shift`` at the fast corner:

.. list-table:: Worst hold across the clocks in mode ``shift``, fast corner, flow's extraction
   :header-rows: 1

   * - Layout
     - ``clk_ring`` to ``clk_core``
     - ``clk_core`` to ``clk_ring``
   * - release 1.5 (route-1), new constraints
     - +0.021 ns (``u_loader.ld_addr[4]``), 36 endpoints under 0.05 ns
     - +0.116 ns
   * - route-2
     - +0.158 ns (``scan_en``), +0.18 ns register to register
     - +0.087 ns (``u_ring.tdata[7]``)

Faults that the new layouts showed
----------------------------------

Revision D1's fix table named nets of revision D's netlist, and synthesis of the mended RTL renumbered the loader's
and the ring's nets, so ``flow/revd1.tcl`` stopped at "no net u_loader._0041_". ``scripts/net_match.py`` simulates
two netlists over random states of their registers, memory outputs and ports and matches nets by value. Run on
revision D of release 1.5 against the rebuilt one, it matched every net and moved pin of the table, and
``make equiv-revd1`` proves the fixed netlist equal to the patched RTL.

The speed grade ended its routing stage at -0.023 ns on the flow's extraction, and a timing-only sign-off run read
-0.059 ns on the coefficient memory read ``u_resampler.u_coef_odd.u_sram/A_DOUT[17]`` to ``coef_odd_word[17]``,
whose rebuffer drives 328 fF to a register placed far from the memory. The grade's routing stage now runs the
spin's routed-layout repair (``flow/route_eco.tcl``), which found -0.349 ns with the added capacitance and left
-0.021 ns there and +0.113 ns on the flow's extraction. The second timing-only run read +0.120 ns and hold
+0.098 ns.

Revision D's plan put each added cluster at the cell furthest from all centres, on the edge of what it had to
cover, and on the rebuilt revision C it needed 47 clusters (1,034 cells, 893 by sign-off's count), over revision D's goal of 836
added cells. The plan now adds the bin with room that reaches the most cells still out of reach. It gives 39 clusters
(858 cells) here and 38 on release 1.5's revision C, as before.

The compact derivative's floorplan derived its resampler channel from the new unit areas, 274.34 um against
278.12 um, which moved 35 east pins by up to 3.78 um. The compact's settings now name the channels of the released
layout, so its pins, memories and feed points and the spin's equal release 1.5's.

Revision C's ECO hung five new flops on a leaf whose buffer the tree builder had sized as a ``sg13g2_buf_1``, and
the whole sign-off of that layout reported a register clock slew of 241.53 ps at the typical corner (limit 150
ps, 8 of 6,850 pins over). The run was stopped there. New flops now hang only on leaves of ``sg13g2_buf_4`` or
stronger.

The whole sign-off of revision D on that revision C then failed ``port_buffers``: "1 ports meet logic with no buffer
or pad between: ring_in_frame". Revision C's cone copy offered each copied pin every old net of equal value, the
input port's own net among them, and joined ``eco_260/B1`` to ``ring_in_frame`` beside its port buffer. Input port
nets no longer enter that index (commit 16ead59), the pin takes the buffered ``net6273``, and the runs of revisions
D and D1 on the earlier layout were stopped.

CI on a clean clone of 44a8059 failed one step of 74: the mask comparison's case that moves a Metal2 wire 0.2 um
north chose a wire whose old and new strips other Metal2 shapes cover, so the merged layer did not change and
``scripts/mask_diff.py`` rightly reported no change. The case now takes the nearest wire whose move changes the
merged Metal2 (commit d1dc174), and CI on a clean clone of d1dc174 passed 74 of 74 in 2,642 s on a loaded machine.

Results
-------

Each level was laid out once more (runs route-2, revb-2, revc-4, revd-2, revd1-11, 160-2, compact-26 and lp-10,
all built by commit 16ead59) and went through the whole sign-off with ``--record``, which rewrote its rows of
``runs/signoff.csv``. ``make signoff SIGNOFF_FLAGS=--record`` ran five of them (revisions A and B, the grade, the compact
derivative and the spin) two side by side at 7 cores each, and its 53 own checks then passed on the final layouts.
It ended with status 2, because its runs of revisions C, D and D1 were stopped on the faults above. Those three
were run again by hand on the mended layouts, up to three sign-off runs and CI side by side, so the times below are
not those of an idle machine.

.. list-table:: Whole sign-off of the new layouts (setup or recovery at slow, hold at fast, both modes)
   :header-rows: 1

   * - Level
     - Sign-off run
     - Verdict
     - Setup or recovery
     - Hold
     - Drop
     - Power
     - Wall time, peak
   * - Revision A (``dsrc``)
     - signoff-4
     - SIGNOFF PASS, 30 checks passed
     - +0.966 ns (setup)
     - +0.047 ns
     - 0.073%
     - 24.38 mW
     - 3,489 s, 13.9 GiB
   * - Revision B (``dsrc_revb``)
     - signoff-revb-3
     - SIGNOFF PASS, 31 checks passed
     - +0.966 ns (setup)
     - +0.047 ns
     - 0.073%
     - 24.38 mW
     - 5,506 s, 14.3 GiB
   * - Revision C (``dsrc_revc``)
     - signoff-revc-5
     - SIGNOFF PASS, 31 checks passed
     - +0.966 ns (setup)
     - +0.048 ns
     - 0.073%
     - 24.50 mW
     - 5,329 s, 13.6 GiB
   * - Speed grade (``dsrc_160``)
     - signoff-160-3
     - SIGNOFF PASS, 31 checks passed
     - +0.120 ns at 6.25 ns (setup)
     - +0.098 ns
     - 0.088%
     - 26.67 mW
     - 5,169 s, 15.1 GiB
   * - Revision D (``dsrc_revd``)
     - signoff-revd-4
     - SIGNOFF PASS, 31 checks passed
     - +0.966 ns (setup)
     - +0.048 ns
     - 0.073%
     - 24.50 mW
     - 5,004 s, 14.2 GiB
   * - Revision D1 (``dsrc_revd1``)
     - signoff-revd1-3
     - SIGNOFF PASS, 31 checks passed
     - +0.966 ns (setup)
     - +0.048 ns
     - 0.073%
     - 24.50 mW
     - 5,118 s, 14.9 GiB
   * - Compact derivative (``dsrc_compact``)
     - signoff-compact-3
     - SIGNOFF PASS, 30 checks passed
     - +0.285 ns (setup)
     - +0.093 ns
     - 0.069%
     - 26.17 mW
     - 3,009 s, 14.5 GiB
   * - Low-power spin (``dsrc_compact_lp``)
     - signoff-lp-4
     - SIGNOFF PASS, 31 checks passed
     - +0.484 ns (setup)
     - +0.090 ns
     - 0.066%
     - 22.85 mW
     - 3,570 s, 13.5 GiB

The worst hold in mode ``shift`` is the hold column's figure at every level, and it ends inside one clock (on
revision A a FIR table write, ``u_fir.table_write_data[1]`` to ``u_fir.u_table4.u_sram/A_DIN[1]``). The paths
across the clocks are therefore met with more. With the flow's extraction the worst of them at the fast corner is
+0.158 ns from ``clk_ring`` and +0.087 ns from ``clk_core`` on revision A, and at least +0.084 ns on every level (revision D1, ``clk_core`` to ``clk_ring``).

The hold goals of revisions C and D still carry release 1.5's figure of 31 ps for the revision before. The rebuilt
revisions A and B read 47.4 ps, revision C 47.5 ps, so no level lowers the hold of the one before.

The routed DEFs::

   95c7abe7b6296f4c1bde5b3b0004ca19  build/flow/route.def
   3f12c0c9e273f41b4853e883976994be  build/flow/revb/route.def
   2b868ed3c07c61f09f4a84479006307f  build/flow/revc/route.def
   e1570d1ddf577dac3bfd430da2ef197a  build/flow160/route.def
   71064af85549aa93d2d156ce345d4ee7  build/flow/revd/route.def
   a9110cacc573ba18695d4dedb891554a  build/flow/revd1/route.def
   ba96feb3071e5b66c9ccd4366fb493a3  build/compact/route.def
   0a409e06c6a9bde96a3cae728b94bc25  build/compact_lp/route.def

Not run or not checked
----------------------

* The kit's stricter antenna deck (``make antenna-strict``) was not run on the new layouts. Runs antenna-1 to
  antenna-6 were made on the layouts of release 1.5 and earlier.
* No release run was made: the new layouts were signed off in the project's checkout with ``make signoff
  SIGNOFF_FLAGS=--record`` and separate runs, not from a clean clone, and without the release bars.
* The cross-clock hold figures before the change were measured with the flow's extraction on revision A alone, not
  by sign-off, since sign-off read the old constraints then.
* ``make test-bench-revd1`` and ``make test-spare-report-compact``, which neither ``make ci`` nor ``make signoff``
  runs, were not run on the new layouts.
* Revision A's global routes now end 101 tracks over capacity on 36 edges (route-1 had none), the compact's 59 on
  48 edges and the spin's 237 on 148. Detailed routing cleared them, and the cause was not looked into.
* The chain lengths that ``flow/revc.tcl`` prints stop at inverter pairs (4,137 flops in all instead of 6,850).
  The chains themselves are checked by ``make scan-shift-revc``, which shifts a pattern through every chain of the
  routed netlist.
