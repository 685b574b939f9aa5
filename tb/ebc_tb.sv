// Hawarden-EBC top-level testbench
`timescale 1ns/1ps

module ebc_tb;

  localparam int CASE_LINES = 65536;
  localparam int MAX_ERRORS = 40;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_FRAMES = 12'h010;
  localparam logic [11:0] REG_VOXELS = 12'h014;
  localparam logic [11:0] REG_HITS = 12'h018;
  localparam logic [11:0] REG_STALLS = 12'h01C;
  localparam logic [11:0] REG_FRAME_CYCLES = 12'h020;
  localparam logic [11:0] REG_BIST = 12'h024;

  // STATUS bits
  localparam int ST_IDLE = 0;
  localparam int ST_FRAME_OPEN = 1;
  localparam int ST_INDEX_VALID = 2;
  localparam int ST_RUN_ACTIVE = 3;
  localparam int ST_LOAD_ACTIVE = 4;
  localparam int ST_BIST_BUSY = 5;
  localparam int ST_PROTO_ERROR = 8;
  localparam int ST_LOAD_ERROR = 9;
  localparam int ST_CFG_RESET_SEEN = 10;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1EBC0001;

  // memory codes on the load bus
  localparam int MEM_HASH = 0;
  localparam int MEM_SEED = 5;

  // ports
  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        vox_valid = 1'b0;
  wire         vox_ready;
  logic [31:0] vox_data = '0;
  wire         blk_valid;
  logic        blk_ready = 1'b0;
  wire  [63:0] blk_data;
  wire         blk_last;
  logic        dma_valid = 1'b0;
  wire         dma_ready;
  logic [63:0] dma_data = '0;
  logic        dma_last = 1'b0;
  logic        axi_awvalid = 1'b0;
  wire         axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  wire         axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  wire         axi_bvalid;
  logic        axi_bready = 1'b0;
  wire  [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  wire         axi_arready;
  logic [11:0] axi_araddr = '0;
  wire         axi_rvalid;
  logic        axi_rready = 1'b0;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  logic        trst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [71:0] scan_in = '0;
  wire  [71:0] scan_out;
  wire  [1:0]  scan_phase;

  // core and cfg clocks
  // cfg_clk toggles in the same step as each core_clk rise, so both domains see one edge and no delta race.
  real period_ns = 8.68;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.68;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // free-running tck with an offset that never meets a core edge
  // A test may stop tck low once for tck_hold_ns after a falling edge, which IEEE 1149.1 allows, to place a later edge.
  real tck_hold_ns = 0.0;

  initial begin
    #13.13;
    forever begin
      #50.0;
      tck = ~tck;
      if (!tck && tck_hold_ns > 0.0) begin
        #(tck_hold_ns);
        tck_hold_ns = 0.0;
      end
    end
  end

  ebc_top dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .vox_valid(vox_valid),
    .vox_ready(vox_ready),
    .vox_data(vox_data),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_data(blk_data),
    .blk_last(blk_last),
    .dma_valid(dma_valid),
    .dma_ready(dma_ready),
    .dma_data(dma_data),
    .dma_last(dma_last),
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
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_phase(scan_phase)
  );

  // error reporting
  longint cycle = 0;
  int errors = 0;
  bit judge = 1'b0;
  string test_name = "workload";
  string case_root = "tests/cases";
  string review_root = "tests/cases/review";

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // size read from the ID register
  int edges_per_part = 1024;
  int words_per_part = 16;

  // shadow of the loaded index
  logic [63:0] sh_hash [4][512];
  bit          sh_hash_ok [4][512];
  logic [63:0] sh_bank [4][4][512];
  bit          sh_bank_ok [4][4][512];
  logic [8:0]  sh_seed [4][64];

  // shadow of the loader
  typedef enum int {LD_SYNC, LD_HEADER, LD_DATA, LD_DROP} loader_state_t;
  loader_state_t ld_state = LD_SYNC;
  int ld_part = 0;
  int ld_mem = 0;
  int ld_row = 0;
  int ld_count = 0;
  int ld_index = 0;
  bit exp_load_error = 1'b0;
  bit session_error = 1'b0;
  longint dma_accepted = 0;
  int null_records = 0;
  int lost_first_records = 0;

  // shadow of the voxel port and the vectors
  logic [1023:0] sh_vec [4];
  bit      fr_open = 1'b0;
  longint  fr_first_edge = 0;
  realtime fr_first_ns = 0;
  realtime closed_first_ns = 0;
  realtime closed_end_ns = 0;
  longint  fr_key_edge = 0;
  bit      fr_has_key = 1'b0;
  bit      fr_in_scope = 1'b1;
  int      fr_keys = 0;
  int      fr_last_set = 0;
  bit      exp_proto_error = 1'b0;
  longint  exp_voxels = 0;
  longint  exp_hits = 0;
  longint  exp_frames = 0;
  longint  proto_beats = 0;
  longint  vox_accepted = 0;
  longint  keys_probed_total = 0;
  bit      unknown_probe = 1'b0;
  bit      probed_keys [logic [17:0]];
  bit      track_probed = 1'b0;

  // frames waiting for their readout
  typedef struct packed {
    longint first_edge;
    longint key_edge;
    longint end_edge;
    bit     in_scope;
    bit     has_key;
    int     keys;
    int     last_set;
  } frame_info_t;
  frame_info_t frame_q [$];
  logic [64:0] exp_blk [$];

  // readout results
  longint blk_beats = 0;
  int     beat_in_frame = 0;
  longint frames_drained = 0;
  longint last_blk_edge = 0;
  longint last_frame_first_edge = 0;
  longint cur_rise_edge = -1;
  longint last_latency = 0;
  bit     last_frame_in_scope = 1'b0;
  int     last_frame_keys = 0;
  int     last_frame_last_set = 0;
  bit     last_latency_valid = 1'b0;
  bit     blk_valid_prev = 1'b0;
  bit     blk_hold = 1'b0;
  logic [63:0] blk_hold_data = '0;
  bit     blk_hold_last = 1'b0;
  int     blk_mismatches = 0;
  int     frame_mismatches = 0;
  bit     ready_low_active = 1'b0;
  longint ready_low_until_beat = 0;

  // model case
  bit          case_mode = 1'b0;
  logic [67:0] case_dma [CASE_LINES];
  logic [31:0] case_vox [CASE_LINES];
  logic [67:0] case_blk [CASE_LINES];
  logic [31:0] case_counts [8];
  logic [15:0] case_frames [CASE_LINES];
  int          case_blk_pos = 0;
  int          case_blk_mismatches = 0;

  // stall counting
  bit     stall_count_en = 1'b0;
  longint stall_count = 0;

  // handshake flags from the monitors, consumed by the drivers
  bit vox_fired = 1'b0;
  bit dma_fired = 1'b0;
  longint vox_accept_edge = -1;
  longint dma_accept_edge = -1;

  // memory writes and probes
  // SRAM writes of the last cycles, which a core reset may cut off
  typedef struct packed {
    longint edge_number;
    int part;
    int mem;
    int row;
  } recent_write_t;
  recent_write_t recent_writes [$];
  int uncertain_rows = 0;

  function automatic void shadow_write(int part, int mem, int row, logic [63:0] data);
    recent_write_t entry;
    entry.edge_number = cycle;
    entry.part = part;
    entry.mem = mem;
    entry.row = row;
    recent_writes.push_back(entry);
    if (recent_writes.size() > 8)
      void'(recent_writes.pop_front());
    if (mem == MEM_HASH) begin
      sh_hash[part][row] = data;
      sh_hash_ok[part][row] = 1'b1;
    end else if (mem == MEM_SEED) begin
      sh_seed[part][row] = data[8:0];
    end else begin
      sh_bank[part][mem - 1][row] = data;
      sh_bank_ok[part][mem - 1][row] = 1'b1;
    end
  endfunction

  function automatic void shadow_forget_srams();
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 512; r++) begin
        sh_hash_ok[p][r] = 1'b0;
        for (int b = 0; b < 4; b++)
          sh_bank_ok[p][b][r] = 1'b0;
      end
    end
  endfunction

  // seeded fold: key bits 8:0 XOR the product of the seed and {1, key[11:9]} in GF(2^9), modulo x^9 + x^4 + 1
  function automatic logic [8:0] seed_product(logic [8:0] seed, logic [2:0] low_tag);
    logic [8:0] power;
    logic [8:0] product;
    logic [3:0] multiplier;
    multiplier = {1'b1, low_tag};
    power = seed;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      if (multiplier[i])
        product ^= power;
      power = {power[7:0], 1'b0} ^ (power[8] ? 9'h011 : 9'h000);
    end
    return product;
  endfunction

  function automatic logic [8:0] fold(logic [17:0] key, logic [8:0] seed);
    return key[8:0] ^ seed_product(seed, key[11:9]);
  endfunction

  // key back from its bucket and tag
  function automatic logic [17:0] unfold(int bucket, logic [8:0] tag, logic [8:0] seed);
    return {tag, 9'(bucket) ^ seed_product(seed, tag[2:0])};
  endfunction

  // list of one key in one partition; returns 1 on a hit
  // last_set is the edge at which a lone list inside the scope sets its last bit: the four banks read it at once,
  // the first bits are set at edge 8 and each group's two set ports take two IDs an edge. It is 0 without IDs.
  function automatic bit probe_part(int part, logic [17:0] key, output bit in_scope, output int last_set);
    logic [8:0]  bucket;
    logic [63:0] word;
    logic [31:0] way;
    bit          hit;
    int          pointer;
    int          count;
    int          group_ids [4];
    int          most_ids;
    in_scope = 1'b1;
    last_set = 0;
    bucket = fold(key, sh_seed[part][key[17:12]]);
    if (!sh_hash_ok[part][bucket]) begin
      unknown_probe = 1'b1;
      return 1'b0;
    end
    word = sh_hash[part][bucket];
    hit = 1'b0;
    way = '0;
    if (word[0] && word[9:1] == key[17:9]) begin
      way = word[31:0];
      hit = 1'b1;
    end else if (word[32] && word[41:33] == key[17:9]) begin
      way = word[63:32];
      hit = 1'b1;
    end
    if (!hit)
      return 1'b0;
    pointer = int'(way[20:10]);
    count = int'(way[28:21]) + 1;
    if (count > 4)
      in_scope = 1'b0;
    for (int g = 0; g < 4; g++)
      group_ids[g] = 0;
    for (int i = 0; i < count; i++) begin
      int bank;
      int row;
      int ids;
      logic [63:0] list_word;
      bank = (pointer + i) % 4;
      row = ((pointer + i) / 4) % 512;
      if (!sh_bank_ok[part][bank][row]) begin
        unknown_probe = 1'b1;
        continue;
      end
      list_word = sh_bank[part][bank][row];
      ids = int'(list_word[62:60]);
      if (ids == 7)
        ids = 6;
      for (int j = 0; j < ids; j++) begin
        int id;
        id = int'(list_word[10 * j +: 10]);
        group_ids[id % 4]++;
        if (id < edges_per_part)
          sh_vec[part][id] = 1'b1;
      end
    end
    most_ids = 0;
    for (int g = 0; g < 4; g++) begin
      if (group_ids[g] > 10)
        in_scope = 1'b0;
      if (group_ids[g] > most_ids)
        most_ids = group_ids[g];
    end
    if (most_ids > 0)
      last_set = 7 + (most_ids + 1) / 2;
    return 1'b1;
  endfunction

  function automatic void probe_key(logic [17:0] key);
    bit scope;
    int last_set;
    for (int p = 0; p < 4; p++) begin
      if (probe_part(p, key, scope, last_set))
        exp_hits++;
      if (!scope)
        fr_in_scope = 1'b0;
      if (last_set > fr_last_set)
        fr_last_set = last_set;
    end
    fr_keys++;
    exp_voxels++;
    keys_probed_total++;
    if (track_probed)
      probed_keys[key] = 1'b1;
  endfunction

  // readout of a closed frame
  function automatic void close_frame(longint end_edge);
    frame_info_t info;
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < words_per_part; w++) begin
        bit last;
        last = (p == 3) && (w == words_per_part - 1);
        exp_blk.push_back({last, sh_vec[p][64 * w +: 64]});
      end
      sh_vec[p] = '0;
    end
    info.first_edge = fr_first_edge;
    closed_first_ns = fr_first_ns;
    closed_end_ns = $realtime;
    info.key_edge = fr_key_edge;
    info.end_edge = end_edge;
    info.in_scope = fr_in_scope;
    info.has_key = fr_has_key;
    info.keys = fr_keys;
    info.last_set = fr_last_set;
    frame_q.push_back(info);
    fr_open = 1'b0;
    ready_low_active = 1'b1;
    ready_low_until_beat = blk_beats + exp_blk.size() - 8;
  endfunction

  // voxel beat rules of the voxel port
  function automatic void vox_beat(logic [31:0] beat, longint edge_number);
    bit error;
    error = 1'b0;
    vox_accepted++;
    if (beat[30]) begin
      if (fr_open) begin
        error = 1'b1;
      end else begin
        fr_open = 1'b1;
        fr_first_edge = edge_number;
        fr_first_ns = $realtime;
        fr_has_key = 1'b0;
        fr_in_scope = 1'b1;
        fr_keys = 0;
        fr_last_set = 0;
      end
    end
    if (!beat[29]) begin
      if (fr_open) begin
        probe_key(beat[17:0]);
        fr_key_edge = edge_number;
        fr_has_key = 1'b1;
      end else begin
        error = 1'b1;
      end
    end
    if (beat[31]) begin
      if (fr_open)
        close_frame(edge_number);
      else
        error = 1'b1;
    end
    if (error) begin
      exp_proto_error = 1'b1;
      proto_beats++;
    end
  endfunction

  // load beat rules of the DMA port
  // A session must open with a null record (count 0 with dma_last), which is also ignored wherever a header is due.
  function automatic void loader_beat(logic [63:0] beat, bit last);
    int rows;
    bit null_record;
    null_record = last && beat[27:18] == 0;
    case (ld_state)
      LD_SYNC: begin
        if (!null_record) begin
          exp_load_error = 1'b1;
          session_error = 1'b1;
          lost_first_records++;
        end
        ld_state = (last) ? LD_HEADER : LD_DROP;
      end
      LD_HEADER: begin
        ld_part = int'(beat[1:0]);
        ld_mem = int'(beat[6:4]);
        ld_row = int'(beat[16:8]);
        ld_count = int'(beat[27:18]);
        ld_index = 0;
        rows = (ld_mem == MEM_SEED) ? 64 : 512;
        if (null_record) begin
          null_records++;
        end else if (last) begin
          exp_load_error = 1'b1;
          session_error = 1'b1;
        end else if (ld_mem > MEM_SEED || ld_count == 0 || ld_row + ld_count > rows) begin
          exp_load_error = 1'b1;
          session_error = 1'b1;
          ld_state = LD_DROP;
        end else begin
          ld_state = LD_DATA;
        end
      end
      LD_DATA: begin
        // A short record keeps the beats before its dma_last beat, and not that beat itself.
        if (last && ld_index + 1 < ld_count) begin
          exp_load_error = 1'b1;
          session_error = 1'b1;
          ld_state = LD_HEADER;
        end else begin
          shadow_write(ld_part, ld_mem, ld_row + ld_index, beat);
          ld_index++;
          if (ld_index == ld_count) begin
            if (last) begin
              ld_state = LD_HEADER;
            end else begin
              exp_load_error = 1'b1;
              session_error = 1'b1;
              ld_state = LD_DROP;
            end
          end
        end
      end
      LD_DROP: begin
        if (last)
          ld_state = LD_HEADER;
      end
    endcase
  endfunction

  // shadow state that rst_n clears
  // A beat taken in the last cycles before rst_n may or may not reach its SRAM, so its row becomes unknown.
  function automatic void forget_recent_writes();
    foreach (recent_writes[i]) begin
      if (recent_writes[i].edge_number + 4 < cycle || recent_writes[i].mem == MEM_SEED)
        continue;
      uncertain_rows++;
      if (recent_writes[i].mem == MEM_HASH)
        sh_hash_ok[recent_writes[i].part][recent_writes[i].row] = 1'b0;
      else
        sh_bank_ok[recent_writes[i].part][recent_writes[i].mem - 1][recent_writes[i].row] = 1'b0;
    end
    recent_writes.delete();
  endfunction

  function automatic void shadow_core_reset();
    forget_recent_writes();
    for (int p = 0; p < 4; p++) begin
      sh_vec[p] = '0;
      for (int t = 0; t < 64; t++)
        sh_seed[p][t] = '0;
    end
    fr_open = 1'b0;
    exp_blk.delete();
    frame_q.delete();
    beat_in_frame = 0;
    frame_mismatches = 0;
    cur_rise_edge = -1;
    blk_hold = 1'b0;
    ready_low_active = 1'b0;
    ld_state = LD_SYNC;
    exp_load_error = 1'b0;
    session_error = 1'b0;
    exp_proto_error = 1'b0;
    exp_voxels = 0;
    exp_hits = 0;
    exp_frames = 0;
  endfunction

  // readout beat check
  function automatic void blk_beat(logic [63:0] data, bit last);
    logic [64:0] expected;
    blk_beats++;
    if (case_mode) begin
      if (case_blk_pos >= int'(case_counts[2])) begin
        fail("readout beat beyond the case's blk.hex");
      end else begin
        if (case_blk[case_blk_pos][64:0] != {last, data}) begin
          case_blk_mismatches++;
          if (case_blk_mismatches <= 8)
            fail($sformatf("readout beat %0d differs from blk.hex: got last %0b data %016h, model last %0b data %016h",
                           case_blk_pos, last, data, case_blk[case_blk_pos][64], case_blk[case_blk_pos][63:0]));
        end
        case_blk_pos++;
      end
    end
    if (exp_blk.size() == 0) begin
      if (judge)
        fail($sformatf("readout beat %016h with no frame waiting", data));
    end else begin
      expected = exp_blk.pop_front();
      if (expected != {last, data}) begin
        blk_mismatches++;
        frame_mismatches++;
        if (judge && blk_mismatches <= 8)
          $display("readout partition %0d word %0d: got last %0b data %016h, expected last %0b data %016h",
                   beat_in_frame / words_per_part, beat_in_frame % words_per_part,
                   last, data, expected[64], expected[63:0]);
      end
    end
    if (ready_low_active && blk_beats >= ready_low_until_beat)
      ready_low_active = 1'b0;
    beat_in_frame++;
    if (last || beat_in_frame == 4 * words_per_part) begin
      frame_info_t info;
      if (!last && judge)
        fail("blk_last missing on the final beat of a drain");
      frames_drained++;
      exp_frames++;
      if (frame_mismatches > 0 && judge)
        fail($sformatf("readout of frame %0d differs from the expected vectors in %0d beats",
                       frames_drained, frame_mismatches));
      frame_mismatches = 0;
      last_blk_edge = cycle;
      if (frame_q.size() > 0) begin
        info = frame_q.pop_front();
        last_frame_first_edge = info.first_edge;
        last_frame_in_scope = info.in_scope;
        last_frame_keys = info.keys;
        last_frame_last_set = info.last_set;
        last_latency_valid = 1'b0;
        if (info.has_key && cur_rise_edge >= 0) begin
          last_latency = cur_rise_edge - info.key_edge - 5;
          last_latency_valid = 1'b1;
          if (judge && info.end_edge > cur_rise_edge - 8)
            note("frame end came too late for the fixed drain timing, latency not measurable");
        end
      end
      beat_in_frame = 0;
      cur_rise_edge = -1;
    end else if (last && judge) begin
      fail($sformatf("blk_last on beat %0d of a drain", beat_in_frame - 1));
    end
  endfunction

  // core edge monitor
  longint probed_before = 0;

  // Edge a is the first core edge that samples rst_n low and edge b the first that samples it high again.
  // The core works normally up to edge a + 1, is cleared just after it, and its ports stay closed to edge b + 2.
  longint core_reset_a = -10;
  longint core_reset_b = -10;
  bit     core_in_reset = 1'b0;
  bit     core_closed = 1'b0;
  bit     track_vox_ready = 1'b0;
  bit     vox_ready_seen [longint];

  always @(posedge core_clk) begin
    cycle++;

    // reset edges of the core
    if (!rst_n && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_reset_a = cycle;
    end else if (rst_n && core_in_reset) begin
      core_in_reset = 1'b0;
      core_reset_b = cycle;
    end
    core_closed = core_in_reset ? (cycle >= core_reset_a + 2) : (cycle <= core_reset_b + 2);

    // ports stay closed from edge a + 2 to edge b + 2
    if (core_closed) begin
      if (judge && (vox_ready || dma_ready || blk_valid))
        fail($sformatf("port open in core reset: vox_ready %0b dma_ready %0b blk_valid %0b",
                       vox_ready, dma_ready, blk_valid));
      blk_hold = 1'b0;
      blk_valid_prev = 1'b0;
    end else begin

      // voxel port
      if (ready_low_active && vox_ready && judge)
        fail("vox_ready high while the previous frame drains");
      if (stall_count_en && vox_valid && !vox_ready)
        stall_count++;
      if (vox_valid && vox_ready) begin
        vox_fired = 1'b1;
        vox_accept_edge = cycle;
        probed_before = exp_voxels;
        vox_beat(vox_data, cycle);
        if (track_key_cycles && exp_voxels != probed_before)
          key_cycles.push_back(cycle);
        if (unknown_probe && judge)
          fail("bench probed a row that was never loaded");
        unknown_probe = 1'b0;
      end

      // DMA port
      if (dma_valid && dma_ready) begin
        dma_fired = 1'b1;
        dma_accept_edge = cycle;
        dma_accepted++;
        loader_beat(dma_data, dma_last);
      end

      // readout port
      if (blk_hold && judge) begin
        if (!blk_valid || blk_data != blk_hold_data || blk_last != blk_hold_last)
          fail("readout beat changed or dropped under backpressure");
      end
      if (judge && blk_mode == 0 && !random_inputs && beat_in_frame > 0 && !blk_valid)
        fail($sformatf("gap after beat %0d of a drain with blk_ready held high", beat_in_frame));
      if (blk_valid && !blk_valid_prev && beat_in_frame == 0 && cur_rise_edge < 0)
        cur_rise_edge = cycle - 1;
      blk_valid_prev = blk_valid;
      blk_hold = blk_valid && !blk_ready;
      blk_hold_data = blk_data;
      blk_hold_last = blk_last;
      if (blk_valid && blk_ready)
        blk_beat(blk_data, blk_last);
    end

    if (track_vox_ready)
      vox_ready_seen[cycle] = vox_ready;
    phase_check();

    // the core is cleared just after edge a + 1
    if (core_in_reset && cycle == core_reset_a + 1) begin
      shadow_core_reset();
      blk_hold = 1'b0;
      blk_valid_prev = 1'b0;
    end

    if (cfg_clk)
      cfg_edge();
  end

  // AXI monitor state
  bit aw_fire = 1'b0;
  bit w_fire = 1'b0;
  bit b_fire = 1'b0;
  bit ar_fire = 1'b0;
  bit r_fire = 1'b0;
  logic [31:0] r_data = '0;
  longint r_cycle = 0;
  longint cfg_edges = 0;
  bit b_due = 1'b0;
  bit r_due = 1'b0;
  bit b_hold = 1'b0;
  bit r_hold = 1'b0;
  logic [31:0] r_hold_data = '0;
  bit axi_strict = 1'b1;
  longint w_accept_cycle = 0;
  longint cfg_reset_a = -10;
  longint cfg_reset_b = -10;
  longint cfg_reset_a_cycle = -10;
  bit     cfg_in_reset = 1'b0;
  bit     cfg_closed = 1'b0;

  // cfg_clk edge, called from the core monitor so both share one cycle count
  function automatic void cfg_edge();
    cfg_edges++;
    aw_fire = axi_awvalid && axi_awready;
    w_fire = axi_wvalid && axi_wready;
    b_fire = axi_bvalid && axi_bready;
    ar_fire = axi_arvalid && axi_arready;
    r_fire = axi_rvalid && axi_rready;
    r_data = axi_rdata;
    r_cycle = cycle;

    // reset edges of the AXI domain, counted on cfg_clk as for the core
    if (!cfg_rst_n && !cfg_in_reset) begin
      cfg_in_reset = 1'b1;
      cfg_reset_a = cfg_edges;
      cfg_reset_a_cycle = cycle;
    end else if (cfg_rst_n && cfg_in_reset) begin
      cfg_in_reset = 1'b0;
      cfg_reset_b = cfg_edges;
    end
    cfg_closed = cfg_in_reset ? (cfg_edges >= cfg_reset_a + 2) : (cfg_edges <= cfg_reset_b + 2);
    if (cfg_closed) begin
      if (judge && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
        fail($sformatf("AXI port open in AXI reset: awready %0b wready %0b arready %0b bvalid %0b rvalid %0b",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      aw_fire = 1'b0;
      w_fire = 1'b0;
      b_fire = 1'b0;
      ar_fire = 1'b0;
      r_fire = 1'b0;
      b_due = 1'b0;
      r_due = 1'b0;
      b_hold = 1'b0;
      r_hold = 1'b0;
      return;
    end
    if (!judge)
      return;

    // response timing and stability
    if (b_due && !axi_bvalid)
      fail("axi_bvalid not raised on the edge after the write was accepted");
    if (r_due && !axi_rvalid)
      fail("axi_rvalid not raised on the edge after the read was accepted");
    if (b_hold && !axi_bvalid)
      fail("axi_bvalid dropped before axi_bready");
    if (r_hold && (!axi_rvalid || axi_rdata != r_hold_data))
      fail("read data changed or dropped before axi_rready");
    if (axi_bvalid && axi_bresp != 2'b00)
      fail($sformatf("axi_bresp %0b", axi_bresp));
    if (axi_rvalid && axi_rresp != 2'b00)
      fail($sformatf("axi_rresp %0b", axi_rresp));
    if (axi_strict && aw_fire != w_fire)
      fail("write address and data were accepted on different edges");
    if (aw_fire && axi_bvalid && !axi_bready)
      fail("write accepted while a write response was pending");
    if (ar_fire && axi_rvalid && !axi_rready)
      fail("read accepted while read data was pending");
    b_due = aw_fire && w_fire;
    r_due = ar_fire;
    b_hold = axi_bvalid && !axi_bready;
    r_hold = axi_rvalid && !axi_rready;
    r_hold_data = axi_rdata;

    // the AXI domain is cleared just after edge a + 1, so nothing is due after it
    if (cfg_in_reset && cfg_edges == cfg_reset_a + 1) begin
      b_due = 1'b0;
      r_due = 1'b0;
      b_hold = 1'b0;
      r_hold = 1'b0;
    end
  endfunction

  // TAP state tracking
  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPD_IR
  } tap_state_t;
  tap_state_t tap_state = TLR;
  bit tap_shifting = 1'b0;
  bit tap_judge = 1'b0;
  longint update_dr_cycle = 0;
  real update_dr_time = 0.0;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TLR: return mode ? TLR : RTI;
      RTI: return mode ? SEL_DR : RTI;
      SEL_DR: return mode ? SEL_IR : CAP_DR;
      CAP_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPD_DR : SHIFT_DR;
      UPD_DR: return mode ? SEL_DR : RTI;
      SEL_IR: return mode ? TLR : CAP_IR;
      CAP_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPD_IR : SHIFT_IR;
      UPD_IR: return mode ? SEL_DR : RTI;
      default: return TLR;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TLR;
    end else begin
      if (tap_judge && !tap_shifting && tdo !== 1'b0)
        fail("tdo not 0 outside Shift-IR and Shift-DR");
      tap_state <= tap_next(tap_state, tms);
    end
  end

  always @(negedge tck) begin
    tap_shifting = (tap_state == SHIFT_DR) || (tap_state == SHIFT_IR);
    if (tap_state == UPD_DR) begin
      update_dr_cycle = cycle;
      update_dr_time = $realtime;
    end
  end

  // voxel driver
  logic [31:0] vox_q [$];
  int vox_gap_pct = 0;
  bit random_inputs = 1'b0;

  always @(negedge core_clk) begin
    if (vox_fired) begin
      vox_fired = 1'b0;
      if (vox_q.size() > 0)
        void'(vox_q.pop_front());
      vox_valid = 1'b0;
    end
    if (random_inputs) begin
      vox_valid = $urandom_range(1, 0);
      vox_data = $urandom;
    end else if (!vox_valid && vox_q.size() > 0) begin
      if (vox_gap_pct == 0 || $urandom_range(99, 0) >= vox_gap_pct) begin
        vox_valid = 1'b1;
        vox_data = vox_q[0];
      end
    end
  end

  // DMA driver
  logic [64:0] dma_q [$];
  int dma_gap_pct = 0;

  always @(negedge core_clk) begin
    if (dma_fired) begin
      dma_fired = 1'b0;
      if (dma_q.size() > 0)
        void'(dma_q.pop_front());
      dma_valid = 1'b0;
    end
    if (random_inputs) begin
      dma_valid = $urandom_range(1, 0);
      dma_data = {$urandom, $urandom};
      dma_last = $urandom_range(1, 0);
    end else if (!dma_valid && dma_q.size() > 0) begin
      if (dma_gap_pct == 0 || $urandom_range(99, 0) >= dma_gap_pct) begin
        dma_valid = 1'b1;
        dma_data = dma_q[0][63:0];
        dma_last = dma_q[0][64];
      end
    end
  end

  // readout backpressure: 0 ready, 1 random runs, 2 held low
  int blk_mode = 0;
  int blk_run = 0;

  always @(negedge core_clk) begin
    if (random_inputs) begin
      blk_ready = $urandom_range(1, 0);
    end else if (blk_mode == 0) begin
      blk_ready = 1'b1;
    end else if (blk_mode == 2) begin
      blk_ready = 1'b0;
    end else begin
      if (blk_run == 0) begin
        blk_ready = $urandom_range(1, 0);
        blk_run = ($urandom_range(9, 0) == 0) ? $urandom_range(80, 20) : $urandom_range(6, 1);
      end
      blk_run--;
    end
  end

  // random AXI and TAP inputs before a reset
  always @(negedge core_clk) begin
    if (random_inputs && cfg_clk) begin
      axi_awvalid = $urandom_range(1, 0);
      axi_wvalid = $urandom_range(1, 0);
      axi_awaddr = $urandom;
      axi_wdata = $urandom;
      axi_wstrb = $urandom;
      axi_bready = $urandom_range(1, 0);
      axi_arvalid = $urandom_range(1, 0);
      axi_araddr = $urandom;
      axi_rready = $urandom_range(1, 0);
    end
  end

  always @(negedge tck) begin
    if (random_inputs) begin
      tms = $urandom_range(1, 0);
      tdi = $urandom_range(1, 0);
    end
  end

  // wait helpers
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // drive point of the AXI master: just after a cfg_clk rise
  task automatic cfg_step();
    @(posedge cfg_clk);
    @(negedge core_clk);
  endtask

  // AXI master
  task automatic axi_write_now(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    bit address_done;
    bit data_done;
    int waited;
    cfg_step();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      cfg_step();
      if (aw_fire) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (w_fire) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
        w_accept_cycle = r_cycle;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("AXI write to %03h not accepted", address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
    end
    waited = 0;
    while (!b_fire) begin
      cfg_step();
      waited++;
      if (waited > 400) begin
        fail($sformatf("no write response for %03h", address));
        return;
      end
    end
  endtask

  task automatic axi_read_now(logic [11:0] address, output logic [31:0] data);
    int waited;
    data = '0;
    cfg_step();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    waited = 0;
    while (!ar_fire) begin
      cfg_step();
      waited++;
      if (waited > 400) begin
        fail($sformatf("AXI read of %03h not accepted", address));
        axi_arvalid = 1'b0;
        return;
      end
    end
    axi_arvalid = 1'b0;
    if (r_fire) begin
      data = r_data;
      return;
    end
    waited = 0;
    while (!r_fire) begin
      cfg_step();
      waited++;
      if (waited > 400) begin
        fail($sformatf("no read data for %03h", address));
        return;
      end
    end
    data = r_data;
  endtask


  // One process serves each AXI channel pair, so that the callers stay small.
  bit          write_request = 1'b0;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobe = '0;
  bit          read_request = 1'b0;
  logic [11:0] read_address = '0;
  logic [31:0] read_result = '0;

  always begin
    wait (write_request);
    axi_write_now(write_address, write_data, write_strobe);
    write_request = 1'b0;
  end

  always begin
    wait (read_request);
    axi_read_now(read_address, read_result);
    read_request = 1'b0;
  end

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    wait (!write_request);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_request = 1'b1;
    wait (!write_request);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    wait (!read_request);
    read_address = address;
    read_request = 1'b1;
    wait (!read_request);
    data = read_result;
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h",
                     what, address, data, value, mask));
  endtask

  task automatic wait_status(int bit_index, bit value, int limit_reads, string what);
    logic [31:0] data;
    for (int i = 0; i < limit_reads; i++) begin
      axi_read(REG_STATUS, data);
      if (data[bit_index] == value)
        return;
    end
    fail($sformatf("%s: STATUS bit %0d never became %0b (STATUS %08h)", what, bit_index, value, data));
  endtask

  // control register, as the bench last wrote it
  logic [31:0] ctrl_value = '0;

  task automatic set_ctrl(bit run_enable, bit load_mode);
    ctrl_value = {30'd0, load_mode, run_enable};
    axi_write(REG_CTRL, ctrl_value);
  endtask

  // TAP master
  task automatic tap_step_now(bit mode, bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_shift_now(int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit bit_out;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step_now(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
  endtask

  // operations: 0 one step, 1 Test-Logic-Reset by tms, 2 instruction scan, 3 data scan
  bit          tap_request = 1'b0;
  int          tap_operation = 0;
  int          tap_length = 0;
  logic [63:0] tap_data_in = '0;
  logic [63:0] tap_data_out = '0;

  // Scans run from Run-Test/Idle back to Run-Test/Idle.
  always begin
    bit unused;
    wait (tap_request);
    case (tap_operation)
      0: begin
        tap_step_now(tap_data_in[1], tap_data_in[0], unused);
        tap_data_out = {63'd0, unused};
      end
      1: begin
        repeat (6)
          tap_step_now(1'b1, 1'b0, unused);
        tap_step_now(1'b0, 1'b0, unused);
      end
      default: begin
        tap_step_now(1'b1, 1'b0, unused);
        if (tap_operation == 2)
          tap_step_now(1'b1, 1'b0, unused);
        tap_step_now(1'b0, 1'b0, unused);
        tap_step_now(1'b0, 1'b0, unused);
        tap_shift_now(tap_length, tap_data_in, tap_data_out);
        tap_step_now(1'b1, 1'b0, unused);
        tap_step_now(1'b0, 1'b0, unused);
      end
    endcase
    tap_request = 1'b0;
  end

  task automatic tap_run(int operation, int length, logic [63:0] data_in, output logic [63:0] data_out);
    wait (!tap_request);
    tap_operation = operation;
    tap_length = length;
    tap_data_in = data_in;
    tap_request = 1'b1;
    wait (!tap_request);
    data_out = tap_data_out;
  endtask

  task automatic tap_step(bit mode, bit data_in, output bit data_out);
    logic [63:0] result;
    tap_run(0, 1, {62'd0, mode, data_in}, result);
    data_out = result[0];
  endtask

  task automatic tap_reset();
    logic [63:0] result;
    tap_run(1, 0, 64'd0, result);
  endtask

  task automatic tap_ir(logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] result;
    tap_run(2, 4, {60'd0, instruction}, result);
    captured = result[3:0];
  endtask

  task automatic tap_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    tap_run(3, length, data_in, data_out);
  endtask

  // Scan from Run-Test/Idle through Exit1 and Pause before the shift, again
  // after bit split-1, and at the end, so that every pause state and both
  // arms of each Exit2 are taken.
  task automatic tap_paused_scan(bit instruction, int length, int split, logic [63:0] data_in,
                                 output logic [63:0] data_out);
    bit bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == split - 1 || i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == split - 1 && i != length - 1) begin
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
      end
    end
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_instruction(logic [3:0] instruction);
    logic [3:0] captured;
    tap_ir(instruction, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %04b, expected 0001", captured));
  endtask

  // resets
  task automatic core_reset(int length, bit release_phase, bit flush);
    @(negedge core_clk);
    rst_n = 1'b0;
    if (flush) begin
      vox_q.delete();
      dma_q.delete();
      vox_valid = 1'b0;
      dma_valid = 1'b0;
    end
    repeat (length) @(negedge core_clk);
    while (cfg_clk != release_phase)
      @(negedge core_clk);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset(int length, bit release_phase);
    @(negedge core_clk);
    cfg_rst_n = 1'b0;
    ctrl_value = '0;
    repeat (length) @(negedge core_clk);
    while (cfg_clk != release_phase)
      @(negedge core_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic tap_line_reset(int length);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (length) @(negedge tck);
    trst_n = 1'b1;
  endtask

  // every reset together at its minimum length
  task automatic reset_all(bit release_phase);
    @(negedge tck);
    @(negedge core_clk);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    vox_q.delete();
    dma_q.delete();
    vox_valid = 1'b0;
    dma_valid = 1'b0;
    ctrl_value = '0;
    judge = 1'b1;
    repeat (4) @(negedge core_clk);
    while (cfg_clk != release_phase)
      @(negedge core_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b1;
    tap_judge = 1'b1;
  endtask

  // size of the design from the ID register
  task automatic read_id();
    logic [31:0] data;
    axi_read(REG_ID, data);
    if (data[31:16] !== 16'hEBC0)
      fail($sformatf("ID reads %08h, expected EBC0 in bits 31:16", data));
    if (data[10:0] < 768 || data[10:0] > 1024 || data[5:0] != 0) begin
      fail($sformatf("ID gives %0d edges a partition", data[10:0]));
    end else begin
      edges_per_part = int'(data[10:0]);
      words_per_part = edges_per_part / 64;
    end
    note($sformatf("ID %08h: %0d edges a partition, %0d readout beats a frame", data, edges_per_part, 4 * words_per_part));
  endtask

  // wait for the DMA and voxel queues to empty
  task automatic wait_dma_done(int limit);
    int waited;
    waited = 0;
    while (dma_q.size() > 0 || dma_valid) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("DMA port stalled with %0d beats left", dma_q.size()));
        dma_q.delete();
        return;
      end
    end
  endtask

  task automatic wait_vox_done(int limit);
    int waited;
    waited = 0;
    while (vox_q.size() > 0 || vox_valid) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("voxel port stalled with %0d beats left", vox_q.size()));
        vox_q.delete();
        return;
      end
    end
  endtask

  // wait until every expected readout beat has come out
  task automatic wait_drains(int limit);
    int waited;
    waited = 0;
    while (exp_blk.size() > 0 || fr_open) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("readout stalled with %0d beats owed", exp_blk.size()));
        return;
      end
    end
  endtask

  // generated index of the bench's own runs
  logic [17:0] own_keys [$];
  logic [8:0]  gen_seed [4][64];
  logic [63:0] gen_hash [4][512];
  logic [63:0] gen_bank [4][4][512];
  int          gen_rows [4][4];
  int          gen_words [4];
  logic [17:0] dense_keys [512];

  function automatic logic [63:0] gen_list_word();
    logic [63:0] word;
    int ids;
    word = {$urandom, $urandom};
    ids = $urandom_range(6, 1);
    if ($urandom_range(9, 0) == 0)
      ids = 7;
    for (int j = 0; j < 6; j++) begin
      if (edges_per_part < 1024 && $urandom_range(15, 0) == 0)
        word[10 * j +: 10] = 10'($urandom_range(1023, edges_per_part));
      else
        word[10 * j +: 10] = 10'($urandom_range(edges_per_part - 1, 0));
    end
    word[62:60] = 3'(ids);
    return word;
  endfunction

  // Indexes with lists longer than eight words are spread over the whole list space, and one list wraps past word 2047.
  logic [17:0] gen_extra_keys [$];
  int          gen_extra_missed = 0;

  function automatic void gen_index(int key_count, int max_words);
    bit spread;
    spread = max_words > 8;
    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 64; t++)
        gen_seed[p][t] = 9'($urandom);

    // the all-zero entry of each partition, tag 0 in bucket 0, always goes in
    own_keys.delete();
    for (int p = 0; p < 4; p++)
      own_keys.push_back(unfold(0, 9'd0, gen_seed[p][0]));

    // keys that a test asks for go into every partition
    gen_extra_missed = 0;
    foreach (gen_extra_keys[i])
      if (!(gen_extra_keys[i] inside {own_keys}))
        own_keys.push_back(gen_extra_keys[i]);
    while (own_keys.size() < key_count) begin
      logic [17:0] key;
      bit seen;
      key = 18'($urandom);
      seen = 1'b0;
      foreach (own_keys[i])
        if (own_keys[i] == key)
          seen = 1'b1;
      if (!seen)
        own_keys.push_back(key);
    end
    for (int p = 0; p < 4; p++) begin
      int occupancy [512];
      int pointer;
      for (int r = 0; r < 512; r++) begin
        occupancy[r] = 0;
        gen_hash[p][r] = '0;
        for (int b = 0; b < 4; b++)
          gen_bank[p][b][r] = '0;
      end
      pointer = spread ? 64 : $urandom_range(3, 0);
      foreach (own_keys[k]) begin
        logic [17:0] key;
        logic [8:0] bucket;
        logic [31:0] way;
        int words;
        int start;
        bit wrap;
        key = own_keys[k];
        wrap = spread && k == own_keys.size() - 1;
        if (!wrap && k != p && !(key inside {gen_extra_keys}) && $urandom_range(3, 0) == 0)
          continue;
        bucket = fold(key, gen_seed[p][key[17:12]]);
        if (occupancy[bucket] == 2) begin
          if (key inside {gen_extra_keys})
            gen_extra_missed++;
          continue;
        end
        words = wrap ? 16 : $urandom_range(max_words, 1);
        if (spread && !wrap)
          pointer += $urandom_range(1800 / key_count, 0);
        if (!wrap && pointer + words > 2030)
          continue;
        start = wrap ? 2040 : pointer;
        way = {3'($urandom_range(1, 0) ? $urandom : 0), 8'(words - 1), 11'(start), key[17:9], 1'b1};
        gen_hash[p][bucket][32 * occupancy[bucket] +: 32] = way;
        occupancy[bucket]++;
        for (int i = 0; i < words; i++)
          gen_bank[p][(start + i) % 4][((start + i) / 4) % 512] = gen_list_word();
        if (!wrap)
          pointer += words;
      end
      gen_words[p] = spread ? 2048 : pointer;
      for (int b = 0; b < 4; b++)
        gen_rows[p][b] = spread ? 512 : (pointer + 3 - b) / 4;
    end
  endfunction

  function automatic logic [63:0] header(int part, int mem, int row, int count);
    logic [63:0] beat;
    beat = {$urandom, $urandom};
    beat[1:0] = 2'(part);
    beat[6:4] = 3'(mem);
    beat[16:8] = 9'(row);
    beat[27:18] = 10'(count);
    return beat;
  endfunction

  // one record from the generated index
  function automatic void push_record(int part, int mem, int row, int count);
    dma_q.push_back({1'b0, header(part, mem, row, count)});
    for (int j = 0; j < count; j++) begin
      logic [63:0] data;
      if (mem == MEM_HASH)
        data = gen_hash[part][row + j];
      else if (mem == MEM_SEED)
        data = {55'd0, gen_seed[part][row + j]};
      else
        data = gen_bank[part][mem - 1][row + j];
      dma_q.push_back({j == count - 1, data});
    end
  endfunction

  function automatic void push_sync();
    dma_q.push_back({1'b1, 64'd0});
  endfunction

  function automatic void push_index();
    for (int p = 0; p < 4; p++) begin
      push_record(p, MEM_SEED, 0, 64);
      push_record(p, MEM_HASH, 0, 512);
      for (int b = 0; b < 4; b++)
        if (gen_rows[p][b] > 0)
          push_record(p, 1 + b, 0, gen_rows[p][b]);
    end
  endfunction

  function automatic void push_seeds();
    for (int p = 0; p < 4; p++)
      push_record(p, MEM_SEED, 0, 64);
  endfunction

  // load mode entry and exit
  // The shadow loader restarts before the write, since beats can be taken as soon as load_active rises.
  task automatic enter_load();
    ld_state = LD_SYNC;
    session_error = 1'b0;
    set_ctrl(1'b0, 1'b1);
    wait_status(ST_LOAD_ACTIVE, 1'b1, 40, "entering load mode");
    expect_reg(REG_STATUS, 32'h0000_0004, 32'h0, "index_valid clear in load mode");
  endtask

  task automatic leave_load(bit run_enable);
    set_ctrl(run_enable, 1'b0);
    wait_status(ST_LOAD_ACTIVE, 1'b0, 40, "leaving load mode");
    ld_state = LD_SYNC;
    expect_reg(REG_STATUS, 32'h0000_0004, {29'd0, !session_error, 2'd0}, "index_valid after load");
  endtask

  // full load of whatever is queued
  task automatic load_queued(bit run_enable);
    int beats;
    enter_load();
    beats = dma_q.size();
    wait_dma_done(20 * beats + 2000);
    leave_load(run_enable);
  endtask

  // frame of keys from the generated index with some misses
  function automatic void push_frame(int key_count, bit separate_end);
    for (int i = 0; i < key_count; i++) begin
      logic [31:0] beat;
      beat = '0;
      if ($urandom_range(4, 0) == 0 || own_keys.size() == 0)
        beat[17:0] = 18'($urandom);
      else
        beat[17:0] = own_keys[$urandom_range(own_keys.size() - 1, 0)];
      beat[28:18] = 11'($urandom);
      beat[30] = (i == 0);
      beat[31] = (i == key_count - 1) && !separate_end;
      vox_q.push_back(beat);
    end
    if (separate_end || key_count == 0)
      vox_q.push_back({1'b1, key_count == 0, 1'b1, 29'd0});
  endfunction

  // one frame per key, every generated key
  task automatic probe_each_key();
    foreach (own_keys[i])
      vox_q.push_back({2'b11, 1'b0, 11'd0, own_keys[i]});
    wait_vox_done(200 * own_keys.size() + 1000);
    wait_drains(4000);
  endtask

  task automatic run_frames(int frame_count, int key_count);
    for (int f = 0; f < frame_count; f++)
      push_frame($urandom_range(key_count, 1), $urandom_range(1, 0));
    wait_vox_done(frame_count * (key_count * 20 + 400) + 1000);
    wait_drains(4000);
  endtask

  task automatic check_counters(string what);
    logic [31:0] data;
    axi_read(REG_FRAMES, data);
    if (data != 32'(exp_frames))
      fail($sformatf("%s: FRAMES %0d, expected %0d", what, data, exp_frames));
    axi_read(REG_VOXELS, data);
    if (data != 32'(exp_voxels))
      fail($sformatf("%s: VOXELS %0d, expected %0d", what, data, exp_voxels));
    axi_read(REG_HITS, data);
    if (data != 32'(exp_hits))
      fail($sformatf("%s: HITS %0d, expected %0d", what, data, exp_hits));
  endtask

  task automatic clear_counters();
    axi_write(REG_CTRL, ctrl_value | 32'h4);
    exp_frames = 0;
    exp_voxels = 0;
    exp_hits = 0;
    stall_count = 0;
  endtask

  // opening steps of every functional run
  task automatic start_run();
    note($sformatf("test %s, core_clk %.3f ns", test_name, period_ns));

    // return the bench to its defaults after an earlier test of the same run
    case_mode = 1'b0;
    case_blk_pos = 0;
    blk_mode = 0;
    vox_gap_pct = 0;
    dma_gap_pct = 0;
    random_inputs = 1'b0;
    stall_count_en = 1'b0;
    track_probed = 1'b0;
    track_key_cycles = 1'b0;
    proto_beats = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    axi_idle();
    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 64; t++)
        sh_seed[p][t] = '0;
    shadow_forget_srams();
    repeat (3) @(negedge core_clk);
    reset_all(1'b0);
    core_cycles(8);
    read_id();
  endtask

  task automatic load_own_index(int key_count, int max_words);
    gen_index(key_count, max_words);
    push_sync();
    push_index();
    note($sformatf("loading a generated index of %0d keys, %0d beats", key_count, dma_q.size()));
    load_queued(1'b1);
    wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
  endtask

  // model case files
  task automatic open_case(string name);
    string dir;
    int fd;
    dir = {case_root, "/", name};
    fd = $fopen({dir, "/counts.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("case %s not found under %s", name, case_root));
      return;
    end
    $fclose(fd);
    for (int i = 0; i < 8; i++)
      case_counts[i] = 32'hFFFF_FFFF;
    $readmemh({dir, "/counts.hex"}, case_counts);
    for (int i = 0; i < 8; i++)
      if (case_counts[i] == 32'hFFFF_FFFF || case_counts[i] >= CASE_LINES) begin
        fail($sformatf("case %s: counts.hex line %0d unreadable or too large", name, i + 1));
        return;
      end
    $readmemh({dir, "/dma.hex"}, case_dma);
    $readmemh({dir, "/vox.hex"}, case_vox);
    $readmemh({dir, "/blk.hex"}, case_blk);
    case_blk_pos = 0;
    case_mode = 1'b1;
    note($sformatf("case %s: %0d DMA beats, %0d voxel beats, %0d readout beats, %0d frames, %0d keys",
                   name, case_counts[0], case_counts[1], case_counts[2], case_counts[3], case_counts[7]));
    if (case_counts[2] != case_counts[3] * 4 * words_per_part)
      fail($sformatf("case %s: %0d readout beats for %0d frames does not fit %0d words a partition",
                     name, case_counts[2], case_counts[3], words_per_part));
  endtask

  task automatic load_case();
    for (int i = 0; i < int'(case_counts[0]); i++)
      dma_q.push_back(case_dma[i][64:0]);
    note($sformatf("loading %0d DMA beats of the case", case_counts[0]));
    load_queued(1'b1);
    wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
  endtask

  task automatic check_case_counts(string what);
    logic [31:0] data;
    if (case_blk_pos != int'(case_counts[2]))
      fail($sformatf("%s: %0d readout beats seen, the case has %0d", what, case_blk_pos, case_counts[2]));
    if (exp_voxels != longint'(case_counts[4]))
      fail($sformatf("%s: the bench probed %0d keys, the case counts %0d", what, exp_voxels, case_counts[4]));
    if (exp_hits != longint'(case_counts[5]))
      fail($sformatf("%s: the bench expects %0d hits, the case counts %0d", what, exp_hits, case_counts[5]));
    if (proto_beats != longint'(case_counts[6]))
      fail($sformatf("%s: %0d protocol-error beats by the bench, %0d by the case", what, proto_beats, case_counts[6]));
    axi_read(REG_FRAMES, data);
    if (data != case_counts[3])
      fail($sformatf("%s: FRAMES %0d, the case has %0d", what, data, case_counts[3]));
    axi_read(REG_VOXELS, data);
    if (data != case_counts[4])
      fail($sformatf("%s: VOXELS %0d, the case has %0d", what, data, case_counts[4]));
    axi_read(REG_HITS, data);
    if (data != case_counts[5])
      fail($sformatf("%s: HITS %0d, the case has %0d", what, data, case_counts[5]));
    note($sformatf("%s: FRAMES, VOXELS and HITS agree with the case (%0d, %0d, %0d)",
                   what, case_counts[3], case_counts[4], case_counts[5]));
  endtask

  // one frame for each group of keys of the generated index
  task automatic probe_key_groups(int group_size);
    int count;
    count = 0;
    foreach (own_keys[i]) begin
      logic [31:0] beat;
      beat = {1'b0, count == 0, 1'b0, 11'd0, own_keys[i]};
      count++;
      if (count == group_size || i == own_keys.size() - 1) begin
        beat[31] = 1'b1;
        count = 0;
      end
      vox_q.push_back(beat);
    end
    wait_vox_done(200 * own_keys.size() + 2000);
    wait_drains(4000);
  endtask

  // a session that loads nothing, so index_valid returns over the kept memories
  task automatic empty_session(bit run_enable);
    enter_load();
    push_sync();
    wait_dma_done(200);
    leave_load(run_enable);
  endtask

  // A session that opened in mid-record loses that record with a load error, so a session of a null record
  // alone is needed to make the kept index valid again.
  task automatic restore_index(string what);
    if (!session_error)
      return;
    note($sformatf("%s: the session opened in mid-record and lost that record, reloading nothing to validate the index", what));
    expect_load_error(what);
    empty_session(1'b1);
    wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
  endtask

  task automatic expect_load_error(string what);
    logic [31:0] data;
    axi_read(REG_STATUS, data);
    if (!data[ST_LOAD_ERROR])
      fail($sformatf("%s: STATUS.load_error not set", what));
    axi_write(REG_STATUS, 32'h0000_0200);
    axi_read(REG_STATUS, data);
    if (data[ST_LOAD_ERROR])
      fail($sformatf("%s: STATUS.load_error not cleared by writing 1", what));
    exp_load_error = 1'b0;
  endtask

  // a word that reads as a hit for some key of that bucket and also as a list word
  function automatic logic [63:0] poison_word(int part, int row);
    logic [63:0] word;
    word = {1'b0, 3'd6, 60'($urandom)};
    word[31:0] = $urandom;
    word[63:32] = $urandom;
    word[62:60] = 3'd5;
    foreach (own_keys[k]) begin
      logic [17:0] key;
      key = own_keys[k];
      if (fold(key, sh_seed[part][key[17:12]]) == 9'(row)) begin
        word[31:0] = {3'd0, 8'($urandom_range(3, 0)), 11'($urandom_range(gen_words[part] - 1, 0)), key[17:9], 1'b1};
        break;
      end
    end
    return word;
  endfunction

  function automatic int bucket_of(int part, logic [17:0] key);
    return int'(fold(key, sh_seed[part][key[17:12]]));
  endfunction

  // move one way of a key to another list, for a clean record that changes something visible
  function automatic int retarget_key(int part);
    logic [17:0] key;
    int row;
    key = own_keys[$urandom_range(own_keys.size() - 1, 0)];
    row = bucket_of(part, key);
    gen_hash[part][row][31:0] = {3'd0, 8'($urandom_range(3, 0)), 11'($urandom_range(gen_words[part] - 1, 0)), key[17:9], 1'b1};
    return row;
  endfunction

  task automatic test_workload();
    logic [31:0] data;
    longint frame_cycles;
    start_run();
    open_case("workload");
    if (!case_mode)
      return;
    load_case();
    clear_counters();
    expect_reg(REG_STALLS, 32'hFFFF_FFFF, 32'h0, "STALLS after count_clear");
    stall_count_en = 1'b1;
    for (int i = 0; i < int'(case_counts[1]); i++)
      vox_q.push_back(case_vox[i]);
    note($sformatf("streaming %0d voxel beats with vox_valid held high", case_counts[1]));
    wait_vox_done(40 * int'(case_counts[1]) + 5000);
    wait_drains(20000);
    stall_count_en = 1'b0;
    check_case_counts("workload");
    frame_cycles = last_blk_edge - last_frame_first_edge;
    axi_read(REG_FRAME_CYCLES, data);
    if (data != 32'(frame_cycles))
      fail($sformatf("FRAME_CYCLES %0d, the bench counted %0d", data, frame_cycles));
    axi_read(REG_STALLS, data);
    if (data != 32'(stall_count))
      fail($sformatf("STALLS %0d, the bench counted %0d", data, stall_count));
    note($sformatf("stall cycles %0d", stall_count));
    expect_reg(REG_STATUS, 32'h0000_0103, {23'd0, exp_proto_error, 7'd0, 1'b1}, "STATUS after the workload");
    $display("FIGURE frame_cycles %0d", frame_cycles);

    // window the sustained frame for power
    // It opens 100 cycles after the frame's first beat, once the pipeline is
    // full, and closes at the frame-end beat, before the drain.
    $display("FIGURE sustained_from_ns %0.1f", closed_first_ns + 100.0 * period_ns);
    $display("FIGURE sustained_to_ns %0.1f", closed_end_ns);
    if (closed_end_ns - closed_first_ns < 3000.0 * period_ns)
      fail($sformatf("the frame's beats took %0.1f ns, too short a window for power", closed_end_ns - closed_first_ns));
    if (keys_probed_total >= 4000 && frame_cycles >= 4200)
      fail($sformatf("a %0d-voxel frame took %0d cycles, the specification's bound is 4,200",
                     keys_probed_total, frame_cycles));
  endtask

  task automatic test_latency();
    int frame;
    longint worst;
    int worst_frame;
    int outside_count;
    int exact_count;
    string dir;
    start_run();
    open_case("latency");
    if (!case_mode)
      return;
    dir = {case_root, "/latency/frames.hex"};
    for (int i = 0; i < CASE_LINES; i++)
      case_frames[i] = 16'hFFFF;
    $readmemh(dir, case_frames);
    load_case();
    worst = -1;
    worst_frame = -1;
    outside_count = 0;
    exact_count = 0;
    frame = 0;
    for (int i = 0; i < int'(case_counts[1]); i++) begin
      longint drained_before;
      drained_before = frames_drained;
      vox_q.push_back(case_vox[i]);
      wait_vox_done(2000);
      if (fr_open)
        continue;
      wait_drains(4000);
      core_cycles(3);
      if (frames_drained == drained_before)
        continue;
      if (case_frames[frame] == 16'hFFFF) begin
        fail($sformatf("frames.hex has no line for frame %0d", frame));
      end else if (!last_latency_valid) begin
        note($sformatf("frame %0d has no key, no latency", frame));
      end else begin
        bit scope;
        scope = last_frame_in_scope;
        if (scope != case_frames[frame][0])
          fail($sformatf("frame %0d: the bench finds it %s the latency scope, frames.hex says %s",
                         frame, scope ? "inside" : "outside", case_frames[frame][0] ? "inside" : "outside"));
        if (scope) begin
          if (last_latency > worst) begin
            worst = last_latency;
            worst_frame = frame;
          end
          if (last_latency > 12)
            fail($sformatf("frame %0d inside the scope took %0d cycles, the bound is 12", frame, last_latency));

          // A lone list inside the scope is read by the four banks at once, so its last bit is set at an exact edge.
          if (last_frame_keys == 1 && last_frame_last_set > 0) begin
            exact_count++;
            if (last_latency != last_frame_last_set)
              fail($sformatf("frame %0d: its lone list sets its last bit at edge %0d, expected %0d (first bits at edge 8, two IDs of a group an edge)",
                             frame, last_latency, last_frame_last_set));
            if (last_latency != longint'(case_frames[frame][15:8]))
              fail($sformatf("frame %0d: its lone list sets its last bit at edge %0d, frames.hex gives %0d",
                             frame, last_latency, case_frames[frame][15:8]));
          end
        end else begin
          outside_count++;
          $display("latency of frame %0d outside the scope: %0d cycles (model estimate %0d)",
                   frame, last_latency, case_frames[frame][15:8]);
        end
        note($sformatf("frame %0d key %05h latency %0d, model estimate %0d, %s scope", frame,
                       case_vox[i][17:0], last_latency, case_frames[frame][15:8], scope ? "inside" : "outside"));
      end
      frame++;
    end
    check_case_counts("latency");
    if (worst < 0)
      fail("no frame inside the latency scope");
    if (outside_count == 0)
      fail("no frame outside the latency scope");
    if (exact_count == 0)
      fail("no lone list inside the latency scope");
    note($sformatf("%0d lone lists inside the scope checked against their exact last edge", exact_count));
    $display("FIGURE latency_cycles %0d", worst);
    note($sformatf("worst frame inside the scope: %0d", worst_frame));
  endtask

  // load mode cleared in mid-record, with and without gaps between the beats
  task automatic test_load_change();
    int row;
    int part;
    longint base;
    int written;
    start_run();
    load_own_index(48, 6);
    probe_key_groups(4);

    // load mode cleared in mid-record
    part = 2;
    enter_load();
    push_sync();
    dma_q.push_back({1'b0, header(part, MEM_HASH, 0, 512)});
    for (int j = 0; j < 512; j++) begin
      if (j % 2 == 0)
        dma_q.push_back({j == 511, header(part ^ 1, MEM_HASH, bucket_of(part ^ 1, own_keys[j % own_keys.size()]), 1)});
      else
        dma_q.push_back({j == 511, poison_word(part ^ 1, bucket_of(part ^ 1, own_keys[(j - 1) % own_keys.size()]))});
    end
    row = retarget_key(part ^ 1);
    push_record(part ^ 1, MEM_HASH, row, 1);
    dma_gap_pct = 50;
    base = dma_accepted;
    while (dma_accepted < base + 64)
      @(negedge core_clk);
    set_ctrl(1'b0, 1'b0);
    wait_status(ST_LOAD_ACTIVE, 1'b0, 40, "load mode cleared in mid-record");
    ld_state = LD_SYNC;
    note($sformatf("load mode cleared after %0d beats of the record, %0d left", dma_accepted - base, dma_q.size()));
    enter_load();
    wait_dma_done(8000);
    dma_gap_pct = 0;
    leave_load(1'b1);
    wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
    restore_index("load mode cleared in mid-record");
    probe_key_groups(4);
    note("record after a mid-record load-mode change loaded alone");

    // load mode cleared while beats stream without gaps, over a hash table with a key in every bucket
    part = 1;
    for (int b = 0; b < 512; b++) begin
      logic [8:0] tag;
      tag = 9'($urandom);
      dense_keys[b] = unfold(b, tag, gen_seed[part][tag[8:3]]);
      gen_hash[part][b] = {32'd0, 3'd0, 8'd0, 11'(b), tag, 1'b1};
      gen_bank[part][b % 4][b / 4] = gen_list_word();
    end
    enter_load();
    push_sync();
    for (int b = 0; b < 4; b++)
      push_record(part, 1 + b, 0, 128);
    wait_dma_done(4000);
    leave_load(1'b1);
    enter_load();
    push_sync();
    push_record(part, MEM_HASH, 0, 512);
    row = retarget_key(part ^ 2);
    push_record(part ^ 2, MEM_HASH, row, 1);
    wait (ld_state == LD_DATA);
    base = dma_accepted;
    while (dma_accepted < base + 100)
      @(negedge core_clk);
    set_ctrl(1'b0, 1'b0);
    wait_status(ST_LOAD_ACTIVE, 1'b0, 40, "load mode cleared in a gapless record");
    written = ld_index;
    ld_state = LD_SYNC;
    note($sformatf("load mode cleared after %0d hash rows were taken without gaps", written));
    enter_load();
    wait_dma_done(4000);
    leave_load(1'b1);
    wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
    restore_index("load mode cleared in a gapless record");
    for (int b = written - 4; b < written + 4; b++)
      vox_q.push_back({2'b11, 1'b0, 11'd0, dense_keys[b]});
    wait_vox_done(4000);
    wait_drains(4000);
    probe_key_groups(4);
    note("rows around the load-mode change probed");
  endtask

  task automatic test_capacity();
    int ways;
    int missing;
    start_run();
    open_case("capacity");
    if (!case_mode)
      return;
    load_case();
    ways = 0;
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 512; r++)
        ways += int'(sh_hash[p][r][0]) + int'(sh_hash[p][r][32]);
    note($sformatf("the case loads %0d keys over the four partitions, counts.hex says %0d", ways, case_counts[7]));
    if (ways != int'(case_counts[7]))
      fail($sformatf("%0d valid ways loaded, the case claims %0d keys", ways, case_counts[7]));
    probed_keys.delete();
    track_probed = 1'b1;
    for (int i = 0; i < int'(case_counts[1]); i++)
      vox_q.push_back(case_vox[i]);
    wait_vox_done(40 * int'(case_counts[1]) + 5000);
    wait_drains(20000);
    track_probed = 1'b0;
    missing = 0;
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 512; r++)
        for (int w = 0; w < 2; w++) begin
          logic [31:0] way;
          logic [17:0] key;
          way = sh_hash[p][r][32 * w +: 32];
          if (!way[0])
            continue;
          key = unfold(r, way[9:1], sh_seed[p][way[9:4]]);
          if (!probed_keys.exists(key))
            missing++;
        end
    if (missing > 0)
      fail($sformatf("%0d keys of the capacity index were never probed", missing));
    else
      note("every key of the capacity index was probed and its readout checked");
    check_case_counts("capacity");
  endtask

  task automatic test_marks();
    logic [31:0] data;
    start_run();
    open_case("marks");
    if (!case_mode)
      return;
    load_case();
    blk_mode = 1;
    vox_gap_pct = 20;
    for (int i = 0; i < int'(case_counts[1]); i++)
      vox_q.push_back(case_vox[i]);
    note("streaming the marks case with random backpressure on blk_ready");
    wait_vox_done(400 * int'(case_counts[1]) + 5000);
    wait_drains(40000);
    blk_mode = 0;
    vox_gap_pct = 0;
    check_case_counts("marks");
    case_mode = 1'b0;
    axi_read(REG_STATUS, data);
    if (data[ST_PROTO_ERROR] != (proto_beats > 0))
      fail($sformatf("STATUS.proto_error %0b after %0d protocol-error beats", data[ST_PROTO_ERROR], proto_beats));
    if (proto_beats == 0)
      fail("the marks case has no protocol-error beat");
    axi_write(REG_STATUS, 32'h0000_0100, 4'b0001);
    expect_reg(REG_STATUS, 32'h0000_0100, 32'h0000_0100, "proto_error kept when its byte is not strobed");
    axi_write(REG_STATUS, 32'h0000_0100, 4'b0010);
    expect_reg(REG_STATUS, 32'h0000_0100, 32'h0, "proto_error cleared by writing 1");
    exp_proto_error = 1'b0;

    // every protocol error alone
    for (int kind = 0; kind < 3; kind++) begin
      case (kind)
        0: begin
          vox_q.push_back({2'b01, 1'b1, 29'd0});
          vox_q.push_back({2'b01, 1'b1, 29'd0});
          vox_q.push_back({2'b10, 1'b1, 29'd0});
        end
        1: vox_q.push_back({2'b00, 1'b0, 11'd0, own_key_or_random()});
        default: vox_q.push_back({2'b10, 1'b1, 29'd0});
      endcase
      wait_vox_done(2000);
      wait_drains(4000);
      expect_reg(REG_STATUS, 32'h0000_0100, 32'h0000_0100, $sformatf("proto_error after error kind %0d", kind));
      axi_write(REG_STATUS, 32'h0000_0100);
      expect_reg(REG_STATUS, 32'h0000_0100, 32'h0, "proto_error cleared");
      exp_proto_error = 1'b0;
    end
  endtask

  function automatic logic [17:0] own_key_or_random();
    return 18'($urandom);
  endfunction

  // BIST result through the TAP
  task automatic tap_bist_status(output logic [22:0] status);
    logic [63:0] data_out;
    tap_instruction(IR_BIST_STATUS);
    tap_dr(23, 64'd0, data_out);
    status = data_out[22:0];
  endtask

  task automatic tap_bist_start();
    logic [63:0] data_out;
    tap_instruction(IR_BIST_START);
    tap_dr(1, 64'd1, data_out);
  endtask

  task automatic expect_refusal(string what);
    logic [22:0] status;
    logic [31:0] data;
    tap_bist_start();
    repeat (5) @(posedge tck);
    tap_bist_status(status);
    if (status[2:0] != 3'b101 || status[22:3] != 0)
      fail($sformatf("%s: BIST_STATUS %06h, expected done and refused", what, status));
    axi_read(REG_BIST, data);
    if (data[22:20] != 3'b101)
      fail($sformatf("%s: BIST register %08h, expected done and refused", what, data));
    axi_read(REG_STATUS, data);
    if (data[ST_BIST_BUSY])
      fail($sformatf("%s: bist_busy set after a refusal", what));
    note($sformatf("BIST refused %s", what));
  endtask

  // march data left by M6: the checkerboard in every row
  function automatic void shadow_march_data();
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 512; r++) begin
        logic [63:0] pattern;
        for (int i = 0; i < 64; i++)
          pattern[i] = i[0] ^ r[0];
        sh_hash[p][r] = pattern;
        sh_hash_ok[p][r] = 1'b1;
        for (int b = 0; b < 4; b++) begin
          sh_bank[p][b][r] = pattern;
          sh_bank_ok[p][b][r] = 1'b1;
        end
      end
  endfunction

  task automatic test_bist();
    logic [63:0] data_out;
    logic [3:0] captured;
    logic [22:0] status;
    logic [31:0] data;
    longint bist_cycles;
    longint start_cycle;
    longint accepted_before;
    bit done;
    start_run();

    // identification and bypass
    tap_step(1'b0, 1'b0, done);
    tap_dr(32, 64'd0, data_out);
    if (data_out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE after trst_n reads %08h", data_out[31:0]));
    tap_instruction(IR_BYPASS);
    tap_dr(8, 64'hA5, data_out);
    if (data_out[7:0] != 8'h4A)
      fail($sformatf("BYPASS shifts %02h for a5, expected 4a", data_out[7:0]));
    for (int code = 0; code < 16; code++) begin
      logic [3:0] instruction;
      instruction = 4'(code);
      if (instruction == IR_IDCODE || instruction == IR_BIST_START || instruction == IR_BIST_STATUS)
        continue;
      tap_instruction(instruction);
      tap_dr(6, 64'h2D, data_out);
      if (data_out[5:0] != 6'h1A)
        fail($sformatf("instruction %04b does not act as BYPASS (%02h)", instruction, data_out[5:0]));
    end
    tap_instruction(IR_IDCODE);
    tap_dr(32, 64'd0, data_out);
    if (data_out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h", data_out[31:0]));

    // scans broken by Pause-IR and Pause-DR
    tap_instruction(IR_BYPASS);
    tap_paused_scan(1'b1, 4, 2, {60'd0, IR_IDCODE}, data_out);
    if (data_out[3:0] !== 4'b0001)
      fail($sformatf("instruction register captured %04b in a paused scan, expected 0001", data_out[3:0]));
    tap_paused_scan(1'b0, 32, 13, 64'd0, data_out);
    if (data_out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h in a paused scan", data_out[31:0]));
    tap_instruction(IR_BYPASS);
    tap_paused_scan(1'b0, 8, 5, 64'h96, data_out);
    if (data_out[7:0] != 8'h2C)
      fail($sformatf("BYPASS shifts %02h for 96 in a paused scan, expected 2c", data_out[7:0]));
    tap_reset();
    tap_dr(32, 64'd0, data_out);
    if (data_out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE after Test-Logic-Reset by tms reads %08h", data_out[31:0]));
    tap_bist_status(status);
    if (status != 0)
      fail($sformatf("BIST_STATUS %06h before any BIST", status));
    expect_reg(REG_BIST, 32'h007F_FFFF, 32'h0, "BIST register after reset");
    note("IDCODE, BYPASS and instruction capture checked");

    // refusals while busy
    load_own_index(32, 4);
    run_frames(1, 20);
    vox_q.push_back({2'b01, 1'b0, 11'd0, own_keys[0]});
    vox_q.push_back({2'b00, 1'b0, 11'd0, own_keys[1]});
    wait_vox_done(2000);
    expect_refusal("in an open frame");
    vox_q.push_back({2'b10, 1'b0, 11'd0, own_keys[2]});
    wait_vox_done(2000);
    wait_drains(4000);
    blk_mode = 2;
    push_frame(5, 1'b0);
    wait_vox_done(2000);
    core_cycles(30);
    expect_refusal("during a drain");
    blk_mode = 0;
    wait_drains(4000);
    enter_load();
    push_sync();
    wait_dma_done(200);
    expect_refusal("in load mode");
    leave_load(1'b1);
    wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
    probe_key_groups(3);
    note("frames after the refusals match, so no SRAM was touched");

    // full BIST with a TAP reset in the middle
    tap_bist_start();
    start_cycle = update_dr_cycle;
    note("BIST started");
    repeat (5) @(posedge tck);
    done = 1'b0;
    accepted_before = vox_accepted;
    for (int poll = 0; poll < 4000 && !done; poll++) begin
      axi_read(REG_BIST, data);
      if (data[20]) begin
        done = 1'b1;
        bist_cycles = r_cycle - start_cycle;
      end
      if (poll == 2) begin
        axi_read(REG_STATUS, data);
        if (!data[ST_BIST_BUSY])
          fail("STATUS.bist_busy not set while the BIST runs");
        if (data[ST_IDLE])
          fail("STATUS.idle set while the BIST runs");
        vox_q.push_back({2'b11, 1'b0, 11'd0, own_keys[0]});
      end
      if (poll == 150) begin
        tap_bist_status(status);
        if (status != 0)
          fail($sformatf("BIST_STATUS %06h while the BIST runs, expected 0", status));
        tap_instruction(IR_BYPASS);
      end
      if (poll == 300) begin
        note("trst_n pulse while the BIST runs");
        tap_line_reset(2);
      end
    end
    if (!done) begin
      fail("BIST never finished");
      return;
    end
    if (vox_accepted != accepted_before)
      fail("a voxel beat was accepted during the BIST");
    $display("FIGURE bist_cycles %0d", bist_cycles);
    if (bist_cycles > 10000)
      fail($sformatf("BIST took %0d cycles, the specification's bound is 10,000", bist_cycles));
    if (bist_cycles < 9728)
      fail($sformatf("BIST took %0d cycles, fewer than the 9,728 operations of the march", bist_cycles));
    if (data[22:20] != 3'b011 || data[19:0] != 0)
      fail($sformatf("BIST register %08h, expected done and pass", data));
    tap_step(1'b0, 1'b0, done);
    tap_bist_status(status);
    if (status[2:0] != 3'b011 || status[22:3] != 0)
      fail($sformatf("BIST_STATUS %06h after the BIST, expected done and pass", status));
    axi_read(REG_STATUS, data);
    if (data[ST_BIST_BUSY] || data[ST_INDEX_VALID])
      fail($sformatf("STATUS %08h after the BIST: bist_busy and index_valid must be clear", data));
    shadow_march_data();

    // frames refused until the next load
    core_cycles(200);
    if (vox_accepted != accepted_before)
      fail("a voxel beat was accepted after the BIST with no new load");
    vox_q.delete();
    @(negedge core_clk);
    vox_valid = 1'b0;
    gen_index(32, 4);
    push_sync();
    push_index();
    load_queued(1'b1);
    wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
    probe_key_groups(3);
    run_frames(2, 30);
    note("frames match after the reload");
  endtask

  task automatic test_load();
    logic [31:0] data;
    int row;
    int part;
    start_run();
    load_own_index(48, 16);
    probe_key_groups(4);
    run_frames(2, 40);
    check_counters("after the first load");
    note("index loaded and checked over every memory type");

    // voxels wait in load mode
    enter_load();
    expect_vox_refused(40, "in load mode");

    // both ways of one row matching a key: way 0 wins
    part = 3;
    row = bucket_of(part, own_keys[6]);
    gen_hash[part][row] = {3'd0, 8'd1, 11'($urandom_range(gen_words[part] - 2, 0)), own_keys[6][17:9], 1'b1,
                           3'd0, 8'd2, 11'($urandom_range(gen_words[part] - 3, 0)), own_keys[6][17:9], 1'b1};
    push_sync();
    push_record(part, MEM_HASH, row, 1);
    wait_dma_done(200);
    leave_load(1'b1);
    wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
    vox_q.push_back({2'b11, 1'b0, 11'd0, own_keys[6]});
    push_frame(0, 1'b0);
    wait_vox_done(2000);
    wait_drains(4000);
    note("a row with both ways matching uses way 0, and an empty frame drains zeros");

    // records that the error table refuses
    for (int kind = 0; kind < 9; kind++) begin
      string what;
      part = $urandom_range(3, 0);
      enter_load();
      push_sync();
      case (kind)
        0: begin
          what = "memory code 6";
          dma_q.push_back({1'b0, header(part, 6, 0, 3)});
          for (int j = 0; j < 3; j++)
            dma_q.push_back({j == 2, poison_word(part, j)});
        end
        1: begin
          what = "memory code 7";
          row = bucket_of(part, own_keys[0]);
          dma_q.push_back({1'b0, header(part, 7, row, 2)});
          dma_q.push_back({1'b0, poison_word(part, row)});
          dma_q.push_back({1'b1, poison_word(part, row + 1)});
        end
        2: begin
          what = "count 0";
          row = bucket_of(part, own_keys[1]);
          dma_q.push_back({1'b0, header(part, MEM_HASH, row, 0)});
          dma_q.push_back({1'b0, poison_word(part, row)});
          dma_q.push_back({1'b1, poison_word(part, row)});
        end
        3: begin
          what = "hash rows past 511";
          dma_q.push_back({1'b0, header(part, MEM_HASH, 509, 4)});
          for (int j = 0; j < 4; j++)
            dma_q.push_back({j == 3, poison_word(part, (509 + j) % 512)});
        end
        4: begin
          what = "seed rows past 63";
          dma_q.push_back({1'b0, header(part, MEM_SEED, 61, 4)});
          for (int j = 0; j < 4; j++)
            dma_q.push_back({j == 3, 64'($urandom)});
        end
        5: begin
          what = "bank rows past 511";
          dma_q.push_back({1'b0, header(part, 1 + $urandom_range(3, 0), 511, 2)});
          dma_q.push_back({1'b0, poison_word(part, 0)});
          dma_q.push_back({1'b1, poison_word(part, 0)});
        end
        6: begin
          what = "dma_last before count";
          row = bucket_of(part, own_keys[2]);
          row = (row > 508) ? 508 : row;
          dma_q.push_back({1'b0, header(part, MEM_HASH, row, 4)});
          dma_q.push_back({1'b0, poison_word(part, row)});
          dma_q.push_back({1'b1, poison_word(part, row + 1)});
        end
        7: begin
          what = "no dma_last on the final data beat";
          row = bucket_of(part, own_keys[3]);
          row = (row > 510) ? 510 : row;
          dma_q.push_back({1'b0, header(part, MEM_HASH, row, 2)});
          dma_q.push_back({1'b0, poison_word(part, row)});
          dma_q.push_back({1'b0, poison_word(part, row + 1)});
          dma_q.push_back({1'b0, header(part, MEM_HASH, bucket_of(part, own_keys[4]), 1)});
          dma_q.push_back({1'b1, poison_word(part, bucket_of(part, own_keys[4]))});
        end
        default: begin
          what = "dma_last on the header";
          row = bucket_of(part, own_keys[5]);
          dma_q.push_back({1'b1, header(part, MEM_HASH, row, 1)});
        end
      endcase
      wait_dma_done(2000);
      core_cycles(4);
      if (!exp_load_error)
        fail($sformatf("bench error: %s raised no error in the bench", what));
      expect_load_error(what);

      // a clean record right after the bad one
      row = retarget_key(part);
      push_record(part, MEM_HASH, row, 1);
      wait_dma_done(200);
      leave_load(1'b1);
      empty_session(1'b1);
      wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
      probe_key_groups(4);
      note($sformatf("load error case: %s", what));
    end


    // full reload and a random workload
    gen_index(48, 8);
    push_sync();
    push_index();
    dma_gap_pct = 30;
    load_queued(1'b1);
    dma_gap_pct = 0;
    wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
    probe_key_groups(4);
    run_frames(3, 60);
  endtask

  // core state that rst_n must leave behind
  task automatic expect_core_cleared(string what);
    logic [31:0] data;
    axi_read(REG_STATUS, data);
    if (data[ST_IDLE] != 1'b1 || data[ST_FRAME_OPEN] || data[ST_INDEX_VALID] || data[ST_BIST_BUSY]
        || data[ST_PROTO_ERROR] || data[ST_LOAD_ERROR])
      fail($sformatf("%s: STATUS %08h, expected idle with index, errors and BIST clear", what, data));
    if (data[ST_RUN_ACTIVE] != ctrl_value[0] || data[ST_LOAD_ACTIVE] != ctrl_value[1])
      fail($sformatf("%s: STATUS %08h does not carry CTRL %08h into the core", what, data, ctrl_value));
    expect_reg(REG_CTRL, 32'h0000_0007, ctrl_value, {what, ", CTRL kept"});
    expect_reg(REG_FRAMES, 32'hFFFF_FFFF, 32'h0, {what, ", FRAMES"});
    expect_reg(REG_VOXELS, 32'hFFFF_FFFF, 32'h0, {what, ", VOXELS"});
    expect_reg(REG_HITS, 32'hFFFF_FFFF, 32'h0, {what, ", HITS"});
    expect_reg(REG_STALLS, 32'hFFFF_FFFF, 32'h0, {what, ", STALLS"});
    expect_reg(REG_FRAME_CYCLES, 32'hFFFF_FFFF, 32'h0, {what, ", FRAME_CYCLES"});
    expect_reg(REG_BIST, 32'h007F_FFFF, 32'h0, {what, ", BIST"});
  endtask

  // voxel beats must wait while the index is invalid or run is off
  task automatic expect_vox_refused(int length, string what);
    longint accepted_before;
    accepted_before = vox_accepted;
    vox_q.push_back({2'b11, 1'b0, 11'd0, 18'($urandom)});
    core_cycles(length);
    if (vox_accepted != accepted_before)
      fail($sformatf("voxel beat accepted %s", what));
    @(negedge core_clk);
    vox_q.delete();
    vox_valid = 1'b0;
  endtask

  task automatic reload_seeds(bit run_enable);
    enter_load();
    push_sync();
    push_seeds();
    wait_dma_done(2000);
    leave_load(run_enable);
    wait_status(ST_RUN_ACTIVE, run_enable, 40, "run enable");
  endtask

  int part_under_test = 0;

  task automatic test_reset_core();
    logic [31:0] data;
    longint base;
    longint release_cycle;
    start_run();
    load_own_index(40, 6);
    clear_counters();
    run_frames(1, 30);

    for (int phase = 0; phase < 2; phase++) begin
      // in mid-frame
      push_frame(300, 1'b0);
      base = exp_voxels;
      while (exp_voxels < base + 80)
        @(negedge core_clk);
      core_reset(4, phase, 1'b1);
      note($sformatf("rst_n for 4 cycles in mid-frame, released with cfg_clk %0b", phase));
      core_cycles(100);
      expect_core_cleared("after rst_n in mid-frame");
      expect_vox_refused(50, "with the index invalid after rst_n");

      // seeds back to 0 and SRAM contents kept
      empty_session(1'b1);
      wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
      probe_key_groups(4);
      note("frames after rst_n use zero seeds over the kept SRAM contents");
      reload_seeds(1'b1);
      probe_key_groups(4);
      run_frames(1, 400);
      note("a long frame after rst_n in mid-frame keeps every key");

      // in a drain
      push_frame(12, 1'b0);
      wait_vox_done(2000);
      while (beat_in_frame < 20 + 10 * phase)
        @(negedge core_clk);
      blk_mode = 2;
      core_cycles(5);
      core_reset(4, phase, 1'b1);
      blk_mode = 0;
      note("rst_n during a drain");
      core_cycles(100);
      expect_core_cleared("after rst_n in a drain");
      reload_seeds(1'b1);
      run_frames(2, 20);
      note("frames after a reset in a drain carry no stale bits");

      // in mid-record, with the DMA beats held through the reset
      enter_load();
      push_sync();
      part_under_test = phase;
      dma_q.push_back({1'b0, header(part_under_test, MEM_HASH, 0, 300)});
      for (int j = 0; j < 300; j++) begin
        if (j % 2 == 0)
          dma_q.push_back({j == 299, header(part_under_test ^ 2, MEM_HASH, bucket_of(part_under_test ^ 2, own_keys[j % own_keys.size()]), 1)});
        else
          dma_q.push_back({j == 299, 64'hFFFF_FFFF_FFFF_FFFF});
      end
      push_seeds();
      push_record(part_under_test, MEM_HASH, 0, 16);
      push_record(part_under_test ^ 2, MEM_HASH, retarget_key(part_under_test ^ 2), 1);
      base = dma_accepted;
      while (dma_accepted < base + 4)
        @(negedge core_clk);
      core_reset(4, phase, 1'b0);
      release_cycle = cycle;
      base = dma_accepted;
      while (dma_accepted == base && cycle < release_cycle + 200)
        @(negedge core_clk);
      note($sformatf("rst_n in mid-record; the held DMA beat was taken %0d cycles after release, %0d rows written just before it are unknown",
                     cycle - release_cycle, uncertain_rows));
      uncertain_rows = 0;
      wait_dma_done(4000);
      leave_load(1'b1);
      wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
      restore_index("rst_n in mid-record");
      probe_key_groups(4);
      note("the clean records after a reset in mid-record loaded alone");
    end

    // reset in each cfg_clk cycle of an AXI write to CTRL
    for (int offset = 0; offset < 8; offset++) begin
      bit run_enable;
      run_enable = offset[0];
      fork
        set_ctrl(run_enable, 1'b0);
        begin
          core_cycles(offset);
          core_reset(4, offset[1], 1'b1);
        end
      join
      wait_status(ST_RUN_ACTIVE, run_enable, 40, $sformatf("run_active after rst_n at offset %0d of a CTRL write", offset));
      expect_reg(REG_CTRL, 32'h7, ctrl_value, "CTRL after rst_n during its write");
    end
    reload_seeds(1'b1);
    probe_key_groups(4);
    note("rst_n in each cycle of a CTRL write leaves run_active equal to CTRL.run_en");
  endtask


  task automatic test_reset_cfg();
    logic [31:0] data;
    longint base;
    start_run();
    load_own_index(40, 6);
    clear_counters();
    run_frames(1, 20);

    for (int phase = 0; phase < 2; phase++) begin
      // alone in mid-frame: the frame completes
      push_frame(300, 1'b0);
      base = exp_voxels;
      while (exp_voxels < base + 100)
        @(negedge core_clk);
      cfg_reset(4, phase);
      note($sformatf("cfg_rst_n for 4 cycles in mid-frame, released with cfg_clk %0b", phase));
      wait_vox_done(4000);
      wait_drains(4000);
      note("the frame completed across cfg_rst_n");
      expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after cfg_rst_n");
      expect_reg(REG_STATUS, 32'h0000_0408, 32'h0000_0400, "cfg_reset_seen set and run_active dropped at idle");
      expect_vox_refused(60, "after cfg_rst_n cleared run_en");
      check_counters("counters across cfg_rst_n");
      axi_write(REG_STATUS, 32'h0000_0400);
      expect_reg(REG_STATUS, 32'h0000_0400, 32'h0, "cfg_reset_seen cleared by writing 1");
      set_ctrl(1'b1, 1'b0);
      wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable after cfg_rst_n");
      expect_reg(REG_STATUS, 32'h0000_0004, 32'h0000_0004, "index still valid after cfg_rst_n");
      run_frames(1, 30);

      // a write and a read held through the reset go through first thing after it
      fork
        cfg_reset(4, phase);
        begin
          wait (cfg_closed);
          axi_write(REG_CTRL, 32'h1);
        end
      join
      ctrl_value = 32'h1;
      expect_reg(REG_CTRL, 32'h7, 32'h1, "CTRL written in the first cycle after cfg_rst_n");
      fork
        cfg_reset(4, phase);
        begin
          wait (cfg_closed);
          axi_read(REG_ID, data);
          if (data[31:16] != 16'hEBC0)
            fail($sformatf("ID read in the first cycle after cfg_rst_n gives %08h", data));
        end
      join
      note("AXI write and read held through cfg_rst_n answered after it");

      // response pending on each channel when the reset comes
      cfg_step();
      axi_bready = 1'b0;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      axi_awaddr = REG_CTRL;
      axi_wdata = 32'h1;
      axi_wstrb = 4'hF;
      axi_arvalid = 1'b1;
      axi_araddr = REG_ID;
      axi_rready = 1'b0;
      repeat (3) begin
        cfg_step();
        if (aw_fire)
          axi_awvalid = 1'b0;
        if (w_fire)
          axi_wvalid = 1'b0;
        if (ar_fire)
          axi_arvalid = 1'b0;
      end
      if (axi_awvalid || axi_arvalid)
        fail("write or read not accepted before the reset");
      if (!axi_bvalid || !axi_rvalid)
        fail("write response or read data not pending before the reset");
      cfg_reset(4, phase);
      repeat (3) begin
        cfg_step();
        if (axi_bvalid || axi_rvalid)
          fail("response pending across cfg_rst_n");
      end
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      ctrl_value = '0;
      set_ctrl(1'b1, 1'b0);
      expect_reg(REG_CTRL, 32'h7, 32'h1, "CTRL after responses cut by cfg_rst_n");
      wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
      note("responses pending at cfg_rst_n were dropped and the slave answers again");
    end

    // in load mode, mid-record
    enter_load();
    push_sync();
    dma_q.push_back({1'b0, header(1, MEM_HASH, 0, 200)});
    for (int j = 0; j < 200; j++)
      dma_q.push_back({j == 199, header(3, MEM_HASH, bucket_of(3, own_keys[j % own_keys.size()]), 1)});
    push_record(3, MEM_HASH, retarget_key(3), 1);
    base = dma_accepted;
    dma_gap_pct = 50;
    while (dma_accepted < base + 20)
      @(negedge core_clk);
    cfg_reset(4, 1'b0);
    wait_status(ST_LOAD_ACTIVE, 1'b0, 40, "load mode dropped after cfg_rst_n");
    ld_state = LD_SYNC;
    enter_load();
    wait_dma_done(4000);
    dma_gap_pct = 0;
    leave_load(1'b1);
    wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
    restore_index("cfg_rst_n in mid-record");
    probe_key_groups(4);
    note("cfg_rst_n in mid-record acts as a load-mode change");
  endtask

  // random traffic on every port, then resets from that state
  task automatic scramble(int length);
    judge = 1'b0;
    random_inputs = 1'b1;
    core_cycles(length);
    @(negedge core_clk);
    random_inputs = 1'b0;
    vox_valid = 1'b0;
    dma_valid = 1'b0;
  endtask

  task automatic axi_idle();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
  endtask

  task automatic test_reset_all();
    logic [31:0] data;
    logic [63:0] data_out;
    longint dma_before;
    bit unused;
    start_run();
    load_own_index(24, 4);
    run_frames(1, 20);

    for (int iteration = 0; iteration < 6; iteration++) begin
      int kind;
      kind = iteration % 3;
      dma_before = dma_accepted;
      scramble($urandom_range(120, 40));
      if (kind == 0) begin
        reset_all(iteration[1]);
        axi_idle();
        tms = 1'b1;
        note($sformatf("all resets together at their minimum lengths from random traffic, cfg_clk %0b at release",
                       iteration[1]));
        core_cycles(60);
        expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after every reset");
        ctrl_value = '0;
        expect_core_cleared("after every reset");
        tap_step(1'b0, 1'b0, unused);
        tap_dr(32, 64'd0, data_out);
        if (data_out[31:0] != IDCODE_VALUE)
          fail($sformatf("IDCODE after every reset reads %08h", data_out[31:0]));
      end else if (kind == 1) begin
        @(negedge core_clk);
        rst_n = 1'b0;
        vox_q.delete();
        dma_q.delete();
        judge = 1'b1;
        cfg_step();
        axi_idle();
        repeat (3) @(negedge core_clk);
        while (cfg_clk != iteration[1])
          @(negedge core_clk);
        rst_n = 1'b1;
        note("rst_n alone at its minimum length from random traffic");
        core_cycles(60);
        axi_read(REG_CTRL, data);
        ctrl_value = data & 32'h3;
        expect_core_cleared("after rst_n alone");
        set_ctrl(1'b0, 1'b0);
      end else begin
        @(negedge tck);
        trst_n = 1'b0;
        @(negedge tck);
        @(negedge tck);
        trst_n = 1'b1;
        tms = 1'b1;
        judge = 1'b1;
        axi_idle();
        core_cycles(4);
        cfg_reset(4, iteration[1]);
        note("trst_n and cfg_rst_n alone at their minimum lengths from random traffic");
        expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after cfg_rst_n");
        expect_reg(REG_STATUS, 32'h0000_0400, 32'h0000_0400, "cfg_reset_seen after cfg_rst_n");
        tap_step(1'b0, 1'b0, unused);
        tap_dr(32, 64'd0, data_out);
        if (data_out[31:0] != IDCODE_VALUE)
          fail($sformatf("IDCODE after trst_n alone reads %08h", data_out[31:0]));
        core_reset(4, 1'b0, 1'b1);
        core_cycles(20);
        axi_write(REG_STATUS, 32'h0000_0700);
        ctrl_value = '0;
        expect_core_cleared("after the clean-up reset");
      end

      // back to work
      if (dma_accepted != dma_before) begin
        shadow_forget_srams();
        push_sync();
        push_index();
        load_queued(1'b1);
      end else begin
        reload_seeds(1'b1);
      end
      wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
      run_frames(1, 24);
    end
  endtask

  task automatic test_shift();
    start_run();
    judge = 1'b0;
    @(negedge core_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = {36{2'b01}};
    note("shifting alternating data into every chain");
    for (int i = 0; i < 1200; i++) begin
      @(negedge core_clk);
      if (i % 4 == 3)
        scan_in = ~scan_in;
    end
    scan_en = 1'b0;
    core_cycles(2);
    if ($isunknown(scan_out))
      fail($sformatf("scan_out unknown after the shift: %018h", scan_out));
    note("shift done, scan_out known");

    // hold the resets across the exit from test mode
    // The chains left arbitrary data in every flop, the readout's valid among
    // them. Test mode passes the reset ports to the clears, so the core is
    // cleared before it runs on that data, and the synchronizers then take
    // the resets over.
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_cycles(2);
    test_mode = 1'b0;
    core_cycles(2);
    reset_all(1'b0);
    core_cycles(10);
    read_id();
    expect_reg(REG_STATUS, 32'h0000_033F, 32'h0000_0001, "STATUS after leaving test mode");
  endtask

  // review cases: null records, long lists, the seeded fold, scan capture and resets near the other clock

  // index with null records between records, partition 0's seed table first
  function automatic void push_index_with_nulls();
    push_sync();
    for (int p = 0; p < 4; p++) begin
      push_record(p, MEM_SEED, 0, 64);
      push_null($urandom);
      push_record(p, MEM_HASH, 0, 512);
      for (int b = 0; b < 4; b++)
        if (gen_rows[p][b] > 0) begin
          if ($urandom_range(1, 0))
            push_null($urandom);
          push_record(p, 1 + b, 0, gen_rows[p][b]);
        end
    end
    push_null($urandom);
  endfunction

  // a null record with random bits in every field that it ignores
  function automatic void push_null(logic [31:0] noise);
    logic [63:0] beat;
    beat = {noise, noise ^ 32'h5A5A_A5A5};
    beat[27:18] = '0;
    dma_q.push_back({1'b1, beat});
  endfunction

  task automatic test_null_record();
    int nulls_before;
    start_run();

    // keys in seed group 63, so that the seed record's last beat, which reads as a null record, must be written
    gen_extra_keys.delete();
    for (int i = 0; i < 6; i++)
      gen_extra_keys.push_back({6'd63, 12'($urandom)});
    gen_index(40, 6);
    gen_extra_keys.delete();
    if (gen_extra_missed > 0)
      note($sformatf("%0d placements of the group 63 keys found their bucket full", gen_extra_missed));

    // session opened by a null record, seed table of partition 0 first, null records between records
    nulls_before = null_records;
    push_index_with_nulls();
    note($sformatf("loading %0d beats: null record first, then partition 0's seed table, null records between records", dma_q.size()));
    load_queued(1'b1);
    expect_reg(REG_STATUS, 32'h0000_0204, 32'h0000_0004, "index_valid set and no load error after a session with null records");
    wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
    note($sformatf("%0d null records taken where a header was due", null_records - nulls_before));
    probe_each_key();
    note("every key probed after a session with null records");

    // a session after rst_n, load mode held in CTRL through the reset
    set_ctrl(1'b0, 1'b1);
    wait_status(ST_LOAD_ACTIVE, 1'b1, 40, "load mode before rst_n");
    push_sync();
    wait_dma_done(200);
    core_reset(4, 1'b0, 1'b1);
    wait_status(ST_LOAD_ACTIVE, 1'b1, 40, "load mode copied after rst_n");
    push_sync();
    push_seeds();
    push_null($urandom);
    wait_dma_done(4000);
    leave_load(1'b1);
    expect_reg(REG_STATUS, 32'h0000_0200, 32'h0, "no load error in the session after rst_n");
    wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
    probe_each_key();
    note("seed tables reloaded after rst_n in a session opened by a null record, partition 0 first");

    // a session whose first record is not a null record loses that record with a load error
    for (int t = 0; t < 64; t++)
      gen_seed[0][t] = 9'($urandom);
    enter_load();
    push_record(0, MEM_SEED, 0, 64);
    push_null($urandom);
    push_record(1, MEM_SEED, 0, 64);
    wait_dma_done(2000);
    core_cycles(4);
    if (lost_first_records == 0 || !exp_load_error)
      fail("bench error: the session without a null record lost nothing in the bench");
    expect_load_error("session opened without a null record");
    leave_load(1'b1);
    expect_reg(REG_STATUS, 32'h0000_0004, 32'h0, "index_valid clear after a session that lost its first record");
    empty_session(1'b1);
    wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
    probe_each_key();
    note("the first record of a session without a null record was dropped, and partition 0 kept its seeds");
  endtask

  // one list word of up to six IDs
  function automatic logic [63:0] pack_ids(int ids [$], int first);
    logic [63:0] word;
    int count;
    word = '0;
    count = 0;
    for (int j = 0; j < 6 && first + j < ids.size(); j++) begin
      word[10 * j +: 10] = 10'(ids[first + j]);
      count++;
    end
    word[62:60] = 3'(count);
    return word;
  endfunction

  // lists longer than 16 words: 20 words, every edge of the partition, the longest of 256 words across
  // the wrap of the list space, and a short list beside them
  task automatic test_long_list();
    int starts [4];
    int lengths [4];
    int distinct [4];
    start_run();
    starts = '{1900, 200, 300, 500};
    own_keys.delete();
    while (own_keys.size() < 4) begin
      logic [17:0] key;
      key = 18'($urandom);
      if (!(key inside {own_keys}))
        own_keys.push_back(key);
    end
    for (int p = 0; p < 4; p++) begin
      int occupancy [512];
      for (int t = 0; t < 64; t++)
        gen_seed[p][t] = 9'($urandom);
      for (int r = 0; r < 512; r++) begin
        occupancy[r] = 0;
        gen_hash[p][r] = '0;
        for (int b = 0; b < 4; b++)
          gen_bank[p][b][r] = '0;
      end
      for (int b = 0; b < 4; b++)
        gen_rows[p][b] = 512;
      gen_words[p] = 2048;
      for (int k = 0; k < 4; k++) begin
        int ids [$];
        logic [8:0] bucket;
        case (k)
          0: for (int i = 0; i < 256 * 6; i++)
               ids.push_back($urandom_range(1023, 0));
          1: begin
            for (int i = 0; i < edges_per_part; i++)
              ids.push_back(i);
            ids.shuffle();
            ids = ids[0:119];
          end
          2: begin
            for (int i = 0; i < edges_per_part; i++)
              ids.push_back(i);
            ids.shuffle();
          end
          default: for (int i = 0; i < 14; i++)
                     ids.push_back($urandom_range(edges_per_part - 1, 0));
        endcase
        lengths[k] = (ids.size() + 5) / 6;
        if (p == 0) begin
          bit seen [int];
          foreach (ids[i])
            if (ids[i] < edges_per_part)
              seen[ids[i]] = 1'b1;
          distinct[k] = seen.num();
        end
        for (int i = 0; i < lengths[k]; i++)
          gen_bank[p][(starts[k] + i) % 4][((starts[k] + i) / 4) % 512] = pack_ids(ids, 6 * i);
        bucket = fold(own_keys[k], gen_seed[p][own_keys[k][17:12]]);
        gen_hash[p][bucket][32 * occupancy[bucket] +: 32] = {3'd0, 8'(lengths[k] - 1), 11'(starts[k]), own_keys[k][17:9], 1'b1};
        occupancy[bucket]++;
      end
    end
    note($sformatf("lists of %0d, %0d, %0d and %0d words in every partition", lengths[0], lengths[1], lengths[2], lengths[3]));
    push_sync();
    push_index();
    load_queued(1'b1);
    wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");

    // each list alone, then all four in one frame
    for (int k = 0; k < 4; k++) begin
      longint mismatches_before;
      mismatches_before = blk_mismatches;
      vox_q.push_back({2'b11, 1'b0, 11'd0, own_keys[k]});
      wait_vox_done(4000);
      wait_drains(8000);
      if (blk_mismatches == mismatches_before)
        note($sformatf("list %0d of %0d words: the %0d edges of partition 0 and the other partitions' bits match",
                       k, lengths[k], distinct[k]));
    end
    vox_q.push_back({2'b01, 1'b0, 11'd0, own_keys[3]});
    vox_q.push_back({2'b00, 1'b0, 11'd0, own_keys[1]});
    vox_q.push_back({2'b00, 1'b0, 11'd0, own_keys[0]});
    vox_q.push_back({2'b10, 1'b0, 11'd0, own_keys[2]});
    wait_vox_done(8000);
    wait_drains(8000);
    note("the four long lists in one frame match");

    // the model's case with lists over 16 words
    review_case("long_list");
  endtask

  // a case of the review folder, loaded and probed, every beat compared with the model's readout
  task automatic review_case(string name);
    string saved_root;
    saved_root = case_root;
    case_root = review_root;
    start_run();
    open_case(name);
    case_root = saved_root;
    if (!case_mode)
      return;
    load_case();
    for (int i = 0; i < int'(case_counts[1]); i++)
      vox_q.push_back(case_vox[i]);
    wait_vox_done(200 * int'(case_counts[1]) + 5000);
    wait_drains(40000);
    check_case_counts(name);
    case_mode = 1'b0;
  endtask

  // keys that differ only in bits 11:9 (voxels 8 apart in y), which the fold must spread over buckets
  task automatic test_fold();
    int columns;
    int ways;
    int attempts;
    start_run();

    // the bench's own index, seeds drawn again until every column key has a place
    gen_extra_keys.delete();
    for (int column = 0; column < 6; column++) begin
      logic [17:0] base;
      base = {6'(column * 11), 3'd0, 9'(column * 37)};
      for (int y = 0; y < 8; y++)
        gen_extra_keys.push_back(base | (18'(y) << 9));
    end
    attempts = 0;
    do begin
      gen_index(64, 4);
      attempts++;
    end while (gen_extra_missed > 0 && attempts < 20);
    if (gen_extra_missed > 0)
      fail("no seeds in 20 draws placed all 48 column keys, 8 keys a group and bucket bits");
    note($sformatf("48 keys in 6 columns of 8 keys differing only in bits 11:9 placed in every partition (seed draws %0d)", attempts));
    gen_extra_keys.delete();
    push_sync();
    push_index();
    load_queued(1'b1);
    wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
    probe_each_key();
    probe_key_groups(8);
    note("every key of the columns probed alone and eight to a frame");

    // the model's case, built by the model's index builder
    review_case("fold");
    ways = 0;
    columns = 0;
    for (int p = 0; p < 4; p++) begin
      int column_size [logic [17:0]];
      for (int r = 0; r < 512; r++)
        for (int w = 0; w < 2; w++) begin
          logic [31:0] way;
          logic [17:0] key;
          way = sh_hash[p][r][32 * w +: 32];
          if (!way[0])
            continue;
          ways++;
          key = unfold(r, way[9:1], sh_seed[p][way[9:4]]);
          key[11:9] = 3'd0;
          if (column_size.exists(key))
            column_size[key]++;
          else
            column_size[key] = 1;
        end
      foreach (column_size[key])
        if (column_size[key] >= 3)
          columns++;
    end
    note($sformatf("the model's fold case loads %0d keys with %0d groups of three or more that differ only in bits 11:9",
                   ways, columns));
    if (columns == 0)
      fail("the fold case has no three keys that differ only in bits 11:9");
  endtask

  // phase of the current core cycle, from scan_phase
  logic [1:0] phase_seen = '0;
  longint     phase_errors = 0;
  bit         phase_known = 1'b0;

  // scan_phase is 0 in the first cycle after the core reset is released (edge b + 1) and counts every cycle
  function automatic void phase_check();
    if (!core_in_reset && cycle == core_reset_b + 2) begin
      if (scan_phase !== 2'd0 && judge)
        fail($sformatf("scan_phase %0d in the first core cycle after the reset, expected 0", scan_phase));
      phase_seen = 2'd0;
      phase_known = 1'b1;
    end else if (core_in_reset || cycle < core_reset_b + 2) begin
      phase_known = 1'b0;
    end else begin
      if (phase_known && scan_phase !== phase_seen + 2'd1 && judge) begin
        phase_errors++;
        if (phase_errors <= 4)
          fail($sformatf("scan_phase went from %0d to %0d", phase_seen, scan_phase));
      end
      phase_seen = scan_phase;
      phase_known = 1'b1;
    end
  endfunction

  // wait for the falling edge inside a cycle whose scan_phase is the given one
  task automatic wait_phase(logic [1:0] phase);
    do
      @(negedge core_clk);
    while (scan_phase !== phase);
  endtask

  // STALLS counts the edges of its own clock while vox_valid is high and a held drain keeps vox_ready low
  task automatic capture_window(int shifts, int drop_phase, int low_periods, int more_shifts, int expected, string what);
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    axi_read(REG_STALLS, stalls_before);
    @(negedge core_clk);
    test_mode = 1'b1;
    scan_en = 1'b0;
    core_cycles(12);

    // scan_en sampled high at wrap W0, then vox_valid opens the window
    wait_phase(2'd0);
    scan_en = 1'b1;
    wait_phase(2'd0);
    vox_valid = 1'b1;

    // shifts up to W(L), with scan_en dropped in the given phase of the last shift period
    for (int period = 1; period < shifts; period++)
      wait_phase(2'd0);
    if (drop_phase > 0)
      wait_phase(2'(drop_phase));
    scan_en = 1'b0;

    // low for the given periods, then optionally a second load and capture
    for (int period = 0; period < low_periods; period++)
      wait_phase(2'd0);
    if (more_shifts > 0) begin
      wait_phase(2'd1);
      scan_en = 1'b1;
      for (int period = 0; period < more_shifts; period++)
        wait_phase(2'd1);
      scan_en = 1'b0;
      for (int period = 0; period < 3; period++)
        wait_phase(2'd1);
    end
    core_cycles(8);
    vox_valid = 1'b0;
    core_cycles(4);
    test_mode = 1'b0;
    core_cycles(8);
    axi_read(REG_STALLS, stalls_after);
    note($sformatf("%s: %0d edges of the STALLS counter's clock, %0d expected", what, stalls_after - stalls_before, expected));
    if (stalls_after - stalls_before != 32'(expected))
      fail($sformatf("%s: the STALLS counter's clock gave %0d edges in test mode, expected %0d", what, stalls_after - stalls_before, expected));
  endtask

  // A BIST request from the TAP whose Update-DR falls just before core edge target, with tck held low to place it.
  // placed stays 0 when the target is too close to reach.
  task automatic tap_bist_start_at(longint target, output bit placed);
    bit unused;
    real target_ns;
    real slack_ns;
    placed = 1'b0;
    target_ns = period_ns / 2.0 + period_ns * real'(target - 1) - period_ns / 2.0 + 0.3;

    // Run-Test/Idle to Pause-DR with bit 0 set
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b1, unused);
    tap_step(1'b0, 1'b0, unused);

    // wait in Pause-DR, then Exit2-DR and Update-DR, whose falling edge comes 150 ns plus the hold after this rising edge
    while (target_ns - $realtime >= 350.0)
      tap_step(1'b0, 1'b0, unused);
    if (target_ns - $realtime < 250.0) begin
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      return;
    end
    tap_step(1'b1, 1'b0, unused);
    slack_ns = target_ns - $realtime - 150.0;
    tck_hold_ns = slack_ns;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    placed = 1'b1;
  endtask

  // A request that reaches the BIST controller in its first idle cycle after a BIST must start a whole new march.
  // Requests are aimed one core cycle apart around the end of a BIST, from clearly ignored to accepted.
  task automatic test_bist_restart();
    logic [31:0] data;
    longint first_done;
    longint start_cycle;
    longint duration;
    longint low;
    longint high;
    bit accepted;
    bit unused;
    start_run();
    tap_step(1'b0, 1'b0, unused);
    tap_instruction(IR_BIST_START);

    // one BIST, its done flag read back to back over AXI
    tap_bist_start();
    start_cycle = update_dr_cycle;
    first_done = -1;
    cfg_step();
    axi_rready = 1'b1;
    axi_arvalid = 1'b1;
    axi_araddr = REG_BIST;
    while (first_done < 0 && cycle < start_cycle + 12000) begin
      cfg_step();
      if (r_fire && r_data[20])
        first_done = r_cycle - 2;
    end
    axi_arvalid = 1'b0;
    core_cycles(8);
    if (first_done < 0) begin
      fail("BIST never finished");
      return;
    end
    duration = first_done - start_cycle;
    note($sformatf("BIST done seen %0d cycles after its Update-DR", duration));

    // search for the first accepted offset, every accepted request's BIST checked in full
    attempt_restart(duration, -48, accepted);
    if (accepted)
      fail("a request aimed 48 cycles before the end of a BIST was accepted");
    attempt_restart(duration, 4, accepted);
    if (!accepted)
      fail("a request aimed 4 cycles after the end of a BIST started no BIST");
    low = -48;
    high = 4;
    while (high - low > 1) begin
      longint middle;
      middle = (low + high) / 2;
      attempt_restart(duration, middle, accepted);
      if (accepted)
        high = middle;
      else
        low = middle;
    end
    note($sformatf("the first request accepted after a BIST is aimed %0d cycles from its done flag as read over AXI", high));
  endtask

  // one BIST, then a request aimed at the given offset from its expected end; a new BIST must run in full
  task automatic attempt_restart(longint duration, longint offset, output bit accepted);
    logic [31:0] data;
    int wrong_reads;
    longint aim;
    longint start_cycle;
    longint done_cycle;
    bit placed;
    tap_bist_start();
    start_cycle = update_dr_cycle;
    aim = start_cycle + duration + offset;
    while (cycle < aim - 120)
      @(negedge core_clk);
    tap_bist_start_at(aim, placed);
    accepted = 1'b0;
    if (!placed) begin
      fail($sformatf("request at offset %0d could not be placed", offset));
      return;
    end

    // A request that meets the running BIST is ignored, so BIST reads done 0 until that BIST ends and then its
    // pass, never a refusal. The done edge moves with the phase of tck and was read every four cycles, hence the
    // margin of 8.
    wrong_reads = 0;
    while (cycle < start_cycle + duration + 40) begin
      axi_read(REG_BIST, data);
      if (data[22] || (data[20] && (data[21] != 1'b1 || data[19:0] != 0))
          || (data[20] && r_cycle - 2 < start_cycle + duration - 8)) begin
        wrong_reads++;
        if (wrong_reads <= 2)
          fail($sformatf("request aimed %0d cycles from the end of a BIST: BIST register %08h at core edge %0d, %0d edges after the Update-DR that started the running BIST, expected done 0 before its end and done and pass after it",
                         offset, data, r_cycle, r_cycle - start_cycle));
      end
    end

    // the first BIST has ended by now, so a busy controller runs the new request
    axi_read(REG_STATUS, data);
    accepted = data[ST_BIST_BUSY];
    if (accepted) begin
      note($sformatf("request aimed %0d cycles from the end of a BIST (Update-DR at core edge %0d): a new BIST runs",
                     offset, update_dr_cycle));
      start_cycle = update_dr_cycle;
      done_cycle = -1;
      for (int poll = 0; poll < 4000 && done_cycle < 0; poll++) begin
        axi_read(REG_BIST, data);
        if (data[20])
          done_cycle = r_cycle;
      end
      if (done_cycle < 0 || done_cycle - start_cycle > 10000)
        fail($sformatf("the BIST of a request aimed %0d cycles from the end of the last took %0d cycles",
                       offset, done_cycle - start_cycle));
      if (data[22:20] != 3'b011 || data[19:0] != 0)
        fail($sformatf("the BIST of a request aimed %0d cycles from the end of the last gave BIST register %08h",
                       offset, data));
    end else begin
      note($sformatf("request aimed %0d cycles from the end of a BIST (Update-DR at core edge %0d): ignored",
                     offset, update_dr_cycle));
      expect_reg(REG_BIST, 32'h007F_FFFF, 32'h0030_0000, "result of the running BIST over the ignored request");
    end
  endtask

  // The capture edge is the wrap W(L+1): a window over the three edges before it sees none, and one over it sees one.
  task automatic capture_edge(bit over_wrap);
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    int expected;
    string window;
    axi_read(REG_STALLS, stalls_before);
    @(negedge core_clk);
    test_mode = 1'b1;
    scan_en = 1'b0;
    core_cycles(12);

    // one shift, scan_en dropped in phase 1 of its period
    wait_phase(2'd0);
    scan_en = 1'b1;
    wait_phase(2'd0);
    wait_phase(2'd1);
    scan_en = 1'b0;

    // the capture period
    wait_phase(2'd0);
    if (over_wrap) begin
      wait_phase(2'd3);
      vox_valid = 1'b1;
      core_cycles(12);
    end else begin
      vox_valid = 1'b1;
      wait_phase(2'd3);
    end
    vox_valid = 1'b0;
    core_cycles(4);
    test_mode = 1'b0;
    core_cycles(8);
    axi_read(REG_STALLS, stalls_after);
    expected = over_wrap ? 1 : 0;
    if (over_wrap)
      window = "the capture wrap and the 12 edges after it";
    else
      window = "the three edges before the capture wrap";
    note($sformatf("%s: %0d edges of the STALLS counter's clock, %0d expected", window, stalls_after - stalls_before, expected));
    if (stalls_after - stalls_before != 32'(expected))
      fail($sformatf("the STALLS counter's clock gave %0d edges in %s, expected %0d", stalls_after - stalls_before,
                     window, expected));
  endtask

  // Where the top has no chains, STALLS counts the edges of its own clock group.
  task automatic scan_capture_counter();
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    load_own_index(24, 4);

    // hold a drain so that vox_ready stays low
    blk_mode = 2;
    push_frame(3, 1'b0);
    wait_vox_done(2000);
    while (!blk_valid)
      @(negedge core_clk);
    judge = 1'b1;

    // functional mode: one count a core cycle
    axi_read(REG_STALLS, stalls_before);
    @(negedge core_clk);
    vox_data = {2'b11, 1'b0, 11'd0, own_keys[0]};
    vox_valid = 1'b1;
    core_cycles(40);
    vox_valid = 1'b0;
    core_cycles(4);
    axi_read(REG_STALLS, stalls_after);
    if (stalls_after - stalls_before != 32'd40)
      fail($sformatf("STALLS counted %0d of 40 cycles with vox_valid high in functional mode", stalls_after - stalls_before));
    note("STALLS counts every core edge in functional mode");

    // test mode: L shifts and one capture for each clock group
    capture_window(5, 0, 3, 0, 6, "5 shifts, scan_en dropped in phase 0, low for 3 periods");
    capture_window(5, 1, 3, 0, 6, "5 shifts, scan_en dropped between phases 0 and 1 of the last period");
    capture_window(4, 2, 1, 0, 5, "4 shifts, scan_en dropped in phase 2, low for one period");
    capture_window(6, 3, 2, 0, 7, "6 shifts, scan_en dropped in phase 3 before the wrap");
    capture_window(3, 1, 1, 2, 7, "3 shifts and a capture, then 2 shifts and a capture");
    capture_edge(1'b0);
    capture_edge(1'b1);

    // back to work: the held drain comes out unchanged
    blk_mode = 0;
    wait_drains(4000);
    run_frames(1, 20);
    note("the drain held through test mode matches, and a frame after it");
  endtask

  // The top's own chains at scan_out[7:0], chains 2q and 2q + 1 on phase q, exist only in the stitched
  // netlist. Filled with alternating bits, a chain toggles its scan_out at each of its shifts. After a
  // capture or a reset its contents are unknown, so its toggles are judged again only after 260 shifts,
  // more than the 256 flops that a chain may hold. At every other edge but the capture wrap it must hold.
  localparam int CHAIN_FILL = 260;

  bit         chain_watch = 1'b0;
  bit         chain_shifting = 1'b0;
  bit         chain_capture_due = 1'b0;
  bit         chain_edge_scan_en = 1'b0;
  bit         chain_edge_test_mode = 1'b0;
  logic [1:0] chain_cycle_phase = '0;
  logic [7:0] chain_last_out = '0;
  int         chain_fill [8];
  int         chain_toggles [8];
  int         chain_mark [8];
  int         chain_errors = 0;

  // Every edge against the phase gate table of the interface specification, judged a quarter period
  // after it so that the counts are complete before the tasks read them at the falling edge. The edge
  // ends the cycle whose scan_phase was seen at the last evaluation.
  always @(posedge core_clk) begin
    bit new_shifting;
    chain_edge_scan_en = scan_en;
    chain_edge_test_mode = test_mode;
    #(period_ns / 4.0);
    for (int chain = 0; chain < 8; chain++) begin
      bit shift;
      bit capture;
      bit toggled;
      shift = chain_shifting && chain_cycle_phase == 2'(chain / 2);
      capture = chain_capture_due && chain_cycle_phase == 2'd3;
      toggled = scan_out[chain] !== chain_last_out[chain];
      if (chain_watch) begin
        if (toggled)
          chain_toggles[chain]++;
        if (capture) begin
          chain_fill[chain] = 0;
        end else if (shift) begin
          if (chain_fill[chain] >= CHAIN_FILL && !toggled)
            chain_fail($sformatf("chain %0d held scan_out at its shift %0d after a full load", chain, chain_fill[chain] + 1));
          chain_fill[chain]++;
          scan_in[chain] = ~scan_in[chain];
        end else if (toggled) begin
          chain_fail($sformatf("chain %0d (phase %0d) changed scan_out at the edge ending a cycle of phase %0d, which neither shifts it nor captures",
                               chain, chain / 2, chain_cycle_phase));
        end
      end
    end
    chain_last_out = scan_out[7:0];

    // scan_en sampled at the wrap
    if (core_in_reset) begin
      chain_shifting = 1'b0;
      chain_capture_due = 1'b0;
    end else if (chain_cycle_phase == 2'd3) begin
      new_shifting = chain_edge_test_mode && chain_edge_scan_en;
      chain_capture_due = chain_shifting && !new_shifting;
      chain_shifting = new_shifting;
    end
    if (chain_watch && scan_phase !== chain_cycle_phase + 2'd1)
      fail($sformatf("scan_phase went from %0d to %0d in test mode", chain_cycle_phase, scan_phase));
    chain_cycle_phase = scan_phase;
  end

  function automatic void chain_fail(string message);
    chain_errors++;
    if (chain_errors <= 8)
      fail(message);
  endfunction

  function automatic void mark_toggles();
    for (int chain = 0; chain < 8; chain++)
      chain_mark[chain] = chain_toggles[chain];
  endfunction

  // toggles of every chain since the last mark, judged only where every chain was full
  function automatic void expect_toggles(string window, int expected, bit judged);
    string counts;
    counts = "";
    for (int chain = 0; chain < 8; chain++) begin
      int seen;
      seen = chain_toggles[chain] - chain_mark[chain];
      counts = {counts, $sformatf(" %0d", seen)};
      if (judged && seen != expected)
        fail($sformatf("%s: chain %0d toggled %0d times, expected %0d", window, chain, seen, expected));
    end
    if (judged)
      note($sformatf("%s: scan_out[7:0] toggles%s, %0d each expected", window, counts, expected));
    else
      note($sformatf("%s: scan_out[7:0] toggles%s, not judged", window, counts));
    mark_toggles();
  endfunction

  // One load of fill + L shifts and its capture, entered just after its wrap W0 and left just after
  // W(fill + L + 1). scan_en falls in the given phase of the last shift period. With unload set it rises
  // again before the capture wrap, which is then also the W0 of the next load.
  task automatic chain_load(int fill, int shifts, int drop_phase, bit unload, string what);
    bit full;
    for (int period = 0; period < fill; period++)
      wait_phase(2'd0);
    mark_toggles();
    full = 1'b1;
    for (int chain = 0; chain < 8; chain++)
      if (chain_fill[chain] < CHAIN_FILL)
        full = 1'b0;
    for (int period = 1; period < shifts; period++)
      wait_phase(2'd0);
    if (drop_phase > 0)
      wait_phase(2'(drop_phase));
    scan_en = 1'b0;
    wait_phase(2'd0);
    expect_toggles($sformatf("%s, its last %0d shifts", what, shifts), shifts, full);
    if (unload) begin
      wait_phase(2'd1);
      scan_en = 1'b1;
    end
    wait_phase(2'd3);
    expect_toggles($sformatf("%s, the three edges after its last shift", what), 0, 1'b1);
    wait_phase(2'd0);
    expect_toggles($sformatf("%s, the capture wrap", what), 0, 1'b0);
  endtask

  // a test mode session on the chains: a full load ending in L judged shifts, then a second load at once or after idle wraps
  task automatic chain_window(int shifts, int drop_phase, int low_periods, int second_shifts, bit unload, string what);
    wait_phase(2'd0);
    scan_en = 1'b1;
    wait_phase(2'd0);
    expect_toggles($sformatf("%s, idle wraps before it", what), 0, 1'b1);
    chain_load(CHAIN_FILL, shifts, drop_phase, unload && second_shifts > 0, what);

    if (second_shifts > 0) begin
      if (!unload) begin
        for (int period = 0; period < low_periods; period++)
          wait_phase(2'd0);
        wait_phase(2'd1);
        scan_en = 1'b1;
        wait_phase(2'd0);
        expect_toggles($sformatf("%s, idle wraps to the second load", what), 0, 1'b1);
      end
      chain_load(0, second_shifts, 1, 1'b0, {what, ", second load"});
    end

    // held after the capture while scan_en stays low
    for (int period = 0; period < low_periods; period++)
      wait_phase(2'd0);
    wait_phase(2'd2);
    expect_toggles($sformatf("%s, scan_en low after the capture", what), 0, 1'b1);
  endtask

  // test mode entered as the tester does, with rst_n pulsed while test_mode is high
  task automatic enter_test_mode();
    @(negedge core_clk);
    judge = 1'b0;
    scan_in = '0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    core_cycles(2);
    rst_n = 1'b0;
    core_cycles(4);
    rst_n = 1'b1;
    core_cycles(8);
    for (int chain = 0; chain < 8; chain++)
      chain_fill[chain] = 0;
    mark_toggles();
    chain_watch = 1'b1;
  endtask

  // The shifts leave the stitched netlist in an arbitrary state, so rst_n clears it while test mode
  // still passes the port straight to the clear pins, before any output is judged again.
  task automatic leave_test_mode();
    chain_watch = 1'b0;
    @(negedge core_clk);
    scan_en = 1'b0;
    rst_n = 1'b0;
    core_cycles(2);
    test_mode = 1'b0;
    core_cycles(4);
    reset_all(1'b0);
    core_cycles(8);
    read_id();
  endtask

  task automatic test_scan_capture();
    int filled_toggles;
    start_run();

    // 250 shifts of alternating bits show whether the top's chains exist
    enter_test_mode();
    wait_phase(2'd0);
    scan_en = 1'b1;
    wait_phase(2'd0);
    for (int period = 0; period < 250; period++)
      wait_phase(2'd0);
    filled_toggles = 0;
    for (int chain = 0; chain < 8; chain++)
      filled_toggles += chain_toggles[chain];
    if (filled_toggles == 0) begin
      note("scan_out[7:0] never toggled in 250 shifts, so the top has no chains; counting the STALLS counter's clock group instead");
      leave_test_mode();
      scan_capture_counter();
      return;
    end

    // the top's chains, a pair on each phase
    note($sformatf("scan_out[7:0] toggled %0d times in 250 shifts, so the top has chains; judging them edge by edge", filled_toggles));
    chain_load(CHAIN_FILL - 250, 4, 1, 1'b0, "4 shifts after a full load, scan_en dropped in phase 1");
    for (int period = 0; period < 2; period++)
      wait_phase(2'd0);
    wait_phase(2'd2);
    expect_toggles("4 shifts after a full load, scan_en low after the capture", 0, 1'b1);
    chain_window(5, 0, 3, 0, 1'b0, "5 shifts, scan_en dropped in phase 0");
    chain_window(5, 2, 1, 0, 1'b0, "5 shifts, scan_en dropped in phase 2");
    chain_window(6, 3, 2, 0, 1'b0, "6 shifts, scan_en dropped in phase 3 before the wrap");
    chain_window(1, 1, 1, 0, 1'b0, "1 shift");
    chain_window(3, 1, 2, 2, 1'b0, "3 shifts and idle wraps");
    chain_window(3, 0, 1, 2, 1'b1, "3 shifts and an unload");

    // scan_en high and low again between two wraps is never sampled
    for (int period = 0; period < 3; period++) begin
      wait_phase(2'd1);
      scan_en = 1'b1;
      wait_phase(2'd2);
      scan_en = 1'b0;
    end
    wait_phase(2'd2);
    expect_toggles("scan_en high only in phases 1 and 2 of three periods", 0, 1'b1);
    if (chain_errors > 8)
      fail($sformatf("%0d wrong chain edges in all", chain_errors));
    note("not judged on the chains: the capture pulse itself, since what a flop captures is not known here");
    leave_test_mode();
    expect_reg(REG_STATUS, 32'h0000_033F, 32'h0000_0001, "STATUS after leaving test mode");
  endtask

  // Resets of one domain alone, a tenth of a nanosecond before an edge of the other domain's clock.
  task automatic near_edge();
    @(negedge core_clk);
    #(period_ns / 2.0 - 0.1);
  endtask

  task automatic test_reset_cross();
    logic [31:0] data;
    logic [31:0] last_read;
    longint first_ready;
    longint first_accept;
    start_run();
    load_own_index(40, 6);
    clear_counters();
    run_frames(1, 20);

    // cfg_rst_n alone with the core idle and run enable set, falling just before each of the two core edges of a cfg_clk period
    for (int phase = 0; phase < 2; phase++) begin
      longint edge_a;
      wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
      expect_reg(REG_STATUS, 32'h0000_0001, 32'h0000_0001, "idle before cfg_rst_n");
      while (cfg_clk != phase)
        @(negedge core_clk);
      vox_ready_seen.delete();
      track_vox_ready = 1'b1;
      near_edge();
      cfg_rst_n = 1'b0;
      ctrl_value = '0;
      repeat (4) @(negedge core_clk);
      near_edge();
      cfg_rst_n = 1'b1;
      core_cycles(20);
      track_vox_ready = 1'b0;
      edge_a = cfg_reset_a_cycle;

      // the core copy can change only from CTRL cleared just after cfg_clk edge a + 1, two core edges after edge a
      foreach (vox_ready_seen[edge_number])
        if (edge_number <= edge_a + 3 && !vox_ready_seen[edge_number])
          fail($sformatf("vox_ready low at core edge %0d, before the AXI domain was cleared (its edge a at core edge %0d)",
                         edge_number, edge_a));
      if (vox_ready)
        fail("vox_ready still high 20 cycles after cfg_rst_n, which cleared run_en, was released");
      expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after cfg_rst_n alone");
      expect_reg(REG_STATUS, 32'h0000_0409, 32'h0000_0401, "idle, cfg_reset_seen set and run_active clear");
      check_counters("counters across cfg_rst_n alone");
      axi_write(REG_STATUS, 32'h0000_0400);
      if (phase)
        note($sformatf("cfg_rst_n alone between cfg_clk edges: the core kept run_active to core edge %0d or later", edge_a + 3));
      else
        note($sformatf("cfg_rst_n alone on a cfg_clk edge: the core kept run_active to core edge %0d or later", edge_a + 3));

      // a write presented once the ports have closed is taken in the first cycle that its ready allows
      fork
        cfg_reset(4, phase[0]);
        begin
          int steps;
          int ready_step;
          wait (cfg_closed);
          cfg_step();
          axi_awvalid = 1'b1;
          axi_wvalid = 1'b1;
          axi_awaddr = REG_CTRL;
          axi_wdata = 32'h1;
          axi_wstrb = 4'hF;
          axi_bready = 1'b1;
          steps = 0;
          ready_step = -1;
          while (!aw_fire && steps < 100) begin
            if (ready_step < 0 && axi_awready && axi_wready)
              ready_step = steps;
            cfg_step();
            steps++;
          end
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
          if (!aw_fire)
            fail("a write held through cfg_rst_n was never taken");
          else if (steps != ready_step + 1)
            fail($sformatf("a write held through cfg_rst_n was taken %0d cfg_clk cycles after its ready rose",
                           steps - ready_step - 1));
        end
      join
      ctrl_value = 32'h1;
      cfg_step();
      cfg_step();
      expect_reg(REG_CTRL, 32'h7, 32'h1, "CTRL written in the first cycle after cfg_rst_n");
      axi_write(REG_STATUS, 32'h0000_0400);
      wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable after cfg_rst_n");
      run_frames(1, 20);
    end

    // rst_n alone in mid-frame just before a cfg_clk edge, with back-to-back AXI reads of VOXELS
    for (int phase = 0; phase < 2; phase++) begin
      longint edge_a;
      longint read_edges [$];
      logic [31:0] read_values [$];
      int sampled_near;
      bit reading;
      push_frame(400, 1'b0);
      while (exp_voxels < 100)
        @(negedge core_clk);
      reading = 1'b1;
      fork
        begin
          // rvalid rises at the cfg_clk edge that accepts the read and samples the counter, one cfg_clk
          // cycle before the edge that takes the data with rready held high
          cfg_step();
          axi_rready = 1'b1;
          axi_arvalid = 1'b1;
          axi_araddr = REG_VOXELS;
          while (reading) begin
            cfg_step();
            if (r_fire) begin
              read_values.push_back(r_data);
              read_edges.push_back(r_cycle - 2);
            end
          end
          axi_arvalid = 1'b0;
        end
        begin
          // A read accepted at cfg_clk edge X samples its data there, and the next one is accepted at X + 2,
          // four core edges later. Fall just before that edge, or just before the core edge ahead of it.
          core_cycles(10);
          do
            cfg_step();
          while (!ar_fire);
          repeat (phase == 0 ? 3 : 2)
            @(negedge core_clk);
          #(period_ns / 2.0 - 0.1);
          rst_n = 1'b0;
          @(posedge core_clk);
          @(posedge core_clk);
          @(negedge core_clk);
          vox_q.delete();
          vox_valid = 1'b0;
          core_cycles(3);
          near_edge();
          rst_n = 1'b1;
          core_cycles(30);
          reading = 1'b0;
        end
      join
      edge_a = core_reset_a;
      last_read = 0;
      foreach (read_values[i]) begin
        if (read_edges[i] > edge_a + 1 && read_values[i] != 0)
          fail($sformatf("VOXELS sampled at core edge %0d reads %0d, after rst_n cleared the core at edge %0d",
                         read_edges[i], read_values[i], edge_a + 1));
        if (read_edges[i] <= edge_a + 1 && (read_values[i] == 0 || read_values[i] < last_read))
          fail($sformatf("VOXELS sampled at core edge %0d reads %0d, before rst_n cleared the core at edge %0d (last read %0d)",
                         read_edges[i], read_values[i], edge_a + 1, last_read));
        if (read_edges[i] <= edge_a + 1)
          last_read = read_values[i];
      end
      sampled_near = 0;
      foreach (read_edges[i])
        if (read_edges[i] == edge_a || read_edges[i] == edge_a + 1)
          sampled_near++;
      if (sampled_near == 0)
        fail($sformatf("no VOXELS read was sampled at core edge %0d or %0d, the edges a and a + 1 of rst_n", edge_a, edge_a + 1));
      note($sformatf("rst_n alone in mid-frame with edge a at core edge %0d: %0d VOXELS reads, the last before the clear gave %0d",
                     edge_a, read_values.size(), last_read));
      expect_core_cleared("after rst_n alone near a cfg_clk edge");

      reload_seeds(1'b1);
      probe_key_groups(4);
    end

    // rst_n alone in load mode with a null record held on the DMA port through it, released just before a cfg_clk edge
    for (int phase = 0; phase < 2; phase++) begin
      int waited;
      enter_load();
      push_sync();
      wait_dma_done(200);
      while (cfg_clk == phase[0])
        @(negedge core_clk);
      near_edge();
      rst_n = 1'b0;
      core_cycles(3);
      push_sync();
      push_seeds();
      core_cycles(1);
      near_edge();
      rst_n = 1'b1;
      first_ready = -1;
      first_accept = -1;
      waited = 0;
      while (first_accept < 0 && waited < 200) begin
        @(posedge core_clk);
        #0.01;
        waited++;
        if (first_ready < 0 && dma_ready)
          first_ready = waited;
        if (dma_fired)
          first_accept = waited;
      end
      if (first_accept < 0)
        fail("the DMA beat held through rst_n was never taken");
      else if (first_accept != first_ready + 1)
        fail($sformatf("the DMA beat held through rst_n was taken %0d cycles after dma_ready rose", first_accept - first_ready - 1));
      wait_dma_done(4000);
      leave_load(1'b1);
      wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
      probe_key_groups(4);
      note("the null record held through rst_n alone was taken in the first cycle of dma_ready, and every key matches");
    end
  endtask

  // accept cycles of keys, for the counter windows
  longint key_cycles [$];
  bit track_key_cycles = 1'b0;

  function automatic int keys_after(longint edge_number);
    int count;
    count = 0;
    foreach (key_cycles[i])
      if (key_cycles[i] > edge_number)
        count++;
    return count;
  endfunction

  // a key whose tag is in no way of its bucket in any partition of the generated index
  function automatic bit misses_everywhere(logic [17:0] key);
    for (int p = 0; p < 4; p++) begin
      logic [63:0] word;
      word = gen_hash[p][fold(key, gen_seed[p][key[17:12]])];
      if ((word[0] && word[9:1] == key[17:9]) || (word[32] && word[41:33] == key[17:9]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Lists that the banks read whole in their first cycle, behind lists queued on another bank. Such a list
  // takes no list context, so it must hold back later keys no more than a miss does.
  task automatic test_contexts();
    logic [17:0] keys [$];
    logic [17:0] miss_keys [$];
    int lists;
    int mismatches;
    start_run();

    // For each bank b: 12 lists of 5 words from bank b + 2, whose fifth words queue on that bank, 16 lists of
    // one word on bank b and a last list of one word on bank b + 1, in every partition. Each word holds one ID,
    // in the group of its bank.
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 64; t++)
        gen_seed[p][t] = 9'($urandom);
      for (int r = 0; r < 512; r++) begin
        gen_hash[p][r] = '0;
        for (int b = 0; b < 4; b++)
          gen_bank[p][b][r] = '0;
      end
      for (int b = 0; b < 4; b++)
        gen_rows[p][b] = 200;
      gen_words[p] = 800;
    end
    lists = 0;
    while (lists < 4 * 29) begin
      logic [17:0] key;
      bit room;
      int bank;
      int index;
      int pointer;
      int words;
      key = 18'($urandom);
      room = !(key inside {keys});
      for (int p = 0; p < 4; p++)
        if (gen_hash[p][fold(key, gen_seed[p][key[17:12]])][32])
          room = 1'b0;
      if (!room)
        continue;
      bank = lists / 29;
      index = lists % 29;
      if (index < 12) begin
        pointer = 128 * bank + 8 * index + (bank + 2) % 4;
        words = 5;
      end else if (index < 28) begin
        pointer = 512 + 64 * bank + 4 * (index - 12) + bank;
        words = 1;
      end else begin
        pointer = 768 + 4 * bank + (bank + 1) % 4;
        words = 1;
      end
      keys.push_back(key);
      for (int p = 0; p < 4; p++) begin
        logic [8:0] bucket;
        bucket = fold(key, gen_seed[p][key[17:12]]);
        for (int i = 0; i < words; i++)
          gen_bank[p][(pointer + i) % 4][(pointer + i) / 4] = {1'b0, 3'd1, 50'd0, 10'(4 * ((5 * lists + i) % 192) + (pointer + i) % 4)};
        gen_hash[p][bucket][32 * gen_hash[p][bucket][0] +: 32] = {3'd0, 8'(words - 1), 11'(pointer), key[17:9], 1'b1};
      end
      lists++;
    end
    while (miss_keys.size() < 16) begin
      logic [17:0] key;
      key = 18'($urandom);
      if (misses_everywhere(key) && !(key inside {miss_keys}))
        miss_keys.push_back(key);
    end
    own_keys = keys;
    push_sync();
    push_index();
    load_queued(1'b1);
    wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");

    // each bank's frame with its short lists, then with misses in their place
    mismatches = 0;
    track_key_cycles = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      longint accepted [2][$];
      longint drain [2];
      longint stalls [2];
      for (int f = 0; f < 2; f++) begin
        key_cycles.delete();
        stall_count = 0;
        stall_count_en = 1'b1;
        for (int i = 0; i < 29; i++) begin
          logic [17:0] key;
          key = (f == 1 && i >= 12 && i < 28) ? miss_keys[i - 12] : keys[29 * bank + i];
          vox_q.push_back({i == 28, i == 0, 1'b0, 11'd0, key});
        end
        wait_vox_done(1000);
        wait_drains(4000);
        stall_count_en = 1'b0;
        core_cycles(8);
        if (key_cycles.size() != 29 || !last_latency_valid) begin
          fail($sformatf("bank %0d: %0d keys accepted, or no drain timing", bank, key_cycles.size()));
          track_key_cycles = 1'b0;
          return;
        end
        accepted[f] = key_cycles;
        drain[f] = last_latency + 5 + key_cycles[28] - key_cycles[0];
        stalls[f] = stall_count;
      end
      note($sformatf("bank %0d: last key accepted %0d and %0d edges after the first, drain %0d and %0d edges after it, %0d and %0d stall cycles, with short lists and with misses",
                     bank, accepted[0][28] - accepted[0][0], accepted[1][28] - accepted[1][0], drain[0], drain[1], stalls[0], stalls[1]));
      for (int i = 1; i < 29; i++)
        if (accepted[0][i] - accepted[0][0] != accepted[1][i] - accepted[1][0]) begin
          fail($sformatf("bank %0d: key %0d accepted %0d edges after the first behind short lists, %0d behind misses",
                         bank, i, accepted[0][i] - accepted[0][0], accepted[1][i] - accepted[1][0]));
          break;
        end
      if (drain[0] != drain[1])
        fail($sformatf("bank %0d: drain %0d edges after the first key with short lists, %0d with misses",
                       bank, drain[0], drain[1]));
    end
    track_key_cycles = 1'b0;
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] first;
    bit results [24];
    longint read_cycle;
    int voxels_mid;
    start_run();

    // values after reset
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after reset");
    expect_reg(REG_STATUS, 32'h0000_033F, 32'h0000_0001, "STATUS after reset");
    axi_write(REG_STATUS, 32'h0000_0700);
    expect_reg(REG_STATUS, 32'h0000_0700, 32'h0, "W1C flags after writing 1");
    foreach (counter_regs[i])
      expect_reg(counter_regs[i], 32'hFFFF_FFFF, 32'h0, "counter after reset");
    expect_reg(REG_BIST, 32'h007F_FFFF, 32'h0, "BIST after reset");

    // unmapped addresses
    foreach (unmapped_regs[i]) begin
      axi_write(unmapped_regs[i], 32'hFFFF_FFFF);
      expect_reg(unmapped_regs[i], 32'hFFFF_FFFF, 32'h0, $sformatf("unmapped %03h", unmapped_regs[i]));
    end
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after writes to unmapped addresses");
    note("unmapped addresses read 0 and ignore writes");

    // low address bits, byte strobes and read-only registers
    axi_read(REG_ID, first);
    expect_reg(12'h003, 32'hFFFF_FFFF, first, "ID at offset 3");
    axi_write(12'h006, 32'h1);
    expect_reg(REG_CTRL, 32'h7, 32'h1, "CTRL written at offset 6");
    axi_write(REG_CTRL, 32'h0, 4'b1110);
    expect_reg(REG_CTRL, 32'h7, 32'h1, "CTRL after a write without byte 0");
    axi_write(REG_CTRL, 32'h2, 4'b0000);
    expect_reg(REG_CTRL, 32'h7, 32'h1, "CTRL after a write with no strobe");
    axi_write(REG_CTRL, 32'h5, 4'b0001);
    expect_reg(REG_CTRL, 32'h7, 32'h1, "count_clear reads 0");
    axi_write(REG_CTRL, 32'h0);
    axi_write(REG_ID, 32'h0);
    expect_reg(REG_ID, 32'hFFFF_FFFF, first, "ID after a write");
    foreach (counter_regs[i]) begin
      axi_write(counter_regs[i], 32'hFFFF_FFFF);
      expect_reg(counter_regs[i], 32'hFFFF_FFFF, 32'h0, "counter after a write");
    end
    axi_write(REG_BIST, 32'hFFFF_FFFF);
    expect_reg(REG_BIST, 32'h007F_FFFF, 32'h0, "BIST after a write");
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 32'h0000_003F, 32'h0000_0001, "STATUS read-only bits after a write");
    note("address bits 1:0, strobes and read-only registers checked");

    // counters over frames with gaps and backpressure
    load_own_index(40, 6);
    clear_counters();
    foreach (counter_regs[i])
      expect_reg(counter_regs[i], 32'hFFFF_FFFF, 32'h0, "counter after count_clear");
    stall_count_en = 1'b1;
    vox_gap_pct = 30;
    blk_mode = 1;
    run_frames(4, 80);
    vox_gap_pct = 0;
    blk_mode = 0;
    core_cycles(4);
    stall_count_en = 1'b0;
    check_counters("frames with gaps and backpressure");
    axi_read(REG_STALLS, data);
    if (data != 32'(stall_count))
      fail($sformatf("STALLS %0d, the bench counted %0d", data, stall_count));
    axi_read(REG_FRAME_CYCLES, data);
    if (data != 32'(last_blk_edge - last_frame_first_edge))
      fail($sformatf("FRAME_CYCLES %0d, the bench counted %0d", data, last_blk_edge - last_frame_first_edge));
    note($sformatf("counters match: %0d frames, %0d voxels, %0d hits, %0d stalls", exp_frames, exp_voxels,
                   exp_hits, stall_count));
    clear_counters();
    foreach (counter_regs[i])
      expect_reg(counter_regs[i], 32'hFFFF_FFFF, 32'h0, "counter after count_clear");

    // control taken only between frames
    vox_q.push_back({2'b01, 1'b0, 11'd0, own_keys[0]});
    wait_vox_done(1000);
    expect_reg(REG_STATUS, 32'h0000_0003, 32'h0000_0002, "frame_open set and idle clear in a frame");
    ld_state = LD_SYNC;
    session_error = 1'b0;
    set_ctrl(1'b0, 1'b1);
    push_sync();
    core_cycles(40);
    expect_reg(REG_STATUS, 32'h0000_0018, 32'h0000_0008, "run_active kept and load mode not taken in a frame");
    if (dma_q.size() == 0)
      fail("DMA beat accepted while a frame was open");
    vox_q.push_back({2'b10, 1'b0, 11'd0, own_keys[1]});
    wait_vox_done(1000);
    wait_drains(4000);
    wait_status(ST_LOAD_ACTIVE, 1'b1, 40, "load mode taken at idle");
    wait_dma_done(200);
    expect_reg(REG_STATUS, 32'h0000_000C, 32'h0, "run_active and index_valid clear in load mode");
    leave_load(1'b1);
    wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
    note("CTRL changes in a frame wait for idle");

    // response held by bready, and a second write held off
    cfg_step();
    axi_bready = 1'b0;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_awaddr = REG_CTRL;
    axi_wdata = 32'h1;
    axi_wstrb = 4'hF;
    for (int i = 0; i < 8; i++) begin
      cfg_step();
      if (aw_fire) begin
        axi_awaddr = 12'h00C;
        axi_wdata = 32'h0;
      end
    end
    if (!axi_bvalid)
      fail("no write response while bready is low");
    axi_bready = 1'b1;
    for (int i = 0; i < 8 && axi_awvalid; i++) begin
      cfg_step();
      if (aw_fire) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
    end
    if (axi_awvalid)
      fail("second write never accepted after bready");
    core_cycles(8);

    // read data held by rready
    cfg_step();
    axi_rready = 1'b0;
    axi_arvalid = 1'b1;
    axi_araddr = REG_ID;
    for (int i = 0; i < 8; i++) begin
      cfg_step();
      if (ar_fire)
        axi_araddr = REG_CTRL;
    end
    if (!axi_rvalid || axi_rdata != first)
      fail("read data not held while rready is low");
    axi_rready = 1'b1;
    for (int i = 0; i < 8 && axi_arvalid; i++) begin
      cfg_step();
      if (ar_fire)
        axi_arvalid = 1'b0;
    end
    if (axi_arvalid)
      fail("second read never accepted after rready");
    core_cycles(8);

    // write address alone is not a write
    cfg_step();
    axi_awvalid = 1'b1;
    axi_awaddr = REG_CTRL;
    axi_wdata = 32'h1;
    for (int i = 0; i < 6; i++)
      cfg_step();
    axi_wvalid = 1'b1;
    for (int i = 0; i < 8 && axi_awvalid; i++) begin
      cfg_step();
      if (aw_fire) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
    end
    core_cycles(8);

    // write and read together
    fork
      axi_write(REG_CTRL, 32'h1);
      begin
        axi_read(REG_CTRL, data);
        if (data[1:0] != 2'b01)
          fail($sformatf("CTRL read beside a write gives %08h", data));
      end
    join
    ctrl_value = 32'h1;
    note("response holding, held-off requests and concurrent channels checked");

    // counter read while it counts, and count_clear in mid-frame
    key_cycles.delete();
    track_key_cycles = 1'b1;
    push_frame(500, 1'b0);
    while (key_cycles.size() < 100)
      @(negedge core_clk);
    axi_read(REG_VOXELS, data);
    read_cycle = r_cycle;
    voxels_mid = int'(data);
    if (voxels_mid > key_cycles.size() - keys_after(read_cycle) || voxels_mid < key_cycles.size() - keys_after(read_cycle - 30))
      fail($sformatf("VOXELS read %0d at cycle %0d while %0d keys had been accepted", voxels_mid, read_cycle,
                     key_cycles.size() - keys_after(read_cycle)));
    while (key_cycles.size() < 250)
      @(negedge core_clk);
    axi_write(REG_CTRL, ctrl_value | 32'h4);
    wait_vox_done(4000);
    wait_drains(4000);
    track_key_cycles = 1'b0;
    axi_read(REG_VOXELS, data);
    if (int'(data) > keys_after(w_accept_cycle - 30) || int'(data) < keys_after(w_accept_cycle + 30))
      fail($sformatf("VOXELS %0d after a count_clear accepted at cycle %0d; %0d keys came after it",
                     data, w_accept_cycle, keys_after(w_accept_cycle)));
    expect_reg(REG_FRAMES, 32'hFFFF_FFFF, 32'h1, "FRAMES after a count_clear in mid-frame");
    note($sformatf("VOXELS read %0d in mid-frame and %0d after a count_clear", voxels_mid, data));

    // STATUS flag cleared by AXI as the core sets it: the set must never be lost
    for (int offset = -10; offset < 14; offset++) begin
      axi_write(REG_STATUS, 32'h0000_0100);
      exp_proto_error = 1'b0;
      fork
        begin
          if (offset < 0)
            vox_q.push_back({2'b00, 1'b0, 11'd0, 18'($urandom)});
          core_cycles(offset < 0 ? -offset : 0);
          axi_write(REG_STATUS, 32'h0000_0100);
        end
        begin
          core_cycles(offset < 0 ? 0 : offset);
          if (offset >= 0)
            vox_q.push_back({2'b00, 1'b0, 11'd0, 18'($urandom)});
        end
      join
      wait_vox_done(200);
      core_cycles(10);
      axi_read(REG_STATUS, data);
      results[offset + 10] = data[ST_PROTO_ERROR];
    end
    if (results[0])
      fail("proto_error set long before a W1C survived it");
    if (!results[23])
      fail("proto_error set long after a W1C was lost");
    for (int i = 1; i < 24; i++)
      if (results[i - 1] && !results[i])
        fail($sformatf("proto_error lost when set %0d cycles after the W1C started", i - 10));
    axi_write(REG_STATUS, 32'h0000_0100);
    exp_proto_error = 1'b0;
    note("W1C against a flag being set keeps every later set");
  endtask

  logic [11:0] counter_regs [5] = '{REG_FRAMES, REG_VOXELS, REG_HITS, REG_STALLS, REG_FRAME_CYCLES};
  logic [11:0] unmapped_regs [8] = '{12'h00C, 12'h028, 12'h02C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};

  // A load session that cfg_rst_n cuts never validates the index, so voxels wait for a clean load.
  task automatic test_load_reset();
    longint accepted_before;
    longint session_start;
    int errors_before;
    start_run();
    load_own_index(40, 6);
    run_frames(2, 20);
    axi_write(REG_STATUS, 32'h0000_0400);

    for (int phase = 0; phase < 2; phase++) begin
      // open a session with CTRL = 3
      gen_index(40, 6);
      ld_state = LD_SYNC;
      session_error = 1'b0;
      set_ctrl(1'b1, 1'b1);
      wait_status(ST_LOAD_ACTIVE, 1'b1, 40, "load mode entered with run_en set");
      expect_reg(REG_STATUS, 32'h0000_0004, 32'h0, "index_valid clear in load mode");
      session_start = dma_accepted;
      push_sync();
      for (int p = 0; p < 2; p++) begin
        push_record(p, MEM_SEED, 0, 64);
        push_record(p, MEM_HASH, 0, 512);
        for (int b = 0; b < 4; b++)
          if (gen_rows[p][b] > 0)
            push_record(p, 1 + b, 0, gen_rows[p][b]);
      end

      // cut it after half the tables, or while their beats stream
      if (phase == 0) begin
        wait_dma_done(20000);
        core_cycles(10);
        note($sformatf("new index loaded for partitions 0 and 1 (%0d beats), cfg_rst_n with the DMA port idle",
                       dma_accepted - session_start));
      end else begin
        dma_gap_pct = 30;
        while (dma_q.size() > 600)
          @(negedge core_clk);
        note($sformatf("cfg_rst_n after %0d beats, with %0d of the half index still queued", dma_accepted - session_start, dma_q.size()));
      end
      cfg_reset(4, phase[0]);
      wait_status(ST_LOAD_ACTIVE, 1'b0, 40, "load mode dropped after cfg_rst_n");
      @(negedge core_clk);
      dma_q.delete();
      dma_valid = 1'b0;
      dma_gap_pct = 0;
      ld_state = LD_SYNC;
      core_cycles(30);

      // expect idle and cfg_reset_seen alone
      expect_reg(REG_STATUS, 32'h0000_073F, 32'h0000_0401, "STATUS after cfg_rst_n in a load session");

      // keep voxels out with run_en set
      set_ctrl(1'b1, 1'b0);
      wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run_active after cfg_rst_n in a load session");
      expect_reg(REG_STATUS, 32'h0000_073F, 32'h0000_0409, "index_valid clear with run_active set");
      errors_before = errors;
      accepted_before = vox_accepted;
      vox_q.push_back({2'b11, 1'b0, 11'd0, own_keys[0]});
      for (int i = 0; i < 60; i++) begin
        if (vox_ready) begin
          fail($sformatf("vox_ready high at core edge %0d with run_en set after cfg_rst_n cut a load session", cycle));
          break;
        end
        @(negedge core_clk);
      end
      if (vox_accepted != accepted_before)
        fail("voxel beat accepted over the index of a load session cut by cfg_rst_n");
      @(negedge core_clk);
      vox_q.delete();
      vox_valid = 1'b0;
      if (errors == errors_before)
        note("index_valid stays clear after cfg_rst_n in a load session, and vox_ready stays low with run_en set");
      axi_write(REG_STATUS, 32'h0000_0400);

      // load the whole index cleanly
      push_sync();
      push_index();
      load_queued(1'b1);
      wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable after the clean load");
      probe_key_groups(4);
      run_frames(2, 30);
      note("a clean load after the cut session sets index_valid, and frames match");
    end
  endtask

  // One W1C of STATUS accepted at cfg_clk edge W and one beat that makes the core set the same flag at core
  // edge W + offset. The valids go up just after cfg_clk edge R + 2, so the write is taken at W = R + 6.
  // proto_error is set at the edge that accepts its voxel beat, load_error two edges after its DMA beat.
  task automatic w1c_meets_set(int flag, int offset, output bit flag_after);
    logic [31:0] data;
    longint reference;
    longint write_edge;
    longint beat_edge;
    string name;
    if (flag == ST_LOAD_ERROR)
      name = "load_error";
    else
      name = "proto_error";
    cfg_step();
    reference = cycle;
    write_edge = reference + 6;
    beat_edge = write_edge + offset - ((flag == ST_LOAD_ERROR) ? 2 : 0);
    vox_accept_edge = -1;
    dma_accept_edge = -1;
    for (int step = 0; step < 16; step++) begin
      if (cycle == reference + 2) begin
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
        axi_awaddr = REG_STATUS;
        axi_wdata = 32'h1 << flag;
        axi_wstrb = 4'b0010;
        axi_bready = 1'b1;
      end
      if (cycle == beat_edge - 1) begin
        if (flag == ST_LOAD_ERROR) begin
          dma_data = header(0, MEM_HASH, 0, 1);
          dma_last = 1'b1;
          dma_valid = 1'b1;
        end else begin
          vox_data = {2'b00, 1'b0, 11'd0, 18'($urandom)};
          vox_valid = 1'b1;
        end
      end
      if (cycle == write_edge) begin
        if (!(aw_fire && w_fire))
          fail($sformatf("bench error: the W1C of %s was not taken at core edge %0d", name, write_edge));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
      @(negedge core_clk);
    end
    if (flag == ST_LOAD_ERROR && dma_accept_edge != beat_edge)
      fail($sformatf("bench error: the DMA beat for offset %0d was taken at edge %0d, aimed at %0d", offset, dma_accept_edge, beat_edge));
    if (flag != ST_LOAD_ERROR && vox_accept_edge != beat_edge)
      fail($sformatf("bench error: the voxel beat for offset %0d was taken at edge %0d, aimed at %0d", offset, vox_accept_edge, beat_edge));
    core_cycles(6);
    axi_read(REG_STATUS, data);
    flag_after = data[flag];
    if (flag_after != (offset >= 1))
      fail($sformatf("%s set at core edge W %s %0d reads %0b after a W1C taken at cfg_clk edge W (core edge %0d), expected %0b",
                     name, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, flag_after, write_edge, offset >= 1));

    // clear the flag for the next offset
    axi_write(REG_STATUS, 32'h1 << flag, 4'b0010);
    expect_reg(REG_STATUS, 32'h1 << flag, 32'h0, {name, " cleared between offsets"});
    exp_proto_error = 1'b0;
    exp_load_error = 1'b0;
  endtask

  // A W1C of STATUS clears its flags at core edge W + 1 alone, so a set at that edge or later survives it.
  task automatic test_w1c_race();
    string results;
    bit flag_after;
    int flags [2];
    string names [2];
    start_run();
    load_own_index(24, 4);
    axi_write(REG_STATUS, 32'h0000_0700);
    flags = '{ST_PROTO_ERROR, ST_LOAD_ERROR};
    names = '{"proto_error", "load_error"};

    foreach (flags[f]) begin
      if (flags[f] == ST_LOAD_ERROR) begin
        enter_load();
        push_sync();
        wait_dma_done(200);
        core_cycles(8);
      end
      results = "";
      for (int offset = -2; offset <= 3; offset++) begin
        w1c_meets_set(flags[f], offset, flag_after);
        results = {results, $sformatf(" %0d:%0b", offset, flag_after)};
      end
      note($sformatf("%s read after a W1C at W and a set at W + offset (offset:flag):%s", names[f], results));
      if (flags[f] == ST_LOAD_ERROR) begin
        leave_load(1'b1);
        empty_session(1'b1);
        wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
      end
    end

    // cfg_reset_seen is set at every core edge from the one after cfg_clk edge a + 1 to cfg_clk edge b + 1 of
    // cfg_rst_n. The port takes no write from a + 2 to b + 2 and a W1C taken at a + 1 is cleared with the
    // domain, so a W1C taken at a, whose clear acts at W + 1 before the set from W + 3, is the closest case.
    for (int late = 0; late < 2; late++) begin
      longint reference;
      cfg_step();
      reference = cycle;
      for (int step = 0; step < 8; step++) begin
        if (cycle == reference + 2) begin
          axi_awvalid = 1'b1;
          axi_wvalid = 1'b1;
          axi_awaddr = REG_STATUS;
          axi_wdata = 32'h0000_0400;
          axi_wstrb = 4'b0010;
          axi_bready = 1'b1;
        end
        if (cycle == reference + 5 - 2 * late) begin
          cfg_rst_n = 1'b0;
          ctrl_value = '0;
        end
        if (cycle == reference + 6) begin
          if (!(aw_fire && w_fire))
            fail($sformatf("bench error: the W1C of cfg_reset_seen was not taken at core edge %0d", reference + 6));
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
        end
        @(negedge core_clk);
      end
      core_cycles(2);
      cfg_rst_n = 1'b1;
      core_cycles(12);
      expect_reg(REG_STATUS, 32'h0000_0400, 32'h0000_0400,
                 $sformatf("cfg_reset_seen after a W1C taken at cfg_clk edge a + %0d of cfg_rst_n", late));
      axi_write(REG_STATUS, 32'h0000_0400, 4'b0010);
      expect_reg(REG_STATUS, 32'h0000_0400, 32'h0, "cfg_reset_seen cleared by the first W1C after cfg_rst_n");
    end
    note("cfg_reset_seen survives a W1C taken at cfg_clk edge a or a + 1 of cfg_rst_n, and the next W1C clears it");
    set_ctrl(1'b1, 1'b0);
    wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");
    run_frames(1, 20);
  endtask

  // A list outside the latency scope, alone in partition 0, must set its last bit within SPREAD_MARGIN edges of
  // 7 + max(ceil(n / 4), ceil(g / 2)), one bank read per bank and two IDs per group each cycle. IDs at or above
  // EDGES set no bit and may be dropped before the set ports, so the earliest edge allowed counts only the others.
  localparam int SPREAD_MARGIN = 3;

  task automatic test_spread_list();
    int starts [5];
    int lengths [5];
    int bound [5];
    int floor_bound [5];
    string what [5];
    logic [17:0] key;
    start_run();
    starts = '{0, 128, 301, 334, 399};
    what = '{"every edge 0 to 767, six IDs a word", "every edge 0 to 1023", "edges 0 to 191", "edges 0 to 383",
             "120 IDs of group 0"};
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 64; t++)
        gen_seed[p][t] = 9'($urandom);
      for (int r = 0; r < 512; r++) begin
        gen_hash[p][r] = '0;
        for (int b = 0; b < 4; b++)
          gen_bank[p][b][r] = '0;
      end
      for (int b = 0; b < 4; b++)
        gen_rows[p][b] = (p == 0) ? 128 : 0;
      gen_words[p] = (p == 0) ? 512 : 0;
    end
    own_keys.delete();
    while (own_keys.size() < 5) begin
      bit taken;
      key = 18'($urandom);
      taken = 1'b0;
      foreach (own_keys[i])
        if (fold(own_keys[i], gen_seed[0][own_keys[i][17:12]]) == fold(key, gen_seed[0][key[17:12]]))
          taken = 1'b1;
      if (!taken)
        own_keys.push_back(key);
    end

    // fill partition 0 only, six IDs a word
    for (int k = 0; k < 5; k++) begin
      int ids [$];
      int group_ids [4];
      int settable_ids [4];
      int most;
      int most_settable;
      case (k)
        0: for (int i = 0; i < 768; i++) ids.push_back(i);
        1: for (int i = 0; i < 1024; i++) ids.push_back(i);
        2: for (int i = 0; i < 192; i++) ids.push_back(i);
        3: for (int i = 0; i < 384; i++) ids.push_back(i);
        default: for (int i = 0; i < 120; i++) ids.push_back(4 * i);
      endcase
      lengths[k] = (ids.size() + 5) / 6;
      group_ids = '{0, 0, 0, 0};
      settable_ids = '{0, 0, 0, 0};
      foreach (ids[i]) begin
        group_ids[ids[i] % 4]++;
        if (ids[i] < edges_per_part)
          settable_ids[ids[i] % 4]++;
      end
      most = 0;
      most_settable = 0;
      for (int g = 0; g < 4; g++) begin
        most = (group_ids[g] > most) ? group_ids[g] : most;
        most_settable = (settable_ids[g] > most_settable) ? settable_ids[g] : most_settable;
      end
      bound[k] = 7 + (((lengths[k] + 3) / 4 > (most + 1) / 2) ? (lengths[k] + 3) / 4 : (most + 1) / 2);
      floor_bound[k] = 7 + (((lengths[k] + 3) / 4 > (most_settable + 1) / 2) ? (lengths[k] + 3) / 4 : (most_settable + 1) / 2);
      for (int i = 0; i < lengths[k]; i++)
        gen_bank[0][(starts[k] + i) % 4][((starts[k] + i) / 4) % 512] = pack_ids(ids, 6 * i);
      key = own_keys[k];
      gen_hash[0][fold(key, gen_seed[0][key[17:12]])][31:0] = {3'd0, 8'(lengths[k] - 1), 11'(starts[k]), key[17:9], 1'b1};
    end
    note($sformatf("lists of %0d, %0d, %0d, %0d and %0d words in partition 0, nothing in the others",
                   lengths[0], lengths[1], lengths[2], lengths[3], lengths[4]));
    push_sync();
    push_index();
    load_queued(1'b1);
    wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");

    // time each list alone from its first readout beat
    for (int k = 0; k < 5; k++) begin
      vox_q.push_back({2'b11, 1'b0, 11'd0, own_keys[k]});
      wait_vox_done(2000);
      wait_drains(4000);
      core_cycles(3);
      if (!last_latency_valid) begin
        fail($sformatf("list of %0d words (%s): no drain timing", lengths[k], what[k]));
        continue;
      end
      note($sformatf("list of %0d words at pointer %0d (%s): last bit at edge %0d, rate bound %0d, margin %0d",
                     lengths[k], starts[k], what[k], last_latency, bound[k], SPREAD_MARGIN));
      if (last_latency > bound[k] + SPREAD_MARGIN)
        fail($sformatf("list of %0d words (%s) sets its last bit at edge %0d, expected at most %0d + %0d",
                       lengths[k], what[k], last_latency, bound[k], SPREAD_MARGIN));
      if (last_latency < floor_bound[k])
        fail($sformatf("list of %0d words (%s) sets its last bit at edge %0d, before the rate allows (edge %0d)",
                       lengths[k], what[k], last_latency, floor_bound[k]));
    end
  endtask

  // Lists of shuffled and random IDs, each alone in partition 0: every list ends no earlier than the rate bound, and
  // the readout check holds every list to its full vector. How much later than the bound a list ends depends on the
  // order of its IDs and is not specified, so it is printed and not judged.
  // Check the first words of both shuffles against their known values, so that a drifting shuffle fails the run.
  task automatic test_shuffled_list();
    int starts [12];
    int lengths [12];
    int bound [12];
    int floor_bound [12];
    string what [12];
    int known_768 [18] = '{375, 247, 15, 341, 456, 528, 115, 445, 571, 18, 207, 134, 747, 57, 306, 248, 121, 697};
    int known_1024 [12] = '{1, 61, 618, 9, 233, 534, 897, 802, 358, 541, 865, 314};
    int pointer;
    logic [17:0] key;
    start_run();
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 64; t++)
        gen_seed[p][t] = 9'($urandom);
      for (int r = 0; r < 512; r++) begin
        gen_hash[p][r] = '0;
        for (int b = 0; b < 4; b++)
          gen_bank[p][b][r] = '0;
      end
      for (int b = 0; b < 4; b++)
        gen_rows[p][b] = (p == 0) ? 512 : 0;
      gen_words[p] = (p == 0) ? 2048 : 0;
    end
    own_keys.delete();
    while (own_keys.size() < 12) begin
      bit taken;
      key = 18'($urandom);
      taken = 1'b0;
      foreach (own_keys[i])
        if (fold(own_keys[i], gen_seed[0][own_keys[i][17:12]]) == fold(key, gen_seed[0][key[17:12]]))
          taken = 1'b1;
      if (!taken)
        own_keys.push_back(key);
    end

    // fill partition 0 only, one free word between lists
    pointer = 0;
    for (int k = 0; k < 12; k++) begin
      int ids [$];
      int group_ids [4];
      int settable_ids [4];
      int most;
      int most_settable;
      if (k < 2) begin
        logic [31:0] state;
        int total;
        total = (k == 0) ? 768 : 1024;
        for (int i = 0; i < total; i++)
          ids.push_back(i);
        state = 32'd1;
        for (int i = total - 1; i > 0; i--) begin
          int j;
          int swap;
          state = state * 32'd1664525 + 32'd1013904223;
          j = int'(state % (i + 1));
          swap = ids[i];
          ids[i] = ids[j];
          ids[j] = swap;
        end
        for (int i = 0; i < ((k == 0) ? 18 : 12); i++)
          if (ids[i] != ((k == 0) ? known_768[i] : known_1024[i])) begin
            fail($sformatf("bench error: shuffle of %0d IDs gives %0d at position %0d, expected %0d",
                           total, ids[i], i, (k == 0) ? known_768[i] : known_1024[i]));
            break;
          end
        what[k] = $sformatf("edges 0 to %0d shuffled", total - 1);
      end else begin
        int pool [$];
        int words;
        int count;
        int range;
        words = 32 + (139 * (k - 2) + 4) / 9;
        count = (6 * words < 1024) ? 6 * words : 1024;
        range = (6 * words <= edges_per_part) ? edges_per_part : 1024;
        for (int i = 0; i < range; i++)
          pool.push_back(i);

        // draw distinct IDs by a partial Fisher-Yates shuffle of the pool
        for (int i = 0; i < count; i++) begin
          int j;
          int swap;
          j = $urandom_range(range - 1, i);
          swap = pool[i];
          pool[i] = pool[j];
          pool[j] = swap;
          ids.push_back(pool[i]);
        end
        what[k] = $sformatf("%0d random IDs below %0d", count, range);
      end
      lengths[k] = (ids.size() + 5) / 6;
      starts[k] = pointer;
      pointer += lengths[k] + 1;
      if (starts[k] + lengths[k] > 2048)
        fail($sformatf("bench error: list %0d of %0d words at pointer %0d runs past the list space",
                       k, lengths[k], starts[k]));

      // rate bounds, every ID and only the settable ones
      group_ids = '{0, 0, 0, 0};
      settable_ids = '{0, 0, 0, 0};
      foreach (ids[i]) begin
        group_ids[ids[i] % 4]++;
        if (ids[i] < edges_per_part)
          settable_ids[ids[i] % 4]++;
      end
      most = 0;
      most_settable = 0;
      for (int g = 0; g < 4; g++) begin
        most = (group_ids[g] > most) ? group_ids[g] : most;
        most_settable = (settable_ids[g] > most_settable) ? settable_ids[g] : most_settable;
      end
      bound[k] = 7 + (((lengths[k] + 3) / 4 > (most + 1) / 2) ? (lengths[k] + 3) / 4 : (most + 1) / 2);
      floor_bound[k] = 7 + (((lengths[k] + 3) / 4 > (most_settable + 1) / 2) ? (lengths[k] + 3) / 4 : (most_settable + 1) / 2);
      for (int i = 0; i < lengths[k]; i++)
        gen_bank[0][(starts[k] + i) % 4][((starts[k] + i) / 4) % 512] = pack_ids(ids, 6 * i);
      key = own_keys[k];
      gen_hash[0][fold(key, gen_seed[0][key[17:12]])][31:0] = {3'd0, 8'(lengths[k] - 1), 11'(starts[k]), key[17:9], 1'b1};
    end
    note($sformatf("12 lists of %0d words in all in partition 0, nothing in the others", pointer - 12));
    push_sync();
    push_index();
    load_queued(1'b1);
    wait_status(ST_RUN_ACTIVE, 1'b1, 40, "run enable");

    // time each list alone from its first readout beat
    for (int k = 0; k < 12; k++) begin
      vox_q.push_back({2'b11, 1'b0, 11'd0, own_keys[k]});
      wait_vox_done(2000);
      wait_drains(4000);
      core_cycles(3);
      if (!last_latency_valid) begin
        fail($sformatf("list of %0d words (%s): no drain timing", lengths[k], what[k]));
        continue;
      end
      note($sformatf("list of %0d words at pointer %0d (%s): last bit at edge %0d, bound %0d for the IDs below EDGES (%0d for every ID), %0d edges after it",
                     lengths[k], starts[k], what[k], last_latency, floor_bound[k], bound[k], last_latency - floor_bound[k]));
      if (last_latency < floor_bound[k])
        fail($sformatf("list of %0d words (%s) sets its last bit at edge %0d, before the rate allows (edge %0d)",
                       lengths[k], what[k], last_latency, floor_bound[k]));
    end
  endtask

  // A BIST request while a BIST runs is ignored, so done stays 0 and then shows the running BIST's pass alone.
  task automatic test_bist_static();
    logic [63:0] data_out;
    logic [22:0] status;
    logic [31:0] data;
    longint start_cycle;
    longint done_cycle;
    int captures;
    int done_captures;
    int wrong_captures;
    int wrong_reads;
    bit polling;
    bit unused;
    start_run();
    tap_step(1'b0, 1'b0, unused);

    // start a BIST and request another while it runs
    tap_bist_start();
    start_cycle = update_dr_cycle;
    while (cycle < start_cycle + 2000)
      @(negedge core_clk);
    tap_bist_start();
    note($sformatf("BIST started at core edge %0d, second request at edge %0d while it runs", start_cycle, update_dr_cycle));
    repeat (5) @(posedge tck);

    // poll BIST_STATUS and the BIST register
    tap_instruction(IR_BIST_STATUS);
    captures = 0;
    done_captures = 0;
    wrong_captures = 0;
    wrong_reads = 0;
    done_cycle = -1;
    polling = 1'b1;
    fork
      begin
        while (done_captures < 6 && captures < 200) begin
          tap_dr(23, 64'd0, data_out);
          status = data_out[22:0];
          captures++;
          if (status[2:0] == 3'b011 && status[22:3] == 0) begin
            done_captures++;
          end else if (status != 0) begin
            wrong_captures++;
            if (wrong_captures <= 3)
              fail($sformatf("BIST_STATUS capture %0d gives %06h: with done set it must read done and pass alone, and 0 while done is 0",
                             captures, status));
          end else if (done_captures > 0) begin
            fail($sformatf("BIST_STATUS capture %0d gives done 0 after the BIST had finished", captures));
          end
          repeat (10) @(posedge tck);
        end
        polling = 1'b0;
      end
      begin
        while (polling) begin
          axi_read(REG_BIST, data);
          if (data[20] && done_cycle < 0)
            done_cycle = r_cycle;
          if (data[20] && (data[22:20] != 3'b011 || data[19:0] != 0)) begin
            wrong_reads++;
            if (wrong_reads <= 3)
              fail($sformatf("BIST register %08h at core edge %0d with done set, expected done and pass alone", data, r_cycle));
          end
          core_cycles(20);
        end
      end
    join
    note($sformatf("%0d BIST_STATUS captures, the last %0d with done and pass; %0d captures and %0d AXI reads with another result",
                   captures, done_captures, wrong_captures, wrong_reads));
    if (done_captures < 6) begin
      fail("BIST_STATUS never showed done and pass in 200 captures");
      return;
    end
    note($sformatf("BIST done seen over AXI %0d cycles after its Update-DR", done_cycle - start_cycle));
    if (done_cycle - start_cycle > 10000)
      fail($sformatf("BIST took %0d cycles, the specification's bound is 10,000", done_cycle - start_cycle));
    if (done_cycle - start_cycle < 9728)
      fail($sformatf("BIST done after %0d cycles, fewer than the 9,728 operations of the march", done_cycle - start_cycle));
    expect_reg(REG_STATUS, 32'h0000_0024, 32'h0, "bist_busy and index_valid after the BIST");
  endtask

  // watchdog
  real limit_us = 1500.0;

  initial begin
    #1;
    if ($value$plusargs("limit_us=%f", limit_us))
      note($sformatf("watchdog at %.0f us", limit_us));
    #(limit_us * 1000.0);
    $display("watchdog expired at %.0f us in test %s", limit_us, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // main sequence
  // Each test runs in its own process to keep the generated code of any one process small.
  // A run may name several tests, separated by commas, which run in turn from a reset of every domain.
  string test_list = "workload";
  int test_numbers [$];
  string known_tests [24] = '{"workload", "latency", "bist", "load", "load_change", "capacity", "marks", "axi", "reset_core", "reset_cfg", "reset_all", "shift", "null_record", "fold", "long_list", "scan_capture", "reset_cross", "bist_restart", "contexts", "load_reset", "w1c_race", "spread_list", "bist_static", "shuffled_list"};
  int test_number = -1;
  string test_queue [$];
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  function automatic void split_tests(string text);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        test_queue.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  initial begin
    for (int p = 0; p < 4; p++)
      sh_vec[p] = '0;
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("cases=%s", case_root));
    split_tests(test_list);
    foreach (test_queue[i]) begin
      int found;
      found = -1;
      foreach (known_tests[n])
        if (known_tests[n] == test_queue[i])
          found = n;
      if (found < 0)
        fail($sformatf("unknown test %s", test_queue[i]));
      test_numbers.push_back(found);
    end
    if (errors == 0) begin
      foreach (test_queue[i]) begin
        test_name = test_queue[i];
        test_number = test_numbers[i];
        test_started = 1'b1;
        wait (test_finished);
        test_started = 1'b0;
        test_finished = 1'b0;
        note($sformatf("test %s done, %0d errors so far", test_name, errors));
      end
    end
    core_cycles(4);
    if (errors == 0) begin
      $display("test %s finished at cycle %0d with no errors", test_list, cycle);
      $display("BENCH PASS");
    end else begin
      $display("test %s finished at cycle %0d with %0d errors", test_list, cycle, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  always begin
    wait (test_started && test_number == 0);
    test_workload();
    test_finished = 1'b1;
    wait (!test_started);
  end

  always begin
    wait (test_started && test_number == 1);
    test_latency();
    test_finished = 1'b1;
    wait (!test_started);
  end

  always begin
    wait (test_started && test_number == 2);
    test_bist();
    test_finished = 1'b1;
    wait (!test_started);
  end

  always begin
    wait (test_started && test_number == 3);
    test_load();
    test_finished = 1'b1;
    wait (!test_started);
  end

  always begin
    wait (test_started && test_number == 4);
    test_load_change();
    test_finished = 1'b1;
    wait (!test_started);
  end

  always begin
    wait (test_started && test_number == 5);
    test_capacity();
    test_finished = 1'b1;
    wait (!test_started);
  end

  always begin
    wait (test_started && test_number == 6);
    test_marks();
    test_finished = 1'b1;
    wait (!test_started);
  end

  always begin
    wait (test_started && test_number == 7);
    test_axi();
    test_finished = 1'b1;
    wait (!test_started);
  end

  always begin
    wait (test_started && test_number == 8);
    test_reset_core();
    test_finished = 1'b1;
    wait (!test_started);
  end

  always begin
    wait (test_started && test_number == 9);
    test_reset_cfg();
    test_finished = 1'b1;
    wait (!test_started);
  end

  always begin
    wait (test_started && test_number == 10);
    test_reset_all();
    test_finished = 1'b1;
    wait (!test_started);
  end

  always begin
    wait (test_started && test_number == 11);
    test_shift();
    test_finished = 1'b1;
    wait (!test_started);
  end

  always begin
    wait (test_started && test_number == 12);
    test_null_record();
    test_finished = 1'b1;
    wait (!test_started);
  end

  always begin
    wait (test_started && test_number == 13);
    test_fold();
    test_finished = 1'b1;
    wait (!test_started);
  end

  always begin
    wait (test_started && test_number == 14);
    test_long_list();
    test_finished = 1'b1;
    wait (!test_started);
  end

  always begin
    wait (test_started && test_number == 15);
    test_scan_capture();
    test_finished = 1'b1;
    wait (!test_started);
  end

  always begin
    wait (test_started && test_number == 16);
    test_reset_cross();
    test_finished = 1'b1;
    wait (!test_started);
  end

  always begin
    wait (test_started && test_number == 17);
    test_bist_restart();
    test_finished = 1'b1;
    wait (!test_started);
  end

  always begin
    wait (test_started && test_number == 18);
    test_contexts();
    test_finished = 1'b1;
    wait (!test_started);
  end

  always begin
    wait (test_started && test_number == 19);
    test_load_reset();
    test_finished = 1'b1;
    wait (!test_started);
  end

  always begin
    wait (test_started && test_number == 20);
    test_w1c_race();
    test_finished = 1'b1;
    wait (!test_started);
  end

  always begin
    wait (test_started && test_number == 21);
    test_spread_list();
    test_finished = 1'b1;
    wait (!test_started);
  end

  always begin
    wait (test_started && test_number == 22);
    test_bist_static();
    test_finished = 1'b1;
    wait (!test_started);
  end

  always begin
    wait (test_started && test_number == 23);
    test_shuffled_list();
    test_finished = 1'b1;
    wait (!test_started);
  end

endmodule
