module lpm_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sel_valid,
  input  logic         sel_hit,
  input  logic [8:0]   sel_index,
  input  logic         acc_req,
  input  logic         acc_we,
  input  logic [8:0]   acc_index,
  input  logic [31:0]  acc_wdata,
  output logic         acc_done,
  output logic [31:0]  acc_rdata,
  output logic [1:0]   ram_ren,
  output logic [13:0]  ram_raddr,
  output logic [1:0]   ram_wen,
  output logic [13:0]  ram_waddr,
  output logic [127:0] ram_wdata,
  output logic [127:0] ram_wmask,
  input  logic [127:0] ram_rdata
);

  logic        access_pending;
  logic        access_busy;
  logic        access_abandon;
  logic        access_finished;
  logic        access_accept;
  logic        access_bank;
  logic        access_write;
  logic [7:0]  access_number;
  logic [31:0] access_data;
  logic        access_clk;
  logic [1:0]  lookup_use;
  logic [1:0]  grant;
  logic [1:0]  complete;
  logic [31:0] result [2];
  logic        complete_any;
  logic        return_clk;

  // access request
  assign access_accept = acc_req & ~access_pending & ~access_busy & ~access_finished;

  lpm_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (access_accept),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_bank <= acc_index[8];
    access_number <= acc_index[7:0];
    access_write <= acc_we;
    access_data <= acc_wdata;
  end

  // access state
  // A request withdrawn after its slot still completes in the pipeline, but raises no acc_done,
  // and no new request is taken until then.
  assign complete_any = |complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_busy <= 1'b0;
      access_abandon <= 1'b0;
      access_finished <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      acc_done <= complete_any & acc_req & ~access_abandon;

      if (access_accept) begin
        access_pending <= 1'b1;
      end else if (|grant || !acc_req) begin
        access_pending <= 1'b0;
      end

      if (|grant) begin
        access_busy <= 1'b1;
      end else if (complete_any) begin
        access_busy <= 1'b0;
      end

      if (complete_any) begin
        access_abandon <= 1'b0;
      end else if (access_busy && !acc_req) begin
        access_abandon <= 1'b1;
      end

      if (complete_any && acc_req && !access_abandon) begin
        access_finished <= 1'b1;
      end else if (!acc_req) begin
        access_finished <= 1'b0;
      end
    end
  end

  // banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        stage1_valid;
    logic        stage1_access;
    logic [7:0]  stage1_number;
    logic        stage2_valid;
    logic        stage2_access;
    logic [7:0]  stage2_number;
    logic        stage2_writes;
    logic        forward1;
    logic        forward2;
    logic        forward3;
    logic [31:0] read_count;
    logic [31:0] base_count;
    logic [31:0] next_count;
    logic        history1_valid;
    logic        history2_valid;
    logic [7:0]  history1_number;
    logic [7:0]  history2_number;
    logic [31:0] history1_count;
    logic [31:0] history2_count;
    logic [31:0] history3_count;
    logic        capture_clk;
    logic        history1_clk;
    logic        history2_clk;
    logic        history3_clk;

    // slot and address mux
    assign lookup_use[bank] = sel_valid & sel_hit & (sel_index[8] == bank);
    assign grant[bank] = access_pending & (access_bank == bank) & ~lookup_use[bank];
    assign ram_ren[bank] = lookup_use[bank] | grant[bank];
    assign ram_raddr[7*bank +: 7] = lookup_use[bank] ? sel_index[7:1] : access_number[7:1];

    // read stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage1_valid <= 1'b0;
        stage1_access <= 1'b0;
      end else begin
        stage1_valid <= ram_ren[bank];
        stage1_access <= grant[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (ram_ren[bank]) begin
        stage1_number <= lookup_use[bank] ? sel_index[7:0] : access_number;
      end
    end

    // word capture
    lpm_clock_gate u_gate_capture (
      .clk         (clk),
      .enable      (stage1_valid),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      read_count <= stage1_number[0] ? ram_rdata[64*bank+32 +: 32] : ram_rdata[64*bank +: 32];
      stage2_number <= stage1_number;
    end

    // forwarding match, one cycle ahead of its use
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage2_valid <= 1'b0;
        stage2_access <= 1'b0;
        forward1 <= 1'b0;
        forward2 <= 1'b0;
        forward3 <= 1'b0;
      end else begin
        stage2_valid <= stage1_valid;
        stage2_access <= stage1_access;
        forward1 <= stage1_valid & stage2_writes & (stage2_number == stage1_number);
        forward2 <= stage1_valid & history1_valid & (history1_number == stage1_number);
        forward3 <= stage1_valid & history2_valid & (history2_number == stage1_number);
      end
    end

    // increment or replace
    assign stage2_writes = stage2_valid & (~stage2_access | access_write);

    always_comb begin
      if (forward1) begin
        base_count = history1_count;
      end else if (forward2) begin
        base_count = history2_count;
      end else if (forward3) begin
        base_count = history3_count;
      end else begin
        base_count = read_count;
      end
    end

    always_comb begin
      if (!stage2_access) begin
        next_count = base_count + 32'd1;
      end else if (access_write) begin
        next_count = access_data;
      end else begin
        next_count = base_count;
      end
    end

    assign complete[bank] = stage2_valid & stage2_access;
    assign result[bank] = next_count;

    // history, ages 1 to 3
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        history1_valid <= 1'b0;
        history2_valid <= 1'b0;
      end else begin
        history1_valid <= stage2_writes;
        history2_valid <= history1_valid;
      end
    end

    lpm_clock_gate u_gate_history1 (
      .clk         (clk),
      .enable      (stage2_writes),
      .test_enable (scan_en),
      .gated_clk   (history1_clk)
    );

    lpm_clock_gate u_gate_history2 (
      .clk         (clk),
      .enable      (history1_valid),
      .test_enable (scan_en),
      .gated_clk   (history2_clk)
    );

    lpm_clock_gate u_gate_history3 (
      .clk         (clk),
      .enable      (history2_valid),
      .test_enable (scan_en),
      .gated_clk   (history3_clk)
    );

    always_ff @(posedge history1_clk) begin
      history1_number <= stage2_number;
      history1_count <= next_count;
    end

    always_ff @(posedge history2_clk) begin
      history2_number <= history1_number;
      history2_count <= history1_count;
    end

    always_ff @(posedge history3_clk) begin
      history3_count <= history2_count;
    end

    // write port
    assign ram_wen[bank] = history1_valid;
    assign ram_waddr[7*bank +: 7] = history1_number[7:1];
    assign ram_wdata[64*bank +: 64] = {history1_count, history1_count};
    assign ram_wmask[64*bank +: 64] = history1_number[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  end

  // return register
  lpm_clock_gate u_gate_return (
    .clk         (clk),
    .enable      (complete_any),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    acc_rdata <= complete[1] ? result[1] : result[0];
  end

endmodule
