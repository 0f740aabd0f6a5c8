module lpm_tile_prio_enc #(
  parameter int ENTRIES = 64
) (
  input  logic               clk,
  input  logic               reset,
  input  logic [ENTRIES-1:0] match,
  input  logic               lookup_valid,
  output logic               hit_valid,
  output logic               hit_found,
  output logic [5:0]         hit_index
);

  localparam int GROUPS = ENTRIES / 8;

  // first level, groups of eight
  logic [GROUPS-1:0]      group_found_next;
  logic [GROUPS-1:0][2:0] group_index_next;
  logic [GROUPS-1:0]      group_found;
  logic [GROUPS-1:0][2:0] group_index;
  logic                   group_valid;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_found_next[group] = |match[8 * group +: 8];
      group_index_next[group] = 3'd0;
      for (int position = 7; position >= 0; position--) begin
        if (match[8 * group + position]) begin
          group_index_next[group] = 3'(position);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      group_found <= '0;
    end else begin
      group_valid <= lookup_valid;
      group_found <= group_found_next;
    end
  end

  always_ff @(posedge clk) begin
    group_index <= group_index_next;
  end

  // second level, lowest group wins
  logic       found_next;
  logic [5:0] index_next;

  always_comb begin
    found_next = |group_found;
    index_next = 6'd0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_found[group]) begin
        index_next = {3'(group), group_index[group]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_valid <= 1'b0;
      hit_found <= 1'b0;
      hit_index <= 6'd0;
    end else begin
      hit_valid <= group_valid;
      hit_found <= found_next;
      hit_index <= index_next;
    end
  end

endmodule
