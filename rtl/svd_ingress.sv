module svd_ingress (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [191:0]         in_data,
  input  logic [7:0]           in_group,
  input  logic                 in_eos,

  input  logic [8:0]           groups,
  input  logic                 upd_start,
  input  logic                 upd_buffer,
  input  logic [1:0]           release_buffer,

  output logic                 mem_ce,
  output logic                 mem_buffer,
  output logic [7:0]           mem_addr,
  output logic [95:0]          mem_rx_wdata,
  output logic [95:0]          mem_tr_wdata,

  output logic [1:0][255:0]    written,
  output logic [1:0]           full,
  output logic [1:0][8:0]      buffer_groups,
  output logic [1:0][1:0]      buffer_state,
  output logic [31:0]          dropped
);

  logic         accept;
  logic         close;
  logic         pin_buffer;
  logic [1:0]   busy;
  logic [1:0]   held;
  logic [1:0]   release_q;
  logic [1:0]   in_update;

  logic         beat_valid;
  logic         beat_buffer;
  logic [191:0] beat_data;
  logic [7:0]   beat_group;
  logic         beat_eos;

  logic         first_beat;
  logic [8:0]   groups_local;
  logic [8:0]   beat_groups;
  logic         drop;
  logic         closing;
  logic         closing_buffer;
  logic         closed;
  logic         closed_buffer;
  logic         write_clk;
  logic [1:0]   written_enable;
  logic [1:0]   written_clk;

  // pin stage
  // in_ready must fall in the cycle after an end-of-symbol beat, so in_valid and
  // in_eos reach its flop through two gates. Every other input is registered first.
  assign accept = in_valid & in_ready;
  assign close = accept & in_eos;
  assign held = busy & ~release_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
      pin_buffer <= 1'b0;
      busy <= '0;
      release_q <= '0;
      beat_valid <= 1'b0;
    end else begin
      in_ready <= close ? ~held[~pin_buffer] : ~held[pin_buffer];
      pin_buffer <= pin_buffer ^ close;
      busy[0] <= held[0] | (close & ~pin_buffer);
      busy[1] <= held[1] | (close & pin_buffer);
      release_q <= release_buffer;
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_buffer <= pin_buffer;
    beat_data <= in_data;
    beat_group <= in_group;
    beat_eos <= in_eos;
  end

  // group check
  assign beat_groups = first_beat ? groups_local : buffer_groups[beat_buffer];
  assign drop = {1'b0, beat_group} >= beat_groups;

  always_ff @(posedge clk) begin
    if (rst) begin
      groups_local <= 9'd256;
      first_beat <= 1'b1;
      mem_ce <= 1'b0;
      closing <= 1'b0;
      dropped <= '0;
    end else begin
      groups_local <= groups;
      if (beat_valid)
        first_beat <= beat_eos;
      mem_ce <= beat_valid & ~drop;
      closing <= beat_valid & beat_eos;
      if (beat_valid & drop)
        dropped <= dropped + 32'd1;
    end
  end

  // the write stage loads only with a beat
  svd_clock_gate u_write_gate (
    .clk(clk),
    .enable(beat_valid | rst),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    buffer_groups[beat_buffer] <= beat_groups;
    mem_buffer <= beat_buffer;
    mem_addr <= beat_group;
    mem_rx_wdata <= beat_data[95:0];
    mem_tr_wdata <= beat_data[191:96];
    closing_buffer <= beat_buffer;
  end

  // written bitmaps
  // Each buffer's bitmap is clocked only by a reset, its release or a write.
  for (genvar b = 0; b < 2; b++) begin : gen_written
    assign written_enable[b] = rst | release_q[b] | (mem_ce & (mem_buffer == 1'(b)));

    svd_clock_gate u_written_gate (
      .clk(clk),
      .enable(written_enable[b]),
      .test_enable(scan_en),
      .gated_clk(written_clk[b])
    );

    always_ff @(posedge written_clk[b]) begin
      if (rst) begin
        written[b] <= '0;
      end else begin
        if (release_q[b])
          written[b] <= '0;
        if (mem_ce && mem_buffer == 1'(b))
          written[b][mem_addr] <= 1'b1;
      end
    end
  end

  // hand-off
  always_ff @(posedge clk) begin
    if (rst) begin
      full <= '0;
      closed <= 1'b0;
      in_update <= '0;
    end else begin
      closed <= closing;
      for (int b = 0; b < 2; b++) begin
        if (release_q[b]) begin
          full[b] <= 1'b0;
          in_update[b] <= 1'b0;
        end
        if (upd_start && upd_buffer == 1'(b))
          in_update[b] <= 1'b1;
      end
      if (closed)
        full[closed_buffer] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    closed_buffer <= closing_buffer;
  end

  // buffer state for STATUS
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (in_update[b])
        buffer_state[b] = 2'd3;
      else if (busy[b])
        buffer_state[b] = 2'd2;
      else if (pin_buffer == 1'(b))
        buffer_state[b] = 2'd1;
      else
        buffer_state[b] = 2'd0;
    end
  end

endmodule
