// Synchronizer model with random capture delay

module reg_sync #(
    parameter WIDTH = 1,
    parameter STAGES = 2,
    parameter RESET_VALUE = 0,
    parameter ASYNC_RESET = 0
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] stage [0:STAGES-1];
    reg             held;

    // Take a changed input one edge late at random, as a metastable first stage
    // that resolves to the old value would, so that tests see both orders of two
    // crossings that change in the same cycle.
    function automatic bit late_capture(input [WIDTH-1:0] value, input [WIDTH-1:0] first, input bit was_held);
        late_capture = (value != first) && !was_held && ($urandom_range(1, 0) == 1);
    endfunction

    genvar i;
    generate
        if (ASYNC_RESET != 0) begin : g_async
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    stage[0] <= RESET_VALUE[WIDTH-1:0];
                    held     <= 1'b0;
                end else if (late_capture(data_in, stage[0], held)) begin
                    held <= 1'b1;
                end else begin
                    stage[0] <= data_in;
                    held     <= 1'b0;
                end
            end
            for (i = 1; i < STAGES; i = i + 1) begin : g_stage
                always @(posedge clk or negedge reset_n) begin
                    if (!reset_n)
                        stage[i] <= RESET_VALUE[WIDTH-1:0];
                    else
                        stage[i] <= stage[i-1];
                end
            end
        end else begin : g_sync
            always @(posedge clk) begin
                if (!reset_n) begin
                    stage[0] <= RESET_VALUE[WIDTH-1:0];
                    held     <= 1'b0;
                end else if (late_capture(data_in, stage[0], held)) begin
                    held <= 1'b1;
                end else begin
                    stage[0] <= data_in;
                    held     <= 1'b0;
                end
            end
            for (i = 1; i < STAGES; i = i + 1) begin : g_stage
                always @(posedge clk) begin
                    if (!reset_n)
                        stage[i] <= RESET_VALUE[WIDTH-1:0];
                    else
                        stage[i] <= stage[i-1];
                end
            end
        end
    endgenerate

    assign data_out = stage[STAGES-1];

endmodule
