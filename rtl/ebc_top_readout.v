// Blocked-edge drain sequencer

module ebc_top_readout #(
    parameter WORDS = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         frame_close,
    input  wire         frame_drained,
    input  wire [3:0]   part_done,
    input  wire [255:0] part_rd_data,
    input  wire [3:0]   part_rd_valid,
    input  wire [1:0]   kept_count,
    output reg  [3:0]   rd_en,
    output reg  [3:0]   rd_addr,
    output wire         word_push,
    output wire [63:0]  word_in,
    output reg          word_last,
    output wire         drain_busy
);

    localparam DRAIN_IDLE = 2'd0;
    localparam DRAIN_WAIT = 2'd1;
    localparam DRAIN_READ = 2'd2;
    localparam DRAIN_FLUSH = 2'd3;
    localparam integer LAST_INDEX = WORDS - 1;
    localparam [3:0] LAST_WORD = LAST_INDEX[3:0];

    reg [1:0] drain_state;
    reg       all_done;
    reg [1:0] read_part;
    reg [3:0] read_word;
    reg       issued_last;
    reg [3:0] fetched;

    // register the partitions' done flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            all_done <= 1'b0;
        end else begin
            all_done <= &part_done;
        end
    end

    // select the fetched word, qualified by the partition's own valid
    wire [3:0] fetched_select = fetched & part_rd_valid;
    assign word_in = ({64{fetched_select[0]}} & part_rd_data[63:0]) | ({64{fetched_select[1]}} & part_rd_data[127:64]) | ({64{fetched_select[2]}} & part_rd_data[191:128]) | ({64{fetched_select[3]}} & part_rd_data[255:192]);
    assign word_push = |fetched;

    // issue a read only when the queue has room for every word in flight
    wire [2:0] queue_load = {1'b0, kept_count} + {2'd0, |rd_en} + {2'd0, word_push};
    wire       queue_room = queue_load < 3'd3;
    wire       reading = (drain_state == DRAIN_READ) | ((drain_state == DRAIN_WAIT) & all_done);
    wire       issue = reading & queue_room;
    wire       issue_last = (read_part == 2'd3) & (read_word == LAST_WORD);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_state <= DRAIN_IDLE;
        end else begin
            case (drain_state)
                DRAIN_IDLE: begin
                    if (frame_close) begin
                        drain_state <= DRAIN_WAIT;
                    end
                end
                DRAIN_WAIT: begin
                    if (issue) begin
                        drain_state <= DRAIN_READ;
                    end
                end
                DRAIN_READ: begin
                    if (issue & issue_last) begin
                        drain_state <= DRAIN_FLUSH;
                    end
                end
                default: begin
                    if (frame_drained) begin
                        drain_state <= DRAIN_IDLE;
                    end
                end
            endcase
        end
    end

    assign drain_busy = drain_state != DRAIN_IDLE;

    // step through partition 0 to 3, lowest word first
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_part <= 2'd0;
            read_word <= 4'd0;
        end else if (issue) begin
            if (read_word == LAST_WORD) begin
                read_word <= 4'd0;
                read_part <= read_part + 2'd1;
            end else begin
                read_word <= read_word + 4'd1;
            end
        end
    end

    // drive the read request and track the words in flight
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en <= 4'd0;
            rd_addr <= 4'd0;
            issued_last <= 1'b0;
            fetched <= 4'd0;
            word_last <= 1'b0;
        end else begin
            rd_en <= issue ? (4'd1 << read_part) : 4'd0;
            if (issue) begin
                rd_addr <= read_word;
            end
            issued_last <= issue & issue_last;
            fetched <= rd_en;
            word_last <= issued_last;
        end
    end

endmodule
