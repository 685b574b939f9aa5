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

    reg load_fault_seen;
    reg status_clear_seen;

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
    // An AXI reset clears CTRL.load_mode, which the idle core takes as the end
    // of the session. A session in which the core samples the AXI reset at any
    // edge from its rise to its fall, both included, never sets index_valid.
    wire load_rise = load_active_next & ~load_active;
    wire load_fall = load_active & ~load_active_next;
    wire load_clean = ~load_fault_seen & ~load_error_set & cfg_reset_n;
    wire load_fault_next = ~cfg_reset_n | ((load_fault_seen | load_error_set) & ~load_rise);
    wire index_valid_next = (index_valid | (load_fall & load_clean)) & ~load_rise & ~bist_complete;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_valid <= 1'b0;
            load_fault_seen <= 1'b0;
        end else begin
            index_valid <= index_valid_next;
            load_fault_seen <= load_fault_next;
        end
    end

    // open the voxel port from next-cycle values so a mode change closes it at once
    assign accept_enable = run_active_next & index_valid_next & ~load_active_next & ~bist_busy & ~bist_start;

    // clear on the first core edge of a W1C pulse
    // The pulse lasts one cfg_clk cycle, so the core sees it at two edges.
    // Only the first clears, so that a flag set at that edge stays set. The
    // slave leaves at least one cfg_clk cycle between two pulses.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_clear_seen <= 1'b0;
        end else begin
            status_clear_seen <= |status_clear;
        end
    end

    wire [2:0] flag_clear = status_clear & {3{~status_clear_seen}};

    // hold error flags until written 1, a new event winning
    // The AXI domain's reset is asserted on a cfg_clk edge, which is also a core edge, so it is sampled here as a synchronous signal.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            proto_error <= 1'b0;
            load_error <= 1'b0;
            cfg_reset_seen <= 1'b0;
        end else begin
            proto_error <= proto_error_set | (proto_error & ~flag_clear[0]);
            load_error <= load_error_set | (load_error & ~flag_clear[1]);
            cfg_reset_seen <= ~cfg_reset_n | (cfg_reset_seen & ~flag_clear[2]);
        end
    end

endmodule
