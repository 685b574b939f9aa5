// Clock unit and shift phases

module ebc_top_clock_unit (
    input  wire       core_clk,
    input  wire       cfg_clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       scan_en,
    output wire [3:0] partition_clock,
    output wire [3:0] group_clock,
    output wire       cfg_clock
);

    reg [1:0] phase;

    // count shift phases on the ungated clock
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // pass one pulse in four per phase while shifting, every pulse otherwise
    wire shift = test_mode & scan_en;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : gen_phase
            localparam [1:0] PHASE = q;
            wire phase_enable = ~shift | (phase == PHASE);

            ebc_clock_gate u_partition_gate (
                .clk_in(core_clk),
                .enable(phase_enable),
                .clk_out(partition_clock[q])
            );

            ebc_clock_gate u_group_gate (
                .clk_in(core_clk),
                .enable(phase_enable),
                .clk_out(group_clock[q])
            );
        end
    endgenerate

    // put the AXI domain on phase 3 in test mode
    ebc_clock_mux u_cfg_mux (
        .clk0(cfg_clk),
        .clk1(group_clock[3]),
        .select(test_mode),
        .clk_out(cfg_clock)
    );

endmodule
