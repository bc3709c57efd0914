# Clock gating of the low-power spin

# Gate every bank of four to eight flops that shares an enable
# Eight flops are one leaf of the clock tree under the kit's fanout limit, so a gate needs no tree of its own
# beyond one buffer. The shaper's loop keeps its enables as multiplexers, because a gate's enable would have to
# arrive a buffer delay before the loop's flops are clocked.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8 -except {u_burst/u_shaper/*}
