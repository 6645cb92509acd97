// Row warp and pass sequencer

module reg_row_warp #(
    parameter LANES = 2
) (
    input  wire                 clk,
    input  wire                 rst_sync_n,
    input  wire                 scan_en,

    input  wire                 run_start,
    input  wire [9:0]           cfg_width,
    input  wire [8:0]           cfg_height,
    input  wire [3:0]           cfg_iterations,
    output wire                 run_busy,
    output reg                  pose_load,

    input  wire [6*32-1:0]      pose,
    input  wire                 solve_done,
    input  wire                 update_skipped,
    input  wire                 update_clamped,
    input  wire [4:0]           norm_shift,
    input  wire                 sum_saturated,

    output reg                  pass_start,
    output reg  [31:0]          lane_ph,
    input  wire                 pix_valid,
    input  wire                 lane_drained,
    input  wire [LANES*32-1:0]  lane_outside,

    output reg                  grp_valid,
    input  wire                 grp_ready,
    output reg  [8:0]           grp_y,
    output reg  [15:0]          grp_row,
    output reg  [9:0]           grp_x0,
    output reg  [12:0]          grp_t,
    output reg  [9:0]           grp_yc,
    output reg                  grp_last_in_row,
    output reg                  grp_last_in_pass,
    output wire [LANES*17-1:0]  grp_u,
    output wire [LANES*17-1:0]  grp_v,

    output reg  [15:0]          ref_row_running,
    output reg  [15:0]          frame_base,

    output reg                  beat_valid,
    input  wire                 beat_ready,
    output reg  [127:0]         beat_data,

    output reg                  result_valid,
    output wire [6*32-1:0]      result_pose,
    output wire [3:0]           result_iterations,
    output wire [3:0]           result_skipped,
    output wire [3:0]           result_clamped,
    output wire                 result_saturated,
    output wire [4:0]           result_norm_shift,
    output wire [31:0]          result_outside,
    output wire [15:0]          result_turnaround,
    output wire [31:0]          result_row_span
);

    localparam DIVIDE_FIRST = 5'd0;
    localparam DIVIDE_LAST = 5'd10;
    localparam MULTIPLY_FIRST = 5'd11;
    localparam JOB_DONE = 5'd19;
    localparam [10:0] LANE_STEP = LANES[10:0];
    localparam signed [39:0] U_STEP = LANES * 262144;

    function [16:0] saturate17;
        input signed [39:0] value;
        reg signed [27:0] shifted;
        begin
            shifted = value[39:12];
            if (shifted > 28'sd65535)
                saturate17 = 17'h0FFFF;
            else if (shifted < -28'sd65536)
                saturate17 = 17'h10000;
            else
                saturate17 = shifted[16:0];
        end
    endfunction

    function [28:0] saturate29;
        input signed [39:0] value;
        begin
            if (value > 40'sd268435455)
                saturate29 = 29'h0FFF_FFFF;
            else if (value < -40'sd268435456)
                saturate29 = 29'h1000_0000;
            else
                saturate29 = value[28:0];
        end
    endfunction

    // Sequence runs and passes
    reg        run_active;
    reg        start_pending;
    reg [3:0]  pass_index;
    reg [3:0]  pass_count;
    reg        solve_seen;
    reg        sweep_active;
    reg        sweep_pending;

    wire [3:0] iterations = (cfg_iterations == 4'd0) ? 4'd1 : cfg_iterations;
    wire       start_now = (run_start | start_pending) & !run_active & !sweep_pending;
    wire       last_pass = (pass_index + 4'd1 == pass_count);
    wire       run_end = solve_seen & last_pass;
    wire       pass_next = solve_seen & !last_pass;

    assign run_busy = run_active | start_pending;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            run_active <= 1'b0;
            start_pending <= 1'b0;
            pass_index <= 4'd0;
            pass_count <= 4'd1;
            solve_seen <= 1'b0;
            pose_load <= 1'b0;
            pass_start <= 1'b0;
        end else begin
            solve_seen <= solve_done & run_active;
            pose_load <= start_now;
            pass_start <= start_now | pass_next;

            if (start_now) begin
                run_active <= 1'b1;
                start_pending <= 1'b0;
                pass_index <= 4'd0;
                pass_count <= iterations;
            end else begin
                if (run_start)
                    start_pending <= 1'b1;
                if (pass_next)
                    pass_index <= pass_index + 4'd1;
                if (run_end)
                    run_active <= 1'b0;
            end
        end
    end

    // Register the phase offset
    always @(posedge clk) begin
        lane_ph <= pose[5*32 +: 32];
    end

    // Request rows for the pass
    reg        request_pending;
    reg [8:0]  request_y;
    reg        request_divide;

    // Compute row parameters for the pass and the sweep
    reg               job_busy;
    reg               job_sweep;
    reg [4:0]         job_step;
    reg [8:0]         job_y;
    reg [8:0]         job_height;
    reg [8:0]         job_half_width;
    reg signed [12:0] job_t;
    reg signed [9:0]  job_yc;
    reg               divide_negative;
    reg [8:0]         divide_remainder;
    reg [10:0]        divide_quotient;
    reg signed [12:0] first_t;
    reg signed [31:0] operand_a;
    reg signed [12:0] operand_b;
    reg signed [39:0] partial_low;
    reg signed [37:0] partial_high;
    reg signed [44:0] product;
    reg signed [31:0] roll_step;
    reg signed [39:0] sum_u;
    reg signed [39:0] sum_v;

    // Hold the sweep state
    reg [8:0]   sweep_row;
    reg [8:0]   sweep_height;
    reg [8:0]   sweep_half_width;
    reg         sweep_skipped;
    reg [159:0] sweep_pose;
    reg         final_skipped;

    wire start_pass_job = !job_busy & request_pending;
    wire start_sweep_job = !job_busy & !request_pending & sweep_active & !beat_valid;
    wire job_done = job_busy & (job_step == JOB_DONE);
    wire pass_done = job_done & !job_sweep;
    wire sweep_done = job_done & job_sweep;

    wire [159:0] job_pose = job_sweep ? sweep_pose : pose[159:0];
    wire signed [31:0] pose_rx = job_pose[31:0];
    wire signed [31:0] pose_ry = job_pose[63:32];
    wire signed [31:0] pose_rz = job_pose[95:64];
    wire signed [31:0] pose_sx = job_pose[127:96];
    wire signed [31:0] pose_sy = job_pose[159:128];

    wire [8:0]  start_y = start_pass_job ? request_y : sweep_row;
    wire [8:0]  start_height = start_pass_job ? cfg_height : sweep_height;
    wire [9:0]  start_offset = {start_y, 1'b1} - {1'b0, start_height};
    wire        start_negative = start_offset[9];
    wire [9:0]  start_magnitude = start_negative ? -start_offset : start_offset;
    wire [9:0]  start_yc = {1'b0, start_y} - {2'b00, start_height[8:1]};

    wire [9:0]  doubled = {divide_remainder, 1'b0};
    wire        fits = doubled >= {1'b0, job_height};
    wire [9:0]  reduced = doubled - {1'b0, job_height};
    wire [10:0] quotient_next = {divide_quotient[9:0], fits};
    wire signed [12:0] divide_result = divide_negative ? -$signed({2'b00, quotient_next}) : $signed({2'b00, quotient_next});

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            job_busy <= 1'b0;
            job_sweep <= 1'b0;
            job_step <= 5'd0;
        end else if (start_pass_job || start_sweep_job) begin
            job_busy <= 1'b1;
            job_sweep <= start_sweep_job;
            job_step <= (start_pass_job && !request_divide) ? MULTIPLY_FIRST : DIVIDE_FIRST;
        end else if (job_done) begin
            job_busy <= 1'b0;
        end else if (job_busy) begin
            job_step <= job_step + 5'd1;
        end
    end

    // Latch the job and divide
    always @(posedge clk) begin
        if (start_pass_job || start_sweep_job) begin
            job_y <= start_y;
            job_height <= start_height;
            job_half_width <= start_pass_job ? cfg_width[9:1] : sweep_half_width;
            job_yc <= start_yc;
            divide_negative <= start_negative;
            divide_remainder <= start_magnitude[8:0];
            divide_quotient <= 11'd0;
            if (start_pass_job && !request_divide)
                job_t <= first_t;
        end else if (job_busy && job_step <= DIVIDE_LAST) begin
            divide_remainder <= fits ? reduced[8:0] : doubled[8:0];
            divide_quotient <= quotient_next;
            if (job_step == DIVIDE_LAST)
                job_t <= divide_result;
        end
    end

    // Keep the first row's readout fraction for later passes
    always @(posedge clk) begin
        if (job_busy && !job_sweep && job_step == DIVIDE_LAST && job_y == 9'd0)
            first_t <= divide_result;
    end

    // Multiply in two stages
    always @(posedge clk) begin
        partial_low <= operand_a * $signed({1'b0, operand_b[6:0]});
        partial_high <= operand_a * $signed(operand_b[12:7]);
        product <= $signed({partial_high, 7'd0}) + $signed({{5{partial_low[39]}}, partial_low});
    end

    // Step through the products of one row
    wire signed [44:0] roll_product = product >>> 17;
    wire signed [39:0] product_scaled = {{5{product[44]}}, product[44:10]};
    wire signed [39:0] product_low = product[39:0];

    always @(posedge clk) begin
        case (job_step)
            5'd11: begin
                operand_a <= pose_rz;
                operand_b <= job_t;
            end
            5'd12: begin
                operand_a <= pose_ry;
                operand_b <= job_t;
            end
            5'd13: begin
                operand_a <= pose_rx;
                operand_b <= job_t;
            end
            5'd14: begin
                operand_a <= roll_product[31:0];
                operand_b <= {{3{job_yc[9]}}, job_yc};
                roll_step <= roll_product[31:0];
            end
            5'd15: begin
                operand_a <= roll_step;
                operand_b <= {4'd0, job_half_width};
            end
            default: begin
            end
        endcase
    end

    // Decode the sum steps a cycle ahead
    // Steps 11 to 19 follow each other without a stall, so each flag is the step before it registered.
    reg sum_seed_step;
    reg u_scaled_step;
    reg v_scaled_step;
    reg u_low_step;
    reg v_low_step;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            sum_seed_step <= 1'b0;
            u_scaled_step <= 1'b0;
            v_scaled_step <= 1'b0;
            u_low_step <= 1'b0;
            v_low_step <= 1'b0;
        end else begin
            sum_seed_step <= job_busy & (job_step == 5'd13);
            u_scaled_step <= sum_seed_step;
            v_scaled_step <= u_scaled_step;
            u_low_step <= v_scaled_step;
            v_low_step <= u_low_step;
        end
    end

    // Seed the sums with the shifts, then add one product a step
    // A subtraction adds the inverted product and a carry in, which enters as the low bit of a wider add.
    // Each sum is added in halves, with the upper half formed for both carries.
    wire signed [39:0] u_seed = $signed({{6{pose_sx[31]}}, pose_sx, 2'b00});
    wire signed [39:0] v_seed = $signed({13'd0, job_y, 18'd0}) + $signed({{6{pose_sy[31]}}, pose_sy, 2'b00});
    wire        [39:0] u_addend = u_scaled_step ? product_scaled : ~product_low;
    wire        [39:0] v_addend = v_scaled_step ? ~product_scaled : ~product_low;

    wire        [21:0] u_low = {1'b0, sum_u[19:0], 1'b1} + {1'b0, u_addend[19:0], ~u_scaled_step};
    wire        [19:0] u_high_carry_0 = sum_u[39:20] + u_addend[39:20];
    wire        [19:0] u_high_carry_1 = sum_u[39:20] + u_addend[39:20] + 20'd1;
    wire        [39:0] u_next = {u_low[21] ? u_high_carry_1 : u_high_carry_0, u_low[20:1]};

    wire        [21:0] v_low = {1'b0, sum_v[19:0], 1'b1} + {1'b0, v_addend[19:0], 1'b1};
    wire        [19:0] v_high_carry_0 = sum_v[39:20] + v_addend[39:20];
    wire        [19:0] v_high_carry_1 = sum_v[39:20] + v_addend[39:20] + 20'd1;
    wire        [39:0] v_next = {v_low[21] ? v_high_carry_1 : v_high_carry_0, v_low[20:1]};

    always @(posedge clk) begin
        if (sum_seed_step) begin
            sum_u <= u_seed;
            sum_v <= v_seed;
        end else begin
            if (u_scaled_step || u_low_step)
                sum_u <= u_next;
            if (v_scaled_step || v_low_step)
                sum_v <= v_next;
        end
    end

    // Hold the next row for the stepper
    reg        next_valid;
    reg [8:0]  next_y;
    reg [12:0] next_t;
    reg [9:0]  next_yc;
    reg signed [39:0] next_step_v;

    wire signed [39:0] roll_wide = {{8{roll_step[31]}}, roll_step};

    // Step along the row
    reg        step_active;
    reg [9:0]  step_x0;
    reg [8:0]  step_y;
    reg [15:0] step_row;
    reg [12:0] step_t;
    reg [9:0]  step_yc;
    reg        step_last_row;
    reg signed [39:0] step_increment_v;

    wire        output_free = !grp_valid | grp_ready;
    wire        step_send = step_active & output_free;
    wire [10:0] step_x_next = {1'b0, step_x0} + LANE_STEP;
    wire        step_row_end = step_x_next >= {1'b0, cfg_width};
    wire        step_load = next_valid & (!step_active | (step_send & step_row_end));
    wire        step_advance = step_send & !step_row_end;
    wire [8:0]  next_y_plus = next_y + 9'd1;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            next_valid <= 1'b0;
            request_pending <= 1'b0;
            request_y <= 9'd0;
            request_divide <= 1'b1;
        end else begin
            if (pass_done)
                next_valid <= 1'b1;
            else if (step_load)
                next_valid <= 1'b0;

            if (start_now) begin
                request_pending <= 1'b1;
                request_y <= 9'd0;
                request_divide <= 1'b1;
            end else if (pass_next) begin
                request_pending <= 1'b1;
                request_y <= 9'd0;
                request_divide <= 1'b0;
            end else if (step_load && next_y_plus < cfg_height) begin
                request_pending <= 1'b1;
                request_y <= next_y_plus;
                request_divide <= 1'b1;
            end else if (start_pass_job) begin
                request_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (pass_done) begin
            next_y <= job_y;
            next_t <= job_t;
            next_yc <= job_yc;
            next_step_v <= roll_wide * LANES;
        end
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            step_active <= 1'b0;
        end else if (step_load) begin
            step_active <= 1'b1;
        end else if (step_send && step_row_end) begin
            step_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (step_load) begin
            step_x0 <= 10'd0;
            step_y <= next_y;
            step_row <= frame_base + {7'd0, next_y};
            step_t <= next_t;
            step_yc <= next_yc;
            step_last_row <= next_y_plus == cfg_height;
            step_increment_v <= next_step_v;
        end else if (step_advance) begin
            step_x0 <= step_x_next[9:0];
        end
    end

    // Send groups
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            grp_valid <= 1'b0;
        end else if (output_free) begin
            grp_valid <= step_active;
        end
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            grp_last_in_row <= 1'b0;
            grp_last_in_pass <= 1'b0;
        end else if (step_send) begin
            grp_last_in_row <= step_row_end;
            grp_last_in_pass <= step_row_end & step_last_row;
        end
    end

    always @(posedge clk) begin
        if (step_send) begin
            grp_y <= step_y;
            grp_row <= step_row;
            grp_x0 <= step_x0;
            grp_t <= step_t;
            grp_yc <= step_yc;
        end
    end

    // Step the coordinates of each lane
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            reg signed [39:0] next_u;
            reg signed [39:0] next_v;
            reg signed [39:0] step_u;
            reg signed [39:0] step_v;
            reg        [16:0] out_u;
            reg        [16:0] out_v;

            // Add the row step in halves, with the upper half formed for both carries
            wire       [20:0] step_low = {1'b0, step_v[19:0]} + {1'b0, step_increment_v[19:0]};
            wire       [19:0] step_high_carry_0 = step_v[39:20] + step_increment_v[39:20];
            wire       [19:0] step_high_carry_1 = step_v[39:20] + step_increment_v[39:20] + 20'd1;
            wire       [39:0] v_stepped = {step_low[20] ? step_high_carry_1 : step_high_carry_0, step_low[19:0]};

            always @(posedge clk) begin
                if (pass_done) begin
                    next_u <= sum_u + (lane << 18);
                    next_v <= sum_v + roll_wide * lane;
                end
            end

            always @(posedge clk) begin
                if (step_load) begin
                    step_u <= next_u;
                    step_v <= next_v;
                end else if (step_advance) begin
                    step_u <= step_u + U_STEP;
                    step_v <= v_stepped;
                end
            end

            always @(posedge clk) begin
                if (step_send) begin
                    out_u <= saturate17(step_u);
                    out_v <= saturate17(step_v);
                end
            end

            assign grp_u[17*lane +: 17] = out_u;
            assign grp_v[17*lane +: 17] = out_v;
        end
    endgenerate

    // Count frames as groups are sent
    always @(posedge clk) begin
        if (!rst_sync_n)
            frame_base <= 16'd0;
        else if (solve_seen)
            frame_base <= frame_base + {7'd0, cfg_height};
    end

    // Track rows, turnaround and row span at lane stage 0
    reg [9:0]  lane_x0;
    reg [8:0]  lane_y;
    reg [3:0]  lane_pass;
    reg        gap_active;
    reg [15:0] gap_count;
    reg [15:0] turnaround_max;
    reg        span_active;
    reg [31:0] span_count;
    reg [31:0] row_span;

    wire [10:0] lane_x_next = {1'b0, lane_x0} + LANE_STEP;
    wire        lane_row_end = lane_x_next >= {1'b0, cfg_width};
    wire        lane_last_row = (lane_y + 9'd1 == cfg_height);
    wire        lane_pass_end = pix_valid & lane_row_end & lane_last_row;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            lane_x0 <= 10'd0;
            lane_y <= 9'd0;
            lane_pass <= 4'd0;
            ref_row_running <= 16'd0;
            gap_active <= 1'b0;
            gap_count <= 16'd0;
            turnaround_max <= 16'd0;
            span_active <= 1'b0;
            span_count <= 32'd0;
            row_span <= 32'd0;
        end else if (start_now) begin
            lane_x0 <= 10'd0;
            lane_y <= 9'd0;
            lane_pass <= 4'd0;
            gap_active <= 1'b0;
            turnaround_max <= 16'd0;
            span_active <= 1'b0;
            row_span <= 32'd0;
        end else begin
            if (pix_valid) begin
                lane_x0 <= lane_row_end ? 10'd0 : lane_x_next[9:0];
                if (lane_row_end) begin
                    lane_y <= lane_last_row ? 9'd0 : lane_y + 9'd1;
                    ref_row_running <= ref_row_running + 16'd1;
                end
            end

            // Measure the turnaround between passes
            if (lane_pass_end) begin
                lane_pass <= lane_pass + 4'd1;
                gap_active <= (lane_pass + 4'd1 != pass_count);
                gap_count <= 16'd1;
            end else if (gap_active && pix_valid) begin
                gap_active <= 1'b0;
                if (gap_count > turnaround_max)
                    turnaround_max <= gap_count;
            end else if (gap_active && gap_count != 16'hFFFF) begin
                gap_count <= gap_count + 16'd1;
            end

            // Measure the span from row 0 to the last row
            if (pix_valid && lane_x0 == 10'd0 && lane_y == 9'd0) begin
                span_active <= 1'b1;
                span_count <= 32'd1;
            end else if (span_active) begin
                span_count <= span_count + 32'd1;
            end
            if (pix_valid && lane_x0 == 10'd0 && lane_last_row && span_active) begin
                span_active <= 1'b0;
                row_span <= span_count;
            end
        end
    end

    // Sum the outside counts of the lanes
    // The lanes count at their stage 1, seven cycles before the drained pulse, so the sum is taken
    // through two registers and is settled when the pulse arrives.
    reg [LANES*32-1:0] outside_held;
    reg [31:0]         outside_total;
    reg [31:0]         outside_last;
    reg [33:0]         outside_sum;
    integer index;

    always @(*) begin
        outside_sum = 34'd0;
        for (index = 0; index < LANES; index = index + 1)
            outside_sum = outside_sum + {2'b00, outside_held[32*index +: 32]};
    end

    always @(posedge clk) begin
        outside_held <= lane_outside;
        outside_total <= (outside_sum[33:32] != 2'b00) ? 32'hFFFF_FFFF : outside_sum[31:0];
    end

    // Count skips, clamps and saturation
    reg [3:0] skip_count;
    reg [3:0] clamp_count;
    reg       saturation_seen;
    reg [4:0] shift_last;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            outside_last <= 32'd0;
            skip_count <= 4'd0;
            clamp_count <= 4'd0;
            saturation_seen <= 1'b0;
            shift_last <= 5'd0;
            final_skipped <= 1'b0;
        end else if (start_now) begin
            skip_count <= 4'd0;
            clamp_count <= 4'd0;
            saturation_seen <= 1'b0;
        end else begin
            if (lane_drained)
                outside_last <= outside_total;
            if (solve_done && run_active) begin
                skip_count <= skip_count + {3'd0, update_skipped};
                clamp_count <= clamp_count + {3'd0, update_clamped};
                saturation_seen <= saturation_seen | sum_saturated;
                shift_last <= norm_shift;
                final_skipped <= update_skipped;
            end
        end
    end

    // Hold the results until the next run ends
    wire       result_clock;
    reg [191:0] held_pose;
    reg [3:0]   held_iterations;
    reg [3:0]   held_skipped;
    reg [3:0]   held_clamped;
    reg         held_saturated;
    reg [4:0]   held_norm_shift;
    reg [31:0]  held_outside;
    reg [15:0]  held_turnaround;
    reg [31:0]  held_row_span;
    reg [8:0]   held_height;
    reg [8:0]   held_half_width;

    reg_clock_gate u_result_gate (
        .clk_in  (clk),
        .reset_n (rst_sync_n),
        .enable  (run_end),
        .scan_en (scan_en),
        .clk_out (result_clock)
    );

    always @(posedge result_clock) begin
        if (!rst_sync_n) begin
            held_pose <= 192'd0;
            held_iterations <= 4'd0;
            held_skipped <= 4'd0;
            held_clamped <= 4'd0;
            held_saturated <= 1'b0;
            held_norm_shift <= 5'd0;
            held_outside <= 32'd0;
            held_turnaround <= 16'd0;
            held_row_span <= 32'd0;
            held_height <= 9'd2;
            held_half_width <= 9'd5;
        end else begin
            held_pose <= pose;
            held_iterations <= pass_count;
            held_skipped <= skip_count;
            held_clamped <= clamp_count;
            held_saturated <= saturation_seen;
            held_norm_shift <= shift_last;
            held_outside <= outside_last;
            held_turnaround <= turnaround_max;
            held_row_span <= row_span;
            held_height <= cfg_height;
            held_half_width <= cfg_width[9:1];
        end
    end

    assign result_pose = held_pose;
    assign result_iterations = held_iterations;
    assign result_skipped = held_skipped;
    assign result_clamped = held_clamped;
    assign result_saturated = held_saturated;
    assign result_norm_shift = held_norm_shift;
    assign result_outside = held_outside;
    assign result_turnaround = held_turnaround;
    assign result_row_span = held_row_span;

    always @(posedge clk) begin
        if (!rst_sync_n)
            result_valid <= 1'b0;
        else
            result_valid <= run_end;
    end

    // Sweep the rows with the final pose
    // The sweep copies the held result, and a new run waits until it has, so a resampler that holds
    // coef_ready low for a whole run never sees the configuration or pose of the following run.
    wire sweep_take = sweep_pending & !sweep_active;
    wire sweep_clock;

    reg_clock_gate u_sweep_gate (
        .clk_in  (clk),
        .reset_n (rst_sync_n),
        .enable  (sweep_take),
        .scan_en (scan_en),
        .clk_out (sweep_clock)
    );

    always @(posedge sweep_clock) begin
        if (!rst_sync_n) begin
            sweep_pose <= 160'd0;
            sweep_height <= 9'd2;
            sweep_half_width <= 9'd5;
            sweep_skipped <= 1'b0;
        end else begin
            sweep_pose <= held_pose[159:0];
            sweep_height <= held_height;
            sweep_half_width <= held_half_width;
            sweep_skipped <= final_skipped;
        end
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            sweep_pending <= 1'b0;
            sweep_active <= 1'b0;
            sweep_row <= 9'd0;
        end else begin
            if (run_end)
                sweep_pending <= 1'b1;
            else if (sweep_take)
                sweep_pending <= 1'b0;

            if (sweep_take) begin
                sweep_active <= 1'b1;
                sweep_row <= 9'd0;
            end else if (sweep_done) begin
                sweep_row <= sweep_row + 9'd1;
                if (sweep_row + 9'd1 == sweep_height)
                    sweep_active <= 1'b0;
            end
        end
    end

    // Form the coefficient beat
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            beat_valid <= 1'b0;
            beat_data <= 128'd0;
        end else if (sweep_done) begin
            beat_valid <= 1'b1;
            beat_data <= {1'b0, sweep_skipped, (job_y + 9'd1 == sweep_height), job_y,
                          saturate29(roll_wide), saturate29(40'sd262144), saturate29(sum_v), saturate29(sum_u)};
        end else if (beat_ready) begin
            beat_valid <= 1'b0;
        end
    end

endmodule
