diff -ruN -x cases -x __pycache__ pristine/design.json edit/design.json
--- pristine/design.json	2026-12-28 04:31:50.585368807 +0000
+++ edit/design.json	2026-12-28 04:32:21.879480921 +0000
@@ -38,7 +38,8 @@
   "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
   "bench": {"top": "kokopu_srs_tb", "files": ["tb/kokopu_srs_tb.sv"], "inc": [], "data": ["tests/cases"],
             "timescale": "1ns/1ps", "seconds": 10,
-            "plusargs": ["+test=workload", "+test=tables", "+test=sources", "+test=framing", "+test=backpressure", "+test=cap", "+test=run_stop", "+test=reset_core", "+test=reset_fab", "+test=overrun"]},
+            "plusargs": ["+test=workload", "+test=tables", "+test=sources", "+test=framing", "+test=backpressure", "+test=cap", "+test=run_stop", "+test=reset_core", "+test=reset_fab", "+test=overrun",
+                         "+test=restart", "+test=host_timing"]},
   "spec": "doc/specification.rst",
   "model": "model/srs_model.py",
   "macros": ["fakeram7_256x32", "fakeram7_64x256", "fakeram7_128x64", "fakeram_256x64"],
diff -ruN -x cases -x __pycache__ pristine/model/circuits.py edit/model/circuits.py
--- pristine/model/circuits.py	2026-12-28 04:31:50.585509711 +0000
+++ edit/model/circuits.py	2026-12-28 04:30:48.334985867 +0000
@@ -275,6 +275,29 @@
     return c
 
 
+def switch_mesh(nodes=12, devices=32, dt=1e-6):
+    """Nodes 1 to 12 with 1 S to ground, Norton sources on nodes 1 to 8, and 32 diodes and IGBTs among them.
+
+    Devices stored on have v_f = -20 V and the others v_f = 20 V, so sources of a few amperes hold the
+    stored pattern, 0x5294A529, and a step with the IGBTs' gates set to their regions makes no update.
+    """
+    c = Circuit("switch_mesh", dt)
+    for k in range(nodes):
+        if k < 8:
+            c.source(f"n{k + 1}", 1.0)
+        else:
+            c.resistor(f"n{k + 1}", "0", 1.0)
+    for d in range(devices):
+        anode = f"n{d % nodes + 1}"
+        cathode = "0" if d % 3 == 0 else f"n{(5 * d + 3) % nodes + 1}"
+        if cathode == anode:
+            cathode = "0"
+        on = (7 * d) % 5 < 2
+        kind = srs.IGBT if d % 4 == 1 else srs.DIODE
+        c.add_device(kind, anode, cathode, 0.1, 1e-3, -20.0 if on else 20.0, region=int(on))
+    return c
+
+
 def condition_report(circuit):
     _, _, cond = circuit.tables()
     return f"{circuit.name}: {len(circuit.node_names)} nodes, {len(circuit.devices)} devices, " \
diff -ruN -x cases -x __pycache__ pristine/model/make_cases.py edit/model/make_cases.py
--- pristine/model/make_cases.py	2026-12-28 04:31:50.585717600 +0000
+++ edit/model/make_cases.py	2026-12-28 04:32:21.879232816 +0000
@@ -42,6 +42,7 @@
         self.in_sweep = False
         self.unsettled = False
         self.pending_reset = None
+        self.part = None
         # Tables whose content the model knows, so that a reload writes only the words that differ
         self.z_known = [False] * 3
         self.devices_known = False
@@ -56,6 +57,8 @@
         self.emit("# " + text)
 
     def label(self, text):
+        if self.part is not None:
+            text = f"{self.part}/{text}"
         self.emit("M " + text.replace(" ", "_"))
 
     def access_cycles(self, addr):
@@ -134,6 +137,38 @@
         self.emit("A")
         self.cycles += 700
 
+    def wait_after_take(self, cycles):
+        """The next access is offered once cycles have passed since the edge that took the last one."""
+        self.emit(f"CT {cycles:x}")
+        self.cycles += cycles
+
+    def refused_train(self, addr):
+        """Device table accesses back to back from addr on, until step_in_ready rises. The tile is
+        running, so each is refused and changes nothing."""
+        if self.tile.idle or self.tile.read(addr)[1] != srs.SLVERR:
+            raise AssertionError(f"{self.name}: TR while the model would take a table access")
+        self.emit(f"TR {addr:04x}")
+        self.cycles += 400
+
+    def read_until(self, addr, value, mask=0xFFFFFFFF):
+        self.emit(f"RP {addr:04x} {value:08x} {mask:08x}")
+        self.cycles += PASS_CYCLES
+
+    def hold_flags(self, mask):
+        """STATUS read back to back through the step in flight. The bench judges the bits of mask."""
+        self.emit(f"H {mask:x}")
+
+    def begin_part(self, name):
+        """A part of the run that starts from reset and loads every table word again, so that its lines
+        also make a case of their own."""
+        self.emit(f"PART {name}")
+        if self.part is not None:
+            self.reset("c")
+        self.part = name
+        self.z_known = [False] * 3
+        self.devices_known = False
+        self.elements_known = [False, False]
+
     def end(self):
         self.emit("Q")
 
