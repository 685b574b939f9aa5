// Bank word buffer

module ebc_part_word_buffer #(
    parameter EDGES = 1024
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        landing,
    input  wire [62:0] read_word,
    input  wire [5:0]  taken,
    output wire [59:0] head_ids,
    output wire [5:0]  head_pending,
    output wire [2:0]  held,
    output wire        empty
);

    localparam [10:0] EDGE_LIMIT = EDGES[10:0];

    // read register word held, and its IDs taken so far
    reg         read_valid;
    reg [5:0]   read_taken;

    // older words behind it in a ring of three
    reg [1:0]   read_pointer;
    reg [1:0]   write_pointer;
    reg [1:0]   count;
    reg         from_slot;

    wire [59:0] slot_ids [0:2];
    wire [5:0]  slot_pending [0:2];

    // mark the IDs that the word carries and the vector holds
    wire [5:0] read_usable;

    genvar id;
    generate
        for (id = 0; id < 6; id = id + 1) begin : g_usable
            localparam [2:0] ID_INDEX = id;

            assign read_usable[id] = (read_word[62:60] > ID_INDEX) & ({1'b0, read_word[id * 10 +: 10]} < EDGE_LIMIT);
        end
    endgenerate

    wire [5:0] read_pending = {6{read_valid}} & read_usable & ~read_taken;

    // present the oldest word to the pickers

    assign head_ids = from_slot ? slot_ids[read_pointer] : read_word[59:0];
    assign head_pending = from_slot ? slot_pending[read_pointer] : read_pending;

    wire [5:0] remain = head_pending & ~taken;
    wire       finished = (remain == 6'd0);

    assign held = {2'b00, read_valid} + {1'b0, count};
    assign empty = ~read_valid & ~from_slot;

    // copy the read register word aside whenever a new word lands on it, and keep it only when IDs are left
    wire       capture = landing & read_valid;
    wire       pop = from_slot & finished;
    wire       push = capture & (from_slot | ~finished);
    wire [5:0] push_pending = from_slot ? read_pending : remain;

    // the reservation in list fetch leaves the write slot free whenever a word is captured
    genvar index;
    generate
        for (index = 0; index < 3; index = index + 1) begin : g_slot
            reg [59:0] ids;
            reg [5:0]  pending;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    ids <= 60'd0;
                else if (capture && write_pointer == index)
                    ids <= read_word[59:0];
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    pending <= 6'd0;
                else if (capture && write_pointer == index)
                    pending <= push_pending;
                else if (from_slot && read_pointer == index)
                    pending <= remain;
            end

            assign slot_ids[index] = ids;
            assign slot_pending[index] = pending;
        end
    endgenerate

    wire [1:0] count_next = count - {1'b0, pop} + {1'b0, push};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 2'd0;
            write_pointer <= 2'd0;
            count <= 2'd0;
            from_slot <= 1'b0;
        end else begin
            if (pop)
                read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
            if (push)
                write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
            count <= count_next;
            from_slot <= (count_next != 2'd0);
        end
    end

    // track the IDs taken from the read register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_taken <= 6'd0;
        end else if (landing) begin
            read_valid <= 1'b1;
            read_taken <= 6'd0;
        end else if (!from_slot) begin
            read_valid <= read_valid & ~finished;
            read_taken <= read_taken | taken;
        end
    end

endmodule
