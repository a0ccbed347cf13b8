`timescale 1ns/1ps

module tb_xcheck;

  reg           clk = 1'b0;
  reg           pclk = 1'b0;
  reg           rst_n = 1'b0;
  reg           presetn = 1'b0;
  reg  [11:0]   apb_paddr = 12'd0;
  reg           apb_psel = 1'b0;
  reg           apb_penable = 1'b0;
  reg           apb_pwrite = 1'b0;
  reg  [31:0]   apb_pwdata = 32'd0;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;
  wire [7:0]    disp_valid;
  wire [1023:0] disp_cmd;
  reg  [7:0]    cred_return = 8'd0;
  reg  [7:0]    sig_valid = 8'd0;
  reg  [87:0]   sig_event = 88'd0;
  wire [7:0]    sig_ready;
  wire          axi_arvalid;
  reg           axi_arready = 1'b1;
  wire [39:0]   axi_araddr;
  wire [4:0]    axi_arid;
  wire [7:0]    axi_arlen;
  wire [2:0]    axi_arsize;
  wire [1:0]    axi_arburst;
  reg           axi_rvalid = 1'b0;
  wire          axi_rready;
  reg  [127:0]  axi_rdata = 128'd0;
  reg  [4:0]    axi_rid = 5'd0;
  reg  [1:0]    axi_rresp = 2'd0;
  reg           axi_rlast = 1'b0;
  reg           test_mode = 1'b0;
  reg           scan_en = 1'b0;
  reg  [15:0]   scan_in = 16'd0;
  wire [15:0]   scan_out;

  oarlock dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .irq(irq),
    .disp_valid(disp_valid), .disp_cmd(disp_cmd), .cred_return(cred_return),
    .sig_valid(sig_valid), .sig_event(sig_event), .sig_ready(sig_ready),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_araddr(axi_araddr), .axi_arid(axi_arid),
    .axi_arlen(axi_arlen), .axi_arsize(axi_arsize), .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rdata(axi_rdata), .axi_rid(axi_rid),
    .axi_rresp(axi_rresp), .axi_rlast(axi_rlast),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #0.533333 clk = ~clk;

  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // CHECKED OUTPUTS
  reg checking = 1'b0;
  integer clk_edges = 0;

  task check_output(input [8*16-1:0] name, input known);
    if (checking && !known) begin
      $display("XCHECK FAIL: %0s is unknown at %0t ns", name, $time);
      $finish;
    end
  endtask

  always @(negedge clk) begin
    clk_edges = clk_edges + 1;
    check_output("disp_valid", ^disp_valid !== 1'bx);
    check_output("sig_ready", ^sig_ready !== 1'bx);
    check_output("axi_arvalid", ^axi_arvalid !== 1'bx);
    check_output("axi_rready", ^axi_rready !== 1'bx);
    check_output("scan_out", ^scan_out !== 1'bx);
  end

  always @(negedge pclk) begin
    check_output("apb_pready", ^apb_pready !== 1'bx);
    check_output("apb_pslverr", ^apb_pslverr !== 1'bx);
    check_output("irq", ^irq !== 1'bx);
  end

  // APB READ
  task apb_read(input [11:0] addr);
    integer waited;
    begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = addr;
      @(negedge pclk);
      apb_penable = 1'b1;
      waited = 0;
      #2.5;
      while (apb_pready !== 1'b1 && waited < 200) begin
        @(negedge pclk);
        #2.5;
        waited = waited + 1;
      end
      if (apb_pready !== 1'b1) begin
        $display("XCHECK FAIL: apb_pready never rose for a read of 0x%03x", addr);
        $finish;
      end
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // SEQUENCE
  // Both resets are held from time 0, so every flop starts unknown and only the resets may clear it.
  initial begin
    repeat (40) @(negedge clk);
    checking = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    apb_read(12'h004);
    repeat (200) @(negedge clk);
    apb_read(12'h000);
    apb_read(12'h004);
    apb_read(12'h014);
    apb_read(12'h110);
    repeat (100) @(negedge clk);
    $display("XCHECK PASS after %0d clk cycles", clk_edges);
    $finish;
  end

endmodule