@@ -1336,6 +1371,182 @@
     return case
 
 
+def run_restart():
+    case = Case("restart", seed=21)
+    circuit = circuits.switch_mesh()
+    gates = sum(1 << d for d, dev in enumerate(circuit.devices) if dev["kind"] == srs.IGBT and dev["region"])
+
+    def sources(n):
+        return [f32(2.0 * math.sin(0.7 * n + i)) for i in range(8)]
+
+    case.label("setup")
+    case.setup(circuit, node_mask=0x003F, device_mask=0xFFFF)
+    case.load(circuit)
+    case.start()
+    pattern = case.tile.pattern
+    case.packet(gates, sources(0))
+    case.drain()
+
+    # The bench fails unless IDLE rises within the sweep below
+    case.label("length of the stop")
+    case.wait_ready()
+    case.write(srs.CTRL, 0)
+    case.read_until(srs.STATUS, srs.IDLE, srs.IDLE)
+    case.start()
+
+    # IDLE rises about 130 cycles after the edge that takes the CTRL = 0 write. The RUN write moves one
+    # cycle a pass from inside the region write-back to past its end, and the table accesses after it run
+    # on until step_in_ready rises, so in some passes one meets the cycle in which the stop ends.
+    case.label("restart during the write-back")
+    for n, wait in enumerate(range(0x60, 0x90)):
+        case.wait_ready()
+        case.write(srs.CTRL, 0)
+        case.wait_after_take(wait)
+        case.write(srs.CTRL, 1)
+        case.refused_train(srs.DEVICE_BASE + 4 * (n % 512))
+        case.read(srs.REGION_LO)
+        case.read(srs.REGION_HI)
+        result = case.packet(gates, sources(n + 1))
+        assert result.updates == 0 and case.tile.pattern == pattern
+        case.drain()
+
+    case.label("region fields after the restarts")
+    case.stop()
+    for w in range(16):
+        for j in (3, 7):
+            case.read(srs.DEVICE_BASE + 32 * w + 4 * j)
+    case.end()
+    return case
+
+
+def cap_write_part(case):
+    circuit = circuits.diode_bank(4)
+    swinging = [f32(-1.25)] * 4
+
+    case.label("setup")
+    case.setup(circuit, node_mask=0x0003, device_mask=0x0003)
+    case.load(circuit)
+    case.start()
+
+    # Every diode changes region at every evaluation, so each round has four updates. ITER_CAP is written
+    # once UPDATE_COUNT shows the updates ahead of the given evaluation, which is then under way.
+    for evaluation, value in ((3, 1), (3, 2), (3, 0), (2, 1), (3, 3), (3, 5)):
+        case.label(f"cap {value} written in evaluation {evaluation}")
+        case.write(srs.ITER_CAP, 8)
+        case.write(srs.UPDATE_COUNT, 0)
+        case.tile.cap_write = (evaluation, value)
+        result = case.packet(0, swinging)
+        assert result.iterations == max(evaluation, value, 1) and result.nonconv
+        case.read_until(srs.UPDATE_COUNT, result.counts[evaluation - 2])
+        case.write(srs.ITER_CAP, value)
+        case.drain()
+        case.read(srs.UPDATE_COUNT)
+        case.read(srs.ITER_CAP)
+        case.read(srs.STATUS, mask=0x1F)
+        case.write(srs.STATUS, srs.NONCONV)
+
+    case.label("cap kept")
+    case.write(srs.ITER_CAP, 4)
+    result = case.packet(0, swinging)
+    assert result.iterations == 4
+    case.drain()
+    case.stop()
+
+
+def flag_timing_part(case):
+    circuit = circuits.diode_bank(16)
+    swinging = [f32(-1.25)] * 16
+    quiet = [f32(-2.0)] * 16
+    flags = srs.NONCONV | srs.ILL_COND | srs.LIMIT
+
+    # Every update is ill-conditioned and reaches UPDATE_LIMIT, and only those two bits drive irq
+    case.label("setup")
+    case.setup(circuit, node_mask=0x0001)
+    case.write(srs.ITER_CAP, 6)
+    case.write(srs.UPDATE_LIMIT, 0)
+    case.write(srs.DENOM_MIN, f32(1e3))
+    case.write(srs.IRQ_ENABLE, srs.ILL_COND | srs.LIMIT)
+    case.load(circuit)
+    case.start()
+    case.packet(0, quiet)
+    case.drain()
+
+    # The bench reads at the bound only where an earlier step of the same length gives the commit ahead.
+    # Each packet starts a fixed time after a read, and one a cycle later, so the commit falls on both
+    # phases of cfg_clk.
+    for title, cap, delay in (("long step", 6, 0), ("short step", 2, 0), ("short step again", 2, 0),
+                              ("short step a cycle later", 2, 1)):
+        case.label(title)
+        case.write(srs.ITER_CAP, cap)
+        case.wait_ready()
+        case.read(srs.STATUS, mask=0x1F)
+        case.wait_after_take(0x10 + delay)
+        result = case.packet(0, swinging)
+        assert result.ill and result.limit and result.nonconv
+        case.hold_flags(flags)
+        case.drain()
+        case.read(srs.STATUS, mask=0x1F)
+        case.write(srs.STATUS, flags)
+    case.stop()
+
+
+def framing_timing_part(case):
+    circuit = circuits.diode_bank(4)
+    pair = f32(1.5) | (f32(1.5) << 32)
+    early = [(0, 0)] + [(pair, 0)] * 3 + [(pair, 1)]
+    late = [(0, 0)] + [(pair, 0)] * 5 + [(pair, 1)]
+    # FRAMING is left to the bench, which knows the edge of the ending beat
+    mask = 0x1F & ~srs.FRAMING
+
+    case.label("setup")
+    case.load(circuit)
+    case.write(srs.SOURCE_BEATS, 5)
+    for i in range(10):
+        case.write(srs.SOURCE_NODE + 4 * i, 3)
+    case.write(srs.PROBE_NODE_MASK, 0x0003)
+    case.write(srs.IRQ_ENABLE, srs.FRAMING)
+    case.start()
+
+    # Every source goes to node 3, so the beats wait on the adder. Each packet starts a fixed time after a
+    # read, or a cycle later, so the ending beat falls on both phases of cfg_clk, and the STATUS read moves
+    # one cycle a pass.
+    for title, beats in (("early end", early), ("late end", late)):
+        case.label(title)
+        for delay in (0, 1):
+            for wait in range(17):
+                case.wait_ready()
+                case.read(srs.STATUS, mask=0x1F)
+                case.wait_after_take(0x10 + delay)
+                case.raw_packet(beats)
+                case.wait(wait)
+                case.emit(f"R {srs.STATUS:04x} {case.tile.status() & mask:08x} {mask:08x} 0")
+                case.wait(0x10)
+                case.write(srs.STATUS, srs.FRAMING)
+
+    case.label("step after the dropped packets")
+    case.wait_ready()
+    case.packet(0, [f32(1.5)] * 10)
+    case.drain()
+    case.stop()
+
+
+# Parts of host_timing, each judged on its own at its end
+HOST_PARTS = {
+    "cap_write": cap_write_part,
+    "flag_timing": flag_timing_part,
+    "framing_timing": framing_timing_part,
+}
+
+
+def run_host_timing():
+    case = Case("host_timing", seed=22)
+    for name, part in HOST_PARTS.items():
+        case.begin_part(name)
+        part(case)
+    case.end()
+    return case
+
+
 RUNS = {
     "workload": run_workload,
     "tables": run_tables,
@@ -1347,6 +1558,8 @@
     "reset_core": run_reset_core,
     "reset_fab": run_reset_fab,
     "overrun": run_overrun,
+    "restart": run_restart,
+    "host_timing": run_host_timing,
 }
 
 
