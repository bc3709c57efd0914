Revision D1 model: the overload flags at a clear and a start in each revision, REVISION of each revision,
and the generator of the revision D1 case. Applied to revision C's patched model, after eco/model.patch.

diff -ruN a/model/dsrc_model.py b/model/dsrc_model.py
--- a/model/dsrc_model.py
+++ b/model/dsrc_model.py
@@ -271,6 +271,50 @@
         return w * CHANNELS + chan, chan, position
 
 
+# REVISION register of each revision
+REVISION = {"A": 0x00, "B": 0x00, "C": 0x01, "D": 0x01, "D1": 0x02}
+
+# Revisions in which a start of the converter clears the overload flags
+START_CLEARS = {"D1"}
+
+
+class Flags:
+    """STATUS.overload and the OVERLOAD bits as the core keeps them. Each call is one clk_core cycle."""
+
+    def __init__(self, revision="D1"):
+        if revision not in REVISION:
+            raise ValueError(f"unknown revision {revision}")
+        self.revision = revision
+        self.reset()
+
+    def reset(self):
+        self.overload = False
+        self.channels = 0
+
+    def clamp(self, chan):
+        self.overload = True
+        if REVISION[self.revision] > 0:
+            self.channels |= 1 << chan
+
+    def clear(self, clamp_channel=None):
+        """Flag clear through CLEAR bit 1, with the channel of a clamp in the same cycle or None."""
+        self.reset()
+        if clamp_channel is not None:
+            self.clamp(clamp_channel)
+
+    def start(self, clamp_channel=None):
+        """Start of the converter, with the channel of a clamp in the same cycle or None."""
+        if self.revision in START_CLEARS:
+            self.clear(clamp_channel)
+        elif clamp_channel is not None:
+            self.clamp(clamp_channel)
+
+    def run(self, result):
+        """Clamps of one run, after its start."""
+        for _, chan, _ in result.clamp_events:
+            self.clamp(chan)
+
+
 def convert(link_words, mode, ratio, order=DEFAULT_ORDER, start=None, tables=None, prototype=None):
     """Run the converter from a start on the given (chan, data) link words."""
     if tables is None:
