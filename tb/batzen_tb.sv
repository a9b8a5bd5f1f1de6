// ============================================================================
// batzen_tb.sv: self-checking top-level testbench of batzen_fst
// ============================================================================
`timescale 1ns/1ps

module batzen_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int SCRIPT_DEPTH    = 16384;
  localparam int SCOREBOARD_SIZE = 256;
  localparam int MAX_WRITES      = 4096;
  localparam int MAX_EVENTS      = 256;
  localparam longint WATCHDOG    = 3000000;
  localparam longint NEVER       = 64'h4000_0000_0000_0000;

  localparam int TYPE_PHASE   = 1;
  localparam int TYPE_END     = 15;

  localparam int CMD_WAIT           = 1;
  localparam int CMD_AXI_WRITE      = 2;
  localparam int CMD_AXI_READ       = 3;
  localparam int CMD_DRAIN          = 4;
  localparam int CMD_RESET          = 5;
  localparam int CMD_EXP_READY      = 6;
  localparam int CMD_WAIT_STREAMS   = 7;
  localparam int CMD_AXI_WRITE_READ = 8;
  localparam int CMD_WAIT_DECIDED   = 9;

  localparam int FLAG_MEASURE = 1;
  localparam int FLAG_LATENCY = 2;
  localparam int FLAG_TRAIL   = 4;

  localparam int RATE_NONE      = 0;
  localparam int RATE_BURST     = 1;
  localparam int RATE_SUSTAINED = 2;
  localparam int RATE_MIXED     = 3;
  localparam int RATE_ONE_BANK  = 4;

  localparam int RESP_OKAY   = 0;
  localparam int RESP_SLVERR = 1;
  localparam int RESP_EITHER = 2;

  localparam int PORT_RESET_EDGES   = 4;
  localparam int AXI_RESET_EDGES    = 6;
  localparam int INIT_CYCLES        = 256;
  localparam int READY_LIMIT        = 300;
  localparam int AXI_LOW_ACLK_EDGES = 3;
  localparam int LATENCY_LIMIT      = 14;
  localparam int FIRST_PHASE_EDGE   = 10;
  localparam int MIN_CORE_RESET     = 8;
  localparam int MIN_AXI_RESET      = 8;
  localparam int REPORT_LOG         = 32;
  localparam int WATCHED_FLOWS      = 16;

  localparam logic [11:0] REG_CONTROL = 12'h004;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic         clk;
  logic         aclk;
  logic         rst_n;
  logic         aresetn;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  logic         lkp_valid;
  logic         lkp_ready;
  logic [119:0] lkp_key;
  logic [15:0]  lkp_tag;

  logic         ins_valid;
  logic         ins_ready;
  logic         ins_op;
  logic [119:0] ins_key;
  logic [11:0]  ins_queue;

  logic         dec_valid;
  logic         dec_miss;
  logic [11:0]  dec_queue;
  logic [15:0]  dec_tag;

  logic         drn_valid;
  logic [11:0]  drn_queue;
  logic [15:0]  drn_index;

  logic         exp_valid;
  logic         exp_ready;
  logic [63:0]  exp_data;

  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  batzen_fst dut (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .lkp_valid      (lkp_valid),
    .lkp_ready      (lkp_ready),
    .lkp_key        (lkp_key),
    .lkp_tag        (lkp_tag),
    .ins_valid      (ins_valid),
    .ins_ready      (ins_ready),
    .ins_op         (ins_op),
    .ins_key        (ins_key),
    .ins_queue      (ins_queue),
    .dec_valid      (dec_valid),
    .dec_miss       (dec_miss),
    .dec_queue      (dec_queue),
    .dec_tag        (dec_tag),
    .drn_valid      (drn_valid),
    .drn_queue      (drn_queue),
    .drn_index      (drn_index),
    .exp_valid      (exp_valid),
    .exp_ready      (exp_ready),
    .exp_data       (exp_data),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  // Record layouts follow model/batzen_script.py, which writes the cases.
  string        test_name;
  string        case_directory;
  string        case_names [$];
  int           case_number;
  int           failed_cases;
  string        failed_names;
  real          period_ns;
  logic [255:0] script [SCRIPT_DEPTH];
  longint       edges;
  int           errors;
  int           max_errors;
  bit           verbose;
  bit           finished;

  // Phase
  int           phase_pc;
  int           phase_id;
  bit           phase_active;
  longint       phase_start;
  int           lookup_count;
  int           write_count;
  int           control_count;
  int           event_count;
  int           lookup_base;
  int           write_base;
  int           control_base;
  int           event_base;
  int           lookup_gap;
  int           write_gap;
  int           settle;
  int           settle_left;
  bit           settling;
  longint       timeout;
  int           flags;
  int           lookup_start;
  int           write_start;
  int           window;
  int           write_deadline;
  int           event_deadline;
  longint       first_event_edge;
  bit           phase_reset_seen;
  int           phase_decisions;
  int           burst;
  int           rate_figure;
  int           lookup_at [longint];

  // Lookup stream
  int           lookup_index;
  int           lookup_repeat;
  int           lookup_wait;
  logic [15:0]  lookup_tag_now;

  // Write stream
  int           write_index;
  int           write_wait;
  longint       write_edge [MAX_WRITES];

  // Scoreboard of accepted lookups
  int           board_record [SCOREBOARD_SIZE];
  logic [15:0]  board_tag    [SCOREBOARD_SIZE];
  longint       board_edge   [SCOREBOARD_SIZE];
  int           board_head;
  int           board_tail;

  // Control sequencer
  int           control_index;
  int           wait_left;
  bit           command_busy;
  logic [255:0] command;
  bit           blocking_reset;

  // Resets
  int           core_low_left;
  int           axi_low_left;
  longint       core_fall_edge;
  longint       core_rise_edge;
  longint       axi_fall_edge;
  longint       axi_rise_edge;
  int           axi_low_edges;
  bit           lookup_ready_seen;
  bit           enable_off;

  // AXI4-Lite master
  int           axi_state;
  logic [255:0] axi_command;
  bit           aw_done;
  bit           w_done;
  bit           ar_done;
  bit           b_done;
  bit           axi_started;
  int           address_wait;
  int           data_wait;
  bit           axi_reset_expected;
  int           reset_kind;
  int           reset_offset;
  int           reset_length;
  longint       reset_edge;
  int           axi_transactions;
  int           response_delay;
  bit           held_b;
  bit           held_r;
  logic [15:0]  marks [16];

  // Expiry stream
  bit           exp_ready_level;
  bit           event_matched [MAX_EVENTS];
  bit           exp_stalled;
  logic [63:0]  exp_stalled_data;

  // Drain reports and the watched flow
  logic [11:0]  report_queue [REPORT_LOG];
  logic [15:0]  report_index [REPORT_LOG];
  longint       report_edge  [REPORT_LOG];
  int           report_count;
  int           watch_count;
  logic [119:0] watch_key     [WATCHED_FLOWS];
  logic [11:0]  watch_old     [WATCHED_FLOWS];
  logic [15:0]  watch_tag     [WATCHED_FLOWS];
  longint       watch_edge    [WATCHED_FLOWS];
  bit           watch_steered [WATCHED_FLOWS];
  bit           watch_moved   [WATCHED_FLOWS];

  // Runtime counts since the last core reset
  longint       seen_lookups;
  longint       seen_hits;
  longint       seen_inserts;
  longint       seen_updates;

  // Workload figures
  longint       window_lookups;
  longint       window_inserts;
  longint       latency;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(string message);
    if (finished)
      return;
    $display("BENCH FAIL %s phase %0d edge %0d: %s", test_name, phase_id,
             edges, message);
    errors++;
    if (errors >= max_errors) begin
      $display("BENCH FAIL %s stopped after %0d errors", test_name, errors);
      finish_run();
    end
  endfunction

  // ==========================================================================
  // Phase handling
  // ==========================================================================
  function automatic void start_phase();
    logic [255:0] header;
    header = script[phase_pc];
    if (header[255:252] == TYPE_END) begin
      finish_run();
      return;
    end
    if (header[255:252] != TYPE_PHASE) begin
      fail($sformatf("record %0d is not a phase header", phase_pc));
      finish_run();
      return;
    end
    lookup_count   = int'(header[251:236]);
    write_count    = int'(header[235:220]);
    control_count  = int'(header[219:204]);
    event_count    = int'(header[203:188]);
    lookup_gap     = int'(header[187:180]);
    write_gap      = int'(header[179:172]);
    settle         = int'(header[171:156]);
    timeout        = longint'(header[155:124]);
    flags          = int'(header[123:116]);
    lookup_start   = int'(header[115:100]);
    write_start    = int'(header[99:84]);
    phase_id       = int'(header[83:68]);
    window         = int'(header[67:52]);
    write_deadline = int'(header[51:36]);
    event_deadline = int'(header[35:20]);
    burst          = int'(header[19:4]);
    rate_figure    = int'(header[3:0]);
    lookup_base    = phase_pc + 1;
    write_base     = lookup_base + lookup_count;
    control_base   = write_base + write_count;
    event_base     = control_base + control_count;

    lookup_index     = 0;
    lookup_repeat    = 0;
    lookup_wait      = lookup_start;
    write_index      = 0;
    write_wait       = write_start;
    control_index    = 0;
    command_busy     = 0;
    settling         = 0;
    phase_reset_seen = 0;
    phase_decisions  = 0;
    first_event_edge = NEVER;
    window_lookups   = 0;
    window_inserts   = 0;
    lookup_at.delete();
    for (int i = 0; i < MAX_WRITES; i++)
      write_edge[i] = NEVER;
    for (int i = 0; i < MAX_EVENTS; i++)
      event_matched[i] = 0;
    if (write_count > MAX_WRITES || event_count > MAX_EVENTS)
      fail("phase too large for the bench");
    if (burst > write_count)
      fail("burst longer than the phase's writes");
    phase_start  = edges;
    phase_active = 1;
    if (verbose)
      $display("edge %0d: phase %0d starts (%0d lookups, %0d writes, %0d commands)",
               edges, phase_id, lookup_count, write_count, control_count);
  endfunction

  function automatic bit streams_done();
    return lookup_index >= lookup_count && write_index >= write_count
           && board_head == board_tail;
  endfunction

  function automatic void end_phase();
    logic [255:0] record;
    for (int i = 0; i < event_count; i++) begin
      if (!event_matched[i]) begin
        record = script[event_base + i];
        fail($sformatf("expiry event %016h did not arrive", record[251:188]));
      end
    end
    if ((flags & FLAG_MEASURE) != 0) begin
      $display("FIGURE lookups_per_kcycle %0d", window_lookups * 1000 / window);
      $display("FIGURE inserts_per_kcycle %0d", window_inserts * 1000 / window);
      $display("FIGURE workload_start_ns %0d",
               longint'(real'(phase_start) * period_ns));
      $display("FIGURE workload_end_ns %0d",
               longint'(real'(phase_start + window) * period_ns));
    end
    if ((flags & FLAG_LATENCY) != 0) begin
      $display("FIGURE lookup_latency_cycles %0d", latency);
      if (latency > LATENCY_LIMIT)
        fail($sformatf("lookup latency %0d over %0d", latency, LATENCY_LIMIT));
    end
    if (burst > 0)
      check_burst();
    if (rate_figure != RATE_NONE && write_count > 0)
      report_rate();
    phase_pc     = event_base + event_count;
    phase_active = 0;
  endfunction

  // ==========================================================================
  // Insert bursts
  // ==========================================================================
  // The first burst writes of the phase must be accepted at consecutive
  // edges, each edge also accepting a lookup. With FLAG_TRAIL the lookup
  // taken at the edge after write n must be lookup n + 1.
  function automatic void check_burst();
    longint first;
    first = write_edge[0];
    if ((flags & FLAG_TRAIL) != 0) begin
      for (int i = 0; i < burst; i++) begin
        if (!lookup_at.exists(write_edge[i] + 1)
            || lookup_at[write_edge[i] + 1] != i + 1) begin
          fail($sformatf("lookup %0d not accepted at the edge after insert %0d",
                         i + 1, i));
          break;
        end
      end
    end
    for (int i = 1; i < burst; i++) begin
      if (write_edge[i] != first + i) begin
        fail($sformatf("insert %0d of the burst accepted %0d edges after the first, expected %0d (%0d of %0d back to back)",
                       i, write_edge[i] - first, i, i, burst));
        break;
      end
    end
    for (int i = 0; i < burst; i++) begin
      if (!lookup_at.exists(first + i)) begin
        fail($sformatf("no lookup accepted at edge %0d of the insert burst", i));
        break;
      end
    end
  endfunction

  function automatic string rate_name(int figure);
    case (figure)
      RATE_BURST:     return "burst";
      RATE_SUSTAINED: return "sustained";
      RATE_MIXED:     return "mixed";
      default:        return "one_bank";
    endcase
  endfunction

  // Rates over the edges from the phase's first write to its last
  function automatic void report_rate();
    longint first;
    longint last;
    longint lookups;
    first   = write_edge[0];
    last    = write_edge[write_count - 1];
    lookups = 0;
    foreach (lookup_at[accepted])
      if (accepted >= first && accepted <= last)
        lookups++;
    $display("FIGURE %s_inserts_per_kcycle %0d", rate_name(rate_figure),
             longint'(write_count) * 1000 / (last - first + 1));
    $display("FIGURE %s_lookups_per_kcycle %0d", rate_name(rate_figure),
             lookups * 1000 / (last - first + 1));
  endfunction

  // Ends the current case. The main loop starts the next one, and the
  // last one gives the verdict of the whole list.
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("FIGURE cycles %0d", edges);
    if (errors == 0) begin
      $display("run %s: 0 errors", test_name);
    end else begin
      $display("BENCH FAIL %s with %0d errors", test_name, errors);
      failed_cases++;
      failed_names = {failed_names, failed_cases > 1 ? " " : "", test_name};
    end
    if (case_number + 1 < case_names.size())
      return;
    if (failed_cases == 0)
      $display("BENCH PASS");
    else if (case_names.size() > 1)
      $display("BENCH FAIL %0d of %0d runs failed: %s", failed_cases,
               case_names.size(), failed_names);
    $finish;
  endfunction

  // The first phase waits until both power-on resets have been released
  function automatic void check_phase_progress();
    if (!phase_active && edges > FIRST_PHASE_EDGE)
      start_phase();
    if (!phase_active || finished)
      return;
    if (edges - phase_start > timeout) begin
      fail($sformatf("phase timed out after %0d cycles (lookups %0d/%0d, writes %0d/%0d, control %0d/%0d, board %0d)",
                     edges - phase_start, lookup_index, lookup_count,
                     write_index, write_count, control_index, control_count,
                     board_tail - board_head));
      finish_run();
      return;
    end
    if (write_deadline != 0 && write_index < write_count
        && edges - phase_start == longint'(write_deadline))
      fail($sformatf("writes stalled: %0d of %0d accepted after %0d cycles",
                     write_index, write_count, write_deadline));
    if (event_deadline != 0 && first_event_edge != NEVER
        && edges - first_event_edge == longint'(event_deadline))
      for (int i = 0; i < event_count; i++)
        if (!event_matched[i])
          fail($sformatf("expiry event %0d still missing %0d cycles after the first",
                         i, event_deadline));
    if (!settling && streams_done() && control_index >= control_count
        && !command_busy && core_low_left == 0 && axi_low_left == 0) begin
      settling    = 1;
      settle_left = settle;
    end
    if (settling) begin
      if (settle_left == 0)
        end_phase();
      else
        settle_left--;
    end
  endfunction

  // ==========================================================================
  // Lookup answers
  // ==========================================================================
  // A write of the key accepted before the lookup must be seen, and one
  // accepted before the decision may be seen, so any answer from that range
  // of the record's answer list is correct.
  function automatic bit answer_allowed(int record_index, longint accepted,
                                        longint decided, logic [12:0] seen);
    logic [255:0] record;
    int           depends;
    int           low;
    int           high;
    int           write_number;
    logic [12:0]  option_a;
    logic [12:0]  option_b;
    record  = script[record_index];
    depends = int'(record[102:101]);
    low     = 0;
    high    = 0;
    for (int j = 1; j <= depends; j++) begin
      write_number = (j == 1) ? int'(record[100:89]) : int'(record[62:51]);
      if (write_edge[write_number] < accepted)
        low = j;
      if (write_edge[write_number] < decided)
        high = j;
    end
    for (int j = low; j <= high; j++) begin
      if (j == 0) begin
        option_a = record[115:103];
        option_b = record[115:103];
      end else if (j == 1) begin
        option_a = record[88:76];
        option_b = record[75:63];
      end else begin
        option_a = record[50:38];
        option_b = record[37:25];
      end
      if (seen == option_a || seen == option_b)
        return 1;
    end
    return 0;
  endfunction

  function automatic string answer_text(logic [12:0] answer);
    if (answer[12])
      return "miss";
    return $sformatf("queue %0d", answer[11:0]);
  endfunction

  function automatic void check_decision(bit counted);
    logic [255:0] record;
    logic [12:0]  seen;
    int           slot;
    if (board_head == board_tail) begin
      fail($sformatf("decision without a lookup (tag %0d)", dec_tag));
      return;
    end
    slot   = board_head % SCOREBOARD_SIZE;
    record = script[board_record[slot]];
    seen   = {dec_miss, dec_queue};
    if (dec_tag != board_tag[slot])
      fail($sformatf("decision tag %0d, expected %0d", dec_tag,
                     board_tag[slot]));
    else if (dec_miss && dec_queue != 0)
      fail($sformatf("miss for tag %0d carries queue %0d", dec_tag,
                     dec_queue));
    else if (!answer_allowed(board_record[slot], board_edge[slot], edges, seen))
      fail($sformatf("tag %0d key %030h accepted at edge %0d: %s, expected %s before its writes%s",
                     dec_tag, record[251:132], board_edge[slot],
                     answer_text(seen), answer_text(record[115:103]),
                     record[102:101] == 0 ? "" :
                     $sformatf(", %s or %s after the write accepted at edge %0d",
                               answer_text(record[88:76]),
                               answer_text(record[75:63]),
                               write_edge[record[100:89]])));
    if (record[7])
      check_steering(record, seen, board_edge[slot]);
    if ((flags & FLAG_LATENCY) != 0)
      latency = edges - board_edge[slot];
    phase_decisions++;
    if (counted) begin
      seen_lookups++;
      if (!dec_miss)
        seen_hits++;
    end
    board_head++;
  endfunction

  // ==========================================================================
  // Steering order of a watched flow
  // ==========================================================================
  // A flow leaves its old queue only after a report of that queue passes the
  // last lookup answered with it, and never returns to it.
  function automatic bit report_passes(logic [11:0] queue, logic [15:0] tag,
                                       longint accepted, longint decided);
    int first;
    first = report_count > REPORT_LOG ? report_count - REPORT_LOG : 0;
    for (int i = first; i < report_count; i++) begin
      if (report_queue[i % REPORT_LOG] == queue
          && report_edge[i % REPORT_LOG] > accepted
          && report_edge[i % REPORT_LOG] < decided
          && 16'(report_index[i % REPORT_LOG] - tag) < 16'h8000)
        return 1;
    end
    return 0;
  endfunction

  // A flow is watched from its first marked lookup, whose record names the
  // old queue. The oldest watched flow makes room for a new one.
  function automatic void check_steering(logic [255:0] record,
                                         logic [12:0] seen,
                                         longint accepted);
    int flow;
    flow = -1;
    for (int i = 0; i < WATCHED_FLOWS && i < watch_count; i++)
      if (watch_key[i] == record[251:132])
        flow = i;
    if (flow < 0) begin
      flow                = watch_count % WATCHED_FLOWS;
      watch_key[flow]     = record[251:132];
      watch_old[flow]     = record[114:103];
      watch_steered[flow] = 0;
      watch_moved[flow]   = 0;
      watch_count++;
    end
    if (!seen[12] && seen[11:0] == watch_old[flow]) begin
      if (watch_moved[flow])
        fail($sformatf("tag %0d steered back to old queue %0d", dec_tag,
                       watch_old[flow]));
      watch_tag[flow]     = dec_tag;
      watch_edge[flow]    = accepted;
      watch_steered[flow] = 1;
    end else begin
      if (watch_steered[flow] && !watch_moved[flow]
          && !report_passes(watch_old[flow], watch_tag[flow],
                            watch_edge[flow], edges))
        fail($sformatf("tag %0d left old queue %0d, but no report of it passed tag %0d",
                       dec_tag, watch_old[flow], watch_tag[flow]));
      watch_moved[flow] = 1;
    end
  endfunction

  // ==========================================================================
  // Expiry events
  // ==========================================================================
  function automatic void check_event(logic [63:0] data);
    logic [255:0] record;
    logic [63:0]  expected;
    logic [15:0]  stamp;
    logic [15:0]  low;
    logic [15:0]  high;
    int           mode;
    bit           stamp_ok;
    for (int i = 0; i < event_count; i++) begin
      if (event_matched[i])
        continue;
      record   = script[event_base + i];
      expected = record[251:188];
      mode     = int'(record[179:178]);
      stamp    = data[37:22];
      low      = marks[record[187:184]];
      high     = marks[record[183:180]];
      case (mode)
        0:       stamp_ok = (stamp == expected[37:22]);
        1:       stamp_ok = (stamp >= low) && (stamp <= high);
        default: stamp_ok = 1;
      endcase
      if (stamp_ok && data[63:38] == expected[63:38]
          && data[21:0] == expected[21:0]) begin
        event_matched[i] = 1;
        if (first_event_edge == NEVER)
          first_event_edge = edges;
        return;
      end
    end
    fail($sformatf("unexpected expiry event %016h (bank %0d bucket %0d slot %0d queue %0d)",
                   data, data[63:62], data[61:54], data[53:50], data[49:38]));
  endfunction

  // ==========================================================================
  // Control sequencer
  // ==========================================================================
  function automatic void start_reset(int kind, int core_length,
                                      int axi_length);
    if (kind == 1 || kind == 3)
      core_low_left = core_length;
    if (kind == 2 || kind == 3)
      axi_low_left = axi_length;
  endfunction

  function automatic void run_control();
    int code;
    if (command_busy) begin
      code = int'(command[251:244]);
      case (code)
        CMD_WAIT: begin
          if (wait_left > 0)
            wait_left--;
          if (wait_left == 0)
            command_busy = 0;
        end
        CMD_RESET: begin
          if (!blocking_reset || (core_low_left == 0 && axi_low_left == 0))
            command_busy = 0;
        end
        CMD_WAIT_DECIDED: begin
          if (phase_decisions >= int'(command[243:212]))
            command_busy = 0;
        end
        CMD_WAIT_STREAMS: begin
          if (lookup_index >= lookup_count && write_index >= write_count
              && board_head == board_tail)
            command_busy = 0;
        end
        default: begin
          if (axi_state == 0 && reset_kind == 0 && core_low_left == 0
              && axi_low_left == 0)
            command_busy = 0;
        end
      endcase
    end
    if (command_busy || control_index >= control_count)
      return;

    // Next command
    command = script[control_base + control_index];
    control_index++;
    command_busy = 1;
    code = int'(command[251:244]);
    if (verbose)
      $display("edge %0d: command %0d %016h", edges, code, command[243:180]);
    case (code)
      CMD_WAIT: begin
        wait_left = int'(command[243:212]);
        if (wait_left == 0)
          command_busy = 0;
      end
      CMD_DRAIN: begin
        drn_valid    = 1;
        drn_queue    = command[243:232];
        drn_index    = command[231:216];
        command_busy = 0;
        report_queue[report_count % REPORT_LOG] = drn_queue;
        report_index[report_count % REPORT_LOG] = drn_index;
        report_edge[report_count % REPORT_LOG]  = edges + 1;
        report_count++;
        if (command[215])
          write_edge[command[214:203]] = edges + 1;
      end
      CMD_RESET: begin
        blocking_reset     = command[209];
        axi_reset_expected = command[243];
        start_reset(int'(command[243:242]), int'(command[241:226]),
                    int'(command[225:210]));
        if (!blocking_reset)
          command_busy = 0;
      end
      CMD_EXP_READY: begin
        exp_ready_level = command[243];
        command_busy    = 0;
      end
      CMD_WAIT_STREAMS, CMD_WAIT_DECIDED: ;
      CMD_AXI_WRITE, CMD_AXI_READ, CMD_AXI_WRITE_READ: begin
        axi_command        = command;
        axi_state          = code;
        aw_done            = 0;
        w_done             = 0;
        ar_done            = 0;
        b_done             = 0;
        axi_started        = 0;
        axi_reset_expected = 0;
        response_delay     = axi_transactions % 2;
        axi_transactions++;
        reset_kind         = 0;
        reset_length       = 0;
        reset_edge         = NEVER;
        if (code == CMD_AXI_WRITE) begin
          reset_kind   = int'(command[193:192]);
          reset_offset = int'(command[191:184]);
          reset_length = int'(command[183:176]);
        end else if (code == CMD_AXI_READ) begin
          reset_kind   = int'(command[133:132]);
          reset_offset = int'(command[131:124]);
          reset_length = int'(command[123:116]);
        end
        if (code != CMD_AXI_READ && command[243:234] == REG_CONTROL[11:2]
            && command[200])
          enable_off = 0;
      end
      default: begin
        fail($sformatf("unknown control command %0d", code));
        command_busy = 0;
      end
    endcase
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  function automatic void idle_axi();
    s_axil_awvalid = 0;
    s_axil_wvalid  = 0;
    s_axil_arvalid = 0;
    s_axil_bready  = 0;
    s_axil_rready  = 0;
  endfunction

  function automatic void drive_axi();
    int code;
    code = axi_state;

    // A reset of the AXI domain abandons the transfer
    if (axi_low_left > 0) begin
      if (code != 0 && !axi_reset_expected)
        fail($sformatf("AXI4-Lite transfer %0d abandoned by a reset it did not expect",
                       code));
      idle_axi();
      axi_state = 0;
      return;
    end
    if (code == 0) begin
      idle_axi();
      return;
    end

    // Signals change only in the first clk cycle of an aclk cycle
    if (!aclk)
      return;
    if (!axi_started) begin
      axi_started = 1;
      if (reset_kind != 0)
        reset_edge = edges + longint'(reset_offset);
      address_wait = 0;
      data_wait    = 0;
      if (code == CMD_AXI_WRITE || code == CMD_AXI_WRITE_READ) begin
        s_axil_awaddr = axi_command[243:232];
        s_axil_wdata  = axi_command[231:200];
        s_axil_wstrb  = (code == CMD_AXI_WRITE) ? axi_command[199:196] : 4'hF;
      end
      if (code == CMD_AXI_WRITE && axi_command[175])
        address_wait = int'(axi_command[174:171]);
      else if (code == CMD_AXI_WRITE)
        data_wait = int'(axi_command[174:171]);
      if (code == CMD_AXI_READ) begin
        s_axil_arvalid = 1;
        s_axil_araddr  = axi_command[243:232];
      end
      if (code == CMD_AXI_WRITE_READ) begin
        s_axil_arvalid = 1;
        s_axil_araddr  = axi_command[199:188];
      end
    end
    if (code == CMD_AXI_WRITE || code == CMD_AXI_WRITE_READ) begin
      if (address_wait > 0)
        address_wait--;
      else if (!aw_done)
        s_axil_awvalid = 1;
      if (data_wait > 0)
        data_wait--;
      else if (!w_done)
        s_axil_wvalid = 1;
    end
    if (aw_done)
      s_axil_awvalid = 0;
    if (w_done)
      s_axil_wvalid = 0;
    if (ar_done)
      s_axil_arvalid = 0;
    if ((held_b || held_r) && response_delay > 0)
      response_delay--;
    s_axil_bready = (code != CMD_AXI_READ) && !b_done
                    && (response_delay == 0);
    s_axil_rready = (code != CMD_AXI_WRITE) && (response_delay == 0);
  endfunction

  function automatic void fire_scheduled_reset();
    if (reset_kind == 0 || edges != reset_edge)
      return;
    start_reset(reset_kind, reset_length, reset_length);
    axi_reset_expected = reset_kind >= 2;
    reset_kind = 0;
    if (axi_low_left > 0) begin
      idle_axi();
      axi_state = 0;
    end
  endfunction

  function automatic bit data_allowed(logic [255:0] request,
                                      logic [31:0] data);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] mask;
    int          source;
    longint      value;
    low    = request[231:200];
    high   = request[199:168];
    mask   = request[167:136];
    source = int'(request[115:112]);
    value  = longint'(data);
    if (request[104])
      return 32'(data[15:0] - marks[request[103:100]]) >= low
             && 32'(data[15:0] - marks[request[103:100]]) <= high;
    case (source)
      1: return value == seen_lookups;
      2: return value == seen_hits;
      3: return value == seen_inserts;
      4: return value == seen_updates;
      default: ;
    endcase
    if (request[111])
      return data >= low && data <= high;
    return (data & mask) == (low & mask) || (data & mask) == (high & mask);
  endfunction

  function automatic void write_response(logic [1:0] response);
    int mode;
    mode = int'(axi_command[195:194]);
    if (axi_state == CMD_AXI_WRITE_READ)
      mode = RESP_OKAY;
    if (mode == RESP_OKAY && response != 2'b00)
      fail($sformatf("write to %03h: bresp %0d, expected OKAY",
                     axi_command[243:232], response));
    if (mode == RESP_SLVERR && response != 2'b10)
      fail($sformatf("write to %03h: bresp %0d, expected SLVERR",
                     axi_command[243:232], response));
    if (mode == RESP_EITHER && response != 2'b00 && response != 2'b10)
      fail($sformatf("write to %03h: bresp %0d", axi_command[243:232],
                     response));
  endfunction

  function automatic void read_response(logic [1:0] response,
                                        logic [31:0] data);
    int          mode;
    logic [11:0] address;
    if (axi_state == CMD_AXI_WRITE_READ) begin
      if (!b_done)
        fail("read answered before the write presented with it");
      if (response != 2'b00 || data != axi_command[187:156])
        fail($sformatf("read of %03h after write: %08h resp %0d, expected %08h",
                       axi_command[199:188], data, response,
                       axi_command[187:156]));
      return;
    end
    mode    = int'(axi_command[135:134]);
    address = axi_command[243:232];
    if (axi_command[110])
      marks[axi_command[109:106]] = data[15:0];
    if (response == 2'b10 && mode != RESP_OKAY) begin
      if (data != 0)
        fail($sformatf("read of %03h: SLVERR with data %08h", address, data));
      return;
    end
    if (response != 2'b00 || mode == RESP_SLVERR) begin
      fail($sformatf("read of %03h: rresp %0d, expected %s", address,
                     response, mode == RESP_SLVERR ? "SLVERR" : "OKAY"));
      return;
    end
    if (!axi_command[105] && !data_allowed(axi_command, data)) begin
      if (axi_command[104])
        fail($sformatf("read of %03h: %0d since mark %0d, expected %0d to %0d",
                       address, data[15:0] - marks[axi_command[103:100]],
                       axi_command[103:100], axi_command[231:200],
                       axi_command[199:168]));
      else
        fail($sformatf("read of %03h: %08h, expected %08h (or %08h, source %0d)",
                       address, data, axi_command[231:200],
                       axi_command[199:168], axi_command[115:112]));
    end
  endfunction

  function automatic void sample_axi();
    // Handshakes happen only on the coming aclk edge
    if (!aresetn) begin
      held_b = 0;
      held_r = 0;
      return;
    end
    if (aclk)
      return;
    if (axi_state != 0 && (s_axil_awvalid && s_axil_awready)
        != (s_axil_wvalid && s_axil_wready) && !aw_done && !w_done)
      fail("write address and data accepted at different edges");
    if (axi_state != 0 && s_axil_awvalid && s_axil_awready) begin
      aw_done = 1;
      if (axi_state == CMD_AXI_WRITE && axi_command[170])
        write_edge[axi_command[169:158]] = edges + 1;
    end
    if (axi_state != 0 && s_axil_wvalid && s_axil_wready)
      w_done = 1;
    if (axi_state != 0 && s_axil_arvalid && s_axil_arready)
      ar_done = 1;
    if ((held_b && !s_axil_bvalid) || (held_r && !s_axil_rvalid))
      fail("AXI4-Lite response dropped before its ready");
    held_b = s_axil_bvalid && !s_axil_bready;
    held_r = s_axil_rvalid && !s_axil_rready;

    if (verbose && (s_axil_bvalid && s_axil_bready || s_axil_rvalid && s_axil_rready))
      $display("edge %0d: AXI response b %0d/%0d r %0d/%0d data %08h", edges,
               s_axil_bvalid, s_axil_bresp, s_axil_rvalid, s_axil_rresp,
               s_axil_rdata);
    if (s_axil_bvalid && s_axil_bready) begin
      if (!(aw_done && w_done) || b_done)
        fail("write response without a write");
      else begin
        write_response(s_axil_bresp);
        b_done = 1;
        if (axi_state == CMD_AXI_WRITE && axi_command[170])
          write_edge[axi_command[169:158] + 1] = edges + 1;
        if (axi_state == CMD_AXI_WRITE)
          axi_state = 0;
      end
    end
    if (s_axil_rvalid && s_axil_rready) begin
      if (!ar_done)
        fail("read response without a read");
      else begin
        read_response(s_axil_rresp, s_axil_rdata);
        axi_state = 0;
      end
    end
  endfunction

  // ==========================================================================
  // Per-cycle drive, at the falling edge of clk
  // ==========================================================================
  function automatic void drive_cycle();
    logic [255:0] record;
    bit           core_low;

    drn_valid = 0;
    check_phase_progress();
    if (finished)
      return;
    if (phase_active)
      run_control();
    drive_axi();
    fire_scheduled_reset();

    // Reset pins, held low while a lookup and an insert are offered
    core_low = core_low_left > 0;
    if (core_low && rst_n) begin
      core_fall_edge   = edges;
      enable_off       = 1;
      phase_reset_seen = 1;
      flush_for_core_reset();
    end
    if (!core_low && !rst_n) begin
      core_rise_edge    = edges;
      lookup_ready_seen = 0;
    end
    rst_n = !core_low;
    if (core_low_left > 0)
      core_low_left--;
    if (axi_low_left > 0 && aresetn) begin
      axi_fall_edge = edges;
      axi_low_edges = 0;
    end
    if (axi_low_left == 0 && !aresetn)
      axi_rise_edge = edges;
    aresetn = !(axi_low_left > 0);
    if (axi_low_left > 0)
      axi_low_left--;

    // Lookup stream
    lkp_valid = 0;
    if (!rst_n) begin
      lkp_valid = 1;
      lkp_key   = '1;
      lkp_tag   = '0;
    end else if (phase_active && lookup_index < lookup_count) begin
      if (lookup_wait > 0) begin
        lookup_wait--;
      end else if (script[lookup_base + lookup_index][24] && !phase_reset_seen) begin
        lkp_valid = 0;
      end else begin
        record         = script[lookup_base + lookup_index];
        lkp_valid      = 1;
        lkp_key        = record[251:132];
        lookup_tag_now = record[131:116] + 16'(lookup_repeat);
        lkp_tag        = lookup_tag_now;
      end
    end

    // Write stream
    ins_valid = 0;
    if (!rst_n) begin
      ins_valid = 1;
      ins_op    = 0;
      ins_key   = '1;
      ins_queue = '0;
    end else if (phase_active && write_index < write_count) begin
      if (write_wait > 0) begin
        write_wait--;
      end else if (script[write_base + write_index][118] && !phase_reset_seen) begin
        ins_valid = 0;
      end else begin
        record    = script[write_base + write_index];
        ins_valid = 1;
        ins_key   = record[251:132];
        ins_queue = record[131:120];
        ins_op    = record[119];
      end
    end

    exp_ready = exp_ready_level;
  endfunction

  function automatic void skip_to_post_reset();
    logic [255:0] record;
    while (lookup_index < lookup_count) begin
      record = script[lookup_base + lookup_index];
      if (record[24])
        break;
      lookup_index++;
    end
    lookup_repeat = 0;
    lookup_wait   = 0;
    while (write_index < write_count) begin
      record = script[write_base + write_index];
      if (record[118])
        break;
      write_index++;
    end
    write_wait = 0;
  endfunction

  function automatic void flush_for_core_reset();
    seen_lookups        = 0;
    seen_hits           = 0;
    seen_inserts        = 0;
    seen_updates        = 0;
    exp_stalled         = 0;
    report_count        = 0;
    watch_count         = 0;
    if (phase_active)
      skip_to_post_reset();
  endfunction

  // ==========================================================================
  // Per-cycle sample, late in the clk cycle
  // ==========================================================================
  function automatic void sample_cycle();
    logic [255:0] record;
    bit           core_quiet;
    bit           axi_quiet;
    int           slot;

    // Core reset: ports quiet from the 4th edge, AXI readies from the 6th
    core_quiet = !rst_n && edges >= core_fall_edge + PORT_RESET_EDGES;
    if ((core_quiet || (rst_n && edges < core_rise_edge + INIT_CYCLES))
        && (lkp_ready || ins_ready))
      fail($sformatf("lkp_ready %0d ins_ready %0d during core reset or init",
                     lkp_ready, ins_ready));
    if (((!rst_n && edges >= core_fall_edge + AXI_RESET_EDGES)
         || (rst_n && edges < core_rise_edge + INIT_CYCLES))
        && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail($sformatf("AXI ready during core reset or init (aw %0d w %0d ar %0d)",
                     s_axil_awready, s_axil_wready, s_axil_arready));
    if (core_quiet && (dec_valid || exp_valid))
      fail($sformatf("dec_valid %0d exp_valid %0d during core reset",
                     dec_valid, exp_valid));
    if (core_quiet)
      board_head = board_tail;
    if (enable_off && edges >= core_fall_edge + PORT_RESET_EDGES && ins_ready)
      fail("ins_ready while the table is disabled");
    if (rst_n && lkp_ready)
      lookup_ready_seen = 1;
    if (rst_n && edges == core_rise_edge + READY_LIMIT && !lookup_ready_seen)
      fail($sformatf("lkp_ready still low %0d cycles after rst_n rose",
                     READY_LIMIT));

    // AXI reset: every AXI output low from the 3rd aclk edge
    if (!aresetn && aclk && edges > axi_fall_edge)
      axi_low_edges++;
    axi_quiet = !aresetn && axi_low_edges >= AXI_LOW_ACLK_EDGES;
    if (axi_quiet && (s_axil_awready || s_axil_wready || s_axil_arready
                      || s_axil_bvalid || s_axil_rvalid || s_axil_bresp != 0
                      || s_axil_rresp != 0 || s_axil_rdata != 0))
      fail($sformatf("AXI4-Lite output not low after %0d aclk edges of aresetn (awready %0d wready %0d arready %0d bvalid %0d rvalid %0d bresp %0d rresp %0d rdata %08h)",
                     axi_low_edges, s_axil_awready, s_axil_wready,
                     s_axil_arready, s_axil_bvalid, s_axil_rvalid,
                     s_axil_bresp, s_axil_rresp, s_axil_rdata));
    if (aresetn && edges <= axi_rise_edge + 2
        && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail("AXI ready high in the first aclk edge after aresetn rose");
    if (aresetn && axi_state == 0 && !aclk
        && (s_axil_bvalid || s_axil_rvalid))
      fail("AXI4-Lite response with no transfer outstanding");
    if (aresetn && axi_rise_edge != NEVER
        && ((!s_axil_bvalid && s_axil_bresp != 0)
            || (!s_axil_rvalid && s_axil_rresp != 0)))
      fail($sformatf("bresp %0d rresp %0d while their valid is low",
                     s_axil_bresp, s_axil_rresp));

    // Decisions: after the fall only an in-order prefix, each correct
    if (core_rise_edge != NEVER && !core_quiet && dec_valid)
      check_decision(rst_n);

    // Decision fields without dec_valid
    // Checked in every cycle from the 4th edge of the power-on reset, the
    // first at which the outputs are defined.
    if (edges >= PORT_RESET_EDGES && !dec_valid
        && (dec_miss || dec_queue != 0 || dec_tag != 0))
      fail($sformatf("dec_valid 0 with dec_miss %0d dec_queue %0d dec_tag %0d%s",
                     dec_miss, dec_queue, dec_tag,
                     rst_n ? "" : $sformatf(" at edge %0d of rst_n low",
                                            edges - core_fall_edge)));

    // Lookup and insert handshakes
    if (rst_n && lkp_valid && lkp_ready) begin
      slot                 = board_tail % SCOREBOARD_SIZE;
      board_record[slot]   = lookup_base + lookup_index;
      board_tag[slot]      = lookup_tag_now;
      board_edge[slot]     = edges + 1;
      board_tail++;
      if (board_tail - board_head > SCOREBOARD_SIZE)
        fail("scoreboard overflow");
      if ((flags & FLAG_MEASURE) != 0 && edges + 1 <= phase_start + window)
        window_lookups++;
      if (burst > 0 || rate_figure != RATE_NONE)
        lookup_at[edges + 1] = lookup_index;
      record = script[lookup_base + lookup_index];
      if (lookup_repeat < int'(record[23:8])) begin
        lookup_repeat++;
      end else begin
        lookup_repeat = 0;
        lookup_index++;
        lookup_wait   = lookup_gap;
      end
    end
    if (rst_n && ins_valid && ins_ready) begin
      if (verbose)
        $display("edge %0d: write %0d accepted (op %0d key %030h queue %0d)",
                 edges + 1, write_index, ins_op, ins_key, ins_queue);
      write_edge[write_index] = edges + 1;
      if (ins_op)
        seen_updates++;
      else
        seen_inserts++;
      if ((flags & FLAG_MEASURE) != 0 && edges + 1 <= phase_start + window)
        window_inserts++;
      write_index++;
      write_wait = write_gap;
    end

    // Expiry stream
    if (rst_n && core_rise_edge != NEVER) begin
      if (exp_stalled && (!exp_valid || exp_data != exp_stalled_data))
        fail("exp_data changed or dropped while exp_ready was low");
      exp_stalled      = exp_valid && !exp_ready;
      exp_stalled_data = exp_data;
      if (exp_valid && exp_ready) begin
        if (verbose)
          $display("edge %0d: expiry event %016h", edges + 1, exp_data);
        check_event(exp_data);
      end
    end

    sample_axi();

    if (edges > WATCHDOG) begin
      fail("watchdog expired");
      finish_run();
    end
  endfunction

  // ==========================================================================
  // Cases of the run
  // ==========================================================================
  // +test takes one case or a comma-separated list (+test=starvation,insert_burst)
  function automatic void parse_cases(string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > first)
          case_names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  // Every case starts as from power-on: script loaded, bench state cleared,
  // both resets asserted and the edge count at zero. The caller keeps clk
  // and aclk low here, as they are at time zero.
  function automatic void start_case();
    test_name = case_names[case_number];
    for (int i = 0; i < SCRIPT_DEPTH; i++)
      script[i] = '0;
    $readmemh({case_directory, test_name, ".hex"}, script);

    // Bench state from a known start
    edges            = 0;
    errors           = 0;
    finished         = 0;
    phase_pc         = 0;
    phase_id         = 0;
    phase_active     = 0;
    flags            = 0;
    burst            = 0;
    rate_figure      = 0;
    settling         = 0;
    board_head       = 0;
    board_tail       = 0;
    command_busy     = 0;
    core_low_left    = MIN_CORE_RESET;
    axi_low_left     = MIN_AXI_RESET;
    core_fall_edge   = 0;
    core_rise_edge   = NEVER;
    axi_fall_edge    = 0;
    axi_rise_edge    = NEVER;
    axi_low_edges    = 0;
    lookup_ready_seen = 0;
    enable_off       = 1;
    axi_state        = 0;
    axi_transactions = 0;
    aw_done          = 0;
    w_done           = 0;
    ar_done          = 0;
    b_done           = 0;
    reset_kind       = 0;
    reset_edge       = NEVER;
    axi_reset_expected = 0;
    axi_started      = 0;
    response_delay   = 0;
    held_b           = 0;
    held_r           = 0;
    exp_ready_level  = 1;
    exp_stalled      = 0;
    latency          = 0;
    lookup_index     = 0;
    lookup_count     = 0;
    write_index      = 0;
    write_count      = 0;
    for (int i = 0; i < 16; i++)
      marks[i] = '0;
    flush_for_core_reset();

    // Ports at time zero, both resets asserted
    rst_n          = 0;
    aresetn        = 0;
    scan_en        = 0;
    scan_in        = '0;
    lkp_valid      = 0;
    lkp_key        = '0;
    lkp_tag        = '0;
    ins_valid      = 0;
    ins_op         = 0;
    ins_key        = '0;
    ins_queue      = '0;
    drn_valid      = 0;
    drn_queue      = '0;
    drn_index      = '0;
    exp_ready      = 1;
    s_axil_awvalid = 0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 0;
    s_axil_arvalid = 0;
    s_axil_araddr  = '0;
    s_axil_rready  = 0;
  endfunction

  // ==========================================================================
  // Clocks and the main loop
  // ==========================================================================
  initial begin
    string list;
    real   half;
    real   quarter;

    if (!$value$plusargs("test=%s", list))
      list = "workload";
    parse_cases(list);
    if (case_names.size() == 0)
      $fatal(1, "BENCH FAIL no case named in +test=%s", list);
    // The ECO revision's bench reads the cases of its patched copy
    if (!$value$plusargs("cases=%s", case_directory))
      case_directory = "tests/cases/top/";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 3;
    verbose = $test$plusargs("verbose");
    half    = period_ns / 2.0;
    quarter = period_ns / 4.0;

    clk          = 0;
    aclk         = 0;
    case_number  = 0;
    failed_cases = 0;
    failed_names = "";
    start_case();

    // Inputs change at the falling edge of clk and outputs are sampled a
    // quarter period before the rising edge, so no check races the design.
    // aclk rises with every other rising edge of clk.
    #(half);
    forever begin
      clk  = 1;
      aclk = !aclk;
      edges++;
      #(half);
      clk = 0;
      if (!finished)
        drive_cycle();

      // A finished case hands over at the next falling edge with aclk low,
      // so the next case sees the clocks exactly as at time zero.
      if (finished && !aclk && case_number + 1 < case_names.size()) begin
        case_number++;
        start_case();
        #(half);
      end else begin
        #(quarter);
        if (!finished)
          sample_cycle();
        #(half - quarter);
      end
    end
  end

endmodule
