Shaper loop timing by realization and order
===========================================

Runs ``shaper-a`` and ``shaper-b`` placed the burst engine alone (synthesis at the slow corner,
then placement with design and timing repair, ideal clocks, plain flops without scan) to time the
fixed one-cycle shaper loop before the full floorplan existed. The scripts and results stayed in
the build folder, so only these figures are kept.

Run ``shaper-a`` used the first coefficient set, in which the decision fed only the first
integrator and the next sum. Run ``shaper-b`` used the second, in which the decision feeds every
integrator, as the customer's requirements ask (section "Fixed timing"). With every bit of every
state selected by the decision, ``shaper-b`` lost 0.2 ns at order 7 and synthesis removed one sign
flop copy whose selects were all redundant. Bits at or below the lowest set bit of a state's
feedback constant are equal in both candidates, so they were taken off the select. A SAT proof on
all 26 states of orders 5 to 8 confirmed that the removed selects are redundant and that the first
bit above them is not.

.. list-table:: Loop slack at the slow corner, burst engine placed alone
   :header-rows: 1

   * - Order
     - shaper-a, to sign copies (ns)
     - shaper-b, to sign copies (ns)
     - shaper-b, to states (ns)
     - shaper-b, decision select bits
   * - 5
     - +0.76
     - +0.87
     - +0.83
     - 40
   * - 6
     - +0.86
     - +0.85
     - +0.75
     - 57
   * - 7
     - +0.72
     - +0.82
     - +0.65
     - 76
   * - 8
     - +0.82
     - +0.63
     - +0.51
     - 81

At order 7 the loop's logic and wire after the flop's clock-to-output took 5.78 ns in ``shaper-a``,
against the plan's budget of about 5.7 ns. In the full placement (run ``place-1``) the loop had
+0.64 ns with scan flops in, which leaves the clock tree's skew and the extraction to come.
