diff --git a/model/koel_rec_model.py b/model/koel_rec_model.py
index dd85a6f..f08ef4d 100644
--- a/model/koel_rec_model.py
+++ b/model/koel_rec_model.py
@@ -137,6 +137,7 @@ class KoelRec:
 
     def _regs_cycle(self):
         # Lane status reaches the registers one edge after the lane step
+        self.regs.edge_status()
         self._status()
         self.regs.step({"run": self.run, "port_commit": self.commit})
         self.run = 0
diff --git a/model/regs.py b/model/regs.py
index ace38c8..b793ff7 100644
--- a/model/regs.py
+++ b/model/regs.py
@@ -39,10 +39,12 @@ STAGED = [
 ]
 STAGED_BY_OFFSET = {offset: (name, reset, mask) for offset, name, reset, mask in STAGED}
 
-# Read-only lane registers
+# Lane status registers. LOCK holds the lock status in bit 0 and LOST in
+# bit 1, which a write with bit 1 set clears.
 LOCK = 0x10
 DUMP_COUNT = 0x11
 CORRECTION = 0x12
+LOST_BIT = 0x2
 
 # Memory windows, offsets within a lane's memory space
 COEF_WINDOW = 0
@@ -107,6 +109,24 @@ class RegisterBlock:
         self.run_count = COMMIT_SPACING
         self.commit_ready = False
         self.settle = 0
+        self.lock_previous = [0, 0]
+        self.lost = [0, 0]
+
+    # Loss of lock
+    def lock_fall(self, lane):
+        """The lock status fell at the last edge, as the registers see it."""
+        return self.lock_previous[lane] & ~self.stat[lane]["lock"] & 1
+
+    def edge_status(self):
+        """LOST and the previous lock status at a clk_core edge.
+
+        Called with the lane status as it stood before the edge. A clearing
+        write at this edge has already taken LOST down, and a fall at the
+        same edge sets it again.
+        """
+        for lane in range(2):
+            self.lost[lane] |= self.lock_fall(lane)
+            self.lock_previous[lane] = self.stat[lane]["lock"] & 1
 
     # Firmware access
     def access(self, write, address, data=0):
@@ -174,8 +194,14 @@ class RegisterBlock:
                 return STATUS_BUSY, 0
             self.staged[lane][name] = data & mask
             return STATUS_DONE, 0
+        if offset == LOCK:
+            if write:
+                if data & LOST_BIT:
+                    self.lost[lane] = 0
+                return STATUS_DONE, 0
+            lost = self.lost[lane] | self.lock_fall(lane)
+            return STATUS_DONE, (self.stat[lane]["lock"] & 1) | (lost << 1)
         status_values = {
-            LOCK: self.stat[lane]["lock"] & 1,
             DUMP_COUNT: self.stat[lane]["dump_count"] & 0xFFFF,
             CORRECTION: self.stat[lane]["correction"] & MASK32,
         }
