// Row warp and coefficient output unit testbench

`timescale 1ns/1ps

module warp_tb;

    localparam LANES = 2;
    localparam FRONT_LATENCY = 4;
    localparam DRAIN = 8;
    localparam SOLVE = 260;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg          rst_sync_n = 1'b0;
    reg          run_start = 1'b0;
    reg  [9:0]   cfg_width = 10'd640;
    reg  [8:0]   cfg_height = 9'd480;
    reg  [3:0]   cfg_iterations = 4'd1;
    wire         run_busy;
    wire         pose_load;
    reg  [191:0] pose = 192'd0;
    reg          solve_done = 1'b0;
    reg          update_skipped = 1'b0;
    reg          update_clamped = 1'b0;
    reg          sum_saturated = 1'b0;
    wire         pass_start;
    wire [31:0]  lane_ph;
    reg          pix_valid = 1'b0;
    reg          lane_drained = 1'b0;
    wire         grp_valid;
    reg          grp_ready = 1'b0;
    wire [8:0]   grp_y;
    wire [15:0]  grp_row;
    wire [9:0]   grp_x0;
    wire [12:0]  grp_t;
    wire [9:0]   grp_yc;
    wire         grp_last_in_row;
    wire         grp_last_in_pass;
    wire [LANES*17-1:0] grp_u;
    wire [LANES*17-1:0] grp_v;
    wire [15:0]  ref_row_running;
    wire [15:0]  frame_base;
    wire         beat_valid;
    wire         beat_ready;
    wire [127:0] beat_data;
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
    wire         coef_valid;
    reg          coef_ready = 1'b0;
    reg          raw_rst_n = 1'b1;
    wire [127:0] coef_data;

    reg_row_warp #(.LANES(LANES)) dut (
        .clk               (clk),
        .rst_sync_n        (rst_sync_n),
        .scan_en           (1'b0),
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
        .norm_shift        (5'd3),
        .sum_saturated     (sum_saturated),
        .pass_start        (pass_start),
        .lane_ph           (lane_ph),
        .pix_valid         (pix_valid),
        .lane_drained      (lane_drained),
        .lane_outside      ({32'd7, 32'd5}),
        .grp_valid         (grp_valid),
        .grp_ready         (grp_ready),
        .grp_y             (grp_y),
        .grp_row           (grp_row),
        .grp_x0            (grp_x0),
        .grp_t             (grp_t),
        .grp_yc            (grp_yc),
        .grp_last_in_row   (grp_last_in_row),
        .grp_last_in_pass  (grp_last_in_pass),
        .grp_u             (grp_u),
        .grp_v             (grp_v),
        .ref_row_running   (ref_row_running),
        .frame_base        (frame_base),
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

    reg_coef_out u_out (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .raw_rst_n  (raw_rst_n),
        .scan_en    (1'b0),
        .beat_valid (beat_valid),
        .beat_ready (beat_ready),
        .beat_data  (beat_data),
        .coef_valid (coef_valid),
        .coef_ready (coef_ready),
        .coef_data  (coef_data)
    );

    reg [127:0] memory [0:8191];
    reg [127:0] expected_beats [$];
    string      case_dir;
    integer     errors = 0;
    integer     cycle = 0;

    // Case in flight
    integer width;
    integer height;
    integer iterations;
    integer groups;
    integer group_base;
    integer row_base = 0;
    integer random_ready = 1;
    reg     busy_run = 1'b0;
    reg     saturate_case = 1'b0;

    always @(posedge clk)
        cycle <= cycle + 1;

    function automatic [191:0] pose_of(input integer index);
        pose_of = {memory[2 + 2*index][63:0], memory[1 + 2*index]};
    endfunction

    // Front end: ready pattern and a fixed latency to lane stage 0
    reg [FRONT_LATENCY-1:0] front_valid = 0;
    reg [DRAIN-1:0]         drain_line = 0;
    reg [FRONT_LATENCY-1:0] front_last = 0;

    always @(negedge clk)
        grp_ready <= random_ready ? ($urandom % 8 != 0) : 1'b1;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            front_valid <= 0;
            front_last <= 0;
            drain_line <= 0;
        end
        front_valid <= {front_valid[FRONT_LATENCY-2:0], grp_valid & grp_ready};
        front_last <= {front_last[FRONT_LATENCY-2:0], grp_valid & grp_ready & grp_last_in_pass};
        pix_valid <= front_valid[FRONT_LATENCY-1];
        drain_line <= {drain_line[DRAIN-2:0], front_valid[FRONT_LATENCY-1] & front_last[FRONT_LATENCY-1]};
        lane_drained <= drain_line[DRAIN-1];
    end

    // Solver: pose load, then a fixed solve time after the drain
    integer solve_timer = -1;
    integer solve_pass = 0;
    integer solve_cycle = 0;

    always @(posedge clk) begin
        solve_done <= 1'b0;
        if (pose_load) begin
            pose <= pose_of(0);
            solve_pass <= 0;
        end
        if (!rst_sync_n)
            solve_timer <= -1;
        else if (lane_drained)
            solve_timer <= SOLVE;
        else if (solve_timer > 0)
            solve_timer <= solve_timer - 1;
        else if (solve_timer == 0) begin
            solve_timer <= -1;
            pose <= pose_of(solve_pass + 1);
            update_skipped <= memory[2 + 2*(solve_pass + 1)][64];
            update_clamped <= memory[2 + 2*(solve_pass + 1)][65];
            solve_pass <= solve_pass + 1;
            solve_done <= 1'b1;
            solve_cycle <= cycle + 1;
        end
    end

    // Group checker
    integer expect_pass = 0;
    integer expect_y = 0;
    integer expect_group = 0;
    integer bubbles = 0;
    integer share_max = 0;
    integer issuing = 0;
    integer waiting_first = 0;

    always @(posedge clk) begin
        if (busy_run && issuing && !grp_valid)
            bubbles <= bubbles + 1;
        if (grp_valid && grp_ready) begin : check_group
            reg [127:0] word;
            integer lane;
            word = memory[group_base + (expect_pass * height + expect_y) * groups + expect_group];
            if (grp_y != expect_y || grp_row != row_base + expect_pass * height + expect_y
                || grp_x0 != expect_group * LANES || grp_t != word[34*LANES +: 13]
                || grp_yc != word[34*LANES + 13 +: 10] || grp_last_in_row != (expect_group == groups - 1)
                || grp_last_in_pass != (expect_group == groups - 1 && expect_y == height - 1)) begin
                $display("warp: FAIL group pass %0d row %0d group %0d: y %0d row %0d x0 %0d t %0d yc %0d last %b%b",
                         expect_pass, expect_y, expect_group, grp_y, grp_row, grp_x0, $signed(grp_t),
                         $signed(grp_yc), grp_last_in_row, grp_last_in_pass);
                errors = errors + 1;
            end
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (grp_u[17*lane +: 17] != word[34*lane +: 17] || grp_v[17*lane +: 17] != word[34*lane + 17 +: 17]) begin
                    $display("warp: FAIL coordinates pass %0d row %0d x %0d: u %0d v %0d, model u %0d v %0d",
                             expect_pass, expect_y, expect_group * LANES + lane,
                             $signed(grp_u[17*lane +: 17]), $signed(grp_v[17*lane +: 17]),
                             $signed(word[34*lane +: 17]), $signed(word[34*lane + 17 +: 17]));
                    errors = errors + 1;
                end
            end
            if (waiting_first) begin
                waiting_first = 0;
                if (cycle - solve_cycle > share_max)
                    share_max = cycle - solve_cycle;
            end
            issuing = 1;
            if (expect_group == groups - 1) begin
                expect_group = 0;
                if (expect_y == height - 1) begin
                    expect_y = 0;
                    expect_pass = expect_pass + 1;
                    issuing = 0;
                    waiting_first = (expect_pass < iterations);
                end else begin
                    expect_y = expect_y + 1;
                end
            end else begin
                expect_group = expect_group + 1;
            end
        end
    end

    // Lane side: turnaround and row span as the lanes see them
    integer lane_group = 0;
    integer lane_y = 0;
    integer lane_pass = 0;
    integer gap_start = -1;
    integer turnaround_max = 0;
    integer span_start = 0;
    integer row_span = 0;

    always @(posedge clk) begin
        if (pix_valid) begin
            if (gap_start >= 0) begin
                if (cycle - gap_start > turnaround_max)
                    turnaround_max = cycle - gap_start;
                gap_start = -1;
            end
            if (lane_group == 0 && lane_y == 0)
                span_start = cycle;
            if (lane_group == 0 && lane_y == height - 1)
                row_span = cycle - span_start;
            if (lane_group == groups - 1) begin
                lane_group = 0;
                if (lane_y == height - 1) begin
                    lane_y = 0;
                    lane_pass = lane_pass + 1;
                    if (lane_pass < iterations)
                        gap_start = cycle;
                end else begin
                    lane_y = lane_y + 1;
                end
            end else begin
                lane_group = lane_group + 1;
            end
        end
    end

    // Coefficient sink
    integer hold_until = 0;
    integer beats_seen = 0;

    always @(negedge clk)
        coef_ready <= (cycle >= hold_until) && ($urandom % 3 != 0);

    // No group may leave while a start waits for the sweep
    reg deferral_check = 0;

    always @(posedge clk) begin
        if (deferral_check && cycle < hold_until - 100 && grp_valid) begin
            $display("warp: FAIL a run started while an earlier sweep still held its pose");
            errors = errors + 1;
            deferral_check = 0;
        end
    end

    // No beat may be offered while the raw reset is low
    always @(posedge clk) begin
        if (!raw_rst_n && coef_valid) begin
            $display("warp: FAIL coef_valid high during the raw reset");
            errors = errors + 1;
        end
    end

    always @(posedge clk) begin
        if (coef_valid && coef_ready) begin
            if (expected_beats.size() == 0) begin
                $display("warp: FAIL unexpected beat %h", coef_data);
                errors = errors + 1;
            end else begin
                if (coef_data !== expected_beats[0]) begin
                    $display("warp: FAIL beat %0d is %h, model %h", beats_seen, coef_data, expected_beats[0]);
                    errors = errors + 1;
                end
                expected_beats.pop_front();
            end
            beats_seen <= beats_seen + 1;
        end
    end

    // Run one case: start, stream, results
    task automatic run_case(input string name, input integer ready_mode, input integer hold);
        integer index;
        integer skips;
        integer clamps;
        integer timeout;
        begin
            $readmemh({case_dir, "/", name, ".hex"}, memory);
            width = memory[0][9:0];
            height = memory[0][18:10];
            iterations = memory[0][22:19];
            groups = (width + LANES - 1) / LANES;
            group_base = 1 + 2 * (iterations + 1);
            for (index = 0; index < height; index = index + 1)
                expected_beats.push_back(memory[group_base + iterations * height * groups + index]);
            skips = 0;
            clamps = 0;
            for (index = 1; index <= iterations; index = index + 1) begin
                skips = skips + memory[2 + 2*index][64];
                clamps = clamps + memory[2 + 2*index][65];
            end
            $display("warp: case %s, %0dx%0d, %0d passes", name, width, height, iterations);

            @(negedge clk);
            random_ready = ready_mode;
            if (hold > 0)
                hold_until = cycle + hold;
            expect_pass = 0;
            expect_y = 0;
            expect_group = 0;
            lane_group = 0;
            lane_y = 0;
            lane_pass = 0;
            gap_start = -1;
            turnaround_max = 0;
            bubbles = 0;
            share_max = 0;
            waiting_first = 0;
            issuing = 0;
            sum_saturated = saturate_case;
            cfg_width = width;
            cfg_height = height;
            cfg_iterations = iterations;
            run_start = 1'b1;
            busy_run = 1'b1;
            @(negedge clk);
            run_start = 1'b0;

            timeout = 0;
            while (!result_valid && timeout < 200000) begin
                @(negedge clk);
                timeout = timeout + 1;
            end
            busy_run = 1'b0;
            if (!result_valid) begin
                $display("warp: FAIL %s: no result", name);
                errors = errors + 1;
            end else begin
                $display("warp: %s result after %0d cycles, turnaround %0d, row span %0d, bubbles %0d, solve to first group %0d",
                         name, timeout, result_turnaround, result_row_span, bubbles, share_max);
                if (result_pose != pose_of(iterations) || result_iterations != iterations
                    || result_skipped != skips || result_clamped != clamps || result_outside != 12
                    || result_norm_shift != 3 || result_saturated != saturate_case
                    || result_turnaround != turnaround_max || result_row_span != row_span) begin
                    $display("warp: FAIL %s results: iterations %0d skipped %0d clamped %0d outside %0d shift %0d saturated %0d turnaround %0d (bench %0d) span %0d (bench %0d)",
                             name, result_iterations, result_skipped, result_clamped, result_outside,
                             result_norm_shift, result_saturated, result_turnaround, turnaround_max,
                             result_row_span, row_span);
                    errors = errors + 1;
                end
                if (expect_pass != iterations) begin
                    $display("warp: FAIL %s: %0d passes sent", name, expect_pass);
                    errors = errors + 1;
                end
                row_base = row_base + iterations * height;
                if (frame_base != row_base || ref_row_running != row_base) begin
                    $display("warp: FAIL %s: frame base %0d, reference row %0d, bench %0d", name, frame_base,
                             ref_row_running, row_base);
                    errors = errors + 1;
                end
            end
        end
    endtask

    // Start a case and reset the core part way through it
    task automatic abort_case(input string name, input integer cycles);
        begin
            $readmemh({case_dir, "/", name, ".hex"}, memory);
            width = memory[0][9:0];
            height = memory[0][18:10];
            iterations = memory[0][22:19];
            groups = (width + LANES - 1) / LANES;
            group_base = 1 + 2 * (iterations + 1);
            $display("warp: case %s, core reset after %0d cycles", name, cycles);
            @(negedge clk);
            random_ready = 1;
            expect_pass = 0;
            expect_y = 0;
            expect_group = 0;
            lane_group = 0;
            lane_y = 0;
            lane_pass = 0;
            cfg_width = width;
            cfg_height = height;
            cfg_iterations = iterations;
            run_start = 1'b1;
            @(negedge clk);
            run_start = 1'b0;
            repeat (cycles) @(negedge clk);

            rst_sync_n = 1'b0;
            raw_rst_n = 1'b0;
            repeat (4) @(negedge clk);
            rst_sync_n = 1'b1;
            raw_rst_n = 1'b1;
            @(negedge clk);
            if (run_busy || grp_valid || beat_valid || coef_valid || frame_base != 0 || ref_row_running != 0) begin
                $display("warp: FAIL state after the core reset: busy %b group %b beat %b coef %b frame %0d row %0d",
                         run_busy, grp_valid, beat_valid, coef_valid, frame_base, ref_row_running);
                errors = errors + 1;
            end
            expected_beats.delete();
            row_base = 0;
        end
    endtask

    initial begin
        if (!$value$plusargs("cases=%s", case_dir))
            case_dir = "tests/cases/warp";
        repeat (4) @(negedge clk);
        rst_sync_n = 1'b1;
        repeat (2) @(negedge clk);

        // Full-width rows with the front end always ready: no bubble at a row change
        run_case("roll", 0, 0);
        if (bubbles != 0) begin
            $display("warp: FAIL roll: %0d bubbles within the pass", bubbles);
            errors = errors + 1;
        end

        // Resampler stalled across two runs, so the last start waits for the sweep
        run_case("narrow", 1, 4000);
        saturate_case = 1'b1;
        run_case("range", 1, 0);
        saturate_case = 1'b0;

        // Raw reset pulse while beats wait; the synchronous side is left running
        @(negedge clk);
        if (!coef_valid) begin
            $display("warp: FAIL no beat waiting at the raw reset pulse");
            errors = errors + 1;
        end
        raw_rst_n = 1'b0;
        repeat (3) @(negedge clk);
        raw_rst_n = 1'b1;

        // The sweep of the second run still waits and the third run's pose is held, so this start must wait too
        deferral_check = 1;
        run_case("narrow", 1, 2000);
        deferral_check = 0;

        // Core reset in the middle of a pass, then a clean run
        abort_case("roll", 1500);
        run_case("narrow", 1, 0);

        // Drain the remaining beats
        while (expected_beats.size() != 0 && cycle < 400000)
            @(negedge clk);
        repeat (20) @(negedge clk);
        if (expected_beats.size() != 0) begin
            $display("warp: FAIL %0d beats missing", expected_beats.size());
            errors = errors + 1;
        end
        $display("warp: %0d beats checked", beats_seen);

        if (errors == 0)
            $display("WARP PASS");
        else
            $display("WARP FAIL: %0d mismatches", errors);
        $finish;
    end

endmodule
