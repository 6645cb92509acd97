// Control and status, core side

module reg_csr_core (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         scan_en,

    // Fabric side of the handshakes
    input  wire         hreset_sync_n,
    input  wire         start_toggle,
    input  wire         result_seen,
    output reg          start_seen,
    output reg          result_toggle,
    output reg          result_linked,

    // Fabric shadow
    input  wire [9:0]   shadow_width,
    input  wire [8:0]   shadow_height,
    input  wire [3:0]   shadow_iterations,
    input  wire [4:0]   shadow_k,
    input  wire [9:0]   shadow_t0,
    input  wire [9:0]   shadow_t1,
    input  wire [9:0]   shadow_t2,
    input  wire [4:0]   shadow_pivot_shift,
    input  wire [31:0]  shadow_clamp_shift,
    input  wire [31:0]  shadow_clamp_roll,
    input  wire [191:0] shadow_pose_init,

    // Result holding registers
    output reg  [191:0] hold_pose,
    output reg  [3:0]   hold_iterations,
    output reg  [3:0]   hold_skipped,
    output reg  [3:0]   hold_clamped,
    output reg          hold_saturated,
    output reg  [4:0]   hold_norm_shift,
    output reg  [31:0]  hold_outside,
    output reg  [15:0]  hold_turnaround,
    output reg  [31:0]  hold_row_span,

    // Row-warp unit
    output reg          run_start,
    output reg  [9:0]   cfg_width,
    output reg  [8:0]   cfg_height,
    output reg  [3:0]   cfg_iterations,
    output reg  [4:0]   cfg_k,
    output reg  [9:0]   cfg_t0,
    output reg  [9:0]   cfg_t1,
    output reg  [9:0]   cfg_t2,
    output reg  [4:0]   cfg_pivot_shift,
    output reg  [31:0]  cfg_clamp_shift,
    output reg  [31:0]  cfg_clamp_roll,
    output reg  [191:0] cfg_pose_init,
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

    wire fabric_active;
    wire start_sync;
    wire result_ack;
    reg  run_linked;
    reg  result_pending;
    reg  result_sent;

    // Watch the fabric reset
    // This synchronizer has no reset, so a core reset alone cannot make the fabric look reset and clear the result tag.
    reg_sync #(
        .WIDTH       (1),
        .STAGES      (2),
        .RESET_VALUE (0),
        .ASYNC_RESET (0)
    ) u_fabric_reset_sync (
        .clk      (clk),
        .reset_n  (1'b1),
        .data_in  (hreset_sync_n),
        .data_out (fabric_active)
    );

    // Synchronize the fabric's toggles
    wire link_reset_n = rst_sync_n & fabric_active;

    reg_sync #(
        .WIDTH       (1),
        .STAGES      (4),
        .RESET_VALUE (0),
        .ASYNC_RESET (0)
    ) u_start_sync (
        .clk      (clk),
        .reset_n  (link_reset_n),
        .data_in  (start_toggle),
        .data_out (start_sync)
    );

    reg_sync #(
        .WIDTH       (1),
        .STAGES      (4),
        .RESET_VALUE (0),
        .ASYNC_RESET (0)
    ) u_result_ack_sync (
        .clk      (clk),
        .reset_n  (link_reset_n),
        .data_in  (result_seen),
        .data_out (result_ack)
    );

    // Take a start once the previous run and its result are out of the way
    wire start_request = link_reset_n & (start_sync != start_seen) & ~run_busy & ~result_valid & ~result_pending;

    always @(posedge clk) begin
        if (!link_reset_n) begin
            start_seen <= 1'b0;
            run_start  <= 1'b0;
            run_linked <= 1'b0;
        end else begin
            run_start <= start_request;
            if (start_request) begin
                start_seen <= start_sync;
                run_linked <= 1'b1;
            end
        end
    end

    // Capture the configuration
    wire cfg_clock;

    reg_clock_gate u_cfg_gate (
        .clk_in  (clk),
        .reset_n (rst_sync_n),
        .enable  (start_request),
        .scan_en (scan_en),
        .clk_out (cfg_clock)
    );

    always @(posedge cfg_clock) begin
        if (!rst_sync_n) begin
            cfg_width       <= 10'd0;
            cfg_height      <= 9'd0;
            cfg_iterations  <= 4'd0;
            cfg_k           <= 5'd0;
            cfg_t0          <= 10'd0;
            cfg_t1          <= 10'd0;
            cfg_t2          <= 10'd0;
            cfg_pivot_shift <= 5'd0;
            cfg_clamp_shift <= 32'd0;
            cfg_clamp_roll  <= 32'd0;
            cfg_pose_init   <= 192'd0;
        end else begin
            cfg_width       <= shadow_width;
            cfg_height      <= shadow_height;
            cfg_iterations  <= (shadow_iterations == 4'd0) ? 4'd1 : shadow_iterations;
            cfg_k           <= (shadow_k == 5'd0) ? 5'd1 : ((shadow_k > 5'd16) ? 5'd16 : shadow_k);
            cfg_t0          <= shadow_t0;
            cfg_t1          <= shadow_t1;
            cfg_t2          <= shadow_t2;
            cfg_pivot_shift <= shadow_pivot_shift;
            cfg_clamp_shift <= shadow_clamp_shift;
            cfg_clamp_roll  <= shadow_clamp_roll;
            cfg_pose_init   <= shadow_pose_init;
        end
    end

    // Hold the result until the fabric has it
    // The holding registers have no reset, so a core reset cannot change them while the fabric copies them.
    wire result_capture = rst_sync_n & result_valid & ~result_pending;
    wire hold_clock;

    reg_clock_gate u_hold_gate (
        .clk_in  (clk),
        .reset_n (1'b1),
        .enable  (result_capture),
        .scan_en (scan_en),
        .clk_out (hold_clock)
    );

    always @(posedge hold_clock) begin
        hold_pose       <= result_pose;
        hold_iterations <= result_iterations;
        hold_skipped    <= result_skipped;
        hold_clamped    <= result_clamped;
        hold_saturated  <= result_saturated;
        hold_norm_shift <= result_norm_shift;
        hold_outside    <= result_outside;
        hold_turnaround <= result_turnaround;
        hold_row_span   <= result_row_span;
    end

    // Tag results of runs the fabric started since its last reset
    always @(posedge clk) begin
        if (!fabric_active)
            result_linked <= 1'b0;
        else if (result_capture)
            result_linked <= run_linked;
    end

    // Send the result toggle, again after a fabric reset
    wire result_acknowledged = fabric_active & result_sent & (result_ack == result_toggle);

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            result_pending <= 1'b0;
        end else if (result_capture) begin
            result_pending <= 1'b1;
        end else if (result_acknowledged) begin
            result_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!link_reset_n) begin
            result_sent   <= 1'b0;
            result_toggle <= 1'b0;
        end else if (result_pending && !result_sent) begin
            result_sent   <= 1'b1;
            result_toggle <= ~result_toggle;
        end else if (result_acknowledged) begin
            result_sent <= 1'b0;
        end
    end

endmodule
