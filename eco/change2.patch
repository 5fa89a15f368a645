--- a/rtl/ppmd_regs.sv
+++ b/rtl/ppmd_regs.sv
@@ -60,8 +60,11 @@
 
   // Registers and samples of the core domain
   logic        irq_status;
+  logic        irq_failure;
   logic        irq_enable;
   logic        done_event;
+  logic        failure_event;
+  logic        failure_clear;
   logic        toggle_seen;
   logic        sample_busy;
   logic        sample_decoded;
@@ -185,11 +188,28 @@
     end
   end
 
+  // Set on a codeword that ends undecoded, clear on a written 1, setting wins
+  // status_decoded changes at the clk edge that toggles done_toggle, so it already holds the
+  // finished codeword's flag while done_event is high.
+  assign failure_event = done_event & ~status_decoded;
+  assign failure_clear = write_byte0 && write_index == ADDR_IRQ_STATUS && wdata[1];
+
+  always_ff @(posedge aclk or negedge rst_n) begin
+    if (!rst_n) begin
+      irq_failure <= 1'b0;
+    end else if (failure_event) begin
+      irq_failure <= 1'b1;
+    end else if (failure_clear) begin
+      irq_failure <= 1'b0;
+    end
+  end
+
+  // The failure flag has no enable bit
   always_ff @(posedge aclk or negedge rst_n) begin
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= irq_status & irq_enable;
+      irq <= (irq_status & irq_enable) | irq_failure;
     end
   end
 
