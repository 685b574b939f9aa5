// Partition hash probe

module ebc_part_hash_probe (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        issue_valid,
    input  wire [8:0]  issue_tag,
    input  wire [8:0]  issue_bucket,
    input  wire        write_hash,
    input  wire [8:0]  write_addr,
    input  wire [28:0] way0,
    input  wire [28:0] way1,
    output wire        sram_enable,
    output wire        sram_write,
    output wire [8:0]  sram_addr,
    output wire        list_valid,
    output wire [10:0] list_pointer,
    output wire [7:0]  list_last,
    output reg         hit,
    output wire [1:0]  probes_in_flight,
    output wire        empty
);

    reg       sampled_valid;
    reg [8:0] sampled_tag;
    reg       read_valid;
    reg [8:0] read_tag;

    // drive the hash SRAM pins, loads first
    assign sram_enable = write_hash | issue_valid;
    assign sram_write = write_hash;
    assign sram_addr = write_hash ? write_addr : issue_bucket;

    // carry the tag alongside the SRAM read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sampled_valid <= 1'b0;
            sampled_tag <= 9'd0;
            read_valid <= 1'b0;
            read_tag <= 9'd0;
        end else begin
            sampled_valid <= issue_valid & ~write_hash;
            sampled_tag <= issue_tag;
            read_valid <= sampled_valid;
            read_tag <= sampled_tag;
        end
    end

    assign probes_in_flight = {1'b0, sampled_valid} + {1'b0, read_valid};
    assign empty = ~sampled_valid & ~read_valid;

    // compare both ways, way 0 first
    wire hit0 = way0[0] & (way0[9:1] == read_tag);
    wire hit1 = way1[0] & (way1[9:1] == read_tag);

    assign list_valid = read_valid & (hit0 | hit1);
    assign list_pointer = hit0 ? way0[20:10] : way1[20:10];
    assign list_last = hit0 ? way0[28:21] : way1[28:21];

    // Clear the hit flag on the clock edge
    // The flag drives the top's hit counters within one cycle. Cleared through
    // the reset tree, it changed 3.4 ns after the edge and missed flat timing
    // into the counters, so its clear is synchronous, like the read port's.
    always @(posedge clk) begin
        if (!rst_n)
            hit <= 1'b0;
        else
            hit <= list_valid;
    end

endmodule