diff --git a/rtl/rec_regs.sv b/rtl/rec_regs.sv
index 0d05438..6db1d92 100644
--- a/rtl/rec_regs.sv
+++ b/rtl/rec_regs.sv
@@ -226,6 +226,7 @@ module rec_regs (
   logic global_select;
   logic lane_select    [2];
   logic staged_select  [2];
+  logic lock_select    [2];
   logic status_select  [2];
   logic coef_select    [2];
   logic hist_select    [2];
@@ -237,7 +238,8 @@ module rec_regs (
   for (genvar lane = 0; lane < 2; lane++) begin : g_decode
     assign lane_select[lane]   = (space == 2'd0) & (block == 2'(lane + 1));
     assign staged_select[lane] = lane_select[lane] & (offset <= OFFSET_LOCK_COUNT);
-    assign status_select[lane] = lane_select[lane] & (offset >= OFFSET_LOCK) & (offset <= OFFSET_CORRECTION);
+    assign lock_select[lane]   = lane_select[lane] & (offset == OFFSET_LOCK);
+    assign status_select[lane] = lane_select[lane] & (offset >= OFFSET_DUMP_COUNT) & (offset <= OFFSET_CORRECTION);
     assign coef_select[lane]   = (space == 2'(lane + 1)) & (block == 2'd0);
     assign hist_select[lane]   = (space == 2'(lane + 1)) & ((block == 2'd1) | (block == 2'd2));
   end
@@ -280,6 +282,31 @@ module rec_regs (
                            & ({3'd0, staged_delay[lane]} <= delay_upper);
   end
 
+  // ==========================================================================
+  // Loss of lock
+  // ==========================================================================
+
+  logic lock_previous [2];
+  logic lock_lost     [2];
+  logic lock_fall     [2];
+  logic lost_clear    [2];
+
+  for (genvar lane = 0; lane < 2; lane++) begin : g_lost
+    assign lock_fall[lane]  = lock_previous[lane] & ~stat_lock[lane];
+    assign lost_clear[lane] = bus_request & bus_write & lock_select[lane] & bus_write_data[1];
+
+    // A fall in the cycle of a clearing write wins, so no loss goes unseen.
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        lock_previous[lane] <= 1'b0;
+        lock_lost[lane]     <= 1'b0;
+      end else begin
+        lock_previous[lane] <= stat_lock[lane];
+        lock_lost[lane]     <= lock_fall[lane] | (lock_lost[lane] & ~lost_clear[lane]);
+      end
+    end
+  end
+
   // ==========================================================================
   // Access execution
   // ==========================================================================
@@ -338,7 +365,7 @@ module rec_regs (
           OFFSET_DELAY:       register_data = {23'd0, staged_delay[lane]};
           OFFSET_LOCK_THRESH: register_data = {16'd0, staged_lock_thresh[lane]};
           OFFSET_LOCK_COUNT:  register_data = {24'd0, staged_lock_count[lane]};
-          OFFSET_LOCK:        register_data = {31'd0, stat_lock[lane]};
+          OFFSET_LOCK:        register_data = {30'd0, lock_lost[lane] | lock_fall[lane], stat_lock[lane]};
           OFFSET_DUMP_COUNT:  register_data = {16'd0, stat_dump_count[lane]};
           OFFSET_CORRECTION:  register_data = stat_correction[lane];
           default:            register_data = 32'd0;
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 7d30039..db0f8f9 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -44,7 +44,12 @@ CORRECTION   = 0x12
 STAGED = [PROFILE, NCO_FREQ, PILOT0_FREQ, PILOT1_FREQ, PILOT0_REF, PILOT1_REF,
           LOOP_GAIN, INT_COUNT, DELAY, LOCK_THRESH, LOCK_COUNT]
 STAGED_MASKS = [0xF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFF, 0xFFFF, 0x1F1F, 0x1FF, 0x1FF, 0xFFFF, 0xFF]
-READ_ONLY = [LOCK, DUMP_COUNT, CORRECTION]
+LANE_STATUS = [LOCK, DUMP_COUNT, CORRECTION]
+READ_ONLY = [DUMP_COUNT, CORRECTION]
+
+# LOCK fields
+LOCKED = 0x1
+LOST   = 0x2
 
 PROFILE_WINDOW  = 0x000
 HISTORY0_WINDOW = 0x100
@@ -146,6 +151,7 @@ class Case:
         self.accesses = 0
         self.delay = [128, 128]
         self.clock = None
+        self.wanted = {}
 
     # West port
     def word(self, iq, data0, data1, valid=1):
@@ -246,13 +252,18 @@ class Case:
         times = self.issue_times()
         return None if times is None else times[1]
 
-    def traffic_access(self, kind, address, data=0, expect=None, note=None):
-        """Starts an access while the west pins keep running, and returns its core edge."""
+    def traffic_access(self, kind, address, data=0, expect=None, note=None, want=None):
+        """Starts an access while the west pins keep running, and returns its core edge.
+
+        want is (mask, value) that the model's read data must match.
+        """
         if not self.can_issue():
             raise RuntimeError(f"{self.name}: access at core cycle {self.clock} cannot be issued")
         send, perform = self.issue_times()
         index = len(self.lines)
         self.lines.append(None)
+        if want is not None:
+            self.wanted[index] = (want, note)
         self.scheduled.setdefault(perform - 1, []).append((kind, address, data, expect, index, note))
         answer_ps = RING_FIRST + RING_PS * (send + ACCESS_RING_CYCLES)
         self.free_at = (answer_ps - CORE_FIRST) // CORE_PS + 1
@@ -293,6 +304,11 @@ class Case:
 
     def finish_access(self, entry):
         kind, address, data, status, value, index, note = entry
+        if index in self.wanted:
+            (mask, wanted), note = self.wanted.pop(index)
+            if value & mask != wanted:
+                raise RuntimeError(f"{self.name}: model reads {value:08x} from {address:03x} in traffic ({note}), "
+                                   f"case needs {wanted:x} under mask {mask:x}")
         self.lines[index] = (f"N {kind:x} {address:03x} {data & 0xFFFFFFFF:08x} {mask_of(status):02x} {value:08x} 0 0")
 
     # Ring accesses through the model
@@ -563,6 +579,19 @@ def standard_setup(case, half=None, nco=(0, 0), pilots=((0, 0), (0, 0)), int_cou
         case.switch()
 
 
+def read_lock(case, lane, wanted, need):
+    """Reads LOCK of a lane, and stops when the model does not reach the state the case needs."""
+    value = case.read(lane_register(lane, LOCK))
+    if value != wanted:
+        raise RuntimeError(f"{case.name}: LOCK of lane {lane} reads {value:x} in the model, {need} needs {wanted:x}")
+    return value
+
+
+def switch_pending(case, need):
+    if not case.model.regs.pending:
+        raise RuntimeError(f"{case.name}: no switch is pending in the model, {need} needs one")
+
+
 # ----------------------------------------------------------------------------
 # Runs
 # ----------------------------------------------------------------------------
@@ -692,6 +721,57 @@ def case_acquire(seed):
         for back in range(1, 4):
             case.read(lane_memory(lane, HISTORY0_WINDOW + ((count - back) & 0xFF)))
             case.read(lane_memory(lane, HISTORY1_WINDOW + ((count - back) & 0xFF)))
+
+    # Losses of the acquisition cleared
+    for lane in range(2):
+        case.write(lane_register(lane, LOCK), LOST)
+        read_lock(case, lane, LOCKED, "a lock held with LOST clear")
+
+    # Lane 0 alone: a reference step of 8.4 degrees throws the loop out of
+    # lock, and it pulls in again between two reads
+    case.set_lane(0, pilot0_ref=(references[0][0] + 0x0600) & 0xFFFF, pilot1_ref=(references[0][1] + 0x0600) & 0xFFFF)
+    case.switch()
+    stream(case, source, 2000)
+    read_lock(case, 0, LOCKED | LOST, "a loss and a new lock between two reads")
+    read_lock(case, 1, LOCKED, "the lane without a loss")
+
+    # Writes with bit 1 clear, and the other lane's clear, leave LOST set
+    case.write(lane_register(0, LOCK), 0xFFFFFFFD)
+    read_lock(case, 0, LOCKED | LOST, "a write with bit 1 clear")
+    case.write(lane_register(1, LOCK), LOST)
+    read_lock(case, 0, LOCKED | LOST, "a clear of the other lane")
+    case.write(lane_register(0, LOCK), LOST)
+    read_lock(case, 0, LOCKED, "a clearing write")
+    read_lock(case, 1, LOCKED, "the lane without a loss")
+
+    # Both lanes: a zero threshold puts every dump outside it
+    for lane in range(2):
+        case.set_lane(lane, lock_thresh=0)
+    case.switch()
+    stream(case, source, 200)
+    for lane in range(2):
+        read_lock(case, lane, LOST, "a loss in both lanes")
+
+    # Clears and writes with bit 1 clear while the threshold's return is pending
+    for lane in range(2):
+        case.set_lane(lane, lock_thresh=0x0400)
+    case.switch()
+    switch_pending(case, "a LOCK write during a switch")
+    case.read(STATUS)
+    case.write(lane_register(0, LOCK), 0xFFFFFFFF)
+    case.write(lane_register(1, LOCK), LOCKED)
+    read_lock(case, 0, 0, "a clear during a switch")
+    read_lock(case, 1, LOST, "a write with bit 1 clear during a switch")
+    switch_pending(case, "a LOCK write during a switch")
+
+    # Lock regained, which sets nothing in the cleared lane
+    stream_to_commit(case, source)
+    stream(case, source, 32 * 12)
+    read_lock(case, 0, LOCKED, "a new lock after a clear")
+    read_lock(case, 1, LOCKED | LOST, "a new lock with LOST kept")
+    case.write(lane_register(1, LOCK), LOST)
+    for lane in range(2):
+        read_lock(case, lane, LOCKED, "a clearing write")
     return case
 
 
@@ -814,7 +894,7 @@ def case_registers(seed):
     for address in (ID, CONTROL, STATUS, COMMIT_COUNT):
         case.read(address)
     for lane in range(2):
-        for offset in STAGED + READ_ONLY:
+        for offset in STAGED + LANE_STATUS:
             case.read(lane_register(lane, offset))
 
     # Read-back of staged registers, all ones and a pattern
@@ -824,11 +904,12 @@ def case_registers(seed):
                 case.write(lane_register(lane, offset), value)
                 case.read(lane_register(lane, offset))
 
-    # Read-only registers and history refuse writes
+    # Read-only registers and history refuse writes, LOCK takes them
     for address in (ID, STATUS, COMMIT_COUNT):
         case.write(address, 0x12345678, expect=FAILED)
         case.read(address)
     for lane in range(2):
+        case.write(lane_register(lane, LOCK), 0xFFFFFFFF)
         for offset in READ_ONLY:
             case.write(lane_register(lane, offset), 0xFFFFFFFF, expect=FAILED)
         case.write(lane_memory(lane, HISTORY0_WINDOW + 5), 0x1234, expect=FAILED)
@@ -885,7 +966,7 @@ def case_registers(seed):
     case.read(STATUS)
     case.read(COMMIT_COUNT)
     for lane in range(2):
-        for offset in READ_ONLY:
+        for offset in LANE_STATUS:
             case.read(lane_register(lane, offset))
         count = case.read(lane_register(lane, DUMP_COUNT))
         for back in (1, 2):
@@ -913,6 +994,33 @@ def case_registers(seed):
     case.read(STATUS)
     case.read(COMMIT_COUNT)
     case.read(lane_register(0, PILOT0_REF))
+
+    # LOCK takes writes, and bit 0 and bits 31:2 ignore them
+    for lane in range(2):
+        for value in (0xFFFFFFFF, LOCKED, 0xFFFFFFFD, 0):
+            case.write(lane_register(lane, LOCK), value)
+            if case.read(lane_register(lane, LOCK)) & ~LOCKED:
+                raise RuntimeError("registers: LOCK reads more than the lock status after a clear")
+
+    # Write outcomes while a switch is pending
+    case.switch()
+    switch_pending(case, "the pending write outcomes")
+    case.read(STATUS)
+    for lane in range(2):
+        case.write(lane_register(lane, LOCK), 0xFFFFFFFF)
+        case.write(lane_register(lane, LOCK), 0)
+        case.read(lane_register(lane, LOCK))
+        for offset in READ_ONLY:
+            case.write(lane_register(lane, offset), 0xFFFFFFFF, expect=FAILED)
+        case.write(lane_memory(lane, HISTORY0_WINDOW + 7), 0x1234, expect=FAILED)
+        case.write(lane_register(lane, LOCK_THRESH), 0x55, expect=BUSY)
+    case.write(COMMIT_COUNT, 0x12345678, expect=FAILED)
+    switch_pending(case, "the pending write outcomes")
+    case.read(STATUS)
+    stream_to_commit(case, source)
+    stream(case, source, 40)
+    case.read(STATUS)
+    case.read(COMMIT_COUNT)
     case.command("U 0")
     return case
 
@@ -1001,6 +1109,44 @@ def case_reset_traffic(seed):
     case.read(lane_register(1, DELAY))
     standard_setup(case, **setup)
     stream(case, source, 500)
+
+    # Both lanes locked by a threshold that holds every dump inside it
+    for lane in range(2):
+        case.set_lane(lane, lock_thresh=0xFFFF, lock_count=2)
+    case.switch()
+    stream(case, source, 200)
+    for lane in range(2):
+        read_lock(case, lane, LOCKED, "a lock without a loss")
+
+    # Lane 0 loses lock through a zero threshold and regains it
+    case.set_lane(0, lock_thresh=0)
+    case.switch()
+    stream_to_commit(case, source)
+    stream(case, source, 100)
+    read_lock(case, 0, LOST, "a loss of lock")
+    case.set_lane(0, lock_thresh=0xFFFF)
+    case.switch()
+    stream_to_commit(case, source)
+    stream(case, source, 200)
+    read_lock(case, 0, LOCKED | LOST, "a loss before the resets")
+    read_lock(case, 1, LOCKED, "a lock before the resets")
+
+    # Ring reset alone in mid-traffic keeps LOST
+    case.command("r 2 0")
+    case.model.reset_ring()
+    stream(case, source, 60)
+    case.command("r 2 1")
+    case.access_after_reset(lane_register(0, LOCK), LOCKED | LOST, core=False, ring=True)
+    read_lock(case, 0, LOCKED | LOST, "LOST kept by a ring reset")
+    read_lock(case, 1, LOCKED, "a lock kept by a ring reset")
+    stream(case, source, 200)
+
+    # Core reset alone in mid-traffic clears LOST, and the lock status that it
+    # clears in both lanes sets nothing
+    case.reset_core(settle_ring=False)
+    case.access_after_reset(lane_register(0, LOCK), 0)
+    for lane in range(2):
+        read_lock(case, lane, 0, "LOST cleared by a core reset")
     return case
 
 
@@ -1107,6 +1253,32 @@ def look_ahead(case, words):
     return writes, commits
 
 
+def lock_falls(case, words):
+    """Core edges D at which each lane's lock status falls, from a copy of the model.
+
+    A read performed at D still returns bit 0 set, one at D + 1 returns it clear.
+    DUMP_COUNT changes at the same edge.
+    """
+    kept = case.model.rp, case.model.clip, case.model.rp_register
+    case.model.rp, case.model.clip, case.model.rp_register = [], [], []
+    model = copy.deepcopy(case.model)
+    case.model.rp, case.model.clip, case.model.rp_register = kept
+    falls = [[], []]
+    clock = case.clock
+    seen = [dict(model.regs.stat[lane]) for lane in range(2)]
+    for valid, iq, data0, data1 in words:
+        model.cycle(valid, iq, data0, data1)
+        clock += 1
+        now = [dict(model.regs.stat[lane]) for lane in range(2)]
+        for lane in range(2):
+            if seen[lane]["lock"] & 1 and not now[lane]["lock"] & 1:
+                if seen[lane]["dump_count"] == now[lane]["dump_count"]:
+                    raise RuntimeError(f"{case.name}: lock of lane {lane} falls at edge {clock} without a dump")
+                falls[lane].append(clock)
+        seen = now
+    return falls
+
+
 def find_issue(case, start, targets, limit):
     """First core cycle from start on whose access is performed at one of the target edges."""
     saved = case.clock
@@ -1266,9 +1438,9 @@ class Segment:
         while not self.case.can_issue():
             self.step()
 
-    def access(self, kind, address, data=0, expect=None, note=None):
+    def access(self, kind, address, data=0, expect=None, note=None, want=None):
         self.wait_free()
-        return self.case.traffic_access(kind, address, data, expect, note)
+        return self.case.traffic_access(kind, address, data, expect, note, want)
 
     def read(self, address, note=None):
         return self.access(READ, address, note=note)
@@ -1276,7 +1448,7 @@ class Segment:
     def write(self, address, data, expect=DONE, note=None):
         return self.access(WRITE, address, data, expect, note)
 
-    def at_edge(self, edges, kind, address, data=0, expect=None, note=None):
+    def at_edge(self, edges, kind, address, data=0, expect=None, note=None, want=None):
         """Access performed at one of the given core edges, the first that can be reached."""
         found = find_issue(self.case, self.case.clock, set(edges), self.case.clock + self.left() - 8)
         if found is None:
@@ -1284,7 +1456,7 @@ class Segment:
         clock, edge = found
         while self.case.clock < clock:
             self.step()
-        self.case.traffic_access(kind, address, data, expect, note)
+        self.case.traffic_access(kind, address, data, expect, note, want)
         return edge
 
     def history_targets(self, lane, offset):
@@ -1381,6 +1553,42 @@ class Segment:
                 return target - delta
         raise RuntimeError(f"{self.case.name}: no access reaches commit edge {delta:+d}")
 
+    def meet_fall(self, lane, delta, kind, address, data=0, clear_from=None, quiet=0, note=None, want=None):
+        """Access performed delta edges after a fall D of the lane's lock status.
+
+        With clear_from, D is the lane's first fall after that edge. With quiet,
+        no other fall of the lane follows within that many edges. Idle cycles put
+        in now move every fall by as many edges, as in meet_commit. Returns D, or
+        None when no fall ahead fits.
+        """
+        falls = lock_falls(self.case, self.words[self.position:self.position + 2400])[lane]
+        saved = self.case.clock
+        for index, fall in enumerate(falls):
+            if quiet and (index + 1 == len(falls) or falls[index + 1] - fall <= quiet):
+                continue
+            for extra in range(40):
+                edge = fall + extra
+                if clear_from is not None:
+                    if edge <= clear_from + 1:
+                        continue
+                    if index > 0 and falls[index - 1] + extra >= clear_from - 1:
+                        break
+                found = None
+                for clock in range(max(saved, self.case.free_at), edge + delta - 20):
+                    self.case.clock = clock
+                    if self.case.perform_edge() == edge + delta:
+                        found = clock
+                        break
+                self.case.clock = saved
+                if found is not None:
+                    self.words[self.position:self.position] = [(0, 0, 0, 0)] * extra
+                    ahead = self.words[self.position:self.position + edge - saved + 8]
+                    if edge not in lock_falls(self.case, ahead)[lane]:
+                        raise RuntimeError(f"{self.case.name}: idle cycles do not move the fall to edge {edge}")
+                    self.at_edge([edge + delta], kind, address, data, note=note, want=want)
+                    return edge
+        return None
+
     def finish(self):
         while self.left() > 0:
             self.step()
@@ -1408,7 +1616,7 @@ def case_ring_traffic(seed):
     segment = Segment(case, traffic_words(source, 16000))
     reads = [ID, STATUS, COMMIT_COUNT]
     for lane in range(2):
-        reads += [lane_register(lane, offset) for offset in STAGED + READ_ONLY]
+        reads += [lane_register(lane, offset) for offset in STAGED + LANE_STATUS]
     targeted = [(lane, offset, same, generator.randrange(2)) for offset in range(-3, 4) for lane in range(2)
                 for same in (False, True, "count") if offset >= 0 or same is not True]
     segment.place(reads, targeted)
@@ -1446,7 +1654,7 @@ def case_ring_traffic(seed):
     targeted = [(lane, offset, same, generator.randrange(2)) for offset in range(-3, 4) for lane in range(2)
                 for same in (False, True, "count")]
     generator.shuffle(targeted)
-    reads = [STATUS, COMMIT_COUNT] + [lane_register(lane, offset) for lane in range(2) for offset in READ_ONLY]
+    reads = [STATUS, COMMIT_COUNT] + [lane_register(lane, offset) for lane in range(2) for offset in LANE_STATUS]
     segment.write(lane_register(0, PILOT1_REF), 0x4321)
     segment.pass_edge(segment.write(CONTROL, 1))
     segment.pass_edge(segment.write(CONTROL, 1))
@@ -1501,6 +1709,50 @@ def case_ring_traffic(seed):
     segment.read(COMMIT_COUNT)
     segment.read(STATUS)
     segment.finish()
+
+    # Loss of lock against exact edges. Noise alone gives pilot phases, and so
+    # errors, at random, and with a threshold of 0x7000 and LOCK_COUNT 1 each
+    # lane is mostly locked, with a fall now and then.
+    noise = Source(generator, noise=300)
+    segment = Segment(case, traffic_words(noise, 14000))
+    for lane in range(2):
+        segment.write(lane_register(lane, LOCK_THRESH), 0x7000)
+        segment.write(lane_register(lane, LOCK_COUNT), 1)
+    segment.pass_edge(segment.write(CONTROL, 1))
+    commits = case.model.regs.commit_count
+    while case.model.regs.commit_count == commits:
+        segment.step()
+    for lane in range(2):
+        segment.write(lane_register(lane, LOCK), LOST)
+
+    # Reads at E = D and D + 1, each after a clear, and writes at D to D + 2,
+    # each followed by a read before the next fall
+    meetings = [(0, "read", 0), (1, "read", 1), (1, "read", 0), (0, "read", 1),
+                (0, "clear", 0), (1, "clear", 1), (1, "clear", 0), (0, "clear", 1),
+                (0, "clear", 2), (1, "clear", 2), (0, "keep", 2), (1, "keep", 1)]
+    for lane, action, delta in meetings:
+        register = lane_register(lane, LOCK)
+        note = ("lost", lane, action, delta)
+        fall = None
+        while fall is None:
+            if segment.left() < 3000:
+                raise RuntimeError(f"ring_traffic: no fall of lane {lane} fits {action} at D {delta:+d}")
+            if action == "read":
+                cleared = segment.write(register, LOST)
+                wanted = LOCKED if delta == 0 else LOST
+                fall = segment.meet_fall(lane, delta, READ, register, clear_from=cleared, note=note,
+                                         want=(LOCKED | LOST, wanted))
+            else:
+                data = LOST if action == "clear" else 0xFFFFFFFD
+                fall = segment.meet_fall(lane, delta, WRITE, register, data, quiet=600, note=note)
+            if fall is None:
+                for _ in range(200):
+                    segment.step()
+        if action != "read":
+            lost = 0 if action == "clear" and delta >= 2 else LOST
+            segment.access(READ, register, note=note + ("after",), want=(LOST, lost))
+    segment.words = segment.words[:segment.position + 200]
+    segment.finish()
     return case
 
 
diff --git a/tests/reset_xcheck/reset_xcheck_tb.sv b/tests/reset_xcheck/reset_xcheck_tb.sv
index 467f076..29c134d 100644
--- a/tests/reset_xcheck/reset_xcheck_tb.sv
+++ b/tests/reset_xcheck/reset_xcheck_tb.sv
@@ -1,5 +1,5 @@
 // ----------------------------------------------------------------------------
-// reset_xcheck_tb.sv    Four-state check of control outputs after reset
+// reset_xcheck_tb.sv    Four-state check of outputs and lock flags after reset
 // ----------------------------------------------------------------------------
 
 `timescale 1ns/1ps
@@ -116,6 +116,22 @@ module reset_xcheck_tb;
     end
   end
 
+  // LOST of each lane and the lock status it compares against
+  logic [1:0] lock_lost;
+  logic [1:0] lock_previous;
+
+  assign lock_lost     = {dut.u_regs.lock_lost[1], dut.u_regs.lock_lost[0]};
+  assign lock_previous = {dut.u_regs.lock_previous[1], dut.u_regs.lock_previous[0]};
+
+  always @(negedge clk_core) begin
+    if (core_checking && !core_done) begin
+      if ($isunknown(lock_lost) || $isunknown(lock_previous)) begin
+        errors++;
+        if (errors <= 10) $display("ERROR %0t: lock_lost %b lock_previous %b", $realtime, lock_lost, lock_previous);
+      end
+    end
+  end
+
   always @(negedge clk_ring) begin
     if (ring_checking && !ring_done) begin
       if ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data))) begin
@@ -134,7 +150,7 @@ module reset_xcheck_tb;
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
-      $display("BENCH FAIL %0d unknown control outputs", errors);
+      $display("BENCH FAIL %0d unknown control outputs or lock flags", errors);
       $fatal(1);
     end
     $finish;
