module slice_rob
  import macsec_pkg::*;
#(
  parameter int ROB_DEPTH = 64
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                taken,
  output logic [6:0]          count,

  input  logic                alloc_valid,
  input  logic [TAG_W-1:0]    alloc_tag,
  input  logic [191:0]        alloc_word,
  input  logic                alloc_need_pn,
  input  logic [9:0]          alloc_sa,
  input  logic                alloc_xpn,
  input  logic                alloc_read,
  input  logic                alloc_write,
  input  logic                own_applied,

  output logic                rob_wen,
  output logic [TAG_W-1:0]    rob_waddr,
  output logic [191:0]        rob_wdata,
  output logic                rob_ren,
  output logic [TAG_W-1:0]    rob_raddr,
  input  logic [191:0]        rob_rdata,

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

  input  logic                out_ready,
  output logic                release_head,
  output logic [191:0]        head_word,
  output logic [PN_W-1:0]     head_pn,
  output logic                head_rekey,
  output logic                head_exhausted,
  output logic [9:0]          head_sa,
  output logic                head_xpn,

  output logic                pn_settled
);

  logic [TAG_W-1:0]       head;
  logic [TAG_W-1:0]       head_next;
  logic [ROB_DEPTH-1:0]   head_select;
  logic [ROB_DEPTH-1:0]   next_select;
  logic [6:0]             written;
  logic                   head_word_valid;
  logic [ROB_DEPTH-1:0]   done;
  logic [6:0]             outstanding;

  assign next_select = {head_select[ROB_DEPTH-2:0], head_select[ROB_DEPTH-1]};

  // allocation-time words
  assign rob_wen = alloc_valid;
  assign rob_waddr = alloc_tag;
  assign rob_wdata = alloc_word;

  rob_issue #(
    .ROB_DEPTH (ROB_DEPTH)
  ) u_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .head_select   (head_select),
    .head_advance  (release_head),
    .alloc_valid   (alloc_valid),
    .alloc_tag     (alloc_tag),
    .alloc_need_pn (alloc_need_pn),
    .alloc_sa      (alloc_sa),
    .alloc_xpn     (alloc_xpn),
    .alloc_read    (alloc_read),
    .pnreq_valid   (pnreq_valid),
    .pnreq_bank    (pnreq_bank),
    .pnreq_row     (pnreq_row),
    .pnreq_xpn     (pnreq_xpn),
    .pnreq_read    (pnreq_read),
    .pnreq_tag     (pnreq_tag),
    .pnreq_credit  (pnreq_credit),
    .head_sa       (head_sa),
    .head_xpn      (head_xpn)
  );

  // response capture
  logic                   land_valid;
  logic [TAG_W-1:0]       land_tag;
  logic [PN_W-1:0]        land_pn;
  logic                   land_rekey;
  logic                   land_exhausted;

  always_ff @(posedge clk) begin
    if (!rst_n)
      land_valid <= 1'b0;
    else
      land_valid <= pnrsp_valid;
  end

  always_ff @(posedge clk) begin
    land_tag <= pnrsp_tag;
    land_pn <= pnrsp_pn;
    land_rekey <= pnrsp_rekey;
    land_exhausted <= pnrsp_exhausted;
  end

  // returned PNs, written out of order by tag
  logic [PN_W+1:0]        pn_entry [ROB_DEPTH];

  always_ff @(posedge clk) begin
    if (land_valid)
      pn_entry[land_tag] <= {land_rekey, land_exhausted, land_pn};
  end

  // a write's entry completes when this slice applies it from the
  // broadcast. The slice holds one write at a time.
  logic                   alloc_done;
  logic [TAG_W-1:0]       write_tag;

  assign alloc_done = !alloc_need_pn && !alloc_write;

  always_ff @(posedge clk) begin
    if (alloc_valid && alloc_write)
      write_tag <= alloc_tag;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ROB_DEPTH; entry++) begin
      if (!rst_n)
        done[entry] <= 1'b0;
      else if (alloc_valid && alloc_tag == TAG_W'(entry))
        done[entry] <= alloc_done;
      else if (land_valid && land_tag == TAG_W'(entry))
        done[entry] <= 1'b1;
      else if (own_applied && write_tag == TAG_W'(entry))
        done[entry] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= '0;
    else
      outstanding <= outstanding + 7'(alloc_valid && alloc_need_pn) - 7'(land_valid);
  end

  assign pn_settled = outstanding == 7'd0;

  // release at the head, a landing PN bypassed
  logic                   head_entry_done;
  logic                   land_at_head;
  logic                   head_done;
  logic [PN_W+1:0]        head_entry;

  assign land_at_head = land_valid && land_tag == head;
  assign head_done = head_entry_done || land_at_head;
  assign release_head = head_word_valid && head_done && out_ready;

  always_comb begin
    head_entry = '0;
    for (int entry = 0; entry < ROB_DEPTH; entry++)
      head_entry = head_entry | ({(PN_W+2){head_select[entry]}} & pn_entry[entry]);
  end

  assign head_word = rob_rdata;
  assign head_pn = land_at_head ? land_pn : head_entry[PN_W-1:0];
  assign head_exhausted = land_at_head ? land_exhausted : head_entry[PN_W];
  assign head_rekey = land_at_head ? land_rekey : head_entry[PN_W+1];

  // the head entry's done flag has a register of its own, loaded from the
  // entry that is the head after this edge, so that the release decision
  // starts from flops
  logic                   next_done;
  logic                   stay_done;
  logic                   move_done;

  assign next_done = |(done & next_select);

  always_comb begin
    if (alloc_valid && alloc_tag == head)
      stay_done = alloc_done;
    else
      stay_done = head_done || (own_applied && write_tag == head);
    if (alloc_valid && alloc_tag == head_next)
      move_done = alloc_done;
    else
      move_done = next_done
                  || (land_valid && land_tag == head_next)
                  || (own_applied && write_tag == head_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_entry_done <= 1'b0;
    else
      head_entry_done <= release_head ? move_done : stay_done;
  end

  // the head's words are read again every cycle, because the macro's output
  // is valid only in the cycle after a read. An entry is read only from the
  // cycle after its write, since a read of the word being written is old.
  assign rob_ren = release_head ? (written > 7'd1) : (written != 7'd0);
  assign rob_raddr = release_head ? head_next : head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      head_next <= TAG_W'(1);
      head_select <= ROB_DEPTH'(1);
      head_word_valid <= 1'b0;
      count <= '0;
      written <= '0;
    end else begin
      if (release_head) begin
        head <= head_next;
        head_next <= (head_next == TAG_W'(ROB_DEPTH - 1)) ? '0 : head_next + 1'b1;
        head_select <= next_select;
      end
      head_word_valid <= rob_ren;
      count <= count + 7'(taken) - 7'(release_head);
      written <= written + 7'(alloc_valid) - 7'(release_head);
    end
  end

endmodule
