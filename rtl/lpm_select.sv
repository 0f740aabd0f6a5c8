module lpm_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  tile_hit_valid,
  input  logic [7:0]  tile_hit_found,
  input  logic [47:0] tile_hit_index,
  output logic        sel_valid,
  output logic        sel_hit,
  output logic [8:0]  sel_index
);

  logic [7:0] found;
  logic       hit;
  logic [8:0] index;

  assign found = tile_hit_valid & tile_hit_found;
  assign hit = |found;

  // tile 0 has the highest priority
  always_comb begin
    index = 9'd0;
    for (int tile = 7; tile >= 0; tile--) begin
      if (found[tile]) begin
        index = {3'(tile), tile_hit_index[6*tile +: 6]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
      sel_hit <= 1'b0;
      sel_index <= 9'd0;
    end else begin
      sel_valid <= |tile_hit_valid;
      sel_hit <= hit;
      sel_index <= index;
    end
  end

endmodule
