`timescale 1ns/1ps

// Self-checking testbench of the calibrator top.
module jec_top_tb;

  import jec_ref_pkg::*;

  // SETTINGS
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE = 0.613;          // odd offset, so that edges drift against clk
  localparam int LATENCY = 35;
  localparam int MARK_SPACING = 24;
  localparam int SLOT_COUNT = 16;
  localparam real NEVER = 1.0e15;

  // A core event reaches ERROR within eight hclk cycles, and a status bit lags by up to four.
  // The extra margin covers the sampling points of the bench.
  localparam real EVENT_WINDOW = 8 * HCLK_PERIOD + 3.5;
  localparam real STATUS_LAG = 4 * HCLK_PERIOD + 2.5;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_ERROR = 16'h000C;
  localparam logic [15:0] ADDRESS_TREE = 16'h1000;
  localparam logic [31:0] ID_VALUE = {16'h4A45, 8'h01, 8'(TREE_DEPTH)};

  localparam int EXTRA_CANDIDATE = 0;
  localparam int EARLY_MARK = 1;
  localparam int NO_MARK = 2;
  localparam int REFUSED_WRITE = 3;

  localparam int IN_USE = 0;
  localparam int SWAP_PENDING = 1;
  localparam int COMMIT_PENDING = 2;
  localparam int BUSY = 3;
  localparam int CORE_RESET = 4;

  typedef enum int {EXPECT_AUTO, EXPECT_OKAY, EXPECT_ERROR, EXPECT_ANY} expectation_t;
  typedef enum int {COMMIT_PENDING_STATE, COMMIT_UNCERTAIN_STATE} commit_state_t;

  // PORTS
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         cand_valid = 1'b0;
  logic         cand_first = 1'b0;
  logic [249:0] cand_energy = '0;
  logic [24:0]  cand_overflow = '0;
  logic [8:0]   cand_veto = '0;
  logic [8:0]   cand_position = '0;
  logic         res_valid;
  logic [24:0]  res_data;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  logic hready_block = 1'b0;                   // another slave holds the bus
  assign ahb_hready = ahb_hreadyout & ~hready_block;

  jec_top dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .cand_valid(cand_valid),
    .cand_first(cand_first),
    .cand_energy(cand_energy),
    .cand_overflow(cand_overflow),
    .cand_veto(cand_veto),
    .cand_position(cand_position),
    .res_valid(res_valid),
    .res_data(res_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  real clk_period = 0.941;
  real clk_high;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high = $rtoi(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_period - clk_high) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever begin
      #(HCLK_PERIOD / 2) hclk = 1'b1;
      #(HCLK_PERIOD / 2) hclk = 1'b0;
    end
  end

  // LOOP BOUNDS AND TREE POOL
  // The simulator expands every call of a task in place and unrolls loops with constant bounds,
  // so the long loops take their bounds from variables, and random trees come from one pool that
  // is filled once at time 0.
  int tree_total = TREE_COUNT;
  int word_total = WORD_COUNT;
  int lane_span = 8;
  int vector_total = 64;
  int queue_length;
  tree_t tree_pool [$];
  int tree_drawn = 0;

  function automatic tree_t next_tree();
    tree_drawn++;
    return tree_pool[tree_drawn % tree_pool.size()];
  endfunction

  // REPORTING
  string test_name = "workload";
  int failures = 0;
  int failure_limit = 20;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $fatal(1, "too many failures");
    end
  endfunction

  bit verbose = 1'b0;                          // +verbose lists bus transfers and input events

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // ENSEMBLE MODEL
  // ens_model holds every committed word as if it had landed. A commit that is not yet known to
  // have landed stays in the commit list, so that a candidate can be checked against the SRAM
  // contents that the interface note allows at the time it was accepted.
  class commit_record;
    int ensemble;
    int tree;
    int word;
    logic [255:0] old_data;
    commit_state_t state;
    realtime issued;
  endclass

  tree_t ens_model [2][TREE_COUNT];
  commit_record commits [$];
  commit_record buffer_commit [2];              // last commit of each staging buffer
  logic [31:0] staging [2][8];
  int next_buffer = 0;
  bit ensemble_loaded [2] = '{1'b0, 1'b0};

  // WORD BEING FILLED
  // Lanes 0 to 6 accepted into the buffer being filled since its last seal, and their word
  int fill_tree = -1;
  int fill_word = -1;
  bit [6:0] fill_lanes = '0;

  function automatic void clear_fill();
    fill_tree = -1;
    fill_word = -1;
    fill_lanes = '0;
  endfunction

  function automatic int pending_count();
    int count = 0;
    foreach (commits[i]) if (commits[i].state == COMMIT_PENDING_STATE) count++;
    return count;
  endfunction

  function automatic int uncertain_count(int ensemble);
    int count = 0;
    foreach (commits[i])
      if (commits[i].state == COMMIT_UNCERTAIN_STATE && commits[i].ensemble == ensemble) count++;
    return count;
  endfunction

  // A landed commit also settles every earlier uncertain commit of the same word.
  function automatic void land_commit(int index);
    commit_record landed = commits[index];
    commits.delete(index);
    for (int i = index - 1; i >= 0; i--)
      if (commits[i].state == COMMIT_UNCERTAIN_STATE && commits[i].ensemble == landed.ensemble &&
          commits[i].tree == landed.tree && commits[i].word == landed.word)
        commits.delete(i);
  endfunction

  // Commits land in order, so one that has landed settles every pending one before it.
  function automatic void land_through(commit_record last);
    int position;
    if (last == null) return;
    position = -1;
    foreach (commits[i]) if (commits[i] == last) position = i;
    if (position < 0) return;
    for (int i = position; i >= 0; i--)
      if (i < commits.size() && commits[i].state == COMMIT_PENDING_STATE) land_commit(i);
  endfunction

  function automatic void land_all();
    for (int i = commits.size() - 1; i >= 0; i--)
      if (i < commits.size() && commits[i].state == COMMIT_PENDING_STATE) land_commit(i);
  endfunction

  // The trees that a candidate of this ensemble reads, with the first `landed` uncertain
  // commits taken as written. Pending commits never reach an ensemble while it is in use.
  function automatic void ensemble_view(int ensemble, int landed, output tree_t view [TREE_COUNT]);
    int uncertain;
    view = ens_model[ensemble];
    uncertain = uncertain_count(ensemble);
    for (int i = commits.size() - 1; i >= 0; i--) begin
      if (commits[i].ensemble != ensemble) continue;
      if (commits[i].state == COMMIT_UNCERTAIN_STATE) begin
        uncertain--;
        if (uncertain < landed) continue;
      end
      view[commits[i].tree][256*commits[i].word +: 256] = commits[i].old_data;
    end
  endfunction

  // ENSEMBLE IN USE
  int ctrl_active = 0;
  bit ctrl_known = 1'b1;                       // cleared by a fabric reset that may have left either value
  bit [1:0] allowed_ensembles = 2'b01;
  int window = 0;
  int window_new [int];
  bit window_locked [int];
  realtime last_ctrl_change = -NEVER;
  realtime in_use_check_from = 0;

  // A new ACTIVE of -1 stands for one that is learnt from the next CTRL read
  function automatic void open_window(int new_active);
    window++;
    window_new[window] = new_active;
    allowed_ensembles = 2'b11;
    last_ctrl_change = $realtime;
  endfunction

  // ERROR MODEL
  // Per bit: the last event, the last event that must show, and the last clear (a fabric reset
  // clears over an interval, from its first to its last edge).
  realtime event_last [4] = '{default: -NEVER};
  realtime event_must [4] = '{default: -NEVER};
  realtime clear_early [4] = '{default: -NEVER};
  realtime clear_late [4] = '{default: -NEVER};
  int error_counts [4] = '{default: 0};

  function automatic real event_window(int error_bit);
    return (error_bit == REFUSED_WRITE) ? 0.0 : EVENT_WINDOW;
  endfunction

  function automatic void error_event(int error_bit);
    if (verbose) note($sformatf("event for ERROR bit %0d", error_bit));
    event_last[error_bit] = $realtime;
    event_must[error_bit] = $realtime;
    error_counts[error_bit]++;
  endfunction

  function automatic void error_clear(int error_bit, realtime early, realtime late);
    clear_early[error_bit] = early;
    clear_late[error_bit] = late;
  endfunction

  function automatic void check_error_value(logic [31:0] value, realtime data_edge);
    bit must;
    bit may;
    if (value[31:4] != 0) fail($sformatf("ERROR reads %h, unused bits set", value));
    for (int b = 0; b < 4; b++) begin
      must = event_must[b] > clear_late[b] && data_edge >= event_must[b] + event_window(b);
      may = event_last[b] > clear_early[b] - event_window(b) - HCLK_PERIOD;
      if (value[b] && !may) fail($sformatf("ERROR bit %0d set without an event", b));
      if (!value[b] && must) fail($sformatf("ERROR bit %0d clear after its event at %0.1f ns", b,
                                            event_must[b]));
    end
  endfunction

  // CORE ACTIVITY MODEL
  // Intervals in which the core is surely busy or surely in reset, for the status checks.
  realtime busy_start [$];
  realtime busy_end [$];
  realtime reset_start [$];
  realtime reset_end [$];
  realtime last_accept = -NEVER;

  function automatic bit surely_busy(realtime early, realtime late);
    foreach (busy_start[i]) if (busy_start[i] <= early && busy_end[i] >= late) return 1;
    return 0;
  endfunction

  function automatic bit overlaps_reset(realtime early, realtime late);
    foreach (reset_start[i]) if (reset_start[i] <= late && reset_end[i] >= early) return 1;
    return 0;
  endfunction

  function automatic bit surely_in_reset(realtime early, realtime late);
    foreach (reset_start[i]) if (reset_start[i] <= early && reset_end[i] >= late) return 1;
    return 0;
  endfunction

  function automatic bit surely_idle(realtime early, realtime late);
    if (early < last_accept + 32 * clk_period) return 0;
    if (overlaps_reset(early - 32 * clk_period, late)) return 0;
    return 1;
  endfunction

  // STATUS CHECKS
  realtime last_fabric_reset_end = -NEVER;
  realtime last_lane7_edge = -NEVER;
  int status_busy_seen = 0;
  int status_reset_seen = 0;

  function automatic void check_status_value(logic [31:0] value, realtime data_edge);
    realtime early = data_edge - STATUS_LAG;
    realtime late = data_edge + HCLK_PERIOD;
    int single;

    if (value[31:5] != 0) fail($sformatf("STATUS reads %h, unused bits set", value));
    if (ctrl_known && value[SWAP_PENDING] != (value[IN_USE] != ctrl_active[0]))
      fail($sformatf("STATUS %h: SWAP_PENDING disagrees with IN_USE and ACTIVE %0d", value, ctrl_active));

    if (allowed_ensembles != 2'b11 && data_edge >= in_use_check_from) begin
      single = int'(allowed_ensembles[1]);
      if (value[IN_USE] != single[0])
        fail($sformatf("STATUS.IN_USE is %0d, the core should use ensemble %0d", value[IN_USE], single));
    end
    if (ctrl_known && allowed_ensembles == 2'b11 && value[IN_USE] == ctrl_active[0] &&
        data_edge > last_ctrl_change + STATUS_LAG) begin
      allowed_ensembles = 2'b01 << ctrl_active;
      in_use_check_from = data_edge;
    end

    if (surely_busy(early, late) && !value[BUSY]) fail("STATUS.BUSY low while candidates are in flight");
    if (surely_idle(early, late) && value[BUSY]) fail("STATUS.BUSY high on an idle core");
    if (surely_in_reset(early, late) && !value[CORE_RESET]) fail("STATUS.CORE_RESET low during a core reset");
    if (!overlaps_reset(early, late) && value[CORE_RESET]) fail("STATUS.CORE_RESET high outside a core reset");
    if (value[BUSY]) status_busy_seen++;
    if (value[CORE_RESET]) status_reset_seen++;

    if (data_edge == last_lane7_edge && !value[COMMIT_PENDING])
      fail("STATUS.COMMIT_PENDING low in the data phase after lane 7");
    foreach (commits[i])
      if (commits[i].state == COMMIT_PENDING_STATE &&
          (surely_busy(commits[i].issued, late) || surely_in_reset(commits[i].issued, late)) &&
          !value[COMMIT_PENDING])
        fail("STATUS.COMMIT_PENDING low while the core could not have written the commit");
    if (pending_count() == 0 && value[COMMIT_PENDING] && data_edge > last_fabric_reset_end + 8 * HCLK_PERIOD)
      fail("STATUS.COMMIT_PENDING high with every commit written");

    if (!value[COMMIT_PENDING]) land_all();
  endfunction

  // AHB MASTER
  class ahb_transfer;
    bit           write;
    logic [15:0]  address;
    logic [2:0]   size = 3'b010;
    logic [1:0]   kind = 2'b10;
    logic [31:0]  write_data;
    expectation_t expectation = EXPECT_AUTO;
    logic [31:0]  read_data;
    bit           error;
    bit           done;
    realtime      data_edge;                    // edge that took the address phase
    realtime      done_edge;                    // edge that ended the data phase
    int           wait_states;
  endclass

  function automatic bit mapped(logic [15:0] address);
    int offset;
    if (address inside {ADDRESS_ID, ADDRESS_CTRL, ADDRESS_STATUS, ADDRESS_ERROR}) return 1;
    if (address < ADDRESS_TREE || address[1:0] != 2'b00) return 0;
    offset = int'(address) - int'(ADDRESS_TREE);
    return offset / 128 < TREE_COUNT && (offset % 128) / 4 < LANE_COUNT;
  endfunction

  function automatic ahb_transfer write_transfer(logic [15:0] address, logic [31:0] data,
                                                 expectation_t expectation = EXPECT_AUTO);
    ahb_transfer transfer = new;
    transfer.write = 1'b1;
    transfer.address = address;
    transfer.write_data = data;
    transfer.expectation = expectation;
    return transfer;
  endfunction

  function automatic ahb_transfer read_transfer(logic [15:0] address, expectation_t expectation = EXPECT_AUTO);
    ahb_transfer transfer = new;
    transfer.write = 1'b0;
    transfer.address = address;
    transfer.write_data = '0;
    transfer.expectation = expectation;
    return transfer;
  endfunction

  function automatic logic [15:0] lane_address(int tree, int lane);
    return 16'(int'(ADDRESS_TREE) + 128 * tree + 4 * lane);
  endfunction

  function automatic bit is_tree_lane7(logic [15:0] address, logic [2:0] size);
    return mapped(address) && size == 3'b010 && address >= ADDRESS_TREE && address[4:2] == 3'd7;
  endfunction

  // A lane 7 seals only when lanes 0 to 6 of its own word are all in the buffer
  function automatic bit seal_allowed(logic [15:0] address);
    int offset = int'(address) - int'(ADDRESS_TREE);
    return offset / 128 == fill_tree && (offset % 128) / 32 == fill_word && fill_lanes == 7'h7F;
  endfunction

  // Effect of a finished transfer on the model, at the edge that ends its data phase.
  function automatic void transfer_effect(ahb_transfer transfer);
    int offset;
    int tree;
    int lane;
    int ensemble;
    logic [255:0] data;
    commit_record record;

    if (transfer.error) begin
      if (transfer.write) error_event(REFUSED_WRITE);
      return;
    end

    if (!transfer.write) begin
      if ($isunknown(transfer.read_data))
        fail($sformatf("read of %h returns unknown bits %h", transfer.address, transfer.read_data));
      case (transfer.address)
        ADDRESS_ID:
          if (transfer.read_data != ID_VALUE) fail($sformatf("ID reads %h", transfer.read_data));
        ADDRESS_CTRL:
          if (!ctrl_known) begin
            if (transfer.read_data[31:1] != 0) fail($sformatf("CTRL reads %h, unused bits set", transfer.read_data));
            ctrl_active = int'(transfer.read_data[0]);
            window_new[window] = ctrl_active;
            ctrl_known = 1'b1;
            if (verbose) note($sformatf("CTRL after the fabric reset is %0d", ctrl_active));
          end
          else if (transfer.read_data != 32'(ctrl_active))
            fail($sformatf("CTRL reads %h, expected %0d", transfer.read_data, ctrl_active));
        ADDRESS_STATUS: check_status_value(transfer.read_data, transfer.data_edge);
        ADDRESS_ERROR: check_error_value(transfer.read_data, transfer.data_edge);
        default:
          if (transfer.read_data != 0) fail($sformatf("tree window read of %h returns %h",
                                                      transfer.address, transfer.read_data));
      endcase
      return;
    end

    case (transfer.address)
      ADDRESS_CTRL:
        if (transfer.write_data[0] != ctrl_active[0]) begin
          land_all();
          ctrl_active = int'(transfer.write_data[0]);
          open_window(ctrl_active);
        end
      ADDRESS_ERROR:
        for (int b = 0; b < 4; b++)
          if (transfer.write_data[b]) error_clear(b, transfer.done_edge, transfer.done_edge);
      ADDRESS_ID, ADDRESS_STATUS: ;
      default: begin
        if (!mapped(transfer.address) || transfer.size != 3'b010) return;
        offset = int'(transfer.address) - int'(ADDRESS_TREE);
        tree = offset / 128;
        lane = (offset % 128) / 4;
        land_through(buffer_commit[next_buffer]);
        buffer_commit[next_buffer] = null;
        staging[next_buffer][lane % 8] = transfer.write_data;
        if (lane % 8 != 7) begin
          if (tree != fill_tree || lane / 8 != fill_word) begin
            fill_tree = tree;
            fill_word = lane / 8;
            fill_lanes = '0;
          end
          fill_lanes[lane % 8] = 1'b1;
        end
        else begin
          // A wrongly taken seal writes whatever the buffer holds, which the model follows
          for (int i = 0; i < 8; i++) data[32*i +: 32] = staging[next_buffer][i];
          clear_fill();
          ensemble = 1 - ctrl_active;
          record = new;
          record.ensemble = ensemble;
          record.tree = tree;
          record.word = lane / 8;
          record.old_data = ens_model[ensemble][tree][256*record.word +: 256];
          record.state = COMMIT_PENDING_STATE;
          record.issued = transfer.done_edge;
          ens_model[ensemble][tree][256*record.word +: 256] = data;
          commits.push_back(record);
          buffer_commit[next_buffer] = record;
          next_buffer = 1 - next_buffer;
          last_lane7_edge = transfer.done_edge;
        end
      end
    endcase
  endfunction

  function automatic void transfer_finished(ahb_transfer transfer);
    expectation_t expectation = transfer.expectation;
    if (verbose)
      note($sformatf("%s %h size %0d data %h %s waits %0d", transfer.write ? "write" : "read", transfer.address,
                     transfer.size, transfer.write ? transfer.write_data : transfer.read_data,
                     transfer.error ? "ERROR" : "OKAY", transfer.wait_states));
    if (expectation == EXPECT_AUTO)
      expectation = (mapped(transfer.address) && transfer.size == 3'b010) ? EXPECT_OKAY : EXPECT_ERROR;
    if (transfer.write && is_tree_lane7(transfer.address, transfer.size) && !seal_allowed(transfer.address)) begin
      if (expectation == EXPECT_OKAY && transfer.expectation != EXPECT_AUTO)
        fail($sformatf("lane 7 at %h is planned OKAY, but lanes 0 to 6 of its word are not all in the buffer",
                       transfer.address));
      expectation = EXPECT_ERROR;
    end
    if (transfer.write && transfer.address == ADDRESS_CTRL && !ctrl_known)
      $fatal(1, "bench writes CTRL before reading it back after a fabric reset");
    if (expectation == EXPECT_OKAY && transfer.error)
      fail($sformatf("%s of %h got ERROR", transfer.write ? "write" : "read", transfer.address));
    if (expectation == EXPECT_ERROR && !transfer.error)
      fail($sformatf("%s of %h size %0d got OKAY", transfer.write ? "write" : "read", transfer.address,
                     transfer.size));

    // Only a CTRL write that finds a commit pending waits, for one cycle
    if (transfer.wait_states > 0) begin
      if (!transfer.write || transfer.address != ADDRESS_CTRL || transfer.wait_states > 1)
        fail($sformatf("%0d wait states on a %s of %h", transfer.wait_states, transfer.write ? "write" : "read",
                       transfer.address));
      else if (pending_count() == 0 && transfer.data_edge > last_fabric_reset_end + 8 * HCLK_PERIOD)
        fail("CTRL write waited with no commit pending");
    end
    else if (transfer.write && transfer.address == ADDRESS_CTRL && transfer.data_edge == last_lane7_edge)
      fail("CTRL write right after lane 7 took no wait state");
    transfer_effect(transfer);
  endfunction

  function automatic void present(ahb_transfer transfer);
    if (transfer == null) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
    end
    else begin
      ahb_hsel = 1'b1;
      ahb_htrans = transfer.kind;
      ahb_haddr = transfer.address;
      ahb_hwrite = transfer.write;
      ahb_hsize = transfer.size;
    end
  endfunction

  // The master is one process that serves jobs in turn, so that its code exists once.
  // Signals change at the falling edge of hclk and are sampled a quarter period before the
  // rising edge. With `now` set, the first address phase is presented at once (the caller is at
  // a falling edge, for example the one that released hresetn).
  class ahb_job;
    ahb_transfer transfers [$];
    bit now;
    bit done;
  endclass

  ahb_job ahb_jobs [$];
  event ahb_posted;
  event ahb_finished;

  task automatic ahb_run(ahb_transfer transfers [$], bit now = 1'b0);
    ahb_job job = new;
    job.transfers = transfers;
    job.now = now;
    ahb_jobs.push_back(job);
    -> ahb_posted;
    while (!job.done) @(ahb_finished);
  endtask

  initial begin : ahb_master
    static ahb_job job;
    static int next;
    static ahb_transfer address_phase;
    static ahb_transfer data_phase;
    static bit ready;
    forever begin
      while (ahb_jobs.size() == 0) @(ahb_posted);
      job = ahb_jobs.pop_front();
      if (!job.now) @(negedge hclk);
      address_phase = job.transfers[0];
      data_phase = null;
      next = 1;
      present(address_phase);
      while (address_phase != null || data_phase != null) begin
        #(HCLK_PERIOD / 4);
        ready = ahb_hreadyout;
        if (!ready && !ahb_hresp && data_phase != null) data_phase.wait_states++;
        if (ready) begin
          if (data_phase != null) begin
            data_phase.error = ahb_hresp;
            data_phase.read_data = ahb_hrdata;
            data_phase.done_edge = $realtime + HCLK_PERIOD / 4;
            data_phase.done = 1'b1;
            transfer_finished(data_phase);
          end
          data_phase = address_phase;
          if (data_phase != null) data_phase.data_edge = $realtime + HCLK_PERIOD / 4;
          address_phase = (next < job.transfers.size()) ? job.transfers[next] : null;
          next++;
        end
        @(negedge hclk);
        if (ready) begin
          ahb_hwdata = (data_phase != null && data_phase.write) ? data_phase.write_data : random_bits(RANDOM_BUS);
          present(address_phase);
        end
      end
      job.done = 1'b1;
      -> ahb_finished;
    end
  end

  task automatic ahb_write(logic [15:0] address, logic [31:0] data, expectation_t expectation = EXPECT_AUTO);
    ahb_transfer transfers [$];
    transfers.push_back(write_transfer(address, data, expectation));
    ahb_run(transfers);
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] data,
                          input expectation_t expectation = EXPECT_AUTO);
    ahb_transfer transfers [$];
    transfers.push_back(read_transfer(address, expectation));
    ahb_run(transfers);
    data = transfers[0].read_data;
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDRESS_STATUS, status);
  endtask

  task automatic check_error_register();
    logic [31:0] value;
    ahb_read(ADDRESS_ERROR, value);
  endtask

  // One address phase that is not a transfer (or not taken), then an idle cycle whose write data
  // would show in CTRL had it been taken.
  task automatic ahb_refused_phase(bit select, logic [1:0] kind, logic [15:0] address, bit block);
    @(negedge hclk);
    ahb_hsel = select;
    ahb_htrans = kind;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    hready_block = block;
    @(negedge hclk);
    hready_block = 1'b0;
    present(null);
    ahb_hwdata = 32'h0000_0001;
  endtask

  task automatic wait_status(int bit_index, logic value, string what, int limit = 400);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_status(status);
      if (status[bit_index] == value) return;
    end
    fail($sformatf("timed out waiting for %s", what));
  endtask

  // A number of clk cycles, at least `least`, after which both clocks return to the same phase, or 0
  // when that takes too long
  function automatic int phase_cycles(int least);
    longint clk_ps = longint'($rtoi((clk_period - clk_high) * 1000.0 + 0.5) + $rtoi(clk_high * 1000.0 + 0.5));
    longint hclk_ps = longint'($rtoi(HCLK_PERIOD * 1000.0 + 0.5));
    longint divisor = clk_ps;
    longint other = hclk_ps;
    longint rest;
    int base;
    while (other != 0) begin
      rest = divisor % other;
      divisor = other;
      other = rest;
    end
    if (hclk_ps / divisor > 4000) return 0;
    base = int'(hclk_ps / divisor);
    return base * ((least + base - 1) / base);
  endfunction

  function automatic bit hclk_edge_at(realtime when);
    longint offset = longint'($rtoi((when - HCLK_PHASE) * 1000.0 + 0.5));
    return offset % longint'($rtoi(HCLK_PERIOD * 500.0 + 0.5)) == 0;
  endfunction

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  task automatic wait_commits();
    wait_status(COMMIT_PENDING, 1'b0, "COMMIT_PENDING to clear");
  endtask

  task automatic wait_in_use(int ensemble);
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      read_status(status);
      if (status[IN_USE] == ensemble[0] && !status[SWAP_PENDING] && allowed_ensembles != 2'b11) return;
    end
    fail($sformatf("timed out waiting for ensemble %0d in use", ensemble));
  endtask

  task automatic set_active(int ensemble, expectation_t expectation = EXPECT_OKAY);
    ahb_write(ADDRESS_CTRL, 32'(ensemble), expectation);
    if (ctrl_active == ensemble) wait_in_use(ensemble);
  endtask

  function automatic void queue_word(ref ahb_transfer transfers [$], input int tree, int word,
                                     logic [255:0] data, expectation_t expectation = EXPECT_AUTO);
    for (int lane = 0; lane < lane_span; lane++)
      transfers.push_back(write_transfer(lane_address(tree, 8 * word + lane), data[32*lane +: 32], expectation));
  endfunction

  task automatic write_word(int tree, int word, logic [255:0] data, expectation_t expectation = EXPECT_AUTO);
    ahb_transfer transfers [$];
    queue_word(transfers, tree, word, data, expectation);
    ahb_run(transfers);
  endtask

  // Loads every tree of the standby ensemble with back-to-back writes.
  task automatic load_ensemble(int ensemble, tree_t trees [TREE_COUNT]);
    ahb_transfer transfers [$];
    if (ensemble == ctrl_active) $fatal(1, "bench loads the active ensemble");
    for (int tree = 0; tree < tree_total; tree++)
      for (int word = 0; word < word_total; word++) queue_word(transfers, tree, word, trees[tree][256*word +: 256]);
    ahb_run(transfers);
    wait_commits();
    ensemble_loaded[ensemble] = 1'b1;
  endtask

  task automatic load_random_ensemble(int ensemble);
    tree_t trees [TREE_COUNT];
    for (int t = 0; t < tree_total; t++) trees[t] = next_tree();
    load_ensemble(ensemble, trees);
  endtask

  // Rewrites the uncertain words left by a fabric reset, so that the model is exact again.
  task automatic resolve_uncertain();
    int tree;
    int word;
    wait_in_use(ctrl_active);
    wait_commits();
    for (int ensemble = 1; ensemble >= 0; ensemble--) begin
      if (uncertain_count(ensemble) == 0) continue;
      if (ctrl_active == ensemble) set_active(1 - ensemble);
      while (uncertain_count(ensemble) > 0) begin
        foreach (commits[i])
          if (commits[i].state == COMMIT_UNCERTAIN_STATE && commits[i].ensemble == ensemble) begin
            tree = commits[i].tree;
            word = commits[i].word;
            break;
          end
        write_word(tree, word, ens_model[ensemble][tree][256*word +: 256]);
        wait_commits();
      end
    end
  endtask

  // AHB PROTOCOL MONITOR
  bit fabric_reset_seen = 1'b0;
  int ahb_error_responses = 0;

  initial begin
    static bit in_data_phase = 1'b0;
    static bit error_second = 1'b0;
    static bit reset_last = 1'b0;
    static bit ctrl_write = 1'b0;
    static int waits = 0;
    forever begin
      @(negedge hclk);
      #(HCLK_PERIOD / 4);
      if (fabric_reset_seen) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp})) fail("HREADYOUT or HRESP unknown");
        if (reset_last || !in_data_phase) begin
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
            fail($sformatf("HREADYOUT %b HRESP %b with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
          in_data_phase = 1'b0;
          error_second = 1'b0;
        end
        else if (error_second) begin
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1) fail("ERROR response not held for its second cycle");
          error_second = 1'b0;
        end
        else if (ahb_hresp && !ahb_hreadyout) begin
          error_second = 1'b1;
          ahb_error_responses++;
        end
        else if (!ahb_hresp && !ahb_hreadyout && ctrl_write && waits == 0) waits++;
        else if (ahb_hresp || !ahb_hreadyout)
          fail($sformatf("HREADYOUT %b HRESP %b is not OKAY, an ERROR start or the wait of a CTRL write",
                         ahb_hreadyout, ahb_hresp));
      end
      if (!hresetn) fabric_reset_seen = 1'b1;
      reset_last = !hresetn;
      if (!error_second && ahb_hready) begin
        in_data_phase = hresetn && ahb_hsel && ahb_htrans[1];
        ctrl_write = ahb_hwrite && ahb_haddr == ADDRESS_CTRL;
        waits = 0;
      end
    end
  end

  // RESETS
  realtime fabric_reset_times [$];

  // CTRL.ACTIVE loads the synchronized IN_USE at every edge of a fabric reset, or 0 while the
  // synchronized CORE_RESET is high, so the last edge decides. Where the model cannot tell which
  // the last edge saw, CTRL is learnt from the next read of it.
  function automatic void ctrl_after_reset(realtime first_edge, realtime last_edge);
    bit settled = ctrl_known && allowed_ensembles != 2'b11 && first_edge >= in_use_check_from;
    if (settled && ctrl_active == 0) return;
    if (surely_in_reset(last_edge - STATUS_LAG, last_edge)) begin
      if (ctrl_active != 0 || !ctrl_known) begin
        ctrl_active = 0;
        ctrl_known = 1'b1;
        open_window(0);
      end
    end
    else if (!settled || overlaps_reset(first_edge - STATUS_LAG, last_edge)) begin
      ctrl_known = 1'b0;
      open_window(-1);
    end
  endfunction

  // A fabric reset starts at the first edge that samples hresetn low and ends at the first that
  // samples it high. The model applies its effects for the whole interval.
  task automatic fabric_reset(int cycles);
    realtime first_edge;
    @(negedge hclk);
    present(null);
    hresetn = 1'b0;
    first_edge = $realtime + HCLK_PERIOD / 2;
    fabric_reset_times.push_back(first_edge);
    if (verbose) note($sformatf("fabric reset for %0d cycles", cycles));
    foreach (commits[i]) commits[i].state = COMMIT_UNCERTAIN_STATE;
    buffer_commit[0] = null;
    buffer_commit[1] = null;
    clear_fill();
    next_buffer = 0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
    last_fabric_reset_end = $realtime + HCLK_PERIOD / 2;
    for (int b = 0; b < 4; b++) error_clear(b, first_edge, last_fabric_reset_end);
    ctrl_after_reset(first_edge, last_fabric_reset_end - HCLK_PERIOD);
  endtask

  // A read in the first cycle after a fabric reset. Reading CTRL there also settles it for the model.
  task automatic read_at_release(logic [15:0] address, output logic [31:0] value);
    ahb_transfer transfers [$];
    transfers.push_back(read_transfer(address));
    ahb_run(transfers, 1'b1);
    value = transfers[0].read_data;
  endtask

  // CANDIDATE DRIVER
  bit noise_when_idle = 1'b0;
  style_t crossing_style = STYLE_MIXED;
  candidate_t held_candidate = '0;

  typedef struct packed {
    logic       first;
    logic       valid;
    logic       reset_low;
    logic       random;                        // draw the candidate when it is applied
    candidate_t cand;
  } drive_step_t;

  drive_step_t drive_queue [$];
  event drive_applied;

  function automatic candidate_t noise(random_stream_t stream);
    logic [319:0] value;
    for (int i = 0; i < 10; i++) value[32*i +: 32] = random_bits(stream);
    return candidate_t'(value[$bits(candidate_t)-1:0]);
  endfunction

  // One process drives the inputs at every falling edge of clk, from the queue or idle.
  // The head is copied and then deleted, because pop_front of this wide struct returned zeros
  // for the last element in the simulator.
  initial begin : candidate_driver
    static drive_step_t step;
    forever begin
      @(negedge clk);
      step = '0;
      if (drive_queue.size() > 0) begin
        step = drive_queue[0];
        drive_queue.delete(0);
      end
      rst_n = !step.reset_low;
      cand_first = step.first;
      cand_valid = step.valid;
      if (step.valid) held_candidate = step.random ? random_candidate(crossing_style) : step.cand;
      else if (noise_when_idle) held_candidate = noise(RANDOM_CANDIDATES);
      {cand_position, cand_veto, cand_overflow, cand_energy} = held_candidate;
      -> drive_applied;
    end
  end

  function automatic void queue_cycle(bit first, bit valid, candidate_t cand, bit reset_low = 1'b0,
                                      bit random = 1'b0);
    drive_step_t step;
    step.first = first;
    step.valid = valid;
    step.reset_low = reset_low;
    step.random = random;
    step.cand = cand;
    drive_queue.push_back(step);
  endfunction

  function automatic void queue_random(bit first, bit valid);
    queue_cycle(first, valid, '0, 1'b0, 1'b1);
  endfunction

  // Returns at the falling edge that applies the last queued cycle.
  task automatic drive_wait();
    while (drive_queue.size() > 0) @(drive_applied);
  endtask

  task automatic drive_cycle(bit first, bit valid);
    queue_random(first, valid);
    drive_wait();
  endtask

  task automatic drive_idle(int cycles);
    queue_length = cycles;
    for (int i = 0; i < queue_length; i++) queue_cycle(1'b0, 1'b0, '0);
    drive_wait();
  endtask

  // Candidates offered during the reset must be ignored.
  task automatic core_reset(int cycles);
    queue_length = cycles;
    for (int i = 0; i < queue_length; i++)
      queue_cycle(1'b0, 1'(random_range(RANDOM_TRAFFIC, 1)), noise(RANDOM_TRAFFIC), 1'b1);
    drive_wait();
  endtask

  // A crossing of `length` cycles with candidates in slots first_slot to first_slot + count - 1.
  task automatic send_crossing(int length, int count, int first_slot = 0, bit mark = 1'b1);
    queue_length = length;
    for (int slot = 0; slot < queue_length; slot++)
      queue_random(mark && slot == 0, slot >= first_slot && slot < first_slot + count);
    drive_wait();
  endtask

  // INPUT MODEL
  class expected_result;
    int accepted_edge;
    int tile;
    bit mark;
    int epoch;
    int window;
    bit [1:0] allowed;
    logic [23:0] value [$];
    int ensemble [$];
    bit has_vector;
    logic [23:0] vector_value;
  endclass

  expected_result expected [$];
  logic [23:0] vector_values [$];
  int cycle = 0;
  bit core_in_reset = 1'b0;
  bit outputs_judged = 1'b0;
  bit have_mark = 1'b0;
  bit dropping = 1'b0;
  bit crossing_fresh = 1'b0;
  int last_mark = 0;
  int epoch = 0;
  int accepted_count = 0;
  int dropped_count = 0;
  int mark_edges [$];

  function automatic expected_result make_expected(candidate_t cand, int tile);
    expected_result entry = new;
    tree_t view [TREE_COUNT];
    entry.accepted_edge = cycle;
    entry.tile = tile;
    entry.mark = crossing_fresh;
    entry.epoch = epoch;
    entry.window = window;
    entry.allowed = allowed_ensembles;
    for (int ensemble = 0; ensemble < 2; ensemble++) begin
      if (!allowed_ensembles[ensemble] || !ensemble_loaded[ensemble]) continue;
      for (int landed = 0; landed <= uncertain_count(ensemble); landed++) begin
        ensemble_view(ensemble, landed, view);
        entry.value.push_back(calibrate(cand, view));
        entry.ensemble.push_back(ensemble);
      end
    end
    entry.has_vector = vector_values.size() > 0;
    if (entry.has_vector) entry.vector_value = vector_values.pop_front();
    return entry;
  endfunction

  always @(posedge clk) begin
    candidate_t cand;
    cycle++;
    cand = {cand_position, cand_veto, cand_overflow, cand_energy};

    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        epoch++;
        dropped_count += expected.size();
        expected.delete();
        reset_start.push_back($realtime);
        reset_end.push_back(NEVER);
        if (busy_end.size() > 0 && busy_end[$] > $realtime) busy_end[$] = $realtime;
        for (int b = 0; b < 3; b++)
          if (event_must[b] > $realtime - EVENT_WINDOW) event_must[b] = -NEVER;
      end
      outputs_judged = 1'b1;
      have_mark = 1'b0;
      dropping = 1'b0;
    end
    else begin
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        reset_end[$] = $realtime;

        // The core loads the synchronized ACTIVE during its reset
        if (ctrl_known && allowed_ensembles == 2'b11 && last_ctrl_change < reset_start[$] - 3 * HCLK_PERIOD &&
            $realtime - reset_start[$] >= 4 * clk_period + 3 * HCLK_PERIOD) begin
          allowed_ensembles = 2'b01 << ctrl_active;
          in_use_check_from = $realtime + STATUS_LAG;
        end
      end

      if (verbose && (cand_first || cand_valid))
        note($sformatf("edge %0d: mark %b candidate %b, slot %0d", cycle, cand_first, cand_valid, cycle - last_mark));
      if (cand_first) begin
        if (!have_mark || cycle - last_mark >= MARK_SPACING) begin
          have_mark = 1'b1;
          dropping = 1'b0;
          crossing_fresh = 1'b1;
          last_mark = cycle;
          mark_edges.push_back(cycle);
        end
        else begin
          error_event(EARLY_MARK);
          dropping = 1'b1;
        end
      end

      if (cand_valid) begin
        if (dropping) dropped_count++;
        else if (!have_mark) begin
          error_event(NO_MARK);
          dropped_count++;
        end
        else if (cycle - last_mark >= SLOT_COUNT) begin
          error_event(EXTRA_CANDIDATE);
          dropped_count++;
        end
        else begin
          expected.push_back(make_expected(cand, cycle - last_mark));
          crossing_fresh = 1'b0;
          accepted_count++;
          if (busy_end.size() > 0 && busy_end[$] >= $realtime) busy_end[$] = $realtime + 24 * clk_period;
          else begin
            busy_start.push_back($realtime);
            busy_end.push_back($realtime + 24 * clk_period);
          end
          last_accept = $realtime;
        end
      end
    end
  end

  // RESULT CHECKER
  int result_count = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int vector_checked = 0;
  int chain_epoch = -1;
  int chain_edge = 0;
  bit [1:0] chain_ensembles = 2'b11;
  int ensemble_use [2] = '{0, 0};
  int either_use = 0;

  task automatic check_result(expected_result entry);
    int latency;
    bit [1:0] match;
    string choices;

    latency = cycle - entry.accepted_edge;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency != LATENCY)
      fail($sformatf("result of tile %0d left %0d cycles after its candidate", entry.tile, latency));
    if ($isunknown(res_data)) fail($sformatf("result of tile %0d has unknown bits %h", entry.tile, res_data));
    if (res_data[24] != entry.mark)
      fail($sformatf("result of tile %0d has mark %b, expected %b", entry.tile, res_data[24], entry.mark));

    match = 2'b00;
    foreach (entry.value[i]) if (res_data[23:0] == entry.value[i]) match[entry.ensemble[i]] = 1'b1;
    if (match == 2'b00) begin
      choices = "";
      foreach (entry.value[i]) choices = {choices, $sformatf(" %h (ensemble %0d)", entry.value[i], entry.ensemble[i])};
      fail($sformatf("result of tile %0d (candidate at edge %0d) is %h, expected one of%s", entry.tile,
                     entry.accepted_edge, res_data[23:0], choices));
    end

    if (entry.has_vector) begin
      vector_checked++;
      if (res_data[23:0] != entry.vector_value)
        fail($sformatf("result of tile %0d is %h, the vector expects %h", entry.tile, res_data[23:0],
                       entry.vector_value));
    end

    // Once a candidate of a switch window used the new ensemble, later ones must too
    if (entry.allowed == 2'b11 && match != 2'b00 && window_new[entry.window] >= 0) begin
      if (window_locked.exists(entry.window) && !match[window_new[entry.window]])
        fail($sformatf("result of tile %0d went back to the old ensemble", entry.tile));
      if (match == (2'b01 << window_new[entry.window])) window_locked[entry.window] = 1'b1;
    end

    // Candidates closer than a tree window belong to one busy period, so to one ensemble
    if (match != 2'b00) begin
      if (entry.epoch == chain_epoch && entry.accepted_edge - chain_edge <= 24) begin
        chain_ensembles &= match;
        if (chain_ensembles == 2'b00)
          fail($sformatf("result of tile %0d mixes ensembles in one busy period", entry.tile));
      end
      else chain_ensembles = match;
      chain_epoch = entry.epoch;
      chain_edge = entry.accepted_edge;
      if (match == 2'b11) either_use++;
      else ensemble_use[match[1]]++;
    end
    result_count++;
  endtask

  always @(negedge clk) begin
    expected_result entry;
    if (outputs_judged) begin
      if ($isunknown(res_valid)) fail("res_valid unknown after reset");
      else if (res_valid) begin
        if (expected.size() == 0) fail($sformatf("unexpected result %h", res_data));
        else begin
          entry = expected.pop_front();
          check_result(entry);
        end
      end
      else begin
        if (res_data !== '0) fail($sformatf("res_data is %h while res_valid is low", res_data));
        if (expected.size() > 0 && cycle >= expected[0].accepted_edge + LATENCY) begin
          entry = expected.pop_front();
          fail($sformatf("no result for the candidate of tile %0d accepted at edge %0d", entry.tile,
                         entry.accepted_edge));
        end
      end
    end
  end

  // COMMON SEQUENCES
  // Both resets are held low together for nine hclk edges, which clears CTRL.ACTIVE and lets the
  // core take it
  task automatic start_up();
    logic [31:0] value;
    hresetn = 1'b0;
    repeat (26) queue_cycle(1'b0, 1'b0, '0, 1'b1);
    wait_hclk(9);
    hresetn = 1'b1;
    last_fabric_reset_end = $realtime + HCLK_PERIOD / 2;
    for (int b = 0; b < 4; b++) error_clear(b, 0.0, last_fabric_reset_end);
    read_at_release(ADDRESS_CTRL, value);
    drive_wait();
    drive_idle(2);
    note("resets released");
  endtask

  task automatic load_both();
    logic [31:0] value;
    ahb_read(ADDRESS_ID, value);
    load_random_ensemble(1);
    set_active(1);
    load_random_ensemble(0);
    set_active(0);
    check_error_register();
    note("both ensembles loaded");
  endtask

  task automatic drain();
    drive_idle(LATENCY + 8);
  endtask

  // TESTS
  realtime power_from = 0;
  realtime power_to = 0;

  task automatic run_load(int count);
    logic [31:0] status;
    int first_result;

    start_up();
    load_both();
    drive_idle(10);
    mark_edges.delete();
    first_result = result_count;
    for (int crossing = 0; crossing < 24; crossing++) begin
      if (crossing == 2) power_from = $realtime;
      if (crossing == 22) power_to = $realtime;
      send_crossing((crossing % 2 == 0) ? 26 : 27, count);
    end
    drain();
    read_status(status);
    check_error_register();

    $display("FIGURE power_from_ns %0.3f", power_from);
    $display("FIGURE power_to_ns %0.3f", power_to);
    if (count == SLOT_COUNT) begin
      $display("FIGURE results_per_crossing %0d", (result_count - first_result) / mark_edges.size());
      $display("FIGURE crossing_cycles %0.2f",
               real'(mark_edges[$] - mark_edges[0]) / real'(mark_edges.size() - 1));
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    if (result_count - first_result != 24 * count)
      fail($sformatf("%0d results for %0d candidates", result_count - first_result, 24 * count));
  endtask

  task automatic run_idle();
    logic [31:0] status;
    start_up();
    load_both();
    drive_idle(10);
    power_from = $realtime;
    drive_idle(20 * 27);
    power_to = $realtime;
    drive_idle(4 * 27);
    read_status(status);
    check_error_register();
    $display("FIGURE power_from_ns %0.3f", power_from);
    $display("FIGURE power_to_ns %0.3f", power_to);
    if (result_count != 0) fail("results appeared with no candidates");
  endtask

  task automatic run_vectors();
    tree_t ensemble_lines [48];
    logic [295:0] candidate_lines [64];
    logic [31:0] expected_lines [2][64];
    logic [31:0] expected_e0 [64];
    logic [31:0] expected_e1 [64];
    tree_t trees [TREE_COUNT];
    candidate_t cand;
    logic [23:0] value;
    int disagreements = 0;

    // Unread lines keep this pattern, which the format's zero bits reject
    for (int i = 0; i < 2 * tree_total; i++) ensemble_lines[i] = '1;
    for (int i = 0; i < vector_total; i++) begin
      candidate_lines[i] = '1;
      expected_e0[i] = '1;
      expected_e1[i] = '1;
    end
    $readmemh("tests/cases/ensemble.hex", ensemble_lines);
    $readmemh("tests/cases/candidates.hex", candidate_lines);
    $readmemh("tests/cases/expected_e0.hex", expected_e0);
    $readmemh("tests/cases/expected_e1.hex", expected_e1);
    expected_lines[0] = expected_e0;
    expected_lines[1] = expected_e1;
    for (int i = 0; i < 2 * tree_total; i++)
      if (ensemble_lines[i][$bits(tree_t)-1:16*(2*NODE_COUNT+1)] !== '0)
        fail($sformatf("ensemble line %0d unreadable", i));
    for (int i = 0; i < vector_total; i++)
      if (candidate_lines[i][295:293] !== 3'b000 || expected_e0[i][31:24] !== 8'h00 || expected_e1[i][31:24] !== 8'h00)
        fail($sformatf("vector line %0d unreadable", i));
    if (failures > 0) return;

    // Reference cross-check, before any simulation of the design
    for (int e = 0; e < 2; e++) begin
      for (int t = 0; t < tree_total; t++) trees[t] = ensemble_lines[24*e + t];
      for (int i = 0; i < vector_total; i++) begin
        cand = candidate_t'(candidate_lines[i][292:0]);
        value = calibrate(cand, trees);
        if (value != expected_lines[e][i][23:0]) begin
          disagreements++;
          fail($sformatf("reference gives %h for candidate %0d on ensemble %0d, the vectors %h",
                         value, i, e, expected_lines[e][i][23:0]));
        end
      end
    end
    note($sformatf("reference and vectors agree on %0d of 128 results", 128 - disagreements));

    start_up();
    for (int e = 1; e >= 0; e--) begin
      for (int t = 0; t < tree_total; t++) trees[t] = ensemble_lines[24*e + t];
      load_ensemble(e, trees);
      set_active(e);
    end

    for (int e = 0; e < 2; e++) begin
      if (e == 1) set_active(1);
      drive_idle(5);
      for (int crossing = 0; crossing < 4; crossing++) begin
        for (int slot = 0; slot < 27 - crossing % 2; slot++) begin
          if (slot < SLOT_COUNT) vector_values.push_back(expected_lines[e][16*crossing + slot][23:0]);
          queue_cycle(slot == 0, slot < SLOT_COUNT,
                      (slot < SLOT_COUNT) ? candidate_t'(candidate_lines[16*crossing + slot][292:0]) : '0);
        end
      end
      drive_wait();
      drain();
    end
    if (vector_checked != 128) fail($sformatf("%0d of 128 vector results checked", vector_checked));
    check_error_register();
  endtask

  task automatic run_spacing();
    int gaps [8] = '{24, 26, 27, 24, 24, 27, 26, 24};

    start_up();
    load_both();
    noise_when_idle = 1'b1;

    // Candidate before any mark
    drive_cycle(1'b0, 1'b1);
    drive_idle(30);
    check_error_register();
    ahb_write(ADDRESS_ERROR, 32'h4);
    check_error_register();

    // Mark without a candidate, candidates from slot 1
    send_crossing(30, 5, 1);
    drain();

    // Lone candidates on tiles 0 and 1, 32 cycles apart. A tree window that failed to close would
    // restart every 32 cycles and meet the result of the other tile of the hub.
    send_crossing(31, 1);
    send_crossing(26, 1, 1);
    drain();

    // Close crossings with distinct values, distinct ring medians and hot regions
    crossing_style = STYLE_MIXED;
    foreach (gaps[i]) send_crossing(gaps[i], SLOT_COUNT);
    crossing_style = STYLE_MEDIAN;
    send_crossing(24, SLOT_COUNT);
    send_crossing(26, SLOT_COUNT);
    crossing_style = STYLE_MIXED;

    // Early mark at 23, then marks at 24 and 25 after the last accepted one
    send_crossing(23, SLOT_COUNT);
    send_crossing(1, 1);
    send_crossing(25, SLOT_COUNT);
    send_crossing(26, SLOT_COUNT);

    // Early mark without a candidate, then stray candidates that are dropped without flags
    for (int slot = 0; slot < 24; slot++) queue_random(slot == 0 || slot == 20, slot < 4 || slot > 20);
    send_crossing(30, 3);
    drain();
    check_error_register();
    if (error_counts[EXTRA_CANDIDATE] != 0) fail("bench expected no extra candidate");
    ahb_write(ADDRESS_ERROR, 32'h2);
    check_error_register();

    // Seventeenth candidate and one in slot 19
    send_crossing(17, 17);
    drive_cycle(1'b0, 1'b0);
    drive_cycle(1'b0, 1'b0);
    drive_cycle(1'b0, 1'b1);
    drain();
    check_error_register();
    ahb_write(ADDRESS_ERROR, 32'hF);
    check_error_register();
    if (error_counts[EXTRA_CANDIDATE] != 2 || error_counts[EARLY_MARK] != 2 || error_counts[NO_MARK] != 1)
      fail($sformatf("events: %0d extra, %0d early, %0d without a mark, not as planned", error_counts[EXTRA_CANDIDATE],
                     error_counts[EARLY_MARK], error_counts[NO_MARK]));
  endtask

  task automatic run_single();
    logic [31:0] status;

    start_up();
    load_both();

    // One candidate, then idle long enough for BUSY to fall
    send_crossing(1, 1);
    repeat (6) read_status(status);
    drive_idle(80);
    read_status(status);
    if (status[BUSY]) fail("BUSY still high long after a single candidate");

    // New crossing after the idle spell
    send_crossing(26, SLOT_COUNT);
    send_crossing(27, SLOT_COUNT);
    drive_idle(60);

    // Lone candidates in late slots, each after a mark of its own
    send_crossing(26, 1, 15);
    drive_idle(50);
    send_crossing(26, 1, 7);
    drive_idle(5);
    send_crossing(26, 2, 3);
    drive_idle(70);
    send_crossing(26, SLOT_COUNT);
    drain();
    read_status(status);
    check_error_register();
    if (status_busy_seen == 0) fail("STATUS.BUSY never seen high");
  endtask

  task automatic run_core_reset();
    logic [31:0] status;
    logic [31:0] value;
    ahb_transfer transfers [$];
    tree_t tree;
    int seen_before;

    start_up();
    load_both();
    set_active(1);

    // Half of ensemble 0 gets new trees
    for (int t = 0; t < tree_total / 2; t++) begin
      tree = next_tree();
      for (int word = 0; word < word_total; word++) queue_word(transfers, t, word, tree[256*word +: 256]);
    end
    ahb_run(transfers);
    wait_commits();

    // Core reset in mid-window, with the bus busy during it
    seen_before = status_reset_seen;
    fork
      begin
        send_crossing(26, SLOT_COUNT);
        send_crossing(27, SLOT_COUNT);
        send_crossing(9, 8);
        core_reset(40);
        send_crossing(26, SLOT_COUNT);
        send_crossing(27, SLOT_COUNT);
        drain();
      end
      begin
        wait_hclk(20);
        tree = next_tree();
        for (int i = 0; i < 3; i++) read_status(status);
        write_word(TREE_COUNT / 2, 0, tree[255:0]);
        read_status(status);
        ahb_read(ADDRESS_CTRL, value);
        for (int i = 0; i < 12; i++) read_status(status);
      end
    join
    if (status_reset_seen == seen_before) fail("STATUS.CORE_RESET never seen high during the reset");
    wait_commits();
    read_status(status);
    if (status[IN_USE] != 1'b1) fail("core reset changed the ensemble in use");

    // Short reset soon after a mark, then a mark at once: the mark history is gone
    send_crossing(5, 5);
    core_reset(4);
    send_crossing(26, SLOT_COUNT);
    send_crossing(3, 2);
    core_reset(5);
    drive_cycle(1'b0, 1'b1);
    drain();
    check_error_register();
    if (error_counts[NO_MARK] != 1)
      fail($sformatf("%0d candidates without a mark, one planned", error_counts[NO_MARK]));
    ahb_write(ADDRESS_ERROR, 32'hF);

    // Core reset in a switch window: the core loads the new ACTIVE during its reset
    fork
      begin
        for (int i = 0; i < 4; i++) send_crossing(26, SLOT_COUNT);
        core_reset(14);
        send_crossing(26, SLOT_COUNT);
        drain();
      end
      begin
        wait_hclk(10);
        ahb_write(ADDRESS_CTRL, 32'h0);
      end
    join
    wait_in_use(0);
    check_error_register();
    if (either_use + ensemble_use[0] == 0) fail("no candidate used ensemble 0 after the reset");
  endtask

  task automatic run_fabric_reset();
    logic [31:0] status;
    logic [31:0] value;
    tree_t tree;
    ahb_transfer transfers [$];
    int used;

    start_up();

    // Ensemble 1 alone is loaded, so a fabric reset that moved the core off it would show in every
    // later result
    load_random_ensemble(1);
    set_active(1);
    fork
      begin
        for (int i = 0; i < 4; i++) send_crossing(26 + i % 2, SLOT_COUNT);
        drain();
      end
      begin
        wait_hclk(24);
        fabric_reset(2);
        transfers.push_back(read_transfer(ADDRESS_CTRL));
        transfers.push_back(read_transfer(ADDRESS_STATUS));
        ahb_run(transfers, 1'b1);
        if (transfers[0].read_data !== 32'h1)
          fail($sformatf("CTRL reads %h after a fabric reset alone with ensemble 1 in use", transfers[0].read_data));
        if (transfers[1].read_data[SWAP_PENDING] !== 1'b0) fail("SWAP_PENDING set after a fabric reset alone");
        if (!transfers[1].read_data[BUSY]) fail("fabric reset alone: the core was not busy at the reset");
        for (int i = 0; i < 6; i++) read_status(status);
      end
    join
    send_crossing(26, SLOT_COUNT);
    send_crossing(27, SLOT_COUNT);
    drain();
    read_status(status);
    if (status[IN_USE] !== 1'b1) fail("the core left ensemble 1 after a fabric reset alone");
    if (ensemble_use[1] == 0 || ensemble_use[0] + either_use != 0)
      fail($sformatf("%0d results from ensemble 1 and %0d from another with only ensemble 1 loaded",
                     ensemble_use[1], ensemble_use[0] + either_use));

    // Both resets together clear CTRL, and the core takes ensemble 0
    fork
      core_reset(40);
      begin
        wait_hclk(2);
        fabric_reset(8);
        read_at_release(ADDRESS_CTRL, value);
        if (value !== 32'h0) fail($sformatf("CTRL reads %h after both resets", value));
      end
    join
    wait_in_use(0);
    set_active(1);
    load_random_ensemble(0);
    set_active(0);
    check_error_register();

    // A write, then a read, in the first cycle after the reset ends
    fabric_reset(1);
    transfers.delete();
    transfers.push_back(write_transfer(ADDRESS_CTRL, 32'h1));
    transfers.push_back(read_transfer(ADDRESS_CTRL));
    ahb_run(transfers, 1'b1);
    wait_in_use(1);
    send_crossing(26, SLOT_COUNT);
    drain();

    // Reset at idle with ensemble 1 in use: CTRL and the core keep ensemble 1
    fabric_reset(2);
    transfers.delete();
    transfers.push_back(read_transfer(ADDRESS_CTRL));
    transfers.push_back(read_transfer(ADDRESS_STATUS));
    transfers.push_back(read_transfer(ADDRESS_ERROR));
    ahb_run(transfers, 1'b1);
    wait_in_use(1);
    send_crossing(26, SLOT_COUNT);
    drain();

    // A write presented while hresetn is low is ignored, so CTRL stays 0
    set_active(0);
    fork
      fabric_reset(3);
      begin
        @(negedge hclk);
        ahb_refused_phase(1'b1, 2'b10, ADDRESS_CTRL, 1'b0);
      end
    join
    read_at_release(ADDRESS_CTRL, value);

    // Reset at each phase of a commit into ensemble 1, then use that ensemble
    for (int phase = 0; phase < 9; phase++) begin
      tree = next_tree();
      write_word(phase, phase % WORD_COUNT, tree[256*(phase % WORD_COUNT) +: 256]);
      repeat (phase) @(negedge hclk);
      fabric_reset(1 + phase % 2);
      read_at_release(ADDRESS_STATUS, status);
      check_error_register();
      wait_commits();
      set_active(1);
      send_crossing(26, SLOT_COUNT);
      drain();
      set_active(0);
      resolve_uncertain();
    end

    // Reset with ensemble 1 in use and traffic running: CTRL and the core keep ensemble 1
    set_active(1);
    ahb_write(ADDRESS_ERROR, 32'hF);
    used = ensemble_use[0] + either_use;
    fork
      begin
        for (int i = 0; i < 6; i++) send_crossing(26 + i % 2, SLOT_COUNT);
        drive_cycle(1'b0, 1'b1);
        drain();
      end
      begin
        wait_hclk(16);

        // The unmapped write sets REFUSED_WRITE, which the reset clears
        ahb_write(ADDRESS_TREE + 16'h0FC0, 32'h0);
        fabric_reset(2);
        read_at_release(ADDRESS_CTRL, value);
        read_status(status);
        check_error_register();
      end
    join
    wait_in_use(1);
    send_crossing(26, SLOT_COUNT);
    drain();
    if (ensemble_use[0] + either_use != used) fail("ensemble 0 used after a fabric reset with ensemble 1 in use");

    // Full reload of ensemble 1 through results
    set_active(0);
    load_random_ensemble(1);
    set_active(1);
    send_crossing(26, SLOT_COUNT);
    send_crossing(27, SLOT_COUNT);
    drain();
    check_error_register();
  endtask

  localparam int RELEASE_ROUNDS = 8;

  task automatic run_load_switch();
    logic [31:0] status;
    logic [31:0] value;
    tree_t tree;
    ahb_transfer transfers [$];
    ahb_transfer transfer;
    tree_t other;
    int refused;
    int polls;
    int period;
    int start;
    realtime round_start;
    int release_refusals [RELEASE_ROUNDS];
    int release_taken [RELEASE_ROUNDS];           // ps after the start of the round

    start_up();
    load_both();

    // Whole ensemble loaded back to back while idle, then checked through results
    load_random_ensemble(1);
    check_error_register();
    set_active(1);
    send_crossing(26, SLOT_COUNT);
    send_crossing(27, SLOT_COUNT);
    drain();

    // Loading while busy: two words fill both buffers, and the next write is refused
    tree = next_tree();
    fork
      for (int i = 0; i < 8; i++) send_crossing(26 + i % 2, SLOT_COUNT);
      begin
        wait_hclk(16);
        transfers.delete();
        for (int word = 0; word < 2; word++) queue_word(transfers, 5, word, tree[256*(word % WORD_COUNT) +: 256]);
        transfers.push_back(write_transfer(lane_address(6, 0), 32'h1234_5678, EXPECT_ERROR));
        ahb_run(transfers);
        read_status(status);
        if (!status[COMMIT_PENDING] || !status[BUSY]) fail("loading while busy: no commit pending");
        ahb_write(ADDRESS_CTRL, 32'h0, EXPECT_ERROR);
        ahb_read(ADDRESS_CTRL, value);
        ahb_write(ADDRESS_CTRL, 32'h1, EXPECT_OKAY);
        check_error_register();
      end
    join
    drain();
    wait_commits();
    set_active(0);
    send_crossing(26, SLOT_COUNT);
    drain();

    // Refused lanes keep their word from sealing. Tree 0 fills both buffers while the core is busy,
    // so lanes 0 to 3 of tree 1 are refused, and its lane 7 is refused again after lanes 4 to 6 went
    // into a free buffer.
    other = next_tree();
    tree = next_tree();
    fork
      for (int i = 0; i < 8; i++) send_crossing(26 + i % 2, SLOT_COUNT);
      begin
        wait_hclk(16);
        transfers.delete();
        for (int word = 0; word < 2; word++)
          queue_word(transfers, 0, word % WORD_COUNT, other[256*(word % WORD_COUNT) +: 256]);
        for (int lane = 0; lane < 4; lane++)
          transfers.push_back(write_transfer(lane_address(1, lane), tree[32*lane +: 32], EXPECT_ERROR));
        transfers.push_back(read_transfer(ADDRESS_STATUS));
        ahb_run(transfers);
        if (!transfers[$].read_data[COMMIT_PENDING] || !transfers[$].read_data[BUSY])
          fail("refused lanes: both buffers were not held by a busy core");
      end
    join

    // Lane 4 is taken once the first buffer drains
    polls = 0;
    do begin
      transfer = write_transfer(lane_address(1, 4), tree[128 +: 32], EXPECT_ANY);
      transfers.delete();
      transfers.push_back(transfer);
      ahb_run(transfers);
      if (transfer.error) polls++;
    end while (transfer.error && polls < 100);
    if (transfer.error) fail("lane 4 of tree 1 still refused long after the core went idle");
    transfers.delete();
    for (int lane = 5; lane < 7; lane++)
      transfers.push_back(write_transfer(lane_address(1, lane), tree[32*lane +: 32], EXPECT_OKAY));
    ahb_run(transfers);
    wait_commits();
    transfers.delete();
    transfers.push_back(write_transfer(lane_address(1, 7), tree[224 +: 32], EXPECT_ERROR));
    transfers.push_back(read_transfer(ADDRESS_STATUS));
    ahb_run(transfers);
    if (transfers[1].read_data[COMMIT_PENDING]) fail("a refused lane 7 left a commit pending");

    // Lanes 0 to 3 again, then lane 7 seals all eight, which the results of tree 1 then show
    transfers.delete();
    for (int lane = 0; lane < 4; lane++)
      transfers.push_back(write_transfer(lane_address(1, lane), tree[32*lane +: 32], EXPECT_OKAY));
    transfers.push_back(write_transfer(lane_address(1, 7), tree[224 +: 32], EXPECT_OKAY));
    ahb_run(transfers);
    wait_commits();
    set_active(1);
    send_crossing(26, SLOT_COUNT);
    send_crossing(27, SLOT_COUNT);
    drain();
    check_error_register();

    // Lane 7 seals only its own word. Lane 7 of tree 22 after lanes 8 to 14 of tree 21 is refused,
    // and those lanes stay for lane 15.
    tree = next_tree();
    transfers.delete();
    for (int lane = 0; lane < 7; lane++)
      transfers.push_back(write_transfer(lane_address(21, 8 + lane), tree[32*lane +: 32]));
    transfers.push_back(write_transfer(lane_address(22, 7), tree[224 +: 32], EXPECT_ERROR));
    transfers.push_back(write_transfer(lane_address(21, 15), tree[224 +: 32], EXPECT_OKAY));

    // A lane of tree 20 among the lanes of tree 23 starts tree 23 afresh at its next lane, so lane 7
    // of either is refused until lanes 0 to 3 of tree 23 come again
    other = next_tree();
    for (int lane = 0; lane < 4; lane++)
      transfers.push_back(write_transfer(lane_address(23, lane), other[32*lane +: 32]));
    transfers.push_back(write_transfer(lane_address(20, 5), tree[160 +: 32]));
    for (int lane = 4; lane < 7; lane++)
      transfers.push_back(write_transfer(lane_address(23, lane), other[32*lane +: 32]));
    transfers.push_back(write_transfer(lane_address(23, 7), other[224 +: 32], EXPECT_ERROR));
    transfers.push_back(write_transfer(lane_address(20, 7), tree[224 +: 32], EXPECT_ERROR));
    for (int lane = 0; lane < 4; lane++)
      transfers.push_back(write_transfer(lane_address(23, lane), other[32*lane +: 32]));
    transfers.push_back(write_transfer(lane_address(23, 7), other[224 +: 32], EXPECT_OKAY));

    // The same with the other word's lane still in its data phase, and in the other SRAM of the tree
    for (int lane = 0; lane < 7; lane++)
      transfers.push_back(write_transfer(lane_address(19, lane), tree[32*lane +: 32]));
    transfers.push_back(write_transfer(lane_address(19, 9), tree[32 +: 32]));
    transfers.push_back(write_transfer(lane_address(19, 7), tree[224 +: 32], EXPECT_ERROR));
    ahb_run(transfers);
    wait_commits();
    ahb_write(ADDRESS_ERROR, 32'hF);

    // Lane 7, an ACTIVE change and a candidate close together, in each order
    for (int offset = 0; offset < 12; offset++) begin
      tree = next_tree();
      transfers.delete();
      if (offset % 2 == 0) begin
        queue_word(transfers, offset, 0, tree[255:0]);
        transfers.push_back(write_transfer(ADDRESS_CTRL, 32'(1 - ctrl_active), EXPECT_ERROR));
      end
      else begin
        transfers.push_back(write_transfer(ADDRESS_CTRL, 32'(1 - ctrl_active), EXPECT_OKAY));
        queue_word(transfers, offset, 0, tree[255:0]);
      end
      fork
        ahb_run(transfers);
        begin
          drive_idle(8 + 2 * offset);
          send_crossing(4, 1);
        end
      join
      drain();
      wait_in_use(ctrl_active);
      wait_commits();
      read_status(status);
    end
    check_error_register();
    ahb_write(ADDRESS_ERROR, 32'hF);

    // The last written words in use
    set_active(1 - ctrl_active);
    send_crossing(26, SLOT_COUNT);
    drain();
    check_error_register();
    refused = error_counts[REFUSED_WRITE];
    if (refused != 17 + polls) fail($sformatf("%0d refused writes, %0d planned", refused, 17 + polls));

    // A write that meets the end of a commit fares alike in either staging buffer. Each round seals
    // three words, so rounds one phase period apart use the buffers in turn under the same clock
    // phases, and only the buffer differs between the two rounds of a pair.
    period = phase_cycles(600);
    if (period == 0) begin
      note("staging buffers not compared, the clocks share no short period");
      return;
    end
    // The rounds start one cycle later when their first clk edge meets an hclk edge, because the order
    // of the two processes would then be up to the simulator
    drive_idle(1);
    start = cycle + 1;
    if (hclk_edge_at($realtime + clk_period)) start++;
    for (int round = 0; round < RELEASE_ROUNDS; round++) begin
      drive_idle(start + round * period - cycle);
      round_start = $realtime;
      tree = next_tree();
      fork
        send_crossing(26, SLOT_COUNT);
        begin
          wait_hclk(round / 2);
          transfers.delete();
          for (int word = 0; word < 2; word++) queue_word(transfers, 7, word, tree[256*word +: 256]);
          ahb_run(transfers);
          release_refusals[round] = 0;
          do begin
            transfer = write_transfer(lane_address(8, 0), tree[31:0], EXPECT_ANY);
            transfers.delete();
            transfers.push_back(transfer);
            ahb_run(transfers);
            if (transfer.error) release_refusals[round]++;
          end while (transfer.error && release_refusals[round] < 100);
          if (transfer.error) fail("lane 0 still refused long after the core went idle");
          release_taken[round] = $rtoi((transfer.data_edge - round_start) * 1000.0 + 0.5);
          transfers.delete();
          for (int lane = 1; lane < 8; lane++)
            transfers.push_back(write_transfer(lane_address(8, lane), tree[32*lane +: 32]));
          ahb_run(transfers);
        end
      join
      drain();
      wait_commits();
      drive_idle(1);
      if (cycle >= start + (round + 1) * period) fail($sformatf("staging buffer round %0d overran its period", round));
    end
    for (int round = 0; round < RELEASE_ROUNDS; round += 2)
      if (release_refusals[round] != release_refusals[round + 1] || release_taken[round] != release_taken[round + 1])
        fail($sformatf("staging buffers differ with the host %0d hclk cycles late: %0d and %0d refusals, %s",
                       round / 2, release_refusals[round], release_refusals[round + 1],
                       $sformatf("taken at %0d and %0d ps", release_taken[round], release_taken[round + 1])));
    check_error_register();
  endtask

  task automatic run_bus_errors();
    logic [31:0] value;
    ahb_transfer transfers [$];
    ahb_transfer transfer;
    logic [15:0] past_lanes = (LANE_COUNT < 32) ? lane_address(2, LANE_COUNT) : 16'h2000;
    logic [15:0] unmapped [10] = '{16'h0001, 16'h0002, 16'h0010, 16'h0FFC, lane_address(TREE_COUNT, 0),
                                   lane_address(31, 3), past_lanes, 16'h1002, 16'h4000, 16'hFFFC};

    start_up();
    load_both();
    noise_when_idle = 1'b1;

    // Unmapped and non-word accesses, each followed by a look at ERROR
    foreach (unmapped[i]) begin
      transfers.push_back(write_transfer(unmapped[i], 32'h1));
      transfers.push_back(read_transfer(ADDRESS_ERROR));
      transfers.push_back(write_transfer(ADDRESS_ERROR, 32'h8));
      transfers.push_back(read_transfer(unmapped[i]));
      transfers.push_back(read_transfer(ADDRESS_ERROR));
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      for (int r = 0; r < 6; r++) begin
        transfer = write_transfer((r < 4) ? 16'(4 * r) : lane_address(3, (r == 4) ? 2 : 7), 32'hFFFF_FFFF);
        transfer.size = 3'(size);
        transfers.push_back(transfer);
        transfers.push_back(read_transfer(ADDRESS_ERROR));
        transfers.push_back(write_transfer(ADDRESS_ERROR, 32'h8));
        transfer = read_transfer(transfer.address);
        transfer.size = 3'(size);
        transfers.push_back(transfer);
      end
    end
    transfers.push_back(read_transfer(ADDRESS_CTRL));
    transfers.push_back(read_transfer(ADDRESS_ERROR));
    ahb_run(transfers);

    // Reads never set an ERROR bit
    ahb_write(ADDRESS_ERROR, 32'h8);
    ahb_read(16'h0FFC, value);
    transfers.delete();
    transfer = read_transfer(ADDRESS_STATUS);
    transfer.size = 3'b000;
    transfers.push_back(transfer);
    transfers.push_back(read_transfer(ADDRESS_ERROR));
    ahb_run(transfers);

    // Tree window reads return 0, writes to ID and STATUS are ignored
    transfers.delete();
    for (int lane = 0; lane < LANE_COUNT; lane += 5)
      transfers.push_back(read_transfer(lane_address(lane % TREE_COUNT, lane)));
    transfers.push_back(write_transfer(ADDRESS_ID, 32'h0));
    transfers.push_back(write_transfer(ADDRESS_STATUS, 32'hFFFF_FFFF));
    transfers.push_back(read_transfer(ADDRESS_ID));
    transfers.push_back(read_transfer(ADDRESS_STATUS));
    transfer = write_transfer(ADDRESS_CTRL, 32'h1);
    transfer.kind = 2'b11;
    transfers.push_back(transfer);
    transfers.push_back(read_transfer(ADDRESS_CTRL));
    ahb_run(transfers);
    set_active(0);

    // Address phases that are not transfers
    ahb_refused_phase(1'b1, 2'b00, ADDRESS_CTRL, 1'b0);
    ahb_refused_phase(1'b1, 2'b01, ADDRESS_CTRL, 1'b0);
    ahb_refused_phase(1'b0, 2'b10, ADDRESS_CTRL, 1'b0);
    ahb_refused_phase(1'b1, 2'b10, ADDRESS_CTRL, 1'b1);
    ahb_read(ADDRESS_CTRL, value);

    // Every ERROR bit set, then cleared one at a time
    drive_cycle(1'b0, 1'b1);
    send_crossing(5, 1);
    send_crossing(20, 18);
    drive_idle(30);
    send_crossing(20, 18);
    ahb_write(16'h0020, 32'h0);
    drive_idle(30);
    check_error_register();
    for (int b = 0; b < 4; b++) begin
      ahb_write(ADDRESS_ERROR, 32'h1 << b);
      check_error_register();
    end
    ahb_write(ADDRESS_ERROR, 32'h0);
    check_error_register();
    drain();
  endtask

  task automatic run_random();
    logic [31:0] value;
    bit stop = 1'b0;
    int traffic_choice;
    int bus_choice;
    int length;
    int count;
    int first_slot;
    int word;
    tree_t data;
    ahb_transfer transfers [$];
    ahb_transfer transfer;
    int operations = 0;

    start_up();
    load_both();
    noise_when_idle = 1'b1;

    fork
      // Candidate traffic with gaps, early marks, missing marks, extra candidates and core resets
      begin
        for (int crossing = 0; crossing < 140; crossing++) begin
          traffic_choice = random_range(RANDOM_TRAFFIC, 99);
          if (traffic_choice < 4) core_reset(random_range(RANDOM_TRAFFIC, 4, 9));
          else if (traffic_choice < 20) drive_idle(random_range(RANDOM_TRAFFIC, 10, 70));
          length = (random_range(RANDOM_TRAFFIC, 9) == 0) ? random_range(RANDOM_TRAFFIC, 18, 23) :
                                                             random_range(RANDOM_TRAFFIC, 24, 30);
          count = (random_range(RANDOM_TRAFFIC, 3) == 0) ? random_range(RANDOM_TRAFFIC, SLOT_COUNT + 1) : SLOT_COUNT;
          first_slot = (random_range(RANDOM_TRAFFIC, 4) == 0) ? random_range(RANDOM_TRAFFIC, 3) : 0;
          send_crossing(length, count, first_slot, random_range(RANDOM_TRAFFIC, 19) != 0);
        end
        drain();
        stop = 1'b1;
      end

      // Bus traffic: loads, switches, register reads and clears, bad accesses and fabric resets
      while (!stop) begin
        operations++;
        bus_choice = random_range(RANDOM_BUS, 99);
        if (bus_choice < 25 && pending_count() < 2) begin
          data = next_tree();
          word = random_range(RANDOM_BUS, WORD_COUNT - 1);
          write_word(random_range(RANDOM_BUS, TREE_COUNT - 1), word, data[256*word +: 256]);
        end
        else if (bus_choice < 32 && pending_count() == 0 && allowed_ensembles != 2'b11) begin
          read_status(value);
          if (!value[COMMIT_PENDING]) ahb_write(ADDRESS_CTRL, 32'(1 - ctrl_active), EXPECT_OKAY);
        end
        else if (bus_choice < 36 && pending_count() == 0 && allowed_ensembles != 2'b11) begin
          data = next_tree();
          transfers.delete();
          queue_word(transfers, random_range(RANDOM_BUS, TREE_COUNT - 1), 0, data[255:0]);
          transfers.push_back(write_transfer(ADDRESS_CTRL, 32'(1 - ctrl_active), EXPECT_ERROR));
          ahb_run(transfers);
        end
        else if (bus_choice < 55) read_status(value);
        else if (bus_choice < 65) begin
          ahb_read(ADDRESS_ERROR, value);
          ahb_write(ADDRESS_ERROR, value & random_bits(RANDOM_BUS));
        end
        else if (bus_choice < 70)
          ahb_read((bus_choice % 2 == 1) ? ADDRESS_CTRL : lane_address(random_range(RANDOM_BUS, TREE_COUNT - 1), 3), value);
        else if (bus_choice < 76) begin
          case (random_range(RANDOM_BUS, 3))
            0: transfer = write_transfer(16'(random_range(RANDOM_BUS, 16'hFFFF, 16'h4000)) & ~16'h3, 32'h1);
            1: transfer = read_transfer(16'(random_range(RANDOM_BUS, 16'h0FFF, 16'h0010)));
            2: transfer = write_transfer(lane_address(random_range(RANDOM_BUS, TREE_COUNT - 1), 7), 32'h1);
            default: transfer = read_transfer(16'(4 * random_range(RANDOM_BUS, 3)));
          endcase
          if (transfer.address < 16'h0010 || transfer.address[15:12] == 4'h1)
            transfer.size = 3'(random_range(RANDOM_BUS, 1));
          transfers.delete();
          transfers.push_back(transfer);
          ahb_run(transfers);
        end
        else if (bus_choice < 78 && uncertain_count(0) + uncertain_count(1) == 0) begin
          fabric_reset(random_range(RANDOM_BUS, 1, 3));
          read_at_release(ADDRESS_CTRL, value);
          resolve_uncertain();
        end
        else wait_hclk(random_range(RANDOM_BUS, 1, 12));
      end
    join
    drain();
    resolve_uncertain();
    check_error_register();
    note($sformatf("%0d bus operations, %0d fabric resets", operations, fabric_reset_times.size()));
  endtask

  // MAIN
  // Each test is a process of its own, which keeps the generated code of each one small.
  realtime watchdog_ns = 60000.0;
  bit selected = 1'b0;
  bit finished = 1'b0;

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("failure_limit=%d", failure_limit));
    if ($value$plusargs("seed=%d", seed)) seed_random(seed);
    for (int i = 0; i < 400; i++) tree_pool.push_back(random_tree());
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going at %0.1f ns", test_name, watchdog_ns));
        $fatal(1, "watchdog");
      end
    join_none

    if (!(test_name inside {"workload", "quarter", "idle", "vectors", "spacing", "single", "core_reset",
                            "fabric_reset", "load_switch", "bus_errors", "random"})) begin
      fail($sformatf("unknown test %s", test_name));
      finished = 1'b1;
    end
    selected = 1'b1;
    wait (finished);
    drive_idle(4);

    if (expected.size() != 0) fail($sformatf("%0d results still outstanding", expected.size()));
    $display("run %s: %0d accepted, %0d dropped, %0d results (ensemble 0: %0d, 1: %0d, either: %0d), %0d ERROR responses",
             test_name, accepted_count, dropped_count, result_count, ensemble_use[0], ensemble_use[1], either_use,
             ahb_error_responses);
    $display("run %s: simulated %0.1f ns, %0d clk cycles", test_name, $realtime, cycle);
    if (failures == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d failures", failures);
      $fatal(1, "bench failed");
    end
    $finish;
  end

  initial begin
    wait (selected);
    if (test_name inside {"workload", "quarter"}) begin
      run_load((test_name == "workload") ? SLOT_COUNT : 4);
      finished = 1'b1;
    end
  end

  initial begin
    wait (selected);
    if (test_name == "idle") begin
      run_idle();
      finished = 1'b1;
    end
  end

  initial begin
    wait (selected);
    if (test_name == "vectors") begin
      run_vectors();
      finished = 1'b1;
    end
  end

  initial begin
    wait (selected);
    if (test_name == "spacing") begin
      run_spacing();
      finished = 1'b1;
    end
  end

  initial begin
    wait (selected);
    if (test_name == "single") begin
      run_single();
      finished = 1'b1;
    end
  end

  initial begin
    wait (selected);
    if (test_name == "core_reset") begin
      run_core_reset();
      finished = 1'b1;
    end
  end

  initial begin
    wait (selected);
    if (test_name == "fabric_reset") begin
      run_fabric_reset();
      finished = 1'b1;
    end
  end

  initial begin
    wait (selected);
    if (test_name == "load_switch") begin
      run_load_switch();
      finished = 1'b1;
    end
  end

  initial begin
    wait (selected);
    if (test_name == "bus_errors") begin
      run_bus_errors();
      finished = 1'b1;
    end
  end

  initial begin
    wait (selected);
    if (test_name == "random") begin
      run_random();
      finished = 1'b1;
    end
  end

endmodule
