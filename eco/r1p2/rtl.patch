Release 1.2.1 RTL change: each tracker entry notes the queue position of the record that
allocated it, and a pending entry holds the parked head only while the head's own record
allocated it. make applies it to copies of release 1.1's park, tracker and core in
build/r1p2_eco/rtl (target r1p2-eco-rtl).

diff -u a/bti_core.sv b/bti_core.sv
--- a/bti_core.sv
+++ b/bti_core.sv
@@ -153,6 +153,10 @@
   logic                 service_tentative;
   logic [TRACKER_ENTRIES-1:0] pending;
   logic [TRACKER_ENTRIES-1:0] generation;
+  logic [TRACKER_ENTRIES-1:0] head_owned;
+  logic [7*TRACKER_ENTRIES-1:0] owner_position;
+  logic [6:0]           alloc_position;
+  logic [6:0]           head_position;
   logic                 tracker_empty;
   logic                 event_request;
   logic                 event_response_dropped;
@@ -427,6 +431,10 @@
     .presp_data          (presp_data[126:0]),
     .pending             (pending),
     .generation          (generation),
+    .alloc_position      (alloc_position),
+    .head_position       (head_position),
+    .head_owned          (head_owned),
+    .owner_position      (owner_position),
     .empty               (tracker_empty),
     .event_request       (event_request),
     .event_dropped       (event_response_dropped)
@@ -524,6 +532,10 @@
     .credit_ok      (park_credit_ok),
     .pending        (pending),
     .generation     (generation),
+    .head_owned     (head_owned),
+    .owner_position (owner_position),
+    .alloc_position (alloc_position),
+    .head_position  (head_position),
     .replay_ready   (replay_ready),
     .replay_index   (replay_index),
     .replay_pop     (replay_pop),
diff -u a/bti_park.sv b/bti_park.sv
--- a/bti_park.sv
+++ b/bti_park.sv
@@ -16,6 +16,10 @@
 
   input  logic [ENTRIES-1:0] pending,
   input  logic [ENTRIES-1:0] generation,
+  input  logic [ENTRIES-1:0] head_owned,
+  input  logic [7*ENTRIES-1:0] owner_position,
+  output logic [6:0]         alloc_position,
+  output logic [6:0]         head_position,
   output logic               replay_ready,
   output logic [8:0]         replay_index,
   input  logic               replay_pop,
@@ -49,6 +53,7 @@
   logic [3:0]   member_seen_q;
   logic [2**INDEX-1:0] pending_padded;
   logic [2**INDEX-1:0] generation_padded;
+  logic [2**INDEX-1:0] head_owned_padded;
   logic         fetch;
 
   // Write parked records in order
@@ -68,6 +73,11 @@
 
   assign count = write_q - read_q;
 
+  // Queue positions for the tracker. A term that allocates an entry resolves into the
+  // next record written, after any record still being written this cycle.
+  assign alloc_position = write_q + {6'd0, write_enable};
+  assign head_position = read_q;
+
   // Fetch the next head once the current one leaves
   assign fetch = (count != 7'd0) & ~head_valid_q & ~fetch_q & ~arrive_q;
 
@@ -104,11 +114,15 @@
     end
   end
 
-  // Release the head once every entry it waited on has been filled, which shows as an entry
-  // that is no longer pending or has been allocated again since. The entry flags are padded to
-  // every tag value, so that a read never passes the end when the tracker size is no power of 2.
+  // Release the head once no entry it waited on is pending for it. A pending entry holds
+  // the head only while the head's own record allocated it. An entry allocated by a later
+  // record was filled for the head before it was freed, and one that the head merged onto
+  // was allocated by an older record, which left the queue only once it was filled. The
+  // generation compare stays beside the rule. The entry flags are padded to every tag value,
+  // so that a read never passes the end when the tracker size is no power of 2.
   assign pending_padded = (2**INDEX)'(pending);
   assign generation_padded = (2**INDEX)'(generation);
+  assign head_owned_padded = (2**INDEX)'(head_owned);
 
   for (genvar member = 0; member < 4; member++) begin : members
     logic       waits;
@@ -119,6 +133,7 @@
     assign tag = head_q[10+9*member +: 7];
     assign generation_then = head_q[17+9*member];
     assign member_clear[member] = ~waits | ({25'd0, tag} >= ENTRIES) | ~pending_padded[tag[INDEX-1:0]]
+                                | ~head_owned_padded[tag[INDEX-1:0]]
                                 | (generation_padded[tag[INDEX-1:0]] != generation_then);
   end
 
@@ -180,4 +195,29 @@
     end
   end
 
+  // Check every release against the entries' fill state: no member of a leaving head waits
+  // on an entry that is pending for the head's own record, and an entry that the head waits
+  // on while it is pending for another record was allocated by a record behind the head or
+  // by the walker term
+  for (genvar member = 0; member < 4; member++) begin : release_checks
+    logic [6:0] tag;
+    logic [6:0] owner;
+    logic [6:0] behind;
+    logic       waits_pending;
+
+    assign tag = head_q[10+9*member +: 7];
+    assign owner = ({25'd0, tag} < ENTRIES) ? owner_position[7*tag[INDEX-1:0] +: 7] : 7'd0;
+    assign behind = owner - read_q;
+    assign waits_pending = head_valid_q & ~arrive_q & head_q[9+9*member] & ({25'd0, tag} < ENTRIES)
+                         & pending_padded[tag[INDEX-1:0]];
+
+    always @(posedge clk) begin
+      if (!rst) begin
+        park_release_unfilled: assert (!(replay_pop && waits_pending && owner == read_q));
+        park_owner_behind_head: assert (!(waits_pending && owner != read_q
+                                          && (behind == 7'd0 || behind > count)));
+      end
+    end
+  end
+
 endmodule
diff -u a/bti_tracker.sv b/bti_tracker.sv
--- a/bti_tracker.sv
+++ b/bti_tracker.sv
@@ -65,6 +65,10 @@
 
   output logic [ENTRIES-1:0]   pending,
   output logic [ENTRIES-1:0]   generation,
+  input  logic [6:0]           alloc_position,
+  input  logic [6:0]           head_position,
+  output logic [ENTRIES-1:0]   head_owned,
+  output logic [7*ENTRIES-1:0] owner_position,
   output logic                 empty,
   output logic                 event_request,
   output logic                 event_dropped
@@ -338,6 +342,8 @@
     logic data_clk;
     logic [19:0] id_here;
     logic [8:0]  home_here;
+    logic [6:0]  owner_here;
+    logic        head_owned_here;
     logic [95:0] data_here;
 
     assign allocate_here = alloc_valid & (alloc_slot == TAG_WIDTH'(entry));
@@ -399,8 +405,19 @@
     always_ff @(posedge id_clk) begin
       id_here <= alloc_id;
       home_here <= alloc_home;
+      owner_here <= alloc_position;
     end
 
+    // Compare the allocating record's queue position with the head's. The head position
+    // settles three cycles before a new head is read, and a stale bit after an allocation
+    // only holds the head a cycle longer, so the compare is registered.
+    always_ff @(posedge clk) begin
+      head_owned_here <= (owner_here == head_position);
+    end
+
+    assign head_owned[entry] = head_owned_here;
+    assign owner_position[7*entry +: 7] = owner_here;
+
     assign id_q[entry] = id_here;
     assign home_q[entry] = home_here;
 
