// ----------------------------------------------------------------------------
// mtr_scan_tb.sv : scan shift testbench of the gate netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module mtr_scan_tb;

  localparam real HALF_PERIOD_NS = 5.0;

  logic        core_clk   = 1'b0;
  logic        fab_clk    = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fab_rst_n  = 1'b1;
  logic        scan_en    = 1'b1;
  logic [15:0] scan_in    = '0;
  wire  [15:0] scan_out;

  wire         hit_ready;
  wire         res_valid;
  wire  [15:0] res_data;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;

  // Both clocks at the shift period, in phase
  always #(HALF_PERIOD_NS) core_clk = ~core_clk;
  always #(HALF_PERIOD_NS) fab_clk  = ~fab_clk;

  mtr dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .hit_valid     (1'b0),
    .hit_ready     (hit_ready),
    .hit_sop       (1'b0),
    .hit_eop       (1'b0),
    .hit_data      (32'd0),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_credit    (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  string       stimulus_path;
  string       response_path;
  int          stimulus_file;
  int          response_file;
  logic [15:0] word;
  int          shifts = 0;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)) begin
      $fatal(1, "SCAN BENCH needs +stimulus= and +response=");
    end
    stimulus_file = $fopen(stimulus_path, "r");
    response_file = $fopen(response_path, "w");
    if (stimulus_file == 0 || response_file == 0) begin
      $fatal(1, "SCAN BENCH cannot open %s or %s", stimulus_path, response_path);
    end

    // The resets stay inactive and no reset sequence is run, because every
    // flop takes SI while scan_en is high. The chains start unknown.
    while ($fscanf(stimulus_file, "%h\n", word) == 1) begin
      scan_in = word;
      @(negedge core_clk);
      $fdisplay(response_file, "%b", scan_out);
      shifts++;
    end

    $fclose(stimulus_file);
    $fclose(response_file);
    $display("SCAN BENCH done %0d shifts", shifts);
    $finish;
  end

endmodule
