Filter and shaper coefficients
==============================

This document gives the numbers that the converter's memories and its noise shaper are built from, and the rules that the bit-exact model in ``model/`` follows. The model is the reference for the testbench. Every figure here is produced by a script in ``model/``, which is named where the figure appears.

Noise shaper
------------

The shaper is a chain of delaying integrators with feedforward to a registered loop-filter sum (the structure in the specification, section "Noise shaper"). The decision ``d`` feeds back into every integrator and into the next sum in the cycle it is made. The input ``u`` enters the first integrator and the sum. Pairs of integrators are closed into resonators with a small negative feedback term, which moves the noise transfer function (NTF) zeros into the 20 kHz band. The first integrator takes ``u`` and the decision at the same weight, so the output density follows a DC input exactly. The sum's direct input term equals its direct feedback term ``Ks``.

The quantizer is one bit with ``F = 2**23``, equal to the full scale of ``u``. In the equations below, ``e`` is +1 when ``d = 1`` and -1 when ``d = 0``, so the feedback value ``D`` is ``e*F``. The primed names are the values registered for the next cycle. Every shift is an arithmetic shift of the operand, and a term with a minus sign subtracts the shifted value, so ``- (x3 >>> 13)`` is ``-floor(x3 / 8192)``. The constant terms are the feedback coefficients times ``F``. They are folded into the two candidates that ``d`` selects between, so the feedback into a state adds no operand to its adder. Note that the feedback constants of some states are negative.

A state whose value is above ``+limit`` or below ``-limit`` in cycle ``n`` is not updated. It is loaded with ``+limit`` or ``-limit`` (the sign of its value) instead, and the cycle is a clamp event. The sum is never clamped. Every state has its own limit. The state and sum widths are large enough that no value can wrap, including the cycle in which a state first passes its limit, so the hardware needs no saturation beyond the clamp. At a start every state and the sum are 0, so the first output bit of every channel is 1.

.. list-table:: Shaper parameters
   :header-rows: 1

   * - Order
     - Limits of x1, x2, ... in units of 2**21
     - State bits
     - Sum bits
     - Sum operands
     - Largest state bound
     - Largest sum bound
   * - 5
     - 12, 8, 10, 12, 10
     - 27
     - 27
     - 12 + constant
     - 2**25.32
     - 2**25.87
   * - 6
     - 18, 10, 7, 8, 8, 12
     - 27
     - 28
     - 14 + constant
     - 2**25.70
     - 2**26.58
   * - 7
     - 13, 12, 12, 8, 10, 8, 7
     - 27
     - 28
     - 16 + constant
     - 2**25.39
     - 2**26.72
   * - 8
     - 12, 7, 8, 11, 9, 7, 8, 10
     - 27
     - 29
     - 18 + constant
     - 2**25.32
     - 2**27.15

The bounds assume every state at its limit plus the largest increment it can take in the cycle it passes the limit, with ``|u| <= 2**23`` and one extra unit for every floor shift. Every state update has at most three shifted operands besides its own state. The Python form of the equations is ``SHAPER`` in ``model/shaper_table.py``, in which each term is a ``(sign, operand, shift)`` tuple and each state carries its feedback constant.

Order 5
^^^^^^^

.. code-block:: text

   s'  = (x1 >>> 1) + (x1 >>> 5) + (x2 >>> 1) - (x2 >>> 8) + (x3 >>> 2)
          + (x3 >>> 5) + (x4 >>> 3) + (x4 >>> 4) + (x5 >>> 3)
          - (x5 >>> 9) + (u >>> 1) - (u >>> 6) - 4063232*e
   x1' = x1 + u - 8388608*e
   x2' = x2 + (x1 >>> 2) - (x3 >>> 13) - (x3 >>> 16) - 1048576*e
   x3' = x3 + (x2 >>> 2) - 262144*e
   x4' = x4 + (x3 >>> 3) - (x5 >>> 9) + (x5 >>> 12) - 270336*e
   x5' = x5 + (x4 >>> 4) - 65536*e

Order 6
^^^^^^^

