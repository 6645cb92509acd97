// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS = 8;
    localparam MAX_LENGTH = 8192;
    localparam EXTRA_BITS = 256;

    reg          clk = 1'b0;
    reg          hclk = 1'b0;
    reg          rst_n = 1'b1;
    reg          hresetn = 1'b1;
    reg          scan_en = 1'b1;
    reg          test_mode = 1'b1;
    reg  [7:0]   scan_in = 8'd0;
    wire [7:0]   scan_out;
    reg          ref_valid = 1'b0;
    wire         ref_ready;
    reg  [63:0]  ref_data = 64'd0;
    reg          mov_valid = 1'b0;
    wire         mov_ready;
    reg  [63:0]  mov_data = 64'd0;
    wire         coef_valid;
    reg          coef_ready = 1'b0;
    wire [127:0] coef_data;
    reg          hsel = 1'b0;
    reg          hwrite = 1'b0;
    reg          hready = 1'b1;
    reg  [11:0]  haddr = 12'd0;
    reg  [1:0]   htrans = 2'd0;
    reg  [2:0]   hsize = 3'd0;
    reg  [31:0]  hwdata = 32'd0;
    wire         hreadyout;
    wire         hresp;
    wire [31:0]  hrdata;
    wire         irq;

    hsinchu_reg dut (.*);

    // Clock both ports with the 100 MHz test clock
    always #5 clk = ~clk;
    always #5 hclk = ~hclk;

    integer length [0:CHAINS-1];
    integer last_inverted [0:CHAINS-1];
    integer polarity [0:CHAINS-1];
    integer errors [0:CHAINS-1];
    integer checked [0:CHAINS-1];
    reg [CHAINS-1:0] history [0:MAX_LENGTH+EXTRA_BITS];

    integer file;
    integer fields;
    integer chain;
    integer position;
    integer inverted;
    integer line_number;
    integer longest;
    integer edge_count;
    integer failures;
    reg [8*64-1:0]   domain;
    reg [8*1024-1:0] instance_name;
    string line;
    string chain_file;
    reg [31:0] lfsr;

    initial begin
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $display("scan: FAIL no +chains=FILE given");
            $fatal(1);
        end

        // Read the chain list
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = 0;
            last_inverted[chain] = -1;
            errors[chain] = 0;
            checked[chain] = 0;
        end
        file = $fopen(chain_file, "r");
        if (file == 0) begin
            $display("scan: FAIL cannot open %0s", chain_file);
            $fatal(1);
        end
        line_number = 0;
        while (!$feof(file)) begin
            line = "";
            if ($fgets(line, file) == 0)
                break;
            line_number = line_number + 1;
            if (line.len() > 0 && line[line.len()-1] == "\n")
                line = line.substr(0, line.len() - 2);
            if (line.len() == 0 || line[0] == "#")
                continue;
            fields = $sscanf(line, "%d %d %s %s %d", chain, position, instance_name, domain, inverted);
            if (fields != 5 || chain < 0 || chain >= CHAINS || position != length[chain] || inverted < 0 || inverted > 1) begin
                $display("scan: FAIL line %0d of %0s not understood: %0s", line_number, chain_file, line);
                $fatal(1);
            end
            length[chain] = length[chain] + 1;
            last_inverted[chain] = inverted;
        end
        $fclose(file);

        // Expect each chain's polarity from the last stage's record
        // The last flop drives through its QN, and the port driver inverts on chains of odd length.
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] == 0 || length[chain] > MAX_LENGTH) begin
                $display("scan: FAIL chain %0d has %0d flops in the list", chain, length[chain]);
                $fatal(1);
            end
            polarity[chain] = (last_inverted[chain] + 1 + length[chain]) % 2;
            if (length[chain] > longest)
                longest = length[chain];
            $display("scan: chain %0d length %0d, end-to-end inversion %0d", chain, length[chain], polarity[chain]);
        end

        // Shift a pseudo-random pattern into all chains at once
        lfsr = 32'hace1_2345;
        for (edge_count = 0; edge_count < longest + EXTRA_BITS; edge_count = edge_count + 1) begin
            @(negedge clk);
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            scan_in = lfsr[7:0] ^ lfsr[23:16];
            history[edge_count] = scan_in;
            @(posedge clk);
            #4;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (edge_count + 1 >= length[chain]) begin
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== (history[edge_count + 1 - length[chain]][chain] ^ polarity[chain][0])) begin
                        if (errors[chain] < 4)
                            $display("scan: chain %0d bit %0d out %b, expected %b", chain,
                                edge_count + 1 - length[chain], scan_out[chain],
                                history[edge_count + 1 - length[chain]][chain] ^ polarity[chain][0]);
                        errors[chain] = errors[chain] + 1;
                    end
                end
            end
            if (edge_count % 1000 == 0)
                $display("scan: %0d shift cycles", edge_count);
        end

        // Report each chain
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan: chain %0d: %0d bits checked, %0d wrong", chain, checked[chain], errors[chain]);
            if (errors[chain] != 0 || checked[chain] < EXTRA_BITS)
                failures = failures + 1;
        end
        if (failures != 0) begin
            $display("scan: FAIL %0d of %0d chains", failures, CHAINS);
            $fatal(1);
        end
        $display("scan: PASS all %0d chains", CHAINS);
        $finish;
    end

endmodule
