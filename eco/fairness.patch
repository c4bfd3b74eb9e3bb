Fairness ECO: a lane refused in the previous cycle is accepted first

--- a/rtl/sketch/accept_logic.sv
+++ b/rtl/sketch/accept_logic.sv
@@ -18,6 +18,11 @@
   logic [LANES-1:0][LANES-1:0]       competes;
   logic [LANES-1:0][QUEUES-1:0]      fits;
   logic [LANES-1:0]                  refused;
+  logic [LANES-1:0]                  requesting;
+  logic [LANES-1:0]                  refused_last;
+  logic [LANES:1]                    waiting_at_least;
+  logic [QUEUES-1:0]                 room_for_waiting;
+  logic [LANES-1:0]                  waiting_fits;
 
   function automatic int unsigned count_ones(input logic [LANES-1:0] bits);
     int unsigned total;
@@ -60,7 +65,27 @@
     assign refused[lane] = |(request_bank[lane] & ~fits[lane]);
   end
 
-  assign accept = ~refused & {LANES{~hold}};
+  // Count the lanes refused in the previous cycle
+  for (genvar level = 1; level <= LANES; level++) begin : gen_waiting
+    assign waiting_at_least[level] = (count_ones(refused_last) >= level);
+  end
+
+  // Let a waiting lane in when its queues have room for every waiting lane
+  // The waiting lanes are counted on every queue, whichever queues they
+  // request, so that no per-queue count is needed. At most that many of them
+  // take a queue, so it is never overfilled.
+  for (genvar queue = 0; queue < QUEUES; queue++) begin : gen_room_for_waiting
+    assign room_for_waiting[queue] = room_at_least[queue][1]
+                                   & (~waiting_at_least[2] | room_at_least[queue][2])
+                                   & (~waiting_at_least[3] | room_at_least[queue][3])
+                                   & (~waiting_at_least[4] | room_at_least[queue][4]);
+  end
+
+  for (genvar lane = 0; lane < LANES; lane++) begin : gen_waiting_fits
+    assign waiting_fits[lane] = refused_last[lane] & (&(~request_bank[lane] | room_for_waiting));
+  end
+
+  assign accept = (~refused | waiting_fits) & {LANES{~hold}};
 
   // Room left after the accepted requests
   // Every accepted request is counted as a new entry, because merges are
@@ -100,4 +125,20 @@
     end
   end
 
+  // Record the lanes refused in this cycle
+  // Every request selects one bank in each row, so row 0 shows whether a lane
+  // requests. A request that meets the hold counts as refused, so the record
+  // follows the lane ports alone.
+  for (genvar lane = 0; lane < LANES; lane++) begin : gen_requesting
+    assign requesting[lane] = |request_bank[lane][BANKS-1:0];
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      refused_last <= '0;
+    end else begin
+      refused_last <= requesting & ~accept;
+    end
+  end
+
 endmodule
