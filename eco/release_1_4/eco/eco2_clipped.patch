diff -ruN a/model/koel_rec_model.py b/model/koel_rec_model.py
--- a/model/koel_rec_model.py	2026-12-25 15:07:11.153571488 +0000
+++ b/model/koel_rec_model.py	2026-12-25 15:07:22.570818161 +0000
@@ -98,6 +98,7 @@
         self.expect_q = 0
         self.run = 0
         self.commit = 0
+        self.fir_clip = (0, 0)
         self.run_cycles = 0
         self._status()
 
@@ -139,7 +140,8 @@
         # Lane status reaches the registers one edge after the lane step
         self.regs.edge_status()
         self._status()
-        self.regs.step({"run": self.run, "port_commit": self.commit})
+        self.regs.step({"run": self.run, "port_commit": self.commit,
+                        "lane0_fir_clip": self.fir_clip[0], "lane1_fir_clip": self.fir_clip[1]})
         self.run = 0
         self.commit = 0
 
@@ -183,6 +185,7 @@
         })
         self.run_cycles += 1
         self.clip.append(tuple(clips))
+        self.fir_clip = tuple(clips)
         band = self.band.outputs()
         self.rp_register.append((band["rp_valid"], band["rp_i"], band["rp_q"]))
         if band["rp_valid"]:
diff -ruN a/model/regs.py b/model/regs.py
--- a/model/regs.py	2026-12-25 15:07:11.153681103 +0000
+++ b/model/regs.py	2026-12-25 15:07:22.570624859 +0000
@@ -9,7 +9,7 @@
 STATUS_NOT_READY = 2
 STATUS_FAILED = 3
 
-BLOCK_ID = 0x4B520001
+BLOCK_ID = 0x4B520002
 COMMIT_SPACING = 1088
 
 # clk_core cycles from an accepted switch until it may commit: the profile
@@ -39,12 +39,13 @@
 ]
 STAGED_BY_OFFSET = {offset: (name, reset, mask) for offset, name, reset, mask in STAGED}
 
-# Lane status registers. LOCK holds the lock status in bit 0 and LOST in
-# bit 1, which a write with bit 1 set clears.
+# Lane status registers. LOCK holds the lock status in bit 0, LOST in bit 1
+# and CLIPPED in bit 2. A write clears each flag whose bit it sets.
 LOCK = 0x10
 DUMP_COUNT = 0x11
 CORRECTION = 0x12
 LOST_BIT = 0x2
+CLIPPED_BIT = 0x4
 
 # Memory windows, offsets within a lane's memory space
 COEF_WINDOW = 0
@@ -111,6 +112,7 @@
         self.settle = 0
         self.lock_previous = [0, 0]
         self.lost = [0, 0]
+        self.clipped = [0, 0]
 
     # Loss of lock
     def lock_fall(self, lane):
@@ -198,9 +200,11 @@
             if write:
                 if data & LOST_BIT:
                     self.lost[lane] = 0
+                if data & CLIPPED_BIT:
+                    self.clipped[lane] = 0
                 return STATUS_DONE, 0
             lost = self.lost[lane] | self.lock_fall(lane)
