// SRAM model with injected faults

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    reg [63:0] memory [0:511];
    reg [63:0] read_data;

    // fault selection
    reg [8*16-1:0]  fault_name;
    reg [8*64-1:0]  fault_path;
    reg [8*128-1:0] own_path;
    integer fault_row;
    integer fault_bit;
    integer fault_row2;
    integer fault_bit2;
    reg     active;

    // true when text holds pattern, both right-aligned strings
    function automatic contains(input [8*128-1:0] text, input [8*64-1:0] pattern);
        integer text_length;
        integer pattern_length;
        integer start;
        integer k;
        reg     same;
        begin
            text_length = 0;
            pattern_length = 0;
            for (k = 0; k < 128; k = k + 1)
                if (text[8*k +: 8] != 8'd0)
                    text_length = k + 1;
            for (k = 0; k < 64; k = k + 1)
                if (pattern[8*k +: 8] != 8'd0)
                    pattern_length = k + 1;
            contains = 1'b0;
            if (pattern_length > 0)
                for (start = 0; start + pattern_length <= text_length; start = start + 1) begin
                    same = 1'b1;
                    for (k = 0; k < pattern_length; k = k + 1)
                        if (text[8*(start + k) +: 8] != pattern[8*k +: 8])
                            same = 1'b0;
                    if (same)
                        contains = 1'b1;
                end
        end
    endfunction

    integer i;

    initial begin
        fault_name = "none";
        fault_path = "";
        fault_row = 0;
        fault_bit = 0;
        fault_row2 = 1;
        fault_bit2 = 0;
        if (!$value$plusargs("fault=%s", fault_name))
            fault_name = "none";
        if (!$value$plusargs("fault_path=%s", fault_path))
            fault_path = "";
        if (!$value$plusargs("fault_row=%d", fault_row))
            fault_row = 0;
        if (!$value$plusargs("fault_bit=%d", fault_bit))
            fault_bit = 0;
        if (!$value$plusargs("fault_row2=%d", fault_row2))
            fault_row2 = 1;
        if (!$value$plusargs("fault_bit2=%d", fault_bit2))
            fault_bit2 = 0;
        $sformat(own_path, "%m");
        active = (fault_name != "none") && contains(own_path, fault_path);
        if (active)
            $display("fault %0s in %0s: row %0d bit %0d, row2 %0d bit2 %0d", fault_name, own_path,
                     fault_row, fault_bit, fault_row2, fault_bit2);
        for (i = 0; i < 512; i = i + 1)
            memory[i] = 64'd0;
        read_data = 64'd0;
    end

    // port selection as in the kit model
    wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [63:0] write_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [63:0] bit_mask = A_BIST_EN ? A_BIST_BM : A_BM;
    wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
    wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

    // decoder faults: row2 reaches the row of fault_row, or fault_row reaches none
    function automatic integer row_of(input [8:0] address_in);
        begin
            row_of = address_in;
            if (active && fault_name == "af_alias" && address_in == fault_row2)
                row_of = fault_row;
            if (active && fault_name == "af_none" && address_in == fault_row)
                row_of = -1;
        end
    endfunction

    // cell faults on the stored word
    function automatic [63:0] stored(input integer row, input [63:0] old_word, input [63:0] new_word);
        reg [63:0] word;
        begin
            word = new_word;
            if (active && row == fault_row) begin
                if (fault_name == "sa0")
                    word[fault_bit] = 1'b0;
                if (fault_name == "sa1")
                    word[fault_bit] = 1'b1;
                if (fault_name == "tf_up" && !old_word[fault_bit] && new_word[fault_bit])
                    word[fault_bit] = 1'b0;
                if (fault_name == "tf_down" && old_word[fault_bit] && !new_word[fault_bit])
                    word[fault_bit] = 1'b1;
                if (fault_name == "cf_intra" && !old_word[fault_bit] && new_word[fault_bit])
                    word[fault_bit + 1] = 1'b1;
                if (fault_name == "cf_far" && !old_word[fault_bit] && new_word[fault_bit])
                    word[fault_bit2] = 1'b1;
                if (fault_name == "cf_up0" && !old_word[fault_bit] && new_word[fault_bit])
                    word[fault_bit2] = 1'b0;
                if (fault_name == "cf_up1" && !old_word[fault_bit] && new_word[fault_bit])
                    word[fault_bit2] = 1'b1;
                if (fault_name == "cf_down0" && old_word[fault_bit] && !new_word[fault_bit])
                    word[fault_bit2] = 1'b0;
                if (fault_name == "cf_down1" && old_word[fault_bit] && !new_word[fault_bit])
                    word[fault_bit2] = 1'b1;
            end
            stored = word;
        end
    endfunction

    integer row;
    reg [63:0] old_word;
    reg [63:0] new_word;

    always @(posedge clock) begin
        if (enable && (write || read)) begin
            row = row_of(address);
            if (row >= 0) begin
                old_word = memory[row];
                if (write) begin
                    new_word = stored(row, old_word, (old_word & ~bit_mask) | (write_data & bit_mask));
                    memory[row] = new_word;

                    // inversion coupling: a rising aggressor bit flips the victim in row2
                    if (active && fault_name == "cf_inter" && row == fault_row
                        && !old_word[fault_bit] && new_word[fault_bit])
                        memory[fault_row2][fault_bit2] = ~memory[fault_row2][fault_bit2];
                    if (read)
                        read_data <= memory[row];
                end else begin
                    read_data <= stored(row, old_word, old_word);
                end
            end
        end
    end

    assign A_DOUT = read_data;

endmodule