diff -ruN -x cases -x __pycache__ pristine/model/srs_model.py edit/model/srs_model.py
--- pristine/model/srs_model.py	2026-12-28 04:31:50.586090869 +0000
+++ edit/model/srs_model.py	2026-12-28 04:30:48.336515810 +0000
@@ -142,6 +142,7 @@
         self.beat_index = 0
         self.discarding = False
         self.frame_masks = (0, 0)
+        self.cap_write = None
 
     # HOST PORT
 
@@ -486,8 +487,12 @@
                 node_error = abs(fp32.to_float(z[i]) - exact[i]) / abs(exact[i])
         return worst / largest, node_error
 
+    # cap_write, when set, is an ITER_CAP write that the host makes while the next step runs, as (evaluation,
+    # value): the decisions from that evaluation on see the value.
     def step(self):
         cap = max(self.iter_cap, 1)
+        cap_write, self.cap_write = self.cap_write, None
+        counts = []
         devices = self.devices()
         bank = self.committed
         working = [(self.committed + 1) % 3, (self.committed + 2) % 3]
@@ -509,9 +514,12 @@
                     self.sticky |= LIMIT
                 bank = dest
                 updates += 1
+            counts.append(self.update_count)
             x = self.solve(bank)
             changed, currents = self.evaluate(devices, x)
             iterations += 1
