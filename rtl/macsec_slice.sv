module macsec_slice
  import macsec_pkg::*;
#(
  parameter int ROB_DEPTH = 59
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [2:0]          slice_id,

  input  logic [DIN_W-1:0]    din_data,
  input  logic                din_valid,
  output logic                din_ready,

  output logic [DOUT_W-1:0]   dout_data,
  output logic                dout_valid,
  input  logic                dout_credit,

  output logic                pnreq_valid,
  output logic [2:0]          pnreq_bank,
  output logic [ROW_W-1:0]    pnreq_row,
  output logic                pnreq_xpn,
  output logic                pnreq_read,
  output logic [TAG_W-1:0]    pnreq_tag,
  input  logic [7:0]          pnreq_credit,

  input  logic                pnrsp_valid,
  input  logic [TAG_W-1:0]    pnrsp_tag,
  input  logic [PN_W-1:0]     pnrsp_pn,
  input  logic                pnrsp_rekey,
  input  logic                pnrsp_exhausted,

  input  logic                bankreq_valid,
  input  logic [ROW_W-1:0]    bankreq_row,
  input  logic                bankreq_xpn,
  input  logic                bankreq_read,
  input  logic [TAG_W-1:0]    bankreq_tag,

  output logic                bankrsp_valid,
  output logic [TAG_W-1:0]    bankrsp_tag,
  output logic [PN_W-1:0]     bankrsp_pn,
  output logic                bankrsp_rekey,
  output logic                bankrsp_exhausted,

  output logic                cfgup_valid,
  output logic                cfgup_last,
  output logic [31:0]         cfgup_data,
  input  logic                cfgup_ready,

  input  logic                cfgbc_valid,
  input  logic [2:0]          cfgbc_src,
  input  logic [1:0]          cfgbc_table,
  input  logic [9:0]          cfgbc_addr,
  input  logic [127:0]        cfgbc_data,

  input  logic                bist_hold,
  output logic                bist_idle,
  input  logic                bist_run,
  output logic                bist_done,
  output logic [5:0]          bist_fail,

  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // the reset is registered once beside its pin, so no path runs from rst_n
  // into the logic
  logic                local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // BIST and table clear
  logic                accept_enable;
  logic                traffic_idle;
  logic                sram_run;
  logic [5:0]          sram_clear;
  logic [5:0]          sram_done;
  logic [5:0]          sram_fail;

  slice_bist_ctrl u_bist_ctrl (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .bist_hold      (bist_hold),
    .bist_run       (bist_run),
    .traffic_idle   (traffic_idle),
    .bist_idle      (bist_idle),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .accept_enable  (accept_enable),
    .sram_run       (sram_run),
    .sram_clear     (sram_clear),
    .sram_done      (sram_done),
    .sram_fail      (sram_fail)
  );

  // lookup, edges 1 to 4
  logic                taken;
  logic [6:0]          rob_count;
  logic                holding;

  logic                bc_bubble;
  logic                own_applied;
  logic                map_write;
  logic [7:0]          map_write_addr;
  logic [31:0]         map_write_data;
  logic                sc_write;
  logic [7:0]          sc_write_addr;
  logic [127:0]        sc_write_data;

  logic [31:0]         thresh32;
  logic [63:0]         thresh64;

  logic                map_ce;
  logic                map_we;
  logic [7:0]          map_addr;
  logic [31:0]         map_wdata;
  logic [31:0]         map_rdata;
  logic                sc_ce;
  logic                sc_we;
  logic [7:0]          sc_addr;
  logic [127:0]        sc_wdata;
  logic [127:0]        sc_rdata;

  logic                alloc_valid;
  logic [TAG_W-1:0]    alloc_tag;
  logic [191:0]        alloc_word;
  logic                alloc_need_pn;
  logic [9:0]          alloc_sa;
  logic                alloc_xpn;
  logic                alloc_read;

  logic                send_valid;
  logic [1:0]          send_table;
  logic [9:0]          send_addr;
  logic [127:0]        send_data;

  slice_lookup #(
    .ROB_DEPTH (ROB_DEPTH)
  ) u_lookup (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .early_rst_n    (rst_n),
    .slice_id       (slice_id),
    .din_data       (din_data),
    .din_valid      (din_valid),
    .din_ready      (din_ready),
    .accept_enable  (accept_enable),
    .rob_count      (rob_count),
    .taken          (taken),
    .bc_bubble      (bc_bubble),
    .own_applied    (own_applied),
    .map_write      (map_write),
    .map_write_addr (map_write_addr),
    .map_write_data (map_write_data),
    .sc_write       (sc_write),
    .sc_write_addr  (sc_write_addr),
    .sc_write_data  (sc_write_data),
    .thresh32       (thresh32),
    .thresh64       (thresh64),
    .map_ce         (map_ce),
    .map_we         (map_we),
    .map_addr       (map_addr),
    .map_wdata      (map_wdata),
    .map_rdata      (map_rdata),
    .sc_ce          (sc_ce),
    .sc_we          (sc_we),
    .sc_addr        (sc_addr),
    .sc_wdata       (sc_wdata),
    .sc_rdata       (sc_rdata),
    .alloc_valid    (alloc_valid),
    .alloc_tag      (alloc_tag),
    .alloc_word     (alloc_word),
    .alloc_need_pn  (alloc_need_pn),
    .alloc_sa       (alloc_sa),
    .alloc_xpn      (alloc_xpn),
    .alloc_read     (alloc_read),
    .send_valid     (send_valid),
    .send_table     (send_table),
    .send_addr      (send_addr),
    .send_data      (send_data),
    .holding        (holding)
  );

  sram_secy_map u_secy_map (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .ce         (map_ce),
    .we         (map_we),
    .addr       (map_addr),
    .wdata      (map_wdata),
    .rdata      (map_rdata),
    .bist_run   (sram_run),
    .bist_clear (sram_clear[0]),
    .bist_done  (sram_done[0]),
    .bist_fail  (sram_fail[0])
  );

  sram_sc_table u_sc_table (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .ce         (sc_ce),
    .we         (sc_we),
    .addr       (sc_addr),
    .wdata      (sc_wdata),
    .rdata      (sc_rdata),
    .bist_run   (sram_run),
    .bist_clear (sram_clear[1]),
    .bist_done  (sram_done[1]),
    .bist_fail  (sram_fail[1])
  );

  // configuration uplink and broadcast
  logic                pn_settled;
  logic                cfg_busy;

  slice_cfg u_cfg (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .slice_id       (slice_id),
    .send_valid     (send_valid),
    .send_table     (send_table),
    .send_addr      (send_addr),
    .send_data      (send_data),
    .pn_settled     (pn_settled),
    .cfgup_valid    (cfgup_valid),
    .cfgup_last     (cfgup_last),
    .cfgup_data     (cfgup_data),
    .cfgup_ready    (cfgup_ready),
    .cfgbc_valid    (cfgbc_valid),
    .cfgbc_src      (cfgbc_src),
    .cfgbc_table    (cfgbc_table),
    .cfgbc_addr     (cfgbc_addr),
    .cfgbc_data     (cfgbc_data),
    .bc_bubble      (bc_bubble),
    .own_applied    (own_applied),
    .map_write      (map_write),
    .map_write_addr (map_write_addr),
    .map_write_data (map_write_data),
    .sc_write       (sc_write),
    .sc_write_addr  (sc_write_addr),
    .sc_write_data  (sc_write_data),
    .busy           (cfg_busy)
  );

  // reorder buffer
  logic                rob_wen;
  logic [TAG_W-1:0]    rob_waddr;
  logic [191:0]        rob_wdata;
  logic                rob_ren;
  logic [TAG_W-1:0]    rob_raddr;
  logic [191:0]        rob_rdata;

  logic                out_ready;
  logic                release_head;
  logic [191:0]        head_word;
  logic [PN_W-1:0]     head_pn;
  logic                head_rekey;
  logic                head_exhausted;
  logic [9:0]          head_sa;
  logic                head_xpn;

  slice_rob #(
    .ROB_DEPTH (ROB_DEPTH)
  ) u_rob (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .taken           (taken),
    .count           (rob_count),
    .alloc_valid     (alloc_valid),
    .alloc_tag       (alloc_tag),
    .alloc_word      (alloc_word),
    .alloc_need_pn   (alloc_need_pn),
    .alloc_sa        (alloc_sa),
    .alloc_xpn       (alloc_xpn),
    .alloc_read      (alloc_read),
    .alloc_write     (send_valid),
    .own_applied     (own_applied),
    .rob_wen         (rob_wen),
    .rob_waddr       (rob_waddr),
    .rob_wdata       (rob_wdata),
    .rob_ren         (rob_ren),
    .rob_raddr       (rob_raddr),
    .rob_rdata       (rob_rdata),
    .pnreq_valid     (pnreq_valid),
    .pnreq_bank      (pnreq_bank),
    .pnreq_row       (pnreq_row),
    .pnreq_xpn       (pnreq_xpn),
    .pnreq_read      (pnreq_read),
    .pnreq_tag       (pnreq_tag),
    .pnreq_credit    (pnreq_credit),
    .pnrsp_valid     (pnrsp_valid),
    .pnrsp_tag       (pnrsp_tag),
    .pnrsp_pn        (pnrsp_pn),
    .pnrsp_rekey     (pnrsp_rekey),
    .pnrsp_exhausted (pnrsp_exhausted),
    .out_ready       (out_ready),
    .release_head    (release_head),
    .head_word       (head_word),
    .head_pn         (head_pn),
    .head_rekey      (head_rekey),
    .head_exhausted  (head_exhausted),
    .head_sa         (head_sa),
    .head_xpn        (head_xpn),
    .pn_settled      (pn_settled)
  );

  for (genvar word = 0; word < 3; word++) begin : g_rob_word
    sram_rob u_rob_word (
      .clk        (clk),
      .rst_n      (local_rst_n),
      .ren        (rob_ren),
      .raddr      (rob_raddr),
      .rdata      (rob_rdata[word*64 +: 64]),
      .wen        (rob_wen),
      .waddr      (rob_waddr),
      .wdata      (rob_wdata[word*64 +: 64]),
      .bist_run   (sram_run),
      .bist_clear (sram_clear[3+word]),
      .bist_done  (sram_done[3+word]),
      .bist_fail  (sram_fail[3+word])
    );
  end

  slice_egress u_egress (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .release_head   (release_head),
    .head_word      (head_word),
    .head_pn        (head_pn),
    .head_rekey     (head_rekey),
    .head_exhausted (head_exhausted),
    .head_sa        (head_sa),
    .head_xpn       (head_xpn),
    .out_ready      (out_ready),
    .dout_data      (dout_data),
    .dout_valid     (dout_valid),
    .dout_credit    (dout_credit)
  );

  // PN bank of this slice
  macsec_pn_bank u_pn_bank (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .slice_id          (slice_id),
    .bankreq_valid     (bankreq_valid),
    .bankreq_row       (bankreq_row),
    .bankreq_xpn       (bankreq_xpn),
    .bankreq_read      (bankreq_read),
    .bankreq_tag       (bankreq_tag),
    .bankrsp_valid     (bankrsp_valid),
    .bankrsp_tag       (bankrsp_tag),
    .bankrsp_pn        (bankrsp_pn),
    .bankrsp_rekey     (bankrsp_rekey),
    .bankrsp_exhausted (bankrsp_exhausted),
    .cfgbc_valid       (cfgbc_valid),
    .cfgbc_src         (cfgbc_src),
    .cfgbc_table       (cfgbc_table),
    .cfgbc_addr        (cfgbc_addr),
    .cfgbc_data        (cfgbc_data),
    .thresh32          (thresh32),
    .thresh64          (thresh64),
    .bist_run          (sram_run),
    .bist_clear        (sram_clear[2]),
    .bist_done         (sram_done[2]),
    .bist_fail         (sram_fail[2])
  );

  // the ready register counts as possibly busy, so BIST never starts in the
  // cycle in which a last descriptor is taken. A descriptor in the port
  // register is not yet in rob_count.
  assign traffic_idle = rob_count == 7'd0 && !taken && !holding && !cfg_busy && !din_ready;

endmodule
