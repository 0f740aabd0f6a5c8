module castlebar_lpm (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        key_valid,
  input  logic [11:0] key_tag,
  input  logic [31:0] key_addr,

  output logic        res_valid,
  output logic        res_hit,
  output logic [11:0] res_tag,
  output logic [8:0]  res_index,
  output logic [55:0] res_nexthop,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [15:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  localparam int TILE_ENTRIES = 64;

  // resets
  logic         core_rst_n;
  logic         reg_rst_n_sync;

  // lookup path
  logic         in_valid;
  logic [11:0]  in_tag;
  logic [3:0]   col_key_valid;
  logic [127:0] col_key_value;
  logic [7:0]   tile_hit_valid;
  logic [7:0]   tile_hit_found;
  logic [47:0]  tile_hit_index;
  logic         sel_valid;
  logic         sel_hit;
  logic [8:0]   sel_index;
  logic [55:0]  nh_data;

  // update bus
  logic [7:0]   upd_write;
  logic [5:0]   upd_entry;
  logic [1:0]   upd_field;
  logic [31:0]  upd_data;
  logic [255:0] rbk_data;

  // register access requests
  logic         upd_req;
  logic         upd_we;
  logic [3:0]   upd_tile;
  logic [5:0]   upd_req_entry;
  logic [1:0]   upd_req_field;
  logic [31:0]  upd_wdata;
  logic         upd_done;
  logic [31:0]  upd_rdata;
  logic         nh_req;
  logic         nh_we;
  logic [10:0]  nh_addr;
  logic [31:0]  nh_wdata;
  logic         nh_done;
  logic [31:0]  nh_rdata;
  logic         cnt_req;
  logic         cnt_we;
  logic [8:0]   cnt_index;
  logic [31:0]  cnt_wdata;
  logic         cnt_done;
  logic [31:0]  cnt_rdata;
  logic [31:0]  status_corrected;
  logic [31:0]  status_uncorrected;
  logic [31:0]  status_last_index;
  logic         status_clear_corrected;
  logic         status_clear_uncorrected;

  // next-hop memory pins
  logic [1:0]   nh_ram_ce;
  logic [1:0]   nh_ram_we;
  logic [15:0]  nh_ram_addr;
  logic [127:0] nh_ram_wdata;
  logic [127:0] nh_ram_rdata;

  // counter memory pins
  logic [1:0]   cnt_ram_ren;
  logic [13:0]  cnt_ram_raddr;
  logic [1:0]   cnt_ram_wen;
  logic [13:0]  cnt_ram_waddr;
  logic [127:0] cnt_ram_wdata;
  logic [127:0] cnt_ram_wmask;
  logic [127:0] cnt_ram_rdata;

  // reset synchronizers
  lpm_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .rst_n_out (core_rst_n)
  );

  lpm_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .arst_n    (reg_rst_n),
    .rst_n_out (reg_rst_n_sync)
  );

  // key input and distribution
  lpm_key_dist u_key_dist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .key_valid     (key_valid),
    .key_tag       (key_tag),
    .key_addr      (key_addr),
    .in_valid      (in_valid),
    .in_tag        (in_tag),
    .col_key_valid (col_key_valid),
    .col_key_value (col_key_value)
  );

  // tiles
  lpm_tile u_tile0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .key_valid (col_key_valid[0]),
    .key_value (col_key_value[31:0]),
    .upd_write (upd_write[0]),
    .upd_entry (upd_entry),
    .upd_field (upd_field),
    .upd_data  (upd_data),
    .rbk_data  (rbk_data[31:0]),
    .hit_valid (tile_hit_valid[0]),
    .hit_found (tile_hit_found[0]),
    .hit_index (tile_hit_index[5:0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  lpm_tile u_tile1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .key_valid (col_key_valid[1]),
    .key_value (col_key_value[63:32]),
    .upd_write (upd_write[1]),
    .upd_entry (upd_entry),
    .upd_field (upd_field),
    .upd_data  (upd_data),
    .rbk_data  (rbk_data[63:32]),
    .hit_valid (tile_hit_valid[1]),
    .hit_found (tile_hit_found[1]),
    .hit_index (tile_hit_index[11:6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  lpm_tile u_tile2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .key_valid (col_key_valid[2]),
    .key_value (col_key_value[95:64]),
    .upd_write (upd_write[2]),
    .upd_entry (upd_entry),
    .upd_field (upd_field),
    .upd_data  (upd_data),
    .rbk_data  (rbk_data[95:64]),
    .hit_valid (tile_hit_valid[2]),
    .hit_found (tile_hit_found[2]),
    .hit_index (tile_hit_index[17:12]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  lpm_tile u_tile3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .key_valid (col_key_valid[3]),
    .key_value (col_key_value[127:96]),
    .upd_write (upd_write[3]),
    .upd_entry (upd_entry),
    .upd_field (upd_field),
    .upd_data  (upd_data),
    .rbk_data  (rbk_data[127:96]),
    .hit_valid (tile_hit_valid[3]),
    .hit_found (tile_hit_found[3]),
    .hit_index (tile_hit_index[23:18]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  lpm_tile u_tile4 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .key_valid (col_key_valid[0]),
    .key_value (col_key_value[31:0]),
    .upd_write (upd_write[4]),
    .upd_entry (upd_entry),
    .upd_field (upd_field),
    .upd_data  (upd_data),
    .rbk_data  (rbk_data[159:128]),
    .hit_valid (tile_hit_valid[4]),
    .hit_found (tile_hit_found[4]),
    .hit_index (tile_hit_index[29:24]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8])
  );

  lpm_tile u_tile5 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .key_valid (col_key_valid[1]),
    .key_value (col_key_value[63:32]),
    .upd_write (upd_write[5]),
    .upd_entry (upd_entry),
    .upd_field (upd_field),
    .upd_data  (upd_data),
    .rbk_data  (rbk_data[191:160]),
    .hit_valid (tile_hit_valid[5]),
    .hit_found (tile_hit_found[5]),
    .hit_index (tile_hit_index[35:30]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:10]),
    .scan_out  (scan_out[11:10])
  );

  lpm_tile u_tile6 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .key_valid (col_key_valid[2]),
    .key_value (col_key_value[95:64]),
    .upd_write (upd_write[6]),
    .upd_entry (upd_entry),
    .upd_field (upd_field),
    .upd_data  (upd_data),
    .rbk_data  (rbk_data[223:192]),
    .hit_valid (tile_hit_valid[6]),
    .hit_found (tile_hit_found[6]),
    .hit_index (tile_hit_index[41:36]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[13:12]),
    .scan_out  (scan_out[13:12])
  );

  lpm_tile u_tile7 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .key_valid (col_key_valid[3]),
    .key_value (col_key_value[127:96]),
    .upd_write (upd_write[7]),
    .upd_entry (upd_entry),
    .upd_field (upd_field),
    .upd_data  (upd_data),
    .rbk_data  (rbk_data[255:224]),
    .hit_valid (tile_hit_valid[7]),
    .hit_found (tile_hit_found[7]),
    .hit_index (tile_hit_index[47:42]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:14]),
    .scan_out  (scan_out[15:14])
  );

  // tile chains only; the top's own chains are stitched in the layout
  assign scan_out[17:16] = 2'b00;

  // eight-way select
  lpm_select u_select (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_hit_valid (tile_hit_valid),
    .tile_hit_found (tile_hit_found),
    .tile_hit_index (tile_hit_index),
    .sel_valid      (sel_valid),
    .sel_hit        (sel_hit),
    .sel_index      (sel_index)
  );

  // next-hop table
  lpm_nexthop u_nexthop (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .sel_valid                (sel_valid),
    .sel_hit                  (sel_hit),
    .sel_index                (sel_index),
    .acc_req                  (nh_req),
    .acc_we                   (nh_we),
    .acc_addr                 (nh_addr),
    .acc_wdata                (nh_wdata),
    .acc_done                 (nh_done),
    .acc_rdata                (nh_rdata),
    .nh_data                  (nh_data),
    .status_corrected         (status_corrected),
    .status_uncorrected       (status_uncorrected),
    .status_last_index        (status_last_index),
    .status_clear_corrected   (status_clear_corrected),
    .status_clear_uncorrected (status_clear_uncorrected),
    .ram_ce                   (nh_ram_ce),
    .ram_we                   (nh_ram_we),
    .ram_addr                 (nh_ram_addr),
    .ram_wdata                (nh_ram_wdata),
    .ram_rdata                (nh_ram_rdata)
  );

  lpm_sram_nexthop u_nh_ram0 (
    .clk   (clk),
    .ce    (nh_ram_ce[0]),
    .we    (nh_ram_we[0]),
    .addr  (nh_ram_addr[7:0]),
    .wdata (nh_ram_wdata[63:0]),
    .rdata (nh_ram_rdata[63:0])
  );

  lpm_sram_nexthop u_nh_ram1 (
    .clk   (clk),
    .ce    (nh_ram_ce[1]),
    .we    (nh_ram_we[1]),
    .addr  (nh_ram_addr[15:8]),
    .wdata (nh_ram_wdata[127:64]),
    .rdata (nh_ram_rdata[127:64])
  );

  // hit counters
  lpm_counters u_counters (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .sel_valid (sel_valid),
    .sel_hit   (sel_hit),
    .sel_index (sel_index),
    .acc_req   (cnt_req),
    .acc_we    (cnt_we),
    .acc_index (cnt_index),
    .acc_wdata (cnt_wdata),
    .acc_done  (cnt_done),
    .acc_rdata (cnt_rdata),
    .ram_ren   (cnt_ram_ren),
    .ram_raddr (cnt_ram_raddr),
    .ram_wen   (cnt_ram_wen),
    .ram_waddr (cnt_ram_waddr),
    .ram_wdata (cnt_ram_wdata),
    .ram_wmask (cnt_ram_wmask),
    .ram_rdata (cnt_ram_rdata)
  );

  lpm_sram_counter u_cnt_ram0 (
    .clk   (clk),
    .ren   (cnt_ram_ren[0]),
    .raddr (cnt_ram_raddr[6:0]),
    .rdata (cnt_ram_rdata[63:0]),
    .wen   (cnt_ram_wen[0]),
    .waddr (cnt_ram_waddr[6:0]),
    .wdata (cnt_ram_wdata[63:0]),
    .wmask (cnt_ram_wmask[63:0])
  );

  lpm_sram_counter u_cnt_ram1 (
    .clk   (clk),
    .ren   (cnt_ram_ren[1]),
    .raddr (cnt_ram_raddr[13:7]),
    .rdata (cnt_ram_rdata[127:64]),
    .wen   (cnt_ram_wen[1]),
    .waddr (cnt_ram_waddr[13:7]),
    .wdata (cnt_ram_wdata[127:64]),
    .wmask (cnt_ram_wmask[127:64])
  );

  // entry update and read-back
  lpm_update_dist u_update_dist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .req       (upd_req),
    .we        (upd_we),
    .tile      (upd_tile),
    .entry     (upd_req_entry),
    .field     (upd_req_field),
    .wdata     (upd_wdata),
    .done      (upd_done),
    .rdata     (upd_rdata),
    .upd_write (upd_write),
    .upd_entry (upd_entry),
    .upd_field (upd_field),
    .upd_data  (upd_data),
    .rbk_data  (rbk_data)
  );

  // register port
  lpm_regport #(
    .ENTRIES (TILE_ENTRIES)
  ) u_regport (
    .reg_clk                  (reg_clk),
    .reg_rst_n_sync           (reg_rst_n_sync),
    .clk                      (clk),
    .core_rst_n_sync          (core_rst_n),
    .scan_en                  (scan_en),
    .rp_req                   (rp_req),
    .rp_we                    (rp_we),
    .rp_addr                  (rp_addr),
    .rp_wdata                 (rp_wdata),
    .rp_ack                   (rp_ack),
    .rp_rdata                 (rp_rdata),
    .upd_req                  (upd_req),
    .upd_we                   (upd_we),
    .upd_tile                 (upd_tile),
    .upd_entry                (upd_req_entry),
    .upd_field                (upd_req_field),
    .upd_wdata                (upd_wdata),
    .upd_done                 (upd_done),
    .upd_rdata                (upd_rdata),
    .nh_req                   (nh_req),
    .nh_we                    (nh_we),
    .nh_addr                  (nh_addr),
    .nh_wdata                 (nh_wdata),
    .nh_done                  (nh_done),
    .nh_rdata                 (nh_rdata),
    .cnt_req                  (cnt_req),
    .cnt_we                   (cnt_we),
    .cnt_index                (cnt_index),
    .cnt_wdata                (cnt_wdata),
    .cnt_done                 (cnt_done),
    .cnt_rdata                (cnt_rdata),
    .status_corrected         (status_corrected),
    .status_uncorrected       (status_uncorrected),
    .status_last_index        (status_last_index),
    .status_clear_corrected   (status_clear_corrected),
    .status_clear_uncorrected (status_clear_uncorrected)
  );

  // result output
  lpm_result u_result (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_tag      (in_tag),
    .sel_valid   (sel_valid),
    .sel_hit     (sel_hit),
    .sel_index   (sel_index),
    .nh_data     (nh_data),
    .res_valid   (res_valid),
    .res_tag     (res_tag),
    .res_hit     (res_hit),
    .res_index   (res_index),
    .res_nexthop (res_nexthop)
  );

endmodule