+            if cap_write is not None and iterations >= cap_write[0]:
+                cap = max(cap_write[1], 1)
         nonconv = bool(changed)
         if nonconv:
             self.sticky |= NONCONV
@@ -523,6 +531,7 @@
         frame = self.frame(iterations, updates, nonconv, ill_step, limit_step, x, currents)
         result = StepResult(self.step_count, iterations, updates, nonconv, ill_step, limit_step, frame, x,
                             currents, self.gates)
+        result.counts = counts
         self.step_count = (self.step_count + 1) & 0xFFFFFFFF
 
         self.history_update(x)
diff -ruN -x cases -x __pycache__ pristine/tb/kokopu_srs_tb.sv edit/tb/kokopu_srs_tb.sv
--- pristine/tb/kokopu_srs_tb.sv	2026-12-28 04:31:50.587337612 +0000
+++ edit/tb/kokopu_srs_tb.sv	2026-12-28 04:33:42.739752261 +0000
@@ -35,15 +35,19 @@
   localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h000C;
   localparam logic [15:0] ADDR_SOURCE_BEATS = 16'h0014;
   localparam logic [15:0] ADDR_DEADLINE = 16'h0038;
+  localparam logic [15:0] DEVICE_FIRST = 16'h2000;
+  localparam logic [15:0] DEVICE_BYTES = 16'h0800;
 
   // STATUS bits that are sticky and reach irq, each with its IRQ_ENABLE bit
   localparam logic [6:1] EVENT_BITS = 6'b10_1111;
   localparam int OVERRUN = 6;
+  localparam int FRAMING = 3;
 
   // Case commands
   localparam int OP_W = 0, OP_R = 1, OP_WR = 2, OP_I = 3, OP_P = 4, OP_PX = 5, OP_B = 6, OP_F = 7, OP_E = 8;
   localparam int OP_C = 9, OP_K = 10, OP_X = 11, OP_Z = 12, OP_SWEEP = 13, OP_END = 14, OP_M = 15, OP_Q = 16;
   localparam int OP_SAMPLE = 17, OP_ZK = 18, OP_J = 19, OP_A = 20, OP_WL = 21;
+  localparam int OP_CT = 22, OP_TR = 23, OP_RP = 24, OP_H = 25, OP_PART = 26;
 
   // PORTS
   logic core_clk = 1'b0;
@@ -134,6 +138,7 @@
 
   // RUN SETTINGS
   string test_name = "workload";
+  string part_name = "";       // the run's name, or that of the part under way
   string case_path = "";
   int unsigned seed = 0;
   real period_ns = 1.111;
@@ -257,6 +262,11 @@
         "J": begin code = OP_J; wanted = 1; end
         "A": begin code = OP_A; wanted = 1; end
         "WL": begin code = OP_WL; wanted = 2; end
+        "CT": begin code = OP_CT; wanted = 2; end
+        "TR": begin code = OP_TR; wanted = 2; end
+        "RP": begin code = OP_RP; wanted = 4; end
+        "H": begin code = OP_H; wanted = 2; end
+        "PART": begin code = OP_PART; wanted = 2; end
         "SWEEP": begin code = OP_SWEEP; wanted = 3; end
         "SAMPLE": begin code = OP_SAMPLE; wanted = 3; end
         "END": begin code = OP_END; wanted = 1; end
@@ -274,7 +284,7 @@
           fail($sformatf("%s: Z takes c, f or b", case_path));
         end
         a = 64'(which[0]);
-      end else if (code != OP_M) begin
+      end else if (code != OP_M && code != OP_PART) begin
         case (wanted)
           1: count = $sscanf(text, "%s", word);
           2: count = $sscanf(text, "%s %h", word, a);
@@ -293,7 +303,12 @@
       op_b.push_back(b);
       op_c.push_back(c);
       op_d.push_back(d);
-      op_text.push_back(code == OP_M ? trimmed(text.substr(1, text.len() - 1)) : "");
+      op_text.push_back(code == OP_M ? trimmed(text.substr(1, text.len() - 1)) :
+                        code == OP_PART ? trimmed(text.substr(4, text.len() - 1)) : "");
+      if (code == OP_PART && op_text[op_text.size() - 1] == "") begin
+        host_line = number;
+        fail($sformatf("%s: PART takes a name", case_path));
+      end
       if (code == OP_Q) break;
     end
     $fclose(file);
@@ -329,6 +344,11 @@
           joined = 1'b1;
           index++;
         end
