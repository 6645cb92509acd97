// Single-port 256 x 128 memory model

module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS = 128;
    parameter WORD_DEPTH = 256;
    parameter ADDR_WIDTH = 8;

    output reg [BITS-1:0]       rd_out;
    input      [ADDR_WIDTH-1:0] addr_in;
    input                       we_in;
    input      [BITS-1:0]       wd_in;
    input                       clk;
    input                       ce_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];

    integer index;

    // A write replaces the word, and the read port returns the old word
    always @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (index = 0; index < WORD_DEPTH; index = index + 1)
                    mem[index] <= {BITS{1'bx}};
                rd_out <= {BITS{1'bx}};
            end else begin
                if (we_in)
                    mem[addr_in] <= wd_in;
                rd_out <= mem[addr_in];
            end
        end else begin
            rd_out <= {BITS{1'bx}};
        end
    end

endmodule