diff -ruN a/model/make_revd1_cases.py b/model/make_revd1_cases.py
--- a/model/make_revd1_cases.py
+++ b/model/make_revd1_cases.py
@@ -0,0 +1,89 @@
+# Revision D1 test vectors
+
+import os
+import sys
+
+import dsrc_model
+import make_revc_cases as revc
+from make_vectors import interleave, write_words
+
+CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "revd1")
+NAME = "restart_channels"
+CHANNEL_WORDS = 60
+
+# Input words of each loud channel, first and end, in the order of their first clamps
+# Both stay loud to the end, so that clamps are in flight whenever the testbench stops the converter.
+LOUD = {6: (2, CHANNEL_WORDS), 1: (10, CHANNEL_WORDS)}
+
+# Output words before the first clamp, in which reads after a start must find the flags clear
+QUIET_WORDS = 96
+
+
+def loud_link(loud, channel_words):
+    channels = [[dsrc_model.IDLE_WORD] * channel_words for _ in range(dsrc_model.CHANNELS)]
+    for chan, (first, end) in loud.items():
+        channels[chan][first:end] = [revc.LOUD_WORD] * (end - first)
+    return interleave(channels)
+
+
+def main():
+    folder = sys.argv[1] if len(sys.argv) > 1 else CASES
+    os.makedirs(folder, exist_ok=True)
+    print(f"scenario {NAME}: mode {revc.MODE}, ratio {revc.RATIO[0]}/{revc.RATIO[1]}, loud channels {sorted(LOUD)}",
+          flush=True)
+
+    # Convert the stream of revision C's case, which runs first, and the stream that follows the start
+    earlier = dsrc_model.convert(loud_link(revc.LOUD, revc.CHANNEL_WORDS), revc.MODE, revc.RATIO, revc.ORDER)
+    link = loud_link(LOUD, CHANNEL_WORDS)
+    result = dsrc_model.convert(link, revc.MODE, revc.RATIO, revc.ORDER)
+    emitted = len(result.output)
+    spans = revc.clamp_spans(result)
+
+    # Check what the testbench relies on
+    if [chan for chan, _ in spans] != sorted(LOUD, key=lambda chan: LOUD[chan][0]):
+        sys.exit(f"{NAME}: channels clamp in the order {[chan for chan, _ in spans]}")
+    firsts = [first for _, (first, _) in spans]
+    if firsts[0] < QUIET_WORDS:
+        sys.exit(f"{NAME}: first clamp at output word {firsts[0]}, before word {QUIET_WORDS}")
+    if min(b - a for a, b in zip(firsts, firsts[1:])) < revc.FIRST_SPACING:
+        sys.exit(f"{NAME}: first clamps at output words {firsts} are closer than {revc.FIRST_SPACING}")
+    clamped = {(w, chan) for w, chan, _ in result.clamp_events}
+    for chan, (first, _) in spans:
+        if any((w, chan) not in clamped for w in range(first // 8, emitted // 8)):
+            sys.exit(f"{NAME}: channel {chan} does not clamp in every word after its first clamp")
+    if earlier.overload_channels & result.overload_channels:
+        sys.exit(f"{NAME}: channels {result.overload_channels:02x} overlap those of {revc.NAME}, "
+                 f"{earlier.overload_channels:02x}")
+
+    # Flags after revision C's case and a start on this one
+    after = {}
+    for revision in ("C", "D1"):
+        flags = dsrc_model.Flags(revision)
+        flags.run(earlier)
+        flags.start()
+        flags.run(result)
+        after[revision] = flags.channels
+    if after["D1"] != result.overload_channels:
+        sys.exit(f"{NAME}: OVERLOAD {after['D1']:02x} after the start, expected {result.overload_channels:02x}")
+
+    # Write the vectors and the clamp spans
+    write_words(os.path.join(folder, f"stim_{NAME}.hex"), link)
+    write_words(os.path.join(folder, f"exp_{NAME}.hex"), result.output)
+    with open(os.path.join(folder, f"clamps_{NAME}.hex"), "w") as handle:
+        for chan, (first, last) in spans:
+            handle.write(f"{(chan << 32) | (first << 16) | last:09x}\n")
+    notes = " ".join(f"{chan}:{first}-{last}" for chan, (first, last) in spans)
+    with open(os.path.join(folder, "scenarios.txt"), "w") as handle:
+        handle.write("# Generated by model/make_revd1_cases.py\n")
+        handle.write("# name mode N D order words_in words_out overload_channels clamps (channel:first-last output word) "
+                     f"OVERLOAD after {revc.NAME} and a start in revisions C and D1\n")
+        handle.write(f"{NAME} {revc.MODE} {revc.RATIO[0]} {revc.RATIO[1]} {revc.ORDER} {len(link)} {emitted} "
+                     f"{result.overload_channels:02x} {notes} C:{after['C']:02x} D1:{after['D1']:02x}\n")
+    print(f"  {len(link)} words in, {emitted} words out, overload channels 0x{result.overload_channels:02x}, "
+          f"clamps {notes}, after {revc.NAME} and a start 0x{after['C']:02x} in revision C "
+          f"and 0x{after['D1']:02x} in revision D1", flush=True)
+    print(f"wrote {NAME} to {os.path.normpath(folder)}", flush=True)
+
+
+if __name__ == "__main__":
+    main()
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -203,12 +203,39 @@
           "an out-of-order channel-0 word starts the next frame")
 
 
+def test_flags():
+    print("overload flags at a clear and a start", flush=True)
+    check(dsrc_model.REVISION["C"] == 0x01 and dsrc_model.REVISION["D"] == 0x01 and dsrc_model.REVISION["D1"] == 0x02,
+          "REVISION reads 0x01 in revisions C and D and 0x02 in revision D1")
+    for revision in ("C", "D", "D1"):
+        flags = dsrc_model.Flags(revision)
+        for chan in (5, 0, 7):
+            flags.clamp(chan)
+        check(flags.channels == 0xA1 and flags.overload, f"revision {revision}: clamps set their channels' bits")
+        flags.clear(clamp_channel=7)
+        check(flags.channels == 0x80 and flags.overload, f"revision {revision}: a clamp in a clear's cycle keeps its bit")
+        flags.clear()
+        flags.clamp(2)
+        flags.start()
+        cleared = revision in dsrc_model.START_CLEARS
+        check((flags.channels, flags.overload) == ((0x00, False) if cleared else (0x04, True)),
+              f"revision {revision}: a start {'clears' if cleared else 'keeps'} the flags")
+        flags.clamp(3)
+        flags.start(clamp_channel=6)
+        check(flags.channels == (0x40 if cleared else 0x4C) and flags.overload,
+              f"revision {revision}: a clamp in a start's cycle keeps its bit")
+    flags = dsrc_model.Flags("B")
+    flags.clamp(1)
+    check(flags.channels == 0x00 and flags.overload, "revision B: OVERLOAD reads 0x00")
+
+
 def main():
     test_tables()
     test_prototype()
     test_positions()
     test_start_values()
     test_frames()
+    test_flags()
     test_shaper_density()
     test_shaper_feedback()
     test_modulator()
