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

    // add up to four hits a cycle
    wire [2:0] hit_count = {2'd0, hit[0]} + {2'd0, hit[1]} + {2'd0, hit[2]} + {2'd0, hit[3]};

    // count events, a clear winning over the same cycle's event
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frames <= 32'd0;
            voxels <= 32'd0;
            hits <= 32'd0;
            stalls <= 32'd0;
        end else if (count_clear) begin
            frames <= 32'd0;
            voxels <= 32'd0;
            hits <= 32'd0;
            stalls <= 32'd0;
        end else begin
            frames <= frames + {31'd0, frame_drained};
            voxels <= voxels + {31'd0, key_issue};
            hits <= hits + {29'd0, hit_count};
            stalls <= stalls + {31'd0, stall};
        end
    end

    // time a frame from its first beat to its last readout beat
    // The timer restarts at 1 on the first beat, so on the last beat it holds the edge count between the two.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_timer <= 32'd0;
        end else if (frame_first) begin
            frame_timer <= 32'd1;
        end else begin
            frame_timer <= frame_timer + 32'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_cycles <= 32'd0;
        end else if (count_clear) begin
            frame_cycles <= 32'd0;
        end else if (frame_drained) begin
            frame_cycles <= frame_timer;
        end
    end

endmodule
