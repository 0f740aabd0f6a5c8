`timescale 1ns/1ps

module lpm_tile_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        key_valid,
  input logic [31:0] key_value,
  input logic        upd_write,
  input logic [5:0]  upd_entry,
  input logic [1:0]  upd_field,
  input logic [31:0] upd_data,
  input logic [31:0] rbk_data,
  input logic        hit_valid,
  input logic        hit_found,
  input logic [5:0]  hit_index
);

  localparam int ENTRIES = 64;
  localparam int STAGES = 8;

  typedef bit [ENTRIES-1:0] entry_set_t;

  // entry fields; a field never written is unknown
  logic [31:0] value [ENTRIES];
  logic [31:0] mask [ENTRIES];
  entry_set_t  value_known = '0;
  entry_set_t  mask_known = '0;
  entry_set_t  valid = '0;
  entry_set_t  valid_known = '0;

  // entries whose nibble of stage s surely or possibly matches each key nibble
  entry_set_t  sure_table [STAGES][16];
  entry_set_t  maybe_table [STAGES][16];

  initial begin
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int nibble = 0; nibble < 16; nibble++) begin
        sure_table[stage][nibble] = '0;
        maybe_table[stage][nibble] = '1;
      end
    end
  end

  function automatic void update_tables(input int entry);
    logic [3:0] value_nibble;
    logic [3:0] mask_nibble;
    bit         sure;
    bit         maybe;
    for (int stage = 0; stage < STAGES; stage++) begin
      value_nibble = 4'(value[entry] >> (28 - 4 * stage));
      mask_nibble = 4'(mask[entry] >> (28 - 4 * stage));
      for (int nibble = 0; nibble < 16; nibble++) begin
        sure = 1'b0;
        maybe = 1'b1;
        if (mask_known[entry] && mask_nibble == 4'h0) begin
          sure = 1'b1;
        end else if (mask_known[entry] && value_known[entry]) begin
          sure = ((4'(nibble) ^ value_nibble) & mask_nibble) == 4'h0;
          maybe = sure;
        end
        sure_table[stage][nibble][entry] = sure;
        maybe_table[stage][nibble][entry] = maybe;
      end
    end
  endfunction

  // pipeline of the specified timing: key register, compare stages 1 to 8, encoder, output
  bit          live [STAGES+1];
  logic [31:0] key [STAGES+1];
  entry_set_t  sure_match [STAGES+1];
  entry_set_t  maybe_match [STAGES+1];
  bit          group_live = 1'b0;
  entry_set_t  group_sure = '0;
  entry_set_t  group_maybe = '0;
  bit          out_live = 1'b0;
  entry_set_t  out_sure = '0;
  entry_set_t  out_maybe = '0;

  // inputs sampled at the last edge
  logic        rst_n_last = 1'bx;
  logic        write_last = 1'b0;
  logic [5:0]  entry_last = 'x;
  logic [1:0]  field_last = 'x;
  logic [31:0] data_last = 'x;

  bit          armed = 1'b0;
  bit          readback_known = 1'b0;
  logic [31:0] readback = '0;

  initial begin
    for (int stage = 0; stage <= STAGES; stage++) begin
      live[stage] = 1'b0;
      key[stage] = '0;
      sure_match[stage] = '0;
      maybe_match[stage] = '0;
    end
  end

  function automatic void fail(input string message);
    $display("mismatch at %0.3f ns at the ports of %m: %s", $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  function automatic int lowest(input entry_set_t entries);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entries[entry]) return entry;
    end
    return -1;
  endfunction

  // the outputs registered at the last edge
  function automatic void check_outputs();
    int sure_first;
    int maybe_first;
    if ($isunknown({hit_valid, hit_found, hit_index})) begin
      fail($sformatf("hit_valid %b hit_found %b hit_index %b after reset", hit_valid, hit_found, hit_index));
    end
    if (readback_known && rbk_data !== readback) begin
      fail($sformatf("rbk_data 0x%08h, expected 0x%08h", rbk_data, readback));
    end
    if (hit_valid !== out_live) begin
      fail($sformatf("hit_valid %b, expected %b", hit_valid, out_live));
    end
    if (!hit_found && hit_index != 6'd0) fail($sformatf("hit_index %0d without hit_found", hit_index));
    if (!out_live) begin
      if (hit_found) fail("hit_found without hit_valid");
      return;
    end
    sure_first = lowest(out_sure);
    maybe_first = lowest(out_maybe);
    if (maybe_first < 0 && hit_found) fail($sformatf("hit_found with index %0d, expected no match", hit_index));
    if (sure_first >= 0 && sure_first == maybe_first && (!hit_found || int'(hit_index) != sure_first)) begin
      fail($sformatf("hit_found %b index %0d, expected entry %0d", hit_found, hit_index, sure_first));
    end
    if (hit_found && (!out_maybe[hit_index] || (sure_first >= 0 && int'(hit_index) > sure_first))) begin
      fail($sformatf("hit at entry %0d, which cannot be the lowest match", hit_index));
    end
    if (!hit_found && sure_first >= 0) fail($sformatf("no hit_found, expected entry %0d", sure_first));
  endfunction

  // the coming edge, with the inputs it samples
  function automatic void step();
    bit         reset;
    logic [3:0] nibble;
    reset = (rst_n_last === 1'b0);

    // read-back of the field named at the last edge, before its write
    readback_known = 1'b0;
    readback = '0;
    if (!$isunknown({entry_last, field_last})) begin
      case (field_last)
        2'd0: begin
          readback_known = value_known[entry_last];
          readback = value[entry_last];
        end
        2'd1: begin
          readback_known = mask_known[entry_last];
          readback = mask[entry_last];
        end
        2'd2: begin
          readback_known = valid_known[entry_last];
          readback = {31'h0, valid[entry_last]};
        end
        default: readback_known = 1'b1;
      endcase
    end

    if (reset) begin
      out_live = 1'b0;
      group_live = 1'b0;
      for (int stage = 0; stage <= STAGES; stage++) begin
        live[stage] = 1'b0;
        sure_match[stage] = '0;
        maybe_match[stage] = '0;
      end
      valid = '0;
      valid_known = '1;
      armed = 1'b1;
    end else begin
      out_live = group_live;
      out_sure = group_sure;
      out_maybe = group_maybe;
      group_live = live[STAGES];
      group_sure = sure_match[STAGES];
      group_maybe = maybe_match[STAGES];

      // stage s compares key bits [35-4s:32-4s]; valid is used at stages 1 and 8
      for (int stage = STAGES; stage >= 1; stage--) begin
        nibble = 4'(key[stage-1] >> (32 - 4 * stage));
        if (stage == 1) begin
          sure_match[1] = live[0] ? (valid & valid_known & sure_table[0][nibble]) : '0;
          maybe_match[1] = live[0] ? ((valid | ~valid_known) & maybe_table[0][nibble]) : '0;
        end else begin
          sure_match[stage] = sure_match[stage-1] & sure_table[stage-1][nibble];
          maybe_match[stage] = maybe_match[stage-1] & maybe_table[stage-1][nibble];
        end
        if (stage == STAGES) begin
          sure_match[stage] &= valid & valid_known;
          maybe_match[stage] &= valid | ~valid_known;
        end
        live[stage] = live[stage-1];
        key[stage] = key[stage-1];
      end

      // the update sampled at the last edge
      if (write_last === 1'b1 && !$isunknown({entry_last, field_last})) begin
        case (field_last)
          2'd0: begin
            value[entry_last] = data_last;
            value_known[entry_last] = !$isunknown(data_last);
            update_tables(int'(entry_last));
          end
          2'd1: begin
            mask[entry_last] = data_last;
            mask_known[entry_last] = !$isunknown(data_last);
            update_tables(int'(entry_last));
          end
          2'd2: begin
            valid[entry_last] = data_last[0];
            valid_known[entry_last] = !$isunknown(data_last[0]);
          end
          default: ;
        endcase
      end
    end

    live[0] = !reset && key_valid === 1'b1;
    key[0] = key_value;
    rst_n_last = rst_n;
    write_last = upd_write;
    entry_last = upd_entry;
    field_last = upd_field;
    data_last = upd_data;
  endfunction

  // the tile's inputs come from flops of the same clock, so both they and the outputs are
  // stable at the falling edge
  always @(negedge clk) begin
    if (armed) check_outputs();
    step();
  end

endmodule
