// Partition BIST port

module ebc_part_bist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bist_mode,
    input  wire        bist_valid,
    input  wire        bist_write,
    input  wire [8:0]  bist_addr,
    input  wire [1:0]  bist_data,
    output reg         sram_bist_en,
    output reg         sram_bist_valid,
    output reg         sram_bist_write,
    output reg  [8:0]  sram_bist_addr,
    output wire [63:0] sram_bist_data,
    output reg         compare_valid,
    output reg  [2:0]  compare_pattern,
    output wire        flag_clear
);

    reg [1:0] background;
    reg       mode_before;
    reg       read_sampled;
    reg [2:0] read_pattern;

    // register the BIST ports
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_bist_en <= 1'b0;
            sram_bist_valid <= 1'b0;
            sram_bist_write <= 1'b0;
            mode_before <= 1'b0;
        end else begin
            sram_bist_en <= bist_mode;
            sram_bist_valid <= bist_valid;
            sram_bist_write <= bist_write;
            mode_before <= sram_bist_en;
        end
    end

    // Leave the row and background without a reset, as the load port's row
    // and word. Every access and compare that they feed is gated by
    // sram_bist_valid and sram_bist_en.
    always @(posedge clk) begin
        sram_bist_addr <= bist_addr;
        background <= bist_data;
    end

    // clear the fail flags as BIST mode rises
    assign flag_clear = sram_bist_en & ~mode_before;

    // build the march word
    ebc_part_bist_pattern u_write_pattern (
        .pattern({background[1], background[0], sram_bist_addr[0]}),
        .word(sram_bist_data)
    );

    // delay the expected word to the read registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_sampled <= 1'b0;
            read_pattern <= 3'd0;
            compare_valid <= 1'b0;
            compare_pattern <= 3'd0;
        end else begin
            read_sampled <= sram_bist_en & sram_bist_valid & ~sram_bist_write;
            read_pattern <= {background[1], background[0], sram_bist_addr[0]};
            compare_valid <= read_sampled;
            compare_pattern <= read_pattern;
        end
    end

endmodule