@@ -200,7 +220,7 @@
       ADDR_SCALE: read_value = {24'd0, scale};
       ADDR_ITER_LIMIT: read_value = {28'd0, iter_limit};
       ADDR_STATUS: read_value = {24'd0, sample_iters, 2'b00, sample_decoded, sample_busy};
-      ADDR_IRQ_STATUS: read_value = {31'd0, irq_status};
+      ADDR_IRQ_STATUS: read_value = {30'd0, irq_failure, irq_status};
       ADDR_IRQ_ENABLE: read_value = {31'd0, irq_enable};
       ADDR_COUNTS: read_value = {sample_framing, sample_finished};
       default: read_value = 32'd0;
--- a/model/ppmd_model.py
+++ b/model/ppmd_model.py
@@ -304,6 +304,17 @@
     posterior: np.ndarray
     trace: list
 
+    @property
+    def failed(self):
+        # Ended at the limit with a nonzero syndrome in the parity pass
+        return not self.decoded
+
+
+def failure_flag(flag, failed_finish, clear):
+    """Return IRQ_STATUS[1] after one aclk edge: a failed finish sets it, a written 1 clears it, and
+    the set wins when both come at the same edge."""
+    return bool(failed_finish or (flag and not clear))
+
 
 def decode(counts, scale, limit=MAX_ITERATIONS, trace=False):
     """Decode one codeword of (256, 16) slot counts.
--- a/tb/ppmd_tb.sv
+++ b/tb/ppmd_tb.sv
@@ -223,6 +223,7 @@
   int stat_done = 0;
   int counts_base = 0;
   logic irq_enabled = 1'b0;
+  logic failure_pending = 1'b0;
 
   // per-codeword results for the decoded-word check
   int sequence_code [MAX_SEQUENCE];
@@ -297,7 +298,7 @@
       "mid": limit = 60000;
       "hard": limit = 90000;
       "limit1": limit = 30000;
-      "limits": limit = 50000;
+      "limits": limit = 150000;
       "scale": limit = 90000;
       "stalls": limit = 150000;
       "resets": limit = 150000;
@@ -584,6 +585,7 @@
 
   // forget every codeword in flight
   task automatic clear_expectations();
+    failure_pending = 1'b0;
     expect_out.delete();
     expect_status.delete();
     out_done = 0;
@@ -780,17 +782,24 @@
     int code;
     logic level;
     longint clear_edge;
+    logic [31:0] irq_expected;
     ordinal = stat_done;
+
+    // a failed codeword sets bit 1, which stays set until it is cleared
+    if (expect_status.size() > 0 && !expect_decoded(expect_status[0]))
+      failure_pending = 1'b1;
+    irq_expected = {30'h0, failure_pending, 1'b1};
     axi_read(ADDR_IRQ_STATUS, irq_status);
-    if (irq_status != 32'h1) begin
-      fail($sformatf("IRQ_STATUS %h, expected 1 after a finish", irq_status));
+    if (irq_status != irq_expected) begin
+      fail($sformatf("IRQ_STATUS %h, expected %h after a finish", irq_status, irq_expected));
       if (!irq_status[0])
         return;
     end
     axi_read(ADDR_STATUS, status);
     axi_read(ADDR_COUNTS, counts);
-    axi_write(ADDR_IRQ_STATUS, 32'h1);
+    axi_write(ADDR_IRQ_STATUS, 32'h3);
     clear_edge = last_write_edge;
+    failure_pending = 1'b0;
 
     // check the counts and the status fields
     if (counts[15:0] != 16'(counts_base + ordinal + 1))
@@ -1892,6 +1901,296 @@
   endtask
 
   // ------------------------------------------------------------------
+  // decode failure flag
+
+  localparam int RESET_LEADS [4] = '{300, 2, 1, 0};
+
+  int sends = 0;
+  longint set_offset [2] = '{-1, -1};
+  longint write_latency = -1;
+  longint read_latency = -1;
+
+  // queue a codeword just after an aclk edge once the block is idle, and return that edge
+  task automatic send_aligned(input int code, output longint send_edge);
+    wait_aclk(8);
+    @(posedge aclk);
+    send_edge = aclk_cycle;
+    #(DRIVE_DELAY);
+    send_codeword(code);
+    sends++;
+  endtask
+
+  // return the aclk edge that set IRQ_STATUS[1], seen as the rise of irq with IRQ_ENABLE clear
+  task automatic watch_failure_set(input longint limit_edges, output longint set_edge);
+    longint start;
+    start = aclk_cycle;
+    set_edge = -1;
+    while (aclk_cycle - start < limit_edges) begin
+      @(posedge aclk);
+      if (irq) begin
+        set_edge = aclk_cycle - 2;
+        return;
+      end
+    end
+  endtask
+
+  // drive a write by hand so that it is accepted at the target edge, and return the edge it was
+  task automatic write_at_edge(input longint target, input logic [7:0] address, input logic [31:0] data,
+                               output longint accepted);
+    longint drive_edge;
+    drive_edge = target - (write_latency < 0 ? 3 : write_latency);
+    do
+      @(posedge aclk);
+    while (aclk_cycle < drive_edge);
+    #(DRIVE_DELAY);
+    s_axi_awaddr = address;
+    s_axi_wdata = data;
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    do
+      @(posedge aclk);
+    while (!(s_axi_awready && s_axi_wready) && aclk_cycle - drive_edge < 20);
+    accepted = aclk_cycle;
+    #(DRIVE_DELAY);
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_bready = 1'b1;
+    do
+      @(posedge aclk);
+    while (!s_axi_bvalid && aclk_cycle - accepted < 20);
+    #(DRIVE_DELAY);
+    s_axi_bready = 1'b0;
+    if (write_latency < 0)
+      write_latency = accepted - drive_edge;
+  endtask
+
+  // drive a read by hand so that it is accepted at the target edge, and return that edge and the data
+  task automatic read_at_edge(input longint target, input logic [7:0] address, output longint accepted,
+                              output logic [31:0] data);
+    longint drive_edge;
+    drive_edge = target - (read_latency < 0 ? 3 : read_latency);
+    do
+      @(posedge aclk);
+    while (aclk_cycle < drive_edge);
+    #(DRIVE_DELAY);
+    s_axi_araddr = address;
+    s_axi_arvalid = 1'b1;
+    do
+      @(posedge aclk);
+    while (!s_axi_arready && aclk_cycle - drive_edge < 20);
+    accepted = aclk_cycle;
+    #(DRIVE_DELAY);
+    s_axi_arvalid = 1'b0;
+    s_axi_rready = 1'b1;
+    do
+      @(posedge aclk);
+    while (!s_axi_rvalid && aclk_cycle - accepted < 20);
+    data = s_axi_rdata;
+    #(DRIVE_DELAY);
+    s_axi_rready = 1'b0;
+    if (read_latency < 0)
+      read_latency = accepted - drive_edge;
+  endtask
+
+  // read the status of a codeword finished without the status reader, then IRQ_STATUS
+  task automatic take_finish(input logic [31:0] irq_expected, input string what);
+    logic [31:0] status;
+    int code;
+    wait_outputs(stat_done + 1, 20000);
+    wait_aclk(4);
+    code = expect_status.pop_front();
+    axi_read(ADDR_STATUS, status);
+    if (status[1] != expect_decoded(code) || int'(status[7:4]) != expect_iterations(code))
+      fail($sformatf("%s: STATUS decoded %0b after %0d iterations, model decoded %0b after %0d",
+                     code_name(code), status[1], status[7:4], expect_decoded(code), expect_iterations(code)));
+    if (stat_done < MAX_SEQUENCE) begin
+      stat_seen[stat_done] = 1'b1;
+      stat_decoded[stat_done] = status[1];
+    end
+    check_decoded_word(stat_done);
+    stat_done++;
+    expect_register(ADDR_IRQ_STATUS, irq_expected, what);
+    $display("codeword %s %0s, IRQ_STATUS %h", code_name(code), status[1] ? "decoded" : "failed", irq_expected);
+  endtask
+
+  // hold rst_n low for the minimum length from now, between clock edges, and forget what was in flight
+  task automatic reset_now(input string what);
+    rst_n = 1'b0;
+    $display("reset %s at clk cycle %0d", what, clk_cycle);
+    slot_restart = 1'b1;
+    wait_clk(MINIMUM_RESET_CLK);
+    clear_expectations();
+    slot_taken = 0;
+    sends = 0;
+    #(DRIVE_DELAY);
+    rst_n = 1'b1;
+    wait_clk(16);
+    expect_register(ADDR_IRQ_STATUS, 32'h0, {"IRQ_STATUS after a reset ", what});
+    expect_register(ADDR_COUNTS, 32'h0, {"COUNTS after a reset ", what});
+    if (irq)
+      fail({"irq high after a reset ", what});
+  endtask
+
+  // writes that leave IRQ_STATUS[1] set, then the one that clears it: address, data, strobe, IRQ_STATUS after
+  localparam int FLAG_WRITES = 6;
+  localparam logic [7:0] FLAG_WRITE_ADDRESS [FLAG_WRITES] = '{8'h10, 8'h10, 8'h10, 8'h14, 8'h10, 8'h10};
+  localparam logic [31:0] FLAG_WRITE_DATA [FLAG_WRITES] = '{32'h1, 32'h2, 32'h0, 32'h2, 32'hFFFFFFFD, 32'h2};
+  localparam logic [3:0] FLAG_WRITE_STROBE [FLAG_WRITES] = '{4'hF, 4'hE, 4'hF, 4'hF, 4'hF, 4'h1};
+  localparam logic [31:0] FLAG_WRITE_AFTER [FLAG_WRITES] = '{32'h2, 32'h2, 32'h2, 32'h2, 32'h2, 32'h0};
+
+  task automatic test_failure();
+    int failing;
+    int corrected;
+    int early;
+    int code;
+    int parity;
+    longint send_edge;
+    longint set_edge;
+    longint accepted;
+    longint target;
+    longint planned;
+    longint read_edge;
+    logic [31:0] data;
+    logic [31:0] read_expected;
+    logic level;
+    load_set(SET_LIMITS);
+
+    // take a failed, a corrected and an early codeword of the same limit and scale
+    failing = -1;
+    corrected = -1;
+    early = -1;
+    for (int k = SET_SIZE[SET_LIMITS] - 1; k >= 0; k--) begin
+      code = code_of(SET_LIMITS, k);
+      if (expect_limit(code) != 2)
+        continue;
+      if (!expect_decoded(code))
+        failing = code;
+      else if (expect_first_converged(code) == 0)
+        corrected = code;
+      else
+        early = code;
+    end
+    if (failing < 0 || corrected < 0 || early < 0 || expect_scale(corrected) != expect_scale(failing)
+        || expect_scale(early) != expect_scale(failing)) begin
+      fail("the limits set lacks a failed, a corrected or an early codeword at limit 2 with one scale");
+      return;
+    end
+    configure(expect_scale(failing), 2, 1'b0);
+
+    // set at the limit, seen on irq with IRQ_ENABLE clear, once for each slot buffer
+    step = "failure: set at the limit";
+    for (int i = 0; i < 2; i++) begin
+      parity = sends % 2;
+      send_aligned(failing, send_edge);
+      watch_failure_set(4000, set_edge);
+      if (set_edge < 0) begin
+        fail("IRQ_STATUS[1] never raised irq after a failed codeword");
+        return;
+      end
+      set_offset[parity] = set_edge - send_edge;
+      $display("buffer %0d: IRQ_STATUS[1] set %0d aclk edges after the codeword was queued", parity,
+               set_offset[parity]);
+      take_finish(32'h3, "IRQ_STATUS after a failed codeword");
+
+      // clear bit 0, write what must not clear bit 1, then clear it
+      for (int w = 0; w < FLAG_WRITES; w++) begin
+        axi_write(FLAG_WRITE_ADDRESS[w], FLAG_WRITE_DATA[w], FLAG_WRITE_STROBE[w]);
+        expect_irq_change(last_write_edge, 1'b1, FLAG_WRITE_AFTER[w][1],
+                          $sformatf("write %0d of %h to %h", w, FLAG_WRITE_DATA[w], FLAG_WRITE_ADDRESS[w]));
+        expect_register(ADDR_IRQ_STATUS, FLAG_WRITE_AFTER[w],
+                        $sformatf("IRQ_STATUS after write %0d of %h to %h", w, FLAG_WRITE_DATA[w],
+                                  FLAG_WRITE_ADDRESS[w]));
+      end
+      expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writing its reserved bit 1");
+    end
+    if (set_offset[0] != set_offset[1])
+      $display("note: the flag is set at another offset for each slot buffer");
+
+    // not set by codewords decoded at the limit, and kept over them once set, also with IRQ_ENABLE set
+    step = "failure: decoded codewords";
+    for (int i = 0; i < 4; i++) begin
+      code = i == 2 ? failing : i % 2 == 0 ? corrected : early;
+      if (i == 2)
+        axi_write(ADDR_IRQ_ENABLE, 32'h1);
+      send_aligned(code, send_edge);
+      while (out_done < stat_done + 1 && aclk_cycle - send_edge < 4000) begin
+        @(posedge aclk);
+        if (irq && i < 2)
+          fail($sformatf("irq high while %s is decoded with IRQ_ENABLE clear", code_name(code)));
+      end
+      take_finish(i < 2 ? 32'h1 : 32'h3, $sformatf("IRQ_STATUS after codeword %0d of the sticky check", i));
+      axi_write(ADDR_IRQ_STATUS, i < 2 ? 32'h3 : 32'h1);
+      expect_irq_change(last_write_edge, i >= 2, i >= 2, "IRQ_STATUS[0] cleared");
+    end
+    axi_write(ADDR_IRQ_STATUS, 32'h2);
+    expect_irq_change(last_write_edge, 1'b1, 1'b0, "IRQ_STATUS[1] cleared after bit 0");
+    axi_write(ADDR_IRQ_ENABLE, 32'h0);
+
+    // a clear and a read of IRQ_STATUS, each accepted one edge before, at or after the set
+    step = "failure: clear and read against the set";
+    for (int offset = -1; offset <= 1; offset++)
+      for (int read_offset = -1; read_offset <= 1; read_offset++) begin
+        parity = sends % 2;
+        send_aligned(failing, send_edge);
+        planned = send_edge + set_offset[parity];
+        target = planned + offset;
+        fork
+          write_at_edge(target, ADDR_IRQ_STATUS, 32'h3, accepted);
+          read_at_edge(planned + read_offset, ADDR_IRQ_STATUS, read_edge, data);
+          watch_failure_set(set_offset[parity] + 8, set_edge);
+        join
+        $display("clear accepted %0d and read %0d aclk edges from the planned set, read %h", accepted - planned,
+                 read_edge - planned, data);
+
+        // expect the bits from before the set up to its edge
+        read_expected = read_offset <= 0 ? 32'h0 : 32'h3;
+        if (accepted != target || read_edge != planned + read_offset)
+          fail($sformatf("clear accepted at aclk edge %0d and read at %0d, %0d and %0d were planned", accepted,
+                         read_edge, target, planned + read_offset));
+        else if (data != read_expected)
+          fail($sformatf("IRQ_STATUS read %0d aclk edges from the set returned %h, expected %h, clear at offset %0d",
+                         read_offset, data, read_expected, offset));
+        if (set_edge != planned)
+          fail($sformatf("IRQ_STATUS[1] seen set at aclk edge %0d, %0d planned, clear at offset %0d", set_edge,
+                         planned, offset));
+        irq_at_edge(planned + 2, level);
+        if (!level)
+          fail($sformatf("irq low one aclk cycle after the set, clear at offset %0d", offset));
+        irq_at_edge(planned + 3, level);
+        if (level != (offset <= 0))
+          fail($sformatf("irq %0b two aclk cycles after the set, clear at offset %0d", level, offset));
+        take_finish(offset <= 0 ? 32'h3 : 32'h0,
+                    $sformatf("IRQ_STATUS after a clear at offset %0d from the set", offset));
+        axi_write(ADDR_IRQ_STATUS, 32'h3);
+      end
+
+    // reset with the flag set, then during decoding up to the edge of the set, and decode after each
+    step = "failure: resets";
+    for (int i = 0; i <= $size(RESET_LEADS) + 1; i++) begin
+      configure(expect_scale(failing), 2, 1'b0);
+      parity = sends % 2;
+      send_aligned(failing, send_edge);
+      if (i == 0 || i > $size(RESET_LEADS)) begin
+        take_finish(32'h3, i == 0 ? "IRQ_STATUS before the resets" : "IRQ_STATUS after the resets");
+        if (i > 0)
+          break;
+        reset_now("with IRQ_STATUS[1] set");
+      end else begin
+        target = send_edge + set_offset[parity] - RESET_LEADS[i - 1];
+        do
+          @(posedge aclk);
+        while (aclk_cycle < target);
+        wait_clk(1);
+        #(DRIVE_DELAY);
+        reset_now($sformatf("one clk cycle after aclk edge %0d from the set", -RESET_LEADS[i - 1]));
+      end
+    end
+    axi_write(ADDR_IRQ_STATUS, 32'h3);
+    check_counts(1, 0);
+  endtask
+
+  // ------------------------------------------------------------------
   // main
 
   initial begin : main
@@ -1932,7 +2231,10 @@
         test_model_set(SET_HARD);
       end
       "limit1": test_model_set(SET_LIMIT1);
-      "limits": test_limits();
+      "limits": begin
+        test_limits();
+        test_failure();
+      end
       "scale": test_scale();
       "stalls": test_stalls();
       "resets": test_resets();
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -352,6 +352,28 @@
         assert not result.converged and result.iterations == used
 
 
+@pytest.mark.parametrize("flag, failed_finish, clear, after", [
+    (0, 0, 0, 0), (0, 0, 1, 0), (0, 1, 0, 1), (0, 1, 1, 1),
+    (1, 0, 0, 1), (1, 0, 1, 0), (1, 1, 0, 1), (1, 1, 1, 1)])
+def test_failure_flag(flag, failed_finish, clear, after):
+    assert model.failure_flag(flag, failed_finish, clear) == after
+
+
+def test_failure_only_at_limit_with_nonzero_syndrome():
+    rng = np.random.default_rng(20)
+    failed = 0
+    for signal, limit in ((4.5, 2), (2.9, 4), (6.0, 1)):
+        for _ in range(6):
+            info = random_info(rng)
+            _, counts = model.transmit(info, signal, 0.5, rng)
+            result = model.decode(counts, model.scale_for(signal, 0.5), limit=limit)
+            nonzero = model.syndrome(model.hard(result.posterior)).any()
+            assert result.failed == (result.iterations == limit and not result.converged and nonzero)
+            failed += result.failed
+    print(f"{failed}/18 codewords failed")
+    assert failed > 0
+
+
 def test_output_words():
     bits = np.zeros(512, dtype=np.uint8)
     bits[[0, 31, 32, 511]] = 1
