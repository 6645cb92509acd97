// Lane unit testbench

`timescale 1ns/1ps

module lane_tb;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg          rst_sync_n = 1'b0;
    reg  [9:0]   cfg_width = 10'd640;
    reg  [9:0]   cfg_t0 = 10'd64;
    reg  [9:0]   cfg_t1 = 10'd128;
    reg  [9:0]   cfg_t2 = 10'd256;
    reg  [31:0]  ph = 32'd0;
    reg          pass_start = 1'b0;
    reg          pix_valid = 1'b0;
    reg          pix_last_in_pass = 1'b0;
    reg  [127:0] pixel = 128'd0;
    wire [1079:0] acc_bus;
    wire [31:0]  outside_count;
    wire         drained;

    reg_lane dut (
        .clk              (clk),
        .rst_sync_n       (rst_sync_n),
        .scan_en          (1'b0),
        .cfg_width        (cfg_width),
        .cfg_t0           (cfg_t0),
        .cfg_t1           (cfg_t1),
        .cfg_t2           (cfg_t2),
        .ph               (ph),
        .pass_start       (pass_start),
        .pix_valid        (pix_valid),
        .pix_last_in_pass (pix_last_in_pass),
        .pix_ir           (pixel[11:0]),
        .pix_gx           (pixel[21:12]),
        .pix_gy           (pixel[31:22]),
        .pix_p00          (pixel[43:32]),
        .pix_p10          (pixel[55:44]),
        .pix_p01          (pixel[67:56]),
        .pix_p11          (pixel[79:68]),
        .pix_fu           (pixel[85:80]),
        .pix_fv           (pixel[91:86]),
        .pix_inside       (pixel[92]),
        .pix_x            (pixel[102:93]),
        .pix_t            (pixel[115:103]),
        .pix_yc           (pixel[125:116]),
        .acc_bus          (acc_bus),
        .outside_count    (outside_count),
        .drained          (drained)
    );

    reg [127:0] memory [0:8191];
    string      case_dir;
    integer     errors = 0;
    integer     drain_count = 0;
    integer     cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (drained)
            drain_count <= drain_count + 1;
    end

    task automatic run_case(input string name);
        integer count;
        integer index;
        integer k;
        integer last_cycle;
        integer latency;
        integer case_errors;
        reg [127:0] config_word;
        reg [39:0] expect_sum;
        begin
            case_errors = 0;
            $readmemh({case_dir, "/", name, ".hex"}, memory);
            count = memory[0][31:0];
            config_word = memory[1];
            $display("lane: case %s, %0d pixels", name, count);

            // Load configuration and clear the accumulators
            @(negedge clk);
            cfg_width = config_word[9:0];
            cfg_t0 = config_word[19:10];
            cfg_t1 = config_word[29:20];
            cfg_t2 = config_word[39:30];
            ph = config_word[71:40];
            pass_start = 1'b1;
            @(negedge clk);
            pass_start = 1'b0;
            drain_count = 0;

            // Stream pixels with random gaps
            for (index = 0; index < count; index = index + 1) begin
                while ($urandom % 4 == 0) begin
                    pix_valid = 1'b0;
                    @(negedge clk);
                end
                pixel = memory[30 + index];
                pix_valid = 1'b1;
                pix_last_in_pass = (index == count - 1);
                @(negedge clk);
            end
            last_cycle = cycle;
            pix_valid = 1'b0;
            pix_last_in_pass = 1'b0;

            // Wait for the drain
            latency = 0;
            while (!drained && latency < 40) begin
                @(negedge clk);
                latency = latency + 1;
            end
            if (!drained) begin
                $display("lane: FAIL %s: no drained pulse", name);
                case_errors = case_errors + 1;
            end else begin
                $display("lane: %s drained %0d cycles after the last pixel", name, cycle - last_cycle);
                if (cycle - last_cycle != 8) begin
                    $display("lane: FAIL %s: drain latency %0d, expected 8", name, cycle - last_cycle);
                    case_errors = case_errors + 1;
                end
            end

            // Sums must hold until the next pass
            repeat (5) @(negedge clk);
            if (drain_count != 1) begin
                $display("lane: FAIL %s: %0d drained pulses", name, drain_count);
                case_errors = case_errors + 1;
            end
            for (k = 0; k < 27; k = k + 1) begin
                expect_sum = memory[2 + k][39:0];
                if (acc_bus[40*k +: 40] !== expect_sum) begin
                    $display("lane: FAIL %s: sum %0d is %0d, model %0d", name, k,
                             $signed(acc_bus[40*k +: 40]), $signed(expect_sum));
                    case_errors = case_errors + 1;
                end
            end
            if (outside_count !== memory[29][31:0]) begin
                $display("lane: FAIL %s: outside %0d, model %0d", name, outside_count, memory[29][31:0]);
                case_errors = case_errors + 1;
            end
            if (case_errors == 0)
                $display("lane: %s matches the model (27 sums, outside %0d)", name, outside_count);
            errors = errors + case_errors;
        end
    endtask

    initial begin
        if (!$value$plusargs("cases=%s", case_dir))
            case_dir = "tests/cases/lane";
        repeat (4) @(negedge clk);
        rst_sync_n = 1'b1;
        repeat (2) @(negedge clk);

        run_case("random");
        run_case("saturated");
        run_case("threshold");
        run_case("rounding");
        run_case("edge");
        run_case("roll");

        if (errors == 0)
            $display("LANE PASS");
        else
            $display("LANE FAIL: %0d mismatches", errors);
        $finish;
    end

endmodule
