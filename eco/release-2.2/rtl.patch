diff -u a/rxc_header_log.sv b/rxc_header_log.sv
--- a/rtl/rxc_header_log.sv
+++ b/rtl/rxc_header_log.sv
@@ -60,6 +60,8 @@
   // counts and then selected, to keep the adders off the path from the record inputs.
   logic [6:0] held;
   logic [2:0] room;
+  logic       log_empty;
+  logic [2:0] room_now;
   logic [2:0] stage_count_next;
   logic [6:0] ram_count_next;
   logic [7:0][2:0] room_choice;
@@ -77,9 +79,7 @@
       held_after       = held + 7'(count) - 7'(head_pop);
       log_room_after   = 7'(ENTRIES) - held_after;
       stage_room_after = 3'(STAGES) - (stage_count + 3'(count) - 3'(ram_write));
-      if (!cfg_mhr_en) begin
-        room_choice[count] = (held_after == 7'd0) ? 3'd1 : 3'd0;
-      end else if (log_room_after < 7'(stage_room_after)) begin
+      if (log_room_after < 7'(stage_room_after)) begin
         room_choice[count] = log_room_after[2:0];
       end else begin
         room_choice[count] = stage_room_after;
@@ -87,6 +87,12 @@
     end
   end
 
+  // The register keeps the room with Multiple Header Recording Enable set. With the enable clear
+  // the room needs only the counts, so it is formed in the cycle, and a change of the enable
+  // applies from the cycle after the write.
+  assign log_empty = (ram_count == '0) && (stage_count == '0);
+  assign room_now  = cfg_mhr_en ? room : {2'b0, log_empty};
+
   // Acceptance in source order
   logic [SOURCES-1:0]      accept;
   logic [SOURCES-1:0][2:0] order;
@@ -98,10 +104,10 @@
     ahead = '0;
     for (int source = 0; source < SOURCES; source++) begin
       order[source]  = ahead;
-      accept[source] = record_valid[source] && (ahead < room);
+      accept[source] = record_valid[source] && (ahead < room_now);
       ahead          = ahead + 3'(record_valid[source]);
     end
-    accept_count = (ahead < room) ? ahead : room;
+    accept_count = (ahead < room_now) ? ahead : room_now;
     overflow     = cfg_mhr_en && |(record_valid & ~accept);
   end
 
diff -u a/rxc_tlp_parser_back.sv b/rxc_tlp_parser_back.sv
--- a/rtl/rxc_tlp_parser_back.sv
+++ b/rtl/rxc_tlp_parser_back.sv
@@ -97,6 +97,17 @@
     return merged;
   endfunction
 
+  // ECRC Check Enable as it stood when the starts now in decode were served. The slots reach
+  // decode two cycles after the serve. The enable is low through reset, which clears both stages.
+  logic [1:0] ecrc_en_history;
+  logic       ecrc_en_at_serve;
+
+  always_ff @(posedge clk) begin
+    ecrc_en_history <= {ecrc_en_history[0], cfg_ecrc_en};
+  end
+
+  assign ecrc_en_at_serve = ecrc_en_history[1];
+
   // Decode of header DW0
   entry_t [3:0]     decode_entry;
   logic [3:0]       decode_ends;
@@ -150,7 +161,7 @@
                                   (configuration && dw[9:0] != 10'd1);
       decode_entry[j].vc      = cfg_tcvc_map[dw[23:21]];
       decode_entry[j].fcpe    = !decode_entry[j].malformed && decode_entry[j].vc && !cfg_vc1_en;
-      decode_entry[j].checked = digest && cfg_ecrc_en;
+      decode_entry[j].checked = digest && ecrc_en_at_serve;
 
       size       = {8'd0, decode_entry[j].header_length} + decode_entry[j].length + {10'd0, digest};
       end_offset = {8'd0, slot_pos[j]} + {1'b0, size};
