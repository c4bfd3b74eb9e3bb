Fairness ECO: a lane refused in the previous cycle is accepted first

--- a/rtl/sketch/accept_logic.sv
+++ b/rtl/sketch/accept_logic.sv
@@ -19,6 +19,11 @@
   logic [LANES-1:0][QUEUES-1:0]      fits;
   logic [LANES-1:0]                  refused;
   logic [LANES-1:0]                  decision;
+  logic [LANES-1:0]                  requesting;
+  logic [LANES-1:0]                  refused_last;
+  logic [LANES:1]                    waiting_at_least;
+  logic [QUEUES-1:0]                 room_for_waiting;
+  logic [LANES-1:0]                  waiting_fits;
 
   function automatic int unsigned count_ones(input logic [LANES-1:0] bits);
     int unsigned total;
@@ -61,7 +66,27 @@
     assign refused[lane] = |(request_bank[lane] & ~fits[lane]);
   end
 
-  assign decision = ~refused & {LANES{~hold}};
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
+  assign decision = (~refused | waiting_fits) & {LANES{~hold}};
 
   // Buffer each lane's accept
   // The fairness ECO changes the decision ahead of these buffers. Without
@@ -112,4 +137,20 @@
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
