module lpm_update_dist (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          req,
  input  logic          we,
  input  logic [3:0]    tile,
  input  logic [5:0]    entry,
  input  logic [1:0]    field,
  input  logic [31:0]   wdata,
  output logic          done,
  output logic [31:0]   rdata,
  output logic [7:0]    upd_write,
  output logic [5:0]    upd_entry,
  output logic [1:0]    upd_field,
  output logic [31:0]   upd_data,
  input  logic [255:0]  rbk_data
);

  localparam int TILES = 8;
  localparam int BROADCAST_TILE = 8;
  localparam int DONE_LATENCY = 4;

  logic [7:0]              write_strobe;
  logic                    request_clk;
  logic [3:0]              request_tile;
  logic [2:0]              readback_tile;
  logic                    readback_enable;
  logic [DONE_LATENCY-1:0] request_delay;
  logic [1:0]              tile_valid_delay;
  logic [31:0]             readback_data;

  // tile write strobes
  always_comb begin
    write_strobe = '0;
    for (int index = 0; index < TILES; index++) begin
      if (32'(tile) == index || 32'(tile) == BROADCAST_TILE) begin
        write_strobe[index] = req & we;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_write <= '0;
    end else begin
      upd_write <= write_strobe;
    end
  end

  // update bus fields
  lpm_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (req),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_tile <= tile;
    upd_entry <= entry;
    upd_field <= field;
    upd_data <= wdata;
  end

  // request timing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_delay <= '0;
      tile_valid_delay <= '0;
    end else begin
      request_delay <= {request_delay[DONE_LATENCY-2:0], req};
      tile_valid_delay <= {tile_valid_delay[0], 32'(request_tile) < TILES};
    end
  end

  // read-back select
  always_ff @(posedge clk) begin
    readback_tile <= request_tile[2:0];
  end

  assign readback_enable = tile_valid_delay[1];

  always_comb begin
    readback_data = '0;
    for (int index = 0; index < TILES; index++) begin
      if (32'(readback_tile) == index && readback_enable) begin
        readback_data = rbk_data[32*index +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    rdata <= readback_data;
  end

  assign done = request_delay[DONE_LATENCY-1];

endmodule