-            return STATUS_DONE, (self.stat[lane]["lock"] & 1) | (lost << 1)
+            return STATUS_DONE, (self.stat[lane]["lock"] & 1) | (lost << 1) | (self.clipped[lane] << 2)
         status_values = {
             DUMP_COUNT: self.stat[lane]["dump_count"] & 0xFFFF,
             CORRECTION: self.stat[lane]["correction"] & MASK32,
@@ -242,8 +246,15 @@
         self.commit_ready = False
 
     def step(self, inputs):
-        """One clk_core cycle with the inputs run and port_commit."""
+        """One clk_core edge with the inputs run, port_commit and laneN_fir_clip.
+
+        A clearing write at this edge has already taken CLIPPED down, and a
+        saturation of this run cycle sets it again.
+        """
         run = bool(inputs.get("run", 0))
+        for lane in range(2):
+            if run and inputs.get("lane%d_fir_clip" % lane, 0):
+                self.clipped[lane] = 1
         commit = bool(inputs.get("port_commit", 0)) and run and self.commit_ready
         ready = self.pending and not commit and self.run_count >= COMMIT_SPACING and self.settle == 0
         self.settle = max(0, self.settle - 1)
diff -ruN a/rtl/koel_rec.sv b/rtl/koel_rec.sv
--- a/rtl/koel_rec.sv	2026-12-25 15:07:11.153846713 +0000
+++ b/rtl/koel_rec.sv	2026-12-25 15:07:16.491036591 +0000
@@ -368,6 +368,7 @@
     .lane0_cfg_lock_thresh (lane0_cfg_lock_thresh),
     .lane0_cfg_lock_count  (lane0_cfg_lock_count),
     .lane0_stat_lock       (lane0_stat_lock),
+    .lane0_fir_clip        (fir_clip0),
     .lane0_stat_dump_count (lane0_stat_dump_count),
     .lane0_stat_correction (lane0_stat_correction),
     .lane0_coef_mem_req    (lane0_coef_mem_req),
@@ -396,6 +397,7 @@
     .lane1_cfg_lock_thresh (lane1_cfg_lock_thresh),
     .lane1_cfg_lock_count  (lane1_cfg_lock_count),
     .lane1_stat_lock       (lane1_stat_lock),
+    .lane1_fir_clip        (fir_clip1),
     .lane1_stat_dump_count (lane1_stat_dump_count),
     .lane1_stat_correction (lane1_stat_correction),
     .lane1_coef_mem_req    (lane1_coef_mem_req),
diff -ruN a/rtl/rec_regs.sv b/rtl/rec_regs.sv
--- a/rtl/rec_regs.sv	2026-12-25 15:07:11.154392935 +0000
+++ b/rtl/rec_regs.sv	2026-12-25 15:07:16.490817881 +0000
@@ -35,6 +35,7 @@
 
   // Lane 0 status and memories
   input  logic        lane0_stat_lock,
+  input  logic        lane0_fir_clip,
   input  logic [15:0] lane0_stat_dump_count,
   input  logic [31:0] lane0_stat_correction,
   output logic        lane0_coef_mem_req,
@@ -67,6 +68,7 @@
 
   // Lane 1 status and memories
   input  logic        lane1_stat_lock,
+  input  logic        lane1_fir_clip,
   input  logic [15:0] lane1_stat_dump_count,
   input  logic [31:0] lane1_stat_correction,
   output logic        lane1_coef_mem_req,
@@ -84,7 +86,7 @@
   input  logic [31:0] lane1_hist_mem_rdata
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4B52_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h4B52_0002;
 
   localparam logic [1:0] STATUS_DONE   = 2'd0;
   localparam logic [1:0] STATUS_BUSY   = 2'd1;
@@ -129,6 +131,7 @@
   // ==========================================================================
 
   logic        stat_lock       [2];
+  logic        fir_clip        [2];
   logic [15:0] stat_dump_count [2];
   logic [31:0] stat_correction [2];
   logic        coef_mem_ack    [2];
@@ -139,6 +142,8 @@
 
   assign stat_lock[0]       = lane0_stat_lock;
   assign stat_lock[1]       = lane1_stat_lock;
+  assign fir_clip[0]        = lane0_fir_clip;
+  assign fir_clip[1]        = lane1_fir_clip;
   assign stat_dump_count[0] = lane0_stat_dump_count;
   assign stat_dump_count[1] = lane1_stat_dump_count;
   assign stat_correction[0] = lane0_stat_correction;
@@ -308,6 +313,30 @@
   end
 
   // ==========================================================================
+  // Saturation record
+  // ==========================================================================
+
+  logic lock_clipped  [2];
+  logic clip_set      [2];
+  logic clipped_clear [2];
+
+  // The set is qualified with run because fir_clip is a gated register that
+  // holds its value through a gap.
+  for (genvar lane = 0; lane < 2; lane++) begin : g_clipped
+    assign clip_set[lane]      = run & fir_clip[lane];
+    assign clipped_clear[lane] = bus_request & bus_write & lock_select[lane] & bus_write_data[2];
+
+    // A saturation in the cycle of a clearing write wins.
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        lock_clipped[lane] <= 1'b0;
+      end else begin
+        lock_clipped[lane] <= clip_set[lane] | (lock_clipped[lane] & ~clipped_clear[lane]);
+      end
+    end
+  end
+
+  // ==========================================================================
   // Access execution
   // ==========================================================================
 
@@ -365,7 +394,7 @@
           OFFSET_DELAY:       register_data = {23'd0, staged_delay[lane]};
           OFFSET_LOCK_THRESH: register_data = {16'd0, staged_lock_thresh[lane]};
           OFFSET_LOCK_COUNT:  register_data = {24'd0, staged_lock_count[lane]};
-          OFFSET_LOCK:        register_data = {30'd0, lock_lost[lane] | lock_fall[lane], stat_lock[lane]};
+          OFFSET_LOCK:        register_data = {29'd0, lock_clipped[lane], lock_lost[lane] | lock_fall[lane], stat_lock[lane]};
           OFFSET_DUMP_COUNT:  register_data = {16'd0, stat_dump_count[lane]};
           OFFSET_CORRECTION:  register_data = stat_correction[lane];
           default:            register_data = 32'd0;
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py	2026-12-25 15:07:11.159859788 +0000
+++ b/tests/gen_cases.py	2026-12-25 15:09:32.014167681 +0000
@@ -47,9 +47,12 @@
 LANE_STATUS = [LOCK, DUMP_COUNT, CORRECTION]
 READ_ONLY = [DUMP_COUNT, CORRECTION]
 
+BLOCK_ID = 0x4B520002
+
 # LOCK fields
-LOCKED = 0x1
-LOST   = 0x2
+LOCKED  = 0x1
+LOST    = 0x2
+CLIPPED = 0x4
 
 PROFILE_WINDOW  = 0x000
 HISTORY0_WINDOW = 0x100
@@ -610,6 +613,15 @@
     return value
 
 
+def read_clipped(case, lane, wanted, need):
+    """Reads LOCK of a lane, and stops when the model's CLIPPED is not what the case needs."""
+    value = case.read(lane_register(lane, LOCK))
+    if value & CLIPPED != wanted:
+        raise RuntimeError(f"{case.name}: CLIPPED of lane {lane} reads {value & CLIPPED:x} in the model, "
+                           f"{need} needs {wanted:x}")
+    return value
+
+
 def switch_pending(case, need):
     if not case.model.regs.pending:
         raise RuntimeError(f"{case.name}: no switch is pending in the model, {need} needs one")
@@ -819,20 +831,46 @@
         level = generator.choice([2047, -2048, 1200, -900, 0])
         case.sample(level, -level, generator.randint(-2048, 2047), generator.randint(-2048, 2047))
 
+    # CLIPPED of lane 0 survives writes without bit 2, a clear of lane 1 and a
+    # ring reset, and a write with bit 2 clears it. The accesses fall in ADC
+    # gaps and leave the datapath outputs as they were.
+    read_clipped(case, 0, CLIPPED, "a saturation of lane 0")
+    read_clipped(case, 1, 0, "the lane without a saturation")
+    case.write(lane_register(0, LOCK), LOST)
+    read_clipped(case, 0, CLIPPED, "a write of LOST alone")
+    case.write(lane_register(1, LOCK), CLIPPED | LOST)
+    read_clipped(case, 0, CLIPPED, "a clear of the other lane")
+    case.reset_ring()
+    read_clipped(case, 0, CLIPPED, "CLIPPED kept by a ring reset")
+    case.write(lane_register(0, LOCK), CLIPPED)
+    read_clipped(case, 0, 0, "a clearing write")
+
     # Long steps ramp the FIR between its limits, and the corners overshoot the halfband's odd outputs
     for block in range(8):
         level = 2047 if block % 2 == 0 else -2048
         for _ in range(40):
             case.sample(level, -level, 0, 0)
 
+        # A clear in a gap while adc_clip holds 1, then a read before the
+        # next word, which must find CLIPPED clear
+        if block == 5:
+            if not case.model.clip[-1][0]:
+                raise RuntimeError("saturate: adc_clip of lane 0 is clear at the end of the ramp's sixth step")
+            read_clipped(case, 0, CLIPPED, "a saturation in the ramp")
+            case.write(lane_register(0, LOCK), CLIPPED | LOST)
+            read_clipped(case, 0, 0, "a clear with adc_clip held at 1")
+
     rp_values = [value for pair in case.model.rp for value in pair]
     if 32767 not in rp_values or -32768 not in rp_values:
         raise RuntimeError("saturate: the band sum never saturates in the model")
     if not any(clip0 for clip0, _ in case.model.clip):
         raise RuntimeError("saturate: the FIR never clips in the model")
 
-    # Full-range coefficient sets from a fresh core reset
+    # Full-range coefficient sets from a fresh core reset, which clears CLIPPED
+    read_clipped(case, 0, CLIPPED, "a saturation before the core reset")
     case.reset_core()
+    for lane in range(2):
+        read_clipped(case, lane, 0, "a core reset")
     coefficient_sweep(case)
     return case
 
@@ -1018,7 +1056,7 @@
     case.read(COMMIT_COUNT)
     case.read(lane_register(0, PILOT0_REF))
 
-    # LOCK takes writes, and bit 0 and bits 31:2 ignore them
+    # LOCK takes writes, and bit 0 and bits 31:3 ignore them
     for lane in range(2):
         for value in (0xFFFFFFFF, LOCKED, 0xFFFFFFFD, 0):
             case.write(lane_register(lane, LOCK), value)
@@ -1073,7 +1111,7 @@
 
     # Core reset alone in mid-traffic, ADC idle, then an access in the first ring cycle after it
     case.reset_core(settle_ring=False)
-    case.access_after_reset(ID, 0x4B520001)
+    case.access_after_reset(ID, BLOCK_ID)
     standard_setup(case, **setup)
     stream(case, source, 700)
 
@@ -1109,7 +1147,7 @@
 
     # Both together
     case.reset_both(settle_ring=False)
-    case.access_after_reset(ID, 0x4B520001, ring=True)
+    case.access_after_reset(ID, BLOCK_ID, ring=True)
     standard_setup(case, **setup)
     stream(case, source, 700)
 
@@ -1128,7 +1166,7 @@
     case.core_in_reset = False
     case.settle = CORE_RELEASE_SETTLE
 
-    case.access_after_reset(ID, 0x4B520001)
+    case.access_after_reset(ID, BLOCK_ID)
     case.read(lane_register(1, DELAY))
     standard_setup(case, **setup)
     stream(case, source, 500)
@@ -1742,7 +1780,7 @@
     case.core_in_reset = False
     case.settle = CORE_RELEASE_SETTLE
     segment = Segment(case, [(0, 0, 0, 0)] * CORE_RELEASE_SETTLE + traffic_words(source, 3000))
-    segment.after_reset(ID, 0x4B520001, NOT_READY)
+    segment.after_reset(ID, BLOCK_ID, NOT_READY)
     for lane in range(2):
         segment.read(lane_register(lane, INT_COUNT))
     standard = [(lane, name, value) for lane in range(2) for name, value in
diff -ruN a/tests/reset_xcheck/reset_xcheck_tb.sv b/tests/reset_xcheck/reset_xcheck_tb.sv
--- a/tests/reset_xcheck/reset_xcheck_tb.sv	2026-12-25 15:07:11.160378189 +0000
+++ b/tests/reset_xcheck/reset_xcheck_tb.sv	2026-12-25 15:13:03.347571295 +0000
@@ -132,6 +132,20 @@
     end
   end
 
+  // CLIPPED of each lane, which the idle ADC never sets
+  logic [1:0] lock_clipped;
+
+  assign lock_clipped = {dut.u_regs.lock_clipped[1], dut.u_regs.lock_clipped[0]};
+
+  always @(negedge clk_core) begin
+    if (core_checking && !core_done) begin
+      if (lock_clipped !== 2'b00) begin
+        errors++;
+        if (errors <= 10) $display("ERROR %0t: lock_clipped %b", $realtime, lock_clipped);
+      end
+    end
+  end
+
   always @(negedge clk_ring) begin
     if (ring_checking && !ring_done) begin
       if ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data))) begin
@@ -150,7 +164,7 @@
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
-      $display("BENCH FAIL %0d unknown control outputs or lock flags", errors);
+      $display("BENCH FAIL %0d misses in the control outputs and lock flags", errors);
       $fatal(1);
     end
     $finish;
diff -ruN a/tests/review_cases.py b/tests/review_cases.py
--- a/tests/review_cases.py	2026-12-25 15:07:11.160422441 +0000
+++ b/tests/review_cases.py	2026-12-25 15:10:44.415069121 +0000
@@ -1,8 +1,9 @@
 #!/usr/bin/env python3
 # ----------------------------------------------------------------------------
-# review_cases.py    Directed checks of the second review cases
+# review_cases.py    Directed model checks of the review cases
 # ----------------------------------------------------------------------------
 
+import copy
 import math
 import random
 import sys
@@ -20,6 +21,11 @@
 NCO_FREQ = 0x01
 INT_COUNT = 0x07
 DELAY = 0x08
+LOCK = 0x10
+
+# LOCK fields
+LOST = 0x2
+CLIPPED = 0x4
 
 
 def lowpass(taps, cutoff):
@@ -104,7 +110,63 @@
     return good, "%d of 320 corrections at the mixer differ after a coefficient-only commit, %d nonzero" % (differing, live)
 
 
-CASES = [case_delay_phase, case_commit_keeps_corrections]
+# Both FIRs saturate on every word: all coefficients and DC words at full
+# scale, with the ADC idle for a few cycles at the end.
+def clipping_model():
+    dut = KoelRec()
+    configure(dut, 128, [32767] * (dut.taps // 2))
+    feed(dut, [(2047, 2047)] * 200)
+    for _ in range(4):
+        dut.cycle(0, 0, 0, 0)
+    return dut
+
+
+def read_lock(dut, lane):
+    return dut.ring("read", LANE_BASE[lane] + LOCK)[1]
+
+
+# A clear in an ADC gap holds, although adc_clip still reads 1, because no
+# word has been accepted since the clear. The next word sets CLIPPED again.
+def case_clipped_clear_in_gap():
+    dut = clipping_model()
+    held = dut.clip[-1][0]
+    before = read_lock(dut, 0) & CLIPPED
+    write(dut, LANE_BASE[0] + LOCK, CLIPPED)
+    for _ in range(6):
+        dut.cycle(0, 0, 0, 0)
+    cleared = read_lock(dut, 0) & CLIPPED
+    feed(dut, [(2047, 2047)])
+    dut.cycle(0, 0, 0, 0)
+    again = read_lock(dut, 0) & CLIPPED
+    good = held == 1 and before == CLIPPED and cleared == 0 and again == CLIPPED
+    return good, ("adc_clip %d in the gap, CLIPPED %x before the clear, %x after it, %x after the next word"
+                  % (held, before, cleared, again))
+
+
+# Writes of 0x2, 0x4 and 0x6 to one lane's LOCK, with both flags set in both
+# lanes, clear the named flags of the addressed lane alone.
+def case_lock_clear_per_lane():
+    base = clipping_model()
+
+    # LOST is set directly, since a loss of lock takes thousands of words
+    base.regs.lost = [1, 1]
+    misses = []
+    for lane in range(2):
+        for data in (LOST, CLIPPED, LOST | CLIPPED):
+            dut = copy.deepcopy(base)
+            before = [read_lock(dut, index) & (LOST | CLIPPED) for index in range(2)]
+            write(dut, LANE_BASE[lane] + LOCK, data)
+            after = [read_lock(dut, index) & (LOST | CLIPPED) for index in range(2)]
+            wanted = [(LOST | CLIPPED) & ~data if index == lane else LOST | CLIPPED for index in range(2)]
+            if before != [LOST | CLIPPED] * 2 or after != wanted:
+                misses.append("write %x to lane %d: flags %x %x before, %x %x after, wanted %x %x"
+                              % (data, lane, before[0], before[1], after[0], after[1], wanted[0], wanted[1]))
+    if misses:
+        return False, "; ".join(misses)
+    return True, "6 clearing writes, each clears only the addressed lane's named flags"
+
+
+CASES = [case_delay_phase, case_commit_keeps_corrections, case_clipped_clear_in_gap, case_lock_clear_per_lane]
 
 
 def main():
@@ -123,6 +185,28 @@
                 self.queue = []
             return step(self, inputs)
         tracking.RecLoop.step = flushing_step
+    if "--clip-without-run" in sys.argv:
+        # Show that the gap check fails when a held fir_clip sets CLIPPED
+        # in cycles without an accepted word
+        regs_step = model.regs.RegisterBlock.step
+
+        def unqualified_step(self, inputs):
+            for lane in range(2):
+                self.clipped[lane] |= inputs.get("lane%d_fir_clip" % lane, 0)
+            return regs_step(self, inputs)
+        model.regs.RegisterBlock.step = unqualified_step
+    if "--shared-clear" in sys.argv:
+        # Show that the per-lane check fails when a LOCK write clears both lanes
+        lane_access = model.regs.RegisterBlock._lane
+
+        def shared_lane(self, write, lane, offset, data):
+            if write and offset == model.regs.LOCK:
+                lane_access(self, write, 1 - lane, offset, data)
+            return lane_access(self, write, lane, offset, data)
+        model.regs.RegisterBlock._lane = shared_lane
+    if "--clear-bit1" in sys.argv:
+        # Show that the per-lane check fails when bit 1 clears CLIPPED
+        model.regs.CLIPPED_BIT = model.regs.LOST_BIT
     passed = failed = 0
     for case in CASES:
         good, text = case()
diff -ruN a/tests/unit/rec_regs_bad_input/clipped_clear_bit1.patch b/tests/unit/rec_regs_bad_input/clipped_clear_bit1.patch
--- a/tests/unit/rec_regs_bad_input/clipped_clear_bit1.patch	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/unit/rec_regs_bad_input/clipped_clear_bit1.patch	2026-12-25 15:11:45.879589935 +0000
@@ -0,0 +1,11 @@
+--- a/rtl/rec_regs.sv
++++ b/rtl/rec_regs.sv
+@@ -324,7 +324,7 @@
+   // holds its value through a gap.
+   for (genvar lane = 0; lane < 2; lane++) begin : g_clipped
+     assign clip_set[lane]      = run & fir_clip[lane];
+-    assign clipped_clear[lane] = bus_request & bus_write & lock_select[lane] & bus_write_data[2];
++    assign clipped_clear[lane] = bus_request & bus_write & lock_select[lane] & bus_write_data[1];
+ 
+     // A saturation in the cycle of a clearing write wins.
+     always_ff @(posedge clk) begin
diff -ruN a/tests/unit/rec_regs_bad_input/clipped_clear_both_lanes.patch b/tests/unit/rec_regs_bad_input/clipped_clear_both_lanes.patch
--- a/tests/unit/rec_regs_bad_input/clipped_clear_both_lanes.patch	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/unit/rec_regs_bad_input/clipped_clear_both_lanes.patch	2026-12-25 15:11:45.558267328 +0000
@@ -0,0 +1,11 @@
+--- a/rtl/rec_regs.sv
++++ b/rtl/rec_regs.sv
+@@ -324,7 +324,7 @@
+   // holds its value through a gap.
+   for (genvar lane = 0; lane < 2; lane++) begin : g_clipped
+     assign clip_set[lane]      = run & fir_clip[lane];
+-    assign clipped_clear[lane] = bus_request & bus_write & lock_select[lane] & bus_write_data[2];
++    assign clipped_clear[lane] = bus_request & bus_write & (lock_select[0] | lock_select[1]) & bus_write_data[2];
+ 
+     // A saturation in the cycle of a clearing write wins.
+     always_ff @(posedge clk) begin
diff -ruN a/tests/unit/rec_regs_bad_input/clipped_without_run.patch b/tests/unit/rec_regs_bad_input/clipped_without_run.patch
--- a/tests/unit/rec_regs_bad_input/clipped_without_run.patch	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/unit/rec_regs_bad_input/clipped_without_run.patch	2026-12-25 15:11:45.713508186 +0000
@@ -0,0 +1,11 @@
+--- a/rtl/rec_regs.sv
++++ b/rtl/rec_regs.sv
+@@ -323,7 +323,7 @@
+   // The set is qualified with run because fir_clip is a gated register that
+   // holds its value through a gap.
+   for (genvar lane = 0; lane < 2; lane++) begin : g_clipped
+-    assign clip_set[lane]      = run & fir_clip[lane];
++    assign clip_set[lane]      = fir_clip[lane];
+     assign clipped_clear[lane] = bus_request & bus_write & lock_select[lane] & bus_write_data[2];
+ 
+     // A saturation in the cycle of a clearing write wins.
diff -ruN a/tests/unit/rec_regs_bad_input/read_without_pending_fall.patch b/tests/unit/rec_regs_bad_input/read_without_pending_fall.patch
--- a/tests/unit/rec_regs_bad_input/read_without_pending_fall.patch	2026-12-25 15:07:11.161908132 +0000
+++ b/tests/unit/rec_regs_bad_input/read_without_pending_fall.patch	2026-12-25 15:11:45.394470025 +0000
@@ -1,11 +1,11 @@
 --- a/rtl/rec_regs.sv
 +++ b/rtl/rec_regs.sv
-@@ -365,7 +365,7 @@
+@@ -394,7 +394,7 @@
            OFFSET_DELAY:       register_data = {23'd0, staged_delay[lane]};
            OFFSET_LOCK_THRESH: register_data = {16'd0, staged_lock_thresh[lane]};
            OFFSET_LOCK_COUNT:  register_data = {24'd0, staged_lock_count[lane]};
--          OFFSET_LOCK:        register_data = {30'd0, lock_lost[lane] | lock_fall[lane], stat_lock[lane]};
-+          OFFSET_LOCK:        register_data = {30'd0, lock_lost[lane], stat_lock[lane]};
+-          OFFSET_LOCK:        register_data = {29'd0, lock_clipped[lane], lock_lost[lane] | lock_fall[lane], stat_lock[lane]};
++          OFFSET_LOCK:        register_data = {29'd0, lock_clipped[lane], lock_lost[lane], stat_lock[lane]};
            OFFSET_DUMP_COUNT:  register_data = {16'd0, stat_dump_count[lane]};
            OFFSET_CORRECTION:  register_data = stat_correction[lane];
            default:            register_data = 32'd0;
diff -ruN a/tests/unit/rec_regs_bad_input/recorded_late.patch b/tests/unit/rec_regs_bad_input/recorded_late.patch
--- a/tests/unit/rec_regs_bad_input/recorded_late.patch	2026-12-25 15:07:11.161938790 +0000
+++ b/tests/unit/rec_regs_bad_input/recorded_late.patch	2026-12-25 15:11:46.053508168 +0000
@@ -1,6 +1,6 @@
 --- a/rtl/rec_regs.sv
 +++ b/rtl/rec_regs.sv
-@@ -290,6 +290,7 @@
+@@ -295,6 +295,7 @@
    logic lock_lost     [2];
    logic lock_fall     [2];
    logic lost_clear    [2];
@@ -8,7 +8,7 @@
  
    for (genvar lane = 0; lane < 2; lane++) begin : g_lost
      assign lock_fall[lane]  = lock_previous[lane] & ~stat_lock[lane];
-@@ -299,10 +300,12 @@
+@@ -304,10 +305,12 @@
      always_ff @(posedge clk) begin
        if (rst) begin
          lock_previous[lane] <= 1'b0;
@@ -22,12 +22,12 @@
        end
      end
    end
-@@ -365,7 +368,7 @@
+@@ -394,7 +397,7 @@
            OFFSET_DELAY:       register_data = {23'd0, staged_delay[lane]};
            OFFSET_LOCK_THRESH: register_data = {16'd0, staged_lock_thresh[lane]};
            OFFSET_LOCK_COUNT:  register_data = {24'd0, staged_lock_count[lane]};
--          OFFSET_LOCK:        register_data = {30'd0, lock_lost[lane] | lock_fall[lane], stat_lock[lane]};
-+          OFFSET_LOCK:        register_data = {30'd0, lock_lost[lane] | fall_late[lane], stat_lock[lane]};
+-          OFFSET_LOCK:        register_data = {29'd0, lock_clipped[lane], lock_lost[lane] | lock_fall[lane], stat_lock[lane]};
++          OFFSET_LOCK:        register_data = {29'd0, lock_clipped[lane], lock_lost[lane] | fall_late[lane], stat_lock[lane]};
            OFFSET_DUMP_COUNT:  register_data = {16'd0, stat_dump_count[lane]};
            OFFSET_CORRECTION:  register_data = stat_correction[lane];
            default:            register_data = 32'd0;
diff -ruN a/tests/unit/rec_regs_gen.py b/tests/unit/rec_regs_gen.py
--- a/tests/unit/rec_regs_gen.py	2026-12-25 15:07:11.162068723 +0000
+++ b/tests/unit/rec_regs_gen.py	2026-12-25 15:11:37.083606787 +0000
@@ -1,6 +1,6 @@
 #!/usr/bin/env python3
 # ----------------------------------------------------------------------------
-# rec_regs_gen.py    Loss-of-lock cases of the register block
+# rec_regs_gen.py    LOCK flag cases of the register block
 # ----------------------------------------------------------------------------
 
 import os
@@ -18,7 +18,11 @@
 OFFSET_LOCK_COUNT = 0x0A
 OFFSET_LOCK = 0x10
 OFFSET_DUMP_COUNT = 0x11
-BLOCK_ID = 0x4B520001
+BLOCK_ID = 0x4B520002
+
+# LOCK fields
+LOST = 0x2
+CLIPPED = 0x4
 
 STATUS_DONE = 0
 STATUS_BUSY = 1
@@ -63,6 +67,7 @@
         self.resets = [(1, RESET_EDGES)]
         self.quiet = []
         self.status = []
+        self.clips = []
         self.accesses = []
         self.commits = []
         self.expected = []
@@ -71,6 +76,10 @@
     def lock(self, edge, lane, value):
         self.status.append((edge, lane, value))
 
+    def clip(self, edge, lane, length=1):
+        # fir_clip of the lane high at the edges edge to edge + length - 1
+        self.clips.append((edge, lane, length))
+
     def read(self, edge, address):
         self.accesses.append((edge, 0, address, 0))
 
@@ -108,7 +117,9 @@
 # E returns the state held just before E, with bit 1 OR-ed with a fall still
 # to be recorded (lock sampled 1 at E - 1 and 0 at E). A fall at D is
 # recorded at edge D + 1, where a reset wins over it and it wins over a
-# clearing write.
+# clearing write. CLIPPED is set at an edge that samples fir_clip and run
+# both high, and a read at that edge still returns it clear. A set wins over
+# a clearing write at the same edge, and a reset wins over both.
 
 def window_ok(int_old, int_new, delay):
     low = min(int_old, int_new)
@@ -120,14 +131,28 @@
     sys.exit("rec_regs_gen: case %s: %s" % (case.name, message))
 
 
+def run_at(case, edge):
+    if case.mode == RUN_EVERY:
+        return True
+    if case.mode == RUN_GAPS:
+        return edge in case.commits or edge % 3 != 0
+    return edge in case.commits
+
+
 def evaluate(case):
     accesses = {edge: (write, address, data) for edge, write, address, data in case.accesses}
     if len(accesses) != len(case.accesses):
         fail(case, "two accesses at one edge")
     last = max([edge for edge, _, _, _ in case.accesses] + case.commits + [BODY]
-               + [start + length for start, length in case.resets + case.quiet])
+               + [start + length for start, length in case.resets + case.quiet]
+               + [edge + length for edge, _, length in case.clips])
     case.end = max(case.end, last + ACCESS_SPACING)
 
+    clipping = [[False] * (case.end + 2) for _ in range(2)]
+    for start, lane, length in case.clips:
+        for edge in range(start, start + length):
+            clipping[lane][edge] = True
+
     in_reset = [False] * (case.end + 2)
     for start, length in case.resets:
         for edge in range(start, start + length):
@@ -171,6 +196,7 @@
             fail(case, "access answered in the reset at %d" % start)
 
     lost = [0, 0]
+    clipped = [0, 0]
     pending = 0
     commits = 0
     switch_edge = None
@@ -180,7 +206,9 @@
     case.commit_delays = []
     for edge in range(1, case.end + 1):
         fall = [lock[lane][edge - 1] == 1 and lock[lane][edge] == 0 for lane in range(2)]
+        clip_set = [clipping[lane][edge] and run_at(case, edge) for lane in range(2)]
         clear = [False, False]
+        clip_clear = [False, False]
         accept = False
 
         if edge in accesses:
@@ -198,7 +226,7 @@
                     value = commits
                 elif any(lane_select) and offset == OFFSET_LOCK:
                     lane = lane_select.index(True)
-                    value = lock[lane][edge] | ((lost[lane] | fall[lane]) << 1)
+                    value = lock[lane][edge] | ((lost[lane] | fall[lane]) << 1) | (clipped[lane] << 2)
                 elif any(lane_select) and offset == OFFSET_DUMP_COUNT:
                     value = dumps[lane_select.index(True)][edge]
                 elif any(lane_select) and offset == OFFSET_DELAY:
@@ -214,7 +242,8 @@
                 else:
                     status = STATUS_FAILED
             elif any(lane_select) and offset == OFFSET_LOCK:
-                clear = [lane_select[lane] and bool(data & 2) for lane in range(2)]
+                clear = [lane_select[lane] and bool(data & LOST) for lane in range(2)]
+                clip_clear = [lane_select[lane] and bool(data & CLIPPED) for lane in range(2)]
             elif any(lane_select) and offset <= OFFSET_LOCK_COUNT:
                 if pending:
                     status = STATUS_BUSY
@@ -230,6 +259,7 @@
 
         if in_reset[edge]:
             lost = [0, 0]
+            clipped = [0, 0]
             pending = 0
             commits = 0
             for name in staged:
@@ -242,6 +272,10 @@
                 lost[lane] = 1
             elif clear[lane]:
                 lost[lane] = 0
+            if clip_set[lane]:
+                clipped[lane] = 1
+            elif clip_clear[lane]:
+                clipped[lane] = 0
         if edge in case.commits:
             if not pending or edge - switch_edge < SWITCH_TO_COMMIT:
                 fail(case, "commit at %d with no switch ready" % edge)
@@ -274,6 +308,24 @@
     if outcomes != [1, 2, 2, 2, 2, 2, 0]:
         sys.exit("rec_regs_gen: the LOST rules give %s" % outcomes)
 
+    # Outcomes of one access around a set of CLIPPED at C
+    outcomes = []
+    for offset in (-1, 0, 1, 5):
+        case = Case("rule_clipped_read", "rule")
+        case.clip(BODY + 20, 0)
+        case.read(BODY + 20 + offset, lock_address(0))
+        evaluate(case)
+        outcomes.append(case.expected[0][6])
+    for offset in (-1, 0, 1):
+        case = Case("rule_clipped_clear", "rule")
+        case.clip(BODY + 20, 0)
+        case.write(BODY + 20 + offset, lock_address(0), CLIPPED)
+        case.read(BODY + 40, lock_address(0))
+        evaluate(case)
+        outcomes.append(case.expected[1][6])
+    if outcomes != [0, 0, 4, 4, 4, 4, 0]:
+        sys.exit("rec_regs_gen: the CLIPPED rules give %s" % outcomes)
+
 
 # ============================================================================
 # Case groups
@@ -609,6 +661,133 @@
     return cases
 
 
+def clipped_cases():
+    cases = []
+
+    # Edge clip is a gap of RUN_GAPS, and clip + 1 a run edge of it
+    clip = BODY + 20
+
+    case = Case("clipped_id", "clipped")
+    case.read(BODY, ID)
+    case.read(BODY + 12, lock_address(0))
+    case.read(BODY + 24, lock_address(1))
+    cases.append(case)
+
+    # Set at C, held through later reads, and the other lane untouched
+    for lane in range(2):
+        case = Case("clipped_set_hold_lane%d" % lane, "clipped", (RUN_EVERY, RUN_GAPS)[lane])
+        case.clip(clip + 1, lane)
+        case.read(clip + 12, lock_address(lane))
+        case.read(clip + 24, lock_address(1 - lane))
+        case.read(clip + 400, lock_address(lane))
+        cases.append(case)
+
+    # Exact edges of the first read and of a clear around a set at C
+    for lane in range(2):
+        for offset in (-1, 0, 1, 2):
+            case = Case("clipped_lane%d_read_%+d" % (lane, offset), "clipped", (RUN_EVERY, RUN_GAPS)[lane])
+            case.clip(clip + 1, lane)
+            case.read(clip + 1 + offset, lock_address(lane))
+            cases.append(case)
+        for offset in (-1, 0, 1, 2):
+            case = Case("clipped_lane%d_clear_%+d" % (lane, offset), "clipped", (RUN_GAPS, RUN_EVERY)[lane])
+            case.clip(clip + 1, lane)
+            case.write(clip + 1 + offset, lock_address(lane), CLIPPED)
+            case.read(clip + 1 + offset + ACCESS_SPACING + 1, lock_address(lane))
+            cases.append(case)
+
+    # Clears by 0x4 and 0x6 but not by 0x2, in the addressed lane alone,
+    # with LOST and CLIPPED set in both lanes
+    for lane in range(2):
+        for data in (LOST, CLIPPED, LOST | CLIPPED, 0xFFFFFFFB, 0xFFFFFFFF):
+            case = Case("clipped_write_%08x_lane%d" % (data, lane), "clipped")
+            case.lose(0, clip - 10)
+            case.lose(1, clip - 9)
+            case.clip(clip, 0)
+            case.clip(clip + 1, 1)
+            case.read(clip + 12, lock_address(lane))
+            case.write(clip + 24, lock_address(lane), data)
+            case.read(clip + 36, lock_address(lane))
+            case.read(clip + 48, lock_address(1 - lane))
+            cases.append(case)
+
+    # A held fir_clip sets nothing in cycles without run
+    case = Case("clipped_without_run_idle", "clipped", RUN_IDLE)
+    case.clip(clip, 0, 40)
+    case.clip(clip + 5, 1, 40)
+    case.read(clip + 10, lock_address(0))
+    case.read(clip + 22, lock_address(1))
+    case.read(clip + 50, lock_address(0))
+    case.read(clip + 62, lock_address(1))
+    cases.append(case)
+
+    case = Case("clipped_without_run_gaps", "clipped", RUN_GAPS)
+    case.clip(clip, 0)
+    case.clip(clip + 3, 1)
+    case.read(clip + 12, lock_address(0))
+    case.read(clip + 24, lock_address(1))
+    case.clip(clip + 31, 0)
+    case.read(clip + 36, lock_address(0))
+    cases.append(case)
+
+    # While fir_clip stays high in run cycles a clear is lost, and once it
+    # falls a clear holds
+    case = Case("clipped_held_clear", "clipped")
+    case.clip(clip, 0, 30)
+    case.write(clip + 10, lock_address(0), CLIPPED)
+    case.read(clip + 22, lock_address(0))
+    case.write(clip + 40, lock_address(0), CLIPPED)
+    case.read(clip + 52, lock_address(0))
+    cases.append(case)
+
+    # A clear while a switch is pending, and a set at the commit edge
+    case = Case("clipped_pending", "clipped")
+    switch = case.switch(BODY)
+    commit = switch + SWITCH_TO_COMMIT + 12
+    case.clip(switch + 4, 0)
+    case.write(switch + 12, lock_address(0), CLIPPED)
+    case.read(switch + 24, lock_address(0))
+    case.read(switch + 36, STATUS)
+    case.commit(commit)
+    case.clip(commit, 1)
+    case.read(commit + 12, lock_address(1))
+    case.read(commit + 24, STATUS)
+    cases.append(case)
+
+    # Core reset clears both lanes, also with fir_clip and run high in it
+    case = Case("clipped_reset", "clipped")
+    case.clip(clip, 0)
+    case.clip(clip, 1)
+    case.read(clip + 12, lock_address(0))
+    case.reset(clip + 30)
+    case.clip(clip + 40, 0, 10)
+    after = clip + 30 + RESET_EDGES + 2
+    case.read(after, lock_address(0))
+    case.read(after + 12, lock_address(1))
+    cases.append(case)
+
+    # Lane 0 set at X - 1, lane 1 at the reset edge X
+    case = Case("clipped_reset_edge", "clipped")
+    case.clip(clip - 1, 0)
+    case.clip(clip, 1)
+    case.reset(clip)
+    after = clip + RESET_EDGES + 2
+    case.read(after, lock_address(0))
+    case.read(after + 12, lock_address(1))
+    cases.append(case)
+
+    # A ring reset alone keeps both flags
+    case = Case("clipped_ring_reset", "clipped")
+    case.clip(clip, 0)
+    case.lose(1, clip)
+    case.ring_reset(clip + 12)
+    after = clip + 12 + RING_RESET_EDGES
+    case.read(after, lock_address(0))
+    case.read(after + 12, lock_address(1))
+    cases.append(case)
+    return cases
+
+
 # ============================================================================
 # Case file
 # ============================================================================
@@ -624,6 +803,8 @@
             lines.append("quiet %d %d" % (start, length))
         for edge, lane, value in sorted(case.status):
             lines.append("lock %d %d %d" % (edge, lane, value))
+        for edge, lane, length in sorted(case.clips):
+            lines.append("clip %d %d %d" % (edge, lane, length))
         for edge, before, after in case.commit_delays:
             lines.append("commit %d %x %x" % (edge, before, after))
         for edge, write, address, data, status, mask, value in case.expected:
@@ -640,7 +821,7 @@
     os.makedirs(folder, exist_ok=True)
     check_rules()
     cases = reset_cases() + commit_cases() + anchor_cases() + ring_reset_cases() + two_lane_cases() \
-        + pending_cases() + exact_cases()
+        + pending_cases() + exact_cases() + clipped_cases()
     names = [case.name for case in cases]
     if len(set(names)) != len(names):
         sys.exit("rec_regs_gen: case names repeat")
diff -ruN a/tests/unit/rec_regs_tb.sv b/tests/unit/rec_regs_tb.sv
--- a/tests/unit/rec_regs_tb.sv	2026-12-25 15:07:11.162114539 +0000
+++ b/tests/unit/rec_regs_tb.sv	2026-12-25 15:11:06.250040687 +0000
@@ -1,5 +1,5 @@
 // ----------------------------------------------------------------------------
-// rec_regs_tb.sv    Loss-of-lock testbench of the register block
+// rec_regs_tb.sv    LOCK flag testbench of the register block
 // ----------------------------------------------------------------------------
 
 `timescale 1ps / 1ps
@@ -18,6 +18,7 @@
   localparam int LINE_LOCK   = 3;
   localparam int LINE_COMMIT = 4;
   localparam int LINE_ACCESS = 5;
+  localparam int LINE_CLIP   = 6;
 
   localparam int RUN_IDLE  = 0;
   localparam int RUN_EVERY = 1;
@@ -107,6 +108,11 @@
           unparsed(text);
         end
         add_line(LINE_LOCK, cycle, values, text);
+      end else if (word == "clip") begin
+        if ($sscanf(text, "%s %d %d %d", word, cycle, values[0], values[1]) != 4 || values[0] > 1 || values[1] == 0) begin
+          unparsed(text);
+        end
+        add_line(LINE_CLIP, cycle, values, text);
       end else if (word == "commit") begin
         if ($sscanf(text, "%s %d %h %h", word, cycle, values[0], values[1]) != 4) begin
           unparsed(text);
@@ -151,6 +157,7 @@
 
   logic [31:0] cfg [2][12];
   logic        stat_lock       [2];
+  logic        fir_clip        [2] = '{1'b0, 1'b0};
   logic [15:0] stat_dump_count [2];
   logic [31:0] stat_correction [2];
   logic        coef_mem_req    [2];
@@ -190,6 +197,7 @@
     .lane0_cfg_lock_thresh (cfg[0][10][15:0]),
     .lane0_cfg_lock_count  (cfg[0][11][7:0]),
     .lane0_stat_lock       (stat_lock[0]),
+    .lane0_fir_clip        (fir_clip[0]),
     .lane0_stat_dump_count (stat_dump_count[0]),
     .lane0_stat_correction (stat_correction[0]),
     .lane0_coef_mem_req    (coef_mem_req[0]),
@@ -218,6 +226,7 @@
     .lane1_cfg_lock_thresh (cfg[1][10][15:0]),
     .lane1_cfg_lock_count  (cfg[1][11][7:0]),
     .lane1_stat_lock       (stat_lock[1]),
+    .lane1_fir_clip        (fir_clip[1]),
     .lane1_stat_dump_count (stat_dump_count[1]),
     .lane1_stat_correction (stat_correction[1]),
     .lane1_coef_mem_req    (coef_mem_req[1]),
@@ -362,6 +371,18 @@
     return 1'b0;
   endfunction
 
+  function automatic logic clipping(input int lane, input int cycle);
+    int first;
+    first = case_first[current];
+    for (int line = first; line < first + case_lines[current]; line++) begin
+      if (line_kind[line] == LINE_CLIP && line_field[line][0] == lane && cycle >= line_edge[line]
+          && cycle < line_edge[line] + line_field[line][1]) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
   task automatic drive(input int cycle);
     int   first;
     logic request;
@@ -397,6 +418,8 @@
     // The crossing keeps the access fields until the next access
     bus_request = request;
     port_commit = marker;
+    fir_clip[0] = clipping(0, cycle);
+    fir_clip[1] = clipping(1, cycle);
     case (case_mode[current])
       RUN_EVERY: run = 1'b1;
       RUN_GAPS:  run = marker || (cycle % 3 != 0);
