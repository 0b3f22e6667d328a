// ------------------------------------------------------------------
// kasolite_ras_ports.svh
// Ports and instance of the design for the checks
// ------------------------------------------------------------------

logic         clk_core;
logic         clk_axi;
logic         rst_core_n;
logic         rst_axi_n;
logic         trap_valid;
logic         trap_ready;
logic [127:0] trap_data;
logic         scan_start;
logic         beam_valid;
logic [47:0]  beam_data;
logic [11:0]  axi_awaddr;
logic         axi_awvalid;
logic         axi_awready;
logic [31:0]  axi_wdata;
logic [3:0]   axi_wstrb;
logic         axi_wvalid;
logic         axi_wready;
logic [1:0]   axi_bresp;
logic         axi_bvalid;
logic         axi_bready;
logic [11:0]  axi_araddr;
logic         axi_arvalid;
logic         axi_arready;
logic [31:0]  axi_rdata;
logic [1:0]   axi_rresp;
logic         axi_rvalid;
logic         axi_rready;
logic         irq;
logic         dft_se;
logic         dft_tm;
logic [7:0]   dft_si;
logic [7:0]   dft_so;

kasolite_ras dut (
  .clk_core    (clk_core),
  .clk_axi     (clk_axi),
  .rst_core_n  (rst_core_n),
  .rst_axi_n   (rst_axi_n),
  .trap_valid  (trap_valid),
  .trap_ready  (trap_ready),
  .trap_data   (trap_data),
  .scan_start  (scan_start),
  .beam_valid  (beam_valid),
  .beam_data   (beam_data),
  .axi_awaddr  (axi_awaddr),
  .axi_awvalid (axi_awvalid),
  .axi_awready (axi_awready),
  .axi_wdata   (axi_wdata),
  .axi_wstrb   (axi_wstrb),
  .axi_wvalid  (axi_wvalid),
  .axi_wready  (axi_wready),
  .axi_bresp   (axi_bresp),
  .axi_bvalid  (axi_bvalid),
  .axi_bready  (axi_bready),
  .axi_araddr  (axi_araddr),
  .axi_arvalid (axi_arvalid),
  .axi_arready (axi_arready),
  .axi_rdata   (axi_rdata),
  .axi_rresp   (axi_rresp),
  .axi_rvalid  (axi_rvalid),
  .axi_rready  (axi_rready),
  .irq         (irq),
  .dft_se      (dft_se),
  .dft_tm      (dft_tm),
  .dft_si      (dft_si),
  .dft_so      (dft_so)
);
