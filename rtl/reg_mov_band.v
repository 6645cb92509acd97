// Moving band

module reg_mov_band #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_sync_n,
    input  wire                scan_en,

    input  wire [9:0]          cfg_width,
    input  wire [8:0]          cfg_height,
    input  wire [4:0]          cfg_k,

    input  wire                grp_valid,
    output wire                grp_ready,
    input  wire [8:0]          grp_y,
    input  wire [15:0]         grp_row,
    input  wire [9:0]          grp_x0,
    input  wire [12:0]         grp_t,
    input  wire [9:0]          grp_yc,
    input  wire                grp_last_in_pass,
    input  wire [LANES*17-1:0] grp_u,
    input  wire [LANES*17-1:0] grp_v,

    input  wire                strip_grp_room,
    input  wire                strip_launched,
    output wire                strip_pop,

    input  wire                mov_word_valid,
    output wire                mov_word_ready,
    input  wire [119:0]        mov_word_data,
    input  wire [5:0]          mov_word_index,
    input  wire                mov_word_last,
    output reg  [15:0]         mov_row_limit,

    output reg                 pix_valid,
    output reg  [LANES*10-1:0] pix_x,
    output reg  [12:0]         pix_t,
    output reg  [9:0]          pix_yc,
    output reg                 pix_last_in_pass,
    output reg  [LANES*12-1:0] pix_p00,
    output reg  [LANES*12-1:0] pix_p10,
    output reg  [LANES*12-1:0] pix_p01,
    output reg  [LANES*12-1:0] pix_p11,
    output reg  [LANES*6-1:0]  pix_fu,
    output reg  [LANES*6-1:0]  pix_fv,
    output reg  [LANES-1:0]    pix_inside
);

    localparam NEEDS = 4 * LANES;
    localparam GROUP_BITS = 9 + 16 + 10 + 13 + 10 + 1 + 34 * LANES;
    localparam OUTPUT_BITS = 34 + 12 * LANES;
    localparam [31:0] LAST_LANE = LANES - 1;

    integer l;
    integer n;
    integer k;
    integer j;

    // Clamp the lookahead
    reg [4:0] lookahead;

    always @(posedge clk) begin
        if (!rst_sync_n)
            lookahead <= 5'd1;
        else if (cfg_k == 5'd0)
            lookahead <= 5'd1;
        else if (cfg_k > 5'd16)
            lookahead <= 5'd16;
        else
            lookahead <= cfg_k;
    end

    // Group queue

    reg [GROUP_BITS-1:0] queue [0:3];
    reg [2:0]            queue_count;
    reg [1:0]            queue_read;
    reg [1:0]            queue_write;
    reg                  queue_room;

    wire queue_push = grp_valid & grp_ready;
    wire queue_pop;

    assign grp_ready = queue_room & strip_grp_room;

    wire [2:0] queue_count_next = queue_count + {2'd0, queue_push} - {2'd0, queue_pop};

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            queue_count <= 3'd0;
            queue_read <= 2'd0;
            queue_write <= 2'd0;
            queue_room <= 1'b0;
        end else begin
            queue_count <= queue_count_next;
            queue_room <= queue_count_next < 3'd4;
            if (queue_push)
                queue_write <= queue_write + 2'd1;
            if (queue_pop)
                queue_read <= queue_read + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (queue_push)
            queue[queue_write] <= {grp_v, grp_u, grp_last_in_pass, grp_yc, grp_t, grp_x0, grp_row, grp_y};
    end

    wire [GROUP_BITS-1:0] head = queue[queue_read];
    wire                  head_valid = queue_count != 3'd0;

    wire [8:0]           head_y = head[8:0];
    wire [15:0]          head_row = head[24:9];
    wire [9:0]           head_x0 = head[34:25];
    wire [LANES*17-1:0]  head_u = head[GROUP_BITS-LANES*34 +: LANES*17];
    wire [LANES*17-1:0]  head_v = head[GROUP_BITS-LANES*17 +: LANES*17];

    // Keep only what the lanes receive
    reg [OUTPUT_BITS-1:0] head_output;

    always @(*) begin
        head_output[33:0] = head[58:25];
        for (l = 0; l < LANES; l = l + 1) begin
            head_output[34+6*l +: 6] = head_u[17*l +: 6];
            head_output[34+6*LANES+6*l +: 6] = head_v[17*l +: 6];
        end
    end

    // Decode the footprints

    reg                  decode_valid;
    reg [15:0]           decode_row;
    reg [OUTPUT_BITS-1:0] decode_output;
    reg [LANES-1:0]      decode_inside;
    reg [LANES-1:0]      decode_column_next;
    reg [LANES-1:0]      decode_row_next;
    reg [LANES*6-1:0]    decode_word;
    reg [LANES*4-1:0]    decode_position;
    reg [LANES*6-1:0]    decode_offset;

    wire decode_free;

    reg signed [10:0] column [0:LANES-1];
    reg signed [10:0] line [0:LANES-1];
    reg signed [11:0] offset [0:LANES-1];
    reg        [9:0]  reference_column [0:LANES-1];
    reg        [LANES-1:0] lane_inside;
    reg        [19:0] column_scaled [0:LANES-1];
    reg        [5:0]  word [0:LANES-1];
    reg        [3:0]  position [0:LANES-1];

    always @(*) begin
        for (l = 0; l < LANES; l = l + 1) begin
            column[l] = head_u[17*l+6 +: 11];
            line[l] = head_v[17*l+6 +: 11];
            offset[l] = {line[l][10], line[l]} - $signed({3'd0, head_y});
            reference_column[l] = head_x0 + l[9:0];
            lane_inside[l] = ~column[l][10] & ~line[l][10] &
                        ($signed({column[l][10], column[l]}) + $signed({11'd0, head_u[17*l +: 6] != 6'd0}) <= $signed({2'd0, cfg_width} - 12'd1)) &
                        ($signed({line[l][10], line[l]}) + $signed({11'd0, head_v[17*l +: 6] != 6'd0}) <= $signed({3'd0, cfg_height} - 12'd1)) &
                        (offset[l] + $signed({7'd0, 5'd31 - lookahead}) >= 0) &
                        (offset[l] + $signed({11'd0, head_v[17*l +: 6] != 6'd0}) <= $signed({7'd0, lookahead})) &
                        (reference_column[l] < cfg_width);
            column_scaled[l] = column[l][9:0] * 10'd205;
            word[l] = column_scaled[l][16:11];
            position[l] = column[l][3:0] - {word[l][2:0], 1'b0} - {word[l][0], 3'd0};
        end
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            decode_valid <= 1'b0;
        end else if (decode_free) begin
            decode_valid <= head_valid;
        end
    end

    always @(posedge clk) begin
        if (decode_free) begin
            decode_row <= head_row;
            decode_output <= head_output;
            for (l = 0; l < LANES; l = l + 1) begin
                decode_inside[l] <= lane_inside[l];
                decode_column_next[l] <= head_u[17*l +: 6] != 6'd0;
                decode_row_next[l] <= head_v[17*l +: 6] != 6'd0;
                decode_word[6*l +: 6] <= word[l];
                decode_position[4*l +: 4] <= position[l];
                decode_offset[6*l +: 6] <= offset[l][5:0];
            end
        end
    end

    assign queue_pop = head_valid & decode_free;

    // Plan the word reads

    reg                  plan_valid;
    reg [15:0]           plan_row;
    reg [OUTPUT_BITS-1:0] plan_output;
    reg [LANES-1:0]      plan_inside;
    reg [NEEDS-1:0]      plan_active;
    reg [NEEDS*3-1:0]    plan_macro;
    reg [NEEDS*8-1:0]    plan_address;
    reg [NEEDS*4-1:0]    plan_position;
    reg                  plan_conflict;
    reg [15:0]           plan_top_row;
    reg                  plan_any;

    wire plan_free;

    reg [15:0] row_low [0:LANES-1];
    reg [15:0] row_high [0:LANES-1];
    reg [5:0]  word_high [0:LANES-1];
    reg [3:0]  position_high [0:LANES-1];
    reg [NEEDS-1:0]   need_active;
    reg [2:0]  need_macro [0:NEEDS-1];
    reg [7:0]  need_address [0:NEEDS-1];
    reg [3:0]  need_position [0:NEEDS-1];
    reg        conflict;
    reg signed [6:0] top_offset;
    reg signed [6:0] lane_top;
    reg        any_inside;
    reg [15:0] need_row;
    reg [5:0]  need_word;

    always @(*) begin
        conflict = 1'b0;
        top_offset = -7'sd64;
        any_inside = |decode_inside;
        for (l = 0; l < LANES; l = l + 1) begin
            row_low[l] = decode_row + {{10{decode_offset[6*l+5]}}, decode_offset[6*l +: 6]};
            row_high[l] = row_low[l] + 16'd1;
            word_high[l] = (decode_position[4*l +: 4] == 4'd9) ? decode_word[6*l +: 6] + 6'd1 : decode_word[6*l +: 6];
            position_high[l] = (decode_position[4*l +: 4] == 4'd9) ? 4'd0 : decode_position[4*l +: 4] + 4'd1;
            lane_top = $signed({decode_offset[6*l+5], decode_offset[6*l +: 6]}) + $signed({6'd0, decode_row_next[l]});
            if (decode_inside[l] && lane_top > top_offset)
                top_offset = lane_top;
            for (j = 0; j < 4; j = j + 1) begin
                need_row = j[1] ? row_high[l] : row_low[l];
                need_word = j[0] ? word_high[l] : decode_word[6*l +: 6];
                need_active[4*l+j] = decode_inside[l] & (~j[0] | decode_column_next[l]) & (~j[1] | decode_row_next[l]);
                need_macro[4*l+j] = {need_row[1:0], need_word[0]};
                need_address[4*l+j] = {need_row[4:2], need_word[5:1]};
                need_position[4*l+j] = j[0] ? position_high[l] : decode_position[4*l +: 4];
            end
        end
        for (n = 0; n < NEEDS; n = n + 1) begin
            for (k = n + 1; k < NEEDS; k = k + 1) begin
                if (need_active[n] && need_active[k] && need_macro[n] == need_macro[k] && need_address[n] != need_address[k])
                    conflict = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            plan_valid <= 1'b0;
        end else if (plan_free) begin
            plan_valid <= decode_valid;
        end
    end

    always @(posedge clk) begin
        if (plan_free) begin
            plan_row <= decode_row;
            plan_output <= decode_output;
            plan_inside <= decode_inside;
            plan_active <= need_active;
            for (n = 0; n < NEEDS; n = n + 1) begin
                plan_macro[3*n +: 3] <= need_macro[n];
                plan_address[8*n +: 8] <= need_address[n];
                plan_position[4*n +: 4] <= need_position[n];
            end
            plan_conflict <= conflict;
            plan_top_row <= decode_row + {{9{top_offset[6]}}, top_offset};
            plan_any <= any_inside;
        end
    end

    assign decode_free = ~decode_valid | plan_free;

    // Launch the missing reads
    // Each capture register keeps the last word read from its macro, so a word already there needs no read.
    // A group whose words collide in one macro is launched one lane at a time.

    reg [7:0]       tag_valid;
    reg [7:0]       tag_address [0:7];
    reg [15:0]      rows_written;
    reg [3:0]       strip_credit;
    reg [1:0]       sub_lane;
    reg [15:0]      accept_row;

    reg [LANES-1:0] lane_mask;
    reg [NEEDS-1:0] step_active;
    reg [7:0]       macro_needed;
    reg [7:0]       macro_address [0:7];
    reg [7:0]       read_enable;

    wire [15:0] arrival_gap = plan_top_row - rows_written;
    wire        arrived = ~plan_any | arrival_gap[15];
    wire        final_step = ~plan_conflict | (sub_lane == LAST_LANE[1:0]);
    wire        launch = plan_valid & arrived & (strip_credit != 4'd0);

    always @(*) begin
        for (l = 0; l < LANES; l = l + 1)
            lane_mask[l] = ~plan_conflict | (sub_lane == l[1:0]);
        for (n = 0; n < NEEDS; n = n + 1)
            step_active[n] = plan_active[n] & lane_mask[n / 4];
        for (k = 0; k < 8; k = k + 1) begin
            macro_needed[k] = 1'b0;
            macro_address[k] = 8'd0;
            for (n = NEEDS - 1; n >= 0; n = n - 1) begin
                if (step_active[n] && plan_macro[3*n +: 3] == k[2:0]) begin
                    macro_needed[k] = 1'b1;
                    macro_address[k] = plan_address[8*n +: 8];
                end
            end
            read_enable[k] = launch & macro_needed[k] & ~(tag_valid[k] & (tag_address[k] == macro_address[k]));
        end
    end

    assign plan_free = ~plan_valid | (launch & final_step);

    // Write buffer
    reg [131:0] write_buffer [0:1];
    reg [1:0]   write_count;
    reg         write_read;
    reg         write_slot;
    reg [15:0]  rows_accepted;

    wire [131:0] write_head = write_buffer[write_read];
    wire [2:0]   write_macro = write_head[123:121];
    wire [7:0]   write_address = write_head[131:124];
    wire         write_launch = (write_count != 2'd0) & ~read_enable[write_macro];
    wire         write_push = mov_word_valid & mov_word_ready;

    assign mov_word_ready = write_count != 2'd2;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            write_count <= 2'd0;
            write_read <= 1'b0;
            write_slot <= 1'b0;
            rows_accepted <= 16'd0;
            rows_written <= 16'd0;
        end else begin
            write_count <= write_count + {1'b0, write_push} - {1'b0, write_launch};
            if (write_push) begin
                write_slot <= ~write_slot;
                if (mov_word_last)
                    rows_accepted <= rows_accepted + 16'd1;
            end
            if (write_launch) begin
                write_read <= ~write_read;
                if (write_head[120])
                    rows_written <= rows_written + 16'd1;
            end
        end
    end

    // Place the word by its running row
    always @(posedge clk) begin
        if (write_push)
            write_buffer[write_slot] <= {rows_accepted[4:2], mov_word_index[5:1], rows_accepted[1:0], mov_word_index[0], mov_word_last, mov_word_data};
    end

    // Track the capture registers
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            tag_valid <= 8'd0;
        end else begin
            for (k = 0; k < 8; k = k + 1) begin
                if (read_enable[k]) begin
                    tag_valid[k] <= 1'b1;
                    tag_address[k] <= macro_address[k];
                end else if (write_launch && write_macro == k[2:0] && tag_address[k] == write_address) begin
                    tag_valid[k] <= 1'b0;
                end
            end
        end
    end

    // Count steps and strip credits
    // The acceptance limit follows the row at the launch stage rather than the lanes' row, so a stalled group can always get its rows.
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            sub_lane <= 2'd0;
            strip_credit <= 4'd0;
            accept_row <= 16'd0;
            mov_row_limit <= 16'd0;
        end else begin
            if (launch)
                sub_lane <= final_step ? 2'd0 : sub_lane + 2'd1;
            strip_credit <= strip_credit + {3'd0, strip_launched} - {3'd0, launch & final_step};
            if (plan_valid)
                accept_row <= plan_row;
            mov_row_limit <= accept_row + {11'd0, lookahead};
        end
    end

    // Macro requests
    reg [7:0]   request_enable;
    reg [7:0]   request_write;
    reg [7:0]   request_address [0:7];
    reg [127:0] request_data;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            request_enable <= 8'd0;
            request_write <= 8'd0;
        end else begin
            for (k = 0; k < 8; k = k + 1) begin
                request_enable[k] <= read_enable[k] | (write_launch & (write_macro == k[2:0]));
                request_write[k] <= write_launch & (write_macro == k[2:0]);
            end
        end
    end

    always @(posedge clk) begin
        for (k = 0; k < 8; k = k + 1) begin
            if (read_enable[k])
                request_address[k] <= macro_address[k];
            else if (write_launch && write_macro == k[2:0])
                request_address[k] <= write_address;
        end
    end

    // Load the head word whenever one waits
    // The macros take the data only with a write request, so the load does not wait for the read decision.
    always @(posedge clk) begin
        if (write_count != 2'd0)
            request_data <= {8'd0, write_head[119:0]};
    end

    wire [127:0] read_data [0:7];

    reg_sram_256x128 u_sram0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (request_enable[0]),
        .we      (request_write[0]),
        .addr    (request_address[0]),
        .wdata   (request_data),
        .rdata   (read_data[0])
    );

    reg_sram_256x128 u_sram1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (request_enable[1]),
        .we      (request_write[1]),
        .addr    (request_address[1]),
        .wdata   (request_data),
        .rdata   (read_data[1])
    );

    reg_sram_256x128 u_sram2 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (request_enable[2]),
        .we      (request_write[2]),
        .addr    (request_address[2]),
        .wdata   (request_data),
        .rdata   (read_data[2])
    );

    reg_sram_256x128 u_sram3 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (request_enable[3]),
        .we      (request_write[3]),
        .addr    (request_address[3]),
        .wdata   (request_data),
        .rdata   (read_data[3])
    );

    reg_sram_256x128 u_sram4 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (request_enable[4]),
        .we      (request_write[4]),
        .addr    (request_address[4]),
        .wdata   (request_data),
        .rdata   (read_data[4])
    );

    reg_sram_256x128 u_sram5 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (request_enable[5]),
        .we      (request_write[5]),
        .addr    (request_address[5]),
        .wdata   (request_data),
        .rdata   (read_data[5])
    );

    reg_sram_256x128 u_sram6 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (request_enable[6]),
        .we      (request_write[6]),
        .addr    (request_address[6]),
        .wdata   (request_data),
        .rdata   (read_data[6])
    );

    reg_sram_256x128 u_sram7 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (request_enable[7]),
        .we      (request_write[7]),
        .addr    (request_address[7]),
        .wdata   (request_data),
        .rdata   (read_data[7])
    );

    // Follow the read latency

    localparam CARRY_BITS = OUTPUT_BITS + NEEDS * 8 + 2 * LANES + 1;

    wire [CARRY_BITS-1:0] launch_carry;
    reg  [CARRY_BITS-1:0] carry [0:2];
    reg  [2:0]            carry_valid;

    assign launch_carry = {lane_mask, launch & final_step, plan_inside, step_active & plan_active, plan_position, plan_macro, plan_output};

    always @(posedge clk) begin
        if (!rst_sync_n)
            carry_valid <= 3'd0;
        else
            carry_valid <= {carry_valid[1:0], launch};
    end

    always @(posedge clk) begin
        carry[0] <= launch_carry;
        carry[1] <= carry[0];
        carry[2] <= carry[1];
    end

    // Select the pixels and join the strip

    wire [CARRY_BITS-1:0] select = carry[2];
    wire                  select_valid = carry_valid[2];
    wire [OUTPUT_BITS-1:0] select_output = select[OUTPUT_BITS-1:0];
    wire [NEEDS*3-1:0]    select_macro = select[OUTPUT_BITS +: NEEDS*3];
    wire [NEEDS*4-1:0]    select_position = select[OUTPUT_BITS+NEEDS*3 +: NEEDS*4];
    wire [NEEDS-1:0]      select_active = select[OUTPUT_BITS+NEEDS*7 +: NEEDS];
    wire [LANES-1:0]      select_inside = select[OUTPUT_BITS+NEEDS*8 +: LANES];
    wire                  select_final = select[OUTPUT_BITS+NEEDS*8+LANES];
    wire [LANES-1:0]      select_mask = select[OUTPUT_BITS+NEEDS*8+LANES+1 +: LANES];

    assign strip_pop = select_valid & select_final;

    function [11:0] pick;
        input [127:0] data;
        input [3:0]   place;
        begin
            case (place)
                4'd0: pick = data[11:0];
                4'd1: pick = data[23:12];
                4'd2: pick = data[35:24];
                4'd3: pick = data[47:36];
                4'd4: pick = data[59:48];
                4'd5: pick = data[71:60];
                4'd6: pick = data[83:72];
                4'd7: pick = data[95:84];
                4'd8: pick = data[107:96];
                default: pick = data[119:108];
            endcase
        end
    endfunction

    reg [11:0] pixel_value [0:NEEDS-1];

    always @(*) begin
        for (n = 0; n < NEEDS; n = n + 1)
            pixel_value[n] = select_active[n] ? pick(read_data[select_macro[3*n +: 3]], select_position[4*n +: 4]) : 12'd0;
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            pix_valid <= 1'b0;
            pix_last_in_pass <= 1'b0;
        end else begin
            pix_valid <= select_valid & select_final;
            pix_last_in_pass <= select_valid & select_final & select_output[33];
        end
    end

    always @(posedge clk) begin
        for (l = 0; l < LANES; l = l + 1) begin
            if (select_valid && select_mask[l]) begin
                pix_p00[12*l +: 12] <= pixel_value[4*l];
                pix_p10[12*l +: 12] <= pixel_value[4*l+1];
                pix_p01[12*l +: 12] <= pixel_value[4*l+2];
                pix_p11[12*l +: 12] <= pixel_value[4*l+3];
            end
        end
        if (select_valid && select_final) begin
            pix_t <= select_output[22:10];
            pix_yc <= select_output[32:23];
            pix_inside <= select_inside;
            pix_fu <= select_output[34 +: 6*LANES];
            pix_fv <= select_output[34+6*LANES +: 6*LANES];
            for (l = 0; l < LANES; l = l + 1) begin
                pix_x[10*l +: 10] <= select_output[9:0] + l[9:0];
            end
        end
    end

endmodule
