DAC mute for amplifier protection (CONTROL[1] MUTE), release 1.1: RTL, reference model, model tests, testbench case generator, latency unit bench and the fault patch that the new E12 section moves. The cases under tests/cases are generated from the patched model by model/gen_cases.py.

diff --git a/model/adapt.py b/model/adapt.py
index 8aa3fcb..ae81135 100644
--- a/model/adapt.py
+++ b/model/adapt.py
@@ -204,7 +204,7 @@ class AdaptEngine:
     def clock(self, comb=(0, 0), fb_pop=None, fb_reset_seen=False,
               cmd_toggle=0, cmd_capture=False, cmd_adapt=False, cmd_abort=False,
               host_req_toggle=0, host_write=False, host_addr=0, host_wdata=0,
-              cfg_auto=False, loop_gain=(UNITY, 0), mu_shift=24, threshold=96):
+              cfg_auto=False, loop_gain=(UNITY, 0), mu_shift=24, threshold=96, mute=False):
         t = self.cycle
         phase_b = t & 1
         slot = t >> 1
@@ -291,17 +291,11 @@ class AdaptEngine:
                 ended = ("ADAPT_DONE", "idle")
 
         # command slot boundary
+        aborting = False
         if phase_b and self.cmd_seen != self.cmd_ack:
             self.cmd_ack ^= 1
             if cmd_abort:
-                if self.mode != "idle":
-                    if self.mode == "adapt" and count == 2 * LMS_START_SLOT - 1:
-                        self.corr = out["corr"]
-                    changed = self.mode == "adapt" and count > 2 * LMS_START_SLOT
-                    ended = ("ABORTED", "idle")
-                    self.snapshot_valid = False
-                    if changed:
-                        self._raise("TABLES_CHANGED", edge)
+                aborting = True
             elif cmd_capture and not busy:
                 next_mode = "capture"
                 self.start = edge
@@ -313,6 +307,18 @@ class AdaptEngine:
                 next_mode = "adapt"
                 self.start = edge
 
+        # abort, or MUTE seen at a slot boundary
+        if phase_b and mute:
+            aborting = True
+        if aborting and self.mode != "idle":
+            if self.mode == "adapt" and count == 2 * LMS_START_SLOT - 1:
+                self.corr = out["corr"]
+            changed = self.mode == "adapt" and count > 2 * LMS_START_SLOT
+            ended = ("ABORTED", "idle")
+            self.snapshot_valid = False
+            if changed:
+                self._raise("TABLES_CHANGED", edge)
+
         if ended is not None:
             name, next_mode = ended
             if name is not None:
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 93ae8b0..9ea32ef 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,7 +10,9 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 import adapt
 import registers
 from amplifier import Amplifier, loop_gain_word
-from maroon_dpd import CORE_PERIOD_PS, CORE_RESET, FB_RESET, FB_STOP, WRITE as WRITE_OPERATION, MaroonDpd, Source
+import predistorter
+from maroon_dpd import (CORE_PERIOD_PS, CORE_RESET, DAC_LATENCY, FB_RESET, FB_STOP, WRITE as WRITE_OPERATION,
+                        MaroonDpd, Source)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(ROOT, "tests", "cases")
@@ -40,6 +42,9 @@ CAPTURE = 1
 ADAPT = 2
 ABORT = 4
 
+AUTO = 1 << registers.AUTO
+MUTE = 1 << registers.MUTE
+
 BUSY = 1 << registers.BUSY
 INIT_DONE = 1 << registers.INIT_DONE
 SNAPSHOT_VALID = 1 << registers.SNAPSHOT_VALID
@@ -170,6 +175,19 @@ class Plan:
             raise ValueError("command meant for slot %d lands in slot %d" % (slot, landed))
         return op
 
+    def handshake_for_slot(self, slot):
+        """The ctrl_clk edge h whose first slot boundary at or after h + 2 starts `slot`."""
+        boundary = self.slot_cycle(slot)
+        return boundary - 2 - boundary % 2
+
+    def write_in_slot(self, address, data, slot, expect=registers.OKAY):
+        """A register write whose handshake h makes `slot` the command slot of a command written at h."""
+        handshake = self.handshake_for_slot(slot)
+        op = self.write(address, data, at=handshake - 4, expect=expect)
+        if op.handshake != handshake:
+            raise ValueError("write meant for edge %d handshakes at %d" % (handshake, op.handshake))
+        return op
+
     def after_init(self):
         self.until(self.model.core_zero + 2 * 2 * adapt.INIT_SLOTS + 4)
 
@@ -239,6 +257,314 @@ def figures(model, window):
     return (end - start) / min(transfers), (end - start) / valid
 
 
