// Solver multiply-add unit

module reg_solver_mac (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire [31:0] operand_a,
    input  wire [31:0] operand_b,
    input  wire        term_valid,
    input  wire        term_first,
    input  wire        term_last,
    input  wire        term_negate,
    input  wire [5:0]  term_shift,
    input  wire [4:0]  term_dest,
    input  wire        term_recip,
    output wire        result_valid,
    output wire [31:0] result_address,
    output wire [31:0] result_data,
    output wire        result_saturated,
    output wire        result_recip
);

    // Form two partial products
    reg signed [48:0] partial_low;
    reg signed [47:0] partial_high;
    reg        multiply_valid;
    reg        multiply_first;
    reg        multiply_last;
    reg        multiply_negate;
    reg [5:0]  multiply_shift;
    reg [4:0]  multiply_dest;
    reg        multiply_recip;

    always @(posedge clk) begin
        partial_low  <= $signed(operand_a) * $signed({1'b0, operand_b[15:0]});
        partial_high <= $signed(operand_a) * $signed(operand_b[31:16]);
        multiply_first  <= term_first;
        multiply_last   <= term_last;
        multiply_negate <= term_negate;
        multiply_shift  <= term_shift;
        multiply_dest   <= term_dest;
        multiply_recip  <= term_recip;
        if (!rst_sync_n)
            multiply_valid <= 1'b0;
        else
            multiply_valid <= term_valid;
    end

    // Add them into the product
    reg signed [63:0] product;
    reg        product_valid;
    reg        product_first;
    reg        product_last;
    reg        product_negate;
    reg [5:0]  product_shift;
    reg [4:0]  product_dest;
    reg        product_recip;

    always @(posedge clk) begin
        product <= {partial_high, 16'd0} + {{15{partial_low[48]}}, partial_low};
        product_first  <= multiply_first;
        product_last   <= multiply_last;
        product_negate <= multiply_negate;
        product_shift  <= multiply_shift;
        product_dest   <= multiply_dest;
        product_recip  <= multiply_recip;
        if (!rst_sync_n)
            product_valid <= 1'b0;
        else
            product_valid <= multiply_valid;
    end

    // Accumulate, seeding the rounding constant on the first term
    reg signed [65:0] accumulator;
    wire [65:0] product_wide = {{2{product[63]}}, product};
    wire [65:0] addend = product_wide ^ {66{product_negate}};
    wire [66:0] round_unit = 67'd1 << product_shift;
    wire [65:0] seed = product_first ? round_unit[66:1] : accumulator;

    reg        sum_valid;
    reg        sum_last;
    reg [5:0]  sum_shift;
    reg [4:0]  sum_dest;
    reg        sum_recip;

    always @(posedge clk) begin
        if (product_valid)
            accumulator <= seed + addend + {65'd0, product_negate};
        sum_last  <= product_last;
        sum_shift <= product_shift;
        sum_dest  <= product_dest;
        sum_recip <= product_recip;
        if (!rst_sync_n)
            sum_valid <= 1'b0;
        else
            sum_valid <= product_valid;
    end

    // Shift and saturate into the file
    wire signed [65:0] shifted = accumulator >>> sum_shift;
    wire high_ones  = &shifted[65:31];
    wire high_zeros = ~|shifted[65:31];
    wire overflow = ~(high_ones | high_zeros);

    assign result_valid     = sum_valid & sum_last;
    assign result_address   = 32'd1 << sum_dest;
    assign result_saturated = result_valid & overflow;
    assign result_recip     = result_valid & sum_recip;
    assign result_data      = overflow ? {shifted[65], {31{~shifted[65]}}} : shifted[31:0];

endmodule
