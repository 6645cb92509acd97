// Input unit

module reg_input (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         raw_rst_n,

    input  wire         run_start,
    input  wire [9:0]   cfg_width,
    input  wire [8:0]   cfg_height,
    input  wire [3:0]   cfg_iterations,

    input  wire         ref_valid,
    output wire         ref_ready,
    input  wire [63:0]  ref_data,

    input  wire         mov_valid,
    output wire         mov_ready,
    input  wire [63:0]  mov_data,

    output reg          ref_word_valid,
    input  wire         ref_word_ready,
    output reg  [47:0]  ref_word_amp,
    output reg  [39:0]  ref_word_gx,
    output reg  [7:0]   ref_word_index,
    output reg          ref_word_last,
    output reg          ref_word_first_row,
    output reg          ref_word_second_row,
    output reg          ref_word_last_row,

    output reg          mov_word_valid,
    input  wire         mov_word_ready,
    output reg  [119:0] mov_word_data,
    output reg  [5:0]   mov_word_index,
    output reg          mov_word_last,
    input  wire [15:0]  mov_row_limit
);

    integer i;

    // Frame geometry
    // The geometry lags the configuration by a cycle. The first beat after a start sits at beat 0 of
    // row 0, whose tags are the same for every geometry that is not zero.
    reg [6:0] frame_last_beat;
    reg [8:0] frame_last_row;

    wire [17:0] width_times = cfg_width * 8'd205;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            frame_last_beat <= 7'd127;
            frame_last_row <= 9'd511;
        end else begin
            frame_last_beat <= width_times[16:10] - 7'd1;
            frame_last_row <= cfg_height - 9'd1;
        end
    end

    // Take a run of 0 iterations as one
    wire [4:0] run_frames = (cfg_iterations == 4'd0) ? 5'd1 : {1'b0, cfg_iterations};

    // Reference port

    reg        ref_sync;
    reg        ref_open;
    reg [4:0]  ref_frames_left;
    reg        ref_frame_done;
    reg [6:0]  ref_port_beat;
    reg [8:0]  ref_port_row;
    reg [6:0]  ref_last_beat;
    reg [8:0]  ref_last_row;
    reg        ref_ready_reg;

    reg [64:0] ref_fifo [0:1];
    reg [1:0]  ref_count;
    reg        ref_read_slot;
    reg        ref_write_slot;

    // Drop beats ahead of the first frame start
    // The raw reset also holds rst_sync_n low, so the transfer is decoded from the ready flop alone.
    wire ref_fire = ref_valid & ref_ready_reg;
    wire ref_keep = ref_fire & (ref_sync | ref_data[60]);
    wire ref_pop;

    assign ref_ready = ref_ready_reg & raw_rst_n;

    // Place the beat in its frame
    wire ref_frame_start = (ref_port_beat == 7'd0) & (ref_port_row == 9'd0);
    wire ref_row_end = ref_port_beat == ref_last_beat;
    wire ref_frame_end = ref_row_end & (ref_port_row == ref_last_row);
    wire ref_run_end = ref_frame_end & (ref_frames_left == 5'd1);

    // Tag beats with their frame place
    wire [64:0] ref_entry = {
        ref_port_row == ref_last_row,
        ref_port_row == 9'd1,
        ref_port_row == 9'd0,
        ref_row_end,
        ref_port_beat == 7'd0,
        ref_data[59:0]
    };

    wire [1:0] ref_count_next = ref_count + {1'b0, ref_keep} - {1'b0, ref_pop};

    // Close the port after the run's last beat
    // The port decodes only flops here, so the stream inputs reach the ready flop through a few gates. A
    // finished frame leaves the count a cycle later, when the port is at the next frame's first beat,
    // which never ends a frame.
    wire [4:0] ref_frames_next = ref_frames_left + (run_start ? run_frames : 5'd0) - {4'd0, ref_frame_done};
    wire       ref_open_next = run_start | (ref_open & ~(ref_keep & ref_run_end));

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            ref_sync <= 1'b0;
            ref_open <= 1'b0;
            ref_frames_left <= 5'd0;
            ref_frame_done <= 1'b0;
            ref_port_beat <= 7'd0;
            ref_port_row <= 9'd0;
            ref_last_beat <= 7'd127;
            ref_last_row <= 9'd511;
            ref_count <= 2'd0;
            ref_read_slot <= 1'b0;
            ref_write_slot <= 1'b0;
            ref_ready_reg <= 1'b0;
        end else begin
            ref_count <= ref_count_next;
            ref_open <= ref_open_next;
            ref_ready_reg <= (ref_count_next <= 2'd1) & ref_open_next;
            if (ref_keep) begin
                ref_sync <= 1'b1;
                ref_write_slot <= ~ref_write_slot;
            end

            // Count the run's frames and place each beat
            ref_frames_left <= ref_frames_next;
            ref_frame_done <= ref_keep & ref_frame_end;
            if (ref_keep) begin
                if (ref_row_end) begin
                    ref_port_beat <= 7'd0;
                    ref_port_row <= (ref_port_row == ref_last_row) ? 9'd0 : ref_port_row + 9'd1;
                end else begin
                    ref_port_beat <= ref_port_beat + 7'd1;
                end
            end

            // Take the geometry between frames
            // A run can end before its last moving rows arrive, so the next run's start may find a frame
            // still open, which keeps the geometry it began with.
            if (ref_frame_start) begin
                ref_last_beat <= frame_last_beat;
                ref_last_row <= frame_last_row;
            end
            if (ref_pop)
                ref_read_slot <= ~ref_read_slot;
        end
    end

    // Write the free slot while ready, so the valid input drives no enables
    always @(posedge clk) begin
        if (ref_ready_reg)
            ref_fifo[ref_write_slot] <= ref_entry;
    end

    wire        ref_head_valid = ref_count != 2'd0;
    wire [64:0] ref_head = ref_fifo[ref_read_slot];

    // Reference gradients

    wire [11:0] pixel [0:4];
    assign pixel[0] = ref_head[11:0];
    assign pixel[1] = ref_head[23:12];
    assign pixel[2] = ref_head[35:24];
    assign pixel[3] = ref_head[47:36];
    assign pixel[4] = ref_head[59:48];
    wire head_first_beat = ref_head[60];
    wire head_last_beat = ref_head[61];

    reg [11:0] previous3;
    reg [11:0] previous4;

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

    function signed [12:0] minus;
        input [11:0] a;
        input [11:0] b;
        begin
            minus = $signed({1'b0, a}) - $signed({1'b0, b});
        end
    endfunction

    // Form the beat's records
    // A beat closes the previous beat's last pixel, because it brings that pixel's right neighbour.
    reg [11:0] new_amp [0:7];
    reg [9:0]  new_gx [0:7];
    reg [2:0]  new_count;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            new_amp[i] = 12'd0;
            new_gx[i] = 10'd0;
        end
        if (head_first_beat) begin
            new_amp[0] = pixel[0];
            new_gx[0] = round_saturate(minus(pixel[1], pixel[0]), 1'b1);
            for (i = 1; i < 4; i = i + 1) begin
                new_amp[i] = pixel[i];
                new_gx[i] = round_saturate(minus(pixel[i+1], pixel[i-1]), 1'b0);
            end
            new_count = 3'd4;
        end else begin
            new_amp[0] = previous4;
            new_gx[0] = round_saturate(minus(pixel[0], previous3), 1'b0);
            new_amp[1] = pixel[0];
            new_gx[1] = round_saturate(minus(pixel[1], previous4), 1'b0);
            for (i = 1; i < 4; i = i + 1) begin
                new_amp[i+1] = pixel[i];
                new_gx[i+1] = round_saturate(minus(pixel[i+1], pixel[i-1]), 1'b0);
            end
            new_amp[5] = pixel[4];
            new_gx[5] = round_saturate(minus(pixel[4], pixel[3]), 1'b1);
            new_count = head_last_beat ? 3'd6 : 3'd5;
        end
    end

    // Record buffer
    reg [11:0] record_amp [0:11];
    reg [9:0]  record_gx [0:11];
    reg [3:0]  record_count;
    reg        row_end;
    reg [7:0]  word_counter;
    reg        row_first;
    reg        row_second;
    reg        row_final;

    wire word_free = ~ref_word_valid | ref_word_ready;
    wire emit = word_free & ((record_count >= 4'd4) | (row_end & (record_count != 4'd0)));
    wire [3:0] count_after = emit ? ((record_count >= 4'd4) ? record_count - 4'd4 : 4'd0) : record_count;
    wire row_end_after = row_end & (count_after != 4'd0);

    assign ref_pop = ref_head_valid &
                     (head_first_beat ? (count_after == 4'd0) & ~row_end_after : 1'b1) &
                     (count_after <= 4'd6);

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            record_count <= 4'd0;
            row_end <= 1'b0;
            word_counter <= 8'd0;
            row_first <= 1'b0;
            row_second <= 1'b0;
            row_final <= 1'b0;
            ref_word_valid <= 1'b0;
        end else begin
            // Shift out one word
            for (i = 0; i < 12; i = i + 1) begin
                if (emit && i + 4 < 12) begin
                    record_amp[i] <= record_amp[i+4];
                    record_gx[i] <= record_gx[i+4];
                end
            end

            // Append the beat's records
            if (ref_pop) begin
                for (i = 0; i < 12; i = i + 1) begin
                    if (i[4:0] >= {1'b0, count_after} && i[4:0] < {1'b0, count_after} + {2'd0, new_count}) begin
                        record_amp[i] <= new_amp[i[2:0] - count_after[2:0]];
                        record_gx[i] <= new_gx[i[2:0] - count_after[2:0]];
                    end
                end
                previous3 <= pixel[3];
                previous4 <= pixel[4];
                if (head_first_beat) begin
                    row_first <= ref_head[62];
                    row_second <= ref_head[63];
                    row_final <= ref_head[64];
                end
            end
            record_count <= count_after + (ref_pop ? {1'b0, new_count} : 4'd0);
            row_end <= row_end_after | (ref_pop & head_last_beat);

            // Present the word
            if (emit) begin
                ref_word_valid <= 1'b1;
                for (i = 0; i < 4; i = i + 1) begin
                    ref_word_amp[12*i +: 12] <= (i < record_count) ? record_amp[i] : 12'd0;
                    ref_word_gx[10*i +: 10] <= (i < record_count) ? record_gx[i] : 10'd0;
                end
                ref_word_index <= word_counter;
                ref_word_last <= row_end & (record_count <= 4'd4);
                ref_word_first_row <= row_first;
                ref_word_second_row <= row_second;
                ref_word_last_row <= row_final;
                word_counter <= (row_end & (record_count <= 4'd4)) ? 8'd0 : word_counter + 8'd1;
            end else if (ref_word_ready) begin
                ref_word_valid <= 1'b0;
            end
        end
    end

    // Moving port

    reg        mov_sync;
    reg        mov_open;
    reg [4:0]  mov_frames_left;
    reg        mov_frame_done;
    reg [6:0]  mov_port_beat;
    reg [8:0]  mov_port_row;
    reg [6:0]  mov_last_beat;
    reg [8:0]  mov_last_row;
    reg [15:0] mov_port_running;
    reg        mov_row_pending;
    reg        mov_ready_reg;

    reg [61:0] mov_fifo [0:1];
    reg [1:0]  mov_count;
    reg        mov_read_slot;
    reg        mov_write_slot;

    wire mov_fire = mov_valid & mov_ready_reg;
    wire mov_keep = mov_fire & (mov_sync | mov_data[60]);
    wire mov_pop;

    assign mov_ready = mov_ready_reg & raw_rst_n;

    // Place the beat in its frame
    wire        mov_frame_start = (mov_port_beat == 7'd0) & (mov_port_row == 9'd0);
    wire        mov_row_end = mov_port_beat == mov_last_beat;
    wire        mov_frame_end = mov_row_end & (mov_port_row == mov_last_row);
    wire        mov_run_end = mov_frame_end & (mov_frames_left == 5'd1);
    wire [61:0] mov_entry = {mov_row_end, mov_port_beat[0], mov_data[59:0]};

    wire [1:0]  mov_count_next = mov_count + {1'b0, mov_keep} - {1'b0, mov_pop};
    wire        mov_row_done = mov_keep & mov_row_end;
    wire        mov_sync_next = mov_sync | mov_keep;
    wire [4:0]  mov_frames_next = mov_frames_left + (run_start ? run_frames : 5'd0) - {4'd0, mov_frame_done};
    wire        mov_open_next = run_start | (mov_open & ~(mov_keep & mov_run_end));

    // Hold rows beyond the band's limit
    // A finished row reaches the running count a cycle late, and both outcomes of the beat in flight are
    // compared ahead from flops, so mov_valid only selects one of them. A row has at least two beats, so a
    // row never ends in the cycle after another.
    wire [15:0] mov_margin = mov_row_limit - mov_port_running;
    wire        mov_margin_one = ~mov_margin[15] & (mov_margin != 16'd0);
    wire        mov_room_same = mov_row_pending ? mov_margin_one : ~mov_margin[15];
    wire        mov_row_allowed = ~mov_sync_next | (mov_row_done ? mov_margin_one : mov_room_same);

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            mov_sync <= 1'b0;
            mov_open <= 1'b0;
            mov_frames_left <= 5'd0;
            mov_frame_done <= 1'b0;
            mov_port_beat <= 7'd0;
            mov_port_row <= 9'd0;
            mov_last_beat <= 7'd127;
            mov_last_row <= 9'd511;
            mov_port_running <= 16'd0;
            mov_row_pending <= 1'b0;
            mov_count <= 2'd0;
            mov_read_slot <= 1'b0;
            mov_write_slot <= 1'b0;
            mov_ready_reg <= 1'b0;
        end else begin
            mov_count <= mov_count_next;
            mov_open <= mov_open_next;
            mov_ready_reg <= (mov_count_next <= 2'd1) & mov_row_allowed & mov_open_next;
            mov_sync <= mov_sync_next;
            mov_row_pending <= mov_row_done;
            if (mov_row_pending)
                mov_port_running <= mov_port_running + 16'd1;
            if (mov_keep)
                mov_write_slot <= ~mov_write_slot;

            // Count the run's frames and place each beat
            mov_frames_left <= mov_frames_next;
            mov_frame_done <= mov_keep & mov_frame_end;
            if (mov_keep) begin
                if (mov_row_end) begin
                    mov_port_beat <= 7'd0;
                    mov_port_row <= (mov_port_row == mov_last_row) ? 9'd0 : mov_port_row + 9'd1;
                end else begin
                    mov_port_beat <= mov_port_beat + 7'd1;
                end
            end

            // Take the geometry between frames
            if (mov_frame_start) begin
                mov_last_beat <= frame_last_beat;
                mov_last_row <= frame_last_row;
            end
            if (mov_pop)
                mov_read_slot <= ~mov_read_slot;
        end
    end

    always @(posedge clk) begin
        if (mov_ready_reg)
            mov_fifo[mov_write_slot] <= mov_entry;
    end

    wire        mov_head_valid = mov_count != 2'd0;
    wire [61:0] mov_head = mov_fifo[mov_read_slot];

    // Moving word packing

    reg        half_valid;
    reg [59:0] half_data;
    reg [5:0]  mov_word_counter;

    wire mov_out_free = ~mov_word_valid | mov_word_ready;
    wire head_odd = mov_head[60];

    assign mov_pop = mov_head_valid & (head_odd ? half_valid & mov_out_free : ~half_valid);

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            half_valid <= 1'b0;
            mov_word_valid <= 1'b0;
            mov_word_counter <= 6'd0;
        end else begin
            if (mov_pop & ~head_odd) begin
                half_valid <= 1'b1;
                half_data <= mov_head[59:0];
            end
            if (mov_pop & head_odd) begin
                half_valid <= 1'b0;
                mov_word_valid <= 1'b1;
                mov_word_data <= {mov_head[59:0], half_data};
                mov_word_index <= mov_word_counter;
                mov_word_last <= mov_head[61];
                mov_word_counter <= mov_head[61] ? 6'd0 : mov_word_counter + 6'd1;
            end else if (mov_word_ready) begin
                mov_word_valid <= 1'b0;
            end
        end
    end

endmodule
