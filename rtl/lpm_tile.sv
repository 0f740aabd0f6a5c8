module lpm_tile #(
  parameter int ENTRIES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        key_valid,
  input  logic [31:0] key_value,
  input  logic        upd_write,
  input  logic [5:0]  upd_entry,
  input  logic [1:0]  upd_field,
  input  logic [31:0] upd_data,
  output logic [31:0] rbk_data,
  output logic        hit_valid,
  output logic        hit_found,
  output logic [5:0]  hit_index,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // input registers
  logic        reset;
  logic        update_write;
  logic [5:0]  update_entry;
  logic [1:0]  update_field;
  logic [31:0] update_data;
  logic        update_clk;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
    update_write <= upd_write;
    update_entry <= upd_entry;
    update_field <= upd_field;
  end

  lpm_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (upd_write),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_data <= upd_data;
  end

  // key shift register
  logic [7:0][3:0] stage_key;
  logic            first_valid;
  logic            last_valid;

  lpm_tile_key_pipe u_key_pipe (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .key_valid   (key_valid),
    .key_value   (key_value),
    .stage_key   (stage_key),
    .first_valid (first_valid),
    .last_valid  (last_valid)
  );

  // entries
  logic [ENTRIES-1:0][31:0] value;
  logic [ENTRIES-1:0][31:0] mask;
  logic [ENTRIES-1:0]       entry_valid;

  lpm_tile_entries #(
    .ENTRIES (ENTRIES)
  ) u_entries (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .update_write (update_write),
    .update_entry (update_entry),
    .update_field (update_field),
    .update_data  (update_data),
    .value        (value),
    .mask         (mask),
    .valid        (entry_valid),
    .rbk_data     (rbk_data)
  );

  // compare stages
  logic [ENTRIES-1:0] match [0:8];

  assign match[0] = entry_valid & {ENTRIES{first_valid}};

  for (genvar stage = 1; stage <= 8; stage++) begin : compare
    logic [ENTRIES-1:0][3:0] value_nibble;
    logic [ENTRIES-1:0][3:0] mask_nibble;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : slice
      assign value_nibble[entry] = value[entry][35 - 4 * stage -: 4];
      assign mask_nibble[entry] = mask[entry][35 - 4 * stage -: 4];
    end

    lpm_tile_stage #(
      .ENTRIES (ENTRIES),
      .STAGE   (stage)
    ) u_stage (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .key_nibble   (stage_key[stage-1]),
      .value_nibble (value_nibble),
      .mask_nibble  (mask_nibble),
      .entry_valid  (entry_valid),
      .match_in     (match[stage-1]),
      .match_out    (match[stage])
    );
  end

  // priority encoder
  lpm_tile_prio_enc #(
    .ENTRIES (ENTRIES)
  ) u_prio_enc (
    .clk          (clk),
    .reset        (reset),
    .match        (match[8]),
    .lookup_valid (last_valid),
    .hit_valid    (hit_valid),
    .hit_found    (hit_found),
    .hit_index    (hit_index)
  );

  // scan chains are stitched after placement
  assign scan_out = 2'b00;

endmodule