.. code-block:: text

   s'  = (x1 >>> 1) - (x1 >>> 5) + (x2 >>> 1) + (x2 >>> 4) + (x3 >>> 1)
          + (x3 >>> 2) + (x4 >>> 1) + (x4 >>> 2) + (x5 >>> 2)
          + (x5 >>> 3) + (x6 >>> 3) - (x6 >>> 8) + (u >>> 1) + (u >>> 4)
          - 4718592*e
   x1' = x1 + u - (x2 >>> 15) + (x2 >>> 19) - 8388608*e
   x2' = x2 + (x1 >>> 2) - 3670016*e
   x3' = x3 + (x2 >>> 3) - (x4 >>> 11) + (x4 >>> 14) - 31744*e
   x4' = x4 + (x3 >>> 3) - 131072*e
   x5' = x5 + (x4 >>> 3) - (x6 >>> 10) + (x6 >>> 13) + 393216*e
   x6' = x6 + (x5 >>> 3) + 57344*e

Order 7 (default)
^^^^^^^^^^^^^^^^^

.. code-block:: text

   s'  = (x1 >>> 1) + (x1 >>> 5) + (x2 >>> 1) - (x2 >>> 8) + (x3 >>> 1)
          + (x3 >>> 3) + x4 - (x4 >>> 5) + (x5 >>> 1) + (x5 >>> 4)
          + (x6 >>> 2) + (x6 >>> 3) + (x7 >>> 3) - (x7 >>> 10)
          + (u >>> 1) - (u >>> 5) - 3932160*e
   x1' = x1 + u - 8388608*e
   x2' = x2 + (x1 >>> 2) - (x3 >>> 13) - (x3 >>> 15) - 983040*e
   x3' = x3 + (x2 >>> 3) - 81920*e
   x4' = x4 + (x3 >>> 4) - (x5 >>> 11) - (x5 >>> 14) - 98304*e
   x5' = x5 + (x4 >>> 3) - 65536*e
   x6' = x6 + (x5 >>> 4) - (x7 >>> 9) + (x7 >>> 13) + 24576*e
   x7' = x7 + (x6 >>> 4) - 16896*e

Order 8
^^^^^^^

.. code-block:: text

   s'  = (x1 >>> 1) + (x1 >>> 5) + x2 - (x2 >>> 5) + x3 + (x3 >>> 3) + x4
          - (x4 >>> 3) + x5 + (x5 >>> 5) + (x6 >>> 1) + (x6 >>> 2)
          + (x7 >>> 1) - (x7 >>> 4) + (x8 >>> 3) + (x8 >>> 4) + (u >>> 1)
          - (u >>> 5) - 3932160*e
   x1' = x1 + u - (x2 >>> 15) - (x2 >>> 19) - 8388608*e
   x2' = x2 + (x1 >>> 3) - 20480*e
   x3' = x3 + (x2 >>> 3) - (x4 >>> 12) - (x4 >>> 15) - 65536*e
   x4' = x4 + (x3 >>> 3) - 135168*e
   x5' = x5 + (x4 >>> 4) - (x6 >>> 10) - (x6 >>> 12) - 16384*e
   x6' = x6 + (x5 >>> 4) - 131072*e
   x7' = x7 + (x6 >>> 4) - (x8 >>> 8) + (x8 >>> 12) - 131072*e
   x8' = x8 + (x7 >>> 5) - 65536*e

Coefficient design
^^^^^^^^^^^^^^^^^^

You re-derive the coefficients with ``python3 model/shaper_design.py``, which takes about two minutes on two cores. It prints its progress, compares the result with ``model/shaper_table.py`` and exits with an error when they differ. With ``--write`` it rewrites ``model/shaper_table.py`` instead. The design runs as follows for each order:

