`timescale 1ns / 1ps

module hb_dce_tb;

  import hb_dce_tb_pkg::*;

  hb_dce_pins  pins ();
  hb_dce_bench bench;

  // CLOCKS
  // The fabric's AXI clock rises one core edge after each edge that samples axi_phase high, as the
  // block's own axi_clk must. The bench runs its AXI master on this clock and never on the block's.

  real period_ns     = 0.937;
  int  high_ps;
  int  low_ps;
  bit  phase_sampled = 1'b0;
  bit  fabric_rise;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps  = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps);
      fabric_rise   = phase_sampled;
      phase_sampled = pins.axi_phase;
      pins.cycle++;
      if (fabric_rise)
        pins.fabric_cycle++;
      pins.fabric_edge = fabric_rise;
      pins.core_clk    = 1'b1;
      #(high_ps * 1ps);
      pins.core_clk    = 1'b0;
    end
  end

  // axi_phase alternation
  logic phase_previous = 1'b1;
  always @(posedge pins.core_clk) begin
    assert (pins.axi_phase != phase_previous)
      else if (bench != null) bench.report_error("axi_phase did not alternate");
    phase_previous <= pins.axi_phase;
  end

  // INPUT COPIES
  // The block's inputs are module variables, copied 1 ps after each falling edge. Verilator does not
  // always re-evaluate a netlist's continuous assignments after a class writes through a virtual
  // interface, and a gate-level run then reads stale AXI addresses.

  logic         drive_axi_phase;
  logic         drive_core_rst_n;
  logic         drive_axi_rst_n;
  logic         drive_s_axi_awvalid;
  logic [7:0]   drive_s_axi_awaddr;
  logic         drive_s_axi_wvalid;
  logic [31:0]  drive_s_axi_wdata;
  logic [3:0]   drive_s_axi_wstrb;
  logic         drive_s_axi_bready;
  logic         drive_s_axi_arvalid;
  logic [7:0]   drive_s_axi_araddr;
  logic         drive_s_axi_rready;
  logic         drive_ld_valid;
  logic [10:0]  drive_ld_addr;
  logic [255:0] drive_ld_data;
  logic [7:0]   drive_smp_ready;
  logic         drive_scan_en;
  logic [7:0]   drive_scan_in;

  task automatic copy_inputs();
    drive_axi_phase = pins.axi_phase;
    drive_core_rst_n = pins.core_rst_n;
    drive_axi_rst_n = pins.axi_rst_n;
    drive_s_axi_awvalid = pins.s_axi_awvalid;
    drive_s_axi_awaddr = pins.s_axi_awaddr;
    drive_s_axi_wvalid = pins.s_axi_wvalid;
    drive_s_axi_wdata = pins.s_axi_wdata;
    drive_s_axi_wstrb = pins.s_axi_wstrb;
    drive_s_axi_bready = pins.s_axi_bready;
    drive_s_axi_arvalid = pins.s_axi_arvalid;
    drive_s_axi_araddr = pins.s_axi_araddr;
    drive_s_axi_rready = pins.s_axi_rready;
    drive_ld_valid = pins.ld_valid;
    drive_ld_addr = pins.ld_addr;
    drive_ld_data = pins.ld_data;
    drive_smp_ready = pins.smp_ready;
    drive_scan_en = pins.scan_en;
    drive_scan_in = pins.scan_in;
  endtask

  initial copy_inputs();

  // DEVICE UNDER TEST

  hb_dce dut (
    .core_clk      (pins.core_clk),
    .axi_phase     (drive_axi_phase),
    .core_rst_n    (drive_core_rst_n),
    .axi_rst_n     (drive_axi_rst_n),
    .s_axi_awvalid (drive_s_axi_awvalid),
    .s_axi_awready (pins.s_axi_awready),
    .s_axi_awaddr  (drive_s_axi_awaddr),
    .s_axi_wvalid  (drive_s_axi_wvalid),
    .s_axi_wready  (pins.s_axi_wready),
    .s_axi_wdata   (drive_s_axi_wdata),
    .s_axi_wstrb   (drive_s_axi_wstrb),
    .s_axi_bvalid  (pins.s_axi_bvalid),
    .s_axi_bready  (drive_s_axi_bready),
    .s_axi_bresp   (pins.s_axi_bresp),
    .s_axi_arvalid (drive_s_axi_arvalid),
    .s_axi_arready (pins.s_axi_arready),
    .s_axi_araddr  (drive_s_axi_araddr),
    .s_axi_rvalid  (pins.s_axi_rvalid),
    .s_axi_rready  (drive_s_axi_rready),
    .s_axi_rdata   (pins.s_axi_rdata),
    .s_axi_rresp   (pins.s_axi_rresp),
    .irq           (pins.irq),
    .ld_valid      (drive_ld_valid),
    .ld_ready      (pins.ld_ready),
    .ld_addr       (drive_ld_addr),
    .ld_data       (drive_ld_data),
    .smp_valid     (pins.smp_valid),
    .smp_ready     (drive_smp_ready),
    .smp_data      (pins.smp_data),
    .scan_en       (drive_scan_en),
    .scan_in       (drive_scan_in),
    .scan_out      (pins.scan_out)
  );

  // BENCH STEP
  // Inputs change and outputs are judged at the falling edge, half a core cycle away from every
  // register of the block, so no edge of core_clk or axi_clk can race the bench.

  always @(negedge pins.core_clk)
    if (bench != null) begin
      bench.on_tick();
      pins.ticks++;
    end

  // The copy waits 1 ps, until the bench's threads have written their inputs for this step.
  always @(negedge pins.core_clk) begin
    #1ps;
    copy_inputs();
    end

  initial begin
    bench = new(pins);
    bench.main();
  end

endmodule
