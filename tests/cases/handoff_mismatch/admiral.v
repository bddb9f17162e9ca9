// Ports of a small block for the hand-off view check
module admiral (clk,
    test_en,
    ready,
    data_in,
    data_out);
 input clk;
 input test_en;
 output ready;
 input [1:0] data_in;
 output [1:0] data_out;

endmodule