#. The target NTF has its zeros at the Legendre-Gauss nodes of the 20 kHz band and maximally flat poles (Butterworth poles through the bilinear transform), with the cutoff set for the target out-of-band gain in the table below. The registered sum adds a pole at ``z = 0``.
#. The integrator gains ``c_k`` are single powers of two, and each resonator feedback is the square of its zero frequency divided by the ``c`` of the next state, rounded to two signed powers of two. The first state's feedback ``b_1`` is 1.
#. For given feedback ``b_2`` to ``b_L``, the weights ``p_k`` and ``Ks`` are solved so that the loop has the target poles, and each is rounded down or up to two signed powers of two. Of these roundings the one with the lowest in-band NTF power is kept among those that stay within the limits below.
#. The feedback ``b_2`` to ``b_L`` is searched one state at a time, in two sweeps, over values of two signed powers of two from ``c_k/64`` to ``2*c_k``. The loop with the smallest sum weight is kept, which is the sum of ``|p_k|`` times the peak of ``x_k``, because it sets the sum width. The peaks come from a floating-point model of the loop with DC inputs of +/-0.65 and -6 dBFS sines at 1, 5.3, 10, 15 and 19 kHz.
#. Every state except ``x1`` is scaled by a power of two, so that its peak over 40,000-cycle runs of the same inputs lies between 1 and 2 times ``F``. This changes no coefficient's number of digits. Each limit is 1.5 times the peak, rounded up to a multiple of ``2**21``, and the model checks that the clamp events stop within 1,000 cycles after DC overloads of +/-0.8 and +/-1.0. The state and sum widths are the smallest that hold the bounds.

.. list-table:: Design limits and results (linear model, quantizer gain 1)
   :header-rows: 1

   * - Order
     - Target out-of-band gain
     - Out-of-band gain limit
     - In-band NTF power limit
     - Out-of-band gain
     - In-band NTF power
     - Largest pole radius
   * - 5
     - 1.276
     - 1.296
     - -138 dB
     - 1.288
     - -139.2 dB
     - 0.951
   * - 6
     - 1.327
     - 1.347
     - -157 dB
     - 1.332
     - -166.3 dB
     - 0.971
   * - 7
     - 1.274
     - 1.324
     - -168 dB
     - 1.317
     - -176.0 dB
     - 0.982
   * - 8
     - 1.262
     - 1.282
     - -183 dB
     - 1.266
     - -189.6 dB
     - 0.989

The largest pole radius must stay below 0.99. Apart from shaped noise, a state ``x_k`` below the last one carries about ``b_(k+1)/c_(k+1)`` times the input, because at DC the feedback into the next state must balance its input from ``x_k``.

Stability and SNR
^^^^^^^^^^^^^^^^^

You can repeat the measurements with ``python3 model/shaper_check.py`` (about two minutes an order, or give the orders to run as arguments). It runs the bit-exact shaper at 11.2896 MHz, first with DC inputs for 40,000 cycles, then with DC overloads of +/-0.8 and +/-1.0 for 30,000 cycles followed by 30,000 cycles of zero input. It then runs -6 dBFS sines (amplitude ``2**22``) on FFT bins 23, 123, 232, 348 and 441 for 4,096 settling cycles and 262,144 measured cycles. The SNR is taken from a Kaiser-windowed (beta 30) FFT of the output bits, over 0 to 20 kHz without the tone's main lobe and without the lowest 12 bins, with the noise scaled to the whole band. The script fails when a DC input up to +/-0.65 or a sine gives a clamp event, or when clamp events go on for more than 1,000 cycles after an overload.

.. list-table:: Measured shaper performance
   :header-rows: 1

   * - Order
     - DC inputs without clamp events
     - Sines, clamp events
     - Largest state, sines
     - Last clamp event after overload
   * - 5
     - +/-0.65
     - 0
     - 2**23.96
     - 39 cycles
   * - 6
     - +/-0.65
     - 0
     - 2**24.46
     - 52 cycles
   * - 7
     - +/-0.65
     - 0
     - 2**24.06
     - 65 cycles
   * - 8
     - +/-0.65
     - 0
     - 2**24.13
     - 95 cycles

.. list-table:: SNR of -6 dBFS sines, 0 to 20 kHz
   :header-rows: 1

   * - Order
     - 990.5 Hz
     - 5,297.2 Hz
     - 9,991.4 Hz
     - 14,987.1 Hz
     - 18,992.3 Hz
   * - 5
     - 162.3 dB
     - 162.3 dB
     - 163.8 dB
     - 163.4 dB
     - 163.0 dB
   * - 6
     - 160.2 dB
     - 160.4 dB
     - 159.8 dB
     - 160.4 dB
     - 159.9 dB
   * - 7
     - 164.1 dB
     - 164.4 dB
     - 164.7 dB
     - 164.2 dB
     - 163.6 dB
   * - 8
     - 159.9 dB
     - 159.1 dB
     - 159.8 dB
     - 160.2 dB
     - 159.8 dB

