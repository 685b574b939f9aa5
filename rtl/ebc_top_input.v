// Voxel input buffer and key issue

module ebc_top_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        vox_valid,
    output reg         vox_ready,
    input  wire [31:0] vox_data,
    input  wire        accept_enable,
    input  wire        drain_busy,
    input  wire [3:0]  key_credit,
    output wire        key_valid,
    output wire [17:0] key_data,
    output wire        key_end,
    output wire        vox_accept,
    output wire        frame_first,
    output wire        frame_close,
    output reg         frame_open,
    output wire        buffer_empty,
    output wire        proto_error_set
);

    reg        head_valid;
    reg        head_probe;
    reg        head_end;
    reg [17:0] head_key;
    reg        tail_valid;
    reg        tail_probe;
    reg        tail_end;
    reg [17:0] tail_key;
    reg [15:0] credits;

    // beat fields
    wire [17:0] beat_key = vox_data[17:0];
    wire        beat_marks_only = vox_data[29];
    wire        beat_start = vox_data[30];
    wire        beat_end = vox_data[31];

    // classify an accepted beat against the frame state
    assign vox_accept = vox_valid & vox_ready;
    wire   frame_live = frame_open | beat_start;
    wire   beat_probe = frame_live & ~beat_marks_only;
    wire   beat_closes = beat_end & frame_live;
    wire   beat_push = vox_accept & (beat_probe | beat_closes);
    assign frame_first = vox_accept & beat_start & ~frame_open;
    assign frame_close = vox_accept & beat_closes;

    // flag a second start, a key outside a frame and an unmatched end
    wire start_twice = beat_start & frame_open;
    wire key_outside = ~beat_marks_only & ~frame_live;
    wire end_outside = beat_end & ~frame_live;
    assign proto_error_set = vox_accept & (start_twice | key_outside | end_outside);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open <= 1'b0;
        end else if (vox_accept) begin
            frame_open <= frame_live & ~beat_end;
        end
    end

    // issue the head when every partition has room for a key
    wire credits_ready = (credits[3:0] != 4'd0) & (credits[7:4] != 4'd0) & (credits[11:8] != 4'd0) & (credits[15:12] != 4'd0);
    wire head_issue = head_valid & (credits_ready | ~head_probe);
    assign key_valid = head_issue & head_probe;
    assign key_end = head_issue & head_end;
    assign key_data = head_key;
    assign buffer_empty = ~head_valid;

    // advance the two-entry buffer
    wire head_from_tail = head_issue & tail_valid;
    wire head_from_beat = beat_push & (head_issue ? ~tail_valid : ~head_valid);
    wire tail_from_beat = beat_push & (head_issue ? tail_valid : head_valid);
    wire head_valid_next = head_issue ? (tail_valid | beat_push) : (head_valid | beat_push);
    wire tail_valid_next = head_issue ? (tail_valid & beat_push) : (tail_valid | tail_from_beat);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_probe <= 1'b0;
            head_end <= 1'b0;
            head_key <= 18'd0;
        end else begin
            head_valid <= head_valid_next;
            if (head_from_tail) begin
                head_probe <= tail_probe;
                head_end <= tail_end;
                head_key <= tail_key;
            end else if (head_from_beat) begin
                head_probe <= beat_probe;
                head_end <= beat_closes;
                head_key <= beat_key;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_valid <= 1'b0;
            tail_probe <= 1'b0;
            tail_end <= 1'b0;
            tail_key <= 18'd0;
        end else begin
            tail_valid <= tail_valid_next;
            if (tail_from_beat) begin
                tail_probe <= beat_probe;
                tail_end <= beat_closes;
                tail_key <= beat_key;
            end
        end
    end

    // keep ready registered: it needs a free entry after this edge
    // Ready counts every accepted beat as pushed and every end mark as a
    // close, whatever the frame state, so that only vox_valid and bit 31 reach
    // it from the port. A beat that is dropped costs at most one cycle of ready.
    wire ready_full = head_issue ? (tail_valid & vox_accept) : (tail_valid | (head_valid & vox_accept));
    wire ready_close = vox_accept & beat_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vox_ready <= 1'b0;
        end else begin
            vox_ready <= accept_enable & ~drain_busy & ~ready_close & ~ready_full;
        end
    end

    // count credits per partition, eight after reset
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : gen_credit
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    credits[4*p +: 4] <= 4'd8;
                end else begin
                    credits[4*p +: 4] <= credits[4*p +: 4] - {3'd0, key_valid} + {3'd0, key_credit[p]};
                end
            end
        end
    endgenerate

endmodule
