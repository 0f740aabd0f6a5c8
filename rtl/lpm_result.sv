module lpm_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [11:0] in_tag,
  input  logic        sel_valid,
  input  logic        sel_hit,
  input  logic [8:0]  sel_index,
  input  logic [55:0] nh_data,
  output logic        res_valid,
  output logic [11:0] res_tag,
  output logic        res_hit,
  output logic [8:0]  res_index,
  output logic [55:0] res_nexthop
);

  localparam int TAG_STAGES = 16;

  logic [TAG_STAGES:0] tag_valid;
  logic [11:0]         tag_line [TAG_STAGES+1];
  logic [2:0]          hit_line;
  logic [8:0]          index_line [3];

  // tag delay line, K1 to K16
  assign tag_valid[0] = in_valid;
  assign tag_line[0] = in_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid[TAG_STAGES:1] <= '0;
    end else begin
      tag_valid[TAG_STAGES:1] <= tag_valid[TAG_STAGES-1:0];
    end
  end

  for (genvar stage = 1; stage <= TAG_STAGES; stage++) begin : g_tag
    logic        stage_clk;
    logic [11:0] stage_tag;

    lpm_clock_gate u_gate_tag (
      .clk         (clk),
      .enable      (tag_valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_tag <= tag_line[stage-1];
    end

    assign tag_line[stage] = stage_tag;
  end

  // hit and index, K14 to K16
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_line <= 3'd0;
    end else begin
      hit_line <= {hit_line[1:0], sel_valid & sel_hit};
    end
  end

  always_ff @(posedge clk) begin
    if (sel_valid && sel_hit) begin
      index_line[0] <= sel_index;
    end
    if (hit_line[0]) begin
      index_line[1] <= index_line[0];
    end
    if (hit_line[1]) begin
      index_line[2] <= index_line[1];
    end
  end

  // output register, K17
  // every field reads 0 in a cycle without a result, so the outputs are known
  // from reset on and a miss leaves no stale index, tag or next hop behind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_tag <= 12'd0;
      res_hit <= 1'b0;
      res_index <= 9'd0;
      res_nexthop <= 56'd0;
    end else begin
      res_valid <= tag_valid[TAG_STAGES];
      res_tag <= tag_valid[TAG_STAGES] ? tag_line[TAG_STAGES] : 12'd0;
      res_hit <= hit_line[2];
      res_index <= hit_line[2] ? index_line[2] : 9'd0;
      res_nexthop <= hit_line[2] ? nh_data : 56'd0;
    end
  end

endmodule
