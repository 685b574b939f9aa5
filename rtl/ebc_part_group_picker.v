// Edge group set-port picker

module ebc_part_group_picker (
    input  wire [23:0]  candidate,
    input  wire [191:0] row,
    input  wire [15:0]  ahead,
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

    // then combine across the banks served ahead of each bank
    wire [3:0] lower_one;
    wire [3:0] lower_two;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_combine
            wire [3:0] leading = {ahead[12 + bank], ahead[8 + bank], ahead[4 + bank], ahead[bank]} & ~(4'd1 << bank);
            wire [3:0] rival = bank_one & leading;

            assign lower_one[bank] = |rival;
            assign lower_two[bank] = (|(bank_two & leading)) | (rival[0] & rival[1]) | (rival[0] & rival[2]) | (rival[0] & rival[3]) | (rival[1] & rival[2]) | (rival[1] & rival[3]) | (rival[2] & rival[3]);

            assign first[bank * 6 +: 6] = local_first[bank * 6 +: 6] & {6{~lower_one[bank]}};
            assign second[bank * 6 +: 6] = (local_second[bank * 6 +: 6] & {6{~lower_one[bank]}}) | (local_first[bank * 6 +: 6] & {6{lower_one[bank] & ~lower_two[bank]}});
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
