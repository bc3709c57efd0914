First synthesis and the shaper order
====================================

Run ``synth-1``: ``make synth`` on the RTL of commit bff8d36, with the constraints and synthesis
script of commit 3bb06a5, at the slow corner (1.08 V, 125 C) with ``SHAPER_ORDER = 7``. Every unit
and all 14 memories were in the netlist. The counts come from ``build/flow/synth/units.txt``.

.. list-table:: Cells by unit, run synth-1
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Planned cells
   * - ``dsrc_resampler``
     - 13,917
     - 201,311
     - 9,000
   * - ``dsrc_shaper``
     - 7,952
     - 151,062
     - 10,500
   * - ``dsrc_cic``
     - 5,305
     - 139,599
     - 4,500
   * - ``dsrc_fir``
     - 3,511
     - 64,843
     - 3,800
   * - ``dsrc_input``
     - 691
     - 15,276
     - 1,200
   * - ``dsrc_burst`` (sequencer)
     - 434
     - 5,643
     -
   * - ``dsrc_ring`` and ``dsrc_loader``
     - 850
     - 23,848
     - 1,800
   * - ``dsrc_output``
     - 256
     - 5,474
     - 600
   * - top and wrappers
     - 41
     - 316
     - 600
   * - total
     - 33,356
     - 613,010 without memories
     - 32,000

The netlist holds 6,823 registers and 80 clock gates. About 900 of the cells are buffers
(``sg13g2_buf_1`` and ``sg13g2_buf_2``), so the count without buffers and ties, which is the figure
that the sign-off's size check uses, is about 32,440.

The resampler is 55% over its plan. Its four 24x16 multipliers, each split into two 24x8 byte
products over two pipeline stages, and the four 17x8 interpolation multipliers are about 40% of its
cell area, and its registers another 39%. The shaper is 24% under its plan, because the decision
selects only the bits that differ between the two candidates (see the specification, section
"Noise shaper"). The two balance, and the total is 4% over the plan.

Shaper order
------------

One order step moves the burst engine by 1,150 to 1,270 cells (block synthesis of orders 5 to 8,
``build/burst2``, recorded in the table below). Without buffers, order 7 gives about 32,440 cells and
order 6 about 31,200, so order 7 lies nearest 32,000 and is kept.

.. list-table:: Burst engine by order (block synthesis, slow corner)
   :header-rows: 1

   * - Order
     - Burst engine cells
     - Of which shaper
     - Registers
   * - 5
     - 11,009
     - 5,518
     - 3,327
   * - 6
     - 12,382
     - 6,866
     - 3,571
   * - 7
     - 13,580
     - 8,064
     - 3,815
   * - 8
     - 14,807
     - 9,309
     - 4,059

Synthesis estimated the clock met with 0.08 ns to spare, by its own estimate of wires and tree, and
named the shaper loop (``u_shaper/state[68]`` to ``state[53]``) as the latest path.
