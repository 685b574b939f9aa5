// Partition list fetch

module ebc_part_list_fetch (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        list_valid,
    input  wire [10:0] list_pointer,
    input  wire [7:0]  list_last,
    input  wire [1:0]  probes_in_flight,
    input  wire [11:0] words_held,
    input  wire [3:0]  write_bank,
    input  wire [8:0]  write_addr,
    output wire        probe_room,
    output wire [3:0]  bank_enable,
    output wire [3:0]  bank_write,
    output wire [35:0] bank_addr,
    output reg  [3:0]  bank_landing,
    output wire        empty
);

    // words left and next row of context c on bank b, at [(c * 4 + b) * 7] and [(c * 4 + b) * 9]
    reg [7:0]   context_valid;
    reg [223:0] context_count;
    reg [287:0] context_row;

    // age bit c * (c - 1) / 2 + j is set when context j (j < c) is older than context c
    reg [27:0]  age;

    reg [3:0]   address_valid;
    reg [35:0]  address_row;

    wire [3:0]  new_wanted;
    wire [3:0]  new_more;
    wire [27:0] new_words;
    wire [35:0] new_row;

    // place the new list's words on the banks
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_new
            localparam [1:0] BANK_INDEX = bank;

            // the borrow is set when the bank's first word lies in the next row
            wire [2:0] offset = {1'b0, BANK_INDEX} - {1'b0, list_pointer[1:0]};
            wire [5:0] later_words = list_last[7:2] - {5'd0, list_last[1:0] < offset[1:0]};

            // compare the low bits only, to keep the long count off the allocation path
            assign new_wanted[bank] = list_valid & ((|list_last[7:2]) | (offset[1:0] <= list_last[1:0]));
            assign new_more[bank] = list_valid & ((|list_last[7:3]) | ((list_last[7:2] == 6'd1) & (offset[1:0] <= list_last[1:0])));
            assign new_words[bank * 7 +: 7] = {1'b0, later_words} + 7'd1;
            assign new_row[bank * 9 +: 9] = list_pointer[10:2] + {8'd0, offset[2]};
        end
    endgenerate

    // expand the ages into a full order
    reg [63:0] older;
    integer order_first;
    integer order_second;

    always @(*) begin
        for (order_second = 0; order_second < 8; order_second = order_second + 1) begin
            for (order_first = 0; order_first < 8; order_first = order_first + 1) begin
                if (order_first < order_second)
                    older[order_first * 8 + order_second] = age[order_second * (order_second - 1) / 2 + order_first];
                else if (order_first > order_second)
                    older[order_first * 8 + order_second] = ~age[order_first * (order_first - 1) / 2 + order_second];
                else
                    older[order_first * 8 + order_second] = 1'b0;
            end
        end
    end

    // count the words of each bank that are read or held, so that a read is issued only with a place for its word
    reg [11:0] reserved;
    integer reserve_bank;

    always @(*) begin
        for (reserve_bank = 0; reserve_bank < 4; reserve_bank = reserve_bank + 1)
            reserved[reserve_bank * 3 +: 3] = words_held[reserve_bank * 3 +: 3] + {2'd0, address_valid[reserve_bank]} + {2'd0, bank_landing[reserve_bank]};
    end

    // serve the oldest context on each bank, the new list only on a bank no context wants
    reg [31:0] request;
    reg [31:0] grant;
    reg [3:0]  any_request;
    reg [3:0]  bank_open;
    reg [3:0]  new_grant;
    reg [3:0]  address_next_valid;
    reg [35:0] address_next_row;
    reg        blocked;
    reg [8:0]  row_select;
    integer arbiter_bank;
    integer arbiter_context;
    integer arbiter_rival;

    always @(*) begin
        for (arbiter_bank = 0; arbiter_bank < 4; arbiter_bank = arbiter_bank + 1) begin
            bank_open[arbiter_bank] = ~reserved[arbiter_bank * 3 + 2];
            for (arbiter_context = 0; arbiter_context < 8; arbiter_context = arbiter_context + 1)
                request[arbiter_bank * 8 + arbiter_context] = context_valid[arbiter_context] & (context_count[(arbiter_context * 4 + arbiter_bank) * 7 +: 7] != 7'd0);
            any_request[arbiter_bank] = |request[arbiter_bank * 8 +: 8];
            new_grant[arbiter_bank] = bank_open[arbiter_bank] & new_wanted[arbiter_bank] & ~any_request[arbiter_bank];
            row_select = new_grant[arbiter_bank] ? new_row[arbiter_bank * 9 +: 9] : 9'd0;
            for (arbiter_context = 0; arbiter_context < 8; arbiter_context = arbiter_context + 1) begin
                blocked = 1'b0;
                for (arbiter_rival = 0; arbiter_rival < 8; arbiter_rival = arbiter_rival + 1)
                    blocked = blocked | (request[arbiter_bank * 8 + arbiter_rival] & older[arbiter_rival * 8 + arbiter_context]);
                grant[arbiter_bank * 8 + arbiter_context] = bank_open[arbiter_bank] & request[arbiter_bank * 8 + arbiter_context] & ~blocked;
                row_select = row_select | ({9{grant[arbiter_bank * 8 + arbiter_context]}} & context_row[(arbiter_context * 4 + arbiter_bank) * 9 +: 9]);
            end
            address_next_valid[arbiter_bank] = new_grant[arbiter_bank] | (|grant[arbiter_bank * 8 +: 8]);
            address_next_row[arbiter_bank * 9 +: 9] = row_select;
        end
    end

    // step every granted context to its next word
    reg [223:0] count_next;
    reg [287:0] row_next;
    reg [7:0]   context_busy;
    integer step_context;
    integer step_bank;

    always @(*) begin
        for (step_context = 0; step_context < 8; step_context = step_context + 1) begin
            context_busy[step_context] = 1'b0;
            for (step_bank = 0; step_bank < 4; step_bank = step_bank + 1) begin
                count_next[(step_context * 4 + step_bank) * 7 +: 7] = context_count[(step_context * 4 + step_bank) * 7 +: 7] - {6'd0, grant[step_bank * 8 + step_context]};
                row_next[(step_context * 4 + step_bank) * 9 +: 9] = context_row[(step_context * 4 + step_bank) * 9 +: 9] + {8'd0, grant[step_bank * 8 + step_context]};
                context_busy[step_context] = context_busy[step_context] | (count_next[(step_context * 4 + step_bank) * 7 +: 7] != 7'd0);
            end
            context_busy[step_context] = context_busy[step_context] & context_valid[step_context];
        end
    end

    // give a context to a new list with words left over
    reg [27:0] new_remaining;
    reg [35:0] new_next_row;
    reg        needs_context;
    reg [7:0]  allocate;
    reg        free_seen;
    integer new_bank;
    integer free_context;

    always @(*) begin
        needs_context = 1'b0;
        for (new_bank = 0; new_bank < 4; new_bank = new_bank + 1) begin
            new_remaining[new_bank * 7 +: 7] = new_wanted[new_bank] ? new_words[new_bank * 7 +: 7] - {6'd0, new_grant[new_bank]} : 7'd0;
            new_next_row[new_bank * 9 +: 9] = new_row[new_bank * 9 +: 9] + {8'd0, new_grant[new_bank]};
            needs_context = needs_context | (new_wanted[new_bank] & (new_more[new_bank] | ~new_grant[new_bank]));
        end
        free_seen = 1'b0;
        for (free_context = 0; free_context < 8; free_context = free_context + 1) begin
            allocate[free_context] = needs_context & ~context_valid[free_context] & ~free_seen;
            free_seen = free_seen | ~context_valid[free_context];
        end
    end

    // update the contexts and their ages
    reg [7:0]   valid_update;
    reg [223:0] count_update;
    reg [287:0] row_update;
    reg [27:0]  age_update;
    integer update_context;
    integer update_bank;
    integer update_older;

    always @(*) begin
        valid_update = context_busy | allocate;
        count_update = count_next;
        row_update = row_next;
        age_update = age;
        for (update_context = 0; update_context < 8; update_context = update_context + 1) begin
            for (update_bank = 0; update_bank < 4; update_bank = update_bank + 1) begin
                if (allocate[update_context]) begin
                    count_update[(update_context * 4 + update_bank) * 7 +: 7] = new_remaining[update_bank * 7 +: 7];
                    row_update[(update_context * 4 + update_bank) * 9 +: 9] = new_next_row[update_bank * 9 +: 9];
                end
            end
            for (update_older = 0; update_older < update_context; update_older = update_older + 1) begin
                if (allocate[update_context])
                    age_update[update_context * (update_context - 1) / 2 + update_older] = 1'b1;
                else if (allocate[update_older])
                    age_update[update_context * (update_context - 1) / 2 + update_older] = 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            context_valid <= 8'd0;
            context_count <= 224'd0;
            context_row <= 288'd0;
            age <= 28'd0;
        end else begin
            context_valid <= valid_update;
            context_count <= count_update;
            context_row <= row_update;
            age <= age_update;
        end
    end

    // load the bank address registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address_valid <= 4'd0;
            address_row <= 36'd0;
            bank_landing <= 4'd0;
        end else begin
            address_valid <= address_next_valid;
            address_row <= address_next_row;
            bank_landing <= address_valid & ~write_bank;
        end
    end

    // drive the bank SRAM pins, loads first
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_pins
            assign bank_enable[bank] = write_bank[bank] | address_valid[bank];
            assign bank_write[bank] = write_bank[bank];
            assign bank_addr[bank * 9 +: 9] = write_bank[bank] ? write_addr : address_row[bank * 9 +: 9];
        end
    endgenerate

    // admit a probe only while a context is sure to be free for it
    reg [3:0] contexts_owed;
    integer owed_context;

    always @(*) begin
        contexts_owed = {2'b00, probes_in_flight};
        for (owed_context = 0; owed_context < 8; owed_context = owed_context + 1)
            contexts_owed = contexts_owed + {3'd0, context_valid[owed_context]};
    end

    assign probe_room = (contexts_owed < 4'd8);
    assign empty = (context_valid == 8'd0) & (address_valid == 4'd0) & (bank_landing == 4'd0);

endmodule
