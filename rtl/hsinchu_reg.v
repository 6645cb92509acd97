// Hsinchu-REG top

module hsinchu_reg #(
    parameter LANES = 2,
    parameter SCAN_CHAINS = 8
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   hclk,
    input  wire                   hresetn,

    // Reference and moving streams
    input  wire                   ref_valid,
    output wire                   ref_ready,
    input  wire [63:0]            ref_data,
    input  wire                   mov_valid,
    output wire                   mov_ready,
    input  wire [63:0]            mov_data,

    // Coefficient stream
    output wire                   coef_valid,
    input  wire                   coef_ready,
    output wire [127:0]           coef_data,

    // AHB-Lite
    input  wire                   hsel,
    input  wire                   hwrite,
    input  wire                   hready,
    input  wire [11:0]            haddr,
    input  wire [1:0]             htrans,
    input  wire [2:0]             hsize,
    input  wire [31:0]            hwdata,
    output wire                   hreadyout,
    output wire                   hresp,
    output wire [31:0]            hrdata,
    output wire                   irq,

    // Test
    input  wire                   scan_en,
    input  wire                   test_mode,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out
);

    // Scan chains are stitched in layout
    assign scan_out = {SCAN_CHAINS{1'b0}};

    wire rst_sync_n;

    // Run control
    wire         run_start;
    wire [9:0]   cfg_width;
    wire [8:0]   cfg_height;
    wire [3:0]   cfg_iterations;
    wire [4:0]   cfg_k;
    wire [9:0]   cfg_t0;
    wire [9:0]   cfg_t1;
    wire [9:0]   cfg_t2;
    wire [4:0]   cfg_pivot_shift;
    wire [31:0]  cfg_clamp_shift;
    wire [31:0]  cfg_clamp_roll;
    wire [191:0] cfg_pose_init;
    wire         run_busy;
    wire         result_valid;
    wire [191:0] result_pose;
    wire [3:0]   result_iterations;
    wire [3:0]   result_skipped;
    wire [3:0]   result_clamped;
    wire         result_saturated;
    wire [4:0]   result_norm_shift;
    wire [31:0]  result_outside;
    wire [15:0]  result_turnaround;
    wire [31:0]  result_row_span;

    // Input unit to the strips
    wire         ref_word_valid;
    wire         ref_word_ready;
    wire [47:0]  ref_word_amp;
    wire [39:0]  ref_word_gx;
    wire [7:0]   ref_word_index;
    wire         ref_word_last;
    wire         ref_word_first_row;
    wire         ref_word_second_row;
    wire         ref_word_last_row;
    wire         mov_word_valid;
    wire         mov_word_ready;
    wire [119:0] mov_word_data;
    wire [5:0]   mov_word_index;
    wire         mov_word_last;
    wire [15:0]  mov_row_limit;

    // Pixel groups
    wire                grp_valid;
    wire                grp_ready;
    wire [8:0]          grp_y;
    wire [15:0]         grp_row;
    wire [9:0]          grp_x0;
    wire [12:0]         grp_t;
    wire [9:0]          grp_yc;
    wire                grp_last_in_pass;
    wire [LANES*17-1:0] grp_u;
    wire [LANES*17-1:0] grp_v;
    wire                strip_grp_room;
    wire                strip_launched;
    wire                strip_pop;

    // Pixels to the lanes
    wire                pix_valid;
    wire [LANES*12-1:0] pix_ir;
    wire [LANES*10-1:0] pix_gx;
    wire [LANES*10-1:0] pix_gy;
    wire [LANES*10-1:0] pix_x;
    wire [12:0]         pix_t;
    wire [9:0]          pix_yc;
    wire                pix_last_in_pass;
    wire [LANES*12-1:0] pix_p00;
    wire [LANES*12-1:0] pix_p10;
    wire [LANES*12-1:0] pix_p01;
    wire [LANES*12-1:0] pix_p11;
    wire [LANES*6-1:0]  pix_fu;
    wire [LANES*6-1:0]  pix_fv;
    wire [LANES-1:0]    pix_inside;

    // Pass control and lane sums
    wire                   pass_start;
    wire [31:0]            lane_ph;
    wire [LANES*27*40-1:0] lane_acc;
    wire [LANES*32-1:0]    lane_outside;
    wire [LANES-1:0]       lane_drained;

    // Reduction, register file and solver
    wire [2:0]   load_we;
    wire [31:0]  load_waddr0;
    wire [31:0]  load_waddr1;
    wire [31:0]  load_waddr2;
    wire [31:0]  load_wdata0;
    wire [31:0]  load_wdata1;
    wire [31:0]  load_wdata2;
    wire [4:0]   norm_shift;
    wire         sum_saturated;
    wire         solve_start;
    wire [2:0]   rf_we;
    wire [31:0]  rf_waddr0;
    wire [31:0]  rf_waddr1;
    wire [31:0]  rf_waddr2;
    wire [31:0]  rf_wdata0;
    wire [31:0]  rf_wdata1;
    wire [31:0]  rf_wdata2;
    wire [31:0]  rf_raddr0;
    wire [31:0]  rf_raddr1;
    wire [31:0]  rf_raddr2;
    wire [31:0]  rf_raddr3;
    wire [31:0]  rf_raddr4;
    wire [31:0]  rf_raddr5;
    wire [31:0]  rf_rdata0;
    wire [31:0]  rf_rdata1;
    wire [31:0]  rf_rdata2;
    wire [31:0]  rf_rdata3;
    wire [31:0]  rf_rdata4;
    wire [31:0]  rf_rdata5;
    wire         pose_load;
    wire [191:0] pose;
    wire         solve_done;
    wire         update_skipped;
    wire         update_clamped;

    // Coefficient beats
    wire         beat_valid;
    wire         beat_ready;
    wire [127:0] beat_data;

    // Control and status
    reg_csr u_csr (
        .clk               (clk),
        .rst_n             (rst_n),
        .hclk              (hclk),
        .hresetn           (hresetn),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .rst_sync_n        (rst_sync_n),
        .hsel              (hsel),
        .haddr             (haddr),
        .htrans            (htrans),
        .hwrite            (hwrite),
        .hsize             (hsize),
        .hwdata            (hwdata),
        .hready            (hready),
        .hreadyout         (hreadyout),
        .hresp             (hresp),
        .hrdata            (hrdata),
        .irq               (irq),
        .run_start         (run_start),
        .cfg_width         (cfg_width),
        .cfg_height        (cfg_height),
        .cfg_iterations    (cfg_iterations),
        .cfg_k             (cfg_k),
        .cfg_t0            (cfg_t0),
        .cfg_t1            (cfg_t1),
        .cfg_t2            (cfg_t2),
        .cfg_pivot_shift   (cfg_pivot_shift),
        .cfg_clamp_shift   (cfg_clamp_shift),
        .cfg_clamp_roll    (cfg_clamp_roll),
        .cfg_pose_init     (cfg_pose_init),
        .run_busy          (run_busy),
        .result_valid      (result_valid),
        .result_pose       (result_pose),
        .result_iterations (result_iterations),
        .result_skipped    (result_skipped),
        .result_clamped    (result_clamped),
        .result_saturated  (result_saturated),
        .result_norm_shift (result_norm_shift),
        .result_outside    (result_outside),
        .result_turnaround (result_turnaround),
        .result_row_span   (result_row_span)
    );

    // Register the synchronized reset once for each unit
    // A unit's reset then fans out from a flop placed among its registers, with a whole cycle to reach
    // them, instead of crossing the die from the synchronizer. The units leave reset one cycle after the
    // control unit.
    wire input_reset_n;
    wire ref_strip_reset_n;
    wire mov_band_reset_n;
    wire row_warp_reset_n;
    wire reduce_reset_n;
    wire rf_reset_n;
    wire solver_reset_n;
    wire coef_out_reset_n;

    reg_reset_copy u_input_reset (
        .clk         (clk),
        .reset_in_n  (rst_sync_n),
        .reset_out_n (input_reset_n)
    );

    reg_reset_copy u_ref_strip_reset (
        .clk         (clk),
        .reset_in_n  (rst_sync_n),
        .reset_out_n (ref_strip_reset_n)
    );

    reg_reset_copy u_mov_band_reset (
        .clk         (clk),
        .reset_in_n  (rst_sync_n),
        .reset_out_n (mov_band_reset_n)
    );

    reg_reset_copy u_row_warp_reset (
        .clk         (clk),
        .reset_in_n  (rst_sync_n),
        .reset_out_n (row_warp_reset_n)
    );

    reg_reset_copy u_reduce_reset (
        .clk         (clk),
        .reset_in_n  (rst_sync_n),
        .reset_out_n (reduce_reset_n)
    );

    reg_reset_copy u_rf_reset (
        .clk         (clk),
        .reset_in_n  (rst_sync_n),
        .reset_out_n (rf_reset_n)
    );

    reg_reset_copy u_solver_reset (
        .clk         (clk),
        .reset_in_n  (rst_sync_n),
        .reset_out_n (solver_reset_n)
    );

    reg_reset_copy u_coef_out_reset (
        .clk         (clk),
        .reset_in_n  (rst_sync_n),
        .reset_out_n (coef_out_reset_n)
    );

    // Input unit
    reg_input u_input (
        .clk                 (clk),
        .rst_sync_n          (input_reset_n),
        .raw_rst_n           (rst_n),
        .run_start           (run_start),
        .cfg_width           (cfg_width),
        .cfg_height          (cfg_height),
        .cfg_iterations      (cfg_iterations),
        .ref_valid           (ref_valid),
        .ref_ready           (ref_ready),
        .ref_data            (ref_data),
        .mov_valid           (mov_valid),
        .mov_ready           (mov_ready),
        .mov_data            (mov_data),
        .ref_word_valid      (ref_word_valid),
        .ref_word_ready      (ref_word_ready),
        .ref_word_amp        (ref_word_amp),
        .ref_word_gx         (ref_word_gx),
        .ref_word_index      (ref_word_index),
        .ref_word_last       (ref_word_last),
        .ref_word_first_row  (ref_word_first_row),
        .ref_word_second_row (ref_word_second_row),
        .ref_word_last_row   (ref_word_last_row),
        .mov_word_valid      (mov_word_valid),
        .mov_word_ready      (mov_word_ready),
        .mov_word_data       (mov_word_data),
        .mov_word_index      (mov_word_index),
        .mov_word_last       (mov_word_last),
        .mov_row_limit       (mov_row_limit)
    );

    // Reference strip
    reg_ref_strip #(
        .LANES (LANES)
    ) u_ref_strip (
        .clk                 (clk),
        .rst_sync_n          (ref_strip_reset_n),
        .scan_en             (scan_en),
        .cfg_width           (cfg_width),
        .ref_word_valid      (ref_word_valid),
        .ref_word_ready      (ref_word_ready),
        .ref_word_amp        (ref_word_amp),
        .ref_word_gx         (ref_word_gx),
        .ref_word_index      (ref_word_index),
        .ref_word_last       (ref_word_last),
        .ref_word_first_row  (ref_word_first_row),
        .ref_word_second_row (ref_word_second_row),
        .ref_word_last_row   (ref_word_last_row),
        .grp_valid           (grp_valid),
        .grp_ready           (grp_ready),
        .grp_row             (grp_row),
        .grp_x0              (grp_x0),
        .strip_grp_room      (strip_grp_room),
        .strip_launched      (strip_launched),
        .strip_pop           (strip_pop),
        .pix_ir              (pix_ir),
        .pix_gx              (pix_gx),
        .pix_gy              (pix_gy)
    );

    // Moving band
    reg_mov_band #(
        .LANES (LANES)
    ) u_mov_band (
        .clk              (clk),
        .rst_sync_n       (mov_band_reset_n),
        .scan_en          (scan_en),
        .cfg_width        (cfg_width),
        .cfg_height       (cfg_height),
        .cfg_k            (cfg_k),
        .grp_valid        (grp_valid),
        .grp_ready        (grp_ready),
        .grp_y            (grp_y),
        .grp_row          (grp_row),
        .grp_x0           (grp_x0),
        .grp_t            (grp_t),
        .grp_yc           (grp_yc),
        .grp_last_in_pass (grp_last_in_pass),
        .grp_u            (grp_u),
        .grp_v            (grp_v),
        .strip_grp_room   (strip_grp_room),
        .strip_launched   (strip_launched),
        .strip_pop        (strip_pop),
        .mov_word_valid   (mov_word_valid),
        .mov_word_ready   (mov_word_ready),
        .mov_word_data    (mov_word_data),
        .mov_word_index   (mov_word_index),
        .mov_word_last    (mov_word_last),
        .mov_row_limit    (mov_row_limit),
        .pix_valid        (pix_valid),
        .pix_x            (pix_x),
        .pix_t            (pix_t),
        .pix_yc           (pix_yc),
        .pix_last_in_pass (pix_last_in_pass),
        .pix_p00          (pix_p00),
        .pix_p10          (pix_p10),
        .pix_p01          (pix_p01),
        .pix_p11          (pix_p11),
        .pix_fu           (pix_fu),
        .pix_fv           (pix_fv),
        .pix_inside       (pix_inside)
    );

    // Row-warp unit
    reg_row_warp #(
        .LANES (LANES)
    ) u_row_warp (
        .clk               (clk),
        .rst_sync_n        (row_warp_reset_n),
        .scan_en           (scan_en),
        .run_start         (run_start),
        .cfg_width         (cfg_width),
        .cfg_height        (cfg_height),
        .cfg_iterations    (cfg_iterations),
        .run_busy          (run_busy),
        .pose_load         (pose_load),
        .pose              (pose),
        .solve_done        (solve_done),
        .update_skipped    (update_skipped),
        .update_clamped    (update_clamped),
        .norm_shift        (norm_shift),
        .sum_saturated     (sum_saturated),
        .pass_start        (pass_start),
        .lane_ph           (lane_ph),
        .pix_valid         (pix_valid),
        .lane_drained      (&lane_drained),
        .lane_outside      (lane_outside),
        .grp_valid         (grp_valid),
        .grp_ready         (grp_ready),
        .grp_y             (grp_y),
        .grp_row           (grp_row),
        .grp_x0            (grp_x0),
        .grp_t             (grp_t),
        .grp_yc            (grp_yc),
        .grp_last_in_row   (),
        .grp_last_in_pass  (grp_last_in_pass),
        .grp_u             (grp_u),
        .grp_v             (grp_v),
        .ref_row_running   (),
        .frame_base        (),
        .beat_valid        (beat_valid),
        .beat_ready        (beat_ready),
        .beat_data         (beat_data),
        .result_valid      (result_valid),
        .result_pose       (result_pose),
        .result_iterations (result_iterations),
        .result_skipped    (result_skipped),
        .result_clamped    (result_clamped),
        .result_saturated  (result_saturated),
        .result_norm_shift (result_norm_shift),
        .result_outside    (result_outside),
        .result_turnaround (result_turnaround),
        .result_row_span   (result_row_span)
    );

    // Lanes
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire lane_reset_n;

            reg_reset_copy u_lane_reset (
                .clk         (clk),
                .reset_in_n  (rst_sync_n),
                .reset_out_n (lane_reset_n)
            );

            reg_lane u_lane (
                .clk              (clk),
                .rst_sync_n       (lane_reset_n),
                .scan_en          (scan_en),
                .cfg_width        (cfg_width),
                .cfg_t0           (cfg_t0),
                .cfg_t1           (cfg_t1),
                .cfg_t2           (cfg_t2),
                .ph               (lane_ph),
                .pass_start       (pass_start),
                .pix_valid        (pix_valid),
                .pix_last_in_pass (pix_last_in_pass),
                .pix_ir           (pix_ir[12*lane +: 12]),
                .pix_gx           (pix_gx[10*lane +: 10]),
                .pix_gy           (pix_gy[10*lane +: 10]),
                .pix_p00          (pix_p00[12*lane +: 12]),
                .pix_p10          (pix_p10[12*lane +: 12]),
                .pix_p01          (pix_p01[12*lane +: 12]),
                .pix_p11          (pix_p11[12*lane +: 12]),
                .pix_fu           (pix_fu[6*lane +: 6]),
                .pix_fv           (pix_fv[6*lane +: 6]),
                .pix_inside       (pix_inside[lane]),
                .pix_x            (pix_x[10*lane +: 10]),
                .pix_t            (pix_t),
                .pix_yc           (pix_yc),
                .acc_bus          (lane_acc[27*40*lane +: 27*40]),
                .outside_count    (lane_outside[32*lane +: 32]),
                .drained          (lane_drained[lane])
            );
        end
    endgenerate

    // Reduction
    reg_reduce #(
        .LANES (LANES)
    ) u_reduce (
        .clk           (clk),
        .rst_sync_n    (reduce_reset_n),
        .scan_en       (scan_en),
        .acc_bus       (lane_acc),
        .acc_valid     (&lane_drained),
        .rf_we         (load_we),
        .rf_waddr0     (load_waddr0),
        .rf_waddr1     (load_waddr1),
        .rf_waddr2     (load_waddr2),
        .rf_wdata0     (load_wdata0),
        .rf_wdata1     (load_wdata1),
        .rf_wdata2     (load_wdata2),
        .norm_shift    (norm_shift),
        .sum_saturated (sum_saturated),
        .solve_start   (solve_start)
    );

    // Register file
    reg_rf u_rf (
        .clk        (clk),
        .rst_sync_n (rf_reset_n),
        .scan_en    (scan_en),
        .rf_we      (rf_we),
        .rf_waddr0  (rf_waddr0),
        .rf_waddr1  (rf_waddr1),
        .rf_waddr2  (rf_waddr2),
        .rf_wdata0  (rf_wdata0),
        .rf_wdata1  (rf_wdata1),
        .rf_wdata2  (rf_wdata2),
        .rf_raddr0  (rf_raddr0),
        .rf_raddr1  (rf_raddr1),
        .rf_raddr2  (rf_raddr2),
        .rf_raddr3  (rf_raddr3),
        .rf_raddr4  (rf_raddr4),
        .rf_raddr5  (rf_raddr5),
        .rf_rdata0  (rf_rdata0),
        .rf_rdata1  (rf_rdata1),
        .rf_rdata2  (rf_rdata2),
        .rf_rdata3  (rf_rdata3),
        .rf_rdata4  (rf_rdata4),
        .rf_rdata5  (rf_rdata5)
    );

    // Solver, which also passes the reduction's writes to the file
    reg_solver u_solver (
        .clk             (clk),
        .rst_sync_n      (solver_reset_n),
        .scan_en         (scan_en),
        .solve_start     (solve_start),
        .cfg_pivot_shift (cfg_pivot_shift),
        .cfg_clamp_shift (cfg_clamp_shift),
        .cfg_clamp_roll  (cfg_clamp_roll),
        .pose_load       (pose_load),
        .pose_init       (cfg_pose_init),
        .load_we         (load_we),
        .load_waddr0     (load_waddr0),
        .load_waddr1     (load_waddr1),
        .load_waddr2     (load_waddr2),
        .load_wdata0     (load_wdata0),
        .load_wdata1     (load_wdata1),
        .load_wdata2     (load_wdata2),
        .rf_we           (rf_we),
        .rf_waddr0       (rf_waddr0),
        .rf_waddr1       (rf_waddr1),
        .rf_waddr2       (rf_waddr2),
        .rf_wdata0       (rf_wdata0),
        .rf_wdata1       (rf_wdata1),
        .rf_wdata2       (rf_wdata2),
        .rf_raddr0       (rf_raddr0),
        .rf_raddr1       (rf_raddr1),
        .rf_raddr2       (rf_raddr2),
        .rf_raddr3       (rf_raddr3),
        .rf_raddr4       (rf_raddr4),
        .rf_raddr5       (rf_raddr5),
        .rf_rdata0       (rf_rdata0),
        .rf_rdata1       (rf_rdata1),
        .rf_rdata2       (rf_rdata2),
        .rf_rdata3       (rf_rdata3),
        .rf_rdata4       (rf_rdata4),
        .rf_rdata5       (rf_rdata5),
        .pose            (pose),
        .solve_done      (solve_done),
        .update_skipped  (update_skipped),
        .update_clamped  (update_clamped)
    );

    // Coefficient output
    reg_coef_out u_coef_out (
        .clk        (clk),
        .rst_sync_n (coef_out_reset_n),
        .raw_rst_n  (rst_n),
        .scan_en    (scan_en),
        .beat_valid (beat_valid),
        .beat_ready (beat_ready),
        .beat_data  (beat_data),
        .coef_valid (coef_valid),
        .coef_ready (coef_ready),
        .coef_data  (coef_data)
    );

endmodule
