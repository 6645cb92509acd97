// Solver register file

module reg_rf (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire        scan_en,
    input  wire [2:0]  rf_we,
    input  wire [31:0] rf_waddr0,
    input  wire [31:0] rf_waddr1,
    input  wire [31:0] rf_waddr2,
    input  wire [31:0] rf_wdata0,
    input  wire [31:0] rf_wdata1,
    input  wire [31:0] rf_wdata2,
    input  wire [31:0] rf_raddr0,
    input  wire [31:0] rf_raddr1,
    input  wire [31:0] rf_raddr2,
    input  wire [31:0] rf_raddr3,
    input  wire [31:0] rf_raddr4,
    input  wire [31:0] rf_raddr5,
    output wire [31:0] rf_rdata0,
    output wire [31:0] rf_rdata1,
    output wire [31:0] rf_rdata2,
    output wire [31:0] rf_rdata3,
    output wire [31:0] rf_rdata4,
    output wire [31:0] rf_rdata5
);

    wire [32*32-1:0] words;
    wire [6*32-1:0]  select = {rf_raddr5, rf_raddr4, rf_raddr3, rf_raddr2, rf_raddr1, rf_raddr0};
    wire [6*32-1:0]  read_data;

    genvar index;
    genvar port;
    generate
        for (index = 0; index < 32; index = index + 1) begin : g_word
            wire hit0 = rf_we[0] & rf_waddr0[index];
            wire hit1 = rf_we[1] & rf_waddr1[index];
            wire hit2 = rf_we[2] & rf_waddr2[index];
            wire word_clock;
            reg  [31:0] value;

            reg_clock_gate u_gate (
                .clk_in  (clk),
                .reset_n (rst_sync_n),
                .enable  (hit0 | hit1 | hit2),
                .scan_en (scan_en),
                .clk_out (word_clock)
            );

            // Port 0 wins over port 1, port 1 over port 2
            always @(posedge word_clock) begin
                if (!rst_sync_n)
                    value <= 32'd0;
                else if (hit0)
                    value <= rf_wdata0;
                else if (hit1)
                    value <= rf_wdata1;
                else
                    value <= rf_wdata2;
            end

            assign words[index*32 +: 32] = value;
        end

        // Read through AND-OR trees
        for (port = 0; port < 6; port = port + 1) begin : g_read
            reg [31:0] data;
            integer word;
            always @(*) begin
                data = 32'd0;
                for (word = 0; word < 32; word = word + 1)
                    data = data | (words[word*32 +: 32] & {32{select[port*32 + word]}});
            end
            assign read_data[port*32 +: 32] = data;
        end
    endgenerate

    assign rf_rdata0 = read_data[0*32 +: 32];
    assign rf_rdata1 = read_data[1*32 +: 32];
    assign rf_rdata2 = read_data[2*32 +: 32];
    assign rf_rdata3 = read_data[3*32 +: 32];
    assign rf_rdata4 = read_data[4*32 +: 32];
    assign rf_rdata5 = read_data[5*32 +: 32];

endmodule