+        OP_PART: begin
+          if (in_sweep) fail("PART inside a SWEEP block");
+          if (!joined) fail("PART before the J of a ZK");
+          index++;
+        end
         OP_SWEEP, OP_SAMPLE: begin
           if (in_sweep) fail("SWEEP blocks do not nest");
           in_sweep = 1'b1;
@@ -395,6 +415,9 @@
   int transactions_cut = 0;
   bit background_reset = 1'b0;
   longint status_clear_cycle = -1;
+  bit ready_held = 1'b0;            // bready and rready at 1, for accesses back to back
+  longint last_take = -NOT_YET;     // edge that took the last AXI4-Lite transaction
+  longint previous_take = -NOT_YET;
 
   // PROBE STATE
   logic [63:0] expected_beat[$];
@@ -445,6 +468,27 @@
   int reached_kept = 0;             // a write of 1 at or just before the commit, OVERRUN kept
   int reached_cleared = 0;          // a write of 1 just after OVERRUN landed, which cleared it
 
+  // STATUS NEAR ITS EVENTS
+  localparam int NEAR_EVENT = 16;   // core_clk cycles after an event in which STATUS reads are counted
+  longint framing_edge = -NOT_YET;  // edge that took the beat ending the last misframed packet
+  bit framing_late = 1'b0;
+  int framing_reads [2][NEAR_EVENT + 1];   // STATUS reads by packet end (early, late) and cycles after it
+  bit flags_watch = 1'b0;           // H in progress
+  logic [6:1] flags_mask = '0;
+  longint flags_start = 0;
+  longint flags_commit = -1;        // commit edge of the watched step, from its header
+  longint flags_first_read = NOT_YET;     // answer edge of the first read showing a bit of the mask
+  logic [31:0] flags_first_data = '0;
+  longint flags_first_irq = NOT_YET;      // first cfg_clk edge with irq at 1
+  int flags_reads = 0;
+  int flags_bound_reads [2];        // a read taken at the first cfg_clk edge of the bound, by commit phase
+  longint flags_latency = 0;        // last beat to commit of the watched step
+  int train_accesses[$];            // table accesses refused after each RUN write of a TR
+  longint spacing_least = NOT_YET;  // RUN writes ahead of a TR, after the transaction before them
+  longint spacing_most = -1;
+  longint poll_missed = -1;         // takes of the last RP's last read that missed and of the one that
+  longint poll_matched = -1;        // matched, after the edge that took the transaction before it
+
   // CORE RESET EFFECTS
   // Called at the assertion of core_rst_n: frames in the buffer and any packet in flight are lost.
   function automatic void drop_core_state();
