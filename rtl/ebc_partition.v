// Hawarden-EBC partition

`include "ebc_defines.vh"

module ebc_partition #(
    parameter EDGES = `EBC_EDGES
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        key_valid,
    input  wire [17:0] key_data,
    input  wire        key_end,
    output wire        key_credit,
    input  wire        ld_valid,
    input  wire [2:0]  ld_mem,
    input  wire [8:0]  ld_addr,
    input  wire [63:0] ld_data,
    input  wire        rd_en,
    input  wire [3:0]  rd_addr,
    output wire [63:0] rd_data,
    output wire        rd_valid,
    output wire        done,
    input  wire        bist_mode,
    input  wire        bist_valid,
    input  wire        bist_write,
    input  wire [8:0]  bist_addr,
    input  wire [1:0]  bist_data,
    output wire [4:0]  bist_fail,
    output wire        st_hit,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // scan chains are stitched after synthesis
    assign scan_out = 16'd0;

    // register the core reset once
    // Drive every clear from this flop, so that the clear paths start at the
    // partition's own clock. Test mode passes rst_n straight through, as at
    // the top's synchronizers, because the partition's clock stops between shifts.
    reg  reset_stage;
    wire local_reset_n;

    always @(posedge clk)
        reset_stage <= rst_n;

    assign local_reset_n = test_mode ? rst_n : reset_stage;

    // load port
    wire        write_hash;
    wire [3:0]  write_bank;
    wire        write_seed;
    wire [8:0]  write_addr;
    wire [63:0] write_data;

    ebc_part_load u_load (
        .clk(clk),
        .rst_n(local_reset_n),
        .ld_valid(ld_valid),
        .ld_mem(ld_mem),
        .ld_addr(ld_addr),
        .ld_data(ld_data),
        .write_hash(write_hash),
        .write_bank(write_bank),
        .write_seed(write_seed),
        .write_addr(write_addr),
        .write_data(write_data)
    );

    // BIST port
    wire        sram_bist_en;
    wire        sram_bist_valid;
    wire        sram_bist_write;
    wire [8:0]  sram_bist_addr;
    wire [63:0] sram_bist_data;
    wire        compare_valid;
    wire [2:0]  compare_pattern;
    wire        flag_clear;

    ebc_part_bist u_bist (
        .clk(clk),
        .rst_n(local_reset_n),
        .bist_mode(bist_mode),
        .bist_valid(bist_valid),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .sram_bist_en(sram_bist_en),
        .sram_bist_valid(sram_bist_valid),
        .sram_bist_write(sram_bist_write),
        .sram_bist_addr(sram_bist_addr),
        .sram_bist_data(sram_bist_data),
        .compare_valid(compare_valid),
        .compare_pattern(compare_pattern),
        .flag_clear(flag_clear)
    );

    // key buffer and seed table
    wire        probe_room;
    wire        issue_valid;
    wire [8:0]  issue_tag;
    wire [8:0]  issue_bucket;
    wire        end_mark;
    wire        key_buffer_empty;

    ebc_part_key_buffer u_key_buffer (
        .clk(clk),
        .rst_n(local_reset_n),
        .key_valid(key_valid),
        .key_data(key_data),
        .key_end(key_end),
        .write_seed(write_seed),
        .seed_addr(write_addr[5:0]),
        .seed_data(write_data[8:0]),
        .probe_room(probe_room),
        .issue_valid(issue_valid),
        .issue_tag(issue_tag),
        .issue_bucket(issue_bucket),
        .key_credit(key_credit),
        .end_mark(end_mark),
        .empty(key_buffer_empty)
    );

    // hash probe
    wire        hash_enable;
    wire        hash_write;
    wire [8:0]  hash_addr;
    wire [63:0] hash_rdata;
    wire [63:0] hash_word;
    wire        hash_fail;
    wire        list_valid;
    wire [10:0] list_pointer;
    wire [7:0]  list_last;
    wire [1:0]  probes_in_flight;
    wire        probe_empty;

    ebc_part_hash_probe u_hash_probe (
        .clk(clk),
        .rst_n(local_reset_n),
        .issue_valid(issue_valid),
        .issue_tag(issue_tag),
        .issue_bucket(issue_bucket),
        .write_hash(write_hash),
        .write_addr(write_addr),
        .way0(hash_word[28:0]),
        .way1(hash_word[60:32]),
        .sram_enable(hash_enable),
        .sram_write(hash_write),
        .sram_addr(hash_addr),
        .list_valid(list_valid),
        .list_pointer(list_pointer),
        .list_last(list_last),
        .hit(st_hit),
        .probes_in_flight(probes_in_flight),
        .empty(probe_empty)
    );

    ebc_sram_512x64 u_hash_sram (
        .clk(clk),
        .enable(hash_enable),
        .write(hash_write),
        .addr(hash_addr),
        .wdata(write_data),
        .rdata(hash_rdata),
        .bist_en(sram_bist_en),
        .bist_enable(sram_bist_valid),
        .bist_write(sram_bist_write),
        .bist_addr(sram_bist_addr),
        .bist_wdata(sram_bist_data)
    );

    ebc_part_read_port u_hash_read (
        .clk(clk),
        .rst_n(local_reset_n),
        .sram_data(hash_rdata),
        .compare_valid(compare_valid),
        .compare_pattern(compare_pattern),
        .flag_clear(flag_clear),
        .read_data(hash_word),
        .fail(hash_fail)
    );

    // list fetch
    wire [11:0] words_held;
    wire [3:0]  bank_enable;
    wire [3:0]  bank_write;
    wire [35:0] bank_addr;
    wire [3:0]  bank_landing;
    wire        fetch_empty;

    ebc_part_list_fetch u_list_fetch (
        .clk(clk),
        .rst_n(local_reset_n),
        .list_valid(list_valid),
        .list_pointer(list_pointer),
        .list_last(list_last),
        .probes_in_flight(probes_in_flight),
        .words_held(words_held),
        .write_bank(write_bank),
        .write_addr(write_addr),
        .probe_room(probe_room),
        .bank_enable(bank_enable),
        .bank_write(bank_write),
        .bank_addr(bank_addr),
        .bank_landing(bank_landing),
        .empty(fetch_empty)
    );

    // bank SRAMs and their read registers
    wire [63:0] bank_rdata0;
    wire [63:0] bank_rdata1;
    wire [63:0] bank_rdata2;
    wire [63:0] bank_rdata3;
    wire [63:0] bank_word0;
    wire [63:0] bank_word1;
    wire [63:0] bank_word2;
    wire [63:0] bank_word3;
    wire [3:0]  bank_fail;

    ebc_sram_512x64 u_bank_sram0 (
        .clk(clk),
        .enable(bank_enable[0]),
        .write(bank_write[0]),
        .addr(bank_addr[8:0]),
        .wdata(write_data),
        .rdata(bank_rdata0),
        .bist_en(sram_bist_en),
        .bist_enable(sram_bist_valid),
        .bist_write(sram_bist_write),
        .bist_addr(sram_bist_addr),
        .bist_wdata(sram_bist_data)
    );

    ebc_part_read_port u_bank_read0 (
        .clk(clk),
        .rst_n(local_reset_n),
        .sram_data(bank_rdata0),
        .compare_valid(compare_valid),
        .compare_pattern(compare_pattern),
        .flag_clear(flag_clear),
        .read_data(bank_word0),
        .fail(bank_fail[0])
    );

    ebc_sram_512x64 u_bank_sram1 (
        .clk(clk),
        .enable(bank_enable[1]),
        .write(bank_write[1]),
        .addr(bank_addr[17:9]),
        .wdata(write_data),
        .rdata(bank_rdata1),
        .bist_en(sram_bist_en),
        .bist_enable(sram_bist_valid),
        .bist_write(sram_bist_write),
        .bist_addr(sram_bist_addr),
        .bist_wdata(sram_bist_data)
    );

    ebc_part_read_port u_bank_read1 (
        .clk(clk),
        .rst_n(local_reset_n),
        .sram_data(bank_rdata1),
        .compare_valid(compare_valid),
        .compare_pattern(compare_pattern),
        .flag_clear(flag_clear),
        .read_data(bank_word1),
        .fail(bank_fail[1])
    );

    ebc_sram_512x64 u_bank_sram2 (
        .clk(clk),
        .enable(bank_enable[2]),
        .write(bank_write[2]),
        .addr(bank_addr[26:18]),
        .wdata(write_data),
        .rdata(bank_rdata2),
        .bist_en(sram_bist_en),
        .bist_enable(sram_bist_valid),
        .bist_write(sram_bist_write),
        .bist_addr(sram_bist_addr),
        .bist_wdata(sram_bist_data)
    );

    ebc_part_read_port u_bank_read2 (
        .clk(clk),
        .rst_n(local_reset_n),
        .sram_data(bank_rdata2),
        .compare_valid(compare_valid),
        .compare_pattern(compare_pattern),
        .flag_clear(flag_clear),
        .read_data(bank_word2),
        .fail(bank_fail[2])
    );

    ebc_sram_512x64 u_bank_sram3 (
        .clk(clk),
        .enable(bank_enable[3]),
        .write(bank_write[3]),
        .addr(bank_addr[35:27]),
        .wdata(write_data),
        .rdata(bank_rdata3),
        .bist_en(sram_bist_en),
        .bist_enable(sram_bist_valid),
        .bist_write(sram_bist_write),
        .bist_addr(sram_bist_addr),
        .bist_wdata(sram_bist_data)
    );

    ebc_part_read_port u_bank_read3 (
        .clk(clk),
        .rst_n(local_reset_n),
        .sram_data(bank_rdata3),
        .compare_valid(compare_valid),
        .compare_pattern(compare_pattern),
        .flag_clear(flag_clear),
        .read_data(bank_word3),
        .fail(bank_fail[3])
    );

    assign bist_fail = {bank_fail, hash_fail};

    // scatter-merge
    wire [7:0]  set_valid;
    wire [63:0] set_row;
    wire        scatter_empty;

    ebc_part_scatter #(
        .EDGES(EDGES)
    ) u_scatter (
        .clk(clk),
        .rst_n(local_reset_n),
        .bank_landing(bank_landing),
        .bank_word({bank_word3[62:0], bank_word2[62:0], bank_word1[62:0], bank_word0[62:0]}),
        .set_valid(set_valid),
        .set_row(set_row),
        .words_held(words_held),
        .empty(scatter_empty)
    );

    // vector and readout
    wire work_empty = key_buffer_empty & probe_empty & fetch_empty & scatter_empty;

    ebc_part_vector #(
        .EDGES(EDGES)
    ) u_vector (
        .clk(clk),
        .rst_n(local_reset_n),
        .set_valid(set_valid),
        .set_row(set_row),
        .rd_en(rd_en),
        .rd_addr(rd_addr),
        .end_mark(end_mark),
        .work_empty(work_empty),
        .rd_data(rd_data),
        .rd_valid(rd_valid),
        .done(done)
    );

endmodule
