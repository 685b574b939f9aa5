// Memory BIST march controller

module ebc_top_bist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start_toggle,
    input  wire        start_allowed,
    input  wire [19:0] bist_fail,
    output reg         bist_mode,
    output reg         bist_valid,
    output reg         bist_write,
    output reg  [8:0]  bist_addr,
    output reg  [1:0]  bist_data,
    output wire        busy,
    output wire        start,
    output wire        complete,
    output reg         result_done,
    output reg         result_pass,
    output reg         result_refused,
    output reg  [19:0] result_fail
);

    localparam BIST_IDLE = 2'd0;
    localparam BIST_RUN = 2'd1;
    localparam BIST_DRAIN = 2'd2;
    localparam [2:0] LAST_ELEMENT = 3'd6;

    // Wait this many cycles after the last operation so that its compare has reached the sticky flags.
    localparam [3:0] DRAIN_CYCLES = 4'd12;

    reg       start_seen;
    reg [1:0] bist_state;
    reg [2:0] element;
    reg [2:0] step;
    reg [8:0] row;
    reg [3:0] drain_count;

    // bring the TAP's start toggle into the core domain
    wire start_level;

    ebc_sync u_start_sync (
        .clk(clk),
        .rst_n(rst_n),
        .data_in(start_toggle),
        .data_out(start_level)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_seen <= 1'b0;
        end else begin
            start_seen <= start_level;
        end
    end

    // drop a request that meets a running BIST
    // Refusing it would change the result under a set done flag when the
    // running BIST completes, while the TAP reads the result as static data.
    wire request = start_level ^ start_seen;
    assign busy = bist_state != BIST_IDLE;
    assign start = request & start_allowed;
    wire refuse = request & ~start_allowed & ~busy;

    // decode the operation of the current element and step
    reg       op_write;
    reg [1:0] op_data;
    reg [2:0] last_step;

    always @(*) begin
        case (element)
            3'd0: begin
                last_step = 3'd0;
                op_write = 1'b1;
                op_data = 2'b00;
            end
            3'd1, 3'd3: begin
                last_step = 3'd2;
                op_write = step == 3'd1;
                op_data = {1'b0, step != 3'd0};
            end
            3'd2, 3'd4: begin
                last_step = 3'd2;
                op_write = step == 3'd1;
                op_data = {1'b0, step == 3'd0};
            end
            3'd5: begin
                last_step = 3'd0;
                op_write = 1'b0;
                op_data = 2'b00;
            end
            // write C, write ~C, read ~C, write C, read C
            default: begin
                last_step = 3'd4;
                op_write = (step != 3'd2) & (step != 3'd4);
                op_data = {1'b1, (step == 3'd1) | (step == 3'd2)};
            end
        endcase
    end

    wire descending = (element == 3'd3) | (element == 3'd4);
    wire step_done = step == last_step;
    wire row_done = row == 9'd511;
    wire march_done = step_done & row_done & (element == LAST_ELEMENT);
    wire drain_done = drain_count == DRAIN_CYCLES - 4'd1;
    assign complete = (bist_state == BIST_DRAIN) & drain_done;

    // sequence the march, one operation a cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_state <= BIST_IDLE;
            element <= 3'd0;
            step <= 3'd0;
            row <= 9'd0;
            drain_count <= 4'd0;
        end else begin
            case (bist_state)
                BIST_IDLE: begin
                    if (start) begin
                        bist_state <= BIST_RUN;
                        element <= 3'd0;
                        step <= 3'd0;
                        row <= 9'd0;
                    end
                end
                BIST_RUN: begin
                    if (march_done) begin
                        bist_state <= BIST_DRAIN;
                        drain_count <= 4'd0;
                    end
                    if (!step_done) begin
                        step <= step + 3'd1;
                    end else begin
                        step <= 3'd0;
                        row <= row + 9'd1;
                        if (row_done) begin
                            element <= element + 3'd1;
                        end
                    end
                end
                default: begin
                    drain_count <= drain_count + 4'd1;
                    if (drain_done) begin
                        bist_state <= BIST_IDLE;
                    end
                end
            endcase
        end
    end

    // register the broadcast to the partitions
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_mode <= 1'b0;
            bist_valid <= 1'b0;
            bist_write <= 1'b0;
            bist_addr <= 9'd0;
            bist_data <= 2'd0;
        end else begin
            if (start) begin
                bist_mode <= 1'b1;
            end else if (complete) begin
                bist_mode <= 1'b0;
            end
            bist_valid <= bist_state == BIST_RUN;
            if (bist_state == BIST_RUN) begin
                bist_write <= op_write;
                bist_addr <= descending ? ~row : row;
                bist_data <= op_data;
            end
        end
    end

    // hold the result static until the next request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_done <= 1'b0;
            result_pass <= 1'b0;
            result_refused <= 1'b0;
            result_fail <= 20'd0;
        end else if (complete) begin
            result_done <= 1'b1;
            result_pass <= ~|bist_fail;
            result_refused <= 1'b0;
            result_fail <= bist_fail;
        end else if (refuse) begin
            result_done <= 1'b1;
            result_pass <= 1'b0;
            result_refused <= 1'b1;
            result_fail <= 20'd0;
        end else if (start) begin
            result_done <= 1'b0;
            result_pass <= 1'b0;
            result_refused <= 1'b0;
            result_fail <= 20'd0;
        end
    end

endmodule
