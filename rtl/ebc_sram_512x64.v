// 512x64 SRAM wrapper

module ebc_sram_512x64 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [8:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata,
    input  wire        bist_en,
    input  wire        bist_enable,
    input  wire        bist_write,
    input  wire [8:0]  bist_addr,
    input  wire [63:0] bist_wdata
);

    // full-word writes; A_DLY tied high as the datasheet asks
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(enable),
        .A_WEN(write),
        .A_REN(~write),
        .A_ADDR(addr),
        .A_DIN(wdata),
        .A_DLY(1'b1),
        .A_DOUT(rdata),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_en),
        .A_BIST_MEN(bist_enable),
        .A_BIST_WEN(bist_write),
        .A_BIST_REN(~bist_write),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN(bist_wdata),
        .A_BIST_BM({64{1'b1}})
    );

endmodule
