// Self-checking top-level testbench of the coefficient engine.
module malatya_vpc_tb;

  localparam int GROUP_BEATS = 512;
  localparam int MAX_ERRORS = 10;
  localparam int IDLE_MARGIN = 64;        // cycles between the last output beat and the idle window
  localparam int STALL_LIMIT = 8000;      // ready cycles without a transfer on either link
  localparam int RELEASE_LIMIT = 32;      // cycles from a reset release to in_ready
  localparam int BIST_WORDS = 72;         // words tested per macro
  localparam int BIST_MACROS = 11;

  typedef struct packed {
    logic        cfg;
    logic        first;
    logic [10:0] group;
    logic [31:0] data;
  } in_beat_t;

  typedef struct packed {
    logic [10:0] group;
    logic [8:0]  index;
    logic [31:0] data;
  } out_beat_t;

  typedef struct packed {
    logic [63:0] due;
    logic        known;
    logic [3:0]  sel;
    logic [8:0]  addr;
    logic [31:0] data;
  } bist_read_t;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_first;
  logic        in_cfg;
  logic [31:0] in_data;
  logic [10:0] in_group;
  logic        in_ready;
  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic [31:0] out_data;
  logic [10:0] out_group;
  logic        out_ready;
  logic        cfg_err;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        bist_en;
  logic [3:0]  bist_sel;
  logic [8:0]  bist_addr;
  logic [31:0] bist_wdata;
  logic        bist_we;
  logic        bist_re;
  logic [31:0] bist_rdata;

  malatya_vpc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_cfg     (in_cfg),
    .in_data    (in_data),
    .in_group   (in_group),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_last   (out_last),
    .out_data   (out_data),
    .out_group  (out_group),
    .out_ready  (out_ready),
    .cfg_err    (cfg_err),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_en    (bist_en),
    .bist_sel   (bist_sel),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_rdata (bist_rdata)
  );

  // RUN SETTINGS
  string test_name;
  string run_name;
  int    seed;
  real   period_ns;
  bit    workload_run;
  bit    stall_run;
  bit    reset_run;
  bit    bist_run;
  bit    gates_open;                      // test_mode held high, every clock gate open
  bit    clock_stop;                      // the clock stays low after its next falling edge
  string gates;
  bit    finished;
  bit    power_on;                        // link partners idle through both power-on pulses
  bit    bypass_check;                    // source idle and sink ready through a reset in test mode
  bit    bypass_reset;                    // that reset and its release
  bit    settling;                        // first power-on pulse, not judged
  int    errors;

  // CASE DATA
  in_beat_t  stream [];
  out_beat_t expected [];
  int        stream_lines;
  int        expect_lines;
  int        expect_errors;
  int        group_base [int];
  int        first_positions [$];

  // SOURCE
  int unsigned source_random;
  int          source_index;
  bit          source_taken;
  bit          source_sticky;
  bit          source_junk;
  int          source_mode;
  int          source_phase;

  // SINK
  int unsigned sink_random;
  int          sink_mode;
  int          sink_phase;
  int          sink_count;
  bit          sink_fixed;
  bit          sink_level;

  // MONITOR
  longint      cycle;
  bit          started;                   // set by the first reset, before which outputs mean nothing
  logic [5:0]  rst_history;               // rst_n at this edge and the five edges before, newest in bit 0
  int          low_edges;                 // edges in a row with rst_n low
  bit          source_quiet;              // source idle until the links are held in a reset
  bit          link_timing;               // link outputs judged against the clock edges
  realtime     edge_time;
  int          reset_cycles;
  int          release_cycles;
  bit          await_ready;
  bit          out_open;
  logic [10:0] open_group;
  int          open_count;
  int          open_base;
  int          last_base;
  int          expect_index;
  int          groups_done;
  int          groups_since_reset;
  int          partial_groups;
  int          error_pulses;
  int          quiet_cycles;
  int          out_waits;                 // cycles with out_valid high and out_ready low
  int          out_pulses;                // transfers on a single-cycle out_ready pulse
  int          in_waits;                  // cycles with in_valid high and in_ready low
  int          in_withdrawn;              // in_valid dropped before its beat transferred
  bit          ready_before;
  bit          hold_check;
  logic [44:0] hold_beat;
  int          required [$];
  int          firsts_since_reset;
  realtime     last_in_time;
  realtime     last_out_time;
  realtime     first_times [$];
  longint      first_cycles [$];

  // BIST MONITOR
  logic [31:0] bist_model [BIST_MACROS][512];
  bit          bist_written [BIST_MACROS][512];
  bist_read_t  bist_reads [$];
  bit          bist_held;
  logic [31:0] bist_last;
  int          bist_cycles;
  int          bist_checked;

  // CLOCK
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.548;
    end
    forever begin
      #(period_ns * 0.5 * 1ns);
      if (!clock_stop || clk) begin
        clk = ~clk;
      end
    end
  end

  // TASKS
  function automatic int unsigned shuffle(int unsigned state);
    int unsigned next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic real to_ns(realtime value);
    return value / 1ns;
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("INFO %s: %0d cycles, %0d groups complete, %0d partial, %0d cfg_err pulses, %0d errors",
               run_name, cycle, groups_done, partial_groups, error_pulses, errors);
      $display("INFO %s: %0d output waits, %0d beats after a low out_ready, %0d input waits, %0d inputs withdrawn",
               run_name, out_waits, out_pulses, in_waits, in_withdrawn);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
    end
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    if (!finished && errors <= MAX_ERRORS) begin
      $display("ERROR %s at cycle %0d (%0.1f ns): %s", run_name, cycle, to_ns($realtime), message);
    end
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // CASE FILES
  task automatic load_case(string name);
    int          fd;
    int          code;
    int unsigned field_cfg;
    int unsigned field_first;
    int unsigned field_group;
    int unsigned field_index;
    int unsigned field_data;
    string       path;

    path = {"tests/cases/", name, ".meta"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      finish_run();
      return;
    end
    code = $fscanf(fd, "%d %d %d", stream_lines, expect_lines, expect_errors);
    $fclose(fd);
    if (code != 3 || stream_lines <= 0 || expect_lines < 0 || expect_lines % GROUP_BEATS != 0) begin
      fail({"bad line in ", path});
      finish_run();
      return;
    end

    path = {"tests/cases/", name, ".stream"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      finish_run();
      return;
    end
    stream = new[stream_lines];
    for (int n = 0; n < stream_lines; n++) begin
      code = $fscanf(fd, "%h %h %h %h", field_cfg, field_first, field_group, field_data);
      if (code != 4) begin
        fail($sformatf("%s line %0d unreadable", path, n + 1));
        finish_run();
        return;
      return;
      end
      stream[n].cfg = field_cfg[0];
      stream[n].first = field_first[0];
      stream[n].group = field_group[10:0];
      stream[n].data = field_data;
      if (!stream[n].cfg && stream[n].first) begin
        first_positions.push_back(n);
      end
    end
    $fclose(fd);

    path = {"tests/cases/", name, ".expect"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      finish_run();
      return;
    end
    expected = new[expect_lines];
    for (int n = 0; n < expect_lines; n++) begin
      code = $fscanf(fd, "%h %h %h", field_group, field_index, field_data);
      if (code != 3) begin
        fail($sformatf("%s line %0d unreadable", path, n + 1));
        finish_run();
        return;
      return;
      end
      expected[n].group = field_group[10:0];
      expected[n].index = field_index[8:0];
      expected[n].data = field_data;
      if (field_index != n % GROUP_BEATS || field_group[10:0] != expected[n - n % GROUP_BEATS].group) begin
        fail($sformatf("%s line %0d out of order", path, n + 1));
        finish_run();
        return;
      return;
      end
      if (field_index == 0) begin
        if (group_base.exists(field_group) && reset_run) begin
          fail($sformatf("%s repeats group %03h", path, field_group));
          finish_run();
        return;
      return;
        end
        group_base[field_group] = n;
      end
    end
    $fclose(fd);
    $display("INFO %s: %0d input beats, %0d output beats, %0d cfg_err pulses expected",
             run_name, stream_lines, expect_lines, expect_errors);
  endtask

  // SOURCE
  // Beats are presented in stream order and a beat stays at the head until it transfers.
  always @(negedge clk) begin
    bit force_valid;
    bit want;

    force_valid = (!rst_n || await_ready) && !power_on;
    if (source_phase == 0) begin
      source_random = shuffle(source_random);
      source_mode = int'(source_random % 5);
      source_sticky = stall_run ? source_random[8] : 1'b1;
      source_phase = 16 + int'((source_random >> 12) % 300);
    end
    source_phase--;
    source_random = shuffle(source_random);
    if (workload_run) begin
      want = 1'b1;
    end else if (!stall_run) begin
      want = source_random[2:0] != 3'd0;
    end else begin
      case (source_mode)
        0: want = 1'b1;
        1: want = source_random[0];
        2: want = source_random[2:0] == 3'd0;
        3: want = source_random[3:0] != 4'd0;
        default: want = source_random[1:0] == 2'd0;
      endcase
    end
    if (in_valid && !source_taken && source_sticky) begin
      want = 1'b1;
    end
    if (force_valid) begin
      want = 1'b1;
    end
    if (power_on || bypass_check || (source_quiet && low_edges < 3)) begin
      want = 1'b0;
    end

    if (in_valid && !source_taken && !want) begin
      in_withdrawn++;
    end
    if (want && source_index < stream_lines) begin
      in_valid = 1'b1;
      in_cfg = stream[source_index].cfg;
      in_first = stream[source_index].first;
      in_group = stream[source_index].group;
      in_data = stream[source_index].data;

      // fields the engine must ignore
      if (source_junk) begin
        source_random = shuffle(source_random);
        if (in_cfg) begin
          in_first = source_random[0];
          in_data[29:17] = source_random[13:1];
        end
        if (in_cfg || !in_first) begin
          in_group = source_random[26:16];
        end
      end
    end else begin
      in_valid = 1'b0;
      if (source_junk) begin
        source_random = shuffle(source_random);
        in_data = source_random;
        in_cfg = source_random[31];
        in_first = source_random[30];
        in_group = source_random[26:16];
      end
    end
  end

  // SINK
  // out_ready never looks at out_valid, because a sink that waits for valid stops the engine.
  always @(negedge clk) begin
    bit level;

    sink_random = shuffle(sink_random);
    if (sink_phase == 0) begin
      sink_mode = int'(sink_random % 8);
      sink_phase = 20 + int'((sink_random >> 8) % 280);
      if (sink_mode == 5) begin
        sink_phase = 100 + int'((sink_random >> 8) % 500);
      end
      sink_count = 0;
      sink_random = shuffle(sink_random);
    end
    sink_phase--;
    if (sink_fixed) begin
      level = sink_level;
    end else if (!stall_run) begin
      level = sink_random[5:0] != 6'd0;
    end else begin
      case (sink_mode)
        0: level = 1'b1;
        1: level = sink_random[0];
        2: begin
          // single-cycle ready pulses
          level = sink_count == 0;
          sink_count = (sink_count == 0) ? 1 + int'(sink_random[3:2]) : sink_count - 1;
        end
        3: begin
          // single-cycle ready drops
          level = sink_count != 0;
          sink_count = (sink_count == 0) ? 1 + int'(sink_random[3:2]) : sink_count - 1;
        end
        4: level = out_ready ? 1'b0 : 1'b1;
        5: level = 1'b0;
        6: level = sink_random[1:0] != 2'd0;
        default: level = sink_random[1:0] == 2'd0;
      endcase
    end
    if (!rst_n || await_ready || bypass_check) begin
      level = 1'b1;
    end
    if (power_on) begin
      level = 1'b0;
    end
    out_ready = level;
  end

  // MONITOR
  always @(posedge clk) begin
    bit        in_transfer;
    bit        out_transfer;
    bit        engine_clears;
    bit        engine_held;
    int        index;
    out_beat_t want;

    if (!rst_n && !settling) begin
      started = 1'b1;
    end
    rst_history = {rst_history[4:0], rst_n};
    low_edges = rst_n ? 0 : low_edges + 1;

    // In mission mode the links keep transferring at the two edges after the one that first samples rst_n
    // low, and the core is cleared after the third. The link outputs stay low until the core is released,
    // three edges after the last edge that samples rst_n low. In test mode the reset acts at once.
    engine_clears = gates_open ? !rst_n : !rst_history[2];
    engine_held = gates_open ? !rst_n : !rst_history[3] || !rst_history[4] || !rst_history[5];
    in_transfer = started && in_valid && in_ready;
    out_transfer = started && out_valid && out_ready;
    source_taken = in_transfer;

    // HANDSHAKE ACTIVITY
    if (started && rst_n) begin
      if (out_valid && !out_ready) begin
        out_waits++;
      end
      if (in_valid && !in_ready) begin
        in_waits++;
      end
    end

    // RESET WINDOW
    if (started && engine_held && (in_ready || out_valid || cfg_err)) begin
      fail($sformatf("in_ready %0b out_valid %0b cfg_err %0b while the logic behind the links is in reset", in_ready,
                     out_valid, cfg_err));
    end
    if (!started) begin
      release_cycles = 2;
    end else if (!rst_n) begin
      reset_cycles++;
      release_cycles = 0;
    end else begin
      reset_cycles = 0;
      // Test mode bypasses the synchronizer, so the release takes effect at once.
      // With out_ready held high from the release, the input link is ready at the third edge in test mode.
      if (release_cycles == 2 && bypass_reset && !bist_en && !in_ready) begin
        fail("in_ready still low at the third edge after a reset release in test mode, so the reset was not bypassed");
      end
      release_cycles++;
    end

    // FIRST ACCESS AFTER RESET
    if (started && rst_n && await_ready) begin
      if (in_ready) begin
        await_ready = 1'b0;
        if (source_index < stream_lines && !in_valid && !bypass_check) begin
          fail("no input access in the first cycle after in_ready rose");
        end
      end else if (release_cycles > RELEASE_LIMIT && !bist_en && !power_on) begin
        fail($sformatf("in_ready still low %0d cycles after the reset release", release_cycles));
        await_ready = 1'b0;
      end
    end

    // INPUT LINK
    if (in_transfer) begin
      if (source_index >= stream_lines) begin
        fail("input transfer with no beat presented");
      end else begin
        if (!stream[source_index].cfg && stream[source_index].first) begin
          required.push_back(int'(stream[source_index].group));
          firsts_since_reset++;
        end
        source_index++;
      end
      last_in_time = $realtime;
    end

    // OUTPUT HOLD
    if (started && rst_n && hold_check) begin
      if (!out_valid || hold_beat != {out_first, out_last, out_group, out_data}) begin
        fail($sformatf("output beat changed while out_ready was low: first %0b last %0b group %03h data %08h became valid %0b first %0b last %0b group %03h data %08h",
                       hold_beat[44], hold_beat[43], hold_beat[42:32], hold_beat[31:0],
                       out_valid, out_first, out_last, out_group, out_data));
      end
    end
    hold_check = started && rst_n && out_valid && !out_ready;
    hold_beat = {out_first, out_last, out_group, out_data};

    // OUTPUT LINK
    if (out_transfer) begin
      last_out_time = $realtime;
      if (!ready_before) begin
        out_pulses++;
      end
      if (!out_open) begin
        if (!out_first) begin
          fail($sformatf("group %03h begins without out_first", out_group));
        end
        out_open = 1'b1;
        open_group = out_group;
        open_count = 0;
        if (reset_run) begin
          if (!group_base.exists(int'(out_group))) begin
            fail($sformatf("group %03h is not expected", out_group));
            open_base = -1;
          end else begin
            open_base = group_base[int'(out_group)];
            if (open_base <= last_base) begin
              fail($sformatf("group %03h arrives out of order or twice", out_group));
            end
          end
        end
        first_times.push_back($realtime);
        first_cycles.push_back(cycle);
      end else begin
        if (out_first) begin
          fail($sformatf("out_first on beat %0d of group %03h", open_count, open_group));
        end
        if (out_group != open_group) begin
          fail($sformatf("out_group %03h on beat %0d of group %03h", out_group, open_count, open_group));
        end
      end
      if (out_last != (open_count == GROUP_BEATS - 1)) begin
        fail($sformatf("out_last %0b on beat %0d of group %03h", out_last, open_count, open_group));
      end

      index = reset_run ? open_base + open_count : expect_index;
      if (index >= expect_lines) begin
        fail($sformatf("extra output beat: group %03h beat %0d data %08h", out_group, open_count, out_data));
      end else if (!reset_run || open_base >= 0) begin
        want = expected[index];
        if (out_group != want.group || open_count != int'(want.index) || out_data != want.data) begin
          fail($sformatf("output beat %0d: expected group %03h beat %0d data %08h, got group %03h beat %0d data %08h",
                         index, want.group, want.index, want.data, out_group, open_count, out_data));
        end
      end
      expect_index++;

      open_count++;
      if (open_count == GROUP_BEATS) begin
        out_open = 1'b0;
        groups_done++;
        groups_since_reset++;
        if (reset_run) begin
          last_base = open_base;
          if (required.size() == 0) begin
            fail($sformatf("group %03h arrived complete although a reset came after its first input beat", open_group));
          end else if (required[0] != int'(open_group)) begin
            fail($sformatf("group %03h missing, group %03h arrived instead", required[0], open_group));
            while (required.size() > 0 && required[0] != int'(open_group)) begin
              void'(required.pop_front());
            end
            if (required.size() > 0) begin
              void'(required.pop_front());
            end
          end else begin
            void'(required.pop_front());
          end
        end
      end
    end

    // CORE CLEARED
    // Beats taken up to this edge are dropped with their groups.
    if (started && engine_clears) begin
      await_ready = 1'b1;
      if (out_open) begin
        partial_groups++;
        if (!reset_run) begin
          fail($sformatf("group %03h cut at beat %0d", open_group, open_count));
        end
      end
      out_open = 1'b0;
      hold_check = 1'b0;
      required.delete();
      firsts_since_reset = 0;
      groups_since_reset = 0;
    end

    // CONFIGURATION ERRORS
    if (started && cfg_err) begin
      error_pulses++;
    end

    // WATCHDOG
    if (in_transfer || out_transfer || bist_run) begin
      quiet_cycles = 0;
    end else if (out_ready && rst_n && (source_index < stream_lines || (!reset_run && expect_index < expect_lines) ||
                                        required.size() > 0)) begin
      quiet_cycles++;
      if (quiet_cycles == STALL_LIMIT) begin
        fail($sformatf("watchdog: no transfer for %0d ready cycles, %0d of %0d input beats and %0d of %0d output beats done",
                       STALL_LIMIT, source_index, stream_lines, expect_index, expect_lines));
        finish_run();
      end
    end

    ready_before = out_ready;
    cycle <= cycle + 1;
  end

  // LINK OUTPUT TIMING
  // In mission mode the link partners sample these outputs on every edge, a reset of the engine included, so
  // each may change only in the time step of a rising edge of clk.
  always @(posedge clk) begin
    edge_time = $realtime;
  end

  always @(in_ready or out_valid or out_first or out_last or out_data or out_group or cfg_err) begin
    if (link_timing && !test_mode && $realtime != edge_time) begin
      fail($sformatf("link output changed %0.3f ns after the rising edge: in_ready %0b out_valid %0b out_first %0b out_last %0b out_group %03h out_data %08h cfg_err %0b",
                     to_ns($realtime - edge_time), in_ready, out_valid, out_first, out_last, out_group, out_data, cfg_err));
    end
  end

  // In test mode rst_n clears the link outputs at once, between edges, and ends a wait on out_ready.
  always @(negedge rst_n) begin
    if (link_timing && test_mode) begin
      hold_check = 1'b0;
      #(period_ns * 0.1 * 1ns);
      if (in_ready || out_valid || cfg_err) begin
        fail($sformatf("in_ready %0b out_valid %0b cfg_err %0b after rst_n fell in test mode", in_ready, out_valid,
                       cfg_err));
      end
    end
  end

  // BIST MONITOR
  always @(posedge clk) begin
    bist_read_t read;
    int         depth;

    if (bist_en) begin
      bist_cycles++;
      if (bist_cycles > 2 && (in_ready || out_valid)) begin
        fail($sformatf("in_ready %0b out_valid %0b while bist_en is high", in_ready, out_valid));
      end
    end else begin
      bist_cycles = 0;
    end

    // READ DATA
    // A read still in flight when bist_en falls is checked on its due edge, and its word must then stay on
    // bist_rdata through the exit and the next entry until another read completes.
    if (bist_reads.size() > 0 && bist_reads[0].due == 64'(cycle)) begin
      read = bist_reads.pop_front();
      bist_checked++;
      if (read.known && bist_rdata != read.data) begin
        fail($sformatf("bist read of macro %0d address %03h: expected %08h, got %08h",
                       read.sel, read.addr, read.data, bist_rdata));
      end
      bist_held = read.known;
      bist_last = bist_rdata;
    end else if (bist_held && bist_rdata != bist_last) begin
      fail($sformatf("bist_rdata changed from %08h to %08h with no read due", bist_last, bist_rdata));
      bist_held = 1'b0;
    end
    if (!rst_n) begin
      bist_held = 1'b0;
    end

    // ACCESSES
    if (started && rst_n && bist_en && int'(bist_sel) < BIST_MACROS) begin
      depth = (bist_sel < 8) ? 256 : 512;
      if (bist_we) begin
        bist_model[bist_sel][int'(bist_addr) % depth] = bist_wdata;
        bist_written[bist_sel][int'(bist_addr) % depth] = 1'b1;
      end
      if (bist_re) begin
        read.due = 64'(cycle + 7);
        read.known = bist_written[bist_sel][int'(bist_addr) % depth];
        read.sel = bist_sel;
        read.addr = bist_addr;
        read.data = bist_model[bist_sel][int'(bist_addr) % depth];
        bist_reads.push_back(read);
      end
    end
  end

  // RESET
  task automatic apply_reset(int length);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b0;
    wait_cycles(length);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b1;
  endtask

  function automatic int starts_left();
    int count;
    count = 0;
    foreach (first_positions[n]) begin
      if (first_positions[n] >= source_index) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic reset_sequence();
    int limit;

    // mid-group on the input
    limit = 0;
    while (first_positions.size() < 2 || source_index < first_positions[1] + 300) begin
      wait_cycles(1);
      limit++;
      if (limit > 20000 || source_index >= stream_lines) begin
        fail("reset on the input side could not be placed");
        finish_run();
      end
    end
    $display("INFO %s: reset at input beat %0d", run_name, source_index);
    apply_reset(2);

    // mid-group on the output, after one complete group
    limit = 0;
    while (groups_since_reset < 1 || !out_open || open_count < 200) begin
      wait_cycles(1);
      limit++;
      if (limit > 20000) begin
        fail("reset on the output side could not be placed");
        finish_run();
      end
    end
    $display("INFO %s: reset at output beat %0d of group %03h, input beat %0d", run_name, open_count, open_group,
             source_index);
    apply_reset(1);

    // just before a group start, so that the first access after the release is in_first
    // Wait for a complete group after the output-side reset, which shows that the cut group's remaining beats
    // were dropped until in_first, unless the stream has only two starts left.
    limit = 0;
    while (source_index >= stream_lines || stream[source_index].cfg || !stream[source_index].first ||
           (groups_since_reset < 1 && starts_left() > 2)) begin
      wait_cycles(1);
      limit++;
      if (limit > 20000 || source_index >= stream_lines) begin
        fail("reset before a group start could not be placed");
        finish_run();
      end
    end
    $display("INFO %s: reset before input beat %0d (group %03h), %0d groups complete since the last reset", run_name,
             source_index, stream[source_index].group, groups_since_reset);
    if (groups_since_reset < 1) begin
      fail("no complete group between the output-side reset and the last one");
    end
    // The source waits until the links are held, so that the group start is the first access after the release.
    source_quiet = 1'b1;
    apply_reset(7);
    source_quiet = 1'b0;

    stopped_reset(1, 2);
    stopped_reset(2, 5);
    stopped_reset(3, 3);
  endtask

  // RESETS IN TEST MODE WITH THE CLOCK STOPPED
  // Each comes while groups stream on both links. The clock stops low after a rising edge; test mode is
  // entered and rst_n falls between edges, which clears the block at once, and test mode ends before the
  // clock runs again. The clock then gives `edges` edges with rst_n low, the reset in mission mode that the
  // interface asks for after test mode. Form 1 keeps rst_n low from test mode on. In form 2 rst_n rises in
  // test mode and falls again in mission mode. In form 3 the engine stalls before the stop, and the clock
  // gives one edge in test mode after the release before rst_n falls again, so that the stall checks of the
  // top compare that edge with the last one in mission mode.
  task automatic stopped_reset(int form, int edges);
    int limit;

    limit = 0;
    while (groups_since_reset < 1 || !out_open || open_count < 100 || source_index >= stream_lines ||
           (!stream[source_index].cfg && stream[source_index].first)) begin
      wait_cycles(1);
      limit++;
      if (limit > 20000 || source_index >= stream_lines) begin
        fail($sformatf("reset %0d in test mode with the clock stopped could not be placed", form));
        finish_run();
      end
    end
    if (form == 3) begin
      sink_level = 1'b0;
      wait_cycles(3);
    end
    $display("INFO %s: reset %0d in test mode with the clock stopped at output beat %0d of group %03h, input beat %0d, then %0d edges with rst_n low",
             run_name, form, open_count, open_group, source_index, edges);

    @(posedge clk);
    clock_stop = 1'b1;
    @(negedge clk);
    #(period_ns * 0.5 * 1ns);
    test_mode = 1'b1;
    #(period_ns * 0.5 * 1ns);
    rst_n = 1'b0;
    #(period_ns * 0.5 * 1ns);
    if (form == 2) begin
      rst_n = 1'b1;
      #(period_ns * 0.5 * 1ns);
    end
    if (form == 3) begin
      rst_n = 1'b1;
      sink_level = 1'b1;
      #(period_ns * 0.5 * 1ns);
      clock_stop = 1'b0;
      @(posedge clk);
      clock_stop = 1'b1;
      @(negedge clk);
      #(period_ns * 0.5 * 1ns);
      rst_n = 1'b0;
      #(period_ns * 0.5 * 1ns);
    end
    test_mode = 1'b0;
    #(period_ns * 0.5 * 1ns);
    rst_n = 1'b0;
    #(period_ns * 0.5 * 1ns);
    clock_stop = 1'b0;
    repeat (edges) begin
      @(posedge clk);
    end
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b1;
    // until the monitor has seen the core cleared
    wait_cycles(4);
  endtask

  // BIST
  function automatic logic [31:0] bist_pattern(int number);
    int unsigned value;
    case (number)
      0: return 32'h0000_0000;
      1: return 32'hFFFF_FFFF;
      2: return 32'hAAAA_AAAA;
      3: return 32'h5555_5555;
      default: begin
        if (number < 36) begin
          return 32'h1 << (number - 4);
        end else if (number < 68) begin
          return ~(32'h1 << (number - 36));
        end
        value = shuffle(32'h9E37_79B9 ^ (number * 32'h0101_0101));
        return value;
      end
    endcase
  endfunction

  task automatic bist_addresses(int sel, output logic [8:0] list [BIST_WORDS]);
    int          depth;
    int          bits;
    int          count;
    int unsigned state;
    bit          used [512];
    int          candidate;

    depth = (sel < 8) ? 256 : 512;
    bits = (sel < 8) ? 8 : 9;
    count = 0;
    state = 32'h1234_5678 + 32'(sel) * 32'h0100_0193;
    for (int n = 0; n < 512; n++) begin
      used[n] = 1'b0;
    end
    for (int n = 0; n < 2 * bits + 2 + BIST_WORDS; n++) begin
      if (n == 0) begin
        candidate = 0;
      end else if (n == 1) begin
        candidate = depth - 1;
      end else if (n < bits + 2) begin
        candidate = 1 << (n - 2);
      end else if (n < 2 * bits + 2) begin
        candidate = (depth - 1) ^ (1 << (n - bits - 2));
      end else begin
        state = shuffle(state);
        candidate = int'(state % depth);
      end
      if (!used[candidate] && count < BIST_WORDS) begin
        used[candidate] = 1'b1;
        list[count] = 9'(candidate);
        count++;
      end
    end
    while (count < BIST_WORDS) begin
      state = shuffle(state);
      candidate = int'(state % depth);
      if (!used[candidate]) begin
        used[candidate] = 1'b1;
        list[count] = 9'(candidate);
        count++;
      end
    end
  endtask

  task automatic bist_access(bit write, int sel, logic [8:0] addr, logic [31:0] data);
    bist_sel = 4'(sel);
    bist_addr = addr;
    bist_wdata = data;
    bist_we = write;
    bist_re = !write;
    wait_cycles(1);
    bist_we = 1'b0;
    bist_re = 1'b0;
    source_random = shuffle(source_random);
    bist_wdata = source_random;
  endtask

  task automatic bist_pass(int pass);
    logic [8:0] list [BIST_WORDS];
    int         reads;

    // write every macro
    for (int sel = 0; sel < BIST_MACROS; sel++) begin
      bist_addresses(sel, list);
      for (int n = 0; n < BIST_WORDS; n++) begin
        bist_access(1'b1, sel, list[n], bist_pattern((n + 7 * sel + pass) % BIST_WORDS) ^ {32{pass[0]}});
      end
      wait_cycles(2);
    end

    // writes to unused selects must change nothing
    for (int sel = BIST_MACROS; sel < 16; sel++) begin
      bist_addresses(sel % BIST_MACROS, list);
      for (int n = 0; n < 4; n++) begin
        bist_access(1'b1, sel, list[n], 32'hDEAD_0000 | 32'(sel));
      end
      wait_cycles(2);
    end

    // read every macro back
    reads = bist_checked;
    for (int sel = 0; sel < BIST_MACROS; sel++) begin
      bist_addresses(sel, list);
      for (int n = 0; n < BIST_WORDS; n++) begin
        bist_access(1'b0, sel, list[n], 32'h0);
      end
      wait_cycles(2);
    end
    wait_cycles(8);
    if (bist_checked - reads != BIST_MACROS * BIST_WORDS) begin
      fail($sformatf("bist pass %0d checked %0d reads of %0d", pass, bist_checked - reads,
                     BIST_MACROS * BIST_WORDS));
    end
  endtask

  // A strobe sampled with bist_en low must do nothing. The last read before an exit keeps the BIST clock running
  // until its data is registered, six edges after the read, so the strobe goes on that edge. Read at edge
  // m - distance, with bist_en first sampled low at edge m.
  task automatic bist_late_strobe(bit write, int distance, int round);
    logic [31:0] kept;

    // known words
    kept = 32'h5A00_0000 | 32'(round);
    bist_access(1'b1, 9, 9'h005, kept);
    bist_access(1'b1, 8, 9'h005, ~kept);
    bist_access(1'b1, 10, 9'h005, kept ^ 32'h00FF_0000);
    wait_cycles(1);

    // last read and exit
    bist_access(1'b0, 10, 9'h005, 32'h0);
    wait_cycles(distance - 1);
    bist_en = 1'b0;

    // strobe at the last edge of the BIST clock
    wait_cycles(6 - distance);
    bist_access(write, write ? 9 : 8, 9'h005, 32'hBEEF_0004);
    wait_cycles(30);

    // new entry and a read of word 5 of shadow bank 0
    bist_en = 1'b1;
    wait_cycles(12);
    bist_access(1'b0, 9, 9'h005, 32'h0);
    wait_cycles(8);
    if (bist_reads.size() != 0 || !bist_held) begin
      fail($sformatf("read after the strobe with bist_en low at distance %0d not checked", distance));
    end
  endtask

  task automatic bist_sequence();
    logic [8:0] list [BIST_WORDS];

    // engine idle
    wait_cycles(20);
    if (!in_ready || out_valid) begin
      fail($sformatf("engine not idle before BIST: in_ready %0b out_valid %0b", in_ready, out_valid));
    end

    bist_en = 1'b1;
    wait_cycles(2);
    bist_pass(0);

    // the macro gates must open with run low as well
    sink_level = 1'b0;
    wait_cycles(4);
    bist_pass(1);

    // 256-word macros ignore address bit 8
    for (int sel = 0; sel < 8; sel++) begin
      bist_addresses(sel, list);
      bist_access(1'b1, sel, list[5] | 9'h100, 32'hC0DE_0000 | 32'(sel));
      wait_cycles(1);
      bist_access(1'b0, sel, list[5], 32'h0);
      wait_cycles(1);
    end
    sink_level = 1'b1;

    // strobes after an exit
    for (int round = 0; round < 6; round++) begin
      bist_late_strobe(round[0] == 1'b0, 2 + round / 2, round);
    end

    // hold after the last read
    bist_access(1'b0, 10, 9'h1FF, 32'h0);
    wait_cycles(12);
    if (bist_reads.size() != 0 || !bist_held) begin
      fail("last bist read not checked");
    end

    bist_en = 1'b0;
    wait_cycles(2 + RELEASE_LIMIT);
    if (!in_ready) begin
      fail("in_ready still low after BIST");
    end
    $display("INFO %s: %0d bist reads checked", run_name, bist_checked);
  endtask

  // WORKLOAD FIGURES
  task automatic workload_figures();
    int      groups;
    int      intervals;
    longint  span;
    longint  tone;
    realtime busy_start;
    realtime busy_end;
    realtime idle_start;
    realtime idle_end;
    int      idle_cycles;

    groups = first_cycles.size();
    if (groups < 3) begin
      fail("too few groups to measure the tone rate");
      return;
    end
    intervals = groups - 2;
    span = first_cycles[groups - 1] - first_cycles[1];
    tone = (span + 2 * intervals - 1) / (2 * intervals);

    // no bubble between tones in steady state
    for (int n = 2; n < groups; n++) begin
      if (first_cycles[n] - first_cycles[n - 1] > 2 * tone + 2 || first_cycles[n] - first_cycles[n - 1] < 2 * tone - 2) begin
        fail($sformatf("group %0d started %0d cycles after the one before, the steady rate is %0d a group",
                       n, first_cycles[n] - first_cycles[n - 1], 2 * tone));
      end
    end

    busy_start = first_times[1];
    busy_end = (last_in_time < first_times[groups - 1]) ? last_in_time : first_times[groups - 1];
    if (busy_end <= busy_start) begin
      busy_end = first_times[groups - 1];
    end

    // drained idle window, 10.5 us
    idle_start = last_out_time + IDLE_MARGIN * period_ns * 1ns;
    idle_cycles = $rtoi($ceil(10500.0 / period_ns));
    idle_end = idle_start + idle_cycles * period_ns * 1ns;
    while ($realtime < idle_end) begin
      wait_cycles(1);
      if (out_valid || in_valid) begin
        fail("link activity in the idle window");
      end
    end
    wait_cycles(2);

    $display("FIGURE tone_cycles %0d", tone);
    $display("FIGURE busy_start_ns %0d", $rtoi(to_ns(busy_start) + 0.5));
    $display("FIGURE busy_end_ns %0d", $rtoi(to_ns(busy_end) + 0.5));
    $display("FIGURE idle_start_ns %0d", $rtoi(to_ns(idle_start) + 0.5));
    $display("FIGURE idle_end_ns %0d", $rtoi(to_ns(idle_end) + 0.5));
  endtask

  // ABSOLUTE WATCHDOG
  initial begin
    longint limit;
    wait (stream_lines > 0 || bist_run);
    limit = 30000 + 40 * longint'(stream_lines) + 40 * longint'(expect_lines);
    while (cycle < limit) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: run exceeded %0d cycles", limit));
    finish_run();
  end

  // MAIN
  initial begin
    finished = 1'b0;
    bypass_reset = 1'b0;
    power_on = 1'b1;
    bypass_check = 1'b0;
    settling = 1'b1;
    errors = 0;
    cycle = 0;
    started = 1'b0;
    rst_history = 6'b0;
    low_edges = 0;
    source_quiet = 1'b0;
    link_timing = 1'b0;
    edge_time = 0;
    rst_n = 1'b1;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_cfg = 1'b0;
    in_data = 32'h0;
    in_group = 11'h0;
    out_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    bist_en = 1'b0;
    bist_sel = 4'h0;
    bist_addr = 9'h0;
    bist_wdata = 32'h0;
    bist_we = 1'b0;
    bist_re = 1'b0;
    stream_lines = 0;
    expect_lines = 0;
    expect_errors = 0;
    source_index = 0;
    source_taken = 1'b0;
    source_sticky = 1'b1;
    source_mode = 0;
    source_phase = 0;
    sink_mode = 0;
    sink_phase = 0;
    sink_count = 0;
    sink_fixed = 1'b0;
    sink_level = 1'b1;
    reset_cycles = 0;
    release_cycles = 2;
    await_ready = 1'b0;
    out_open = 1'b0;
    open_group = 11'h0;
    open_count = 0;
    open_base = 0;
    last_base = -1;
    expect_index = 0;
    groups_done = 0;
    groups_since_reset = 0;
    partial_groups = 0;
    error_pulses = 0;
    quiet_cycles = 0;
    out_waits = 0;
    out_pulses = 0;
    in_waits = 0;
    in_withdrawn = 0;
    ready_before = 1'b0;
    hold_check = 1'b0;
    hold_beat = '0;
    firsts_since_reset = 0;
    last_in_time = 0;
    last_out_time = 0;
    bist_held = 1'b0;
    bist_last = 32'h0;
    bist_cycles = 0;
    bist_checked = 0;
    for (int m = 0; m < BIST_MACROS; m++) begin
      for (int a = 0; a < 512; a++) begin
        bist_model[m][a] = 32'h0;
        bist_written[m][a] = 1'b0;
      end
    end

    // PLUSARGS
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.548;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("gates=%s", gates)) begin
      gates = "gated";
    end
    gates_open = gates == "open";
    run_name = $sformatf("test=%s seed=%0d", test_name, seed);
    if (gates_open) begin
      run_name = {run_name, " gates=open"};
    end
    source_random = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    sink_random = 32'h6C07_8965 ^ (32'(seed) * 32'h85EB_CA6B);
    if (source_random == 0) begin
      source_random = 1;
    end
    if (sink_random == 0) begin
      sink_random = 1;
    end
    workload_run = test_name == "workload";
    stall_run = test_name == "stalls";
    reset_run = test_name == "reset";
    bist_run = test_name == "bist";
    source_junk = !workload_run;
    sink_fixed = workload_run || reset_run || bist_run;

    // Scan capture setting for the whole run, reset included. The function must not change, and every register
    // must hold on its own run enable while the engine stalls.
    test_mode = gates_open;

    if (!bist_run) begin
      load_case(test_name);
    end

    // POWER-ON RESET
    // Pulse twice with out_ready low in between, so that the synchronized reset falls from high at least once.
    // A register behind a closed clock gate otherwise keeps its start value in simulation.
    power_on = 1'b1;
    settling = 1'b1;
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b0;
    wait_cycles(6);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b1;
    wait_cycles(5);
    settling = 1'b0;
    link_timing = 1'b1;
    apply_reset(6);
    power_on = 1'b0;

    // In test mode one more reset, with the source idle and out_ready high, shows that rst_n clears the link
    // outputs at once and that the release bypasses the synchronizer.
    if (gates_open) begin
      bypass_check = 1'b1;
      wait_cycles(8);
      if (!in_ready) begin
        fail("in_ready low before the reset in test mode");
      end
      bypass_reset = 1'b1;
      apply_reset(4);
      wait_cycles(6);
      bypass_reset = 1'b0;
      bypass_check = 1'b0;
    end

    if (bist_run) begin
      bist_sequence();
      finish_run();
    end

    if (reset_run) begin
      reset_sequence();
    end

    // DRAIN
    while (source_index < stream_lines || (!reset_run && expect_index < expect_lines) ||
           (reset_run && (required.size() > 0 || out_open))) begin
      wait_cycles(1);
    end
    if (workload_run) begin
      workload_figures();
    end else begin
      wait_cycles(300);
    end

    if (source_index != stream_lines) begin
      fail($sformatf("%0d of %0d input beats taken", source_index, stream_lines));
    end
    if (out_open) begin
      fail($sformatf("group %03h incomplete at the end, %0d beats", open_group, open_count));
    end
    if (error_pulses != expect_errors) begin
      fail($sformatf("cfg_err pulsed %0d cycles, expected %0d", error_pulses, expect_errors));
    end
    if (reset_run && groups_done < 3) begin
      fail($sformatf("only %0d groups complete across the resets", groups_done));
    end
    // The assertions of the engine's top check every core register, SRAM enable and clock-gate enable on
    // each edge after the out_ready port register falls. The bench judges the beats. Every output beat is
    // compared in order, with out_last on beat 511 of each group, and every input beat is counted once, so
    // a beat lost or repeated in a stall fails the run.
    if (stall_run && (out_pulses == 0 || out_waits == 0 || in_waits == 0)) begin
      fail("the stall pattern left a link without stalls or ready pulses");
    end
    finish_run();
  end

endmodule
