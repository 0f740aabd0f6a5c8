`timescale 1ns/1ps

module lpm_tb;

  localparam int LATENCY = 17;
  localparam int LATENCY_LIMIT = 22;
  localparam int LAST_COMPARE = 10;
  localparam int ENTRIES = 64;
  localparam int TILES = 8;
  localparam int INDEXES = TILES * ENTRIES;
  localparam real REG_PERIOD_NS = 5.0;
  localparam logic [31:0] ID_VALUE = 32'h4C50_4D01;

  // edges counted from the first edge after a reset input moves
  localparam int RESULTS_KEPT = 2;
  localparam int RESET_ACTS = 4;
  localparam int KEYS_DROPPED = 4;
  localparam int ACK_AFTER_TAKE = 12;
  localparam int TAKE_AFTER_RESET = 16;
  localparam int ACK_CLEARED = 3;

  localparam int VIRUS_LOOKUPS = 2000;
  localparam int VIRUS_LIMIT_CYCLES = 50000;
  localparam int SETUP_MAX = 4096;
  localparam int STIM_MAX = 16384;
  localparam int FINAL_MAX = 1024;

  // design ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        key_valid = 1'b0;
  logic [11:0] key_tag = '0;
  logic [31:0] key_addr = '0;
  logic        res_valid;
  logic        res_hit;
  logic [11:0] res_tag;
  logic [8:0]  res_index;
  logic [55:0] res_nexthop;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        rp_req = 1'b0;
  logic        rp_we = 1'b0;
  logic [15:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic        rp_ack;
  logic [31:0] rp_rdata;
  logic        scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  castlebar_lpm dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .key_valid   (key_valid),
    .key_tag     (key_tag),
    .key_addr    (key_addr),
    .res_valid   (res_valid),
    .res_hit     (res_hit),
    .res_tag     (res_tag),
    .res_index   (res_index),
    .res_nexthop (res_nexthop),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .rp_req      (rp_req),
    .rp_we       (rp_we),
    .rp_addr     (rp_addr),
    .rp_wdata    (rp_wdata),
    .rp_ack      (rp_ack),
    .rp_rdata    (rp_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  real   period_ns = 0.889;
  string test_name = "lookups";
  bit    xcheck_wide = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk starts off the core clock's grid, so the two drift against each other
  initial begin
    #1.37;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  longint cycle = 0;
  longint reg_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  // verdict
  function automatic void fail(input string message);
    $display("mismatch at %0.3f ns (core cycle %0d): %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  // next-hop check bits: data bit i uses the i-th weight-3 byte in increasing order
  logic [7:0] hsiao_column [56];

  initial begin
    int count;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        hsiao_column[count] = 8'(value);
        count++;
      end
    end
  end

  function automatic logic [7:0] check_bits(input logic [55:0] data);
    logic [7:0] check;
    check = '0;
    for (int bit_index = 0; bit_index < 56; bit_index++) begin
      if (data[bit_index]) check ^= hsiao_column[bit_index];
    end
    return check;
  endfunction

  // kind 0 is clean, 1 corrected, 2 uncorrectable
  function automatic logic [55:0] decode_word(input logic [63:0] word, output int kind);
    logic [7:0]  syndrome;
    logic [55:0] data;
    data = word[55:0];
    syndrome = word[63:56] ^ check_bits(data);
    kind = 0;
    if (syndrome != 0) begin
      kind = 2;
      if ($countones(syndrome) == 1) kind = 1;
      if ($countones(syndrome) == 3) begin
        for (int bit_index = 0; bit_index < 56; bit_index++) begin
          if (hsiao_column[bit_index] == syndrome) data[bit_index] = ~data[bit_index];
        end
        kind = 1;
      end
    end
    return data;
  endfunction

  // shadow of the entries
  logic [31:0] entry_value [INDEXES];
  logic [31:0] entry_mask [INDEXES];
  bit          entry_valid [INDEXES];

  typedef struct {
    int          index;
    bit          old_valid;
    logic [31:0] old_value;
    logic [31:0] old_mask;
    longint      start;
    longint      stop;
    int          serial;
  } entry_change_t;

  entry_change_t entry_log [$];

  // shadow of the next-hop words, counters and status
  logic [63:0] nexthop_word [INDEXES];
  bit          nexthop_known [INDEXES];
  logic [31:0] staged_low = '0;
  logic [31:0] counter_base [INDEXES];
  int          counter_span [INDEXES];
  bit          counter_known [INDEXES];
  int          tile_entries = ENTRIES;
  logic [31:0] ecc_corrected = '0;
  logic [31:0] ecc_uncorrected = '0;
  logic [8:0]  ecc_last_index = '0;
  bit          ecc_last_valid = 1'b0;

  function automatic bit key_matches(input logic [31:0] key, input logic [31:0] value, input logic [31:0] mask);
    return ((key ^ value) & mask) == 32'h0;
  endfunction

  function automatic void log_entry(input int index, input longint start, input int serial);
    entry_change_t change;
    change.index = index;
    change.old_valid = entry_valid[index];
    change.old_value = entry_value[index];
    change.old_mask = entry_mask[index];
    change.start = start;
    change.stop = 64'h7fff_ffff_ffff_ffff;
    change.serial = serial;
    entry_log.push_back(change);
  endfunction

  function automatic void close_entry_log(input int serial, input longint stop);
    foreach (entry_log[position]) begin
      if (entry_log[position].serial == serial) entry_log[position].stop = stop;
    end
    while (entry_log.size() > 0 && entry_log[0].stop < cycle - 4 * LATENCY) void'(entry_log.pop_front());
  endfunction

  // register writes as the specification defines them, applied when the request is raised
  function automatic void shadow_write(input logic [15:0] address, input logic [31:0] data, input int serial);
    int tile;
    int index;
    if (address[15:12] == 4'h1) begin
      tile = int'(address[11:8]);
      if (tile <= TILES && address[1:0] != 2'd3 && int'(address[7:2]) < tile_entries) begin
        for (int each_tile = 0; each_tile < TILES; each_tile++) begin
          if (tile == TILES || tile == each_tile) begin
            index = each_tile * ENTRIES + int'(address[7:2]);
            log_entry(index, cycle, serial);
            case (address[1:0])
              2'd0: entry_value[index] = data;
              2'd1: entry_mask[index] = data;
              default: entry_valid[index] = data[0];
            endcase
          end
        end
      end
    end else if (address[15:10] == 6'b001000 || address[15:10] == 6'b001001) begin
      index = int'(address[9:1]);
      if (address[15:10] == 6'b001000 && !address[0]) begin
        staged_low = data;
      end else if (address[0]) begin
        nexthop_word[index][31:0] = staged_low;
        nexthop_word[index][55:32] = data[23:0];
        nexthop_word[index][63:56] = address[10] ? data[31:24] : check_bits(nexthop_word[index][55:0]);
        nexthop_known[index] = 1'b1;
      end
    end else if (address[15:9] == 7'b0011000) begin
      index = int'(address[8:0]);
      counter_base[index] = data;
      counter_span[index] = 0;
      counter_known[index] = 1'b1;
    end else if (address == 16'h0002) begin
      ecc_corrected = '0;
    end else if (address == 16'h0003) begin
      ecc_uncorrected = '0;
      ecc_last_valid = 1'b0;
      ecc_last_index = '0;
    end
  endfunction

  // kind 0 is exact, 1 a counter within its span, 2 not known to the bench
  function automatic int shadow_read(input logic [15:0] address, output logic [31:0] value, output int index);
    int tile;
    value = '0;
    index = 0;
    if (address == 16'h0000) begin
      value = ID_VALUE;
    end else if (address == 16'h0001) begin
      value = ENTRIES;
    end else if (address == 16'h0002) begin
      value = ecc_corrected;
    end else if (address == 16'h0003) begin
      value = ecc_uncorrected;
    end else if (address == 16'h0004) begin
      value = {ecc_last_valid, 22'h0, ecc_last_index};
    end else if (address[15:12] == 4'h1) begin
      tile = int'(address[11:8]);
      if (tile < TILES && int'(address[7:2]) < tile_entries) begin
        index = tile * ENTRIES + int'(address[7:2]);
        case (address[1:0])
          2'd0: value = entry_value[index];
          2'd1: value = entry_mask[index];
          2'd2: value = {31'h0, entry_valid[index]};
          default: value = '0;
        endcase
      end
    end else if (address[15:10] == 6'b001000 || (address[15:10] == 6'b001001 && address[0])) begin
      index = int'(address[9:1]);
      if (!nexthop_known[index]) return 2;
      value = address[0] ? nexthop_word[index][63:32] : nexthop_word[index][31:0];
    end else if (address[15:9] == 7'b0011000) begin
      index = int'(address[8:0]);
      if (!counter_known[index]) return 2;
      value = counter_base[index];
      return 1;
    end
    return 0;
  endfunction

  typedef struct {
    logic [31:0] value;
    logic [31:0] mask;
    bit          valid;
  } entry_state_t;

  // nibbles 1 to split compared with the earlier fields, the rest with the later ones
  function automatic bit split_matches(input logic [31:0] key, input entry_state_t earlier, input entry_state_t later,
                                       input int split);
    logic [31:0] high;
    high = ~(32'hFFFF_FFFF >> (4 * split));
    return key_matches(key, (earlier.value & high) | (later.value & ~high), (earlier.mask & high) | (later.mask & ~high));
  endfunction

  // possible and certain hits of a lookup whose compare window opens at edge first
  function automatic void lookup_candidates(input logic [31:0] key, input longint first,
                                            output int certain_first, output bit [INDEXES-1:0] possible);
    bit [INDEXES-1:0] certain;
    bit               hit;
    int               index;
    entry_state_t     earlier;
    entry_state_t     later [int];
    for (index = 0; index < INDEXES; index++) begin
      hit = entry_valid[index] && key_matches(key, entry_value[index], entry_mask[index]);
      certain[index] = hit;
      possible[index] = hit;
    end
    // newest change first: one raised after the last compare edge was not seen, so the entry was as before it,
    // and one that lands within the window may also give a compare mixed of both states
    for (int position = entry_log.size() - 1; position >= 0; position--) begin
      index = entry_log[position].index;
      if (!later.exists(index)) later[index] = '{entry_value[index], entry_mask[index], entry_valid[index]};
      earlier = '{entry_log[position].old_value, entry_log[position].old_mask, entry_log[position].old_valid};
      hit = earlier.valid && key_matches(key, earlier.value, earlier.mask);
      if (entry_log[position].start > first + LAST_COMPARE) begin
        certain[index] = hit;
        possible[index] = hit;
      end else if (entry_log[position].stop >= first) begin
        certain[index] &= hit;
        possible[index] |= hit;
        if (earlier.valid && later[index].valid) begin
          for (int split = 1; split < 8; split++) begin
            hit = split_matches(key, earlier, later[index], split);
            certain[index] &= hit;
            possible[index] |= hit;
          end
        end
      end
      later[index] = earlier;
    end
    certain_first = -1;
    for (int index = INDEXES - 1; index >= 0; index--) begin
      if (certain[index]) certain_first = index;
    end
  endfunction

  // register port: one process serves every access in order
  localparam int RP_WRITE = 0;
  localparam int RP_READ = 1;
  localparam int RP_CHECK = 2;
  localparam int RP_EXPECT = 3;

  typedef struct {
    int          kind;
    logic [15:0] address;
    logic [31:0] data;
    int          hold;
    bit          again;
  } rp_request_t;

  rp_request_t rp_requests [$];
  int          reset_moves = 0;
  longint      last_reset_move = 0;
  int          rp_issued = 0;
  int          rp_served = 0;
  int          rp_serial = 0;
  int          rp_timeout = 3000;
  int          rp_last_wait = 0;
  logic [31:0] rp_result = '0;
  int          rp_hold = 0;
  bit          rp_again = 1'b0;
  int          rp_repeats = 0;
  longint      rp_repeat_cycle = 0;

  initial begin
    rp_request_t request;
    longint      start;
    logic [31:0] expected;
    int          kind;
    int          index;
    int          moves_at_start;
    forever begin
      wait (rp_requests.size() > 0);
      request = rp_requests[0];
      @(negedge reg_clk);
      rp_we = (request.kind == RP_WRITE);
      rp_addr = request.address;
      rp_wdata = request.data;
      rp_req = 1'b1;
      start = reg_cycle;
      moves_at_start = reset_moves;
      rp_serial++;
      if (request.kind == RP_WRITE) shadow_write(request.address, request.data, rp_serial);
      do begin
        @(negedge reg_clk);
        if (reg_cycle - start > rp_timeout) begin
          fail($sformatf("no acknowledge within %0d reg_clk cycles for %s of 0x%04h", rp_timeout,
                         request.kind == RP_WRITE ? "a write" : "a read", request.address));
        end
      end while (rp_ack !== 1'b1);
      rp_result = rp_rdata;
      rp_last_wait = int'(reg_cycle - start);
      if (request.kind == RP_EXPECT && rp_result !== request.data) begin
        fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h", request.address, rp_result, request.data));
      end

      // a requester may keep rp_req after rp_ack; a register-port reset meanwhile clears rp_ack,
      // and a request still held after it is a new access
      repeat (request.hold) @(negedge reg_clk);
      if (request.hold > 0 && rp_ack !== 1'b1 && request.again) begin
        start = reg_cycle;
        do begin
          @(negedge reg_clk);
          if (reg_cycle - start > rp_timeout) fail($sformatf("held request to 0x%04h not repeated", request.address));
        end while (rp_ack !== 1'b1);
        rp_result = rp_rdata;
        rp_repeats++;
        rp_repeat_cycle = reg_cycle;
      end

      if (xcheck_wide && request.kind != RP_WRITE && $isunknown(rp_result)) begin
        fail($sformatf("read of 0x%04h returned unknown bits 0x%08h", request.address, rp_result));
      end

      // registers and entries never wait for a slot
      if (reset_moves == moves_at_start && start > last_reset_move + 2 * TAKE_AFTER_RESET
          && request.address[15:13] != 3'b001 && rp_last_wait > 1 + ACK_AFTER_TAKE) begin
        fail($sformatf("access to 0x%04h took %0d reg_clk cycles, over %0d", request.address, rp_last_wait,
                       1 + ACK_AFTER_TAKE));
      end
      close_entry_log(rp_serial, cycle);
      rp_req = 1'b0;
      rp_we = 1'($urandom_range(1));
      rp_addr = 16'($urandom);
      rp_wdata = $urandom;

      // reads against the shadow, where a counter may lie within its span
      if (request.kind == RP_EXPECT && rp_result !== request.data) begin
        fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h", request.address, rp_result, request.data));
      end
      if (request.kind == RP_CHECK) begin
        kind = shadow_read(request.address, expected, index);
        if (kind == 0 && rp_result !== expected) begin
          fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h", request.address, rp_result, expected));
        end
        if (kind == 1) begin
          if ($isunknown(rp_result) || 32'(rp_result - expected) > 32'(counter_span[index])) begin
            fail($sformatf("counter %0d read 0x%08h, expected 0x%08h plus at most %0d", index, rp_result,
                           expected, counter_span[index]));
          end
          counter_base[index] = rp_result;
          counter_span[index] = 0;
        end
        if (kind == 2 && $isunknown(rp_result)) fail($sformatf("read of 0x%04h is unknown", request.address));
      end

      // rp_ack falls at the first edge after the slice samples rp_req low
      start = reg_cycle;
      do begin
        @(negedge reg_clk);
        if (reg_cycle - start > 2) fail("rp_ack stays high after rp_req fell");
      end while (rp_ack !== 1'b0);
      void'(rp_requests.pop_front());
      rp_served++;
    end
  end

  task automatic rp_call(input int kind, input logic [15:0] address, input logic [31:0] data);
    rp_request_t request;
    int          ticket;
    request.kind = kind;
    request.address = address;
    request.data = data;
    request.hold = rp_hold;
    request.again = rp_again;
    ticket = rp_issued;
    rp_issued++;
    rp_requests.push_back(request);
    wait (rp_served > ticket);
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    rp_call(RP_WRITE, address, data);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    rp_call(RP_READ, address, '0);
    data = rp_result;
  endtask

  task automatic check_reg(input logic [15:0] address);
    rp_call(RP_CHECK, address, '0);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected);
    rp_call(RP_EXPECT, address, expected);
  endtask

  // raised in the first reg_clk cycle after the later reset input rises
  task automatic first_access(input logic [15:0] address = 16'h0000, input logic [31:0] expected = ID_VALUE);
    expect_reg(address, expected);
    if (rp_last_wait > 1 + TAKE_AFTER_RESET + ACK_AFTER_TAKE) begin
      fail($sformatf("first access after a reset took %0d reg_clk cycles, over %0d", rp_last_wait,
                     1 + TAKE_AFTER_RESET + ACK_AFTER_TAKE));
    end
  endtask

  function automatic logic [15:0] entry_address(input int tile, input int entry, input int field);
    return 16'h1000 + 16'(tile) * 16'h100 + 16'(entry) * 16'h4 + 16'(field);
  endfunction

  // the documented order: clear valid, write value and mask, set valid
  task automatic set_entry(input int tile, input int entry, input logic [31:0] value, input logic [31:0] mask,
                           input bit valid);
    write_reg(entry_address(tile, entry, 2), 32'h0);
    write_reg(entry_address(tile, entry, 0), value);
    write_reg(entry_address(tile, entry, 1), mask);
    if (valid) write_reg(entry_address(tile, entry, 2), 32'h1);
  endtask

  task automatic set_nexthop(input int index, input logic [55:0] data);
    write_reg(16'h2000 + 16'(index) * 16'h2, data[31:0]);
    write_reg(16'h2000 + 16'(index) * 16'h2 + 16'h1, {8'h0, data[55:32]});
  endtask

  task automatic set_counter(input int index, input logic [31:0] value);
    write_reg(16'h3000 + 16'(index), value);
  endtask

  task automatic check_counter(input int index);
    check_reg(16'h3000 + 16'(index));
  endtask

  task automatic check_nexthop(input int index);
    check_reg(16'h2000 + 16'(index) * 16'h2);
    check_reg(16'h2000 + 16'(index) * 16'h2 + 16'h1);
  endtask

  // keys
  typedef struct {
    bit          valid;
    logic [11:0] tag;
    logic [31:0] address;
    bit          first_vector;
  } key_item_t;

  typedef struct {
    longint      due;
    logic [11:0] tag;
    logic [31:0] key;
    bit          optional;
    bit          after_release;
  } pending_t;

  key_item_t   key_queue [$];
  pending_t    pending [$];
  int          traffic_mode = 0;
  int          gap_pct = 0;
  logic [31:0] pool_base [$];
  logic [31:0] pool_free [$];
  logic [31:0] virus_key = 32'h5a3c_96e1;
  bit          virus_phase = 1'b0;
  logic [11:0] next_tag = '0;
  longint      core_fall_edge = 0;
  longint      core_release_edge = 0;
  longint      keys_accepted = 0;
  longint      results_seen = 0;
  longint      hits_seen = 0;

  function automatic key_item_t generated_key();
    key_item_t item;
    int        choice;
    item.valid = 1'b0;
    item.tag = 12'($urandom);
    item.address = $urandom;
    item.first_vector = 1'b0;
    if (traffic_mode == 1 && pool_base.size() > 0 && $urandom_range(99) >= gap_pct) begin
      choice = $urandom_range(pool_base.size() - 1);
      item.valid = 1'b1;
      item.address = (pool_base[choice] & ~pool_free[choice]) | ($urandom & pool_free[choice]);
    end
    if (traffic_mode == 2) begin
      item.valid = 1'b1;
      item.address = virus_phase ? ~virus_key : virus_key;
      virus_phase = ~virus_phase;
    end
    if (item.valid) begin
      item.tag = next_tag;
      next_tag++;
    end
    return item;
  endfunction

  task automatic push_key(input logic [31:0] address);
    key_item_t item;
    item.valid = 1'b1;
    item.tag = next_tag;
    item.address = address;
    item.first_vector = 1'b0;
    next_tag++;
    key_queue.push_back(item);
  endtask

  task automatic push_gap();
    key_item_t item;
    item.valid = 1'b0;
    item.tag = 12'($urandom);
    item.address = $urandom;
    item.first_vector = 1'b0;
    key_queue.push_back(item);
  endtask

  // vectors
  logic [31:0] vector_counts [3];
  logic [47:0] vector_setup [SETUP_MAX];
  logic [47:0] vector_stim [STIM_MAX];
  logic [79:0] vector_expect [STIM_MAX + 20];
  logic [47:0] vector_final [FINAL_MAX];
  bit          vector_active = 1'b0;
  longint      vector_base = 0;
  int          vector_lines = 0;

  // latency probe
  bit          latency_waiting = 1'b0;
  logic [11:0] latency_tag;
  longint      latency_start = 0;
  int          latency_cycles = -1;

  // key driver, on the falling edge
  always @(negedge clk) begin
    key_item_t item;
    pending_t  entry;
    if (key_queue.size() > 0) item = key_queue.pop_front();
    else item = generated_key();
    key_valid = item.valid;
    key_tag = item.tag;
    key_addr = item.address;
    if (item.first_vector) begin
      vector_base = cycle + 1;
      vector_active = 1'b1;
    end
    if (item.valid && rst_n && cycle + 1 >= core_release_edge + KEYS_DROPPED) begin
      entry.due = cycle + 1 + LATENCY;
      entry.tag = item.tag;
      entry.key = item.address;
      entry.optional = (cycle + 1 == core_release_edge + KEYS_DROPPED);
      entry.after_release = entry.optional;
      if (!latency_waiting && latency_cycles < 0 && pending.size() == 0) begin
        latency_waiting = 1'b1;
        latency_tag = item.tag;
        latency_start = cycle + 1;
      end
      pending.push_back(entry);
      keys_accepted++;
    end
  end

  // result check against the shadow; a run that sets unwritten_nexthop checks only hit and index
  // where the next-hop word was never written, and then reads no status or counter
  bit unwritten_nexthop = 1'b0;

  function automatic void count_hit(input int index);
    int          kind;
    logic [55:0] data;
    counter_base[index] = counter_base[index] + 32'h1;
    data = decode_word(nexthop_word[index], kind);
    if (kind == 1) ecc_corrected = ecc_corrected + 32'h1;
    if (kind == 2) begin
      ecc_uncorrected = ecc_uncorrected + 32'h1;
      ecc_last_index = 9'(index);
      ecc_last_valid = 1'b1;
    end
  endfunction

  function automatic void check_result(input pending_t entry);
    int               certain_first;
    bit [INDEXES-1:0] possible;
    int               index;
    int               kind;
    logic [55:0]      data;
    lookup_candidates(entry.key, entry.due - LATENCY, certain_first, possible);
    if (res_tag !== entry.tag) begin
      fail($sformatf("result tag 0x%03h, expected 0x%03h (key 0x%08h)", res_tag, entry.tag, entry.key));
    end
    if (res_hit === 1'b1) begin
      index = int'(res_index);
      if ($isunknown(res_index) || !possible[index] || (certain_first >= 0 && index > certain_first)) begin
        fail($sformatf("key 0x%08h tag 0x%03h hit index %0d, expected %0d", entry.key, entry.tag, res_index,
                       certain_first));
      end
      if (nexthop_known[index]) begin
        data = decode_word(nexthop_word[index], kind);
        if (res_nexthop !== data) begin
          fail($sformatf("index %0d next hop 0x%014h, expected 0x%014h", index, res_nexthop, data));
        end
        count_hit(index);
      end else if (!unwritten_nexthop) begin
        fail($sformatf("hit index %0d, whose next-hop word was never written", index));
      end
      hits_seen++;
    end else if (res_hit === 1'b0) begin
      if (certain_first >= 0) begin
        fail($sformatf("key 0x%08h tag 0x%03h missed, expected index %0d", entry.key, entry.tag, certain_first));
      end
      if (res_index !== '0 || res_nexthop !== '0) begin
        fail($sformatf("miss with index %0d and next hop 0x%014h", res_index, res_nexthop));
      end
    end else begin
      fail("res_hit is unknown on a valid result");
    end
  endfunction

  // a dropped lookup around a core reset may still have counted
  function automatic void account_dropped(input pending_t entry);
    int               certain_first;
    bit [INDEXES-1:0] possible;
    lookup_candidates(entry.key, entry.due - LATENCY, certain_first, possible);
    if (certain_first >= 0) counter_span[certain_first]++;
  endfunction

  // monitors
  bit monitor_armed = 1'b0;

  always @(negedge clk) begin
    logic [79:0] line;
    // every field is 0 without a result, from the first edge at which the core reset acts
    if (cycle >= RESET_ACTS) begin
      if ($isunknown({res_valid, res_hit})) fail("res_valid or res_hit is unknown after reset");
      if (res_valid === 1'b0 && {res_tag, res_hit, res_index, res_nexthop} !== '0) begin
        fail($sformatf("no result, but tag 0x%03h hit %b index %0d next hop 0x%014h", res_tag, res_hit, res_index,
                       res_nexthop));
      end
      if (xcheck_wide && res_valid === 1'b1 && $isunknown({res_tag, res_index, res_nexthop})) begin
        fail("a valid result carries unknown bits");
      end
    end

    if (vector_active && cycle >= vector_base && cycle < vector_base + vector_lines) begin
      line = vector_expect[cycle - vector_base];
      if ({res_valid, res_tag, res_hit, res_index, res_nexthop} !== line[78:0]) begin
        fail($sformatf("vector line %0d: result {valid %b tag %03h hit %b index %0d nexthop %014h}, expected {valid %b tag %03h hit %b index %0d nexthop %014h}",
                       cycle - vector_base, res_valid, res_tag, res_hit, res_index, res_nexthop,
                       line[78], line[77:66], line[65], line[64:56], line[55:0]));
      end
    end

    if (monitor_armed) begin
      while (pending.size() > 0 && pending[0].due < cycle) begin
        if (!pending[0].optional) begin
          fail($sformatf("no result for tag 0x%03h (key 0x%08h) at edge %0d", pending[0].tag, pending[0].key,
                         pending[0].due));
        end
        account_dropped(pending[0]);
        void'(pending.pop_front());
      end
      if (res_valid === 1'b1) begin
        if (pending.size() == 0 || pending[0].due != cycle) begin
          fail($sformatf("result with tag 0x%03h at edge %0d, none expected", res_tag, cycle));
        end
        check_result(pending[0]);
        if (pending[0].after_release) begin
          foreach (pending[position]) begin
            if (pending[position].after_release) pending[position].optional = 1'b0;
          end
        end
        void'(pending.pop_front());
        results_seen++;
      end
    end

    if (latency_waiting && res_valid === 1'b1 && res_tag === latency_tag) begin
      latency_waiting = 1'b0;
      latency_cycles = int'(cycle - latency_start);
      if (latency_cycles > LATENCY_LIMIT) begin
        fail($sformatf("latency %0d cycles, over the limit of %0d", latency_cycles, LATENCY_LIMIT));
      end
    end
  end

  // register port rules: no acknowledge without a request, none while a domain is held in reset
  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  int   reg_reset_age = 0;
  int   core_reset_age = 0;

  always @(rst_n or reg_rst_n) begin
    reset_moves++;
    last_reset_move = reg_cycle;
  end

  always @(posedge reg_clk) begin
    if (monitor_armed) begin
      if (rp_ack === 1'b1 && ack_before === 1'b0) begin
        if (req_before !== 1'b1) fail("rp_ack rose without a request");
        if (reg_reset_age >= 4) fail("rp_ack rose while reg_rst_n was held low");
        if (core_reset_age >= 6) fail("rp_ack rose while rst_n was held low");
      end
    end
    ack_before = rp_ack;
    req_before = rp_req;
    reg_reset_age = reg_rst_n ? 0 : reg_reset_age + 1;
    core_reset_age = rst_n ? 0 : core_reset_age + 1;
  end

  always @(negedge reg_clk) begin
    if (monitor_armed && $isunknown(rp_ack)) fail("rp_ack is unknown after reset");
    if (monitor_armed && reg_reset_age >= ACK_CLEARED && rp_ack !== 1'b0) begin
      fail($sformatf("rp_ack still 1 at reg_clk edge %0d after reg_rst_n fell", reg_reset_age));
    end
  end

  // resets
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    core_fall_edge = cycle + 1;
    foreach (pending[position]) begin
      if (pending[position].due >= core_fall_edge + RESULTS_KEPT) pending[position].optional = 1'b1;
    end
    while (pending.size() > 0 && pending[pending.size() - 1].due > core_fall_edge + RESULTS_KEPT) begin
      account_dropped(pending[pending.size() - 1]);
      void'(pending.pop_back());
    end
    for (int index = 0; index < INDEXES; index++) begin
      if (entry_valid[index]) begin
        log_entry(index, core_fall_edge, -1);
        entry_log[entry_log.size() - 1].stop = core_fall_edge + RESULTS_KEPT + 1;
        entry_valid[index] = 1'b0;
      end
    end
    ecc_corrected = '0;
    ecc_uncorrected = '0;
    ecc_last_valid = 1'b0;
    ecc_last_index = '0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    core_release_edge = cycle + 1;
  endtask

  task automatic core_reset(input int cycles);
    core_reset_assert();
    repeat (cycles - 1) @(posedge clk);
    core_reset_release();
  endtask

  task automatic reg_reset_assert();
    @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1'b0;
  endtask

  task automatic reg_reset_release();
    @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain();
    traffic_mode = 0;
    wait (key_queue.size() == 0);
    wait_cycles(2);
    while (pending.size() > 0) @(negedge clk);
    wait_cycles(4);
  endtask

  logic [31:0] entries_read;

  task automatic start_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(40);
    reg_reset_release();
    core_reset_release();
    wait_cycles(12);
    monitor_armed = 1'b1;
    read_reg(16'h0001, entries_read);
    if (entries_read < 48 || entries_read > ENTRIES || entries_read % 8 != 0) begin
      fail($sformatf("ENTRIES reads %0d", entries_read));
    end
    tile_entries = int'(entries_read);
  endtask

  // in-bench table: prefixes in both banks, priority cases and an invalid entry that would match
  typedef struct {
    int          tile;
    int          entry;
    logic [31:0] value;
    logic [31:0] mask;
    bit          valid;
  } table_entry_t;

  table_entry_t table_entries [$];
  int           reached_indexes [$];

  function automatic void add_entry(input int tile, input int entry, input logic [31:0] value,
                                    input logic [31:0] mask, input bit valid, input bit reached);
    table_entry_t item;
    item.tile = tile;
    item.entry = entry;
    item.value = value;
    item.mask = mask;
    item.valid = valid;
    table_entries.push_back(item);
    if (reached) reached_indexes.push_back(tile * ENTRIES + entry);
  endfunction

  function automatic void add_pool(input logic [31:0] base, input logic [31:0] free);
    pool_base.push_back(base);
    pool_free.push_back(free);
  endfunction

  function automatic void standard_table();
    add_entry(0, 2, 32'h0A01_0000, 32'hFFFF_0000, 1'b1, 1'b1);
    add_entry(0, 5, 32'h0A00_0000, 32'hFF00_0000, 1'b1, 1'b1);
    add_entry(1, 0, 32'h0A01_0200, 32'hFFFF_FF00, 1'b1, 1'b1);
    add_entry(0, 0, 32'h0B00_0000, 32'hFF00_0000, 1'b0, 1'b0);
    add_entry(1, 36, 32'h0B0B_0000, 32'hFFFF_0000, 1'b1, 1'b1);
    add_entry(2, 33, 32'h3050_7090, 32'hF0F0_F0F0, 1'b1, 1'b1);
    add_entry(3, 63, 32'hC0A8_0000, 32'hFFFF_0000, 1'b1, 1'b1);
    add_entry(4, 0, 32'hAC10_0000, 32'hFFF0_0000, 1'b1, 1'b1);
    add_entry(5, 17, 32'h0808_0808, 32'hFFFF_FFFF, 1'b1, 1'b1);
    add_entry(6, 40, 32'hAC10_0500, 32'hFFFF_FF00, 1'b1, 1'b0);
    add_entry(7, 63, 32'h0000_0000, 32'h0000_0000, 1'b1, 1'b1);
  endfunction

  function automatic void bank0_pool();
    pool_base.delete();
    pool_free.delete();
    add_pool(32'h0A01_0000, 32'h0000_FFFF);
    add_pool(32'h0A00_0000, 32'h00FF_FFFF);
    add_pool(32'h0B0B_0000, 32'h0000_FFFF);
    add_pool(32'h3050_7090, 32'h0F0F_0F0F);
    add_pool(32'hC0A8_0000, 32'h0000_FFFF);
  endfunction

  function automatic void full_pool();
    bank0_pool();
    add_pool(32'h0A01_0200, 32'h0000_00FF);
    add_pool(32'h0B00_0000, 32'h00FF_FFFF);
    add_pool(32'hAC10_0000, 32'h000F_FFFF);
    add_pool(32'hAC10_0500, 32'h0000_00FF);
    add_pool(32'h0808_0808, 32'h0000_0000);
    add_pool(32'h0808_0808, 32'h0000_0001);
    add_pool(32'h0000_0000, 32'hFFFF_FFFF);
  endfunction

  // entries are invalid after reset, so the first load needs no clear
  task automatic load_table();
    foreach (table_entries[position]) begin
      write_reg(entry_address(table_entries[position].tile, table_entries[position].entry, 0), table_entries[position].value);
      write_reg(entry_address(table_entries[position].tile, table_entries[position].entry, 1), table_entries[position].mask);
      if (table_entries[position].valid) begin
        write_reg(entry_address(table_entries[position].tile, table_entries[position].entry, 2), 32'h1);
      end
    end
    foreach (reached_indexes[position]) begin
      set_nexthop(reached_indexes[position], {$urandom, $urandom});
      set_counter(reached_indexes[position], $urandom);
    end
  endtask

  task automatic check_table_state();
    foreach (reached_indexes[position]) check_counter(reached_indexes[position]);
    check_reg(16'h0002);
    check_reg(16'h0003);
  endtask

  task automatic revalidate_table();
    foreach (table_entries[position]) begin
      if (table_entries[position].valid) begin
        write_reg(entry_address(table_entries[position].tile, table_entries[position].entry, 2), 32'h1);
      end
    end
  endtask

  // model's vectors: setup, traffic checked line by line, final reads
  task automatic run_vectors(input string name);
    string folder;
    int    setup_lines;
    int    stim_lines;
    int    final_lines;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "counts.hex"}, vector_counts);
    if ($isunknown({vector_counts[0], vector_counts[1], vector_counts[2]})) fail({"unreadable ", folder, "counts.hex"});
    setup_lines = int'(vector_counts[0]);
    stim_lines = int'(vector_counts[1]);
    final_lines = int'(vector_counts[2]);
    if (setup_lines > SETUP_MAX || stim_lines > STIM_MAX || final_lines > FINAL_MAX) fail({"vectors too long in ", folder});
    $readmemh({folder, "setup.hex"}, vector_setup);
    $readmemh({folder, "stim.hex"}, vector_stim);
    $readmemh({folder, "expect.hex"}, vector_expect);
    $readmemh({folder, "final.hex"}, vector_final);
    $display("%s: %0d setup writes, %0d cycles of keys, %0d final reads", name, setup_lines, stim_lines, final_lines);

    for (int line = 0; line < setup_lines; line++) begin
      write_reg(vector_setup[line][47:32], vector_setup[line][31:0]);
    end
    wait_cycles(4);

    vector_lines = stim_lines + 20;
    for (int line = 0; line < stim_lines; line++) begin
      key_item_t item;
      item.valid = vector_stim[line][44];
      item.tag = vector_stim[line][43:32];
      item.address = vector_stim[line][31:0];
      item.first_vector = (line == 0);
      key_queue.push_back(item);
    end
    wait (vector_active);
    while (cycle < vector_base + vector_lines) @(negedge clk);
    wait_cycles(1);
    vector_active = 1'b0;
    drain();

    for (int line = 0; line < final_lines; line++) begin
      expect_reg(vector_final[line][47:32], vector_final[line][31:0]);
    end
  endtask

  // +test=lookups
  task automatic test_lookups();
    run_vectors("lookups");
  endtask

  // +test=ecc
  task automatic test_ecc();
    run_vectors("ecc");
  endtask

  // +test=counters
  int counter_keys [int];

  task automatic hits(input int indexes [$]);
    foreach (indexes[position]) begin
      if (indexes[position] < 0) push_gap();
      else push_key(32'(counter_keys[indexes[position]]));
    end
    drain();
  endtask

  task automatic counter_table();
    int indexes [6] = '{0, 1, 2, 3, 256, 257};
    foreach (indexes[position]) begin
      counter_keys[indexes[position]] = 32'hC6_12_00_00 + indexes[position];
      set_entry(indexes[position] / ENTRIES, indexes[position] % ENTRIES, 32'hC612_0000 + 32'(indexes[position]),
                32'hFFFF_FFFF, 1'b1);
      set_nexthop(indexes[position], {$urandom, $urandom});
      set_counter(indexes[position], $urandom);
    end
  endtask

  task automatic check_counters(input int indexes [$]);
    foreach (indexes[position]) check_counter(indexes[position]);
  endtask

  task automatic test_counters();
    int mix [$];
    run_vectors("counters");

    // own sequences on a fresh table, counters of one word (0 and 1), one bank (2, 3) and bank 1
    core_reset(8);
    wait_cycles(12);
    counter_table();
    hits('{0, 0});
    hits('{1, 1, 1, 1});
    hits('{0, 2, 0});
    hits('{0, 1, 0, 1});
    hits('{0, 2, 3, 0});
    hits('{2, 3, 1, 2});
    hits('{0, 256, 0, 256});
    hits('{256, 257, 256, -1, 256});
    hits('{3, -1, 3, -1, -1, 3, -1, -1, -1, 3});
    check_counters('{0, 1, 2, 3, 256, 257});

    // register accesses between hits, and wrap
    set_counter(0, 32'hFFFF_FFFE);
    hits('{0, 0, 0});
    check_counter(0);
    set_counter(1, 32'hFFFF_FFFF);
    hits('{1, 0, 1, 0});
    check_counters('{0, 1});
    set_counter(257, 32'hFFFF_FFFF);
    hits('{257, 256, 257});
    check_counters('{256, 257});

    // random mix while the other bank's counters are read and written
    for (int position = 0; position < 400; position++) begin
      int choices [6] = '{0, 1, 2, 3, -1, -1};
      mix.push_back(choices[$urandom_range(5)]);
    end
    foreach (mix[position]) begin
      if (mix[position] < 0) push_gap();
      else push_key(32'(counter_keys[mix[position]]));
    end
    check_counter(256);
    set_counter(257, 32'h1234_5678);
    check_counter(257);
    drain();
    check_counters('{0, 1, 2, 3, 256, 257});
  endtask

  // +test=counter_race: the access's slot is the first cycle of the pattern in which bank 0 is free
  task automatic race_case(input bit write, input int pattern [$]);
    int          key_a;
    logic [31:0] initial_a;
    logic [31:0] initial_pair;
    logic [31:0] written;
    logic [31:0] read_data;
    int          hits_before;
    int          hits_after;
    int          pair_hits;
    bit          slot_seen;

    initial_a = $urandom;
    initial_pair = $urandom;
    written = $urandom;
    set_counter(2, initial_a);
    set_counter(3, initial_pair);

    hits_before = 0;
    hits_after = 0;
    pair_hits = 0;
    slot_seen = 1'b0;
    for (int position = 0; position < 64; position++) push_key(32'(counter_keys[2]));
    hits_before = 64;
    foreach (pattern[position]) begin
      if (pattern[position] == -1) begin
        push_gap();
        slot_seen = 1'b1;
      end else if (pattern[position] == -2) begin
        push_key(32'hC613_0000);
        slot_seen = 1'b1;
      end else begin
        push_key(32'(counter_keys[pattern[position]]));
        if (pattern[position] == 256) slot_seen = 1'b1;
        if (pattern[position] == 2 && !slot_seen) hits_before++;
        if (pattern[position] == 2 && slot_seen) hits_after++;
        if (pattern[position] == 3) pair_hits++;
      end
    end

    // raise the access once the burst occupies the bank
    wait_cycles(18);
    if (write) write_reg(16'h3002, written);
    else read_reg(16'h3002, read_data);
    drain();

    if (write) begin
      counter_base[2] = written + 32'(hits_after);
      counter_span[2] = 0;
    end else if (read_data !== initial_a + 32'(hits_before)) begin
      fail($sformatf("counter 2 read 0x%08h during hits, expected 0x%08h (%0d hits ahead of its slot)",
                     read_data, initial_a + 32'(hits_before), hits_before));
    end
    check_counter(2);
    if (counter_base[3] !== initial_pair + 32'(pair_hits)) fail("bench count of counter 3 is off");
    check_counter(3);
  endtask

  // bank 0 is free at -1 (no key), -2 (a miss) and 256 (a bank 1 hit), and 0 hits bank 0 in another word
  task automatic test_counter_race();
    counter_table();
    for (int round = 0; round < 2; round++) begin
      race_case(round == 0, '{-1, 2, 2, 2});
      race_case(round == 0, '{-2, 3, 2, 3});
      race_case(round == 0, '{256, 0, 2, 0, 2});
      race_case(round == 0, '{3, -1, 2, 3});
      race_case(round == 0, '{2, 3, 256, 3, 2});
      race_case(round == 0, '{0, 3, -2, 2, -1, 2});
      race_case(round == 0, '{-1, 3, 2, 3, 2});
    end
  endtask

  // +test=idle_bank
  task automatic test_idle_bank();
    int          bound;
    int          idle_wait;
    int          worst;
    logic [31:0] data;
    bit          waiting_done;
    int          bank1 [3] = '{301, 400, 511};

    standard_table();
    load_table();
    foreach (bank1[position]) begin
      if (bank1[position] != 511) begin
        set_nexthop(bank1[position], {$urandom, $urandom});
        set_counter(bank1[position], $urandom);
      end
    end
    check_counter(301);
    idle_wait = rp_last_wait;

    // an idle slice takes the request at the first edge after rp_req rises, and a bank that no
    // lookup uses gives the access its slot at once, so rp_ack follows within ACK_AFTER_TAKE more
    bound = 1 + ACK_AFTER_TAKE;
    $display("BOUND register access to an idle bank under load: %0d reg_clk cycles (1 to take, %0d to rp_ack; idle slice took %0d)",
             bound, ACK_AFTER_TAKE, idle_wait);
    if (idle_wait > bound) fail($sformatf("access on an idle slice took %0d reg_clk cycles, over %0d", idle_wait, bound));

    // every cycle a bank 0 hit
    bank0_pool();
    gap_pct = 0;
    traffic_mode = 1;
    wait_cycles(40);
    worst = 0;
    foreach (bank1[position]) begin
      check_nexthop(bank1[position]);
      if (rp_last_wait > worst) worst = rp_last_wait;
      check_counter(bank1[position]);
      if (rp_last_wait > worst) worst = rp_last_wait;
      set_counter(bank1[position], $urandom);
      if (rp_last_wait > worst) worst = rp_last_wait;
      check_counter(bank1[position]);
      if (rp_last_wait > worst) worst = rp_last_wait;
      set_nexthop(bank1[position], {$urandom, $urandom});
      if (rp_last_wait > worst) worst = rp_last_wait;
      check_nexthop(bank1[position]);
      if (rp_last_wait > worst) worst = rp_last_wait;
      if (worst > bound) begin
        fail($sformatf("bank 1 access under bank 0 hits waited %0d reg_clk cycles, over the bound of %0d", worst, bound));
      end
    end
    $display("bank 1 accesses under continuous bank 0 hits: longest wait %0d reg_clk cycles", worst);

    // a bank 0 counter waits while bank 0 is used every cycle, then reads every hit before it
    waiting_done = 1'b0;
    fork
      begin
        check_counter(5);
        waiting_done = 1'b1;
      end
      begin
        repeat (100) @(negedge reg_clk);
        if (waiting_done) fail("a bank 0 counter read completed while bank 0 was used every cycle");
        traffic_mode = 0;
      end
    join
    drain();
    check_table_state();
  endtask

  // +test=rewrite
  int rewrite_indexes [8] = '{20, 84, 148, 212, 276, 340, 404, 468};

  task automatic test_rewrite();
    standard_table();
    load_table();
    foreach (rewrite_indexes[position]) begin
      set_nexthop(rewrite_indexes[position], {$urandom, $urandom});
      set_counter(rewrite_indexes[position], $urandom);
    end
    full_pool();
    add_pool(32'hC0A9_0000, 32'h0000_FFFF);
    add_pool(32'h0A02_0000, 32'h0000_FFFF);
    add_pool(32'h0C00_0000, 32'h00FF_FFFF);
    add_pool(32'h0700_0000, 32'h00FF_FFFF);
    gap_pct = 15;
    traffic_mode = 1;
    wait_cycles(30);

    // single entries while keys hit them
    set_entry(3, 63, 32'hC0A9_0000, 32'hFFFF_0000, 1'b1);
    set_entry(0, 2, 32'h0A02_0000, 32'hFFFF_0000, 1'b1);
    set_entry(0, 5, 32'h0600_0000, 32'hFE00_0000, 1'b1);

    // one entry in all tiles at once, then single tiles changed again
    write_reg(16'h1800 + 16'(20 * 4) + 16'h2, 32'h0);
    write_reg(16'h1800 + 16'(20 * 4), 32'h0C00_0000);
    write_reg(16'h1800 + 16'(20 * 4) + 16'h1, 32'hFF00_0000);
    write_reg(16'h1800 + 16'(20 * 4) + 16'h2, 32'h1);
    wait_cycles(40);
    write_reg(entry_address(0, 20, 2), 32'h0);
    wait_cycles(40);
    write_reg(entry_address(1, 20, 2), 32'h0);
    set_entry(3, 20, 32'h0C80_0000, 32'hFF80_0000, 1'b1);
    wait_cycles(40);

    // invalid and back
    write_reg(entry_address(7, 63, 2), 32'h0);
    wait_cycles(30);
    write_reg(entry_address(7, 63, 2), 32'h1);
    drain();

    // read-back
    for (int tile = 0; tile <= TILES; tile++) begin
      for (int field = 0; field < 3; field++) begin
        check_reg(16'h1000 + 16'(tile) * 16'h100 + 16'(20 * 4 + field));
      end
    end
    for (int field = 0; field < 3; field++) begin
      check_reg(entry_address(3, 63, field));
      check_reg(entry_address(0, 2, field));
      check_reg(entry_address(0, 5, field));
    end
    check_table_state();
    foreach (rewrite_indexes[position]) check_counter(rewrite_indexes[position]);
  endtask

  // +test=regmap
  int          counter_spots [4] = '{0, 1, 256, 511};
  int          broadcast_tiles [4] = '{0, 3, 7, 8};
  logic [15:0] unmapped [6] = '{16'h0005, 16'h0FFF, 16'h2801, 16'h3200, 16'h4000, 16'hFFFF};

  task automatic test_regmap();
    logic [31:0] data;
    int          spots [2][2] = '{'{0, 0}, '{5, 63}};

    expect_reg(16'h0000, ID_VALUE);
    expect_reg(16'h0001, tile_entries);
    expect_reg(16'h0002, 32'h0);
    expect_reg(16'h0003, 32'h0);
    expect_reg(16'h0004, 32'h0);

    // read-only registers keep their values
    write_reg(16'h0000, 32'h0);
    write_reg(16'h0001, 32'hFFFF_FFFF);
    write_reg(16'h0004, 32'hFFFF_FFFF);
    expect_reg(16'h0000, ID_VALUE);
    expect_reg(16'h0001, tile_entries);
    expect_reg(16'h0004, 32'h0);

    // every entry field, in single tiles
    foreach (spots[position]) begin
      write_reg(entry_address(spots[position][0], spots[position][1], 0), $urandom);
      write_reg(entry_address(spots[position][0], spots[position][1], 1), $urandom);
      write_reg(entry_address(spots[position][0], spots[position][1], 2), 32'h1);
      write_reg(entry_address(spots[position][0], spots[position][1], 3), 32'hFFFF_FFFF);
      for (int field = 0; field < 4; field++) check_reg(entry_address(spots[position][0], spots[position][1], field));
      write_reg(entry_address(spots[position][0], spots[position][1], 2), 32'hFFFF_FFFE);
      check_reg(entry_address(spots[position][0], spots[position][1], 2));
    end

    // all tiles at once, which read 0 at the broadcast address
    write_reg(16'h1800 + 16'(9 * 4), 32'h1357_9BDF);
    write_reg(16'h1800 + 16'(9 * 4) + 16'h1, 32'hFFFF_F000);
    foreach (broadcast_tiles[position]) begin
      for (int field = 0; field < 4; field++) check_reg(16'h1000 + 16'(broadcast_tiles[position]) * 16'h100 + 16'(9 * 4 + field));
    end

    // tiles 9 to 15 do not exist
    write_reg(16'h1900 + 16'(9 * 4), 32'hDEAD_BEEF);
    write_reg(16'h1F00 + 16'(9 * 4), 32'hDEAD_BEEF);
    expect_reg(16'h1900 + 16'(9 * 4), 32'h0);
    check_reg(entry_address(1, 9, 0));
    check_reg(entry_address(7, 9, 0));

    // next-hop halves: a staged low half is not stored until the upper half commits
    set_nexthop(7, 56'h12_3456_789A_BCDE);
    check_nexthop(7);
    write_reg(16'h2000 + 16'(7 * 2), 32'hCAFE_F00D);
    expect_reg(16'h2000 + 16'(7 * 2), 32'h789A_BCDE);
    write_reg(16'h2000 + 16'(7 * 2) + 16'h1, 32'hFF65_4321);
    check_nexthop(7);
    set_nexthop(511, {$urandom, $urandom});
    check_nexthop(511);
    set_nexthop(0, {$urandom, $urandom});
    check_nexthop(0);

    // the even addresses beside NH_HI_RAW are unmapped and leave the staged half alone
    write_reg(16'h2000 + 16'(7 * 2), 32'h5555_AAAA);
    write_reg(16'h2400 + 16'(7 * 2), 32'h1234_4321);
    expect_reg(16'h2400 + 16'(7 * 2), 32'h0);
    write_reg(16'h2000 + 16'(7 * 2) + 16'h1, 32'h0000_7777);
    check_nexthop(7);

    // raw check bits
    write_reg(16'h2000 + 16'(9 * 2), 32'h0BAD_F00D);
    write_reg(16'h2400 + 16'(9 * 2) + 16'h1, 32'hA5C0_FFEE);
    check_nexthop(9);
    check_reg(16'h2400 + 16'(9 * 2) + 16'h1);

    // counters
    foreach (counter_spots[position]) set_counter(counter_spots[position], $urandom);
    foreach (counter_spots[position]) check_counter(counter_spots[position]);

    // unmapped addresses read 0 and ignore writes
    foreach (unmapped[position]) begin
      write_reg(unmapped[position], 32'hFFFF_FFFF);
      expect_reg(unmapped[position], 32'h0);
    end
    check_nexthop(0);
    check_counter(0);
    check_counter(511);
    check_reg(16'h0002);

    // status registers: a corrected and an uncorrectable word, counted by lookups, then cleared
    set_entry(0, 12, 32'h0C0C_0C0C, 32'hFFFF_FFFF, 1'b1);
    set_entry(6, 13, 32'h0D0D_0D0D, 32'hFFFF_FFFF, 1'b1);
    set_counter(12, 32'h0);
    set_counter(6 * ENTRIES + 13, 32'h0);
    write_reg(16'h2000 + 16'(12 * 2), 32'h0000_0010);
    write_reg(16'h2400 + 16'(12 * 2) + 16'h1, {check_bits(56'h0), 24'h0});
    write_reg(16'h2000 + 16'((6 * ENTRIES + 13) * 2), 32'h0000_0003);
    write_reg(16'h2400 + 16'((6 * ENTRIES + 13) * 2) + 16'h1, {check_bits(56'h0), 24'h0});
    push_key(32'h0C0C_0C0C);
    push_key(32'h0D0D_0D0D);
    push_gap();
    push_key(32'h0C0C_0C0C);
    push_key(32'h0E0E_0E0E);
    drain();
    check_reg(16'h0002);
    check_reg(16'h0003);
    check_reg(16'h0004);
    write_reg(16'h0002, 32'h1);
    check_reg(16'h0002);
    check_reg(16'h0003);
    write_reg(16'h0003, 32'h0);
    check_reg(16'h0003);
    check_reg(16'h0004);
    check_counter(12);
    check_counter(6 * ENTRIES + 13);
  endtask

  // +test=core_reset
  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] value;

    standard_table();
    load_table();
    set_counter(300, 32'h1111_0000);
    full_pool();
    gap_pct = 25;
    traffic_mode = 1;
    wait_cycles(40);

    // mid-traffic with a counter write pending, rp_req held through the reset
    value = $urandom;
    fork
      write_reg(16'h3000 + 16'd300, value);
      begin
        @(posedge rp_req);
        repeat (2) @(posedge reg_clk);
        core_reset(60);
      end
    join
    wait_cycles(20);

    // an access and keys in the first cycle after the release
    fork
      core_reset(30);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        first_access();
      end
    join
    wait_cycles(40);
    check_counter(300);
    foreach (table_entries[position]) begin
      check_reg(entry_address(table_entries[position].tile, table_entries[position].entry, 2));
    end
    check_reg(entry_address(3, 63, 0));
    check_reg(entry_address(3, 63, 1));

    // back to hits
    revalidate_table();
    wait_cycles(60);

    // a one-cycle pulse just after an acknowledged entry write is not a reason to replay it
    for (int delay = 0; delay < 6; delay++) begin
      fork
        write_reg(entry_address(3, 63, 2), 32'h1);
        begin
          @(posedge rp_ack);
          repeat (delay) @(posedge clk);
          core_reset(1);
        end
      join
      wait_cycles(80);
      check_reg(entry_address(3, 63, 2));
      push_key(32'hC0A8_1234);
      wait_cycles(30);
    end

    // a read raised while the core is held in reset waits for it
    fork
      core_reset(50);
      begin
        wait (rst_n === 1'b0);
        check_counter(300);
      end
    join

    revalidate_table();
    wait_cycles(40);
    drain();
    check_table_state();
  endtask

  // +test=reg_reset
  task automatic test_reg_reset();
    logic [31:0] value;

    standard_table();
    load_table();
    set_counter(300, $urandom);
    set_counter(301, $urandom);
    full_pool();
    gap_pct = 20;
    traffic_mode = 1;

    // counter 5 cleared, then hit many times: a replay of that write after a reset would show
    set_counter(5, 32'h0);
    wait_cycles(800);
    reg_reset_assert();
    repeat (5) @(posedge reg_clk);
    reg_reset_release();
    wait_cycles(200);
    check_counter(301);

    // mid-traffic with an access pending and rp_req held through the reset, while lookups go on
    value = $urandom;
    fork
      write_reg(16'h3000 + 16'd301, value);
      begin
        @(posedge rp_req);
        @(posedge reg_clk);
        reg_reset_assert();
        repeat (10) @(posedge reg_clk);
        reg_reset_release();
      end
    join
    wait_cycles(30);

    // an access in the first cycle after the release
    fork
      begin
        reg_reset_assert();
        repeat (6) @(posedge reg_clk);
        reg_reset_release();
      end
      begin
        wait (reg_rst_n === 1'b0);
        wait (reg_rst_n === 1'b1);
        first_access();
      end
    join

    // a register-port reset in the acknowledge phase of a write and of a read, rp_req held through it
    wait_cycles(30);
    ack_phase_reset(1'b1, 1'b1, entry_address(7, 63, 2), 32'h0);
    expect_reg(entry_address(7, 63, 2), 32'h0);
    ack_phase_reset(1'b0, 1'b1, 16'h3000 + 16'd301, value);

    // the same with rp_req dropped while the reset is held, then an access in the first cycle after it
    ack_phase_reset(1'b1, 1'b0, entry_address(7, 63, 2), 32'h1);
    first_access(entry_address(7, 63, 2), 32'h1);
    ack_phase_reset(1'b0, 1'b0, entry_address(0, 5, 1), 32'hFF00_0000);
    first_access();

    wait_cycles(200);
    drain();
    check_counter(301);
    check_counter(300);
    check_table_state();
  endtask

  // The reset rises one reg_clk edge after rp_ack and lasts ten. A request held eight cycles
  // past rp_ack is still up when the reset clears rp_ack, and one held five is dropped during it.
  task automatic ack_phase_reset(input bit write, input bit held, input logic [15:0] address, input logic [31:0] data);
    int     repeats;
    longint release_cycle;
    repeats = rp_repeats;
    rp_hold = held ? 8 : 5;
    rp_again = held;
    fork
      begin
        if (write) write_reg(address, data);
        else expect_reg(address, data);
      end
      begin
        @(posedge rp_ack);
        reg_reset_assert();
        repeat (9) @(posedge reg_clk);
        reg_reset_release();
        release_cycle = reg_cycle;
      end
    join
    rp_hold = 0;
    rp_again = 1'b0;
    if (held && rp_repeats != repeats + 1) fail($sformatf("request to 0x%04h held through a reset was not repeated", address));
    if (held && rp_repeat_cycle - release_cycle > 1 + TAKE_AFTER_RESET + ACK_AFTER_TAKE) begin
      fail($sformatf("held request acknowledged %0d reg_clk cycles after the reset, over %0d",
                     rp_repeat_cycle - release_cycle, 1 + TAKE_AFTER_RESET + ACK_AFTER_TAKE));
    end
    if (!held && rp_repeats != repeats) fail($sformatf("request to 0x%04h dropped in a reset was repeated", address));
  endtask

  // +test=both_resets
  task automatic test_both_resets();
    logic [31:0] value;

    standard_table();
    load_table();
    set_counter(300, $urandom);
    full_pool();
    gap_pct = 20;
    traffic_mode = 1;
    wait_cycles(60);

    // each order twice: once with a write held through, once with a read in the first cycle after
    for (int round = 0; round < 4; round++) begin
      value = $urandom;
      fork
        begin
          if (round < 2) begin
            write_reg(16'h3000 + 16'd300, value);
          end else begin
            wait (rst_n === 1'b0 && reg_rst_n === 1'b0);
            wait (rst_n === 1'b1 && reg_rst_n === 1'b1);
            first_access();
          end
        end
        begin
          if (round < 2) begin
            @(posedge rp_req);
            @(posedge reg_clk);
          end
          fork
            core_reset_assert();
            reg_reset_assert();
          join
          repeat (8) @(posedge reg_clk);
          if (round % 2 == 0) begin
            core_reset_release();
            repeat (6) @(posedge reg_clk);
            reg_reset_release();
          end else begin
            reg_reset_release();
            repeat (6) @(posedge reg_clk);
            core_reset_release();
          end
        end
      join
      wait_cycles(30);
      check_counter(300);
      revalidate_table();
      wait_cycles(100);
    end
    drain();
    check_table_state();
  endtask

  // +test=virus: every entry of every tile matches, keys toggle every bit every cycle, all hit index 0
  task automatic test_virus();
    longint setup_cycles;
    longint first_result;
    longint last_result;
    longint results_before;
    real    window_start_ns;
    real    window_end_ns;

    // a mask of 0 matches every key, whatever the value holds
    for (int entry = 0; entry < tile_entries; entry++) begin
      write_reg(16'h1800 + 16'(entry * 4) + 16'h1, 32'h0);
      write_reg(16'h1800 + 16'(entry * 4) + 16'h2, 32'h1);
    end
    set_nexthop(0, {$urandom, $urandom});
    set_counter(0, 32'h0);
    wait_cycles(4);
    setup_cycles = cycle;

    results_before = results_seen;
    for (int lookup = 0; lookup < VIRUS_LOOKUPS; lookup++) begin
      key_item_t item;
      item.valid = 1'b1;
      item.tag = next_tag;
      item.address = lookup[0] ? ~virus_key : virus_key;
      item.first_vector = 1'b0;
      next_tag++;
      key_queue.push_back(item);
    end
    wait (results_seen > results_before);
    first_result = cycle;
    window_start_ns = $realtime;
    wait (key_queue.size() == 0);
    @(posedge clk);
    window_end_ns = $realtime;
    wait (results_seen == results_before + VIRUS_LOOKUPS);
    last_result = cycle;
    drain();
    check_counter(0);
    check_nexthop(0);
    if (hits_seen < VIRUS_LOOKUPS) fail("virus lookups did not all hit");

    $display("FIGURE latency_cycles %0d", latency_cycles);
    $display("FIGURE lookups_per_cycle_pct %0d", 100 * VIRUS_LOOKUPS / (last_result - first_result + 1));
    $display("FIGURE virus_window_start_ns %0.3f", window_start_ns);
    $display("FIGURE virus_window_end_ns %0.3f", window_end_ns);
    $display("FIGURE virus_setup_cycles %0d", setup_cycles);
    $display("FIGURE virus_total_cycles %0d", cycle);
    if (cycle >= VIRUS_LIMIT_CYCLES) fail($sformatf("virus run took %0d core cycles", cycle));
  endtask

  // +test=entries: every entry written field by field, then looked up at every compare bit
  localparam logic [31:0] HIGH_HALF = 32'hFFFF_0000;

  logic [31:0] entry_code [ENTRIES];

  function automatic logic [15:0] all_tiles_address(input int entry, input int field);
    return 16'h1800 + 16'(entry) * 16'h4 + 16'(field);
  endfunction

  task automatic push_spaced_key(input logic [31:0] address);
    if ($urandom_range(99) < 20) push_gap();
    push_key(address);
  endtask

  // the entry's value, each compared bit flipped alone, and every ignored bit flipped
  task automatic push_entry_keys(input int entry, input logic [31:0] mask);
    push_spaced_key(entry_code[entry] ^ ($urandom & ~mask));
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (mask[bit_index]) push_spaced_key(entry_code[entry] ^ (32'h1 << bit_index) ^ ($urandom & ~mask));
    end
    push_spaced_key(entry_code[entry] ^ ~mask);
  endtask

  function automatic int ignored_bit(input int entry);
    return (7 * entry + 3) % 32;
  endfunction

  task automatic test_entries();
    int          groups;
    int          entry;
    logic [31:0] reserved;

    // each half holds the entry number and its complement, so two entries differ in two bits of it
    for (int entry = 0; entry < tile_entries; entry++) begin
      entry_code[entry] = {~6'(entry), 4'($urandom), 6'(entry), 6'(entry), ~6'(entry), 3'($urandom), 1'b1};
    end
    groups = tile_entries / 8;
    unwritten_nexthop = 1'b1;

    // mask with one bit ignored, then value with bit 0 set, in all tiles while the entry is invalid: no key
    // may hit it
    for (int entry = 0; entry < tile_entries; entry++) begin
      write_reg(all_tiles_address(entry, 1), ~(32'h1 << ignored_bit(entry)));
      write_reg(all_tiles_address(entry, 0), entry_code[entry]);
    end
    for (int entry = 0; entry < tile_entries; entry++) push_spaced_key(entry_code[entry]);
    drain();

    // Every entry of every tile is in turn the only valid entry of its group. Tiles are made valid
    // from the last to the first, so each hit comes from the lowest valid tile and shows at the
    // result, and a core reset clears the valid bits before the next place in the group.
    for (int place = 0; place < 8; place++) begin
      for (int tile = TILES - 1; tile >= 0; tile--) begin
        for (int group = 0; group < groups; group++) begin
          entry = 8 * group + (tile + group + place) % 8;
          write_reg(entry_address(tile, entry, 2), 32'h1);
          push_gap();
          push_key(entry_code[entry]);
          push_spaced_key(entry_code[entry] ^ (32'h1 << ignored_bit(entry)));
          push_spaced_key(entry_code[entry] ^ (32'h1 << ((ignored_bit(entry) + 1 + $urandom_range(30)) % 32)));
        end
        push_spaced_key(32'hFFFF_FFFF);
        push_spaced_key(32'h0000_0000);
      end
      drain();
      core_reset(4);
      wait_cycles(12);
    end

    // every tile valid: the lower half flipped bit by bit, the upper half follows below
    for (int entry = 0; entry < tile_entries; entry++) write_reg(all_tiles_address(entry, 2), 32'h1);
    for (int entry = 0; entry < tile_entries; entry++) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) push_spaced_key(entry_code[entry] ^ (32'h1 << bit_index));
    end
    drain();

    // the upper half compared, and a reserved write with bit 0 clear after every mask
    for (int entry = 0; entry < tile_entries; entry++) begin
      write_reg(all_tiles_address(entry, 1), HIGH_HALF);
      reserved = {16'h0, 15'($urandom), 1'b0};
      write_reg(all_tiles_address(entry, 3), reserved);
      push_entry_keys(entry, HIGH_HALF);
    end
    drain();

    // read-back from each tile
    for (int tile = 0; tile < TILES; tile++) begin
      check_reg(entry_address(tile, 8 * tile + 1 + tile % 7, tile % 4));
      check_reg(entry_address(tile, 8 * tile + 7 - tile % 7, 2));
    end
    for (int entry = 0; entry < tile_entries; entry++) push_spaced_key(entry_code[entry] ^ ($urandom & ~HIGH_HALF));
    drain();

    // a core reset clears every valid bit and keeps values and masks
    core_reset(4);
    wait_cycles(12);
    for (int entry = 0; entry < tile_entries; entry++) push_spaced_key(entry_code[entry] ^ ($urandom & ~HIGH_HALF));
    drain();
    for (int group = 0; group < groups; group++) begin
      write_reg(all_tiles_address(8 * group + (8 - group) % 8, 2), 32'h1);
      push_entry_keys(8 * group + (8 - group) % 8, HIGH_HALF);
    end
    drain();
  endtask

  // watchdog
  longint watchdog_cycles = 60000;

  always @(negedge clk) begin
    if (cycle >= watchdog_cycles) fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, cycle));
  end

  initial begin
    #(200000.0);
    fail("watchdog: simulated time ran out");
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    xcheck_wide = $test$plusargs("xcheck");
    if (test_name == "virus") watchdog_cycles = VIRUS_LIMIT_CYCLES;
    start_up();
    case (test_name)
      "lookups": test_lookups();
      "counters": test_counters();
      "idle_bank": test_idle_bank();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "both_resets": test_both_resets();
      "rewrite": test_rewrite();
      "ecc": test_ecc();
      "counter_race": test_counter_race();
      "regmap": test_regmap();
      "entries": test_entries();
      "virus": test_virus();
      default: fail({"unknown test ", test_name});
    endcase
    drain();
    if (test_name == "lookups") $display("FIGURE latency_cycles %0d", latency_cycles);
    $display("%s: %0d keys, %0d results, %0d hits, %0d register accesses, %0d core cycles", test_name,
             keys_accepted, results_seen, hits_seen, rp_serial, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
