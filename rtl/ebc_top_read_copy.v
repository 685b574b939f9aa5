// Core copy of the AXI read data

module ebc_top_read_copy #(
    parameter EDGES = 1024
) (
    input  wire        clk,
    input  wire [9:0]  read_select,
    input  wire        ctrl_run_en,
    input  wire        ctrl_load_mode,
    input  wire [31:0] status_word,
    input  wire [31:0] frames,
    input  wire [31:0] voxels,
    input  wire [31:0] hits,
    input  wire [31:0] stalls,
    input  wire [31:0] frame_cycles,
    input  wire [31:0] bist_word,
    output reg  [31:0] read_value
);

    localparam [9:0] ADDR_ID = 10'h000;
    localparam [9:0] ADDR_CTRL = 10'h001;
    localparam [9:0] ADDR_STATUS = 10'h002;
    localparam [9:0] ADDR_FRAMES = 10'h004;
    localparam [9:0] ADDR_VOXELS = 10'h005;
    localparam [9:0] ADDR_HITS = 10'h006;
    localparam [9:0] ADDR_STALLS = 10'h007;
    localparam [9:0] ADDR_FRAME_CYCLES = 10'h008;
    localparam [9:0] ADDR_BIST = 10'h009;
    localparam [10:0] EDGE_COUNT = EDGES;

    reg [31:0] selected;

    always @(*) begin
        case (read_select)
            ADDR_ID: selected = {16'hEBC0, 5'd0, EDGE_COUNT};
            ADDR_CTRL: selected = {30'd0, ctrl_load_mode, ctrl_run_en};
            ADDR_STATUS: selected = status_word;
            ADDR_FRAMES: selected = frames;
            ADDR_VOXELS: selected = voxels;
            ADDR_HITS: selected = hits;
            ADDR_STALLS: selected = stalls;
            ADDR_FRAME_CYCLES: selected = frame_cycles;
            ADDR_BIST: selected = bist_word;
            default: selected = 32'd0;
        endcase
    end

    // copy the selected register at every core edge
    // The copy has no reset, so the clear arcs of the core reset end at this
    // register's input and never reach the AXI domain. It follows a reset of
    // the core one cycle later.
    always @(posedge clk) begin
        read_value <= selected;
    end

endmodule