@@ -573,6 +617,7 @@
       if (last) begin
         discarding = 1'b0;
         status_event(6'b000100);
+        framing_ended(1'b1);
       end
     end else if (packet_beat == source_beats) begin
       packet_beat = 0;
@@ -581,11 +626,24 @@
     end else if (last) begin
       packet_beat = 0;
       status_event(6'b000100);
+      framing_ended(1'b0);
     end else begin
       packet_beat++;
     end
   endfunction
 
+  // Only an event whose bound is judged counts, so an event near a write that clears STATUS does not.
+  function automatic void framing_ended(input bit late);
+    if (status_due[FRAMING] != core_cycle + STATUS_DELAY) return;
+    framing_edge = core_cycle;
+    framing_late = late;
+  endfunction
+
+  function automatic void count_framing_read();
+    longint after = core_cycle - framing_edge;
+    if (after >= 0 && after <= NEAR_EVENT) framing_reads[framing_late][after]++;
+  endfunction
+
   // STATUS BOUND
   // A STATUS bit reads 1 from at most four cfg_clk cycles after its event. An event close behind a
   // write that clears STATUS is not judged, because the write may land after it.
@@ -766,6 +824,58 @@
     if (missing != "") fail({"the case did not reach:", missing});
   endfunction
 
+  // Called at the end of the run and of each part, for the part that ends
+  function automatic void report_near_events();
+    string counts [2];
+    string missing = "";
+    int fewest;
+    int most;
+    if (train_accesses.size() > 0) begin
+      fewest = train_accesses[0];
+      most = train_accesses[0];
+      foreach (train_accesses[k]) begin
+        if (train_accesses[k] < fewest) fewest = train_accesses[k];
+        if (train_accesses[k] > most) most = train_accesses[k];
+      end
+      $display("%s: %0d table trains after a RUN write, %0d to %0d accesses each, all refused", part_name,
+               train_accesses.size(), fewest, most);
+    end
+    if (part_name == "restart") begin
+      $display("%s: IDLE read 0 %0d and 1 %0d cycles after the CTRL = 0 write, RUN written %0d to %0d cycles after it",
+               part_name, poll_missed, poll_matched, spacing_least, spacing_most);
+      if (!(spacing_least < poll_missed && poll_matched < spacing_most)) missing = {missing, " end-of-stop"};
+    end
+    for (int late = 0; late < 2; late++) begin
+      counts[late] = "";
+      for (int after = 0; after <= NEAR_EVENT; after++)
+        counts[late] = {counts[late], $sformatf(" %0d", framing_reads[late][after])};
+    end
+    if (part_name == "framing_timing") begin
+      $display("%s: STATUS reads 0 to %0d cycles after an early end:%s", part_name, NEAR_EVENT, counts[0]);
+      $display("%s: STATUS reads 0 to %0d cycles after a late end:%s", part_name, NEAR_EVENT, counts[1]);
+      if (framing_reads[0][STATUS_DELAY] == 0) missing = {missing, " early-end-bound"};
+      if (framing_reads[1][STATUS_DELAY] == 0) missing = {missing, " late-end-bound"};
+    end
+    if (part_name == "flag_timing") begin
+      $display("%s: reads at the first edge of the bound, commit on a cfg_clk edge %0d, between %0d", part_name,
+               flags_bound_reads[1], flags_bound_reads[0]);
+      if (flags_bound_reads[1] == 0) missing = {missing, " bound-commit-on-edge"};
+      if (flags_bound_reads[0] == 0) missing = {missing, " bound-commit-between"};
+    end
+    if (missing != "") fail({"the case did not reach:", missing});
+  endfunction
+
+  function automatic void clear_near_events();
+    framing_edge = -NOT_YET;
+    foreach (framing_reads[late, after]) framing_reads[late][after] = 0;
+    flags_bound_reads = '{0, 0};
+    train_accesses.delete();
+    spacing_least = NOT_YET;
+    spacing_most = -1;
+    poll_missed = -1;
+    poll_matched = -1;
+  endfunction
+
   function automatic void measure_step(input logic [63:0] header);
     longint latency;
     int updates = int'(header[47:40]);
@@ -788,6 +898,26 @@
     measured_iterations.push_back(iterations);
   endfunction
 
+  // H: nothing of the mask may show before the commit, and the header's flags are due four cfg_clk
+  // cycles after it. The commit is three cycles before the header of a measured step.
+  function automatic void watch_flags_header(input logic [63:0] header);
+    logic [6:1] raised = {2'b00, header[50], 1'b0, header[49:48]} & flags_mask;
+    if (!flags_watch || flags_commit >= 0) return;
+    if (!(pending_start.size() > 0 && pending_eligible[0] && pending_low_edges[0] == ready_low_edges))
+      fail("H needs a step whose latency is measured");
+    flags_commit = core_cycle - HEADER_DELAY;
+    flags_latency = flags_commit - pending_start[0];
+    if (flags_first_read <= flags_commit)
+      fail($sformatf("STATUS read %h answered at core cycle %0d, before the commit at %0d (%0d after the last beat)",
+                     flags_first_data, flags_first_read, flags_commit, flags_first_read - pending_start[0]));
+    if (flags_first_irq <= flags_commit && (enable_high & ~flags_mask) == '0)
+      fail($sformatf("irq 1 at core cycle %0d, before the commit at %0d, with IRQ_ENABLE at most %b", flags_first_irq,
+                     flags_commit, enable_high));
+    if (status_clear_cycle < pending_start[0])
+      for (int b = 1; b <= 4; b++)
+        if (raised[b]) status_due[b] = flags_commit + STATUS_DELAY;
+  endfunction
+
   function automatic void take_probe_beat();
     logic [63:0] judged = frame_beat == 0 ? OVERRUN_FLAG : 64'h0;   // header bit 51, judged at the offer
     if (expected_length.size() == 0)
@@ -821,6 +951,7 @@
             status_event({2'b00, probe_data[50], 1'b0, probe_data[49:48]});
           status_high[4:1] = status_high[4:1] | {probe_data[50], 1'b0, probe_data[49:48]};
           judge_overrun(probe_data);
+          watch_flags_header(probe_data);
           measure_step(probe_data);
         end
         if (probe_ready) take_probe_beat();
@@ -868,6 +999,9 @@
     end
   end
 
+  always @(posedge cfg_clk)
+    if (flags_watch && flags_commit < 0 && irq && flags_first_irq == NOT_YET) flags_first_irq = core_cycle;
+
   // Shadow updates, called by the host at the edges where a transaction is taken and answered
   function automatic void write_taken_shadow(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb);
     if ({addr[15:2], 2'b00} == ADDR_DEADLINE) deadline_taken(data, strb);
@@ -963,6 +1097,8 @@
       if (++waited > AXI_WAIT) fail($sformatf("write of %h to %h not taken in %0d cfg_clk cycles", data, addr, AXI_WAIT));
     end while (!(s_axil_awready && s_axil_wready && core_rst_n));
     write_taken_shadow(addr, data, strb);
+    previous_take = last_take;
+    last_take = core_cycle;
     @(negedge core_clk);
     s_axil_awvalid = 1'b0;
     s_axil_wvalid = 1'b0;
@@ -971,7 +1107,7 @@
     s_axil_wstrb = 4'($urandom);
     waited = 0;
     forever begin
-      s_axil_bready = $urandom_range(0, 3) != 0;
+      s_axil_bready = ready_held || $urandom_range(0, 3) != 0;
       @(posedge cfg_clk);
       if (core_resets != resets) begin
         s_axil_bready = 1'b0;
@@ -1018,6 +1154,9 @@
     quiet = !events_possible();
     overrun_quiet = !overrun_open();
     apply_status_due();
+    previous_take = last_take;
+    last_take = core_cycle;
+    if ({addr[15:2], 2'b00} == ADDR_STATUS) count_framing_read();
     set_at_take = status_low;
     may_at_take = status_high;
     @(negedge core_clk);
@@ -1025,7 +1164,7 @@
     s_axil_araddr = 16'($urandom);
     waited = 0;
     forever begin
-      s_axil_rready = $urandom_range(0, 3) != 0;
+      s_axil_rready = ready_held || $urandom_range(0, 3) != 0;
       @(posedge cfg_clk);
       if (core_resets != resets) begin
         s_axil_rready = 1'b0;
@@ -1190,6 +1329,122 @@
     end while (!data[0]);
   endtask
 
+  // Device table accesses back to back until step_in_ready rises, a read and a write of 0 to each word in
+  // turn. They follow a write that sets RUN, so every one must be refused.
+  task automatic table_train(input logic [15:0] first);
+    logic [15:0] addr = first;
+    logic [31:0] data;
+    logic [1:0] resp;
+    bit cut;
+    int accesses = 0;
+    longint start = core_cycle;
+    if (last_take - previous_take < spacing_least) spacing_least = last_take - previous_take;
+    if (last_take - previous_take > spacing_most) spacing_most = last_take - previous_take;
+    ready_held = 1'b1;
+    while (!step_in_ready) begin
+      axi_read(addr, data, resp, cut);
+      if (cut) fail("a table access cut by a core reset");
+      if (resp != 2'b10 || data != '0)
+        fail($sformatf("read of %h after the RUN write: rresp %0d and %h, expected SLVERR and 0", addr, resp, data));
+      axi_write(addr, 32'h0, 4'hF, resp, cut);
+      if (cut) fail("a table access cut by a core reset");
+      if (resp != 2'b10)
+        fail($sformatf("write of 0 to %h after the RUN write: bresp %0d, expected SLVERR", addr, resp));
+      accesses += 2;
+      addr = DEVICE_FIRST + (addr + 16'h4 - DEVICE_FIRST) % DEVICE_BYTES;
+      if (core_cycle - start > STEP_WAIT) fail($sformatf("step_in_ready still 0 after %0d cycles", STEP_WAIT));
+    end
+    ready_held = 1'b0;
+    train_accesses.push_back(accesses);
+  endtask
+
+  task automatic read_until(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask);
+    logic [31:0] data;
+    logic [1:0] resp;
+    bit cut;
+    longint start = core_cycle;
+    longint prior = last_take;
+    poll_missed = -1;
+    do begin
+      axi_read(addr, data, resp, cut);
+      if (cut || resp != 2'b00) fail($sformatf("read of %h answered %0d", addr, resp));
+      if (core_cycle - start > STEP_WAIT)
+        fail($sformatf("read of %h: %h under mask %h not seen in %0d cycles, last %h", addr, value, mask, STEP_WAIT,
+                       data));
+      if ((data & mask) != (value & mask)) poll_missed = last_take - prior;
+    end while ((data & mask) != (value & mask));
+    poll_matched = last_take - prior;
+  endtask
+
+  // STATUS back to back from a packet's last beat to the header of its step, then once at the first cfg_clk
+  // edge of the bound after the commit and on to 24 cycles after it. The monitor judges the reads.
+  // A read takes about ten cycles, so one in flight at the header would miss the bound. The reads therefore
+  // stop short of the commit where an earlier measured step with the same U and I predicts it, and the
+  // bound read is offered as many cfg_clk edges ahead as the slave took to take the earlier reads.
+  task automatic hold_flags(input logic [6:1] mask);
+    logic [31:0] data;
+    logic [1:0] resp;
+    bit cut;
+    logic [63:0] header;
+    longint predicted = NOT_YET;
+    longint offered;
+    longint first_edge;
+    int take_edges = 1;
+    longint bound_edge;
+    longint bound_take = -1;
+    int cfg_phase = int'(last_take % 2);
+
+    if (expected_length.size() == 0 || pending_start.size() == 0) fail("H without a step in flight");
+    header = expected_beat[expected_beat.size() - expected_length[expected_length.size() - 1]];
+    foreach (measured_latency[k])
+      if (measured_updates[k] == int'(header[47:40]) && measured_iterations[k] == int'(header[39:32]))
+        predicted = pending_start[pending_start.size() - 1] + measured_latency[k] - HEADER_DELAY;
+    flags_watch = 1'b1;
+    flags_mask = mask;
+    flags_start = core_cycle;
+    flags_commit = -1;
+    flags_first_read = NOT_YET;
+    flags_first_irq = NOT_YET;
+    flags_reads = 0;
+    ready_held = 1'b1;
+
+    // Up to the commit
+    while (flags_commit < 0 && core_cycle < predicted - 24) begin
+      offered = core_cycle;
+      axi_read(ADDR_STATUS, data, resp, cut);
+      if (cut || resp != 2'b00) fail($sformatf("STATUS read answered %0d", resp));
+      flags_reads++;
+      first_edge = (offered + 1) % 2 == cfg_phase ? offered + 1 : offered + 2;
+      take_edges = int'(last_take - first_edge) / 2 + 1;
+      if ((data[6:1] & mask) != '0 && flags_first_read == NOT_YET) begin
+        flags_first_read = core_cycle;
+        flags_first_data = data;
+      end
+      if (core_cycle - flags_start > frame_wait() + STEP_WAIT) fail("H: no header");
+    end
+    while (flags_commit < 0) begin
+      core_cycles(1);
+      if (core_cycle - flags_start > frame_wait() + STEP_WAIT) fail("H: no header");
+    end
+
+    // From the bound on
+    bound_edge = flags_commit + STATUS_DELAY;
+    if (bound_edge % 2 != cfg_phase) bound_edge++;
+    offered = bound_edge - 2 * take_edges + 1;
+    if (core_cycle < offered) core_cycles(offered - core_cycle);
+    while (core_cycle < flags_commit + 24) begin
+      axi_read(ADDR_STATUS, data, resp, cut);
+      if (cut || resp != 2'b00) fail($sformatf("STATUS read answered %0d", resp));
+      if (bound_take < 0) bound_take = last_take - flags_commit;
+      if (last_take == bound_edge) flags_bound_reads[flags_commit % 2 == cfg_phase]++;
+      flags_reads++;
+    end
+    ready_held = 1'b0;
+    flags_watch = 1'b0;
+    $display("%s: H, %0d STATUS reads, commit %0d cycles after the last beat, first read after it taken %0d cycles later",
+             part_name, flags_reads, flags_latency, bound_take);
+  endtask
+
   task automatic run_case();
     int index = 0;
     logic [31:0] data;
@@ -1293,6 +1548,23 @@
           $display("%s: DEADLINE %0d, from the last count %0d", test_name, data, last_count);
           index++;
         end
+        OP_CT: begin
+          if (core_cycle < last_take + longint'(op_a[index]))
+            core_cycles(last_take + longint'(op_a[index]) - core_cycle);
+          index++;
+        end
+        OP_TR: begin
+          table_train(op_a[index][15:0]);
+          index++;
+        end
+        OP_RP: begin
+          read_until(op_a[index][15:0], op_b[index][31:0], op_c[index][31:0]);
+          index++;
+        end
+        OP_H: begin
+          hold_flags(op_a[index][6:1]);
+          index++;
+        end
         OP_SWEEP, OP_SAMPLE: begin
           sweep_start = index + 1;
           sweep_first = op_a[index];
@@ -1321,6 +1593,13 @@
           host_label = op_text[index];
           index++;
         end
+        OP_PART: begin
+          report_near_events();
+          clear_near_events();
+          part_name = op_text[index];
+          host_label = part_name;
+          index++;
+        end
         OP_Q: return;
         default: fail("a beat line outside a packet or frame");
       endcase
@@ -1442,6 +1721,7 @@
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    part_name = test_name;
     if (!$value$plusargs("case=%s", case_path)) case_path = {`CASE_DIR, test_name, ".txt"};
     if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
     void'($value$plusargs("stride=%d", stride));
@@ -1475,6 +1755,7 @@
              test_name, steps_total, beats_checked, measured_latency.size(), transactions_cut);
     if (test_name == "workload") report_figures();
     report_deadline();
+    report_near_events();
     $display("BENCH PASS");
     $finish;
   end
