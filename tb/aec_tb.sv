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

  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR %s: %s (at %0.3f ns)", test_name, text, $realtime);
  endtask

  task automatic note(input string text);
    $display("%s: %s", test_name, text);
  endtask

  task automatic finish_run();
    int total = errors + u_apb.errors + u_output.errors + u_output.mismatches;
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

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic slverr;
    int waits;
    int index = register_index(addr);
    u_apb.write(addr, data, slverr, waits);
    if (u_apb.last_aborted)
      return;
    if (slverr !== (index < 0))
      fail($sformatf("write %08h to %03h: apb_slverr %b", data, addr, slverr));
    if (index >= 0 && register_access(index) == ACCESS_RW)
      shadow[index] = data & register_mask(index);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic slverr;
    int waits;
    int index = register_index(addr);
    u_apb.read(addr, data, slverr, waits);
    if (u_apb.last_aborted)
      return;
    if (slverr !== (index < 0))
      fail($sformatf("read of %03h: apb_slverr %b", addr, slverr));
    if (waits != 0 && presetn_settled())
      fail($sformatf("read of %03h waited %0d cycles", addr, waits));
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %s reads %08h, expected %08h under mask %08h", what,
                     register_name(register_index(addr)), data, expected, mask));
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

  // reset pulses
  function automatic real edge_distance(real t, real start, real period);
    real phase = t - start;
    phase = phase - period * real'($floor(phase / period));
    return phase < period - phase ? phase : period - phase;
  endfunction

  // Release time away from the edges of both clocks, so that the first
  // cycle after the release is the same on every simulator.
  function automatic real release_time(real earliest);
    real t = earliest + real'($urandom_range(0, 9000)) / 1000.0;
    while (edge_distance(t, clk_period / 2.0, clk_period) < 1.0 || edge_distance(t, pclk_start, pclk_period) < 1.0)
      t = t + 0.37;
    return t;
  endfunction

  // Asserts the chosen resets within a few ns, for exactly the minimum
  // length, and returns at the release. The sources offer sample 0 while
  // the core is in reset, so the first cycle after the release carries a
  // transfer request on both streams.
  localparam real RESET_NS = 80.0;
  localparam real RESET_LEAD_NS = 0.5;

  task automatic reset_pulse(input bit core, input bit apb, input int frames_after);
    real now = $realtime;
    real release_at = release_time(now + RESET_NS);
    #(release_at - RESET_NS - now);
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
    if (core) begin
      rst_n = 1'b1;
    end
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
    return 4 * (case_pace > BURST_CYCLES ? case_pace : BURST_CYCLES) + 100000;
  endfunction

  // snapshot windows, seen from the APB side as stalled writes
  real window_end_ns;
  int  window_cycles;

  // Writes IRQ_ENABLE with its own value back to back until one stalls,
  // and returns once that write has completed, so the hold is over.
  task automatic find_snapshot(input longint timeout_cycles, output bit found);
    longint deadline = cycle + timeout_cycles;
    logic slverr;
    int waits;
    found = 0;
    while (cycle < deadline && presetn === 1'b1 && rst_n === 1'b1) begin
      u_apb.write(ADDR_IRQ_ENABLE, shadow[register_index(ADDR_IRQ_ENABLE)], slverr, waits);
      if (u_apb.last_aborted)
        return;
      if (waits > 0) begin
        found = 1;
        window_cycles = waits;
        window_end_ns = u_apb.last_done_ns;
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
    if (first == 0)
      apply_timed_writes(1);
    for (int h = first; h <= last; h++) begin
      if (h + 2 <= last)
        apply_timed_writes(h + 2);
      wait_irq($sformatf("the burst interrupt of hop %0d", h));
      burst_end_ns[h] = irq_seen_ns;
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
    while (edge_distance(release_at, clk_period / 2.0, clk_period) < 1.0
           || edge_distance(release_at, pclk_start, pclk_period) < 1.0)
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
  // count as the new stream.
  task automatic clear_through_register(input bit burst_running);
    logic [31:0] data;
    bit seen;
    longint low_cycle;
    u_beams.stop();
    u_reference.stop();
    drop_allowed = 1;
    reg_write(ADDR_IRQ_ENABLE, IRQ_READY);
    reg_write(ADDR_IRQ_STATUS, IRQ_BURST | IRQ_READY);
    reg_write(ADDR_CLEAR, 32'h1);
    if (burst_running) begin
      expect_register(ADDR_CLEAR, 32'h1, 32'hFFFF_FFFF, "clear requested during a burst");
      expect_register(ADDR_STATUS, STATUS_READY, STATUS_READY, "clear requested during a burst");
    end
    seen = 0;
    low_cycle = cycle + hop_timeout();
    while (cycle < low_cycle) begin
      reg_read(ADDR_STATUS, data);
      if (data[0] === 1'b0) begin
        seen = 1;
        break;
      end
    end
    if (!seen)
      fail("STATUS.READY never fell after the clear request");
    low_cycle = cycle;
    wait_irq("the READY interrupt after the clear");
    note($sformatf("clear: READY low for about %0d cycles", cycle - low_cycle));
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
    if (case_pace >= BURST_CYCLES && !u_output.stalled)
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
    clear_through_register(0);
    u_output.restart(frames_of(case_hops), 0, 1);
    start_streams(frames_of(case_hops), case_pace, 0, 1);
    serve_bursts(0, case_hops - 1);
    finish_outputs(frames_of(case_hops));
    if (case_pace >= BURST_CYCLES && !u_output.stalled)
      report_latency(0, case_hops - 1);
    check_freeze_limit(0, case_hops - 1);
    for (int h = 0; h < case_hops; h++)
      any_freeze |= hop_freeze[h] != 0;
    if (!any_freeze)
      fail("no channel reported a freeze after the clear");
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

    // one hop for the burst interrupt and the hop counters
    apply_case_writes();
    reg_write(ADDR_IRQ_ENABLE, IRQ_BURST);
    start_streams(frames_of(1), 0, 0, 1);
    wait_irq("the burst interrupt");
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
          @(posedge pclk);
          if (apb_sel === 1'b1 && apb_enable === 1'b1 && apb_ready !== 1'b1 && presetn === 1'b1) begin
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

  task automatic test_resets();
    bit seen;
    int hops_final;

    read_case("cfgswitch");
    load_case_data("expected_a.hex", "expected_b.hex");
    expect_choice_all(EXPECT_A);
    hops_final = case_hops < 3 ? case_hops : 3;

    start_case(5, 0, 0, 1, 0, 1);
    serve_bursts(0, 1);

    // core alone, in the middle of the burst of hop 2
    wait_cycles(INTO_BURST_CYCLES);
    note("rst_n alone in mid-traffic");
    reset_pulse(1, 0, frames_of(5));
    expect_register(ADDR_STATUS, 32'h0, STATUS_READY, "core in reset and clear");
    expect_configuration("after rst_n alone");
    expect_register(ADDR_IRQ_STATUS, 32'h0, IRQ_BURST, "after rst_n alone");
    wait_ready(20000, seen);
    if (!seen)
      fail("STATUS.READY never rose after rst_n");
    expect_register(ADDR_IRQ_STATUS, IRQ_READY, IRQ_READY, "READY rose after rst_n");
    clear_irq(IRQ_READY);
    serve_bursts(0, 1);

    // register file alone, between snapshots
    wait_cycles(INTO_BURST_CYCLES);
    note("presetn alone between snapshots");
    reset_pulse(0, 1, 0);
    reg_write(ADDR_IRQ_ENABLE, IRQ_BURST);
    expect_configuration("after presetn alone");
    expect_register(ADDR_IRQ_STATUS, 32'h0, IRQ_BURST, "after presetn alone");
    expect_register(ADDR_HOPS, 32'h0, 32'hFFFF_FFFF, "after presetn alone");
    apply_case_writes();

    // Register file alone, inside the snapshot hold of hop 3. The hold
    // follows the end of the burst of hop 2, whose interrupt the reset
    // then clears, so it is not served.
    wait_probe_start(3);
    reset_in_hold(0, 1, 0, hop_timeout());
    if (hold_hit) begin
      reg_write(ADDR_IRQ_ENABLE, IRQ_BURST);
      u_output.hop_choice[3] = EXPECT_B;
      note($sformatf("presetn inside the snapshot hold of hop 3 at %0.1f ns", hold_hit_ns));
      expect_configuration("after presetn in a snapshot");
    end
    wait_outputs(frames_of(3) + 1);
    apply_case_writes();

    // core alone, inside the snapshot hold of hop 4
    wait_probe_start(4);
    reset_in_hold(1, 0, frames_of(2), hop_timeout());
    expect_choice_all(EXPECT_A);
    if (hold_hit) begin
      note($sformatf("rst_n inside the snapshot hold of hop 4 at %0.1f ns", hold_hit_ns));
      // the stalled probe completes once the register file sees the request fall
      if (!hold_probe_done)
        fail("the write stalled by the hold did not complete after rst_n");
      else if (window_end_ns - hold_hit_ns > 20.0 * pclk_period)
        fail($sformatf("APB write still stalled %0.1f ns after rst_n", window_end_ns - hold_hit_ns));
      expect_configuration("after rst_n in a snapshot");
    end
    clear_irq(IRQ_BURST | IRQ_READY);
    serve_bursts(0, 1);

    // both together
    wait_cycles(INTO_BURST_CYCLES);
    note("rst_n and presetn together");
    reset_pulse(1, 1, frames_of(hops_final));
    expect_register(ADDR_CTRL, register_reset(0), 32'hFFFF_FFFF, "first access after both resets");
    expect_configuration("after both resets");
    apply_case_writes();
    reg_write(ADDR_IRQ_ENABLE, IRQ_BURST);
    serve_bursts(0, hops_final - 1);
    finish_outputs(frames_of(hops_final));
  endtask

  // presetn swept across the snapshot hold, one pclk cycle further each hop,
  // with every hop's output equal to set A or set B in full
  localparam int SNAPSHOT_PASSES = 2;

  task automatic test_snapshot();
    bit seen;
    bit found;
    real delta_ns = 0.0;
    int window = 0;
    int offsets [MAX_HOPS];
    int offset_count = 0;
    int sweep = 0;
    string report [$];

    read_case("cfgswitch");
    load_case_data("expected_a.hex", "expected_b.hex");

    for (int pass = 0; pass < SNAPSHOT_PASSES; pass++) begin
      expect_choice_all(EXPECT_A);

      // the last reference sample of every hop waits for the test
      ref_hold = FRAMES_PER_HOP - 1;
      if (pass == 0) begin
        start_case(case_hops, 0, 0, 1, 0, 1);
        wait_ready(20000, seen);
      end
      else begin
        clear_through_register(0);
        u_output.restart(frames_of(case_hops), 0, 1);
        start_streams(frames_of(case_hops), 0, 0, 1);
      end

      for (int h = 0; h < case_hops; h++) begin
        real input_end_ns;
        real target_ns;
        real asserted_ns = 0.0;
        bit  stalled_before = 0;
        bit  hold_over = 0;
        real hold_end_ns = 0.0;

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
          delta_ns = window_end_ns - u_reference.hop_end_ns[0];
          note($sformatf("snapshot hold of hop 0: %0d pclk cycles, ending %0.1f ns after the last reference sample",
                         window, delta_ns));

          // Offsets count pclk cycles from the end of the hold, where the
          // probe's timing is exact. Both edges of the hold come first, and
          // the middle of a long hold is thinned to fit the hops.
          for (int k = -window - 5; k <= 5; k++)
            if (k >= -3 || k <= -window + 1 || (k % 4) == 0)
              offsets[offset_count++] = k;
          if (offset_count > SNAPSHOT_PASSES * case_hops - 1)
            offset_count = SNAPSHOT_PASSES * case_hops - 1;
          continue;
        end
        if (sweep >= offset_count) begin
          ref_hold = (h + 2) * FRAMES_PER_HOP - 1;
          continue;
        end

        // release the last sample, probe, and assert presetn at the offset
        fork
          find_snapshot(hop_timeout(), hold_over);
          begin
            ref_hold = (h + 2) * FRAMES_PER_HOP - 1;
            while (u_reference.taken < (h + 1) * FRAMES_PER_HOP)
              @(u_reference.hop_taken);
            input_end_ns = u_reference.hop_end_ns[h];
            target_ns = input_end_ns + delta_ns + real'(offsets[sweep]) * pclk_period
                        + real'($urandom_range(50, 950)) / 1000.0 * pclk_period;
            while (presetn === 1'b1 && $realtime + pclk_period < target_ns) begin
              @(posedge pclk);
              if (apb_sel === 1'b1 && apb_enable === 1'b1 && apb_ready !== 1'b1)
                stalled_before = 1;
            end
            if (target_ns > $realtime)
              #(target_ns - $realtime);
            if (presetn === 1'b1 && apb_sel === 1'b1 && apb_enable === 1'b1 && apb_ready !== 1'b1)
              stalled_before = 1;
            asserted_ns = $realtime;
            hold_end_ns = window_end_ns;
            reset_pulse(0, 1, 0);
          end
        join
        reg_write(ADDR_IRQ_ENABLE, IRQ_BURST);

        // the hold was over before presetn only if the stalled probe write completed first
        if (hold_over && hold_end_ns > input_end_ns && hold_end_ns <= asserted_ns) begin
          if (asserted_ns - hold_end_ns >= 8.0 * pclk_period)
            u_output.hop_choice[h] = EXPECT_A;
          else
            u_output.hop_choice[h] = EXPECT_EITHER;
          report.push_back($sformatf("pass %0d hop %0d: offset %0d, presetn %0.1f ns after the hold ended",
                                     pass, h, offsets[sweep], asserted_ns - hold_end_ns));
        end
        else begin
          u_output.hop_choice[h] = EXPECT_B;
          if (stalled_before)
            report.push_back($sformatf("pass %0d hop %0d: offset %0d, presetn inside the hold", pass, h,
                                       offsets[sweep]));
          else
            report.push_back($sformatf("pass %0d hop %0d: offset %0d, presetn ahead of the hold", pass, h,
                                       offsets[sweep]));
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

      wait_irq($sformatf("the burst interrupt of hop %0d", case_hops - 1));
      clear_irq(IRQ_BURST);
      finish_outputs(frames_of(case_hops));
      for (int h = 0; h < case_hops; h++)
        if (u_output.hop_outcome[h] != "")
          report.push_back($sformatf("pass %0d hop %0d: output %s", pass, h, u_output.hop_outcome[h]));
    end
    ref_hold = MAX_FRAMES;
    foreach (report[i])
      note(report[i]);
  endtask

  // the reference leads by 100 samples, then after a clear the beams lead by 100 frames
  localparam int LEAD = 100;
  localparam int SHORT_HOPS = 4;

  task automatic test_lead();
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

    clear_through_register(0);
    lead = LEAD_BEAMS;
    u_output.restart(frames_of(case_hops), 0, 1);
    start_streams(frames_of(case_hops), case_pace, 0, 1);
    serve_bursts(0, case_hops - 1);
    finish_outputs(frames_of(case_hops));
    note($sformatf("beams ahead: %0d beam frames and %0d reference samples taken",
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
    clear_through_register(1);

    u_output.restart(frames_of(case_hops), 0, 1);
    start_streams(frames_of(case_hops), case_pace, 0, 1);
    serve_bursts(0, case_hops - 1);
    finish_outputs(frames_of(case_hops));
  endtask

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
    wait (clocks_ready);
    case (test_name)
      "conference": test_workload("conference");
      "virus":      test_workload("virus");
      "tone":       test_workload("tone");
      "dcnyq":      test_workload("dcnyq");
      "freeze":     test_freeze();
      "wrburst":    test_wrburst();
      "stalls":     test_stalls();
      "regs":       test_regs();
      "resets":     test_resets();
      "snapshot":   test_snapshot();
      "lead":       test_lead();
      "clear":      test_clear();
      // any other case of tests/cases runs as a plain workload
      default:      test_workload(test_name);
    endcase
    finish_run();
  end

endmodule
