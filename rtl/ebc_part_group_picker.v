// Edge group set-port picker

module ebc_part_group_picker #(
    parameter FIRST_BANK = 0
) (
    input  wire [23:0]  candidate,
    input  wire [191:0] row,
    output wire         first_valid,
    output wire [7:0]   first_row,
    output wire         second_valid,
    output wire [7:0]   second_row,
    output wire [23:0]  picked
);

    wire [23:0] first;
    wire [23:0] second;
    wire [3:0]  bank_one;
    wire [3:0]  bank_two;
    wire [23:0] local_first;
    wire [23:0] local_second;

    // find the lowest two candidates within each bank's six IDs
    genvar bank;
    genvar index;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wire [5:0] local_candidate = candidate[bank * 6 +: 6];
            wire [5:0] seen_one;
            wire [5:0] seen_two;

            for (index = 0; index < 6; index = index + 1) begin : g_prefix
                if (index == 0) begin : g_lowest
                    assign seen_one[index] = 1'b0;
                    assign seen_two[index] = 1'b0;
                end else begin : g_above
                    assign seen_one[index] = |local_candidate[index - 1:0];
                    assign seen_two[index] = |(local_candidate[index - 1:0] & seen_one[index - 1:0]);
                end

                assign local_first[bank * 6 + index] = local_candidate[index] & ~seen_one[index];
                assign local_second[bank * 6 + index] = local_candidate[index] & seen_one[index] & ~seen_two[index];
            end

            assign bank_one[bank] = |local_candidate;
            assign bank_two[bank] = |local_second[bank * 6 +: 6];
        end
    endgenerate

    // then combine across the banks in turn from FIRST_BANK
    wire [3:0] turn_one;
    wire [3:0] turn_two;
    wire [3:0] turn_lower_one;
    wire [3:0] turn_lower_two;

    assign turn_lower_one[0] = 1'b0;
    assign turn_lower_two[0] = 1'b0;
    assign turn_lower_one[1] = turn_one[0];
    assign turn_lower_two[1] = turn_two[0];
    assign turn_lower_one[2] = turn_one[0] | turn_one[1];
    assign turn_lower_two[2] = turn_two[0] | turn_two[1] | (turn_one[0] & turn_one[1]);
    assign turn_lower_one[3] = turn_one[0] | turn_one[1] | turn_one[2];
    assign turn_lower_two[3] = turn_two[0] | turn_two[1] | turn_two[2] | (turn_one[0] & turn_one[1]) | (turn_one[0] & turn_one[2]) | (turn_one[1] & turn_one[2]);

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_combine
            localparam TURN = (bank + 4 - FIRST_BANK) % 4;

            assign turn_one[TURN] = bank_one[bank];
            assign turn_two[TURN] = bank_two[bank];

            assign first[bank * 6 +: 6] = local_first[bank * 6 +: 6] & {6{~turn_lower_one[TURN]}};
            assign second[bank * 6 +: 6] = (local_second[bank * 6 +: 6] & {6{~turn_lower_one[TURN]}}) | (local_first[bank * 6 +: 6] & {6{turn_lower_one[TURN] & ~turn_lower_two[TURN]}});
        end
    endgenerate

    assign first_valid = |first;
    assign second_valid = |second;
    assign picked = first | second;

    // select the rows of the two picks
    reg [7:0] first_select;
    reg [7:0] second_select;
    integer select_index;

    always @(*) begin
        first_select = 8'd0;
        second_select = 8'd0;
        for (select_index = 0; select_index < 24; select_index = select_index + 1) begin
            first_select = first_select | ({8{first[select_index]}} & row[select_index * 8 +: 8]);
            second_select = second_select | ({8{second[select_index]}} & row[select_index * 8 +: 8]);
        end
    end

    assign first_row = first_select;
    assign second_row = second_select;

endmodule
