diff -ruN a/tb/sulafat_trk_tb.sv b/tb/sulafat_trk_tb.sv
--- a/tb/sulafat_trk_tb.sv
+++ b/tb/sulafat_trk_tb.sv
@@ -72,6 +72,7 @@
 
   // run settings
   string       test_name = "workload";
+  string       case_dir = "tests/cases/";
   int unsigned seed = 1;
   real         core_period = 13.333;
   real         obs_offset = 0.0;
@@ -154,6 +155,7 @@
   int          record_pointer [2];
   int          response_pointer [2];
   int          records_seen [2];
+  int          flag_reads_matched [2];
   bit          store_loaded [2];
   bit          store_exact [2];
   bit          store_skip [2];
@@ -406,9 +408,9 @@
       start_record(data);
     end
     if (record_checked && data !== record_expect[record_index]) begin
-      report_error($sformatf("%s: word %0d of record %08h is %08h, expected %08h",
+      report_error($sformatf("%s: word %0d of record %08h is %08h, expected %08h%s",
                              store_case[record_store], record_index, record_expect[0], data,
-                             record_expect[record_index]));
+                             record_expect[record_index], response_name(record_expect[0])));
       record_checked = 1'b0;
     end
     if (last !== (record_index == record_length - 1)) begin
@@ -422,6 +424,43 @@
     ->word_taken;
   endfunction
 
+  // What a response answers, for the messages
+  function automatic string response_name(logic [31:0] header);
+    string verb;
+    string name;
+    if (header[31:28] != 4'h3 && header[31:28] != 4'h4) begin
+      return "";
+    end
+    case (header[15:8])
+      8'h01: verb = "write of";
+      8'h02: verb = "read of";
+      8'h03: return $sformatf(", track read %02h", header[7:0]);
+      8'h04: return ", clear counters";
+      default: return $sformatf(", opcode %02h", header[15:8]);
+    endcase
+    case (header[7:0])
+      8'h00: name = "leak shift";
+      8'h01: name = "peak threshold";
+      8'h02: name = "birth threshold";
+      8'h03: name = "gate";
+      8'h04: name = "death limit";
+      8'h05: name = "phase gain shift";
+      8'h06: name = "frequency gain shift";
+      8'h07: name = "the settings-changed flag";
+      8'h08: name = "the block counter";
+      8'h09: name = "the malformed-block counter";
+      8'h0a: name = "the stray-beat counter";
+      8'h0b: name = "the bad-packet counter";
+      8'h0c: name = "the dropped-record counter";
+      default: name = "an unlisted index";
+    endcase
+    return $sformatf(", %s %s (%02h)", verb, name, header[7:0]);
+  endfunction
+
+  function automatic bit is_flag_read(logic [31:0] header);
+    return header[31:28] == 4'h3 && header[15:0] == 16'h0207;
+  endfunction
+
   function automatic int expected_length(logic [3:0] kind);
     case (kind)
       4'h1: return RECORD_WORDS;
@@ -477,9 +516,9 @@
       return;
     end
     if (expected_word(is_response, store, pointer) !== header) begin
-      report_error($sformatf("%s: header %08h, expected %08h (%s word %0d)", store_case[store], header,
+      report_error($sformatf("%s: header %08h, expected %08h (%s word %0d)%s", store_case[store], header,
                              expected_word(is_response, store, pointer), stream_name(is_response),
-                             pointer));
+                             pointer, response_name(expected_word(is_response, store, pointer))));
     end else begin
       record_checked = 1'b1;
       for (int i = 0; i < record_length; i++) begin
@@ -521,6 +560,9 @@
     int latency;
     in_record = 1'b0;
     records_whole++;
+    if (record_checked && is_flag_read(record_expect[0])) begin
+      flag_reads_matched[record_store]++;
+    end
     if (record_type == 4'h1 || record_type == 4'h2) begin
       block = records_seen[record_store];
       records_seen[record_store]++;
@@ -564,7 +606,7 @@
     int count;
     string path;
     store = store_loaded[current_store] ? 1 - current_store : current_store;
-    path = {"tests/cases/", name, ".stim"};
+    path = {case_dir, name, ".stim"};
     stim_memory[0] = 40'hff_ffff_ffff;
     $readmemh(path, stim_memory);
     stim_count = stim_memory[0][31:0];
