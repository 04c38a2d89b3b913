`timescale 1ns/1ps

module tb_ingress;

  logic               clk = 1'b0;
  logic               rst;
  logic               scan_en = 1'b0;
  logic               in_valid;
  logic               in_ready;
  logic [191:0]       in_data;
  logic [7:0]         in_group;
  logic               in_eos;
  logic [8:0]         groups;
  logic               upd_start;
  logic               upd_buffer;
  logic [1:0]         release_buffer;
  logic               mem_ce;
  logic               mem_buffer;
  logic [7:0]         mem_addr;
  logic [95:0]        mem_rx_wdata;
  logic [95:0]        mem_tr_wdata;
  logic [1:0][255:0]  written;
  logic [1:0]         full;
  logic [1:0][8:0]    buffer_groups;
  logic [1:0][1:0]    buffer_state;
  logic [31:0]        dropped;

  svd_ingress dut (.*);

  always #0.357 clk = ~clk;

  typedef struct {
    int         due;
    logic       buffer;
    logic [7:0] group;
    logic [191:0] data;
  } write_t;

  // reference state
  int          cycle;
  int          errors;
  int          accepted;
  int          drops_seen;
  logic        tag;
  logic [1:0]  closed;
  logic [1:0]  updating;
  logic        first;
  logic [8:0]  sampled [2];
  logic [255:0] expect_written [2];
  int          full_due [2];
  logic [1:0]  release_d1;
  logic        was_reset;
  int          model_dropped;
  int          drop_late;
  write_t      writes [$];
  int          symbols_closed;
  int          stalls_after_eos;

  task automatic fail(string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endtask

  // reference model, advanced at every edge from the values before it
  always @(posedge clk) begin
    logic       accept;
    logic       drop;
    logic [8:0] used;
    int         pending;
    cycle++;
    accept = in_valid & in_ready;

    if (rst) begin
      tag = 1'b0;
      closed = '0;
      updating = '0;
      first = 1'b1;
      expect_written[0] = '0;
      expect_written[1] = '0;
      full_due[0] = -1;
      full_due[1] = -1;
      release_d1 = '0;
      was_reset = 1'b1;
      model_dropped = 0;
      drop_late = 0;
      writes.delete();
    end else begin
      // checks of the cycle that ends here
      pending = writes.size();
      if (in_ready !== (!was_reset && !closed[tag]))
        fail($sformatf("in_ready %b, expected %b", in_ready, !was_reset && !closed[tag]));
      if (writes.size() > 0 && writes[0].due == cycle) begin
        if (mem_ce !== 1'b1 || mem_buffer !== writes[0].buffer || mem_addr !== writes[0].group
            || mem_rx_wdata !== writes[0].data[95:0] || mem_tr_wdata !== writes[0].data[191:96])
          fail($sformatf("write of group %0d to buffer %0d missing or wrong", writes[0].group, writes[0].buffer));
        void'(writes.pop_front());
      end else if (mem_ce !== 1'b0) begin
        fail("unexpected observation write");
      end
      for (int b = 0; b < 2; b++) begin
        logic [1:0] state;
        if (full[b] !== (full_due[b] >= 0 && cycle > full_due[b]))
          fail($sformatf("full[%0d] is %b", b, full[b]));
        state = updating[b] ? 2'd3 : closed[b] ? 2'd2 : (tag == 1'(b)) ? 2'd1 : 2'd0;
        if (buffer_state[b] !== state)
          fail($sformatf("buffer %0d state %0d, expected %0d", b, buffer_state[b], state));
        if (!closed[b] && pending == 0 && written[b] !== expect_written[b])
          fail($sformatf("written bitmap of open buffer %0d differs", b));
      end
      if (dropped !== 32'(model_dropped))
        fail($sformatf("DROPPED %0d, expected %0d", dropped, model_dropped));
      model_dropped += drop_late;
      drop_late = 0;

      // releases take effect two edges after the pulse
      for (int b = 0; b < 2; b++) begin
        if (release_d1[b]) begin
          if (written[b] !== expect_written[b])
            fail($sformatf("written bitmap of buffer %0d differs at release", b));
          if (buffer_groups[b] !== sampled[b])
            fail($sformatf("GROUPS of buffer %0d is %0d, expected %0d", b, buffer_groups[b], sampled[b]));
          closed[b] = 1'b0;
          updating[b] = 1'b0;
          full_due[b] = -1;
          expect_written[b] = '0;
        end
        if (upd_start && upd_buffer == 1'(b))
          updating[b] = 1'b1;
      end
      release_d1 = release_buffer;
      was_reset = 1'b0;

      if (accept) begin
        accepted++;
        if (first)
          sampled[tag] = groups;
        used = sampled[tag];
        drop = {1'b0, in_group} >= used;
        if (drop) begin
          drop_late = 1;
          drops_seen++;
        end else begin
          writes.push_back('{cycle + 2, tag, in_group, in_data});
          expect_written[tag][in_group] = 1'b1;
        end
        first = in_eos;
        if (in_eos) begin
          closed[tag] = 1'b1;
          full_due[tag] = cycle + 3;
          symbols_closed++;
          tag = ~tag;
          if (closed[tag])
            stalls_after_eos++;
        end
      end
    end
  end

  // symbol control stand-in: oldest full buffer first
  logic [1:0] stand_in_state;
  logic       stand_in_next;
  int         stand_in_wait;

  always @(negedge clk) begin
    upd_start = 1'b0;
    release_buffer = '0;
    if (rst) begin
      stand_in_state = 2'd0;
      stand_in_next = 1'b0;
      upd_buffer = 1'b0;
    end else if (stand_in_wait > 0) begin
      stand_in_wait--;
    end else begin
      case (stand_in_state)
        2'd0: begin
          if (full[stand_in_next]) begin
            stand_in_wait = $urandom_range(0, 12);
            stand_in_state = 2'd1;
          end
        end
        2'd1: begin
          upd_buffer = stand_in_next;
          upd_start = 1'b1;
          stand_in_wait = $urandom_range(0, 30);
          stand_in_state = 2'd2;
        end
        default: begin
          release_buffer[stand_in_next] = 1'b1;
          stand_in_next = ~stand_in_next;
          stand_in_state = 2'd0;
        end
      endcase
    end
  end

  // beat source
  task automatic drive(int beats, int valid_percent, int eos_percent, int group_limit);
    for (int i = 0; i < beats; i++) begin
      @(negedge clk);
      in_valid = ($urandom_range(0, 99) < valid_percent);
      in_group = 8'($urandom_range(0, group_limit - 1));
      in_eos = ($urandom_range(0, 99) < eos_percent);
      in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if ($urandom_range(0, 199) == 0)
        groups = 9'($urandom_range(0, 1) ? 256 : $urandom_range(1, 40));
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    stand_in_wait = 0;
    rst = 1'b1;
    in_valid = 1'b0;
    in_group = '0;
    in_eos = 1'b0;
    in_data = '0;
    groups = 9'd256;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // continuous traffic with short symbols, drops and duplicates
    groups = 9'd16;
    drive(3000, 100, 10, 24);
    drive(3000, 60, 3, 256);

    // single-beat symbols, end-of-symbol on dropped beats
    groups = 9'd1;
    drive(2000, 90, 50, 3);

    // reset in mid-traffic, then a beat offered from the first cycle after it
    @(negedge clk);
    in_valid = 1'b1;
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    in_group = 8'd0;
    in_eos = 1'b1;
    @(negedge clk);
    if (in_ready !== 1'b1)
      fail("in_ready not high in the cycle after the first edge out of reset");
    drive(3000, 80, 5, 64);

    in_valid = 1'b0;
    repeat (200) @(negedge clk);
    $display("accepted %0d beats, %0d dropped, %0d symbols, %0d stalls after end-of-symbol",
             accepted, drops_seen, symbols_closed, stalls_after_eos);
    if (drops_seen == 0 || stalls_after_eos == 0 || symbols_closed < 100)
      fail("traffic did not reach every case");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule
