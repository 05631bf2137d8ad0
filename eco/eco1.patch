diff --git a/doc/integration.rst b/doc/integration.rst
index be5b0dd..3bf21e5 100644
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -615,3 +615,20 @@ A used spare flip-flop is a plain flip-flop outside the scan chains, so the
 floorplan check and the scan shift run refuse it until the change records
 it. A flip-flop used in its own region needs no new clock wiring. One used
 on another clock is moved to that clock's nearest leaf net.
+
+ECO 1
+-----
+
+ECO 1 changes the partition's period tracking (Kaval-TDC specification, ECO
+1): a reference event whose prediction error is at either limit no longer
+updates its column, so that a stray photon in the reference row cannot move
+the period. The change is made in metal on spare cells of the routed
+partition. The partition keeps its outline, pins and base layers, and the top
+keeps its whole layout and takes the partition's new views and layout.
+
+For the chip, the hand-off's GDS, netlist and partition views change, and the
+pins and outline stay as they are. The period that each column
+can acquire after RLS initialise narrows to a difference from
+``INIT_PERIOD`` of less than 8192 / ``REF_DELAY`` of it (2.05% at 100 ns).
+Firmware must set ``INIT_PERIOD`` within that range of every column's ring
+period, or a column keeps ``INIT_PERIOD`` until the next initialise.
diff --git a/doc/specification.rst b/doc/specification.rst
index 44b3d39..2b6db6d 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -146,9 +146,18 @@ raw code r, ``theta = theta[c]``, ``P = cov[c]``, ``d = REF_DELAY`` and
      - ``theta + delta``, limited to 0 to 2^20 - 1
      - new period
 
-``theta'`` and ``P'`` replace the column's state. The limit on ``e`` keeps a
-mistaken reference hit from moving the period by more than the error of a
-2 ns event.
+``theta'`` and ``P'`` replace the column's state, except after an event
+whose ``e`` is at either limit (-2^23 or 2^23 - 1). Such an event is dropped
+and leaves both as they were, because a stray photon in the reference row
+gives such an error, and the limit alone would still move the period by the
+gain times 2 ns.
+
+A column therefore follows its ring only while the predicted time lies within
+2.048 ns (2^23 units) of the optical delay. After RLS initialise, every
+column's true period must differ from ``INIT_PERIOD`` by less than the
+fraction 8192 / ``REF_DELAY`` of it, which is 2.05% at a delay of 100 ns and
+1.31% at 156.25 ns. A column outside that range keeps ``INIT_PERIOD`` and
+``INIT_COVARIANCE`` until the next initialise.
 
 Column c (0 to 15 within the quadrant) is served by engine c mod
 ``RLS_ENGINES``. With two or three engines every reference event is taken.
@@ -647,6 +656,65 @@ calibration words and the scan chains, all running east to west. The channel
 was widened to 81.62 um to carry them below the RAMs, for 57 um of die
 height.
 
+ECO 1
+-----
+
+ECO 1 drops the update of `Period tracking`_ for an event whose prediction
+error is at either limit, so such an event writes neither ``theta`` nor
+``P``. A stray photon in the reference row gives such an error, and the
+limited error alone would still move the period by the gain times 2 ns.
+
+The change is made in metal only on the routed partition, with spare cells
+of the RLS engine's region (`Spare cells`_). The engine compares the error
+with its two limits where it reaches the gain stage (``gain_error``),
+carries the result in two flip-flops on the engine's gated clock beside
+``read_column`` and ``correction_column``, and clears ``update_valid`` with
+it. Bit 23 decides which limit applies, so bits 22:0 are tested for all zero
+and for all one, and bit 23 selects between the two.
+
+The spare gates have unit drive and their groups lie up to about 600 um
+apart, so the compare is split where the bits run, and no new net is longer
+than 350 um. Two groups near the registers each test nine bits and send "not all
+zero" and "all one" to the group beside the registers, each on an inv_2.
+That group tests the other five bits and joins the results under the mux.
+The "all one" nets end on an inv_2 as well, and every input of a spare
+a21oi or o21ai joins each "not all zero" net, with its output open, so that
+the gate area at the end of each long net keeps it within the side-area
+antenna ratio. Each bit is taken from the register's net or from a buffer
+behind it, whichever passes nearest the gate.
+
+.. list-table::
+   :header-rows: 1
+
+   * - function
+     - cells
+   * - nine bits, in each of two groups
+     - two nor4, two nand4, two nand2, two nor2 and two inv
+   * - five bits and the join, beside the registers
+     - two nor2, one nand2, two nand4, two inv and two nor4
+   * - gate area on the "not all zero" nets
+     - one a21oi and one o21ai
+   * - select by bit 23 (``gain_limited``)
+     - one mux2
+   * - ``read_limited``, ``correction_limited``
+     - two flip-flops on the engine's gated clock, and one inv at each of
+       two points of the net between them
+   * - ``update_valid``
+     - one mux2 with one data input tied low
+   * - scan load of the valid register
+     - two inv
+
+That is 37 gates and two flip-flops. The valid register drives little more
+than its scan load once the period table's writes move behind the mux, so
+its scan path to the next register takes two inverters to keep its hold
+margin. The flags are not reset, because
+``update_valid`` is held low by the valid pipeline until an event reaches
+the end.
+
+The change narrows the period that a column can acquire to the range given in
+`Period tracking`_. The bench's tracking runs (``rls_row0``, ``rls_row63``)
+therefore spread the rings by 1.5% instead of 3%.
+
 Partition port budgets
 ----------------------
 
