`timescale 1ns/1ps

module lpm_tile_tb;

  localparam int ENTRIES = 64;
  localparam int TRAFFIC_CYCLES = 6000;
  localparam int RESET_EVERY = 150;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        key_valid = 1'b0;
  logic [31:0] key_value = '0;
  logic        upd_write = 1'b0;
  logic [5:0]  upd_entry = '0;
  logic [1:0]  upd_field = '0;
  logic [31:0] upd_data = '0;
  logic [31:0] rbk_data;
  logic        hit_valid;
  logic        hit_found;
  logic [5:0]  hit_index;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;

  lpm_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .key_valid (key_valid),
    .key_value (key_value),
    .upd_write (upd_write),
    .upd_entry (upd_entry),
    .upd_field (upd_field),
    .upd_data  (upd_data),
    .rbk_data  (rbk_data),
    .hit_valid (hit_valid),
    .hit_found (hit_found),
    .hit_index (hit_index),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  lpm_tile_monitor u_monitor (
    .clk       (clk),
    .rst_n     (rst_n),
    .key_valid (key_valid),
    .key_value (key_value),
    .upd_write (upd_write),
    .upd_entry (upd_entry),
    .upd_field (upd_field),
    .upd_data  (upd_data),
    .rbk_data  (rbk_data),
    .hit_valid (hit_valid),
    .hit_found (hit_found),
    .hit_index (hit_index)
  );

  real period_ns = 0.889;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // entry codes differ in at least two bits, and masks run from /8 to /32
  logic [31:0] entry_code [ENTRIES];
  logic [31:0] entry_mask [ENTRIES];

  function automatic logic [31:0] prefix_mask(input int length);
    return ~(32'hFFFF_FFFF >> length);
  endfunction

  task automatic write_field(input int entry, input int field, input logic [31:0] data);
    @(negedge clk);
    upd_write = 1'b1;
    upd_entry = 6'(entry);
    upd_field = 2'(field);
    upd_data = data;
    @(negedge clk);
    upd_write = 1'b0;
    upd_entry = 6'($urandom);
    upd_field = 2'($urandom);
    upd_data = $urandom;
  endtask

  // one cycle of traffic: a key that hits, misses by one bit or is random, a field now and then
  task automatic traffic_cycle();
    int entry;
    entry = $urandom_range(ENTRIES - 1);
    key_valid = ($urandom_range(99) < 80);
    case ($urandom_range(3))
      0: key_value = $urandom;
      1: key_value = entry_code[entry] ^ (32'h1 << $urandom_range(31));
      default: key_value = entry_code[entry] | ($urandom & ~entry_mask[entry]);
    endcase
    upd_write = ($urandom_range(99) < 6);
    upd_entry = 6'($urandom);
    upd_field = 2'($urandom);
    upd_data = $urandom;
    if (upd_write && upd_field == 2'd0) upd_data = entry_code[upd_entry] ^ (32'h1 << $urandom_range(31));
    if (upd_write && upd_field == 2'd1) upd_data = prefix_mask(8 + $urandom_range(24));
    if (upd_write && upd_field == 2'd2) upd_data = ($urandom & 32'hFFFF_FFFE) | 32'($urandom_range(99) < 75);
    if (upd_write && upd_field == 2'd0) entry_code[upd_entry] = upd_data;
    if (upd_write && upd_field == 2'd1) entry_mask[upd_entry] = upd_data;
  endtask

  initial begin
    #(20000.0);
    $display("watchdog: simulated time ran out");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin
    string test_name;
    test_name = "ports";
    void'($value$plusargs("test=%s", test_name));
    if (test_name != "ports") begin
      $display("unknown test %s", test_name);
      $display("BENCH FAIL");
      $error("unknown test");
      $finish;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // every entry valid, read back field by field
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_code[entry] = {~6'(entry), 4'($urandom), 6'(entry), 6'(entry), ~6'(entry), 4'($urandom)};
      entry_mask[entry] = prefix_mask(8 + entry % 25);
      write_field(entry, 0, entry_code[entry]);
      write_field(entry, 1, entry_mask[entry]);
      write_field(entry, 2, 32'hFFFF_FFFF);
      write_field(entry, 3, 32'hFFFF_FFFF);
    end

    // traffic with field writes, and resets of one to three cycles while lookups are in flight
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      @(negedge clk);
      traffic_cycle();
      if (cycle % RESET_EVERY == RESET_EVERY - 1) begin
        rst_n = 1'b0;
        repeat ($urandom_range(2)) begin
          @(negedge clk);
          traffic_cycle();
        end
        @(negedge clk);
        traffic_cycle();
        rst_n = 1'b1;
        for (int entry = 0; entry < ENTRIES; entry += 3) begin
          @(negedge clk);
          traffic_cycle();
          upd_write = 1'b1;
          upd_entry = 6'(entry);
          upd_field = 2'd2;
          upd_data = 32'h1;
        end
      end
    end

    @(negedge clk);
    key_valid = 1'b0;
    upd_write = 1'b0;
    repeat (16) @(negedge clk);
    $display("ports: %0d traffic cycles on the tile's own ports", TRAFFIC_CYCLES);
    $display("BENCH PASS");
    $finish;
  end

endmodule
