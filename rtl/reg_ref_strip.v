// Reference strip

module reg_ref_strip #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_sync_n,
    input  wire                scan_en,

    input  wire [9:0]          cfg_width,

    input  wire                ref_word_valid,
    output wire                ref_word_ready,
    input  wire [47:0]         ref_word_amp,
    input  wire [39:0]         ref_word_gx,
    input  wire [7:0]          ref_word_index,
    input  wire                ref_word_last,
    input  wire                ref_word_first_row,
    input  wire                ref_word_second_row,
    input  wire                ref_word_last_row,

    input  wire                grp_valid,
    input  wire                grp_ready,
    input  wire [15:0]         grp_row,
    input  wire [9:0]          grp_x0,
    output reg                 strip_grp_room,
    output reg                 strip_launched,
    input  wire                strip_pop,

    output reg  [LANES*12-1:0] pix_ir,
    output reg  [LANES*10-1:0] pix_gx,
    output reg  [LANES*10-1:0] pix_gy
);

    localparam OUT_DEPTH = 8;

    integer l;
    integer k;
    integer j;

    // Locate a word
    // The row rotates the macro order, so the same word of neighbouring rows lies in different macros.
    function [10:0] locate;
        input [15:0] row;
        input [7:0]  word;
        reg   [17:0] scaled;
        reg   [4:0]  group;
        reg   [7:0]  phase;
        begin
            scaled = word * 10'd205;
            group = scaled[14:10];
            phase = word - {1'b0, group, 2'd0} - {3'd0, group} + {6'd0, row[1:0]};
            if (phase >= 8'd5)
                phase = phase - 8'd5;
            locate = {phase[2:0], row[2:0], group};
        end
    endfunction

    // Locate a split word
    // The phase is looked up rather than added and reduced, because the lane decode and the fill read it
    // late in their cycles. Remainders 5 to 7 never occur and keep the values of the sum.
    function [10:0] place;
        input [15:0] row;
        input [4:0]  group;
        input [2:0]  remainder;
        reg   [11:0] phases;
        begin
            case (remainder)
                3'd0: phases = {3'd3, 3'd2, 3'd1, 3'd0};
                3'd1: phases = {3'd4, 3'd3, 3'd2, 3'd1};
                3'd2: phases = {3'd0, 3'd4, 3'd3, 3'd2};
                3'd3: phases = {3'd1, 3'd0, 3'd4, 3'd3};
                3'd4: phases = {3'd2, 3'd1, 3'd0, 3'd4};
                3'd5: phases = {3'd3, 3'd2, 3'd1, 3'd0};
                3'd6: phases = {3'd4, 3'd3, 3'd2, 3'd1};
                default: phases = {3'd5, 3'd4, 3'd3, 3'd2};
            endcase
            place = {phases[3*row[1:0] +: 3], row[2:0], group};
        end
    endfunction

    // Word queue

    reg [99:0]  word_queue [0:1];
    reg [1:0]  word_count;
    reg        word_read;
    reg        word_write;
    reg        word_room;

    wire word_push = ref_word_valid & ref_word_ready;
    wire word_pop;

    assign ref_word_ready = word_room;

    wire [1:0] word_count_next = word_count + {1'b0, word_push} - {1'b0, word_pop};

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            word_count <= 2'd0;
            word_read <= 1'b0;
            word_write <= 1'b0;
            word_room <= 1'b0;
        end else begin
            word_count <= word_count_next;
            word_room <= word_count_next <= 2'd1;
            if (word_push)
                word_write <= ~word_write;
            if (word_pop)
                word_read <= ~word_read;
        end
    end

    wire [10:0] word_split = locate(16'd0, ref_word_index);

    always @(posedge clk) begin
        if (word_push)
            word_queue[word_write] <= {word_split[10:8], word_split[4:0], ref_word_last_row, ref_word_second_row, ref_word_first_row, ref_word_last,
                                       ref_word_gx, ref_word_amp};
    end

    wire [99:0]  word_head = word_queue[word_read];
    wire        word_valid = word_count != 2'd0;
    wire [47:0] word_amp = word_head[47:0];
    wire [39:0] word_gx = word_head[87:48];
    wire        word_last = word_head[88];
    wire        word_first_row = word_head[89];
    wire        word_second_row = word_head[90];
    wire        word_last_row = word_head[91];
    wire [4:0]  word_group = word_head[96:92];
    wire [2:0]  word_remainder = word_head[99:97];

    // Group queue

    localparam QUEUE_BITS = 34 + 4 * LANES;

    reg [QUEUE_BITS-1:0] queue [0:3];
    reg [2:0]  queue_count;
    reg [1:0]  queue_read;
    reg [1:0]  queue_write;

    wire queue_push = grp_valid & grp_ready;
    wire queue_pop;

    wire [2:0] queue_count_next = queue_count + {2'd0, queue_push} - {2'd0, queue_pop};

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            queue_count <= 3'd0;
            queue_read <= 2'd0;
            queue_write <= 2'd0;
            strip_grp_room <= 1'b0;
        end else begin
            queue_count <= queue_count_next;
            strip_grp_room <= queue_count_next < 3'd4;
            if (queue_push)
                queue_write <= queue_write + 2'd1;
            if (queue_pop)
                queue_read <= queue_read + 2'd1;
        end
    end

    // Split the start and next words and decode the lanes
    // The lanes are decoded as the group enters the queue, so the decode stage only places the words.
    // cfg_width changes only at a run's start, when the queue is empty.
    wire [10:0] low_split = locate(16'd0, grp_x0[9:2]);
    wire [10:0] next_split = locate(16'd0, grp_x0[9:2] + 8'd1);

    reg [9:0]         lane_column [0:LANES-1];
    reg [9:0]         last_column;
    reg [LANES-1:0]   lane_valid;
    reg [LANES-1:0]   lane_high;
    reg [LANES*2-1:0] lane_record;

    always @(*) begin
        last_column = grp_x0;
        for (l = 0; l < LANES; l = l + 1) begin
            lane_column[l] = grp_x0 + l[9:0];
            lane_valid[l] = lane_column[l] < cfg_width;
            lane_high[l] = lane_column[l][9:2] != grp_x0[9:2];
            lane_record[2*l +: 2] = lane_column[l][1:0];
            if (lane_valid[l])
                last_column = lane_column[l];
        end
    end

    wire group_two = last_column[9:2] != grp_x0[9:2];
    wire group_next_valid = grp_x0[9:2] != 8'd159;

    always @(posedge clk) begin
        if (queue_push)
            queue[queue_write] <= {lane_record, lane_high, lane_valid, group_next_valid, group_two,
                                   next_split[10:8], next_split[4:0], low_split[10:8], low_split[4:0], grp_row};
    end

    wire [QUEUE_BITS-1:0] head = queue[queue_read];
    wire                  head_valid = queue_count != 3'd0;
    wire [15:0]           head_row = head[15:0];
    wire [10:0]           head_low_place = place(head_row, head[20:16], head[23:21]);
    wire [10:0]           head_high_place = place(head_row, head[28:24], head[31:29]);
    wire                  head_two = head[32];
    wire                  head_next_valid = head[33];
    wire [LANES-1:0]      head_lane_valid = head[34 +: LANES];
    wire [LANES-1:0]      head_lane_high = head[34+LANES +: LANES];
    wire [LANES*2-1:0]    head_record = head[34+2*LANES +: 2*LANES];

    // Decode the group's words

    reg               decode_valid;
    reg [15:0]        decode_row;
    reg [2:0]         decode_macro_low;
    reg [7:0]         decode_address_low;
    reg [2:0]         decode_macro_high;
    reg [7:0]         decode_address_high;
    reg               decode_two;
    reg               decode_next_valid;
    reg [LANES-1:0]   decode_lane_valid;
    reg [LANES-1:0]   decode_lane_high;
    reg [LANES*2-1:0] decode_record;

    wire decode_free;

    always @(posedge clk) begin
        if (!rst_sync_n)
            decode_valid <= 1'b0;
        else if (decode_free)
            decode_valid <= head_valid;
    end

    always @(posedge clk) begin
        if (decode_free) begin
            decode_row <= head_row;
            decode_macro_low <= head_low_place[10:8];
            decode_address_low <= head_low_place[7:0];
            decode_macro_high <= head_high_place[10:8];
            decode_address_high <= head_high_place[7:0];
            decode_two <= head_two;
            decode_next_valid <= head_next_valid;
            decode_lane_valid <= head_lane_valid;
            decode_lane_high <= head_lane_high;
            decode_record <= head_record;
        end
    end

    assign queue_pop = head_valid & decode_free;

    // Lane reads

    reg [1:0]  cache_valid;
    reg [10:0] cache_place [0:1];
    reg [15:0] rows_complete;
    reg [15:0] lane_row;
    reg [3:0]  out_count;
    reg [3:0]  carry_valid;

    wire [15:0] ready_gap = decode_row - rows_complete;
    wire [3:0]  in_flight = {3'd0, carry_valid[0]} + {3'd0, carry_valid[1]} + {3'd0, carry_valid[2]} + {3'd0, carry_valid[3]};
    wire        lane_launch = decode_valid & ready_gap[15] & ({1'b0, out_count} + in_flight < OUT_DEPTH);

    // Look up the last two words
    wire [10:0] low_place_decoded = {decode_macro_low, decode_address_low};
    wire [10:0] high_place_decoded = {decode_macro_high, decode_address_high};
    wire        low_hit_recent = cache_valid[0] & (cache_place[0] == low_place_decoded);
    wire        low_hit_older = cache_valid[1] & (cache_place[1] == low_place_decoded);
    wire        high_hit_recent = cache_valid[0] & (cache_place[0] == high_place_decoded);
    wire        high_hit_older = cache_valid[1] & (cache_place[1] == high_place_decoded);
    wire        read_low = lane_launch & ~low_hit_recent & ~low_hit_older;
    // Fetch the next word along with a missing one.
    // Paired reads leave the fill free cycles, where single reads held it to the lanes' pace.
    wire        read_high = lane_launch & (decode_two ? ~high_hit_recent & ~high_hit_older : decode_next_valid & ~low_hit_recent & ~low_hit_older);

    reg [4:0] lane_read;
    reg [7:0] lane_address [0:4];

    always @(*) begin
        for (k = 0; k < 5; k = k + 1) begin
            lane_read[k] = 1'b0;
            lane_address[k] = decode_address_low;
            if (read_low && decode_macro_low == k[2:0])
                lane_read[k] = 1'b1;
            if (read_high && decode_macro_high == k[2:0]) begin
                lane_read[k] = 1'b1;
                lane_address[k] = decode_address_high;
            end
        end
    end

    assign decode_free = ~decode_valid | lane_launch;

    // Hold the lane reads a cycle, so the fill arbitration starts from flops
    reg [4:0] lane_read_held;
    reg [7:0] lane_address_held [0:4];

    always @(posedge clk) begin
        if (!rst_sync_n)
            lane_read_held <= 5'd0;
        else
            lane_read_held <= lane_read;
    end

    always @(posedge clk) begin
        for (k = 0; k < 5; k = k + 1)
            lane_address_held[k] <= lane_address[k];
    end

    // Read the two rows above

    reg [15:0] rows_in;
    reg [15:0] rows_stored;
    reg [2:0]  fill_valid;
    reg [2:0]  store_count;

    wire [15:0] row_two_up = rows_in - 16'd2;
    wire [15:0] row_one_up = rows_in - 16'd1;
    wire [10:0] place_two_up = place(row_two_up, word_group, word_remainder);
    wire [10:0] place_one_up = place(row_one_up, word_group, word_remainder);
    wire [10:0] place_new = place(rows_in, word_group, word_remainder);

    wire read_two_up = ~word_first_row & ~word_second_row;
    wire read_one_up = ~word_first_row;

    reg [4:0] fill_read;
    reg [4:0] fill_clash;

    wire [127:0] read_data [0:7];
    reg  [4:0]   writing;

    assign read_data[5] = 128'd0;
    assign read_data[6] = 128'd0;
    assign read_data[7] = 128'd0;

    // A fill read of the word the lanes read in the same cycle shares their access
    always @(*) begin
        for (k = 0; k < 5; k = k + 1) begin
            fill_read[k] = (read_two_up & (place_two_up[10:8] == k[2:0])) | (read_one_up & (place_one_up[10:8] == k[2:0]));
            fill_clash[k] = lane_read_held[k] &
                            ((read_two_up & (place_two_up[10:8] == k[2:0]) & (place_two_up[7:0] != lane_address_held[k])) |
                             (read_one_up & (place_one_up[10:8] == k[2:0]) & (place_one_up[7:0] != lane_address_held[k])));
        end
    end

    // The rows above must be stored before they are read back
    wire [15:0] slot_gap = rows_in - lane_row - 16'd8;
    wire        rows_above_stored = word_first_row | (rows_stored == rows_in);
    wire [2:0]  fill_pending = {2'd0, fill_valid[0]} + {2'd0, fill_valid[1]} + {2'd0, fill_valid[2]};
    wire        store_room = store_count + fill_pending < 3'd4;

    wire fill_launch = word_valid & slot_gap[15] & rows_above_stored & store_room & ~|fill_clash & ~|(fill_read & writing);

    assign word_pop = fill_launch;

    // Follow the fill reads

    localparam FILL_BITS = 48 + 40 + 3 + 11 + 11 + 4;

    reg [FILL_BITS-1:0] fill_carry [0:2];

    always @(posedge clk) begin
        if (!rst_sync_n)
            fill_valid <= 3'd0;
        else
            fill_valid <= {fill_valid[1:0], fill_launch};
    end

    always @(posedge clk) begin
        fill_carry[0] <= {word_last, word_first_row, word_second_row, word_last_row,
                          place_new, place_one_up, place_two_up[10:8], word_gx, word_amp};
        fill_carry[1] <= fill_carry[0];
        fill_carry[2] <= fill_carry[1];
    end

    wire [FILL_BITS-1:0] fill_done = fill_carry[2];
    wire [47:0]  done_amp = fill_done[47:0];
    wire [39:0]  done_gx = fill_done[87:48];
    wire [10:0]  done_place_one_up = fill_done[101:91];
    wire [10:0]  done_place_new = fill_done[112:102];
    wire         done_last_row = fill_done[113];
    wire         done_second_row = fill_done[114];
    wire         done_first_row = fill_done[115];
    wire         done_last_word = fill_done[116];

    function [9:0] round_saturate;
        input signed [12:0] difference;
        input               one_sided;
        reg signed [13:0]   rounded;
        begin
            if (one_sided)
                rounded = ($signed({difference[12], difference}) + 14'sd2) >>> 2;
            else
                rounded = ($signed({difference[12], difference}) + 14'sd4) >>> 3;
            if (rounded > 14'sd511)
                round_saturate = 10'd511;
            else if (rounded < -14'sd512)
                round_saturate = 10'h200;
            else
                round_saturate = rounded[9:0];
        end
    endfunction

    // Decode the source macros a cycle ahead
    reg [4:0] one_up_pick;
    reg [4:0] two_up_pick;

    always @(posedge clk) begin
        for (k = 0; k < 5; k = k + 1) begin
            one_up_pick[k] <= fill_carry[1][101:99] == k[2:0];
            two_up_pick[k] <= fill_carry[1][90:88] == k[2:0];
        end
    end

    reg [127:0] word_one_up;
    reg [127:0] word_two_up;

    always @(*) begin
        word_one_up = 128'd0;
        word_two_up = 128'd0;
        for (k = 0; k < 5; k = k + 1) begin
            word_one_up = word_one_up | ({128{one_up_pick[k]}} & read_data[k]);
            word_two_up = word_two_up | ({128{two_up_pick[k]}} & read_data[k]);
        end
    end

    reg [127:0] finished_word;
    reg [127:0] finished_new;
    reg [11:0]  amp_now;
    reg [11:0]  amp_one_up;
    reg [11:0]  amp_two_up;
    reg [9:0]   gradient_new;

    // Complete the vertical gradients
    always @(*) begin
        for (j = 0; j < 4; j = j + 1) begin
            amp_now = done_amp[12*j +: 12];
            amp_one_up = word_one_up[32*j +: 12];
            amp_two_up = word_two_up[32*j +: 12];
            if (done_second_row)
                finished_word[32*j +: 32] = {round_saturate($signed({1'b0, amp_now}) - $signed({1'b0, amp_one_up}), 1'b1), word_one_up[32*j +: 22]};
            else
                finished_word[32*j +: 32] = {round_saturate($signed({1'b0, amp_now}) - $signed({1'b0, amp_two_up}), 1'b0), word_one_up[32*j +: 22]};
            gradient_new = done_last_row ? round_saturate($signed({1'b0, amp_now}) - $signed({1'b0, amp_one_up}), 1'b1) : 10'd0;
            finished_new[32*j +: 32] = {gradient_new, done_gx[10*j +: 10], amp_now};
        end
    end

    // Store queue

    reg [280:0] store [0:3];
    reg [1:0]   store_read;
    reg [1:0]   store_write;
    reg         stored_above;
    reg         stored_new;

    wire [280:0] store_head = store[store_read];
    wire         store_last_word = store_head[280];
    wire         store_first_row = store_head[279];
    wire         store_last_row = store_head[278];
    wire [10:0]  store_place_above = store_head[277:267];
    wire [10:0]  store_place_new = store_head[266:256];
    wire [127:0] store_data_above = store_head[255:128];
    wire [127:0] store_data_new = store_head[127:0];

    wire store_valid = store_count != 3'd0;

    // Hold the head's pending writes as one-hot macro selects
    // The write data loads straight from these flops. Choosing the macro numbers through the read pointer
    // and decoding them in the same cycle missed the clock. The numbers are 0 to 4, so every pending
    // write has exactly one select bit, and it waits only while a lane read holds its macro.
    reg  [4:0] above_pending;
    reg  [4:0] new_pending;
    wire [4:0] above_write = above_pending & ~lane_read_held;
    wire [4:0] new_write = new_pending & ~lane_read_held;
    wire       write_above = |above_write;
    wire       write_new = |new_write;

    always @(*) begin
        for (k = 0; k < 5; k = k + 1)
            writing[k] = above_write[k] | new_write[k];
    end

    wire store_pop = store_valid & (store_first_row | stored_above | write_above) & (stored_new | write_new);

    // Find the next head and its pending writes
    // A word stored in this cycle becomes the head at once when the queue would else be empty.
    wire [1:0] head_index = store_pop ? store_read + 2'd1 : store_read;
    wire       head_incoming = fill_valid[2] & (store_write == head_index);
    wire [2:0] store_count_next = store_count + {2'd0, fill_valid[2]} - {2'd0, store_pop};
    wire       head_first_row = head_incoming ? done_first_row : store[head_index][279];
    wire [2:0] head_macro_above = head_incoming ? done_place_one_up[10:8] : store[head_index][277:275];
    wire [2:0] head_macro_new = head_incoming ? done_place_new[10:8] : store[head_index][266:264];
    wire       head_stored_above = ~store_pop & (stored_above | write_above);
    wire       head_stored_new = ~store_pop & (stored_new | write_new);

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            above_pending <= 5'd0;
            new_pending <= 5'd0;
        end else begin
            for (k = 0; k < 5; k = k + 1) begin
                above_pending[k] <= (store_count_next != 3'd0) & ~head_first_row & ~head_stored_above & (head_macro_above == k[2:0]);
                new_pending[k] <= (store_count_next != 3'd0) & ~head_stored_new & (head_macro_new == k[2:0]);
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            store_count <= 3'd0;
            store_read <= 2'd0;
            store_write <= 2'd0;
            stored_above <= 1'b0;
            stored_new <= 1'b0;
        end else begin
            store_count <= store_count_next;
            if (fill_valid[2])
                store_write <= store_write + 2'd1;
            if (store_pop) begin
                store_read <= store_read + 2'd1;
                stored_above <= 1'b0;
                stored_new <= 1'b0;
            end else begin
                stored_above <= stored_above | write_above;
                stored_new <= stored_new | write_new;
            end
        end
    end

    always @(posedge clk) begin
        if (fill_valid[2])
            store[store_write] <= {done_last_word, done_first_row, done_last_row,
                                   done_place_one_up, done_place_new, finished_word, finished_new};
    end

    // Count rows
    // A row is released when the next row has completed it, so row 0 waits for row 1.
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            rows_in <= 16'd0;
            rows_stored <= 16'd0;
            rows_complete <= 16'd0;
            lane_row <= 16'd0;
        end else begin
            if (fill_launch && word_last)
                rows_in <= rows_in + 16'd1;
            if (store_pop && store_last_word) begin
                rows_stored <= rows_stored + 16'd1;
                if (store_last_row)
                    rows_complete <= rows_complete + 16'd2;
                else if (!store_first_row)
                    rows_complete <= rows_complete + 16'd1;
            end
            if (decode_valid)
                lane_row <= decode_row;
        end
    end

    // Macro requests

    reg [4:0]   request_enable;
    reg [4:0]   request_write;
    reg [7:0]   request_address [0:4];
    reg [127:0] request_data [0:4];

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            request_enable <= 5'd0;
            request_write <= 5'd0;
        end else begin
            for (k = 0; k < 5; k = k + 1) begin
                request_write[k] <= writing[k];
                request_enable[k] <= lane_read_held[k] | (fill_launch & fill_read[k]) | writing[k];
            end
        end
    end

    always @(posedge clk) begin
        for (k = 0; k < 5; k = k + 1) begin
            if (lane_read_held[k]) begin
                request_address[k] <= lane_address_held[k];
            end else if (fill_launch && read_two_up && place_two_up[10:8] == k[2:0]) begin
                request_address[k] <= place_two_up[7:0];
            end else if (fill_launch && read_one_up && place_one_up[10:8] == k[2:0]) begin
                request_address[k] <= place_one_up[7:0];
            end else if (above_write[k]) begin
                request_address[k] <= store_place_above[7:0];
            end else if (new_write[k]) begin
                request_address[k] <= store_place_new[7:0];
            end
        end
    end

    // Load the write data
    // The data loads for a pending write even where a lane read holds the macro. The macro ignores it
    // then, because no write is requested, so the select does not wait for the lane reads.
    always @(posedge clk) begin
        for (k = 0; k < 5; k = k + 1) begin
            if (above_pending[k])
                request_data[k] <= store_data_above;
            else if (new_pending[k])
                request_data[k] <= store_data_new;
        end
    end

    reg_sram_256x128 u_sram0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (request_enable[0]),
        .we      (request_write[0]),
        .addr    (request_address[0]),
        .wdata   (request_data[0]),
        .rdata   (read_data[0])
    );

    reg_sram_256x128 u_sram1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (request_enable[1]),
        .we      (request_write[1]),
        .addr    (request_address[1]),
        .wdata   (request_data[1]),
        .rdata   (read_data[1])
    );

    reg_sram_256x128 u_sram2 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (request_enable[2]),
        .we      (request_write[2]),
        .addr    (request_address[2]),
        .wdata   (request_data[2]),
        .rdata   (read_data[2])
    );

    reg_sram_256x128 u_sram3 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (request_enable[3]),
        .we      (request_write[3]),
        .addr    (request_address[3]),
        .wdata   (request_data[3]),
        .rdata   (read_data[3])
    );

    reg_sram_256x128 u_sram4 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (request_enable[4]),
        .we      (request_write[4]),
        .addr    (request_address[4]),
        .wdata   (request_data[4]),
        .rdata   (read_data[4])
    );

    // Track the lane words
    // The store compares are made for every candidate place, and the lane launch only picks one, so
    // the launch decision does not run through an 11-bit compare.
    wire low_written = (write_above & (low_place_decoded == store_place_above)) | (write_new & (low_place_decoded == store_place_new));
    wire high_written = (write_above & (high_place_decoded == store_place_above)) | (write_new & (high_place_decoded == store_place_new));
    wire recent_written = (write_above & (cache_place[0] == store_place_above)) | (write_new & (cache_place[0] == store_place_new));
    wire older_written = (write_above & (cache_place[1] == store_place_above)) | (write_new & (cache_place[1] == store_place_new));

    reg [1:0]  cache_valid_next;
    reg [10:0] cache_place_next [0:1];
    reg [1:0]  cache_written;

    always @(*) begin
        cache_valid_next = cache_valid;
        cache_place_next[0] = cache_place[0];
        cache_place_next[1] = cache_place[1];
        if (read_low && read_high) begin
            cache_valid_next = 2'b11;
            cache_place_next[0] = high_place_decoded;
            cache_place_next[1] = low_place_decoded;
        end else if (read_low || read_high) begin
            cache_valid_next = {cache_valid[0], 1'b1};
            cache_place_next[0] = read_low ? low_place_decoded : high_place_decoded;
            cache_place_next[1] = cache_place[0];
        end
        cache_written[0] = (read_low & ~read_high) ? low_written : read_high ? high_written : recent_written;
        cache_written[1] = (read_low & read_high) ? low_written : (read_low | read_high) ? recent_written : older_written;
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            cache_valid <= 2'b00;
        end else begin
            cache_valid <= cache_valid_next & ~cache_written;
            cache_place[0] <= cache_place_next[0];
            cache_place[1] <= cache_place_next[1];
        end
    end

    // Follow the lane reads

    localparam LANE_BITS = 11 + 4 * LANES;

    reg [LANE_BITS-1:0] lane_carry [0:2];

    always @(posedge clk) begin
        if (!rst_sync_n)
            carry_valid <= 4'd0;
        else
            carry_valid <= {carry_valid[2:0], lane_launch};
    end

    always @(posedge clk) begin
        lane_carry[0] <= {high_hit_older, read_high, low_hit_older, read_low,
                          decode_record, decode_lane_high, decode_lane_valid, decode_two, decode_macro_high, decode_macro_low};
        lane_carry[1] <= lane_carry[0];
        lane_carry[2] <= lane_carry[1];
    end

    wire [LANE_BITS-1:0] lane_ahead = lane_carry[2];
    wire [2:0]           ahead_macro_low = lane_ahead[2:0];
    wire [2:0]           ahead_macro_high = lane_ahead[5:3];
    wire [LANES-1:0]     ahead_lane_valid = lane_ahead[7 +: LANES];
    wire [LANES-1:0]     ahead_lane_high = lane_ahead[7+LANES +: LANES];
    wire [LANES*2-1:0]   ahead_record = lane_ahead[7+2*LANES +: 2*LANES];
    wire                 ahead_read_low = lane_ahead[7+4*LANES];
    wire                 ahead_low_older = lane_ahead[8+4*LANES];
    wire                 ahead_read_high = lane_ahead[9+4*LANES];
    wire                 ahead_high_older = lane_ahead[10+4*LANES];

    // Decode the word and record selects a cycle ahead
    // Sources 0 to 4 are the macros' capture flops and 5 and 6 the held words. Registering the one-hot
    // selects leaves the read data only an AND-OR tree to the output queue, which missed the clock when
    // the macro numbers were decoded in the same cycle.
    reg [6:0]          low_pick_next;
    reg [6:0]          high_pick_next;
    reg [6:0]          source_pick;
    reg [LANES*28-1:0] record_pick_next;

    always @(*) begin
        for (k = 0; k < 5; k = k + 1) begin
            low_pick_next[k] = ahead_read_low & (ahead_macro_low == k[2:0]);
            high_pick_next[k] = ahead_read_high & (ahead_macro_high == k[2:0]);
        end
        low_pick_next[6:5] = ahead_read_low ? 2'b00 : {ahead_low_older, ~ahead_low_older};
        high_pick_next[6:5] = ahead_read_high ? 2'b00 : {ahead_high_older, ~ahead_high_older};
        for (l = 0; l < LANES; l = l + 1) begin
            source_pick = ahead_lane_high[l] ? high_pick_next : low_pick_next;
            for (k = 0; k < 7; k = k + 1)
                for (j = 0; j < 4; j = j + 1)
                    record_pick_next[28*l + 4*k + j] = ahead_lane_valid[l] & source_pick[k] & (ahead_record[2*l +: 2] == j[1:0]);
        end
    end

    reg                done_read_low;
    reg                done_read_high;
    reg [6:0]          low_pick;
    reg [6:0]          high_pick;
    reg [LANES*28-1:0] record_pick;

    always @(posedge clk) begin
        done_read_low <= ahead_read_low;
        done_read_high <= ahead_read_high;
        low_pick <= low_pick_next;
        high_pick <= high_pick_next;
        record_pick <= record_pick_next;
    end

    // Hold the last two words
    reg  [127:0] held [0:1];
    wire [895:0] word_sources = {held[1], held[0], read_data[4], read_data[3], read_data[2], read_data[1], read_data[0]};

    reg [127:0]        low_word;
    reg [127:0]        high_word;
    reg [LANES*32-1:0] lane_records;

    // Select the words and records
    always @(*) begin
        low_word = 128'd0;
        high_word = 128'd0;
        lane_records = {LANES*32{1'b0}};
        for (k = 0; k < 7; k = k + 1) begin
            low_word = low_word | ({128{low_pick[k]}} & word_sources[128*k +: 128]);
            high_word = high_word | ({128{high_pick[k]}} & word_sources[128*k +: 128]);
            for (l = 0; l < LANES; l = l + 1)
                for (j = 0; j < 4; j = j + 1)
                    lane_records[32*l +: 32] = lane_records[32*l +: 32] |
                                               ({32{record_pick[28*l + 4*k + j]}} & word_sources[128*k + 32*j +: 32]);
        end
    end

    always @(posedge clk) begin
        if (carry_valid[3]) begin
            if (done_read_low && done_read_high) begin
                held[0] <= high_word;
                held[1] <= low_word;
            end else if (done_read_low || done_read_high) begin
                held[0] <= done_read_low ? low_word : high_word;
                held[1] <= held[0];
            end
        end
    end

    reg [LANES*32-1:0] out_queue [0:OUT_DEPTH-1];
    reg [2:0]          out_read;
    reg [2:0]          out_write;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            out_count <= 4'd0;
            out_read <= 3'd0;
            out_write <= 3'd0;
            strip_launched <= 1'b0;
        end else begin
            out_count <= out_count + {3'd0, carry_valid[3]} - {3'd0, strip_pop};
            strip_launched <= lane_launch;
            if (carry_valid[3])
                out_write <= out_write + 3'd1;
            if (strip_pop)
                out_read <= out_read + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (carry_valid[3])
            out_queue[out_write] <= lane_records;
    end

    // Present the records with the band's footprints
    wire [LANES*32-1:0] out_head = out_queue[out_read];

    always @(posedge clk) begin
        if (strip_pop) begin
            for (l = 0; l < LANES; l = l + 1) begin
                pix_ir[12*l +: 12] <= out_head[32*l +: 12];
                pix_gx[10*l +: 10] <= out_head[32*l+12 +: 10];
                pix_gy[10*l +: 10] <= out_head[32*l+22 +: 10];
            end
        end
    end

endmodule