diff --git a/model/kaval_model.py b/model/kaval_model.py
index 4769cf7..bac05ef 100644
--- a/model/kaval_model.py
+++ b/model/kaval_model.py
@@ -110,6 +110,8 @@ def rls_update(raw, theta, cov, delay, lambda_field):
 
     predicted = raw * theta
     error = limit(delay * (1 << 10) - predicted, -ERROR_LIMIT, ERROR_LIMIT - 1)
+    if error in (-ERROR_LIMIT, ERROR_LIMIT - 1):
+        return theta, cov
     weight = raw * raw * cov
     denominator = 32768 + lambda_field + (weight >> 24)
     new_cov = min(cov * (1 << 16) // denominator, COVARIANCE_LIMIT)
diff --git a/rtl/rls_engine.sv b/rtl/rls_engine.sv
index 2c69087..23cb24d 100644
--- a/rtl/rls_engine.sv
+++ b/rtl/rls_engine.sv
@@ -208,12 +208,22 @@ module rls_engine (
     .data_out({gain_column, gain_covariance, gain_error})
   );
 
+  // error at a limit
+  // An event whose e reached either limit is dropped, since a stray photon in
+  // the reference row gives such an error. Its flag follows the column to the
+  // write, so neither theta nor P is written.
+  logic gain_limited;
+
+  assign gain_limited = (gain_error == 24'h800000) | (gain_error == 24'h7fffff);
+
   // g * e + 2^27, the rounding term of delta
   // verilator lint_off UNUSEDSIGNAL
   logic signed [45:0] correction;
   // verilator lint_on UNUSEDSIGNAL
   logic [3:0]         read_column;
   logic [3:0]         correction_column;
+  logic               read_limited;
+  logic               correction_limited;
   logic [17:0]        correction_covariance;
   logic [19:0]        correction_theta;
 
@@ -246,6 +256,8 @@ module rls_engine (
   always_ff @(posedge engine_clk) begin
     read_column <= gain_column;
     correction_column <= read_column;
+    read_limited <= gain_limited;
+    correction_limited <= read_limited;
     correction_theta <= theta;
   end
 
@@ -266,7 +278,7 @@ module rls_engine (
     end
   end
 
-  assign update_valid = tail_valid[TAIL_STAGES-1];
+  assign update_valid = tail_valid[TAIL_STAGES-1] & ~correction_limited;
   assign update_column = correction_column;
   assign update_covariance = correction_covariance;
 
diff --git a/tb/kaval_tdc_tb.sv b/tb/kaval_tdc_tb.sv
index dd80738..4992708 100644
--- a/tb/kaval_tdc_tb.sv
+++ b/tb/kaval_tdc_tb.sv
@@ -88,6 +88,8 @@ module kaval_tdc_tb;
   int             track_row;
   int             track_delay;
   int             track_tolerance;
+  bit             track_untracked;
+  int             track_worst;
   int             last_cal_accept;
   int             free_edges_after_cal;
   int             cal_words_in_readout;
@@ -268,7 +270,9 @@ module kaval_tdc_tb;
       for (int p = 0; p < 8; p++) begin
         entry = data[32 * p +: 32];
         time_error = int'(entry[29:0]) - track_delay;
-        if (entry[31] && (time_error > track_tolerance || time_error < -track_tolerance)) begin
+        if (entry[31] && track_untracked) begin
+          track_worst = time_error > track_worst ? time_error : (-time_error > track_worst ? -time_error : track_worst);
+        end else if (entry[31] && (time_error > track_tolerance || time_error < -track_tolerance)) begin
           fail($sformatf("frame %0d reference pixel of column %0d reads %0d, %0d away from the optical delay %0d",
                          record.frame, 16 * (p / 2) + 2 * (record.index % 8) + p % 2, entry[29:0], time_error, track_delay));
         end
@@ -654,6 +658,11 @@ module kaval_tdc_tb;
     if (!$value$plusargs("vectors=%s", folder)) begin
       folder = "tests/cases/vectors";
     end
+    // +untracked reports the reference pixels' distance from the delay
+    // instead of failing on it, so that a run over its tolerance is still
+    // compared beat for beat
+    track_untracked = $test$plusargs("untracked");
+    track_worst = 0;
     $readmemh({folder, "/", test, ".script.hex"}, script);
     step = script[0];
     if (step[95:88] != OP_HEADER || step[79:64] != 16'h4b56 || step[87:80] == 0 || step[87:80] > MAX_FRAMES) begin
@@ -716,6 +725,9 @@ module kaval_tdc_tb;
     if (frames_checked == 0) begin
       fail("no frame was checked");
     end
+    if (track_untracked && track_from >= 0) begin
+      $display("FIGURE reference_distance %0d", track_worst);
+    end
     if (measure) begin
       $display("FIGURE latency_cycles %0d", latency_max);
       $display("FIGURE frame_cycles %0d", frame_cycles_max);
diff --git a/tb/make_vectors.py b/tb/make_vectors.py
index cbec8e2..4a08f4e 100644
--- a/tb/make_vectors.py
+++ b/tb/make_vectors.py
@@ -146,6 +146,8 @@ class Rings:
 def updated_period(raw, theta, cov, delay, lambda_field, nudge=(0, 0, 0)):
     """theta' as the specification defines it, with den, P' and g moved by nudge."""
     error = max(-ERROR_LIMIT, min(ERROR_LIMIT - 1, delay * (1 << 10) - raw * theta))
+    if error in (-ERROR_LIMIT, ERROR_LIMIT - 1):
+        return theta
     denominator = 32768 + lambda_field + ((raw * raw * cov) >> 24) + nudge[0]
     new_cov = min(cov * (1 << 16) // denominator, COVARIANCE_LIMIT) + nudge[1]
     gain = ((new_cov * raw) >> 12) + nudge[2]
@@ -617,10 +619,15 @@ def malformed():
     return run
 
 
-def rls_row(name, row, seed, engines=None):
+def rls_row(name, row, seed, engines=None, spread=0.015):
     run = Run(name, seed, engines)
     engines = run.engines
-    run.rings = Rings(run.rng, spread=0.03, drift=0.001)
+
+    # A column more than 2 ns / 100 ns from INIT_PERIOD sees only limited
+    # errors, which are dropped, so the rings here stay within 1.5% of it.
+    # The _wide runs keep the release's 3%, and their columns beyond that
+    # range keep INIT_PERIOD.
+    run.rings = Rings(run.rng, spread=spread, drift=0.001)
     start(run, trims=random_trims(run.rng, zero_row=row),
           config=[(REF_ROW, row), (LAMBDA, 0), (INIT_COVARIANCE, 262_143)])
     run.packet(rls_init())
@@ -775,11 +782,18 @@ def runs():
         shot_rules(),
         nohit_wrap(),
         rls_extremes(),
+        rls_row("rls_row0_wide", 0, 12, spread=0.03),
+        rls_row("rls_row63_wide", 63, 13, spread=0.03),
         rls_row("rls_row0_engines1", 0, 12, engines=1),
         rls_row("rls_row0_engines2", 0, 12, engines=2),
     ]
 
 
+# runs with the release's rings, whose reference pixels may stay beyond the
+# tracking tolerance under ECO 1 (eco/README.md)
+TRACKING_MISSES = {"rls_row0_wide", "rls_row63_wide"}
+
+
 def rtl_engines():
     """The quadrant's RLS_ENGINES default, which is the configuration under test."""
     text = (ROOT / "rtl" / "tdc_quadrant.sv").read_text()
@@ -813,8 +827,12 @@ def main():
             first_frame, _, _, tolerance = run.track
             worst = reference_entries(run, first_frame)
             untracked = reference_entries(run, 0)
-            assert worst <= tolerance, f"{run.name}: reference entries {worst} from the delay, over {tolerance}"
-            print(f"{run.name}: reference pixels within {worst} of the delay from frame {first_frame}, {untracked} before")
+            if worst > tolerance and run.name in TRACKING_MISSES:
+                print(f"{run.name}: listed miss, reference pixels {worst} from the delay from frame {first_frame}, "
+                      f"over {tolerance}")
+            else:
+                assert worst <= tolerance, f"{run.name}: reference entries {worst} from the delay, over {tolerance}"
+                print(f"{run.name}: reference pixels within {worst} of the delay from frame {first_frame}, {untracked} before")
         run.write(arguments.out)
         print(f"{run.name}: {run.frame_next} frames, {len(run.lines)} script lines")
 
diff --git a/tests/cases/rls_corners/README b/tests/cases/rls_corners/README
index 3e429e5..178d3ce 100644
--- a/tests/cases/rls_corners/README
+++ b/tests/cases/rls_corners/README
@@ -6,4 +6,13 @@ corners of the RLS engine that the main runs leave out. Its first two frames pla
 250 ns, so that the reference codes take a Booth double in digit 6 of the gain multiplier. The next two
 give every reference pixel a code for which the divider's last two steps decide P' by less than 2^6,
 and P' then moves theta' across a rounding edge. The generator stops when the run no longer reaches
-either corner.
+either corner. INIT_PERIOD is set so that the errors of those events lie inside their limit and the
+events are taken.
+
+The last four frames start from one state in every column. They give the reference pixels e at exactly
+-2^23 + 1 and 2^23 - 2, which update the column, and differences beyond either limit, whose e is held at
+-2^23 or 2^23 - 1 and which leave the column's period and covariance as they were. Each frame's entries
+show the periods that the frame before left, and the updates of the seventh frame show the covariance
+that the limited events of the fifth left. The generator also builds the run under six wrong update
+rules (every event taken, a limited event that writes only P or only theta, the limits one step wider,
+one limit alone) and stops when any of them gives the same beats.
diff --git a/tests/make_rls_corner_vectors.py b/tests/make_rls_corner_vectors.py
index e29d0c6..b691345 100755
--- a/tests/make_rls_corner_vectors.py
+++ b/tests/make_rls_corner_vectors.py
@@ -11,7 +11,7 @@ sys.path.insert(0, str(ROOT / "tb"))
 
 import make_vectors as vectors  # noqa: E402
 from model import kaval_model  # noqa: E402
-from model.kaval_model import COVARIANCE_LIMIT, ERROR_LIMIT, PERIOD_LIMIT, rls_init, write_reg  # noqa: E402
+from model.kaval_model import COVARIANCE_LIMIT, ERROR_LIMIT, PERIOD_LIMIT, rls_init, rls_update, write_reg  # noqa: E402
 
 OUT = ROOT / "tests" / "cases" / "rls_corners"
 QUOTIENT_BITS = 19
@@ -37,6 +37,8 @@ def updated_period(raw, theta, cov, delay, lambda_field, divisor_cleared=0, doub
     """theta' with the divisor's bits divisor_cleared lost in the last two steps, or with bits doubled_flip
     of the doubled operand inverted in the gain multiplier's Booth digit 6."""
     error = max(-ERROR_LIMIT, min(ERROR_LIMIT - 1, delay * (1 << 10) - raw * theta))
+    if error in (-ERROR_LIMIT, ERROR_LIMIT - 1):
+        return theta
     denominator = 32768 + lambda_field + ((raw * raw * cov) >> 24)
     quotient = restoring_divide(cov << 16, denominator, denominator & ~divisor_cleared)
     new_cov = min(quotient, COVARIANCE_LIMIT)
@@ -53,9 +55,11 @@ def updated_period(raw, theta, cov, delay, lambda_field, divisor_cleared=0, doub
 # fixed reference codes
 
 class FixedReference(vectors.Style):
+    """One raw code for the whole reference row, or one for each pixel pair."""
+
     def __init__(self, raw, **style):
         super().__init__(**style)
-        self.raw = raw
+        self.raws = raw if isinstance(raw, list) else [raw] * 8
 
 
 random_frame = vectors.make_frame
@@ -67,7 +71,7 @@ def make_frame(rng, rings, frame, style, reference_row, delay, edges=None):
         for read in range(reference_row * 8, reference_row * 8 + 8):
             for position in range(8):
                 codes[read] &= ~(0x3FFFFFF << (26 * position))
-                codes[read] |= vectors.phase_slot(style.raw, rng, 0) << (26 * position)
+                codes[read] |= vectors.phase_slot(style.raws[read % 8], rng, 0) << (26 * position)
     return codes
 
 
@@ -100,15 +104,49 @@ def rls_corners():
 
     # With P = 22433, lambda = 1000 and r = 5093, den = 68450 and the remainder before the last two steps
     # lies within 2^6 of den, so those steps decide P' by that margin, and P' then moves theta' across a
-    # rounding edge. Both lanes take the same codes in turn.
+    # rounding edge. Both lanes take the same codes in turn. INIT_PERIOD = 81860 puts e at -7,312,980,
+    # inside its limit, so that the events are taken.
     run.packet(write_reg(vectors.REF_DELAY, 400_000) + write_reg(vectors.LAMBDA, 1_000)
-               + write_reg(vectors.INIT_COVARIANCE, 22_433) + rls_init())
+               + write_reg(vectors.INIT_PERIOD, 81_860) + write_reg(vectors.INIT_COVARIANCE, 22_433) + rls_init())
     run.frame(FixedReference(5093))
     run.frame(FixedReference(5093))
-    run.frame()
+    limit_frames(run, rls_update(5093, 81_860, 22_433, 400_000, 1_000)[0])
     return run
 
 
+def exact_code(theta, error, near=5000):
+    """Raw code near `near` and delay for which d * 2^10 - r * theta is exactly `error`; theta must be odd."""
+    raw = error * -pow(theta, -1, 1024) % 1024 + (near // 1024) * 1024
+    delay, rest = divmod(error + raw * theta, 1024)
+    assert rest == 0 and 0 <= delay < (1 << 24)
+    return raw, delay
+
+
+def limit_frames(run, theta):
+    """Four frames from one state in every column, with theta at `theta`: e at each limit and a step inside.
+
+    Frame 4 gives lane 0 e = -2^23 + 1 in pairs 0 to 2, e beyond 2^23 - 1 in pairs 3 to 5 and beyond -2^23 in
+    pairs 6 and 7. Frame 5 gives lane 1 e = 2^23 - 2 in pairs 0 to 2 and the two limits in the other pairs. Each
+    frame's entries show the periods left by the one before, and the updates of frame 6 show the covariance
+    that frame 4 left in lane 0."""
+    # one engine takes lane 0 in even frames and lane 1 in odd ones
+    assert run.frame_next == 4
+
+    inside, delay = exact_code(theta, -ERROR_LIMIT + 1)
+    run.packet(write_reg(vectors.REF_DELAY, delay))
+    run.frame(FixedReference([inside] * 3 + [inside - 210] * 3 + [inside + 1] * 2))
+
+    inside, delay = exact_code(theta, ERROR_LIMIT - 2)
+    run.packet(write_reg(vectors.REF_DELAY, delay))
+    run.frame(FixedReference([inside] * 3 + [inside + 210] * 3 + [inside - 1] * 2))
+
+    # e near -4,000,000 in the columns that dropped their events
+    raw = 5000
+    run.packet(write_reg(vectors.REF_DELAY, (raw * theta - 4_000_000) // 1024))
+    run.frame(FixedReference(raw))
+    run.frame(FixedReference(raw))
+
+
 # faults of the engine that the run must show
 FAULTS = [
     {"doubled_flip": 1 << 12},
@@ -120,6 +158,41 @@ def exposed(fault):
     return sum(updated_period(*arguments, **fault) != updated_period(*arguments) for arguments in updates)
 
 
+# update rules that the limit frames must tell from the design's, by which of theta and P each error writes
+def limited(error):
+    return error in (-ERROR_LIMIT, ERROR_LIMIT - 1)
+
+
+RULES = {
+    "every event taken, as in release 1.3": lambda error: (True, True),
+    "limited events write P": lambda error: (not limited(error), True),
+    "limited events write theta": lambda error: (True, not limited(error)),
+    "a step inside either limit dropped too": lambda error: (-ERROR_LIMIT + 1 < error < ERROR_LIMIT - 2,) * 2,
+    "only -2^23 dropped": lambda error: (error != -ERROR_LIMIT,) * 2,
+    "only 2^23 - 1 dropped": lambda error: (error != ERROR_LIMIT - 1,) * 2,
+}
+
+
+def limited_error(raw, theta, delay):
+    return max(-ERROR_LIMIT, min(ERROR_LIMIT - 1, delay * (1 << 10) - raw * theta))
+
+
+def rule_update(rule):
+    def update(raw, theta, cov, delay, lambda_field):
+        error = limited_error(raw, theta, delay)
+        denominator = 32768 + lambda_field + ((raw * raw * cov) >> 24)
+        new_cov = min(cov * (1 << 16) // denominator, COVARIANCE_LIMIT)
+        gain = (new_cov * raw) >> 12
+        new_theta = max(0, min(PERIOD_LIMIT, theta + ((gain * error + (1 << 27)) >> 28)))
+        writes_theta, writes_cov = rule(error)
+        return (new_theta if writes_theta else theta), (new_cov if writes_cov else cov)
+    return update
+
+
+def first_difference(beats, other):
+    return next((frame for frame, (ours, theirs) in enumerate(zip(beats, other)) if ours != theirs), None)
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--out", type=pathlib.Path, default=OUT)
@@ -136,6 +209,22 @@ def main():
         if moved < 4:
             raise SystemExit(f"{fault} moves theta' in {moved} of {len(updates)} updates, fewer than 4")
         print(f"{fault} moves theta' in {moved} of {len(updates)} updates")
+
+    errors = [limited_error(raw, theta, delay) for raw, theta, _, delay, _ in updates]
+    for error in (-ERROR_LIMIT, -ERROR_LIMIT + 1, ERROR_LIMIT - 2, ERROR_LIMIT - 1):
+        count = errors.count(error)
+        if count < 4:
+            raise SystemExit(f"e = {error} in {count} of {len(updates)} updates, fewer than 4")
+        print(f"e = {error} in {count} updates")
+    for name, rule in RULES.items():
+        kaval_model.rls_update = rule_update(rule)
+        other = rls_corners()
+        other.build()
+        frame = first_difference(run.beats, other.beats)
+        if frame is None:
+            raise SystemExit(f"the run gives the same beats with {name}")
+        print(f"{name}: beats differ from frame {frame}")
+    kaval_model.rls_update = plain_update
     arguments.out.mkdir(parents=True, exist_ok=True)
     run.write(arguments.out)
     print(f"{run.name}: {run.frame_next} frames, {len(run.lines)} script lines")
diff --git a/tests/rls_engine_limits_tb.sv b/tests/rls_engine_limits_tb.sv
new file mode 100644
index 0000000..29b34ef
--- /dev/null
+++ b/tests/rls_engine_limits_tb.sv
@@ -0,0 +1,180 @@
+`timescale 1ns / 1ps
+
+module rls_engine_limits_tb;
+
+  localparam int DELAY = 400_000;
+  localparam longint REFERENCE = longint'(DELAY) * 1024;
+
+  logic        clk = 1'b0;
+  logic        reset = 1'b1;
+  logic        event_valid = 1'b0;
+  logic [3:0]  event_column = '0;
+  logic [34:0] event_estimate = '0;
+  logic [34:0] estimate_next = '0;
+  logic [34:0] estimate_ahead = '0;
+  logic [34:0] estimate_last = '0;
+  logic [3:0]  theta_column;
+  logic        update_valid;
+  logic [3:0]  update_column;
+  logic [19:0] update_theta;
+  logic [17:0] update_covariance;
+
+  always #6.6665 clk = ~clk;
+
+  rls_engine dut (
+    .clk(clk),
+    .reset(reset),
+    .test_enable(1'b0),
+    .event_valid(event_valid),
+    .event_column(event_column),
+    .event_raw_code(15'd3200),
+    .event_covariance(18'd40_000),
+    .event_estimate(event_estimate),
+    .ref_delay(24'(DELAY)),
+    .lambda(15'd32_112),
+    .theta_column(theta_column),
+    .theta(20'd128_000),
+    .update_valid(update_valid),
+    .update_column(update_column),
+    .update_theta(update_theta),
+    .update_covariance(update_covariance)
+  );
+
+  // The inputs change on the falling edge, since the engine's clock comes out
+  // of a gate cell a delta after clk. The lane's product follows the event by
+  // three edges.
+  always @(negedge clk) begin
+    estimate_ahead <= estimate_next;
+    estimate_last <= estimate_ahead;
+    event_estimate <= estimate_last;
+  end
+
+  // e of each event, by position in a group of eight, so that no shift of the
+  // limited pattern matches it
+  function automatic longint error_of(int number);
+    case (number % 8)
+      0: return -longint'(1 << 23);
+      1: return longint'(1 << 23) - 1;
+      2: return -longint'(1 << 23) + 1;
+      3: return -longint'(1 << 23) - 5000;
+      4: return longint'(1 << 23) - 2;
+      5: return 1000;
+      6: return -longint'(1 << 22);
+      default: return longint'(1 << 23) + 70_000;
+    endcase
+  endfunction
+
+  function automatic bit limited(longint error);
+    return error <= -longint'(1 << 23) || error >= longint'(1 << 23) - 1;
+  endfunction
+
+  // theta' by the specification, for r = 3200, theta = 128000, P = 40000 and LAMBDA = 32112
+  function automatic longint period_after(longint error);
+    longint denominator = 32768 + 32_112 + ((longint'(3200) * 3200 * 40_000) >>> 24);
+    longint covariance = (longint'(40_000) << 16) / denominator;
+    longint gain = (covariance * 3200) >>> 12;
+    return 128_000 + ((gain * error + (longint'(1) << 27)) >>> 28);
+  endfunction
+
+  // expected events in the tail, oldest first
+  bit [3:0] queue_column [$];
+  bit       queue_limited [$];
+  longint   queue_period [$];
+  int       issued = 0;
+  int       written = 0;
+  int       dropped = 0;
+  int       failures = 0;
+
+  task automatic issue(int number);
+    longint error = error_of(number);
+    event_valid <= 1'b1;
+    event_column <= 4'(number);
+    estimate_next <= 35'(REFERENCE - error);
+    queue_column.push_back(4'(number));
+    queue_limited.push_back(limited(error));
+    queue_period.push_back(period_after(error));
+    issued++;
+  endtask
+
+  // every edge: an update goes out exactly when the tail holds an event whose e is inside its limit
+  bit [3:0] column;
+  bit       expected_limited;
+  longint   period;
+
+  always @(negedge clk) begin
+    if (!reset) begin
+      if (dut.tail_valid[3]) begin
+        if (queue_column.size() == 0) begin
+          $display("BENCH FAIL tail valid with no event in flight at %0t", $time);
+          failures++;
+        end else begin
+          column = queue_column.pop_front();
+          expected_limited = queue_limited.pop_front();
+          period = queue_period.pop_front();
+          if (update_valid !== !expected_limited || update_column !== column) begin
+            $display("BENCH FAIL at %0t: column %0d, limited %0d, update_valid %b, update_column %0d",
+                     $time, column, expected_limited, update_valid, update_column);
+            failures++;
+          end else if (update_valid && longint'(update_theta) != period) begin
+            $display("BENCH FAIL at %0t: column %0d, update_theta %0d, %0d expected", $time, column, update_theta, period);
+            failures++;
+          end
+          written += update_valid;
+          dropped += !update_valid;
+        end
+      end else if (update_valid !== 1'b0) begin
+        $display("BENCH FAIL update_valid %b with no event in the tail at %0t", update_valid, $time);
+        failures++;
+      end
+    end
+  end
+
+  initial begin
+    repeat (4) @(negedge clk);
+    reset <= 1'b0;
+    repeat (3) @(negedge clk);
+
+    // back to back, then every second and third edge, then with the gate closed between
+    for (int number = 0; number < 16; number++) begin
+      issue(number);
+      @(negedge clk);
+    end
+    for (int gap = 2; gap <= 3; gap++) begin
+      for (int number = 16 * (gap - 1); number < 16 * gap; number++) begin
+        issue(number);
+        @(negedge clk);
+        event_valid <= 1'b0;
+        repeat (gap - 1) @(negedge clk);
+      end
+    end
+    event_valid <= 1'b0;
+    for (int number = 0; number < 8; number++) begin
+      repeat (60) @(negedge clk);
+      issue(number + 3);
+      @(negedge clk);
+      event_valid <= 1'b0;
+    end
+    repeat (60) @(negedge clk);
+
+    if (queue_column.size() != 0) begin
+      $display("BENCH FAIL %0d events never reached the tail", queue_column.size());
+      failures++;
+    end
+    if (dropped == 0 || written == 0) begin
+      $display("BENCH FAIL %0d written and %0d dropped", written, dropped);
+      failures++;
+    end
+    $display("%0d events: %0d written, %0d dropped", issued, written, dropped);
+    if (failures == 0) begin
+      $display("BENCH PASS");
+    end
+    $finish;
+  end
+
+  initial begin
+    #100us;
+    $display("BENCH FAIL watchdog");
+    $finish;
+  end
+
+endmodule
diff --git a/tests/test_model.py b/tests/test_model.py
index 546773f..c046bc2 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -210,27 +210,40 @@ def test_rls_update_by_hand():
 
 def test_rls_update_error_limit_and_floor():
     # r = 5000 predicts 640,000,000 against 409,600,000, so e is held at -2^23
+    # and the event is dropped
     y = 5000 * 128_000
     assert 400_000 * 1024 - y == -230_400_000
-    e = -(1 << 23)
-    q = 5000 * 5000 * 40_000
-    assert q >> 24 == 59_604
-    den = 64_880 + 59_604
-    new_cov = 40_000 * 65_536 // den
-    assert new_cov == 21_058
-    g = (new_cov * 5000) >> 12
-    assert g == 25_705
-    assert g * e + (1 << 27) == -215_494_950_912
-    delta = (g * e + (1 << 27)) >> 28
-    assert delta == -803
-    assert rls_update(5000, 128_000, 40_000, 400_000, 32_112) == (127_197, 21_058)
+    assert rls_update(5000, 128_000, 40_000, 400_000, 32_112) == (128_000, 40_000)
+
+
+def test_rls_update_drops_limited_error():
+    # theta = 128001 is odd, so r steps e through every residue of 2^10
+    theta = 128_001
+    cases = [
+        (4096, 503_812, -(1 << 23), False),
+        (4095, 503_687, -(1 << 23) + 1, True),
+        (4097, 520_321, (1 << 23) - 1, False),
+        (4098, 520_446, (1 << 23) - 2, True),
+        (4096, 300_000, -(1 << 23), False),
+        (4096, 700_000, (1 << 23) - 1, False),
+    ]
+    for raw, delay, error, updated in cases:
+        assert max(-(1 << 23), min((1 << 23) - 1, delay * 1024 - raw * theta)) == error
+        new_theta, new_cov = rls_update(raw, theta, 40_000, delay, 32_112)
+        if updated:
+            assert new_theta != theta and new_cov != 40_000, (raw, delay)
+        else:
+            assert (new_theta, new_cov) == (theta, 40_000), (raw, delay)
+    assert rls_update(4095, theta, 40_000, 503_687, 32_112) == (127_220, 24_999)
+    assert rls_update(4098, theta, 40_000, 520_446, 32_112) == (128_782, 24_985)
 
 
 def test_rls_update_limits():
     max_cov = (1 << 18) - 1
     max_theta = (1 << 20) - 1
     assert rls_update(1, 128_000, max_cov, 32_000, 0)[1] == max_cov
-    assert rls_update(1, max_theta - 1, max_cov, (1 << 24) - 1, 32_767)[0] == max_theta
+    # e = 7,143,426 lies inside its limit, and delta = 2 carries theta past its own
+    assert rls_update(1, max_theta - 1, max_cov, 8_000, 32_767)[0] == max_theta
     assert rls_update(100, 128_000, 0, 400_000, 32_112) == (128_000, 0)
 
 
@@ -241,7 +254,7 @@ def test_rls_convergence():
     send(model, write_reg(0x1, delay))
 
     def true_period(quadrant, column):
-        return 128_000 * (1 + 0.001 * (column - 7.5) + 0.004 * (quadrant - 1.5))
+        return 128_000 * (1 + 0.001 * (column - 7.5) + 0.003 * (quadrant - 1.5))
 
     def raw_of_column(quadrant, column):
         return int(delay * 1024 / true_period(quadrant, column))
@@ -260,6 +273,24 @@ def test_rls_convergence():
             assert error < 0.001, (quadrant, column, model.period(quadrant, column), truth)
 
 
+def test_rls_capture_range():
+    # At d = 625000 the limit of e is 2 ns of 156.25 ns, so a column whose
+    # period is 1.5% from INIT_PERIOD never leaves it, while one at 1.2% does.
+    model = KavalModel()
+    delay = 625_000
+    send(model, write_reg(0x0, 17))
+    send(model, write_reg(0x1, delay))
+    periods = {0: 128_000 * 1.012, 1: 128_000 * 1.015, 2: 128_000 * 0.988, 3: 128_000 * 0.985}
+    codes = reference_frame(17, lambda quadrant, column: int(delay * 1024 / periods[column % 4]))
+    for _ in range(30):
+        model.run_frame(codes)
+    for column, truth in periods.items():
+        if column % 2:
+            assert model.period(0, column) == 128_000 and model.covariance(0, column) == 40_000, column
+        else:
+            assert abs(model.period(0, column) - truth) / truth < 0.001, column
+
+
 def test_updates_follow_decode():
     model = KavalModel()
     codes = reference_frame(0, lambda quadrant, column: 3180)
@@ -432,16 +463,16 @@ def test_rls_init_applied_once():
     model.run_frame(codes)
     assert model.period(3, 15) == 128_218
 
-    send(model, write_reg(0x3, 100_000))
+    send(model, write_reg(0x3, 127_000))
     send(model, write_reg(0x4, 1_000))
     send(model, rls_init())
     send(model, rls_init())
     assert model.period(3, 15) == 128_218
 
     beats = model.run_frame(codes)
-    assert entry_of(beats[0], 0, 0) == pixel_entry(slot_for_raw(3180), 100_000, 0)
-    after_init = rls_update(3180, 100_000, 1_000, 400_000, 32_112)
-    assert after_init[0] != 100_000
+    assert entry_of(beats[0], 0, 0) == pixel_entry(slot_for_raw(3180), 127_000, 0)
+    after_init = rls_update(3180, 127_000, 1_000, 400_000, 32_112)
+    assert after_init[0] != 127_000
     assert model.period(3, 15) == after_init[0]
     assert model.covariance(3, 15) == after_init[1]
 
