// Pixel lane

module reg_lane (
    input  wire              clk,
    input  wire              rst_sync_n,
    input  wire              scan_en,
    input  wire [9:0]        cfg_width,
    input  wire [9:0]        cfg_t0,
    input  wire [9:0]        cfg_t1,
    input  wire [9:0]        cfg_t2,
    input  wire [31:0]       ph,
    input  wire              pass_start,
    input  wire              pix_valid,
    input  wire              pix_last_in_pass,
    input  wire [11:0]       pix_ir,
    input  wire [9:0]        pix_gx,
    input  wire [9:0]        pix_gy,
    input  wire [11:0]       pix_p00,
    input  wire [11:0]       pix_p10,
    input  wire [11:0]       pix_p01,
    input  wire [11:0]       pix_p11,
    input  wire [5:0]        pix_fu,
    input  wire [5:0]        pix_fv,
    input  wire              pix_inside,
    input  wire [9:0]        pix_x,
    input  wire [12:0]       pix_t,
    input  wire [9:0]        pix_yc,
    output wire [27*40-1:0]  acc_bus,
    output reg  [31:0]       outside_count,
    output reg               drained
);

    function signed [9:0] saturate10;
        input signed [23:0] value;
        begin
            if (value > 24'sd511)
                saturate10 = 10'sd511;
            else if (value < -24'sd512)
                saturate10 = -10'sd512;
            else
                saturate10 = value[9:0];
        end
    endfunction

    // Capture the pixel (stage 0)
    reg               valid_0;
    reg               last_0;
    reg        [11:0] ir_0;
    reg signed [9:0]  gx_0;
    reg signed [9:0]  gy_0;
    reg        [11:0] p00_0;
    reg        [11:0] p10_0;
    reg        [11:0] p01_0;
    reg        [11:0] p11_0;
    reg        [5:0]  fu_0;
    reg        [5:0]  fv_0;
    reg               inside_0;
    reg        [9:0]  x_0;
    reg signed [10:0] xc_0;
    reg signed [12:0] t_0;
    reg signed [9:0]  yc_0;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            valid_0 <= 1'b0;
            last_0 <= 1'b0;
        end else begin
            valid_0 <= pix_valid;
            last_0 <= pix_valid & pix_last_in_pass;
        end
    end

    always @(posedge clk) begin
        ir_0 <= pix_ir;
        gx_0 <= pix_gx;
        gy_0 <= pix_gy;
        p00_0 <= pix_p00;
        p10_0 <= pix_p10;
        p01_0 <= pix_p01;
        p11_0 <= pix_p11;
        fu_0 <= pix_fu;
        fv_0 <= pix_fv;
        inside_0 <= pix_inside;
        x_0 <= pix_x;
        xc_0 <= $signed({1'b0, pix_x}) - $signed({2'b00, cfg_width[9:1]});
        t_0 <= pix_t;
        yc_0 <= pix_yc;
    end

    // Blend across columns and scale the gradients (stage 1)
    // Both products of the roll entry are formed here, so stage 2 holds only their subtraction.
    wire        [6:0]  fu_rest_0 = 7'd64 - {1'b0, fu_0};
    wire        [17:0] top_0 = p00_0 * fu_rest_0 + p10_0 * fu_0;
    wire        [17:0] bottom_0 = p01_0 * fu_rest_0 + p11_0 * fu_0;
    wire signed [22:0] gy_t_0 = gy_0 * t_0;
    wire signed [22:0] gx_t_0 = gx_0 * t_0;
    wire signed [19:0] gx_yc_0 = gx_0 * yc_0;
    wire signed [20:0] gy_xc_0 = gy_0 * xc_0;
    wire               in_row_0 = x_0 < cfg_width;

    reg               valid_1;
    reg               last_1;
    reg               use_1;
    reg               inside_1;
    reg        [17:0] top_1;
    reg        [17:0] bottom_1;
    reg        [5:0]  fv_1;
    reg        [11:0] ir_1;
    reg signed [22:0] gy_t_1;
    reg signed [22:0] gx_t_1;
    reg signed [20:0] gy_xc_1;
    reg signed [9:0]  gx_1;
    reg signed [9:0]  gy_1;
    reg signed [19:0] gx_yc_1;
    reg signed [12:0] t_1;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            valid_1 <= 1'b0;
            last_1 <= 1'b0;
        end else begin
            valid_1 <= valid_0;
            last_1 <= last_0;
        end
    end

    always @(posedge clk) begin
        use_1 <= in_row_0;
        inside_1 <= inside_0;
        top_1 <= top_0;
        bottom_1 <= bottom_0;
        fv_1 <= fv_0;
        ir_1 <= ir_0;
        gy_t_1 <= gy_t_0;
        gx_t_1 <= gx_t_0;
        gy_xc_1 <= gy_xc_0;
        gx_1 <= gx_0;
        gy_1 <= gy_0;
        gx_yc_1 <= gx_yc_0;
        t_1 <= t_0;
    end

    // Count footprints outside the frame or window
    always @(posedge clk) begin
        if (!rst_sync_n || pass_start)
            outside_count <= 32'd0;
        else if (valid_0 && in_row_0 && !inside_0 && outside_count != 32'hFFFF_FFFF)
            outside_count <= outside_count + 32'd1;
    end

    // Blend across rows and round the rotation entries (stage 2)
    // The residual rounding constant 2^13 is taken from the amplitude as 2 << 12, so stage 3 adds three operands.
    wire        [6:0]  fv_rest_1 = 7'd64 - {1'b0, fv_1};
    wire        [23:0] sample_1 = top_1 * fv_rest_1 + bottom_1 * fv_1;
    wire signed [22:0] j0_sum_1 = 23'sd2048 - gy_t_1;
    wire signed [22:0] j1_sum_1 = gx_t_1 + 23'sd2048;
    wire signed [22:0] j0_shift_1 = j0_sum_1 >>> 12;
    wire signed [22:0] j1_shift_1 = j1_sum_1 >>> 12;
    wire signed [21:0] cross_1 = $signed({gy_xc_1[20], gy_xc_1}) - $signed({{2{gx_yc_1[19]}}, gx_yc_1});

    reg               valid_2;
    reg               last_2;
    reg               use_2;
    reg               inside_2;
    reg        [23:0] sample_2;
    reg signed [12:0] ir_offset_2;
    reg signed [9:0]  j0_2;
    reg signed [9:0]  j1_2;
    reg signed [21:0] cross_2;
    reg signed [12:0] t_2;
    reg signed [9:0]  gx_2;
    reg signed [9:0]  gy_2;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            valid_2 <= 1'b0;
            last_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
            last_2 <= last_1;
        end
    end

    always @(posedge clk) begin
        use_2 <= use_1;
        inside_2 <= inside_1;
        sample_2 <= sample_1;
        ir_offset_2 <= $signed({1'b0, ir_1}) - 13'sd2;
        j0_2 <= saturate10({j0_shift_1[22], j0_shift_1});
        j1_2 <= saturate10({j1_shift_1[22], j1_shift_1});
        cross_2 <= cross_1;
        t_2 <= t_1;
        gx_2 <= gx_1;
        gy_2 <= gy_1;
    end

    // Hold the phase offset near the lane
    reg signed [31:0] phase_term;

    always @(posedge clk) begin
        phase_term <= ph;
    end

    // Form the residual and the roll product (stage 3)
    wire signed [36:0] residual_sum_2 = $signed({13'd0, sample_2}) - $signed({{12{ir_offset_2[12]}}, ir_offset_2, 12'd0}) + $signed({{1{phase_term[31]}}, phase_term, 4'd0});
    wire signed [36:0] residual_shift_2 = residual_sum_2 >>> 14;
    wire signed [34:0] cross_t_2 = cross_2 * t_2;

    reg               valid_3;
    reg               last_3;
    reg               use_3;
    reg               inside_3;
    reg signed [9:0]  residual_3;
    reg signed [34:0] cross_t_3;
    reg signed [9:0]  j0_3;
    reg signed [9:0]  j1_3;
    reg signed [9:0]  gx_3;
    reg signed [9:0]  gy_3;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            valid_3 <= 1'b0;
            last_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
            last_3 <= last_2;
        end
    end

    always @(posedge clk) begin
        use_3 <= use_2;
        inside_3 <= inside_2;
        residual_3 <= saturate10(residual_shift_2[23:0]);
        cross_t_3 <= cross_t_2;
        j0_3 <= j0_2;
        j1_3 <= j1_2;
        gx_3 <= gx_2;
        gy_3 <= gy_2;
    end

    // Round the roll entry and choose the weight (stage 4)
    // The phase entry is the constant 64 and is not registered.
    wire signed [34:0] j2_sum_3 = cross_t_3 + 35'sd262144;
    wire signed [34:0] j2_shift_3 = j2_sum_3 >>> 19;
    wire        [9:0]  magnitude_3 = residual_3[9] ? -residual_3 : residual_3;
    wire               below_t0_3 = magnitude_3 < cfg_t0;
    wire               below_t1_3 = magnitude_3 < cfg_t1;
    wire               below_t2_3 = magnitude_3 < cfg_t2;

    reg               valid_4;
    reg               last_4;
    reg        [1:0]  shift_4;
    reg               zero_4;
    reg        [49:0] jacobian_a_4;
    reg        [49:0] jacobian_b_4;
    reg signed [9:0]  residual_a_4;
    reg signed [9:0]  residual_b_4;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            valid_4 <= 1'b0;
            last_4 <= 1'b0;
        end else begin
            valid_4 <= valid_3;
            last_4 <= last_3;
        end
    end

    always @(posedge clk) begin
        shift_4 <= below_t0_3 ? 2'd0 : (below_t1_3 ? 2'd1 : 2'd2);
        zero_4 <= !below_t2_3 || !inside_3 || !use_3;
        jacobian_a_4 <= {gy_3, gx_3, saturate10(j2_shift_3[23:0]), j1_3, j0_3};
        jacobian_b_4 <= {gy_3, gx_3, saturate10(j2_shift_3[23:0]), j1_3, j0_3};
        residual_a_4 <= residual_3;
        residual_b_4 <= residual_3;
    end

    // Multiply (stage 5)
    reg valid_5;
    reg last_5;
    reg [1:0] shift_5;
    reg zero_5;
    wire [27*20-1:0] product_4;
    reg  [27*20-1:0] product_5;

    // Even products read copy a and odd products copy b, so each entry drives three or four multipliers
    genvar i;
    genvar j;
    generate
        for (i = 0; i < 6; i = i + 1) begin : g_row
            for (j = i; j < 6; j = j + 1) begin : g_column
                localparam integer K = i * 6 - (i * (i - 1)) / 2 + (j - i);
                wire        [59:0] copy = (K % 2 == 0) ? {10'd64, jacobian_a_4} : {10'd64, jacobian_b_4};
                wire signed [9:0]  left = copy[10*i +: 10];
                wire signed [9:0]  right = copy[10*j +: 10];
                assign product_4[20*K +: 20] = left * right;
            end
        end

        for (i = 0; i < 6; i = i + 1) begin : g_side
            localparam integer K = 21 + i;
            wire        [59:0] copy = (K % 2 == 0) ? {10'd64, jacobian_a_4} : {10'd64, jacobian_b_4};
            wire signed [9:0]  left = copy[10*i +: 10];
            wire signed [9:0]  right = (K % 2 == 0) ? residual_a_4 : residual_b_4;
            assign product_4[20*K +: 20] = left * right;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            valid_5 <= 1'b0;
            last_5 <= 1'b0;
        end else begin
            valid_5 <= valid_4;
            last_5 <= last_4;
        end
    end

    always @(posedge clk) begin
        shift_5 <= shift_4;
        zero_5 <= zero_4 | !valid_4;
        product_5 <= product_4;
    end

    // Apply the weight (stage 6)
    reg valid_6;
    reg last_6;
    reg [27*20-1:0] weighted_6;
    reg [26:0]      negative_6;

    // The sign is registered a second time for the high half of the sum, to keep its fan-out off the low adder
    generate
        for (i = 0; i < 27; i = i + 1) begin : g_weight
            wire signed [19:0] product = product_5[20*i +: 20];
            always @(posedge clk) begin
                weighted_6[20*i +: 20] <= zero_5 ? 20'sd0 : (product >>> shift_5);
                negative_6[i] <= !zero_5 & product[19];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            valid_6 <= 1'b0;
            last_6 <= 1'b0;
        end else begin
            valid_6 <= valid_5;
            last_6 <= last_5;
        end
    end

    // Accumulate (stages 7 and 8)
    // The carry from the low half is held in a flop and added into the high half one cycle later, so the
    // loop holds a 20-bit adder. The sums are exact one cycle after the last term, which the drain allows for.
    reg valid_7;
    reg last_7;
    wire accumulate_enable = valid_6 | valid_7 | pass_start;

    genvar k;
    generate
        for (k = 0; k < 27; k = k + 1) begin : g_sum
            wire              gated_clock;
            reg        [19:0] low;
            reg               carry;
            reg        [19:0] high;
            wire       [19:0] term = weighted_6[20*k +: 20];
            // The low half is added in 5-bit blocks. Each upper block is formed for both carries in and
            // picked by the carry of the block below, so that the longest path is a 5-bit adder and three
            // multiplexers.
            wire       [5:0]  block_0 = {1'b0, low[4:0]} + {1'b0, term[4:0]};
            wire       [5:0]  block_1_carry_0 = {1'b0, low[9:5]} + {1'b0, term[9:5]};
            wire       [5:0]  block_1_carry_1 = {1'b0, low[9:5]} + {1'b0, term[9:5]} + 6'd1;
            wire       [5:0]  block_2_carry_0 = {1'b0, low[14:10]} + {1'b0, term[14:10]};
            wire       [5:0]  block_2_carry_1 = {1'b0, low[14:10]} + {1'b0, term[14:10]} + 6'd1;
            wire       [5:0]  block_3_carry_0 = {1'b0, low[19:15]} + {1'b0, term[19:15]};
            wire       [5:0]  block_3_carry_1 = {1'b0, low[19:15]} + {1'b0, term[19:15]} + 6'd1;
            wire       [5:0]  block_1 = block_0[5] ? block_1_carry_1 : block_1_carry_0;
            wire       [5:0]  block_2 = block_1[5] ? block_2_carry_1 : block_2_carry_0;
            wire       [5:0]  block_3 = block_2[5] ? block_3_carry_1 : block_3_carry_0;
            wire       [20:0] low_sum = {block_3, block_2[4:0], block_1[4:0], block_0[4:0]};
            // The high half only counts: up by the carry, down by the sign of the term
            wire       [19:0] high_up = high + 20'd1;
            wire       [19:0] high_down = high - 20'd1;
            wire       [19:0] high_sum = (carry == negative_6[k]) ? high : (carry ? high_up : high_down);

            reg_clock_gate u_gate (
                .clk_in  (clk),
                .reset_n (rst_sync_n),
                .enable  (accumulate_enable),
                .scan_en (scan_en),
                .clk_out (gated_clock)
            );

            always @(posedge gated_clock) begin
                if (!rst_sync_n || pass_start) begin
                    low <= 20'd0;
                    carry <= 1'b0;
                    high <= 20'd0;
                end else begin
                    low <= low_sum[19:0];
                    carry <= low_sum[20];
                    high <= high_sum;
                end
            end

            assign acc_bus[40*k +: 40] = {high, low};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            valid_7 <= 1'b0;
            last_7 <= 1'b0;
            drained <= 1'b0;
        end else begin
            valid_7 <= valid_6;
            last_7 <= last_6;
            drained <= last_7;
        end
    end

endmodule
