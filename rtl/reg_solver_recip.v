// Solver reciprocal unit

module reg_solver_recip (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         clear,
    input  wire         pivot_valid,
    input  wire [31:0]  pivot,
    input  wire [31:0]  threshold,
    output reg          pivot_failed,
    output wire [143:0] bank_value,
    output wire [29:0]  bank_leading
);

    // Hold the pivot
    reg         held_valid;
    reg  [31:0] held_pivot;
    reg  [31:0] held_threshold;

    always @(posedge clk) begin
        if (!rst_sync_n || clear)
            held_valid <= 1'b0;
        else
            held_valid <= pivot_valid;
        if (pivot_valid) begin
            held_pivot <= pivot;
            held_threshold <= threshold;
        end
    end

    // Normalize the pivot to [2^30, 2^31)
    wire        pivot_low = held_pivot[31] | (held_pivot == 32'd0);
    wire [31:0] operand = pivot_low ? 32'd1 : held_pivot;
    reg  [4:0]  leading_zeros;
    integer bit_index;

    always @(*) begin
        leading_zeros = 5'd31;
        for (bit_index = 0; bit_index < 31; bit_index = bit_index + 1)
            if (operand[bit_index])
                leading_zeros = 5'd31 - bit_index[4:0];
    end

    wire [31:0] normalized = operand << (leading_zeros - 5'd1);

    reg  [30:0] mantissa;
    reg  [32:0] triple;
    reg  [4:0]  leading;
    reg  [33:0] remainder;
    reg  [23:0] quotient;
    reg  [3:0]  count;
    reg         loaded;
    reg         iterating;
    reg  [2:0]  column;
    reg  [23:0] value_store [0:5];
    reg  [4:0]  leading_store [0:5];

    // Take the first digit without a comparison, 2 for a power of two and 1 otherwise
    wire        power_of_two = (mantissa[29:0] == 30'd0);
    wire [33:0] first_remainder = power_of_two ? 34'd0 : (34'd1 << 31) - {3'd0, mantissa};

    // Choose the next radix-4 digit
    wire [33:0] shifted = {remainder[31:0], 2'b00};
    wire [34:0] minus_three = {1'b0, shifted} - {2'd0, triple};
    wire [34:0] minus_two = {1'b0, shifted} - {3'd0, mantissa, 1'b0};
    wire [34:0] minus_one = {1'b0, shifted} - {4'd0, mantissa};
    reg  [1:0]  digit;
    reg  [33:0] next_remainder;

    always @(*) begin
        if (!minus_three[34]) begin
            digit = 2'd3;
            next_remainder = minus_three[33:0];
        end else if (!minus_two[34]) begin
            digit = 2'd2;
            next_remainder = minus_two[33:0];
        end else if (!minus_one[34]) begin
            digit = 2'd1;
            next_remainder = minus_one[33:0];
        end else begin
            digit = 2'd0;
            next_remainder = shifted;
        end
    end

    wire [23:0] next_quotient = {quotient[21:0], digit};

    always @(posedge clk) begin
        if (!rst_sync_n || clear) begin
            loaded <= 1'b0;
            iterating <= 1'b0;
            column <= 3'd0;
            pivot_failed <= 1'b0;
        end else begin
            loaded <= held_valid;
            pivot_failed <= held_valid & (pivot_low | ($signed(held_pivot) < $signed(held_threshold)));
            if (loaded)
                iterating <= 1'b1;
            else if (count == 4'd11)
                iterating <= 1'b0;
            if (iterating && count == 4'd11)
                column <= column + 3'd1;
        end
    end

    // Register the mantissa
    always @(posedge clk) begin
        if (held_valid) begin
            mantissa <= normalized[30:0];
            leading <= leading_zeros;
        end
    end

    // Run the digit recurrence
    always @(posedge clk) begin
        if (loaded) begin
            triple <= {2'd0, mantissa} + {1'b0, mantissa, 1'b0};
            remainder <= first_remainder;
            quotient <= power_of_two ? 24'd2 : 24'd1;
            count <= 4'd1;
        end else if (iterating) begin
            remainder <= next_remainder;
            quotient <= next_quotient;
            count <= count + 4'd1;
        end
    end

    // Store the reciprocal by column
    integer entry;
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            for (entry = 0; entry < 6; entry = entry + 1) begin
                value_store[entry] <= 24'd0;
                leading_store[entry] <= 5'd0;
            end
        end else if (iterating && count == 4'd11) begin
            value_store[column] <= next_quotient;
            leading_store[column] <= leading;
        end
    end

    genvar index;
    generate
        for (index = 0; index < 6; index = index + 1) begin : g_bank
            assign bank_value[index*24 +: 24] = value_store[index];
            assign bank_leading[index*5 +: 5] = leading_store[index];
        end
    endgenerate

endmodule
