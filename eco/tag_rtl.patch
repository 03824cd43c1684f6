diff -ruN rtl/dromore.sv build/eco/tag/rtl/dromore.sv
--- rtl/dromore.sv
+++ build/eco/tag/rtl/dromore.sv
@@ -177,6 +177,7 @@
   logic [1:0]              fetch_valid;
   logic [1:0][12:0]        fetch_index;
   logic [1:0]              fetch_entry_valid;
+  logic [1:0]              fetch_alias;
   logic [1:0][5:0]         fetch_last_core;
   logic [1:0][2:0]         fetch_last_domain;
   logic [1:0][63:0]        fetch_last_select;
@@ -235,6 +236,7 @@
     .fetch_valid       (fetch_valid[0]),
     .fetch_index       (fetch_index[0]),
     .fetch_entry_valid (fetch_entry_valid[0]),
+    .fetch_alias       (fetch_alias[0]),
     .fetch_last_core   (fetch_last_core[0]),
     .fetch_last_domain (fetch_last_domain[0]),
     .fetch_last_select (fetch_last_select[0]),
@@ -288,6 +290,7 @@
     .fetch_valid       (fetch_valid[0]),
     .fetch_index       (fetch_index[0]),
     .fetch_entry_valid (fetch_entry_valid[0]),
+    .fetch_alias       (fetch_alias[0]),
     .fetch_last_core   (fetch_last_core[0]),
     .fetch_last_domain (fetch_last_domain[0]),
     .fetch_last_select (fetch_last_select[0]),
@@ -364,6 +367,7 @@
     .fetch_valid       (fetch_valid[1]),
     .fetch_index       (fetch_index[1]),
     .fetch_entry_valid (fetch_entry_valid[1]),
+    .fetch_alias       (fetch_alias[1]),
     .fetch_last_core   (fetch_last_core[1]),
     .fetch_last_domain (fetch_last_domain[1]),
     .fetch_last_select (fetch_last_select[1]),
@@ -417,6 +421,7 @@
     .fetch_valid       (fetch_valid[1]),
     .fetch_index       (fetch_index[1]),
     .fetch_entry_valid (fetch_entry_valid[1]),
+    .fetch_alias       (fetch_alias[1]),
     .fetch_last_core   (fetch_last_core[1]),
     .fetch_last_domain (fetch_last_domain[1]),
     .fetch_last_select (fetch_last_select[1]),
diff -ruN rtl/final_select.sv build/eco/tag/rtl/final_select.sv
--- rtl/final_select.sv
+++ build/eco/tag/rtl/final_select.sv
@@ -34,6 +34,7 @@
   input  logic                          fetch_valid,
   input  logic [12:0]                   fetch_index,
   input  logic                          fetch_entry_valid,
+  input  logic                          fetch_alias,
   input  logic [5:0]                    fetch_last_core,
   input  logic [2:0]                    fetch_last_domain,
   input  logic [63:0]                   fetch_last_select,
@@ -221,6 +222,11 @@
   assign fetch_core[LAST] = fetch_last_core;
   assign fetch_present[LAST] = fetch_valid && fetch_entry_valid;
 
+  // give the bonuses to the owner of the entry only
+  logic fetch_owner;
+
+  assign fetch_owner = fetch_entry_valid && !fetch_alias;
+
   // fetch scores and credit checks at F0
   // The registered load lags the counters by a cycle, so each score is lowered
   // here for the winners of the cycle before, and for each count of this
@@ -266,8 +272,8 @@
       logic                  domain_match;
       logic [7:0]            bonus;
 