@@ -572,12 +614,12 @@
       report_error($sformatf("cannot read %s", path));
       stim_count = 0;
     end
-    read_words({"tests/cases/", name, ".rec"}, count);
+    read_words({case_dir, name, ".rec"}, count);
     record_total[store] = count;
     for (int i = 0; i < count; i++) begin
       record_memory[store][i] = word_buffer[i + 1];
     end
-    read_words({"tests/cases/", name, ".rsp"}, count);
+    read_words({case_dir, name, ".rsp"}, count);
     response_total[store] = count;
     for (int i = 0; i < count; i++) begin
       response_memory[store][i] = word_buffer[i + 1];
@@ -585,6 +627,7 @@
     record_pointer[store] = 0;
     response_pointer[store] = 0;
     records_seen[store] = 0;
+    flag_reads_matched[store] = 0;
     store_exact[store] = exact;
     store_skip[store] = 1'b0;
     store_closed_at[store] = 1.0e30;
@@ -745,12 +788,36 @@
                                store_case[store], record_pointer[store], record_total[store],
                                response_pointer[store], response_total[store]));
       end
+      check_flag_reads(store);
     end
     $display("%s: %0d blocks, %0d packets, %0d stray beats taken; %0d record and %0d response words checked",
              store_case[store], blocks_taken, packets_taken, strays_taken, record_pointer[store],
              response_pointer[store]);
   endtask
 
+  // Every read of the settings-changed flag in an exact case must be answered as expected.
+  function automatic void check_flag_reads(int store);
+    int reads;
+    int pointer;
+    reads = 0;
+    pointer = 0;
+    while (pointer < response_total[store]) begin
+      if (is_flag_read(response_memory[store][pointer])) begin
+        reads++;
+      end
+      pointer += word_count(response_memory[store][pointer]);
+    end
+    if (reads == 0) begin
+      return;
+    end
+    $display("%s: %0d of %0d reads of the settings-changed flag answered as expected", store_case[store],
+             flag_reads_matched[store], reads);
+    if (flag_reads_matched[store] != reads) begin
+      report_error($sformatf("%s: %0d of %0d reads of the settings-changed flag answered as expected",
+                             store_case[store], flag_reads_matched[store], reads));
+    end
+  endfunction
+
   // tests
   task automatic run_plain(string name);
     initial_reset(10 * core_period);
@@ -795,11 +862,25 @@
     run_plain("backpressure");
   endtask
 
+  // A quiet core reset once the last case has drained, then the next case
+  task automatic core_reset_case(string name);
+    #3;
+    assert_resets(1'b1, 1'b0);
+    #(10 * core_period);
+    start_case(name, 1'b1);
+    core_rst_n = 1'b1;
+    drain(60000);
+  endtask
+
   // Responses and records meet at the FIFO while the port drains unevenly.
+  // The settings_flag case ends with the flag set, and the reset before its
+  // post case must clear it.
   task automatic run_packets();
     obs_mode = OBS_RANDOM;
     obs_ready_percent = 70;
     run_plain("packets");
+    core_reset_case("settings_flag");
+    core_reset_case("settings_flag_post");
   endtask
 
   // Stall the observable side until the core refuses more traffic.
@@ -895,12 +976,7 @@
     if (records_whole == whole_before) begin
       report_error("no whole record delivered after the observable reset");
     end
-    #3;
-    assert_resets(1'b1, 1'b0);
-    #(10 * core_period);
-    start_case("obs_reset_post", 1'b1);
-    core_rst_n = 1'b1;
-    drain(60000);
+    core_reset_case("obs_reset_post");
   endtask
 
   task automatic run_both_resets();
@@ -980,6 +1056,7 @@
   // main sequence
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", case_dir));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", core_period));
     show_cycles = $test$plusargs("show_cycles");
@@ -1002,6 +1079,7 @@
       record_pointer[store] = 0;
       response_pointer[store] = 0;
       records_seen[store] = 0;
+      flag_reads_matched[store] = 0;
     end
     configured = 1'b1;
     $display("test %s, seed %0d, core_clk %0.3f ns, obs_clk 20 ns offset by %0.2f ns", test_name, seed, core_period,