Note that the SNR figures are near the floor of the measurement itself, because the test sine is rounded to 24 bits and the window and FFT length limit the resolution, so they show that the shaper does not limit the converter rather than rank the orders. A change of the sine amplitude by 1 dB moves a figure by up to about 1 dB. With DC inputs of +/-0.8 and +/-1.0 of full scale (``u = 2**23 - 1`` for +1.0), every order clamps (now and then at 0.8, in nearly every cycle at 1.0) and its output density follows the input. At 0.8 the output density of order 7 can be up to 0.002 away from the input.

FIR tables
----------

Each mode has its own 256-tap prototype, a Kaiser-windowed sinc (beta 10). In modes 0 and 1 the cutoff is an eighth of the 16 fs output rate (88.2 kHz or 96 kHz), to keep the strong high-frequency noise of DSD64 and DSD128 streams out of the shaper. In mode 2 it is a quarter of that rate, because a 256-tap filter at DSD256 is too short for the lower cutoff without audible droop. The taps are rounded to integers first and then summed into the tables, so a table entry is the exact response of the integer filter to its 8 bits and the tables add no noise of their own. The taps sum exactly to the mode's gain, and the rounding residue is placed on the two centre taps. Entry ``M_t[idx]`` is the sum over ``i = 0..7`` of ``+h[8t+i]`` where bit ``7-i`` of ``idx`` is 1 and ``-h[8t+i]`` where it is 0.

.. list-table:: FIR prototypes
   :header-rows: 1

   * - Mode
     - Decimation
     - -3 dB point
     - Tap sum (gain)
     - Largest entry
     - Sum of absolute taps
     - Droop at 20 kHz
     - Attenuation around 16 fs
   * - 0 (DSD64)
     - 4
     - 82.1 kHz
     - 2**16
     - 28,452
     - 102,960
     - 0.0014 dB
     - 82.8 dB
   * - 1 (DSD128)
     - 8
     - 76.0 kHz
     - 2**17
     - 31,483
     - 168,756
     - 0.0004 dB
     - 83.2 dB
   * - 2 (DSD256)
     - 16
     - 151.9 kHz
     - 2**17
     - 31,483
     - 168,756
     - 0.0002 dB
     - 91.5 dB

The frequencies are given for the 44.1 kHz family. A stream of all ones gives ``x`` equal to the gain and a 50% modulated stream half of it. The gains are powers of two, so the resampler brings ``x`` to the 24-bit scale with a shift (Gloxinia-DSRC specification, section Resampler). A bit pattern that matches the signs of the taps gives the sum of absolute taps, which the resampler saturates. The attenuation is the smallest over the bands within 20 kHz of 16 fs, which fold into the audio band, and it is set by the rounding of the taps. Modes 1 and 2 have identical tables, because their cutoffs are the same fraction of their input bit rates.

Resampler prototype
-------------------

The prototype ``G`` has 2048 taps at 64 times the input 16 fs rate. It is a Kaiser-windowed sinc (beta 8) with its cutoff at 0.45 times 147/160 of the input 16 fs rate, which is 0.45 of the 705.6 kHz rate when the input is of the 48 kHz family. It is symmetric (``G[n] = G[2047-n]``), and every phase sums to exactly 32768. The rounding residue of each phase is placed on its largest tap and on the mirror tap in phase ``63-p``, so the symmetry is kept. The largest tap is 27,091 and the smallest is -5,634. The droop at 20 kHz is below 0.001 dB, and the images around the input rate are attenuated by at least 94 dB. Note that the linear interpolation between phases rounds down, so an interpolated coefficient set sums to 32,751 to 32,768, and to 32,768 only where the fraction ``f`` is 0. A DC input therefore comes out up to about 0.05% low.

Overload margin
---------------

