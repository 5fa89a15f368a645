--- a/rtl/ppmd_ctrl.sv
+++ b/rtl/ppmd_ctrl.sv
@@ -43,6 +43,8 @@
   logic [3:0] iters_next;
   logic       begin_codeword;
   logic       iteration_done;
+  logic       early_iteration;
+  logic       converged;
   logic       stop_converged;
   logic       stop_limit;
   logic       finish;
@@ -55,12 +57,17 @@
   // Decide after each LDPC iteration
   assign iteration_done = (state == LDPC) & ldpc_done;
   assign iters_next = iters + 4'd1;
-  assign stop_converged = iteration_done & ldpc_converged;
-  assign stop_limit = iteration_done & ~ldpc_converged & (iters_next >= limit);
+  assign stop_converged = iteration_done & converged;
+  assign stop_limit = iteration_done & ~converged & (iters_next >= limit);
+
+  // Ignore convergence in global iterations 1 and 2
+  // At a limit of 1 or 2 the codeword then ends with the parity pass, which keeps its own result.
+  assign early_iteration = (iters < 4'd2) & ~ldpc_parity_only;
+  assign converged = ldpc_converged & ~early_iteration;
 
   // Finish on convergence or after the parity pass
   assign finish = stop_converged | ((state == PARITY) & ldpc_done);
-  assign finish_decoded = ldpc_converged;
+  assign finish_decoded = converged;
   assign finish_iters = (state == PARITY) ? iters : iters_next;
 
   // Sequence the passes
@@ -97,7 +104,7 @@
         LDPC: begin
           if (ldpc_done) begin
             iters <= iters_next;
-            if (ldpc_converged) begin
+            if (converged) begin
               state <= IDLE;
             end else if (stop_limit) begin
               state <= PARITY;
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -69,8 +69,31 @@
     return accept
 
 
+def outcome(result):
+    # Name how a codeword ends at its limit
+    if 1 <= result.first_converged < model.EARLIEST_STOP:
+        return "early"
+    if result.decoded and not result.converged:
+        return "corrected"
+    return "decoded" if result.decoded else "failed"
+
+
+def quota_by_outcome(counts):
+    # Accept up to the given number of codewords of each outcome
+    left = dict(counts)
+
+    def accept(result, _counts):
+        kind = outcome(result)
+        if left.get(kind, 0) == 0:
+            return False
+        left[kind] -= 1
+        return True
+    return accept
+
+
 def same_outcome(a, b):
-    return a.decoded == b.decoded and a.iterations == b.iterations and np.array_equal(a.bits, b.bits)
+    return (a.decoded == b.decoded and a.iterations == b.iterations and a.first_converged == b.first_converged
+            and np.array_equal(a.bits, b.bits))
 
 
 WARMUP_STEPS = 16
@@ -118,8 +141,8 @@
 def clean_set(seed):
     channel = Channel(10.0, 0.2)
     rng = np.random.default_rng(seed)
-    cases = draw(rng, channel, 10, lambda r, c: r.decoded and r.iterations <= 2, 8)
-    return cases, f"Ks {channel.signal} Kb {channel.background}, limit 10, decoded in 1 or 2 iterations"
+    cases = draw(rng, channel, 10, lambda r, c: 1 <= r.first_converged <= 2, 8)
+    return cases, f"Ks {channel.signal} Kb {channel.background}, limit 10, zero syndrome after iteration 1 or 2"
 
 
 def mid_set(seed):
@@ -146,6 +169,20 @@
     return cases, f"Ks {channel.signal} Kb {channel.background}, limit 1, 4 decoded and 2 not"
 
 
+def limits_set(seed):
+    # Codewords at the limits below the earliest stop, each decoded with its own limit and scale
+    first = Channel(10.0, 0.2)
+    second = Channel(4.5, 0.5)
+    rng = np.random.default_rng(seed)
+    cases = draw(rng, first, 1, quota_by_outcome({"early": 2}), 2)
+    cases += draw(rng, second, 2, quota_by_outcome({"early": 2, "corrected": 2, "failed": 2}), 6)
+    cases += draw(rng, first, 2, lambda r, c: r.first_converged == 1, 2)
+    return cases, (f"Ks {first.signal} Kb {first.background} at limit 1 (codewords 0 and 1), "
+                   f"Ks {second.signal} Kb {second.background} at limit 2 (2 to 7), zero syndrome in an "
+                   "iteration up to the limit, corrected by the last iteration, or failed, in pairs by outcome, "
+                   f"Ks {first.signal} Kb {first.background} at limit 2 (8 and 9), zero syndrome after iteration 1")
+
+
 def workload_set(seed):
     channel = Channel(2.0, 0.5)
     rng = np.random.default_rng(seed)
@@ -207,6 +244,7 @@
     "workload": (workload_set, 105),
     "scale": (scale_set, 106),
     "fade": (fade_set, 107),
+    "limits": (limits_set, 108),
 }
 
 
