// Accumulator reduction

module reg_reduce #(
    parameter LANES = 2
) (
    input  wire                  clk,
    input  wire                  rst_sync_n,
    input  wire                  scan_en,
    input  wire [LANES*27*40-1:0] acc_bus,
    input  wire                  acc_valid,
    output reg  [2:0]            rf_we,
    output reg  [31:0]           rf_waddr0,
    output reg  [31:0]           rf_waddr1,
    output reg  [31:0]           rf_waddr2,
    output reg  [31:0]           rf_wdata0,
    output reg  [31:0]           rf_wdata1,
    output reg  [31:0]           rf_wdata2,
    output reg  [4:0]            norm_shift,
    output reg                   sum_saturated,
    output reg                   solve_start
);

    // Sweep twice, steps 0 to 8 for the magnitude and 10 to 18 for the words
    reg        running;
    reg [4:0]  step;
    wire       select_valid = running & (step != 5'd9) & (step < 5'd19);
    wire       select_write = step >= 5'd10;
    wire [4:0] group_step = select_write ? step - 5'd10 : step;
    wire [3:0] select_group = select_valid ? group_step[3:0] : 4'd0;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            running <= 1'b0;
            step <= 5'd0;
            solve_start <= 1'b0;
        end else begin
            solve_start <= running & (step == 5'd20);
            if (acc_valid) begin
                running <= 1'b1;
                step <= 5'd0;
            end else if (running) begin
                if (step == 5'd21)
                    running <= 1'b0;
                else
                    step <= step + 5'd1;
            end
        end
    end

    wire data_clock;
    reg_clock_gate u_gate (
        .clk_in  (clk),
        .reset_n (rst_sync_n),
        .enable  (running | acc_valid),
        .scan_en (scan_en),
        .clk_out (data_clock)
    );

    // Select three accumulators of every lane
    reg [3*LANES*40-1:0] selected;
    reg                  selected_valid;
    reg                  selected_write;
    reg [3:0]            selected_group;
    reg [3*LANES*40-1:0] choice;
    integer select_group_index;
    integer select_lane;
    integer select_port;

    always @(*) begin
        choice = {3*LANES*40{1'b0}};
        for (select_group_index = 0; select_group_index < 9; select_group_index = select_group_index + 1)
            if (select_group == select_group_index[3:0])
                for (select_port = 0; select_port < 3; select_port = select_port + 1)
                    for (select_lane = 0; select_lane < LANES; select_lane = select_lane + 1)
                        choice[(select_port*LANES + select_lane)*40 +: 40] =
                            acc_bus[(select_lane*27 + select_group_index*3 + select_port)*40 +: 40];
    end

    always @(posedge data_clock) begin
        selected <= choice;
        selected_write <= select_write;
        selected_group <= select_group;
        if (!rst_sync_n)
            selected_valid <= 1'b0;
        else
            selected_valid <= select_valid;
    end

    // Sum the lanes
    reg [3*42-1:0] lane_sum;
    reg [3*42-1:0] sums;
    reg            sums_valid;
    reg            sums_write;
    reg [3:0]      sums_group;

    integer sum_lane;
    integer sum_port;

    always @(*) begin
        for (sum_port = 0; sum_port < 3; sum_port = sum_port + 1) begin
            lane_sum[sum_port*42 +: 42] = 42'd0;
            for (sum_lane = 0; sum_lane < LANES; sum_lane = sum_lane + 1)
                lane_sum[sum_port*42 +: 42] = lane_sum[sum_port*42 +: 42] +
                    {{2{selected[(sum_port*LANES + sum_lane)*40 + 39]}},
                     selected[(sum_port*LANES + sum_lane)*40 +: 40]};
        end
    end

    always @(posedge data_clock) begin
        sums <= lane_sum;
        sums_write <= selected_write;
        sums_group <= selected_group;
        if (!rst_sync_n)
            sums_valid <= 1'b0;
        else
            sums_valid <= selected_valid;
    end

    // Collect the magnitude, inverting negative sums
    reg [41:0] magnitude;
    reg [41:0] sum_magnitude;

    integer magnitude_port;

    always @(*) begin
        sum_magnitude = 42'd0;
        for (magnitude_port = 0; magnitude_port < 3; magnitude_port = magnitude_port + 1)
            sum_magnitude = sum_magnitude |
                (sums[magnitude_port*42 +: 42] ^ {42{sums[magnitude_port*42 + 41]}});
    end

    always @(posedge data_clock) begin
        if (!rst_sync_n || acc_valid)
            magnitude <= 42'd0;
        else if (sums_valid && !sums_write)
            magnitude <= magnitude | sum_magnitude;
    end

    // Find the shift that brings every sum into [-2^30, 2^30)
    reg [4:0] shift;
    integer bit_index;

    always @(*) begin
        shift = 5'd0;
        for (bit_index = 30; bit_index < 42; bit_index = bit_index + 1)
            if (magnitude[bit_index])
                shift = bit_index[4:0] - 5'd29;
    end

    always @(posedge data_clock) begin
        if (!rst_sync_n)
            norm_shift <= 5'd0;
        else if (running && step == 5'd11)
            norm_shift <= shift;
    end

    // Shift and saturate into words
    reg [3*32-1:0] words;
    reg [2:0]      clipped;
    reg [41:0]     shifted;

    integer word_port;

    always @(*) begin
        for (word_port = 0; word_port < 3; word_port = word_port + 1) begin
            shifted = $signed(sums[word_port*42 +: 42]) >>> norm_shift;
            clipped[word_port] = ~(&shifted[41:31] | ~|shifted[41:31]);
            words[word_port*32 +: 32] = clipped[word_port] ? {shifted[41], {31{~shifted[41]}}} : shifted[31:0];
        end
    end

    always @(posedge data_clock) begin
        rf_wdata0 <= words[0 +: 32];
        rf_wdata1 <= words[32 +: 32];
        rf_wdata2 <= words[64 +: 32];
        rf_waddr0 <= 32'd1 << (sums_group*3);
        rf_waddr1 <= 32'd1 << (sums_group*3 + 1);
        rf_waddr2 <= 32'd1 << (sums_group*3 + 2);
        if (!rst_sync_n || acc_valid)
            sum_saturated <= 1'b0;
        else if (sums_valid && sums_write)
            sum_saturated <= sum_saturated | (|clipped);
    end

    always @(posedge clk) begin
        if (!rst_sync_n)
            rf_we <= 3'd0;
        else
            rf_we <= {3{sums_valid & sums_write}};
    end

endmodule
