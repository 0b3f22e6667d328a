// ------------------------------------------------------------------
// sram_macro_model.sv
// Kit SRAM model with a port monitor for the testbench
// ------------------------------------------------------------------

// The macro behaves as the kit's functional model, whose core it holds.
// Every access is also passed to the testbench through its package,
// sampled at the falling edge, half a cycle before the macro takes it.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // ==================================================================
  // Port monitor
  // ==================================================================

  int id;

  initial id = kasolite_ras_tb_pkg::macro_monitor_register();

  always @(negedge A_CLK) begin
    kasolite_ras_tb_pkg::macro_access_t access;
    if (A_MEN !== 1'b0) begin
      access.id       = 8'(id);
      access.write    = (A_WEN === 1'b1);
      access.address  = A_ADDR;
      access.data     = A_DIN;
      access.bit_mask = A_BM;
      access.unknown  = $isunknown({A_MEN, A_WEN, A_ADDR, A_BIST_EN}) || A_BIST_EN ||
                        (access.write && $isunknown({A_DIN, A_BM}));
      kasolite_ras_tb_pkg::macro_accesses.push_back(access);
    end
  end

endmodule
