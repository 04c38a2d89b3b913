`timescale 1ns/1ps

module tb_egress;

  logic               clk = 1'b0;
  logic               rst;

  logic               upd_buffer;
  logic [10:0]        upd_ce;
  logic [10:0]        upd_we;
  logic [10:0][7:0]   upd_addr;
  logic [10:0][127:0] upd_wdata;
  logic [10:0][127:0] upd_rdata;

  logic               init_start;
  logic               init_ce;
  logic [7:0]         init_addr;
  logic               init_done;

  logic               start;
  logic [8:0]         groups;
  logic               last_read;
  logic               busy;
  logic [31:0]        symbols;
  logic               read_ce;
  logic [7:0]         read_addr;
  logic [1:0]         read_mode;
  logic [3:0][127:0]  u_rdata;
  logic [3:0][127:0]  v_rdata;
  logic [63:0]        s_rdata;

  logic               out_valid;
  logic               out_ready;
  logic [127:0]       out_u;
  logic [127:0]       out_v;
  logic [15:0]        out_sigma;
  logic [7:0]         out_group;
  logic [1:0]         out_mode;

  svd_banks u_banks (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .ingress_ce(1'b0), .ingress_buffer(1'b0), .ingress_addr(8'd0), .ingress_rx_wdata(96'd0), .ingress_tr_wdata(96'd0),
    .upd_buffer(upd_buffer), .upd_ce(upd_ce), .upd_we(upd_we), .upd_addr(upd_addr), .upd_wdata(upd_wdata),
    .upd_rdata(upd_rdata), .egress_ce(read_ce), .egress_addr(read_addr), .egress_mode(read_mode),
    .u_rdata(u_rdata), .v_rdata(v_rdata), .s_rdata(s_rdata), .init_ce(init_ce), .init_addr(init_addr)
  );

  svd_init u_init (.clk(clk), .rst(rst), .start(init_start), .init_ce(init_ce), .init_addr(init_addr), .init_done(init_done));

  svd_egress u_egress (
    .clk(clk), .rst(rst), .scan_en(1'b0), .start(start), .groups(groups), .last_read(last_read), .busy(busy),
    .symbols(symbols), .read_ce(read_ce), .read_addr(read_addr), .read_mode(read_mode), .u_rdata(u_rdata),
    .v_rdata(v_rdata), .s_rdata(s_rdata), .out_valid(out_valid), .out_ready(out_ready), .out_u(out_u),
    .out_v(out_v), .out_sigma(out_sigma), .out_group(out_group), .out_mode(out_mode)
  );

  always #0.357 clk = ~clk;

  typedef struct {
    logic [127:0] u;
    logic [127:0] v;
    logic [15:0]  sigma;
    logic [7:0]   group;
    logic [1:0]   mode;
  } beat_t;

  logic [127:0] shadow_u [4][256];
  logic [127:0] shadow_v [4][256];
  logic [63:0]  shadow_s [256];
  beat_t        expected [$];
  int           errors = 0;
  int           taken = 0;
  int           symbols_sent = 0;
  int           stall_mode = 0;
  int           stall_left = 0;
  longint       cycle = 0;
  longint       first_beat_cycle;
  longint       last_beat_cycle;
  int           max_count = 0;

  task automatic fail(string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endtask

  task automatic shadow_identity();
    for (int g = 0; g < 256; g++) begin
      for (int i = 0; i < 4; i++) begin
        shadow_u[i][g] = 128'h7FFF << (32 * i);
        shadow_v[i][g] = 128'h7FFF << (32 * i);
      end
      shadow_s[g] = {4{16'd4096}};
    end
  endtask

  // sink with stall patterns
  always @(negedge clk) begin
    cycle++;
    case (stall_mode)
      0: out_ready = 1'b1;
      1: out_ready = $urandom_range(0, 1);
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          out_ready = 1'b0;
        end else begin
          out_ready = 1'b1;
          if ($urandom_range(0, 9) == 0)
            stall_left = stall_mode;
        end
      end
    endcase
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (out_valid && out_ready) begin
        beat_t want;
        if (expected.size() == 0) begin
          fail("beat without a symbol");
        end else begin
          want = expected.pop_front();
          if (out_u !== want.u || out_v !== want.v || out_sigma !== want.sigma
              || out_group !== want.group || out_mode !== want.mode)
            fail($sformatf("beat group %0d mode %0d, expected group %0d mode %0d or wrong data",
                           out_group, out_mode, want.group, want.mode));
        end
        if (taken == 0)
          first_beat_cycle = cycle;
        last_beat_cycle = cycle;
        taken++;
      end
      if (u_egress.count > max_count)
        max_count = u_egress.count;
      if (u_egress.credits + u_egress.count + u_egress.return_valid + u_egress.read_ce
          + u_egress.pipe_valid[0] + u_egress.pipe_valid[1] + u_egress.pipe_valid[2] != 6)
        fail("credits do not account for the FIFO");
    end
  end

  // update stand-in: new values for some groups, one address a cycle in every bank
  task automatic update(int percent);
    for (int g = 0; g < 256; g++) begin
      @(negedge clk);
      upd_ce = '0;
      upd_we = '0;
      if ($urandom_range(0, 99) < percent) begin
        for (int p = 2; p < 11; p++) begin
          upd_ce[p] = 1'b1;
          upd_we[p] = 1'b1;
          upd_addr[p] = 8'(g);
          upd_wdata[p] = {$urandom, $urandom, $urandom, $urandom};
        end
        for (int i = 0; i < 4; i++) begin
          shadow_u[i][g] = upd_wdata[2 + 2 * i];
          shadow_v[i][g] = upd_wdata[3 + 2 * i];
        end
        shadow_s[g] = upd_wdata[10][63:0];
      end
    end
    @(negedge clk);
    upd_ce = '0;
    upd_we = '0;
    // the last write reaches its macro at the end of the next cycle
    @(negedge clk);
  endtask

  task automatic send(int count_groups);
    for (int g = 0; g < count_groups; g++)
      for (int i = 0; i < 4; i++)
        expected.push_back('{shadow_u[i][g], shadow_v[i][g], shadow_s[g][16 * i +: 16], 8'(g), 2'(i)});
    groups = 9'(count_groups);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    while (!last_read)
      @(negedge clk);
    symbols_sent++;
  endtask

  task automatic drain();
    int wait_cycles;
    wait_cycles = 0;
    while ((expected.size() > 0 || busy) && wait_cycles < 200000) begin
      @(negedge clk);
      wait_cycles++;
    end
    repeat (2) @(negedge clk);
    if (expected.size() > 0)
      fail("beats missing");
    if (symbols !== 32'(symbols_sent))
      fail($sformatf("SYMBOLS %0d, expected %0d", symbols, symbols_sent));
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    rst = 1'b1;
    start = 1'b0;
    groups = 9'd256;
    init_start = 1'b0;
    upd_buffer = 1'b0;
    upd_ce = '0;
    upd_we = '0;
    upd_addr = '0;
    upd_wdata = '0;
    stall_mode = 0;
    shadow_identity();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    while (!init_done)
      @(negedge clk);
    @(negedge clk);

    // identity after reset, full rate
    send(256);
    drain();
    $display("256 groups sent in %0d cycles with out_ready high, FIFO peak %0d", last_beat_cycle - first_beat_cycle + 1, max_count);
    if ((last_beat_cycle - first_beat_cycle + 1) * 6 > 1024 * 7 + 6)
      fail("egress slower than 6 beats in 7 cycles");

    // stalls of fixed lengths and at random, with updates between symbols
    for (int k = 0; k < 7; k++) begin
      int lengths [7] = '{1, 2, 3, 5, 8, 50, 1};
      stall_mode = (k == 6) ? 1 : lengths[k] + 1;
      update(60);
      send($urandom_range(1, 256));
    end
    drain();

    // back-to-back symbols: the next update waits only for the last read
    stall_mode = 1;
    for (int k = 0; k < 4; k++) begin
      update(30);
      send(k == 0 ? 1 : 3 + 50 * k);
    end
    drain();

    // a long stall
    stall_mode = 5000;
    stall_left = 5000;
    update(100);
    send(9);
    drain();

    // re-initialize
    stall_mode = 1;
    init_start = 1'b1;
    @(negedge clk);
    init_start = 1'b0;
    while (!init_done)
      @(negedge clk);
    @(negedge clk);
    shadow_identity();
    send(40);
    drain();

    $display("%0d beats in %0d symbols, FIFO peak %0d", taken, symbols_sent, max_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