-      assign core_match = fetch_entry_valid && (fetch_core[candidate] == fetch_last_core);
-      assign domain_match = fetch_entry_valid && (fetch_domain[candidate] == fetch_last_domain);
+      assign core_match = fetch_owner && (fetch_core[candidate] == fetch_last_core);
+      assign domain_match = fetch_owner && (fetch_domain[candidate] == fetch_last_domain);
       assign bonus = core_match ? configuration.core_bonus : (domain_match ? configuration.domain_bonus : 8'd0);
 
       for (genvar variant = 0; variant < VARIANTS; variant++) begin : g_variant
@@ -298,7 +304,8 @@
 
   // add the hysteresis to the last core
   // Add the bonus to the hysteresis first, because both are ready long before
-  // the fetched load.
+  // the fetched load. An alias gets the core bonus here too, because the whole
+  // flow index follows a move.
   logic [SCORE_BITS:0]                    limit_offset;
   logic [VARIANTS-1:0][SCORE_BITS:0]      fetch_limit;
 
@@ -313,6 +320,7 @@
   logic                                   stage_valid;
   logic [INDEX_BITS-1:0]                  stage_index;
   logic                                   stage_entry_valid;
+  logic                                   stage_alias;
   logic [DOMAIN_BITS-1:0]                 stage_last_domain;
   logic [CANDIDATES-1:0][CORE_BITS-1:0]   stage_core;
   logic [CANDIDATES-1:0]                  stage_present;
@@ -335,6 +343,7 @@
   always_ff @(posedge clk) begin
     stage_index <= fetch_index;
     stage_entry_valid <= fetch_entry_valid;
+    stage_alias <= fetch_alias;
     stage_last_domain <= fetch_last_domain;
     stage_core <= fetch_core;
     stage_present <= fetch_present;
@@ -602,7 +611,8 @@
 
   // skip write-backs that change nothing
   // The descriptor carries every earlier decision of its flow, so an unchanged
-  // entry is already in the table or on its way there.
+  // entry is already in the table or on its way there. An alias writes only
+  // when it starts a migration, which gives the entry its tag.
   logic entry_changed;
 
   assign entry_changed = !stage_entry_valid
@@ -620,7 +630,8 @@
       retire <= 1'b0;
     end else begin
       place_valid <= win_valid;
-      writeback_valid <= (dispatch_new || park_new) && entry_changed;
+      writeback_valid <= (dispatch_new || park_new)
+                         && (stage_alias ? (park_new && !any_match) : entry_changed);
       park_valid <= park_new;
       release_done <= release_fire;
       replay <= fail;
diff -ruN rtl/flow_table.sv build/eco/tag/rtl/flow_table.sv
--- rtl/flow_table.sv
+++ build/eco/tag/rtl/flow_table.sv
@@ -7,9 +7,7 @@
 
   // lane queue
   input  logic                    lane_valid,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  dromore_pkg::work_t      lane_work,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic                    lane_pop,
 
   // registered decision at F
@@ -35,6 +33,7 @@
   output logic                    fetch_valid,
   output logic [12:0]             fetch_index,
   output logic                    fetch_entry_valid,
+  output logic                    fetch_alias,
   output logic [5:0]              fetch_last_core,
   output logic [2:0]              fetch_last_domain,
   output logic [63:0]             fetch_last_select,
@@ -44,6 +43,7 @@
 );
 
   import dromore_pkg::INDEX_BITS;
+  import dromore_pkg::TAG_BITS;
   import dromore_pkg::PAYLOAD_BITS;
   import dromore_pkg::CORE_BITS;
   import dromore_pkg::DOMAIN_BITS;
@@ -96,6 +96,7 @@
   logic [3:0]                             tail;
   logic [PENDING-1:0][INDEX_BITS-1:0]     pending_index;
   logic [PENDING-1:0][PAYLOAD_BITS-1:0]   pending_payload;
+  logic [PENDING-1:0][TAG_BITS-1:0]       pending_tag;
   logic                                   replaying;
   logic                                   pending_space;
 
