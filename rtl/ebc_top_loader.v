// DMA loader and load bus

module ebc_top_loader (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        load_active,
    input  wire        load_active_next,
    input  wire        dma_valid,
    output reg         dma_ready,
    input  wire [63:0] dma_data,
    input  wire        dma_last,
    output reg  [3:0]  ld_valid,
    output reg  [2:0]  ld_mem,
    output reg  [8:0]  ld_addr,
    output reg  [63:0] ld_data,
    output reg         load_error_set
);

    localparam LOAD_RESYNC = 2'd0;
    localparam LOAD_HEADER = 2'd1;
    localparam LOAD_DATA = 2'd2;
    localparam LOAD_SKIP = 2'd3;

    reg [1:0] load_state;
    reg [1:0] record_part;
    reg [2:0] record_mem;
    reg [8:0] record_row;
    reg [9:0] record_remaining;

    // follow the core's load mode copy
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dma_ready <= 1'b0;
        end else begin
            dma_ready <= load_active_next;
        end
    end

    // register each accepted beat at the port
    // The record checks need most of a cycle, and the DMA budget leaves
    // about 4 ns after the port, so decoding starts one edge later.
    reg        beat_valid;
    reg [63:0] beat_data;
    reg        beat_last;
    reg        mode_change;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_data <= 64'd0;
            beat_last <= 1'b0;
            mode_change <= 1'b0;
        end else begin
            beat_valid <= dma_valid & dma_ready;
            beat_data <= dma_data;
            beat_last <= dma_last;
            mode_change <= load_active_next ^ load_active;
        end
    end

    // decode a header beat
    wire        beat_accept = beat_valid;
    wire [1:0]  header_part = beat_data[1:0];
    wire [2:0]  header_mem = beat_data[6:4];
    wire [8:0]  header_row = beat_data[16:8];
    wire [9:0]  header_count = beat_data[27:18];
    wire [10:0] header_end = {2'd0, header_row} + {1'd0, header_count};
    wire [10:0] memory_rows = (header_mem == 3'd5) ? 11'd64 : 11'd512;
    wire        header_bad = (header_mem[2:1] == 2'b11) | (header_count == 10'd0) | (header_end > memory_rows);
    wire        header_null = beat_last & (header_count == 10'd0);

    // check the record length against dma_last
    // A session must open with a null record. Anything else in its place
    // is dropped up to dma_last and flagged, so that a lost record never
    // leaves the index valid.
    wire in_resync = load_state == LOAD_RESYNC;
    wire in_header = load_state == LOAD_HEADER;
    wire in_data = load_state == LOAD_DATA;
    wire take_beat = beat_accept;
    wire last_expected = record_remaining == 10'd1;
    wire header_error = in_header & ~header_null & (beat_last | header_bad);
    wire resync_error = in_resync & ~header_null;
    wire data_error = in_data & (beat_last ^ last_expected);
    wire data_write = take_beat & in_data & ~(beat_last & ~last_expected);

    // register the error, so that the header decode of a DMA beat does not
    // reach vox_ready through the index-valid logic in the same cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_error_set <= 1'b0;
        end else begin
            load_error_set <= take_beat & (header_error | data_error | resync_error);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_state <= LOAD_RESYNC;
        end else if (mode_change) begin
            load_state <= LOAD_RESYNC;
        end else if (beat_accept) begin
            case (load_state)
                LOAD_RESYNC: begin
                    if (beat_last) begin
                        load_state <= LOAD_HEADER;
                    end else begin
                        load_state <= LOAD_SKIP;
                    end
                end
                LOAD_HEADER: begin
                    if (beat_last) begin
                        load_state <= LOAD_HEADER;
                    end else if (header_bad) begin
                        load_state <= LOAD_SKIP;
                    end else begin
                        load_state <= LOAD_DATA;
                    end
                end
                LOAD_DATA: begin
                    if (beat_last) begin
                        load_state <= LOAD_HEADER;
                    end else if (last_expected) begin
                        load_state <= LOAD_SKIP;
                    end
                end
                default: begin
                    if (beat_last) begin
                        load_state <= LOAD_HEADER;
                    end
                end
            endcase
        end
    end

    // hold the record's target and step the row
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_part <= 2'd0;
            record_mem <= 3'd0;
            record_row <= 9'd0;
            record_remaining <= 10'd0;
        end else if (take_beat & in_header) begin
            record_part <= header_part;
            record_mem <= header_mem;
            record_row <= header_row;
            record_remaining <= header_count;
        end else if (data_write) begin
            record_row <= record_row + 9'd1;
            record_remaining <= record_remaining - 10'd1;
        end
    end

    // drive the load bus, one valid per partition
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ld_valid <= 4'd0;
            ld_mem <= 3'd0;
            ld_addr <= 9'd0;
            ld_data <= 64'd0;
        end else begin
            ld_valid <= data_write ? (4'd1 << record_part) : 4'd0;
            if (data_write) begin
                ld_mem <= record_mem;
                ld_addr <= record_row;
                ld_data <= beat_data;
            end
        end
    end

endmodule
