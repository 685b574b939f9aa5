// Core mode copies and status flags

module ebc_top_core_control (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       cfg_reset_n,
    input  wire       ctrl_run_en,
    input  wire       ctrl_load_mode,
    input  wire [2:0] status_clear,
    input  wire       frame_open,
    input  wire       drain_busy,
    input  wire       buffer_empty,
    input  wire       vox_accept,
    input  wire       bist_busy,
    input  wire       bist_start,
    input  wire       bist_complete,
    input  wire       proto_error_set,
    input  wire       load_error_set,
    output reg        run_active,
    output reg        load_active,
    output wire       load_active_next,
    output reg        index_valid,
    output wire       idle,
    output wire       start_allowed,
    output wire       accept_enable,
    output reg        proto_error,
    output reg        load_error,
    output reg        cfg_reset_seen
);

    reg load_error_seen;

    // take new control values only between frames
    // A beat accepted or a BIST started on this edge ends the idle state, so neither may coincide with a mode change.
    assign idle = ~frame_open & ~drain_busy & ~bist_busy & buffer_empty;
    wire   mode_take = idle & ~vox_accept & ~bist_start;
    wire   run_active_next = mode_take ? ctrl_run_en : run_active;
    assign load_active_next = mode_take ? ctrl_load_mode : load_active;
    assign start_allowed = idle & ~vox_accept & ~load_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_active <= 1'b0;
            load_active <= 1'b0;
        end else begin
            run_active <= run_active_next;
            load_active <= load_active_next;
        end
    end

    // validate the index when a clean load ends
    wire load_rise = load_active_next & ~load_active;
    wire load_fall = load_active & ~load_active_next;
    wire load_clean = ~load_error_seen & ~load_error_set;
    wire index_valid_next = (index_valid | (load_fall & load_clean)) & ~load_rise & ~bist_complete;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_valid <= 1'b0;
            load_error_seen <= 1'b0;
        end else begin
            index_valid <= index_valid_next;
            load_error_seen <= (load_error_seen | load_error_set) & ~load_rise;
        end
    end

    // open the voxel port from next-cycle values so a mode change closes it at once
    assign accept_enable = run_active_next & index_valid_next & ~load_active_next & ~bist_busy & ~bist_start;

    // hold error flags until written 1, a new event winning
    // The AXI domain's reset is asserted on a cfg_clk edge, which is also a core edge, so it is sampled here as a synchronous signal.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            proto_error <= 1'b0;
            load_error <= 1'b0;
            cfg_reset_seen <= 1'b0;
        end else begin
            proto_error <= proto_error_set | (proto_error & ~status_clear[0]);
            load_error <= load_error_set | (load_error & ~status_clear[1]);
            cfg_reset_seen <= ~cfg_reset_n | (cfg_reset_seen & ~status_clear[2]);
        end
    end

endmodule
