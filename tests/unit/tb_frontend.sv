// Front-end unit testbench

`timescale 1ns / 1ps

module tb_frontend #(
    parameter LANES = 2
);

    localparam GROUP_BITS = 59 + 34 * LANES;
    localparam RESULT_BITS = 24 + 93 * LANES;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg rst_sync_n = 1'b0;
    reg raw_rst_n = 1'b0;

    // Case files
    reg [63:0]             ref_beats [0:16383];
    reg [63:0]             mov_beats [0:16383];
    reg [GROUP_BITS-1:0]   groups [0:8191];
    reg [RESULT_BITS-1:0]  expected [0:8191];
    reg [31:0]             config_words [0:5];

    string case_name;
    string case_dir;
    string mode;
    integer seed;

    integer width;
    integer height;
    integer lookahead;
    integer beat_total;
    integer group_total;
    integer beats_per_row;

    // Unit wiring
    reg         ref_valid;
    wire        ref_ready;
    reg  [63:0] ref_data;
    reg         mov_valid;
    wire        mov_ready;
    reg  [63:0] mov_data;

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

    reg                  grp_valid;
    wire                 grp_ready;
    reg [GROUP_BITS-1:0] grp;

    wire strip_grp_room;
    wire strip_launched;
    wire strip_pop;

    wire                 pix_valid;
    wire [LANES*10-1:0]  pix_x;
    wire [12:0]          pix_t;
    wire [9:0]           pix_yc;
    wire                 pix_last_in_pass;
    wire [LANES*12-1:0]  pix_p00;
    wire [LANES*12-1:0]  pix_p10;
    wire [LANES*12-1:0]  pix_p01;
    wire [LANES*12-1:0]  pix_p11;
    wire [LANES*6-1:0]   pix_fu;
    wire [LANES*6-1:0]   pix_fv;
    wire [LANES-1:0]     pix_inside;
    wire [LANES*12-1:0]  pix_ir;
    wire [LANES*10-1:0]  pix_gx;
    wire [LANES*10-1:0]  pix_gy;

    reg [9:0] cfg_width = 10'd0;
    reg [8:0] cfg_height = 9'd0;
    reg [4:0] cfg_k = 5'd0;
    reg [3:0] cfg_iterations = 4'd0;
    reg       run_start = 1'b0;

    reg_input u_input (
        .clk                 (clk),
        .rst_sync_n          (rst_sync_n),
        .raw_rst_n           (raw_rst_n),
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

    reg_ref_strip #(.LANES(LANES)) u_ref_strip (
        .clk                 (clk),
        .rst_sync_n          (rst_sync_n),
        .scan_en             (1'b0),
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
        .grp_row             (grp[24:9]),
        .grp_x0              (grp[34:25]),
        .strip_grp_room      (strip_grp_room),
        .strip_launched        (strip_launched),
        .strip_pop           (strip_pop),
        .pix_ir              (pix_ir),
        .pix_gx              (pix_gx),
        .pix_gy              (pix_gy)
    );

    reg_mov_band #(.LANES(LANES)) u_mov_band (
        .clk              (clk),
        .rst_sync_n       (rst_sync_n),
        .scan_en          (1'b0),
        .cfg_width        (cfg_width),
        .cfg_height       (cfg_height),
        .cfg_k            (cfg_k),
        .grp_valid        (grp_valid),
        .grp_ready        (grp_ready),
        .grp_y            (grp[8:0]),
        .grp_row          (grp[24:9]),
        .grp_x0           (grp[34:25]),
        .grp_t            (grp[47:35]),
        .grp_yc           (grp[57:48]),
        .grp_last_in_pass (grp[58]),
        .grp_u            (grp[59 +: 17*LANES]),
        .grp_v            (grp[59+17*LANES +: 17*LANES]),
        .strip_grp_room   (strip_grp_room),
        .strip_launched     (strip_launched),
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

    integer cycle = 0;
    integer ref_index = 0;
    integer mov_index = 0;
    integer group_index = 0;
    integer out_index = 0;
    integer errors = 0;
    integer first_group_cycle = -1;
    integer pause_until = 0;
    integer last_group_row = 0;
    integer next_ref;
    integer next_mov;
    integer next_group;
    integer mov_row;
    integer resets = 0;
    integer push_cycle [0:8191];
    integer latency_min = 1000000;
    integer latency_max = 0;
    integer passes;
    integer frame_beats;
    integer frames_started = 0;
    integer open_end = 0;
    integer run_gap = 0;
    integer run_frames;
    integer runs = 0;
    reg     started = 1'b0;
    reg     trail_started = 1'b0;
    integer row_start = -1;
    integer row_gap_sum = 0;
    integer row_gap_max = 0;
    integer row_count = 0;

    function automatic bit stall();
        return (mode != "valid") && ($urandom % 4 == 0);
    endfunction

    // Start runs as the core does
    // Each run carries up to 15 frames, the next starts once both streams have taken the last one, and
    // the configuration only arrives with the start, so the feeders offer beats well ahead of it. The
    // early run has one frame a run and starts the next halfway through the frame, as a run that ends
    // before its last moving rows have arrived would. The trail run holds back the second half of the
    // last moving frame until the groups are done and a run of one 10 x 2 frame has started, and that
    // half must still be placed with the case's geometry.
    wire run_due = (mode == "early" && runs > 0) ?
                   (ref_index >= open_end - frame_beats / 2) && (mov_index >= open_end - frame_beats / 2) :
                   (ref_index >= open_end) && (mov_index >= open_end);

    always @(posedge clk) begin
        run_start <= 1'b0;
        if (!rst_sync_n) begin
            frames_started <= 0;
            open_end <= 0;
            run_gap = 0;
            started <= 1'b0;
            trail_started <= 1'b0;
            cfg_width <= 10'd0;
            cfg_height <= 9'd0;
            cfg_k <= 5'd0;
            cfg_iterations <= 4'd0;
        end else if (frames_started < passes && run_due && !run_start) begin
            if (run_gap < 40 && !(mode == "early" && runs > 0)) begin
                run_gap = run_gap + 1;
            end else begin
                run_gap = 0;
                run_frames = (passes - frames_started > 15) ? 15 : passes - frames_started;
                if (mode == "early")
                    run_frames = 1;
                cfg_width <= width[9:0];
                cfg_height <= height[8:0];
                cfg_k <= lookahead[4:0];
                cfg_iterations <= run_frames[3:0];
                run_start <= 1'b1;
                started <= 1'b1;
                frames_started <= frames_started + run_frames;
                open_end <= 2 + (frames_started + run_frames) * frame_beats;
                runs = runs + 1;
            end
        end else if (mode == "trail" && frames_started >= passes && !trail_started && out_index >= group_total) begin
            cfg_width <= 10'd10;
            cfg_height <= 9'd2;
            cfg_iterations <= 4'd1;
            run_start <= 1'b1;
            trail_started <= 1'b1;
            open_end <= open_end + 4;
            runs = runs + 1;
        end
    end

    // Take no beat outside a run
    always @(posedge clk) begin
        if (rst_sync_n && ref_valid && ref_ready && ref_index >= open_end) begin
            if (errors < 10)
                $display("tb_frontend: ERROR reference beat %0d taken outside a run at cycle %0d", ref_index, cycle);
            errors = errors + 1;
        end
        if (rst_sync_n && mov_valid && mov_ready && mov_index >= open_end) begin
            if (errors < 10)
                $display("tb_frontend: ERROR moving beat %0d taken outside a run at cycle %0d", mov_index, cycle);
            errors = errors + 1;
        end
    end

    // Reference feeder, held after the first row in the pause run
    // Both feeders go on offering a frame past the case, which the closed streams must refuse.
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_sync_n) begin
            ref_valid <= resets > 0;
            ref_data <= ref_beats[0];
            ref_index <= 0;
        end else begin
            next_ref = ref_index + ((ref_valid && ref_ready) ? 1 : 0);
            ref_index <= next_ref;
            if (mode == "pause" && next_ref == 2 + beats_per_row && pause_until == 0)
                pause_until <= cycle + 400;
            if (!(ref_valid && !ref_ready)) begin
                ref_valid <= (next_ref < beat_total + frame_beats) && !stall() && !(mode == "pause" && next_ref >= 2 + beats_per_row && (pause_until == 0 || cycle < pause_until));
                ref_data <= ref_beats[next_ref];
            end
        end
    end

    // Moving feeder
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            mov_valid <= resets > 0;
            mov_data <= mov_beats[0];
            mov_index <= 0;
        end else begin
            if (mov_valid && mov_ready && mov_index >= 2) begin
                mov_row = (mov_index - 2) / beats_per_row;
                if (mov_row > last_group_row + lookahead) begin
                    $display("tb_frontend: ERROR moving row %0d accepted with group row %0d and K %0d", mov_row, last_group_row, lookahead);
                    errors = errors + 1;
                end
            end
            next_mov = mov_index + ((mov_valid && mov_ready) ? 1 : 0);
            mov_index <= next_mov;
            if (!(mov_valid && !mov_ready)) begin
                mov_valid <= (next_mov < beat_total + frame_beats) && !stall() &&
                             !(mode == "trail" && !trail_started && next_mov >= beat_total - frame_beats / 2);
                mov_data <= mov_beats[next_mov];
            end
        end
    end

    // Group source in the manner of the row-warp unit
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            grp_valid <= 1'b0;
            group_index <= 0;
            last_group_row = 0;
        end else begin
            if (grp_valid && grp_ready) begin
                push_cycle[group_index] = cycle;
                last_group_row = grp[24:9];
                if (first_group_cycle < 0)
                    first_group_cycle = cycle;
            end
            next_group = group_index + ((grp_valid && grp_ready) ? 1 : 0);
            group_index <= next_group;
            if (!(grp_valid && !grp_ready)) begin
                grp_valid <= started && (next_group < group_total) && !stall();
                grp <= groups[next_group];
            end
        end
    end

    // Compare each pixel group with the model
    reg [RESULT_BITS-1:0] want;
    reg [GROUP_BITS-1:0]  source;
    reg [92:0]            lane_want;
    reg [92:0]            lane_got;
    integer l;

    // No transfer may complete while the raw reset is low
    always @(posedge clk) begin
        if (!raw_rst_n && ((ref_valid && ref_ready) || (mov_valid && mov_ready))) begin
            $display("tb_frontend: ERROR stream transfer during reset at cycle %0d", cycle);
            errors = errors + 1;
        end
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            out_index <= 0;
            row_start = -1;
        end else if (pix_valid) begin
            want = expected[out_index];
            source = groups[out_index];
            if (mode == "pause" && out_index < width / LANES && ref_index < 2 + 2 * beats_per_row) begin
                $display("tb_frontend: ERROR row 0 released at cycle %0d before row 1 arrived", cycle);
                errors = errors + 1;
            end
            if ({pix_last_in_pass, pix_yc, pix_t} != want[23:0]) begin
                if (errors < 10)
                    $display("tb_frontend: ERROR group %0d pass-through %h, want %h", out_index, {pix_last_in_pass, pix_yc, pix_t}, want[23:0]);
                errors = errors + 1;
            end
            for (l = 0; l < LANES; l = l + 1) begin
                lane_want = want[24 + 93*l +: 93];
                lane_got = {pix_inside[l], pix_fv[6*l +: 6], pix_fu[6*l +: 6],
                            pix_p11[12*l +: 12], pix_p01[12*l +: 12], pix_p10[12*l +: 12], pix_p00[12*l +: 12],
                            pix_gy[10*l +: 10], pix_gx[10*l +: 10], pix_ir[12*l +: 12]};
                if (lane_got !== lane_want || pix_x[10*l +: 10] != source[34:25] + l) begin
                    if (errors < 10)
                        $display("tb_frontend: ERROR group %0d row %0d x0 %0d lane %0d got %h, want %h", out_index, source[24:9], source[34:25], l, lane_got, lane_want);
                    errors = errors + 1;
                end
            end
            // Measure the latency and the spacing of the rows' first groups
            if (cycle - push_cycle[out_index] < latency_min)
                latency_min = cycle - push_cycle[out_index];
            if (cycle - push_cycle[out_index] > latency_max)
                latency_max = cycle - push_cycle[out_index];
            if (source[34:25] == 0) begin
                if (row_start >= 0) begin
                    row_gap_sum = row_gap_sum + (cycle - row_start);
                    if (cycle - row_start > row_gap_max)
                        row_gap_max = cycle - row_start;
                    row_count = row_count + 1;
                end
                row_start = cycle;
            end
            out_index <= out_index + 1;
        end
    end

    initial begin
        if (!$value$plusargs("case=%s", case_name))
            case_name = "identity";
        if (!$value$plusargs("mode=%s", mode))
            mode = "stall";
        if (!$value$plusargs("cases=%s", case_dir))
            case_dir = "tests/cases/frontend";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        $readmemh({case_dir, "/", case_name, "_config.hex"}, config_words);
        $readmemh({case_dir, "/", case_name, "_ref.hex"}, ref_beats);
        $readmemh({case_dir, "/", case_name, "_mov.hex"}, mov_beats);
        $readmemh({case_dir, "/", case_name, "_group.hex"}, groups);
        $readmemh({case_dir, "/", case_name, "_expected.hex"}, expected);
        width = config_words[0];
        height = config_words[1];
        lookahead = config_words[2];
        beat_total = config_words[3];
        group_total = config_words[4];
        beats_per_row = width / 5;
        frame_beats = height * beats_per_row;
        passes = (beat_total - 2) / frame_beats;
        if (config_words[5] != LANES) begin
            $display("tb_frontend: ERROR case %s is for %0d lanes, the testbench has %0d", case_name, config_words[5], LANES);
            $fatal(1);
        end
        if (width < 10 || group_total <= 0) begin
            $display("tb_frontend: ERROR case %s not read", case_name);
            $fatal(1);
        end
        $display("tb_frontend: case %s, mode %s, %0d x %0d, K %0d, %0d lanes, %0d passes, %0d groups", case_name, mode, width, height, lookahead, LANES, passes, group_total);

        repeat (6) @(negedge clk);
        raw_rst_n = 1'b1;
        @(negedge clk);
        rst_sync_n = 1'b1;

        // Reset the units in mid-traffic, then run the case again from its start
        if (mode == "reset") begin
            while (out_index < group_total / 3)
                @(posedge clk);
            @(negedge clk);
            resets = 1;
            raw_rst_n = 1'b0;
            rst_sync_n = 1'b0;
            repeat (4) @(negedge clk);
            raw_rst_n = 1'b1;
            @(negedge clk);
            rst_sync_n = 1'b1;
            $display("tb_frontend: reset at cycle %0d, case restarted", cycle);
        end

        while ((out_index < group_total || frames_started < passes || ref_index < open_end || mov_index < open_end ||
                (mode == "trail" && !trail_started)) && cycle < 200000)
            @(posedge clk);
        repeat (20) @(posedge clk);

        if (pix_valid || out_index != group_total) begin
            $display("tb_frontend: ERROR %0d of %0d groups returned", out_index, group_total);
            errors = errors + 1;
        end
        if (ref_index != open_end || mov_index != open_end) begin
            $display("tb_frontend: ERROR streams took %0d and %0d beats, the runs had %0d", ref_index, mov_index, open_end);
            errors = errors + 1;
        end
        $display("tb_frontend: %0d runs started", runs);
        $display("tb_frontend: %0d groups in %0d cycles from the first group", out_index, cycle - first_group_cycle);
        $display("tb_frontend: group latency %0d to %0d cycles", latency_min, latency_max);
        if (row_count > 0)
            $display("tb_frontend: row spacing mean %0.2f, largest %0d, for %0d groups a row", 1.0 * row_gap_sum / row_count, row_gap_max, (width + LANES - 1) / LANES);
        if (errors == 0)
            $display("tb_frontend: PASS %s %s", case_name, mode);
        else
            $display("tb_frontend: FAIL %s %s, %0d errors", case_name, mode, errors);
        if (errors != 0)
            $fatal(1);
        $finish;
    end

endmodule
