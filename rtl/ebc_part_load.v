// Partition load port

module ebc_part_load (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ld_valid,
    input  wire [2:0]  ld_mem,
    input  wire [8:0]  ld_addr,
    input  wire [63:0] ld_data,
    output wire        write_hash,
    output wire [3:0]  write_bank,
    output wire        write_seed,
    output reg  [8:0]  write_addr,
    output reg  [63:0] write_data
);

    reg       write_valid;
    reg [2:0] write_memory;

    // register the load ports
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_memory <= 3'd0;
        end else begin
            write_valid <= ld_valid;
            write_memory <= ld_mem;
        end
    end

    // Leave the row and word without a reset. They reach only SRAM and seed
    // table inputs that write_valid gates, and a clear would be a path from
    // the reset tree into the SRAM pins.
    always @(posedge clk) begin
        write_addr <= ld_addr;
        write_data <= ld_data;
    end

    // decode the target memory
    assign write_hash = write_valid & (write_memory == 3'd0);
    assign write_bank[0] = write_valid & (write_memory == 3'd1);
    assign write_bank[1] = write_valid & (write_memory == 3'd2);
    assign write_bank[2] = write_valid & (write_memory == 3'd3);
    assign write_bank[3] = write_valid & (write_memory == 3'd4);
    assign write_seed = write_valid & (write_memory == 3'd5);

endmodule
