// AXI4-Lite register slave

module ebc_top_axi #(
    parameter EDGES = 1024
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        axi_awvalid,
    output wire        axi_awready,
    input  wire [11:0] axi_awaddr,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    output reg         axi_bvalid,
    input  wire        axi_bready,
    output wire [1:0]  axi_bresp,
    input  wire        axi_arvalid,
    output wire        axi_arready,
    input  wire [11:0] axi_araddr,
    output reg         axi_rvalid,
    input  wire        axi_rready,
    output reg  [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,
    input  wire [31:0] status_word,
    input  wire [31:0] frames,
    input  wire [31:0] voxels,
    input  wire [31:0] hits,
    input  wire [31:0] stalls,
    input  wire [31:0] frame_cycles,
    input  wire [31:0] bist_word,
    output reg         ctrl_run_en,
    output reg         ctrl_load_mode,
    output reg         count_clear,
    output reg  [2:0]  status_clear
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

    reg enabled;

    // open the channels one cycle after reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled <= 1'b0;
        end else begin
            enabled <= 1'b1;
        end
    end

    // take address and data together while no response is pending
    // Both readies depend on both valids, so neither channel completes alone.
    wire write_accept = enabled & axi_awvalid & axi_wvalid & ~axi_bvalid;
    assign axi_awready = write_accept;
    assign axi_wready = write_accept;
    assign axi_bresp = 2'b00;

    wire ctrl_write = write_accept & (axi_awaddr[11:2] == ADDR_CTRL) & axi_wstrb[0];
    wire status_write = write_accept & (axi_awaddr[11:2] == ADDR_STATUS) & axi_wstrb[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_run_en <= 1'b0;
            ctrl_load_mode <= 1'b0;
        end else if (ctrl_write) begin
            ctrl_run_en <= axi_wdata[0];
            ctrl_load_mode <= axi_wdata[1];
        end
    end

    // pulse the counter clear and the W1C bits for one cfg_clk cycle
    // The core sees each pulse for two core_clk cycles, which clears the same flags twice.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_clear <= 1'b0;
            status_clear <= 3'd0;
        end else begin
            count_clear <= ctrl_write & axi_wdata[2];
            status_clear <= status_write ? axi_wdata[10:8] : 3'd0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            axi_bvalid <= 1'b0;
        end else if (write_accept) begin
            axi_bvalid <= 1'b1;
        end else if (axi_bready) begin
            axi_bvalid <= 1'b0;
        end
    end

    // read core values straight over the timed synchronous path
    assign axi_arready = enabled & ~axi_rvalid;
    assign axi_rresp = 2'b00;
    wire read_accept = axi_arvalid & axi_arready;

    reg [31:0] read_value;

    always @(*) begin
        case (axi_araddr[11:2])
            ADDR_ID: read_value = {16'hEBC0, 5'd0, EDGE_COUNT};
            ADDR_CTRL: read_value = {30'd0, ctrl_load_mode, ctrl_run_en};
            ADDR_STATUS: read_value = status_word;
            ADDR_FRAMES: read_value = frames;
            ADDR_VOXELS: read_value = voxels;
            ADDR_HITS: read_value = hits;
            ADDR_STALLS: read_value = stalls;
            ADDR_FRAME_CYCLES: read_value = frame_cycles;
            ADDR_BIST: read_value = bist_word;
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            axi_rvalid <= 1'b0;
            axi_rdata <= 32'd0;
        end else if (read_accept) begin
            axi_rvalid <= 1'b1;
            axi_rdata <= read_value;
        end else if (axi_rready) begin
            axi_rvalid <= 1'b0;
        end
    end

endmodule
