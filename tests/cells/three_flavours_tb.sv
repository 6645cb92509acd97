// Cell models of the three flavours

`timescale 1ns/1ps

module three_flavours_tb;

    reg clk = 1'b0;
    reg a = 1'b0;
    reg b = 1'b0;
    wire y;
    wire q_n;
    integer errors = 0;

    three_flavours dut (.clk(clk), .a(a), .b(b), .y(y), .q_n(q_n));

    initial begin
        // Apply each input pair, then clock it into the register
        for (int pattern = 0; pattern < 4; pattern++) begin
            {a, b} = pattern[1:0];
            #1;
            if (y !== (a & b)) begin
                $display("cells: a %b b %b gives y %b", a, b, y);
                errors++;
            end
            clk = 1'b1;
            #1;
            clk = 1'b0;
            if (q_n !== !(a & b)) begin
                $display("cells: a %b b %b gives q_n %b after the clock", a, b, q_n);
                errors++;
            end
        end
        if (errors != 0)
            $fatal(1, "cells: FAIL %0d mismatches", errors);
        $display("cells: PASS NAND2xp5 R, INVx1 L, BUFx2 SL and DFFHQNx1 R over all four input pairs");
        $finish;
    end

endmodule
