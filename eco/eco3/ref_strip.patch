--- a/rtl/reg_ref_strip.v
+++ b/rtl/reg_ref_strip.v
@@ -33,6 +33,7 @@
 );
 
     localparam OUT_DEPTH = 8;
+    localparam SOURCES = (LANES > 2) ? 9 : 7;
 
     integer l;
     integer k;
@@ -79,6 +80,62 @@
         end
     endfunction
 
+    // Rotate by one macro a row
+    // At three lanes the order rotates by r mod 5, so the two rows that the fill reads and the two that it
+    // writes always lie on neighbouring macros. With r mod 4, two rows in four leave a gap, and there the
+    // store queue's writes held the fill to half a word a cycle. The hexadecimal digits are summed twice,
+    // because 16 leaves 1 over 5. Row 65535 takes rotation 2, because 65,536 is not a multiple of 5 and the
+    // rows on both sides of the counter's wrap must differ from it.
+    function [4:0] row_sum;
+        input [15:0] row;
+        reg   [5:0]  digits;
+        begin
+            digits = {2'd0, row[3:0]} + {2'd0, row[7:4]} + {2'd0, row[11:8]} + {2'd0, row[15:12]};
+            row_sum = &row ? 5'd2 : {3'd0, digits[5:4]} + {1'd0, digits[3:0]};
+        end
+    endfunction
+
+    // Turn a row sum into a one-hot rotation
+    function [4:0] rotation_of_sum;
+        input [4:0] sum;
+        reg   [4:0] rotation;
+        begin
+            rotation = sum % 5'd5;
+            rotation_of_sum = 5'd1 << rotation[2:0];
+        end
+    endfunction
+
+    function [4:0] rotation_of;
+        input [15:0] row;
+        begin
+            rotation_of = rotation_of_sum(row_sum(row));
+        end
+    endfunction
+
+    // Locate a split word by its row's rotation
+    function [10:0] place_rotated;
+        input [4:0]  rotation;
+        input [15:0] row;
+        input [4:0]  group;
+        input [2:0]  remainder;
+        reg   [14:0] phases;
+        reg   [2:0]  phase;
+        integer      r;
+        begin
+            case (remainder)
+                3'd0: phases = {3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
+                3'd1: phases = {3'd0, 3'd4, 3'd3, 3'd2, 3'd1};
+                3'd2: phases = {3'd1, 3'd0, 3'd4, 3'd3, 3'd2};
+                3'd3: phases = {3'd2, 3'd1, 3'd0, 3'd4, 3'd3};
+                default: phases = {3'd3, 3'd2, 3'd1, 3'd0, 3'd4};
+            endcase
+            phase = 3'd0;
+            for (r = 0; r < 5; r = r + 1)
+                phase = phase | ({3{rotation[r]}} & phases[3*r +: 3]);
+            place_rotated = {phase, row[2:0], group};
+        end
+    endfunction
+
     // Word queue
 
     reg [99:0]  word_queue [0:1];
@@ -192,11 +249,35 @@
                                    next_split[10:8], next_split[4:0], low_split[10:8], low_split[4:0], grp_row};
     end
 
+    // Keep the row's sum and the start word for three lanes
+    reg [4:0] queue_row_sum [0:3];
+    reg [7:0] queue_word [0:3];
+
+    always @(posedge clk) begin
+        if (queue_push) begin
+            queue_row_sum[queue_write] <= row_sum(grp_row);
+            queue_word[queue_write] <= grp_x0[9:2];
+        end
+    end
+
+    // Reduce every entry's sum ahead of the head select
+    // The whole rotation at the queue's input made that input path the strip's longest.
+    reg [4:0] queue_rotation [0:3];
+    integer   entry;
+
+    always @(*) begin
+        for (entry = 0; entry < 4; entry = entry + 1)
+            queue_rotation[entry] = rotation_of_sum(queue_row_sum[entry]);
+    end
+
     wire [QUEUE_BITS-1:0] head = queue[queue_read];
     wire                  head_valid = queue_count != 3'd0;
     wire [15:0]           head_row = head[15:0];
-    wire [10:0]           head_low_place = place(head_row, head[20:16], head[23:21]);
-    wire [10:0]           head_high_place = place(head_row, head[28:24], head[31:29]);
+    wire [4:0]            head_rotation = queue_rotation[queue_read];
+    wire [10:0]           head_low_place = (LANES > 2) ? place_rotated(head_rotation, head_row, head[20:16], head[23:21])
+                                                       : place(head_row, head[20:16], head[23:21]);
+    wire [10:0]           head_high_place = (LANES > 2) ? place_rotated(head_rotation, head_row, head[28:24], head[31:29])
+                                                        : place(head_row, head[28:24], head[31:29]);
     wire                  head_two = head[32];
     wire                  head_next_valid = head[33];
     wire [LANES-1:0]      head_lane_valid = head[34 +: LANES];
