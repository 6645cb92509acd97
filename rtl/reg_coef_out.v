// Coefficient output

module reg_coef_out (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         raw_rst_n,
    input  wire         scan_en,
    input  wire         beat_valid,
    output wire         beat_ready,
    input  wire [127:0] beat_data,
    output wire         coef_valid,
    input  wire         coef_ready,
    output wire [127:0] coef_data
);

    reg [1:0]   write_pointer;
    reg [1:0]   read_pointer;
    reg [2:0]   count;
    reg         out_valid;
    reg [127:0] out_data;

    wire push = beat_valid & (count != 3'd4);
    // The raw reset also holds rst_sync_n low, which clears out_valid and the count, so the accept needs
    // only coef_ready and the port alone is gated by the raw reset.
    wire out_take = !out_valid | coef_ready;
    wire pop = (count != 3'd0) & out_take;

    assign beat_ready = (count != 3'd4);

    // Gate the valid with the raw reset so no beat completes while the reset is asserted
    assign coef_valid = out_valid & raw_rst_n;
    assign coef_data = out_data;

    // Store the beats
    wire [127:0] entry_data [0:3];

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_entry
            wire        entry_clock;
            reg [127:0] data;

            reg_clock_gate u_gate (
                .clk_in  (clk),
                .reset_n (rst_sync_n),
                .enable  (push && write_pointer == i),
                .scan_en (scan_en),
                .clk_out (entry_clock)
            );

            always @(posedge entry_clock) begin
                data <= beat_data;
            end

            assign entry_data[i] = data;
        end
    endgenerate

    // Move the pointers
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 2'd1;
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            if (push && !pop)
                count <= count + 3'd1;
            else if (pop && !push)
                count <= count - 3'd1;
        end
    end

    // Register the output
    wire output_clock;

    reg_clock_gate u_output_gate (
        .clk_in  (clk),
        .reset_n (rst_sync_n),
        .enable  (out_take),
        .scan_en (scan_en),
        .clk_out (output_clock)
    );

    always @(posedge output_clock) begin
        if (!rst_sync_n) begin
            out_valid <= 1'b0;
            out_data <= 128'd0;
        end else begin
            out_valid <= pop;
            if (pop)
                out_data <= entry_data[read_pointer];
        end
    end

endmodule
