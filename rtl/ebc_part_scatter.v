// Partition scatter-merge

module ebc_part_scatter #(
    parameter EDGES = 1024
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   bank_landing,
    input  wire [251:0] bank_word,
    output reg  [7:0]   set_valid,
    output reg  [63:0]  set_row,
    output wire [11:0]  words_held,
    output wire         empty
);

    wire [239:0] head_ids;
    wire [23:0]  head_pending;
    wire [23:0]  taken;
    wire [3:0]   buffer_empty;

    // buffer the words of each bank
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            ebc_part_word_buffer #(
                .EDGES(EDGES)
            ) u_word_buffer (
                .clk(clk),
                .rst_n(rst_n),
                .landing(bank_landing[bank]),
                .read_word(bank_word[bank * 63 +: 63]),
                .taken(taken[bank * 6 +: 6]),
                .head_ids(head_ids[bank * 60 +: 60]),
                .head_pending(head_pending[bank * 6 +: 6]),
                .held(words_held[bank * 3 +: 3]),
                .empty(buffer_empty[bank])
            );
        end
    endgenerate

    // split the head IDs into group and row
    wire [191:0] id_row;
    wire [47:0]  id_group;

    genvar id;
    generate
        for (id = 0; id < 24; id = id + 1) begin : g_split
            assign id_group[id * 2 +: 2] = head_ids[id * 10 +: 2];
            assign id_row[id * 8 +: 8] = head_ids[id * 10 + 2 +: 8];
        end
    endgenerate

    // pick two IDs of each group
    wire [7:0]  pick_valid;
    wire [63:0] pick_row;
    wire [95:0] picked;

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_group
            localparam [1:0] GROUP_INDEX = group;

            wire [23:0] candidate;

            for (id = 0; id < 24; id = id + 1) begin : g_candidate
                assign candidate[id] = head_pending[id] & (id_group[id * 2 +: 2] == GROUP_INDEX);
            end

            // Start each group's picker at its own bank, so that no bank comes
            // last in every group. With one order for all groups the first
            // bank's words of a long list took both ports of their groups
            // while the other banks' head words waited.
            ebc_part_group_picker #(
                .FIRST_BANK(group)
            ) u_picker (
                .candidate(candidate),
                .row(id_row),
                .first_valid(pick_valid[group * 2]),
                .first_row(pick_row[group * 16 +: 8]),
                .second_valid(pick_valid[group * 2 + 1]),
                .second_row(pick_row[group * 16 + 8 +: 8]),
                .picked(picked[group * 24 +: 24])
            );
        end
    endgenerate

    assign taken = picked[23:0] | picked[47:24] | picked[71:48] | picked[95:72];

    // load the set-port registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            set_valid <= 8'd0;
            set_row <= 64'd0;
        end else begin
            set_valid <= pick_valid;
            set_row <= pick_row;
        end
    end

    assign empty = (set_valid == 8'd0) & (&buffer_empty);

endmodule
