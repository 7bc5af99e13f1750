`timescale 1ns/1ps

module macsec_tb;

  import macsec_pkg::*;

  localparam int SLICES = NUM_SLICES;
  localparam int PROGRAM_WORDS = 4096;
  localparam int ERROR_LIMIT = 10;
  localparam longint WATCHDOG_EDGES = 400000;

  // program words of tests/gen_cases.py
  localparam int OP_END = 0;
  localparam int OP_DESC = 1;
  localparam int OP_SYNC = 2;
  localparam int OP_DRAIN = 3;
  localparam int OP_WAIT = 4;
  localparam int OP_CREDIT = 5;
  localparam int OP_SYNC_SLICE = 6;

  localparam int CREDIT_FULL = 0;
  localparam int CREDIT_STOP = 1;
  localparam int CREDIT_RANDOM = 2;
  localparam int CREDIT_KEEP = 3;
  localparam int CREDIT_COUNTED = 4;

  // credits of each output link after a core reset
  localparam int RESET_CREDITS = 8;

  localparam int CHECK_EXACT = 0;
  localparam int CHECK_IDENTITY = 1;
  localparam int CHECK_WRITE_DATA_FREE = 2;
  localparam int CHECK_PN_RULES = 3;

  // rst_n passes a two-stage synchronizer and may pass two distribution registers before the slices see it
  localparam int RESET_GRACE_EDGES = 4;
  localparam int CORE_RESET_EDGES = 8;

  // din_ready is first high this many edges after the first edge that samples rst_n high, unless BIST holds it
  localparam int CLEAR_EDGES = 267;

  // the request may take two tck edges to leave the TAP, then a synchronizer and the hold logic
  localparam int BIST_GRACE_TCK = 2;
  localparam int BIST_GRACE_EDGES = 16;

  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Exit1 to Pause, Pause, Pause to Exit2, Exit2 to Shift
  localparam bit PAUSE_TMS [4] = '{0, 0, 1, 0};

  typedef struct {
    logic [DOUT_W-1:0] word;
    logic [DOUT_W-1:0] mask;
    bit pn_rules;
    bit identity;
    bit xpn;
    int sa;
    longint accepted;
    longint order;
    bit draws;
    bit write;
    bit rekey;
  } expect_t;

  string test_name;
  string test_list [$];
  string current_test;
  int test_step;
  int tests_done;
  event test_changed;
  string summary;
  int unsigned seed;
  real period_ns;

  logic clk;
  logic tck;
  logic rst_n;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_out;
  logic tap_clock;
  bit tck_run;

  logic [DIN_W-1:0] din_data [SLICES];
  logic din_valid [SLICES];
  logic din_ready [SLICES];
  logic [DOUT_W-1:0] dout_data [SLICES];
  logic dout_valid [SLICES];
  logic dout_credit [SLICES];

  macsec_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .din0_data(din_data[0]), .din0_valid(din_valid[0]), .din0_ready(din_ready[0]),
    .din1_data(din_data[1]), .din1_valid(din_valid[1]), .din1_ready(din_ready[1]),
    .din2_data(din_data[2]), .din2_valid(din_valid[2]), .din2_ready(din_ready[2]),
    .din3_data(din_data[3]), .din3_valid(din_valid[3]), .din3_ready(din_ready[3]),
    .din4_data(din_data[4]), .din4_valid(din_valid[4]), .din4_ready(din_ready[4]),
    .din5_data(din_data[5]), .din5_valid(din_valid[5]), .din5_ready(din_ready[5]),
    .din6_data(din_data[6]), .din6_valid(din_valid[6]), .din6_ready(din_ready[6]),
    .din7_data(din_data[7]), .din7_valid(din_valid[7]), .din7_ready(din_ready[7]),
    .dout0_data(dout_data[0]), .dout0_valid(dout_valid[0]), .dout0_credit(dout_credit[0]),
    .dout1_data(dout_data[1]), .dout1_valid(dout_valid[1]), .dout1_credit(dout_credit[1]),
    .dout2_data(dout_data[2]), .dout2_valid(dout_valid[2]), .dout2_credit(dout_credit[2]),
    .dout3_data(dout_data[3]), .dout3_valid(dout_valid[3]), .dout3_credit(dout_credit[3]),
    .dout4_data(dout_data[4]), .dout4_valid(dout_valid[4]), .dout4_credit(dout_credit[4]),
    .dout5_data(dout_data[5]), .dout5_valid(dout_valid[5]), .dout5_credit(dout_credit[5]),
    .dout6_data(dout_data[6]), .dout6_valid(dout_valid[6]), .dout6_credit(dout_credit[6]),
    .dout7_data(dout_data[7]), .dout7_valid(dout_valid[7]), .dout7_credit(dout_credit[7]),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // TAP clock, clk in test_mode
  assign tap_clock = test_mode ? clk : tck;

  // model of the tables
  logic [31:0] model_map [256];
  logic [127:0] model_sc [256];
  logic [63:0] model_pn [1024];
  logic [31:0] model_thresh32;
  logic [63:0] model_thresh64;
  int released [SLICES];

  // links
  logic [DIN_W-1:0] in_q [SLICES][$];
  expect_t expect_q [SLICES][$];
  logic [299:0] file_q [SLICES][$];
  int slice_credits [SLICES];
  int owed [SLICES];
  int credit_mode [SLICES];
  int credit_percent;
  int credit_keep [SLICES];
  int credit_grants [SLICES];
  bit credit_in_reset;
  int valid_percent [SLICES];
  longint accepted_total [SLICES];
  longint outputs_total [SLICES];
  longint frames_made [SLICES];
  int tag_counter;

  // SAs drawn by several slices at once
  bit shared [1024];
  logic [63:0] rule_first [1024];
  longint rule_issued [1024];
  longint rule_count [1024];
  longint rule_rekeys [1024];
  bit rule_seen [longint];
  logic [63:0] rule_last [SLICES][1024];
  bit rule_has_last [SLICES][1024];

  // run state and figures
  longint edge_count;
  int reset_edges;
  longint reset_end_edge;
  bit clearing [SLICES];
  int written_map [$];
  int written_sc [$];
  int written_pn [$];
  bit quiet;
  logic [47:0] expected_fail;
  bit judging;
  bit finished;
  int errors;
  bit bist_ready_low;
  bit request_level;
  bit request_touched;
  bit bist_done_seen;
  longint bist_raised_edge;
  int bist_hold_errors;
  longint bist_hold_edges;
  bit measuring;
  longint measure_edges;
  longint accept_count [SLICES];
  longint stall_count [SLICES];
  longint release_count [SLICES];
  longint taken_edge [SLICES];
  longint stall_edge [SLICES];
  bit latency_on;
  longint latency_max;
  int rob_depth;
  event tap_update;
  event tap_capture;
  int capture_outstanding;
  longint drained_edge;
  event stall_seen;
  string stall_message;
  bit configured;
  bit tap_released;
  bit started;

  // write responses against the broadcasts that the other slices lose an input cycle to
  bit order_watch;
  bit [SLICES-1:0] order_writers;
  longint response_edges [$];
  longint lost_edges [$];

  // rekey of one secure channel entry from an old SA (0) to a new one (1)
  bit rekey_watch;
  int rekey_secy;
  int rekey_sa [2];
  int rekey_an [2];
  logic [63:0] rekey_start [2];
  logic [63:0] rekey_low [2];
  logic [63:0] rekey_high [2];
  int rekey_count [2];
  bit rekey_seen [longint];
  longint rekey_switch_index [SLICES];
  bit rekey_link_new [SLICES];
  bit rekey_link_has [2][SLICES];
  logic [63:0] rekey_link_last [2][SLICES];

  // request schedule: the issue choice, the crossbar's match and the release, as the specification states them
  localparam int RING = 1024;
  bit schedule_valid;
  int schedule_draws_open;
  int schedule_writes_open;
  longint schedule_order [SLICES];
  bit schedule_now_valid [SLICES];
  longint schedule_now_order [SLICES];
  bit schedule_now_draws [SLICES];
  int schedule_now_bank [SLICES];
  bit pipe_valid [SLICES][3];
  longint pipe_order [SLICES][3];
  bit pipe_draws [SLICES][3];
  int pipe_bank [SLICES][3];
  longint waiting_q [SLICES][$];
  int entry_bank [SLICES][RING];
  bit entry_sure [SLICES][RING];
  longint entry_popped [SLICES][RING];
  longint entry_bankreq [SLICES][RING];
  longint chosen [SLICES];
  int issue_credits [SLICES][SLICES];
  bit issue_back [SLICES][SLICES];
  bit request_valid [SLICES];
  int request_bank [SLICES];
  longint request_order [SLICES];
  bit arrival_valid [SLICES];
  int arrival_bank [SLICES];
  longint arrival_order [SLICES];
  longint crosspoint_q [SLICES][SLICES][$];
  bit crosspoint_credit [SLICES][SLICES];
  int grant_pointer [SLICES];
  int accept_pointer [SLICES];
  bit source_open [SLICES];
  bit bank_open [SLICES];
  bit release_known [SLICES];
  bit release_due [SLICES];
  longint schedule_checked;
  longint second_choices;
  longint second_wrapped [SLICES];
  longint first_choices [SLICES];

  // variable loop bounds, so that Verilator does not unroll and copy the loop bodies
  int slice_count;
  int frames_each;

  logic [175:0] program_mem [PROGRAM_WORDS];
  logic [299:0] expect_mem [PROGRAM_WORDS];

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR %s at %0.3f ns, edge %0d: %s", current_test, $realtime, edge_count, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("SUMMARY test=%s seed=%0d: %s", current_test, seed, summary);
    $display("SCHEDULE %0d cycles of the heads of the reorder buffers judged against the issue and match rules, %0d second-pass accepts among several banks",
             schedule_checked, second_choices);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test=%s (run test=%s), the first is printed above", errors, current_test, test_name);
    $finish;
  endtask

  function automatic string describe(logic [DOUT_W-1:0] w);
    if (w[287] === 1'b1)
      return $sformatf("response error=%b write=%b table=%0d address=%h tag=%h data=%h seq=%0d zero=%h,%h",
                       w[286], w[285], w[284:283], w[282:273], w[272:255], w[254:127], w[92:89], w[126:93], w[88:0]);
    return $sformatf("frame miss=%b exhausted=%b rekey=%b xpn=%b sa=%h pn=%h sci=%h tci=%b sl=%0d offset=%0d length=%0d sec_length=%0d secy=%h seq=%0d handle=%h",
                     w[286], w[285], w[284], w[283], w[282:273], w[272:209], w[208:145], w[144:138], w[137:132],
                     w[131:130], w[129:116], w[115:101], w[100:93], w[92:89], w[88:0]);
  endfunction

  function automatic string differing(logic [DOUT_W-1:0] d, logic response);
    string names = "";
    if (d[287] !== 1'b0) names = {names, " kind"};
    if (response) begin
      if (d[286] !== 1'b0) names = {names, " error"};
      if (d[285] !== 1'b0) names = {names, " write"};
      if (d[284:283] !== '0) names = {names, " table"};
      if (d[282:273] !== '0) names = {names, " address"};
      if (d[272:255] !== '0) names = {names, " tag"};
      if (d[254:127] !== '0) names = {names, " data"};
      if (d[126:93] !== '0 || d[88:0] !== '0) names = {names, " zero"};
    end
    else begin
      if (d[286] !== 1'b0) names = {names, " miss"};
      if (d[285] !== 1'b0) names = {names, " exhausted"};
      if (d[284] !== 1'b0) names = {names, " rekey"};
      if (d[283] !== 1'b0) names = {names, " xpn"};
      if (d[282:273] !== '0) names = {names, " sa"};
      if (d[272:209] !== '0) names = {names, " pn"};
      if (d[208:145] !== '0) names = {names, " sci"};
      if (d[144:138] !== '0) names = {names, " tci"};
      if (d[137:132] !== '0) names = {names, " sl"};
      if (d[131:130] !== '0) names = {names, " offset"};
      if (d[129:116] !== '0) names = {names, " length"};
      if (d[115:101] !== '0) names = {names, " sec_length"};
      if (d[100:93] !== '0) names = {names, " secy"};
      if (d[88:0] !== '0) names = {names, " handle"};
    end
    if (d[92:89] !== '0) names = {names, " seq"};
    return names;
  endfunction

  // model

  function automatic void model_clear_tables();
    for (int i = 0; i < 256; i++) begin
      model_map[i] = '0;
      model_sc[i] = '0;
    end
    for (int i = 0; i < 1024; i++)
      model_pn[i] = '1;
  endfunction

  function automatic void model_reset();
    model_clear_tables();
    model_thresh32 = '1;
    model_thresh64 = '1;
    for (int s = 0; s < slice_count; s++) begin
      in_q[s].delete();
      expect_q[s].delete();
      file_q[s].delete();
      released[s] = 0;
      slice_credits[s] = RESET_CREDITS;
      owed[s] = 0;
    end
    for (int i = 0; i < 1024; i++)
      shared[i] = 0;
    rule_seen.delete();
    schedule_draws_open = 0;
    schedule_writes_open = 0;
    schedule_reset();
  endfunction

  function automatic bit pn_exhausted(logic [63:0] next, bit xpn);
    return next == '0 || (!xpn && next[63:32] != '0) || (xpn && next == '1);
  endfunction

  function automatic expect_t model_frame(int s, logic [DIN_W-1:0] d);
    expect_t e;
    logic [7:0] lif;
    logic [13:0] length;
    logic [47:0] src_mac;
    logic [31:0] map_word;
    logic [127:0] sc_word;
    logic [63:0] sci;
    logic [63:0] pn;
    logic [5:0] short_length;
    bit exhausted;

    lif = d[158:151];
    length = d[150:137];
    src_mac = d[136:89];
    map_word = model_map[lif];
    sc_word = model_sc[map_word[30:23]];
    e.word = '0;
    e.mask = '1;
    e.pn_rules = 0;
    e.identity = 0;
    e.xpn = 0;
    e.sa = 0;
    e.rekey = 0;

    if (!map_word[31] || !sc_word[127]) begin
      e.word[286] = 1'b1;
    end
    else begin
      e.sa = int'(sc_word[60:51]);
      e.xpn = sc_word[50];
      sci = sc_word[126:63];
      if (sc_word[42])
        sci[63:16] = src_mac;
      pn = model_pn[e.sa];
      exhausted = pn_exhausted(pn, e.xpn);
      e.rekey = rekey_watch && map_word[30:23] == 8'(rekey_secy);
      if (!exhausted && !e.rekey)
        model_pn[e.sa] = pn + 64'd1;
      e.word[285] = exhausted;
      e.word[284] = !exhausted && pn == (e.xpn ? model_thresh64 : {32'h0, model_thresh32});
      e.word[283] = e.xpn;
      e.word[282:273] = sc_word[60:51];
      e.word[272:209] = pn;
      e.word[208:145] = sci;
      e.word[144:138] = {sc_word[47], sc_word[46], sc_word[45], sc_word[49], sc_word[48], sc_word[62:61]};
      e.word[131:130] = sc_word[44:43];
      e.word[100:93] = map_word[30:23];
      if (shared[e.sa]) begin
        if (exhausted)
          fail($sformatf("bench: shared SA %h exhausted", e.sa));
        e.pn_rules = 1;
        e.mask[284] = 1'b0;
        e.mask[272:209] = '0;
        rule_issued[e.sa]++;
      end

      // a frame on the switched entry may read it before or after the switch's broadcast
      if (e.rekey) begin
        e.mask[284] = 1'b0;
        e.mask[282:273] = '0;
        e.mask[272:209] = '0;
        e.mask[139:138] = '0;
      end
    end

    short_length = (length >= 14'd12 && length - 14'd12 < 14'd48) ? 6'(length - 14'd12) : 6'd0;
    e.word[137:132] = short_length;
    e.word[129:116] = length;
    e.word[115:101] = 15'(length) + 15'd24 + (e.word[143] ? 15'd8 : 15'd0);
    e.word[88:0] = d[88:0];
    return e;
  endfunction

  function automatic expect_t model_config(int s, logic [DIN_W-1:0] d);
    expect_t e;
    bit write;
    int table_id;
    int address;
    logic [127:0] data;
    logic [127:0] result;
    bit error;

    write = d[158];
    table_id = int'(d[157:156]);
    address = int'(d[155:146]);
    data = d[127:0];
    e.word = '0;
    e.mask = '1;
    e.pn_rules = 0;
    e.identity = 0;
    e.xpn = 0;
    e.sa = 0;
    e.rekey = 0;
    result = '0;

    case (table_id)
      0, 1: error = address > 255;
      2: error = 0;
      default: error = address > 2 || (write && address == 2);
    endcase

    if (!error && write) begin
      result = data;
      case (table_id)
        0: model_map[address] = data[31:0];
        1: model_sc[address] = data;
        2: model_pn[address] = data[63:0];
        default: begin
          if (address == 0)
            model_thresh32 = data[31:0];
          else
            model_thresh64 = data[63:0];
          if (address == 0 && data[127:32] != '0)
            e.mask[254:127] = '0;
        end
      endcase
    end
    else if (!error) begin
      case (table_id)
        0: result = {96'h0, model_map[address]};
        1: result = model_sc[address];
        2: result = {64'h0, model_pn[address]};
        default: begin
          if (address == 0)
            result = {96'h0, model_thresh32};
          else if (address == 1)
            result = {64'h0, model_thresh64};
          else begin
            result = {117'h0, 3'(s), 8'h0};
            e.identity = 1;
            e.mask[133:127] = '0;
          end
        end
      endcase
    end

    e.word[287] = 1'b1;
    e.word[286] = error;
    e.word[285] = write;
    e.word[284:283] = d[157:156];
    e.word[282:273] = d[155:146];
    e.word[272:255] = d[145:128];
    e.word[254:127] = result;
    return e;
  endfunction

  function automatic void accept(int s, logic [DIN_W-1:0] d);
    expect_t e;
    if (d[159])
      e = model_config(s, d);
    else
      e = model_frame(s, d);
    e.word[92:89] = 4'(released[s]);
    e.accepted = edge_count;
    e = schedule_take(s, e, d);
    taken_edge[s] = edge_count;
    released[s]++;
    accepted_total[s]++;
    if (measuring)
      accept_count[s]++;
    expect_q[s].push_back(e);
  endfunction

  // output checks

  function automatic void check_rules(int s, expect_t e, logic [DOUT_W-1:0] seen);
    logic [63:0] pn;
    logic [63:0] offset;
    longint key;
    pn = seen[272:209];
    offset = pn - rule_first[e.sa];
    key = (longint'(e.sa) << 40) | longint'(offset[39:0]);
    if ($isunknown(pn) || pn < rule_first[e.sa] || offset >= 64'(rule_issued[e.sa]))
      fail($sformatf("slice %0d SA %h: PN %h outside the %0d drawn from %h", s, e.sa, pn, rule_issued[e.sa], rule_first[e.sa]));
    else if (rule_seen.exists(key))
      fail($sformatf("slice %0d SA %h: PN %h issued twice", s, e.sa, pn));
    else if (rule_has_last[s][e.sa] && pn <= rule_last[s][e.sa])
      fail($sformatf("slice %0d SA %h: PN %h after %h on the same output", s, e.sa, pn, rule_last[s][e.sa]));
    else begin
      rule_seen[key] = 1;
      rule_count[e.sa]++;
      rule_last[s][e.sa] = pn;
      rule_has_last[s][e.sa] = 1;
    end
    if (seen[284] !== (pn == (e.xpn ? model_thresh64 : {32'h0, model_thresh32})))
      fail($sformatf("slice %0d SA %h: rekey %b with PN %h", s, e.sa, seen[284], pn));
    if (seen[284] === 1'b1)
      rule_rekeys[e.sa]++;
  endfunction

  function automatic void check_identity(int s, logic [6:0] depth);
    if ($isunknown(depth) || depth < 7'd32 || depth > 7'd64)
      fail($sformatf("slice %0d identity: ROB_DEPTH %0d outside 32 to 64", s, depth));
    else if (rob_depth != 0 && int'(depth) != rob_depth)
      fail($sformatf("slice %0d identity: ROB_DEPTH %0d, other slices %0d", s, depth, rob_depth));
    else
      rob_depth = int'(depth);
  endfunction

  function automatic void check_rekey(int s, logic [DOUT_W-1:0] seen);
    int sa;
    int k;
    logic [63:0] pn;
    longint key;
    sa = int'(seen[282:273]);
    pn = seen[272:209];
    if (sa == rekey_sa[0])
      k = 0;
    else if (sa == rekey_sa[1])
      k = 1;
    else begin
      fail($sformatf("slice %0d: SA %h on the switched entry, neither the old %h nor the new %h", s, sa, rekey_sa[0], rekey_sa[1]));
      return;
    end
    if (seen[139:138] !== 2'(rekey_an[k]))
      fail($sformatf("slice %0d SA %h: AN %0d, the entry gives %0d", s, sa, seen[139:138], rekey_an[k]));
    if (k == 0 && longint'(outputs_total[s]) > rekey_switch_index[s])
      fail($sformatf("slice %0d: a frame sent after its own switch drew the old SA %h", s, sa));
    if (k == 0 && rekey_link_new[s])
      fail($sformatf("slice %0d: the old SA %h after the new SA %h on the same output", s, sa, rekey_sa[1]));
    key = (longint'(sa) << 40) | longint'(pn[39:0]);
    if (rekey_seen.exists(key))
      fail($sformatf("slice %0d SA %h: PN %h issued twice", s, sa, pn));
    rekey_seen[key] = 1;
    if (rekey_link_has[k][s] && pn <= rekey_link_last[k][s])
      fail($sformatf("slice %0d SA %h: PN %h after %h on the same output", s, sa, pn, rekey_link_last[k][s]));
    if (seen[284] !== (pn == {32'h0, model_thresh32}))
      fail($sformatf("slice %0d SA %h: rekey %b with PN %h", s, sa, seen[284], pn));
    if (rekey_count[k] == 0 || pn < rekey_low[k])
      rekey_low[k] = pn;
    if (rekey_count[k] == 0 || pn > rekey_high[k])
      rekey_high[k] = pn;
    rekey_count[k]++;
    rekey_link_last[k][s] = pn;
    rekey_link_has[k][s] = 1;
    rekey_link_new[s] |= k == 1;
  endfunction

  function automatic void check_file(int s, logic [DOUT_W-1:0] seen);
    logic [299:0] f;
    logic [DOUT_W-1:0] mask;
    f = file_q[s].pop_front();
    mask = '1;
    case (int'(f[299:296]))
      CHECK_IDENTITY: mask[133:127] = '0;
      CHECK_WRITE_DATA_FREE: mask[254:127] = '0;
      CHECK_PN_RULES: begin
        mask[284] = 1'b0;
        mask[272:209] = '0;
      end
      default: ;
    endcase
    if (int'(f[295:288]) != s)
      fail($sformatf("bench: expected-file entry of slice %0d on slice %0d", f[295:288], s));
    else if (((seen ^ f[287:0]) & mask) !== '0)
      fail($sformatf("slice %0d output %0d against the model file:%s differ\n  expected %s\n  seen     %s",
                     s, outputs_total[s], differing((seen ^ f[287:0]) & mask, f[287]), describe(f[287:0]), describe(seen)));
  endfunction

  function automatic void check_output(int s, logic [DOUT_W-1:0] seen);
    expect_t e;
    logic [DOUT_W-1:0] diff;
    if (expect_q[s].size() == 0) begin
      fail($sformatf("slice %0d: output with nothing outstanding: %s", s, describe(seen)));
      return;
    end
    e = expect_q[s].pop_front();
    schedule_draws_open -= int'(e.draws);
    schedule_writes_open -= int'(e.write);
    diff = (seen ^ e.word) & e.mask;
    if (diff !== '0)
      fail($sformatf("slice %0d output %0d (accepted at edge %0d):%s differ\n  expected %s\n  seen     %s",
                     s, outputs_total[s], e.accepted, differing(diff, e.word[287]), describe(e.word), describe(seen)));
    if (e.pn_rules)
      check_rules(s, e, seen);
    if (e.identity)
      check_identity(s, seen[133:127]);
    if (e.rekey)
      check_rekey(s, seen);
    if (order_watch && order_writers[s] && seen[287] === 1'b1 && seen[285] === 1'b1)
      response_edges.push_back(edge_count);
    if (latency_on && edge_count - e.accepted > latency_max)
      latency_max = edge_count - e.accepted;
    if (file_q[s].size() != 0)
      check_file(s, seen);
    outputs_total[s]++;
  endfunction

  // request schedule

  function automatic void schedule_reset();
    schedule_valid = 1;
    for (int s = 0; s < SLICES; s++) begin
      schedule_now_valid[s] = 0;
      for (int k = 0; k < 3; k++)
        pipe_valid[s][k] = 0;
      waiting_q[s].delete();
      chosen[s] = -1;
      request_valid[s] = 0;
      arrival_valid[s] = 0;
      grant_pointer[s] = 0;
      accept_pointer[s] = 0;
      source_open[s] = 0;
      bank_open[s] = 0;
      release_known[s] = 0;
      release_due[s] = 0;
      for (int b = 0; b < SLICES; b++) begin
        issue_credits[s][b] = QUEUE_DEPTH;
        issue_back[s][b] = 0;
        crosspoint_q[s][b].delete();
        crosspoint_credit[s][b] = 0;
      end
    end
  endfunction

  // Every descriptor is followed from its acceptance. A write broadcast while draws are in flight
  // can block a bank or hold a taken descriptor, which the schedule leaves out, so it stops the
  // comparison until the next core reset.
  function automatic expect_t schedule_take(int s, expect_t e, logic [DIN_W-1:0] d);
    e.order = schedule_order[s]++;
    e.write = d[159] && d[158] && !e.word[286];
    e.draws = d[159] ? !d[158] && d[157:156] == 2'(TABLE_PN) : !e.word[286];
    if ((e.draws && schedule_writes_open != 0) || (e.write && schedule_draws_open != 0))
      schedule_valid = 0;
    schedule_draws_open += int'(e.draws);
    schedule_writes_open += int'(e.write);
    schedule_now_valid[s] = 1;
    schedule_now_order[s] = e.order;
    schedule_now_draws[s] = e.draws;
    schedule_now_bank[s] = d[159] ? int'(d[148:146]) : e.sa % 8;
    entry_popped[s][e.order % RING] = -1;
    return e;
  endfunction

  function automatic int round_robin(bit [SLICES-1:0] request, int pointer);
    for (int k = 0; k < SLICES; k++)
      if (request[(pointer + k) % SLICES])
        return (pointer + k) % SLICES;
    return -1;
  endfunction

  function automatic void schedule_pop(int s, int b, longint bankreq, bit first);
    longint order;
    if (crosspoint_q[s][b].size() != 0)
      order = crosspoint_q[s][b].pop_front();
    else if (first && arrival_valid[s] && arrival_bank[s] == b) begin
      order = arrival_order[s];
      arrival_valid[s] = 0;
    end
    else begin
      fail($sformatf("bench: schedule popped the empty queue of slice %0d to bank %0d", s, b));
      return;
    end
    entry_popped[s][order % RING] = order;
    entry_bankreq[s][order % RING] = bankreq;
  endfunction

  // one clk edge of the schedule, in the order of the registers it loads
  function automatic void schedule_edge();
    int grant_first [SLICES];
    int accept_first [SLICES];
    int grant_second [SLICES];
    int accept_second [SLICES];
    bit source_taken [SLICES];
    bit bank_taken [SLICES];
    bit popped [SLICES][SLICES];
    bit [SLICES-1:0] request;
    bit [SLICES-1:0] offer;
    bit next_valid [SLICES];
    int next_bank [SLICES];
    longint next_order [SLICES];
    int credit_next [SLICES];
    bit spare [SLICES];
    longint choice;
    longint sure_first;
    longint other_first;
    longint entry;
    int bank;
    bit issue;

    // first pass, over stored and arriving requests
    for (int b = 0; b < SLICES; b++) begin
      request = '0;
      for (int s = 0; s < SLICES; s++)
        request[s] = crosspoint_q[s][b].size() != 0 || (arrival_valid[s] && arrival_bank[s] == b);
      grant_first[b] = round_robin(request, grant_pointer[b]);
    end
    for (int s = 0; s < SLICES; s++) begin
      offer = '0;
      for (int b = 0; b < SLICES; b++)
        offer[b] = grant_first[b] == s;
      accept_first[s] = round_robin(offer, accept_pointer[s]);
      source_taken[s] = offer != '0;
      if ($countones(offer) > 1)
        first_choices[s]++;
    end
    for (int b = 0; b < SLICES; b++)
      bank_taken[b] = grant_first[b] >= 0 && accept_first[grant_first[b]] == b;

    // second pass, over stored requests where the last first pass left both sides open
    for (int b = 0; b < SLICES; b++) begin
      request = '0;
      for (int s = 0; s < SLICES; s++)
        request[s] = bank_open[b] && source_open[s] && crosspoint_q[s][b].size() != 0;
      grant_second[b] = round_robin(request, grant_pointer[b]);
    end
    for (int s = 0; s < SLICES; s++) begin
      offer = '0;
      for (int b = 0; b < SLICES; b++)
        offer[b] = grant_second[b] == s;
      accept_second[s] = round_robin(offer, accept_pointer[s]);
      if ($countones(offer) > 1)
        second_choices++;
      if (offer[accept_pointer[s]] && offer[(accept_pointer[s] + SLICES - 1) % SLICES])
        second_wrapped[s]++;
    end

    // pops, with the edge that loads each bank's request register
    for (int s = 0; s < SLICES; s++)
      for (int b = 0; b < SLICES; b++)
        popped[s][b] = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (accept_second[s] >= 0) begin
        schedule_pop(s, accept_second[s], edge_count, 0);
        popped[s][accept_second[s]] = 1;
      end
      if (accept_first[s] >= 0) begin
        schedule_pop(s, accept_first[s], edge_count + 1, 1);
        popped[s][accept_first[s]] = 1;
      end
    end

    // issue choice of each slice
    for (int s = 0; s < SLICES; s++) begin
      bank = chosen[s] >= 0 ? entry_bank[s][chosen[s] % RING] : 0;
      issue = chosen[s] >= 0 && (issue_credits[s][bank] != 0 || issue_back[s][bank]);
      for (int b = 0; b < SLICES; b++) begin
        credit_next[b] = issue_credits[s][b] + int'(issue_back[s][b]) - int'(issue && b == bank);
        spare[b] = credit_next[b] >= 2;
      end
      sure_first = -1;
      other_first = -1;
      foreach (waiting_q[s][i]) begin
        entry = waiting_q[s][i];
        if (entry == chosen[s])
          continue;
        if (other_first < 0)
          other_first = entry;
        if (sure_first < 0 && entry_sure[s][entry % RING])
          sure_first = entry;
      end
      if (chosen[s] >= 0 && !issue && sure_first < 0)
        choice = chosen[s];
      else if (sure_first >= 0)
        choice = sure_first;
      else if (other_first >= 0)
        choice = other_first;
      else if (pipe_valid[s][2] && pipe_draws[s][2])
        choice = pipe_order[s][2];
      else
        choice = -1;

      // waiting entries and their sure flags for the next choice
      foreach (waiting_q[s][i]) begin
        entry = waiting_q[s][i];
        entry_sure[s][entry % RING] = entry != chosen[s] && spare[entry_bank[s][entry % RING]];
      end
      if (issue)
        foreach (waiting_q[s][i])
          if (waiting_q[s][i] == chosen[s]) begin
            waiting_q[s].delete(i);
            break;
          end
      if (pipe_valid[s][2] && pipe_draws[s][2]) begin
        entry = pipe_order[s][2];
        waiting_q[s].push_back(entry);
        entry_bank[s][entry % RING] = pipe_bank[s][2];
        entry_sure[s][entry % RING] = spare[pipe_bank[s][2]];
      end

      next_valid[s] = issue;
      next_bank[s] = bank;
      next_order[s] = chosen[s];
      chosen[s] = choice;
      for (int b = 0; b < SLICES; b++) begin
        issue_credits[s][b] = credit_next[b];
        issue_back[s][b] = crosspoint_credit[s][b];
      end
    end

    // crossbar registers
    for (int s = 0; s < SLICES; s++) begin
      if (arrival_valid[s])
        crosspoint_q[s][arrival_bank[s]].push_back(arrival_order[s]);
      arrival_valid[s] = request_valid[s];
      arrival_bank[s] = request_bank[s];
      arrival_order[s] = request_order[s];
      request_valid[s] = next_valid[s];
      request_bank[s] = next_bank[s];
      request_order[s] = next_order[s];
      for (int b = 0; b < SLICES; b++)
        crosspoint_credit[s][b] = popped[s][b];
    end
    for (int b = 0; b < SLICES; b++) begin
      if (bank_taken[b])
        grant_pointer[b] = (grant_first[b] + 1) % SLICES;
      bank_open[b] = !bank_taken[b];
    end
    for (int s = 0; s < SLICES; s++) begin
      if (source_taken[s])
        accept_pointer[s] = (accept_first[s] + 1) % SLICES;
      source_open[s] = !source_taken[s];
    end

    // descriptors taken at this edge are allocated three edges later
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 2; k > 0; k--) begin
        pipe_valid[s][k] = pipe_valid[s][k - 1];
        pipe_order[s][k] = pipe_order[s][k - 1];
        pipe_draws[s][k] = pipe_draws[s][k - 1];
        pipe_bank[s][k] = pipe_bank[s][k - 1];
      end
      pipe_valid[s][0] = schedule_now_valid[s];
      pipe_order[s][0] = schedule_now_order[s];
      pipe_draws[s][0] = schedule_now_draws[s];
      pipe_bank[s][0] = schedule_now_bank[s];
      schedule_now_valid[s] = 0;
    end
  endfunction

  // The head leaves in the cycle after its PN's response lands, seven edges after the bank's
  // request register, once the entry before it has left and while the link holds a credit.
  function automatic void release_expect(int s, bit link_credit);
    expect_t e;
    longint popped;
    release_known[s] = 0;
    release_due[s] = 0;
    if (!schedule_valid || expect_q[s].size() == 0 || !expect_q[s][0].draws)
      return;
    e = expect_q[s][0];
    popped = entry_popped[s][e.order % RING];
    release_known[s] = 1;
    release_due[s] = popped == e.order && edge_count >= entry_bankreq[s][e.order % RING] + 6 && link_credit;
  endfunction

  function automatic void release_check(int s, bit released);
    expect_t e;
    string seen;
    string due;
    if (!release_known[s] || !schedule_valid)
      return;
    schedule_checked++;
    if (released == release_due[s])
      return;
    e = expect_q[s][0];
    seen = released ? "released" : "not released";
    due = release_due[s] ? "now" : "later";
    if (entry_popped[s][e.order % RING] == e.order)
      fail($sformatf("slice %0d output %0d (accepted at edge %0d, bank request at edge %0d): %s, due %s by the issue and match rules",
                     s, outputs_total[s], e.accepted, entry_bankreq[s][e.order % RING], seen, due));
    else
      fail($sformatf("slice %0d output %0d (accepted at edge %0d): released before the issue and match rules send its request to the bank",
                     s, outputs_total[s], e.accepted));
    schedule_valid = 0;
  endfunction

  // links, one pass per clk edge

  function automatic bit credit_allowed(int s);
    case (credit_mode[s])
      CREDIT_FULL: return 1;
      CREDIT_STOP: return 0;
      CREDIT_KEEP: return owed[s] > credit_keep[s];
      CREDIT_COUNTED: begin
        if (credit_grants[s] == 0)
          return 0;
        credit_grants[s]--;
        return 1;
      end
      default: return $urandom_range(99) < credit_percent;
    endcase
  endfunction

  // a descriptor once presented stays until taken, except across a core reset
  task automatic present(int s, bit taken, bit in_reset);
    if (din_valid[s] && !taken && !in_reset)
      return;
    if (in_q[s].size() != 0 && (in_reset || $urandom_range(99) < valid_percent[s])) begin
      din_valid[s] <= 1'b1;
      din_data[s] <= in_q[s][0];
    end
    else begin
      din_valid[s] <= 1'b0;
    end
  endtask

  task automatic slice_edge(int s);
    bit transfer;

    if (rst_n !== 1'b1) begin
      if (reset_edges > RESET_GRACE_EDGES) begin
        if (din_ready[s] !== 1'b0)
          fail($sformatf("slice %0d: din_ready %b while the core is in reset", s, din_ready[s]));
        if (dout_valid[s] !== 1'b0)
          fail($sformatf("slice %0d: dout_valid %b while the core is in reset", s, dout_valid[s]));
      end
      // credits returned well inside the reset, where the slices must ignore them
      dout_credit[s] <= credit_in_reset && reset_edges > RESET_GRACE_EDGES && reset_edges < CORE_RESET_EDGES;
      clearing[s] = 1;
      present(s, 0, 1);
      return;
    end

    if ($isunknown(din_ready[s]) || $isunknown(dout_valid[s]))
      fail($sformatf("slice %0d: din_ready %b, dout_valid %b", s, din_ready[s], dout_valid[s]));

    if (clearing[s] && din_ready[s] === 1'b1) begin
      clearing[s] = 0;
      if (edge_count - reset_end_edge < CLEAR_EDGES || (edge_count - reset_end_edge > CLEAR_EDGES && !request_touched))
        fail($sformatf("slice %0d: din_ready first high %0d edges after the core reset's release, the clear takes %0d",
                       s, edge_count - reset_end_edge, CLEAR_EDGES));
    end

    // output link
    release_check(s, dout_valid[s] === 1'b1);
    if (dout_valid[s] === 1'b1) begin
      if (slice_credits[s] <= 0)
        fail($sformatf("slice %0d: dout_valid without a credit", s));
      slice_credits[s]--;
      owed[s]++;
      if (measuring)
        release_count[s]++;
      check_output(s, dout_data[s]);
    end

    // the credits that the slice holds in this cycle, the one returned at the last edge not yet among them
    release_expect(s, slice_credits[s] > 0);
    if (dout_credit[s])
      slice_credits[s]++;
    if (owed[s] > 0 && credit_allowed(s)) begin
      dout_credit[s] <= 1'b1;
      owed[s]--;
    end
    else begin
      dout_credit[s] <= 1'b0;
    end

    // input link
    transfer = din_valid[s] && din_ready[s] === 1'b1;
    if (transfer) begin
      if (din_data[s] !== in_q[s][0])
        fail($sformatf("bench: slice %0d presented a stale descriptor", s));
      accept(s, in_q[s].pop_front());
    end
    else if (din_valid[s]) begin
      stall_edge[s] = edge_count;
      if (measuring)
        stall_count[s]++;
    end
    if (bist_ready_low && din_ready[s] === 1'b1 && bist_hold_errors < SLICES) begin
      bist_hold_errors++;
      fail($sformatf("slice %0d: din_ready high while BIST holds the inputs, %0d edges after the request, done %s",
                     s, edge_count - bist_raised_edge, bist_done_seen ? "already read" : "not yet read"));
    end
    present(s, transfer, 0);
  endtask

  function automatic void note_lost_cycle();
    bit lost;
    lost = 1;
    for (int s = 0; s < slice_count; s++)
      if (!order_writers[s])
        lost &= din_ready[s] === 1'b0;
    if (lost)
      lost_edges.push_back(edge_count);
  endfunction

  always @(posedge clk) begin
    edge_count++;
    if (rst_n === 1'b0)
      reset_edges++;
    else if (reset_edges != 0) begin
      reset_edges = 0;
      reset_end_edge = edge_count;
    end
    if (!judging && reset_edges > RESET_GRACE_EDGES)
      judging = 1;
    if (measuring)
      measure_edges++;
    if (judging)
      for (int s = 0; s < slice_count; s++)
        slice_edge(s);
    if (order_watch && judging && rst_n === 1'b1)
      note_lost_cycle();
    if (rst_n !== 1'b1)
      schedule_reset();
    else if (judging)
      schedule_edge();
    if (edge_count > WATCHDOG_EDGES) begin
      fail("watchdog: the run did not end");
      finish_run();
    end
    if (errors >= ERROR_LIMIT)
      finish_run();
  end

  // stimulus

  function automatic logic [DIN_W-1:0] frame_desc(int s, int lif, int length, logic [47:0] src_mac);
    logic [88:0] handle;
    handle = {4'(s), 32'(frames_made[s]), 21'($urandom), $urandom};
    frames_made[s]++;
    return {1'b0, 8'(lif), 14'(length), src_mac, handle};
  endfunction

  function automatic int random_length();
    case ($urandom_range(7))
      0: return 12 + $urandom_range(47);
      1: return 60;
      2: return 16383 - $urandom_range(3);
      3: return 1500 + $urandom_range(8000);
      default: return 60 + $urandom_range(1454);
    endcase
  endfunction

  function automatic logic [47:0] random_mac();
    return {16'($urandom), $urandom};
  endfunction

  task automatic send_frame(int s, int lif);
    in_q[s].push_back(frame_desc(s, lif, random_length(), random_mac()));
  endtask

  task automatic send_config(int s, bit write, int table_id, int address, logic [127:0] data);
    tag_counter++;
    in_q[s].push_back({1'b1, write, 2'(table_id), 10'(address), 18'(tag_counter * 40503), data});
  endtask

  task automatic cfg_write(int s, int table_id, int address, logic [127:0] data);
    send_config(s, 1, table_id, address, data);
  endtask

  task automatic cfg_read(int s, int table_id, int address);
    send_config(s, 0, table_id, address, {$urandom, $urandom, $urandom, $urandom});
  endtask

  function automatic int sa_index(int row, int bank);
    return row * 8 + bank;
  endfunction

  function automatic logic [127:0] random_sc(int sa, bit xpn);
    logic [127:0] w;
    w = {$urandom, $urandom, $urandom, $urandom};
    w[127] = 1'b1;
    w[60:51] = 10'(sa);
    w[50] = xpn;
    w[44:43] = 2'($urandom_range(2));
    return w;
  endfunction

  function automatic logic [63:0] random_first_pn(bit xpn);
    if (xpn)
      return {2'b00, 30'($urandom), $urandom};
    return {32'h0, 2'b00, 30'($urandom)} + 64'd1;
  endfunction

  task automatic set_up_path(int s, int lif, int secy, int sa, bit xpn, logic [63:0] first_pn);
    cfg_write(s, TABLE_MAP, lif, {96'h0, 1'b1, 8'(secy), 23'($urandom)});
    cfg_write(s, TABLE_SC, secy, random_sc(sa, xpn));
    cfg_write(s, TABLE_PN, sa, {64'h0, first_pn});
  endtask

  // lif 8s+b of slice s leads to an SA of bank b that no other slice uses
  function automatic int lif_of(int s, int bank);
    return s * 8 + bank;
  endfunction

  task automatic set_up_slices(int banks);
    bit xpn;
    for (int s = 0; s < slice_count; s++)
      for (int b = 0; b < banks; b++) begin
        xpn = 1'($urandom_range(1));
        set_up_path(s, lif_of(s, b), 255 - lif_of(s, b), sa_index(16 + s, b), xpn, random_first_pn(xpn));
      end

    // a slice takes nothing after its own write until the write is in force, so these reads close the setup
    for (int s = 0; s < slice_count; s++)
      cfg_read(s, TABLE_MAP, lif_of(s, 0));
    sync_inputs();
    drain();
  endtask

  // a link that stops moving ends the run, since every later check would wait on it
  task automatic report_stall(string what);
    stall_message = what;
    -> stall_seen;
    wait (finished);
  endtask

  initial begin
    @(stall_seen);
    for (int s = 0; s < slice_count; s++) begin
      if (in_q[s].size() != 0)
        $display("  slice %0d: %0d inputs left, din_valid %b din_ready %b, next %s", s, in_q[s].size(), din_valid[s], din_ready[s],
                 in_q[s][0][159] ? $sformatf("config write=%b table=%0d address=%h", in_q[s][0][158], in_q[s][0][157:156], in_q[s][0][155:146])
                                 : $sformatf("frame lif=%h", in_q[s][0][158:151]));
      if (expect_q[s].size() != 0)
        $display("  slice %0d: %0d outputs outstanding, credits %0d, oldest accepted at edge %0d: %s", s, expect_q[s].size(),
                 slice_credits[s], expect_q[s][0].accepted, describe(expect_q[s][0].word));
    end
    fail(stall_message);
    finish_run();
  end

  task automatic sync_slice(int s);
    longint limit;
    limit = edge_count + 20000;
    while (in_q[s].size() != 0 && !finished) begin
      if (edge_count >= limit)
        report_stall($sformatf("slice %0d: inputs not taken within 20000 edges", s));
      @(posedge clk);
    end
  endtask

  task automatic sync_inputs();
    for (int s = 0; s < slice_count; s++)
      sync_slice(s);
  endtask

  task automatic drain();
    longint limit;
    limit = edge_count + 20000;
    for (int s = 0; s < slice_count; s++)
      while (expect_q[s].size() != 0 && !finished) begin
        if (edge_count >= limit)
          report_stall($sformatf("slice %0d: outputs missing 20000 edges on", s));
        @(posedge clk);
      end
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic set_credits(int mode, int percent);
    for (int s = 0; s < slice_count; s++)
      credit_mode[s] = mode;
    credit_percent = percent;
  endtask

  task automatic set_valid_rate(int percent);
    for (int s = 0; s < slice_count; s++)
      valid_percent[s] = percent;
  endtask

  task automatic measure_start();
    for (int s = 0; s < slice_count; s++) begin
      accept_count[s] = 0;
      stall_count[s] = 0;
      release_count[s] = 0;
    end
    measure_edges = 0;
    measuring = 1;
  endtask

  task automatic share_sa(int sa);
    shared[sa] = 1;
    rule_first[sa] = model_pn[sa];
    rule_issued[sa] = 0;
    rule_count[sa] = 0;
    rule_rekeys[sa] = 0;
    for (int s = 0; s < slice_count; s++)
      rule_has_last[s][sa] = 0;
  endtask

  task automatic close_sa(int sa, int rekeys);
    if (rule_count[sa] != rule_issued[sa])
      fail($sformatf("SA %h: %0d PNs drawn, %0d seen", sa, rule_issued[sa], rule_count[sa]));
    if (rule_rekeys[sa] != rekeys)
      fail($sformatf("SA %h: %0d rekey flags, %0d expected", sa, rule_rekeys[sa], rekeys));
    shared[sa] = 0;
  endtask

  // reads of every entry, spread over the slices
  task automatic read_all_tables(int step);
    for (int i = 0; i < 256; i += step) begin
      cfg_read(i % SLICES, TABLE_MAP, i);
      cfg_read((i + 3) % SLICES, TABLE_SC, i);
    end
    for (int i = 0; i < 1024; i += step)
      cfg_read((i + 5) % SLICES, TABLE_PN, i);
    for (int s = 0; s < slice_count; s++) begin
      cfg_read(s, TABLE_REG, s % 3);
      cfg_read(s, TABLE_MAP, 256 + $urandom_range(767));
    end
    sync_inputs();
    drain();
  endtask

  // the first access of every slice after a core reset
  task automatic first_accesses();
    for (int s = 0; s < slice_count && !quiet; s++)
      case (s % 4)
        0: cfg_read(s, TABLE_MAP, $urandom_range(255));
        1: cfg_read(s, TABLE_SC, $urandom_range(255));
        2: cfg_read(s, TABLE_PN, $urandom_range(1023));
        default: cfg_read(s, TABLE_REG, $urandom_range(2));
      endcase
  endtask

  task automatic random_traffic(int frames, int banks);
    for (int i = 0; i < frames; i++)
      for (int s = 0; s < slice_count; s++)
        send_frame(s, lif_of(s, $urandom_range(banks - 1)));
  endtask

  // entries to read on every slice after the next core reset
  function automatic void note_written();
    written_map.delete();
    written_sc.delete();
    written_pn.delete();
    for (int i = 0; i < 256; i++) begin
      if (model_map[i] != '0 && written_map.size() < 4)
        written_map.push_back(i);
      if (model_sc[i] != '0 && written_sc.size() < 4)
        written_sc.push_back(i);
    end
    for (int i = 0; i < 1024; i++)
      if (model_pn[i] != '1 && written_pn.size() < 4)
        written_pn.push_back(i);
  endfunction

  task automatic read_written();
    for (int s = 0; s < slice_count && !quiet; s++) begin
      foreach (written_map[i])
        cfg_read(s, TABLE_MAP, written_map[i]);
      foreach (written_sc[i])
        cfg_read(s, TABLE_SC, written_sc[i]);
      foreach (written_pn[i])
        cfg_read(s, TABLE_PN, written_pn[i]);
    end
  endtask

  // resets

  task automatic core_reset_assert();
    rst_n = 1'b0;
    request_touched = request_level;
    note_written();
    model_reset();
    first_accesses();
    read_written();
  endtask

  task automatic core_reset_release(int edges);
    repeat (edges) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic core_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    core_reset_assert();
    core_reset_release(CORE_RESET_EDGES);
  endtask

  task automatic wait_ready();
    longint limit;
    limit = edge_count + 3000;
    for (int s = 0; s < slice_count; s++)
      while (in_q[s].size() != 0 && !finished) begin
        if (edge_count >= limit)
          report_stall($sformatf("slice %0d: din_ready not back within 3000 edges of a reset or BIST", s));
        @(posedge clk);
      end
    drain();
  endtask

  // TAP, on tck or on clk in test_mode

  always @(negedge trst_n)
    request_level = 0;

  // a scan from Run-Test/Idle back to it; tap_update fires at the falling edge in Update-DR
  task automatic tap_scan(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out);
    int head;
    int steps;
    bit tms_value;
    head = instruction ? 4 : 3;
    steps = head + length + 2;
    data_out = '0;
    for (int i = 0; i < steps; i++) begin
      if (i < head)
        tms_value = i == 0 || (instruction && i == 1);
      else
        tms_value = i >= head + length - 1 && i < steps - 1;
      @(negedge tap_clock);
      if (i == steps - 1 && !instruction)
        -> tap_update;
      tms = tms_value;
      tdi = i >= head && i < head + length ? data_in[i - head] : 1'b0;
      @(posedge tap_clock);
      if (i == head - 1 && !instruction)
        -> tap_capture;
      if (i >= head && i < head + length)
        data_out[i - head] = tdo;
      else if (tdo !== 1'b0)
        fail($sformatf("TAP: tdo %b outside the shift states", tdo));
    end
  endtask

  task automatic tap_idle_steps(int steps, bit tms_value, bit tdi_value);
    for (int i = 0; i < steps; i++) begin
      @(negedge tap_clock);
      tms = tms_value;
      tdi = tdi_value;
    end
    @(posedge tap_clock);
  endtask

  task automatic tap_reset_tms();
    tap_idle_steps(5, 1, 0);
    request_level = 0;
    tap_idle_steps(1, 0, 0);
  endtask

  task automatic tap_ir(logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1, 4, {60'h0, code}, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("TAP: instruction register captured %b, not 0001", captured[3:0]));
  endtask

  task automatic tap_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    tap_scan(0, length, data_in, data_out);
  endtask

  task automatic tap_check_idcode(string when);
    logic [63:0] out;
    tap_dr(32, 64'h0, out);
    if (out[31:0] !== IDCODE)
      fail($sformatf("TAP %s: IDCODE %h, not %h", when, out[31:0], IDCODE));
  endtask

  task automatic tap_check_bypass(string when);
    logic [63:0] out;
    logic [63:0] pattern;
    pattern = {$urandom, $urandom};
    tap_dr(40, pattern, out);
    if (out[39:0] !== {pattern[38:0], 1'b0})
      fail($sformatf("TAP %s: BYPASS returned %h for %h", when, out[39:0], pattern[39:0]));
  endtask

  // trst_n low for one tck period from a falling edge, then the first access in the next cycle
  task automatic tap_reset_pin();
    @(negedge tck);
    tms = 1'b0;
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
    tap_check_idcode("first access after trst_n");
  endtask

  task automatic bist_request(bit value, output logic captured);
    logic [63:0] out;
    tap_dr(1, {63'h0, value}, out);
    captured = out[0];
    request_level = value;
    request_touched |= value;
  endtask

  task automatic bist_status(output logic done, output logic busy, output logic [47:0] fail_bits);
    logic [63:0] out;
    tap_dr(50, 64'h0, out);
    done = out[0];
    busy = out[1];
    fail_bits = out[49:2];
  endtask

  task automatic hold_inputs_after_update();
    @(tap_update);
    bist_raised_edge = edge_count;
    bist_done_seen = 0;
    bist_hold_errors = 0;
    bist_hold_edges = -1;
    fork
      begin
        bit held;
        do begin
          @(posedge clk);
          held = 1;
          for (int s = 0; s < slice_count; s++)
            held &= din_ready[s] === 1'b0;
        end while (!held);
        bist_hold_edges = edge_count - bist_raised_edge;
      end
    join_none
    repeat (BIST_GRACE_TCK) @(posedge tck);
    repeat (BIST_GRACE_EDGES) @(posedge clk);
    bist_ready_low = 1;
  endtask

  // raise the request and wait for done with every macro passing
  task automatic bist_raise(string when);
    logic captured;
    logic done;
    logic busy;
    logic [47:0] fail_bits;
    longint raised;
    int polls;

    tap_ir(IR_BIST_CTRL);
    fork
      hold_inputs_after_update();
    join_none
    bist_request(1, captured);
    raised = edge_count;
    if (captured !== 1'b0)
      fail($sformatf("BIST %s: request captured as %b before it was raised", when, captured));

    tap_ir(IR_BIST_STATUS);
    polls = 0;
    do begin
      bist_status(done, busy, fail_bits);
      polls++;
      if (done !== 1'b1 && busy !== 1'b1 && edge_count - raised > 200)
        fail($sformatf("BIST %s: status done %b busy %b while requested", when, done, busy));
      if (done !== 1'b1 && fail_bits !== '0)
        fail($sformatf("BIST %s: fail bits %h before done", when, fail_bits));
    end while (done !== 1'b1 && polls < 40 && !finished);
    bist_done_seen = done === 1'b1;
    if (done !== 1'b1)
      fail($sformatf("BIST %s: not done after %0d status reads", when, polls));
    if (busy !== 1'b0)
      fail($sformatf("BIST %s: busy %b with done", when, busy));
    if (fail_bits !== expected_fail)
      fail($sformatf("BIST %s: fail bits %h, expected %h", when, fail_bits, expected_fail));
    for (int s = 0; s < slice_count; s++)
      if (expect_q[s].size() != 0)
        fail($sformatf("BIST %s: slice %0d has %0d descriptors outstanding at done", when, s, expect_q[s].size()));
    model_clear_tables();
  endtask

  task automatic bist_withdraw(string when);
    logic captured;
    logic done;
    logic busy;
    logic [47:0] fail_bits;
    tap_ir(IR_BIST_CTRL);
    fork
      begin
        @(tap_update);
        bist_ready_low = 0;
      end
    join_none
    bist_request(0, captured);
    if (captured !== 1'b1)
      fail($sformatf("BIST %s: request captured as %b while raised", when, captured));
    tap_ir(IR_BIST_STATUS);
    bist_status(done, busy, fail_bits);
    if (done !== 1'b0 || busy !== 1'b0 || fail_bits !== expected_fail)
      fail($sformatf("BIST %s: after withdrawal done %b busy %b fail %h, the fail bits of the run kept", when, done, busy, fail_bits));
  endtask

  // directed programs from tests/gen_cases.py

  task automatic run_program(string name);
    string path;
    int count;
    int op;
    int arg;
    logic [159:0] payload;

    for (int i = 0; i < PROGRAM_WORDS; i++) begin
      program_mem[i] = '0;
      expect_mem[i] = '1;
    end
    path = {"tests/cases/", name, ".prog.hex"};
    $readmemh(path, program_mem);
    path = {"tests/cases/", name, ".expect.hex"};
    $readmemh(path, expect_mem);

    count = 0;
    for (int i = 0; i < PROGRAM_WORDS && expect_mem[i][299:296] != 4'hF; i++) begin
      file_q[int'(expect_mem[i][295:288])].push_back(expect_mem[i]);
      count++;
    end
    if (program_mem[0][175:168] == 8'h00 || count == 0)
      fail($sformatf("program %s is empty or missing", name));

    for (int pc = 0; pc < PROGRAM_WORDS && !finished; pc++) begin
      op = int'(program_mem[pc][175:168]);
      arg = int'(program_mem[pc][167:160]);
      payload = program_mem[pc][159:0];
      if (op == OP_END)
        break;
      case (op)
        OP_DESC: in_q[arg].push_back(payload);
        OP_SYNC: sync_inputs();
        OP_DRAIN: drain();
        OP_WAIT: wait_edges(int'(payload[31:0]));
        OP_CREDIT: begin
          credit_mode[arg] = int'(payload[1:0]);
          credit_percent = 40;
        end
        OP_SYNC_SLICE: sync_slice(arg);
        default: fail($sformatf("program %s: unknown operation %0d at %0d", name, op, pc));
      endcase
    end
    drain();
    for (int s = 0; s < slice_count; s++)
      if (file_q[s].size() != 0)
        fail($sformatf("program %s: slice %0d produced %0d outputs too few", name, s, file_q[s].size()));
  endtask

  // runs

  task automatic run_workload();
    int frames;
    int permille;
    int worst;
    frames = 1400;
    set_up_slices(8);
    latency_on = 1;
    latency_max = 0;
    summary = "frames on 8 slices at full rate, banks rotating without contention, credits at full rate";
    for (int k = 0; k < frames; k++)
      for (int s = 0; s < slice_count; s++)
        send_frame(s, lif_of(s, (s + k) % 8));
    wait_edges(100);
    measure_start();
    wait_edges(1000);
    measuring = 0;
    worst = 1000000;
    for (int s = 0; s < slice_count; s++) begin
      permille = int'(accept_count[s] * 1000 / measure_edges);
      if (permille < worst)
        worst = permille;
    end
    sync_inputs();
    drain();
    latency_on = 0;

    // lone pairs at every spacing, so a release meets the next allocation at every offset
    for (int gap = 1; gap <= 20; gap++)
      for (int first = 0; first < 2; first++) begin
        for (int s = 0; s < slice_count; s++)
          send_frame(s, first == 0 ? lif_of(s, (s + gap) % 8) : 'hFF);
        wait_edges(gap);
        for (int s = 0; s < slice_count; s++)
          send_frame(s, lif_of(s, (s + gap + 1) % 8));
        wait_edges(24);
      end
    sync_inputs();
    drain();
    $display("FIGURE throughput_permille %0d", worst);
    $display("FIGURE latency_cycles %0d", latency_max);
    summary = $sformatf("%0d frames on 8 slices at full rate, banks rotating without contention, credits at full rate; every field, order, credit and reset rule checked; throughput %0d per 1000 cycles (smallest slice), latency %0d cycles (largest)",
                        frames * SLICES, worst, latency_max);
  endtask

  task automatic run_contended();
    int contended;
    int fixed;
    int frames;
    longint total;
    int worst;
    int permille;
    frames = 1100;
    set_up_slices(8);
    summary = "random banks on all slices with misses, then one SA a slice on every bank in turn, then one bank shared by all, then random gaps and credits";
    for (int s = 0; s < slice_count; s++)
      cfg_write(s, TABLE_MAP, 'hC0 + s, {96'h0, 1'b1, 8'('h10 + s), 23'h0});
    sync_inputs();
    drain();
    for (int i = 0; i < frames; i++)
      for (int s = 0; s < slice_count; s++)
        if ($urandom_range(31) == 0)
          send_frame(s, ($urandom_range(1) == 0) ? 'hC0 + s : 'hF0 + s);
        else
          send_frame(s, lif_of(s, $urandom_range(7)));
    wait_edges(150);
    measure_start();
    wait_edges(800);
    measuring = 0;
    total = 0;
    worst = 1000000;
    for (int s = 0; s < slice_count; s++) begin
      total += accept_count[s];
      permille = int'(accept_count[s] * 1000 / measure_edges);
      if (permille < worst)
        worst = permille;
    end
    sync_inputs();
    drain();
    contended = int'(total * 1000 / (SLICES * measure_edges));
    $display("FIGURE contended_permille %0d", contended);

    // one SA a slice, the banks a permutation, every slice on every bank in turn
    fixed = 1000000;
    for (int offset = 0; offset < SLICES && !finished; offset++) begin
      for (int k = 0; k < 260; k++)
        for (int s = 0; s < slice_count; s++)
          send_frame(s, lif_of(s, (s + offset) % 8));
      wait_edges(60);
      measure_start();
      wait_edges(150);
      measuring = 0;
      for (int s = 0; s < slice_count; s++) begin
        permille = int'(accept_count[s] * 1000 / measure_edges);
        if (permille < 1000)
          fail($sformatf("slice %0d alone on bank %0d: %0d descriptors taken in %0d cycles, not one a cycle",
                         s, (s + offset) % 8, accept_count[s], measure_edges));
        // the reorder buffer hides a slow credit loop from din_ready for longer than the window
        if (release_count[s] < measure_edges)
          fail($sformatf("slice %0d alone on bank %0d: %0d descriptors released in %0d cycles, not one a cycle",
                         s, (s + offset) % 8, release_count[s], measure_edges));
        if (permille < fixed)
          fixed = permille;
      end
      sync_inputs();
      drain();
    end
    $display("FIGURE fixed_bank_permille %0d", fixed);

    bank_fairness();

    set_valid_rate(70);
    set_credits(CREDIT_RANDOM, 60);
    random_traffic(250, 8);
    sync_inputs();
    set_credits(CREDIT_FULL, 100);
    drain();
    set_valid_rate(100);
    summary = $sformatf("%0d frames, random banks on all slices with misses: %0d per 1000 cycles a slice on average, %0d at the smallest; one SA a slice, every slice on every bank in turn: %0d at the smallest; each bank shared by all slices in turn, one draw in eight for each; then random gaps and random credits",
                        (frames + 250 + (260 + 120) * SLICES) * SLICES, contended, worst, fixed);
  endtask

  // one bank shared by all slices, one draw in eight for each under round-robin grants
  task automatic bank_fairness();
    int window;
    bit uneven;
    string counts;
    window = 240;
    for (int b = 0; b < SLICES && !finished; b++) begin
      for (int k = 0; k < 120; k++)
        for (int s = 0; s < slice_count; s++)
          send_frame(s, lif_of(s, b));
      wait_edges(100);
      measure_start();
      wait_edges(window);
      measuring = 0;
      counts = "";
      uneven = 0;
      for (int s = 0; s < slice_count; s++) begin
        counts = {counts, $sformatf(" %0d", accept_count[s])};
        uneven |= accept_count[s] < window / SLICES - 2 || accept_count[s] > window / SLICES + 2;
      end
      if (uneven)
        fail($sformatf("bank %0d shared by all slices: descriptors taken per slice in %0d cycles%s, not %0d each",
                       b, window, counts, window / SLICES));
      for (int s = 0; s < slice_count; s++)
        if (in_q[s].size() == 0)
          fail($sformatf("bench: slice %0d ran dry before the window on bank %0d ended", s, b));
      sync_inputs();
      drain();
    end
  endtask

  task automatic run_shared_sa();
    int sa_32;
    int sa_64;
    longint total;
    int permille;
    sa_32 = sa_index(77, 3);
    sa_64 = sa_index(78, 6);
    cfg_write(0, TABLE_SC, 'hD0, random_sc(sa_32, 0));
    cfg_write(0, TABLE_SC, 'hD1, random_sc(sa_64, 1));
    cfg_write(0, TABLE_PN, sa_32, 64'h1_0000);
    cfg_write(0, TABLE_PN, sa_64, 64'hFFFF_FF80);
    cfg_write(0, TABLE_REG, 0, 128'h1_0000 + 128'd777);
    cfg_write(0, TABLE_REG, 1, 128'h1_0000_0010);
    summary = "one 32-bit SA and one XPN SA drawn by all slices: PNs unique, increasing on every output, without gaps";
    for (int s = 0; s < slice_count; s++) begin
      cfg_write(s, TABLE_MAP, 'hD0 + s, {96'h0, 1'b1, 8'hD0, 23'($urandom)});
      cfg_write(s, TABLE_MAP, 'hD8 + s, {96'h0, 1'b1, 8'hD1, 23'($urandom)});
      cfg_read(s, TABLE_MAP, 'hD0 + s);
    end
    sync_inputs();
    drain();

    // one port channel on all slices, one frame per cycle in total
    share_sa(sa_32);
    for (int i = 0; i < 200; i++)
      for (int s = 0; s < slice_count; s++)
        send_frame(s, 'hD0 + s);
    wait_edges(100);
    measure_start();
    wait_edges(1000);
    measuring = 0;
    total = 0;
    for (int s = 0; s < slice_count; s++)
      total += accept_count[s];
    permille = int'(total * 1000 / measure_edges);
    sync_inputs();
    drain();
    close_sa(sa_32, 1);
    cfg_read(5, TABLE_PN, sa_32);
    sync_inputs();
    drain();
    $display("FIGURE shared_sa_permille %0d", permille);

    // XPN across bit 32, with gaps and random credits
    share_sa(sa_64);
    set_valid_rate(80);
    set_credits(CREDIT_RANDOM, 50);
    frames_each = 40;
    for (int i = 0; i < frames_each; i++)
      for (int s = 0; s < slice_count; s++)
        send_frame(s, 'hD8 + s);
    sync_inputs();
    set_credits(CREDIT_FULL, 100);
    drain();
    close_sa(sa_64, 1);
    set_valid_rate(100);
    cfg_read(2, TABLE_PN, sa_64);
    sync_inputs();
    drain();
    summary = $sformatf("one 32-bit SA on all slices (1600 frames, %0d per 1000 cycles in total) and one XPN SA across bit 32 (%0d frames); PNs unique, increasing on every output, without gaps, one rekey each",
                        permille, frames_each * SLICES);
  endtask

  task automatic run_credit_starve();
    longint taken_before [SLICES];
    longint taken;
    string counts;
    set_up_slices(8);
    summary = "credits stopped on every link until the reorder buffers are full, then trickling, then random";
    for (int s = 0; s < slice_count; s++)
      cfg_read(s, TABLE_REG, 2);
    sync_inputs();
    drain();

    // every link starved until the reorder buffers are full
    set_credits(CREDIT_STOP, 0);
    for (int s = 0; s < slice_count; s++)
      taken_before[s] = accepted_total[s];
    random_traffic(140, 8);
    wait_edges(800);
    counts = "";
    for (int s = 0; s < slice_count; s++) begin
      taken = accepted_total[s] - taken_before[s];
      counts = {counts, $sformatf(" %0d", taken)};
      if (taken < rob_depth + OUT_CREDITS || taken > rob_depth + OUT_CREDITS + 1)
        fail($sformatf("slice %0d: %0d descriptors taken with credits stopped, ROB_DEPTH %0d and %0d credits",
                       s, taken, rob_depth, OUT_CREDITS));
    end

    // half of the links trickle, the others stay stopped
    for (int s = 0; s < slice_count / 2; s++)
      credit_mode[s] = CREDIT_RANDOM;
    credit_percent = 20;
    wait_edges(400);
    set_credits(CREDIT_FULL, 100);
    sync_inputs();
    drain();

    set_valid_rate(60);
    set_credits(CREDIT_RANDOM, 35);
    random_traffic(200, 8);
    sync_inputs();
    set_credits(CREDIT_FULL, 100);
    drain();
    set_valid_rate(100);
    summary = $sformatf("credits stopped on every link: descriptors taken per slice%s with ROB_DEPTH %0d; then credits trickling on half of the links, then random gaps and credits",
                        counts, rob_depth);
  endtask

  task automatic run_config_cost();
    int writes;
    longint worst;
    writes = 6;
    set_up_slices(8);

    // the other slices at full rate on rotating banks, first without writes, then while slice 0 writes
    for (int k = 0; k < 900; k++)
      for (int s = 1; s < slice_count; s++)
        send_frame(s, lif_of(s, (s + k) % 8));
    wait_edges(20);
    measure_start();
    wait_edges(200);
    measuring = 0;
    for (int s = 1; s < slice_count; s++)
      if (stall_count[s] != 0)
        fail($sformatf("slice %0d: %0d input cycles lost in 200 at full rate without contention and without writes", s, stall_count[s]));
    measure_start();
    for (int i = 0; i < writes; i++)
      cfg_write(0, TABLE_MAP, 'hF0 + i, {96'h0, 1'b0, 8'(i), 23'($urandom)});
    sync_slice(0);
    wait_edges(64);
    measuring = 0;
    worst = 0;
    for (int s = 1; s < slice_count; s++) begin
      if (in_q[s].size() == 0)
        fail($sformatf("bench: slice %0d ran dry before the writes ended", s));
      if (stall_count[s] != writes)
        fail($sformatf("slice %0d: %0d input cycles lost for %0d writes on slice 0", s, stall_count[s], writes));
      if (stall_count[s] > worst)
        worst = stall_count[s];
    end
    sync_inputs();
    drain();
    $display("FIGURE config_write_lost_cycles %0d", (worst + writes - 1) / writes);

    // the writing slice's own cost
    measure_start();
    frames_each = 16;
    for (int i = 0; i < writes; i++) begin
      cfg_write(0, TABLE_MAP, 'hF0 + i, {96'h0, 1'b0, 8'(i + 1), 23'($urandom)});
      for (int k = 0; k < frames_each; k++)
        send_frame(0, lif_of(0, k % 8));
    end
    sync_inputs();
    measuring = 0;
    drain();
    $display("FIGURE config_write_source_lost_cycles %0d", (stall_count[0] + writes - 1) / writes);
    summary = {summary, $sformatf("; %0d input cycles lost a write on the other slices, %0d on the writing slice",
                                  (worst + writes - 1) / writes, (stall_count[0] + writes - 1) / writes)};
  endtask

  // no PN drawn by misses and table reads, with bank 5 loaded and SAs 0 to 15 live
  task automatic no_stray_draws();
    int lif;
    int padding;
    lif = 0;
    while (model_map[lif][31])
      lif++;
    for (int sa = 0; sa < 16; sa++)
      cfg_write(sa % SLICES, TABLE_PN, sa, 64'h1000 * (sa + 1) + 64'(sa));
    sync_inputs();
    drain();
    // rounds of 7 or 11 descriptors, prime to ROB_DEPTH, so each kind meets every entry
    padding = rob_depth % 7 == 0 ? 4 : 0;
    for (int round = 0; round < 64; round++)
      for (int s = 0; s < slice_count; s++) begin
        send_frame(s, lif_of(s, 5));
        send_frame(s, lif);
        send_frame(s, lif_of(s, 5));
        cfg_read(s, TABLE_MAP, round % 16);
        send_frame(s, lif_of(s, 5));
        cfg_read(s, TABLE_SC, round % 16);
        cfg_read(s, TABLE_REG, round % 3);
        for (int k = 0; k < padding; k++)
          send_frame(s, lif_of(s, 5));
      end
    sync_inputs();
    drain();
    for (int sa = 0; sa < 16; sa++)
      cfg_read((sa + 3) % SLICES, TABLE_PN, sa);
    sync_inputs();
    drain();
  endtask

  task automatic run_reset();
    longint taken_before [SLICES];
    summary = "both resets at minimum length from power-on and in traffic, rst_n alone and trst_n alone in traffic, first accesses, tables cleared";

    // the power-on reset of both domains at their minimum length came first
    read_all_tables(1);
    tap_ir(IR_BYPASS);

    // rst_n alone in traffic, with a TAP scan across it
    set_up_slices(2);
    random_traffic(300, 2);
    wait_edges(120);
    fork
      tap_check_bypass("scan across a core reset");
      begin
        wait_edges(300);
        core_reset();
      end
    join
    wait_ready();
    tap_check_bypass("after a core reset");
    read_all_tables(1);

    // trst_n alone in traffic, in the middle of a scan
    set_up_slices(2);
    set_valid_rate(30);
    random_traffic(600, 2);
    wait_edges(120);
    tap_idle_steps(1, 1, 0);
    tap_idle_steps(9, 0, 1);
    for (int s = 0; s < slice_count; s++)
      taken_before[s] = accepted_total[s];
    tap_reset_pin();
    for (int s = 0; s < slice_count; s++)
      if (accepted_total[s] - taken_before[s] < 20 || in_q[s].size() == 0)
        fail($sformatf("slice %0d: %0d descriptors taken across a TAP reset, %0d left", s, accepted_total[s] - taken_before[s], in_q[s].size()));
    sync_inputs();
    drain();
    set_valid_rate(100);
    for (int s = 0; s < slice_count; s++) begin
      cfg_read(s, TABLE_MAP, lif_of(s, 1));
      cfg_read(s, TABLE_SC, 255 - lif_of(s, 0));
      cfg_read(s, TABLE_PN, sa_index(16 + s, 1));
    end
    sync_inputs();
    drain();

    // both together in traffic
    random_traffic(300, 2);
    wait_edges(150);
    both_resets();
    wait_ready();
    read_all_tables(1);
    accept_pointer_reset();
    summary = "both resets at minimum length from power-on and in traffic, rst_n alone in traffic across a TAP scan, trst_n alone in traffic and mid-scan; din_ready and dout_valid low in reset and for the clear after it, a first access right after each reset, written entries read on every slice and every table entry cleared after each core reset, the TAP kept across a core reset, traffic and tables kept across a TAP reset, slice 1's accept pointer back at bank 0 after a core reset";
  endtask

  // A core reset returns the crossbar's accept pointers to bank 0. Slice 1's last accept before
  // the reset is bank 3, which leaves its pointer on bank 4. After the reset its first offer is
  // of banks 2 and 5 at once: slices 0 and 1 read a PN of bank 2 in the same cycle, bank 2 grants
  // slice 0, and in the next cycle it grants slice 1 while bank 5 grants slice 1's second read.
  // From bank 0 slice 1 accepts bank 2; a pointer kept across the reset takes bank 5 first and
  // releases the read of bank 2 a cycle late, which the issue and match rules judge. PN reads
  // pass the banks and need no table written, so the reset queues no reads of written entries.
  task automatic accept_pointer_reset();
    longint choices;
    if (slice_count < 2)
      return;
    cfg_read(1, TABLE_PN, sa_index(40, 3));
    sync_inputs();
    drain();
    wait_edges(10);
    core_reset();
    wait_ready();
    wait_edges(10);
    choices = first_choices[1];
    cfg_read(0, TABLE_PN, sa_index(41, 2));
    cfg_read(1, TABLE_PN, sa_index(42, 2));
    cfg_read(1, TABLE_PN, sa_index(43, 5));
    sync_inputs();
    drain();
    if (first_choices[1] != choices + 1)
      fail($sformatf("bench: slice 1 was offered several banks in %0d first passes after the core reset, 1 planned", first_choices[1] - choices));
  endtask

  // A PN write on the writer and two draws of the written SA behind it. The first draw can be taken
  // in the cycle after the write and waits inside the slice, so the hold shows before the second.
  task automatic write_then_draw(int writer, int sa, int lif, output longint hold);
    longint count;
    longint first_taken;
    count = accepted_total[writer];
    cfg_write(writer, TABLE_PN, sa, {64'h0, random_first_pn(0)});
    send_frame(writer, lif);
    send_frame(writer, lif);
    while (accepted_total[writer] < count + 2 && !finished)
      @(posedge clk);
    first_taken = taken_edge[writer];
    sync_slice(writer);
    hold = taken_edge[writer] - first_taken - 1;
  endtask

  task automatic check_hold(int writer, longint hold, longint reference, string when);
    if (hold != reference)
      fail($sformatf("slice %0d: %0d input cycles lost after its PN write %s, %0d with the bank idle", writer, hold, when, reference));
  endtask

  // PN writes into a bank that the other slices keep requesting
  task automatic run_pn_write_contended();
    int bank;
    int writer;
    int written;
    int loader;
    int second_loader;
    int offset;
    int writes;
    longint reference;
    longint hold;
    longint drawn;
    longint next_write;
    longint resumed;
    int rounds;

    bank = 3;
    writer = 6;
    written = sa_index(100, bank);
    writes = 0;
    set_up_slices(8);
    set_up_path(writer, 'h80, 'h80, written, 0, 64'h1);
    cfg_write(writer, TABLE_MAP, 'h90, '0);
    cfg_read(writer, TABLE_MAP, 'h80);
    sync_inputs();
    drain();
    summary = "PN writes into a bank that the other slices keep requesting";

    write_then_draw(writer, written, 'h80, reference);
    drain();

    // Requests of two other slices a cycle apart, from 12 edges before the write to 11 edges after it,
    // in both orders. The writer's draws come last in every step, so the bank's grant pointer starts
    // each step on the slice after the writer, and in one of the orders the later request is the one
    // that the grant prefers.
    for (int step = 0; step < 48; step++) begin
      offset = step % 24 - 12;
      loader = (writer + (step < 24 ? 2 : 1)) % SLICES;
      second_loader = (writer + (step < 24 ? 1 : 2)) % SLICES;
      fork
        begin
          wait_edges(offset < 0 ? 0 : offset);
          send_frame(loader, lif_of(loader, bank));
          wait_edges(1);
          send_frame(second_loader, lif_of(second_loader, bank));
        end
        begin
          wait_edges(offset < 0 ? -offset : 0);
          write_then_draw(writer, written, 'h80, hold);
        end
      join
      sync_inputs();
      drain();
      check_hold(writer, hold, reference, $sformatf("with requests of slices %0d and %0d from %0d edges after it", loader, second_loader, offset));
      writes++;
    end

    // every other slice loads the bank, and the write follows their first frames by 0 to 15 edges
    for (int k = 0; k < 16; k++) begin
      for (int i = 0; i < 24; i++)
        for (int s = 0; s < slice_count; s++)
          if (s != writer)
            send_frame(s, lif_of(s, bank));
      wait_edges(k);
      write_then_draw(writer, written, 'h80, hold);
      check_hold(writer, hold, reference, $sformatf("%0d edges into the load", k));
      writes++;

      // the bank serves one draw in every cycle again
      wait_edges(24);
      measure_start();
      wait_edges(64);
      measuring = 0;
      drawn = 0;
      for (int s = 0; s < slice_count; s++)
        drawn += release_count[s];
      if (drawn != measure_edges)
        fail($sformatf("bank %0d loaded by 7 slices: %0d descriptors released in %0d cycles after a PN write %0d edges into the load",
                       bank, drawn, measure_edges, k));
      for (int s = 0; s < slice_count; s++)
        if (s != writer && expect_q[s].size() == 0)
          fail($sformatf("bench: slice %0d ran dry before the window on bank %0d ended", s, bank));
      sync_inputs();
      drain();
    end

    // The other slices run at full rate on rotating banks while the bank's own slice writes every 50
    // edges. The others take 49 descriptors between writes, so each write meets the rotation one bank
    // on. The writer's last draws have their PNs by the next write, which would otherwise wait for them.
    // A miss takes the place of every eighth draw, so that a source whose request the block or the
    // writer's draws delayed catches up in the crossbar. Without it the delays add up in the reorder
    // buffers until they fill and take input cycles of their own.
    writer = bank;
    rounds = 16;
    for (int i = 0; i < 1100; i++)
      for (int s = 0; s < slice_count; s++)
        if (s != writer)
          send_frame(s, (s + i) % 8 == (bank + 4) % 8 ? 'h90 : lif_of(s, (s + i) % 8));
    wait_edges(40);
    measure_start();
    next_write = edge_count;
    for (int k = 0; k < rounds; k++) begin
      while (edge_count < next_write)
        @(posedge clk);
      next_write = edge_count + 50;
      write_then_draw(writer, written, 'h80, hold);
      check_hold(writer, hold, reference, $sformatf("at rotation step %0d", k));
      writes++;

      // every other slice loses the cycle after capturing the broadcast, two before the writer reopens
      resumed = taken_edge[writer];
      for (int s = 0; s < slice_count; s++)
        if (s != writer && stall_edge[s] != resumed - 2)
          fail($sformatf("slice %0d: last input cycle lost at edge %0d, the writer's input reopened at edge %0d", s, stall_edge[s], resumed));
    end
    wait_edges(8);
    measuring = 0;
    for (int s = 0; s < slice_count; s++)
      if (s != writer && stall_count[s] != rounds)
        fail($sformatf("slice %0d: %0d input cycles lost for %0d PN writes on slice %0d", s, stall_count[s], rounds, writer));

    // full rate after the writes
    wait_edges(50);
    measure_start();
    wait_edges(200);
    measuring = 0;
    for (int s = 0; s < slice_count; s++) begin
      if (s == writer)
        continue;
      if (in_q[s].size() == 0)
        fail($sformatf("bench: slice %0d ran dry before the window ended", s));
      if (accept_count[s] != measure_edges || release_count[s] != measure_edges)
        fail($sformatf("slice %0d after PN writes: %0d descriptors taken and %0d released in %0d cycles, not one a cycle",
                       s, accept_count[s], release_count[s], measure_edges));
    end
    sync_inputs();
    drain();

    // every SA of the bank holds its count of draws
    for (int s = 0; s < slice_count; s++)
      cfg_read((s + 1) % SLICES, TABLE_PN, sa_index(16 + s, bank));
    cfg_read(0, TABLE_PN, written);
    sync_inputs();
    drain();
    summary = $sformatf("%0d PN writes into bank %0d while the other slices request it: requests of two slices at each of 24 offsets in both orders, the bank loaded by 7 slices at 16 offsets, 7 slices at full rate on rotating banks with a miss in eight at every phase of the rotation; PNs exact, %0d input cycles lost by the writer each time, one by every other slice, one draw per cycle and full rate after the writes",
                        writes, bank, reference);
  endtask

  // the spare credit of a slice's own bank, and second passes that offer one source several banks
  task automatic run_schedule();
    int first;
    int second;
    int bank;
    int pattern_first [$];
    int pattern_second [$];
    longint choices_before;
    string counts;
    set_up_slices(8);
    summary = "two slices sharing a bank with directed patterns, every bank in turn, then every slice in turn on its own bank and the next among slices on random banks";
    choices_before = second_choices;

    for (int shared_bank = 0; shared_bank < SLICES && !finished; shared_bank++)
      for (int pattern = 0; pattern < 2; pattern++) begin
        first = (shared_bank + 1) % SLICES;
        second = (shared_bank + 2) % SLICES;
        if (pattern == 0) begin
          pattern_first = '{0, 0, 0, 1, 5, 5};
          pattern_second = '{0, 2, 6};
        end
        else begin
          pattern_first = '{0, 0, 5, 5};
          pattern_second = '{0, 0, 6, 6};
        end
        for (int k = 0; k < 240; k++) begin
          send_frame(first, lif_of(first, (shared_bank + pattern_first[k % pattern_first.size()]) % SLICES));
          send_frame(second, lif_of(second, (shared_bank + pattern_second[k % pattern_second.size()]) % SLICES));
        end
        sync_inputs();
        drain();
      end

    // Each slice in turn draws from its own bank and the next while the others draw at random, so that
    // the second pass offers it both banks with its accept pointer on either of them.
    counts = "";
    for (int target = 0; target < slice_count && !finished; target++) begin
      second_wrapped[target] = 0;
      for (int k = 0; k < 1500; k++)
        for (int s = 0; s < slice_count; s++)
          send_frame(s, lif_of(s, s == target ? (s + $urandom_range(1)) % SLICES : $urandom_range(SLICES - 1)));
      sync_inputs();
      drain();
      counts = {counts, $sformatf(" %0d", second_wrapped[target])};
    end
    summary = $sformatf("two slices sharing a bank with directed patterns, every bank in turn, then every slice in turn on its own bank and the next among slices on random banks; every release judged against the issue and match rules, %0d second-pass accepts among several banks, offers of the banks on both sides of the accept pointer to the slice in turn%s",
                        second_choices - choices_before, counts);
  endtask

  // rotating banks on every slice, one descriptor a cycle in and out
  task automatic check_full_rate(string after, output int worst);
    int permille;
    set_up_slices(8);
    for (int k = 0; k < 1400; k++)
      for (int s = 0; s < slice_count; s++)
        send_frame(s, lif_of(s, (s + k) % 8));
    wait_edges(100);
    measure_start();
    wait_edges(1000);
    measuring = 0;
    worst = 1000;
    for (int s = 0; s < slice_count; s++) begin
      permille = int'((accept_count[s] < release_count[s] ? accept_count[s] : release_count[s]) * 1000 / measure_edges);
      if (permille < 1000)
        fail($sformatf("slice %0d %s: %0d descriptors taken and %0d released in %0d cycles, not one a cycle",
                       s, after, accept_count[s], release_count[s], measure_edges));
      if (permille < worst)
        worst = permille;
    end
    sync_inputs();
    drain();
  endtask

  // the crypto engines hold some of each link's credits when the core is reset in traffic
  task automatic run_reset_credits();
    int held [SLICES];
    int held_least [SLICES];
    int held_most [SLICES];
    longint released_before [SLICES];
    longint released;
    string counts;
    int worst;
    summary = "core resets in traffic while the crypto engines hold credits";
    for (int s = 0; s < slice_count; s++) begin
      held_least[s] = RESET_CREDITS;
      held_most[s] = 0;
    end

    for (int round = 0; round < 4 && !finished; round++) begin
      set_up_slices(8);

      // each engine keeps back a different count, and in the last round returns credits at random
      for (int s = 0; s < slice_count; s++) begin
        credit_mode[s] = round < 3 ? CREDIT_KEEP : CREDIT_RANDOM;
        credit_keep[s] = (s + 3 * round) % RESET_CREDITS + 1;
      end
      credit_percent = 30;
      random_traffic(300, 8);
      wait_edges(200 + 13 * round);
      for (int s = 0; s < slice_count; s++) begin
        held[s] = owed[s];
        if (round < 3 && owed[s] < credit_keep[s])
          fail($sformatf("bench: engine of slice %0d holds %0d credits, not %0d, at the reset", s, owed[s], credit_keep[s]));
        if (owed[s] < held_least[s])
          held_least[s] = owed[s];
        if (owed[s] > held_most[s])
          held_most[s] = owed[s];
      end

      // the engines are reset with the core and return nothing afterwards, except pulses inside the reset
      set_credits(CREDIT_STOP, 0);
      credit_in_reset = 1;
      core_reset();
      credit_in_reset = 0;
      for (int s = 0; s < slice_count; s++) begin
        released_before[s] = outputs_total[s];
        for (int k = 0; k < 6; k++)
          send_frame(s, lif_of(s, k));
      end
      sync_inputs();
      wait_edges(200);
      for (int s = 0; s < slice_count; s++) begin
        released = outputs_total[s] - released_before[s];
        if (released != RESET_CREDITS)
          fail($sformatf("slice %0d: %0d descriptors released after the core reset without a returned credit, not %0d (engine held %0d at the reset)",
                         s, released, RESET_CREDITS, held[s]));
        if (expect_q[s].size() == 0)
          fail($sformatf("bench: slice %0d had nothing left to release after its %0d credits", s, released));
      end

      // then one credit at a time, each releasing one descriptor
      for (int k = 1; k <= 3; k++) begin
        set_credits(CREDIT_COUNTED, 0);
        for (int s = 0; s < slice_count; s++)
          credit_grants[s] = 1;
        wait_edges(40);
        for (int s = 0; s < slice_count; s++)
          if (outputs_total[s] - released_before[s] != RESET_CREDITS + k)
            fail($sformatf("slice %0d: %0d descriptors released after %0d credits returned since the core reset",
                           s, outputs_total[s] - released_before[s], k));
      end
      set_credits(CREDIT_FULL, 100);
      drain();
    end

    check_full_rate("after the core resets", worst);

    counts = "";
    for (int s = 0; s < slice_count; s++)
      counts = {counts, $sformatf(" %0d-%0d", held_least[s], held_most[s])};
    summary = $sformatf("four core resets in traffic with the engines holding credits (per slice, least and most held:%s) and returning credits inside the reset: exactly %0d descriptors released after each reset without a returned credit, then one per returned credit; then %0d per 1000 cycles in and out (smallest slice)",
                        counts, RESET_CREDITS, worst);
  endtask

  task automatic both_resets();
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b0;
    @(posedge clk);
    #(period_ns * 0.3);
    core_reset_assert();
    tap_released = 0;
    fork
      begin
        @(negedge tck);
        trst_n = 1'b1;
        tap_check_idcode("first access after trst_n with rst_n");
        tap_released = 1;
      end
    join_none
    core_reset_release(CORE_RESET_EDGES);
    wait (tap_released);
  endtask

  task automatic check_no_bist(string when);
    logic done;
    logic busy;
    logic [47:0] fail_bits;
    tap_ir(IR_BIST_STATUS);
    bist_status(done, busy, fail_bits);
    if (done !== 1'b0 || busy !== 1'b0)
      fail($sformatf("BIST %s: status done %b busy %b, BIST was relaunched", when, done, busy));
    tap_ir(IR_BIST_CTRL);
  endtask

  // when the inputs stay held after a core reset, the BIST status tells why
  task automatic ready_or_status(string when);
    longint limit;
    limit = edge_count + 3000;
    while (in_q[0].size() != 0 && edge_count < limit)
      @(posedge clk);
    if (in_q[0].size() != 0)
      check_no_bist({when, ", din_ready still low 3000 edges after the core reset"});
    wait_ready();
  endtask

  task automatic run_reset_bist();
    logic captured;
    int offsets;
    int slice_id;
    offsets = int'(BIST_GRACE_TCK * 20.0 / period_ns) + BIST_GRACE_EDGES;
    tap_ir(IR_BIST_CTRL);
    bist_request(0, captured);
    summary = "rst_n in each cycle of the BIST start transfer and in mid-march, trst_n after a completed BIST";
    if (captured !== 1'b0)
      fail($sformatf("BIST request captured as %b after reset", captured));

    // rst_n in each cycle of the start transfer, as long as the inputs may take to be held
    for (int k = 0; k < offsets && !finished; k++) begin
      slice_id = k % SLICES;
      set_up_path(slice_id, 'h40 + k, 'h40 + k, sa_index(50 + k, slice_id), 0, 64'd5);
      sync_inputs();
      drain();
      fork
        begin
          @(tap_update);
          repeat (k) @(posedge clk);
          #(period_ns * 0.3);
          core_reset_assert();
          core_reset_release(CORE_RESET_EDGES);
        end
        bist_request(1, captured);
      join
      if (captured !== 1'b0)
        fail($sformatf("BIST request captured as %b before it was raised", captured));
      ready_or_status($sformatf("with rst_n %0d cycles after the request", k));
      cfg_read(slice_id, TABLE_MAP, 'h40 + k);
      cfg_read(slice_id, TABLE_PN, sa_index(50 + k, slice_id));
      read_all_tables(37);
      bist_request(0, captured);
      if (captured !== 1'b1)
        fail($sformatf("BIST request captured as %b while raised", captured));
      random_traffic(20, 8);
      sync_inputs();
      drain();
    end
    check_no_bist("after the rst_n sweep");

    // rst_n in mid-march
    fork
      begin
        @(tap_update);
        repeat (1200) @(posedge clk);
        #(period_ns * 0.3);
        core_reset_assert();
        core_reset_release(CORE_RESET_EDGES);
      end
      bist_request(1, captured);
    join
    ready_or_status("with rst_n in mid-march");
    read_all_tables(5);
    check_no_bist("with rst_n in mid-march");
    bist_request(0, captured);

    // trst_n after one completed run withdraws the request and starts nothing
    set_up_slices(1);
    bist_raise("completed before trst_n");
    bist_ready_low = 0;
    tap_reset_pin();
    first_accesses();
    wait_ready();
    read_all_tables(5);
    set_up_slices(2);
    random_traffic(100, 2);
    wait_edges(50);
    tap_reset_pin();
    sync_inputs();
    drain();
    for (int s = 0; s < slice_count; s++) begin
      cfg_read(s, TABLE_MAP, lif_of(s, 0));
      cfg_read(s, TABLE_SC, 255 - lif_of(s, 1));
      cfg_read(s, TABLE_PN, sa_index(16 + s, 0));
    end
    sync_inputs();
    drain();
    check_no_bist("after trst_n");
    summary = $sformatf("rst_n at each of the %0d cycles after the BIST request and in mid-march: no relaunch, tables cleared; trst_n after a completed BIST and again with tables loaded: nothing started, tables kept",
                        offsets);
  endtask

  // TAP on clk in test_mode, with scan_en low and tck held
  task automatic tap_on_clk();
    @(negedge tck);
    tck_run = 0;
    @(negedge clk);
    test_mode = 1'b1;
    tap_reset_tms();
    tap_check_idcode("on clk in test_mode");
    tap_ir(IR_BYPASS);

    // trst_n blocked
    @(negedge clk);
    trst_n = 1'b0;
    repeat (4) @(negedge clk);
    trst_n = 1'b1;
    tap_check_bypass("on clk in test_mode, after trst_n");

    // change clocks while both are low, so the TAP sees no extra edge
    @(negedge clk);
    test_mode = 1'b0;
    tck_run = 1;
    tap_reset_tms();
    tap_check_idcode("on tck after test_mode");
  endtask

  task automatic run_bist();
    longint idle_hold;
    logic [63:0] captured_word;
    logic captured;
    logic done;
    logic busy;
    logic [47:0] fail_bits;
    summary = "TAP instructions on tck and in test_mode, BIST from idle and requested in traffic, status of all 48 macros, tables cleared";

    // instructions
    tap_ir(IR_IDCODE);
    tap_check_idcode("IDCODE instruction");
    tap_ir(IR_BYPASS);
    tap_check_bypass("BYPASS instruction");
    tap_ir(4'b0101);
    tap_check_bypass("unused code 0101");
    tap_ir(4'b0000);
    tap_check_bypass("unused code 0000");
    tap_reset_tms();
    tap_check_idcode("after five TMS ones");
    tap_ir(IR_BIST_STATUS);
    bist_status(done, busy, fail_bits);
    if (done !== 1'b0 || busy !== 1'b0)
      fail($sformatf("BIST status after reset: done %b busy %b", done, busy));
    tap_on_clk();

    // from idle, with tables loaded
    set_up_slices(2);
    bist_raise("from idle");
    idle_hold = bist_hold_edges;
    bist_withdraw("from idle");
    wait_ready();
    read_all_tables(1);

    // requested in traffic
    set_up_slices(8);
    random_traffic(500, 8);
    wait_edges(200);
    bist_raise("in traffic");

    // descriptors wait at the held inputs and enter as soon as the withdrawal reaches the slices
    random_traffic(40, 8);
    for (int s = 0; s < slice_count; s++)
      cfg_read(s, TABLE_REG, 2);
    bist_withdraw("in traffic");
    wait_ready();
    sync_inputs();
    drain();
    read_all_tables(3);

    bist_cancel();
    bist_abandon();

    // scans through Pause-IR and Pause-DR
    tap_scan_paused(1, 4, 2, {60'h0, IR_IDCODE}, captured_word);
    if (captured_word[3:0] !== 4'b0001)
      fail($sformatf("TAP: instruction register captured %b across a pause, not 0001", captured_word[3:0]));
    tap_scan_paused(0, 32, 13, 64'h0, captured_word);
    if (captured_word[31:0] !== IDCODE)
      fail($sformatf("TAP: IDCODE %h across a pause, not %h", captured_word[31:0], IDCODE));
    tap_scan_paused(0, 32, 32, 64'h0, captured_word);
    if (captured_word[31:0] !== IDCODE)
      fail($sformatf("TAP: IDCODE %h with a pause before Update-DR, not %h", captured_word[31:0], IDCODE));
    summary = $sformatf("IR capture, IDCODE, BYPASS with three codes, TMS reset, IDCODE and BYPASS on clk in test_mode with trst_n blocked; BIST from idle and requested in traffic: inputs held until withdrawn (from %0d edges after the request when idle), traffic drained first, all 48 macros pass, traffic waiting at the withdrawal taken at once, tables cleared afterwards; BIST withdrawn before the march (cancelled, tables kept) and in mid-march (no done, tables cleared); scans through the pause states",
                        idle_hold);
  endtask

  // withdrawn while stopped credits keep the slices busy, so the march never starts and the tables stay
  task automatic bist_cancel();
    logic captured;
    logic done;
    logic busy;
    logic [47:0] fail_bits;
    set_up_slices(2);
    set_credits(CREDIT_STOP, 0);
    random_traffic(100, 2);
    wait_edges(200);
    tap_ir(IR_BIST_CTRL);
    fork
      hold_inputs_after_update();
    join_none
    bist_request(1, captured);
    tap_ir(IR_BIST_STATUS);
    bist_status(done, busy, fail_bits);
    if (done !== 1'b0 || busy !== 1'b1 || fail_bits !== '0)
      fail($sformatf("BIST waiting for busy slices: status done %b busy %b fail %h", done, busy, fail_bits));
    bist_withdraw("before the march");
    set_credits(CREDIT_FULL, 100);
    sync_inputs();
    drain();
    for (int s = 0; s < slice_count; s++) begin
      cfg_read(s, TABLE_MAP, lif_of(s, 1));
      cfg_read(s, TABLE_SC, 255 - lif_of(s, 0));
      cfg_read(s, TABLE_PN, sa_index(16 + s, 1));
    end
    sync_inputs();
    drain();
  endtask

  // withdrawn in mid-march, which runs to its end without done and leaves the cleared tables
  task automatic bist_abandon();
    logic captured;
    tap_ir(IR_BIST_CTRL);
    fork
      hold_inputs_after_update();
    join_none
    bist_request(1, captured);
    wait_edges(1500);
    random_traffic(20, 2);
    for (int s = 0; s < slice_count; s++)
      cfg_read(s, TABLE_SC, 255 - lif_of(s, 0));
    fork
      begin
        @(tap_update);
        model_clear_tables();
      end
    join_none
    bist_withdraw("in mid-march");
    wait_ready();
    read_all_tables(9);
  endtask

  // frames on the slice's own paths, with misses, reads and writes of its own entries among them
  task automatic own_descriptor(int s);
    int bank;
    int lif;
    int secy;
    int sa;
    bit xpn;
    bank = $urandom_range(7);
    lif = lif_of(s, bank);
    secy = 255 - lif;
    sa = sa_index(16 + s, bank);
    xpn = model_sc[secy][50];
    case ($urandom_range(63))
      0: cfg_write(s, TABLE_MAP, lif, {96'h0, 1'b1, 8'(secy), 23'($urandom)});
      1: cfg_write(s, TABLE_SC, secy, random_sc(sa, xpn));
      2: cfg_write(s, TABLE_PN, sa, {64'h0, random_first_pn(xpn)});
      3: cfg_read(s, TABLE_MAP, lif);
      4: cfg_read(s, TABLE_PN, sa);
      5, 6: send_frame(s, 'hF0 + s);
      default: send_frame(s, lif);
    endcase
  endtask

  // BIST requested while every slice takes descriptors, some of its links without credits
  task automatic run_bist_drain();
    logic captured;
    logic done;
    logic busy;
    logic [47:0] fail_bits;
    int held [SLICES];
    int polls;
    longint requested;
    string counts;
    int worst;
    summary = "BIST requested through the TAP while every slice takes descriptors";

    set_up_slices(8);
    for (int s = 0; s < slice_count; s++)
      credit_mode[s] = s < 4 ? CREDIT_RANDOM : CREDIT_STOP;
    credit_percent = 40;
    for (int i = 0; i < 600; i++)
      for (int s = 0; s < slice_count; s++)
        own_descriptor(s);
    wait_edges(300);

    // the request, then what was taken until the inputs closed
    tap_ir(IR_BIST_CTRL);
    fork
      hold_inputs_after_update();
    join_none
    bist_request(1, captured);
    requested = bist_raised_edge;
    if (captured !== 1'b0)
      fail($sformatf("BIST request captured as %b before it was raised", captured));
    wait (bist_ready_low);
    counts = "";
    for (int s = 0; s < slice_count; s++) begin
      held[s] = expect_q[s].size();
      counts = {counts, $sformatf(" %0d", held[s])};
      if (held[s] == 0 || in_q[s].size() == 0)
        fail($sformatf("bench: slice %0d has %0d descriptors inside and %0d waiting when its inputs close", s, held[s], in_q[s].size()));
    end
    drained_edge = -1;
    fork
      begin
        int left;
        do begin
          @(posedge clk);
          left = 0;
          for (int s = 0; s < slice_count; s++)
            left += expect_q[s].size();
        end while (left != 0 && !finished);
        drained_edge = edge_count;
      end
    join_none

    // stopped links keep their descriptors, so BIST waits
    tap_ir(IR_BIST_STATUS);
    for (int i = 0; i < 2; i++) begin
      bist_status(done, busy, fail_bits);
      if (done !== 1'b0 || busy !== 1'b1 || fail_bits !== '0)
        fail($sformatf("BIST with descriptors held by stopped links: status done %b busy %b fail %h", done, busy, fail_bits));
    end
    for (int s = 4; s < slice_count; s++)
      if (expect_q[s].size() != held[s])
        fail($sformatf("slice %0d: %0d of %0d descriptors released with its link's credits stopped", s, held[s] - expect_q[s].size(), held[s]));

    // credits back on those links, and done only once every descriptor taken has left
    for (int s = 4; s < slice_count; s++)
      credit_mode[s] = CREDIT_RANDOM;
    polls = 0;
    do begin
      capture_outstanding = -1;
      fork
        begin
          @(tap_capture);
          capture_outstanding = 0;
          for (int s = 0; s < slice_count; s++)
            capture_outstanding += expect_q[s].size();
        end
      join_none
      bist_status(done, busy, fail_bits);
      polls++;
      if (capture_outstanding < 0)
        fail("bench: BIST_STATUS scan without a capture");
      else if (done === 1'b1 && capture_outstanding != 0)
        fail($sformatf("BIST done captured while %0d descriptors taken before the request had not left", capture_outstanding));
      if (done !== 1'b1 && fail_bits !== '0)
        fail($sformatf("BIST fail bits %h before done", fail_bits));
    end while (done !== 1'b1 && polls < 60 && !finished);
    if (done !== 1'b1)
      fail($sformatf("BIST not done after %0d status reads", polls));
    if (busy !== 1'b0 || fail_bits !== '0)
      fail($sformatf("BIST after draining: busy %b fail %h with done", busy, fail_bits));
    for (int s = 0; s < slice_count; s++)
      if (expect_q[s].size() != 0)
        fail($sformatf("slice %0d: %0d descriptors taken before the request never left", s, expect_q[s].size()));
    model_clear_tables();

    // after the withdrawal the waiting descriptors enter and meet the cleared tables
    set_credits(CREDIT_FULL, 100);
    bist_withdraw("after draining");
    wait_ready();

    check_full_rate("after BIST", worst);
    summary = $sformatf("BIST requested in traffic with writes, reads and misses among the frames and four links without credits: inputs closed with%s descriptors inside the slices, done only after all of them left in order (the last %0d edges after the request), tables cleared, then %0d per 1000 cycles in and out (smallest slice)",
                        counts, drained_edge - requested, worst);
  endtask

  // a scan that leaves Shift after pause_at bits for two cycles in Pause, and ends from Pause when pause_at is the length
  task automatic tap_scan_paused(bit instruction, int length, int pause_at, logic [63:0] data_in, output logic [63:0] data_out);
    bit tms_steps [$];
    int bit_steps [$];
    for (int i = 0; i < (instruction ? 4 : 3); i++) begin
      tms_steps.push_back(i == 0 || (instruction && i == 1));
      bit_steps.push_back(-1);
    end
    for (int b = 0; b < length; b++) begin
      tms_steps.push_back(b == pause_at - 1 || b == length - 1);
      bit_steps.push_back(b);
      if (b == pause_at - 1) begin
        foreach (PAUSE_TMS[k]) begin
          tms_steps.push_back(PAUSE_TMS[k] || (k == 3 && b == length - 1));
          bit_steps.push_back(-1);
        end
      end
    end
    if (pause_at != length) begin
      tms_steps.push_back(1);
      bit_steps.push_back(-1);
    end
    tms_steps.push_back(0);
    bit_steps.push_back(-1);

    data_out = '0;
    foreach (tms_steps[i]) begin
      @(negedge tap_clock);
      tms = tms_steps[i];
      tdi = bit_steps[i] >= 0 ? data_in[bit_steps[i]] : 1'b0;
      @(posedge tap_clock);
      if (bit_steps[i] >= 0)
        data_out[bit_steps[i]] = tdo;
      else if (tdo !== 1'b0)
        fail($sformatf("TAP: tdo %b outside the shift states", tdo));
    end
  endtask

  task automatic run_bist_fault();
    logic done;
    logic busy;
    logic [47:0] fail_bits;
    summary = "BIST with a stuck address bit in the macro models: fail bits of exactly those macros at done, 0 until done, kept after withdrawal, cleared by a core reset";
    if (expected_fail == '0)
      fail("bench: test=bist_fault needs a stuck address bit in at least one macro model");

    // a second run starts from the fail bits of the first
    bist_raise("with stuck address bits");
    bist_withdraw("with stuck address bits");
    bist_raise("again with stuck address bits");
    bist_withdraw("again with stuck address bits");

    core_reset();
    expected_fail = '0;
    tap_ir(IR_BIST_STATUS);
    bist_status(done, busy, fail_bits);
    if (done !== 1'b0 || busy !== 1'b0 || fail_bits !== '0)
      fail($sformatf("BIST status after a core reset: done %b busy %b fail %h", done, busy, fail_bits));
  endtask

  // write responses

  task automatic order_open(bit [SLICES-1:0] writers);
    order_writers = writers;
    response_edges.delete();
    lost_edges.delete();
    order_watch = 1;
  endtask

  task automatic order_write(int s, int table_id);
    case (table_id)
      TABLE_MAP: cfg_write(s, TABLE_MAP, 'hA0 + s, {96'h0, $urandom});
      TABLE_SC: cfg_write(s, TABLE_SC, 'hA0 + s, {1'b0, 31'($urandom), $urandom, $urandom, $urandom});
      TABLE_PN: cfg_write(s, TABLE_PN, sa_index(90 + s, s), {64'h0, random_first_pn(0)});
      default: cfg_write(s, TABLE_REG, s % 2, s % 2 == 0 ? 128'hFFFF_FFFF : 128'hFFFF_FFFF_FFFF_FFFF);
    endcase
  endtask

  // Each write makes the watching slices lose one input cycle when it is broadcast. Taken in time
  // order, the i-th response may leave no sooner than the i-th such cycle.
  task automatic order_close(string what, int writes);
    longint limit;
    bit open;
    sync_inputs();
    drain();
    limit = edge_count + 400;
    do begin
      @(posedge clk);
      open = 1;
      for (int s = 0; s < slice_count; s++)
        if (order_writers[s])
          open &= din_ready[s] === 1'b1;
    end while (!open && edge_count < limit && !finished);
    wait_edges(2);
    order_watch = 0;
    if (response_edges.size() != writes || lost_edges.size() != writes) begin
      fail($sformatf("%s: %0d write responses and %0d input cycles lost by the other slices for %0d writes",
                     what, response_edges.size(), lost_edges.size(), writes));
      return;
    end
    for (int i = 0; i < writes; i++)
      if (response_edges[i] < lost_edges[i]) begin
        fail($sformatf("%s: write response %0d of %0d at edge %0d, before the broadcast that the other slices lose at edge %0d",
                       what, i + 1, writes, response_edges[i], lost_edges[i]));
        break;
      end
  endtask

  // the new SA's PN written on one stream, the entry switched on another once the write is answered
  task automatic rekey_round(int round, int writer, int switcher, int traffic, logic [127:0] entry);
    localparam logic [63:0] REKEY_PN = 64'd7;
    longint answer;
    rekey_sa[0] = sa_index(96 + round, 5);
    rekey_sa[1] = sa_index(97 + round, 5);
    rekey_an[0] = round % 4;
    rekey_an[1] = (round + 1) % 4;
    rekey_start[0] = model_pn[rekey_sa[0]];
    rekey_start[1] = REKEY_PN;
    for (int k = 0; k < 2; k++) begin
      rekey_count[k] = 0;
      for (int s = 0; s < slice_count; s++)
        rekey_link_has[k][s] = 0;
    end
    for (int s = 0; s < slice_count; s++) begin
      rekey_switch_index[s] = 64'h7FFF_FFFF_FFFF_FFFF;
      rekey_link_new[s] = 0;
    end

    // hub load and traffic on the entry
    for (int s = 0; s < slice_count; s++)
      if (s != writer && s != switcher && s != traffic)
        for (int i = 0; i < 8; i++)
          cfg_write(s, TABLE_MAP, 'hB0 + s, {96'h0, $urandom});
    valid_percent[traffic] = 35;
    for (int i = 0; i < 60; i++)
      send_frame(traffic, 'h70 + traffic);
    wait_edges(8 + (round * 7) % 23);

    answer = accepted_total[writer] + in_q[writer].size();
    cfg_write(writer, TABLE_PN, rekey_sa[1], {64'h0, REKEY_PN});
    while (outputs_total[writer] <= answer && !finished)
      @(posedge clk);

    rekey_switch_index[switcher] = accepted_total[switcher] + in_q[switcher].size();
    entry[62:61] = 2'(rekey_an[1]);
    entry[60:51] = 10'(rekey_sa[1]);
    cfg_write(switcher, TABLE_SC, rekey_secy, entry);
    for (int i = 0; i < 16; i++)
      send_frame(switcher, 'h70 + switcher);
    sync_inputs();
    drain();
    valid_percent[traffic] = 100;

    // each SA's PNs one sequence from its start, the new one from the written PN
    for (int k = 0; k < 2; k++)
      if (rekey_count[k] != 0 && (rekey_low[k] != rekey_start[k] || rekey_high[k] != rekey_start[k] + 64'(rekey_count[k]) - 64'd1))
        fail($sformatf("rekey %0d: SA %h issued %0d PNs from %h to %h, not a sequence from %h", round, rekey_sa[k],
                       rekey_count[k], rekey_low[k], rekey_high[k], rekey_start[k]));
    if (rekey_count[1] < 16)
      fail($sformatf("rekey %0d: %0d frames drew the new SA %h", round, rekey_count[1], rekey_sa[1]));
    model_pn[rekey_sa[0]] = rekey_start[0] + 64'(rekey_count[0]);
    model_pn[rekey_sa[1]] = rekey_start[1] + 64'(rekey_count[1]);
  endtask

  task automatic run_write_order();
    int rekeys;
    int writer;
    int switcher;
    int traffic;
    logic [127:0] entry;
    summary = "write responses against their broadcasts, and rekeys made on two streams";

    // every table from every slice, the others idle
    for (int t = 0; t < 4 && !finished; t++)
      for (int s = 0; s < slice_count; s++) begin
        order_open(8'(1 << s));
        order_write(s, t);
        order_close($sformatf("slice %0d alone, table %0d", s, t), 1);
      end

    // four slices at once, each on a table of its own, the other four watching
    for (int round = 0; round < 8 && !finished; round++) begin
      order_open(round % 2 == 0 ? 8'h0F : 8'hF0);
      for (int s = 0; s < slice_count; s++)
        if (order_writers[s])
          order_write(s, (s + round) % 4);
      order_close($sformatf("slices %b at once", order_writers), 4);
    end

    // SAs of bank 5, the first current, each later one left with a count above or far above the PN to be written
    rekeys = 12;
    rekey_secy = 'h70;
    entry = random_sc(sa_index(96, 5), 0);
    entry[62:61] = 2'b00;
    for (int k = 0; k <= rekeys; k++)
      cfg_write(k % SLICES, TABLE_PN, sa_index(96 + k, 5), k == 0 ? 128'd7 : k % 2 == 1 ? 128'd5000 : 128'd10);
    cfg_write(0, TABLE_SC, rekey_secy, entry);
    for (int s = 0; s < slice_count; s++)
      cfg_write(s, TABLE_MAP, 'h70 + s, {96'h0, 1'b1, 8'(rekey_secy), 23'($urandom)});
    sync_inputs();
    drain();

    rekey_watch = 1;
    rekey_seen.delete();
    for (int round = 0; round < rekeys && !finished; round++) begin
      writer = (3 * round) % SLICES;
      switcher = (writer + 6 - round % 3) % SLICES;
      traffic = (writer + 7) % SLICES;
      rekey_round(round, writer, switcher, traffic, entry);
    end
    rekey_watch = 0;
    for (int k = 0; k <= rekeys; k++)
      cfg_read((k + 3) % SLICES, TABLE_PN, sa_index(96 + k, 5));
    sync_inputs();
    drain();
    summary = $sformatf("a write to every table from every slice alone and from four slices at once, each response no sooner than the input cycle that the other slices lose to its broadcast; %0d rekeys with the PN written on one stream and the entry switched on another once the write was answered, the hub loaded by five writing slices: every PN once, each SA one sequence, the new SA from the written PN",
                        rekeys);
  endtask

  // BIST raised again

  // A request withdrawn during the march and raised again while the slices still finish it. Only the
  // second march meets the reorder-buffer fault, which starts after the first march's reorder-buffer
  // macros have ended, so a result of the first march reads without fail bits.
  task automatic run_bist_rerequest();
    localparam int RUN_EDGES = 19;
    localparam int ROB_MARCH_EDGES = 1350;
    localparam int MARCH_EDGES = 5382;
    logic captured;
    logic done;
    logic busy;
    logic [47:0] fail_bits;
    logic [63:0] out;
    logic [47:0] fault_bits;
    int fault_ns;
    int scan_edges;
    int polls;
    longint raised;
    longint withdrawn;
    longint raised_again;
    longint capture_edge;
    real raised_ns;
    real raised_again_ns;
    summary = "BIST request withdrawn in mid-march and raised again before that march ends";
    if (!$value$plusargs("fakeregfile_64x64_addr_stuck0_from_ns=%d", fault_ns) || !$test$plusargs("fakeregfile_64x64_addr_stuck0="))
      fail("bench: test=bist_rerequest needs +fakeregfile_64x64_addr_stuck0 and +fakeregfile_64x64_addr_stuck0_from_ns");
    for (int s = 0; s < SLICES; s++)
      fault_bits[6 * s +: 6] = 6'b111000;
    expected_fail = '0;
    scan_edges = int'(6 * 20.0 / period_ns);

    // request
    tap_ir(IR_BIST_CTRL);
    fork
      hold_inputs_after_update();
      begin
        @(tap_update);
        raised_ns = $realtime;
      end
    join_none
    bist_request(1, captured);
    raised = bist_raised_edge;

    // withdrawal 1000 cycles into the march
    while (edge_count < raised + RUN_EDGES + 1000 - scan_edges && !finished)
      @(posedge clk);
    fork
      begin
        @(tap_update);
        withdrawn = edge_count;
      end
    join_none
    bist_request(0, captured);

    // the second request 500 cycles later
    while (edge_count < withdrawn + 500 - scan_edges && !finished)
      @(posedge clk);
    fork
      begin
        @(tap_update);
        raised_again = edge_count;
        raised_again_ns = $realtime;
      end
    join_none
    bist_request(1, captured);
    if (real'(fault_ns) < raised_ns + (RUN_EDGES + ROB_MARCH_EDGES + 20) * period_ns || real'(fault_ns) > raised_again_ns)
      fail($sformatf("bench: the fault starts at %0d ns, not between the first march's reorder-buffer macros' end (after %0.1f ns) and the second request (%0.1f ns)",
                     fault_ns, raised_ns + (RUN_EDGES + ROB_MARCH_EDGES + 20) * period_ns, raised_again_ns));

    // done and busy alone until done, from short scans
    tap_ir(IR_BIST_STATUS);
    polls = 0;
    do begin
      fork
        begin
          @(tap_capture);
          capture_edge = edge_count;
        end
      join_none
      tap_dr(2, 64'h0, out);
      done = out[0];
      busy = out[1];
      polls++;
      if (done !== 1'b1 && busy !== 1'b1)
        fail($sformatf("BIST raised again: status done %b busy %b while requested, %0d edges after the second request", done, busy, edge_count - raised_again));
    end while (done !== 1'b1 && polls < 120 && !finished);
    if (done !== 1'b1)
      fail($sformatf("BIST raised again: not done after %0d status reads", polls));
    else if (capture_edge - raised_again < MARCH_EDGES)
      fail($sformatf("BIST raised again in mid-march: done captured %0d edges after the second request, a march takes %0d (withdrawn %0d edges after the first request, raised again %0d edges later)",
                     capture_edge - raised_again, MARCH_EDGES, withdrawn - raised, raised_again - withdrawn));
    bist_status(done, busy, fail_bits);
    if (done !== 1'b1 || busy !== 1'b0 || fail_bits !== fault_bits)
      fail($sformatf("BIST raised again: status done %b busy %b fail %h, expected the fail bits %h of the fault that only the second march meets",
                     done, busy, fail_bits, fault_bits));
    expected_fail = fault_bits;
    model_clear_tables();
    bist_withdraw("raised again");
    wait_ready();
    summary = $sformatf("BIST request withdrawn %0d edges after it was raised and raised again %0d edges later, with a reorder-buffer fault that only a new march meets: done %0d edges after the second request with its fail bits %h",
                        withdrawn - raised, raised_again - withdrawn, capture_edge - raised_again, fault_bits);
  endtask

  // macros with a stuck address bit from the start, numbered 6 * slice + k
  function automatic logic [47:0] stuck_macros();
    logic [5:0] kinds;
    logic [47:0] macros;
    kinds[0] = $test$plusargs("fakeram7_256x32_addr_stuck0=") != 0 && $test$plusargs("fakeram7_256x32_addr_stuck0_from_ns=") == 0;
    kinds[1] = $test$plusargs("fakeram_256x128_addr_stuck0=") != 0 && $test$plusargs("fakeram_256x128_addr_stuck0_from_ns=") == 0;
    kinds[2] = $test$plusargs("fakeregfile_128x64_addr_stuck0=") != 0 && $test$plusargs("fakeregfile_128x64_addr_stuck0_from_ns=") == 0;
    kinds[5:3] = {3{$test$plusargs("fakeregfile_64x64_addr_stuck0=") != 0 && $test$plusargs("fakeregfile_64x64_addr_stuck0_from_ns=") == 0}};
    for (int s = 0; s < SLICES; s++)
      macros[6 * s +: 6] = kinds;
    return macros;
  endfunction

  // start

  initial begin
    slice_count = SLICES;
    frames_each = 0;
    clk = 1'b0;
    tck = 1'b0;
    rst_n = 1'b1;
    trst_n = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    tck_run = 1;
    reset_end_edge = 0;
    quiet = 0;
    expected_fail = '0;
    edge_count = 0;
    reset_edges = 0;
    judging = 0;
    finished = 0;
    errors = 0;
    bist_ready_low = 0;
    bist_done_seen = 0;
    bist_raised_edge = 0;
    bist_hold_errors = 0;
    measuring = 0;
    measure_edges = 0;
    latency_on = 0;
    latency_max = 0;
    rob_depth = 0;
    tag_counter = 0;
    credit_percent = 100;
    credit_in_reset = 0;
    summary = "";
    schedule_checked = 0;
    second_choices = 0;
    request_level = 0;
    request_touched = 0;
    order_watch = 0;
    order_writers = '0;
    rekey_watch = 0;
    rekey_secy = 0;
    for (int s = 0; s < slice_count; s++) begin
      schedule_order[s] = 0;
      second_wrapped[s] = 0;
      first_choices[s] = 0;
      clearing[s] = 0;
      din_data[s] = '0;
      din_valid[s] = 1'b0;
      dout_credit[s] = 1'b0;
      credit_mode[s] = CREDIT_FULL;
      valid_percent[s] = 100;
      accepted_total[s] = 0;
      outputs_total[s] = 0;
      frames_made[s] = 0;
      accept_count[s] = 0;
      stall_count[s] = 0;
      release_count[s] = 0;
      taken_edge[s] = 0;
      stall_edge[s] = 0;
      credit_keep[s] = 0;
      credit_grants[s] = 0;
      rekey_switch_index[s] = 0;
      rekey_link_new[s] = 0;
      for (int i = 0; i < 1024; i++) begin
        rule_last[s][i] = '0;
        rule_has_last[s][i] = 0;
      end
    end
    for (int i = 0; i < 1024; i++) begin
      rule_first[i] = '0;
      rule_issued[i] = 0;
      rule_count[i] = 0;
      rule_rekeys[i] = 0;
    end
    model_reset();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888889;
    void'($urandom(seed));

    // no traffic through faulty macros
    expected_fail = stuck_macros();
    quiet = expected_fail != '0;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #3.117;
        forever begin
          #10;
          if (tck_run)
            tck = ~tck;
        end
      end
    join_none

    // a run may name several tests, separated by commas, which follow one another after one power-on reset
    split_tests(test_name);
    current_test = test_list[0];
    test_step = 0;
    tests_done = 0;
    foreach (test_list[i])
      if (!(test_list[i] inside {"workload", "contended", "shared_sa", "credit_starve", "config", "config_pn", "config_held",
                                 "pn_write_congested", "pn_write_contended", "reset", "reset_bist", "reset_credits", "bist", "bist_drain", "bist_fault", "schedule",
                                 "write_order", "bist_rerequest"}))
        fail($sformatf("unknown test %s", test_list[i]));
    configured = 1;
  end

  // both resets at their minimum length from whatever state the design starts in
  initial begin
    wait (configured);
    repeat (4) @(posedge clk);
    both_resets();
    wait_ready();
    started = 1;
  end

  task automatic end_run();
    sync_inputs();
    drain();
    wait_edges(20);
    finish_run();
  endtask

  function automatic void split_tests(string names);
    int first;
    first = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        test_list.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  // the tests of a run in turn, each starting with the inputs taken and the outputs drained
  initial begin
    wait (started);
    while (test_step + 1 < test_list.size()) begin
      wait (tests_done > test_step);
      sync_inputs();
      drain();
      $display("SUMMARY test=%s seed=%0d: %s", current_test, seed, summary);
      summary = "";
      test_step++;
      current_test = test_list[test_step];
      -> test_changed;
    end
    wait (tests_done > test_step);
    end_run();
  end

  function automatic bit listed(string name);
    foreach (test_list[i])
      if (test_list[i] == name)
        return 1;
    return 0;
  endfunction

  // each test waits for its turn on an event, since a wait on a string comparison does not compile in Verilator
  task automatic wait_turn(string name);
    while (current_test != name)
      @(test_changed);
  endtask

  // one initial block per test, so that each test compiles as a process of its own
  initial begin
    wait (started);
    if (listed("workload")) begin
      wait_turn("workload");
      run_workload();
      tests_done++;
    end
  end

  initial begin
    wait (started);
    if (listed("contended")) begin
      wait_turn("contended");
      run_contended();
      tests_done++;
    end
  end

  initial begin
    wait (started);
    if (listed("schedule")) begin
      wait_turn("schedule");
      run_schedule();
      tests_done++;
    end
  end

  initial begin
    wait (started);
    if (listed("shared_sa")) begin
      wait_turn("shared_sa");
      run_shared_sa();
      tests_done++;
    end
  end

  initial begin
    wait (started);
    if (listed("credit_starve")) begin
      wait_turn("credit_starve");
      run_credit_starve();
      tests_done++;
    end
  end

  initial begin
    wait (started);
    if (listed("config")) begin
      wait_turn("config");
      summary = "every table written and read back with error responses, write then read and write then data on one stream, writes on all slices at once, thresholds and copies in every slice";
      run_program("config");
      run_config_cost();
      no_stray_draws();
      summary = {summary, "; misses and table reads on every slice leave the PNs of SAs 0 to 15"};
      tests_done++;
    end
  end

  initial begin
    wait (started);
    if (listed("config_pn")) begin
      wait_turn("config_pn");
      summary = "PN writes between same-SA increments, rekey at reset and written thresholds, exhaustion of 32-bit and XPN SAs at the top and at 0, carry into bit 32, every carry of the incrementer in every bank";
      run_program("config_pn");
      tests_done++;
    end
  end

  initial begin
    wait (started);
    if (listed("config_held")) begin
      wait_turn("config_held");
      summary = "frames held behind stopped credits keep SCI, SA and PN of the entries in force when accepted while other slices rewrite those entries";
      run_program("config_held");
      tests_done++;
    end
  end

  initial begin
    wait (started);
    if (listed("pn_write_congested")) begin
      wait_turn("pn_write_congested");
      summary = "PN write on slice 0 with its older frames of that SA waiting in a bank loaded by all eight slices: old frames continue the old sequence, newer ones the written value";
      run_program("pn_write_congested");
      tests_done++;
    end
  end

  initial begin
    wait (started);
    if (listed("pn_write_contended")) begin
      wait_turn("pn_write_contended");
      run_pn_write_contended();
      tests_done++;
    end
  end

  initial begin
    wait (started);
    if (listed("reset")) begin
      wait_turn("reset");
      run_reset();
      tests_done++;
    end
  end

  initial begin
    wait (started);
    if (listed("reset_bist")) begin
      wait_turn("reset_bist");
      run_reset_bist();
      tests_done++;
    end
  end

  initial begin
    wait (started);
    if (listed("bist")) begin
      wait_turn("bist");
      run_bist();
      tests_done++;
    end
  end

  initial begin
    wait (started);
    if (listed("reset_credits")) begin
      wait_turn("reset_credits");
      run_reset_credits();
      tests_done++;
    end
  end

  initial begin
    wait (started);
    if (listed("bist_drain")) begin
      wait_turn("bist_drain");
      run_bist_drain();
      tests_done++;
    end
  end

  initial begin
    wait (started);
    if (listed("bist_fault")) begin
      wait_turn("bist_fault");
      run_bist_fault();
      tests_done++;
    end
  end

  initial begin
    wait (started);
    if (listed("write_order")) begin
      wait_turn("write_order");
      run_write_order();
      tests_done++;
    end
  end

  initial begin
    wait (started);
    if (listed("bist_rerequest")) begin
      wait_turn("bist_rerequest");
      run_bist_rerequest();
      tests_done++;
    end
  end

endmodule
