// Control and status unit

module reg_csr (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         test_mode,
    input  wire         scan_en,
    output wire         rst_sync_n,

    // AHB-Lite
    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire         hreadyout,
    output wire         hresp,
    output reg  [31:0]  hrdata,
    output wire         irq,

    // Row-warp unit
    output wire         run_start,
    output wire [9:0]   cfg_width,
    output wire [8:0]   cfg_height,
    output wire [3:0]   cfg_iterations,
    output wire [4:0]   cfg_k,
    output wire [9:0]   cfg_t0,
    output wire [9:0]   cfg_t1,
    output wire [9:0]   cfg_t2,
    output wire [4:0]   cfg_pivot_shift,
    output wire [31:0]  cfg_clamp_shift,
    output wire [31:0]  cfg_clamp_roll,
    output wire [191:0] cfg_pose_init,
    input  wire         run_busy,
    input  wire         result_valid,
    input  wire [191:0] result_pose,
    input  wire [3:0]   result_iterations,
    input  wire [3:0]   result_skipped,
    input  wire [3:0]   result_clamped,
    input  wire         result_saturated,
    input  wire [4:0]   result_norm_shift,
    input  wire [31:0]  result_outside,
    input  wire [15:0]  result_turnaround,
    input  wire [31:0]  result_row_span
);

    // Decode word addresses
    localparam [9:0] ADDR_CTRL        = 10'h000;
    localparam [9:0] ADDR_STATUS      = 10'h001;
    localparam [9:0] ADDR_FRAME       = 10'h002;
    localparam [9:0] ADDR_ITER        = 10'h003;
    localparam [9:0] ADDR_WEIGHT      = 10'h004;
    localparam [9:0] ADDR_PIVOT       = 10'h005;
    localparam [9:0] ADDR_CLAMP_SHIFT = 10'h006;
    localparam [9:0] ADDR_CLAMP_ROLL  = 10'h007;
    localparam [9:0] ADDR_POSE_INIT   = 10'h008;
    localparam [9:0] ADDR_POSE        = 10'h010;
    localparam [9:0] ADDR_RESULT      = 10'h016;
    localparam [9:0] ADDR_OUTSIDE     = 10'h017;
    localparam [9:0] ADDR_TURNAROUND  = 10'h018;
    localparam [9:0] ADDR_ROW_SPAN    = 10'h019;

    genvar i;

    // Synchronize both resets
    wire rst_stage_n;
    wire hreset_stage_n;
    wire hreset_sync_n;

    reg_sync #(
        .WIDTH       (1),
        .STAGES      (2),
        .RESET_VALUE (0),
        .ASYNC_RESET (1)
    ) u_rst_sync (
        .clk      (clk),
        .reset_n  (rst_n),
        .data_in  (1'b1),
        .data_out (rst_stage_n)
    );

    reg_sync #(
        .WIDTH       (1),
        .STAGES      (2),
        .RESET_VALUE (0),
        .ASYNC_RESET (1)
    ) u_hreset_sync (
        .clk      (hclk),
        .reset_n  (hresetn),
        .data_in  (1'b1),
        .data_out (hreset_stage_n)
    );

    assign rst_sync_n    = test_mode ? rst_n : rst_stage_n;
    assign hreset_sync_n = test_mode ? hresetn : hreset_stage_n;

    // Register the synchronized reset for the core side
    // The core side leaves reset in the same cycle as the units, which take copies of their own, and the
    // fabric side watches this copy.
    wire core_reset_n;

    reg_reset_copy u_core_reset (
        .clk         (clk),
        .reset_in_n  (rst_sync_n),
        .reset_out_n (core_reset_n)
    );

    // Watch the core reset
    // This synchronizer has no reset, so a fabric reset alone cannot make the core look reset and cancel a run.
    wire core_active;

    reg_sync #(
        .WIDTH       (1),
        .STAGES      (2),
        .RESET_VALUE (0),
        .ASYNC_RESET (0)
    ) u_core_reset_sync (
        .clk      (hclk),
        .reset_n  (1'b1),
        .data_in  (core_reset_n),
        .data_out (core_active)
    );

    // Synchronize the core's toggles
    wire link_reset_n = hreset_sync_n & core_active;
    wire start_seen;
    wire result_toggle;
    wire result_linked;
    wire start_ack;
    wire result_sync;

    reg_sync #(
        .WIDTH       (1),
        .STAGES      (4),
        .RESET_VALUE (0),
        .ASYNC_RESET (0)
    ) u_start_ack_sync (
        .clk      (hclk),
        .reset_n  (link_reset_n),
        .data_in  (start_seen),
        .data_out (start_ack)
    );

    reg_sync #(
        .WIDTH       (1),
        .STAGES      (4),
        .RESET_VALUE (0),
        .ASYNC_RESET (0)
    ) u_result_sync (
        .clk      (hclk),
        .reset_n  (link_reset_n),
        .data_in  (result_toggle),
        .data_out (result_sync)
    );

    // Sample the address phase
    // This resets on the raw hresetn, so a transfer presented while the synchronized reset is still low is kept and its data phase waits.
    reg       access_valid;
    reg       access_write;
    reg       access_word_size;
    reg [9:0] access_word;

    always @(posedge hclk) begin
        if (!hresetn)
            access_valid <= 1'b0;
        else if (hready)
            access_valid <= hsel & htrans[1];
        else if (hreset_sync_n)
            access_valid <= 1'b0;
    end

    always @(posedge hclk) begin
        if (hready) begin
            access_write     <= hwrite;
            access_word_size <= (hsize == 3'b010);
            access_word      <= haddr[11:2];
        end
    end

    // End the data phase
    wire access_done  = access_valid & hreset_sync_n;
    wire write_enable = access_done & access_write & access_word_size;
    wire read_enable  = access_valid & ~access_write & access_word_size;

    assign hreadyout = hresetn & ~(access_valid & ~hreset_sync_n);
    assign hresp     = 1'b0;

    // Decode writes
    wire ctrl_write        = write_enable & (access_word == ADDR_CTRL);
    wire status_write      = write_enable & (access_word == ADDR_STATUS);
    wire frame_write       = write_enable & (access_word == ADDR_FRAME);
    wire iter_write        = write_enable & (access_word == ADDR_ITER);
    wire weight_write      = write_enable & (access_word == ADDR_WEIGHT);
    wire pivot_write       = write_enable & (access_word == ADDR_PIVOT);
    wire clamp_shift_write = write_enable & (access_word == ADDR_CLAMP_SHIFT);
    wire clamp_roll_write  = write_enable & (access_word == ADDR_CLAMP_ROLL);

    // Write the configuration
    reg [9:0]  width;
    reg [8:0]  height;
    reg [3:0]  iterations;
    reg [4:0]  lookahead;
    reg [9:0]  threshold0;
    reg [9:0]  threshold1;
    reg [9:0]  threshold2;
    reg [4:0]  pivot_shift;
    reg [31:0] clamp_shift;
    reg [31:0] clamp_roll;
    wire [191:0] pose_init;

    wire frame_clock;
    wire iter_clock;
    wire weight_clock;
    wire pivot_clock;
    wire clamp_shift_clock;
    wire clamp_roll_clock;

    reg_clock_gate u_frame_gate (
        .clk_in  (hclk),
        .reset_n (hreset_sync_n),
        .enable  (frame_write),
        .scan_en (scan_en),
        .clk_out (frame_clock)
    );

    always @(posedge frame_clock) begin
        if (!hreset_sync_n) begin
            width  <= 10'd640;
            height <= 9'd480;
        end else begin
            width  <= hwdata[9:0];
            height <= hwdata[24:16];
        end
    end

    reg_clock_gate u_iter_gate (
        .clk_in  (hclk),
        .reset_n (hreset_sync_n),
        .enable  (iter_write),
        .scan_en (scan_en),
        .clk_out (iter_clock)
    );

    always @(posedge iter_clock) begin
        if (!hreset_sync_n) begin
            iterations <= 4'd9;
            lookahead  <= 5'd16;
        end else begin
            iterations <= hwdata[3:0];
            lookahead  <= hwdata[12:8];
        end
    end

    reg_clock_gate u_weight_gate (
        .clk_in  (hclk),
        .reset_n (hreset_sync_n),
        .enable  (weight_write),
        .scan_en (scan_en),
        .clk_out (weight_clock)
    );

    always @(posedge weight_clock) begin
        if (!hreset_sync_n) begin
            threshold0 <= 10'd64;
            threshold1 <= 10'd128;
            threshold2 <= 10'd256;
        end else begin
            threshold0 <= hwdata[9:0];
            threshold1 <= hwdata[19:10];
            threshold2 <= hwdata[29:20];
        end
    end

    reg_clock_gate u_pivot_gate (
        .clk_in  (hclk),
        .reset_n (hreset_sync_n),
        .enable  (pivot_write),
        .scan_en (scan_en),
        .clk_out (pivot_clock)
    );

    always @(posedge pivot_clock) begin
        if (!hreset_sync_n)
            pivot_shift <= 5'd12;
        else
            pivot_shift <= hwdata[4:0];
    end

    reg_clock_gate u_clamp_shift_gate (
        .clk_in  (hclk),
        .reset_n (hreset_sync_n),
        .enable  (clamp_shift_write),
        .scan_en (scan_en),
        .clk_out (clamp_shift_clock)
    );

    always @(posedge clamp_shift_clock) begin
        if (!hreset_sync_n)
            clamp_shift <= 32'h0004_0000;
        else
            clamp_shift <= hwdata;
    end

    reg_clock_gate u_clamp_roll_gate (
        .clk_in  (hclk),
        .reset_n (hreset_sync_n),
        .enable  (clamp_roll_write),
        .scan_en (scan_en),
        .clk_out (clamp_roll_clock)
    );

    always @(posedge clamp_roll_clock) begin
        if (!hreset_sync_n)
            clamp_roll <= 32'h0001_0000;
        else
            clamp_roll <= hwdata;
    end

    generate
        for (i = 0; i < 6; i = i + 1) begin : g_pose_init
            wire pose_init_write = write_enable & (access_word == ADDR_POSE_INIT + i);
            wire pose_init_clock;
            reg [31:0] value;

            reg_clock_gate u_gate (
                .clk_in  (hclk),
                .reset_n (hreset_sync_n),
                .enable  (pose_init_write),
                .scan_en (scan_en),
                .clk_out (pose_init_clock)
            );

            always @(posedge pose_init_clock) begin
                if (!hreset_sync_n)
                    value <= 32'd0;
                else
                    value <= hwdata;
            end

            assign pose_init[32*i +: 32] = value;
        end
    endgenerate

    // Flip the start toggle
    reg  start_toggle;
    reg  start_waiting;
    reg  run_pending;
    reg  result_seen;
    reg  irq_enable;
    reg  done;
    reg  cancelled;
    reg  ignored;
    reg  irq_state;

    wire busy          = run_pending | start_waiting | (start_toggle != start_ack);
    wire start_write   = ctrl_write & hwdata[0];
    wire start_accept  = start_write & ~busy;
    wire start_send    = core_active & (start_accept | start_waiting);
    wire result_arrive = core_active & (result_sync != result_seen);

    always @(posedge hclk) begin
        if (!link_reset_n)
            start_toggle <= 1'b0;
        else if (start_send)
            start_toggle <= ~start_toggle;
    end

    // Hold a start written during a core reset until the core is back
    always @(posedge hclk) begin
        if (!hreset_sync_n)
            start_waiting <= 1'b0;
        else if (start_accept && !core_active)
            start_waiting <= 1'b1;
        else if (core_active)
            start_waiting <= 1'b0;
    end

    always @(posedge hclk) begin
        if (!link_reset_n)
            run_pending <= 1'b0;
        else if (start_send)
            run_pending <= 1'b1;
        else if (result_arrive && result_linked)
            run_pending <= 1'b0;
    end

    // Take the result toggle
    always @(posedge hclk) begin
        if (!link_reset_n)
            result_seen <= 1'b0;
        else if (result_arrive)
            result_seen <= result_sync;
    end

    // Set and clear status
    always @(posedge hclk) begin
        if (!hreset_sync_n) begin
            irq_enable <= 1'b0;
            done       <= 1'b0;
            cancelled  <= 1'b0;
            ignored    <= 1'b0;
            irq_state  <= 1'b0;
        end else begin
            if (ctrl_write)
                irq_enable <= hwdata[1];

            if (result_arrive)
                done <= 1'b1;
            else if (status_write && hwdata[1])
                done <= 1'b0;

            if (!core_active && run_pending)
                cancelled <= 1'b1;
            else if (status_write && hwdata[2])
                cancelled <= 1'b0;

            if (start_write && busy)
                ignored <= 1'b1;
            else if (status_write && hwdata[3])
                ignored <= 1'b0;

            irq_state <= irq_enable & done;
        end
    end

    assign irq = irq_state & hresetn;

    // Copy the configuration for the run
    // The shadow has no reset, so a fabric reset cannot change it while the core captures it.
    wire shadow_clock;
    reg [9:0]   shadow_width;
    reg [8:0]   shadow_height;
    reg [3:0]   shadow_iterations;
    reg [4:0]   shadow_k;
    reg [9:0]   shadow_t0;
    reg [9:0]   shadow_t1;
    reg [9:0]   shadow_t2;
    reg [4:0]   shadow_pivot_shift;
    reg [31:0]  shadow_clamp_shift;
    reg [31:0]  shadow_clamp_roll;
    reg [191:0] shadow_pose_init;

    reg_clock_gate u_shadow_gate (
        .clk_in  (hclk),
        .reset_n (1'b1),
        .enable  (start_accept),
        .scan_en (scan_en),
        .clk_out (shadow_clock)
    );

    always @(posedge shadow_clock) begin
        shadow_width       <= width;
        shadow_height      <= height;
        shadow_iterations  <= iterations;
        shadow_k           <= lookahead;
        shadow_t0          <= threshold0;
        shadow_t1          <= threshold1;
        shadow_t2          <= threshold2;
        shadow_pivot_shift <= pivot_shift;
        shadow_clamp_shift <= clamp_shift;
        shadow_clamp_roll  <= clamp_roll;
        shadow_pose_init   <= pose_init;
    end

    // Copy the run's results
    wire [191:0] hold_pose;
    wire [3:0]   hold_iterations;
    wire [3:0]   hold_skipped;
    wire [3:0]   hold_clamped;
    wire         hold_saturated;
    wire [4:0]   hold_norm_shift;
    wire [31:0]  hold_outside;
    wire [15:0]  hold_turnaround;
    wire [31:0]  hold_row_span;

    wire        result_clock;
    reg [191:0] pose;
    reg [31:0]  result_word;
    reg [31:0]  outside;
    reg [15:0]  turnaround;
    reg [31:0]  row_span;

    reg_clock_gate u_result_gate (
        .clk_in  (hclk),
        .reset_n (hreset_sync_n),
        .enable  (result_arrive),
        .scan_en (scan_en),
        .clk_out (result_clock)
    );

    always @(posedge result_clock) begin
        if (!hreset_sync_n) begin
            pose        <= 192'd0;
            result_word <= 32'd0;
            outside     <= 32'd0;
            turnaround  <= 16'd0;
            row_span    <= 32'd0;
        end else begin
            pose        <= hold_pose;
            result_word <= {3'd0, hold_norm_shift, 3'd0, hold_saturated, hold_clamped,
                            4'd0, hold_skipped, 4'd0, hold_iterations};
            outside     <= hold_outside;
            turnaround  <= hold_turnaround;
            row_span    <= hold_row_span;
        end
    end

    // Select read data
    always @(*) begin
        hrdata = 32'd0;
        if (read_enable) begin
            case (access_word)
                ADDR_CTRL:          hrdata = {30'd0, irq_enable, 1'b0};
                ADDR_STATUS:        hrdata = {28'd0, ignored, cancelled, done, busy};
                ADDR_FRAME:         hrdata = {7'd0, height, 6'd0, width};
                ADDR_ITER:          hrdata = {19'd0, lookahead, 4'd0, iterations};
                ADDR_WEIGHT:        hrdata = {2'd0, threshold2, threshold1, threshold0};
                ADDR_PIVOT:         hrdata = {27'd0, pivot_shift};
                ADDR_CLAMP_SHIFT:   hrdata = clamp_shift;
                ADDR_CLAMP_ROLL:    hrdata = clamp_roll;
                ADDR_POSE_INIT + 0: hrdata = pose_init[31:0];
                ADDR_POSE_INIT + 1: hrdata = pose_init[63:32];
                ADDR_POSE_INIT + 2: hrdata = pose_init[95:64];
                ADDR_POSE_INIT + 3: hrdata = pose_init[127:96];
                ADDR_POSE_INIT + 4: hrdata = pose_init[159:128];
                ADDR_POSE_INIT + 5: hrdata = pose_init[191:160];
                ADDR_POSE + 0:      hrdata = pose[31:0];
                ADDR_POSE + 1:      hrdata = pose[63:32];
                ADDR_POSE + 2:      hrdata = pose[95:64];
                ADDR_POSE + 3:      hrdata = pose[127:96];
                ADDR_POSE + 4:      hrdata = pose[159:128];
                ADDR_POSE + 5:      hrdata = pose[191:160];
                ADDR_RESULT:        hrdata = result_word;
                ADDR_OUTSIDE:       hrdata = outside;
                ADDR_TURNAROUND:    hrdata = {16'd0, turnaround};
                ADDR_ROW_SPAN:      hrdata = row_span;
                default:            hrdata = 32'd0;
            endcase
        end
    end

    // Run the core side
    reg_csr_core u_core (
        .clk                (clk),
        .rst_sync_n         (core_reset_n),
        .scan_en            (scan_en),
        .hreset_sync_n      (hreset_sync_n),
        .start_toggle       (start_toggle),
        .result_seen        (result_seen),
        .start_seen         (start_seen),
        .result_toggle      (result_toggle),
        .result_linked      (result_linked),
        .shadow_width       (shadow_width),
        .shadow_height      (shadow_height),
        .shadow_iterations  (shadow_iterations),
        .shadow_k           (shadow_k),
        .shadow_t0          (shadow_t0),
        .shadow_t1          (shadow_t1),
        .shadow_t2          (shadow_t2),
        .shadow_pivot_shift (shadow_pivot_shift),
        .shadow_clamp_shift (shadow_clamp_shift),
        .shadow_clamp_roll  (shadow_clamp_roll),
        .shadow_pose_init   (shadow_pose_init),
        .hold_pose          (hold_pose),
        .hold_iterations    (hold_iterations),
        .hold_skipped       (hold_skipped),
        .hold_clamped       (hold_clamped),
        .hold_saturated     (hold_saturated),
        .hold_norm_shift    (hold_norm_shift),
        .hold_outside       (hold_outside),
        .hold_turnaround    (hold_turnaround),
        .hold_row_span      (hold_row_span),
        .run_start          (run_start),
        .cfg_width          (cfg_width),
        .cfg_height         (cfg_height),
        .cfg_iterations     (cfg_iterations),
        .cfg_k              (cfg_k),
        .cfg_t0             (cfg_t0),
        .cfg_t1             (cfg_t1),
        .cfg_t2             (cfg_t2),
        .cfg_pivot_shift    (cfg_pivot_shift),
        .cfg_clamp_shift    (cfg_clamp_shift),
        .cfg_clamp_roll     (cfg_clamp_roll),
        .cfg_pose_init      (cfg_pose_init),
        .run_busy           (run_busy),
        .result_valid       (result_valid),
        .result_pose        (result_pose),
        .result_iterations  (result_iterations),
        .result_skipped     (result_skipped),
        .result_clamped     (result_clamped),
        .result_saturated   (result_saturated),
        .result_norm_shift  (result_norm_shift),
        .result_outside     (result_outside),
        .result_turnaround  (result_turnaround),
        .result_row_span    (result_row_span)
    );

endmodule
