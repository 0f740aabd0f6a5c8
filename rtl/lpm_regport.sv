module lpm_regport #(
  parameter int ENTRIES = 64
) (
  input  logic        reg_clk,
  input  logic        reg_rst_n_sync,
  input  logic        clk,
  input  logic        core_rst_n_sync,
  input  logic        scan_en,

  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [15:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  output logic        upd_req,
  output logic        upd_we,
  output logic [3:0]  upd_tile,
  output logic [5:0]  upd_entry,
  output logic [1:0]  upd_field,
  output logic [31:0] upd_wdata,
  input  logic        upd_done,
  input  logic [31:0] upd_rdata,

  output logic        nh_req,
  output logic        nh_we,
  output logic [10:0] nh_addr,
  output logic [31:0] nh_wdata,
  input  logic        nh_done,
  input  logic [31:0] nh_rdata,

  output logic        cnt_req,
  output logic        cnt_we,
  output logic [8:0]  cnt_index,
  output logic [31:0] cnt_wdata,
  input  logic        cnt_done,
  input  logic [31:0] cnt_rdata,

  input  logic [31:0] status_corrected,
  input  logic [31:0] status_uncorrected,
  input  logic [31:0] status_last_index,
  output logic        status_clear_corrected,
  output logic        status_clear_uncorrected
);

  localparam logic [31:0] ID_VALUE = 32'h4C50_4D01;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_ENTRIES = 16'h0001;
  localparam logic [15:0] ADDR_ECC_CORRECTED = 16'h0002;
  localparam logic [15:0] ADDR_ECC_UNCORRECTED = 16'h0003;
  localparam logic [15:0] ADDR_ECC_LAST_INDEX = 16'h0004;
  localparam int BROADCAST_TILE = 8;

  // handshake levels, one per direction
  logic        req_level;
  logic        ack_level;
  logic        req_sync;
  logic        ack_sync;

  // hold state of both sides
  // Each hold crosses in the sense whose synchronizer reset value is safe: a core_run_sync
  // in reset reads as hold, and a reg_hold_sync in reset never releases the core side.
  logic        reg_hold;
  logic        core_run;
  logic        core_run_sync;
  logic        reg_hold_sync;
  logic        reg_hold_seen;
  logic        reg_reset_n_core;

  // register clock side
  logic        reg_start;
  logic        reg_finish;
  logic        held_clk;
  logic        rdata_clk;
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  // core clock side
  logic        take;
  logic        issue;
  logic        access_busy;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        ack_pending;
  logic        wait_update;
  logic        command_clk;
  logic        return_clk;
  logic        command_we;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;
  logic [31:0] return_data;
  logic        local_pending;
  logic        local_clk;
  logic [31:0] local_data;

  // decode results
  logic        select_entry;
  logic        select_nexthop;
  logic        select_counter;
  logic        select_local;
  logic [31:0] local_rdata;

  // synchronizers into reg_clk
  lpm_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n_sync),
    .d     (ack_level),
    .q     (ack_sync)
  );

  lpm_sync u_core_run_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n_sync),
    .d     (core_run),
    .q     (core_run_sync)
  );

  // register side hold
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_sync) begin
      reg_hold <= 1'b1;
    end else begin
      reg_hold <= ~core_run_sync;
    end
  end

  // register side handshake
  assign reg_start = ~reg_hold & core_run_sync & rp_req & ~rp_ack & ~ack_sync & ~req_level;
  assign reg_finish = ~reg_hold & core_run_sync & req_level & ack_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_sync) begin
      req_level <= 1'b0;
      rp_ack <= 1'b0;
    end else begin
      if (!core_run_sync) begin
        req_level <= 1'b0;
      end else if (reg_start) begin
        req_level <= 1'b1;
      end else if (reg_finish) begin
        req_level <= 1'b0;
      end

      if (reg_finish) begin
        rp_ack <= 1'b1;
      end else if (!rp_req) begin
        rp_ack <= 1'b0;
      end
    end
  end

  // held request fields
  lpm_clock_gate u_held_gate (
    .clk         (reg_clk),
    .enable      (reg_start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_we <= rp_we;
    held_addr <= rp_addr;
    held_wdata <= rp_wdata;
  end

  // read data to the requester
  lpm_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (reg_finish),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rp_rdata <= return_data;
  end

  // synchronizers into clk
  lpm_sync u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n_sync),
    .d     (req_level),
    .q     (req_sync)
  );

  lpm_sync u_reg_hold_sync (
    .clk   (clk),
    .rst_n (core_rst_n_sync),
    .d     (reg_hold),
    .q     (reg_hold_sync)
  );

  lpm_sync u_reg_reset_level_sync (
    .clk   (clk),
    .rst_n (core_rst_n_sync),
    .d     (reg_rst_n_sync),
    .q     (reg_reset_n_core)
  );

  // core side hold
  // The hold is released only after the register side has been seen in hold on two
  // consecutive cycles, so a request level dropped there has crossed before a new one is taken.
  always_ff @(posedge clk) begin
    if (!core_rst_n_sync) begin
      core_run <= 1'b0;
      reg_hold_seen <= 1'b0;
    end else begin
      reg_hold_seen <= ~core_run & reg_hold_sync;

      if (!reg_reset_n_core) begin
        core_run <= 1'b0;
      end else if (reg_hold_seen && reg_hold_sync) begin
        core_run <= 1'b1;
      end
    end
  end

  // command capture
  assign access_busy = issue | local_pending | wait_update | nh_req | cnt_req;
  assign take = core_run & req_sync & ~ack_level & ~ack_pending & ~access_busy;

  lpm_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_we <= held_we;
    command_addr <= held_addr;
    command_wdata <= held_wdata;
  end

  // address decode
  assign select_entry = command_addr[15:12] == 4'h1 && 32'(command_addr[11:8]) <= BROADCAST_TILE;
  assign select_nexthop = command_addr[15:11] == 5'b00100 && (!command_addr[10] || command_addr[0]);
  assign select_counter = command_addr[15:9] == 7'b0011000;
  assign select_local = ~select_entry & ~select_nexthop & ~select_counter;

  always_comb begin
    case (command_addr)
      ADDR_ID: local_rdata = ID_VALUE;
      ADDR_ENTRIES: local_rdata = 32'(ENTRIES);
      ADDR_ECC_CORRECTED: local_rdata = status_corrected;
      ADDR_ECC_UNCORRECTED: local_rdata = status_uncorrected;
      ADDR_ECC_LAST_INDEX: local_rdata = status_last_index;
      default: local_rdata = '0;
    endcase
  end

  // unit requests
  assign upd_we = command_we;
  assign upd_tile = command_addr[11:8];
  assign upd_entry = command_addr[7:2];
  assign upd_field = command_addr[1:0];
  assign upd_wdata = command_wdata;

  assign nh_we = command_we;
  assign nh_addr = command_addr[10:0];
  assign nh_wdata = command_wdata;

  assign cnt_we = command_we;
  assign cnt_index = command_addr[8:0];
  assign cnt_wdata = command_wdata;

  // Next-hop and counter requests are levels held until their done pulse. Dropping one during
  // a hold withdraws the access, and the unit then raises no done for it.
  always_ff @(posedge clk) begin
    if (!core_rst_n_sync) begin
      issue <= 1'b0;
      local_pending <= 1'b0;
      upd_req <= 1'b0;
      wait_update <= 1'b0;
      nh_req <= 1'b0;
      cnt_req <= 1'b0;
      status_clear_corrected <= 1'b0;
      status_clear_uncorrected <= 1'b0;
    end else begin
      issue <= take;
      local_pending <= issue & select_local;
      upd_req <= issue & core_run & select_entry;
      status_clear_corrected <= issue & core_run & command_we & (command_addr == ADDR_ECC_CORRECTED);
      status_clear_uncorrected <= issue & core_run & command_we & (command_addr == ADDR_ECC_UNCORRECTED);

      if (!core_run || upd_done) begin
        wait_update <= 1'b0;
      end else if (issue && select_entry) begin
        wait_update <= 1'b1;
      end

      if (!core_run || nh_done) begin
        nh_req <= 1'b0;
      end else if (issue && select_nexthop) begin
        nh_req <= 1'b1;
      end

      if (!core_run || cnt_done) begin
        cnt_req <= 1'b0;
      end else if (issue && select_counter) begin
        cnt_req <= 1'b1;
      end
    end
  end

  // completion
  lpm_clock_gate u_local_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (local_clk)
  );

  always_ff @(posedge local_clk) begin
    local_data <= local_rdata;
  end

  assign access_done = local_pending | (wait_update & upd_done) | (nh_req & nh_done) | (cnt_req & cnt_done);

  assign access_rdata = ({32{local_pending}} & local_data)
                      | ({32{wait_update}} & upd_rdata)
                      | ({32{nh_req}} & nh_rdata)
                      | ({32{cnt_req}} & cnt_rdata);

  lpm_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (access_done),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= access_rdata;
  end

  // acknowledge level
  always_ff @(posedge clk) begin
    if (!core_rst_n_sync) begin
      ack_pending <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      if (!core_run) begin
        ack_pending <= 1'b0;
      end else if (access_done) begin
        ack_pending <= 1'b1;
      end else begin
        ack_pending <= 1'b0;
      end

      if (!core_run) begin
        ack_level <= 1'b0;
      end else if (ack_pending && req_sync) begin
        ack_level <= 1'b1;
      end else if (!req_sync) begin
        ack_level <= 1'b0;
      end
    end
  end

endmodule
