First placement on the designed floorplan
=========================================

Run ``place-1``: ``make place`` on commit 3bb06a5 (RTL of bff8d36), with scan flops swapped in,
eight chains stitched in placement order, ideal clocks, 5% derates and 0.22 ns of setup uncertainty
at the slow corner. It reached global routing.

.. list-table:: Run place-1
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 2316.38 x 1447.74 um, 2295.84 x 1425.06 um
   * - Utilization at the floorplan
     - 42.1% (724,590 um2 of cells with scan flops, 652,055 um2 of memories)
   * - Setup WNS, TNS (func)
     - +0.410 ns, 0
   * - Setup WNS (shift)
     - +5.281 ns
   * - Hold WNS (func, ideal clocks)
     - -0.622 ns, all at SRAM ``A_DIN`` pins
   * - Global route overflow
     - 0 after six extra iterations (8,715 tracks over on the first routes)
   * - Placed densities
     - FIR channel 39.5%, resampler channel 49.0%, east column 34.1%, strip under the north band 6.2%

.. list-table:: Worst setup path into each unit, run place-1
   :header-rows: 1

   * - Unit
     - Slack (ns)
     - Path
   * - ``u_resampler``
     - +0.410
     - ``token3_fraction[0]`` to ``token4_scaled[66]``
   * - ``u_burst``
     - +0.642
     - ``u_shaper.state[188]`` to ``u_shaper.sign_copy[0]`` (the shaper loop)
   * - ``u_input``
     - +0.849
     - ``u_hist_odd`` ``A_DOUT[2]`` to its capture flop
   * - ``u_fir``
     - +0.904
     - ``u_table3`` ``A_DOUT[15]`` to its capture flop
   * - ``u_output``
     - +1.198
     - ``out_ready`` to the skid register

The worst path is the resampler's interpolation multiply. Its fraction bit drives the whole
multiplier through four levels of ``sg13g2_buf_1`` (1.4 ns of the 6.3 ns), so a duplicated
fraction register is the first RTL fix to make if the path goes negative after the clock tree.

The hold misses are the SRAMs' 1.0 ns library hold on ``A_DIN``, which the clock-tree stage repairs.
They are not a fault of the placement.

An earlier placement of an incomplete RTL drop, with the library's 2.5 ns slew limit alone, missed
by 0.353 ns: weak gates drove 0.1 pF wires across the channels. Repair now runs with a slew margin
of 60% and a capacitance margin of 20% (``flow/place.tcl``), which gave the figures above.
