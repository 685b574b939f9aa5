// Core event counters

module ebc_top_counters (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        count_clear,
    input  wire        key_issue,
    input  wire [3:0]  hit,
    input  wire        stall,
    input  wire        frame_first,
    input  wire        frame_drained,
    output reg  [31:0] frames,
    output reg  [31:0] voxels,
    output reg  [31:0] hits,
    output reg  [31:0] stalls,
    output reg  [31:0] frame_cycles
);

    reg [31:0] frame_timer;
    reg        stall_seen;
    reg        frame_first_seen;
    reg        frame_drained_seen;
    reg        count_clear_seen;

    // register the port-driven events ahead of the adders
    // Their clear is delayed with them, so a clear still removes exactly the
    // events of its own cycles.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall_seen <= 1'b0;
            frame_first_seen <= 1'b0;
            frame_drained_seen <= 1'b0;
            count_clear_seen <= 1'b0;
        end else begin
            stall_seen <= stall;
            frame_first_seen <= frame_first;
            frame_drained_seen <= frame_drained;
            count_clear_seen <= count_clear;
        end
    end

    // add up to four hits a cycle
    wire [2:0] hit_count = {2'd0, hit[0]} + {2'd0, hit[1]} + {2'd0, hit[2]} + {2'd0, hit[3]};

    // count events, a clear winning over the same cycle's event
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            voxels <= 32'd0;
            hits <= 32'd0;
        end else if (count_clear) begin
            voxels <= 32'd0;
            hits <= 32'd0;
        end else begin
            voxels <= voxels + {31'd0, key_issue};
            hits <= hits + {29'd0, hit_count};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frames <= 32'd0;
            stalls <= 32'd0;
        end else if (count_clear_seen) begin
            frames <= 32'd0;
            stalls <= 32'd0;
        end else begin
            frames <= frames + {31'd0, frame_drained_seen};
            stalls <= stalls + {31'd0, stall_seen};
        end
    end

    // time a frame from its first beat to its last readout beat
    // The timer restarts at 1 on the first beat, so on the last beat it holds the edge count between the two.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_timer <= 32'd0;
        end else if (frame_first_seen) begin
            frame_timer <= 32'd1;
        end else begin
            frame_timer <= frame_timer + 32'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_cycles <= 32'd0;
        end else if (count_clear_seen) begin
            frame_cycles <= 32'd0;
        end else if (frame_drained_seen) begin
            frame_cycles <= frame_timer;
        end
    end

endmodule
