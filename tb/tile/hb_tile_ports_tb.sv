`timescale 1ns / 1ps

module hb_tile_ports_tb;

  localparam longint EDGE_LIMIT = 400000;   // whole run
  localparam int     RUN_LIMIT  = 20000;    // edges from cfg_start to sts_done
  localparam int     BEAT_LIMIT = 4000;     // edges an offset beat may wait at the pins

  // CLOCK

  real    period_ns  = 0.937;
  int     high_ps;
  int     low_ps;
  logic   core_clk   = 1'b0;
  longint edge_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps  = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps);
      edge_count++;
      core_clk = 1'b1;
      #(high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  // A hang outside tick() still ends the run.
  initial begin
    #1ps;
    #((EDGE_LIMIT + 1000) * period_ns * 1ns);
    $display("ERROR: watchdog at %0t", $time);
    $display("BENCH FAIL");
    $finish;
  end

  // DEVICE UNDER TEST

  logic         rst_n            = 1'b0;
  logic         scan_en          = 1'b0;
  logic         scan_in          = 1'b0;
  logic [2:0]   cfg_tile_id      = '0;
  logic         cfg_start        = 1'b0;
  logic [9:0]   cfg_pixels       = '0;
  logic [5:0]   cfg_in_width_m1  = '0;
  logic [5:0]   cfg_in_height_m1 = '0;
  logic [5:0]   cfg_out_width_m1 = '0;
  logic [1:0]   cfg_stride_m1    = '0;
  logic [1:0]   cfg_dilation_m1  = '0;
  logic         ld_valid         = 1'b0;
  logic         ld_offset        = 1'b0;
  logic         ld_bank          = 1'b0;
  logic [1:0]   ld_lane          = '0;
  logic [7:0]   ld_waddr         = '0;
  logic [255:0] ld_data          = '0;
  logic [3:0]   xreq_credit      = '0;
  logic [3:0]   xrsp_valid       = '0;
  logic [255:0] xrsp_data        = '0;
  logic [1:0]   bank_req_valid   = '0;
  logic [15:0]  bank_req_addr    = '0;
  logic         smp_ready        = 1'b0;
  wire          scan_out;
  wire          sts_done;
  wire  [4:0]   sts_round_trip;
  wire          ld_ready;
  wire  [3:0]   xreq_valid;
  wire  [39:0]  xreq_addr;
  wire  [127:0] bank_rdata;
  wire          smp_valid;
  wire  [63:0]  smp_data;

  hb_tile dut (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .cfg_tile_id      (cfg_tile_id),
    .cfg_start        (cfg_start),
    .cfg_pixels       (cfg_pixels),
    .cfg_in_width_m1  (cfg_in_width_m1),
    .cfg_in_height_m1 (cfg_in_height_m1),
    .cfg_out_width_m1 (cfg_out_width_m1),
    .cfg_stride_m1    (cfg_stride_m1),
    .cfg_dilation_m1  (cfg_dilation_m1),
    .sts_done         (sts_done),
    .sts_round_trip   (sts_round_trip),
    .ld_valid         (ld_valid),
    .ld_ready         (ld_ready),
    .ld_offset        (ld_offset),
    .ld_bank          (ld_bank),
    .ld_lane          (ld_lane),
    .ld_waddr         (ld_waddr),
    .ld_data          (ld_data),
    .xreq_valid       (xreq_valid),
    .xreq_addr        (xreq_addr),
    .xreq_credit      (xreq_credit),
    .xrsp_valid       (xrsp_valid),
    .xrsp_data        (xrsp_data),
    .bank_req_valid   (bank_req_valid),
    .bank_req_addr    (bank_req_addr),
    .bank_rdata       (bank_rdata),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_data         (smp_data)
  );

  // CHECK STATE

  int errors = 0;

  function automatic void report_error(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR edge %0d: %s", edge_count, message);
  endfunction

  // BANK SHADOW

  typedef struct {
    longint      due;
    bit          bank;
    bit [7:0]    address;
  } bank_read_t;

  bit [63:0]  shadow  [2][256];
  bit         written [2][256];
  string      origin  [2][256];
  int         tag     [2][256];    // edges after the last offset beat, or -1
  bank_read_t pending_reads[$];
  int         writes_checked = 0;
  int         writes_wrong   = 0;
  int         wrong_tags[$];

  // SAMPLE SINK

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  int         ready_mode    = READY_HIGH;
  int         samples       = 0;
  int         samples_due   = 0;
  bit         run_active    = 1'b0;
  longint     run_start     = 0;
  bit         last_offered  = 1'b0;
  bit         last_ready    = 1'b0;
  logic [63:0] last_data;

  // CROSSBAR MODEL
  // Without stalls the credit leaves two edges after the request's launch and the response four
  // edges later, as in the top's crossbar with no other traffic, so every read takes 7 cycles.

  longint request_landed [4][$];
  longint response_due   [4][$];
  int     requests_sent  [4];
  int     credits_given  [4];
  int     stall_percent = 0;

  task automatic step_crossbar();
    for (int g = 0; g < 4; g++) begin
      if (xreq_valid[g] === 1'b1) begin
        requests_sent[g]++;
        if (requests_sent[g] - credits_given[g] > 4)
          report_error($sformatf("group %0d request sent without a credit (%0d in the queue)",
                                 g, requests_sent[g] - credits_given[g]));
        request_landed[g].push_back(edge_count + 1);
      end else if (xreq_valid[g] !== 1'b0) begin
        report_error($sformatf("xreq_valid[%0d] is %b", g, xreq_valid[g]));
      end

      xrsp_valid[g] = 1'b0;
      if (response_due[g].size() != 0 && response_due[g][0] == edge_count) begin
        void'(response_due[g].pop_front());
        xrsp_valid[g] = 1'b1;
      end
      xrsp_data[64*g +: 64] = {$urandom, $urandom};

      xreq_credit[g] = 1'b0;
      if (request_landed[g].size() != 0 && request_landed[g][0] < edge_count
          && $urandom_range(99) >= stall_percent) begin
        void'(request_landed[g].pop_front());
        xreq_credit[g] = 1'b1;
        credits_given[g]++;
        response_due[g].push_back(edge_count + 4);
      end
    end
  endtask

  task automatic step_samples();
    if (last_offered && !last_ready && (smp_valid !== 1'b1 || smp_data !== last_data))
      report_error("sample withdrawn or changed before its transfer");

    case (ready_mode)
      READY_LOW:    smp_ready = 1'b0;
      READY_RANDOM: smp_ready = $urandom_range(2) != 0;
      default:      smp_ready = 1'b1;
    endcase

    if (smp_valid === 1'b1 && smp_ready) begin
      samples++;
      if (!run_active || samples > samples_due)
        report_error($sformatf("sample %0d beyond the run's %0d", samples, samples_due));
    end
    last_offered = smp_valid === 1'b1;
    last_ready   = smp_ready;
    last_data    = smp_data;

    if (run_active && edge_count >= run_start + 2 && sts_done !== 1'b0 && samples != samples_due)
      report_error($sformatf("sts_done is %b after %0d of %0d samples", sts_done, samples, samples_due));
  endtask

  task automatic step_bank_reads();
    while (pending_reads.size() != 0 && pending_reads[0].due == edge_count) begin
      bank_read_t  read = pending_reads.pop_front();
      logic [63:0] data = bank_rdata[64*read.bank +: 64];
      writes_checked++;
      if (data !== shadow[read.bank][read.address]) begin
        writes_wrong++;
        if (tag[read.bank][read.address] >= 0)
          wrong_tags.push_back(tag[read.bank][read.address]);
        report_error($sformatf("bank %0d word 0x%02h: expected %016h, read %016h (%s)",
                               read.bank, read.address, shadow[read.bank][read.address], data,
                               origin[read.bank][read.address]));
      end
    end
  endtask

  // One step per falling edge, while every output of the tile is stable. Inputs driven after
  // tick() returns are sampled at the next rising edge.
  task automatic tick();
    @(negedge core_clk);
    if (edge_count > EDGE_LIMIT) begin
      $display("ERROR edge %0d: watchdog", edge_count);
      $display("BENCH FAIL");
      $finish;
    end
    step_samples();
    step_crossbar();
    step_bank_reads();
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // LOAD PORT

  task automatic load_idle();
    ld_valid  = 1'b0;
    ld_offset = $urandom_range(1);
    ld_bank   = $urandom_range(1);
    ld_lane   = $urandom_range(3);
    ld_waddr  = $urandom_range(255);
    for (int w = 0; w < 8; w++)
      ld_data[32*w +: 32] = $urandom;
  endtask

  function automatic logic [31:0] random_tap();
    logic [11:0] dx = $urandom_range(1) ? 12'($signed($urandom_range(64)) - 32) : 12'($urandom);
    logic [11:0] dy = $urandom_range(1) ? 12'($signed($urandom_range(64)) - 32) : 12'($urandom);
    return {8'($urandom), dy, dx};
  endfunction

  // Holds the beat at the pins until ld_ready, and returns the edge of its transfer.
  task automatic send_offset_beat(output longint transfer);
    ld_valid  = 1'b1;
    ld_offset = 1'b1;
    ld_bank   = $urandom_range(1);
    ld_lane   = $urandom_range(3);
    ld_waddr  = $urandom_range(255);
    for (int w = 0; w < 8; w++)
      ld_data[32*w +: 32] = random_tap();
    for (int wait_edges = 0; ld_ready !== 1'b1; wait_edges++) begin
      if (wait_edges == BEAT_LIMIT) begin
        report_error("offset beat never taken");
        $display("BENCH FAIL");
        $finish;
      end
      tick();
    end
    transfer = edge_count + 1;
    tick();
    load_idle();
  endtask

  // Drives a bank write for the next edge without waiting for it.
  task automatic offer_bank_write(bit bank, bit [7:0] address, bit [1:0] lane, string note,
                                  int delay = -1);
    logic [63:0] word = {$urandom, $urandom};
    load_idle();
    ld_valid  = 1'b1;
    ld_offset = 1'b0;
    ld_bank   = bank;
    ld_lane   = lane;
    ld_waddr  = address;
    ld_data[64*lane +: 64] = word;
    shadow[bank][address]  = word;
    written[bank][address] = 1'b1;
    origin[bank][address]  = $sformatf("lane %0d written at edge %0d, %s", lane, edge_count + 1, note);
    tag[bank][address]     = delay;
  endtask

  task automatic send_bank_write(bit bank, bit [7:0] address, bit [1:0] lane, string note,
                                 int delay = -1);
    offer_bank_write(bank, address, lane, note, delay);
    tick();
    load_idle();
  endtask

  // A word not yet written since the last read-back, so that every write is read back.
  task automatic send_random_bank_write(string note);
    bit [8:0] word;
    do
      word = 9'($urandom);
    while (written[word[8]][word[7:0]]);
    send_bank_write(word[8], word[7:0], $urandom_range(3), note);
  endtask

  // BANK READ-BACK

  // One word per cycle. Data of a read launched after edge e is judged after edge e+3.
  task automatic read_back();
    for (int bank = 0; bank < 2; bank++)
      for (int address = 0; address < 256; address++)
        if (written[bank][address]) begin
          bank_req_valid = 2'b01 << bank;
          bank_req_addr  = 16'($urandom);
          bank_req_addr[8*bank +: 8] = address;
          pending_reads.push_back('{due: edge_count + 3, bank: bank, address: address});
          written[bank][address] = 1'b0;
          tick();
        end
    bank_req_valid = 2'b00;
    ticks(4);
    if (pending_reads.size() != 0)
      report_error("bank reads left unchecked");
  endtask

  // 2 3 4 7 as "2-4 7"
  function automatic string ranges(int values[$]);
    string text = "";
    int    low;
    values = values.unique();
    values.sort();
    for (int i = 0; i < values.size(); i++) begin
      if (i == 0 || values[i] != values[i-1] + 1)
        low = values[i];
      if (i == values.size() - 1 || values[i+1] != values[i] + 1)
        text = {text, (text == "") ? "" : " ",
                (low == values[i]) ? $sformatf("%0d", low) : $sformatf("%0d-%0d", low, values[i])};
    end
    return text;
  endfunction

  // RUNS

  task automatic start_run(int pixels);
    cfg_tile_id      = $urandom_range(7);
    cfg_pixels       = pixels;
    cfg_in_width_m1  = $urandom_range(63);
    cfg_in_height_m1 = $urandom_range(63);
    cfg_out_width_m1 = $urandom_range(63);
    cfg_stride_m1    = $urandom_range(3);
    cfg_dilation_m1  = $urandom_range(3);
    cfg_start        = 1'b1;
    samples          = 0;
    samples_due      = 9 * pixels;
    run_start        = edge_count;
    run_active       = 1'b1;
    tick();
    cfg_start = 1'b0;
  endtask

  task automatic finish_run();
    if (ready_mode == READY_LOW)
      ready_mode = READY_HIGH;
    while (edge_count < run_start + 4 || sts_done !== 1'b1) begin
      if (edge_count > run_start + RUN_LIMIT) begin
        report_error($sformatf("no sts_done after %0d edges, %0d of %0d samples",
                               RUN_LIMIT, samples, samples_due));
        $display("BENCH FAIL");
        $finish;
      end
      tick();
    end
    if (samples != samples_due)
      report_error($sformatf("run ended with %0d samples, expected %0d", samples, samples_due));
    if (stall_percent == 0 && sts_round_trip !== 5'd7)
      report_error($sformatf("sts_round_trip is %0d with every read answered in 7 cycles", sts_round_trip));
    run_active     = 1'b0;
    samples_total += samples;
    ticks(3);
    if (smp_valid !== 1'b0)
      report_error("smp_valid after the run's end");
  endtask

  // P pixels need ceil(9P / 8) beats of four words.
  function automatic int beats_for(int pixels);
    return (9 * pixels + 7) / 8;
  endfunction

  // The first beat is offered for edge c+3, each later one gap edges after the previous transfer.
  task automatic send_offsets(int pixels, int gap, output longint first, output longint last);
    longint transfer;
    while (edge_count < run_start + 2)
      tick();
    for (int beat = 0; beat < beats_for(pixels); beat++) begin
      if (beat > 0)
        ticks(gap - 1);
      send_offset_beat(transfer);
      if (beat == 0)
        first = transfer;
    end
    last = transfer;
  endtask

  task automatic reset_tile();
    rst_n = 1'b0;
    load_idle();
    ticks(6);
    rst_n = 1'b1;
    ticks(4);
    for (int g = 0; g < 4; g++) begin
      request_landed[g].delete();
      response_due[g].delete();
      requests_sent[g] = 0;
      credits_given[g] = 0;
    end
  endtask

  // CASES

  string case_name;
  int    case_checked;
  int    case_wrong;
  int    case_samples;
  int    samples_total = 0;

  task automatic begin_case(string name);
    case_name    = name;
    case_checked = writes_checked;
    case_wrong   = writes_wrong;
    case_samples = samples_total;
    ready_mode   = READY_HIGH;
    $display("CASE %s", name);
  endtask

  task automatic end_case();
    $display("CASE %s: %0d bank writes read back, %0d wrong, %0d samples", case_name,
             writes_checked - case_checked, writes_wrong - case_wrong, samples_total - case_samples);
  endtask

  // P = 1, beats at c+3 and c+6 and a bank write at c+8, while both buffer entries hold offset
  // beats. Beat 1 is offered from c+5 and waits a cycle, because ld_ready is low at the second
  // edge after a beat enters an empty buffer.
  task automatic case_full_buffer();
    longint first;
    longint last;
    begin_case("full_buffer");
    stall_percent = 0;
    start_run(1);
    send_offsets(1, 2, first, last);
    if (first != run_start + 3 || last != run_start + 6)
      report_error($sformatf("offset beats at c+%0d and c+%0d, expected c+3 and c+6",
                             first - run_start, last - run_start));
    tick();
    send_bank_write(1'b1, 8'h5a, 2'd2, "P=1, c+8 after beats at c+3 and c+6");
    finish_run();
    read_back();
    end_case();
  endtask

  // One bank write per run, 1 to 10 edges after the last offset beat. Edge 0 is the beat's own,
  // which cannot carry a bank write.
  task automatic case_sweep();
    longint first;
    longint last;
    begin_case("sweep");
    stall_percent = 0;
    for (int gap = 2; gap >= 1; gap--)
      for (int pixels = 1; pixels <= 4; pixels++) begin
        wrong_tags.delete();
        for (int delay = 1; delay <= 10; delay++)
          for (int target = 0; target < 8; target++) begin
            start_run(pixels);
            send_offsets(pixels, gap, first, last);
            while (edge_count < last + delay - 1)
              tick();
            send_bank_write(target[0], $urandom_range(255), target[2:1],
                            $sformatf("P=%0d, beats every %0d edges, %0d edges after the last beat",
                                      pixels, gap, delay),
                            delay);
            finish_run();
            read_back();
          end
        if (wrong_tags.size() != 0)
          $display("SWEEP P=%0d beats every %0d edges: %0d of 80 bank writes wrong, at edges after the last beat %s",
                   pixels, gap, wrong_tags.size(), ranges(wrong_tags));
      end
    end_case();
  endtask

  // Bank writes while idle, in the same cycle as cfg_start, before the first offset beat, between
  // beats, long after the last one and after the run.
  task automatic case_around_run();
    int     run_pixels[6] = '{1, 2, 3, 4, 13, 40};
    longint transfer;
    begin_case("around_run");
    stall_percent = 30;
    repeat (16)
      send_random_bank_write("idle");
    read_back();
    foreach (run_pixels[i]) begin
      int pixels = run_pixels[i];
      offer_bank_write($urandom_range(1), $urandom_range(255), $urandom_range(3),
                       $sformatf("P=%0d, with cfg_start", pixels));
      start_run(pixels);
      load_idle();
      repeat (2)
        send_random_bank_write($sformatf("P=%0d, c+%0d before the first offset beat", pixels,
                                         edge_count + 1 - run_start));
      for (int beat = 0; beat < beats_for(pixels); beat++) begin
        send_offset_beat(transfer);
        send_random_bank_write($sformatf("P=%0d, after offset beat %0d", pixels, beat));
      end
      ticks(8 + 9 * pixels);
      if (sts_done !== 1'b1)
        send_random_bank_write($sformatf("P=%0d, %0d edges after the last beat", pixels,
                                         edge_count + 1 - transfer));
      finish_run();
      repeat (4)
        send_random_bank_write($sformatf("P=%0d, after sts_done", pixels));
      read_back();
    end
    end_case();
  endtask

  // A long run with smp_ready low. Its last beats wait in the tile for the first half of the
  // offset SRAM, which is not read out while samples are held, and bank writes land meanwhile.
  task automatic case_held(int pixels, int gap, int ready_after);
    longint first;
    longint last;
    begin_case($sformatf("held P=%0d, beats every %0d edges", pixels, gap));
    stall_percent = 0;
    ready_mode    = READY_LOW;
    start_run(pixels);
    send_offsets(pixels, gap, first, last);
    for (int delay = 1; delay <= ready_after; delay++) begin
      bit [8:0] word = 9'(delay * 5);
      while (edge_count < last + delay - 1)
        tick();
      send_bank_write(word[0], word[8:1], 2'(delay),
                      $sformatf("P=%0d, smp_ready low, %0d edges after the last beat", pixels, delay),
                      delay);
    end
    if (samples != 0)
      report_error("samples taken while smp_ready was low");
    finish_run();
    wrong_tags.delete();
    read_back();
    if (wrong_tags.size() != 0)
      $display("HELD P=%0d: %0d of %0d bank writes wrong, at edges after the last beat %s",
               pixels, wrong_tags.size(), ready_after, ranges(wrong_tags));
    end_case();
  endtask

  task automatic case_held_random();
    longint first;
    longint last;
    begin_case("held_random");
    stall_percent = 30;
    ready_mode    = READY_RANDOM;
    start_run(58);
    send_offsets(58, 1, first, last);
    for (int write = 0; write < 40; write++) begin
      ticks($urandom_range(6));
      send_random_bank_write($sformatf("P=58, random smp_ready, about %0d edges after the last beat",
                                       edge_count + 1 - last));
    end
    finish_run();
    read_back();
    end_case();
  endtask

  // MAIN

  string test_name = "all";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    load_idle();
    reset_tile();

    if (test_name == "bank_writes" || test_name == "all") begin
      case_full_buffer();
      case_sweep();
      case_around_run();
    end
    if (test_name == "held" || test_name == "all") begin
      case_held(57, 1, 100);
      case_held(58, 1, 100);
      case_held(58, 2, 100);
      case_held_random();
    end
    if (test_name != "bank_writes" && test_name != "held" && test_name != "all")
      report_error($sformatf("unknown test %s", test_name));

    $display("edges %0d, read requests %0d, errors %0d", edge_count,
             requests_sent[0] + requests_sent[1] + requests_sent[2] + requests_sent[3], errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
