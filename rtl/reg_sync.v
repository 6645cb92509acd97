// Synchronizer wrapper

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

    genvar i;
    generate
        if (ASYNC_RESET != 0) begin : g_async
            // Reset synchronizer stages assert with the raw reset, so they have no scan twin
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n)
                    stage[0] <= RESET_VALUE[WIDTH-1:0];
                else
                    stage[0] <= data_in;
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
                if (!reset_n)
                    stage[0] <= RESET_VALUE[WIDTH-1:0];
                else
                    stage[0] <= data_in;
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
