module svd_sram_256x64 (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic         pin_ce;
  logic         pin_we;
  logic [7:0]   pin_addr;
  logic [63:0]  pin_wdata;
  logic         read_return;
  logic         macro_clk;
  logic         read_clk;
  logic [63:0]  macro_rdata;

  // pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_ce <= 1'b0;
      read_return <= 1'b0;
    end else begin
      pin_ce <= ce;
      read_return <= pin_ce & ~pin_we;
    end
  end

  // The macro sees an edge only in a cycle that accesses it, since its clock
  // pin draws the most power of the block whether or not it is enabled. The
  // pin registers stay on the free clock to keep hold at the macro inputs.
  svd_clock_gate u_macro_gate (
    .clk(clk),
    .enable(pin_ce | rst),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  always_ff @(posedge clk) begin
    pin_we <= we;
    pin_addr <= addr;
    pin_wdata <= wdata;
  end

  fakeram_256x64 u_macro (
    .rd_out(macro_rdata),
    .addr_in(pin_addr),
    .we_in(pin_we),
    .wd_in(pin_wdata),
    .clk(macro_clk),
    .ce_in(pin_ce)
  );

  // the macro output is valid only in the cycle after a read, so it is held here
  svd_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_return | rst),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

endmodule
