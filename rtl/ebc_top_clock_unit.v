// Clock unit and shift phases

module ebc_top_clock_unit (
    input  wire       core_clk,
    input  wire       cfg_clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       scan_en,
    output wire [3:0] partition_clock,
    output wire [3:0] group_clock,
    output wire       cfg_clock,
    output reg  [1:0] phase,
    output reg        shift_enable
);

    reg capture_due;

    // count shift phases on the ungated clock
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // sample scan_en only at the phase wrap
    // A shift period that ends owes one capture edge, which falls on the next wrap.
    wire wrap = phase == 2'd3;
    wire shift_request = test_mode & scan_en;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_enable <= 1'b0;
            capture_due <= 1'b0;
        end else if (wrap) begin
            shift_enable <= shift_request;
            capture_due <= shift_enable & ~shift_request;
        end
    end

    // pass every pulse in operation, one in four per phase while shifting
    wire capture = capture_due & wrap;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : gen_phase
            localparam [1:0] PHASE = q;
            wire phase_enable = ~test_mode | (shift_enable & (phase == PHASE)) | capture;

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
