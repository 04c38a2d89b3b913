module svd_banks (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // ingress writes into the open observation buffer
  input  logic               ingress_ce,
  input  logic               ingress_buffer,
  input  logic [7:0]         ingress_addr,
  input  logic [95:0]        ingress_rx_wdata,
  input  logic [95:0]        ingress_tr_wdata,

  // update engine: 0 OBS_RX, 1 OBS_TR, 2 U0, 3 V0, 4 U1, 5 V1, 6 U2, 7 V2, 8 U3, 9 V3, 10 S
  input  logic               upd_buffer,
  input  logic [10:0]        upd_ce,
  input  logic [10:0]        upd_we,
  input  logic [10:0][7:0]   upd_addr,
  input  logic [10:0][127:0] upd_wdata,
  output logic [10:0][127:0] upd_rdata,

  // egress reads
  input  logic               egress_ce,
  input  logic [7:0]         egress_addr,
  input  logic [1:0]         egress_mode,
  output logic [3:0][127:0]  u_rdata,
  output logic [3:0][127:0]  v_rdata,
  output logic [63:0]        s_rdata,

  // initialization writes
  input  logic               init_ce,
  input  logic [7:0]         init_addr
);

  localparam logic [63:0] SIGMA_ONE = {4{16'd4096}};

  logic [1:0]        ingress_hit;
  logic [1:0]        update_rx_hit;
  logic [1:0]        update_tr_hit;
  logic [3:0]        egress_hit;

  logic [1:0]        rx_ce;
  logic [1:0]        rx_we;
  logic [1:0][7:0]   rx_addr;
  logic [1:0][127:0] rx_wdata;
  logic [1:0][127:0] rx_rdata;
  logic [1:0]        tr_ce;
  logic [1:0]        tr_we;
  logic [1:0][7:0]   tr_addr;
  logic [1:0][127:0] tr_wdata;
  logic [1:0][127:0] tr_rdata;

  logic [3:0]        u_ce;
  logic [3:0]        u_we;
  logic [3:0][7:0]   u_addr;
  logic [3:0][127:0] u_wdata;
  logic [3:0]        v_ce;
  logic [3:0]        v_we;
  logic [3:0][7:0]   v_addr;
  logic [3:0][127:0] v_wdata;

  logic              s_ce;
  logic              s_we;
  logic [7:0]        s_addr;
  logic [63:0]       s_wdata;

  // observation buffers
  // an observation word has 96 bits, and the top 32 bits of the macro are written as 0
  // each request is gated by its own ce, so the muxes are and-or trees
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ingress_hit[b] = ingress_ce & (ingress_buffer == 1'(b));
      update_rx_hit[b] = upd_ce[0] & (upd_buffer == 1'(b));
      update_tr_hit[b] = upd_ce[1] & (upd_buffer == 1'(b));

      rx_ce[b] = ingress_hit[b] | update_rx_hit[b];
      rx_we[b] = ingress_hit[b] | (update_rx_hit[b] & upd_we[0]);
      rx_addr[b] = ({8{ingress_hit[b]}} & ingress_addr) | ({8{update_rx_hit[b]}} & upd_addr[0]);
      rx_wdata[b] = ({128{ingress_hit[b]}} & {32'd0, ingress_rx_wdata}) | ({128{update_rx_hit[b]}} & upd_wdata[0]);

      tr_ce[b] = ingress_hit[b] | update_tr_hit[b];
      tr_we[b] = ingress_hit[b] | (update_tr_hit[b] & upd_we[1]);
      tr_addr[b] = ({8{ingress_hit[b]}} & ingress_addr) | ({8{update_tr_hit[b]}} & upd_addr[1]);
      tr_wdata[b] = ({128{ingress_hit[b]}} & {32'd0, ingress_tr_wdata}) | ({128{update_tr_hit[b]}} & upd_wdata[1]);
    end
  end

  // U and V banks
  // initialization writes the identity column e_i into every word of U_i and V_i
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      egress_hit[i] = egress_ce & (egress_mode == 2'(i));

      u_ce[i] = upd_ce[2 + 2 * i] | egress_hit[i] | init_ce;
      u_we[i] = (upd_ce[2 + 2 * i] & upd_we[2 + 2 * i]) | init_ce;
      u_addr[i] = ({8{upd_ce[2 + 2 * i]}} & upd_addr[2 + 2 * i])
                | ({8{egress_hit[i]}} & egress_addr)
                | ({8{init_ce}} & init_addr);
      u_wdata[i] = ({128{upd_ce[2 + 2 * i]}} & upd_wdata[2 + 2 * i])
                 | ({128{init_ce}} & (128'(16'sd32767) << (32 * i)));

      v_ce[i] = upd_ce[3 + 2 * i] | egress_hit[i] | init_ce;
      v_we[i] = (upd_ce[3 + 2 * i] & upd_we[3 + 2 * i]) | init_ce;
      v_addr[i] = ({8{upd_ce[3 + 2 * i]}} & upd_addr[3 + 2 * i])
                | ({8{egress_hit[i]}} & egress_addr)
                | ({8{init_ce}} & init_addr);
      v_wdata[i] = ({128{upd_ce[3 + 2 * i]}} & upd_wdata[3 + 2 * i])
                 | ({128{init_ce}} & (128'(16'sd32767) << (32 * i)));
    end
  end

  // S bank
  assign s_ce = upd_ce[10] | egress_ce | init_ce;
  assign s_we = (upd_ce[10] & upd_we[10]) | init_ce;
  assign s_addr = ({8{upd_ce[10]}} & upd_addr[10])
                | ({8{egress_ce}} & egress_addr)
                | ({8{init_ce}} & init_addr);
  assign s_wdata = ({64{upd_ce[10]}} & upd_wdata[10][63:0])
                 | ({64{init_ce}} & SIGMA_ONE);

  svd_sram_256x128 #(
    .WRITE_BITS(96)
  ) u_rx0 (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .ce(rx_ce[0]),
    .we(rx_we[0]),
    .addr(rx_addr[0]),
    .wdata(rx_wdata[0]),
    .rdata(rx_rdata[0])
  );

  svd_sram_256x128 #(
    .WRITE_BITS(96)
  ) u_rx1 (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .ce(rx_ce[1]),
    .we(rx_we[1]),
    .addr(rx_addr[1]),
    .wdata(rx_wdata[1]),
    .rdata(rx_rdata[1])
  );

  svd_sram_256x128 #(
    .WRITE_BITS(96)
  ) u_tr0 (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .ce(tr_ce[0]),
    .we(tr_we[0]),
    .addr(tr_addr[0]),
    .wdata(tr_wdata[0]),
    .rdata(tr_rdata[0])
  );

  svd_sram_256x128 #(
    .WRITE_BITS(96)
  ) u_tr1 (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .ce(tr_ce[1]),
    .we(tr_we[1]),
    .addr(tr_addr[1]),
    .wdata(tr_wdata[1]),
    .rdata(tr_rdata[1])
  );

  svd_sram_256x128 u_u0 (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .ce(u_ce[0]),
    .we(u_we[0]),
    .addr(u_addr[0]),
    .wdata(u_wdata[0]),
    .rdata(u_rdata[0])
  );

  svd_sram_256x128 u_v0 (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .ce(v_ce[0]),
    .we(v_we[0]),
    .addr(v_addr[0]),
    .wdata(v_wdata[0]),
    .rdata(v_rdata[0])
  );

  svd_sram_256x128 u_u1 (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .ce(u_ce[1]),
    .we(u_we[1]),
    .addr(u_addr[1]),
    .wdata(u_wdata[1]),
    .rdata(u_rdata[1])
  );

  svd_sram_256x128 u_v1 (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .ce(v_ce[1]),
    .we(v_we[1]),
    .addr(v_addr[1]),
    .wdata(v_wdata[1]),
    .rdata(v_rdata[1])
  );

  svd_sram_256x128 u_u2 (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .ce(u_ce[2]),
    .we(u_we[2]),
    .addr(u_addr[2]),
    .wdata(u_wdata[2]),
    .rdata(u_rdata[2])
  );

  svd_sram_256x128 u_v2 (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .ce(v_ce[2]),
    .we(v_we[2]),
    .addr(v_addr[2]),
    .wdata(v_wdata[2]),
    .rdata(v_rdata[2])
  );

  svd_sram_256x128 u_u3 (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .ce(u_ce[3]),
    .we(u_we[3]),
    .addr(u_addr[3]),
    .wdata(u_wdata[3]),
    .rdata(u_rdata[3])
  );

  svd_sram_256x128 u_v3 (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .ce(v_ce[3]),
    .we(v_we[3]),
    .addr(v_addr[3]),
    .wdata(v_wdata[3]),
    .rdata(v_rdata[3])
  );

  svd_sram_256x64 u_s (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .ce(s_ce),
    .we(s_we),
    .addr(s_addr),
    .wdata(s_wdata),
    .rdata(s_rdata)
  );

  // read data
  always_comb begin
    upd_rdata[0] = rx_rdata[upd_buffer];
    upd_rdata[1] = tr_rdata[upd_buffer];
    for (int i = 0; i < 4; i++) begin
      upd_rdata[2 + 2 * i] = u_rdata[i];
      upd_rdata[3 + 2 * i] = v_rdata[i];
    end
    upd_rdata[10] = {64'd0, s_rdata};
  end

  // one client per macro and cycle
  for (genvar b = 0; b < 2; b++) begin : gen_observation_check
    assert property (@(posedge clk) disable iff (rst) $onehot0({ingress_hit[b], update_rx_hit[b]}));
    assert property (@(posedge clk) disable iff (rst) $onehot0({ingress_hit[b], update_tr_hit[b]}));
  end

  for (genvar i = 0; i < 4; i++) begin : gen_bank_check
    assert property (@(posedge clk) disable iff (rst) $onehot0({upd_ce[2 + 2 * i], egress_hit[i], init_ce}));
    assert property (@(posedge clk) disable iff (rst) $onehot0({upd_ce[3 + 2 * i], egress_hit[i], init_ce}));
  end

  assert property (@(posedge clk) disable iff (rst) $onehot0({upd_ce[10], egress_ce, init_ce}));

endmodule