@@ -228,7 +266,7 @@
         slots += [f"{word:016x}" for word in model.slot_words(case.counts)]
         result = case.result
         expect += [f"{word:08x}" for word in model.output_words(result.bits)]
-        expect.append(f"{int(result.decoded) << 8 | result.iterations:08x}")
+        expect.append(f"{result.first_converged << 16 | int(result.decoded) << 8 | result.iterations:08x}")
         expect.append(f"{case.limit << 8 | case.scale:08x}")
         info += [f"{word:08x}" for word in model.output_words(case.info)]
     return {
@@ -242,9 +280,10 @@
     iterations = [case.result.iterations for case in cases]
     decoded = sum(case.result.decoded for case in cases)
     by_parity = sum(case.result.decoded and not case.result.converged for case in cases)
+    first = [case.result.first_converged for case in cases]
     errors = [int(np.count_nonzero(case.result.bits != case.info)) for case in cases]
     return (f"{name:9s} {len(cases)} codewords, decoded {decoded}, by parity pass {by_parity}, "
-            f"iterations {iterations}, bit errors {errors}")
+            f"iterations {iterations}, first zero syndrome {first}, bit errors {errors}")
 
 
 def readme_text(rows):
@@ -268,7 +307,8 @@
         "``SET_slots.hex``   256 words of 64 bits per codeword, one symbol each (``slot_data``, slot ``s``",
         "                    in bits ``4s+3..4s``), codewords back to back without framing errors",
         "``SET_expect.hex``  18 words of 32 bits per codeword: the 16 output beats (``dec_data``), then",
-        "                    the decoded flag in bit 8 with the global iterations in bits 3..0, then the",
+        "                    the first global iteration with a zero syndrome in bits 19..16 (0 for none),",
+        "                    the decoded flag in bit 8 and the global iterations in bits 3..0, then the",
         "                    iteration limit in bits 11..8 with the scale in bits 7..0",
         "``SET_info.hex``    16 words of 32 bits per codeword: the transmitted information bits, packed",
         "                    like ``dec_data``",
@@ -289,7 +329,8 @@
         "The ``workload`` set is meant for the throughput run: every codeword runs to the limit of ten",
         "iterations. In the ``scale`` set, software must write the second scale before symbol 0 of",
         "codeword 3 arrives. The ``fade`` set models a short loss of signal, in which no slot of 32",
-        "consecutive symbols counts a photon.",
+        "consecutive symbols counts a photon. The ``limits`` set mixes limits and scales, so software",
+        "writes both before each codeword.",
         "",
     ]
     return "\n".join(lines)
--- a/model/ppmd_model.py
+++ b/model/ppmd_model.py
@@ -13,6 +13,7 @@
 SLOTS = 16
 WINDOW = 16
 MAX_ITERATIONS = 10
+EARLIEST_STOP = 3
 STATE_LIMIT = 2047
 EXTRINSIC_LIMIT = 31
 POSTERIOR_LIMIT = 127
@@ -299,6 +300,7 @@
     decoded: bool
     iterations: int
     converged: bool
+    first_converged: int
     posterior: np.ndarray
     trace: list
 
