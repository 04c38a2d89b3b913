module svd_symbol_control (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // buffers
  input  logic [1:0]        buffer_full,
  input  logic [1:0][255:0] written,
  input  logic [1:0][8:0]   buffer_groups,
  output logic [1:0]        release_buffer,

  // registers
  input  logic              control_write,
  input  logic [1:0]        control_wdata,
  input  logic [2:0]        step,

  // initialization
  output logic              init_start,
  input  logic              init_done,

  // update engine
  output logic              upd_start,
  output logic              upd_buffer,
  output logic [255:0]      upd_written,
  output logic [2:0]        upd_step_k,
  input  logic              upd_done,

  // egress
  output logic              egress_start,
  output logic [8:0]        egress_groups,
  input  logic              egress_last_read,

  // status
  output logic              initialized,
  output logic              update_busy,
  output logic              control_pending,
  output logic              reinit_active
);

  typedef enum logic [1:0] {
    INIT,
    IDLE,
    UPDATE,
    EGRESS
  } state_t;

  state_t state;
  logic   start_update;
  logic   run_request;
  logic   run_pending;
  logic   reinit_pending;
  logic   run_active;
  logic   idle;
  logic   idle_clk;

  assign start_update = state == IDLE && !run_pending && !reinit_pending
                      && run_active && buffer_full[upd_buffer];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= INIT;
      run_request <= 1'b0;
      run_pending <= 1'b0;
      reinit_pending <= 1'b0;
      run_active <= 1'b0;
      initialized <= 1'b0;
      upd_buffer <= 1'b0;
      upd_start <= 1'b0;
      init_start <= 1'b0;
      egress_start <= 1'b0;
      release_buffer <= '0;
    end else begin
      upd_start <= 1'b0;
      init_start <= 1'b0;
      egress_start <= 1'b0;
      release_buffer <= '0;

      case (state)
        INIT: begin
          if (init_done) begin
            initialized <= 1'b1;
            state <= IDLE;
          end
        end

        // symbol boundary
        IDLE: begin
          if (run_pending || reinit_pending) begin
            run_active <= run_request;
            run_pending <= 1'b0;
            if (reinit_pending) begin
              reinit_pending <= 1'b0;
              initialized <= 1'b0;
              init_start <= 1'b1;
              state <= INIT;
            end
          end else if (start_update) begin
            upd_start <= 1'b1;
            state <= UPDATE;
          end
        end

        UPDATE: begin
          if (upd_done) begin
            release_buffer[upd_buffer] <= 1'b1;
            egress_start <= 1'b1;
            upd_buffer <= ~upd_buffer;
            state <= EGRESS;
          end
        end

        EGRESS: begin
          if (egress_last_read)
            state <= IDLE;
        end
      endcase

      // a write landing on a boundary cycle is kept for the next one
      if (control_write) begin
        run_request <= control_wdata[0];
        run_pending <= 1'b1;
        if (control_wdata[1])
          reinit_pending <= 1'b1;
      end
    end
  end

  // the update's copy of the bitmap is taken only while idle
  assign idle = state == IDLE;

  svd_clock_gate u_idle_gate (
    .clk(clk),
    .enable(idle | rst),
    .test_enable(scan_en),
    .gated_clk(idle_clk)
  );

  always_ff @(posedge idle_clk) begin
    upd_written <= written[upd_buffer];
    upd_step_k <= step;
  end

  always_ff @(posedge clk) begin
    if (state == UPDATE)
      egress_groups <= buffer_groups[upd_buffer];
  end

  assign update_busy = state == UPDATE;
  assign control_pending = run_pending | reinit_pending;
  assign reinit_active = reinit_pending | (state == INIT);

endmodule
