`timescale 1ns / 1ps

interface hb_dce_pins;
  logic         core_clk      = 1'b0;
  logic         axi_phase     = 1'b0;
  bit           fabric_edge   = 1'b0;   // the last core edge was a fabric AXI edge too
  longint       cycle         = 0;      // core edges so far
  longint       fabric_cycle  = 0;      // fabric AXI edges so far
  int           ticks         = 0;      // bench steps, one after each falling edge
  logic         core_rst_n    = 1'b0;
  logic         axi_rst_n     = 1'b0;
  logic         s_axi_awvalid = 1'b0;
  logic [7:0]   s_axi_awaddr  = '0;
  logic         s_axi_wvalid  = 1'b0;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  logic         s_axi_bready  = 1'b0;
  logic         s_axi_arvalid = 1'b0;
  logic [7:0]   s_axi_araddr  = '0;
  logic         s_axi_rready  = 1'b0;
  logic         ld_valid      = 1'b0;
  logic [10:0]  ld_addr       = '0;
  logic [255:0] ld_data       = '0;
  logic [7:0]   smp_ready     = '0;
  logic         scan_en       = 1'b0;
  logic [7:0]   scan_in       = '0;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         ld_ready;
  logic [7:0]   smp_valid;
  logic [511:0] smp_data;
  logic [7:0]   scan_out;
endinterface

package hb_dce_tb_pkg;

  // REGISTER MAP

  localparam logic [7:0] CTRL       = 8'h00;
  localparam logic [7:0] STATUS     = 8'h04;
  localparam logic [7:0] IRQ_ENABLE = 8'h08;
  localparam logic [7:0] IN_SIZE    = 8'h0C;
  localparam logic [7:0] OUT_SIZE   = 8'h10;
  localparam logic [7:0] STEP       = 8'h14;
  localparam logic [7:0] ROUND_TRIP = 8'h20;

  localparam logic [31:0] ARMED          = 32'h01;
  localparam logic [31:0] ACTIVE         = 32'h02;
  localparam logic [31:0] DONE           = 32'h04;
  localparam logic [31:0] START_REJECTED = 32'h08;
  localparam logic [31:0] START_DROPPED  = 32'h10;
  localparam logic [31:0] CORE_RESET     = 32'h20;

  localparam logic [31:0] SIZE_MASK = 32'h003F_003F;
  localparam logic [31:0] STEP_MASK = 32'h0000_0303;
  localparam logic [31:0] IRQ_MASK  = 32'h0000_0003;

  localparam logic [1:0] OKAY        = 2'b00;
  localparam logic [1:0] SLVERR      = 2'b10;
  localparam logic [1:0] NO_RESPONSE = 2'b01;   // never returned by an AXI4-Lite slave

  // BENCH CONSTANTS

  localparam int AXI_TIMEOUT    = 64;     // fabric cycles per handshake
  localparam int STALL_LIMIT    = 4000;   // core cycles without a sample
  localparam int MAX_CASE_BEATS = 4608;
  localparam int MAX_SAMPLES    = 36864;

  localparam int CLASS_FRACTIONAL = 0;
  localparam int CLASS_INTEGER    = 1;
  localparam int CLASS_SHARED     = 2;

  localparam int ORDER_ROTATING   = 0;
  localparam int ORDER_SEQUENTIAL = 1;
  localparam int ORDER_REVERSED   = 2;
  localparam int ORDER_SHUFFLED   = 3;

  typedef struct {
    int width;
    int height;
    int out_width;
    int out_height;
    int stride;
    int dilation;
  } geometry_t;

  typedef struct {
    logic [10:0]  address;
    logic [255:0] data;
  } beat_t;

  typedef struct {
    logic [63:0] value;
    int          run;
    int          tap;
    int          x0;
    int          y0;
    int          fx;
    int          fy;
    int          modulation;
  } expectation_t;

  class hb_dce_bench;

    virtual hb_dce_pins port;

    // BENCH STATE

    string  test_name   = "workload";
    int     errors      = 0;
    longint cycle_limit = 100000;

    logic [63:0] image [64][64];   // bank contents as loaded, [y][x]

    beat_t  load_queue [$];
    int     load_gap_percent = 0;
    bit     load_hold        = 1'b0;
    bit     idle_junk        = 1'b0;
    int     offset_beats_accepted = 0;
    int     bank_beats_accepted   = 0;
    longint bank_accept_cycle [1024];
    longint last_load_cycle = 0;

    expectation_t expected [8][$];
    logic [63:0]  received [8][$];
    bit           capture_samples = 1'b0;
    int           ready_percent [8];
    longint       ready_hold_until [8];
    longint       samples_received = 0;

    longint first_offset_cycle = -1;
    longint last_sample_cycle  = -1;
    longint first_sample_cycle = -1;
    longint window_samples     = 0;

    geometry_t   geometry;
    logic [31:0] taps [8][$];
    int          class_count [3];
    int          run_number = 0;

    // EDGE MONITOR STATE

    logic         seen_ld_ready  = 1'b0;
    logic [7:0]   seen_smp_valid = '0;
    logic [511:0] seen_smp_data  = '0;
    logic         seen_awready   = 1'b0;
    logic         seen_wready    = 1'b0;
    logic         seen_bvalid    = 1'b0;
    logic [1:0]   seen_bresp     = '0;
    logic         seen_arready   = 1'b0;
    logic         seen_rvalid    = 1'b0;
    logic [31:0]  seen_rdata     = '0;
    logic [1:0]   seen_rresp     = '0;
    logic         seen_irq       = 1'b0;

    logic [3:0] core_reset_history = 4'b1111;   // [0] sampled at the last core edge
    logic [2:0] axi_reset_history  = 3'b111;   // [0] sampled at the last fabric edge
    bit     core_in_reset    = 1'b0;
    bit     axi_in_reset     = 1'b0;
    bit     core_reset_acted = 1'b0;
    bit     axi_reset_acted  = 1'b0;
    longint core_reset_start_cycle = 0;
    longint core_reset_end_cycle   = 0;
    longint axi_release_fabric_cycle = 0;

    bit         ld_fire = 1'b0;
    bit [7:0]   smp_fire = '0;
    bit         aw_fire = 1'b0;
    bit         w_fire  = 1'b0;
    bit         b_fire  = 1'b0;
    bit         ar_fire = 1'b0;
    bit         r_fire  = 1'b0;
    logic [1:0] b_response = '0;
    logic [1:0] r_response = '0;
    logic [31:0] r_data    = '0;
    longint     aw_fire_fabric_cycle = 0;
    longint     w_fire_fabric_cycle  = 0;
    longint     ar_fire_fabric_cycle = 0;

    int     aw_count = 0;
    int     w_count  = 0;
    int     b_count  = 0;
    int     ar_count = 0;
    int     r_count  = 0;
    bit     write_address_seen = 1'b0;
    bit     write_data_seen    = 1'b0;
    logic [7:0]  write_address = '0;
    logic [31:0] write_data    = '0;
    logic [3:0]  write_strobe  = '0;
    longint start_write_cycle  = -1;
    int     starts_written     = 0;
    int     irq_rises          = 0;
    longint axi_transfers      = 0;
    bit     axi_abort          = 1'b0;

    // REPORTING

    function void report_error(string message);
      errors++;
      $display("ERROR %s cycle %0d (%0t): %s", test_name, port.cycle, $realtime, message);
      if (errors >= 40) begin
        $display("too many errors");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function void section(string name);
      $display("%s: %s", test_name, name);
    endfunction

    function string register_name(logic [7:0] address);
      case (address)
        CTRL:       return "CTRL";
        STATUS:     return "STATUS";
        IRQ_ENABLE: return "IRQ_ENABLE";
        IN_SIZE:    return "IN_SIZE";
        OUT_SIZE:   return "OUT_SIZE";
        STEP:       return "STEP";
        default:
          if (address >= ROUND_TRIP && address < ROUND_TRIP + 32 && address[1:0] == 2'b00)
            return $sformatf("ROUND_TRIP_%0d", (address - ROUND_TRIP) / 4);
          else
            return $sformatf("address %02h", address);
      endcase
    endfunction

    // EDGE MONITOR
    // Every output of the block comes from a register, so the value seen mid-cycle is the value at the
    // next edge. A transfer at the edge just passed is judged from the previous snapshot.

    function void check_sample(int t, logic [63:0] data);
      expectation_t e;
      samples_received++;
      window_samples++;
      last_sample_cycle = port.cycle;
      if (first_sample_cycle < 0)
        first_sample_cycle = port.cycle;
      if (capture_samples)
        received[t].push_back(data);
      if (expected[t].size() == 0) begin
        report_error($sformatf("smp_data[%0d]: unexpected sample %h", t, data));
        return;
      end
      e = expected[t].pop_front();
      if (data !== e.value)
        report_error($sformatf("run %0d smp_data[%0d] tap %0d (pixel %0d, k %0d) at x %0d+%0d/16 y %0d+%0d/16 m %0d: expected %h, got %h",
                               e.run, t, e.tap, t + 8 * (e.tap / 9), e.tap % 9, e.x0, e.fx, e.y0, e.fy, e.modulation,
                               e.value, data));
    endfunction

    function void record_load_transfer();
      beat_t beat;
      if (load_queue.size() == 0) begin
        report_error("load port transfer with no beat queued");
        return;
      end
      beat = load_queue.pop_front();
      last_load_cycle = port.cycle;
      if (beat.address[10]) begin
        offset_beats_accepted++;
        if (first_offset_cycle < 0)
          first_offset_cycle = port.cycle;
      end else begin
        bank_beats_accepted++;
        bank_accept_cycle[beat.address[9:0]] = port.cycle;
      end
    endfunction

    function void flush_after_core_reset();
      for (int t = 0; t < 8; t++)
        expected[t].delete();
      load_queue.delete();
      port.ld_valid = 1'b0;
    endfunction

    function void monitor_core_edge();
      bit was_in_reset = core_in_reset;

      core_reset_history = {core_reset_history[2:0], port.core_rst_n};
      core_in_reset = !core_reset_history[3];

      // outputs seen before the first reset has acted are not judged
      if (!core_reset_acted) begin
        core_reset_acted = core_in_reset;
        if (core_in_reset)
          flush_after_core_reset();
        return;
      end

      // transfers at this edge
      ld_fire = port.ld_valid && seen_ld_ready;
      if (ld_fire)
        record_load_transfer();
      for (int t = 0; t < 8; t++) begin
        smp_fire[t] = seen_smp_valid[t] && port.smp_ready[t];
        if (smp_fire[t])
          check_sample(t, seen_smp_data[64*t +: 64]);
      end

      // reset entry and exit
      if (core_in_reset && !was_in_reset) begin
        core_reset_start_cycle = port.cycle;
        flush_after_core_reset();
      end
      if (!core_in_reset && was_in_reset)
        core_reset_end_cycle = port.cycle;

      // ports in reset
      if (core_in_reset && (port.ld_ready !== 1'b0 || port.smp_valid !== 8'd0))
        report_error($sformatf("core port active in reset: ld_ready %b smp_valid %b", port.ld_ready, port.smp_valid));

      // held samples
      for (int t = 0; t < 8; t++)
        if (seen_smp_valid[t] && !smp_fire[t] && !core_in_reset)
          if (port.smp_valid[t] !== 1'b1 || port.smp_data[64*t +: 64] !== seen_smp_data[64*t +: 64])
            report_error($sformatf("smp_valid[%0d] sample changed before its transfer: %h to %b/%h",
                                   t, seen_smp_data[64*t +: 64], port.smp_valid[t], port.smp_data[64*t +: 64]));
    endfunction

    function void note_write_parts();
      if (aw_fire) begin
        write_address_seen = 1'b1;
        write_address = port.s_axi_awaddr;
      end
      if (w_fire) begin
        write_data_seen = 1'b1;
        write_data   = port.s_axi_wdata;
        write_strobe = port.s_axi_wstrb;
      end
      if (write_address_seen && write_data_seen) begin
        if (write_address == CTRL && write_strobe[0] && write_data[0]) begin
          start_write_cycle = port.cycle;
          starts_written++;
        end
        write_address_seen = 1'b0;
        write_data_seen    = 1'b0;
      end
    endfunction

    function void monitor_fabric_edge();
      axi_reset_history = {axi_reset_history[1:0], port.axi_rst_n};
      axi_in_reset = !axi_reset_history[2];
      if (axi_reset_history[1:0] == 2'b01)
        axi_release_fabric_cycle = port.fabric_cycle;
      if (!axi_reset_acted) begin
        axi_reset_acted = axi_in_reset;
        return;
      end

      // transfers at this edge
      aw_fire = port.s_axi_awvalid && seen_awready;
      w_fire  = port.s_axi_wvalid  && seen_wready;
      b_fire  = seen_bvalid   && port.s_axi_bready;
      ar_fire = port.s_axi_arvalid && seen_arready;
      r_fire  = seen_rvalid   && port.s_axi_rready;
      b_response = seen_bresp;
      r_response = seen_rresp;
      r_data     = seen_rdata;
      if (aw_fire) begin aw_count++; aw_fire_fabric_cycle = port.fabric_cycle; end
      if (w_fire)  begin w_count++;  w_fire_fabric_cycle  = port.fabric_cycle; end
      if (ar_fire) begin ar_count++; ar_fire_fabric_cycle = port.fabric_cycle; end
      if (b_fire)  b_count++;
      if (r_fire)  r_count++;
      if (aw_fire || w_fire || b_fire || ar_fire || r_fire)
        axi_transfers++;
      note_write_parts();

      if (aw_count - b_count > 1 || w_count - b_count > 1)
        report_error("write accepted before the previous write response was taken");
      if (ar_count - r_count > 1)
        report_error("read address accepted before the previous read data was taken");

      // responses
      if (!seen_bvalid && port.s_axi_bvalid && !axi_in_reset && !(aw_count > b_count && w_count > b_count))
        report_error("bvalid without a write");
      if (!seen_rvalid && port.s_axi_rvalid && !axi_in_reset && !(ar_count > r_count))
        report_error("rvalid without a read");
      if (seen_bvalid && !b_fire && !axi_in_reset && (port.s_axi_bvalid !== 1'b1 || port.s_axi_bresp !== seen_bresp))
        report_error("write response withdrawn or changed before bready");
      if (seen_rvalid && !r_fire && !axi_in_reset &&
          (port.s_axi_rvalid !== 1'b1 || port.s_axi_rdata !== seen_rdata || port.s_axi_rresp !== seen_rresp))
        report_error("read data withdrawn or changed before rready");

      // ports in reset
      if (axi_in_reset) begin
        if (port.s_axi_awready !== 1'b0 || port.s_axi_wready !== 1'b0 || port.s_axi_arready !== 1'b0 ||
            port.s_axi_bvalid !== 1'b0 || port.s_axi_rvalid !== 1'b0 || port.irq !== 1'b0)
          report_error($sformatf("AXI port active in reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                                 port.s_axi_awready, port.s_axi_wready, port.s_axi_arready, port.s_axi_bvalid, port.s_axi_rvalid, port.irq));
        aw_count = 0;
        w_count  = 0;
        b_count  = 0;
        ar_count = 0;
        r_count  = 0;
        write_address_seen = 1'b0;
        write_data_seen    = 1'b0;
      end

      if (!seen_irq && port.irq === 1'b1)
        irq_rises++;
    endfunction

    function void check_axi_outputs_held();
      if (!axi_reset_acted)
        return;
      if (port.s_axi_awready !== seen_awready || port.s_axi_wready !== seen_wready ||
          port.s_axi_bvalid !== seen_bvalid || port.s_axi_bresp !== seen_bresp ||
          port.s_axi_arready !== seen_arready || port.s_axi_rvalid !== seen_rvalid ||
          port.s_axi_rdata !== seen_rdata || port.s_axi_rresp !== seen_rresp || port.irq !== seen_irq)
        report_error("AXI output or irq changed at a core edge that is not a fabric AXI edge");
    endfunction

    function void take_snapshot();
      seen_ld_ready  = port.ld_ready;
      seen_smp_valid = port.smp_valid;
      seen_smp_data  = port.smp_data;
      seen_awready   = port.s_axi_awready;
      seen_wready    = port.s_axi_wready;
      seen_bvalid    = port.s_axi_bvalid;
      seen_bresp     = port.s_axi_bresp;
      seen_arready   = port.s_axi_arready;
      seen_rvalid    = port.s_axi_rvalid;
      seen_rdata     = port.s_axi_rdata;
      seen_rresp     = port.s_axi_rresp;
      seen_irq       = port.irq;
    endfunction

    // LOAD PRODUCER AND SAMPLE SINKS

    function logic [255:0] random_wide();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = $urandom;
      return value;
    endfunction

    function void drive_load_port();
      if (port.ld_valid && !ld_fire)
        return;
      if (load_queue.size() > 0 && !load_hold && $urandom_range(99) >= load_gap_percent) begin
        port.ld_valid = 1'b1;
        port.ld_addr  = load_queue[0].address;
        port.ld_data  = load_queue[0].data;
      end else begin
        port.ld_valid = 1'b0;
        if (idle_junk) begin
          port.ld_addr = 11'($urandom);
          port.ld_data = random_wide();
        end
      end
    endfunction

    function void drive_sample_ready();
      for (int t = 0; t < 8; t++)
        port.smp_ready[t] = (port.cycle >= ready_hold_until[t]) && ($urandom_range(99) < ready_percent[t]);
    endfunction

    function void on_tick();
      monitor_core_edge();
      if (port.fabric_edge)
        monitor_fabric_edge();
      else
        check_axi_outputs_held();
      take_snapshot();
      drive_load_port();
      drive_sample_ready();
      port.axi_phase = ~port.axi_phase;
      if (port.cycle > cycle_limit) begin
        report_error($sformatf("watchdog: the test did not end within %0d cycles", cycle_limit));
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // CYCLE STEPS

    task step(int count = 1);
      repeat (count) @(port.ticks);
    endtask

    task fabric_step();
      do @(port.ticks); while (!port.fabric_edge);
    endtask

    task step_to_phase(bit after_fabric_edge);
      do @(port.ticks); while (port.fabric_edge != after_fabric_edge);
    endtask

    // AXI4-LITE MASTER
    // Runs on the fabric clock and changes its outputs half a core cycle after each fabric edge.

    task axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response,
                             input int address_delay = 0, input int data_delay = 0, input int response_delay = 0,
                             input bit address_sent = 1'b0);
      bit address_done = address_sent;
      bit data_done    = 1'b0;
      int waited       = 0;
      int limit        = AXI_TIMEOUT + address_delay + data_delay + response_delay;

      response = NO_RESPONSE;
      fabric_step();

      // address and data
      while (!(address_done && data_done)) begin
        if (axi_abort) begin
          port.s_axi_awvalid = 1'b0;
          port.s_axi_wvalid  = 1'b0;
          return;
        end
        port.s_axi_awvalid = !address_done && address_delay <= 0;
        port.s_axi_awaddr  = address;
        port.s_axi_wvalid  = !data_done && data_delay <= 0;
        port.s_axi_wdata   = data;
        port.s_axi_wstrb   = strobe;
        fabric_step();
        if (aw_fire) address_done = 1'b1;
        if (w_fire)  data_done    = 1'b1;
        address_delay--;
        data_delay--;
        waited++;
        if (waited > limit && !axi_abort) begin
          report_error($sformatf("write to %s: no handshake (awready %b wready %b)",
                                 register_name(address), port.s_axi_awready, port.s_axi_wready));
          port.s_axi_awvalid = 1'b0;
          port.s_axi_wvalid  = 1'b0;
          return;
        end
      end
      port.s_axi_awvalid = 1'b0;
      port.s_axi_wvalid  = 1'b0;

      // response
      waited = 0;
      forever begin
        if (axi_abort) begin
          port.s_axi_bready = 1'b0;
          return;
        end
        port.s_axi_bready = response_delay <= 0;
        fabric_step();
        if (b_fire) begin
          response = b_response;
          break;
        end
        response_delay--;
        waited++;
        if (waited > limit && !axi_abort) begin
          report_error($sformatf("write to %s: no response", register_name(address)));
          break;
        end
      end
      port.s_axi_bready = 1'b0;
    endtask

    task axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                            input int address_delay = 0, input int data_delay = 0);
      int waited = 0;
      int limit  = AXI_TIMEOUT + address_delay + data_delay;

      data     = '0;
      response = NO_RESPONSE;
      fabric_step();

      // address
      forever begin
        if (axi_abort) begin
          port.s_axi_arvalid = 1'b0;
          return;
        end
        port.s_axi_arvalid = address_delay <= 0;
        port.s_axi_araddr  = address;
        fabric_step();
        if (ar_fire)
          break;
        address_delay--;
        waited++;
        if (waited > limit && !axi_abort) begin
          report_error($sformatf("read of %s: no address handshake", register_name(address)));
          port.s_axi_arvalid = 1'b0;
          return;
        end
      end
      port.s_axi_arvalid = 1'b0;

      // data
      waited = 0;
      forever begin
        if (axi_abort) begin
          port.s_axi_rready = 1'b0;
          return;
        end
        port.s_axi_rready = data_delay <= 0;
        fabric_step();
        if (r_fire) begin
          data     = r_data;
          response = r_response;
          break;
        end
        data_delay--;
        waited++;
        if (waited > limit && !axi_abort) begin
          report_error($sformatf("read of %s: no data", register_name(address)));
          break;
        end
      end
      port.s_axi_rready = 1'b0;
    endtask

    task write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
      logic [1:0] response;
      axi_write(address, data, strobe, response);
      if (response !== OKAY && !axi_abort)
        report_error($sformatf("write of %h to %s: response %b", data, register_name(address), response));
    endtask

    task read_register(input logic [7:0] address, output logic [31:0] data);
      logic [1:0] response;
      axi_read(address, data, response);
      if (response !== OKAY && !axi_abort)
        report_error($sformatf("read of %s: response %b", register_name(address), response));
    endtask

    task expect_register(input logic [7:0] address, input logic [31:0] value,
                                   input logic [31:0] mask = 32'hFFFF_FFFF, input string note = "");
      logic [31:0] data;
      read_register(address, data);
      if ((data & mask) !== (value & mask))
        report_error($sformatf("%s reads %h, expected %h (mask %h) %s", register_name(address), data, value, mask, note));
    endtask

    task clear_status(input logic [31:0] bits);
      write_register(STATUS, bits);
    endtask

    task wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string note);
      logic [31:0] data;
      longint deadline = port.cycle + limit;
      forever begin
        read_register(STATUS, data);
        if ((data & mask) == value)
          return;
        if (port.cycle > deadline) begin
          report_error($sformatf("STATUS %h never matched %h under mask %h: %s", data, value, mask, note));
          return;
        end
        step(8);
      end
    endtask

    task check_irq(input string note);
      logic [31:0] status;
      logic [31:0] enable;
      bit          level;
      read_register(IRQ_ENABLE, enable);
      read_register(STATUS, status);
      fabric_step();
      fabric_step();
      level = ((status & DONE) != 0 && enable[0]) ||
              ((status & (START_REJECTED | START_DROPPED)) != 0 && enable[1]);
      if (port.irq !== level)
        report_error($sformatf("irq %b with STATUS %h and IRQ_ENABLE %h %s", port.irq, status, enable, note));
    endtask

    // RESETS

    task pulse_core_reset(int edges);
      port.core_rst_n = 1'b0;
      step(edges);
      port.core_rst_n = 1'b1;
    endtask

    task pulse_axi_reset(int edges);
      axi_abort = 1'b1;
      port.axi_rst_n = 1'b0;
      step(edges);
      port.axi_rst_n = 1'b1;
      axi_abort = 1'b0;
    endtask

    task pulse_both_resets(int edges);
      axi_abort  = 1'b1;
      port.core_rst_n = 1'b0;
      port.axi_rst_n  = 1'b0;
      step(edges);
      port.core_rst_n = 1'b1;
      port.axi_rst_n  = 1'b1;
      axi_abort  = 1'b0;
    endtask

    task wait_resets_over();
      while (!(port.core_rst_n && port.axi_rst_n)) step();
      do step(); while (core_in_reset || axi_in_reset || core_reset_history != 4'b1111 || axi_reset_history != 3'b111);
      fabric_step();
      fabric_step();
    endtask

    task check_reset_values(input string note);
      wait_status(32'hFFFF_FFFF, 32'h0, 64, {"reset value ", note});
      expect_register(CTRL,       32'h0, 32'hFFFF_FFFF, note);
      expect_register(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, note);
      expect_register(IN_SIZE,    32'h003F_003F, 32'hFFFF_FFFF, note);
      expect_register(OUT_SIZE,   32'h003F_003F, 32'hFFFF_FFFF, note);
      expect_register(STEP,       32'h0, 32'hFFFF_FFFF, note);
      for (int t = 0; t < 8; t++)
        expect_register(ROUND_TRIP + 8'(4 * t), 32'h0, 32'hFFFF_FFFF, note);
      if (port.irq !== 1'b0)
        report_error({"irq high after reset ", note});
    endtask

    task power_on();
      port.core_rst_n = 1'b0;
      port.axi_rst_n  = 1'b0;
      step(12);
      port.core_rst_n = 1'b1;
      port.axi_rst_n  = 1'b1;
      wait_resets_over();
      check_reset_values("after power-on");
    endtask

    // GEOMETRY

    function geometry_t make_geometry(int width, int height, int out_width, int out_height,
                                                int stride = 1, int dilation = 1);
      geometry_t g;
      g.width      = width;
      g.height     = height;
      g.out_width  = out_width;
      g.out_height = out_height;
      g.stride     = stride;
      g.dilation   = dilation;
      return g;
    endfunction

    function logic [31:0] in_size_word(geometry_t g);
      return {10'd0, 6'(g.height - 1), 10'd0, 6'(g.width - 1)};
    endfunction

    function logic [31:0] out_size_word(geometry_t g);
      return {10'd0, 6'(g.out_height - 1), 10'd0, 6'(g.out_width - 1)};
    endfunction

    function logic [31:0] step_word(geometry_t g);
      return {22'd0, 2'(g.dilation - 1), 6'd0, 2'(g.stride - 1)};
    endfunction

    function geometry_t geometry_of(logic [31:0] in_size, logic [31:0] out_size, logic [31:0] steps);
      return make_geometry(in_size[5:0] + 1, in_size[21:16] + 1, out_size[5:0] + 1, out_size[21:16] + 1,
                           steps[1:0] + 1, steps[9:8] + 1);
    endfunction

    function int tile_pixels(geometry_t g, int t);
      int total = g.out_width * g.out_height;
      return total > t ? (total - t + 7) / 8 : 0;
    endfunction

    function int tile_taps(geometry_t g, int t);
      return 9 * tile_pixels(g, t);
    endfunction

    function int run_samples(geometry_t g);
      int total = 0;
      for (int t = 0; t < 8; t++)
        total += tile_taps(g, t);
      return total;
    endfunction

    task program_geometry(geometry_t g);
      write_register(IN_SIZE,  in_size_word(g));
      write_register(OUT_SIZE, out_size_word(g));
      write_register(STEP,     step_word(g));
    endtask

    // SAMPLE ARITHMETIC

    function void tap_base(geometry_t g, int t, int i, output int base_x, output int base_y);
      int n = t + 8 * (i / 9);
      int k = i % 9;
      base_x = (n % g.out_width) * g.stride + (k % 3) * g.dilation;
      base_y = (n / g.out_width) * g.stride + (k / 3) * g.dilation;
    endfunction

    function int clamp(int value, int low, int high);
      return value < low ? low : (value > high ? high : value);
    endfunction

    function int channel(logic [63:0] pixel, int c);
      return int'($signed(pixel[8*c +: 8]));
    endfunction

    function logic [63:0] interpolate(int x0, int y0, int fx, int fy, int modulation);
      logic [63:0] p00 = image[y0][x0];
      logic [63:0] p10 = image[y0][(x0 + 1) % 64];
      logic [63:0] p01 = image[(y0 + 1) % 64][x0];
      logic [63:0] p11 = image[(y0 + 1) % 64][(x0 + 1) % 64];
      logic [63:0] sample;
      for (int c = 0; c < 8; c++) begin
        int accumulator = (16 - fx) * (16 - fy) * channel(p00, c) + fx * (16 - fy) * channel(p10, c) +
                          (16 - fx) * fy * channel(p01, c) + fx * fy * channel(p11, c);
        int scaled = (accumulator * modulation + 16384) >>> 15;
        sample[8*c +: 8] = 8'(clamp(scaled, -128, 127));
      end
      return sample;
    endfunction

    function expectation_t expect_tap(geometry_t g, int t, int i, logic [31:0] tap);
      expectation_t e;
      int base_x;
      int base_y;
      int x;
      int y;
      tap_base(g, t, i, base_x, base_y);
      x = clamp(16 * base_x + int'($signed(tap[11:0])), 0, 16 * (g.width - 1));
      y = clamp(16 * base_y + int'($signed(tap[23:12])), 0, 16 * (g.height - 1));
      e.x0         = x >> 4;
      e.y0         = y >> 4;
      e.fx         = x & 15;
      e.fy         = y & 15;
      e.modulation = tap[31:24];
      e.value      = interpolate(e.x0, e.y0, e.fx, e.fy, e.modulation);
      e.run        = run_number;
      e.tap        = i;
      return e;
    endfunction

    function void expect_run(geometry_t g);
      for (int t = 0; t < 8; t++)
        foreach (taps[t][i])
          expected[t].push_back(expect_tap(g, t, i, taps[t][i]));
    endfunction

    // INPUT TILES

    function void random_image();
      for (int y = 0; y < 64; y++)
        for (int x = 0; x < 64; x++)
          image[y][x] = {$urandom, $urandom};
    endfunction

    function beat_t bank_beat(int quad);
      beat_t beat;
      int qx = quad % 32;
      int qy = quad / 32;
      beat.address = {1'b0, 5'(qy), 5'(qx)};
      beat.data    = {image[2*qy + 1][2*qx + 1], image[2*qy + 1][2*qx], image[2*qy][2*qx + 1], image[2*qy][2*qx]};
      return beat;
    endfunction

    function void store_bank_word(int quad, logic [255:0] data);
      int qx = quad % 32;
      int qy = quad / 32;
      image[2*qy][2*qx]         = data[63:0];
      image[2*qy][2*qx + 1]     = data[127:64];
      image[2*qy + 1][2*qx]     = data[191:128];
      image[2*qy + 1][2*qx + 1] = data[255:192];
    endfunction

    function void queue_tile_load(bit shuffled);
      int order [1024];
      foreach (order[i])
        order[i] = i;
      if (shuffled)
        order.shuffle();
      foreach (order[i])
        load_queue.push_back(bank_beat(order[i]));
    endfunction

    task wait_load_drained(int limit = 6000);
      longint deadline = port.cycle + limit;
      while (load_queue.size() > 0 || port.ld_valid) begin
        if (port.cycle > deadline) begin
          report_error($sformatf("load port stuck with %0d beats queued (ld_ready %b)", load_queue.size(), port.ld_ready));
          return;
        end
        step();
      end
    endtask

    task load_new_tile(bit shuffled = 1'b0);
      random_image();
      queue_tile_load(shuffled);
      wait_load_drained();
    endtask

    // TAP STREAMS

    function logic [31:0] tap_word(int dx, int dy, int modulation);
      return {8'(modulation), 12'(clamp(dy, -2048, 2047)), 12'(clamp(dx, -2048, 2047))};
    endfunction

    function void clear_taps();
      for (int t = 0; t < 8; t++)
        taps[t].delete();
      class_count = '{0, 0, 0};
    endfunction

    function int near(int base, int spread, int high);
      int low = base - spread < 0 ? 0 : base - spread;
      int top = base + spread > high ? high : base + spread;
      if (low > top)
        low = top;
      return $urandom_range(top, low);
    endfunction

    // The mix follows the plan's shares. A shared tap repeats the position of the tile's latest integer
    // tap within the last four, whose read is then still in flight. Integer taps avoid the positions of
    // recent integer taps so that they do not share by accident.
    function void make_mix_taps(geometry_t g, int fractional_percent, int shared_percent, int spread);
      clear_taps();
      for (int t = 0; t < 8; t++) begin
        int history_x [$];
        int history_y [$];
        int history_tap [$];
        for (int i = 0; i < tile_taps(g, t); i++) begin
          int base_x;
          int base_y;
          int x;
          int y;
          int draw = $urandom_range(99);
          tap_base(g, t, i, base_x, base_y);
          if (draw < shared_percent && history_tap.size() > 0 && i - history_tap[$] <= 4) begin
            x = history_x[$];
            y = history_y[$];
            class_count[CLASS_SHARED]++;
          end else if (draw < shared_percent + fractional_percent) begin
            int fx;
            int fy;
            do begin
              fx = $urandom_range(15);
              fy = $urandom_range(15);
            end while (fx == 0 && fy == 0);
            x = 16 * near(base_x, spread, g.width - 2) + fx;
            y = 16 * near(base_y, spread, g.height - 2) + fy;
            class_count[CLASS_FRACTIONAL]++;
          end else begin
            bit repeated;
            int attempts = 0;
            do begin
              x = 16 * near(base_x, spread, g.width - 1);
              y = 16 * near(base_y, spread, g.height - 1);
              repeated = 1'b0;
              for (int h = history_tap.size() - 1; h >= 0 && h >= history_tap.size() - 8; h--)
                if (history_x[h] == x && history_y[h] == y)
                  repeated = 1'b1;
              attempts++;
            end while (repeated && attempts < 8);
            history_x.push_back(x);
            history_y.push_back(y);
            history_tap.push_back(i);
            class_count[CLASS_INTEGER]++;
          end
          taps[t].push_back(tap_word(x - 16 * base_x, y - 16 * base_y, $urandom_range(255)));
        end
      end
    endfunction

    function void make_random_taps(geometry_t g, int reach);
      clear_taps();
      for (int t = 0; t < 8; t++)
        for (int i = 0; i < tile_taps(g, t); i++) begin
          int modulation = $urandom_range(3) == 0 ? 128 : $urandom_range(255);
          taps[t].push_back(tap_word($urandom_range(2 * reach) - reach, $urandom_range(2 * reach) - reach, modulation));
        end
    endfunction

    function int edge_offset(int base, int limit);
      case ($urandom_range(8))
        0:       return $urandom_range(1) ? -2048 : 2047;
        1:       return -16 * base - $urandom_range(40);
        2:       return limit - 16 * base + $urandom_range(40);
        3:       return limit - 16 * base - $urandom_range(15, 1);
        4:       return -16 * base + $urandom_range(15, 1);
        5:       return limit - 16 * base;
        default: return $urandom_range(128) - 64;
      endcase
    endfunction

    function void make_edge_taps(geometry_t g);
      clear_taps();
      for (int t = 0; t < 8; t++)
        for (int i = 0; i < tile_taps(g, t); i++) begin
          int base_x;
          int base_y;
          int modulation;
          tap_base(g, t, i, base_x, base_y);
          case ($urandom_range(3))
            0:       modulation = 0;
            1:       modulation = 128;
            2:       modulation = 255;
            default: modulation = $urandom_range(255);
          endcase
          taps[t].push_back(tap_word(edge_offset(base_x, 16 * (g.width - 1)), edge_offset(base_y, 16 * (g.height - 1)),
                                     modulation));
        end
    endfunction

    function void make_hot_spot_taps(geometry_t g, int center_x, int center_y, int radius);
      clear_taps();
      for (int t = 0; t < 8; t++)
        for (int i = 0; i < tile_taps(g, t); i++) begin
          int base_x;
          int base_y;
          int x = 16 * (center_x + $urandom_range(2 * radius) - radius) + ($urandom_range(1) ? $urandom_range(15) : 0);
          int y = 16 * (center_y + $urandom_range(2 * radius) - radius) + ($urandom_range(1) ? $urandom_range(15) : 0);
          tap_base(g, t, i, base_x, base_y);
          taps[t].push_back(tap_word(x - 16 * base_x, y - 16 * base_y, $urandom_range(255)));
        end
    endfunction

    function void make_one_pixel_taps(geometry_t g, int x, int y);
      clear_taps();
      for (int t = 0; t < 8; t++)
        make_single_pixel_taps(g, t, x, y);
    endfunction

    // Tile t reads only banks 2t and 2t+1, so no two tiles meet on a bank.
    function void make_conflict_free_taps(geometry_t g);
      clear_taps();
      for (int t = 0; t < 8; t++)
        for (int i = 0; i < tile_taps(g, t); i++) begin
          int bank = 2 * t + i % 2;
          int base_x;
          int base_y;
          int x;
          int y;
          bank_pixel(bank / 4, bank % 4, x, y);
          tap_base(g, t, i, base_x, base_y);
          taps[t].push_back(tap_word(16 * (x - base_x), 16 * (y - base_y), $urandom_range(255)));
        end
    endfunction

    // Integer taps alternate between a pixel and pixels that differ from it in one bit of x or y, while
    // the pixel's read is in flight. Only the exact pixel may share the read.
    function void make_near_miss_taps(geometry_t g);
      clear_taps();
      for (int t = 0; t < 8; t++) begin
        int x = $urandom_range(63);
        int y = $urandom_range(63);
        for (int i = 0; i < tile_taps(g, t); i++) begin
          int base_x;
          int base_y;
          int bit_index = $urandom_range(11);
          int tap_x = x;
          int tap_y = y;
          if (i % 8 == 0) begin
            x = $urandom_range(63);
            y = $urandom_range(63);
          end
          if (i % 2 == 1) begin
            tap_x = bit_index < 6 ? x ^ (1 << bit_index) : x;
            tap_y = bit_index < 6 ? y : y ^ (1 << (bit_index - 6));
          end
          tap_base(g, t, i, base_x, base_y);
          taps[t].push_back(tap_word(16 * (tap_x - base_x), 16 * (tap_y - base_y), $urandom_range(255)));
        end
      end
    endfunction

    // OFFSET BEATS

    function beat_t offset_beat(int t, int b);
      beat_t beat;
      int    tap_count = taps[t].size();
      beat.address = {1'b1, 7'($urandom), 3'(t)};
      for (int w = 0; w < 4; w++)
        for (int half = 0; half < 2; half++) begin
          int i = 2 * (4 * b + w) + half;
          beat.data[64*w + 32*half +: 32] = i < tap_count ? taps[t][i] : $urandom;
        end
      return beat;
    endfunction

    function int tile_beats(int t);
      return (taps[t].size() + 7) / 8;
    endfunction

    function void queue_offsets(int order);
      int most = 0;
      for (int t = 0; t < 8; t++)
        if (tile_beats(t) > most)
          most = tile_beats(t);
      case (order)
        ORDER_SEQUENTIAL:
          for (int t = 0; t < 8; t++)
            for (int b = 0; b < tile_beats(t); b++)
              load_queue.push_back(offset_beat(t, b));
        ORDER_REVERSED:
          for (int b = 0; b < most; b++)
            for (int t = 7; t >= 0; t--)
              if (b < tile_beats(t))
                load_queue.push_back(offset_beat(t, b));
        ORDER_SHUFFLED: begin
          int next [8];
          int left = 0;
          for (int t = 0; t < 8; t++) begin
            next[t] = 0;
            left += tile_beats(t);
          end
          while (left > 0) begin
            int t = $urandom_range(7);
            if (next[t] < tile_beats(t)) begin
              load_queue.push_back(offset_beat(t, next[t]));
              next[t]++;
              left--;
            end
          end
        end
        default:
          for (int b = 0; b < most; b++)
            for (int t = 0; t < 8; t++)
              if (b < tile_beats(t))
                load_queue.push_back(offset_beat(t, b));
      endcase
    endfunction

    // RUNS

    function int expected_left();
      int total = 0;
      for (int t = 0; t < 8; t++)
        total += expected[t].size();
      return total;
    endfunction

    function void open_window();
      first_offset_cycle = -1;
      first_sample_cycle = -1;
      last_sample_cycle  = -1;
      window_samples     = 0;
    endfunction

    task prepare_run(geometry_t g);
      run_number++;
      geometry = g;
      expect_run(g);
    endtask

    task start_run();
      write_register(CTRL, 32'h1);
    endtask

    task wait_samples(input string note, input int limit = STALL_LIMIT);
      longint last_count = samples_received;
      longint last_progress = port.cycle;
      while (expected_left() > 0) begin
        step();
        if (samples_received != last_count) begin
          last_count = samples_received;
          last_progress = port.cycle;
        end else if (port.cycle - last_progress > limit) begin
          string counts = "";
          for (int t = 0; t < 8; t++)
            counts = {counts, $sformatf(" %0d", expected[t].size())};
          report_error($sformatf("%s: no sample for %0d cycles, samples left per tile:%s, %0d beats queued, ld_ready %b smp_valid %b",
                                 note, limit, counts, load_queue.size(), port.ld_ready, port.smp_valid));
          for (int t = 0; t < 8; t++)
            expected[t].delete();
          return;
        end
      end
    endtask

    task finish_run(input string note);
      wait_status(DONE | ACTIVE | ARMED, DONE, 400, {"run end ", note});
      expect_register(STATUS, DONE, 32'hFFFF_FFFF, {"after ", note});
      clear_status(DONE);
      expect_register(STATUS, 32'h0, 32'hFFFF_FFFF, {"after clearing DONE, ", note});
    endtask

    task run(input geometry_t g, input string note, input int order = ORDER_ROTATING);
      prepare_run(g);
      program_geometry(g);
      start_run();
      open_window();
      queue_offsets(order);
      wait_samples(note);
      finish_run(note);
    endtask

    task small_run(input string note);
      geometry_t g = make_geometry(64, 64, 11, 3, 1 + $urandom_range(1), 1 + $urandom_range(1));
      make_random_taps(g, 48);
      run(g, note);
    endtask

    function real window_rate();
      longint cycles = last_sample_cycle - first_offset_cycle;
      return cycles > 0 ? real'(window_samples) / real'(cycles) : 0.0;
    endfunction

    task expect_offsets_held(input int cycles, input string note);
      int accepted = offset_beats_accepted;
      step(cycles);
      if (offset_beats_accepted != accepted)
        report_error($sformatf("offset beat accepted with no run armed: %s", note));
    endtask

    task read_round_trips(output int round_trip [8]);
      logic [31:0] data;
      for (int t = 0; t < 8; t++) begin
        read_register(ROUND_TRIP + 8'(4 * t), data);
        if ((data & ~32'h1F) != 0)
          report_error($sformatf("ROUND_TRIP_%0d reserved bits set: %h", t, data));
        round_trip[t] = data[4:0];
      end
    endtask

    // WORKLOAD

    task test_workload();
      geometry_t g = make_geometry(64, 64, 64, 64, 1, 1);
      real rate;
      cycle_limit = 40000;
      power_on();
      load_new_tile();
      make_mix_taps(g, 40, 10, 4);
      $display("workload: %0d samples, %0d fractional, %0d integer, %0d shared taps", run_samples(g),
               class_count[CLASS_FRACTIONAL], class_count[CLASS_INTEGER], class_count[CLASS_SHARED]);
      run(g, "workload");
      rate = window_rate();
      $display("workload: %0d samples in %0d cycles from the first offset beat", window_samples,
               last_sample_cycle - first_offset_cycle);
      $display("FIGURE sustained_samples_per_cycle %0.3f", rate);
      if (rate < 5.0)
        report_error($sformatf("sustained rate %0.3f samples per cycle is under 5.0", rate));
    endtask

    task test_all_fractional();
      geometry_t g = make_geometry(64, 64, 48, 48, 1, 1);
      real rate;
      cycle_limit = 40000;
      power_on();
      load_new_tile();
      make_mix_taps(g, 100, 0, 4);
      run(g, "all fractional");
      rate = window_rate();
      $display("all fractional: %0d samples in %0d cycles from the first offset beat", window_samples,
               last_sample_cycle - first_offset_cycle);
      $display("FIGURE all_fractional_samples_per_cycle %0.3f", rate);
      if (rate > 4.0)
        report_error($sformatf("all-fractional rate %0.3f is over the bank bound of 4", rate));
    endtask

    // LATENCY
    // Each tile reads one pixel nine times. The first tap sends the read and the rest share it or read
    // the same bank again after the response, so no two reads meet in a queue or a bank.

    function void bank_pixel(int group, int bank, output int x, output int y);
      int row = $urandom_range(31);
      int column = 4 * $urandom_range(7) + ((bank - row) & 3);
      x = 2 * column + group % 2;
      y = 2 * row + group / 2;
    endfunction

    function void make_single_pixel_taps(geometry_t g, int t, int x, int y);
      for (int i = 0; i < tile_taps(g, t); i++) begin
        int base_x;
        int base_y;
        tap_base(g, t, i, base_x, base_y);
        taps[t].push_back(tap_word(16 * (x - base_x), 16 * (y - base_y), 128));
      end
    endfunction

    task test_latency();
      int round_trip [8];
      int largest = 0;
      int x;
      int y;
      geometry_t alone = make_geometry(64, 64, 1, 1);
      geometry_t all = make_geometry(64, 64, 8, 1);
      cycle_limit = 30000;
      power_on();
      load_new_tile(1'b1);

      // tile 0 alone, every bank
      section("tile 0 alone, every bank");
      program_geometry(alone);
      for (int pass = 0; pass < 32; pass++) begin
        int bank = pass % 16;
        clear_taps();
        bank_pixel(bank / 4, bank % 4, x, y);
        make_single_pixel_taps(alone, 0, x, y);
        prepare_run(alone);
        start_run();
        step(8);
        read_round_trips(round_trip);
        foreach (round_trip[t])
          if (round_trip[t] != 0)
            report_error($sformatf("ROUND_TRIP_%0d is %0d after START", t, round_trip[t]));
        queue_offsets(ORDER_ROTATING);
        wait_samples("single read");
        finish_run("single read");
        read_round_trips(round_trip);
        if (round_trip[0] != 7)
          report_error($sformatf("tile 0 alone, group %0d bank %0d (pixel %0d,%0d): round trip %0d, expected 7",
                                 bank / 4, bank % 4, x, y, round_trip[0]));
        for (int t = 1; t < 8; t++)
          if (round_trip[t] != 0)
            report_error($sformatf("ROUND_TRIP_%0d is %0d though the tile had no pixel", t, round_trip[t]));
        if (round_trip[0] > largest)
          largest = round_trip[0];
      end

      // all tiles at once, on distinct banks
      section("all tiles at once, on distinct banks");
      program_geometry(all);
      for (int pass = 0; pass < 32; pass++) begin
        int rotation = pass % 16;
        clear_taps();
        for (int t = 0; t < 8; t++) begin
          int bank = (t + rotation) % 16;
          bank_pixel(bank / 4, bank % 4, x, y);
          make_single_pixel_taps(all, t, x, y);
        end
        prepare_run(all);
        start_run();
        queue_offsets(ORDER_ROTATING);
        wait_samples("reads on distinct banks");
        finish_run("reads on distinct banks");
        read_round_trips(round_trip);
        for (int t = 0; t < 8; t++) begin
          if (round_trip[t] != 7)
            report_error($sformatf("tile %0d, group %0d bank %0d: round trip %0d, expected 7 with no two tiles on one bank",
                                   t, ((t + rotation) % 16) / 4, (t + rotation) % 4, round_trip[t]));
          if (round_trip[t] > largest)
            largest = round_trip[t];
        end
      end

      $display("FIGURE round_trip_cycles %0d", largest);
      if (largest > 8)
        report_error($sformatf("round trip of %0d cycles is over 8", largest));
    endtask

    // EDGES

    task test_edges();
      geometry_t g;
      cycle_limit = 90000;
      power_on();
      load_new_tile(1'b1);
      idle_junk = 1'b1;

      // clamps at every edge and corner
      section("clamps at every edge and corner");
      begin
        geometry_t shapes [6];
        shapes[0] = make_geometry(37, 23, 13, 9, 2, 1);
        shapes[1] = make_geometry(64, 64, 16, 8, 4, 3);
        shapes[2] = make_geometry(1, 1, 3, 3, 1, 1);
        shapes[3] = make_geometry(2, 5, 4, 4, 1, 2);
        shapes[4] = make_geometry(64, 17, 22, 5, 3, 4);
        shapes[5] = make_geometry(9, 64, 5, 21, 2, 2);
        foreach (shapes[s]) begin
          make_edge_taps(shapes[s]);
          run(shapes[s], $sformatf("clamp, %0dx%0d input", shapes[s].width, shapes[s].height));
        end
      end

      // extreme offsets
      section("extreme offsets");
      g = make_geometry(64, 64, 9, 5, 2, 3);
      clear_taps();
      for (int t = 0; t < 8; t++)
        for (int i = 0; i < tile_taps(g, t); i++) begin
          int choice [4] = '{-2048, 2047, 0, 17};
          taps[t].push_back(tap_word(choice[$urandom_range(3)], choice[$urandom_range(3)], $urandom_range(255)));
        end
      run(g, "extreme offsets");

      // strides and dilations
      section("strides and dilations");
      for (int stride = 1; stride <= 4; stride++)
        for (int dilation = 1; dilation <= 4; dilation++) begin
          g = make_geometry(64 - $urandom_range(3), 64 - $urandom_range(3), 3 + $urandom_range(2), 2 + $urandom_range(2),
                            stride, dilation);
          make_random_taps(g, 40);
          run(g, $sformatf("stride %0d dilation %0d", stride, dilation));
        end

      // kernel bases far outside the input
      section("kernel bases far outside the input");
      for (int shape = 0; shape < 4; shape++) begin
        g = shape % 2 ? make_geometry(64 - 20 * (shape / 2), 64, 2, 64, 4, 4)
                      : make_geometry(64, 64 - 20 * (shape / 2), 64, 2, 4, 4);
        make_random_taps(g, 2048);
        run(g, $sformatf("bases up to 260 pixels, %0dx%0d input", g.width, g.height));
      end

      // random geometries
      section("random geometries");
      repeat (24) begin
        int pixels;
        g = make_geometry($urandom_range(64, 1), $urandom_range(64, 1), $urandom_range(64, 1), 1,
                          $urandom_range(4, 1), $urandom_range(4, 1));
        pixels = $urandom_range(160, 1);
        g.out_height = (pixels + g.out_width - 1) / g.out_width;
        if (g.out_height > 64)
          g.out_height = 64;
        case ($urandom_range(2))
          0:       make_edge_taps(g);
          1:       make_random_taps(g, 2048);
          default: make_random_taps(g, 40);
        endcase
        run(g, $sformatf("%0dx%0d input, %0dx%0d output, stride %0d, dilation %0d", g.width, g.height, g.out_width,
                         g.out_height, g.stride, g.dilation));
      end

      // run shorter than one half, and tiles with no pixels
      section("run shorter than one half, and tiles with no pixels");
      g = make_geometry(64, 64, 5, 1, 1, 1);
      make_random_taps(g, 40);
      run(g, "five pixels");
      g = make_geometry(64, 64, 1, 1, 1, 1);
      make_random_taps(g, 40);
      run(g, "one pixel");
      g = make_geometry(64, 64, 9, 3, 1, 1);
      make_random_taps(g, 40);
      run(g, "shorter than one half");

      // START before the bank stream
      section("START before the bank stream");
      g = make_geometry(64, 64, 12, 6, 1, 2);
      random_image();
      make_random_taps(g, 64);
      prepare_run(g);
      program_geometry(g);
      start_run();
      expect_register(STATUS, ARMED, 32'hFFFF_FFFF, "START before the bank stream");
      queue_tile_load(1'b1);
      queue_offsets(ORDER_ROTATING);
      wait_samples("START before the bank stream");
      finish_run("START before the bank stream");

      // START during the bank stream
      section("START during the bank stream");
      g = make_geometry(64, 64, 10, 7, 2, 1);
      random_image();
      make_random_taps(g, 64);
      prepare_run(g);
      program_geometry(g);
      queue_tile_load(1'b0);
      while (!(load_queue.size() < 524)) step();
      start_run();
      queue_offsets(ORDER_ROTATING);
      wait_samples("START during the bank stream");
      finish_run("START during the bank stream");

      // offset beats sent before START
      section("offset beats sent before START");
      g = make_geometry(64, 64, 7, 7, 1, 1);
      make_random_taps(g, 64);
      prepare_run(g);
      program_geometry(g);
      queue_offsets(ORDER_ROTATING);
      expect_offsets_held(60, "offsets sent before START");
      start_run();
      wait_samples("offsets before START");
      finish_run("offsets before START");

      // a bank beat during an active run waits for the run to end
      section("a bank beat during an active run waits for the run to end");
      begin
        int quad;
        int pixel_x;
        int pixel_y;
        beat_t beat;
        g = make_geometry(64, 64, 12, 12, 1, 1);
        make_random_taps(g, 64);
        prepare_run(g);
        program_geometry(g);
        for (int t = 0; t < 8; t++)
          ready_hold_until[t] = port.cycle + 400;
        start_run();
        queue_offsets(ORDER_ROTATING);
        pixel_x = expected[0][0].x0 & ~1;
        pixel_y = expected[0][0].y0 & ~1;
        quad = (pixel_y / 2) * 32 + pixel_x / 2;
        beat.address = {1'b0, 10'(quad)};
        beat.data = ~bank_beat(quad).data;
        load_queue.push_back(beat);
        bank_accept_cycle[quad] = -1;
        wait_samples("bank beat held behind an active run");
        finish_run("bank beat held behind an active run");
        wait_load_drained();
        if (bank_accept_cycle[quad] <= last_sample_cycle)
          report_error($sformatf("bank beat accepted at cycle %0d, before the last sample of the active run at %0d",
                                 bank_accept_cycle[quad], last_sample_cycle));
        store_bank_word(quad, beat.data);
        small_run("after the held bank beat");
      end

      // producers that do not rotate
      section("producers that do not rotate");
      g = make_geometry(64, 64, 16, 16, 1, 1);
      begin
        string names [4] = '{"rotating", "one tile after another", "reversed rotation", "shuffled"};
        real rotating_rate = 0.0;
        for (int order = ORDER_ROTATING; order <= ORDER_SHUFFLED; order++) begin
          make_random_taps(g, 40);
          run(g, {names[order], " producer"}, order);
          $display("edges: %s producer gives %0.3f samples per cycle", names[order], window_rate());
          if (order == ORDER_ROTATING)
            rotating_rate = window_rate();
          else if (order == ORDER_SEQUENTIAL && window_rate() >= rotating_rate)
            report_error($sformatf("one tile after another gives %0.3f samples per cycle, not under the rotating %0.3f",
                                   window_rate(), rotating_rate));
        end
      end

      // every tile on a few banks
      section("every tile on a few banks");
      g = make_geometry(64, 64, 24, 16, 1, 1);
      make_hot_spot_taps(g, 30, 21, 1);
      run(g, "hot spot");
      make_hot_spot_taps(g, 40, 9, 0);
      for (int t = 0; t < 8; t++)
        ready_percent[t] = 70;
      run(g, "one pixel for every tap");
      for (int t = 0; t < 8; t++)
        ready_percent[t] = 100;

      // shared reads
      section("shared reads");
      g = make_geometry(64, 64, 28, 8, 1, 1);
      make_near_miss_taps(g);
      run(g, "pixels one bit away from a read in flight");
      make_one_pixel_taps(g, 1 + 2 * $urandom_range(30), 2 * $urandom_range(31));
      run(g, "every tap on one pixel");
      $display("edges: every tap on one pixel gives %0.3f samples per cycle", window_rate());
      if (window_rate() < 2.0)
        report_error($sformatf("every tap on one pixel gives %0.3f samples per cycle, which needs a read per tap",
                               window_rate()));

      // one tap per cycle in every tile
      section("one tap per cycle in every tile");
      make_conflict_free_taps(g);
      run(g, "no two tiles on one bank");
      begin
        real steady = real'(window_samples) / real'(last_sample_cycle - first_sample_cycle);
        $display("edges: with no two tiles on one bank, %0.3f samples per cycle from the first sample", steady);
        if (steady < 6.0)
          report_error($sformatf("with no two tiles on one bank, %0.3f samples per cycle, under 6", steady));
      end

      // offset beats beyond a tile's taps
      section("offset beats beyond a tile's taps");
      g = make_geometry(64, 64, 13, 7, 1, 1);
      make_random_taps(g, 40);
      prepare_run(g);
      program_geometry(g);
      ready_hold_until[0] = port.cycle + 800;
      start_run();
      queue_offsets(ORDER_ROTATING);
      load_queue.push_back(offset_beat(2, tile_beats(2)));
      load_queue.push_back(offset_beat(5, tile_beats(5)));
      load_queue.push_back(offset_beat(5, tile_beats(5) + 1));
      wait_samples("offset beats beyond a tile's taps");
      finish_run("offset beats beyond a tile's taps");
      wait_load_drained(100);

      // gaps in the load stream
      section("gaps in the load stream");
      load_gap_percent = 40;
      load_new_tile(1'b1);
      g = make_geometry(64, 64, 20, 10, 1, 1);
      make_mix_taps(g, 40, 10, 3);
      run(g, "load gaps");
      load_gap_percent = 0;

      // long back-pressure
      section("long back-pressure");
      g = make_geometry(64, 64, 30, 20, 1, 1);
      make_mix_taps(g, 40, 10, 4);
      ready_hold_until[3] = port.cycle + 1500;
      ready_hold_until[6] = port.cycle + 700;
      run(g, "long back-pressure");
      make_mix_taps(g, 60, 10, 4);
      for (int t = 0; t < 8; t++)
        ready_percent[t] = 20 + 10 * t;
      run(g, "random back-pressure");
      for (int t = 0; t < 8; t++)
        ready_percent[t] = 100;
    endtask

    // ERRORS AND REGISTERS

    task test_errors();
      geometry_t g;
      logic [31:0] data;
      logic [1:0] response;
      cycle_limit = 60000;
      power_on();

      // unmapped addresses
      section("unmapped addresses");
      for (int address = 0; address < 256; address += 4) begin
        if (address <= 8'h14 || (address >= 8'h20 && address < 8'h40))
          continue;
        axi_write(8'(address), 32'hFFFF_FFFF, 4'hF, response);
        if (response !== SLVERR)
          report_error($sformatf("write to unmapped %02h: response %b", address, response));
        axi_read(8'(address), data, response);
        if (response !== SLVERR || data !== 32'h0)
          report_error($sformatf("read of unmapped %02h: response %b data %h", address, response, data));
      end
      check_reset_values("after unmapped accesses");

      // strobes and reserved bits
      section("strobes and reserved bits");
      for (int strobe = 0; strobe < 16; strobe++) begin
        logic [7:0]  targets [4] = '{IN_SIZE, OUT_SIZE, STEP, IRQ_ENABLE};
        logic [31:0] masks [4] = '{SIZE_MASK, SIZE_MASK, STEP_MASK, IRQ_MASK};
        foreach (targets[r]) begin
          logic [31:0] previous;
          logic [31:0] value = $urandom;
          logic [31:0] lanes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
          read_register(targets[r], previous);
          write_register(targets[r], value, 4'(strobe));
          expect_register(targets[r], ((value & lanes) | (previous & ~lanes)) & masks[r], 32'hFFFF_FFFF,
                          $sformatf("after a write with strobe %b", 4'(strobe)));
        end
      end
      write_register(IRQ_ENABLE, 32'h0);

      // read-only and write-one-to-clear
      section("read-only and write-one-to-clear");
      axi_write(ROUND_TRIP, 32'hFFFF_FFFF, 4'hF, response);
      expect_register(ROUND_TRIP, 32'h0, 32'hFFFF_FFFF, "after a write");
      write_register(STATUS, 32'hFFFF_FFFF);
      expect_register(STATUS, 32'h0, 32'hFFFF_FFFF, "after writing ones");
      expect_register(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reads 0");
      write_register(CTRL, 32'h1, 4'hE);
      expect_register(STATUS, 32'h0, 32'hFFFF_FFFF, "START with its byte strobe low");
      write_register(CTRL, 32'hFFFF_FFFE);
      expect_register(STATUS, 32'h0, 32'hFFFF_FFFF, "CTRL write with START low");

      // channel orders
      section("channel orders");
      axi_write(IN_SIZE, 32'h0011_0022, 4'hF, response, 3, 0, 2);
      expect_register(IN_SIZE, 32'h0011_0022, 32'hFFFF_FFFF, "address after data");
      axi_write(IN_SIZE, 32'h0021_0012, 4'hF, response, 0, 4, 0);
      expect_register(IN_SIZE, 32'h0021_0012, 32'hFFFF_FFFF, "data after address");
      begin
        logic [31:0] old_value;
        logic [1:0]  write_response;
        logic [1:0]  read_response;
        read_register(OUT_SIZE, old_value);
        fork
          axi_write(OUT_SIZE, 32'h000A_000B, 4'hF, write_response);
          axi_read(OUT_SIZE, data, read_response, 0, 3);
        join
        if (aw_fire_fabric_cycle == ar_fire_fabric_cycle && data !== old_value)
          report_error($sformatf("read accepted with a write returned %h, expected the old %h", data, old_value));
      end

      load_new_tile();

      // accesses during a run
      section("accesses during a run");
      begin
        geometry_t next = make_geometry(40, 50, 6, 4, 3, 2);
        g = make_geometry(64, 64, 24, 12, 1, 1);
        make_mix_taps(g, 40, 10, 3);
        prepare_run(g);
        program_geometry(g);
        write_register(IRQ_ENABLE, 32'h3);
        irq_rises = 0;

        // a beat with valid low is no beat
        port.ld_addr = {1'b0, 10'd66};
        port.ld_data = random_wide();
        step(20);
        start_run();
        port.ld_addr = {1'b1, 7'd0, 3'd0};
        port.ld_data = random_wide();
        step(20);
        expect_register(STATUS, ARMED, 32'hFFFF_FFFF, "armed before offsets, with valid low on the load port");
        queue_offsets(ORDER_ROTATING);
        while (!(first_offset_cycle >= 0)) step();
        step(40);
        expect_register(STATUS, ACTIVE, 32'hFFFF_FFFF, "during the run");
        program_geometry(next);
        read_register(ROUND_TRIP + 8'd12, data);
        expect_register(IN_SIZE, in_size_word(next));
        wait_samples("registers written during a run");
        wait_status(DONE, DONE, 400, "run end with interrupts enabled");
        fabric_step();
        if (port.irq !== 1'b1 || irq_rises != 1)
          report_error($sformatf("irq %b after DONE, %0d rises", port.irq, irq_rises));
        check_irq("with DONE set");
        finish_run("registers written during a run");
        fabric_step();
        fabric_step();
        if (port.irq !== 1'b0)
          report_error("irq still high after DONE was cleared");
        clear_taps();
        make_random_taps(next, 48);
        prepare_run(next);
        start_run();
        queue_offsets(ORDER_ROTATING);
        wait_samples("geometry written during the previous run");
        finish_run("geometry written during the previous run");
      end

      // run ends on both core-cycle phases
      section("run ends on both core-cycle phases");
      g = make_geometry(64, 64, 8, 3, 1, 1);
      program_geometry(g);
      for (int phase = 0; phase < 2; phase++)
        for (int enable = 0; enable < 4; enable++) begin
          write_register(IRQ_ENABLE, 32'(enable));
          make_random_taps(g, 40);
          prepare_run(g);
          ready_percent[0] = 0;
          irq_rises = 0;
          start_run();
          queue_offsets(ORDER_ROTATING);
          while (!(expected_left() == expected[0].size())) step();
          step(30);
          step_to_phase(phase[0]);
          step(enable / 2);
          ready_percent[0] = 100;
          wait_samples("run end phase");
          wait_status(DONE, DONE, 400, "run end phase");
          check_irq($sformatf("run end on phase %0d", phase));
          if (irq_rises != (enable % 2))
            report_error($sformatf("%0d irq rises for one DONE with IRQ_ENABLE %0d", irq_rises, enable));
          expect_register(STATUS, DONE, 32'hFFFF_FFFF, "run end phase");
          clear_status(DONE);
          check_irq("after clearing DONE");
          if (irq_rises != (enable % 2))
            report_error($sformatf("%0d irq rises for one DONE after its clear", irq_rises));
        end

      // rejected START, while armed and while active
      section("rejected START, while armed and while active");
      g = make_geometry(64, 64, 16, 8, 1, 1);
      program_geometry(g);
      write_register(IRQ_ENABLE, 32'h2);
      for (int phase = 0; phase < 2; phase++) begin
        make_random_taps(g, 40);
        prepare_run(g);
        start_run();
        irq_rises = 0;
        start_run();
        expect_register(STATUS, ARMED | START_REJECTED, 32'hFFFF_FFFF, "START while armed");
        check_irq("START rejected while armed");
        clear_status(START_REJECTED);
        check_irq("START_REJECTED cleared");
        open_window();
        step_to_phase(phase[0]);
        queue_offsets(ORDER_ROTATING);
        while (first_offset_cycle < 0)
          step();
        step(30 + phase);
        start_run();
        wait_samples("rejected START");
        wait_status(DONE | ACTIVE, DONE, 400, "rejected START");
        expect_register(STATUS, DONE | START_REJECTED, 32'hFFFF_FFFF, "after a START while active");
        if (irq_rises != 2)
          report_error($sformatf("%0d irq rises for two rejected STARTs", irq_rises));
        clear_status(START_REJECTED);
        expect_register(STATUS, DONE, 32'hFFFF_FFFF, "after clearing START_REJECTED");
        check_irq("after clearing START_REJECTED");
        clear_status(DONE);
        expect_register(STATUS, 32'h0);
      end
      write_register(IRQ_ENABLE, 32'h0);
    endtask

    // RESETS

    task random_start();
      port.core_rst_n = 1'b1;
      port.axi_rst_n  = 1'b1;
      idle_junk  = 1'b1;
      repeat ($urandom_range(60, 10)) begin
        step();
        port.ld_valid      = $urandom_range(1);
        port.ld_addr       = 11'($urandom);
        port.ld_data       = random_wide();
        port.s_axi_awvalid = $urandom_range(1);
        port.s_axi_awaddr  = 8'($urandom);
        port.s_axi_wvalid  = $urandom_range(1);
        port.s_axi_wdata   = $urandom;
        port.s_axi_wstrb   = 4'($urandom);
        port.s_axi_arvalid = $urandom_range(1);
        port.s_axi_araddr  = 8'($urandom);
        port.s_axi_bready  = $urandom_range(1);
        port.s_axi_rready  = $urandom_range(1);
        for (int t = 0; t < 8; t++)
          ready_percent[t] = $urandom_range(100);
      end
      step_to_phase(1'b1);
      port.ld_valid      = 1'b0;
      port.s_axi_awvalid = 1'b0;
      port.s_axi_wvalid  = 1'b0;
      port.s_axi_arvalid = 1'b0;
      port.s_axi_bready  = 1'b0;
      port.s_axi_rready  = 1'b0;
      for (int t = 0; t < 8; t++)
        ready_percent[t] = 100;
      pulse_both_resets(8);
      wait_resets_over();
      check_reset_values("after both resets from a random state");
      idle_junk = 1'b0;
    endtask

    task start_busy_run(input geometry_t g, input int fractional_percent);
      make_mix_taps(g, fractional_percent, 10, 3);
      prepare_run(g);
      program_geometry(g);
      start_run();
      open_window();
      queue_offsets(ORDER_ROTATING);
      while (!(window_samples > 200)) step();
    endtask

    task after_core_reset(input string note, input geometry_t g);
      expect_register(STATUS, 32'h0, 32'hFFFF_FFFF, {"after ", note});
      expect_register(IN_SIZE, in_size_word(g), 32'hFFFF_FFFF, {"kept through ", note});
      expect_register(STEP, step_word(g), 32'hFFFF_FFFF, {"kept through ", note});
    endtask

    task core_reset_mid_run(input int phase, input int edges);
      geometry_t g = make_geometry(64, 64, 40, 16, 1, 1);
      beat_t beat;
      int quad = $urandom_range(1023);
      longint deadline;
      string note = $sformatf("core reset of %0d edges on phase %0d in mid-run", edges, phase);
      start_busy_run(g, 100);
      step_to_phase(phase[0]);
      port.core_rst_n = 1'b0;
      step(4);
      if (!core_in_reset)
        report_error({note, ": internal reset not seen two edges after the sampling edge"});

      // a bank beat waits through the reset and goes in at once
      for (int y = 0; y < 2; y++)
        for (int x = 0; x < 2; x++)
          image[2 * (quad / 32) + y][2 * (quad % 32) + x] = {$urandom, $urandom};
      beat = bank_beat(quad);
      bank_accept_cycle[quad] = -1;
      load_queue.push_back(beat);
      step(edges - 4);
      port.core_rst_n = 1'b1;
      deadline = port.cycle + 20;
      while (bank_accept_cycle[quad] < 0 && port.cycle < deadline)
        step();
      if (bank_accept_cycle[quad] != core_reset_end_cycle + 1)
        report_error($sformatf("%s: bank beat accepted at cycle %0d, internal reset ended at %0d", note,
                               bank_accept_cycle[quad], core_reset_end_cycle));
      wait_resets_over();
      after_core_reset(note, g);
      small_run({"after ", note});
    endtask

    // A START is performed `offset` edges after edge n, the edge that samples core_rst_n low. The
    // internal core reset acts from n+3, and a START performed at or after that edge must set
    // START_DROPPED. Only a START performed before n is known to have been taken outside the reset.
    task start_near_core_reset(input int offset);
      logic [31:0] status;
      longint written = start_write_cycle;
      longint sampled_low;
      longint performed;
      string  note;

      // START is performed eight fabric edges after this one, so n is 16 - offset edges after it
      fabric_step();
      fork
        begin
          repeat (6) fabric_step();
          start_run();
        end
        begin
          step(15 - offset);
          port.core_rst_n = 1'b0;
          step(4);
          while (start_write_cycle == written) step();
          step(4);
          port.core_rst_n = 1'b1;
        end
      join
      sampled_low = core_reset_start_cycle - 3;
      performed   = start_write_cycle;
      note = $sformatf("START at n%s%0d, core_rst_n sampled low at n", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
      if (performed - sampled_low != offset)
        report_error($sformatf("%s: the write was performed at n%s%0d", note, performed < sampled_low ? "-" : "+",
                               performed < sampled_low ? sampled_low - performed : performed - sampled_low));
      wait_resets_over();

      read_register(STATUS, status);
      if ((status & ~START_DROPPED) != 0)
        report_error($sformatf("%s: STATUS %h after the reset", note, status));
      if (offset >= 3 && (status & START_DROPPED) == 0)
        report_error($sformatf("%s, inside the internal core reset from n+3: STATUS %h, START_DROPPED not set",
                               note, status));
      if (offset < 0 && (status & START_DROPPED) != 0)
        report_error($sformatf("%s, before the reset: STATUS %h, START_DROPPED set", note, status));
      if ((status & START_DROPPED) != 0)
        clear_status(START_DROPPED);
      expect_register(STATUS, 32'h0, 32'hFFFF_FFFF, {"after ", note});
    endtask

    task test_resets();
      geometry_t g;
      logic [31:0] data;
      logic [1:0] response;
      cycle_limit = 120000;
      random_start();
      load_new_tile(1'b1);
      small_run("after the random start");

      // core reset in mid-run, reads in flight, both phases, minimum length
      section("core reset in mid-run, reads in flight, both phases, minimum length");
      for (int phase = 0; phase < 2; phase++)
        core_reset_mid_run(phase, 4);
      core_reset_mid_run(1, 7);

      // core reset during the bank stream keeps the beats already written
      section("core reset during the bank stream keeps the beats already written");
      for (int phase = 0; phase < 2; phase++) begin
        longint reset_cycle;
        random_image();
        foreach (bank_accept_cycle[quad])
          bank_accept_cycle[quad] = -1;
        queue_tile_load(1'b1);
        while (load_queue.size() > 600)
          step();
        step_to_phase(phase[0]);
        reset_cycle = port.cycle;
        pulse_core_reset(4 + phase);
        wait_resets_over();
        for (int quad = 0; quad < 1024; quad++)
          if (bank_accept_cycle[quad] < 0 || bank_accept_cycle[quad] >= reset_cycle - 16)
            load_queue.push_back(bank_beat(quad));
        wait_load_drained();
        small_run($sformatf("after a core reset during the bank stream, phase %0d", phase));
      end

      // core reset alone while idle keeps the banks
      section("core reset alone while idle keeps the banks");
      pulse_core_reset(4);
      wait_resets_over();
      small_run("banks kept through a core reset");

      // core reset between write address and data
      section("core reset between write address and data");
      for (int phase = 0; phase < 2; phase++) begin
        fabric_step();
        port.s_axi_awvalid = 1'b1;
        port.s_axi_awaddr  = OUT_SIZE;
        do fabric_step(); while (!aw_fire);
        port.s_axi_awvalid = 1'b0;
        step(phase);
        port.core_rst_n = 1'b0;
        fabric_step();
        axi_write(OUT_SIZE, 32'h0005_0007, 4'hF, response, 0, 0, 0, 1'b1);
        if (response !== OKAY)
          report_error($sformatf("write data after a core reset: response %b", response));
        port.core_rst_n = 1'b1;
        wait_resets_over();
        expect_register(OUT_SIZE, 32'h0005_0007, 32'hFFFF_FFFF, "written across a core reset");
      end

      // START during a long core reset is dropped
      section("START during a long core reset is dropped");
      write_register(IRQ_ENABLE, 32'h2);
      port.core_rst_n = 1'b0;
      step(24);
      expect_register(STATUS, CORE_RESET, CORE_RESET, "during a core reset");
      g = make_geometry(64, 64, 6, 6, 1, 1);
      program_geometry(g);
      start_run();
      expect_register(STATUS, START_DROPPED | CORE_RESET, START_DROPPED | CORE_RESET | ARMED | ACTIVE,
                      "START during a core reset");
      check_irq("START dropped");
      step(10);
      port.core_rst_n = 1'b1;
      wait_resets_over();
      expect_register(STATUS, START_DROPPED, 32'hFFFF_FFFF, "after the core reset that dropped START");
      make_random_taps(g, 40);
      prepare_run(g);
      queue_offsets(ORDER_ROTATING);
      expect_offsets_held(40, "after a dropped START");
      clear_status(START_DROPPED);
      check_irq("START_DROPPED cleared");
      start_run();
      wait_samples("after a dropped START");
      finish_run("after a dropped START");
      write_register(IRQ_ENABLE, 32'h0);

      // core reset released on every phase of a START write
      section("core reset released on every phase of a START write");
      g = make_geometry(64, 64, 8, 4, 1, 1);
      program_geometry(g);
      for (int release_phase = 0; release_phase < 2; release_phase++)
        for (int delay = 0; delay < 6; delay++) begin
          logic [31:0] status;
          port.core_rst_n = 1'b0;
          step(6);
          step_to_phase(release_phase[0]);
          fork
            begin
              repeat (delay) fabric_step();
              start_run();
            end
            begin
              step(2);
              port.core_rst_n = 1'b1;
            end
          join
          wait_resets_over();
          read_register(STATUS, status);
          if (((status & START_DROPPED) != 0) == ((status & ARMED) != 0))
            report_error($sformatf("START near the end of a core reset (phase %0d, delay %0d): STATUS %h", release_phase,
                                   delay, status));
          make_random_taps(g, 40);
          prepare_run(g);
          if ((status & ARMED) == 0) begin
            clear_status(START_DROPPED);
            start_run();
          end
          queue_offsets(ORDER_ROTATING);
          wait_samples("START around a core reset release");
          finish_run("START around a core reset release");
        end

      // core reset asserted on every phase after a START write
      section("core reset asserted on every phase after a START write");
      for (int delay = 0; delay < 4; delay++) begin
        logic [31:0] status;
        longint written = start_write_cycle;
        fork
          start_run();
          begin
            while (!(start_write_cycle != written)) step();
            step(delay);
            pulse_core_reset(4);
          end
        join
        wait_resets_over();
        read_register(STATUS, status);
        if ((status & (ARMED | ACTIVE | DONE)) != 0)
          report_error($sformatf("core reset %0d cycles after START: STATUS %h", delay, status));
        clear_status(START_DROPPED);
        make_random_taps(g, 40);
        prepare_run(g);
        queue_offsets(ORDER_ROTATING);
        expect_offsets_held(30, "after a core reset that followed START");
        start_run();
        wait_samples("after a core reset that followed START");
        finish_run("after a core reset that followed START");
      end

      // START swept across the start of a core reset, both phases
      section("START swept across the start of a core reset, both phases");
      for (int phase = 0; phase < 2; phase++)
        for (int offset = phase - 6; offset <= 10; offset += 2)
          start_near_core_reset(offset);
      small_run("after the START sweep across a core reset");

      // AXI reset in mid-run, both phases, minimum length, access in the first cycle after
      section("AXI reset in mid-run, both phases, minimum length, access in the first cycle after");
      for (int phase = 0; phase < 2; phase++) begin
        logic [1:0] read_response;
        logic [31:0] read_data;
        longint released;
        g = make_geometry(64, 64, 30, 10, 1, 1);
        write_register(IRQ_ENABLE, 32'h1);
        start_busy_run(g, 40);
        step_to_phase(phase[0]);
        pulse_axi_reset(8);
        released = port.fabric_cycle;
        fork
          axi_write(IRQ_ENABLE, 32'h1, 4'hF, response);
          axi_read(IN_SIZE, read_data, read_response);
        join
        if (aw_fire_fabric_cycle > axi_release_fabric_cycle + 6 || ar_fire_fabric_cycle > axi_release_fabric_cycle + 6)
          report_error($sformatf("first AXI accesses after the AXI reset took %0d and %0d fabric cycles",
                                 aw_fire_fabric_cycle - axi_release_fabric_cycle,
                                 ar_fire_fabric_cycle - axi_release_fabric_cycle));
        if (response !== OKAY || read_response !== OKAY || read_data !== 32'h003F_003F)
          report_error($sformatf("first accesses after the AXI reset: %b, %b, IN_SIZE %h", response, read_response,
                                 read_data));
        expect_register(OUT_SIZE, 32'h003F_003F, 32'hFFFF_FFFF, "after an AXI reset");
        wait_samples("AXI reset in mid-run");
        wait_status(DONE | ACTIVE, DONE, 400, "run through an AXI reset");
        check_irq("DONE after an AXI reset");
        finish_run("AXI reset in mid-run");
        write_register(IRQ_ENABLE, 32'h0);
      end

      // AXI reset between write address and data drops the write
      section("AXI reset between write address and data drops the write");
      for (int phase = 0; phase < 2; phase++) begin
        fabric_step();
        port.s_axi_awvalid = 1'b1;
        port.s_axi_awaddr  = STEP;
        do fabric_step(); while (!aw_fire);
        port.s_axi_awvalid = 1'b0;
        step(phase);
        pulse_axi_reset(8 + phase);
        wait_resets_over();
        write_register(OUT_SIZE, 32'h0002_0003);
        expect_register(STEP, 32'h0, 32'hFFFF_FFFF, "write address dropped by an AXI reset");
        expect_register(OUT_SIZE, 32'h0002_0003, 32'hFFFF_FFFF, "first write after an AXI reset");
      end

      // AXI reset asserted on every phase after a START write
      section("AXI reset asserted on every phase after a START write");
      g = make_geometry(64, 64, 8, 4, 1, 1);
      for (int delay = 0; delay < 4; delay++) begin
        longint written = start_write_cycle;
        make_random_taps(g, 40);
        prepare_run(g);
        program_geometry(g);
        fork
          start_run();
          begin
            while (!(start_write_cycle != written)) step();
            step(delay);
            pulse_axi_reset(8);
          end
        join
        wait_resets_over();
        expect_register(STATUS, ARMED, 32'hFFFF_FFFF, $sformatf("AXI reset %0d cycles after START", delay));
        queue_offsets(ORDER_ROTATING);
        wait_samples("AXI reset after START");
        finish_run("AXI reset after START");
      end

      // AXI reset during the bank stream
      section("AXI reset during the bank stream");
      random_image();
      queue_tile_load(1'b1);
      while (!(load_queue.size() < 500)) step();
      pulse_axi_reset(9);
      wait_load_drained();
      wait_resets_over();
      small_run("after an AXI reset during the bank stream");

      // both resets in mid-run
      section("both resets in mid-run");
      for (int phase = 0; phase < 2; phase++) begin
        g = make_geometry(64, 64, 30, 10, 1, 1);
        start_busy_run(g, 60);
        step_to_phase(phase[0]);
        pulse_both_resets(8);
        wait_resets_over();
        check_reset_values($sformatf("after both resets in mid-run, phase %0d", phase));
        small_run("after both resets");
      end

      // core reset and AXI reset around the end of a run
      section("core reset and AXI reset around the end of a run");
      for (int delay = 0; delay < 6; delay++) begin
        bit axi_side = delay % 2;
        g = make_geometry(64, 64, 8, 2, 1, 1);
        write_register(IRQ_ENABLE, 32'h1);
        make_random_taps(g, 40);
        prepare_run(g);
        program_geometry(g);
        ready_percent[0] = 0;
        start_run();
        queue_offsets(ORDER_ROTATING);
        while (!(expected_left() == expected[0].size())) step();
        step(20);
        ready_percent[0] = 100;
        while (!(expected[0].size() == 0)) step();
        step(delay / 2);
        if (axi_side) begin
          pulse_axi_reset(8);
          wait_resets_over();
          expect_register(STATUS, DONE, 32'hFFFF_FFFF, "DONE kept through an AXI reset");
          clear_status(DONE);
        end else begin
          pulse_core_reset(4);
          wait_resets_over();
          expect_register(STATUS, 32'h0, 32'hFFFF_FFFF, "DONE cleared by a core reset");
          check_irq("after a core reset at the end of a run");
        end
        write_register(IRQ_ENABLE, 32'h0);
        small_run("after a reset at the end of a run");
      end

      // random resets in random traffic
      section("random resets in random traffic");
      repeat (4) begin
        int kind = $urandom_range(2);
        g = make_geometry(64, 64, 20 + $urandom_range(20), 8, 1, 1);
        start_busy_run(g, $urandom_range(100));
        step($urandom_range(200));
        case (kind)
          0:       pulse_core_reset(4 + $urandom_range(6));
          1:       pulse_axi_reset(8 + $urandom_range(6));
          default: pulse_both_resets(8 + $urandom_range(6));
        endcase
        wait_resets_over();
        if (kind == 1) begin
          wait_samples("random AXI reset");
          finish_run("random AXI reset");
        end else begin
          for (int t = 0; t < 8; t++)
            expected[t].delete();
          clear_status(32'hFF);
        end
        small_run($sformatf("after a random reset of kind %0d", kind));
      end
    endtask

    // REVIEW CASES

    // Every tile but `held` finishes its run, and the held tile's last sample waits at its port.
    task hold_last_sample(input int held, input string note);
      longint deadline = port.cycle + STALL_LIMIT;
      forever begin
        if (expected[held].size() <= 1) begin
          ready_percent[held]  = 0;
          port.smp_ready[held] = 1'b0;
        end
        if (expected[held].size() == 1 && expected_left() == 1 && port.smp_valid[held] === 1'b1 &&
            load_queue.size() == 0 && !port.ld_valid)
          return;
        if (port.cycle > deadline) begin
          report_error($sformatf("%s: the run did not reach its last sample, samples left %0d, %0d beats queued",
                                 note, expected_left(), load_queue.size()));
          return;
        end
        step();
      end
    endtask

    // The run ends when the held tile's last sample is released. With `surplus` set, the finished tiles
    // get offset beats beyond their need until the stream is cut, and the next tile's bank beats follow
    // the last of them. The last surplus beat must then transfer `aim` edges after the run's end, which
    // falls `end_delay` cycles after the last sample. Without `surplus`, the first bank beat waits at the
    // pins through the run's end, and bank_delay returns the cycles from the last sample to its transfer.
    task surplus_at_run_end(input int held, input bit surplus, input int lead, input int phase, input int aim,
                            input int end_delay, output int bank_delay);
      geometry_t g = make_geometry(64, 64, 8, 2, 1, 1);
      string  note = surplus ? $sformatf("review case 5, lead %0d, phase %0d", lead, phase)
                             : "review case 5, run without surplus beats";
      int     accepted;
      longint deadline;
      longint release_tick;
      longint stop_tick;
      longint surplus_cycle;
      longint end_cycle;
      longint end_edge;
      int     errors_before = errors;

      bank_delay = 0;
      make_random_taps(g, 40);
      prepare_run(g);
      program_geometry(g);
      start_run();
      queue_offsets(ORDER_ROTATING);
      hold_last_sample(held, note);

      // surplus stream
      step(8);
      if (surplus) begin
        deadline = port.cycle + 200;
        for (int round = 0; round < 16; round++)
          for (int t = 0; t < 8; t++)
            if (t != held)
              load_queue.push_back(offset_beat(t, tile_beats(t) + round));
        accepted = offset_beats_accepted;
        while (offset_beats_accepted - accepted < 6 && port.cycle <= deadline)
          step();
        do step(); while (!ld_fire && port.cycle <= deadline);
        surplus_cycle = port.cycle;
        if (port.cycle > deadline)
          report_error($sformatf("%s: offset beats beyond the run's need are not accepted while it is active", note));
      end

      // release and cut
      // Surplus beats go one per two cycles, so the beat kept at the pins by the cut transfers one or two
      // edges later, and `phase` moves the end against that rhythm. A cut at the run's last active cycle
      // keeps a beat offered there, which transfers at the edge after the end.
      release_tick = port.cycle + 8 + phase;
      stop_tick    = surplus ? release_tick + end_delay - 1 - lead : release_tick - 4;
      accepted     = offset_beats_accepted;
      forever begin
        if (offset_beats_accepted != accepted) begin
          accepted      = offset_beats_accepted;
          surplus_cycle = port.cycle;
        end
        if (port.cycle == stop_tick) begin
          int keep = port.ld_valid ? 1 : 0;
          while (load_queue.size() > keep)
            load_queue.delete(load_queue.size() - 1);
          random_image();
          bank_accept_cycle[0] = -1;
          queue_tile_load(1'b0);
        end
        if (port.cycle == release_tick) begin
          ready_percent[held]  = 100;
          port.smp_ready[held] = 1'b1;
        end
        if (port.cycle > stop_tick && expected_left() == 0 && load_queue.size() > 0 && !load_queue[0].address[10])
          break;
        if (port.cycle > release_tick + STALL_LIMIT) begin
          if (expected_left() == 0)
            report_error($sformatf("%s: an offset beat beyond the run's need still waits at the pins after the last sample",
                                   note));
          else
            report_error($sformatf("%s: the held sample did not transfer after its release", note));
          break;
        end
        step();
      end
      ready_percent[held] = 100;
      end_cycle = last_sample_cycle;
      end_edge  = end_cycle + end_delay;
      finish_run(note);
      if (surplus) begin
        $display("%s: last surplus offset beat %0d cycles after the last sample and %0d from the run's end",
                 note, surplus_cycle - end_cycle, surplus_cycle - end_edge);
        if (surplus_cycle - end_edge != aim)
          report_error($sformatf("%s: the last surplus offset beat transferred %0d edges from the run's end, not %0d",
                                 note, surplus_cycle - end_edge, aim));
      end

      // next tile and a checked run
      wait_load_drained(3000);
      if (bank_accept_cycle[0] >= 0) begin
        bank_delay = int'(bank_accept_cycle[0] - end_cycle);
        if (bank_delay <= 0)
          report_error($sformatf("%s: bank beat accepted at cycle %0d, before the last sample of the active run at %0d",
                                 note, bank_accept_cycle[0], end_cycle));
      end
      small_run({note, ", run on the next tile"});

      // recover from a failed alignment
      if (errors != errors_before) begin
        pulse_core_reset(4);
        wait_resets_over();
        load_new_tile();
      end
    endtask

    // Tile `held` keeps smp_ready low from START and never finishes reading its first half, so it takes
    // exactly its beats 0 to 65 (two halves and its two-beat buffer). Its beats 66 and 67 then wait in
    // its side, and beat 68 waits at the head of the port. Tile `ahead` on the other side completes its
    // second half between beats 67 and 68, so it must pass its 256th sample during the hold. Tile `behind`
    // completes its second half with the beat after beat 68, so it must not.
    task full_side_in_order(input int held, input int gap, input int hold_extra);
      geometry_t g    = make_geometry(64, 64, 32, 16, 1, 1);
      string     note = $sformatf("review case 6, tile %0d, gap %0d, hold %0d", held, gap, hold_extra);
      bit        west = held inside {0, 1, 4, 5};
      int        far_tiles [$];
      int        near_beats [$];
      int        far_beats [$];
      int        rest [$];
      int        order [$];
      int        used [8];
      int        next [8];
      int        ahead;
      int        behind;
      int        blocker;
      int        first_accepted;
      int        accepted;
      int        ahead_samples;
      int        behind_samples;
      longint    quiet_since;
      longint    deadline;

      make_mix_taps(g, 20, 10, 4);
      for (int t = 0; t < 8; t++) begin
        used[t] = 0;
        next[t] = 0;
        if ((t inside {0, 1, 4, 5}) != west)
          far_tiles.push_back(t);
      end
      far_tiles.shuffle();
      ahead  = far_tiles[0];
      behind = far_tiles[1];

      // lead-in, sides alternating and each side's tiles shuffled in every round
      for (int t = 0; t < 8; t++)
        used[t] = t == held ? 66 : (t == ahead || t == behind ? 63 : 64);
      for (int round = 0; round < used[held]; round++) begin
        int near_round [$];
        int far_round [$];
        for (int t = 0; t < 8; t++)
          if (round < used[t])
            if ((t inside {0, 1, 4, 5}) == west)
              near_round.push_back(t);
            else
              far_round.push_back(t);
        near_round.shuffle();
        far_round.shuffle();
        near_beats = {near_beats, near_round};
        far_beats  = {far_beats, far_round};
      end
      while (near_beats.size() > 0 || far_beats.size() > 0) begin
        if (near_beats.size() > 0)
          order.push_back(near_beats.pop_front());
        if (far_beats.size() > 0)
          order.push_back(far_beats.pop_front());
      end

      // held beats 66 to 71, `gap` beats apart
      for (int b = 66; b < tile_beats(held); b++) begin
        for (int f = 0; f < gap && b > 66; f++) begin
          int t;
          if (b == 68 && f == 0)
            t = ahead;
          else if (b == 69 && f == 0)
            t = behind;
          else if (b < 69)
            t = far_tiles[2 + $urandom_range(1)];
          else
            do t = $urandom_range(7); while (t == held || used[t] >= tile_beats(t));
          order.push_back(t);
          used[t]++;
        end
        if (b == 68)
          blocker = order.size();
        order.push_back(held);
        used[held]++;
        if (b == 68 && gap == 0) begin
          order.push_back(behind);
          used[behind]++;
        end
      end
      if (gap == 0) begin
        order.push_back(ahead);
        used[ahead]++;
      end

      // the rest, shuffled
      for (int t = 0; t < 8; t++)
        repeat (tile_beats(t) - used[t]) rest.push_back(t);
      rest.shuffle();
      order = {order, rest};

      // held run
      prepare_run(g);
      program_geometry(g);
      ready_percent[held] = 0;
      start_run();
      first_accepted = offset_beats_accepted;
      foreach (order[i]) begin
        load_queue.push_back(offset_beat(order[i], next[order[i]]));
        next[order[i]]++;
      end

      // hold until the port stops and `ahead` is into its second half
      accepted    = offset_beats_accepted;
      quiet_since = port.cycle;
      deadline    = port.cycle + 2000;
      do begin
        step();
        if (offset_beats_accepted != accepted) begin
          accepted    = offset_beats_accepted;
          quiet_since = port.cycle;
        end
        ahead_samples = tile_taps(g, ahead) - expected[ahead].size();
      end while ((port.cycle - quiet_since < 40 || (gap > 0 && ahead_samples <= 256)) && port.cycle < deadline);
      step(hold_extra);

      // checks before the release
      accepted       = offset_beats_accepted - first_accepted;
      ahead_samples  = tile_taps(g, ahead) - expected[ahead].size();
      behind_samples = tile_taps(g, behind) - expected[behind].size();
      $display("%s: %0d beats in before the release, beat 68 of tile %0d is beat %0d of the run", note, accepted,
               held, blocker);
      if (accepted != blocker + 1 && accepted != blocker + 2)
        report_error($sformatf("%s: %0d offset beats transferred while tile %0d was held, expected %0d or %0d",
                               note, accepted, held, blocker + 1, blocker + 2));
      if (gap > 0 && ahead_samples <= 256)
        report_error($sformatf("%s: tile %0d stopped at %0d samples, though its second half went in ahead of the waiting beat",
                               note, ahead, ahead_samples));
      if (behind_samples > 256)
        report_error($sformatf("%s: tile %0d has %0d samples, though its second half needs the beat behind the waiting one",
                               note, behind, behind_samples));

      // release and every sample in tap order
      ready_percent[held] = 100;
      wait_samples(note);
      finish_run(note);
    endtask

    task test_review();
      geometry_t g;
      geometry_t other;
      logic [31:0] status;
      cycle_limit = 60000;
      power_on();
      load_new_tile(1'b1);

      // case 1: AXI reset after an odd number of starts
      $display("review case 1: AXI reset alone in mid-run after an odd number of starts");
      g = make_geometry(64, 64, 24, 10, 1, 1);
      start_busy_run(g, 40);
      write_register(IN_SIZE, 32'h0010_0010);
      pulse_axi_reset(8);
      wait_resets_over();
      expect_register(IN_SIZE, 32'h003F_003F, 32'hFFFF_FFFF, "review case 1");
      wait_samples("review case 1, run through an AXI reset");
      wait_status(DONE | ACTIVE, DONE, 400, "review case 1, DONE after the AXI reset");
      expect_register(STATUS, DONE, 32'hFFFF_FFFF, "review case 1, no false start");
      clear_status(DONE);
      g = make_geometry(64, 64, 6, 3, 1, 1);
      make_random_taps(g, 40);
      prepare_run(g);
      queue_offsets(ORDER_ROTATING);
      expect_offsets_held(40, "review case 1, after the AXI reset");
      program_geometry(g);
      start_run();
      wait_samples("review case 1");
      finish_run("review case 1");

      $display("review case 1: core reset alone after an odd number of starts");
      small_run("review case 1, third start");
      pulse_core_reset(4);
      wait_resets_over();
      expect_register(STATUS, 32'h0, 32'hFFFF_FFFF, "review case 1, not armed after a core reset");
      make_random_taps(g, 40);
      prepare_run(g);
      queue_offsets(ORDER_ROTATING);
      expect_offsets_held(40, "review case 1, after the core reset");
      program_geometry(g);
      start_run();
      wait_samples("review case 1, after the core reset");
      finish_run("review case 1, after the core reset");
      g = make_geometry(64, 64, 24, 10, 1, 1);
      start_busy_run(g, 40);
      pulse_core_reset(4);
      wait_resets_over();
      expect_register(STATUS, 32'h0, 32'hFFFF_FFFF, "review case 1, core reset in mid-run after five starts");
      g = make_geometry(64, 64, 6, 3, 1, 1);
      make_random_taps(g, 40);
      prepare_run(g);
      queue_offsets(ORDER_ROTATING);
      expect_offsets_held(40, "review case 1, after the core reset in mid-run");
      program_geometry(g);
      start_run();
      wait_samples("review case 1, after the core reset in mid-run");
      finish_run("review case 1, after the core reset in mid-run");

      // case 2: core reset alone during AXI traffic
      $display("review case 2: core reset alone while AXI traffic runs");
      for (int phase = 0; phase < 2; phase++) begin
        bit traffic = 1'b1;
        longint transfers_in_reset = 0;
        logic [31:0] in_size_value;
        read_register(IN_SIZE, in_size_value);
        fork
          while (traffic) begin
            logic [31:0] value = $urandom & IRQ_MASK;
            write_register(IRQ_ENABLE, value);
            expect_register(IRQ_ENABLE, value, 32'hFFFF_FFFF, "review case 2");
            expect_register(IN_SIZE, in_size_value, 32'hFFFF_FFFF, "review case 2");
          end
          begin
            step(7 + phase);
            port.core_rst_n = 1'b0;
            while (!(core_in_reset)) step();
            transfers_in_reset = axi_transfers;
            step(30);
            transfers_in_reset = axi_transfers - transfers_in_reset;
            port.core_rst_n = 1'b1;
            step(40);
            traffic = 1'b0;
          end
        join
        if (transfers_in_reset < 6)
          report_error($sformatf("review case 2: only %0d AXI transfers during the core reset", transfers_in_reset));
        wait_resets_over();
        write_register(IRQ_ENABLE, 32'h0);
        small_run("review case 2");
      end

      // case 3: START while active with another geometry
      $display("review case 3: START while a run is active");
      g = make_geometry(64, 64, 24, 10, 1, 1);
      other = make_geometry(20, 30, 5, 7, 2, 3);
      start_busy_run(g, 40);
      program_geometry(other);
      start_run();
      expect_register(STATUS, ACTIVE | START_REJECTED, 32'hFFFF_FFFF, "review case 3");
      wait_samples("review case 3, run with its own configuration");
      wait_status(DONE | ACTIVE, DONE, 400, "review case 3");
      expect_register(STATUS, DONE | START_REJECTED, 32'hFFFF_FFFF, "review case 3, no second run");
      clear_status(DONE | START_REJECTED);
      make_random_taps(other, 40);
      prepare_run(other);
      queue_offsets(ORDER_ROTATING);
      expect_offsets_held(40, "review case 3, no second run armed");
      start_run();
      wait_samples("review case 3, the next run");
      finish_run("review case 3, the next run");

      // case 4: kernel origin and modulation
      $display("review case 4: kernel origin and modulation");
      begin
        logic [63:0] pixel = {8'sd64, 8'sd0, -8'sd3, 8'sd3, 8'sd1, -8'sd1, -8'sd128, 8'sd127};
        logic [63:0] half  = {8'sd32, 8'sd0, -8'sd1, 8'sd2, 8'sd1, 8'sd0, -8'sd64, 8'sd64};
        g = make_geometry(64, 64, 8, 5, 1, 1);
        image[4][4] = pixel;
        load_queue.push_back(bank_beat(2 * 32 + 2));
        wait_load_drained();
        make_random_taps(g, 40);
        taps[4][36] = tap_word(0, 0, 128);
        for (int k = 1; k < 9; k++)
          taps[4][36 + k] = tap_word(-16 * (k % 3), -16 * (k / 3), 64);
        capture_samples = 1'b1;
        for (int t = 0; t < 8; t++)
          received[t].delete();
        run(g, "review case 4");
        capture_samples = 1'b0;
        if (received[4].size() < 45)
          report_error("review case 4: tile 4 returned too few samples");
        else begin
          if (received[4][36] !== pixel)
            report_error($sformatf("review case 4: pixel (4,4) tap 0, zero offset, m 128 gave %h, expected %h",
                                   received[4][36], pixel));
          for (int k = 1; k < 9; k++)
            if (received[4][36 + k] !== half)
              report_error($sformatf("review case 4: tap %0d at (4,4) with m 64 gave %h, expected %h", k,
                                     received[4][36 + k], half));
        end
      end

      // case 5: surplus offset beats at the run's end
      // The specification gives no delay from the last sample to the run's end, so a run without surplus
      // beats measures when a waiting bank beat goes in. ld_ready is a register fed by the run's state
      // before each edge, so that beat goes in at the second edge after the end. Without the figure the
      // end is taken as the edge after the last sample, because smp_ready enters a register.
      $display("review case 5: offset beats beyond the run's need at the edge where the run ends");
      begin
        int bank_delay;
        int end_delay = 1;

        // lead, phase and the last surplus beat's edge from the end
        int alignments [5][3] = '{'{0, 0, 0}, '{0, 1, -1}, '{1, 0, -2}, '{1, 1, -1}, '{-1, 1, 1}};

        surplus_at_run_end(5, 1'b0, 0, 0, 0, 0, bank_delay);
        if (bank_delay > 0)
          end_delay = bank_delay - 2;
        $display("review case 5: a waiting bank beat goes in %0d cycles after the last sample", bank_delay);
        foreach (alignments[a])
          surplus_at_run_end(5, 1'b1, alignments[a][0], alignments[a][1], alignments[a][2], end_delay, bank_delay);
      end

      // case 6: one tile's offset beats back to back while its side is full
      $display("review case 6: one tile's offset beats back to back while its side is full");
      begin
        // cycles held after the port stops
        int holds [6] = '{0, 150, 20, 300, 5, 60};
        foreach (holds[h])
          full_side_in_order(h < 3 ? 0 : 6, h % 3, holds[h]);
      end
    endtask

    // MODEL CASES

    logic [31:0]  case_config   [12];
    logic [255:0] case_bank     [1024];
    logic [263:0] case_offsets  [MAX_CASE_BEATS];
    logic [63:0]  case_expected [MAX_SAMPLES];

    task run_case(input string name);
      string directory = {"tests/cases/", name, "/"};
      string files [4] = '{"config.hex", "bank.hex", "offsets.hex", "expected.hex"};
      geometry_t g;
      int beats;
      int index = 0;
      int disagreements = 0;
      logic [63:0] words [8][$];

      foreach (files[f]) begin
        int handle = $fopen({directory, files[f]}, "r");
        if (handle == 0) begin
          report_error({"case file missing: ", directory, files[f]});
          return;
        end
        $fclose(handle);
      end
      $readmemh({directory, "config.hex"}, case_config);
      $readmemh({directory, "bank.hex"}, case_bank);
      $readmemh({directory, "offsets.hex"}, case_offsets);
      $readmemh({directory, "expected.hex"}, case_expected);

      g = geometry_of(case_config[0], case_config[1], case_config[2]);
      beats = case_config[3];
      for (int t = 0; t < 8; t++)
        if (case_config[4 + t] != 32'(tile_taps(g, t)))
          report_error($sformatf("case %s: tile %0d has %0d samples, the geometry gives %0d", name, t,
                                 case_config[4 + t], tile_taps(g, t)));

      // banks
      for (int quad = 0; quad < 1024; quad++) begin
        beat_t beat;
        beat.address = {1'b0, 10'(quad)};
        beat.data = case_bank[quad];
        store_bank_word(quad, case_bank[quad]);
        load_queue.push_back(beat);
      end
      wait_load_drained();

      // taps and expected samples
      run_number++;
      clear_taps();
      for (int b = 0; b < beats; b++)
        for (int w = 0; w < 4; w++)
          words[case_offsets[b][258:256]].push_back(case_offsets[b][64*w +: 64]);
      for (int t = 0; t < 8; t++) begin
        for (int i = 0; i < int'(case_config[4 + t]); i++) begin
          expectation_t e = expect_tap(g, t, i, words[t][i / 2][32 * (i % 2) +: 32]);
          if (e.value !== case_expected[index])
            disagreements++;
          e.value = case_expected[index];
          expected[t].push_back(e);
          index++;
        end
      end
      if (disagreements > 0)
        report_error($sformatf("case %s: the bench's arithmetic disagrees with expected.hex on %0d samples", name,
                               disagreements));

      // run
      write_register(IN_SIZE, case_config[0]);
      write_register(OUT_SIZE, case_config[1]);
      write_register(STEP, case_config[2]);
      start_run();
      open_window();
      for (int b = 0; b < beats; b++) begin
        beat_t beat;
        beat.address = {1'b1, 7'd0, case_offsets[b][258:256]};
        beat.data = case_offsets[b][255:0];
        load_queue.push_back(beat);
      end
      wait_samples({"case ", name});
      finish_run({"case ", name});
      $display("case %s: %0d samples compared", name, index);
    endtask

    task test_cases();
      string name;
      cycle_limit = 40000;
      power_on();
      if ($value$plusargs("case=%s", name))
        run_case(name);
      else begin
        run_case("basic");
        run_case("edges");
        run_case("mix");
      end
    endtask

    // MAIN

    task finish_bench();
      for (int t = 0; t < 8; t++)
        ready_percent[t] = 100;
      step(40);
      if (expected_left() != 0)
        report_error($sformatf("%0d expected samples never arrived", expected_left()));
      if (load_queue.size() != 0)
        report_error($sformatf("%0d load beats never accepted", load_queue.size()));
      $display("%s: %0d samples checked in %0d cycles", test_name, samples_received, port.cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    function new(virtual hb_dce_pins pins);
      port = pins;
    endfunction

    task main();
      int seed;
      for (int t = 0; t < 8; t++) begin
        ready_percent[t]    = 100;
        ready_hold_until[t] = 0;
      end
      foreach (bank_accept_cycle[i])
        bank_accept_cycle[i] = -1;
      void'($value$plusargs("test=%s", test_name));
      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
      case (test_name)
        "workload":       test_workload();
        "latency":        test_latency();
        "all_fractional": test_all_fractional();
        "edges":          test_edges();
        "errors":         test_errors();
        "resets":         test_resets();
        "review":         test_review();
        "cases":          test_cases();
        default:          report_error({"unknown test ", test_name});
      endcase
      finish_bench();
    endtask

  endclass

endpackage
