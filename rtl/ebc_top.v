// Hawarden-EBC top level

`include "ebc_defines.vh"

module ebc_top (
    input  wire        core_clk,
    input  wire        cfg_clk,
    input  wire        rst_n,
    input  wire        cfg_rst_n,
    input  wire        vox_valid,
    output wire        vox_ready,
    input  wire [31:0] vox_data,
    output wire        blk_valid,
    input  wire        blk_ready,
    output wire [63:0] blk_data,
    output wire        blk_last,
    input  wire        dma_valid,
    output wire        dma_ready,
    input  wire [63:0] dma_data,
    input  wire        dma_last,
    input  wire        axi_awvalid,
    output wire        axi_awready,
    input  wire [11:0] axi_awaddr,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    output wire        axi_bvalid,
    input  wire        axi_bready,
    output wire [1:0]  axi_bresp,
    input  wire        axi_arvalid,
    output wire        axi_arready,
    input  wire [11:0] axi_araddr,
    output wire        axi_rvalid,
    input  wire        axi_rready,
    output wire [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,
    input  wire        tck,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,
    input  wire        trst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [71:0] scan_in,
    output wire [71:0] scan_out,
    output wire [1:0]  scan_phase
);

    localparam EDGES = `EBC_EDGES;
    localparam WORDS = EDGES / 64;

    wire [3:0]   partition_clock;
    wire [3:0]   group_clock;
    wire         cfg_clock;
    wire         shift_enable;
    wire         core_reset_n;
    wire         cfg_reset_n;
    wire         tap_reset_n;

    wire         key_valid;
    wire [17:0]  key_data;
    wire         key_end;
    wire [3:0]   part_key_credit;
    wire [3:0]   ld_valid;
    wire [2:0]   ld_mem;
    wire [8:0]   ld_addr;
    wire [63:0]  ld_data;
    wire [3:0]   rd_en;
    wire [3:0]   rd_addr;
    wire [255:0] part_rd_data;
    wire [3:0]   part_rd_valid;
    wire [3:0]   part_done;
    wire         bist_mode;
    wire         bist_valid;
    wire         bist_write;
    wire [8:0]   bist_addr;
    wire [1:0]   bist_data;
    wire [19:0]  part_bist_fail;
    wire [3:0]   part_hit;

    wire         vox_accept;
    wire         frame_first;
    wire         frame_close;
    wire         frame_open;
    wire         buffer_empty;
    wire         proto_error_set;
    wire         drain_busy;
    wire         word_push;
    wire [63:0]  word_in;
    wire         word_last;
    wire [1:0]   kept_count;
    wire         frame_drained;
    wire         load_error_set;
    wire         run_active;
    wire         load_active;
    wire         load_active_next;
    wire         index_valid;
    wire         idle;
    wire         start_allowed;
    wire         accept_enable;
    wire         proto_error;
    wire         load_error;
    wire         cfg_reset_seen;
    wire         ctrl_run_en;
    wire         ctrl_load_mode;
    wire         count_clear;
    wire [2:0]   status_clear;
    wire         bist_busy;
    wire         bist_start;
    wire         bist_complete;
    wire         bist_done;
    wire         bist_pass;
    wire         bist_refused;
    wire [19:0]  bist_fail;
    wire         bist_toggle;
    wire [31:0]  frames;
    wire [31:0]  voxels;
    wire [31:0]  hits;
    wire [31:0]  stalls;
    wire [31:0]  frame_cycles;
    wire [9:0]   read_select;
    wire [31:0]  read_value;

    // assert and release the core and AXI resets on their own clocks
    ebc_reset_sync u_core_reset (
        .clk(core_clk),
        .rst_in_n(rst_n),
        .test_mode(test_mode),
        .rst_out_n(core_reset_n)
    );

    ebc_reset_sync u_cfg_reset (
        .clk(cfg_clock),
        .rst_in_n(cfg_rst_n),
        .test_mode(test_mode),
        .rst_out_n(cfg_reset_n)
    );

    // assert the TAP reset at once, as IEEE 1149.1 requires
    ebc_reset_sync #(
        .ASYNC_ASSERT(1'b1)
    ) u_tap_reset (
        .clk(tck),
        .rst_in_n(trst_n),
        .test_mode(test_mode),
        .rst_out_n(tap_reset_n)
    );

    // derive partition and flop-group clocks
    ebc_top_clock_unit u_clock_unit (
        .core_clk(core_clk),
        .cfg_clk(cfg_clk),
        .rst_n(core_reset_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .partition_clock(partition_clock),
        .group_clock(group_clock),
        .cfg_clock(cfg_clock),
        .phase(scan_phase),
        .shift_enable(shift_enable)
    );

    // group 0: output queue
    ebc_top_output_queue u_output_queue (
        .clk(group_clock[0]),
        .rst_n(core_reset_n),
        .word_push(word_push),
        .word_in(word_in),
        .word_last(word_last),
        .kept_count(kept_count),
        .blk_valid(blk_valid),
        .blk_ready(blk_ready),
        .blk_data(blk_data),
        .blk_last(blk_last),
        .frame_drained(frame_drained)
    );

    // group 1: counters
    ebc_top_counters u_counters (
        .clk(group_clock[1]),
        .rst_n(core_reset_n),
        .count_clear(count_clear),
        .key_issue(key_valid),
        .hit(part_hit),
        .stall(vox_valid & ~vox_ready & run_active),
        .frame_first(frame_first),
        .frame_drained(frame_drained),
        .frames(frames),
        .voxels(voxels),
        .hits(hits),
        .stalls(stalls),
        .frame_cycles(frame_cycles)
    );

    // group 2: voxel input, drain sequencer, core control and BIST
    ebc_top_input u_input (
        .clk(group_clock[2]),
        .rst_n(core_reset_n),
        .vox_valid(vox_valid),
        .vox_ready(vox_ready),
        .vox_data(vox_data),
        .accept_enable(accept_enable),
        .drain_busy(drain_busy),
        .key_credit(part_key_credit),
        .key_valid(key_valid),
        .key_data(key_data),
        .key_end(key_end),
        .vox_accept(vox_accept),
        .frame_first(frame_first),
        .frame_close(frame_close),
        .frame_open(frame_open),
        .buffer_empty(buffer_empty),
        .proto_error_set(proto_error_set)
    );

    ebc_top_readout #(
        .WORDS(WORDS)
    ) u_readout (
        .clk(group_clock[2]),
        .rst_n(core_reset_n),
        .frame_close(frame_close),
        .frame_drained(frame_drained),
        .part_done(part_done),
        .part_rd_data(part_rd_data),
        .part_rd_valid(part_rd_valid),
        .kept_count(kept_count),
        .rd_en(rd_en),
        .rd_addr(rd_addr),
        .word_push(word_push),
        .word_in(word_in),
        .word_last(word_last),
        .drain_busy(drain_busy)
    );

    ebc_top_core_control u_core_control (
        .clk(group_clock[2]),
        .rst_n(core_reset_n),
        .cfg_reset_n(cfg_reset_n),
        .ctrl_run_en(ctrl_run_en),
        .ctrl_load_mode(ctrl_load_mode),
        .status_clear(status_clear),
        .frame_open(frame_open),
        .drain_busy(drain_busy),
        .buffer_empty(buffer_empty),
        .vox_accept(vox_accept),
        .bist_busy(bist_busy),
        .bist_start(bist_start),
        .bist_complete(bist_complete),
        .proto_error_set(proto_error_set),
        .load_error_set(load_error_set),
        .run_active(run_active),
        .load_active(load_active),
        .load_active_next(load_active_next),
        .index_valid(index_valid),
        .idle(idle),
        .start_allowed(start_allowed),
        .accept_enable(accept_enable),
        .proto_error(proto_error),
        .load_error(load_error),
        .cfg_reset_seen(cfg_reset_seen)
    );

    ebc_top_bist u_bist (
        .clk(group_clock[2]),
        .rst_n(core_reset_n),
        .start_toggle(bist_toggle),
        .start_allowed(start_allowed),
        .bist_fail(part_bist_fail),
        .bist_mode(bist_mode),
        .bist_valid(bist_valid),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .busy(bist_busy),
        .start(bist_start),
        .complete(bist_complete),
        .result_done(bist_done),
        .result_pass(bist_pass),
        .result_refused(bist_refused),
        .result_fail(bist_fail)
    );

    // group 3: loader, AXI read copy and, behind the clock mux, the AXI slave
    ebc_top_loader u_loader (
        .clk(group_clock[3]),
        .rst_n(core_reset_n),
        .load_active(load_active),
        .load_active_next(load_active_next),
        .dma_valid(dma_valid),
        .dma_ready(dma_ready),
        .dma_data(dma_data),
        .dma_last(dma_last),
        .ld_valid(ld_valid),
        .ld_mem(ld_mem),
        .ld_addr(ld_addr),
        .ld_data(ld_data),
        .load_error_set(load_error_set)
    );

    // assemble the status and BIST registers
    wire [31:0] status_word = {21'd0, cfg_reset_seen, load_error, proto_error, 2'd0, bist_busy, load_active, run_active, index_valid, frame_open, idle};
    wire [31:0] bist_word = {9'd0, bist_refused, bist_pass, bist_done, bist_fail};

    // copy the register that the AXI slave reads into a core register
    ebc_top_read_copy #(
        .EDGES(EDGES)
    ) u_read_copy (
        .clk(group_clock[3]),
        .read_select(read_select),
        .ctrl_run_en(ctrl_run_en),
        .ctrl_load_mode(ctrl_load_mode),
        .status_word(status_word),
        .frames(frames),
        .voxels(voxels),
        .hits(hits),
        .stalls(stalls),
        .frame_cycles(frame_cycles),
        .bist_word(bist_word),
        .read_value(read_value)
    );

    ebc_top_axi u_axi (
        .clk(cfg_clock),
        .rst_n(cfg_reset_n),
        .axi_awvalid(axi_awvalid),
        .axi_awready(axi_awready),
        .axi_awaddr(axi_awaddr),
        .axi_wvalid(axi_wvalid),
        .axi_wready(axi_wready),
        .axi_wdata(axi_wdata),
        .axi_wstrb(axi_wstrb),
        .axi_bvalid(axi_bvalid),
        .axi_bready(axi_bready),
        .axi_bresp(axi_bresp),
        .axi_arvalid(axi_arvalid),
        .axi_arready(axi_arready),
        .axi_araddr(axi_araddr),
        .axi_rvalid(axi_rvalid),
        .axi_rready(axi_rready),
        .axi_rdata(axi_rdata),
        .axi_rresp(axi_rresp),
        .read_select(read_select),
        .read_value(read_value),
        .ctrl_run_en(ctrl_run_en),
        .ctrl_load_mode(ctrl_load_mode),
        .count_clear(count_clear),
        .status_clear(status_clear)
    );

    // run the TAP on tck, outside the shift phases
    ebc_top_tap u_tap (
        .tck(tck),
        .rst_n(tap_reset_n),
        .core_rst_n(core_reset_n),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .bist_done(bist_done),
        .bist_pass(bist_pass),
        .bist_refused(bist_refused),
        .bist_fail(bist_fail),
        .start_toggle(bist_toggle)
    );

    // partitions: 0 south-west, 1 south-east, 2 north-west, 3 north-east
    ebc_partition u_part0 (
        .clk(partition_clock[0]),
        .rst_n(core_reset_n),
        .key_valid(key_valid),
        .key_data(key_data),
        .key_end(key_end),
        .key_credit(part_key_credit[0]),
        .ld_valid(ld_valid[0]),
        .ld_mem(ld_mem),
        .ld_addr(ld_addr),
        .ld_data(ld_data),
        .rd_en(rd_en[0]),
        .rd_addr(rd_addr),
        .rd_data(part_rd_data[63:0]),
        .rd_valid(part_rd_valid[0]),
        .done(part_done[0]),
        .bist_mode(bist_mode),
        .bist_valid(bist_valid),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_fail(part_bist_fail[4:0]),
        .st_hit(part_hit[0]),
        .test_mode(test_mode),
        .scan_en(shift_enable),
        .scan_in(scan_in[23:8]),
        .scan_out(scan_out[23:8])
    );

    ebc_partition u_part1 (
        .clk(partition_clock[1]),
        .rst_n(core_reset_n),
        .key_valid(key_valid),
        .key_data(key_data),
        .key_end(key_end),
        .key_credit(part_key_credit[1]),
        .ld_valid(ld_valid[1]),
        .ld_mem(ld_mem),
        .ld_addr(ld_addr),
        .ld_data(ld_data),
        .rd_en(rd_en[1]),
        .rd_addr(rd_addr),
        .rd_data(part_rd_data[127:64]),
        .rd_valid(part_rd_valid[1]),
        .done(part_done[1]),
        .bist_mode(bist_mode),
        .bist_valid(bist_valid),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_fail(part_bist_fail[9:5]),
        .st_hit(part_hit[1]),
        .test_mode(test_mode),
        .scan_en(shift_enable),
        .scan_in(scan_in[39:24]),
        .scan_out(scan_out[39:24])
    );

    ebc_partition u_part2 (
        .clk(partition_clock[2]),
        .rst_n(core_reset_n),
        .key_valid(key_valid),
        .key_data(key_data),
        .key_end(key_end),
        .key_credit(part_key_credit[2]),
        .ld_valid(ld_valid[2]),
        .ld_mem(ld_mem),
        .ld_addr(ld_addr),
        .ld_data(ld_data),
        .rd_en(rd_en[2]),
        .rd_addr(rd_addr),
        .rd_data(part_rd_data[191:128]),
        .rd_valid(part_rd_valid[2]),
        .done(part_done[2]),
        .bist_mode(bist_mode),
        .bist_valid(bist_valid),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_fail(part_bist_fail[14:10]),
        .st_hit(part_hit[2]),
        .test_mode(test_mode),
        .scan_en(shift_enable),
        .scan_in(scan_in[55:40]),
        .scan_out(scan_out[55:40])
    );

    ebc_partition u_part3 (
        .clk(partition_clock[3]),
        .rst_n(core_reset_n),
        .key_valid(key_valid),
        .key_data(key_data),
        .key_end(key_end),
        .key_credit(part_key_credit[3]),
        .ld_valid(ld_valid[3]),
        .ld_mem(ld_mem),
        .ld_addr(ld_addr),
        .ld_data(ld_data),
        .rd_en(rd_en[3]),
        .rd_addr(rd_addr),
        .rd_data(part_rd_data[255:192]),
        .rd_valid(part_rd_valid[3]),
        .done(part_done[3]),
        .bist_mode(bist_mode),
        .bist_valid(bist_valid),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_fail(part_bist_fail[19:15]),
        .st_hit(part_hit[3]),
        .test_mode(test_mode),
        .scan_en(shift_enable),
        .scan_in(scan_in[71:56]),
        .scan_out(scan_out[71:56])
    );

    // tie the top's own chains low until scan insertion
    assign scan_out[7:0] = 8'd0;

endmodule