+# MUTE
+
+def first_muted_sample(model, handshake):
+    """Start edge of the first DAC sample that a CONTROL write at edge `handshake` reaches."""
+    edge = handshake + 2
+    return edge + (edge - model.core_zero + 1) % 2
+
+
+def mute_value(model, on):
+    return (model.registers.values["CONTROL"] & AUTO) | (MUTE if on else 0)
+
+
+def check_visible(model, handshake):
+    """The samples on both sides of the first one that a MUTE write reaches must be nonzero without the mute, so
+    that the DAC shows a mute or unmute that acts one sample early or late."""
+    n = (first_muted_sample(model, handshake) - model.core_zero - DAC_LATENCY) // 2
+    if (0, 0) in (model.dac.get(n - 1, (0, 0)), model.dac.get(n, (0, 0))):
+        raise ValueError("MUTE written at edge %d meets a zero DAC sample" % handshake)
+
+
+def set_mute(plan, on):
+    """CONTROL.MUTE written with AUTO kept."""
+    op = plan.write(CONTROL, mute_value(plan.model, on))
+    check_visible(plan.model, op.handshake)
+    return op
+
+
+def mute_with_status(plan, delay, slot=None):
+    """MUTE set, and beside it a STATUS read that handshakes `delay` cycles after the write. A command that the
+    MUTE ends shows ABORTED in a read at h + 6, and not yet in one at h + 4. With `slot` the write makes it the
+    abort slot."""
+    model = plan.model
+    at = None if slot is None else plan.handshake_for_slot(slot) - 4
+    write = plan.start_write(CONTROL, mute_value(model, True), at=at)
+    read = plan.start_read(STATUS, at=write.issue + delay, overlap=True)
+    plan.finish(write, read)
+    if read.handshake != write.handshake + delay or (slot is not None and write.handshake != at + 4):
+        raise ValueError("MUTE write at %d and STATUS read at %d" % (write.handshake, read.handshake))
+    if bool(read.data & ABORTED) != (delay >= 6):
+        raise ValueError("STATUS read at %d gives 0x%08X" % (read.handshake, read.data))
+    check_visible(model, write.handshake)
+
+
+def mute_window(plan, cycles=240):
+    set_mute(plan, True)
+    plan.read(STATUS)
+    plan.idle(cycles)
+    set_mute(plan, False)
+    plan.idle(40)
+
+
+def snapshot_boundary(plan, c0, ca, before):
+    """Reference words of the slots on either side of an abort at slot ca. The word of slot ca - 1 is new, and
+    the word of slot ca must still hold the capture before, given as `before`."""
+    model = plan.model
+    new = model.x.get(ca - 1, (0, 0))
+    if before[ca - c0 - 1] == new or before[ca - c0] == model.x.get(ca, (0, 0)):
+        raise ValueError("reference words around slot %d match the capture before" % ca)
+    plan.read(registers.REF_SNAPSHOT_BASE + 4 * (ca - c0 - 1))
+    plan.read(registers.REF_SNAPSHOT_BASE + 4 * (ca - c0))
+
+
+def busiest_entries(model, count=2, slots=1000):
+    """Pairs of adjacent tap 0 entries that the recent combined samples interpolate between most often."""
+    indices = {}
+    for n in range(max(model.x) - slots, max(model.x)):
+        x = model.x.get(n, (0, 0))
+        k = predistorter.table_index(predistorter.squared_magnitude(x[0], x[1]))[0]
+        indices[k] = indices.get(k, 0) + 1
+    busiest = sorted(indices, key=lambda k: -indices[k])[:count]
+    return sorted({entry for k in busiest for entry in (k, min(k + 1, 511))})
+
+
+def mute_registers(plan):
+    """CONTROL.MUTE reads back, and a write with wstrb[0] low leaves it."""
+    plan.read(CONTROL, expect=0)
+    plan.write(CONTROL, MUTE, wstrb=0xE)
+    plan.read(CONTROL, expect=0)
+    plan.idle(40)
+    set_mute(plan, True)
+    plan.read(CONTROL, expect=MUTE)
+    plan.write(CONTROL, 0, wstrb=0xE)
+    plan.read(CONTROL, expect=MUTE)
+    plan.idle(40)
+    plan.write(CONTROL, 0xFFFF_FFFF)
+    plan.read(CONTROL, expect=AUTO | MUTE)
+    op = plan.write(CONTROL, ~MUTE & FULL, wstrb=0x1)
+    check_visible(plan.model, op.handshake)
+    plan.read(CONTROL, expect=AUTO)
+    plan.write(CONTROL, 0)
+    plan.idle(40)
+
+
+def mute_commands(plan):
+    """CAPTURE and ADAPT answer SLVERR while muted, every other COMMAND write OKAY, and none starts anything.
+    ADAPT after the unmute runs, and MUTE then ends it in the correlation. Needs SNAPSHOT_VALID."""
+    plan.write(IRQ_ENABLE, EVENTS)
+    plan.read(STATUS, expect=INIT_DONE | SNAPSHOT_VALID)
+    set_mute(plan, True)
+    for bits in (CAPTURE, ADAPT, CAPTURE | ADAPT):
+        plan.write(COMMAND, bits, expect=registers.SLVERR)
+        plan.read(STATUS, expect=INIT_DONE | SNAPSHOT_VALID)
+    plan.write(COMMAND, CAPTURE, wstrb=0xE)
+    for bits in (0, ABORT, ABORT | CAPTURE, ABORT | ADAPT):
+        plan.write(COMMAND, bits)
+    plan.idle(8)
+    plan.read(STATUS, expect=INIT_DONE | SNAPSHOT_VALID)
+    plan.irq_low()
+    set_mute(plan, False)
+
+    op, a0 = plan.command(ADAPT)
+    plan.read(STATUS, expect=BUSY | INIT_DONE | SNAPSHOT_VALID)
+    plan.until(plan.slot_cycle(a0 + 30))
+    mute_with_status(plan, 4)
+    plan.wait_irq(100)
+    plan.read(STATUS, expect=INIT_DONE | ABORTED)
+    plan.write(STATUS, EVENTS)
+    plan.idle(40)
+    plan.read(STATUS, expect=INIT_DONE)
+    plan.irq_low()
+    set_mute(plan, False)
+    plan.fails(COMMAND, ADAPT)
+
+
+def mute_table_write(plan):
+    """Host table writes while muted answer OKAY and show at the DAC once unmuted."""
+    set_mute(plan, True)
+    entries = busiest_entries(plan.model)
+    for entry in entries:
+        plan.write(table_address(0, entry), 0x2000_0000)
+    plan.read(table_address(0, entries[0]), expect=0x2000_0000)
+    plan.idle(60)
+    set_mute(plan, False)
+    plan.idle(400)
+    for entry in entries:
+        plan.write(table_address(0, entry), 0x4000_0000)
+
+
+def capture_muted(plan, slot, abort_first=False):
+    """A capture that MUTE ends at slot c0 + `slot`, and an ABORT written right after it that finds the engine
+    idle. With `abort_first` the ABORT comes first and the MUTE finds the engine idle. The reference words on
+    either side of the abort slot show that slot exactly, so the snapshot before must be full. Returns with MUTE
+    set and the events cleared."""
+    before = list(plan.model.engine.ref)
+    op, c0 = plan.command(CAPTURE)
+    plan.read(STATUS, expect=BUSY | INIT_DONE)
+    if abort_first:
+        plan.until(plan.slot_cycle(c0 + slot) - 12)
+        op, ca = plan.command(ABORT)
+        set_mute(plan, True)
+    else:
+        ca = c0 + slot
+        plan.write_in_slot(CONTROL, (plan.model.registers.values["CONTROL"] & AUTO) | MUTE, ca)
+        plan.command(ABORT)
+    plan.wait_irq(100)
+    plan.read(STATUS, expect=INIT_DONE | ABORTED)
+    plan.write(STATUS, EVENTS)
+    plan.idle(40)
+    plan.read(STATUS, expect=INIT_DONE)
+    plan.irq_low()
+    snapshot_boundary(plan, c0, ca, before)
+    plan.fails(COMMAND, ADAPT)
+
+
+def adapt_muted(plan, slot, abort_after=False):
+    """An adaptation that MUTE ends at slot a0 + `slot`, on a new full snapshot. Returns a0, with MUTE set."""
+    capture(plan)
+    plan.write(STATUS, EVENTS)
+    op, a0 = plan.command(ADAPT)
+    plan.until(plan.slot_cycle(a0 + slot) - 40)
+    plan.write_in_slot(CONTROL, MUTE, a0 + slot)
+    if abort_after:
+        plan.command(ABORT)
+    return a0
+
+
+def mute_aborts(plan):
+    """MUTE against a capture, the correlation and LMS, alone and beside an ABORT. The engine must be idle with
+    IRQ_ENABLE at EVENTS, LOOP_GAIN matching the loop, and a full snapshot from an earlier capture."""
+    model = plan.model
+
+    # capture, ABORT and MUTE in both orders
+    capture_muted(plan, 100)
+    set_mute(plan, False)
+    capture(plan)
+    plan.write(STATUS, EVENTS)
+    capture_muted(plan, 60, abort_first=True)
+    set_mute(plan, False)
+
+    # correlation
+    capture(plan)
+    plan.write(STATUS, EVENTS)
+    corr = model.engine.corr
+    op, a0 = plan.command(ADAPT)
+    plan.until(plan.slot_cycle(a0 + 40))
+    mute_with_status(plan, 6)
+    plan.wait_irq(100)
+    plan.read(STATUS, expect=INIT_DONE | ABORTED)
+    plan.read(CORR_LAG)
+    plan.read(CORR_COUNTS)
+    plan.write(STATUS, EVENTS)
+    plan.read_tables([(0, 0), (0, 30), (1, 30), (2, 60)])
+    set_mute(plan, False)
+
+    # decision slot: no step runs, and the correlation results stay those of the adaptation before
+    a0 = adapt_muted(plan, adapt.LMS_START_SLOT)
+    if adapt.correlate(model.engine.ref, model.engine.fb, *model.engine.loop_gain) == corr:
+        raise ValueError("the muted search would load the results that it must keep")
+    plan.wait_irq(100)
+    plan.read(STATUS, expect=INIT_DONE | ABORTED)
+    plan.read(CORR_LAG)
+    plan.read(CORR_COUNTS)
+    plan.write(STATUS, EVENTS)
+    set_mute(plan, False)
+    plan.idle(200)
+
+    # LMS: the step read in the slot before the abort slot writes in the abort slot, and the ABORT written
+    # right after the MUTE finds the engine idle
+    a0 = adapt_muted(plan, adapt.LMS_START_SLOT + 41, abort_after=True)
+    plan.wait_irq(100)
+    plan.read(STATUS, expect=INIT_DONE | ABORTED | TABLES_CHANGED)
+    plan.read(CORR_LAG)
+    plan.read(CORR_COUNTS)
+    plan.write(STATUS, EVENTS)
+    plan.idle(40)
+    plan.read(STATUS, expect=INIT_DONE)
+    plan.read_tables(touched_entries(model, a0, limit=24))
+    set_mute(plan, False)
+    plan.idle(400)
+
+
+def mute_auto(plan):
+    """MUTE in the wait of automatic mode and in an automatic capture. CONTROL.AUTO must be set, the engine
+    idle with IRQ_ENABLE at EVENTS, and the snapshot full."""
+    model = plan.model
+
+    # wait
+    op, c0 = plan.command(CAPTURE)
+    plan.until(plan.slot_cycle(c0 + 700))
+    plan.read(STATUS, expect=BUSY | INIT_DONE | SNAPSHOT_VALID)
+    if model.engine.mode != "wait":
+        raise ValueError("automatic capture at slot %d is not waiting at slot %d" % (c0, c0 + 700))
+    mute_with_status(plan, 6, slot=c0 + 800)
+    plan.wait_irq(100)
+    plan.read(STATUS, expect=INIT_DONE | ABORTED)
+    plan.write(STATUS, EVENTS)
+    plan.until(plan.slot_cycle(c0 + 1024) + 200)
+    plan.read(STATUS, expect=INIT_DONE)
+    plan.irq_low()
+    plan.read_tables([(0, 0), (0, 40), (1, 40), (2, 100)])
+    set_mute(plan, False)
+    plan.fails(COMMAND, ADAPT)
+    plan.idle(200)
+
+    # capture, after the full capture that the wait ended
+    capture_muted(plan, 70)
+    set_mute(plan, False)
+    plan.idle(200)
+
+
+def on_sample_boundary(model):
+    """True when every ctrl_clk edge starts a phase-B cycle, and so a DAC sample."""
+    return model.core_zero % 2 == 1
+
+
+def core_reset(plan, earliest, boundary, length=9):
+    """rst_n low for `length` cycles from the first cycle at or after `earliest` after which ctrl_clk edges start
+    DAC samples (`boundary`) or fall inside them. Runs the model to the control release."""
+    model = plan.model
+    cycle = earliest + (earliest + length + 2 - int(boundary)) % 2
+    model.add_event(CORE_RESET, cycle, length)
+    model.run_until(cycle + length + 1)
+    plan.until(model.ctrl_release)
+    if on_sample_boundary(model) != boundary:
+        raise ValueError("reset at %d gives the wrong release cycle" % cycle)
+
+
+def mute_resets(plan):
+    """rst_n while muted restarts the block unmuted, and MUTE through the table initialization leaves it to run.
+    Each reset moves h to the other place in a DAC sample."""
+    model = plan.model
+
+    set_mute(plan, True)
+    plan.idle(100)
+    core_reset(plan, plan.next, not on_sample_boundary(model))
+    plan.read(CONTROL, at=model.ctrl_release, expect=0)
+    plan.write(CONTROL, MUTE)
+    plan.read(STATUS, expect=BUSY)
+    plan.fails(COMMAND, CAPTURE)
+    plan.fails(table_address(0, 5))
+    plan.read(CONTROL, expect=MUTE)
+    init_done(plan)
+    plan.read(STATUS, expect=INIT_DONE)
+    plan.read_tables([(0, 0), (0, 255), (0, 511), (1, 7), (2, 300)])
+    set_mute(plan, False)
+    plan.idle(100)
+    mute_window(plan)
+
+    set_mute(plan, True)
+    plan.idle(100)
+    core_reset(plan, plan.next, not on_sample_boundary(model))
+    plan.read(CONTROL, at=model.ctrl_release, expect=0)
+    plan.read(STATUS, expect=BUSY)
+    init_done(plan)
+    plan.idle(100)
+    mute_window(plan)
+
+
 # RUNS
 
 def case_workload():
