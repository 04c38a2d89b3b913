`timescale 1ns/1ps

module tb_banks;

  logic               clk = 1'b0;
  logic               rst;
  logic               scan_en = 1'b0;
  logic               ingress_ce;
  logic               ingress_buffer;
  logic [7:0]         ingress_addr;
  logic [95:0]        ingress_rx_wdata;
  logic [95:0]        ingress_tr_wdata;
  logic               upd_buffer;
  logic [10:0]        upd_ce;
  logic [10:0]        upd_we;
  logic [10:0][7:0]   upd_addr;
  logic [10:0][127:0] upd_wdata;
  logic [10:0][127:0] upd_rdata;
  logic               egress_ce;
  logic [7:0]         egress_addr;
  logic [1:0]         egress_mode;
  logic [3:0][127:0]  u_rdata;
  logic [3:0][127:0]  v_rdata;
  logic [63:0]        s_rdata;
  logic               init_ce;
  logic [7:0]         init_addr;

  svd_banks dut (.*);

  always #0.357 clk = ~clk;

  // macros 0 RX0, 1 RX1, 2 TR0, 3 TR1, 4 + 2i U_i, 5 + 2i V_i, 12 S
  logic [127:0] shadow [13][256];
  logic [127:0] returned [13];
  logic [127:0] due_value [13][3];
  logic         due_valid [13][3];
  int           errors = 0;
  int           reads_checked = 0;
  longint       cycle = 0;

  task automatic fail(string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [127:0] macro_rdata(int m);
    case (m)
      0, 1: return dut.rx_rdata[m];
      2, 3: return dut.tr_rdata[m - 2];
      12: return {64'd0, s_rdata};
      default: return (m % 2 == 0) ? u_rdata[(m - 4) / 2] : v_rdata[(m - 5) / 2];
    endcase
  endfunction

  // a request to macro m in this cycle, checked three cycles later
  task automatic note(int m, logic we, logic [7:0] addr, logic [127:0] data);
    if (we) begin
      // observation macros keep 96 bits and read 0 above them
      shadow[m][addr] = (m < 4) ? {32'd0, data[95:0]} : data;
    end else begin
      due_value[m][0] = shadow[m][addr];
      due_valid[m][0] = 1'b1;
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    for (int m = 0; m < 13; m++) begin
      if (!rst && returned[m] !== 'x && macro_rdata(m) !== returned[m])
        fail($sformatf("macro %0d read data differs", m));
      if (due_valid[m][2]) begin
        returned[m] = due_value[m][2];
        reads_checked++;
      end
      due_value[m][2] = due_value[m][1];
      due_valid[m][2] = due_valid[m][1];
      due_value[m][1] = due_value[m][0];
      due_valid[m][1] = due_valid[m][0];
      due_valid[m][0] = 1'b0;
    end
  end

  task automatic idle();
    ingress_ce = 1'b0;
    upd_ce = '0;
    upd_we = '0;
    upd_addr = '0;
    upd_wdata = '0;
    egress_ce = 1'b0;
    init_ce = 1'b0;
  endtask

  // one cycle of random traffic that gives each macro at most one client
  task automatic traffic();
    logic [3:0] egress_uses;
    idle();
    if ($urandom_range(0, 1)) begin
      ingress_ce = 1'b1;
      ingress_buffer = $urandom_range(0, 1);
      ingress_addr = 8'($urandom);
      ingress_rx_wdata = {$urandom, $urandom, $urandom};
      ingress_tr_wdata = {$urandom, $urandom, $urandom};
      note(ingress_buffer, 1'b1, ingress_addr, {32'd0, ingress_rx_wdata});
      note(2 + ingress_buffer, 1'b1, ingress_addr, {32'd0, ingress_tr_wdata});
    end
    for (int p = 0; p < 2; p++) begin
      if ((!ingress_ce || ingress_buffer != upd_buffer) && $urandom_range(0, 1)) begin
        upd_ce[p] = 1'b1;
        upd_we[p] = $urandom_range(0, 1);
        upd_addr[p] = 8'($urandom);
        upd_wdata[p] = {$urandom, $urandom, $urandom, $urandom};
        note(2 * p + upd_buffer, upd_we[p], upd_addr[p], upd_wdata[p]);
      end
    end
    egress_uses = '0;
    if ($urandom_range(0, 2) == 0) begin
      egress_ce = 1'b1;
      egress_mode = $urandom_range(0, 3);
      egress_addr = 8'($urandom);
      egress_uses[egress_mode] = 1'b1;
      note(4 + 2 * egress_mode, 1'b0, egress_addr, 'x);
      note(5 + 2 * egress_mode, 1'b0, egress_addr, 'x);
      note(12, 1'b0, egress_addr, 'x);
    end
    for (int p = 2; p < 11; p++) begin
      logic busy_macro;
      busy_macro = (p == 10) ? egress_ce : egress_uses[(p - 2) / 2];
      if (!busy_macro && $urandom_range(0, 1)) begin
        upd_ce[p] = 1'b1;
        upd_we[p] = $urandom_range(0, 1);
        upd_addr[p] = 8'($urandom);
        upd_wdata[p] = (p == 10) ? {64'd0, $urandom, $urandom} : {$urandom, $urandom, $urandom, $urandom};
        note(p + 2, upd_we[p], upd_addr[p], upd_wdata[p]);
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int m = 0; m < 13; m++) begin
      returned[m] = 'x;
      for (int k = 0; k < 3; k++)
        due_valid[m][k] = 1'b0;
    end
    idle();
    upd_buffer = 1'b0;
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // initialization writes every address of U, V and S
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      idle();
      init_ce = 1'b1;
      init_addr = 8'(a);
      for (int i = 0; i < 4; i++) begin
        note(4 + 2 * i, 1'b1, init_addr, 128'h7FFF << (32 * i));
        note(5 + 2 * i, 1'b1, init_addr, 128'h7FFF << (32 * i));
      end
      note(12, 1'b1, init_addr, {64'd0, {4{16'd4096}}});
    end
    // observation words start unknown, so they are written before any read
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      idle();
      ingress_ce = 1'b1;
      ingress_buffer = 1'b0;
      ingress_addr = 8'(a);
      ingress_rx_wdata = {$urandom, $urandom, $urandom};
      ingress_tr_wdata = {$urandom, $urandom, $urandom};
      note(0, 1'b1, ingress_addr, {32'd0, ingress_rx_wdata});
      note(2, 1'b1, ingress_addr, {32'd0, ingress_tr_wdata});
      @(negedge clk);
      ingress_buffer = 1'b1;
      ingress_rx_wdata = {$urandom, $urandom, $urandom};
      ingress_tr_wdata = {$urandom, $urandom, $urandom};
      note(1, 1'b1, ingress_addr, {32'd0, ingress_rx_wdata});
      note(3, 1'b1, ingress_addr, {32'd0, ingress_tr_wdata});
    end

    for (int k = 0; k < 6000; k++) begin
      @(negedge clk);
      if (k % 1500 == 0)
        upd_buffer = ~upd_buffer;
      traffic();
    end

    // two clients on one macro must trip the assertion
    if ($test$plusargs("collide")) begin
      @(negedge clk);
      idle();
      egress_ce = 1'b1;
      egress_mode = 2'd1;
      egress_addr = 8'd3;
      upd_ce[4] = 1'b1;
    end

    @(negedge clk);
    idle();
    repeat (5) @(negedge clk);
    $display("%0d reads checked", reads_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
