// Pose solver

module reg_solver (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         scan_en,
    input  wire         solve_start,
    input  wire [4:0]   cfg_pivot_shift,
    input  wire [31:0]  cfg_clamp_shift,
    input  wire [31:0]  cfg_clamp_roll,
    input  wire         pose_load,
    input  wire [191:0] pose_init,
    input  wire [2:0]   load_we,
    input  wire [31:0]  load_waddr0,
    input  wire [31:0]  load_waddr1,
    input  wire [31:0]  load_waddr2,
    input  wire [31:0]  load_wdata0,
    input  wire [31:0]  load_wdata1,
    input  wire [31:0]  load_wdata2,
    output wire [2:0]   rf_we,
    output wire [31:0]  rf_waddr0,
    output wire [31:0]  rf_waddr1,
    output wire [31:0]  rf_waddr2,
    output wire [31:0]  rf_wdata0,
    output wire [31:0]  rf_wdata1,
    output wire [31:0]  rf_wdata2,
    output reg  [31:0]  rf_raddr0,
    output reg  [31:0]  rf_raddr1,
    output reg  [31:0]  rf_raddr2,
    output reg  [31:0]  rf_raddr3,
    output reg  [31:0]  rf_raddr4,
    output reg  [31:0]  rf_raddr5,
    input  wire [31:0]  rf_rdata0,
    input  wire [31:0]  rf_rdata1,
    input  wire [31:0]  rf_rdata2,
    input  wire [31:0]  rf_rdata3,
    input  wire [31:0]  rf_rdata4,
    input  wire [31:0]  rf_rdata5,
    output reg  [191:0] pose,
    output reg          solve_done,
    output reg          update_skipped,
    output reg          update_clamped
);

    localparam SOURCE_FILE = 2'd0;
    localparam SOURCE_BANK = 2'd1;
    localparam MODE_DELTA = 2'd1;
    localparam MODE_SCALE_L = 2'd2;
    localparam MODE_SCALE_DELTA = 2'd3;
    localparam VECTOR = 21;

    // Step through the program
    reg        busy;
    reg [7:0]  step;
    reg        update_now;
    wire [48:0] instruction;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            busy <= 1'b0;
            step <= 8'd0;
        end else if (solve_start) begin
            busy <= 1'b1;
            step <= 8'd0;
        end else if (update_now) begin
            busy <= 1'b0;
        end else if (busy) begin
            step <= step + 8'd1;
        end
    end

    reg_solver_program u_program (
        .step        (step),
        .instruction (instruction)
    );

    wire datapath_clock;
    reg_clock_gate u_datapath_gate (
        .clk_in  (clk),
        .reset_n (rst_sync_n),
        .enable  (busy | solve_start),
        .scan_en (scan_en),
        .clk_out (datapath_clock)
    );

    // Decode the next instruction
    wire [23:0] field0 = busy ? instruction[23:0] : 24'd0;
    wire [23:0] field1 = busy ? instruction[47:24] : 24'd0;
    wire        pose_step = busy & instruction[48];

    reg        read_valid0, read_first0, read_last0, read_negate0, read_recip0;
    reg        read_valid1, read_first1, read_last1, read_negate1, read_recip1;
    reg [1:0]  read_source0, read_mode0, read_source1, read_mode1;
    reg [2:0]  read_bank0, read_bank1;
    reg [4:0]  read_dest0, read_dest1;
    reg        read_pose;

    always @(posedge datapath_clock) begin
        if (!rst_sync_n) begin
            rf_raddr0 <= 32'd0;
            rf_raddr1 <= 32'd0;
            rf_raddr2 <= 32'd0;
            rf_raddr3 <= 32'd0;
            rf_raddr4 <= 32'd0;
            rf_raddr5 <= 32'd0;
            read_valid0 <= 1'b0;
            read_valid1 <= 1'b0;
            read_pose <= 1'b0;
        end else begin
            rf_raddr0 <= pose_step ? (32'd1 << VECTOR) : {31'd0, field0[0]} << field0[8:4];
            rf_raddr1 <= pose_step ? (32'd1 << (VECTOR + 1)) :
                         {31'd0, field0[0] & (field0[10:9] == SOURCE_FILE)} << field0[15:11];
            rf_raddr2 <= pose_step ? (32'd1 << (VECTOR + 2)) : {31'd0, field1[0]} << field1[8:4];
            rf_raddr3 <= pose_step ? (32'd1 << (VECTOR + 3)) :
                         {31'd0, field1[0] & (field1[10:9] == SOURCE_FILE)} << field1[15:11];
            rf_raddr4 <= pose_step ? (32'd1 << (VECTOR + 4)) : 32'd0;
            rf_raddr5 <= pose_step ? (32'd1 << (VECTOR + 5)) : 32'd0;
            read_valid0 <= field0[0];
            read_valid1 <= field1[0];
            read_pose <= pose_step;
        end
        read_first0  <= field0[1];
        read_last0   <= field0[2];
        read_negate0 <= field0[3];
        read_source0 <= field0[10:9];
        read_bank0   <= field0[13:11];
        read_mode0   <= field0[17:16];
        read_dest0   <= field0[22:18];
        read_recip0  <= field0[23];
        read_first1  <= field1[1];
        read_last1   <= field1[2];
        read_negate1 <= field1[3];
        read_source1 <= field1[10:9];
        read_bank1   <= field1[13:11];
        read_mode1   <= field1[17:16];
        read_dest1   <= field1[22:18];
        read_recip1  <= field1[23];
    end

    // Select reciprocals and output shifts
    wire [143:0] bank_value;
    wire [29:0]  bank_leading;
    integer      entry;
    reg  [23:0]  reciprocal0;
    reg  [23:0]  reciprocal1;
    reg  [4:0]   leading0;
    reg  [4:0]   leading1;

    always @(*) begin
        reciprocal0 = 24'd0;
        reciprocal1 = 24'd0;
        leading0 = 5'd0;
        leading1 = 5'd0;
        for (entry = 0; entry < 6; entry = entry + 1) begin
            if (read_bank0 == entry[2:0]) begin
                reciprocal0 = bank_value[entry*24 +: 24];
                leading0 = bank_leading[entry*5 +: 5];
            end
            if (read_bank1 == entry[2:0]) begin
                reciprocal1 = bank_value[entry*24 +: 24];
                leading1 = bank_leading[entry*5 +: 5];
            end
        end
    end

    function [5:0] output_shift;
        input [1:0] mode;
        input [4:0] leading;
        begin
            case (mode)
                MODE_DELTA:       output_shift = 6'd16;
                MODE_SCALE_L:     output_shift = 6'd31 - {1'b0, leading};
                MODE_SCALE_DELTA: output_shift = 6'd38 - {1'b0, leading};
                default:          output_shift = 6'd23;
            endcase
        end
    endfunction

    function [31:0] operand_select;
        input [1:0]  source;
        input [1:0]  mode;
        input [31:0] file_data;
        input [23:0] reciprocal;
        begin
            if (source == SOURCE_FILE)
                operand_select = file_data;
            else if (source == SOURCE_BANK)
                operand_select = {8'd0, reciprocal};
            else if (mode == MODE_DELTA)
                operand_select = 32'd1 << 16;
            else
                operand_select = 32'd1 << 23;
        end
    endfunction

    // Register the operands
    reg [31:0] operand_a0, operand_b0, operand_a1, operand_b1, operand_4, operand_5;
    reg        term_valid0, term_first0, term_last0, term_negate0, term_recip0;
    reg        term_valid1, term_first1, term_last1, term_negate1, term_recip1;
    reg [5:0]  term_shift0, term_shift1;
    reg [4:0]  term_dest0, term_dest1;
    reg        term_pose;

    always @(posedge datapath_clock) begin
        operand_a0 <= rf_rdata0;
        operand_b0 <= operand_select(read_source0, read_mode0, rf_rdata1, reciprocal0);
        operand_a1 <= rf_rdata2;
        operand_b1 <= operand_select(read_source1, read_mode1, rf_rdata3, reciprocal1);
        operand_4 <= rf_rdata4;
        operand_5 <= rf_rdata5;
        term_first0  <= read_first0;
        term_last0   <= read_last0;
        term_negate0 <= read_negate0;
        term_recip0  <= read_recip0;
        term_shift0  <= output_shift(read_mode0, leading0);
        term_dest0   <= read_dest0;
        term_first1  <= read_first1;
        term_last1   <= read_last1;
        term_negate1 <= read_negate1;
        term_recip1  <= read_recip1;
        term_shift1  <= output_shift(read_mode1, leading1);
        term_dest1   <= read_dest1;
        if (!rst_sync_n) begin
            term_valid0 <= 1'b0;
            term_valid1 <= 1'b0;
            term_pose <= 1'b0;
        end else begin
            term_valid0 <= read_valid0;
            term_valid1 <= read_valid1;
            term_pose <= read_pose;
        end
    end

    // Multiply and accumulate
    wire        result_valid0, result_saturated0, result_recip0;
    wire        result_valid1, result_saturated1, result_recip1;
    wire [31:0] result_address0, result_data0, result_address1, result_data1;

    reg_solver_mac u_mac0 (
        .clk              (datapath_clock),
        .rst_sync_n       (rst_sync_n),
        .operand_a        (operand_a0),
        .operand_b        (operand_b0),
        .term_valid       (term_valid0),
        .term_first       (term_first0),
        .term_last        (term_last0),
        .term_negate      (term_negate0),
        .term_shift       (term_shift0),
        .term_dest        (term_dest0),
        .term_recip       (term_recip0),
        .result_valid     (result_valid0),
        .result_address   (result_address0),
        .result_data      (result_data0),
        .result_saturated (result_saturated0),
        .result_recip     (result_recip0)
    );

    reg_solver_mac u_mac1 (
        .clk              (datapath_clock),
        .rst_sync_n       (rst_sync_n),
        .operand_a        (operand_a1),
        .operand_b        (operand_b1),
        .term_valid       (term_valid1),
        .term_first       (term_first1),
        .term_last        (term_last1),
        .term_negate      (term_negate1),
        .term_shift       (term_shift1),
        .term_dest        (term_dest1),
        .term_recip       (term_recip1),
        .result_valid     (result_valid1),
        .result_address   (result_address1),
        .result_data      (result_data1),
        .result_saturated (result_saturated1),
        .result_recip     (result_recip1)
    );

    // Take the pivot threshold from the diagonal entry
    reg [31:0] threshold;
    always @(posedge datapath_clock) begin
        if (term_valid0 && term_first0 && term_recip0)
            threshold <= $signed(operand_a0) >>> cfg_pivot_shift;
    end

    wire pivot_failed;

    reg_solver_recip u_recip (
        .clk          (datapath_clock),
        .rst_sync_n   (rst_sync_n),
        .clear        (solve_start),
        .pivot_valid  (result_recip0),
        .pivot        (result_data0),
        .threshold    (threshold),
        .pivot_failed (pivot_failed),
        .bank_value   (bank_value),
        .bank_leading (bank_leading)
    );

    // Share the write ports with the load
    assign rf_we = {load_we[2], load_we[1] | result_valid1, load_we[0] | result_valid0};
    assign rf_waddr0 = load_we[0] ? load_waddr0 : result_address0;
    assign rf_waddr1 = load_we[1] ? load_waddr1 : result_address1;
    assign rf_waddr2 = load_waddr2;
    assign rf_wdata0 = load_we[0] ? load_wdata0 : result_data0;
    assign rf_wdata1 = load_we[1] ? load_wdata1 : result_data1;
    assign rf_wdata2 = load_wdata2;

    // Collect the skip conditions
    reg failed;
    reg saturated;
    always @(posedge clk) begin
        if (!rst_sync_n || solve_start) begin
            failed <= 1'b0;
            saturated <= 1'b0;
        end else begin
            failed <= failed | pivot_failed;
            saturated <= saturated | result_saturated0 | result_saturated1;
        end
    end

    // Hold the clamp limits for the run
    reg [32:0] limit_shift;
    reg [32:0] limit_roll;
    reg [32:0] floor_shift;
    reg [32:0] floor_roll;

    always @(posedge datapath_clock) begin
        if (solve_start) begin
            limit_shift <= {1'b0, cfg_clamp_shift};
            limit_roll <= {1'b0, cfg_clamp_roll};
            floor_shift <= -{1'b0, cfg_clamp_shift};
            floor_roll <= -{1'b0, cfg_clamp_roll};
        end
    end

    // Clamp the solution
    wire [191:0] solution = {operand_5, operand_4, operand_b1, operand_a1, operand_b0, operand_a0};
    reg  [191:0] delta;
    reg          clamp_hit;
    reg          skip;
    reg  [32:0]  value;
    reg  [32:0]  limit;
    reg  [32:0]  floor;
    integer      index;

    always @(*) begin
        clamp_hit = 1'b0;
        for (index = 0; index < 6; index = index + 1) begin
            value = {solution[index*32 + 31], solution[index*32 +: 32]};
            limit = index == 2 ? limit_roll : limit_shift;
            floor = index == 2 ? floor_roll : floor_shift;
            if ($signed(value) > $signed(limit)) begin
                delta[index*32 +: 32] = limit[31:0];
                clamp_hit = 1'b1;
            end else if ($signed(value) < $signed(floor)) begin
                delta[index*32 +: 32] = floor[31:0];
                clamp_hit = 1'b1;
            end else begin
                delta[index*32 +: 32] = value[31:0];
            end
        end
    end

    reg [191:0] update_delta;
    reg         update_clamp;
    always @(posedge datapath_clock) begin
        update_delta <= delta;
        update_clamp <= clamp_hit;
        skip <= failed | saturated;
    end

    always @(posedge clk) begin
        if (!rst_sync_n)
            update_now <= 1'b0;
        else
            update_now <= term_pose & busy;
    end

    // Update the pose, saturating
    wire pose_write = pose_load | (update_now & ~skip);
    wire pose_clock;
    reg_clock_gate u_pose_gate (
        .clk_in  (clk),
        .reset_n (rst_sync_n),
        .enable  (pose_write),
        .scan_en (scan_en),
        .clk_out (pose_clock)
    );

    reg [191:0] pose_next;
    reg [32:0]  pose_sum;
    integer     position;
    always @(*) begin
        for (position = 0; position < 6; position = position + 1) begin
            pose_sum = {pose[position*32 + 31], pose[position*32 +: 32]} +
                       {update_delta[position*32 + 31], update_delta[position*32 +: 32]};
            if (pose_sum[32] != pose_sum[31])
                pose_next[position*32 +: 32] = {pose_sum[32], {31{~pose_sum[32]}}};
            else
                pose_next[position*32 +: 32] = pose_sum[31:0];
        end
    end

    always @(posedge pose_clock) begin
        if (!rst_sync_n)
            pose <= 192'd0;
        else if (pose_load)
            pose <= pose_init;
        else if (update_now)
            pose <= pose_next;
    end

    // Pulse the results
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            solve_done <= 1'b0;
            update_skipped <= 1'b0;
            update_clamped <= 1'b0;
        end else begin
            solve_done <= update_now;
            update_skipped <= update_now & skip;
            update_clamped <= update_now & ~skip & update_clamp;
        end
    end

endmodule
