diff -ruN a/model/dpd.py b/model/dpd.py
--- a/model/dpd.py	2026-12-23 14:16:13.217017905 +0000
+++ b/model/dpd.py	2026-12-23 14:16:13.223271763 +0000
@@ -207,6 +207,8 @@
     activation_clipped: bool = False
     output_acc_saturated: bool = False
     output_saturated: bool = False
+    output_clamped: list = field(default_factory=lambda: [False] * OUTPUTS)
+    chain_clipped: list = field(default_factory=lambda: [False, False])
     features: list = None
     hidden_acc: list = None
     activations: list = None
@@ -255,6 +257,8 @@
         if trace is not None:
             trace.output_acc_saturated |= acco != total
             trace.output_saturated |= y != unclipped
+            trace.output_clamped[o] = y != unclipped
+            trace.chain_clipped[c] |= y != unclipped
     if trace is not None:
         trace.output_acc = accumulators
     return outputs
@@ -288,6 +292,13 @@
         return join_sample(compute(coeff, self.history, trace))
 
 
+def clipped_chains(coeff, history):
+    """Per chain, whether the output stage clamped its I or Q word for the sample in tap 0."""
+    trace = SampleTrace()
+    compute(coeff, history, trace)
+    return tuple(trace.chain_clipped)
+
+
 def run_stream(words, coeff_per_sample, traces=None):
     """Output words of a stream from reset; coeff_per_sample is one set or a list with one set per sample."""
     datapath = Datapath()
@@ -299,3 +310,31 @@
         if traces is not None:
             traces.append(trace)
     return outputs
+
+
+# OUTPUT CLIP FLAGS
+
+class ClipFlags:
+    """Sticky clip flags of the two chains, stepped once per clk_tx cycle."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.flags = [False, False]
+
+    def step(self, clipped=(False, False), clear=(False, False)):
+        """clipped: the beat of this cycle clamped chain c; clear: a CLEAR naming chain c is taken in this cycle.
+
+        A clamped beat in the clearing cycle wins, so the flag stays set. Returns the flags of the next cycle.
+        """
+        for c in range(2):
+            self.flags[c] = clipped[c] or (self.flags[c] and not clear[c])
+        return tuple(self.flags)
+
+
+def stream_clips(words, coeff):
+    """Per sample of a stream from reset, the chains whose output was clamped."""
+    traces = []
+    run_stream(words, coeff, traces)
+    return [tuple(trace.chain_clipped) for trace in traces]
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-23 14:16:13.217147383 +0000
+++ b/model/gen_cases.py	2026-12-23 14:16:13.223366308 +0000
@@ -150,6 +150,9 @@
                                "output_saturated")]
         log(f"set {s}: hidden saturated {counts[0]}, clipped {counts[1]}, "
             f"output accumulator saturated {counts[2]}, output saturated {counts[3]}")
+        chains = [[n for n, t in enumerate(traces) if t.chain_clipped[c]] for c in range(2)]
+        log(f"set {s}: output clamped on chain 0 in {len(chains[0])} samples, on chain 1 in {len(chains[1])}, "
+            f"first at " + ", ".join(str(n[0]) if n else "none" for n in chains))
     distinct = distinct_samples(expected)
     log(f"samples with ten distinct outputs: {sum(distinct)} of {len(distinct)}")
     runs = []
