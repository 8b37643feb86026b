module aec_tb;

  import aec_tb_pkg::*;

  // clocks
  real    clk_period = 10.85;
  real    pclk_period = 20.0;
  real    pclk_start = 0.0;
  int     seed = 1;
  logic   clk = 1'b0;
  logic   pclk = 1'b0;
  longint cycle = 0;
  bit     clocks_ready = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed));
    pclk_start = 1.0 + real'($urandom_range(0, 17000)) / 1000.0;
    clocks_ready = 1;
    forever begin
      #(clk_period / 2.0) clk = 1'b1;
      #(clk_period / 2.0) clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_ready);
    #(pclk_start);
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0) pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // edges as the simulator placed them
  real clk_last_ns = -1.0;
  real clk_step_ns = 0.0;
  real pclk_first_ns = -1.0;

  always @(posedge clk) begin
    if (clk_last_ns >= 0.0)
      clk_step_ns = $realtime - clk_last_ns;
    clk_last_ns = $realtime;
  end

  always @(posedge pclk)
    if (pclk_first_ns < 0.0)
      pclk_first_ns = $realtime;

  // Both resets start high and fall at the test's first step, so that the
  // asynchronous resets see an edge in a four-state simulator as well.
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        beam_valid;
  logic        beam_ready;
  logic [95:0] beam_data;
  logic        ref_valid;
  logic        ref_ready;
  logic [23:0] ref_data;
  logic        out_valid;
  logic        out_ready;
  logic [95:0] out_data;
  logic [11:0] apb_addr;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        irq;
  logic [7:0]  scan_out;

  aec dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .beam_valid (beam_valid),
    .beam_ready (beam_ready),
    .beam_data  (beam_data),
    .ref_valid  (ref_valid),
    .ref_ready  (ref_ready),
    .ref_data   (ref_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .irq        (irq),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // bench components
  int beam_limit;
  int ref_limit;
  bit drop_allowed = 0;

  aec_stream_source #(.WIDTH(96)) u_beams (
    .clk   (clk),
    .cycle (cycle),
    .limit (beam_limit),
    .valid (beam_valid),
    .ready (beam_ready),
    .data  (beam_data)
  );

  aec_stream_source #(.WIDTH(24)) u_reference (
    .clk   (clk),
    .cycle (cycle),
    .limit (ref_limit),
    .valid (ref_valid),
    .ready (ref_ready),
    .data  (ref_data)
  );

  aec_stream_sink u_output (
    .clk          (clk),
    .cycle        (cycle),
    .drop_allowed (drop_allowed),
    .valid        (out_valid),
    .ready        (out_ready),
    .data         (out_data)
  );

  aec_apb_driver u_apb (
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr)
  );

  // stream lead, in samples of the leading stream
  typedef enum int {LEAD_NONE, LEAD_REFERENCE, LEAD_BEAMS} lead_t;
  lead_t lead = LEAD_NONE;
  int    lead_samples = 0;

  // reference samples from this index on wait for the test
  int    ref_hold = MAX_FRAMES;

  always_comb begin
    beam_limit = MAX_FRAMES;
    ref_limit = MAX_FRAMES;
    if (lead == LEAD_REFERENCE && u_reference.taken < u_reference.count)
      beam_limit = u_reference.taken - lead_samples;
    if (lead == LEAD_BEAMS && u_beams.taken < u_beams.count)
      ref_limit = u_beams.taken - lead_samples;
    if (ref_hold < ref_limit)
      ref_limit = ref_hold;
  end

  // Ready may fall at any time, but a stall with a hop buffer free must
  // stay shorter than one frame period at 16 kHz, or a source at that rate
  // would be held beyond the block's own buffering.
  localparam int FRAME_CYCLES = 5760;
  int longest_beam_stall = 0;

  // results
  string test_name = "";
  int    errors = 0;

  // The SRAM counts need the monitor bound to every kit SRAM cell, which the
  // sign-off bench leaves out. +sram_monitor turns the count checks on.
  bit    sram_counting = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR %s: %s (at %0.3f ns)", test_name, text, $realtime);
  endtask

  task automatic note(input string text);
    $display("%s: %s", test_name, text);
  endtask

  task automatic finish_run();
    int total;
    if (sram_counting)
      note($sformatf("%0d SRAM monitors: %0d idle enables, %0d reads and %0d writes of u_spec",
                     monitors_bound, idle_enables, spectra_reads, spectra_writes));
    if (sram_counting && monitors_bound != SRAM_CELLS)
      fail($sformatf("+sram_monitor given but %0d SRAM monitors bound, %0d expected", monitors_bound, SRAM_CELLS));
    if (sram_counting && idle_enables != 0)
      fail($sformatf("an SRAM enabled in %0d cycles without a read or a write", idle_enables));
    total = errors + u_apb.errors + u_output.errors + u_output.mismatches;
    $display("%s: longest beam_ready low with a hop buffer free: %0d cycles", test_name, longest_beam_stall);
    $display("%s: %0d output frames checked, %0d mismatching, %0d protocol and bench errors, %0d other checks failed",
             test_name, u_output.received_total, u_output.mismatches, u_output.errors + u_apb.errors, errors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    $finish;
  endtask

  // port checks in every cycle
  bit beams_live = 0;
  int beam_ready_low = 0;
  int beam_hop;
  int oldest_hop;


  always @(posedge clk) begin
    if (rst_n === 1'b0 && (beam_ready !== 1'b0 || ref_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("core in reset but beam_ready %b ref_ready %b out_valid %b", beam_ready, ref_ready, out_valid));
    if ($isunknown({beam_ready, ref_ready, out_valid}))
      fail($sformatf("unknown stream control: beam_ready %b ref_ready %b out_valid %b", beam_ready, ref_ready, out_valid));
    if (out_valid === 1'b1 && $isunknown(out_data))
      fail($sformatf("unknown out_data %h", out_data));

    // two hop buffers: a frame of hop h + 2 waits for the last output frame of hop h
    if (rst_n === 1'b1 && !drop_allowed) begin
      beam_hop = u_beams.taken / FRAMES_PER_HOP;
      oldest_hop = u_output.received / FRAMES_PER_HOP;
      if (beam_valid === 1'b1 && beam_ready === 1'b1 && beam_hop >= oldest_hop + 2)
        fail($sformatf("beam frame %0d taken while hops %0d and %0d are not yet sent", u_beams.taken,
                       oldest_hop, oldest_hop + 1));
      if (ref_valid === 1'b1 && ref_ready === 1'b1
          && u_beams.taken < FRAMES_PER_HOP * (u_reference.taken / FRAMES_PER_HOP - 1))
        fail($sformatf("reference sample %0d taken before the beam frames of hop %0d are complete",
                       u_reference.taken, u_reference.taken / FRAMES_PER_HOP - 1));
      if (beam_valid === 1'b1 && beam_ready === 1'b1)
        beams_live = 1;
      if (beams_live && beam_ready !== 1'b1 && beam_hop < oldest_hop + 2)
        beam_ready_low++;
      else
        beam_ready_low = 0;
      if (beam_ready_low > longest_beam_stall)
        longest_beam_stall = beam_ready_low;
      if (beam_ready_low == FRAME_CYCLES)
        fail($sformatf("beam_ready low for a whole frame period with a hop buffer free (%0d frames in, %0d out)",
                       u_beams.taken, u_output.received));
    end
    else begin
      beams_live = 0;
      beam_ready_low = 0;
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0 && apb_ready !== 1'b0)
      fail($sformatf("APB in reset but apb_ready %b", apb_ready));
    if ($isunknown({apb_ready, irq}))
      fail($sformatf("unknown APB control: apb_ready %b irq %b", apb_ready, irq));
  end

  // watchdog on stream progress
  string  waiting_for = "nothing";
  longint progress_cycle = 0;
  longint watchdog_cycles = 600000;
  int     progress_count = 0;
  int     transfer_count;

  always @(posedge clk) begin
    transfer_count = u_beams.taken_total + u_reference.taken_total + u_output.received_total;
    if (transfer_count != progress_count) begin
      progress_count = transfer_count;
      progress_cycle = cycle;
    end
    else if (cycle - progress_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no stream transfer for %0d cycles while waiting for %s (%0d beam frames, %0d reference samples, %0d output frames)",
                     watchdog_cycles, waiting_for, u_beams.taken, u_reference.taken, u_output.received));
      finish_run();
    end
  end

  // case files
  string  case_name = "";
  string  case_dir = "";
  int     case_hops = 0;
  longint case_pace = 0;
  int     write_count = 0;
  logic [11:0] write_addr [MAX_WRITES];
  logic [31:0] write_data [MAX_WRITES];
  int     timed_count = 0;
  int          timed_hop [MAX_WRITES];
  logic [11:0] timed_addr [MAX_WRITES];
  logic [31:0] timed_data [MAX_WRITES];

  function automatic void split_words(input string line, ref string words[$]);
    string word = "";
    words.delete();
    for (int i = 0; i < line.len(); i++) begin
      byte c = line[i];
      if (c == "#")
        break;
      // white space by character code, since one simulator reads the escape for CR as the letter r
      if (c == 8'd32 || c == 8'd9 || c == 8'd10 || c == 8'd13) begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end
      else begin
        word = {word, string'(c)};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  task automatic read_case(input string name);
    string path;
    string line;
    string words[$];
    int fd;
    int line_number = 0;
    case_name = name;
    case_dir = {"tests/cases/", name, "/"};
    path = {case_dir, "case.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    while ($fgets(line, fd) > 0) begin
      bit numbers_ok = 1;
      line_number++;
      split_words(line, words);
      if (words.size() == 0)
        continue;
      // addresses and values are hexadecimal, hop numbers and counts decimal
      for (int i = 1; i < words.size(); i++)
        numbers_ok &= parse_number(words[i], words[0] == "write" || (words[0] == "write_at" && i > 1)) >= 0;
      if (!numbers_ok)
        fail($sformatf("%s line %0d has a field that is not a number: %s", path, line_number, line));
      else if (words[0] == "hops" && words.size() == 2)
        case_hops = int'(parse_number(words[1], 0));
      else if (words[0] == "pace" && words.size() == 2)
        case_pace = parse_number(words[1], 0);
      else if (words[0] == "write" && words.size() == 3 && write_count < MAX_WRITES) begin
        write_addr[write_count] = 12'(parse_number(words[1], 1));
        write_data[write_count] = 32'(parse_number(words[2], 1));
        write_count++;
      end
      else if (words[0] == "write_at" && words.size() == 4 && timed_count < MAX_WRITES) begin
        timed_hop[timed_count] = int'(parse_number(words[1], 0));
        timed_addr[timed_count] = 12'(parse_number(words[2], 1));
        timed_data[timed_count] = 32'(parse_number(words[3], 1));
        timed_count++;
      end
      else
        fail($sformatf("%s line %0d not understood: %s", path, line_number, line));
    end
    $fclose(fd);
    if (case_hops <= 0 || case_hops > MAX_HOPS) begin
      fail($sformatf("%s gives %0d hops, 1 to %0d are supported", path, case_hops, MAX_HOPS));
      finish_run();
    end
    note($sformatf("case %s: %0d hops, pace %0d cycles, %0d writes, %0d timed writes",
                   name, case_hops, case_pace, write_count, timed_count));
  endtask

  task automatic load_case_data(input string expected_a, input string expected_b);
    u_beams.load({case_dir, "beams.hex"});
    u_reference.load({case_dir, "ref.hex"});
    u_output.load({case_dir, expected_a}, expected_b == "" ? "" : {case_dir, expected_b});
    u_output.run_name = test_name;
  endtask

  // registers as the bench has written them
  logic [31:0] shadow [REGISTER_COUNT];
  int register_count = REGISTER_COUNT;

  task automatic shadow_defaults();
    for (int i = 0; i < register_count; i++)
      shadow[i] = register_reset(i);
  endtask

  // Register accesses are served by one process, so that the many calls
  // stay small once the simulator has expanded them in place.
  bit          access_pending = 0;
  bit          access_write = 0;
  bit          access_compare = 0;
  logic [11:0] access_addr = '0;
  logic [31:0] access_data = '0;
  logic [31:0] access_expected = '0;
  logic [31:0] access_mask = '0;
  logic [31:0] access_rdata;
  string       access_what = "";
  event        access_requested;
  event        access_served;

  initial begin
    logic slverr;
    int   waits;
    int   index;
    forever begin
      while (!access_pending)
        @(access_requested);
      index = register_index(access_addr);
      if (access_write)
        u_apb.write(access_addr, access_data, slverr, waits);
      else
        u_apb.read(access_addr, access_rdata, slverr, waits);
      if (!u_apb.last_aborted) begin
        if (slverr !== (index < 0))
          fail($sformatf("%s of %03h: apb_slverr %b", access_write ? "write" : "read", access_addr, slverr));
        if (access_write && index >= 0 && register_access(index) == ACCESS_RW)
          shadow[index] = access_data & register_mask(index);
        if (!access_write && waits != 0 && presetn_settled())
          fail($sformatf("read of %03h waited %0d cycles", access_addr, waits));
        if (!access_write && access_compare && (access_rdata & access_mask) !== (access_expected & access_mask))
          fail($sformatf("%s: register %s reads %08h, expected %08h under mask %08h", access_what,
                         register_name(index), access_rdata, access_expected, access_mask));
      end
      access_pending = 0;
      -> access_served;
    end
  end

  task automatic register_access_wait(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                      input bit compare, input logic [31:0] mask, input string what);
    access_write = write;
    access_addr = addr;
    access_data = data;
    access_expected = data;
    access_compare = compare;
    access_mask = mask;
    access_what = what;
    access_pending = 1;
    -> access_requested;
    while (access_pending)
      @(access_served);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    register_access_wait(1, addr, data, 0, '0, "");
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    register_access_wait(0, addr, '0, 0, '0, "");
    data = access_rdata;
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    register_access_wait(0, addr, expected, 1, mask, what);
  endtask

  // configuration registers against the shadow
  task automatic expect_configuration(input string what);
    for (int i = 0; i < register_count; i++)
      if (register_access(i) == ACCESS_RW)
        expect_register(register_addr(i), shadow[i], 32'hFFFF_FFFF, what);
  endtask

  task automatic apply_case_writes();
    for (int i = 0; i < write_count; i++)
      reg_write(write_addr[i], write_data[i]);
  endtask

  // presetn counts as settled three pclk edges after its release
  longint presetn_release_pcycle = 0;
  longint pcycle = 0;
  always @(posedge pclk)
    pcycle <= pcycle + 1;

  function automatic bit presetn_settled();
    return presetn === 1'b1 && pcycle > presetn_release_pcycle + 3;
  endfunction

  // Judged between pclk edges, because the bench's own APB controls change
  // in the same time step as the edge.
  function automatic bit access_stalled();
    return apb_sel === 1'b1 && apb_enable === 1'b1 && apb_ready !== 1'b1;
  endfunction

  // reset pulses
  real    reset_asserted_ns = 0.0;
  longint reset_asserted_cycle = 0;
  bit     reset_during_stall = 0;
  bit     reset_during_irq = 0;

  function automatic real edge_distance(real t, real start, real period);
    real phase = t - start;
    phase = phase - period * real'($floor(phase / period));
    return phase < period - phase ? phase : period - phase;
  endfunction

  // A reset is asserted for exactly RESET_NS, and both of its edges stay
  // at least 1 ns from the rising edges of both clocks, so that the cycle in
  // which either edge is seen is the same on every simulator.
  localparam real RESET_NS = 80.0;
  localparam real RESET_LEAD_NS = 0.5;

  // The edges are placed from the last ones seen, because a simulator with
  // a coarser time precision rounds the half periods and the clocks drift
  // from their nominal grid.
  function automatic bit near_edge(real t);
    real clk_first = clk_last_ns < 0.0 ? clk_period / 2.0 : clk_last_ns;
    real clk_step = clk_step_ns > 0.0 ? clk_step_ns : clk_period;
    real pclk_first = pclk_first_ns < 0.0 ? pclk_start : pclk_first_ns;
    return edge_distance(t, clk_first, clk_step) < 1.0 || edge_distance(t, pclk_first, pclk_period) < 1.0;
  endfunction

  function automatic real reset_time(real earliest);
    real t = earliest;
    while (near_edge(t) || near_edge(t + RESET_NS))
      t = t + 0.37;
    return t;
  endfunction

  // rising pclk edges after time from, up to and including time to
  function automatic longint pclk_edges_between(real from, real to);
    return longint'($floor((to - pclk_first_ns) / pclk_period)) - longint'($floor((from - pclk_first_ns) / pclk_period));
  endfunction

  // The sources offer sample 0 while the core is in reset, so the first
  // cycle after the release carries a transfer request on both streams.
  task automatic reset_at(input bit core, input bit apb, input int frames_after, input real at);
    if (at > $realtime)
      #(at - $realtime);
    reset_asserted_ns = $realtime;
    reset_asserted_cycle = cycle;
    reset_during_stall = access_stalled();
    reset_during_irq = irq === 1'b1;
    if (core) begin
      rst_n = 1'b0;
      drop_allowed = 1;
      u_beams.restart(frames_after, u_beams.pace, u_beams.gap_percent, u_beams.gap_max);
      u_reference.restart(frames_after, u_reference.pace, u_reference.gap_percent, u_reference.gap_max);
      u_output.restart(frames_after, u_output.stall_percent, u_output.stall_max);
    end
    if (apb) begin
      presetn = 1'b0;
      shadow_defaults();
    end
    #(RESET_NS);
    if (core)
      rst_n = 1'b1;
    if (apb) begin
      presetn = 1'b1;
      presetn_release_pcycle = pcycle;
    end
    if (core)
      fork
        begin
          repeat (2) @(posedge clk);
          drop_allowed = 0;
        end
      join_none
  endtask

  // within a few ns from now
  task automatic reset_pulse(input bit core, input bit apb, input int frames_after);
    reset_at(core, apb, frames_after, reset_time($realtime + real'($urandom_range(0, 9000)) / 1000.0));
  endtask

  // waits
  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  real irq_rise_ns = 0.0;

  always @(posedge irq)
    irq_rise_ns = $realtime;

  // Waits are level-sensitive and carry no time-out of their own: the
  // watchdog ends a run that stops moving and names what it waited for.
  // irq_seen_ns is the rise of irq that ended the wait.
  real irq_seen_ns = 0.0;

  task automatic wait_irq(input string what);
    waiting_for = what;
    if (irq !== 1'b1) begin
      @(posedge irq);
      irq_seen_ns = $realtime;
    end
    else begin
      irq_seen_ns = irq_rise_ns;
    end
    waiting_for = "nothing";
  endtask

  task automatic wait_ready(input longint timeout_cycles, output bit seen);
    logic [31:0] status;
    longint deadline = cycle + timeout_cycles;
    seen = 0;
    while (cycle < deadline) begin
      reg_read(ADDR_STATUS, status);
      if (status[0] === 1'b1) begin
        seen = 1;
        return;
      end
      repeat (20) @(posedge pclk);
    end
  endtask

  // STATUS alone, or STATUS and HOPS in turn, read with no idle pclk cycle
  // between accesses until a read shows READY low, then four more reads that
  // take STATUS and HOPS in turn. From that read on, HOP, FREEZE and HOPS
  // must read 0, so STATUS reads exactly 0. fall_status_before keeps the
  // last STATUS read with READY high, fall_cycle the clk cycle of the first
  // read with READY low.
  localparam int FALL_READS_AFTER = 4;

  logic [31:0] fall_status_before;
  int          fall_reads_high;
  longint      fall_cycle;

  task automatic read_across_ready_fall(input bit alternate, input longint timeout_cycles, input string what);
    logic [31:0] data;
    logic [11:0] addr;
    bit     low = 0;
    bit     status_next = 1;
    int     reads = 0;
    int     after = 0;
    real    previous_ns = 0.0;
    longint deadline = cycle + timeout_cycles;
    fall_status_before = '0;
    fall_reads_high = 0;
    while (after <= FALL_READS_AFTER && (low || cycle < deadline)) begin
      addr = status_next ? ADDR_STATUS : ADDR_HOPS;
      reg_read(addr, data);
      reads++;
      if (reads > 1 && u_apb.last_done_ns - previous_ns > 2.0 * pclk_period + 0.5)
        fail($sformatf("%s: read %0d of the run came %0.1f ns after the one before it, not back to back",
                       what, reads, u_apb.last_done_ns - previous_ns));
      previous_ns = u_apb.last_done_ns;
      if (status_next && !low && data[0] === 1'b0) begin
        low = 1;
        fall_cycle = cycle;
      end
      if (low) begin
        if (data !== 32'h0)
          fail($sformatf("%s: %s reads %08h in read %0d, at or after the first read with READY low",
                         what, addr == ADDR_STATUS ? "STATUS" : "HOPS", data, reads));
        after++;
      end
      else if (status_next) begin
        fall_status_before = data;
        fall_reads_high++;
      end
      status_next = alternate || low ? !status_next : 1'b1;
    end
    if (!low)
      fail($sformatf("STATUS.READY never fell %s", what));
  endtask

  // rst_n alone while the reads run. It is asserted in the middle of the pclk
  // cycle that begins phase edges after a completed read, so phases 0 and 1
  // put the fall of READY at the two places that the reads' two-cycle rhythm
  // allows.
  task automatic core_reset_across_reads(input int phase, input bit alternate, input int frames_after,
                                         input string what);
    fork
      read_across_ready_fall(alternate, 20000, what);
      begin
        repeat (2)
          @(u_apb.served);
        repeat (phase)
          @(posedge pclk);
        reset_at(1, 0, frames_after, reset_time($realtime + pclk_period / 2.0));
      end
    join
  endtask

  task automatic wait_hop_inputs(input int hop);
    waiting_for = $sformatf("the inputs of hop %0d", hop);
    while (u_beams.taken < (hop + 1) * FRAMES_PER_HOP || u_reference.taken < (hop + 1) * FRAMES_PER_HOP)
      @(u_beams.hop_taken or u_reference.hop_taken);
    waiting_for = "nothing";
  endtask

  // The snapshot of a hop is taken once its reference hop is complete and
  // the previous burst has ended, so a probe for it starts while the last
  // reference sample is still outstanding and, for fast feeds, once the
  // previous hop's output has begun.
  task automatic wait_probe_start(input int hop);
    waiting_for = $sformatf("the start of the processing of hop %0d", hop);
    while (u_reference.taken < hop * FRAMES_PER_HOP + FRAMES_PER_HOP - 1
           || (hop > 0 && u_output.received <= (hop - 1) * FRAMES_PER_HOP))
      @(u_reference.hop_nearly_taken or u_reference.hop_taken or u_output.frame_taken);
    waiting_for = "nothing";
  endtask

  task automatic wait_outputs(input int frames);
    waiting_for = $sformatf("output frame %0d", frames - 1);
    while (u_output.received < frames)
      @(u_output.frame_taken);
    waiting_for = "nothing";
  endtask

  function automatic longint hop_timeout();
    return 4 * (case_pace > HOP_SPACING_CYCLES ? case_pace : HOP_SPACING_CYCLES) + 100000;
  endfunction

  // snapshot windows, seen from the APB side as stalled writes
  real    window_end_ns;
  int     window_cycles;
  longint window_ready_cycle;

  // clk edges up to the last rise of apb_ready, which ends a stalled write's wait
  longint ready_rise_cycle = 0;

  always @(posedge apb_ready)
    ready_rise_cycle = cycle;

  // Writes IRQ_ENABLE with its own value back to back until one stalls,
  // and returns once that write has completed, so the hold is over.
  task automatic find_snapshot(input longint timeout_cycles, output bit found);
    longint deadline = cycle + timeout_cycles;
    found = 0;
    while (cycle < deadline && presetn === 1'b1 && rst_n === 1'b1) begin
      reg_write(ADDR_IRQ_ENABLE, shadow[register_index(ADDR_IRQ_ENABLE)]);
      if (u_apb.last_aborted)
        return;
      if (u_apb.last_waits > 0) begin
        found = 1;
        window_cycles = u_apb.last_waits;
        window_end_ns = u_apb.last_done_ns;
        window_ready_cycle = ready_rise_cycle;
        return;
      end
    end
  endtask

  // irq follows IRQ_STATUS through registers, so it falls a few cycles after the write
  task automatic clear_irq(input logic [31:0] bits);
    reg_write(ADDR_IRQ_STATUS, bits);
    repeat (3) @(posedge pclk);
  endtask

  // hop loop with the burst interrupt
  real    burst_end_ns [MAX_HOPS];
  logic [3:0] hop_freeze [MAX_HOPS];

  // Writes for hop X land inside the burst of hop X - 1, after its snapshot,
  // so that they apply from hop X on.
  localparam int INTO_BURST_CYCLES = 3000;

  task automatic apply_timed_writes(input int hop);
    bit found;
    bit any = 0;
    for (int i = 0; i < timed_count; i++)
      any |= timed_hop[i] == hop;
    if (!any)
      return;
    if (hop > 0) begin
      wait_probe_start(hop - 1);
      find_snapshot(hop_timeout(), found);
      if (!found) begin
        fail($sformatf("no snapshot hold seen for hop %0d", hop - 1));
        return;
      end
      wait_cycles(INTO_BURST_CYCLES);
      note($sformatf("snapshot hold of hop %0d seen for %0d pclk cycles; writes for hop %0d follow %0d cycles later",
                     hop - 1, window_cycles, hop, INTO_BURST_CYCLES));
    end
    for (int i = 0; i < timed_count; i++)
      if (timed_hop[i] == hop)
        reg_write(timed_addr[i], timed_data[i]);
    if (hop > 0 && u_output.received >= hop * FRAMES_PER_HOP)
      fail($sformatf("the writes for hop %0d ended after the output of hop %0d", hop, hop - 1));
  endtask

  // Serves the burst interrupt of hops first to last: checks the hop count,
  // keeps the freeze flags and clears IRQ_STATUS.BURST.
  task automatic serve_bursts(input int first, input int last);
    bit seen;
    logic [31:0] data;
    int reads_before = 0;
    int writes_before = 0;
    if (first == 0)
      apply_timed_writes(1);
    for (int h = first; h <= last; h++) begin
      if (h + 2 <= last)
        apply_timed_writes(h + 2);
      wait_irq($sformatf("the burst interrupt of hop %0d", h));
      burst_end_ns[h] = irq_seen_ns;

      // the first burst of a call may follow a memory clear
      if (sram_counting && h > first && (spectra_reads - reads_before != SPECTRA_ACCESSES
                                         || spectra_writes - writes_before != SPECTRA_ACCESSES))
        fail($sformatf("burst of hop %0d: %0d reads and %0d writes of u_spec, %0d of each expected", h,
                       spectra_reads - reads_before, spectra_writes - writes_before, SPECTRA_ACCESSES));
      reads_before = spectra_reads;
      writes_before = spectra_writes;
      reg_read(ADDR_IRQ_STATUS, data);
      if (data[0] !== 1'b1)
        fail($sformatf("irq high after hop %0d but IRQ_STATUS reads %08h", h, data));
      reg_read(ADDR_HOPS, data);
      if (data !== 32'(h + 1))
        fail($sformatf("HOPS reads %0d after the burst of hop %0d", data, h));
      reg_read(ADDR_STATUS, data);
      if (data[31:16] !== 16'(h + 1) || data[0] !== 1'b1 || (data & ~32'hFFFF_00F1) != 0)
        fail($sformatf("STATUS reads %08h after the burst of hop %0d", data, h));
      hop_freeze[h] = data[7:4];
      clear_irq(IRQ_BURST);
      if (irq !== 1'b0)
        fail($sformatf("irq still high after IRQ_STATUS.BURST was cleared for hop %0d", h));
    end
  endtask

  // figures
  function automatic longint hop_input_end(int hop);
    return u_beams.hop_end_cycle[hop] > u_reference.hop_end_cycle[hop] ?
           u_beams.hop_end_cycle[hop] : u_reference.hop_end_cycle[hop];
  endfunction

  task automatic report_latency(input int first, input int last);
    longint worst = -1;
    int worst_hop = -1;
    for (int h = first; h <= last; h++) begin
      longint latency;
      if (u_output.first_offer_cycle[h] < 0 || hop_input_end(h) < 0) begin
        fail($sformatf("no latency for hop %0d", h));
        continue;
      end
      latency = u_output.first_offer_cycle[h] - hop_input_end(h);
      if (latency > worst) begin
        worst = latency;
        worst_hop = h;
      end
      if (latency > HOP_LATENCY_LIMIT)
        fail($sformatf("hop %0d latency %0d cycles, over %0d", h, latency, HOP_LATENCY_LIMIT));
    end
    if (worst >= 0) begin
      note($sformatf("worst hop latency at hop %0d", worst_hop));
      $display("FIGURE hop_latency_cycles %0d", worst);
    end
  endtask

  task automatic report_burst(input int hop);
    real start_ns;
    if (hop >= case_hops) begin
      fail($sformatf("hop %0d is not in the case", hop));
      return;
    end
    start_ns = u_beams.hop_end_ns[hop] > u_reference.hop_end_ns[hop] ?
               u_beams.hop_end_ns[hop] : u_reference.hop_end_ns[hop];
    $display("FIGURE burst_start_ns %0d", longint'($floor(start_ns)));
    $display("FIGURE burst_end_ns %0d", longint'($ceil(burst_end_ns[hop])));
  endtask

  // reference energy of a hop, as the detector counts it
  function automatic bit reference_active(int hop, logic [31:0] ref_min);
    longint energy = 0;
    for (int n = 0; n < FRAMES_PER_HOP; n++) begin
      longint t = sample16(u_reference.samples[hop * FRAMES_PER_HOP + n]);
      energy += t * t;
    end
    return (energy / 64) > longint'(ref_min);
  endfunction

  // with the reference active, a freeze lasts at most FREEZE_MAX - 1 hops
  task automatic check_freeze_limit(input int first, input int last);
    int freeze_max = int'(shadow[register_index(ADDR_DTD)][31:24]);
    logic [31:0] ref_min = shadow[register_index(ADDR_REF_MIN)];
    string flags = "";
    if (freeze_max == 0)
      freeze_max = 1;
    for (int c = 0; c < 4; c++) begin
      int run = 0;
      for (int h = first; h <= last; h++) begin
        if (hop_freeze[h][c] !== 1'b1)
          run = 0;
        else if (reference_active(h, ref_min))
          run++;
        if (run > freeze_max - 1) begin
          fail($sformatf("channel %0d frozen in %0d hops with the reference active, up to hop %0d", c, run, h));
          run = 0;
        end
      end
    end
    for (int h = first; h <= last; h++)
      flags = {flags, $sformatf("%h", hop_freeze[h])};
    note($sformatf("STATUS.FREEZE by hop: %s", flags));
  endtask

  // the run ends when every expected frame is out, and nothing more follows
  task automatic finish_outputs(input int frames);
    wait_outputs(frames);
    wait_cycles(2000);
  endtask

  // streams and the first reset
  task automatic start_streams(input int frames, input longint pace, input int gaps, input int longest_gap);
    u_beams.restart(frames, pace, gaps, longest_gap);
    u_reference.restart(frames, pace, gaps, longest_gap);
  endtask

  // The first reset falls ahead of the first clock edge and lasts 80 ns
  // plus at most a few ns that move its release off the clock edges.
  task automatic power_on();
    real release_at = RESET_LEAD_NS + RESET_NS;
    while (near_edge(release_at))
      release_at = release_at + 0.37;
    shadow_defaults();
    #(RESET_LEAD_NS);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(release_at - RESET_LEAD_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    presetn_release_pcycle = pcycle;
  endtask

  // tests
  function automatic int frames_of(int hops);
    return hops * FRAMES_PER_HOP;
  endfunction

  task automatic expect_choice_all(input choice_t choice);
    for (int h = 0; h < MAX_HOPS; h++)
      u_output.hop_choice[h] = choice;
  endtask

  // A clear through the CLEAR register between bursts or during one. The
  // sources stop first, because samples taken after phase A would already
  // count as the new stream. The write to CLEAR starts at the same place in
  // the clk cycle each time, so that between bursts READY falls a fixed
  // number of pclk edges after it, and idle_cycles then moves the reads
  // against that fall from one call to the next.
  localparam int CLEAR_ALIGN_TRIES = 64;

  task automatic clear_through_register(input bit burst_running, input bit alternate, input int idle_cycles);
    u_beams.stop();
    u_reference.stop();
    drop_allowed = 1;
    reg_write(ADDR_IRQ_ENABLE, IRQ_READY);
    reg_write(ADDR_IRQ_STATUS, IRQ_BURST | IRQ_READY);
    for (int i = 0; i < CLEAR_ALIGN_TRIES; i++) begin
      @(posedge pclk);
      if ($realtime - clk_last_ns >= 7.5 && $realtime - clk_last_ns <= 9.5)
        break;
    end
    reg_write(ADDR_CLEAR, 32'h1);
    if (burst_running) begin
      expect_register(ADDR_CLEAR, 32'h1, 32'hFFFF_FFFF, "clear requested during a burst");
      expect_register(ADDR_STATUS, STATUS_READY, STATUS_READY, "clear requested during a burst");
    end
    repeat (idle_cycles)
      @(posedge pclk);
    read_across_ready_fall(alternate, hop_timeout(), "after the clear request");
    wait_irq("the READY interrupt after the clear");
    if (fall_reads_high > 0)
      note($sformatf("clear: STATUS read %08h up to the fall of READY, which stayed low for about %0d cycles",
                     fall_status_before, cycle - fall_cycle));
    else
      note($sformatf("clear: the first read followed the fall of READY, which stayed low for about %0d cycles",
                     cycle - fall_cycle));
    expect_register(ADDR_IRQ_STATUS, IRQ_READY, IRQ_READY, "after the clear");
    expect_register(ADDR_STATUS, STATUS_READY, STATUS_READY, "after the clear");
    expect_register(ADDR_CLEAR, 32'h0, 32'hFFFF_FFFF, "after the clear");
    reg_write(ADDR_IRQ_STATUS, IRQ_READY | IRQ_BURST);
    repeat (3) @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq still high after IRQ_STATUS.READY was cleared");
    reg_write(ADDR_IRQ_ENABLE, IRQ_BURST);
    drop_allowed = 0;
  endtask

  // common start: streams offered from time zero, both resets at minimum length
  task automatic start_case(input int hops, input longint pace, input int gaps, input int longest_gap,
                            input int stalls, input int longest_stall);
    u_output.restart(frames_of(hops), stalls, longest_stall);
    start_streams(frames_of(hops), pace, gaps, longest_gap);
    power_on();
    apply_case_writes();
    apply_timed_writes(0);
    reg_write(ADDR_IRQ_ENABLE, IRQ_BURST);
  endtask

  task automatic test_workload(input string name);
    read_case(name);
    load_case_data("expected.hex", "");
    start_case(case_hops, case_pace, 0, 1, 0, 1);
    serve_bursts(0, case_hops - 1);
    finish_outputs(frames_of(case_hops));
    if (case_pace >= HOP_SPACING_CYCLES && !u_output.stalled)
      report_latency(0, case_hops - 1);
    if (name == "conference" || name == "virus")
      report_burst(MEASURED_HOP);
    if (timed_count == 0)
      check_freeze_limit(0, case_hops - 1);
  endtask

  task automatic test_wrburst();
    read_case("wrburst");
    load_case_data("expected.hex", "");
    if (timed_count == 0)
      fail("the wrburst case has no timed writes");
    start_case(case_hops, case_pace, 0, 1, 0, 1);
    serve_bursts(0, case_hops - 1);
    finish_outputs(frames_of(case_hops));
    expect_configuration("after the timed writes");
  endtask

  task automatic test_freeze();
    bit seen;
    bit any_freeze = 0;
    read_case("freeze");
    load_case_data("expected.hex", "");
    power_on();
    apply_case_writes();
    wait_ready(20000, seen);
    if (!seen)
      fail("STATUS.READY never rose after reset");
    clear_through_register(0, 0, 0);
    u_output.restart(frames_of(case_hops), 0, 1);
    start_streams(frames_of(case_hops), case_pace, 0, 1);
    serve_bursts(0, case_hops - 1);
    finish_outputs(frames_of(case_hops));
    if (case_pace >= HOP_SPACING_CYCLES && !u_output.stalled)
      report_latency(0, case_hops - 1);
    check_freeze_limit(0, case_hops - 1);
    for (int h = 0; h < case_hops; h++)
      any_freeze |= hop_freeze[h] != 0;
    if (!any_freeze)
      fail("no channel reported a freeze after the clear");

    // a clear with the count and freeze flags of the last hop in STATUS,
    // read with HOPS in turn from three pclk cycles after the write
    if (hop_freeze[case_hops - 1] == 4'd0)
      fail("no freeze flag set in the last hop, so the clear that follows does not test FREEZE");
    clear_through_register(0, 1, 3);
  endtask

  localparam int STALL_HOPS = 6;

  task automatic test_stalls();
    read_case("conference");
    load_case_data("expected.hex", "");
    if (case_hops > STALL_HOPS)
      case_hops = STALL_HOPS;
    start_case(case_hops, 0, 8, 40, 15, 400);
    serve_bursts(0, case_hops - 1);
    finish_outputs(frames_of(case_hops));
    if (!u_output.stalled)
      fail("the output never stalled");
  endtask

  // the burst interrupt of hop 0, in clk edges after its first output offer
  longint status_irq_edges = 0;

  // registers
  task automatic test_regs();
    logic [31:0] data;
    logic slverr;
    int waits;
    bit seen;
    logic [11:0] unmapped [10] = '{12'h034, 12'h038, 12'h03C, 12'h040, 12'h0FC, 12'h100,
                                   12'h400, 12'h800, 12'hFFC, 12'h7B0};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};

    read_case("short");
    load_case_data("expected.hex", "");
    case_hops = 1;
    u_output.restart(frames_of(1), 0, 1);
    power_on();

    // first cycle after presetn, then every reset value
    expect_register(ADDR_ID, 32'h0AEC_0100, 32'hFFFF_FFFF, "first access after presetn");
    note($sformatf("first access after presetn: %0d wait states", u_apb.last_waits));
    if (u_apb.last_waits > 2)
      fail($sformatf("the first access after presetn waited %0d pclk cycles, more than two", u_apb.last_waits));
    for (int i = 0; i < register_count; i++)
      expect_register(register_addr(i), register_reset(i), 32'hFFFF_FFFF, "reset value");

    // writable bits and reserved bits
    for (int i = 0; i < register_count; i++) begin
      if (register_access(i) != ACCESS_RW)
        continue;
      foreach (patterns[p]) begin
        reg_write(register_addr(i), patterns[p]);
        if (u_apb.last_waits != 0)
          fail($sformatf("write to %s waited %0d cycles", register_name(i), u_apb.last_waits));
        expect_register(register_addr(i), patterns[p] & register_mask(i), 32'hFFFF_FFFF, "written pattern");
      end
      reg_write(register_addr(i), register_reset(i));
    end

    // address bits 1:0 are ignored
    reg_write(ADDR_MU | 12'h3, 32'h0000_1357);
    expect_register(ADDR_MU | 12'h1, 32'h0000_1357, 32'hFFFF_FFFF, "address bits 1:0");
    expect_register(ADDR_ID | 12'h2, 32'h0AEC_0100, 32'hFFFF_FFFF, "address bits 1:0");
    reg_write(ADDR_MU, register_reset(register_index(ADDR_MU)));

    // read-only registers ignore writes without an error
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_HOPS, 32'hFFFF_FFFF);
    reg_write(ADDR_ID, 32'h0000_0000);
    expect_register(ADDR_HOPS, 32'h0, 32'hFFFF_FFFF, "after a write to HOPS");
    expect_register(ADDR_ID, 32'h0AEC_0100, 32'hFFFF_FFFF, "after a write to ID");
    expect_register(ADDR_STATUS, 32'h0, 32'hFFFF_FF0E, "after a write to STATUS");

    // unmapped addresses answer slverr and change nothing
    foreach (unmapped[u]) begin
      u_apb.read(unmapped[u], data, slverr, waits);
      if (slverr !== 1'b1)
        fail($sformatf("read of unmapped %03h: apb_slverr %b", unmapped[u], slverr));
      u_apb.write(unmapped[u], 32'hFFFF_FFFF, slverr, waits);
      if (slverr !== 1'b1)
        fail($sformatf("write to unmapped %03h: apb_slverr %b", unmapped[u], slverr));
    end
    expect_configuration("after unmapped writes");
    expect_register(ADDR_CLEAR, 32'h0, 32'hFFFF_FFFF, "after unmapped writes");
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "after unmapped writes");
    expect_register(ADDR_ID, 32'h0AEC_0100, 32'hFFFF_FFFF, "after unmapped writes");

    // READY, IRQ_STATUS.READY and the enables
    wait_ready(20000, seen);
    if (!seen)
      fail("STATUS.READY never rose after reset");
    repeat (4) @(posedge pclk);
    expect_register(ADDR_IRQ_STATUS, IRQ_READY, 32'hFFFF_FFFF, "READY rose");
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE at zero");
    reg_write(ADDR_IRQ_ENABLE, IRQ_BURST);
    repeat (3) @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq high with only READY set and only BURST enabled");
    reg_write(ADDR_IRQ_ENABLE, IRQ_READY);
    repeat (3) @(posedge pclk);
    if (irq !== 1'b1)
      fail("irq low with READY set and enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    reg_write(ADDR_IRQ_STATUS, IRQ_BURST);
    expect_register(ADDR_IRQ_STATUS, IRQ_READY, 32'hFFFF_FFFF, "RW1C writes of 0 and of the other bit");
    reg_write(ADDR_IRQ_STATUS, IRQ_READY);
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "RW1C write of 1");
    repeat (3) @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS.READY was cleared");
    reg_write(ADDR_CLEAR, 32'h0);
    expect_register(ADDR_CLEAR, 32'h0, 32'hFFFF_FFFF, "write of 0 to CLEAR");
    expect_register(ADDR_STATUS, STATUS_READY, 32'hFFFF_FFFF, "write of 0 to CLEAR");

    // One hop for the burst interrupt and the hop counters. Adaptation is
    // off, which changes no output of hop 0 and shortens the burst for the
    // status sweep that follows.
    apply_case_writes();
    reg_write(ADDR_CTRL, 32'h0000_0004);
    reg_write(ADDR_IRQ_ENABLE, IRQ_BURST);
    start_streams(frames_of(1), 0, 0, 1);
    wait_irq("the burst interrupt");
    status_irq_edges = cycle - u_output.first_offer_cycle[0];
    expect_register(ADDR_IRQ_STATUS, IRQ_BURST, 32'hFFFF_FFFF, "burst ended");
    expect_register(ADDR_HOPS, 32'h1, 32'hFFFF_FFFF, "burst ended");
    expect_register(ADDR_STATUS, 32'h0001_0001, 32'hFFFF_FF0F, "burst ended");
    reg_write(ADDR_IRQ_ENABLE, IRQ_READY);
    repeat (3) @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq high with BURST set and only READY enabled");
    reg_write(ADDR_IRQ_STATUS, IRQ_BURST);
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "BURST cleared");
    finish_outputs(frames_of(1));

    sweep_core_reset_in_status();
  endtask

  // rst_n in every clk cycle around the end of the burst of hop 0, counted
  // from the offer of its first output frame, which the stalled output never
  // takes. The hop of the register test gives the place of the interrupt.
  localparam int STATUS_SWEEP_BEFORE = 6;
  localparam int STATUS_SWEEP_AFTER = 11;
  localparam int STATUS_LATE_EDGES = 6;

  // The reads start 8 to 14 clk edges ahead of rst_n, a different distance
  // in each of four successive points, so that the STATUS reads meet the
  // fall of READY at each place in their four-cycle rhythm.
  localparam int STATUS_READS_LEAD = 8;

  task automatic sweep_core_reset_in_status();
    logic [31:0] data;
    longint offer_cycle;
    bit ever_set = 0;
    bit ever_clear = 0;
    int counted = 0;
    string text = "";

    note($sformatf("rst_n sweep: the burst interrupt of hop 0 rises %0d clk edges after its first output offer",
                   status_irq_edges));
    u_output.restart(0, 1000, 2);
    reg_write(ADDR_IRQ_ENABLE, IRQ_BURST);
    clear_irq(IRQ_BURST | IRQ_READY);
    reset_pulse(1, 0, frames_of(1));
    for (longint edges = status_irq_edges - STATUS_SWEEP_BEFORE; edges <= status_irq_edges + STATUS_SWEEP_AFTER;
         edges++) begin
      bit seen;
      bit interrupt_before;
      bit last = edges == status_irq_edges + STATUS_SWEEP_AFTER;
      waiting_for = "the first output frame of hop 0";
      while (u_output.first_offer_cycle[0] < 0)
        @(posedge clk);
      offer_cycle = u_output.first_offer_cycle[0];
      while (cycle < offer_cycle + edges - STATUS_READS_LEAD - 2 * (edges % 4))
        @(posedge clk);
      waiting_for = "nothing";

      // STATUS and HOPS read in turn, back to back, across the fall of READY
      fork
        read_across_ready_fall(1, 20000, "after rst_n at the end of a burst");
        begin
          while (cycle < offer_cycle + edges)
            @(posedge clk);
          reset_at(1, 0, last ? 0 : frames_of(1), reset_time($realtime + 1.0));
        end
      join
      if (fall_status_before[31:16] != 16'd0)
        counted++;
      interrupt_before = reset_during_irq;
      wait_ready(20000, seen);
      if (!seen)
        fail("STATUS.READY never rose after rst_n at the end of a burst");
      reg_read(ADDR_IRQ_STATUS, data);
      text = {text, data[0] === 1'b1 ? "1" : "0"};
      ever_set |= data[0] === 1'b1;
      ever_clear |= data[0] !== 1'b1;
      if (interrupt_before && data[0] !== 1'b1)
        fail("rst_n after the burst interrupt cleared IRQ_STATUS.BURST");
      if (edges >= status_irq_edges + STATUS_LATE_EDGES && !interrupt_before)
        fail($sformatf("no burst interrupt within %0d clk edges of the first output offer", edges));
      expect_register(ADDR_HOPS, 32'h0, 32'hFFFF_FFFF, "after rst_n at the end of a burst");
      expect_register(ADDR_STATUS, STATUS_READY, 32'hFFFF_00F1, "after rst_n at the end of a burst");
      clear_irq(IRQ_BURST | IRQ_READY);
    end
    note($sformatf("rst_n sweep over the status handshake, IRQ_STATUS.BURST after each reset: %s", text));
    note($sformatf("rst_n sweep: %0d resets with the hop count in STATUS up to the fall of READY", counted));
    if (!ever_set || !ever_clear)
      fail("the rst_n sweep did not reach both sides of the status handshake");
  endtask

  // Runs the probe and asserts the chosen resets as soon as one of its
  // writes stalls in a snapshot hold. Returns after the release and after
  // the probe has ended.
  bit  hold_hit;
  real hold_hit_ns;
  bit  hold_probe_done;

  task automatic reset_in_hold(input bit core, input bit apb, input int frames_after,
                               input longint timeout_cycles);
    hold_hit = 0;
    hold_probe_done = 0;
    fork
      begin
        find_snapshot(timeout_cycles, hold_probe_done);
      end
      begin
        longint deadline = cycle + timeout_cycles;
        while (cycle < deadline && !hold_hit) begin
          @(negedge pclk);
          if (access_stalled() && presetn === 1'b1) begin
            hold_hit = 1;
            hold_hit_ns = $realtime;
          end
        end
        if (hold_hit)
          reset_pulse(core, apb, frames_after);
      end
    join
    if (!hold_hit)
      fail("no snapshot hold seen");
  endtask

  // One point of a core reset sweep over the snapshot handshake: hop 0
  // after a core reset, with its last reference sample held until the
  // probe runs. With edges >= 0, rst_n falls in the clk cycle that follows
  // that many edges after the transfer of the sample, and the sources then
  // restart with frames_after frames.
  localparam int HOLD_RELEASE_EDGES = 4;

  typedef enum int {BEFORE_HOLD, IN_HOLD, AFTER_HOLD} hold_place_t;

  task automatic core_reset_in_snapshot(input longint edges, input int frames_after, output hold_place_t place);
    bit found = 0;
    ref_hold = FRAMES_PER_HOP - 1;
    waiting_for = "reference sample 126 of hop 0";
    while (u_reference.taken < FRAMES_PER_HOP - 1)
      @(u_reference.hop_nearly_taken);
    waiting_for = "nothing";
    reset_during_stall = 0;
    reset_asserted_ns = 0.0;
    fork
      find_snapshot(hop_timeout(), found);
      begin
        ref_hold = MAX_FRAMES;
        while (u_reference.taken < FRAMES_PER_HOP)
          @(u_reference.hop_taken);
        if (edges >= 0) begin
          repeat (edges)
            @(posedge clk);
          reset_at(1, 0, frames_after, reset_time($realtime + 1.0));
        end
      end
    join
    if (edges < 0) begin
      place = AFTER_HOLD;
      return;
    end
    if (reset_during_stall || (found && window_end_ns > reset_asserted_ns)) begin
      place = IN_HOLD;
      if (!found)
        fail("the write stalled by the hold did not complete after rst_n");
      else if (pclk_edges_between(reset_asserted_ns, window_end_ns) > HOLD_RELEASE_EDGES)
        fail($sformatf("the write stalled by the hold completed %0.1f ns after rst_n", window_end_ns - reset_asserted_ns));
    end
    else if (found && window_end_ns < reset_asserted_ns) begin
      place = AFTER_HOLD;
    end
    else begin
      place = BEFORE_HOLD;
    end
    expect_configuration("after rst_n in the snapshot handshake");
    expect_register(ADDR_IRQ_STATUS, 32'h0, IRQ_BURST, "after rst_n in the snapshot handshake");
  endtask

  // rst_n in every clk cycle from well ahead of the snapshot hold of hop 0
  // to past the end of the guard, whose edges hop 0 measures first
  localparam int HOLD_SWEEP_BEFORE = 16;
  localparam int HOLD_SWEEP_AFTER = 8;

  task automatic sweep_core_reset_in_snapshot();
    hold_place_t place;
    longint hold_end_edges;
    int places [3] = '{0, 0, 0};
    string text = "";

    reset_pulse(1, 0, frames_of(1));
    core_reset_in_snapshot(-1, 0, place);
    hold_end_edges = window_ready_cycle - u_reference.hop_end_cycle[0] - 1;
    note($sformatf("rst_n sweep: the snapshot hold of hop 0 ends %0d clk edges after its last reference sample",
                   hold_end_edges));
    reset_pulse(1, 0, frames_of(1));
    clear_irq(IRQ_BURST | IRQ_READY);
    for (longint edges = hold_end_edges - HOLD_SWEEP_BEFORE; edges <= hold_end_edges + HOLD_SWEEP_AFTER; edges++) begin
      if (edges < 0)
        continue;
      core_reset_in_snapshot(edges, edges == hold_end_edges + HOLD_SWEEP_AFTER ? frames_of(2) : frames_of(1), place);
      places[place]++;
      text = {text, place == BEFORE_HOLD ? "b" : place == IN_HOLD ? "h" : "a"};
    end
    ref_hold = MAX_FRAMES;
    note($sformatf("rst_n sweep over the snapshot handshake (b ahead of the hold, h in it, a after it): %s", text));
    if (places[BEFORE_HOLD] == 0 || places[IN_HOLD] == 0 || places[AFTER_HOLD] == 0)
      fail("the rst_n sweep did not reach ahead of, into and past the snapshot hold");
  endtask

  task automatic test_resets();
    bit seen;

    read_case("cfgswitch");
    load_case_data("expected_a.hex", "expected_b.hex");
    expect_choice_all(EXPECT_A);

    start_case(3, 0, 0, 1, 0, 1);
    serve_bursts(0, 0);

    // core alone, in the middle of the burst of hop 1, with STATUS read
    // back to back across the fall of READY
    wait_cycles(INTO_BURST_CYCLES);
    note("rst_n alone in mid-traffic");
    core_reset_across_reads(0, 0, frames_of(3), "after rst_n alone in mid-traffic");
    note($sformatf("STATUS read %08h up to the fall of READY", fall_status_before));
    if (fall_status_before[31:16] !== 16'd1)
      fail($sformatf("STATUS read %08h ahead of rst_n, not the count of hop 0", fall_status_before));
    expect_register(ADDR_STATUS, 32'h0, STATUS_READY, "core in reset and clear");
    expect_configuration("after rst_n alone");
    expect_register(ADDR_IRQ_STATUS, 32'h0, IRQ_BURST, "after rst_n alone");
    wait_ready(20000, seen);
    if (!seen)
      fail("STATUS.READY never rose after rst_n");
    expect_register(ADDR_IRQ_STATUS, IRQ_READY, IRQ_READY, "READY rose after rst_n");
    clear_irq(IRQ_READY);
    serve_bursts(0, 0);

    // register file alone, between snapshots
    wait_cycles(INTO_BURST_CYCLES);
    note("presetn alone between snapshots");
    reset_pulse(0, 1, 0);
    reg_write(ADDR_IRQ_ENABLE, IRQ_BURST);
    expect_configuration("after presetn alone");
    expect_register(ADDR_IRQ_STATUS, 32'h0, IRQ_BURST, "after presetn alone");
    expect_register(ADDR_HOPS, 32'h0, 32'hFFFF_FFFF, "after presetn alone");
    apply_case_writes();

    // Register file alone, inside the snapshot hold of hop 2. The hold
    // follows the end of the burst of hop 1, whose interrupt the reset
    // then clears, so it is not served.
    wait_probe_start(2);
    reset_in_hold(0, 1, 0, hop_timeout());
    if (hold_hit) begin
      reg_write(ADDR_IRQ_ENABLE, IRQ_BURST);
      u_output.hop_choice[2] = EXPECT_B;
      note($sformatf("presetn inside the snapshot hold of hop 2 at %0.1f ns", hold_hit_ns));
      expect_configuration("after presetn in a snapshot");
    end
    wait_outputs(frames_of(2) + 1);
    apply_case_writes();

    // core alone, in every clk cycle of the snapshot handshake of hop 0
    sweep_core_reset_in_snapshot();
    expect_choice_all(EXPECT_A);
    reg_write(ADDR_IRQ_ENABLE, IRQ_BURST);
    clear_irq(IRQ_BURST | IRQ_READY);
    serve_bursts(0, 0);

    // both together, in the middle of the burst of hop 1
    wait_cycles(INTO_BURST_CYCLES);
    note("rst_n and presetn together");
    reset_pulse(1, 1, frames_of(1));
    expect_register(ADDR_CTRL, register_reset(0), 32'hFFFF_FFFF, "first access after both resets");
    expect_configuration("after both resets");
    apply_case_writes();
    reg_write(ADDR_IRQ_ENABLE, IRQ_BURST);
    serve_bursts(0, 0);
    finish_outputs(frames_of(1));

    // core alone once more, one pclk cycle later against the reads
    note("rst_n alone after the last hop");
    core_reset_across_reads(1, 0, 0, "after rst_n alone after the last hop");
    note($sformatf("STATUS read %08h up to the fall of READY", fall_status_before));
    if (fall_status_before[31:16] !== 16'd1)
      fail($sformatf("STATUS read %08h ahead of rst_n, not the count of hop 0", fall_status_before));
  endtask

  // presetn swept across the end of the snapshot hold, one point a hop.
  // Ahead of and inside the hold a point is a pclk cycle counted from the
  // hold end that hop 0 measured. After it, a point is the clk cycle,
  // counted from the pclk edge at which the hold ended, in which presetn
  // falls.
  localparam int SNAPSHOT_PASSES = 2;
  localparam int GUARD_EDGES = 5;
  localparam int LAST_EDGE_POINT = 8;

  task automatic test_snapshot();
    bit seen;
    bit found;
    real delta_ns = 0.0;
    int window = 0;
    int point_offset [MAX_HOPS];
    bit point_by_edge [MAX_HOPS];
    int point_count = 0;
    int sweep = 0;
    int edges_seen [LAST_EDGE_POINT + 2];
    string report [$];

    read_case("cfgswitch");
    load_case_data("expected_a.hex", "expected_b.hex");
    foreach (edges_seen[i])
      edges_seen[i] = 0;

    for (int pass = 0; pass < SNAPSHOT_PASSES; pass++) begin
      int pass_hops = case_hops;
      expect_choice_all(EXPECT_A);

      // The last reference sample of every hop waits for the test. The
      // second pass takes only the hops that points remain for.
      ref_hold = FRAMES_PER_HOP - 1;
      if (pass == 0) begin
        start_case(case_hops, 0, 0, 1, 0, 1);
        wait_ready(20000, seen);
      end
      else begin
        if (point_count - sweep < pass_hops)
          pass_hops = point_count - sweep;
        clear_through_register(0, 0, 1);
        u_output.restart(frames_of(pass_hops), 0, 1);
        start_streams(frames_of(pass_hops), 0, 0, 1);
      end

      for (int h = 0; h < pass_hops; h++) begin
        bit  hold_over = 0;
        bit  hold_known = 0;
        real hold_end_ns = 0.0;
        longint hold_end_cycle = 0;
        real target_ns;
        longint edges = -1;

        if (h > 0) begin
          wait_irq($sformatf("the burst interrupt of hop %0d", h - 1));
          clear_irq(IRQ_BURST);
        end
        waiting_for = $sformatf("reference sample %0d", h * FRAMES_PER_HOP + FRAMES_PER_HOP - 2);
        while (u_reference.taken < h * FRAMES_PER_HOP + FRAMES_PER_HOP - 1)
          @(u_reference.hop_nearly_taken);

        // the first hop finds the hold, measured from the release of its last sample
        if (pass == 0 && h == 0) begin
          ref_hold = 2 * FRAMES_PER_HOP - 1;
          find_snapshot(hop_timeout(), found);
          if (!found) begin
            fail("no snapshot hold seen in hop 0");
            return;
          end
          window = window_cycles;
          delta_ns = window_end_ns - pclk_period - u_reference.hop_end_ns[0];
          note($sformatf("snapshot hold of hop 0: %0d pclk cycles, ending %0.1f ns after the last reference sample",
                         window, delta_ns));
          foreach (point_offset[i]) begin
            point_offset[i] = 0;
            point_by_edge[i] = 0;
          end
          point_offset[0] = -window - 2;
          point_offset[1] = -window + 1;
          point_offset[2] = -1;
          point_count = 3;
          for (int n = 0; n <= LAST_EDGE_POINT; n++) begin
            point_offset[point_count] = n;
            point_by_edge[point_count] = 1;
            point_count++;
          end
          continue;
        end
        if (sweep >= point_count) begin
          ref_hold = (h + 2) * FRAMES_PER_HOP - 1;
          continue;
        end

        // release the last sample, probe, and assert presetn at the point
        fork
          find_snapshot(hop_timeout(), hold_over);
          begin
            ref_hold = (h + 2) * FRAMES_PER_HOP - 1;
            while (u_reference.taken < (h + 1) * FRAMES_PER_HOP)
              @(u_reference.hop_taken);
            if (point_by_edge[sweep]) begin
              waiting_for = "the end of a snapshot hold";
              do
                @(negedge pclk);
              while (!access_stalled());
              @(posedge apb_ready);
              hold_end_ns = $realtime;
              hold_end_cycle = cycle;
              hold_known = 1;
              waiting_for = "nothing";
              repeat (point_offset[sweep])
                @(posedge clk);
              target_ns = $realtime;
            end
            else begin
              target_ns = u_reference.hop_end_ns[h] + delta_ns + real'(point_offset[sweep]) * pclk_period
                          + 0.5 * pclk_period;
            end
            reset_at(0, 1, 0, reset_time(target_ns + 1.0));
          end
        join
        reg_write(ADDR_IRQ_ENABLE, IRQ_BURST);

        // The probe's stalled write completes one pclk cycle after apb_ready
        // rises, so a completed probe also gives the hold end.
        if (!hold_known && hold_over && window_end_ns <= reset_asserted_ns) begin
          hold_end_ns = window_end_ns - pclk_period;
          hold_end_cycle = window_ready_cycle;
          hold_known = 1;
        end
        if (hold_known && hold_end_ns < reset_asserted_ns) begin
          edges = reset_asserted_cycle - hold_end_cycle;
          u_output.hop_choice[h] = edges >= GUARD_EDGES ? EXPECT_A : EXPECT_B;
          edges_seen[edges > LAST_EDGE_POINT ? LAST_EDGE_POINT + 1 : edges]++;
          report.push_back($sformatf("pass %0d hop %0d: presetn %0.1f ns after the hold ended, after clk edge %0d, set %s",
                                     pass, h, reset_asserted_ns - hold_end_ns, edges,
                                     edges >= GUARD_EDGES ? "A" : "B"));
        end
        else begin
          u_output.hop_choice[h] = EXPECT_B;
          report.push_back($sformatf("pass %0d hop %0d: presetn at pclk cycle %0d of the hold end, before it ended, set B",
                                     pass, h, point_offset[sweep]));
        end
        sweep++;

        // registers at their defaults, then set A again once this hop has its snapshot
        expect_register(ADDR_CTRL, register_reset(0), 32'hFFFF_FFFF, "after presetn");
        expect_configuration("after presetn");
        expect_register(ADDR_CLEAR, 32'h0, 32'hFFFF_FFFF, "after presetn");
        expect_register(ADDR_IRQ_STATUS, 32'h0, IRQ_BURST, "after presetn");
        wait_outputs(frames_of(h) + 1);
        apply_case_writes();
      end

      wait_irq($sformatf("the burst interrupt of hop %0d", pass_hops - 1));
      clear_irq(IRQ_BURST);
      finish_outputs(frames_of(pass_hops));
      for (int h = 0; h < pass_hops; h++)
        if (u_output.hop_outcome[h] != "")
          report.push_back($sformatf("pass %0d hop %0d: output %s", pass, h, u_output.hop_outcome[h]));
    end
    ref_hold = MAX_FRAMES;
    foreach (report[i])
      note(report[i]);

    // both sides of the guard's end must have been reached
    for (int n = GUARD_EDGES - 1; n <= GUARD_EDGES; n++)
      if (edges_seen[n] == 0)
        fail($sformatf("no presetn fell after exactly %0d clk edges of the hold end", n));
  endtask

  // the reference leads by 100 samples, then after a clear the beams lead by 100 frames
  localparam int LEAD = 100;
  localparam int SHORT_HOPS = 4;

  task automatic test_lead();
    bit seen;
    read_case("short");
    load_case_data("expected.hex", "");
    if (case_hops > SHORT_HOPS)
      case_hops = SHORT_HOPS;
    lead = LEAD_REFERENCE;
    lead_samples = LEAD;
    start_case(case_hops, case_pace, 0, 1, 0, 1);
    serve_bursts(0, case_hops - 1);
    finish_outputs(frames_of(case_hops));
    note($sformatf("reference ahead: %0d beam frames and %0d reference samples taken",
                   u_beams.taken, u_reference.taken));

    clear_through_register(0, 0, 0);
    lead = LEAD_BEAMS;
    u_output.restart(frames_of(case_hops), 0, 1);
    start_streams(frames_of(case_hops), case_pace, 0, 1);

    // a core reset alone while the beams lead by 100 frames, after which
    // both sources restart from sample 0 together
    waiting_for = "the beams 100 frames ahead in hop 1";
    while (u_beams.taken < FRAMES_PER_HOP + LEAD)
      @(posedge clk);
    waiting_for = "nothing";
    note($sformatf("rst_n with the beams ahead: %0d beam frames and %0d reference samples taken",
                   u_beams.taken, u_reference.taken));
    if (u_beams.taken - u_reference.taken < LEAD)
      fail($sformatf("the beams lead by %0d frames at rst_n, %0d wanted", u_beams.taken - u_reference.taken, LEAD));
    reset_pulse(1, 0, frames_of(case_hops));
    wait_ready(20000, seen);
    if (!seen)
      fail("STATUS.READY never rose after rst_n with the beams ahead");
    clear_irq(IRQ_BURST | IRQ_READY);
    serve_bursts(0, case_hops - 1);
    finish_outputs(frames_of(case_hops));
    note($sformatf("beams ahead after the restart: %0d beam frames and %0d reference samples taken",
                   u_beams.taken, u_reference.taken));
  endtask

  task automatic test_clear();
    bit seen;
    int hops_before;
    read_case("short");
    load_case_data("expected.hex", "");
    if (case_hops > SHORT_HOPS)
      case_hops = SHORT_HOPS;
    hops_before = case_hops < 2 ? case_hops : 2;
    start_case(case_hops, case_pace, 0, 1, 0, 1);
    if (hops_before > 2)
      serve_bursts(0, hops_before - 3);

    // clear requested inside the burst of the last hop before it
    wait_probe_start(hops_before - 1);
    find_snapshot(hop_timeout(), seen);
    if (!seen)
      fail($sformatf("no snapshot hold seen for hop %0d", hops_before - 1));
    wait_cycles(INTO_BURST_CYCLES);
    clear_through_register(1, 0, 0);

    u_output.restart(frames_of(case_hops), 0, 1);
    start_streams(frames_of(case_hops), case_pace, 0, 1);
    serve_bursts(0, case_hops - 1);
    finish_outputs(frames_of(case_hops));

    sweep_core_reset_in_clear();
  endtask

  // rst_n in every clk cycle of the clear handshake, counted from the pclk
  // edge at which the write to CLEAR completes. The streams are stopped.
  localparam int CLEAR_SWEEP_EDGES = 16;

  task automatic sweep_core_reset_in_clear();
    logic [31:0] data;
    string text = "";
    reg_write(ADDR_IRQ_ENABLE, IRQ_READY);
    for (int edges = 0; edges <= CLEAR_SWEEP_EDGES; edges++) begin
      longint release_cycle;
      longint ready_cycles;
      clear_irq(IRQ_BURST | IRQ_READY);
      reg_write(ADDR_CLEAR, 32'h1);
      repeat (edges)
        @(posedge clk);
      reset_at(1, 0, 0, reset_time($realtime + 1.0));
      release_cycle = cycle;
      wait_irq("the READY interrupt after rst_n in the clear handshake");
      ready_cycles = cycle - release_cycle;
      text = {text, $sformatf(" %0d", ready_cycles)};
      if (ready_cycles < CLEAR_CYCLES || ready_cycles > CLEAR_CYCLES + READY_DELAY_CYCLES)
        fail($sformatf("READY rose %0d cycles after rst_n released in the clear handshake", ready_cycles));

      // one clear serves the request: CLEAR reads 0 and READY stays high
      repeat (READY_SETTLE_PCLK)
        @(posedge pclk);
      expect_register(ADDR_CLEAR, 32'h0, 32'hFFFF_FFFF, "after rst_n in the clear handshake");
      expect_register(ADDR_STATUS, STATUS_READY, STATUS_READY, "after rst_n in the clear handshake");
      expect_register(ADDR_IRQ_STATUS, IRQ_READY, 32'hFFFF_FFFF, "after rst_n in the clear handshake");
    end
    note($sformatf("rst_n sweep over the clear handshake, cycles from the release to the READY interrupt:%s", text));
    clear_irq(IRQ_BURST | IRQ_READY);
  endtask

  // Each test runs in a process of its own, because the simulator compiles
  // every process as one function and a single process for all tests takes
  // most of the bench's build time.
  bit test_chosen = 0;

  function automatic bit named_test(string name);
    case (name)
      "freeze", "wrburst", "stalls", "regs", "resets", "snapshot", "lead", "clear": return 1;
      default: return 0;
    endcase
  endfunction

  initial begin
    for (int h = 0; h < MAX_HOPS; h++) begin
      burst_end_ns[h] = 0.0;
      hop_freeze[h] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test given");
      finish_run();
    end
    sram_counting = $test$plusargs("sram_monitor");
    wait (clocks_ready);
    test_chosen = 1;
  end

  initial begin
    wait (test_chosen);
    if (test_name == "freeze") begin
      test_freeze();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "wrburst") begin
      test_wrburst();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "stalls") begin
      test_stalls();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "regs") begin
      test_regs();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "snapshot") begin
      test_snapshot();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "lead") begin
      test_lead();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "clear") begin
      test_clear();
      finish_run();
    end
  end

  // any other name is a case of tests/cases, run as a plain workload
  initial begin
    wait (test_chosen);
    if (!named_test(test_name)) begin
      test_workload(test_name);
      finish_run();
    end
  end

endmodule
