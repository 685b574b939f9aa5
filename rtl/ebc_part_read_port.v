// SRAM read register and BIST compare

module ebc_part_read_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] sram_data,
    input  wire        compare_valid,
    input  wire [2:0]  compare_pattern,
    input  wire        flag_clear,
    output reg  [63:0] read_data,
    output reg         fail
);

    wire [63:0] expected;

    // capture every cycle with no logic in front, because the SRAM holds its output between reads
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_data <= 64'd0;
        else
            read_data <= sram_data;
    end

    // compare against the march word
    ebc_part_bist_pattern u_expected (
        .pattern(compare_pattern),
        .word(expected)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fail <= 1'b0;
        else if (flag_clear)
            fail <= 1'b0;
        else if (compare_valid && read_data != expected)
            fail <= 1'b1;
    end

endmodule
