// Solver path testbench

`timescale 1ns/1ps

module reg_solver_tb;

    localparam LANES = 2;
    localparam RECORD = 84;
    localparam MAXIMUM = 64;
    localparam TIMEOUT = 1000;

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    int errors = 0;
    int conflicts = 0;
    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    logic                  rst_sync_n = 1'b0;
    logic [LANES*27*40-1:0] acc_bus = '0;
    logic                  acc_valid = 1'b0;
    logic [4:0]            cfg_pivot_shift = 5'd12;
    logic [31:0]           cfg_clamp_shift = 32'd0;
    logic [31:0]           cfg_clamp_roll = 32'd0;
    logic                  pose_load = 1'b0;
    logic [191:0]          pose_init = '0;

    wire [2:0]   load_we;
    wire [31:0]  load_waddr0, load_waddr1, load_waddr2;
    wire [31:0]  load_wdata0, load_wdata1, load_wdata2;
    wire [4:0]   norm_shift;
    wire         sum_saturated;
    wire         solve_start;
    wire [2:0]   rf_we;
    wire [31:0]  rf_waddr0, rf_waddr1, rf_waddr2;
    wire [31:0]  rf_wdata0, rf_wdata1, rf_wdata2;
    wire [31:0]  rf_raddr0, rf_raddr1, rf_raddr2, rf_raddr3, rf_raddr4, rf_raddr5;
    wire [31:0]  rf_rdata0, rf_rdata1, rf_rdata2, rf_rdata3, rf_rdata4, rf_rdata5;
    wire [191:0] pose;
    wire         solve_done;
    wire         update_skipped;
    wire         update_clamped;

    reg_reduce #(.LANES(LANES)) u_reduce (
        .clk           (clk),
        .rst_sync_n    (rst_sync_n),
        .scan_en       (1'b0),
        .acc_bus       (acc_bus),
        .acc_valid     (acc_valid),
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

    // Same sums split over one and three lanes
    logic [27*40-1:0]   acc_bus_one = '0;
    logic [3*27*40-1:0] acc_bus_three = '0;
    wire [2:0]   one_we, three_we;
    wire [31:0]  one_waddr0, one_waddr1, one_waddr2, one_wdata0, one_wdata1, one_wdata2;
    wire [31:0]  three_waddr0, three_waddr1, three_waddr2, three_wdata0, three_wdata1, three_wdata2;
    wire [4:0]   one_shift, three_shift;
    wire         one_saturated, three_saturated, one_start, three_start;

    reg_reduce #(.LANES(1)) u_reduce_one (
        .clk           (clk),
        .rst_sync_n    (rst_sync_n),
        .scan_en       (1'b0),
        .acc_bus       (acc_bus_one),
        .acc_valid     (acc_valid),
        .rf_we         (one_we),
        .rf_waddr0     (one_waddr0),
        .rf_waddr1     (one_waddr1),
        .rf_waddr2     (one_waddr2),
        .rf_wdata0     (one_wdata0),
        .rf_wdata1     (one_wdata1),
        .rf_wdata2     (one_wdata2),
        .norm_shift    (one_shift),
        .sum_saturated (one_saturated),
        .solve_start   (one_start)
    );

    reg_reduce #(.LANES(3)) u_reduce_three (
        .clk           (clk),
        .rst_sync_n    (rst_sync_n),
        .scan_en       (1'b0),
        .acc_bus       (acc_bus_three),
        .acc_valid     (acc_valid),
        .rf_we         (three_we),
        .rf_waddr0     (three_waddr0),
        .rf_waddr1     (three_waddr1),
        .rf_waddr2     (three_waddr2),
        .rf_wdata0     (three_wdata0),
        .rf_wdata1     (three_wdata1),
        .rf_wdata2     (three_wdata2),
        .norm_shift    (three_shift),
        .sum_saturated (three_saturated),
        .solve_start   (three_start)
    );

    wire [201:0] reduce_two = {load_we, load_we[0] ? {load_waddr0, load_wdata0} : 64'd0,
                               load_we[1] ? {load_waddr1, load_wdata1} : 64'd0,
                               load_we[2] ? {load_waddr2, load_wdata2} : 64'd0,
                               norm_shift, sum_saturated, solve_start};
    wire [201:0] reduce_one = {one_we, one_we[0] ? {one_waddr0, one_wdata0} : 64'd0,
                               one_we[1] ? {one_waddr1, one_wdata1} : 64'd0,
                               one_we[2] ? {one_waddr2, one_wdata2} : 64'd0,
                               one_shift, one_saturated, one_start};
    wire [201:0] reduce_three = {three_we, three_we[0] ? {three_waddr0, three_wdata0} : 64'd0,
                                 three_we[1] ? {three_waddr1, three_wdata1} : 64'd0,
                                 three_we[2] ? {three_waddr2, three_wdata2} : 64'd0,
                                 three_shift, three_saturated, three_start};
    int lane_mismatches = 0;

    // Compare the three reductions every cycle
    always @(posedge clk) begin
        if (rst_sync_n && (reduce_one !== reduce_two || reduce_three !== reduce_two)) begin
            lane_mismatches = lane_mismatches + 1;
            errors = errors + 1;
            if (lane_mismatches <= 5)
                $display("ERROR: reductions for one, two and three lanes differ at cycle %0d", cycle);
        end
    end

    reg_solver u_solver (
        .clk             (clk),
        .rst_sync_n      (rst_sync_n),
        .scan_en         (1'b0),
        .solve_start     (solve_start),
        .cfg_pivot_shift (cfg_pivot_shift),
        .cfg_clamp_shift (cfg_clamp_shift),
        .cfg_clamp_roll  (cfg_clamp_roll),
        .pose_load       (pose_load),
        .pose_init       (pose_init),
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

    reg_rf u_rf (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .scan_en    (1'b0),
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

    // Second file for the write priority check
    logic [2:0]  probe_we = '0;
    logic [31:0] probe_waddr0 = '0, probe_waddr1 = '0, probe_waddr2 = '0;
    logic [31:0] probe_wdata0 = '0, probe_wdata1 = '0, probe_wdata2 = '0;
    logic [31:0] probe_raddr = '0;
    wire  [31:0] probe_rdata;

    reg_rf u_probe (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .scan_en    (1'b0),
        .rf_we      (probe_we),
        .rf_waddr0  (probe_waddr0),
        .rf_waddr1  (probe_waddr1),
        .rf_waddr2  (probe_waddr2),
        .rf_wdata0  (probe_wdata0),
        .rf_wdata1  (probe_wdata1),
        .rf_wdata2  (probe_wdata2),
        .rf_raddr0  (probe_raddr),
        .rf_raddr1  (32'd0),
        .rf_raddr2  (32'd0),
        .rf_raddr3  (32'd0),
        .rf_raddr4  (32'd0),
        .rf_raddr5  (32'd0),
        .rf_rdata0  (probe_rdata),
        .rf_rdata1  (),
        .rf_rdata2  (),
        .rf_rdata3  (),
        .rf_rdata4  (),
        .rf_rdata5  ()
    );


    // Flag two write ports on one word in one cycle
    wire [31:0] hit0 = rf_we[0] ? rf_waddr0 : 32'd0;
    wire [31:0] hit1 = rf_we[1] ? rf_waddr1 : 32'd0;
    wire [31:0] hit2 = rf_we[2] ? rf_waddr2 : 32'd0;
    always @(posedge clk) begin
        if (rst_sync_n && ((hit0 & hit1) != 0 || (hit0 & hit2) != 0 || (hit1 & hit2) != 0)) begin
            conflicts = conflicts + 1;
            $display("ERROR: " , "write port conflict at cycle %0d", cycle);
        end
    end

    // Flag read selects that are not one-hot
    function automatic bit not_onehot(input logic [31:0] value);
        return (value & (value - 32'd1)) != 0;
    endfunction
    always @(posedge clk) begin
        if (rst_sync_n && (not_onehot(rf_raddr0) || not_onehot(rf_raddr1) || not_onehot(rf_raddr2) ||
                           not_onehot(rf_raddr3) || not_onehot(rf_raddr4) || not_onehot(rf_raddr5))) begin
            errors = errors + 1;
            $display("ERROR: " , "read select not one-hot at cycle %0d", cycle);
        end
    end

    function automatic logic [31:0] file_word(input int address);
        case (address)
            0: return u_rf.g_word[0].value;
            6: return u_rf.g_word[6].value;
            11: return u_rf.g_word[11].value;
            15: return u_rf.g_word[15].value;
            18: return u_rf.g_word[18].value;
            20: return u_rf.g_word[20].value;
            21: return u_rf.g_word[21].value;
            22: return u_rf.g_word[22].value;
            23: return u_rf.g_word[23].value;
            24: return u_rf.g_word[24].value;
            25: return u_rf.g_word[25].value;
            26: return u_rf.g_word[26].value;
            default: return 32'hx;
        endcase
    endfunction

    logic [63:0] cases [0:RECORD*MAXIMUM];
    string path;
    int count;
    int diagonal [6] = '{0, 6, 11, 15, 18, 20};

    task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
        if (seen !== expected) begin
            errors = errors + 1;
            $display("ERROR: " , "%s: got %h, expected %h", what, seen, expected);
        end
    endtask

    task automatic run_case(input int number);
        int base;
        int start;
        int waited;
        int cycles;
        logic signed [39:0] first;
        logic signed [39:0] second;
        logic skipped;
        logic clamped;
        logic [63:0] flags;
        base = 1 + number * RECORD;
        for (int index = 0; index < LANES * 27; index++)
            acc_bus[index*40 +: 40] = cases[base + 1 + index][39:0];
        for (int index = 0; index < 27; index++) begin
            first = $signed(cases[base + 1 + index][39:0]);
            second = $signed(cases[base + 28 + index][39:0]);
            acc_bus_one[index*40 +: 40] = first + second;
            acc_bus_three[index*40 +: 40] = first >>> 1;
            acc_bus_three[(27 + index)*40 +: 40] = first - (first >>> 1);
            acc_bus_three[(54 + index)*40 +: 40] = second;
        end
        cfg_pivot_shift = cases[base + 55][4:0];
        cfg_clamp_shift = cases[base + 56][31:0];
        cfg_clamp_roll = cases[base + 57][31:0];
        for (int index = 0; index < 6; index++)
            pose_init[index*32 +: 32] = cases[base + 58 + index][31:0];
        @(negedge clk);
        pose_load = 1'b1;
        @(negedge clk);
        pose_load = 1'b0;
        for (int index = 0; index < 6; index++)
            check($sformatf("case %0d initial pose %0d", number, index), {32'd0, pose[index*32 +: 32]},
                  cases[base + 58 + index]);
        acc_valid = 1'b1;
        start = cycle;
        @(negedge clk);
        acc_valid = 1'b0;
        waited = 0;
        while (!solve_done && waited < TIMEOUT) begin
            @(negedge clk);
            waited++;
        end
        if (!solve_done) begin
            errors = errors + 1;
            $display("ERROR: " , "case %0d: no solve_done", number);
            return;
        end
        flags = cases[base + 82];
        cycles = cycle - start;
        skipped = update_skipped;
        clamped = update_clamped;
        check($sformatf("case %0d cycles", number), cycles, cases[base + 83]);
        check($sformatf("case %0d skipped", number), update_skipped, flags[0]);
        check($sformatf("case %0d clamped", number), update_clamped, flags[1]);
        check($sformatf("case %0d sum saturated", number), sum_saturated, flags[2]);
        check($sformatf("case %0d shift", number), norm_shift, flags[12:8]);
        for (int index = 0; index < 6; index++) begin
            check($sformatf("case %0d pose %0d", number, index), {32'd0, pose[index*32 +: 32]},
                  cases[base + 64 + index]);
            check($sformatf("case %0d raw %0d", number, index), {32'd0, file_word(21 + index)},
                  cases[base + 70 + index]);
            check($sformatf("case %0d pivot %0d", number, index), {32'd0, file_word(diagonal[index])},
                  cases[base + 76 + index]);
        end
        @(negedge clk);
        if (solve_done) begin
            errors = errors + 1;
            $display("ERROR: " , "case %0d: solve_done longer than one cycle", number);
        end
        $display("case %0d: shift %0d skipped %0d clamped %0d, %0d cycles, %0d errors so far",
                 number, norm_shift, skipped, clamped, cycles, errors);
    endtask

    task automatic check_priority();
        logic [31:0] expected [3] = '{32'h1111_1111, 32'h2222_2222, 32'h3333_3333};
        probe_waddr0 = 32'd1 << 9;
        probe_waddr1 = 32'd1 << 9;
        probe_waddr2 = 32'd1 << 9;
        probe_wdata0 = expected[0];
        probe_wdata1 = expected[1];
        probe_wdata2 = expected[2];
        probe_raddr = 32'd1 << 9;
        for (int lowest = 0; lowest < 3; lowest++) begin
            @(negedge clk);
            probe_we = 3'b111 << lowest;
            @(negedge clk);
            probe_we = 3'b000;
            #0.1;
            check($sformatf("write priority from port %0d", lowest), {32'd0, probe_rdata},
                  {32'd0, expected[lowest]});
        end
    endtask

    initial begin
        if (!$value$plusargs("cases=%s", path))
            path = "tests/cases/solver/cases.hex";
        for (int index = 0; index <= RECORD * MAXIMUM; index++)
            cases[index] = 64'hx;
        $readmemh(path, cases);
        count = int'(cases[0]);
        if (count < 1 || count > MAXIMUM || $isunknown(cases[count * RECORD])) begin
            $display("ERROR: " , "cannot read the cases from %s", path);
            $display("TEST FAIL");
            $finish;
        end
        $display("reading %0d cases from %s", count, path);
        repeat (4) @(negedge clk);
        rst_sync_n = 1'b1;
        repeat (2) @(negedge clk);
        if ($isunknown({solve_done, update_skipped, update_clamped, solve_start, load_we, rf_we,
                        norm_shift, sum_saturated, pose})) begin
            errors = errors + 1;
            $display("ERROR: unknown output after reset");
        end
        check_priority();
        $display("write priority checked, %0d errors so far", errors);
        for (int number = 0; number < count; number++)
            run_case(number);
        if (errors == 0 && conflicts == 0) begin
            $display("%0d passed, 0 failed", count);
            $display("TEST PASS");
        end else begin
            $display("%0d errors, %0d write conflicts, %0d lane mismatches", errors, conflicts,
                     lane_mismatches);
            $display("TEST FAIL");
        end
        $finish;
    end

endmodule
