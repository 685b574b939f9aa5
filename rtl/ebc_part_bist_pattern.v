// BIST background word

module ebc_part_bist_pattern (
    input  wire [2:0]  pattern,
    output wire [63:0] word
);

    wire checkerboard = pattern[2];
    wire invert = pattern[1];
    wire row_odd = pattern[0];

    // bit i of the checkerboard is i[0] XOR r[0]
    wire even_bit = invert ^ (checkerboard & row_odd);
    wire odd_bit = invert ^ (checkerboard & ~row_odd);

    assign word = {32{odd_bit, even_bit}};

endmodule
