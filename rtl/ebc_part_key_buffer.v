// Partition key buffer

module ebc_part_key_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        key_valid,
    input  wire [17:0] key_data,
    input  wire        key_end,
    input  wire        write_seed,
    input  wire [5:0]  seed_addr,
    input  wire [8:0]  seed_data,
    input  wire        probe_room,
    output wire        issue_valid,
    output wire [8:0]  issue_tag,
    output wire [8:0]  issue_bucket,
    output reg         key_credit,
    output reg         end_mark,
    output wire        empty
);

    reg        port_valid;
    reg [17:0] port_key;
    reg        occupied;
    reg [2:0]  write_pointer;
    reg [2:0]  read_pointer;
    reg [3:0]  count;

    wire [8:0]  seed [0:63];
    wire [26:0] entry [0:7];

    // register the key ports
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            end_mark <= 1'b0;
        end else begin
            port_valid <= key_valid;
            end_mark <= key_end;
        end
    end

    // Leave the key without a reset. It selects the seed and forms the hash
    // SRAM address, and port_valid alone decides whether it is used.
    always @(posedge clk)
        port_key <= key_data;

    // hold the seed table in flops
    genvar index;
    generate
        for (index = 0; index < 64; index = index + 1) begin : g_seed
            reg [8:0] value;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    value <= 9'd0;
                else if (write_seed && seed_addr == index)
                    value <= seed_data;
            end

            assign seed[index] = value;
        end
    endgenerate

    // look up the seed as the key arrives, so that a buffered key waits with its seed
    // The seed's product is formed after the issue multiplexer, which keeps it
    // off the path from the seed table into the buffer.
    wire [8:0]  port_seed = seed[port_key[17:12]];
    wire [26:0] port_entry = {port_key, port_seed};

    // issue the oldest key, bypassing an empty buffer
    wire push = port_valid & (occupied | ~probe_room);
    wire pop = occupied & probe_room;

    wire [26:0] issue_entry = occupied ? entry[read_pointer] : port_entry;
    wire [8:0]  issue_seed = issue_entry[8:0];

    // multiply the seed by {1, key[11:9]} in GF(2^9), x^9 = x^4 + 1
    wire [8:0] seed_x1 = {issue_seed[7:0], 1'b0} ^ {4'd0, issue_seed[8], 3'd0, issue_seed[8]};
    wire [8:0] seed_x2 = {seed_x1[7:0], 1'b0} ^ {4'd0, seed_x1[8], 3'd0, seed_x1[8]};
    wire [8:0] seed_x3 = {seed_x2[7:0], 1'b0} ^ {4'd0, seed_x2[8], 3'd0, seed_x2[8]};
    wire [8:0] seed_product = seed_x3 ^ ({9{issue_entry[18]}} & issue_seed) ^ ({9{issue_entry[19]}} & seed_x1) ^ ({9{issue_entry[20]}} & seed_x2);

    assign issue_valid = probe_room & (occupied | port_valid);
    assign issue_tag = issue_entry[26:18];
    assign issue_bucket = issue_entry[17:9] ^ seed_product;
    assign empty = ~port_valid & ~occupied;

    // hold up to eight keys
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_entry
            reg [26:0] value;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    value <= 27'd0;
                else if (push && write_pointer == index)
                    value <= port_entry;
            end

            assign entry[index] = value;
        end
    endgenerate

    wire [3:0] count_next = count + {3'd0, push} - {3'd0, pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
            occupied <= 1'b0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 3'd1;
            if (pop)
                read_pointer <= read_pointer + 3'd1;
            count <= count_next;
            occupied <= (count_next != 4'd0);
        end
    end

    // return one credit for each key that leaves
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            key_credit <= 1'b0;
        else
            key_credit <= issue_valid;
    end

endmodule