The converter takes every level that a DSD master may carry without a clamp event. The reference is the SACD 0 dB level, a sine at 50% modulation, which the FIR gain and the resampler shift bring to an amplitude of about ``2**22`` at the shaper input ``u``. Levels in this section are in dB relative to it (dB SACD). The Scarlet Book allows short peaks of +3.1 dB SACD, and every mode and ratio holds a steady tone at +3.4 dB SACD or more.

You repeat the measurement with ``python3 model/overload_table.py``. It runs 8 processes (``--processes`` sets fewer), prints every run as it ends and takes about 14 minutes. It exits with an error when a case overloads below 0 dB SACD or when the test modulator becomes unstable.

Test signal
^^^^^^^^^^^

The tones are made by the one-bit modulator in ``model/dsd_modulator.py``, a 7th-order loop of the kind used for DSD masters. Its NTF has its zeros at the Legendre-Gauss nodes of the 20 kHz band and maximally flat poles set for an out-of-band gain of 1.25. It runs in floating point in error-feedback form, with the NTF as a cascade of second-order sections. ``python3 model/dsd_modulator.py`` gives the figures below and checks tones at 1, 10 and 20 kHz at +3.8 dB SACD for 50 ms at each rate. The largest quantizer input in these runs is 0.80. The modulator stops with an error when that input passes 2, so an unstable stream never reaches the converter.

.. list-table:: Test modulator (``python3 model/dsd_modulator.py``)
   :header-rows: 1

   * - Rate
     - Largest pole radius
     - NTF power over 0 to 20 kHz
     - Noise from 20 to 100 kHz, against a 0 dB SACD tone
   * - DSD64
     - 0.978
     - -87.4 dB
     - -24.0 dB
   * - DSD128
     - 0.978
     - -129.4 dB
     - -28.8 dB
   * - DSD256
     - 0.978
     - -171.5 dB
     - -71.0 dB

At DSD64 a 0 dB SACD tone at 1 kHz has an SNR of 111.9 dB over 20 kHz.

Procedure
^^^^^^^^^

For each mode, ratio and level the script calls the model's ``convert`` once with eight channels and takes its overload flag. Each channel carries the tone for 20 ms, with the starting phases 45 degrees apart and a raised-cosine fade-in over the first 1 ms. The input is of the 48 kHz family for 160/147 and of the 44.1 kHz family for the other ratios. The levels run from 0 dB SACD in 0.5 dB steps to +3.5 dB SACD, and then in 0.1 dB steps above the highest one that passed, up to the first overload or to +3.8 dB SACD, which is as high as the modulator is checked. If 0 dB SACD overloaded, the script would step down instead.

The run is in steady state about 1.2 ms after the start. The fade-in takes 1 ms, the FIR, the resampler and the CIC together hold at most 0.14 ms of signal (in mode 0), and the slowest shaper pole (radius 0.982) decays in about 55 output bits. The rest of the run sets how many tone peaks meet the input's noise. Near the limit a clamp event is rare and may first come after several milliseconds, so a longer run can find a lower limit. The 20 ms on eight channels hold 320 peaks of the 1 kHz tone. Doubling the length lowered three of the nine 1 kHz limits by 0.1 dB and left the others unchanged.

Results
^^^^^^^

.. list-table:: Highest level without an overload, dB SACD (run overload-1, ``python3 model/overload_table.py``, and run overload-2, the same with ``--tones 1000 --milliseconds 40``, logs ``build/overload/overload_table_final.log`` and ``build/overload/overload_table_40ms.log``)
   :header-rows: 1

   * - Mode
     - Ratio
     - 1 kHz, 20 ms
     - 1 kHz, 40 ms
     - 10 kHz, 20 ms
   * - 0 (DSD64)
     - 147/160
     - +3.5
     - +3.4
     - +3.4
   * - 0 (DSD64)
     - 160/147
     - +3.4
     - +3.4
     - +3.5
   * - 0 (DSD64)
     - 160/160
     - +3.5
     - +3.5
     - +3.5
   * - 1 (DSD128)
     - 147/160
     - +3.7
     - +3.7
     - +3.8 or more
   * - 1 (DSD128)
     - 160/147
     - +3.7
     - +3.6
     - +3.8 or more
   * - 1 (DSD128)
     - 160/160
     - +3.7
     - +3.7
     - +3.8 or more
   * - 2 (DSD256)
     - 147/160
     - +3.7
     - +3.7
     - +3.8 or more
   * - 2 (DSD256)
     - 160/147
     - +3.7
     - +3.7
     - +3.8 or more
   * - 2 (DSD256)
     - 160/160
     - +3.7
     - +3.6
     - +3.8 or more

