module lpm_nexthop (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sel_valid,
  input  logic         sel_hit,
  input  logic [8:0]   sel_index,
  input  logic         acc_req,
  input  logic         acc_we,
  input  logic [10:0]  acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic         acc_done,
  output logic [31:0]  acc_rdata,
  output logic [55:0]  nh_data,
  output logic [31:0]  status_corrected,
  output logic [31:0]  status_uncorrected,
  output logic [31:0]  status_last_index,
  input  logic         status_clear_corrected,
  input  logic         status_clear_uncorrected,
  output logic [1:0]   ram_ce,
  output logic [1:0]   ram_we,
  output logic [15:0]  ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata
);

  logic        access_pending;
  logic        access_busy;
  logic        access_abandon;
  logic        access_finished;
  logic        access_accept;
  logic        access_needs_ram;
  logic        access_stage_low;
  logic        access_bank;
  logic        access_write;
  logic        access_upper;
  logic [7:0]  access_address;
  logic [63:0] access_word;
  logic [31:0] staged_low;
  logic [7:0]  encoded_check;
  logic        access_clk;
  logic        staged_clk;
  logic        access_stage1;
  logic        immediate;
  logic        complete;
  logic        return_clk;
  logic [63:0] access_read_word;
  logic [1:0]  lookup_use;
  logic [1:0]  grant;

  // access decode
  // NH_LO writes only stage the low half, and the unused NH_HI_RAW even addresses do nothing.
  assign access_accept = acc_req & ~access_pending & ~access_busy & ~access_finished;
  assign access_needs_ram = acc_addr[0] | (~acc_addr[10] & ~acc_we);
  assign access_stage_low = ~acc_addr[10] & ~acc_addr[0] & acc_we;
  assign immediate = access_accept & ~access_needs_ram;

  lpm_secded_enc u_encoder (
    .data  ({acc_wdata[23:0], staged_low}),
    .check (encoded_check)
  );

  lpm_clock_gate u_gate_staged (
    .clk         (clk),
    .enable      (access_accept & access_stage_low),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_low <= acc_wdata;
  end

  lpm_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (access_accept & access_needs_ram),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_bank <= acc_addr[9];
    access_address <= acc_addr[8:1];
    access_write <= acc_we;
    access_upper <= acc_addr[0];
    access_word <= {(acc_addr[10] ? acc_wdata[31:24] : encoded_check), acc_wdata[23:0], staged_low};
  end

  // access state
  // A request withdrawn after its slot still completes at the memory, but raises no acc_done,
  // and no new request is taken until then.
  assign complete = immediate | access_stage1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_busy <= 1'b0;
      access_abandon <= 1'b0;
      access_finished <= 1'b0;
      access_stage1 <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      acc_done <= complete & acc_req & ~access_abandon;
      access_stage1 <= |grant;

      if (access_accept && access_needs_ram) begin
        access_pending <= 1'b1;
      end else if (|grant || !acc_req) begin
        access_pending <= 1'b0;
      end

      if (|grant) begin
        access_busy <= 1'b1;
      end else if (access_stage1) begin
        access_busy <= 1'b0;
      end

      if (access_stage1) begin
        access_abandon <= 1'b0;
      end else if (access_busy && !acc_req) begin
        access_abandon <= 1'b1;
      end

      if (complete && acc_req && !access_abandon) begin
        access_finished <= 1'b1;
      end else if (!acc_req) begin
        access_finished <= 1'b0;
      end
    end
  end

  // return register
  lpm_clock_gate u_gate_return (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  assign access_read_word = access_bank ? ram_rdata[127:64] : ram_rdata[63:0];

  always_ff @(posedge return_clk) begin
    if (immediate) begin
      acc_rdata <= 32'd0;
    end else if (access_upper) begin
      acc_rdata <= access_read_word[63:32];
    end else begin
      acc_rdata <= access_read_word[31:0];
    end
  end

  // lookup pipeline
  logic        lookup1_valid;
  logic [8:0]  lookup1_index;
  logic        lookup2_valid;
  logic [8:0]  lookup2_index;
  logic [63:0] captured_word [2];
  logic [63:0] lookup_word;
  logic [55:0] decoded_data;
  logic        decoded_corrected;
  logic        decoded_uncorrectable;
  logic        event_corrected;
  logic        event_uncorrectable;
  logic [8:0]  event_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup1_valid <= 1'b0;
      lookup2_valid <= 1'b0;
    end else begin
      lookup1_valid <= sel_valid & sel_hit;
      lookup2_valid <= lookup1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_valid && sel_hit) begin
      lookup1_index <= sel_index;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup1_valid) begin
      lookup2_index <= lookup1_index;
    end
  end

  // banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        capture_clk;
    logic [63:0] word;

    // slot and address mux
    assign lookup_use[bank] = sel_valid & sel_hit & (sel_index[8] == bank);
    assign grant[bank] = access_pending & (access_bank == bank) & ~lookup_use[bank];
    assign ram_ce[bank] = lookup_use[bank] | grant[bank];
    assign ram_we[bank] = grant[bank] & access_write;
    assign ram_addr[8*bank +: 8] = lookup_use[bank] ? sel_index[7:0] : access_address;
    assign ram_wdata[64*bank +: 64] = access_word;

    // word capture
    lpm_clock_gate u_gate_capture (
      .clk         (clk),
      .enable      (lookup1_valid & (lookup1_index[8] == bank)),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      word <= ram_rdata[64*bank +: 64];
    end

    assign captured_word[bank] = word;
  end

  // check and correct
  assign lookup_word = lookup2_index[8] ? captured_word[1] : captured_word[0];

  lpm_secded_dec u_decoder (
    .word          (lookup_word),
    .data          (decoded_data),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  always_ff @(posedge clk) begin
    nh_data <= lookup2_valid ? decoded_data : 56'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_corrected <= 1'b0;
      event_uncorrectable <= 1'b0;
    end else begin
      event_corrected <= lookup2_valid & decoded_corrected;
      event_uncorrectable <= lookup2_valid & decoded_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup2_valid && decoded_uncorrectable) begin
      event_index <= lookup2_index;
    end
  end

  // status registers
  // A clear in the same cycle as an event is applied first, so that event is counted.
  logic corrected_clk;
  logic uncorrected_clk;

  lpm_clock_gate u_gate_corrected (
    .clk         (clk),
    .enable      (event_corrected | status_clear_corrected | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (corrected_clk)
  );

  lpm_clock_gate u_gate_uncorrected (
    .clk         (clk),
    .enable      (event_uncorrectable | status_clear_uncorrected | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (uncorrected_clk)
  );

  always_ff @(posedge corrected_clk) begin
    if (!rst_n) begin
      status_corrected <= 32'd0;
    end else if (status_clear_corrected) begin
      status_corrected <= {31'd0, event_corrected};
    end else if (event_corrected) begin
      status_corrected <= status_corrected + 32'd1;
    end
  end

  always_ff @(posedge uncorrected_clk) begin
    if (!rst_n) begin
      status_uncorrected <= 32'd0;
      status_last_index <= 32'd0;
    end else begin
      if (status_clear_uncorrected) begin
        status_uncorrected <= {31'd0, event_uncorrectable};
      end else if (event_uncorrectable) begin
        status_uncorrected <= status_uncorrected + 32'd1;
      end

      if (event_uncorrectable) begin
        status_last_index <= {1'b1, 22'd0, event_index};
      end else if (status_clear_uncorrected) begin
        status_last_index <= 32'd0;
      end
    end
  end

endmodule
