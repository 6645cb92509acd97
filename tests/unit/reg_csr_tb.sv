// Control and status unit testbench

`timescale 1ns/1ps

module reg_csr_tb;

    // Generate clocks
    localparam real CLK_PERIOD  = 0.741;
    localparam real HCLK_PERIOD = 2.5;
    localparam real RESET_MIN   = 10.0;

    reg clk = 1'b0;
    reg hclk = 1'b0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        #0.37;
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

    // Connect the unit
    reg          rst_n = 1'b0;
    reg          hresetn = 1'b0;
    reg          hsel = 1'b0;
    reg  [11:0]  haddr = 12'd0;
    reg  [1:0]   htrans = 2'd0;
    reg          hwrite = 1'b0;
    reg  [2:0]   hsize = 3'd2;
    reg  [31:0]  hwdata = 32'd0;
    wire         hready;
    wire         hreadyout;
    wire         hresp;
    wire [31:0]  hrdata;
    wire         irq;
    wire         rst_sync_n;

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
    reg          run_busy = 1'b0;
    reg          result_valid = 1'b0;
    wire [191:0] result_pose;
    wire [3:0]   result_iterations;
    wire [3:0]   result_skipped;
    wire [3:0]   result_clamped;
    wire         result_saturated;
    wire [4:0]   result_norm_shift;
    wire [31:0]  result_outside;
    wire [15:0]  result_turnaround;
    wire [31:0]  result_row_span;

    // The bus returns the selected subordinate's ready
    assign hready = hreadyout;

    reg_csr dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .hclk              (hclk),
        .hresetn           (hresetn),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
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

    // Name the registers
    localparam [11:0] CTRL        = 12'h000;
    localparam [11:0] STATUS      = 12'h004;
    localparam [11:0] FRAME       = 12'h008;
    localparam [11:0] ITER        = 12'h00C;
    localparam [11:0] WEIGHT      = 12'h010;
    localparam [11:0] PIVOT       = 12'h014;
    localparam [11:0] CLAMP_SHIFT = 12'h018;
    localparam [11:0] CLAMP_ROLL  = 12'h01C;
    localparam [11:0] POSE_INIT   = 12'h020;
    localparam [11:0] POSE        = 12'h040;
    localparam [11:0] RESULT      = 12'h058;
    localparam [11:0] OUTSIDE     = 12'h05C;
    localparam [11:0] TURNAROUND  = 12'h060;
    localparam [11:0] ROW_SPAN    = 12'h064;

    localparam [31:0] BUSY      = 32'h1;
    localparam [31:0] DONE      = 32'h2;
    localparam [31:0] CANCELLED = 32'h4;
    localparam [31:0] IGNORED   = 32'h8;

    integer errors = 0;
    integer checks = 0;

    task automatic check(input bit condition, input string message);
        checks = checks + 1;
        if (!condition) begin
            errors = errors + 1;
            $display("ERROR at %0.3f ns: %s", $realtime, message);
        end
    endtask

    // Stand in for the row-warp unit
    // A run lasts run_length core cycles, then returns a result computed from the configuration it was given.
    integer run_length = 20;
    integer run_starts = 0;
    integer results = 0;
    integer run_left = 0;
    real    last_result_time = 0.0;
    reg [318:0] run_config;

    function automatic [318:0] pack_cfg(input [9:0] width, input [8:0] height, input [3:0] iterations,
                                        input [4:0] k, input [9:0] t0, input [9:0] t1, input [9:0] t2,
                                        input [4:0] pivot, input [31:0] shift, input [31:0] roll,
                                        input [191:0] pose);
        pack_cfg = {width, height, iterations, k, t0, t1, t2, pivot, shift, roll, pose};
    endfunction

    wire [318:0] cfg_now = pack_cfg(cfg_width, cfg_height, cfg_iterations, cfg_k, cfg_t0, cfg_t1, cfg_t2,
                                    cfg_pivot_shift, cfg_clamp_shift, cfg_clamp_roll, cfg_pose_init);

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            run_busy     <= 1'b0;
            result_valid <= 1'b0;
            run_left     <= 0;
        end else begin
            result_valid <= 1'b0;
            if (run_start) begin
                check(!run_busy, "run_start while the row-warp unit is busy");
                run_busy   <= 1'b1;
                run_left   <= run_length;
                run_config <= cfg_now;
                run_starts <= run_starts + 1;
            end else if (run_busy) begin
                check(cfg_now == run_config, "configuration changed during a run");
                if (run_left == 0) begin
                    result_valid     <= 1'b1;
                    run_busy         <= 1'b0;
                    results          <= results + 1;
                    last_result_time <= $realtime;
                end else begin
                    run_left <= run_left - 1;
                end
            end
        end
    end

    // Derive results from the configuration
    function automatic [289:0] result_of(input [318:0] config_bits);
        reg [9:0]   width;
        reg [8:0]   height;
        reg [3:0]   iterations;
        reg [4:0]   k;
        reg [9:0]   t0;
        reg [9:0]   t1;
        reg [9:0]   t2;
        reg [4:0]   pivot;
        reg [31:0]  shift;
        reg [31:0]  roll;
        reg [191:0] pose;
        reg [191:0] pose_out;
        integer j;
        {width, height, iterations, k, t0, t1, t2, pivot, shift, roll, pose} = config_bits;
        for (j = 0; j < 6; j = j + 1)
            pose_out[32*j +: 32] = pose[32*j +: 32] + 32'h0101_0000 * (j + 1) + {22'd0, width};
        result_of = {pose_out, iterations, k[3:0], pivot[3:0], height[0], k, shift ^ {22'd0, t0},
                     t1[5:0], t2, roll + {23'd0, height}};
    endfunction

    assign {result_pose, result_iterations, result_skipped, result_clamped, result_saturated,
            result_norm_shift, result_outside, result_turnaround, result_row_span} = result_of(run_config);

    // Count results taken by the fabric
    integer arrivals = 0;

    always @(posedge hclk) begin
        if (dut.result_arrive && dut.hreset_sync_n)
            arrivals <= arrivals + 1;
    end

    // Trace events on +trace
    bit trace = 1'b0;

    initial trace = $test$plusargs("trace");

    always @(posedge clk) begin
        if (trace && run_start)
            $display("%0.3f ns: run_start", $realtime);
        if (trace && result_valid)
            $display("%0.3f ns: result_valid", $realtime);
    end

    always @(posedge hclk) begin
        if (trace && dut.result_arrive && dut.hreset_sync_n)
            $display("%0.3f ns: result taken, linked %0d", $realtime, dut.result_linked);
    end

    always @(rst_n or hresetn) begin
        if (trace)
            $display("%0.3f ns: rst_n %0d hresetn %0d", $realtime, rst_n, hresetn);
    end

    // Check the reset gating
    // The check waits a picosecond after each change, so the gate's output has settled.
    always @(hresetn or hreadyout or irq) begin
        #0.001;
        if (!hresetn && (hreadyout || irq)) begin
            errors = errors + 1;
            $display("ERROR at %0.3f ns: hreadyout or irq high while hresetn is low", $realtime);
        end
    end

    // Drive AHB-Lite transfers
    integer     transfer_count = 0;
    reg         transfer_write [0:15];
    reg [11:0]  transfer_addr [0:15];
    reg [31:0]  transfer_data [0:15];
    reg [2:0]   transfer_size [0:15];
    reg [31:0]  transfer_read [0:15];
    integer     transfer_waits [0:15];

    task automatic queue_transfer(input bit write, input [11:0] addr, input [31:0] data, input [2:0] size);
        transfer_write[transfer_count] = write;
        transfer_addr[transfer_count]  = addr;
        transfer_data[transfer_count]  = data;
        transfer_size[transfer_count]  = size;
        transfer_read[transfer_count]  = 32'hdead_beef;
        transfer_waits[transfer_count] = 0;
        transfer_count = transfer_count + 1;
    endtask

    task automatic drive_address(input integer index);
        if (index >= 0) begin
            hsel   = 1'b1;
            htrans = 2'b10;
            hwrite = transfer_write[index];
            haddr  = transfer_addr[index];
            hsize  = transfer_size[index];
        end else begin
            hsel   = 1'b0;
            htrans = 2'b00;
            hwrite = 1'b0;
            haddr  = 12'd0;
            hsize  = 3'd2;
        end
    endtask

    // Run the queued transfers back to back, starting right after the current hclk edge
    task automatic run_transfers();
        integer address_index;
        integer data_index;
        integer next_index;
        bit     ready;
        reg [31:0] read_value;
        address_index = (transfer_count > 0) ? 0 : -1;
        data_index = -1;
        next_index = 1;
        drive_address(address_index);
        while (address_index >= 0 || data_index >= 0) begin
            @(negedge hclk);
            #(HCLK_PERIOD / 2.0 - 0.1);
            ready = hreadyout;
            read_value = hrdata;
            @(posedge hclk);
            #0.1;
            if (ready) begin
                if (data_index >= 0 && !transfer_write[data_index])
                    transfer_read[data_index] = read_value;
                data_index = address_index;
                if (address_index >= 0 && next_index < transfer_count) begin
                    address_index = next_index;
                    next_index = next_index + 1;
                end else begin
                    address_index = -1;
                end
                drive_address(address_index);
                if (data_index >= 0)
                    hwdata = transfer_write[data_index] ? transfer_data[data_index] : 32'd0;
            end else if (data_index >= 0) begin
                transfer_waits[data_index] = transfer_waits[data_index] + 1;
            end
        end
        transfer_count = 0;
    endtask

    task automatic align_hclk();
        @(posedge hclk);
        #0.1;
    endtask

    task automatic write_word(input [11:0] addr, input [31:0] data);
        align_hclk();
        queue_transfer(1'b1, addr, data, 3'd2);
        run_transfers();
    endtask

    task automatic read_word(input [11:0] addr, output [31:0] data);
        align_hclk();
        queue_transfer(1'b0, addr, 32'd0, 3'd2);
        run_transfers();
        data = transfer_read[0];
    endtask

    task automatic expect_word(input [11:0] addr, input [31:0] expected, input string name);
        reg [31:0] value;
        read_word(addr, value);
        check(value === expected, $sformatf("%s read 0x%08x, expected 0x%08x", name, value, expected));
    endtask

    // Model the configuration
    reg [31:0] model_frame;
    reg [31:0] model_iter;
    reg [31:0] model_weight;
    reg [31:0] model_pivot;
    reg [31:0] model_clamp_shift;
    reg [31:0] model_clamp_roll;
    reg [31:0] model_pose_init [0:5];

    task automatic model_defaults();
        integer j;
        model_frame       = {7'd0, 9'd480, 6'd0, 10'd640};
        model_iter        = {19'd0, 5'd16, 4'd0, 4'd9};
        model_weight      = {2'd0, 10'd256, 10'd128, 10'd64};
        model_pivot       = 32'd12;
        model_clamp_shift = 32'h0004_0000;
        model_clamp_roll  = 32'h0001_0000;
        for (j = 0; j < 6; j = j + 1)
            model_pose_init[j] = 32'd0;
    endtask

    function automatic [318:0] model_run_config();
        reg [3:0] iterations;
        reg [4:0] k;
        iterations = (model_iter[3:0] == 4'd0) ? 4'd1 : model_iter[3:0];
        k = (model_iter[12:8] == 5'd0) ? 5'd1 : ((model_iter[12:8] > 5'd16) ? 5'd16 : model_iter[12:8]);
        model_run_config = pack_cfg(model_frame[9:0], model_frame[24:16], iterations, k,
                                    model_weight[9:0], model_weight[19:10], model_weight[29:20],
                                    model_pivot[4:0], model_clamp_shift, model_clamp_roll,
                                    {model_pose_init[5], model_pose_init[4], model_pose_init[3],
                                     model_pose_init[2], model_pose_init[1], model_pose_init[0]});
    endfunction

    task automatic configure(input [31:0] seed);
        integer j;
        model_frame       = {7'd0, 9'(seed[8:0] | 9'd2), 6'd0, 10'(seed[13:4] | 10'd10)};
        model_iter        = {19'd0, 5'(seed[20:16]), 4'd0, 4'(seed[27:24])};
        model_weight      = {2'd0, 10'(seed * 7), 10'(seed * 5), 10'(seed * 3)};
        model_pivot       = {27'd0, 5'(seed[30:26])};
        model_clamp_shift = seed * 32'h9e37_79b9;
        model_clamp_roll  = seed ^ 32'h5555_aaaa;
        for (j = 0; j < 6; j = j + 1)
            model_pose_init[j] = seed * (j + 3) + 32'h1000_0000 * j;
        align_hclk();
        queue_transfer(1'b1, FRAME, model_frame, 3'd2);
        queue_transfer(1'b1, ITER, model_iter, 3'd2);
        queue_transfer(1'b1, WEIGHT, model_weight, 3'd2);
        queue_transfer(1'b1, PIVOT, model_pivot, 3'd2);
        queue_transfer(1'b1, CLAMP_SHIFT, model_clamp_shift, 3'd2);
        queue_transfer(1'b1, CLAMP_ROLL, model_clamp_roll, 3'd2);
        for (j = 0; j < 6; j = j + 1)
            queue_transfer(1'b1, POSE_INIT + 12'(4 * j), model_pose_init[j], 3'd2);
        run_transfers();
    endtask

    task automatic expect_results(input [318:0] config_bits, input string name);
        reg [289:0] expected;
        reg [191:0] pose;
        reg [3:0]   iterations;
        reg [3:0]   skipped;
        reg [3:0]   clamped;
        reg         saturated;
        reg [4:0]   norm_shift;
        reg [31:0]  outside;
        reg [15:0]  turnaround;
        reg [31:0]  row_span;
        integer j;
        expected = result_of(config_bits);
        {pose, iterations, skipped, clamped, saturated, norm_shift, outside, turnaround, row_span} = expected;
        for (j = 0; j < 6; j = j + 1)
            expect_word(POSE + 12'(4 * j), pose[32*j +: 32], $sformatf("%s POSE%0d", name, j));
        expect_word(RESULT, {3'd0, norm_shift, 3'd0, saturated, clamped, 4'd0, skipped, 4'd0, iterations},
                    {name, " RESULT"});
        expect_word(OUTSIDE, outside, {name, " OUTSIDE"});
        expect_word(TURNAROUND, {16'd0, turnaround}, {name, " TURNAROUND"});
        expect_word(ROW_SPAN, row_span, {name, " ROW_SPAN"});
    endtask

    task automatic wait_not_busy(input string name);
        reg [31:0] value;
        integer polls;
        polls = 0;
        read_word(STATUS, value);
        while ((value & BUSY) != 0 && polls < 400) begin
            read_word(STATUS, value);
            polls = polls + 1;
        end
        check((value & BUSY) == 0, {name, ": BUSY never cleared"});
    endtask

    // Start a run on the current configuration and check its result
    task automatic normal_run(input string name);
        integer starts_before;
        integer arrivals_before;
        reg [318:0] expected_config;
        starts_before = run_starts;
        arrivals_before = arrivals;
        expected_config = model_run_config();
        write_word(CTRL, 32'h3);
        wait_not_busy(name);
        check(run_starts == starts_before + 1, $sformatf("%s: %0d run starts, expected 1", name, run_starts - starts_before));
        check(arrivals == arrivals_before + 1, $sformatf("%s: %0d results taken, expected 1", name, arrivals - arrivals_before));
        check(run_config == expected_config, {name, ": run configuration differs from the START write's"});
        expect_word(STATUS, DONE, {name, " STATUS"});
        check(irq === 1'b1, {name, ": irq low with DONE and IRQ_EN set"});
        expect_results(expected_config, name);
        write_word(STATUS, DONE);
        expect_word(STATUS, 32'd0, {name, " STATUS after clearing DONE"});
        repeat (2) align_hclk();
        check(irq === 1'b0, {name, ": irq high after DONE cleared"});
    endtask

    task automatic power_up();
        rst_n = 1'b0;
        hresetn = 1'b0;
        #50;
        @(posedge hclk);
        #0.1;
        rst_n = 1'b1;
        hresetn = 1'b1;
        #30;
        model_defaults();
    endtask

    task automatic check_reset_values(input string name);
        integer j;
        expect_word(CTRL, 32'd0, {name, " CTRL"});
        expect_word(STATUS, 32'd0, {name, " STATUS"});
        expect_word(FRAME, 32'h01e0_0280, {name, " FRAME"});
        expect_word(ITER, 32'h0000_1009, {name, " ITER"});
        expect_word(WEIGHT, 32'h1002_0040, {name, " WEIGHT"});
        expect_word(PIVOT, 32'd12, {name, " PIVOT"});
        expect_word(CLAMP_SHIFT, 32'h0004_0000, {name, " CLAMP_SHIFT"});
        expect_word(CLAMP_ROLL, 32'h0001_0000, {name, " CLAMP_ROLL"});
        for (j = 0; j < 6; j = j + 1)
            expect_word(POSE_INIT + 12'(4 * j), 32'd0, $sformatf("%s POSE_INIT%0d", name, j));
        for (j = 0; j < 6; j = j + 1)
            expect_word(POSE + 12'(4 * j), 32'd0, $sformatf("%s POSE%0d", name, j));
        expect_word(RESULT, 32'd0, {name, " RESULT"});
        expect_word(OUTSIDE, 32'd0, {name, " OUTSIDE"});
        expect_word(TURNAROUND, 32'd0, {name, " TURNAROUND"});
        expect_word(ROW_SPAN, 32'd0, {name, " ROW_SPAN"});
    endtask

    // Pulse the resets
    localparam integer CORE = 0;
    localparam integer FABRIC = 1;
    localparam integer BOTH = 2;

    real    fabric_reset_time = 0.0;
    integer arrivals_at_reset = 0;

    task automatic pulse_reset(input integer kind, input real length);
        fabric_reset_time = $realtime;
        arrivals_at_reset = arrivals;
        if (kind != FABRIC)
            rst_n = 1'b0;
        if (kind != CORE)
            hresetn = 1'b0;
        #(length);
        rst_n = 1'b1;
        hresetn = 1'b1;
    endtask

    // Sweep one reset over a run, from the START write to past the result handshake
    task automatic reset_sweep(input integer kind, input string name);
        integer offset;
        integer starts_before;
        integer results_before;
        integer arrivals_before;
        integer arrivals_after_reset;
        integer outcome_done;
        integer outcome_cancelled;
        integer outcome_dropped;
        reg [31:0] status;
        reg [318:0] expected_config;
        bit result_after_reset;
        string case_name;
        outcome_done = 0;
        outcome_cancelled = 0;
        outcome_dropped = 0;
        for (offset = 0; offset < 140; offset = offset + 1) begin
            case_name = $sformatf("%s offset %0d", name, offset);
            // Run once more on odd offsets, so the reset meets toggles of both polarities
            if (offset % 2 == 1)
                normal_run({case_name, " extra run"});
            configure(32'h1234_5678 + offset * 32'h0101_0101 + kind);
            write_word(CTRL, 32'h2);
            expected_config = model_run_config();
            starts_before = run_starts;
            results_before = results;
            arrivals_before = arrivals;

            // Reset a little later each time
            align_hclk();
            queue_transfer(1'b1, CTRL, 32'h3, 3'd2);
            run_transfers();
            #(0.37 * offset);
            pulse_reset(kind, RESET_MIN);
            arrivals_after_reset = arrivals;
            result_after_reset = (results > results_before) ? (last_result_time >= fabric_reset_time) : 1'b1;
            #((run_length + 40) * CLK_PERIOD + 40.0);
            if (kind != CORE)
                model_defaults();

            read_word(STATUS, status);
            check(run_starts - starts_before <= 1, {case_name, ": more than one run started"});
            check(arrivals - arrivals_before <= 2, {case_name, ": result taken more than twice"});
            check(arrivals - arrivals_after_reset <= 1, {case_name, ": result taken more than once after the reset"});
            check((status & (BUSY | IGNORED)) == 0, $sformatf("%s: STATUS 0x%0x after the reset", case_name, status));
            check(irq === ((status & DONE) != 0 && kind == CORE), {case_name, ": irq does not follow DONE"});
            if ((status & DONE) != 0) begin
                check(results > results_before, {case_name, ": DONE without a result"});
                expect_results(expected_config, case_name);
            end
            case (kind)
                CORE: begin
                    // Expect a result or a cancellation
                    check(((status & DONE) != 0) != ((status & CANCELLED) != 0),
                          $sformatf("%s: STATUS 0x%0x, expected exactly one of DONE and START_CANCELLED", case_name, status));
                    if ((status & DONE) != 0)
                        outcome_done = outcome_done + 1;
                    else
                        outcome_cancelled = outcome_cancelled + 1;
                end
                FABRIC: begin
                    // Expect the run to go on
                    check((status & CANCELLED) == 0, {case_name, ": fabric reset cancelled a run"});
                    if (run_starts > starts_before) begin
                        check(results > results_before, {case_name, ": started run gave no result"});
                        if (result_after_reset || arrivals_at_reset == arrivals_before)
                            check((status & DONE) != 0, {case_name, ": result lost across the fabric reset"});
                    end
                    if ((status & DONE) != 0)
                        outcome_done = outcome_done + 1;
                    else
                        outcome_dropped = outcome_dropped + 1;
                end
                default: begin
                    check(status == 32'd0, $sformatf("%s: STATUS 0x%0x after both resets", case_name, status));
                    outcome_dropped = outcome_dropped + 1;
                end
            endcase

            // Check the next run
            write_word(STATUS, DONE | CANCELLED | IGNORED);
            if (kind != CORE)
                write_word(CTRL, 32'h2);
            configure(32'h0bad_cafe + offset);
            normal_run({case_name, " next run"});
        end
        $display("  %s: %0d offsets, %0d with DONE, %0d cancelled, %0d with no result",
                 name, offset, outcome_done, outcome_cancelled, outcome_dropped);
    endtask

    // Run the tests
    reg [31:0] value;
    integer    waits_seen;
    integer    starts_before;
    integer    arrivals_before;
    reg [318:0] old_config;
    reg [318:0] new_config;

    initial begin
        $display("reg_csr_tb: power-up reset");
        power_up();

        $display("reg_csr_tb: register reset values");
        check(!$isunknown({hreadyout, hresp, irq, rst_sync_n, run_start, cfg_now}),
              "unknown output after the power-up reset");
        check_reset_values("power-up");

        $display("reg_csr_tb: register access");
        configure(32'h89ab_cdef);
        expect_word(FRAME, model_frame, "FRAME");
        expect_word(ITER, model_iter & 32'h0000_1f0f, "ITER");
        expect_word(WEIGHT, model_weight, "WEIGHT");
        expect_word(PIVOT, model_pivot, "PIVOT");
        expect_word(CLAMP_SHIFT, model_clamp_shift, "CLAMP_SHIFT");
        expect_word(CLAMP_ROLL, model_clamp_roll, "CLAMP_ROLL");
        expect_word(POSE_INIT + 12'd20, model_pose_init[5], "POSE_INIT5");
        write_word(FRAME, 32'hffff_ffff);
        expect_word(FRAME, 32'h01ff_03ff, "FRAME unused bits");
        write_word(FRAME, model_frame);
        expect_word(12'h038, 32'd0, "unmapped 0x038");
        expect_word(12'h068, 32'd0, "unmapped 0x068");
        expect_word(12'hffc, 32'd0, "unmapped 0xffc");
        write_word(POSE, 32'h1234_5678);
        expect_word(POSE, 32'd0, "POSE0 read-only");

        // Serve word accesses only
        align_hclk();
        queue_transfer(1'b1, PIVOT, 32'd3, 3'd1);
        queue_transfer(1'b0, PIVOT, 32'd0, 3'd0);
        queue_transfer(1'b0, PIVOT, 32'd0, 3'd2);
        run_transfers();
        check(transfer_read[1] == 32'd0, "byte read returned data");
        check(transfer_read[2] == model_pivot, "halfword write changed PIVOT");
        check(hresp == 1'b0, "hresp not OKAY");

        $display("reg_csr_tb: run and W1C");
        write_word(CTRL, 32'h2);
        expect_word(CTRL, 32'h2, "CTRL IRQ_EN");
        normal_run("first run");
        configure(32'h0000_0000);
        normal_run("run with zero iterations and K");
        model_iter = 32'h0000_1f00 | 32'd5;
        write_word(ITER, model_iter);
        normal_run("run with K above 16");

        // Clear DONE with ones only
        write_word(CTRL, 32'h1);
        wait_not_busy("W1C run");
        expect_word(STATUS, DONE, "STATUS after run without IRQ_EN");
        check(irq === 1'b0, "irq high without IRQ_EN");
        write_word(STATUS, 32'h0000_0000);
        expect_word(STATUS, DONE, "STATUS after writing zero");
        write_word(STATUS, 32'hffff_fff5);
        expect_word(STATUS, DONE, "STATUS after writing ones elsewhere");
        write_word(CTRL, 32'h2);
        align_hclk();
        align_hclk();
        check(irq === 1'b1, "irq low after IRQ_EN set with DONE");
        write_word(STATUS, DONE);
        expect_word(STATUS, 32'd0, "STATUS after clearing DONE");

        $display("reg_csr_tb: START while BUSY");
        run_length = 400;
        starts_before = run_starts;
        arrivals_before = arrivals;
        old_config = model_run_config();
        write_word(CTRL, 32'h3);
        configure(32'h7777_1111);
        write_word(CTRL, 32'h3);
        expect_word(STATUS, BUSY | IGNORED, "STATUS after START while BUSY");
        write_word(STATUS, IGNORED);
        expect_word(STATUS, BUSY, "STATUS after clearing START_IGNORED");
        wait_not_busy("START while BUSY");
        check(run_starts == starts_before + 1, "START while BUSY started a run");
        check(arrivals == arrivals_before + 1, "START while BUSY gave a second result");
        expect_results(old_config, "START while BUSY");
        write_word(STATUS, DONE);
        run_length = 20;

        $display("reg_csr_tb: START racing configuration writes");
        configure(32'h2222_3333);
        old_config = model_run_config();
        align_hclk();
        queue_transfer(1'b1, CTRL, 32'h3, 3'd2);
        queue_transfer(1'b1, FRAME, 32'h0011_0014, 3'd2);
        queue_transfer(1'b1, POSE_INIT, 32'hcafe_f00d, 3'd2);
        queue_transfer(1'b1, ITER, 32'h0000_0703, 3'd2);
        queue_transfer(1'b1, CLAMP_ROLL, 32'h0000_1234, 3'd2);
        run_transfers();
        model_frame = 32'h0011_0014;
        model_pose_init[0] = 32'hcafe_f00d;
        model_iter = 32'h0000_0703;
        model_clamp_roll = 32'h0000_1234;
        wait_not_busy("START racing writes");
        check(run_config == old_config, "run took configuration written after START");
        expect_results(old_config, "START racing writes");
        write_word(STATUS, DONE);
        expect_word(FRAME, 32'h0011_0014, "FRAME after racing write");

        // Take a write just before START
        align_hclk();
        queue_transfer(1'b1, PIVOT, 32'd7, 3'd2);
        queue_transfer(1'b1, CTRL, 32'h3, 3'd2);
        run_transfers();
        model_pivot = 32'd7;
        new_config = model_run_config();
        wait_not_busy("write before START");
        check(run_config == new_config, "run missed configuration written just before START");
        write_word(STATUS, DONE);

        $display("reg_csr_tb: first access after the fabric reset");
        configure(32'h4444_5555);
        @(posedge hclk);
        #0.1;
        hresetn = 1'b0;
        #(RESET_MIN);
        @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
        model_defaults();
        queue_transfer(1'b0, FRAME, 32'd0, 3'd2);
        queue_transfer(1'b1, PIVOT, 32'd21, 3'd2);
        queue_transfer(1'b0, PIVOT, 32'd0, 3'd2);
        run_transfers();
        check(transfer_waits[0] > 0, "first transfer after hresetn release had no wait state");
        check(transfer_read[0] == 32'h01e0_0280, $sformatf("first read after hresetn release gave 0x%08x", transfer_read[0]));
        check(transfer_waits[1] == 0 && transfer_waits[2] == 0, "wait states after the first transfer");
        check(transfer_read[2] == 32'd21, "write right after hresetn release lost");
        model_pivot = 32'd21;

        // Write in the first transfer
        @(posedge hclk);
        #0.1;
        hresetn = 1'b0;
        #(RESET_MIN);
        @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
        model_defaults();
        queue_transfer(1'b1, CLAMP_SHIFT, 32'h0000_beef, 3'd2);
        queue_transfer(1'b0, CLAMP_SHIFT, 32'd0, 3'd2);
        run_transfers();
        check(transfer_waits[0] > 0, "first write after hresetn release had no wait state");
        check(transfer_read[1] == 32'h0000_beef, "first write after hresetn release lost");
        model_clamp_shift = 32'h0000_beef;

        $display("reg_csr_tb: reset values after a non-default configuration");
        configure(32'h6666_9999);
        write_word(CTRL, 32'h2);
        normal_run("run before fabric reset");
        write_word(CTRL, 32'h3);
        wait_not_busy("run before fabric reset");
        pulse_reset(FABRIC, RESET_MIN);
        #20;
        model_defaults();
        check_reset_values("after fabric reset");

        $display("reg_csr_tb: first access after the core reset");
        write_word(CTRL, 32'h2);
        configure(32'h1357_2468);
        @(posedge hclk);
        #0.1;
        rst_n = 1'b0;
        #(RESET_MIN);
        rst_n = 1'b1;
        queue_transfer(1'b0, FRAME, 32'd0, 3'd2);
        queue_transfer(1'b1, CTRL, 32'h3, 3'd2);
        run_transfers();
        check(transfer_waits[0] == 0 && transfer_waits[1] == 0, "wait states after a core reset alone");
        check(transfer_read[0] == model_frame, "FRAME changed by a core reset");
        new_config = model_run_config();
        wait_not_busy("START right after core reset");
        check(run_config == new_config, "START right after core reset ran the wrong configuration");
        expect_word(STATUS, DONE, "STATUS after START right after core reset");
        write_word(STATUS, DONE);

        // Start during a core reset
        starts_before = run_starts;
        rst_n = 1'b0;
        #(RESET_MIN);
        write_word(CTRL, 32'h3);
        expect_word(STATUS, BUSY, "STATUS after START during core reset");
        check(run_starts == starts_before, "run started during core reset");
        #100;
        rst_n = 1'b1;
        wait_not_busy("START during core reset");
        check(run_starts == starts_before + 1, "START during core reset did not run once");
        expect_word(STATUS, DONE, "STATUS after START during core reset");
        write_word(STATUS, DONE);

        $display("reg_csr_tb: fabric reset during a long run, then START");
        run_length = 300;
        configure(32'h2468_ace0);
        old_config = model_run_config();
        starts_before = run_starts;
        write_word(CTRL, 32'h3);
        #40;
        pulse_reset(FABRIC, RESET_MIN);
        #10;
        model_defaults();
        configure(32'h0f0f_0f0f);
        new_config = model_run_config();
        run_length = 600;
        write_word(CTRL, 32'h3);
        expect_word(STATUS, BUSY, "STATUS after START during the old run");

        // Write configuration while the core holds the start
        configure(32'h3c3c_5a5a);
        #300;
        read_word(STATUS, value);
        check(value == (BUSY | DONE), $sformatf("STATUS 0x%0x when the old run's result arrived", value));
        expect_results(old_config, "old run after fabric reset");
        write_word(STATUS, DONE);
        wait_not_busy("START after fabric reset");
        check(run_starts == starts_before + 2, "runs after fabric reset");
        check(run_config == new_config, "second run after fabric reset used the wrong configuration");
        expect_results(new_config, "new run after fabric reset");
        write_word(STATUS, DONE);
        run_length = 20;

        $display("reg_csr_tb: fabric reset during a long run, then a short run");
        run_length = 300;
        configure(32'h1122_3344);
        old_config = model_run_config();
        starts_before = run_starts;
        arrivals_before = arrivals;
        write_word(CTRL, 32'h3);
        #40;
        pulse_reset(FABRIC, RESET_MIN);
        #10;
        model_defaults();
        configure(32'h5566_7788);
        new_config = model_run_config();
        run_length = 0;
        write_word(CTRL, 32'h3);
        wait_not_busy("short run after fabric reset");
        check(run_starts == starts_before + 2, "runs after fabric reset with a short second run");
        check(arrivals == arrivals_before + 2, "results taken after fabric reset with a short second run");
        check(run_config == new_config, "short run after fabric reset used the wrong configuration");
        expect_results(new_config, "short run after fabric reset");
        write_word(STATUS, DONE);
        run_length = 20;

        $display("reg_csr_tb: core reset in every cycle of a run");
        reset_sweep(CORE, "core reset");
        $display("reg_csr_tb: fabric reset in every cycle of a run");
        reset_sweep(FABRIC, "fabric reset");
        $display("reg_csr_tb: both resets in every cycle of a run");
        reset_sweep(BOTH, "both resets");

        $display("reg_csr_tb: %0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("TEST PASS");
            $finish;
        end else begin
            $display("TEST FAIL");
            $fatal(1, "%0d checks failed", errors);
        end
    end

    // Stop a hung run
    initial begin
        #5_000_000;
        $display("TEST FAIL");
        $fatal(1, "watchdog expired");
    end

endmodule