@@ -423,6 +749,14 @@ def case_host():
     plan.irq_low()
     plan.read_snapshots([0, 1, 128, 255])
     plan.write(ROT_INC0, 405)
+
+    # DAC mute, with h on a DAC sample boundary
+    if not on_sample_boundary(model):
+        raise ValueError("host: ctrl_clk edges fall inside DAC samples")
+    mute_registers(plan)
+    mute_window(plan)
+    mute_table_write(plan)
+    mute_commands(plan)
     return model, 2, (0, 0)
 
 
@@ -554,6 +888,12 @@ def case_auto():
     plan.idle(8)
     results(plan, INIT_DONE | SNAPSHOT_VALID | ADAPT_DONE)
     plan.read_tables(touched_entries(model, c0 + 1024, limit=32))
+
+    # MUTE in automatic mode, with h on a DAC sample boundary
+    if not on_sample_boundary(model):
+        raise ValueError("auto: ctrl_clk edges fall inside DAC samples")
+    mute_window(plan)
+    mute_auto(plan)
     return model, 2, (0, 0)
 
 
@@ -620,6 +960,15 @@ def case_abort():
     plan.write(STATUS, EVENTS)
     plan.irq_low()
     plan.read_tables([(0, 0), (0, 30), (1, 30), (2, 60)])