@@ -105,10 +106,41 @@
   assign pending_space = ((tail - oldest) != 4'(PENDING));
   assign head_payload = pending_payload[oldest[2:0]];
 
+  // register the tag of the descriptor at F
+  // F always holds the oldest pending descriptor, so its tag is read from the
+  // same entry as its payload. D0 writes this copy, because by then the oldest
+  // entry belongs to the next descriptor.
+  logic [TAG_BITS-1:0] writeback_tag;
+  logic [PENDING-1:0]  same_tag;
+
+  always_ff @(posedge clk) begin
+    writeback_tag <= pending_tag[oldest[2:0]];
+  end
+
+  // compare the written tag with every pending descriptor
+  for (genvar entry = 0; entry < PENDING; entry++) begin : g_same_tag
+    assign same_tag[entry] = (pending_tag[entry] == writeback_tag);
+  end
+
   // stage registers
   logic [STAGES:1]                  stage_valid;
   logic [STAGES:1][INDEX_BITS-1:0]  stage_index;
   placement_t [STAGES:2]            stage_entry;
+  logic [STAGES:2]                  stage_alias;
+
+  // find the pending entry of each stage
+  // Descriptors issue in queue order and a replay empties every stage, so the
+  // valid stages hold consecutive entries that end just before the issue pointer.
+  logic [2:0]               behind;
+  logic [STAGES-1:1][2:0]   position;
+
+  always_comb begin
+    behind = '0;
+    for (int stage = 1; stage < STAGES; stage++) begin
+      behind += 3'(stage_valid[stage]);
+      position[stage] = issue_pointer[2:0] - behind;
+    end
+  end
 
   // choose the descriptor to issue
   logic [INDEX_BITS-1:0] candidate_index;
@@ -159,6 +191,7 @@
     logic                    write_clock;
     logic [INDEX_BITS-1:0]   stored_index;
     logic [PAYLOAD_BITS-1:0] stored_payload;
+    logic [TAG_BITS-1:0]     stored_tag;
 
     assign write_enable = lane_pop && (tail[2:0] == 3'(entry));
 
@@ -172,10 +205,12 @@
     always_ff @(posedge write_clock) begin
       stored_index <= lane_work.index;
       stored_payload <= lane_work.payload;
+      stored_tag <= lane_work.tag;
     end
 
     assign pending_index[entry] = stored_index;
     assign pending_payload[entry] = stored_payload;
+    assign pending_tag[entry] = stored_tag;
   end
 
   // run the banks and write buffers
@@ -187,6 +222,7 @@
   logic [1:0][BUFFER-1:0]                  buffer_valid;
   logic [1:0][BUFFER-1:0][ROW_BITS-1:0]    buffer_row;
   placement_t [1:0][BUFFER-1:0]            buffer_entry;
+  logic [1:0][BUFFER-1:0][TAG_BITS-1:0]    buffer_tag;
   entry_t [1:0]                            read_data;
 
   for (genvar bank = 0; bank < 2; bank++) begin : g_bank
@@ -199,6 +235,7 @@
     logic                drain;
     logic [ROW_BITS-1:0] drain_row;
     placement_t          drain_entry;
+    logic [TAG_BITS-1:0] drain_tag;
     logic                enable;
     logic                write;
     logic [ROW_BITS-1:0] address;
@@ -233,6 +270,7 @@
                  && !(write_in && coalesce[buffer_head[2:0]]);
     assign drain_row = buffer_row[bank][buffer_head[2:0]];
     assign drain_entry = buffer_entry[bank][buffer_head[2:0]];
+    assign drain_tag = buffer_tag[bank][buffer_head[2:0]];
 
     always_ff @(posedge clk) begin
       if (reset) begin
@@ -249,6 +287,7 @@
         if (insert[slot]) begin
           buffer_row[bank][slot] <= writeback_index[ROW_BITS-1:0];
           buffer_entry[bank][slot] <= '{valid: 1'b1, core: writeback_core, domain: writeback_domain};
+          buffer_tag[bank][slot] <= writeback_tag;
         end
       end
     end
@@ -261,6 +300,7 @@
     always_comb begin
       write_data = '0;
       write_data.valid = clear_done && drain_entry.valid;
+      write_data.tag = clear_done ? drain_tag : '0;
       write_data.last_core = clear_done ? drain_entry.core : '0;
       write_data.domain = clear_done ? drain_entry.domain : '0;
     end
@@ -310,21 +350,24 @@
   end
 
   // forward from the write buffer at L1
-  logic       forward_bank;
-  logic       forward_hit;
-  placement_t forward_entry;
-  placement_t lookup_entry;
+  logic                forward_bank;
+  logic                forward_hit;
+  placement_t          forward_entry;
+  logic [TAG_BITS-1:0] forward_tag;
+  placement_t          lookup_entry;
 
   assign forward_bank = stage_index[1][11];
 
   always_comb begin
     forward_hit = 1'b0;
     forward_entry = '0;
+    forward_tag = '0;
     for (int slot = 0; slot < BUFFER; slot++) begin
       if (buffer_valid[forward_bank][slot]
           && (buffer_row[forward_bank][slot] == stage_index[1][ROW_BITS-1:0])) begin
         forward_hit = 1'b1;
         forward_entry |= buffer_entry[forward_bank][slot];
+        forward_tag |= buffer_tag[forward_bank][slot];
       end
     end
   end
@@ -341,6 +384,24 @@
     end
   end
 
+  // mark an alias at L1
+  // A valid entry with another tag makes the descriptor an alias. The snoop
+  // takes the compare made at D0 for the same pending entry.
+  logic [TAG_BITS-1:0] own_tag;
+  logic [TAG_BITS-1:0] entry_tag;
+  logic                lookup_alias;
+
+  assign own_tag = pending_tag[position[1]];
+  assign entry_tag = forward_hit ? forward_tag : read_data[forward_bank].tag;
+
+  always_comb begin
+    if (snoop[1]) begin
+      lookup_alias = !same_tag[position[1]];
+    end else begin
+      lookup_alias = lookup_entry.valid && (entry_tag != own_tag);
+    end
+  end
+
   // advance the stages
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -356,9 +417,11 @@
   always_ff @(posedge clk) begin
     stage_index[1] <= candidate_index;
     stage_entry[2] <= lookup_entry;
+    stage_alias[2] <= lookup_alias;
     for (int stage = 2; stage < STAGES; stage++) begin
       stage_index[stage] <= stage_index[stage-1];
       stage_entry[stage+1] <= snoop[stage] ? written : stage_entry[stage];
+      stage_alias[stage+1] <= snoop[stage] ? !same_tag[position[stage]] : stage_alias[stage];
     end
     stage_index[STAGES] <= stage_index[STAGES-1];
   end
@@ -374,8 +437,9 @@
   end
 
   // hand the descriptor to the tree at S1
+  // An alias scores every core on load alone.
   assign score_valid = stage_valid[3];
-  assign score_entry_valid = stage_entry[3].valid;
+  assign score_entry_valid = stage_entry[3].valid && !stage_alias[3];
   assign score_last_core = stage_entry[3].core;
   assign score_last_domain = stage_entry[3].domain;
 
@@ -383,6 +447,7 @@
   assign fetch_valid = stage_valid[STAGES] && !replay;
   assign fetch_index = stage_index[STAGES];
   assign fetch_entry_valid = stage_entry[STAGES].valid;
+  assign fetch_alias = stage_alias[STAGES];
   assign fetch_last_core = stage_entry[STAGES].core;
   assign fetch_last_domain = stage_entry[STAGES].domain;
 
