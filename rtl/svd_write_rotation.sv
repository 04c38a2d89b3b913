module svd_write_rotation #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  active,
  input  logic [4:0]            next_slot,
  input  logic [1:0]            next_window,
  input  logic [LANES-1:0][31:0] write_beat,
  input  logic [LANES-1:0]      write_flag,

  // assembled words beside the macros
  output logic [3:0][127:0]     pair_word,
  output logic [3:0]            pair_flag,
  output logic [63:0]           sigma_word,
  output logic                  sigma_flag,

  // beat captures, for the engine's assertions
  output logic [3:0]            pair_take,
  output logic [3:0][1:0]       pair_take_lane,
  output logic [3:0][1:0]       pair_take_beat,
  output logic                  sigma_take,
  output logic [1:0]            sigma_take_lane,
  output logic                  sigma_take_beat
);

  logic [3:0][31:0] beats;
  logic [3:0] flags;

  always_comb begin
    beats = '0;
    flags = '0;
    beats[LANES-1:0] = write_beat;
    flags[LANES-1:0] = write_flag;
  end

  // Pair i is written by the lane that read it two windows earlier. That lane
  // sends u' of group A from slot 28 of the window before, so the select
  // moves on at slot 28.
  for (genvar i = 0; i < 4; i++) begin : gen_pair
    logic [1:0] lane;
    logic take;
    logic [1:0] beat;

    always_comb begin
      if (next_slot >= 5'd28) begin
        lane = next_window - 2'(i) - 2'd1;
      end else begin
        lane = next_window - 2'(i) - 2'd2;
      end
      case (next_slot)
        5'd28, 5'd29, 5'd30, 5'd31: begin
          take = 1'b1;
          beat = 2'(next_slot - 5'd28);
        end
        5'd3, 5'd4, 5'd5, 5'd6: begin
          take = 1'b1;
          beat = 2'(next_slot - 5'd3);
        end
        5'd12, 5'd13, 5'd14, 5'd15: begin
          take = 1'b1;
          beat = 2'(next_slot - 5'd12);
        end
        5'd19, 5'd20, 5'd21, 5'd22: begin
          take = 1'b1;
          beat = 2'(next_slot - 5'd19);
        end
        default: begin
          take = 1'b0;
          beat = 2'd0;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      pair_take[i] <= active && take && 32'(lane) < LANES;
      pair_take_lane[i] <= lane;
      pair_take_beat[i] <= beat;
    end

    // each beat of the word behind a gate of its own
    for (genvar slice = 0; slice < 4; slice++) begin : gen_slice
      logic slice_enable;
      logic slice_clk;

      assign slice_enable = rst | (pair_take[i] & (pair_take_beat[i] == 2'(slice)));

      svd_clock_gate u_gate (
        .clk(clk),
        .enable(slice_enable),
        .test_enable(scan_en),
        .gated_clk(slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        pair_word[i][32*slice +: 32] <= beats[pair_take_lane[i]];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pair_flag[i] <= 1'b0;
      end else if (pair_take[i] && pair_take_beat[i] == 2'd0) begin
        pair_flag[i] <= flags[pair_take_lane[i]];
      end
    end
  end

  // S channel, the lane one window into its next frame
  logic [1:0] sigma_lane;

  assign sigma_lane = next_window - 2'd1;

  always_ff @(posedge clk) begin
    sigma_take <= active && (next_slot[4:1] == 4'd0 || next_slot[4:1] == 4'd8) && 32'(sigma_lane) < LANES;
    sigma_take_lane <= sigma_lane;
    sigma_take_beat <= next_slot[0];
  end

  for (genvar slice = 0; slice < 2; slice++) begin : gen_sigma_slice
    logic slice_enable;
    logic slice_clk;

    assign slice_enable = rst | (sigma_take & (sigma_take_beat == 1'(slice)));

    svd_clock_gate u_gate (
      .clk(clk),
      .enable(slice_enable),
      .test_enable(scan_en),
      .gated_clk(slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      sigma_word[32*slice +: 32] <= beats[sigma_take_lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sigma_flag <= 1'b0;
    end else if (sigma_take && !sigma_take_beat) begin
      sigma_flag <= flags[sigma_take_lane];
    end
  end

endmodule