+
+    # MUTE, with h inside a DAC sample
+    if on_sample_boundary(model):
+        raise ValueError("abort: ctrl_clk edges start DAC samples")
+    plan.write(LOOP_GAIN, 0x4000_0000)
+    mute_window(plan)
+    capture(plan)
+    plan.write(STATUS, EVENTS)
+    mute_aborts(plan)
     return model, 2, (0, 0)
 
 
@@ -705,6 +1054,10 @@ def case_resets():
     plan.write(IRQ_ENABLE, EVENTS)
     capture(plan)
     plan.read(STATUS, expect=INIT_DONE | SNAPSHOT_VALID | CAPTURE_DONE)
+
+    # MUTE through two more resets
+    mute_window(plan)
+    mute_resets(plan)
     return model, 2, (0, 0)
 
 
diff --git a/model/maroon_dpd.py b/model/maroon_dpd.py
index 93ac64c..b1f5028 100644
--- a/model/maroon_dpd.py
+++ b/model/maroon_dpd.py
@@ -178,6 +178,7 @@ class MaroonDpd:
 
         self.registers = registers.RegisterFile(taps=self.taps)
         self.rot_history = [(-1, self.registers.configuration()["rot_inc"])]
+        self.mute_history = [(cycle, 0)]
         self.event_seen = [0] * 7
         self.irq = 0
         self.cmd_toggle = 0
@@ -260,7 +261,7 @@ class MaroonDpd:
         # outputs of cycle k
         running = self.core_running(k)
         t = self.core_cycle(k)
-        if running and t >= DAC_LATENCY:
+        if running and t >= DAC_LATENCY and not self.dac_muted(k):
             dac = self.dac[(t - DAC_LATENCY) // 2]
         else:
             dac = (0, 0)
@@ -298,6 +299,21 @@ class MaroonDpd:
             self._ctrl_edge(k + 1, engine_out, underflow)
         self.cycle += 1
 
+    # MUTE
+
+    def muted_after(self, edge):
+        """CONTROL.MUTE as the control register holds it after absolute edge `edge`."""
+        for change, value in reversed(self.mute_history):
+            if change <= edge:
+                return value
+        return 0
+
+    def dac_muted(self, cycle):
+        """The DAC register loads the sample shown in `cycle` at edge E, the start of its phase-B cycle, from the
+        core's copy of MUTE, which took the control register at edge E - 1."""
+        start = cycle - (self.core_cycle(cycle) + 1) % 2
+        return self.muted_after(start - 2)
+
     # FEEDBACK CROSSING
 
     def _fb_reset(self, k):
@@ -366,7 +382,7 @@ class MaroonDpd:
             host_req_toggle=self.host_req_toggle, host_write=bool(self.host_write), host_addr=self.host_addr,
             host_wdata=self.host_wdata,
             cfg_auto=bool(config["auto"]), loop_gain=loop_gain, mu_shift=config["mu_shift"],
-            threshold=config["threshold"])
+            threshold=config["threshold"], mute=bool(self.muted_after(k - 1)))
 
         # E0 loads x(n) at the end of cycle 2n
         if t % 2 == 0:
@@ -514,6 +530,8 @@ class MaroonDpd:
                     underflow_clear = 1
                 if address in (0x2C, 0x30, 0x34) and response == registers.OKAY:
                     self.rot_history.append((op.handshake, self.registers.configuration()["rot_inc"]))
