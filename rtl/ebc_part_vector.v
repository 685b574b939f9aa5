// Partition blocked-edge vector

module ebc_part_vector #(
    parameter EDGES = 1024
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  set_valid,
    input  wire [63:0] set_row,
    input  wire        rd_en,
    input  wire [3:0]  rd_addr,
    input  wire        end_mark,
    input  wire        work_empty,
    output reg  [63:0] rd_data,
    output reg         rd_valid,
    output reg         done
);

    localparam WORDS = EDGES / 64;

    reg [EDGES-1:0] blocked;
    reg             end_seen;
    reg             clear_pending;
    reg [3:0]       clear_addr;

    // decode each set port into row sixteenths
    wire [127:0] row_high;
    wire [127:0] row_low;

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : g_port
            assign row_high[port * 16 +: 16] = {15'd0, set_valid[port]} << set_row[port * 8 + 4 +: 4];
            assign row_low[port * 16 +: 16] = 16'd1 << set_row[port * 8 +: 4];
        end
    endgenerate

    // set from the group's two ports, and clear the bits that the edge before read out
    wire [EDGES-1:0] set_bit;
    wire [EDGES-1:0] clear_bit;
    wire [WORDS-1:0] word_clear;

    genvar word;
    generate
        for (word = 0; word < WORDS; word = word + 1) begin : g_clear
            assign word_clear[word] = clear_pending & (clear_addr == word);
        end
    endgenerate

    genvar edge_index;
    generate
        for (edge_index = 0; edge_index < EDGES; edge_index = edge_index + 1) begin : g_bit
            localparam GROUP = edge_index % 4;
            localparam ROW = edge_index / 4;

            wire first_port = row_high[(GROUP * 2) * 16 + ROW / 16] & row_low[(GROUP * 2) * 16 + ROW % 16];
            wire second_port = row_high[(GROUP * 2 + 1) * 16 + ROW / 16] & row_low[(GROUP * 2 + 1) * 16 + ROW % 16];

            assign set_bit[edge_index] = first_port | second_port;
            assign clear_bit[edge_index] = word_clear[edge_index / 64] & rd_data[edge_index % 64];
        end
    endgenerate

    // a set wins over a clear of the same word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            blocked <= {EDGES{1'b0}};
        else
            blocked <= set_bit | (blocked & ~clear_bit);
    end

    // read one word, zero above the vector
    wire [63:0] word_value [0:15];

    generate
        for (word = 0; word < 16; word = word + 1) begin : g_word
            if (word < WORDS) begin : g_present
                assign word_value[word] = blocked[word * 64 +: 64];
            end else begin : g_absent
                assign word_value[word] = 64'd0;
            end
        end
    endgenerate

    // Clear the read word one edge later, to keep the ports off the vector's flops. Only the bits read
    // out are cleared, so a bit set meanwhile survives, and a repeated read returns the word as cleared.
    wire repeat_read = clear_pending & (clear_addr == rd_addr);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_pending <= 1'b0;
            clear_addr <= 4'd0;
        end else begin
            clear_pending <= rd_en;
            clear_addr <= rd_addr;
        end
    end

    // Clear the read port on the clock edge
    // The read port drives the top's readout within one cycle. Cleared through
    // the reset tree, it changed 2.2 ns after the edge and missed flat timing
    // into the top's output queue, so its clear is synchronous.
    always @(posedge clk) begin
        if (!rst_n) begin
            rd_data <= 64'd0;
            rd_valid <= 1'b0;
        end else begin
            rd_valid <= rd_en;
            if (rd_en)
                rd_data <= repeat_read ? word_value[rd_addr] & ~rd_data : word_value[rd_addr];
        end
    end

    // raise done one edge after the work drains, drop it at the first read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_seen <= 1'b0;
            done <= 1'b0;
        end else begin
            end_seen <= (end_seen | end_mark) & ~rd_en;
            done <= end_seen & work_empty & ~rd_en;
        end
    end

endmodule