@@ -216,6 +297,7 @@
     reg [LANES-1:0]   decode_lane_valid;
     reg [LANES-1:0]   decode_lane_high;
     reg [LANES*2-1:0] decode_record;
+    reg [8:0]         decode_need;
 
     wire decode_free;
 
@@ -238,6 +320,7 @@
             decode_lane_valid <= head_lane_valid;
             decode_lane_high <= head_lane_high;
             decode_record <= head_record;
+            decode_need <= {1'b0, queue_word[queue_read]} + 9'd2;
         end
     end
 
@@ -254,7 +337,8 @@
 
     wire [15:0] ready_gap = decode_row - rows_complete;
     wire [3:0]  in_flight = {3'd0, carry_valid[0]} + {3'd0, carry_valid[1]} + {3'd0, carry_valid[2]} + {3'd0, carry_valid[3]};
-    wire        lane_launch = decode_valid & ready_gap[15] & ({1'b0, out_count} + in_flight < OUT_DEPTH);
+    wire        words_ready;
+    wire        lane_launch = decode_valid & (ready_gap[15] | words_ready) & ({1'b0, out_count} + in_flight < OUT_DEPTH);
 
     // Look up the last two words
     wire [10:0] low_place_decoded = {decode_macro_low, decode_address_low};
@@ -268,6 +352,12 @@
     // Paired reads leave the fill free cycles, where single reads held it to the lanes' pace.
     wire        read_high = lane_launch & (decode_two ? ~high_hit_recent & ~high_hit_older : decode_next_valid & ~low_hit_recent & ~low_hit_older);
 
+    wire         low_forward;
+    wire         high_forward;
+    wire         ahead_low_forward;
+    wire         ahead_high_forward;
+    wire [255:0] forward_words;
+
     reg [4:0] lane_read;
     reg [7:0] lane_address [0:4];
 
@@ -275,9 +365,9 @@
         for (k = 0; k < 5; k = k + 1) begin
             lane_read[k] = 1'b0;
             lane_address[k] = decode_address_low;
-            if (read_low && decode_macro_low == k[2:0])
+            if (read_low && !low_forward && decode_macro_low == k[2:0])
                 lane_read[k] = 1'b1;
-            if (read_high && decode_macro_high == k[2:0]) begin
+            if (read_high && !high_forward && decode_macro_high == k[2:0]) begin
                 lane_read[k] = 1'b1;
                 lane_address[k] = decode_address_high;
             end
@@ -304,16 +394,32 @@
 
     // Read the two rows above
 
-    reg [15:0] rows_in;
-    reg [15:0] rows_stored;
-    reg [2:0]  fill_valid;
-    reg [2:0]  store_count;
+    // Size the store queue
+    // Three lanes get eight entries, because with four the fill lost about one cycle in eight to a full
+    // queue while the lanes' reads held the writes back.
+    localparam                  STORE_BITS = (LANES > 2) ? 3 : 2;
+    localparam [STORE_BITS:0]   STORE_DEPTH = 1 << STORE_BITS;
+
+    reg [15:0]         rows_in;
+    reg [15:0]         rows_stored;
+    reg [2:0]          fill_valid;
+    reg [STORE_BITS:0] store_count;
 
     wire [15:0] row_two_up = rows_in - 16'd2;
     wire [15:0] row_one_up = rows_in - 16'd1;
-    wire [10:0] place_two_up = place(row_two_up, word_group, word_remainder);
-    wire [10:0] place_one_up = place(row_one_up, word_group, word_remainder);
-    wire [10:0] place_new = place(rows_in, word_group, word_remainder);
+
+    // Hold the rotations of the fill's rows
+    // They step with rows_in, so the fill reads them from flops.
+    reg [4:0] rotation_new;
+    reg [4:0] rotation_one_up;
+    reg [4:0] rotation_two_up;
+
+    wire [10:0] place_two_up = (LANES > 2) ? place_rotated(rotation_two_up, row_two_up, word_group, word_remainder)
+                                           : place(row_two_up, word_group, word_remainder);
+    wire [10:0] place_one_up = (LANES > 2) ? place_rotated(rotation_one_up, row_one_up, word_group, word_remainder)
+                                           : place(row_one_up, word_group, word_remainder);
+    wire [10:0] place_new = (LANES > 2) ? place_rotated(rotation_new, rows_in, word_group, word_remainder)
+                                        : place(rows_in, word_group, word_remainder);
 
     wire read_two_up = ~word_first_row & ~word_second_row;
     wire read_one_up = ~word_first_row;
@@ -338,11 +444,34 @@
         end
     end
 
+    // Start wide rows before the row above is stored
+    // In a row of 16 words or more, word w of row R - 1 has left the eight-entry store queue before the
+    // fill reaches word w of row R. At three lanes the fill therefore goes on at a row change. At one and
+    // two lanes no register is built, so their logic stays as it was.
+    wire wide_rows;
+
+    generate
+        if (LANES > 2) begin : g_wide_rows
+            reg wide_rows_q;
+
+            always @(posedge clk) begin
+                if (!rst_sync_n)
+                    wide_rows_q <= 1'b0;
+                else
+                    wide_rows_q <= cfg_width >= 10'd64;
+            end
+
+            assign wide_rows = wide_rows_q;
+        end else begin : g_no_wide_rows
+            assign wide_rows = 1'b0;
+        end
+    endgenerate
+
     // The rows above must be stored before they are read back
     wire [15:0] slot_gap = rows_in - lane_row - 16'd8;
-    wire        rows_above_stored = word_first_row | (rows_stored == rows_in);
+    wire        rows_above_stored = word_first_row | (rows_stored == rows_in) | wide_rows;
     wire [2:0]  fill_pending = {2'd0, fill_valid[0]} + {2'd0, fill_valid[1]} + {2'd0, fill_valid[2]};
-    wire        store_room = store_count + fill_pending < 3'd4;
+    wire        store_room = store_count + fill_pending < STORE_DEPTH;
 
     wire fill_launch = word_valid & slot_gap[15] & rows_above_stored & store_room & ~|fill_clash & ~|(fill_read & writing);
 
@@ -443,9 +572,9 @@
 
     // Store queue
 
-    reg [280:0] store [0:3];
-    reg [1:0]   store_read;
-    reg [1:0]   store_write;
+    reg [280:0]          store [0:STORE_DEPTH-1];
+    reg [STORE_BITS-1:0] store_read;
+    reg [STORE_BITS-1:0] store_write;
     reg         stored_above;
     reg         stored_new;
 
@@ -458,7 +587,7 @@
     wire [127:0] store_data_above = store_head[255:128];
     wire [127:0] store_data_new = store_head[127:0];
 
-    wire store_valid = store_count != 3'd0;
+    wire store_valid = store_count != {(STORE_BITS+1){1'b0}};
 
     // Hold the head's pending writes as one-hot macro selects
     // The write data loads straight from these flops. Choosing the macro numbers through the read pointer
@@ -480,14 +609,15 @@
 
     // Find the next head and its pending writes
     // A word stored in this cycle becomes the head at once when the queue would else be empty.
-    wire [1:0] head_index = store_pop ? store_read + 2'd1 : store_read;
-    wire       head_incoming = fill_valid[2] & (store_write == head_index);
-    wire [2:0] store_count_next = store_count + {2'd0, fill_valid[2]} - {2'd0, store_pop};
-    wire       head_first_row = head_incoming ? done_first_row : store[head_index][279];
-    wire [2:0] head_macro_above = head_incoming ? done_place_one_up[10:8] : store[head_index][277:275];
-    wire [2:0] head_macro_new = head_incoming ? done_place_new[10:8] : store[head_index][266:264];
-    wire       head_stored_above = ~store_pop & (stored_above | write_above);
-    wire       head_stored_new = ~store_pop & (stored_new | write_new);
+    wire [STORE_BITS-1:0] head_index = store_pop ? store_read + 1'b1 : store_read;
+    wire                  head_incoming = fill_valid[2] & (store_write == head_index);
+    wire [STORE_BITS:0]   store_count_next = store_count + {{STORE_BITS{1'b0}}, fill_valid[2]} - {{STORE_BITS{1'b0}}, store_pop};
+    wire                  store_next_valid = store_count_next != {(STORE_BITS+1){1'b0}};
+    wire                  head_first_row = head_incoming ? done_first_row : store[head_index][279];
+    wire [2:0]            head_macro_above = head_incoming ? done_place_one_up[10:8] : store[head_index][277:275];
+    wire [2:0]            head_macro_new = head_incoming ? done_place_new[10:8] : store[head_index][266:264];
+    wire                  head_stored_above = ~store_pop & (stored_above | write_above);
+    wire                  head_stored_new = ~store_pop & (stored_new | write_new);
 
     always @(posedge clk) begin
         if (!rst_sync_n) begin
@@ -495,25 +625,25 @@
             new_pending <= 5'd0;
         end else begin
             for (k = 0; k < 5; k = k + 1) begin
-                above_pending[k] <= (store_count_next != 3'd0) & ~head_first_row & ~head_stored_above & (head_macro_above == k[2:0]);
-                new_pending[k] <= (store_count_next != 3'd0) & ~head_stored_new & (head_macro_new == k[2:0]);
+                above_pending[k] <= store_next_valid & ~head_first_row & ~head_stored_above & (head_macro_above == k[2:0]);
+                new_pending[k] <= store_next_valid & ~head_stored_new & (head_macro_new == k[2:0]);
             end
         end
     end
 
     always @(posedge clk) begin
         if (!rst_sync_n) begin
-            store_count <= 3'd0;
-            store_read <= 2'd0;
-            store_write <= 2'd0;
+            store_count <= {(STORE_BITS+1){1'b0}};
+            store_read <= {STORE_BITS{1'b0}};
+            store_write <= {STORE_BITS{1'b0}};
             stored_above <= 1'b0;
             stored_new <= 1'b0;
         end else begin
             store_count <= store_count_next;
             if (fill_valid[2])
-                store_write <= store_write + 2'd1;
+                store_write <= store_write + 1'b1;
             if (store_pop) begin
-                store_read <= store_read + 2'd1;
+                store_read <= store_read + 1'b1;
                 stored_above <= 1'b0;
                 stored_new <= 1'b0;
             end else begin
@@ -552,6 +682,52 @@
         end
     end
 
+    // Step the fill's rotations with rows_in
+    // The next row's rotation is one more, modulo 5, except for rows 65535 and 0 beside the wrap. The
+    // reset values are those of rows 0, 65535 and 65534.
+    reg [4:0] rotation_after;
+
+    always @(*) begin
+        if (rows_in == 16'hfffe)
+            rotation_after = 5'b00100;
+        else if (rows_in == 16'hffff)
+            rotation_after = 5'b00001;
+        else
+            rotation_after = {rotation_new[3:0], rotation_new[4]};
+    end
+
+    always @(posedge clk) begin
+        if (!rst_sync_n) begin
+            rotation_new <= rotation_of(16'd0);
+            rotation_one_up <= rotation_of(16'hffff);
+            rotation_two_up <= rotation_of(16'hfffe);
+        end else if (fill_launch && word_last) begin
+            rotation_two_up <= rotation_one_up;
+            rotation_one_up <= rotation_new;
+            rotation_new <= rotation_after;
+        end
+    end
+
+    // Count the words of the row being completed
+    // Three lanes may read a word of that row once its completion write has left the store queue, so
+    // they do not wait for the row's last word. The row flag lags a row change by a cycle, when the word
+    // count has just cleared.
+    reg [7:0] words_complete;
+    reg       row_completing;
+
+    always @(posedge clk) begin
+        if (!rst_sync_n) begin
+            words_complete <= 8'd0;
+            row_completing <= 1'b0;
+        end else begin
+            row_completing <= rows_complete + 16'd1 == rows_stored;
+            if (store_pop)
+                words_complete <= store_last_word ? 8'd0 : words_complete + 8'd1;
+        end
+    end
+
+    assign words_ready = (LANES > 2) & row_completing & (decode_row == rows_complete) & (decode_need <= {1'b0, words_complete});
+
     // Macro requests
 
     reg [4:0]   request_enable;
@@ -688,6 +864,92 @@
         end
     end
 
+    // Serve the lanes from the words just completed
+    // At three lanes the lanes follow the fill closely inside the row being completed, and their macro
+    // reads there stand in the fill's way, which at most widths held the fill below the lanes' rate. The
+    // last eight words that the store queue completed are kept, so a lane read of one of them takes no
+    // macro cycle. An entry is dropped when its place is written again. Four entries were too few for
+    // ten of the widths from 90 to 640 pixels.
+    generate
+        if (LANES > 2) begin : g_forward
+            localparam FORWARD_DEPTH = 8;
+
+            reg [127:0]             forward_data [0:FORWARD_DEPTH-1];
+            reg [10:0]              forward_place [0:FORWARD_DEPTH-1];
+            reg [FORWARD_DEPTH-1:0] forward_valid;
+            reg [2:0]               forward_write;
+            reg [FORWARD_DEPTH-1:0] low_match;
+            reg [FORWARD_DEPTH-1:0] high_match;
+            reg [127:0]             low_data;
+            reg [127:0]             high_data;
+            reg [127:0]             low_carry [0:3];
+            reg [127:0]             high_carry [0:3];
+            reg [2:0]               low_forwarded;
+            reg [2:0]               high_forwarded;
+            integer                 position;
+
+            wire completed = store_pop & ~store_first_row;
+
+            always @(posedge clk) begin
+                if (!rst_sync_n) begin
+                    forward_valid <= {FORWARD_DEPTH{1'b0}};
+                    forward_write <= 3'd0;
+                end else begin
+                    for (position = 0; position < FORWARD_DEPTH; position = position + 1)
+                        if ((write_above && forward_place[position] == store_place_above) ||
+                            (write_new && forward_place[position] == store_place_new))
+                            forward_valid[position] <= 1'b0;
+                    if (completed) begin
+                        forward_valid[forward_write] <= 1'b1;
+                        forward_write <= forward_write + 3'd1;
+                    end
+                end
+            end
+
+            always @(posedge clk) begin
+                if (completed) begin
+                    forward_data[forward_write] <= store_data_above;
+                    forward_place[forward_write] <= store_place_above;
+                end
+            end
+
+            always @(*) begin
+                low_data = 128'd0;
+                high_data = 128'd0;
+                for (position = 0; position < FORWARD_DEPTH; position = position + 1) begin
+                    low_match[position] = forward_valid[position] & (forward_place[position] == low_place_decoded);
+                    high_match[position] = forward_valid[position] & (forward_place[position] == high_place_decoded);
+                    low_data = low_data | ({128{low_match[position]}} & forward_data[position]);
+                    high_data = high_data | ({128{high_match[position]}} & forward_data[position]);
+                end
+            end
+
+            // Carry the words to the cycle in which macro data arrives
+            always @(posedge clk) begin
+                low_forwarded <= {low_forwarded[1:0], low_forward};
+                high_forwarded <= {high_forwarded[1:0], high_forward};
+                low_carry[0] <= low_data;
+                high_carry[0] <= high_data;
+                for (position = 1; position < 4; position = position + 1) begin
+                    low_carry[position] <= low_carry[position-1];
+                    high_carry[position] <= high_carry[position-1];
+                end
+            end
+
+            assign low_forward = |low_match;
+            assign high_forward = |high_match;
+            assign forward_words = {high_carry[3], low_carry[3]};
+            assign ahead_low_forward = low_forwarded[2];
+            assign ahead_high_forward = high_forwarded[2];
+        end else begin : g_no_forward
+            assign low_forward = 1'b0;
+            assign high_forward = 1'b0;
+            assign ahead_low_forward = 1'b0;
+            assign ahead_high_forward = 1'b0;
+            assign forward_words = 256'd0;
+        end
+    endgenerate
+
     // Follow the lane reads
 
     localparam LANE_BITS = 11 + 4 * LANES;
@@ -720,46 +982,57 @@
     wire                 ahead_high_older = lane_ahead[10+4*LANES];
 
     // Decode the word and record selects a cycle ahead
-    // Sources 0 to 4 are the macros' capture flops and 5 and 6 the held words. Registering the one-hot
-    // selects leaves the read data only an AND-OR tree to the output queue, which missed the clock when
-    // the macro numbers were decoded in the same cycle.
-    reg [6:0]          low_pick_next;
-    reg [6:0]          high_pick_next;
-    reg [6:0]          source_pick;
-    reg [LANES*28-1:0] record_pick_next;
+    // Sources 0 to 4 are the macros' capture flops, 5 and 6 the held words, and at three lanes 7 and 8 the
+    // completed words taken from the buffer. Registering the one-hot selects leaves the read data only an
+    // AND-OR tree to the output queue, which missed the clock when the macro numbers were decoded in the
+    // same cycle.
+    reg [8:0]                  low_pick_next;
+    reg [8:0]                  high_pick_next;
+    reg [8:0]                  source_pick;
+    reg [LANES*4*SOURCES-1:0]  record_pick_next;
 
     always @(*) begin
         for (k = 0; k < 5; k = k + 1) begin
-            low_pick_next[k] = ahead_read_low & (ahead_macro_low == k[2:0]);
-            high_pick_next[k] = ahead_read_high & (ahead_macro_high == k[2:0]);
+            low_pick_next[k] = ahead_read_low & ~ahead_low_forward & (ahead_macro_low == k[2:0]);
+            high_pick_next[k] = ahead_read_high & ~ahead_high_forward & (ahead_macro_high == k[2:0]);
         end
         low_pick_next[6:5] = ahead_read_low ? 2'b00 : {ahead_low_older, ~ahead_low_older};
         high_pick_next[6:5] = ahead_read_high ? 2'b00 : {ahead_high_older, ~ahead_high_older};
+        low_pick_next[8:7] = {1'b0, ahead_read_low & ahead_low_forward};
+        high_pick_next[8:7] = {ahead_read_high & ahead_high_forward, 1'b0};
         for (l = 0; l < LANES; l = l + 1) begin
             source_pick = ahead_lane_high[l] ? high_pick_next : low_pick_next;
-            for (k = 0; k < 7; k = k + 1)
+            for (k = 0; k < SOURCES; k = k + 1)
                 for (j = 0; j < 4; j = j + 1)
-                    record_pick_next[28*l + 4*k + j] = ahead_lane_valid[l] & source_pick[k] & (ahead_record[2*l +: 2] == j[1:0]);
+                    record_pick_next[4*SOURCES*l + 4*k + j] = ahead_lane_valid[l] & source_pick[k] & (ahead_record[2*l +: 2] == j[1:0]);
         end
     end
 
-    reg                done_read_low;
-    reg                done_read_high;
-    reg [6:0]          low_pick;
-    reg [6:0]          high_pick;
-    reg [LANES*28-1:0] record_pick;
+    reg                        done_read_low;
+    reg                        done_read_high;
+    reg [SOURCES-1:0]          low_pick;
+    reg [SOURCES-1:0]          high_pick;
+    reg [LANES*4*SOURCES-1:0]  record_pick;
 
     always @(posedge clk) begin
         done_read_low <= ahead_read_low;
         done_read_high <= ahead_read_high;
-        low_pick <= low_pick_next;
-        high_pick <= high_pick_next;
+        low_pick <= low_pick_next[SOURCES-1:0];
+        high_pick <= high_pick_next[SOURCES-1:0];
         record_pick <= record_pick_next;
     end
 
     // Hold the last two words
-    reg  [127:0] held [0:1];
-    wire [895:0] word_sources = {held[1], held[0], read_data[4], read_data[3], read_data[2], read_data[1], read_data[0]};
+    reg  [127:0]           held [0:1];
+    wire [SOURCES*128-1:0] word_sources;
+
+    generate
+        if (SOURCES > 7) begin : g_forward_sources
+            assign word_sources = {forward_words, held[1], held[0], read_data[4], read_data[3], read_data[2], read_data[1], read_data[0]};
+        end else begin : g_macro_sources
+            assign word_sources = {held[1], held[0], read_data[4], read_data[3], read_data[2], read_data[1], read_data[0]};
+        end
+    endgenerate
 
     reg [127:0]        low_word;
     reg [127:0]        high_word;
@@ -770,13 +1043,13 @@
         low_word = 128'd0;
         high_word = 128'd0;
         lane_records = {LANES*32{1'b0}};
-        for (k = 0; k < 7; k = k + 1) begin
+        for (k = 0; k < SOURCES; k = k + 1) begin
             low_word = low_word | ({128{low_pick[k]}} & word_sources[128*k +: 128]);
             high_word = high_word | ({128{high_pick[k]}} & word_sources[128*k +: 128]);
             for (l = 0; l < LANES; l = l + 1)
                 for (j = 0; j < 4; j = j + 1)
                     lane_records[32*l +: 32] = lane_records[32*l +: 32] |
-                                               ({32{record_pick[28*l + 4*k + j]}} & word_sources[128*k + 32*j +: 32]);
+                                               ({32{record_pick[4*SOURCES*l + 4*k + j]}} & word_sources[128*k + 32*j +: 32]);
         end
     end
 
--- a/tests/unit/gen_frontend_cases.py
+++ b/tests/unit/gen_frontend_cases.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 """Front-end unit cases"""
 
+import argparse
 import os
 import sys
 
@@ -58,14 +59,14 @@
     return value
 
 
-def write_hex(name, words, digits):
-    with open(os.path.join(OUTPUT, name), "w") as handle:
+def write_hex(output, name, words, digits):
+    with open(os.path.join(output, name), "w") as handle:
         handle.write(HEADER)
         for word in words:
             handle.write(f"{word:0{digits}x}\n")
 
 
-def make_case(name, style, width, height, k, passes, seed, row_step=1, lanes=2):
+def make_case(name, style, width, height, k, passes, seed, row_step=1, lanes=2, output=OUTPUT):
     rng = np.random.default_rng(seed)
     references = [rng.integers(0, 4096, (height, width)) for _ in range(passes)]
     movings = [rng.integers(0, 4096, (height, width)) for _ in range(passes)]
@@ -104,16 +105,46 @@
                     result += record
                 expected.append(pack(result))
 
-    write_hex(f"{name}_ref.hex", beats(references), 16)
-    write_hex(f"{name}_mov.hex", beats(movings), 16)
-    write_hex(f"{name}_group.hex", groups, (59 + 34 * lanes + 3) // 4)
-    write_hex(f"{name}_expected.hex", expected, (24 + 93 * lanes + 3) // 4)
+    write_hex(output, f"{name}_ref.hex", beats(references), 16)
+    write_hex(output, f"{name}_mov.hex", beats(movings), 16)
+    write_hex(output, f"{name}_group.hex", groups, (59 + 34 * lanes + 3) // 4)
+    write_hex(output, f"{name}_expected.hex", expected, (24 + 93 * lanes + 3) // 4)
     config = [width, height, k, len(beats(references)), len(groups), lanes]
-    write_hex(f"{name}_config.hex", config, 8)
+    write_hex(output, f"{name}_config.hex", config, 8)
     print(f"gen_frontend_cases: {name}: {width} x {height}, K {k}, {passes} passes, {lanes} lanes, {len(groups)} groups")
 
 
+def make_span_cases(output):
+    os.makedirs(output, exist_ok=True)
+    make_case("span_one", "identity", 640, 8, 16, 1, 12, lanes=1, output=output)
+    make_case("span_two", "identity", 640, 16, 16, 1, 13, output=output)
+    make_case("span_three", "identity", 640, 24, 16, 1, 14, lanes=3, output=output)
+    make_case("span_three_370", "identity", 370, 64, 16, 2, 15, lanes=3, output=output)
+    make_case("span_three_630", "identity", 630, 64, 16, 2, 16, lanes=3, output=output)
+
+
 def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--span", metavar="FOLDER",
+                        help="write only the row spacing cases, into FOLDER")
+    parser.add_argument("--sweep", metavar="FOLDER",
+                        help="write one row spacing case of --width pixels, into FOLDER")
+    parser.add_argument("--width", type=int, default=640)
+    parser.add_argument("--lanes", type=int, default=3)
+    parser.add_argument("--rows", type=int, default=64)
+    parser.add_argument("--passes", type=int, default=2)
+    args = parser.parse_args()
+
+    # Make the row spacing cases at run time, since they are large
+    if args.span:
+        make_span_cases(args.span)
+        return
+    if args.sweep:
+        os.makedirs(args.sweep, exist_ok=True)
+        make_case(f"sweep_{args.width}", "identity", args.width, args.rows, 16, args.passes, 100 + args.width,
+                  lanes=args.lanes, output=args.sweep)
+        return
+
     os.makedirs(OUTPUT, exist_ok=True)
     make_case("identity", "identity", 40, 12, 4, 4, 1)
     make_case("shift", "shift", 40, 12, 4, 4, 2)
--- a/tests/unit/run_frontend.sh
+++ b/tests/unit/run_frontend.sh
@@ -6,9 +6,9 @@
 build="${BUILD_DIR:-build/unit/frontend}"
 mkdir -p "$build"
 
-# Two lanes by default, and one and three lanes with the argument all
+# Two lanes by default, and one and three lanes with the argument all or sweep
 lane_counts="2"
-if [ "${1:-}" = "all" ]; then
+if [ "${1:-}" = "all" ] || [ "${1:-}" = "sweep" ]; then
     lane_counts="1 2 3"
 fi
 
@@ -22,15 +22,51 @@
         > "$build/build$lanes.log" 2>&1 || { tail -20 "$build/build$lanes.log"; echo "run_frontend: build failed"; exit 1; }
 done
 
+# Sweep the widths from 90 to 640 pixels instead, at each lane count and at 480 rows for three lanes
+# Every row from the second on must take ceil(W / LANES) cycles, with feeders that never stall.
+if [ "${1:-}" = "sweep" ]; then
+    failed=0
+    for set in "1 64 2" "2 64 2" "3 64 2" "3 480 1"; do
+        read -r lanes rows passes <<< "$set"
+        cases="$build/sweep_${lanes}_${rows}_${passes}"
+        echo "run_frontend: sweep at $lanes lanes, $rows rows, $passes passes: writing the cases to $cases"
+        seq 90 10 640 | xargs -P "${SWEEP_JOBS:-4}" -I{} python3 tests/unit/gen_frontend_cases.py --sweep "$cases" \
+            --width {} --lanes "$lanes" --rows "$rows" --passes "$passes" > "$cases.log" 2>&1 \
+            || { tail -5 "$cases.log"; echo "run_frontend: sweep case generation failed"; exit 1; }
+        slow=""
+        for width in $(seq 90 10 640); do
+            log="$cases/sweep_$width.log"
+            if ! "$build/lanes$lanes/tb_frontend" "+case=sweep_$width" +mode=steady +seed=1 "+cases=$cases" > "$log" 2>&1 \
+                || ! grep -q "tb_frontend: PASS" "$log"; then
+                slow="$slow $width"
+            fi
+        done
+        if [ -n "$slow" ]; then
+            failed=$((failed + 1))
+            echo "run_frontend: FAIL at $lanes lanes, $rows rows:$slow"
+        else
+            echo "run_frontend: pass at $lanes lanes, $rows rows: all 56 widths at ceil(W / $lanes) cycles a row"
+        fi
+    done
+    [ "$failed" -eq 0 ]
+    exit
+fi
+
+# Make the row spacing cases
+cases="$build/cases"
+echo "run_frontend: writing the row spacing cases to $cases"
+python3 tests/unit/gen_frontend_cases.py --span "$cases" > "$build/cases.log" 2>&1 \
+    || { tail -5 "$build/cases.log"; echo "run_frontend: case generation failed"; exit 1; }
+
 passed=0
 failed=0
 
 # Run each case with random stalls and with feeders that never stall
 run() {
-    if "$build/lanes${4:-2}/tb_frontend" "+case=$1" "+mode=$2" "+seed=$3" > "$build/$1_$2.log" 2>&1 \
+    if "$build/lanes${4:-2}/tb_frontend" "+case=$1" "+mode=$2" "+seed=$3" "+cases=${5:-tests/cases/frontend}" > "$build/$1_$2.log" 2>&1 \
         && grep -q "tb_frontend: PASS" "$build/$1_$2.log"; then
         passed=$((passed + 1))
-        echo "run_frontend: pass $1 $2 ($(grep -o 'row spacing.*' "$build/$1_$2.log"))"
+        echo "run_frontend: pass $1 $2 ($(grep -o 'row spacing.*' "$build/$1_$2.log" | tail -1))"
     else
         failed=$((failed + 1))
         echo "run_frontend: FAIL $1 $2"
@@ -48,6 +84,7 @@
 run narrow early 3
 run scatter early 4
 run fixed trail 6
+run span_two steady 1 2 "$cases"
 if [ "${1:-}" = "all" ]; then
     run one_lane stall 11 1
     run one_lane valid 1 1
@@ -55,6 +92,11 @@
     run three_lanes valid 1 3
     run three_scatter stall 17 3
     run three_wide valid 1 3
+    run three_wide pause 5 3
+    run span_one steady 1 1 "$cases"
+    run span_three steady 1 3 "$cases"
+    run span_three_370 steady 1 3 "$cases"
+    run span_three_630 steady 1 3 "$cases"
 fi
 
 echo "run_frontend: $passed passed, $failed failed"
--- a/tests/unit/tb_frontend.sv
+++ b/tests/unit/tb_frontend.sv
@@ -16,10 +16,10 @@
     reg raw_rst_n = 1'b0;
 
     // Case files
-    reg [63:0]             ref_beats [0:16383];
-    reg [63:0]             mov_beats [0:16383];
-    reg [GROUP_BITS-1:0]   groups [0:8191];
-    reg [RESULT_BITS-1:0]  expected [0:8191];
+    reg [63:0]             ref_beats [0:131071];
+    reg [63:0]             mov_beats [0:131071];
+    reg [GROUP_BITS-1:0]   groups [0:131071];
+    reg [RESULT_BITS-1:0]  expected [0:131071];
     reg [31:0]             config_words [0:5];
 
     string case_name;
@@ -199,7 +199,7 @@
     integer next_group;
     integer mov_row;
     integer resets = 0;
-    integer push_cycle [0:8191];
+    integer push_cycle [0:131071];
     integer latency_min = 1000000;
     integer latency_max = 0;
     integer passes;
@@ -215,9 +215,14 @@
     integer row_gap_sum = 0;
     integer row_gap_max = 0;
     integer row_count = 0;
+    integer row_cycles;
+    integer steady_sum = 0;
+    integer steady_max = 0;
+    integer steady_count = 0;
+    integer row_one_need;
 
     function automatic bit stall();
-        return (mode != "valid") && ($urandom % 4 == 0);
+        return (mode != "valid") && (mode != "steady") && ($urandom % 4 == 0);
     endfunction
 
     // Start runs as the core does
@@ -374,7 +379,13 @@
         end else if (pix_valid) begin
             want = expected[out_index];
             source = groups[out_index];
-            if (mode == "pause" && out_index < width / LANES && ref_index < 2 + 2 * beats_per_row) begin
+            // Find the row 1 beats that row 0's group needs
+            // Three lanes release row 0 word by word, so a group needs row 1 only up to the word after its
+            // start word.
+            row_one_need = 2 + 2 * beats_per_row;
+            if (LANES > 2 && (4 * (source[34:27] + 1) + 3) / 5 < beats_per_row)
+                row_one_need = 2 + beats_per_row + (4 * (source[34:27] + 1) + 3) / 5 + 1;
+            if (mode == "pause" && out_index < width / LANES && ref_index < row_one_need) begin
                 $display("tb_frontend: ERROR row 0 released at cycle %0d before row 1 arrived", cycle);
                 errors = errors + 1;
             end
@@ -406,6 +417,18 @@
                         row_gap_max = cycle - row_start;
                     row_count = row_count + 1;
                 end
+                // Check the row spacing from the second row on
+                if (mode == "steady" && row_start >= 0 && source[8:0] >= 2) begin
+                    steady_sum = steady_sum + (cycle - row_start);
+                    if (cycle - row_start > steady_max)
+                        steady_max = cycle - row_start;
+                    steady_count = steady_count + 1;
+                    if (cycle - row_start != row_cycles) begin
+                        if (errors < 10)
+                            $display("tb_frontend: ERROR row %0d started %0d cycles after row %0d, want %0d", source[8:0], cycle - row_start, source[8:0] - 1, row_cycles);
+                        errors = errors + 1;
+                    end
+                end
                 row_start = cycle;
             end
             out_index <= out_index + 1;
@@ -434,6 +457,7 @@
         beat_total = config_words[3];
         group_total = config_words[4];
         beats_per_row = width / 5;
+        row_cycles = (width + LANES - 1) / LANES;
         frame_beats = height * beats_per_row;
         passes = (beat_total - 2) / frame_beats;
         if (config_words[5] != LANES) begin
@@ -483,7 +507,15 @@
         $display("tb_frontend: %0d groups in %0d cycles from the first group", out_index, cycle - first_group_cycle);
         $display("tb_frontend: group latency %0d to %0d cycles", latency_min, latency_max);
         if (row_count > 0)
-            $display("tb_frontend: row spacing mean %0.2f, largest %0d, for %0d groups a row", 1.0 * row_gap_sum / row_count, row_gap_max, (width + LANES - 1) / LANES);
+            $display("tb_frontend: row spacing mean %0.2f, largest %0d, for %0d groups a row", 1.0 * row_gap_sum / row_count, row_gap_max, row_cycles);
+        if (mode == "steady") begin
+            if (steady_count == 0) begin
+                $display("tb_frontend: ERROR no row spacing measured from the second row on");
+                errors = errors + 1;
+            end else begin
+                $display("tb_frontend: steady row spacing mean %0.2f, largest %0d, over %0d rows, want %0d", 1.0 * steady_sum / steady_count, steady_max, steady_count, row_cycles);
+            end
+        end
         if (errors == 0)
             $display("tb_frontend: PASS %s %s", case_name, mode);
         else