+                if address == registers.BY_NAME["CONTROL"].address:
+                    self.mute_history.append((op.handshake, self.registers.muted()))
         self._respond(op, registers.register_response_edge(op.handshake // 2 - 1))
         return clear, underflow_clear
 
diff --git a/model/registers.py b/model/registers.py
index 2001d49..7ebf6ad 100644
--- a/model/registers.py
+++ b/model/registers.py
@@ -26,6 +26,10 @@ TABLES_CHANGED = 14
 
 EVENT_MASK = 0x7F00
 
+# CONTROL BITS
+AUTO = 0
+MUTE = 1
+
 # COMMAND BITS
 CAPTURE = 0
 ADAPT = 1
@@ -46,7 +50,7 @@ class Register:
 REGISTERS = [
     Register("ID", 0x0000, ID_VALUE, 0, read_only=True),
     Register("CONFIG", 0x0004, 0, 0, read_only=True),
-    Register("CONTROL", 0x0008, 0, 0x0000_0001),
+    Register("CONTROL", 0x0008, 0, 0x0000_0003),
     Register("COMMAND", 0x000C, 0, 0x0000_0007, write_only=True),
     Register("STATUS", 0x0010, 0, 0, clear_on_one=EVENT_MASK),
     Register("IRQ_ENABLE", 0x0014, 0, EVENT_MASK),
@@ -184,6 +188,8 @@ class RegisterFile:
             return SLVERR, None
         if adapt and not core.snapshot_valid:
             return SLVERR, None
+        if (capture or adapt) and self.muted():
+            return SLVERR, None
         return OKAY, (int(capture), int(adapt), int(abort))
 
     def write(self, address, wdata, wstrb, core):
@@ -222,6 +228,9 @@ class RegisterFile:
         """Sets STATUS event bits (mask of bits 8 to 14); applied after a clear at the same edge."""
         self.events |= event_bits & EVENT_MASK
 
+    def muted(self):
+        return (self.values["CONTROL"] >> MUTE) & 1
+
     def irq(self):
         return int(bool(self.events & self.values["IRQ_ENABLE"] & EVENT_MASK))
 
@@ -229,7 +238,8 @@ class RegisterFile:
     def configuration(self):
         loop_gain = self.values["LOOP_GAIN"]
         return {
-            "auto": self.values["CONTROL"] & 1,
+            "auto": (self.values["CONTROL"] >> AUTO) & 1,
+            "mute": self.muted(),
             "loop_gain_i": loop_gain >> 16,
             "loop_gain_q": loop_gain & 0xFFFF,
             "mu_shift": self.values["MU_SHIFT"],
diff --git a/model/test_mute.py b/model/test_mute.py
new file mode 100644
index 0000000..5dd28d0
--- /dev/null
+++ b/model/test_mute.py
@@ -0,0 +1,306 @@
+import os
+import sys
+
+import numpy as np
+import pytest
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import adapt
+import predistorter
+import registers
+from amplifier import Amplifier
+from gen_cases import (ABORT, ADAPT, AUTO, CAPTURE, COMMAND, CONTROL, EVENTS, INIT_DONE, IRQ_ENABLE, MUTE,
+                       SNAPSHOT_VALID, STATUS, Plan, busiest_entries, sources, table_address)
+from maroon_dpd import CORE_RESET, MaroonDpd
+
+UNITY_WORD = 0x4000_0000
+
+
+def block(release_edge, seed=5):
+    rng = np.random.default_rng(seed)
+    model = MaroonDpd(release_edge=release_edge, fb_offset=release_edge % 2, sources=sources(rng, 1024),
+                      amplifier=Amplifier(compression=0.2, delay=6))
+    return Plan(model)
+
+
+def ready(release_edge, seed=5):
+    plan = block(release_edge, seed)
+    plan.after_init()
+    plan.write(IRQ_ENABLE, EVENTS)
+    return plan
+
+
+def capture(plan):
+    plan.command(CAPTURE)
+    plan.wait_irq(2000)
+    plan.idle(8)
+    plan.write(STATUS, EVENTS)
+
+
+def sample_start(model, cycle):
+    """Edge that starts the DAC sample shown in `cycle`: samples start in the phase-B cycles."""
+    return cycle if model.core_cycle(cycle) % 2 == 1 else cycle - 1
+
+
+def muted_span(model, on, off):
+    """Cycles whose sample starts at or after edge on + 2 and before the first one at or after off + 2."""
+    return [k for k in range(on, off + 8) if on + 2 <= sample_start(model, k) < sample_start(model, off + 3)]
+
+
+def events_after(model, edge):
+    return [name for at, name in model.engine.event_log if at > edge]
+
+
+# REGISTER
+
+def test_mute_is_read_write_and_resets_to_zero():
+    plan = ready(4)
+    plan.read(CONTROL, expect=0)
+    plan.write(CONTROL, 0xFFFF_FFFF)
+    plan.read(CONTROL, expect=AUTO | MUTE)
+    plan.write(CONTROL, AUTO)
+    plan.read(CONTROL, expect=AUTO)
+
+
+def test_mute_keeps_its_value_on_a_write_with_wstrb0_low():
+    plan = ready(4)
+    plan.write(CONTROL, MUTE, wstrb=0xE)
+    plan.read(CONTROL, expect=0)
+    plan.write(CONTROL, MUTE)
+    plan.write(CONTROL, 0, wstrb=0xE)
+    plan.read(CONTROL, expect=MUTE)
+    plan.write(CONTROL, 0, wstrb=0x1)
+    plan.read(CONTROL, expect=0)
+
+
+def test_command_response_while_muted():
+    bank = registers.RegisterFile()
+    bank.values["CONTROL"] = MUTE
+    core = registers.CoreStatus(init_done=True, snapshot_valid=True)
+    for bits in (CAPTURE, ADAPT, CAPTURE | ADAPT):
+        assert bank.command_response(bits, 0xF, core) == (registers.SLVERR, None)
+    assert bank.command_response(ABORT, 0xF, core) == (registers.OKAY, (0, 0, 1))
+    assert bank.command_response(ABORT | CAPTURE | ADAPT, 0xF, core) == (registers.OKAY, (0, 0, 1))
+    assert bank.command_response(CAPTURE, 0xE, core) == (registers.OKAY, None)
+    bank.values["CONTROL"] = 0
+    assert bank.command_response(ADAPT, 0xF, core) == (registers.OKAY, (0, 1, 0))
+
+
+# DAC
+
+@pytest.mark.parametrize("release_edge, on_boundary", [(4, False), (5, True)])
+def test_dac_is_zero_from_the_first_sample_at_or_after_h_plus_2(release_edge, on_boundary):
+    plan = ready(release_edge)
+    model = plan.model
+    on = plan.write(CONTROL, MUTE)
+    plan.idle(200)
+    off = plan.write(CONTROL, 0)
+    model.run_until(off.handshake + 100)
+    assert (sample_start(model, on.handshake) == on.handshake) == on_boundary
+
+    span = muted_span(model, on.handshake, off.handshake)
+    first = on.handshake + (2 if on_boundary else 3)
+    last = off.handshake + (2 if on_boundary else 3)
+    assert span == list(range(first, last))
+    zero = model.core_zero
+    for k in range(on.handshake - 20, off.handshake + 40):
+        shown = model.dac[(k - zero - 13) // 2]
+        assert model.dac_trace[k] == ((0, 0) if k in span else shown)
+    for k in (first - 1, first, last - 1, last):
+        assert model.dac[(k - zero - 13) // 2] != (0, 0)
+
+
+def test_output_resumes_with_latency_12_after_unmute():
+    plan = ready(5)
+    model = plan.model
+    plan.write(CONTROL, MUTE)
+    plan.idle(300)
+    off = plan.write(CONTROL, 0)
+    model.run_until(off.handshake + 400)
+    zero = model.core_zero
+    resumed = [n for n in model.x if off.handshake + 2 <= zero + 2 * n + 13 < off.handshake + 380]
+    assert len(resumed) > 150
+    for n in resumed:
+        # E0 loads x(n) at the end of cycle 2n, and the DAC register 12 edges later
+        expected = predistorter.bypass_output(*model.x[n])
+        assert model.dac_trace[zero + 2 * n + 13] == expected
+        assert model.dac_trace[zero + 2 * n + 14] == expected
+    assert sum(model.dac_trace[zero + 2 * n + 13] != (0, 0) for n in resumed) > 150
+
+
+# COMMANDS ENDED BY MUTE
+
+def command_phase(release_edge, phase, end):
+    """Runs a command to `phase` and ends it with `end` ("mute" or "abort") written so that its slot is ca.
+    Returns the plan, ca, the handshake edge and the engine state before."""
+    plan = ready(release_edge)
+    model = plan.model
+    if phase == "wait":
+        plan.write(CONTROL, AUTO)
+    if phase in ("correlation", "decision", "lms"):
+        capture(plan)
+    op, start = plan.command(ADAPT if phase in ("correlation", "decision", "lms") else CAPTURE)
+    writes = len(model.engine.table_writes)
+    ca = start + {"capture": 100, "wait": 800, "correlation": 40, "decision": adapt.LMS_START_SLOT,
+                  "lms": adapt.LMS_START_SLOT + 41}[phase]
+    model.run_until(plan.slot_cycle(ca) - 40)
+    before = {"corr": model.engine.corr, "writes": writes, "mode": model.engine.mode}
+    if end == "mute":
+        op = plan.write_in_slot(CONTROL, (AUTO if phase == "wait" else 0) | MUTE, ca)
+    else:
+        op = plan.write_in_slot(COMMAND, ABORT, ca)
+    model.run_until(plan.slot_cycle(ca) + 2 * 1100)
+    return plan, ca, op.handshake, before
+
+
+PHASES = ["capture", "wait", "correlation", "decision", "lms"]
+
+
+@pytest.mark.parametrize("release_edge", [4, 5])
+@pytest.mark.parametrize("phase", PHASES)
+def test_mute_ends_a_command_as_an_abort_written_at_h(phase, release_edge):
+    muted, ca, h, before = command_phase(release_edge, phase, "mute")
+    aborted, ca_abort, h_abort, _ = command_phase(release_edge, phase, "abort")
+    assert (ca, h) == (ca_abort, h_abort)
+    for plan in (muted, aborted):
+        engine = plan.model.engine
+        assert engine.event_log == aborted.model.engine.event_log
+        assert engine.table_writes == aborted.model.engine.table_writes
+        assert (engine.corr, engine.snapshot_valid, engine.mode) == (aborted.model.engine.corr, False, "idle")
+
+    model = muted.model
+    edge = muted.slot_cycle(ca) - model.core_zero
+    assert "ABORTED" in [name for at, name in model.engine.event_log if at == edge]
+    assert events_after(model, edge) == []
+    assert before["mode"] == {"capture": "capture", "wait": "wait"}.get(phase, "adapt")
+    writes = len(model.engine.table_writes) - before["writes"]
+    if phase == "lms":
+        # steps 0 to 20 read before ca, and step 20 writes in slot ca
+        assert writes == 21 * model.taps
+        assert "TABLES_CHANGED" in [name for at, name in model.engine.event_log if at == edge]
+    else:
+        assert writes == 0
+        assert "TABLES_CHANGED" not in [name for at, name in model.engine.event_log]
+    if phase in ("decision", "correlation"):
+        assert model.engine.corr == before["corr"]
+
+
+def test_no_adaptation_follows_a_wait_that_mute_ended():
+    plan, ca, h, before = command_phase(5, "wait", "mute")
+    model = plan.model
+    assert before["mode"] == "wait"
+    assert model.engine.mode == "idle"
+    assert not model.engine.busy()
+    assert not any(slot >= ca for slot, tap, entry, value in model.engine.table_writes)
+
+
+@pytest.mark.parametrize("mute_first", [True, False])
+def test_mute_and_abort_end_a_capture_once(mute_first):
+    plan = ready(4)
+    model = plan.model
+    op, c0 = plan.command(CAPTURE)
+    plan.until(plan.slot_cycle(c0 + 50))
+    if mute_first:
+        first = plan.write(CONTROL, MUTE)
+        plan.command(ABORT)
+    else:
+        first = plan.command(ABORT)[0]
+        plan.write(CONTROL, MUTE)
+    model.run_until(plan.slot_cycle(c0 + 400))
+    ca = (first.handshake + 3 - model.core_zero) // 2
+    assert [entry for entry in model.engine.event_log if entry[0] > 2 * c0] == [(2 * ca, "ABORTED")]
+
+
+def test_abort_after_mute_in_lms_keeps_the_steps_of_the_mute_slot():
+    plan = ready(4)
+    model = plan.model
+    capture(plan)
+    op, a0 = plan.command(ADAPT)
+    writes = len(model.engine.table_writes)
+    ca = a0 + adapt.LMS_START_SLOT + 41
+    plan.write_in_slot(CONTROL, MUTE, ca)
+    plan.command(ABORT)
+    model.run_until(plan.slot_cycle(ca) + 200)
+    assert len(model.engine.table_writes) - writes == 21 * model.taps
+    assert [name for at, name in model.engine.event_log if at >= 2 * a0] == ["TABLES_CHANGED", "ABORTED"]
+
+
+def test_capture_and_adapt_answer_slverr_while_muted():
+    plan = ready(5)
+    model = plan.model
+    capture(plan)
+    plan.write(CONTROL, MUTE)
+    acknowledged = model.engine.cmd_ack
+    for bits in (CAPTURE, ADAPT, CAPTURE | ADAPT):
+        plan.write(COMMAND, bits, expect=registers.SLVERR)
+    plan.idle(20)
+    plan.read(STATUS, expect=INIT_DONE | SNAPSHOT_VALID)
+    assert model.engine.cmd_ack == acknowledged
+    for bits in (0, ABORT, ABORT | CAPTURE, ABORT | ADAPT):
+        plan.write(COMMAND, bits)
+    plan.idle(20)
+    plan.read(STATUS, expect=INIT_DONE | SNAPSHOT_VALID)
+    assert model.engine.cmd_ack != acknowledged
+    assert model.engine.mode == "idle" and model.engine.snapshot_valid
+    plan.write(CONTROL, 0)
+    plan.command(ADAPT)
+    plan.idle(20)
+    plan.read(STATUS)
+    assert model.engine.mode == "adapt"
+
+
+# INITIALIZATION, HOST ACCESS AND RESET
+
+def test_table_initialization_runs_while_muted():
+    plans = [block(4), block(4)]
+    muted, plain = plans
+    muted.write(CONTROL, MUTE, at=muted.model.ctrl_release)
+    for plan in plans:
+        plan.after_init()
+        plan.read(STATUS)
+    assert muted.model.engine.table_writes == plain.model.engine.table_writes
+    assert muted.model.engine.init_done and not muted.model.engine.busy()
+    start = muted.model.ctrl_release + 8
+    end = muted.model.core_zero + 2 * 2 * adapt.INIT_SLOTS
+    assert all(muted.model.dac_trace[k] == (0, 0) for k in range(start, end))
+    assert sum(plain.model.dac_trace[k] != (0, 0) for k in range(start, end)) > 300
+
+
+def test_host_table_write_while_muted_shows_once_unmuted():
+    plans = [ready(5), ready(5), ready(5)]
+    entries = None
+    for muted, written, plan in zip((True, False, True), (True, True, False), plans):
+        plan.until(2000)
+        if entries is None:
+            entries = busiest_entries(plan.model)
+        if muted:
+            plan.write(CONTROL, MUTE)
+        if written:
+            for entry in entries:
+                plan.write(table_address(0, entry), 0x2000_0000)
+            plan.read(table_address(0, entries[0]), expect=0x2000_0000)
+        plan.until(2600)
+        off = plan.write(CONTROL, 0)
+        plan.model.run_until(3400)
+    resumed = off.handshake + 4
+    traces = [plan.model.dac_trace[resumed:] for plan in plans]
+    assert traces[0] == traces[1]
+    assert sum(a != b for a, b in zip(traces[0], traces[2])) > 20
+    assert plans[0].model.engine.tables == plans[1].model.engine.tables
+
+
+def test_rst_n_clears_mute():
+    plan = ready(4)
+    model = plan.model
+    plan.write(CONTROL, MUTE)
+    cycle = plan.next + 40
+    model.add_event(CORE_RESET, cycle, 9)
+    model.run_until(cycle + 10)
+    plan.until(model.ctrl_release)
+    plan.read(CONTROL, at=model.ctrl_release, expect=0)
+    plan.after_init()
+    model.run_until(model.core_zero + 1400)
+    zero = model.core_zero
+    for n in range(260, 600):
+        assert model.dac_trace[zero + 2 * n + 13] == predistorter.bypass_output(*model.x[n])
diff --git a/rtl/dpd_adapt_engine.v b/rtl/dpd_adapt_engine.v
index 6da3a20..20a3a7b 100644
--- a/rtl/dpd_adapt_engine.v
+++ b/rtl/dpd_adapt_engine.v
@@ -29,6 +29,7 @@ module dpd_adapt_engine #(
 
     // CONFIGURATION
     input  wire                 cfg_auto,
+    input  wire                 cfg_mute,
     input  wire [15:0]          cfg_loop_gain_i,
     input  wire [15:0]          cfg_loop_gain_q,
     input  wire [4:0]           cfg_mu_shift,
@@ -93,6 +94,7 @@ module dpd_adapt_engine #(
     reg  [1:0]   mode;
     reg  [14:0]  cmd_count;
     reg          cmd_seen;
+    reg          mute_seen;
     reg          host_seen;
     reg          write_pending;
     reg  [7:0]   init_count;
@@ -121,7 +123,11 @@ module dpd_adapt_engine #(
     // COMMAND SLOT
 
     wire command_edge  = phase_b & (cmd_seen ^ cmd_ack_toggle);
-    wire abort_now     = command_edge & cmd_abort & running;
+    // The mute's abort stays a net of its own in synthesis, so that the
+    // release 1.1 ECO can take each register's next state as the released
+    // one while it is low, and as the abort's while it is high.
+    (* keep *) wire mute_abort = phase_b & mute_seen & running;
+    wire abort_now     = (command_edge & cmd_abort & running) | mute_abort;
     wire start_capture = command_edge & ~cmd_abort & cmd_capture & ~busy;
     wire start_command_adapt = command_edge & ~cmd_abort & ~cmd_capture & cmd_adapt & ~busy & snapshot_valid;
 
@@ -197,10 +203,12 @@ module dpd_adapt_engine #(
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             cmd_seen <= 1'b0;
+            mute_seen <= 1'b0;
             host_seen <= 1'b0;
             cmd_ack_toggle <= 1'b0;
         end else begin
             cmd_seen <= cmd_toggle;
+            mute_seen <= cfg_mute;
             host_seen <= host_req_toggle;
             if (command_edge)
                 cmd_ack_toggle <= ~cmd_ack_toggle;
diff --git a/rtl/dpd_axi_regs.v b/rtl/dpd_axi_regs.v
index b33e2f8..75f5521 100644
--- a/rtl/dpd_axi_regs.v
+++ b/rtl/dpd_axi_regs.v
@@ -28,6 +28,7 @@ module dpd_axi_regs #(
 
     // CONFIGURATION
     output wire        cfg_auto,
+    output wire        cfg_mute,
     output wire [15:0] cfg_loop_gain_i,
     output wire [15:0] cfg_loop_gain_q,
     output reg  [4:0]  cfg_mu_shift,
@@ -114,6 +115,7 @@ module dpd_axi_regs #(
 
     // STORED REGISTERS
     reg         control_auto;
+    reg         control_mute;
     reg  [6:0]  irq_enable;
     reg  [31:0] loop_gain;
     reg  [6:0]  events;
@@ -175,7 +177,8 @@ module dpd_axi_regs #(
     wire       command_start = command_capture | command_adapt;
     wire       command_given = (command_bits != 3'd0);
 
-    wire command_refused = command_given & (command_in_flight | ~init_done | (command_start & busy) | (command_adapt & ~snapshot_valid));
+    wire command_refused = command_given & (command_in_flight | ~init_done | (command_start & busy) | (command_start & control_mute)
+                                            | (command_adapt & ~snapshot_valid));
     wire command_accept  = write_handshake & select_command & command_given & ~command_refused;
 
     wire write_refused = write_register_space ? (~select_writable | (select_command & command_refused)) : ~write_forward;
@@ -197,7 +200,7 @@ module dpd_axi_regs #(
         case (read_index)
             INDEX_ID:          register_value = ID_VALUE;
             INDEX_CONFIG:      register_value = TAPS;
-            INDEX_CONTROL:     register_value = {31'd0, control_auto};
+            INDEX_CONTROL:     register_value = {30'd0, control_mute, control_auto};
             INDEX_STATUS:      register_value = {17'd0, events, 5'd0, snapshot_valid, init_done, busy};
             INDEX_IRQ_ENABLE:  register_value = {17'd0, irq_enable, 8'd0};
             INDEX_LOOP_GAIN:   register_value = loop_gain;
@@ -395,6 +398,7 @@ module dpd_axi_regs #(
     always @(posedge config_clk or negedge rst_n) begin
         if (!rst_n) begin
             control_auto <= 1'b0;
+            control_mute <= 1'b0;
             irq_enable <= 7'd0;
             loop_gain <= 32'h4000_0000;
             cfg_mu_shift <= 5'd24;
@@ -403,8 +407,10 @@ module dpd_axi_regs #(
             rot_inc1 <= 9'd0;
             rot_inc2 <= 9'd107;
         end else begin
-            if (config_write & select_control)
+            if (config_write & select_control) begin
                 control_auto <= (control_auto & ~write_mask[0]) | write_data[0];
+                control_mute <= (control_mute & ~write_mask[1]) | write_data[1];
+            end
 
             if (config_write & select_irq_enable)
                 irq_enable <= irq_enable_written;
@@ -430,6 +436,7 @@ module dpd_axi_regs #(
     end
 
     assign cfg_auto = control_auto;
+    assign cfg_mute = control_mute;
     assign cfg_loop_gain_i = loop_gain[31:16];
     assign cfg_loop_gain_q = loop_gain[15:0];
 
diff --git a/rtl/dpd_predistorter.v b/rtl/dpd_predistorter.v
index 0e125dd..bbdeabb 100644
--- a/rtl/dpd_predistorter.v
+++ b/rtl/dpd_predistorter.v
@@ -8,6 +8,7 @@ module dpd_predistorter #(
     input  wire [15:0]          comb_i,
     input  wire [15:0]          comb_q,
     input  wire                 init_done,
+    input  wire                 mute,
     input  wire [2*TAPS-1:0]    tbl_csb,
     input  wire [2*TAPS-1:0]    tbl_web,
     input  wire [16*TAPS-1:0]   tbl_addr,
@@ -431,6 +432,15 @@ module dpd_predistorter #(
     wire [13:0] limit_q = rounded_q[18] ? 14'h2000 : 14'h1FFF;
 
     // E12 DAC REGISTER
+    reg dac_mute;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            dac_mute <= 1'b0;
+        else
+            dac_mute <= mute;
+    end
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             dac_valid <= 1'b0;
@@ -440,8 +450,8 @@ module dpd_predistorter #(
         else begin
             dac_valid <= phase_a;
             if (phase_a) begin
-                dac_i <= fits_i ? rounded_i[13:0] : limit_i;
-                dac_q <= fits_q ? rounded_q[13:0] : limit_q;
+                dac_i <= dac_mute ? 14'd0 : fits_i ? rounded_i[13:0] : limit_i;
+                dac_q <= dac_mute ? 14'd0 : fits_q ? rounded_q[13:0] : limit_q;
             end
         end
     end
diff --git a/rtl/maroon_dpd.v b/rtl/maroon_dpd.v
index 3d9a5b8..44a795a 100644
--- a/rtl/maroon_dpd.v
+++ b/rtl/maroon_dpd.v
@@ -88,6 +88,7 @@ module maroon_dpd #(
 
     // CONTROL TO CORE
     wire        cfg_auto;
+    wire        cfg_mute;
     wire [15:0] cfg_loop_gain_i;
     wire [15:0] cfg_loop_gain_q;
     wire [4:0]  cfg_mu_shift;
@@ -235,6 +236,7 @@ module maroon_dpd #(
         .comb_i    (comb_i),
         .comb_q    (comb_q),
         .init_done (init_done),
+        .mute      (cfg_mute),
         .tbl_csb   (tbl_csb),
         .tbl_web   (tbl_web),
         .tbl_addr  (tbl_addr),
@@ -289,6 +291,7 @@ module maroon_dpd #(
         .busy            (busy),
         .snapshot_valid  (snapshot_valid),
         .cfg_auto        (cfg_auto),
+        .cfg_mute        (cfg_mute),
         .cfg_loop_gain_i (cfg_loop_gain_i),
         .cfg_loop_gain_q (cfg_loop_gain_q),
         .cfg_mu_shift    (cfg_mu_shift),
@@ -337,6 +340,7 @@ module maroon_dpd #(
         .s_axi_rready     (s_axi_rready),
         .irq              (irq),
         .cfg_auto         (cfg_auto),
+        .cfg_mute         (cfg_mute),
         .cfg_loop_gain_i  (cfg_loop_gain_i),
         .cfg_loop_gain_q  (cfg_loop_gain_q),
         .cfg_mu_shift     (cfg_mu_shift),
diff --git a/tb/maroon_dpd_tb.sv b/tb/maroon_dpd_tb.sv
index dd6bb45..0f5228d 100644
--- a/tb/maroon_dpd_tb.sv
+++ b/tb/maroon_dpd_tb.sv
@@ -3,8 +3,8 @@
 module maroon_dpd_tb;
 
     // CASE LIMITS
-    localparam MAX_CYCLES = 65536;
-    localparam MAX_FB_WORDS = 32768;
+    localparam MAX_CYCLES = 131072;
+    localparam MAX_FB_WORDS = 65536;
     localparam MAX_FB_EDGES = 40000;
     localparam MAX_OPERATIONS = 1024;
     localparam MAX_EVENTS = 256;
diff --git a/tests/faults/dac_valid_unreset.patch b/tests/faults/dac_valid_unreset.patch
index 9317a93..1b8c01e 100644
--- a/tests/faults/dac_valid_unreset.patch
+++ b/tests/faults/dac_valid_unreset.patch
@@ -1,11 +1,11 @@
 deliberate test bug: the DAC valid register loses its reset, so dac_valid is unknown in reset
 
 diff --git a/rtl/dpd_predistorter.v b/rtl/dpd_predistorter.v
-index 0e125dd..634f6cf 100644
+index 4f5cc0f..8fafedd 100644
 --- a/rtl/dpd_predistorter.v
 +++ b/rtl/dpd_predistorter.v
-@@ -433,7 +433,6 @@ module dpd_predistorter #(
-     // E12 DAC REGISTER
+@@ -445,7 +445,6 @@ module dpd_predistorter #(
+ 
      always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
 -            dac_valid <= 1'b0;
diff --git a/tests/latency/latency_unit_tb.sv b/tests/latency/latency_unit_tb.sv
index fae3613..e91c506 100644
--- a/tests/latency/latency_unit_tb.sv
+++ b/tests/latency/latency_unit_tb.sv
@@ -59,6 +59,7 @@ module latency_unit_tb;
         .comb_i    (comb_i),
         .comb_q    (comb_q),
         .init_done (init_done),
+        .mute      (1'b0),
         .tbl_csb   (tbl_csb),
         .tbl_web   (tbl_web),
         .tbl_addr  (tbl_addr),