In modulation, +3.4 dB SACD is 74.0% and +3.8 dB SACD is 77.4%. In every case the next 0.1 dB step overloads, except where the table says "or more".

The limit is the shaper's own. The script also feeds the bit-exact shaper exact sines at 11.2896 MHz, with the same length, phases and fade-in. It first clamps at +3.8 dB SACD for 1 kHz and at +3.9 dB SACD for 10 kHz, so DSD128 and DSD256 input reaches the shaper's limit. The stage peaks show that the FIR and the resampler add neither gain nor overshoot. Over every run the resampler's peak is within 0.006 of the FIR's in the same units. The shaper states stay at 0.6 to 0.9 of their limits up to the highest passing level and pass them within the next 0.1 dB, because the loop loses stability rather than a state growing slowly. In mode 0 the FIR passes the DSD64 stream's own noise up to its cutoff (82.1 kHz at -3 dB), which adds about 0.06 of full scale to the peak, against 0.02 in modes 1 and 2. This is why mode 0 overloads 0.2 to 0.4 dB lower. A master with more noise above 20 kHz than the test modulator lowers the mode 0 limit further.

.. list-table:: Stage peaks, 1 kHz at 147/160 (run overload-1). FIR output against its tap sum and resampler output against ``F``, over all channels. CIC output against ``F`` and the largest shaper state against its limit, on the loudest channel or the first one to clamp.
   :header-rows: 1

   * - Mode
     - Level (dB SACD)
     - FIR output
     - Resampler output
     - CIC output
     - Largest state
   * - 0
     - 0
     - 0.561
     - 0.561
     - 0.559
     - 0.69
   * - 0
     - +3.5, highest pass
     - 0.817
     - 0.815
     - 0.814
     - 0.69
   * - 0
     - +3.6, overload
     - 0.829
     - 0.827
     - 0.809
     - 1.08
   * - 1
     - 0
     - 0.521
     - 0.520
     - 0.519
     - 0.69
   * - 1
     - +3.7, highest pass
     - 0.785
     - 0.784
     - 0.783
     - 0.68
   * - 1
     - +3.8, overload
     - 0.795
     - 0.795
     - 0.788
     - 1.11
   * - 2
     - 0
     - 0.525
     - 0.526
     - 0.521
     - 0.73
   * - 2
     - +3.7, highest pass
     - 0.789
     - 0.787
     - 0.783
     - 0.69
   * - 2
     - +3.8, overload
     - 0.793
     - 0.793
     - 0.788
     - 1.13


Start values and delay
----------------------

The end-to-end delay is set by the centres of the three linear-phase filters. In output bits, with the start position ``P0 = I0 + R0/D``, it is::

   delay = 24.5 + 16*(D/N)*(14.9921875 + 128.5/R - P0)

Here 24.5 is the centre of the CIC response (two integrator delays plus 22.5), 14.9921875 is the prototype centre (1023.5/64) less one input sample, and 128.5/R is the FIR centre in input samples. The ratio 147/160 starts at ``P0 = 0`` and sets the delay of its mode. The other ratios start earlier, by the position that gives the same delay, rounded to a multiple of ``1/D``. The rounding leaves less than 0.06 output bits of difference.

.. list-table:: Start values
   :header-rows: 1

   * - Mode
     - 147/160 (I0, R0)
     - 160/147 (I0, R0)
     - 160/160 (I0, R0)
     - Filter delay (output bits)
   * - 0
     - 0, 0
     - -9, 44
     - -5, 133
     - 845.04
   * - 1
     - 0, 0
     - -6, 39
     - -3, 41
     - 565.32
   * - 2
     - 0, 0
     - -5, 110
     - -3, 154
     - 425.45

The same values are returned by ``filters.start_values(mode, ratio)`` in ``model/filters.py``.

Delay measurement
^^^^^^^^^^^^^^^^^

