// Blocked-edge output queue

module ebc_top_output_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        word_push,
    input  wire [63:0] word_in,
    input  wire        word_last,
    output wire [1:0]  kept_count,
    output wire        blk_valid,
    input  wire        blk_ready,
    output wire [63:0] blk_data,
    output wire        blk_last,
    output wire        frame_drained
);

    reg [2:0]  slot_valid;
    reg [2:0]  slot_last;
    reg [63:0] slot0_data;
    reg [63:0] slot1_data;
    reg [63:0] slot2_data;

    // count the words left after this cycle's pop
    wire       slot_pop = slot_valid[0] & blk_ready;
    wire [2:0] kept_valid = slot_pop ? {1'b0, slot_valid[2:1]} : slot_valid;
    assign kept_count = {1'b0, kept_valid[0]} + {1'b0, kept_valid[1]} + {1'b0, kept_valid[2]};

    // shift on a pop and fill the first free slot
    // A last flag moves down only with a valid word, so blk_last is never left set on an empty slot.
    wire [2:0] push_slot = {3{word_push}} & ~kept_valid & {kept_valid[1:0], 1'b1};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 3'd0;
            slot_last <= 3'd0;
        end else begin
            slot_valid <= kept_valid | push_slot;
            slot_last[0] <= push_slot[0] ? word_last : (slot_pop ? slot_last[1] & slot_valid[1] : slot_last[0]);
            slot_last[1] <= push_slot[1] ? word_last : (slot_pop ? slot_last[2] & slot_valid[2] : slot_last[1]);
            slot_last[2] <= push_slot[2] ? word_last : slot_last[2];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot0_data <= 64'd0;
            slot1_data <= 64'd0;
            slot2_data <= 64'd0;
        end else begin
            if (push_slot[0]) begin
                slot0_data <= word_in;
            end else if (slot_pop) begin
                slot0_data <= slot1_data;
            end
            if (push_slot[1]) begin
                slot1_data <= word_in;
            end else if (slot_pop) begin
                slot1_data <= slot2_data;
            end
            if (push_slot[2]) begin
                slot2_data <= word_in;
            end
        end
    end

    assign blk_valid = slot_valid[0];
    assign blk_data = slot0_data;
    assign blk_last = slot_last[0];
    assign frame_drained = slot_pop & slot_last[0];

endmodule