@@ -308,6 +310,7 @@
 
     With trace set, the result lists ("siso", iteration, posterior, extrinsic) after every SISO pass
     and ("ldpc", iteration, posterior, messages, LdpcResult) after every LDPC iteration.
+    first_converged is the first global iteration whose LDPC iteration converged, or 0.
     """
     limit = clamp_limit(limit)
     metrics = slot_metrics(counts, scale)
@@ -316,6 +319,7 @@
     messages = np.zeros((ENTRIES, CIRCULANT), dtype=np.int64)
     steps = []
     converged = False
+    first_converged = 0
     iterations = 0
     for iteration in range(1, limit + 1):
         iterations = iteration
@@ -336,12 +340,17 @@
         result = ldpc_iteration(posterior, messages, first)
         if trace:
             steps.append(("ldpc", iteration, posterior.copy(), messages.copy(), result))
-        if result.converged:
+        if result.converged and not first_converged:
+            first_converged = iteration
+
+        # Stop on convergence from the third global iteration on; below it only the limit stops
+        if result.converged and iteration >= EARLIEST_STOP:
             converged = True
             break
 
     decoded = converged or parity_pass(posterior)
-    return DecodeResult(hard(posterior[:INFO_BITS]), decoded, iterations, converged, posterior, steps)
+    return DecodeResult(hard(posterior[:INFO_BITS]), decoded, iterations, converged, first_converged, posterior,
+                        steps)
 
 
 def output_words(bits):
--- a/tb/ppmd_tb.sv
+++ b/tb/ppmd_tb.sv
@@ -23,18 +23,20 @@
   localparam int SET_WORKLOAD = 4;
   localparam int SET_SCALE = 5;
   localparam int SET_FADE = 6;
-  localparam int SETS = 7;
-  localparam int MAX_CODEWORDS = 8;
+  localparam int SET_LIMITS = 7;
+  localparam int SETS = 8;
+  localparam int MAX_CODEWORDS = 10;
   localparam int SYMBOLS = 256;
   localparam int BEATS = 16;
   localparam int EXPECT_WORDS = 18;
   localparam int MAX_SEQUENCE = 512;
   localparam int MAX_ERRORS = 20;
   localparam int MINIMUM_RESET_CLK = 8;
+  localparam int EARLIEST_STOP = 3;
   localparam real DRIVE_DELAY = 1.0;
 
-  localparam string SET_NAME [SETS] = '{"clean", "mid", "hard", "limit1", "workload", "scale", "fade"};
-  localparam int SET_SIZE [SETS] = '{8, 8, 6, 6, 6, 6, 3};
+  localparam string SET_NAME [SETS] = '{"clean", "mid", "hard", "limit1", "workload", "scale", "fade", "limits"};
+  localparam int SET_SIZE [SETS] = '{8, 8, 6, 6, 6, 6, 3, 10};
 
   // service modes of the status reader
   localparam int SERVICE_OFF = 0;
@@ -170,6 +172,7 @@
 
   // run settings
   string test_name = "";
+  string cases_dir = "tests/cases";
   int seed = 1;
   int errors = 0;
   string step = "start";
@@ -294,6 +297,7 @@
       "mid": limit = 60000;
       "hard": limit = 90000;
       "limit1": limit = 30000;
+      "limits": limit = 50000;
       "scale": limit = 90000;
       "stalls": limit = 150000;
       "resets": limit = 150000;
@@ -335,6 +339,10 @@
     return int'(expect_memory[code * EXPECT_WORDS + 16][3:0]);
   endfunction
 
+  function automatic int expect_first_converged(input int code);
+    return int'(expect_memory[code * EXPECT_WORDS + 16][19:16]);
+  endfunction
+
   function automatic int expect_limit(input int code);
     return int'(expect_memory[code * EXPECT_WORDS + 17][11:8]);
   endfunction
@@ -358,9 +366,9 @@
       return;
     for (int i = 0; i < MAX_CODEWORDS * EXPECT_WORDS; i++)
       expect_memory[set * MAX_CODEWORDS * EXPECT_WORDS + i] = '0;
-    $readmemh({"tests/cases/", SET_NAME[set], "_slots.hex"}, slot_memory, set * MAX_CODEWORDS * SYMBOLS);
-    $readmemh({"tests/cases/", SET_NAME[set], "_expect.hex"}, expect_memory, set * MAX_CODEWORDS * EXPECT_WORDS);
-    $readmemh({"tests/cases/", SET_NAME[set], "_info.hex"}, info_memory, set * MAX_CODEWORDS * BEATS);
+    $readmemh({cases_dir, "/", SET_NAME[set], "_slots.hex"}, slot_memory, set * MAX_CODEWORDS * SYMBOLS);
+    $readmemh({cases_dir, "/", SET_NAME[set], "_expect.hex"}, expect_memory, set * MAX_CODEWORDS * EXPECT_WORDS);
+    $readmemh({cases_dir, "/", SET_NAME[set], "_info.hex"}, info_memory, set * MAX_CODEWORDS * BEATS);
     count = 0;
     for (int k = 0; k < MAX_CODEWORDS; k++)
       if (expect_limit(code_of(set, k)) != 0)
@@ -541,6 +549,28 @@
     check_decoded_word(ordinal);
   endfunction
 
+  // a zero syndrome before iteration 3 must not end decoding before the limit
+  function automatic void check_early_stop(input int code, input logic [31:0] status);
+    int first;
+    int limit;
+    first = expect_first_converged(code);
+    limit = expect_limit(code);
+    if (first == 0 || first >= EARLIEST_STOP)
+      return;
+    if (limit >= EARLIEST_STOP && int'(status[7:4]) < EARLIEST_STOP)
+      fail($sformatf("%s: zero syndrome after iteration %0d stopped decoding after %0d iterations",
+                     code_name(code), first, status[7:4]));
+    else if (limit < EARLIEST_STOP && (int'(status[7:4]) != limit || !status[1]))
+      fail($sformatf("%s: zero syndrome after iteration %0d at limit %0d ended with STATUS %h",
+                     code_name(code), first, limit, status));
+    else if (limit < EARLIEST_STOP)
+      $display("codeword %s: zero syndrome after iteration %0d, decoded at limit %0d", code_name(code),
+               first, limit);
+    else
+      $display("codeword %s: zero syndrome after iteration %0d, decoding went on to iteration %0d",
+               code_name(code), first, status[7:4]);
+  endfunction
+
   // every codeword reported decoded must carry the transmitted bits
   function automatic void check_decoded_word(input int ordinal);
     if (ordinal >= MAX_SEQUENCE)
@@ -778,6 +808,7 @@
       else
         $display("codeword %0d (%s) finished ok: %0d iterations, %0s", ordinal, code_name(code),
                  status[7:4], status[1] ? "decoded" : "not decoded");
+      check_early_stop(code, status);
       if (ordinal < MAX_SEQUENCE) begin
         stat_seen[ordinal] = 1'b1;
         stat_decoded[ordinal] = status[1];
@@ -915,6 +946,40 @@
     end
   endtask
 
+  // decode the limit1 set, then each codeword of the limits set with its own limit and scale
+  task automatic test_limits();
+    int code;
+    int found;
+    test_model_set(SET_LIMIT1);
+    step = "decode limits";
+    load_set(SET_LIMITS);
+
+    // check that the set holds every zero syndrome that comes before the earliest stop and the limit
+    for (int limit = 1; limit < EARLIEST_STOP; limit++)
+      for (int first = 1; first <= limit; first++) begin
+        found = 0;
+        for (int k = 0; k < SET_SIZE[SET_LIMITS]; k++) begin
+          code = code_of(SET_LIMITS, k);
+          if (expect_limit(code) == limit && expect_first_converged(code) == first)
+            found++;
+        end
+        if (found == 0)
+          fail($sformatf("the limits set holds no codeword at limit %0d with a zero syndrome after iteration %0d",
+                         limit, first));
+        else
+          $display("limits set: %0d codewords at limit %0d with a zero syndrome after iteration %0d", found,
+                   limit, first);
+      end
+
+    // decode each codeword
+    for (int k = 0; k < SET_SIZE[SET_LIMITS]; k++) begin
+      $display("codeword %s: limit %0d, scale %h", code_name(code_of(SET_LIMITS, k)),
+               expect_limit(code_of(SET_LIMITS, k)), expect_scale(code_of(SET_LIMITS, k)));
+      decode_one(code_of(SET_LIMITS, k));
+    end
+    check_counts(SET_SIZE[SET_LIMIT1] + SET_SIZE[SET_LIMITS], 0);
+  endtask
+
   // write the scale and the limit while codewords are received and decoded
   task automatic test_scale();
     int first;
@@ -1845,6 +1910,7 @@
       test_name = "none";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    void'($value$plusargs("cases=%s", cases_dir));
     rng = 32'h2545F491 ^ (seed * 32'h9E3779B9);
     if (rng == 0)
       rng = 1;
@@ -1866,6 +1932,7 @@
         test_model_set(SET_HARD);
       end
       "limit1": test_model_set(SET_LIMIT1);
+      "limits": test_limits();
       "scale": test_scale();
       "stalls": test_stalls();
       "resets": test_resets();
--- a/tests/bench_runs.txt
+++ b/tests/bench_runs.txt
@@ -2,7 +2,7 @@
 +test=clean
 +test=mid
 +test=hard
-+test=limit1
++test=limits
 +test=scale
 +test=stalls +seed=1
 +test=stalls +seed=2
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -234,15 +234,27 @@
 
 # Decoding
 
-def test_noiseless_one_iteration():
+def test_noiseless_runs_to_earliest_stop():
     rng = np.random.default_rng(14)
     for level in (1, 15):
         info = random_info(rng)
         result = model.decode(noiseless_counts(model.encode(info), level), 0x30)
         assert result.decoded and result.converged
-        assert result.iterations == 1
+        assert result.first_converged == 1 and result.iterations == model.EARLIEST_STOP
         assert np.array_equal(result.bits, info)
-    print("noiseless codewords decoded in one iteration")
+    print("noiseless codewords converge in iteration 1 and stop after iteration 3")
+
+
+@pytest.mark.parametrize("limit", [1, 2])
+def test_convergence_below_earliest_stop_ends_at_limit(limit):
+    rng = np.random.default_rng(19)
+    info = random_info(rng)
+    counts = noiseless_counts(model.encode(info), 15)
+    result = model.decode(counts, 0x30, limit=limit, trace=True)
+    assert result.first_converged == 1
+    assert result.iterations == limit and not result.converged and result.decoded
+    assert [step[1] for step in result.trace if step[0] == "ldpc"] == list(range(1, limit + 1))
+    print(f"converged in iteration 1, ended at limit {limit} with the parity pass, decoded")
 
 
 def test_success_rate_good_channel():
@@ -421,7 +433,7 @@
     return lines[0], [int(line, 16) for line in lines[1:] if line.strip()]
 
 
-@pytest.mark.parametrize("name", ["clean", "mid", "hard", "limit1", "workload", "scale"])
+@pytest.mark.parametrize("name", ["clean", "mid", "hard", "limit1", "workload", "scale", "limits"])
 def test_vectors_decode_as_expected(name):
     cases = ROOT / "tests" / "cases"
     slot_header, slots = read_hex(cases / f"{name}_slots.hex")
@@ -437,7 +449,10 @@
         limit = words[17] >> 8 & 0xF
         result = model.decode(model.counts_from_words(slots[256 * k:256 * k + 256]), scale, limit)
         assert model.output_words(result.bits) == words[:16], f"codeword {k}"
-        assert words[16] == (int(result.decoded) << 8 | result.iterations), f"codeword {k}"
+        assert words[16] == (result.first_converged << 16 | int(result.decoded) << 8 | result.iterations), \
+            f"codeword {k}"
+        if 1 <= result.first_converged < model.EARLIEST_STOP:
+            assert result.iterations >= min(limit, model.EARLIEST_STOP), f"codeword {k}"
         if result.decoded:
             assert model.output_words(result.bits) == info[16 * k:16 * k + 16], f"codeword {k}"
     print(f"{name}: {count} codewords match")