You measure the delay on every channel with a step, as follows:

#. Start the converter and send words 0 to ``K-1`` of every channel as the idle pattern (``0x69696969``) and every later word as ``0xDDDDDDDD``, which is a +0.5 DC stream.
#. Take the output bits ``o[n]`` of the channel (``n = 0`` is the MSB of its first output word) and form ``S(n)``, the sum of ``2*o[k]-1`` over ``k = n-255 .. n``.
#. Find ``n*``, the first ``n >= 255`` with ``S(n) >= 64``.
#. The delay is ``n* - 127.5 - 512*K*D/(R*N)``, in output bits. The last term is the input step time in output bits.

.. list-table:: Delay constants
   :header-rows: 1

   * - Mode
     - Delay constant
     - Tolerance
     - Measured range, every ratio, K = 8 to 15
   * - 0
     - 838.5
     - +/-4
     - 836.6 to 840.5
   * - 1
     - 561.0
     - +/-4
     - 560.1 to 563.5
   * - 2
     - 422.5
     - +/-4
     - 420.5 to 424.9

The measured delay is a few bits shorter than the filter delay, because the shaped noise makes the running sum cross the threshold early. It varies by about two bits with the position of the step against the resampler's phase sequence, so the tolerance covers the step position. Every channel of one run must give the same ``n*``.

Image formats
-------------

The tables and coefficients are loaded over the register ring, and the testbench can also load the images below into the memory models directly. Every line is one memory word in hexadecimal, without a prefix.

.. list-table:: Image files
   :header-rows: 1

   * - File
     - Lines
     - Digits
     - Line number
   * - ``tables_mode0.hex`` to ``tables_mode2.hex``
     - 2048
     - 4
     - ``macro*256 + address``, with ``M_t[idx]`` at macro ``t mod 8``, address ``(t div 8)*128 + idx``
   * - ``coef.hex``
     - 512
     - 16
     - ``memory*256 + address``, memory 0 is coef_even and 1 is coef_odd

In ``coef.hex``, tap ``G[64q+p]`` is in memory ``p mod 2`` at address ``(p div 2)*8 + (q div 4)``, in lane ``q mod 4`` (bits ``16*lane+15`` to ``16*lane``). Negative values are in two's complement.

Model decisions
---------------

The model in ``model/dsrc_model.py`` follows the specification's equations. Where they leave a choice open, or where they could not be met as written, the model decides as follows.

Resampler output scale
   The model computes ``y[m] = saturate24(acc >>> S)`` with ``S`` equal to the FIR gain bits less 8, which is 8 in mode 0 and 9 in modes 1 and 2. A stream of all ones then maps to ``2**23`` (saturated to ``2**23 - 1``) and a 50% stream to ``2**22`` where ``f`` is 0, and up to about 0.05% less elsewhere. The FIR output ``x`` keeps its own scale (at most 168,756 in magnitude, so it fits 22 bits) and is passed on sign-extended.

Frame error at a frame boundary
   A word with a tag other than 0 where a channel-0 word is expected is a frame error like any other. All eight channels then receive one idle word, and the input drops words until the next channel-0 word. While the input is dropping words after a start or after an error, words are dropped without a further error.

Long block of channel-0 words
   Every channel-0 word that arrives where another channel is expected ends the broken frame and starts the next one, so a block of channel-0 words is kept as channel 0 data, with one idle word for each of channels 1 to 7 per word.

Incomplete last frame
   Output words are produced in burst order, word ``w`` of channels 0 to 7 before word ``w+1``, and the expected output stops at the first word whose samples do not exist yet. A channel that received more words than channel 7 therefore never runs ahead in the expected output.

Resampler samples before the start
   For a negative ``I0`` the first outputs use only ``x[j < 0] = 0`` and exist as soon as the converter starts.

Clamp event position
   A clamp event is reported as the output word (counted from 0 in output order), the channel and the bit within the burst (0 is ``out_data[31]``, 31 is ``out_data[0]``). The flag comes from the state used in that cycle, which is the state that the bit's own channel loaded.

Shaper order of the vectors
   The expected outputs in ``tests/cases`` are for ``SHAPER_ORDER = 7``. For another order, run the model with that order.
