// AXI4-Lite register slave

module ebc_top_axi (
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
    output reg         axi_arready,
    input  wire [11:0] axi_araddr,
    output reg         axi_rvalid,
    input  wire        axi_rready,
    output reg  [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,
    output reg  [9:0]  read_select,
    input  wire [31:0] read_value,
    output reg         ctrl_run_en,
    output reg         ctrl_load_mode,
    output reg         count_clear,
    output reg  [2:0]  status_clear
);

    localparam [9:0] ADDR_CTRL = 10'h001;
    localparam [9:0] ADDR_STATUS = 10'h002;

    reg write_ready;

    // raise both write readies once both valids are seen and the response slot is free
    // The readies come from one register, so that address and data are always taken on one edge.
    wire write_open = axi_awvalid & axi_wvalid & ~write_ready & (~axi_bvalid | axi_bready);
    wire write_accept = write_ready & axi_awvalid & axi_wvalid;
    assign axi_awready = write_ready;
    assign axi_wready = write_ready;
    assign axi_bresp = 2'b00;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ready <= 1'b0;
        end else begin
            write_ready <= write_open;
        end
    end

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
    // The core sees each pulse at two core_clk edges. The counters clear at
    // both, and the status flags only at the first.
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

    // raise the read ready once a valid is seen and the data slot is free
    wire read_open = axi_arvalid & ~axi_arready & (~axi_rvalid | axi_rready);
    wire read_accept = axi_arready & axi_arvalid;
    assign axi_rresp = 2'b00;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            axi_arready <= 1'b0;
        end else begin
            axi_arready <= read_open;
        end
    end

    // hand the address to the core's read copy a cycle ahead of the accept
    // The select has no reset, so that no clear of this domain reaches the
    // core's copy register. It is read only after it has been loaded.
    always @(posedge clk) begin
        if (read_open) begin
            read_select <= axi_araddr[11:2];
        end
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
