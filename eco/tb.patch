--- a/tb/channelizer_tb.sv
+++ b/tb/channelizer_tb.sv
@@ -959,6 +959,39 @@
     check_case_counters(0, "after the case");
   endtask
 
+  // the case again behind two restarts of its first block
+  // Each restart comes after an odd number of beats, the second one while the overlap is copied,
+  // so the beat with in_sob arrives while the first half of a word waits for its second.
+  task automatic test_blocks();
+    int first_cut;
+    int second_cut;
+    int prefix_beats;
+
+    run_case(0, 0);
+
+    first_cut = 1 + 2 * test_below(SEGMENT_INPUT_BEATS / 2);
+    second_cut = 1 + 2 * test_below(32);
+    prefix_beats = first_cut + SEGMENT_INPUT_BEATS + second_cut;
+    $display("blocks: in_sob after %0d beats of a first segment and after %0d beats of a second one",
+             first_cut, second_cut);
+    for (int i = expected_count - 1; i >= 0; i--) begin
+      expected_words[i + SEGMENT_OUTPUT_BEATS] = expected_words[i];
+    end
+    expect_block(0, expected_count + SEGMENT_OUTPUT_BEATS);
+    start_input(0, first_cut, 0, 1'b0);
+    wait_input_done();
+    start_input(0, SEGMENT_INPUT_BEATS + second_cut, 0, 1'b0);
+    wait_input_done();
+    start_input(0, input_count, 0, 1'b0);
+    wait_input_done();
+    wait_output_done();
+    wait_core_cycles(300);
+    wait_idle("after the cut blocks");
+    check_counters(2 * expected_input_beats + prefix_beats,
+                   2 * expected_output_beats + SEGMENT_OUTPUT_BEATS, 2 * expected_segments + 1,
+                   2 * expected_discarded + 2, 2 * expected_saturations, "after the cut blocks");
+  endtask
+
   task automatic test_workload();
     int segments;
     int first;
@@ -1564,6 +1597,103 @@
     result.data = write ? new_value : result.data;
   endtask
 
+  // a core reset pulse shorter than the minimum, at a cycle and offset after a write's address phase
+  task automatic short_reset_in_write(input logic [15:0] address, input logic [31:0] data,
+                                      input int cycle, input real offset, input real width,
+                                      output ahb_result_t result);
+    real moment;
+    fork
+      ahb_transfer(1'b1, address, data, SIZE_WORD, 1'b0, result);
+      begin
+        @(negedge hclk);
+        @(posedge hclk);
+        @(posedge core_clk);
+        moment = real'(cycle) * core_period + offset;
+        for (int attempt = 0; attempt < 20; attempt++) begin
+          if (clear_of_edges($realtime + moment) && clear_of_edges($realtime + moment + width)) begin
+            break;
+          end
+          moment = moment + 0.007;
+        end
+        #(moment);
+        core_rst_n = 1'b0;
+        #(width);
+        core_rst_n = 1'b1;
+        -> core_reset_released;
+      end
+    join
+  endtask
+
+  // A write answered ERROR must have no effect and one answered OKAY must have taken effect, but a
+  // reset that reaches the register at or after the write's edge clears it again and sets
+  // STATUS.reset_seen. CONTROL is set to 1 before each trial, so that the reset shows too.
+  task automatic short_resets_across_writes(input int length);
+    real widths [3];
+    real offset;
+    int cycles;
+    int refused;
+    int written;
+    int cleared;
+    bit status_write;
+    logic [31:0] control;
+    logic [31:0] status;
+    ahb_result_t result;
+    string where;
+
+    widths[0] = 0.1;
+    widths[1] = 1.5 * core_period;
+    widths[2] = 8.5 * core_period;
+    cycles = $rtoi($ceil(real'(length) * HCLK_PERIOD / core_period)) + 1;
+    refused = 0;
+    written = 0;
+    cleared = 0;
+    foreach (widths[w]) begin
+      for (int target = 0; target < 2; target++) begin
+        status_write = target == 1;
+        for (int cycle = 0; cycle < cycles; cycle++) begin
+          for (int step = 0; step < 4; step++) begin
+            offset = 0.03 + real'(step) * (core_period - 0.16) / 3.0;
+            write_register(CONTROL, 32'h1);
+            short_reset_in_write(status_write ? STATUS : CONTROL, 32'h2, cycle, offset, widths[w],
+                                 result);
+            wait (core_rst_n === 1'b1);
+            repeat (8) @(negedge hclk);
+            read_register(CONTROL, control);
+            read_register(STATUS, status);
+            where = $sformatf("%s write with a core reset of %0.3f ns at cycle %0d + %0.3f ns",
+                              status_write ? string'("STATUS") : string'("CONTROL"), widths[w], cycle,
+                              offset);
+            if (result.aborted) begin
+              fail({"bridge_resets: ", where, " was cut"});
+            end else if (result.error) begin
+              refused++;
+              if (control !== 32'h0 || status[1] !== 1'b1) begin
+                fail($sformatf("bridge_resets: %s got ERROR and left CONTROL %h STATUS %h", where,
+                               control, status));
+              end
+            end else if (!status_write && control === 32'h2 && status[1] === 1'b1) begin
+              written++;
+            end else if (status_write && control === 32'h0 && status[1] === 1'b0) begin
+              written++;
+            end else if (control === 32'h0 && status[1] === 1'b1) begin
+              cleared++;
+            end else begin
+              fail($sformatf("bridge_resets: %s got OKAY and left CONTROL %h STATUS %h", where,
+                             control, status));
+            end
+          end
+        end
+      end
+    end
+    $display("bridge_resets: %0d writes with a short core reset, %0d ERROR with no effect",
+             refused + written + cleared, refused);
+    $display("bridge_resets: %0d OKAY with the new value, %0d OKAY and cleared by the reset", written,
+             cleared);
+    if (refused == 0 || written == 0 || cleared == 0) begin
+      fail("bridge_resets: the short core resets missed part of the write's window");
+    end
+  endtask
+
   task automatic test_bridge_resets();
     logic [31:0] parameters;
     logic [31:0] value;
@@ -1707,6 +1837,10 @@
         end
       end
     end
+
+    // control register writes with core resets shorter than the minimum
+    short_resets_across_writes(length[1]);
+    write_register(CONTROL, 32'h0);
   endtask
 
   initial begin
@@ -1792,8 +1926,10 @@
       test_workload();
     end else if (test_name == "stalls") begin
       run_case(1, 1);
-    end else if (test_name == "blocks" || test_name == "fullscale" || test_name == "tones" ||
-                 test_name == "leading" || test_name == "short") begin
+    end else if (test_name == "blocks") begin
+      test_blocks();
+    end else if (test_name == "fullscale" || test_name == "tones" || test_name == "leading" ||
+                 test_name == "short") begin
       run_case(0, 0);
     end else if (test_name == "registers") begin
       test_registers();
